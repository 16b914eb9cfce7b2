// ============================================================================
// bcm_top_harness.sv : top netlist with idle inputs for netlist tests
// ============================================================================

package harness_pkg;

  localparam string LEVEL         = "top";
  localparam bit    SHIFT_ON_ROOT = 1'b0;

  // clk_root edges from the first edge that samples the rst port low to the
  // edge at which every divider is forced to phase 0
  localparam int RESET_TO_PHASE0 = 3;

  localparam int    NUM_CONTROL = 7;
  localparam string CONTROL_NAME [NUM_CONTROL] = '{
    "out0_tvalid", "out1_tvalid", "out2_tvalid", "out3_tvalid",
    "reg_ack", "clk_div4_w", "clk_div4_n"};
  localparam bit CONTROL_IS_CLOCK [NUM_CONTROL] = '{0, 0, 0, 0, 0, 1, 1};
  localparam bit CONTROL_ROOT_LOW [NUM_CONTROL] = '{1, 1, 1, 1, 0, 0, 0};

  localparam int    NUM_DIVIDED = 11;
  localparam string DIVIDED_NAME [NUM_DIVIDED] = '{
    "u_clk_div clk_div4", "clk_div4_w", "clk_div4_n",
    "u_lane0.clk_div4_o", "u_lane1.clk_div4_o", "u_lane2.clk_div4_o", "u_lane3.clk_div4_o",
    "u_lane0 clk_div2", "u_lane1 clk_div2", "u_lane2 clk_div2", "u_lane3 clk_div2"};
  localparam int DIVIDED_RATIO [NUM_DIVIDED] = '{4, 4, 4, 4, 4, 4, 4, 2, 2, 2, 2};

  localparam int    NUM_KEEP = 0;
  localparam string SCRAMBLE_KEEP [1] = '{""};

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

  logic [3:0] out_tvalid;
  logic       reg_ack;
  logic       clk_div4_w;
  logic       clk_div4_n;
  logic       srst_busy;

  // ----------------------------------------------------------------------------
  // Top
  // ----------------------------------------------------------------------------

  bcm_top dut (
    .tap0_c_tvalid (1'b0),          .tap0_s_tvalid (1'b0),
    .tap0_c_tdata  ('0),            .tap0_s_tdata  ('0),
    .tap0_c_tkeep  ('0),            .tap0_s_tkeep  ('0),
    .tap0_c_tlast  (1'b0),          .tap0_s_tlast  (1'b0),
    .tap0_c_tuser  ('0),            .tap0_s_tuser  ('0),
    .tap1_c_tvalid (1'b0),          .tap1_s_tvalid (1'b0),
    .tap1_c_tdata  ('0),            .tap1_s_tdata  ('0),
    .tap1_c_tkeep  ('0),            .tap1_s_tkeep  ('0),
    .tap1_c_tlast  (1'b0),          .tap1_s_tlast  (1'b0),
    .tap1_c_tuser  ('0),            .tap1_s_tuser  ('0),
    .tap2_c_tvalid (1'b0),          .tap2_s_tvalid (1'b0),
    .tap2_c_tdata  ('0),            .tap2_s_tdata  ('0),
    .tap2_c_tkeep  ('0),            .tap2_s_tkeep  ('0),
    .tap2_c_tlast  (1'b0),          .tap2_s_tlast  (1'b0),
    .tap2_c_tuser  ('0),            .tap2_s_tuser  ('0),
    .tap3_c_tvalid (1'b0),          .tap3_s_tvalid (1'b0),
    .tap3_c_tdata  ('0),            .tap3_s_tdata  ('0),
    .tap3_c_tkeep  ('0),            .tap3_s_tkeep  ('0),
    .tap3_c_tlast  (1'b0),          .tap3_s_tlast  (1'b0),
    .tap3_c_tuser  ('0),            .tap3_s_tuser  ('0),
    .out0_tvalid   (out_tvalid[0]), .out0_tready   (1'b1),
    .out0_tdata    (),              .out0_tkeep    (),
    .out0_tlast    (),              .out0_tid      (),
    .out0_tuser    (),
    .out1_tvalid   (out_tvalid[1]), .out1_tready   (1'b1),
    .out1_tdata    (),              .out1_tkeep    (),
    .out1_tlast    (),              .out1_tid      (),
    .out1_tuser    (),
    .out2_tvalid   (out_tvalid[2]), .out2_tready   (1'b1),
    .out2_tdata    (),              .out2_tkeep    (),
    .out2_tlast    (),              .out2_tid      (),
    .out2_tuser    (),
    .out3_tvalid   (out_tvalid[3]), .out3_tready   (1'b1),
    .out3_tdata    (),              .out3_tkeep    (),
    .out3_tlast    (),              .out3_tid      (),
    .out3_tuser    (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .clk_root      (clk_root),
    .scan_clk      (scan_clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .clk_div4_w    (clk_div4_w),
    .clk_div4_n    (clk_div4_n)
  );

  // ----------------------------------------------------------------------------
  // Lane software reset
  // ----------------------------------------------------------------------------

  // srst resets lane 1 alone. The register port is tied off here, so the
  // lane's srst pin is forced instead of written through LANE_SRST.
  always @(srst) begin
    if (srst === 1'b1) force dut.u_lane1.srst = 1'b1;
    else               release dut.u_lane1.srst;
  end

  assign srst_busy = dut.u_lane1.srst_busy;

  // ----------------------------------------------------------------------------
  // Observed outputs
  // ----------------------------------------------------------------------------

  assign control = {clk_div4_n, clk_div4_w, reg_ack, out_tvalid};

  // Divider mux outputs have no port of their own, so they are read at their cells
  assign divided = {
    dut.u_lane3.\u_clk_div.g_div2.u_div2_mux.u_clk_ao .Y,
    dut.u_lane2.\u_clk_div.g_div2.u_div2_mux.u_clk_ao .Y,
    dut.u_lane1.\u_clk_div.g_div2.u_div2_mux.u_clk_ao .Y,
    dut.u_lane0.\u_clk_div.g_div2.u_div2_mux.u_clk_ao .Y,
    dut.u_lane3.clk_div4_o,
    dut.u_lane2.clk_div4_o,
    dut.u_lane1.clk_div4_o,
    dut.u_lane0.clk_div4_o,
    clk_div4_n,
    clk_div4_w,
    dut.\u_clk_div.u_div4_mux.u_clk_ao .Y
  };

endmodule
