Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R10 come from that
review of the first plan, and S1 to S3 from a second reading of the fixed
plan. L1 to L9 are architecture changes that later runs and tests called
for. A review of L1 to L9, which worked from the requirements, the plan,
this table, the pending list and the top's run records, found C1 to C5. Every case was fixed in the plan (``doc/plan.rst``) or in the
specification (``doc/interface.rst``), and each names the test or run that
covers it. Bench runs are named by their plusargs of ``cram_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - With the line compare at E1, an entry is held from E0 to E3, so
       single-pass warps get passes on edges 3, 4, 6, 7, 9, 10. This gives
       85 B per cycle, or 64 B per cycle with ``req_ready`` registered late.
     - high
     - The compare runs in the accepting cycle and stage 1 starts at E1.
       ``req_ready`` follows the stage-1 flags and the next update decision,
       so a freed entry is written again on the edge that frees it. The depth
       stays at two, since three or four adds no throughput and lets a warp
       wait past the latency limit.
     - ``+test=workload`` (goal of 128 B per cycle), and a testbench
       assertion that a freed entry is refilled on the same edge when a
       request waits.
   * - R2
     - Replica 3's even slot serves lane 31 in one pass and is idle in the
       next. With its valid and selects behind the clock gate and the SRAM
       output held, lane 31 gets the stale word ORed in. One select bit per
       lane also cannot say that neither slot serves the lane.
     - medium
     - Two select bits per lane in every replica. Slot valids and lane
       selects run on the free-running clock, and the gate stops only the
       SRAM clock and the slot's row register.
     - ``+test=replay``, whose lines per parity drop from one pass to the
       next, on RTL and, in the partitions' sign-off gate simulation, on
       their final netlists (``runs/cram_replica_route.rst``).
   * - R3
     - A lone warp on even line 0 with an even update issued every other
       cycle on its stage-2 edges returns its first beat at E15, and starves
       while the stream lasts. A latency check on every warp flags this
       legal trace.
     - medium
     - The 10-cycle bound holds for a warp during which no update is queued
       or issued from its acceptance to its first beat. The starvation is
       stated in the specification. B0 does not bound it (see S3).
     - Latency check of every run, applied to exactly those warps, and
       ``+test=stream``, which checks that the warp completes once the
       stream pauses.
   * - R4
     - A0 ties ``spare_out`` inside ``u_alloc``, so the top never times or
       buffers the 200 um route to the ring node. In B0 a spare NAND2xp5
       (23 fF limit at SS) would drive about 35 fF with the top frozen.
     - high
     - Each ``spare_out`` is driven in A0 by a spare scan flip-flop at the
       port with its D input tied low. A0 times and buffers the route, and
       B0 rewires only that D input.
     - Timing of the route at the top. On the rebuild of f042992 before
       its ECO round (``runs/cram_top_route.rst``), ``u_alloc/spare_out[0]``
       to ``u_ring/spare_seen[0]`` through one BUFx3 of the top: setup
       +631.2 ps at SS (106.2 ps of slew and 15.7 fF at the pin) and
       +762.7 ps at FF, hold +170.3 ps at SS and +102.1 ps at FF. B0's RTL
       (``eco/b0/rtl.patch``) changes only the D input of ``u_spare`` bit
       0, and ``+test=b0`` reads its ``STATUS`` bit over the ring
       (``runs/b0_function.rst``); the B0 allocator is signed off (run 6
       of ``runs/b0_layout.rst``). The top in B0 ends in SIGNOFF PASS on
       the A0 top of cdcb8bb with the B0 allocator's views, which times
       this route at every corner (setup +5.3 ps and hold +9.0 ps at
       their worst elsewhere; ``runs/b0_layout.rst``, the top in B0),
       and so does the release run of 1.0 (setup +6.1 ps, hold +9.0 ps;
       ``runs/release_1_0.rst``).
   * - R5
     - Spare flip-flops with SE and SI tied are on no chain, so the pass
       counters that B0 builds from them leave the block without full scan.
     - medium
     - Only D is tied. Spare flip-flops are stitched into their local chains
       before the chains are ordered, and count toward the 200 limit.
     - Scan shift simulation (``scripts/scan_shift.sh``, ``runs/scan_shift.rst``),
       which counts the spare flip-flops on every chain: A0 routed
       netlists of every level (393 spares on chains at the top, with
       both partitions). B0 takes spare flip-flops of the allocator as
       pass counts (``runs/b0_function.rst``); the scan shift run of the
       B0 allocator's routed netlist (runs 5 to 8 of
       ``runs/b0_layout.rst``) passes with all 3,471 flip-flops on chains,
       its 108 spares among them. Release 1.0's own checks ran the A0
       scan shift of every level again, and B0's routed allocator of that
       build passes it too (``runs/release_1_0.rst``).
   * - R6
     - A request with ``req_mask`` zero finds no leader, needs no pass and
       returns no beat, so its tag never comes back.
     - medium
     - Such a request gets one pass that grants nothing and returns one beat
       with ``ret_mask`` zero (``doc/interface.rst``, Grant rule).
     - ``+test=replay``, which includes requests with an empty lane mask.
   * - R7
     - Updates always win stage 2, so the update queue never fills. With
       the final timing it holds at most one line while the hold is off
       (pipeline model, ``doc/models.rst``). Deeper entries, ``upd_ready``
       low and large older-update counts never occur, and coverage and
       mutants there cannot be reached.
     - medium
     - The ring control bit ``UPDATE_HOLD`` holds update issue in front of
       the decision register, where B0 Change 1 also goes. The older-update
       count spans 0 to 4.
     - ``+test=hold``, which fills the queue through the ring and checks
       back-pressure and ordering with four queued updates, and coverage of
       every queue entry.
   * - R8
     - The spine cut below the return region carries 1,024 lane bits, 384
       grant, 138 update and about 60 other nets, about 1,600 in all,
       against 1,156 tracks of a 36 um spine at the 0.5 adjustment.
     - high
     - The grant and update buses leave the spine. The spine is sized from
       its cut of about 1,100 nets and is 45 um wide with rows for the merge
       cells (``doc/plan.rst``, Routing capacity).
     - Top-level global route on the partitions' abstracts
       (``runs/cram_top_place.rst``, ``runs/cram_top_groute.rst``). With
       the two-level lane merge and the grant pins spread, the spine's cuts
       carry at most 1,342 nets against 1,445 tracks, but the spine still
       overflowed beside ``u_replica2``, where the lane merge sat against
       the spine's east side. With each merge cell at its bit's height
       (L9) the spine's overflow fell to 43 and its cuts carry at most
       1,478 nets of 1,875 tracks; the top's remaining overflow lies
       outside the spine (open, ``runs/cram_top_groute.rst``).
   * - R9
     - At x = 100 the central channel carries 362 nets against 320 tracks
       of a 10 um channel, and 385 tracks even at 12 um.
     - high
     - The buses run down M7 over ``u_replica2`` and ``u_replica3`` and only
       drop in the channel onto input pins placed under those tracks.
     - Top-level global route on the partitions' abstracts
       (``runs/cram_top_place.rst``): 832 drops and at most 73 of 320
       horizontal tracks used.
   * - R10
     - ``upd_*`` on the allocator's west edge and ``req_*`` over it leave
       the top only M7, with no horizontal layer and no room for the port
       buffer that sign-off wants at every switching port.
     - medium
     - Every top port has a top strip of at most 10 um behind it, and no
       port lands on a partition pin.
     - Floorplan check in CI (``scripts/check_floorplan``) and sign-off
       electrical check.
   * - S1
     - A ring read has no reply slot of its own. The ring has valid but no
       ready, so a reply sent after a handshake would need the output
       register while a forwarded flit holds it, and a second read while one
       is pending has no place.
     - high
     - A ring-side copy of the core status is refreshed continuously by the
       handshake. Every read or write is answered in its own slot with a
       reply that later nodes forward (``doc/interface.rst``, Ring).
     - ``+test=ring``, with back-to-back accesses while flits are forwarded
       in every cycle.
   * - S2
     - B0 Change 1 as first planned tests the warp in stage 2 when the
       decision is registered, but the decision applies to the next cycle,
       when that warp has left. A lone multi-pass warp then loses its even
       slots, and updates are held back in free cycles.
     - medium
     - The decision looks at the warp in stage 1, which holds stage 2 when
       the update issues, and at the queue occupancy after the current issue
       and acceptance (``doc/interface.rst``, Revision B0).
     - ``+test=b0`` of the B0 bench (``eco/b0/tb.patch``): a lone
       eight-pass warp keeps every pass with two younger even updates
       queued, a request behind them is served before it ends, and under a
       burst it loses a pass only after the third line is taken. The A0
       RTL and a decision on the warp in stage 2 both fail it
       (``runs/b0_function.rst``). The B0 runs of the Murphi models
       (``ordering_b0``, ``pipeline_b0``). The bench check of the whole
       B0 sign-offs runs the same case: ``cram_alloc_b0`` (run 8 of
       ``runs/b0_layout.rst``) and ``cram_top_b0`` (the top in B0), and
       the release runs of both (``runs/release_1_0.rst``).
   * - S3
     - Under a full-rate update stream of one parity the queue settles at
       three lines and updates keep priority, so B0 Change 1 does not bound
       the starvation that the plan said it would limit.
     - medium
     - The statement was corrected. ``doc/interface.rst`` says that such a
       stream blocks that parity in both revisions.
     - ``+test=stream`` in A0, and in the B0 bench, where the case of
       ``pipeline_b0_stream`` has the warp ahead of the updates keep its
       even slots and the two requests behind them wait until the stream
       pauses (``runs/b0_function.rst``); in the bench check of the whole
       B0 sign-offs of run 8 and of the top in B0
       (``runs/b0_layout.rst``), and in the release runs of both
       (``runs/release_1_0.rst``).
   * - L1
     - At 0.133 um\ :sup:`2` a cell, the synthesized allocator fills a
       100 x 42 um partition to about 96%.
     - high
     - The allocator is 100 x 76.14 um at 52% with scan, the replica
       100 x 93.42 um at 48%, and the die 245.05 x 297.0 um
       (``doc/plan.rst``, Areas).
     - ``runs/cram_alloc_place.rst``, and the floorplan check of
       utilization in CI.
   * - L2
     - A flat four-input lane merge sends two nets per bit across the spine
       at the central channel, 1,681 nets across the upper row against
       1,445 tracks.
     - high
     - Two-level merge: the lower row meets across the spine, and the upper
       row adds its two buses to that result, each level a module of its
       own.
     - ``runs/cram_top_place.rst`` (second run), and every bench run for
       the function.
   * - L3
     - A mirrored replica can't keep both its M4 and M6 lane pins on the
       top's tracks, and the macro placer refuses the upper-row copies.
     - medium
     - The lane pins are on M4 alone, two on every three tracks (first
       on every track, which filled the spine's M4 along the band, since
       the facing replica's bits share those tracks).
     - The floorplan check of pin sides and layers, the top's placement
       (``runs/cram_top_place.rst``), and global-route trial 19
       (``runs/cram_top_groute.rst``: the spine's M4 beside the pins at
       7.3 to 8.1 of 11.9 tracks, against 11.9 before).
   * - L4
     - Control synchronizers reset by ``rst_n`` drop ``UPDATE_HOLD`` for two
       cycles after a core reset, so an update taken right after the reset
       issues despite the hold.
     - medium
     - The synchronizers have no reset, and the control register's effect
       holds through a core reset (``doc/interface.rst``, Resets).
     - ``+test=core_reset``.
   * - L5
     - The allocator's scan outputs get the common 600 ps output budget,
       which leaves 50 ps of the top's cycle for their 250 um to the south
       strip: the top placed at -52.5 ps.
     - medium
     - The allocator keeps 220 ps for a scan output (750 ps output delay).
     - The top's placed timing (``runs/cram_top_place.rst``, third run:
       -29.1 ps, from -52.5 ps; the rest is open).
   * - L6
     - The pin constraint's grouping packed each replica's 284 grant and
       write pins into 13.6 um of an 83 um window, so the buses crowded
       sideways where the top has no horizontal layer (global route
       overflow 166,462).
     - high
     - Each pin has a slot of its own, spread evenly, and the allocator
       places the same bits in the same slots 10 um west.
     - The floorplan check's pin spread test (widest gap 0.53 um in the
       replica, 0.43 um in the allocator, against 1.17 and 0.91 um), and
       ``runs/cram_top_groute.rst``.
   * - L7
     - With M7 the top routing layer and M6 blocked by each partition, the
       global router closed M7 over the partitions, and the grant buses ran
       down the spine or over the partitions on blocked layers.
     - high
     - M8 stays in the global router's range at no capacity, and the bus
       layers keep more tracks; detailed routing stops at M7.
     - ``runs/cram_top_groute.rst``: overflow from 139,929 to about
       21,000 in three iterations.
   * - L8
     - The scan ports in the south strip lie about 250 um from the
       allocator's chains and the return register, and those scan outputs
       missed the func port budget by up to 69.8 ps at placement.
     - medium
     - Each allocator chain and each top chain on ``clk`` ends on a top
       flip-flop at the foot of the spine, the allocator's through a lockup
       latch, and those scan ports sit at the foot of the spine.
     - The top's placed timing (``runs/cram_top_route.rst``), the floorplan
       check's chain test and the scan shift simulation.
   * - L9
     - Left to the placer, both lane merge levels gathered in a band
       against the spine's east side, so each lane bit of the upper row ran
       along the spine before it was merged, and the spine overflowed by
       about 3,450 in the trial global route.
     - high
     - The placement hook sets each merge cell at the height of its bit's
       pins, the lower and upper cell of a bit in one of 43 columns, and
       the top's scan order keeps its chain nets off ``u_alloc``.
     - ``runs/cram_top_groute.rst``, runs 7 and 8: the spine's overflow
       from about 3,450 to 43, the whole route's from about 21,100 to
       10,696 in three iterations.
   * - C1
     - The slot order put the 64 select slots of each replica at one end of
       the 83 um pin window, and the allocator gives both west replicas'
       copies of a select bit one slot, so 128 nets ran in about 18.7 um of
       M7 over ``u_replica2``. The M6-to-M9 supply stacks leave about 5.5 M7
       tracks per um at the 0.5 adjustment, so the group needed 124%, which
       matches the 107 west select nets that left M7 and the central
       channel's overflow under the mirrored east group.
     - high
     - Per-replica slots (valid, row, select) are spread among the shared
       ones in the replica and the allocator, so the 366 west nets run at
       about 4.4 per um (80% of M7) over the whole window, and the plan's
       M7 figure counts the stacks. The partitions' pin edges keep a band
       free of their own wires on the layers beside the pin layers, which
       their abstracts leave open, so the top reaches the pins from the
       side.
     - The floorplan check's select spread (fails on the first pass's
       layout with a 64 um gap), and the top's global route in
       ``runs/cram_top_groute.rst``: the narrow M7 straps took the vertical
       overflow over the partitions from 516 to 3 (run 11), and the west
       buses stayed off M7 over ``u_replica2`` until the router's
       transition-layer halving of M7 over the partitions was left out
       (run 13, 14,976 to 542 in three iterations). The abstracts covered
       every pin with its own layer's obstruction; with each pin opened
       (``flow/common/abstract.tcl``, checked by
       ``scripts/check_abstract.py``) the top's rebuild at f042992 routed
       globally with zero overflow (240 before) and its route stage left
       10 router violations, none between nets, each a top wire on a
       partition's M5 or M6 obstruction at its edge
       (``runs/cram_top_groute.rst``, ``runs/cram_top_route.rst``). Those
       10 stay open.
   * - C2
     - The partitions' registers sat 215 to 225 ps behind their clock pins,
       the top's own registers averaged about 403 ps and the partition pins
       were driven at about 330 to 340 ps, so flat skew was 183.9 ps at SS
       and 164.0 ps at FF against 100 ps. The top was balanced on the
       partitions' clock-tree views.
     - high
     - One arrival target of 530 ps at SS for every register. The top
       drives each partition pin at the target minus the insertion of the
       partition's routed view and lifts each of its own leaves to the
       target with delay buffers after the tree is built. The top is built
       on the partitions' routed views inside ``make``.
     - ``runs/clock_budget.rst`` (trial: 89 groups within 20.9 ps of the
       target; the top's clock-tree stage at 14afce2: 83 groups within
       13.7 ps, after a shared-driver overshoot of 128.9 ps was fixed) and
       ``make flat``, which has not run on this pass's top.
   * - C3
     - The top's core stopped 0.27 um inside the north edge while the M5
       port pins are 0.4 um deep, so no stripe reached the north VSS rail
       (20.1% drop), and on the west edge the first stripe pair sat against
       the ``upd_*`` pins (45 VDD shorts).
     - high
     - The top's core stands 1.08 um inside every edge, and the partitions
       1.08 um in from the west and east edges (die 247.21 x 297.0 um).
     - The top's sign-off grid, ir and routing checks in
       ``runs/cram_top_route.rst``: on the top rebuilt at b3b9f6d the grid
       check passes and the drop is 1.86% against the 2.0% share; its
       routing check has not run.
   * - C4
     - Spare flip-flops were taken off the clock before the tree and joined
       to the nearest leaf afterwards, up to 126 um away: clock slew up to
       197 ps against 60 ps, a hold miss into a spare's scan input, the
       replica's port skew miss, and 108 of 117 top spares on far leaves.
       The top's clusters fell short of what the 15 um rule needs.
     - high
     - Spare flip-flops are ordinary sinks of each level's tree builder.
       The top's clusters stand on a pattern derived for each row area, with
       one at each strip end, and their supplies are joined before they are
       marked dont-touch.
     - ``scripts/check_spares.tcl`` on each level's final database, and the
       sign-off clocks check: the replica's port-register skew is 19.3 ps
       and both partitions pass their clocks check in whole runs that end
       in SIGNOFF PASS (``runs/cram_replica_route.rst``, ECO round at
       cf11710). In the top the tree builder gave spares far from any
       functional flip-flop leaves of their own, up to 65 um from their
       driver (99.5 ps of clock slew at b3b9f6d); with sink clusters of at
       most 30 um (14afce2) every spare's leaf driver is within 27.6 um.
       The spare check's leaf rule now takes the builder's leaf, spares-only
       leaves included, with driver and sinks within 50 um (237084a); it
       passes on the top's clock-tree database and has not run on a final
       one.
   * - C5
     - ``rst_n`` entered at the south-west corner, about 314 um of buffered
       route from ``u_alloc``, about 251 ps against the 200 ps that its
       budget leaves (-43.5 ps at sign-off).
     - medium
     - ``rst_n`` enters at the foot of the spine, about 105 um from the
       replicas' reset pins and 210 um from the allocator's. The north edge,
       tried first, left the east replicas 171 ps short in a trial
       placement.
     - The top's sign-off slack check and the plan's Port budgets.

