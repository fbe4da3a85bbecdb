source [file join [file dirname [info script]] .. cna_top capture.sdc]
