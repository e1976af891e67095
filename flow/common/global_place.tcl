set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# spare clusters: NAND2, NOR2, inverter, AO22 with its inverter as the mux,
# and one scan flip-flop, on a grid fine enough that one lies within 15 um of
# every point and dense enough to make about 2% of the cell area
set kinds {nand NAND2x1 nor NOR2x1 inv INVx1 ao22 AO22x1 select INVx1 flop SDFHx1 tie TIELOx1}
set cluster_area 0
foreach {kind cell} $kinds {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  set cluster_area [expr {$cluster_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set pitch 20.0
while {1} {
  set columns [expr {int(ceil($width / $pitch))}]
  set rows [expr {int(ceil($height / $pitch))}]
  if {$columns * $rows * $cluster_area >= 0.02 * $cell_area} {
    break
  }
  set pitch [expr {$pitch * 0.95}]
}

# a point on an SRAM moves to the nearest edge of its keep-out
set keepout 3.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu) - $keepout}] [expr {[$box yMin] / double($dbu) - $keepout}] \
      [expr {[$box xMax] / double($dbu) + $keepout}] [expr {[$box yMax] / double($dbu) + $keepout}]]
  }
}

set clock_net [[$block findBTerm clk] getNet]

# a spare flip-flop takes its scan enable from the nearest flip-flop
set flop_places {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_places [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
  }
}
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set clusters 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $width / $columns}]
    set y [expr {$core_bottom + ($row + 0.5) * $height / $rows}]
    foreach box $macros {
      lassign $box left bottom right top
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
          [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
      }
    }

    set nearest ""
    foreach place $flop_places {
      lassign $place flop_x flop_y net
      set distance [expr {abs($flop_x - $x * $dbu) + abs($flop_y - $y * $dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set scan_enable $net
      }
    }

    set prefix spare_${row}_${column}
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    set offset 0
    foreach {kind cell} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${prefix}_$kind]
      $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + 0.3}]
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
    incr clusters
  }
}

# supplies before dont_touch, which global_connect would skip. The flip-flops
# stay free for the clock tree builder.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 920 [format "Spares: %d clusters (%d x %d, pitch %.1f um), %.1f um2, %.2f%% of %.0f um2." \
  $clusters $columns $rows $pitch [expr {$clusters * $cluster_area}] \
  [expr {100.0 * $clusters * $cluster_area / $cell_area}] $cell_area]

# scan chains by placement: a serpentine through bands of the core, cut into
# one chain for each scan port pair that the RTL left open (scan_in driving
# nothing, scan_out tied low). At the top, the partitions' chains pass through.
proc through_buffer {net direction} {
  # the net beyond the port buffer that buffer_ports inserted, if any
  if {$net eq "NULL"} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getMaster]
    if {[string match BUF* [$cell getName]] && [$iterm isInputSignal] == ($direction eq "in")} {
      set other [expr {$direction eq "in" ? "Y" : "A"}]
      return [[[$iterm getInst] findITerm $other] getNet]
    }
  }
  return $net
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set in [through_buffer [$bterm getNet] in]
  set out [through_buffer [[$block findBTerm "scan_out\[$index\]"] getNet] out]
  set tied 0
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {($in eq "NULL" || [$in getITermCount] == 0) && $tied} {
    lappend chain_ports $index
  }
}
set chain_ports [lsort -integer $chain_ports]
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  utl::error FLW 924 "Scan: no open scan_in and scan_out pair to stitch."
}

# Each chain ends at the edge where the scan ports lie. The flip-flops are
# cut into strips across that edge, one chain a strip, and each chain runs
# through its strip in bands toward the edge. Cut in bands along the whole
# core instead, the allocator's chains ended up to 150 um from their ports,
# and the ECO's halfway buffers on those wires missed output setup.
proc port_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set die [$block getDieArea]
set port_x 0.0
set port_y 0.0
foreach index $chain_ports {
  lassign [port_center "scan_out\[$index\]"] x y
  set port_x [expr {$port_x + $x / double($chain_count)}]
  set port_y [expr {$port_y + $y / double($chain_count)}]
}
set edge [lindex [lsort -real -index 1 [list \
  [list bottom [expr {$port_y - [$die yMin]}]] [list top [expr {[$die yMax] - $port_y}]] \
  [list left [expr {$port_x - [$die xMin]}]] [list right [expr {[$die xMax] - $port_x}]]]] 0 0]
# along: the axis of the edge; across: toward or away from it
set along [expr {$edge in {bottom top} ? 0 : 1}]
set across [expr {1 - $along}]
set toward [expr {$edge in {bottom left} ? -1 : 1}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[$inst getLocation] $inst]
  }
}
set length [expr {int(ceil([llength $flops] / double($chain_count)))}]
if {$length > 200} {
  utl::error FLW 921 "Scan: [llength $flops] flip-flops need chains of $length, over 200."
}
set flops [lsort -integer -index $along $flops]
set chain_ports [lsort -command [list apply {{along first second} {
  set a [lindex [port_center "scan_out\[$first\]"] $along]
  set b [lindex [port_center "scan_out\[$second\]"] $along]
  expr {$a < $b ? -1 : $a > $b ? 1 : 0}
}} $along] $chain_ports]

set band [expr {5.0 * $dbu}]
set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered {}
  foreach flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
    set distance [expr {$toward * [lindex $flop $across]}]
    set stripe [expr {int(floor($distance / $band))}]
    set key [expr {$stripe % 2 ? -[lindex $flop $along] : [lindex $flop $along]}]
    lappend ordered [list $stripe $key [lindex $flop 2]]
  }
  lappend strips [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]
}
utl::info FLW 925 "Scan: chains end toward the $edge edge, one strip of flip-flops each."

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [lindex $chain_ports $chain]
  set members [lindex $strips $chain]
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [through_buffer [$port getNet] in]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $previous
  }
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # the scan output was tied low in the RTL; the chain's last QN drives it
  # through a buffer, since that QN may drive logic too
  set out [through_buffer [[$block findBTerm "scan_out\[$index\]"] getNet] out]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  if {[$out getBTermCount] > 1} {
    utl::error FLW 923 "Scan: scan_out\[$index\] shares its net with other ports."
  }
  set last [lindex $members end 2]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_${index}_buffer]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$last findITerm QN] getNet]
  [$buffer findITerm Y] connect $out
}
global_connect
set ::power_report 3_power_check.rpt
source [file dirname [info script]]/power_check.tcl
utl::info FLW 922 "Scan: [llength $flops] flip-flops in $chain_count chains of at most $length."

# constraints against the stitched netlist
estimate_parasitics -placement
check_setup -verbose > $::env(REPORTS_DIR)/3_check_setup.rpt

# pin edges
# Along each die edge with signal pins, the outer 0.6 um of the margin is
# kept free of the block's own wires on the routing layers next to the pin
# layers there (M4 and M6 beside M5 pins, M3 and M5 beside M4 and M6 pins),
# and on the layer of the pin's direction above it (M6 above M4 pins),
# where the top's via stack down onto the pin lands. The abstract leaves
# that band unobstructed, so the top reaches the pins from the side or from
# above through it instead of over the block's obstruction. With M6 kept
# whole, seven of the top's ten router violations after its route stage
# (flow of f042992) were M6 wires on a partition's obstruction near its pin
# edges. The band reaches only edges without M6 pins, so three of the
# seven, at the replicas' M4 pin edges, were within its reach, and were
# gone in the next top built on it; the allocator's, at its edges with M6
# pins, were not changed by it. With every other layer kept free as well,
# the allocator's 60 control and scan pins at its south-east corner
# overflowed the M5 tracks left to them.
set pin_band [expr {round(0.6 * $dbu)}]
set edge_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach {edge distance} [list left [expr {[$box xMin] - [$die xMin]}] right [expr {[$die xMax] - [$box xMax]}] \
          bottom [expr {[$box yMin] - [$die yMin]}] top [expr {[$die yMax] - [$box yMax]}]] {
        if {$distance == 0 && !([dict exists $edge_layers $edge] && $layer in [dict get $edge_layers $edge])} {
          dict lappend edge_layers $edge $layer
        }
      }
    }
  }
}
set routing_layers {}
set tech [$db getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend routing_layers $layer
  }
}
# The band leaves 2 um either side of a clock pin open: the clock's wider
# and wider-spaced wires found no way onto a pin inside it, and the
# replica's clk port was left unrouted without a router violation.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_pins [[lindex [$bterm getBPins] 0] getBBox]
    }
  }
}
proc band_spans {low high holes} {
  set spans {}
  foreach hole [lsort -integer -index 0 $holes] {
    lassign $hole from to
    if {$from > $low} {
      lappend spans [list $low [expr {min($from, $high)}]]
    }
    set low [expr {max($low, $to)}]
  }
  if {$low < $high} {
    lappend spans [list $low $high]
  }
  return $spans
}
set clearance [expr {round(2.0 * $dbu)}]
set bands 0
dict for {edge layers} $edge_layers {
  set holes {}
  foreach box $clock_pins {
    set on_edge [switch $edge {
      left { expr {[$box xMin] == [$die xMin]} }
      right { expr {[$box xMax] == [$die xMax]} }
      bottom { expr {[$box yMin] == [$die yMin]} }
      top { expr {[$box yMax] == [$die yMax]} }
    }]
    if {!$on_edge} {
      continue
    }
    if {$edge in {left right}} {
      lappend holes [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    } else {
      lappend holes [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
  set areas {}
  if {$edge in {left right}} {
    set x0 [expr {$edge eq "left" ? [$die xMin] : [$die xMax] - $pin_band}]
    foreach span [band_spans [$core yMin] [$core yMax] $holes] {
      lappend areas [list $x0 [lindex $span 0] [expr {$x0 + $pin_band}] [lindex $span 1]]
    }
  } else {
    set y0 [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax] - $pin_band}]
    foreach span [band_spans [$core xMin] [$core xMax] $holes] {
      lappend areas [list [lindex $span 0] $y0 [lindex $span 1] [expr {$y0 + $pin_band}]]
    }
  }
  set pin_levels [lmap name $layers {[$tech findLayer $name] getRoutingLevel}]
  set kept {}
  foreach layer $routing_layers {
    if {[$layer getName] in $layers} {
      continue
    }
    foreach level $pin_levels {
      if {abs([$layer getRoutingLevel] - $level) == 1 || [$layer getRoutingLevel] - $level == 2} {
        foreach area $areas {
          odb::dbObstruction_create $block $layer {*}$area
          incr bands
        }
        lappend kept [$layer getName]
        break
      }
    }
  }
  utl::info FLW 926 "Pin edge $edge: pins on [join $layers {, }], band kept free on [join $kept {, }]."
}
utl::info FLW 927 "Pin edges: $bands routing obstructions in the outer [expr {$pin_band / double($dbu)}] um."
