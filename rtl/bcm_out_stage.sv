// ============================================================================
// bcm_out_stage.sv : merged output with a two-beat skid buffer
// ============================================================================

module bcm_out_stage
  import bcm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // read issue of this cycle, and its beat one cycle later
  input  logic                   issue,
  input  logic                   beat_valid,
  input  logic                   beat_tid,
  input  logic                   beat_last,
  input  logic [4:0]             beat_bytes,
  input  logic [TS_W-1:0]        beat_ts,
  input  logic [BEAT_DATA_W-1:0] rdata_c,
  input  logic [BEAT_DATA_W-1:0] rdata_s,

  output logic                   up_ready,
  output logic                   idle,
  output logic [1:0]             east_done,
  output logic                   ev_seg,

  output logic                   out_tvalid,
  input  logic                   out_tready,
  output logic [BEAT_DATA_W-1:0] out_tdata,
  output logic [BEAT_KEEP_W-1:0] out_tkeep,
  output logic                   out_tlast,
  output logic                   out_tid,
  output logic [TS_W-1:0]        out_tuser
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

  localparam int ENTRY_W = BEAT_DATA_W + TS_W + 5 + 2;

  // --------------------------------------------------------------------------
  // Incoming beat
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0] in_entry;

  assign in_entry = {beat_tid ? rdata_s : rdata_c, beat_ts, beat_bytes, beat_last, beat_tid};

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  // The incoming beat is written to the entry under the write pointer even
  // when it goes straight to the output register. The entry is free then, and
  // the gate enables stay clear of out_tready.
  logic [ENTRY_W-1:0] entry [2];
  logic               wr_sel;
  logic               rd_sel;
  logic [1:0]         count;
  logic               load;
  logic               pop;
  logic               push;
  logic               accept;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    bcm_clk_gate u_entry_gate (
      .clk_i     (clk),
      .en_i      (beat_valid && wr_sel == 1'(i)),
      .test_en_i (scan_en),
      .clk_o     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_entry;
    end

    assign entry[i] = entry_q;
  end

  // A single OR of out_tready drives the load enable of the output register
  assign load   = out_tready || !out_tvalid;
  assign accept = out_tvalid && out_tready;
  assign pop    = load && (count != 2'd0);
  assign push   = beat_valid && !(load && (count == 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_sel <= 1'b0;
      rd_sel <= 1'b0;
      count  <= '0;
    end else begin
      wr_sel <= wr_sel ^ push;
      rd_sel <= rd_sel ^ pop;
      count  <= count + 2'(push) - 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The next beat is kept as a net of its own, so that out_tready meets only
  // the load mux and is not folded into the skid select.
  (* keep *) logic [ENTRY_W-1:0]     next_entry;
  (* keep *) logic [BEAT_KEEP_W-1:0] next_keep;

  assign next_entry = (count != 2'd0) ? entry[rd_sel] : in_entry;

  always_comb begin
    for (int i = 0; i < BEAT_KEEP_W; i++) begin
      next_keep[i] = !next_entry[1] || (5'(i) <= next_entry[6:2]);
    end
  end

  // tlast and tid steer the engines, so they stay known whenever tvalid is
  // low: they take the entry only with a beat behind it
  logic next_valid;

  assign next_valid = (count != 2'd0) || beat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      out_tlast  <= 1'b0;
      out_tid    <= 1'b0;
    end else if (load) begin
      out_tvalid <= next_valid;
      out_tlast  <= next_valid && next_entry[1];
      out_tid    <= next_valid && next_entry[0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_tdata <= next_entry[ENTRY_W-1 -: BEAT_DATA_W];
      out_tuser <= next_entry[7 +: TS_W];
      out_tkeep <= next_keep;
    end
  end

  // --------------------------------------------------------------------------
  // Upstream credit
  // --------------------------------------------------------------------------

  // The output register and the skid entries hold three beats. A read issued
  // now lands one cycle later, so it is counted against them at once.
  logic [2:0] held_next;

  assign held_next = {2'd0, out_tvalid} + {1'd0, count} + {2'd0, beat_valid} + {2'd0, issue}
                     - {2'd0, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      up_ready <= 1'b0;
      idle     <= 1'b1;
    end else begin
      up_ready <= held_next < 3'd3;
      idle     <= (held_next == 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Segment ends at the east edge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      east_done <= '0;
      ev_seg    <= 1'b0;
    end else begin
      east_done[0] <= accept && out_tlast && !out_tid;
      east_done[1] <= accept && out_tlast && out_tid;
      ev_seg       <= accept && out_tlast;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(push && count == 2'd2));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(issue && !up_ready));

endmodule
