# Ranger-CRAM

Ranger-CRAM is the replicated constant RAM of a GPU shader core. It holds the
core's 8 KB constant buffer in four full replicas of two 256x128 SRAMs each,
so that up to eight 128-bit lines are read in one cycle, and returns 32 lanes
of 32-bit words to the operand collector at up to 128 B per cycle. Updates
from the load path are written to all four replicas at once. The block has
three levels: the top `cram_top`, the allocator partition `cram_alloc` and
the replica partition `cram_replica` (four instances). It is built for ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![cram_top routed](runs/img/cram_top_final.png)

The picture is the top's final database after its ECO round, rebuilt with
the flow of commit d2ef258 (`runs/cram_top_route.rst`, sign-off of the ECO
round at d2ef258): the four replicas around the spine, the allocator at
the north-west, the lane merge in the spine in columns at its bits'
heights, the return register in its fence in the return region, and the
ring node at the spine's foot.

## Targets and results

Each row names the run that made its figure, and `runs/runs.rst` gives
each run's commit. The partitions' figures come from their whole sign-off
runs on their rebuilds with the flow of commit 9129d4e (lane pins on two
of every three M4 tracks, the allocator's pins three tracks apart and its
650 ps reset budget), which end in SIGNOFF PASS for `cram_replica` and
`cram_alloc`. The top's layout
figures marked "first pass" come from commits 0cfdbf3, 10e8d56 and c502578;
this pass's top was built on the partitions' routed views, last inside
make with the flow of commit d2ef258 (placement hook: return register
clear of the allocator's east pin band) and the ECO script of f884c24,
through its ECO round, and read by a whole sign-off run and `make flat`
(figures "d2ef258" below), on the partitions as signed off at f884c24.
The flow since then changes the partitions' pins, the allocator's reset
budget, the top's grid vias, clock budget placement and ECO margins. The
top's rebuild on the rebuilt partitions with that flow (3224ebd) ended its
global route at 240 overflow and was in detailed routing at this commit;
nothing later than its global route is recorded. Function
figures come from the partitions' whole sign-off runs, which run the bench
at the top with each partition in place. Every figure that rests on the
SRAM's typical-only view is an estimate. The top is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| return bandwidth, workload | at least 128 B/cycle | 128 B/cycle (A0 and B0) | `signoff run signoff/cram_replica.toml`, bench; `runs/b0_layout.rst`, run 4 |
| first-beat latency | at most 10 cycles | 6 cycles (A0 and B0); 13 and 16 cycles with a warp queue of 3 and 4, so the depth stays 2 | same; `runs/warp_queue_depth.rst` |
| RTL line and branch coverage | 90% | 100% / 100% (A0); B0 allocator 158/158 lines, 33/33 branches | same, coverage; `make b0-function` |
| mutants caught | 85% all, 70% control | 96.7% (A0); B0 allocator 30/30, 20/20 control | same, mutants; `make b0-function` |
| size | about 109,000 cells (estimate) | about 93,200 (replica 12,833 x 4 placed, allocator 28,981, top 12,582 in the first pass) | `doc/plan.rst`, Cell counts; sign-off figures |
| cram_replica, whole sign-off | SIGNOFF PASS | PASS, 28 checks: setup +37.1 ps, hold +5.4 ps, port-register skew 22.5 ps, clock skew 38.5 ps, IR 0.48%, DRC and LVS clean | `runs/cram_replica_route.rst`, rebuild with the a4ed606 lane pins |
| cram_alloc, whole sign-off | SIGNOFF PASS | PASS, 27 checks: setup +0.001 ps (at `rst_n`, 650 ps budget), hold +10.1 ps, port-register skew 23.9 ps, clock skew 34.9 ps, IR 0.72%, DRC and LVS clean | `runs/cram_alloc_route.rst`, rebuild with the a4ed606 pins |
| cram_alloc B0, whole sign-off | SIGNOFF PASS | on the A0 allocator signed off at f884c24: PASS, 28 checks: setup +2.3 ps, hold +7.8 ps, frozen against A0; GDS XOR: no front-end difference; not yet run on the rebuilt allocator | `runs/b0_layout.rst`, run 4 |
| cram_top, whole sign-off | SIGNOFF PASS | d2ef258 after its ECO round: SIGNOFF FAIL, 23 checks pass (setup +2.2 ps, hold +7.0 ps, IR, crossings, constrained, equivalence, gate simulation); fail: routing, LVS (17 router shorts), DRC (V6 spacing 1,496 in the grid's via stacks, one M6 bend), port skew 59.1 ps at one spare flip-flop, slew 324.1 ps at one pin | `runs/cram_top_route.rst`, sign-off of the ECO round at d2ef258 |
| cram_top global route | no overflow | rebuild on the rebuilt partitions (flow of 3224ebd): 240 after 30 iterations, 134 of it on M6 above `u_replica3`'s north edge, 102 in the return region, 21 at `u_replica3`'s spine edge; d2ef258: 257 (220 at the allocator's old dense east pins); 79bd969: 673 | `runs/cram_top_route.rst`; `runs/cram_top_groute.rst`, runs 16-20 |
| routing violations, DRC, LVS | clean | replica, allocator and B0 allocator clean; top at d2ef258 after its ECO round: 107 router violations at the replicas' lane pins (116 after its route stage, 128 at 14afce2, 206 at 79bd969), LVS 17 shorts, DRC V6.S.1-2-3 1,496 and M6.AUX.3 1 | route records |
| starting utilization, replica / allocator | 48% / 52% | 48.0% / 51.8% at floorplan | `scripts/targets.sh` |
| SLVT share | at most 32% of cells | replica 0.3%, allocator 0.2%, top 0.05% placed (first pass) | `scripts/targets.sh`, placement log |
| SRAM power at full read rate | at most 3.5 mW each | 3.25 and 3.35 mW (estimate) | `scripts/targets.sh cram_replica` |
| static IR drop | partitions 1.0%, top 2.0% | replica 0.55%, allocator 0.73%, top 1.86% (VSS; VDD 0.96%; sign-off ir at d2ef258 after its ECO round; first pass 20.1%) | sign-off ir; `runs/cram_top_route.rst`, map `runs/img/cram_top_ir.png` |
| spare cells | about 2% of cell area, a cluster within 15 um, flop on its local leaf | partitions 2.31% and 2.27% (placed); top at d2ef258 after its ECO round (final database): reach 13.81 um, no spare input off its tie, every spare flip-flop's leaf driver and sinks within 50 um (check passes); 93 clusters, 5.36% at the clock-tree stage of 14afce2 | placement logs, `scripts/check_spares.tcl` |
| clock insertion and skew, flat | at most 595 ps, 100 ps | d2ef258 after its ECO round: 588.7 ps, skew 103.7 ps slow (fails; the return register's leaves behind the budget's last BUFx2), 59.1 ps fast; first pass 554.7 ps, 183.9 ps | `make flat`; `runs/cram_top_route.rst` |
| flat setup and hold, both modes | no negative slack | d2ef258 after its ECO round: setup -21.0 ps at SS from `rst_n` into the allocator, hold -0.6 ps at FF from the allocator into the return mask | `make flat` |
| scan | every flip-flop on a chain of at most 200, shift through every chain | first pass: 74 chains, 11,436 flip-flops, all shift | `runs/scan_shift.rst` |

## What is closed and what is open

Closed: the interface specification (`doc/interface.rst`), the plan with
its derived sizes, port budgets, clock budget and scan structure
(`doc/plan.rst`), the review table with C1 to C5 (`doc/design_review.rst`),
the Murphi models of the ordering rules (`make model`), the RTL of every
level, the self-checking testbench and reference model, the four-state
run, the constraints of every level and mode, the proof that the allocator
never asserts the lane selects that the top ties low
(`scripts/prove_constant_selects.sh`), the warp-queue depth decision,
revision B0's RTL, bench and function sign-off as patches on a copy of the
sources (`eco/b0`), and both partitions: `cram_replica` and `cram_alloc`,
rebuilt with the pin spacing that the top's routing needs, end in SIGNOFF
PASS in whole runs (both modes, SS, TT and FF), with their figures
recorded in `runs/signoff.csv`.

RTL freeze is declared at commit 220ecda. Since then `rtl/cram_top.v` ties
the replicas' selects of lanes below their index low, which the sign-off
constrained and crossings checks called for; B0 changes no file of `rtl/`.

Open, with figures and causes in `signoff/pending` and the run records:

- the top on this pass's routed views. A whole sign-off of the rebuild at
  d2ef258 after its ECO round passes 23 checks, setup and hold among them,
  and fails on four causes, each with a fix in the flow of this commit
  that needs the top rebuilt: the router violations, LVS shorts and one
  DRC bend at the replicas' lane pins (the pins stood on every M4 track,
  so the facing lanes took the spine's M4 whole; now two of every three
  tracks), 1,496 V6 spacing errors in the top grid's via stacks (cut
  pitch now 0.08 um), a spare flip-flop's port skew (clock budget buffers
  now beside the pin they delay) and one slew pin (ECO margin 20%). The
  top's rebuild on the rebuilt partitions ended its global route at 240
  overflow (257 at d2ef258), now mostly on M6 above `u_replica3`'s north
  edge, where merged lane bits turn toward the return register and the
  east buses come down; its detailed route, ECO round and sign-off had
  not finished at this commit;
- flat timing (`make flat`) at d2ef258: clock skew 103.7 ps at SS, setup
  -21.0 ps from `rst_n` into the allocator and hold -0.6 ps at FF; the
  clock budget's buffer placement, the allocator's 650 ps reset budget
  and the top's 20 ps ECO hold margin address them, not yet rebuilt;
- B0: the metal-only patch on the rebuilt allocator (B0 ended in SIGNOFF
  PASS on the allocator of f884c24), the top in B0, the hand-off set and
  release 1.0;
- the architecture changes of this pass (interleaved slots, pin bands,
  clock budget, reset pin at the spine's foot, narrow M7 straps, M7 out of
  the router's transition-layer halving) have not had an outside review.

No locked limit was found to misstate the requirements.

## Using the repository

The test command, which continuous integration runs on a clean checkout:

    make ci

It passed on a clean checkout of commit ee19d11 with an empty HOME (18
checks passed, none failed, under 20 minutes), as it did on f48043b,
cc18511, 413360b, 6d5add8 and a3dc06d; the later commits change run
records, the review table and the README only.
It runs `signoff run
signoff/cram_top.toml --only lock,design,bench,coverage,mutants`,
the four-state Icarus run, the proof of the constant lane selects, the flow
through global placement of `cram_alloc` with its checks and the floorplan
check of that placement, synthesis of the replica and the top, and
`signoff run --early` on every level, and ends with a count of passed and
failed checks.

Other targets, outside CI:

| target | what it does |
|---|---|
| `make route` | every level to GDS, partitions first, each with its ECO stage and views |
| `make signoff` | `make route`, then `signoff run` on every level and the project's own checks |
| `make own-checks` | scan shift simulation, utilization, Vt mix, spares and SRAM power, four-state run, flat timing |
| `make handoff` | GDS, LEF and Liberty of the top, and each level's netlist, SPEF and SDC, in `build/handoff` |
| `make model` | the Murphi models |
| `make place`, `make bench`, `make four-state` | placement of every level, the bench alone, the four-state run |
| `make constant-selects` | the induction proof that the allocator never asserts the selects that the top ties low |
| `make b0-src`, `make b0-bench`, `make b0-function` | revision B0: the sources copied to `build/b0/src` and patched from `eco/b0`, its bench, and its function sign-off (`signoff/cram_alloc_b0.toml`) |

Flow stages of one level: `make -f flow/flow.mk LEVEL=cram_replica route`
(stages synth, floorplan, place, cts, route, final, eco; each reruns only
when the content of what it reads changes). Each level runs at a fixed
thread count (replica 4, allocator 8, top 12), so that a run repeats.

Tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the
asap7 platform, OpenROAD, OpenSTA (`sta`, for flat timing), Yosys,
Verilator, Icarus Verilog, KLayout, and rumur from Debian for `make model`.
`build/` holds every generated file and may be a link to a cache folder.

The project's own checks stand in where `signoff` measures nothing: the
scan shift simulation (`scripts/scan_shift.sh`), the four-state run
(`scripts/four_state.sh`), flat timing (`scripts/flat_timing.sh`), the
floorplan and scan targets (`scripts/check_floorplan.tcl`), the targets
of `scripts/targets.sh`, the spare-cell map (`scripts/spare_map.tcl`) and
the per-layer GDS XOR of two revisions (`scripts/gds_xor.py`, run with
`$PYTHON_EXE`; `tests/cases/xor_bad_input.py` shows it failing on a moved
and a resized cell). `scripts/queue_depth.sh` made the warp-queue depth
record. The IR-drop split needs no script of its own: the
locked limits give each partition 1.0% and the top 2.0%, and `signoff`
judges each level against its share.

| folder | contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, simulation models, Murphi models |
| `eco/` | revision B0 as patches on the sources, and its make targets |
| `tests/cases/` | the project's own test inputs and their generators |
| `constraints/` | SDC for each level and mode |
| `flow/` | flow configuration and hooks, by level and stage |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records and `signoff.csv` |
