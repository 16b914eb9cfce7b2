// ============================================================================
// bcm_reg_port.sv : register port, clk_div4 crossing and lane access
// ============================================================================

module bcm_reg_port
  import bcm_pkg::*;
(
  input  logic                        clk_i,
  input  logic                        rst_i,
  input  logic                        clk_div4_i,
  input  logic [1:0]                  phase_i,
  input  logic                        scan_en_i,

  input  logic                        reg_req_i,
  input  logic                        reg_we_i,
  input  logic [REG_ADDR_W-1:0]       reg_addr_i,
  input  logic [REG_DATA_W-1:0]       reg_wdata_i,
  output logic                        reg_ack_o,
  output logic [REG_DATA_W-1:0]       reg_rdata_o,

  output logic                        top_req_o,
  output logic                        top_we_o,
  output logic [RBUS_ADDR_W-1:0]      top_addr_o,
  output logic [REG_DATA_W-1:0]       top_wdata_o,
  input  logic [REG_DATA_W-1:0]       top_rdata_i,

  output logic [3:0]                  rbus_req_o,
  output logic                        rbus_we_o,
  output logic [RBUS_ADDR_W-1:0]      rbus_addr_o,
  output logic [REG_DATA_W-1:0]       rbus_wdata_o,
  input  logic [3:0]                  rbus_ack_i,
  input  logic [3:0][REG_DATA_W-1:0]  rbus_rdata_i,

  input  logic [3:0]                  lane_srst_i,
  input  logic [3:0]                  srst_busy_i
);

  // --------------------------------------------------------------------------
  // Port registers (clk_div4)
  // --------------------------------------------------------------------------

  // These registers hold no state of their own, so the clk_div4 domain needs
  // no reset: reg_ack follows ack_q, which is reset in the clk_root domain.
  logic                  port_req_q;
  logic                  port_we_q;
  logic [REG_ADDR_W-1:0] port_addr_q;
  logic [REG_DATA_W-1:0] port_wdata_q;
  logic                  ack_q;
  logic [REG_DATA_W-1:0] rdata_q;

  always_ff @(posedge clk_div4_i) begin
    port_req_q   <= reg_req_i;
    port_we_q    <= reg_we_i;
    port_addr_q  <= reg_addr_i;
    port_wdata_q <= reg_wdata_i;
  end

  always_ff @(posedge clk_div4_i) begin
    reg_ack_o   <= ack_q;
    reg_rdata_o <= rdata_q;
  end

  // --------------------------------------------------------------------------
  // Crossing registers (clk_root, phase 0)
  // --------------------------------------------------------------------------

  // The clk_div4 edge is the clk_root edge at which the phase becomes 0. The
  // crossing registers load on the next clk_root edge only, through a clock
  // gate, so no logic sits between them and the clk_div4 registers. The
  // response registers load on the same edges and hold for a whole clk_div4
  // period, so the clk_div4 edge samples them in mid-period. The gate also
  // opens in reset, so the response registers reset whatever the phase.
  logic                  sample;
  logic                  sample_clk;
  logic                  cmd_req_q;
  logic                  cmd_we_q;
  logic [REG_ADDR_W-1:0] cmd_addr_q;
  logic [REG_DATA_W-1:0] cmd_wdata_q;

  assign sample = (phase_i == 2'd0);

  bcm_clk_gate u_sample_gate (
    .clk_i     (clk_i),
    .en_i      (sample || rst_i),
    .test_en_i (scan_en_i),
    .clk_o     (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    cmd_req_q   <= port_req_q;
    cmd_we_q    <= port_we_q;
    cmd_addr_q  <= port_addr_q;
    cmd_wdata_q <= port_wdata_q;
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  // A sample is examined once, in the phase 1 cycle after it loads. After the
  // acknowledge the next two samples still show the finished access, because
  // the master holds its request through the cycle in which reg_ack is high,
  // so they are skipped.
  typedef enum logic [2:0] {
    IDLE,
    LANE,
    DONE,
    ACK,
    SKIP1,
    SKIP2
  } state_t;

  state_t                state_q;
  logic [REG_DATA_W-1:0] hold_q;
  logic                  fresh;
  logic                  start;
  logic [3:0]            block;
  logic                  to_top;
  logic [3:0]            to_lane;
  logic [3:0]            lane_open;

  assign fresh     = (phase_i == 2'd1);
  assign start     = (state_q == IDLE) && fresh && cmd_req_q;
  assign block     = cmd_addr_q[REG_ADDR_W-1:RBUS_ADDR_W];
  assign to_top    = (block == 4'd0);
  assign lane_open = ~(lane_srst_i | srst_busy_i);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      to_lane[l] = (block == 4'(l + 1)) && lane_open[l];
    end
  end

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= (to_lane != '0) ? LANE : DONE;
          end
        end
        LANE: begin
          if ((rbus_ack_i & to_lane) != '0) begin
            state_q <= DONE;
          end
        end
        DONE: begin
          if (sample) begin
            state_q <= ACK;
          end
        end
        ACK: begin
          if (sample) begin
            state_q <= SKIP1;
          end
        end
        SKIP1: begin
          if (sample) begin
            state_q <= SKIP2;
          end
        end
        default: begin
          if (sample) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Writes answer 0, and so do lanes in software reset and empty blocks.
  logic [REG_DATA_W-1:0] lane_rdata;

  always_comb begin
    lane_rdata = '0;
    for (int l = 0; l < 4; l++) begin
      lane_rdata = lane_rdata | ({REG_DATA_W{to_lane[l]}} & rbus_rdata_i[l]);
    end
  end

  always_ff @(posedge clk_i) begin
    if (start) begin
      hold_q <= (to_top && !cmd_we_q) ? top_rdata_i : '0;
    end else if (state_q == LANE && !cmd_we_q) begin
      hold_q <= lane_rdata;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (rst_i) begin
      ack_q   <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q   <= (state_q == DONE);
      rdata_q <= (state_q == DONE) ? hold_q : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Top and lane requests
  // --------------------------------------------------------------------------

  assign top_req_o   = start && to_top;
  assign top_we_o    = cmd_we_q;
  assign top_addr_o  = cmd_addr_q[RBUS_ADDR_W-1:0];
  assign top_wdata_o = cmd_wdata_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      rbus_req_o <= '0;
    end else begin
      rbus_req_o <= start ? to_lane : '0;
    end
  end

  assign rbus_we_o    = cmd_we_q;
  assign rbus_addr_o  = cmd_addr_q[RBUS_ADDR_W-1:0];
  assign rbus_wdata_o = cmd_wdata_q;

endmodule
