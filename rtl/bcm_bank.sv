// ============================================================================
// bcm_bank.sv : connection table bank, two SRAMs
// ============================================================================

module bcm_bank
  import bcm_pkg::*;
#(
  parameter int TAG_W     = 3,
  parameter int DEP_SLOTS = 8
) (
  input  logic                 clk_i,
  input  logic                 rst_i,
  input  logic                 scan_en_i,

  output logic                 req_ready_o,
  input  logic                 req_valid_i,
  input  logic [TBL_REQ_W-1:0] req_data_i,
  input  logic [TAG_W-1:0]     req_tag_i,

  output logic                 dep_ready_o,
  input  logic                 dep_valid_i,
  input  logic [TBL_REQ_W-1:0] dep_data_i,
  input  logic [TAG_W-1:0]     dep_tag_i,

  output logic                 rsp_valid_o,
  output logic [TBL_RSP_W-1:0] rsp_data_o,
  output logic [TAG_W-1:0]     rsp_tag_o,

  output logic                 dep_rsp_valid_o,
  output logic [TAG_W-1:0]     dep_rsp_tag_o,

  output logic                 clear_busy_o,
  output logic [1:0]           served_o,
  output logic [1:0]           replaced_o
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
  localparam int SLOT_W     = $clog2(DEP_SLOTS);

  // The checks start once a reset has been held for eight cycles, because
  // the state before it is arbitrary. The flag loads nothing, so synthesis
  // removes it.
  logic [3:0] reset_run  = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk_i) begin
    reset_run <= rst_i ? reset_run + 4'(reset_run != 4'd15) : 4'd0;
    if (rst_i && reset_run >= 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  function automatic logic later_or_equal(logic [31:0] a, logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    return !diff[31];
  endfunction

  // --------------------------------------------------------------------------
  // Slot phase and table clear
  // --------------------------------------------------------------------------

  // Reads and writes alternate on the SRAMs. A request is accepted at the end
  // of a write cycle, read on the next edge, and its update is written on the
  // edge after the following read, so the loop from read data to the write
  // data register always has exactly one cycle. Departures also enter the
  // departure buffer through a port of their own, on any edge.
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

  // Departure buffer occupancy. The crossbar registers a departure before it
  // arrives, and it is accepted unconditionally, so the port is ready while
  // the entries in use, the departure being inserted, the one arriving and
  // the one the crossbar may take now leave room. Each counts as a slot of
  // its own, and entries freed now only later.
  logic [DEP_SLOTS-1:0] buf_valid_q;
  logic                 dep_valid_q;
  logic                 dep_load;
  logic [SLOT_W+1:0]    buf_used;

  always_comb begin
    buf_used = (SLOT_W+2)'(dep_valid_q) + (SLOT_W+2)'(dep_valid_i);
    for (int k = 0; k < DEP_SLOTS; k++) begin
      buf_used = buf_used + (SLOT_W+2)'(buf_valid_q[k]);
    end
  end

  assign clear_busy_o = !clear_done_q;
  assign req_ready_o  = write_cycle_q && clear_done_q;
  assign dep_ready_o  = clear_done_q && (buf_used < (SLOT_W+2)'(DEP_SLOTS));

  // --------------------------------------------------------------------------
  // Departure buffer storage
  // --------------------------------------------------------------------------

  logic [INDEX_W-1:0] buf_index     [DEP_SLOTS];
  logic [31:0]        buf_sig       [DEP_SLOTS];
  logic [31:0]        buf_first_sig [DEP_SLOTS];
  logic [31:0]        buf_time      [DEP_SLOTS];
  logic [31:0]        buf_value     [DEP_SLOTS][2];
  logic               buf_syn       [DEP_SLOTS][2];
  logic [1:0]         buf_has_q     [DEP_SLOTS];
  logic               buf_changed_q [DEP_SLOTS];

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic                 req_valid_q;
  logic                 flush_q;
  logic [TBL_REQ_W-1:0] req_q;
  logic [TAG_W-1:0]     tag_q;
  logic                 req_load;
  logic                 flush_load;
  logic                 req_clk;
  logic [SLOT_W-1:0]    flush_slot;

  assign req_load = req_ready_o && req_valid_i;

  // An RMW slot with no request writes one buffered entry back.
  always_comb begin
    flush_slot = '0;
    for (int k = DEP_SLOTS - 1; k >= 0; k--) begin
      if (buf_valid_q[k]) begin
        flush_slot = SLOT_W'(k);
      end
    end
  end

  assign flush_load = req_ready_o && !req_valid_i && (|buf_valid_q);

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      req_valid_q <= 1'b0;
      flush_q     <= 1'b0;
    end else if (write_cycle_q) begin
      req_valid_q <= req_load || flush_load;
      flush_q     <= flush_load;
    end
  end

  bcm_clk_gate u_req_gate (
    .clk_i     (clk_i),
    .en_i      (req_load || flush_load),
    .test_en_i (scan_en_i),
    .clk_o     (req_clk)
  );

  always_ff @(posedge req_clk) begin
    if (req_load) begin
      req_q <= req_data_i;
    end else begin
      req_q                            <= '0;
      req_q[REQ_INDEX_LSB +: INDEX_W]  <= buf_index[flush_slot];
    end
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
  // Departure input register
  // --------------------------------------------------------------------------

  logic                 dep_clk;
  logic [TBL_REQ_W-1:0] dep_q;
  logic [TAG_W-1:0]     dep_tag_q;

  assign dep_load = dep_valid_i;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      dep_valid_q <= 1'b0;
    end else begin
      dep_valid_q <= dep_load;
    end
  end

  bcm_clk_gate u_dep_gate (
    .clk_i     (clk_i),
    .en_i      (dep_load),
    .test_en_i (scan_en_i),
    .clk_o     (dep_clk)
  );

  always_ff @(posedge dep_clk) begin
    dep_q     <= dep_data_i;
    dep_tag_q <= dep_tag_i;
  end


  logic               dep_syn;
  logic               dep_dir;
  logic [INDEX_W-1:0] dep_index;
  logic [31:0]        dep_sig;
  logic [31:0]        dep_value;
  logic [31:0]        dep_time;

  assign dep_syn   = dep_q[REQ_SYN_BIT];
  assign dep_dir   = dep_q[REQ_DIR_BIT];
  assign dep_index = dep_q[REQ_INDEX_LSB +: INDEX_W];
  assign dep_sig   = dep_q[REQ_SIG_LSB +: 32];
  assign dep_value = dep_q[REQ_VALUE_LSB +: 32];
  assign dep_time  = dep_q[REQ_TIME_LSB +: 32];

  // --------------------------------------------------------------------------
  // Buffer insertion, in the cycle after the acceptance
  // --------------------------------------------------------------------------

  // A departure of an index already buffered joins that entry. With the
  // same signature the two departures of one direction compose into one,
  // which is exact while they lie within half the sequence space. A foreign
  // signature would have replaced the entry, so the entry restarts with the
  // new departure and counts the replacement now. A departure accepted on
  // the edge of an RMW acceptance comes after that request, so it does not
  // join the entry that the request takes out in the same cycle.
  logic [DEP_SLOTS-1:0] look_hit;
  logic                 look_take;
  logic [DEP_SLOTS-1:0] taken;
  logic [DEP_SLOTS-1:0] ins_hit;
  logic [DEP_SLOTS-1:0] ins_free;
  logic [DEP_SLOTS-1:0] ins_sel;
  logic                 ins_any;
  logic [DEP_SLOTS-1:0] same_sig;
  logic                 ins_same;
  logic                 ins_write;

  always_comb begin
    ins_hit  = '0;
    ins_free = '0;
    for (int k = 0; k < DEP_SLOTS; k++) begin
      ins_hit[k] = buf_valid_q[k] && !taken[k] && (buf_index[k] == dep_index);
    end
    for (int k = DEP_SLOTS - 1; k >= 0; k--) begin
      if (!buf_valid_q[k] || taken[k]) begin
        ins_free    = '0;
        ins_free[k] = 1'b1;
      end
    end
  end

  assign ins_any   = |ins_hit;
  assign ins_sel   = ins_any ? ins_hit : ins_free;
  assign ins_write = dep_valid_q;

  // Each slot compares on its own, so no compare waits for a select.
  always_comb begin
    for (int k = 0; k < DEP_SLOTS; k++) begin
      same_sig[k] = buf_sig[k] == dep_sig;
    end
  end

  assign ins_same = |(ins_hit & same_sig);

  // --------------------------------------------------------------------------
  // Buffer lookup, in the read cycle after an RMW acceptance
  // --------------------------------------------------------------------------

  logic                 look_any;
  logic [31:0]          look_sig;
  logic [31:0]          look_first_sig;
  logic [31:0]          look_time;
  logic [31:0]          look_value [2];
  logic                 look_syn   [2];
  logic [1:0]           look_has;
  logic                 look_changed;

  assign look_take = req_valid_q && !write_cycle_q;

  always_comb begin
    for (int k = 0; k < DEP_SLOTS; k++) begin
      look_hit[k] = buf_valid_q[k] && (buf_index[k] == req_index);
    end
  end

  assign taken = look_take ? look_hit : '0;

  assign look_any = |look_hit;

  always_comb begin
    look_sig       = '0;
    look_first_sig = '0;
    look_time      = '0;
    look_has       = '0;
    look_changed   = 1'b0;
    for (int x = 0; x < 2; x++) begin
      look_value[x] = '0;
      look_syn[x]   = 1'b0;
    end
    for (int k = 0; k < DEP_SLOTS; k++) begin
      if (look_hit[k]) begin
        look_sig       = buf_sig[k];
        look_first_sig = buf_first_sig[k];
        look_time      = buf_time[k];
        look_has       = buf_has_q[k];
        look_changed   = buf_changed_q[k];
        for (int x = 0; x < 2; x++) begin
          look_value[x] = buf_value[k][x];
          look_syn[x]   = buf_syn[k][x];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer slots
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < DEP_SLOTS; k++) begin : g_slot
    logic               new_entry;
    logic               restart;
    logic               valid_q;
    logic [1:0]         has_q;
    logic               changed_q;
    logic               key_clk;
    logic               sig_clk;
    logic               time_clk;
    logic [INDEX_W-1:0] index_q;
    logic [31:0]        first_sig_q;
    logic [31:0]        sig_q;
    logic [31:0]        time_q;

    assign new_entry = ins_write && ins_sel[k] && !ins_any;
    assign restart   = ins_write && ins_hit[k] && !same_sig[k];

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        valid_q   <= 1'b0;
        has_q     <= '0;
        changed_q <= 1'b0;
      end else if (ins_write && ins_sel[k]) begin
        valid_q   <= 1'b1;
        has_q     <= dep_dir ? {1'b1, has_q[0] && ins_hit[k] && same_sig[k]}
                             : {has_q[1] && ins_hit[k] && same_sig[k], 1'b1};
        changed_q <= (changed_q && ins_any) || restart;
      end else if (look_take && look_hit[k]) begin
        valid_q <= 1'b0;
        has_q   <= '0;
      end
    end

    bcm_clk_gate u_key_gate (
      .clk_i     (clk_i),
      .en_i      (new_entry),
      .test_en_i (scan_en_i),
      .clk_o     (key_clk)
    );

    always_ff @(posedge key_clk) begin
      index_q     <= dep_index;
      first_sig_q <= dep_sig;
    end

    bcm_clk_gate u_sig_gate (
      .clk_i     (clk_i),
      .en_i      (new_entry || restart),
      .test_en_i (scan_en_i),
      .clk_o     (sig_clk)
    );

    always_ff @(posedge sig_clk) begin
      sig_q <= dep_sig;
    end

    bcm_clk_gate u_time_gate (
      .clk_i     (clk_i),
      .en_i      (ins_write && ins_sel[k]),
      .test_en_i (scan_en_i),
      .clk_o     (time_clk)
    );

    always_ff @(posedge time_clk) begin
      time_q <= dep_time;
    end

    assign buf_valid_q[k]   = valid_q;
    assign buf_has_q[k]     = has_q;
    assign buf_changed_q[k] = changed_q;
    assign buf_index[k]     = index_q;
    assign buf_first_sig[k] = first_sig_q;
    assign buf_sig[k]       = sig_q;
    assign buf_time[k]      = time_q;

    for (genvar x = 0; x < 2; x++) begin : g_dir
      logic        write;
      logic        joined;
      logic        keep;
      logic        value_clk;
      logic [31:0] value_q;
      logic        syn_q;

      // Two departures of one direction compose into the later value, which
      // the slot keeps when the new one is earlier, and SYN from either.
      assign write  = ins_write && ins_sel[k] && dep_dir == 1'(x);
      assign joined = ins_hit[k] && same_sig[k] && has_q[x];
      assign keep   = joined && !dep_syn && !later_or_equal(dep_value, value_q);

      bcm_clk_gate u_value_gate (
        .clk_i     (clk_i),
        .en_i      (write && !keep),
        .test_en_i (scan_en_i),
        .clk_o     (value_clk)
      );

      always_ff @(posedge value_clk) begin
        value_q <= dep_value;
      end

      always_ff @(posedge clk_i) begin
        if (write) begin
          syn_q <= dep_syn || (joined && syn_q);
        end
      end

      assign buf_value[k][x] = value_q;
      assign buf_syn[k][x]   = syn_q;
    end
  end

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
  // Forwarding select and buffered entry
  // --------------------------------------------------------------------------

  // Precomputed in the read cycle from registers only. The pending write is
  // the update of the previous request, which lands one edge after this read.
  // The next fields feed the compares and get their own copies of the
  // select, one per direction, so the select fanout stays off the longest
  // path of the loop. The buffered entry of the same index is taken out of
  // the buffer on the same edge, with its compares against the request
  // registered, so that the loop's compares of the read data stay apart.
  localparam int SEL_WRITE = 0;
  localparam int SEL_RAM0  = 1;
  localparam int SEL_RAM1  = 2;

  logic [2:0]  sel_q;
  logic [2:0]  sel_next_q [2];
  logic [2:0]  sel;
  logic        forward;
  logic        held_q;
  logic        held_changed_q;
  logic [1:0]  held_has_q;
  logic        held_syn_q   [2];
  logic [31:0] held_value_q [2];
  logic        held_ahead_q [2];
  logic        held_same_q  [2];
  logic [31:0] held_sig_q;
  logic [31:0] held_time_q;
  logic [31:0] compare_sig_q;

  assign forward         = write_valid_q && (write_index_q == req_index);
  assign sel[SEL_WRITE]  = forward;
  assign sel[SEL_RAM0]   = !forward && !req_index[8];
  assign sel[SEL_RAM1]   = !forward && req_index[8];

  always_ff @(posedge clk_i) begin
    if (!write_cycle_q) begin
      sel_q          <= sel;
      sel_next_q[0]  <= sel;
      sel_next_q[1]  <= sel;
      held_q         <= look_any;
      held_changed_q <= look_changed;
      held_has_q     <= look_any ? look_has : 2'b00;
      held_sig_q     <= look_sig;
      held_time_q    <= look_time;
      compare_sig_q  <= look_any ? look_first_sig : req_sig;
      for (int x = 0; x < 2; x++) begin
        held_syn_q[x]   <= look_syn[x];
        held_value_q[x] <= look_value[x];
        held_ahead_q[x] <= later_or_equal(look_value[x], req_value);
        held_same_q[x]  <= look_value[x] == req_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry lookup
  // --------------------------------------------------------------------------

  logic [ENTRY_W-1:0] forwarded;
  logic [ENTRY_W-1:0] entry;
  logic [31:0]        entry_next [2];
  logic               current;
  logic               held_match;

  // A compare between registers, ready long before the SRAM data
  assign held_match = held_sig_q == req_sig;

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

    // With a buffered entry the compare is against its first signature,
    // which decides whether its first departure found the entry current.
    current = entry[0] && (entry[SIG_LSB +: 32] == compare_sig_q);
  end

  // --------------------------------------------------------------------------
  // Buffered departures
  // --------------------------------------------------------------------------

  // The buffered departures apply first, in acceptance order, then the
  // request. A signature change while buffered means they start from an
  // empty entry. The request's compares take the buffered value where a
  // buffered departure wrote next, precomputed so the loop gains one select.
  logic        base_keep;
  logic        pre_keep;
  logic [31:0] pre_next  [2];
  logic [31:0] pre_ack   [2];
  logic        pre_dep   [2];
  logic        pre_seen  [2];
  logic        pre_ahead [2];
  logic        pre_same  [2];
  logic        take_held [2];

  assign base_keep = current && !(held_q && held_changed_q);
  assign pre_keep  = !held_q || flush_q || held_match;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      logic base_dep;
      logic base_seen;
      base_dep     = base_keep && (x == 0 ? entry[DEP0_BIT] : entry[DEP1_BIT]);
      base_seen    = base_keep && (x == 0 ? entry[SEEN0_BIT] : entry[SEEN1_BIT]);
      take_held[x] = held_has_q[x]
                     && (held_syn_q[x] || !base_dep || !later_or_equal(entry_next[x], held_value_q[x]));

      pre_dep[x]   = pre_keep && (base_dep || held_has_q[x]);
      pre_seen[x]  = pre_keep && (base_seen || held_has_q[x]);
      pre_ack[x]   = (pre_keep && base_keep) ? (x == 0 ? entry[ACK0_LSB +: 32] : entry[ACK1_LSB +: 32]) : 32'd0;
      pre_next[x]  = !pre_keep ? 32'd0 : (take_held[x] ? held_value_q[x] : (base_keep ? entry_next[x] : 32'd0));
      pre_ahead[x] = take_held[x] ? held_ahead_q[x] : later_or_equal(entry_next[x], req_value);
      pre_same[x]  = take_held[x] ? held_same_q[x] : (entry_next[x] == req_value);
    end
  end

  // --------------------------------------------------------------------------
  // Update
  // --------------------------------------------------------------------------

  logic [31:0] new_next  [2];
  logic [31:0] new_ack   [2];
  logic        new_dep   [2];
  logic        new_seen  [2];
  logic        grant;
  logic        keep_flag [2];
  logic        is_depart;
  logic        is_check;

  assign is_depart = !flush_q && req_kind == KIND_DEPART;
  assign is_check  = !flush_q && req_kind == KIND_CHECK;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      new_next[x] = pre_next[x];
      new_ack[x]  = pre_ack[x];
      new_dep[x]  = pre_dep[x];
      new_seen[x] = pre_seen[x];

      if (!flush_q && req_dir == x[0]) begin
        new_seen[x] = 1'b1;

        if (req_kind == KIND_DEPART) begin
          new_dep[x] = 1'b1;
          if (req_syn || !pre_dep[x] || !pre_ahead[x]) begin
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
  always_comb begin
    if (!is_check || !req_ack_flag) begin
      grant = 1'b1;
    end else if (req_syn) begin
      grant = req_dir ? (pre_dep[0] && pre_same[0]) : (pre_dep[1] && pre_same[1]);
    end else if (req_dir) begin
      grant = pre_dep[0] && pre_ahead[0];
    end else begin
      grant = pre_dep[1] && pre_ahead[1];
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
      keep_flag[x] = !(is_check && req_syn)
                     || (req_dir != x[0] && req_ack_flag && grant);
    end
  end

  always_comb begin
    update                       = '0;
    update[SIG_LSB +: 32]        = flush_q ? held_sig_q : req_sig;
    update[NEXT0_LSB +: 32]      = new_next[0];
    update[DEP0_BIT]             = new_dep[0] && keep_flag[0];
    update[SEEN0_BIT]            = new_seen[0];
    update[ACK0_LSB +: 32]       = new_ack[0];
    update[NEXT1_LSB +: 32]      = new_next[1];
    update[DEP1_BIT]             = new_dep[1] && keep_flag[1];
    update[SEEN1_BIT]            = new_seen[1];
    update[ACK1_LSB +: 32]       = new_ack[1];
    update[TIME_LSB +: 32]       = flush_q ? held_time_q : req_time;
  end

  // --------------------------------------------------------------------------
  // Response and events
  // --------------------------------------------------------------------------

  // An RMW answers with its update and a buffered departure on its own port,
  // both two edges after acceptance.
  logic [1:0] replaced_rmw;
  logic       replaced_ins;

  assign replaced_rmw = 2'(write_load && held_q && !current)
                      + 2'(write_load && !flush_q && !(held_q ? held_match : current));
  assign replaced_ins = ins_write && ins_any && !ins_same;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      rsp_valid_o <= 1'b0;
      replaced_o  <= '0;
    end else begin
      rsp_valid_o <= write_load && !flush_q;
      replaced_o  <= replaced_rmw + 2'(replaced_ins);
    end
  end

  always_ff @(posedge clk_i) begin
    rsp_data_o <= {req_kind, grant};
    rsp_tag_o  <= tag_q;
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      dep_rsp_valid_o <= 1'b0;
    end else begin
      dep_rsp_valid_o <= dep_valid_q;
    end
  end

  always_ff @(posedge clk_i) begin
    dep_rsp_tag_o <= dep_tag_q;
  end

  assign served_o = 2'(rsp_valid_o) + 2'(dep_rsp_valid_o);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic dup_index;

  always_comb begin
    dup_index = 1'b0;
    for (int k = 0; k < DEP_SLOTS; k++) begin
      for (int j = k + 1; j < DEP_SLOTS; j++) begin
        dup_index = dup_index || (buf_valid_q[k] && buf_valid_q[j] && buf_index[k] == buf_index[j]);
      end
    end
  end

  assert property (@(posedge clk_i) disable iff (rst_i !== 1'b0 || !reset_seen) !dup_index);
  assert property (@(posedge clk_i) disable iff (rst_i !== 1'b0 || !reset_seen) !(dep_load && dep_data_i[REQ_KIND_BIT] != KIND_DEPART));
  assert property (@(posedge clk_i) disable iff (rst_i !== 1'b0 || !reset_seen) !(ins_write && !ins_any && ins_free == '0));

endmodule
