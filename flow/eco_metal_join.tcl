# the start's cells and wires with the touched nets' new wires, read back from the joined DEF
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IN_DEF)
set faults [check_wiring]
if {$faults != 0} {
  error "the joined wiring has $faults faults"
}
write_db $::env(OUT_DIR)/$::env(STAGE).odb
