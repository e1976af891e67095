cram_top first full pass
========================

The top from synthesis through its clock tree on the partitions' final
views (written before their ECO), at commit f816676 for the top's flow
inputs, on 8 threads. Global routing in the flow stage had stalled with
overflow when these figures were recorded; detailed routing, GDS and
sign-off of the top have not run.

Placement
---------

With the scan ports of the allocator's and the top's chains moved to the
foot of the spine, beside the chain tails (``doc/plan.rst``, Clocks, resets
and scan), the placed top met timing at the slow corner::

  [INFO FLW-0964] Scan: 1362 clk flip-flops in 9 chains, 162 ring_clk flip-flops in one,
                  33 chain tails in the south strip, 24 of them behind lockup latches.
  [INFO FLW-0931] Placed slow corner: WNS 1.7, TNS 0.0.
  [INFO FLW-0932] Cells 10093: LVT 99.95%, SLVT 0.05%, RVT 0.00%.

The floorplan check passed every item, among them 74 chains (the longest
162 flip-flops, 64 through the partitions) and 24 lockup latches, and the
supply pins on M9 alone.

Three placements led there. With the chain tails but the scan ports still
spread along the south edge, a trial placement reached -10.3 ps and the
build's own -58.6 ps, both on ``scan_out`` paths from tails at the spine's
foot to ports up to 100 um west.

Clock tree
----------

The first tree stopped in hold repair::

  [INFO RSZ-0032] Inserted 2914 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The worst hold path ran between two return-register flip-flops whose clock
arrivals the estimate put 247 ps apart (284 and 531 ps at the fast corner).
Read again with the wire default, the same pair arrived at 103 and 117 ps
and met hold by 8.5 ps: the platform estimates clock wires at 51 ohm/um,
which the top's long leaves magnify. The top's tree repair now estimates
clock wires on M5 (``flow/cram_top/cts_post.tcl``), and late clock pins
pick the leaf with the nearest driver. A hand-built trunk from the root to
the die centre, with the register tree grown below it, was tried in a
scratch session first: the tree builder then saw only 214 of the 1,302
register sinks when given the trunk's nets, and without them it buffered
the trunk again, so the partitions' pins arrived at about 470 ps by the
estimate. It was set aside; the stock tree from the root at the
south-west corner, which balances the partitions by their views' insertion,
stands instead.

======================================== ===============
figure (flow, after the tree)            value
======================================== ===============
setup WNS, slow corner                   -4.4 ps
setup TNS, slow corner                   -5.0 ps
hold WNS, fast corner                    +9.9 ps
hold buffers                             753 for 437 endpoints
mean clk arrival at the top's registers  364.1 ps slow, 271.6 ps fast
mean ring_clk arrival                    91.8 ps slow, 55.7 ps fast
tree stage                               78 s
======================================== ===============

.. image:: img/cram_top_cts.png
   :width: 400

The picture shows the cause of the spine's remaining congestion: the
placer put both merge levels against the east side of the spine, so each
lane bit of ``u_replica2`` crosses the spine before it is merged.

Global route
------------

The flow's global route (30 congestion iterations) was still running when
this record was written. Its congestion reports, summed over the gcells
they list, showed it stalled:

========= ====== ========
iteration gcells overflow
========= ====== ========
5         2,631  4,658
10        1,974  3,677
15        2,094  3,619
20        1,937  3,687
========= ====== ========

The cause is the one found in the trial routes (``runs/cram_top_groute.rst``):
the lane merge sits against the spine's east side. Detailed routing waits
for a global route without overflow.

Scan
----

``scripts/scan_shift.sh`` on the top's clock-tree netlist with the
partitions' final netlists shifted every chain::

  lockup latches on chains 24
  flip-flops 11436, on chains 11436, on no chain 0, spare flip-flops 393 (393 on chains)
  chain  23  length 137  inverted yes  spares  0  clock clk  163 bits checked  PASS
  chain  73  length 162  inverted no   spares  0  clock ring_clk  138 bits checked  PASS
  SCAN PASS

Not run
-------

Detailed routing, the final stage and GDS of the top, its ECO, the top's
``signoff run`` in either mode, flat timing across the levels (it needs the
top's final netlist and parasitics), and the top's own checks of spares and
Vt mix on a final database.


Second pass: routed, GDS and sign-off
=====================================

The build folder did not survive a change of machine. Both partitions were
built again from synthesis, and so that the top could start before they
were routed, the top was built on views written from the partitions'
clock-tree databases of that rebuild (``build/views_cts``, named on the
command line by ``REPLICA_VIEWS`` and ``ALLOC_VIEWS``); its final stage
merged the partitions' final GDS, and its sign-off read their final
views. Flow inputs of commit c502578 for the top's stages through the final
stage (the route stage's hooks and settings of 88c3bda and the iteration
cap of its commit), on 8 threads.

Placement and clock tree
------------------------

With the merge cells at their bits' height and the new chain order
(``runs/cram_top_groute.rst``, runs 7 and 8)::

  [INFO FLW-0968] Merge: 2048 cells moved to their lane bits' height in 43 columns; ...
  [INFO FLW-0931] Placed slow corner: WNS 3.8, TNS 0.0.
  [INFO FLW-0932] Cells 10071: LVT 99.97%, SLVT 0.03%, RVT 0.00%.

The tree stage (67 s) inserted 1,239 hold buffers and left setup at
-9.2 ps (``u_alloc/rst_n`` and ``scan_out[29]``); the mean clk arrival
at the top's registers was 403.2 ps slow and 289.7 ps fast, and the 117
late clock pins (spares) hung up to 126.4 um from their leaf's driver.

Routing
-------

The route stage took 4,728 s. Global routing ran three congestion
iterations and handed on its guides with overflow (10,494, of it M6
6,062, M5 2,194 and M7 2,092); its incremental routes accept the overflow
(``flow/cram_top/route_incremental.tcl``), and antenna repair after it is
left out, since it removed the global routes (EST-0005) and the platform
has no diode. Detailed routing, after a first run that was stopped at its
ninth iteration, ran ten iterations::

  violations by iteration: 6708 1074 704 425 406 385 384 377 358 358 337

=========================================== =====
where the 337 violations lie                count
=========================================== =====
shorts with ``u_replica3``'s abstract at     114
its lane edge (x 145 to 147 um, M2 and M6)
shorts with ``u_replica2``'s abstract at     64
its east edge (x 98.9 um, M3), west grants
shorts with supply shapes at the replicas'   45
lane edges (M6)
shorts at ``u_alloc``'s east edge pins       28
(``wr_data_east``)
spacing to supply shapes beside port pins    about 40
(south strip M5, west strip M4)
other                                        about 46
=========================================== =====

Most are where top wires reach a partition pin over an abstract that is
obstructed up to the partition's edge; the port pins on the die's south
and west edges lie too near the top's supply shapes.

.. image:: img/cram_top_final.png
   :width: 400

Sign-off of the final stage's database
--------------------------------------

``signoff run signoff/cram_top.toml -j 8 --record`` on the final stage's
database (before the top's ECO round)::

  PASS  placement, size, structure, design, equiv, parasitics, corners, rtl,
        coverage, exceptions, power, bench, gatesim, sdc, mutants, lock
  FAIL  grid         fail pins: 1404 supply pins are on no net of their kind: spare_3_nand/VDD, ...
  FAIL  electrical   fail slew/func/SS: 3 pins over; worst place3564/A 0.3832 ns (at most 0.32)
                     fail port_buffers: scan_in[73]
  FAIL  slack        fail setup/func/SS: -0.043484 ns, rst_n to u_alloc/rst_n; 6 of 4748 endpoints miss
                     fail hold/func/FF: -0.057273 ns, u_alloc/beat_tag[1] to return_tag[1]$_SDFF_PN0_/D;
                          310 of 4741 endpoints miss
  FAIL  crossings    fail unlisted/func: 122 crossings with no [[crossing]] entry
  FAIL  clocks       fail port_skew/func/SS/clk: 0.083288 ns (at most 0.05), return_data[33]$_DFF_P_/CLK
                     fail slew/func/TT: 197.01 ps (at most 60), spare_25_flop/CLK; 81 of 1581 pins over
  FAIL  constrained  fail endpoints/func: 12 endpoints are unconstrained: u_replica1/gnt_sel[0], ...
  FAIL  macros       fail lef/cram_alloc: 2 differences from the LEF that the layout was made with:
                          the obstructions on RVTN, the obstructions on RVTP
  FAIL  routing      4 of 24 items passed (the 337 violations of the detailed route, by rule and layer)
  FAIL  lvs          fail shorts: 7 shorts: VDD to VSS to gnt_row[60] to gnt_sel[149], lane_data0[1007] to net496, ...
  N/A   antenna      the kit has no antenna rules

  FAIL  drc          3 of 18 items passed, 3650 s
        fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (0.44, 247.85) in cram_top, ...
        fail rule/M5.AUX.3: 14 of 'M5 may not bend' at (146.18, 156.15) in cram_top, ...
  ERROR ir           the current of spare_3_nand, spare_4_nand, spare_1_tie and 699 more cannot be
                     counted, since their supply pins are on no supply net
  FAIL  levels       cram_alloc and cram_replica: report.json says FAIL
  figures: cell_area_um2=1408.4 power_mw=72.552 setup_slack_ns=-0.043484 hold_slack_ns=-0.057273
  SIGNOFF FAIL cram_top (not signed off): 17 passed; failed: crossings, macros, grid, routing, ir, drc,
        lvs, slack, clocks, electrical, constrained, levels

The DRC findings (15 rules) lie where the routing violations do. The
static drop could not run, since the spare cells' supply pins are open.

The misses and their causes are rows of ``signoff/pending``. Most follow
from two decisions of this pass: building the top on the partitions'
clock-tree views, whose clock latency and clock-to-output are not the
routed partitions' (setup, hold, the LEF difference), and handing the
global route's overflow on to detailed routing (the routing violations
and the LVS shorts that they make). The spare supply pins come from the
placement hook, which marks spares dont-touch before global_connect.

Flat timing
-----------

``make flat`` (``scripts/flat_timing.sh``, each corner and mode in an sta
session of its own, every level's final netlist and parasitics, each
replica's SPEF under its own path):

================================ =========== =========== ===========
figure                           slow func   slow shift  fast func
================================ =========== =========== ===========
clk insertion delay (limit 595)  554.7 ps    554.7 ps    422.1 ps
clk skew over all levels (100)   183.9 ps    183.9 ps    164.0 ps
ring_clk insertion, skew         99.4, 8.7   99.4, 8.7   64.5, 9.6
setup WNS                        -71.2 ps    +4,538 ps   +123.7 ps
hold WNS                         -29.0 ps    -29.0 ps    -59.9 ps
================================ =========== =========== ===========

At the fast corner in shift mode: clk insertion 422.1 ps, skew 164.0
ps, setup +4,668 ps and hold -59.8 ps. Each of the four runs ends in
``FLAT FAIL``.

The skew of 184 ps across the levels comes from the top's registers,
whose clk arrives at about 400 ps slow, against the partitions' registers
at 215 to 225 ps of their own insertion behind their pins; the stock tree
balanced the partitions by the clock-tree views, whose latency is not the
routed partitions'. Insertion meets its limit.

ECO round of the top
--------------------

The ECO stage's script (commit c502578) ran on a copy of the top's final
database, with the partitions' routed views rather than the clock-tree
views of the stages before it, and its final report and GDS followed; its
database then replaced the final stage's in the build folder. Since it ran
outside ``make``, the stage has no stamp, and a rebuild runs it again::

  worst slack min -57.3
  worst slack max -9.7
  [INFO FLW-0983] ECO: 92 spare flip-flops get a clock buffer beside them.
  [INFO FLW-0982] ECO: 2 input ports buffered.
  [INFO FLW-0985] ECO: 151 port wires of over 100 um buffered halfway.
  [INFO FLW-0986] ECO: supply pins connected on 702 dont-touch cells; 0 supply pins left open.
  [INFO RSZ-0032] Inserted 732 hold buffers.
  [INFO FLW-0984] ECO: 11580 unchanged cells held in place in legalization.
  [INFO FLW-0980] ECO: 1906 nets with new, changed or moved pins routed again.
  violations by iteration: 5711 461 408 329 326 321 314 311 308 308 306

A sign-off run of that database with the checks that run in minutes
(``--only`` grid, slack, electrical, clocks, ir, routing, macros,
crossings, constrained, placement, structure, equiv, parasitics, corners,
sdc, exceptions, power and lock; no sign-off, since drc, lvs and the
function checks were left out for time)::

  FAIL  grid         fail pending/pins: nothing fails under the pending row cram_top:grid:pins
  FAIL  electrical   fail slew/func/SS: 2 pins over; worst return_data[345]$_DFF_P_/D 0.3459 ns (at most 0.32)
  FAIL  slack        fail output_setup/func/SS: -0.009251 ns, u_ring/status_snapshot[55]$_DFFE_PP_/QN to scan_out[23]
                     fail setup/func/SS: -0.05638 ns, rst_n to u_alloc/rst_n; 49 of 4748 endpoints miss
                     fail hold/func/FF: -0.057572 ns, u_ring/status_snapshot[70]$_DFFE_PP_/QN to spare_14_flop/SI;
                          27 of 4741 endpoints miss
  OPEN  clocks       port_skew/func/SS/clk 0.077021 ns (345 of 1190 port registers over);
                     slew/func/TT 136.34 ps at spare_85_flop/CLK (24 of 1581 pins over)
  OPEN  ir           fail drop/VSS: 20.122 % (at most 2), 141 mV at output693 (241.245, 296.73)
  FAIL  routing      fail shorts: 45 shorts: VDD to upd_addr[3] on M4 at 0.492 243.552 um, ...
  figures: cell_area_um2=1509.4 power_mw=72.908 setup_slack_ns=-0.05638 hold_slack_ns=-0.057572
  SIGNOFF FAIL cram_top (not signed off): 9 passed; failed: grid, routing, slack, electrical;
        open: crossings, macros, ir, clocks, constrained

The round connected the spares' supply pins and buffered ``scan_in[73]``,
cut the hold misses from 310 endpoints to 27 and the spare clock slew
misses from 81 pins to 24, and made setup worse at the allocator's reset
input (-56.4 ps, 49 endpoints). With every supply pin connected the static
drop could run: VDD passes, and VSS drops 20.1%. Sign-off's voltage list
(``ir/VSS.voltage.csv``) puts all of it on the one VSS rail along the
core's north edge, y = 296.73 um: 326 pins at up to 141 mV, against 8.6 mV
on the next worst rail. That rail gets no via from the M5 stripes, and the
row under it holds the ``ret_*`` output buffers; the top's grid needs its
stripes joined to that rail, or that row left empty. The pending rows
give the state after the round.


This pass: route stage on the partitions' routed views
------------------------------------------------------

The top was rebuilt inside ``make`` (``make -f flow/flow.mk LEVEL=cram_top
final``, no views named on the command line) on the partitions' views of
their ECO round at commit cf11710, with the flow of commit 79bd969: core
inset 1.08 um, narrow M7 straps, clock budget, M7 out of the router's
transition-layer halving, 30 congestion iterations.

* Clock tree: 89 clock groups at 530 ps, the farthest 25.8 ps off, 422 delay
  buffers; mean arrival of clk at the registers 533.9 ps slow, 347.5 ps
  fast; setup -1.4 ps and hold -19.0 ps in the stage's own estimate.
* Global route: 673 overflow after 30 iterations (M5 135, M6 483, M7 50),
  about 80 minutes.
* Detailed route, ten iterations (about 50 minutes)::

    4312, 701, 469, 283, 267, 258, 248, 245, 235, 225, 206 violations

  Of the 258 violations of the fifth iteration's report, 190 lie at
  ``u_replica3``'s spine edge (shorts on M4, M5 and M6 among ``lane_data3``
  nets), 23 at ``u_replica1``'s and 14 at ``u_replica2``'s; the global
  route's overflow lies there too. Every replica's M4 and M5 pins are on
  the top's tracks (checked on the clock-tree database), so off-track pins
  are not the cause; the cause is not found.
* The final stage stopped in the flow's drop analysis::

    [WARNING PSM-0039] Unconnected instance clock_root/VDD at location (4.266um, 1.620um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

  The clock root buffer is placed by ``flow/cram_top/structures.tcl`` at
  five row heights, in R0. With the core inset by four rows that row is a
  flipped one, so the buffer's VDD pin lay on the VSS rail (a short, and
  VDD open). A scan of every cell against its row found no other. The
  buffer now takes its row's orientation, and the top is rebuilt with it;
  this stage's databases were kept outside the flow for the timing view
  below, and no GDS was written.

The route stage's database, copied out of the flow, was read by the
timing checks of sign-off (``signoff run --only
slack,clocks,electrical,crossings,constrained -j 3``, with a copy of
``signoff/cram_top.toml`` that names the copied database, not committed).
No ECO round had run on it, so hold and slew were not yet repaired::

  PASS  crossings    5 of 5 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  electrical   fail slew/func/SS: 44 pins over; worst return_data[1007]$_DFF_P_/D 0.5044 ns (at most 0.32)
  FAIL  slack        fail setup/func/SS: -0.014474 ns (at least 0), rst_n to u_alloc/rst_n; 1 of 4728 endpoints miss
                     fail hold/func/FF: -0.020404 ns (at least 0), spare_60_flop/QN to spare_85_flop/SI; 20 of 4722 endpoints miss
  FAIL  clocks       fail slew/func/TT: 102.3 ps (at most 60), spare_92_flop/CLK; 2 of 1561 pins over

The ring node's crossings and the grant-select constants, which failed in
the first pass (122 unlisted crossings, 12 unconstrained endpoints), pass;
the clocks check's port skew and output setup pass too. The spare check
(``ODB=... scripts/targets.sh cram_top``) on the same database passes
clusters, area (5.51%), ties and reach (13.95 um at the farthest point) and
fails the leaf rule for 76 of 97 spare flip-flops, which the tree builder
put on leaves of their own (clocking no functional flip-flop) or on a leaf
whose driver is farther than another's.

.. image:: img/cram_top_route.png
   :width: 400

The route stage's database at 79bd969 (``flow/common/picture.tcl`` on the
copied database). The top's cells stand densest in a column along the
spine's east edge from the return region down past the middle of
``u_replica3``, right beside that partition's lane pins, where the router
violations and the global route's overflow lie. Whether that column is the
cause was not tested in this pass; a keep-out along the partitions' pin
edges in the spine is the next thing to try.

Rebuild at b3b9f6d
------------------

The rebuild with the clock root in its row's orientation (and, by mistake,
five global-route iterations; ``runs/cram_top_groute.rst``) went through
its final stage, which the route stage of 79bd969 had not::

  [INFO PSM-0040] All shapes on net VDD are connected.
  Corner           : slow
  Total power      : 6.02e-03 W
  Percentage drop  : 0.67 %
  [INFO PSM-0040] All shapes on net VSS are connected.
  Percentage drop  : 0.69 %

This is the flow's own drop analysis of the top with the partitions as
abstracts: its 6.0 mW are the top's own cells in the flow's power estimate,
without the partitions' currents, so it is not the top's share of the
sign-off drop, which has not run on this pass. It ended detailed routing
with 645 violations. Its ECO round and sign-off have not run.

Its sign-off timing, drop and grid checks (``signoff run
signoff/cram_top.toml --only ir,grid,slack,clocks,electrical,levels,goals
-j 10 --out build/signoff/cram_top_b3b9f6d``), before any ECO round::

  PASS  grid         7 of 7 items passed
  PASS  levels       2 of 2 items passed
  ir, electrical and setup failed only on their pending rows, written for the
  route stage of 79bd969 (ir_drop_pct 1.86, setup_slack_func_SS_ns 0.006482)
  fail hold/func/FF: -0.055579 ns (at least 0), spare_60_flop/QN to spare_85_flop/SI; 8 of 4722 endpoints miss
  fail slew/func/TT: 99.456 ps (at most 60), spare_92_flop/CLK; 1 of 1561 pins over
  ERROR goals: the --only run measured no bench figure

The drop of 1.86% (13.0 mV) is within the top's 2.0% share, with the core
inset and the narrow M7 straps (review item C3). Setup is met (+6.5 ps;
``rst_n`` no longer misses), port skew is 40.5 ps, and no pin misses slew.
Hold misses only on spare flip-flops' scan inputs, which the ECO round's
hold repair is for; that round, DRC, LVS and the whole run have not run on
this top.


Rebuild at 14afce2
------------------

The top was built again inside ``make`` (``make -f flow/flow.mk
LEVEL=cram_top final``, twelve threads) on the same partition views, with
the return register aligned under the merge columns and a 3 um row halo
(c74a998, ``runs/cram_top_groute.rst``, runs 16 and 17), the clock budget's
shared-driver fix (320a6b7, ``runs/clock_budget.rst``) and sink clusters
of at most 30 um in the top's tree (14afce2). Two earlier starts of this
build were stopped at their global route: the first for the budget's
128.9 ps overshoot, the second for the 87 groups that the first version
of its fix split.

* Placement: ``Return register: 1024 flip-flops in 43 columns``; slow
  corner WNS -87.2 ps at one endpoint, ``u_replica3/scan_out[8]`` to
  ``scan_out[62]``.
* Clock tree::

    [INFO FLW-0995] Clock budget: 83 groups at 530 ps, farthest 13.7 ps off, 418 delay buffers, 5 groups split from a shared driver.
    [INFO RSZ-0032] Inserted 200 hold buffers.
    [INFO FLW-0941] Mean arrival of clk at the registers, slow corner: 534.9 ps.
    [INFO FLW-0941] Mean arrival of clk at the registers, fast corner: 347.8 ps.

  Setup after the stage's repair: -72.7 ps at the same single endpoint
  (``scan_out[62]``), which repair did not change; hold +5.7 ps. The
  cause: repair at placement put the buffer of ``u_replica3/scan_out[8]``
  183 um from the pin, beyond the partition, and detailed placement moved
  it to the return region's south-east corner (x = 239.5 um, y = 207.9
  um), so the path has two wires of about 200 um. With the 1 um halo of
  the build at b3b9f6d the same buffer stood in the spine 5 um from the
  pin. The ECO stage now moves such a buffer beside its partition pin
  (ead2b8b).
* Spare flip-flops: every leaf driver within 27.6 um of its spare at the
  clock-tree stage (64.8 um before the 30 um cluster limit).
* Global route, 30 congestion iterations (about 64 minutes)::

    M4 1   M5 11   M6 451   M7 10   total 473

  By area (gcell reader of ``5_1_grt.odb``): 447 in the return region,
  7 at ``u_replica3``'s spine edge (362 in run 14), 11 west of
  ``u_alloc``. The return region's overflow lies on M6 in the gcell rows
  where ``u_alloc``'s east pins stand nine to a gcell, one on every M6
  track: the east buses leave there on M6 and cross a fence now spread
  with flip-flops (runs 16 to 18 of the global-route record).
* Detailed route, ten iterations (about 48 minutes)::

    4141, 636, 346, 231, 208, 181, 175, 165, 146, 135, 128 violations

  Of the 128 (shorts 124: M4 53, M6 51, M5 18; M5 spacing 3; one V6 cut
  spacing), 59 name ``u_replica3`` and a ``lane_data3`` net, and the rest
  lie at the other replicas' lane edges (``lane_data1`` 17, ``lane_data2``
  17, ``lower_lanes`` 16) and 7 at ``u_alloc``. The guides show the cause:
  in the gcells of the spine next to ``u_replica3``'s lane pins M4 and M5
  are full (10 to 11 of 11 and 11 to 12 of 12 tracks), since every lane
  bit crosses them on M4 between its pin and its merge column, so the
  global router brought some lane nets to their pins from over the
  partition (``lane_data3[645]``: down the spine to the central channel,
  east on M6, up M7 over ``u_replica3``, and down to the M4 pin inside the
  pin band), where the abstract obstructs M4 and M6 up to the edge; the
  band is open on M3 and M5 only.
* Final stage: every supply shape connected; the flow's drop of the top's
  own cells 0.69% (VDD) and 0.68% (VSS).

.. image:: img/cram_top_route.png
   :width: 400

The route stage's database (cells only). The return register now stands
spread over its fence in the return region; a column of buffers remains
along the spine's east edge beside ``u_replica3``.

ECO round of the build at 14afce2: not run
------------------------------------------

Three starts of ``make -f flow/flow.mk LEVEL=cram_top eco`` on the final
database of 14afce2 stopped before the round's repairs:

* ead2b8b: the step that moved the buffer of ``u_replica3/scan_out[8]``
  (and eleven like it) beside its partition pin left those buffers where
  the legalizer found no site (DPL-0036 in a trial session), and while
  they stood off the rows every ``insert_buffer`` of the halfway step
  legalized all 10,908 cells of the top, about 90 s a call. Stopped after
  10 of 231 calls.
* 02f3102: a buffer of its own at the row point nearest each such pin
  instead (12 pins). In the ECO session every ``insert_buffer`` still
  legalized the whole top, about 70 s a call; a trial session that loaded
  the database without timing placed all 243 buffers in 2 s, which is why
  the step looked fast. Stopped.
* 7268403: the buffers made in the database instead; ``repair_design``
  then stopped on ``EST-0104 inconsistent parasitics state`` (the new nets
  had no parasitics among the extracted ones).

The script now (f884c24) buffers the twelve partition outputs with
``insert_buffer`` (about 14 minutes) and leaves the halfway step out in
the top, where ``repair_design`` takes the 231 long return-data wires'
slew. A trial session with the database-made buffers had put
``scan_out[62]`` at +185 ps in the global-route estimate.

The fourth start, at f884c24, rebuilt the top from its floorplan: the
placement hook had changed in d2ef258 (return register clear of the
allocator's pin band), which is an input of the floorplan stage, so make
placed the top again before the ECO round, as the stamps require. The
build at 14afce2 thus has no ECO round, and its databases up to the clock
tree were replaced. The rebuild at d2ef258::

  [INFO FLW-0945] Return register: 1024 flip-flops in 43 columns under the spine's merge columns, clear of y 255.0 to 284.0 um.
  [INFO FLW-0931] Placed slow corner: WNS -88.6, TNS -88.6.
  [INFO FLW-0995] Clock budget: 86 groups at 530 ps, farthest 11.6 ps off, 445 delay buffers, 3 groups split from a shared driver.
  [INFO RSZ-0032] Inserted 171 hold buffers.

with setup -70.5 ps after the clock-tree stage's repair, at the same
``scan_out[62]`` endpoint, and hold +7.5 ps. Its global route (thirty
iterations, about 57 minutes) ended at::

  M4 3   M5 7   M6 242   M7 5   total 257

against 473 at 14afce2: 220 in the return region (447), 10 at
``u_replica3``'s spine edge, 7 at ``u_replica2``'s and 18 in the central
channel (gcell reader of ``5_1_grt.odb``). The return region's rest lies
on M6 in a few gcell rows of the allocator's densest east pins (y = 259.4
um: 79, y = 279.3 um: 49, y = 257.1 to 257.6 um: 47), where every M6
track of a gcell holds a pin and the east buses leave straight along
their rows. Zero overflow was not reached before detailed routing, as
the plan's rule asks; the pins' spacing on the allocator's east edge is
the next cause to remove. Detailed routing, ten iterations (about 46
minutes)::

  4040, 558, 311, 178, 160, 157, 149, 139, 134, 127, 116 violations

Of the 116 (shorts 112: M6 47, M4 39, M5 25, M2 1; 3 end-of-line keep-outs
on M4, one M5 spacing), 72 lie at ``u_replica3``'s spine edge, 17 each at
``u_replica2``'s and ``u_replica1``'s, 2 at ``u_replica0``'s and 8 at
``u_alloc``: the lane-pin class of the 14afce2 build, which the register's
placement does not change. Its final stage (264 s) connected every supply
shape, with the flow's drop of the top's own cells at 0.80% (VDD) and
0.75% (VSS), and wrote its GDS; make then went on to the ECO round
(script of f884c24, twelve threads)::

  worst slack min -13.9 / max -51.5 (extracted, before the round; read at the start of the session)
  [INFO FLW-0946] ECO: 12 partition outputs buffered beside their pins.
  [INFO RSZ-0034] Found 159 slew violations.
  [INFO RSZ-0038] Inserted 227 buffers in 159 nets.
  [INFO RSZ-0094] Found 7 endpoints with setup violations.
      final | ... WNS 9.339 ... ret_data[728]
  [INFO RSZ-0046] Found 131 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 19 hold buffers.
      final | ... WNS 10.050 ... return_data[515]$_DFF_P_/SI
  [INFO FLW-0984] ECO: 10732 unchanged cells held in place in legalization.
  [INFO FLW-0980] ECO: 759 nets with new, changed or moved pins routed again.
  [INFO DRT-0199]   Number of violations = 5548.

So in the round's own timing (extracted parasitics for untouched nets,
the global route's estimate for the rest) setup ends at +9.3 ps and hold
at +10.1 ps, with the 159 slew misses of the long return-data wires
repaired. Its detailed route, ten iterations (about 30 minutes)::

  5548, 274, 217, 117, 113, 113, 113, 113, 112, 109, 107 violations

leaves 107, the lane-pin class again (116 before the round). The stage's
final report and GDS followed (about 53 minutes for the whole round).

Sign-off of the ECO round at d2ef258
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run (``signoff run signoff/cram_top.toml -j 8 --record --out
build/signoff/cram_top``, signoff 1.6d, about 53 minutes, DRC most of it)
on that database, with the partitions signed off at f884c24 and the pending
rows of 8f3ecf4::

  FAIL  electrical   fail slew/func/SS: 1 pins over; worst return_data[117]$_DFF_P_/D 0.3241 ns (at most 0.32)
  FAIL  slack        fail pending/hold/*/*: nothing fails under the pending row cram_top:slack:hold/*/*: remove the row
  FAIL  clocks       fail port_skew/func/SS/clk: 0.059146 ns (at most 0.05), spare_67_flop/CLK at 0.453, mean 0.5121;
                          1 of 1186 port registers over
                     fail pending/slew/*/*: nothing fails under the pending row cram_top:clocks:slew/*/*: remove the row
  OPEN  routing      fail shorts: 18 shorts: lane_data2[655] to lane_data2[850] on V4 at 100.956 143.964 um, ...
                     (rules: Short M4 37, M5 21, M6 44, M2 1; Lef58EolKeepOut M4 3; Metal_Spacing M5 1)
  PASS  ir           2 of 2 items passed
  OPEN  lvs          fail shorts: 17 shorts: _0680_ to lane_data3[6], net151 to net73, net559 to net568, ...
  OPEN  drc          fail rule/M6.AUX.3: 1 of 'M6 may not bend' at (147.13, 43.79) in cram_top
                     fail rule/V6.S.1-2-3: 1496 of 'Min. spacing between V6 : 45nm' at (125.77, 8.51) in cram_top, ...
  figures: ... setup_slack_ns=0.00224 hold_slack_ns=0.007022 ...
  SIGNOFF FAIL cram_top (not signed off): 23 passed; failed: slack, clocks, electrical; open: routing, drc, lvs

Setup (+2.2 ps) and hold (+7.0 ps) are met in both modes at every corner,
and so are the crossings, the constraints, equivalence, the gate-level
simulation, the grid and IR: ``scripts/ir_map.py build/signoff/cram_top/ir
0.7 2.0 runs/img/cram_top_ir.png`` reads VDD 6.72 mV (0.96%) at (123.0,
232.5) and VSS 13.05 mV (1.86%) at (61.1, 247.5) against the top's 2.0%.
What fails has four causes:

* Routing, LVS and one DRC rule: the lane-pin class. Every router short
  and all 17 LVS shorts are the router violations at the replicas' lane
  edges (two at ``u_alloc``). The global route's guides show the cause
  (``5_1_grt.odb``, gcell reader): the lane pins stood on every M4 track
  over 49 um of the replica's edge (pin placer, one-track minimum
  distance), and the facing replica's bits arrive on the same tracks, so
  each track in the band carried two lane nets across the whole spine, one
  from each side to its merge cell. The spine's M4 beside the pins read
  11.9 of 11.9 tracks a gcell; the merge cells' vertical nets
  (``lower_lanes`` in, ``merged_lanes`` out) found no M4 for their via
  stacks, and ``lane_data3[1016]``'s guide ran from its merge cell down the
  spine to the central channel, over ``u_replica3`` on M7 and down onto its
  pin from above. The replica's lane pins now stand on two of every three
  M4 tracks over 73.7 um (``flow/cram_replica/pins.tcl``).
* DRC V6.S.1-2-3, 1,496: the top grid's M5-to-M8 via stacks, whose V6
  arrays pdngen spaced at 0.066 um (0.034 um between 0.032 um cuts) against
  0.045 um. ``flow/cram_top/pdn.tcl`` now gives that connection a 0.08 um
  cut pitch; a trial floorplan shows the new via (below).
* Port skew, 59.1 ps at ``spare_67_flop``: the clock budget's delay chain of
  that leaf stood beside the upstream tree buffer, so its last BUFx2 drove
  the routed wire (11.4 fF) to the leaf's BUFx24 at 77 ps of slew, and the
  chain lost its balance once routed (flat timing below).
* Slew, 324.1 ps at ``return_data[117]/D``: repaired in the round with a
  10% margin on the global route's estimate of the new wires.

The spare check (``scripts/targets.sh cram_top``) on the same final
database passes: ties, reach 13.81 um (limit 15) and every spare
flip-flop's leaf driver and sinks within 50 um.

Flat timing of the same database (``make flat``; the partitions' netlists
and SPEF signed off at f884c24)::

  slow func setup slack across partitions                          -21.0 ps  limit >= 0  FAIL
    setup    -21.0 ps  rst_n (port) to u_alloc/grant_select[157]$_SDFF_PN0_/D (u_alloc)
  slow func clk insertion delay                                    588.7 ps  limit <= 595  pass
  slow func clk skew over all levels                               103.7 ps  limit <= 100  FAIL
  fast func hold slack across partitions                            -0.6 ps  limit >= 0  FAIL
    hold      -0.6 ps  u_alloc/beat_five[31]$_SDFF_PN0_/QN (u_alloc) to return_mask[31]$_SDFF_PN0_/D (top)
  fast func clk skew over all levels                                59.1 ps  limit <= 100  pass

and the same in shift. The report now lists the flip-flops at either end of
the late arrivals (``scripts/flat_timing.tcl``): the earliest are spare
flip-flops at 485.0 ps, the latest the return register at 588.7 ps. On the
latest path the budget's sixth BUFx2 drives 12.8 fF at 86 ps of slew (48 ps)
and the leaf's BUFx24 then takes 62 ps, against about 30 ps on a sharp
input; the budget had put that leaf within 11.6 ps of 530 ps on the
placement estimate. The delay buffers now stand beside the pin that they
delay (``flow/cram_top/cts_budget.tcl``), so the long wire keeps the tree's
BUFx24. The rst_n path has 175 ps of top wiring, within the 200 ps that
the plan keeps for it, but its capture clock in the allocator arrives 77 ps
before the launch reference in a replica, where the allocator alone sees
28 ps: the derates act on the top's 330 ps of clock insertion, which the
allocator's run does not have. The allocator's ``rst_n`` budget is now 650
ps (``constraints/cram_alloc.func.sdc``, ``doc/plan.rst``). The round's own
timing, with the allocator's fast view, had ended hold at +10.1 ps over
all endpoints, and flat timing reads -0.6 ps on this one; the top's ECO
round now repairs hold with a 20 ps margin and slew with 20%
(``flow/cram_top/config.mk``).

.. image:: img/cram_top_final.png
   :width: 400

The final database of that round (``make -f flow/flow.mk LEVEL=cram_top
picture PICTURE_STAGE=final``): the return register spread in its fence
west of the return region's ports, the merge cells in the spine, and the
column of return-data buffers along the spine's east edge beside
``u_replica3``.

Drop map of the rebuild at b3b9f6d
----------------------------------

``scripts/ir_map.py build/signoff/cram_top_b3b9f6d/ir 0.7 2.0
runs/img/cram_top_ir.png`` draws sign-off's voltage lists of that
``--only`` run (the run whose drop read 1.86%): VDD drop on the left, VSS
rise on the right, 1 um squares coloured by their worst pin, red at the
top's 2.0% share (14.0 mV at 0.7 V), black where no pin lies (the
partitions show only the pins of their abstracts)::

  ir_map: VDD worst 5.71 mV (0.82%) at (196.1, 55.2), 99352 pins
  ir_map: VSS worst 13.05 mV (1.86%) at (61.1, 247.5), 99352 pins

.. image:: img/cram_top_ir.png
   :width: 500

The script stops with exit status 1 on an empty list (seen on a header-only
file). No sign-off drop run has been made on a later top of this pass.

Rebuild on the rebuilt partitions (flow of 3224ebd)
---------------------------------------------------

The top was rebuilt inside ``make`` (``make -f flow/flow.mk LEVEL=cram_top
eco``, twelve threads) on the partitions signed off with the new pin
spacing (lane pins on two of every three M4 tracks, the allocator's pins
three tracks apart), with the fixes of a4ed606 (grid V6 cut pitch, clock
budget buffers beside the pin they delay, ECO margins of 20). A first start
placed the top on the old pins: its synthesis stage was unchanged, and the
synthesis database still held the partitions' earlier LEF (the return
register's placement found the allocator's old dense band at y = 255 to
284 um, which the new pins no longer have). It was stopped at its global
route, and the synthesis stage now hashes the views (3224ebd); the second
start synthesized again::

  [INFO FLW-0968] Merge: 2048 cells moved to their lane bits' height in 43 columns; 0 bits of the two rows reach other than one cell.
  [INFO FLW-0945] Return register: 1024 flip-flops in 43 columns under the spine's merge columns, clear of y none um.
  [INFO FLW-0931] Placed slow corner: WNS -76.1, TNS -76.1.
  [INFO FLW-0995] Clock budget: 82 groups at 530 ps, farthest 9.9 ps off, 381 delay buffers, 2 groups split from a shared driver.
  [INFO RSZ-0032] Inserted 185 hold buffers.

Setup after the clock-tree stage's repair is -66.1 ps at ``scan_out[62]``,
the path that the ECO stage's partition-pin buffer serves. Global route,
thirty iterations (about 60 minutes)::

  M4 3   M5 17   M6 219   M7 1   total 240

against 257 at d2ef258. By area (gcell reader of ``5_1_grt.odb``): M6 at
y = 200 to 210 um, x = 140 to 170 um, above ``u_replica3``'s north edge
(134; the same place as trial 20), 102 on M6 in the return region (rows y
= 270 to 280 um), 21 at ``u_replica3``'s spine edge (M5 14), 17 in the
central channel and 20 west of ``u_alloc``. Zero overflow was not reached,
so the plan's rule for detailed routing is not met; the stage hands the
guides on as before. Trials 21 and 22 (``runs/cram_top_groute.rst``) trace
the M6 overflow to the allocator's east pins, 370 of 410 of them in y =
248 to 288 um, and find no better place for the return register.

Detailed route, ECO round, sign-off and flat timing
---------------------------------------------------

The build above went on inside ``make`` with the flow of f96d9a7 (the
route stage again from its clock-tree stamp, twelve threads). Three
well-founded attempts at zero overflow (runs 19 to 22, after runs 13 to 18)
had not reached it, so detailed routing ran on the 240 as the closure
issue allows for a target missed three times; the overflow stays open.

* Route stage (5,248 s): global route as above, then detailed routing,
  3,674 violations after its first pass, then 413, 163, 75, 43, 39, 39,
  37, 35, 35, and 33 at the end (116 at d2ef258), all at partition pins.
* Final stage: 278 s.
* ECO round (``flow/common/eco.tcl``, margins of the eco section: slew
  20%, hold 20 ps; 6,786 s with its report and GDS)::

    [INFO FLW-0946] ECO: 9 partition outputs buffered beside their pins.
    [INFO RSZ-0034] Found 508 slew violations.
    [INFO RSZ-0038] Inserted 819 buffers in 477 nets.
    [INFO RSZ-0094] Found 2 endpoints with setup violations.   (WNS +6.727 ps after)
    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO FLW-0980] ECO: 2793 nets with new, changed or moved pins routed again.
    [INFO DRT-0199]   Number of violations = 30.

  Detailed routing in the round: 9,235, 240, 160, 37, then 30 in each
  of the four later iterations that ran.

Whole sign-off of the round's database (``signoff run
signoff/cram_top.toml -j 8 --record``, about 57 minutes)::

  SIGNOFF FAIL cram_top (not signed off): 23 passed; failed: drc, slack, clocks; open: routing, lvs, electrical

What passes, among the 23: equivalence, bench, gate simulation, mutants,
crossings, constraints, grid, macros, levels and IR (``scripts/ir_map.py
build/signoff/cram_top/ir 0.7 2.0 runs/img/cram_top_ir.png``: VDD 5.64 mV,
0.81%, at (196.1, 55.2); VSS 13.03 mV, 1.86%, at (61.1, 247.5), against
the top's 2.0%). Hold is met at every corner in both modes (+13.3 ps at FF,
``u_alloc/beat_tag[0]`` to ``return_tag[0]``), and so is output setup
(+13.2 ps at SS). Port skew passes at every corner (34.3 ps at SS,
``return_data[974]`` at 468 ps against a mean of 502.4 ps; 59.1 ps at
d2ef258, with the budget's buffers now beside the pin they delay), and
the clock slew limit too (27.8 ps at TT).

clocks and drc fail only on their pending rows, under which nothing fails
any more; the rows are removed::

  fail pending/port_skew/*/*/*: nothing fails under the pending row cram_top:clocks:port_skew/*/*/*: remove the row
  fail pending/rule/*: nothing fails under the pending row cram_top:drc:rule/*: remove the row
  note: the deck ran on 150 of the die's 750 windows; --seed draws others

The V6 spacing errors of the grid's via stacks (1,496 at d2ef258) and the
M6 bend are gone in the windows the deck ran on (its sample of 150 of 750;
the other windows were not run). What fails or stays open:

* slack: ``setup/func/SS: -0.021888 ns, rst_n to return_tag[5]$_SDFF_PN0_/D;
  33 of 4724 endpoints miss, by 0.4645 ns in all``, all from ``rst_n`` into
  the return register (TT +93.2 ps, FF +155.9 ps). The path
  (``timing/func/SS/setup.rpt``): input buffer, then ``place5035``
  (BUFx3, 129.8 ps), ``place5034`` (BUFx2, 109.3 ps), ``place5033`` (BUFx2,
  39 loads, 182.9 ps of slew) and an AND2x2 of 135.4 ps into the D pin. The
  port's 400 ps budget starts at a register clock arrival of 538.3 ps,
  and the capturing leaf arrives at 455.4 ps (slow corner, with derates).
  The ECO round's own timing read the paths met; rst_n was met by 2.2 ps
  at d2ef258. Not separated further.
* electrical: slew 4 pins over at SS, worst ``return_data[266]$_DFF_P_/D``
  339.8 ps against 320 ps.
* routing: 30 violations, 3 of them shorts between nets::

    fail shorts: 3 shorts: net563 to net567 on M4 at 11.268 218.028 um,
      gnt_sel[195] to merged_lanes[395] on V4 at 110.748 220.476 um,
      net570 to net579 on V6 at 11.472 227.152 um

  The other 27 are wires on a partition's obstruction (26) and one M5
  spacing to one. Read against the abstracts in the database
  (``u_replica0`` near (100.85, 11.1), ``u_alloc`` near (11.4, 216.7)):
  the replica's M3 and M5 obstructions leave the pin-edge band open from
  x = 100.504 um, but a 0.023 um sliver (y = 11.089 to 11.112 um) runs
  across the band at its south end, where ``lane_data[0]`` stands, and the
  allocator's M4 and M6 obstructions run to its west edge over its own
  ``upd_data`` pins (M4, 0.8 um long, 0.144 um apart), so every top wire
  on such a pin lies on the obstruction. Both come from
  ``flow/common/abstract.tcl``, which cuts the bands out of the
  obstructions but neither drops the slivers nor uncovers the pins; it is
  not yet changed, and changing it rebuilds the top.
* lvs: the 3 shorts above (17 at d2ef258); the 27 wires on obstructions
  are not shorts in the GDS.

``make flat`` on the same databases (each corner and mode in a session of
its own)::

  slow func setup WNS                                  -47.9 ps  limit >= 0  FAIL
    setup    -47.9 ps  rst_n (port) to u_alloc/grant_select[28]$_SDFF_PN0_/D (u_alloc)
  slow func hold WNS                                     3.2 ps  limit >= 0  pass
  slow func clk insertion delay                        558.5 ps  limit <= 595  pass
  slow func clk skew over all levels                    70.5 ps  limit <= 100  pass
  fast func setup WNS                                  139.3 ps  limit >= 0  pass
  fast func clk skew over all levels                    64.9 ps  limit <= 100  pass
  slow shift, fast shift: FLAT PASS

The skew (103.7 ps at d2ef258) and the hold miss (-0.6 ps) are gone; the
reset's route from the spine's foot to the allocator's pin and into the
return register is now the one miss of both flat timing and sign-off.
The project's own checks on the same databases:

* ``scripts/targets.sh cram_top``: PASS. Spares: 93 clusters, 74.6 um2 of
  1,518 um2 of cells (4.92%), no spare input off its tie, reach 13.69 um
  at the farthest point (limit 15 um), every spare flip-flop on a local
  leaf (driver and sinks within 50 um). Vt mix: LVT 90.1%, RVT 9.7%, SLVT
  0.2% of 11,987 cells. The RVT cells are the ECO round's (none in
  ``6_pre_eco.odb``): ``BUFx4f_ASAP7_75t_R`` 343 and ``BUFx3_ASAP7_75t_R``
  150 from its slew repair, ``HB4xp67_ASAP7_75t_R`` 522 on hold buffers,
  and its filler decaps. ``flow/common/eco.tcl`` loads the design without
  ``set_dont_use``, so its repairs ignore the flow's dont-use list (RVT,
  ``*xp*`` and the rest), which every other stage applies. A weakness of
  the ECO stage at every level, found here and not yet fixed: the fix
  changes the ECO stage's stamp of every level.
* ``make scan-shift`` on the routed netlists of every level: SCAN PASS,
  74 chains, 11,412 flip-flops at the top with its partitions (369 spare
  flip-flops among them), every one on a chain, 24 lockup latches.

Causes of the rebuild's misses, fixed in the flow
-------------------------------------------------

Four changes go into the next rebuild of every level, each at the cause
read above.

Abstracts (``flow/common/abstract.tcl``). Each pin now gets an opening in
the obstruction of its own layer: the pin with the layer's widest spacing
around it (0.072 um on M4 to M6, since the platform's LEF sets
``USEMINSPACING OBS OFF`` and the router keeps the wide-metal spacing from
so wide an obstruction). The block's own shapes inside an opening stay
obstructed at their own size, except the pin's own wire on its track.
Pieces thinner than the layer's pitch outside the core that hold no
shape of the block are dropped, which removes the 0.023 um ends across
the lane-pin bands. Written from the signed-off partitions of 9129d4e::

  abstract: 4 layers with pin-edge bands, 1340 pins opened, 4 layers cut, 2 slivers dropped, 11 block shapes kept in the openings, 1564 left open on their pins
  abstract: 4 layers with pin-edge bands, 1367 pins opened, 4 layers cut, 192 slivers dropped, 83 block shapes kept in the openings, 1863 left open on their pins

``scripts/check_abstract.py`` now runs in ``make abstract`` and fails on a
pin that an obstruction of its layer covers or stands nearer to than the
minimum spacing. On the views of 9129d4e it fails (replica 1,340 of 1,340
pin shapes blocked, allocator 1,367 of 1,367); on the new ones it passes
(0 blocked; 7 and 36 pins within the wide spacing of a block shape that
stays obstructed). ``scripts/test_check_abstract.sh`` (``make ci``) shows
it fail on a covered pin and pass on an opened one.

ECO stage (``flow/common/eco.tcl``). It now applies the flow's dont-use
list, and a second round (``ECO_ROUNDS``, two unless a level sets it)
starts from the first round's extracted result and repairs what still
misses there, or stops at once when nothing does. The test of the second
round on a copy of the rebuild's final database (three threads)::

  [INFO FLW-0975] ECO round 2: setup -21.3 ps, hold 13.3 ps, 4 slew and 0 capacitance misses on extracted parasitics.
  [INFO RSZ-0038] Inserted 142 buffers in 80 nets.
  [INFO RSZ-0094] Found 4 endpoints with setup violations.
  [INFO RSZ-0032] Inserted 36 hold buffers.
  [INFO FLW-0980] ECO: 282 nets with new, changed or moved pins routed again.

Its first start stopped twice: 49 ports drove the first round's hold
buffers (``HB4xp67``) and got an input buffer each, and every
``insert_buffer`` legalized the top; with those left alone, repair stopped
on a net of the first round whose global route reached one of its two
pins (RSZ-0074). A later round now estimates the nets it changes from
placement and keeps the extracted parasitics of the rest.

Reset trunk (``flow/cram_top/global_place.tcl``). Repair had left ``rst_n``
two small buffers over the 210 um from the spine's foot to the allocator's
pin and the return logic. Four BUFx12f now stand at the foot (the ring
node's loads), the die centre (the four replicas), halfway up, and below
the allocator's pin (the allocator and the top's return logic), and the
repair buffers below the port buffer go. A placement trial on the same
views (placement parasitics, slow corner)::

  figure                           before     after
  slew at u_alloc/rst_n            165.9 ps   46.5 ps
  arrival at u_alloc/rst_n         606.8 ps   644.6 ps
  return_tag[5] setup slack        101.6 ps   174.2 ps

The return register's path gains 72.6 ps. The allocator's pin is reached
later in this estimate (one buffer stage more over the same wire) but
with a quarter of the slew, which is what its input buffer's 125.9 ps in
flat timing came from; whether flat timing meets is read after the
rebuild.
