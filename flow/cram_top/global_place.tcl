set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# lane merge alignment
# Global placement gathers the merge cells in a band against the spine's east
# side, so that the lane bits of the upper row run along the spine to reach
# them and overflow its horizontal tracks. Each cell that a lane bit drives
# moves to the height of that bit's pins, where the west and east copies of
# the bit meet, and the lower and upper cell of one bit share a column, so
# that the net between them runs straight up the spine. Columns 1 um apart
# take the bits in the order 17 b mod 43, so that neighbouring bits stand
# far apart. Detailed placement then legalizes them.
proc merge_align {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west_x [[[$block findInst u_replica0] getBBox] xMax]
  set east_x [[[$block findInst u_replica1] getBBox] xMin]
  set columns [expr {int(($east_x - $west_x) / double($dbu)) - 2}]
  set targets {}
  set moved 0
  set unaligned 0
  foreach {row west east} {lower u_replica0 u_replica1 upper u_replica2 u_replica3} {
    for {set bit 0} {$bit < 1024} {incr bit} {
      set ys {}
      set cells {}
      foreach name [list $west $east] {
        set pin [[$block findInst $name] findITerm "lane_data\[$bit\]"]
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          utl::error FLW 967 "Merge: $name lane_data\[$bit\] has no pin shape."
        }
        lappend ys $y
        foreach load [[$pin getNet] getITerms] {
          if {[$load getInst] ne [$pin getInst] && [$load isInputSignal]} {
            lappend cells [$load getInst]
          }
        }
      }
      set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]
      set column [expr {(17 * $bit) % $columns}]
      set x [expr {$west_x + round((1.0 + $column) * $dbu)}]
      foreach inst [lsort -unique $cells] {
        set master [$inst getMaster]
        set row_h [$master getHeight]
        $inst setLocation $x [expr {$y - $row_h / 2}]
        $inst setPlacementStatus PLACED
        incr moved
      }
      if {[llength [lsort -unique $cells]] != 1} {
        incr unaligned
      }
    }
  }
  utl::info FLW 968 "Merge: $moved cells moved to their lane bits' height in $columns columns; $unaligned bits of the two rows reach other than one cell."
}
merge_align

# return register alignment
# Inside its fence, global placement packs the return register against the
# fence's east side, below the ports further east: in the route stage of
# the first pass on the routed views, 779 of the 1,024 return_data
# flip-flops stood between x = 140 and 150 um. Every merged bit then ran up
# the spine's east edge, and the nets that found no vertical track there
# stepped east onto M6 over u_replica3 to reach its M7 (the global route's
# overflow and the router's shorts with that partition). Each return_data
# flip-flop therefore moves to the column of the upper merge cell that
# drives it, scaled from the spine's width onto the fence's, so that the
# merged bits run straight up the whole width of the spine; within a
# column the flip-flops stand in the order of their drivers' height,
# evenly over the fence's height, and neighbouring columns are staggered
# by a third of that step. The output side (clk-to-output into a 450 ps
# port budget) takes the longer wires to the ports.
proc return_align {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [$block findRegion return_register]
  if {$region eq "NULL"} {
    utl::error FLW 942 "Return register: no fence."
  }
  set fence [lindex [$region getBoundaries] 0]
  set spine_x0 [[[$block findInst u_replica0] getBBox] xMax]
  set spine_x1 [[[$block findInst u_replica1] getBBox] xMin]
  set margin [expr {round(1.0 * $dbu)}]
  set fx0 [expr {[$fence xMin] + $margin}]
  set fx1 [expr {[$fence xMax] - 2 * $margin}]
  set fy0 [expr {[$fence yMin] + $margin}]
  set fy1 [expr {[$fence yMax] - 2 * $margin}]
  # Where the allocator's east pins stand densest they fill every M6 track
  # of a gcell row, and their nets cross the fence eastward on those rows;
  # the flip-flops and their output nets keep out of that band (each 1 um
  # of the edge that holds M6 pins on half its tracks or more, and 2 um
  # either side), which a first alignment over the whole fence left with
  # 447 global-route overflow on M6 there.
  set alloc [$block findInst u_alloc]
  set alloc_east [[$alloc getBBox] xMax]
  set m6 [[ord::get_db_tech] findLayer M6]
  set per_um [expr {double($dbu) / [$m6 getPitch]}]
  set counts {}
  foreach iterm [$alloc getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {abs([$box xMax] - $alloc_east) > 0.2 * $dbu} {
      continue
    }
    set on_m6 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m6} {
          set on_m6 1
        }
      }
    }
    if {$on_m6} {
      dict incr counts [expr {[$box yMin] / $dbu}]
    }
  }
  set band_low ""
  set band_high ""
  dict for {um count} $counts {
    if {$count >= $per_um / 2} {
      set band_low [expr {$band_low eq "" ? $um * $dbu : min($band_low, $um * $dbu)}]
      set band_high [expr {$band_high eq "" ? ($um + 1) * $dbu : max($band_high, ($um + 1) * $dbu)}]
    }
  }
  set spans [list [list $fy0 $fy1]]
  if {$band_low ne ""} {
    set band_low [expr {$band_low - 2 * $dbu}]
    set band_high [expr {$band_high + 2 * $dbu}]
    set spans {}
    if {$band_low > $fy0} {
      lappend spans [list $fy0 [expr {min($fy1, $band_low)}]]
    }
    if {$band_high < $fy1} {
      lappend spans [list [expr {max($fy0, $band_high)}] $fy1]
    }
  }
  set usable 0
  foreach span $spans {
    set usable [expr {$usable + [lindex $span 1] - [lindex $span 0]}]
  }
  set columns {}
  foreach inst [$block getInsts] {
    if {![regexp {^return_data\\?\[[0-9]+\\?\]} [$inst getName]]} {
      continue
    }
    # the merge cell, behind the buffers that timing-driven placement keeps
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match u_merge_upper/* [$driver getName]]} {
      utl::error FLW 943 "Return register: [$inst getName] is not driven by the upper merge."
    }
    lassign [$driver getLocation] x y
    if {$x < $spine_x0 || $x > $spine_x1} {
      utl::error FLW 944 "Return register: the driver of [$inst getName] is outside the spine."
    }
    dict lappend columns $x [list $y $inst]
  }
  set column_xs [lsort -integer [dict keys $columns]]
  set moved 0
  set column 0
  foreach x $column_xs {
    set members [lsort -integer -index 0 [dict get $columns $x]]
    set count [llength $members]
    set step [expr {double($usable) / $count}]
    set new_x [expr {$fx0 + round(double($x - $spine_x0) / ($spine_x1 - $spine_x0) * ($fx1 - $fx0))}]
    set rank 0
    foreach member $members {
      set inst [lindex $member 1]
      # the offset along the usable spans, bottom to top
      set offset [expr {($rank + ($column % 3) / 3.0) * $step}]
      foreach span $spans {
        lassign $span low high
        if {$offset < $high - $low || $span eq [lindex $spans end]} {
          set new_y [expr {round($low + min($offset, $high - $low))}]
          break
        }
        set offset [expr {$offset - ($high - $low)}]
      }
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus PLACED
      incr rank
      incr moved
    }
    incr column
  }
  utl::info FLW 945 [format "Return register: %d flip-flops in %d columns under the spine's merge columns, clear of y %s um." \
    $moved [llength $column_xs] [expr {$band_low eq "" ? "none" : [format "%.1f to %.1f" [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]}]]
}
return_align

# return register fence
# The fence only steers global placement. Legalization moves a few flip-flops
# just past its edge, which is harmless, so the fence goes before it.
set region [$block findRegion return_register]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# spare clusters
# NAND2, NOR2, inverter, AO22 with its inverter as the mux, one scan
# flip-flop and their tie cell, in two rows about 1 um either side of the
# cluster's centre. Every point of the top's rows must have a whole cluster
# within 15 um, so a centre covers 13.3 um. The rows merge into rectangles,
# and each gets a pattern of its own: a strip one cluster high has one at
# each end and the rest evenly between, and a wider area a grid of lines
# across it, the count of lines chosen for the fewest clusters. An area
# that larger ones mostly reach gets no pattern, and sample points that no
# pattern reaches get a cluster of their own.
set kinds {nand NAND2x1 nor NOR2x1 inv INVx1 ao22 AO22x1 select INVx1 flop SDFHx1 tie TIELOx1}
set reach 13.3
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# rows merged into rectangles of one x span, largest first
set rects {}
foreach row [lsort -command {apply {{a b} {
    set ba [$a getBBox]
    set bb [$b getBBox]
    expr {[$ba yMin] != [$bb yMin] ? [$ba yMin] - [$bb yMin] : [$ba xMin] - [$bb xMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set merged 0
  for {set index 0} {$index < [llength $rects]} {incr index} {
    lassign [lindex $rects $index] rx0 ry0 rx1 ry1
    if {abs($rx0 - $x0) < 0.001 && abs($rx1 - $x1) < 0.001 && abs($ry1 - $y0) < 0.001} {
      lset rects $index [list $rx0 $ry0 $rx1 $y1]
      set merged 1
      break
    }
  }
  if {!$merged} {
    lappend rects [list $x0 $y0 $x1 $y1]
  }
}
set rects [lsort -real -decreasing -command {apply {{a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set difference [expr {($ax1 - $ax0) * ($ay1 - $ay0) - ($bx1 - $bx0) * ($by1 - $by0)}]
  expr {$difference > 0 ? 1 : $difference < 0 ? -1 : 0}}}} $rects]

# sample points of a rectangle, 1.5 um apart
proc rect_points {rect} {
  lassign $rect x0 y0 x1 y1
  set points {}
  for {set x $x0} {$x < $x1 + 0.75} {set x [expr {$x + 1.5}]} {
    for {set y $y0} {$y < $y1 + 0.75} {set y [expr {$y + 1.5}]} {
      lappend points [list [expr {min($x, $x1)}] [expr {min($y, $y1)}]]
    }
  }
  return $points
}

proc covered {x y sites reach} {
  foreach site $sites {
    if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

# a cluster's centre inside the rectangle, at least 1.2 um from its ends and
# with a row above it
proc inside {rect x y row_height} {
  lassign $rect x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + 1.2), $x1 - 1.2)}]
  set y [expr {min(max($y, $y0 + 0.5 * $row_height), $y1 - 1.5 * $row_height)}]
  return [list $x $y]
}

set sites {}
set patterns 0
foreach rect $rects {
  lassign $rect x0 y0 x1 y1
  set points [rect_points $rect]
  set uncovered 0
  foreach point $points {
    if {![covered {*}$point $sites $reach]} {
      incr uncovered
    }
  }
  if {$uncovered < [llength $points] / 2} {
    continue
  }
  set along [expr {max($x1 - $x0, $y1 - $y0)}]
  set across [expr {min($x1 - $x0, $y1 - $y0)}]
  set best ""
  for {set lines 1} {$lines < 10} {incr lines} {
    set half [expr {$across / (2.0 * $lines)}]
    if {$half >= $reach} {
      continue
    }
    set spacing [expr {2.0 * sqrt($reach * $reach - $half * $half)}]
    set count [expr {$lines == 1 ? int(ceil(($along - 2.4) / $spacing)) + 1 : int(ceil($along / $spacing))}]
    if {$best eq "" || $lines * $count < [lindex $best 0] * [lindex $best 1]} {
      set best [list $lines $count]
    }
  }
  lassign $best lines count
  for {set line 0} {$line < $lines} {incr line} {
    set a [expr {($line + 0.5) / $lines}]
    for {set index 0} {$index < $count} {incr index} {
      if {$lines == 1} {
        set b [expr {$count == 1 ? 0.5 : double($index) / ($count - 1)}]
      } else {
        set b [expr {($index + 0.5) / $count}]
      }
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend sites [inside $rect [expr {$x0 + $b * ($x1 - $x0)}] [expr {$y0 + $a * ($y1 - $y0)}] $row_height]
      } else {
        lappend sites [inside $rect [expr {$x0 + $a * ($x1 - $x0)}] [expr {$y0 + $b * ($y1 - $y0)}] $row_height]
      }
    }
  }
  incr patterns
}
set pattern_sites [llength $sites]
foreach rect $rects {
  foreach point [rect_points $rect] {
    if {![covered {*}$point $sites $reach]} {
      lappend sites [inside $rect {*}$point $row_height]
    }
  }
}
utl::info FLW 961 "Top spares: $pattern_sites clusters on the patterns of $patterns of [llength $rects] row areas, [expr {[llength $sites] - $pattern_sites}] more where no pattern reaches."

# the site of a cell: its row's bottom, within the row's span
proc row_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax] && $x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax]} {
      return [expr {[$box yMin] / double($dbu)}]
    }
  }
  return ""
}

set clock_net [[[$block findInst clock_root] findITerm Y] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$index
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  set lower [row_at $x $y]
  set upper [row_at $x [expr {$y + $row_height}]]
  if {$lower eq "" || $upper eq ""} {
    utl::error FLW 962 [format "Top spares: no two rows at (%.2f, %.2f)." $x $y]
  }
  set offsets {nand {-1.0 0} nor {-0.5 0} inv {0.0 0} ao22 {0.3 0} select {-1.0 1} flop {-0.6 1} tie {0.8 1}}
  foreach {kind cell} $kinds {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_$kind]
    lassign [dict get $offsets $kind] dx upper_row
    $inst setLocation [expr {round(($x + $dx) * $dbu)}] [expr {round(($upper_row ? $upper : $lower) * $dbu)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "tie"} {
        $iterm connect $tie_net
      } elseif {$kind eq "flop"} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          D { $iterm connect $tie_net }
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  incr index
}

# Supplies before dont-touch, which global_connect skips (the first full
# pass left 1,404 spare supply pins open). The flip-flops stay free for the
# clock tree builder.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
utl::info FLW 960 [format "Top spares: %d clusters, %.1f um2, %.2f%% of %.0f um2 of cells." \
  $index $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# scan chains
# The top's own flip-flops form chains of their own (scan_in[72:64] on clk,
# scan_in[73] on ring_clk). The order runs a serpentine through 5 um bands
# from the south edge up to the top of the replica rows, then through the
# return region and the port strip, ending at the west, and down the west
# strip. A single serpentine over the whole die crossed u_alloc, where the
# top has no horizontal track, in every band that held flip-flops both in
# the west strip and east of u_alloc (two chain nets there overflowed 175
# gcells each in the trial global route).
proc serpentine {flops bottom last_west} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  set bands {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - $bottom) / (5.0 * $dbu))}]
    lappend keyed [list $band $x $inst]
    lappend bands $band
  }
  if {$keyed eq ""} {
    return {}
  }
  set top_band [tcl::mathfunc::max {*}$bands]
  set order {}
  foreach item $keyed {
    lassign $item band x inst
    # with last_west, the highest band runs west and the others alternate
    set west [expr {$last_west ? ($top_band - $band) % 2 == 0 : $band % 2}]
    lappend order [list $band [expr {$west ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $item 2}]
}

proc top_chain_order {flops} {
  set block [ord::get_db_block]
  set bottom [[$block getCoreArea] yMin]
  set rows_top [[[$block findInst u_replica2] getBBox] yMax]
  set alloc_west [[[$block findInst u_alloc] getBBox] xMin]
  set south {}
  set north {}
  set west {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y < $rows_top} {
      lappend south $inst
    } elseif {$x < $alloc_west} {
      lappend west [list $y $inst]
    } else {
      lappend north $inst
    }
  }
  set west [lmap item [lsort -integer -decreasing -index 0 $west] {lindex $item 1}]
  return [concat [serpentine $south $bottom 0] [serpentine $north $rows_top 1] $west]
}

proc top_stitch {members index} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL" || [$previous getITermCount] != 0} {
    utl::error FLW 961 "Scan: scan_in\[$index\] is not open."
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL tied the output low; the last QN drives it through a buffer
  set out [$out_port getNet]
  foreach iterm [$out getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 962 "Scan: scan_out\[$index\] is not tied low."
    }
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  set last [lindex $members end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_${index}_buffer]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$last findITerm QN] getNet]
  [$buffer findITerm Y] connect $out
}

set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {[$block findBTerm ring_clk] in [$clock getBTerms]} {
    lappend ring_flops $inst
  } else {
    lappend core_flops $inst
  }
}

# a chain must not end on a synchronizer's first stage, whose input is
# asynchronous in capture; such a flip-flop moves one place back
proc top_chain_cut {ordered count} {
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  if {$length > 200} {
    utl::error FLW 963 "Scan: [llength $ordered] flip-flops need chains of $length, over 200."
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {[string match */first_stage* [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
  }
  return $chains
}

# chain tails
# Every scan_out port sits in the south strip, while the allocator's chains
# and most of the top's flip-flops lie 200 um further north, beyond the port
# budget in func mode. Each of those chains therefore ends on the top
# flip-flop in the south strip nearest its port. An allocator chain reaches
# its tail through a lockup latch beside the allocator, which holds the last
# bit through the next rising edge, since the top's leaf may be clocked after
# the allocator's.
set strip_top [expr {[[$block getDieArea] yMin] + 10.0 * $dbu}]
set pool {}
foreach inst $core_flops {
  if {[lindex [$inst getLocation] 1] < $strip_top && ![string match */first_stage* [$inst getName]]} {
    lappend pool $inst
  }
}
set tailed {}
for {set index 0} {$index < 24} {incr index} {
  lappend tailed $index
}
for {set index 64} {$index < 73} {incr index} {
  lappend tailed $index
}
set tail_ports {}
foreach index $tailed {
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  lappend tail_ports [list $index [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
if {[llength $pool] < [llength $tail_ports]} {
  utl::error FLW 966 "Scan: [llength $pool] flip-flops in the south strip for [llength $tail_ports] chain tails."
}
set tails {}
foreach port $tail_ports {
  lassign $port index port_x port_y
  set best ""
  foreach inst $pool {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set tail [lindex $best 1]
  dict set tails $index $tail
  set pool [lsearch -all -inline -not -exact $pool $tail]
  set core_flops [lsearch -all -inline -not -exact $core_flops $tail]
}

set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set alloc [$block findInst u_alloc]
for {set index 0} {$index < 24} {incr index} {
  set pin [$alloc findITerm "scan_out\[$index\]"]
  set port_net [$pin getNet]
  $pin disconnect
  set alloc_net [odb::dbNet_create $block "alloc_scan_out_$index"]
  $pin connect $alloc_net

  set latch [odb::dbInst_create $block $latch_master "lockup_$index"]
  lassign [$pin getAvgXY] found pin_x pin_y
  $latch setLocation $pin_x [expr {$pin_y - 2 * $dbu}]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $alloc_net
  [$latch findITerm CLK] connect $clock_net
  set latch_net [odb::dbNet_create $block "lockup_${index}_q"]
  [$latch findITerm Q] connect $latch_net

  set tail [dict get $tails $index]
  [$tail findITerm SI] connect $latch_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_${index}_buffer]
  $buffer setLocation {*}[$tail getLocation]
  $buffer setPlacementStatus PLACED
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block [$tail getName]_scan]
    [$tail findITerm QN] connect $tail_net
  }
  [$buffer findITerm A] connect $tail_net
  [$buffer findITerm Y] connect $port_net
}

set index 64
foreach members [top_chain_cut [top_chain_order $core_flops] 9] {
  top_stitch [concat $members [dict get $tails $index]] $index
  incr index
}
top_stitch [lindex [top_chain_cut [top_chain_order $ring_flops] 1] 0] 73
global_connect
utl::info FLW 964 "Scan: [llength $core_flops] clk flip-flops in 9 chains, [llength $ring_flops] ring_clk flip-flops in one, [dict size $tails] chain tails in the south strip, 24 of them behind lockup latches."

# reset trunk
# rst_n enters at the foot of the spine and serves the ring node there, the
# four replicas at the die centre, and the allocator and the return logic
# 210 um further up. Left to repair, the net got two small buffers over
# that distance (298 ps from the port to the allocator's pin at SS), and
# flat timing missed by 47.9 ps inside the allocator and the top's own
# sign-off by 21.9 ps at return_tag. A strong buffer at the foot, the
# centre, halfway up and below the allocator's pin drives the trunk instead;
# detailed placement legalizes them.
# The port keeps its input buffer; the buffers that repair put below it go.
set driver_net [[$block findBTerm rst_n] getNet]
set port_loads [$driver_net getITerms]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set driver_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set stages {foot centre upper alloc}
foreach stage $stages {
  dict set reset_loads $stage {}
}
set pending [list $driver_net]
set repair_buffers {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [string match BUF* [$master getName]]} {
      lappend repair_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    set name [$inst getName]
    if {[string match u_ring/* $name]} {
      dict lappend reset_loads foot $iterm
    } elseif {[string match u_replica* $name]} {
      dict lappend reset_loads centre $iterm
    } else {
      dict lappend reset_loads alloc $iterm
    }
  }
}
set west_edge [[[$block findInst u_replica0] getBBox] xMax]
set east_edge [[[$block findInst u_replica1] getBBox] xMin]
set spine_x [expr {($west_edge + $east_edge) / 2}]
set port_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
lassign [[[$block findInst u_alloc] findITerm rst_n] getAvgXY] found alloc_x alloc_y
set places [dict create \
  foot [list [$port_box xMin] [expr {[$port_box yMax] + 3 * $dbu}]] \
  centre [list $spine_x [expr {[[[$block findInst u_replica0] getBBox] yMax] - 2 * $dbu}]] \
  upper [list $spine_x [expr {([[[$block findInst u_replica2] getBBox] yMin] + [[[$block findInst u_replica2] getBBox] yMax]) / 2}]] \
  alloc [list [expr {max($alloc_x, $west_edge + 4 * $dbu)}] [expr {[[[$block findInst u_replica2] getBBox] yMax] - 3 * $dbu}]]]
foreach stage $stages {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] reset_trunk_$stage]
  $buffer setLocation {*}[dict get $places $stage]
  $buffer setPlacementStatus PLACED
  # the net takes a name of its own: with the buffer's name, the written
  # netlist declared a wire and a cell of one name, which Yosys refuses
  # (sign-off's crossings check at reset_trunk_alloc)
  set net [odb::dbNet_create $block reset_trunk_${stage}_net]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $reset_loads $stage] {
    $iterm disconnect
    $iterm connect $net
  }
  set driver_net $net
}
foreach inst $repair_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
global_connect
utl::info FLW 963 "Reset trunk: [join [lmap stage $stages {format "%s %d loads" $stage [llength [dict get $reset_loads $stage]]}] {, }]; [llength $repair_buffers] repair buffers removed."
