source [file join [file dirname [info script]] setup.tcl]
source $::env(ECO_DELTA)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform_rc $platform_dir/rcx_patterns.rules

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the layout keeps the brackets of flattened register names escaped
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# the net inside a port's buffer, where a port has one
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# slack of every timing endpoint at both corners, from the routed wires
proc endpoint_slacks {file} {
  set out [open $file w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set name [get_full_name $pin]
    puts $out "$name [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  close $out
}

# clock arrival at every register, latest at the slow corner and earliest at the fast one
proc clock_arrivals {file} {
  set out [open $file w]
  foreach pin [all_registers -clock_pins] {
    puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
  close $out
}

# start timing
extract_parasitics -for_timing -ext_model_file $platform_rc
report_worst_slack -max
report_worst_slack -min
endpoint_slacks $out_dir/eco_start_slacks.txt
clock_arrivals $out_dir/eco_start_clocks.txt

# The released fill is taken out for the edits, and the final stage puts it back, cell by cell, wherever no
# new cell stands, so that only fill under new cells leaves the start.
set fill_removed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_cells {
    if {[string match $pattern $master]} {
      lappend fill_removed [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "fill cells taken out: [llength $fill_removed]"
set out [open $out_dir/eco_start_cells.txt w]
foreach inst [$block getInsts] {
  puts $out [list [$inst getName] [$inst getPlacementStatus]]
}
close $out
set out [open $out_dir/eco_fill_start.txt w]
puts $out [join $fill_removed \n]
close $out

# The new leaf joins its clock net ahead of the incremental route, which then keeps that net's wires: only
# the new leaf's pin is wired to it, and no other register's clock moves.
set neighbour [find_inst {u_counters.count_q[160]$_DFFE_PP_}]
set neighbour_leaf [[net_driver [[$neighbour findITerm CLK] getNet]] getInst]
if {![string match BUF* [[$neighbour_leaf getMaster] getName]]} {
  error "the counters' clock leaf [$neighbour_leaf getName] is no buffer"
}
set clock_leaf [odb::dbInst_create $block [$neighbour_leaf getMaster] eco_clock_leaf]
set clock_parent [[$neighbour_leaf findITerm A] getNet]
[$clock_leaf findITerm A] connect $clock_parent
$clock_leaf setLocation {*}[$neighbour_leaf getLocation]
$clock_leaf setPlacementStatus PLACED

set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# the delta's own registers, as scan flops of the synthesized size
set added {}
foreach register $eco_new_registers {
  lassign $register name master pins
  regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> size vt
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [layout_name $name]]
  [$inst findITerm QN] connect [odb::dbNet_create $block eco_q_[llength $added]]
  lappend added $inst
}
set new_registers $added

# the delta's cells, copied from the new synthesis
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
}
foreach cell $eco_cells {
  lassign $cell name master pins
  foreach {pin spec} $pins {
    if {[lindex $spec 0] eq "net" && [[[find_inst $name] findITerm $pin] isOutputSignal]} {
      [[find_inst $name] findITerm $pin] connect [odb::dbNet_create $block [lindex $spec 1]]
    }
  }
}

# a source in the delta: its own net, a pin of the layout's instance, or a port
proc source_net {spec} {
  set block [ord::get_db_block]
  switch [lindex $spec 0] {
    net {
      set net [$block findNet [lindex $spec 1]]
    }
    inst {
      set net [pin_net [lindex $spec 1] [lindex $spec 2]]
    }
    port {
      set net [port_net [lindex $spec 1]]
    }
    default {
      error "unknown source $spec"
    }
  }
  if {$net eq "NULL"} {
    error "no net for $spec"
  }
  return $net
}
proc add_cell {master name args} {
  global added db
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block ${name}_y]
  [$inst findITerm Y] connect $out
  lappend added $inst
  return $out
}
# Where four or more new pins read one net of the layout, a tap buffer of their own drives them, so that
# the start net gains one load.
set readers [dict create]
foreach item [concat $eco_new_registers $eco_cells] {
  lassign $item name master pins
  foreach {pin spec} $pins {
    if {[lindex $spec 0] ne "net"} {
      dict lappend readers $spec [list $name $pin]
    }
  }
}
set taps 0
dict for {spec pins} $readers {
  set net [source_net $spec]
  if {[llength $pins] >= 4} {
    set net [add_cell BUFx2_ASAP7_75t_R eco_tap_[incr taps] A $net]
  }
  foreach item $pins {
    lassign $item name pin
    [[find_inst $name] findITerm $pin] connect $net
  }
}
foreach item $eco_cells {
  lassign $item name master pins
  foreach {pin spec} $pins {
    set iterm [[find_inst $name] findITerm $pin]
    if {[lindex $spec 0] eq "net" && ![$iterm isOutputSignal]} {
      $iterm connect [source_net $spec]
    }
  }
}
foreach item $eco_new_registers {
  lassign $item name master pins
  foreach {pin spec} $pins {
    if {[lindex $spec 0] eq "net"} {
      [[find_inst $name] findITerm $pin] connect [source_net $spec]
    }
  }
}
puts "tap buffers: $taps"

set rectified {}

# Rectification of the changed registers. Each keeps its released logic, which the new terms only
# extend: the read value takes NTF_STALL_COUNT at word 0x00F and ID bit 0 at word 0, the read error clears
# at word 0x00F, and the write error clears at word 0x00F, the new end of the map. The TAP's registers
# follow below.
proc register_qn {name} {
  return [pin_net $name QN]
}
proc rectify {register master name args} {
  global rectified
  set d [[find_inst $register] findITerm D]
  set old [$d getNet]
  $d disconnect
  set out [add_cell $master $name {*}[string map [list OLD_D [list $old]] $args]]
  $d connect $out
  lappend rectified $register
}

# word decodes from the word registers' inverted outputs
proc word_decode {prefix word_register} {
  foreach bit {0 1 2 3 4 5 6 7 8 9} {
    set qn($bit) [register_qn "$word_register\[$bit\]\$_DFFE_PP_"]
  }
  set high [add_cell AND4x1_ASAP7_75t_R ${prefix}_high_zero A $qn(9) B $qn(8) C $qn(7) D $qn(6)]
  set ones_32 [add_cell NOR2x1_ASAP7_75t_R ${prefix}_ones_32 A $qn(3) B $qn(2)]
  set ones_10 [add_cell NOR2x1_ASAP7_75t_R ${prefix}_ones_10 A $qn(1) B $qn(0)]
  set hit [add_cell AND5x1_ASAP7_75t_R ${prefix}_word_0f A $high B $qn(5) C $qn(4) D $ones_32 E $ones_10]
  return [list $hit $high [array get qn]]
}

set phase [add_cell INVx1_ASAP7_75t_R eco_read_phase A [register_qn {u_clocks.phase_q$_DFF_P_}]]
lassign [word_decode eco_read u_axi_regs.read_word_q] read_hit read_high read_qn
array set rqn $read_qn
set stall_select [add_cell AND2x2_ASAP7_75t_R eco_read_stall_select A $read_hit B $phase]
set low_zero [add_cell AND4x1_ASAP7_75t_R eco_read_low_zero A $rqn(5) B $rqn(4) C $rqn(3) D $rqn(2)]
set id_select [add_cell AND5x1_ASAP7_75t_R eco_read_id_select A $read_high B $low_zero C $rqn(1) D $rqn(0) E $phase]
for {set bit 0} {$bit < 32} {incr bit} {
  set count [add_cell INVx1_ASAP7_75t_R eco_stall_count_$bit A [register_qn "u_counters.count_q\[[expr {192 + $bit}]\]\$_DFFE_PP_"]]
  set register "u_axi_regs.read_value_q\[$bit\]\$_DFFE_PP_"
  if {$bit == 0} {
    rectify $register AO211x2_ASAP7_75t_R eco_read_value_$bit A1 $stall_select A2 $count B OLD_D C $id_select
  } else {
    rectify $register AO21x1_ASAP7_75t_R eco_read_value_$bit A1 $stall_select A2 $count B OLD_D
  }
}

set read_ready [add_cell INVx1_ASAP7_75t_R eco_read_ready A [register_qn {u_axi_regs.read_ready_q$_DFF_P_}]]
set read_take [add_cell AND3x1_ASAP7_75t_R eco_read_take_0f A [port_net axi_arvalid] B $read_ready C $read_hit]
set read_keep [add_cell INVx1_ASAP7_75t_R eco_read_keep A $read_take]
rectify {u_axi_regs.read_error_q$_DFFE_PP_} AND2x2_ASAP7_75t_R eco_read_error A OLD_D B $read_keep

lassign [word_decode eco_write u_axi_regs.write_word_q] write_hit
set write_ready [add_cell INVx1_ASAP7_75t_R eco_write_ready A [register_qn {u_axi_regs.write_ready_q$_SDFF_PP0_}]]
set write_take [add_cell AND4x1_ASAP7_75t_R eco_write_take_0f A [port_net axi_awvalid] B [port_net axi_wvalid] \
  C $write_ready D $write_hit]
set write_keep [add_cell INVx1_ASAP7_75t_R eco_write_keep A $write_take]
rectify {u_axi_regs.write_error_q$_DFFE_PP_} AND2x2_ASAP7_75t_R eco_write_error A OLD_D B $write_keep

# The TAP's reset mend: the instruction takes IDCODE and the BIST request clears at the edge that
# enters Test-Logic-Reset, Select-IR-Scan (0x4) with tms high, as well as in that state. The delta is
# release 1.1's, so these six registers are rectified here alone.
proc tap_state_qn {bit} {
  return [register_qn "u_tap.state_q\[$bit\]\$_DFF_PN1_"]
}
set state_2 [add_cell INVx1_ASAP7_75t_R eco_tap_state_2 A [tap_state_qn 2]]
set enter_reset [add_cell AND5x1_ASAP7_75t_R eco_tap_enter_reset A [tap_state_qn 3] B $state_2 C [tap_state_qn 1] \
  D [tap_state_qn 0] E [port_net tms]]
set stay [add_cell INVx1_ASAP7_75t_R eco_tap_stay A $enter_reset]
rectify {u_tap.ir_q[0]$_DFFE_PN1P_} OR2x2_ASAP7_75t_R eco_tap_ir_0 A OLD_D B $enter_reset
foreach bit {1 2 3 4} {
  rectify "u_tap.ir_q\[$bit\]\$_DFFE_PN0P_" AND2x2_ASAP7_75t_R eco_tap_ir_$bit A OLD_D B $stay
}
rectify {u_tap.request_q$_DFFE_PN0P_} AND2x2_ASAP7_75t_R eco_tap_request A OLD_D B $stay
set tap_registers [list {u_tap.ir_q[0]$_DFFE_PN1P_} {u_tap.ir_q[1]$_DFFE_PN0P_} {u_tap.ir_q[2]$_DFFE_PN0P_} \
  {u_tap.ir_q[3]$_DFFE_PN0P_} {u_tap.ir_q[4]$_DFFE_PN0P_} {u_tap.request_q$_DFFE_PN0P_}]

# the rectified registers must be exactly those whose logic release 1.1's synthesis changed, and the TAP's
set expected [lsort [concat $eco_changed_registers $tap_registers]]
if {[lsort $rectified] ne $expected} {
  error "rectified [llength $rectified] registers, the delta changes [llength $expected]"
}
puts "new registers: [llength $new_registers], new cells: [expr {[llength $added] - [llength $new_registers]}], rectified registers: [llength $rectified]"

# Places. A new counter register stands beside its counterpart in the notification counter, 32 bits
# down (the registered valid beside that counter's carry), and a rectifying cell beside the register that it feeds; every other new cell goes to the mean of
# the cells that it connects to, over nets of up to 16 pins, or over any net where that leaves none.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
array set target {}
foreach inst $new_registers {
  set name [$inst getName]
  if {[regexp {^u_counters\.count_q\\\[([0-9]+)\\\](.*)$} $name -> bit suffix]} {
    set sibling "u_counters.count_q\[[expr {$bit - 32}]\]$suffix"
  } elseif {[regexp {^u_counters\.low_full_q\\\[6\\\](.*)$} $name -> suffix]} {
    set sibling "u_counters.low_full_q\[5\]$suffix"
  } elseif {$name eq {u_counters.offered_q$_DFF_P_}} {
    set sibling {u_counters.low_full_q[5]$_DFFE_PP_}
  } else {
    error "no place rule for $name"
  }
  set target($name) [centre [find_inst $sibling]]
}
foreach register $rectified {
  set feeding [[[[find_inst $register] findITerm D] getNet] getITerms]
  foreach iterm $feeding {
    if {[$iterm isOutputSignal]} {
      set target([[$iterm getInst] getName]) [centre [find_inst $register]]
    }
  }
}
set anchored [array names target]
for {set round 0} {$round < 40} {incr round} {
  set pin_limit [expr {$round < 20 ? 16 : 100000}]
  foreach inst $added {
    set name [$inst getName]
    if {$name in $anchored} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $pin_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[info exists target($other_name)]} {
          lassign $target($other_name) x y
        } elseif {[$other_inst getPlacementStatus] ne "NONE"} {
          lassign [centre $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set target($name) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                              [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $added {
  if {![info exists target([$inst getName])]} {
    error "no place for [$inst getName]"
  }
}

# Clock: a leaf buffer of its own for the new registers, of the master of the leaf that clocks their
# counterparts and from the same net, so that their arrival matches their neighbours'.
set clock_net [odb::dbNet_create $block eco_clock_leaf_net]
$clock_net setSigType CLOCK
[$clock_leaf findITerm Y] connect $clock_net
set xs {}
set ys {}
foreach inst $new_registers {
  [$inst findITerm CLK] connect $clock_net
  lassign $target([$inst getName]) x y
  lappend xs $x
  lappend ys $y
}
set target(eco_clock_leaf) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                 [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
lappend added $clock_leaf
puts "clock leaf: [[$neighbour_leaf getMaster] getName] from [[[$neighbour_leaf findITerm A] getNet] getName], [llength $new_registers] registers"

# Scan: the clock source of a net, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  while {true} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
}

# the element before a scan flop: the flop whose output reaches its scan input through buffers and
# lockup latches, or the chain's input gate
proc scan_previous {flop} {
  set net [[$flop findITerm SI] getNet]
  while {true} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match DLL* $master]} {
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^scan_in_gate_([0-9]+)$} [$inst getName] -> chain]} {
      return [list input $chain]
    } else {
      return [list other $inst]
    }
  }
}

set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
    lappend start_flops $inst
    set previous([$inst getName]) [scan_previous $inst]
  }
}
proc chain_of {name} {
  global previous chain_memo
  if {[info exists chain_memo($name)]} {
    return $chain_memo($name)
  }
  set path {}
  set chain ""
  while {$chain eq ""} {
    lappend path $name
    lassign $previous($name) kind item
    if {$kind eq "input"} {
      set chain $item
    } elseif {$kind eq "flop" && [info exists chain_memo([$item getName])]} {
      set chain $chain_memo([$item getName])
    } elseif {$kind eq "flop"} {
      set name [$item getName]
    } else {
      error "scan chain broken before $name ($kind $item)"
    }
  }
  foreach step $path {
    set chain_memo($step) $chain
  }
  return $chain
}
array set chain_length {}
foreach flop $start_flops {
  incr chain_length([chain_of [$flop getName]])
}
puts "top chains before: [lsort -stride 2 -index 0 -integer [array get chain_length]]"

# The new registers open the chains, shared out so that the shortest chain takes the next, in placement
# order. Each chain's input gate stands at its port on the north edge, as the counters do, so the new
# registers go right after the gate, ahead of the repeaters toward the chain's first flop. Chains take the new registers from
# west to east in the order of their ports. A lockup latch on the new registers'
# clock follows them where that flop is clocked from another root.
set new_root [clock_root $clock_net]
set heads {}
foreach flop $start_flops {
  lassign $previous([$flop getName]) kind item
  if {$kind eq "input"} {
    lappend heads [list $item $flop [lindex [centre [find_inst scan_in_gate_$item]] 0]]
  }
}
set heads [lsort -integer -index 2 $heads]
if {[llength $heads] != $scan_chains} {
  error "[llength $heads] chain heads, $scan_chains chains"
}
# the constraints name these flops, so they must be the ones found here
if {[lsort [lmap head $heads {[lindex $head 1] getName}]] ne [lsort [lmap head $chain_heads {layout_name $head}]]} {
  error "the chain heads are not those of the constraints' chain_heads"
}
array set share {}
foreach inst $new_registers {
  set shortest ""
  foreach head $heads {
    set chain [lindex $head 0]
    if {![info exists share($chain)]} {
      set share($chain) {}
    }
    set length [expr {$chain_length($chain) + [llength $share($chain)]}]
    if {$shortest eq "" || $length < $shortest_length} {
      set shortest $chain
      set shortest_length $length
    }
  }
  lappend share($shortest) $inst
}
set order {}
foreach inst $new_registers {
  lappend order [list $inst {*}$target([$inst getName])]
}
set order [lsort -integer -index 1 [lsort -integer -index 2 $order]]
set lockup [$db findMaster $lockup_master]
set scan_enable [[[find_inst {u_counters.count_q[160]$_DFFE_PP_}] findITerm SE] getNet]
set inserted {}
set next 0
foreach head $heads {
  lassign $head chain first
  set si [$first findITerm SI]
  set shift_net [$si getNet]
  while {[[net_driver $shift_net] getInst] ne [find_inst scan_in_gate_$chain]} {
    set si [[[net_driver $shift_net] getInst] findITerm A]
    set shift_net [$si getNet]
  }
  $si disconnect
  set last ""
  foreach item [lrange $order $next [expr {$next + [llength $share($chain)] - 1}]] {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $shift_net
    [$inst findITerm SE] connect $scan_enable
    set shift_net [[$inst findITerm QN] getNet]
    lappend inserted [list [$inst getName] $chain [$first getName]]
    set last $inst
  }
  incr next [llength $share($chain)]
  if {$last ne "" && [clock_root [[$first findITerm CLK] getNet]] ne $new_root} {
    set latch [odb::dbInst_create $block $lockup eco_scan_lockup_$chain]
    [$latch findITerm D] connect $shift_net
    [$latch findITerm CLK] connect $clock_net
    set shift_net [odb::dbNet_create $block eco_scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $shift_net
    set target(eco_scan_lockup_$chain) $target([$last getName])
    lappend added $latch
  }
  $si connect $shift_net
  incr chain_length($chain) [llength $share($chain)]
}
puts "top chains after: [lsort -stride 2 -index 0 -integer [array get chain_length]]"
set out [open $out_dir/eco_scan.txt w]
foreach item $inserted {
  puts $out [format "%-40s chain %d  before %s" {*}$item]
}
close $out

# Legalize the new cells alone: every start cell is locked while they are placed.
set status {}
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach inst $added {
  lassign $target([$inst getName]) x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt

# Repair on the global routes, which may size, buffer and place only what the ECO added: every start cell
# and net is held.
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    lappend added $inst
  }
}
puts "cells added before fill: [llength $added]"

# where the new cells went, against their targets
set out [open $out_dir/eco_cells.txt w]
foreach inst $added {
  lassign [centre $inst] x y
  if {[info exists target([$inst getName])]} {
    lassign $target([$inst getName]) tx ty
    set distance [format "%.2f um from its target" [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]]
  } else {
    set distance "added by repair"
  }
  puts $out [format "%-44s %-22s %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
close $out
check_placement

# every net on a new cell loses its wire and is routed again
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched && $net ne $clock_parent} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets to route: [llength $touched]"
write_db $out_dir/eco_placed.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

write_db $out_dir/eco_route.odb
