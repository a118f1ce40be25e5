module cmt_tb_requester
  import cmt_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [5:0]   req_id,
  output logic [1:0]   req_type,
  output logic [23:0]  req_index,
  output logic [3:0]   req_line,
  output logic         req_write,
  output logic [1:0]   req_word,
  output logic [127:0] req_wdata,
  output logic [15:0]  req_wbe,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_id,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_poison,
  output logic         rsp_credit
);

  typedef struct {
    request_t request;
    line_op op;
    bit [27:0] line_addr;
  } open_t;

  // PRESENTED REQUEST
  bit have = 0;
  request_t current = '{check: CHECK_EXACT, default: 0};
  bit [5:0] current_id = 0;
  bit [63:0] id_busy = 0;
  open_t open [bit [5:0]];

  // RESPONSE STATE
  bit in_read = 0;
  bit [5:0] read_id;
  bit [255:0] beat0;
  bit beat0_poison;
  longint credit_due[$];
  int buffered = 0;
  int reset_cycles = 0;
  int released_edges = 0;   // rising edges since rst_core_n rose, 1 at the first

  // RESET INPUT
  // The bench drives rst_core_n (and core_reset with it) as an input of clk_core, just after an
  // edge, and the port is judged from the first edge at which the reset is low. A change made in
  // the time step of an edge itself is taken as made after that edge, as the reset synchronizer
  // takes it, so the port is judged from the next edge; reset_asserted tells the two apart
  // whatever order the processes of that time step run in. The reset held from time 0 has no
  // falling edge, so the synchronizers take it only at the first edge, and the port is judged
  // from the second.
  realtime reset_rise_time = 0;
  realtime reset_fall_time = -1;
  bit reset_driven = 0;
  bit pulse_pending = 0;   // a reset pulse fell between two edges

  function automatic bit reset_asserted();
    return core_reset && reset_rise_time > reset_fall_time && reset_rise_time < $realtime && (reset_driven || reset_cycles > 1);
  endfunction

  initial begin
    req_valid = 0;
    rsp_credit = 0;
    req_id = 0;
    req_type = 0;
    req_index = 0;
    req_line = 0;
    req_write = 0;
    req_word = 0;
    req_wdata = 0;
    req_wbe = 0;
  end

  function automatic void complete(bit [5:0] id, bit [511:0] data, bit poison);
    open_t entry;
    string message;
    bit check_data;
    bit applied;
    int ticket;
    entry = open[id];
    open.delete(id);
    id_busy[id] = 0;
    outstanding[PORT]--;
    ticket = entry.request.ticket;
    results[ticket].done = 1;
    results[ticket].data = data;
    results[ticket].poison = poison;
    last_response_cycle = cycle;
    responses_total++;
    message = "";

    case (entry.request.check)
      CHECK_EXACT: if (poison) message = "unexpected poison";
      CHECK_POISON, CHECK_POISON_ZERO: if (!poison) message = "poison expected";
      default: ;
    endcase
    if (message == "" && entry.request.check == CHECK_POISON_ZERO && data != 0) message = "poisoned read with data not 0";

    if (entry.request.write) begin
      applied = 1;
      if (entry.request.check == CHECK_POISON || entry.request.check == CHECK_POISON_ZERO) applied = 0;
      if (entry.request.check == CHECK_RECORD && poison) applied = 0;
      if (!(entry.request.check == CHECK_POISON || entry.request.check == CHECK_POISON_ZERO)) begin
        if (message == "") message = model.write_done(entry.line_addr, entry.op, cycle, applied);
        else void'(model.write_done(entry.line_addr, entry.op, cycle, applied));
      end
    end else begin
      check_data = entry.request.check == CHECK_EXACT;
      if (message == "") message = model.read_done(entry.line_addr, entry.op, data, cycle, check_data);
      else void'(model.read_done(entry.line_addr, entry.op, data, cycle, 0));
      read_lines_done[PORT]++;
    end
    if (trace_on && entry.line_addr == trace_line)
      $display("trace %0d: port %0d id %0d %s answered, data %h poison %0d", cycle, PORT, id,
               entry.request.write ? "write" : "read", data, poison);
    if (message != "")
      fail($sformatf("port %0d id %0d %s line %h: %s", PORT, id, entry.request.write ? "write" : "read",
                     entry.line_addr, message));

    buffered++;
    if (buffered > RSP_CREDITS) fail($sformatf("port %0d: more than %0d response lines owed", PORT, RSP_CREDITS));
    credit_due.push_back(cycle + $urandom_range(credit_delay_max[PORT], credit_delay_min[PORT]));
  endfunction

  function automatic bit [5:0] free_id(output bit found);
    bit [5:0] start;
    start = 6'($urandom);
    found = 0;
    for (int k = 0; k < 64; k++) begin
      if (!id_busy[6'(start + k)]) begin
        found = 1;
        return 6'(start + k);
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    bit found;
    bit [5:0] id;
    open_t entry;
    bit [33:0] address;

    // RESET
    // From the first edge at which rst_core_n is low, req_ready and rsp_valid are low, so no
    // request is taken and no response beat passes. After a pulse that no edge saw, the next edge
    // is the first after the release, and what the port shows at it was launched before the pulse.
    if (core_reset || pulse_pending) begin
      reset_cycles++;
      released_edges = pulse_pending ? 1 : 0;
      pulse_pending = 0;
      if (reset_asserted()) begin
        if (req_valid && req_ready)
          fail($sformatf("port %0d: request taken at edge %0d of the core reset", PORT, reset_cycles));
        else if (req_ready) fail($sformatf("port %0d ready at edge %0d of the core reset", PORT, reset_cycles));
        if (rsp_valid) fail($sformatf("port %0d: response beat at edge %0d of the core reset", PORT, reset_cycles));
      end
      open.delete();
      id_busy = 0;
      if (reset_cycles == 1) have = 0;
      if (have) id_busy[current_id] = 1;
      outstanding[PORT] = 0;
      in_read = 0;
      credit_due.delete();
      buffered = 0;
      rsp_credit <= 0;
    end else begin
      reset_cycles = 0;

      // READY AFTER THE RESET
      // req_ready rises no sooner than 128 cycles after rst_core_n rises: a register set at edge
      // 128 or later, so it is high at edge 129 at the earliest.
      if (released_edges < 1000) released_edges++;
      if (req_ready && released_edges <= 128)
        fail($sformatf("port %0d ready at edge %0d after rst_core_n rose, sooner than 128 cycles", PORT,
                       released_edges));

      // HANDSHAKE
      if (req_valid && req_ready) begin
        address = model.context_address(current.kind, current.index, current.line);
        entry.request = current;
        entry.line_addr = address[33:6];
        entry.op = model.accept(PORT, entry.line_addr, current, cycle);
        open[current_id] = entry;
        if (trace_on && entry.line_addr == trace_line)
          $display("trace %0d: port %0d id %0d %s accepted, word %0d wbe %h data %h", cycle, PORT, current_id,
                   current.write ? "write" : "read", current.word, current.wbe, current.wdata);
        outstanding[PORT]++;
        results[current.ticket].accepted = 1;
        results[current.ticket].accept_cycle = cycle;
        results[current.ticket].line_addr = entry.line_addr;
        have = 0;
      end

      // RESPONSES
      if (in_read) begin
        in_read = 0;
        if (!rsp_valid) fail($sformatf("port %0d id %0d: second beat missing", PORT, read_id));
        else if (rsp_id != read_id || !rsp_last || rsp_poison != beat0_poison)
          fail($sformatf("port %0d id %0d: second beat id %0d last %0d poison %0d", PORT, read_id, rsp_id,
                         rsp_last, rsp_poison));
        else complete(read_id, {rsp_data, beat0}, beat0_poison);
      end else if (rsp_valid) begin
        if (!open.exists(rsp_id)) fail($sformatf("port %0d: response with id %0d, which is not open", PORT, rsp_id));
        else begin
          if (results[open[rsp_id].request.ticket].rsp_cycle == 0)
            results[open[rsp_id].request.ticket].rsp_cycle = cycle;
          if (open[rsp_id].request.write) begin
            if (!rsp_last || rsp_data != 0) fail($sformatf("port %0d id %0d: write answer not one beat of 0", PORT, rsp_id));
            else complete(rsp_id, 512'b0, rsp_poison);
          end else if (rsp_last) fail($sformatf("port %0d id %0d: read answered in one beat", PORT, rsp_id));
          else begin
            in_read = 1;
            read_id = rsp_id;
            beat0 = rsp_data;
            beat0_poison = rsp_poison;
          end
        end
      end

      // CREDITS
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        buffered--;
        rsp_credit <= 1;
      end else rsp_credit <= 0;
    end

    // NEXT REQUEST
    if (!have && req_queue[PORT].size() > 0 && req_queue[PORT][0].not_before <= cycle + 1 &&
        $urandom_range(99) >= valid_gap_percent[PORT]) begin
      id = free_id(found);
      if (found) begin
        current = req_queue[PORT].pop_front();
        if (!current.write) begin
          current.wdata = {4{32'($urandom)}};
          current.wbe = 16'($urandom);
        end
        current_id = id;
        id_busy[id] = 1;
        have = 1;
      end
    end
    req_valid <= have;
    req_id <= current_id;
    req_type <= current.kind;
    req_index <= current.index;
    req_line <= current.line;
    req_write <= current.write;
    req_word <= current.word;
    req_wdata <= current.wdata;
    req_wbe <= current.wbe;
  end

  // Times of the reset's changes for reset_asserted. These processes come after the agent's
  // others, so that the random streams of those keep their seeds.
  always @(posedge core_reset) begin
    reset_rise_time = $realtime;
    reset_driven = 1;
  end

  // A reset pulse between two edges resets the requester too. It drops its valid and credit at
  // once, so nothing launched before the pulse is taken at the next edge.
  always @(negedge core_reset) begin
    reset_fall_time = $realtime;
    if (reset_driven && reset_cycles == 0) begin
      pulse_pending = 1;
      have = 0;
      req_valid = 0;
      rsp_credit = 0;
      outstanding[PORT] = 0;
    end
  end

endmodule
