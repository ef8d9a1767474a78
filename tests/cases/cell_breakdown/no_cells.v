module hibbing_amo (core_clk, scan_out);
  input core_clk;
  output scan_out;
  wire scan_out;
  assign scan_out = 1'b0;
endmodule
