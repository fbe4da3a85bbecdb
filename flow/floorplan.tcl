source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline and rows
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

# macros, found by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

if {$macro_arrangement eq "pairs"} {
  # one row of groups across the middle, west to east, matched by instance name; in each group
  # bank 0 is mirrored so that its pins face bank 1 across the pin channel, and neighbouring
  # groups stand back to back, where neither has pins
  set wanted [concat {*}$macro_groups]
  if {[llength $macros] != [llength $wanted]} {
    error "found [llength $macros] $macro_master instances, expected [llength $wanted]"
  }
  set macro_y [snap [expr {($die_height - $macro_height) / 2}] $macro_grid]
  set x 0.0
  foreach group $macro_groups {
    set bank0_x $x
    set bank1_x [expr {ceil(($bank0_x + $macro_width + $macro_pin_channel) / $site_width - 1e-6) * $site_width}]
    set x [expr {ceil(($bank1_x + $macro_width + $macro_back_gap) / $macro_x_grid - 1e-6) * $macro_x_grid}]
    foreach key $group location_x [list $bank0_x $bank1_x] orient {MY R0} {
      set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] *${key}*]
      if {[llength $found] != 1} {
        error "macro key $key matches [llength $found] instances"
      }
      place_macro -macro_name $found -location [list $location_x $macro_y] -orientation $orient -exact
    }
    puts [format "group %s at x %.3f and %.3f um, pin channel %.3f um" $group $bank0_x $bank1_x \
      [expr {$bank1_x - $bank0_x - $macro_width}]]
  }
  set x [expr {$bank1_x + $macro_width}]
  if {$x > $die_width + 1e-6} {
    error "macro row needs $x um, outline is $die_width um wide"
  }
  puts "macro row at y $macro_y um, [format %.3f $x] um wide"
} else {
  # one column from the south edge, in the order of the instance numbers
  if {[llength $macros] != $macro_count} {
    error "found [llength $macros] $macro_master instances, expected $macro_count"
  }
  set numbered {}
  foreach inst $macros {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
    lappend numbered [list $number [$inst getName]]
  }
  set index 0
  foreach item [lsort -integer -index 0 $numbered] {
    set y [expr {$macro_y + $index * $macro_pitch}]
    place_macro -macro_name [lindex $item 1] -location [list $macro_x $y] -orientation R0 -exact
    incr index
  }
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# keep-outs, taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows under 14 um beside a macro can get no tap from the tap command, so any row piece
# still without one gets a tap at its west end
set tap [[ord::get_db] findMaster $tap_master]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    dict lappend tapped [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $tap "TAP_SHORT_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
puts "taps added in short rows: $added"

# pins
set_routing_layers -signal $signal_layers

# a level that replaces a release in place takes that release's pins as they stand
if {[info exists pin_table]} {
  set table [open $pin_table]
  set placed 0
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {
      expr {round($value * $dbu)}
    }]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $table
  if {$placed != [llength [get_ports *]] - [llength [get_ports -quiet {VDD VSS}]]} {
    error "the pin table places $placed of [llength [get_ports *]] ports"
  }
  puts "pins placed from $pin_table: $placed"
} else {
  foreach {region patterns} $pin_regions {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set_io_pin_constraint -pin_names $names -region $region
  }
  # pins that share a wire at the level above stand side by side
  if {[info exists pin_groups]} {
    foreach group $pin_groups {
      set_io_pin_constraint -group -order -pin_names $group
    }
  }
  # no pins where a macro stands flush with the edge, nor on the straps of the pins' layers
  set excludes {}
  foreach {layer strap} $pdn_straps {
    lassign $strap width spacing pitch offset
    if {$layer ni $pin_layers_vertical} {
      continue
    }
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      # the grid centres a pair's first strap on its offset; a level that gives a clearance keeps it from
      # both straps' edges, where the via stacks down to the rails also stand
      if {[info exists pin_strap_clearance]} {
        set span [format "%.3f-%.3f" [expr {$x - $width / 2 - $pin_strap_clearance}] \
          [expr {$x + 1.5 * $width + $spacing + $pin_strap_clearance}]]
      } else {
        set span [format "%.3f-%.3f" [expr {$x - 0.2}] [expr {$x + 2 * $width + $spacing + 0.2}]]
      }
      lappend excludes -exclude top:$span -exclude bottom:$span
    }
  }
  set die [$block getDieArea]
  foreach inst $macros {
    set box [$inst getBBox]
    set span [format "%.3f-%.3f" [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    if {[$box xMin] - [$die xMin] < $macro_halo * $dbu} {
      lappend excludes -exclude left:$span
    }
    if {[$die xMax] - [$box xMax] < $macro_halo * $dbu} {
      lappend excludes -exclude right:$span
    }
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excludes
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
