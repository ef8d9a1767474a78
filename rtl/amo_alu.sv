module amo_alu (
  input  logic [3:0]   op,
  input  logic [1:0]   size,
  input  logic         wide,
  // legal offsets are whole lanes, so bits 1:0 are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   offset,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0] sector,
  input  logic [255:0] operand,
  output logic [255:0] new_sector,
  output logic [255:0] old_value,
  output logic [31:0]  byte_mask
);

  localparam logic [3:0] OP_ADD  = 4'd0;
  localparam logic [3:0] OP_AND  = 4'd1;
  localparam logic [3:0] OP_OR   = 4'd2;
  localparam logic [3:0] OP_XOR  = 4'd3;
  localparam logic [3:0] OP_SMIN = 4'd4;
  localparam logic [3:0] OP_SMAX = 4'd5;
  localparam logic [3:0] OP_UMIN = 4'd6;
  localparam logic [3:0] OP_UMAX = 4'd7;
  localparam logic [3:0] OP_SWAP = 4'd8;
  localparam logic [3:0] OP_CAS  = 4'd9;

  // addressed lanes
  // every legal size covers whole lanes, so only the offset's lane bits above
  // the size count. a misaligned offset selects its aligned block.
  logic [2:0] block_bits;
  logic [7:0] lane_addressed;

  always_comb begin
    case (size)
      2'd0:    block_bits = 3'b111;
      2'd1:    block_bits = 3'b110;
      2'd2:    block_bits = 3'b100;
      default: block_bits = 3'b000;
    endcase
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_addressed
    assign lane_addressed[lane] = ((3'(lane) ^ offset[4:2]) & block_bits) == 3'b000;
  end

  // operation class
  logic compare_signed;
  logic pick_larger;

  assign compare_signed = (op == OP_SMIN) || (op == OP_SMAX);
  assign pick_larger    = (op == OP_SMAX) || (op == OP_UMAX);

  // lane pairs
  logic [7:0]   lane_equal;
  logic [255:0] result;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] arg_low;
    logic [31:0] arg_high;
    logic [31:0] swap_low;
    logic [31:0] swap_high;

    assign old_low   = sector[64*pair +: 32];
    assign old_high  = sector[64*pair+32 +: 32];
    assign arg_low   = operand[64*pair +: 32];
    assign arg_high  = operand[64*pair+32 +: 32];
    assign swap_low  = operand[64*(pair^2) +: 32];
    assign swap_high = operand[64*(pair^2)+32 +: 32];

    // add with carry select in the upper lane
    logic [32:0] sum_low;
    logic [31:0] sum_high_plain;
    logic [31:0] sum_high_carry;
    logic [31:0] sum_high;

    assign sum_low        = {1'b0, old_low} + {1'b0, arg_low};
    assign sum_high_plain = old_high + arg_high;
    assign sum_high_carry = old_high + arg_high + 32'd1;
    assign sum_high       = (wide && sum_low[32]) ? sum_high_carry : sum_high_plain;

    // compare
    // the sign bits are inverted so that one unsigned comparator serves both
    // kinds. the lower half of a 64-bit element always compares unsigned.
    logic flip_low;
    logic less_low;
    logic less_high;
    logic less_element_low;
    logic less_element_high;

    assign flip_low  = compare_signed && !wide;
    assign less_low  = {old_low[31] ^ flip_low, old_low[30:0]} < {arg_low[31] ^ flip_low, arg_low[30:0]};
    assign less_high = {old_high[31] ^ compare_signed, old_high[30:0]} < {arg_high[31] ^ compare_signed, arg_high[30:0]};

    assign lane_equal[2*pair]   = old_low == arg_low;
    assign lane_equal[2*pair+1] = old_high == arg_high;

    assign less_element_high = wide ? (less_high || (lane_equal[2*pair+1] && less_low)) : less_high;
    assign less_element_low  = wide ? less_element_high : less_low;

    logic take_arg_low;
    logic take_arg_high;

    assign take_arg_low  = pick_larger == less_element_low;
    assign take_arg_high = pick_larger == less_element_high;

    // select by operation
    always_comb begin
      case (op)
        OP_ADD: begin
          result[64*pair +: 32]    = sum_low[31:0];
          result[64*pair+32 +: 32] = sum_high;
        end
        OP_AND: begin
          result[64*pair +: 32]    = old_low & arg_low;
          result[64*pair+32 +: 32] = old_high & arg_high;
        end
        OP_OR: begin
          result[64*pair +: 32]    = old_low | arg_low;
          result[64*pair+32 +: 32] = old_high | arg_high;
        end
        OP_XOR: begin
          result[64*pair +: 32]    = old_low ^ arg_low;
          result[64*pair+32 +: 32] = old_high ^ arg_high;
        end
        OP_SMIN, OP_SMAX, OP_UMIN, OP_UMAX: begin
          result[64*pair +: 32]    = take_arg_low ? arg_low : old_low;
          result[64*pair+32 +: 32] = take_arg_high ? arg_high : old_high;
        end
        OP_SWAP: begin
          result[64*pair +: 32]    = arg_low;
          result[64*pair+32 +: 32] = arg_high;
        end
        OP_CAS: begin
          result[64*pair +: 32]    = swap_low;
          result[64*pair+32 +: 32] = swap_high;
        end
        default: begin
          result[64*pair +: 32]    = old_low;
          result[64*pair+32 +: 32] = old_high;
        end
      endcase
    end
  end

  // compare and swap
  logic cas_match;
  logic write_enable;

  assign cas_match    = &(lane_equal | ~lane_addressed);
  assign write_enable = (op != OP_CAS) || cas_match;

  // merge into the sector
  for (genvar lane = 0; lane < 8; lane++) begin : g_merge
    logic lane_write;

    assign lane_write = lane_addressed[lane] && write_enable;

    assign new_sector[32*lane +: 32] = lane_write ? result[32*lane +: 32] : sector[32*lane +: 32];
    assign old_value[32*lane +: 32]  = lane_addressed[lane] ? sector[32*lane +: 32] : 32'd0;
    assign byte_mask[4*lane +: 4]    = {4{lane_write}};
  end

endmodule
