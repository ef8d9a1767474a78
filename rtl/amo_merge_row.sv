module amo_merge_row #(
  parameter int SLICES     = 3,
  parameter int ENTRY_BITS = 267
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [SLICES-1:0]     slice_held  [2],
  input  logic [ENTRY_BITS-1:0] slice_entry [2][SLICES],
  output logic [SLICES-1:0]     slice_pop   [2],

  output logic                  row_valid      [2],
  output logic                  row_valid_next [2],
  input  logic                  row_pop        [2],
  output logic [ENTRY_BITS-1:0] row_entry      [2]
);

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [SLICES-1:0] request;
    logic [SLICES-1:0] above_last;
    logic [SLICES-1:0] masked;
    logic [SLICES-1:0] pick;
    logic [SLICES-1:0] grant;
    logic              buffer_ready;
    logic              push;

    assign request     = slice_held[port];
    assign masked      = request & above_last;
    assign pick        = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));
    assign grant       = buffer_ready ? pick : '0;
    assign push        = grant != '0;

    // round robin from the last grant
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        above_last <= '1;
      end else if (push) begin
        above_last <= ~(grant | (grant - 1'b1));
      end
    end

    logic [ENTRY_BITS-1:0] push_entry;

    always_comb begin
      push_entry = '0;
      for (int member = 0; member < SLICES; member++) begin
        push_entry |= grant[member] ? slice_entry[port][member] : '0;
      end
    end

    /* verilator lint_off PINCONNECTEMPTY */
    amo_response_buffer #(
      .WIDTH (ENTRY_BITS)
    ) u_buffer (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (push),
      .in_ready       (buffer_ready),
      .in_entry       (push_entry),
      .out_valid      (row_valid[port]),
      .out_pop        (row_pop[port]),
      .out_entry      (row_entry[port]),
      .out_valid_next (row_valid_next[port]),
      .in_ready_next  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign slice_pop[port] = grant;
  end

endmodule
