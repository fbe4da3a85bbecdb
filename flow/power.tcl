source [file join [file dirname [info script]] setup.tcl]

# parasitics: a given SPEF, else as far as the stage has wires
set_routing_layers -signal $signal_layers -clock $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  switch $stage {
    place - cts {
      estimate_parasitics -placement
      puts "parasitics estimated from the placement"
    }
    grt {
      estimate_parasitics -global_routing
      puts "parasitics estimated from the global routes"
    }
    route - final {
      if {[info exists ::env(PARASITICS_HOOK)] && $::env(PARASITICS_HOOK) ne ""} {
        source $::env(PARASITICS_HOOK)
      }
      extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
      puts "parasitics extracted with [file tail $platform_dir/rcx_patterns.rules]"
    }
    default {
      error "no parasitics for stage $stage"
    }
  }
}

# activity of the workload, in toggles per ns
set_cmd_units -time ns
set vcd   $::env(VCD)
set scope $::env(VCD_SCOPE)
if {![file exists $vcd]} {
  error "no dump $vcd"
}

# ports, by their names in the dump
read_vcd -scope $scope $vcd
set ports_matched 0
foreach port [get_ports -quiet -filter "direction == input"] {
  incr ports_matched [expr {[lindex [get_property $port activity] 2] eq "vcd"}]
}
if {$ports_matched == 0} {
  error "no input port of $design is in $vcd under $scope"
}

# A pin takes the waveform of a named signal, inverted or not, and so does each driver back from it through
# buffers and inverters, up to a register or a cell of other logic, which takes it too.
proc add_cone {wanted_name signal net inverted} {
  upvar $wanted_name wanted
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [string first {$} [get_full_name $driver]] >= 0} {
      return
    }
    dict lappend wanted $signal [list $driver $inverted]
    set inst [get_cells -of_objects $driver]
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      return
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  }
}

# The netlist is flat, so read_vcd finds none of the RTL's registers. A register's output takes its RTL bit
# (the instance name up to the '$'), inverted on QN. Without delays D carries the next state, which is that
# bit a cycle early for a register clocked every cycle, and so does the logic back to the last gate. Each pin
# of a macro or of a cell that the RTL instantiates takes its own, and an output port the RTL's port.
proc annotate_by_name {vcd scope blocks} {
  set wanted [dict create]
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set dollar [string first {$} $name]
    if {$dollar > 0} {
      set signal [string range $name 0 [expr {$dollar - 1}]]
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        dict lappend wanted $signal [list $pin [expr {[get_property $pin lib_pin_name] eq "QN"}]]
      }
      set data [get_pins -quiet $name/D]
      if {$data ne ""} {
        dict lappend wanted $signal [list $data 0]
        add_cone wanted $signal [get_nets -quiet -of_objects $data] 0
      }
    } elseif {[string first . $name] > 0 || [dict exists $blocks $name]} {
      foreach pin [get_pins -quiet -of_objects $inst] {
        set signal $name.[get_property $pin lib_pin_name]
        if {[lindex [get_property $pin activity] 2] eq "clock"} {
          continue
        }
        dict lappend wanted $signal [list $pin 0]
        if {[get_property $pin direction] eq "input"} {
          add_cone wanted $signal [get_nets -quiet -of_objects $pin] 0
        }
      }
    }
  }
  foreach port [get_ports -quiet -filter "direction == output"] {
    add_cone wanted [get_full_name $port] [get_nets -quiet -of_objects $port] 0
  }

  # header: the bits of every variable under the scope that names a wanted signal
  set stream [open $vcd]
  set path {}
  set depth [llength [split $scope /]]
  set found 0
  set ns_per_step ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      {$timescale} {
        while {[lsearch $words {$end}] < 0 && [gets $stream more] >= 0} {
          lappend words {*}[regexp -all -inline {\S+} $more]
        }
        if {![regexp {^(\d+)\s*([munpf]?s)$} [join [lrange $words 1 end-1] ""] - number unit]} {
          error "unknown time scale in $vcd: $words"
        }
        set ns_per_step [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
      }
      {$scope} {
        lappend path [lindex $words 2]
      }
      {$upscope} {
        set path [lrange $path 0 end-1]
      }
      {$var} {
        if {[join [lrange $path 0 [expr {$depth - 1}]] /] ne $scope} {
          continue
        }
        lassign $words - - width code reference
        set signal [join [concat [lrange $path $depth end] [list $reference]] .]
        set msb 0
        set lsb 0
        if {[regexp {^\[(-?\d+)(?::(-?\d+))?\]$} [lindex $words 5] - msb lsb] && $lsb eq ""} {
          set lsb $msb
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index 0} {$index < $width} {incr index} {
          # a one-bit element of an array is named without its bit
          set key $signal\[[expr {$msb + $step * $index}]\]
          if {$width == 1 && ![dict exists $wanted $key]} {
            set key $signal
          }
          if {![dict exists $wanted $key] || [info exists value($key)]} {
            continue
          }
          lappend bits($code) [list $index $key]
          set value($key) 0
          set since($key) 0
          set toggles($key) 0
          set high($key) 0
          incr found
        }
        set widths($code) $width
      }
      {$enddefinitions} {
        break
      }
    }
  }
  if {$ns_per_step eq ""} {
    close $stream
    error "$vcd gives no time scale"
  }
  if {$found == 0} {
    close $stream
    error "no register or macro pin of the netlist is in $vcd under $scope"
  }

  # Value changes over the whole run. An unknown or floating bit counts as 0, as in sign-off's two-state
  # simulation of the netlist.
  set time 0
  while {[gets $stream line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
      set time [string range $line 1 end]
      continue
    }
    if {$first eq "b" || $first eq "B"} {
      lassign [split $line] change code
      if {![info exists bits($code)]} {
        continue
      }
      set change [string range $change 1 end]
      set pad [expr {$widths($code) - [string length $change]}]
      if {$pad > 0} {
        set change [string repeat 0 $pad]$change
      }
    } elseif {$first in {0 1 x X z Z}} {
      set code [string range $line 1 end]
      if {![info exists bits($code)]} {
        continue
      }
      set change $first
    } else {
      continue
    }
    foreach entry $bits($code) {
      lassign $entry index key
      set new [expr {[string index $change $index] eq "1"}]
      if {$new == $value($key)} {
        continue
      }
      if {$new} {
        set since($key) $time
      } else {
        set high($key) [expr {$high($key) + $time - $since($key)}]
      }
      incr toggles($key)
      set value($key) $new
    }
  }
  close $stream
  if {$time <= 0} {
    error "$vcd holds no time"
  }

  set annotated 0
  foreach key [array names toggles] {
    if {$value($key)} {
      set high($key) [expr {$high($key) + $time - $since($key)}]
    }
    set density [expr {$toggles($key) / ($time * $ns_per_step)}]
    set duty [expr {double($high($key)) / $time}]
    foreach target [dict get $wanted $key] {
      lassign $target pin inverted
      set_power_activity -pins $pin -density $density -duty [expr {$inverted ? 1.0 - $duty : $duty}]
      incr annotated
    }
  }
  puts "activity from the dump: $annotated pins by name, from [array size toggles] signals over\
    [expr {$time * $ns_per_step}] ns"
  return $annotated
}

set blocks [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [$inst getName] 1
  }
}
annotate_by_name $vcd $scope $blocks
puts "activity from the dump: $ports_matched input ports by read_vcd"

# Every source of activity must have its own: an input port, a register or a macro output that the dump
# did not name is left to the tool's default or to what it propagates.
set sources [concat [get_ports -quiet -filter "direction == input"] \
  [get_pins -quiet -of_objects [all_registers -cells] -filter "direction == output"]]
foreach name [dict keys $blocks] {
  lappend sources {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
}
set unannotated {}
foreach source $sources {
  if {[lindex [get_property $source activity] 2] ni {vcd user clock constant}} {
    lappend unannotated [get_full_name $source]
  }
}
puts "unannotated pins: [llength $unannotated] of [llength $sources] ports, register and macro outputs"
foreach name [lrange $unannotated 0 19] {
  puts "  unannotated $name"
}
# a dump of another design or scope matches a few names by chance
if {[llength $unannotated] > 0.1 * [llength $sources]} {
  error "the dump gives no activity to [llength $unannotated] of [llength $sources] sources"
}

# power by group, and the logic's, which leaves out the macros
set report $out_dir/power_$stage.rpt
report_power -digits 6 > $report
set stream [open $report]
set text [read $stream]
close $stream
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text - internal switching leakage total]} {
    error "report_power gave no $group line"
  }
  set power($group) [list $internal $switching $leakage $total]
}
if {!([lindex $power(Total) 3] > 0)} {
  error "report_power gave no power"
}
puts [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group {Clock Sequential Combinational Macro Total} {
  puts [format "%-14s %10.4f %10.4f %10.4f %10.4f" $group {*}[lmap watts $power($group) {expr {$watts * 1e3}}]]
}
set logic [lmap total $power(Total) macro $power(Macro) {expr {($total - $macro) * 1e3}}]
puts [format "%-14s %10.4f %10.4f %10.4f %10.4f" logic {*}$logic]
puts [format "logic power %.4f mW at %s" [lindex $logic 3] $stage]
