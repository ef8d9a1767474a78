module amo_response
  import amo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issued,
  output logic                 issue_room,
  output logic                 illegal_room,
  output logic                 idle,

  input  logic                 exec_valid,
  input  logic [TAG_BITS-1:0]  exec_tag,
  input  logic [DATA_BITS-1:0] old_value,

  input  logic                 illegal_valid,
  input  logic [TAG_BITS-1:0]  illegal_tag,
  output logic                 err_event,

  output logic                 rsp_valid,
  input  logic [1:0]           rsp_ready,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [1:0]           rsp_status,
  output logic [DATA_BITS-1:0] rsp_data
);

  localparam int POINTER_BITS = $clog2(RESPONSE_DEPTH);
  localparam int COUNT_BITS = $clog2(RESPONSE_DEPTH + 1);

  logic [COUNT_BITS-1:0]                     reserved;
  logic [COUNT_BITS-1:0]                     held;
  logic                                      leave;
  logic [RESPONSE_DEPTH-1:0][TAG_BITS-1:0]   entry_tag;
  logic [RESPONSE_DEPTH-1:0]                 entry_illegal;
  logic [RESPONSE_DEPTH-1:0][DATA_BITS-1:0]  entry_data;

  logic                                      respond_valid;
  logic [TAG_BITS-1:0]                       respond_tag;
  logic [DATA_BITS-1:0]                      respond_data;
  logic                                      respond_clk;

  logic [RESPONSE_DEPTH-1:0]                 used;
  logic [RESPONSE_DEPTH-1:0]                 first_free;
  logic [RESPONSE_DEPTH-1:0]                 second_free;
  logic [RESPONSE_DEPTH-1:0]                 respond_write;
  logic [RESPONSE_DEPTH-1:0]                 illegal_write;
  logic [RESPONSE_DEPTH-1:0]                 leave_slot;
  logic [POINTER_BITS-1:0]                   respond_slot;
  logic [POINTER_BITS-1:0]                   illegal_slot;

  logic [COUNT_BITS-1:0]                       order_count [2];
  logic [COUNT_BITS-1:0]                       count_stay  [2];
  logic [COUNT_BITS-1:0]                       count_pop   [2];
  logic [RESPONSE_DEPTH-1:0][POINTER_BITS-1:0] order       [2];
  logic [RESPONSE_DEPTH-1:0][POINTER_BITS-1:0] order_stay  [2];
  logic [RESPONSE_DEPTH-1:0][POINTER_BITS-1:0] order_pop   [2];
  logic                                        present_port;
  logic                                        other_port;
  logic [POINTER_BITS-1:0]                     present_slot;
  logic                                        ready_present;
  logic                                        ready_other;
  logic                                        has_other;
  logic                                        has_stay;
  logic                                        has_pop;
  logic                                        switch_port;

  function automatic logic [POINTER_BITS-1:0] encode(input logic [RESPONSE_DEPTH-1:0] onehot);
    encode = '0;
    for (int k = 0; k < RESPONSE_DEPTH; k++) begin
      encode |= onehot[k] ? POINTER_BITS'(k) : '0;
    end
  endfunction

  // Every operation holds a place from issue to the port, so the pipeline
  // never has to stop. One place is kept back for an illegal request. An
  // operation is counted from the cycle after its issue, when it is in the
  // read stage, to keep the grant off the counter.
  assign other_port = ~present_port;
  assign ready_present = rsp_ready[present_port];
  assign ready_other = rsp_ready[other_port];
  assign leave = rsp_valid & ready_present;
  assign held = reserved + COUNT_BITS'(issued);
  assign issue_room = held <= COUNT_BITS'(RESPONSE_DEPTH - 2);
  assign illegal_room = held <= COUNT_BITS'(RESPONSE_DEPTH - 1);
  assign idle = held == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      err_event <= 1'b0;
    end else begin
      reserved <= held + COUNT_BITS'(illegal_valid) - COUNT_BITS'(leave);
      err_event <= illegal_valid;
    end
  end

  // respond stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      respond_valid <= 1'b0;
    end else begin
      respond_valid <= exec_valid;
    end
  end

  amo_clock_gate u_respond_gate (
    .clk         (clk),
    .enable      (exec_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (respond_clk)
  );

  always_ff @(posedge respond_clk) begin
    respond_tag <= exec_tag;
    respond_data <= old_value;
  end

  // free slots
  // the reservation keeps a free slot for every arrival even before the
  // leaving one is freed, so the choice of slot depends on flops alone.
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int k = RESPONSE_DEPTH - 1; k >= 0; k--) begin
      if (!used[k]) begin
        second_free = first_free;
        first_free = '0;
        first_free[k] = 1'b1;
      end
    end
  end

  assign respond_write = respond_valid ? first_free : '0;
  assign illegal_write = !illegal_valid ? '0 : respond_valid ? second_free : first_free;
  assign respond_slot = encode(first_free);
  assign illegal_slot = encode(illegal_write);
  assign leave_slot = leave ? RESPONSE_DEPTH'(1) << present_slot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= (used & ~leave_slot) | respond_write | illegal_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tag <= '0;
      entry_illegal <= '0;
    end else begin
      for (int k = 0; k < RESPONSE_DEPTH; k++) begin
        if (respond_write[k]) begin
          entry_tag[k] <= respond_tag;
          entry_illegal[k] <= 1'b0;
        end else if (illegal_write[k]) begin
          entry_tag[k] <= illegal_tag;
          entry_illegal[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < RESPONSE_DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [DATA_BITS-1:0] data;

    amo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (respond_write[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= respond_data;
    end

    assign entry_data[k] = data;
  end

  // order of each fabric port
  // both outcomes of the presented response are prepared, so that rsp_ready,
  // which arrives late over the top, only selects between them. a respond
  // entry goes ahead of an illegal one that arrives with it.
  for (genvar port = 0; port < 2; port++) begin : g_order
    logic                  pop;
    logic                  push_respond;
    logic                  push_illegal;
    logic [COUNT_BITS-1:0] illegal_place;

    assign pop = leave & (present_port == 1'(port));
    assign push_respond = respond_valid & (respond_tag[TAG_BITS-1] == 1'(port));
    assign push_illegal = illegal_valid & (illegal_tag[TAG_BITS-1] == 1'(port));
    assign illegal_place = order_count[port] + COUNT_BITS'(push_respond);
    assign count_stay[port] = illegal_place + COUNT_BITS'(push_illegal);
    assign count_pop[port] = count_stay[port] - COUNT_BITS'(1);

    always_comb begin
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        if (push_respond && order_count[port] == COUNT_BITS'(i)) begin
          order_stay[port][i] = respond_slot;
        end else if (push_illegal && illegal_place == COUNT_BITS'(i)) begin
          order_stay[port][i] = illegal_slot;
        end else begin
          order_stay[port][i] = order[port][i];
        end

        if (push_respond && order_count[port] == COUNT_BITS'(i + 1)) begin
          order_pop[port][i] = respond_slot;
        end else if (push_illegal && illegal_place == COUNT_BITS'(i + 1)) begin
          order_pop[port][i] = illegal_slot;
        end else if (i < RESPONSE_DEPTH - 1) begin
          order_pop[port][i] = order[port][i + 1];
        end else begin
          order_pop[port][i] = order[port][i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_count[port] <= '0;
        order[port] <= '0;
      end else begin
        order_count[port] <= pop ? count_pop[port] : count_stay[port];
        order[port] <= pop ? order_pop[port] : order_stay[port];
      end
    end
  end

  // port
  // the presented slot and valid are flops, because the outputs cross the
  // top on long chains. the other port's head goes next when the present
  // port has nothing left, or when the other port is ready and the present
  // one was taken or is not ready.
  assign has_other = count_stay[other_port] != '0;
  assign has_stay = count_stay[present_port] != '0;
  assign has_pop = count_pop[present_port] != '0;
  assign switch_port = has_other & (leave ? (~has_pop | ready_other) : (~has_stay | (ready_other & ~ready_present)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      present_port <= 1'b0;
      present_slot <= '0;
    end else begin
      rsp_valid <= switch_port | (leave ? has_pop : has_stay);
      present_port <= switch_port ? other_port : present_port;
      present_slot <= switch_port ? order_stay[other_port][0]
                    : leave ? order_pop[present_port][0] : order_stay[present_port][0];
    end
  end

  always_comb begin
    rsp_tag = '0;
    rsp_status = RSP_OKAY;
    rsp_data = '0;
    for (int k = 0; k < RESPONSE_DEPTH; k++) begin
      if (present_slot == POINTER_BITS'(k)) begin
        rsp_tag = entry_tag[k];
        rsp_status = entry_illegal[k] ? RSP_ILLEGAL : RSP_OKAY;
        rsp_data = entry_illegal[k] ? '0 : entry_data[k];
      end
    end
  end

endmodule
