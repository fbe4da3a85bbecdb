source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set platform_rc $platform_dir/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

proc read_slacks {file} {
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set slacks [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  return $slacks
}

proc endpoint_slacks {file} {
  set out [open $file w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    puts $out "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  close $out
}

# Every endpoint whose setup or hold slack the ECO lowered, against the start, by the same extraction.
# Slacks within 0.1 ps are taken as unchanged, the extraction's own noise on rerouted neighbours.
proc lowered_endpoints {start_file now_file report} {
  set start [read_slacks $start_file]
  set now [read_slacks $now_file]
  set lowered {}
  dict for {pin slacks} $now {
    lassign $slacks setup hold
    if {![dict exists $start $pin]} {
      lappend lowered [list $pin new - $setup - $hold]
      continue
    }
    lassign [dict get $start $pin] start_setup start_hold
    set setup_drop [expr {[string is double -strict $setup] && [string is double -strict $start_setup] && $setup < $start_setup - 0.1}]
    set hold_drop [expr {[string is double -strict $hold] && [string is double -strict $start_hold] && $hold < $start_hold - 0.1}]
    if {$setup_drop || $hold_drop} {
      lappend lowered [list $pin lowered $start_setup $setup $start_hold $hold]
    }
  }
  set out [open $report w]
  puts $out [format "%-60s %-8s %10s %10s %10s %10s" endpoint kind setup_start setup hold_start hold]
  foreach item [lsort -index 0 $lowered] {
    puts $out [format "%-60s %-8s %10s %10s %10s %10s" {*}$item]
  }
  close $out
  return $lowered
}

proc clock_arrivals {file} {
  set out [open $file w]
  foreach pin [all_registers -clock_pins] {
    puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
  close $out
}

# Clock arrival: how far every start register moved, and the new registers against the neighbours whose
# leaf theirs copies.
proc clock_report {start_file now_file report} {
  set start [read_slacks $start_file]
  set now [read_slacks $now_file]
  set moved 0
  set worst 0.0
  set worst_pin ""
  set out [open $report w]
  dict for {pin arrivals} $start {
    lassign $arrivals late early
    lassign [dict get $now $pin] now_late now_early
    set shift [expr {max(abs($now_late - $late), abs($now_early - $early))}]
    if {$shift > 1.0} {
      incr moved
      puts $out [format "moved  %-60s late %8.2f -> %8.2f  early %8.2f -> %8.2f" $pin $late $now_late $early $now_early]
    }
    if {$shift > $worst} {
      set worst $shift
      set worst_pin $pin
    }
  }
  set neighbours {}
  dict for {pin arrivals} $start {
    if {[string match {u_counters.count_q\[1[6-9][0-9]\]*} $pin]} {
      lappend neighbours {*}$arrivals
    }
  }
  dict for {pin arrivals} $now {
    if {![dict exists $start $pin]} {
      puts $out [format "new    %-60s late %8.2f  early %8.2f" $pin {*}$arrivals]
    }
  }
  close $out
  puts [format "start registers whose clock moved over 1 ps: %d, most %.2f ps (%s)" $moved $worst $worst_pin]
}

extract_parasitics -for_timing -ext_model_file $platform_rc
clock_arrivals $out_dir/eco_route_clocks.txt
clock_report $out_dir/eco_start_clocks.txt $out_dir/eco_route_clocks.txt $out_dir/eco_clock.txt
endpoint_slacks $out_dir/eco_route_slacks.txt
set lowered [lowered_endpoints $out_dir/eco_start_slacks.txt $out_dir/eco_route_slacks.txt $out_dir/eco_lowered.txt]
puts "endpoints whose slack the ECO lowered or added: [llength $lowered]"
report_worst_slack -max
report_worst_slack -min

# Repair only where the ECO left a miss: setup below zero, or hold below the flow's margin, or below the
# start's own hold where that was already under the margin.
proc hold_targets {lowered} {
  global hold_margin
  set misses {}
  foreach item $lowered {
    lassign $item pin kind start_setup setup start_hold hold
    set target $hold_margin
    if {[string is double -strict $start_hold]} {
      set target [expr {min($hold_margin, $start_hold)}]
    }
    if {[string is double -strict $hold] && $hold < $target} {
      lappend misses $pin
    }
  }
  return $misses
}
set setup_misses 0
foreach item $lowered {
  lassign $item pin kind start_setup setup
  if {[string is double -strict $setup] && $setup < 0} {
    incr setup_misses
  }
}
set hold_misses [hold_targets $lowered]
puts "setup misses: $setup_misses, hold below margin: [llength $hold_misses]"

# Hold: a delay buffer ahead of each such pin, placed with every other cell locked, and routed again on
# the routed database; at most three rounds.
set start_cells [dict create]
set in [open $out_dir/eco_start_cells.txt]
while {[gets $in line] >= 0} {
  dict set start_cells [lindex $line 0] [lindex $line 1]
}
close $in
set hold_buffer BUFx2_ASAP7_75t_R
set round 0
while {[llength $hold_misses] > 0 && $round < 3} {
  incr round
  set_routing_layers -signal $signal_layers -clock $signal_layers
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route -start_incremental
  set buffers {}
  foreach pin $hold_misses {
    lappend buffers [insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_hold_${round}_[llength $buffers] -net_name eco_hold_${round}_[llength $buffers]]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_cells [$inst getName]]
    }
  }
  set touched {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold_${round}_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
          lappend touched $net
        }
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_hold_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

  extract_parasitics -for_timing -ext_model_file $platform_rc
  endpoint_slacks $out_dir/eco_route_slacks.txt
  set lowered [lowered_endpoints $out_dir/eco_start_slacks.txt $out_dir/eco_route_slacks.txt $out_dir/eco_lowered.txt]
  set hold_misses [hold_targets $lowered]
  puts "hold round $round: [llength $buffers] buffers, hold still below target: [llength $hold_misses]"
}
clock_arrivals $out_dir/eco_final_clocks.txt
clock_report $out_dir/eco_start_clocks.txt $out_dir/eco_final_clocks.txt $out_dir/eco_clock.txt

# the placed layout before fill, for the floorplan check
write_db $out_dir/place.odb
write_def $out_dir/place.def

# The start's fill goes back wherever no new cell stands; what stays out is listed, and the rest is filled
# under names of the ECO's own.
set rows {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set db [ord::get_db]
set fill_kept 0
set fill_gone {}
set in [open $out_dir/eco_fill_start.txt]
while {[gets $in fill] >= 0} {
  lassign $fill name master x y orient fill_status
  set width [[$db findMaster $master] getWidth]
  set covered 0
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span from to
      if {$x < $to && $x + $width > $from} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend fill_gone $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $fill_status
  incr fill_kept
}
close $in
set out [open $out_dir/eco_fill_removed.txt w]
puts $out [join [lsort -dictionary $fill_gone] \n]
close $out
puts "fill cells put back: $fill_kept, under new cells: [llength $fill_gone]"

# fill what is left free, under names of the ECO's own
unset_dont_use $fill_cells
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement
drt::check_drc -output_file $out_dir/final_drc.rpt
check_antennas

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v

# routed timing at both corners
extract_parasitics -for_timing -ext_model_file $platform_rc
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $out_dir/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_electrical.rpt
