module amo_staging_buffer
  import amo_pkg::*;
#(
  parameter int TABLE_DEPTH = 32,
  parameter int ENTRY_BITS = $clog2(TABLE_DEPTH)
) (
  input  logic                    clk,

  input  logic                    ret_write,
  input  logic [STAGING_BITS-1:0] ret_slot,
  input  logic [DATA_BITS-1:0]    ret_word,

  input  logic                    spill_valid,
  input  logic [ENTRY_BITS-1:0]   spill_entry,
  input  logic [DATA_BITS-1:0]    spill_data,
  output logic                    spill_done,

  input  logic                    activate_read,
  input  logic [ENTRY_BITS-1:0]   activate_entry,
  input  logic                    writeback_wanted,
  input  logic [ENTRY_BITS-1:0]   writeback_entry,
  output logic [DATA_BITS-1:0]    read_data
);

  logic                    write_enable;
  logic [STAGING_BITS-1:0] write_slot;
  logic [DATA_BITS-1:0]    write_data;
  logic                    read_enable;
  logic [STAGING_BITS-1:0] read_slot;

  // write port, a read return always wins
  assign spill_done = spill_valid & ~ret_write;
  assign write_enable = ret_write | spill_valid;
  assign write_slot = ret_write ? ret_slot : STAGING_BITS'(spill_entry);
  assign write_data = ret_write ? ret_word : spill_data;

  // The write-back candidate's slot is read whenever no activation holds the
  // port, before the commit is known, which keeps the match off the macro
  // pins. The data is used only if the commit takes place.
  assign read_enable = activate_read | writeback_wanted;
  assign read_slot = activate_read ? STAGING_BITS'(activate_entry) : STAGING_BITS'(writeback_entry);

  amo_sram_64x64 u_sb_ram0 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_slot),
    .rd_data (read_data[63:0]),
    .wr_en   (write_enable),
    .wr_addr (write_slot),
    .wr_data (write_data[63:0]),
    .wr_mask ({64{1'b1}})
  );

  amo_sram_64x64 u_sb_ram1 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_slot),
    .rd_data (read_data[127:64]),
    .wr_en   (write_enable),
    .wr_addr (write_slot),
    .wr_data (write_data[127:64]),
    .wr_mask ({64{1'b1}})
  );

  amo_sram_64x64 u_sb_ram2 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_slot),
    .rd_data (read_data[191:128]),
    .wr_en   (write_enable),
    .wr_addr (write_slot),
    .wr_data (write_data[191:128]),
    .wr_mask ({64{1'b1}})
  );

  amo_sram_64x64 u_sb_ram3 (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_slot),
    .rd_data (read_data[255:192]),
    .wr_en   (write_enable),
    .wr_addr (write_slot),
    .wr_data (write_data[255:192]),
    .wr_mask ({64{1'b1}})
  );

endmodule
