*u_tap*.mask_q*	TAP BIST mask, falling-edge update stage, cleared in Test-Logic-Reset while trst_n holds the TAP there
