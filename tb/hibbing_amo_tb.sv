`timescale 1ns/1ps

module hibbing_amo_tb;

  import amo_ref_pkg::*;

  typedef struct {
    int           op;
    int           size;
    bit           wide;
    logic [35:0]  addr;
    logic [255:0] data;
    int           tag;
    bit           cas_match;
    longint       not_before;
  } request_t;

  localparam real REG_PERIOD_NS = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 8;
  localparam logic [31:0] ID_VALUE = 32'h414D4F01;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_INTERLEAVE = 8'h04;
  localparam logic [7:0] ADDR_SLICE_EN   = 8'h08;
  localparam logic [7:0] ADDR_CONTROL    = 8'h0C;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_ERROR      = 8'h14;

  real    period_ns = 1.176;
  string  test = "workload";
  int     seed = 1;
  longint cycle = 0;
  longint reg_cycle = 0;
  longint watchdog_cycles = 120000;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // fabric ports
  logic         fab_req_valid[2];
  wire          fab_req_ready[2];
  logic [3:0]   fab_req_op[2];
  logic [1:0]   fab_req_size[2];
  logic         fab_req_wide[2];
  logic [35:0]  fab_req_addr[2];
  logic [9:0]   fab_req_tag[2];
  logic [255:0] fab_req_data[2];
  wire          fab_rsp_valid[2];
  logic         fab_rsp_ready[2];
  wire  [9:0]   fab_rsp_tag[2];
  wire  [1:0]   fab_rsp_status[2];
  wire  [255:0] fab_rsp_data[2];

  // memory ports
  wire          mem_rd_valid[8];
  wire  [30:0]  mem_rd_addr[8];
  wire  [5:0]   mem_rd_id[8];
  wire  [3:0]   mem_rd_credit[8];
  wire          mem_ret_valid[8];
  wire  [5:0]   mem_ret_id[8];
  wire  [255:0] mem_ret_data[8];
  wire          mem_wr_valid[8];
  wire  [30:0]  mem_wr_addr[8];
  wire  [255:0] mem_wr_data[8];
  wire  [31:0]  mem_wr_mask[8];
  wire  [3:0]   mem_wr_credit[8];
  wire          mem_quiet[8];

  // register port
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire          csr_error;
  wire  [16:0]  scan_out;

  // controller settings, one set per slice
  logic [3:0] hold_reads[8];
  logic [3:0] hold_writes[8];
  logic       hold_returns[8];
  logic       noise_in_reset = 1'b0;
  logic       noise_now = 1'b0;
  int         latency_min = 8;
  int         latency_max = 30;
  int         return_spread = 8;
  int         write_latency_min = -1;
  int         write_latency_max = -1;
  int         return_min = 0;
  logic [3:0] model_shift = '0;

  hibbing_amo dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (17'b0),
    .scan_out        (scan_out),
    .fab0_req_valid  (fab_req_valid[0]),
    .fab0_req_ready  (fab_req_ready[0]),
    .fab0_req_op     (fab_req_op[0]),
    .fab0_req_size   (fab_req_size[0]),
    .fab0_req_wide   (fab_req_wide[0]),
    .fab0_req_addr   (fab_req_addr[0]),
    .fab0_req_tag    (fab_req_tag[0]),
    .fab0_req_data   (fab_req_data[0]),
    .fab0_rsp_valid  (fab_rsp_valid[0]),
    .fab0_rsp_ready  (fab_rsp_ready[0]),
    .fab0_rsp_tag    (fab_rsp_tag[0]),
    .fab0_rsp_status (fab_rsp_status[0]),
    .fab0_rsp_data   (fab_rsp_data[0]),
    .fab1_req_valid  (fab_req_valid[1]),
    .fab1_req_ready  (fab_req_ready[1]),
    .fab1_req_op     (fab_req_op[1]),
    .fab1_req_size   (fab_req_size[1]),
    .fab1_req_wide   (fab_req_wide[1]),
    .fab1_req_addr   (fab_req_addr[1]),
    .fab1_req_tag    (fab_req_tag[1]),
    .fab1_req_data   (fab_req_data[1]),
    .fab1_rsp_valid  (fab_rsp_valid[1]),
    .fab1_rsp_ready  (fab_rsp_ready[1]),
    .fab1_rsp_tag    (fab_rsp_tag[1]),
    .fab1_rsp_status (fab_rsp_status[1]),
    .fab1_rsp_data   (fab_rsp_data[1]),
    .mem0_rd_valid   (mem_rd_valid[0]),
    .mem0_rd_addr    (mem_rd_addr[0]),
    .mem0_rd_id      (mem_rd_id[0]),
    .mem0_rd_credit  (mem_rd_credit[0]),
    .mem0_ret_valid  (mem_ret_valid[0]),
    .mem0_ret_id     (mem_ret_id[0]),
    .mem0_ret_data   (mem_ret_data[0]),
    .mem0_wr_valid   (mem_wr_valid[0]),
    .mem0_wr_addr    (mem_wr_addr[0]),
    .mem0_wr_data    (mem_wr_data[0]),
    .mem0_wr_mask    (mem_wr_mask[0]),
    .mem0_wr_credit  (mem_wr_credit[0]),
    .mem1_rd_valid   (mem_rd_valid[1]),
    .mem1_rd_addr    (mem_rd_addr[1]),
    .mem1_rd_id      (mem_rd_id[1]),
    .mem1_rd_credit  (mem_rd_credit[1]),
    .mem1_ret_valid  (mem_ret_valid[1]),
    .mem1_ret_id     (mem_ret_id[1]),
    .mem1_ret_data   (mem_ret_data[1]),
    .mem1_wr_valid   (mem_wr_valid[1]),
    .mem1_wr_addr    (mem_wr_addr[1]),
    .mem1_wr_data    (mem_wr_data[1]),
    .mem1_wr_mask    (mem_wr_mask[1]),
    .mem1_wr_credit  (mem_wr_credit[1]),
    .mem2_rd_valid   (mem_rd_valid[2]),
    .mem2_rd_addr    (mem_rd_addr[2]),
    .mem2_rd_id      (mem_rd_id[2]),
    .mem2_rd_credit  (mem_rd_credit[2]),
    .mem2_ret_valid  (mem_ret_valid[2]),
    .mem2_ret_id     (mem_ret_id[2]),
    .mem2_ret_data   (mem_ret_data[2]),
    .mem2_wr_valid   (mem_wr_valid[2]),
    .mem2_wr_addr    (mem_wr_addr[2]),
    .mem2_wr_data    (mem_wr_data[2]),
    .mem2_wr_mask    (mem_wr_mask[2]),
    .mem2_wr_credit  (mem_wr_credit[2]),
    .mem3_rd_valid   (mem_rd_valid[3]),
    .mem3_rd_addr    (mem_rd_addr[3]),
    .mem3_rd_id      (mem_rd_id[3]),
    .mem3_rd_credit  (mem_rd_credit[3]),
    .mem3_ret_valid  (mem_ret_valid[3]),
    .mem3_ret_id     (mem_ret_id[3]),
    .mem3_ret_data   (mem_ret_data[3]),
    .mem3_wr_valid   (mem_wr_valid[3]),
    .mem3_wr_addr    (mem_wr_addr[3]),
    .mem3_wr_data    (mem_wr_data[3]),
    .mem3_wr_mask    (mem_wr_mask[3]),
    .mem3_wr_credit  (mem_wr_credit[3]),
    .mem4_rd_valid   (mem_rd_valid[4]),
    .mem4_rd_addr    (mem_rd_addr[4]),
    .mem4_rd_id      (mem_rd_id[4]),
    .mem4_rd_credit  (mem_rd_credit[4]),
    .mem4_ret_valid  (mem_ret_valid[4]),
    .mem4_ret_id     (mem_ret_id[4]),
    .mem4_ret_data   (mem_ret_data[4]),
    .mem4_wr_valid   (mem_wr_valid[4]),
    .mem4_wr_addr    (mem_wr_addr[4]),
    .mem4_wr_data    (mem_wr_data[4]),
    .mem4_wr_mask    (mem_wr_mask[4]),
    .mem4_wr_credit  (mem_wr_credit[4]),
    .mem5_rd_valid   (mem_rd_valid[5]),
    .mem5_rd_addr    (mem_rd_addr[5]),
    .mem5_rd_id      (mem_rd_id[5]),
    .mem5_rd_credit  (mem_rd_credit[5]),
    .mem5_ret_valid  (mem_ret_valid[5]),
    .mem5_ret_id     (mem_ret_id[5]),
    .mem5_ret_data   (mem_ret_data[5]),
    .mem5_wr_valid   (mem_wr_valid[5]),
    .mem5_wr_addr    (mem_wr_addr[5]),
    .mem5_wr_data    (mem_wr_data[5]),
    .mem5_wr_mask    (mem_wr_mask[5]),
    .mem5_wr_credit  (mem_wr_credit[5]),
    .mem6_rd_valid   (mem_rd_valid[6]),
    .mem6_rd_addr    (mem_rd_addr[6]),
    .mem6_rd_id      (mem_rd_id[6]),
    .mem6_rd_credit  (mem_rd_credit[6]),
    .mem6_ret_valid  (mem_ret_valid[6]),
    .mem6_ret_id     (mem_ret_id[6]),
    .mem6_ret_data   (mem_ret_data[6]),
    .mem6_wr_valid   (mem_wr_valid[6]),
    .mem6_wr_addr    (mem_wr_addr[6]),
    .mem6_wr_data    (mem_wr_data[6]),
    .mem6_wr_mask    (mem_wr_mask[6]),
    .mem6_wr_credit  (mem_wr_credit[6]),
    .mem7_rd_valid   (mem_rd_valid[7]),
    .mem7_rd_addr    (mem_rd_addr[7]),
    .mem7_rd_id      (mem_rd_id[7]),
    .mem7_rd_credit  (mem_rd_credit[7]),
    .mem7_ret_valid  (mem_ret_valid[7]),
    .mem7_ret_id     (mem_ret_id[7]),
    .mem7_ret_data   (mem_ret_data[7]),
    .mem7_wr_valid   (mem_wr_valid[7]),
    .mem7_wr_addr    (mem_wr_addr[7]),
    .mem7_wr_data    (mem_wr_data[7]),
    .mem7_wr_mask    (mem_wr_mask[7]),
    .mem7_wr_credit  (mem_wr_credit[7]),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .csr_error       (csr_error)
  );

  for (genvar k = 0; k < 8; k++) begin : g_mem
    amo_mem_model u_mem (
      .core_clk       (core_clk),
      .rst_n          (core_rst_n),
      .shift          (model_shift),
      .hold_reads     (hold_reads[k]),
      .hold_writes    (hold_writes[k]),
      .hold_returns   (hold_returns[k]),
      .noise_in_reset (noise_now),
      .latency_min    (latency_min),
      .latency_max    (latency_max),
      .return_spread  (return_spread),
      .quiet          (mem_quiet[k]),
      .rd_valid       (mem_rd_valid[k]),
      .rd_addr        (mem_rd_addr[k]),
      .rd_id          (mem_rd_id[k]),
      .rd_credit      (mem_rd_credit[k]),
      .ret_valid      (mem_ret_valid[k]),
      .ret_id         (mem_ret_id[k]),
      .ret_data       (mem_ret_data[k]),
      .wr_valid       (mem_wr_valid[k]),
      .wr_addr        (mem_wr_addr[k]),
      .wr_data        (mem_wr_data[k]),
      .wr_mask        (mem_wr_mask[k]),
      .wr_credit      (mem_wr_credit[k])
    );

    // write latency and least return delay of the latency run
    always @(write_latency_min, write_latency_max, return_min) begin
      u_mem.write_latency_min = write_latency_min;
      u_mem.write_latency_max = write_latency_max;
      u_mem.return_min = return_min;
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  amo_ref_model model;

  // settings as the registers hold them, and as the hub applies them
  logic [3:0] reg_shift = '0;
  logic [7:0] reg_enable = 8'hff;
  logic [3:0] hub_shift = '0;
  logic [7:0] hub_enable = 8'hff;
  bit         update_pending = 0;
  int         quiet_run = 0;
  int         era = 0;
  int         sector_slice[logic [30:0]];
  int         sector_era[logic [30:0]];
  int         tag_slice[int];

  // fabric driving
  request_t drive_queue[2][$];
  bit       head_on_port[2];
  request_t presented[2];
  bit       tag_used[2][1024];
  int       tag_cursor = 0;

  // monitor state
  bit       core_reset_acted = 0;
  int       core_low_age = 0;
  int       core_high_age = 0;
  bit       rsp_stalled[2];
  logic [9:0]   rsp_tag_last[2];
  logic [1:0]   rsp_status_last[2];
  logic [255:0] rsp_data_last[2];
  int       memory_reads = 0;
  int       memory_writes = 0;
  int       writes_of_sector[logic [30:0]];
  longint   window_start = -1;
  longint   window_end = -1;
  longint   window_accepts = 0;
  logic [9:0] error_expected = '0;
  bit       resume_watch = 0;
  longint   resume_cycle = -1;
  int       resume_stall[2];
  bit       record_answers = 0;
  int       answer_slices[2][$];

  // offered load of the rate runs
  bit       stream_on = 0;
  int       stream_slices[2][$];
  int       stream_count = 0;
  bit       stream_log = 0;
  longint   log_start = 0;
  int       accepts_of_cycle[$];
  bit       port_accepts_of_cycle[2][$];
  bit       port_responses_of_cycle[2][$];

  // one slice per port, each over a small set of sectors that it hits in turn
  bit       own_slices = 0;
  int       own_slice[2];
  int       own_count[2];

  function automatic int slice_of(logic [30:0] sector, logic [3:0] shift);
    logic [30:0] shifted;
    shifted = sector >> shift;
    return int'(shifted[4:2]);
  endfunction

  // the setting took effect if a request is accepted after a drained, quiet spell
  task automatic apply_pending();
    void'(model.compare_memory($sformatf("drain before settings update %0d", era + 1)));
    hub_shift = reg_shift;
    hub_enable = reg_enable;
    model_shift = reg_shift;
    update_pending = 0;
    era++;
    resume_cycle = cycle;
    resume_stall = '{0, 0};
  endtask

  always @(posedge core_clk) begin
    bit any_accept;
    int accepted;
    int port;
    int slice;
    int status;
    longint started;

    cycle = cycle + 1;
    now = cycle;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      pass_or_fail("hibbing_amo_tb");
      $finish;
    end

    if (!core_rst_n) begin
      if (core_high_age > 0) core_low_age = 0;
      core_low_age++;
      core_high_age = 0;
      core_reset_acted = 1;
    end else begin
      core_high_age++;
    end

    // outputs held low through a core reset and for 4 cycles after its release
    if (core_reset_acted && core_low_age >= 5 && (!core_rst_n || core_high_age <= 5)) begin
      for (int p = 0; p < 2; p++) begin
        check_count++;
        if (fab_req_ready[p] !== 1'b0 || fab_rsp_valid[p] !== 1'b0)
          fail($sformatf("core reset: fab%0d req_ready %b rsp_valid %b, both must be low", p, fab_req_ready[p], fab_rsp_valid[p]));
      end
    end
    // the controller drives random values once the reset has reached the slices
    noise_now <= noise_in_reset && !core_rst_n && core_low_age >= 6;

    if (core_reset_acted && core_low_age >= 7 && (!core_rst_n || core_high_age <= 5)) begin
      for (int k = 0; k < 8; k++) begin
        check_count++;
        if (mem_rd_valid[k] !== 1'b0 || mem_wr_valid[k] !== 1'b0)
          fail($sformatf("core reset: mem%0d rd_valid %b wr_valid %b, both must be low", k, mem_rd_valid[k], mem_wr_valid[k]));
      end
    end

    if (core_reset_acted && core_rst_n && core_high_age > 4) begin
      for (int p = 0; p < 2; p++)
        if ($isunknown({fab_req_ready[p], fab_rsp_valid[p]})) fail($sformatf("fab%0d control output unknown", p));
      for (int k = 0; k < 8; k++)
        if ($isunknown({mem_rd_valid[k], mem_wr_valid[k]})) fail($sformatf("mem%0d control output unknown", k));

      // arrival order: port 0 ahead of port 1
      any_accept = 0;
      for (int p = 0; p < 2; p++) any_accept |= fab_req_valid[p] && fab_req_ready[p];
      if (any_accept && update_pending && quiet_run >= 4) apply_pending();
      accepted = 0;
      for (int p = 0; p < 2; p++) begin
        if (fab_req_valid[p] && fab_req_ready[p]) begin
          accepted++;
          slice = slice_of(fab_req_addr[p][35:5], hub_shift);
          status = model.accept(p, int'(fab_req_tag[p]), int'(fab_req_op[p]), int'(fab_req_size[p]), fab_req_wide[p],
                                fab_req_addr[p], fab_req_data[p], !hub_enable[slice], cycle);
          tag_slice[tag_key(p, int'(fab_req_tag[p]))] = slice;
          if (drive_queue[p].size() > 0) drive_queue[p].delete(0);
          head_on_port[p] = 0;
          if (window_start >= 0 && cycle >= window_start && cycle < window_end) window_accepts++;
        end
      end
      if (stream_log) begin
        accepts_of_cycle.push_back(accepted);
        for (int p = 0; p < 2; p++) port_accepts_of_cycle[p].push_back(fab_req_valid[p] && fab_req_ready[p]);
        for (int p = 0; p < 2; p++) port_responses_of_cycle[p].push_back(fab_rsp_valid[p] && fab_rsp_ready[p]);
      end

      // accepted again from the cycle after the update is applied
      if (resume_watch && resume_cycle >= 0 && cycle > resume_cycle && cycle <= resume_cycle + 8) begin
        for (int p = 0; p < 2; p++) begin
          if (fab_req_valid[p] && !fab_req_ready[p]) resume_stall[p]++;
          check_count++;
          if (resume_stall[p] == 3)
            fail($sformatf("fab%0d held off again within 8 cycles of the update being applied", p));
        end
      end

      // responses
      for (int p = 0; p < 2; p++) begin
        // a core reset may drop a response that waits for rsp_ready
        if (rsp_stalled[p] && core_high_age > 5) begin
          check_count++;
          if (!fab_rsp_valid[p] || fab_rsp_tag[p] !== rsp_tag_last[p] || fab_rsp_status[p] !== rsp_status_last[p]
              || fab_rsp_data[p] !== rsp_data_last[p])
            fail($sformatf("fab%0d rsp_valid dropped or its payload changed before rsp_ready", p));
        end
        rsp_stalled[p] = fab_rsp_valid[p] && !fab_rsp_ready[p];
        rsp_tag_last[p] = fab_rsp_tag[p];
        rsp_status_last[p] = fab_rsp_status[p];
        rsp_data_last[p] = fab_rsp_data[p];
        if (fab_rsp_valid[p] && fab_rsp_ready[p]) begin
          started = model.respond(p, int'(fab_rsp_tag[p]), int'(fab_rsp_status[p]), fab_rsp_data[p], cycle);
          tag_used[p][fab_rsp_tag[p]] = 0;
          if (fab_rsp_status[p] == 2'(STATUS_ILLEGAL) && tag_slice.exists(tag_key(p, int'(fab_rsp_tag[p]))))
            error_expected[tag_slice[tag_key(p, int'(fab_rsp_tag[p]))]] = 1'b1;
          if (fab_rsp_status[p] == 2'(STATUS_DISABLED)) error_expected[8 + p] = 1'b1;
          if (record_answers && tag_slice.exists(tag_key(p, int'(fab_rsp_tag[p]))))
            answer_slices[p].push_back(tag_slice[tag_key(p, int'(fab_rsp_tag[p]))]);
          tag_slice.delete(tag_key(p, int'(fab_rsp_tag[p])));
        end
      end

      // memory ports: each sector belongs to exactly one slice under the applied setting
      for (int k = 0; k < 8; k++) begin
        if (mem_rd_valid[k]) begin
          memory_reads++;
          memory_access(k, mem_rd_addr[k], "read");
        end
        if (mem_wr_valid[k]) begin
          memory_writes++;
          if (!writes_of_sector.exists(mem_wr_addr[k])) writes_of_sector[mem_wr_addr[k]] = 0;
          writes_of_sector[mem_wr_addr[k]] = writes_of_sector[mem_wr_addr[k]] + 1;
          memory_access(k, mem_wr_addr[k], "write");
          model.check_write(mem_wr_addr[k], mem_wr_mask[k]);
        end
      end

      quiet_run = (model.outstanding() == 0 && all_quiet()) ? quiet_run + 1 : 0;
    end

    drive();
    for (int p = 0; p < 2; p++) begin
      fab_req_valid[p] <= head_on_port[p];
      if (head_on_port[p]) begin
        fab_req_op[p] <= 4'(presented[p].op);
        fab_req_size[p] <= 2'(presented[p].size);
        fab_req_wide[p] <= presented[p].wide;
        fab_req_addr[p] <= presented[p].addr;
        fab_req_tag[p] <= 10'(presented[p].tag);
        fab_req_data[p] <= presented[p].data;
      end else begin
        fab_req_op[p] <= 4'($urandom);
        fab_req_addr[p] <= {$urandom, 4'($urandom)};
        fab_req_data[p] <= {8{$urandom}};
      end
    end
  end

  function automatic bit all_quiet();
    for (int k = 0; k < 8; k++) if (!mem_quiet[k]) return 0;
    return 1;
  endfunction

  function automatic void memory_access(int k, logic [30:0] sector, string kind);
    int owner;
    owner = slice_of(sector, hub_shift);
    check_count++;
    if (owner != k)
      fail($sformatf("mem%0d %s of sector 0x%0h, which slice %0d serves under SHIFT %0d", k, kind, sector, owner, hub_shift));
    if (!hub_enable[k]) begin
      fail($sformatf("mem%0d %s of sector 0x%0h while slice %0d is disabled", k, kind, sector, k));
    end
    if (sector_era.exists(sector) && sector_era[sector] == era && sector_slice[sector] != k)
      fail($sformatf("sector 0x%0h served by slice %0d and slice %0d under one setting", sector, sector_slice[sector], k));
    sector_era[sector] = era;
    sector_slice[sector] = k;
  endfunction

  // inputs change just after the edge that sampled them
  task automatic drive();
    request_t head;
    sector_t current;
    for (int p = 0; p < 2; p++) begin
      if (stream_on && core_rst_n && !head_on_port[p] && drive_queue[p].size() == 0) push(p, stream_request(p));
      if (!core_rst_n) begin
        head_on_port[p] = 0;
      end else if (!head_on_port[p] && drive_queue[p].size() > 0 && cycle >= drive_queue[p][0].not_before) begin
        head = drive_queue[p][0];
        head.tag = new_tag(p);
        if (head.op == OP_CAS && head.cas_match) begin
          current = model.golden.read(head.addr[35:5]);
          for (int j = 0; j < 32; j++)
            if (j >= int'(head.addr[4:0]) && j < int'(head.addr[4:0]) + size_bytes(head.size))
              head.data[8*j +: 8] = current[8*j +: 8];
        end
        drive_queue[p][0] = head;
        head_on_port[p] = 1;
      end
      if (head_on_port[p]) presented[p] = drive_queue[p][0];
    end
  endtask

  function automatic int new_tag(int port);
    for (int i = 0; i < 1024; i++) begin
      tag_cursor = (tag_cursor + 1) % 1024;
      if (!tag_used[port][tag_cursor]) begin
        tag_used[port][tag_cursor] = 1;
        return tag_cursor;
      end
    end
    fail("bench ran out of tags");
    return 0;
  endfunction

  // register port

  logic csr_req_sampled = 1'b0;
  logic csr_ack_last = 1'b0;
  int   csr_wait = 0;
  int   reg_low_age = 0;
  int   reg_high_age = 0;
  bit   reg_reset_acted = 0;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (!reg_rst_n) begin
      reg_low_age++;
      reg_high_age = 0;
      reg_reset_acted = 1;
    end else begin
      reg_high_age++;
      if (reg_high_age == 1) reg_low_age = 0;
    end
    if (reg_reset_acted && !reg_rst_n && reg_low_age >= 4) begin
      check_count++;
      if (csr_ack !== 1'b0) fail("csr_ack high while reg_rst_n is asserted");
    end
    if (reg_reset_acted && reg_rst_n && reg_high_age > 1) begin
      if ($isunknown(csr_ack)) fail("csr_ack unknown");
      if (csr_ack && !csr_req_sampled) fail("csr_ack without a request");
      if (csr_ack && csr_ack_last) fail("csr_ack high for two cycles");
      if (csr_req_sampled && !csr_ack && !csr_ack_last) begin
        csr_wait++;
        if (csr_wait >= 4) fail($sformatf("csr_ack missing %0d reg_clk cycles after csr_req", csr_wait + 1));
      end
    end
    if (!reg_rst_n || !csr_req_sampled || csr_ack) csr_wait = 0;
    csr_ack_last = reg_rst_n && csr_ack;
    csr_req_sampled = csr_req;
  end

  task automatic reg_cycles(int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // one register access; ok is 0 when a reset cut it short
  task automatic csr_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit ok);
    int waited;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    waited = 0;
    ok = 0;
    rdata = '0;
    error = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) break;
      if (csr_ack === 1'b1) begin
        rdata = csr_rdata;
        error = csr_error;
        ok = 1;
        if (write && !error) written(addr, wdata);
        break;
      end
      waited++;
      if (waited > 8) begin
        fail($sformatf("register access to 0x%02h never acknowledged", addr));
        break;
      end
    end
    @(negedge reg_clk);
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = 8'($urandom);
    csr_wdata = $urandom;
    if (ok) begin
      check_count++;
      if ((write || error) && rdata !== '0)
        fail($sformatf("csr_rdata 0x%08h with %s, must be zero", rdata, error ? "csr_error" : "a write"));
    end
  endtask

  // register side effects the bench must follow
  function automatic void written(logic [7:0] addr, logic [31:0] wdata);
    case (addr)
      ADDR_INTERLEAVE: begin
        reg_shift = wdata[3:0];
        update_pending = 1;
      end
      ADDR_SLICE_EN: begin
        reg_enable = wdata[7:0];
        update_pending = 1;
      end
      ADDR_CONTROL: if (wdata[0]) update_pending = 1;
      ADDR_ERROR: error_expected = error_expected & ~wdata[9:0];
      default: ;
    endcase
  endfunction

  task automatic csr_read(logic [7:0] addr, output logic [31:0] value);
    bit error;
    bit ok;
    csr_access(0, addr, 32'h0, value, error, ok);
    check_count++;
    if (ok && error) fail($sformatf("read of register 0x%02h answered with csr_error", addr));
  endtask

  task automatic csr_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    csr_read(addr, value);
    check_count++;
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic csr_write_expect(logic [7:0] addr, logic [31:0] wdata, bit expect_error, string what);
    logic [31:0] value;
    bit error;
    bit ok;
    csr_access(1, addr, wdata, value, error, ok);
    check_count++;
    if (ok && error != expect_error)
      fail($sformatf("%s: write of 0x%08h to register 0x%02h gave csr_error %0d, expected %0d", what, wdata, addr, error, expect_error));
  endtask

  // wait until the update has been applied
  task automatic wait_settled(int limit, string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      csr_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b10) break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS still 0x%08h after %0d reads", what, status, tries));
        break;
      end
    end
  endtask

  // traffic helpers

  logic [30:0] region = '0;

  function automatic logic [30:0] sector_for(int slice, int index);
    logic [30:0] sector;
    sector = region | (31'(index) << 21);
    // slice and pool bits under the setting last written
    for (int b = 0; b < 3; b++) sector[reg_shift + 2 + b] = slice[b];
    sector[reg_shift +: 2] = 2'(index);
    return sector;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      case ($urandom % 8)
        0: value[32*i +: 32] = 32'h0;
        1: value[32*i +: 32] = 32'hffffffff;
        2: value[32*i +: 32] = 32'h80000000;
        3: value[32*i +: 32] = 32'h7fffffff;
        default: value[32*i +: 32] = $urandom;
      endcase
    end
    return value;
  endfunction

  function automatic request_t make(int op, int size, bit wide, logic [30:0] sector, int offset);
    request_t r;
    r.op = op;
    r.size = size;
    r.wide = wide;
    r.addr = {sector, 5'(offset)};
    r.data = random_data();
    r.tag = -1;
    r.cas_match = 0;
    r.not_before = 0;
    return r;
  endfunction

  function automatic request_t random_legal(logic [30:0] sector);
    int op;
    int size;
    bit wide;
    request_t r;
    op = $urandom % 10;
    if (op == OP_CAS) begin
      size = $urandom % 3;
      wide = 0;
    end else begin
      size = $urandom % 4;
      wide = (size == 0) ? 0 : $urandom % 2;
    end
    r = make(op, size, wide, sector, ($urandom % (32 / size_bytes(size))) * size_bytes(size));
    r.cas_match = ($urandom % 5) < 3;
    return r;
  endfunction

  function automatic request_t random_illegal(logic [30:0] sector);
    case ($urandom % 4)
      0: return make(10 + $urandom % 6, $urandom % 4, $urandom % 2, sector, 0);
      1: return make($urandom % 9, 0, 1, sector, 0);
      2: return make(OP_CAS, 3, 0, sector, 0);
      default: return make($urandom % 9, 2, 0, sector, 8);
    endcase
  endfunction

  task automatic push(int port, request_t r);
    drive_queue[port].push_back(r);
  endtask

  // a sector never used before, on a slice of the port's set other than the one the other port offers
  function automatic request_t stream_request(int port);
    int choices[$];
    int slice;
    int size;
    int ops[6] = '{OP_ADD, OP_XOR, OP_SWAP, OP_AND, OP_OR, OP_UMAX};
    logic [30:0] sector;
    if (own_slices) return own_request(port);
    foreach (stream_slices[port][i])
      if (!head_on_port[1 - port] || stream_slices[port][i] != slice_of(presented[1 - port].addr[35:5], hub_shift))
        choices.push_back(stream_slices[port][i]);
    slice = choices[$urandom % choices.size()];
    sector = {26'(region) + 26'(stream_count), 3'(slice), 2'(stream_count)};
    stream_count++;
    size = $urandom % 4;
    return make(ops[$urandom % 6], size, (size == 0) ? 0 : $urandom % 2, sector,
                ($urandom % (32 / size_bytes(size))) * size_bytes(size));
  endfunction

  // four sectors in turn, each hit four times and then replaced by a new one, so every request
  // hits a READING, STAGED or merging entry or misses with few entries in use
  localparam int OWN_SECTORS = 4;
  localparam int OWN_HITS = 4;

  function automatic request_t own_request(int port);
    int index;
    int size;
    int ops[6] = '{OP_ADD, OP_XOR, OP_SWAP, OP_AND, OP_OR, OP_UMAX};
    logic [30:0] sector;
    index = (own_count[port] / (OWN_SECTORS * OWN_HITS)) * OWN_SECTORS + own_count[port] % OWN_SECTORS;
    own_count[port]++;
    sector = {26'(region) + 26'({index, 1'(port)}), 3'(own_slice[port]), 2'(index)};
    size = $urandom % 4;
    return make(ops[$urandom % 6], size, (size == 0) ? 0 : $urandom % 2, sector,
                ($urandom % (32 / size_bytes(size))) * size_bytes(size));
  endfunction

  task automatic stream_start(int port0_first, int port0_last, int port1_first, int port1_last);
    for (int p = 0; p < 2; p++) stream_slices[p].delete();
    for (int k = port0_first; k <= port0_last; k++) stream_slices[0].push_back(k);
    for (int k = port1_first; k <= port1_last; k++) stream_slices[1].push_back(k);
    accepts_of_cycle.delete();
    for (int p = 0; p < 2; p++) port_accepts_of_cycle[p].delete();
    for (int p = 0; p < 2; p++) port_responses_of_cycle[p].delete();
    log_start = cycle + 1;
    stream_log = 1;
    stream_on = 1;
  endtask

  task automatic stream_stop();
    stream_on = 0;
    stream_log = 0;
  endtask

  // tags in use, counting the request that the port offers
  function automatic int in_flight(int port);
    int count;
    count = 0;
    for (int t = 0; t < 1024; t++) count += tag_used[port][t];
    return count;
  endfunction

  function automatic bit logged(longint first, longint last);
    if (first >= log_start && last - log_start < accepts_of_cycle.size()) return 1;
    fail($sformatf("accepts asked for from cycle %0d to %0d, outside the logged cycles", first, last));
    return 0;
  endfunction

  // accepts on both ports at the edges from first to last, counted as the cycle counter runs
  function automatic int accepts_between(longint first, longint last);
    int total;
    total = 0;
    if (!logged(first, last)) return 0;
    for (longint c = first; c <= last; c++) total += accepts_of_cycle[c - log_start];
    return total;
  endfunction

  // fewest accepts in any run of span edges from first to last
  function automatic int fewest_accepts(longint first, longint last, int span);
    int total;
    int fewest;
    if (!logged(first, last)) return 0;
    total = accepts_between(first, first + span - 1);
    fewest = total;
    for (longint c = first + span; c <= last; c++) begin
      total += accepts_of_cycle[c - log_start] - accepts_of_cycle[c - span - log_start];
      if (total < fewest) fewest = total;
    end
    return fewest;
  endfunction

  // fewest accepts or responses of one port in any run of span edges from first to last
  function automatic int fewest_of_port(bit log[$], longint first, longint last, int span);
    int total;
    int fewest;
    if (!logged(first, last)) return 0;
    total = 0;
    for (longint c = first; c < first + span; c++) total += log[c - log_start];
    fewest = total;
    for (longint c = first + span; c <= last; c++) begin
      total += int'(log[c - log_start]) - int'(log[c - span - log_start]);
      if (total < fewest) fewest = total;
    end
    return fewest;
  endfunction

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (drive_queue[0].size() > 0 || drive_queue[1].size() > 0 || model.outstanding() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d and %0d requests not sent and %0d responses missing after %0d cycles",
                       drive_queue[0].size(), drive_queue[1].size(), model.outstanding(), limit));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet(int limit);
    longint start;
    int steady;
    start = cycle;
    steady = 0;
    while (steady < 40) begin
      steady = (drive_queue[0].size() == 0 && drive_queue[1].size() == 0 && model.outstanding() == 0 && all_quiet())
               ? steady + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("not quiet after %0d cycles: %0d responses missing", limit, model.outstanding()));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // random traffic on both ports for a number of requests each
  task automatic traffic(int count, int sectors_per_slice, int illegal_percent);
    int slice;
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < 2; p++) begin
        slice = $urandom % 8;
        if ($urandom % 100 < illegal_percent)
          push(p, random_illegal(sector_for(slice, $urandom % sectors_per_slice)));
        else
          push(p, random_legal(sector_for(slice, $urandom % sectors_per_slice)));
      end
    end
  endtask

  // the controller's queues and the hub lose everything in flight
  task automatic core_reset(int length);
    core_rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      drive_queue[p].delete();
      head_on_port[p] = 0;
    end
    core_cycles(length);
    model.drop_all();
    tag_slice.delete();
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 1024; t++) tag_used[p][t] = 0;
    hub_shift = reg_shift;
    hub_enable = reg_enable;
    model_shift = reg_shift;
    update_pending = 0;
    era++;
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset(int length);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_shift = '0;
    reg_enable = 8'hff;
    error_expected = '0;
    update_pending = 1;
    reg_cycles(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic final_check(string label);
    for (int k = 0; k < 8; k++) begin
      hold_reads[k] = '0;
      hold_writes[k] = '0;
      hold_returns[k] = 1'b0;
    end
    for (int p = 0; p < 2; p++) fab_rsp_ready[p] = 1'b1;
    wait_drained(20000);
    wait_quiet(20000);
    void'(model.compare_memory(label));
  endtask

  // tests

  task automatic test_workload();
    int slice;
    int hot;
    real rate;
    latency_min = 20;
    latency_max = 60;
    return_spread = 10;
    for (int i = 0; i < 3200; i++) begin
      for (int p = 0; p < 2; p++) begin
        // the two ports take neighbouring slices, so every slice sees a quarter of the load
        slice = (2 * i + p) % 8;
        hot = $urandom % 100;
        if (hot < 50) push(p, random_legal(sector_for(slice, $urandom % 12)));
        else if (hot < 99) push(p, random_legal(sector_for(slice, 100 + $urandom % 900)));
        else push(p, random_illegal(sector_for(slice, $urandom % 12)));
      end
    end
    window_start = cycle + 600;
    window_end = cycle + 2600;
    wait_drained(20000);
    rate = real'(window_accepts) / real'(window_end - window_start);
    $display("workload: %0d atomics accepted from cycle %0d to %0d", window_accepts, window_start, window_end);
    if (cycle < window_end) fail("workload ended before its measuring window");
    $display("FIGURE fabric_atomics_per_cycle %0.3f", rate);
  endtask

  // every slice at once: read credits out, full tables, long backlogs, spills and reopened entries
  task automatic test_stress();
    int waiting;
    latency_min = 6;
    latency_max = 20;

    for (int k = 0; k < 8; k++) hold_reads[k] = 4'b0010;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 12; j++) push(j % 2, random_legal(sector_for(k, 4 * (300 + j) + 1)));
      for (int j = 0; j < 6; j++) push(j % 2, random_legal(sector_for(k, 4 * (320 + j) + ((j % 3 == 0) ? 0 : (j % 3) + 1))));
    end
    core_cycles(400);
    waiting = model.outstanding();
    check_count++;
    if (waiting != 8 * 12) fail($sformatf("%0d atomics unanswered with only the 96 of pool 1 waiting for read credits", waiting));
    for (int k = 0; k < 8; k++) hold_reads[k] = '0;
    wait_drained(8000);

    for (int k = 0; k < 8; k++) hold_returns[k] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 20; j++) push(j % 2, random_legal(sector_for(k, 400)));
      for (int j = 1; j < 34; j++) push(j % 2, random_legal(sector_for(k, 400 + j)));
    end
    core_cycles(300);
    for (int k = 0; k < 8; k++) hold_returns[k] = 1'b0;
    wait_drained(8000);
    wait_quiet(4000);

    // write credits run out, then twelve sectors per slice close and keep or spill their merge registers
    for (int group = 0; group < 2; group++) begin
      for (int k = 4 * group; k < 4 * group + 4; k++) hold_writes[k] = 4'hf;
      for (int j = 0; j < 32; j++)
        for (int k = 4 * group; k < 4 * group + 4; k++) push(j % 2, make(OP_ADD, 0, 0, sector_for(k, 600 + j), 0));
      wait_drained(4000);
      core_cycles(20);
      for (int j = 0; j < 12; j++)
        for (int k = 4 * group; k < 4 * group + 4; k++)
          push(j % 2, make(OP_ADD, 0, 0, sector_for(k, 4 * (500 + j) + j % 4), 4 * (j % 8)));
      wait_drained(4000);
      for (int k = 4 * group; k < 4 * group + 4; k++) hold_returns[k] = 1'b1;
      for (int j = 0; j < 10; j++)
        for (int k = 4 * group; k < 4 * group + 4; k++) push(j % 2, random_legal(sector_for(k, 660 + j)));
      core_cycles(30);
      for (int k = 4 * group; k < 4 * group + 4; k++) hold_returns[k] = 1'b0;
      core_cycles(4);
      for (int j = 0; j < 12; j++)
        for (int k = 4 * group; k < 4 * group + 4; k++)
          push(j % 2, make(OP_ADD, 1, 1, sector_for(k, 4 * (500 + j) + j % 4), 8 * (j % 4)));
      core_cycles(40);
      for (int k = 4 * group; k < 4 * group + 4; k++) hold_writes[k] = '0;
      wait_drained(8000);
      wait_quiet(4000);
      for (int k = 4 * group; k < 4 * group + 4; k++)
        for (int j = 0; j < 12; j++) begin
          check_count++;
          // closed without a credit and hit again: one write with both changes
          if (!writes_of_sector.exists(sector_for(k, 4 * (500 + j) + j % 4))
              || writes_of_sector[sector_for(k, 4 * (500 + j) + j % 4)] != 1)
            fail($sformatf("slice %0d sector 0x%0h, closed and hit again, written %0d times", k,
                           sector_for(k, 4 * (500 + j) + j % 4),
                           writes_of_sector.exists(sector_for(k, 4 * (500 + j) + j % 4))
                             ? writes_of_sector[sector_for(k, 4 * (500 + j) + j % 4)] : 0));
        end
    end

    // held reads keep the lowest entries live while other pools come and go above them
    for (int k = 0; k < 8; k++) hold_reads[k] = 4'b0001;
    for (int j = 0; j < 20; j++)
      for (int k = 0; k < 8; k++) push(j % 2, random_legal(sector_for(k, 4 * (800 + j))));
    for (int j = 0; j < 60; j++)
      for (int k = 0; k < 8; k++) push(j % 2, random_legal(sector_for(k, 4 * (830 + j % 16) + 1 + j % 3)));
    core_cycles(500);
    for (int k = 0; k < 8; k++) hold_reads[k] = '0;
    wait_drained(8000);
    wait_quiet(4000);

    // a hit on a closed sector at every offset around the return of one write credit
    for (int round = 0; round < 2; round++) begin
      longint credit_cycle;
      for (int k = 0; k < 8; k++) hold_writes[k] = 4'b0001;
      for (int j = 0; j < 8; j++)
        for (int k = 0; k < 8; k++) push(j % 2, make(OP_ADD, 0, 0, sector_for(k, 4 * (900 + 20 * round + j)), 0));
      wait_drained(4000);
      for (int k = 0; k < 8; k++) push(k % 2, make(OP_ADD, 0, 0, sector_for(k, 4 * (910 + 20 * round)), 4));
      wait_drained(4000);
      core_cycles(20);
      credit_cycle = cycle + 10;
      for (int k = 0; k < 8; k++) begin
        request_t r;
        r = make(OP_ADD, 1, 1, sector_for(k, 4 * (910 + 20 * round)), 8);
        r.not_before = credit_cycle - 4 + k + 8 * round;
        push(k % 2, r);
      end
      while (cycle < credit_cycle) core_cycles(1);
      for (int k = 0; k < 8; k++) hold_writes[k] = '0;
      core_cycles(1);
      for (int k = 0; k < 8; k++) hold_writes[k] = 4'b0001;
      core_cycles(40);
      for (int k = 0; k < 8; k++) hold_writes[k] = '0;
      wait_drained(4000);
      wait_quiet(4000);
    end

    // one sector per slice hit every cycle, each port on its own slice, must still reach memory
    for (int group = 0; group < 4; group++) begin
      longint first_hit;
      first_hit = cycle;
      for (int i = 0; i < 520; i++)
        for (int k = 2 * group; k < 2 * group + 2; k++) push(k % 2, make(OP_ADD, 0, 0, sector_for(k, 700), 4 * (i % 8)));
      while (cycle - first_hit < OPEN_LIMIT_MAX + 100) core_cycles(1);
      for (int k = 2 * group; k < 2 * group + 2; k++) begin
        check_count++;
        if (!writes_of_sector.exists(sector_for(k, 700)))
          fail($sformatf("slice %0d: sector 0x%0h hit without pause not written within %0d cycles",
                         k, sector_for(k, 700), OPEN_LIMIT_MAX + 100));
      end
      wait_drained(8000);
    end
    traffic(200, 40, 2);
  endtask

  task automatic test_disable();
    logic [31:0] value;
    csr_write_expect(ADDR_SLICE_EN, 32'h000000db, 0, "disable slices 2 and 5");
    wait_settled(200, "disable slices 2 and 5");
    traffic(300, 16, 3);
    wait_drained(20000);
    wait_quiet(4000);
    reg_cycles(12);
    csr_read(ADDR_ERROR, value);
    check_count++;
    if (value !== {22'b0, error_expected})
      fail($sformatf("ERROR reads 0x%08h, expected 0x%08h", value, {22'b0, error_expected}));
    if (error_expected[9:8] != 2'b11) fail("no DISABLED response seen on both ports");
    csr_write_expect(ADDR_ERROR, value & 32'h00000155, 0, "clear some error bits");
    reg_cycles(2);
    csr_expect(ADDR_ERROR, value & ~32'h00000155, "partly cleared ERROR");
    csr_write_expect(ADDR_ERROR, 32'hffffffff, 0, "clear every error bit");
    csr_expect(ADDR_ERROR, 32'h0, "cleared ERROR");

    // the other way round: only slice 0 enabled
    csr_write_expect(ADDR_SLICE_EN, 32'h00000001, 0, "enable slice 0 alone");
    wait_settled(200, "enable slice 0 alone");
    traffic(100, 8, 0);
    wait_drained(20000);
    csr_write_expect(ADDR_SLICE_EN, 32'h000000ff, 0, "enable every slice");
    wait_settled(200, "enable every slice");
    traffic(100, 8, 0);
  endtask

  // settings change while both ports keep offering
  task automatic remap_step(logic [7:0] addr, logic [31:0] value);
    logic [31:0] status;
    longint ack_cycle;
    int old_outstanding;
    traffic(150, 20, 2);
    core_cycles(150);
    csr_write_expect(addr, value, 0, "settings update in traffic");
    ack_cycle = cycle;
    old_outstanding = model.outstanding();
    csr_read(ADDR_STATUS, status);
    check_count++;
    if (old_outstanding > 0 && !status[0]) fail("STATUS.BUSY is 0 right after a settings write with atomics in flight");
    wait_settled(400, "settings update in traffic");
    check_count++;
    if (model.outstanding_before(ack_cycle) > 0)
      fail($sformatf("BUSY fell with %0d atomics accepted before the write still unanswered", model.outstanding_before(ack_cycle)));
    wait_drained(20000);
  endtask

  // both ports wait at a drain held open by one slice, then go to idle slices
  task automatic resume_step();
    wait_quiet(4000);
    hold_returns[0] = 1'b1;
    push(0, random_legal(sector_for(0, 60)));
    core_cycles(20);
    csr_write_expect(ADDR_CONTROL, 32'd1, 0, "drain with both ports waiting");
    core_cycles(20);
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < 2; p++) push(p, random_legal(sector_for((2 * i + p + 1) % 8, 61 + i)));
    resume_watch = 1;
    core_cycles(30);
    hold_returns[0] = 1'b0;
    wait_settled(400, "drain with both ports waiting");
    wait_drained(8000);
    resume_watch = 0;
  endtask

  // a drain must wait for a response that a stalled port has not taken
  task automatic drain_stalled_port(int port);
    logic [31:0] status;
    longint ack_cycle;
    wait_quiet(4000);
    fab_rsp_ready[port] = 1'b0;
    push(port, random_legal(sector_for(3 * port + 2, 70)));
    core_cycles(200);
    csr_write_expect(ADDR_CONTROL, 32'd1, 0, "drain with a response at a stalled port");
    ack_cycle = cycle;
    for (int i = 0; i < 4; i++) begin
      reg_cycles(10);
      csr_read(ADDR_STATUS, status);
      check_count++;
      if (!status[0] && model.outstanding_before(ack_cycle) > 0)
        fail($sformatf("fab%0d: STATUS.BUSY is 0 while the response of an atomic accepted before the drain waits at the port",
                       port));
    end
    fab_rsp_ready[port] = 1'b1;
    wait_settled(400, "drain with a response at a stalled port");
    wait_drained(4000);
  endtask

  task automatic test_remap();
    latency_min = 10;
    latency_max = 40;
    resume_step();
    drain_stalled_port(0);
    drain_stalled_port(1);
    remap_step(ADDR_INTERLEAVE, 32'd3);
    remap_step(ADDR_SLICE_EN, 32'h0000007e);
    remap_step(ADDR_INTERLEAVE, 32'd9);
    remap_step(ADDR_CONTROL, 32'd1);
    remap_step(ADDR_INTERLEAVE, 32'd1);
    remap_step(ADDR_SLICE_EN, 32'h000000ff);
    remap_step(ADDR_INTERLEAVE, 32'd15);
    remap_step(ADDR_INTERLEAVE, 32'd0);
    traffic(100, 20, 0);
  endtask

  // one slice stalled behind held returns, both ports on one of its sectors
  task automatic test_order();
    logic [30:0] sector;
    request_t r;
    latency_min = 4;
    latency_max = 12;
    // a fill of about the slice's table leaves the last port-0 request waiting at the port,
    // held in the hub, or inside the slice, depending on the round
    for (int round = 0; round < 16; round++) begin
      int older;
      int stalled;
      older = round % 2;
      stalled = (3 + 5 * round) % 8;
      hold_returns[stalled] = 1'b1;
      for (int i = 0; i < 31 + round / 2; i++) push(older, random_legal(sector_for(stalled, 200 + 60 * round + i)));
      sector = sector_for(stalled, 199 + 60 * round);
      r = make(OP_ADD, 0, 0, sector, 0);
      push(older, r);
      core_cycles(60 + 5 * round);
      r = make(OP_SWAP, 0, 0, sector, 0);
      push(1 - older, r);
      push(1 - older, random_legal(sector_for(stalled, 198 + 60 * round)));
      push(1 - older, random_legal(sector_for((stalled + 1) % 8, 198 + 60 * round)));
      core_cycles(40);
      hold_returns[stalled] = 1'b0;
      wait_drained(8000);
    end

    // port 0 holds a request for a stalled slice with one for another slice behind it,
    // and a later port-1 request on that second sector must wait for both
    for (int fill = 24; fill < 36; fill++) begin
      int stalled;
      stalled = fill % 8;
      hold_returns[stalled] = 1'b1;
      for (int i = 0; i < fill; i++) push(0, random_legal(sector_for(stalled, 540 + 40 * (fill - 24) + i)));
      sector = sector_for((stalled + 3) % 8, 539 + 40 * (fill - 24));
      r = make(OP_ADD, 0, 0, sector, 0);
      r.data[31:0] = $urandom | 32'h1;
      push(0, r);
      core_cycles(60);
      push(1, make(OP_SWAP, 0, 0, sector, 0));
      core_cycles(40);
      hold_returns[stalled] = 1'b0;
      wait_drained(8000);
    end

    // both ports on one sector in one cycle
    for (int i = 0; i < 40; i++) begin
      sector = sector_for($urandom % 8, 500 + $urandom % 4);
      for (int p = 0; p < 2; p++) begin
        r = random_legal(sector);
        r.not_before = cycle + 4 + 3 * i;
        push(p, r);
      end
    end
    wait_drained(8000);
  endtask

  task automatic test_backpressure();
    int shared;
    traffic(800, 16, 2);
    fork
      wait_drained(60000);
      begin
        while (drive_queue[0].size() > 0 || drive_queue[1].size() > 0 || model.outstanding() > 0) begin
          for (int p = 0; p < 2; p++) fab_rsp_ready[p] = ($urandom % 3) != 0;
          if ($urandom % 300 == 0) begin
            fab_rsp_ready[$urandom % 2] = 1'b0;
            core_cycles(80);
          end
          core_cycles(1);
        end
      end
    join
    for (int p = 0; p < 2; p++) fab_rsp_ready[p] = 1'b1;

    for (int p = 0; p < 2; p++)
      for (int row = 0; row < 3; row++) row_turns(p, row);

    // the backlog hold of each port against each slice, then long stalls under full load
    latency_min = 0;
    latency_max = 4;
    return_spread = 2;
    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 8; k++) backlog_step(port, k);
    latency_min = 0;
    latency_max = 0;
    return_spread = 0;
    shared = 1 + $urandom % 7;
    for (int port = 0; port < 2; port++)
      for (int delay = 0; delay < 2; delay++) begin
        backlog_beside_stream(port, 0, delay);
        backlog_beside_stream(port, shared, delay);
      end
    for (int port = 0; port < 2; port++) long_stall(port, 600);
  endtask

  // the slices of a row, each with responses queued for a stalled port, take that port in turn once it runs.
  // row r holds slices r, r + 3 and r + 6
  task automatic row_turns(int port, int row);
    int members[$];
    int due[8];
    int others[8];
    int longest[8];
    int slice;
    for (int k = row; k < 8; k += 3) members.push_back(k);
    wait_quiet(4000);
    fab_rsp_ready[port] = 1'b0;
    for (int i = 0; i < 16; i++)
      foreach (members[m]) push(port, random_legal(sector_for(members[m], 40 + 4 * port + row + 8 * (i % 4))));
    core_cycles(200);
    answer_slices[port].delete();
    record_answers = 1;
    fab_rsp_ready[port] = 1'b1;
    wait_drained(4000);
    record_answers = 0;
    foreach (members[m]) begin
      due[members[m]] = 0;
      others[members[m]] = 0;
      longest[members[m]] = 0;
    end
    foreach (answer_slices[port][i]) due[answer_slices[port][i]]++;
    foreach (answer_slices[port][i]) begin
      slice = answer_slices[port][i];
      foreach (members[m]) begin
        if (members[m] == slice) begin
          others[slice] = 0;
          due[slice]--;
        end else if (due[members[m]] > 0) begin
          others[members[m]]++;
          if (others[members[m]] > longest[members[m]]) longest[members[m]] = others[members[m]];
        end
      end
    end
    // in turn a slice waits for one response of each other member, and the limit allows for a
    // slice whose next response has not yet reached the hub
    foreach (members[m]) begin
      check_count++;
      if (longest[members[m]] > 3 * members.size())
        fail($sformatf("fab%0d: slice %0d waited for %0d responses of the other slices of row %0d", port, members[m],
                       longest[members[m]], row));
    end
    $display("row %0d on fab%0d: %0d responses, longest wait of a slice %0d, %0d, %0d responses", row, port,
             answer_slices[port].size(), longest[members[0]], longest[members[1]],
             members.size() > 2 ? longest[members[2]] : 0);
    check_count++;
    if (answer_slices[port].size() != 16 * members.size())
      fail($sformatf("fab%0d: %0d responses of row %0d recorded, expected %0d", port, answer_slices[port].size(), row,
                     16 * members.size()));
  endtask

  // a response held at a core reset, with nothing queued behind it, leaves
  // the port's payload at zero from the cycle in which rsp_valid falls
  task automatic held_response_reset(int port);
    logic [267:0] held;
    int waited;
    fab_rsp_ready[port] = 1'b0;
    push(port, random_legal(sector_for($urandom % 8, 1)));
    waited = 0;
    while (!fab_rsp_valid[port] && waited < 400) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(40);
    held = {fab_rsp_tag[port], fab_rsp_status[port], fab_rsp_data[port]};
    check_count++;
    if (!fab_rsp_valid[port] || held == '0)
      fail($sformatf("fab%0d: no response with a nonzero payload held before the core reset", port));
    fork
      core_reset(CORE_RESET_CYCLES);
      repeat (CORE_RESET_CYCLES) begin
        core_cycles(1);
        check_count++;
        if (!fab_rsp_valid[port] && {fab_rsp_tag[port], fab_rsp_status[port], fab_rsp_data[port]} != '0)
          fail($sformatf("fab%0d: payload of the dropped response still on the port with rsp_valid low in reset", port));
      end
    join
    fab_rsp_ready[port] = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    noise_in_reset = 1'b1;
    csr_write_expect(ADDR_INTERLEAVE, 32'd2, 0, "interleave before core reset");
    wait_settled(200, "interleave before core reset");
    for (int round = 0; round < 3; round++) begin
      traffic(200, 24, 2);
      core_cycles(120 + 40 * round);
      if (round == 1) begin
        // a long reset, so that the register side sees it
        fork
          core_reset(90);
          begin
            core_cycles(50);
            csr_read(ADDR_STATUS, status);
            check_count++;
            if (status[1]) fail("STATUS.READY is 1 while core_rst_n is asserted");
          end
        join
      end else begin
        core_reset(CORE_RESET_CYCLES + round);
      end
      // requests offered in the first cycle after release
      traffic(40, 24, 0);
      wait_drained(8000);
      csr_expect(ADDR_INTERLEAVE, 32'd2, "INTERLEAVE kept through a core reset");
      csr_read(ADDR_STATUS, status);
      check_count++;
      if (status[1:0] !== 2'b10) fail($sformatf("STATUS 0x%08h after a core reset with traffic served", status));
    end
    for (int p = 0; p < 2; p++) begin
      held_response_reset(p);
      wait_settled(200, "core reset with a held response");
    end
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    bit error;
    bit ok;
    csr_write_expect(ADDR_INTERLEAVE, 32'd4, 0, "interleave before register reset");
    wait_settled(200, "interleave before register reset");
    csr_write_expect(ADDR_SLICE_EN, 32'h000000f7, 0, "enables before register reset");
    wait_settled(200, "enables before register reset");
    for (int round = 0; round < 3; round++) begin
      latency_min = 20;
      latency_max = 60;
      traffic(300, 24, 2);
      core_cycles(100);
      reg_reset(REG_RESET_CYCLES + 2 * round);
      // a register access in the first cycle after release
      csr_access(0, ADDR_ID, 32'h0, value, error, ok);
      check_count++;
      if (!ok || error || value !== ID_VALUE) fail($sformatf("first access after register reset: ID 0x%08h error %0d", value, error));
      csr_read(ADDR_STATUS, value);
      check_count++;
      if (model.outstanding() > 0 && !value[0]) fail("STATUS.BUSY is 0 while the reset values wait for traffic to drain");
      csr_expect(ADDR_INTERLEAVE, 32'd0, "INTERLEAVE after register reset");
      csr_expect(ADDR_SLICE_EN, 32'hff, "SLICE_EN after register reset");
      wait_settled(400, "register reset");
      wait_drained(20000);
      traffic(100, 24, 0);
      wait_drained(20000);
      if (round < 2) begin
        csr_write_expect(ADDR_INTERLEAVE, 32'd5 + round, 0, "interleave before the next register reset");
        wait_settled(200, "interleave before the next register reset");
      end
    end
  endtask

  // resets at their minimum length, alone and together, across a settings update
  task automatic test_reset_min();
    logic [31:0] value;
    bit error;
    bit ok;
    int kind;
    int offset;
    latency_min = 4;
    latency_max = 16;
    noise_in_reset = 1'b1;
    for (int step = 0; step < 135; step++) begin
      kind = step / 45;
      offset = step % 45;
      fork
        csr_access(1, ADDR_INTERLEAVE, 32'(1 + offset % 7), value, error, ok);
        begin
          // the reset lands offset core cycles into the access and its update
          core_cycles(offset);
          if (kind == 0) core_reset(CORE_RESET_CYCLES);
          else if (kind == 1) reg_reset(REG_RESET_CYCLES);
          else fork
            core_reset(CORE_RESET_CYCLES);
            reg_reset(REG_RESET_CYCLES);
          join
        end
      join
      wait_settled(400, $sformatf("reset %0d at offset %0d", kind, offset));
      csr_read(ADDR_INTERLEAVE, value);
      check_count++;
      if (value !== {28'b0, reg_shift})
        fail($sformatf("INTERLEAVE reads 0x%08h after reset %0d at offset %0d, expected 0x%0h", value, kind, offset, reg_shift));
      hub_shift = reg_shift;
      hub_enable = reg_enable;
      model_shift = reg_shift;
      update_pending = 0;
      era++;
      traffic(12, 8, 0);
      wait_drained(4000);
    end
    traffic(200, 24, 2);
    core_cycles(100);
    fork
      core_reset(CORE_RESET_CYCLES);
      reg_reset(REG_RESET_CYCLES);
    join
    reg_shift = '0;
    wait_settled(400, "both resets in traffic");
    hub_shift = '0;
    hub_enable = 8'hff;
    model_shift = '0;
    update_pending = 0;
    era++;
    traffic(100, 24, 0);
  endtask

  // a design without blocking takes a request on both ports in every cycle
  localparam real RATE_BAR = 2.0;

  // one port takes no response for 50 cycles after 2,500 of full load, which goes on for 4,000 more
  task automatic stall_phase(string label, int stalled, int port0_first, int port0_last, int port1_first,
                             int port1_last, inout real worst);
    longint stall_end;
    int ahead;
    int fewest;
    int held_ahead[2];
    int held_after[2];
    stream_start(port0_first, port0_last, port1_first, port1_last);
    core_cycles(2500);
    ahead = accepts_between(cycle - 1999, cycle);
    for (int p = 0; p < 2; p++) held_ahead[p] = in_flight(p);
    fab_rsp_ready[stalled] = 1'b0;
    core_cycles(50);
    fab_rsp_ready[stalled] = 1'b1;
    stall_end = cycle;
    core_cycles(4000);
    for (int p = 0; p < 2; p++) held_after[p] = in_flight(p);
    stream_stop();

    // a backlog left by the stall drains only through lost accepts, since each port returns one response a cycle
    $display("%s: atomics in flight on fab0 and fab1, %0d and %0d before the stall, %0d and %0d at the end", label,
             held_ahead[0], held_ahead[1], held_after[0], held_after[1]);
    $display("%s: %0.3f accepts per cycle over the 2,000 cycles before the stall", label, real'(ahead) / 2000.0);
    for (int w = 1; w < 4; w++)
      $display("%s: %0.3f accepts per cycle from %0d to %0d cycles after the stall", label,
               real'(accepts_between(stall_end + 1000 * w + 1, stall_end + 1000 * (w + 1))) / 1000.0, 1000 * w,
               1000 * (w + 1));
    fewest = fewest_accepts(stall_end + 1001, stall_end + 4000, 1000);
    $display("%s: fewest accepts in 1,000 cycles from 1,000 to 4,000 cycles after the stall: %0d", label, fewest);
    check_count += 2;
    if (real'(ahead) < RATE_BAR * 2000.0)
      fail($sformatf("%s: %0d accepts in the 2,000 cycles before the stall, below %0.3f per cycle", label, ahead,
                     RATE_BAR));
    if (real'(fewest) < RATE_BAR * 1000.0)
      fail($sformatf("%s: %0d accepts in a window of 1,000 cycles after the stall, below %0.3f per cycle", label,
                     fewest, RATE_BAR));
    if (real'(ahead) / 2000.0 < worst) worst = real'(ahead) / 2000.0;
    if (real'(fewest) / 1000.0 < worst) worst = real'(fewest) / 1000.0;
    wait_drained(4000);
  endtask

  // each port stalled in turn, first with both ports on any slice and then with the ports split
  task automatic test_rsp_stall();
    real worst;
    latency_min = 0;
    latency_max = 0;
    return_spread = 0;
    worst = 2.0;
    stall_phase("fab0 stall, any slice", 0, 0, 7, 0, 7, worst);
    stall_phase("fab0 stall, ports split", 0, 0, 3, 4, 7, worst);
    stall_phase("fab1 stall, any slice", 1, 0, 7, 0, 7, worst);
    stall_phase("fab1 stall, ports split", 1, 4, 7, 0, 3, worst);
    $display("FIGURE fabric_atomics_per_cycle %0.3f", worst);
  endtask

  // a stalled port takes requests until 8 of its responses wait in the slots and 2 in its output
  // buffer, whatever the other port holds there
  localparam int BACKLOG_TAKEN = 10;

  task automatic backlog_step(int port, int blocked);
    int other;
    int taken;
    request_t r;
    other = 1 - port;
    wait_quiet(4000);

    // the other port's output buffer full, and the slice's own and shared slot with its responses
    fab_rsp_ready[other] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      r = random_legal(sector_for(blocked, 80 + 4 * i));
      r.not_before = cycle + 30 * i;
      push(other, r);
    end
    core_cycles(160);

    fab_rsp_ready[port] = 1'b0;
    for (int i = 0; i < BACKLOG_TAKEN + 6; i++) begin
      r = random_legal(sector_for((blocked + 1 + i) % 8, 100 + 4 * i + port));
      r.not_before = cycle + 30 * i;
      push(port, r);
    end
    core_cycles(30 * (BACKLOG_TAKEN + 6) + 100);
    taken = BACKLOG_TAKEN + 6 - drive_queue[port].size();
    check_count++;
    if (taken != BACKLOG_TAKEN)
      fail($sformatf("fab%0d took %0d requests with its rsp_ready low, expected %0d, with fab%0d's responses held in slice %0d's slots",
                     port, taken, BACKLOG_TAKEN, other, blocked));

    // the stalled ports in turn, each must get every response in order
    fab_rsp_ready[port] = 1'b1;
    core_cycles(200);
    check_count++;
    if (drive_queue[port].size() > 0 || model.outstanding() != 4)
      fail($sformatf("fab%0d: %0d requests not taken and %0d responses missing 200 cycles after its stall, with fab%0d stalled",
                     port, drive_queue[port].size(), model.outstanding(), other));
    fab_rsp_ready[other] = 1'b1;
    wait_drained(4000);
  endtask

  // the stalled port's first four responses go to one slice, where its own slot and the shared slot must
  // take the last two while the other port streams through that slice, and its later ones to the other slices.
  // the other port frees the shared slot every other cycle, so the step is run with the requests delayed by
  // 0 and by 1 cycle to offer the stalled port's response in both phases of that pattern.
  task automatic backlog_beside_stream(int port, int slice, int delay);
    int other;
    int taken;
    request_t r;
    other = 1 - port;
    wait_quiet(4000);
    fab_rsp_ready[port] = 1'b0;
    for (int i = 0; i < BACKLOG_TAKEN + 6; i++) begin
      r = random_legal(sector_for((i < 4) ? slice : (slice + 1 + (i - 4) % 7) % 8, 120 + 4 * i + port));
      r.not_before = cycle + 100 + delay + 30 * i;
      push(port, r);
    end
    own_slices = 1;
    own_slice[other] = slice;
    stream_start(0, 7, 0, 7);
    core_cycles(30 * (BACKLOG_TAKEN + 6) + 200);
    stream_stop();
    own_slices = 0;
    taken = BACKLOG_TAKEN + 6 - drive_queue[port].size();
    check_count++;
    if (taken != BACKLOG_TAKEN)
      fail($sformatf("fab%0d took %0d requests with its rsp_ready low, expected %0d, with fab%0d streaming through slice %0d (delay %0d)",
                     port, taken, BACKLOG_TAKEN, other, slice, delay));
    fab_rsp_ready[port] = 1'b1;
    wait_drained(4000);
  endtask

  // full load with one port stalled long enough to fill its output buffer and slots
  task automatic long_stall(int port, int length);
    stream_start(0, 7, 0, 7);
    core_cycles(500);
    fab_rsp_ready[port] = 1'b0;
    core_cycles(length);
    fab_rsp_ready[port] = 1'b1;
    core_cycles(500);
    stream_stop();
    $display("long stall of fab%0d for %0d cycles: %0d atomics in flight on fab0 and %0d on fab1 at the end", port,
             length, in_flight(0), in_flight(1));
    wait_drained(4000);
  endtask

  // 1,500 cycles with each port on the sectors of one slice, checked from 300 cycles on
  task automatic own_slice_phase(int slice0, int slice1, inout real worst);
    int fewest[2];
    int fewest_port_responses[2];
    longint first;
    own_slice = '{slice0, slice1};
    core_cycles(1);
    stream_start(0, 7, 0, 7);
    core_cycles(1500);
    stream_stop();
    first = log_start + 300;
    for (int p = 0; p < 2; p++) begin
      fewest[p] = fewest_of_port(port_accepts_of_cycle[p], first, first + 1199, 1000);
      fewest_port_responses[p] = fewest_of_port(port_responses_of_cycle[p], first, first + 1199, 1000);
    end
    $display("stream fab0 on slice %0d, fab1 on slice %0d: fewest accepts in 1,000 cycles %0d and %0d, responses %0d and %0d",
             slice0, slice1, fewest[0], fewest[1], fewest_port_responses[0], fewest_port_responses[1]);

    check_count++;
    if (real'(fewest[0] + fewest[1]) < RATE_BAR * 1000.0)
      fail($sformatf("stream fab0 on slice %0d, fab1 on slice %0d: %0d and %0d accepts in a window of 1,000 cycles, below %0.3f per cycle",
                     slice0, slice1, fewest[0], fewest[1], RATE_BAR));

    // each port returns as many responses as it takes
    for (int p = 0; p < 2; p++) begin
      check_count++;
      if (fewest_port_responses[p] < 1000)
        fail($sformatf("stream fab%0d on slice %0d: %0d responses in a window of 1,000 cycles, below one per cycle", p,
                       own_slice[p], fewest_port_responses[p]));
    end
    if (real'(fewest[0] + fewest[1]) / 1000.0 < worst) worst = real'(fewest[0] + fewest[1]) / 1000.0;
    wait_drained(4000);
  endtask

  // full load with controller latencies drawn for every request, then each port on a slice of its own,
  // every slice once for each port and port 1 on slice 0 in one phase
  task automatic test_latency();
    longint first;
    int total;
    int offset;
    int start;
    real worst;
    // read credits 1 to 3 cycles after the read, write credits 1 to 4, read data 2 to 8
    latency_min = 0;
    latency_max = 2;
    write_latency_min = 0;
    write_latency_max = 3;
    return_min = 1;
    return_spread = 5;
    stream_start(0, 7, 0, 7);
    core_cycles(3500);
    stream_stop();
    first = cycle - 2999;
    total = accepts_between(first, first + 2999);
    worst = real'(total) / 3000.0;
    $display("latency: %0d atomics accepted from cycle %0d to %0d, fewest in 1,000 cycles %0d", total, first,
             first + 2999, fewest_accepts(first, first + 2999, 1000));
    check_count++;
    if (real'(total) < RATE_BAR * 3000.0)
      fail($sformatf("latency: %0d accepts in 3,000 cycles, below %0.3f per cycle", total, RATE_BAR));
    wait_drained(4000);

    latency_min = 0;
    latency_max = 0;
    write_latency_min = -1;
    write_latency_max = -1;
    return_min = 0;
    return_spread = 0;
    offset = 1 + $urandom % 7;
    start = $urandom % 8;
    own_slices = 1;
    own_count = '{0, 0};
    for (int phase = 0; phase < 8; phase++) own_slice_phase((start + phase) % 8, (start + phase + offset) % 8, worst);
    own_slices = 0;
    $display("FIGURE fabric_atomics_per_cycle %0.4f", worst);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] addr;
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_expect(ADDR_INTERLEAVE, 32'h0, "INTERLEAVE reset value");
    csr_expect(ADDR_SLICE_EN, 32'hff, "SLICE_EN reset value");
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL reads zero");
    csr_expect(ADDR_STATUS, 32'h2, "STATUS after reset");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR reset value");

    // writable fields and unused bits
    csr_write_expect(ADDR_INTERLEAVE, 32'hfffffff6, 0, "INTERLEAVE with every bit");
    csr_expect(ADDR_INTERLEAVE, 32'h6, "INTERLEAVE keeps SHIFT only");
    wait_settled(200, "INTERLEAVE update");
    csr_write_expect(ADDR_SLICE_EN, 32'hffffff5a, 0, "SLICE_EN with every bit");
    csr_expect(ADDR_SLICE_EN, 32'h5a, "SLICE_EN keeps its enables only");
    wait_settled(200, "SLICE_EN update");
    csr_write_expect(ADDR_CONTROL, 32'h0, 0, "CONTROL without DRAIN");
    csr_expect(ADDR_STATUS, 32'h2, "STATUS after a write of 0 to CONTROL");
    csr_write_expect(ADDR_CONTROL, 32'hffffffff, 0, "CONTROL with DRAIN");
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL reads zero after DRAIN");
    wait_settled(200, "DRAIN");

    // read-only registers
    csr_write_expect(ADDR_ID, 32'h12345678, 1, "write to ID");
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");
    csr_write_expect(ADDR_STATUS, 32'hffffffff, 1, "write to STATUS");
    csr_expect(ADDR_STATUS, 32'h2, "STATUS after a write");

    // unmapped and unaligned addresses
    for (int i = 0; i < 24; i++) begin
      addr = (i < 8) ? 8'(8'h18 + 4 * i) : (i < 16) ? 8'($urandom % 256) : 8'(1 + 4 * ($urandom % 6) + $urandom % 3);
      if (addr <= 8'h14 && addr[1:0] == 2'b00) continue;
      csr_write_expect(addr, $urandom, 1, $sformatf("write to unmapped 0x%02h", addr));
      begin
        bit error;
        bit ok;
        csr_access(0, addr, 32'h0, value, error, ok);
        check_count++;
        if (ok && !error) fail($sformatf("read of unmapped 0x%02h without csr_error", addr));
      end
    end
    csr_expect(ADDR_INTERLEAVE, 32'h6, "INTERLEAVE after unmapped accesses");
    csr_expect(ADDR_SLICE_EN, 32'h5a, "SLICE_EN after unmapped accesses");

    // writes while BUSY, held by a slice whose returns are held
    traffic(20, 8, 0);
    for (int k = 0; k < 8; k++) hold_returns[k] = 1'b1;
    core_cycles(80);
    csr_write_expect(ADDR_INTERLEAVE, 32'h2, 0, "update held by traffic");
    csr_read(ADDR_STATUS, value);
    check_count++;
    if (!value[0]) fail("STATUS.BUSY is 0 during an update held by traffic");
    csr_write_expect(ADDR_INTERLEAVE, 32'h7, 1, "INTERLEAVE while BUSY");
    csr_write_expect(ADDR_SLICE_EN, 32'h00, 1, "SLICE_EN while BUSY");
    csr_write_expect(ADDR_CONTROL, 32'h1, 1, "CONTROL while BUSY");
    csr_write_expect(ADDR_ERROR, 32'h3ff, 0, "ERROR while BUSY");
    csr_expect(ADDR_INTERLEAVE, 32'h2, "INTERLEAVE after writes while BUSY");
    csr_expect(ADDR_SLICE_EN, 32'h5a, "SLICE_EN after writes while BUSY");
    for (int k = 0; k < 8; k++) hold_returns[k] = 1'b0;
    wait_settled(400, "update held by traffic");
    wait_drained(8000);

    // error bits and their clear
    csr_write_expect(ADDR_SLICE_EN, 32'hfe, 0, "slice 0 off for the error bits");
    wait_settled(200, "slice 0 off");
    reg_cycles(12);
    csr_write_expect(ADDR_ERROR, 32'h3ff, 0, "ERROR cleared before the error events");
    reg_cycles(12);
    for (int p = 0; p < 2; p++) begin
      push(p, make(OP_ADD, 0, 0, sector_for(0, 3), 0));
      push(p, random_illegal(sector_for(3 + p, 5)));
    end
    wait_drained(4000);
    reg_cycles(12);
    csr_expect(ADDR_ERROR, {22'b0, error_expected}, "ERROR after DISABLED and ILLEGAL responses");
    check_count++;
    if (error_expected !== 10'h318) fail($sformatf("bench expected ERROR 0x318, saw events 0x%03h", error_expected));
    csr_write_expect(ADDR_ERROR, 32'h100, 0, "clear DISABLED of port 0");
    csr_expect(ADDR_ERROR, {22'b0, error_expected}, "ERROR after a partial clear");
    csr_write_expect(ADDR_ERROR, 32'h3ff, 0, "clear ERROR");
    csr_expect(ADDR_ERROR, 32'h0, "ERROR after a full clear");
    csr_write_expect(ADDR_SLICE_EN, 32'hff, 0, "every slice on");
    wait_settled(200, "every slice on");
    traffic(40, 8, 0);
  endtask

  // sequence of a run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    region = 31'($urandom % (1 << 21));
    for (int p = 0; p < 2; p++) begin
      fab_req_valid[p] = 1'b0;
      fab_rsp_ready[p] = 1'b1;
      head_on_port[p] = 0;
      rsp_stalled[p] = 0;
      for (int t = 0; t < 1024; t++) tag_used[p][t] = 0;
    end
    for (int k = 0; k < 8; k++) begin
      hold_reads[k] = '0;
      hold_writes[k] = '0;
      hold_returns[k] = 1'b0;
    end
    $display("hibbing_amo_tb test %s seed %0d period %0.3f ns", test, seed, period_ns);

    // both resets at their minimum length from whatever state the block starts in
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      core_cycles(CORE_RESET_CYCLES);
      reg_cycles(REG_RESET_CYCLES);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    model.drop_all();
    wait_settled(200, "power-up");

    case (test)
      "workload":     test_workload();
      "stress":       test_stress();
      "disable":      test_disable();
      "remap":        test_remap();
      "order":        test_order();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "reg_reset":    test_reg_reset();
      "reset_min":    test_reset_min();
      "registers":    test_registers();
      "rsp_stall":    test_rsp_stall();
      "latency":      test_latency();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    final_check(test);
    $display("%0d requests (%0d illegal, %0d disabled), %0d responses, %0d memory reads, %0d memory writes",
             model.accepted_count, model.illegal_count, model.disabled_count, model.answered_count,
             memory_reads, memory_writes);
    $display("FIGURE cycles %0d", cycle);
    pass_or_fail("hibbing_amo_tb");
    $finish;
  end

endmodule
