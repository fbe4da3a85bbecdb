source [file join [file dirname [info script]] .. cna_top flow.sdc]
source [file join [file dirname [info script]] chain_heads.sdc]

# The ECO's new registers open the top's eight chains, between each chain's input gate at its port and
# the chain's first flop. That wire shifts at the tester's clock, as the scan_in port ahead of it does, so
# it takes no setup check at the core clock; the shift mode times it at sign-off, and hold stays here.
set_false_path -setup -to $chain_head_inputs
