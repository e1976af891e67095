Release 1.0: every level of A0 and B0 from a clean checkout
============================================================

What was run
------------

A clean clone of the repository in a cache folder (``git clone``, no
build folder, ``build/`` a link to an empty cache folder, HOME an empty
folder), on 15 cores:

1. At a96b129, the two partitions side by side with the commands of
   ``make route-partitions`` (``make -f flow/flow.mk LEVEL=cram_replica
   eco abstract`` and the same for ``cram_alloc``), each at its pinned
   thread count (replica 4, allocator 8), from synthesis to their views.
2. At f98c82e (``git pull``; the commits between change the Makefile,
   ``eco/b0.mk``, ``flow/common/eco_reroute.tcl`` and records, none of
   them an input of a partition stage), ``make release``: ``make
   signoff SIGNOFF_FLAGS=--release`` and then the hand-off sets. It
   found every partition stage unchanged by content and built the top from
   synthesis through its fix stage, then ran the sign-offs and the own
   checks as the Makefile gives them.

A start of ``make b0-synth b0-layout`` by hand in the same clone, meant to
run B0's patch ahead of ``make release``, was stopped when ``make
release``'s own ``b0-build`` reached ``b0-layout`` while it still ran,
since the layout's stamp is written only at its end; ``make release``'s
``b0-layout`` then ran the patch alone from its start. Both had written
to the same ECO log for about a minute; the log was read for this record
only after ``make release``'s run had overwritten it (see below).

Stage times of the clean build (``build/LEVEL/runtimes.txt``)
----------------------------------------------------------------

============ ====== ========== ===== ===== ====== ====== ====== =====
level        synth  floorplan  place cts   route  final  eco    fix
============ ====== ========== ===== ===== ====== ====== ====== =====
cram_replica --     64 s       119 s 33 s  1069 s 73 s   482 s  --
cram_alloc   --     66 s       271 s 57 s  2125 s 90 s   1054 s --
cram_top     24 s   47 s       126 s 65 s  1763 s 126 s  3125 s 1093 s
============ ====== ========== ===== ===== ====== ====== ====== =====

The partitions ran side by side, about 61 minutes for the allocator; the
top took 1 h 46 min after them.

Reproduction
------------

Each level's final netlist, SPEF and DEF equal those of the build
folder that the earlier records come from (partitions at the flow of
c613967 with the abstracts of 6e53265, the top with the flow of 99401e9),
apart from source paths in synthesis attributes (``cmp`` of the files
with those lines and the DEF's date left out). The allocator's LEF and
its slow and fast Liberty views are byte for byte equal.

This settles the caveat of ``runs/cram_top_route.rst``: the top's ECO and
fix stages with the 25 ps ECO margin had run as a probe and been moved
into the build folder; here make built them from committed files, and
the result is the same database. Along the way, the top's logs read as
those of the probe: global route 0 overflow (1,220,283 of 4,897,483
resources used, as before), detailed route 22 violations, the ECO
round's route 20 and its reroute in a session of its own::

  [INFO FLW-0990] ECO reroute: router violations 20 before, 4 after.
  [INFO FLW-0958] Route fix: router violations 4 before, 0 after.

the reroute's iterations giving the probe's sequence (32, 32, 32, 20,
..., 24, 24, 20, ..., 21, 4, ..., 4).

Sign-off with the release bars
------------------------------

``make release`` ran ``signoff run signoff/LEVEL.toml --release`` on
each level (signoff 1.6d). The partitions' runs, side by side with B0's
build::

  SIGNOFF PASS cram_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_alloc: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

with the figures of ``runs/signoff.csv`` (the record check passes):
replica setup +37.1 ps, hold +5.4 ps, cell area 1,678.9 um2; allocator
setup +0.9 ps, hold +10.0 ps, cell area 4,118.7 um2. ``lock`` is N/A in
the clone, which has no locked copy beside it ("there is no
../shared/lock, so nothing was compared"); ``signoff lock`` in the
working repository at the same commit reads ``LOCK PASS`` (0 of 3 locked
files missing or changed).

The Makefile of f98c82e started the top's sign-off beside the
partitions', and it failed on that order alone::

  FAIL  levels       0 of 2 items passed, 0 s
          fail cram_alloc: no run of its own has judged this GDS; see 'signoff help levels'
          fail cram_replica: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       16 of 17 items passed, 0 s
          fail power_mw: 13.591, recorded as 74.681 (within 1.49)
  SIGNOFF FAIL cram_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

The levels check needs each partition's own run to say PASS on the same
GDS (``signoff help levels``), and the top's power counts each copy with
its own run's power: 13.6 mW is the top's cells alone, and 74.7 mW the
recorded sum with four replicas (10.4 mW) and the allocator (19.5 mW).
Its other 27 checks passed, with setup +6.1 ps and hold +9.0 ps. The
Makefile now starts a top's sign-off only after its partitions' runs
(e60d42f); the top's run was then made again in the same clone with the
command of ``make signoff-cram_top`` (``signoff run
signoff/cram_top.toml --release -j 7``), after the partitions' runs had
ended.

The top's run after its partitions' runs::

  figures: ... cell_area_um2=1558.9 wire_length_um=6.9643e+05 power_mw=74.681 period_ns=1 setup_slack_ns=0.006116 hold_slack_ns=0.009047 ...
  SIGNOFF PASS cram_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +6.1 ps at SS, hold +9.0 ps at FF, output setup +33.0 ps at SS
(``return_data[988]`` to ``ret_data[988]``), output hold +31.9 ps at FF,
port-register skew of ``clk`` 49.5 ps against 50 ps at SS (0 of 1,188
port registers over), clock skew 72.9 ps, 0 router violations, DRC clean
in the deck's 150 sampled windows (47,019 markers in the 16 rules that
stock blocks break too, not judged), LVS clean (partitions traced to
their pins, not inside), IR 1.86% (13.0 mV), coverage 100% of lines and
branches, mutants 100%, control mutants 95% (the one survivor, bit 26 of
the ring node's update counter, as listed in the README), power 74.7 mW.
The DRC deck took 1,445 s of the run, the longest check.

Pictures of this build
----------------------

Each level's final database (``flow/common/picture.tcl``, from the
clone's ``6_final.odb``), the top's routing-density map from the flow's
final report (``final_congestion``), and the drop map of the top's
release run (``$PYTHON_EXE scripts/ir_map.py
build/signoff/cram_top/ir 0.7 2.0 runs/img/cram_top_ir_v1.0.png``)::

  ir_map: VDD worst 5.64 mV (0.81%) at (196.1, 55.2), 99056 pins
  ir_map: VSS worst 13.03 mV (1.86%) at (61.1, 247.5), 99056 pins

.. image:: img/cram_top_final_v1.0.png
   :width: 500

.. image:: img/cram_alloc_final_v1.0.png
   :width: 400

.. image:: img/cram_replica_final_v1.0.png
   :width: 400

.. image:: img/cram_top_congestion_v1.0.png
   :width: 500

.. image:: img/cram_top_ir_v1.0.png
   :width: 500

How the release run was completed
---------------------------------

``make release`` at f98c82e would have gone on to B0's sign-offs side by
side, where the B0 top's levels check would meet the same order fault,
and it stops before the hand-off sets once a sign-off has failed. With
the top's A0 failure known, ``make release`` (its ``signoff`` step's
shell) was stopped while B0's build (``b0-build``: ``b0-synth``,
``b0-layout``, ``b0-top``) ran on, and what the Makefile of e60d42f does
after it was run in the same clone by a script of the same commands, in
the Makefile's order: the own checks (``make -k own-checks``), ``make
flat-b0`` once B0's layout was stamped, ``signoff run
signoff/cram_alloc_b0.toml --release -j 3``, then ``signoff run
signoff/cram_top_b0.toml --release -j 8`` after ``b0-top``, then
``scripts/handoff.sh b0``. The A0 set was made as ``make release`` makes
it: ``make -f flow/flow.mk LEVEL=cram_top abstract`` (its LEF and one
Liberty per corner, each in a session of its own; ``check_abstract``:
1,845 pin shapes, 0 blocked) and ``scripts/handoff.sh a0
build/handoff/a0``. A single ``make release`` with the ordering of
e60d42f has not run through from start to end.

Own checks of the release build
-------------------------------

``make -k own-checks`` in the clone (exit 0)::

  SCAN PASS   cram_replica: 1,602 flip-flops on 10 chains (42 spares); cram_alloc: 3,471 on 24 (108 spares, 24 lockup latches);
              cram_top with its partitions: 11,412 flip-flops on 74 chains (369 spares), every bit shifted through
  targets cram_replica: PASS   start 48.0%, SLVT 0.3%, spares 2.01% (reach 12.85 um), SRAM 3.19 and 3.27 mW at full read rate (estimate)
  targets cram_alloc: PASS     start 51.8%, SLVT 0.2%, spares 2.10% (reach 7.44 um)
  targets cram_top: PASS       SLVT 0.4% of 12,365 cells, spares 93 clusters, 4.79%, reach 13.93 um, 0 flip-flops off a local leaf
  FOUR-STATE PASS: no control output unknown in 100 cycles after reset
  PASS  constant selects: gnt_sel[65:64]=2'b00 gnt_sel[131:128]=4'b0000 gnt_sel[197:192]=6'b000000
  FLAT PASS (each of slow func, slow shift, fast func, fast shift)
    slow func setup WNS  0.9 ps, hold WNS 19.7 ps, clk insertion 564.5 ps, skew 78.0 ps
    fast func setup WNS  168.3 ps, hold WNS 4.2 ps, clk insertion 379.4 ps, skew 62.0 ps
    shift: setup 4,649.7 ps (SS), hold 4.6 ps (FF)

The figures equal those of the earlier build of 99401e9.

B0's layout in the clone
------------------------

``b0-layout`` ran the patch on the clone's A0 allocator, then the reroute
step of f98c82e::

  [INFO FLW-0971] B0: 64722 cells, every master and place as in A0.
  [INFO FLW-0990] ECO reroute: router violations 21 before, 0 after.

The ECO's router iterations read as in run 8 of ``runs/b0_layout.rst``
(228, 23, 283, 47, ..., 21), and the final netlist, SPEF and DEF equal
those of the probe of run 9, whose whole sign-off passed.

B0's release runs
-----------------

``make flat-b0`` on the clone's B0 allocator (exit 0): FLAT PASS at both
corners in both modes; setup +1.0 ps at SS in func, hold +3.4 ps at FF
(+4.2 ps with run 8's B0 allocator before the reroute step), shift
setup +4,649.7 ps, shift hold +4.7 ps.

The B0 allocator (``signoff run signoff/cram_alloc_b0.toml --release -j
3``)::

  PASS  frozen       7 of 7 items passed, 69 s
  PASS  record       16 of 16 items passed, 0 s
  figures: ... cell_area_um2=4118.7 wire_length_um=2.4058e+05 power_mw=19.522 period_ns=1 setup_slack_ns=0.000756 hold_slack_ns=0.009918 ...
  SIGNOFF PASS cram_alloc_b0: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

``frozen`` compares it with the clone's A0 allocator: ports, pins, pin
order, outline, placement, base layers and clock tree unchanged.

The B0 top (``signoff run signoff/cram_top_b0.toml --release -j 8``,
after the B0 allocator's run and ``b0-top``)::

  figures: ... cell_area_um2=1558.9 wire_length_um=6.9643e+05 power_mw=74.692 period_ns=1 setup_slack_ns=0.006058 hold_slack_ns=0.009047 ...
  SIGNOFF PASS cram_top_b0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Setup +6.1 ps, hold +9.0 ps, 0 router violations, DRC clean in the
sampled windows, IR 1.86%, clock skew 72.9 ps. ``frozen`` is N/A here
by design (the top's database is A0's; ``signoff/cram_top_b0.toml``).

Hand-off sets
-------------

``scripts/handoff.sh a0 build/handoff/a0`` and ``scripts/handoff.sh b0
build/handoff/b0`` (exit 0 each) wrote 29 and 30 files: for each level
the routed database, GDS, netlist, SPEF, the SDC of each mode, the
spare map and its log, and the sign-off report of its release run; for
the top its LEF and the Liberty of each corner. B0's allocator XOR
against A0 (``cram_alloc_xor.txt``)::

  layers differing outside the front end: M1 drawing (19/0), M2 drawing (20/0), V1 drawing (21/0), V2 drawing (25/0), M3 drawing (30/0), V3 drawing (35/0), M4 drawing (40/0), V4 drawing (45/0), M5 drawing (50/0), V5 drawing (55/0), M6 drawing (60/0)
  gds_xor: PASS no front-end layer differs (36 layers compared in 72 s)

and the two sets' top GDS (``$PYTHON_EXE scripts/gds_xor.py
build/handoff/a0/cram_top.gds build/handoff/b0/cram_top.gds``)::

  gds_xor: PASS no front-end layer differs (44 layers compared in 128 s)

Scan shift of the B0 allocator of this build (``scripts/scan_shift.sh
cram_alloc build/b0/layout/results/asap7/cram_alloc/b0/6_final.v``, run
by hand after the release runs)::

  flip-flops 3471, on chains 3471, on no chain 0, spare flip-flops 108 (108 on chains)
  BENCH CHAINS MATCH 24
  SCAN PASS

The top XOR's layer list: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5 and M6
differ (3,331 polygons on M2 and 2,789 on M3; where they lie was not
read in this run), and no layer above M6 or below M1.

Not run or not judged here
--------------------------

* A single ``make release`` with the order of e60d42f, from start to
  end (above).
* ``lock``: N/A in the clone (no locked copy beside it); ``signoff
  lock`` in the working repository passes.
* The release runs judge DRC in the deck's 150 sampled windows of the
  top (``--seed`` draws others); no run with another seed was made.
* ``make model`` (the Murphi models) and ``make b0-function`` were not
  part of this build; their last runs are in ``runs/b0_function.rst``
  and the README.

A single make release on the tagged commit
------------------------------------------

``make release`` was started once more in the same clone on 5a9b9b8
(tag ``v1.0``; the commits after f98c82e change the Makefile's order and
records only). Every flow stage read unchanged by content (``cram_top
fix: unchanged``, ``b0-layout: unchanged``), and the sign-offs ran in the
Makefile's order::

  SIGNOFF PASS cram_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_alloc: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cram_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS cram_alloc_b0: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults

  SIGNOFF PASS cram_top_b0: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks (scan shift and targets of every level, flat timing in A0
and B0 at both corners in both modes: eight FLAT PASS) passed, the
hand-off sets were written again, and ``make release`` ended with exit
0: one invocation of make from start to end, with the Makefile's order.
