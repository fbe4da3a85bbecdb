source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# register clock pins, and the cells that drive them
proc register_clock_drivers {block} {
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF|DLL|DHL)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] $net
      }
    }
  }
  return $drivers
}

# The regfiles' clock pins come off before the tree and go onto its nearest register leaf
# after it, because the tree builder would give them a macro tree clocked well before the flops.
# A level that sets macro_clocks_on_tree leaves them on the net as sinks of the register tree.
set macro_clock_names {}
foreach pin [get_lib_pins -quiet */$regfile_master/*] {
  if {[get_property $pin is_clock]} {
    lappend macro_clock_names [get_name $pin]
  }
}
set macro_clocks {}
if {[info exists macro_clocks_on_tree] && $macro_clocks_on_tree} {
  set macro_clock_names {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "regfile clock pins taken off the tree: [llength $macro_clocks]"

# the tree, or the level's own trunk and the trees below its taps
if {[info exists trunk_buffer]} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
} else {
  set skew_limit {}
  if {[info exists clock_max_skew]} {
    set skew_limit [list -max_skew $clock_max_skew]
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_slew $clock_max_slew -apply_ndr none {*}$skew_limit
}

# regfile clock pins onto the nearest leaf
set drivers [register_clock_drivers $block]
foreach iterm $macro_clocks {
  set pin_box [$iterm getBBox]
  set best ""
  foreach {name net} $drivers {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set leaf $net
    }
  }
  $iterm connect $leaf
}

# constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# timing repair at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $out_dir/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts_electrical.rpt

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
