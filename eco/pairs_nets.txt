_005409_
_005423_
_007721_
_016920_
_031805_
_031806_
_031833_
_032086_
_045433_
clknet_leaf_226_net8689
eco_pairs_due_held
eco_pairs_due_n
eco_pairs_due_next
eco_pairs_enable
eco_pairs_enable_n
eco_pairs_open
eco_pairs_settled
eco_pairs_settled_n
eco_pairs_settled_next
eco_pairs_start
eco_pairs_start_seen_n
eco_pairs_type_first
eco_pairs_type_low
eco_pairs_type_not_first
eco_ring_register_0
net12058
net12106
net3364
net452
net5541
net619
net6654
net6748
net7065
net8204
net8593
spare_g16_lo
spare_g26_lo
spare_g27_lo
spare_g28_lo
spare_g74_lo
