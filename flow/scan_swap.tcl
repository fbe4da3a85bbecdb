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
global_connect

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
