source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# every rising-edge flop outside the excluded blocks becomes its scan twin
set swapped 0
set excluded {}
set other {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
      lappend other "$name $master_name"
    }
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
# Chains of blocks below run straight between ports and the blocks' pins. Each gets an AND gate
# with scan_en at its port before placement buffers it, so that the feed is quiet at speed.
set gate_master [$db findMaster $scan_gate_master]
set feeds 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  # the port keeps its net and the block's pins move, because a netlist writer would otherwise give the
  # port's name to a net that no longer reaches it
  set gate [odb::dbInst_create $block $gate_master scan_feed_${direction}_gate_$index]
  [$gate findITerm B] connect $enable_net
  if {$direction eq "in"} {
    set inner [odb::dbNet_create $block scan_feed_${direction}_gate_${index}_y]
    [$gate findITerm A] connect $net
    [$gate findITerm Y] connect $inner
  } else {
    set inner [odb::dbNet_create $block scan_feed_${direction}_gate_${index}_a]
    [$gate findITerm A] connect $inner
    [$gate findITerm Y] connect $net
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $inner
  }
  incr feeds
}
global_connect

puts "scan feeds of blocks gated: $feeds"
puts "scan flops: $swapped"
puts "flops left out by name: [llength $excluded]"
foreach name $excluded {
  puts "  $name"
}
puts "other sequential cells: [llength $other]"
foreach line $other {
  puts "  $line"
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
