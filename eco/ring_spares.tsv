instance	function	reads	drives
spare_g72_xor2	address bit 41 against select bit 1	A=net858 B=eco_ring_select_1	Y=eco_ring_address_41
spare_g73_xor2	address bit 40 against select bit 0	A=net856 B=eco_ring_select_0	Y=eco_ring_address_40
spare_g76_buf_x2	port buffer of select bit 0	A=ring_node_select[0]	Y=eco_ring_select_0
spare_g76_buf_x4	port buffer of select bit 1	A=ring_node_select[1]	Y=eco_ring_select_1
spare_g26_xor2	IDCODE bit 28	A=_032139_ B=_032086_	Y=eco_ring_idcode_28
spare_g25_xor2	IDCODE bit 29	A=_032141_ B=_032086_	Y=eco_ring_idcode_29
spare_g74_inv_x1	register number 0	A=_031064_	Y=eco_ring_register_0
spare_g74_xor2	ID bit 0	A=_031066_ B=eco_ring_register_0	Y=eco_ring_id_0
spare_g75_xor2	ID bit 1	A=_031074_ B=eco_ring_register_0	Y=eco_ring_id_1
