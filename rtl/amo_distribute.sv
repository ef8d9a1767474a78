module amo_distribute (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid    [2],
  input  logic [7:0]   head_target   [2],
  input  logic [5:0]   row_ahead     [2],
  input  logic [1:0]   head_pchan    [2],
  input  logic         head_disabled [2],
  input  logic [3:0]   head_op       [2],
  input  logic [1:0]   head_size     [2],
  input  logic         head_wide     [2],
  input  logic [35:0]  head_addr     [2],
  input  logic [9:0]   head_tag      [2],
  input  logic [255:0] head_data     [2],
  input  logic [7:0]   second_target [2],
  input  logic [1:0]   held          [2],
  input  logic         accept        [2],
  output logic         head_pop      [2],
  output logic [1:0]   new_ahead     [2],

  input  logic         disabled_free [2],
  output logic         disabled_take [2],

  output logic         slice_req_valid [8],
  input  logic         slice_req_ready [8],
  output logic [3:0]   slice_req_op    [8],
  output logic [1:0]   slice_req_size  [8],
  output logic         slice_req_wide  [8],
  output logic [35:0]  slice_req_addr  [8],
  output logic [10:0]  slice_req_tag   [8],
  output logic [1:0]   slice_req_pchan [8],
  output logic [255:0] slice_req_data  [8],

  output logic         queues_empty
);

  localparam int ENTRY_BITS = 312;

  logic [ENTRY_BITS-1:0] port_entry [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign port_entry[port] = {head_op[port], head_size[port], head_wide[port], head_addr[port],
                               1'(port), head_tag[port], head_pchan[port], head_data[port]};

    assign disabled_take[port] = head_valid[port] && head_disabled[port] && disabled_free[port];
  end

  // per slice queues
  // a queue reads its row's copy of the order counts. port 1's valid bit is
  // left out of the port order, because an order only matters where both
  // heads target this slice.
  logic [7:0] enter [2];

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    localparam int ROW = slice % 3;

    logic [1:0] ahead0;
    logic [1:0] ahead1;
    logic       older_port0;
    logic       target0;
    logic       target1;
    logic       younger0;
    logic       younger1;
    logic       blocked0;
    logic       blocked1;

    assign ahead0      = row_ahead[0][2*ROW +: 2];
    assign ahead1      = row_ahead[1][2*ROW +: 2];
    assign older_port0 = ahead0 == 2'd0;
    assign target0     = head_target[0][slice];
    assign target1     = head_target[1][slice];
    assign younger0    = target1 && !older_port0;
    assign younger1    = target0 && older_port0;

    // port order
    // a head may not pass an older request of the other port that waits for
    // the same slice. only the older head may enter together with it.
    assign blocked0 = ahead0 == 2'd2 && second_target[1][slice];
    assign blocked1 = ahead1 == 2'd2 && second_target[0][slice];

    // two-entry queue, the head register drives the slice
    logic head_full;
    logic tail_full;

    assign enter[0][slice] = target0 && !blocked0 && (younger0 ? !head_full : !tail_full);
    assign enter[1][slice] = target1 && !blocked1 && (younger1 ? !head_full : !tail_full);

    logic                  first_port;
    logic                  tail_port;
    logic [ENTRY_BITS-1:0] first_entry;
    logic [ENTRY_BITS-1:0] head_entry;
    logic [ENTRY_BITS-1:0] tail_entry;
    logic                  pop;
    logic [1:0]            count_next;

    // the older head always enters when anything does, so the order follows
    // from the targets alone and the data select skips the queue state.
    assign first_port  = (target0 && target1) ? !older_port0 : !target0;
    assign tail_port   = head_full ? first_port : !first_port;
    assign first_entry = port_entry[first_port];
    assign pop         = head_full && slice_req_ready[slice];

    assign count_next = 2'(head_full) + 2'(tail_full) - 2'(pop) + 2'(enter[0][slice]) + 2'(enter[1][slice]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head_full <= 1'b0;
        tail_full <= 1'b0;
      end else begin
        head_full <= count_next != 2'd0;
        tail_full <= count_next == 2'd2;
      end
    end

    logic head_clk;
    logic tail_clk;

    amo_clock_gate u_head_gate (
      .clk         (core_clk),
      .enable      (!head_full || slice_req_ready[slice] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    amo_clock_gate u_tail_gate (
      .clk         (core_clk),
      .enable      (!tail_full || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry <= tail_full ? tail_entry : first_entry;
    end

    always_ff @(posedge tail_clk) begin
      tail_entry <= port_entry[tail_port];
    end

    assign slice_req_valid[slice] = head_full;
    assign {slice_req_op[slice], slice_req_size[slice], slice_req_wide[slice], slice_req_addr[slice],
            slice_req_tag[slice], slice_req_pchan[slice], slice_req_data[slice]} = head_entry;
  end

  // leaving the ports
  assign head_pop[0] = (|enter[0]) || disabled_take[0];
  assign head_pop[1] = (|enter[1]) || disabled_take[1];

  // port 0 wins a tie, so a same-cycle arrival on port 0 counts as older.
  // the pops arrive late and only select between ready sums.
  logic [1:0] held_accepted;

  assign held_accepted = held[0] + 2'(accept[0]);
  assign new_ahead[0]  = head_pop[1] ? held[1] - 2'd1 : held[1];
  assign new_ahead[1]  = head_pop[0] ? held_accepted - 2'd1 : held_accepted;

  always_comb begin
    queues_empty = 1'b1;
    for (int slice = 0; slice < 8; slice++) begin
      queues_empty &= !slice_req_valid[slice];
    end
  end

endmodule
