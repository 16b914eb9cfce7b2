// ============================================================================
// bcm_pkg.sv : shared widths and record layouts
// ============================================================================

package bcm_pkg;

  // ------------------------------------------------------------------
  // Stream widths
  // ------------------------------------------------------------------
  localparam int TAP_DATA_W  = 512;
  localparam int TAP_KEEP_W  = 64;
  localparam int BEAT_DATA_W = 256;
  localparam int BEAT_KEEP_W = 32;
  localparam int TS_W        = 64;

  // ------------------------------------------------------------------
  // Table request: {kind, syn, ack_flag, dir, bank, index, sig, value, time}
  // ------------------------------------------------------------------
  localparam int TBL_REQ_W = 111;
  localparam int TBL_RSP_W = 2;

  localparam int REQ_TIME_LSB  = 0;
  localparam int REQ_VALUE_LSB = 32;
  localparam int REQ_SIG_LSB   = 64;
  localparam int REQ_INDEX_LSB = 96;
  localparam int REQ_BANK_LSB  = 105;
  localparam int REQ_DIR_BIT   = 107;
  localparam int REQ_ACKF_BIT  = 108;
  localparam int REQ_SYN_BIT   = 109;
  localparam int REQ_KIND_BIT  = 110;

  localparam logic KIND_CHECK  = 1'b0;
  localparam logic KIND_DEPART = 1'b1;

  // response: {kind, grant}
  localparam int RSP_GRANT_BIT = 0;
  localparam int RSP_KIND_BIT  = 1;

  // ------------------------------------------------------------------
  // Register bus
  // ------------------------------------------------------------------
  localparam int REG_ADDR_W  = 16;
  localparam int RBUS_ADDR_W = 12;
  localparam int REG_DATA_W  = 32;

endpackage
