`timescale 1ns / 1ps

module cmt_scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096,   // longest chain expected; +max_length overrides
  parameter int PATTERN_BITS = 512
);

  localparam real HALF_PERIOD_NS = 5.0;  // shift clock, 100 MHz

  // CLOCK AND SCAN PORTS
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;

  // DESIGN
  // Functional inputs stay open. With scan_en high every scan flop takes SI, and every clock
  // gate has its test enable on scan_en, so the open inputs cannot reach a chain.
`ifdef CMT_SCAN_TOP
  cmt_top dut (
    .clk_core(clk),
    .clk_cfg(clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(scan_en),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  cmt_bank dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // PATTERN
  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'h0);
  endfunction

  // HISTORY
  // in_bits[c][n] is driven before edge n and out_bits[c][n] is seen after edge n - 1, so a chain of
  // L flops gives out_bits[c][n] = in_bits[c][n - L], complemented when L is odd (SDFH has only QN).
  logic in_bits [CHAINS][$];
  logic out_bits [CHAINS][$];
  int   max_length;
  int   marker_cycle;
  int   length [CHAINS];
  int   expected [CHAINS];
  int   scan_flops;
  string lengths_file;

  task automatic shift(logic [CHAINS-1:0] value);
    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) begin
      out_bits[c].push_back(scan_out[c]);
      in_bits[c].push_back(value[c]);
    end
    scan_in = value;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] state [CHAINS];
    int  cycle;
    int  tail;
    int  broken;
    int  checked;
    bit  all_found;
    logic level;
    logic inverting;

    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = MAX_LENGTH;
    end
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
      length[c] = -1;
      state[c] = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (c + 1));
    end
    if ($value$plusargs("lengths=%s", lengths_file)) begin
      $readmemh(lengths_file, expected);
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      scan_flops = -1;
    end

    // Flush with zeros, long enough to fill the longest chain
    repeat (max_length + 2) begin
      shift('0);
    end

    // One marker bit, then the pattern until every marker has come out
    marker_cycle = in_bits[0].size();
    shift('1);
    all_found = 1'b0;
    while (!all_found && in_bits[0].size() - marker_cycle <= max_length + 1) begin
      logic [CHAINS-1:0] value;
      for (int c = 0; c < CHAINS; c++) begin
        value[c] = state[c][0];
        state[c] = lfsr_next(state[c]);
      end
      shift(value);
      cycle = in_bits[0].size() - 1;
      all_found = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0 && out_bits[c][cycle] !== out_bits[c][marker_cycle]) begin
          length[c] = cycle - marker_cycle;
        end
        if (length[c] < 0) begin
          all_found = 1'b0;
        end
      end
    end

    // Let the pattern through every chain that was found
    for (tail = 0; tail < PATTERN_BITS; tail++) begin
      logic [CHAINS-1:0] value;
      for (int c = 0; c < CHAINS; c++) begin
        value[c] = state[c][0];
        state[c] = lfsr_next(state[c]);
      end
      shift(value);
    end
    cycle = in_bits[0].size();

    // CHECK EVERY CHAIN
    broken = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("chain %0d: BROKEN, the marker did not come out within %0d cycles (scan_out stays %b)",
                 c, max_length, out_bits[c][cycle - 1]);
        broken++;
        continue;
      end
      inverting = length[c] % 2;

      // The flush level tells the polarity, which must agree with the parity of the length.
      level = out_bits[c][marker_cycle];
      if (level !== inverting) begin
        $display("chain %0d: BROKEN, %0d flops should give %b after the flush, scan_out is %b",
                 c, length[c], inverting, level);
        broken++;
        continue;
      end
      if (expected[c] >= 0 && expected[c] != length[c]) begin
        $display("chain %0d: BROKEN, %0d flops found, %0d stitched", c, length[c], expected[c]);
        broken++;
        continue;
      end

      checked = 0;
      for (int n = marker_cycle; n < cycle; n++) begin
        if (out_bits[c][n] !== (in_bits[c][n - length[c]] ^ inverting)) begin
          $display("chain %0d: BROKEN, bit %0d out is %b, %b expected (%0d flops)",
                   c, n - length[c], out_bits[c][n], in_bits[c][n - length[c]] ^ inverting, length[c]);
          broken++;
          break;
        end
        checked++;
      end
      if (checked == cycle - marker_cycle) begin
        $display("chain %0d: %0d flops, %s, %0d bits shifted through",
                 c, length[c], inverting ? "inverting" : "not inverting", checked);
      end
    end

    if (broken > 0) begin
      $display("%0d of %0d chains broken", broken, CHAINS);
      $error("scan shift failed");
      $finish;
    end

    // Every scan flop of the netlist must be on a chain.
    if (scan_flops >= 0) begin
      checked = 0;
      for (int c = 0; c < CHAINS; c++) begin
        checked += length[c];
      end
      if (checked != scan_flops) begin
        $display("%0d flops on the chains, the netlist has %0d scan flops", checked, scan_flops);
        $error("scan shift failed");
        $finish;
      end
    end

    $display("SCAN PASS");
    $finish;
  end

endmodule
