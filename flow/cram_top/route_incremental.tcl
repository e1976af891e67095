# The flow closes each step of its global route stage with an incremental
# route, which stops on overflow (GRT-0116) even where that step changed no
# net. The top's first route hands its guides on with the overflow that it
# leaves at the partitions' pin edges (GLOBAL_ROUTE_ARGS), so the
# incremental routes of this stage accept it too.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    return [::global_route_stock {*}$args]
  }
}

# The repairs after the first global route use the ECO round's margins
# (slew 20%, hold 20 ps, config.mk's eco section; written out here, since
# this hook is an input of the route stage and that section is not),
# so that the routed database leaves the round little to repair;
# capacitance keeps 10%.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 20
utl::info FLW 949 "Route stage repairs: slew margin $::env(SLEW_MARGIN)%, capacitance margin $::env(CAP_MARGIN)%, hold margin $::env(HOLD_SLACK_MARGIN) ps."
