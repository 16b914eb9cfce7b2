// ============================================================================
// divider_tb.sv : divided clock phase after every rst
// ============================================================================

`timescale 1ns/1ps

module divider_tb;

  import harness_pkg::*;

  localparam realtime PERIOD     = 1.25ns;
  localparam int      RUN_CYCLES = 48;

  // Reset lengths that release the running counter in each of its phases
  localparam int NUM_RESETS = 6;
  localparam int HOLD_CYCLES [NUM_RESETS] = '{16, 13, 22, 31, 40, 27};

  logic                   clk_root = 1'b0;
  logic                   rst      = 1'b1;
  logic [7:0]             scan_out;
  logic [NUM_CONTROL-1:0] control;
  logic [NUM_DIVIDED-1:0] divided;

  always #(PERIOD / 2) clk_root = ~clk_root;

  dut_harness harness (
    .clk_root  (clk_root),
    .scan_clk  (1'b0),
    .rst       (rst),
    .srst      (1'b0),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .control   (control),
    .divided   (divided)
  );

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // ----------------------------------------------------------------------------
  // Root edges and the expected phase
  // ----------------------------------------------------------------------------

  int      edge_index   = 0;
  realtime edge_time    = 0;
  logic    rst_sampled  = 1'b1;
  int      release_edge = -1;
  int      phase0_edge  = -1;
  int      failures     = 0;
  int      checked      = 0;

  // The divider is forced to phase 0 a fixed number of edges after the first
  // edge that samples rst low. Before the first release the phase is unknown.
  always @(posedge clk_root) begin
    edge_index++;
    edge_time = $realtime;
    if (rst_sampled === 1'b1 && rst === 1'b0) release_edge = edge_index;
    if (release_edge >= 0 && edge_index == release_edge + RESET_TO_PHASE0) phase0_edge = edge_index;
    rst_sampled = rst;
  end

  // ----------------------------------------------------------------------------
  // Divided clocks
  // ----------------------------------------------------------------------------

  realtime last_change [NUM_DIVIDED];
  int      changes     [NUM_DIVIDED];

  for (genvar i = 0; i < NUM_DIVIDED; i++) begin : g_watch
    always @(divided[i]) begin
      last_change[i] = $realtime;
      changes[i]++;
    end
  end

  // Each clock must be high in the first half of its period from phase 0, and
  // change only at the instant of a root edge
  always begin
    @(posedge clk_root);
    #(PERIOD / 4);
    if (phase0_edge >= 0) begin
      foreach (DIVIDED_NAME[i]) begin
        automatic int   phase    = (edge_index - phase0_edge) % DIVIDED_RATIO[i];
        automatic logic expected = phase < DIVIDED_RATIO[i] / 2;
        checked++;
        if (divided[i] !== expected) begin
          $error("divider: %s is %b after root edge %0d (phase %0d of %0d), expected %b",
                 DIVIDED_NAME[i], divided[i], edge_index, phase, DIVIDED_RATIO[i], expected);
          failures++;
        end
        if (changes[i] > 1 || (changes[i] == 1 && last_change[i] != edge_time)) begin
          $error("divider: %s changed %0d times, last at %0t, root edge at %0t",
                 DIVIDED_NAME[i], changes[i], last_change[i], edge_time);
          failures++;
        end
      end
    end
    foreach (changes[i]) changes[i] = 0;
  end

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    foreach (HOLD_CYCLES[r]) begin
      automatic int previous = phase0_edge;
      rst = 1'b1;
      repeat (HOLD_CYCLES[r]) @(negedge clk_root);
      rst = 1'b0;
      repeat (RUN_CYCLES) @(negedge clk_root);
      if (previous < 0)
        $display("divider: reset %0d held %0d cycles, phase 0 at root edge %0d, from an unknown phase",
                 r, HOLD_CYCLES[r], phase0_edge);
      else
        $display("divider: reset %0d held %0d cycles, phase 0 at root edge %0d, counter forced from phase %0d",
                 r, HOLD_CYCLES[r], phase0_edge, (phase0_edge - previous) % 4);
    end

    $display("divider: %s, %0d resets, %0d clock samples", LEVEL, NUM_RESETS, checked);
    $display("  %s%s", pad("Clock", 29), "Ratio");
    foreach (DIVIDED_NAME[i]) $display("  %s%0d", pad(DIVIDED_NAME[i], 29), DIVIDED_RATIO[i]);
    if (checked == 0) begin
      $error("divider: FAIL, nothing checked");
      failures++;
    end
    if (failures) $error("divider: %s FAIL, %0d failures", LEVEL, failures);
    else          $display("divider: %s PASS", LEVEL);
    $finish;
  end

  initial begin
    #100us;
    $error("divider: FAIL, watchdog");
    $finish;
  end

endmodule
