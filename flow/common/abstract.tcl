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
  # an obstruction (the platform's LEF sets USEMINSPACING OBS OFF). Three
  # kinds of opening come out of the obstructions, in database units:
  # - the pin-edge bands outside the core, which the block keeps free of its
  #   own wires on the layers beside the pin layer (global_place.tcl);
  # - each pin on its own layer, with the layer's widest spacing around it:
  #   covered, the top's router reached the allocator's west pins only
  #   through other wires (three shorts at the top);
  # - pieces thinner than the layer's pitch outside the core that hold no
  #   shape of the block: the bloat of the core's edge left 0.023 um of M3
  #   and M5 across each end of the replica's lane-pin bands.
  # The block's own shapes that stand in an opening are put back as
  # obstructions of their own size, except where they overlap a pin of
  # their net.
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
  # SHAPE within PIN's width on the pin's track, and within the layer's wide
  # spacing of it along the track
  proc on_track {shape pin} {
    upvar clear_of clear_of layer layer
    set clear [dict get $clear_of $layer]
    lassign $shape sx0 sy0 sx1 sy1
    lassign $pin px0 py0 px1 py1
    if {$px1 - $px0 >= $py1 - $py0} {
      expr {$sy0 >= $py0 && $sy1 <= $py1 && $sx0 <= $px1 + $clear && $sx1 >= $px0 - $clear}
    } else {
      expr {$sx0 >= $px0 && $sx1 <= $px1 && $sy0 <= $py1 + $clear && $sy1 >= $py0 - $clear}
    }
  }
  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
  }

  set openings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![inside $rect $core_box]} {
      dict lappend openings [[$box getTechLayer] getName] $rect
    }
  }
  set bands [dict size $openings]
  set pin_boxes {}
  set clear_of {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set clear [$layer getSpacing [expr {10 * $dbu}] [expr {10 * $dbu}]]
        dict set clear_of [$layer getName] $clear
        lassign $die_box dx0 dy0 dx1 dy1
        dict lappend openings [$layer getName] [list [expr {max($dx0, [$box xMin] - $clear)}] \
          [expr {max($dy0, [$box yMin] - $clear)}] [expr {min($dx1, [$box xMax] + $clear)}] \
          [expr {min($dy1, [$box yMax] + $clear)}]]
        dict lappend pin_boxes [[$bterm getNet] getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        incr pins
      }
    }
  }

  # the block's metal shapes that reach outside the core, by layer: net and
  # rectangle
  set edge_shapes {}
  proc edge_shape {layer net rect} {
    upvar core_box core_box edge_shapes edge_shapes
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![inside $rect $core_box]} {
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
  set dropped 0
  set kept 0
  set joined 0
  set output $head
  foreach layer $layers {
    lappend output "    LAYER $layer ;"
    set pieces [dict get $obs $layer]
    if {[dict exists $openings $layer]} {
      foreach hole [dict get $openings $layer] {
        set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $hole}]]
      }
      incr cut
    }
    set pitch [[$tech findLayer $layer] getPitch]
    set shapes [expr {[dict exists $edge_shapes $layer] ? [dict get $edge_shapes $layer] : {}}]
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$pitch > 0 && min($x1 - $x0, $y1 - $y0) < $pitch && ![overlaps $piece $core_box]} {
        set empty 1
        foreach shape $shapes {
          if {[overlaps [lindex $shape 1] $piece]} {
            set empty 0
            break
          }
        }
        if {$empty} {
          incr dropped
          continue
        }
      }
      lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $piece {expr {$value / double($dbu)}}]]
    }
    # the block's shapes inside the openings, except those of a pin's own net
  # on the pin's track within its opening: such a wire enters the pin from
  # the core, the obstruction stands on the track behind it, and another net
  # could reach it only across the pin
    if {[dict exists $openings $layer]} {
      foreach shape $shapes {
        lassign $shape net rect
        set in_opening 0
        foreach hole [dict get $openings $layer] {
          if {[overlaps $rect $hole]} {
            set in_opening 1
            break
          }
        }
        if {!$in_opening} {
          continue
        }
        set joins_pin 0
        if {[dict exists $pin_boxes $net]} {
          foreach pin [dict get $pin_boxes $net] {
            if {[lindex $pin 0] eq $layer && [on_track $rect [lrange $pin 1 end]]} {
              set joins_pin 1
            }
          }
        }
        if {$joins_pin} {
          incr joined
          continue
        }
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
        incr kept
      }
    }
  }
  set file [open $lef w]
  puts -nonewline $file [join [concat $output $tail] "\n"]
  close $file
  puts "abstract: $bands layers with pin-edge bands, $pins pins opened, $cut layers cut, $dropped slivers dropped, $kept block shapes kept in the openings, $joined left open on their pins"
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
