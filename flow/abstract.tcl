source [file join [file dirname [info script]] setup.tcl]

set views_dir $out_dir/abstract
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# The blocked layers come out 23 nm beyond the outline, over the pins on the edges, where the top's
# wires then short to them: the obstructions are clipped to the outline.
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set channel [open $views_dir/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> lead x1 y1 x2 y2 tail]} {
      set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      set line "$lead[join [lmap value $box {format %g $value}] { }]$tail"
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    lappend clipped $line
  }
  set channel [open $views_dir/$design.lef w]
  puts -nonewline $channel [join $clipped \n]
  close $channel
}
write_timing_model -library_name ${design}_$::env(CORNER) $views_dir/${design}_$::env(CORNER).lib
