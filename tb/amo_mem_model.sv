`timescale 1ns/1ps

module amo_mem_model (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [3:0]   shift,
  input  logic [3:0]   hold_reads,
  input  logic [3:0]   hold_writes,
  input  logic         hold_returns,
  input  logic         noise_in_reset,
  input  int           latency_min,
  input  int           latency_max,
  input  int           return_spread,
  output logic         quiet,

  input  logic         rd_valid,
  input  logic [30:0]  rd_addr,
  input  logic [5:0]   rd_id,
  output logic [3:0]   rd_credit,
  output logic         ret_valid,
  output logic [5:0]   ret_id,
  output logic [255:0] ret_data,
  input  logic         wr_valid,
  input  logic [30:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_mask,
  output logic [3:0]   wr_credit
);

  import amo_ref_pkg::*;

  typedef struct {
    logic [30:0] addr;
    logic [5:0]  id;
    int          pool;
    longint      ready;
  } read_t;

  typedef struct {
    logic [30:0]  addr;
    logic [255:0] data;
    logic [31:0]  mask;
    int           pool;
    longint       ready;
  } write_t;

  typedef struct {
    logic [5:0]   id;
    logic [255:0] data;
    longint       ready;
  } return_t;

  read_t   reads[$];
  write_t  writes[$];
  return_t returns[$];
  bit      outstanding[64];
  int      read_depth[4];
  int      write_depth[4];
  longint  cycle = 0;

  // a testbench may give writes their own latency and returns a least delay,
  // the defaults keep the shared latency
  int      write_latency_min = -1;
  int      write_latency_max = -1;
  int      return_min = 0;

  logic [3:0] rd_credit_next = '0;
  logic [3:0] wr_credit_next = '0;

  logic         ret_valid_q = 1'b0;
  logic [5:0]   ret_id_q = '0;
  logic [255:0] ret_data_q = '0;
  logic [3:0]   rd_credit_q = '0;
  logic [3:0]   wr_credit_q = '0;
  logic [95:0]  noise = '0;

  // while in reset the slice must ignore whatever the controller drives
  wire garbage = !rst_n && noise_in_reset;
  assign ret_valid = garbage ? noise[0] : ret_valid_q;
  assign ret_id = garbage ? noise[6:1] : ret_id_q;
  assign ret_data = garbage ? {8{noise[95:64]}} : ret_data_q;
  assign rd_credit = garbage ? noise[10:7] : rd_credit_q;
  assign wr_credit = garbage ? noise[14:11] : wr_credit_q;

  function automatic int pool_of(logic [30:0] addr);
    logic [30:0] shifted;
    shifted = addr >> shift;
    return int'(shifted[1:0]);
  endfunction

  function automatic longint delay(bit write);
    int low;
    int span;
    low = (write && write_latency_min >= 0) ? write_latency_min : latency_min;
    span = ((write && write_latency_min >= 0) ? write_latency_max : latency_max) - low;
    if (span <= 0) return low;
    return low + ($urandom % (span + 1));
  endfunction

  function automatic bit write_ahead(int pool, logic [30:0] addr, int ahead);
    for (int i = 0; i < ahead && i < writes.size(); i++)
      if (writes[i].pool == pool && writes[i].addr == addr) return 1;
    return 0;
  endfunction

  // the read waits for every earlier write of its sector in its queue
  int write_stamp[$];

  always @(posedge core_clk) begin
    bit read_done[4];
    bit write_done[4];
    int pick;
    int eligible;
    read_t r;
    write_t w;
    return_t t;

    cycle = cycle + 1;

    if (!rst_n) begin
      reads.delete();
      writes.delete();
      returns.delete();
      write_stamp.delete();
      for (int i = 0; i < 64; i++) outstanding[i] = 0;
      for (int p = 0; p < 4; p++) begin
        read_depth[p] = 0;
        write_depth[p] = 0;
      end
      quiet <= 1'b1;
      ret_valid_q <= 1'b0;
      ret_id_q <= '0;
      ret_data_q <= '0;
      rd_credit_q <= '0;
      wr_credit_q <= '0;
      noise <= {$urandom, $urandom, $urandom};
    end else begin

      // requests from the slice
      if (rd_valid) begin
        r.addr = rd_addr;
        r.id = rd_id;
        r.pool = pool_of(rd_addr);
        r.ready = cycle + delay(0);
        if (read_depth[r.pool] >= RD_CREDITS)
          fail($sformatf("%m: read of sector 0x%0h sent without a credit of pool %0d", rd_addr, r.pool));
        if (outstanding[rd_id])
          fail($sformatf("%m: rd_id %0d reused while outstanding (sector 0x%0h)", rd_id, rd_addr));
        if ($isunknown({rd_addr, rd_id}))
          fail($sformatf("%m: read request with unknown address or id"));
        outstanding[rd_id] = 1;
        read_depth[r.pool]++;
        reads.push_back(r);
        write_stamp.push_back(writes.size());
      end
      if (wr_valid) begin
        w.addr = wr_addr;
        w.data = wr_data;
        w.mask = wr_mask;
        w.pool = pool_of(wr_addr);
        w.ready = cycle + delay(1);
        if (write_depth[w.pool] >= WR_CREDITS)
          fail($sformatf("%m: write of sector 0x%0h sent without a credit of pool %0d", wr_addr, w.pool));
        if (wr_mask == '0)
          fail($sformatf("%m: write of sector 0x%0h with an empty mask", wr_addr));
        if ($isunknown({wr_addr, wr_mask}))
          fail($sformatf("%m: write request with unknown address or mask"));
        write_depth[w.pool]++;
        writes.push_back(w);
      end

      // queues leave in order, reads and writes each, one of each per pool and cycle
      for (int p = 0; p < 4; p++) begin
        read_done[p] = 0;
        write_done[p] = 0;
      end
      for (int i = 0; i < writes.size(); i++) begin
        w = writes[i];
        if (write_done[w.pool] || hold_writes[w.pool]) begin
          write_done[w.pool] = 1;
          continue;
        end
        write_done[w.pool] = 1;
        if (w.ready > cycle) continue;
        memory().write(w.addr, w.data, w.mask);
        writes.delete(i);
        for (int k = 0; k < write_stamp.size(); k++)
          if (write_stamp[k] > i) write_stamp[k] = write_stamp[k] - 1;
        write_depth[w.pool]--;
        wr_credit_next[w.pool] = 1'b1;
        i--;
      end
      for (int i = 0; i < reads.size(); i++) begin
        r = reads[i];
        if (read_done[r.pool] || hold_reads[r.pool]) begin
          read_done[r.pool] = 1;
          continue;
        end
        read_done[r.pool] = 1;
        if (r.ready > cycle) continue;
        if (write_ahead(r.pool, r.addr, write_stamp[i])) continue;
        t.id = r.id;
        t.data = memory().read(r.addr);
        t.ready = cycle + return_min + (return_spread > return_min ? ($urandom % (return_spread - return_min + 1)) : 0);
        returns.push_back(t);
        reads.delete(i);
        write_stamp.delete(i);
        read_depth[r.pool]--;
        rd_credit_next[r.pool] = 1'b1;
        i--;
      end

      // one return per cycle, any order
      eligible = 0;
      pick = -1;
      if (!hold_returns) begin
        for (int i = 0; i < returns.size(); i++) begin
          if (returns[i].ready <= cycle) begin
            eligible++;
            if (pick < 0 || ($urandom % eligible) == 0) pick = i;
          end
        end
      end
      if (pick >= 0) begin
        t = returns[pick];
        returns.delete(pick);
        if (!outstanding[t.id]) fail($sformatf("%m: model returned id %0d that is not outstanding", t.id));
        outstanding[t.id] = 0;
        ret_valid_q <= 1'b1;
        ret_id_q <= t.id;
        ret_data_q <= t.data;
      end else begin
        ret_valid_q <= 1'b0;
        ret_id_q <= '0;
        ret_data_q <= '0;
      end
      quiet <= reads.size() == 0 && writes.size() == 0 && returns.size() == 0;
      rd_credit_q <= rd_credit_next;
      wr_credit_q <= wr_credit_next;
      rd_credit_next = '0;
      wr_credit_next = '0;
    end
  end

  initial begin
    quiet = 1'b1;
    for (int p = 0; p < 4; p++) begin
      read_depth[p] = 0;
      write_depth[p] = 0;
    end
    for (int i = 0; i < 64; i++) outstanding[i] = 0;
  end

endmodule
