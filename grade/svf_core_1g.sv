// core_clk of the BIST replay at the grade's 1.000 ns
module svf_core_1g;
  initial svf_tb.core_period = 1.0;
endmodule
