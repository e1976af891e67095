# one view a session: the LEF, or the Liberty of one corner, since a session
# with several corners gives every view the slow clock-to-output
set corner $::env(ABSTRACT_CORNER)
set name $::env(DESIGN_NAME)

if {$corner ne "lef"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  if {$corner eq "typical"} {
    # ADDITIONAL_LIBS holds a hardened partition's slow view, whose typical
    # view stands beside it; a view of one corner only (the SRAM's) is kept
    set libraries $::env(TC_NLDM_LIB_FILES)
    if {[info exists ::env(ADDITIONAL_LIBS)]} {
      foreach file $::env(ADDITIONAL_LIBS) {
        if {[regsub {_slow\.lib$} $file _typical.lib typical]} {
          if {![file exists $typical]} {
            puts "abstract: no typical view $typical beside $file"
            exit 1
          }
          set file $typical
        }
        lappend libraries $file
      }
    }
  } else {
    set libraries $::env([string toupper $corner]_LIB_FILES)
  }
  foreach file $libraries {
    read_liberty $file
  }
}
read_db $::env(ABSTRACT_ODB)

# the parts of RECT (x0 y0 x1 y1) outside HOLE; a hole at a side of the
# rectangle leaves the rest of it whole beside the hole, so that a row of
# pin openings along an edge does not cut the obstruction into strips
proc subtract_rect {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hx0 <= $x0 || $hx1 >= $x1} {
    if {$hx0 > $x0} { lappend pieces [list $x0 $y0 $hx0 $y1] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $hx0)}]
    set right [expr {min($x1, $hx1)}]
    if {$hy0 > $y0} { lappend pieces [list $left $y0 $right $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $left $hy1 $right $y1] }
  } else {
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set top [expr {min($y1, $hy1)}]
    set bottom [expr {max($y0, $hy0)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $bottom $hx0 $top] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $bottom $x1 $top] }
  }
  return $pieces
}

if {$corner eq "lef"} {
  set lef $::env(ABSTRACT_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The writer covers every occupied layer up to the block's edge, pins
  # included, and the top's router keeps the wide-metal spacing from so wide
  # an obstruction (the platform's LEF sets USEMINSPACING OBS OFF). The
  # obstruction is cut back to the core on every layer: the margin between
  # core and die edge holds no cell, only the block's pins and the wires
  # that reach them, and those wires and any other shape of the block there
  # are put back as obstructions of their own size, except a pin's own wire
  # within the pin's opening (the pin with the layer's widest spacing
  # around it). With the margin obstructed, and only bands beside the pins
  # and the pins themselves opened, the top's router left its last
  # violations on the obstruction at the partitions' edges: M6 via landings
  # above the allocator's M4 pins where its M6 pins keep M6 whole, and M3
  # and M2 wires along its east edge beside the south-east corner, which no
  # band reached (rebuilds at c613967 and eabd290).
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set die [$block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  proc inside {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}
  }
  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
  }
  # SHAPE within PIN's width across the pin's track
  proc on_track {shape pin} {
    lassign $shape sx0 sy0 sx1 sy1
    lassign $pin px0 py0 px1 py1
    if {$px1 - $px0 >= $py1 - $py0} {
      expr {$sy0 >= $py0 && $sy1 <= $py1}
    } else {
      expr {$sx0 >= $px0 && $sx1 <= $px1}
    }
  }
  # the margin as four strips: west and east over the die's height, south
  # and north between them
  lassign $die_box dx0 dy0 dx1 dy1
  lassign $core_box cx0 cy0 cx1 cy1
  set margin [list [list $dx0 $dy0 $cx0 $dy1] [list $cx1 $dy0 $dx1 $dy1] \
    [list $cx0 $dy0 $cx1 $cy0] [list $cx0 $cy1 $cx1 $dy1]]

  # each pin's opening on its own layer, by net
  set pin_openings {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set clear [$layer getSpacing [expr {10 * $dbu}] [expr {10 * $dbu}]]
        dict lappend pin_openings [[$bterm getNet] getName] [list [$layer getName] \
          [expr {max($dx0, [$box xMin] - $clear)}] [expr {max($dy0, [$box yMin] - $clear)}] \
          [expr {min($dx1, [$box xMax] + $clear)}] [expr {min($dy1, [$box yMax] + $clear)}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr pins
      }
    }
  }

  # the block's metal shapes that reach outside the core, by layer: net and
  # rectangle
  set edge_shapes {}
  proc edge_shape {layer net rect} {
    upvar core_box core_box edge_shapes edge_shapes
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT} && ![inside $rect $core_box]} {
      dict lappend edge_shapes [$layer getName] [list $net $rect]
    }
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] vx vy
            foreach box [$via getBoxes] {
              edge_shape [$box getTechLayer] $net_name [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
          } else {
            edge_shape [$shape getTechLayer] $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach cut [$via getBoxes] {
            edge_shape [$cut getTechLayer] $net_name [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] \
              [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
          }
        } else {
          edge_shape [$box getTechLayer] $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # the obstructions as written, by layer in their order
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set head {}
  set tail {}
  set layers {}
  set obs {}
  set part head
  foreach line $lines {
    if {$part eq "head" && [regexp {^\s*OBS\s*$} $line]} {
      set part obs
      lappend head $line
    } elseif {$part eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set part tail
      lappend tail $line
    } elseif {$part eq "obs" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend layers $layer
      dict set obs $layer {}
    } elseif {$part eq "obs" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend obs $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    } else {
      lappend $part $line
    }
  }
  if {$part ne "tail"} {
    puts "abstract: no OBS section read from $lef"
    exit 1
  }

  set cut 0
  set kept 0
  set clipped 0
  set output $head
  foreach layer $layers {
    lappend output "    LAYER $layer ;"
    set pieces [dict get $obs $layer]
    if {[[$tech findLayer $layer] getType] in {ROUTING CUT}} {
      foreach hole $margin {
        set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $hole}]]
      }
      incr cut
    }
    foreach piece $pieces {
      lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $piece {expr {$value / double($dbu)}}]]
    }
    # the block's shapes in the margin; a pin's own wire on the pin's track
    # loses the part within that pin's opening, where the top's wire joins it
    set shapes [expr {[dict exists $edge_shapes $layer] ? [dict get $edge_shapes $layer] : {}}]
    foreach shape $shapes {
      lassign $shape net rect
      set rest [list $rect]
      if {[dict exists $pin_openings $net]} {
        foreach opening [dict get $pin_openings $net] {
          lassign $opening pin_layer ox0 oy0 ox1 oy1 px0 py0 px1 py1
          if {$pin_layer eq $layer && [on_track $rect [list $px0 $py0 $px1 $py1]]} {
            set rest [concat {*}[lmap piece $rest {subtract_rect $piece [list $ox0 $oy0 $ox1 $oy1]}]]
          }
        }
      }
      if {[llength $rest] != 1 || [lindex $rest 0] ne $rect} {
        incr clipped
      }
      foreach piece $rest {
        if {[inside $piece $core_box]} {
          continue
        }
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $piece {expr {$value / double($dbu)}}]]
        incr kept
      }
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join [concat $output $tail] "\n"]
  close $file
  puts "abstract: obstruction cut back to the core on $cut layers, $pins pins, $kept pieces of the block's shapes in the margin kept as obstructions, $clipped shapes clipped at their pin"
  puts "abstract $lef from [file tail $::env(ABSTRACT_ODB)]"
  exit
}

# the views carry no port driver: write_timing_model counts the driving cell
# into every arc, which the top would then count a second time
rename set_driving_cell ""
proc set_driving_cell {args} {}

# the flow's functional constraints with scan_en free, so that the views
# carry the scan arcs as well
set ::clock_tree_built [regexp {/[4-6]_[^/]*$} $::env(ABSTRACT_ODB)]
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(FUNC_SDC)
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
puts "abstract $::env(ABSTRACT_DIR)/${name}_$corner.lib from [file tail $::env(ABSTRACT_ODB)]"
