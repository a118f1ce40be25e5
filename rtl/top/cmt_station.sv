// Station of one bank row on the spine.
module cmt_station
  import cmt_pkg::*;
#(
  parameter int ROW = 0,
  parameter int NUM_BANKS = 8,
  parameter int REQ_W = 179,
  parameter int WB_W = 3 + LINE_ADDR_W + BEAT_W + 2,  // bank, address, data, last, poison
  parameter int WB_FIFO_BEATS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // REQUEST BUSES
  input  logic [NUM_PORTS-1:0]                  dispatch_valid,
  input  logic [NUM_PORTS-1:0][2:0]             dispatch_bank,
  input  logic [NUM_PORTS-1:0][NUM_BANKS/2-1:0] dispatch_row,     // one-hot row of dispatch_bank
  input  logic [NUM_PORTS-1:0][REQ_W-1:0]       dispatch_payload,
  output logic [NUM_PORTS-1:0]                  station_credit_return,
  output logic [1:0]                            holds,
  output logic [1:0]                            queued,     // a queue entry waits for the bank

  // BANK REQUEST PINS (0 WEST, 1 EAST)
  output logic [1:0]                            bank_req_valid,
  output logic [1:0][1:0]                       bank_req_port,
  output logic [1:0][REQ_W-1:0]                 bank_req_payload,
  input  logic [1:0]                            bank_issue_credit,
  output logic                                  bank_rst_n,

  // READ DATA BROADCAST
  input  logic                                  rdata_in_valid,
  input  logic [DMA_TAG_W-1:0]                  rdata_in_tag,
  input  logic [BEAT_W-1:0]                     rdata_in_data,
  input  logic                                  rdata_in_last,
  input  logic                                  rdata_in_error,
  output logic                                  rdata_out_valid,
  output logic [1:0]                            bank_rdata_valid,
  output logic [DMA_TAG_W-1:0]                  rdata_tag,
  output logic [BEAT_W-1:0]                     rdata_data,
  output logic                                  rdata_last,
  output logic                                  rdata_error,

  // WRITE-BACK CHAINS (ONE PER COLUMN)
  input  logic [1:0]                            bank_wb_valid,
  input  logic [1:0][LINE_ADDR_W-1:0]           bank_wb_addr,
  input  logic [1:0][BEAT_W-1:0]                bank_wb_data,
  input  logic [1:0]                            bank_wb_last,
  input  logic [1:0]                            bank_wb_poison,
  output logic [1:0]                            bank_wb_allow,
  input  logic [1:0]                            chain_in_valid,
  input  logic [1:0][WB_W-1:0]                  chain_in_beat,
  output logic [1:0]                            chain_out_valid,
  output logic [1:0][WB_W-1:0]                  chain_out_beat,
  input  logic [1:0]                            wb_credit_return,
  input  logic [1:0]                            token_in,
  output logic [1:0]                            token_out
);

  // BANK RESET
  always_ff @(posedge clk) begin
    bank_rst_n <= rst_n;
  end

  // PORT QUEUES, STATION_QUEUE ENTRIES PER PORT
  // The row's two banks share each port's queue. Only the head is offered, to the bank it names,
  // so requests of one port leave the row in the order they came.
  logic [NUM_PORTS-1:0]            queue_push;
  logic [NUM_PORTS-1:0]            queue_pop;
  logic [NUM_PORTS-1:0][1:0]       queue_valid;
  logic [NUM_PORTS-1:0][1:0]       queue_side;
  logic [NUM_PORTS-1:0]            queue_write_ptr;
  logic [NUM_PORTS-1:0]            queue_read_ptr;
  logic [NUM_PORTS-1:0]            head_valid;
  logic [NUM_PORTS-1:0]            head_side;
  logic [NUM_PORTS-1:0][REQ_W-1:0] queue_head;
  logic [REQ_W-1:0]                queue_entry [NUM_PORTS][2];
  logic [1:0][NUM_PORTS-1:0]       grant;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign queue_push[p] = dispatch_valid[p] && dispatch_row[p][ROW];
    assign head_valid[p] = queue_valid[p][queue_read_ptr[p]];
    assign head_side[p] = queue_side[p][queue_read_ptr[p]];
    assign queue_head[p] = queue_entry[p][queue_read_ptr[p]];
    assign queue_pop[p] = grant[0][p] || grant[1][p];

    always_ff @(posedge clk) begin
      if (queue_push[p]) begin
        queue_entry[p][queue_write_ptr[p]] <= dispatch_payload[p];
        queue_side[p][queue_write_ptr[p]] <= dispatch_bank[p][0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid[p] <= 2'b00;
        queue_write_ptr[p] <= 1'b0;
        queue_read_ptr[p] <= 1'b0;
      end else begin
        if (queue_push[p]) begin
          queue_valid[p][queue_write_ptr[p]] <= 1'b1;
          queue_write_ptr[p] <= !queue_write_ptr[p];
        end
        if (queue_pop[p]) begin
          queue_valid[p][queue_read_ptr[p]] <= 1'b0;
          queue_read_ptr[p] <= !queue_read_ptr[p];
        end
      end
    end
  end

  // Ingress holds one credit per queue entry, returned as the entry leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_credit_return <= '0;
    end else begin
      station_credit_return <= queue_pop;
    end
  end

  // BANK ARBITERS AND PIN REGISTERS
  for (genvar side = 0; side < 2; side++) begin : g_bank
    logic [NUM_PORTS-1:0]        request;
    logic [NUM_PORTS-1:0]        waiting;
    logic                        granted;
    logic [REQ_W-1:0]            granted_payload;
    logic [1:0]                  granted_port;
    logic [2:0]                  issue_credits;
    logic [2:0]                  issue_credits_in;
    logic                        issue_open;
    logic                        holds_entry;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_request
      assign waiting[p] = head_valid[p] && (head_side[p] == 1'(side));
    end

    assign request = issue_open ? waiting : '0;

    cmt_rr_arbiter #(
      .N(NUM_PORTS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request),
      .advance(1'b1),
      .grant(grant[side])
    );

    assign granted = (grant[side] != '0);

    always_comb begin
      granted_payload = '0;
      granted_port = 2'd0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[side][p]) begin
          granted_payload = granted_payload | queue_head[p];
          granted_port = granted_port | 2'(p);
        end
      end
    end

    // ISSUE CREDITS, BANK_QUEUE PER BANK
    // The open flag for the next cycle is formed for both outcomes of the grant, so that the grant
    // only selects it.
    assign issue_credits_in = issue_credits + 3'(bank_issue_credit[side]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_credits <= 3'(BANK_QUEUE);
        issue_open <= 1'b1;
      end else begin
        issue_credits <= issue_credits_in - 3'(granted);
        issue_open <= granted ? (issue_credits_in > 3'd1) : (issue_credits_in != 3'd0);
      end
    end

    // The bank clock stays on while a queue entry or the pin register holds a request for it.
    always_comb begin
      holds_entry = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int e = 0; e < 2; e++) begin
          holds_entry = holds_entry || (queue_valid[p][e] && (queue_side[p][e] == 1'(side)));
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid[side] <= 1'b0;
        holds[side] <= 1'b0;
      end else begin
        bank_req_valid[side] <= granted;
        holds[side] <= holds_entry || bank_req_valid[side];
      end
    end

    assign queued[side] = holds_entry;

    always_ff @(posedge clk) begin
      if (waiting != '0) begin
        bank_req_port[side] <= granted_port;
        bank_req_payload[side] <= granted_payload;
      end
    end
  end

  // READ DATA STAGE
  // Beats for this row's banks stop here, beats for rows further south go on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rdata_valid <= 2'b00;
      rdata_out_valid <= 1'b0;
    end else begin
      bank_rdata_valid[0] <= rdata_in_valid && (rdata_in_tag[6:4] == 3'(2 * ROW));
      bank_rdata_valid[1] <= rdata_in_valid && (rdata_in_tag[6:4] == 3'(2 * ROW + 1));
      rdata_out_valid <= rdata_in_valid && (ROW != 0) && (rdata_in_tag[6:5] != 2'(ROW));
    end
  end

  always_ff @(posedge clk) begin
    if (rdata_in_valid) begin
      rdata_tag <= rdata_in_tag;
      rdata_data <= rdata_in_data;
      rdata_last <= rdata_in_last;
      rdata_error <= rdata_in_error;
    end
  end

  // WRITE-BACK CHAIN STAGES
  for (genvar side = 0; side < 2; side++) begin : g_column
    localparam logic [2:0] BANK = 3'(2 * ROW + side);
    localparam int COUNT_W = $clog2(WB_FIFO_BEATS + 1);
    localparam int DWELL = 8;   // cycles of unused allow before the token moves on
    localparam int SETTLE = 6;  // cycles for beats already decided in the bank to arrive

    typedef enum logic [1:0] {
      TOKEN_IDLE,
      TOKEN_ACTIVE,
      TOKEN_DRAIN
    } token_state_t;

    token_state_t state;
    token_state_t state_next;
    logic [COUNT_W-1:0] outstanding;
    logic [COUNT_W-1:0] outstanding_kept;     // without a credit this cycle
    logic [COUNT_W-1:0] outstanding_returned; // with one
    logic               allow_kept;
    logic               allow_returned;
    logic [3:0]         timer;
    logic               local_valid;
    logic               pass_token;

    assign local_valid = bank_wb_valid[side];
    // The credit comes from the north end across the column, so it selects between counts and
    // allow levels formed for both of its values.
    assign outstanding_kept = outstanding + COUNT_W'(local_valid);
    assign outstanding_returned = outstanding_kept - COUNT_W'(outstanding != '0);
    assign allow_kept = (state_next == TOKEN_ACTIVE) && (outstanding_kept <= COUNT_W'(WB_FIFO_BEATS - 4));
    assign allow_returned = (state_next == TOKEN_ACTIVE) && (outstanding_returned <= COUNT_W'(WB_FIFO_BEATS - 4));
    assign pass_token = (state == TOKEN_DRAIN) && (timer >= 4'(SETTLE)) && (outstanding == '0);

    // Only the token holder of a column sends, and the token moves on only after its beats have left
    // the north buffer, so the chain never carries two banks' beats into one stage.
    always_comb begin
      state_next = state;
      case (state)
        TOKEN_IDLE: begin
          if (token_in[side]) begin
            state_next = TOKEN_ACTIVE;
          end
        end
        TOKEN_ACTIVE: begin
          if (timer >= 4'(DWELL)) begin
            state_next = TOKEN_DRAIN;
          end
        end
        default: begin
          if (pass_token) begin
            state_next = TOKEN_IDLE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= (ROW == 0) ? TOKEN_ACTIVE : TOKEN_IDLE;
        outstanding <= '0;
        timer <= '0;
        token_out[side] <= 1'b0;
        bank_wb_allow[side] <= 1'b0;
      end else begin
        state <= state_next;
        outstanding <= wb_credit_return[side] ? outstanding_returned : outstanding_kept;
        token_out[side] <= pass_token;
        bank_wb_allow[side] <= wb_credit_return[side] ? allow_returned : allow_kept;
        if (state_next != state) begin
          timer <= '0;
        end else if (local_valid) begin
          timer <= '0;
        end else if ((state == TOKEN_DRAIN) || bank_wb_allow[side]) begin
          timer <= (timer == 4'hF) ? timer : timer + 4'd1;
        end
      end
    end

    // CHAIN REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        chain_out_valid[side] <= 1'b0;
      end else begin
        chain_out_valid[side] <= local_valid || chain_in_valid[side];
      end
    end

    always_ff @(posedge clk) begin
      if (local_valid) begin
        chain_out_beat[side] <= {BANK, bank_wb_addr[side], bank_wb_data[side], bank_wb_last[side], bank_wb_poison[side]};
      end else if (chain_in_valid[side]) begin
        chain_out_beat[side] <= chain_in_beat[side];
      end
    end
  end

endmodule
