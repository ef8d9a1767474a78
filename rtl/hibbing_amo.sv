module hibbing_amo (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in[16:8] start the hub's own chains, stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out,

  input  logic         fab0_req_valid,
  output logic         fab0_req_ready,
  input  logic [3:0]   fab0_req_op,
  input  logic [1:0]   fab0_req_size,
  input  logic         fab0_req_wide,
  input  logic [35:0]  fab0_req_addr,
  input  logic [9:0]   fab0_req_tag,
  input  logic [255:0] fab0_req_data,
  output logic         fab0_rsp_valid,
  input  logic         fab0_rsp_ready,
  output logic [9:0]   fab0_rsp_tag,
  output logic [1:0]   fab0_rsp_status,
  output logic [255:0] fab0_rsp_data,

  input  logic         fab1_req_valid,
  output logic         fab1_req_ready,
  input  logic [3:0]   fab1_req_op,
  input  logic [1:0]   fab1_req_size,
  input  logic         fab1_req_wide,
  input  logic [35:0]  fab1_req_addr,
  input  logic [9:0]   fab1_req_tag,
  input  logic [255:0] fab1_req_data,
  output logic         fab1_rsp_valid,
  input  logic         fab1_rsp_ready,
  output logic [9:0]   fab1_rsp_tag,
  output logic [1:0]   fab1_rsp_status,
  output logic [255:0] fab1_rsp_data,

  output logic         mem0_rd_valid,
  output logic [30:0]  mem0_rd_addr,
  output logic [5:0]   mem0_rd_id,
  input  logic [3:0]   mem0_rd_credit,
  input  logic         mem0_ret_valid,
  input  logic [5:0]   mem0_ret_id,
  input  logic [255:0] mem0_ret_data,
  output logic         mem0_wr_valid,
  output logic [30:0]  mem0_wr_addr,
  output logic [255:0] mem0_wr_data,
  output logic [31:0]  mem0_wr_mask,
  input  logic [3:0]   mem0_wr_credit,

  output logic         mem1_rd_valid,
  output logic [30:0]  mem1_rd_addr,
  output logic [5:0]   mem1_rd_id,
  input  logic [3:0]   mem1_rd_credit,
  input  logic         mem1_ret_valid,
  input  logic [5:0]   mem1_ret_id,
  input  logic [255:0] mem1_ret_data,
  output logic         mem1_wr_valid,
  output logic [30:0]  mem1_wr_addr,
  output logic [255:0] mem1_wr_data,
  output logic [31:0]  mem1_wr_mask,
  input  logic [3:0]   mem1_wr_credit,

  output logic         mem2_rd_valid,
  output logic [30:0]  mem2_rd_addr,
  output logic [5:0]   mem2_rd_id,
  input  logic [3:0]   mem2_rd_credit,
  input  logic         mem2_ret_valid,
  input  logic [5:0]   mem2_ret_id,
  input  logic [255:0] mem2_ret_data,
  output logic         mem2_wr_valid,
  output logic [30:0]  mem2_wr_addr,
  output logic [255:0] mem2_wr_data,
  output logic [31:0]  mem2_wr_mask,
  input  logic [3:0]   mem2_wr_credit,

  output logic         mem3_rd_valid,
  output logic [30:0]  mem3_rd_addr,
  output logic [5:0]   mem3_rd_id,
  input  logic [3:0]   mem3_rd_credit,
  input  logic         mem3_ret_valid,
  input  logic [5:0]   mem3_ret_id,
  input  logic [255:0] mem3_ret_data,
  output logic         mem3_wr_valid,
  output logic [30:0]  mem3_wr_addr,
  output logic [255:0] mem3_wr_data,
  output logic [31:0]  mem3_wr_mask,
  input  logic [3:0]   mem3_wr_credit,

  output logic         mem4_rd_valid,
  output logic [30:0]  mem4_rd_addr,
  output logic [5:0]   mem4_rd_id,
  input  logic [3:0]   mem4_rd_credit,
  input  logic         mem4_ret_valid,
  input  logic [5:0]   mem4_ret_id,
  input  logic [255:0] mem4_ret_data,
  output logic         mem4_wr_valid,
  output logic [30:0]  mem4_wr_addr,
  output logic [255:0] mem4_wr_data,
  output logic [31:0]  mem4_wr_mask,
  input  logic [3:0]   mem4_wr_credit,

  output logic         mem5_rd_valid,
  output logic [30:0]  mem5_rd_addr,
  output logic [5:0]   mem5_rd_id,
  input  logic [3:0]   mem5_rd_credit,
  input  logic         mem5_ret_valid,
  input  logic [5:0]   mem5_ret_id,
  input  logic [255:0] mem5_ret_data,
  output logic         mem5_wr_valid,
  output logic [30:0]  mem5_wr_addr,
  output logic [255:0] mem5_wr_data,
  output logic [31:0]  mem5_wr_mask,
  input  logic [3:0]   mem5_wr_credit,

  output logic         mem6_rd_valid,
  output logic [30:0]  mem6_rd_addr,
  output logic [5:0]   mem6_rd_id,
  input  logic [3:0]   mem6_rd_credit,
  input  logic         mem6_ret_valid,
  input  logic [5:0]   mem6_ret_id,
  input  logic [255:0] mem6_ret_data,
  output logic         mem6_wr_valid,
  output logic [30:0]  mem6_wr_addr,
  output logic [255:0] mem6_wr_data,
  output logic [31:0]  mem6_wr_mask,
  input  logic [3:0]   mem6_wr_credit,

  output logic         mem7_rd_valid,
  output logic [30:0]  mem7_rd_addr,
  output logic [5:0]   mem7_rd_id,
  input  logic [3:0]   mem7_rd_credit,
  input  logic         mem7_ret_valid,
  input  logic [5:0]   mem7_ret_id,
  input  logic [255:0] mem7_ret_data,
  output logic         mem7_wr_valid,
  output logic [30:0]  mem7_wr_addr,
  output logic [255:0] mem7_wr_data,
  output logic [31:0]  mem7_wr_mask,
  input  logic [3:0]   mem7_wr_credit,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         csr_error
);

  // resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  amo_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  amo_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // slice reset pipeline
  logic [1:0] slice_reset_stage [8];
  logic [7:0] slice_rst_n;

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice_reset
    always_ff @(posedge core_clk) begin
      slice_reset_stage[slice] <= {slice_reset_stage[slice][0], core_rst_sync_n};
    end

    assign slice_rst_n[slice] = slice_reset_stage[slice][1];
  end

  // register block and crossings
  logic       update_start;
  logic [3:0] reg_shift;
  logic [7:0] reg_slice_enable;
  logic [9:0] error_clear;
  logic       busy;
  logic       ready;
  logic [9:0] error_flags;

  amo_csr u_csr (
    .reg_clk      (reg_clk),
    .rst_n        (reg_rst_sync_n),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .csr_error    (csr_error),
    .update_start (update_start),
    .shift        (reg_shift),
    .slice_enable (reg_slice_enable),
    .error_clear  (error_clear),
    .busy         (busy),
    .ready        (ready),
    .error_flags  (error_flags)
  );

  logic       quiet;
  logic [9:0] error_event;
  logic       accept_enable_next;
  logic [3:0] shift;
  logic [7:0] slice_enable;

  amo_cdc u_cdc (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_sync_n),
    .update_start       (update_start),
    .reg_shift          (reg_shift),
    .reg_slice_enable   (reg_slice_enable),
    .error_clear        (error_clear),
    .busy               (busy),
    .ready              (ready),
    .error_flags        (error_flags),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_sync_n),
    .quiet              (quiet),
    .error_event        (error_event),
    .accept_enable_next (accept_enable_next),
    .shift              (shift),
    .slice_enable       (slice_enable)
  );

  // fabric ingress
  logic         fab_req_valid [2];
  logic         fab_req_ready [2];
  logic [3:0]   fab_req_op    [2];
  logic [1:0]   fab_req_size  [2];
  logic         fab_req_wide  [2];
  logic [35:0]  fab_req_addr  [2];
  logic [9:0]   fab_req_tag   [2];
  logic [255:0] fab_req_data  [2];

  assign fab_req_valid = '{fab0_req_valid, fab1_req_valid};
  assign fab_req_op    = '{fab0_req_op, fab1_req_op};
  assign fab_req_size  = '{fab0_req_size, fab1_req_size};
  assign fab_req_wide  = '{fab0_req_wide, fab1_req_wide};
  assign fab_req_addr  = '{fab0_req_addr, fab1_req_addr};
  assign fab_req_tag   = '{fab0_req_tag, fab1_req_tag};
  assign fab_req_data  = '{fab0_req_data, fab1_req_data};

  assign fab0_req_ready = fab_req_ready[0];
  assign fab1_req_ready = fab_req_ready[1];

  logic         accept        [2];
  logic         backlog_full  [2];
  logic [1:0]   held          [2];
  logic         head_valid    [2];
  logic [7:0]   head_target   [2];
  logic [5:0]   row_ahead     [2];
  logic [1:0]   head_pchan    [2];
  logic         head_disabled [2];
  logic [3:0]   head_op       [2];
  logic [1:0]   head_size     [2];
  logic         head_wide     [2];
  logic [35:0]  head_addr     [2];
  logic [9:0]   head_tag      [2];
  logic [255:0] head_data     [2];
  logic [7:0]   second_target [2];
  logic         head_pop      [2];
  logic [1:0]   new_ahead     [2];

  for (genvar port = 0; port < 2; port++) begin : g_ingress
    amo_fabric_ingress u_ingress (
      .core_clk           (core_clk),
      .rst_n              (core_rst_sync_n),
      .scan_en            (scan_en),
      .req_valid          (fab_req_valid[port]),
      .req_ready          (fab_req_ready[port]),
      .req_op             (fab_req_op[port]),
      .req_size           (fab_req_size[port]),
      .req_wide           (fab_req_wide[port]),
      .req_addr           (fab_req_addr[port]),
      .req_tag            (fab_req_tag[port]),
      .req_data           (fab_req_data[port]),
      .accept_enable_next (accept_enable_next),
      .backlog_full       (backlog_full[port]),
      .shift              (shift),
      .slice_enable       (slice_enable),
      .new_ahead          (new_ahead[port]),
      .other_pop          (head_pop[1-port]),
      .head_pop           (head_pop[port]),
      .accept             (accept[port]),
      .held               (held[port]),
      .head_valid         (head_valid[port]),
      .head_target        (head_target[port]),
      .row_ahead          (row_ahead[port]),
      .head_pchan         (head_pchan[port]),
      .head_disabled      (head_disabled[port]),
      .head_op            (head_op[port]),
      .head_size          (head_size[port]),
      .head_wide          (head_wide[port]),
      .head_addr          (head_addr[port]),
      .head_tag           (head_tag[port]),
      .head_data          (head_data[port]),
      .second_target      (second_target[port])
    );
  end

  // distribution to the slices
  logic         disabled_free   [2];
  logic         disabled_take   [2];
  logic         slice_req_valid [8];
  logic         slice_req_ready [8];
  logic [3:0]   slice_req_op    [8];
  logic [1:0]   slice_req_size  [8];
  logic         slice_req_wide  [8];
  logic [35:0]  slice_req_addr  [8];
  logic [10:0]  slice_req_tag   [8];
  logic [1:0]   slice_req_pchan [8];
  logic [255:0] slice_req_data  [8];
  logic         queues_empty;

  amo_distribute u_distribute (
    .core_clk        (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_target     (head_target),
    .row_ahead       (row_ahead),
    .head_pchan      (head_pchan),
    .head_disabled   (head_disabled),
    .head_op         (head_op),
    .head_size       (head_size),
    .head_wide       (head_wide),
    .head_addr       (head_addr),
    .head_tag        (head_tag),
    .head_data       (head_data),
    .second_target   (second_target),
    .held            (held),
    .accept          (accept),
    .head_pop        (head_pop),
    .new_ahead       (new_ahead),
    .disabled_free   (disabled_free),
    .disabled_take   (disabled_take),
    .slice_req_valid (slice_req_valid),
    .slice_req_ready (slice_req_ready),
    .slice_req_op    (slice_req_op),
    .slice_req_size  (slice_req_size),
    .slice_req_wide  (slice_req_wide),
    .slice_req_addr  (slice_req_addr),
    .slice_req_tag   (slice_req_tag),
    .slice_req_pchan (slice_req_pchan),
    .slice_req_data  (slice_req_data),
    .queues_empty    (queues_empty)
  );

  // response merge
  logic         slice_rsp_valid   [8];
  logic [1:0]   slice_rsp_ready   [8];
  logic [10:0]  slice_rsp_tag     [8];
  logic         slice_rsp_illegal [8];
  logic [255:0] slice_rsp_data    [8];
  logic         fab_rsp_valid     [2];
  logic         fab_rsp_ready     [2];
  logic [9:0]   fab_rsp_tag       [2];
  logic [1:0]   fab_rsp_status    [2];
  logic [255:0] fab_rsp_data      [2];
  logic         responses_empty;

  assign fab_rsp_ready = '{fab0_rsp_ready, fab1_rsp_ready};

  amo_merge u_merge (
    .core_clk          (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .slice_rsp_valid   (slice_rsp_valid),
    .slice_rsp_ready   (slice_rsp_ready),
    .slice_rsp_tag     (slice_rsp_tag),
    .slice_rsp_illegal (slice_rsp_illegal),
    .slice_rsp_data    (slice_rsp_data),
    .disabled_take     (disabled_take),
    .disabled_tag      (head_tag),
    .disabled_free     (disabled_free),
    .rsp_valid         (fab_rsp_valid),
    .rsp_ready         (fab_rsp_ready),
    .rsp_tag           (fab_rsp_tag),
    .rsp_status        (fab_rsp_status),
    .rsp_data          (fab_rsp_data),
    .responses_empty   (responses_empty),
    .backlog_full      (backlog_full)
  );

  assign fab0_rsp_valid  = fab_rsp_valid[0];
  assign fab0_rsp_tag    = fab_rsp_tag[0];
  assign fab0_rsp_status = fab_rsp_status[0];
  assign fab0_rsp_data   = fab_rsp_data[0];
  assign fab1_rsp_valid  = fab_rsp_valid[1];
  assign fab1_rsp_tag    = fab_rsp_tag[1];
  assign fab1_rsp_status = fab_rsp_status[1];
  assign fab1_rsp_data   = fab_rsp_data[1];

  // slice status
  // register the drain condition, which gathers valid bits from every
  // section of the hub.
  logic [7:0] slice_idle;
  logic [7:0] slice_idle_held;
  logic [7:0] slice_error;
  logic [7:0] slice_error_held;
  logic       hub_empty;

  assign hub_empty = held[0] == 2'd0 && held[1] == 2'd0 && queues_empty && responses_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      slice_idle_held  <= 8'd0;
      slice_error_held <= 8'd0;
      quiet            <= 1'b0;
    end else begin
      slice_idle_held  <= slice_idle;
      slice_error_held <= slice_error;
      quiet            <= hub_empty && slice_idle_held == 8'hff;
    end
  end

  assign error_event = {disabled_take[1], disabled_take[0], slice_error_held};

  // slices
  // rd_id[5] and rsp_status[1] are constant inside the slice, and its timing
  // view gives those pins no arc. they drive nothing here and the top ties
  // its own rd_id[5] low, so that no port or register hangs on an untimed pin.
  logic [3:0] slice_scan_out [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] slice_rd_id      [8];
  logic [1:0] slice_rsp_status [8];
  /* verilator lint_on UNUSEDSIGNAL */

  assign mem0_rd_id = {1'b0, slice_rd_id[0][4:0]};
  assign mem1_rd_id = {1'b0, slice_rd_id[1][4:0]};
  assign mem2_rd_id = {1'b0, slice_rd_id[2][4:0]};
  assign mem3_rd_id = {1'b0, slice_rd_id[3][4:0]};
  assign mem4_rd_id = {1'b0, slice_rd_id[4][4:0]};
  assign mem5_rd_id = {1'b0, slice_rd_id[5][4:0]};
  assign mem6_rd_id = {1'b0, slice_rd_id[6][4:0]};
  assign mem7_rd_id = {1'b0, slice_rd_id[7][4:0]};

  for (genvar slice = 0; slice < 8; slice++) begin : g_status
    assign slice_rsp_illegal[slice] = slice_rsp_status[slice][0];
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_scan
    assign scan_out[slice] = slice_scan_out[slice][3];
  end

  // chains 8 to 16 hold only hub flops, which are stitched in layout, so
  // their outputs are tied low here.
  assign scan_out[16:8] = '0;

  amo_slice u_slice0 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[0][2:0], scan_in[0]}),
    .scan_out   (slice_scan_out[0]),
    .req_valid  (slice_req_valid[0]),
    .req_ready  (slice_req_ready[0]),
    .req_op     (slice_req_op[0]),
    .req_size   (slice_req_size[0]),
    .req_wide   (slice_req_wide[0]),
    .req_addr   (slice_req_addr[0]),
    .req_tag    (slice_req_tag[0]),
    .req_pchan  (slice_req_pchan[0]),
    .req_data   (slice_req_data[0]),
    .rsp_valid  (slice_rsp_valid[0]),
    .rsp_ready  (slice_rsp_ready[0]),
    .rsp_tag    (slice_rsp_tag[0]),
    .rsp_status (slice_rsp_status[0]),
    .rsp_data   (slice_rsp_data[0]),
    .rd_valid   (mem0_rd_valid),
    .rd_addr    (mem0_rd_addr),
    .rd_id      (slice_rd_id[0]),
    .rd_credit  (mem0_rd_credit),
    .ret_valid  (mem0_ret_valid),
    .ret_id     (mem0_ret_id),
    .ret_data   (mem0_ret_data),
    .wr_valid   (mem0_wr_valid),
    .wr_addr    (mem0_wr_addr),
    .wr_data    (mem0_wr_data),
    .wr_mask    (mem0_wr_mask),
    .wr_credit  (mem0_wr_credit),
    .slice_idle (slice_idle[0]),
    .err_event  (slice_error[0])
  );

  amo_slice u_slice1 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[1][2:0], scan_in[1]}),
    .scan_out   (slice_scan_out[1]),
    .req_valid  (slice_req_valid[1]),
    .req_ready  (slice_req_ready[1]),
    .req_op     (slice_req_op[1]),
    .req_size   (slice_req_size[1]),
    .req_wide   (slice_req_wide[1]),
    .req_addr   (slice_req_addr[1]),
    .req_tag    (slice_req_tag[1]),
    .req_pchan  (slice_req_pchan[1]),
    .req_data   (slice_req_data[1]),
    .rsp_valid  (slice_rsp_valid[1]),
    .rsp_ready  (slice_rsp_ready[1]),
    .rsp_tag    (slice_rsp_tag[1]),
    .rsp_status (slice_rsp_status[1]),
    .rsp_data   (slice_rsp_data[1]),
    .rd_valid   (mem1_rd_valid),
    .rd_addr    (mem1_rd_addr),
    .rd_id      (slice_rd_id[1]),
    .rd_credit  (mem1_rd_credit),
    .ret_valid  (mem1_ret_valid),
    .ret_id     (mem1_ret_id),
    .ret_data   (mem1_ret_data),
    .wr_valid   (mem1_wr_valid),
    .wr_addr    (mem1_wr_addr),
    .wr_data    (mem1_wr_data),
    .wr_mask    (mem1_wr_mask),
    .wr_credit  (mem1_wr_credit),
    .slice_idle (slice_idle[1]),
    .err_event  (slice_error[1])
  );

  amo_slice u_slice2 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[2][2:0], scan_in[2]}),
    .scan_out   (slice_scan_out[2]),
    .req_valid  (slice_req_valid[2]),
    .req_ready  (slice_req_ready[2]),
    .req_op     (slice_req_op[2]),
    .req_size   (slice_req_size[2]),
    .req_wide   (slice_req_wide[2]),
    .req_addr   (slice_req_addr[2]),
    .req_tag    (slice_req_tag[2]),
    .req_pchan  (slice_req_pchan[2]),
    .req_data   (slice_req_data[2]),
    .rsp_valid  (slice_rsp_valid[2]),
    .rsp_ready  (slice_rsp_ready[2]),
    .rsp_tag    (slice_rsp_tag[2]),
    .rsp_status (slice_rsp_status[2]),
    .rsp_data   (slice_rsp_data[2]),
    .rd_valid   (mem2_rd_valid),
    .rd_addr    (mem2_rd_addr),
    .rd_id      (slice_rd_id[2]),
    .rd_credit  (mem2_rd_credit),
    .ret_valid  (mem2_ret_valid),
    .ret_id     (mem2_ret_id),
    .ret_data   (mem2_ret_data),
    .wr_valid   (mem2_wr_valid),
    .wr_addr    (mem2_wr_addr),
    .wr_data    (mem2_wr_data),
    .wr_mask    (mem2_wr_mask),
    .wr_credit  (mem2_wr_credit),
    .slice_idle (slice_idle[2]),
    .err_event  (slice_error[2])
  );

  amo_slice u_slice3 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[3][2:0], scan_in[3]}),
    .scan_out   (slice_scan_out[3]),
    .req_valid  (slice_req_valid[3]),
    .req_ready  (slice_req_ready[3]),
    .req_op     (slice_req_op[3]),
    .req_size   (slice_req_size[3]),
    .req_wide   (slice_req_wide[3]),
    .req_addr   (slice_req_addr[3]),
    .req_tag    (slice_req_tag[3]),
    .req_pchan  (slice_req_pchan[3]),
    .req_data   (slice_req_data[3]),
    .rsp_valid  (slice_rsp_valid[3]),
    .rsp_ready  (slice_rsp_ready[3]),
    .rsp_tag    (slice_rsp_tag[3]),
    .rsp_status (slice_rsp_status[3]),
    .rsp_data   (slice_rsp_data[3]),
    .rd_valid   (mem3_rd_valid),
    .rd_addr    (mem3_rd_addr),
    .rd_id      (slice_rd_id[3]),
    .rd_credit  (mem3_rd_credit),
    .ret_valid  (mem3_ret_valid),
    .ret_id     (mem3_ret_id),
    .ret_data   (mem3_ret_data),
    .wr_valid   (mem3_wr_valid),
    .wr_addr    (mem3_wr_addr),
    .wr_data    (mem3_wr_data),
    .wr_mask    (mem3_wr_mask),
    .wr_credit  (mem3_wr_credit),
    .slice_idle (slice_idle[3]),
    .err_event  (slice_error[3])
  );

  amo_slice u_slice4 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[4][2:0], scan_in[4]}),
    .scan_out   (slice_scan_out[4]),
    .req_valid  (slice_req_valid[4]),
    .req_ready  (slice_req_ready[4]),
    .req_op     (slice_req_op[4]),
    .req_size   (slice_req_size[4]),
    .req_wide   (slice_req_wide[4]),
    .req_addr   (slice_req_addr[4]),
    .req_tag    (slice_req_tag[4]),
    .req_pchan  (slice_req_pchan[4]),
    .req_data   (slice_req_data[4]),
    .rsp_valid  (slice_rsp_valid[4]),
    .rsp_ready  (slice_rsp_ready[4]),
    .rsp_tag    (slice_rsp_tag[4]),
    .rsp_status (slice_rsp_status[4]),
    .rsp_data   (slice_rsp_data[4]),
    .rd_valid   (mem4_rd_valid),
    .rd_addr    (mem4_rd_addr),
    .rd_id      (slice_rd_id[4]),
    .rd_credit  (mem4_rd_credit),
    .ret_valid  (mem4_ret_valid),
    .ret_id     (mem4_ret_id),
    .ret_data   (mem4_ret_data),
    .wr_valid   (mem4_wr_valid),
    .wr_addr    (mem4_wr_addr),
    .wr_data    (mem4_wr_data),
    .wr_mask    (mem4_wr_mask),
    .wr_credit  (mem4_wr_credit),
    .slice_idle (slice_idle[4]),
    .err_event  (slice_error[4])
  );

  amo_slice u_slice5 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[5][2:0], scan_in[5]}),
    .scan_out   (slice_scan_out[5]),
    .req_valid  (slice_req_valid[5]),
    .req_ready  (slice_req_ready[5]),
    .req_op     (slice_req_op[5]),
    .req_size   (slice_req_size[5]),
    .req_wide   (slice_req_wide[5]),
    .req_addr   (slice_req_addr[5]),
    .req_tag    (slice_req_tag[5]),
    .req_pchan  (slice_req_pchan[5]),
    .req_data   (slice_req_data[5]),
    .rsp_valid  (slice_rsp_valid[5]),
    .rsp_ready  (slice_rsp_ready[5]),
    .rsp_tag    (slice_rsp_tag[5]),
    .rsp_status (slice_rsp_status[5]),
    .rsp_data   (slice_rsp_data[5]),
    .rd_valid   (mem5_rd_valid),
    .rd_addr    (mem5_rd_addr),
    .rd_id      (slice_rd_id[5]),
    .rd_credit  (mem5_rd_credit),
    .ret_valid  (mem5_ret_valid),
    .ret_id     (mem5_ret_id),
    .ret_data   (mem5_ret_data),
    .wr_valid   (mem5_wr_valid),
    .wr_addr    (mem5_wr_addr),
    .wr_data    (mem5_wr_data),
    .wr_mask    (mem5_wr_mask),
    .wr_credit  (mem5_wr_credit),
    .slice_idle (slice_idle[5]),
    .err_event  (slice_error[5])
  );

  amo_slice u_slice6 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[6][2:0], scan_in[6]}),
    .scan_out   (slice_scan_out[6]),
    .req_valid  (slice_req_valid[6]),
    .req_ready  (slice_req_ready[6]),
    .req_op     (slice_req_op[6]),
    .req_size   (slice_req_size[6]),
    .req_wide   (slice_req_wide[6]),
    .req_addr   (slice_req_addr[6]),
    .req_tag    (slice_req_tag[6]),
    .req_pchan  (slice_req_pchan[6]),
    .req_data   (slice_req_data[6]),
    .rsp_valid  (slice_rsp_valid[6]),
    .rsp_ready  (slice_rsp_ready[6]),
    .rsp_tag    (slice_rsp_tag[6]),
    .rsp_status (slice_rsp_status[6]),
    .rsp_data   (slice_rsp_data[6]),
    .rd_valid   (mem6_rd_valid),
    .rd_addr    (mem6_rd_addr),
    .rd_id      (slice_rd_id[6]),
    .rd_credit  (mem6_rd_credit),
    .ret_valid  (mem6_ret_valid),
    .ret_id     (mem6_ret_id),
    .ret_data   (mem6_ret_data),
    .wr_valid   (mem6_wr_valid),
    .wr_addr    (mem6_wr_addr),
    .wr_data    (mem6_wr_data),
    .wr_mask    (mem6_wr_mask),
    .wr_credit  (mem6_wr_credit),
    .slice_idle (slice_idle[6]),
    .err_event  (slice_error[6])
  );

  amo_slice u_slice7 (
    .core_clk   (core_clk),
    .rst_n      (slice_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    ({slice_scan_out[7][2:0], scan_in[7]}),
    .scan_out   (slice_scan_out[7]),
    .req_valid  (slice_req_valid[7]),
    .req_ready  (slice_req_ready[7]),
    .req_op     (slice_req_op[7]),
    .req_size   (slice_req_size[7]),
    .req_wide   (slice_req_wide[7]),
    .req_addr   (slice_req_addr[7]),
    .req_tag    (slice_req_tag[7]),
    .req_pchan  (slice_req_pchan[7]),
    .req_data   (slice_req_data[7]),
    .rsp_valid  (slice_rsp_valid[7]),
    .rsp_ready  (slice_rsp_ready[7]),
    .rsp_tag    (slice_rsp_tag[7]),
    .rsp_status (slice_rsp_status[7]),
    .rsp_data   (slice_rsp_data[7]),
    .rd_valid   (mem7_rd_valid),
    .rd_addr    (mem7_rd_addr),
    .rd_id      (slice_rd_id[7]),
    .rd_credit  (mem7_rd_credit),
    .ret_valid  (mem7_ret_valid),
    .ret_id     (mem7_ret_id),
    .ret_data   (mem7_ret_data),
    .wr_valid   (mem7_wr_valid),
    .wr_addr    (mem7_wr_addr),
    .wr_data    (mem7_wr_data),
    .wr_mask    (mem7_wr_mask),
    .wr_credit  (mem7_wr_credit),
    .slice_idle (slice_idle[7]),
    .err_event  (slice_error[7])
  );

endmodule
