module hibbing_amo (core_clk, core_rst_n, quiet_out);
  input core_clk;
  input core_rst_n;
  output quiet_out;
  DFFHQNx1_ASAP7_75t_L \quiet$_SDFF_PP0_  (
    .CLK(core_clk),
    .D(core_rst_n),
    .QN(quiet_out)
  );
  INVx1_ASAP7_75t_L _000123_ (
    .A(core_rst_n),
