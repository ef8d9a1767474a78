module amo_merge_regs
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int MERGE_SLOTS = 8,
  parameter int ENTRY_BITS = $clog2(TABLE_DEPTH),
  parameter int MERGE_BITS = $clog2(MERGE_SLOTS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [TABLE_DEPTH-1:0]                 inflight,
  input  logic [TABLE_DEPTH-1:0]                 writing,
  input  logic [TABLE_DEPTH-1:0]                 closed,
  input  logic                                   candidate_valid,
  input  logic [ENTRY_BITS-1:0]                  candidate_entry,
  input  logic [TABLE_DEPTH-1:0]                 candidate_onehot,

  input  logic                                   activate,
  input  logic [TABLE_DEPTH-1:0]                 activate_grant,
  input  logic [ENTRY_BITS-1:0]                  activate_entry,
  output logic                                   activation_ok,
  output logic [MERGE_BITS-1:0]                  assign_slot,

  input  logic                                   exec_valid,
  input  logic [MERGE_SLOTS-1:0]                 exec_slot,
  input  logic                                   exec_activate,
  input  logic [DATA_BITS-1:0]                   staging_data,
  input  logic [DATA_BITS-1:0]                   new_sector,
  output logic [DATA_BITS-1:0]                   exec_sector,

  input  logic                                   port_claim,
  output logic [DATA_BITS-1:0]                   port_data,
  input  logic                                   commit_valid,
  input  logic [ENTRY_BITS-1:0]                  commit_entry,

  output logic                                   spill_valid,
  output logic [ENTRY_BITS-1:0]                  spill_entry,
  output logic [DATA_BITS-1:0]                   spill_data,
  input  logic                                   spill_done,
  output logic [TABLE_DEPTH-1:0]                 spill_block,

  output logic [TABLE_DEPTH-1:0]                 has_merge,
  output logic [TABLE_DEPTH-1:0][MERGE_BITS-1:0] entry_slot
);

  logic [MERGE_SLOTS-1:0]                 slot_valid;
  logic [MERGE_SLOTS-1:0][ENTRY_BITS-1:0] slot_owner;
  logic [MERGE_SLOTS-1:0][DATA_BITS-1:0]  slot_data;

  logic [MERGE_SLOTS-1:0]                 victim_ok;
  logic [TABLE_DEPTH-1:0]                 victim_entries;
  logic [MERGE_SLOTS-1:0]                 victim_closed;
  logic [MERGE_SLOTS-1:0]                 victim_pool;
  logic                                   victim_seen;
  logic                                   free_seen;
  logic                                   free_any;
  logic [MERGE_BITS-1:0]                  free_slot;
  logic [MERGE_BITS-1:0]                  victim_slot;
  logic                                   use_victim;
  logic [ENTRY_BITS-1:0]                  victim_entry;
  logic [MERGE_BITS-1:0]                  port_slot;
  logic [MERGE_BITS-1:0]                  release_slot;
  logic                                   release_valid;
  logic                                   spill_clk;

  // Reads by entry index see zero past the last entry, so that a table
  // depth below a power of two leaves no undefined read.
  localparam int INDEX_RANGE = 1 << ENTRY_BITS;
  logic [INDEX_RANGE-1:0]                 inflight_by_index;
  logic [INDEX_RANGE-1:0]                 writing_by_index;
  logic [INDEX_RANGE-1:0]                 closed_by_index;
  logic [INDEX_RANGE-1:0]                 merge_by_index;
  logic [INDEX_RANGE-1:0][MERGE_BITS-1:0] slot_by_index;

  assign inflight_by_index = INDEX_RANGE'(inflight);
  assign writing_by_index = INDEX_RANGE'(writing);
  assign closed_by_index = INDEX_RANGE'(closed);
  assign merge_by_index = INDEX_RANGE'(has_merge);
  assign slot_by_index = (INDEX_RANGE * MERGE_BITS)'(entry_slot);

  // free slot
  always_comb begin
    free_slot = '0;
    free_seen = 1'b0;
    for (int k = 0; k < MERGE_SLOTS; k++) begin
      if (~slot_valid[k] & ~free_seen) begin
        free_slot = free_slot | MERGE_BITS'(k);
      end
      free_seen = free_seen | ~slot_valid[k];
    end
  end

  assign free_any = ~&slot_valid;

  // victim, a closed owner first
  for (genvar k = 0; k < MERGE_SLOTS; k++) begin : g_victim
    assign victim_ok[k] = slot_valid[k]
                        & ~inflight_by_index[slot_owner[k]]
                        & ~writing_by_index[slot_owner[k]]
                        & ~(candidate_valid & candidate_entry == slot_owner[k]);
    assign victim_closed[k] = victim_ok[k] & closed_by_index[slot_owner[k]];
  end

  assign victim_pool = |victim_closed ? victim_closed : victim_ok;

  always_comb begin
    victim_slot = '0;
    victim_seen = 1'b0;
    for (int k = 0; k < MERGE_SLOTS; k++) begin
      if (victim_pool[k] & ~victim_seen) begin
        victim_slot = victim_slot | MERGE_BITS'(k);
      end
      victim_seen = victim_seen | victim_pool[k];
    end
  end

  // A victim needs an empty spill register and the shared read port, so it
  // waits while the write-back candidate may read a merge register. Whether
  // one exists is taken from the entries, which keeps the owner lookups off
  // the scheduler's path.
  assign victim_entries = has_merge & ~inflight & ~writing & ~candidate_onehot;

  assign activation_ok = free_any | (|victim_entries & ~spill_valid & ~port_claim);
  assign assign_slot = free_any ? free_slot : victim_slot;
  assign use_victim = activate & ~free_any;
  assign victim_entry = slot_owner[victim_slot];

  // slot bookkeeping
  assign release_slot = slot_by_index[commit_entry];
  assign release_valid = commit_valid & merge_by_index[commit_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_owner <= '0;
      has_merge <= '0;
      entry_slot <= '0;
    end else begin
      if (release_valid) begin
        slot_valid[release_slot] <= 1'b0;
        has_merge[commit_entry] <= 1'b0;
      end
      if (use_victim) begin
        has_merge[victim_entry] <= 1'b0;
      end
      if (activate) begin
        slot_valid[assign_slot] <= 1'b1;
        slot_owner[assign_slot] <= activate_entry;
      end
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        if (activate && activate_grant[i]) begin
          has_merge[i] <= 1'b1;
          entry_slot[i] <= assign_slot;
        end
      end
    end
  end

  // spill register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_entry <= '0;
    end else begin
      if (use_victim) begin
        spill_valid <= 1'b1;
        spill_entry <= victim_entry;
      end else if (spill_done) begin
        spill_valid <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_block
    assign spill_block[i] = spill_valid & (spill_entry == ENTRY_BITS'(i));
  end

  // The spill register loads whenever it is empty and a victim may be taken,
  // which keeps the victim choice and the grant off the gate enable.
  amo_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      ((~spill_valid & ~free_any) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_data <= port_data;
  end

  // sector registers
  for (genvar k = 0; k < MERGE_SLOTS; k++) begin : g_slot
    logic                 slot_clk;
    logic [DATA_BITS-1:0] sector;

    amo_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((exec_valid & exec_slot[k]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sector <= new_sector;
    end

    assign slot_data[k] = sector;
  end

  // The first operation after an activation takes the sector straight from
  // the staging read, and its result is the first value of the register.
  always_comb begin
    exec_sector = exec_activate ? staging_data : '0;
    for (int k = 0; k < MERGE_SLOTS; k++) begin
      if (!exec_activate && exec_slot[k]) begin
        exec_sector = exec_sector | slot_data[k];
      end
    end
  end
  assign port_slot = port_claim ? release_slot : victim_slot;
  assign port_data = slot_data[port_slot];

endmodule
