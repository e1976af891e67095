# Detailed routing again, in an OpenROAD session of its own, on the ECO
# round's saved database (6_1_fill), where the round's route ended with
# violations. The level's ECO_REROUTE_ITERATIONS (its eco section) sets the
# router's iteration cap here; a level without it has no such step
# (flow.mk). B0's metal-only patch runs it too (eco/b0.mk), on its own
# report names.
#
# Why a session of its own: the top's ECO round at c613967 ended its route
# at 141 violations, and at eabd290 two more runs of the router in the same
# session went to 146 and 151, where the router run on a copy of the saved
# database in a new session (a probe, four threads, 40 iterations) took the
# same 141 to 20 in its first iterations and to 4 in the end. The cause of
# the difference was not separated.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [info script]] route_retry.tcl]

proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 989 "ECO reroute: no router report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# the round's router report, and this session's: the ECO stage's names
# unless ECO_REROUTE_FROM and ECO_REROUTE_REPORT name others (B0's patch)
set from 7_eco_drc.rpt
set to 7_eco_reroute_drc.rpt
if {[info exists ::env(ECO_REROUTE_FROM)]} {
  set from $::env(ECO_REROUTE_FROM)
}
if {[info exists ::env(ECO_REROUTE_REPORT)]} {
  set to $::env(ECO_REROUTE_REPORT)
}
set before [route_violations $::env(REPORTS_DIR)/$from]
if {$before == 0} {
  utl::info FLW 990 "ECO reroute: the round's route ended at 0 violations; nothing routed."
  exit
}
# the level's routing layers, as in its route stage
source_env_var_if_exists PRE_DETAIL_ROUTE_TCL
set report $::env(REPORTS_DIR)/$to
detailed_route_retry $report [list -droute_end_iter $::env(ECO_REROUTE_ITERATIONS)]
set after [route_violations $report]
utl::info FLW 990 "ECO reroute: router violations $before before, $after after."
if {![design_is_routed]} {
  utl::error FLW 989 "ECO reroute: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
