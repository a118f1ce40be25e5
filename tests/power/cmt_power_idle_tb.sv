`timescale 1ns / 1ps

module cmt_power_idle_tb;

  localparam int NUM_BANKS = 8;
  localparam int SCAN_CHAINS = 4 * NUM_BANKS + 32;
  localparam int READY_LIMIT = 2000;    // cycles from reset release to ports ready
  localparam int GATED_LIMIT = 200;     // cycles from ports ready to every bank clock gated

  // CLOCKS AND RESETS
  real  core_half_ns = 0.357;
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  always #(core_half_ns) clk_core = ~clk_core;

  initial begin
    #0.9;
    forever #2.0 clk_cfg = ~clk_cfg;
  end

  // QUIET PORTS
  logic           rq_snd_req_valid = 0, rq_rcv_req_valid = 0, rq_cpl_req_valid = 0, rq_key_req_valid = 0;
  logic           rq_snd_req_ready, rq_rcv_req_ready, rq_cpl_req_ready, rq_key_req_ready;
  logic [5:0]     rq_snd_req_id = 0, rq_rcv_req_id = 0, rq_cpl_req_id = 0, rq_key_req_id = 0;
  logic [1:0]     rq_snd_req_type = 0, rq_rcv_req_type = 0, rq_cpl_req_type = 0, rq_key_req_type = 0;
  logic [23:0]    rq_snd_req_index = 0, rq_rcv_req_index = 0, rq_cpl_req_index = 0, rq_key_req_index = 0;
  logic [3:0]     rq_snd_req_line = 0, rq_rcv_req_line = 0, rq_cpl_req_line = 0, rq_key_req_line = 0;
  logic           rq_snd_req_write = 0, rq_rcv_req_write = 0, rq_cpl_req_write = 0, rq_key_req_write = 0;
  logic [1:0]     rq_snd_req_word = 0, rq_rcv_req_word = 0, rq_cpl_req_word = 0, rq_key_req_word = 0;
  logic [127:0]   rq_snd_req_wdata = 0, rq_rcv_req_wdata = 0, rq_cpl_req_wdata = 0, rq_key_req_wdata = 0;
  logic [15:0]    rq_snd_req_wbe = 0, rq_rcv_req_wbe = 0, rq_cpl_req_wbe = 0, rq_key_req_wbe = 0;
  logic           rq_snd_rsp_valid, rq_rcv_rsp_valid, rq_cpl_rsp_valid, rq_key_rsp_valid;
  logic [5:0]     rq_snd_rsp_id, rq_rcv_rsp_id, rq_cpl_rsp_id, rq_key_rsp_id;
  logic [255:0]   rq_snd_rsp_data, rq_rcv_rsp_data, rq_cpl_rsp_data, rq_key_rsp_data;
  logic           rq_snd_rsp_last, rq_rcv_rsp_last, rq_cpl_rsp_last, rq_key_rsp_last;
  logic           rq_snd_rsp_poison, rq_rcv_rsp_poison, rq_cpl_rsp_poison, rq_key_rsp_poison;
  logic           rq_snd_rsp_credit = 0, rq_rcv_rsp_credit = 0, rq_cpl_rsp_credit = 0, rq_key_rsp_credit = 0;

  logic           dma_rd_valid;
  logic           dma_rd_ready = 1;
  logic [51:0]    dma_rd_addr;
  logic           dma_rd_len;
  logic [6:0]     dma_rd_tag;
  logic           dma_rdata_valid = 0;
  logic           dma_rdata_ready;
  logic [255:0]   dma_rdata = 0;
  logic [6:0]     dma_rdata_tag = 0;
  logic           dma_rdata_last = 0;
  logic           dma_rdata_error = 0;
  logic           dma_wr_valid;
  logic           dma_wr_ready = 1;
  logic [51:0]    dma_wr_addr;
  logic [255:0]   dma_wr_data;
  logic           dma_wr_last;
  logic           dma_wr_poison;

  logic           cfg_req = 0;
  logic           cfg_write = 0;
  logic [7:0]     cfg_addr = 0;
  logic [31:0]    cfg_wdata = 0;
  logic           cfg_ack;
  logic [31:0]    cfg_rdata;

  logic                   scan_en = 0;
  logic                   scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // DUT
  cmt_top #(.NUM_BANKS(NUM_BANKS)) dut (.*);

  // BANK CLOCK ENABLES
  logic [NUM_BANKS-1:0] bank_clock_on;
  logic                 ports_ready;
  logic                 gated = 0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_enable
    assign bank_clock_on[b] = dut.g_bank_clock[b].u_bank_clock.enable;
  end

  assign ports_ready = rq_snd_req_ready && rq_rcv_req_ready && rq_cpl_req_ready && rq_key_req_ready;

  // GATED THROUGH THE WINDOW
  always @(posedge clk_core) begin
    if (gated && bank_clock_on != '0) begin
      $display("IDLE FAIL bank clock enables %b came on again", bank_clock_on);
      $fatal(1, "idle bench");
    end
  end

  // ACTIVITY WINDOW
  logic rsp_valid [4];
  logic rsp_last [4];

  assign rsp_valid = '{rq_snd_rsp_valid, rq_rcv_rsp_valid, rq_cpl_rsp_valid, rq_key_rsp_valid};
  assign rsp_last = '{rq_snd_rsp_last, rq_rcv_rsp_last, rq_cpl_rsp_last, rq_key_rsp_last};

  cmt_power_dump u_power_dump (
    .clk(clk_core),
    .start(gated),
    .rsp_valid(rsp_valid),
    .rsp_last(rsp_last)
  );

  // SEQUENCE
  initial begin
    real period_ns;
    int  waited;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half_ns = period_ns / 2.0;

    repeat (20) @(posedge clk_core);
    rst_core_n = 1;
    rst_cfg_n = 1;

    waited = 0;
    while (!ports_ready) begin
      @(posedge clk_core);
      if (++waited > READY_LIMIT) begin
        $display("IDLE FAIL ports not ready %0d cycles after reset", READY_LIMIT);
        $fatal(1, "idle bench");
      end
    end
    $display("idle: ports ready %0d cycles after reset", waited);

    waited = 0;
    while (bank_clock_on != '0) begin
      @(posedge clk_core);
      if (++waited > GATED_LIMIT) begin
        $display("IDLE FAIL bank clock enables %b still on %0d cycles after ready", bank_clock_on, GATED_LIMIT);
        $fatal(1, "idle bench");
      end
    end
    $display("idle: every bank clock gated %0d cycles after ready", waited);
    gated = 1;
  end

endmodule
