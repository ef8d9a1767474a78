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
  localparam int SLOT_BITS = 267;
  localparam int PORT_BITS = SLOT_BITS + 1;
  localparam logic [1:0] RSP_DISABLED = 2'd2;

  // selects of each fabric port, registered
  logic [7:0] pop_reserved [2];
  logic [7:0] pop_shared   [2];
  logic       pop_disabled [2];

  // the same selects one cycle ahead
  logic [7:0] select_reserved [2];
  logic [7:0] select_shared   [2];
  logic       slot_chosen     [2];

  // slot state seen by the arbiters
  logic [7:0]           reserved_held  [2];
  logic [7:0]           shared_held    [2];
  logic [7:0]           request        [2];
  logic [7:0]           head_shared    [2];
  logic [SLOT_BITS-1:0] reserved_entry [2][8];
  logic [SLOT_BITS-1:0] shared_entry   [8];

  // response slots per slice
  // slot p is reserved for fabric port p (tag bit 10), and a response goes to
  // the shared slot only while its own slot stays full
  for (genvar slice = 0; slice < 8; slice++) begin : g_slot
    logic [SLOT_BITS-1:0] in_entry;
    logic [1:0]           take;
    logic [1:0]           reserved_free;
    logic [1:0]           reserved_write;
    logic [1:0]           reserved_left;
    logic [1:0]           reserved_next;
    logic [1:0]           shared_mine;
    logic [1:0]           ready_next;
    logic [1:0]           reserved_full;
    logic                 shared_full;
    logic                 shared_port;
    logic                 shared_older;
    logic                 shared_pop;
    logic                 shared_write;
    logic                 shared_left;
    logic                 shared_next;
    logic                 shared_clk;
    logic [SLOT_BITS-1:0] shared_data;

    assign in_entry = {slice_rsp_tag[slice][9:0], slice_rsp_illegal[slice], slice_rsp_data[slice]};

    assign shared_pop   = pop_shared[0][slice] || pop_shared[1][slice];
    assign shared_left  = shared_full && !shared_pop;
    assign shared_write = (take[0] && !reserved_free[0]) || (take[1] && !reserved_free[1]);
    assign shared_next  = shared_write || shared_left;

    for (genvar port = 0; port < 2; port++) begin : g_port
      logic                 reserved_clk;
      logic [SLOT_BITS-1:0] reserved_data;

      assign take[port]           = slice_rsp_valid[slice] && slice_rsp_tag[slice][10] == 1'(port) && slice_rsp_ready[slice][port];
      assign reserved_free[port]  = !reserved_full[port] || pop_reserved[port][slice];
      assign reserved_write[port] = take[port] && reserved_free[port];
      assign reserved_left[port]  = reserved_full[port] && !pop_reserved[port][slice];
      assign reserved_next[port]  = reserved_write[port] || reserved_left[port];

      // requests for the next select, without the slots that this one empties
      assign shared_mine[port]        = shared_left && shared_port == 1'(port);
      assign request[port][slice]     = reserved_left[port] || shared_mine[port];
      assign head_shared[port][slice] = shared_mine[port] && (shared_older || !reserved_left[port]);

      assign ready_next[port] = !reserved_next[port] || select_reserved[port][slice]
                             || !shared_next || select_shared[0][slice] || select_shared[1][slice];

      assign reserved_held[port][slice] = reserved_full[port];

      amo_clock_gate u_reserved_gate (
        .clk         (core_clk),
        .enable      (reserved_write[port] || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (reserved_clk)
      );

      always_ff @(posedge reserved_clk) begin
        reserved_data <= in_entry;
      end

      assign reserved_entry[port][slice] = reserved_data;
    end

    assign shared_held[0][slice] = shared_full && !shared_port;
    assign shared_held[1][slice] = shared_full && shared_port;

    // the ready bits look one cycle ahead, so they come from flops and still
    // let one port send every cycle, into its own and the shared slot in turn.
    // shared_older is set while the shared slot holds the older response of
    // its port.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        reserved_full          <= 2'b00;
        shared_full            <= 1'b0;
        shared_port            <= 1'b0;
        shared_older           <= 1'b0;
        slice_rsp_ready[slice] <= 2'b11;
      end else begin
        reserved_full          <= reserved_next;
        shared_full            <= shared_next;
        slice_rsp_ready[slice] <= ready_next;
        if (shared_write) begin
          shared_port  <= take[1];
          shared_older <= 1'b0;
        end else if (reserved_write[shared_port]) begin
          shared_older <= 1'b1;
        end
      end
    end

    amo_clock_gate u_shared_gate (
      .clk         (core_clk),
      .enable      (shared_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (shared_clk)
    );

    always_ff @(posedge shared_clk) begin
      shared_data <= in_entry;
    end

    assign shared_entry[slice] = shared_data;
  end

  // hub answers for disabled slices
  logic       disabled_held      [2];
  logic       disabled_held_next [2];
  logic [9:0] disabled_entry_tag [2];

  for (genvar port = 0; port < 2; port++) begin : g_disabled
    assign disabled_held_next[port] = disabled_take[port] || (disabled_held[port] && !pop_disabled[port]);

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

  // arbiter per port over the slices and the hub's own answers
  // the select is chosen a cycle ahead from slot flops and the slots that the
  // present select empties, so no path runs from a slice's rsp_valid into it
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [8:0] candidates;
    logic [8:0] above_last;
    logic [8:0] masked;
    logic [8:0] pick;
    logic [8:0] grant;
    logic       buffer_ready_next;
    logic       push;

    assign candidates = {disabled_held_next[port], request[port]};
    assign masked     = candidates & above_last;
    assign pick       = (masked != 9'd0) ? (masked & (~masked + 9'd1)) : (candidates & (~candidates + 9'd1));
    assign grant      = buffer_ready_next ? pick : 9'd0;

    assign select_reserved[port] = grant[7:0] & ~head_shared[port];
    assign select_shared[port]   = grant[7:0] & head_shared[port];
    assign slot_chosen[port]     = buffer_ready_next && pick[7:0] != 8'd0;

    // round robin from the last grant
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        pop_reserved[port] <= 8'd0;
        pop_shared[port]   <= 8'd0;
        pop_disabled[port] <= 1'b0;
        above_last         <= '1;
      end else begin
        pop_reserved[port] <= select_reserved[port];
        pop_shared[port]   <= select_shared[port];
        pop_disabled[port] <= grant[8];
        if (grant != 9'd0) begin
          above_last <= ~(grant | (grant - 9'd1));
        end
      end
    end

    assign push = pop_reserved[port] != 8'd0 || pop_shared[port] != 8'd0 || pop_disabled[port];

    logic [PORT_BITS-1:0] push_entry;

    always_comb begin
      push_entry = pop_disabled[port] ? {disabled_entry_tag[port], RSP_DISABLED, 256'd0} : '0;
      for (int slice = 0; slice < 8; slice++) begin
        push_entry |= pop_reserved[port][slice]
                    ? {reserved_entry[port][slice][SLOT_BITS-1 -: 10], 1'b0, reserved_entry[port][slice][256:0]} : '0;
        push_entry |= pop_shared[port][slice]
                    ? {shared_entry[slice][SLOT_BITS-1 -: 10], 1'b0, shared_entry[slice][256:0]} : '0;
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
  // a port takes no request while 8 of its responses wait in the slots. at
  // two requests a cycle each port returns exactly what it takes, so a
  // backlog that a response stall leaves would otherwise stay, spill into the
  // slices' shared response places and cost the other port its accepts. the
  // slots of the present and the next select are not counted, because every
  // response spends two cycles in its slot even at full rate.
  for (genvar port = 0; port < 2; port++) begin : g_backlog
    logic [4:0] waiting;
    logic       eight_waiting;
    logic       nine_waiting;

    always_comb begin
      waiting = '0;
      for (int slice = 0; slice < 8; slice++) begin
        waiting += 5'(reserved_held[port][slice] && !pop_reserved[port][slice])
                 + 5'(shared_held[port][slice] && !pop_shared[port][slice]);
      end
    end

    // the output buffer's ready arrives late from the fabric port, so it
    // only chooses between two compares made from flops
    assign eight_waiting = waiting >= 5'd8;
    assign nine_waiting  = waiting >= 5'd9;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        backlog_full[port] <= 1'b0;
      end else begin
        backlog_full[port] <= slot_chosen[port] ? nine_waiting : eight_waiting;
      end
    end
  end

  assign responses_empty = reserved_held[0] == 8'd0 && reserved_held[1] == 8'd0
                        && shared_held[0] == 8'd0 && shared_held[1] == 8'd0
                        && !disabled_held[0] && !disabled_held[1]
                        && !rsp_valid[0] && !rsp_valid[1];

endmodule
