# Detailed routing on a routed database that retries after DRT-1231.
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a cell that the change did not touch. Every net of that pin's cell is
# then routed afresh from its guide, and the route runs again, at most three
# times. The ECO stage (eco.tcl) holds the same loop inline, since its text
# is an input of every level's ECO stamp.
proc detailed_route_retry {report route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1 {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$pins eq "" || $attempt >= 3} {
      error $message
    }
    foreach {- pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $name]]
      }
      if {$inst eq "NULL"} {
        error "route: no cell $name for the pin $pin without access point"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
      utl::warn FLW 979 "Route: $pin had no access point (attempt $attempt); [llength $nets] nets of its cell routed afresh: [join $nets {, }]."
    }
  }
}
