Top global route on spread partition pins
=========================================

Trial global routes of the placed top (``make -f flow/flow.mk LEVEL=cram_top
top-groute``) in a trial build folder, on the replica's and the allocator's
clock-tree views with the grant and write pins in slots of their own
(commit 6898e82 onward). Each run reads the same placed database, so only
the router's settings differ. Three congestion iterations unless noted.

Runs
----

=== ============================================= ============ =========================
run setting                                       overflow     note
=== ============================================= ============ =========================
1   layers M2-M7, adjustment 0.5 on all           139,929      M7 unused over partitions
2   M8 in range at no capacity                    49,764       M7 resource 347,580 to 616,885
3   region adjustments over the spine             --           discarded, see below
4   adjustments M2 0.5, M3 0.4, M4 0.3, M5 0.4,   about 21,400
    M6 0.3, M7 0.2
5   as 4, M2 0.4, M6 0.2, channel 0.6             about 21,100 committed in 9c1b5ea
6   as 5, 25 iterations                           --           stopped at iteration 12
7   as 5, merge cells at their bits' height       11,348       commit 7575d3a, before its
                                                               chain order
8   as 7, top chain order off ``u_alloc``         10,696       committed in 7575d3a
9   as 8, channel adjustment 0.9 for 0.6          11,072       discarded
=== ============================================= ============ =========================

Runs 7 to 9 read the placed top on the partitions' clock-tree views of
this pass's rebuild.

Before the pins were spread, the same route overflowed by 166,462
(``runs/cram_top_place.rst``).

Run 1: M7 closed over the partitions
------------------------------------

Spreading the grant pins moved the overflow only from 166,462 to 139,929.
The guides of run 1 showed why: no net had an M7 guide anywhere over
``u_replica3``, while 158 nets had M4 or M5 guides there, on layers that the
partition's abstract blocks. The east grants ran down the spine on M5
instead::

  gnt_sel[100] M4 11 109,263-111,263 ...
  gnt_sel[100] M5 10 111,257-111,263 112,140-113,258 ...
  gnt_sel[100] M7 2 112,121-113,141 108,108-109,112

The global router treats a layer with a blocked layer below it and no
routing layer above it as closed over a macro. M7 was the top routing
layer, with M6 blocked by each partition, so M7 lost its capacity over all
five partitions. A run without the partitions' supply via stacks still
overflowed, so the stacks were not the cause.

Run 2: M8 in range
------------------

``flow/cram_top/fastroute.tcl`` keeps M8 in the routing range at an
adjustment of 1.0, so M8 carries nothing and M7 stays open. Detailed routing
sets the range back to M2-M7 (``flow/cram_top/detail_route.tcl``)::

  M7   616885   212043   34.37%   0 /  5 / 8139

Run 3: region adjustments
-------------------------

Region adjustments of 0.15 on M7 over the partitions and 0.25 on M2, M4 and
M6 in the spine gave the router 21.6 million tracks of M2, M4 and M6, an
unrealistic count, so the run was discarded and region adjustments are used
only for the central channel.

Runs 4 and 5: bus layers
------------------------

Most of the top's wiring is long straight buses: lane bits that enter the
spine on the M4 track of their pin, and grant and update buses on M7 over
the partitions. The upper layers therefore keep more of their tracks than
the platform's half. The overflow of run 5, by region, from the congestion
report:

============================================= ========
region and direction                          overflow
============================================= ========
spine, horizontal                             2,698
central channel, horizontal                   1,133
``u_replica3``, horizontal (no capacity)      1,325
spine, vertical                               753
others                                        1,379
============================================= ========

The spine's horizontal overflow lies between y = 130 and 180 um, beside
``u_replica2``, and 70% of it is on ``lane_data2``. The lane bits of the
upper row leave ``u_replica2`` for merge cells that the placer gathered in
the middle of the spine rather than at the height of each bit. The
overflow over the partitions with no horizontal capacity is in the
gcells that straddle the partitions' pin edges, where every pin is reached
from outside in detailed routing.

.. image:: img/cram_top_groute_congestion.png
   :width: 400

Run 5's congestion map. Partitions show as full, since the top has only
M7 over them.

Runs 7 and 8: merge cells at their bits' height
-----------------------------------------------

The placement hook (``flow/cram_top/global_place.tcl``) now moves each
merge cell, after global placement, to the height of the lane bit that
drives it, the lower and the upper cell of one bit in the same column of
the spine, 43 columns 1 um apart taken in the order 17 b mod 43::

  [INFO FLW-0968] Merge: 2048 cells moved to their lane bits' height in 43 columns;
                  0 bits of the two rows reach other than one cell.
  [INFO FLW-0931] Placed slow corner: WNS 4.7, TNS 0.0.

The spine's overflow fell from about 3,450 to 43 (25 horizontal, 18
vertical), and the cuts across it now carry at most 1,478 nets of 1,875
tracks (``flow/cram_top/global_route.tcl``)::

  cut                                   nets  capacity  by layer
  spine, mid row 0                       758      1875  M1 18 M3 434 M5 207 M7 99
  spine, central channel                1255      1875  M1 1 M3 558 M5 442 M7 254
  spine, mid row 1                      1478      1875  M1 33 M3 486 M5 459 M7 500
  spine, top of row 1                   1456      1875  M1 23 M3 569 M5 447 M7 417

Run 7's congestion report then showed two scan chain nets of the top that
crossed ``u_alloc`` at one height, 175 gcells each with no horizontal
track: the chain order ran one serpentine over the whole die, so every band
that held flip-flops both in the west strip and east of ``u_alloc`` crossed
it. The order now chains the rows below the allocator, then the return
region and port strip ending at the west, then the west strip downward.
Run 8, placed again with that order (WNS +3.8 ps), overflowed by 10,696::

  M2              646477        168038           25.99%             2 /  0 / 20
  M4              708841        160324           22.62%             5 /  0 / 458
  M5              565461        210486           37.22%             0 /  4 / 998
  M6              631076         98867           15.67%            10 /  0 / 7979
  M7             1003247        200867           20.02%             0 /  3 / 1233
  Total          4310417       1118758           25.95%            17 /  9 / 10696

Run 8's congestion report lists the gcells where the overflow lies: 1,250
in gcells that straddle a partition's edge and have no horizontal track
(pins reached from outside), 681 in the central channel between x = 140
and 165 um, and under 50 in the spine. Of the 370 east grant and write
nets, 197 run down the upper spine and turn east along the central
channel, rather than crossing the return region and running down M7 over
``u_replica3`` as the plan draws them.

Run 9: central channel
----------------------

Taking 90% rather than 60% of the channel's horizontal tracks away left the
overflow at 11,072, so the channel's capacity is not what holds the east
buses in the spine; the run was discarded.

Runs 10 and 11: interleaved slots, open pin bands, narrow M7 straps
-------------------------------------------------------------------

The partitions were rebuilt with the per-replica grant slots spread among
the shared ones (review item C1), 0.8 um pins and a 0.6 um band along each
pin edge that their abstracts leave open on the layers beside the pin
layer, and the top with its core 1.08 um inside every edge. Both trial
routes ran in ``build/top_trial`` on views written from the partitions'
clock-tree databases at commit d66110f (named on the command line, three
threads, three congestion iterations), so they judge the layout and are
not the top of this pass.

Run 10 kept the partitions' supply stacks from M9 straight down to their M6
pins, each with a 1.6 x 0.288 um M6-to-M7 via under the M9 strap. Run 11
puts a 0.288 um M7 strap under the middle of each M9 strap over the
partitions, which joins the M6 pins and the M8 straps
(``flow/cram_top/pdn.tcl``)::

  run 10  M4 524  M5 2,970  M6 7,903  M7 3,686  total 15,128
  run 11  M4 561  M5 2,326  M6 8,445  M7 3,595  total 14,976

=================================== ======== ========
congestion report, by region        run 10   run 11
=================================== ======== ========
over the partitions, vertical       516      3
over the partitions, horizontal     642      735
central channel, horizontal         422      503
spine                               130      150
=================================== ======== ========

The vertical overflow over ``u_replica2``, where C1 placed it, is gone in
run 11: the narrow straps take about 7% of the M7 tracks over a partition
where the stacks took about 30%. The total hardly moved, because M6 holds
most of it. Counting run 11's M6 guides in each gcell against the seven
tracks that a gcell keeps puts the excess at 1,495 in the plain channel
under ``u_alloc``, 735 in gcells that straddle the west replicas' edges,
711 in the spine and 242 in the return region. The plain channel's M6
guides are west grant and write nets that leave ``u_alloc``'s south pins
east toward the spine, run down the spine's west edge and turn back west
along the central channel, although M7 over ``u_replica2`` has room: at
y = 160 um only 2 to 4 of its nets per um cross it (``gnt_sel[47]``: from
its pin at x = 77.5 um east to x = 104 um, down the spine, and back west
to x = 78 um). The overflow in the gcells that straddle a partition's
edge remains, since the abstract keeps the pin layer obstructed there.
Detailed routing was not started on either run.

Run 12 took 80% of the plain channel's horizontal tracks away as well, with
a copy of the router settings named on the command line (not committed):
the total fell only to 14,755, and the west buses' horizontal guides moved
from the plain channel into the gcells that straddle ``u_replica2``'s north
edge (M6 excess there 2,119, against 735), still bound for the spine, while
the nets crossing M7 over ``u_replica2`` stayed at about 250 of 366. So the
channel's capacity is not what keeps them off M7 there.

.. image:: img/cram_top_groute_congestion.png
   :width: 400

Run 11's congestion map.

Run 13: M7 left out of the transition-layer halving
---------------------------------------------------

The router's own capacity and usage of each gcell (``dbGCellGrid`` of run
12's database, read with ``getCapacity`` and ``getUsage``, where usage
includes the capacity that adjustments take away) showed M7 at 6 of 9
tracks a gcell over every partition even where no net crossed it (over
``u_replica0`` at y = 50 um: 2 nets, usage 1,098 of 1,559 tracks along the
cut; over ``u_alloc`` at y = 250 um: no net, 1,075 of 1,523), against 2 to 3
in the top's own areas. The 0.2 adjustment takes 2 of 9. The rest is the
global router's transition-layer rule: a layer whose default via is wider
on it than 0.8 track pitches has its capacity halved in every gcell over a
macro's obstruction on the layer below. VIA78 is 0.054 um tall on M7
against a 0.064 um pitch, so M7 kept 3 tracks a gcell over the partitions,
and the 255 nets that crossed ``u_replica2`` at y = 160 um used 7.8 of 9
there. That is why the west buses left M7 for the plain channel and the
spine: the earlier reading of 2 to 4 nets per um on M7 over ``u_replica2``
counted nets against the full track count.

Over a partition the top never drops a via onto M6, which the abstract
obstructs, so the reserve holds no via. ``flow/cram_top/fastroute.tcl``
marks the default vias of M1 to M6 (VIA12 to VIA67) with the ``OR_DEFAULT``
property, which makes the router take only those as default vias: M2 to M6
keep the halving and M7 leaves it. Same placed database and settings as
run 12 otherwise, three threads, on a copy of the router settings named on
the command line::

  run 12  M7 derated resources   976,493   overflow 14,755
  run 13  M7 derated resources 1,493,781   overflow    542 (M6 488)

What remains after three iterations lies in gcells over ``u_replica3``
next to its spine edge, where M6 has no capacity (357 of the 542), and in
the spine (21): return-path nets (``net3497``: a buffer at x = 144.4 um,
y = 152.8 um, in the spine beside ``u_replica3``, to its return register at
y = 231 um) and ``lane_data3`` nets step east onto M6 over the partition to
reach M7 there.

Route stage of this pass
------------------------

The top's route stage on the partitions' routed views (ECO round of commit
cf11710) ran the global route with run 13's settings and 30 congestion
iterations (``GLOBAL_ROUTE_ARGS``, commit 79bd969), about 80 minutes in
all, and handed 673 overflow on to detailed routing::

  M4  5   M5  135   M6  483   M7  50   total 673

The router's report lists the gcells at ``u_replica3``'s spine edge
(``lane_data3`` nets among them), as in the trial. Zero overflow was not
reached.

The rebuild at b3b9f6d (clock root fix, five iterations) ended its global
route at 1,096 overflow (M4 208, M5 158, M6 675, M7 38), and its detailed
route went through 5,011, 2,823, 1,056, 831, 782, 750, 727, 709, 696, 694
and 645 violations in iterations 0 to 10, against 4,312, 701, 469, 283,
267, 258, 248, 245, 235, 225 and 206 in the thirty-iteration stage: the
extra overflow cost the detailed router far more than the 65 minutes
saved. The cut to five iterations was a mistake, and the setting is thirty
again (commit after b3b9f6d).

Runs 14 and 15: row halo beside the partitions
----------------------------------------------

The route stage's cells stand densest along the spine's east edge beside
``u_replica3`` (644 placement buffers of the return path and 174 merge
cells between x = 138 and 146 um, below y = 210 um; picture in
``runs/cram_top_route.rst``). Both runs place the top afresh on the
partitions' routed views and route the placed database (three congestion
iterations, three threads, ``top-groute``): run 14 with the flow's 1 um row
halo beside the partitions (the placement of the b3b9f6d rebuild), run 15
with a 3 um halo (``MACRO_ROWS_HALO_X=3`` on the command line)::

  run 14  halo 1 um  M4 11  M5 18  M6 535  M7 24  total 590
  run 15  halo 3 um  M4 28  M5 13  M6 383  M7 13  total 448

Of run 15's overflow, 193 still lies in gcells at and inside
``u_replica3``'s spine edge, where M6 has no capacity: nets step east off
the spine into the partition's column to reach M7 there. The halo helps,
and the cause at that edge remains. Neither figure is comparable with the
route stage's, which routes the clock tree's database.

Runs 16 and 17: return register under the merge columns
-------------------------------------------------------

The guides of run 14 showed what steps onto ``u_replica3``: return-path
nets from a placement buffer in the spine's east edge to their
``return_data`` flip-flop (``net3381``: a buffer at x = 140.5 um, y =
159.1 um, on M6 east to x = 148 um over the partition, up M7 there to y =
257.6 um, back west to the flip-flop at x = 145.3 um). Global placement
had packed the return register against the east side of its fence: 779
of the 1,024 ``return_data`` flip-flops stood between x = 140 and 150 um
(a gcell reader of run 14's database, ``dbGCellGrid`` and the guides), so
every merged bit converged on the spine's east edge, and what found no
vertical track there took M7 over the partition.

The placement hook (``flow/cram_top/global_place.tcl``) now moves each
``return_data`` flip-flop to the column of the upper merge cell that
drives it, scaled from the spine's width onto the fence's, and spreads a
column's flip-flops evenly over the fence's height in the order of their
drivers' height. Both runs place the top afresh on the partitions'
routed views (commit c74a998's hook; four threads, three congestion
iterations, ``top-groute``); run 16 with the 1 um row halo, run 17 with 3
um. Overflow by area, summed from the router's gcells (usage over
capacity), against runs 14 and 15 on the same views::

  run                      r3 edge  return region  central ch.  spine  other  total
  14  halo 1 um            362       73            93           27     35      590
  15  halo 3 um            191      131            87           35      4      448
  16  halo 1 um, aligned    40      990            12            5     18    1,065
  17  halo 3 um, aligned    32      472             6            0     23      533

("r3 edge": x 143 to 152 um beside ``u_replica3``; "return region": x
111 to 247 um above the replica rows.) The alignment removes the
overflow at ``u_replica3``'s spine edge. What it adds lies on M6 in five
gcell rows of the return region at the heights of ``u_alloc``'s east
pins (y = 258.2, 259.4, 270.2, 277.6 and 281.0 um, about 2 to 3 nets
over a gcell's nine tracks along each), where the east grant and update
buses leave the allocator on M6 and now cross a fence full of flip-flops
next to the flip-flops' own output nets; M2 and M4 in the same gcells
stay at about half their tracks. The 3 um halo halves it. The top's
placement at the slow corner was +5.0 ps in run 16 and -87.2 ps in run
17, the latter at one endpoint, ``u_replica3/scan_out[8]`` to
``scan_out[62]`` (a 39.5 fF wire on the partition's output; run 15 had
the same path at -88.1 ps), which the clock-tree stage's repair is left
to fix. The top's route stage runs with both (commit c74a998) and thirty
iterations.

Run 18: return register clear of the allocator's east pin band
---------------------------------------------------------------

The route stage at 14afce2 (runs 16 and 17's hook, thirty iterations)
ended its global route at 473, 447 of it on M6 in the return region, in
the gcell rows where ``u_alloc``'s east pins stand nine to a gcell, one on
every M6 track (y = 257 to 282 um; a reader of the allocator's pins on its
east edge counted 10 to 16 M6 pins per um there and at most 4 elsewhere).
The east buses leave on M6 there and cross the fence, which now holds
flip-flops and their output nets over its whole height.

The hook now keeps the ``return_data`` flip-flops out of that band: each
1 um of the allocator's east edge with M6 pins on half its tracks or more,
and 2 um either side (y = 255 to 284 um in this floorplan), and spreads
each column over the rest of the fence. A first version that counted
every east pin (M4 and M6, y = 212.8 to 288.2 um) left the flip-flops 11
um of height and overflowed by 929. Same trial as run 17 (3 um halo, three
iterations), on three threads, at the commit after 7268403::

  run                      r3 edge  return region  central ch.  spine  other  total
  17  aligned              32       472            6            0      23       533
  18  aligned, band clear  34       246           25            6       0       308

What remains in the return region lies on M6 in the gcell rows of the
band's lowest pins (y = 257.1 to 259.4 um). The placement read -88.6 ps
at the slow corner, the same ``scan_out[62]`` path as run 17. The route
stage has not run with this hook: the top's figures of this pass come from
the build at 14afce2.

Runs 19 and 20: the partitions' new pin spacing
-----------------------------------------------

The sign-off of the rebuild at d2ef258 traced the router's lane-pin
violations to the replica's lane pins on every M4 track
(``runs/cram_top_route.rst``), and the flow of a4ed606 places them on two
of every three tracks and the allocator's pins three tracks apart. Both
trials place the top with the flow of that commit (and its 0.08 um grid
via pitch) and route it globally with three iterations on three threads
(``make -f flow/flow.mk LEVEL=cram_top WORK=... NUM_CORES=3 REPLICA_VIEWS=...
ALLOC_VIEWS=... place top-groute GROUTE_ITERATIONS=3``); the views were
named on the command line because they came from folders outside the
build: run 19 reads the rebuilt replica's views of its route stage (before
its ECO round) and the allocator signed off at f884c24, run 20 the same
replica views and the rebuilt allocator's views after its ECO round.
Overflow by area (gcell reader of ``top_groute.odb``)::

  run                               r3 edge  return region  central ch.  spine  other  total
  18  band clear (d2ef258)          34       246            25           6      0      308
  19  new lane pins                 14       235            12           0      19     280
  20  new lane and allocator pins   45       170            11           0      120    346

The lane pins did what they were for: in run 19 the spine's M4 beside
``u_replica3``'s pins reads 7.3 to 8.1 of 11.9 tracks a gcell (11.9 of 11.9
at d2ef258), and the overflow at that edge fell from 34 to 14. The
allocator's spread pins did not: with no dense band left, the return
register spreads over its whole fence again, the return region's M6
overflow falls from 235 to 170, but 124 more gather on M6 at y = 200 to
210 um, x = 140 to 170 um, above ``u_replica3``'s north edge (by 10 um
square: (160, 200) 67, (150, 200) 57, (140, 200) 23). Of the 150 nets with
an M6 guide in that box, 56 are ``merged_lanes`` bits turning east out of
the spine toward flip-flops of the return register, which now stand over
the fence's whole height, 56 are east grant and write buses
(``gnt_sel`` 30, ``gnt_word_east`` 16, ``wr_data_east`` 10), 11
``ret_data`` and 26 top-internal nets. Whether thirty iterations settle
it, and where the return register's columns should stand with the
allocator's pins spread, is open; the route stage has not run on these
partitions.

Runs 21 and 22: the return register out of the allocator's pin band
-------------------------------------------------------------------

The route stage of the rebuild on the new partitions (flow of 3224ebd,
``runs/cram_top_route.rst``) ended its global route at 240 after thirty
iterations. Read from its ``5_1_grt.odb`` (gcell reader, 0.57 um gcells),
the allocator's east pins are not spread over its 76 um east edge: 370 of
the 410 signal pins on that edge stand between y = 248 and 288 um
(``gnt_sel`` 120, ``wr_data_east`` 96, ``gnt_word_east`` 64, ``beat_mask``
32, ``gnt_row`` 32 and others). Across the return register's fence (x = 112
to 146 um) M6 is then 6 to 9 of 9 tracks a gcell in those rows, against
2 to 5 below y = 248 um, so east grant nets leave the band down the spine's
east edge and step east on M6 above ``u_replica3`` to the M7 column of
their pin (``gnt_sel[116]``: down the spine from y = 255 um, east at
y = 207.7 um from x = 144.8 to 167.6 um, down M7 over ``u_replica3``). M7
over ``u_replica3`` is 4 to 5 of 9 tracks a gcell, so the crossing itself
has room; the cut at x = 146 um, y = 208 to 296 um, is under its capacity
on M2, M4 and M6 in sum. Two trials moved the return register out of the
way, each with the flow of f96d9a7 and three iterations on three threads,
as runs 19 and 20:

* Run 21: the register's band rule (``return_align`` in
  ``flow/cram_top/global_place.tcl``) takes every 1 um of the allocator's
  east edge with M6 pins on a quarter of its tracks, not half: ``clear of
  y 227.0 to 288.0 um``, so the 1,024 flip-flops stand in y = 209 to 227
  um. Placed WNS -75.8 ps, as before.
* Run 22: the fence reaches to the middle of ``u_replica3``
  (``flow/cram_top/structures.tcl``, x = 111 to 196 um) and the band is
  counted in 8 um bins with pins on a quarter of the M6 tracks (``clear of
  y 254.0 to 282.0 um``), so that the flip-flops spread east under their
  ports. Placed WNS +3.3 ps.

Overflow after three iterations by area::

  run                               r3 edge  return region  central ch.  other  total (router)
  20  new lane and allocator pins   45       170            11           120    346
  21  register below the band       16       342            11           10     373
  22  fence to x = 196 um           630      53             69           139    886

Neither is taken. In run 21 the band's M6 clears (M6 41 in all), but the
register's 1,024 output nets now climb through the band to the ports and
overflow M7 and M5 there (M7 260, M5 72, at x = 110 to 120 um and 150 to
160 um, y = 220 to 260 um). In run 22 the return region clears, but the
merged lane bits bound for the eastern flip-flops turn east at the spine's
east edge, on M6 along ``u_replica3``'s lane pins (534 on M6 at
x = 140 to 150 um, y = 130 to 210 um). The register above the spine, as
built, stays the best of the three. What the trials point to is the
allocator's pin band itself: its east pins spread over the whole edge
would halve the M6 demand that the band puts on the rows the register
stands in. That is an allocator rebuild and then the top's, not run.

Earlier state
-------------
The text below is the state after run 8, before run 13 found the cause of
the west buses' detour.


M6 carries 75% of the overflow. Counting run 8's M6 guides in each gcell
against the seven M6 tracks that a gcell keeps after the adjustment puts
the excess at 1,603 in the plain channel under ``u_alloc``, 982 in the
spine, 419 over the partitions' edges, 402 in the central channel and 222
in the return region (an estimate from the guide file, not the router's
own count). In the plain channel, 107 of the west ``gnt_sel`` nets run
east along M6 to the spine, down its west edge and back west along the
central channel (``gnt_sel[0]``: about 145 um against 96 straight down M7
over ``u_replica2``), while 244 other nets do cross ``u_replica2`` on M7.
Why the router leaves M7 over ``u_replica2`` to those 244 has not been
found; the supply via stacks that land the M9 straps on the partitions'
M6 pins take 1.6 um of M7 every 5.4 um of x there (306 stacks over
``u_replica2``), about 30% of its M7 tracks. The flow stage's route is in
``runs/cram_top_route.rst``.

Run 23: the allocator's east pins spread over the whole edge
-----------------------------------------------------------

Before an allocator rebuild, the spread was tried on its view alone: the
410 east pins of ``cram_alloc.lef`` (signed-off build of 9129d4e) moved, in
the order the pin placer had given them, to even steps between y = 2.0
and 74.5 um of the partition (on their M4 or M6 tracks), the rest of the
view and the replica's views unchanged. The top was placed and routed
globally with the flow of eb77c0d and three iterations on three threads,
as runs 19 to 22 (``make -f flow/flow.mk LEVEL=cram_top WORK=... NUM_CORES=3
REPLICA_VIEWS=build/cram_replica ALLOC_VIEWS=<trial views> place top-groute
GROUTE_ITERATIONS=3``). Router report after three iterations::

  Layer   Resource   Demand   Usage   Overflow
  M4      727881     178419   24.51%  3
  M5      576840     206940   35.87%  33
  M6      647941      82267   12.70%  312
  M7     1494723     273893   18.32%  40
  Total                                388

By area (same gcell reader and zones as runs 18 to 22)::

  run                               r3 edge  return region  central ch.  other  total
  20  new lane and allocator pins   45       170            11           120    346
  23  east pins over the whole edge 103      78             99           114    394

M6 by 10 um square: (150, 200) 80, (160, 200) 61, (140, 200) 34,
(150, 100) 32, (160, 100) 30, (140, 220) 24. The return region clears as
expected (170 to 78, and none left in the rows of the old pin band), but
the demand moves to the rows just above ``u_replica3``'s north edge and
``u_replica1``'s north edge, where the east grant and write buses turn onto
the replicas' grant pins: the pins' spread hands the router shorter paths
into those rows instead of the band. The total is worse, so the allocator
was not rebuilt with spread pins; the cause that remains is the approach to
the replicas' north-edge grant windows, not the allocator's edge.

Rebuild on the opened abstracts: zero overflow
----------------------------------------------

The top was rebuilt inside ``make`` (flow of f042992, twelve threads) on
the partitions' views written by the new ``flow/common/abstract.tcl``,
which opens every partition pin on its own layer, and with the reset trunk
(``runs/cram_top_route.rst``). Its route stage's global route reached zero
overflow after 17 of the 30 allowed iterations (5 min 58 s)::

  Layer   Resource   Demand    Usage    Overflow
  M2       639686    166768    26.07%   0
  M3       775926    286636    36.94%   0
  M4       694554    204148    29.39%   0
  M5       584280    213847    36.60%   0
  M6       614165     79570    12.96%   0
  M7      1494723    276897    18.52%   0
  Total   4803334   1227866    25.56%   0

The 240 of the rebuild before (134 of it on M6 above ``u_replica3``'s north
edge, 102 in the return region) are gone with no change to the
allocator's pins or the return register. Both hot spots lay in gcells
along partition edges, where every pin and the rows beside it were
covered by the abstract's M4 and M6 obstructions, so the router counted
almost no capacity there for the nets that drop onto the pins. With the
openings, the same nets find their tracks. Which share the reset trunk
has in it was not separated (it moves 5 buffers on one net). The
congestion map of a trial global route of the same placed database (``make
-f flow/flow.mk LEVEL=cram_top top-groute GROUTE_ITERATIONS=30``, also zero
overflow, after 2 min 20 s):

.. image:: img/cram_top_groute_f042992.png
