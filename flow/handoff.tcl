# The timing views leave the drivers at the ports to the level above. With a driving cell on the clock
# port, the model would count its delay into every arc.
set view $::env(VIEW)
if {$view eq "timing"} {
  proc set_driving_cell {args} {}
}
source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# parasitics and timing view at the session's one corner
if {$view eq "timing"} {
  set corner $::env(CORNER)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $handoff_dir/${design}_$corner.spef
  read_spef $handoff_dir/${design}_$corner.spef
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
}

# constraints of one mode, every value resolved on the built tree; library cells are named without
# their library, whose name holds the corner, so that the file reads at every corner
if {$view eq "constraints"} {
  set sdc $handoff_dir/${design}_$::env(MODE).sdc
  write_sdc $sdc
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  regsub -all {\[get_lib_cells \{[^/{}]+/([^{}]+)\}\]} $text {[get_lib_cells {*/\1}]} text
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}

# abstract and netlists
if {$view eq "layout"} {
  write_verilog $handoff_dir/${design}_physical.v
  write_verilog -remove_cells [concat $tap_master $fill_cells DECAP*] $handoff_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  # The blocked layers reach past the outline, where the level above would short its wires to
  # them, so the obstructions are clipped to the outline.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($micron)}]
  set height [expr {[[$block getDieArea] dy] / double($micron)}]
  set channel [open $handoff_dir/$design.lef]
  set lines [split [read $channel] \n]
  close $channel
  set in_obstruction 0
  set clipped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> lead x1 y1 x2 y2 tail]} {
      set box [list [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
      set line "$lead[join [lmap value $box {format %g $value}]]$tail"
    }
    lappend clipped $line
  }
  set channel [open $handoff_dir/$design.lef w]
  puts -nonewline $channel [join $clipped \n]
  close $channel
}
