module scan_block_case (core_clk, rst_n, scan_en, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_buffered;
 wire q00, q01, q02;
 wire q10, q11, q11_inverted;

 BUFx4_ASAP7_75t_R c0 (.A(core_clk), .Y(clk_buffered));

 SDFHx1_ASAP7_75t_L f00 (.CLK(clk_buffered), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
 SDFHx1_ASAP7_75t_L f01 (.CLK(clk_buffered), .D(q00), .SE(scan_en), .SI(q00), .QN(q01));
 SDFHx1_ASAP7_75t_L f02 (.CLK(clk_buffered), .D(q01), .SE(scan_en), .SI(q01), .QN(q02));
 BUFx2_ASAP7_75t_R b02 (.A(q02), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L f10 (.CLK(clk_buffered), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
 SDFHx1_ASAP7_75t_L f11 (.CLK(clk_buffered), .D(q10), .SE(scan_en), .SI(q10), .QN(q11));
 INVx1_ASAP7_75t_R i11 (.A(q11), .Y(q11_inverted));
 assign scan_out[1] = q11_inverted;
endmodule
