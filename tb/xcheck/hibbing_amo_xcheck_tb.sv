`timescale 1ns/1ps

module hibbing_amo_xcheck_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.588 core_clk = !core_clk;
  always #2.5 reg_clk = !reg_clk;

  // inputs held quiet
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = 8'h10;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic csr_error;

  logic [1:0] req_ready;
  logic [1:0] rsp_valid;
  logic [9:0] rsp_tag [2];
  logic [1:0] rsp_status [2];
  logic [255:0] rsp_data [2];

  logic [7:0] rd_valid;
  logic [7:0] wr_valid;
  logic [30:0] rd_addr [8];
  logic [5:0] rd_id [8];
  logic [30:0] wr_addr [8];
  logic [255:0] wr_data [8];
  logic [31:0] wr_mask [8];

  hibbing_amo dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab0_req_valid(1'b0), .fab0_req_ready(req_ready[0]), .fab0_req_op(4'd0), .fab0_req_size(2'd0),
    .fab0_req_wide(1'b0), .fab0_req_addr(36'd0), .fab0_req_tag(10'd0), .fab0_req_data(256'd0),
    .fab0_rsp_valid(rsp_valid[0]), .fab0_rsp_ready(1'b1), .fab0_rsp_tag(rsp_tag[0]),
    .fab0_rsp_status(rsp_status[0]), .fab0_rsp_data(rsp_data[0]),
    .fab1_req_valid(1'b0), .fab1_req_ready(req_ready[1]), .fab1_req_op(4'd0), .fab1_req_size(2'd0),
    .fab1_req_wide(1'b0), .fab1_req_addr(36'd0), .fab1_req_tag(10'd0), .fab1_req_data(256'd0),
    .fab1_rsp_valid(rsp_valid[1]), .fab1_rsp_ready(1'b1), .fab1_rsp_tag(rsp_tag[1]),
    .fab1_rsp_status(rsp_status[1]), .fab1_rsp_data(rsp_data[1]),
`define MEM_PORT(k) \
    .mem``k``_rd_valid(rd_valid[k]), .mem``k``_rd_addr(rd_addr[k]), .mem``k``_rd_id(rd_id[k]), \
    .mem``k``_rd_credit(4'd0), .mem``k``_ret_valid(1'b0), .mem``k``_ret_id(6'd0), .mem``k``_ret_data(256'd0), \
    .mem``k``_wr_valid(wr_valid[k]), .mem``k``_wr_addr(wr_addr[k]), .mem``k``_wr_data(wr_data[k]), \
    .mem``k``_wr_mask(wr_mask[k]), .mem``k``_wr_credit(4'd0),
    `MEM_PORT(0)
    `MEM_PORT(1)
    `MEM_PORT(2)
    `MEM_PORT(3)
    `MEM_PORT(4)
    `MEM_PORT(5)
    `MEM_PORT(6)
    `MEM_PORT(7)
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_error(csr_error)
  );

  // control outputs
  logic [21:0] control;
  assign control = {req_ready, rsp_valid, rd_valid, wr_valid, csr_ack, csr_error};

  logic judging = 1'b0;
  int unknown_cycles = 0;

  always @(posedge core_clk) begin
    if (judging && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 4) begin
        $display("XCHECK unknown control output at %0t ns: %b", $time, control);
      end
    end
  end

  initial begin
    // the resets act within the synchronizer and pipeline depth
    repeat (8) @(posedge reg_clk);
    judging = 1'b1;
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);

    // one status read
    @(posedge reg_clk);
    csr_req <= 1'b1;
    wait (csr_ack === 1'b1);
    @(posedge reg_clk);
    csr_req <= 1'b0;
    repeat (50) @(posedge core_clk);

    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
