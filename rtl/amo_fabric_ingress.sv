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
  input  logic [3:0]   shift,
  input  logic [7:0]   slice_enable,

  input  logic [1:0]   new_ahead,
  input  logic         other_pop,
  input  logic         head_pop,

  output logic         accept,
  output logic [1:0]   held,
  output logic         head_valid,
  output logic [7:0]   head_target,
  output logic [1:0]   head_ahead,
  output logic [2:0]   head_slice,
  output logic [1:0]   head_pchan,
  output logic         head_disabled,
  output logic [3:0]   head_op,
  output logic [1:0]   head_size,
  output logic         head_wide,
  output logic [35:0]  head_addr,
  output logic [9:0]   head_tag,
  output logic [255:0] head_data,
  output logic         second_valid,
  output logic [2:0]   second_slice
);

  localparam int ENTRY_BITS = 323;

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
  logic [7:0]            head_entry_target;

  assign port_entry = {port_target, port_disabled, port_channel, req_op, req_size, req_wide, req_addr, req_tag, req_data};
  assign {head_entry_target, head_disabled, head_slice, head_pchan, head_op, head_size, head_wide, head_addr, head_tag, head_data} = head_entry;
  assign second_slice = second_entry[ENTRY_BITS-10 -: 3];
  assign head_target  = head_valid ? head_entry_target : 8'd0;

  assign accept = req_valid && req_ready;

  // entry moves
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
      req_ready    <= accept_enable_next && !second_valid_next;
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
  logic [1:0] second_ahead;
  logic [1:0] head_ahead_aged;
  logic [1:0] second_ahead_aged;

  assign head_ahead_aged   = (other_pop && head_ahead != 2'd0) ? head_ahead - 2'd1 : head_ahead;
  assign second_ahead_aged = (other_pop && second_ahead != 2'd0) ? second_ahead - 2'd1 : second_ahead;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_ahead   <= 2'd0;
      second_ahead <= 2'd0;
    end else begin
      if (!head_load) begin
        head_ahead <= head_ahead_aged;
      end else if (second_valid) begin
        head_ahead <= second_ahead_aged;
      end else begin
        head_ahead <= new_ahead;
      end

      if (second_valid) begin
        second_ahead <= second_ahead_aged;
      end else begin
        second_ahead <= new_ahead;
      end
    end
  end

  assign held = 2'(head_valid) + 2'(second_valid);

endmodule
