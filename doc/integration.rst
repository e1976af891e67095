Ranger-CRAM integration notes
=============================

Ranger-CRAM is the constant RAM of a shader core. It holds the core's 8 KB
constant buffer, serves 32-lane requests from the operand collector, takes
line updates from the load path, and returns up to 128 B per cycle. The chip
has one instance in each of its twelve shader cores, and the instances share
one register ring.

The block is a hard macro ``cram_top`` built for ASAP7 at 1.0 GHz. It
contains the allocator partition ``u_alloc``, the four replica partitions
``u_replica0`` to ``u_replica3`` and the top's own logic. Its footprint is
247.21 x 297.0 um, derived from the partitions' first synthesis, with the
core 1.08 um inside every edge.
The ports and their behaviour are specified in ``doc/interface.rst`` and the
implementation in ``doc/plan.rst``.

Hand-off views
--------------

Both revisions are delivered. A0 is the block as closed, and B0 is its
metal-only respin for the next stepping (see Spare cells and Revision B0).
``make handoff`` builds the views of each revision from its routed database
under ``build/handoff/a0/`` and ``build/handoff/b0/``, and ``make release``
builds them after the release sign-off of every level. The sets of
release 1.1 were built so (``runs/release_1_1.rst``).

=========== ========================================================================
view        contents
=========== ========================================================================
GDS         full layout with both partitions merged, cells and SRAMs included
LEF         abstract: footprint, signal pins, obstructions on M1 to M8, supply pins
            on M9
Liberty     timing model of the block at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C)
netlist     scan-inserted Verilog netlist of ``cram_top`` with its partitions
SPEF        parasitics of the top and of each partition, extracted from the routed
            database
SDC         the block's constraints for ``func`` and ``shift``
=========== ========================================================================

The SRAM model of the kit is typical only, so SRAM timing in the Liberty
views, and every power figure, is an estimate. The hand-off also carries the
spare-cell map, the per-layer GDS XOR of B0 against A0, and the sign-off
results of both revisions.

Pins
----

Every port has a buffer in a strip of the top behind it, and no port lands on
a partition pin. Pin positions are fixed by the floorplan and given in the
LEF.

====== ============================================ ================================ ===== ======
edge   ports                                        position                         pins  layer
====== ============================================ ================================ ===== ======
north  ``req_*``                                    x 0-110 um, above the allocator  392   M5
north  ``ret_*``                                    x 112-246 um                     1,063 M5
west   ``upd_*``                                    y 220-262 um, beside the         139   M4
                                                    allocator
south  ``clk``                                      x 1-2 um                         1     M5
south  ``ring_*``, with ``ring_clk`` and            x 103-144 um, foot of the spine  101   M5
       ``ring_rst_n``, and ``rst_n`` among them
south  ``scan_en``, ``scan_in``, ``scan_out``       x 3-100 um and 147-246 um        149   M5
====== ============================================ ================================ ===== ======

The east edge has no pins. No combinational path runs from any input to any
output. ``req_ready`` and ``upd_ready`` depend on internal registers only,
``ring_out_*`` leaves a register, and the return port has no ready, so the
operand collector must take a beat in every cycle.

Timing at the ports
-------------------

The block is signed off with these delays at its ports, with a ``BUFx4``
driving every input and 10 fF on every output.

======================================== ======= ============ ===========
ports                                    mode    clock        delay
======================================== ======= ============ ===========
``req_*`` inputs                         func    ``clk``      450 ps in
``upd_*``, ``rst_n``, ``scan_en`` inputs func    ``clk``      400 ps in
``req_ready``, ``upd_ready``, ``ret_*``  func    ``clk``      550 ps out
``ring_*`` inputs and outputs            func    ``ring_clk`` 4 ns
every port                               shift   both         4 ns
======================================== ======= ============ ===========

Between two cores the ring leaves the period less both ring budgets, 2 ns,
for the chip's route from ``ring_out_*`` to the next ``ring_in_*`` and for the
skew of ``ring_clk`` between the cores.

Clocks
------

``clk`` is the core clock, 1.0 GHz in ``func`` and 100 MHz in ``shift``. It
enters at the south-west corner from the shader clock spine. Measured flat
from the ``clk`` pin, the insertion delay is at most 595 ps and the skew at
most 100 ps over all partitions. Every register of the block is clocked at
one target arrival, 530 ps at SS, with the partitions' own trees counted.
The Liberty views give the block's clock latency for the chip's balancing.

``ring_clk`` runs at 100 MHz in both modes and is asynchronous to ``clk``. It
enters on the south edge next to the ring node. The block contains every
synchronizer that its crossings need, so the chip needs no timing path
between the two clocks.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and synchronous to ``clk`` and
``ring_clk``, and each must be held low for at least 8 cycles of its own
clock while that clock runs. Each reset acts on its own domain only, so they
may be applied and released in any order.

At power-up both resets must be applied, because only ``ring_rst_n`` clears
the ring control register and the core domain follows that register in every
cycle. Later, either reset may be applied alone. A core reset drops the
requests and updates in flight, keeps the buffer contents, and leaves the
ring forwarding. A ring reset stops the ring node and leaves requests and
updates running. The first cycle after either reset ends can already carry a
transfer. The exact effects of each reset are given in ``doc/interface.rst``,
Resets.

Ring
----

The twelve instances sit on one ring. ``ring_out_valid`` and ``ring_out_data``
of one core drive ``ring_in_valid`` and ``ring_in_data`` of the next. A flit
passes each node in one ring cycle, and a node acts on a flit that arrives
with hop count zero, so the instances need no address strap. A sender that
addresses the n-th node after it sets the hop count to n - 1. The target
answers every read or write with a reply in the same slot, and the reply
travels on around the ring to the sender. The ring has no flow control. The
flit format, the replies and the registers are specified in
``doc/interface.rst``, Ring.

Scan
----

The block has full scan on 74 chains of at most 200 flip-flops each. In
``shift``, ``scan_en`` is high and both clocks run at 100 MHz. In ``func``,
``scan_en`` must be held low.

====================== =========================== ============
``scan_in`` bits       chains                      clock
====================== =========================== ============
``[23:0]``             allocator                   ``clk``
``[24+10k+9:24+10k]``  replica ``k`` (0 to 3)      ``clk``
``[72:64]``            top                         ``clk``
``[73]``               top (ring node, ring side)  ``ring_clk``
====================== =========================== ============

The flip-flops have only an inverting output, so a chain inverts the data it
shifts when it holds an odd number of flip-flops. The length and inversion
of every chain are fixed at scan stitching after placement. In the routed
netlists at hand-off the 74 chains hold 11,412 flip-flops, 369 of them
spares, and every chain shifts (``make scan-shift``).

Supply
------

The block's supply pins ``VDD`` and ``VSS`` are its M9 straps, which run
north and south over the whole die. Each strap is 1.6 um wide, the straps of
one net repeat every 10.8 um from x = 2.0 um, and a ``VSS`` strap lies 5.4 um
east of each ``VDD`` strap. These are the figures of the grid script, and the
hand-off LEF gives the final ones. Supply enters on M9 at the points where
the chip grid meets these straps. The block's grid uses M8 and M9 over the
whole die and joins the partitions' M6 pins below through narrow M7
straps.

The static drop within the block is at most 3% per rail, measured from its
M9 pins. Of that share the top keeps 2.0% and each partition 1.0%. The chip
grid's own drop up to the M9 pins is outside this share. The SRAMs are
budgeted at 3.5 mW each, 28 mW for the eight at full read rate. The block's
total supply current has not been measured yet.

Spare cells and Revision B0
---------------------------

Spare clusters (NAND2, NOR2, inverter, AO22 with an inverter as a
multiplexer, and a scan flip-flop) make up about 2% of the cell area of each
partition, and more in the top, so that one lies within 15 um of every
point. Each partition also has four tied spare inputs and four spare outputs,
none of which reaches a top port. The spare-cell map is delivered with the
views.

B0 changes the allocator only, and only in M1 and above. All front-end
layers, every cell's position and size, the clock tree, the footprint and
the pins are those of A0, so the LEF does not change, and the per-layer XOR
against A0 shows no difference below M1. B0 changes the update priority
(Change 1) and sets ``STATUS`` bit 4 when a request's fourth pass leaves
lanes for a fifth (Change 2; the interface specification gives its timing).
Neither changes the ring protocol or any port. The B0 Liberty,
netlist and SPEF replace those of A0, and B0 is signed off again against the
same targets.

Figures at hand-off
-------------------

The figures come from the build of release 1.1 (``runs/release_1_1.rst``):
every level built by make from the committed files, each read by its
whole sign-off with the release bars, and the die by flat timing, which
passes at both corners in both modes in A0 and in B0.

================================ ================= ===================
figure                           target            measured
================================ ================= ===================
clock insertion delay            at most 595 ps    567.5 ps at SS,
                                                   374.2 ps at FF, flat
clock skew over the partitions   at most 100 ps    71.2 ps at SS,
                                                   58.3 ps at FF, flat
port-register skew               at most 50 ps     45.7 ps at SS, top
                                                   sign-off
static drop per rail             at most 3%        top 1.86% (VSS),
                                                   0.81% (VDD);
                                                   replica 0.48%,
                                                   allocator 0.72%, each
                                                   from its own pins
SRAM power, each                 at most 3.5 mW    3.19 and 3.27 mW,
                                                   estimate
return bytes per cycle           at least 128      128, RTL workload run
first-beat latency               at most 10 cycles 6, RTL workload run
footprint                        247.21 x 297.0    routed
================================ ================= ===================
