// ============================================================================
// bcm_xbar.sv : request crossbar from eight streams to the banks
// ============================================================================

module bcm_xbar
  import bcm_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                                 clk_i,
  input  logic                                 rst_i,
  input  logic                                 scan_en_i,

  input  logic [7:0]                           str_req_valid_i,
  input  logic [7:0][TBL_REQ_W-1:0]            str_req_data_i,
  output logic [7:0]                           str_req_ready_o,
  output logic [7:0]                           str_rsp_valid_o,
  output logic [7:0][TBL_RSP_W-1:0]            str_rsp_data_o,

  input  logic [NUM_BANKS-1:0]                 bank_ready_i,
  input  logic [NUM_BANKS-1:0]                 bank_clear_busy_i,
  output logic [NUM_BANKS-1:0]                 bank_req_valid_o,
  output logic [NUM_BANKS-1:0][TBL_REQ_W-1:0]  bank_req_data_o,
  output logic [NUM_BANKS-1:0][2:0]            bank_req_tag_o,
  input  logic [NUM_BANKS-1:0]                 bank_dep_ready_i,
  output logic [NUM_BANKS-1:0]                 bank_dep_valid_o,
  output logic [NUM_BANKS-1:0][TBL_REQ_W-1:0]  bank_dep_data_o,
  output logic [NUM_BANKS-1:0][2:0]            bank_dep_tag_o,
  input  logic [NUM_BANKS-1:0]                 bank_rsp_valid_i,
  input  logic [NUM_BANKS-1:0][TBL_RSP_W-1:0]  bank_rsp_data_i,
  input  logic [NUM_BANKS-1:0][2:0]            bank_rsp_tag_i,
  input  logic [NUM_BANKS-1:0]                 bank_dep_rsp_valid_i,
  input  logic [NUM_BANKS-1:0][2:0]            bank_dep_rsp_tag_i
);

  // The checks start once a reset has been held for eight cycles, because
  // the state before it is arbitrary: from a random start, the reset
  // pipeline can present a pulse of a few cycles before the real reset
  // arrives. The flag loads nothing, so synthesis removes it.
  logic [3:0] reset_run  = 4'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk_i) begin
    reset_run <= rst_i ? reset_run + 4'(reset_run != 4'd15) : 4'd0;
    if (rst_i && reset_run >= 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int STREAMS = 8;
  localparam int BANK_W  = (NUM_BANKS > 1) ? $clog2(NUM_BANKS) : 1;

  // A lane may send four requests after the ready register at its pins falls.
  // One more is on its way while that register follows the decision made
  // here, and one more is allowed by the decision itself, so ready requires
  // room for six. The other four slots keep a stream at full rate while its
  // head waits for its bank.
  localparam int DEPTH   = 10;
  localparam int ROOM    = 6;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // --------------------------------------------------------------------------
  // Table clear
  // --------------------------------------------------------------------------

  logic table_ready_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      table_ready_q <= 1'b0;
    end else begin
      table_ready_q <= !(|bank_clear_busy_i);
    end
  end

  // --------------------------------------------------------------------------
  // Input queues
  // --------------------------------------------------------------------------

  logic [STREAMS-1:0][TBL_REQ_W-1:0]  head_data;
  logic [STREAMS-1:0][NUM_BANKS-1:0]  head_for;
  logic [STREAMS-1:0]                 head_depart;
  logic [STREAMS-1:0]                 pop;

  for (genvar s = 0; s < STREAMS; s++) begin : g_queue
    logic [DEPTH-1:0]   write_ptr_q;
    logic [DEPTH-1:0]   read_ptr_q;
    logic [COUNT_W-1:0] count_q;
    logic               push;
    logic [NUM_BANKS-1:0] head_for_q;
    logic                 head_depart_q;
    logic [BANK_W-1:0]    next_bank;
    logic                 next_depart;
    logic [BANK_W-1:0]    new_bank;
    logic                 new_valid;

    logic [DEPTH-1:0][TBL_REQ_W-1:0] slot;

    assign push = str_req_valid_i[s];

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        write_ptr_q <= DEPTH'(1);
        read_ptr_q  <= DEPTH'(1);
        count_q     <= '0;
      end else begin
        if (push) begin
          write_ptr_q <= {write_ptr_q[DEPTH-2:0], write_ptr_q[DEPTH-1]};
        end
        if (pop[s]) begin
          read_ptr_q <= {read_ptr_q[DEPTH-2:0], read_ptr_q[DEPTH-1]};
        end
        count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop[s]);
      end
    end

    // The head's kind and the bank it asks for are kept in registers of
    // their own, loaded from the slot behind the head or from the request
    // pushed into an empty queue, so the arbitration starts from flops and
    // not from the fill level and a select.
    always_comb begin
      next_bank   = '0;
      next_depart = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_ptr_q[(i + DEPTH - 1) % DEPTH]) begin
          next_bank   = slot[i][REQ_BANK_LSB +: BANK_W];
          next_depart = slot[i][REQ_KIND_BIT] == KIND_DEPART;
        end
      end
    end

    assign new_valid = pop[s] ? (count_q != COUNT_W'(1) || push) : (count_q != '0 || push);
    assign new_bank  = (pop[s] && count_q != COUNT_W'(1)) ? next_bank : str_req_data_i[s][REQ_BANK_LSB +: BANK_W];

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        head_for_q <= '0;
      end else if (pop[s] || count_q == '0) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          head_for_q[b] <= new_valid && new_bank == BANK_W'(b);
        end
      end
    end

    always_ff @(posedge clk_i) begin
      if (pop[s] && count_q != COUNT_W'(1)) begin
        head_depart_q <= next_depart;
      end else if ((pop[s] || count_q == '0) && push) begin
        head_depart_q <= str_req_data_i[s][REQ_KIND_BIT] == KIND_DEPART;
      end
    end

    // Slots
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic                 slot_clk;
      logic [TBL_REQ_W-1:0] slot_q;

      bcm_clk_gate u_slot_gate (
        .clk_i     (clk_i),
        .en_i      (push && write_ptr_q[i]),
        .test_en_i (scan_en_i),
        .clk_o     (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= str_req_data_i[s];
      end

      assign slot[i] = slot_q;
    end

    // Head
    always_comb begin
      head_data[s] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_data[s] = head_data[s] | ({TBL_REQ_W{read_ptr_q[i]}} & slot[i]);
      end
    end

    assign head_for[s]    = head_for_q;
    assign head_depart[s] = head_depart_q;

    assign str_req_ready_o[s] = table_ready_q && (count_q <= COUNT_W'(DEPTH - ROOM));

    // A lane that sends beyond its ready contract would overwrite the head
    queue_never_overflows : assert property (@(posedge clk_i) disable iff (rst_i !== 1'b0 || !reset_seen)
      !(push && !pop[s] && count_q == COUNT_W'(DEPTH)));

    head_for_one_bank : assert property (@(posedge clk_i) disable iff (rst_i !== 1'b0 || !reset_seen)
      $onehot0(head_for_q) && ((head_for_q != '0) == (count_q != '0)));
  end

  // --------------------------------------------------------------------------
  // Bank arbitration
  // --------------------------------------------------------------------------

  // Round robin per bank, starting at the stream after the last one served.
  // A bank has two ports. Its RMW slot, every second cycle, takes a check,
  // and while the departure buffer is full a departure as well. The departure
  // port takes a departure on any cycle into that buffer. A stream's head is
  // one request, so the two ports never take the same stream.
  logic [NUM_BANKS-1:0][STREAMS-1:0] grant;
  logic [NUM_BANKS-1:0][STREAMS-1:0] grant_dep;
  logic [NUM_BANKS-1:0][STREAMS-1:0] dep_taken_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      dep_taken_q <= '0;
    end else begin
      dep_taken_q <= grant_dep;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arb
    logic [STREAMS-1:0] request_check;
    logic [STREAMS-1:0] request_depart;
    logic [STREAMS-1:0] request;

    always_comb begin
      for (int s = 0; s < STREAMS; s++) begin
        request_check[s]  = head_for[s][b] && !head_depart[s];
        request_depart[s] = head_for[s][b] && head_depart[s];
      end
    end

    // A stream whose departure to this bank was taken on the last edge
    // waits one cycle for the RMW slot, so that the departure is in the
    // buffer before the stream's next request reads it.
    always_comb begin
      if (!bank_ready_i[b]) begin
        request = '0;
      end else if (bank_dep_ready_i[b]) begin
        request = request_check & ~dep_taken_q[b];
      end else begin
        request = (request_check | request_depart) & ~dep_taken_q[b];
      end
    end

    bcm_xbar_pick #(
      .STREAMS (STREAMS)
    ) u_pick (
      .clk_i     (clk_i),
      .rst_i     (rst_i),
      .request_i (request),
      .grant_o   (grant[b])
    );

    bcm_xbar_pick #(
      .STREAMS (STREAMS)
    ) u_pick_dep (
      .clk_i     (clk_i),
      .rst_i     (rst_i),
      .request_i (bank_dep_ready_i[b] ? request_depart : '0),
      .grant_o   (grant_dep[b])
    );

    // Requests to the bank. A departure is registered here first, because
    // the banks stand far from the queues, and the bank answers it one cycle
    // sooner, so both ports answer at the same time after acceptance.
    logic [TBL_REQ_W-1:0] dep_data;
    logic [2:0]           dep_tag;
    logic                 dep_clk;

    always_comb begin
      bank_req_data_o[b] = '0;
      bank_req_tag_o[b]  = '0;
      dep_data           = '0;
      dep_tag            = '0;
      for (int s = 0; s < STREAMS; s++) begin
        bank_req_data_o[b] = bank_req_data_o[b] | ({TBL_REQ_W{grant[b][s]}} & head_data[s]);
        bank_req_tag_o[b]  = bank_req_tag_o[b] | ({3{grant[b][s]}} & 3'(s));
        dep_data           = dep_data | ({TBL_REQ_W{grant_dep[b][s]}} & head_data[s]);
        dep_tag            = dep_tag | ({3{grant_dep[b][s]}} & 3'(s));
      end
    end

    assign bank_req_valid_o[b] = (grant[b] != '0);

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        bank_dep_valid_o[b] <= 1'b0;
      end else begin
        bank_dep_valid_o[b] <= (grant_dep[b] != '0);
      end
    end

    bcm_clk_gate u_dep_gate (
      .clk_i     (clk_i),
      .en_i      (grant_dep[b] != '0),
      .test_en_i (scan_en_i),
      .clk_o     (dep_clk)
    );

    always_ff @(posedge dep_clk) begin
      bank_dep_data_o[b] <= dep_data;
      bank_dep_tag_o[b]  <= dep_tag;
    end
  end

  always_comb begin
    pop = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop = pop | grant[b] | grant_dep[b];
    end
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Both ports of every bank answer a fixed time after acceptance and a
  // stream is accepted at most once a cycle, so at most one port answers a
  // stream in any cycle. A buffered departure is answered grant.
  logic [STREAMS-1:0]                rsp_valid;
  logic [STREAMS-1:0][TBL_RSP_W-1:0] rsp_data;

  always_comb begin
    rsp_valid = '0;
    rsp_data  = '0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_rsp_valid_i[b] && bank_rsp_tag_i[b] == 3'(s)) begin
          rsp_valid[s] = 1'b1;
          rsp_data[s]  = rsp_data[s] | bank_rsp_data_i[b];
        end
        if (bank_dep_rsp_valid_i[b] && bank_dep_rsp_tag_i[b] == 3'(s)) begin
          rsp_valid[s] = 1'b1;
          rsp_data[s]  = rsp_data[s] | {KIND_DEPART, 1'b1};
        end
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      str_rsp_valid_o <= '0;
    end else begin
      str_rsp_valid_o <= rsp_valid;
    end
  end

  always_ff @(posedge clk_i) begin
    str_rsp_data_o <= rsp_data;
  end

endmodule
