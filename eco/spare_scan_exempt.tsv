spare_g*	spare flip-flop of a metal-only fix group, clock and inputs tied low and output unloaded until a fix stitches it
