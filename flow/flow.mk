LEVEL ?= cram_alloc
FLOW_HOME ?= /opt/orfs/flow
YOSYS ?= yosys
OPENROAD ?= openroad
# threads of each level's runs, fixed, since a run repeats exactly only at
# the same count
CORES_cram_replica := 4
CORES_cram_alloc := 8
CORES_cram_top := 12
NUM_CORES ?= $(CORES_$(LEVEL))

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
WORK ?= $(ROOT)/build/$(LEVEL)
RESULTS := $(WORK)/results/asap7/$(LEVEL)/base
REPORTS := $(WORK)/reports/asap7/$(LEVEL)/base
LOGS := $(WORK)/logs/asap7/$(LEVEL)/base
CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
FUNC_SDC := $(ROOT)/constraints/$(LEVEL).func.sdc
COMMON := $(ROOT)/flow/common
# a level's hooks, those of its clock tree stage (cts_*.tcl) and its
# routing stage (route_*.tcl) apart
LEVEL_HOOKS := $(filter-out $(ROOT)/flow/$(LEVEL)/cts_% $(ROOT)/flow/$(LEVEL)/route_%,$(wildcard $(ROOT)/flow/$(LEVEL)/*.tcl))
CTS_HOOKS := $(wildcard $(ROOT)/flow/$(LEVEL)/cts_*.tcl)
ROUTE_HOOKS := $(wildcard $(ROOT)/flow/$(LEVEL)/route_*.tcl)

# RTL files of the level: the modules below LEVEL, one module per file
RTL_MODULES := $(shell $(YOSYS) -qp 'read_verilog -sv -defer $(ROOT)/rtl/*.v; hierarchy -top $(LEVEL); tee -q -o /dev/stdout ls' 2>/dev/null | sed -n 's/^  \(\$$paramod\\\)\?\([A-Za-z0-9_]*\).*/\2/p' | sort -u)
RTL_FILES := $(sort $(foreach module,$(RTL_MODULES),$(shell grep -lE '^\s*module\s+$(module)\b' $(ROOT)/rtl/*.v)))

# the platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin, and RVT is loaded only for the port driver model.
# Synthesis maps to LVT alone; repair may swap to SLVT where timing needs it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* *_ASAP7_75t_R
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# the flow's own reports stand in for the stock metrics, which take minutes a stage
SETTINGS := LEVEL=$(LEVEL) NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 DONT_USE=$(DONT_USE) SYNTH_DONT_USE=$(SYNTH_DONT_USE)

ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) SKIP_REPORT_METRICS=1 VERILOG_FILES="$(RTL_FILES)"

# abstract views of the partitions, which the top reads; their pins are
# checked against the obstructions of the platform's technology LEF rules
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PARTITIONS := cram_alloc cram_replica
GROUTE_ITERATIONS ?= 3
# The top reads them from build/PARTITION unless REPLICA_VIEWS or
# ALLOC_VIEWS name another folder (views of an earlier stage of a partition);
# the partitions' GDS always comes from build/PARTITION.
REPLICA_VIEWS ?= $(ROOT)/build/cram_replica
ALLOC_VIEWS ?= $(ROOT)/build/cram_alloc
VIEWS := $(if $(filter cram_top,$(LEVEL)),$(wildcard $(REPLICA_VIEWS)/cram_replica.lef $(REPLICA_VIEWS)/cram_replica_*.lib \
  $(ALLOC_VIEWS)/cram_alloc.lef $(ALLOC_VIEWS)/cram_alloc_*.lib))

# stage inputs: files, and the sections of the configuration that the stage reads
# The synthesis stage's database holds the partitions' LEF, so the top's
# synthesis reruns when a view changes: with the views left out, a rebuild
# on new views kept the old pins from its earlier synthesis.
SYNTH_INPUTS = $(RTL_FILES) $(FUNC_SDC) $(VIEWS)
FLOORPLAN_INPUTS = $(RESULTS)/synth.sha256 $(FUNC_SDC) $(VIEWS) \
  $(COMMON)/floorplan.tcl $(COMMON)/macro_check.tcl $(COMMON)/pdn.tcl $(COMMON)/power_check.tcl \
  $(LEVEL_HOOKS)
PLACE_INPUTS = $(RESULTS)/floorplan.sha256 $(FUNC_SDC) $(COMMON)/grant_pins.tcl \
  $(COMMON)/global_place.tcl $(COMMON)/detail_place.tcl $(LEVEL_HOOKS)
CTS_INPUTS = $(RESULTS)/place.sha256 $(FUNC_SDC) $(COMMON)/cts.tcl $(COMMON)/pre_cts.tcl \
  $(COMMON)/late_clocks.tcl $(CTS_HOOKS)
ROUTE_INPUTS = $(RESULTS)/cts.sha256 $(FUNC_SDC) $(ROUTE_HOOKS)
FINAL_INPUTS = $(RESULTS)/route.sha256 $(FUNC_SDC)
ECO_INPUTS = $(RESULTS)/final.sha256 $(FUNC_SDC) $(COMMON)/eco.tcl \
  $(if $(ECO_REROUTE),$(COMMON)/eco_reroute.tcl $(COMMON)/route_retry.tcl)

# a stage reads every section of the configuration except those of the
# other stages; the ECO stage reads the routing section as well as its own.
# A section starts with a comment after a blank line, and comments and blank
# lines are not hashed.
STAGE_SECTIONS := |synthesis|floorplan|placement|clock tree|routing|eco|route fix|
config_sections = awk 'previous == "" && /^\# /{name = "|" substr($$0, 3) "|"; \
  skip = index("$(STAGE_SECTIONS)", name) && !index("|$(1)|", name)} \
  !skip && !/^\#/ && NF; {previous = $$0}' $(CONFIG)

# stage STAGE, RESULT, INPUTS, SECTION, COMMAND: a stage runs again when the
# sha256 of what it reads (settings, its configuration sections, the INPUTS
# files and the previous stage's stamp) differs from the stamp beside its
# result, whatever the files' dates
stage = mkdir -p $(RESULTS); \
  hash=$$( { echo '$(SETTINGS)'; $(call config_sections,$(4)); cat $(3); } | sha256sum | cut -c1-64 ); \
  if [ -f $(2) ] && [ "$$hash" = "$$(cat $(RESULTS)/$(1).sha256 2>/dev/null)" ]; then \
    echo "$(LEVEL) $(1): unchanged"; \
  else \
    rm -f $(RESULTS)/$(1).sha256; \
    start=$$(date +%s); \
    $(5) && echo $$hash > $(RESULTS)/$(1).sha256 && \
    echo "$(LEVEL) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(WORK)/runtimes.txt; \
  fi

.PHONY: netlist synth floorplan place cts route final eco abstract ci-place check-floorplan picture congestion top-groute rtl-files

rtl-files:
	@echo $(RTL_FILES)

synth:
	@test -n "$(RTL_FILES)" || { echo "no RTL found for $(LEVEL)"; exit 1; }
	@$(call stage,synth,$(RESULTS)/1_synth.odb,$(SYNTH_INPUTS),synthesis,\
	  $(ORFS) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth)

# the synthesized netlist alone, for CI's early check of a level whose
# partitions have no views yet
netlist:
	@test -n "$(RTL_FILES)" || { echo "no RTL found for $(LEVEL)"; exit 1; }
	@$(call stage,netlist,$(RESULTS)/1_2_yosys.v,$(SYNTH_INPUTS),synthesis,\
	  $(ORFS) 'DONT_USE_CELLS=$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys)

floorplan: synth
	@$(call stage,floorplan,$(RESULTS)/2_floorplan.odb,$(FLOORPLAN_INPUTS),floorplan,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-floorplan)

place: floorplan
	@$(call stage,place,$(RESULTS)/3_place.odb,$(PLACE_INPUTS),placement,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-place)

cts: place
	@$(call stage,cts,$(RESULTS)/4_cts.odb,$(CTS_INPUTS),clock tree,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-cts)

route: cts
	@$(call stage,route,$(RESULTS)/5_route.odb,$(ROUTE_INPUTS),routing,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-route)

final: route
	@$(call stage,final,$(RESULTS)/6_final.odb,$(FINAL_INPUTS),routing,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-finish do-gds)

# hold repair on the routed database, then the final reports and GDS again
# The repair starts from the final stage's own database, kept as
# 6_pre_eco.*, whichever ECO ran on 6_final since.
eco: final
	@if [ "$$(cat $(RESULTS)/pre_eco.sha256 2>/dev/null)" != "$$(cat $(RESULTS)/final.sha256)" ]; then \
	  for ext in odb sdc spef; do cp $(RESULTS)/6_final.$$ext $(RESULTS)/6_pre_eco.$$ext || exit 1; done; \
	  cp $(RESULTS)/final.sha256 $(RESULTS)/pre_eco.sha256; \
	fi
	@$(call stage,eco,$(RESULTS)/6_final.odb,$(ECO_INPUTS),routing|eco,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' run RUN_SCRIPT=$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=7_eco > /dev/null && \
	  grep -h "FLW-0980\|RSZ-00\|^worst slack\|DRT-0199" $(LOGS)/7_eco.log | tail -6 && \
	  $(call eco_reroute,) && \
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-6_report && \
	  $(eco_later_rounds) && \
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-gds)

# ECO rounds after the first (the level's ECO_ROUNDS, 2 unless set): each
# starts from the previous round's extracted result (6_ecoN) and stops the
# loop when that result has nothing to repair (eco_round_N.skipped)
ECO_ROUNDS := $(or $(shell sed -n 's/^export ECO_ROUNDS *= *//p' $(CONFIG)),2)
eco_later_rounds = ( round=2; while [ $$round -le $(ECO_ROUNDS) ]; do \
	  for ext in odb sdc spef; do cp $(RESULTS)/6_final.$$ext $(RESULTS)/6_eco$$((round - 1)).$$ext || exit 1; done; \
	  rm -f $(RESULTS)/eco_round_$$round.skipped; \
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' run RUN_SCRIPT=$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=7_eco_$$round \
	    ECO_ROUND=$$round ECO_INPUT=6_eco$$((round - 1)) > /dev/null || exit 1; \
	  grep -h "FLW-097[45]\|FLW-0980\|^worst slack\|DRT-0199" $(LOGS)/7_eco_$$round.log | tail -6; \
	  if [ -f $(RESULTS)/eco_round_$$round.skipped ]; then break; fi; \
	  $(call eco_reroute,_$$round) || exit 1; \
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-6_report || exit 1; \
	  round=$$((round + 1)); \
	done )

# A level whose eco section sets ECO_REROUTE_ITERATIONS routes each round's
# result again in a session of its own (eco_reroute.tcl) before the round's
# final report; eco_reroute,SUFFIX names its log after the round.
ECO_REROUTE := $(shell sed -n 's/^export ECO_REROUTE_ITERATIONS *= *//p' $(CONFIG))
eco_reroute = $(if $(ECO_REROUTE),$(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' run RUN_SCRIPT=$(COMMON)/eco_reroute.tcl \
	  RUN_LOG_NAME_STEM=7_eco_reroute$(1) > /dev/null && grep -h "FLW-0990" $(LOGS)/7_eco_reroute$(1).log,true)

# The fix stage of a level whose configuration has a route fix section
# (ROUTE_FIX_ITERATIONS): the last router violations on a partition's
# obstruction, fixed on the ECO stage's result (route_fix.tcl), from the
# newest router report of the ECO stage; then the final report and GDS
# again. It starts from the ECO stage's 6_1_fill, kept as 6_pre_fix
# whichever fix ran on 6_1_fill since. A level without that section has
# nothing to do here.
ROUTE_FIX := $(shell sed -n 's/^export ROUTE_FIX_ITERATIONS *= *//p' $(CONFIG))
FIX_INPUTS = $(RESULTS)/eco.sha256 $(FUNC_SDC) $(COMMON)/route_fix.tcl $(COMMON)/route_retry.tcl

.PHONY: fix
fix: eco
ifneq ($(ROUTE_FIX),)
	@if [ "$$(cat $(RESULTS)/pre_fix.sha256 2>/dev/null)" != "$$(cat $(RESULTS)/eco.sha256)" ]; then \
	  for ext in odb sdc; do cp $(RESULTS)/6_1_fill.$$ext $(RESULTS)/6_pre_fix.$$ext || exit 1; done; \
	  cp $(RESULTS)/eco.sha256 $(RESULTS)/pre_fix.sha256; \
	fi
	@$(call stage,fix,$(RESULTS)/6_final.odb,$(FIX_INPUTS),routing|route fix,\
	  report=$$(ls -t $(REPORTS)/7_eco_reroute_drc.rpt $(REPORTS)/7_eco_drc.rpt 2>/dev/null | head -1); \
	  test -n "$$report" && \
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' run RUN_SCRIPT=$(COMMON)/route_fix.tcl RUN_LOG_NAME_STEM=7_route_fix \
	    ROUTE_FIX_REPORT=$$report > /dev/null && \
	  grep -h "FLW-0958" $(LOGS)/7_route_fix.log && \
	  { test -f $(RESULTS)/route_fix.skipped || \
	    { $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-6_report && $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-gds; }; })
endif

# abstract views for the top from the newest database, in build/LEVEL: the
# LEF, then the Liberty of each corner in an OpenROAD session of its own
ABSTRACT_CORNERS := slow fast typical

abstract:
	@latest=$$(ls -t $(RESULTS)/6_final.odb $(RESULTS)/4_cts.odb $(RESULTS)/3_place.odb 2>/dev/null | head -1); \
	test -n "$$latest" || { echo "$(LEVEL): no placed database"; exit 1; }; \
	for corner in lef $(ABSTRACT_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(COMMON)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner ABSTRACT_ODB=$$latest ABSTRACT_DIR=$(WORK) > /dev/null || exit 1; \
	  grep -h "^abstract" $(LOGS)/abstract_$$corner.log; \
	done; \
	python3 $(ROOT)/scripts/check_abstract.py $(WORK)/$(LEVEL).lef $(TECH_LEF) > $(LOGS)/check_abstract.log; \
	status=$$?; tail -1 $(LOGS)/check_abstract.log; test $$status = 0 || exit 1; \
	if [ "$$latest" = "$(RESULTS)/6_final.odb" ]; then \
	  cp $(RESULTS)/6_final.gds $(WORK)/$(LEVEL).gds && echo "abstract $(WORK)/$(LEVEL).gds"; \
	else \
	  rm -f $(WORK)/$(LEVEL).gds; \
	fi

# picture of a database: runs/img/LEVEL_STAGE.png, STAGE place or final
PICTURE_STAGE ?= place
PICTURE_DB = $(RESULTS)/$(if $(filter final,$(PICTURE_STAGE)),6_final,3_place).odb
picture:
	@mkdir -p $(ROOT)/runs/img $(WORK)/pictures
	@PICTURE_ODB=$(PICTURE_DB) PICTURE_FILE=$(WORK)/pictures/$(LEVEL)_$(PICTURE_STAGE).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(COMMON)/picture.tcl > $(LOGS)/picture.log 2>&1 || \
	  { tail -5 $(LOGS)/picture.log; exit 1; }
	@cp $(WORK)/pictures/$(LEVEL)_$(PICTURE_STAGE).png $(ROOT)/runs/img/$(LEVEL)_$(PICTURE_STAGE).png
	@echo "$(ROOT)/runs/img/$(LEVEL)_$(PICTURE_STAGE).png, congestion in $(WORK)/pictures"

# trial global route of the placed database
congestion:
	@$(ORFS) run RUN_SCRIPT=$(COMMON)/congestion.tcl RUN_LOG_NAME_STEM=3_congestion > /dev/null
	@sed -n '/Final congestion report/,/^Total/p' $(LOGS)/3_congestion.log

# trial global route of the placed top on the partitions' abstracts: overflow,
# traffic across the spine and the central channel, and the congestion picture
top-groute:
	@mkdir -p $(WORK)/pictures
	@$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/cram_top/global_route.tcl RUN_LOG_NAME_STEM=3_top_groute \
	  GROUTE_ODB=3_place.odb GROUTE_SDC=3_place.sdc GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) \
	  IMAGE_DIR=$(WORK)/pictures QT_QPA_PLATFORM=offscreen > /dev/null
	@cat $(REPORTS)/top_groute.rpt

# floorplan and scan targets of the placed database
check-floorplan:
	@LEVEL=$(LEVEL) ODB=$(or $(ODB),$(RESULTS)/3_place.odb) CONFIG=$(CONFIG) \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(ROOT)/scripts/check_floorplan.tcl

# CI: the flow through global placement, held to four rules
ci-place: floorplan
	@$(call stage,global_place,$(RESULTS)/3_3_place_gp.odb,$(PLACE_INPUTS),placement,\
	  $(ORFS) 'DONT_USE_CELLS=$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	@tclsh $(COMMON)/ci_checks.tcl $(LEVEL) $(LOGS) $(REPORTS)
