// ============================================================================
// reset_x_tb.sv : control outputs known after rst and srst
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import harness_pkg::*;

  localparam realtime PERIOD        = 1.25ns;
  localparam int      RESET_CYCLES  = 32;
  localparam int      SETTLE_CYCLES = 32;
  localparam int      CHECK_CYCLES  = 64;
  localparam int      SRST_CYCLES   = 96;
  localparam int      SCRAMBLE_AT   = 64;
  localparam int      BUSY_LIMIT    = 256;

  logic                   clk_root  = 1'b0;
  logic                   rst       = 1'b1;
  logic                   srst      = 1'b0;
  logic [7:0]             scan_out;
  logic [NUM_CONTROL-1:0] control;
  logic [NUM_DIVIDED-1:0] divided;
  int                     failures  = 0;

  always #(PERIOD / 2) clk_root = ~clk_root;

  dut_harness harness (
    .clk_root  (clk_root),
    .scan_clk  (1'b0),
    .rst       (rst),
    .srst      (srst),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .control   (control),
    .divided   (divided)
  );

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  function automatic int control_index(string name);
    foreach (CONTROL_NAME[i]) if (CONTROL_NAME[i] == name) return i;
    $fatal(1, "reset_x: no control output %s", name);
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // Samples fall between edges, where every output has settled
  task automatic sample();
    @(posedge clk_root);
    #(PERIOD / 4);
  endtask

  // srst_busy is high throughout a software reset, so it is left out there
  task automatic expect_root_low(string phase, int cycles, string busy = "");
    repeat (cycles) begin
      sample();
      foreach (CONTROL_NAME[i]) begin
        if (CONTROL_ROOT_LOW[i] && CONTROL_NAME[i] != busy && control[i] !== 1'b0) begin
          $error("reset_x: %s: %s is %b in reset at %0t, expected 0", phase, CONTROL_NAME[i], control[i], $time);
          failures++;
        end
      end
    end
  endtask

  task automatic expect_known(string phase);
    int unknown [NUM_CONTROL];
    int toggles [NUM_CONTROL];
    logic [NUM_CONTROL-1:0] previous;
    int phase_failures = 0;

    repeat (SETTLE_CYCLES) sample();
    previous = control;
    repeat (CHECK_CYCLES) begin
      sample();
      foreach (CONTROL_NAME[i]) begin
        if ($isunknown(control[i])) unknown[i]++;
        if (control[i] !== previous[i]) toggles[i]++;
        if (CONTROL_ROOT_LOW[i] && control[i] === 1'b1) begin
          $error("reset_x: %s: %s is high while idle at %0t", phase, CONTROL_NAME[i], $time);
          phase_failures++;
        end
      end
      previous = control;
    end

    $display("reset_x: %s, %0d cycles after release, %0d cycles checked", phase, SETTLE_CYCLES, CHECK_CYCLES);
    $display("  %s%s%s", pad("Output", 19), pad("Unknown", 9), "Result");
    foreach (CONTROL_NAME[i]) begin
      bit bad = unknown[i] != 0 || (CONTROL_IS_CLOCK[i] && toggles[i] == 0);
      $display("  %s%s%s", pad(CONTROL_NAME[i], 19), pad($sformatf("%0d", unknown[i]), 9), bad ? "FAIL" : "PASS");
      if (bad) phase_failures++;
    end
    $display("reset_x: %s: %s", phase, phase_failures ? "FAIL" : "PASS");
    failures += phase_failures;
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    foreach (SCRAMBLE_KEEP[i]) if (SCRAMBLE_KEEP[i] != "") cell_hooks::keep.push_back(SCRAMBLE_KEEP[i]);

    // rst from an unknown start
    repeat (RESET_CYCLES - 8) sample();
    expect_root_low("rst", 8);
    rst = 1'b0;
    expect_known("after rst");

    // srst: every flop but the divider's and the srst controller's is made
    // unknown while the lane is held in its software reset
    if (LEVEL == "lane") begin
      automatic int busy = control_index("srst_busy");
      automatic int waited = 0;

      srst = 1'b1;
      repeat (SCRAMBLE_AT) sample();
      if (control[busy] !== 1'b1) begin
        $error("reset_x: srst_busy is %b %0d cycles into srst", control[busy], SCRAMBLE_AT);
        failures++;
      end
      -> cell_hooks::scramble;
      #0;
      $display("reset_x: %0d flops made unknown in software reset", cell_hooks::scrambled);
      if (cell_hooks::scrambled == 0) begin
        $error("reset_x: no flop was made unknown");
        failures++;
      end
      expect_root_low("srst", SRST_CYCLES - SCRAMBLE_AT, "srst_busy");
      srst = 1'b0;
      while (control[busy] !== 1'b0 && waited < BUSY_LIMIT) begin
        sample();
        waited++;
      end
      if (control[busy] !== 1'b0) begin
        $error("reset_x: srst_busy still %b %0d cycles after srst fell", control[busy], BUSY_LIMIT);
        failures++;
      end
      expect_known("after srst");
    end

    if (failures) $error("reset_x: %s FAIL, %0d failures", LEVEL, failures);
    else          $display("reset_x: %s PASS", LEVEL);
    $finish;
  end

  initial begin
    #100us;
    $error("reset_x: FAIL, watchdog");
    $finish;
  end

endmodule
