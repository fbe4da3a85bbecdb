source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# signal nets that the router's last violations name
set names {}
set report [open $out_dir/route_drc.rpt]
foreach line [split [read $report] \n] {
  if {![regexp {srcs:(.*)$} $line -> sources]} {
    continue
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
      lappend names $name
    }
  }
}
close $report
puts "nets in the router's violations: [llength $names] $names"

# nets that the settings name, for violations that only sign-off's deck sees
if {[info exists repair_nets]} {
  foreach name $repair_nets {
    if {$name ni $names} {
      lappend names $name
    }
  }
  puts "nets named by the settings: [llength $repair_nets] $repair_nets"
}

# Each such net loses its wires and is routed again with the rest held, at most three times.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $signal_layers
set round 0
while {[llength $names] && $round < 3} {
  incr round
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      error "no routed signal net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/route_repair_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
  set names {}
  set report [open $out_dir/route_repair_drc.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
          lappend names $name
        }
      }
    }
  }
  close $report
  puts "round $round: nets in violations [llength $names]"
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
