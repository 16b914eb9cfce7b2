// ============================================================================
// bcm_clk_div.sv : clk_div2 and clk_div4 divider with scan bypass
// ============================================================================

module bcm_clk_div #(
  parameter bit HAS_DIV2 = 1'b1
) (
  input  logic       clk_i,
  input  logic       rst_i,
  input  logic       scan_mode_i,
  output logic       clk_div2_o,
  output logic       clk_div4_o,
  output logic [1:0] phase_o,
  output logic       rst_o
);

  // --------------------------------------------------------------------------
  // Reset register and phase counter
  // --------------------------------------------------------------------------

  logic       rst_q;
  logic       rst_hold_q;
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic       release_hold;
  logic       release_align;

  always_ff @(posedge clk_i) begin
    rst_q      <= rst_i;
    rst_hold_q <= rst_q;
  end

  // The counter runs through reset, so the divided domains see edges while in
  // reset. Its release takes two edges, so that no phase of either clock is
  // cut short whatever the count: on the first a count of 1 holds, which
  // stretches clk_div4's high phase, and on the second, at which rst_hold_q
  // falls, the count restarts from 0. Every divider of the chip is then in
  // phase.
  assign release_hold  = rst_q && !rst_i && (count_q == 2'd1);
  assign release_align = rst_hold_q && !rst_q;
  assign count_next    = release_align ? 2'd0 : (release_hold ? count_q : count_q + 2'd1);

  always_ff @(posedge clk_i) begin
    count_q <= count_next;
  end

  assign phase_o = count_q;
  assign rst_o   = rst_hold_q;

  // --------------------------------------------------------------------------
  // clk_div4: high in phases 0 and 1
  // --------------------------------------------------------------------------

  logic div4_q;

  always_ff @(posedge clk_i) begin
    div4_q <= !count_next[1];
  end

  bcm_clk_mux u_div4_mux (
    .clk0_i (div4_q),
    .clk1_i (clk_i),
    .sel_i  (scan_mode_i),
    .clk_o  (clk_div4_o)
  );

  // --------------------------------------------------------------------------
  // clk_div2: high in phases 0 and 2
  // --------------------------------------------------------------------------

  if (HAS_DIV2) begin : g_div2
    logic div2_q;

    always_ff @(posedge clk_i) begin
      div2_q <= !count_next[0];
    end

    bcm_clk_mux u_div2_mux (
      .clk0_i (div2_q),
      .clk1_i (clk_i),
      .sel_i  (scan_mode_i),
      .clk_o  (clk_div2_o)
    );
  end else begin : g_no_div2
    assign clk_div2_o = 1'b0;
  end

endmodule
