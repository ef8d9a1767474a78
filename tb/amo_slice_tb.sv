`timescale 1ns/1ps

module amo_slice_tb;

  import amo_ref_pkg::*;

  typedef struct {
    int           op;
    int           size;
    bit           wide;
    logic [35:0]  addr;
    logic [255:0] data;
    int           port;
    int           tag;
    bit           cas_match;
    bit           measure;
    longint       not_before;
  } request_t;

`ifdef SLICE_TABLE_DEPTH
  localparam int DUT_TABLE_DEPTH = `SLICE_TABLE_DEPTH;
`else
  localparam int DUT_TABLE_DEPTH = TABLE_DEPTH;
`endif

  real    period_ns = 1.176;
  string  test = "random";
  int     seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 150000;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;

  // slice ports
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [3:0]   req_op = '0;
  logic [1:0]   req_size = '0;
  logic         req_wide = 1'b0;
  logic [35:0]  req_addr = '0;
  logic [10:0]  req_tag = '0;
  logic [1:0]   req_pchan = '0;
  logic [255:0] req_data = '0;
  logic         rsp_valid;
  logic [1:0]   rsp_ready = 2'b11;
  logic [10:0]  rsp_tag;
  logic [1:0]   rsp_status;
  logic [255:0] rsp_data;
  logic         rd_valid;
  logic [30:0]  rd_addr;
  logic [5:0]   rd_id;
  logic [3:0]   rd_credit;
  logic         ret_valid;
  logic [5:0]   ret_id;
  logic [255:0] ret_data;
  logic         wr_valid;
  logic [30:0]  wr_addr;
  logic [255:0] wr_data;
  logic [31:0]  wr_mask;
  logic [3:0]   wr_credit;
  logic         slice_idle;
  logic         err_event;
  logic [3:0]   scan_out;

  // memory controller settings
  logic [3:0] hold_reads = '0;
  logic [3:0] hold_writes = '0;
  logic       hold_returns = 1'b0;
  logic       noise_in_reset = 1'b0;
  int         latency_min = 4;
  int         latency_max = 24;
  int         return_spread = 6;
  logic       mem_quiet;

  // deeper tables only in a build of their own, since the netlist has no parameters
`ifdef SLICE_TABLE_DEPTH
  amo_slice #(.TABLE_DEPTH(`SLICE_TABLE_DEPTH)) dut (
`else
  amo_slice dut (
`endif
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_op     (req_op),
    .req_size   (req_size),
    .req_wide   (req_wide),
    .req_addr   (req_addr),
    .req_tag    (req_tag),
    .req_pchan  (req_pchan),
    .req_data   (req_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_tag    (rsp_tag),
    .rsp_status (rsp_status),
    .rsp_data   (rsp_data),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_id      (rd_id),
    .rd_credit  (rd_credit),
    .ret_valid  (ret_valid),
    .ret_id     (ret_id),
    .ret_data   (ret_data),
    .wr_valid   (wr_valid),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_mask    (wr_mask),
    .wr_credit  (wr_credit),
    .slice_idle (slice_idle),
    .err_event  (err_event)
  );

  amo_mem_model u_mem (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .shift          (4'd0),
    .hold_reads     (hold_reads),
    .hold_writes    (hold_writes),
    .hold_returns   (hold_returns),
    .noise_in_reset (noise_in_reset),
    .latency_min    (latency_min),
    .latency_max    (latency_max),
    .return_spread  (return_spread),
    .quiet          (mem_quiet),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .rd_id          (rd_id),
    .rd_credit      (rd_credit),
    .ret_valid      (ret_valid),
    .ret_id         (ret_id),
    .ret_data       (ret_data),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_mask        (wr_mask),
    .wr_credit      (wr_credit)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  amo_ref_model model;

  request_t drive_queue[$];
  bit       head_on_port = 0;
  request_t presented;
  bit       tag_used[2][1024];
  int       tag_cursor = 0;

  // monitor state
  bit       reset_acted = 0;
  bit       rst_n_last = 0;
  longint   last_accept = 0;
  int       memory_reads = 0;
  int       memory_writes = 0;
  int       illegal_accepted = 0;
  int       err_events = 0;
  int       idle_run = 0;
  bit       rsp_waiting = 0;
  bit           held_valid[2] = '{0, 0};
  logic [10:0]  held_tag[2];
  logic [1:0]   held_status[2];
  logic [255:0] held_data[2];
  int       taken_on_port[2] = '{0, 0};
  logic [30:0] watched = '1;
  longint   watched_answers[$];
  longint   watched_return = -1;
  longint   measure_start[int];
  int       latency_max_seen = 0;
  longint   latency_worst_accept = 0;
  int       latency_samples = 0;
  logic [30:0] id_sector[64];
  bit       staged[logic [30:0]];
  int       writes_of_sector[logic [30:0]];
  int       reads_of_sector[logic [30:0]];
  int       answers_of_sector[logic [30:0]];
  longint   first_write_of_sector[logic [30:0]];
  longint   accept_window_first = -1;
  longint   accept_window_last = -1;
  int       accept_window_count = 0;
  bit       accept_window_open = 0;

  // sampling at the rising edge
  always @(posedge core_clk) begin
    longint started;
    int port;
    int status;
    int latency;
    bit taken;

    cycle = cycle + 1;
    now = cycle;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      pass_or_fail("amo_slice_tb");
      $finish;
    end

    if (!rst_n_last && reset_acted) begin
      check_count++;
      if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || rd_valid !== 1'b0 || wr_valid !== 1'b0)
        fail($sformatf("reset: req_ready %b rsp_valid %b rd_valid %b wr_valid %b, all must be low",
                       req_ready, rsp_valid, rd_valid, wr_valid));
    end

    if (rst_n && rst_n_last && reset_acted) begin
      if ($isunknown({req_ready, rsp_valid, rd_valid, wr_valid, slice_idle, err_event}))
        fail("control output unknown after reset");

      // request port
      if (req_valid && req_ready) begin
        port = int'(req_tag[10]);
        status = model.accept(port, int'(req_tag[9:0]), int'(req_op), int'(req_size), req_wide,
                              req_addr, req_data, 1'b0, cycle);
        if (status == STATUS_ILLEGAL) illegal_accepted++;
        if (drive_queue.size() > 0 && drive_queue[0].measure)
          measure_start[amo_ref_pkg::tag_key(port, int'(req_tag[9:0]))] = cycle;
        if (drive_queue.size() > 0) drive_queue.delete(0);
        head_on_port = 0;
        last_accept = cycle;
        if (accept_window_open) begin
          if (accept_window_first < 0) accept_window_first = cycle;
          accept_window_last = cycle;
          accept_window_count++;
        end
      end

      // response port, one readiness per fabric port
      if (rsp_waiting) begin
        check_count++;
        if (!rsp_valid) fail("rsp_valid fell without a transfer");
      end
      taken = 0;
      if (rsp_valid) begin
        port = int'(rsp_tag[10]);
        taken = rsp_ready[port];
        if (held_valid[port]) begin
          check_count++;
          if (rsp_tag !== held_tag[port] || rsp_status !== held_status[port] || rsp_data !== held_data[port])
            fail($sformatf("port %0d: presented response tag 0x%0h changed to tag 0x%0h before it was taken",
                           port, held_tag[port][9:0], rsp_tag[9:0]));
        end
        held_valid[port] = !taken;
        held_tag[port] = rsp_tag;
        held_status[port] = rsp_status;
        held_data[port] = rsp_data;
      end
      rsp_waiting = rsp_valid && !taken;
      if (taken) begin
        taken_on_port[port]++;
        started = model.respond(port, int'(rsp_tag[9:0]), int'(rsp_status), rsp_data, cycle);
        tag_used[port][rsp_tag[9:0]] = 0;
        if (!answers_of_sector.exists(model.last_sector)) answers_of_sector[model.last_sector] = 0;
        answers_of_sector[model.last_sector] = answers_of_sector[model.last_sector] + 1;
        if (model.last_sector == watched) watched_answers.push_back(cycle);
        if (measure_start.exists(amo_ref_pkg::tag_key(port, int'(rsp_tag[9:0])))) begin
          latency = int'(cycle - measure_start[amo_ref_pkg::tag_key(port, int'(rsp_tag[9:0]))]);
          measure_start.delete(amo_ref_pkg::tag_key(port, int'(rsp_tag[9:0])));
          latency_samples++;
          if (latency > latency_max_seen) begin
            latency_max_seen = latency;
            latency_worst_accept = cycle - latency;
          end
        end
      end

      if (err_event) err_events++;
      if (err_events > illegal_accepted)
        fail($sformatf("err_event pulse %0d with only %0d illegal requests accepted", err_events, illegal_accepted));

      // memory port
      if (rd_valid) begin
        memory_reads++;
        id_sector[rd_id] = rd_addr;
        staged[rd_addr] = 0;
        if (!reads_of_sector.exists(rd_addr)) reads_of_sector[rd_addr] = 0;
        reads_of_sector[rd_addr] = reads_of_sector[rd_addr] + 1;
      end
      if (ret_valid) begin
        staged[id_sector[ret_id]] = 1;
        if (id_sector[ret_id] == watched) watched_return = cycle;
      end
      if (wr_valid) begin
        memory_writes++;
        model.check_write(wr_addr, wr_mask);
        staged[wr_addr] = 0;
        if (!writes_of_sector.exists(wr_addr)) begin
          writes_of_sector[wr_addr] = 0;
          first_write_of_sector[wr_addr] = cycle;
        end
        writes_of_sector[wr_addr] = writes_of_sector[wr_addr] + 1;
      end

      // idle must mean nothing in flight
      idle_run = slice_idle ? idle_run + 1 : 0;
      if (idle_run >= 4 && cycle - last_accept > 16) begin
        check_count++;
        if (model.outstanding() != 0)
          fail($sformatf("slice_idle high with %0d responses still due", model.outstanding()));
        if (!mem_quiet)
          fail("slice_idle high while the memory controller still holds requests or returns");
      end
    end

    if (!rst_n) begin
      reset_acted = 1;
      rsp_waiting = 0;
      held_valid = '{0, 0};
    end
    rst_n_last = rst_n;
    drive();
    req_valid <= head_on_port;
    if (head_on_port) begin
      req_op <= 4'(presented.op);
      req_size <= 2'(presented.size);
      req_wide <= presented.wide;
      req_addr <= presented.addr;
      req_tag <= {1'(presented.port), 10'(presented.tag)};
      req_pchan <= presented.addr[6:5];
      req_data <= presented.data;
    end else begin
      req_op <= 4'($urandom);
      req_addr <= {$urandom, 4'($urandom)};
      req_data <= {8{$urandom}};
    end
  end

  // rsp_ready moves at the falling edge, so an output that follows it within the cycle has a path from it
  logic [630:0] outputs_before;
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    outputs_before = {req_ready, rsp_valid, rsp_tag, rsp_status, rsp_data, rd_valid, rd_addr, rd_id,
                      wr_valid, wr_addr, wr_data, wr_mask, slice_idle, err_event};
    #(period_ns / 2.0);
    if (rst_n && rst_n_last && reset_acted) begin
      check_count++;
      if ({req_ready, rsp_valid, rsp_tag, rsp_status, rsp_data, rd_valid, rd_addr, rd_id,
           wr_valid, wr_addr, wr_data, wr_mask, slice_idle, err_event} !== outputs_before)
        fail($sformatf("slice outputs changed within the cycle, after rsp_ready became %b", rsp_ready));
    end
  end

  // inputs change just after the edge that sampled them
  task automatic drive();
    request_t head;
    sector_t current;
    if (!rst_n) begin
      head_on_port = 0;
    end else if (!head_on_port && drive_queue.size() > 0 && cycle >= drive_queue[0].not_before) begin
      head = drive_queue[0];
      head.tag = new_tag(head.port);
      if (head.op == OP_CAS && head.cas_match) begin
        // compare with what the sector will hold when this request executes
        current = model.golden.read(head.addr[35:5]);
        for (int j = 0; j < 32; j++)
          if (j >= int'(head.addr[4:0]) && j < int'(head.addr[4:0]) + size_bytes(head.size))
            head.data[8*j +: 8] = current[8*j +: 8];
      end
      drive_queue[0] = head;
      head_on_port = 1;
    end
    if (head_on_port) presented = drive_queue[0];
  endtask

  // request helpers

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

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    int pattern;
    for (int i = 0; i < 8; i++) begin
      pattern = $urandom % 8;
      case (pattern)
        0: value[32*i +: 32] = 32'h0;
        1: value[32*i +: 32] = 32'hffffffff;
        2: value[32*i +: 32] = 32'h80000000;
        3: value[32*i +: 32] = 32'h7fffffff;
        4: value[32*i +: 32] = 32'h1;
        default: value[32*i +: 32] = $urandom;
      endcase
    end
    return value;
  endfunction

  logic [30:0] region = '0;

  function automatic logic [30:0] sector_of(int index, int pool);
    return region + 31'(index << 2) + 31'(pool);
  endfunction

  function automatic request_t make(int op, int size, bit wide, logic [30:0] sector, int offset);
    request_t r;
    r.op = op;
    r.size = size;
    r.wide = wide;
    r.addr = {sector, 5'(offset)};
    r.data = random_data();
    r.port = $urandom % 2;
    r.tag = -1;
    r.cas_match = 0;
    r.measure = 0;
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
    request_t r;
    int kind;
    kind = $urandom % 5;
    case (kind)
      0: r = make(10 + $urandom % 6, $urandom % 4, $urandom % 2, sector, 0);
      1: r = make($urandom % 10, 0, 1, sector, 4 * ($urandom % 8));
      2: r = make(OP_CAS, 3, $urandom % 2, sector, 0);
      3: r = make(OP_CAS, 1 + $urandom % 2, 1, sector, 0);
      default: r = make($urandom % 10, 1 + $urandom % 3, 0, sector, 4 + 8 * ($urandom % 3));
    endcase
    return r;
  endfunction

  task automatic push(request_t r);
    drive_queue.push_back(r);
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_drained(int limit);
    longint start;
    start = cycle;
    while (drive_queue.size() > 0 || model.outstanding() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests not sent and %0d responses missing after %0d cycles",
                       drive_queue.size(), model.outstanding(), limit));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_idle(int limit);
    longint start;
    int steady;
    start = cycle;
    steady = 0;
    while (steady < 8) begin
      if (drive_queue.size() == 0 && model.outstanding() == 0 && mem_quiet && slice_idle === 1'b1)
        steady++;
      else
        steady = 0;
      if (cycle - start > limit) begin
        fail($sformatf("slice not idle after %0d cycles: %0d queued, %0d responses due, memory quiet %b, slice_idle %b",
                       limit, drive_queue.size(), model.outstanding(), mem_quiet, slice_idle));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic apply_reset(int length);
    rst_n = 1'b0;
    drive_queue.delete();
    head_on_port = 0;
    cycles(length);
    model.drop_all();
    measure_start.delete();
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 1024; t++) tag_used[p][t] = 0;
    illegal_accepted = 0;
    err_events = 0;
    rst_n = 1'b1;
  endtask

  task automatic final_check(string label);
    hold_reads = '0;
    hold_writes = '0;
    hold_returns = 1'b0;
    wait_idle(20000);
    void'(model.compare_memory(label));
    check_count++;
    if (err_events != illegal_accepted)
      fail($sformatf("%s: %0d err_event pulses for %0d illegal requests", label, err_events, illegal_accepted));
  endtask

  // the pool's write credits run out behind held writes
  task automatic starve_write_credits(int pool, int first_index);
    hold_writes[pool] = 1'b1;
    for (int i = 0; i < WR_CREDITS; i++)
      push(make(OP_ADD, 0, 0, sector_of(first_index + i, pool), 0));
    wait_drained(4000);
    cycles(40);
  endtask

  // tests

  task automatic test_ops();
    logic [30:0] sectors[12];
    request_t r;
    int bytes;
    for (int i = 0; i < 12; i++) sectors[i] = sector_of(i, i % 4);
    for (int op = 0; op < 9; op++)
      for (int size = 0; size < 4; size++)
        for (int wide = 0; wide < 2; wide++) begin
          if (size == 0 && wide == 1) continue;
          bytes = size_bytes(size);
          for (int offset = 0; offset < 32; offset += bytes) begin
            push(make(op, size, wide, sectors[$urandom % 12], offset));
            if ($urandom % 4 == 0) cycles($urandom % 8);
          end
        end
    wait_drained(10000);
    for (int size = 0; size < 3; size++)
      for (int offset = 0; offset < 32; offset += size_bytes(size))
        for (int hit = 0; hit < 2; hit++) begin
          r = make(OP_CAS, size, 0, sectors[$urandom % 12], offset);
          r.cas_match = hit;
          push(r);
          if (hit == 0) begin
            r = make(OP_CAS, size, 0, sectors[$urandom % 12], offset);
            r.cas_match = 1;
            r.data = ~r.data;
            push(r);
          end
        end
    wait_drained(10000);
    for (int op = 10; op < 16; op++) push(make(op, $urandom % 4, $urandom % 2, sectors[$urandom % 12], 0));
    for (int op = 0; op < 10; op++) push(make(op, 0, 1, sectors[$urandom % 12], 0));
    push(make(OP_CAS, 3, 0, sectors[0], 0));
    push(make(OP_CAS, 3, 1, sectors[1], 0));
    push(make(OP_CAS, 1, 1, sectors[2], 8));
    push(make(OP_CAS, 2, 1, sectors[3], 16));
    for (int size = 1; size < 4; size++)
      for (int offset = 4; offset < 32; offset += 4)
        if (offset % size_bytes(size) != 0) push(make($urandom % 10, size, size > 0 ? $urandom % 2 : 0, sectors[$urandom % 12], offset));
    for (int i = 0; i < 200; i++) begin
      if ($urandom % 3 == 0) push(random_illegal(sectors[$urandom % 12]));
      else push(random_legal(sectors[$urandom % 12]));
    end
    wait_drained(20000);
  endtask

  // same-sector requests d cycles apart, optionally under a stream of read returns
  task automatic pair(int distance, int variant, bit with_returns, int index);
    logic [30:0] sector;
    request_t first;
    request_t second;
    longint start;
    sector = sector_of(100 + index, index % 4);
    if (variant == 1) begin
      push(make(OP_ADD, 0, 0, sector, 0));
      wait_drained(2000);
    end
    if (variant == 2) begin
      starve_write_credits(index % 4, 200 + 10 * index);
      push(make(OP_ADD, 0, 0, sector, 0));
      wait_drained(2000);
      cycles(10);
    end
    if (with_returns) begin
      hold_returns = 1'b1;
      for (int i = 0; i < 6; i++) push(make(OP_XOR, 1, 0, sector_of(400 + 8 * index + i, (index + 1 + i) % 4), 0));
      while (drive_queue.size() > 0) cycles(1);
      cycles(latency_max + 4);
    end
    start = cycle + 2;
    first = random_legal(sector);
    second = random_legal(sector);
    first.not_before = start;
    second.not_before = start + distance;
    push(first);
    push(second);
    if (with_returns) begin
      cycles(1 + index % 3);
      hold_returns = 1'b0;
    end
    wait_drained(4000);
    hold_writes = '0;
    wait_idle(4000);

    // a closed entry that is hit again is written once with every change
    if (variant == 2) begin
      check_count++;
      if (!writes_of_sector.exists(sector) || writes_of_sector[sector] != 1)
        fail($sformatf("sector 0x%0h reopened before its write was written %0d times",
                       sector, writes_of_sector.exists(sector) ? writes_of_sector[sector] : 0));
    end
  endtask

  task automatic test_pairs();
    int index;
    longint start;
    request_t r;
    latency_min = 2;
    latency_max = 6;
    return_spread = 0;
    index = 0;
    for (int variant = 0; variant < 3; variant++)
      for (int with_returns = 0; with_returns < 2; with_returns++)
        for (int distance = 1; distance <= 4; distance++) begin
          pair(distance, variant, with_returns, index);
          index++;
        end

    // bursts on one sector
    for (int burst = 0; burst < 4; burst++) begin
      for (int i = 0; i < 16; i++) push(random_legal(sector_of(600 + burst, burst)));
      if (burst % 2 == 1) push(random_legal(sector_of(610 + burst, burst)));
      wait_drained(4000);
    end
    for (int i = 0; i < 64; i++) push(random_legal(sector_of(620 + $urandom % 2, 1)));
    wait_drained(4000);

    // every operand slot taken while the reads are held
    for (int round = 0; round < 2; round++) begin
      hold_returns = 1'b1;
      for (int i = 0; i < 80; i++) push(random_legal(sector_of(640 + 8 * round + $urandom % 6, $urandom % 4)));
      cycles(200);
      hold_returns = 1'b0;
      wait_drained(4000);
    end

    // one operand every other cycle, so the free-slot search also runs without a take
    wait_idle(4000);
    hold_returns = 1'b1;
    start = cycle + 4;
    for (int i = 0; i < OPERAND_SLOTS; i++) begin
      r = random_legal(sector_of(660 + i % 6, (i % 6) % 4));
      r.not_before = start + 2 * i;
      push(r);
    end
    while (drive_queue.size() > 0 && cycle - start < 4 * OPERAND_SLOTS) cycles(1);
    check_count++;
    if (drive_queue.size() > 0)
      fail($sformatf("%0d of %0d requests not accepted with free operand slots", drive_queue.size(), OPERAND_SLOTS));
    cycles(10);
    hold_returns = 1'b0;
    wait_drained(4000);
  endtask

  // staged sectors kept open behind starved write credits of pool 1
  task automatic round_robin(int count, int requests, output real rate);
    logic [30:0] sectors[8];
    starve_write_credits(1, 700 + 20 * count);
    for (int i = 0; i < count; i++) begin
      sectors[i] = sector_of(760 + 20 * count + i, 1);
      push(make(OP_OR, 0, 0, sectors[i], 0));
    end
    wait_drained(4000);
    hold_returns = 1'b1;
    return_spread = 80;
    for (int i = 0; i < 12; i++) push(make(OP_ADD, 1, 1, sector_of(800 + 20 * count + i, 2 + i % 2), 8));
    while (drive_queue.size() > 0) cycles(1);
    cycles(latency_max + 4);
    hold_returns = 1'b0;
    accept_window_first = -1;
    accept_window_count = 0;
    accept_window_open = 1;
    for (int i = 0; i < requests; i++) push(random_legal(sectors[i % count]));
    wait_drained(8000);
    accept_window_open = 0;
    rate = real'(accept_window_count) / real'(accept_window_last - accept_window_first + 1);
    $display("round robin over %0d staged sectors: %0d requests in %0d cycles", count,
             accept_window_count, accept_window_last - accept_window_first + 1);
    return_spread = 6;
    hold_writes = '0;
    wait_idle(8000);
  endtask

  task automatic test_workload();
    real rate4;
    real rate8;
    real rate_seal;
    real rate;
    logic [30:0] hot[16];
    for (int i = 0; i < 16; i++) hot[i] = sector_of(i, i % 4);
    latency_min = 8;
    latency_max = 40;
    for (int i = 0; i < 3000; i++) begin
      if ($urandom % 100 < 2) push(random_illegal(hot[$urandom % 16]));
      else if ($urandom % 100 < 60) push(random_legal(hot[$urandom % 16]));
      else push(random_legal(sector_of(1000 + $urandom % 4000, $urandom % 4)));
      if ($urandom % 10 == 0) cycles(1);
    end
    wait_drained(20000);
    latency_min = 4;
    latency_max = 12;
    round_robin(4, 180, rate4);
    round_robin(8, 180, rate8);
    seal_window(420, rate_seal);
    $display("accepts per cycle: %0.3f over 4 staged sectors, %0.3f over 8, %0.3f through a seal", rate4, rate8, rate_seal);
    rate = rate4 < rate8 ? rate4 : rate8;
    if (rate_seal < rate) rate = rate_seal;
    $display("FIGURE slice_accepts_per_cycle %0.3f", rate);
  endtask

  // backlog on one sector while single atomics run on other staged sectors
  task automatic test_hotspot();
    int hotspot_worst;
    int probe_worst[3];
    int override_worst;
    logic [30:0] hot;
    logic [30:0] lone[4];
    request_t r;
    int sent;
    latency_min = 4;
    latency_max = 10;
    return_spread = 0;
    for (int round = 0; round < 4; round++) begin
      starve_write_credits(1, 2000 + 40 * round);
      for (int i = 0; i < 4; i++) begin
        lone[i] = sector_of(2020 + 40 * round + i, 1);
        push(make(OP_OR, 0, 0, lone[i], 0));
      end
      wait_drained(4000);
      hot = sector_of(2030 + 40 * round, 0);
      hold_reads[0] = 1'b1;
      for (int i = 0; i < 24 + 4 * round; i++) push(random_legal(hot));
      while (drive_queue.size() > 0) cycles(1);
      cycles(4);
      hold_reads[0] = 1'b0;
      sent = 0;
      // lone sectors stay below the seal age, because a sealed entry could not be written here
      for (int step = 0; step < 24; step++) begin
        // the hot sector keeps arriving while each lone sector has one atomic at a time
        if (drive_queue.size() == 0) begin
          if (step % 2 == 0) push(random_legal(hot));
          for (int i = 0; i < 4; i++) begin
            if (!staged.exists(lone[i]) || !staged[lone[i]]) fail($sformatf("lone sector 0x%0h is not staged", lone[i]));
          end
          r = random_legal(lone[step % 4]);
          r.measure = 1;
          push(r);
          sent++;
        end
        cycles(3 + $urandom % 4);
      end
      wait_drained(4000);
      hold_writes = '0;
      wait_idle(4000);
    end
    // a backlog is still served while other staged sectors take the first choice every cycle
    for (int round = 0; round < 2; round++) begin
      logic [30:0] ring[6];
      int served;
      starve_write_credits(1, 2400 + 40 * round);
      for (int i = 0; i < 6; i++) begin
        ring[i] = sector_of(2420 + 40 * round + i, 1);
        push(make(OP_OR, 0, 0, ring[i], 0));
      end
      wait_drained(4000);
      hot = sector_of(2430 + 40 * round, 0);
      hold_reads[0] = 1'b1;
      for (int i = 0; i < 20; i++) push(random_legal(hot));
      while (drive_queue.size() > 0) cycles(1);
      cycles(4);
      if (!answers_of_sector.exists(hot)) answers_of_sector[hot] = 0;
      served = answers_of_sector[hot];
      for (int i = 0; i < 180; i++) push(random_legal(ring[i % 6]));
      cycles(2);
      hold_reads[0] = 1'b0;
      while (drive_queue.size() > 0) cycles(1);
      $display("backlog of 20 answered %0d times during 180 first-choice atomics", answers_of_sector[hot] - served);
      check_count++;
      if (answers_of_sector[hot] - served < 2)
        fail($sformatf("backlog answered %0d times in %0d cycles of first-choice traffic",
                       answers_of_sector[hot] - served, 180));
      wait_drained(4000);
      hold_writes = '0;
      wait_idle(4000);
    end

    // each entry below 15 beside 15, 23 and one entry between them, so every entry meets the turn on both sides of 16
    for (int round = 0; round < 8; round++)
      shared_backlogs('{2 * round, (2 * round + 1) % 15, 15, 16 + round % 7, 23}, round);

    hotspot_worst = latency_max_seen;

    // lone atomics in every cycle beside a backlog
    for (int round = 0; round < 3; round++) begin
      backlog_probe(5 + round, 14 + $urandom % 8, round, probe_worst[round]);
    end
    override_bound(1, override_worst);
    $display("staged latency: %0d with gaps in the stream, %0d, %0d and %0d beside a backlog without gaps, %0d beside the override",
             hotspot_worst, probe_worst[0], probe_worst[1], probe_worst[2], override_worst);
    $display("staged latency over %0d atomics", latency_samples);
    if (latency_samples == 0) fail("no staged latency was measured");
    $display("FIGURE staged_latency_cycles %0d", latency_max_seen);
  endtask

  // backlogs on five chosen entries share the issue cycles in turn while the other entries wait for their reads.
  // a miss takes the lowest free entry, so the order of the first requests places them
  task automatic shared_backlogs(int entries[5], int round);
    logic [30:0] backlog[5];
    logic [30:0] sector;
    int answered[5];
    int unanswered_for[5];
    int longest[5];
    bit started;
    int length;
    int fillers;
    int waited;
    int pool;
    length = 8;
    latency_min = 3;
    latency_max = 3;
    return_spread = 0;
    wait_idle(4000);
    hold_reads = 4'hf;
    fillers = 0;
    for (int e = 0; e < TABLE_DEPTH; e++) begin
      pool = (e % 3 == 0) ? 0 : (e % 3) + 1;
      sector = sector_of(6000 + 40 * round + e, pool);
      for (int k = 0; k < 5; k++) begin
        if (e == entries[k]) begin
          sector = sector_of(6000 + 40 * round + e, 1);
          backlog[k] = sector;
        end
      end
      if (sector[1:0] != 2'd1) fillers++;
      push(make(OP_OR, 0, 0, sector, 4 * (e % 8)));
    end
    for (int i = 1; i < length; i++)
      for (int k = 0; k < 5; k++) push(random_legal(backlog[k]));
    waited = 0;
    while (drive_queue.size() > 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    cycles(4);
    for (int k = 0; k < 5; k++) begin
      if (!answers_of_sector.exists(backlog[k])) answers_of_sector[backlog[k]] = 0;
      answered[k] = 0;
      unanswered_for[k] = 0;
      longest[k] = 0;
    end
    started = 0;
    hold_reads[1] = 1'b0;

    // cycles without a response for each backlog, from the first response of any of them
    waited = 0;
    while (model.outstanding() > fillers && waited < 1000) begin
      cycles(1);
      waited++;
      for (int k = 0; k < 5; k++) started |= answers_of_sector[backlog[k]] > 0;
      for (int k = 0; k < 5; k++) begin
        if (answers_of_sector[backlog[k]] != answered[k]) begin
          answered[k] = answers_of_sector[backlog[k]];
          unanswered_for[k] = 0;
        end else if (started && answered[k] < length) begin
          unanswered_for[k]++;
          if (unanswered_for[k] > longest[k]) longest[k] = unanswered_for[k];
        end
      end
    end

    // taking turns, each backlog waits four cycles between responses, and the limit allows for reads returning apart
    for (int k = 0; k < 5; k++) begin
      check_count++;
      if (answered[k] != length || longest[k] > 12)
        fail($sformatf("backlog on entry %0d: %0d of %0d answered, longest wait %0d cycles among five backlogs",
                       entries[k], answered[k], length, longest[k]));
    end
    $display("backlogs of %0d on entries %0d, %0d, %0d, %0d, %0d: longest waits %0d, %0d, %0d, %0d, %0d cycles", length,
             entries[0], entries[1], entries[2], entries[3], entries[4],
             longest[0], longest[1], longest[2], longest[3], longest[4]);
    hold_reads = '0;
    wait_idle(4000);
    latency_min = 4;
    latency_max = 10;
  endtask

  // lone atomics on staged sectors in every cycle while one backlog waits
  task automatic backlog_probe(int lone_count, int length, int round, output int worst);
    logic [30:0] lone[7];
    logic [30:0] hot;
    request_t r;
    int saved;
    longint start;
    latency_min = 4;
    latency_max = 10;
    return_spread = 0;
    wait_idle(4000);
    starve_write_credits(1, 8000 + 60 * round);
    for (int i = 0; i < lone_count; i++) begin
      lone[i] = sector_of(8020 + 60 * round + i, 1);
      push(make(OP_OR, 0, 0, lone[i], 0));
    end
    wait_drained(4000);
    hot = sector_of(8040 + 60 * round, 0);
    hold_reads[0] = 1'b1;
    for (int i = 0; i < length; i++) push(random_legal(hot));
    start = cycle;
    while (drive_queue.size() > 0 && cycle - start < 200) cycles(1);
    hold_reads[0] = 1'b0;
    start = cycle;
    while (!(staged.exists(hot) && staged[hot]) && cycle - start < 200) cycles(1);

    saved = latency_max_seen;
    latency_max_seen = 0;
    accept_window_first = -1;
    accept_window_count = 0;
    accept_window_open = 1;
    for (int i = 0; i < 120; i++) begin
      r = random_legal(lone[i % lone_count]);
      r.measure = 1;
      push(r);
    end
    wait_drained(4000);
    accept_window_open = 0;
    worst = latency_max_seen;
    if (saved > latency_max_seen) latency_max_seen = saved;
    $display("backlog of %0d beside %0d lone sectors: 120 lone atomics accepted in %0d cycles, longest staged latency %0d for the atomic accepted %0d cycles into the stream",
             length, lone_count, accept_window_last - accept_window_first + 1, worst, latency_worst_accept - accept_window_first);
    hold_writes = '0;
    wait_idle(4000);
  endtask

  // a backlog passed over by lone atomics in every cycle is issued at its 31-cycle bound
  task automatic override_bound(int round, output int worst);
    logic [30:0] lone[6];
    request_t r;
    int writes_before;
    int saved;
    longint start;
    longint released;
    longint expected;
    latency_min = 1;
    latency_max = 1;
    return_spread = 0;
    wait_idle(4000);

    // write credits of every pool spent, so each entry stays CLOSED after its operations
    hold_writes = 4'hf;
    writes_before = memory_writes;
    for (int i = 0; i < 4 * WR_CREDITS; i++) push(make(OP_ADD, 0, 0, sector_of(7000 + 80 * round + i, i % 4), 0));
    wait_drained(4000);
    start = cycle;
    while (memory_writes - writes_before < 4 * WR_CREDITS && cycle - start < 400) cycles(1);

    for (int i = 0; i < 6; i++) begin
      lone[i] = sector_of(7040 + 80 * round + i, i % 4);
      push(make(OP_ADD, 0, 0, lone[i], 4 * i));
    end
    wait_drained(2000);

    // ten atomics linked on the backlog sector while the controller holds its data
    watched = sector_of(7050 + 80 * round, 0);
    watched_answers.delete();
    watched_return = -1;
    hold_returns = 1'b1;
    accept_window_first = -1;
    accept_window_count = 0;
    accept_window_open = 1;
    for (int i = 0; i < 10; i++) push(make(OP_ADD, 0, 0, watched, 4 * (i % 8)));
    start = cycle;
    while (drive_queue.size() > 0 && cycle - start < 100) cycles(1);
    accept_window_open = 0;
    check_count++;
    if (accept_window_count != 10 || accept_window_last - accept_window_first != 9)
      fail($sformatf("backlog of 10 accepted in %0d cycles, not back to back", accept_window_last - accept_window_first + 1));
    cycles(8);

    // data released now reaches the slice two edges later, with the first of 170 lone atomics
    released = cycle + 2;
    hold_returns = 1'b0;
    saved = latency_max_seen;
    latency_max_seen = 0;
    accept_window_first = -1;
    accept_window_count = 0;
    accept_window_open = 1;
    for (int i = 0; i < 170; i++) begin
      r = make(OP_ADD, 0, 0, lone[i % 6], 4 * ((i / 6) % 8));
      r.not_before = released - 1;
      r.measure = 1;
      push(r);
    end
    start = cycle;
    while (drive_queue.size() > 0 && cycle - start < 400) cycles(1);
    accept_window_open = 0;
    wait_drained(2000);
    worst = latency_max_seen;
    if (saved > latency_max_seen) latency_max_seen = saved;

    check_count++;
    if (watched_return != released || accept_window_first != released || accept_window_count != 170
        || accept_window_last != released + 169)
      fail($sformatf("override setup: data returned at %0d, 170 lone atomics wanted from %0d, %0d accepted from %0d to %0d",
                     watched_return, released, accept_window_count, accept_window_first, accept_window_last));

    // each head waits 31 cycles, is issued in the next and answered four cycles later
    for (int k = 0; k < 5; k++) begin
      expected = released + 37 + 32 * k;
      check_count++;
      if (watched_answers.size() <= k)
        fail($sformatf("backlog response %0d missing, due at cycle %0d", k + 1, expected));
      else if (watched_answers[k] != expected)
        fail($sformatf("backlog response %0d at data return + %0d, expected + %0d", k + 1,
                       watched_answers[k] - released, expected - released));
    end
    $display("backlog of 10 behind 170 lone atomics at table depth %0d: responses at data return + %0d, %0d, %0d, %0d, %0d; lone latency up to %0d, for the atomic accepted at + %0d",
             DUT_TABLE_DEPTH, watched_answers[0] - released, watched_answers[1] - released, watched_answers[2] - released,
             watched_answers[3] - released, watched_answers[4] - released, worst, latency_worst_accept - released);
    watched = '1;
    hold_writes = '0;
    wait_idle(4000);
  endtask

  task automatic test_override();
    int worst;
    override_bound(0, worst);
  endtask

  // a sector hit in every request through the seal of its entry
  task automatic seal_window(int requests, output real rate);
    logic [30:0] hot;
    latency_min = 4;
    latency_max = 12;
    return_spread = 6;
    wait_idle(4000);
    hot = sector_of(9000 + $urandom % 200, $urandom % 4);
    accept_window_first = -1;
    accept_window_count = 0;
    accept_window_open = 1;
    for (int i = 0; i < requests; i++) push(random_legal(hot));
    wait_drained(8000);
    accept_window_open = 0;
    check_count++;
    if (!writes_of_sector.exists(hot) || first_write_of_sector[hot] > accept_window_last)
      fail($sformatf("%0d hits on sector 0x%0h held no seal", requests, hot));
    rate = real'(accept_window_count) / real'(accept_window_last - accept_window_first + 1);
    $display("hot sector through its seal: %0d requests in %0d cycles, first write %0d cycles after the first request",
             accept_window_count, accept_window_last - accept_window_first + 1,
             writes_of_sector.exists(hot) ? first_write_of_sector[hot] - accept_window_first : -1);
  endtask

  // write credits starved around a closing entry, a request at each offset to the commit
  task automatic test_credits();
    logic [30:0] sector;
    request_t r;
    latency_min = 2;
    latency_max = 4;
    return_spread = 0;
    for (int offset = -3; offset <= 8; offset++) begin
      starve_write_credits(0, 3000 + 20 * (offset + 3));
      sector = sector_of(3010 + 20 * (offset + 3), 0);
      push(random_legal(sector));
      wait_drained(2000);
      cycles(12);
      r = random_legal(sector);
      r.not_before = cycle + 1 + (offset + 3);
      push(r);
      cycles(3);
      hold_writes[0] = 1'b0;
      cycles(1);
      hold_writes[0] = 1'b1;
      if ($urandom % 2) push(random_legal(sector));
      cycles(20);
      hold_writes = '0;
      wait_drained(3000);
      wait_idle(4000);
    end

    // read credits of one pool held at zero, the other pools go on
    latency_min = 4;
    latency_max = 20;
    hold_reads[1] = 1'b1;
    for (int i = 0; i < 14; i++) push(random_legal(sector_of(3400 + i, 1)));
    for (int i = 0; i < 18; i++) push(random_legal(sector_of(3420 + i, (i % 3 == 0) ? 0 : (i % 3 == 1) ? 2 : 3)));
    while (drive_queue.size() > 0) cycles(1);
    cycles(250);
    check_count++;
    if (model.outstanding() != 14)
      fail($sformatf("%0d atomics unanswered with only the 14 of pool 1 waiting for read credits", model.outstanding()));
    for (int i = 0; i < 20; i++) push(random_legal(sector_of(3400 + $urandom % 40, $urandom % 4)));
    cycles(100);
    hold_reads[1] = 1'b0;
    wait_drained(4000);
    hold_reads = 4'hf;
    for (int i = 0; i < 40; i++) push(random_legal(sector_of(3500 + $urandom % 48, $urandom % 4)));
    cycles(300);
    hold_reads = '0;
    wait_drained(6000);
  endtask

  task automatic test_reset();
    logic [30:0] sector;
    noise_in_reset = 1'b1;
    latency_min = 10;
    latency_max = 40;
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 60 + 20 * round; i++) begin
        if ($urandom % 20 == 0) push(random_illegal(sector_of($urandom % 16, $urandom % 4)));
        else push(random_legal(sector_of($urandom % 40, $urandom % 4)));
      end
      if (round == 2) hold_writes = 4'hf;
      if (round == 3) hold_returns = 1'b1;
      cycles(40 + 17 * round);
      apply_reset(16 + round);
      hold_writes = '0;
      hold_returns = 1'b0;
      // an access in the first cycle after release
      sector = sector_of($urandom % 40, $urandom % 4);
      push(random_legal(sector));
      push(random_legal(sector));
      wait_idle(4000);
      void'(model.compare_memory($sformatf("after reset %0d", round)));
    end
  endtask

  task automatic test_backpressure();
    latency_min = 4;
    latency_max = 30;
    for (int i = 0; i < 1500; i++) begin
      if ($urandom % 50 == 0) push(random_illegal(sector_of($urandom % 16, $urandom % 4)));
      else push(random_legal(sector_of($urandom % 24, $urandom % 4)));
    end
    fork
      wait_drained(40000);
      begin
        int stretch[2];
        stretch = '{0, 0};
        while (drive_queue.size() > 0 || model.outstanding() > 0) begin
          // each port on its own, with stretches of 100 cycles on one port or both
          for (int p = 0; p < 2; p++) begin
            if (stretch[p] > 0) begin
              stretch[p]--;
              rsp_ready[p] = 1'b0;
            end else begin
              case ($urandom % 4)
                0: rsp_ready[p] = 1'b0;
                1: rsp_ready[p] = 1'b1;
                default: rsp_ready[p] = $urandom % 2;
              endcase
              if ($urandom % 200 == 0) stretch[p] = 100;
            end
          end
          if ($urandom % 400 == 0) stretch = '{100, 100};
          cycles(1);
        end
        rsp_ready = 2'b11;
      end
    join
    rsp_ready = 2'b11;

    // illegal requests while the response queue is full
    for (int round = 0; round < 2; round++) begin
      rsp_ready = 2'b00;
      for (int i = 0; i < 60; i++) begin
        if (i % 3 == round) push(random_legal(sector_of(3900 + i % 8, i % 4)));
        else push(random_illegal(sector_of(3900 + i % 8, i % 4)));
      end
      cycles(250);
      rsp_ready = 2'b11;
      wait_drained(4000);
    end

    // a full response queue with its oldest response in each of the six places in turn
    for (int round = 0; round < RESPONSE_PLACES; round++) begin
      push(random_legal(sector_of(3950 + round, round % 4)));
      wait_drained(2000);
      rsp_ready = 2'b00;
      for (int i = 0; i < RESPONSE_PLACES - 1; i++)
        push(make($urandom % 9, 3, $urandom % 2, sector_of(3960 + 8 * round + i, i % 4), 0));
      cycles(100);
      push(random_illegal(sector_of(3960 + 8 * round, 0)));
      cycles(20);
      rsp_ready = 2'b11;
      wait_drained(2000);
    end

    // responses waiting at the port keep slice_idle low
    wait_idle(4000);
    rsp_ready = 2'b00;
    for (int i = 0; i < 6; i++) push(random_legal(sector_of(4000 + i, i % 4)));
    cycles(300);
    check_count++;
    if (slice_idle !== 1'b0) fail("slice_idle high while responses wait for rsp_ready");
    rsp_ready = 2'b11;
    wait_drained(2000);
  endtask

  // one fabric port held low at the sink while the other port goes on. each
  // response waiting on the stalled port holds one of the shared response
  // places, so the other port issues into 5 - waiting places of a five-cycle
  // loop and its accepts slow to that share.
  task automatic test_port_stall();
    logic [30:0] lone[6];
    request_t r;
    int stalled;
    int free;
    int waiting;
    int taken_before;
    int saved;
    int allowed;
    longint start;
    longint stall_start;
    latency_min = 4;
    latency_max = 10;
    return_spread = 0;
    for (int round = 0; round < 4; round++) begin
      stalled = round % 2;
      free = 1 - stalled;
      waiting = 1 + round / 2;
      void'($value$plusargs("waiting=%d", waiting));
      wait_idle(4000);
      starve_write_credits(1, 4200 + 40 * round);

      // responses of the stalled port wait at the slice
      rsp_ready[stalled] = 1'b0;
      stall_start = cycle;
      for (int i = 0; i < waiting; i++) begin
        r = random_legal(sector_of(4210 + 40 * round + i, (i % 3 == 0) ? 0 : (i % 3) + 1));
        r.port = stalled;
        push(r);
      end
      for (int i = 0; i < 6; i++) begin
        lone[i] = sector_of(4220 + 40 * round + i, 1);
        r = make(OP_OR, 0, 0, lone[i], 0);
        r.port = free;
        push(r);
      end
      start = cycle;
      while ((drive_queue.size() > 0 || model.outstanding() > waiting) && cycle - start < 1000) cycles(1);
      cycles(20);

      // the other port offers a lone atomic every cycle, round robin over six staged sectors
      saved = latency_max_seen;
      taken_before = taken_on_port[free];
      accept_window_first = -1;
      accept_window_count = 0;
      accept_window_open = 1;
      for (int i = 0; i < 150; i++) begin
        r = random_legal(lone[i % 6]);
        r.port = free;
        push(r);
      end
      start = cycle;
      while (taken_on_port[free] - taken_before < 150 && cycle - start < 1200) cycles(1);
      accept_window_open = 0;
      allowed = (150 * 5 + 4 - waiting) / (5 - waiting) + 10;
      check_count++;
      if (accept_window_count != 150 || accept_window_last - accept_window_first + 1 > allowed)
        fail($sformatf("port %0d stalled: %0d of 150 lone atomics of port %0d accepted in %0d cycles, at most %0d allowed",
                       stalled, accept_window_count, free, accept_window_last - accept_window_first + 1, allowed));
      check_count++;
      if (taken_on_port[free] - taken_before != 150 || cycle - start > allowed + 20)
        fail($sformatf("port %0d stalled: %0d of 150 responses taken on port %0d in %0d cycles, at most %0d allowed",
                       stalled, taken_on_port[free] - taken_before, free, cycle - start, allowed + 20));
      check_count++;
      if (model.outstanding() != waiting)
        fail($sformatf("port %0d stalled: %0d responses due, expected only its own %0d", stalled,
                       model.outstanding(), waiting));
      $display("port %0d held low %0d cycles with %0d responses waiting: port %0d took %0d responses in %0d cycles, accepts in %0d cycles",
               stalled, cycle - stall_start, waiting, free, taken_on_port[free] - taken_before, cycle - start,
               accept_window_last - accept_window_first + 1);
      latency_max_seen = saved;
      rsp_ready[stalled] = 1'b1;
      wait_drained(4000);
      hold_writes = '0;
    end
  endtask

  task automatic test_seal();
    logic [30:0] sector;
    longint start;
    int waited;
    latency_min = 4;
    latency_max = 12;
    for (int round = 0; round < 2; round++) begin
      sector = sector_of(5000 + round, round);
      start = cycle;
      for (int i = 0; i < 900; i++) begin
        if (round == 0 || $urandom % 3 == 0) push(random_legal(sector));
        else push(random_legal(sector_of(5100 + $urandom % 8, $urandom % 4)));
      end
      wait_drained(6000);
      check_count++;
      if (!writes_of_sector.exists(sector))
        fail($sformatf("sector 0x%0h hit without pause was never written", sector));
      else if (first_write_of_sector[sector] - start > OPEN_LIMIT_MAX + 100)
        fail($sformatf("sector 0x%0h hit without pause was first written %0d cycles after its first atomic",
                       sector, first_write_of_sector[sector] - start));
      else
        $display("open sector first written %0d cycles after its first atomic, %0d writes",
                 first_write_of_sector[sector] - start, writes_of_sector[sector]);
      wait_idle(4000);
    end

    // every entry takes a hit while its read is out, and none of them is sealed yet
    latency_max = 6;
    hold_returns = 1'b1;
    for (int i = 0; i < TABLE_DEPTH; i++) push(make(OP_ADD, 0, 0, sector_of(5200 + i, i % 4), 4 * (i % 8)));
    for (int i = 0; i < TABLE_DEPTH; i++) push(make(OP_XOR, 1, 1, sector_of(5200 + i, i % 4), 8 * (i % 4)));
    waited = 0;
    while (drive_queue.size() > 0 && waited < 4 * TABLE_DEPTH) begin
      cycles(1);
      waited++;
    end
    check_count++;
    if (drive_queue.size() > 0)
      fail($sformatf("%0d hits on entries whose reads are out not accepted", drive_queue.size()));
    cycles(8);
    hold_returns = 1'b0;
    wait_idle(4000);
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      sector = sector_of(5200 + i, i % 4);
      check_count++;
      if (!reads_of_sector.exists(sector) || reads_of_sector[sector] != 1
          || !writes_of_sector.exists(sector) || writes_of_sector[sector] != 1)
        fail($sformatf("sector 0x%0h of entry %0d, hit while its read was out, read %0d and written %0d times",
                       sector, i, reads_of_sector.exists(sector) ? reads_of_sector[sector] : 0,
                       writes_of_sector.exists(sector) ? writes_of_sector[sector] : 0));
    end
  endtask

  task automatic test_random();
    latency_min = 2 + $urandom % 8;
    latency_max = latency_min + $urandom % 60;
    return_spread = $urandom % 20;
    for (int i = 0; i < 2500; i++) begin
      if ($urandom % 30 == 0) push(random_illegal(sector_of($urandom % 64, $urandom % 4)));
      else push(random_legal(sector_of($urandom % 64, $urandom % 4)));
      if ($urandom % 200 == 0) hold_writes = 4'($urandom);
      if ($urandom % 200 == 0) hold_writes = '0;
      if ($urandom % 150 == 0) hold_returns = ~hold_returns;
      if ($urandom % 150 == 0) hold_reads = ($urandom % 2) ? 4'($urandom) : 4'h0;
      rsp_ready = {($urandom % 8) != 0, ($urandom % 8) != 0};
      if ($urandom % 4 == 0) cycles(1 + $urandom % 3);
    end
    hold_writes = '0;
    hold_returns = 1'b0;
    hold_reads = '0;
    rsp_ready = 2'b11;
    wait_drained(30000);
  endtask

  // replay of stimulus files: "<cycle> req <op> <size> <wide> <addr> <data>",
  // "<cycle> hold_wr_credits <0|1>", "<cycle> hold_returns <0|1>"
  function automatic string clean_line(string line, bit hex_fields);
    string result;
    int stop;
    result = "";
    stop = line.len();
    for (int i = 0; i < line.len(); i++)
      if (line.getc(i) == "#") begin
        stop = i;
        break;
      end
    for (int i = 0; i < stop; i++) begin
      if (hex_fields && (line.getc(i) == "0") && (i + 1 < stop) && (line.getc(i + 1) == "x" || line.getc(i + 1) == "X")
          && (i == 0 || line.getc(i - 1) == " " || line.getc(i - 1) == "\t")) begin
        i++;
        continue;
      end
      if (line.getc(i) == 8'd10 || line.getc(i) == 8'd13) continue;
      result = {result, string'(line.getc(i))};
    end
    return result;
  endfunction

  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (line.getc(i) != " " && line.getc(i) != "\t") return 0;
    return 1;
  endfunction

  task automatic replay(string path);
    int file;
    int fields;
    int line_number;
    string line;
    string text;
    string word;
    int event_cycle;
    int op;
    int size;
    int wide;
    int value;
    logic [35:0] addr;
    logic [255:0] data;
    int cycles_of[$];
    string words[$];
    int values[$];
    request_t requests[$];
    request_t r;
    longint origin;
    int next;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open stimulus file %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      text = clean_line(line, 1);
      if (blank(text)) continue;
      fields = $sscanf(text, "%d %s", event_cycle, word);
      if (fields != 2) begin
        fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
        continue;
      end
      if (word == "req") begin
        fields = $sscanf(text, "%d %s %d %d %d %h %h", event_cycle, word, op, size, wide, addr, data);
        if (fields != 7 || op < 0 || op > 15 || size < 0 || size > 3 || wide < 0 || wide > 1) begin
          fail($sformatf("%s:%0d: cannot read request '%s'", path, line_number, text));
          continue;
        end
        r = make(op, size, wide, addr[35:5], int'(addr[4:0]));
        r.data = data;
        requests.push_back(r);
        value = 0;
      end else if (word == "hold_wr_credits" || word == "hold_returns") begin
        fields = $sscanf(text, "%d %s %d", event_cycle, word, value);
        if (fields != 3 || value < 0 || value > 1) begin
          fail($sformatf("%s:%0d: cannot read '%s'", path, line_number, text));
          continue;
        end
      end else begin
        fail($sformatf("%s:%0d: unknown event '%s'", path, line_number, word));
        continue;
      end
      if (cycles_of.size() > 0 && event_cycle < cycles_of[cycles_of.size() - 1])
        fail($sformatf("%s:%0d: cycle %0d goes back in time", path, line_number, event_cycle));
      cycles_of.push_back(event_cycle);
      words.push_back(word);
      values.push_back(value);
    end
    $fclose(file);
    if (cycles_of.size() == 0) begin
      fail($sformatf("%s holds no events", path));
      return;
    end

    apply_reset(16);
    origin = cycle;
    next = 0;
    for (int i = 0; i < cycles_of.size(); i++) begin
      while (cycle - origin < cycles_of[i]) cycles(1);
      if (words[i] == "req") begin
        r = requests[next];
        next++;
        push(r);
      end else if (words[i] == "hold_wr_credits") begin
        hold_writes = values[i] ? 4'hf : 4'h0;
      end else begin
        hold_returns = values[i];
      end
    end
    cycles(100);
    hold_writes = '0;
    hold_returns = 1'b0;
    wait_drained(20000);
    wait_idle(20000);
    void'(model.compare_memory(path));
    $display("replayed %s: %0d events", path, cycles_of.size());
  endtask

  task automatic test_cases();
    string list;
    string line;
    string name;
    int file;
    int count;
    list = "tests/cases/slice_cases.list";
    void'($value$plusargs("cases=%s", list));
    file = $fopen(list, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case list %s", list));
      return;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      name = clean_line(line, 0);
      if (blank(name)) continue;
      while (name.len() > 0 && (name.getc(name.len() - 1) == " " || name.getc(name.len() - 1) == "\t"))
        name = name.substr(0, name.len() - 2);
      while (name.len() > 0 && (name.getc(0) == " " || name.getc(0) == "\t"))
        name = name.substr(1, name.len() - 1);
      if (!(name.len() > 6 && name.substr(0, 5) == "tests/")) name = {"tests/cases/", name};
      replay(name);
      count++;
    end
    $fclose(file);
    if (count == 0) fail($sformatf("case list %s names no file", list));
  endtask

  // sequence of a run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < 1024; t++) tag_used[p][t] = 0;
    region = {$urandom, 2'b00};
    region[30] = seed[0];
    $display("amo_slice_tb test %s seed %0d period %0.3f ns table depth %0d", test, seed, period_ns, DUT_TABLE_DEPTH);

    rst_n = 1'b0;
    cycles(16);
    model.drop_all();
    rst_n = 1'b1;
    cycles(2);

    case (test)
      "ops":          test_ops();
      "pairs":        test_pairs();
      "workload":     test_workload();
      "hotspot":      test_hotspot();
      "credits":      test_credits();
      "reset":        test_reset();
      "backpressure": test_backpressure();
      "seal":         test_seal();
      "port_stall":   test_port_stall();
      "override":     test_override();
      "random":       test_random();
      "cases":        test_cases();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    final_check(test);
    $display("%0d requests (%0d illegal), %0d responses, %0d memory reads, %0d memory writes",
             model.accepted_count, model.illegal_count, model.answered_count, memory_reads, memory_writes);
    $display("FIGURE cycles %0d", cycle);
    pass_or_fail("amo_slice_tb");
    $finish;
  end

endmodule
