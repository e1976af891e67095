# revision B0: the A0 sources copied to build/b0/src and patched there

SIGNOFF ?= signoff
B0_JOBS ?= 2
B0_SOURCE = build/b0/src
B0_PATCHES = eco/b0/rtl.patch eco/b0/tb.patch eco/b0/model.patch

.PHONY: b0-src b0-bench b0-function b0-synth b0-layout b0-layout-run b0-views b0-top

# a patch that does not apply exactly, or was applied already, stops the copy
b0-src:
	rm -rf $(B0_SOURCE)
	mkdir -p $(B0_SOURCE)
	cp -r rtl tb model $(B0_SOURCE)
	for patch in $(B0_PATCHES); do \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -d $(B0_SOURCE) -i $(CURDIR)/$$patch || \
	    { echo "b0-src: $$patch does not apply to the A0 sources" >&2; exit 1; }; \
	done

b0-bench: b0-src
	$(B0_SOURCE)/tb/run.sh $(CURDIR)/build/b0/bench

b0-function: b0-src
	$(SIGNOFF) run signoff/cram_alloc_b0.toml --only lock,design,bench,coverage,mutants -j $(B0_JOBS) --out build/b0/signoff_function

# synthesis of the patched allocator with the A0 settings, for equivalence
B0_SYNTH = build/b0/synth
B0_RTL = $(addprefix $(CURDIR)/$(B0_SOURCE)/rtl/,cram_alloc.v cram_alloc_prefix.v cram_alloc_register.v cram_alloc_update_queue.v)

b0-synth: b0-src
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=cram_alloc WORK=$(CURDIR)/$(B0_SYNTH) RTL_FILES="$(B0_RTL)" NUM_CORES=$(B0_JOBS) synth

# metal-only change on A0's routed allocator, then its reports, netlist,
# SPEF and GDS as the flow variant b0, and the spare map
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
B0_A0_ODB ?= $(CURDIR)/build/cram_alloc/results/asap7/cram_alloc/base/6_final.odb
B0_A0_SDC ?= $(firstword $(wildcard $(B0_A0_ODB:.odb=.sdc)) $(CURDIR)/constraints/cram_alloc.func.sdc)
B0_LAYOUT ?= $(CURDIR)/build/b0/layout
B0_RESULTS = $(B0_LAYOUT)/results/asap7/cram_alloc/b0
B0_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/cram_alloc/config.mk \
  WORK_HOME=$(B0_LAYOUT) FLOW_VARIANT=b0 NUM_CORES=$(B0_JOBS) SKIP_REPORT_METRICS=1

# The patch's route ends where the router in the ECO's session stops; the
# saved database is then routed again in a session of its own
# (flow/common/eco_reroute.tcl), as at the top, with this iteration cap: on
# the patch on A0 of 6e53265 the ECO's session ended at 21 violations (its
# last iterations changed none), where a new session read 4 after its
# first iteration, the total wire length unchanged, and 0 after its fourth
# (one via fewer, the wire length equal to the micron).
B0_REROUTE_ITERATIONS ?= 40

# The layout is redone when what it reads changes: A0's database (by the
# stamp of the stage that wrote it), its SDC, the ECO script, the patches,
# the spare map script and the thread count.
B0_LAYOUT_INPUTS = $(dir $(B0_A0_ODB))eco.sha256 $(B0_A0_SDC) $(CURDIR)/eco/b0/metal_eco.tcl $(CURDIR)/flow/common/route_retry.tcl \
  $(CURDIR)/flow/common/eco_reroute.tcl \
  $(addprefix $(CURDIR)/,$(B0_PATCHES)) $(CURDIR)/scripts/spare_map.tcl

b0-layout:
	@test -f $(B0_A0_ODB) || { echo "b0-layout: no A0 database $(B0_A0_ODB)" >&2; exit 1; }
	@hash=$$( { echo 'B0_JOBS=$(B0_JOBS) B0_REROUTE_ITERATIONS=$(B0_REROUTE_ITERATIONS)'; cat $(B0_LAYOUT_INPUTS); } | sha256sum | cut -c1-64 ); \
	if [ -f $(B0_RESULTS)/6_final.odb ] && [ "$$hash" = "$$(cat $(B0_RESULTS)/b0.sha256 2>/dev/null)" ]; then \
	  echo "b0-layout: unchanged"; \
	else \
	  rm -f $(B0_RESULTS)/b0.sha256 && \
	  $(MAKE) --no-print-directory b0-layout-run && \
	  echo $$hash > $(B0_RESULTS)/b0.sha256; \
	fi

b0-layout-run:
	rm -f $(B0_RESULTS)/6_1_fill.odb
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/b0/metal_eco.tcl RUN_LOG_NAME_STEM=7_b0_eco \
	  B0_A0_ODB=$(B0_A0_ODB) B0_A0_SDC=$(B0_A0_SDC) > /dev/null
	@test -f $(B0_RESULTS)/6_1_fill.odb || { echo "b0-layout: the ECO wrote no database" >&2; exit 1; }
	$(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_reroute.tcl RUN_LOG_NAME_STEM=7_b0_reroute \
	  ECO_REROUTE_FROM=7_b0_eco_drc.rpt ECO_REROUTE_REPORT=7_b0_reroute_drc.rpt \
	  ECO_REROUTE_ITERATIONS=$(B0_REROUTE_ITERATIONS) > /dev/null
	@grep -h "FLW-0990" $(B0_LAYOUT)/logs/asap7/cram_alloc/b0/7_b0_reroute.log
	$(B0_ORFS) do-6_report do-gds
	LEVEL=cram_alloc ODB=$(B0_RESULTS)/6_final.odb SPARE_MAP=$(B0_RESULTS)/cram_alloc_b0_spares.csv \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(CURDIR)/scripts/spare_map.tcl
	@grep -h ',yes,' $(B0_RESULTS)/cram_alloc_b0_spares.csv | cut -d, -f2-10

# the B0 allocator's views for the top, each in an OpenROAD session of its
# own, from its metal-only layout; B0 keeps A0's pins, so its LEF must equal
# A0's, and a difference stops the target
B0_VIEWS = $(CURDIR)/build/b0/views
A0_ALLOC_LEF ?= $(CURDIR)/build/cram_alloc/cram_alloc.lef

b0-views:
	@test -f $(B0_RESULTS)/6_final.odb || { echo "b0-views: no B0 layout $(B0_RESULTS)/6_final.odb" >&2; exit 1; }
	mkdir -p $(B0_VIEWS)
	for corner in lef slow fast typical; do \
	  $(B0_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(B0_RESULTS)/6_final.odb ABSTRACT_DIR=$(B0_VIEWS) > /dev/null || exit 1; \
	done
	cmp $(B0_VIEWS)/cram_alloc.lef $(A0_ALLOC_LEF) || { echo "b0-views: the B0 allocator's LEF differs from A0's" >&2; exit 1; }
	ls -l $(B0_VIEWS)

# the top in B0: A0's routed top, unchanged, streamed again with the B0
# allocator's layout, as the flow variant b0 of the top, and its views
# (LEF, and Liberty of each corner in a session of its own) on the B0
# allocator's views
A0_TOP_RESULTS ?= $(CURDIR)/build/cram_top/results/asap7/cram_top/base
B0_TOP = $(CURDIR)/build/b0/top
B0_TOP_RESULTS = $(B0_TOP)/results/asap7/cram_top/b0
B0_TOP_ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/cram_top/config.mk \
  WORK_HOME=$(B0_TOP) FLOW_VARIANT=b0 NUM_CORES=$(B0_JOBS) SKIP_REPORT_METRICS=1 ALLOC_VIEWS=$(B0_VIEWS)

b0-top: b0-views
	@test -f $(A0_TOP_RESULTS)/6_final.odb || { echo "b0-top: no A0 top $(A0_TOP_RESULTS)/6_final.odb" >&2; exit 1; }
	rm -rf $(B0_TOP) && mkdir -p $(B0_TOP_RESULTS) $(B0_TOP)/logs/asap7/cram_top/b0 $(B0_TOP)/reports/asap7/cram_top/b0
	for ext in odb def v spef sdc; do cp $(A0_TOP_RESULTS)/6_final.$$ext $(B0_TOP_RESULTS) || exit 1; done
	$(B0_TOP_ORFS) ADDITIONAL_GDS="$(CURDIR)/build/cram_replica/cram_replica.gds $(B0_RESULTS)/6_final.gds" do-gds
	@test -s $(B0_TOP_RESULTS)/6_final.gds || { echo "b0-top: no GDS written" >&2; exit 1; }
	for corner in lef slow fast typical; do \
	  $(B0_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$(B0_TOP_RESULTS)/6_final.odb ABSTRACT_DIR=$(B0_TOP) > /dev/null || exit 1; \
	done
	ls -l $(B0_TOP)
