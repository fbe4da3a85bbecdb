source [file join [file dirname [info script]] .. flow setup.tcl]

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# every pin and net that the gate change names, as it stands in the routed top, and the targets' inputs
set pins {}
set nets {}
set file [open $::env(ECO_GATES)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[llength $fields] != 5 || [lindex $fields 0] eq "instance" || [string match "#*" $line]} {
    continue
  }
  lassign $fields instance cell inputs output
  foreach item $inputs {
    lassign [split $item =] pin net
    if {[llength [get_pins -quiet "$instance/$pin"]]} {
      lappend pins "$instance/$pin"
    }
    if {[llength [get_nets -quiet $net]]} {
      lappend nets $net
    }
  }
}
close $file
if {[info exists ::env(ECO_PINS)]} {
  lappend pins {*}$::env(ECO_PINS)
}

# the worst path through each pin, and through each net's driver, at both corners; the slack is in ps, the
# time unit of the kit's Liberty
proc worst {object delay corner} {
  set paths [find_timing_paths -through $object -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    return [list - -]
  }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(ECO_SLACK) w]
puts $out "mode\tobject\tcorner\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
foreach name [lsort -unique $pins] {
  foreach corner {slow fast} {
    lassign [worst [get_pins $name] max $corner] setup setup_end
    lassign [worst [get_pins $name] min $corner] hold hold_end
    if {$setup eq "-" && $hold eq "-"} {
      continue
    }
    puts $out "$::env(MODE)\tpin $name\t$corner\t$setup\t$setup_end\t$hold\t$hold_end"
  }
}
foreach name [lsort -unique $nets] {
  set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
  if {[llength $driver] == 0} {
    continue
  }
  foreach corner {slow fast} {
    lassign [worst $driver max $corner] setup setup_end
    lassign [worst $driver min $corner] hold hold_end
    if {$setup eq "-" && $hold eq "-"} {
      continue
    }
    puts $out "$::env(MODE)\tnet $name\t$corner\t$setup\t$setup_end\t$hold\t$hold_end"
  }
}
close $out
puts "slack through [llength [lsort -unique $pins]] pins and [llength [lsort -unique $nets]] nets in $::env(ECO_SLACK)"
