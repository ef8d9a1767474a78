module amo_conflict_table
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int ENTRY_BITS = $clog2(TABLE_DEPTH)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    in_valid,
  input  logic                                    in_legal,
  input  logic [SECTOR_BITS-1:0]                  in_sector,
  input  logic [1:0]                              in_pchan,
  input  logic                                    slot_available,
  input  logic [SLOT_BITS-1:0]                    alloc_slot,
  input  logic                                    illegal_room,
  output logic                                    consume,
  output logic                                    take,
  output logic                                    link_valid,
  output logic [SLOT_BITS-1:0]                    link_tail,
  output logic                                    illegal_valid,
  output logic                                    alloc_valid,
  output logic [ENTRY_BITS-1:0]                   alloc_entry,
  output logic [1:0]                              alloc_pchan,
  output logic [TABLE_DEPTH-1:0]                  linked,

  input  logic                                    pop_valid,
  input  logic [TABLE_DEPTH-1:0]                  pop_grant,
  input  logic [ENTRY_BITS-1:0]                   pop_entry,
  input  logic [SLOT_BITS-1:0]                    pop_slot,
  output logic [SLOT_BITS-1:0]                    pend_slot,
  input  logic [SLOT_BITS-1:0]                    pend_next,

  input  logic                                    staged_valid,
  input  logic [ENTRY_BITS-1:0]                   staged_entry,
  input  logic [TABLE_DEPTH-1:0]                  exec_onehot,
  input  logic [MASK_BITS-1:0]                    exec_mask,
  input  logic [TABLE_DEPTH-1:0]                  inflight,
  input  logic                                    commit_valid,
  input  logic                                    commit_free,
  input  logic [ENTRY_BITS-1:0]                   commit_entry,
  input  logic                                    release_valid,
  input  logic [ENTRY_BITS-1:0]                   release_entry,

  output logic [TABLE_DEPTH-1:0]                  staged,
  output logic [TABLE_DEPTH-1:0]                  writing,
  output logic [TABLE_DEPTH-1:0]                  closed,
  output logic [TABLE_DEPTH-1:0]                  nonempty,
  output logic [TABLE_DEPTH-1:0]                  fresh,
  output logic [TABLE_DEPTH-1:0]                  single,
  output logic [TABLE_DEPTH-1:0]                  mask_zero,
  output logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0]   head_slot,
  output logic [TABLE_DEPTH-1:0][SECTOR_BITS-1:0] entry_sector,
  output logic [TABLE_DEPTH-1:0][1:0]             entry_pchan,
  output logic [TABLE_DEPTH-1:0][MASK_BITS-1:0]   entry_mask,
  output logic                                    empty
);

  localparam int COUNT_BITS = $clog2(OPERAND_SLOTS + 1);

  entry_state_t [TABLE_DEPTH-1:0]         state;
  logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0]  head;
  logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0]  tail;
  logic [TABLE_DEPTH-1:0][COUNT_BITS-1:0] count;
  logic [TABLE_DEPTH-1:0][1:0]            age;
  logic [AGE_TICK_BITS-1:0]               tick_count;
  logic                                   tick;
  logic                                   pend_valid;
  logic [ENTRY_BITS-1:0]                  pend_entry;

  logic [TABLE_DEPTH-1:0]                 live;
  logic [TABLE_DEPTH-1:0]                 sealed;
  logic [TABLE_DEPTH-1:0]                 hit;
  logic [TABLE_DEPTH-1:0]                 free_onehot;
  logic                                   free_seen;
  logic                                   hit_any;
  logic                                   hit_stall;
  logic                                   hit_nonempty;
  logic                                   legal_go;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_flags
    assign live[i] = state[i] != ENTRY_FREE;
    assign staged[i] = state[i] == ENTRY_STAGED;
    assign writing[i] = state[i] == ENTRY_WRITING;
    assign sealed[i] = age[i] == 2'd3;
    assign nonempty[i] = count[i] != '0;
    assign single[i] = count[i] == COUNT_BITS'(1);
    assign closed[i] = staged[i] & ~nonempty[i] & ~inflight[i];
    assign mask_zero[i] = entry_mask[i] == '0;
    assign hit[i] = live[i] & (entry_sector[i] == in_sector);
  end

  assign empty = ~|live;

`ifndef SYNTHESIS
  // the checks wait for the first reset, because a slice runs from its
  // power-up state for the cycles that the top's reset pipeline takes
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // checks
  one_entry_per_sector: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !in_valid || (hit & (hit - 1'b1)) == '0);
  return_for_reading_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !staged_valid || state[staged_entry] == ENTRY_READING);
`endif

  // match
  always_comb begin
    free_seen = 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      free_onehot[i] = ~live[i] & ~free_seen;
      free_seen = free_seen | ~live[i];
    end
  end

  always_comb begin
    alloc_entry = '0;
    link_tail = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (free_onehot[i]) begin
        alloc_entry = alloc_entry | ENTRY_BITS'(i);
      end
      if (hit[i]) begin
        link_tail = link_tail | tail[i];
      end
    end
  end

  // A hit on a WRITING or sealed entry waits in the input register until
  // the entry is free, so its new read follows the write.
  assign hit_any = |hit;
  assign hit_stall = |(hit & (writing | sealed));
  assign hit_nonempty = |(hit & nonempty);
  assign legal_go = in_valid & in_legal & slot_available & (hit_any ? ~hit_stall : free_seen);

  assign illegal_valid = in_valid & ~in_legal & illegal_room;
  assign consume = legal_go | illegal_valid;
  assign take = legal_go;
  assign linked = hit & {TABLE_DEPTH{legal_go}};
  assign link_valid = legal_go & hit_nonempty;
  assign alloc_valid = legal_go & ~hit_any;
  assign alloc_pchan = in_pchan;

  // The list that was popped in the last cycle takes its head from the next
  // pointer of the popped slot, which is read one cycle later to keep the
  // operand queue off the scheduling path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_entry <= '0;
      pend_slot <= '0;
    end else begin
      pend_valid <= pop_valid;
      pend_entry <= pop_entry;
      pend_slot <= pop_slot;
    end
  end

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_head
    assign head_slot[i] = (pend_valid && pend_entry == ENTRY_BITS'(i)) ? pend_next : head[i];
  end

  // age tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + AGE_TICK_BITS'(1);
    end
  end

  assign tick = &tick_count;

  // entries
  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    logic                   alloc_this;
    logic                   link_this;
    logic                   pop_this;
    logic                   pend_this;
    logic                   exec_this;
    logic                   sector_clk;
    logic                   mask_clk;
    logic [SECTOR_BITS-1:0] sector;
    logic [1:0]             pchan;
    logic [MASK_BITS-1:0]   mask;

    assign alloc_this = alloc_valid & free_onehot[i];
    assign link_this = linked[i];
    assign pop_this = pop_grant[i];
    assign pend_this = pend_valid & (pend_entry == ENTRY_BITS'(i));
    assign exec_this = exec_onehot[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[i] <= ENTRY_FREE;
        count[i] <= '0;
        fresh[i] <= 1'b0;
        age[i] <= '0;
      end else begin
        if (alloc_this) begin
          state[i] <= ENTRY_READING;
        end else if (staged_valid && staged_entry == ENTRY_BITS'(i) && state[i] == ENTRY_READING) begin
          state[i] <= ENTRY_STAGED;
        end else if (commit_valid && commit_entry == ENTRY_BITS'(i)) begin
          state[i] <= commit_free ? ENTRY_FREE : ENTRY_WRITING;
        end else if (release_valid && release_entry == ENTRY_BITS'(i)) begin
          state[i] <= ENTRY_FREE;
        end

        if (alloc_this) begin
          count[i] <= COUNT_BITS'(1);
        end else begin
          count[i] <= count[i] + COUNT_BITS'(link_this) - COUNT_BITS'(pop_this);
        end

        if (alloc_this) begin
          fresh[i] <= 1'b0;
        end else if (link_this && (count[i] == '0 || (pop_this && count[i] == COUNT_BITS'(1)))) begin
          fresh[i] <= staged[i];
        end else if (pop_this) begin
          fresh[i] <= 1'b0;
        end

        if (alloc_this) begin
          age[i] <= '0;
        end else if (tick && live[i] && !sealed[i]) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head[i] <= '0;
        tail[i] <= '0;
      end else begin
        if (alloc_this || link_this) begin
          tail[i] <= alloc_slot;
        end

        if (alloc_this || (link_this && !nonempty[i])) begin
          head[i] <= alloc_slot;
        end else if (pend_this && nonempty[i]) begin
          head[i] <= pend_next;
        end
      end
    end

    // sector and byte mask
    amo_clock_gate u_sector_gate (
      .clk         (clk),
      .enable      (alloc_this | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sector_clk)
    );

    always_ff @(posedge sector_clk) begin
      sector <= in_sector;
      pchan <= in_pchan;
    end

    amo_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (alloc_this | exec_this | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= alloc_this ? '0 : (mask | exec_mask);
    end

    assign entry_sector[i] = sector;
    assign entry_pchan[i] = pchan;
    assign entry_mask[i] = mask;
  end

endmodule
