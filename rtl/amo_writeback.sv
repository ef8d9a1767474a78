module amo_writeback
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int ENTRY_BITS = $clog2(TABLE_DEPTH)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [TABLE_DEPTH-1:0]                  closed,
  input  logic [TABLE_DEPTH-1:0]                  mask_zero,
  input  logic [TABLE_DEPTH-1:0][1:0]             entry_pchan,
  input  logic [TABLE_DEPTH-1:0][SECTOR_BITS-1:0] entry_sector,
  input  logic [TABLE_DEPTH-1:0][MASK_BITS-1:0]   entry_mask,
  input  logic [TABLE_DEPTH-1:0]                  linked,
  input  logic [TABLE_DEPTH-1:0]                  has_merge,
  input  logic [TABLE_DEPTH-1:0]                  spill_block,
  input  logic                                    staging_busy,

  output logic                                    candidate_valid,
  output logic [ENTRY_BITS-1:0]                   candidate_entry,
  output logic [TABLE_DEPTH-1:0]                  candidate_onehot,

  output logic                                    commit_valid,
  output logic                                    commit_free,
  output logic [ENTRY_BITS-1:0]                   commit_entry,
  output logic                                    staging_wanted,

  output logic                                    port_claim,
  input  logic [DATA_BITS-1:0]                    port_data,
  input  logic [DATA_BITS-1:0]                    staging_data,

  output logic                                    release_valid,
  output logic [ENTRY_BITS-1:0]                   release_entry,

  output logic                                    wr_valid,
  output logic [SECTOR_BITS-1:0]                  wr_addr,
  output logic [DATA_BITS-1:0]                    wr_data,
  output logic [MASK_BITS-1:0]                    wr_mask,
  input  logic [POOLS-1:0]                        wr_credit,
  output logic                                    credits_home
);

  logic [POOLS-1:0][CREDIT_BITS-1:0] credit;
  logic [POOLS-1:0]                  credit_pulse;
  logic [POOLS-1:0]                  credit_used;
  logic [POOLS-1:0]                  credit_ok;
  logic [TABLE_DEPTH-1:0]            eligible;
  logic [TABLE_DEPTH-1:0]            pool;
  logic [TABLE_DEPTH-1:0]            upper;
  logic [TABLE_DEPTH-1:0]            pick_pool;
  logic [TABLE_DEPTH-1:0]            pick_upper;
  logic [1:0]                        seen;
  logic [TABLE_DEPTH-1:0]            pick;
  logic [ENTRY_BITS-1:0]             pick_entry;
  logic [ENTRY_BITS-1:0]             turn;
  logic [1:0]                        commit_pchan;
  logic                              commit_write;
  logic                              send_valid;
  logic [ENTRY_BITS-1:0]             send_entry;
  logic                              direct_write;
  logic                              staging_read;
  logic [ENTRY_BITS-1:0]             write_entry;
  logic                              data_clk;

  // Reads by entry index see zero past the last entry, so that a table
  // depth below a power of two leaves no undefined read.
  localparam int INDEX_RANGE = 1 << ENTRY_BITS;
  logic [INDEX_RANGE-1:0]                  eligible_by_index;
  logic [INDEX_RANGE-1:0]                  linked_by_index;
  logic [INDEX_RANGE-1:0]                  zero_by_index;
  logic [INDEX_RANGE-1:0]                  merge_by_index;
  logic [INDEX_RANGE-1:0][1:0]             pchan_by_index;
  logic [INDEX_RANGE-1:0][SECTOR_BITS-1:0] sector_by_index;
  logic [INDEX_RANGE-1:0][MASK_BITS-1:0]   mask_by_index;

  assign eligible_by_index = INDEX_RANGE'(eligible);
  assign linked_by_index = INDEX_RANGE'(linked);
  assign zero_by_index = INDEX_RANGE'(mask_zero);
  assign merge_by_index = INDEX_RANGE'(has_merge);
  assign pchan_by_index = (INDEX_RANGE * 2)'(entry_pchan);
  assign sector_by_index = (INDEX_RANGE * SECTOR_BITS)'(entry_sector);
  assign mask_by_index = (INDEX_RANGE * MASK_BITS)'(entry_mask);

  // A credit taken by a commit is subtracted one cycle later, and counts as
  // gone in the meantime, which keeps the match off the counters.
  for (genvar p = 0; p < POOLS; p++) begin : g_credit_ok
    assign credit_ok[p] = (credit[p] != '0) & ~(credit_used[p] & (credit[p] == CREDIT_BITS'(1)));
  end

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_eligible
    assign eligible[i] = closed[i] & ~spill_block[i] & (mask_zero[i] | credit_ok[entry_pchan[i]]);
  end

  // next candidate, round robin from turn, never the current one
  always_comb begin
    pool = eligible;
    if (candidate_valid) begin
      pool[candidate_entry] = 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      upper[i] = pool[i] & (ENTRY_BITS'(i) >= turn);
    end
  end

  always_comb begin
    seen = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      pick_pool[i] = pool[i] & ~seen[0];
      pick_upper[i] = upper[i] & ~seen[1];
      seen = seen | {upper[i], pool[i]};
    end
  end

  assign pick = |upper ? pick_upper : pick_pool;

  always_comb begin
    pick_entry = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (pick[i]) begin
        pick_entry = pick_entry | ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_entry <= '0;
      candidate_onehot <= '0;
      turn <= '0;
    end else begin
      candidate_valid <= |pool;
      candidate_onehot <= pick;
      if (|pool) begin
        candidate_entry <= pick_entry;
        turn <= pick_entry + ENTRY_BITS'(1);
      end
    end
  end

  // Commit unless the match links the entry in the same cycle. A spilled
  // entry also waits while an activation holds the staging read port, and
  // an entry with a merge register while a spilled one is being sent.
  assign commit_valid = candidate_valid
                      & eligible_by_index[candidate_entry]
                      & ~linked_by_index[candidate_entry]
                      & (zero_by_index[candidate_entry] | (merge_by_index[candidate_entry] ? ~send_valid : ~staging_busy));
  assign commit_entry = candidate_entry;
  assign commit_free = zero_by_index[candidate_entry];
  assign commit_write = commit_valid & ~commit_free;
  assign commit_pchan = pchan_by_index[candidate_entry];
  assign direct_write = commit_write & merge_by_index[candidate_entry];
  assign staging_read = commit_write & ~merge_by_index[candidate_entry];
  assign port_claim = |(candidate_onehot & has_merge);
  assign staging_wanted = candidate_valid & ~port_claim;

  // write credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
      credit_used <= '0;
      for (int p = 0; p < POOLS; p++) begin
        credit[p] <= CREDIT_BITS'(WR_CREDITS);
      end
    end else begin
      credit_pulse <= wr_credit;
      for (int p = 0; p < POOLS; p++) begin
        credit_used[p] <= commit_write && commit_pchan == 2'(p);
        credit[p] <= credit[p] - CREDIT_BITS'(credit_used[p]) + CREDIT_BITS'(credit_pulse[p]);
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
    write_credit_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(credit_pulse[p] && !credit_used[p] && credit[p] == CREDIT_BITS'(WR_CREDITS)));
  end
`endif

  always_comb begin
    credits_home = 1'b1;
    for (int p = 0; p < POOLS; p++) begin
      credits_home = credits_home & ~credit_used[p] & (credit[p] == CREDIT_BITS'(WR_CREDITS));
    end
  end

  // spilled data arrives one cycle after the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_entry <= '0;
      release_valid <= 1'b0;
      release_entry <= '0;
    end else begin
      send_valid <= staging_read;
      send_entry <= candidate_entry;
      release_valid <= direct_write | send_valid;
      release_entry <= write_entry;
    end
  end

  // write request
  assign write_entry = send_valid ? send_entry : candidate_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_mask <= '0;
    end else begin
      wr_valid <= direct_write | send_valid;
      if (direct_write || send_valid) begin
        wr_addr <= sector_by_index[write_entry];
        wr_mask <= mask_by_index[write_entry];
      end
    end
  end

  amo_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (direct_write | send_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= send_valid ? staging_data : port_data;
  end

endmodule
