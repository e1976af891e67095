TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME = cram_top
export DESIGN_NICKNAME = cram_top
export PLATFORM = asap7

# partition views
REPLICA_VIEWS ?= $(PROJECT_DIR)/build/cram_replica
ALLOC_VIEWS ?= $(PROJECT_DIR)/build/cram_alloc
export ADDITIONAL_LEFS = $(REPLICA_VIEWS)/cram_replica.lef $(ALLOC_VIEWS)/cram_alloc.lef
export ADDITIONAL_LIBS = $(REPLICA_VIEWS)/cram_replica_slow.lib $(ALLOC_VIEWS)/cram_alloc_slow.lib

# libraries and corners
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REPLICA_VIEWS)/cram_replica_fast.lib $(ALLOC_VIEWS)/cram_alloc_fast.lib

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SYNTH_BLACKBOXES = cram_alloc cram_replica
export SDC_FILE = $(PROJECT_DIR)/constraints/cram_top.func.sdc
export FUNC_SDC = $(SDC_FILE)
# scan_en stays free in the flow, so that its net is buffered and shift
# paths get hold repair
export SCAN_EN_FREE = 1
export SYNTH_HIERARCHICAL = 1
export ADDER_MAP_FILE =
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# The die is two replicas, the spine and the two 1.08 um margins wide, and
# the south strip, two replica rows, the central channel, the gap under
# u_alloc, u_alloc and the north strip high; floorplan.tcl derives it again
# from the abstracts. The core stands 1.08 um inside every edge, clear of
# the port pins.
export DIE_AREA ?= 0 0 247.212 297
export CORE_AREA ?= 1.08 1.08 246.132 295.92
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/structures.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/supply_pins.tcl
# Rows stop 3 um short of a partition's side edges, so that the top's wires
# reach the lane pins in the spine and the allocator's east pins in the
# return region past the cells beside them. In trial global routes on the
# routed views, 3 um left 448 overflow against 590 with 1 um, and 533
# against 1,065 with the return register aligned (runs/cram_top_groute.rst,
# runs 14 to 17).
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 1

# placement
# The cells can only move within the top's own areas, and the congestion
# that they meet lies over the partitions, where no move helps, so placement
# is timing driven only.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/detail_place.tcl

# Buffers that repair puts on long nets can land over a partition, half a
# partition away from the nearest row.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
# common clock arrival of every register of the die at the slow corner
export CLOCK_TARGET_PS = 530
# Sink clusters at most 30 um across. Clustered by the sink buffer's
# capacitance alone, the builder gave spare flip-flops in the top's empty
# strips leaves of their own with drivers up to 65 um away (99.5 ps of
# clock slew at TT on spare_92_flop at b3b9f6d, against 60 ps).
export CTS_CLUSTER_DIAMETER = 30
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
# Global routing of the top runs thirty congestion iterations. With M7 out
# of the router's transition-layer halving (fastroute.tcl), a trial on the
# placed top left 542 overflow after three iterations and 110 after thirty;
# the route stage on the partitions' routed views ended at 673 after thirty
# (about 80 minutes), all in the gcells along u_replica3's spine edge. A
# rebuild with five iterations left 1,096 and cost detailed routing far
# more than the time saved (runs/cram_top_groute.rst, route stage). The
# remainder is handed on to detailed routing (-allow_congestion) and counted
# as open.
# The flow's repairs between incremental routes run on the global route's
# parasitics, with the ECO round's margins (route_incremental.tcl). With
# them left to the ECO stage, the route stage of the rebuild on the opened
# abstracts (flow of f042992, global route at 0 overflow) left 219 slew
# misses at SS and hold at -5.0 ps, and the ECO round's first repair then
# inserted 820 slew and 98 hold buffers under the incremental global route
# (about 80 minutes), rerouted 2,869 nets and ended its detailed route at
# 148 violations against the route stage's 10. The stage's own incremental
# routes accept overflow as before.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_incremental.tcl
# The platform has no antenna diode (GRT-0246), so antenna repair after global
# routing can only reroute; on the top's guides it left the design without
# global routes (EST-0005). It is left out there; detailed routing and the
# antenna check of sign-off still see every antenna.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route.tcl
# Detailed routing stops after ten iterations. In the first full run the
# violations fell from 6,708 to 425 by the fourth and only to 358 by the
# ninth, at pins on u_alloc's east edge and in the unobstructed band along
# the partitions' edges, while each iteration took three to four minutes.
export DETAILED_ROUTE_END_ITERATION = 10
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
# partitions' layouts, merged into the GDS; the SRAM model has no layout
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/cram_replica/cram_replica.gds $(PROJECT_DIR)/build/cram_alloc/cram_alloc.gds
export GDS_ALLOW_EMPTY = fakeram.*

# eco
# The ECO round repairs slew with 20% margin and hold with 20 ps. With 10
# and 10, sign-off of the rebuild at d2ef258 read one return-data wire at
# 324 ps of slew against 320, and flat timing a hold miss of 0.6 ps at FF
# from u_alloc/beat_five[31] into the return mask, which the partition's
# fast view had put above the margin.
export ECO_SLEW_MARGIN = 20
export ECO_HOLD_MARGIN = 20
# Setup is repaired to 25 ps (5 ps by default): flat timing derates the
# partitions' own clock trees, which their views do not, and read the
# output ret_data[985] at -2.8 ps where the round's own timing had +8.5 ps
# and sign-off +18.7 ps (rebuild of cdcb8bb).
export ECO_SETUP_MARGIN = 25
# Each round's route runs again in a session of its own on the round's saved
# database, with up to 40 iterations (flow/common/eco_reroute.tcl). At
# eabd290 the round's route stood at 141 violations, and two more runs of the
# router in the same session (ECO_ROUTE_PASSES = 3) went to 146 and 151; the
# router run in a new session on a copy of the saved database of c613967
# took 141 to 20 in its first iterations and to 4 after 40.
export ECO_REROUTE_ITERATIONS = 40

# route fix
# The last router violations on a partition's obstruction are fixed on the
# ECO stage's result (flow/common/route_fix.tcl): for each, the layer above
# is closed over a 0.5 um strip of the partition's core along its nearest
# core edge, for that session only, and the violating nets are routed
# again, up to 20 iterations. At 6e53265 the ECO round's route ended at 20
# violations and 40 more iterations in a session of their own at 4, each an
# M6 wire of a top net from a via off an M7 track over a partition's core
# within 0.4 um of its edge.
export ROUTE_FIX_REACH = 0.5
export ROUTE_FIX_ITERATIONS = 20
