set top $::env(DESIGN)
set out $::env(OUT_DIR)

set_thread_count $::env(THREADS)

foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
read_lef $::env(TECH_LEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# registers must stay as written so that the register-level checks can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
# a level's constraints may source those of another level's folder, such as a speed grade's the release's
set constraints_dir [file dirname [file dirname [file normalize $::env(SDC)]]]
read_sdc -read_dir $::env(SDC_HELPERS) -read_dir $constraints_dir $::env(SDC)

# clock gates on the registers' own enables, for a level that names a gate cell, in the modules that it
# names or everywhere
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $::env(CLOCK_GATE_CELL)
  lassign [split $::env(CLOCK_GATE_BITS) :] least most
  set gated {}
  if {[info exists ::env(CLOCK_GATE_REGISTERS)]} {
    set gated $::env(CLOCK_GATE_REGISTERS)
  }
  set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits $least -max_bits $most {*}[expr {[llength $gated] ? [list $gated] : {}}]
}

synthesize
report_results
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 5 > $out/synth_timing.rpt
write_netlist -flat $out/synth.v
