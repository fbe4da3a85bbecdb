source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# sheet and cut resistances in ohms, the platform's per-length values at each layer's least width;
# it gives M8 and M9 none, so they take M7's
set tech [ord::get_db_tech]
dict for {layer ohms} $drop_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# each block draws its estimated power, the top's own cells their computed one
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $block_power
  }
}

# bumps on a checkerboard, each rail fed at its own squares
foreach net {VDD VSS} parity {0 1} {
  set file $out_dir/bumps_$net.vsrc
  set channel [open $file w]
  set count 0
  for {set column 0} {($column + 0.5) * $bump_pitch < [$die dx] / double($dbu)} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < [$die dy] / double($dbu)} {incr row} {
      if {($column + $row) % 2 == $parity} {
        puts $channel [format "%.2f, %.2f, %.1f, %.3f" [expr {($column + 0.5) * $bump_pitch}] \
          [expr {($row + 0.5) * $bump_pitch}] $bump_size [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        incr count
      }
    }
  }
  close $channel
  puts "$net: $count bumps"
  analyze_power_grid -net $net -vsrc $file -voltage_file $out_dir/drop_$net.csv
}
