module hibbing_amo (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  DFFHQNx1_ASAP7_75t_L r0 (.CLK(core_clk), .D(d), .QN(q));
endmodule
