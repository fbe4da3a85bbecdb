set clk_period 10000
set at_speed 0
source [file join [file dirname [info script]] clocks.sdc]

source [file join [file dirname [info script]] ports.sdc]
