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

# the parts of RECT (x0 y0 x1 y1) outside HOLE
proc subtract_rect {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  set top [expr {min($y1, $hy1)}]
  set bottom [expr {max($y0, $hy0)}]
  if {$hx0 > $x0} { lappend pieces [list $x0 $bottom $hx0 $top] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $bottom $x1 $top] }
  return $pieces
}

if {$corner eq "lef"} {
  set lef $::env(ABSTRACT_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The pin-edge bands outside the core, which the block keeps free of its
  # own wires (global_place.tcl), come out of the obstructions.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
      continue
    }
    dict lappend bands [[$box getTechLayer] getName] \
      [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obs 0
  set layer ""
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [dict exists $bands $layer] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach hole [dict get $bands $layer] {
        set pieces [concat {*}[lmap piece $pieces {subtract_rect $piece $hole}]]
      }
      foreach piece $pieces {
        lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      incr cut
      continue
    }
    lappend output $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "abstract: [dict size $bands] layers with pin-edge bands, $cut obstructions cut"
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
