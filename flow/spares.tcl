source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists spare_groups]} {
  error "the spares stage runs only on a level with spare settings"
}

# a list of free spans with the taken spans cut out
proc cut_spans {free taken} {
  foreach span $taken {
    lassign $span cut_low cut_high
    set next {}
    foreach piece $free {
      lassign $piece a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend next $piece
        continue
      }
      if {$cut_low > $a} {
        lappend next [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend next [list $cut_high $b]
      }
    }
    set free $next
  }
  return [lsort -integer -index 0 $free]
}

proc span_overlap {first second} {
  set spans {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend spans [list $low $high]
      }
    }
  }
  return $spans
}

# macros with their halos, placement blockages, and every cell already placed
set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
set taken_boxes {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend macros $grown
    lappend taken_boxes $grown
  } else {
    lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] == 0} {
  error "no macros placed, so no areas to name"
}

# Groups keep clear of the die's edges, where the placement stage puts the ports' buffers.
set clearance [expr {round($spare_edge_clearance * $dbu)}]
set inner_low_x [expr {[$die xMin] + $clearance}]
set inner_high_x [expr {[$die xMax] - $clearance}]
set inner_low_y [expr {[$die yMin] + $clearance}]
set inner_high_y [expr {[$die yMax] - $clearance}]

# The area of a row piece: beside macros it is the west or east strip or a pin channel between two of
# them, elsewhere the channel between two macro rows or the rows north or south of them all.
proc area_of {macros x_low x_high y_low y_high} {
  set beside {}
  foreach box $macros {
    lassign $box left bottom right top
    if {$bottom < $y_high && $top > $y_low} {
      lappend beside $box
    }
  }
  if {[llength $beside]} {
    set west 1
    set east 1
    foreach box $beside {
      lassign $box left bottom right top
      if {$left < $x_high} {
        set west 0
      }
      if {$right > $x_low} {
        set east 0
      }
    }
    if {$west} {
      return west
    } elseif {$east} {
      return east
    }
    return pin_channel
  }
  set north 1
  set south 1
  foreach box $macros {
    lassign $box left bottom right top
    if {$top > $y_low} {
      set north 0
    }
    if {$bottom < $y_high} {
      set south 0
    }
  }
  if {$north} {
    return north
  } elseif {$south} {
    return south
  }
  return channel
}

# free row pieces by area; pin channels are told apart by their west end, channels by the macro row below
set row_height 0
set site_width 0
set areas [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set row_height [expr {$y_high - $y_low}]
  set site_width [[$row getSite] getWidth]
  set kind [area_of $macros [$box xMin] [$box xMax] $y_low $y_high]
  if {$kind ni $spare_areas || $y_low < $inner_low_y || $y_high > $inner_high_y} {
    continue
  }
  set taken {}
  foreach other $taken_boxes {
    lassign $other left bottom right top
    if {$bottom < $y_high && $top > $y_low} {
      lappend taken [list $left $right]
    }
  }
  set low [expr {max([$box xMin], $inner_low_x)}]
  set high [expr {min([$box xMax], $inner_high_x)}]
  if {$high <= $low} {
    continue
  }
  if {$kind eq "pin_channel"} {
    set key [format "%s %09d" $kind [$box xMin]]
  } elseif {$kind eq "channel"} {
    set below 0
    foreach other $macros {
      if {[lindex $other 3] <= $y_low} {
        set below [expr {max($below, [lindex $other 3])}]
      }
    }
    set key [format "%s %09d" $kind $below]
  } else {
    set key $kind
  }
  dict lappend areas $key [list $y_low [$row getOrient] [$box xMin] [cut_spans [list [list $low $high]] $taken]]
}
foreach kind $spare_areas {
  if {[llength [dict filter $areas key "$kind*"]] == 0} {
    error "no free rows in the $kind area"
  }
}

# area names in order, numbered within their kind, with their free area and outline
set names [dict create]
set numbers [dict create]
set free_area [dict create]
set outline [dict create]
foreach key [lsort [dict keys $areas]] {
  set kind [lindex $key 0]
  dict incr numbers $kind
  dict set names $key $kind
  if {$kind in {pin_channel channel}} {
    dict set names $key "${kind}_[dict get $numbers $kind]"
  }
  set total 0
  set left [$die xMax]
  set right [$die xMin]
  set bottom [$die yMax]
  set top [$die yMin]
  foreach piece [dict get $areas $key] {
    lassign $piece y orient origin spans
    foreach span $spans {
      set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
      set left [expr {min($left, [lindex $span 0])}]
      set right [expr {max($right, [lindex $span 1])}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y + $row_height)}]
    }
  }
  dict set free_area $key [expr {double($total) * $row_height}]
  dict set outline $key [list $left $bottom $right $top]
}

# groups shared out by free area, the largest remainders taking the last ones
set area_sum [tcl::mathop::+ {*}[dict values $free_area]]
set shares [dict create]
set remainders {}
set given 0
foreach key [lsort [dict keys $free_area]] {
  set exact [expr {$spare_groups * [dict get $free_area $key] / $area_sum}]
  dict set shares $key [expr {int($exact)}]
  incr given [expr {int($exact)}]
  lappend remainders [list [expr {$exact - int($exact)}] $key]
}
foreach item [lrange [lsort -real -decreasing -index 0 $remainders] 0 [expr {$spare_groups - $given - 1}]] {
  dict incr shares [lindex $item 1]
}

# A long, narrow area that its free area alone gives too few groups, such as a strip beside a column of
# blocks, gets one per pitch of its longer side, taken from the areas with the most groups to spare.
if {[info exists spare_max_pitch]} {
  set pitch [expr {$spare_max_pitch * $dbu}]
  set floors [dict create]
  foreach key [lsort [dict keys $shares]] {
    lassign [dict get $outline $key] left bottom right top
    dict set floors $key [expr {int(ceil(max($right - $left, $top - $bottom) / double($pitch)))}]
  }
  foreach key [lsort [dict keys $shares]] {
    while {[dict get $shares $key] < [dict get $floors $key]} {
      set donor ""
      set most 0
      foreach other [lsort [dict keys $shares]] {
        set surplus [expr {[dict get $shares $other] - [dict get $floors $other]}]
        if {$surplus > $most} {
          set most $surplus
          set donor $other
        }
      }
      if {$donor eq ""} {
        error "$spare_groups spare groups are too few for a pitch of $spare_max_pitch um"
      }
      dict incr shares $donor -1
      dict incr shares $key
    }
  }
}

# the cells of a group over its rows, widest first onto the shortest row, and the group's width
set cells {}
set tie_of [dict create]
foreach {role master_name tie} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $tie ni {low high}} {
    error "spare $role: no master $master_name, or tie $tie is neither low nor high"
  }
  lappend cells [list $role $master [$master getWidth]]
  dict set tie_of $role $tie
}
foreach role {tielo tiehi} master_name [list $spare_tie_low $spare_tie_high] {
  lappend cells [list $role [$db findMaster $master_name] [[$db findMaster $master_name] getWidth]]
}
set group_rows [lrepeat $spare_group_rows {}]
set row_widths [lrepeat $spare_group_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $cells] {
  set shortest 0
  for {set index 1} {$index < $spare_group_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} {
      set shortest $index
    }
  }
  lset group_rows $shortest [concat [lindex $group_rows $shortest] [list $cell]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# the nearest free spot to a target for a block of rows, from the area's rows; returns the bottom
# piece's index and the x of the block, or nothing
proc find_spot {pieces rows width site_width row_height target_x target_y} {
  set best {}
  set best_cost {}
  set count [llength $pieces]
  for {set index 0} {$index + $rows <= $count} {incr index} {
    lassign [lindex $pieces $index] y_low orient origin spans
    set common $spans
    set aligned 1
    for {set above 1} {$above < $rows} {incr above} {
      lassign [lindex $pieces [expr {$index + $above}]] y other_orient other_origin other_spans
      if {$y != $y_low + $above * $row_height || ($other_origin - $origin) % $site_width} {
        set aligned 0
        break
      }
      set common [span_overlap $common $other_spans]
    }
    if {!$aligned} {
      continue
    }
    set dy [expr {abs($y_low + $rows * $row_height / 2 - $target_y)}]
    foreach span $common {
      lassign $span low high
      set low [expr {$origin + int(ceil(double($low - $origin) / $site_width)) * $site_width}]
      set last [expr {$high - $width}]
      if {$last < $low} {
        continue
      }
      set x [expr {$origin + round(double($target_x - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {max($low, min($x, $origin + (($last - $origin) / $site_width) * $site_width))}]
      set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $x]
      }
    }
  }
  return $best
}

# a piece's spans with a placed block taken out
proc take_span {pieces index x width} {
  lassign [lindex $pieces $index] y orient origin spans
  lset pieces $index [list $y $orient $origin [cut_spans $spans [list [list $x [expr {$x + $width}]]]]]
  return $pieces
}

# targets on an even grid over each area's outline, as many columns as its shape suits
set group 0
set placed_by_area [dict create]
set by_master [dict create]
foreach key [lsort [dict keys $areas]] {
  set count [dict get $shares $key]
  if {$count == 0} {
    continue
  }
  set pieces [lsort -integer -index 0 [dict get $areas $key]]
  lassign [dict get $outline $key] left bottom right top
  set width [expr {double($right - $left)}]
  set height [expr {double($top - $bottom)}]
  set columns [expr {max(1, min($count, round(sqrt($count * $width / $height))))}]
  set lines [expr {int(ceil(double($count) / $columns))}]
  set targets {}
  for {set line 0} {$line < $lines} {incr line} {
    set in_line [expr {$count / $lines + ($line < $count % $lines ? 1 : 0)}]
    for {set column 0} {$column < $in_line} {incr column} {
      lappend targets [list [expr {$left + ($column + 0.5) * $width / $in_line}] \
                            [expr {$bottom + ($line + 0.5) * $height / $lines}]]
    }
  }

  foreach target $targets {
    lassign $target target_x target_y
    set spot [find_spot $pieces $spare_group_rows $group_width $site_width $row_height \
      [expr {round($target_x)}] [expr {round($target_y)}]]
    if {$spot eq ""} {
      error "no room for a spare group in [dict get $names $key]"
    }
    lassign $spot index x
    set prefix [format "spare_%02d" $group]
    set tie_nets [dict create]
    set group_insts {}
    foreach level {low high} {
      dict set tie_nets $level [odb::dbNet_create $block ${prefix}_tie_$level]
    }

    # each row of the group takes its row's orientation, so that the cells' rails meet the grid's
    for {set line 0} {$line < $spare_group_rows} {incr line} {
      lassign [lindex $pieces [expr {$index + $line}]] y orient
      set cell_x $x
      foreach cell [lsort -index 0 [lindex $group_rows $line]] {
        lassign $cell role master cell_width
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        lappend group_insts $inst
        incr cell_x $cell_width
        dict incr by_master [$master getName]
        if {$role eq "tielo"} {
          [$inst findITerm L] connect [dict get $tie_nets low]
          continue
        } elseif {$role eq "tiehi"} {
          [$inst findITerm H] connect [dict get $tie_nets high]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $tie_nets [dict get $tie_of $role]]
          }
        }
      }
      set pieces [take_span $pieces [expr {$index + $line}] $x $group_width]
    }

    # repair and the tree builder leave the group and its ties alone
    foreach item [concat $group_insts [dict values $tie_nets]] {
      $item setDoNotTouch 1
    }
    dict lappend placed_by_area [dict get $names $key] \
      [format "%s (%.3f %.3f)" $prefix [expr {double($x) / $dbu}] \
        [expr {double([lindex $pieces $index 0]) / $dbu}]]
    incr group
  }
}
global_connect

# summary
puts "spare groups: $group, [llength $cells] cells each, [format %.3f [expr {double($group_width) / $dbu}]] um wide over $spare_group_rows rows"
dict for {name placed} $placed_by_area {
  puts "  $name: [llength $placed] groups"
  foreach item $placed {
    puts "    $item"
  }
}
puts "spare cells by master:"
foreach master_name [lsort [dict keys $by_master]] {
  puts [format "  %-24s %4d" $master_name [dict get $by_master $master_name]]
}

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
