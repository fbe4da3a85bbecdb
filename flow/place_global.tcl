source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Regions guide global placement only, and go before legalization, which would keep every other
# cell out of them. They are made here because the scan swap renews the registers.
if {[info exists flow_regions]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
      lappend blocks [list [[$inst getBBox] yMin] $inst]
    }
  }
  set blocks [lmap item [lsort -integer -index 0 $blocks] {lindex $item 1}]
  set column_x [[[lindex $blocks 0] getBBox] xMin]
  set strip_x [expr {[[[lindex $blocks 0] getBBox] xMax] + round($macro_halo * $dbu)}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]

  # the east strip beside each block, to the middle of the channels on either side of it, and the
  # channel nearest the die's middle
  set boxes [dict create]
  set count [llength $blocks]
  set nearest ""
  for {set index 0} {$index < $count} {incr index} {
    set box [[lindex $blocks $index] getBBox]
    set low [$die yMin]
    set high [$box yMax]
    if {$index > 0} {
      set low [expr {([[[lindex $blocks [expr {$index - 1}]] getBBox] yMax] + [$box yMin]) / 2}]
    }
    if {$index < $count - 1} {
      set above [[[lindex $blocks [expr {$index + 1}]] getBBox] yMin]
      set high [expr {([$box yMax] + $above) / 2}]
      if {$nearest eq "" || abs($high - $middle) < $nearest} {
        set nearest [expr {abs($high - $middle)}]
        dict set boxes middle_channel [list $column_x [$box yMax] $strip_x $above]
      }
    }
    dict set boxes beside_block_$index [list $strip_x $low [$die xMax] $high]
  }
  set half_span [expr {round($middle_span * $dbu / 2)}]
  dict set boxes middle_east [list $strip_x [expr {$middle - $half_span}] [$die xMax] [expr {$middle + $half_span}]]

  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern kind} $flow_regions {
      if {![regexp $pattern $name -> number]} {
        continue
      }
      set key [expr {$kind eq "beside_block" ? "${kind}_$number" : $kind}]
      if {![dict exists $groups $key]} {
        set region [odb::dbRegion_create $block $key]
        odb::dbBox_create $region {*}[dict get $boxes $key]
        dict set groups $key [odb::dbGroup_create $region $key]
      }
      [dict get $groups $key] addInst $inst
      break
    }
  }
  dict for {key group} $groups {
    set box [lmap value [dict get $boxes $key] {format %.2f [expr {$value / double($dbu)}]}]
    puts "region $key: [llength [$group getInsts]] cells in $box um"
  }
}

set_routing_layers -signal $signal_layers
global_placement -timing_driven -density $place_density
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
