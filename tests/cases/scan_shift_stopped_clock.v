module scan_case (core_clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input core_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire q00, q01, q01_buffered, q02;
 wire q10, q11, q12, gated_clk, zero;
 wire q20, q21, q21_inverted, q22;
 wire q30, q31;

 SDFHx1_ASAP7_75t_L f00 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
 SDFHx1_ASAP7_75t_L f01 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(q00), .QN(q01));
 BUFx2_ASAP7_75t_R b01 (.A(q01), .Y(q01_buffered));
 SDFHx1_ASAP7_75t_L f02 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(q01_buffered), .QN(q02));
 assign scan_out[0] = q02;

 TIELOx1_ASAP7_75t_L t10 (.L(zero));
 ICGx1_ASAP7_75t_R g10 (.CLK(core_clk), .ENA(zero), .SE(zero), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L f10 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
 SDFHx1_ASAP7_75t_L f11 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(q10), .QN(q11));
 SDFHx1_ASAP7_75t_L f12 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(q11), .QN(q12));
 assign scan_out[1] = q12;

 SDFHx1_ASAP7_75t_SL f20 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(q20));
 SDFHx1_ASAP7_75t_SL f21 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(q20), .QN(q21));
 INVx1_ASAP7_75t_R i21 (.A(q21), .Y(q21_inverted));
 SDFHx1_ASAP7_75t_SL f22 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(q21_inverted), .QN(q22));
 assign scan_out[2] = q22;

 SDFHx1_ASAP7_75t_L f30 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(q30));
 SDFHx1_ASAP7_75t_L f31 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(q30), .QN(q31));
 TIELOx1_ASAP7_75t_L t30 (.L(scan_out[3]));
endmodule
