set clk_period 800
set at_speed 1
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
