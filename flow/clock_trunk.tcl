# The level's own clock trunk. From the clock port, a root buffer on the west strip drives two spine
# buffers, one for each half of the blocks, routed on the trunk layer; each spine drives one tap buffer
# beside each block of its half, and the tap drives that block's clock pin alone. Every block's clock
# thus passes the same buffers: these three, and the repeaters and branch buffers that a level adds below.
# A core buffer beside the root drives the level's own registers, on one tree that the tree builder
# balances as a whole, so that the registers on port paths share one arrival.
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

# rows are 0.27 um high, and a buffer stands on one
proc place_at {inst x y} {
  set row [expr {round(0.270 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $inst setLocation [expr {round($x)}] [expr {round($y / double($row)) * $row}]
  $inst setPlacementStatus PLACED
}

proc make_buffer {block master name x y input output_name} {
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  return $net
}

# blocks from south to north
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend blocks [list [[$inst getBBox] yMin] $inst]
  }
}
set blocks [lmap item [lsort -integer -index 0 $blocks] {lindex $item 1}]

# the port's net and its sinks, before the trunk takes it over; each block's clock pin
set clock_port [$block findBTerm $trunk_port]
set clock_net [$clock_port getNet]
set port_y [[$clock_port getBBox] yMin]
set sinks [$clock_net getITerms]
set block_pins {}
foreach inst $blocks {
  set pin ""
  foreach iterm $sinks {
    if {[$iterm getInst] eq $inst} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "block [$inst getName] has no pin on the net of $trunk_port"
  }
  lappend block_pins $pin
}
foreach iterm $sinks {
  $iterm disconnect
}

# root and core buffers at the port; buffers and nets are named apart, because netlist readers
# refuse a cell and a wire of one name
set trunk_x [expr {[$die xMin] + round($trunk_offset * $dbu)}]
set root_y [expr {$port_y - [$trunk_master getHeight] / 2}]
set root_net [make_buffer $block $trunk_master clk_root_buf $trunk_x $root_y $clock_net clk_root]
set core_net [make_buffer $block $trunk_master clk_core_buf [expr {$trunk_x + [$trunk_master getWidth]}] \
  $root_y $clock_net clk_core]

# a spine for each half, its buffer at the middle of the half's clock pins. A level that sets
# trunk_repeaters puts that many buffers, evenly spaced, on the trunk between the root and each spine,
# so that no stretch of the trunk is longer than its share of the way. A level that sets
# trunk_branch_taps has the spine drive branch buffers, one at the middle of each run of that many
# blocks, and each branch drives its blocks' taps, so that no spine wire runs the length of a half.
set half [expr {[llength $blocks] / 2}]
set spine_nets {}
set repeater_nets {}
set branch_nets {}
if {![info exists trunk_repeaters]} {
  set trunk_repeaters 0
}
if {![info exists trunk_branch_taps]} {
  set trunk_branch_taps 0
}
foreach side {south north} first [list 0 $half] last [list [expr {$half - 1}] [expr {[llength $blocks] - 1}]] {
  set ys [lmap pin [lrange $block_pins $first $last] {[$pin getBBox] yMin}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$trunk_master getHeight] / 2}]
  set feed $root_net
  for {set index 0} {$index < $trunk_repeaters} {incr index} {
    set repeater_y [expr {$root_y + ($y - $root_y) * ($index + 1) / double($trunk_repeaters + 1)}]
    set feed [make_buffer $block $trunk_master clk_trunk_buf_${side}_$index $trunk_x $repeater_y $feed \
      clk_trunk_${side}_$index]
    lappend repeater_nets $feed
  }
  set spine [make_buffer $block $trunk_master clk_spine_buf_$side $trunk_x $y $feed clk_spine_$side]
  lappend spine_nets $spine
  set tap_feeds {}
  if {$trunk_branch_taps > 0} {
    for {set start $first} {$start <= $last} {incr start $trunk_branch_taps} {
      set end [expr {min($start + $trunk_branch_taps - 1, $last)}]
      set ys [lmap pin [lrange $block_pins $start $end] {[$pin getBBox] yMin}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$trunk_master getHeight] / 2}]
      set branch [make_buffer $block $trunk_master clk_branch_buf_$start $trunk_x $y $spine clk_branch_$start]
      lappend branch_nets $branch
      for {set index $start} {$index <= $end} {incr index} {
        lappend tap_feeds $branch
      }
    }
  } else {
    for {set index $first} {$index <= $last} {incr index} {
      lappend tap_feeds $spine
    }
  }
  for {set index $first} {$index <= $last} {incr index} {
    set pin [lindex $block_pins $index]
    set y [expr {[[$pin getBBox] yMin] - [$tap_master getHeight] / 2}]
    set tap [make_buffer $block $tap_master clk_tap_buf_$index [expr {$trunk_x + [$trunk_master getWidth]}] $y \
      [lindex $tap_feeds [expr {$index - $first}]] clk_tap_$index]
    $pin connect $tap
  }
}
puts "clock trunk: root at y [format %.2f [expr {$port_y / double($dbu)}]] um, spines and taps for [llength $blocks] blocks"

# every other sink of the port's net hangs on the core buffer
set others 0
foreach iterm $sinks {
  if {$iterm ni $block_pins} {
    $iterm connect $core_net
    incr others
  }
}
puts "clock core: $others sinks"
set trunk_nets [concat [list $root_net] $repeater_nets $spine_nets $branch_nets]
set_net_routing -layers $trunk_layer [lmap net $trunk_nets {get_nets [$net getName]}]

# trees below the core buffer, behind the branch roots' gates and muxes, and at the other clock ports
set tree_nets [list [$core_net getName]]
foreach name $branch_roots {
  lappend tree_nets [[[$block findITerm $name] getNet] getName]
}
foreach name $clock_ports {
  lappend tree_nets [[[$block findBTerm $name] getNet] getName]
}
if {[info exists gated_clock_trees] && $gated_clock_trees} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL" && [$net getName] ni $tree_nets} {
        lappend tree_nets [$net getName]
      }
    }
  }
}
set root_buffers [lindex $clock_buffers end]
if {[info exists clock_root_buffers]} {
  set root_buffers $clock_root_buffers
}
# a level may give the tree builder more options, such as the longest way between two cells of a tree
set tree_options {}
if {[info exists clock_tree_options]} {
  set tree_options $clock_tree_options
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $root_buffers \
  -max_slew $clock_max_slew -apply_ndr none {*}$tree_options

# The tree builder aims at the slew target at register pins alone, and a net of its upper tree can run
# from the middle of the die to loads at both edges. A level that sets clock_net_split has every tree net
# whose loads see more than the target on the placement's estimate split in rounds: a copy of its driver,
# fed by the driver's own input, takes the loads on the slowest load's side of the driver. The copy
# stands in the driver's row, halfway to those loads, and the legalisation after the repairs places it.
proc pin_slew {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
}
if {[info exists clock_net_split] && $clock_net_split} {
  set tree_masters [lmap name $clock_buffers {$db findMaster $name}]
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set split {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ni $tree_masters || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[$output getSigType] ne "CLOCK"} {
        continue
      }
      set worst 0
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set slew [pin_slew $iterm]
        lappend loads $iterm
        if {$slew > $worst} {
          set worst $slew
          set slowest $iterm
        }
      }
      if {$worst > $clock_max_slew && [llength $loads] > 1} {
        lappend split [list $inst $slowest $loads $worst]
      }
    }
    if {![llength $split]} {
      break
    }
    foreach item $split {
      lassign $item inst slowest loads worst
      lassign [$inst getLocation] x y
      set side [expr {[lindex [[$slowest getInst] getLocation] 0] > $x ? 1 : -1}]
      set moved {}
      set sum 0
      foreach iterm $loads {
        set load_x [lindex [[$iterm getInst] getLocation] 0]
        if {($load_x - $x) * $side > 0} {
          lappend moved $iterm
          incr sum $load_x
        }
      }
      if {[llength $moved] == [llength $loads]} {
        puts "clock net [[[$inst findITerm Y] getNet] getName]: all loads on one side, not split"
        continue
      }
      set name [$inst getName]_split$round
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      $copy setLocation [expr {($x + $sum / [llength $moved]) / 2}] $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "clock net split, round %d: %s (%.1f ps), %d of %d loads to %s" $round \
        [[[$inst findITerm Y] getNet] getName] $worst [llength $moved] [llength $loads] $name]
    }
  }
}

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
