// ============================================================================
// cell_hooks.sv : testbench hooks into the generated cell models
// ============================================================================

`timescale 1ns/1ps

package cell_hooks;

  // Flops outside the kept scopes load X when scramble fires
  event  scramble;
  string keep [$];
  int    scrambled = 0;

  function automatic bit kept(string path);
    foreach (keep[i]) begin
      for (int p = 0; p + keep[i].len() <= path.len(); p++) begin
        if (path.substr(p, p + keep[i].len() - 1) == keep[i]) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
