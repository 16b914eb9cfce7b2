// ============================================================================
// scan_shift_tb.sv : shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import harness_pkg::*;

  localparam realtime PERIOD     = 10ns;
  localparam int      NUM_CHAINS = 8;
  localparam int      WALK_BITS  = 32;
  localparam int      MARGIN     = 64;

  logic                   clk_root;
  logic                   scan_clk;
  logic                   shift_clk = 1'b0;
  logic [7:0]             scan_in   = '0;
  logic [7:0]             scan_out;
  logic [NUM_CONTROL-1:0] control;
  logic [NUM_DIVIDED-1:0] divided;

  // At the lane the shift clock arrives on clk_root; at the top it is
  // scan_clk through the root mux, with clk_root held low
  always #(PERIOD / 2) shift_clk = ~shift_clk;
  assign clk_root = SHIFT_ON_ROOT ? shift_clk : 1'b0;
  assign scan_clk = SHIFT_ON_ROOT ? 1'b0 : shift_clk;

  dut_harness harness (
    .clk_root  (clk_root),
    .scan_clk  (scan_clk),
    .rst       (1'b0),
    .srst      (1'b0),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .control   (control),
    .divided   (divided)
  );

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // ----------------------------------------------------------------------------
  // Expected chains
  // ----------------------------------------------------------------------------

  int expected_length [NUM_CHAINS];
  bit expected_invert [NUM_CHAINS];
  int longest = 0;
  int cycles;

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != NUM_CHAINS)
      $fatal(1, "scan_shift: FAIL, +chains=%0d missing or not %0d", chains, NUM_CHAINS);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), expected_length[k]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), expected_invert[k]))
        $fatal(1, "scan_shift: FAIL, no expected length or polarity for chain %0d", k);
      if (expected_length[k] > longest) longest = expected_length[k];
    end
  end

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  // Chain k gets a walking 1 and then its own 32-bit LFSR sequence, so a
  // chain that ends on the wrong output is seen as well as a wrong length
  bit   stream [NUM_CHAINS][$];
  logic seen   [NUM_CHAINS][$];

  function automatic void make_patterns(int length);
    for (int k = 0; k < NUM_CHAINS; k++) begin
      bit [31:0] lfsr = 32'h1 + 32'h9E37_79B9 * (k + 1);
      stream[k].delete();
      for (int t = 0; t < WALK_BITS; t++) stream[k].push_back(t == WALK_BITS / 2);
      while (stream[k].size() < length) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[k].push_back(lfsr[0]);
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // scan_in changes and scan_out is read at the falling edge, half a period
  // away from the capturing edge
  initial begin
    automatic int failures = 0;

    #1;
    cycles = 2 * longest + WALK_BITS + MARGIN;
    make_patterns(cycles);
    $display("scan_shift: %s, %0d chains, %0d shift cycles", LEVEL, NUM_CHAINS, cycles);

    for (int t = 0; t < cycles; t++) begin
      @(negedge shift_clk);
      if (t > 0) foreach (seen[k]) seen[k].push_back(scan_out[k]);
      foreach (stream[k]) scan_in[k] = stream[k][t];
    end
    @(negedge shift_clk);
    foreach (seen[k]) seen[k].push_back(scan_out[k]);

    // ----------------------------------------------------------------------------
    // Compare
    // ----------------------------------------------------------------------------

    // seen[k][t] is scan_out after rising edge t. A chain of L flops shows
    // bit t - L + 1 of its stream there, inverted when the chain inverts.
    $display("  %s%s%s%s%s%s%s", pad("Chain", 7), pad("Expected", 10), pad("Measured", 10),
             pad("Inverts", 9), pad("Errors", 9), pad("Unknown", 9), "Result");
    for (int k = 0; k < NUM_CHAINS; k++) begin
      automatic int measured = -1;
      automatic int errors   = 0;
      automatic int unknown  = 0;
      automatic bit inverted = 0;

      // Latency: the first delay at which the whole visible stream matches
      for (int delay = 1; delay <= cycles - WALK_BITS - MARGIN && measured < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
          automatic bit match = 1;
          for (int t = delay - 1; t < cycles && match; t++)
            match = seen[k][t] === (stream[k][t - delay + 1] ^ polarity);
          if (match) begin
            measured = delay;
            inverted = polarity;
          end
        end
      end

      for (int t = expected_length[k] - 1; t < cycles; t++) begin
        if (seen[k][t] !== (stream[k][t - expected_length[k] + 1] ^ expected_invert[k])) errors++;
        if ($isunknown(seen[k][t])) unknown++;
      end

      $display("  %s%s%s%s%s%s%s", pad($sformatf("%0d", k), 7), pad($sformatf("%0d", expected_length[k]), 10),
               pad(measured < 0 ? "none" : $sformatf("%0d", measured), 10),
               pad(measured < 0 ? "-" : $sformatf("%0d", inverted), 9),
               pad($sformatf("%0d", errors), 9), pad($sformatf("%0d", unknown), 9),
               errors ? "FAIL" : "PASS");
      if (errors) begin
        $error("scan_shift: chain %0d: %0d of %0d bits differ after %0d flops", k, errors,
               cycles - expected_length[k] + 1, expected_length[k]);
        failures++;
      end
    end

    if (failures) $error("scan_shift: %s FAIL, %0d chains", LEVEL, failures);
    else          $display("scan_shift: %s PASS", LEVEL);
    $finish;
  end

endmodule
