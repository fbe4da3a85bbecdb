read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
foreach settings $::env(SETTINGS) {
  source $settings
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name [$block getName]
if {[info exists ::env(ITEM_NAME)]} {
  set name $::env(ITEM_NAME)
}
set prefix check_floorplan/$name

# each rule gives one item, PASS or FAIL with its figure; rules that look at many objects count the
# misses and name the first few
set items {}
proc item {name passed text} {
  global items prefix
  lappend items [list [expr {$passed ? "PASS" : "FAIL"}] $prefix/$name $text]
}
set misses [dict create]
proc miss {rule text} {
  global misses
  dict lappend misses $rule $text
}
proc tally {rule total what} {
  global misses
  set found [expr {[dict exists $misses $rule] ? [dict get $misses $rule] : {}}]
  set text "[llength $found] of $total $what"
  if {[llength $found]} {
    append text ": [join [lrange $found 0 2] {; }]"
    if {[llength $found] > 3} {
      append text " and [expr {[llength $found] - 3}] more"
    }
  }
  item $rule [expr {[llength $found] == 0}] $text
}
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# outline
set die [$block getDieArea]
item outline [expr {[um [$die dx]] == [format %.3f $die_width] && [um [$die dy]] == [format %.3f $die_height]}] \
  "[um [$die dx]] x [um [$die dy]] um, settings $die_width x $die_height um"

# macros: orientation, grid, keep-outs
set site [[lindex [$block getRows] 0] getSite]
set macros {}
set cell_area 0
set spare_area 0
set spare_patterns [expr {[info exists scan_spare_cells] ? $scan_spare_cells : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set spare 0
    foreach pattern $spare_patterns {
      if {[string match $pattern [$inst getName]]} {
        set spare 1
      }
    }
    if {$spare} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set macro_area 0
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    miss macro_orientation "$name turned $orient"
  }
  set box [$inst getBBox]
  if {[$box xMin] % [$site getWidth] || [$box yMin] % [$site getHeight]} {
    miss macro_grid "$name at ([um [$box xMin]], [um [$box yMin]]) is off the placement grid"
  }
  if {[info exists macro_grid] && [$box yMin] % round($macro_grid * $dbu)} {
    miss macro_grid "$name at y [um [$box yMin]] is off the $macro_grid um track grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss macro_fixed "$name is [$inst getPlacementStatus]"
  }
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] isCore] &&
        [$other_box xMin] < [$box xMax] + $halo && [$other_box xMax] > [$box xMin] - $halo &&
        [$other_box yMin] < [$box yMax] + $halo && [$other_box yMax] > [$box yMin] - $halo} {
      miss macro_keepout "[$other getName] inside the keep-out of $name"
      break
    }
  }
}
tally macro_orientation [llength $macros] "macros turned off R0, R180, MX and MY"
tally macro_grid [llength $macros] "macros off the placement or track grid"
tally macro_fixed [llength $macros] "macros not fixed"
tally macro_keepout [llength $macros] "macros with a cell inside the keep-out"

# utilization of the standard-cell area by the function's cells; spare cells count apart
set free_area [expr {double([$die dx]) * [$die dy] - $macro_area}]
set utilization [expr {$cell_area / $free_area}]
set text [format "%.1f %% of the core less macros, at most %.1f %%" [expr {100 * $utilization}] \
  [expr {100 * $::env(UTILIZATION_MAX)}]]
if {[llength $spare_patterns]} {
  append text [format "; spare cells %.2f %% besides" [expr {100 * $spare_area / $free_area}]]
}
item utilization [expr {$utilization <= $::env(UTILIZATION_MAX)}] $text

# taps: every row piece has one
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    miss taps [$row getName]
  }
}
tally taps [llength [$block getRows]] "rows without a tap"

# pins: side and layer
lassign [split $signal_layers -] lowest highest
set pins 0
set top_level [[[$block getTech] findLayer $highest] getRoutingLevel]
set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  incr pins
  set wanted ""
  foreach {region patterns} $pin_regions {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted [lindex [split $region :] 0]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers || [[$box getTechLayer] getRoutingLevel] > $top_level} {
        miss pin_layers "$name on $layer"
      }
      set side ""
      if {[$box xMin] == [$die xMin]} { set side left }
      if {[$box xMax] == [$die xMax]} { set side right }
      if {[$box yMin] == [$die yMin]} { set side bottom }
      if {[$box yMax] == [$die yMax]} { set side top }
      if {$side ne $wanted} {
        miss pin_sides "$name on the $side edge, wanted $wanted"
      }
    }
  }
}

tally pin_layers $pins "signal pins off the pin layers"
tally pin_sides $pins "signal pins off their edge"

# the net's source port, traced back through buffers and pairs of inverters
proc source_port {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
      return ""
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# scan chains, traced from each scan input through buffers and shift pins to a scan output
proc shift_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend loads [list latch $inst]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {$pin in {A B} && [string match AND2* $master]} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        if {[source_port [$other getNet]] eq "scan_en"} {
          lappend loads [list gate $inst]
        }
      }
    }
  }
  return $loads
}
set chains {}
set scan_inputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match scan_in* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  incr scan_inputs
  set length 0
  set gates 0
  set gated_in 0
  set gated_out 0
  while 1 {
    set loads [shift_loads $net]
    if {[llength $loads] != 1} {
      if {$length > 0 || [llength $loads] > 1} {
        miss scan_chain_trace "[$bterm getName] forks or ends after $length flops at net [$net getName]"
      }
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      if {!$gated_in || !$gated_out} {
        miss scan_chain_gates "[$bterm getName] is not gated by scan_en at both ends"
      }
      lappend chains [list [$bterm getName] $length]
      break
    }
    set gated_out 0
    if {$kind eq "flop"} {
      incr length
      set net [[$load findITerm QN] getNet]
    } elseif {$kind eq "gate"} {
      if {[incr gates] > 2} {
        miss scan_chain_gates "[$bterm getName] passes more than two scan_en gates"
      }
      if {$length == 0} {
        set gated_in 1
      } else {
        set gated_out 1
      }
      set net [[$load findITerm Y] getNet]
    } else {
      set net [[$load findITerm Q] getNet]
    }
    if {$net eq "NULL" || $length > 100000} {
      miss scan_chain_trace "[$bterm getName] breaks after $length flops"
      break
    }
  }
}

tally scan_chain_trace $scan_inputs "scan inputs whose chain forks, ends or breaks"
tally scan_chain_gates $scan_inputs "scan inputs whose chain lacks a scan_en gate at an end or passes more than two"

# scan ports wired to a block's pin pass a gate as well
set scan_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![regexp {^scan_(in|out)\[} [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  incr scan_ports
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      miss scan_port_gates "[$bterm getName] is wired straight to [[$iterm getInst] getName]"
    }
  }
}
tally scan_port_gates $scan_ports "scan ports wired straight to a block"

item scan_chain_count [expr {[llength $chains] == $scan_chains}] \
  "[llength $chains] chains traced, settings ask for $scan_chains"
if {[llength $chains]} {
  set lengths [lmap chain $chains {lindex $chain 1}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  item scan_chain_balance [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $longest}] \
    "$shortest to $longest flops, within 2 % of the longest"
} else {
  item scan_chain_balance 0 "no chain traced"
}

# the items, printed and written for the pending list's comparison
set failed 0
set file [open $::env(ITEMS) w]
foreach entry $items {
  lassign $entry status key text
  puts [format "%-4s  %s  %s" $status $key $text]
  puts $file [join $entry "\t"]
  if {$status ne "PASS"} {
    incr failed
  }
}
close $file
exit [expr {$failed > 0}]
