module amo_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // the raw reset only drives the first stage's data input, so assertion and
  // release are both synchronous and no flop needs an asynchronous reset.
  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta   <= rst_in_n;
    stable <= meta;
  end

  // test bypass
  // The mux is built from kept cells, so that synthesis cannot merge it into
  // the enables behind it. Merged, it kept a redundant term of rst_in_n that
  // the test_mode = 0 case analysis does not block.
  logic test_mode_n;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_bypass_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stable),
    .Y  (rst_out_n)
  );

endmodule
