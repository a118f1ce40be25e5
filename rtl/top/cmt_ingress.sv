// Ingress of one requester port.
module cmt_ingress
  import cmt_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int REQ_W = 179
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           banks_ready,

  // REQUEST CHANNEL
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [ID_W-1:0]                req_id,
  input  logic [1:0]                     req_type,
  input  logic [23:0]                    req_index,
  input  logic [3:0]                     req_line,
  input  logic                           req_write,
  input  logic [1:0]                     req_word,
  input  logic [WDATA_W-1:0]             req_wdata,
  input  logic [15:0]                    req_wbe,
  input  logic                           rsp_credit,

  // ADDRESS REGISTERS
  input  logic [3:0][27:0]               base,
  input  logic [3:0][3:0]                stride,

  // STATION CREDITS AND DISPATCH
  input  logic [NUM_BANKS-1:0]           station_credit_return,
  output logic [NUM_BANKS-1:0]           pick,
  output logic                           dispatch_valid,
  output logic [2:0]                     dispatch_bank,
  output logic [REQ_W-1:0]               dispatch_payload
);

  localparam int REST_W = ID_W + 1 + 2 + WDATA_W + 16;
  localparam int BANK_W = $clog2(NUM_BANKS);
  localparam int ENTRY_W = 28 + 5 + 24 + 4 + REST_W;

  // OPERAND SELECTION
  // The base and a one-hot shift are chosen at the port; ingress shifts and adds.
  logic [3:0][4:0]    shift_select;
  logic [27:0]        port_base;
  logic [4:0]         port_shift;

  for (genvar t = 0; t < 4; t++) begin : g_shift
    for (genvar k = 0; k < 5; k++) begin : g_amount
      assign shift_select[t][k] = (stride[t] == 4'(6 + k));
    end
  end

  assign port_base = base[req_type];
  assign port_shift = shift_select[req_type];

  // SKID QUEUE
  // Entry 0 is the head, so the ingress logic reads it straight from its register.
  logic [ENTRY_W-1:0] entry [2];
  logic [1:0]         entry_valid;
  logic [ENTRY_W-1:0] incoming;
  logic               accept;
  logic               dequeue;
  logic [1:0]         count;
  logic [1:0]         count_next;
  logic               load_head;
  logic               load_second;

  assign incoming = {port_base, port_shift, req_index, req_line, req_id, req_write, req_word, req_wdata, req_wbe};
  assign accept = req_valid && req_ready;
  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign count_next = count + 2'(accept) - 2'(dequeue);
  assign load_head = (!entry_valid[0] || dequeue) && (entry_valid[1] || accept);
  assign load_second = accept && entry_valid[0] && (entry_valid[1] || !dequeue);

  always_ff @(posedge clk) begin
    if (load_head) begin
      entry[0] <= entry_valid[1] ? entry[1] : incoming;
    end
    if (load_second) begin
      entry[1] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      req_ready <= 1'b0;
    end else begin
      entry_valid[0] <= (entry_valid[0] && !dequeue) || entry_valid[1] || accept;
      entry_valid[1] <= (count_next == 2'd2);
      req_ready <= banks_ready && (count_next < 2'd2);
    end
  end

  // ADDRESS FORMATION
  logic [ENTRY_W-1:0] head;
  logic               head_valid;
  logic [REST_W-1:0]  head_rest;
  logic [27:0]        head_line_address;  // context address bits 33:6

  assign head = entry[0];
  assign head_valid = entry_valid[0];
  assign head_rest = head[REST_W-1:0];
  logic [4:0]         head_shift;
  logic [23:0]        head_index;
  logic [27:0]        head_offset;

  assign head_shift = head[ENTRY_W-29 -: 5];
  assign head_index = head[ENTRY_W-34 -: 24];

  always_comb begin
    head_offset = '0;
    for (int k = 0; k < 5; k++) begin
      if (head_shift[k]) begin
        head_offset = head_offset | (28'(head_index) << k);
      end
    end
  end

  assign head_line_address = head[ENTRY_W-1 -: 28] + head_offset + 28'(head[ENTRY_W-58 -: 4]);

  // DISPATCH POINT
  logic               current_valid;
  logic [PAGE_W-1:0]  current_page;
  logic [SET_W-1:0]   current_set;
  logic [REST_W-1:0]  current_rest;
  logic               dispatch;

  if (NUM_BANKS == 6) begin : g_formed_stage
    // The modulo-6 bank select does not fit behind the adder, so the formed address is registered first.
    logic               stage_valid;
    logic [PAGE_W-1:0]  stage_page;
    logic [SET_W-1:0]   stage_set;
    logic [REST_W-1:0]  stage_rest;
    logic               stage_load;

    assign stage_load = head_valid && (!stage_valid || dispatch);
    assign dequeue = stage_load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else if (stage_load || dispatch) begin
        stage_valid <= stage_load;
      end
    end

    always_ff @(posedge clk) begin
      if (stage_load) begin
        stage_page <= head_line_address[27:6];
        stage_set <= head_line_address[5:0];
        stage_rest <= head_rest;
      end
    end

    assign current_valid = stage_valid;
    assign current_page = stage_page;
    assign current_set = stage_set;
    assign current_rest = stage_rest;
  end else begin : g_direct
    assign dequeue = dispatch;
    assign current_valid = head_valid;
    assign current_page = head_line_address[27:6];
    assign current_set = head_line_address[5:0];
    assign current_rest = head_rest;
  end

  // BANK SELECT
  logic [2:0]         current_bank;
  logic [KEY_W-1:0]   current_key;

  assign current_key = KEY_W'(current_page / PAGE_W'(NUM_BANKS));

  if (NUM_BANKS == 6) begin : g_modulo_6
    // The residue modulo 3 is the sum of the base-4 digits modulo 3, reduced pairwise as a tree so
    // that the bank select stays shallow; the low bit then picks one of the two banks.
    localparam int DIGITS = PAGE_W / 2;

    logic [DIGITS-1:0][1:0] level0;
    logic [5:0][1:0]        level1;
    logic [2:0][1:0]        level2;
    logic [1:0][1:0]        level3;
    logic [1:0]             residue;

    function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
      logic [2:0] sum;
      sum = 3'(a) + 3'(b);
      return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
    endfunction

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      assign level0[d] = (current_page[2*d +: 2] == 2'd3) ? 2'd0 : current_page[2*d +: 2];
    end

    for (genvar d = 0; d < 6; d++) begin : g_level1
      if (2 * d + 1 < DIGITS) begin : g_pair
        assign level1[d] = add_mod3(level0[2*d], level0[2*d+1]);
      end else begin : g_single
        assign level1[d] = level0[2*d];
      end
    end

    for (genvar d = 0; d < 3; d++) begin : g_level2
      assign level2[d] = add_mod3(level1[2*d], level1[2*d+1]);
    end

    assign level3[0] = add_mod3(level2[0], level2[1]);
    assign level3[1] = level2[2];
    assign residue = add_mod3(level3[0], level3[1]);

    always_comb begin
      case ({residue, current_page[0]})
        3'b000: current_bank = 3'd0;
        3'b001: current_bank = 3'd3;
        3'b010: current_bank = 3'd4;
        3'b011: current_bank = 3'd1;
        3'b100: current_bank = 3'd2;
        default: current_bank = 3'd5;
      endcase
    end
  end else begin : g_power_of_two
    assign current_bank = 3'(current_page % PAGE_W'(NUM_BANKS));
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pick
    assign pick[b] = current_valid && (current_bank == 3'(b));
  end

  // CREDITS
  // Nonzero flags are kept in registers so that the dispatch decision is a select and an AND.
  logic [NUM_BANKS-1:0][1:0] station_credit;
  logic [NUM_BANKS-1:0]      station_open;
  logic [4:0]                response_credit;
  logic [4:0]                response_credit_next;
  logic                      response_open;
  logic                      rsp_credit_q;

  assign dispatch = current_valid && station_open[current_bank[BANK_W-1:0]] && response_open;
  assign response_credit_next = response_credit - 5'(dispatch) + 5'(rsp_credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q <= 1'b0;
      response_credit <= 5'(RSP_CREDITS);
      response_open <= 1'b1;
    end else begin
      rsp_credit_q <= rsp_credit;
      response_credit <= response_credit_next;
      response_open <= (response_credit_next != 5'd0);
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_station_credit
    logic       taken;
    logic [1:0] credit_next;

    assign taken = dispatch && (current_bank == 3'(b));
    assign credit_next = station_credit[b] - 2'(taken) + 2'(station_credit_return[b]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_credit[b] <= 2'(STATION_QUEUE);
        station_open[b] <= 1'b1;
      end else begin
        station_credit[b] <= credit_next;
        station_open[b] <= (credit_next != 2'd0);
      end
    end
  end

  // DISPATCH REGISTER
  logic [ID_W-1:0] current_id;
  logic [REQ_W-KEY_W-SET_W-ID_W-1:0] current_tail;  // write, word, wdata, wbe

  assign current_id = current_rest[REST_W-1 -: ID_W];
  assign current_tail = current_rest[REST_W-ID_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= dispatch;
    end
  end

  // The payload loads whenever a request is waiting, so its enable does not wait for the credit check.
  always_ff @(posedge clk) begin
    if (current_valid) begin
      dispatch_bank <= current_bank;
      dispatch_payload <= {current_key, current_set, current_id, current_tail};
    end
  end

endmodule
