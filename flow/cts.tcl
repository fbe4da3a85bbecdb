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

# At a level with its own trunk, the level's registers wait for the blocks' own trees: delay buffers go
# ahead of the core buffer until the registers' mean arrival at the slow corner is within half a buffer
# of the blocks' mean register arrival, which is their clock pins' arrival plus the block's own latency.
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin}
  if {![regexp {\(\S+ \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}
proc block_arrival {block corner} {
  global macro_master trunk_port block_clock_latency
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend arrivals [pin_arrival [get_pins [$inst getName]/$trunk_port] $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [dict get $block_clock_latency $corner]}]
}
if {[info exists trunk_buffer]} {
  set core [$block findInst clk_core_buf]
  set delay_master [[ord::get_db] findMaster $delay_buffer]
  set added 0
  while 1 {
    set target [block_arrival $block slow]
    set mean [mean_clock_arrival $trunk_port slow]
    puts [format "mean register arrival %.1f ps, blocks' %.1f ps, after %d delay buffers" $mean $target $added]
    if {($added == 0 && $mean >= $target) || ($added > 0 && $mean + $step / 2 >= $target)} {
      break
    }
    if {$added >= $delay_buffers_max} {
      error "the registers still arrive [format %.1f [expr {$target - $mean}]] ps early after $added delay buffers"
    }
    set input [$core findITerm A]
    set source [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master clk_delay_buf_$added]
    $buffer setLocation {*}[$core getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_delay_$added]
    $net setSigType CLOCK
    $core setDoNotTouch 0
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $input connect $net
    $core setDoNotTouch 1
    $buffer setDoNotTouch 1
    incr added
    estimate_parasitics -placement
    set step [expr {[mean_clock_arrival $trunk_port slow] - $mean}]
  }
  foreach corner {slow fast} {
    puts [format "%s corner: mean register arrival %.1f ps, blocks' mean register arrival %.1f ps" $corner \
      [mean_clock_arrival $trunk_port $corner] [block_arrival $block $corner]]
  }
}

# Registers that a level names take their clock later, by a chain of delay buffers ahead of their clock pins
# on each leaf net that clocks them
if {[info exists clock_delays]} {
  foreach {pattern count} $clock_delays {
    set leaves [dict create]
    foreach inst [get_cells $pattern] {
      set iterm [[$block findInst [get_full_name $inst]] findITerm CLK]
      dict lappend leaves [[$iterm getNet] getName] [get_full_name $inst]/CLK
    }
    set added 0
    dict for {net pins} $leaves {
      for {set level 0} {$level < $count} {incr level} {
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $pins] -buffer_name clk_skew_buf \
          -net_name clk_skew
        incr added
      }
    }
    puts "clock delayed at [llength [get_cells $pattern]] registers on [dict size $leaves] leaves by $added buffers"
  }
  foreach inst [$block getInsts] {
    if {[string match clk_skew_buf* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  estimate_parasitics -placement
}

# timing repair at both corners
repair_design
repair_timing -setup {*}$setup_repair_options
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
