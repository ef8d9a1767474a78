module amo_operand_queue
  import amo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 take,
  input  logic [3:0]           in_op,
  input  logic [1:0]           in_size,
  input  logic                 in_wide,
  input  logic [4:0]           in_offset,
  input  logic [TAG_BITS-1:0]  in_tag,
  input  logic [DATA_BITS-1:0] in_data,
  output logic                 slot_available,
  output logic [SLOT_BITS-1:0] alloc_slot,

  input  logic                 link_valid,
  input  logic [SLOT_BITS-1:0] link_tail,

  input  logic                 pop_valid,
  input  logic [SLOT_BITS-1:0] pop_slot,

  input  logic [SLOT_BITS-1:0] pend_slot,
  output logic [SLOT_BITS-1:0] pend_next,

  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  output logic [3:0]           x_op,
  output logic [1:0]           x_size,
  output logic                 x_wide,
  output logic [4:0]           x_offset,
  output logic [TAG_BITS-1:0]  x_tag,
  output logic [DATA_BITS-1:0] x_operand
);

  logic [OPERAND_SLOTS-1:0]                free_slots;
  logic [OPERAND_SLOTS-1:0]                alloc_onehot;
  logic [OPERAND_SLOTS-1:0]                freed;
  logic [OPERAND_SLOTS-1:0]                free_after_take;
  logic [OPERAND_SLOTS-1:0]                free_after_idle;
  logic [SLOT_BITS-1:0]                    next_after_take;
  logic [SLOT_BITS-1:0]                    next_after_idle;
  logic [1:0]                              seen;
  logic [OPERAND_SLOTS-1:0][SLOT_BITS-1:0] next_slot;
  logic [OPERAND_SLOTS-1:0][3:0]           slot_op;
  logic [OPERAND_SLOTS-1:0][1:0]           slot_size;
  logic [OPERAND_SLOTS-1:0]                slot_wide;
  logic [OPERAND_SLOTS-1:0][4:0]           slot_offset;
  logic [OPERAND_SLOTS-1:0][TAG_BITS-1:0]  slot_tag;
  logic [DATA_BITS-1:0]                    ram_data;
  logic                                    operand_clk;

  // The lowest free slot is kept in a register. Both successors, with and
  // without a take in this cycle, are found ahead, so the match only picks
  // one of them.
  always_comb begin
    alloc_onehot = '0;
    alloc_onehot[alloc_slot] = 1'b1;
    freed = '0;
    if (read_valid) begin
      freed[read_slot] = 1'b1;
    end
    free_after_take = (free_slots & ~alloc_onehot) | freed;
    free_after_idle = free_slots | freed;
  end

  always_comb begin
    next_after_take = '0;
    next_after_idle = '0;
    seen = '0;
    for (int i = 0; i < OPERAND_SLOTS; i++) begin
      if (free_after_take[i] && !seen[0]) begin
        next_after_take = SLOT_BITS'(i);
      end
      if (free_after_idle[i] && !seen[1]) begin
        next_after_idle = SLOT_BITS'(i);
      end
      seen = seen | {free_after_idle[i], free_after_take[i]};
    end
  end

  assign slot_available = |free_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
      alloc_slot <= '0;
    end else begin
      free_slots <= take ? free_after_take : free_after_idle;
      alloc_slot <= take ? next_after_take : next_after_idle;
    end
  end

  // metadata and links
  for (genvar i = 0; i < OPERAND_SLOTS; i++) begin : g_slot
    logic                 meta_clk;
    logic                 link_clk;
    logic [3:0]           op;
    logic [1:0]           size;
    logic                 wide;
    logic [4:0]           offset;
    logic [TAG_BITS-1:0]  tag;
    logic [SLOT_BITS-1:0] next;

    amo_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      ((take & alloc_onehot[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      op <= in_op;
      size <= in_size;
      wide <= in_wide;
      offset <= in_offset;
      tag <= in_tag;
    end

    amo_clock_gate u_link_gate (
      .clk         (clk),
      .enable      ((link_valid & (link_tail == SLOT_BITS'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      if (!rst_n) begin
        next <= '0;
      end else begin
        next <= alloc_slot;
      end
    end

    assign slot_op[i] = op;
    assign slot_size[i] = size;
    assign slot_wide[i] = wide;
    assign slot_offset[i] = offset;
    assign slot_tag[i] = tag;
    assign next_slot[i] = next;
  end

  assign pend_next = next_slot[pend_slot];

  // operand data
  amo_sram_64x64 u_oq_ram0 (
    .clk     (clk),
    .rd_en   (pop_valid),
    .rd_addr (pop_slot),
    .rd_data (ram_data[63:0]),
    .wr_en   (take),
    .wr_addr (alloc_slot),
    .wr_data (in_data[63:0]),
    .wr_mask ({64{1'b1}})
  );

  amo_sram_64x64 u_oq_ram1 (
    .clk     (clk),
    .rd_en   (pop_valid),
    .rd_addr (pop_slot),
    .rd_data (ram_data[127:64]),
    .wr_en   (take),
    .wr_addr (alloc_slot),
    .wr_data (in_data[127:64]),
    .wr_mask ({64{1'b1}})
  );

  amo_sram_64x64 u_oq_ram2 (
    .clk     (clk),
    .rd_en   (pop_valid),
    .rd_addr (pop_slot),
    .rd_data (ram_data[191:128]),
    .wr_en   (take),
    .wr_addr (alloc_slot),
    .wr_data (in_data[191:128]),
    .wr_mask ({64{1'b1}})
  );

  amo_sram_64x64 u_oq_ram3 (
    .clk     (clk),
    .rd_en   (pop_valid),
    .rd_addr (pop_slot),
    .rd_data (ram_data[255:192]),
    .wr_en   (take),
    .wr_addr (alloc_slot),
    .wr_data (in_data[255:192]),
    .wr_mask ({64{1'b1}})
  );

  // operand register
  amo_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    x_op <= slot_op[read_slot];
    x_size <= slot_size[read_slot];
    x_wide <= slot_wide[read_slot];
    x_offset <= slot_offset[read_slot];
    x_tag <= slot_tag[read_slot];
    x_operand <= ram_data;
  end

endmodule
