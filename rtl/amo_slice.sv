module amo_slice
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 24,
  parameter int MERGE_SLOTS = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_op,
  input  logic [1:0]   req_size,
  input  logic         req_wide,
  input  logic [35:0]  req_addr,
  input  logic [10:0]  req_tag,
  input  logic [1:0]   req_pchan,
  input  logic [255:0] req_data,

  output logic         rsp_valid,
  input  logic [1:0]   rsp_ready,
  output logic [10:0]  rsp_tag,
  output logic [1:0]   rsp_status,
  output logic [255:0] rsp_data,

  output logic         rd_valid,
  output logic [30:0]  rd_addr,
  output logic [5:0]   rd_id,
  input  logic [3:0]   rd_credit,
  input  logic         ret_valid,
  input  logic [5:0]   ret_id,
  input  logic [255:0] ret_data,
  output logic         wr_valid,
  output logic [30:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_mask,
  input  logic [3:0]   wr_credit,

  output logic         slice_idle,
  output logic         err_event
);

  localparam int ENTRY_BITS = $clog2(TABLE_DEPTH);
  localparam int MERGE_BITS = $clog2(MERGE_SLOTS);

  // The chains are stitched in layout, which drives scan_out and joins
  // scan_in and test_mode to the scan flip-flops.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  assign scan_unused = {test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // ingress
  logic                   consume;
  logic                   in_valid;
  logic                   in_legal;
  logic [3:0]             in_op;
  logic [1:0]             in_size;
  logic                   in_wide;
  logic [SECTOR_BITS-1:0] in_sector;
  logic [4:0]             in_offset;
  logic [TAG_BITS-1:0]    in_tag;
  logic [1:0]             in_pchan;
  logic [DATA_BITS-1:0]   in_data;

  // match
  logic                   take;
  logic                   link_valid;
  logic [SLOT_BITS-1:0]   link_tail;
  logic                   illegal_valid;
  logic                   alloc_valid;
  logic [ENTRY_BITS-1:0]  alloc_entry;
  logic [1:0]             alloc_pchan;
  logic [TABLE_DEPTH-1:0] linked;
  logic                   slot_available;
  logic [SLOT_BITS-1:0]   alloc_slot;
  logic [SLOT_BITS-1:0]   pend_slot;
  logic [SLOT_BITS-1:0]   pend_next;

  // entry state
  logic [TABLE_DEPTH-1:0]                  staged;
  logic [TABLE_DEPTH-1:0]                  writing;
  logic [TABLE_DEPTH-1:0]                  closed;
  logic [TABLE_DEPTH-1:0]                  nonempty;
  logic [TABLE_DEPTH-1:0]                  fresh;
  logic [TABLE_DEPTH-1:0]                  single;
  logic [TABLE_DEPTH-1:0]                  mask_zero;
  logic [TABLE_DEPTH-1:0][SLOT_BITS-1:0]   head_slot;
  logic [TABLE_DEPTH-1:0][SECTOR_BITS-1:0] entry_sector;
  logic [TABLE_DEPTH-1:0][1:0]             entry_pchan;
  logic [TABLE_DEPTH-1:0][MASK_BITS-1:0]   entry_mask;
  logic                                    table_empty;

  // scheduling and execute
  logic                                   pop_valid;
  logic [TABLE_DEPTH-1:0]                 grant;
  logic [ENTRY_BITS-1:0]                  pop_entry;
  logic [SLOT_BITS-1:0]                   pop_slot;
  logic                                   activate;
  logic                                   read_valid;
  logic [SLOT_BITS-1:0]                   read_slot;
  logic                                   read_activate;
  logic                                   exec_valid;
  logic [TABLE_DEPTH-1:0]                 exec_onehot;
  logic [MERGE_SLOTS-1:0]                 exec_merge;
  logic                                   exec_activate;
  logic [ENTRY_BITS-1:0]                  read_entry;
  logic [TABLE_DEPTH-1:0]                 inflight;
  logic [3:0]                             x_op;
  logic [1:0]                             x_size;
  logic                                   x_wide;
  logic [4:0]                             x_offset;
  logic [TAG_BITS-1:0]                    x_tag;
  logic [DATA_BITS-1:0]                   x_operand;
  logic [DATA_BITS-1:0]                   exec_sector;
  logic [DATA_BITS-1:0]                   new_sector;
  logic [DATA_BITS-1:0]                   old_value;
  logic [MASK_BITS-1:0]                   byte_mask;
  logic                                   issue_room;
  logic                                   illegal_room;
  logic                                   response_idle;

  // merge registers
  logic [TABLE_DEPTH-1:0]                 has_merge;
  logic [TABLE_DEPTH-1:0][MERGE_BITS-1:0] entry_slot;
  logic [TABLE_DEPTH-1:0]                 spill_block;
  logic                                   activation_ok;
  logic [MERGE_BITS-1:0]                  assign_slot;
  logic                                   spill_valid;
  logic [ENTRY_BITS-1:0]                  spill_entry;
  logic [DATA_BITS-1:0]                   spill_data;
  logic                                   spill_done;
  logic [DATA_BITS-1:0]                   port_data;

  // memory
  logic                                   ret_write;
  logic [STAGING_BITS-1:0]                ret_slot;
  logic [DATA_BITS-1:0]                   ret_word;
  logic [DATA_BITS-1:0]                   staging_data;
  logic                                   read_credits_home;
  logic                                   write_credits_home;

  // write-back
  logic                                   candidate_valid;
  logic [ENTRY_BITS-1:0]                  candidate_entry;
  logic [TABLE_DEPTH-1:0]                 candidate_onehot;
  logic                                   commit_valid;
  logic                                   commit_free;
  logic [ENTRY_BITS-1:0]                  commit_entry;
  logic                                   staging_wanted;
  logic                                   port_claim;
  logic                                   release_valid;
  logic [ENTRY_BITS-1:0]                  release_entry;

  amo_ingress u_ingress (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_op    (req_op),
    .req_size  (req_size),
    .req_wide  (req_wide),
    .req_addr  (req_addr),
    .req_tag   (req_tag),
    .req_pchan (req_pchan),
    .req_data  (req_data),
    .consume   (consume),
    .in_valid  (in_valid),
    .in_legal  (in_legal),
    .in_op     (in_op),
    .in_size   (in_size),
    .in_wide   (in_wide),
    .in_sector (in_sector),
    .in_offset (in_offset),
    .in_tag    (in_tag),
    .in_pchan  (in_pchan),
    .in_data   (in_data)
  );

  amo_conflict_table #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_table (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_legal       (in_legal),
    .in_sector      (in_sector),
    .in_pchan       (in_pchan),
    .slot_available (slot_available),
    .alloc_slot     (alloc_slot),
    .illegal_room   (illegal_room),
    .consume        (consume),
    .take           (take),
    .link_valid     (link_valid),
    .link_tail      (link_tail),
    .illegal_valid  (illegal_valid),
    .alloc_valid    (alloc_valid),
    .alloc_entry    (alloc_entry),
    .alloc_pchan    (alloc_pchan),
    .linked         (linked),
    .pop_valid      (pop_valid),
    .pop_grant      (grant),
    .pop_entry      (pop_entry),
    .pop_slot       (pop_slot),
    .pend_slot      (pend_slot),
    .pend_next      (pend_next),
    .staged_valid   (ret_write),
    .staged_entry   (ret_slot[ENTRY_BITS-1:0]),
    .exec_onehot    (exec_onehot),
    .exec_mask      (byte_mask),
    .inflight       (inflight),
    .commit_valid   (commit_valid),
    .commit_free    (commit_free),
    .commit_entry   (commit_entry),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .staged         (staged),
    .writing        (writing),
    .closed         (closed),
    .nonempty       (nonempty),
    .fresh          (fresh),
    .single         (single),
    .mask_zero      (mask_zero),
    .head_slot      (head_slot),
    .entry_sector   (entry_sector),
    .entry_pchan    (entry_pchan),
    .entry_mask     (entry_mask),
    .empty          (table_empty)
  );

  amo_operand_queue u_operand_queue (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .take           (take),
    .in_op          (in_op),
    .in_size        (in_size),
    .in_wide        (in_wide),
    .in_offset      (in_offset),
    .in_tag         (in_tag),
    .in_data        (in_data),
    .slot_available (slot_available),
    .alloc_slot     (alloc_slot),
    .link_valid     (link_valid),
    .link_tail      (link_tail),
    .pop_valid      (pop_valid),
    .pop_slot       (pop_slot),
    .pend_slot      (pend_slot),
    .pend_next      (pend_next),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .x_op           (x_op),
    .x_size         (x_size),
    .x_wide         (x_wide),
    .x_offset       (x_offset),
    .x_tag          (x_tag),
    .x_operand      (x_operand)
  );

  amo_mem_read #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_mem_read (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_entry  (alloc_entry),
    .alloc_pchan  (alloc_pchan),
    .entry_sector (entry_sector),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .rd_id        (rd_id),
    .rd_credit    (rd_credit),
    .ret_valid    (ret_valid),
    .ret_id       (ret_id),
    .ret_data     (ret_data),
    .ret_write    (ret_write),
    .ret_slot     (ret_slot),
    .ret_word     (ret_word),
    .credits_home (read_credits_home)
  );

  amo_staging_buffer #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_staging (
    .clk              (core_clk),
    .ret_write        (ret_write),
    .ret_slot         (ret_slot),
    .ret_word         (ret_word),
    .spill_valid      (spill_valid),
    .spill_entry      (spill_entry),
    .spill_data       (spill_data),
    .spill_done       (spill_done),
    .activate_read    (read_valid & read_activate),
    .activate_entry   (read_entry),
    .writeback_wanted (staging_wanted),
    .writeback_entry  (candidate_entry),
    .read_data        (staging_data)
  );

  amo_scheduler #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .MERGE_SLOTS (MERGE_SLOTS)
  ) u_scheduler (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .staged        (staged),
    .nonempty      (nonempty),
    .fresh         (fresh),
    .single        (single),
    .head_slot     (head_slot),
    .has_merge     (has_merge),
    .entry_slot    (entry_slot),
    .spill_block   (spill_block),
    .activation_ok (activation_ok),
    .assign_slot   (assign_slot),
    .issue_room    (issue_room),
    .pop_valid     (pop_valid),
    .grant         (grant),
    .pop_entry     (pop_entry),
    .pop_slot      (pop_slot),
    .activate      (activate),
    .read_valid    (read_valid),
    .read_entry    (read_entry),
    .read_slot     (read_slot),
    .read_activate (read_activate),
    .exec_valid    (exec_valid),
    .exec_onehot   (exec_onehot),
    .exec_merge    (exec_merge),
    .exec_activate (exec_activate),
    .inflight      (inflight)
  );

  amo_merge_regs #(
    .TABLE_DEPTH (TABLE_DEPTH),
    .MERGE_SLOTS (MERGE_SLOTS)
  ) u_merge (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .inflight         (inflight),
    .writing          (writing),
    .closed           (closed),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .candidate_onehot (candidate_onehot),
    .activate         (activate),
    .activate_grant   (grant),
    .activate_entry   (pop_entry),
    .activation_ok    (activation_ok),
    .assign_slot      (assign_slot),
    .exec_valid       (exec_valid),
    .exec_slot        (exec_merge),
    .exec_activate    (exec_activate),
    .staging_data     (staging_data),
    .new_sector       (new_sector),
    .exec_sector      (exec_sector),
    .port_claim       (port_claim),
    .port_data        (port_data),
    .commit_valid     (commit_valid),
    .commit_entry     (commit_entry),
    .spill_valid      (spill_valid),
    .spill_entry      (spill_entry),
    .spill_data       (spill_data),
    .spill_done       (spill_done),
    .spill_block      (spill_block),
    .has_merge        (has_merge),
    .entry_slot       (entry_slot)
  );

  amo_alu u_alu (
    .op         (x_op),
    .size       (x_size),
    .wide       (x_wide),
    .offset     (x_offset),
    .sector     (exec_sector),
    .operand    (x_operand),
    .new_sector (new_sector),
    .old_value  (old_value),
    .byte_mask  (byte_mask)
  );

  amo_writeback #(
    .TABLE_DEPTH (TABLE_DEPTH)
  ) u_writeback (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .closed           (closed),
    .mask_zero        (mask_zero),
    .entry_pchan      (entry_pchan),
    .entry_sector     (entry_sector),
    .entry_mask       (entry_mask),
    .linked           (linked),
    .has_merge        (has_merge),
    .spill_block      (spill_block),
    .candidate_valid  (candidate_valid),
    .candidate_entry  (candidate_entry),
    .candidate_onehot (candidate_onehot),
    .staging_busy     (read_valid & read_activate),
    .commit_valid     (commit_valid),
    .commit_free      (commit_free),
    .commit_entry     (commit_entry),
    .staging_wanted   (staging_wanted),
    .port_claim       (port_claim),
    .port_data        (port_data),
    .staging_data     (staging_data),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .wr_credit        (wr_credit),
    .credits_home     (write_credits_home)
  );

  amo_response u_response (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .issued        (read_valid),
    .issue_room    (issue_room),
    .illegal_room  (illegal_room),
    .idle          (response_idle),
    .exec_valid    (exec_valid),
    .exec_tag      (x_tag),
    .old_value     (old_value),
    .illegal_valid (illegal_valid),
    .illegal_tag   (in_tag),
    .err_event     (err_event),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_tag       (rsp_tag),
    .rsp_status    (rsp_status),
    .rsp_data      (rsp_data)
  );

  // idle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_idle <= 1'b0;
    end else begin
      slice_idle <= table_empty & ~in_valid & response_idle & read_credits_home & write_credits_home;
    end
  end

endmodule
