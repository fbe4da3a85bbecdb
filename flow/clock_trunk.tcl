set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set trunk_master [$db findMaster $trunk_buffer]
set tap_master [$db findMaster $tap_buffer]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# blocks from south to north
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend blocks [list [[$inst getBBox] yMin] $inst]
  }
}
set blocks [lmap item [lsort -integer -index 0 $blocks] {lindex $item 1}]

# one tap in the middle of each channel and one in the north band
set tap_ys {}
for {set index 0} {$index < [llength $blocks] - 1} {incr index} {
  set below [[lindex $blocks $index] getBBox]
  set above [[lindex $blocks [expr {$index + 1}]] getBBox]
  lappend tap_ys [expr {([$below yMax] + [$above yMin]) / 2}]
}
lappend tap_ys [expr {([[[lindex $blocks end] getBBox] yMax] + [$die yMax]) / 2}]

# the root is the tap nearest the clock port, and the trunk runs north and south from it
set clock_port [$block findBTerm $trunk_port]
set clock_net [$clock_port getNet]
set port_y [[$clock_port getBBox] yMin]
proc nearest {values target} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs([lindex $values $index] - $target) < abs([lindex $values $best] - $target)} {
      set best $index
    }
  }
  return $best
}
set root [nearest $tap_ys $port_y]

# sinks of the port's net, before the trunk takes it over
set sinks [$clock_net getITerms]

# trunk buffers on the west strip, each driving the next and its tap buffer; buffers and nets are named
# apart, because netlist readers refuse a cell and a wire of one name
set trunk_x [expr {[$die xMin] + round($trunk_offset * $dbu)}]
set trunk_nets {}
set tap_nets {}
for {set index 0} {$index < [llength $tap_ys]} {incr index} {
  set y [lindex $tap_ys $index]
  set trunk [odb::dbInst_create $block $trunk_master clk_trunk_buf_$index]
  place_at $trunk $trunk_x [expr {$y - [$trunk_master getHeight] / 2}]
  set tap [odb::dbInst_create $block $tap_master clk_tap_buf_$index]
  place_at $tap [expr {$trunk_x + [$trunk_master getWidth]}] [expr {$y - [$tap_master getHeight] / 2}]
  set trunk_net [odb::dbNet_create $block clk_trunk_$index]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  [$tap findITerm A] connect $trunk_net
  set tap_net [odb::dbNet_create $block clk_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  lappend trunk_nets $trunk_net
  lappend tap_nets $tap_net
}
foreach iterm $sinks {
  $iterm disconnect
}
for {set index 0} {$index < [llength $tap_ys]} {incr index} {
  set trunk [$block findInst clk_trunk_buf_$index]
  if {$index == $root} {
    [$trunk findITerm A] connect $clock_net
  } elseif {$index > $root} {
    [$trunk findITerm A] connect [lindex $trunk_nets [expr {$index - 1}]]
  } else {
    [$trunk findITerm A] connect [lindex $trunk_nets [expr {$index + 1}]]
  }
}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_buf_* [$inst getName]] || [string match clk_tap_buf_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "clock trunk: [llength $tap_ys] buffers, root [lindex $tap_ys $root] in channel $root"

# Each block takes the tap of its channel on the root's side. Every other sink takes the nearest
# tap, and the tree below it waits for the blocks' clock trees from their timing views.
foreach iterm $sinks {
  set number [lsearch -exact $blocks [$iterm getInst]]
  if {$number >= 0} {
    set index [expr {$number <= $root ? $number : $number - 1}]
  } else {
    set index [nearest $tap_ys [[$iterm getBBox] yMin]]
  }
  $iterm connect [lindex $tap_nets $index]
}
set_net_routing -layers $trunk_layer [lmap net $trunk_nets {get_nets [$net getName]}]

# clock nets behind the taps' gates and muxes, and the other clocks' roots, get trees too
set tree_nets [lmap net $tap_nets {$net getName}]
foreach name $branch_roots {
  lappend tree_nets [[[$block findITerm $name] getNet] getName]
}
foreach name $clock_ports {
  lappend tree_nets [[[$block findBTerm $name] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_slew $clock_max_slew -apply_ndr none

# the forwarded clock's port buffer goes onto the nearest leaf of its branch
set forward_buffer [[net_driver [[$block findBTerm $forwarded_port] getNet]] getInst]
set forward_root [[$block findITerm $forwarded_root] getNet]
set branch [list $forward_root]
set leaves {}
while {[llength $branch]} {
  set branch [lassign $branch net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $forward_buffer} {
      continue
    }
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend branch [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      if {$net ni $leaves} {
        lappend leaves $net
      }
    }
  }
}
lassign [$forward_buffer getLocation] buffer_x buffer_y
set best ""
foreach net $leaves {
  lassign [[[net_driver $net] getInst] getLocation] x y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set leaf $net
  }
}
set input [$forward_buffer findITerm A]
$input disconnect
$input connect $leaf
puts "forwarded clock buffer [$forward_buffer getName] on [$leaf getName], one of [llength $leaves] leaves"
