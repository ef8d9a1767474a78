module amo_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset on the stages. both clocks run through the minimum reset length,
  // so they settle to the other side's reset value.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
