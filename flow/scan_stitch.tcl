source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock source of a net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set root ""
  while {$root eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set root "undriven"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  set clock_roots($start) $root
  return $root
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain; a level's spare flops join no chain
set spare_patterns [expr {[info exists scan_spare_cells] ? $scan_spare_cells : {}}]
set spare_flops 0
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set spare 0
    foreach pattern $spare_patterns {
      if {[string match $pattern [$inst getName]]} {
        set spare 1
      }
    }
    if {$spare} {
      incr spare_flops
      continue
    }
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[llength $spare_patterns]} {
  puts "spare flops left out of the chains: $spare_flops"
}
dict for {root flops} $domains {
  puts "clock domain $root: [llength $flops] scan flops"
}

# serpentine order over horizontal bands, one domain after the other
set band [expr {round($scan_band * $dbu)}]
set order {}
foreach root [lsort [dict keys $domains]] {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

# scan ports that the netlist leaves free: inputs that drive nothing, outputs held constant
proc by_index {a b} {
  regexp {\[([0-9]+)\]$} [$a getName] -> first
  regexp {\[([0-9]+)\]$} [$b getName] -> second
  return [expr {$first - $second}]
}
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match scan_in* [$bterm getName]]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend scan_inputs $bterm
    }
  } elseif {[string match scan_out* [$bterm getName]]} {
    lappend scan_outputs $bterm
  }
}
proc constant_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return $inst
  }
  if {[string match BUF* $master]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [constant_driver $input] ne ""} {
      return $inst
    }
  }
  return ""
}
set constant_outputs {}
foreach bterm $scan_outputs {
  if {[$bterm getNet] ne "NULL" && [constant_driver [$bterm getNet]] ne ""} {
    lappend constant_outputs $bterm
  }
}
set scan_outputs $constant_outputs
set scan_inputs [lsort -command by_index $scan_inputs]
set scan_outputs [lsort -command by_index $scan_outputs]
if {[llength $scan_inputs] < $scan_chains || [llength $scan_outputs] < $scan_chains} {
  error "free scan ports: [llength $scan_inputs] inputs, [llength $scan_outputs] outputs, $scan_chains chains"
}

# a lockup latch on the launching flop's clock, beside it
set lockups 0
set stitched 0
proc add_lockup {block master flop data_net name} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  return $out
}
set lockup [$db findMaster $lockup_master]

# an AND gate with scan_en at each end of a chain, so that scan ports are quiet and untimed at speed
set enable_net [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster $scan_gate_master]
proc add_gate {block master enable data name location} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $enable
  set die [$block getDieArea]
  lassign $location x y
  set x [expr {max([$die xMin], min($x, [$die xMax] - [$master getWidth]))}]
  set y [expr {max([$die yMin], min($y, [$die yMax] - [$master getHeight]))}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_y]
  [$gate findITerm Y] connect $out
  return $out
}
proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# cut the order into chains of equal length and stitch each from its input to its output
set total [llength $order]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set in_port [lindex $scan_inputs $chain]
  set out_port [lindex $scan_outputs $chain]
  set shift_net [$in_port getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $shift_net
  }
  set shift_net [add_gate $block $gate_master $enable_net $shift_net scan_in_gate_$chain [port_location $in_port]]
  set members [lrange $order $first $last]
  foreach pattern $scan_not_last {
    if {[string match $pattern [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
    }
  }
  set previous ""
  foreach flop $members {
    if {$previous ne "" && [clock_root [[$previous findITerm CLK] getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]} {
      set shift_net [add_lockup $block $lockup $previous $shift_net scan_lockup_[incr lockups]]
    }
    [$flop findITerm SI] connect $shift_net
    set shift_net [net_of $block [$flop findITerm QN] scan_q_[incr stitched]]
    set previous $flop
  }
  if {$scan_end_lockup} {
    set shift_net [add_lockup $block $lockup $previous $shift_net scan_lockup_[incr lockups]]
  }
  set shift_net [add_gate $block $gate_master $enable_net $shift_net scan_out_gate_$chain [$previous getLocation]]

  # the output port leaves its constant driver, which goes once nothing else reads it
  set dead [list [constant_driver [$out_port getNet]]]
  $out_port disconnect
  $out_port connect $shift_net
  while {[llength $dead]} {
    set dead [lassign $dead inst]
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      $iterm disconnect
      if {[$iterm isInputSignal] && [net_driver $net] ne ""} {
        lappend dead [[net_driver $net] getInst]
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "chain $chain: [$in_port getName] -> [$out_port getName], [expr {$last - $first + 1}] flops"
}
puts "scan chains: $scan_chains, flops: $total, lockup latches: $lockups"

# The gates between the scan ports and the chains of blocks below stand at their ports, with any buffer
# between. An output gate whose data also loads a register stands beside that register instead, so that
# the wire it shares forks toward the port only there.
proc shared_load {gate} {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $gate && [[$other getMTerm] getName] eq "D"} {
        return $inst
      }
    }
  }
  return ""
}
proc move_to_port {block inst bterm {beside ""}} {
  set master [$inst getMaster]
  set die [$block getDieArea]
  if {$beside ne ""} {
    lassign [$beside getLocation] x y
  } else {
    lassign [port_location $bterm] x y
  }
  set x [expr {max([$die xMin], min($x, [$die xMax] - [$master getWidth]))}]
  set y [expr {max([$die yMin], min($y, [$die yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index] || $index < $scan_chains} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set name [[$cell getMaster] getName]
      if {($direction eq "out") != [$iterm isOutputSignal] || ![string match {[AB][NU][DF]*} $name]} {
        continue
      }
      if {[string match BUF* $name]} {
        move_to_port $block $cell $bterm
        set pin [expr {$direction eq "out" ? "A" : "Y"}]
        set next [[$cell findITerm $pin] getNet]
      } elseif {[string match AND2* $name]} {
        move_to_port $block $cell $bterm [expr {$direction eq "out" ? [shared_load $cell] : ""}]
        incr moved
      }
    }
    set net $next
  }
}
puts "gates moved to their scan ports: $moved"
global_connect

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
