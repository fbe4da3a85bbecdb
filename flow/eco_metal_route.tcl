source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set touched {}
set in [open $::env(ECO_NETS)]
while {[gets $in line] >= 0} {
  if {$line ne ""} {
    lappend touched $line
  }
}
close $in

# The router moves neighbours to make way, so every other net's wires are held here as special wiring,
# which it never moves. Only the touched nets' new wires leave this session.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $touched} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held"

# the touched nets on the ECO's own layers
lassign [split $eco_routing_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_routing_layers
global_route
set violations -1
for {set round 1} {$round <= $eco_route_rounds && $violations != 0} {incr round} {
  detailed_route -no_timing -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$eco_route_options \
    -output_drc $out_dir/eco_route_drc_$round.rpt
  set violations 0
  if {[file exists $out_dir/eco_route_drc_$round.rpt]} {
    set in [open $out_dir/eco_route_drc_$round.rpt]
    set violations [regexp -all -line {^violation type:} [read $in]]
    close $in
  }
  puts "route round $round: $violations violations"
}
if {$violations != 0} {
  error "the touched nets leave $violations violations"
}
write_def $out_dir/$stage.def
