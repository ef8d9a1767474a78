module amo_merge (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         slice_rsp_valid   [8],
  output logic [1:0]   slice_rsp_ready   [8],
  input  logic [10:0]  slice_rsp_tag     [8],
  input  logic         slice_rsp_illegal [8],
  input  logic [255:0] slice_rsp_data    [8],

  input  logic         disabled_take [2],
  input  logic [9:0]   disabled_tag  [2],
  output logic         disabled_free [2],

  output logic         rsp_valid  [2],
  input  logic         rsp_ready  [2],
  output logic [9:0]   rsp_tag    [2],
  output logic [1:0]   rsp_status [2],
  output logic [255:0] rsp_data   [2],

  output logic         responses_empty,
  output logic         backlog_full [2]
);

  // a slice never answers DISABLED, so its responses carry only the ILLEGAL
  // bit of the status
  localparam int ROW_BITS   = 267;
  localparam int PORT_BITS  = ROW_BITS + 1;
  localparam logic [1:0] RSP_DISABLED = 2'd2;

  // response buffers per slice and fabric port, the port given by tag bit 10
  logic [7:0]          slice_held  [2];
  logic [7:0]          slice_pop   [2];
  logic [ROW_BITS-1:0] slice_entry [2][8];

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    for (genvar port = 0; port < 2; port++) begin : g_port
      /* verilator lint_off PINCONNECTEMPTY */
      amo_response_buffer #(
        .WIDTH (ROW_BITS)
      ) u_buffer (
        .core_clk       (core_clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .in_valid       (slice_rsp_valid[slice] && slice_rsp_tag[slice][10] == 1'(port)),
        .in_ready       (slice_rsp_ready[slice][port]),
        .in_entry       ({slice_rsp_tag[slice][9:0], slice_rsp_illegal[slice], slice_rsp_data[slice]}),
        .out_valid      (slice_held[port][slice]),
        .out_pop        (slice_pop[port][slice]),
        .out_entry      (slice_entry[port][slice]),
        .out_valid_next (),
        .in_ready_next  ()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  // first stage per row
  // rows follow the slice placement, slices r, r+3 and r+6 in row r
  logic                row_valid      [3][2];
  logic                row_valid_next [3][2];
  logic                row_pop        [3][2];
  logic [ROW_BITS-1:0] row_entry      [3][2];

  for (genvar row = 0; row < 3; row++) begin : g_row
    localparam int SLICES = (row + 6 < 8) ? 3 : 2;

    logic [SLICES-1:0]   member_held  [2];
    logic [SLICES-1:0]   member_pop   [2];
    logic [ROW_BITS-1:0] member_entry [2][SLICES];

    for (genvar port = 0; port < 2; port++) begin : g_port
      for (genvar member = 0; member < SLICES; member++) begin : g_member
        assign member_held[port][member]         = slice_held[port][row + 3 * member];
        assign member_entry[port][member]        = slice_entry[port][row + 3 * member];
        assign slice_pop[port][row + 3 * member] = member_pop[port][member];
      end
    end

    amo_merge_row #(
      .SLICES     (SLICES),
      .ENTRY_BITS (ROW_BITS)
    ) u_row (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .slice_held     (member_held),
      .slice_entry    (member_entry),
      .slice_pop      (member_pop),
      .row_valid      (row_valid[row]),
      .row_valid_next (row_valid_next[row]),
      .row_pop        (row_pop[row]),
      .row_entry      (row_entry[row])
    );
  end

  // hub answers for disabled slices
  logic       disabled_held      [2];
  logic       disabled_held_next [2];
  logic [9:0] disabled_entry_tag [2];
  logic [3:0] grant              [2];

  for (genvar port = 0; port < 2; port++) begin : g_disabled
    assign disabled_held_next[port] = disabled_take[port] || (disabled_held[port] && !grant[port][3]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        disabled_held[port] <= 1'b0;
      end else begin
        disabled_held[port] <= disabled_held_next[port];
      end
    end

    always_ff @(posedge core_clk) begin
      if (disabled_take[port]) begin
        disabled_entry_tag[port] <= disabled_tag[port];
      end
    end

    assign disabled_free[port] = !disabled_held[port];
  end

  // final stage per port over the rows and the hub's own answers
  // the grant is a register, chosen one cycle ahead from the valid bits that
  // the rows will hold. a row's pop then starts at a flop, and no path runs
  // from one row section through the arbiter into another.
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [3:0] request_next;
    logic [3:0] above_last;
    logic [3:0] masked;
    logic [3:0] pick;
    logic [3:0] grant_next;
    logic       buffer_ready_next;
    logic       push;

    assign request_next = {disabled_held_next[port], row_valid_next[2][port], row_valid_next[1][port], row_valid_next[0][port]};
    assign masked       = request_next & above_last;
    assign pick         = (masked != 4'd0) ? (masked & (~masked + 4'd1)) : (request_next & (~request_next + 4'd1));
    assign grant_next   = buffer_ready_next ? pick : 4'd0;
    assign push         = grant[port] != 4'd0;

    for (genvar row = 0; row < 3; row++) begin : g_pop
      assign row_pop[row][port] = grant[port][row];
    end

    // round robin from the last grant
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        grant[port] <= 4'd0;
        above_last  <= '1;
      end else begin
        grant[port] <= grant_next;
        if (grant_next != 4'd0) begin
          above_last <= ~(grant_next | (grant_next - 4'd1));
        end
      end
    end

    logic [PORT_BITS-1:0] push_entry;

    always_comb begin
      push_entry = grant[port][3] ? {disabled_entry_tag[port], RSP_DISABLED, 256'd0} : '0;
      for (int row = 0; row < 3; row++) begin
        push_entry |= grant[port][row] ? {row_entry[row][port][ROW_BITS-1 -: 10], 1'b0, row_entry[row][port][256:0]} : '0;
      end
    end

    // output register with skid
    logic [PORT_BITS-1:0] out_entry;

    /* verilator lint_off PINCONNECTEMPTY */
    amo_response_buffer #(
      .WIDTH (PORT_BITS)
    ) u_buffer (
      .core_clk       (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .in_valid       (push),
      .in_ready       (),
      .in_entry       (push_entry),
      .out_valid      (rsp_valid[port]),
      .out_pop        (rsp_valid[port] && rsp_ready[port]),
      .out_entry      (out_entry),
      .out_valid_next (),
      .in_ready_next  (buffer_ready_next)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign {rsp_tag[port], rsp_status[port], rsp_data[port]} = out_entry;
  end

  // backlog per port
  // a port takes no request while 8 of its responses wait in the slice
  // buffers. at two requests a cycle each port returns exactly what it takes,
  // so a backlog that a response stall leaves would otherwise stay, spill into
  // the slices' shared response places and cost the other port its accepts.
  for (genvar port = 0; port < 2; port++) begin : g_backlog
    logic [4:0] waiting;

    always_comb begin
      waiting = '0;
      for (int slice = 0; slice < 8; slice++) begin
        waiting += 5'(slice_held[port][slice]) + 5'(!slice_rsp_ready[slice][port]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        backlog_full[port] <= 1'b0;
      end else begin
        backlog_full[port] <= waiting >= 5'd8;
      end
    end
  end

  assign responses_empty = slice_held[0] == 8'd0 && slice_held[1] == 8'd0
                        && !row_valid[0][0] && !row_valid[0][1]
                        && !row_valid[1][0] && !row_valid[1][1]
                        && !row_valid[2][0] && !row_valid[2][1]
                        && !disabled_held[0] && !disabled_held[1]
                        && !rsp_valid[0] && !rsp_valid[1];

endmodule
