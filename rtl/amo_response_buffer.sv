module amo_response_buffer #(
  parameter int WIDTH = 268
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_entry,

  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_entry,

  output logic             out_valid_next,
  output logic             in_ready_next
);

  // a skid entry takes what arrives while the front entry waits, so in_ready
  // comes straight from a flop and never from the arbiter that pops the front.
  logic skid_held;
  logic skid_held_next;
  logic load;
  logic front_load;

  assign in_ready       = !skid_held;
  assign load           = in_valid && in_ready;
  assign front_load     = !out_valid || out_pop;
  assign skid_held_next = out_valid && !out_pop && (skid_held || load);
  assign out_valid_next = front_load ? (skid_held || load) : 1'b1;
  assign in_ready_next  = !skid_held_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_held <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_held <= skid_held_next;
    end
  end

  // entries
  logic             front_clk;
  logic             skid_clk;
  logic [WIDTH-1:0] skid_entry;

  amo_clock_gate u_front_gate (
    .clk         (core_clk),
    .enable      (front_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  amo_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge front_clk) begin
    out_entry <= skid_held ? skid_entry : in_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry <= in_entry;
  end

endmodule
