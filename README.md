# Ranger-CRAM

Ranger-CRAM is the replicated constant RAM of a GPU shader core. It holds the
core's 8 KB constant buffer in four full replicas of two 256x128 SRAMs each,
so that up to eight 128-bit lines are read in one cycle, and returns 32 lanes
of 32-bit words to the operand collector at up to 128 B per cycle. Updates
from the load path are written to all four replicas at once. The block has
three levels: the top `cram_top`, the allocator partition `cram_alloc` and
the replica partition `cram_replica` (four instances). It is built for ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![cram_top routed](runs/img/cram_top_final_v1.1.png)

The picture is the top's final database after its ECO and fix stages,
from the build of release 1.1 (`make release` at commit 089cf06,
`runs/release_1_1.rst`): the four replicas around the
spine, the allocator at the north-west, the lane merge in the spine in
columns at its bits' heights, the return register in its fence in the
return region, and the ring node at the spine's foot.

## Targets and results

Each row names the run that made its figure, and `runs/runs.rst` gives
each run's commit. Release 1.1 carries one RTL change, in the ring node
(`CORE_RESET` on the edge that releases a ring reset, 793ebe1). For it
every level was built by make from the committed files (the partitions
by `make route-partitions` at 0f5576f, then `make release` at 089cf06,
`runs/release_1_1.rst`). With the bench lists of 35305b6, on those
databases, `cram_replica`, `cram_alloc`, `cram_top`, `cram_alloc_b0` and
`cram_top_b0` end in SIGNOFF PASS with the release bars (`signoff run
--release`), and flat timing, the own checks and the hand-off sets of
both revisions pass. The partitions did not change: their figures and pictures
equal those of release 1.0 (`runs/release_1_0.rst`). Figures marked
"1.0", "f96d9a7" or "f042992" come from earlier builds. Function figures come from
the whole sign-off runs, which run the bench at the top with each partition
in place. Every figure that rests on the SRAM's typical-only view is an
estimate.

| target | limit | measured | run |
|---|---|---|---|
| return bandwidth, workload | at least 128 B/cycle | 128 B/cycle (A0 and B0) | `signoff run signoff/cram_replica.toml`, bench; `runs/b0_layout.rst`, run 4 |
| first-beat latency | at most 10 cycles | 6 cycles (A0 and B0); 13 and 16 cycles with a warp queue of 3 and 4, so the depth stays 2 | same; `runs/warp_queue_depth.rst` |
| RTL line and branch coverage | 90% | 100% / 100% (A0); B0 allocator 158/158 lines, 33/33 branches | same, coverage; `make b0-function` |
| mutants caught | 85% all, 70% control | top, release run: 100% (30 of 30), control 95% (19 of 20, one survivor listed below); B0 allocator 30/30, 20/20 control | `runs/release_1_1.rst`, mutants; `make b0-function` |
| size | about 109,000 cells (estimate) | about 93,200 (replica 12,833 x 4 placed, allocator 28,981, top 12,582 in the first pass) | `doc/plan.rst`, Cell counts; sign-off figures |
| cram_replica, whole sign-off | SIGNOFF PASS | PASS, 29 checks: setup +37.1 ps, hold +5.4 ps, port-register skew 22.5 ps, clock skew 38.5 ps, IR 0.48%, DRC and LVS clean | release run of 35305b6 (`runs/release_1_1.rst`) |
| cram_alloc, whole sign-off | SIGNOFF PASS | PASS, 28 checks: setup +0.9 ps (at `rst_n`, 650 ps budget), hold +10.0 ps, port-register skew 23.9 ps, clock skew 34.9 ps, IR 0.72%, DRC and LVS clean | release run of 35305b6 (`runs/release_1_1.rst`) |
| cram_alloc B0, whole sign-off | SIGNOFF PASS | PASS, 29 checks (release bars): setup +0.8 ps, hold +9.9 ps, frozen (0 changes to ports, pins, outline, placement, base layers, clock tree), equivalence, bench and gate simulation; the router's own report 0 after the reroute step (21 before it); GDS XOR: no front-end difference | release run of 35305b6 (`runs/release_1_1.rst`) |
| cram_top, whole sign-off | SIGNOFF PASS | PASS, 30 checks: setup +8.3 ps at SS (`req_index[138]` into `u_alloc`), output setup +28.5 ps, hold +20.0 ps at FF, port-register skew 45.7 ps, clock skew 65.1 ps, 0 slew misses, 0 router violations, DRC (150 sampled windows) and LVS clean, 74.7 mW | release runs of 089cf06 and 35305b6 (`runs/release_1_1.rst`) |
| cram_top B0, whole sign-off | SIGNOFF PASS | PASS, 30 checks (release bars) on A0's top with the B0 allocator: setup +8.3 ps, hold +20.0 ps; no `[frozen]` table (the top's database is A0's, which sign-off refuses to compare with itself); GDS XOR of the B0 top against the mended A0's: no front-end difference, M1 to M6 differ | release run of 35305b6 (`runs/release_1_1.rst`) |
| cram_top global route | no overflow | 0 after 6 extra iterations (9 in 1.0) | build of 1.1 (`runs/release_1_1.rst`); its routing-density map `runs/img/cram_top_congestion_v1.1.png` |
| routing violations, DRC, LVS | clean | every level clean in its sign-off; top: route stage 18, ECO round 1 10 and its route in a session of its own 8, round 2 5 and 5, fix stage 0; B0 allocator: ECO 21, its route in a session of its own 0 | `runs/release_1_1.rst` |
| starting utilization, replica / allocator | 48% / 52% | 48.0% / 51.8% at floorplan | `scripts/targets.sh` |
| SLVT share | at most 32% of cells | replica 0.3%, allocator 0.2%, top 0.6% of 12,532 cells (final databases of 1.1) | `scripts/targets.sh` |
| SRAM power at full read rate | at most 3.5 mW each | 3.19 and 3.27 mW (estimate; build of 1.1) | `scripts/targets.sh cram_replica` |
| static IR drop | partitions 1.0%, top 2.0% | replica 0.48%, allocator 0.72%, top 1.86% (13.0 mV; release run of 089cf06) | sign-off ir; map `runs/img/cram_top_ir_v1.1.png` (release run) |
| spare cells | about 2% of cell area, a cluster within 15 um, flop on its local leaf | partitions 2.01% and 2.10% (reach 12.85 and 7.44 um); top 93 clusters, 4.76%, reach 13.67 um, no spare input off its tie, every spare flip-flop on a local leaf (final databases of 1.1, check passes) | `scripts/targets.sh` |
| clock insertion and skew, flat | at most 595 ps, 100 ps | 567.5 ps, skew 71.2 ps at SS, 58.3 ps at FF (pass), A0 and B0 | `make flat`, `make flat-b0` on the build of 1.1 |
| flat setup and hold, both modes | no negative slack | A0: setup +0.9 ps at SS in func, hold +5.3 ps at FF; B0: setup +1.0 ps, hold +5.3 ps; both modes at both corners pass | `make flat`, `make flat-b0`; `runs/release_1_1.rst` |
| scan | every flip-flop on a chain of at most 200, shift through every chain | routed netlists of the top and partitions of 1.1: 74 chains, 11,412 flip-flops (369 spares), all shift | `make scan-shift`; `runs/release_1_1.rst` |

## Release 1.1

Release 1.1 is the block in both revisions, A0 and its metal-only
respin B0, with the ring node's `CORE_RESET` shown on the edge that
releases a ring reset (793ebe1; `+test=ring_release` fails on 1.0 and
passes on 1.1). Every level was built by make from the committed files
and signed off with the release bars (`runs/release_1_1.rst`). It
contains:

- the RTL of every level (`rtl/`) and B0's changes as patches on it
  (`eco/b0`), the bench, the models and the constraints of both modes;
- the flow (`flow/`, `Makefile`, `eco/b0.mk`) that rebuilds each level
  and revision to GDS and its views: `make release` rebuilds the
  databases, runs every sign-off and the own checks, and writes the
  hand-off sets listed under Hand-off;
- SIGNOFF PASS with `signoff run --release` for `cram_replica` (29
  checks), `cram_alloc` (28), `cram_top` (30), `cram_alloc_b0` (29) and
  `cram_top_b0` (30), the figures in the table above;
- flat timing of the die in A0 and B0, scan shift, targets, spares, the
  four-state run, the constant-select proof, and B0's GDS XOR against
  the mended A0 (no front-end layer differs), all passing;
- the hand-off sets of both revisions (see Hand-off);
- `doc/integration.rst` for the chip team.

Release 1.0 (tag `v1.0`, `runs/release_1_0.rst`) is the same block
without the ring node's change.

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
sources (`eco/b0`), and every level's whole sign-off on the build of
1.1: `cram_replica`, `cram_alloc`, `cram_top`, `cram_alloc_b0` and
`cram_top_b0` end in SIGNOFF PASS with the release bars (both modes, SS,
TT and FF; `runs/release_1_1.rst`), their figures within 2% of those
recorded in `runs/signoff.csv` (which holds 1.0's). Flat timing of the
die (`make flat`, `make flat-b0`), the own checks and the hand-off sets
of both revisions pass on that build. Release 1.0 (`runs/release_1_0.rst`)
was closed the same way from a clean checkout.

RTL freeze is declared at commit 220ecda. Since then `rtl/cram_top.v` ties
the replicas' selects of lanes below their index low, which the sign-off
constrained and crossings checks called for, and `rtl/cram_ring_node.v`
keeps `CORE_RESET` set through a ring reset while the core is in reset
(793ebe1); B0 changes no file of `rtl/`.

Open (`signoff/pending` is empty: no sign-off check fails), with figures
and causes in the run records:

- release 1.1 was not made by a single `make release` on one commit:
  `make release` at 089cf06 built every level, passed the A0 sign-offs,
  flat timing and own checks, and stopped at `cram_alloc_b0`'s bench list
  (13 runs, at most 12); the sign-offs of every level and the hand-off
  sets were then run at 35305b6 on the same databases, with the same
  make targets. It was built in the repository's own checkout, not in a
  clone with an empty HOME;
- the B0 allocator's ECO session ends its route at 21 router violations,
  where a new session reads 4 on the same wires; the reroute step takes
  them to 0, and why the two sessions differ was not separated (as at the
  top's ECO round);
- the mutants check's one survivor, bit 26 of the ring node's update
  counter, stays in the sign-off's count: its bench would have to write
  into the design, which the design check refuses, so the case that kills
  it (`+test=counter_carry`, `runs/mutant_ring_counters.rst`) runs under a
  top of its own in `tb/run.sh` only;
- the architecture changes of this pass (interleaved slots, pin bands,
  clock budget, reset pin at the spine's foot and its trunk, narrow M7
  straps, M7 out of the router's transition-layer halving, partition
  margins opened in the abstracts, the top's fix stage) have not had an
  outside review.

No locked limit was found to misstate the requirements.

## Hand-off

Release 1.1 built `build/handoff/a0` and `build/handoff/b0` (29 and 30
files) after every level's release run at 35305b6
(`runs/release_1_1.rst`); they are rebuilt by `make release` or `make
handoff`, not committed. Each holds, for `cram_top`, `cram_alloc` and
`cram_replica`: the routed database (`.odb`), GDS, netlist (`.v`), SPEF,
the SDC of each mode, the spare map (`.csv`, each spare's cell,
position, clock leaf and chain, and in B0 which are used and for what)
and the whole sign-off's `report.json` (`signoff/`); and for the top its
LEF and one Liberty view per corner. B0 adds the allocator's GDS XOR
against A0 (`cram_alloc_xor.txt`: no front-end layer differs, M1 to M6 and V1 to V5 differ). In B0 the replica is A0's,
33 of the allocator's 756 spare cells are used and none of the top's,
and the top's database is A0's. `doc/integration.rst` describes the block for the chip
team.

## Using the repository

The test command, which continuous integration runs on a clean checkout:

    make ci

It passed on a clean checkout of commit f5af7be with an empty HOME (19
checks passed, none failed), with the bench lists of 35305b6, as it did
on 0f5576f, fa4211a, f98c82e, a1131ff, cf0c45f,
cdcb8bb, 6e53265, 09596d5, c613967, f816622, adc7130, ee19d11, f48043b,
cc18511, 413360b, 6d5add8 and a3dc06d. Later commits change the README,
records and documents only.
It runs `signoff run
signoff/cram_top.toml --only lock,design,bench,coverage,mutants`,
the four-state Icarus run, the proof of the constant lane selects, the test
of the abstract pin check on a covered and an opened pin, the flow
through global placement of `cram_alloc` with its checks and the floorplan
check of that placement, synthesis of the replica and the top, and
`signoff run --early` on every level, and ends with a count of passed and
failed checks.

Other targets, outside CI:

| target | what it does |
|---|---|
| `make route` | every level to GDS: the two partitions side by side, each with its ECO stage and views, then the top with its fix stage |
| `make signoff` | `make route`, then `signoff run` on every level of A0 beside B0's build (`b0-synth`, `b0-layout`, `b0-top`), then B0's two sign-offs beside the project's own checks; every run goes on when another fails, and the target fails if any did |
| `make release` | `make signoff` with the release bars (`signoff run --release`), then the hand-off sets of both revisions |
| `make own-checks` | scan shift simulation, utilization, Vt mix, spares and SRAM power, four-state run, flat timing |
| `make handoff` | the hand-off sets of A0 and B0 in `build/handoff/a0` and `b0` (`scripts/handoff.sh`): each level's routed database, GDS, netlist, SPEF and SDC, the top's LEF and Liberty of each corner, the sign-off reports, the spare maps and B0's GDS XOR |
| `make model` | the Murphi models |
| `make place`, `make bench`, `make four-state` | placement of every level, the bench alone, the four-state run |
| `make constant-selects` | the induction proof that the allocator never asserts the selects that the top ties low |
| `make b0-src`, `make b0-bench`, `make b0-function` | revision B0: the sources copied to `build/b0/src` and patched from `eco/b0`, its bench, and its function sign-off (`signoff/cram_alloc_b0.toml`) |
| `make b0-synth`, `make b0-layout`, `make b0-views`, `make b0-top` | B0's netlist for equivalence, its metal-only layout on A0's allocator, the B0 allocator's views, and the top streamed with it (`signoff/cram_top_b0.toml`) |

Flow stages of one level: `make -f flow/flow.mk LEVEL=cram_replica route`
(stages synth, floorplan, place, cts, route, final, eco; each reruns only
when the content of what it reads changes). Each level runs at a fixed
thread count (replica 4, allocator 8, top 12), so that a run repeats. The
ECO stage runs up to two rounds: the second starts from the first one's
extracted result and stops at once when nothing misses there. At the top,
each round's route runs again in a session of its own
(`flow/common/eco_reroute.tcl`), and a fix stage (`make -f flow/flow.mk
LEVEL=cram_top fix`, `flow/common/route_fix.tcl`) then routes again the
nets of any router violation on a partition's obstruction, with the layer
above closed over a strip along that partition's core edge for the
session.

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
the abstract pin check (`scripts/check_abstract.py`, run by the flow's
`abstract` target: no partition pin under or beside an obstruction of its
own layer; `scripts/test_check_abstract.sh` shows it failing on a covered
pin), the per-layer GDS XOR of two revisions (`scripts/gds_xor.py`, run with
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
