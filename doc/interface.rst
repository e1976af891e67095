Ranger-CRAM interface
=====================

Ranger-CRAM holds the 8 KB constant buffer of one shader core. The buffer is
512 lines of 128 bits, and every line holds four 32-bit words. A request
carries 32 lanes, and each lane reads one word. The block returns the words
of the requested lanes in one or more return beats. Updates from the load path
overwrite whole lines. The buffer is not initialized, and a line has defined
contents only once an update has written it.

A word index ``idx[10:0]`` addresses one 32-bit word. Its fields are:

====== ============= =====================================
field  bits          meaning
====== ============= =====================================
line   ``idx[10:2]`` one of 512 lines
parity ``idx[2]``    0 for an even line, 1 for an odd line
row    ``idx[10:3]`` SRAM row within the parity's bank
word   ``idx[1:0]``  32-bit word within the line
====== ============= =====================================

The word with index ``idx`` is bits ``[32*word+31 : 32*word]`` of its line.
All ports are sampled and driven on the rising edge of their clock. Every
transfer on a valid/ready port happens on a rising edge of ``clk`` where both
signals are high.

Top-level ports
---------------

================== === ===== ============ =====================================================
port               dir width clock        function
================== === ===== ============ =====================================================
``clk``            in  1     --           core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``          in  1     ``clk``      core reset, active low, synchronous
``req_valid``      in  1     ``clk``      a request is offered
``req_ready``      out 1     ``clk``      the block takes the offered request
``req_index``      in  352   ``clk``      lane ``l`` word index at ``[11l+10:11l]``
``req_mask``       in  32    ``clk``      lane ``l`` is requested when bit ``l`` is 1
``req_tag``        in  6     ``clk``      warp tag, returned with every beat of the request
``upd_valid``      in  1     ``clk``      an update is offered
``upd_ready``      out 1     ``clk``      the block takes the offered update
``upd_addr``       in  9     ``clk``      line written by the update
``upd_data``       in  128   ``clk``      new contents of the line
``ret_valid``      out 1     ``clk``      a return beat is present; it is never held back
``ret_data``       out 1024  ``clk``      lane ``l`` word at ``[32l+31:32l]``
``ret_mask``       out 32    ``clk``      lanes served by this beat
``ret_tag``        out 6     ``clk``      tag of the request that this beat serves
``ring_clk``       in  1     --           ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``     in  1     ``ring_clk`` ring reset, active low, synchronous
``ring_in_valid``  in  1     ``ring_clk`` a flit arrives
``ring_in_data``   in  48    ``ring_clk`` arriving flit
``ring_out_valid`` out 1     ``ring_clk`` a flit leaves
``ring_out_data``  out 48    ``ring_clk`` leaving flit
``scan_en``        in  1     ``clk``      scan shift enable, 0 in ``func``
``scan_in``        in  74    see Scan     scan chain inputs
``scan_out``       out 74    see Scan     scan chain outputs
================== === ===== ============ =====================================================

The operand collector takes a return beat in every cycle, so the return port
has no ready.

Requests
--------

A request is taken on an edge where ``req_valid`` and ``req_ready`` are both
high. That edge is the request's accepting edge (E0). ``req_valid`` may be
raised in any cycle, and the request may be withdrawn or changed while
``req_ready`` is low. ``req_ready`` depends on internal registers only, never
on ``req_valid`` or any other input in the same cycle.

Lanes whose mask bit is 0 are not read, and their index is ignored. Two lanes
may carry the same index, or different words of one line, in any combination.
Every lane gets the word at its own index.

Grant rule
~~~~~~~~~~

The block reads a request in passes. Each pass reads at most four even and
four odd lines, one in each of the eight read slots (four replicas, each with
an even and an odd slot). A pass is formed from the request's remaining lanes,
which at the first pass are the lanes of ``req_mask``:

1. The leader of a line is the lowest-numbered remaining lane that reads that
   line.
2. Leaders of each parity are ranked from the lowest lane upward, starting at
   rank 0.
3. The leaders of rank 0 to 3 of each parity are granted, and every remaining
   lane on a granted line is served by the pass.
4. In a cycle in which an update is issued, the update takes the four slots of
   its parity, and the pass serves lines of the other parity only.
5. The served lanes leave the remaining mask. The request retires after the
   pass that leaves its remaining mask empty.

A pass that serves at least one lane returns one beat. A stage 2 that serves
no lane because an update took its only parity is not counted as a pass. It
returns no beat, and the request keeps its remaining lanes for its next pass. A request with an empty lane mask
gets one pass that grants nothing, and returns exactly one beat with
``ret_mask`` zero and ``ret_data`` zero.

A request whose lanes touch at most four even and four odd lines, with no
update issued during its pass, is served in one pass.

Return beats
~~~~~~~~~~~~

A beat carries, for each lane set in ``ret_mask``, the word at that lane's
index, and zero in every other lane. ``ret_tag`` is the request's tag.
While ``ret_valid`` is low, ``ret_mask``, ``ret_tag`` and ``ret_data`` are
zero, except for ``ret_data`` in the first two cycles of a reset.

The beats of one request come in the order of its passes, and together their
``ret_mask`` bits are exactly the request's ``req_mask``, each lane once. Tags
are not checked for uniqueness, and the block keeps the beats of each request
in order whatever their tags.

Pass scheduling and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The warp queue holds ``WARP_QUEUE_DEPTH`` requests (2). A pass runs through
two grant stages in consecutive cycles, and a request's next pass can start
only after its previous one has left stage 2. With two queued requests, the
stages alternate between them, so one pass completes in every cycle. A lone
request gets a pass every other cycle. Where both queued requests could start
stage 1 in the same cycle, the one accepted first starts.

An edge ``En`` is n cycles after the accepting edge:

==== ===================================================
edge registered result
==== ===================================================
E0   request written into the warp queue
E1   grant stage 1 (leaders and their ranks)
E2   grant stage 2 (slots, lane selects, remaining mask)
E3   grant captured in the replicas
E4   SRAM read
E5   replica lane buses
E6   return beat at ``ret_*``
==== ===================================================

The first beat of a request is registered at E6, or at E7 where the other
queued request takes stage 1 at E1. A later pass starts two cycles after the
previous one at the earliest. Latency, counted from the accepting edge to the
edge that registers the request's first beat, is at most 10 cycles for a
request during which no update is queued or issued from its accepting edge to
its first beat.

``req_ready`` is high while a queue entry is free, or while the request now in
stage 2 retires on the coming edge. A retiring entry is written again on the
edge that frees it. So a stream of requests that each need one pass is taken
at one request in every cycle, and each returns one beat, with no cycle
between beats. With 32 lanes a beat carries 128 bytes.

Updates
-------

An update is taken on an edge where ``upd_valid`` and ``upd_ready`` are both
high, and enters a four-entry update queue. ``upd_valid`` may be raised in any
cycle, and the update may be withdrawn or changed while ``upd_ready`` is low.
``upd_ready`` is high while the
queue has a free entry or its head leaves on the coming edge, and depends on
internal registers only.

The head update is issued in a grant stage 2, where it takes the four slots of
its parity. It is written into the same SRAM row of all four replicas two
edges later. A queued update always has priority over read passes, so with the
hold control off (see Ring registers) updates leave in order as fast as they
arrive: an update taken at edge E is issued in the cycle after E when the
queue was empty.

Ordering
~~~~~~~~

Each request records how many updates in the queue are older than it. An
update taken on the same edge as a request counts as older. A request takes
no pass while an older update is still queued. Hence:

* A request sees every update taken before it or on its accepting edge.
* A request may or may not see an update taken after its accepting edge. The
  order is free, and different passes of one request may see different
  versions of a line. Each word returned comes from one version of its line:
  the version left by the updates older than the request, or by some later
  updates in the order they were taken. All lanes on one line in one beat get
  the same version.
* Updates to one line are written in the order they were taken.

Cases where transfers meet
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== =================================================================================================
case                                                outcome
=================================================== =================================================================================================
update and request taken on the same edge           the request sees the update
update older than a request, same line              the request sees it
update younger than a request, same line            free: the request may see either version
two updates to one line                             written in the order taken; a later read sees the younger
two lanes on one word or one line                   both get the word; the line takes one slot
lanes on more than four lines of one parity         the lowest four leaders' lines go first; the rest replay on later passes
update issued during a pass                         the pass serves the other parity only; the rest replay
empty lane mask                                     one beat, ``ret_mask`` zero, ``ret_data`` zero
steady stream of updates, one parity or alternating lines of the parity that meets a request's stage 2 get no grant while the stream lasts; see below
two requests queued                                 passes alternate; neither gets two passes in a row while the other waits for one
update queue full                                   ``upd_ready`` low until the cycle in which the head leaves
update hold set                                     no update is issued; requests with older updates wait; upd queue fills to four
=================================================== =================================================================================================

A stream of one update per cycle, of one parity or of alternating parity,
issues an update in every cycle, and leaves a request's lines of the parity
that meets its stage 2 without a grant until the stream pauses. A lone
request's stage 2 comes every other cycle and so always meets the same
parity, and with two requests queued each one meets one parity. A request
that has lanes on those lines completes only after the stream pauses. This
holds in both revisions (see Revision B0).

Resets
------

Each reset acts on its own clock domain only, and the other domain keeps
working. Both resets must be held low for at least 8 cycles of their own clock.

``rst_n`` low, sampled on an edge of ``clk``:

* Requests and updates in the block are dropped. No beat is returned for a
  request taken before the reset, and a beat that was on its way is lost.
* ``req_ready``, ``upd_ready`` and ``ret_valid`` are low on the first edge
  that samples ``rst_n`` low and stay low until the edge that samples it high
  again. ``ret_mask`` and ``ret_tag`` are zero from the first edge that
  samples it low, and ``ret_data`` from the third.
* The buffer keeps its contents. An update that was taken but not yet written
  is either written in full or not at all; which of these happens is free.
* Warp, pass and update counters and sticky status bits are cleared, and
  edges that sample ``rst_n`` low record no event.
* The control register is not affected, and its effects hold through the
  reset: an update taken in the first cycle after reset is held if
  ``UPDATE_HOLD`` is set.
* The ring node keeps forwarding flits. A ring read of a core status register
  returns zero counters and the status bit ``CORE_RESET`` set (see Ring
  registers), from at most 4 ring cycles after ``rst_n`` falls until at most
  14 ring cycles after it rises. A core reset shorter than two ring cycles may
  not show in ``CORE_RESET`` at all, and the counters then read zero from the
  next refresh.

A transfer offered on an edge that samples ``rst_n`` low is not taken.
After the first edge that samples ``rst_n`` high, ``req_ready`` and
``upd_ready`` are high, so a request or an update offered in the first cycle
after reset is taken on the next edge.

``ring_rst_n`` low, sampled on an edge of ``ring_clk``:

* The ring node takes no flit and forwards none. ``ring_out_valid`` is low
  from the first edge that samples ``ring_rst_n`` low until the first edge
  that samples it high, and flits that arrive meanwhile are lost.
* The control register is cleared. Its effects in the core domain end at most
  4 core cycles after the first ring edge that clears it.
* Requests, updates and return beats are not affected, except through the
  control register.
* A flit sampled on the first edge that samples ``ring_rst_n`` high is handled
  normally.
  A read of a core status register returns zero counters and sticky bits
  until the first refresh of the ring-side copy, at most 14 ring cycles after
  ``ring_rst_n`` rises. ``CORE_RESET`` follows the core's reset throughout.

Ring
----

Twelve nodes, one in each shader core, form a ring on ``ring_clk``. A flit
passes through each node in one ring cycle. The ring has no flow control: a
node takes a flit in every cycle and sends one in the next.

Flit format
~~~~~~~~~~~

=========== ======= =====================================
bits        field   meaning
=========== ======= =====================================
``[3:0]``   hop     nodes still to pass before the target
``[5:4]``   op      0 read, 1 write, 2 reply, 3 reserved
``[7:6]``   --      forwarded unchanged; zero in a reply
``[15:8]``  address register address
``[47:16]`` data    write data, or read data in a reply
=========== ======= =====================================

A node acts on each arriving flit:

=========================== =========================================================
arriving flit               leaving flit, one ring cycle later
=========================== =========================================================
read or write, hop not zero the same flit with hop decremented by one
read, hop zero              a reply: op 2, hop 0, same address, data = register value
write, hop zero             the register is written; a reply with the new value
reply or reserved op        forwarded unchanged
none                        none
=========================== =========================================================

Every read or write is answered in its own slot, so replies never collide
with forwarded flits, and back-to-back accesses to one node are all
answered. ``ring_out_data`` is zero while ``ring_out_valid`` is low.

Ring registers
~~~~~~~~~~~~~~

The control register lives in the ring domain. Core status is kept in the
core domain and copied into the ring domain continuously by a request and
acknowledge handshake. A read returns the status as it stood at most 14 ring
cycles before the edge that sends the reply.

======= =========== ==== =======================================================================
address register    type contents
======= =========== ==== =======================================================================
0x00    ``CTRL``    rw   bit 0 ``GATE_ON``: slot clock gates forced on
                         bit 1 ``UPDATE_HOLD``: no update is issued
                         bit 2 ``STATUS_CLEAR``: counters and sticky bits held at zero
                         other bits read 0 and ignore writes
0x01    ``STATUS``  ro   bit 0 ``REPLAY_SEEN``: a pass, or a stage 2 that an update left without a pass, left lanes for a later pass
                         bit 1 ``UPDATE_STALL_SEEN``: ``upd_valid`` high with ``upd_ready`` low
                         bit 2 ``REQUEST_STALL_SEEN``: ``req_valid`` high with ``req_ready`` low
                         bits 7:4 ``SPARE``: spare event inputs, 0 in A0
                         bit 15 ``CORE_RESET``: the core domain is in reset
                         other bits 0
0x02    ``WARPS``   ro   requests taken, modulo 2^32
0x03    ``PASSES``  ro   passes, counted as beats on ``ret_valid``, modulo 2^32
0x04    ``UPDATES`` ro   updates taken, modulo 2^32
other   --          --   reads return 0, writes are ignored and answered with 0
======= =========== ==== =======================================================================

Sticky bits are set by their event and cleared by ``rst_n`` or while
``STATUS_CLEAR`` is set. Counting resumes at most 4 core cycles after the
reply to the write that clears ``STATUS_CLEAR`` leaves. Writes to read-only registers are ignored and
answered with the current value. Control bits reach the core domain through
two-stage synchronizers, so a write takes effect in the core domain within 4
core cycles after the reply leaves. Events reach the counters and sticky bits
at most 3 core cycles after the edge that shows them at the ports.

``UPDATE_HOLD`` stops update issue. Updates are still taken until the queue is
full, and requests with older updates wait. Clearing it lets the queue drain
in order.

``GATE_ON`` only keeps the slot clock gates open. Returned data is the same
with it set or clear.

Scan and spare ports
--------------------

Every register is on a scan chain. In ``shift`` (``scan_en`` high, ``clk`` at
100 MHz) each chain shifts from ``scan_in[c]`` to ``scan_out[c]``. A chain
holds at most 200 flip-flops. The flip-flops have an inverting output, so a
chain inverts its data when it holds an odd number of inversions. The chain
map is:

============================================ =====================================
``scan_in`` bits                             chains
============================================ =====================================
``[23:0]``                                   allocator
``[24+10k+9:24+10k]`` replica ``k`` (0 to 3)
``[72:64]``                                  top level, on ``clk``
``[73]``                                     top level, ring side, on ``ring_clk``
============================================ =====================================

Chains never mix the two clocks. In ``shift`` both clocks run at 100 MHz.
Each allocator chain and each top chain on ``clk`` ends on a top-level
flip-flop beside the scan ports. An allocator chain reaches that flip-flop
through a lockup latch, which adds no shift cycle.

Each partition has four spare inputs, tied low at the top, and four spare
outputs. The allocator's spare outputs feed ``STATUS`` bits 7:4. In A0 each
is driven by a spare flip-flop whose data input is tied low, so they read 0.

Revision B0
-----------

B0 changes the allocator only, and only in metal.

Change 1. The update-issue decision for the next cycle looks at the request
now in grant stage 1, which is the one in stage 2 when the update would issue.
If that request was taken before the head update, and the update queue holds
fewer than three lines once the current issue and acceptance are counted, the
head update waits one cycle. Otherwise it issues as in A0. Under a stream of
one update per cycle of one parity, the queue stays at three lines, updates
keep priority, and reads of that parity still wait until the stream pauses.

Change 2. ``STATUS`` bit 4 is set when a request's fourth pass leaves lanes for
a fifth, at most 3 core cycles after the edge that registers that pass's beat.
A later pass of the same request may set it again.

Partition ports
---------------

The partitions are internal, and their ports are listed for integration and
for the partitions' own timing budgets.

``cram_alloc`` (instance ``u_alloc``), on ``clk``:

==================================== === ===== =====================================================================
port                                 dir width function
==================================== === ===== =====================================================================
``clk``, ``rst_n``                   in  1     core clock and reset
``req_*``, ``upd_*``                 --  --    as at the top
``gnt_valid``                        out 8     bit ``2k+p``: slot ``p`` of replica ``k`` reads
``gnt_row``                          out 64    slot ``p`` of replica ``k`` row at ``[16k+8p+7:16k+8p]``
``gnt_sel``                          out 256   bit ``64k+2l+p``: lane ``l`` is served by slot ``p`` of replica ``k``
``gnt_word_west``, ``gnt_word_east`` out 64    lane ``l`` word at ``[2l+1:2l]``; west for replicas 0 and 2
``wr_valid_west``, ``wr_valid_east`` out 1     an update is written
``wr_addr_west``, ``wr_addr_east``   out 9     its line
``wr_data_west``, ``wr_data_east``   out 128   its data
``beat_valid``                       out 1     a beat leaves at E5
``beat_mask``                        out 32    lanes served
``beat_tag``                         out 6     tag
``stat_warp``                        out 1     a request was taken (pulse)
``stat_update``                      out 1     an update was taken (pulse)
``stat_replay``                      out 1     a pass, or a stage 2 that an update left without a pass, left lanes for a later pass (pulse)
``stat_request_stall``               out 1     ``req_valid`` high with ``req_ready`` low (pulse)
``stat_update_stall``                out 1     ``upd_valid`` high with ``upd_ready`` low (pulse)
``ctl_update_hold``                  in  1     ``UPDATE_HOLD``, synchronized
``spare_in``                         in  4     tied low
``spare_out``                        out 4     spare flip-flop outputs
``scan_en``                          in  1     scan enable
``scan_in``, ``scan_out``            --  24    scan chains
==================================== === ===== =====================================================================

``gnt_*`` and ``wr_*`` are registered at E2 and ``beat_*`` at E5. Every
output but ``req_ready`` and ``upd_ready`` is driven directly from a register,
and those two depend on registers only.

``cram_replica`` (instances ``u_replica0`` to ``u_replica3``), on ``clk``:

========================= === ===== =================================================================
port                      dir width function
========================= === ===== =================================================================
``clk``, ``rst_n``        in  1     core clock and reset
``gnt_valid``             in  2     bit ``p``: slot ``p`` reads
``gnt_row``               in  16    slot ``p`` row at ``[8p+7:8p]``
``gnt_sel``               in  64    bit ``2l+p``: lane ``l`` is served by slot ``p``
``gnt_word``              in  64    lane ``l`` word at ``[2l+1:2l]``
``wr_valid``              in  1     an update is written into slot ``wr_addr[0]``
``wr_addr``               in  9     its line
``wr_data``               in  128   its data
``ctl_gate_on``           in  1     ``GATE_ON``, synchronized
``lane_data``             out 1024  lane ``l`` word at ``[32l+31:32l]``, zero where no slot serves it
``spare_in``              in  4     tied low
``spare_out``             out 4     spare flip-flop outputs, unused at the top
``scan_en``               in  1     scan enable
``scan_in``, ``scan_out`` --  10    scan chains
========================= === ===== =================================================================

Inputs are captured at E3 and ``lane_data`` is registered at E5. A write and a
read never use the same slot in one cycle.
