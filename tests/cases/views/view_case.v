module view_case (clk,
    d,
    q);
 input clk;
 input [1:0] d;
 output q;

 wire net1;

 AND2x2_ASAP7_75t_R gate (.A(d[0]), .B(d[1]), .Y(net1));
 DFFHQNx1_ASAP7_75t_R flop (.CLK(clk), .D(net1), .QN(q));
endmodule
