Release 1.1: CORE_RESET on the edge that releases a ring reset
================================================================

Release 1.1 is release 1.0 with one change to the RTL, in the ring node
(``rtl/cram_ring_node.v``, commit 793ebe1), carried into the layout by a
new run of every level from the committed files.

The fault
---------

With ``rst_n`` low, a ``STATUS`` read taken on the first ring edge that
samples ``ring_rst_n`` high returned 0x00000000; a read one ring cycle
later returned 0x00008000. The interface specification (Resets,
``ring_rst_n`` low) says that such a flit is handled normally and that
``CORE_RESET`` follows the core's reset throughout. The ring-side copy's
ring-reset branch loaded the register behind ``CORE_RESET`` with 0
whatever the synchronized core reset said, and the reply is built from
that register in the cycle the flit arrives. The register now sets while
the synchronized core reset is low, and a ring reset or a copy load
clears it only with the core running. The copy itself stays zero under
either reset, as the specification states. The other ring-side reset
values (the control register, the copy request and the restart flag) do
not depend on the core domain's state.

The directed test
-----------------

``+test=ring_release`` (``tb/cram_tb.sv``) holds ``ring_rst_n`` low for 8
ring edges and releases it together with two ``STATUS`` reads, one in the
release cycle and one a ring cycle behind it: first with ``rst_n`` high
(``CORE_RESET`` must read clear, and the first read must be taken on the
release edge), then with ``rst_n`` low since 60 core cycles (both replies
must be exactly 0x00008000). Both replies also pass through the reference
model's check of every status read.

On the RTL of v1.0 (``tb/run.sh``'s Verilator build of the bench, run with
``+test=ring_release +period_ns=1.0``)::

  BENCH FAIL at 504.5 ns, edge 505: STATUS reads 00000000 during core reset, expected 00008000
  BENCH FAIL at 524.5 ns, edge 525: rst_n low: STATUS read on the release edge reads 00000000, expected 00008000
  ring_release: 40 requests, 63 beats (0 with a parity left out), 18 updates, latency checked on 26 (largest 7), 1165 cycles, 2 errors
  BENCH FAIL

The first line is the model's check of the reply, the second the test's
own. The second read passed there, as the fault's account says. With the
mend, ``tb/run.sh`` passes every run (``+test=ring_release`` 16 ms), and
so does B0's bench on the patched sources (``eco/b0``, 14 runs with
``+test=b0`` and ``+test=counter_carry``). The test is in the bench list
of every design file, so every sign-off's bench runs it.

The top's function checks on the mended RTL (``signoff run
signoff/cram_top.toml --only design,bench,coverage,mutants -j 3``)::

  PASS  design       14 of 14 items passed, 9 s
  PASS  coverage     3 of 3 items passed, 81 s
  PASS  bench        16 of 16 items passed, 81 s
  PASS  mutants      2 of 2 items passed, 232 s

The mutants draw is that of 1.0 (30 of 30, control 19 of 20); its one
survivor is still bit 26 of the update counter
(``runs/mutant_ring_counters.rst``). No drawn mutant lies on the changed
lines.

The build
---------

The machine was new and the build folder empty, so every level was
built again from the committed files in the repository's own checkout:
the two partitions by ``make route-partitions`` at 0f5576f, then ``make
release`` at 089cf06 (the top from synthesis on, every sign-off with the
release bars, B0's build and sign-offs, the own checks and the hand-off
sets). The first ``make route-partitions`` of this session stopped after
synthesis: under the make's job server each level's goals ``eco
abstract`` ran side by side, and the views found no placed database. The
Makefile now runs them as two commands (0f5576f).

Stage times (``build/LEVEL/runtimes.txt``):

============ ====== ========== ===== ===== ====== ====== ====== =====
level        synth  floorplan  place cts   route  final  eco    fix
============ ====== ========== ===== ===== ====== ====== ====== =====
cram_replica 46 s   76 s       126 s 39 s  1299 s 67 s   543 s  --
cram_alloc   71 s   72 s       294 s 74 s  2488 s 101 s  1174 s --
cram_top     26 s   50 s       151 s 78 s  1759 s 152 s  5601 s 950 s
============ ====== ========== ===== ===== ====== ====== ====== =====

The partitions' RTL did not change. Their sign-off figures equal those
of release 1.0, and the pictures of their final databases
(``flow/common/picture.tcl``) are byte for byte those of 1.0
(``runs/img/cram_replica_final_v1.0.png``,
``runs/img/cram_alloc_final_v1.0.png``).

The top, with the mended ring node: global route 0 overflow after 6
extra iterations (1,219,605 of 4,897,544 resources used), detailed route
18 violations (22 in 1.0). The ECO stage ran two rounds this time, in
5,601 s (one round in 1.0, 3,125 s): round 1's extracted result still
had 4 slew misses, which round 2 repaired::

  [INFO FLW-0990] ECO reroute: router violations 10 before, 8 after.
  [INFO FLW-0975] ECO round 2: setup 3.0 ps, hold 16.2 ps, 4 slew and 0 capacitance misses on extracted parasitics.
  [INFO FLW-0990] ECO reroute: router violations 5 before, 5 after.
  [INFO FLW-0958] Route fix: 1 closures over partition cores, 3 nets routed again (merged_lanes\[420\], net6285, net6114); 0 violations of another kind left to the router.
  [INFO FLW-0958] Route fix: router violations 5 before, 0 after.

Synthesis gave 5,995 cells at the top (6,022 in 1.0).

A0 sign-off with the release bars
---------------------------------

``make release`` ran ``signoff run signoff/LEVEL.toml --release`` on
each level, the top after its partitions (signoff 1.6d). In the
repository's checkout the locked copy lies beside it, so ``lock`` ran
and passed in every run::

  SIGNOFF PASS cram_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_alloc: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures: ``cram_replica`` setup +37.1 ps, hold +5.4 ps, 10.40 mW;
``cram_alloc`` setup +0.9 ps, hold +10.0 ps, 19.51 mW. ``cram_top``::

  figures: ... cell_area_um2=1566.5 wire_length_um=6.9435e+05 power_mw=74.678 period_ns=1 setup_slack_ns=0.008291 hold_slack_ns=0.020005 ...
  slack setup/func/SS pass 0.008291 ns (at least 0), req_index[138] to u_alloc/req_index[138]
  slack hold/func/FF pass 0.020005 ns (at least 0), u_ring/status_shadow[30]$_SDFFE_PP0P_/QN to u_ring/status_shadow[60]$_SDFFE_PP0P_/SI
  slack output_setup/func/SS pass 0.028465 ns (at least 0), u_ring/updates[11]$_SDFF_PP0_/QN to scan_out[20]
  clocks port_skew/func/SS/clk pass 0.045702 ns (at most 0.05), return_data[989]$_DFF_P_/CLK at 0.4639, mean 0.5096; 0 of 1185 port registers over
  electrical slew/func/SS pass 0 pins over; worst return_data[338]$_DFF_P_/D 0.2854 ns (at most 0.32)
  ir drop/VDD pass 0.80529 % (at most 2), 5.64 mV at u_replica1 (196.143, 55.209)
  ir drop/VSS pass 1.8616 % (at most 2), 13 mV at u_alloc (61.065, 247.509)
  routing rules pass 0 violations
  lvs shorts pass 0 shorts
  drc deck pass ran 258 rules; markers in .../signoff/cram_top/drc/violations.txt
  PASS  mutants      2 of 2 items passed, 481 s
  PASS  record       17 of 17 items passed, 0 s

The DRC deck ran on 150 of the die's 750 windows, as in 1.0. ``record``
compares with ``runs/signoff.csv``, which holds the figures of 1.0; every
figure lies within its 2% (setup 8.3 against 6.1 ps, hold 20.0 against
9.0 ps, 2% of the period being 20 ps), so the file was not written again.

Pictures of the top
-------------------

The top's final database, its routing-density map from the flow's final
report, and the drop map of its release run (``$PYTHON_EXE
scripts/ir_map.py build/signoff/cram_top/ir 0.7 2.0
runs/img/cram_top_ir_v1.1.png``)::

  ir_map: VDD worst 5.64 mV (0.81%) at (196.1, 55.2), 99158 pins
  ir_map: VSS worst 13.03 mV (1.86%) at (61.1, 247.5), 99158 pins

.. image:: img/cram_top_final_v1.1.png
   :width: 500

.. image:: img/cram_top_congestion_v1.1.png
   :width: 400

.. image:: img/cram_top_ir_v1.1.png
   :width: 500

Own checks and flat timing
--------------------------

``make release`` ran the own checks beside B0's sign-offs (``make
own-checks`` and ``make flat-b0``), all passing:

  scan shift: cram_replica 1,602 flip-flops on 10 chains, cram_alloc 3,471 on 24, cram_top with its partitions 11,412 on 74 (369 spares); SCAN PASS each
  targets cram_replica: PASS   start 48.0%, SLVT 0.3%, spares 2.01% (reach 12.85 um), SRAM 3.19 and 3.27 mW at full read rate (estimate)
  targets cram_alloc: PASS     start 51.8%, SLVT 0.2%, spares 2.10% (reach 7.44 um)
  targets cram_top: PASS       SLVT 0.6% of 12,532 cells, spares 93 clusters, 4.76%, reach 13.67 um, 0 flip-flops off a local leaf
  FOUR-STATE PASS: no control output unknown in 100 cycles after reset
  PASS  constant selects: gnt_sel[65:64]=2'b00 gnt_sel[131:128]=4'b0000 gnt_sel[197:192]=6'b000000

Flat timing (``scripts/flat_timing.sh``, each corner and mode in a
session of its own), FLAT PASS in all eight runs:

=========== ============ =========== ============ ===========
run         setup WNS    hold WNS    insertion    clk skew
=========== ============ =========== ============ ===========
A0 SS func  +0.9 ps      +19.9 ps    567.5 ps     71.2 ps
A0 FF func  +142.3 ps    +5.3 ps     374.2 ps     58.3 ps
A0 SS shift +4,655.9 ps  +19.9 ps    567.5 ps     71.2 ps
A0 FF shift +4,765.3 ps  +5.3 ps     374.2 ps     58.3 ps
B0 SS func  +1.0 ps      +19.9 ps    567.5 ps     71.2 ps
B0 FF func  +142.4 ps    +5.3 ps     374.2 ps     58.3 ps
B0 SS shift +4,655.9 ps  +19.9 ps    567.5 ps     71.2 ps
B0 FF shift +4,765.3 ps  +5.3 ps     374.2 ps     58.3 ps
=========== ============ =========== ============ ===========

B0's layout and the bench's run count
-------------------------------------

``b0-build`` ran beside the A0 sign-offs: B0's metal-only patch on the
allocator (unchanged from 1.0), its reroute step in a session of its
own, its views (the LEF equal to A0's) and the top streamed with it::

  [INFO FLW-0990] ECO reroute: router violations 21 before, 0 after.

The GDS XOR of the B0 top against the mended A0 top (``$PYTHON_EXE
scripts/gds_xor.py`` on the two ``6_final.gds``)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (44 layers compared in 141 s)

The release sign-off of ``cram_alloc_b0`` then failed on its bench list
alone::

  FAIL  design       13 of 14 items passed, 77 s
          fail bench/runs: 13 runs (at most 12)
  SIGNOFF FAIL cram_alloc_b0 (not signed off): 28 passed; failed: design; not applicable: macros, antenna, rebuilt, levels, faults

``+test=ring_release`` had been added to every design file beside B0's
``+test=b0``. The case now also ends ``+test=ring_reset``, which fails on
the ring node of 1.0 with the same two messages as ``+test=ring_release``,
and the design files list ``ring_reset`` only (35305b6): 11 runs in A0,
12 in B0. ``make release`` stopped there (the B0 top's run waits on the
allocator's), so every level's release sign-off was run again at
35305b6 on the same databases, followed by the top's views and both
hand-off sets (the tail of ``make release``).

Release sign-offs at 35305b6
----------------------------

``make b0-src``, then ``make -k -j 4 SIGNOFF_FLAGS=--release
signoff-cram_top signoff-cram_top_b0`` (which runs the partitions' and
B0 allocator's first), on the databases above, then ``make -f
flow/flow.mk LEVEL=cram_top abstract`` and ``scripts/handoff.sh a0``
and ``b0`` (exit 0, 01:02 to 01:47)::

  SIGNOFF PASS cram_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_alloc_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_alloc: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cram_top_b0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of the runs at 089cf06: ``cram_replica`` setup
+37.1 ps, hold +5.4 ps; ``cram_alloc`` setup +0.9 ps, hold +10.0 ps;
``cram_top`` setup +8.3 ps, hold +20.0 ps, port-register skew 45.7 ps,
clock skew 65.1 ps, IR 1.86%, 74.68 mW. ``cram_alloc_b0``: setup
+0.8 ps, hold +9.9 ps, 19.52 mW, ``frozen`` 0 changes in each of its 7
items against this build's A0 allocator. ``cram_top_b0``: setup
+8.3 ps, hold +20.0 ps, IR 1.86%, 74.69 mW.

The hand-off sets hold 29 (A0) and 30 (B0) files. B0's allocator XOR
against A0 (``cram_alloc_xor.txt``)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (36 layers compared in 77 s)

Not run in this build: a single ``make release`` from start to end on
one commit (the flow and databases are those of 089cf06, the bench
lists of 35305b6; no file that the layout reads changed between them),
and a clone under an empty HOME (CI passed on a clean clone of 0f5576f).
