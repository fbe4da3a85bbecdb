instance	cell	inputs	output	reason
spare_20_nand2	NAND2x1_ASAP7_75t_R	A=_04035_ B=_04036_	Y=eco_tap_state_0_or_1	the TAP's reset mend, in group 20 beside the TAP's registers: state bit 0 or bit 1, from the inverted outputs of state_q[0] and state_q[1]
spare_20_nor2	NOR2x1_ASAP7_75t_R	A=eco_tap_state_0_or_1 B=_15104_	Y=eco_tap_low_zero_tms	state bits 1 and 0 low with tms high: the NOR with _15104_, the inverted tms that the state logic has on M1 to M4 (its own tms net, net164, reaches M7)
spare_20_mux2	AO22x1_ASAP7_75t_R	A1=_04038_ A2=_14868_	Y=eco_tap_state_3_low_2_high	the AO22 as an AND2, its second product left on the group's tie-low: state bit 3 low (state_q[3] QN) and bit 2 high (_14868_, whose wires lie on M1 and M2)
spare_20_aoi22	AOI22x1_ASAP7_75t_R	A1=eco_tap_low_zero_tms A2=eco_tap_state_3_low_2_high B1=_15103_ B2=_15105_	Y=eco_tap_ir_hold	the instruction's hold term: neither Select-IR-Scan (0x4) with tms high, the edge that enters Test-Logic-Reset, nor Update-IR or Test-Logic-Reset (state bits 3, 2 and 0, from _15103_ and _15105_), which _15124_ gave without the first
_24802_	AO32x1_ASAP7_75t_R	A1=eco_tap_ir_hold	-	ir_q[0] holds only under the new hold term, so it takes IDCODE's 1 at the edge that enters Test-Logic-Reset
_24805_	AO32x1_ASAP7_75t_R	A1=eco_tap_ir_hold	-	ir_q[1] takes IDCODE's 0 at that edge, as bit 0
_24807_	AO32x1_ASAP7_75t_R	A1=eco_tap_ir_hold	-	ir_q[2], as bit 1
_24809_	AO32x1_ASAP7_75t_R	A1=eco_tap_ir_hold	-	ir_q[3], as bit 1
_24811_	AO32x1_ASAP7_75t_R	A1=eco_tap_ir_hold	-	ir_q[4], as bit 1
_25149_	OA332x1_ASAP7_75t_R	B2=eco_tap_ir_hold B3=_15125_	-	request_q clears at that edge too: its hold term was Update-DR, not Test-Logic-Reset (_15124_ or state bit 1 inverted), and is now Update-DR, the new hold term or Update-IR (_15125_), which the new term leaves out
