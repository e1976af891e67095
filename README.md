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

The picture is the top's final database after its ECO round, rebuilt on
the rebuilt partitions with the flow of commit f96d9a7
(`runs/cram_top_route.rst`, detailed route, ECO round, sign-off and flat
timing): the four replicas around the spine, the allocator at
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
figures marked "first pass" come from commits 0cfdbf3, 10e8d56 and c502578,
those marked "d2ef258" from the top built at that commit on the partitions
as signed off at f884c24. The current top ("rebuild" below) was built
inside make on the rebuilt partitions with the flow of commit f96d9a7,
through its ECO round, and read by a whole sign-off run and `make flat`;
the flow of this commit builds the same top (later commits change the B0
stage, records and the top's typical view, which no stage reads). Function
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
| cram_alloc B0, whole sign-off | SIGNOFF PASS | on the rebuilt allocator: SIGNOFF FAIL, 28 checks pass (frozen, equiv, routing, LVS, DRC, bench, gatesim; hold +9.9 ps; GDS XOR: no front-end difference; scan shift passes), setup -0.45 ps at SS from `rst_n` into `grant_select[91]`, which A0 meets by 0.001 ps; a first layout with the tap on `stage_two[1]`'s QN missed by 3.1 ps; on the allocator of f884c24: PASS (setup +2.3 ps) | `runs/b0_layout.rst`, run 5 |
| cram_top, whole sign-off | SIGNOFF PASS | rebuild after its ECO round: SIGNOFF FAIL, 23 checks pass (hold +13.3 ps, output setup +13.2 ps, port skew 34.3 ps, IR, crossings, constrained, equivalence, gate simulation, levels); fail or open: setup -21.9 ps at SS from `rst_n` into the return register (33 endpoints), slew 339.8 ps at 4 pins, routing 30 violations, LVS 3 shorts; DRC clean in the deck's 150 sampled windows; d2ef258: 23 pass, setup +2.2 ps | `runs/cram_top_route.rst`, detailed route, ECO round, sign-off and flat timing |
| cram_top global route | no overflow | rebuild: 240 after 30 iterations, 134 of it on M6 above `u_replica3`'s north edge, 102 in the return region, both at the allocator's east pin band (370 of its 410 east pins in 40 of its 76 um); d2ef258: 257; 79bd969: 673; moving the return register routed worse (373, 886) | `runs/cram_top_route.rst`; `runs/cram_top_groute.rst`, runs 16-22 |
| routing violations, DRC, LVS | clean | replica, allocator and B0 allocator clean; top rebuild after its ECO round: 30 router violations at partition pins (the abstracts' obstructions over the allocator's west pins and slivers at the lane-pin bands' ends), 3 of them shorts, LVS 3 shorts; d2ef258: 107, LVS 17, DRC V6 1,496 | route records |
| starting utilization, replica / allocator | 48% / 52% | 48.0% / 51.8% at floorplan | `scripts/targets.sh` |
| SLVT share | at most 32% of cells | replica 0.3%, allocator 0.2% (first pass, placed); top rebuild 0.2% of 11,987 cells (final database) | `scripts/targets.sh` |
| SRAM power at full read rate | at most 3.5 mW each | 3.25 and 3.35 mW (estimate) | `scripts/targets.sh cram_replica` |
| static IR drop | partitions 1.0%, top 2.0% | replica 0.48%, allocator 0.72%, top 1.86% (VSS; VDD 0.81%; sign-off ir of the rebuild after its ECO round; first pass 20.1%) | sign-off ir; `runs/cram_top_route.rst`, map `runs/img/cram_top_ir.png` |
| spare cells | about 2% of cell area, a cluster within 15 um, flop on its local leaf | partitions 2.31% and 2.27% (placed); top rebuild after its ECO round (final database): 93 clusters, 4.92%, reach 13.69 um, no spare input off its tie, every spare flip-flop on a local leaf (check passes) | placement logs, `scripts/targets.sh cram_top` |
| clock insertion and skew, flat | at most 595 ps, 100 ps | rebuild after its ECO round: 558.5 ps, skew 70.5 ps slow, 64.9 ps fast (pass); d2ef258: 588.7 ps, 103.7 ps; first pass 554.7 ps, 183.9 ps | `make flat`; `runs/cram_top_route.rst` |
| flat setup and hold, both modes | no negative slack | rebuild after its ECO round: setup -47.9 ps at SS in func from `rst_n` into `u_alloc/grant_select[28]`; hold +3.2 ps; shift mode and the fast corner pass; d2ef258: setup -21.0 ps, hold -0.6 ps | `make flat` |
| scan | every flip-flop on a chain of at most 200, shift through every chain | routed netlists of the top rebuild and its partitions: 74 chains, 11,412 flip-flops (369 spares), all shift | `make scan-shift`; `runs/cram_top_route.rst` |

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

- the top, rebuilt on the rebuilt partitions and through its ECO round: a
  whole sign-off passes 23 checks (hold, output setup, port skew, IR,
  crossings, equivalence and gate simulation among them; the grid's V6
  spacing and the spare's port skew of d2ef258 are gone) and fails on
  setup from `rst_n` into the return register (-21.9 ps at SS), slew at 4
  return-register inputs (339.8 ps), 30 router violations at partition
  pins with 3 LVS shorts, and its global route's 240 overflow. The router
  violations come from the partitions' abstracts (obstructions over the
  allocator's own west pins, and slivers across the ends of the lane-pin
  bands), and the overflow from the allocator's east pins standing in 40
  of its 76 um; neither is changed yet: the first needs new partition
  views, the second an allocator rebuild, and both the top rebuilt;
- flat timing (`make flat`) of that top: setup -47.9 ps at SS from `rst_n`
  into the allocator; clock skew (70.5 ps), insertion (558.5 ps), hold and
  the shift mode pass. The reset's route from the spine's foot is the one
  timing miss of both flat timing and the top's sign-off;
- B0: the metal-only patch on the rebuilt allocator misses setup by
  0.45 ps at the reset path that A0 meets by 0.001 ps (every other check
  passes; a layout whose router retry keeps the clock wires was running
  at the end of the session), the top in B0 (`make b0-top`, `signoff/cram_top_b0.toml`,
  not yet run), the hand-off sets (`make handoff`, not yet run) and
  release 1.0;
- the ECO stage (`flow/common/eco.tcl`) does not apply the flow's
  dont-use list, so its repairs use RVT and `*xp*` cells (1,015 in the
  top's round, not counting fillers); found this session, not fixed, since
  the fix reruns every level's ECO round;
- the architecture changes of this pass (interleaved slots, pin bands,
  clock budget, reset pin at the spine's foot, narrow M7 straps, M7 out of
  the router's transition-layer halving) have not had an outside review.

No locked limit was found to misstate the requirements.

## Using the repository

The test command, which continuous integration runs on a clean checkout:

    make ci

It passed on a clean checkout of commit adc7130 with an empty HOME (18
checks passed, none failed, about 14 minutes), as it did on ee19d11,
f48043b, cc18511, 413360b, 6d5add8 and a3dc06d; the later commits change
run records, the review table, `signoff/pending`, the README and the B0
stage's router retry (`flow/common/route_retry.tcl`), none of which CI
runs.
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
| `make handoff` | the hand-off sets of A0 and B0 in `build/handoff/a0` and `b0` (`scripts/handoff.sh`): each level's routed database, GDS, netlist, SPEF and SDC, the top's LEF and Liberty of each corner, the sign-off reports, the spare maps and B0's GDS XOR; not yet run |
| `make model` | the Murphi models |
| `make place`, `make bench`, `make four-state` | placement of every level, the bench alone, the four-state run |
| `make constant-selects` | the induction proof that the allocator never asserts the selects that the top ties low |
| `make b0-src`, `make b0-bench`, `make b0-function` | revision B0: the sources copied to `build/b0/src` and patched from `eco/b0`, its bench, and its function sign-off (`signoff/cram_alloc_b0.toml`) |
| `make b0-synth`, `make b0-layout`, `make b0-views`, `make b0-top` | B0's netlist for equivalence, its metal-only layout on A0's allocator, the B0 allocator's views, and the top streamed with it (`signoff/cram_top_b0.toml`; not yet run) |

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
