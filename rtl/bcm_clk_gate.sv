// ============================================================================
// bcm_clk_gate.sv : integrated clock gate wrapper
// ============================================================================

module bcm_clk_gate (
  input  logic clk_i,
  input  logic en_i,
  input  logic test_en_i,
  output logic clk_o
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk_i),
    .ENA  (en_i),
    .SE   (test_en_i),
    .GCLK (clk_o)
  );

endmodule
