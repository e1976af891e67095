# clock budget
# Every register of the die is clocked at one common arrival at the slow
# corner, CLOCK_TARGET_PS. A partition's registers follow its clock pin by
# the insertion of its routed view (max_clock_tree_path), so the top drives
# each partition pin at the target minus that insertion, and lifts each of
# its own leaves to the target. The tree builder left the top's leaves
# 120 ps apart and the partitions' registers 150 ps after the top's mean.
# Only delay can be added: buffers go in front of a leaf's driver, a
# partition's clock pin, or the root of the top's register tree.
set target [expr {$::env(CLOCK_TARGET_PS) * 1e-12}]
set tolerance 10e-12
set ::clock_budget_cell BUFx2_ASAP7_75t_L
set ::clock_budget_count 0

# insertion of each partition from its slow view
proc view_insertion {master} {
  foreach file $::env(ADDITIONAL_LIBS) {
    if {[file tail $file] ne "${master}_slow.lib"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return [expr {$value * 1e-12}]
    }
    utl::error FLW 991 "Clock budget: no max_clock_tree_path in [file tail $file]."
  }
  utl::error FLW 992 "Clock budget: no slow view of $master."
}

# mean of early and late arrival of the pin's active edge, slow corner
proc arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set times [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $times clk slow]} {
    utl::error FLW 993 "Clock budget: no slow arrival of clk at $pin_name."
  }
  return [dict get $times clk slow]
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# groups: each top leaf (its registers through one driver) and each partition,
# with the pin in front of which its delay goes
proc budget_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set groups [$inst getName] [list partition [$inst findITerm clk] [list [$inst getName]/clk] \
        [view_insertion [[$inst getMaster] getName]]]
    }
  }
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [clock_source [$iterm getNet]] ne "clk"} {
      continue
    }
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      continue
    }
    set lift [[$driver getInst] findITerm A]
    if {$lift eq "NULL"} {
      utl::warn FLW 996 "Clock budget: the driver of $name has no input A; its leaf is left as built."
      continue
    }
    set key [[$driver getInst] getName]
    if {![dict exists $groups $key]} {
      dict set groups $key [list leaf $lift {} 0.0]
    }
    set entry [dict get $groups $key]
    lset entry 2 [concat [lindex $entry 2] [list $name]]
    dict set groups $key $entry
  }
  return $groups
}

# the port that a clock net traces back to through buffers and inverters
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
            set input $pin
          }
        }
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc group_arrival {group} {
  lassign $group kind lift pins insertion
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin]}]
  }
  return [expr {$sum / [llength $pins] + $insertion}]
}

proc measure_groups {groups} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {name group} $groups {
    dict set arrivals $name [group_arrival $group]
  }
  return $arrivals
}

# Hooks are sourced inside a procedure, so what the procedures share is global.
proc add_delay {lift buffers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # beside the pin that gets the delay (a partition's clock pin or a leaf
  # driver's input), so that the long wire keeps its strong driver. Placed
  # beside the leaf's own driver instead, the last BUFx2 drove the wire to
  # the leaf's BUFx24: after routing it took 45 ps at 75 to 86 ps of slew,
  # the leaf driver 61 ps, and the return register's leaves came 59 ps after
  # the 530 ps target at the slow corner (flat timing of the rebuild at
  # d2ef258, clk skew 103.7 ps).
  if {[[[$lift getInst] getMaster] isBlock]} {
    lassign [$lift getAvgXY] found x y
  } else {
    lassign [[$lift getInst] getLocation] x y
  }
  set load [get_pins [[$lift getInst] getName]/[[$lift getMTerm] getName]]
  for {set index 0} {$index < $buffers} {incr index} {
    insert_buffer -buffer_cell $::clock_budget_cell -net [get_nets [[$lift getNet] getName]] -load_pins $load \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clock_budget_$::clock_budget_count
    incr ::clock_budget_count
  }
}

# the project's constraints bring the arrival measure along
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
set groups [budget_groups]
set before [measure_groups $groups]
set first_delay ""

# the common part first, at the root of the top's register tree: the deepest
# driver that every top leaf traces back to
proc ancestors {iterm} {
  set chain {}
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
    set chain [linsert $chain 0 $iterm]
  }
  return $chain
}
set common ""
set leaves [dict filter $groups script {name group} {expr {[lindex $group 0] eq "leaf"}}]
dict for {name group} $leaves {
  set chain [concat [ancestors [lindex $group 1]] [list [lindex $group 1]]]
  if {$common eq ""} {
    set common $chain
  } else {
    set shared {}
    foreach a $common b $chain {
      if {$a ne $b} {
        break
      }
      lappend shared $a
    }
    set common $shared
  }
}
set early [tcl::mathfunc::min {*}[lmap name [dict keys $leaves] {expr {$target - [dict get $before $name]}}]]
if {[llength $common] && $early > $tolerance} {
  set root [lindex $common end]
  add_delay $root 1
  set step [expr {[tcl::mathfunc::min {*}[lmap name [dict keys $leaves] {expr {$target - [dict get [measure_groups $leaves] $name]}}]] - $early}]
  set first_delay [expr {-$step}]
  if {$first_delay > 1e-12} {
    add_delay $root [expr {int(floor(($early - $tolerance) / $first_delay)) - 1}]
  }
  utl::info FLW 994 [format "Clock budget: %d delay buffers at %s, the root of the top's register tree." \
    $::clock_budget_count [[$root getInst] getName]]
}

# A group's registers can share their driver with further stages of the
# tree: the tree builder hung spare_34_flop on an inner net that fed ten leaf
# buffers, and delay in front of that driver lifted all ten leaves with it,
# 100 to 129 ps past the target. Such a group first gets a buffer of its own
# in front of its registers alone, and its delay goes in front of that.
proc own_driver {name} {
  set group [dict get $::clock_budget_groups $name]
  lassign $group kind lift pins insertion
  if {$kind ne "leaf"} {
    return $lift
  }
  # the net that the group's driver (the instance of its lift pin) drives
  set net ""
  foreach iterm [[$lift getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set own 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {"[$inst getName]/[[$iterm getMTerm] getName]" in $pins} {
      incr own
    } elseif {[[$inst getMaster] isBlock]} {
      incr others
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      # a further stage of the tree; the tree's dummy loads drive nothing
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
          incr others
        }
      }
    }
  }
  if {$others == 0} {
    return $lift
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  # one name at a time: get_pins reads a list's escaped brackets as a pattern
  set loads {}
  foreach pin $pins {
    lappend loads [get_pins $pin]
  }
  set name_of_buffer clock_budget_$::clock_budget_count
  insert_buffer -buffer_cell $::clock_budget_cell -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]] -buffer_name $name_of_buffer
  incr ::clock_budget_count
  incr ::clock_budget_split
  # the new buffer, which now drives the group's registers (insert_buffer
  # appends a number to the name that it is given)
  set lift [[[driver_of [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]] getInst] findITerm A]
  lset group 1 $lift
  dict set ::clock_budget_groups $name $group
  return ""
}

# then each group on its own, in rounds, counting about 25 ps a buffer
set ::clock_budget_groups $groups
set ::clock_budget_split 0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [measure_groups $::clock_budget_groups]
  set added 0
  foreach name [dict keys $::clock_budget_groups] {
    set short [expr {$target - $tolerance - [dict get $arrivals $name]}]
    if {$short <= 0} {
      continue
    }
    set buffers [expr {max(1, int(floor($short / 25e-12)))}]
    # a group split from a shared driver counts its new buffer as the first
    if {[own_driver $name] eq ""} {
      incr buffers -1
      incr added
    }
    if {$buffers > 0} {
      add_delay [lindex [dict get $::clock_budget_groups $name] 1] $buffers
      incr added $buffers
    }
  }
  if {$added == 0} {
    break
  }
}

# report
set groups $::clock_budget_groups
set after [measure_groups $groups]
set report [open $::env(REPORTS_DIR)/4_clock_budget.rpt w]
puts $report [format "target %.1f ps at the slow corner; %d delay buffers" [expr {$target * 1e12}] $::clock_budget_count]
puts $report [format "%-36s %-9s %6s %9s %9s" group kind sinks before after]
set worst 0.0
dict for {name group} $groups {
  lassign $group kind lift pins insertion
  set off [expr {[dict get $after $name] - $target}]
  set worst [expr {max($worst, abs($off))}]
  puts $report [format "%-36s %-9s %6d %9.1f %9.1f" $name $kind [llength $pins] \
    [expr {[dict get $before $name] * 1e12}] [expr {[dict get $after $name] * 1e12}]]
}
close $report
utl::info FLW 995 [format "Clock budget: %d groups at %.0f ps, farthest %.1f ps off, %d delay buffers, %d groups split from a shared driver." \
  [dict size $groups] [expr {$target * 1e12}] [expr {$worst * 1e12}] $::clock_budget_count $::clock_budget_split]
