// ============================================================================
// bcm_top.sv : Oristano-BCM top level
// ============================================================================

module bcm_top
  import bcm_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                   tap0_c_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap0_c_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap0_c_tkeep,
  input  logic                   tap0_c_tlast,
  input  logic [TS_W-1:0]        tap0_c_tuser,
  input  logic                   tap0_s_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap0_s_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap0_s_tkeep,
  input  logic                   tap0_s_tlast,
  input  logic [TS_W-1:0]        tap0_s_tuser,

  input  logic                   tap1_c_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap1_c_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap1_c_tkeep,
  input  logic                   tap1_c_tlast,
  input  logic [TS_W-1:0]        tap1_c_tuser,
  input  logic                   tap1_s_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap1_s_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap1_s_tkeep,
  input  logic                   tap1_s_tlast,
  input  logic [TS_W-1:0]        tap1_s_tuser,

  input  logic                   tap2_c_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap2_c_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap2_c_tkeep,
  input  logic                   tap2_c_tlast,
  input  logic [TS_W-1:0]        tap2_c_tuser,
  input  logic                   tap2_s_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap2_s_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap2_s_tkeep,
  input  logic                   tap2_s_tlast,
  input  logic [TS_W-1:0]        tap2_s_tuser,

  input  logic                   tap3_c_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap3_c_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap3_c_tkeep,
  input  logic                   tap3_c_tlast,
  input  logic [TS_W-1:0]        tap3_c_tuser,
  input  logic                   tap3_s_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap3_s_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap3_s_tkeep,
  input  logic                   tap3_s_tlast,
  input  logic [TS_W-1:0]        tap3_s_tuser,

  output logic                   out0_tvalid,
  input  logic                   out0_tready,
  output logic [BEAT_DATA_W-1:0] out0_tdata,
  output logic [BEAT_KEEP_W-1:0] out0_tkeep,
  output logic                   out0_tlast,
  output logic                   out0_tid,
  output logic [TS_W-1:0]        out0_tuser,

  output logic                   out1_tvalid,
  input  logic                   out1_tready,
  output logic [BEAT_DATA_W-1:0] out1_tdata,
  output logic [BEAT_KEEP_W-1:0] out1_tkeep,
  output logic                   out1_tlast,
  output logic                   out1_tid,
  output logic [TS_W-1:0]        out1_tuser,

  output logic                   out2_tvalid,
  input  logic                   out2_tready,
  output logic [BEAT_DATA_W-1:0] out2_tdata,
  output logic [BEAT_KEEP_W-1:0] out2_tkeep,
  output logic                   out2_tlast,
  output logic                   out2_tid,
  output logic [TS_W-1:0]        out2_tuser,

  output logic                   out3_tvalid,
  input  logic                   out3_tready,
  output logic [BEAT_DATA_W-1:0] out3_tdata,
  output logic [BEAT_KEEP_W-1:0] out3_tkeep,
  output logic                   out3_tlast,
  output logic                   out3_tid,
  output logic [TS_W-1:0]        out3_tuser,

  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [REG_DATA_W-1:0]  reg_wdata,
  output logic                   reg_ack,
  output logic [REG_DATA_W-1:0]  reg_rdata,

  input  logic                   clk_root,
  input  logic                   scan_clk,
  input  logic                   rst,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  output logic                   clk_div4_w,
  output logic                   clk_div4_n
);

  localparam int STREAMS = 8;

  // --------------------------------------------------------------------------
  // Root clock and reset
  // --------------------------------------------------------------------------

  logic       root_clk;
  logic       clk_div4;
  logic [1:0] phase;
  logic       rst_pipe_q;
  logic       rst_lane_q;
  logic       rst_top;

  bcm_clk_mux u_root_mux (
    .clk0_i (clk_root),
    .clk1_i (scan_clk),
    .sel_i  (scan_mode),
    .clk_o  (root_clk)
  );

  // Two flops here and two in each divider, so every divider of the chip sees
  // rst through exactly four flops and all divided clocks stay in phase.
  always_ff @(posedge root_clk) begin
    rst_pipe_q <= rst;
    rst_lane_q <= rst_pipe_q;
  end

  bcm_clk_div #(
    .HAS_DIV2 (1'b0)
  ) u_clk_div (
    .clk_i       (root_clk),
    .rst_i       (rst_lane_q),
    .scan_mode_i (scan_mode),
    .clk_div2_o  (),
    .clk_div4_o  (clk_div4),
    .phase_o     (phase),
    .rst_o       (rst_top)
  );

  assign clk_div4_w = clk_div4;
  assign clk_div4_n = clk_div4;

  // --------------------------------------------------------------------------
  // Lane boundary nets
  // --------------------------------------------------------------------------

  logic [3:0]                          lane_clk_div4;
  logic [4:0][7:0]                     scan_chain;
  logic [3:0]                          srst_q;
  logic [3:0]                          lane_srst_busy;
  logic [STREAMS-1:0]                  lane_req_valid;
  logic [STREAMS-1:0][TBL_REQ_W-1:0]   lane_req_data;
  logic [STREAMS-1:0]                  req_ready_q;
  logic [STREAMS-1:0]                  rsp_valid_q;
  logic [STREAMS-1:0][TBL_RSP_W-1:0]   rsp_data_q;
  logic [3:0]                          rbus_req_q;
  logic [3:0]                          rbus_we_q;
  logic [3:0][RBUS_ADDR_W-1:0]         rbus_addr_q;
  logic [3:0][REG_DATA_W-1:0]          rbus_wdata_q;
  logic [3:0]                          lane_rbus_ack;
  logic [3:0][REG_DATA_W-1:0]          lane_rbus_rdata;

  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[4];

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  bcm_lane u_lane0 (
    .tap_c_tvalid    (tap0_c_tvalid),
    .tap_c_tdata     (tap0_c_tdata),
    .tap_c_tkeep     (tap0_c_tkeep),
    .tap_c_tlast     (tap0_c_tlast),
    .tap_c_tuser     (tap0_c_tuser),
    .tap_s_tvalid    (tap0_s_tvalid),
    .tap_s_tdata     (tap0_s_tdata),
    .tap_s_tkeep     (tap0_s_tkeep),
    .tap_s_tlast     (tap0_s_tlast),
    .tap_s_tuser     (tap0_s_tuser),
    .out_tvalid      (out0_tvalid),
    .out_tready      (out0_tready),
    .out_tdata       (out0_tdata),
    .out_tkeep       (out0_tkeep),
    .out_tlast       (out0_tlast),
    .out_tid         (out0_tid),
    .out_tuser       (out0_tuser),
    .clk_root        (root_clk),
    .clk_div4_o      (lane_clk_div4[0]),
    .clk_div4_i      (lane_clk_div4[0]),
    .rst             (rst_lane_q),
    .srst            (srst_q[0]),
    .srst_busy       (lane_srst_busy[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .tbl_req_c_valid (lane_req_valid[0]),
    .tbl_req_c_ready (req_ready_q[0]),
    .tbl_req_c_data  (lane_req_data[0]),
    .tbl_rsp_c_valid (rsp_valid_q[0]),
    .tbl_rsp_c_data  (rsp_data_q[0]),
    .tbl_req_s_valid (lane_req_valid[1]),
    .tbl_req_s_ready (req_ready_q[1]),
    .tbl_req_s_data  (lane_req_data[1]),
    .tbl_rsp_s_valid (rsp_valid_q[1]),
    .tbl_rsp_s_data  (rsp_data_q[1]),
    .rbus_req        (rbus_req_q[0]),
    .rbus_we         (rbus_we_q[0]),
    .rbus_addr       (rbus_addr_q[0]),
    .rbus_wdata      (rbus_wdata_q[0]),
    .rbus_ack        (lane_rbus_ack[0]),
    .rbus_rdata      (lane_rbus_rdata[0])
  );

  bcm_lane u_lane1 (
    .tap_c_tvalid    (tap1_c_tvalid),
    .tap_c_tdata     (tap1_c_tdata),
    .tap_c_tkeep     (tap1_c_tkeep),
    .tap_c_tlast     (tap1_c_tlast),
    .tap_c_tuser     (tap1_c_tuser),
    .tap_s_tvalid    (tap1_s_tvalid),
    .tap_s_tdata     (tap1_s_tdata),
    .tap_s_tkeep     (tap1_s_tkeep),
    .tap_s_tlast     (tap1_s_tlast),
    .tap_s_tuser     (tap1_s_tuser),
    .out_tvalid      (out1_tvalid),
    .out_tready      (out1_tready),
    .out_tdata       (out1_tdata),
    .out_tkeep       (out1_tkeep),
    .out_tlast       (out1_tlast),
    .out_tid         (out1_tid),
    .out_tuser       (out1_tuser),
    .clk_root        (root_clk),
    .clk_div4_o      (lane_clk_div4[1]),
    .clk_div4_i      (lane_clk_div4[1]),
    .rst             (rst_lane_q),
    .srst            (srst_q[1]),
    .srst_busy       (lane_srst_busy[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .tbl_req_c_valid (lane_req_valid[2]),
    .tbl_req_c_ready (req_ready_q[2]),
    .tbl_req_c_data  (lane_req_data[2]),
    .tbl_rsp_c_valid (rsp_valid_q[2]),
    .tbl_rsp_c_data  (rsp_data_q[2]),
    .tbl_req_s_valid (lane_req_valid[3]),
    .tbl_req_s_ready (req_ready_q[3]),
    .tbl_req_s_data  (lane_req_data[3]),
    .tbl_rsp_s_valid (rsp_valid_q[3]),
    .tbl_rsp_s_data  (rsp_data_q[3]),
    .rbus_req        (rbus_req_q[1]),
    .rbus_we         (rbus_we_q[1]),
    .rbus_addr       (rbus_addr_q[1]),
    .rbus_wdata      (rbus_wdata_q[1]),
    .rbus_ack        (lane_rbus_ack[1]),
    .rbus_rdata      (lane_rbus_rdata[1])
  );

  bcm_lane u_lane2 (
    .tap_c_tvalid    (tap2_c_tvalid),
    .tap_c_tdata     (tap2_c_tdata),
    .tap_c_tkeep     (tap2_c_tkeep),
    .tap_c_tlast     (tap2_c_tlast),
    .tap_c_tuser     (tap2_c_tuser),
    .tap_s_tvalid    (tap2_s_tvalid),
    .tap_s_tdata     (tap2_s_tdata),
    .tap_s_tkeep     (tap2_s_tkeep),
    .tap_s_tlast     (tap2_s_tlast),
    .tap_s_tuser     (tap2_s_tuser),
    .out_tvalid      (out2_tvalid),
    .out_tready      (out2_tready),
    .out_tdata       (out2_tdata),
    .out_tkeep       (out2_tkeep),
    .out_tlast       (out2_tlast),
    .out_tid         (out2_tid),
    .out_tuser       (out2_tuser),
    .clk_root        (root_clk),
    .clk_div4_o      (lane_clk_div4[2]),
    .clk_div4_i      (lane_clk_div4[2]),
    .rst             (rst_lane_q),
    .srst            (srst_q[2]),
    .srst_busy       (lane_srst_busy[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .tbl_req_c_valid (lane_req_valid[4]),
    .tbl_req_c_ready (req_ready_q[4]),
    .tbl_req_c_data  (lane_req_data[4]),
    .tbl_rsp_c_valid (rsp_valid_q[4]),
    .tbl_rsp_c_data  (rsp_data_q[4]),
    .tbl_req_s_valid (lane_req_valid[5]),
    .tbl_req_s_ready (req_ready_q[5]),
    .tbl_req_s_data  (lane_req_data[5]),
    .tbl_rsp_s_valid (rsp_valid_q[5]),
    .tbl_rsp_s_data  (rsp_data_q[5]),
    .rbus_req        (rbus_req_q[2]),
    .rbus_we         (rbus_we_q[2]),
    .rbus_addr       (rbus_addr_q[2]),
    .rbus_wdata      (rbus_wdata_q[2]),
    .rbus_ack        (lane_rbus_ack[2]),
    .rbus_rdata      (lane_rbus_rdata[2])
  );

  bcm_lane u_lane3 (
    .tap_c_tvalid    (tap3_c_tvalid),
    .tap_c_tdata     (tap3_c_tdata),
    .tap_c_tkeep     (tap3_c_tkeep),
    .tap_c_tlast     (tap3_c_tlast),
    .tap_c_tuser     (tap3_c_tuser),
    .tap_s_tvalid    (tap3_s_tvalid),
    .tap_s_tdata     (tap3_s_tdata),
    .tap_s_tkeep     (tap3_s_tkeep),
    .tap_s_tlast     (tap3_s_tlast),
    .tap_s_tuser     (tap3_s_tuser),
    .out_tvalid      (out3_tvalid),
    .out_tready      (out3_tready),
    .out_tdata       (out3_tdata),
    .out_tkeep       (out3_tkeep),
    .out_tlast       (out3_tlast),
    .out_tid         (out3_tid),
    .out_tuser       (out3_tuser),
    .clk_root        (root_clk),
    .clk_div4_o      (lane_clk_div4[3]),
    .clk_div4_i      (lane_clk_div4[3]),
    .rst             (rst_lane_q),
    .srst            (srst_q[3]),
    .srst_busy       (lane_srst_busy[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .tbl_req_c_valid (lane_req_valid[6]),
    .tbl_req_c_ready (req_ready_q[6]),
    .tbl_req_c_data  (lane_req_data[6]),
    .tbl_rsp_c_valid (rsp_valid_q[6]),
    .tbl_rsp_c_data  (rsp_data_q[6]),
    .tbl_req_s_valid (lane_req_valid[7]),
    .tbl_req_s_ready (req_ready_q[7]),
    .tbl_req_s_data  (lane_req_data[7]),
    .tbl_rsp_s_valid (rsp_valid_q[7]),
    .tbl_rsp_s_data  (rsp_data_q[7]),
    .rbus_req        (rbus_req_q[3]),
    .rbus_we         (rbus_we_q[3]),
    .rbus_addr       (rbus_addr_q[3]),
    .rbus_wdata      (rbus_wdata_q[3]),
    .rbus_ack        (lane_rbus_ack[3]),
    .rbus_rdata      (lane_rbus_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Table request boundary registers
  // --------------------------------------------------------------------------

  // Every table port of a lane is driven and received by a flop here, placed
  // at the lane's pins. These flops count in the table latency.
  logic [STREAMS-1:0]                  req_valid_q;
  logic [STREAMS-1:0][TBL_REQ_W-1:0]   req_data_q;
  logic [STREAMS-1:0]                  xbar_req_ready;
  logic [STREAMS-1:0]                  xbar_rsp_valid;
  logic [STREAMS-1:0][TBL_RSP_W-1:0]   xbar_rsp_data;

  always_ff @(posedge root_clk) begin
    if (rst_top) begin
      req_valid_q <= '0;
      req_ready_q <= '0;
      rsp_valid_q <= '0;
    end else begin
      req_valid_q <= lane_req_valid;
      req_ready_q <= xbar_req_ready;
      rsp_valid_q <= xbar_rsp_valid;
    end
  end

  always_ff @(posedge root_clk) begin
    rsp_data_q <= xbar_rsp_data;
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_req_data
    logic                 req_clk;
    logic [TBL_REQ_W-1:0] data_q;

    bcm_clk_gate u_req_gate (
      .clk_i     (root_clk),
      .en_i      (lane_req_valid[s]),
      .test_en_i (scan_en),
      .clk_o     (req_clk)
    );

    always_ff @(posedge req_clk) begin
      data_q <= lane_req_data[s];
    end

    assign req_data_q[s] = data_q;
  end

  // --------------------------------------------------------------------------
  // Crossbar and banks
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                 bank_ready;
  logic [NUM_BANKS-1:0]                 bank_dep_ready;
  logic [NUM_BANKS-1:0]                 bank_dep_valid;
  logic [NUM_BANKS-1:0][TBL_REQ_W-1:0]  bank_dep_data;
  logic [NUM_BANKS-1:0][2:0]            bank_dep_tag;
  logic [NUM_BANKS-1:0]                 bank_dep_rsp_valid;
  logic [NUM_BANKS-1:0][2:0]            bank_dep_rsp_tag;
  logic [NUM_BANKS-1:0]                 bank_clear_busy;
  logic [NUM_BANKS-1:0]                 bank_req_valid;
  logic [NUM_BANKS-1:0][TBL_REQ_W-1:0]  bank_req_data;
  logic [NUM_BANKS-1:0][2:0]            bank_req_tag;
  logic [NUM_BANKS-1:0]                 bank_rsp_valid;
  logic [NUM_BANKS-1:0][TBL_RSP_W-1:0]  bank_rsp_data;
  logic [NUM_BANKS-1:0][2:0]            bank_rsp_tag;
  logic [NUM_BANKS-1:0][1:0]            bank_served;
  logic [NUM_BANKS-1:0][1:0]            bank_replaced;

  bcm_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk_i             (root_clk),
    .rst_i             (rst_top),
    .scan_en_i         (scan_en),
    .str_req_valid_i   (req_valid_q),
    .str_req_data_i    (req_data_q),
    .str_req_ready_o   (xbar_req_ready),
    .str_rsp_valid_o   (xbar_rsp_valid),
    .str_rsp_data_o    (xbar_rsp_data),
    .bank_ready_i          (bank_ready),
    .bank_clear_busy_i     (bank_clear_busy),
    .bank_req_valid_o      (bank_req_valid),
    .bank_req_data_o       (bank_req_data),
    .bank_req_tag_o        (bank_req_tag),
    .bank_dep_ready_i      (bank_dep_ready),
    .bank_dep_valid_o      (bank_dep_valid),
    .bank_dep_data_o       (bank_dep_data),
    .bank_dep_tag_o        (bank_dep_tag),
    .bank_rsp_valid_i      (bank_rsp_valid),
    .bank_rsp_data_i       (bank_rsp_data),
    .bank_rsp_tag_i        (bank_rsp_tag),
    .bank_dep_rsp_valid_i  (bank_dep_rsp_valid),
    .bank_dep_rsp_tag_i    (bank_dep_rsp_tag)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    bcm_bank u_bank (
      .clk_i            (root_clk),
      .rst_i            (rst_top),
      .scan_en_i        (scan_en),
      .req_ready_o      (bank_ready[b]),
      .req_valid_i      (bank_req_valid[b]),
      .req_data_i       (bank_req_data[b]),
      .req_tag_i        (bank_req_tag[b]),
      .dep_ready_o      (bank_dep_ready[b]),
      .dep_valid_i      (bank_dep_valid[b]),
      .dep_data_i       (bank_dep_data[b]),
      .dep_tag_i        (bank_dep_tag[b]),
      .rsp_valid_o      (bank_rsp_valid[b]),
      .rsp_data_o       (bank_rsp_data[b]),
      .rsp_tag_o        (bank_rsp_tag[b]),
      .dep_rsp_valid_o  (bank_dep_rsp_valid[b]),
      .dep_rsp_tag_o    (bank_dep_rsp_tag[b]),
      .clear_busy_o     (bank_clear_busy[b]),
      .served_o         (bank_served[b]),
      .replaced_o       (bank_replaced[b])
    );
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic                        top_req;
  logic                        top_we;
  logic [RBUS_ADDR_W-1:0]      top_addr;
  logic [REG_DATA_W-1:0]       top_wdata;
  logic [REG_DATA_W-1:0]       top_rdata;
  logic [3:0]                  lane_srst;
  logic [3:0]                  srst_busy_q;
  logic [3:0]                  port_rbus_req;
  logic                        port_rbus_we;
  logic [RBUS_ADDR_W-1:0]      port_rbus_addr;
  logic [REG_DATA_W-1:0]       port_rbus_wdata;
  logic [3:0]                  rbus_ack_q;
  logic [3:0][REG_DATA_W-1:0]  rbus_rdata_q;
  logic                        table_clear_busy;

  assign table_clear_busy = |bank_clear_busy;

  bcm_reg_port u_reg_port (
    .clk_i        (root_clk),
    .rst_i        (rst_top),
    .clk_div4_i   (clk_div4),
    .phase_i      (phase),
    .scan_en_i    (scan_en),
    .reg_req_i    (reg_req),
    .reg_we_i     (reg_we),
    .reg_addr_i   (reg_addr),
    .reg_wdata_i  (reg_wdata),
    .reg_ack_o    (reg_ack),
    .reg_rdata_o  (reg_rdata),
    .top_req_o    (top_req),
    .top_we_o     (top_we),
    .top_addr_o   (top_addr),
    .top_wdata_o  (top_wdata),
    .top_rdata_i  (top_rdata),
    .rbus_req_o   (port_rbus_req),
    .rbus_we_o    (port_rbus_we),
    .rbus_addr_o  (port_rbus_addr),
    .rbus_wdata_o (port_rbus_wdata),
    .rbus_ack_i   (rbus_ack_q),
    .rbus_rdata_i (rbus_rdata_q),
    .lane_srst_i  (lane_srst),
    .srst_busy_i  (srst_busy_q)
  );

  bcm_top_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_top_regs (
    .clk_i        (root_clk),
    .rst_i        (rst_top),
    .req_i        (top_req),
    .we_i         (top_we),
    .addr_i       (top_addr),
    .wdata_i      (top_wdata),
    .rdata_o      (top_rdata),
    .lane_srst_o  (lane_srst),
    .srst_busy_i  (srst_busy_q),
    .clear_busy_i (table_clear_busy),
    .served_i     (bank_served),
    .replaced_i   (bank_replaced)
  );

  // --------------------------------------------------------------------------
  // Register bus and software reset boundary registers
  // --------------------------------------------------------------------------

  always_ff @(posedge root_clk) begin
    if (rst_top) begin
      srst_q      <= '0;
      srst_busy_q <= '0;
      rbus_req_q  <= '0;
      rbus_ack_q  <= '0;
    end else begin
      srst_q      <= lane_srst;
      srst_busy_q <= lane_srst_busy;
      rbus_req_q  <= port_rbus_req;
      rbus_ack_q  <= lane_rbus_ack;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_rbus
    logic                   command_clk;
    logic                   rdata_clk;
    logic                   we_q;
    logic [RBUS_ADDR_W-1:0] addr_q;
    logic [REG_DATA_W-1:0]  wdata_q;
    logic [REG_DATA_W-1:0]  rdata_q;

    bcm_clk_gate u_command_gate (
      .clk_i     (root_clk),
      .en_i      (port_rbus_req[l]),
      .test_en_i (scan_en),
      .clk_o     (command_clk)
    );

    always_ff @(posedge command_clk) begin
      we_q    <= port_rbus_we;
      addr_q  <= port_rbus_addr;
      wdata_q <= port_rbus_wdata;
    end

    assign rbus_we_q[l]    = we_q;
    assign rbus_addr_q[l]  = addr_q;
    assign rbus_wdata_q[l] = wdata_q;

    bcm_clk_gate u_rdata_gate (
      .clk_i     (root_clk),
      .en_i      (lane_rbus_ack[l]),
      .test_en_i (scan_en),
      .clk_o     (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      rdata_q <= lane_rbus_rdata[l];
    end

    assign rbus_rdata_q[l] = rdata_q;
  end

endmodule
