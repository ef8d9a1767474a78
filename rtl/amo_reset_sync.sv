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
  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
