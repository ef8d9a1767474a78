module amo_fabric_ingress (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_op,
  input  logic [1:0]   req_size,
  input  logic         req_wide,
  input  logic [35:0]  req_addr,
  input  logic [9:0]   req_tag,
  input  logic [255:0] req_data,

  input  logic         accept_enable_next,
  input  logic         backlog_full,
  input  logic [3:0]   shift,
  input  logic [7:0]   slice_enable,

  input  logic [1:0]   new_ahead,
  input  logic         other_pop,
  input  logic         head_pop,

  output logic         accept,
  output logic [1:0]   held,
  output logic         head_valid,
  output logic [7:0]   head_target,
  output logic [5:0]   row_ahead,
  output logic [1:0]   head_pchan,
  output logic         head_disabled,
  output logic [3:0]   head_op,
  output logic [1:0]   head_size,
  output logic         head_wide,
  output logic [35:0]  head_addr,
  output logic [9:0]   head_tag,
  output logic [255:0] head_data,
  output logic [7:0]   second_target
);

  localparam int ENTRY_BITS = 312;

  // address map
  // decode the slice on the way in to keep the distribution path short. the
  // settings change only while the hub is empty.
  logic [4:0] port_channel;
  logic       port_disabled;
  logic [7:0] port_target;

  assign port_channel  = req_addr[5 + shift +: 5];
  assign port_disabled = !slice_enable[port_channel[4:2]];
  assign port_target   = port_disabled ? 8'd0 : 8'd1 << port_channel[4:2];

  logic [ENTRY_BITS-1:0] port_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ENTRY_BITS-1:0] second_entry;

  assign port_entry = {port_disabled, port_channel[1:0], req_op, req_size, req_wide, req_addr, req_tag, req_data};
  assign {head_disabled, head_pchan, head_op, head_size, head_wide, head_addr, head_tag, head_data} = head_entry;

  assign accept = req_valid && req_ready;

  // entry moves
  logic second_valid;
  logic head_load;
  logic head_valid_next;
  logic second_valid_next;

  assign head_load         = !head_valid || head_pop;
  assign head_valid_next   = head_load ? (second_valid || accept) : 1'b1;
  assign second_valid_next = head_valid && !head_pop && (second_valid || accept);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      req_ready    <= 1'b0;
    end else begin
      head_valid   <= head_valid_next;
      second_valid <= second_valid_next;
      req_ready    <= accept_enable_next && !second_valid_next && !backlog_full;
    end
  end

  // slice targets
  // a target bit is low while its entry is empty, so each bit drives only the
  // queue of its own slice and needs no valid beside it.
  logic [7:0] head_target_next;
  logic [7:0] second_target_next;

  assign head_target_next   = !head_load ? head_target : second_valid ? second_target : accept ? port_target : 8'd0;
  assign second_target_next = !second_valid_next ? 8'd0 : second_valid ? second_target : port_target;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_target   <= 8'd0;
      second_target <= 8'd0;
    end else begin
      head_target   <= head_target_next;
      second_target <= second_target_next;
    end
  end

  // entry data
  logic head_clk;
  logic second_clk;

  amo_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  amo_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= second_valid ? second_entry : port_entry;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= port_entry;
  end

  // arrival order against the other port
  // each entry counts the other port's held requests that arrived before it.
  // the count falls as those leave, so zero marks the older head.
  logic [1:0] head_ahead;
  logic [1:0] second_ahead;
  logic [1:0] head_ahead_aged;
  logic [1:0] second_ahead_aged;
  logic [1:0] head_ahead_next;

  assign head_ahead_aged   = (other_pop && head_ahead != 2'd0) ? head_ahead - 2'd1 : head_ahead;
  assign second_ahead_aged = (other_pop && second_ahead != 2'd0) ? second_ahead - 2'd1 : second_ahead;
  assign head_ahead_next   = !head_load ? head_ahead_aged : second_valid ? second_ahead_aged : new_ahead;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_ahead   <= 2'd0;
      second_ahead <= 2'd0;
    end else begin
      head_ahead <= head_ahead_next;

      if (second_valid) begin
        second_ahead <= second_ahead_aged;
      end else begin
        second_ahead <= new_ahead;
      end
    end
  end

  // copies for the hub sections
  // each row section of the distribution reads its own copy of the order
  // count, so no flop fans out to queues in more than one section and no
  // select path runs along the hub.
  for (genvar row = 0; row < 3; row++) begin : g_row
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        row_ahead[2*row +: 2] <= 2'd0;
      end else begin
        row_ahead[2*row +: 2] <= head_ahead_next;
      end
    end
  end

  assign held = 2'(head_valid) + 2'(second_valid);

endmodule
