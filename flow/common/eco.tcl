# Hold repair on the routed database. Repair adds delay cells on the
# failing paths; only the nets whose pins changed are routed again.
# ECO_INPUT names the database, constraints and parasitics that the round
# starts from: 6_pre_eco (the final stage's) in the first round, the first
# round's extracted result in a second (flow.mk, ECO_ROUNDS).
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_pre_eco"}]
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input.odb $eco_input.sdc
# The flow's own stages apply the dont-use list after loading (the stock
# place, clock tree and route scripts); without it here, the top's round
# repaired with 1,015 RVT and xp cells (BUFx4f_R, BUFx3_R, HB4xp67_R).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_input.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# A later round runs only where the earlier one's extracted result still
# misses: the first round times the nets it changes from the global route,
# and at the top the routed wires came out longer. Its rst_n path into
# return_tag[5] read +64.8 ps before the round and -21.9 ps after it, from
# 88 ps more data delay on rerouted nets (input484's net 17.8 to 26.3 fF),
# where the round's own timing had read every endpoint met.
if {$eco_round > 1} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  utl::info FLW 975 [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses on extracted parasitics." \
    $eco_round [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews $caps]
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
    utl::info FLW 974 "ECO round $eco_round: nothing to repair."
    set marker [open $::env(RESULTS_DIR)/eco_round_$eco_round.skipped w]
    close $marker
    exit
  }
}

# pins and places of every net before repair
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]}]]
  }
  return $pins
}
set before [net_pins]
# master and place of every cell before repair
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# New and rerouted wires are timed from the global route, like the rest:
# with only the extracted parasitics loaded, the halfway buffers' wires were
# timed as bare pins and the allocator's scan_out[16] missed output setup.
# A later round estimates them from placement: the global routes that a
# first round leaves behind did not reach every pin of its new nets
# (RSZ-0074 at wire5864 in the top's second round), and few nets change.
if {$eco_round > 1} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
# The nets that the repairs leave alone keep their extracted parasitics: the
# global route's estimate put the allocator's net4625 (a buffer with 34
# loads) at less than the repair's 225 ps, where the extraction gave 296 ps
# at SS, and hid a -4.5 ps setup miss. Nets that a repair changes are
# estimated from the global route again, as above.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_input.spef
}
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The placer's grid must be read before the first insert_buffer, which
# legalizes the new buffer: without it the replica's first halfway buffer
# stopped the session with a floating-point exception (SIGFPE).
check_placement

# 10 ps of margin, as in the flow's own repair; flat timing reads hold
# inside a block a few ps worse than the block alone
# input ports that reach logic without a buffer get one; the scan chain
# hook can leave a chain's first flip-flop straight on its port
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # a port that drives buffers only (hold buffers too) is left alone: after
  # a round's repair a port can drive two, and each insert_buffer here
  # legalizes the block and moves pins off their global routes (RSZ-0074 in
  # a second round)
  set loads [$net getITerms]
  set logic 0
  foreach load $loads {
    if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  regsub -all {\W+} [$bterm getName] _ name
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name ${name}_eco_buffer
  incr buffered
}
utl::info FLW 982 "ECO: $buffered input ports buffered."

# In the top, a partition output pin whose one load is a buffer over 100 um
# away gets a buffer of its own beside the pin, at the nearest point of a
# row. Repair at placement put such a buffer over u_replica3, 183 um from
# its scan_out[8] pin, and detailed placement moved it on to the return
# region's corner, so the partition's weak output drove the whole wire
# (-72.7 ps at the port scan_out[62] at the clock-tree stage of commit
# 14afce2). Moving that buffer instead left it where the legalizer found no
# site. Each insert_buffer here legalizes the whole top (about 70 s).
# Partitions hold no partition.
if {$::env(DESIGN_NAME) eq "cram_top"} {
  set pin_buffers 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match cram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $loads] != 1} {
        continue
      }
      set load [[lindex $loads 0] getInst]
      if {![string match BUF* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$load getLocation] x y
      if {abs($x - $pin_x) + abs($y - $pin_y) <= 100 * $dbu} {
        continue
      }
      # the point of a row nearest the pin
      set best ""
      foreach row [$block getRows] {
        set box [$row getBBox]
        set rx [expr {min(max($pin_x, [$box xMin]), [$box xMax] - 2 * $dbu)}]
        set ry [expr {[$box yMin] + [$box dy] / 2}]
        set d [expr {abs($rx - $pin_x) + abs($ry - $pin_y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
          set best [list $d $rx $ry]
        }
      }
      regsub -all {\W+} [$inst getName]_[[$iterm getMTerm] getName] _ name
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {double([lindex $best 1]) / $dbu}] [expr {double([lindex $best 2]) / $dbu}]] \
        -buffer_name ${name}_pin_buffer
      incr pin_buffers
    }
  }
  utl::info FLW 946 "ECO: $pin_buffers partition outputs buffered beside their pins."
}

# A scan port can lie 150 um from its chain's end, and the one wire between
# the port's buffer and the chain's flip-flop then broke the 250 ps slew
# limit at the allocator's scan_out[22] (the buffer beside the flip-flop)
# and at a chain's first SI (the buffer beside the port). Such a wire gets
# a buffer halfway along it.
proc pin_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}
# the one other pin of a two-pin net
proc far_end {net pin} {
  set pins [concat [$net getBTerms] [$net getITerms]]
  if {[llength $pins] != 2} {
    return ""
  }
  return [lindex [lsearch -all -inline -not -exact $pins $pin] 0]
}
# Not in the top: there, in the ECO session, each insert_buffer legalized
# all of the top's 10,920 cells (about 70 s each), and the step found 231
# such wires (return data from the register to its port); repair_design
# below takes their slew.
set halfway 0
foreach bterm [expr {$::env(DESIGN_NAME) eq "cram_top" ? {} : [$block getBTerms]}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set from $bterm
  for {set step 0} {$step < 4} {incr step} {
    set to [far_end $net $from]
    if {$to eq ""} {
      break
    }
    lassign [pin_place $from] x0 y0
    lassign [pin_place $to] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > 100 * $dbu} {
      regsub -all {\W+} [$bterm getName] _ name
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -buffer_name ${name}_halfway
      incr halfway
      break
    }
    # past a buffer, to the wire on its far side
    if {[string match *dbBTerm* $to]} {
      break
    }
    set inst [$to getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] eq "SIGNAL" && $pin ne $to} {
        set from $pin
      }
    }
    set net [$from getNet]
    if {$net eq "NULL"} {
      break
    }
  }
}
utl::info FLW 985 "ECO: $halfway port wires of over 100 um buffered halfway."

# Supply pins of cells that a hook added and marked dont-touch before the
# supply rules ran stay open, since global_connect skips dont-touch cells
# (ODB-0383): the top's spare clusters had 1,404 such pins.
set touched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend touched $inst
  }
}
global_connect
foreach inst $touched {
  $inst setDoNotTouch 1
}
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
utl::info FLW 986 "ECO: supply pins connected on [llength $touched] dont-touch cells; $open_supply supply pins left open."

# The clock ports' nets stay as routed. The replica's first round buffered
# its clk port net for slew, and the router then left the port unconnected
# (sign-off: clk open), which the route stage had connected.
set clock_port_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_port_nets [$bterm getNet]
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# slew and capacitance, then setup, then hold, with the level's margins
# (ECO_SLEW_MARGIN in percent, ECO_HOLD_MARGIN and ECO_SETUP_MARGIN in ps;
# 10, 10 and 5 unless set)
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -verbose

# hold buffers on weak drivers broke the slew limit in the replica's first
# round, so slew and capacitance are repaired once more
repair_design -slew_margin $slew_margin -cap_margin 10
foreach net $clock_port_nets {
  $net setDoNotTouch 0
}

# Only new and resized cells move in legalization: a round in which every
# cell could move rerouted thousands of nets, whose incremental global route
# then stopped on congestion (GRT-0232).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 984 "ECO: [llength $locked] unchanged cells held in place in legalization."
check_placement -verbose

# wires of nets whose pins changed or moved go, so that they are routed afresh
set changed 0
set block [ord::get_db_block]
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 980 "ECO: $changed nets with new, changed or moved pins routed again."
# The routed partitions carry some congestion of their own, which the
# incremental route counts; detailed routing settles the few new nets.
global_route -end_incremental -allow_congestion

# The clock ports' nets are routed afresh from their guides, as in the route
# stage. Their routed wire leaves the guides (the replica's reaches its clk
# pin on M6, where the guide has M4 and M5), and the ECO's detailed route
# kept the part inside the guides and left the clk port unconnected without
# a router violation.
foreach net $clock_port_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# With ECO_CLOCK_NDR = off, the clock tree's non-default rules (double
# spacing on the root nets) come off before the router runs. A router run
# on the replica's final database with the lane pins on two of every three
# tracks, with nothing changed, flagged 28 spacing violations between the
# root nets' routed wires and the rails, where the route stage had ended
# at none; with the rules off it flagged none. The wires keep the spacing
# that they were routed with.
if {[info exists ::env(ECO_CLOCK_NDR)] && $::env(ECO_CLOCK_NDR) eq "off"} {
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  utl::info FLW 977 "ECO: non-default rules taken off $ndr_nets clock nets."
}

source_env_var_if_exists PRE_DETAIL_ROUTE_TCL
# the level's own cap on detailed routing iterations holds here too
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop on a pin that it finds no access point for (DRT-1231),
# on a cell that the round did not touch: in the replica's round at a4ed606
# on update_data[13]$_DFF_P_/D, in the second iteration. Every net of that
# pin's cell is then routed afresh from its guide, and the route runs again,
# at most three times.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1 {*}$route_args} message]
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
        error "ECO: no cell $name for the pin $pin without access point"
      }
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
      utl::warn FLW 979 "ECO: $pin had no access point (attempt $attempt); $nets nets of its cell routed afresh."
    }
  }
}
eco_detailed_route $route_args

# With ECO_ROUTE_PASSES above one (the level's eco section), a route that
# ends with violations runs again on its own result, up to that many passes
# in all. The top's round at c613967 ended at 141 violations, unchanged over
# its last seven iterations; the router run once more on that database
# (a probe, four threads) took them to 20 in its first iteration.
proc route_violations {report} {
  if {![file exists $report]} {
    error "ECO: no router report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}
set route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 1}]
for {set pass 2} {$pass <= $route_passes} {incr pass} {
  set violations [route_violations $::env(REPORTS_DIR)/7_eco_drc.rpt]
  utl::info FLW 978 "ECO: route pass [expr {$pass - 1}] ended at $violations violations."
  if {$violations == 0} {
    break
  }
  eco_detailed_route $route_args
}

# a clock port that its net's wire does not reach stops the stage here,
# rather than at sign-off an hour later
proc wire_reaches {wire box} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s xMax] >= [$box xMin] && [$s xMin] <= [$box xMax] && [$s yMax] >= [$box yMin] && [$s yMin] <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
foreach net $clock_port_nets {
  foreach bterm [$net getBTerms] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![wire_reaches $wire [[lindex [$bterm getBPins] 0] getBBox]]} {
      utl::error FLW 987 "ECO: the wire of clock port [$bterm getName] does not reach its pin."
    }
    utl::info FLW 988 "ECO: clock port [$bterm getName] reached by its wire."
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
