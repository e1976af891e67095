export PLATFORM = asap7
export DESIGN_NAME = cram_alloc
export DESIGN_NICKNAME = cram_alloc

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
HOOKS := $(PROJECT_ROOT)/flow

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cram_alloc.func.sdc
export FUNC_SDC = $(SDC_FILE)
# scan_en stays free in the flow, so that shift paths get hold repair
export SCAN_EN_FREE = 1

# libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
# repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# adders are mapped by ABC with the rest of the logic, not by the stock map
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# 52% starting utilization with the scan flip-flops: 3,740 um2 of cells in
# a core of 7,235 um2
export DIE_AREA = 0 0 100 76.14
export CORE_AREA = 1.08 1.08 98.92 75.06
export POST_FLOORPLAN_TCL = $(HOOKS)/common/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/common/macro_check.tcl
export PDN_TCL = $(HOOKS)/common/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/common/power_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# Pins stand at least three tracks apart. With one, the placer packed the
# east pins on every M6 track over a few um, where the top's east buses
# leave along those rows: 220 of the top's 257 global-route overflow lay in
# those gcell rows (runs/cram_top_route.rst, rebuild at d2ef258). Three
# tracks keep every 2 um of the east edge to 11 pins of 31 M6 tracks and
# 14 of 42 on M4 in a placement trial.
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/cram_alloc/pins.tcl
export PLACE_DENSITY = 0.60
# the placer's routability mode never reached its target here and took most
# of the placement time, while a trial global route showed no overflow
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/common/detail_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock pins join the register tree after it is built
export PRE_CTS_TCL = $(HOOKS)/common/pre_cts.tcl
export POST_CTS_TCL = $(HOOKS)/common/cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
# Clean runs converged within ten iterations; one that stalls on a few
# violations stops at twenty rather than the router's 64.
export DETAILED_ROUTE_END_ITERATION = 20
