set platform_dir $::env(PLATFORM_DIR)
set design       $::env(DESIGN)
set out_dir      $::env(OUT_DIR)
set stage        $::env(STAGE)

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] $design.tcl]
# a speed grade's own settings, each over the level's
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings $::env(FLOW_SETTINGS) {
    source $settings
  }
}
set setup_repair_options {}
if {[info exists setup_margin]} {
  set setup_repair_options [list -setup_margin $setup_margin]
}

# libraries at the slow corner, and from the tree on at the fast one too, for hold
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# design
if {$::env(IN_DB) eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $out_dir/synth.v
  link_design $design
} else {
  read_db $::env(IN_DB)
}

# timing; the block's views leave the drivers at its ports to the level above, and the
# scan swap reads no constraints, because it replaces instances that they name
if {$stage eq "abstract"} {
  proc set_driving_cell {args} {}
}
# port budgets count from the tree's mean arrival once it is built
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
if {$stage ne "scan_swap"} {
  read_sdc $::env(SDC)
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)

# a level's own settings of the place-and-route tool, which the design holds from here on
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
}
