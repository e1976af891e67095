# Ranger-CRAM: make ci (the test command), make model, make place

SIGNOFF ?= signoff
JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
RESULTS = build/$(1)/results/asap7/$(1)/base
FLOW = $(MAKE) --no-print-directory -f flow/flow.mk
CI_ALLOC = build/ci_alloc/results/asap7/cram_alloc/base
FAKERAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

.PHONY: ci ci-jobs function bench four-state constant-selects abstract-check ci-alloc ci-netlists early early-cram_alloc early-cram_replica early-cram_top model place route route-partitions route-cram_replica route-cram_alloc signoff b0-build release handoff own-checks scan-shift targets flat flat-b0

# continuous integration: function checks, the allocator through global
# placement and the two other netlists side by side, then the early checks
ci:
	$(MAKE) --no-print-directory -j 4 ci-jobs
	$(MAKE) --no-print-directory early

ci-jobs: function four-state ci-alloc ci-netlists constant-selects abstract-check

function:
	$(SIGNOFF) run signoff/cram_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

bench:
	$(SIGNOFF) run signoff/cram_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

four-state:
	scripts/four_state.sh build/four_state

# the abstract's pin check fails on a pin under an obstruction
abstract-check:
	scripts/test_check_abstract.sh build/abstract_check

# the allocator never asserts the lane selects that the top ties low
constant-selects:
	scripts/prove_constant_selects.sh build/constant_selects

ci-alloc:
	$(FLOW) NUM_CORES=$(JOBS) LEVEL=cram_alloc WORK=$(CURDIR)/build/ci_alloc ci-place
	$(FLOW) NUM_CORES=$(JOBS) LEVEL=cram_alloc WORK=$(CURDIR)/build/ci_alloc check-floorplan ODB=$(CI_ALLOC)/3_3_place_gp.odb

# the top's netlist is synthesized with its partitions as black boxes, since
# CI builds no partition views
ci-netlists:
	$(FLOW) NUM_CORES=2 LEVEL=cram_replica WORK=$(CURDIR)/build/ci_replica netlist
	$(FLOW) NUM_CORES=2 LEVEL=cram_top WORK=$(CURDIR)/build/ci_top ADDITIONAL_LIBS=$(FAKERAM_LIB) ADDITIONAL_LEFS= netlist

early:
	$(MAKE) --no-print-directory -j 3 early-cram_alloc early-cram_replica early-cram_top

early-cram_alloc:
	$(SIGNOFF) run signoff/cram_alloc.toml --early $(CI_ALLOC)/3_3_place_gp.odb -j 2 --out build/signoff/early_cram_alloc

early-cram_replica:
	$(SIGNOFF) run signoff/cram_replica.toml --early build/ci_replica/results/asap7/cram_replica/base/1_2_yosys.v -j 2 --out build/signoff/early_cram_replica

early-cram_top:
	$(SIGNOFF) run signoff/cram_top.toml --early build/ci_top/results/asap7/cram_top/base/1_2_yosys.v -D partitions=rtl -j 2 --out build/signoff/early_cram_top

# revision B0, patched onto a copy of the sources (eco/b0.mk)
include eco/b0.mk

# model checking of the ordering rules, outside CI
model:
	model/murphi/run.sh build/model

# every level placed, partitions first
place:
	$(FLOW) LEVEL=cram_replica place
	$(FLOW) LEVEL=cram_replica abstract
	$(FLOW) LEVEL=cram_alloc place
	$(FLOW) LEVEL=cram_alloc abstract
	$(FLOW) LEVEL=cram_top place

# every level to GDS: the two partitions side by side, each through its
# ECO stage and views, then the top through its fix stage (the last router
# violations on a partition's obstruction); each level keeps its own pinned
# thread count (flow/flow.mk), so the runs repeat exactly
route: route-partitions
	$(FLOW) LEVEL=cram_top fix

route-partitions:
	$(MAKE) --no-print-directory -j 2 route-cram_replica route-cram_alloc

# the views in a make of their own after the ECO stage: under -j, goals
# of one make run side by side, and the views would read no database
route-cram_replica route-cram_alloc: route-%:
	$(FLOW) LEVEL=$* eco
	$(FLOW) LEVEL=$* abstract

# hand-off sets of both revisions for integration (scripts/handoff.sh):
# each level's routed database, GDS, netlist, parasitics and constraints,
# the top's GDS, LEF and Liberty of each corner, the sign-off reports, the
# spare maps, and B0's GDS XOR against A0
HANDOFF = build/handoff
handoff: route
	$(FLOW) LEVEL=cram_top abstract
	$(MAKE) --no-print-directory b0-layout b0-top
	scripts/handoff.sh a0 $(HANDOFF)/a0
	scripts/handoff.sh b0 $(HANDOFF)/b0

# sign-off of every level of both revisions from its routed database, then
# the project's own checks; outside CI. A0's sign-offs (the partitions',
# then the top's) run side by side with B0's build (its netlist, metal-only
# layout, views and top), then B0's (the allocator's, then the top's) side
# by side with the own checks. Every run and check
# goes on when another fails (-k), and the target fails if any failed.
# make release is the same with the release bars (signoff run --release),
# followed by the hand-off sets of both revisions.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_cram_replica = 3
SIGNOFF_JOBS_cram_alloc = 3
SIGNOFF_JOBS_cram_top = 7
SIGNOFF_JOBS_cram_alloc_b0 = 3
SIGNOFF_JOBS_cram_top_b0 = 6
signoff: route
	status=0; \
	$(MAKE) --no-print-directory -k -j 4 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  signoff-cram_replica signoff-cram_alloc signoff-cram_top b0-build || status=1; \
	$(MAKE) --no-print-directory -k -j 3 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  signoff-cram_alloc_b0 signoff-cram_top_b0 own-checks flat-b0 || status=1; \
	exit $$status

signoff-%:
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS_$*)

# A top's sign-off reads its partitions' runs (levels, and the power of
# each copy), so it starts only after them: run beside them, its levels
# check found no run of its own for either partition's GDS and its power
# counted the top's cells alone (13.6 mW, recorded 74.7 mW).
signoff-cram_top: signoff-cram_replica signoff-cram_alloc
signoff-cram_top_b0: signoff-cram_alloc_b0

b0-build:
	$(MAKE) --no-print-directory b0-synth
	$(MAKE) --no-print-directory b0-layout
	$(MAKE) --no-print-directory b0-top

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(FLOW) LEVEL=cram_top abstract
	scripts/handoff.sh a0 $(HANDOFF)/a0
	scripts/handoff.sh b0 $(HANDOFF)/b0

# the project's own checks of the routed levels
FINAL_V = build/$(1)/results/asap7/$(1)/base/6_final.v
own-checks: scan-shift targets four-state constant-selects flat

# flat timing of the die, each corner and mode in a session of its own
flat:
	status=0; for corner in slow fast; do for mode in func shift; do \
	  scripts/flat_timing.sh $$corner $$mode build/flat/$${corner}_$$mode || status=1; \
	done; done; exit $$status

# flat timing of the die in B0: the B0 allocator's netlist and parasitics
# in place of A0's (B0's top is A0's routed top)
flat-b0:
	status=0; for corner in slow fast; do for mode in func shift; do \
	  FLAT_ALLOC_NETLIST=$(B0_RESULTS)/6_final.v FLAT_ALLOC_SPEF=$(B0_RESULTS)/6_final.spef \
	  scripts/flat_timing.sh $$corner $$mode build/flat_b0/$${corner}_$$mode || status=1; \
	done; done; exit $$status

scan-shift:
	scripts/scan_shift.sh cram_replica $(call FINAL_V,cram_replica) build/scan_shift/cram_replica
	scripts/scan_shift.sh cram_alloc $(call FINAL_V,cram_alloc) build/scan_shift/cram_alloc
	scripts/scan_shift.sh cram_top $(call FINAL_V,cram_top) build/scan_shift/cram_top \
	  $(call FINAL_V,cram_alloc) $(call FINAL_V,cram_replica)

targets:
	scripts/targets.sh cram_replica
	scripts/targets.sh cram_alloc
	scripts/targets.sh cram_top
