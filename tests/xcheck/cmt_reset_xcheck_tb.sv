`timescale 1ns / 1ps

module cmt_reset_xcheck_tb;
  import cmt_pkg::*;

  localparam int NUM_BANKS = 8;
  localparam int SCAN_CHAINS = 4 * NUM_BANKS + 32;
  localparam real CORE_HALF_NS = 0.357;
  localparam real CFG_HALF_NS = 2.0;
  localparam int RESET_CYCLES = 140;      // core cycles with both resets asserted at power-up
  localparam int SETTLE_CYCLES = 32;      // core cycles after assertion before outputs must be known
  localparam int READY_FALL_CYCLES = 4;   // core cycles after assertion before ports are low and bank clocks run
  localparam int RDATA_READY_CYCLES = 16; // core cycles after release before dma_rdata_ready must be high
  localparam int SWEEP_CYCLES = 128;      // one write for every table set
  localparam int SWEEP_LIMIT = 400;       // core cycles after release before every port must be ready
  localparam int WINDOW_CYCLES = 200;     // core cycles checked with every port ready
  localparam int CORE_RESET_CYCLES = 20;
  localparam int CFG_RESET_CYCLES = 4;    // clk_cfg cycles
  localparam string PORT_NAMES [NUM_PORTS] = '{"rq_snd", "rq_rcv", "rq_cpl", "rq_key"};

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  int   cycle = 0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #0.9;
    forever #(CFG_HALF_NS) clk_cfg = ~clk_cfg;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // DUT SIGNALS
  logic         req_valid [NUM_PORTS];
  logic         req_ready [NUM_PORTS];
  logic [5:0]   req_id [NUM_PORTS];
  logic [1:0]   req_type [NUM_PORTS];
  logic [23:0]  req_index [NUM_PORTS];
  logic [3:0]   req_line [NUM_PORTS];
  logic         req_write [NUM_PORTS];
  logic [1:0]   req_word [NUM_PORTS];
  logic [127:0] req_wdata [NUM_PORTS];
  logic [15:0]  req_wbe [NUM_PORTS];
  logic         rsp_valid [NUM_PORTS];
  logic [5:0]   rsp_id [NUM_PORTS];
  logic [255:0] rsp_data [NUM_PORTS];
  logic         rsp_last [NUM_PORTS];
  logic         rsp_poison [NUM_PORTS];
  logic         rsp_credit [NUM_PORTS];

  logic         dma_rd_valid;
  logic         dma_rd_ready;
  logic [51:0]  dma_rd_addr;
  logic         dma_rd_len;
  logic [6:0]   dma_rd_tag;
  logic         dma_rdata_valid;
  logic         dma_rdata_ready;
  logic [255:0] dma_rdata;
  logic [6:0]   dma_rdata_tag;
  logic         dma_rdata_last;
  logic         dma_rdata_error;
  logic         dma_wr_valid;
  logic         dma_wr_ready;
  logic [51:0]  dma_wr_addr;
  logic [255:0] dma_wr_data;
  logic         dma_wr_last;
  logic         dma_wr_poison;

  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // QUIET INPUTS
  // Every input is known from time zero, so that an unknown output can only come from the design.
  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_id[p] = '0;
      req_type[p] = '0;
      req_index[p] = '0;
      req_line[p] = '0;
      req_write[p] = 1'b0;
      req_word[p] = '0;
      req_wdata[p] = '0;
      req_wbe[p] = '0;
      rsp_credit[p] = 1'b0;
    end
    dma_rd_ready = 1'b1;
    dma_rdata_valid = 1'b0;
    dma_rdata = '0;
    dma_rdata_tag = '0;
    dma_rdata_last = 1'b0;
    dma_rdata_error = 1'b0;
    dma_wr_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
  end

  // DESIGN
  cmt_top #(
    .NUM_BANKS(NUM_BANKS)
  ) dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),

    .rq_snd_req_valid(req_valid[0]),
    .rq_snd_req_ready(req_ready[0]),
    .rq_snd_req_id(req_id[0]),
    .rq_snd_req_type(req_type[0]),
    .rq_snd_req_index(req_index[0]),
    .rq_snd_req_line(req_line[0]),
    .rq_snd_req_write(req_write[0]),
    .rq_snd_req_word(req_word[0]),
    .rq_snd_req_wdata(req_wdata[0]),
    .rq_snd_req_wbe(req_wbe[0]),
    .rq_snd_rsp_valid(rsp_valid[0]),
    .rq_snd_rsp_id(rsp_id[0]),
    .rq_snd_rsp_data(rsp_data[0]),
    .rq_snd_rsp_last(rsp_last[0]),
    .rq_snd_rsp_poison(rsp_poison[0]),
    .rq_snd_rsp_credit(rsp_credit[0]),

    .rq_rcv_req_valid(req_valid[1]),
    .rq_rcv_req_ready(req_ready[1]),
    .rq_rcv_req_id(req_id[1]),
    .rq_rcv_req_type(req_type[1]),
    .rq_rcv_req_index(req_index[1]),
    .rq_rcv_req_line(req_line[1]),
    .rq_rcv_req_write(req_write[1]),
    .rq_rcv_req_word(req_word[1]),
    .rq_rcv_req_wdata(req_wdata[1]),
    .rq_rcv_req_wbe(req_wbe[1]),
    .rq_rcv_rsp_valid(rsp_valid[1]),
    .rq_rcv_rsp_id(rsp_id[1]),
    .rq_rcv_rsp_data(rsp_data[1]),
    .rq_rcv_rsp_last(rsp_last[1]),
    .rq_rcv_rsp_poison(rsp_poison[1]),
    .rq_rcv_rsp_credit(rsp_credit[1]),

    .rq_cpl_req_valid(req_valid[2]),
    .rq_cpl_req_ready(req_ready[2]),
    .rq_cpl_req_id(req_id[2]),
    .rq_cpl_req_type(req_type[2]),
    .rq_cpl_req_index(req_index[2]),
    .rq_cpl_req_line(req_line[2]),
    .rq_cpl_req_write(req_write[2]),
    .rq_cpl_req_word(req_word[2]),
    .rq_cpl_req_wdata(req_wdata[2]),
    .rq_cpl_req_wbe(req_wbe[2]),
    .rq_cpl_rsp_valid(rsp_valid[2]),
    .rq_cpl_rsp_id(rsp_id[2]),
    .rq_cpl_rsp_data(rsp_data[2]),
    .rq_cpl_rsp_last(rsp_last[2]),
    .rq_cpl_rsp_poison(rsp_poison[2]),
    .rq_cpl_rsp_credit(rsp_credit[2]),

    .rq_key_req_valid(req_valid[3]),
    .rq_key_req_ready(req_ready[3]),
    .rq_key_req_id(req_id[3]),
    .rq_key_req_type(req_type[3]),
    .rq_key_req_index(req_index[3]),
    .rq_key_req_line(req_line[3]),
    .rq_key_req_write(req_write[3]),
    .rq_key_req_word(req_word[3]),
    .rq_key_req_wdata(req_wdata[3]),
    .rq_key_req_wbe(req_wbe[3]),
    .rq_key_rsp_valid(rsp_valid[3]),
    .rq_key_rsp_id(rsp_id[3]),
    .rq_key_rsp_data(rsp_data[3]),
    .rq_key_rsp_last(rsp_last[3]),
    .rq_key_rsp_poison(rsp_poison[3]),
    .rq_key_rsp_credit(rsp_credit[3]),

    .dma_rd_valid(dma_rd_valid),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_addr(dma_rd_addr),
    .dma_rd_len(dma_rd_len),
    .dma_rd_tag(dma_rd_tag),
    .dma_rdata_valid(dma_rdata_valid),
    .dma_rdata_ready(dma_rdata_ready),
    .dma_rdata(dma_rdata),
    .dma_rdata_tag(dma_rdata_tag),
    .dma_rdata_last(dma_rdata_last),
    .dma_rdata_error(dma_rdata_error),
    .dma_wr_valid(dma_wr_valid),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_addr(dma_wr_addr),
    .dma_wr_data(dma_wr_data),
    .dma_wr_last(dma_wr_last),
    .dma_wr_poison(dma_wr_poison),

    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),

    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BANK READY AND BANK CLOCKS
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0] bank_clock;

  assign bank_ready[0] = dut.u_bank_0.ready;
  assign bank_ready[1] = dut.u_bank_1.ready;
  assign bank_ready[2] = dut.u_bank_2.ready;
  assign bank_ready[3] = dut.u_bank_3.ready;
  assign bank_ready[4] = dut.g_row_2.u_bank_4.ready;
  assign bank_ready[5] = dut.g_row_2.u_bank_5.ready;
  assign bank_ready[6] = dut.g_row_3.u_bank_6.ready;
  assign bank_ready[7] = dut.g_row_3.u_bank_7.ready;

  assign bank_clock[0] = dut.u_bank_0.clk_core;
  assign bank_clock[1] = dut.u_bank_1.clk_core;
  assign bank_clock[2] = dut.u_bank_2.clk_core;
  assign bank_clock[3] = dut.u_bank_3.clk_core;
  assign bank_clock[4] = dut.g_row_2.u_bank_4.clk_core;
  assign bank_clock[5] = dut.g_row_2.u_bank_5.clk_core;
  assign bank_clock[6] = dut.g_row_3.u_bank_6.clk_core;
  assign bank_clock[7] = dut.g_row_3.u_bank_7.clk_core;

  // CHECK STATE
  // The sequence below sets these flags; the monitors read them.
  string phase = "power-up reset";
  bit    checks_on = 1'b0;         // outputs must be known
  bit    clocks_must_run = 1'b0;
  bit    ready_must_be_low = 1'b0;
  bit    ready_must_be_high = 1'b0;
  bit    rdata_ready_due = 1'b0;
  int    release_cycle = 0;
  int    core_samples = 0;
  int    cfg_samples = 0;
  int    clock_samples = 0;

  function automatic void fail(string what);
    $display("XCHECK FAIL at %0.3f ns, core cycle %0d (%s): %s", $realtime, cycle, phase, what);
    $error("reset check failed");
    $finish;
  endfunction

  function automatic void check_known(string name, logic value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endfunction

  // CORE OUTPUTS
  // Sampled in the middle of the cycle, away from the edge that updates them.
  always @(negedge clk_core) begin
    if (checks_on) begin
      core_samples++;

      for (int p = 0; p < NUM_PORTS; p++) begin
        check_known({PORT_NAMES[p], "_req_ready"}, req_ready[p]);
        check_known({PORT_NAMES[p], "_rsp_valid"}, rsp_valid[p]);
        check_known({PORT_NAMES[p], "_rsp_last"}, rsp_last[p]);
        check_known({PORT_NAMES[p], "_rsp_poison"}, rsp_poison[p]);
      end
      check_known("dma_rd_valid", dma_rd_valid);
      check_known("dma_rd_len", dma_rd_len);
      check_known("dma_rdata_ready", dma_rdata_ready);
      check_known("dma_wr_valid", dma_wr_valid);
      check_known("dma_wr_last", dma_wr_last);
      check_known("dma_wr_poison", dma_wr_poison);
      for (int b = 0; b < NUM_BANKS; b++) begin
        check_known($sformatf("u_bank_%0d.ready", b), bank_ready[b]);
      end

      // No request was made, so nothing may answer.
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rsp_valid[p]) begin
          fail({PORT_NAMES[p], "_rsp_valid is high with no request made"});
        end
      end
      if (dma_rd_valid) begin
        fail("dma_rd_valid is high with no request made");
      end
      if (dma_wr_valid) begin
        fail("dma_wr_valid is high with no request made");
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_ready[p] && !(&bank_ready)) begin
          fail($sformatf("%s_req_ready is high while bank ready is %b", PORT_NAMES[p], bank_ready));
        end
        if (req_ready[p] && ready_must_be_low) begin
          fail($sformatf("%s_req_ready is high in reset", PORT_NAMES[p]));
        end
        if (!req_ready[p] && ready_must_be_high) begin
          fail($sformatf("%s_req_ready fell with no reset and no request", PORT_NAMES[p]));
        end
      end

      if (rdata_ready_due && !dma_rdata_ready) begin
        fail("dma_rdata_ready is low after the core reset was released");
      end
    end
  end

  // BANK CLOCKS
  // Bank clocks run through reset and the sweep, and are never unknown.
  always @(posedge clk_core) begin
    if (checks_on) begin
      #0.1;
      clock_samples++;
      for (int b = 0; b < NUM_BANKS; b++) begin
        check_known($sformatf("u_bank_%0d.clk_core", b), bank_clock[b]);
        if ((clocks_must_run || !bank_ready[b]) && !bank_clock[b]) begin
          fail($sformatf("u_bank_%0d.clk_core is stopped before the bank finished its sweep", b));
        end
      end
    end
  end

  // REGISTER PORT
  always @(negedge clk_cfg) begin
    if (checks_on) begin
      cfg_samples++;
      check_known("cfg_ack", cfg_ack);
      if (cfg_ack) begin
        fail("cfg_ack is high with no access made");
      end
    end
  end

  // SWEEP
  // Waits until every port is ready, and holds the banks and ports to the sweep on the way.
  task automatic wait_for_ready();
    int bank_cycles [NUM_BANKS];
    int port_cycles [NUM_PORTS];
    int elapsed;
    bit all_ready;

    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_cycles[b] = -1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_cycles[p] = -1;
    end

    elapsed = 0;
    all_ready = 1'b0;
    while (!all_ready) begin
      @(negedge clk_core);
      elapsed = cycle - release_cycle;
      if (elapsed >= RDATA_READY_CYCLES) begin
        rdata_ready_due = 1'b1;
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_ready[b] === 1'b1 && bank_cycles[b] < 0) begin
          bank_cycles[b] = elapsed;
          if (elapsed < SWEEP_CYCLES) begin
            fail($sformatf("u_bank_%0d is ready %0d cycles after release, before its sweep can be done", b, elapsed));
          end
        end
        if (bank_ready[b] !== 1'b1 && bank_cycles[b] >= 0) begin
          fail($sformatf("u_bank_%0d.ready fell during the sweep", b));
        end
      end
      all_ready = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req_ready[p] === 1'b1 && port_cycles[p] < 0) begin
          port_cycles[p] = elapsed;
        end
        if (req_ready[p] !== 1'b1 && port_cycles[p] >= 0) begin
          fail($sformatf("%s_req_ready fell after it rose", PORT_NAMES[p]));
        end
        if (port_cycles[p] < 0) begin
          all_ready = 1'b0;
        end
      end
      if (!all_ready && elapsed >= SWEEP_LIMIT) begin
        fail($sformatf("ports not ready %0d cycles after release (bank ready %b)", elapsed, bank_ready));
      end
    end

    for (int b = 0; b < NUM_BANKS; b++) begin
      $display("%s: u_bank_%0d ready %0d cycles after release", phase, b, bank_cycles[b]);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("%s: %s_req_ready high %0d cycles after release", phase, PORT_NAMES[p], port_cycles[p]);
    end
  endtask

  // SEQUENCE
  initial begin
    // Power-up with both resets asserted
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checks_on = 1'b1;
    ready_must_be_low = 1'b1;
    clocks_must_run = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);

    @(negedge clk_core);
    phase = "power-up sweep";
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    release_cycle = cycle;
    clocks_must_run = 1'b0;
    ready_must_be_low = 1'b0;
    wait_for_ready();
    ready_must_be_high = 1'b1;
    phase = "idle after power-up";
    repeat (WINDOW_CYCLES) @(posedge clk_core);

    // Core reset alone
    @(negedge clk_core);
    phase = "core reset";
    ready_must_be_high = 1'b0;
    rdata_ready_due = 1'b0;
    #0.1;
    rst_core_n = 1'b0;
    repeat (READY_FALL_CYCLES) @(posedge clk_core);
    ready_must_be_low = 1'b1;
    clocks_must_run = 1'b1;
    repeat (CORE_RESET_CYCLES - READY_FALL_CYCLES) @(posedge clk_core);

    @(negedge clk_core);
    phase = "sweep after core reset";
    rst_core_n = 1'b1;
    release_cycle = cycle;
    clocks_must_run = 1'b0;
    ready_must_be_low = 1'b0;
    wait_for_ready();
    ready_must_be_high = 1'b1;
    phase = "idle after core reset";
    repeat (WINDOW_CYCLES) @(posedge clk_core);

    // Register port reset alone, which leaves the core untouched
    @(negedge clk_cfg);
    phase = "register port reset";
    rst_cfg_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    phase = "idle after register port reset";
    repeat (WINDOW_CYCLES) @(posedge clk_core);

    if (core_samples < 3 * WINDOW_CYCLES || cfg_samples == 0 || clock_samples == 0) begin
      fail($sformatf("too few samples (core %0d, cfg %0d, clock %0d)", core_samples, cfg_samples, clock_samples));
    end
    $display("checked %0d core cycles, %0d register port cycles", core_samples, cfg_samples);
    $display("XCHECK PASS");
    $finish;
  end

  // Ends a run whose sequence stalled.
  initial begin
    #20000;
    fail("time limit reached");
  end

endmodule
