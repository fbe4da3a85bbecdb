source [file join [file dirname [info script]] .. cna_top func.sdc]
source [file join [file dirname [info script]] chain_heads.sdc]

# The ECO's new registers drive each chain's first flop over the wire that the chain's input gate drove,
# which the gate held constant while scan_en is low. scan_en is low in this mode, and a scan flop's next
# state does not depend on its scan input while SE is low (make scan-input-proof), so no path ends there.
# The shift mode times the wire at the tester's clock.
set_false_path -to $chain_head_inputs
