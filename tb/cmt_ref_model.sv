`ifndef CMT_TB_NUM_BANKS
`define CMT_TB_NUM_BANKS 8
`endif

package cmt_tb_pkg;

  // BENCH CONSTANTS
  localparam int NUM_BANKS = `CMT_TB_NUM_BANKS;   // also sets the DUT's bank count
  localparam int NUM_PORTS = 4;
  localparam int RSP_CREDITS = 16;
  localparam logic [51:0] TABLE_HOST = 52'h7_4020_0000;   // table base the bench programs
  localparam logic [51:0] TABLE_SPAN = 52'h200_0000;      // 8 bytes for each of 2^22 pages
  localparam logic [39:0] FRAME_FIRST = 40'h10_0000;      // default frames start above both tables
  localparam logic [21:0] FRAME_STEP = 22'd37;            // odd, so the default map is one to one
  localparam logic [31:0] ID_VALUE = 32'h434D_5401;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_BASE0 = 8'h04;
  localparam logic [7:0] REG_STRIDE0 = 8'h08;
  localparam logic [7:0] REG_TABLE_LO = 8'h0C;
  localparam logic [7:0] REG_TABLE_HI = 8'h0D;
  localparam logic [7:0] REG_ERR_CORRECTED = 8'h10;
  localparam logic [7:0] REG_ERR_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] REG_ERR_DMA = 8'h12;
  localparam logic [7:0] REG_INJECT = 8'h14;
  localparam logic [7:0] REG_INJECT_BITS = 8'h15;

  // RESPONSE CHECKS
  // Writes under CHECK_POISON and CHECK_POISON_ZERO never enter the model, because a
  // poisoned write does not take effect.
  typedef enum int {
    CHECK_EXACT,           // clean, data from the model
    CHECK_POISON,          // poisoned, data not checked
    CHECK_POISON_ZERO,     // poisoned, data 0
    CHECK_ANY_APPLIED,     // write that takes effect, poison either way
    CHECK_RECORD           // nothing checked, a write applied unless poisoned
  } check_t;

  typedef struct {
    bit write;
    bit [1:0] kind;
    bit [23:0] index;
    bit [3:0] line;
    bit [1:0] word;
    bit [127:0] wdata;
    bit [15:0] wbe;
    check_t check;
    longint not_before;
    int ticket;
  } request_t;

  typedef struct {
    bit accepted;
    bit done;
    bit write;
    bit [511:0] data;
    bit poison;
    longint accept_cycle;
    longint rsp_cycle;
    bit [27:0] line_addr;
    int port;
  } result_t;

  // SHARED BENCH STATE
  longint cycle = 0;                 // clk_core edges since time 0
  bit core_reset = 1;                // bench drives rst_core_n low
  bit cfg_reset = 1;
  int errors = 0;
  int max_errors = 1;
  bit trace_on = 0;                  // +trace_line=HEX prints every request to that context line
  bit [27:0] trace_line = 0;
  string test_name;

  request_t req_queue[NUM_PORTS][$];
  result_t results[int];
  int next_ticket = 0;
  int outstanding[NUM_PORTS] = '{default: 0};   // accepted and not answered
  int credit_delay_min[NUM_PORTS] = '{default: 0};
  int credit_delay_max[NUM_PORTS] = '{default: 0};
  int valid_gap_percent[NUM_PORTS] = '{default: 0};
  longint last_response_cycle = 0;
  longint responses_total = 0;
  longint read_lines_done[NUM_PORTS] = '{default: 0};

  // host model settings
  int host_latency_min = 12;
  int host_latency_max = 40;
  int host_rd_ready_percent = 100;
  int host_wr_ready_percent = 100;
  bit host_wr_stall = 0;
  int host_wr_lines_left = -1;               // write-back lines taken before dma_wr_ready stays low, -1 for no limit
  bit host_error_on_poison = 1;
  bit [1:0] host_error_beats [bit [51:0]];   // one-shot read errors by address
  bit host_hold [bit [51:0]];                // reads of these addresses wait for release
  int host_reads_pending = 0;
  int host_table_reads [bit [21:0]];         // table fetches seen per page
  int host_line_reads [bit [45:0]];
  longint host_rd_first_valid [bit [51:0]];  // first cycle dma_rd_valid showed the address
  longint host_wr_first_valid [bit [45:0]];
  int host_wr_count = 0;
  bit host_wr_poison_seen [bit [45:0]];
  bit host_busy = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, test %s)", message, cycle, test_name);
    if (errors >= max_errors) $fatal(1, "bench stopped after %0d errors", errors);
  endfunction

  function automatic bit [31:0] mix32(bit [63:0] value);
    bit [63:0] x;
    x = value * 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 32);
    return x[31:0];
  endfunction

  // ORDER RECORD OF ONE REQUEST ON ONE LINE
  class line_op;
    int port;
    longint seq;
    longint accept_cycle;
    longint rsp_cycle = -1;
    bit write;
    bit [511:0] data;
    bit [63:0] mask;
  endclass

  class line_state;
    bit [511:0] value;
    line_op ops[$];
    function new();
      value = 0;
    endfunction
  endclass

  class cmt_ref_model;

    // register shadow
    bit [27:0] base[4];
    bit [3:0] stride[4];
    bit [19:0] table_lo;
    bit [19:0] table_hi;
    bit control;
    bit [5:0] inject;
    bit [25:0] inject_bits;

    // host memory, 64-byte lines by host address bits 51:6
    bit [511:0] host_mem [bit [45:0]];
    bit host_poison [bit [45:0]];
    bit [21:0] page_of_frame [bit [39:0]];

    // context lines seen since the last core reset
    line_state lines [bit [27:0]];
    longint seq = 0;

    function new();
      reset_registers();
    endfunction

    // REGISTERS
    function void reset_registers();
      for (int t = 0; t < 4; t++) begin
        base[t] = 0;
        stride[t] = 6;
      end
      table_lo = 0;
      table_hi = 0;
      control = 1;
      inject = 0;
      inject_bits = 0;
    endfunction

    function bit [51:0] table_base();
      return {table_hi, table_lo, 12'h000};
    endfunction

    // Stores a register write in the shadow as the register would take it.
    function void write_register(bit [7:0] address, bit [31:0] data);
      bit [3:0] value;
      if (address >= REG_BASE0 && address < REG_BASE0 + 4) base[address - REG_BASE0] = data[27:0];
      if (address >= REG_STRIDE0 && address < REG_STRIDE0 + 4) begin
        value = data[3:0];
        if (value < 6) value = 6;
        if (value > 10) value = 10;
        stride[address - REG_STRIDE0] = value;
      end
      if (address == REG_TABLE_LO) table_lo = data[31:12];
      if (address == REG_TABLE_HI) table_hi = data[19:0];
      if (address == REG_CONTROL) control = data[0];
      if (address == REG_INJECT) inject = data[5:0];
      if (address == REG_INJECT_BITS) inject_bits = {data[25:16], 6'b0, data[9:0]};
    endfunction

    // Expected read value of a register with a fixed value (not STATUS or the counters).
    function bit [31:0] expected_register(bit [7:0] address);
      if (address == REG_ID) return ID_VALUE;
      if (address == REG_CONTROL) return {31'b0, control};
      if (address >= REG_BASE0 && address < REG_BASE0 + 4) return {4'b0, base[address - REG_BASE0]};
      if (address >= REG_STRIDE0 && address < REG_STRIDE0 + 4) return {28'b0, stride[address - REG_STRIDE0]};
      if (address == REG_TABLE_LO) return {table_lo, 12'h000};
      if (address == REG_TABLE_HI) return {12'h000, table_hi};
      if (address == REG_INJECT) return {26'b0, inject};
      if (address == REG_INJECT_BITS) return {6'b0, inject_bits[25:16], 6'b0, inject_bits[9:0]};
      return 0;
    endfunction

    // ADDRESS FORMATION
    function bit [33:0] context_address(bit [1:0] kind, bit [23:0] index, bit [3:0] line);
      bit [33:0] address;
      address = {base[kind], 6'b0} + ({10'b0, index} << stride[kind]) + {24'b0, line, 6'b0};
      return address;
    endfunction

    // Finds an index and line of the given type that address the context line, if there is one.
    function bit encode(bit [1:0] kind, bit [27:0] context_line, output bit [23:0] index, output bit [3:0] line);
      bit [33:0] offset;
      int low_bits;
      int spare;
      offset = {context_line, 6'b0} - {base[kind], 6'b0};
      low_bits = stride[kind] - 6;
      line = 4'((offset >> 6) & ((34'd1 << low_bits) - 1));
      if ((offset >> stride[kind]) >= (34'd1 << 24) + 16) return 0;
      spare = (15 - line) >> low_bits;
      if (spare > 0) spare = $urandom_range(spare);
      if ((offset >> stride[kind]) < spare) spare = 0;
      line = line + 4'(spare << low_bits);
      index = 24'((offset >> stride[kind]) - spare);
      if ((offset >> stride[kind]) - spare >= (34'd1 << 24)) return 0;
      return context_address(kind, index, line) == {context_line, 6'b0};
    endfunction

    // HOST MEMORY
    function bit [39:0] default_frame(bit [21:0] page);
      return FRAME_FIRST + 40'(22'(page * FRAME_STEP));
    endfunction

    function bit [511:0] host_read(bit [45:0] host_line);
      bit [511:0] data;
      bit [51:0] address;
      bit [51:0] offset;
      bit [21:0] page;
      if (host_mem.exists(host_line)) return host_mem[host_line];
      address = {host_line, 6'b0};
      if (address < TABLE_SPAN || (address >= TABLE_HOST && address < TABLE_HOST + TABLE_SPAN)) begin
        offset = address < TABLE_SPAN ? address : address - TABLE_HOST;
        for (int k = 0; k < 8; k++) begin
          page = 22'((offset >> 3) + k);
          data[64*k +: 64] = {12'h000, default_frame(page), 11'h000, 1'b1};
        end
        return data;
      end
      for (int k = 0; k < 16; k++) data[32*k +: 32] = mix32({host_line, 2'b0, 4'(k)} ^ 64'h5bd1_e995);
      return data;
    endfunction

    function void host_write(bit [45:0] host_line, bit [511:0] data, bit poison);
      host_mem[host_line] = data;
      if (poison) host_poison[host_line] = 1;
      else if (host_poison.exists(host_line)) host_poison.delete(host_line);
    endfunction

    function bit [63:0] table_entry(bit [21:0] page);
      bit [51:0] address;
      bit [511:0] data;
      address = table_base() + {27'b0, page, 3'b0};
      data = host_read(address[51:6]);
      return data[64*address[5:3] +: 64];
    endfunction

    // Writes the entry into both table copies (the programmed base and the reset base 0).
    function void set_entry(bit [21:0] page, bit [39:0] frame, bit present);
      bit [51:0] address;
      bit [511:0] data;
      bit [51:0] where[2];
      where[0] = {27'b0, page, 3'b0};
      where[1] = TABLE_HOST + {27'b0, page, 3'b0};
      for (int k = 0; k < 2; k++) begin
        address = where[k];
        data = host_read(address[51:6]);
        data[64*address[5:3] +: 64] = {12'h000, frame, 11'h000, present};
        host_mem[address[51:6]] = data;
      end
      page_of_frame[frame] = page;
      drop_page(page);
    endfunction

    function bit [21:0] page_from_frame(bit [39:0] frame, output bit known);
      bit [21:0] inverse;
      known = 1;
      if (page_of_frame.exists(frame)) return page_of_frame[frame];
      if (frame < FRAME_FIRST || frame >= FRAME_FIRST + (40'd1 << 22)) begin
        known = 0;
        return 0;
      end
      inverse = FRAME_STEP;
      for (int k = 0; k < 6; k++) inverse = 22'(inverse * (22'd2 - FRAME_STEP * inverse));
      return 22'((frame - FRAME_FIRST) * inverse);
    endfunction

    function bit translate(bit [27:0] context_line, output bit [45:0] host_line);
      bit [63:0] entry;
      entry = table_entry(context_line[27:6]);
      host_line = {entry[51:12], context_line[5:0]};
      return entry[0];
    endfunction

    // CONTEXT LINES
    function line_state get_line(bit [27:0] context_line);
      bit [45:0] host_line;
      if (!lines.exists(context_line)) begin
        lines[context_line] = new();
        if (translate(context_line, host_line)) lines[context_line].value = host_read(host_line);
      end
      return lines[context_line];
    endfunction

    // Logical value now, for lines without pending requests.
    function bit [511:0] line_value(bit [27:0] context_line);
      line_state state;
      state = get_line(context_line);
      return state.value;
    endfunction

    function void drop_line(bit [27:0] context_line);
      if (lines.exists(context_line)) lines.delete(context_line);
    endfunction

    function void drop_page(bit [21:0] page);
      bit [27:0] key;
      if (lines.first(key)) begin
        do begin
          if (key[27:6] == page) lines.delete(key);
        end while (lines.next(key));
      end
    endfunction

    function void core_reset();
      lines.delete();
      reset_registers();
    endfunction

    // ORDER RULES
    static function bit ordered_before(line_op a, line_op b);
      if (a.port == b.port) return a.seq < b.seq;
      return a.rsp_cycle >= 0 && a.rsp_cycle <= b.accept_cycle;
    endfunction

    function line_op accept(int port, bit [27:0] context_line, request_t request, longint now);
      line_op op;
      line_state state;
      op = new();
      op.port = port;
      op.seq = seq++;
      op.accept_cycle = now;
      op.write = request.write;
      if (request.write) begin
        for (int b = 0; b < 16; b++) begin
          op.mask[16*request.word + b] = request.wbe[b];
          op.data[8*(16*request.word + b) +: 8] = request.wdata[8*b +: 8];
        end
        if (request.check == CHECK_POISON || request.check == CHECK_POISON_ZERO) return op;
      end
      state = get_line(context_line);
      state.ops.push_back(op);
      return op;
    endfunction

    function void remove_op(bit [27:0] context_line, line_op op);
      line_state state;
      if (!lines.exists(context_line)) return;
      state = lines[context_line];
      foreach (state.ops[k]) begin
        if (state.ops[k] == op) begin
          state.ops.delete(k);
          break;
        end
      end
    endfunction

    // Same-port requests to one line must answer in order.
    function string check_order(bit [27:0] context_line, line_op op);
      line_state state;
      state = get_line(context_line);
      foreach (state.ops[k]) begin
        if (state.ops[k] != op && state.ops[k].port == op.port && state.ops[k].seq < op.seq &&
            state.ops[k].rsp_cycle < 0)
          return $sformatf("line %h: answered ahead of the %s the same port sent %0d cycles earlier", context_line,
                           state.ops[k].write ? "write" : "read", op.accept_cycle - state.ops[k].accept_cycle);
      end
      return "";
    endfunction

    // Checks read data against every outcome an order allowed by the rules can give.
    function string check_read(bit [27:0] context_line, line_op op, bit [511:0] data);
      line_state state;
      line_op early[$];
      line_op maybe[$];
      bit ok;
      bit any_early;
      bit superseded;
      string allowed;
      state = get_line(context_line);
      foreach (state.ops[k]) begin
        if (state.ops[k] == op || !state.ops[k].write) continue;
        if (ordered_before(state.ops[k], op)) early.push_back(state.ops[k]);
        else if (!ordered_before(op, state.ops[k])) maybe.push_back(state.ops[k]);
      end
      for (int b = 0; b < 64; b++) begin
        ok = 0;
        any_early = 0;
        allowed = "";
        foreach (early[i]) if (early[i].mask[b]) any_early = 1;
        if (!any_early) begin
          ok = data[8*b +: 8] == state.value[8*b +: 8];
          allowed = $sformatf("%h", state.value[8*b +: 8]);
        end
        for (int list = 0; list < 2 && !ok; list++) begin
          for (int i = 0; i < (list == 0 ? early.size() : maybe.size()); i++) begin
            line_op w;
            w = list == 0 ? early[i] : maybe[i];
            if (!w.mask[b]) continue;
            superseded = 0;
            foreach (early[j]) if (early[j] != w && early[j].mask[b] && ordered_before(w, early[j])) superseded = 1;
            if (superseded) continue;
            allowed = {allowed, $sformatf(" %h", w.data[8*b +: 8])};
            if (data[8*b +: 8] == w.data[8*b +: 8]) ok = 1;
          end
        end
        if (!ok)
          return $sformatf("line %h byte %0d: read %h, allowed %s", context_line, b, data[8*b +: 8], allowed);
      end
      if (!serial_outcome(state, early, maybe, data))
        return $sformatf("line %h: read %h mixes the open writes, no order of the %0d that can come first gives it",
                         context_line, data, early.size() + maybe.size());
      return "";
    endfunction

    // Every write takes effect whole, so the read must be the line after one order of all
    // early writes and a same-port prefix of the others. Each choice of prefixes is tried,
    // and for it the writes are peeled from the last one back.
    function bit serial_outcome(line_state state, line_op early[$], line_op maybe[$], bit [511:0] data);
      line_op writes[$];
      bit [63:0] same[];             // bytes where the write holds the read data
      bit [63:0] same_value;
      bit [63:0] covered;            // bytes of the writes peeled so far
      bit ahead[];                   // write i orders ahead of write j at i * n + j
      bit chosen[];
      bit peeled[];
      int by_port[NUM_PORTS][$];
      int take[NUM_PORTS];
      int n;
      int left;
      bit closed;
      bit blocked;
      bit progress;
      bit done;

      // byte matches and order
      writes = {early, maybe};
      n = writes.size();
      same = new[n];
      ahead = new[n * n];
      chosen = new[n];
      peeled = new[n];
      for (int b = 0; b < 64; b++) begin
        same_value[b] = state.value[8*b +: 8] == data[8*b +: 8];
        for (int i = 0; i < n; i++) same[i][b] = writes[i].data[8*b +: 8] == data[8*b +: 8];
      end
      for (int i = 0; i < n; i++)
        for (int j = 0; j < n; j++) ahead[i * n + j] = i != j && ordered_before(writes[i], writes[j]);
      foreach (maybe[k]) by_port[maybe[k].port].push_back(early.size() + k);
      for (int p = 0; p < NUM_PORTS; p++) take[p] = 0;

      done = 0;
      while (!done) begin
        // writes of this choice
        left = 0;
        for (int i = 0; i < n; i++) begin
          chosen[i] = i < early.size();
          peeled[i] = 0;
        end
        for (int p = 0; p < NUM_PORTS; p++)
          for (int k = 0; k < take[p]; k++) chosen[by_port[p][k]] = 1;
        closed = 1;
        for (int i = 0; i < n; i++) begin
          if (chosen[i]) left++;
          for (int j = 0; j < n; j++) if (chosen[j] && !chosen[i] && ahead[i * n + j]) closed = 0;
        end

        // peel writes from the end
        covered = 0;
        progress = closed;
        while (progress && left > 0) begin
          progress = 0;
          for (int i = 0; i < n; i++) begin
            if (!chosen[i] || peeled[i] || (writes[i].mask & ~covered & ~same[i]) != 0) continue;
            blocked = 0;
            for (int j = 0; j < n; j++) if (chosen[j] && !peeled[j] && ahead[i * n + j]) blocked = 1;
            if (blocked) continue;
            peeled[i] = 1;
            covered |= writes[i].mask;
            left--;
            progress = 1;
          end
        end
        if (closed && left == 0 && (~covered & ~same_value) == 0) return 1;

        // next choice of prefixes
        done = 1;
        for (int p = 0; p < NUM_PORTS && done; p++) begin
          if (take[p] < by_port[p].size()) begin
            take[p]++;
            done = 0;
          end else begin
            take[p] = 0;
          end
        end
      end
      return 0;
    endfunction

    // Folds answered writes into the line value once no open request can order before them.
    function void fold(bit [27:0] context_line);
      line_state state;
      bit progress;
      bit foldable;
      state = get_line(context_line);
      progress = 1;
      while (progress) begin
        progress = 0;
        foreach (state.ops[k]) begin
          line_op w;
          w = state.ops[k];
          if (!w.write || w.rsp_cycle < 0) continue;
          foldable = 1;
          foreach (state.ops[j]) begin
            if (j == k) continue;
            if (state.ops[j].write && !ordered_before(w, state.ops[j]) && (state.ops[j].mask & w.mask) != 0) foldable = 0;
            if (!state.ops[j].write && !ordered_before(w, state.ops[j])) foldable = 0;
          end
          if (foldable) begin
            for (int b = 0; b < 64; b++) if (w.mask[b]) state.value[8*b +: 8] = w.data[8*b +: 8];
            state.ops.delete(k);
            progress = 1;
            break;
          end
        end
      end
    endfunction

    // A read that orders after every open write fixes the value those writes left.
    function void settle(bit [27:0] context_line, line_op op, bit [511:0] data);
      line_state state;
      state = get_line(context_line);
      foreach (state.ops[k]) begin
        if (state.ops[k] == op) continue;
        if (!state.ops[k].write) return;
        if (state.ops[k].rsp_cycle < 0 || !ordered_before(state.ops[k], op)) return;
      end
      state.value = data;
      for (int k = state.ops.size() - 1; k >= 0; k--) if (state.ops[k] != op) state.ops.delete(k);
    endfunction

    function string read_done(bit [27:0] context_line, line_op op, bit [511:0] data, longint now, bit check_data);
      string message;
      op.rsp_cycle = now;
      message = check_order(context_line, op);
      if (message == "" && check_data) message = check_read(context_line, op, data);
      if (message == "" && check_data) settle(context_line, op, data);
      remove_op(context_line, op);
      fold(context_line);
      return message;
    endfunction

    function string write_done(bit [27:0] context_line, line_op op, longint now, bit applied);
      string message;
      op.rsp_cycle = now;
      message = check_order(context_line, op);
      if (!applied) remove_op(context_line, op);
      fold(context_line);
      return message;
    endfunction

    // Write-back data must be a value the line can hold.
    function string check_writeback(bit [45:0] host_line, bit [511:0] data);
      bit known;
      bit [21:0] page;
      bit [27:0] context_line;
      line_state state;
      bit ok;
      page = page_from_frame(host_line[45:6], known);
      if (!known) return $sformatf("write-back to host line %h, which no table entry maps", host_line);
      context_line = {page, host_line[5:0]};
      if (!lines.exists(context_line)) begin
        if (data != host_read(host_line)) return $sformatf("write-back of line %h, which no request wrote", context_line);
        return "";
      end
      state = lines[context_line];
      for (int b = 0; b < 64; b++) begin
        ok = data[8*b +: 8] == state.value[8*b +: 8];
        foreach (state.ops[k]) if (state.ops[k].write && state.ops[k].mask[b] && state.ops[k].data[8*b +: 8] == data[8*b +: 8]) ok = 1;
        if (!ok) return $sformatf("write-back of line %h byte %0d: %h is no value the line held", context_line, b, data[8*b +: 8]);
      end
      return "";
    endfunction

    // After a flush, the host copy of every line without open requests equals the model.
    function string check_host();
      bit [27:0] key;
      bit [45:0] host_line;
      if (lines.first(key)) begin
        do begin
          if (lines[key].ops.size() == 0 && translate(key, host_line)) begin
            if (!host_poison.exists(host_line) && host_read(host_line) != lines[key].value)
              return $sformatf("after the flush host line %h of context line %h differs from the model", host_line, key);
          end
        end while (lines.next(key));
      end
      return "";
    endfunction

  endclass

  cmt_ref_model model;

endpackage
