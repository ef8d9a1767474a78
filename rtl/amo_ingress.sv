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

  localparam int PAYLOAD_BITS = 4 + 2 + 1 + 36 + TAG_BITS + 2 + DATA_BITS;

  logic                    running;
  logic                    load;
  logic                    misaligned;
  logic                    legal;
  logic                    main_free;
  logic                    main_load;
  logic                    skid_load;
  logic                    skid_valid;
  logic                    skid_legal;
  logic [PAYLOAD_BITS-1:0] request;
  logic [PAYLOAD_BITS-1:0] skid;
  logic [PAYLOAD_BITS-1:0] main;
  logic                    main_clk;
  logic                    skid_clk;

  // The ready is a register, so the match never reaches the port. A request
  // that arrives while the one in the input register stalls waits in the
  // skid register, and req_ready falls until it has moved on.
  assign req_ready = running & ~skid_valid;
  assign load = req_valid & req_ready;
  assign main_free = ~in_valid | consume;
  assign main_load = main_free & (skid_valid | load);
  assign skid_load = load & ~main_free;

  // legality, checked on the way in
  always_comb begin
    case (req_size)
      2'd0:    misaligned = |req_addr[1:0];
      2'd1:    misaligned = |req_addr[2:0];
      2'd2:    misaligned = |req_addr[3:0];
      default: misaligned = |req_addr[4:0];
    endcase
  end

  assign legal = (req_op <= OP_LAST)
               & ~(req_size == 2'd0 & req_wide)
               & ~(req_op == OP_CAS & (req_size == 2'd3 | req_wide))
               & ~misaligned;

  assign request = {req_op, req_size, req_wide, req_addr, req_tag, req_pchan, req_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      if (main_free) begin
        in_valid <= skid_valid | load;
        skid_valid <= 1'b0;
      end else if (load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // skid register
  amo_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_legal <= 1'b0;
    end else begin
      skid_legal <= legal;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid <= request;
  end

  // input register
  amo_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      in_legal <= 1'b0;
    end else begin
      in_legal <= skid_valid ? skid_legal : legal;
    end
  end

  always_ff @(posedge main_clk) begin
    main <= skid_valid ? skid : request;
  end

  assign {in_op, in_size, in_wide, in_sector, in_offset, in_tag, in_pchan, in_data} = main;

endmodule
