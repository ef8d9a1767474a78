module scan_top_case (core_clk, reg_clk, core_rst_n, reg_rst_n, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input reg_clk;
 input core_rst_n;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire core_leaf, reg_leaf, gated_clk, zero;
 wire in0, h0, h1, block_out0, block_out1;
 wire r0, r1;

 BUFx4_ASAP7_75t_R c0 (.A(core_clk), .Y(core_leaf));
 BUFx4_ASAP7_75t_R c1 (.A(reg_clk), .Y(reg_leaf));
 ICGx1_ASAP7_75t_R g1 (.CLK(reg_leaf), .ENA(reg_rst_n), .SE(scan_en), .GCLK(gated_clk));
 TIELOx1_ASAP7_75t_L t0 (.L(zero));

 // the block's scan enable is tied low, so its flops capture and never shift
 BUFx2_ASAP7_75t_R b0 (.A(scan_in[0]), .Y(in0));
 scan_block_case u_block (.core_clk(core_leaf), .rst_n(h1), .scan_en(zero),
    .scan_in({block_out0, in0}), .scan_out({block_out1, block_out0}));
 BUFx2_ASAP7_75t_R b1 (.A(block_out1), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L r00 (.CLK(gated_clk), .D(reg_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(r0));
 SDFHx1_ASAP7_75t_L r01 (.CLK(gated_clk), .D(r0), .SE(scan_en), .SI(r0), .QN(r1));
 assign scan_out[1] = r1;

 SDFHx1_ASAP7_75t_L h00 (.CLK(core_leaf), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(h0));
 SDFHx1_ASAP7_75t_L h01 (.CLK(core_leaf), .D(h0), .SE(scan_en), .SI(h0), .QN(h1));
 assign scan_out[2] = h1;
endmodule
