# Spare cells used by the 2.1 metal change, written by eco/metal_netlist.tcl
instance	cell	kind	cluster	output	net
spare_4_nand2_0	NAND2x1_ASAP7_75t_R	nand2	4	Y	metal_state_both_low
spare_4_nor2_0	NOR2x1_ASAP7_75t_R	nor2	4	Y	metal_data_state_last
spare_4_inv_0	INVx1_ASAP7_75t_R	inv	4	Y	metal_core_reset
spare_4_oai22_0	OAI22x1_ASAP7_75t_R	oai22	4	Y	metal_overflow_clear
spare_4_aoi22_0	AOI22x1_ASAP7_75t_R	aoi22	4	Y	metal_overflow_change
spare_4_inv_1	INVx1_ASAP7_75t_R	inv	4	Y	metal_overflow_same
spare_4_nor2_1	NOR2x1_ASAP7_75t_R	nor2	4	Y	metal_overflow_pulse_next
