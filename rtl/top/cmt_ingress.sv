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
  input  logic [NUM_BANKS/2-1:0]         station_credit_return,  // one per row
  output logic                           dispatch_valid,
  output logic [2:0]                     dispatch_bank,
  output logic [NUM_BANKS/2-1:0]         dispatch_row,     // one-hot row of dispatch_bank
  output logic [REQ_W-1:0]               dispatch_payload
);

  localparam int REST_W = ID_W + 1 + 2 + WDATA_W + 16;
  localparam int NUM_ROWS = NUM_BANKS / 2;
  localparam int ROW_W = (NUM_ROWS > 2) ? 2 : 1;
  localparam int ENTRY_W = 5 + 28 + 24 + 4 + REST_W;

  // ADDRESS REGISTER COPIES
  // Each port keeps its own copy of the bases and the decoded strides. A register write reaches
  // them a cycle later, long before its acknowledgment. A type's copy loads only while it differs
  // from its source, and throughout reset, since the copies have no reset of their own.
  logic [3:0][27:0] base_copy;
  logic [3:0][4:0]  shift_select;  // one-hot stride_log2 - 6 per type
  logic [3:0][4:0]  shift_decoded;
  logic [3:0]       copy_load;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < 5; k++) begin
        shift_decoded[t][k] = (stride[t] == 4'(6 + k));
      end
      copy_load[t] = !rst_n || (base[t] != base_copy[t]) || (shift_decoded[t] != shift_select[t]);
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      if (copy_load[t]) begin
        base_copy[t] <= base[t];
        shift_select[t] <= shift_decoded[t];
      end
    end
  end

  // SKID QUEUE
  // A free entry loads the port pins whenever req_valid is high, and the handshake only marks the
  // entry at the write pointer valid. The type is resolved as the entry loads: the entry holds its
  // type's base and decoded shift, so that the adders start from registers.
  logic [ENTRY_W-1:0] entry [2];
  logic [1:0]         entry_valid;
  logic [ENTRY_W-1:0] incoming;
  logic               write_ptr;
  logic               read_ptr;
  logic               accept;
  logic               dequeue;
  logic [1:0]         count;
  logic [1:0]         count_next;

  assign incoming = {shift_select[req_type], base_copy[req_type], req_index, req_line, req_id, req_write, req_word,
                      req_wdata, req_wbe};
  assign accept = req_valid && req_ready;
  assign count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign count_next = count + 2'(accept) - 2'(dequeue);

  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!entry_valid[e] && req_valid) begin
        entry[e] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid[write_ptr] <= 1'b1;
        write_ptr <= !write_ptr;
      end
      if (dequeue) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= !read_ptr;
      end
      req_ready <= banks_ready && (count_next < 2'd2);
    end
  end

  // ADDRESS FORMATION
  // Both entries form their address, and the read pointer selects the result, so that the pointer
  // does not lead into the adders. The low nine bits, which hold the set and the bank, have an
  // adder of their own, so that the bank select does not wait for the wide carry.
  localparam int LOW_W = 9;

  logic [1:0][27:0]      entry_line_address;  // context address bits 33:6
  logic [1:0][LOW_W-1:0] entry_low_address;
  logic                  head_valid;
  logic [REST_W-1:0]     head_rest;
  logic [27:0]           head_line_address;
  logic [LOW_W-1:0]      head_low_address;

  for (genvar e = 0; e < 2; e++) begin : g_address
    logic [4:0]  entry_shift;
    logic [27:0] entry_base;
    logic [23:0] entry_index;
    logic [3:0]  entry_line;
    logic [27:0] entry_offset;

    assign entry_shift = entry[e][ENTRY_W-1 -: 5];
    assign entry_base = entry[e][ENTRY_W-6 -: 28];
    assign entry_index = entry[e][ENTRY_W-34 -: 24];
    assign entry_line = entry[e][ENTRY_W-58 -: 4];

    always_comb begin
      entry_offset = '0;
      for (int k = 0; k < 5; k++) begin
        if (entry_shift[k]) begin
          entry_offset = entry_offset | (28'(entry_index) << k);
        end
      end
    end

    assign entry_line_address[e] = entry_base + entry_offset + 28'(entry_line);
    assign entry_low_address[e] = entry_base[LOW_W-1:0] + entry_offset[LOW_W-1:0] + LOW_W'(entry_line);
  end

  assign head_valid = entry_valid[read_ptr];
  assign head_rest = entry[read_ptr][REST_W-1:0];
  assign head_line_address = entry_line_address[read_ptr];
  assign head_low_address = entry_low_address[read_ptr];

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
    assign current_page = {head_line_address[27:LOW_W], head_low_address[LOW_W-1:6]};
    assign current_set = head_low_address[5:0];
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

  // CREDITS
  // Each open flag is formed for both outcomes of the dispatch, which then only selects it.
  logic [NUM_ROWS-1:0][1:0] station_credit;
  logic [NUM_ROWS-1:0]      station_open;
  logic [4:0]               response_credit;
  logic [4:0]               response_credit_in;
  logic                     response_open;
  logic                     rsp_credit_q;
  logic [ROW_W-1:0]         current_row;

  assign current_row = current_bank[ROW_W:1];
  assign dispatch = current_valid && station_open[current_row] && response_open;
  assign response_credit_in = response_credit + 5'(rsp_credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit_q <= 1'b0;
      response_credit <= 5'(RSP_CREDITS);
      response_open <= 1'b1;
    end else begin
      rsp_credit_q <= rsp_credit;
      response_credit <= dispatch ? (response_credit_in - 5'd1) : response_credit_in;
      response_open <= dispatch ? (response_credit_in > 5'd1) : (response_credit_in != 5'd0);
    end
  end

  // A station's credit returns from its row across the spine, so it selects between the counts
  // already formed for this cycle's dispatch. A returned credit always leaves the queue open.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_station_credit
    logic       taken;
    logic [1:0] credit_kept;

    assign taken = dispatch && (current_row == ROW_W'(r));
    assign credit_kept = taken ? (station_credit[r] - 2'd1) : station_credit[r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_credit[r] <= 2'(STATION_QUEUE);
        station_open[r] <= 1'b1;
      end else begin
        station_credit[r] <= station_credit_return[r] ? (credit_kept + 2'd1) : credit_kept;
        station_open[r] <= station_credit_return[r] || (credit_kept != 2'd0);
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
      dispatch_row <= NUM_ROWS'(1) << current_row;
      dispatch_payload <= {current_key, current_set, current_id, current_tail};
    end
  end

endmodule
