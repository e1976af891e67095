# Detailed routing on a routed database that retries after DRT-1231.
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a cell that the change did not touch. The signal nets of that pin's
# cell are then routed afresh from their guides, and the route runs again,
# at most three times; its clock net only if the same pin fails again, so
# that a metal-only change keeps A0's clock wires where it can (B0's layout
# on the allocator of 9129d4e routed a clock leaf net again this way, and
# missed setup by 0.45 ps at rst_n into grant_select[91], which A0 meets by
# 0.001 ps; the cause was not separated). The ECO stage
# (eco.tcl) holds a loop like this one inline, since its text is an input of
# every level's ECO stamp.
proc detailed_route_retry {report route_args} {
  set block [ord::get_db_block]
  set failed_pins {}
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
      set skip {POWER GROUND}
      if {$pin ni $failed_pins} {
        lappend skip CLOCK
        lappend failed_pins $pin
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni $skip && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets [$net getName]
        }
      }
      utl::warn FLW 979 "Route: $pin had no access point (attempt $attempt); [llength $nets] nets of its cell routed afresh: [join $nets {, }]."
    }
  }
}
