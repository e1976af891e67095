cram_alloc route and sign-off
=============================

The allocator from synthesis to GDS with its west grant and write pins in
the replicas' slots, and whole ``signoff run``\ s in both modes. Flow
inputs of commit 0b81076 through the final stage, on 8 threads. A rebuild
from later commits runs the clock tree again, since its late-clock rule
changed in f816676. The ECO rounds on its routed database did not finish,
so the final stage's database stands.

Flow
----

=================================== ==========================
figure                              value
=================================== ==========================
spares                              108 clusters, 2.28% of cell area
scan                                3,471 flip-flops in 24 chains of at most 145
placed WNS, slow corner             +4.2 ps
detailed routing                    5,861 s, 0 violations
ECO round: spares moved, ports      25 spares, 1 port (``scan_in[23]``)
ECO round: hold buffers             65, 356 nets routed again
=================================== ==========================

First sign-off
--------------

The first whole run, on the database before the ECO, failed these
items::

  fail constant_output: 12 constant outputs not listed under [[allow]]
  fail slew/func/SS: 2 pins over; worst scan_out[22] 0.2739 ns (at most 0.25)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[23]
  fail setup/func/SS: -0.01063 ns, stage_two[0]$_SDFF_PN0_/QN to remaining[17]$_DFFE_PP_/D
  fail output_setup/func/SS: -0.000402 ns, leader_rank[29]$_DFF_P_/QN to scan_out[1]

The twelve constant outputs are grant selects that the grant rule never
drives: a lane's rank among its warp's leaders can't exceed its lane
number, so replica 1 never serves lane 0, replica 2 lanes 0 and 1, and
replica 3 lanes 0 to 2. They are listed under ``[[allow]]`` with that
reason. The chain stitching had put ``scan_in[23]`` straight on its chain's
first flip-flop. The ECO round buffers such ports and repairs slew, setup
and hold. ``req_ready``, which had +2.7 ps at placement, met its budget
here; the only output miss was ``scan_out[1]``.

The ECO rounds did not finish. The first stopped with a Tcl error in the
then current ``eco.tcl`` (``wrong # args``); the second was stopped in its
detailed route to rerun with slew repair after hold repair; the third
rerouted 356 nets, but its detailed route, which works over the whole
block, was still at 81 violations after about an hour on 8 threads::

  [INFO DRT-0199]   Number of violations = 4556.
  [INFO DRT-0199]   Number of violations = 1194.
  ...
  [INFO DRT-0199]   Number of violations = 81.

and was stopped for lack of time. The misses above stay open.

Sign-off of the final stage's database
--------------------------------------

With the twelve constant selects listed, the run on the final stage's
database passed 24 checks, DRC, LVS, equivalence, the bench on the final
netlist, mutants, crossings, clocks and IR drop among them, and failed the
slack and electrical items of the first run::

  SIGNOFF FAIL cram_alloc (not signed off): 24 passed; failed: slack, electrical

Its four misses now stand in ``signoff/pending``. A run of the slack and
electrical checks alone with those rows reads them as open::

  OPEN  slack        28 of 30 items passed, 217 s
  SIGNOFF PARTIAL cram_alloc (not signed off): 1 passed; open: slack, electrical

=================================== ==========================
figure (sign-off)                   value
=================================== ==========================
setup WNS, func, slow corner        -10.6 ps (one endpoint)
hold WNS                            +4.9 ps
routing violations, DRC             0, DRC pass
static IR drop                      0.67% of VDD
power, workload at 1 GHz            19.34 mW
cell area                           4,091.4 um2
=================================== ==========================

Own checks
----------

=============================== ================================================
check                           result
=============================== ================================================
scan shift (routed netlist)     24 chains, 3,471 flip-flops, 108 spares, PASS
utilization                     51.8% at floorplan (target 52%), 56.9% final
SLVT share                      0.2% of 28,851 cells
spares                          2.12% of cell area, every point within 7.6 um
                                of a cluster; 11 spare flip-flops not on the
                                leaf whose driver is nearest, FAIL
=============================== ================================================

Rebuild on a new machine, with two ECO rounds
---------------------------------------------

The build folder did not survive a change of machine, so the allocator was
built again from synthesis on 8 threads, with the clock tree of the
late-clock rule of f816676. Detailed routing took 4,809 s and ended with 0
violations, and the final stage's database gave the same misses as
before: setup -10.5 ps at ``remaining[17]``, ``scan_in[23]`` unbuffered,
slew at ``scan_out[22]`` and ``scan_out[15]``.

The first ECO round (flow inputs of commit 0cfdbf3) buffered
``scan_in[23]``, repaired the three setup endpoints by a change of Vt,
inserted 25 hold buffers and routed 60 nets again with 0 violations, but
its script was edited while it ran and it stopped after writing its
database (``invalid command name "hanged"``), before the final report and
GDS; those two steps ran on their own. Its sign-off met setup and hold and
passed ``port_buffers``, and still missed slew::

  fail slew/func/SS: 3 pins over; worst scan_out[22] 0.2705 ns (at most 0.25),
       u_update_queue.data[40]$_DFFE_PP_/SI 0.2653 ns (at most 0.25)

Each lies on one wire of about 150 um between a scan port and the end of
its chain: ``scan_out_22_buffer`` stands beside the chain's last flip-flop
at (8.3, 73.7) and drives the port at (86.9, 0), and the input buffer that
the round gave ``scan_in[23]`` stands at the port and drives the chain's
first flip-flop at (8.3, 71.8). The second round, the stage of commit
10e8d56, puts a BUFx4 halfway along each wire between a port
and the first cell past its buffers that runs over 100 um::

  [INFO FLW-0982] ECO: 1 input ports buffered.
  [INFO FLW-0985] ECO: 8 port wires of over 100 um buffered halfway.
  [INFO FLW-0984] ECO: 28850 unchanged cells held in place in legalization.
  [INFO FLW-0980] ECO: 74 nets with new, changed or moved pins routed again.

It routed with 0 violations (the stage took 1,729 s). Its whole sign-off
run passed 24 checks, slew and hold among them, and failed two::

  FAIL  slack        29 of 31 items passed
        fail output_setup/func/SS: -0.020387 ns (at least 0), matrix[737]$_DFFE_PP_/QN to scan_out[16];
             2 of 794 endpoints miss, by 0.0204 ns in all
  FAIL  electrical   13 of 15 items passed  (pending rows with nothing left to fail)
  figures: setup_slack_ns=-0.020387 hold_slack_ns=0.010015 cell_area_um2=4095.3 power_mw=19.346

The halfway buffers add 64 ps and 53 ps of wire to ``scan_out[16]``, whose
path leaves 250 ps of the cycle for the port; the round's own timing saw
no miss there, since the new wires have no extracted parasitics in it.
The miss stands in ``signoff/pending``. The cause lies in the chain
stitching, which ends chains without regard to where their ports are;
ending each chain near its port would remove these wires.

=================================== ==========================
figure (sign-off, second round)     value
=================================== ==========================
setup WNS, func, slow corner        +8.9 ps inside, -20.4 ps at scan_out[16]
hold WNS                            +10.0 ps
routing violations, DRC             0, DRC pass
static IR drop                      0.68% of VDD (--only ir, same database)
power, workload at 1 GHz            19.35 mW
cell area                           4,095.3 um2
=================================== ==========================

Own checks of the rebuilt database: the scan shift of the final netlist
passed (24 chains, 3,471 flip-flops, 108 spares); utilization 51.8% at
floorplan and 56.9% final; SLVT 0.2% of 28,854 cells; spares 2.12% of
cell area, every point within 7.59 um of a cluster, and every spare
flip-flop on its local leaf, since the rebuilt tree hung each spare on
the leaf with the nearest driver.

.. image:: img/cram_alloc_final.png
   :width: 400

The routed allocator: requests on the north edge, updates on the west, the
west grant and write pins along the south edge, the east pair, beat and
status on the east edge.

Third build: interleaved slots, chains at their ports, open pin bands
---------------------------------------------------------------------

The allocator was built again with the replica (``runs/cram_replica_route.rst``,
Third build): per-replica grant slots spread among the shared ones, chains
cut into strips across the scan ports' edge so that each ends beside its
port, and pin-edge bands. The ECO stage now times new wires from the
incremental global route, so a halfway buffer's wire is no longer timed
as a bare pin, which cost the last build's output setup at
``scan_out[16]`` (-20.4 ps). Its first attempt ended in global routing with
14 overflow at its control and scan pins on the south edge, where the band
had left only M5; with bands only on the layers beside the pin layers the
global route of the second attempt had no overflow::

  [INFO FLW-0925] Scan: chains end toward the bottom edge, one strip of flip-flops each.
  [INFO FLW-0926] Pin edge bottom: pins on M5, band kept free on M4, M6.
  [INFO FLW-0941] Mean arrival of clk at the registers, slow corner: 224.3 ps.

Its clock pin lay inside the south band, as the replica's did, so it was
built a third time at 6d5add8 with the band open around clock pins: route
stage 5,195 s to 0 violations, final 198 s, an ECO round of 1 hold buffer
and 3 halfway buffers (11 nets routed again, 1,438 s, 0 violations).

Its whole sign-off (``signoff run signoff/cram_alloc.toml -j 6``) read, by
the time this record was written::

  PASS  lock, placement, grid, size, design, structure, equiv, lvs, routing,
        parasitics, corners, rtl, crossings, coverage, bench, power,
        exceptions, clocks, constrained, sdc, gatesim, ir
  FAIL  electrical   fail slew/func/SS: 18 pins over; worst _40845_/B 0.296 ns (at most 0.25)
                     fail slew/func/TT: 15 pins over
  FAIL  slack        fail setup/func/SS: -0.004527 ns, stage_two[1]$_SDFF_PN0_/QN to
                          remaining[52]$_DFFE_PP_/D; 2 of 6830 endpoints miss

The output setup miss at ``scan_out[16]`` of the last build is gone, with
the chains ending at their ports' edge and the ECO timing its new wires
from the global route. Mutants, DRC, goals (die area) and record passed as well, and the run
ended ``SIGNOFF FAIL cram_alloc (not signed off): 26 passed; failed: slack,
electrical``. The slew misses and the grant loop's 4.5 ps were not analysed
in this pass.

ECO round at commit cf11710
---------------------------

All 18 slew misses lie on one net, ``net4625``: a BUFx6f placed by the
flow's repair (``place4626``) with 34 loads, 296 ps at the last of them at
SS with the sign-off SPEF. The ECO stage had read the SPEF and then timed
every net from the incremental global route (``estimate_parasitics
-global_routing``), which it needs for the wires it adds; with that estimate
the repair found no slew violation and the setup miss vanished from its
view (its log: worst setup slack -4.6 ps with the SPEF, +3.3 ps after the
estimate). ``flow/common/eco.tcl`` now reads the SPEF again after the
estimate, so that nets no repair touches keep their extracted parasitics
and the nets a repair changes are estimated from the global route. The
repair then met setup with a 7.9 ps margin by two Vt swaps::

  worst slack max -4.6
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0046] Found 50 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 50 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.

The hold count is the 10 ps margin read on extracted parasitics (the last
round saw 1 endpoint on the estimate). Stage time 1,686 s.

The whole sign-off (``signoff run signoff/cram_alloc.toml -j 3``) then
passed every check but record; electrical and slack failed only on their
pending rows, which were removed, and record failed on the setup slack,
+2.4 ps against the -20.4 ps recorded for the first pass.

ECO stage at f884c24
--------------------

The ECO stage's script gained steps that run in the top only (commits
ead2b8b to f884c24), which made the allocator's ECO stamp stale. The stage
ran again on a copy of the allocator's build folder (``make -f
flow/flow.mk LEVEL=cram_alloc WORK=... eco``, eight threads, 1,798 s) from
the same pre-ECO database with the script of f884c24. Its netlist, DEF and
SPEF equal the signed-off round's line for line (``diff`` after the date
lines: 0 lines each), and the build folder's stamp was taken from that
run; the sign-off above stands for the database of the current commit.

Rebuild with the east pins three tracks apart (a4ed606)
-------------------------------------------------------

The top's sign-off of its rebuild at d2ef258 traced 220 of its 257
global-route overflow to the gcell rows where this block's east pins stood
on every M6 track, and flat timing read -21.0 ps from the top's ``rst_n``
into ``grant_select[157]`` (``runs/cram_top_route.rst``). The flow of
a4ed606 places every pin at least three tracks from the next
(``PLACE_PINS_ARGS``; at most 11 pins on 31 M6 tracks and 14 on 42 M4
tracks in any 2 um of the east edge in a placement trial) and gives
``rst_n`` a 650 ps input budget (``constraints/cram_alloc.func.sdc``,
``doc/plan.rst``). The block was rebuilt from synthesis in a folder of its
own (``make -f flow/flow.mk LEVEL=cram_alloc WORK=... eco abstract``, eight
threads), which then replaced the build folder:

* Placement: slow corner WNS +22.3 ps; clock tree: mean arrival 225.1 ps
  slow, 153.8 ps fast.
* Global route: no overflow. Detailed route, 13 iterations to none::

    15847, 5420, 4335, 858, 352, 247, 117, 70, 27, 12, 5, 5, 0

* ECO round (about 25 minutes)::

    worst slack min 7.2 / max -11.0 (extracted, before the round)
    [INFO FLW-0982] ECO: 2 input ports buffered.
    [INFO FLW-0985] ECO: 4 port wires of over 100 um buffered halfway.
    [INFO RSZ-0094] Found 6 endpoints with setup violations.
        final | ... 5.582 ... grant_select\[28\]$_SDFF_PN0_/D
    [INFO RSZ-0032] Inserted 36 hold buffers.
    [INFO FLW-0980] ECO: 101 nets with new, changed or moved pins routed again.
    violations by iteration: 75, 8, 8, 0

  The six setup misses before the round were the ``rst_n`` paths under
  their tighter budget. The round ran again after the script gained
  options for the replica that this block does not set (an intermediate
  one, since dropped, that kept the clock port net's wire); that run's
  netlist, DEF and SPEF equal the first's line for line after their date
  lines (its router went 674, 104, 72, ... to 0). A third run, on a copy
  of the build folder with the script of 9129d4e (2,278 s), again equals
  the first line for line in netlist, DEF and SPEF, and the build folder's
  ECO stamp was taken from it.

Whole sign-off (``signoff run signoff/cram_alloc.toml -j 6 --record``,
about 18 minutes)::

  SIGNOFF PASS cram_alloc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  setup/func/SS: 1e-06 ns (at least 0), rst_n to grant_select[91]$_SDFF_PN0_/D
  figures: ... cell_area_um2=4119.3 wire_length_um=2.401e+05 power_mw=19.506 setup_slack_ns=1e-06 hold_slack_ns=0.01005

=============================== ================= =====================
figure                          ECO at cf11710    rebuild, a4ed606 pins
=============================== ================= =====================
setup slack, SS                 +2.4 ps           +0.001 ps (rst_n)
hold slack, FF                  +8.4 ps           +10.1 ps
port-register skew              19.3 ps           23.9 ps
clock skew                      --                34.9 ps
static drop                     0.73%             0.72%
router violations, DRC          0, clean          0, clean
cell area                       4,103.5 um2       4,119.3 um2
=============================== ================= =====================

Setup now binds at ``rst_n`` with its 650 ps budget and nothing to spare;
the grant loop, which bound before, has more. B0's metal-only patch has
not run on this database.

ECO round with the dont-use list and the new abstract (f042992)
---------------------------------------------------------------

The ECO round ran again on the final stage's database of the rebuild
above, now with the flow's dont-use list and a second round when the
first one's extracted result still misses (2,206 s, eight threads)::

  [INFO FLW-0982] ECO: 2 input ports buffered.
  [INFO FLW-0985] ECO: 4 port wires of over 100 um buffered halfway.
  [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
  [INFO RSZ-0094] Found 6 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 36 hold buffers.
  [INFO FLW-0980] ECO: 101 nets with new, changed or moved pins routed again.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0975] ECO round 2: setup 1.0 ps, hold 9.5 ps, 0 slew and 0 capacitance misses on extracted parasitics.
  [INFO FLW-0974] ECO round 2: nothing to repair.

Detailed routing in the round went 667, 119, 81, 20, 20 and 0. The
netlist holds no RVT or ``*xp*`` cell (36 ``HB4xp67_ASAP7_75t_R`` and 11
RVT buffers before). The abstract opens every pin on its own layer
(``check_abstract``: 1,367 pin shapes, 0 blocked).

Whole sign-off (``signoff run signoff/cram_alloc.toml -j 3 --record``)::

  SIGNOFF PASS cram_alloc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +0.9 ps at SS (``rst_n`` into ``grant_select[28]`` under the 650 ps
budget), output setup +37.0 ps, hold +10.0 ps at FF, port-register skew
23.9 ps, IR drop 0.72% (VDD) and 0.67% (VSS) against 1.0%, no short.

Rebuild from committed files (c613967)
--------------------------------------

The build folder was lost with the machine, so the allocator was rebuilt
from the committed files with the flow of c613967 (eight threads). Its
pin edges carry M6 pins on the west and east, so the new rule of
``flow/common/global_place.tcl`` (M6 kept free above M4 pins) adds
nothing here; its placement log reads as before::

  [INFO FLW-0926] Pin edge right: pins on M4, M6, band kept free on M3, M5.
  [INFO FLW-0926] Pin edge left: pins on M4, M6, band kept free on M3, M5.

Stage times: synthesis 57 s, floorplan 55 s, placement 238 s, clock tree
56 s, route 2,027 s (detailed route 0 violations), final 85 s, ECO
1,210 s. The ECO round::

  [INFO RSZ-0034] Found 8 slew violations.
  [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
  [INFO RSZ-0094] Found 6 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 36 hold buffers.
  [INFO FLW-0980] ECO: 101 nets with new, changed or moved pins routed again.
  [INFO FLW-0975] ECO round 2: setup 1.0 ps, hold 9.5 ps, 0 slew and 0 capacitance misses on extracted parasitics.

The abstract: ``check_abstract``: 1,367 pin shapes, 0 blocked, 36 within
the wide spacing of an obstruction. Whole sign-off (``signoff run
signoff/cram_alloc.toml -j 3 --record --out build/signoff/cram_alloc``,
signoff 1.6d)::

  SIGNOFF PASS cram_alloc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The recorded figures equal those of f042992 in ``runs/signoff.csv``
(setup +0.9 ps at ``rst_n``, hold +10.0 ps, cell area 4,118.7 um2).

The B0 patch on this database (``make b0-layout``, two threads) ends as
at f042992: ``FLW-0971 B0: 64722 cells, every master and place as in
A0``, and the router's own report at 21 violations (listed in
``runs/b0_layout.rst``).

Listed: the comment at the pin-edge band in ``flow/common/global_place.tcl``
credits the M6 band with seven of the top's ten router violations of
f042992, but the band reaches only edges without M6 pins, so only the
replicas' three were within its reach; the allocator's (its M6 edges)
remain, as read above and in ``runs/cram_top_route.rst``. The comment is
an input of every level's placement stamp and is left as it is until the
next change there. It was corrected at a96b129, ahead of the clean
rebuild for release 1.0, which places every level again.

Rebuild on a new machine (flow of c613967, abstract of 6e53265)
----------------------------------------------------------------

Rebuilt from the committed files (eight threads): synthesis 62 s,
floorplan 70 s, placement 241 s, clock tree 51 s, route 2,198 s, final
109 s, ECO 1,050 s. Its abstract opens the whole margin (6e53265): 9,369
pieces of its own shapes kept there, ``check_abstract`` 1,367 pin
shapes, 0 blocked, 36 within the wide spacing of a shape. Whole
sign-off (``signoff run signoff/cram_alloc.toml -j 3 --record``)::

  SIGNOFF PASS cram_alloc: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is unchanged by the run (setup +0.9 ps, hold +10.0
ps, as at c613967). Scan shift passes. B0 on this database: ``make
b0-layout`` and ``signoff run signoff/cram_alloc_b0.toml -j 3 --record``
end in SIGNOFF PASS (28 checks, ``runs/b0_layout.rst``), and ``make
b0-views`` writes a B0 LEF equal to A0's.
