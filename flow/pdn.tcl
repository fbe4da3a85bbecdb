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
foreach {lower upper options} $pdn_macro_connects {
  add_pdn_connect -grid macros -layers [list $lower $upper] {*}$options
}

pdngen

# pads of generated vias cut down to a set height on their lower layer, keeping the cut centred
if {[info exists pdn_via_pad]} {
  lassign $pdn_via_pad pad_layer pad_height
  set pad_dbu [ord::microns_to_dbu $pad_height]
  foreach via [[ord::get_db_block] getVias] {
    if {[$via getViaGenerateRule] eq "NULL"} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne $pad_layer} {
      continue
    }
    set cut_span [expr {[$params getNumCutRows] * [$params getYCutSize] \
                        + ([$params getNumCutRows] - 1) * [$params getYCutSpacing]}]
    set enclosure [expr {($pad_dbu - $cut_span) / 2}]
    if {$enclosure >= 0 && $enclosure < [$params getYBottomEnclosure]} {
      $params setYBottomEnclosure $enclosure
      $via setViaParams $params
      puts "via [$via getName]: $pad_layer pad [expr {$cut_span + 2 * $enclosure}] dbu tall"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
