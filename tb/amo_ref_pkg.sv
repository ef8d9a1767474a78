`timescale 1ns/1ps

package amo_ref_pkg;

  typedef logic [255:0] sector_t;
  typedef logic [30:0]  sector_addr_t;

  localparam int OP_ADD  = 0;
  localparam int OP_AND  = 1;
  localparam int OP_OR   = 2;
  localparam int OP_XOR  = 3;
  localparam int OP_SMIN = 4;
  localparam int OP_SMAX = 5;
  localparam int OP_UMIN = 6;
  localparam int OP_UMAX = 7;
  localparam int OP_SWAP = 8;
  localparam int OP_CAS  = 9;

  localparam int STATUS_OKAY     = 0;
  localparam int STATUS_ILLEGAL  = 1;
  localparam int STATUS_DISABLED = 2;

  localparam int RD_CREDITS = 8;
  localparam int WR_CREDITS = 8;
  localparam int OPEN_LIMIT_MAX = 384;
  localparam int TABLE_DEPTH = 24;
  localparam int OPERAND_SLOTS = 64;
  localparam int RESPONSE_PLACES = 6;

  int error_count = 0;
  int check_count = 0;
  longint now = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL cycle %0d: %s", now, message);
  endfunction

  function automatic void pass_or_fail(string bench);
    if (error_count == 0) begin
      $display("%s: %0d checks", bench, check_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors in %0d checks", bench, error_count, check_count);
    end
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // power-up content of a sector, known to memory and reference alike
  function automatic sector_t initial_sector(sector_addr_t sector);
    sector_t value;
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      word = mix32({sector[27:0], i[3:0]} ^ 32'h5a5a0000);
      // small words give min, max and carry cases near zero and sign
      if (word[31:29] == 3'b000) word = {{24{word[7]}}, word[7:0]};
      value[32*i +: 32] = word;
    end
    return value;
  endfunction

  class amo_memory;
    sector_t data[sector_addr_t];

    function sector_t read(sector_addr_t sector);
      if (data.exists(sector)) return data[sector];
      return initial_sector(sector);
    endfunction

    function void write(sector_addr_t sector, sector_t value, logic [31:0] mask);
      sector_t merged;
      merged = read(sector);
      for (int b = 0; b < 32; b++)
        if (mask[b]) merged[8*b +: 8] = value[8*b +: 8];
      data[sector] = merged;
    endfunction

    function void copy_from(amo_memory other);
      data.delete();
      foreach (other.data[s]) data[s] = other.data[s];
    endfunction
  endclass

  // storage behind every memory controller model
  amo_memory memory_instance;

  function automatic amo_memory memory();
    if (memory_instance == null) memory_instance = new();
    return memory_instance;
  endfunction

  function automatic int size_bytes(int size);
    return 4 << size;
  endfunction

  function automatic bit is_illegal(int op, int size, bit wide, logic [35:0] addr);
    if (op >= 10) return 1;
    if (size == 0 && wide) return 1;
    if (op == OP_CAS && (size == 3 || wide)) return 1;
    if ((int'(addr[4:0]) % size_bytes(size)) != 0) return 1;
    return 0;
  endfunction

  function automatic logic [63:0] lane_result(int op, logic [63:0] old_value, logic [63:0] operand, bit wide);
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] result;
    a = wide ? old_value : {32'b0, old_value[31:0]};
    b = wide ? operand : {32'b0, operand[31:0]};
    case (op)
      OP_ADD:  result = a + b;
      OP_AND:  result = a & b;
      OP_OR:   result = a | b;
      OP_XOR:  result = a ^ b;
      OP_SMIN: if (wide) result = ($signed(a) < $signed(b)) ? a : b;
               else result = ($signed(a[31:0]) < $signed(b[31:0])) ? a : b;
      OP_SMAX: if (wide) result = ($signed(a) > $signed(b)) ? a : b;
               else result = ($signed(a[31:0]) > $signed(b[31:0])) ? a : b;
      OP_UMIN: result = (a < b) ? a : b;
      OP_UMAX: result = (a > b) ? a : b;
      default: result = b;
    endcase
    if (!wide) result[63:32] = 32'b0;
    return result;
  endfunction

  // one atomic on one sector
  function automatic void execute(input int op, input int size, input bit wide, input int offset,
                                  input sector_t operand, input sector_t old_sector,
                                  output sector_t new_sector, output sector_t old_value,
                                  output logic [31:0] mask);
    int bytes;
    int element_bytes;
    bit equal;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] r;

    bytes = size_bytes(size);
    new_sector = old_sector;
    old_value = '0;
    mask = '0;
    for (int j = offset; j < offset + bytes; j++) begin
      old_value[8*j +: 8] = old_sector[8*j +: 8];
      mask[j] = 1'b1;
    end

    if (op == OP_CAS) begin
      equal = 1;
      for (int j = offset; j < offset + bytes; j++)
        if (old_sector[8*j +: 8] !== operand[8*j +: 8]) equal = 0;
      if (equal) begin
        for (int j = offset; j < offset + bytes; j++)
          new_sector[8*j +: 8] = operand[8*(j ^ 16) +: 8];
      end else begin
        mask = '0;
      end
      return;
    end

    element_bytes = wide ? 8 : 4;
    for (int e = offset; e < offset + bytes; e += element_bytes) begin
      a = '0;
      b = '0;
      for (int k = 0; k < element_bytes; k++) begin
        a[8*k +: 8] = old_sector[8*(e+k) +: 8];
        b[8*k +: 8] = operand[8*(e+k) +: 8];
      end
      r = lane_result(op, a, b, wide);
      for (int k = 0; k < element_bytes; k++)
        new_sector[8*(e+k) +: 8] = r[8*k +: 8];
    end
  endfunction

  function automatic int tag_key(int port, int tag);
    return port * 4096 + tag;
  endfunction

  typedef struct {
    int           status;
    sector_t      data;
    sector_addr_t sector;
    longint       key;
    int           index;
    longint       accepted;
  } expect_t;

  class amo_ref_model;
    amo_memory golden;
    expect_t   pending[int];
    int        issued[longint];
    int        answered[longint];
    logic [31:0] touched[sector_addr_t];
    int        accepted_count;
    int        answered_count;
    int        illegal_count;
    int        disabled_count;
    sector_addr_t last_sector;

    function new();
      golden = new();
      golden.copy_from(memory());
      accepted_count = 0;
      answered_count = 0;
      illegal_count = 0;
      disabled_count = 0;
    endfunction

    function bit busy_tag(int port, int tag);
      return pending.exists(tag_key(port, tag));
    endfunction

    function int outstanding();
      return pending.num();
    endfunction

    function int outstanding_before(longint cycle);
      int count;
      count = 0;
      foreach (pending[key]) if (pending[key].accepted < cycle) count++;
      return count;
    endfunction

    // arrival of one request; returns the expected status
    function int accept(int port, int tag, int op, int size, bit wide, logic [35:0] addr,
                        sector_t data, bit disabled, longint cycle);
      expect_t item;
      sector_t old_sector;
      sector_t new_sector;
      sector_t old_value;
      logic [31:0] mask;
      int key;

      key = tag_key(port, tag);
      if (pending.exists(key)) fail($sformatf("bench reused tag %0d on port %0d", tag, port));
      item.sector = addr[35:5];
      item.key = (longint'(port) << 32) | longint'(addr[35:5]);
      item.index = -1;
      item.accepted = cycle;
      item.data = '0;

      if (disabled) begin
        item.status = STATUS_DISABLED;
        disabled_count++;
      end else if (is_illegal(op, size, wide, addr)) begin
        item.status = STATUS_ILLEGAL;
        illegal_count++;
      end else begin
        item.status = STATUS_OKAY;
        old_sector = golden.read(addr[35:5]);
        execute(op, size, wide, int'(addr[4:0]), data, old_sector, new_sector, old_value, mask);
        golden.data[addr[35:5]] = new_sector;
        item.data = old_value;
        if (!touched.exists(addr[35:5])) touched[addr[35:5]] = '0;
        touched[addr[35:5]] = touched[addr[35:5]] | mask;
        if (!issued.exists(item.key)) begin
          issued[item.key] = 0;
          answered[item.key] = 0;
        end
        item.index = issued[item.key];
        issued[item.key] = issued[item.key] + 1;
      end
      pending[key] = item;
      accepted_count++;
      return item.status;
    endfunction

    // one response; returns the accept cycle of its request, or -1
    function longint respond(int port, int tag, int status, sector_t data, longint cycle);
      expect_t item;
      int key;
      key = tag_key(port, tag);
      check_count++;
      if (!pending.exists(key)) begin
        fail($sformatf("response port %0d tag 0x%0h: no request in flight with this tag", port, tag));
        return -1;
      end
      item = pending[key];
      pending.delete(key);
      answered_count++;
      last_sector = item.sector;
      if (status != item.status) begin
        fail($sformatf("response port %0d tag 0x%0h sector 0x%0h: status %0d, expected %0d",
                       port, tag, item.sector, status, item.status));
        return item.accepted;
      end
      if (data !== item.data) begin
        fail($sformatf("response port %0d tag 0x%0h sector 0x%0h: data %064h, expected %064h",
                       port, tag, item.sector, data, item.data));
      end
      if (item.index >= 0) begin
        if (item.index != answered[item.key]) begin
          fail($sformatf("response port %0d tag 0x%0h sector 0x%0h: arrival %0d of its sector answered when %0d was due",
                         port, tag, item.sector, item.index, answered[item.key]));
        end
        answered[item.key] = answered[item.key] + 1;
      end
      return item.accepted;
    endfunction

    // a write may only carry bytes that some executed atomic addressed
    function void check_write(sector_addr_t sector, logic [31:0] mask);
      logic [31:0] allowed;
      check_count++;
      allowed = touched.exists(sector) ? touched[sector] : '0;
      if (mask == '0) fail($sformatf("write of sector 0x%0h with an empty byte mask", sector));
      if ((mask & ~allowed) != '0)
        fail($sformatf("write of sector 0x%0h with mask %08h, but only bytes %08h were ever addressed",
                       sector, mask, allowed));
    endfunction

    // a reset drops every atomic in flight; memory then holds the truth
    function void drop_all();
      pending.delete();
      issued.delete();
      answered.delete();
      golden.copy_from(memory());
    endfunction

    function int compare_memory(string label);
      int mismatches;
      sector_t want;
      sector_t have;
      mismatches = 0;
      foreach (golden.data[s]) begin
        want = golden.data[s];
        have = memory().read(s);
        check_count++;
        if (want !== have) begin
          for (int b = 0; b < 32; b++) begin
            if (want[8*b +: 8] !== have[8*b +: 8]) begin
              if (mismatches < 8)
                fail($sformatf("%s: sector 0x%0h byte %0d is %02h in memory, expected %02h",
                               label, s, b, have[8*b +: 8], want[8*b +: 8]));
              mismatches++;
            end
          end
        end
      end
      foreach (memory_instance.data[s]) begin
        if (!golden.data.exists(s)) begin
          want = initial_sector(s);
          check_count++;
          if (memory_instance.data[s] !== want) begin
            if (mismatches < 8)
              fail($sformatf("%s: sector 0x%0h was written although no atomic changed it", label, s));
            mismatches++;
          end
        end
      end
      return mismatches;
    endfunction
  endclass

endpackage
