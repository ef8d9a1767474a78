module amo_mem_read
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int ENTRY_BITS = $clog2(TABLE_DEPTH)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    alloc_valid,
  input  logic [ENTRY_BITS-1:0]                   alloc_entry,
  input  logic [1:0]                              alloc_pchan,
  input  logic [TABLE_DEPTH-1:0][SECTOR_BITS-1:0] entry_sector,

  output logic                                    rd_valid,
  output logic [SECTOR_BITS-1:0]                  rd_addr,
  output logic [STAGING_BITS-1:0]                 rd_id,
  input  logic [POOLS-1:0]                        rd_credit,

  input  logic                                    ret_valid,
  input  logic [STAGING_BITS-1:0]                 ret_id,
  input  logic [DATA_BITS-1:0]                    ret_data,

  output logic                                    ret_write,
  output logic [STAGING_BITS-1:0]                 ret_slot,
  output logic [DATA_BITS-1:0]                    ret_word,
  output logic                                    credits_home
);

  logic [POOLS-1:0][ENTRY_BITS-1:0]       pool_head;
  logic [POOLS-1:0][ENTRY_BITS-1:0]       pool_tail;
  logic [POOLS-1:0]                       pool_busy;
  logic [TABLE_DEPTH-1:0][ENTRY_BITS-1:0] next_entry;
  logic [POOLS-1:0][CREDIT_BITS-1:0]      credit;
  logic [POOLS-1:0]                       credit_pulse;
  logic [1:0]                             turn;

  logic [POOLS-1:0]                       eligible;
  logic [POOLS-1:0]                       send;
  logic                                   send_any;
  logic [ENTRY_BITS-1:0]                  send_entry;
  logic [1:0]                             send_pool;
  logic [ENTRY_BITS-1:0]                  rd_entry;
  logic                                   return_clk;

  // Reads by entry index see zero past the last entry, so that a table
  // depth below a power of two leaves no undefined read.
  localparam int INDEX_RANGE = 1 << ENTRY_BITS;
  logic [INDEX_RANGE-1:0][ENTRY_BITS-1:0]  next_by_index;
  logic [INDEX_RANGE-1:0][SECTOR_BITS-1:0] sector_by_index;

  assign next_by_index = (INDEX_RANGE * ENTRY_BITS)'(next_entry);
  assign sector_by_index = (INDEX_RANGE * SECTOR_BITS)'(entry_sector);

  // pool choice, round robin from turn
  always_comb begin
    send = '0;
    for (int step = POOLS - 1; step >= 0; step--) begin
      if (eligible[2'(turn + 2'(step))]) begin
        send = '0;
        send[2'(turn + 2'(step))] = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < POOLS; p++) begin : g_eligible
    assign eligible[p] = pool_busy[p] & (credit[p] != '0);
  end

  assign send_any = |send;

  always_comb begin
    send_entry = '0;
    send_pool = '0;
    for (int p = 0; p < POOLS; p++) begin
      if (send[p]) begin
        send_entry = send_entry | pool_head[p];
        send_pool = send_pool | 2'(p);
      end
    end
  end

  // waiting reads, one list per pool in allocation order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_busy <= '0;
      turn <= '0;
    end else begin
      if (send_any) begin
        turn <= send_pool + 2'd1;
      end
      for (int p = 0; p < POOLS; p++) begin
        if (alloc_valid && alloc_pchan == 2'(p)) begin
          pool_busy[p] <= 1'b1;
        end else if (send[p] && pool_head[p] == pool_tail[p]) begin
          pool_busy[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_head <= '0;
      pool_tail <= '0;
      next_entry <= '0;
    end else begin
      for (int p = 0; p < POOLS; p++) begin
        if (alloc_valid && alloc_pchan == 2'(p)) begin
          pool_tail[p] <= alloc_entry;
        end
        if (alloc_valid && alloc_pchan == 2'(p) && (!pool_busy[p] || (send[p] && pool_head[p] == pool_tail[p]))) begin
          pool_head[p] <= alloc_entry;
        end else if (send[p]) begin
          pool_head[p] <= next_by_index[pool_head[p]];
        end
      end
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        for (int p = 0; p < POOLS; p++) begin
          if (alloc_valid && alloc_pchan == 2'(p) && pool_busy[p] && pool_tail[p] == ENTRY_BITS'(i)) begin
            next_entry[i] <= alloc_entry;
          end
        end
      end
    end
  end

  // read credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      for (int p = 0; p < POOLS; p++) begin
        credit[p] <= CREDIT_BITS'(RD_CREDITS);
      end
    end else begin
      credit_pulse <= rd_credit;
      for (int p = 0; p < POOLS; p++) begin
        credit[p] <= credit[p] - CREDIT_BITS'(send[p]) + CREDIT_BITS'(credit_pulse[p]);
      end
    end
  end

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a slice runs from its
  // power-up state for the cycles that the top's reset pipeline takes
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  for (genvar p = 0; p < POOLS; p++) begin : g_check
    read_credit_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(credit_pulse[p] && credit[p] == CREDIT_BITS'(RD_CREDITS)));
  end
`endif

  always_comb begin
    credits_home = 1'b1;
    for (int p = 0; p < POOLS; p++) begin
      credits_home = credits_home & (credit[p] == CREDIT_BITS'(RD_CREDITS));
    end
  end

  // read request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_addr <= '0;
      rd_entry <= '0;
    end else begin
      rd_valid <= send_any;
      if (send_any) begin
        rd_addr <= sector_by_index[send_entry];
        rd_entry <= send_entry;
      end
    end
  end

  assign rd_id = STAGING_BITS'(rd_entry);

  // read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_write <= 1'b0;
      ret_slot <= '0;
    end else begin
      ret_write <= ret_valid;
      ret_slot <= ret_id;
    end
  end

  amo_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (ret_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    ret_word <= ret_data;
  end

endmodule
