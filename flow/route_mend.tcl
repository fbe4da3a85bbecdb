source [file join [file dirname [info script]] setup.tcl]

# A hardened block's rails and the via stacks on them lie half outside its outline (up to 17 nm on M3 for
# the slice), and its abstract's obstructions stop at the outline, so the router may put a wire that close
# to them. Here the block's metal beyond its outline (scripts/block_overhang.py, from its GDS) stands as
# obstructions for the router's own check; each net in a violation loses its wires and is routed again
# with the rest held, at most three times; then the obstructions are taken out again. Where no block of
# the level has such a view, the database is written as read.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(BLOCK_OVERHANG)]} {
  foreach view $::env(BLOCK_OVERHANG) {
    source $view
  }
}
set obstructions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists block_overhang($master)]} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName]: orientation [$inst getOrient]; the mend places a block's overhang only upright"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach entry $block_overhang($master) {
    lassign $entry name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    lappend obstructions [odb::dbObstruction_create $block $layer \
      [expr {$origin_x + round($x1 * $dbu)}] [expr {$origin_y + round($y1 * $dbu)}] \
      [expr {$origin_x + round($x2 * $dbu)}] [expr {$origin_y + round($y2 * $dbu)}]]
  }
}
puts "obstructions for the blocks' metal beyond their outlines: [llength $obstructions]"

# signal nets that the router's check names in a report
proc violating_nets {report_file} {
  set names {}
  set report [open $report_file]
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
  return $names
}

set mended {}
if {[llength $obstructions]} {
  lassign [split $signal_layers -] bottom_layer top_layer
  set_routing_layers -signal $signal_layers -clock $signal_layers
  drt::check_drc -output_file $out_dir/route_mend_drc_0.rpt
  set names [violating_nets $out_dir/route_mend_drc_0.rpt]
  puts "round 0: nets in violations [llength $names] $names"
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
      if {$name ni $mended} {
        lappend mended $name
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/route_mend_route_$round.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer
    drt::check_drc -output_file $out_dir/route_mend_drc_$round.rpt
    set names [violating_nets $out_dir/route_mend_drc_$round.rpt]
    puts "round $round: nets in violations [llength $names] $names"
  }
  if {[llength $names]} {
    error "violations left after $round rounds on [llength $names] nets: $names"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
puts "nets routed again: [llength $mended] $mended"

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
