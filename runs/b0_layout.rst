Revision B0, metal-only layout
==============================

B0's allocator is A0's routed database with spare cells rewired. No cell
is added, removed, moved, turned or resized, the clock tree included, and
only the nets whose pins change are routed again.
``make -f eco/b0.mk b0-layout`` runs ``eco/b0/metal_eco.tcl`` on the A0
database named by ``B0_A0_ODB`` (by default the allocator's
``6_final.odb`` in ``build/cram_alloc``) with ``B0_A0_SDC`` (the
``6_final.sdc`` beside it, or ``constraints/cram_alloc.func.sdc`` where
there is none). It writes ``6_1_fill.odb`` of the flow variant ``b0``
under ``B0_LAYOUT`` (``build/b0/layout``), runs the flow's final report and
GDS there, and writes the spare map with ``scripts/spare_map.tcl``
(``cram_alloc_b0_spares.csv``). ``make -f eco/b0.mk b0-synth`` synthesizes
the patched RTL of ``build/b0/src`` with the allocator's synthesis
settings into ``build/b0/synth``, and ``signoff/cram_alloc_b0.toml`` proves
the layout equal to that netlist.

The runs below are on the development database
``build/snap_prev/cram_alloc/6_final.odb``, the allocator of the earlier
pass (row ``cram_alloc_route`` of 10e8d56 in the run table), because A0's
allocator was being rebuilt. Its SDC was not kept, so the ECO read
``constraints/cram_alloc.func.sdc``. Run 2 is on the sources of commit
d66110f with ``eco/b0/metal_eco.tcl`` as it stands, on 2 threads. Run 1
differs as told under Run 1 and run 2::

  make -f eco/b0.mk b0-layout B0_LAYOUT=$PWD/build/b0/layout_dev \
    B0_A0_ODB=$PWD/build/snap_prev/cram_alloc/6_final.odb \
    B0_A0_SDC=$PWD/constraints/cram_alloc.func.sdc

Patch
-----

The script finds every tap by the register names of the synthesized
netlist. The load select of entry e is the net that the AO21 in front of
``tag[6e]`` shares with the NOR2 on its B input.

==================== ========================================= ==============
signal               where it is taken                         net (run 2)
==================== ========================================= ==============
``stage_one[e]``     QN of ``stage_one[e]``                    ``_02763_``, ``_00039_``
occupancy            D of ``u_update_queue.occupancy[2:0]``    ``_05920_``, ``_05882_``, ``_05883_``
A0 decision          D of ``u_update_queue.issue``             ``_05923_``
beat                 D of ``beat_two[38]``                     ``_17451_``
replay               D of ``replay``                           ``_05907_``
``stage_two[e]``     QN of ``stage_two[e]``                    ``_02764_``, ``_00040_``
``target[e]``        load select of ``tag[6e]``                ``net4232``, ``net4282``
==================== ========================================= ==============

Change 1 is built as the function record gives it: AO22 of the two
``stage_one`` QN and the occupancy D pins 1 and 0, NOR2 with occupancy D
pin 2 (yield), the A0 decision inverted, and NOR2 of both into the D pin
of ``u_update_queue.issue``.

Change 2 differs from the function record's table in three ways. The A0
netlist has only QN of ``stage_two``, so each entry inverts it. The beat,
replay and load-select nets settle late at the slow corner (the beat and
replay D pins after ``rst_n``, which has a 600 ps input budget), and the
table's cones put four gates after the beat. In an ECO session on the
development database (global route, no detailed route) those cones read
-97 to -116 ps at the counters and -157 ps at ``u_spare`` bit 0. The
counter is therefore formed from registers first, with the beat and load
select last:

* ``x.D = AO22(beat, step_x & ~target, ~beat, x & ~target)``, with
  ``step_x = stage_two ? y : x``
* ``y.D = AO22(beat, step_y & ~target, ~beat, y & ~target)``, with
  ``step_y = stage_two ? ~x : y``
* the fifth-pass D of ``u_spare`` bit 0 is
  ``NOR2(NAND2(replay, beat), ~AO22(stage_two[0], three[0], stage_two[1], three[1]))``,
  with ``three = x & ~y``

Each entry has its own beat inverter, and a second inverter after the
``stage_two`` one, so that the grant loop's ``stage_two`` QN nets get one
new load each. The patch takes 40 spare cells (13 NOR2, 12 inverters, 10
AO22, one NAND2, four SDFH) in 19 clusters. The equivalence check below
proves it against the synthesized B0 RTL.

Spare map
---------

The cells of run 2, from the ECO log and ``cram_alloc_b0_spares.csv``
(40 of 756 spares used). Coordinates are the cells' origins in um.

================== ==== ===================== ====== ======
cell               kind spare                 x      y
================== ==== ===================== ====== ======
``issue_free``     ao22 ``spare_4_10_ao22``   87.210 37.530
``issue_yield``    nor  ``spare_4_10_nor``    86.994 37.800
``issue_blocked``  inv  ``spare_1_10_inv``    87.912 13.770
``issue_next``     nor  ``spare_1_10_nor``    87.912 12.960
``beat_n_0``       inv  ``spare_6_10_select`` 87.858 54.540
``stage_0``        inv  ``spare_4_7_inv``     63.396 38.070
``stage_n_0``      inv  ``spare_4_7_select``  63.018 37.800
``count_x_0``      flop ``spare_5_10_flop``   88.128 46.170
``count_y_0``      flop ``spare_6_9_flop``    79.704 54.540
``x_0``            inv  ``spare_4_8_inv``     71.172 38.070
``y_0``            inv  ``spare_4_8_select``  71.280 38.340
``step_x_n_0``     ao22 ``spare_4_7_ao22``    63.774 38.070
``step_y_n_0``     ao22 ``spare_4_8_ao22``    70.686 38.070
``step_x_0``       nor  ``spare_5_9_nor``     78.840 46.170
``step_y_0``       nor  ``spare_5_8_nor``     70.902 46.440
``keep_x_0``       nor  ``spare_5_10_nor``    88.128 45.630
``keep_y_0``       nor  ``spare_6_9_nor``     78.786 54.810
``count_x_next_0`` ao22 ``spare_5_10_ao22``   87.156 45.630
``count_y_next_0`` ao22 ``spare_6_10_ao22``   87.858 54.810
``three_0``        nor  ``spare_4_8_nor``     71.442 38.340
``beat_n_1``       inv  ``spare_7_10_inv``    87.696 62.370
``stage_1``        inv  ``spare_3_7_inv``     63.072 29.700
``stage_n_1``      inv  ``spare_3_7_select``  63.342 29.430
``count_x_1``      flop ``spare_7_9_flop``    79.596 62.640
``count_y_1``      flop ``spare_8_9_flop``    78.948 70.740
``x_1``            inv  ``spare_3_8_inv``     71.442 29.970
``y_1``            inv  ``spare_4_6_inv``     54.486 38.070
``step_x_n_1``     ao22 ``spare_3_7_ao22``    63.288 30.240
``step_y_n_1``     ao22 ``spare_3_8_ao22``    70.578 30.240
``step_x_1``       nor  ``spare_7_8_nor``     70.632 62.640
``step_y_1``       nor  ``spare_8_8_nor``     70.686 71.010
``keep_x_1``       nor  ``spare_7_9_nor``     79.272 62.640
``keep_y_1``       nor  ``spare_8_9_nor``     78.516 71.280
``count_x_next_1`` ao22 ``spare_7_10_ao22``   87.210 62.370
``count_y_next_1`` ao22 ``spare_8_10_ao22``   87.696 71.280
``three_1``        nor  ``spare_4_7_nor``     62.748 38.070
``fifth_any``      ao22 ``spare_4_9_ao22``    79.380 37.800
``fifth_none``     inv  ``spare_4_9_inv``     79.218 37.800
``fifth_late_n``   nand ``spare_4_10_nand``   87.372 37.800
``fifth``          nor  ``spare_4_9_nor``     78.948 38.340
================== ==== ===================== ====== ======

Routing
-------

Rewiring changed 72 nets: the existing nets that gained a load or lost
the two register D pins, the 19 clusters' tie nets, the four flip-flops'
scan nets and the new ones. The script destroyed the wire of each between
``global_route -start_incremental`` and ``-end_incremental``, and then ran
``detailed_route`` (at most 20 iterations, the allocator's setting). The
router worked over the whole block::

  [INFO DRT-0199]   Number of violations = 341.
  [INFO DRT-0199]   Number of violations = 55.
  [INFO DRT-0199]   Number of violations = 33.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] B0: 64502 cells, every master and place as in A0.

Detailed routing took 57 minutes and the whole target 73 minutes. Sign-off's
frozen check counts 170 nets whose wires differ from A0, since the router
also moved neighbouring wires.

Timing
------

The new paths, read in the ECO session from the incremental global route
(``estimate_parasitics -global_routing``), and by sign-off on the final
layout. Slack is in ps, setup at the slow corner and hold at the fast
corner, for run 2.

================================== =================== ========== ========= =============== ==============
path into                          flip-flop           setup, ECO hold, ECO setup, sign-off hold, sign-off
================================== =================== ========== ========= =============== ==============
Change 1, ``u_update_queue.issue``                     +21.0      +30.5     +15.7           +30.9
count x, entry 0                   ``spare_5_10_flop`` -12.6      +64.0     -8.8            +62.4
count y, entry 0                   ``spare_6_9_flop``  -23.3      +72.1     -20.4           +72.8
count x, entry 1                   ``spare_7_9_flop``  -24.9      +83.1     -15.3           +86.6
count y, entry 1                   ``spare_8_9_flop``  -27.6      +90.1     -11.6           +82.6
fifth pass, ``u_spare`` bit 0                          -71.3      +80.8     -60.0           +80.1
================================== =================== ========== ========= =============== ==============

Change 1 takes 41.5 ps from its path, from ``upd_valid`` through the
occupancy D pins to the decision register (+62.5 ps in A0 at global
route). Hold holds with 30 ps or more everywhere. The spare cells drive at
most 17.5 fF, and sign-off's electrical check passed. These nets of the
patch carry 5 fF or more at the slow corner (global route):

======================== ====================== ====== ===== ======= ========
net                      driver                 cell   loads wire fF total fF
======================== ====================== ====== ===== ======= ========
``spare_8_9_flop_scan``  ``spare_8_9_flop/QN``  SDFHx1 5     14.50   17.53
``spare_7_9_flop_scan``  ``spare_7_9_flop/QN``  SDFHx1 5     10.97   14.49
``spare_5_10_flop_scan`` ``spare_5_10_flop/QN`` SDFHx1 5     7.02    10.53
``spare_6_9_flop_scan``  ``spare_6_9_flop/QN``  SDFHx1 5     6.55    9.49
``b0_step_x_n_1``        ``spare_3_7_ao22/Y``   AO22x1 1     7.26    8.23
``b0_step_y_n_1``        ``spare_3_8_ao22/Y``   AO22x1 1     7.22    8.19
``b0_fifth``             ``spare_4_9_nor/Y``    NOR2x1 1     7.45    7.98
``b0_stage_1``           ``spare_3_7_inv/Y``    INVx1  4     5.22    6.93
``b0_step_y_0``          ``spare_5_8_nor/Y``    NOR2x1 1     4.73    5.13
``b0_stage_0``           ``spare_4_7_inv/Y``    INVx1  4     3.44    5.12
``b0_issue_yield``       ``spare_4_10_nor/Y``   NOR2x1 1     4.10    5.09
``b0_step_x_n_0``        ``spare_4_7_ao22/Y``   AO22x1 1     4.09    5.06
======================== ====================== ====== ===== ======= ========

The worst setup paths start at ``rst_n``. It arrives at 826 ps
(600 ps input delay after a 224 ps clock) and passes three buffers before
the OA211 that drives the beat D pin (1,062 ps in A0) and the AND3 that
drives the replay D pin (1,108 ps), so one or two spare gates after them
miss the D pins' required time of about 1,140 ps. The RTL puts ``rst_n`` in
the count enable and the fifth-pass event because those nets carry it.
Spare cells cannot meet this, so it needs the RTL changed (a count
enable without ``rst_n``, since ``pass_count`` has no reset and a load
clears it, or the event taken from registers) or a later ``rst_n``
budget.

Run 1 and run 2
---------------

Run 1 fed the two ``step`` AO22s of each entry from the ``stage_two`` QN
net directly. Its sign-off found a new miss in A0 logic: ``stage_two[1]``
QN, which drives the grant loop, went from 31 loads and 39.4 fF to 34
loads and 43.7 fF, its slew from 143.5 to 158.8 ps, and
``grant_row[12]`` from +23.1 ps to -4.0 ps (an OpenROAD session on each
database with its own SPEF). Run 2 gives each QN one inverter, weighs the
QN nets like the beat and replay nets when picking spares, and inverts
again for the AO22s.

=================================== ================ ================
figure                              run 1            run 2
=================================== ================ ================
spare cells, nets changed           38, 68           40, 72
detailed routing, violations        313, 17, 9, 0    341, 55, 33, 7, 0
nets rerouted (frozen check)        81               170
setup WNS, func SS (sign-off)       -61.2 ps         -60.0 ps
endpoints missing setup             6                5
``grant_row[12]`` setup             -4.0 ps          +22.3 ps
=================================== ================ ================

Sign-off
--------

``signoff run signoff/cram_alloc_b0.toml --only lock,frozen,equiv,slack,electrical -j 2
--out build/b0/signoff_layout -D a0=build/snap_prev/cram_alloc
-D b0=build/b0/layout_dev/results/asap7/cram_alloc/b0`` on run 2::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 109 s
  PASS  equiv        5 of 5 items passed, 236 s
  PASS  electrical   13 of 13 items passed, 332 s
  FAIL  slack        28 of 30 items passed, 333 s
        fail setup/func/SS: -0.059958 ns (at least 0), rst_n to u_spare/q[0]$_DFF_P_/D; 5 of 6835 endpoints miss, by 0.1161 ns in all
        fail output_setup/func/SS: -0.019969 ns (at least 0), matrix[737]$_DFFE_PP_/QN to scan_out[16]; 1 of 794 endpoints miss, by 0.01997 ns in all
  SIGNOFF FAIL cram_alloc_b0 (not signed off): 4 passed; failed: slack; not run: design, bench, ...

The frozen check found no change to ports, pins, pin order, outline,
placement, base layers or the clock tree (no cell added, removed, resized
or moved). Equivalence proved every output, register, clock and reset of
the layout's netlist equal to the synthesized B0 RTL, with ``scan_en`` at 0.
The five setup misses are the new paths of the table above. The
``scan_out[16]`` miss is A0's own (-20.4 ps in A0's sign-off). Hold is
+10.0 ps at worst, as in A0.

GDS XOR
-------

``$PYTHON_EXE scripts/gds_xor.py`` on the development database's GDS and
run 2's GDS. The front-end layers (V0 and below, the Vt and cell layers)
are equal to A0's, and only the metals and vias M1 to M6 differ::

  M1 drawing         19/0     back-end           84       0.016246        0
  M2 drawing         20/0     back-end         4063       5.281236        0
  M6 drawing         60/0     back-end          269       8.639424        0
  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (36 layers compared in 194 s)

Run 1's GDS gave the same verdict (59 M1 polygons).

Checks seen to fail
-------------------

``make -f eco/b0.mk b0-layout`` pointed at the replica's database
(``build/snap_prev/cram_replica/6_final.odb``) stops at the first register
that it can't find and writes no database (exit status 2)::

  [ERROR FLW-0960] B0: 0 registers named u_update_queue.issue.
  make: *** [eco/b0.mk:47: b0-layout] Error 2

Not checked
-----------

* A0's rebuilt allocator. The script has run on the development database
  only, and its 68 to 72 rerouted nets and the timing above will differ on
  the new A0.
* The setup misses above, and the A0 miss at ``scan_out[16]``, which
  ``signoff/pending`` lists for ``cram_alloc`` only. B0 has no pending row.
* The other sign-off checks of the layout (placement, grid, routing,
  antenna, DRC, LVS, IR, power, gate simulation, structure, crossings,
  clocks). The TIELO that held ``u_spare`` bit 0 low now drives nothing.
* The scan shift through the four counter flip-flops, and the top's
  sign-off with the B0 allocator.
* Detailed routing worked over the whole block in every iteration (about
  50 minutes on 2 threads), although 72 nets changed.

Run 3, registered pass count
----------------------------

Run 2's five setup misses were in Change 2 and all started at ``rst_n``.
The patch tapped the D nets of ``beat_two[38]`` and ``replay``, which the
synchronous reset reaches through three buffers and the OA211 and AND3 in
front of those registers, and one or two spare gates after them could not
meet the D pins' required time. The RTL now counts a cycle behind stage 2
from registers alone (see the function record), so the script taps the QN
nets of ``beat_two[38]``, ``replay`` and ``stage_two`` and never a D net.
The count enable is a pass that left lanes (NOR2 of the beat and replay QN)
and a new entry flip-flop per entry, which takes ``stage_two`` through one
inverter, so that inverter stays the only new load on each grant-loop QN
net. The load select is the only late input left, one NOR2 before each
count D pin, and its wire now counts five times when spares are picked.

Run 3 used the same command as run 2, on the sources as they stand, with
``B0_LAYOUT=$PWD/build/b0/layout_dev2``. It found the taps below and took
33 spare cells (nine NOR2 and nine inverters for Change 2 plus those of
Change 1, five AO22, six SDFH, no NAND2) and changed 58 nets::

  [INFO FLW-0965] B0: beat_n is net _00023_.
  [INFO FLW-0965] B0: replay_n is net _00020_.
  [INFO FLW-0965] B0: stage_two_0_n is net _02764_.
  [INFO FLW-0965] B0: stage_two_1_n is net _00040_.
  [INFO FLW-0969] B0: 33 spare cells used, 58 nets changed.

================== ==== ===================== ====== ======
cell               kind spare                 x      y
================== ==== ===================== ====== ======
``issue_free``     ao22 ``spare_4_10_ao22``   87.210 37.530
``issue_yield``    nor  ``spare_4_10_nor``    86.994 37.800
``issue_blocked``  inv  ``spare_1_10_inv``    87.912 13.770
``issue_next``     nor  ``spare_1_10_nor``    87.912 12.960
``pass_late``      nor  ``spare_5_10_nor``    88.128 45.630
``pass_late_n``    inv  ``spare_4_8_select``  71.280 38.340
``stage_0``        inv  ``spare_4_7_inv``     63.396 38.070
``entry_0``        flop ``spare_4_7_flop``    63.882 37.800
``enable_0``       nor  ``spare_4_8_nor``     71.442 38.340
``enable_n_0``     inv  ``spare_5_8_select``  71.226 46.440
``count_x_0``      flop ``spare_5_8_flop``    71.766 46.170
``count_y_0``      flop ``spare_5_7_flop``    62.694 46.440
``x_0``            inv  ``spare_4_8_inv``     71.172 38.070
``y_0``            inv  ``spare_3_7_inv``     63.072 29.700
``step_x_n_0``     ao22 ``spare_5_8_ao22``    71.226 46.170
``step_y_n_0``     ao22 ``spare_5_7_ao22``    62.586 46.170
``count_x_next_0`` nor  ``spare_5_8_nor``     70.902 46.440
``count_y_next_0`` nor  ``spare_5_7_nor``     62.370 46.440
``three_0``        nor  ``spare_4_7_nor``     62.748 38.070
``stage_1``        inv  ``spare_3_8_select``  71.712 29.970
``entry_1``        flop ``spare_3_8_flop``    71.874 29.970
``enable_1``       nor  ``spare_3_8_nor``     71.118 29.970
``enable_n_1``     inv  ``spare_3_7_select``  63.342 29.430
``count_x_1``      flop ``spare_4_8_flop``    71.874 38.070
``count_y_1``      flop ``spare_4_6_flop``    55.674 38.070
``x_1``            inv  ``spare_3_8_inv``     71.442 29.970
``y_1``            inv  ``spare_4_6_select``  54.972 38.070
``step_x_n_1``     ao22 ``spare_3_8_ao22``    70.578 30.240
``step_y_n_1``     ao22 ``spare_3_7_ao22``    63.288 30.240
``count_x_next_1`` nor  ``spare_8_8_nor``     70.686 71.010
``count_y_next_1`` nor  ``spare_8_7_nor``     62.262 71.550
``three_1``        nor  ``spare_4_6_nor``     54.162 38.070
``fifth``          ao22 ``spare_4_8_ao22``    70.686 38.070
================== ==== ===================== ====== ======

The weight on the load select of entry 1 pulled its two count NOR2s to
y = 71 um, about 33 um from their flip-flops. Their nets carry 6.4 and
7.5 fF at the slow corner (global route), within the NOR2x1's drive.

Slack of the new paths in ps, read in the ECO session from the incremental
global route, setup at the slow corner and hold at the fast corner. Run 2's
figures are its sign-off ones.

================================== =================== ============ =========== ===========
path into                          flip-flop           setup, run 2 setup, run 3 hold, run 3
================================== =================== ============ =========== ===========
Change 1, ``u_update_queue.issue``                     +15.7        +20.9       +30.5
entry, entry 0                     ``spare_4_7_flop``  --           +783.6      +42.9
entry, entry 1                     ``spare_3_8_flop``  --           +823.4      +32.3
count x, entry 0                   ``spare_5_8_flop``  -8.8         +481.6      +55.0
count y, entry 0                   ``spare_5_7_flop``  -20.4        +485.6      +57.1
count x, entry 1                   ``spare_4_8_flop``  -15.3        +299.3      +93.1
count y, entry 1                   ``spare_4_6_flop``  -11.6        +289.1      +105.7
fifth pass, ``u_spare`` bit 0                          -60.0        +514.5      +67.4
================================== =================== ============ =========== ===========

The counts now start at ``stage_two`` and pass the load select's AO21,
NOR2 and buffers before the new NOR2. The fifth-pass event starts at
``beat_two[38]``. No new path starts at ``rst_n``.

Detailed routing worked over the whole block as in run 2 and took about
77 minutes on 2 threads::

  [INFO DRT-0199]   Number of violations = 414.
  [INFO DRT-0199]   Number of violations = 75.
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] B0: 64502 cells, every master and place as in A0.

Sign-off of run 3 (``signoff run signoff/cram_alloc_b0.toml --only
lock,frozen,equiv,slack,electrical -j 2 --out build/b0/signoff_layout2
-D a0=build/snap_prev/cram_alloc
-D b0=build/b0/layout_dev2/results/asap7/cram_alloc/b0``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 111 s
  PASS  equiv        5 of 5 items passed, 217 s
  PASS  electrical   13 of 13 items passed, 302 s
  FAIL  slack        28 of 30 items passed, 303 s
        fail output_setup/func/SS: -0.020763 ns (at least 0), matrix[737]$_DFFE_PP_/QN to scan_out[16]; 2 of 794 endpoints miss, by 0.02125 ns in all
        fail setup/func/SS: -0.000659 ns (at least 0), stage_two[0]$_SDFF_PN0_/QN to remaining[17]$_DFFE_PP_/D; 1 of 6837 endpoints miss, by 0.000659 ns in all
  SIGNOFF FAIL cram_alloc_b0 (not signed off): 4 passed; failed: slack

No new path misses setup any more, and hold is +10.0 ps at worst. The one
register miss is A0 logic of the grant loop (-0.7 ps at ``remaining[17]``
from ``stage_two[0]``), whose QN net gained the entry inverter or whose
wires the router moved. The output misses are A0's ``scan_out[16]`` and a
second scan output, not identified here.

Not checked in run 3:

* The sign-off slack of each new path. The table above is from the global
  route.
* The cause of the ``remaining[17]`` miss and of the second ``scan_out``
  miss.
* The GDS XOR against A0 (``scripts/gds_xor.py``), which was not run.

Run 4: on this pass's A0
------------------------

``make b0-layout B0_JOBS=4`` on the allocator that passed its whole
sign-off (the ECO round of commit cf11710, ``build/cram_alloc``, with its
own ``6_final.sdc``), from the sources of commit 79bd969::

  [INFO FLW-0969] B0: 33 spare cells used, 58 nets changed.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0971] B0: 64805 cells, every master and place as in A0.

Whole sign-off (``signoff run signoff/cram_alloc_b0.toml -j 3 --out
build/b0/signoff_whole``, after ``make b0-synth``): every check passes,
frozen, equiv, slack, electrical, LVS, routing, DRC, bench, coverage,
mutants and gatesim among them, except record, which had no row for
``cram_alloc_b0`` yet::

  SIGNOFF FAIL cram_alloc_b0 (not signed off): 28 passed; failed: record
  figures: ... setup_slack_ns=0.002328 hold_slack_ns=0.007836 ...

Setup +2.3 ps and hold +7.8 ps, against A0's +2.4 ps and +8.4 ps. The
0.7 ps miss at ``remaining[17]`` of run 3 is gone with A0's new margin (the
grant loop met setup by 2.4 ps after A0's ECO round); its cause in run 3 was
not separated further.

The GDS XOR of run 4 against A0 (``$PYTHON_EXE scripts/gds_xor.py
build/cram_alloc/results/asap7/cram_alloc/base/6_final.gds
build/b0/layout/results/asap7/cram_alloc/b0/6_final.gds``)::

  M1 drawing         19/0     back-end           56       0.010622        0
  M2 drawing         20/0     back-end         2476       3.504618        0
  M6 drawing         60/0     back-end           79       4.601824        0
  gds_xor: PASS no front-end layer differs (36 layers compared in 168 s)

A second whole run with ``--record`` wrote the first ``cram_alloc_b0`` rows
of ``runs/signoff.csv`` and ended::

  SIGNOFF PASS cram_alloc_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Not run on run 4: the top in B0 (the top of this pass was not yet routed).

Run 5: on the rebuilt A0
------------------------

``make b0-layout`` (two threads) on the allocator rebuilt with its pins
three tracks apart and its 650 ps reset budget, which ends in SIGNOFF PASS
(``build/cram_alloc``, ECO round of 9129d4e), with ``eco/b0/metal_eco.tcl``
of f96d9a7::

  [INFO FLW-0969] B0: 33 spare cells used, 62 nets changed.
  [INFO DRT-0199]   Number of violations = 275.   (then 12, 5, 0)
  [INFO FLW-0971] B0: 64714 cells, every master and place as in A0.

The GDS XOR against A0 (``$PYTHON_EXE scripts/gds_xor.py
build/cram_alloc/results/asap7/cram_alloc/base/6_final.gds
build/b0/layout/results/asap7/cram_alloc/b0/6_final.gds``)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (36 layers compared in 228 s)

Whole sign-off after ``make b0-synth`` (which synthesized the patched RTL
again, since the allocator's SDC had changed with its reset budget;
``signoff run signoff/cram_alloc_b0.toml -j 3 --record --out
build/signoff/cram_alloc_b0``)::

  fail setup/func/SS: -0.003057 ns (at least 0), stage_two[1]$_SDFF_PN0_/QN to remaining[27]$_DFFE_PP_/D; 3 of 6837 endpoints miss, by 0.00577 ns in all
  SIGNOFF FAIL cram_alloc_b0 (not signed off): 27 passed; failed: slack

Every other check passed (frozen, equiv, electrical, routing, LVS, DRC,
bench, coverage, mutants, gatesim among them; hold +10.0 ps). The cause,
read from the two sign-off reports: A0 meets this path by 0.9 ps, and the
patch's one new load on ``stage_two[1]``'s QN net (Change 2's inverter)
reroutes that net, whose capacitance goes from 35.71 to 36.65 fF; the QN
slew rises from 127 to 134 ps and ``place4878`` behind it takes 112.6 ps
instead of 97.2 ps. The patch now takes each signal that A0 buffers at the
copy with the most setup slack, the net itself or a buffer's output behind
it (``quiet_copy`` in the script, 47f1fe6), so that the new load slows
only that buffer's loads::

  [INFO FLW-0972] B0: _02764_ is taken at net net4913, setup slack 435.9 ps.
  [INFO FLW-0972] B0: _00040_ is taken at net net4881, setup slack 299.0 ps.

The layout with that tap stopped in the third iteration of its detailed
route (175 violations, then 9)::

  [ERROR DRT-1231] Pin matrix\[190\]$_DFFE_PP_/D does not have access point

on a cell that the patch does not touch, as A0's ECO rounds have met
(``flow/common/eco.tcl``). The script now routes that pin's cell's nets
again in metal and runs the router once more, at most three times
(``flow/common/route_retry.tcl``); on the next start::

  [WARNING FLW-0979] Route: matrix\[190\]$_DFFE_PP_/D had no access point (attempt 1); 5 nets of its cell routed afresh: clknet_leaf_89_clk, _02381_, _03544_, net5589, _01875_.

One of the five is a clock leaf net: its wire was routed again, its cells
and sinks stay as in A0. That start ended with 7 router violations (five
M2 spacings of the clock root net ``clknet_0_clk``, whose non-default rule
the router holds, and two shorts, one on ``b0_step_x_n_1``)::

  [INFO FLW-0969] B0: 33 spare cells used, 59 nets changed.
  [INFO DRT-0199]   Number of violations = 216.   (after the retry; then 19, 28, and 7 in each of the last eleven)
  [INFO FLW-0971] B0: 64714 cells, every master and place as in A0.

Its GDS XOR against A0: ``gds_xor: PASS no front-end layer differs (36
layers compared in 182 s)``. Its scan shift (``scripts/scan_shift.sh
cram_alloc build/b0/layout/results/asap7/cram_alloc/b0/6_final.v
build/scan_shift/cram_alloc_b0``): SCAN PASS, 3,471 flip-flops on chains,
108 spare flip-flops among them. Whole sign-off (``signoff run
signoff/cram_alloc_b0.toml -j 6 --out build/signoff/cram_alloc_b0``,
without ``--record``): routing, LVS, frozen, equiv, electrical, clocks,
bench, coverage and gatesim pass (sign-off's routing check passes where
the router's own report keeps 7), and slack fails by less than a
picosecond::

  fail setup/func/SS: -0.000446 ns (at least 0), rst_n to grant_select[91]$_SDFF_PN0_/D; 1 of 6837 endpoints miss, by 0.000446 ns in all

The tap's path (``remaining[27]``) is met now. A0 meets this reset path by
0.0009 ps. In B0 the capture is the same to the femtosecond (required
1.1247 ns); the data arrives 0.5 ps later, all of it in the port's start,
since the register clock that the 650 ps budget counts from is now
``matrix[904]`` at 210.6 ps (``clkbuf_leaf_68_clk``), 0.4 ps after A0's
latest. Which rerouted wire moved that arrival was not separated. The
retry now routes the pin's cell's signal nets first and its clock net only
when the same pin fails again (``flow/common/route_retry.tcl``), so that
the clock wires stay as in A0 where the router allows; a third start with
it was running at the end of this record. The top in B0 (``make b0-top``,
``signoff/cram_top_b0.toml``) has not run.

Run 6: on A0 with the ECO stage's dont-use list
-----------------------------------------------

A0's allocator got its ECO round again (dont-use list applied, no RVT or
``*xp*`` cell; ``runs/cram_alloc_route.rst``), and ``make b0-layout``
started the patch afresh on that database (stamp changed, two threads, the
router retry of ``flow/common/route_retry.tcl`` as at run 5's third
start)::

  [INFO FLW-0972] B0: _02764_ is taken at net net4913, setup slack 435.9 ps.
  [INFO FLW-0972] B0: _00040_ is taken at net net4881, setup slack 299.0 ps.
  [INFO FLW-0969] B0: 33 spare cells used, 59 nets changed.
  [INFO DRT-0199]   Number of violations = 228.   (then 23; DRT-1231 at matrix[190]/D, its cell's 4 signal nets routed afresh)
  [INFO DRT-0199]   Number of violations = 283.   (then 47, 46, 24, 23, 22, 22, and 21 in each of the last ten)
  [INFO FLW-0971] B0: 64722 cells, every master and place as in A0.

Whole sign-off (``signoff run signoff/cram_alloc_b0.toml -j 6 --record
--out build/signoff/cram_alloc_b0``)::

  SIGNOFF PASS cram_alloc_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Setup +1.0 ps at SS (``stage_two[1]`` into ``remaining[27]``, Change 2's
tap path), hold +9.9 ps at FF, port-register skew 23.7 ps, IR 0.72%;
frozen passes every item (ports, pins, pin order, outline, placement,
base layers, clock tree: 0 changes), as do equivalence, the bench (15
items) and gate simulation. The reset path that missed by 0.45 ps in run
5 (``rst_n`` into ``grant_select[91]``) is met on this A0. GDS XOR against
A0 (``$PYTHON_EXE scripts/gds_xor.py``)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (36 layers compared in 123 s)

Scan shift (``scripts/scan_shift.sh cram_alloc
build/b0/layout/results/asap7/cram_alloc/b0/6_final.v
build/scan_shift/cram_alloc_b0``): SCAN PASS, 3,471 flip-flops on chains,
108 spare flip-flops among them, 24 chains.

Not settled: the router's own report ends at 21 violations (in
``7_b0_eco_drc.rpt``: ``stage_one_1_n``, one of the patch's tapped nets,
against VDD on M3 along x = 66.33 um, and M2 spacing of four nets to
``clknet_0_clk`` and of ``clk`` to VDD), where sign-off's routing check
(0 violations, 0 shorts, 0 opens) and LVS (0 shorts) read the final
database clean; run 5 ended at 7 in the same way. Which of the two is
right about those shapes was not separated. The top in B0 (``make
b0-top``, ``signoff/cram_top_b0.toml``) waits for the rebuilt top.

Run 7: on the allocator rebuilt from committed files (c613967)
--------------------------------------------------------------

The build folder was lost with the machine, so the A0 allocator was
rebuilt (``runs/cram_alloc_route.rst``, SIGNOFF PASS with the figures of
f042992) and the patch ran again on it (``make b0-layout``, two threads,
then ``make b0-synth`` for equivalence)::

  [INFO FLW-0971] B0: 64722 cells, every master and place as in A0.

Whole sign-off (``signoff run signoff/cram_alloc_b0.toml -j 3 --record
--out build/signoff/cram_alloc_b0``, signoff 1.6d)::

  SIGNOFF PASS cram_alloc_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The figures equal run 6's (setup +1.0 ps, hold +9.9 ps, cell area
4,118.7 um2). A first start of the same run, before ``make b0-synth``
had written the patched sources, failed design, bench, coverage,
mutants, gatesim, size, equiv, rtl, power and ir on the missing files
(``build/b0/src``); the run above followed ``make b0-synth``. GDS XOR
against A0 (``$PYTHON_EXE scripts/gds_xor.py``)::

  gds_xor: PASS no front-end layer differs (36 layers compared in 104 s)

with M1 to M6 and V1 to V5 differing, as in run 6. Scan shift
(``scripts/scan_shift.sh cram_alloc`` on B0's netlist): SCAN PASS. The
router's own report again ends at 21 violations, which sign-off's
routing check and LVS do not find (not separated, as in run 6).

Run 8: on the allocator rebuilt on a new machine (flow of c613967)
-------------------------------------------------------------------

The allocator was rebuilt from the committed files once more
(``runs/cram_alloc_route.rst``) and signed off; ``make b0-synth
b0-layout`` (two threads) then patched it::

  [INFO DRT-0199]   Number of violations = 21.   (its last iterations)
  [INFO FLW-0971] B0: 64722 cells, every master and place as in A0.

Whole sign-off (``signoff run signoff/cram_alloc_b0.toml -j 3 --record``)::

  SIGNOFF PASS cram_alloc_b0: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is unchanged by the run (figures of run 7). GDS XOR
against A0 (``$PYTHON_EXE scripts/gds_xor.py`` on the two final GDS)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (36 layers compared in 75 s)

Scan shift of B0's routed netlist: SCAN PASS. ``make b0-views`` wrote the
B0 allocator's views with the abstract of 6e53265; its LEF equals A0's.
The router's own report ends at 21 violations, which sign-off's routing
check and LVS do not find (not separated, as in runs 6 and 7).

The top in B0 (on the A0 top of cdcb8bb)
----------------------------------------

``make b0-views b0-top`` wrote the B0 allocator's views (its LEF equal to
A0's) and streamed A0's routed top, unchanged, with the B0 allocator's
layout. The first ``make b0-top`` stopped at the GDS merge, whose log
folder did not exist; the target now makes it (76c8979).

The first whole sign-off of the B0 top failed on its ``[frozen]`` table
alone::

  SIGNOFF FAIL cram_top_b0 (not signed off): 29 passed; failed: frozen
  frozen/run: frozen.start is the final layout itself

B0 leaves the top's database as A0's (``b0-top`` copies the file), so a
frozen table at the top compares a layout with itself, which sign-off
refuses. The table was taken out of ``signoff/cram_top_b0.toml``, with
the reason there: the metal-only change is judged by the allocator's
``[frozen]`` table (run 8 above), and the top's GDS by the XOR below.
The whole run again (``signoff run signoff/cram_top_b0.toml -j 8
--record``)::

  SIGNOFF PASS cram_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +5.3 ps at SS and hold +9.0 ps at FF, as A0's top. GDS XOR of
the B0 top against A0's (``$PYTHON_EXE scripts/gds_xor.py`` on the two
top GDS)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (44 layers compared in 172 s)

The differing polygons (3,348 on M2, 2,798 on M3) lie in the allocator's
patch; no layer above M6 differs. ``make flat`` was not run on B0.

Run 9: the patch's route again in a session of its own
------------------------------------------------------

Runs 6 to 8 ended with the router's own report at 21 violations (11
metal spacing, 10 shorts, on M2 and M3; most of them between the changed
net ``_00039_``, which ``spare_4_10_ao22`` now taps, and the VDD via
stacks beside its M3 wire at x = 66.3 um), which sign-off's routing check
(its sampled tiles and its own short test) and LVS did not find. The
ECO's last router iterations changed none of them.

A probe on a copy of run 8's ``6_1_fill.odb`` ran
``flow/common/eco_reroute.tcl``, the top's reroute step, in a new
OpenROAD session (two threads, 40 iterations at most)::

  [INFO DRT-0199]   Number of violations = 4.    (after the first iteration; M1 1, M2 3, metal spacing)
  [INFO DRT-0199]   Number of violations = 0.    (after the fourth)
  [INFO FLW-0990] ECO reroute: router violations 21 before, 0 after.

The total wire length stayed at 240,583 um and the vias went from
370,291 to 370,290. The flow's final report and GDS, then a whole
sign-off of the result (``signoff run signoff/cram_alloc_b0.toml -D
b0=PROBE -j 3``)::

  SIGNOFF PASS cram_alloc_b0: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

with ``frozen`` passing (ports, pins, pin order, outline, placement, base
layers and clock tree as in A0), setup +0.8 ps (+1.0 ps in run 8) and
hold +9.9 ps. Why the ECO's own session stays at 21 where a new session
reads 4 was not separated. ``make b0-layout`` now runs the same step
after the ECO (``B0_REROUTE_ITERATIONS``, 40), on the report names of B0
(``7_b0_eco_drc.rpt`` in, ``7_b0_reroute_drc.rpt`` out).

``make flat-b0`` on the build of 99401e9 with run 8's B0 allocator (before
this step): FLAT PASS at both corners in both modes, setup +1.0 ps at SS
in func, hold +4.2 ps at FF, clock insertion 564.5 ps and skew 78.0 ps
at SS, as A0.
