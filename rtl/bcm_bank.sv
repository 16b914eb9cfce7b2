// ============================================================================
// bcm_bank.sv : connection table bank, two SRAMs
// ============================================================================

module bcm_bank
  import bcm_pkg::*;
#(
  parameter int TAG_W = 3
) (
  input  logic                 clk_i,
  input  logic                 rst_i,
  input  logic                 scan_en_i,

  output logic                 req_ready_o,
  input  logic                 req_valid_i,
  input  logic [TBL_REQ_W-1:0] req_data_i,
  input  logic [TAG_W-1:0]     req_tag_i,

  output logic                 rsp_valid_o,
  output logic [TBL_RSP_W-1:0] rsp_data_o,
  output logic [TAG_W-1:0]     rsp_tag_o,

  output logic                 clear_busy_o,
  output logic                 served_o,
  output logic                 replaced_o
);

  // --------------------------------------------------------------------------
  // Entry layout
  // --------------------------------------------------------------------------

  localparam int ENTRY_W    = 197;
  localparam int SIG_LSB    = 1;
  localparam int NEXT0_LSB  = 33;
  localparam int DEP0_BIT   = 65;
  localparam int SEEN0_BIT  = 66;
  localparam int ACK0_LSB   = 67;
  localparam int NEXT1_LSB  = 99;
  localparam int DEP1_BIT   = 131;
  localparam int SEEN1_BIT  = 132;
  localparam int ACK1_LSB   = 133;
  localparam int TIME_LSB   = 165;
  localparam int ROW_W      = 256;
  localparam int INDEX_W    = 9;

  // --------------------------------------------------------------------------
  // Slot phase and table clear
  // --------------------------------------------------------------------------

  // Reads and writes alternate on the SRAMs. A request is accepted at the end
  // of a write cycle, read on the next edge, and its update is written on the
  // edge after the following read, so the loop from read data to the write
  // data register always has exactly one cycle.
  logic       write_cycle_q;
  logic       clear_done_q;
  logic [7:0] clear_row_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      write_cycle_q <= 1'b0;
    end else begin
      write_cycle_q <= !write_cycle_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      clear_done_q <= 1'b0;
      clear_row_q  <= '0;
    end else if (!clear_done_q) begin
      clear_done_q <= (clear_row_q == 8'hFF);
      clear_row_q  <= clear_row_q + 8'd1;
    end
  end

  assign clear_busy_o = !clear_done_q;
  assign req_ready_o  = write_cycle_q && clear_done_q;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic                 req_valid_q;
  logic [TBL_REQ_W-1:0] req_q;
  logic [TAG_W-1:0]     tag_q;
  logic                 req_load;
  logic                 req_clk;

  assign req_load = req_ready_o && req_valid_i;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      req_valid_q <= 1'b0;
    end else if (write_cycle_q) begin
      req_valid_q <= req_load;
    end
  end

  bcm_clk_gate u_req_gate (
    .clk_i     (clk_i),
    .en_i      (req_load),
    .test_en_i (scan_en_i),
    .clk_o     (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_q <= req_data_i;
    tag_q <= req_tag_i;
  end

  logic               req_kind;
  logic               req_syn;
  logic               req_ack_flag;
  logic               req_dir;
  logic [INDEX_W-1:0] req_index;
  logic [31:0]        req_sig;
  logic [31:0]        req_value;
  logic [31:0]        req_time;

  assign req_kind     = req_q[REQ_KIND_BIT];
  assign req_syn      = req_q[REQ_SYN_BIT];
  assign req_ack_flag = req_q[REQ_ACKF_BIT];
  assign req_dir      = req_q[REQ_DIR_BIT];
  assign req_index    = req_q[REQ_INDEX_LSB +: INDEX_W];
  assign req_sig      = req_q[REQ_SIG_LSB +: 32];
  assign req_value    = req_q[REQ_VALUE_LSB +: 32];
  assign req_time     = req_q[REQ_TIME_LSB +: 32];

  // --------------------------------------------------------------------------
  // Write data register
  // --------------------------------------------------------------------------

  logic                 write_valid_q;
  logic [INDEX_W-1:0]   write_index_q;
  logic [ENTRY_W-1:1]   write_data_q;
  logic [ENTRY_W-1:1]   update;
  logic                 write_load;
  logic                 write_clk;

  assign write_load = write_cycle_q && req_valid_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      write_valid_q <= 1'b0;
    end else if (write_cycle_q) begin
      write_valid_q <= req_valid_q;
    end
  end

  bcm_clk_gate u_write_gate (
    .clk_i     (clk_i),
    .en_i      (write_load),
    .test_en_i (scan_en_i),
    .clk_o     (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q  <= update;
    write_index_q <= req_index;
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------

  logic [1:0]         ram_ce;
  logic               ram_we;
  logic [7:0]         ram_addr;
  logic [ROW_W-1:0]   ram_wdata;
  logic [ROW_W-1:0]   ram_rdata [2];
  logic [INDEX_W-1:0] ram_index;
  logic               ram_access;

  assign ram_index  = write_cycle_q ? write_index_q : req_index;
  assign ram_access = write_cycle_q ? write_valid_q : req_valid_q;

  assign ram_ce[0] = !clear_done_q || (ram_access && !ram_index[8]);
  assign ram_ce[1] = !clear_done_q || (ram_access && ram_index[8]);
  assign ram_we    = !clear_done_q || write_cycle_q;
  assign ram_addr  = clear_done_q ? ram_index[7:0] : clear_row_q;

  // Every update writes a valid entry, so the valid bit is taken from
  // clear_done_q and the clear writes invalid rows.
  assign ram_wdata = {{(ROW_W - ENTRY_W){1'b0}}, write_data_q, clear_done_q};

  for (genvar r = 0; r < 2; r++) begin : g_ram
    bcm_sram_256x256 u_ram (
      .clk   (clk_i),
      .ce    (ram_ce[r]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[r])
    );
  end

  // --------------------------------------------------------------------------
  // Forwarding select
  // --------------------------------------------------------------------------

  // Precomputed in the read cycle from registers only. The pending write is
  // the update of the previous request, which lands one edge after this read.
  // The next fields feed the compares and get their own copies of the
  // select, one per direction, so the select fanout stays off the longest
  // path of the loop.
  localparam int SEL_WRITE = 0;
  localparam int SEL_RAM0  = 1;
  localparam int SEL_RAM1  = 2;

  logic [2:0] sel_q;
  logic [2:0] sel_next_q [2];
  logic [2:0] sel;
  logic       forward;

  assign forward         = write_valid_q && (write_index_q == req_index);
  assign sel[SEL_WRITE]  = forward;
  assign sel[SEL_RAM0]   = !forward && !req_index[8];
  assign sel[SEL_RAM1]   = !forward && req_index[8];

  always_ff @(posedge clk_i) begin
    if (!write_cycle_q) begin
      sel_q         <= sel;
      sel_next_q[0] <= sel;
      sel_next_q[1] <= sel;
    end
  end

  // --------------------------------------------------------------------------
  // Entry lookup
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0] forwarded;
  logic [ENTRY_W-1:0] entry;
  logic [31:0]        entry_next [2];
  logic               current;

  assign forwarded = {write_data_q, 1'b1};

  always_comb begin
    entry = ({ENTRY_W{sel_q[SEL_WRITE]}} & forwarded)
          | ({ENTRY_W{sel_q[SEL_RAM0]}}  & ram_rdata[0][ENTRY_W-1:0])
          | ({ENTRY_W{sel_q[SEL_RAM1]}}  & ram_rdata[1][ENTRY_W-1:0]);

    entry_next[0] = ({32{sel_next_q[0][SEL_WRITE]}} & forwarded[NEXT0_LSB +: 32])
                  | ({32{sel_next_q[0][SEL_RAM0]}}  & ram_rdata[0][NEXT0_LSB +: 32])
                  | ({32{sel_next_q[0][SEL_RAM1]}}  & ram_rdata[1][NEXT0_LSB +: 32]);

    entry_next[1] = ({32{sel_next_q[1][SEL_WRITE]}} & forwarded[NEXT1_LSB +: 32])
                  | ({32{sel_next_q[1][SEL_RAM0]}}  & ram_rdata[0][NEXT1_LSB +: 32])
                  | ({32{sel_next_q[1][SEL_RAM1]}}  & ram_rdata[1][NEXT1_LSB +: 32]);

    current = entry[0] && (entry[SIG_LSB +: 32] == req_sig);
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  // A missing or foreign entry is replaced by an empty one, so every field
  // that is kept is masked with current.
  logic [31:0] keep_next [2];
  logic [31:0] keep_ack  [2];
  logic        keep_dep  [2];
  logic        keep_seen [2];
  logic [31:0] diff      [2];
  logic        ahead     [2];
  logic [31:0] new_next  [2];
  logic [31:0] new_ack   [2];
  logic        new_dep   [2];
  logic        new_seen  [2];
  logic        grant;
  logic        keep_flag [2];

  always_comb begin
    keep_next[0] = current ? entry_next[0] : 32'd0;
    keep_next[1] = current ? entry_next[1] : 32'd0;
    keep_ack[0]  = current ? entry[ACK0_LSB +: 32] : 32'd0;
    keep_ack[1]  = current ? entry[ACK1_LSB +: 32] : 32'd0;
    keep_dep[0]  = current && entry[DEP0_BIT];
    keep_dep[1]  = current && entry[DEP1_BIT];
    keep_seen[0] = current && entry[SEEN0_BIT];
    keep_seen[1] = current && entry[SEEN1_BIT];
  end

  // One wraparound compare per direction: next_x - value, read as signed.
  always_comb begin
    diff[0]  = entry_next[0] - req_value;
    diff[1]  = entry_next[1] - req_value;
    ahead[0] = !diff[0][31];
    ahead[1] = !diff[1][31];
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      new_next[x] = keep_next[x];
      new_ack[x]  = keep_ack[x];
      new_dep[x]  = keep_dep[x];
      new_seen[x] = keep_seen[x];

      if (req_dir == x[0]) begin
        new_seen[x] = 1'b1;

        if (req_kind == KIND_DEPART) begin
          new_dep[x] = 1'b1;
          if (req_syn || !keep_dep[x] || !ahead[x]) begin
            new_next[x] = req_value;
          end
        end else begin
          if (req_ack_flag) begin
            new_ack[x] = req_value;
          end
        end
      end
    end
  end

  // A SYN-ACK acknowledges exactly the opposite SYN, so it needs equality.
  logic same [2];

  always_comb begin
    same[0] = (entry_next[0] == req_value);
    same[1] = (entry_next[1] == req_value);
  end

  always_comb begin
    if (req_kind == KIND_DEPART || !req_ack_flag) begin
      grant = 1'b1;
    end else if (req_syn) begin
      grant = req_dir ? (keep_dep[0] && same[0]) : (keep_dep[1] && same[1]);
    end else if (req_dir) begin
      grant = keep_dep[0] && ahead[0];
    end else begin
      grant = keep_dep[1] && ahead[1];
    end
  end

  // A check with SYN opens the connection anew, so neither direction's next
  // sequence is trusted until it departs again. Clearing only the own
  // direction let a SYN-ACK that reached the bank before its SYN be granted
  // on the old connection's next sequence. A SYN-ACK answered grant has
  // matched the departed SYN exactly, so it keeps the opposite flag, and a
  // server that speaks first is not held behind the client's pure ACK.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      keep_flag[x] = !(req_kind == KIND_CHECK && req_syn)
                     || (req_dir != x[0] && req_ack_flag && grant);
    end
  end

  always_comb begin
    update                       = '0;
    update[SIG_LSB +: 32]        = req_sig;
    update[NEXT0_LSB +: 32]      = new_next[0];
    update[DEP0_BIT]             = new_dep[0] && keep_flag[0];
    update[SEEN0_BIT]            = new_seen[0];
    update[ACK0_LSB +: 32]       = new_ack[0];
    update[NEXT1_LSB +: 32]      = new_next[1];
    update[DEP1_BIT]             = new_dep[1] && keep_flag[1];
    update[SEEN1_BIT]            = new_seen[1];
    update[ACK1_LSB +: 32]       = new_ack[1];
    update[TIME_LSB +: 32]       = req_time;
  end

  // --------------------------------------------------------------------------
  // Response and events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      rsp_valid_o <= 1'b0;
      replaced_o  <= 1'b0;
    end else begin
      rsp_valid_o <= write_load;
      replaced_o  <= write_load && !current;
    end
  end

  always_ff @(posedge clk_i) begin
    rsp_data_o <= {req_kind, grant};
    rsp_tag_o  <= tag_q;
  end

  assign served_o = rsp_valid_o;

endmodule
