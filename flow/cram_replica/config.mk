export PLATFORM = asap7
export DESIGN_NAME = cram_replica
export DESIGN_NICKNAME = cram_replica

PROJECT_ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)
HOOKS := $(PROJECT_ROOT)/flow

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/cram_replica.func.sdc
export FUNC_SDC = $(SDC_FILE)
# scan_en stays free in the flow, so that shift paths get hold repair
export SCAN_EN_FREE = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
# repair at both corners; the SRAM has one typical view, read at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# adders are mapped by ABC with the rest of the logic, not by the stock map
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# 48% starting utilization with the scan flip-flops: 1,420 um2 of cells and
# 2,809 um2 of SRAM in a core of 8,925 um2
export DIE_AREA = 0 0 100 93.42
export CORE_AREA = 1.08 1.08 98.92 92.34
export MACRO_PLACEMENT_TCL = $(HOOKS)/cram_replica/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# the macro placer still runs over the fixed SRAMs and checks them with this
# halo; the platform's 10 um does not fit the core height
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(HOOKS)/common/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/common/macro_check.tcl
export PDN_TCL = $(HOOKS)/common/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/common/power_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export IO_PLACER_H = M4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/cram_replica/pins.tcl
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/common/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/common/detail_place.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock pins join the register tree after it is built
export PRE_CTS_TCL = $(HOOKS)/common/pre_cts.tcl
export POST_CTS_TCL = $(HOOKS)/common/cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
# the SRAM model has no layout; the GDS leaves its cell empty
export GDS_ALLOW_EMPTY = fakeram.*
# Clean runs converged within ten iterations; one that stalls on a few
# violations stops at twenty rather than the router's 64.
export DETAILED_ROUTE_END_ITERATION = 20

# eco
# The ECO round repairs hold to a 5 ps margin (10 ps at the other levels).
# With 10, the round on the build with the lane pins on two of every three
# tracks (worst hold +3.9 ps before it) put 103 hold buffers on 118
# endpoints, about 40 of them in the crowded rows under the north edge;
# with 5 it puts 5.
export ECO_HOLD_MARGIN = 5
# The clock tree's non-default rules come off in the round
# (flow/common/eco.tcl).
export ECO_CLOCK_NDR = off
