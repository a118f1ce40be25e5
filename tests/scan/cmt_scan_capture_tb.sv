`timescale 1ps / 1ps

module cmt_scan_capture_tb #(
  parameter int     CHAINS = 4,
  parameter int     MAX_CYCLES = 4096,
  parameter longint SCAN_EN_LEAD = 4 * 714   // scan_en change ahead of the next edge, in ps
);

  // TESTER TIMING
  // Windows at the pins, from the preceding edge of either clock. A change waits for the
  // slowest clock insertion so that no register sees it before the edge it follows, scan_in
  // and scan_out keep to the shift mode's 3 ns budgets, and scan_en keeps the four clk_core
  // periods of 714 ps that the layout gives it. The tester runs scan_en at exactly SETTLE.
  localparam longint PERIOD = 10000;
  localparam longint HALF_PERIOD = PERIOD / 2;
  localparam longint INSERTION = 571;
  localparam longint SETTLE = 4 * 714;
  localparam longint SHIFT_BUDGET = 3000;
  localparam longint DRIVE_DELAY = 1000;
  localparam longint STROBE_DELAY = 9000;

  logic              clk_core = 1'b0;
  logic              clk_cfg = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  // The pattern script writes the instance, with every functional input tied to the value
  // that its prediction assumed.
`include "design.svh"

  // PATTERN FILES
  logic [CHAINS-1:0] load_bits [MAX_CYCLES];
  logic [CHAINS-1:0] unload_bits [MAX_CYCLES];
  logic [CHAINS-1:0] expect_bits [MAX_CYCLES];
  logic [CHAINS-1:0] care_bits [MAX_CYCLES];
  int                load_cycles;
  int                unload_cycles;
  string             patterns;

  // SPACING MONITOR
  // The monitor watches the ports, not the sequence below, so any stimulus that crowds an
  // edge fails.
  longint last_edge;
  longint last_change;
  longint last_enable_change;
  longint last_mode_change;
  bit     edge_seen;
  int     violations;

  initial begin
    last_edge = -PERIOD;
    last_change = -PERIOD;
    last_enable_change = -PERIOD;
    last_mode_change = 0;
    edge_seen = 1'b0;
    violations = 0;
  end

  initial forever begin
    @(posedge clk_core or posedge clk_cfg);
    if ($time - last_enable_change < SETTLE) begin
      $display("%0t ps: SPACING, clock edge %0d ps after a change of scan_en, %0d ps required",
               $time, $time - last_enable_change, SETTLE);
      violations++;
    end
    if ($time - last_change < PERIOD - SHIFT_BUDGET) begin
      $display("%0t ps: SPACING, clock edge %0d ps after a change of scan_in, %0d ps required",
               $time, $time - last_change, PERIOD - SHIFT_BUDGET);
      violations++;
    end
    if (!edge_seen && $time - last_mode_change < PERIOD) begin
      $display("%0t ps: SPACING, first edge %0d ps after scan_mode was set", $time, $time - last_mode_change);
      violations++;
    end
    last_edge = $time;
    edge_seen = 1'b1;
  end

  initial forever begin
    @(scan_in);
    if ($time - last_edge < INSERTION) begin
      $display("%0t ps: SPACING, scan_in changed %0d ps after a clock edge", $time, $time - last_edge);
      violations++;
    end
    last_change = $time;
  end

  initial forever begin
    @(scan_en);
    if ($time - last_edge < INSERTION) begin
      $display("%0t ps: SPACING, scan_en changed %0d ps after a clock edge", $time, $time - last_edge);
      violations++;
    end
    last_enable_change = $time;
  end

  initial forever begin
    @(scan_mode);
    if (edge_seen) begin
      $display("%0t ps: SPACING, scan_mode changed during the test", $time);
      violations++;
    end
    last_mode_change = $time;
  end

  // TESTER
  // Each step starts at a rising edge of both clocks and ends at the falling edge.
  task automatic pulse_and_drive(logic drive, logic [CHAINS-1:0] value);
    clk_core = 1'b1;
    clk_cfg = 1'b1;
    #(DRIVE_DELAY);
    if (drive) begin
      scan_in = value;
    end
    #(HALF_PERIOD - DRIVE_DELAY);
    clk_core = 1'b0;
    clk_cfg = 1'b0;
  endtask

  task automatic strobe(output logic [CHAINS-1:0] value);
    if ($time - last_edge < PERIOD - SHIFT_BUDGET + INSERTION) begin
      $display("%0t ps: SPACING, scan_out strobed %0d ps after an edge", $time, $time - last_edge);
      violations++;
    end
    value = scan_out;
  endtask

  // SEQUENCE
  initial begin
    int mismatches;
    int checked;
    int reported;
    logic [CHAINS-1:0] seen;

    if (SCAN_EN_LEAD <= PERIOD - STROBE_DELAY || SCAN_EN_LEAD >= HALF_PERIOD) begin
      $fatal(1, "scan capture: a scan_en lead of %0d ps does not fit the sequence", SCAN_EN_LEAD);
    end
    if (!$value$plusargs("patterns=%s", patterns) || !$value$plusargs("load_cycles=%d", load_cycles)
        || !$value$plusargs("unload_cycles=%d", unload_cycles)) begin
      $fatal(1, "scan capture: +patterns, +load_cycles and +unload_cycles are required");
    end
    if (load_cycles < 1 || unload_cycles <= load_cycles || unload_cycles > MAX_CYCLES) begin
      $fatal(1, "scan capture: %0d load and %0d unload cycles do not fit", load_cycles, unload_cycles);
    end
    $readmemb({patterns, "/load.mem"}, load_bits, 0, load_cycles - 1);
    $readmemb({patterns, "/unload_in.mem"}, unload_bits, 0, unload_cycles - 1);
    $readmemb({patterns, "/expect.mem"}, expect_bits, 0, unload_cycles - 1);
    $readmemb({patterns, "/care.mem"}, care_bits, 0, unload_cycles - 1);
    mismatches = 0;
    checked = 0;
    reported = 0;

    // Load, one period after scan_mode is set
    scan_in = load_bits[0];
    #(PERIOD);
    for (int cycle = 0; cycle < load_cycles; cycle++) begin
      pulse_and_drive(cycle + 1 < load_cycles, load_bits[(cycle + 1) % load_cycles]);
      if (cycle + 1 < load_cycles) begin
        #(HALF_PERIOD);
      end
    end

    // Capture
    #(HALF_PERIOD - SCAN_EN_LEAD);
    scan_en = 1'b0;
    #(SCAN_EN_LEAD);
    pulse_and_drive(1'b1, unload_bits[0]);

    // Unload and compare
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      if (cycle == 0) begin
        #(HALF_PERIOD - SCAN_EN_LEAD);
        scan_en = 1'b1;
        #(STROBE_DELAY - PERIOD + SCAN_EN_LEAD);
      end else begin
        #(STROBE_DELAY - HALF_PERIOD);
      end
      strobe(seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (care_bits[cycle][chain]) begin
          checked++;
          if (seen[chain] !== expect_bits[cycle][chain]) begin
            mismatches++;
            if (reported < 20) begin
              $display("chain %0d unload bit %0d: scan_out %b, %b expected", chain, cycle, seen[chain],
                       expect_bits[cycle][chain]);
              reported++;
            end
          end
        end
      end
      #(PERIOD - STROBE_DELAY);
      pulse_and_drive(cycle + 1 < unload_cycles, unload_bits[(cycle + 1) % unload_cycles]);
    end

    $display("checked %0d unload bits on %0d chains, %0d wrong, %0d spacing violations", checked, CHAINS,
             mismatches, violations);
    if (mismatches > 0 || violations > 0 || checked == 0) begin
      $error("scan capture failed");
      $finish;
    end
    $display("SCAN CAPTURE PASS");
    $finish;
  end

endmodule
