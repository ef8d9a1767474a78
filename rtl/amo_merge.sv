module amo_merge (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         slice_rsp_valid  [8],
  output logic         slice_rsp_ready  [8],
  input  logic [10:0]  slice_rsp_tag    [8],
  input  logic [1:0]   slice_rsp_status [8],
  input  logic [255:0] slice_rsp_data   [8],

  input  logic         disabled_take [2],
  input  logic [9:0]   disabled_tag  [2],
  output logic         disabled_free [2],

  output logic         rsp_valid  [2],
  input  logic         rsp_ready  [2],
  output logic [9:0]   rsp_tag    [2],
  output logic [1:0]   rsp_status [2],
  output logic [255:0] rsp_data   [2],

  output logic         responses_empty
);

  localparam int ENTRY_BITS = 268;
  localparam logic [1:0] RSP_DISABLED = 2'd2;

  // response register per slice
  // each register has a skid entry, so the ready to the slice comes straight
  // from a flop of its own. a ready from the arbiter would cross the hub twice.
  logic [7:0]            slice_held;
  logic [7:0]            slice_port;
  logic [ENTRY_BITS-1:0] slice_entry [8];
  logic [8:0]            grant [2];

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic                  held;
    logic                  skid_held;
    logic                  skid_held_next;
    logic                  ready;
    logic                  granted;
    logic                  load;
    logic                  front_load;
    logic                  port;
    logic                  skid_port;
    logic [ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0] skid_entry;
    logic [ENTRY_BITS-1:0] rsp_entry;

    assign granted        = grant[0][slice] || grant[1][slice];
    assign load           = slice_rsp_valid[slice] && slice_rsp_ready[slice];
    assign front_load     = !held || granted;
    assign skid_held_next = held && !granted && (skid_held || load);
    assign rsp_entry      = {slice_rsp_tag[slice][9:0], slice_rsp_status[slice], slice_rsp_data[slice]};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held      <= 1'b0;
        skid_held <= 1'b0;
        ready     <= 1'b1;
      end else begin
        held      <= front_load ? (skid_held || load) : 1'b1;
        skid_held <= skid_held_next;
        ready     <= !skid_held_next;
      end
    end

    logic entry_clk;
    logic skid_clk;

    amo_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (front_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    amo_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge entry_clk) begin
      port  <= skid_held ? skid_port : slice_rsp_tag[slice][10];
      entry <= skid_held ? skid_entry : rsp_entry;
    end

    always_ff @(posedge skid_clk) begin
      skid_port  <= slice_rsp_tag[slice][10];
      skid_entry <= rsp_entry;
    end

    assign slice_rsp_ready[slice] = ready;
    assign slice_held[slice]      = held;
    assign slice_port[slice]      = port;
    assign slice_entry[slice]     = entry;
  end

  // hub answers for disabled slices
  logic       disabled_held [2];
  logic [9:0] disabled_entry_tag [2];

  for (genvar port = 0; port < 2; port++) begin : g_disabled
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        disabled_held[port] <= 1'b0;
      end else begin
        disabled_held[port] <= disabled_take[port] || (disabled_held[port] && !grant[port][8]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (disabled_take[port]) begin
        disabled_entry_tag[port] <= disabled_tag[port];
      end
    end

    assign disabled_free[port] = !disabled_held[port];
  end

  // per port arbiter and output
  logic skid_held [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [8:0] request;
    logic [8:0] above_last;
    logic [8:0] masked;
    logic [8:0] pick;
    logic       push;

    assign request = {disabled_held[port], slice_held & (port == 0 ? ~slice_port : slice_port)};
    assign masked  = request & above_last;
    assign pick    = (masked != 9'd0) ? (masked & (~masked + 9'd1)) : (request & (~request + 9'd1));
    assign grant[port] = skid_held[port] ? 9'd0 : pick;
    assign push    = grant[port] != 9'd0;

    // round robin from the last grant
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        above_last <= '1;
      end else if (push) begin
        above_last <= ~(grant[port] | (grant[port] - 9'd1));
      end
    end

    logic [ENTRY_BITS-1:0] push_entry;

    always_comb begin
      push_entry = grant[port][8] ? {disabled_entry_tag[port], RSP_DISABLED, 256'd0} : '0;
      for (int slice = 0; slice < 8; slice++) begin
        push_entry |= grant[port][slice] ? slice_entry[slice] : '0;
      end
    end

    // output register with skid
    logic out_load;
    logic out_valid_next;
    logic skid_held_next;

    assign out_load       = !rsp_valid[port] || rsp_ready[port];
    assign out_valid_next = out_load ? (skid_held[port] || push) : 1'b1;
    assign skid_held_next = rsp_valid[port] && !rsp_ready[port] && (skid_held[port] || push);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        rsp_valid[port] <= 1'b0;
        skid_held[port] <= 1'b0;
      end else begin
        rsp_valid[port] <= out_valid_next;
        skid_held[port] <= skid_held_next;
      end
    end

    logic out_clk;
    logic skid_clk;
    logic [ENTRY_BITS-1:0] out_entry;
    logic [ENTRY_BITS-1:0] skid_entry;

    amo_clock_gate u_out_gate (
      .clk         (core_clk),
      .enable      (out_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    amo_clock_gate u_skid_gate (
      .clk         (core_clk),
      .enable      (push || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk) begin
      out_entry <= skid_held[port] ? skid_entry : push_entry;
    end

    always_ff @(posedge skid_clk) begin
      skid_entry <= push_entry;
    end

    assign {rsp_tag[port], rsp_status[port], rsp_data[port]} = out_entry;
  end

  assign responses_empty = slice_held == 8'd0 && !disabled_held[0] && !disabled_held[1]
                        && !rsp_valid[0] && !rsp_valid[1] && !skid_held[0] && !skid_held[1];

endmodule
