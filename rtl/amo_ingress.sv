module amo_ingress
  import amo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [3:0]             req_op,
  input  logic [1:0]             req_size,
  input  logic                   req_wide,
  input  logic [35:0]            req_addr,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [1:0]             req_pchan,
  input  logic [DATA_BITS-1:0]   req_data,

  input  logic                   consume,

  output logic                   in_valid,
  output logic                   in_legal,
  output logic [3:0]             in_op,
  output logic [1:0]             in_size,
  output logic                   in_wide,
  output logic [SECTOR_BITS-1:0] in_sector,
  output logic [4:0]             in_offset,
  output logic [TAG_BITS-1:0]    in_tag,
  output logic [1:0]             in_pchan,
  output logic [DATA_BITS-1:0]   in_data
);

  logic running;
  logic load;
  logic payload_clk;
  logic misaligned;

  assign req_ready = running & (~in_valid | consume);
  assign load = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      if (load) begin
        in_valid <= 1'b1;
      end else if (consume) begin
        in_valid <= 1'b0;
      end
    end
  end

  // input register
  amo_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    in_op <= req_op;
    in_size <= req_size;
    in_wide <= req_wide;
    in_sector <= req_addr[35:5];
    in_offset <= req_addr[4:0];
    in_tag <= req_tag;
    in_pchan <= req_pchan;
    in_data <= req_data;
  end

  // legality
  always_comb begin
    case (in_size)
      2'd0:    misaligned = |in_offset[1:0];
      2'd1:    misaligned = |in_offset[2:0];
      2'd2:    misaligned = |in_offset[3:0];
      default: misaligned = |in_offset[4:0];
    endcase
  end

  assign in_legal = (in_op <= OP_LAST)
                  & ~(in_size == 2'd0 & in_wide)
                  & ~(in_op == OP_CAS & (in_size == 2'd3 | in_wide))
                  & ~misaligned;

endmodule
