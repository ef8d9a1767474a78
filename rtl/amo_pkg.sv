package amo_pkg;

  localparam int SECTOR_BITS = 31;
  localparam int DATA_BITS = 256;
  localparam int MASK_BITS = 32;
  localparam int TAG_BITS = 11;
  localparam int POOLS = 4;

  localparam int OPERAND_SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int STAGING_BITS = 6;

  localparam int RD_CREDITS = 8;
  localparam int WR_CREDITS = 8;
  localparam int CREDIT_BITS = 4;

  // Two places beyond the four operations in flight at full rate, one of them
  // for an illegal request matched in the same cycle as an issue.
  localparam int RESPONSE_DEPTH = 6;

  // An entry is sealed at its third tick, 256 to 384 cycles after allocation.
  localparam int AGE_TICK_BITS = 7;

  localparam logic [3:0] OP_CAS = 4'd9;
  localparam logic [3:0] OP_LAST = 4'd9;

  localparam logic [1:0] RSP_OKAY = 2'd0;
  localparam logic [1:0] RSP_ILLEGAL = 2'd1;

  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_READING,
    ENTRY_STAGED,
    ENTRY_WRITING
  } entry_state_t;

endpackage
