// ============================================================================
// bcm_lane.sv : lane partition, two taps to one merged stream
// ============================================================================

module bcm_lane
  import bcm_pkg::*;
(
  // client tap
  input  logic                   tap_c_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap_c_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap_c_tkeep,
  input  logic                   tap_c_tlast,
  input  logic [TS_W-1:0]        tap_c_tuser,

  // server tap
  input  logic                   tap_s_tvalid,
  input  logic [TAP_DATA_W-1:0]  tap_s_tdata,
  input  logic [TAP_KEEP_W-1:0]  tap_s_tkeep,
  input  logic                   tap_s_tlast,
  input  logic [TS_W-1:0]        tap_s_tuser,

  // merged output
  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic [BEAT_DATA_W-1:0] out_tdata,
  output logic [BEAT_KEEP_W-1:0] out_tkeep,
  output logic                   out_tlast,
  output logic                   out_tid,
  output logic [TS_W-1:0]        out_tuser,

  // clocks, resets and test
  input  logic                   clk_root,
  output logic                   clk_div4_o,
  input  logic                   clk_div4_i,
  input  logic                   rst,
  input  logic                   srst,
  output logic                   srst_busy,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  // table streams
  output logic                   tbl_req_c_valid,
  input  logic                   tbl_req_c_ready,
  output logic [TBL_REQ_W-1:0]   tbl_req_c_data,
  input  logic                   tbl_rsp_c_valid,
  input  logic [TBL_RSP_W-1:0]   tbl_rsp_c_data,
  output logic                   tbl_req_s_valid,
  input  logic                   tbl_req_s_ready,
  output logic [TBL_REQ_W-1:0]   tbl_req_s_data,
  input  logic                   tbl_rsp_s_valid,
  input  logic [TBL_RSP_W-1:0]   tbl_rsp_s_data,

  // register bus
  input  logic                   rbus_req,
  input  logic                   rbus_we,
  input  logic [RBUS_ADDR_W-1:0] rbus_addr,
  input  logic [REG_DATA_W-1:0]  rbus_wdata,
  output logic                   rbus_ack,
  output logic [REG_DATA_W-1:0]  rbus_rdata
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic       clk_div2;
  logic [1:0] phase;
  logic       rst_clk_div;
  logic       rst_root;
  logic       rst_front;
  logic       rst_div2;
  logic       rst_div4;
  logic       drain;
  logic       drain_done;

  bcm_clk_div #(
    .HAS_DIV2 (1'b1)
  ) u_clk_div (
    .clk_i       (clk_root),
    .rst_i       (rst),
    .scan_mode_i (scan_mode),
    .clk_div2_o  (clk_div2),
    .clk_div4_o  (clk_div4_o),
    .phase_o     (phase),
    .rst_o       (rst_clk_div)
  );

  bcm_lane_rst u_rst (
    .clk_root   (clk_root),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4_i),
    .rst        (rst_clk_div),
    .srst       (srst),
    .drain_done (drain_done),
    .srst_busy  (srst_busy),
    .drain      (drain),
    .rst_root   (rst_root),
    .rst_front  (rst_front),
    .rst_div2   (rst_div2),
    .rst_div4   (rst_div4)
  );

  // --------------------------------------------------------------------------
  // Front end, one for each tap
  // --------------------------------------------------------------------------

  logic [1:0]                  tap_tvalid;
  logic [1:0][TAP_DATA_W-1:0]  tap_tdata;
  logic [1:0][TAP_KEEP_W-1:0]  tap_tkeep;
  logic [1:0]                  tap_tlast;
  logic [1:0][TS_W-1:0]        tap_tuser;

  assign tap_tvalid = {tap_s_tvalid, tap_c_tvalid};
  assign tap_tdata  = {tap_s_tdata, tap_c_tdata};
  assign tap_tkeep  = {tap_s_tkeep, tap_c_tkeep};
  assign tap_tlast  = {tap_s_tlast, tap_c_tlast};
  assign tap_tuser  = {tap_s_tuser, tap_c_tuser};

  logic [1:0]                   gb_valid;
  logic [1:0]                   gb_first;
  logic [1:0]                   gb_last;
  logic [1:0][BEAT_DATA_W-1:0]  gb_data;
  logic [1:0][BEAT_KEEP_W-1:0]  gb_keep;
  logic [1:0][TS_W-1:0]         gb_user;

  logic [1:0]                   hx_valid;
  logic [1:0]                   hx_tcp;
  logic [1:0]                   hx_syn;
  logic [1:0]                   hx_fin;
  logic [1:0]                   hx_ack_flag;
  logic [1:0]                   hx_pure_ack;
  logic [1:0][31:0]             hx_seq;
  logic [1:0][31:0]             hx_end_seq;
  logic [1:0][31:0]             hx_ack;
  logic [1:0]                   hx_dir;
  logic [1:0][1:0]              hx_bank;
  logic [1:0][8:0]              hx_index;
  logic [1:0][31:0]             hx_sig;

  for (genvar d = 0; d < 2; d++) begin : g_front
    logic                  rx_toggle;
    logic                  rx_first;
    logic                  rx_last;
    logic [TAP_DATA_W-1:0] rx_data;
    logic [TAP_KEEP_W-1:0] rx_keep;
    logic [TS_W-1:0]       rx_user;

    bcm_tap_rx u_tap_rx (
      .clk_i        (clk_div4_i),
      .rst_i        (rst_div4),
      .scan_en_i    (scan_en),
      .tap_tvalid_i (tap_tvalid[d]),
      .tap_tdata_i  (tap_tdata[d]),
      .tap_tkeep_i  (tap_tkeep[d]),
      .tap_tlast_i  (tap_tlast[d]),
      .tap_tuser_i  (tap_tuser[d]),
      .rx_toggle_o  (rx_toggle),
      .rx_first_o   (rx_first),
      .rx_last_o    (rx_last),
      .rx_data_o    (rx_data),
      .rx_keep_o    (rx_keep),
      .rx_user_o    (rx_user)
    );

    bcm_gearbox u_gearbox (
      .clk_i       (clk_div2),
      .rst_i       (rst_div2),
      .scan_en_i   (scan_en),
      .rx_toggle_i (rx_toggle),
      .rx_first_i  (rx_first),
      .rx_last_i   (rx_last),
      .rx_data_i   (rx_data),
      .rx_keep_i   (rx_keep),
      .rx_user_i   (rx_user),
      .gb_valid_o  (gb_valid[d]),
      .gb_first_o  (gb_first[d]),
      .gb_last_o   (gb_last[d]),
      .gb_data_o   (gb_data[d]),
      .gb_keep_o   (gb_keep[d]),
      .gb_user_o   (gb_user[d])
    );

    bcm_hdr_extract u_hdr_extract (
      .clk_i         (clk_div2),
      .rst_i         (rst_div2),
      .scan_en_i     (scan_en),
      .gb_valid_i    (gb_valid[d]),
      .gb_first_i    (gb_first[d]),
      .gb_last_i     (gb_last[d]),
      .gb_data_i     (gb_data[d]),
      .gb_keep_i     (gb_keep[d]),
      .hx_valid_o    (hx_valid[d]),
      .hx_tcp_o      (hx_tcp[d]),
      .hx_syn_o      (hx_syn[d]),
      .hx_fin_o      (hx_fin[d]),
      .hx_ack_flag_o (hx_ack_flag[d]),
      .hx_pure_ack_o (hx_pure_ack[d]),
      .hx_seq_o      (hx_seq[d]),
      .hx_end_seq_o  (hx_end_seq[d]),
      .hx_ack_o      (hx_ack[d]),
      .hx_dir_o      (hx_dir[d]),
      .hx_bank_o     (hx_bank[d]),
      .hx_index_o    (hx_index[d]),
      .hx_sig_o      (hx_sig[d])
    );
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  logic [31:0] skew_c;
  logic [31:0] skew_s;
  logic [15:0] timeout;
  logic [7:0]  recheck;
  logic [12:0] events;

  bcm_lane_regs u_regs (
    .clk        (clk_root),
    .rst        (rst_root),
    .scan_en    (scan_en),
    .rbus_req   (rbus_req),
    .rbus_we    (rbus_we),
    .rbus_addr  (rbus_addr),
    .rbus_wdata (rbus_wdata),
    .rbus_ack   (rbus_ack),
    .rbus_rdata (rbus_rdata),
    .skew_c     (skew_c),
    .skew_s     (skew_s),
    .timeout    (timeout),
    .recheck    (recheck),
    .events     (events)
  );

  // --------------------------------------------------------------------------
  // Segment buffers
  // --------------------------------------------------------------------------

  logic [1:0]                  slot_free;
  logic [1:0]                  frm_valid;
  logic [1:0]                  frm_slot;
  logic [1:0][TS_W-1:0]        frm_ts;
  logic [1:0]                  rec_valid;
  logic [1:0][7:0]             rec_start;
  logic [1:0][5:0]             rec_beats;
  logic [1:0][4:0]             rec_bytes;
  logic [1:0]                  rec_drop;
  logic [1:0]                  rd_en;
  logic [1:0][7:0]             rd_addr;
  logic [1:0][BEAT_DATA_W-1:0] rd_data;
  logic [1:0]                  ev_frame;
  logic [1:0]                  ev_drop;
  logic [1:0]                  ev_lost;

  for (genvar d = 0; d < 2; d++) begin : g_buf
    bcm_seg_buf #(
      .WRITE_ODD (d == 1)
    ) u_seg_buf (
      .clk       (clk_root),
      .rst       (rst_root),
      .rst_front (rst_front),
      .scan_en   (scan_en),
      .phase     (phase),
      .drain     (drain),
      .skew      ((d == 1) ? skew_s : skew_c),
      .gb_valid  (gb_valid[d]),
      .gb_first  (gb_first[d]),
      .gb_last   (gb_last[d]),
      .gb_data   (gb_data[d]),
      .gb_keep   (gb_keep[d]),
      .gb_user   (gb_user[d]),
      .slot_free (slot_free[d]),
      .frm_valid (frm_valid[d]),
      .frm_slot  (frm_slot[d]),
      .frm_ts    (frm_ts[d]),
      .rec_valid (rec_valid[d]),
      .rec_start (rec_start[d]),
      .rec_beats (rec_beats[d]),
      .rec_bytes (rec_bytes[d]),
      .rec_drop  (rec_drop[d]),
      .rd_en     (rd_en[d]),
      .rd_addr   (rd_addr[d]),
      .rd_data   (rd_data[d]),
      .ev_frame  (ev_frame[d]),
      .ev_drop   (ev_drop[d]),
      .ev_lost   (ev_lost[d])
    );
  end

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  logic                  out_ready;
  logic                  out_idle;
  logic [1:0]            east_done;
  logic                  beat_valid;
  logic                  beat_tid;
  logic                  beat_last;
  logic [4:0]            beat_bytes;
  logic [TS_W-1:0]       beat_ts;
  logic [1:0]            ev_bypass;
  logic [1:0]            ev_hold;
  logic [1:0]            ev_timeout;
  logic                  ev_seg;
  logic [1:0]            tbl_req_valid;
  logic [1:0][TBL_REQ_W-1:0] tbl_req_data;

  bcm_release u_release (
    .clk           (clk_root),
    .rst           (rst_root),
    .rst_front     (rst_front),
    .scan_en       (scan_en),
    .phase         (phase),
    .drain         (drain),
    .drain_done    (drain_done),
    .timeout       (timeout),
    .recheck       (recheck),
    .slot_free     (slot_free),
    .frm_valid     (frm_valid),
    .frm_slot      (frm_slot),
    .frm_ts        (frm_ts),
    .rec_valid     (rec_valid),
    .rec_start     (rec_start),
    .rec_beats     (rec_beats),
    .rec_bytes     (rec_bytes),
    .rec_drop      (rec_drop),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .hx_valid      (hx_valid),
    .hx_tcp        (hx_tcp),
    .hx_syn        (hx_syn),
    .hx_ack_flag   (hx_ack_flag),
    .hx_pure_ack   (hx_pure_ack),
    .hx_end_seq    (hx_end_seq),
    .hx_ack        (hx_ack),
    .hx_dir        (hx_dir),
    .hx_bank       (hx_bank),
    .hx_index      (hx_index),
    .hx_sig        (hx_sig),
    .tbl_req_valid (tbl_req_valid),
    .tbl_req_ready ({tbl_req_s_ready, tbl_req_c_ready}),
    .tbl_req_data  (tbl_req_data),
    .tbl_rsp_valid ({tbl_rsp_s_valid, tbl_rsp_c_valid}),
    .tbl_rsp_data  ({tbl_rsp_s_data, tbl_rsp_c_data}),
    .out_ready     (out_ready),
    .out_idle      (out_idle),
    .east_done     (east_done),
    .beat_valid    (beat_valid),
    .beat_tid      (beat_tid),
    .beat_last     (beat_last),
    .beat_bytes    (beat_bytes),
    .beat_ts       (beat_ts),
    .ev_bypass     (ev_bypass),
    .ev_hold       (ev_hold),
    .ev_timeout    (ev_timeout)
  );

  assign tbl_req_c_valid = tbl_req_valid[0];
  assign tbl_req_s_valid = tbl_req_valid[1];
  assign tbl_req_c_data  = tbl_req_data[0];
  assign tbl_req_s_data  = tbl_req_data[1];

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  bcm_out_stage u_out (
    .clk        (clk_root),
    .rst        (rst_root),
    .scan_en    (scan_en),
    .issue      (rd_en[0] || rd_en[1]),
    .beat_valid (beat_valid),
    .beat_tid   (beat_tid),
    .beat_last  (beat_last),
    .beat_bytes (beat_bytes),
    .beat_ts    (beat_ts),
    .rdata_c    (rd_data[0]),
    .rdata_s    (rd_data[1]),
    .up_ready   (out_ready),
    .idle       (out_idle),
    .east_done  (east_done),
    .ev_seg     (ev_seg),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tid    (out_tid),
    .out_tuser  (out_tuser)
  );

  // --------------------------------------------------------------------------
  // Counter events
  // --------------------------------------------------------------------------

  assign events = {ev_seg, ev_timeout, ev_hold, ev_bypass, ev_lost, ev_drop, ev_frame};

endmodule
