source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Synthesis ties the test enable of the clock gates that it adds low. The chains run through the
# registers behind them, so each of these gates takes scan_en and passes the clock while the chains shift.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $enable_net} {
    continue
  }
  set tie [tie_driver $net]
  if {$tie eq ""} {
    error "clock gate [$inst getName] has its test enable on [$net getName], which is neither scan_en nor tied low"
  }
  $test_pin disconnect
  $test_pin connect $enable_net
  if {$tie ni $ties} {
    lappend ties $tie
  }
  incr joined
}

# ties that drive nothing else go
set removed 0
foreach tie $ties {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock gates joined to scan_en: $joined"
puts "tie cells removed: $removed"

write_db $out_dir/$stage.odb
write_def $out_dir/$stage.def
