// ============================================================================
// bcm_tap_rx.sv : tap bus capture with beat toggle
// ============================================================================

module bcm_tap_rx
  import bcm_pkg::*;
(
  input  logic                  clk_i,
  input  logic                  rst_i,
  input  logic                  scan_en_i,

  input  logic                  tap_tvalid_i,
  input  logic [TAP_DATA_W-1:0] tap_tdata_i,
  input  logic [TAP_KEEP_W-1:0] tap_tkeep_i,
  input  logic                  tap_tlast_i,
  input  logic [TS_W-1:0]       tap_tuser_i,

  output logic                  rx_toggle_o,
  output logic                  rx_first_o,
  output logic                  rx_last_o,
  output logic [TAP_DATA_W-1:0] rx_data_o,
  output logic [TAP_KEEP_W-1:0] rx_keep_o,
  output logic [TS_W-1:0]       rx_user_o
);

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  // The tap ports go straight into flops, so frame tracking runs on the beat
  // captured on the previous edge. Its next-state values describe the tap up
  // to and including that beat, which is what the beat now arriving needs.
  logic valid_q;
  logic mid_q;
  logic open_q;
  logic accept_q;
  logic mid_next;
  logic open_next;
  logic accept_next;

  // While in reset an idle tap cycle counts as a frame boundary, so that a
  // tracker that powered up mid-frame is cleared before traffic starts.
  assign mid_next    = valid_q ? !rx_last_o : (mid_q && !rst_i);
  assign open_next   = valid_q ? accept_q : open_q;
  assign accept_next = !rst_i && (!mid_next || open_next);

  always_ff @(posedge clk_i) begin
    valid_q <= tap_tvalid_i;
  end

  always_ff @(posedge clk_i) begin
    mid_q <= mid_next;
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open_next;
    end
  end

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  logic capture_clk;

  bcm_clk_gate u_capture_gate (
    .clk_i     (clk_i),
    .en_i      (tap_tvalid_i || rst_i),
    .test_en_i (scan_en_i),
    .clk_o     (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rx_data_o <= tap_tdata_i;
    rx_keep_o <= tap_tkeep_i;
    rx_last_o <= tap_tlast_i;
    rx_user_o <= tap_tuser_i;
  end

  always_ff @(posedge capture_clk) begin
    accept_q   <= accept_next;
    rx_first_o <= !mid_next;
  end

  // The toggle flips only for accepted beats, so the gearbox needs no qualifier
  always_ff @(posedge capture_clk) begin
    if (rst_i) begin
      rx_toggle_o <= 1'b0;
    end else begin
      rx_toggle_o <= rx_toggle_o ^ accept_next;
    end
  end

endmodule
