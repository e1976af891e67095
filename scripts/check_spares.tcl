# LEVEL=cram_replica ODB=.../6_final.odb \
#   openroad -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl

set level $::env(LEVEL)
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL spares: database missing"
  puts "check_spares $level: FAIL"
  exit 1
}

# The share may fall from 2% to 1.5% as the tree and repair add cells after
# the clusters are placed, and the flow's grid moves the count in steps of
# about a tenth. In the top the 15 um rule sets the count, since its areas
# are narrow strips, so no upper bound applies there.
set share_low 1.5
set share_high [expr {$level eq "cram_top" ? "none" : 2.5}]
set reach 15.0
set leaf_span 50.0
foreach name {share_low share_high reach leaf_span} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {passed item detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-14s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clusters and their make-up
set kinds {nand NAND2 nor NOR2 inv INV ao22 AO22 select INV flop SDFH tie TIELO}
set clusters {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(.+)_([a-z0-9]+)$} [$inst getName] -> cluster kind] && [dict exists $kinds $kind]} {
    dict set clusters $cluster $kind $inst
    set spare_area [expr {$spare_area + $area}]
  }
}

set broken {}
foreach cluster [dict keys $clusters] {
  foreach {kind prefix} $kinds {
    if {![dict exists $clusters $cluster $kind]} {
      lappend broken "$cluster lacks $kind"
    } elseif {![string match ${prefix}* [[[dict get $clusters $cluster $kind] getMaster] getName]]} {
      lappend broken "$cluster $kind is [[[dict get $clusters $cluster $kind] getMaster] getName]"
    }
  }
}
verdict [expr {[dict size $clusters] > 0 && [llength $broken] == 0}] clusters \
  "[dict size $clusters] of NAND2, NOR2, INV, AO22 with INV, SDFH and TIELO; [llength $broken] faults [lrange $broken 0 3]"

set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
set bounds [expr {$share_high eq "none" ? "at least $share_low%, no upper bound" : "$share_low% to $share_high%"}]
verdict [expr {$share >= $share_low && ($share_high eq "none" || $share <= $share_high)}] area \
  [format "%.1f um2 of %.0f um2 of cells, %.2f%%, %s" $spare_area $cell_area $share $bounds]

# logic inputs and the flip-flop's D on the cluster's tie cell
set loose {}
dict for {cluster members} $clusters {
  if {![dict exists $members tie]} {
    continue
  }
  set tie_net [[[dict get $members tie] findITerm L] getNet]
  dict for {kind inst} $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin ne "D"} {
        continue
      }
      if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
        lappend loose "[$inst getName]/$pin"
      }
    }
  }
}
verdict [expr {[llength $loose] == 0}] tied "[llength $loose] spare inputs off their tie cell [lrange $loose 0 3]"

# reach: every sampled point of the rows, off the macros, has a whole cluster
# within 15 um, each of its cells counted and incomplete clusters left out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bucket $reach
set places {}
set grid {}
dict for {cluster members} $clusters {
  if {[dict size $members] < [dict size $kinds]} {
    continue
  }
  set points {}
  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} $members {
    lassign [centre $inst] x y
    lappend points $x $y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $members]
  set key "[expr {int(floor($sum_x / $count / $bucket))}],[expr {int(floor($sum_y / $count / $bucket))}]"
  dict lappend grid $key $points
  lappend places $points
}

proc farthest_member {points x y} {
  set far 0.0
  foreach {px py} $points {
    set far [expr {max($far, hypot($px - $x, $py - $y))}]
  }
  return $far
}

# a cluster within reach has its centre within reach, so three by three
# buckets are searched first
proc distance {x y} {
  global grid bucket places reach
  set column [expr {int(floor($x / $bucket))}]
  set row [expr {int(floor($y / $bucket))}]
  set best 1e9
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$column + $i}],[expr {$row + $j}]"
      if {[dict exists $grid $key]} {
        foreach points [dict get $grid $key] {
          set best [expr {min($best, [farthest_member $points $x $y])}]
        }
      }
    }
  }
  if {$best <= $reach} {
    return $best
  }
  foreach points $places {
    set best [expr {min($best, [farthest_member $points $x $y])}]
  }
  return $best
}

proc on_macro {x y} {
  global macros
  foreach box $macros {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# The distance moves by no more than the point does. Every row is sampled on
# its centre line every 1 um, and where a sample comes within that error of
# the limit its stretch of row is sampled again every 0.05 um on the centre
# line and both edges.
set step 1.0
set coarse_error $step
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  set y [expr {($bottom + $top) / 2.0}]
  for {set x [expr {$left + $step / 2}]} {$x < $right} {set x [expr {$x + $step}]} {
    lappend samples [list $x $y $left $bottom $right $top]
  }
  lappend samples [list $left $y $left $bottom $right $top] [list $right $y $left $bottom $right $top]
  set coarse_error [expr {hypot($step / 2, ($top - $bottom) / 2)}]
}

set worst 0.0
set worst_place {0 0}
set near {}
set count 0
foreach sample $samples {
  lassign $sample x y
  if {[on_macro $x $y]} {
    continue
  }
  incr count
  set d [distance $x $y]
  if {$d > $reach - $coarse_error} {
    lappend near $sample
  }
  if {$d > $worst} {
    set worst $d
    set worst_place [list $x $y]
  }
}
set fine 0.05
set margin $coarse_error
foreach sample $near {
  lassign $sample x0 -> left bottom right top
  set margin [expr {hypot($fine / 2, ($top - $bottom) / 4)}]
  for {set x [expr {max($left, $x0 - $step / 2)}]} {$x <= min($right, $x0 + $step / 2)} {set x [expr {$x + $fine}]} {
    foreach y [list $bottom [expr {($bottom + $top) / 2}] $top] {
      if {[on_macro $x $y]} {
        continue
      }
      set d [distance $x $y]
      if {$d > $worst} {
        set worst $d
        set worst_place [list $x $y]
      }
    }
  }
}
verdict [expr {$count > 0 && $worst + $margin <= $reach}] reach \
  [format "farthest point (%.1f, %.1f) has a whole cluster at %.2f um (%.2f um between samples), limit %.1f um; %d points, %d refined" \
    {*}$worst_place $worst [expr {$worst + $margin}] $reach $count [llength $near]]

# The flip-flop's clock net must be a leaf of the free-running tree. It is
# driven by a buffer or inverter that traces back to the clk port through
# buffers and inverters only, and feeds clock pins and the tree's dummy loads
# only. The leaf is the spare's local one when its driver and every other
# sink lie within one sink cluster of the tree builder (50 um across by its
# default) of the spare. Spare flip-flops are ordinary sinks of the tree
# builder, so a leaf that clocks spares alone, which the builder gives spares
# far from any functional flip-flop, is a leaf of the tree like any other;
# and a sink at a cluster's edge may have another cluster's driver nearer
# than its own, which is still its local leaf (moving it would join it to a
# leaf after the tree is built). A spare behind a clock buffer of its own is
# judged on that buffer's net, and the buffer makes no further stage of the
# leaf that feeds it.
proc clock_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return ""
    }
    set net $input
  }
  return ""
}

# a spare's own clock buffer, which clocks spare flip-flops only, is no
# further stage of the tree: the leaf that feeds it stays a leaf
proc spare_clock_buffer {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match spare_* [$inst getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set off_leaf {}
dict for {cluster members} $clusters {
  if {![dict exists $members flop]} {
    continue
  }
  set flop [dict get $members flop]
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    lappend off_leaf "[$flop getName] unclocked"
    continue
  }
  lassign [centre $flop] x y
  set driver ""
  set last_stage 1
  set span 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![spare_clock_buffer [$output getNet]]} {
          set last_stage 0
        }
      }
    }
    lassign [centre $inst] sink_x sink_y
    set span [expr {max($span, hypot($sink_x - $x, $sink_y - $y))}]
  }
  set source [expr {$driver eq "" ? "" : [clock_source $net]}]
  if {$driver eq "" || $source ne "clk"} {
    lappend off_leaf "[$flop getName] on [$net getName], not a buffered branch of clk"
  } elseif {!$last_stage} {
    lappend off_leaf "[$flop getName] on [$net getName], which feeds further tree stages"
  } elseif {$span > $leaf_span} {
    lappend off_leaf [format "%s on %s, whose sinks reach %.0f um away" [$flop getName] [$net getName] $span]
  } else {
    # the leaf's driver stands within the same sink cluster
    lassign [centre $driver] driver_x driver_y
    set own [expr {hypot($driver_x - $x, $driver_y - $y)}]
    if {$own > $leaf_span} {
      lappend off_leaf [format "%s on %s, %.1f um from its driver" [$flop getName] [$net getName] $own]
    }
  }
}
verdict [expr {[dict size $clusters] > 0 && [llength $off_leaf] == 0}] clock_leaf \
  [format "%d spare flip-flops off a local leaf (driver and sinks within %.0f um) %s" \
    [llength $off_leaf] $leaf_span [lrange $off_leaf 0 3]]
foreach item [lrange $off_leaf 4 11] {
  puts "     clock_leaf     $item"
}
if {[llength $off_leaf] > 12} {
  puts "     clock_leaf     and [expr {[llength $off_leaf] - 12}] more"
}

puts "check_spares $level: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
