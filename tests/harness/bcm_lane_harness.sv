// ============================================================================
// bcm_lane_harness.sv : lane netlist with idle inputs for netlist tests
// ============================================================================

package harness_pkg;

  localparam string LEVEL         = "lane";
  localparam bit    SHIFT_ON_ROOT = 1'b1;

  // clk_root edges from the first edge that samples the rst port low to the
  // edge at which every divider is forced to phase 0
  localparam int RESET_TO_PHASE0 = 1;

  localparam int    NUM_CONTROL = 7;
  localparam string CONTROL_NAME [NUM_CONTROL] = '{
    "out_tvalid", "out_tlast", "tbl_req_c_valid", "tbl_req_s_valid",
    "rbus_ack", "srst_busy", "clk_div4_o"};
  localparam bit CONTROL_IS_CLOCK [NUM_CONTROL] = '{0, 0, 0, 0, 0, 0, 1};
  localparam bit CONTROL_ROOT_LOW [NUM_CONTROL] = '{1, 0, 1, 1, 1, 1, 0};

  localparam int    NUM_DIVIDED = 3;
  localparam string DIVIDED_NAME  [NUM_DIVIDED] = '{"clk_div2", "clk_div4_o", "clk_div4_i"};
  localparam int    DIVIDED_RATIO [NUM_DIVIDED] = '{2, 4, 4};

  localparam int    NUM_KEEP = 2;
  localparam string SCRAMBLE_KEEP [NUM_KEEP] = '{"u_clk_div.", "u_rst."};

endpackage

module dut_harness (
  input  logic                                 clk_root,
  input  logic                                 scan_clk,
  input  logic                                 rst,
  input  logic                                 srst,
  input  logic                                 scan_mode,
  input  logic                                 scan_en,
  input  logic [7:0]                           scan_in,
  output logic [7:0]                           scan_out,
  output logic [harness_pkg::NUM_CONTROL-1:0]  control,
  output logic [harness_pkg::NUM_DIVIDED-1:0]  divided
);

  logic clk_div4;
  logic out_tvalid;
  logic out_tlast;
  logic tbl_req_c_valid;
  logic tbl_req_s_valid;
  logic rbus_ack;
  logic srst_busy;

  // ----------------------------------------------------------------------------
  // Lane
  // ----------------------------------------------------------------------------

  // clk_div4_o returns on clk_div4_i, as the top's channel joins them
  bcm_lane dut (
    .tap_c_tvalid    (1'b0),
    .tap_c_tdata     ('0),
    .tap_c_tkeep     ('0),
    .tap_c_tlast     (1'b0),
    .tap_c_tuser     ('0),
    .tap_s_tvalid    (1'b0),
    .tap_s_tdata     ('0),
    .tap_s_tkeep     ('0),
    .tap_s_tlast     (1'b0),
    .tap_s_tuser     ('0),
    .out_tvalid      (out_tvalid),
    .out_tready      (1'b1),
    .out_tdata       (),
    .out_tkeep       (),
    .out_tlast       (out_tlast),
    .out_tid         (),
    .out_tuser       (),
    .clk_root        (clk_root),
    .clk_div4_o      (clk_div4),
    .clk_div4_i      (clk_div4),
    .rst             (rst),
    .srst            (srst),
    .srst_busy       (srst_busy),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .tbl_req_c_valid (tbl_req_c_valid),
    .tbl_req_c_ready (1'b1),
    .tbl_req_c_data  (),
    .tbl_rsp_c_valid (1'b0),
    .tbl_rsp_c_data  ('0),
    .tbl_req_s_valid (tbl_req_s_valid),
    .tbl_req_s_ready (1'b1),
    .tbl_req_s_data  (),
    .tbl_rsp_s_valid (1'b0),
    .tbl_rsp_s_data  ('0),
    .rbus_req        (1'b0),
    .rbus_we         (1'b0),
    .rbus_addr       ('0),
    .rbus_wdata      ('0),
    .rbus_ack        (rbus_ack),
    .rbus_rdata      ()
  );

  // ----------------------------------------------------------------------------
  // Observed outputs
  // ----------------------------------------------------------------------------

  assign control = {clk_div4, srst_busy, rbus_ack, tbl_req_s_valid, tbl_req_c_valid,
                    out_tlast, out_tvalid};

  // The divider's clk_div2 mux output has no port, so it is read at its cell
  assign divided = {clk_div4, clk_div4, dut.\u_clk_div.g_div2.u_div2_mux.u_clk_ao .Y};

endmodule
