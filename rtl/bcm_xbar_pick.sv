// ============================================================================
// bcm_xbar_pick.sv : round-robin pick of one crossbar stream
// ============================================================================

module bcm_xbar_pick #(
  parameter int STREAMS = 8
) (
  input  logic               clk_i,
  input  logic               rst_i,
  input  logic [STREAMS-1:0] request_i,
  output logic [STREAMS-1:0] grant_o
);

  // The pick starts at the stream after the last one served.
  logic [STREAMS-1:0] last_q;
  logic [STREAMS-1:0] after_last;
  logic [STREAMS-1:0] masked;
  logic [STREAMS-1:0] first_after;
  logic [STREAMS-1:0] first_any;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      after_last[s] = |(last_q & ~({STREAMS{1'b1}} << s));
    end
  end

  assign masked      = request_i & after_last;
  assign first_after = masked & (~masked + STREAMS'(1));
  assign first_any   = request_i & (~request_i + STREAMS'(1));
  assign grant_o     = (masked != '0) ? first_after : first_any;

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      last_q <= STREAMS'(1) << (STREAMS - 1);
    end else if (grant_o != '0) begin
      last_q <= grant_o;
    end
  end

endmodule
