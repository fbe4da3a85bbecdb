source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set platform_rc $platform_dir/rcx_patterns.rules

# the layout keeps the brackets of flattened register names escaped
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst [layout_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach box [[$shape getTechVia] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# The change table: one row an instance, with the nets that its named pins take, as PIN=NET. A net is
# one of the start database, or a new one whose name starts with eco.
set changes {}
set in [open $::env(ECO_GATES)]
gets $in header
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] inst_name cell inputs output reason
  set inst [$block findInst [layout_name $inst_name]]
  if {$inst eq "NULL"} {
    error "change table: no instance $inst_name"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "change table: $inst_name is a [[$inst getMaster] getName], not a $cell"
  }
  foreach pair [concat [split $inputs] [expr {$output eq "-" ? {} : [split $output]}]] {
    lassign [split $pair =] pin net_name
    lappend changes [list $inst_name $pin $net_name]
  }
}
close $in
puts "changes: [llength $changes] pins"

# start slacks, for the comparison after routing
extract_parasitics -for_timing -ext_model_file $platform_rc
set out [open $out_dir/eco_start_slacks.txt w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  puts $out "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
}
close $out

# every net is found on the start database, before any edit
set targets {}
foreach change $changes {
  lassign $change inst_name pin net_name
  set iterm [find_iterm $inst_name $pin]
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    set target [list net $net]
  } elseif {[string match eco* $net_name]} {
    set target [list new $net_name]
  } else {
    error "change table: no net $net_name"
  }
  lappend targets [list $iterm $target]
}

# the edits; every net that loses or gains a pin is routed again
set touched [dict create]
foreach item $targets {
  lassign $item iterm target
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
    }
    $iterm disconnect
  }
  if {[lindex $target 0] eq "new"} {
    set name [lindex $target 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
  } else {
    set net [lindex $target 1]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# the start wires of the touched nets go; their layers tell which masks the change reaches
set out [open $out_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  puts [format "rerouted %-48s %3d pins, start wires on %s" $name [llength [$net getITerms]] [expr {$layers eq "" ? "none" : $layers}]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $out $name
}
close $out
puts "nets to route: [dict size $touched]"

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
