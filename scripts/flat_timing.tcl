set started [clock milliseconds]
set mode $::env(MODE)
set corner $::env(CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set report [open $::env(REPORT) w]
fconfigure $report -buffering line

# libraries of the corner
foreach lib $::env(LIBS) {
  set name [file tail $lib]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} {
    error "$name is not a $corner library"
  }
  read_liberty $lib
}

# both levels' routed netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes cna_top]} {
  error "cna_top does not link"
}
set slices [get_cells u_slice_*]
if {[llength $slices] != 8} {
  error "cna_top holds [llength $slices] slice copies, not 8"
}

# the top's parasitics, then each copy's under its instance
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Every loaded net must carry parasitics. A driver that the annotation report lists as bare is let
# pass only when nothing hangs on it (an unused output pin or input port).
proc loaded {driver} {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [expr {[$pin is_top_level_port] ? [sta::find_net $driver] : [$pin net]}]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ![get_property $other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lacking {}
set idle 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {$section eq "none" && ![loaded $driver]} {
    incr idle
    continue
  }
  set level [expr {[regexp {^(u_slice_\d+)/} $driver -> copy] ? $copy : "top"}]
  dict lappend lacking $level "$driver ([expr {$section eq "none" ? "none" : "partial"}])"
}
puts $report "# parasitics"
puts $report "level      nets lacking parasitics"
foreach level [concat top [lmap slice $slices {get_full_name $slice}]] {
  set count [expr {[dict exists $lacking $level] ? [llength [dict get $lacking $level]] : 0}]
  puts $report [format "%-10s %d" $level $count]
}
puts $report "unloaded drivers without parasitics (not counted): $idle"
dict for {level drivers} $lacking {
  foreach driver $drivers {
    puts $report "  $level $driver"
  }
}
set unannotated [llength [concat {*}[dict values $lacking]]]

# the top's constraints for the mode
# The port budgets count from the registers' mean clock arrival once the tree is marked as built.
set ::clock_tree_built 1
set constraints_dir [file join $root constraints cna_top]
if {[info exists ::env(CONSTRAINTS)]} {
  set constraints_dir $::env(CONSTRAINTS)
}
read_sdc [file join $constraints_dir $mode.sdc]
set_propagated_clock [all_clocks]

# The register file's Liberty is a typical view, which the slice's constraints derate by 10 %. The
# top's constraints derate the slice's own timing view instead, which is not used here, so the
# macros take the slice's derate again.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# The SDC sets the port loads after the parasitics were read, and a load set later is only timed
# right once the net's parasitics are read again, so the top's are read a second time.
read_spef $::env(TOP_SPEF)

# totals
proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}
set totals {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    error "no constrained $check paths in mode $mode"
  }
  lappend totals [ps $worst] [ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]
}
puts $report "\n# totals, mode $mode, corner $corner (ps)"
puts $report "setup_wns setup_tns setup_fails hold_wns hold_tns hold_fails"
puts $report [join $totals]

# path tables
proc path_table {title ends} {
  global report
  puts $report "\n# $title"
  if {![llength $ends]} {
    puts $report "none"
    return
  }
  puts $report [format "%9s  %-12s %-58s %s" slack_ps clocks startpoint endpoint]
  foreach end $ends {
    set clocks {}
    foreach clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
      lappend clocks [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    }
    puts $report [format "%9.1f  %-12s %-58s %s" [get_property $end slack] [join $clocks /] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

# ten worst of each check
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack]
  path_table "$check, ten worst endpoints" [lrange $ends 0 9]
}

# paths by the level of their ends
set top_sequentials {}
set slice_sequentials {}
foreach cell [all_registers -cells] {
  if {[string match u_slice_*/* [get_full_name $cell]]} {
    lappend slice_sequentials $cell
  } else {
    lappend top_sequentials $cell
  }
}
foreach {direction from to} [list "top to slice" $top_sequentials $slice_sequentials \
                                  "slice to top" $slice_sequentials $top_sequentials \
                                  "slice to slice" $slice_sequentials $slice_sequentials] {
  set ends [find_timing_paths -path_delay min_max -from $from -to $to -group_path_count 10 -sort_by_slack]
  foreach {check side} {setup max hold min} {
    set worst [lmap end $ends {expr {[$end min_max] eq $side ? $end : [continue]}}]
    path_table "$check, $direction, ten worst endpoints" [lrange $worst 0 9]
  }
  if {$direction ne "slice to slice"} {
    with_output_to_variable path [list report_checks -path_delay min_max -from $from -to $to -fields {slew cap}]
    puts $report $path
  }
}

# worst paths in full
foreach side {max min} {
  with_output_to_variable path [list report_checks -path_delay $side -fields {slew cap}]
  puts $report $path
}

# clock arrival at the registers
# The arrival of each register's rising clk edge is taken midway between early and late, as the port
# budgets take it. Register file clock pins are listed apart from the slices' registers.
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *] {
  dict set macros [get_full_name $cell] 1
}
set arrivals {}
set unclocked {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    lappend unclocked $name
    continue
  }
  set group [expr {[regexp {^(u_slice_\d+)/} $name -> copy] ? $copy : "top"}]
  if {[dict exists $macros [string range $name 0 [string last / $name]-1]]} {
    set group "$group macros"
  }
  dict lappend arrivals $group [expr {($early + $late) / 2}]
  if {$group ne "top"} {
    dict lappend arrivals [expr {[string match *macros $group] ? "slice macros" : "slice registers"}] \
      [expr {($early + $late) / 2}]
  }
}
puts $report "\n# clk arrival at the registers, corner $corner (ps)"
puts $report [format "%-18s %6s %8s %8s %8s" group pins mean min max]
set means {}
foreach group [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $group]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $group $mean
  puts $report [format "%-18s %6d %8.1f %8.1f %8.1f" $group [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
if {[llength $unclocked]} {
  puts $report "[llength $unclocked] clock pins without a clk arrival, not counted, as [lrange $unclocked 0 4]"
}
if {[dict exists $means top] && [dict exists $means "slice registers"]} {
  puts $report [format "top mean less slice register mean: %.1f ps" \
    [expr {[dict get $means top] - [dict get $means "slice registers"]}]]
}

# the summary line, written last, so that its presence marks a finished run
set elapsed [expr {([clock milliseconds] - $started) / 1000}]
puts $report "\nelapsed $elapsed s"
close $report
set summary [open $::env(SUMMARY) w]
puts $summary "$mode $corner [join $totals]"
close $summary
puts "flat timing $mode $corner: [join $totals], $unannotated nets lacking parasitics, $elapsed s"

# a miss fails the run, after every report is written
if {[lindex $totals 0] < 0 || [lindex $totals 3] < 0 || $unannotated} {
  exit 1
}
