# Shift runs at the tester's 10 ns clock in both grades, so it is the release's own mode.
source [file join [file dirname [info script]] .. cna_slice shift.sdc]
