source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# a buffer of its own between a port and the logic
proc buffer_port {block master port} {
  set name [string map {[ _ ] _} [$port getName]]
  set net [$port getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set box [$port getBBox]
  set die [$block getDieArea]
  $buffer setLocation [expr {min([$box xMin], [$die xMax] - [$master getWidth])}] \
    [expr {min([$box yMin], [$die yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
}

proc clock_port_names {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# ports whose net meets anything but one buffer, clock ports aside
proc unbuffered_ports {block} {
  set clock_ports [clock_port_names]
  set found {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] != 1 || ![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend found $port
    }
  }
  return $found
}

# port buffers, where the level asks for them; the port buffer command skips inputs under case analysis,
# which get one here
set block [ord::get_db_block]
if {[info exists port_buffers] && $port_buffers} {
  buffer_ports
}
if {[info exists port_buffer_cases]} {
  set master [[ord::get_db] findMaster $port_buffer_master]
  foreach name $port_buffer_cases {
    buffer_port $block $master [$block findBTerm $name]
  }
}

# electrical repair, legal placement, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup

# Repair takes out a port buffer where the logic beside the port has room to drive the wire itself, so
# such ports get a buffer again
if {[info exists port_buffer_master]} {
  set master [[ord::get_db] findMaster $port_buffer_master]
  set ports [unbuffered_ports $block]
  foreach port $ports {
    buffer_port $block $master $port
  }
  puts "ports buffered again after repair: [llength $ports]"

  # the later stages' repair keeps every port's buffer
  set kept 0
  set clock_ports [clock_port_names]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports
        || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept from repair: $kept"
}
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $out_dir/place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_electrical.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/place_setup_paths.rpt

# threshold mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  puts [format "threshold %-2s %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $cells}]]
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
write_verilog $out_dir/$stage.v
