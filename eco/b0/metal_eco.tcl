# A0's database is only read. The result is this variant's 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(B0_A0_ODB)
set ::clock_tree_built 1
read_sdc $::env(B0_A0_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# master and place of every cell, compared again before writing
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A0 timing from its own global route, before the change, which also
# chooses where the patch taps a signal that A0 buffers
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# existing nets
# A register is found by the name synthesis gave it, such as
# stage_one[0]$_SDFF_PN0_, whatever the suffix.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "$name\$_" $plain] == 0 && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 960 "B0: [llength $found] registers named $name."
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "B0: [$inst getName]/$pin is on no net."
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 962 "B0: net [$net getName] has no driving cell."
}

# The copy of NET's signal with the most setup slack: NET itself or the
# output of a buffer behind it, through buffers only. A new load on a buffer's
# output slows that buffer's loads alone, so the patch taps the copy whose
# paths have the most room. In the A0 allocator of 9129d4e, stage_two[1]'s
# QN met setup by 0.9 ps into remaining[27], and one inverter on that net
# (its rerouted wire 0.9 fF more) missed by 3.1 ps at sign-off.
proc output_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 973 "B0: no timing pin for the driver of net [$net getName]."
      }
      return [get_property $pin slack_max]
    }
  }
  utl::error FLW 962 "B0: net [$net getName] has no driving cell."
}

proc quiet_copy {net} {
  set best $net
  set best_slack [output_slack $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set slack [output_slack $output]
      if {$slack > $best_slack} {
        set best $output
        set best_slack $slack
      }
      lappend queue $output
    }
  }
  utl::info FLW 972 [format "B0: %s is taken at net %s, setup slack %.1f ps." \
    [$net getName] [$best getName] $best_slack]
  return $best
}

# the load select of entry e: tag[6e] takes the request's tag through
# AO21(tag, select, NOR2(QN, select)), behind hold buffers
proc load_select {entry} {
  set net [pin_net [register "tag\[[expr {6 * $entry}]\]"] D]
  set mux [driver $net]
  while {[regexp {^(BUF|HB)} [[$mux getMaster] getName]]} {
    set mux [driver [pin_net $mux A]]
  }
  if {![string match AO21* [[$mux getMaster] getName]]} {
    utl::error FLW 963 "B0: tag\[[expr {6 * $entry}]\] is loaded through [[$mux getMaster] getName], not AO21."
  }
  set hold [driver [pin_net $mux B]]
  set hold_inputs [lmap pin {A B} {pin_net $hold $pin}]
  set selects [lsearch -all -inline -exact $hold_inputs [pin_net $mux A1]]
  lappend selects {*}[lsearch -all -inline -exact $hold_inputs [pin_net $mux A2]]
  if {![string match NOR2* [[$hold getMaster] getName]] || [llength $selects] != 1} {
    utl::error FLW 964 "B0: no single load select of entry $entry at [$mux getName]."
  }
  return [lindex $selects 0]
}

set issue [register u_update_queue.issue]
set spare_output [register {u_spare/q[0]}]
set existing [dict create \
  stage_one_0_n [pin_net [register {stage_one[0]}] QN] \
  stage_one_1_n [pin_net [register {stage_one[1]}] QN] \
  occupancy_0 [pin_net [register {u_update_queue.occupancy[0]}] D] \
  occupancy_1 [pin_net [register {u_update_queue.occupancy[1]}] D] \
  occupancy_2 [pin_net [register {u_update_queue.occupancy[2]}] D] \
  decision [pin_net $issue D] \
  beat_n [pin_net [register {beat_two[38]}] QN] \
  replay_n [pin_net [register replay] QN] \
  stage_two_0_n [quiet_copy [pin_net [register {stage_two[0]}] QN]] \
  stage_two_1_n [quiet_copy [pin_net [register {stage_two[1]}] QN]] \
  target_0 [load_select 0] \
  target_1 [load_select 1]]
dict for {name net} $existing {
  utl::info FLW 965 "B0: $name is net [$net getName]."
}

# patch netlist: cell, kind, then pin and net pairs. A net is an existing
# one above, a new net b0_NAME, or the D pin of an existing register.
set patch {
  issue_free        ao22 {A1 stage_one_0_n A2 stage_one_1_n B1 occupancy_1 B2 occupancy_0 Y issue_free}
  issue_yield       nor  {A issue_free B occupancy_2 Y issue_yield}
  issue_blocked     inv  {A decision Y issue_blocked}
  issue_next        nor  {A issue_blocked B issue_yield Y issue_next}
}

# Pass count of entry e in flip-flops x and y, a cycle behind stage 2.
# The beat and replay registers give a pass that left lanes, and the entry
# flip-flop holds which entry made it. x.D = ~target & (enable ? y : x) and
# y.D = ~target & (enable ? ~x : y). Only QN of stage_two exists in A0, and
# it drives the grant loop, so it gets one inverter as its only new load.
append patch {
  pass_late         nor  {A beat_n B replay_n Y pass_late}
  pass_late_n       inv  {A pass_late Y pass_late_n}
}
foreach entry {0 1} {
  append patch "
  stage_$entry       inv  {A stage_two_${entry}_n Y stage_$entry}
  entry_$entry       flop {D stage_$entry QN entry_n_$entry}
  enable_$entry      nor  {A pass_late_n B entry_n_$entry Y enable_$entry}
  enable_n_$entry    inv  {A enable_$entry Y enable_n_$entry}
  count_x_$entry     flop {D count_x_next_$entry QN count_x_n_$entry}
  count_y_$entry     flop {D count_y_next_$entry QN count_y_n_$entry}
  x_$entry           inv  {A count_x_n_$entry Y x_$entry}
  y_$entry           inv  {A count_y_n_$entry Y y_$entry}
  step_x_n_$entry    ao22 {A1 enable_$entry A2 count_y_n_$entry B1 enable_n_$entry B2 count_x_n_$entry Y step_x_n_$entry}
  step_y_n_$entry    ao22 {A1 enable_$entry A2 x_$entry B1 enable_n_$entry B2 count_y_n_$entry Y step_y_n_$entry}
  count_x_next_$entry nor {A step_x_n_$entry B target_$entry Y count_x_next_$entry}
  count_y_next_$entry nor {A step_y_n_$entry B target_$entry Y count_y_next_$entry}
  three_$entry       nor  {A count_x_n_$entry B y_$entry Y three_$entry}
  "
}

# fifth pass: the count at three and a pass of that entry that left lanes
append patch {
  fifth             ao22 {A1 enable_0 A2 three_0 B1 enable_1 B2 three_1 Y fifth}
}
set outputs [dict create issue_next [$issue findITerm D] fifth [$spare_output findITerm D]]

# spare cells
# A spare is free while every input is on its cluster's tie net and no
# output has a load but the flip-flop's scan path. The AO22's inverter
# (select) serves as a plain inverter.
set spares {}
set spare_kind {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+_\d+)_tie$} [$inst getName] -> cluster]} {
    dict set tie_nets $cluster [[$inst findITerm L] getNet]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+_\d+)_(nand|nor|inv|select|ao22|flop)$} [$inst getName] -> cluster kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($kind ne "flop" || $pin eq "D") && $net ne [dict get $tie_nets $cluster]} {
      set free 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && $kind ne "flop" && [$net getITermCount] > 1} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  if {$kind eq "select"} {
    set kind inv
  }
  lappend spares $inst
  dict set spare_kind $inst $kind
}

# Reach of each existing net: the box between its driver and each load,
# about where its wire runs, so that a spare beside the wire counts as near
proc net_boxes {net} {
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    set place [[$iterm getInst] getLocation]
    if {[$iterm isOutputSignal]} {
      set driver $place
    } else {
      lappend loads $place
    }
  }
  if {$driver eq ""} {
    return [lmap place $loads {list {*}$place {*}$place}]
  }
  lassign $driver dx dy
  return [lmap place $loads {
    lassign $place lx ly
    list [expr {min($dx, $lx)}] [expr {min($dy, $ly)}] [expr {max($dx, $lx)}] [expr {max($dy, $ly)}]
  }]
}
set points {}
dict for {name net} $existing {
  dict set points $name [net_boxes $net]
}
dict for {name iterm} $outputs {
  set place [[$iterm getInst] getLocation]
  dict set points $name [list [list {*}$place {*}$place]]
}

# Nearest spares. Each patch cell first gets a free position: the median,
# over its nets, of the nearest point of an existing net's reach or of a
# neighbouring cell, in 30 rounds. Each then takes the free spare of its
# kind that is nearest summed over its nets, and three more rounds let a
# cell move to a better free spare once its neighbours have theirs.
# stage_two's QN starts the grant loop, so its wire counts twenty times,
# which puts its new load beside its A0 wire. The load selects settle late
# and count five times.
set weight {stage_two_0_n 20 stage_two_1_n 20 target_0 5 target_1 5}
set cell_nets {}
foreach {cell kind pins} $patch {
  dict set cell_nets $cell [lmap {pin net} $pins {set net}]
}

proc nearest {x y net cell} {
  global points position cell_nets
  set boxes [expr {[dict exists $points $net] ? [dict get $points $net] : {}}]
  dict for {other place} $position {
    if {$other ne $cell && $net in [dict get $cell_nets $other]} {
      lappend boxes [list {*}$place {*}$place]
    }
  }
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set length [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $px $py]
    }
  }
  return $best
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]]
    : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set anchors {}
dict for {name boxes} $points {
  lappend anchors {*}$boxes
}
set start [list [median [lmap box $anchors {lindex $box 0}]] [median [lmap box $anchors {lindex $box 1}]]]
set position {}
foreach {cell kind pins} $patch {
  dict set position $cell $start
}
for {set round 0} {$round < 30} {incr round} {
  foreach {cell kind pins} $patch {
    lassign [dict get $position $cell] x y
    set xs {}
    set ys {}
    foreach net [dict get $cell_nets $cell] {
      set found [nearest $x $y $net $cell]
      if {$found ne ""} {
        for {set copy 0} {$copy < [expr {[dict exists $weight $net] ? [dict get $weight $net] : 1}]} {incr copy} {
          lappend xs [lindex $found 1]
          lappend ys [lindex $found 2]
        }
      }
    }
    dict set position $cell [list [median $xs] [median $ys]]
  }
}

proc cost {x y cell} {
  set total 0
  foreach net [dict get $::cell_nets $cell] {
    set found [nearest $x $y $net $cell]
    if {$found ne ""} {
      set factor [expr {[dict exists $::weight $net] ? [dict get $::weight $net] : 1}]
      set total [expr {$total + $factor * [lindex $found 0]}]
    }
  }
  return $total
}
set chosen {}
for {set round 0} {$round < 4} {incr round} {
  foreach {cell kind pins} $patch {
    set taken [dict values [dict remove $chosen $cell]]
    set best ""
    foreach spare $spares {
      if {[dict get $spare_kind $spare] ne $kind || $spare in $taken} {
        continue
      }
      lassign [$spare getLocation] x y
      set total [cost $x $y $cell]
      if {$best eq "" || $total < $best} {
        set best $total
        dict set chosen $cell $spare
      }
    }
    if {$best eq ""} {
      utl::error FLW 966 "B0: no free spare $kind left for $cell."
    }
    dict set position $cell [[dict get $chosen $cell] getLocation]
  }
}

# A0 timing from its own global route, before the change (from above)
report_checks -corner slow -path_delay max -to [get_pins [$issue getName]/D] -digits 1

# rewiring
# Inputs leave the tie net, outputs get new nets, and the two register D
# pins move from their A0 nets to the patch. The flip-flops keep their
# clock, scan enable and scan input.
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
proc patch_net {name} {
  global existing block
  if {[dict exists $existing $name]} {
    return [dict get $existing $name]
  }
  set net [$block findNet b0_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block b0_$name]
  }
  return $net
}
foreach {cell kind pins} $patch {
  set inst [dict get $chosen $cell]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$kind eq "flop" && $pin eq "QN"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [patch_net $name]
        $iterm connect $net
      }
      dict set existing $name $net
      continue
    }
    $iterm disconnect
    $iterm connect [patch_net $name]
  }
}
dict for {name iterm} $outputs {
  $iterm disconnect
  $iterm connect [patch_net $name]
}

# every pin of the patch on a net, supplies included
set open 0
dict for {cell inst} $chosen {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
      incr open
      utl::warn FLW 967 "B0: [$inst getName]/[[$iterm getMTerm] getName] is open."
    }
  }
}
if {$open} {
  utl::error FLW 968 "B0: $open pins of the patch are open."
}

set changed {}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
    lappend changed $net
  }
}

# spare map of the patch
puts [format "%-22s %-4s %-20s %-20s %8s %8s" cell kind spare master x_um y_um]
foreach {cell kind pins} $patch {
  set inst [dict get $chosen $cell]
  lassign [$inst getLocation] x y
  puts [format "%-22s %-4s %-20s %-20s %8.3f %8.3f" $cell $kind [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 969 "B0: [dict size $chosen] spare cells used, [llength $changed] nets changed."

# incremental route of the changed nets alone
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# timing of the patch, from the global route
set patch_pins {}
dict for {cell inst} $chosen {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend patch_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "B0 patch nets: driver, loads, wire and pin capacitance at the slow corner"
foreach {cell kind pins} $patch {
  set inst [dict get $chosen $cell]
  set output [expr {$kind eq "flop" ? "QN" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  report_net -corner slow -digits 2 [$net getName]
}
foreach corner {slow fast} {
  puts "B0 timing at the $corner corner"
  foreach cell {issue_next stage_0 stage_1 count_x_next_0 count_y_next_0 count_x_next_1 count_y_next_1 fifth} {
    report_checks -corner $corner -path_delay min_max -through [get_pins [[dict get $chosen $cell] getName]/Y] \
      -fields {slew cap fanout} -digits 1
  }
  report_checks -corner $corner -path_delay max -through $patch_pins -group_path_count 5 -digits 1
}
report_check_types -max_slew -max_capacitance -violators -digits 1

# detailed route of the changed nets
source_env_var_if_exists PRE_DETAIL_ROUTE_TCL
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# A pin that the router finds no access point for has its cell's nets
# routed again as well (route_retry.tcl): in metal only, so the change stays
# metal-only, and the record names those nets.
source [file dirname [info script]]/../../flow/common/route_retry.tcl
detailed_route_retry $::env(REPORTS_DIR)/7_b0_eco_drc.rpt $route_args

# no cell added, removed, moved, turned or resized
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $placed]} {
  utl::error FLW 970 "B0: $moved cells differ from A0 in master or place."
}
utl::info FLW 971 "B0: [dict size $placed] cells, every master and place as in A0."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
