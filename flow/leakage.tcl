set design  $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set corner  $::env(CORNER)

# libraries of the corner, the macros' last
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# the routed layout from its DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  error "no DEF $::env(DEF)"
}
read_def $::env(DEF)
if {[[ord::get_db_block] getName] ne $design} {
  error "$::env(DEF) holds [[ord::get_db_block] getName], not $design"
}

# leakage of every cell, from a report by instance
set report $out_dir/leakage_$corner.rpt
report_power -instances [get_cells *] -digits 9 > $report
set stream [open $report]
set leakage [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line - internal switching leaked total name]
      && [string is double -strict $leaked]} {
    dict set leakage [string map {\\ {}} $name] $leaked
  }
}
close $stream
if {[dict size $leakage] == 0} {
  error "report_power gave no instance"
}

# sums by threshold flavour, the macros apart
set groups {SLVT _ASAP7_75t_SL LVT _ASAP7_75t_L RVT _ASAP7_75t_R}
foreach {flavour suffix} $groups {
  set count($flavour) 0
  set sum($flavour) 0.0
}
set count(macro) 0
set sum(macro) 0.0
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  if {![dict exists $leakage $name]} {
    error "no leakage reported for $name ($cell)"
  }
  set group macro
  foreach {flavour suffix} $groups {
    if {[string match *$suffix $cell]} {
      set group $flavour
      break
    }
  }
  incr count($group)
  set sum($group) [expr {$sum($group) + [dict get $leakage $name]}]
}

set cells 0.0
foreach {flavour suffix} $groups {
  set cells [expr {$cells + $sum($flavour)}]
}
puts "leakage of $design at $corner"
puts [format "%-8s %8s %12s %8s" flavour cells "leakage uW" "share %"]
foreach {flavour suffix} $groups {
  puts [format "%-8s %8d %12.3f %8.1f" $flavour $count($flavour) [expr {$sum($flavour) * 1e6}] \
    [expr {$cells > 0 ? 100 * $sum($flavour) / $cells : 0}]]
}
puts [format "%-8s %8d %12.3f %8.1f" cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}] [expr {$cells * 1e6}] 100.0]
puts [format "%-8s %8d %12.3f" macros $count(macro) [expr {$sum(macro) * 1e6}]]
