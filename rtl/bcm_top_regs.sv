// ============================================================================
// bcm_top_regs.sv : top registers and bank counters
// ============================================================================

module bcm_top_regs
  import bcm_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                   clk_i,
  input  logic                   rst_i,

  input  logic                   req_i,
  input  logic                   we_i,
  input  logic [RBUS_ADDR_W-1:0] addr_i,
  input  logic [REG_DATA_W-1:0]  wdata_i,
  output logic [REG_DATA_W-1:0]  rdata_o,

  output logic [3:0]             lane_srst_o,
  input  logic [3:0]             srst_busy_i,
  input  logic                   clear_busy_i,
  input  logic [NUM_BANKS-1:0][1:0] served_i,
  input  logic [NUM_BANKS-1:0][1:0] replaced_i
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [RBUS_ADDR_W-1:0] ADDR_TOP_ID      = 12'h000;
  localparam logic [RBUS_ADDR_W-1:0] ADDR_LANE_SRST   = 12'h001;
  localparam logic [RBUS_ADDR_W-1:0] ADDR_LANE_STATUS = 12'h002;
  localparam logic [RBUS_ADDR_W-1:0] ADDR_BANK_REQS   = 12'h010;
  localparam logic [RBUS_ADDR_W-1:0] ADDR_BANK_REPL   = 12'h014;

  localparam logic [REG_DATA_W-1:0]  TOP_ID           = 32'hBC4D_0100;

  logic write;

  assign write = req_i && we_i;

  // --------------------------------------------------------------------------
  // LANE_SRST
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      lane_srst_o <= '0;
    end else if (write && addr_i == ADDR_LANE_SRST) begin
      lane_srst_o <= wdata_i[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Bank counters
  // --------------------------------------------------------------------------

  // The event pulses come from the table strip and are registered here
  // first. A write clears the counter and an event of the same cycle still
  // counts.
  logic [NUM_BANKS-1:0][1:0]            served_q;
  logic [NUM_BANKS-1:0][1:0]            replaced_q;
  logic [NUM_BANKS-1:0][REG_DATA_W-1:0] reqs_q;
  logic [NUM_BANKS-1:0][REG_DATA_W-1:0] repl_q;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      served_q   <= '0;
      replaced_q <= '0;
    end else begin
      served_q   <= served_i;
      replaced_q <= replaced_i;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_count
    logic clear_reqs;
    logic clear_repl;

    assign clear_reqs = write && (addr_i == ADDR_BANK_REQS + RBUS_ADDR_W'(b));
    assign clear_repl = write && (addr_i == ADDR_BANK_REPL + RBUS_ADDR_W'(b));

    always_ff @(posedge clk_i) begin
      if (rst_i) begin
        reqs_q[b] <= '0;
        repl_q[b] <= '0;
      end else begin
        reqs_q[b] <= clear_reqs ? REG_DATA_W'(served_q[b]) : reqs_q[b] + REG_DATA_W'(served_q[b]);
        repl_q[b] <= clear_repl ? REG_DATA_W'(replaced_q[b]) : repl_q[b] + REG_DATA_W'(replaced_q[b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    rdata_o = '0;

    if (addr_i == ADDR_TOP_ID) begin
      rdata_o = TOP_ID;
    end
    if (addr_i == ADDR_LANE_SRST) begin
      rdata_o[3:0] = lane_srst_o;
    end
    if (addr_i == ADDR_LANE_STATUS) begin
      rdata_o[3:0] = srst_busy_i;
      rdata_o[8]   = clear_busy_i;
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      if (addr_i == ADDR_BANK_REQS + RBUS_ADDR_W'(b)) begin
        rdata_o = reqs_q[b];
      end
      if (addr_i == ADDR_BANK_REPL + RBUS_ADDR_W'(b)) begin
        rdata_o = repl_q[b];
      end
    end
  end

endmodule
