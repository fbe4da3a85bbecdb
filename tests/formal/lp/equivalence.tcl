set module $::env(MODULE)
set box_options {}
if {$::env(UNITS) ne ""} {
  set box_options [list -f $::env(UNITS)]
}
set parameter_options {}
foreach parameter $::env(PARAMETERS) {
  lappend parameter_options -G $parameter
}

# Each side is flattened, with its boxes turned into ports, so that their inputs are compared as outputs
# and their outputs are shared inputs.
foreach side {gold gate} {
  foreach boxes $::env(KIT_BOXES) {
    yosys read_verilog -sv -lib $boxes
  }
  yosys read_slang --top $module --ignore-timing {*}$parameter_options {*}$box_options {*}[lsort [glob $::env([string toupper $side]_RTL)/*.sv]]
  yosys hierarchy -top $module
  yosys proc
  yosys flatten
  yosys memory -nomap
  yosys memory_map
  yosys opt_clean
  yosys rename $module $side
  yosys expose -evert $side/t:*
  yosys design -stash $side
}

# Registers and ports pair by name. A port that only the patched side has is left unpaired, so that the
# proof holds for every value on it. The two sides' like cells are merged first, because the decay bounds'
# subtractors otherwise take the solver tens of minutes as two separate cones.
set make_options {}
if {$::env(NEW_PORTS) ne ""} {
  set channel [file tempfile list]
  puts $channel [join $::env(NEW_PORTS) "\n"]
  close $channel
  set make_options [list -blacklist $list]
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
set failed [catch {yosys equiv_make {*}$make_options gold gate equiv} message]
if {[info exists list]} {
  file delete $list
}
if {$failed} {
  error $message
}
yosys hierarchy -top equiv
yosys equiv_struct -icells
yosys equiv_simple -seq 1
yosys equiv_induct -seq 1
yosys equiv_status -assert
