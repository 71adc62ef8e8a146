pin	net	new_net	reason
_067323_/A	net856	eco_ring_address_40	address bit 40 into the compare
_058919_/B	net858	eco_ring_address_41	address bit 41 into the compare
u_tap.dr_shift_q[28]$_DFFE_PP_/D	_032139_	eco_ring_idcode_28	IDCODE bit 28 through its exclusive-or
u_tap.dr_shift_q[29]$_DFFE_PP_/D	_032141_	eco_ring_idcode_29	IDCODE bit 29 through its exclusive-or
u_register_file.read_data_q[0]$_DFF_P_/D	_031066_	eco_ring_id_0	ID bit 0 through its exclusive-or
u_register_file.read_data_q[1]$_DFF_P_/D	_031074_	eco_ring_id_1	ID bit 1 through its exclusive-or
