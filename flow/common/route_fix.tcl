# The last router violations on a routed top, fixed on its final database
# (the fix stage, flow.mk): each violation that a wire of the top makes on
# a partition's obstruction, where the wire lands a via from the layer above
# inside the partition's core. At the rebuild of 6e53265 the ECO round's
# route and 40 more iterations in a session of their own both ended at 20
# violations: ten M6 wires of five top nets, each from a via off an M7
# track over the allocator's core within 0.4 um of its east edge, over the
# obstruction and the allocator's M6 supply strap (runs/cram_top_route.rst).
#
# For each such violation the layer above is closed, for this session only,
# over a strip of the partition's core along its nearest core edge,
# ROUTE_FIX_REACH um wide and as long as that edge; the violating nets'
# wires are taken up, and the router routes them again from their guides,
# so that their vias land where the layer below is open. A closure of only
# 0.5 um around each violation took merged_lanes[362] off one via there and
# onto two more on the same M7 track, 0.085 um inside the edge. The
# closures are taken out before the database is written: they only narrow
# where the router may go. Other nets' wires inside a closure are counted
# and left to the router.
#
# The stage starts from the ECO stage's result, kept as 6_pre_fix (flow.mk),
# and writes 6_1_fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_pre_fix.odb 6_pre_fix.sdc
source [file join [file dirname [info script]] route_retry.tcl]
source_env_var_if_exists PRE_DETAIL_ROUTE_TCL

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ROUTE_FIX_REACH) * $dbu)}]

# the router's report that the fix starts from (flow.mk names the newest)
set report $::env(ROUTE_FIX_REPORT)
if {![file exists $report]} {
  utl::error FLW 957 "Route fix: no router report $report"
}
set stream [open $report]
set text [read $stream]
close $stream
set violations {}
foreach chunk [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  if {![regexp {srcs:\s*([^\n]*)} $chunk -> sources] ||
      ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk -> x0 y0 x1 y1 layer]} {
    utl::error FLW 957 "Route fix: unparsed violation in $report: [string range $chunk 0 200]"
  }
  lappend violations [list $sources [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}] $layer]
}
utl::info FLW 958 "Route fix: [llength $violations] violations read from [file tail $report]."
# with nothing to fix, the database stays as it is, and route_fix.skipped
# tells the stage so
set skipped $::env(RESULTS_DIR)/route_fix.skipped
file delete $skipped
if {[llength $violations] == 0} {
  close [open $skipped w]
  exit
}

# a partition's obstruction on LAYER in the top's coordinates
proc placed_rect {inst rect} {
  lassign $rect mx0 my0 mx1 my1
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set box [$inst getBBox]
  set bx [$box xMin]
  set by [$box yMin]
  switch [$inst getOrient] {
    R0 { return [list [expr {$bx + $mx0}] [expr {$by + $my0}] [expr {$bx + $mx1}] [expr {$by + $my1}]] }
    R180 { return [list [expr {$bx + $w - $mx1}] [expr {$by + $h - $my1}] [expr {$bx + $w - $mx0}] [expr {$by + $h - $my0}]] }
    MX { return [list [expr {$bx + $mx0}] [expr {$by + $h - $my1}] [expr {$bx + $mx1}] [expr {$by + $h - $my0}]] }
    MY { return [list [expr {$bx + $w - $mx1}] [expr {$by + $my0}] [expr {$bx + $w - $mx0}] [expr {$by + $my1}]] }
    default { utl::error FLW 957 "Route fix: [$inst getName] in orientation [$inst getOrient]" }
  }
}
proc largest_obstruction {inst layer} {
  set best {}
  set area 0
  foreach box [[$inst getMaster] getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      set a [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      if {$a > $area} {
        set area $a
        set best [placed_rect $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  return $best
}

set closures {}
set closed {}
set nets {}
set other 0
set unplaced {}
foreach violation $violations {
  lassign $violation sources rect layer
  set insts [regexp -all -inline {inst:(\S+)} $sources]
  set net_names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  set partition ""
  foreach {- name} $insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
      set partition $inst
    }
  }
  if {$partition eq ""} {
    lappend unplaced $violation
    continue
  }
  set core [largest_obstruction $partition $layer]
  set cut [[$tech findLayer $layer] getUpperLayer]
  set above [expr {$cut eq "NULL" ? "NULL" : [$cut getUpperLayer]}]
  if {$core eq "" || $above eq "NULL"} {
    incr other
    continue
  }
  lassign $rect x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  # the core edge nearest the violation, and the strip inside it
  set edges [list west [expr {abs($x0 - $cx0)}] east [expr {abs($cx1 - $x1)}] \
    south [expr {abs($y0 - $cy0)}] north [expr {abs($cy1 - $y1)}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $edge {
    west { set closure [list $cx0 $cy0 [expr {$cx0 + $reach}] $cy1] }
    east { set closure [list [expr {$cx1 - $reach}] $cy0 $cx1 $cy1] }
    south { set closure [list $cx0 $cy0 $cx1 [expr {$cy0 + $reach}]] }
    north { set closure [list $cx0 [expr {$cy1 - $reach}] $cx1 $cy1] }
  }
  if {$closure ni $closed} {
    lappend closures [odb::dbObstruction_create $block $above {*}$closure]
    lappend closed $closure
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $name ni $nets} {
      lappend nets $name
    }
  }
}
# a violation that names no partition (the same wire against the
# partition's supply pin) counts as covered where it lies at a closed one
foreach violation $unplaced {
  lassign [lindex $violation 1] x0 y0 x1 y1
  set covered 0
  foreach area $closed {
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 >= $ax0 - $reach && $x1 <= $ax1 + $reach && $y0 >= $ay0 - $reach && $y1 <= $ay1 + $reach} {
      set covered 1
    }
  }
  if {!$covered} {
    incr other
  }
}
utl::info FLW 958 "Route fix: [llength $closures] closures over partition cores, [llength $nets] nets routed again ([join $nets {, }]); $other violations of another kind left to the router."
if {[llength $nets] == 0} {
  close [open $skipped w]
  exit
}
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# other nets' wires on the closed layers inside the closures
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set s [odb::dbWirePathShape_shape_get $shape]
      if {[$s isVia]} {
        continue
      }
      foreach closure $closures {
        set box [$closure getBBox]
        if {[[$s getTechLayer] getName] eq [[$box getTechLayer] getName] && [$s xMin] < [$box xMax] && \
            [$s xMax] > [$box xMin] && [$s yMin] < [$box yMax] && [$s yMax] > [$box yMin] && \
            [$net getName] ni $crossing} {
          lappend crossing [$net getName]
        }
      }
    }
  }
}
utl::info FLW 958 "Route fix: [llength $crossing] other nets with wires inside the closures[expr {[llength $crossing] ? ": [join $crossing {, }]" : ""}]."

set fix_report $::env(REPORTS_DIR)/7_route_fix_drc.rpt
detailed_route_retry $fix_report [list -droute_end_iter $::env(ROUTE_FIX_ITERATIONS)]
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
set stream [open $fix_report]
set after [regexp -all -line {^violation type:} [read $stream]]
close $stream
utl::info FLW 958 "Route fix: router violations [llength $violations] before, $after after."
if {![design_is_routed]} {
  utl::error FLW 957 "Route fix: the design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
