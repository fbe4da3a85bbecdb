set started [clock milliseconds]
set design $::env(DESIGN)
set name $::env(NAME)
set mode $::env(MODE)
set limit $::env(LIMIT)
set constraints [file join $::env(CONSTRAINTS) $mode.sdc]
set report [open $::env(REPORT) w]
fconfigure $report -buffering line

# An input that cannot be measured ends the run with status 2 and no item.
proc unusable {message} {
  global name mode
  puts "clock slew $name $mode: $message"
  exit 2
}
foreach input [concat $::env(LIBS) [list $::env(NETLIST) $::env(SPEF) $constraints]] {
  if {![file isfile $input]} {
    unusable "no $input"
  }
}

# slow-corner libraries, the slice's abstract among them at the top
foreach lib $::env(LIBS) {
  set file [file tail $lib]
  if {([string match asap7sc7p5t_* $file] && ![string match *_SS_* $file]) || [regexp {_(tt|ff)\.lib} $file]} {
    unusable "$file is not a slow-corner library"
  }
  read_liberty $lib
}

# The top links with every slice as a cell of its abstract, so the top's own netlist is measured
# and the slice's insides are left to the slice's own run.
read_verilog $::env(NETLIST)
if {[catch {link_design -no_black_boxes $design} linked]} {
  unusable "$design does not link: $linked"
}
if {!$linked} {
  unusable "$design does not link"
}
read_spef $::env(SPEF)

# Every loaded net must carry parasitics. A driver that the annotation report lists as bare is let
# pass only when nothing hangs on it (an unused output pin or input port).
proc loaded {driver} {
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    return 1
  }
  set net [expr {[$pin is_top_level_port] ? [sta::find_net $driver] : [$pin net]}]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ![get_property $other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lacking {}
set idle 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {$section eq "none" && ![loaded $driver]} {
    incr idle
    continue
  }
  lappend lacking "$driver ($section)"
}
puts $report "clock slew of $name, mode $mode, slow corner, limit $limit ps"
puts $report "\n# parasitics"
puts $report "loaded nets lacking parasitics: [llength $lacking]"
puts $report "unloaded drivers without parasitics (not counted): $idle"
foreach driver $lacking {
  puts $report "  $driver"
}

# the mode's constraints on the routed tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The SDC sets the port loads after the parasitics were read, and a load set later is only timed
# right once the net's parasitics are read again.
read_spef $::env(SPEF)

# The clock network is the timer's: every pin that a clock reaches from its sources through wires
# and combinational arcs that the mode's case analysis leaves enabled, up to the register, latch,
# gate and macro clock pins. A generated clock defined on a cell's output starts there, so that
# cell's inputs are added.
set network {}
foreach pin [get_pins -hierarchical *] {
  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} {
    dict set network [get_full_name $pin] $pin
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port] || [get_property $source direction] ne "output"} {
      continue
    }
    foreach input [get_pins -of_objects [$source instance] -filter "direction == input"] {
      dict set network [get_full_name $input] $input
    }
  }
}

# slews in ps, the worse of rise and fall
set scale [expr {[sta::unit_scale time] / 1e-12}]
set slews {}
foreach {pin_name pin} $network {
  set rise [expr {[get_property $pin slew_max_rise] * $scale}]
  set fall [expr {[get_property $pin slew_max_fall] * $scale}]
  lappend slews [list [expr {max($rise, $fall)}] $rise $fall $pin_name [get_property [$pin instance] ref_name]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set count [llength $slews]
set over [llength [lmap row $slews {expr {[lindex $row 0] > $limit ? 1 : [continue]}}]]

# clocks and their pins
puts $report "\n# clocks"
puts $report [format "%-10s %-40s %6s" clock sources pins]
foreach clock [all_clocks] {
  set pins 0
  foreach {pin_name pin} $network {
    if {$clock in [get_property $pin clocks]} {
      incr pins
    }
  }
  puts $report [format "%-10s %-40s %6d" [get_name $clock] \
    [join [lmap source [get_property $clock sources] {get_full_name $source}]] $pins]
}

# worst slew by cell and pin
set groups {}
foreach row $slews {
  lassign $row slew rise fall pin_name cell
  set group "[regsub {_ASAP7_75t_\w+$} $cell {}]/[lindex [split $pin_name /] end]"
  if {![dict exists $groups $group]} {
    dict set groups $group [list 0 $slew 0]
  }
  lassign [dict get $groups $group] pins worst misses
  dict set groups $group [list [incr pins] $worst [expr {$misses + ($slew > $limit)}]]
}
puts $report "\n# worst slew by cell and pin (ps)"
puts $report [format "%-24s %6s %8s %6s" cell/pin pins worst over]
dict for {group figures} $groups {
  puts $report [format "%-24s %6d %8.1f %6d" $group {*}$figures]
}

puts $report "\n# ten worst pins (ps)"
puts $report [format "%8s %8s %8s  %-60s %s" slew rise fall pin cell]
foreach row [lrange $slews 0 9] {
  puts $report [format "%8.1f %8.1f %8.1f  %-60s %s" {*}$row]
}

puts $report "\n# pins over the limit (ps)"
foreach row $slews {
  if {[lindex $row 0] <= $limit} {
    break
  }
  puts $report [format "%8.1f  %-60s %s" [lindex $row 0] [lindex $row 3] [lindex $row 4]]
}
if {!$over} {
  puts $report "none"
}

# Ports take their slews from the boundary constraints, so they are listed and not held to the limit.
puts $report "\n# clock ports, not measured (ps)"
foreach port [get_ports *] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::is_clock $pin]} {
    puts $report [format "%-16s %-6s %8.1f" [get_full_name $port] [get_property $port direction] \
      [expr {[get_property $pin slew_max] * $scale}]]
  }
}

# register clock pins that no clock reaches, which carry no clock slew
set unclocked [lmap pin [all_registers -clock_pins] {expr {[sta::is_clock $pin] ? [continue] : [get_full_name $pin]}}]
puts $report "\nregister clock pins outside the clock network: [llength $unclocked]"
foreach pin_name [lrange $unclocked 0 9] {
  puts $report "  $pin_name"
}

# the item, written last, so that its presence marks a finished run
set key clock_slew/$name/$mode
if {$count} {
  lassign [lindex $slews 0] worst rise fall worst_pin
  set text [format "worst %.1f ps at %s, limit %s ps, %d pins" $worst $worst_pin $limit $count]
} else {
  set text "no clock pins found, limit $limit ps, 0 pins"
}
if {[llength $lacking]} {
  append text ", [llength $lacking] loaded nets without parasitics"
}
set passed [expr {$count && $over == 0 && ![llength $lacking]}]
set elapsed [expr {([clock milliseconds] - $started) / 1000}]
puts $report "\nmeasured $count pins, $over over $limit ps\nelapsed $elapsed s"
close $report
set item [open $::env(ITEM) w]
puts $item "[expr {$passed ? "PASS" : "FAIL"}]\t$key\t$text"
close $item
puts "clock slew $name $mode: $text, $over over the limit, $elapsed s"

if {!$passed} {
  exit 1
}
