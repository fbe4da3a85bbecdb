source [file join [file dirname [info script]] setup.tcl]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE {*}[expr {$pdn_pin_layer eq "" ? "" : "-pins $pdn_pin_layer"}]
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $pdn_straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach {lower upper cut_pitch} $pdn_connects {
  add_pdn_connect -grid core -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? "" : "-cut_pitch $cut_pitch"}]
}

# macros, joined from the straps above their supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
foreach {lower upper cut_pitch} $pdn_macro_connects {
  add_pdn_connect -grid macros -layers [list $lower $upper] {*}[expr {$cut_pitch eq "" ? "" : "-cut_pitch $cut_pitch"}]
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
