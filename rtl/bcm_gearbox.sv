// ============================================================================
// bcm_gearbox.sv : 512-bit tap beats to 256-bit beats
// ============================================================================

module bcm_gearbox
  import bcm_pkg::*;
(
  input  logic                   clk_i,
  input  logic                   rst_i,
  input  logic                   scan_en_i,

  input  logic                   rx_toggle_i,
  input  logic                   rx_first_i,
  input  logic                   rx_last_i,
  input  logic [TAP_DATA_W-1:0]  rx_data_i,
  input  logic [TAP_KEEP_W-1:0]  rx_keep_i,
  input  logic [TS_W-1:0]        rx_user_i,

  output logic                   gb_valid_o,
  output logic                   gb_first_o,
  output logic                   gb_last_o,
  output logic [BEAT_DATA_W-1:0] gb_data_o,
  output logic [BEAT_KEEP_W-1:0] gb_keep_o,
  output logic [TS_W-1:0]        gb_user_o
);

  // The checks start once a reset has been held for eight cycles, because
  // the state before it is arbitrary: from a random start, the reset
  // pipeline can present a pulse of a few cycles before the real reset
  // arrives. The flag loads nothing, so synthesis removes it.
  logic [3:0] reset_run  = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk_i) begin
    reset_run <= rst_i ? reset_run + 4'(reset_run != 4'd15) : 4'd0;
    if (rst_i && reset_run >= 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat detection
  // --------------------------------------------------------------------------

  logic toggle_q;
  logic high_q;
  logic new_beat;
  logic high_used;
  logic load;

  // The tap registers hold a beat for two clk_div2 cycles, so the high half
  // is read from them on the second edge and needs no register here.
  assign new_beat  = (rx_toggle_i ^ toggle_q) && !rst_i;
  assign high_used = rx_keep_i[BEAT_KEEP_W];
  assign load      = new_beat || high_q;

  always_ff @(posedge clk_i) begin
    toggle_q <= rx_toggle_i;
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      high_q <= 1'b0;
    end else begin
      high_q <= new_beat && high_used;
    end
  end

  // --------------------------------------------------------------------------
  // Beat flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      gb_valid_o <= 1'b0;
      gb_first_o <= 1'b0;
      gb_last_o  <= 1'b0;
    end else begin
      gb_valid_o <= load;
      gb_first_o <= new_beat && rx_first_i;
      gb_last_o  <= rx_last_i && (high_q || (new_beat && !high_used));
    end
  end

  // --------------------------------------------------------------------------
  // Word register
  // --------------------------------------------------------------------------

  logic word_clk;

  bcm_clk_gate u_word_gate (
    .clk_i     (clk_i),
    .en_i      (load),
    .test_en_i (scan_en_i),
    .clk_o     (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (high_q) begin
      gb_data_o <= rx_data_i[TAP_DATA_W-1:BEAT_DATA_W];
      gb_keep_o <= rx_keep_i[TAP_KEEP_W-1:BEAT_KEEP_W];
    end else begin
      gb_data_o <= rx_data_i[BEAT_DATA_W-1:0];
      gb_keep_o <= rx_keep_i[BEAT_KEEP_W-1:0];
    end
    gb_user_o <= rx_user_i;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A new beat never meets a pending high half, because the tap delivers at
  // most one beat every two clk_div2 cycles. The check is immediate, because
  // the concurrent form did not fire in Verilator with a bench-driven toggle.
  always @(posedge clk_i) begin
    if (!rst_i && reset_seen) begin
      assert (!(new_beat && high_q));
    end
  end

endmodule
