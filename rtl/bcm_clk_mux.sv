// ============================================================================
// bcm_clk_mux.sv : static clock select from kit cells
// ============================================================================

module bcm_clk_mux (
  input  logic clk0_i,
  input  logic clk1_i,
  input  logic sel_i,
  output logic clk_o
);

  logic sel_n;

  // The select is static, so the AND-OR needs no glitch protection. Cells are
  // instantiated by name to keep synthesis from restructuring the clock path.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel_i),
    .Y (sel_n)
  );

  AO22x1_ASAP7_75t_R u_clk_ao (
    .A1 (clk0_i),
    .A2 (sel_n),
    .B1 (clk1_i),
    .B2 (sel_i),
    .Y  (clk_o)
  );

endmodule
