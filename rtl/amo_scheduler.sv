module amo_scheduler
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int MERGE_SLOTS = 8,
  parameter int ENTRY_BITS = $clog2(TABLE_DEPTH),
  parameter int MERGE_BITS = $clog2(MERGE_SLOTS)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [TABLE_DEPTH-1:0]                 staged,
  input  logic [TABLE_DEPTH-1:0]                 nonempty,
  input  logic [TABLE_DEPTH-1:0]                 fresh,
  input  logic [TABLE_DEPTH-1:0]                 single,
  input  logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0]  head_slot,
  input  logic [TABLE_DEPTH-1:0]                 has_merge,
  input  logic [TABLE_DEPTH-1:0][MERGE_BITS-1:0] entry_slot,
  input  logic [TABLE_DEPTH-1:0]                 spill_block,
  input  logic                                   activation_ok,
  input  logic [MERGE_BITS-1:0]                  assign_slot,
  input  logic                                   issue_room,

  output logic                                   pop_valid,
  output logic [TABLE_DEPTH-1:0]                 grant,
  output logic [ENTRY_BITS-1:0]                  pop_entry,
  output logic [SLOT_BITS-1:0]                   pop_slot,
  output logic                                   activate,

  output logic                                   read_valid,
  output logic [ENTRY_BITS-1:0]                  read_entry,
  output logic [SLOT_BITS-1:0]                   read_slot,
  output logic                                   read_activate,

  output logic                                   exec_valid,
  output logic [TABLE_DEPTH-1:0]                 exec_onehot,
  output logic [MERGE_SLOTS-1:0]                 exec_merge,
  output logic                                   exec_activate,

  output logic [TABLE_DEPTH-1:0]                 inflight
);

  localparam int WAIT_BITS = 5;
  localparam logic [WAIT_BITS-1:0] WAIT_LIMIT = 5'd31;

  logic [TABLE_DEPTH-1:0]                pending;
  logic [TABLE_DEPTH-1:0]                ready;
  logic [TABLE_DEPTH-1:0]                starved;
  logic [TABLE_DEPTH-1:0]                late;
  logic [TABLE_DEPTH-1:0]                waited;
  logic [TABLE_DEPTH-1:0]                first;
  logic [TABLE_DEPTH-1:0]                alone;
  logic [TABLE_DEPTH-1:0]                backlog;
  logic [TABLE_DEPTH-1:0]                candidates;
  logic [TABLE_DEPTH-1:0]                upper;
  logic [TABLE_DEPTH-1:0]                pick_upper;
  logic [TABLE_DEPTH-1:0]                pick_any;
  logic [1:0]                            seen;
  logic [TABLE_DEPTH-1:0]                read_onehot;
  logic [TABLE_DEPTH-1:0][WAIT_BITS-1:0] wait_count;
  logic [ENTRY_BITS-1:0]                 turn;
  logic                                  pop_merged;
  logic [MERGE_BITS-1:0]                 read_merge;
  logic [MERGE_BITS-1:0]                 pop_merge;

  // candidates
  assign pending = staged & nonempty;

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_ready
    assign ready[i] = pending[i] & issue_room & (has_merge[i] | (activation_ok & ~spill_block[i]));
    assign starved[i] = ready[i] & (wait_count[i] == WAIT_LIMIT);
  end

  assign first = ready & fresh;
  assign alone = ready & ~fresh & single;
  assign backlog = ready & ~fresh & ~single;
  assign late = (first | alone) & waited;

  // Entries that have waited 31 cycles go first. Then an operation that has
  // already lost one cycle, one that reached a staged sector with nothing
  // ahead of it, the last pending operation of an entry and the backlogs.
  // Within a class the turn goes round.
  always_comb begin
    if (|starved) begin
      candidates = starved;
    end else if (|late) begin
      candidates = late;
    end else if (|first) begin
      candidates = first;
    end else if (|alone) begin
      candidates = alone;
    end else begin
      candidates = backlog;
    end
  end

  always_comb begin
    seen = '0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      upper[i] = candidates[i] & (ENTRY_BITS'(i) >= turn);
      pick_upper[i] = upper[i] & ~seen[1];
      pick_any[i] = candidates[i] & ~seen[0];
      seen = seen | {upper[i], candidates[i]};
    end
  end

  assign grant = seen[1] ? pick_upper : pick_any;

  assign pop_valid = |grant;

  always_comb begin
    pop_entry = '0;
    pop_slot = '0;
    pop_merge = '0;
    pop_merged = 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (grant[i]) begin
        pop_entry = pop_entry | ENTRY_BITS'(i);
        pop_slot = pop_slot | head_slot[i];
        pop_merge = pop_merge | entry_slot[i];
        pop_merged = pop_merged | has_merge[i];
      end
    end
  end

  assign activate = pop_valid & ~pop_merged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      wait_count <= '0;
      waited <= '0;
    end else begin
      waited <= (first | alone) & ~grant;
      if (pop_valid) begin
        turn <= pop_entry + ENTRY_BITS'(1);
      end
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        if (!pending[i] || grant[i]) begin
          wait_count[i] <= '0;
        end else if (wait_count[i] != WAIT_LIMIT) begin
          wait_count[i] <= wait_count[i] + WAIT_BITS'(1);
        end
      end
    end
  end

  // read and execute stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_entry <= '0;
      read_slot <= '0;
      read_merge <= '0;
      read_activate <= 1'b0;
      exec_valid <= 1'b0;
      exec_merge <= '0;
      exec_activate <= 1'b0;
    end else begin
      read_valid <= pop_valid;
      read_entry <= pop_entry;
      read_slot <= pop_slot;
      read_merge <= pop_merged ? pop_merge : assign_slot;
      read_activate <= activate;
      exec_valid <= read_valid;
      exec_merge <= MERGE_SLOTS'(1) << read_merge;
      exec_activate <= read_valid & read_activate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_onehot <= '0;
      exec_onehot <= '0;
    end else begin
      read_onehot <= grant;
      exec_onehot <= read_onehot;
    end
  end

  assign inflight = read_onehot | exec_onehot;

endmodule
