# FLAT_CORNER=slow FLAT_MODE=func FLAT_REPORTS=build/flat/slow_func sta -no_splash -threads 2 -exit scripts/flat_timing.tcl

set root [file normalize [file join [file dirname [info script]] ..]]

# OpenROAD links a hierarchy only in its development mode, and there the
# parasitics of nets that cross a partition boundary are lost.
if {[info commands ::ord::get_db] ne ""} {
  puts "FAIL flat timing runs in sta only"
  puts "FLAT FAIL"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc result_file {level suffix} {
  return $::root/build/$level/results/asap7/$level/base/6_final.$suffix
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set reports [file normalize [setting FLAT_REPORTS $root/build/flat/${corner}_$mode]]
set development [setting FLAT_DEVELOPMENT 0]
file mkdir $reports
set report [open $reports/flat_timing.rpt w]
set failed 0

proc note {text} {
  puts $text
  puts $::report $text
}

proc fail {text} {
  note "FAIL $text"
  set ::failed 1
}

proc verdict {} {
  if {$::development} {
    note "development run (FLAT_DEVELOPMENT), which never passes"
    set ::failed 1
  }
  note [expr {$::failed ? "FLAT FAIL" : "FLAT PASS"}]
  close $::report
  exit $::failed
}

proc figure {label value relation limit unit} {
  set pass [expr "$value $relation $limit"]
  if {!$pass} {
    set ::failed 1
  }
  if {$unit ne ""} {
    set value [format "%.1f %s" $value $unit]
  }
  note [format "%-60s %12s  limit %s %s  %s" \
    "$::corner $::mode $label" $value $relation $limit [expr {$pass ? "pass" : "FAIL"}]]
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$code} {
    append text "\nError: $message"
  }
  return $text
}

proc messages {text} {
  return [regexp -all -line {^(Warning|Error)} $text]
}

# inputs
# Netlists and SPEF are each level's 6_final files unless FLAT_TOP_NETLIST,
# FLAT_TOP_SPEF, FLAT_ALLOC_NETLIST, FLAT_ALLOC_SPEF, FLAT_REPLICA_NETLIST or
# FLAT_REPLICA_SPEF names another. With FLAT_DEVELOPMENT set, a level without
# SPEF is timed with pin capacitance only, and the run can't pass.
set netlists [list \
  cram_replica [file normalize [setting FLAT_REPLICA_NETLIST [result_file cram_replica v]]] \
  cram_alloc [file normalize [setting FLAT_ALLOC_NETLIST [result_file cram_alloc v]]] \
  cram_top [file normalize [setting FLAT_TOP_NETLIST [result_file cram_top v]]]]
set spefs [list \
  cram_replica [file normalize [setting FLAT_REPLICA_SPEF [result_file cram_replica spef]]] \
  cram_alloc [file normalize [setting FLAT_ALLOC_SPEF [result_file cram_alloc spef]]] \
  cram_top [file normalize [setting FLAT_TOP_SPEF [result_file cram_top spef]]]]
set instances {
  cram_replica {u_replica0 u_replica1 u_replica2 u_replica3}
  cram_alloc {u_alloc}
  cram_top {{}}
}

set process [dict get {slow SS fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {L SL R} {
  lappend libraries \
    $nldm/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
}
lappend libraries $nldm/fakeram_256x128.lib
set constraints $root/constraints/cram_top.$mode.sdc

note "flat timing of cram_top, $corner corner ($process), $mode mode"
foreach file [concat $libraries [dict values $netlists] [list $constraints]] {
  if {![file readable $file]} {
    fail "missing file $file"
  }
}
dict for {level spef} $spefs {
  if {[file readable $spef]} {
    note "$level parasitics: $spef"
  } elseif {$development} {
    note "development: $level has no SPEF ($spef), so its nets carry pin capacitance only"
    dict set spefs $level ""
  } else {
    fail "missing file $spef"
  }
}
if {$failed} {
  verdict
}

# libraries and netlists
# The SRAM view is typical only, so it is read at both corners.
foreach library $libraries {
  read_liberty $library
}
dict for {level netlist} $netlists {
  note "$level netlist: $netlist"
  read_verilog $netlist
}
set text [captured { link_design -no_black_boxes cram_top }]
puts $report $text
if {[messages $text] || [catch {get_cells -hierarchical *}]} {
  fail "cram_top does not link cleanly: [messages $text] messages, see $reports/flat_timing.rpt"
  verdict
}

# each partition instance is linked to its own netlist, not a library cell
dict for {level names} $instances {
  foreach name $names {
    if {$name eq ""} continue
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
      fail "$name is not linked to the $level netlist"
    }
  }
}
set unlinked 0
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $cell liberty_cell] eq ""} {
    incr unlinked
    puts $report "unlinked cell [get_full_name $cell]"
  }
}
figure "unlinked cells" $unlinked <= 0 ""
if {$failed} {
  verdict
}

# parasitics, one copy of the replica's SPEF per instance
# The top's SPEF is read first. Read after a partition's, it leaves every
# net that crosses the boundary with pin capacitance only.
foreach level {cram_top cram_alloc cram_replica} {
  set names [dict get $instances $level]
  set spef [dict get $spefs $level]
  if {$spef eq ""} continue
  foreach name $names {
    if {$name eq ""} {
      set text [captured { read_spef $spef }]
      set label $level
    } else {
      set text [captured { read_spef -path $name $spef }]
      set label $name
    }
    puts $report "read_spef $label\n$text"
    figure "SPEF messages, $label" [messages $text] <= 0 ""
    set clashes 0
    foreach {line node} [regexp -all -inline -line {^Warning.* pin (\S+):\S+ not found} $text] {
      set path [expr {$name eq "" ? $node : "$name/$node"}]
      if {[get_cells -quiet $path] ne "" && [get_nets -quiet $path] ne ""} {
        incr clashes
      }
    }
    if {$clashes} {
      note "  $clashes of them name a node of a net that has the name of an instance, which the reader takes for the instance"
    }
  }
}

# A driver without parasitics counts only where its net has a load, since
# clock tree dummy loads and spare gates drive nothing.
set text [captured { report_parasitic_annotation -report_unannotated }]
set unannotated 0
set partial 0
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set loads unknown
  } else {
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
  }
  if {$loads ne "0"} {
    if {$section eq ""} {
      incr unannotated
    } else {
      incr partial
    }
    puts $report "[expr {$section eq "" ? "unannotated" : "partially annotated"}] driver with $loads loads: $name"
  }
}
figure "unannotated drivers with loads" $unannotated <= 0 ""
figure "partially annotated drivers with loads" $partial <= 0 ""

# constraints
# The top's constraints measure port budgets from the built tree. func is
# timed with scan_en held low, since the free scan enable of the flow serves
# only repair. The SRAM derate is doubled, as in the replica's own
# constraints, because its view is typical only.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_EN_FREE)
set text [captured { read_sdc $constraints }]
puts $report "read_sdc $constraints\n$text"
figure "constraint messages" [messages $text] <= 0 ""
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave the SRAMs and the gated registers untimed in shift. The
# enable is held at the flip-flops' SE pins instead, and the gates stay open.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend enables [get_full_name $cell]/SE
  }
  set_case_analysis 1 [get_pins $enables]
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# setup and hold over the whole die
figure "setup WNS" [worst_slack -max] >= 0 ps
figure "setup TNS" [total_negative_slack -max] >= 0 ps
figure "hold WNS" [worst_slack -min] >= 0 ps
figure "hold TNS" [total_negative_slack -min] >= 0 ps

# paths through a partition boundary
proc level_of {name} {
  if {[regexp {^(u_alloc|u_replica\d)/} $name -> level]} {
    return $level
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

set boundary {}
foreach pin [get_pins {u_alloc/* u_replica*/*}] {
  if {![regexp {/clk$} [get_full_name $pin]]} {
    lappend boundary $pin
  }
}

proc crossing {check ends} {
  foreach end [lrange $ends 0 2] {
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    note [format "  %-5s %8.1f ps  %s (%s) to %s (%s)" $check [sta::time_sta_ui [$end slack]] \
      $start [level_of $start] $finish [level_of $finish]]
  }
}

# Paths from and to the top's ports are listed apart from those between
# registers, because the ports carry the budgets of the top's constraints.
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -through $boundary -path_delay $side \
    -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path crosses a partition boundary"
    continue
  }
  figure "$check slack across partitions" [sta::time_sta_ui [[lindex $ends 0] slack]] >= 0 ps
  crossing $check $ends

  set internal {}
  foreach end [find_timing_paths -from [all_registers] -through $boundary -path_delay $side \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    if {[level_of [get_full_name [$end pin]]] ne "port"} {
      lappend internal $end
    }
  }
  if {[llength $internal]} {
    figure "$check slack across partitions, register to register" [sta::time_sta_ui [[lindex $internal 0] slack]] >= 0 ps
    crossing $check $internal
  } else {
    fail "no $check path between registers crosses a partition boundary"
  }
  puts $report [captured {
    report_checks -through $boundary -path_delay $side -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    report_checks -from [all_registers] -through $boundary -path_delay $side -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
  }]
}

# insertion delay and skew
# Every register and SRAM clock pin of every level counts for insertion, and
# one that no clock reaches fails. Note that in shift OpenSTA takes the slot
# clock gates for closed while their SE pin is held high, so the registers and
# SRAMs behind them get no clock. The skew is the spread of like arrivals
# (early with early, late with late) at the flip-flops, gated branches
# included, so that the derate does not count as skew.
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set name [get_full_name $pin]
  set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
  set found 0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    dict set arrivals $clock $name $side [sta::time_sta_ui $latency]
    dict set arrivals $clock $name kind $kind
    set found 1
  }
  if {!$found} {
    incr unclocked
    puts $report "register clock pin without a clock: $name"
  }
}
figure "register clock pins without a clock" $unclocked <= 0 ""

foreach clock {clk ring_clk} {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no register"
    continue
  }
  set groups {}
  dict for {name values} [dict get $arrivals $clock] {
    set kind [dict get $values kind]
    foreach group [list "all $kind" "[level_of $name] $kind"] {
      dict lappend groups $group [list [dict get $values min] [dict get $values max]]
    }
  }
  set spread {}
  puts $report "\n$clock arrival (ps)   pins   early min   early max   late min   late max"
  foreach group [lsort [dict keys $groups]] {
    set early [lsort -real [lmap pair [dict get $groups $group] {lindex $pair 0}]]
    set late [lsort -real [lmap pair [dict get $groups $group] {lindex $pair 1}]]
    dict set spread $group [list [lindex $early 0] [lindex $early end] [lindex $late 0] [lindex $late end]]
    puts $report [format "%-20s %6d %11.1f %11.1f %10.1f %10.1f" $group [llength $early] {*}[dict get $spread $group]]
  }
  set first {}
  set insertion {}
  foreach group {{all flop} {all sram}} {
    if {[dict exists $spread $group]} {
      lassign [dict get $spread $group] early_min early_max late_min late_max
      lappend first $early_min
      lappend insertion $late_max
    }
  }
  # the flip-flops at either end of the late arrivals, for the record
  set late_pins [lsort -real -index 1 [lmap {name values} [dict get $arrivals $clock] {
    if {[dict get $values kind] ne "flop"} continue
    list $name [dict get $values max]
  }]]
  foreach {label pins} [list earliest [lrange $late_pins 0 4] latest [lreverse [lrange $late_pins end-4 end]]] {
    foreach pair $pins {
      puts $report [format "%s late arrival %-8s %8.1f  %s" $clock $label [lindex $pair 1] [lindex $pair 0]]
    }
  }
  lassign [dict get $spread {all flop}] early_min early_max late_min late_max
  note [format "%-60s %12s" "$corner $mode $clock earliest arrival" [format "%.1f ps" [tcl::mathfunc::min {*}$first]]]
  figure "$clock insertion delay" [tcl::mathfunc::max {*}$insertion] <= 595 ps
  figure "$clock skew over all levels" [expr {max($early_max - $early_min, $late_max - $late_min)}] <= 100 ps
}

puts $report [captured {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  report_clock_skew -digits 1
}]
verdict
