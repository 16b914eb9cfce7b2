// ============================================================================
// bcm_lane_regs.sv : lane registers and event counters
// ============================================================================

module bcm_lane_regs
  import bcm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   rbus_req,
  input  logic                   rbus_we,
  input  logic [RBUS_ADDR_W-1:0] rbus_addr,
  input  logic [REG_DATA_W-1:0]  rbus_wdata,
  output logic                   rbus_ack,
  output logic [REG_DATA_W-1:0]  rbus_rdata,

  output logic [31:0]            skew_c,
  output logic [31:0]            skew_s,
  output logic [15:0]            timeout,
  output logic [7:0]             recheck,

  // FRAMES, DROPS, LOST, BYPASS, HOLDS, TIMEOUTS (client, server), SEGS_OUT
  input  logic [12:0]            events
);

  localparam logic [31:0] LANE_ID = 32'hBC4D_0200;

  // --------------------------------------------------------------------------
  // Access registers
  // --------------------------------------------------------------------------

  logic                   req_q;
  logic                   we_q;
  logic [RBUS_ADDR_W-1:0] addr_q;
  logic [REG_DATA_W-1:0]  wdata_q;
  logic                   write;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= rbus_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rbus_req) begin
      we_q    <= rbus_we;
      addr_q  <= rbus_addr;
      wdata_q <= rbus_wdata;
    end
  end

  assign write = req_q && we_q;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      skew_c  <= '0;
      skew_s  <= '0;
      timeout <= 16'd256;
      recheck <= 8'd16;
    end else if (write) begin
      case (addr_q)
        12'h001: skew_c  <= wdata_q;
        12'h002: skew_s  <= wdata_q;
        12'h003: timeout <= wdata_q[15:0];
        12'h004: recheck <= wdata_q[7:0];
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Counters 0x010 to 0x01C
  // --------------------------------------------------------------------------

  // A write clears the counter and still counts an event of the same cycle
  logic [31:0] count [13];

  for (genvar k = 0; k < 13; k++) begin : g_count
    logic        clear;
    logic        count_clk;
    logic [31:0] count_q;

    assign clear = write && addr_q == 12'(16 + k);

    bcm_clk_gate u_count_gate (
      .clk_i     (clk),
      .en_i      (rst || clear || events[k]),
      .test_en_i (scan_en),
      .clk_o     (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || clear) begin
        count_q <= {31'd0, events[k] && !rst};
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign count[k] = count_q;
  end

  // --------------------------------------------------------------------------
  // Read data and acknowledge
  // --------------------------------------------------------------------------

  logic [REG_DATA_W-1:0] read_word;

  always_comb begin
    read_word = '0;
    case (addr_q)
      12'h000: read_word = LANE_ID;
      12'h001: read_word = skew_c;
      12'h002: read_word = skew_s;
      12'h003: read_word = {16'd0, timeout};
      12'h004: read_word = {24'd0, recheck};
      default: begin
        for (int k = 0; k < 13; k++) begin
          if (addr_q == 12'(16 + k)) begin
            read_word = count[k];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rbus_ack   <= 1'b0;
      rbus_rdata <= '0;
    end else begin
      rbus_ack   <= req_q;
      rbus_rdata <= (req_q && !we_q) ? read_word : '0;
    end
  end

endmodule
