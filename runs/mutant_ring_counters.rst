Ring node counters across their top bits
========================================

The mutants check of the top left one survivor in control logic::

    survivor 95 (control): rtl/cram_ring_node.v:56: bit 26 of 'updates + {31'b0, stat_update}' stuck at 0 in 'if (!rst_n || status_clear) begin', in the logic of u_ring.updates (Yosys's $mux, pin A, bit 26 of 32)

Bit 26 of ``UPDATES`` is first set by the 2^26th update after a reset or
``STATUS_CLEAR``. The bench runs 22,000 to 55,000 core cycles a second
(``+test=workload``, 1,655 cycles in 0.075 s, and ``+test=ring``, 4,205
cycles in 0.077 s), so at one update per cycle bit 26 would take at least
20 minutes of simulation and bit 31 at least 11 hours. ``WARPS`` and
``PASSES`` have the same reach. No run of the sign-off's bench counts past
1,182 (``PASSES`` in ``+test=random +seed=1``), so no counter bit above 10
is ever set.

Preload through the hierarchy
-----------------------------

The case was first written into ``+test=ring``, with the bench writing the
three counters through ``dut.u_ring``. The sign-off's design check refuses
that bench::

    FAIL  design       13 of 14 items passed, 6 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/cram_tb.sv:1655 dut.u_ring, tb/cram_tb.sv:1656 dut.u_ring, tb/cram_tb.sv:1657 dut.u_ring

The mutants check simulates a flattened copy of the design in which the ring
node's registers have generated names, so the write could not be built there
either. This was seen in the check's files and was not run.

The case is therefore the test ``counter_carry`` in ``tb/cram_tb.sv``, run
under a top of its own, ``tb/counter_carry_tb.sv``, which answers the bench's
``counter_preload`` event by writing the three counters. The test preloads
7FFFFFFE and sends one single-pass request and one update, so that each
counter reads 7FFFFFFF over the ring. Two more of each carry into bit 31
(80000001). A preload of FFFFFFFE is then read at FFFFFFFF and, two events
later, at 00000001 after the wrap. Each read is compared with the specified
value and checked by the reference model, whose counts are taken modulo
2^32. ``tb/run.sh`` builds the second top and runs the test after the
sign-off's eleven runs. Run under ``cram_tb`` alone, the test fails at its
first preload.

Results
-------

The mutated copies changed only ``rtl/cram_ring_node.v``, outside the
repository. Each stuck bit is written as a mask after the adder, which has
the same effect as the tool's stuck input of the multiplexer.

======================== ========== ==========================================================================
RTL                      result     first miss
======================== ========== ==========================================================================
as committed             BENCH PASS 6 requests, 6 beats, 10 updates, 1,655 cycles, 0 errors
``UPDATES`` bit 26 at 0  BENCH FAIL UPDATES one event below the carry into bit 31: register 4 reads 7bffffff, expected 7fffffff
``WARPS`` bit 13 at 0    BENCH FAIL WARPS one event below the carry into bit 31: register 2 reads 7fffdfff, expected 7fffffff
``PASSES`` bit 31 at 0   BENCH FAIL PASSES after the carry into bit 31: register 3 reads 00000001, expected 80000001
======================== ========== ==========================================================================

The sign-off's function checks on commit 3d50938
(``--only lock,design,bench,coverage,mutants -j 2``)::

    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 244 s
            note: survivor 95 (control): rtl/cram_ring_node.v:56: bit 26 of 'updates + {31'b0, stat_update}' stuck at 0 ...
    SIGNOFF PARTIAL cram_top (not signed off): 5 passed; ...

Survivor 95 stays, since the mutants check runs only the design's own bench.
Control mutants stand at 19 of 20 caught (95%, at least 70%), and all 30
others are caught.

What was not run
----------------

``counter_carry`` is in neither CI nor the sign-off, and it runs on RTL only.
A netlist has other names for the counters, and no gate-level run was made.
``tb/run.sh`` was not run as a whole, because it builds with four jobs. Its
two builds and all twelve of its runs were repeated with the same sources
and options at two jobs, and all passed. ``make b0-src`` was run with
``B0_SOURCE`` set to a scratch folder so that ``build/b0`` stayed as it was.
``eco/b0/tb.patch`` applied to the new bench with offsets only, and the B0
copy passed all twelve of its runs and ``counter_carry``. ``make b0-bench``
and ``make b0-function`` were not run, since both write into ``build/b0``.
