pin	net	new_net	reason
_081956_/A	_045433_	eco_pairs_open	client link ready: the BIST hold waits for a due second beat
_081956_/B	net7065	eco_pairs_enable	client link ready: the stream enable waits for a due second beat
_053501_/A	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068315_/B1	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068315_/B2	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068372_/C	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068476_/A1	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068476_/A2	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068478_/D	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_081975_/A2	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_081985_/A	_007721_	eco_pairs_start_seen_n	BIST sequencer: a cleared start is seen in the drain only once it is complete
_068330_/A	_031805_	eco_pairs_settled	BIST drain: settled idle a cycle late
_068335_/E	_031805_	eco_pairs_settled	BIST drain: settled idle a cycle late
u_exchange_pipe.freed_slot[1]$_DFF_P_/SI	_005423_	eco_pairs_due_n	chain 6 passes through second_due_q
u_mbist.done[11]$_SDFFE_PP0P_/SI	_005409_	eco_pairs_settled_n	chain 5 passes through settled_q
spare_g26_xor2/B	_032086_	spare_g26_lo	IDCODE bit 28 back to 1 (version 3)
spare_g74_xor2/B	eco_ring_register_0	spare_g74_lo	ID bit 0 back to 1 (revision 0x03)
