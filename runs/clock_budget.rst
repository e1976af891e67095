Clock budget
============

The first full pass measured 554.7 ps of ``clk`` insertion and 183.9 ps of
skew over all levels at SS (``make flat``, limit 100 ps), 164.0 ps at FF.
The partitions' registers sat 215 to 225 ps behind their clock pins, the
pins were driven at about 210 to 255 ps, and the top's own registers
averaged about 403 ps. The tree builder had balanced the top against the
partitions' clock-tree views, and its own leaves lay about 120 ps apart::

  Clock clk
    522.3 source latency u_ring/u_sync_update_hold/second_stage$_DFF_P_/CLK ^
   -182.8 target latency u_alloc/clk ^

Spare flip-flops were taken off the clock before the tree and joined to the
leaf whose driver was nearest afterwards, up to 126 um away. That broke the
clock slew limit at the top (197 ps against 60 ps), gave a hold miss into a
spare's scan input, and put one replica spare 6.8 ps outside the port-register
skew limit.

Fix
---

* Every register of the die has one arrival target, 530 ps at SS
  (``CLOCK_TARGET_PS`` in ``flow/cram_top/config.mk``, derived in the plan's
  Clock tree section).
* ``flow/cram_top/cts_budget.tcl`` runs after the top's tree is built and
  before timing repair. It groups the top's registers by leaf driver and
  takes each partition with the insertion of its slow view
  (``max_clock_tree_path``). It adds delay buffers in front of the root of
  the top's register tree, then in front of each leaf driver and each
  partition clock pin, until every group's mean arrival lies within 10 ps
  of the target. It writes ``4_clock_budget.rpt``.
* Spare flip-flops stay on the clock through the tree (``late_clocks.tcl``
  now takes only SRAM clock pins off), so the tree builder clusters them
  like any register. The ECO stage no longer moves spares between leaves.

Trial
-----

The budget step ran in a trial build of the new top (floorplan to clock
tree, ``build/top_test``, two threads) on the first full pass's routed
partition views, named on the command line, at commit dcef8e5. The views
have the old pin order and insertion, so the figures show the method, not
the result of this pass::

  [INFO FLW-0994] Clock budget: 3 delay buffers at clkbuf_0_clock_root_out_regs, the root of the top's register tree.
  [INFO FLW-0995] Clock budget: 89 groups at 530 ps, farthest 20.9 ps off, 371 delay buffers.

=============================== ============ ============
group                           before (ps)  after (ps)
=============================== ============ ============
earliest top leaf               384.3        520.2
latest top leaf                 429.8        550.9
``u_alloc`` (pin + insertion)   401.3        528.5
replicas (pin + insertion)      470.9-477.1  520.7-521.3
=============================== ============ ============

The latest leaf, with three sinks, overshot by 20.9 ps, because one delay
buffer there adds more than the 25 ps the step counts on. After the step
and repair the trial's clock-tree stage read -0.5 ps of setup and inserted
487 hold buffers.

Not checked in the trial: routed timing, flat timing across the levels, and
the fast corner's spread. The result of this pass is in the top's route
record and in ``make flat``.

Shared drivers
--------------

The top's clock-tree stage at commit c74a998 (return register aligned
under the merge columns, 3 um row halo; twelve threads) read::

  [INFO FLW-0995] Clock budget: 100 groups at 530 ps, farthest 128.9 ps off, 462 delay buffers.

Nine leaves ended 101 to 129 ps past the target (``clkbuf_leaf_80``: 405.8
ps before, 658.9 after), all below one inner buffer of the tree,
``clkbuf_3_3_0_clock_root_out_regs``. The tree builder had hung one sink,
``spare_34_flop``, straight on that buffer's net, beside ten leaf buffers,
so the step took the buffer as that flip-flop's leaf and put seven delay
buffers in front of it, which delayed the ten leaves below it as well (a
reader of the stage's database that walks each leaf's driver chain back to
the root). A group whose driver's net also feeds a further stage of the
tree, or a partition pin, now first gets a buffer of its own in front of
its registers alone, and its delay goes in front of that buffer; the
tree's dummy loads, which drive nothing, do not count as a stage. The
stage at commit 320a6b7::

  [INFO FLW-0995] Clock budget: 100 groups at 530 ps, farthest 20.2 ps off, 480 delay buffers, 1 groups split from a shared driver.
  [INFO FLW-0941] Mean arrival of clk at the registers, slow corner: 535.0 ps.

A first version that counted the dummy loads as a stage split 87 groups
and was stopped before routing.
