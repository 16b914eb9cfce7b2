// ============================================================================
// bcm_release.sv : descriptor queues, table requests and segment release
// ============================================================================

module bcm_release
  import bcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_front,
  input  logic                       scan_en,
  input  logic [1:0]                 phase,
  input  logic                       drain,
  output logic                       drain_done,

  input  logic [15:0]                timeout,
  input  logic [7:0]                 recheck,

  // segment buffers, index 0 client, 1 server
  output logic [1:0]                 slot_free,
  input  logic [1:0]                 frm_valid,
  input  logic [1:0]                 frm_slot,
  input  logic [1:0][TS_W-1:0]       frm_ts,
  input  logic [1:0]                 rec_valid,
  input  logic [1:0][7:0]            rec_start,
  input  logic [1:0][5:0]            rec_beats,
  input  logic [1:0][4:0]            rec_bytes,
  input  logic [1:0]                 rec_drop,
  output logic [1:0]                 rd_en,
  output logic [1:0][7:0]            rd_addr,

  // header extractors, clk_div2 registers
  input  logic [1:0]                 hx_valid,
  input  logic [1:0]                 hx_tcp,
  input  logic [1:0]                 hx_syn,
  input  logic [1:0]                 hx_ack_flag,
  input  logic [1:0]                 hx_pure_ack,
  input  logic [1:0][31:0]           hx_end_seq,
  input  logic [1:0][31:0]           hx_ack,
  input  logic [1:0]                 hx_dir,
  input  logic [1:0][1:0]            hx_bank,
  input  logic [1:0][8:0]            hx_index,
  input  logic [1:0][31:0]           hx_sig,

  // table streams
  output logic [1:0]                 tbl_req_valid,
  input  logic [1:0]                 tbl_req_ready,
  output logic [1:0][TBL_REQ_W-1:0]  tbl_req_data,
  input  logic [1:0]                 tbl_rsp_valid,
  input  logic [1:0][TBL_RSP_W-1:0]  tbl_rsp_data,

  // output stage
  input  logic                       out_ready,
  input  logic                       out_idle,
  input  logic [1:0]                 east_done,
  output logic                       beat_valid,
  output logic                       beat_tid,
  output logic                       beat_last,
  output logic [4:0]                 beat_bytes,
  output logic [TS_W-1:0]            beat_ts,

  // counter events
  output logic [1:0]                 ev_bypass,
  output logic [1:0]                 ev_hold,
  output logic [1:0]                 ev_timeout
);

  // The checks start once a reset has been held for eight cycles, because
  // the state before it is arbitrary: from a random start, the reset
  // pipeline can present a pulse of a few cycles before the real reset
  // arrives. The flag loads nothing, so synthesis removes it.
  logic [3:0] reset_run  = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst ? reset_run + 4'(reset_run != 4'd15) : 4'd0;
    if (rst && reset_run >= 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Shared between the directions
  // --------------------------------------------------------------------------

  // Descriptor queue slots of each direction (specification 4.4). Pointers
  // carry one bit more than a slot index, so a full queue differs from an
  // empty one.
  localparam int SLOTS = 32;
  localparam int IDX_W = $clog2(SLOTS);
  localparam int PTR_W = IDX_W + 1;

  // The pointers wrap by their width, so the queue size must be a power of two
  if (SLOTS != (1 << IDX_W)) begin : g_slots_check
    $error("bcm_release: SLOTS = %0d is not a power of two", SLOTS);
  end

  logic [1:0]            cand;
  logic [1:0]            start;
  logic [1:0]            head_moved;
  logic [1:0]            new_blocker;
  logic [1:0]            idle;
  logic [1:0]            issue;
  logic [1:0]            issue_last;
  logic [1:0][4:0]       issue_bytes;
  logic [1:0][TS_W-1:0]  issue_ts;
  logic [1:0][TS_W-1:0]  head_ts;
  logic [1:0][TS_W-1:0]  ans_ts;
  logic [1:0]            ans_valid;
  logic [7:0]            recheck_load;

  assign recheck_load = (recheck == 8'd0) ? 8'd1 : recheck;

  // --------------------------------------------------------------------------
  // Start rule
  // --------------------------------------------------------------------------

  // The timestamp compares are registered from the current queue pointers,
  // so they are one cycle old. A direction whose head moved in the last cycle,
  // or whose opposite queue just gained its first unanswered slot, waits one
  // cycle until they are fresh.
  logic       client_first_q;
  logic [1:0] blocked_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      client_first_q <= 1'b1;
      blocked_q      <= '0;
    end else begin
      client_first_q <= !(head_ts[1] < head_ts[0]);
      blocked_q[0]   <= ans_valid[1] && (ans_ts[1] < head_ts[0]);
      blocked_q[1]   <= ans_valid[0] && !(head_ts[1] < ans_ts[0]);
    end
  end

  assign start[0] = cand[0] && !blocked_q[0] && !new_blocker[1]
                    && (!(cand[1] && !blocked_q[1] && !new_blocker[0]) || client_first_q);
  assign start[1] = cand[1] && !blocked_q[1] && !new_blocker[0]
                    && (!(cand[0] && !blocked_q[0] && !new_blocker[1]) || !client_first_q);

  // --------------------------------------------------------------------------
  // Directions
  // --------------------------------------------------------------------------

  for (genvar d = 0; d < 2; d++) begin : g_dir

    // ------------------------------------------------------------------
    // Descriptor crossing from clk_div2
    // ------------------------------------------------------------------

    logic        hx_clk;
    logic        x_valid;
    logic        x_tcp;
    logic        x_syn;
    logic        x_ack_flag;
    logic        x_pure_ack;
    logic [31:0] x_end_seq;
    logic [31:0] x_ack;
    logic        x_dir;
    logic [1:0]  x_bank;
    logic [8:0]  x_index;
    logic [31:0] x_sig;
    logic        hx_event;

    bcm_clk_gate u_hx_gate (
      .clk_i     (clk),
      .en_i      (phase[0]),
      .test_en_i (scan_en),
      .clk_o     (hx_clk)
    );

    always_ff @(posedge hx_clk) begin
      x_valid    <= hx_valid[d];
      x_tcp      <= hx_tcp[d];
      x_syn      <= hx_syn[d];
      x_ack_flag <= hx_ack_flag[d];
      x_pure_ack <= hx_pure_ack[d];
      x_end_seq  <= hx_end_seq[d];
      x_ack      <= hx_ack[d];
      x_dir      <= hx_dir[d];
      x_bank     <= hx_bank[d];
      x_index    <= hx_index[d];
      x_sig      <= hx_sig[d];
    end

    assign hx_event = x_valid && !phase[0] && !rst_front;

    // ------------------------------------------------------------------
    // Frame fate: which descriptors belong to a slot
    // ------------------------------------------------------------------

    // Every frame gives a descriptor, but only frames that reserved a slot
    // are queued, so one bit per frame start says which descriptors to keep.
    logic [7:0] fate_q;
    logic [2:0] fate_wr;
    logic [2:0] fate_rd;
    logic [3:0] fate_count;
    logic       fate_push;
    logic       fate_keep;

    assign fate_push = frm_valid[d];
    assign fate_keep = hx_event && (fate_count != 4'd0) && fate_q[fate_rd];

    always_ff @(posedge clk) begin
      if (rst) begin
        fate_wr    <= '0;
        fate_rd    <= '0;
        fate_count <= '0;
      end else begin
        fate_wr    <= fate_wr + 3'(fate_push);
        fate_rd    <= fate_rd + 3'(hx_event);
        fate_count <= fate_count + 4'(fate_push) - 4'(hx_event);
      end
    end

    always_ff @(posedge clk) begin
      if (fate_push) begin
        fate_q[fate_wr] <= frm_slot[d];
      end
    end

    // ------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------

    // Slots run from free (oldest not yet retired) through head (next to
    // start), ans (first not yet answered), hx (next descriptor) and rec
    // (next buffer record) to tail (next to reserve).
    logic [PTR_W-1:0] tail;
    logic [PTR_W-1:0] rec_ptr;
    logic [PTR_W-1:0] hx_ptr;
    logic [PTR_W-1:0] chk_ptr;
    logic [PTR_W-1:0] ans_ptr;
    logic [PTR_W-1:0] head;
    logic [PTR_W-1:0] free;
    logic       reserve;

    assign reserve      = frm_valid[d] && frm_slot[d];
    assign slot_free[d] = (tail ^ free) != PTR_W'(SLOTS);

    // ------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------

    logic [TS_W-1:0] s_ts    [SLOTS];
    logic [7:0]      s_start [SLOTS];
    logic [5:0]      s_beats [SLOTS];
    logic [4:0]      s_bytes [SLOTS];
    logic            s_drop     [SLOTS];
    logic            s_tcp      [SLOTS];
    logic            s_pure_ack [SLOTS];
    logic            s_syn      [SLOTS];
    logic            s_ack_flag [SLOTS];
    logic            s_dir      [SLOTS];
    logic [1:0]      s_bank  [SLOTS];
    logic [8:0]      s_index [SLOTS];
    logic [31:0]     s_sig   [SLOTS];
    logic [31:0]     s_ack   [SLOTS];
    logic [31:0]     s_end   [SLOTS];

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      logic ts_clk;
      logic rec_clk;
      logic desc_clk;

      bcm_clk_gate u_ts_gate (
        .clk_i     (clk),
        .en_i      (reserve && tail[IDX_W-1:0] == IDX_W'(i)),
        .test_en_i (scan_en),
        .clk_o     (ts_clk)
      );

      bcm_clk_gate u_rec_gate (
        .clk_i     (clk),
        .en_i      (rec_valid[d] && rec_ptr[IDX_W-1:0] == IDX_W'(i)),
        .test_en_i (scan_en),
        .clk_o     (rec_clk)
      );

      bcm_clk_gate u_desc_gate (
        .clk_i     (clk),
        .en_i      (fate_keep && hx_ptr[IDX_W-1:0] == IDX_W'(i)),
        .test_en_i (scan_en),
        .clk_o     (desc_clk)
      );

      logic [TS_W-1:0] ts_q;
      logic [7:0]      start_q;
      logic [5:0]      beats_q;
      logic [4:0]      bytes_q;
      logic            drop_q;
      logic            tcp_q;
      logic            pure_ack_q;
      logic            syn_q;
      logic            ack_flag_q;
      logic            dir_q;
      logic [1:0]      bank_q;
      logic [8:0]      index_q;
      logic [31:0]     sig_q;
      logic [31:0]     ack_q;
      logic [31:0]     end_q;

      always_ff @(posedge ts_clk) begin
        ts_q <= frm_ts[d];
      end

      always_ff @(posedge rec_clk) begin
        start_q <= rec_start[d];
        beats_q <= rec_beats[d];
        bytes_q <= rec_bytes[d];
        drop_q  <= rec_drop[d];
      end

      always_ff @(posedge desc_clk) begin
        tcp_q      <= x_tcp;
        pure_ack_q <= x_pure_ack;
        syn_q      <= x_syn;
        ack_flag_q <= x_ack_flag;
        dir_q      <= x_dir;
        bank_q     <= x_bank;
        index_q    <= x_index;
        sig_q      <= x_sig;
        ack_q      <= x_ack;
        end_q      <= x_end_seq;
      end

      assign s_ts[i]       = ts_q;
      assign s_start[i]    = start_q;
      assign s_beats[i]    = beats_q;
      assign s_bytes[i]    = bytes_q;
      assign s_drop[i]     = drop_q;
      assign s_tcp[i]      = tcp_q;
      assign s_pure_ack[i] = pure_ack_q;
      assign s_syn[i]      = syn_q;
      assign s_ack_flag[i] = ack_flag_q;
      assign s_dir[i]      = dir_q;
      assign s_bank[i]     = bank_q;
      assign s_index[i]    = index_q;
      assign s_sig[i]      = sig_q;
      assign s_ack[i]      = ack_q;
      assign s_end[i]      = end_q;
    end

    // Slot status
    logic [SLOTS-1:0] s_pend;
    logic [SLOTS-1:0] s_ans;
    logic [SLOTS-1:0] s_grant;
    logic [SLOTS-1:0] s_held;

    // ------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------

    logic [IDX_W-1:0] h;
    logic       h_complete;
    logic       h_data;
    logic       h_bypass;
    logic       h_skip;
    logic       h_granted;
    logic       h_expired;
    logic       h_eligible;
    logic       skip;
    logic [3:0] timer_zero;

    assign h          = head[IDX_W-1:0];
    assign h_complete = head != hx_ptr;
    assign h_data     = s_tcp[h] && !s_drop[h];
    assign h_bypass   = !s_tcp[h] && !s_drop[h];
    assign h_skip     = s_drop[h];
    assign h_granted  = (s_ans[h] && s_grant[h]) || !(s_ack_flag[h] || s_syn[h]);
    assign h_expired  = s_held[h] && timer_zero[h[1:0]] && !s_pend[h];
    assign h_eligible = h_complete && (h_bypass || (h_data && (h_granted || h_expired)));
    assign skip       = h_complete && h_skip && !drain;
    assign head_ts[d] = s_ts[h];

    logic nxt_valid;

    // The next segment starts only once the running one is at its last beat,
    // so the start rule judges it when it can leave, not a whole segment early.
    logic cur_ending;

    assign cand[d] = h_eligible && cur_ending && !nxt_valid && !drain && !head_moved[d];

    always_ff @(posedge clk) begin
      if (rst) begin
        head_moved[d]  <= 1'b0;
        new_blocker[d] <= 1'b0;
      end else begin
        head_moved[d]  <= start[d] || skip;
        new_blocker[d] <= reserve && (ans_ptr == tail);
      end
    end

    // ------------------------------------------------------------------
    // First unanswered slot
    // ------------------------------------------------------------------

    logic [IDX_W-1:0] a;
    logic       a_pass;

    assign a            = ans_ptr[IDX_W-1:0];
    assign a_pass       = (ans_ptr != hx_ptr)
                          && (s_drop[a] || !s_tcp[a] || s_ans[a] || !(s_ack_flag[a] || s_syn[a]));
    assign ans_valid[d] = ans_ptr != tail;
    assign ans_ts[d]    = s_ts[a];

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    logic [IDX_W-1:0] c;
    logic [PTR_W-1:0] c_offset;
    logic       c_complete;
    logic       c_data;
    logic       first_due;
    logic       c_skip;

    // A TCP segment with neither ACK nor SYN is granted whatever the entry
    // holds, so it sends no check and counts as granted. A data segment of
    // that kind then costs one table request, its departure.
    assign c          = chk_ptr[IDX_W-1:0];
    assign c_offset   = chk_ptr - head;
    assign c_complete = chk_ptr != hx_ptr;
    assign c_data     = s_tcp[c] && !s_drop[c] && (s_ack_flag[c] || s_syn[c]);
    assign first_due  = c_complete && c_data && (c_offset < PTR_W'(4)) && !drain;
    assign c_skip     = c_complete && !c_data;

    // Recheck interval of the head
    logic [7:0] recheck_count;
    logic       recheck_due;

    // A head whose timeout has run out starts instead of being checked
    // again, because its slot can be reserved anew before an answer returns.
    assign recheck_due = h_complete && h_data && s_held[h] && !s_grant[h] && !s_pend[h]
                         && !timer_zero[h[1:0]] && (recheck_count == 8'd0) && !drain;

    // ------------------------------------------------------------------
    // Departures and retirement
    // ------------------------------------------------------------------

    logic [IDX_W-1:0] f;
    logic       f_started;
    logic       f_beats;
    logic       f_departs;
    logic       f_ready;
    logic       depart_due;
    logic       retire;
    logic [PTR_W-1:0] done_count;

    assign f          = free[IDX_W-1:0];
    assign f_started  = free != head;
    assign f_beats    = !s_drop[f];
    assign f_departs  = s_tcp[f] && !s_pure_ack[f];
    assign f_ready    = f_started && (!f_beats || done_count != '0);
    assign depart_due = f_ready && f_departs;

    // ------------------------------------------------------------------
    // Request selection
    // ------------------------------------------------------------------

    logic        ready_q;
    logic [3:0]  outstanding;
    logic        can_send;
    logic        send_depart;
    logic        send_recheck;
    logic        send_first;
    logic        send;
    logic [SLOTS-1:0] check_sel;

    assign can_send     = ready_q && (outstanding != 4'd8);
    assign send_depart  = can_send && depart_due;
    assign send_recheck = can_send && !depart_due && recheck_due;
    assign send_first   = can_send && !depart_due && !recheck_due && first_due;
    assign send         = send_depart || send_recheck || send_first;
    assign retire       = f_ready && (!f_departs || send_depart);

    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        check_sel[i] = (send_recheck && h == IDX_W'(i)) || (send_first && c == IDX_W'(i));
      end
    end

    // The choice is registered before the slot is read into the request
    // register, which keeps the pointer compares off the wide read.
    logic       req_go_q;
    logic       req_depart_q;
    logic [IDX_W-1:0] req_slot_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        req_go_q <= 1'b0;
      end else begin
        req_go_q <= send;
      end
    end

    always_ff @(posedge clk) begin
      if (send) begin
        req_depart_q <= send_depart;
        req_slot_q   <= send_depart ? f : (send_recheck ? h : c);
      end
    end

    logic [TBL_REQ_W-1:0] req_word;

    assign req_word = {req_depart_q, s_syn[req_slot_q], s_ack_flag[req_slot_q], s_dir[req_slot_q],
                       s_bank[req_slot_q], s_index[req_slot_q], s_sig[req_slot_q],
                       req_depart_q ? s_end[req_slot_q] : s_ack[req_slot_q],
                       s_ts[req_slot_q][31:0]};

    logic                 req_clk;
    logic [TBL_REQ_W-1:0] req_q;

    bcm_clk_gate u_req_gate (
      .clk_i     (clk),
      .en_i      (req_go_q),
      .test_en_i (scan_en),
      .clk_o     (req_clk)
    );

    always_ff @(posedge req_clk) begin
      req_q <= req_word;
    end

    assign tbl_req_data[d] = req_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        tbl_req_valid[d] <= 1'b0;
        ready_q          <= 1'b0;
      end else begin
        tbl_req_valid[d] <= req_go_q;
        ready_q          <= tbl_req_ready[d];
      end
    end

    // ------------------------------------------------------------------
    // Responses, matched in order to a tag queue
    // ------------------------------------------------------------------

    logic       rsp_valid_q;
    logic       rsp_grant_q;
    logic       rsp_kind_q;
    logic [IDX_W:0] tag_q [8];
    logic [2:0] tag_wr;
    logic [2:0] tag_rd;
    logic       rsp_check;
    logic [IDX_W-1:0] rsp_slot;
    logic       rsp_hold;

    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_valid_q <= 1'b0;
      end else begin
        rsp_valid_q <= tbl_rsp_valid[d];
      end
    end

    always_ff @(posedge clk) begin
      rsp_grant_q <= tbl_rsp_data[d][RSP_GRANT_BIT];
      rsp_kind_q  <= tbl_rsp_data[d][RSP_KIND_BIT];
    end

    always_ff @(posedge clk) begin
      if (send) begin
        tag_q[tag_wr] <= {!send_depart, send_depart ? f : (send_recheck ? h : c)};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_wr      <= '0;
        tag_rd      <= '0;
        outstanding <= '0;
      end else begin
        tag_wr      <= tag_wr + 3'(send);
        tag_rd      <= tag_rd + 3'(rsp_valid_q);
        outstanding <= outstanding + 4'(send) - 4'(rsp_valid_q);
      end
    end

    assign rsp_check = rsp_valid_q && tag_q[tag_rd][IDX_W];
    assign rsp_slot  = tag_q[tag_rd][IDX_W-1:0];
    assign rsp_hold  = rsp_check && !rsp_grant_q;

    // ------------------------------------------------------------------
    // Slot status update
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst) begin
        s_pend  <= '0;
        s_ans   <= '0;
        s_grant <= '0;
        s_held  <= '0;
      end else begin
        for (int i = 0; i < SLOTS; i++) begin
          if (reserve && tail[IDX_W-1:0] == IDX_W'(i)) begin
            s_pend[i]  <= 1'b0;
            s_ans[i]   <= 1'b0;
            s_grant[i] <= 1'b0;
            s_held[i]  <= 1'b0;
          end else if (rsp_check && rsp_slot == IDX_W'(i)) begin
            s_pend[i]  <= 1'b0;
            s_ans[i]   <= 1'b1;
            s_grant[i] <= rsp_grant_q;
            s_held[i]  <= s_held[i] || !rsp_grant_q;
          end else if (check_sel[i]) begin
            s_pend[i] <= 1'b1;
          end
        end
      end
    end

    // ------------------------------------------------------------------
    // Hold timers, one for each slot of the check window
    // ------------------------------------------------------------------

    // Only the four slots from the head can have been checked, and their
    // indexes differ in the two low bits, which select the timer.
    logic [15:0] timer [4];

    for (genvar k = 0; k < 4; k++) begin : g_timer
      assign timer_zero[k] = timer[k] == 16'd0;

      always_ff @(posedge clk) begin
        if (rst) begin
          timer[k] <= '0;
        end else if (rsp_hold && rsp_slot[1:0] == 2'(k) && !s_held[rsp_slot]) begin
          timer[k] <= timeout;
        end else if (!timer_zero[k]) begin
          timer[k] <= timer[k] - 16'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        recheck_count <= '0;
      end else if (start[d] || skip || (rsp_hold && rsp_slot == h)) begin
        recheck_count <= recheck_load;
      end else if (recheck_count != 8'd0) begin
        recheck_count <= recheck_count - 8'd1;
      end
    end

    // ------------------------------------------------------------------
    // Pointer update
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst) begin
        tail       <= '0;
        rec_ptr    <= '0;
        hx_ptr     <= '0;
        chk_ptr    <= '0;
        ans_ptr    <= '0;
        head       <= '0;
        free       <= '0;
        done_count <= '0;
      end else begin
        tail       <= tail + PTR_W'(reserve);
        rec_ptr    <= rec_ptr + PTR_W'(rec_valid[d]);
        hx_ptr     <= hx_ptr + PTR_W'(fate_keep);
        chk_ptr    <= chk_ptr + PTR_W'(c_skip || send_first);
        ans_ptr    <= ans_ptr + PTR_W'(a_pass);
        head       <= head + PTR_W'(start[d] || skip);
        free       <= free + PTR_W'(retire);
        done_count <= done_count + PTR_W'(east_done[d]) - PTR_W'(retire && f_beats);
      end
    end

    // ------------------------------------------------------------------
    // Read engine: running segment and the next one
    // ------------------------------------------------------------------

    // A started segment goes to cur when it is empty and to nxt otherwise,
    // so the read of the next segment follows the last beat of the running
    // one in the direction's next read cycle.
    logic            cur_valid;
    logic [7:0]      cur_ptr;
    logic [5:0]      cur_left;
    logic [4:0]      cur_bytes;
    logic [TS_W-1:0] cur_ts;
    logic [7:0]      nxt_ptr;
    logic [5:0]      nxt_left;
    logic [4:0]      nxt_bytes;
    logic [TS_W-1:0] nxt_ts;
    logic            read_cycle;
    logic            last;
    logic            cur_free;
    logic            load_cur;
    logic            load_nxt;
    logic            cur_clk;
    logic            nxt_clk;

    assign read_cycle = (d == 0) ? phase[0] : !phase[0];
    assign issue[d]   = cur_valid && read_cycle && out_ready;
    assign last       = cur_left == 6'd0;
    assign cur_ending = !cur_valid || last;
    assign cur_free   = !cur_valid || (issue[d] && last);
    assign load_cur   = cur_free && (nxt_valid || (start[d] && !cur_valid));
    assign load_nxt   = start[d] && cur_valid;

    always_ff @(posedge clk) begin
      if (rst) begin
        cur_valid <= 1'b0;
        nxt_valid <= 1'b0;
      end else begin
        cur_valid <= !cur_free || nxt_valid || (start[d] && !cur_valid);
        nxt_valid <= load_nxt || (nxt_valid && !cur_free);
      end
    end

    always_ff @(posedge clk) begin
      if (load_cur) begin
        cur_ptr  <= nxt_valid ? nxt_ptr : s_start[h];
        cur_left <= nxt_valid ? nxt_left : s_beats[h];
      end else if (issue[d]) begin
        cur_ptr  <= cur_ptr + 8'd1;
        cur_left <= cur_left - 6'd1;
      end
    end

    bcm_clk_gate u_cur_gate (
      .clk_i     (clk),
      .en_i      (load_cur),
      .test_en_i (scan_en),
      .clk_o     (cur_clk)
    );

    always_ff @(posedge cur_clk) begin
      cur_bytes <= nxt_valid ? nxt_bytes : s_bytes[h];
      cur_ts    <= nxt_valid ? nxt_ts : s_ts[h];
    end

    bcm_clk_gate u_nxt_gate (
      .clk_i     (clk),
      .en_i      (load_nxt),
      .test_en_i (scan_en),
      .clk_o     (nxt_clk)
    );

    always_ff @(posedge nxt_clk) begin
      nxt_ptr   <= s_start[h];
      nxt_left  <= s_beats[h];
      nxt_bytes <= s_bytes[h];
      nxt_ts    <= s_ts[h];
    end

    assign rd_en[d]          = issue[d];
    assign rd_addr[d]        = cur_ptr;
    assign issue_last[d]     = last;
    assign issue_bytes[d]    = cur_bytes;
    assign issue_ts[d]       = cur_ts;
    assign idle[d]           = (free == head) && (outstanding == 4'd0) && !req_go_q && !tbl_req_valid[d]
                               && !cur_valid && !nxt_valid;

    // ------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (rst) begin
        ev_bypass[d]  <= 1'b0;
        ev_hold[d]    <= 1'b0;
        ev_timeout[d] <= 1'b0;
      end else begin
        ev_bypass[d]  <= start[d] && h_bypass;
        ev_hold[d]    <= rsp_hold;
        ev_timeout[d] <= start[d] && h_data && !h_granted;
      end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(hx_event && fate_count == 4'd0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(reserve && !slot_free[d]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(rsp_valid_q && outstanding == 4'd0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(rsp_valid_q && rsp_kind_q == tag_q[tag_rd][IDX_W]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(fate_push && fate_count == 4'd8));
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(start[d] && (s_pend[h] || check_sel[h])));

  end

  // --------------------------------------------------------------------------
  // Beat sideband, one cycle behind the read like the SRAM data
  // --------------------------------------------------------------------------

  logic beat_clk;

  bcm_clk_gate u_beat_gate (
    .clk_i     (clk),
    .en_i      (issue[0] || issue[1]),
    .test_en_i (scan_en),
    .clk_o     (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue[0] || issue[1];
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_tid   <= issue[1];
    beat_last  <= issue[1] ? issue_last[1] : issue_last[0];
    beat_bytes <= issue[1] ? issue_bytes[1] : issue_bytes[0];
    beat_ts    <= issue[1] ? issue_ts[1] : issue_ts[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= drain && idle[0] && idle[1] && out_idle && !beat_valid;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issue[0] && issue[1]));

endmodule
