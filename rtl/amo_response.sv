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
  input  logic                 rsp_ready,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [1:0]           rsp_status,
  output logic [DATA_BITS-1:0] rsp_data
);

  localparam int POINTER_BITS = $clog2(RESPONSE_DEPTH);
  localparam int COUNT_BITS = $clog2(RESPONSE_DEPTH + 1);

  logic [COUNT_BITS-1:0]                     reserved;
  logic [COUNT_BITS-1:0]                     held;
  logic [COUNT_BITS-1:0]                     count;
  logic [POINTER_BITS-1:0]                   head;
  logic [POINTER_BITS-1:0]                   tail;
  logic [POINTER_BITS-1:0]                   tail_next;
  logic [POINTER_BITS-1:0]                   illegal_slot;
  logic                                      leave;
  logic [RESPONSE_DEPTH-1:0][TAG_BITS-1:0]   entry_tag;
  logic [RESPONSE_DEPTH-1:0]                 entry_illegal;
  logic [RESPONSE_DEPTH-1:0][DATA_BITS-1:0]  entry_data;

  logic                                      respond_valid;
  logic [TAG_BITS-1:0]                       respond_tag;
  logic [DATA_BITS-1:0]                      respond_data;
  logic                                      respond_clk;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(RESPONSE_DEPTH - 1)) ? '0 : pointer + POINTER_BITS'(1);
  endfunction

  // Every operation holds a place from issue to the port, so the pipeline
  // never has to stop. One place is kept back for an illegal request. An
  // operation is counted from the cycle after its issue, when it is in the
  // read stage, to keep the grant off the counter.
  assign leave = rsp_valid & rsp_ready;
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

  // response queue
  assign tail_next = step(tail);
  assign illegal_slot = respond_valid ? tail_next : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (leave) begin
        head <= step(head);
      end
      if (respond_valid && illegal_valid) begin
        tail <= step(tail_next);
      end else if (respond_valid || illegal_valid) begin
        tail <= tail_next;
      end
      count <= count + COUNT_BITS'(respond_valid) + COUNT_BITS'(illegal_valid) - COUNT_BITS'(leave);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_tag <= '0;
      entry_illegal <= '0;
    end else begin
      for (int k = 0; k < RESPONSE_DEPTH; k++) begin
        if (respond_valid && tail == POINTER_BITS'(k)) begin
          entry_tag[k] <= respond_tag;
          entry_illegal[k] <= 1'b0;
        end else if (illegal_valid && illegal_slot == POINTER_BITS'(k)) begin
          entry_tag[k] <= illegal_tag;
          entry_illegal[k] <= 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < RESPONSE_DEPTH; k++) begin : g_entry
    logic                 write_this;
    logic                 entry_clk;
    logic [DATA_BITS-1:0] data;

    assign write_this = respond_valid & (tail == POINTER_BITS'(k));

    amo_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_this | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= respond_data;
    end

    assign entry_data[k] = data;
  end

  // port
  always_comb begin
    rsp_tag = '0;
    rsp_status = RSP_OKAY;
    rsp_data = '0;
    for (int k = 0; k < RESPONSE_DEPTH; k++) begin
      if (head == POINTER_BITS'(k)) begin
        rsp_tag = entry_tag[k];
        rsp_status = entry_illegal[k] ? RSP_ILLEGAL : RSP_OKAY;
        rsp_data = entry_illegal[k] ? '0 : entry_data[k];
      end
    end
  end

  assign rsp_valid = count != '0;

endmodule
