`timescale 1ns / 1ps

module cmt_tb;
  import cmt_tb_pkg::*;

  localparam int SCAN_CHAINS = 4 * NUM_BANKS + 32;
  localparam int PAGE0 = 'h1000;          // first context page of the working sets
  localparam longint CYCLE_LIMIT = 100000;
  localparam longint HANG_CYCLES = 20000;

  // CLOCKS AND RESETS
  real core_half_ns = 0.357;
  logic clk_core = 0;
  logic clk_cfg = 0;
  logic rst_core_n = 0;
  logic rst_cfg_n = 0;

  always #(core_half_ns) clk_core = ~clk_core;

  initial begin
    #0.9;
    forever #2.0 clk_cfg = ~clk_cfg;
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

  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // DUT
  cmt_top dut (
    .clk_core            (clk_core),
    .clk_cfg             (clk_cfg),
    .rst_core_n          (rst_core_n),
    .rst_cfg_n           (rst_cfg_n),
    .rq_snd_req_valid    (req_valid[0]),
    .rq_snd_req_ready    (req_ready[0]),
    .rq_snd_req_id       (req_id[0]),
    .rq_snd_req_type     (req_type[0]),
    .rq_snd_req_index    (req_index[0]),
    .rq_snd_req_line     (req_line[0]),
    .rq_snd_req_write    (req_write[0]),
    .rq_snd_req_word     (req_word[0]),
    .rq_snd_req_wdata    (req_wdata[0]),
    .rq_snd_req_wbe      (req_wbe[0]),
    .rq_snd_rsp_valid    (rsp_valid[0]),
    .rq_snd_rsp_id       (rsp_id[0]),
    .rq_snd_rsp_data     (rsp_data[0]),
    .rq_snd_rsp_last     (rsp_last[0]),
    .rq_snd_rsp_poison   (rsp_poison[0]),
    .rq_snd_rsp_credit   (rsp_credit[0]),
    .rq_rcv_req_valid    (req_valid[1]),
    .rq_rcv_req_ready    (req_ready[1]),
    .rq_rcv_req_id       (req_id[1]),
    .rq_rcv_req_type     (req_type[1]),
    .rq_rcv_req_index    (req_index[1]),
    .rq_rcv_req_line     (req_line[1]),
    .rq_rcv_req_write    (req_write[1]),
    .rq_rcv_req_word     (req_word[1]),
    .rq_rcv_req_wdata    (req_wdata[1]),
    .rq_rcv_req_wbe      (req_wbe[1]),
    .rq_rcv_rsp_valid    (rsp_valid[1]),
    .rq_rcv_rsp_id       (rsp_id[1]),
    .rq_rcv_rsp_data     (rsp_data[1]),
    .rq_rcv_rsp_last     (rsp_last[1]),
    .rq_rcv_rsp_poison   (rsp_poison[1]),
    .rq_rcv_rsp_credit   (rsp_credit[1]),
    .rq_cpl_req_valid    (req_valid[2]),
    .rq_cpl_req_ready    (req_ready[2]),
    .rq_cpl_req_id       (req_id[2]),
    .rq_cpl_req_type     (req_type[2]),
    .rq_cpl_req_index    (req_index[2]),
    .rq_cpl_req_line     (req_line[2]),
    .rq_cpl_req_write    (req_write[2]),
    .rq_cpl_req_word     (req_word[2]),
    .rq_cpl_req_wdata    (req_wdata[2]),
    .rq_cpl_req_wbe      (req_wbe[2]),
    .rq_cpl_rsp_valid    (rsp_valid[2]),
    .rq_cpl_rsp_id       (rsp_id[2]),
    .rq_cpl_rsp_data     (rsp_data[2]),
    .rq_cpl_rsp_last     (rsp_last[2]),
    .rq_cpl_rsp_poison   (rsp_poison[2]),
    .rq_cpl_rsp_credit   (rsp_credit[2]),
    .rq_key_req_valid    (req_valid[3]),
    .rq_key_req_ready    (req_ready[3]),
    .rq_key_req_id       (req_id[3]),
    .rq_key_req_type     (req_type[3]),
    .rq_key_req_index    (req_index[3]),
    .rq_key_req_line     (req_line[3]),
    .rq_key_req_write    (req_write[3]),
    .rq_key_req_word     (req_word[3]),
    .rq_key_req_wdata    (req_wdata[3]),
    .rq_key_req_wbe      (req_wbe[3]),
    .rq_key_rsp_valid    (rsp_valid[3]),
    .rq_key_rsp_id       (rsp_id[3]),
    .rq_key_rsp_data     (rsp_data[3]),
    .rq_key_rsp_last     (rsp_last[3]),
    .rq_key_rsp_poison   (rsp_poison[3]),
    .rq_key_rsp_credit   (rsp_credit[3]),
    .dma_rd_valid        (dma_rd_valid),
    .dma_rd_ready        (dma_rd_ready),
    .dma_rd_addr         (dma_rd_addr),
    .dma_rd_len          (dma_rd_len),
    .dma_rd_tag          (dma_rd_tag),
    .dma_rdata_valid     (dma_rdata_valid),
    .dma_rdata_ready     (dma_rdata_ready),
    .dma_rdata           (dma_rdata),
    .dma_rdata_tag       (dma_rdata_tag),
    .dma_rdata_last      (dma_rdata_last),
    .dma_rdata_error     (dma_rdata_error),
    .dma_wr_valid        (dma_wr_valid),
    .dma_wr_ready        (dma_wr_ready),
    .dma_wr_addr         (dma_wr_addr),
    .dma_wr_data         (dma_wr_data),
    .dma_wr_last         (dma_wr_last),
    .dma_wr_poison       (dma_wr_poison),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // AGENTS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    cmt_tb_requester #(.PORT(p)) u_requester (
      .clk        (clk_core),
      .req_valid  (req_valid[p]),
      .req_ready  (req_ready[p]),
      .req_id     (req_id[p]),
      .req_type   (req_type[p]),
      .req_index  (req_index[p]),
      .req_line   (req_line[p]),
      .req_write  (req_write[p]),
      .req_word   (req_word[p]),
      .req_wdata  (req_wdata[p]),
      .req_wbe    (req_wbe[p]),
      .rsp_valid  (rsp_valid[p]),
      .rsp_id     (rsp_id[p]),
      .rsp_data   (rsp_data[p]),
      .rsp_last   (rsp_last[p]),
      .rsp_poison (rsp_poison[p]),
      .rsp_credit (rsp_credit[p])
    );
  end

  cmt_tb_host u_host (
    .clk             (clk_core),
    .dma_rd_valid    (dma_rd_valid),
    .dma_rd_ready    (dma_rd_ready),
    .dma_rd_addr     (dma_rd_addr),
    .dma_rd_len      (dma_rd_len),
    .dma_rd_tag      (dma_rd_tag),
    .dma_rdata_valid (dma_rdata_valid),
    .dma_rdata_ready (dma_rdata_ready),
    .dma_rdata       (dma_rdata),
    .dma_rdata_tag   (dma_rdata_tag),
    .dma_rdata_last  (dma_rdata_last),
    .dma_rdata_error (dma_rdata_error),
    .dma_wr_valid    (dma_wr_valid),
    .dma_wr_ready    (dma_wr_ready),
    .dma_wr_addr     (dma_wr_addr),
    .dma_wr_data     (dma_wr_data),
    .dma_wr_last     (dma_wr_last),
    .dma_wr_poison   (dma_wr_poison)
  );

  cmt_tb_cfg_master u_cfg (
    .clk       (clk_cfg),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // WATCHDOG
  longint quiet_since = 0;

  always @(posedge clk_core) begin
    int open;
    open = 0;
    for (int p = 0; p < NUM_PORTS; p++) open += outstanding[p];
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL watchdog: run longer than %0d cycles", CYCLE_LIMIT);
      $fatal(1, "watchdog");
    end
    if (open == 0 || core_reset) quiet_since = cycle;
    else if (cycle - quiet_since > HANG_CYCLES && cycle - last_response_cycle > HANG_CYCLES) begin
      $display("BENCH FAIL watchdog: %0d requests open and no response for %0d cycles", open, HANG_CYCLES);
      $fatal(1, "watchdog");
    end
  end

  // COMMON TASKS AND FUNCTIONS
  int test_seed = 1;
  bit status_seen_busy = 0;

  function automatic bit [21:0] page_for(int bank, int n);
    return 22'(PAGE0 + NUM_BANKS * n + bank);
  endfunction

  function automatic bit [27:0] line_of(bit [21:0] page, int set);
    return {page, 6'(set)};
  endfunction

  function automatic request_t addressed(bit [27:0] line_addr);
    request_t request;
    int first;
    bit [23:0] index;
    bit [3:0] line;
    request = '{check: CHECK_EXACT, default: 0};
    first = $urandom_range(3);
    for (int k = 0; k < 5; k++) begin
      int kind;
      kind = k < 4 ? (first + k) % 4 : 0;
      if (model.encode(2'(kind), line_addr, index, line)) begin
        request.kind = 2'(kind);
        request.index = index;
        request.line = line;
        return request;
      end
    end
    fail($sformatf("no request type reaches context line %h", line_addr));
    return request;
  endfunction

  function automatic request_t read_request(bit [27:0] line_addr, check_t check = CHECK_EXACT);
    request_t request;
    request = addressed(line_addr);
    request.check = check;
    return request;
  endfunction

  function automatic request_t write_request(bit [27:0] line_addr, int word, bit [127:0] data, bit [15:0] wbe,
                                             check_t check = CHECK_EXACT);
    request_t request;
    request = addressed(line_addr);
    request.write = 1;
    request.word = 2'(word);
    request.wdata = data;
    request.wbe = wbe;
    request.check = check;
    return request;
  endfunction

  function automatic bit [127:0] random_data();
    return {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)};
  endfunction

  function automatic request_t random_request(bit [27:0] line_addr, int write_percent);
    bit [15:0] wbe;
    if ($urandom_range(99) >= write_percent) return read_request(line_addr);
    wbe = $urandom_range(1) ? 16'hFFFF : 16'($urandom);
    return write_request(line_addr, $urandom_range(3), random_data(), wbe);
  endfunction

  function automatic int send(int port, request_t request);
    request.ticket = next_ticket++;
    results[request.ticket] = '{default: 0};
    results[request.ticket].port = port;
    results[request.ticket].write = request.write;
    req_queue[port].push_back(request);
    return request.ticket;
  endfunction

  task automatic wait_ticket(int ticket);
    longint start;
    start = cycle;
    while (!results[ticket].done) begin
      @(posedge clk_core);
      if (cycle - start > HANG_CYCLES) begin
        fail($sformatf("request %0d of port %0d %s after %0d cycles", ticket, results[ticket].port,
                       results[ticket].accepted ? "not answered" : "not accepted", HANG_CYCLES));
        return;
      end
    end
  endtask

  // Sends one request and waits for its answer.
  task automatic do_request(int port, request_t request, output int ticket);
    ticket = send(port, request);
    wait_ticket(ticket);
  endtask

  task automatic read_now(int port, bit [27:0] line_addr, check_t check = CHECK_EXACT);
    int ticket;
    do_request(port, read_request(line_addr, check), ticket);
  endtask

  task automatic write_now(int port, bit [27:0] line_addr, int word, bit [127:0] data, bit [15:0] wbe,
                           check_t check = CHECK_EXACT);
    int ticket;
    do_request(port, write_request(line_addr, word, data, wbe, check), ticket);
  endtask

  function automatic bit traffic_open();
    for (int p = 0; p < NUM_PORTS; p++)
      if (req_queue[p].size() > 0 || outstanding[p] > 0 || req_valid[p]) return 1;
    return 0;
  endfunction

  // Waits until requests, answers and DMA have been quiet for a while.
  task automatic wait_idle(int quiet = 40);
    int calm;
    calm = 0;
    while (calm < quiet) begin
      @(posedge clk_core);
      if (traffic_open() || host_busy || dma_rd_valid || dma_wr_valid) calm = 0;
      else calm++;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    u_cfg.read(address, data);
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    u_cfg.write(address, data);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if (data != expected) fail($sformatf("register %h %s reads %h, expected %h", address, what, data, expected));
  endtask

  task automatic wait_status_clear(int bit_index);
    bit [31:0] status;
    int polls;
    polls = 0;
    status_seen_busy = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[bit_index]) status_seen_busy = 1;
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS bit %0d stays set", bit_index));
        return;
      end
    end while (status[bit_index]);
  endtask

  task automatic flush();
    reg_write(REG_COMMAND, 32'h1);
    wait_status_clear(1);
  endtask

  task automatic table_invalidate();
    reg_write(REG_COMMAND, 32'h2);
    wait_status_clear(2);
  endtask

  task automatic check_host_copy();
    string message;
    message = model.check_host();
    if (message != "") fail(message);
  endtask

  task automatic counter_delta(bit [7:0] address, ref bit [31:0] last, input int low, input int high, input string what);
    bit [31:0] now;
    reg_read(address, now);
    if (now - last < low || now - last > high)
      fail($sformatf("%s: counter %h rose by %0d, expected %0d to %0d", what, address, now - last, low, high));
    last = now;
  endtask

  task automatic set_traffic_style(int gap, int credit_min, int credit_max);
    for (int p = 0; p < NUM_PORTS; p++) begin
      valid_gap_percent[p] = gap;
      credit_delay_min[p] = credit_min;
      credit_delay_max[p] = credit_max;
    end
  endtask

  task automatic clear_queues();
    for (int p = 0; p < NUM_PORTS; p++) req_queue[p].delete();
  endtask

  // RESET SEQUENCES
  task automatic wait_ports_ready(longint released);
    int waited;
    waited = 0;
    while (!(req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3])) begin
      @(posedge clk_core);
      if (++waited > 5000) begin
        fail("requester ports not ready after reset");
        return;
      end
    end
    if (cycle - released < 128) fail($sformatf("ports ready %0d cycles after reset, before the sweep", cycle - released));
  endtask

  task automatic assert_core_reset();
    rst_core_n = 0;
    core_reset = 1;
    model.core_reset();
  endtask

  task automatic release_core_reset(output longint released);
    @(negedge clk_core);
    rst_core_n = 1;
    core_reset = 0;
    released = cycle;
  endtask

  task automatic program_registers();
    reg_write(REG_BASE0 + 0, 28'h0);
    reg_write(REG_BASE0 + 1, 28'h2000);
    reg_write(REG_BASE0 + 2, 28'h4001);
    reg_write(REG_BASE0 + 3, 28'h3_0000);
    reg_write(REG_STRIDE0 + 0, 6);
    reg_write(REG_STRIDE0 + 1, 7);
    reg_write(REG_STRIDE0 + 2, 8);
    reg_write(REG_STRIDE0 + 3, 10);
    reg_write(REG_TABLE_LO, TABLE_HOST[31:0]);
    reg_write(REG_TABLE_HI, 32'(TABLE_HOST[51:32]));
  endtask

  task automatic start_bench();
    longint released;
    rst_core_n = 0;
    rst_cfg_n = 0;
    core_reset = 1;
    cfg_reset = 1;
    repeat (4) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    cfg_reset = 0;
    release_core_reset(released);
    wait_ports_ready(released);
    program_registers();
  endtask

  // Lines of the given pages of every listed bank, in the given sets.
  function automatic void working_set(ref bit [27:0] lines[$], input int banks[$], input int pages[$], input int sets[$]);
    foreach (banks[b]) foreach (pages[n]) foreach (sets[s]) lines.push_back(line_of(page_for(banks[b], pages[n]), sets[s]));
  endfunction

  task automatic random_burst(bit [27:0] lines[$], int per_port, int write_percent);
    for (int i = 0; i < per_port; i++)
      for (int p = 0; p < NUM_PORTS; p++)
        void'(send(p, random_request(lines[$urandom_range(lines.size() - 1)], write_percent)));
  endtask

  // Reads every line once, so every open outcome is settled.
  task automatic read_back(bit [27:0] lines[$]);
    foreach (lines[k]) void'(send(k % NUM_PORTS, read_request(lines[k])));
    wait_idle();
  endtask

  // TESTS
  function automatic int read_lines_total();
    int total;
    total = 0;
    for (int p = 0; p < NUM_PORTS; p++) total += int'(read_lines_done[p]);
    return total;
  endfunction

  function automatic bit [51:0] host_address(bit [27:0] line_addr);
    bit [45:0] host_line;
    void'(model.translate(line_addr, host_line));
    return {host_line, 6'b0};
  endfunction

  function automatic bit [51:0] entry_address(bit [21:0] page);
    return model.table_base() + {27'b0, page, 3'b0};
  endfunction

  function automatic bit [31:0] inject_word(int bank, int array_select, bit double_flip);
    return 32'h100 | (32'(double_flip) << 5) | (32'(array_select) << 3) | 32'(bank);
  endfunction

  task automatic arm_injection(int bank, int array_select, int first_bit, int second_bit, bit double_flip);
    bit [31:0] status;
    reg_write(REG_INJECT_BITS, (32'(second_bit) << 16) | 32'(first_bit));
    reg_write(REG_INJECT, inject_word(bank, array_select, double_flip));
    reg_read(REG_STATUS, status);
    if (!status[3]) fail("STATUS shows no injection pending after arming");
  endtask

  task automatic injection_done(int bank, int array_select, bit double_flip);
    wait_status_clear(3);
    reg_expect(REG_INJECT, inject_word(bank, array_select, double_flip) & 32'hFF, "after the flip");
    model.write_register(REG_INJECT, inject_word(bank, array_select, double_flip) & 32'hFF);
  endtask

  // Bit of a stored data row for code word w and column c (data 0 to 63, then check 64 to 71).
  function automatic int row_bit(int word, int column);
    return column < 64 ? 64 * word + column : 512 + 8 * word + column - 64;
  endfunction

  // Arms a flip, has one write take it and reads the line back. The write leaves the flipped
  // code words alone, so a flip that lands in it survives to the read. The read follows the
  // write's row write, so the arm has cleared before the next one, and the error counters show
  // whether every flip was made.
  task automatic flip_and_read(int bank, int array_select, int first_bit, int second_bit, bit double_flip,
                               bit [27:0] line_addr, int word, int port);
    reg_write(REG_INJECT_BITS, (32'(second_bit) << 16) | 32'(first_bit));
    reg_write(REG_INJECT, inject_word(bank, array_select, double_flip));
    write_now(port, line_addr, word, random_data(), 16'hFFFF);
    read_now((port + 1) % NUM_PORTS, line_addr);
  endtask

  // WORKLOAD
  // Port p's k-th request goes to bank (2p + k) mod 8, to page key 40 + i and set (9i + bank) mod 64,
  // with i = (k div 8 + 3p) mod 8. The ports read the banks in turn from their own starting banks
  // and sets of their own, 64 lines in all.
  function automatic bit [27:0] stream_line(int port, int k);
    int bank;
    int i;
    bank = (2 * port + k) % NUM_BANKS;
    i = (k / 8 + 3 * port) % 8;
    return line_of(22'(8 * (40 + i) + bank), (9 * i + bank) % 64);
  endfunction

  task automatic test_workload();
    bit [27:0] lines[NUM_PORTS][$];
    int window;
    int first;
    int last;
    real rate;
    real spread_rate;
    int port_first[NUM_PORTS];
    longint window_start;
    int owed[NUM_PORTS];
    int beats[NUM_PORTS];
    int stalled[NUM_PORTS];
    int stalled_credit[NUM_PORTS];
    int stalled_station[NUM_PORTS];
    longint owed_sum[NUM_PORTS];
    int busy[NUM_PORTS];
    set_traffic_style(0, 0, 0);

    // every line cached first
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 64; k++) lines[p].push_back(stream_line(p, k));
    for (int k = 0; k < 64; k++) void'(send(k % NUM_PORTS, read_request(lines[0][k])));
    wait_idle();

    // Every requester presents its next request as soon as req_ready allows and returns each
    // credit in the cycle after the last beat. The rate is taken over 3,000 cycles from cycle 300
    // of the stream.
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 1900; k++) void'(send(p, read_request(lines[p][k % 64])));
    idle(300);
    window = 3000;
    window_start = cycle;
    first = read_lines_total();
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_first[p] = int'(read_lines_done[p]);
      busy[p] = 0;
    end
    for (int t = 0; t < window; t++) begin
      @(negedge clk_core);
      for (int p = 0; p < NUM_PORTS; p++) busy[p] += int'(rsp_valid[p]);
    end
    last = read_lines_total();
    rate = real'(last - first) / real'(window);
    $display("workload: streaming window from cycle %0d to %0d", window_start, window_start + window);
    for (int p = 0; p < NUM_PORTS; p++)
      $display("workload: port %0d %0.3f lines per cycle, output busy %0.2f", p,
               real'(int'(read_lines_done[p]) - port_first[p]) / real'(window), real'(busy[p]) / real'(window));
    begin
      longint total;
      int count;
      total = 0;
      count = 0;
      foreach (results[t]) begin
        if (results[t].done && results[t].accept_cycle >= window_start && results[t].accept_cycle < window_start + window) begin
          total += results[t].rsp_cycle - results[t].accept_cycle;
          count++;
        end
      end
      if (count > 0) $display("workload: %0.1f cycles from handshake to first beat under load", real'(total) / real'(count));
    end
    wait_idle();

    // every port reading lines of any bank
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 700; i++) void'(send(p, read_request(lines[0][$urandom_range(63)])));

    // Port counters of the random-bank window. Lines owed are handshakes less credit pulses since
    // the idle start. At 18 owed the skid queue is full and every credit is spent, so its head
    // waits for credit. At 15 or fewer a credit is free even with two pulses still on their way
    // into the ingress, so a full skid queue waits for the row's station queue.
    for (int p = 0; p < NUM_PORTS; p++) begin
      owed[p] = 0;
      beats[p] = 0;
      stalled[p] = 0;
      stalled_credit[p] = 0;
      stalled_station[p] = 0;
      owed_sum[p] = 0;
    end
    first = 0;
    for (int t = 0; t < 1200; t++) begin
      @(negedge clk_core);
      if (t == 200) first = read_lines_total();
      for (int p = 0; p < NUM_PORTS; p++) begin
        owed[p] += int'(req_valid[p] && req_ready[p]) - int'(rsp_credit[p]);
        if (t >= 200) begin
          beats[p] += int'(rsp_valid[p]);
          owed_sum[p] += owed[p];
          if (req_valid[p] && !req_ready[p]) begin
            stalled[p]++;
            if (owed[p] >= RSP_CREDITS + 2) stalled_credit[p]++;
            if (owed[p] <= RSP_CREDITS - 1) stalled_station[p]++;
          end
        end
      end
    end
    last = read_lines_total();
    spread_rate = real'(last - first) / 1000.0;
    wait_idle();
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    idle(1500);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    for (int p = 0; p < NUM_PORTS; p++)
      $display("workload: random banks, port %0d: output busy %0.2f, %0.1f lines owed, skid queue full %0.2f (for credit %0.2f, for the station queue %0.2f)",
               p, real'(beats[p]) / 1000.0, real'(owed_sum[p]) / 1000.0, real'(stalled[p]) / 1000.0,
               real'(stalled_credit[p]) / 1000.0, real'(stalled_station[p]) / 1000.0);
    $display("FIGURE random_bank_lines_per_cycle %0.2f", spread_rate);
    $display("FIGURE lines_per_cycle %0.2f", rate);
    if (rate < 1.995) fail($sformatf("%0.3f lines per cycle with all ports streaming hits, below 2.0", rate));
  endtask

  // LATENCY
  task automatic test_latency();
    int low;
    int high;
    int latency;
    int ticket;
    int port;
    int bank;
    int miss_worst;
    bit [51:0] address;
    set_traffic_style(0, 0, 0);

    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 4; s++) void'(send(b % NUM_PORTS, read_request(line_of(page_for(b, 0), s))));
      void'(send(b % NUM_PORTS, read_request(line_of(page_for(b, 1), 0))));
    end
    wait_idle();

    // first hit after an idle gap, every port and bank
    low = 1000;
    high = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        idle(60);
        do_request(p, read_request(line_of(page_for(b, 0), (p + b) % 4)), ticket);
        latency = int'(results[ticket].rsp_cycle - results[ticket].accept_cycle);
        if (latency < low) low = latency;
        if (latency > high) high = latency;
      end
    end

    // single hits separated by idle gaps
    for (int i = 0; i < 120; i++) begin
      idle($urandom_range(80, 4));
      port = $urandom_range(NUM_PORTS - 1);
      bank = $urandom_range(NUM_BANKS - 1);
      do_request(port, read_request(line_of(page_for(bank, 0), $urandom_range(3))), ticket);
      latency = int'(results[ticket].rsp_cycle - results[ticket].accept_cycle);
      if (latency < low) low = latency;
      if (latency > high) high = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", high);
    $display("FIGURE hit_latency_spread_cycles %0d", high - low);

    // line miss whose translation is cached
    miss_worst = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      idle(60);
      do_request(b % NUM_PORTS, read_request(line_of(page_for(b, 1), 1 + b)), ticket);
      address = host_address(line_of(page_for(b, 1), 1 + b));
      if (!host_rd_first_valid.exists(address)) fail($sformatf("no line read seen for bank %0d", b));
      else begin
        latency = int'(host_rd_first_valid[address] - results[ticket].accept_cycle);
        if (latency > miss_worst) miss_worst = latency;
      end
    end
    $display("FIGURE miss_issue_cycles %0d", miss_worst);

    if (high > 12) fail($sformatf("hit latency %0d cycles, above the bound of 12", high));
    if (high != low) fail($sformatf("hit latency varies from %0d to %0d cycles", low, high));
    if (miss_worst > 11) fail($sformatf("miss issue %0d cycles, above the bound of 11", miss_worst));
  endtask

  // WORKLOAD AT FOUR BANKS
  // Port p's k-th request goes to bank (p + k) mod 4, to page key 40 + i and set (9i + bank) mod 64,
  // with i = 2p + (k div 4) mod 2. Every port reads eight lines of its own, 32 lines in all.
  function automatic bit [27:0] four_bank_line(int port, int k);
    int bank;
    int i;
    bank = (port + k) % 4;
    i = 2 * port + (k / 4) % 2;
    return line_of(22'(4 * (40 + i) + bank), (9 * i + bank) % 64);
  endfunction

  task automatic test_workload_four_banks();
    bit [27:0] lines[NUM_PORTS][8];
    int warmup;
    int window;
    int requests;
    int first;
    int port_first[NUM_PORTS];
    int port_lines[NUM_PORTS];
    int busy[NUM_PORTS];
    longint window_start;
    real rate;
    set_traffic_style(0, 0, 0);

    // every line cached first
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < 8; k++) begin
        lines[p][k] = four_bank_line(p, k);
        void'(send(p, read_request(lines[p][k])));
      end
    wait_idle();

    // streaming hits
    warmup = 1500;
    window = 3000;
    // A port takes at most one line every two cycles, so these requests outlast the window.
    requests = (warmup + window) / 2 + 100;
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < requests; k++) void'(send(p, read_request(lines[p][k % 8])));
    idle(warmup);
    window_start = cycle;
    first = read_lines_total();
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_first[p] = int'(read_lines_done[p]);
      busy[p] = 0;
    end
    for (int t = 0; t < window; t++) begin
      @(negedge clk_core);
      for (int p = 0; p < NUM_PORTS; p++) busy[p] += int'(rsp_valid[p]);
    end
    rate = real'(read_lines_total() - first) / real'(window);
    for (int p = 0; p < NUM_PORTS; p++) port_lines[p] = int'(read_lines_done[p]) - port_first[p];
    wait_idle();

    // figures
    $display("workload: four banks, streaming window from cycle %0d to %0d", window_start, window_start + window);
    for (int p = 0; p < NUM_PORTS; p++) begin
      $display("workload: port %0d output busy %0.2f", p, real'(busy[p]) / real'(window));
      $display("FIGURE port%0d_lines_per_cycle %0.3f", p, real'(port_lines[p]) / real'(window));
    end
    $display("FIGURE lines_per_cycle %0.2f", rate);
    if (rate < 1.995) fail($sformatf("%0.3f lines per cycle at four banks with all ports streaming hits, below 2.0", rate));
  endtask

  // RANDOM
  task automatic test_random();
    bit [27:0] lines[$];
    host_latency_min = 8;
    host_latency_max = 90;
    host_rd_ready_percent = 80;
    host_wr_ready_percent = 70;
    set_traffic_style(25, 0, 15);

    // Even seeds run a slow host and requesters that take up to 60 cycles to free a line.
    if (test_seed % 2 == 0) begin
      host_latency_max = 250;
      host_rd_ready_percent = 40;
      host_wr_ready_percent = 30;
      set_traffic_style(5, 0, 60);
    end

    // Five pages share each bank and set, and four of their keys share a table set. Sets 1 and 17
    // differ only in bit 4. Even seeds put the whole set on one line per page, with more writes.
    if (test_seed % 2 == 1) working_set(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 128, 256, 384}, '{0, 1, 5, 17});
    else working_set(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 128, 256, 384}, '{7});
    random_burst(lines, 250, test_seed % 2 == 1 ? 45 : 60);
    idle(1500);
    host_wr_stall = 1;
    idle(400);
    host_wr_stall = 0;
    random_burst(lines, 250, test_seed % 2 == 1 ? 45 : 60);
    wait_idle();

    flush();
    check_host_copy();
    set_traffic_style(0, 0, 2);
    read_back(lines);
  endtask

  // CORE RESET
  bit [31:0] side_data = 0;
  bit side_done = 0;
  bit side_completed = 0;

  task automatic side_access(bit write, bit [7:0] address, bit [31:0] data);
    side_done = 0;
    fork
      begin
        u_cfg.access(write, address, data, side_data, side_completed);
        side_done = 1;
      end
    join_none
  endtask

  task automatic wait_side();
    while (!side_done) @(posedge clk_cfg);
  endtask

  longint ready_rise [NUM_PORTS] = '{default: 0};

  // first cycle each port is ready after a core reset
  always @(posedge clk_core) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (core_reset) ready_rise[p] = 0;
      else if (req_ready[p] && ready_rise[p] == 0) ready_rise[p] = cycle;
    end
  end

  // The bench drives rst_core_n as an input of clk_core: it changes just after a rising edge.
  task automatic core_reset_after_edge();
    @(posedge clk_core);
    #(core_half_ns * 0.2);
    assert_core_reset();
  endtask

  task automatic release_core_after_edge(output longint released);
    @(posedge clk_core);
    #(core_half_ns * 0.2);
    rst_core_n = 1;
    core_reset = 0;
    released = cycle;
  endtask

  // Transfers at the ports that a reset can meet: a request taken, a response beat, a DMA read
  // request taken, a read data beat taken and a write-back beat taken.
  function automatic string transfer_name(int kind);
    case (kind)
      0: return "request";
      1: return "response beat";
      2: return "DMA read request";
      3: return "read data beat";
      4: return "write-back beat";
      default: return "none";
    endcase
  endfunction

  // Read just after an edge: a transfer of the kind completes at the next edge unless a reset
  // comes first, since every signal of the handshake is then settled until that edge.
  function automatic bit transfer_due(int kind);
    bit due;
    due = 0;
    case (kind)
      0: for (int p = 0; p < NUM_PORTS; p++) due |= req_valid[p] && req_ready[p];
      1: for (int p = 0; p < NUM_PORTS; p++) due |= rsp_valid[p];
      2: due = dma_rd_valid && dma_rd_ready;
      3: due = dma_rdata_valid && dma_rdata_ready;
      4: due = dma_wr_valid && dma_wr_ready;
      default: due = 1;
    endcase
    return due;
  endfunction

  // Requests open on all four ports, reads taken by the host and not yet answered (or waiting at
  // dma_rd), and a write-back on its way (waiting at dma_wr, or with only beat 0 taken).
  function automatic bit traffic_in_flight();
    for (int p = 0; p < NUM_PORTS; p++) if (outstanding[p] == 0) return 0;
    if (host_reads_pending == 0 && !dma_rd_valid) return 0;
    return dma_wr_valid || u_host.wr_half;
  endfunction

  // Polls STATUS until bit 0 shows that every bank has finished its sweep. req_ready rises only
  // after that, so a read started after a port was ready must show bit 0. During the sweep STATUS
  // reads 0 in bits 3:1 and NUM_BANKS in bits 11:8.
  task automatic sweep_status(string what);
    bit [31:0] status;
    longint started;
    int polls;
    polls = 0;
    do begin
      started = cycle;
      reg_read(REG_STATUS, status);
      if (status[3:1] != 0 || status[11:8] != 4'(NUM_BANKS))
        fail($sformatf("%s: STATUS reads %h after the core reset", what, status));
      for (int p = 0; p < NUM_PORTS; p++)
        if (!status[0] && ready_rise[p] != 0 && ready_rise[p] < started)
          fail($sformatf("%s: port %0d ready in cycle %0d, before a STATUS read from cycle %0d showed the sweep running",
                         what, p, ready_rise[p], started));
      if (++polls > 100) begin
        fail($sformatf("%s: STATUS[0] does not rise after the core reset", what));
        break;
      end
    end while (!status[0]);
  endtask

  // Core reset in traffic. The reset is asserted just after an edge at which requests are open on
  // all four ports, DMA reads and a write-back are in flight, a register read is in progress and a
  // transfer of the given kind would complete at the next edge; the agents check that it does
  // not and that every handshake output is low from that edge on. The requests queued during the
  // reset must be accepted in the first cycle their port is ready, and no port may be ready before
  // STATUS[0] or sooner than 128 cycles after the release.
  task automatic core_reset_in_traffic(bit [27:0] lines[$], int hold_cycles, int kind);
    longint released;
    int tickets[NUM_PORTS];
    int waited;
    string what;
    what = $sformatf("core reset at a %s", transfer_name(kind));
    random_burst(lines, 60, 50);
    idle(150);
    side_access(0, REG_BASE0 + 1, 0);
    waited = 0;
    forever begin
      @(posedge clk_core);
      #(core_half_ns * 0.2);
      if (side_done) begin
        if (!side_completed || side_data != 32'h2000) fail($sformatf("%s: register read gave %h", what, side_data));
        side_access(0, REG_BASE0 + 1, 0);
      end
      if (!side_done && (cfg_req || cfg_ack) && traffic_in_flight() && transfer_due(kind)) break;
      if (++waited > 4000) begin
        fail($sformatf("%s: no such cycle in mid-traffic", what));
        break;
      end
    end
    $display("reset_core: %s in cycle %0d", what, cycle);
    clear_queues();
    assert_core_reset();
    for (int p = 0; p < NUM_PORTS; p++) tickets[p] = send(p, read_request(line_of(page_for(p, 5), 20 + p)));
    idle(hold_cycles);
    release_core_after_edge(released);
    wait_side();
    if (!side_completed) fail($sformatf("%s: register read across the reset did not complete", what));
    else if (side_data != 32'h2000 && side_data != 0) fail($sformatf("%s: register read across the reset gave %h", what, side_data));
    sweep_status(what);
    wait_ports_ready(released);
    for (int p = 0; p < NUM_PORTS; p++) begin
      wait_ticket(tickets[p]);
      if (results[tickets[p]].accept_cycle != ready_rise[p])
        fail($sformatf("%s: port %0d accepted in cycle %0d, ready since %0d", what, p, results[tickets[p]].accept_cycle,
                       ready_rise[p]));
    end
    program_registers();
  endtask

  task automatic test_reset_core();
    bit [27:0] lines[$];
    longint released;
    bit [31:0] data;
    host_latency_min = 30;
    host_latency_max = 120;
    host_rd_ready_percent = 70;
    host_wr_ready_percent = 30;
    set_traffic_style(10, 0, 8);
    // six pages to a set of four ways, so dirty lines are evicted and written back
    working_set(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5}, '{0, 3});

    $display("reset_core: reset in traffic");
    core_reset_in_traffic(lines, 12, 0);
    core_reset_in_traffic(lines, 3, 1);
    core_reset_in_traffic(lines, 1, 2);
    core_reset_in_traffic(lines, 6, 3);
    core_reset_in_traffic(lines, 2, 4);
    wait_idle();
    host_rd_ready_percent = 100;
    host_wr_ready_percent = 100;

    // reset before the register access executes
    $display("reset_core: reset before a register access executes");
    side_access(0, REG_ID, 0);
    @(posedge cfg_req);
    core_reset_after_edge();
    idle(20);
    release_core_after_edge(released);
    wait_side();
    if (!side_completed || side_data != ID_VALUE) fail($sformatf("ID read across a core reset gave %h", side_data));
    sweep_status("reset before an ID read");
    wait_ports_ready(released);
    side_access(1, REG_BASE0 + 2, 32'h1234);
    @(posedge cfg_req);
    core_reset_after_edge();
    idle(20);
    release_core_after_edge(released);
    wait_side();
    wait_ports_ready(released);
    if (!side_completed) fail("register write across a core reset did not complete");
    reg_expect(REG_BASE0 + 2, 32'h1234, "written across a core reset");
    side_access(1, REG_TABLE_LO, 32'hFFFF_F000);
    @(posedge cfg_req);
    core_reset_after_edge();
    idle(20);
    release_core_after_edge(released);
    wait_side();
    wait_ports_ready(released);
    if (!side_completed) fail("register write across a core reset did not complete");
    reg_expect(REG_TABLE_LO, 32'hFFFF_F000, "written across a core reset");

    // reset after the register read executed
    $display("reset_core: reset after a register read executed");
    program_registers();
    side_access(0, REG_BASE0 + 1, 0);
    @(posedge cfg_ack);
    core_reset_after_edge();
    idle(20);
    release_core_after_edge(released);
    wait_side();
    if (!side_completed || side_data != 32'h2000) fail($sformatf("read completed across a core reset gave %h", side_data));
    wait_ports_ready(released);

    // reset at several points of a read
    $display("reset_core: reset at several points of a register read");
    for (int delay = 2; delay < 40; delay += 6) begin
      reg_write(REG_BASE0 + 1, 28'h2000);
      side_access(0, REG_BASE0 + 1, 0);
      @(posedge cfg_req);
      idle(delay);
      #(core_half_ns * 0.2);
      assert_core_reset();
      idle(10);
      release_core_after_edge(released);
      wait_side();
      if (!side_completed || (side_data != 32'h2000 && side_data != 0))
        fail($sformatf("read with a core reset %0d cycles in gave %h", delay, side_data));
      wait_ports_ready(released);
    end

    program_registers();
    random_burst(lines, 40, 50);
    wait_idle();
    flush();
    check_host_copy();
  endtask

  // CORE RESET PULSE
  // A pulse on rst_core_n in mid-traffic, falling fall_ps after a rising edge of clk_core and rising
  // rise_ps after it. A rise before the next edge gives a pulse that no edge sees. The requesters
  // and the host are reset by the same pulse, and the block must then behave as after any core
  // reset: no port ready and no DMA request before the sweep has ended, and the requests queued
  // during the reset taken in the first cycle that their port is ready.
  task automatic reset_pulse_in_traffic(bit [27:0] lines[$], int fall_ps, int rise_ps, int kind);
    longint released;
    int tickets[NUM_PORTS];
    int waited;
    string what;
    what = $sformatf("core reset pulse from %0d to %0d ps after an edge, at a %s", fall_ps, rise_ps, transfer_name(kind));
    random_burst(lines, 60, 50);
    idle(150);
    waited = 0;
    forever begin
      @(posedge clk_core);
      #(fall_ps / 1000.0);
      if (traffic_in_flight() && transfer_due(kind)) break;
      if (++waited > 4000) begin
        fail($sformatf("%s: no such cycle in mid-traffic", what));
        break;
      end
    end
    $display("reset_pulse: %s in cycle %0d", what, cycle);
    clear_queues();
    assert_core_reset();
    #((rise_ps - fall_ps) / 1000.0);
    rst_core_n = 1;
    core_reset = 0;
    released = cycle;
    for (int p = 0; p < NUM_PORTS; p++) tickets[p] = send(p, read_request(line_of(page_for(p, 5), 20 + p)));

    // What the ports show at the first edge after the pulse was launched before it.
    @(posedge clk_core);
    #(core_half_ns * 0.2);
    for (int p = 0; p < NUM_PORTS; p++) ready_rise[p] = 0;
    wait_ports_ready(released);
    for (int p = 0; p < NUM_PORTS; p++) begin
      wait_ticket(tickets[p]);
      if (results[tickets[p]].accept_cycle != ready_rise[p])
        fail($sformatf("%s: port %0d accepted in cycle %0d, ready since %0d", what, p, results[tickets[p]].accept_cycle,
                       ready_rise[p]));
    end
    program_registers();
  endtask

  task automatic test_reset_pulse();
    bit [27:0] lines[$];
    host_latency_min = 30;
    host_latency_max = 120;
    host_rd_ready_percent = 70;
    host_wr_ready_percent = 30;
    set_traffic_style(10, 0, 8);
    // six pages to a set of four ways, so dirty lines are evicted and written back
    working_set(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5}, '{0, 3});

    // pulses between two edges, then one across an edge
    for (int k = 0; k < 5; k++) reset_pulse_in_traffic(lines, 20 + 45 * k, 120 + 130 * k, k);
    reset_pulse_in_traffic(lines, 150, 850, 2);

    wait_idle();
    host_rd_ready_percent = 100;
    host_wr_ready_percent = 100;
    random_burst(lines, 40, 50);
    wait_idle();
    flush();
    check_host_copy();
  endtask

  // REUSED MISS ENTRY
  // A request whose line has returned waits in the replay queue while a flush walk holds its set,
  // and its miss entry is taken meanwhile by a miss of another page whose table fetch fails. The
  // request must take poison only from the fetch that it waited for. Three dirty lines of set 0
  // keep the walk at set 0 while dma_wr_ready is low, and the waiting request's line read takes
  // 200 cycles, so it returns after the walk has reached the set.
  task automatic reused_miss(int bank, bit write, int failure);
    bit [27:0] x;
    bit [21:0] page;
    bit [51:0] address;
    int waiting;
    int failed;
    string what;
    what = $sformatf("bank %0d: %s behind a flush, miss entry reused by a %s", bank, write ? "write" : "read",
                     failure == 0 ? "table entry not present" : failure == 1 ? "failed table read" : "failed line read");
    $display("reused_miss: %s", what);
    for (int n = 0; n < 3; n++) write_now(n, line_of(page_for(bank, n), 0), n, random_data(), 16'hFFFF);
    x = line_of(page_for(bank, 3), 0);
    read_now(3, line_of(page_for(bank, 3), 1));
    wait_idle();

    host_wr_stall = 1;
    host_latency_min = 200;
    host_latency_max = 200;
    if (write) waiting = send(0, write_request(x, 2, random_data(), 16'hFFFF));
    else waiting = send(0, read_request(x));
    idle(20);
    host_latency_min = 30;
    host_latency_max = 30;
    reg_write(REG_COMMAND, 32'h1);
    idle(400);

    // a miss of another page of the bank that fails
    page = page_for(bank, 9);
    case (failure)
      0: model.set_entry(page, model.default_frame(page), 0);
      1: host_error_beats[entry_address(page)] = 2'b01;
      default: begin
        read_now(1, line_of(page, 6));
        host_error_beats[host_address(line_of(page, 5))] = 2'b01;
      end
    endcase
    failed = send(1, read_request(line_of(page, 5), CHECK_POISON_ZERO));
    wait_ticket(failed);
    if (results[waiting].done) fail($sformatf("%s: answered before the write-backs were let go", what));
    host_wr_stall = 0;
    wait_status_clear(1);
    wait_ticket(waiting);
    read_now(2, x);
    if (failure == 0) model.set_entry(page, model.default_frame(page), 1);
    wait_idle();
  endtask

  task automatic test_reused_miss();
    host_latency_min = 30;
    host_latency_max = 30;
    set_traffic_style(0, 0, 2);
    reused_miss(2, 1, 0);
    reused_miss(5, 1, 1);
    reused_miss(6, 0, 2);
    flush();
    check_host_copy();
  endtask

  // WRITE-BACK ORDER
  // The write-back buffers of a bank must keep their lines' addresses until each line's own last
  // beat has been taken at dma_wr, whatever the order in which they start and finish. Four dirty
  // lines fill a set. With dma_wr_ready low, a miss evicts the first (L0). The host then takes
  // exactly one line, and a second miss evicts L1. The host is let go at a sweep of delays after
  // that miss (negative delay) or before it, so that L1's write-back starts around the cycle in
  // which L0's write-back is answered. A third miss evicts L2 while L1 waits,
  // the host takes one more line, and every line of the set is read again. The read of L2 must wait
  // for L2's write-back and return its written data.
  task automatic writeback_round(int bank, int set, int delay);
    bit [27:0] lines[7];
    int tickets[$];
    int taken;
    int waited;
    for (int k = 0; k < 7; k++) lines[k] = line_of(page_for(bank, k), set);
    for (int k = 0; k < 4; k++) write_now(k, lines[k], k, random_data(), 16'hFFFF);
    wait_idle();

    host_wr_stall = 1;
    tickets.push_back(send(0, read_request(lines[4])));
    waited = 0;
    while (!dma_wr_valid) begin
      idle(1);
      if (++waited > 1000) begin
        fail($sformatf("bank %0d set %0d: first write-back not seen", bank, set));
        break;
      end
    end
    wait_ticket(tickets[0]);
    idle(20);

    taken = host_wr_count;
    if (delay < 0) begin
      tickets.push_back(send(1, read_request(lines[5])));
      idle(-delay);
    end
    host_wr_lines_left = 1;
    host_wr_stall = 0;
    if (delay >= 0) begin
      idle(delay);
      tickets.push_back(send(1, read_request(lines[5])));
    end
    wait_ticket(tickets[1]);
    waited = 0;
    while (host_wr_count == taken) begin
      idle(1);
      if (++waited > 1000) begin
        fail($sformatf("bank %0d set %0d: first write-back not taken", bank, set));
        break;
      end
    end
    idle(30);

    tickets.push_back(send(2, read_request(lines[6])));
    wait_ticket(tickets[2]);
    idle(30);
    taken = host_wr_count;
    host_wr_lines_left = 1;
    waited = 0;
    while (host_wr_count == taken) begin
      idle(1);
      if (++waited > 1000) begin
        fail($sformatf("bank %0d set %0d: second write-back not taken", bank, set));
        break;
      end
    end
    idle(20);

    for (int k = 0; k < 4; k++) void'(send(k, read_request(lines[k])));
    idle(100);
    host_wr_lines_left = -1;
    wait_idle();
  endtask

  task automatic test_writeback_order();
    host_latency_min = 10;
    host_latency_max = 10;
    set_traffic_style(0, 0, 2);
    // L1 waits about 40 cycles for its column's token, so these delays place its start on both
    // sides of the cycle in which L0's write-back is answered.
    for (int bank = 0; bank < NUM_BANKS; bank += 3)
      for (int delay = -48; delay <= -34; delay++) writeback_round(bank, delay + 48, delay);
    flush();
    check_host_copy();
  endtask

  // RESPONSE BUFFER ROOM
  // Every line that a bank admits must find room in its response buffer. Eight requests of bank 1,
  // reads and writes of all four ports, miss on lines held at the host. Every port is loaded with
  // reads of the other banks, a table invalidate is started, and the held lines are let go, so
  // their fills return while the table sweep holds the replays back. When the sweep ends, the eight
  // replays enter the lookup together while every port takes lines of the other banks, so bank 1's
  // lines wait in its buffer. A burst of reads and writes to bank 1 follows. Every request must be
  // answered within a bound.
  task automatic wait_answered(int ticket, int bound, string what);
    int waited;
    waited = 0;
    while (!results[ticket].done) begin
      idle(1);
      if (++waited > bound) begin
        fail($sformatf("%s: request %0d of port %0d %s after %0d cycles", what, ticket, results[ticket].port,
                       results[ticket].accepted ? "not answered" : "not accepted", bound));
        return;
      end
    end
  endtask

  // banks other than bank 1 in turn
  function automatic int other_bank(int n);
    int bank;
    bank = n % (NUM_BANKS - 1);
    return bank + int'(bank >= 1);
  endfunction

  task automatic response_round(int round, int lead, int release_delay);
    bit [27:0] missed[8];
    bit [27:0] hits[NUM_BANKS][4];
    int ports[8];
    bit writes[8];
    int tickets[$];
    int waited;
    string what;
    what = $sformatf("round %0d (other banks' reads %0d cycles before the table invalidate, lines let go %0d cycles after it)",
                     round, lead, release_delay);
    ports = '{0, 1, 2, 3, 0, 1, 2, 3};
    writes = '{1, 0, 1, 0, 1, 0, 0, 0};
    for (int b = 0; b < NUM_BANKS; b++)
      for (int k = 0; k < 4; k++) hits[b][k] = line_of(page_for(b, 40 + k), round);
    for (int k = 0; k < 8; k++) missed[k] = line_of(page_for(1, 44 + k), (8 * k + round + 1) % 64);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int k = 0; k < 4; k++) void'(send((b + k) % NUM_PORTS, read_request(hits[b][k])));
    for (int k = 0; k < 8; k++) void'(send(ports[k], read_request(line_of(page_for(1, 44 + k), 62 - round))));
    wait_idle();

    // misses of bank 1, held at the host
    for (int k = 0; k < 8; k++) begin
      host_hold[host_address(missed[k])] = 1;
      tickets.push_back(send(ports[k], writes[k] ? write_request(missed[k], k % 4, random_data(), 16'hFFFF)
                                                 : read_request(missed[k])));
    end
    waited = 0;
    foreach (missed[k])
      while (line_reads_of(host_line_of(missed[k])) == 0) begin
        idle(1);
        if (++waited > 2000) begin
          fail($sformatf("%s: line read of %h not seen", what, missed[k]));
          break;
        end
      end

    // every port reading the other banks, then the table invalidate and the fills
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < NUM_PORTS; p++) tickets.push_back(send(p, read_request(hits[other_bank(i + 2 * p)][(i / 7 + p) % 4])));
    idle(lead);
    side_access(1, REG_COMMAND, 32'h2);
    wait_side();
    idle(release_delay);
    foreach (missed[k]) host_hold.delete(host_address(missed[k]));
    for (int k = 0; k < 6; k++)
      tickets.push_back(send(k % 3, k % 3 == 0 ? write_request(missed[k], 0, random_data(), 16'hFFFF) : read_request(missed[7 - k])));
    foreach (tickets[k]) wait_answered(tickets[k], 3000, what);
    wait_status_clear(2);
    wait_idle();
  endtask

  task automatic test_response_overflow();
    int leads[3] = '{0, 20, 60};
    host_latency_min = 8;
    host_latency_max = 8;
    set_traffic_style(0, 0, 0);
    for (int round = 0; round < 30; round++) response_round(round, leads[round / 10], 12 * (round % 10));
  endtask

  // CLK_CFG RESET
  // Waits for the phase of the register access in progress at which the clk_cfg reset is to be
  // asserted, and returns just after that clk_cfg edge, as the bench drives rst_cfg_n:
  //   0  the edge after which cfg_req is high, before the port has seen it
  //   1  two edges later, with the access pending or executing in the core
  //   2  the edge after which cfg_ack is high, so the access would complete at the next edge
  //   3  the edge after which cfg_req is low again and cfg_ack still high
  // found is 0 if the access completed first.
  task automatic wait_cfg_phase(int phase, output bit found);
    int waited;
    found = 0;
    if (phase <= 1) begin
      @(posedge cfg_req);
      #(0.2);
      if (phase == 1) begin
        repeat (2) @(posedge clk_cfg);
        #(0.2);
      end
      found = !side_done;
      return;
    end
    waited = 0;
    while (!side_done && waited < 2000) begin
      waited++;
      @(posedge clk_cfg);
      #(0.2);
      if (phase == 2 && cfg_ack && cfg_req && !u_cfg.ack_seen) found = 1;
      if (phase == 3 && cfg_ack && !cfg_req) found = 1;
      if (found) return;
    end
  endtask

  // The clk_cfg reset alone, in mid-traffic at the core ports and at a chosen phase of a register
  // access. The core ports go on through it, and an access started in the first clk_cfg cycle
  // after the release is executed normally; cfg_ack is checked by the register master from the
  // first edge of the reset.
  task automatic test_reset_cfg();
    bit [27:0] lines[$];
    bit [31:0] data;
    bit done;
    bit found;
    int phases[5];
    int tries;
    int waited;
    int open_at[NUM_PORTS];
    int answered[NUM_PORTS];
    bit reads_at;
    bit writeback_at;
    int rdata_beats;
    int wr_beats;
    phases = '{0, 1, 2, 2, 3};
    host_latency_min = 10;
    host_latency_max = 60;
    host_rd_ready_percent = 70;
    host_wr_ready_percent = 30;
    set_traffic_style(10, 0, 6);
    // six pages to a set of four ways, so dirty lines are evicted and written back
    working_set(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4, 5}, '{2, 3});

    for (int round = 0; round < 5; round++) begin
      random_burst(lines, 50, 40);
      idle(100);

      // a register access, write or read, at its phase while requests, DMA reads and a
      // write-back are in flight
      tries = 0;
      forever begin
        // A try that missed its phase may have let the burst drain, so more traffic is sent.
        if (tries > 0 && !traffic_in_flight()) random_burst(lines, 20, 40);
        waited = 0;
        while (!traffic_in_flight() && waited < 3000) begin
          waited++;
          @(posedge clk_core);
        end
        side_access(round % 2 == 0, REG_INJECT_BITS, 32'h0123_0045 + round);
        wait_cfg_phase(phases[round], found);
        if (found && traffic_in_flight()) break;
        wait_side();
        if (!side_completed) fail("register access without a reset did not complete");
        if (++tries > 20) begin
          fail($sformatf("clk_cfg reset round %0d: no point in mid-traffic at phase %0d", round, phases[round]));
          break;
        end
      end
      if (round % 2 == 1) $display("reset_cfg: round %0d, reset at phase %0d of a register read in cycle %0d", round,
                                   phases[round], cycle);
      else $display("reset_cfg: round %0d, reset at phase %0d of a register write in cycle %0d", round, phases[round], cycle);
      rst_cfg_n = 0;
      cfg_reset = 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        open_at[p] = outstanding[p];
        answered[p] = 0;
      end
      reads_at = host_reads_pending > 0;
      writeback_at = dma_wr_valid || u_host.wr_half;
      rdata_beats = 0;
      wr_beats = 0;

      // about 30 clk_cfg cycles, in which the core ports go on
      repeat (168) begin
        @(posedge clk_core);
        for (int p = 0; p < NUM_PORTS; p++) if (rsp_valid[p] && rsp_last[p]) answered[p]++;
        if (dma_rdata_valid && dma_rdata_ready) rdata_beats++;
        if (dma_wr_valid && dma_wr_ready) wr_beats++;
      end
      wait_side();
      if (side_completed) fail("register access completed across a clk_cfg reset");
      if (cfg_ack) fail("cfg_ack high in clk_cfg reset");
      for (int p = 0; p < NUM_PORTS; p++)
        if (open_at[p] > 0 && answered[p] == 0)
          fail($sformatf("port %0d answered none of its %0d open requests during the clk_cfg reset", p, open_at[p]));
      if (reads_at && rdata_beats == 0) fail("no read data taken at dma_rdata during the clk_cfg reset");
      if (writeback_at && wr_beats == 0) fail("no write-back beat taken at dma_wr during the clk_cfg reset");

      // An access started in the first clk_cfg cycle after the release: cfg_req rises with
      // rst_cfg_n, just after the same edge. Reads of ID and writes of CONTROL take turns.
      u_cfg.post_at_release(round % 2 == 1, round % 2 == 1 ? REG_CONTROL : REG_ID, 0);
      @(posedge clk_cfg);
      #(0.2);
      rst_cfg_n = 1;
      cfg_reset = 0;
      u_cfg.wait_finished(data, done);
      if (!done) fail("access started in the first clk_cfg cycle after the reset did not complete");
      else if (round % 2 == 0 && data != ID_VALUE)
        fail($sformatf("ID read started in the first clk_cfg cycle after the reset gave %h", data));
      if (round % 2 == 1) begin
        reg_expect(REG_CONTROL, 0, "written in the first clk_cfg cycle after the reset");
        reg_write(REG_CONTROL, 1);
      end

      reg_expect(REG_ID, ID_VALUE, "after clk_cfg reset");
      reg_read(REG_INJECT_BITS, data);
      if (data != 0 && data != 32'h0123_0045 + round && data != model.expected_register(REG_INJECT_BITS))
        fail($sformatf("INJECT_BITS reads %h after an abandoned write", data));
      model.write_register(REG_INJECT_BITS, data);
      for (int k = 0; k < 4; k++) begin
        reg_expect(REG_BASE0 + k, model.expected_register(REG_BASE0 + k), "after clk_cfg reset");
        reg_expect(REG_STRIDE0 + k, model.expected_register(REG_STRIDE0 + k), "after clk_cfg reset");
      end
      reg_expect(REG_TABLE_LO, model.expected_register(REG_TABLE_LO), "after clk_cfg reset");
      reg_expect(REG_TABLE_HI, model.expected_register(REG_TABLE_HI), "after clk_cfg reset");
      reg_write(REG_INJECT_BITS, 0);
      wait_idle();
    end
    host_rd_ready_percent = 100;
    host_wr_ready_percent = 100;
    flush();
    check_host_copy();
  endtask

  // ERROR INJECTION
  task automatic test_errors();
    bit [31:0] corrected;
    bit [31:0] uncorrectable;
    bit [31:0] dma_errors;
    bit [27:0] line_addr;
    bit [27:0] other;
    bit [21:0] page;
    bit [511:0] flips;
    bit [51:0] address;
    int ticket;
    int fetches;
    host_latency_min = 10;
    host_latency_max = 30;
    set_traffic_style(0, 0, 2);
    reg_read(REG_ERR_CORRECTED, corrected);
    reg_read(REG_ERR_UNCORRECTABLE, uncorrectable);
    reg_read(REG_ERR_DMA, dma_errors);
    if (corrected != 0 || uncorrectable != 0 || dma_errors != 0) fail("error counters not 0 after reset");

    // data single error
    line_addr = line_of(page_for(3, 0), 2);
    read_now(0, line_addr);
    arm_injection(3, 1, 5, 0, 0);
    write_now(0, line_addr, 0, random_data(), 16'hFFFF);
    injection_done(3, 1, 0);
    read_now(1, line_addr);
    counter_delta(REG_ERR_CORRECTED, corrected, 1, 1, "data single error");
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 0, "data single error");

    // data double error in a word the write leaves alone
    line_addr = line_of(page_for(3, 0), 3);
    read_now(0, line_addr);
    arm_injection(3, 1, 128, 131, 1);
    write_now(0, line_addr, 3, random_data(), 16'hFFFF);
    injection_done(3, 1, 1);
    flips = 0;
    flips[128] = 1;
    flips[131] = 1;
    do_request(1, read_request(line_addr, CHECK_RECORD), ticket);
    if (!results[ticket].poison || results[ticket].data != (model.line_value(line_addr) ^ flips))
      fail($sformatf("data double error: poison %0d, raw data %s", results[ticket].poison,
                     results[ticket].data == (model.line_value(line_addr) ^ flips) ? "right" : "wrong"));
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 1, 1, "data double error");

    // a write over the whole bad word stores it clean
    write_now(2, line_addr, 1, random_data(), 16'hFFFF, CHECK_ANY_APPLIED);
    read_now(3, line_addr);
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 1, "overwritten bad word");

    // the same in every bank, with the bad code word at a different place in each
    for (int b = 0; b < NUM_BANKS; b++) begin
      int word;
      word = (b + 3) % 8;
      line_addr = line_of(page_for(b, 0), 21);
      read_now(b % NUM_PORTS, line_addr);
      arm_injection(b, 1, 64 * word + 5 * b, 64 * word + 5 * b + 11, 1);
      write_now(b % NUM_PORTS, line_addr, (word / 2 + 1) % 4, random_data(), 16'hFFFF);
      injection_done(b, 1, 1);
      flips = 0;
      flips[64 * word + 5 * b] = 1;
      flips[64 * word + 5 * b + 11] = 1;
      do_request((b + 1) % NUM_PORTS, read_request(line_addr, CHECK_RECORD), ticket);
      if (!results[ticket].poison || results[ticket].data != (model.line_value(line_addr) ^ flips))
        fail($sformatf("bank %0d: double error in code word %0d not returned raw and poisoned", b, word));
      write_now((b + 2) % NUM_PORTS, line_addr, word / 2, random_data(), 16'hFFFF, CHECK_ANY_APPLIED);
      read_now((b + 3) % NUM_PORTS, line_addr);
    end
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, NUM_BANKS, 2 * NUM_BANKS, "bad words overwritten whole");

    // a partial write keeps the poison code
    line_addr = line_of(page_for(3, 0), 4);
    read_now(0, line_addr);
    arm_injection(3, 1, 56, 57, 1);
    write_now(0, line_addr, 3, random_data(), 16'hFFFF);
    injection_done(3, 1, 1);
    write_now(1, line_addr, 0, random_data(), 16'h000F, CHECK_ANY_APPLIED);
    flips = 0;
    flips[56] = 1;
    flips[57] = 1;
    do_request(2, read_request(line_addr, CHECK_RECORD), ticket);
    if (!results[ticket].poison || results[ticket].data != (model.line_value(line_addr) ^ flips))
      fail("partly written bad word lost its poison or its raw data");
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 1, 2, "partly written bad word");

    // the dirty line with the bad word is written back poisoned
    flush();
    address = host_address(line_addr);
    if (!host_wr_poison_seen.exists(address[51:6])) fail("dirty line with an uncorrectable word written back without poison");
    check_host_copy();
    model.drop_line(line_addr);
    read_now(3, line_addr, CHECK_POISON_ZERO);
    counter_delta(REG_ERR_DMA, dma_errors, 2, 2, "read of a poisoned host line");
    model.host_write(address[51:6], model.host_read(address[51:6]), 0);
    model.drop_line(line_addr);
    read_now(0, line_addr);
    counter_delta(REG_ERR_CORRECTED, corrected, 0, 1, "flush of lines with bad words");
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 2, "flush of lines with bad words");

    // tag single error
    line_addr = line_of(page_for(5, 0), 6);
    read_now(0, line_addr);
    arm_injection(5, 0, 3, 0, 0);
    write_now(0, line_addr, 1, random_data(), 16'hFFFF);
    injection_done(5, 0, 0);
    read_now(1, line_addr);
    counter_delta(REG_ERR_CORRECTED, corrected, 1, 2, "tag single error");
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 0, "tag single error");

    // tag double error on a dirty line, sticky set poison
    line_addr = line_of(page_for(6, 0), 7);
    other = line_of(page_for(6, 1), 7);
    read_now(0, line_addr);
    read_now(0, other);
    arm_injection(6, 0, 3, 9, 1);
    write_now(0, line_addr, 2, random_data(), 16'hFFFF);
    injection_done(6, 0, 1);
    model.drop_line(line_addr);
    read_now(1, line_addr, CHECK_POISON);
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 1, 2, "tag double error");
    read_now(2, other, CHECK_POISON);
    write_now(3, other, 0, random_data(), 16'hFFFF, CHECK_POISON);
    read_now(1, line_addr, CHECK_POISON);
    read_now(0, line_of(page_for(6, 0), 8));
    flush();
    check_host_copy();
    read_now(1, line_addr);
    read_now(2, other);

    // table single error
    table_invalidate();
    page = page_for(7, 2);
    arm_injection(7, 2, 20, 0, 0);
    read_now(0, line_of(page, 9));
    injection_done(7, 2, 0);
    fetches = host_table_reads[page];
    read_now(1, line_of(page, 10));
    counter_delta(REG_ERR_CORRECTED, corrected, 1, 2, "table single error");
    if (host_table_reads[page] > fetches + 1) fail("table entry with a single error fetched more than once");

    // table double error
    table_invalidate();
    page = page_for(4, 2);
    arm_injection(4, 2, 20, 21, 1);
    read_now(0, line_of(page, 11));
    injection_done(4, 2, 1);
    fetches = host_table_reads[page];
    read_now(1, line_of(page, 12));
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 1, 2, "table double error");
    if (host_table_reads[page] != fetches + 1) fail("table entry with a double error not fetched again");

    // DMA read error on a line fetch, for a read and a write
    line_addr = line_of(page_for(2, 3), 13);
    host_error_beats[host_address(line_addr)] = 2'b10;
    read_now(0, line_addr, CHECK_POISON_ZERO);
    counter_delta(REG_ERR_DMA, dma_errors, 1, 1, "line fetch error");
    read_now(1, line_addr);
    line_addr = line_of(page_for(2, 3), 14);
    host_error_beats[host_address(line_addr)] = 2'b01;
    write_now(2, line_addr, 0, random_data(), 16'hFFFF, CHECK_POISON);
    counter_delta(REG_ERR_DMA, dma_errors, 1, 1, "line fetch error of a write");
    read_now(3, line_addr);

    // Either failed beat leaves nothing installed in any bank, so the next read fetches the line again.
    begin
      bit [27:0] failed[$];
      int reads[$];
      for (int b = 0; b < NUM_BANKS; b++)
        for (int beat = 0; beat < 2; beat++) failed.push_back(line_of(page_for(b, 14 + beat), 24 + b));
      foreach (failed[k]) begin
        host_error_beats[host_address(failed[k])] = k % 2 ? 2'b10 : 2'b01;
        void'(send(k % NUM_PORTS, read_request(failed[k], CHECK_POISON_ZERO)));
      end
      wait_idle();
      counter_delta(REG_ERR_DMA, dma_errors, 16, 16, "line fetch errors on either beat");
      foreach (failed[k]) reads.push_back(line_reads_of(host_line_of(failed[k])));
      read_back(failed);
      foreach (failed[k])
        if (line_reads_of(host_line_of(failed[k])) != reads[k] + 1)
          fail($sformatf("line %h: a fetch that failed on beat %0d left the line installed", failed[k], k % 2));
    end

    // DMA read error on a table fetch
    table_invalidate();
    page = page_for(2, 4);
    host_error_beats[entry_address(page)] = 2'b01;
    read_now(0, line_of(page, 15), CHECK_POISON_ZERO);
    counter_delta(REG_ERR_DMA, dma_errors, 1, 1, "table fetch error");
    read_now(1, line_of(page, 15));

    // table entry not present
    page = page_for(1, 5);
    model.set_entry(page, model.default_frame(page), 0);
    table_invalidate();
    read_now(0, line_of(page, 16), CHECK_POISON_ZERO);
    write_now(1, line_of(page, 16), 0, random_data(), 16'hFFFF, CHECK_POISON);
    model.set_entry(page, model.default_frame(page), 1);
    table_invalidate();
    read_now(2, line_of(page, 16));
    counter_delta(REG_ERR_DMA, dma_errors, 0, 0, "table entry not present");
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 0, "table entry not present");

    // counters clear on write
    reg_write(REG_ERR_CORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_ERR_UNCORRECTABLE, 0);
    reg_write(REG_ERR_DMA, 1);
    reg_expect(REG_ERR_CORRECTED, 0, "after clearing");
    reg_expect(REG_ERR_UNCORRECTABLE, 0, "after clearing");
    reg_expect(REG_ERR_DMA, 0, "after clearing");
    corrected = 0;
    uncorrectable = 0;
    dma_errors = 0;

    // a failed fetch answers every request waiting for it
    table_invalidate();
    page = page_for(2, 6);
    host_error_beats[entry_address(page)] = 2'b01;
    begin
      int waiting[2];
      waiting[0] = send(0, read_request(line_of(page, 15), CHECK_POISON_ZERO));
      waiting[1] = send(1, read_request(line_of(page, 18), CHECK_POISON_ZERO));
      foreach (waiting[k]) wait_ticket(waiting[k]);
    end
    counter_delta(REG_ERR_DMA, dma_errors, 1, 1, "table fetch error with two requests waiting");

    // A request to another line of a page whose table fetch is held at the host waits for that
    // fetch and fails with it, whichever miss entry holds the fetch. In round t of every bank, t
    // held line reads fill the lower entries first and are let go before the second request comes.
    for (int t = 0; t < 8; t++) begin
      bit [21:0] target[NUM_BANKS];
      int counts[NUM_BANKS];
      int padding[$];
      int waiting[$];
      int waited;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (t == 0) read_now(b % NUM_PORTS, line_of(page_for(b, 16), 63));
        for (int j = 0; j < t; j++) begin
          host_hold[host_address(line_of(page_for(b, 16), 8 * t + j))] = 1;
          padding.push_back(send(j % NUM_PORTS, read_request(line_of(page_for(b, 16), 8 * t + j))));
        end
      end
      idle(30);
      for (int b = 0; b < NUM_BANKS; b++) begin
        target[b] = page_for(b, 17 + t);
        address = entry_address(target[b]);
        host_error_beats[address] = 2'b01;
        host_hold[address] = 1;
        counts[b] = table_reads_of(target[b]);
        waiting.push_back(send(b % NUM_PORTS, read_request(line_of(target[b], 20), CHECK_POISON_ZERO)));
      end
      waited = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        while (table_reads_of(target[b]) == counts[b] && waited < 2000) begin
          idle(1);
          waited++;
        end
      for (int b = 0; b < NUM_BANKS; b++)
        for (int j = 0; j < t; j++) host_hold.delete(host_address(line_of(page_for(b, 16), 8 * t + j)));
      foreach (padding[k]) wait_ticket(padding[k]);
      for (int b = 0; b < NUM_BANKS; b++)
        waiting.push_back(send((b + 1) % NUM_PORTS, read_request(line_of(target[b], 21), CHECK_POISON_ZERO)));
      idle(40);
      for (int b = 0; b < NUM_BANKS; b++) host_hold.delete(entry_address(target[b]));
      foreach (waiting[k]) wait_ticket(waiting[k]);
      for (int b = 0; b < NUM_BANKS; b++)
        if (table_reads_of(target[b]) != counts[b] + 1)
          fail($sformatf("page %h: %0d table fetches for two requests waiting on it", target[b],
                         table_reads_of(target[b]) - counts[b]));
    end
    counter_delta(REG_ERR_DMA, dma_errors, 64, 64, "held table fetch errors");
    read_now(2, line_of(page, 15));
    line_addr = line_of(page_for(2, 3), 17);
    host_error_beats[host_address(line_addr)] = 2'b01;
    begin
      int waiting[3];
      waiting[0] = send(0, read_request(line_addr, CHECK_POISON_ZERO));
      waiting[1] = send(1, write_request(line_addr, 1, random_data(), 16'hFFFF, CHECK_POISON_ZERO));
      waiting[2] = send(2, read_request(line_addr, CHECK_POISON_ZERO));
      foreach (waiting[k]) wait_ticket(waiting[k]);
    end
    counter_delta(REG_ERR_DMA, dma_errors, 1, 1, "line fetch error with three requests waiting");
    read_now(3, line_addr);

    // A failed line fetch answers every request queued behind its miss poisoned, in every bank. The
    // read is held at the host until a write and a read of other ports have joined the first request.
    begin
      bit [27:0] failed[NUM_BANKS];
      int counts[NUM_BANKS];
      int waiting[$];
      int waited;
      for (int b = 0; b < NUM_BANKS; b++) begin
        failed[b] = line_of(page_for(b, 30), 31);
        address = host_address(failed[b]);
        host_hold[address] = 1;
        host_error_beats[address] = 2'b01;
        counts[b] = line_reads_of(host_line_of(failed[b]));
        waiting.push_back(send(b % NUM_PORTS, read_request(failed[b], CHECK_POISON_ZERO)));
      end
      waited = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        while (line_reads_of(host_line_of(failed[b])) == counts[b]) begin
          idle(1);
          if (++waited > 2000) begin
            fail($sformatf("line %h: line read not seen", failed[b]));
            break;
          end
        end
      for (int b = 0; b < NUM_BANKS; b++) begin
        waiting.push_back(send((b + 1) % NUM_PORTS, write_request(failed[b], 2, random_data(), 16'hFFFF,
                                                                  CHECK_POISON_ZERO)));
        waiting.push_back(send((b + 2) % NUM_PORTS, read_request(failed[b], CHECK_POISON_ZERO)));
      end
      idle(40);
      for (int b = 0; b < NUM_BANKS; b++) host_hold.delete(host_address(failed[b]));
      foreach (waiting[k]) wait_ticket(waiting[k]);
      for (int b = 0; b < NUM_BANKS; b++)
        if (line_reads_of(host_line_of(failed[b])) != counts[b] + 1)
          fail($sformatf("line %h: %0d line reads for three requests waiting on one", failed[b],
                         line_reads_of(host_line_of(failed[b])) - counts[b]));
    end
    counter_delta(REG_ERR_DMA, dma_errors, NUM_BANKS, NUM_BANKS, "line fetch errors with requests queued behind");

    // The same with a follower in every replay queue entry. In round 0 the first request takes entry 0
    // and seven followers entries 1 to 7. In round 1 a held read takes entry 0 and the first request
    // entry 1, six followers take entries 2 to 7, and once the held read has left one more takes entry 0.
    for (int group = 0; group < 2; group++)
      for (int round = 0; round < 2; round++) begin
        bit [27:0] failed[NUM_BANKS];
        bit [27:0] other[NUM_BANKS];
        int counts[NUM_BANKS];
        int early[NUM_BANKS];
        int waiting[$];
        int waited;
        for (int b = 4 * group; b < 4 * group + 4; b++) begin
          failed[b] = line_of(page_for(b, 31), 34 + round);
          other[b] = line_of(page_for(b, 31), 40 + round);
          counts[b] = line_reads_of(host_line_of(failed[b]));
          address = host_address(failed[b]);
          host_hold[address] = 1;
          host_error_beats[address] = 2'b01;
          if (round == 1) begin
            host_hold[host_address(other[b])] = 1;
            early[b] = send(b % NUM_PORTS, read_request(other[b]));
          end
        end
        waited = 0;
        for (int b = 4 * group; b < 4 * group + 4; b++)
          while (round == 1 && line_reads_of(host_line_of(other[b])) == 0) begin
            idle(1);
            if (++waited > 2000) begin
              fail($sformatf("line %h: line read not seen", other[b]));
              break;
            end
          end
        for (int b = 4 * group; b < 4 * group + 4; b++)
          waiting.push_back(send(b % NUM_PORTS, read_request(failed[b], CHECK_POISON_ZERO)));
        waited = 0;
        for (int b = 4 * group; b < 4 * group + 4; b++)
          while (line_reads_of(host_line_of(failed[b])) == counts[b]) begin
            idle(1);
            if (++waited > 2000) begin
              fail($sformatf("line %h: line read not seen", failed[b]));
              break;
            end
          end
        for (int k = 0; k < 7 - round; k++)
          for (int b = 4 * group; b < 4 * group + 4; b++)
            waiting.push_back(send((b + k + 1) % NUM_PORTS, k % 3 == 1
                                   ? write_request(failed[b], k % 4, random_data(), 16'hFFFF, CHECK_POISON_ZERO)
                                   : read_request(failed[b], CHECK_POISON_ZERO)));
        foreach (waiting[k]) while (!results[waiting[k]].accepted) idle(1);
        idle(60);
        if (round == 1) begin
          for (int b = 4 * group; b < 4 * group + 4; b++) host_hold.delete(host_address(other[b]));
          for (int b = 4 * group; b < 4 * group + 4; b++) wait_ticket(early[b]);
          for (int b = 4 * group; b < 4 * group + 4; b++)
            waiting.push_back(send((b + 3) % NUM_PORTS, read_request(failed[b], CHECK_POISON_ZERO)));
          foreach (waiting[k]) while (!results[waiting[k]].accepted) idle(1);
          idle(40);
        end
        for (int b = 4 * group; b < 4 * group + 4; b++) host_hold.delete(host_address(failed[b]));
        foreach (waiting[k]) wait_ticket(waiting[k]);
        for (int b = 4 * group; b < 4 * group + 4; b++)
          if (line_reads_of(host_line_of(failed[b])) != counts[b] + 1)
            fail($sformatf("line %h: %0d line reads for eight requests waiting on one", failed[b],
                           line_reads_of(host_line_of(failed[b])) - counts[b]));
      end
    counter_delta(REG_ERR_DMA, dma_errors, 16, 16, "line fetch errors with a follower in every replay entry");

    // A failed line fetch poisons only the requests that wait for it. In every bank a read waits in
    // the replay queue for a line held at the host while the read of another line fails.
    begin
      bit [27:0] held[NUM_BANKS];
      bit [27:0] failed[NUM_BANKS];
      int clean[NUM_BANKS];
      int poisoned[NUM_BANKS];
      int waited;
      for (int b = 0; b < NUM_BANKS; b++) begin
        held[b] = line_of(page_for(b, 30), 32);
        failed[b] = line_of(page_for(b, 30), 33);
        host_hold[host_address(held[b])] = 1;
        clean[b] = send(b % NUM_PORTS, read_request(held[b]));
      end
      waited = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        while (line_reads_of(host_line_of(held[b])) == 0) begin
          idle(1);
          if (++waited > 2000) begin
            fail($sformatf("line %h: line read not seen", held[b]));
            break;
          end
        end
      for (int b = 0; b < NUM_BANKS; b++) begin
        host_error_beats[host_address(failed[b])] = 2'b01;
        poisoned[b] = send((b + 1) % NUM_PORTS, read_request(failed[b], CHECK_POISON_ZERO));
      end
      for (int b = 0; b < NUM_BANKS; b++) wait_ticket(poisoned[b]);
      for (int b = 0; b < NUM_BANKS; b++) host_hold.delete(host_address(held[b]));
      for (int b = 0; b < NUM_BANKS; b++) wait_ticket(clean[b]);
    end
    counter_delta(REG_ERR_DMA, dma_errors, NUM_BANKS, NUM_BANKS, "line fetch errors beside a held read");

    // A request to another line of a page whose table fetch is not yet issued waits for that fetch,
    // whichever miss entry holds it. Lines held at the host take entries 0 to 7 one at a time, every
    // entry but j and j + 1 is let go and taken again by reads that fill the read lane while
    // dma_rd_ready is low, so rd_allow falls. Entry j is then let go for the page's fetch, and entry
    // j + 1 for the second request, which would need a miss entry of its own.
    for (int round = 0; round < 16; round++) begin
      int entry;
      int spare;
      int banks[$];
      bit [21:0] filler[NUM_BANKS];
      bit [21:0] target[NUM_BANKS];
      int held[NUM_BANKS][8];
      int counts[NUM_BANKS];
      int first[NUM_BANKS];
      int waiting[$];
      int waited;
      entry = round % 8;
      spare = (entry + 1) % 8;
      banks.delete();
      for (int b = 4 * (round / 8); b < 4 * (round / 8) + 4; b++) banks.push_back(b);
      foreach (banks[i]) begin
        filler[banks[i]] = page_for(banks[i], 32 + round);
        target[banks[i]] = page_for(banks[i], 48 + round);
        waiting.push_back(send(i, read_request(line_of(filler[banks[i]], 63))));
      end
      foreach (waiting[k]) wait_ticket(waiting[k]);
      waiting.delete();

      for (int k = 0; k < 8; k++) begin
        foreach (banks[i]) begin
          bit [27:0] line_addr;
          line_addr = line_of(filler[banks[i]], k);
          host_hold[host_address(line_addr)] = 1;
          held[banks[i]][k] = send((i + k) % NUM_PORTS, read_request(line_addr));
        end
        waited = 0;
        foreach (banks[i])
          while (line_reads_of(host_line_of(line_of(filler[banks[i]], k))) == 0) begin
            idle(1);
            if (++waited > 2000) begin
              fail($sformatf("bank %0d: held line read %0d not seen", banks[i], k));
              break;
            end
          end
      end
      for (int k = 0; k < 8; k++)
        if (k != entry && k != spare)
          foreach (banks[i]) host_hold.delete(host_address(line_of(filler[banks[i]], k)));
      for (int k = 0; k < 8; k++)
        if (k != entry && k != spare)
          foreach (banks[i]) wait_ticket(held[banks[i]][k]);

      host_rd_ready_percent = 0;
      idle(4);
      for (int k = 0; k < 6; k++)
        foreach (banks[i]) waiting.push_back(send((i + k) % NUM_PORTS, read_request(line_of(filler[banks[i]], 8 + k))));
      idle(30);

      foreach (banks[i]) host_hold.delete(host_address(line_of(filler[banks[i]], entry)));
      foreach (banks[i]) wait_ticket(held[banks[i]][entry]);
      foreach (banks[i]) begin
        address = entry_address(target[banks[i]]);
        host_error_beats[address] = 2'b01;
        counts[banks[i]] = table_reads_of(target[banks[i]]);
        first[banks[i]] = send(i, read_request(line_of(target[banks[i]], 20), CHECK_POISON_ZERO));
        waiting.push_back(first[banks[i]]);
      end
      foreach (banks[i]) while (!results[first[banks[i]]].accepted) idle(1);
      idle(20);

      foreach (banks[i]) host_hold.delete(host_address(line_of(filler[banks[i]], spare)));
      foreach (banks[i]) wait_ticket(held[banks[i]][spare]);
      foreach (banks[i]) waiting.push_back(send((i + 1) % NUM_PORTS, read_request(line_of(target[banks[i]], 21),
                                                                                 CHECK_POISON_ZERO)));
      idle(40);
      host_rd_ready_percent = 100;
      foreach (waiting[k]) wait_ticket(waiting[k]);
      foreach (banks[i])
        if (table_reads_of(target[banks[i]]) != counts[banks[i]] + 1)
          fail($sformatf("page %h: %0d table fetches for two requests waiting on one in entry %0d", target[banks[i]],
                         table_reads_of(target[banks[i]]) - counts[banks[i]], entry));
    end
    counter_delta(REG_ERR_DMA, dma_errors, 64, 64, "table fetch errors issued late");

    // a single error in every bit of every data code word, two words per row, spread over the banks
    begin
      bit [27:0] rows[$];
      for (int n = 0; n < 288; n++) rows.push_back(line_of(page_for((n + n / 8) % NUM_BANKS, 9), n / 8));
      read_back(rows);
      for (int n = 0; n < 288; n++)
        flip_and_read((n + n / 8) % NUM_BANKS, 1, row_bit(n % 8, n / 8), row_bit((n + 4) % 8, 36 + n / 8), 1, rows[n],
                      (n % 8 / 2 + 1) % 4, n % NUM_PORTS);
      wait_status_clear(3);
      counter_delta(REG_ERR_CORRECTED, corrected, 288, 576, "single errors in every data bit");
      counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 0, "single errors in every data bit");
    end

    // a single error in every bit of the tag word of every way, each way a line of its own
    begin
      bit [27:0] ways[NUM_BANKS][4];
      for (int b = 0; b < NUM_BANKS; b++)
        for (int w = 0; w < 4; w++) begin
          ways[b][w] = line_of(page_for(b, 10 + w), 40);
          read_now(w, ways[b][w]);
        end
      for (int n = 0; n < 4 * 28; n++)
        flip_and_read(n % NUM_BANKS, 0, n % 28, 0, 0, ways[n % NUM_BANKS][n / 28], 0, n % NUM_PORTS);
      wait_status_clear(3);
      counter_delta(REG_ERR_CORRECTED, corrected, 112, 224, "single errors in every tag bit");
      counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 0, "single errors in every tag bit");
    end

    // full and partial writes of word 0 over a bad code word 0 or 1
    write_over_bad_word(5, line_of(page_for(5, 4), 44), 0, 10, 66, 16'h00FF);
    write_over_bad_word(5, line_of(page_for(5, 4), 45), 1, 7, 40, 16'hFF00);
    write_over_bad_word(5, line_of(page_for(5, 4), 46), 1, 3, 60, 16'h00FF);
    write_over_bad_word(5, line_of(page_for(5, 4), 47), 0, 3, 61, 16'h007F);
    write_over_bad_word(5, line_of(page_for(5, 4), 48), 1, 2, 70, 16'hFE00);

    // corrected errors of many words in consecutive cycles
    errors_counted_whole(corrected, uncorrectable);

    flush();
    check_host_copy();
  endtask

  // Write of word 0 over an uncorrectable code word (the interface, section "Poison"). The line
  // is cached, its code word bad (0 or 1) is made uncorrectable by two flips that a write of word 2
  // leaves alone, and a read shows it poisoned with its raw data. Word 0 is then written with the
  // byte enables wbe. A bad code word with all 8 of its bytes enabled is stored clean and reads
  // back clean with the written data. One partly written, or not written, keeps the poison code,
  // and the read returns its raw data, with the flips in the bytes that the write left alone.
  task automatic write_over_bad_word(int bank, bit [27:0] line_addr, int bad, int first_column, int second_column,
                                     bit [15:0] wbe);
    bit [511:0] flips;
    bit [511:0] kept;
    int ticket;
    string what;
    what = $sformatf("write of bytes %h of word 0 over bad code word %0d", wbe, bad);
    read_now(0, line_addr);
    arm_injection(bank, 1, row_bit(bad, first_column), row_bit(bad, second_column), 1);
    write_now(1, line_addr, 2, random_data(), 16'hFFFF);
    injection_done(bank, 1, 1);
    flips = 0;
    if (first_column < 64) flips[row_bit(bad, first_column)] = 1;
    if (second_column < 64) flips[row_bit(bad, second_column)] = 1;
    do_request(2, read_request(line_addr, CHECK_RECORD), ticket);
    if (!results[ticket].poison || results[ticket].data != (model.line_value(line_addr) ^ flips))
      fail($sformatf("%s: before the write the word is not poisoned with its raw data", what));
    write_now(3, line_addr, 0, random_data(), wbe, CHECK_ANY_APPLIED);
    if (&wbe[8 * bad +: 8]) read_now(0, line_addr);
    else begin
      kept = flips;
      for (int b = 0; b < 16; b++) if (wbe[b]) kept[8 * b +: 8] = 0;
      do_request(0, read_request(line_addr, CHECK_RECORD), ticket);
      if (!results[ticket].poison || results[ticket].data != (model.line_value(line_addr) ^ kept))
        fail($sformatf("%s: the word lost its poison or its raw data (poison %0d)", what, results[ticket].poison));
    end
  endtask

  // Error counts passed whole (the interface, section "Registers"). One line gets a single-bit error in
  // each of its 8 code words, from four writes of word 0 with two flips each: the first three flip
  // two of code words 2 to 7, which no later write touches and which keep their stored bits, and
  // the last flips the two code words it writes. The line is then read 32 times, 8 reads from each
  // port, all queued at once so that the ports present them as fast as they are taken. Each read
  // passes every one of the 8 bad words once, and no tag, table or flush pass is involved, so
  // ERR_CORRECTED rises by exactly 256 over the reads and ERR_UNCORRECTABLE not at all.
  task automatic errors_counted_whole(ref bit [31:0] corrected, ref bit [31:0] uncorrectable);
    bit [27:0] line_addr;
    int columns[8];
    int tickets[$];
    longint first;
    longint last;
    int bank;
    bank = 6;
    columns = '{5, 66, 27, 38, 49, 60, 71, 10};   // column of the flip in each code word, 64 to 71 check bits
    line_addr = line_of(page_for(bank, 3), 58);
    read_now(0, line_addr);
    for (int k = 0; k < 4; k++) begin
      int a;
      int b;
      a = (2 * k + 2) % 8;
      b = (2 * k + 3) % 8;
      arm_injection(bank, 1, row_bit(a, columns[a]), row_bit(b, columns[b]), 1);
      write_now(k, line_addr, 0, random_data(), 16'hFFFF);
      injection_done(bank, 1, 1);
    end
    reg_read(REG_ERR_CORRECTED, corrected);
    reg_read(REG_ERR_UNCORRECTABLE, uncorrectable);
    set_traffic_style(0, 0, 0);
    for (int i = 0; i < 32; i++) tickets.push_back(send(i % NUM_PORTS, read_request(line_addr)));
    foreach (tickets[k]) wait_ticket(tickets[k]);
    first = results[tickets[0]].accept_cycle;
    last = first;
    foreach (tickets[k]) begin
      if (results[tickets[k]].accept_cycle < first) first = results[tickets[k]].accept_cycle;
      if (results[tickets[k]].accept_cycle > last) last = results[tickets[k]].accept_cycle;
    end
    $display("errors: 32 reads of a line with 8 corrected words accepted in cycles %0d to %0d", first, last);
    set_traffic_style(0, 0, 2);
    counter_delta(REG_ERR_CORRECTED, corrected, 256, 256, "32 reads of a line with a single error in every code word");
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 0, 0, "32 reads of a line with a single error in every code word");
  endtask

  // COMMANDS
  task automatic test_commands();
    bit [27:0] lines[$];
    bit [21:0] page;
    bit [39:0] frame;
    bit [511:0] old_value;
    bit [511:0] new_value;
    bit [45:0] host_line;
    int ticket;
    int waited;
    bit [51:0] address;
    host_latency_min = 10;
    host_latency_max = 60;
    host_rd_ready_percent = 90;
    host_wr_ready_percent = 80;
    set_traffic_style(20, 0, 6);
    working_set(lines, '{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 2, 3, 4}, '{0, 9});

    // commands during traffic
    random_burst(lines, 100, 50);
    idle(300);
    flush();
    idle(200);
    table_invalidate();
    random_burst(lines, 60, 50);
    idle(100);
    flush();
    table_invalidate();
    wait_idle();

    // every dirty line reaches the host before the flush ends, with one in every set of every bank
    random_burst(lines, 25, 100);
    begin
      bit [27:0] every_set[$];
      for (int b = 0; b < NUM_BANKS; b++)
        for (int set = 0; set < 64; set++) every_set.push_back(line_of(page_for(b, 7), set));
      foreach (every_set[k]) void'(send(k % NUM_PORTS, write_request(every_set[k], k % 4, random_data(), 16'hFFFF)));
    end
    wait_idle();
    flush();
    if (!status_seen_busy) fail("STATUS never showed the flush of about a hundred dirty lines busy");
    check_host_copy();
    set_traffic_style(0, 0, 2);
    read_back(lines);

    // a table entry changed after a table invalidate is fetched anew
    page = page_for(2, 6);
    read_now(0, line_of(page, 0));
    flush();
    model.set_entry(page, 40'h60_0000 + 40'(page), 1);
    table_invalidate();
    read_now(1, line_of(page, 1));
    if (host_line_reads[46'(host_address(line_of(page, 1)) >> 6)] == 0) fail("no read from the new frame");

    // the same in every bank, in table sets of both halves
    begin
      bit [21:0] moved[$];
      for (int b = 0; b < NUM_BANKS; b++) begin
        moved.push_back(page_for(b, 61));
        moved.push_back(page_for(b, 126));
      end
      foreach (moved[k]) void'(send(k % NUM_PORTS, read_request(line_of(moved[k], 0))));
      wait_idle();
      flush();
      foreach (moved[k]) model.set_entry(moved[k], 40'h60_0000 + 40'(moved[k]), 1);
      table_invalidate();
      foreach (moved[k]) void'(send(k % NUM_PORTS, read_request(line_of(moved[k], 1))));
      wait_idle();
      foreach (moved[k])
        if (line_reads_of(host_line_of(line_of(moved[k], 1))) == 0)
          fail($sformatf("page %h: no read from its new frame after the table invalidate", moved[k]));
    end

    // A table fetch held at the host across a table invalidate keeps STATUS[2] high after the
    // table walk (128 cycles) has ended, and is not installed, in every bank.
    for (int b = 0; b < NUM_BANKS; b++) begin
      int fetches;
      page = page_for(b, 20);
      address = entry_address(page);
      fetches = table_reads_of(page);
      host_hold[address] = 1;
      ticket = send(b % NUM_PORTS, read_request(line_of(page, 4)));
      waited = 0;
      while (table_reads_of(page) == fetches && waited < 2000) begin
        idle(1);
        waited++;
      end
      reg_write(REG_COMMAND, 32'h2);
      idle(300);
      begin
        bit [31:0] status;
        reg_read(REG_STATUS, status);
        if (!status[2]) fail($sformatf("bank %0d: STATUS[2] fell while a stale table fetch was held", b));
      end
      host_hold.delete(address);
      wait_status_clear(2);
      wait_ticket(ticket);
      read_now((b + 1) % NUM_PORTS, line_of(page, 5));
      if (table_reads_of(page) < fetches + 2)
        fail($sformatf("bank %0d: the translation after the table invalidate was not fetched again", b));
    end

    // The table cache keeps the translation used last. Keys 0, 1 and 2 share a table set in every
    // bank, and key 1 is the one left out when key 2 is installed.
    table_invalidate();
    begin
      bit [21:0] keys[NUM_BANKS][3];
      int earlier[NUM_BANKS][3];
      int order[6][2];
      int expected[3];
      order = '{'{0, 0}, '{1, 0}, '{0, 1}, '{2, 0}, '{0, 2}, '{1, 1}};
      expected = '{1, 2, 1};
      for (int b = 0; b < NUM_BANKS; b++)
        for (int k = 0; k < 3; k++) begin
          keys[b][k] = page_for(b, 17 + 128 * k);
          earlier[b][k] = table_reads_of(keys[b][k]);
        end
      foreach (order[step]) begin
        for (int b = 0; b < NUM_BANKS; b++)
          void'(send(b % NUM_PORTS, read_request(line_of(keys[b][order[step][0]], 50 + order[step][1]))));
        wait_idle();
      end
      for (int b = 0; b < NUM_BANKS; b++)
        for (int k = 0; k < 3; k++)
          if (table_reads_of(keys[b][k]) - earlier[b][k] != expected[k])
            fail($sformatf("bank %0d: key %0d of a table set fetched %0d times, expected %0d", b, k,
                           table_reads_of(keys[b][k]) - earlier[b][k], expected[k]));
    end

    // table invalidate with the table fetch still outstanding
    page = page_for(6, 6);
    address = entry_address(page);
    host_hold[address] = 1;
    old_value = model.line_value(line_of(page, 2));
    model.drop_line(line_of(page, 2));
    ticket = send(0, read_request(line_of(page, 2), CHECK_RECORD));
    waited = 0;
    while (!host_table_reads.exists(page)) begin
      idle(1);
      if (++waited > 2000) begin
        fail("table fetch not seen");
        break;
      end
    end
    model.set_entry(page, 40'h60_0000 + 40'(page), 1);
    new_value = model.line_value(line_of(page, 2));
    reg_write(REG_COMMAND, 32'h2);
    idle(60);
    host_hold.delete(address);
    wait_status_clear(2);
    wait_ticket(ticket);
    if (results[ticket].poison || (results[ticket].data != old_value && results[ticket].data != new_value))
      fail("read waiting on a stale table fetch returned neither translation");
    read_now(1, line_of(page, 3));
    if (host_table_reads[page] < 2) fail("translation after the invalidate not fetched again");
    do_request(2, read_request(line_of(page, 2), CHECK_RECORD), ticket);
    if (results[ticket].poison || (results[ticket].data != old_value && results[ticket].data != new_value))
      fail("line fetched through a stale table entry changed");
    flush();
    model.drop_line(line_of(page, 2));
    read_now(3, line_of(page, 2));
    check_host_copy();
  endtask

  // REGISTERS
  task automatic test_registers();
    bit [7:0] unlisted[$];
    bit [7:0] listed[$];
    bit [31:0] data;
    bit [27:0] lines[$];
    int clamp_in[$];
    unlisted = '{8'h0E, 8'h0F, 8'h13, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h41, 8'h80, 8'hFF};
    listed = '{REG_ID, REG_CONTROL, REG_BASE0, REG_BASE0 + 1, REG_BASE0 + 2, REG_BASE0 + 3, REG_STRIDE0,
               REG_STRIDE0 + 1, REG_STRIDE0 + 2, REG_STRIDE0 + 3, REG_TABLE_LO, REG_TABLE_HI, REG_INJECT,
               REG_INJECT_BITS};

    // reset values
    assert_core_reset();
    begin
      longint released;
      idle(10);
      release_core_reset(released);
      wait_ports_ready(released);
    end
    foreach (listed[k]) reg_expect(listed[k], model.expected_register(listed[k]), "reset value");
    reg_expect(REG_STATUS, 32'h0000_0801, "idle after reset");

    // STATUS during the post-reset sweep
    assert_core_reset();
    begin
      longint released;
      idle(10);
      release_core_reset(released);
      reg_expect(REG_STATUS, 32'h0000_0800, "during the sweep");
      wait_ports_ready(released);
    end
    reg_expect(REG_STATUS, 32'h0000_0801, "after the sweep");

    // tag flip armed late in the sweep
    // The sweep clears the 64 tag sets in its first 64 cycles and only table sets after, so a tag flip
    // armed to reach the bank near cycle 100 must still be pending when the sweep ends.
    for (int b = 0; b < NUM_BANKS; b++) begin
      longint released;
      assert_core_reset();
      idle(10);
      release_core_reset(released);
      idle(92);
      reg_write(REG_INJECT, inject_word(b, 0, 0));
      wait_ports_ready(released);
      reg_expect(REG_STATUS, 32'h0000_0809, $sformatf("with bank %0d's tag flip armed in the sweep", b));
    end
    assert_core_reset();
    begin
      longint released;
      idle(10);
      release_core_reset(released);
      wait_ports_ready(released);
    end
    reg_expect(REG_STATUS, 32'h0000_0801, "after the sweep");
    reg_expect(REG_COMMAND, 0, "reset value");
    reg_expect(REG_ERR_CORRECTED, 0, "reset value");
    reg_expect(REG_ERR_UNCORRECTABLE, 0, "reset value");
    reg_expect(REG_ERR_DMA, 0, "reset value");
    foreach (unlisted[k]) reg_expect(unlisted[k], 0, "unlisted");

    // access types
    foreach (listed[k]) begin
      data = listed[k] == REG_INJECT ? 32'hFFFF_FEFF : 32'hFFFF_FFFF;
      reg_write(listed[k], data);
    end
    foreach (listed[k]) reg_expect(listed[k], model.expected_register(listed[k]), "after writing ones");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h0000_0801, "after a write");
    foreach (unlisted[k]) reg_write(unlisted[k], 32'hFFFF_FFFF);
    foreach (unlisted[k]) reg_expect(unlisted[k], 0, "unlisted after a write");
    reg_write(REG_COMMAND, 0);
    reg_expect(REG_COMMAND, 0, "after a write of 0");
    reg_write(REG_COMMAND, 32'h3);
    reg_expect(REG_COMMAND, 0, "while commands run");
    wait_status_clear(1);
    wait_status_clear(2);
    reg_write(REG_INJECT, 0);
    reg_write(REG_INJECT_BITS, 0);

    // stride clamp
    clamp_in = '{0, 5, 6, 7, 8, 9, 10, 11, 15, 32'h1234_5677};
    foreach (clamp_in[k]) begin
      reg_write(REG_STRIDE0 + k % 4, 32'(clamp_in[k]));
      reg_expect(REG_STRIDE0 + k % 4, model.expected_register(REG_STRIDE0 + k % 4), "clamped");
    end

    // core clock slower than clk_cfg
    // At 10 ns the core takes its copy of the held write data several clk_cfg edges after the access
    // started.
    begin
      real half_ns;
      half_ns = core_half_ns;
      @(posedge clk_core);
      core_half_ns = 5.0;
      reg_write(REG_TABLE_LO, 32'hE5A5_A000);
      reg_expect(REG_TABLE_LO, 32'hE5A5_A000, "written with a 10 ns core clock");
      reg_write(REG_TABLE_LO, 32'h3A5A_5000);
      reg_expect(REG_TABLE_LO, 32'h3A5A_5000, "written with a 10 ns core clock");
      @(posedge clk_core);
      core_half_ns = half_ns;
    end

    // new bases and strides apply to the requests after the write
    program_registers();
    set_traffic_style(10, 0, 4);
    working_set(lines, '{0, 3, 4, 7}, '{0, 1}, '{0, 7});
    random_burst(lines, 30, 50);
    wait_idle();
    reg_write(REG_BASE0 + 1, 28'h2345);
    reg_write(REG_STRIDE0 + 1, 9);
    reg_write(REG_BASE0 + 2, 28'h100);
    random_burst(lines, 30, 50);
    wait_idle();

    // bank clocks running all the time
    reg_write(REG_CONTROL, 0);
    reg_expect(REG_CONTROL, 0, "clock gating off");
    random_burst(lines, 20, 50);
    wait_idle();
    reg_write(REG_CONTROL, 1);
    reg_expect(REG_CONTROL, 1, "clock gating on");
    random_burst(lines, 20, 50);
    wait_idle();
    flush();
    check_host_copy();
  endtask

  // CONTENTION
  task automatic hold_and_read(bit [27:0] line_addr, int port, output int ticket);
    host_hold[host_address(line_addr)] = 1;
    ticket = send(port, read_request(line_addr));
  endtask

  // A read of set 2k+3 of page 2 in every bank is answered while set 2k+2 is held at the host.
  task automatic next_line_answered(int k);
    int next[NUM_BANKS];
    for (int b = 0; b < NUM_BANKS; b++)
      next[b] = send((b + 1) % NUM_PORTS, read_request(line_of(page_for(b, 2), 2 * k + 3)));
    idle(150);
    for (int b = 0; b < NUM_BANKS; b++)
      if (!results[next[b]].done) fail($sformatf("bank %0d: a miss waited for the held read of another line", b));
  endtask

  task automatic test_contention();
    bit [27:0] lines[$];
    bit [27:0] victim;
    bit [27:0] line_addr;
    bit [51:0] address;
    int tickets[2];
    int ticket;
    int waited;
    int latency;
    longint start;
    set_traffic_style(0, 0, 0);
    host_latency_min = 10;
    host_latency_max = 40;

    // two ports streaming 16-byte writes to one bank
    working_set(lines, '{1}, '{0}, '{0, 1, 2, 3});
    foreach (lines[k]) read_now(0, lines[k]);
    for (int i = 0; i < 120; i++) begin
      void'(send(0, write_request(lines[i % 4], i % 4, random_data(), i % 3 == 0 ? 16'($urandom) : 16'hFFFF)));
      void'(send(1, write_request(lines[(i + 1) % 4], (i + 2) % 4, random_data(), 16'hFFFF)));
      if (i % 4 == 0) void'(send(2, read_request(lines[i % 4])));
    end
    wait_idle();
    read_back(lines);

    // same-set miss storm that fills the miss entries and the replay queue
    host_latency_min = 100;
    host_latency_max = 200;
    lines.delete();
    working_set(lines, '{5}, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11}, '{20});
    for (int p = 0; p < NUM_PORTS; p++)
      for (int i = 0; i < 12; i++) void'(send(p, random_request(lines[(i + 3 * p) % 12], 40)));
    wait_idle();
    host_latency_min = 10;
    host_latency_max = 40;
    read_back(lines);

    // A miss never waits for the line read of another line of its page. Reads of even sets are held
    // at the host in every miss entry of every bank, and a miss to the next set must be answered
    // meanwhile. Held lines 0 to 6 take entries 0 to 6 and their next lines entry 7, then held line
    // 7 takes entry 7 and its next line entry 0.
    begin
      bit [27:0] held[NUM_BANKS][8];
      int first[NUM_BANKS][8];
      for (int b = 0; b < NUM_BANKS; b++) begin
        void'(send(b % NUM_PORTS, read_request(line_of(page_for(b, 2), 0))));
        for (int k = 0; k < 8; k++) held[b][k] = line_of(page_for(b, 2), 2 * k + 2);
      end
      wait_idle();
      for (int k = 0; k < 8; k++) begin
        if (k == 7) begin
          for (int b = 0; b < NUM_BANKS; b++) hold_and_read(held[b][7], b % NUM_PORTS, first[b][7]);
          idle(30);
          for (int j = 0; j < 7; j++)
            for (int b = 0; b < NUM_BANKS; b++) begin
              host_hold.delete(host_address(held[b][j]));
              wait_ticket(first[b][j]);
            end
        end else begin
          for (int b = 0; b < NUM_BANKS; b++) hold_and_read(held[b][k], b % NUM_PORTS, first[b][k]);
          idle(30);
        end
        next_line_answered(k);
      end
      for (int b = 0; b < NUM_BANKS; b++) host_hold.delete(host_address(held[b][7]));
      wait_idle();
    end

    // Each port reads lines of two banks in turn, faster than it can take them, so its lines queue
    // in both bank buffers. Reads of one line from one port still come back in order.
    begin
      bit [27:0] piled[NUM_PORTS][3];
      for (int p = 0; p < NUM_PORTS; p++) begin
        piled[p][0] = line_of(page_for(2 * p, 3), 44);
        piled[p][1] = line_of(page_for(2 * p + 1, 3), 44);
        piled[p][2] = line_of(page_for(2 * p, 4), 45);
        for (int k = 0; k < 3; k++) void'(send(p, read_request(piled[p][k])));
      end
      wait_idle();
      for (int i = 0; i < 48; i++)
        for (int p = 0; p < NUM_PORTS; p++) void'(send(p, read_request(piled[p][i % 3])));
      wait_idle();
    end

    // a dirty line evicted and read again while its write-back waits at dma_wr_ready
    victim = line_of(page_for(0, 0), 30);
    read_now(0, victim);
    write_now(0, victim, 2, random_data(), 16'hFFFF);
    for (int n = 1; n <= 3; n++) read_now(0, line_of(page_for(0, n), 30));
    host_wr_stall = 1;
    read_now(0, line_of(page_for(0, 4), 30));
    address = host_address(victim);
    waited = 0;
    while (!host_wr_first_valid.exists(address[51:6])) begin
      idle(1);
      if (++waited > 1000) begin
        fail("write-back of the evicted dirty line not seen");
        break;
      end
    end
    ticket = send(1, read_request(victim));
    idle(200);
    host_wr_stall = 0;
    wait_ticket(ticket);

    // Two write-backs of one bank wait together at dma_wr_ready, and the host then takes only the
    // first. A miss to the second line must still wait for that line's own write-back. The buffer that
    // starts first is the same in both rounds, so the answer of the older one is tested from either
    // state left by earlier traffic.
    begin
      bit [27:0] dirty[2];
      int taken;
      for (int step = 0; step < 4; step++) begin
        for (int b = 0; b < NUM_BANKS; b++)
          for (int set = 52; set < 56; set++)
            if (step == 0) void'(send((b + set) % NUM_PORTS, write_request(line_of(page_for(b, 20), set), set % 4,
                                                                           random_data(), 16'hFFFF)));
            else void'(send((b + set) % NUM_PORTS, read_request(line_of(page_for(b, 20 + step), set))));
        wait_idle();
      end
      for (int b = 0; b < NUM_BANKS; b++)
        for (int round = 0; round < 2; round++) begin
          for (int k = 0; k < 2; k++) dirty[k] = line_of(page_for(b, 20), 52 + 2 * round + k);
          host_wr_stall = 1;
          for (int k = 0; k < 2; k++) begin
            read_now(k, line_of(page_for(b, 24), 52 + 2 * round + k));
            address = host_address(dirty[k]);
            waited = 0;
            while (k == 0 && !host_wr_first_valid.exists(address[51:6])) begin
              idle(1);
              if (++waited > 1000) begin
                fail($sformatf("bank %0d: write-back of the evicted dirty line not seen", b));
                break;
              end
            end
          end
          idle(40);
          taken = host_wr_count;
          host_wr_lines_left = 1;
          host_wr_stall = 0;
          waited = 0;
          while (host_wr_count == taken) begin
            idle(1);
            if (++waited > 1000) begin
              fail($sformatf("bank %0d: first write-back not taken", b));
              break;
            end
          end
          idle(20);
          ticket = send(2, read_request(dirty[1]));
          idle(150);
          if (results[ticket].done)
            fail($sformatf("bank %0d: a miss to line %h was answered before its write-back was taken", b, dirty[1]));
          host_wr_lines_left = -1;
          wait_ticket(ticket);
        end
    end

    // dirty misses whose victims need table fetches while fills return
    lines.delete();
    working_set(lines, '{2}, '{0, 128, 256, 384}, '{40, 41, 42, 43});
    foreach (lines[k]) void'(send(k % NUM_PORTS, write_request(lines[k], k % 4, random_data(), 16'hFFFF)));
    wait_idle();
    table_invalidate();
    host_latency_min = 5;
    host_latency_max = 40;
    host_rd_ready_percent = 70;
    host_wr_ready_percent = 60;
    begin
      bit [27:0] fresh[$];
      working_set(fresh, '{2}, '{1, 2, 512, 640}, '{40, 41, 42, 43});
      foreach (fresh[k]) void'(send(k % NUM_PORTS, random_request(fresh[k], 30)));
      wait_idle();
      flush();
      check_host_copy();
      read_back(fresh);
    end
    read_back(lines);
    host_rd_ready_percent = 100;
    host_wr_ready_percent = 100;

    // two hits to one bank in the same cycle
    lines.delete();
    lines.push_back(line_of(page_for(4, 0), 50));
    lines.push_back(line_of(page_for(4, 1), 51));
    read_now(0, lines[0]);
    read_now(1, lines[1]);
    idle(50);
    start = cycle + 4;
    for (int p = 0; p < 2; p++) begin
      request_t request;
      request = read_request(lines[p]);
      request.not_before = start;
      tickets[p] = send(p, request);
    end
    wait_ticket(tickets[0]);
    wait_ticket(tickets[1]);
    if (results[tickets[0]].accept_cycle != results[tickets[1]].accept_cycle) fail("collision requests not accepted together");
    latency = 0;
    for (int p = 0; p < 2; p++)
      if (results[tickets[p]].rsp_cycle - results[tickets[p]].accept_cycle > latency)
        latency = int'(results[tickets[p]].rsp_cycle - results[tickets[p]].accept_cycle);
    $display("FIGURE collision_hit_latency_cycles %0d", latency);

    // all four words of a line, whole and in part
    line_addr = line_of(page_for(7, 0), 60);
    for (int w = 0; w < 4; w++) void'(send(3, write_request(line_addr, w, random_data(), 16'hFFFF)));
    void'(send(3, read_request(line_addr)));
    for (int w = 0; w < 4; w++) void'(send(3, write_request(line_addr, w, random_data(), w % 2 ? 16'h8001 : 16'h0FF0)));
    void'(send(3, read_request(line_addr)));
    wait_idle();
    flush();
    check_host_copy();
  endtask

  // ORDERING
  task automatic test_ordering();
    bit [27:0] line_addr;
    bit [27:0] lines[$];
    bit [27:0] shared[$];
    host_latency_min = 40;
    host_latency_max = 120;
    set_traffic_style(0, 0, 4);

    // same-port chains on lines that miss
    for (int p = 0; p < NUM_PORTS; p++) begin
      line_addr = line_of(page_for(p + 4, 2), 10 + p);
      lines.push_back(line_addr);
      void'(send(p, read_request(line_addr)));
      void'(send(p, write_request(line_addr, 0, random_data(), 16'hFFFF)));
      void'(send(p, read_request(line_addr)));
      void'(send(p, write_request(line_addr, 1, random_data(), 16'h00F0)));
      void'(send(p, read_request(line_addr)));
      void'(send(p, read_request(line_addr)));
      void'(send(p, write_request(line_addr, 0, random_data(), 16'h0F0F)));
      void'(send(p, read_request(line_addr)));
    end
    wait_idle();

    // a read waiting for a way ahead of a write of the same port to the same line
    for (int p = 0; p < NUM_PORTS; p++) void'(send(p, read_request(line_of(page_for(3, p), 33))));
    idle(6);
    line_addr = line_of(page_for(3, 4), 33);
    void'(send(0, read_request(line_addr)));
    void'(send(0, write_request(line_addr, 2, random_data(), 16'hFFFF)));
    void'(send(0, read_request(line_addr)));
    line_addr = line_of(page_for(3, 5), 33);
    void'(send(1, write_request(line_addr, 1, random_data(), 16'hFFFF)));
    void'(send(1, read_request(line_addr)));
    wait_idle();

    // different ports on one line, missing and then cached
    shared.push_back(line_of(page_for(5, 3), 12));
    shared.push_back(line_of(page_for(1, 3), 13));
    foreach (shared[s]) begin
      for (int round = 0; round < 3; round++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          void'(send(p, write_request(shared[s], round % 2, random_data(), p % 2 ? 16'hFFFF : 16'h3C3C)));
          void'(send(p, read_request(shared[s])));
        end
      end
      wait_idle();
      read_back(shared);
    end

    // mixed random traffic on a few lines
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < NUM_PORTS; p++) void'(send(p, random_request(shared[$urandom_range(1)], 50)));
    wait_idle();
    read_back(shared);
    flush();
    check_host_copy();
  endtask

  // DIRECTED CASES
  // The protocol model cases name lines A to E of type 0 at indices 32 * n with STRIDE0 at 10, so
  // they are pages 0, 8, 16, 24 and 32 of bank 0 and share the set of their index and line. Each
  // case starts from a core reset and from host lines of zero, as the models do.
  localparam int SND = 0;
  localparam int RCV = 1;
  localparam int CPL = 2;
  localparam int KEY = 3;
  localparam int LINE_A = 0;
  localparam int LINE_B = 1;
  localparam int LINE_C = 2;
  localparam int LINE_D = 3;
  localparam int LINE_E = 4;
  localparam logic [39:0] OLD_FRAME = 40'h60_1000;   // frames of the stale table case, above the default map
  localparam logic [39:0] NEW_FRAME = 40'h60_2000;

  string case_name = "";
  int labels [int];                      // request id of the case to ticket
  request_t group_requests[$];
  int group_ports[$];
  int group_ids[$];
  longint wb_taken [bit [45:0]];         // cycle the last beat of a write-back was taken
  longint line_read_taken [bit [45:0]];  // cycle the last line read was taken

  always @(posedge clk_core) begin
    if (!core_reset && dma_wr_valid && dma_wr_ready && dma_wr_last) wb_taken[dma_wr_addr[51:6]] = cycle;
    if (!core_reset && dma_rd_valid && dma_rd_ready && dma_rd_len) line_read_taken[dma_rd_addr[51:6]] = cycle;
  end

  function automatic bit [27:0] case_line(int name, int set = 0);
    return {22'(8 * name), 6'(set)};
  endfunction

  function automatic request_t case_read(int name, int set = 0);
    request_t request;
    request = '{check: CHECK_EXACT, default: 0};
    request.kind = 0;
    request.index = 24'(32 * name + set / 16);
    request.line = 4'(set % 16);
    return request;
  endfunction

  function automatic request_t case_write(int name, int set, int word, bit [127:0] data);
    request_t request;
    request = case_read(name, set);
    request.write = 1;
    request.word = 2'(word);
    request.wdata = data;
    request.wbe = 16'hFFFF;
    return request;
  endfunction

  function automatic bit [45:0] host_line_of(bit [27:0] line_addr);
    bit [51:0] address;
    address = host_address(line_addr);
    return address[51:6];
  endfunction

  // Requests of one group are presented in consecutive cycles. The case goes on once all are taken.
  function automatic void present(int port, int id, request_t request);
    group_ports.push_back(port);
    group_ids.push_back(id);
    group_requests.push_back(request);
  endfunction

  task automatic go(int lead = 3);
    longint start;
    int waited;
    bit taken;
    start = cycle + lead;
    foreach (group_requests[k]) begin
      group_requests[k].not_before = start + k;
      labels[group_ids[k]] = send(group_ports[k], group_requests[k]);
    end
    waited = 0;
    do begin
      idle(1);
      taken = 1;
      foreach (group_ids[k]) if (!results[labels[group_ids[k]]].accepted) taken = 0;
      if (++waited > HANG_CYCLES) begin
        fail($sformatf("%s: requests not taken", case_name));
        break;
      end
    end while (!taken);
    group_requests.delete();
    group_ports.delete();
    group_ids.delete();
  endtask

  task automatic request_now(int port, int id, request_t request);
    present(port, id, request);
    go();
  endtask

  task automatic case_start(string name, int sets[$] = '{0});
    longint released;
    case_name = name;
    $display("directed: %s", name);
    wait_idle();
    assert_core_reset();
    idle(8);
    release_core_reset(released);
    wait_ports_ready(released);
    program_registers();
    labels.delete();
    wb_taken.delete();
    line_read_taken.delete();
    host_latency_min = 12;
    host_latency_max = 40;
    host_rd_ready_percent = 100;
    host_wr_ready_percent = 100;
    host_wr_stall = 0;
    set_traffic_style(0, 0, 2);
    reg_write(REG_STRIDE0, 10);
    for (int name_index = LINE_A; name_index <= LINE_E; name_index++)
      foreach (sets[s]) model.host_write(host_line_of(case_line(name_index, sets[s])), 0, 0);
  endtask

  // set of A (dirty), B, D and E, with B or A least recently used
  task automatic fill_set(int set, bit b_first);
    if (b_first) begin
      request_now(SND, 1, case_read(LINE_B, set));
      wait_idle();
      request_now(SND, 2, case_write(LINE_A, set, 0, 128'h1111));
      wait_idle();
      present(SND, 3, case_read(LINE_D, set));
      present(SND, 4, case_read(LINE_E, set));
      go();
    end else begin
      request_now(SND, 1, case_write(LINE_A, set, 0, 128'h1111));
      wait_idle();
      present(SND, 2, case_read(LINE_B, set));
      present(SND, 3, case_read(LINE_D, set));
      present(SND, 4, case_read(LINE_E, set));
      go();
    end
    wait_idle();

    // The host returns the fills in any order, and the tree's victim follows the order of the
    // touches, so the three other lines are read again in a fixed order. The first line filled
    // is then the victim of the next miss to the set.
    request_now(SND, 1, case_read(b_first ? LINE_A : LINE_B, set));
    wait_idle();
    request_now(SND, 2, case_read(LINE_D, set));
    wait_idle();
    request_now(SND, 3, case_read(LINE_E, set));
    wait_idle();
  endtask

  task automatic expect_word(int id, int word, bit [127:0] value);
    int ticket;
    ticket = labels[id];
    wait_ticket(ticket);
    if (results[ticket].poison || results[ticket].data[128*word +: 128] != value)
      fail($sformatf("%s: request %0d word %0d reads %h (poison %0d), expected %h", case_name, id, word,
                     results[ticket].data[128*word +: 128], results[ticket].poison, value));
  endtask

  task automatic expect_order(int first, int second);
    wait_ticket(labels[first]);
    wait_ticket(labels[second]);
    if (results[labels[first]].rsp_cycle >= results[labels[second]].rsp_cycle)
      fail($sformatf("%s: request %0d answered in cycle %0d, not before request %0d in cycle %0d", case_name, first,
                     results[labels[first]].rsp_cycle, second, results[labels[second]].rsp_cycle));
  endtask

  task automatic expect_status(int bit_index, bit value);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[bit_index] != value)
      fail($sformatf("%s: STATUS bit %0d is %0d, expected %0d", case_name, bit_index, status[bit_index], value));
  endtask

  function automatic int table_reads_of(bit [21:0] page);
    return host_table_reads.exists(page) ? host_table_reads[page] : 0;
  endfunction

  function automatic int line_reads_of(bit [45:0] host_line);
    return host_line_reads.exists(host_line) ? host_line_reads[host_line] : 0;
  endfunction

  // Moves a page to another frame that holds the same data, keeping the model's lines and their open
  // requests, so a stale and a fresh translation give the same values.
  function automatic void move_page(bit [21:0] page, bit [39:0] frame);
    line_state kept [bit [27:0]];
    bit [27:0] key;
    bit [63:0] entry;
    entry = model.table_entry(page);
    for (int s = 0; s < 64; s++) model.host_write({frame, 6'(s)}, model.host_read({entry[51:12], 6'(s)}), 0);
    if (model.lines.first(key)) begin
      do begin
        if (key[27:6] == page) kept[key] = model.lines[key];
      end while (model.lines.next(key));
    end
    model.set_entry(page, frame, 1);
    foreach (kept[k]) model.lines[k] = kept[k];
  endfunction

  // P1: a write one cycle behind a miss that evicts its line
  task automatic case_stale_hit();
    case_start("model_pipeline_stale_hit");
    fill_set(0, 1);
    present(RCV, 5, case_read(LINE_C));
    present(RCV, 6, case_write(LINE_B, 0, 0, 128'h3333));
    go();
    wait_idle();
    request_now(RCV, 7, case_read(LINE_B));
    wait_idle();
    expect_word(7, 0, 128'h3333);
  endtask

  // P2: a replayed write sent back must keep its place ahead of the read behind it
  task automatic case_pipeline_replay_order();
    case_start("model_pipeline_replay_order");
    fill_set(0, 0);
    host_latency_min = 0;
    host_latency_max = 0;
    present(RCV, 5, case_write(LINE_C, 0, 0, 128'h4444));
    present(SND, 6, case_write(LINE_B, 0, 0, 128'h2222));
    present(SND, 7, case_read(LINE_B));
    go();
    wait_idle();
    expect_order(6, 7);
    expect_word(7, 0, 128'h2222);
  endtask

  // M1: an eviction during the flush from a way the walk has not reached. The set is the last one
  // the walk visits, so the miss meets it before the walk does.
  task automatic case_flush_eviction();
    bit [45:0] host_a;
    bit [511:0] host_value;
    case_start("model_messages_flush_eviction", '{63});
    fill_set(63, 0);
    host_wr_stall = 1;
    reg_write(REG_COMMAND, 32'h1);
    request_now(RCV, 5, case_read(LINE_C, 63));
    idle(100);
    expect_status(1, 1);
    host_wr_stall = 0;
    wait_status_clear(1);
    host_a = host_line_of(case_line(LINE_A, 63));
    if (!wb_taken.exists(host_a)) fail($sformatf("%s: line A never written back", case_name));
    host_value = model.host_read(host_a);
    if (host_value[127:0] != 128'h1111)
      fail($sformatf("%s: host copy of line A holds %h after the flush", case_name, host_value[127:0]));
    wait_idle();
  endtask

  // Rule 1: a miss to a line whose write-back has left the bank but is not yet taken at dma_wr
  task automatic case_wb_release();
    bit [45:0] host_a;
    int reads_before;
    case_start("model_messages_wb_release");
    fill_set(0, 0);
    host_a = host_line_of(case_line(LINE_A));
    host_wr_stall = 1;
    reads_before = line_reads_of(host_a);
    request_now(RCV, 5, case_read(LINE_C));
    idle(40);
    request_now(RCV, 6, case_read(LINE_A));
    idle(40);
    if (line_reads_of(host_a) != reads_before) fail($sformatf("%s: line A read while its write-back was held", case_name));
    host_wr_stall = 0;
    wait_idle();
    if (!wb_taken.exists(host_a))
      fail($sformatf("%s: line A was not written back", case_name));
    else if (!line_read_taken.exists(host_a) || line_read_taken[host_a] <= wb_taken[host_a])
      fail($sformatf("%s: line A read before its write-back was taken", case_name));
    expect_word(6, 0, 128'h1111);
  endtask

  // Rule 9: table invalidate while the translation fetch of a write miss is held at the host
  task automatic case_stale_table();
    bit [21:0] page;
    bit [51:0] address;
    int fetches;
    case_start("model_messages_stale_table", '{0, 1});
    page = case_line(LINE_C) >> 6;
    model.set_entry(page, OLD_FRAME, 1);
    for (int s = 0; s < 2; s++) model.host_write({OLD_FRAME, 6'(s)}, 0, 0);
    fetches = table_reads_of(page);
    address = entry_address(page);
    host_hold[address] = 1;
    request_now(CPL, 1, case_write(LINE_C, 0, 0, 128'h1111));
    idle(40);
    reg_write(REG_COMMAND, 32'h2);
    move_page(page, NEW_FRAME);
    host_hold.delete(address);
    wait_status_clear(2);
    if (table_reads_of(page) != fetches + 1)
      fail($sformatf("%s: %0d table fetches of page C before the read of F, expected 1", case_name,
                     table_reads_of(page) - fetches));
    request_now(CPL, 2, case_read(LINE_C, 1));
    wait_idle();
    if (table_reads_of(page) != fetches + 2)
      fail($sformatf("%s: %0d table fetches of page C in all, expected 2", case_name, table_reads_of(page) - fetches));
    if (line_reads_of({NEW_FRAME, 6'd1}) == 0 || line_reads_of({OLD_FRAME, 6'd1}) != 0)
      fail($sformatf("%s: line F not read from the new frame", case_name));
    model.set_entry(page, model.default_frame(page), 1);
  endtask

  // Rule 3: more requests wait behind one miss and one write-back than the replay queue holds. The
  // bank's queue has eight entries, so eight more requests to A follow the five of the model.
  task automatic case_replay_overflow();
    case_start("model_messages_replay_overflow");
    fill_set(0, 0);
    host_wr_stall = 1;
    host_latency_min = 200;
    host_latency_max = 200;
    present(SND, 5, case_read(LINE_C));
    present(SND, 6, case_read(LINE_A));
    present(RCV, 7, case_read(LINE_A));
    present(RCV, 8, case_read(LINE_A));
    present(KEY, 9, case_read(LINE_A));
    present(CPL, 10, case_read(LINE_A));
    for (int k = 0; k < 8; k++) present(k % NUM_PORTS, 11 + k, case_read(LINE_A));
    go();
    host_wr_stall = 0;
    wait_idle();
    expect_word(6, 0, 128'h1111);
    expect_word(9, 0, 128'h1111);
    expect_order(7, 8);
  endtask

  // Rule 7: a request after a fill must not pass an older request of its port in the replay queue.
  // The write follows the first beat of the fill's answer by 0 to 5 cycles, one set for each.
  task automatic case_messages_replay_order();
    int id;
    case_start("model_messages_replay_order", '{0, 1, 2, 3, 4, 5});
    for (int set = 0; set < 6; set++) begin
      id = 10 * set;
      host_latency_min = 12;
      host_latency_max = 40;
      fill_set(set, 0);
      present(SND, id + 5, case_read(LINE_C, set));
      present(RCV, id + 6, case_read(LINE_C, set));
      go();
      host_latency_min = 0;
      host_latency_max = 0;
      while (results[labels[id + 5]].rsp_cycle == 0) idle(1);
      idle(set);
      present(RCV, id + 7, case_write(LINE_C, set, 0, 128'h2222));
      go(1);
      wait_idle();
      expect_order(id + 6, id + 7);
      expect_word(id + 6, 0, 128'h0);
    end
  endtask

  // R2-2: a request for bank 1 waits in the row's station queue behind a request for bank 0 for
  // much longer than the clock gate window of bank 1. Requests for a line whose read is held at the
  // host fill the replay queue of bank 0 and then its input queue, so bank 0 has no issue credit.
  task automatic case_station_window();
    bit [27:0] held;
    bit [51:0] address;
    int waiting[14];
    int behind[2];
    case_start("station request across the gate window");
    reg_write(REG_STRIDE0, 6);
    held = line_of(page_for(0, 9), 21);
    address = host_address(held);
    host_hold[address] = 1;
    idle(60);
    foreach (waiting[k]) waiting[k] = send(1 + k % 3, read_request(held));
    foreach (waiting[k]) while (!results[waiting[k]].accepted) idle(1);
    idle(40);
    behind[0] = send(0, read_request(line_of(page_for(0, 10), 22)));
    behind[1] = send(0, read_request(line_of(page_for(1, 10), 22)));
    idle(150);
    if (!results[behind[1]].accepted || results[behind[1]].done)
      fail($sformatf("%s: the request for bank 1 did not wait behind bank 0", case_name));
    host_hold.delete(address);
    foreach (waiting[k]) wait_ticket(waiting[k]);
    foreach (behind[k]) wait_ticket(behind[k]);
    wait_idle();
  endtask

  // R2-3: more dirty misses than write-back buffers, victims without translations, write-backs held
  task automatic case_dirty_victims();
    bit [27:0] lines[$];
    bit [27:0] fresh[$];
    case_start("dirty victims with write-backs held");
    reg_write(REG_STRIDE0, 6);
    working_set(lines, '{3}, '{20, 21, 22, 23}, '{50, 51});
    foreach (lines[k]) void'(send(k % NUM_PORTS, write_request(lines[k], k % 4, random_data(), 16'hFFFF)));
    wait_idle();
    table_invalidate();
    host_latency_min = 4;
    host_latency_max = 20;
    host_wr_stall = 1;
    working_set(fresh, '{3}, '{24, 25, 26, 27}, '{50, 51});
    foreach (fresh[k]) void'(send(k % NUM_PORTS, random_request(fresh[k], 50)));
    idle(400);
    host_wr_stall = 0;
    wait_idle();
    flush();
    check_host_copy();
    read_back(lines);
    read_back(fresh);
  endtask

  // R2-4: register accesses started while the core is in reset
  task automatic case_access_in_reset();
    longint released;
    case_start("register accesses started in core reset");
    core_reset_after_edge();
    idle(6);
    side_access(0, REG_STATUS, 0);
    idle(80);
    if (side_done) fail($sformatf("%s: register read completed in core reset", case_name));
    release_core_after_edge(released);
    wait_side();
    if (!side_completed || side_data != 32'h0000_0800)
      fail($sformatf("%s: STATUS read started in reset gave %h (completed %0d), expected 00000800 of the sweep",
                     case_name, side_data, side_completed));
    wait_ports_ready(released);
    core_reset_after_edge();
    idle(6);
    side_access(1, REG_BASE0 + 3, 32'h5_4321);
    idle(80);
    if (side_done) fail($sformatf("%s: register write completed in core reset", case_name));
    release_core_after_edge(released);
    wait_side();
    if (!side_completed) fail($sformatf("%s: register write started in reset did not complete", case_name));
    wait_ports_ready(released);
    reg_expect(REG_BASE0 + 3, 32'h5_4321, "written in core reset");
    program_registers();
  endtask

  // R2-5: with credits held by the requesters, exactly 16 lines per port are answered, before and
  // after a core reset with responses owed.
  task automatic case_credits_after_reset();
    longint released;
    int tickets[NUM_PORTS][$];
    int answered;
    case_start("response credits after a core reset");
    reg_write(REG_STRIDE0, 6);
    for (int round = 0; round < 2; round++) begin
      set_traffic_style(0, 1500, 1500);
      for (int p = 0; p < NUM_PORTS; p++) begin
        tickets[p].delete();
        for (int i = 0; i < RSP_CREDITS + 4; i++)
          tickets[p].push_back(send(p, read_request(line_of(page_for(i % NUM_BANKS, 12 + p), 40 + i / NUM_BANKS))));
      end
      idle(800);
      for (int p = 0; p < NUM_PORTS; p++) begin
        answered = 0;
        foreach (tickets[p][k]) if (results[tickets[p][k]].done) answered++;
        if (answered != RSP_CREDITS)
          fail($sformatf("%s: port %0d answered %0d lines on its credit in round %0d", case_name, p, answered, round));
      end
      if (round == 0) begin
        clear_queues();
        core_reset_after_edge();
        idle(10);
        release_core_after_edge(released);
        wait_ports_ready(released);
        program_registers();
      end
    end
    set_traffic_style(0, 0, 2);
    wait_idle();
  endtask

  // Flush meets a tag with a single error
  task automatic case_flush_tag_error();
    bit [31:0] corrected;
    bit [27:0] line_addr;
    case_start("flush over a tag with a single error");
    reg_write(REG_STRIDE0, 6);
    reg_read(REG_ERR_CORRECTED, corrected);
    line_addr = line_of(page_for(2, 11), 33);
    read_now(0, line_addr);
    arm_injection(2, 0, 4, 0, 0);
    write_now(1, line_addr, 3, random_data(), 16'hFFFF);
    injection_done(2, 0, 0);
    flush();
    counter_delta(REG_ERR_CORRECTED, corrected, 1, 2, "flush over a tag single error");
    check_host_copy();
    read_now(2, line_addr);
  endtask

  // Victim translations: absent at the write-back, and held at the host across a table invalidate
  task automatic case_victim_translation();
    bit [27:0] lines[$];
    bit [21:0] page;
    bit [51:0] address;
    bit [31:0] uncorrectable;
    int fetches;
    int ticket;
    int waited;
    case_start("victim translations");
    reg_write(REG_STRIDE0, 6);
    working_set(lines, '{6, 7}, '{20, 21, 22, 23}, '{44});
    foreach (lines[k]) write_now(k % NUM_PORTS, lines[k], k % 4, random_data(), 16'hFFFF);
    wait_idle();

    // The dirty line of page 20 is dropped when its entry is found absent at the write-back.
    reg_read(REG_ERR_UNCORRECTABLE, uncorrectable);
    page = page_for(6, 20);
    model.set_entry(page, model.default_frame(page), 0);
    table_invalidate();
    read_now(1, line_of(page_for(6, 24), 44));
    counter_delta(REG_ERR_UNCORRECTABLE, uncorrectable, 1, 1, "dirty line with an absent translation");
    model.set_entry(page, model.default_frame(page), 1);
    table_invalidate();
    read_now(2, line_of(page, 44));

    // A table invalidate while the victim's fetch is held stays busy until it returns.
    page = page_for(7, 20);
    address = entry_address(page);
    fetches = table_reads_of(page);
    host_hold[address] = 1;
    ticket = send(2, read_request(line_of(page_for(7, 24), 44)));
    waited = 0;
    while (table_reads_of(page) == fetches) begin
      idle(1);
      if (++waited > 2000) begin
        fail($sformatf("%s: table fetch of the victim not seen", case_name));
        break;
      end
    end
    reg_write(REG_COMMAND, 32'h2);
    idle(60);
    expect_status(2, 1);
    host_hold.delete(address);
    wait_status_clear(2);
    wait_ticket(ticket);
    wait_idle();
    flush();
    check_host_copy();
  endtask

  // Table invalidates at many points of the issue of table fetches held back by rd_allow. The
  // fetches wait while dma_rd_ready is low and are issued once it rises, at a sweep of delays
  // after the command write starts.
  task automatic case_invalidate_sweep();
    bit [27:0] lines[$];
    case_start("table invalidates across table fetch issue");
    reg_write(REG_STRIDE0, 6);
    host_latency_min = 4;
    host_latency_max = 20;
    for (int delay = 0; delay < 40; delay += 2) begin
      lines.delete();
      for (int k = 0; k < 8; k++) begin
        lines.push_back(line_of(page_for(0, 100 + 8 * delay + k), k));
        lines.push_back(line_of(page_for(1, 100 + 8 * delay + k), k));
      end
      host_rd_ready_percent = 0;
      foreach (lines[k]) void'(send(k % NUM_PORTS, read_request(lines[k])));
      idle(60);
      side_access(1, REG_COMMAND, 32'h2);
      idle(delay);
      host_rd_ready_percent = 100;
      wait_side();
      if (!side_completed) fail($sformatf("%s: command write did not complete", case_name));
      wait_status_clear(2);
      wait_idle();
    end
  endtask

  // A miss to another line of a page whose table fetch is in flight waits for that fetch and then
  // reads its own line. Only the first line's read fails at the host, so only it is poisoned.
  task automatic case_page_follower();
    bit [21:0] page;
    bit [51:0] address;
    int fetches;
    int first;
    int second;
    int waited;
    case_start("other line of a page whose first line read fails");
    reg_write(REG_STRIDE0, 6);
    page = page_for(1, 30);
    address = entry_address(page);
    host_hold[address] = 1;
    host_error_beats[host_address(line_of(page, 5))] = 2'b01;
    fetches = table_reads_of(page);
    first = send(SND, read_request(line_of(page, 5), CHECK_POISON_ZERO));
    waited = 0;
    while (table_reads_of(page) == fetches && waited < 2000) begin
      idle(1);
      waited++;
    end
    idle(20);
    second = send(RCV, read_request(line_of(page, 6)));
    idle(40);
    host_hold.delete(address);
    wait_ticket(first);
    wait_ticket(second);
    if (line_reads_of(host_line_of(line_of(page, 6))) == 0)
      fail($sformatf("%s: the second line was never read from the host", case_name));
  endtask

  // A victim's table fetch made stale by a table invalidate serves its write-back and is not
  // installed. The page is moved to a new frame before the fetch returns, so a later miss to the page
  // must read its line from the new frame. The fetch is held until the invalidate has swept the table,
  // which would otherwise clear a wrong install. Every bank at once.
  task automatic case_stale_victim_fetch();
    bit [21:0] page[NUM_BANKS];
    bit [39:0] frame[NUM_BANKS];
    int fetches[NUM_BANKS];
    int tickets[$];
    int waited;
    case_start("stale table fetch of a victim translation");
    reg_write(REG_STRIDE0, 6);
    for (int step = 0; step < 4; step++) begin
      for (int b = 0; b < NUM_BANKS; b++)
        if (step == 0) void'(send(b % NUM_PORTS, write_request(line_of(page_for(b, 40), 9), 1, random_data(), 16'hFFFF)));
        else void'(send(b % NUM_PORTS, read_request(line_of(page_for(b, 40 + step), 9))));
      wait_idle();
    end
    table_invalidate();
    for (int b = 0; b < NUM_BANKS; b++) begin
      page[b] = page_for(b, 40);
      frame[b] = NEW_FRAME + 40'(64 * b);
      host_hold[entry_address(page[b])] = 1;
      fetches[b] = table_reads_of(page[b]);
      tickets.push_back(send(b % NUM_PORTS, read_request(line_of(page_for(b, 44), 9))));
    end
    waited = 0;
    for (int b = 0; b < NUM_BANKS; b++)
      while (table_reads_of(page[b]) == fetches[b]) begin
        idle(1);
        if (++waited > 2000) begin
          fail($sformatf("%s: table fetch of the victim in bank %0d not seen", case_name, b));
          break;
        end
      end
    reg_write(REG_COMMAND, 32'h2);
    for (int b = 0; b < NUM_BANKS; b++) move_page(page[b], frame[b]);
    idle(300);
    expect_status(2, 1);
    for (int b = 0; b < NUM_BANKS; b++) host_hold.delete(entry_address(page[b]));
    wait_status_clear(2);
    foreach (tickets[k]) wait_ticket(tickets[k]);
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) void'(send(b % NUM_PORTS, read_request(line_of(page[b], 10))));
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (line_reads_of({frame[b], 6'd10}) == 0 || line_reads_of({model.default_frame(page[b]), 6'd10}) != 0)
        fail($sformatf("%s: bank %0d read line 10 of page %h through the stale translation", case_name, b, page[b]));
      model.set_entry(page[b], model.default_frame(page[b]), 1);
    end
    table_invalidate();
  endtask

  // Lines for one port pile up in the buffers of two banks of different rows, which send faster than
  // the port takes them, so each buffer offers the oldest of several lines for the port.
  task automatic case_response_pileup();
    bit [27:0] lines[NUM_BANKS][2];
    case_start("response buffers holding several lines for one port");
    reg_write(REG_STRIDE0, 6);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int k = 0; k < 2; k++) begin
        lines[b][k] = line_of(page_for(b, 50), 20 + k);
        void'(send(k, read_request(lines[b][k])));
      end
    wait_idle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i < 16; i++) begin
        void'(send(b % NUM_PORTS, read_request(lines[b][i % 2])));
        void'(send(b % NUM_PORTS, read_request(lines[(b + 3) % NUM_BANKS][i % 2])));
      end
      wait_idle();
    end
  endtask

  // A response buffer fills with lines for three ports. Three ports read one bank in turn, a line
  // every 2 cycles, and take each line as it arrives, until filler reads of the other rows' banks
  // reach the three ports, each port 2 cycles after the one before it. The bank's lines then wait in
  // its buffer in an entry order set by the cycle the ports fill up in, so the start of the filler
  // reads is swept for every bank, at two spacings. Every line in a port's run is a different one, so
  // that two entries read out together cannot give the data of either.
  task automatic case_response_depth();
    bit [27:0] lines[NUM_BANKS][8];
    int start[4] = '{11, 12, 13, 8};  // first filler read, in cycles after the bank's first line
    int spacing[4] = '{2, 2, 2, 4};   // cycles between the ports' first filler reads
    int port[3];
    int others[$];
    longint first;
    case_start("response buffers filled with lines for three ports");
    reg_write(REG_STRIDE0, 6);
    set_traffic_style(0, 0, 0);
    for (int b = 0; b < NUM_BANKS; b++)
      for (int k = 0; k < 8; k++) begin
        lines[b][k] = line_of(page_for(b, 60), 24 + k);
        void'(send(k % NUM_PORTS, read_request(lines[b][k])));
      end
    wait_idle();

    for (int pass = 0; pass < 4; pass++)
      for (int b = 0; b < NUM_BANKS; b++)
        for (int shift = 0; shift < 6; shift++) begin
          for (int k = 0; k < 3; k++) port[k] = (b + shift + k) % NUM_PORTS;
          others.delete();
          for (int c = 0; c < NUM_BANKS; c++) if (c / 2 != b / 2) others.push_back(c);
          first = cycle + 4;

          // Requests go into each port's queue in time order, a line of the bank ahead of a filler
          // read due in the same cycle.
          for (int t = 0; t < 48; t++)
            for (int j = 0; j < 3; j++) begin
              request_t request;
              int k;
              if (t % 2 == 0 && t / 2 < 24 && (t / 2) % 3 == j) begin
                request = read_request(lines[b][(t / 2) % 8]);
                request.not_before = first + t;
                void'(send(port[j], request));
              end
              k = t - start[pass] - shift - spacing[pass] * j;
              if (k >= 0 && k < 16) begin
                request = read_request(lines[others[(k + 2 * j) % 6]][(3 * j + k / 6) % 8]);
                request.not_before = first + t;
                void'(send(port[j], request));
              end
            end
          wait_idle();
        end
  endtask

  // DR-7: bank 3's buffer holds a line for the send port, whose output streams lines of six other
  // banks, ahead of a line for the idle receive port. Alone, the receive line's first beat comes
  // LATENCY cycles after its handshake. Behind the send line it must come within 2 cycles more: the
  // buffer may offer the send line once first, since its port choice is round robin, and the bank
  // is locked for the one cycle of that line's second beat if it is taken. Lines reach the buffer
  // LATENCY - 2 cycles after their handshake, so the arrangement was built when the send line's
  // first beat comes after the receive line could have left (after cycle LATENCY of it) and the
  // send port streamed every cycle in between. The send line sits at each place of the burst, at
  // two spacings to the receive line.
  task automatic case_response_blocking();
    localparam int SLACK = 2;
    int others[6] = '{0, 4, 6, 1, 5, 7};  // rows 0, 2, 3 in turn, away from bank 3's row
    bit [27:0] send_lines[16];
    bit [27:0] held_line;
    bit [27:0] idle_line;
    bit [45:0] host_lines[2];
    int reads_before[2];
    int latency;
    int worst;
    int blocked;
    int trials;
    int ticket;
    case_start("a line for an idle port behind a line for a busy port");
    reg_write(REG_STRIDE0, 6);
    set_traffic_style(0, 0, 0);
    foreach (send_lines[k]) send_lines[k] = line_of(page_for(others[k % 6], 70), 8 + k);
    held_line = line_of(page_for(3, 70), 40);
    idle_line = line_of(page_for(3, 71), 41);
    host_lines[0] = host_line_of(held_line);
    host_lines[1] = host_line_of(idle_line);
    foreach (send_lines[k]) void'(send(k % NUM_PORTS, read_request(send_lines[k])));
    void'(send(CPL, read_request(held_line)));
    void'(send(KEY, read_request(idle_line)));
    wait_idle();

    // unobstructed latency of the receive line
    ticket = send(RCV, read_request(idle_line));
    wait_ticket(ticket);
    latency = int'(results[ticket].rsp_cycle - results[ticket].accept_cycle);
    if (latency > 12) fail($sformatf("%s: the receive line alone took %0d cycles, above the bound of 12", case_name, latency));
    wait_idle();

    blocked = 0;
    trials = 0;
    worst = 0;
    for (int spacing = 2; spacing <= 3; spacing++)
      for (int place = 2; place < 14; place++) begin
        request_t request;
        int burst[$];
        int held;
        int behind;
        longint start;
        longint wait_end;
        bit send_busy [longint];
        bit receive_busy [longint];
        longint held_first;
        longint behind_accept;
        longint behind_first;
        bit streamed;
        bit built;

        // burst of sixteen send reads, one of them for bank 3, and the receive read
        foreach (host_lines[h]) reads_before[h] = line_reads_of(host_lines[h]);
        start = cycle + 4;
        for (int k = 0; k < 16; k++) begin
          request = read_request(k == place ? held_line : send_lines[k - int'(k > place)]);
          request.not_before = start + k;
          if (k == place) held = send(SND, request);
          else burst.push_back(send(SND, request));
        end
        request = read_request(idle_line);
        request.not_before = start + place + spacing;
        behind = send(RCV, request);

        wait_end = start + 200;
        while (cycle < wait_end) begin
          @(negedge clk_core);
          send_busy[cycle] = rsp_valid[SND];
          receive_busy[cycle] = rsp_valid[RCV];
        end
        wait_ticket(held);
        wait_ticket(behind);
        foreach (burst[k]) wait_ticket(burst[k]);
        trials++;

        // every read a hit, the receive line accepted after the send line
        foreach (host_lines[h])
          if (line_reads_of(host_lines[h]) != reads_before[h])
            fail($sformatf("%s: bank 3 line %h missed in trial %0d", case_name, host_lines[h], trials));
        held_first = results[held].rsp_cycle;
        behind_accept = results[behind].accept_cycle;
        behind_first = results[behind].rsp_cycle;
        if (behind_accept < results[held].accept_cycle + 2)
          fail($sformatf("%s: trial %0d took the receive read %0d cycles after the send read, expected at least 2",
                         case_name, trials, behind_accept - results[held].accept_cycle));

        // the send line still held and its port streaming when the receive line could have left
        streamed = 1;
        for (longint c = behind_accept + latency - 1; c < held_first; c++)
          if (!send_busy.exists(c) || !send_busy[c]) streamed = 0;
        built = streamed && held_first > behind_accept + latency;
        for (longint c = behind_accept; c < behind_first; c++)
          if (receive_busy.exists(c) && receive_busy[c])
            fail($sformatf("%s: trial %0d: the receive port was not idle in cycle %0d", case_name, trials, c));
        if (built) begin
          blocked++;
          if (behind_first - behind_accept > worst) worst = int'(behind_first - behind_accept);
        end

        if (behind_first - behind_accept > latency + SLACK)
          fail($sformatf("%s: trial %0d (place %0d, spacing %0d): the receive line accepted in cycle %0d answered in cycle %0d, %0d cycles, above %0d; the send line ahead of it answered in cycle %0d",
                         case_name, trials, place, spacing, behind_accept, behind_first, behind_first - behind_accept,
                         latency + SLACK, held_first));
        wait_idle();
      end
    $display("%s: %0d of %0d trials held the send line ahead of the receive line, which came at most %0d cycles after its handshake (%0d alone)",
             case_name, blocked, trials, worst, latency);
    if (blocked < trials / 4)
      fail($sformatf("%s: only %0d of %0d trials held the send line ahead of the receive line", case_name, blocked, trials));
    set_traffic_style(0, 0, 2);
  endtask

  // Writes to a dirty line of every bank while the flush takes its first step, on those lines. A
  // write that looks up its line between the step's row read and its tag clear would leave a stale
  // write-back. Each line is written from one port only, and dma_wr is slowed, so that the model has
  // folded the answered writes when the write-back is taken.
  task automatic case_flush_under_writes();
    bit [27:0] lines[$];
    case_start("writes to the lines of the first flush step");
    for (int b = 0; b < NUM_BANKS; b++) begin
      lines.push_back(line_of(page_for(b, 0), 0));
      write_now(b % NUM_PORTS, lines[b], 0, random_data(), 16'hFFFF);
    end
    wait_idle();
    host_wr_ready_percent = 10;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++)
        foreach (lines[b]) void'(send(b % NUM_PORTS, write_request(lines[b], $urandom_range(3), random_data(), 16'hFFFF)));
      idle(4 + round);
      reg_write(REG_COMMAND, 32'h1);
      wait_idle();
      wait_status_clear(1);
    end
    host_wr_ready_percent = 100;
    flush();
    check_host_copy();
  endtask

  task automatic test_directed();
    case_stale_hit();
    case_pipeline_replay_order();
    case_flush_eviction();
    case_wb_release();
    case_stale_table();
    case_replay_overflow();
    case_messages_replay_order();
    case_station_window();
    case_dirty_victims();
    case_access_in_reset();
    case_credits_after_reset();
    case_flush_tag_error();
    case_victim_translation();
    case_invalidate_sweep();
    case_page_follower();
    case_stale_victim_fetch();
    case_response_pileup();
    case_response_depth();
    case_response_blocking();
    case_flush_under_writes();
    case_name = "";
  endtask

  // MAIN
  initial begin
    real period_ns;
    int seed;
    string name;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
    core_half_ns = period_ns / 2.0;
    if (!$value$plusargs("test=%s", name)) name = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else seed = 1;
    test_seed = seed;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
    if ($value$plusargs("trace_line=%h", trace_line)) trace_on = 1;
    test_name = name;
    model = new();
    set_traffic_style(0, 0, 3);
    $display("test %s, clk_core period %0.3f ns", name, period_ns);

    start_bench();
    case (name)
      "workload":
        case (NUM_BANKS)
          4: test_workload_four_banks();
          8: test_workload();
          default: fail($sformatf("no workload traffic for %0d banks", NUM_BANKS));
        endcase
      "latency": test_latency();
      "random": test_random();
      // The sign-off takes at most twelve runs, so the later cases go at the end of related runs
      // and keep names of their own for a run alone.
      "reset_core": begin
        test_reset_core();
        test_reset_pulse();
      end
      "reset_pulse": test_reset_pulse();
      "reused_miss": test_reused_miss();
      "writeback_order": test_writeback_order();
      "response_overflow": test_response_overflow();
      "reset_cfg": test_reset_cfg();
      "errors": test_errors();
      "commands": test_commands();
      "registers": test_registers();
      "contention": begin
        test_contention();
        test_response_overflow();
      end
      "ordering": begin
        test_ordering();
        test_writeback_order();
      end
      "directed": begin
        test_directed();
        test_reused_miss();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
    wait_idle();

    // Only the errors, directed and reused_miss runs inject errors or fail host reads.
    if (name != "errors" && name != "directed" && name != "reused_miss") begin
      reg_expect(REG_ERR_CORRECTED, 0, "at the end of a run without errors");
      reg_expect(REG_ERR_UNCORRECTABLE, 0, "at the end of a run without errors");
      reg_expect(REG_ERR_DMA, 0, "at the end of a run without errors");
    end

    if (errors > 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    begin
      int line_reads;
      int table_reads;
      line_reads = 0;
      table_reads = 0;
      foreach (host_line_reads[k]) line_reads += host_line_reads[k];
      foreach (host_table_reads[k]) table_reads += host_table_reads[k];
      $display("test %s done at cycle %0d: %0d answers, %0d line reads, %0d table reads, %0d write-backs", name, cycle,
               responses_total, line_reads, table_reads, host_wr_count);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
