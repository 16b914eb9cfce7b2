// ============================================================================
// divider_tb.sv : divided clock phase after rst, srst and scan exit
// ============================================================================

`timescale 1ns/1ps

module divider_tb;

  import harness_pkg::*;

  localparam realtime PERIOD      = 1.25ns;
  localparam realtime SCAN_PERIOD = 10ns;
  localparam int      RUN_CYCLES  = 48;

  // Reset lengths that release the running counter in each of its phases
  localparam int NUM_RESETS = 6;
  localparam int HOLD_CYCLES [NUM_RESETS] = '{16, 13, 22, 31, 40, 27};

  // Lane srst, held past the lane's own 16-cycle hold
  localparam int SRST_CYCLES = 40;
  localparam int BUSY_LIMIT  = 200;

  // Scan shift lengths before each exit, and the rst hold after it that the
  // integration notes ask for
  localparam int NUM_EXITS = 2;
  localparam int SHIFT_CYCLES [NUM_EXITS] = '{37, 42};
  localparam int EXIT_HOLD_CYCLES = 16;

  logic                   root_oscillator = 1'b0;
  logic                   root_enable     = 1'b1;
  logic                   shift_clock     = 1'b0;
  logic                   clk_root;
  logic                   scan_clk;
  logic                   rst       = 1'b1;
  logic                   srst      = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en   = 1'b0;
  logic [7:0]             scan_out;
  logic [NUM_CONTROL-1:0] control;
  logic [NUM_DIVIDED-1:0] divided;

  always #(PERIOD / 2) root_oscillator = ~root_oscillator;

  // The shift clock reaches the lane on clk_root and the top on scan_clk
  assign clk_root = (root_enable & root_oscillator) | (SHIFT_ON_ROOT & shift_clock);
  assign scan_clk = !SHIFT_ON_ROOT & shift_clock;

  dut_harness harness (
    .clk_root  (clk_root),
    .scan_clk  (scan_clk),
    .rst       (rst),
    .srst      (srst),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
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
  // edge that samples rst low. Before the first release the phase is unknown,
  // and so it is again from scan entry until the release after the exit.
  // Between that edge and phase 0 the release may hold the count, so the
  // phase is not judged there; the phase lengths still are.
  always @(posedge clk_root) begin
    edge_index++;
    edge_time = $realtime;
    if (rst_sampled === 1'b1 && rst === 1'b0) begin
      release_edge = edge_index;
      if (RESET_TO_PHASE0 > 0) phase0_edge = -1;
    end
    if (release_edge >= 0 && edge_index == release_edge + RESET_TO_PHASE0) phase0_edge = edge_index;
    rst_sampled = rst;
  end

  // ----------------------------------------------------------------------------
  // Divided clocks
  // ----------------------------------------------------------------------------

  realtime last_change [NUM_DIVIDED];
  int      changes     [NUM_DIVIDED];
  realtime phase_start [NUM_DIVIDED];
  int      short_phases = 0;

  // A reset may stretch a phase of a divided clock but never shorten one, so
  // every high and low phase from the first release on lasts at least half a
  // period. Phases that begin or end in shift mode are not judged.
  for (genvar i = 0; i < NUM_DIVIDED; i++) begin : g_watch
    always @(divided[i]) begin
      automatic realtime length = $realtime - phase_start[i];
      if (phase_start[i] > 0 && scan_mode === 1'b0 && release_edge >= 0
          && length < DIVIDED_RATIO[i] / 2 * PERIOD - PERIOD / 8) begin
        $error("divider: %s phase of %0.3f ns ended at %0t, shorter than %0d root periods",
               DIVIDED_NAME[i], length, $realtime, DIVIDED_RATIO[i] / 2);
        short_phases++;
        failures++;
      end
      phase_start[i] = (scan_mode === 1'b0 && release_edge >= 0) ? $realtime : 0;
      last_change[i] = $realtime;
      changes[i]++;
    end
  end

  // Each clock must be high in the first half of its period from phase 0, and
  // change only at the instant of a root edge
  always begin
    @(posedge clk_root);
    #(PERIOD / 4);
    if (phase0_edge >= 0 && scan_mode === 1'b0) begin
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

  // Samples taken in the run after each case, so that no case passes unjudged
  function automatic void expect_samples(string name, int start_count);
    if (checked - start_count < RUN_CYCLES * NUM_DIVIDED / 2) begin
      $error("divider: FAIL, %0d clock samples after %s", checked - start_count, name);
      failures++;
    end
  endfunction

  initial begin
    automatic int start_count;

    // rst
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

    // Lane srst: the dividers keep running through the drain and the hold.
    // At the top the harness applies it to lane 1 alone.
    begin
      automatic bit busy_seen = 1'b0;
      automatic int waited    = 0;
      start_count = checked;
      @(negedge clk_root) srst = 1'b1;
      repeat (SRST_CYCLES) begin
        @(negedge clk_root);
        if (harness.srst_busy === 1'b1) busy_seen = 1'b1;
      end
      srst = 1'b0;
      while (harness.srst_busy !== 1'b0 && waited < BUSY_LIMIT) begin
        @(negedge clk_root);
        waited++;
      end
      repeat (RUN_CYCLES) @(negedge clk_root);
      if (!busy_seen || harness.srst_busy !== 1'b0) begin
        $error("divider: FAIL, srst_busy %s during srst and %b %0d cycles after it",
               busy_seen ? "rose" : "never rose", harness.srst_busy, waited);
        failures++;
      end
      expect_samples("srst", start_count);
      $display("divider: srst held %0d cycles, srst_busy fell %0d cycles after srst, phase 0 kept from root edge %0d",
               SRST_CYCLES, waited, phase0_edge);
    end

    // Scan exit in the integration notes' order: scan_mode changes only while
    // rst is high and with both clocks low, and rst is then held 16 clk_root
    // cycles with clk_root running.
    foreach (SHIFT_CYCLES[e]) begin
      start_count = checked;
      @(negedge clk_root) rst = 1'b1;
      repeat (8) @(negedge clk_root);
      root_enable = 1'b0;
      #(PERIOD);
      // The dividers count shift edges and their counters shift scan data
      release_edge = -1;
      phase0_edge  = -1;
      scan_mode = 1'b1;
      scan_en   = 1'b1;
      repeat (SHIFT_CYCLES[e]) begin
        #(SCAN_PERIOD / 2) shift_clock = 1'b1;
        #(SCAN_PERIOD / 2) shift_clock = 1'b0;
      end
      #(SCAN_PERIOD / 2);
      scan_en = 1'b0;
      #(PERIOD);
      scan_mode = 1'b0;
      #(PERIOD);
      @(negedge root_oscillator) root_enable = 1'b1;
      repeat (EXIT_HOLD_CYCLES) @(negedge clk_root);
      rst = 1'b0;
      repeat (RUN_CYCLES) @(negedge clk_root);
      expect_samples($sformatf("scan exit %0d", e), start_count);
      $display("divider: scan exit %0d after %0d shift cycles, rst held %0d cycles, phase 0 at root edge %0d",
               e, SHIFT_CYCLES[e], EXIT_HOLD_CYCLES, phase0_edge);
    end

    $display("divider: %s, %0d resets, 1 srst, %0d scan exits, %0d clock samples, %0d short phases",
             LEVEL, NUM_RESETS, NUM_EXITS, checked, short_phases);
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
