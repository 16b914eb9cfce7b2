// ============================================================================
// bcm_seg_buf.sv : one direction's segment buffer
// ============================================================================

module bcm_seg_buf
  import bcm_pkg::*;
#(
  parameter bit WRITE_ODD = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_front,
  input  logic                   scan_en,
  input  logic [1:0]             phase,
  input  logic                   drain,
  input  logic [31:0]            skew,

  input  logic                   gb_valid,
  input  logic                   gb_first,
  input  logic                   gb_last,
  input  logic [BEAT_DATA_W-1:0] gb_data,
  input  logic [BEAT_KEEP_W-1:0] gb_keep,
  input  logic [TS_W-1:0]        gb_user,

  input  logic                   slot_free,
  output logic                   frm_valid,
  output logic                   frm_slot,
  output logic [TS_W-1:0]        frm_ts,
  output logic                   rec_valid,
  output logic [7:0]             rec_start,
  output logic [5:0]             rec_beats,
  output logic [4:0]             rec_bytes,
  output logic                   rec_drop,

  input  logic                   rd_en,
  input  logic [7:0]             rd_addr,
  output logic [BEAT_DATA_W-1:0] rd_data,

  output logic                   ev_frame,
  output logic                   ev_drop,
  output logic                   ev_lost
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
  // Crossing from clk_div2
  // --------------------------------------------------------------------------

  // The beat is sampled at the end of every phase 1 and 3 cycle, on the next
  // clk_div2 edge, two clk_root periods after the edge that launched it. That
  // edge also launches the next word, so hold on these pairs rests on the
  // clock skew alone. The beat then stays put for two cycles, which covers the
  // write in phase 0/2 (client) or 1/3 (server). Beats count only once the
  // front end is out of its own, longer reset.
  logic                   cross_clk;
  logic                   x_valid;
  logic                   x_first;
  logic                   x_last;
  logic [BEAT_DATA_W-1:0] x_data;
  logic [BEAT_KEEP_W-1:0] x_keep;
  logic [TS_W-1:0]        x_user;

  bcm_clk_gate u_cross_gate (
    .clk_i     (clk),
    .en_i      (phase[0]),
    .test_en_i (scan_en),
    .clk_o     (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    x_valid <= gb_valid;
    x_first <= gb_first;
    x_last  <= gb_last;
    x_data  <= gb_data;
    x_keep  <= gb_keep;
    x_user  <= gb_user;
  end

  // --------------------------------------------------------------------------
  // Beat classification
  // --------------------------------------------------------------------------

  logic       beat;
  logic       in_frame;
  logic       dropped;
  logic [8:0] wr_ptr;
  logic [8:0] start_ptr;
  logic [8:0] free_ptr;
  logic [6:0] beats;
  logic       room;
  logic       first;
  logic       take_first;
  logic       lost;
  logic       cont;
  logic       cont_ok;
  logic       store;
  logic       drop_now;
  logic       frame_end;
  logic [4:0] last_index;

  assign beat       = x_valid && !phase[0] && !rst_front;
  assign room       = !((wr_ptr[8] != free_ptr[8]) && (wr_ptr[7:0] == free_ptr[7:0]));
  assign first      = beat && x_first;
  assign take_first = first && !drain && slot_free;
  assign lost       = first && !drain && !slot_free;
  assign cont       = beat && !x_first && in_frame;
  assign cont_ok    = room && (beats != 7'd64);
  assign store      = (take_first && room) || (cont && !dropped && cont_ok);
  assign drop_now   = (take_first && !room) || (cont && !dropped && !cont_ok);
  assign frame_end  = (take_first || cont) && x_last;

  always_comb begin
    last_index = '0;
    for (int i = 0; i < BEAT_KEEP_W; i++) begin
      if (x_keep[i]) begin
        last_index = 5'(i);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame state and write pointer
  // --------------------------------------------------------------------------

  // A dropped frame rewinds the write pointer to its start, so the read side
  // never sees its beats.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame  <= 1'b0;
      dropped   <= 1'b0;
      wr_ptr    <= '0;
      start_ptr <= '0;
      beats     <= '0;
    end else if (first) begin
      in_frame  <= take_first && !x_last;
      dropped   <= !room;
      start_ptr <= wr_ptr;
      wr_ptr    <= wr_ptr + {8'd0, take_first && room};
      beats     <= {6'd0, take_first && room};
    end else if (cont) begin
      in_frame <= !x_last;
      if (drop_now) begin
        dropped <= 1'b1;
        wr_ptr  <= start_ptr;
      end else if (store) begin
        wr_ptr <= wr_ptr + 9'd1;
        beats  <= beats + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= '0;
    end else if (rd_en) begin
      free_ptr <= free_ptr + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Frame start and record
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frm_valid <= 1'b0;
      frm_slot  <= 1'b0;
      rec_valid <= 1'b0;
      ev_frame  <= 1'b0;
      ev_drop   <= 1'b0;
      ev_lost   <= 1'b0;
    end else begin
      frm_valid <= first;
      frm_slot  <= take_first;
      rec_valid <= frame_end;
      ev_frame  <= first;
      ev_drop   <= drop_now;
      ev_lost   <= lost;
    end
  end

  // Corrected timestamp
  // The sign-extended skew adds -1, 0 or +1 to the upper word, so the upper
  // word is selected from precomputed neighbours by the lower carry and the
  // skew's sign. A 64-bit carry chain missed clk_root after placement.
  logic [32:0] ts_low_sum;
  logic [31:0] ts_high_up;
  logic [31:0] ts_high_down;
  logic [31:0] ts_high;

  assign ts_low_sum   = {1'b0, x_user[31:0]} + {1'b0, skew};
  assign ts_high_up   = x_user[63:32] + 32'd1;
  assign ts_high_down = x_user[63:32] - 32'd1;

  always_comb begin
    case ({ts_low_sum[32], skew[31]})
      2'b10:   ts_high = ts_high_up;
      2'b01:   ts_high = ts_high_down;
      default: ts_high = x_user[63:32];
    endcase
  end

  always_ff @(posedge clk) begin
    if (first) begin
      frm_ts <= {ts_high, ts_low_sum[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      rec_start <= first ? wr_ptr[7:0] : start_ptr[7:0];
      rec_beats <= first ? 6'd0 : beats[5:0];
      rec_bytes <= last_index;
      rec_drop  <= drop_now || (cont && dropped);
    end
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  // The client writes from the crossing registers in their first cycle, the
  // server in their second.
  logic       write_cycle;
  logic       wr_go;
  logic [7:0] wr_addr;
  logic       ram_ce;
  logic [7:0] ram_addr;

  if (WRITE_ODD) begin : g_write_odd
    logic       wr_go_q;
    logic [7:0] wr_addr_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_go_q <= 1'b0;
      end else begin
        wr_go_q <= store;
      end
    end

    always_ff @(posedge clk) begin
      wr_addr_q <= wr_ptr[7:0];
    end

    assign write_cycle = phase[0];
    assign wr_go       = wr_go_q;
    assign wr_addr     = wr_addr_q;
  end else begin : g_write_even
    assign write_cycle = !phase[0];
    assign wr_go       = store;
    assign wr_addr     = wr_ptr[7:0];
  end

  assign ram_ce   = wr_go || rd_en;
  assign ram_addr = write_cycle ? wr_addr : rd_addr;

  bcm_sram_256x128 u_ram_lo (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (wr_go),
    .addr  (ram_addr),
    .wdata (x_data[127:0]),
    .rdata (rd_data[127:0])
  );

  bcm_sram_256x128 u_ram_hi (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (wr_go),
    .addr  (ram_addr),
    .wdata (x_data[255:128]),
    .rdata (rd_data[255:128])
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(rd_en && write_cycle));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(rd_en && rd_addr != free_ptr[7:0]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(first && in_frame));

endmodule
