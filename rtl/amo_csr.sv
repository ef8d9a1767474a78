module amo_csr (
  input  logic        reg_clk,
  input  logic        rst_n,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  // no register has a field above bit 9
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_error,

  output logic        update_start,
  output logic [3:0]  shift,
  output logic [7:0]  slice_enable,
  output logic [9:0]  error_clear,
  input  logic        busy,
  input  logic        ready,
  input  logic [9:0]  error_flags
);

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_INTERLEAVE = 8'h04;
  localparam logic [7:0]  ADDR_SLICE_EN   = 8'h08;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h0C;
  localparam logic [7:0]  ADDR_STATUS     = 8'h10;
  localparam logic [7:0]  ADDR_ERROR      = 8'h14;
  localparam logic [31:0] ID_VALUE        = 32'h414D_4F01;

  // one access per request
  // the request is still high in the acknowledge cycle, so the access is
  // remembered until the request falls.
  logic served;
  logic access;

  assign access = csr_req && !served;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else begin
      served <= csr_req && (served || access);
    end
  end

  // decode
  logic        settings_write;
  logic        refused;
  logic [31:0] read_value;

  assign settings_write = csr_write && (csr_addr == ADDR_INTERLEAVE || csr_addr == ADDR_SLICE_EN || csr_addr == ADDR_CONTROL);

  always_comb begin
    read_value = 32'd0;
    refused    = 1'b0;
    case (csr_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
        refused    = csr_write;
      end
      ADDR_INTERLEAVE: read_value = {28'd0, shift};
      ADDR_SLICE_EN:   read_value = {24'd0, slice_enable};
      ADDR_CONTROL:    read_value = 32'd0;
      ADDR_STATUS: begin
        read_value = {30'd0, ready, busy};
        refused    = csr_write;
      end
      ADDR_ERROR:      read_value = {22'd0, error_flags};
      default:         refused    = 1'b1;
    endcase
    if (settings_write && busy) begin
      refused = 1'b1;
    end
  end

  // writes
  logic write_done;

  assign write_done   = access && csr_write && !refused;
  assign update_start = write_done && (csr_addr == ADDR_INTERLEAVE || csr_addr == ADDR_SLICE_EN
                                       || (csr_addr == ADDR_CONTROL && csr_wdata[0]));
  assign error_clear  = (write_done && csr_addr == ADDR_ERROR) ? csr_wdata[9:0] : 10'd0;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      shift        <= 4'd0;
      slice_enable <= 8'hff;
    end else if (write_done) begin
      if (csr_addr == ADDR_INTERLEAVE) begin
        shift <= csr_wdata[3:0];
      end
      if (csr_addr == ADDR_SLICE_EN) begin
        slice_enable <= csr_wdata[7:0];
      end
    end
  end

  // reply
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      csr_ack   <= 1'b0;
      csr_error <= 1'b0;
      csr_rdata <= 32'd0;
    end else begin
      csr_ack   <= access;
      csr_error <= access && refused;
      csr_rdata <= (access && !csr_write && !refused) ? read_value : 32'd0;
    end
  end

endmodule
