instance	function	reads	drives
spare_g16_nor2	type bits 127 and 125 low	A=net8593 B=net12058	Y=eco_pairs_type_low
spare_g16_nand2	not type 2	A=eco_pairs_type_low B=net12106	Y=eco_pairs_type_not_first
spare_g16_aoi22	type 2 out of reset	A1=eco_pairs_type_not_first A2=eco_pairs_type_not_first B1=net6748 B2=net6748	Y=eco_pairs_type_first
spare_g16_oai22	second beat due out of reset	A1=eco_pairs_due_n A2=net6748 B1=eco_pairs_due_n B2=net6748	Y=eco_pairs_due_held
spare_g16_ao32	next state of second_due_q	A1=net6654 A2=eco_pairs_due_n A3=eco_pairs_type_first B1=net3364 B2=eco_pairs_due_held	Y=eco_pairs_due_next
spare_g27_dff_scan	u_client_link.second_due_q, on chain 6	CLK=clknet_leaf_226_net8689 D=eco_pairs_due_next SE=net452 SI=_005423_	QN=eco_pairs_due_n
spare_g28_ao32	client link open while a second beat is due	A1=eco_pairs_due_next A2=net8204 A3=net8204 B1=_045433_ B2=_045433_	Y=eco_pairs_open
spare_g26_ao32	next state of settled_q	A1=net5541 A2=_016920_ A3=_031805_	Y=eco_pairs_settled_next
spare_g26_dff_scan	u_mbist.settled_q, on chain 5	CLK=clknet_leaf_226_net8689 D=eco_pairs_settled_next SE=net619 SI=_005409_	QN=eco_pairs_settled_n
spare_g26_nor2	settled_q with the count at 0	A=eco_pairs_settled_n B=_031833_	Y=eco_pairs_settled
spare_g26_inv_x1	BIST start as synchronized	A=_007721_	Y=eco_pairs_start
spare_g26_aoi22	BIST start as the sequencer sees it, low	A1=_016920_ A2=_031806_ B1=eco_pairs_start B2=eco_pairs_start	Y=eco_pairs_start_seen_n
spare_g27_aoi22	client link enable or a due second beat, low	A1=eco_pairs_due_next A2=net8204 B1=net7065 B2=net7065	Y=eco_pairs_enable_n
spare_g27_inv_x1	client link enable or a due second beat	A=eco_pairs_enable_n	Y=eco_pairs_enable
