Ranger-CRAM plan
================

Ranger-CRAM is the constant RAM of one shader core. It holds the 8 KB
constant buffer in four full replicas, so that up to eight 128-bit lines can
be read in one cycle, and returns 32 lanes of 32-bit words to the operand
collector. Each replica keeps the even lines in one single-port SRAM and the
odd lines in another, and the allocator resolves the conflicts for the eight
read slots before the access, as in the banked multiport memories of the
Hierarchical Multi-port Memory Architecture (HMA) paper, section 2, and of
Bank-Type Multiport Register File for Highly-Parallel Processors, section 2.1.
The grant rule gives the slots of a parity to the lowest leader lanes, a fixed
priority like the port hierarchy in the HMA paper, section 3.

The block is built for ASAP7 at 1.0 GHz. What is seen at the ports, the
grant rule, ordering, resets and the ring protocol are specified in
``doc/interface.rst``. This document gives the implementation, the floorplan
and clocking, and derives the main sizes and margins.

Levels
------

The design has three levels. The two partitions are hardened on their own and
placed in the top as blocks.

================ ================================ ================================================ =============
level            instances                        contents                                         routed cells
================ ================================ ================================================ =============
``cram_alloc``   ``u_alloc``                      request capture and line compare, warp queue     28,854
                                                  (``WARP_QUEUE_DEPTH`` 2), grant stages 1 and 2,
                                                  update queue (4 entries), update issue, status
                                                  events, spare ports
``cram_replica`` ``u_replica0`` to ``u_replica3`` grant capture, two read slots with clock gates,  12,932 each
                                                  two SRAM wrappers, write port, lane crossbar,
                                                  lane bus register, spare ports
``cram_top``     top                              port buffers, lane merge, return register, ring  12,582
                                                  node, spare-port ties, clock root
================ ================================ ================================================ =============

The first estimates were 22,000 cells for the allocator, 19,000 for each
replica and 11,000 for the top, about 109,000 in all. The routed counts are
those of the first full pass, and Cell counts at first synthesis compares
the two.

Every SRAM is ``fakeram_256x128`` of the ASAP7 platform (256 words of 128
bits, one port, pins on its left edge on M4, 16.72 x 84.0 um). In every
replica ``u_sram_even`` holds the even lines and ``u_sram_odd`` the odd lines,
and the SRAM row is ``idx[10:3]``. The SRAM Liberty view is typical only, so
every figure below that depends on SRAM timing or power is an estimate.
SRAMs, clock gates and synchronizers are used only through their wrappers.

Data flow
---------

A request enters ``u_alloc`` on its north edge. In the accepting cycle the
line fields ``idx[10:2]`` of all 32 lanes are compared, and the request is
written into a warp-queue entry with the lower triangle of the 32 x 32
line-equality matrix (496 bits). The two grant stages turn the entry's
remaining mask into one pass, which leaves the allocator as the grant buses.
The west buses serve ``u_replica0`` and ``u_replica2``, and the east buses
serve ``u_replica1`` and ``u_replica3``.

Each replica captures its two slot rows, its lane selects and the word index
of every lane, reads its two SRAMs, selects each lane's word, and registers a
1,024-bit lane bus in which every lane that no slot of this replica serves is
zero. The top ORs the four lane buses in the spine and registers the return
beat with the mask and tag that ``u_alloc`` sends on ``beat_*``. Because an
idle slot always yields zero lanes, the merge needs no select.

An update enters ``u_alloc`` on its west edge, waits in the update queue, and
is issued in a grant stage 2 on the ``wr_*`` buses. Each replica writes it into
the SRAM of its parity through the same pipeline as a read.

The ring node sits in the south strip. It forwards ring flits, holds the
control register, and keeps a ring-side copy of the core status that the
allocator's ``stat_*`` pulses and the return valid feed.

Pipeline
--------

Edge ``En`` is n cycles after the accepting edge E0. Stage 1 is registered at
E1 when the other queued warp does not hold stage 1 then, and one edge later
otherwise. Every later edge then moves by one as well.

==== ========== ===================================================================
edge level      registered
==== ========== ===================================================================
E0   alloc      warp-queue entry: ``req_index``, ``req_mask`` (as the remaining mask),
                ``req_tag``, line-equality matrix, older-update count
E1   alloc      stage 1: leader vector, rank of each leader within its parity,
                per-parity flags (has leaders, all lines fit in one pass)
E2   alloc      stage 2: ``gnt_*`` and ``wr_*`` at the output ports, new remaining
                mask, beat mask and tag, update decision for the next cycle
E3   replica    ``gnt_*`` and ``wr_*`` captured at the input ports
E4   replica    SRAM address and write data (inside the SRAM), lane selects and word
                indices delayed to match the SRAM output
E5   replica,   ``lane_data`` at the replica's output ports, ``beat_*`` at the
     alloc      allocator's output ports
E6   top        ``ret_valid``, ``ret_data``, ``ret_mask``, ``ret_tag``
==== ========== ===================================================================

Every partition output but ``req_ready`` and ``upd_ready`` is driven directly
from a register, and no partition input reaches an output without a register
between them. The timing between levels is set by wire and buffer delay only
(see Port budgets).

Grant stages
------------

The grant rule of ``doc/interface.rst`` is built in two registered stages.

Stage 1 reads the entry of the warp that it serves. A lane ``i`` is a leader
when it is in the remaining mask and no remaining lane ``j < i`` has the same
line, which the stored matrix gives without a new compare. The rank of each
leader is the number of leaders of its parity below it, counted up to four.
The stage also registers, for each parity, whether the warp has leaders of
that parity and whether they number four or fewer.

Stage 2 grants the leaders of rank 0 to 3 of each parity, except in the
parity that an issuing update takes. Slot ``k`` of parity ``p`` receives the row
``idx[10:3]`` of the leader of rank ``k``. A lane is served by that slot when
its own leader, the lowest remaining lane on its line, is the granted leader,
and this gives the lane selects. The served lanes are cleared from the
remaining mask, which is written back into the entry. A warp whose new
remaining mask is empty retires, and its entry is free on the same edge.

The loop from the remaining mask through leaders, ranks and grants back to
the remaining mask is too deep for one cycle at the slow corner, so it has two
registers in it. The two queued warps alternate between the stages, and each
warp's loop therefore takes two cycles while one pass completes in every
cycle. A lone warp gets a pass every other cycle.

``req_ready`` is formed from registers only. It is high while an entry is
free, or while the warp now in stage 2 retires on the coming edge. The warp
retires when its stage-1 flags say that all its remaining lines fit in one
pass and the registered update decision takes no parity on which it has
leaders. A request is thus taken on the edge that frees an entry, which gives
one request and one pass per cycle at a depth of two. A depth of three or
four raises no throughput and lets a warp wait behind two long warps past the
latency limit (13 and 16 cycles in the testbench's replay run,
``runs/warp_queue_depth.rst``), so the depth stays at two.

A warp with an empty lane mask has no leaders, so its lines fit in one pass.
It gets one pass that grants nothing and returns a beat with ``ret_mask``
zero.

Updates and ordering
--------------------

The update queue has four entries and a registered occupancy count. The
update decision for the next cycle is a register. It is set when the queue
holds an update after the current issue and acceptance are counted, and
``ctl_update_hold`` is low. In the next cycle the head update is issued in
stage 2, takes the four slots of its parity, and is registered on ``wr_*``
with its line and data. The replicas write it two edges later. ``upd_ready``
is high while the queue has a free entry or the registered decision issues
the head, and is likewise formed from registers only. These two ready
outputs are the only partition outputs with logic after their registers.

Each warp-queue entry records how many queued updates are older than the warp
(0 to 4). An update taken on the same edge as the request counts as older.
The count falls by one on every issue edge, and a warp enters stage 1 only
when its count is zero. An older update is therefore written into the SRAMs
at least two edges before the warp's first read, and the ordering rules of
``doc/interface.rst`` follow.

The hold gate and the B0 Change 1 logic both sit in front of the decision
register, so neither adds a path into the grant loop. The grant loop sees the
update only as the registered decision and the registered head parity. Since
a warp enters stage 1 only with no older update queued, the warp in stage 1 is
always older than the head update. The B0 condition therefore reduces to a
valid warp in stage 1 and an occupancy below three after the current issue
and acceptance.

Ring node
---------

The ring node is in the top and has a ring side on ``ring_clk`` and a core
side on ``clk``. A flit on ``ring_in_*`` is decoded without a register and
leaves through one register stage on ``ring_out_*``. A read or write whose hop
count is zero is answered in its own slot with a reply, so the node needs no
queue and the ring needs no flow control.

The control register ``CTRL`` is on the ring side. Each of its three bits
reaches the core domain through its own two-stage synchronizer in the node.
The core-side synchronizers take no reset, so that a control bit set before a
core reset still holds after it.

The counters and sticky bits are on the core side, fed by the allocator's
``stat_*`` pulses and ``spare_out`` bits and by a copy of ``ret_valid``. A
request and acknowledge handshake copies them continuously into a ring-side
copy, from which reads are answered at once. The ring side toggles the
request. When the synchronized request changes, the core side captures a
snapshot and toggles the acknowledge to match. When the synchronized
acknowledge matches the request, the ring side loads its copy from the
snapshot and toggles the request again. The snapshot is stable while it is
loaded, so its bits cross without synchronizers. The request synchronizer
and the acknowledge take no core reset, so a core reset can never change the
snapshot under a load. The ring side also synchronizes ``rst_n``, and while it
sees the core in reset it holds the copy at zero with ``CORE_RESET`` set,
during a ring reset as well.

======================================== =================== ========================================
crossing                                 direction           method
======================================== =================== ========================================
``GATE_ON``, ``UPDATE_HOLD``,            ring to core        two-stage synchronizer per bit
``STATUS_CLEAR``
copy request                             ring to core        two-stage synchronizer
copy acknowledge                         core to ring        two-stage synchronizer
status snapshot (103 bits)               core to ring        held by the handshake, no synchronizer
core reset (``rst_n``)                   core to ring        two-stage synchronizer
======================================== =================== ========================================

These are the only crossings in the design. Every path between the two
clocks is constrained to a maximum delay of one core period without clock
latency, and its hold check is a false path, because every such path passes
one of these synchronizers or the handshake. The limit keeps the skew of the
snapshot bits far below the ring cycles for which the handshake holds them.

Clocks, resets and modes
------------------------

============ ============ ====================== ==================================
clock        port         period                 registers
============ ============ ====================== ==================================
``clk``      ``clk``      1.0 ns ``func``,       all but the ring side of the ring
                          10.0 ns ``shift``      node
``ring_clk`` ``ring_clk`` 10.0 ns in both modes  ring side of the ring node
============ ============ ====================== ==================================

ASAP7 scan flip-flops have no asynchronous reset, so every register resets
synchronously, and ``rst_n`` must reach every register that it resets within
one cycle. ``req_ready``, ``upd_ready`` and ``ret_valid`` are low from the first
edge that samples it low. The replicas' valids and selects reset on that
edge, so the lane buses are zero from the second edge and ``ret_data`` from
the third, and the return data register needs no reset of its own.
``ring_rst_n`` is used directly on the ring side.

Every register is a scan flip-flop ``SDFHx1`` to ``SDFHx4``, whose only output
is QN, so the chains invert. The platform's default list of cells not to use
contains ``SDF*`` and ``ICG*``, so the flow must take both out of it. Chains
stay within one clock, are stitched by placement and hold at most 200
flip-flops. The top's chain 73 holds the ring side of the ring node on
``ring_clk``, its chains 64 to 72 are on ``clk``, and in ``shift`` both clocks
run at 100 MHz. The top's order runs a serpentine through 5 um bands over
the replica rows, then over the return region and the port strip, and
last down the west strip, so that no chain net crosses ``u_alloc``, over
which the top has no horizontal track.

The scan ports sit in the south strip, about 250 um from the allocator and
from the return register. A chain that ended there would reach its port too
late for the port budget in ``func``, so each allocator chain and each top
chain on ``clk`` ends on a top flip-flop in the south strip, the one nearest
its port. An allocator chain leaves its level there, so a lockup latch
(``DLLx1``, transparent while ``clk`` is low) beside the allocator holds its
last bit until after the next rising edge, whatever the skew between the two
levels' leaves. The replicas' chains end within about 110 um of their ports
and keep their own.

Each read slot has one integrated clock gate ``ICGx*`` in its wrapper, with
its test enable on ``scan_en``. The gate is open while the slot has a read or
a write in capture or in the SRAM stage, or while ``GATE_ON`` is set. It stops
the SRAM clock and the slot's row register. Slot valids and lane selects stay
on the free-running clock, so an idle slot can never drive stale data into
the merge.

Floorplan
---------

The partition sizes follow from the first synthesis at the starting
utilization (Sizes and margins). Utilization is standard cells and macros
over the core area, as ``initialize_floorplan -utilization`` computes it.
The die is 247.21 x 297.0 um with its origin at the south-west corner. Its
core stands 1.08 um inside every edge, as the partitions' cores do, so that
rails, stripes and their via stacks keep clear of the port pins, and the
partitions stand 1.08 um in from the west and east edges.

========================= =========== ============= ================================================
area                      x (um)      y (um)        contents
========================= =========== ============= ================================================
south strip (top)         0-247.21    0-9.98        ``clk`` entry and trunk, ring node, port buffers
                                                    of ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
``u_replica0``            1.08-101.08 9.98-103.40   replica, R0
``u_replica1``            146.13-246  9.98-103.40   replica, MY
central channel (top)     0-247.21    103.40-113.42 drops of ``gnt_*`` and ``wr_*`` onto replica
                                                    pins, no cells outside the spine
``u_replica2``            1.08-101.08 113.42-206.84 replica, MX
``u_replica3``            146.13-246  113.42-206.84 replica, R180
spine (top)               101.08-     9.98-206.84   lane merge, clock trunk, scan, status and reset
                          146.13                    nets
plain channel             0-111.08    206.84-210.80 pin access to the allocator's south edge,
                                                    no cells
west strip (top)          0-11.08     210.80-286.94 port buffers of ``upd_*``
``u_alloc``               11.08-      210.80-286.94 allocator, R0
                          111.08
port strip (top)          0-111.08    286.94-297.0  port buffers of ``req_*``
return region (top)       111.08-     206.84-297.0  end of the merge, return register, output
                          247.21                    buffers of ``ret_*``
========================= =========== ============= ================================================

Top-level cells sit only in the top's own areas. Every top port has a strip
of at most 10 um behind it for its buffer, and no top port lands on a
partition pin. The spine holds the merge cells and is a top area, not a plain
channel. The central channel (10 um) and the plain channel under the
allocator (4 um) are within the 12 um limit for channels between partitions.

In its own frame (R0) a replica has its two SRAMs side by side at its west
edge, both mirrored (MY) so that their pins face east toward the logic, and
vertically centered. ``u_sram_even`` is the outer one. A channel of 10 um
between them takes the pins of ``u_sram_even`` and their hold buffers, and
their wires cross ``u_sram_odd`` on M5 and M6, since an SRAM blocks only M1
to M4. The lane bus leaves on the east edge, which faces the spine in every
orientation. The grant and write inputs are on the north edge between x = 11
and 94 um, which faces the central channel in every orientation, and lie
under the M7 tracks of the grant buses. The control,
scan and spare pins follow them toward the north-east corner, where the clock
pin is, and that corner lands next to the die center in every orientation.

The lane merge is built along the spine in two levels, each a module of its
own so that hierarchical synthesis keeps it. Lane bit b of ``u_replica0``
and ``u_replica1`` meets across the spine at the lower row
(``u_merge_lower``), and the upper row ORs its two buses with that result
(``u_merge_upper``), so one net per bit runs up the spine between the rows
and into the return region. A flat four-input merge sent two nets per bit
across the spine and overflowed it (``runs/cram_top_place.rst``). Left to
the placer, both levels gathered in a band against the spine's east side,
so the upper row's bits ran along the spine to reach them; the placement
hook therefore sets each merge cell at the height of its bit's pins, the
lower and upper cell of a bit in one of 43 columns 1 um apart, which took
the spine's overflow in the trial route from about 3,450 to 43
(``runs/cram_top_groute.rst``).

The grant and update buses stay out of the spine and the central channel. The
west buses leave the allocator's south edge into the plain channel and run
down M7 over ``u_replica2``. The east buses leave its east edge, cross the
return region and run down M7 over ``u_replica3``. Both drop in the central
channel onto the input pins of the upper and lower replica, which lie
directly across the channel from each other. Global wires over the banks
follow the L-type floorplan of Bank-Type Multiport Register File for
Highly-Parallel Processors, section 4, and the HMA paper, section 3.

================ ======= ============================================
level            layers  pins
================ ======= ============================================
``cram_replica`` M1-M6   lane edge on M4, channel edge on M5
``cram_alloc``   M1-M6   north and south edges on M5, east and west
                         edges on M4 and M6 (the allocator is never
                         mirrored)
``cram_top``     M1-M7   north and south on M5, west on M4, and over a
                         partition only M7 (vertical)
================ ======= ============================================

M8 and M9 carry power only. The pin counts of every edge are in Sizes and
margins.

Clock tree
----------

``clk`` enters at the south-west corner from the shader clock spine. One trunk
runs east along the south strip and up the spine to the die center, where the
four replica clock pins lie within about 30 um of the center. From the center
the trunk continues up the spine to the allocator's clock pin at the
south-east corner of ``u_alloc`` and into the return region. Each partition
builds its own tree from its clock pin, and the top balances the partitions'
different insertion delays on its branches.

Every register of the die has one arrival target at SS, 530 ps from the
``clk`` port. A partition's registers follow its clock pin by the insertion
of its tree, which the partition's routed view gives as its clock-tree path
(about 215 ps in the replica and 225 ps in the allocator), so the top drives
each partition pin at the target minus that insertion, about 305 to 315 ps.
The top's own leaves (return register, ring node, chain tails, lockup
latches and spare flip-flops) are lifted to the target. After the tree is
built, the top adds delay buffers in front of the root of its register
tree, each leaf's driver and each partition pin until every group lies
within 10 ps of the target (``flow/cram_top/cts_budget.tcl``), since the
tree builder alone left its leaves about 120 ps apart and the partitions'
registers about 150 ps after the top's. The partitions' own spread, about
55 ps, then sets most of the skew, and their latest registers stay about
40 ps under the 595 ps limit. Spare flip-flops are ordinary sinks of each
level's tree builder, so every spare keeps the leaf that A0 gives it. In
the top the builder's sink clusters are at most 30 um across, since the
spares in its empty strips otherwise shared leaves whose drivers stood up
to 65 um away. A group whose registers share their driver with further
stages of the tree gets a buffer of its own before its delay. The delay
buffers stand beside the pin that they delay, a partition's clock pin or a
leaf driver's input, so that the long wire up to them keeps the tree's
strong driver: placed beside the upstream driver instead, the last BUFx2
drove the wire to a leaf's BUFx24, and after routing the return register's
leaves came 59 ps after the target (flat skew 103.7 ps at d2ef258).

The limits are 595 ps of insertion delay and 100 ps of skew over all
partitions, both measured flat from the ``clk`` port. The longest wire from
the port runs to the far corner of the return region (about 541 um), not to
a replica.

================================== ===========================
sink                               wire from the ``clk`` port
================================== ===========================
die center                         about 235 um
replica clock pins                 about 265 um
ring node (south strip)            at most 245 um
allocator clock pin                about 355 um
far corner of any replica          about 460 um
far corner of ``u_alloc``          about 500 um
far corner of the return region    about 541 um
================================== ===========================

Lengths are Manhattan distances along the planned route. Because the trunk
reaches the replicas at the center, the far corners of all four replicas lie
at the same distance. ``ring_clk`` enters on the south edge next to the ring
node and has a small tree of its own, which is not balanced against ``clk``.

Power grid
----------

Each partition has M1 and M2 rails along its rows and M5 and M6 straps, and
its supply pins are its M6 straps. The SRAM supply stripes on M4 are joined
by the partition's M5 straps. The top grid runs M8 and M9 straps over the
whole die. Over a partition a 0.288 um M7 strap runs under the middle of
each M9 strap and joins the M8 straps above and the partition's M6 pins
below, so that the supply takes about 7% of the M7 tracks that the grant
and update buses cross the partitions on. A stack from M9 straight down to
each M6 pin took the M9 strap's full 1.6 um of M7, about 30%. In the top's
own areas the cells have M1 and M2 rails and M5 straps, and M5 joins M8
directly, so that M6 and M7 stay free for the lane buses in the spine.
Supply enters on M9 at the points of the chip grid.

The static drop limit of 3% per rail is shared between the levels, because
the drops add. The top keeps 2.0%, measured from the M9 supply points to the
partitions' M6 pins and the top's own cell rails, and each partition keeps
1.0% from its M6 pins to its cell rails.

Spare cells
-----------

A spare cluster is one NAND2x1, one NOR2x1, one INVx1, one AO22x1 with an
INVx1 as a multiplexer (the kit has no mux cell), one TIELOx1 and one SDFHx1.
Logic inputs are tied low. The flip-flop has only its D input tied, is an
ordinary sink of its level's clock tree builder, and is stitched into its
local chain, so that a flip-flop taken into use by B0 is still scanned and
keeps the leaf that A0 gives it. Clusters are added after global placement
and before clock tree synthesis, at about 2% of the cell area of each level
and so that a whole cluster lies within 15 um of every point of the level's
rows.

Each partition has four ``spare_in`` ports, tied low at the top, and four
``spare_out`` ports. In A0 each ``spare_out`` is driven by a spare flip-flop at
the port with its D input tied low. The top therefore times and buffers the
route from the allocator's spare outputs to ``STATUS`` bits 7:4 in A0, and B0
rewires only the D input.

Sizes and margins
-----------------

Areas
~~~~~

The first plan estimated 0.10 um\ :sup:`2` a cell. The first synthesis
gave 0.127 um\ :sup:`2` a cell in the replica and 0.133 um\ :sup:`2` in the
allocator, where the compare matrix and the rank logic are wide gates, and
the partitions were sized from it. An SRAM is 16.72 x 84.0 = 1,404.5
um\ :sup:`2`, so two take 2,809 um\ :sup:`2`.

================ ======== =========== =========== ============== ================ ===========
level            cells    cells (um2) SRAM (um2)  size (um)      core (um)        with scan
================ ======== =========== =========== ============== ================ ===========
``cram_replica`` 10,256   1,305       2,809       100 x 93.42    97.84 x 91.26    48%
``cram_alloc``   26,256   3,497       none        100 x 76.14    97.84 x 74.06    52%
================ ======== =========== =========== ============== ================ ===========

Utilization is taken over the core, 1.08 um inside the boundary, with the
scan flip-flops that replace the synthesized ones (about 7% larger). At the
first plan's 100 x 42 um the allocator would have started at about 96%.

The die height is 9.98 + 93.42 + 10.02 + 93.42 + 3.96 + 76.14 + 10.06 =
297.0 um (strip, replica, channel, replica, plain channel, allocator, port
strip, on the row grid), and its width is 1.08 + 100 + 45.05 + 100 + 1.08 =
247.21 um on the site grid, 73,422 um\ :sup:`2` in all, within the
75,240 um\ :sup:`2` that both plain channels at their 12 um limit would give.

Pins
~~~~

Pin counts come from the port tables of ``doc/interface.rst``. Edges of a
partition are named in its own frame (R0), and positions along an edge are
measured from its west or south end.

================ ================================ =========================================== =====
level, edge      position                         ports                                       pins
================ ================================ =========================================== =====
top, north       x 0-110, over the port strip     ``req_*``                                   392
top, north       x 110-245, over the return       ``ret_*``                                   1,063
                 region
top, west        y 211-287, at the west strip     ``upd_*``                                   139
top, south       x 1-2                            ``clk``                                     1
top, south       x 123, foot of the spine         ``rst_n``                                   1
top, south       x 102-143, foot of the spine     ``ring_*``                                  100
top, south       either side of the spine         ``scan_*``                                  149
alloc, north     whole edge                       ``req_*``                                   392
alloc, west      whole edge                       ``upd_*``                                   139
alloc, south     x 1-84, over ``u_replica2``      ``gnt_*``, ``wr_*`` of replicas 0 and 2     366
alloc, south     x 86-99                          clock, reset, ``ctl_update_hold``, scan,    60
                                                  spare
alloc, east      whole edge                       ``gnt_*``, ``wr_*`` of replicas 1 and 3,    410
                                                  ``beat_*``, ``stat_*``
replica, east    whole edge                       ``lane_data``                               1,024
replica, north   x 11-94                          ``gnt_*``, ``wr_*``                         284
replica, north   x 94.5-99                        clock, reset, ``ctl_gate_on``, scan, spare  32
================ ================================ =========================================== =====

The top has 1,845 pins, the allocator 1,367 and each replica 1,340. The
allocator stands 10 um east of the west replicas, so its south pins at x = 1
to 84 lie directly above the replicas' north pins at x = 11 to 94. Each of
the replica's 284 grant and write pins has a slot of its own, 0.29 um wide.
The 82 per-replica slots (grant valid, row and select) are spread evenly
among the 202 shared ones (write valid, address, data and word enables),
one in about every 3.5 slots. The allocator puts a bit that both west
replicas share in the same slot, and the two replicas' copies of a
per-replica bit side by side in its two halves, so every bit drops straight
down and the 366 west-pair nets run at about 4.4 per um over the whole
window. With the per-replica slots grouped at one end, the 64 select slots
put 128 nets into about 18.7 um of M7 (6.8 per um), more than the free
tracks between the supply stacks hold (Routing capacity). Packed into
50 um, as first planned, the pins did not fit either
(``runs/cram_top_place.rst``). The densest edges have room:

* The return part of the top's north edge carries 7.9 pins per um against
  20.8 M5 tracks per um (38%).
* The replica's lane edge carries its 1,024 pins on M4 alone, two on every
  three tracks over 73.7 um centred on the edge (13.9 pins per um against
  20.8 tracks, 67%). The facing replica's bits arrive on the same tracks,
  so each track in the band carries two lane nets across the spine, one
  from each side to its merge cell, and the third track is left to the via
  stacks of the merge cells' vertical nets and to the top's own wires. With
  the pins first placed on every track over 49 um (the pin placer's
  densest group), the lanes took the spine's M4 whole along the band, and
  the top's router reached lane pins from over the partition
  (``runs/cram_top_route.rst``). M4 and M6 pins can't both stay on the
  top's tracks in a mirrored copy, since no offset is congruent to 0.024 um
  modulo 0.048 um (M4) and to 0.032 um modulo 0.064 um (M6) at once.
* The allocator's 410 east pins stand at least three tracks apart on M4 and
  M6, at most a third of either layer's tracks in any stretch of the edge.
  Placed one track apart, they filled every M6 track of a few gcell rows,
  along which the east buses leave into the return region, and the top's
  global route overflowed there.
* The allocator's west-pair pins take 7.3 of the 20.8 M5 tracks per um (35%),
  and the replica's control pins 8.9 (43%).

A partition's signal pins are 0.8 um long, inside its 1.08 um margin. Along
each pin edge the outer 0.6 um of the margin holds none of the partition's
own wires on the layers beside the pin layer (M4 and M6 beside M5 pins, M3
and M5 beside M4 and M6 pins), except within 2 um of the clock pin, and the
partition's abstract leaves the whole margin unobstructed on every layer:
its obstruction covers the core, and the partition's own shapes in the
margin (the wires that reach its pins, the rail and strap ends at the
core's edge) stand in it as obstructions of their own size, except a pin's
own wire within the pin's opening. The top can then reach a pin from the
side or from above, and route along the partition's edge, against the
partition's real geometry there. An abstract that opened only the bands and
the pins left the top's last router violations on the allocator's
obstruction: M6 via landings above its M4 pins, where its M6 pins keep M6
in use, and M3 wires at its south-east corner, outside every band.

Routing capacity
~~~~~~~~~~~~~~~~

Track pitches come from the ASAP7 technology LEF and the platform's track
definitions.

===== ========= ============= ==============
layer direction pitch (um)    tracks per um
===== ========= ============= ==============
M2    horiz.    0.036         27.8
M3    vertical  0.036         27.8
M4    horiz.    0.048         20.8
M5    vertical  0.048         20.8
M6    horiz.    0.064         15.6
M7    vertical  0.064         15.6
===== ========= ============= ==============

Vertical routing in a top area (M3, M5, M7) offers 64.2 tracks per um, and
horizontal routing (M2, M4, M6) the same. At a layer adjustment of 0.5, the
flow's default, 32.1 tracks per um remain in each direction. The ASAP7
platform's own global-route script reduces capacity by 0.25 only, so the
top's flow sets 0.5 explicitly for the route on the abstracts.

======================================= ============ ============== =======
cut                                     nets         usable tracks  load
======================================= ============ ============== =======
spine below the return region (45 um)   1,100        1,444          76%
spine at the central channel (45 um)    1,150        1,444          80%
central channel along x (10 um)         none planned 321            none
M7 over ``u_replica2`` (83 um window)   366          457            80%
return region across x = 145 (56 um)    about 1,150  1,798          64%
======================================= ============ ============== =======

Over a partition, M7 loses about 1.6 um in every 5.4 um to the supply
stacks from M9 down to the partition's M6 pins, which leaves about 11 of
its 15.6 tracks per um, 5.5 at the 0.5 adjustment. The 366 west-pair nets
over the 83 um pin window then fill 80% of M7; a group of 128 select nets in
18.7 um would need 124%. The narrow M7 straps of the partition grid take
about 7% of M7 over a partition instead of the stacks' 30%.

The global router sees less than this unless it is told otherwise: it
halves a layer's capacity over a macro's obstruction on the layer below
when the layer's default via is wider than 0.8 of its pitch (a "transition
layer"; VIA78 is 0.054 um on M7 against a 0.064 um pitch), which left M7 3
of its 9 tracks a gcell over every partition. The top has no via onto the
partitions' obstructed M6, so ``flow/cram_top/fastroute.tcl`` leaves M7 out
of that rule (``runs/cram_top_groute.rst``, run 13).

The spine cut below the return region carries the 1,024 merged bits and 76
other nets: the allocator's 48 scan nets, 12 ends of the top chains in the
return region, 10 status, control and spare nets, ``scan_en`` and ``rst_n`` to
the allocator and to the return region, the clock and the ``ret_valid`` copy
for the ring node. At the central channel the spine also carries the 46
control and scan nets of ``u_replica2`` and ``u_replica3``. Routing the 1,100
nets needs 34.3 um, and the spine is 45 um wide to leave rows for the merge
cells (about 3,100 OR2 cells). Each replica's lane bus enters the spine
sideways on 98 um of horizontal tracks (3,146 usable), which it fills to 33%.

The central channel no longer carries the grant buses along its length. The
buses only cross it, at 3.7 nets per um, and no net is planned along it. In
the return region the 366 east bus nets and about 790 merged bits bound for
the ``ret_*`` pins east of the spine cross x = 145 from west to east, which
makes it the busiest area after the spine. This figure assumes that the
return registers sit under their pins. The top-level global route on the
partitions' abstracts gives the measured overflow of all these cuts before
the partition sizes are frozen.

The return register stands in a fence between ``u_alloc`` and
``u_replica3`` above the spine's top. Left to global placement, it packed
against the fence's east side, so every merged bit ran up the spine's east
edge and the overflow stepped onto ``u_replica3``'s M6 and M7. The
placement hook therefore sets each ``return_data`` flip-flop in the column
of the upper merge cell that drives it, scaled onto the fence's width, and
spreads each column over the fence's height, clear of the band where the
allocator's east pins fill every M6 track (``runs/cram_top_groute.rst``,
runs 16 to 18). The output side, clk-to-output into the 450 ps port
budget, takes the longer wires to the ports.

Grant and update wires
~~~~~~~~~~~~~~~~~~~~~~

The technology LEF gives no resistance or capacitance for M7, so the figures
use the platform's layer RC table, which gives 12.53 Ohm and 0.147 fF per um.
A 100 um run of M7 has 1.25 kOhm and 14.7 fF, and its own delay (RC/2) is
about 9 ps. Each
net is driven by an E2 register in the allocator and sees the run, the drop
and one or two replica inputs. This is well within the 46 fF output limit of
an ``SDFHx1`` at SS, so the runs need no buffer, and the whole cycle from E2
to E3 is left for them.

Scan chains
~~~~~~~~~~~

Flip-flop counts are estimated from the register widths, with spare
flip-flops included.

=================== ====== ========= ============ ====
level               chains capacity  flip-flops   load
=================== ====== ========= ============ ====
``cram_alloc``      24     4,800     about 3,500  73%
``cram_replica``    10     2,000     about 1,500  75%
top, ``clk``        9      1,800     about 1,350  75%
top, ``ring_clk``   1      200       about 165    83%
=================== ====== ========= ============ ====

Each warp-queue entry holds about 920 flip-flops. A depth of three would
fill the allocator's chains to 92%, and a depth of four would need at least
27 chains instead of 24.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

======================================= ============================
step                                    edge
======================================= ============================
request accepted, line compare stored   E0
stage 1                                 E1, or E2 after alternation
stage 2, grant at the allocator ports   E2 or E3
grant at the replica inputs             E3 or E4
SRAM read                               E4 or E5
lane bus                                E5 or E6
return beat at ``ret_*``                E6 or E7
latency limit                           E10
======================================= ============================

The first beat is registered at E7 at the latest, which leaves three cycles
for a retiming stage if a top-level wire needs one.

A beat carries 32 lanes of 4 bytes, 128 B. With two single-pass warps queued
one beat leaves every cycle, 128 B per cycle or 128 GB/s at 1.0 GHz. A lone
warp gets a pass every other cycle. The sustained workload reads every SRAM
in every cycle, at 3.5 mW per SRAM from the power budget, which is 5.6 mA per
SRAM at 0.63 V (an estimate, since the SRAM model is typical only).

IR drop
~~~~~~~

============= ======= ===================
level         share   at 0.63 V
============= ======= ===================
top           2.0%    12.6 mV
partition     1.0%    6.3 mV
total         3.0%    18.9 mV
============= ======= ===================

Spare cell count
~~~~~~~~~~~~~~~~

In the partitions the 2% rule sets the count and the distance rule follows
from it. The top's rows are long strips and two wide areas (the spine and
the return region), so there the 15 um rule sets the count. A top cluster
stands in two rows within about 1.1 um of its centre, so a centre must lie
within 13.3 um of every point. In a strip of height h with one line of
clusters they may stand up to 2 x sqrt(13.3\ :sup:`2` - (h/2)\ :sup:`2`)
apart, 24.4 um in a strip of 8.9 um of rows, with one at each end of the
strip. A wide area gets as many lines across it as give the fewest clusters,
two in the spine and four in the return region.

================ =============== ========== ================================
level            2% of cells     clusters   spacing
================ =============== ========== ================================
``cram_replica`` 38 um2          51         about 11 um over the logic area
``cram_alloc``   44 um2          59         about 8 um
``cram_top``     22 um2          about 86   set by the 15 um rule
================ =============== ========== ================================

The top's clusters take about 4.9% of its cell area, where the area-based
count of about 67 would take 3.5%: the strips and the edges of the wide
areas waste part of each cluster's reach. The central channel and the plain
channel hold no top cells.

Port budgets
------------

Each partition is closed on its own against budgets at its ports, and
sign-off checks them with the skew at the port registers. A partition input's
budget is the source register's clock-to-output delay plus the wire and
buffer delay at the top. Where the source is outside the block, it is the top
port's input delay plus the top's buffer and wire delay. A partition output's
budget is the top's wire and buffer delay to the sink register plus that
register's setup time, and for an output that leaves the block, the top
port's output delay is added. All figures are taken at SS from the first top
placement, with the clock latencies of that placement.

Every partition output leaves a register, and each partition keeps 370 ps
of the 1,000 ps cycle for its own clock-to-output and output buffer, so
every partition output has an output delay of 600 ps (370 + 600 + 30 ps of
uncertainty). Budgets count from the mean clock arrival at the registers.

================ ============================ ================================================ ============
partition        ports                        derivation                                       budget (ps)
================ ============================ ================================================ ============
``cram_alloc``   ``req_*`` inputs             450 at the top port + 50 port buffer and strip   500
``cram_alloc``   ``upd_*`` inputs             400 at the top port + 50 port buffer and strip   450
``cram_alloc``   ``rst_n``                    400 at the top port + up to 200 of buffered      650
                                              wire from the south strip + 50 for the top's
                                              clock derates
``cram_alloc``   ``ctl_*``, ``scan_*``,       400 at the top port + up to 200 of buffered      600
                 ``spare_in``                 wire from the south strip
``cram_alloc``   every output but scan        1,000 - 370 kept - 30 uncertainty                600 out
``cram_alloc``   ``scan_out``                 550 at the top port + about 200 for 250 um to    750 out
                                              the south strip
``cram_replica`` ``gnt_*``, ``wr_*``          370 allocator register and buffer + 100 for      470
                                              100 um of M7 and the channel drop
``cram_replica`` ``rst_n``, ``ctl_gate_on``,  as for the allocator                             600
                 ``scan_*``, ``spare_in``
``cram_replica`` ``lane_data``                the spine merge (two OR levels) and up to         600 out
                                              200 um to the return register
================ ============================ ================================================ ============

The replica input check: 370 + 100 + 500 + 30 = 1,000 ps, where 500 ps is
what the replica keeps from its input pins to its registers. Minimum delays
are 0, so each partition repairs hold at its own ports. In ``shift`` every
partition port has 4,500 ps in and out, the top's 4 ns and 0.5 ns of top
wiring. The figures are derived from the floorplan and the first top
placement's wire lengths, and are checked against the flat timing once every
level is routed.

The tightest input is ``req_*``. After its input delay, what remains of the
cycle must cover the port buffer, a fan-out of 31 on each line field and a
9-bit compare.

``rst_n`` enters at the foot of the spine, among the ring ports. From there
the replicas' reset pins near the die center are about 105 um away and the
allocator's about 210 um, within the 200 ps of top wiring that their 600 ps
input budgets leave after the port's 400 ps, and the ring node stands
beside it. From the south-west corner, as first planned, the route to the
allocator was about 314 um (about 251 ps) and missed its budget, and from
the north edge the replicas' pins were about 200 um away, where a placement
read 323 ps of buffered wire to the east replicas.

The budgets count from the mean clock arrival in each partition's own run,
where the clock insertion is about 200 ps. At the top, ``rst_n`` is timed
from a register of another partition, and the derates (0.95 early, 1.05
late) then also act on the top's 330 ps of clock insertion in front of the
partition pins, which no partition run sees. Flat timing of the top rebuilt
at d2ef258 read -21.0 ps from ``rst_n`` into the allocator: 175 ps of top
wiring, within the 200 ps kept for it, but the capture clock 77 ps before
the launch reference, against 28 ps in the allocator alone. The allocator's
``rst_n`` budget is therefore 650 ps, 50 ps for those derates. No reset path
into a replica failed in that run.

Cell counts at first synthesis
------------------------------

The first synthesis of each level replaced the estimates of the levels
table, and the partition sizes were recomputed from it at the same
utilization. As placed and routed in the first full pass, the levels have
about 93,200 cells, against the first estimate of about 109,000. The
estimates were first figures only, so the measured counts are now the
planned size. The warp queue keeps its depth of 2, since a depth of 3 or 4
adds no throughput and breaks the latency limit (``runs/warp_queue_depth.rst``),
and no logic is added to reach the estimate. The specification caps each
level at twice its estimate.

================ ======== ====== =========== =========== ============
level            estimate cap    synthesized synthesized placed and
                                 cells       (um2)       routed cells
================ ======== ====== =========== =========== ============
``cram_alloc``   22,000   44,000 26,256      3,497       28,854
``cram_replica`` 19,000   38,000 10,256      1,305       12,932
four replicas    76,000          41,024      5,220       51,728
``cram_top``     11,000   22,000 6,027       778         12,582
total            109,000         73,307      9,495       93,164
================ ======== ====== =========== =========== ============

The synthesized figures are the flow's synthesis at the slow corner, LVT
only, before scan (commit 220ecda for the top, with its partitions as
black boxes, and b3e0652 for the partitions). The routed figures count
each level's own standard cells with scan flip-flops, spares, buffers and
repair, without tap and fill cells, in the first full pass's final
databases. The top's own logic is smaller than planned because its merge
is 1,024 OR cells and the port buffers come only with placement. The
replica is smaller because its crossbar reduces to one AND-OR level per
lane bit after the SRAM. A third warp-queue entry would add 3,484 cells to
the allocator at synthesis and a fourth 5,548 more, about 900 flip-flops
each.
