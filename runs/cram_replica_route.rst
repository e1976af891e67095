cram_replica route and sign-off
===============================

The replica from synthesis to GDS with the grant and write pins in slots
of their own, then ECO rounds on the routed database, then whole
``signoff run``\ s in both modes. Flow inputs of commit 0b81076 through the
final stage, on 4 threads; the second ECO round with the stage of commit
ee532a5, run with the stage's own commands. A rebuild from a later commit
runs the clock tree again, since its late-clock rule changed in f816676.

Flow
----

=================================== ==========================
figure                              value
=================================== ==========================
placed WNS, slow corner             +98.8 ps
late clock pins after the tree      2 SRAM and 42 spare clock pins
detailed routing                    3,945 s, 0 violations
ECO: spares moved to their leaf     15
ECO: hold buffers                   39 for 40 endpoints
ECO: nets routed again              1,031, 0 violations
=================================== ==========================

First sign-off
--------------

The first whole run, on the database before the ECO, failed two checks::

  fail hold/func/FF: -0.005046 ns (at least 0), scan_in[0] to spare_0_0_flop/SI
  fail slew/func/TT: 62.237 ps (at most 60), spare_4_2_flop/CLK; 5 of 1602 pins over

Both come from the spare flip-flops. Each had gone on the leaf of its
nearest functional flip-flop, up to 66.7 um away, which lengthened those
leaves. The ECO stage (``make eco``, ``flow/common/eco.tcl``) moves each
spare to the free-running leaf whose driver is nearest and repairs hold
with the final stage's extracted parasitics. A first ECO round took its
leaves from every clock buffer and put six spares on the gated update
clock, which the spare check failed; the round recorded here walks the
free-running tree only.

Sign-off after the ECO
----------------------

After the ECO round the replica met setup and hold in both modes at all
three corners, and passed 26 checks, DRC, LVS, equivalence, the bench on
the final netlist and IR drop among them. Two checks failed::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst hold3296/A 0.2875 ns (at most 0.25), _15962_/A 0.277 ns
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 72.491 ps (at most 60), spare_5_0_flop/CLK; 4 of 1602 pins over
  figures: setup_slack_ns=0.021987 hold_slack_ns=0.008261 cell_area_um2=1699.7 power_mw=10.392

The slew misses sit on two hold buffers that the round placed on weak
drivers, and on four spare flip-flops beside the SRAM keep-outs and the
die's edge, 30 um or more from the nearest leaf driver. A third round
(commit 8a0a163: slew repair after hold repair, and a clock buffer
beside each spare more than 20 um from its leaf's driver) stopped in the
incremental global route::

  [INFO FLW-0980] ECO: 1238 nets with new, changed or moved pins routed again.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

so the database of the second round stands, and both misses are open.

=================================== ==========================
figure (sign-off)                   value
=================================== ==========================
setup WNS, func and shift           +22.0 ps (slow corner)
hold WNS                            +8.3 ps
routing violations, DRC             0, DRC pass
LVS                                 pass (metal and vias traced to cell pins)
static IR drop                      0.57% of VDD
power, workload at 1 GHz            10.39 mW (SRAMs 4.67 mW, estimate)
cell area                           1,699.7 um2 without the SRAMs
=================================== ==========================

Own checks
----------

=============================== ================================================
check                           result
=============================== ================================================
scan shift (routed netlist)     10 chains, 1,602 flip-flops, 42 spares, PASS
utilization                     48.0% at floorplan (target 48%), 51.1% final
SLVT share                      0.3% of 12,939 cells
SRAM power, full read rate      3.25 and 3.35 mW (estimate, from the sign-off
                                run of the second round's database)
spares                          1.98% of cell area, every point within
                                11.1 um of a cluster; 3 spare flip-flops on
                                leaves whose sinks reach 50 to 54 um, FAIL
=============================== ================================================

Rebuild on a new machine
------------------------

The build folder did not survive a change of machine, so the replica was
built again from synthesis with the flow inputs of commit 0cfdbf3 (the
clock tree with the late-clock rule of f816676, and the ECO stage that
holds unchanged cells in place), on 4 threads. The ECO round ran once, as
the stage ``make -f flow/flow.mk LEVEL=cram_replica eco``.

=================================== ==========================
figure                              value
=================================== ==========================
placed WNS, slow corner             +98.8 ps
late clock pins after the tree      2 SRAM and 42 spare clock pins
tree stage                          70 s, 1,796 hold buffers
detailed routing                    3,877 s, 0 violations
ECO: spares given a clock buffer    19 (more than 20 um from their leaf's driver)
ECO: hold buffers                   45 for 46 endpoints
ECO: cells held in legalization     12,867
ECO: nets routed again              116, 0 violations, 1,775 s for the stage
=================================== ==========================

The whole ``signoff run signoff/cram_replica.toml --record`` of that
database passed 26 checks, setup and hold in both modes among them, and
failed two::

  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*/*: nothing fails under the pending row cram_replica:electrical:slew/*/*: remove the row
  FAIL  clocks       9 of 11 items passed
        fail port_skew/func/SS/clk: 0.056846 ns (at most 0.05), spare_0_0_flop/CLK at 0.2451, mean 0.1883; 1 of 1561 port registers over
        fail pending/slew/*/*: nothing fails under the pending row cram_replica:clocks:slew/*/*: remove the row
  figures: setup_slack_ns=0.017099 hold_slack_ns=0.008676 cell_area_um2=1699.9 power_mw=10.435
  SIGNOFF FAIL cram_replica (not signed off): 26 passed; failed: clocks, electrical

Both slew misses of the earlier database are gone, so their pending rows
are removed. The new miss is the clock arrival of ``spare_0_0_flop``, the
first flip-flop of chain 0 and so a port register: it lies 70.6 um from the
nearest leaf driver, and the clock buffer that the ECO stage gives it for
the clock slew limit makes it arrive 56.8 ps after the mean of the port
registers. A rule that left chain ends unbuffered was tried on the
database before the ECO and found 12 such spares, two of them far from
their leaf (70.6 and 36.9 um), which would then break the clock slew
limit; it was not run, and the miss stands in ``signoff/pending``.

Static IR drop of the rebuilt database (``--only ir``): 0.57% on VDD and
0.52% on VSS, against 1.0%. Own checks on the rebuilt database: the scan
shift of the final netlist passed (10 chains, 1,602 flip-flops, 42
spares); utilization 48.0% at floorplan and
51.1% final, SLVT 0.3% of 12,932 cells, spares 1.98% of cell area with
every point within 11.05 um of a cluster and every spare flip-flop on its
local leaf (the check now takes a spare's own clock buffer for part of its
leaf; on the database before the ECO it still fails three spares whose
leaves reach 50 to 54 um), SRAM power 3.25 and 3.35 mW at full read rate
(estimate).

.. image:: img/cram_replica_final.png
   :width: 400

The routed replica: grant and write pins along the north edge, lane pins
on the east edge, the two SRAMs at the west.

Third build: interleaved slots, spare sinks, open pin bands
-----------------------------------------------------------

The partitions were built again for the review items of the first full
pass: per-replica grant slots spread among the shared ones (C1), spare
flip-flops left on the clock as sinks of the tree builder (C4), chains
that end at the edge of their scan ports, and a band along each pin edge
that the block keeps free of its own wires and its abstract leaves open.
Three attempts stopped before sign-off, each on a cause of its own:

============================ ===================================================== ===============================
attempt (commit)             what stopped it                                       fix
============================ ===================================================== ===============================
bands on every other layer   the allocator's global route ended with 14            bands only on the layers beside
(751d7fd)                    overflow at its 60 control and scan pins (x 85.5 to   the pin layers (f2f79d3)
                             88.4 um), where the band left only M5
pins of 1.0 um (f2f79d3)     the replica's router stalled at 24 violations, all    pins of 0.8 um and a band of
                             between north-edge M5 pins and the VSS strap ends     0.6 um (d66110f)
                             0.08 um away at the core's edge
clock pin in the band        sign-off found the replica's ``clk`` port unrouted    the band leaves 2 um either side
(d66110f)                    (1 of 13,047 nets open), with no router violation:    of a clock pin open (6d5add8)
                             the clock's non-default wires found no way onto the
                             pin; the ECO stage had also died of SIGFPE in its
                             first ``insert_buffer`` (the placer's grid unread,
                             fixed in 6c1c2d1 and seen to pass on a probe)
============================ ===================================================== ===============================

The third attempt's figures, for the record of what the changes do: placed
WNS +105.6 ps; the mean clock arrival at the registers 252.3 ps at SS with
the 42 spare flip-flops as tree sinks (214.5 ps before, with them hung on
leaves after the tree); global route without overflow; detailed routing
in 2,795 s to 0 violations; an ECO round of 2 hold and 2 slew buffers and
one halfway buffer, 11 nets routed again, 0 violations. Its sign-off was
stopped at the routing check's open ``clk``.

The build at 6d5add8, with the band open 2 um either side of the clock
pin, ran through its ECO stage on 4 threads:

=================================== ==========================
figure                              value
=================================== ==========================
placed WNS, slow corner             +105.6 ps
spares                              42 clusters, 2.31% of the cell area
mean clk arrival at the registers   252.3 ps slow, 169.2 ps fast
global route                        0 overflow
route stage                         2,992 s, 0 violations
ECO (ECO stage of 6c1c2d1)          2 hold buffers, 2 slew buffers, 1 halfway
                                    buffer, 11 nets routed again, 1,379 s,
                                    0 violations
sign-off routing check              6 of 6 items, ``clk`` routed
=================================== ==========================

.. image:: img/cram_replica_final.png
   :width: 300

The final layout of the build at 6d5add8.

Sign-off of the build at 6d5add8
--------------------------------

The first whole run on this build found ``clk`` open after the ECO stage,
which the routing check of the final stage's database had passed: the
ECO's detailed route rerouted the clock port's net (75 wire segments
before, 45 after) and left the port unconnected. Holding the clock ports'
nets out of the ECO's repairs (its stage at commit after 6c1c2d1) did not
change that, so the router itself rips the net up. The second whole run
(``signoff run signoff/cram_replica.toml -j 6``, ECO stage of that commit)::

  PASS  placement, grid, size, structure, design, macros, electrical, slack,
        corners, rtl, clocks, exceptions, constrained, sdc, equiv, crossings,
        power, bench, ir, coverage, gatesim, mutants, drc, goals, lock
  FAIL  lvs          fail opens: 1 of 13049 nets open: clk (port clk on M5 at 98.028 93.020 um
                          does not reach clkbuf_regs_0_clk/A)
  FAIL  routing      the same open
  FAIL  parasitics   clk has no or partial parasitics at SS, TT and FF
  FAIL  record       setup slack and wire length differ from the recorded figures
  SIGNOFF FAIL cram_replica (not signed off): 25 passed

=============================== ================= =====================
figure                          first pass        this build
=============================== ================= =====================
setup slack, SS                 +17.1 ps          +37.7 ps
hold slack, FF                  +8.7 ps           +3.2 ps
port-register skew              56.8 ps (fails)   21.5 ps
clock skew                      --                33.9 ps
static drop                     0.57%             0.55%
wire length                     126,690 um        119,848 um
=============================== ================= =====================

The spare flip-flops as tree sinks took the port-register skew miss away
(C4). The one open is the clock port's connection after the ECO stage's
detailed route; its fix is open.


ECO round at commit cf11710
---------------------------

The ECO stage's log showed why the clock port went open. Its detailed route
reroutes the whole block from the guides (the first iteration took 9.6
minutes, as in the route stage) and keeps a net's existing wire only inside
its guides. The route stage had reached the clk pin on M6, off its guide
(M4 and M5 only there), and the ECO's route kept the part of the net inside
the guides and dropped the branch to the port, with no router violation.
``flow/common/eco.tcl`` now removes the clock ports' wires before the
detailed route, so that they are routed afresh from their guides as in the
route stage, and stops the stage (FLW-0987) when a clock port's wire does not
reach its pin; that test failed on the previous ECO's database and passed
on the route stage's. The same commit keeps the extracted parasitics of the
nets that no repair touches (see ``runs/cram_alloc_route.rst``), so the
repair now saw 51 endpoints within its 10 ps hold margin (4 buffers) and one
slew violation (2 buffers)::

  [INFO RSZ-0046] Found 51 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 4 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0988] ECO: clock port clk reached by its wire.

Whole sign-off (``signoff run signoff/cram_replica.toml -j 5``): every check
passes; routing, LVS and parasitics failed only on their pending rows for the
open, which were then removed, and record was open on the changed figures.

=============================== ================= =====================
figure                          build at 6d5add8  ECO at cf11710
=============================== ================= =====================
setup slack, SS                 +37.7 ps          +33.1 ps
hold slack, FF                  +3.2 ps           +9.3 ps
port-register skew              21.5 ps           19.3 ps
clock skew                      33.9 ps           33.9 ps
static drop                     0.55%             0.55%
router violations, DRC          0, clean          0, clean
wire length                     119,848 um        119,959 um
=============================== ================= =====================

ECO stage at ead2b8b
--------------------

Commit ead2b8b added two steps to the ECO stage's script
(``flow/common/eco.tcl``) that run in the top only (``DESIGN_NAME`` is
``cram_top``), which made the replica's ECO stamp stale. The stage ran
again on a copy of the replica's build folder (``make -f flow/flow.mk
LEVEL=cram_replica WORK=... eco``, four threads, 1,611 s) from the same
pre-ECO database. Its netlist, DEF and SPEF equal the signed-off round's
line for line (``diff`` after the date lines: 0 lines each), and its log
gives the same counts (97 nets routed again, worst slack +1.9 ps min and
+35.9 ps max before repair). The build folder's ECO stamp was then taken
from the copy; the sign-off above stands for the database of the current
commit. Later commits changed the script's top-only steps again; the
stage ran once more on a fresh copy with the script of f884c24 (1,657 s)
and again equals the signed-off round line for line in netlist, DEF and
SPEF, and the build folder's stamp was taken from that run.

Rebuild with the lane pins on two of every three tracks (a4ed606)
-----------------------------------------------------------------

The top's sign-off of its rebuild at d2ef258 traced its router violations
at the replicas' edges to this block's lane pins, which stood on every M4
track over 49 um, so that the facing replica's bits, on the same tracks,
took the spine's M4 whole (``runs/cram_top_route.rst``). The flow of
a4ed606 places the 1,024 lane pins itself (``flow/cram_replica/pins.tcl``,
``place_pin``), two on every three M4 tracks over 73.7 um centred on the
east edge::

  [INFO FLW-0948] Lane pins: 1024 on M4, two on every three tracks from y = 9.852 um.

The block was rebuilt from synthesis in a folder of its own (``make -f
flow/flow.mk LEVEL=cram_replica WORK=... eco abstract``, four threads),
which then replaced the build folder:

* Placement: slow corner WNS +121.9 ps; clock tree: mean arrival 257.7 ps
  slow, 174.3 ps fast.
* Global route: no overflow. Detailed route, seven iterations::

    3959, 528, 386, 17, 2, 2, 0

* ECO round. The first four runs did not finish clean:

  - ECO script of a4ed606 (10 ps hold margin): 103 hold buffers on 118
    endpoints (worst hold +3.9 ps before the round, setup +39.7 ps),
    about 40 of them in the crowded rows under the north edge; the router
    stopped on ``[ERROR DRT-1231] Pin update_data\[13\]$_DFF_P_/D does not
    have access point`` in its second iteration.
  - With a retry that routes that pin's cell afresh (FLW-0979), the route
    ran through and ended at 35 violations; with a 5 ps margin (5 hold
    buffers, 14 nets routed again) it stopped on the same pin and then
    ended at 26. Nearly all of them were spacing between the clock roots'
    wires (``clknet_0_clk``, ``clknet_0_clk_regs``, the SRAM and gated
    roots) and the rails, near the north edge and at the register tree's
    root.
  - With the clk port's net keeping its routed wire under added guides,
    instead of being routed afresh, the route ended at 28 and the port's
    wire no longer reached its pin (FLW-0987): the idea was dropped.

  A router run on the final database with nothing changed (a session of
  its own: fillers removed, ``detailed_route -droute_end_iter 1``) found
  28 violations after its first iteration, the same class, where the
  route stage had ended at none; with the non-default rules taken off the
  12 clock root nets first, it found none at 90% of its first iteration.
  The round now does that in this block (``ECO_CLOCK_NDR = off``), with a
  5 ps hold margin (``ECO_HOLD_MARGIN``), in the configuration's eco
  section::

    worst slack min 3.9 / max 39.7 (extracted, before the round)
    [INFO FLW-0985] ECO: 1 port wires of over 100 um buffered halfway.
    [INFO RSZ-0032] Inserted 5 hold buffers.
    [INFO FLW-0980] ECO: 14 nets with new, changed or moved pins routed again.
    [INFO FLW-0977] ECO: non-default rules taken off 12 clock nets.
    violations by iteration: 11, 0
    [INFO FLW-0988] ECO: clock port clk reached by its wire.

  The wires that were routed with double spacing keep it; the rules only
  stop binding the router in this round.

Whole sign-off (``signoff run signoff/cram_replica.toml -j 5 --record``,
about 16 minutes)::

  SIGNOFF PASS cram_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  setup/func/SS 0.037057 ns, rst_n to even_pick[74]$_SDFF_PN0_/D
  hold/func/FF 0.005356 ns, update_data[44]$_DFF_P_/QN to u_sram_odd.u_macro/wd_in[44]
  figures: ... cell_area_um2=1679.1 wire_length_um=1.0806e+05 power_mw=10.395 setup_slack_ns=0.037057 hold_slack_ns=0.005356

=============================== ================= =====================
figure                          ECO at cf11710    rebuild, a4ed606 pins
=============================== ================= =====================
setup slack, SS                 +33.1 ps          +37.1 ps
hold slack, FF                  +9.3 ps           +5.4 ps
port-register skew              19.3 ps           22.5 ps
clock skew                      33.9 ps           38.5 ps
static drop                     0.55%             0.48%
router violations, DRC          0, clean          0, clean
wire length                     119,959 um        108,060 um
=============================== ================= =====================

Hold is met with 5.4 ps at FF, less than before: the round now repairs to
a 5 ps margin, which its own timing met.

ECO round with the dont-use list and the new abstract (f042992)
---------------------------------------------------------------

The ECO stage now applies the flow's dont-use list and runs a second round
when the first one's extracted result still misses, so the round ran
again on the final stage's database of the rebuild above (1,120 s, four
threads)::

  [INFO RSZ-0046] Found 5 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5 hold buffers.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0975] ECO round 2: setup 39.6 ps, hold 5.4 ps, 0 slew and 0 capacitance misses on extracted parasitics.
  [INFO FLW-0974] ECO round 2: nothing to repair.

The five hold buffers are now LVT ``BUFx2`` (``HB4xp67_ASAP7_75t_R``
before), and the netlist holds no RVT or ``*xp*`` cell. The abstract,
written by the new ``flow/common/abstract.tcl``, opens every pin on its
own layer (``check_abstract``: 1,340 pin shapes, 0 blocked).

Whole sign-off (``signoff run signoff/cram_replica.toml -j 3 --record``)::

  SIGNOFF PASS cram_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +37.1 ps at SS (``rst_n`` into ``even_pick[74]``), hold +5.4 ps at
FF, port-register skew 21.7 ps at SS, IR drop 0.48% (VDD) and 0.41%
(VSS) against 1.0%, no short, DRC clean in the deck's sample of 36 of
100 windows.

Rebuild with M6 kept free above the lane pins (c613967)
-------------------------------------------------------

The build folder was lost with the machine, so every level was rebuilt
from the committed files. ``flow/common/global_place.tcl`` now also keeps
the layer of a pin's direction above the pin layer free in the pin-edge
band (M6 above M4 pins), where the top's via stacks onto the pins land;
the replica's placement log::

  [INFO FLW-0926] Pin edge right: pins on M4, band kept free on M3, M5, M6.
  [INFO FLW-0926] Pin edge top: pins on M5, band kept free on M4, M6.

Stage times (four threads): synthesis 33 s, floorplan 52 s, placement
97 s, clock tree 29 s, route 1,031 s (detailed route 0 violations), final
62 s, ECO 508 s. The ECO round read as at f042992 (5 hold buffers;
``ECO round 2: setup 39.6 ps, hold 5.4 ps, 0 slew and 0 capacitance
misses``, so no second round). The abstract: ``check_abstract``: 1,340
pin shapes, 0 blocked, 7 within the wide spacing of an obstruction.

Whole sign-off (``signoff run signoff/cram_replica.toml -j 3 --record
--out build/signoff/cram_replica``, signoff 1.6d)::

  SIGNOFF PASS cram_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal those of f042992 in ``runs/signoff.csv``
(setup +37.1 ps, hold +5.4 ps, cell area 1,678.9 um2); the band on M6
changed no figure that sign-off records.

Rebuild on a new machine (flow of c613967, abstract of 6e53265)
----------------------------------------------------------------

The build folder was gone again, and the replica was rebuilt from the
committed files (four threads): synthesis 41 s, floorplan 57 s,
placement 109 s, clock tree 29 s, route 1,052 s, final 64 s, ECO 470 s.
Its abstract now opens the whole margin (``flow/common/abstract.tcl`` of
6e53265, which no stage stamp of the replica reads): 7,527 pieces of its
own shapes kept in the margin, ``check_abstract`` 1,340 pin shapes, 0
blocked. Whole sign-off (``signoff run signoff/cram_replica.toml -j 3
--record``, signoff 1.6d)::

  SIGNOFF PASS cram_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is unchanged by the run: every recorded figure
equals that of c613967. Scan shift of the routed netlist passes.
