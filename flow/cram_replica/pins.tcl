# pins of the R0 frame (u_replica0). The lane bus leaves east toward the spine,
# grants and updates arrive from the north under the top's M7 drop tracks, and
# the clock sits at the north-east corner, which faces the die centre.
# Pins reach 0.8 um into the 1.08 um margin. The outer 0.6 um of the margin
# is kept free of the block's own wires on the layers beside the pin layer
# (global_place.tcl), and the abstract is cut back there, so the top can
# reach the pins from the side. Pins of 1.0 um ended 0.08 um from the M5
# and M6 straps at the core's edge, and the router could not clear the
# spacing where a pin shares a strap's track.
set_pin_length -hor_length 0.8 -ver_length 0.8

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list [expr {[info exists bit] ? $bit : 0}] $name]
      unset -nocomplain bit
    }
  }
  return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}

# lane bus, bit 0 at the south end, on M4 alone: mirrored copies cannot
# keep both M4 and M6 pins on the top's tracks, since the two pitches admit
# no common mirror offset. Two pins stand on every three M4 tracks, centred
# on the edge (73.7 um). The facing replica's bits arrive on the same
# tracks, so with a pin on every track (49 um) the spine's M4 was taken
# whole by the lanes along the band, the via stacks of the merge cells'
# vertical nets found no M4 between them, and the top's router reached 72
# lane pins from over the partition (runs/cram_top_route.rst). The third
# track stays free in the spine.
proc place_lanes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m4 [[ord::get_db_tech] findLayer M4]
  set grid [$block findTrackGrid $m4]
  lassign [$grid getGridPatternY 0] origin count step
  set lanes [port_bits lane_data*]
  set span [expr {[llength $lanes] + [llength $lanes] / 2}]
  set middle [expr {round((([$die yMin] + [$die yMax]) / 2.0 - $origin) / $step)}]
  set first [expr {$middle - $span / 2}]
  if {$first < 0 || $first + $span > $count} {
    utl::error FLW 947 "Lane pins: $span tracks from track $first do not fit the $count M4 tracks of the edge."
  }
  set length 0.8
  set x [expr {[$die xMax] / double($dbu) - $length / 2}]
  set width [expr {[$m4 getWidth] / double($dbu)}]
  set bit 0
  foreach pin $lanes {
    set track [expr {$first + $bit + $bit / 2}]
    set y [expr {($origin + $track * $step) / double($dbu)}]
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -pin_size [list $length $width]
    incr bit
  }
  utl::info FLW 948 "Lane pins: [llength $lanes] on M4, two on every three tracks from y = [format %.3f [expr {($origin + $first * $step) / double($dbu)}]] um."
}
place_lanes

# grant and update, one slot a pin, spread over the window in the order that
# the allocator's south edge repeats
source [file join [file dirname [info script]] .. common grant_pins.tcl]
constrain_slots top 11 94 [lmap pin [replica_grant_pins] {list $pin}]

# controls, scan and spares beside the clock
set controls {}
foreach bus {rst_n ctl_gate_on scan_en scan_in* scan_out* spare_in* spare_out*} {
  lappend controls {*}[port_bits $bus]
}
set_io_pin_constraint -region top:94.5-98 -pin_names $controls
set_io_pin_constraint -region top:98-99 -pin_names clk
