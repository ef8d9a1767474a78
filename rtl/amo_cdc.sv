module amo_cdc (
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  input  logic       update_start,
  input  logic [3:0] reg_shift,
  input  logic [7:0] reg_slice_enable,
  input  logic [9:0] error_clear,
  output logic       busy,
  output logic       ready,
  output logic [9:0] error_flags,

  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       quiet,
  input  logic [9:0] error_event,
  output logic       accept_enable_next,
  output logic [3:0] shift,
  output logic [7:0] slice_enable
);

  // ten quiet cycles cover eight with every slice idle plus the two
  // registers between the slice_idle ports and the counter.
  localparam logic [3:0] QUIET_CYCLES = 4'd10;

  logic       update_req;
  logic       update_ack;
  logic       core_ready;
  logic [9:0] clear_req;
  logic [9:0] clear_ack;
  logic [9:0] error_sticky;

  // register to core
  logic       update_req_sync;
  logic [3:0] shift_sync;
  logic [7:0] slice_enable_sync;
  logic [9:0] clear_req_sync;

  amo_sync u_update_req_sync (.clk(core_clk), .d(update_req), .q(update_req_sync));

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_shift_sync
    amo_sync u_sync (.clk(core_clk), .d(reg_shift[bit_index]), .q(shift_sync[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_enable_sync
    amo_sync u_sync (.clk(core_clk), .d(reg_slice_enable[bit_index]), .q(slice_enable_sync[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_clear_sync
    amo_sync u_sync (.clk(core_clk), .d(clear_req[bit_index]), .q(clear_req_sync[bit_index]));
  end

  // core to register
  logic       update_ack_sync;
  logic       core_ready_sync;
  logic [9:0] clear_ack_sync;
  logic [9:0] error_sync;

  amo_sync u_update_ack_sync (.clk(reg_clk), .d(update_ack), .q(update_ack_sync));
  amo_sync u_core_ready_sync (.clk(reg_clk), .d(core_ready), .q(core_ready_sync));

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_error_sync
    amo_sync u_clear_ack_sync (.clk(reg_clk), .d(clear_ack[bit_index]), .q(clear_ack_sync[bit_index]));
    amo_sync u_error_sync (.clk(reg_clk), .d(error_sticky[bit_index]), .q(error_sync[bit_index]));
  end

  // register side of the update
  // an update is launched only with both handshake lines low. a core reset
  // drops core_ready, which asks for an update with the current values.
  logic update_pending;
  logic after_reset;
  logic launch;

  assign launch = !update_req && !update_ack_sync && (update_pending || update_start || !core_ready_sync);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      update_pending <= 1'b1;
      update_req     <= 1'b0;
      after_reset    <= 1'b1;
    end else begin
      update_pending <= (update_pending || update_start) && !launch;
      update_req     <= update_req ? !update_ack_sync : launch;
      if (update_req && update_ack_sync) begin
        after_reset <= 1'b0;
      end
    end
  end

  assign busy  = update_pending || update_req || update_ack_sync;
  assign ready = core_ready_sync && !after_reset;

  // register side of the error flags
  // the flags are kept on this side, so a core reset leaves them as they
  // were. a register reset clears the core's flags through the handshake.
  logic [9:0] clear_wanted;
  logic [9:0] clear_launch;
  logic [9:0] clearing;

  assign clear_launch = (clear_wanted | error_clear) & ~clear_req & ~clear_ack_sync;
  assign clearing     = clear_wanted | clear_req | clear_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      clear_wanted <= '1;
      clear_req    <= '0;
      error_flags  <= '0;
    end else begin
      clear_wanted <= (clear_wanted | (error_clear & ~clear_req)) & ~clear_launch;
      clear_req    <= (clear_req & ~clear_ack_sync) | clear_launch;
      error_flags  <= (error_flags & ~error_clear) | (error_sync & ~clearing & ~error_clear);
    end
  end

  // core side of the update
  logic       draining;
  logic [3:0] quiet_count;
  logic       apply;
  logic       draining_next;
  logic       core_ready_next;

  assign apply           = draining && update_req_sync && quiet_count == QUIET_CYCLES;
  assign draining_next   = draining ? (update_req_sync && !apply) : (update_req_sync && !update_ack);
  assign core_ready_next = core_ready || apply;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      draining    <= 1'b0;
      update_ack  <= 1'b0;
      core_ready  <= 1'b0;
      quiet_count <= 4'd0;
    end else begin
      draining    <= draining_next;
      update_ack  <= update_ack ? update_req_sync : apply;
      core_ready  <= core_ready_next;
      quiet_count <= (draining && quiet) ? quiet_count + 4'(quiet_count != QUIET_CYCLES) : 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      shift        <= 4'd0;
      slice_enable <= 8'd0;
    end else if (apply) begin
      shift        <= shift_sync;
      slice_enable <= slice_enable_sync;
    end
  end

  assign accept_enable_next = core_ready_next && !draining_next;

  // core side of the error flags
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      error_sticky <= '0;
      clear_ack    <= '0;
    end else begin
      error_sticky <= (error_sticky | error_event) & ~clear_req_sync;
      clear_ack    <= clear_req_sync;
    end
  end

endmodule
