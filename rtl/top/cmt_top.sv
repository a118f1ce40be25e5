// Top level of the context memory translator.
module cmt_top
  import cmt_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  localparam int TOP_CORE_CHAINS = 31,  // about 2,000 flops each, sized for 61,833 core flops at NUM_BANKS = 8
  localparam int SCAN_CHAINS = 4 * NUM_BANKS + TOP_CORE_CHAINS + 1
) (
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  input  logic                    rst_core_n,
  input  logic                    rst_cfg_n,

  // SEND REQUESTER
  input  logic                    rq_snd_req_valid,
  output logic                    rq_snd_req_ready,
  input  logic [5:0]              rq_snd_req_id,
  input  logic [1:0]              rq_snd_req_type,
  input  logic [23:0]             rq_snd_req_index,
  input  logic [3:0]              rq_snd_req_line,
  input  logic                    rq_snd_req_write,
  input  logic [1:0]              rq_snd_req_word,
  input  logic [127:0]            rq_snd_req_wdata,
  input  logic [15:0]             rq_snd_req_wbe,
  output logic                    rq_snd_rsp_valid,
  output logic [5:0]              rq_snd_rsp_id,
  output logic [255:0]            rq_snd_rsp_data,
  output logic                    rq_snd_rsp_last,
  output logic                    rq_snd_rsp_poison,
  input  logic                    rq_snd_rsp_credit,

  // RECEIVE REQUESTER
  input  logic                    rq_rcv_req_valid,
  output logic                    rq_rcv_req_ready,
  input  logic [5:0]              rq_rcv_req_id,
  input  logic [1:0]              rq_rcv_req_type,
  input  logic [23:0]             rq_rcv_req_index,
  input  logic [3:0]              rq_rcv_req_line,
  input  logic                    rq_rcv_req_write,
  input  logic [1:0]              rq_rcv_req_word,
  input  logic [127:0]            rq_rcv_req_wdata,
  input  logic [15:0]             rq_rcv_req_wbe,
  output logic                    rq_rcv_rsp_valid,
  output logic [5:0]              rq_rcv_rsp_id,
  output logic [255:0]            rq_rcv_rsp_data,
  output logic                    rq_rcv_rsp_last,
  output logic                    rq_rcv_rsp_poison,
  input  logic                    rq_rcv_rsp_credit,

  // COMPLETION REQUESTER
  input  logic                    rq_cpl_req_valid,
  output logic                    rq_cpl_req_ready,
  input  logic [5:0]              rq_cpl_req_id,
  input  logic [1:0]              rq_cpl_req_type,
  input  logic [23:0]             rq_cpl_req_index,
  input  logic [3:0]              rq_cpl_req_line,
  input  logic                    rq_cpl_req_write,
  input  logic [1:0]              rq_cpl_req_word,
  input  logic [127:0]            rq_cpl_req_wdata,
  input  logic [15:0]             rq_cpl_req_wbe,
  output logic                    rq_cpl_rsp_valid,
  output logic [5:0]              rq_cpl_rsp_id,
  output logic [255:0]            rq_cpl_rsp_data,
  output logic                    rq_cpl_rsp_last,
  output logic                    rq_cpl_rsp_poison,
  input  logic                    rq_cpl_rsp_credit,

  // KEY REQUESTER
  input  logic                    rq_key_req_valid,
  output logic                    rq_key_req_ready,
  input  logic [5:0]              rq_key_req_id,
  input  logic [1:0]              rq_key_req_type,
  input  logic [23:0]             rq_key_req_index,
  input  logic [3:0]              rq_key_req_line,
  input  logic                    rq_key_req_write,
  input  logic [1:0]              rq_key_req_word,
  input  logic [127:0]            rq_key_req_wdata,
  input  logic [15:0]             rq_key_req_wbe,
  output logic                    rq_key_rsp_valid,
  output logic [5:0]              rq_key_rsp_id,
  output logic [255:0]            rq_key_rsp_data,
  output logic                    rq_key_rsp_last,
  output logic                    rq_key_rsp_poison,
  input  logic                    rq_key_rsp_credit,

  // DMA
  output logic                    dma_rd_valid,
  input  logic                    dma_rd_ready,
  output logic [51:0]             dma_rd_addr,
  output logic                    dma_rd_len,
  output logic [6:0]              dma_rd_tag,
  input  logic                    dma_rdata_valid,
  output logic                    dma_rdata_ready,
  input  logic [255:0]            dma_rdata,
  input  logic [6:0]              dma_rdata_tag,
  input  logic                    dma_rdata_last,
  input  logic                    dma_rdata_error,
  output logic                    dma_wr_valid,
  input  logic                    dma_wr_ready,
  output logic [51:0]             dma_wr_addr,
  output logic [255:0]            dma_wr_data,
  output logic                    dma_wr_last,
  output logic                    dma_wr_poison,

  // REGISTER PORT
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // TEST
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int NUM_ROWS = NUM_BANKS / 2;
  localparam int REQ_W = KEY_W + SET_W + ID_W + 1 + 2 + WDATA_W + 16;
  localparam int WB_W = 3 + LINE_ADDR_W + BEAT_W + 2;
  localparam int RSP_BUFFER_LINES = 7;
  localparam int LANE_DEPTH = 6;
  localparam int WB_FIFO_BEATS = 8;
  localparam int CORE_RESET_HOLD = 3;

  // CORE RESET
  logic rst_n;

  // The release is held three edges past the second stage. A pulse between two edges then
  // still reaches the banks, which take the reset two registers after the spine, and clears
  // their outputs before the spine leaves reset.
  cmt_reset_sync #(
    .HOLD_EDGES(CORE_RESET_HOLD)
  ) u_core_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  // Every unit takes the synchronized reset through a register of its own, one stage for all, so
  // that no single net spans the spine in a cycle.
  logic [NUM_PORTS-1:0]    ingress_rst_n;
  logic [NUM_ROWS-1:0]     station_rst_n;
  logic [NUM_BANKS-1:0]    clock_rst_n;
  logic                    registers_rst_n;
  logic                    xbar_rst_n;
  logic                    host_rst_n;

  always_ff @(posedge clk_core) begin
    ingress_rst_n <= {NUM_PORTS{rst_n}};
    station_rst_n <= {NUM_ROWS{rst_n}};
    clock_rst_n <= {NUM_BANKS{rst_n}};
    registers_rst_n <= rst_n;
    xbar_rst_n <= rst_n;
    host_rst_n <= rst_n;
  end

  // BANK SIGNALS
  logic [NUM_BANKS-1:0]                  bank_clk;
  logic [NUM_ROWS-1:0]                   row_rst_n;
  logic [NUM_BANKS-1:0]                  bank_req_valid;
  logic [NUM_BANKS-1:0][1:0]             bank_req_port;
  logic [NUM_BANKS-1:0][REQ_W-1:0]       bank_req_payload;
  logic [NUM_BANKS-1:0][ID_W-1:0]        bank_req_id;
  logic [NUM_BANKS-1:0][KEY_W-1:0]       bank_req_key;
  logic [NUM_BANKS-1:0][SET_W-1:0]       bank_req_set;
  logic [NUM_BANKS-1:0]                  bank_req_write;
  logic [NUM_BANKS-1:0][1:0]             bank_req_word;
  logic [NUM_BANKS-1:0][WDATA_W-1:0]     bank_req_wdata;
  logic [NUM_BANKS-1:0][15:0]            bank_req_wbe;
  logic [NUM_BANKS-1:0]                  bank_issue_credit;
  logic [NUM_BANKS-1:0]                  bank_rsp_valid;
  logic [NUM_BANKS-1:0][1:0]             bank_rsp_port;
  logic [NUM_BANKS-1:0][ID_W-1:0]        bank_rsp_id;
  logic [NUM_BANKS-1:0][BEAT_W-1:0]      bank_rsp_data;
  logic [NUM_BANKS-1:0]                  bank_rsp_last;
  logic [NUM_BANKS-1:0]                  bank_rsp_poison;
  logic [NUM_BANKS-1:0][RSP_FREE_W-1:0]  bank_rsp_free;
  logic [NUM_BANKS-1:0]                  bank_rd_valid;
  logic [NUM_BANKS-1:0]                  bank_rd_table;
  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0] bank_rd_addr;
  logic [NUM_BANKS-1:0][LOCAL_TAG_W-1:0] bank_rd_tag;
  logic [NUM_BANKS-1:0]                  bank_rd_allow;
  logic [NUM_BANKS-1:0]                  bank_rdata_valid;
  logic [NUM_BANKS-1:0]                  bank_wb_valid;
  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0] bank_wb_addr;
  logic [NUM_BANKS-1:0][BEAT_W-1:0]      bank_wb_data;
  logic [NUM_BANKS-1:0]                  bank_wb_last;
  logic [NUM_BANKS-1:0]                  bank_wb_poison;
  logic [NUM_BANKS-1:0]                  bank_wb_allow;
  logic [NUM_BANKS-1:0]                  bank_wb_done;
  logic [NUM_BANKS-1:0]                  bank_cmd_flush;
  logic [NUM_BANKS-1:0]                  bank_cmd_table_inval;
  logic [NUM_BANKS-1:0]                  bank_inj_arm;
  logic [NUM_BANKS-1:0]                  bank_inj_done;
  logic [NUM_BANKS-1:0][3:0]             bank_err_corrected;
  logic [NUM_BANKS-1:0][3:0]             bank_err_uncorrectable;
  logic [NUM_BANKS-1:0]                  bank_ready;
  logic [NUM_BANKS-1:0]                  bank_busy;
  logic [NUM_BANKS-1:0]                  bank_cmd_busy;
  logic [NUM_BANKS-1:0][3:0]             bank_scan_out;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request_fields
    assign bank_req_key[b] = bank_req_payload[b][REQ_W-1 -: KEY_W];
    assign bank_req_set[b] = bank_req_payload[b][REQ_W-KEY_W-1 -: SET_W];
    assign bank_req_id[b] = bank_req_payload[b][REQ_W-KEY_W-SET_W-1 -: ID_W];
    assign bank_req_write[b] = bank_req_payload[b][WDATA_W+18];
    assign bank_req_word[b] = bank_req_payload[b][WDATA_W+17:WDATA_W+16];
    assign bank_req_wdata[b] = bank_req_payload[b][WDATA_W+15:16];
    assign bank_req_wbe[b] = bank_req_payload[b][15:0];
  end

  // REGISTER PORT
  logic        cfg_pending;
  logic        cfg_held_write;
  logic [7:0]  cfg_held_addr;
  logic [31:0] cfg_held_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  cmt_cfg_port u_cfg_port (
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pending(cfg_pending),
    .held_write(cfg_held_write),
    .held_addr(cfg_held_addr),
    .held_wdata(cfg_held_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata)
  );

  // REGISTERS
  logic [3:0][27:0]          base;
  logic [3:0][3:0]           stride;
  logic [HOST_ADDR_W-13:0]   table_base;
  logic                      gating_enable;
  logic                      flush_request;
  logic                      table_inval_request;
  logic [NUM_BANKS-1:0]      inject_arm;
  logic [1:0]                inj_array;
  logic                      inj_double;
  logic [9:0]                inj_bit0;
  logic [9:0]                inj_bit1;
  logic [NUM_BANKS-1:0]      ready;
  logic                      banks_ready;
  logic                      dma_error_beat;

  // The ports open a cycle after the last bank's sweep, so that the ready flags of all rows meet in a
  // register before they reach the ingress and the status read.
  always_ff @(posedge clk_core) begin
    if (!registers_rst_n) begin
      banks_ready <= 1'b0;
    end else begin
      banks_ready <= &ready;
    end
  end

  cmt_registers #(
    .NUM_BANKS(NUM_BANKS)
  ) u_registers (
    .clk(clk_core),
    .rst_n(registers_rst_n),
    .cfg_pending(cfg_pending),
    .cfg_write(cfg_held_write),
    .cfg_addr(cfg_held_addr),
    .cfg_wdata(cfg_held_wdata),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .banks_ready(banks_ready),
    .bank_cmd_busy(bank_cmd_busy),
    .bank_inj_done(bank_inj_done),
    .bank_err_corrected(bank_err_corrected),
    .bank_err_uncorrectable(bank_err_uncorrectable),
    .dma_error_beat(dma_error_beat),
    .base(base),
    .stride(stride),
    .table_base(table_base),
    .gating_enable(gating_enable),
    .flush_request(flush_request),
    .table_inval_request(table_inval_request),
    .inject_arm(inject_arm),
    .inj_array(inj_array),
    .inj_double(inj_double),
    .inj_bit0(inj_bit0),
    .inj_bit1(inj_bit1)
  );

  // REQUESTER PORTS
  logic [NUM_PORTS-1:0]              req_valid;
  logic [NUM_PORTS-1:0]              req_ready;
  logic [NUM_PORTS-1:0][ID_W-1:0]    req_id;
  logic [NUM_PORTS-1:0][1:0]         req_type;
  logic [NUM_PORTS-1:0][23:0]        req_index;
  logic [NUM_PORTS-1:0][3:0]         req_line;
  logic [NUM_PORTS-1:0]              req_write;
  logic [NUM_PORTS-1:0][1:0]         req_word;
  logic [NUM_PORTS-1:0][WDATA_W-1:0] req_wdata;
  logic [NUM_PORTS-1:0][15:0]        req_wbe;
  logic [NUM_PORTS-1:0]              rsp_credit;
  logic [NUM_PORTS-1:0]              rsp_valid;
  logic [NUM_PORTS-1:0][ID_W-1:0]    rsp_id;
  logic [NUM_PORTS-1:0][BEAT_W-1:0]  rsp_data;
  logic [NUM_PORTS-1:0]              rsp_last;
  logic [NUM_PORTS-1:0]              rsp_poison;

  assign req_valid = {rq_key_req_valid, rq_cpl_req_valid, rq_rcv_req_valid, rq_snd_req_valid};
  assign req_id = {rq_key_req_id, rq_cpl_req_id, rq_rcv_req_id, rq_snd_req_id};
  assign req_type = {rq_key_req_type, rq_cpl_req_type, rq_rcv_req_type, rq_snd_req_type};
  assign req_index = {rq_key_req_index, rq_cpl_req_index, rq_rcv_req_index, rq_snd_req_index};
  assign req_line = {rq_key_req_line, rq_cpl_req_line, rq_rcv_req_line, rq_snd_req_line};
  assign req_write = {rq_key_req_write, rq_cpl_req_write, rq_rcv_req_write, rq_snd_req_write};
  assign req_word = {rq_key_req_word, rq_cpl_req_word, rq_rcv_req_word, rq_snd_req_word};
  assign req_wdata = {rq_key_req_wdata, rq_cpl_req_wdata, rq_rcv_req_wdata, rq_snd_req_wdata};
  assign req_wbe = {rq_key_req_wbe, rq_cpl_req_wbe, rq_rcv_req_wbe, rq_snd_req_wbe};
  assign rsp_credit = {rq_key_rsp_credit, rq_cpl_rsp_credit, rq_rcv_rsp_credit, rq_snd_rsp_credit};

  // The synchronized reset asserts at once, and the units take it two edges later through
  // their reset registers, so the handshakes at the ports are gated with it.
  assign {rq_key_req_ready, rq_cpl_req_ready, rq_rcv_req_ready, rq_snd_req_ready} = req_ready & {NUM_PORTS{rst_n}};
  assign {rq_key_rsp_valid, rq_cpl_rsp_valid, rq_rcv_rsp_valid, rq_snd_rsp_valid} = rsp_valid & {NUM_PORTS{rst_n}};
  assign {rq_key_rsp_id, rq_cpl_rsp_id, rq_rcv_rsp_id, rq_snd_rsp_id} = rsp_id;
  assign {rq_key_rsp_data, rq_cpl_rsp_data, rq_rcv_rsp_data, rq_snd_rsp_data} = rsp_data;
  assign {rq_key_rsp_last, rq_cpl_rsp_last, rq_rcv_rsp_last, rq_snd_rsp_last} = rsp_last;
  assign {rq_key_rsp_poison, rq_cpl_rsp_poison, rq_rcv_rsp_poison, rq_snd_rsp_poison} = rsp_poison;

  // INGRESS
  logic [NUM_PORTS-1:0]                    dispatch_valid;
  logic [NUM_PORTS-1:0][2:0]               dispatch_bank;
  logic [NUM_PORTS-1:0][NUM_ROWS-1:0]      dispatch_row;
  logic [NUM_PORTS-1:0][REQ_W-1:0]         dispatch_payload;
  logic [NUM_ROWS-1:0][NUM_PORTS-1:0]      station_credit_return;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    logic [NUM_ROWS-1:0] credit_return;

    for (genvar r = 0; r < NUM_ROWS; r++) begin : g_credit
      assign credit_return[r] = station_credit_return[r][p];
    end

    cmt_ingress #(
      .NUM_BANKS(NUM_BANKS),
      .REQ_W(REQ_W)
    ) u_ingress (
      .clk(clk_core),
      .rst_n(ingress_rst_n[p]),
      .banks_ready(banks_ready),
      .req_valid(req_valid[p]),
      .req_ready(req_ready[p]),
      .req_id(req_id[p]),
      .req_type(req_type[p]),
      .req_index(req_index[p]),
      .req_line(req_line[p]),
      .req_write(req_write[p]),
      .req_word(req_word[p]),
      .req_wdata(req_wdata[p]),
      .req_wbe(req_wbe[p]),
      .rsp_credit(rsp_credit[p]),
      .base(base),
      .stride(stride),
      .station_credit_return(credit_return),
      .dispatch_valid(dispatch_valid[p]),
      .dispatch_bank(dispatch_bank[p]),
      .dispatch_row(dispatch_row[p]),
      .dispatch_payload(dispatch_payload[p])
    );
  end

  // STATIONS
  logic [NUM_BANKS-1:0]                    station_holds;
  logic [NUM_BANKS-1:0]                    station_queued;
  logic [NUM_ROWS-1:0]                     row_rdata_valid;
  logic [NUM_ROWS-1:0][DMA_TAG_W-1:0]      row_rdata_tag;
  logic [NUM_ROWS-1:0][BEAT_W-1:0]         row_rdata_data;
  logic [NUM_ROWS-1:0]                     row_rdata_last;
  logic [NUM_ROWS-1:0]                     row_rdata_error;
  logic [NUM_ROWS-1:0][1:0]                row_chain_valid;
  logic [NUM_ROWS-1:0][1:0][WB_W-1:0]      row_chain_beat;
  logic [NUM_ROWS-1:0][1:0]                row_token;
  logic                                    north_rdata_valid;
  logic [DMA_TAG_W-1:0]                    north_rdata_tag;
  logic [BEAT_W-1:0]                       north_rdata_data;
  logic                                    north_rdata_last;
  logic                                    north_rdata_error;
  logic [NUM_ROWS-1:0][1:0]                wb_credit_return;
  logic [1:0]                              token_wrap;

  // The token returns from the north row to row 0 through a register of its own, since that hop
  // crosses the whole column. A late token only delays the next turn.
  always_ff @(posedge clk_core) begin
    if (!station_rst_n[0]) begin
      token_wrap <= 2'b00;
    end else begin
      token_wrap <= row_token[NUM_ROWS-1];
    end
  end

  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_station
    logic                       rdata_in_valid;
    logic [DMA_TAG_W-1:0]       rdata_in_tag;
    logic [BEAT_W-1:0]          rdata_in_data;
    logic                       rdata_in_last;
    logic                       rdata_in_error;
    logic [1:0]                 chain_in_valid;
    logic [1:0][WB_W-1:0]       chain_in_beat;
    logic [1:0]                 token_in;

    if (r == NUM_ROWS - 1) begin : g_north
      assign rdata_in_valid = north_rdata_valid;
      assign rdata_in_tag = north_rdata_tag;
      assign rdata_in_data = north_rdata_data;
      assign rdata_in_last = north_rdata_last;
      assign rdata_in_error = north_rdata_error;
    end else begin : g_inner
      assign rdata_in_valid = row_rdata_valid[r+1];
      assign rdata_in_tag = row_rdata_tag[r+1];
      assign rdata_in_data = row_rdata_data[r+1];
      assign rdata_in_last = row_rdata_last[r+1];
      assign rdata_in_error = row_rdata_error[r+1];
    end

    if (r == 0) begin : g_south
      assign chain_in_valid = 2'b00;
      assign chain_in_beat = '0;
      assign token_in = token_wrap;
    end else begin : g_upper
      assign chain_in_valid = row_chain_valid[r-1];
      assign chain_in_beat = row_chain_beat[r-1];
      assign token_in = row_token[r-1];
    end

    cmt_station #(
      .ROW(r),
      .NUM_BANKS(NUM_BANKS),
      .REQ_W(REQ_W),
      .WB_W(WB_W),
      .WB_FIFO_BEATS(WB_FIFO_BEATS)
    ) u_station (
      .clk(clk_core),
      .rst_n(station_rst_n[r]),
      .dispatch_valid(dispatch_valid),
      .dispatch_bank(dispatch_bank),
      .dispatch_row(dispatch_row),
      .dispatch_payload(dispatch_payload),
      .station_credit_return(station_credit_return[r]),
      .holds(station_holds[2*r+1 -: 2]),
      .queued(station_queued[2*r+1 -: 2]),
      .bank_req_valid(bank_req_valid[2*r+1 -: 2]),
      .bank_req_port(bank_req_port[2*r+1 -: 2]),
      .bank_req_payload(bank_req_payload[2*r+1 -: 2]),
      .bank_issue_credit(bank_issue_credit[2*r+1 -: 2]),
      .bank_rst_n(row_rst_n[r]),
      .rdata_in_valid(rdata_in_valid),
      .rdata_in_tag(rdata_in_tag),
      .rdata_in_data(rdata_in_data),
      .rdata_in_last(rdata_in_last),
      .rdata_in_error(rdata_in_error),
      .rdata_out_valid(row_rdata_valid[r]),
      .bank_rdata_valid(bank_rdata_valid[2*r+1 -: 2]),
      .rdata_tag(row_rdata_tag[r]),
      .rdata_data(row_rdata_data[r]),
      .rdata_last(row_rdata_last[r]),
      .rdata_error(row_rdata_error[r]),
      .bank_wb_valid(bank_wb_valid[2*r+1 -: 2]),
      .bank_wb_addr(bank_wb_addr[2*r+1 -: 2]),
      .bank_wb_data(bank_wb_data[2*r+1 -: 2]),
      .bank_wb_last(bank_wb_last[2*r+1 -: 2]),
      .bank_wb_poison(bank_wb_poison[2*r+1 -: 2]),
      .bank_wb_allow(bank_wb_allow[2*r+1 -: 2]),
      .chain_in_valid(chain_in_valid),
      .chain_in_beat(chain_in_beat),
      .chain_out_valid(row_chain_valid[r]),
      .chain_out_beat(row_chain_beat[r]),
      .wb_credit_return(wb_credit_return[r]),
      .token_in(token_in),
      .token_out(row_token[r])
    );
  end

  // RESPONSE CROSSBAR
  cmt_response_xbar #(
    .NUM_BANKS(NUM_BANKS),
    .BUFFER_LINES(RSP_BUFFER_LINES)
  ) u_response_xbar (
    .clk(clk_core),
    .rst_n(xbar_rst_n),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_port(bank_rsp_port),
    .bank_rsp_id(bank_rsp_id),
    .bank_rsp_data(bank_rsp_data),
    .bank_rsp_last(bank_rsp_last),
    .bank_rsp_poison(bank_rsp_poison),
    .bank_rsp_free(bank_rsp_free),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_poison(rsp_poison)
  );

  // HOST ARBITER
  // The DMA port is gated like the requester ports, by a synchronizer of its own at the
  // north end, since the south one is a spine away. Every register behind the port
  // resets to idle, so either synchronizer may release a cycle before the other.
  logic host_port_rst_n;
  logic host_rd_valid;
  logic host_rdata_ready;
  logic host_wr_valid;

  cmt_reset_sync #(
    .HOLD_EDGES(CORE_RESET_HOLD)
  ) u_host_reset_sync (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst_n_out(host_port_rst_n)
  );

  assign dma_rd_valid = host_rd_valid && host_port_rst_n;
  assign dma_rdata_ready = host_rdata_ready && host_port_rst_n;
  assign dma_wr_valid = host_wr_valid && host_port_rst_n;

  cmt_host_arbiter #(
    .NUM_BANKS(NUM_BANKS),
    .LANE_DEPTH(LANE_DEPTH),
    .WB_W(WB_W),
    .WB_FIFO_BEATS(WB_FIFO_BEATS)
  ) u_host_arbiter (
    .clk(clk_core),
    .rst_n(host_rst_n),
    .table_base(table_base),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_table(bank_rd_table),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_tag(bank_rd_tag),
    .bank_rd_allow(bank_rd_allow),
    .chain_valid(row_chain_valid[NUM_ROWS-1]),
    .chain_beat(row_chain_beat[NUM_ROWS-1]),
    .wb_credit_return(wb_credit_return),
    .bank_wb_done(bank_wb_done),
    .rdata_valid(north_rdata_valid),
    .rdata_tag(north_rdata_tag),
    .rdata_data(north_rdata_data),
    .rdata_last(north_rdata_last),
    .rdata_error(north_rdata_error),
    .dma_rd_valid(host_rd_valid),
    .dma_rd_ready(dma_rd_ready),
    .dma_rd_addr(dma_rd_addr),
    .dma_rd_len(dma_rd_len),
    .dma_rd_tag(dma_rd_tag),
    .dma_rdata_valid(dma_rdata_valid),
    .dma_rdata_ready(host_rdata_ready),
    .dma_rdata(dma_rdata),
    .dma_rdata_tag(dma_rdata_tag),
    .dma_rdata_last(dma_rdata_last),
    .dma_rdata_error(dma_rdata_error),
    .dma_wr_valid(host_wr_valid),
    .dma_wr_ready(dma_wr_ready),
    .dma_wr_addr(dma_wr_addr),
    .dma_wr_data(dma_wr_data),
    .dma_wr_last(dma_wr_last),
    .dma_wr_poison(dma_wr_poison)
  );

  assign dma_error_beat = north_rdata_error;

  // INJECTION SETTINGS
  // A copy per row, a cycle late like the arm level, which passes through the bank clock unit.
  logic [NUM_ROWS-1:0][1:0]  row_inj_array;
  logic [NUM_ROWS-1:0]       row_inj_double;
  logic [NUM_ROWS-1:0][9:0]  row_inj_bit0;
  logic [NUM_ROWS-1:0][9:0]  row_inj_bit1;

  always_ff @(posedge clk_core) begin
    row_inj_array <= {NUM_ROWS{inj_array}};
    row_inj_double <= {NUM_ROWS{inj_double}};
    row_inj_bit0 <= {NUM_ROWS{inj_bit0}};
    row_inj_bit1 <= {NUM_ROWS{inj_bit1}};
  end

  // BANK CLOCKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_clock
    cmt_bank_clock u_bank_clock (
      .clk(clk_core),
      .rst_n(clock_rst_n[b]),
      .scan_mode(scan_mode),
      .gating_enable(gating_enable),
      .queued(station_queued[b]),
      .rdata_event(bank_rdata_valid[b]),
      .wb_done_event(bank_wb_done[b]),
      .station_holds(station_holds[b]),
      .bank_busy(bank_busy[b]),
      .bank_ready(bank_ready[b]),
      .ready(ready[b]),
      .flush_request(flush_request),
      .table_inval_request(table_inval_request),
      .inject_arm(inject_arm[b]),
      .cmd_flush(bank_cmd_flush[b]),
      .cmd_table_inval(bank_cmd_table_inval[b]),
      .inj_arm(bank_inj_arm[b]),
      .gclk(bank_clk[b])
    );
  end

  // SCAN
  // The top's own chains, its core chains and then the clk_cfg chain, are stitched by the layout
  // flow, so their outputs are tied here.
  assign scan_out = {(TOP_CORE_CHAINS + 1)'(0), bank_scan_out};

  // BANKS
  cmt_bank u_bank_0 (
    .clk_core(bank_clk[0]),
    .rst_core_n(row_rst_n[0]),
    .req_valid(bank_req_valid[0]),
    .req_port(bank_req_port[0]),
    .req_id(bank_req_id[0]),
    .req_key(bank_req_key[0]),
    .req_set(bank_req_set[0]),
    .req_write(bank_req_write[0]),
    .req_word(bank_req_word[0]),
    .req_wdata(bank_req_wdata[0]),
    .req_wbe(bank_req_wbe[0]),
    .issue_credit(bank_issue_credit[0]),
    .rsp_valid(bank_rsp_valid[0]),
    .rsp_port(bank_rsp_port[0]),
    .rsp_id(bank_rsp_id[0]),
    .rsp_data(bank_rsp_data[0]),
    .rsp_last(bank_rsp_last[0]),
    .rsp_poison(bank_rsp_poison[0]),
    .rsp_free(bank_rsp_free[0]),
    .rd_valid(bank_rd_valid[0]),
    .rd_table(bank_rd_table[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_tag(bank_rd_tag[0]),
    .rd_allow(bank_rd_allow[0]),
    .rdata_valid(bank_rdata_valid[0]),
    .rdata_tag(row_rdata_tag[0][LOCAL_TAG_W-1:0]),
    .rdata(row_rdata_data[0]),
    .rdata_last(row_rdata_last[0]),
    .rdata_error(row_rdata_error[0]),
    .wb_valid(bank_wb_valid[0]),
    .wb_addr(bank_wb_addr[0]),
    .wb_data(bank_wb_data[0]),
    .wb_last(bank_wb_last[0]),
    .wb_poison(bank_wb_poison[0]),
    .wb_allow(bank_wb_allow[0]),
    .wb_done(bank_wb_done[0]),
    .cmd_flush(bank_cmd_flush[0]),
    .cmd_table_inval(bank_cmd_table_inval[0]),
    .inj_arm(bank_inj_arm[0]),
    .inj_array(row_inj_array[0]),
    .inj_double(row_inj_double[0]),
    .inj_bit0(row_inj_bit0[0]),
    .inj_bit1(row_inj_bit1[0]),
    .inj_done(bank_inj_done[0]),
    .err_corrected(bank_err_corrected[0]),
    .err_uncorrectable(bank_err_uncorrectable[0]),
    .ready(bank_ready[0]),
    .busy(bank_busy[0]),
    .cmd_busy(bank_cmd_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_out[0])
  );

  cmt_bank u_bank_1 (
    .clk_core(bank_clk[1]),
    .rst_core_n(row_rst_n[0]),
    .req_valid(bank_req_valid[1]),
    .req_port(bank_req_port[1]),
    .req_id(bank_req_id[1]),
    .req_key(bank_req_key[1]),
    .req_set(bank_req_set[1]),
    .req_write(bank_req_write[1]),
    .req_word(bank_req_word[1]),
    .req_wdata(bank_req_wdata[1]),
    .req_wbe(bank_req_wbe[1]),
    .issue_credit(bank_issue_credit[1]),
    .rsp_valid(bank_rsp_valid[1]),
    .rsp_port(bank_rsp_port[1]),
    .rsp_id(bank_rsp_id[1]),
    .rsp_data(bank_rsp_data[1]),
    .rsp_last(bank_rsp_last[1]),
    .rsp_poison(bank_rsp_poison[1]),
    .rsp_free(bank_rsp_free[1]),
    .rd_valid(bank_rd_valid[1]),
    .rd_table(bank_rd_table[1]),
    .rd_addr(bank_rd_addr[1]),
    .rd_tag(bank_rd_tag[1]),
    .rd_allow(bank_rd_allow[1]),
    .rdata_valid(bank_rdata_valid[1]),
    .rdata_tag(row_rdata_tag[0][LOCAL_TAG_W-1:0]),
    .rdata(row_rdata_data[0]),
    .rdata_last(row_rdata_last[0]),
    .rdata_error(row_rdata_error[0]),
    .wb_valid(bank_wb_valid[1]),
    .wb_addr(bank_wb_addr[1]),
    .wb_data(bank_wb_data[1]),
    .wb_last(bank_wb_last[1]),
    .wb_poison(bank_wb_poison[1]),
    .wb_allow(bank_wb_allow[1]),
    .wb_done(bank_wb_done[1]),
    .cmd_flush(bank_cmd_flush[1]),
    .cmd_table_inval(bank_cmd_table_inval[1]),
    .inj_arm(bank_inj_arm[1]),
    .inj_array(row_inj_array[0]),
    .inj_double(row_inj_double[0]),
    .inj_bit0(row_inj_bit0[0]),
    .inj_bit1(row_inj_bit1[0]),
    .inj_done(bank_inj_done[1]),
    .err_corrected(bank_err_corrected[1]),
    .err_uncorrectable(bank_err_uncorrectable[1]),
    .ready(bank_ready[1]),
    .busy(bank_busy[1]),
    .cmd_busy(bank_cmd_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_out[1])
  );

  cmt_bank u_bank_2 (
    .clk_core(bank_clk[2]),
    .rst_core_n(row_rst_n[1]),
    .req_valid(bank_req_valid[2]),
    .req_port(bank_req_port[2]),
    .req_id(bank_req_id[2]),
    .req_key(bank_req_key[2]),
    .req_set(bank_req_set[2]),
    .req_write(bank_req_write[2]),
    .req_word(bank_req_word[2]),
    .req_wdata(bank_req_wdata[2]),
    .req_wbe(bank_req_wbe[2]),
    .issue_credit(bank_issue_credit[2]),
    .rsp_valid(bank_rsp_valid[2]),
    .rsp_port(bank_rsp_port[2]),
    .rsp_id(bank_rsp_id[2]),
    .rsp_data(bank_rsp_data[2]),
    .rsp_last(bank_rsp_last[2]),
    .rsp_poison(bank_rsp_poison[2]),
    .rsp_free(bank_rsp_free[2]),
    .rd_valid(bank_rd_valid[2]),
    .rd_table(bank_rd_table[2]),
    .rd_addr(bank_rd_addr[2]),
    .rd_tag(bank_rd_tag[2]),
    .rd_allow(bank_rd_allow[2]),
    .rdata_valid(bank_rdata_valid[2]),
    .rdata_tag(row_rdata_tag[1][LOCAL_TAG_W-1:0]),
    .rdata(row_rdata_data[1]),
    .rdata_last(row_rdata_last[1]),
    .rdata_error(row_rdata_error[1]),
    .wb_valid(bank_wb_valid[2]),
    .wb_addr(bank_wb_addr[2]),
    .wb_data(bank_wb_data[2]),
    .wb_last(bank_wb_last[2]),
    .wb_poison(bank_wb_poison[2]),
    .wb_allow(bank_wb_allow[2]),
    .wb_done(bank_wb_done[2]),
    .cmd_flush(bank_cmd_flush[2]),
    .cmd_table_inval(bank_cmd_table_inval[2]),
    .inj_arm(bank_inj_arm[2]),
    .inj_array(row_inj_array[1]),
    .inj_double(row_inj_double[1]),
    .inj_bit0(row_inj_bit0[1]),
    .inj_bit1(row_inj_bit1[1]),
    .inj_done(bank_inj_done[2]),
    .err_corrected(bank_err_corrected[2]),
    .err_uncorrectable(bank_err_uncorrectable[2]),
    .ready(bank_ready[2]),
    .busy(bank_busy[2]),
    .cmd_busy(bank_cmd_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(bank_scan_out[2])
  );

  cmt_bank u_bank_3 (
    .clk_core(bank_clk[3]),
    .rst_core_n(row_rst_n[1]),
    .req_valid(bank_req_valid[3]),
    .req_port(bank_req_port[3]),
    .req_id(bank_req_id[3]),
    .req_key(bank_req_key[3]),
    .req_set(bank_req_set[3]),
    .req_write(bank_req_write[3]),
    .req_word(bank_req_word[3]),
    .req_wdata(bank_req_wdata[3]),
    .req_wbe(bank_req_wbe[3]),
    .issue_credit(bank_issue_credit[3]),
    .rsp_valid(bank_rsp_valid[3]),
    .rsp_port(bank_rsp_port[3]),
    .rsp_id(bank_rsp_id[3]),
    .rsp_data(bank_rsp_data[3]),
    .rsp_last(bank_rsp_last[3]),
    .rsp_poison(bank_rsp_poison[3]),
    .rsp_free(bank_rsp_free[3]),
    .rd_valid(bank_rd_valid[3]),
    .rd_table(bank_rd_table[3]),
    .rd_addr(bank_rd_addr[3]),
    .rd_tag(bank_rd_tag[3]),
    .rd_allow(bank_rd_allow[3]),
    .rdata_valid(bank_rdata_valid[3]),
    .rdata_tag(row_rdata_tag[1][LOCAL_TAG_W-1:0]),
    .rdata(row_rdata_data[1]),
    .rdata_last(row_rdata_last[1]),
    .rdata_error(row_rdata_error[1]),
    .wb_valid(bank_wb_valid[3]),
    .wb_addr(bank_wb_addr[3]),
    .wb_data(bank_wb_data[3]),
    .wb_last(bank_wb_last[3]),
    .wb_poison(bank_wb_poison[3]),
    .wb_allow(bank_wb_allow[3]),
    .wb_done(bank_wb_done[3]),
    .cmd_flush(bank_cmd_flush[3]),
    .cmd_table_inval(bank_cmd_table_inval[3]),
    .inj_arm(bank_inj_arm[3]),
    .inj_array(row_inj_array[1]),
    .inj_double(row_inj_double[1]),
    .inj_bit0(row_inj_bit0[1]),
    .inj_bit1(row_inj_bit1[1]),
    .inj_done(bank_inj_done[3]),
    .err_corrected(bank_err_corrected[3]),
    .err_uncorrectable(bank_err_uncorrectable[3]),
    .ready(bank_ready[3]),
    .busy(bank_busy[3]),
    .cmd_busy(bank_cmd_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(bank_scan_out[3])
  );

  if (NUM_BANKS >= 6) begin : g_row_2
    cmt_bank u_bank_4 (
      .clk_core(bank_clk[4]),
      .rst_core_n(row_rst_n[2]),
      .req_valid(bank_req_valid[4]),
      .req_port(bank_req_port[4]),
      .req_id(bank_req_id[4]),
      .req_key(bank_req_key[4]),
      .req_set(bank_req_set[4]),
      .req_write(bank_req_write[4]),
      .req_word(bank_req_word[4]),
      .req_wdata(bank_req_wdata[4]),
      .req_wbe(bank_req_wbe[4]),
      .issue_credit(bank_issue_credit[4]),
      .rsp_valid(bank_rsp_valid[4]),
      .rsp_port(bank_rsp_port[4]),
      .rsp_id(bank_rsp_id[4]),
      .rsp_data(bank_rsp_data[4]),
      .rsp_last(bank_rsp_last[4]),
      .rsp_poison(bank_rsp_poison[4]),
      .rsp_free(bank_rsp_free[4]),
      .rd_valid(bank_rd_valid[4]),
      .rd_table(bank_rd_table[4]),
      .rd_addr(bank_rd_addr[4]),
      .rd_tag(bank_rd_tag[4]),
      .rd_allow(bank_rd_allow[4]),
      .rdata_valid(bank_rdata_valid[4]),
      .rdata_tag(row_rdata_tag[2][LOCAL_TAG_W-1:0]),
      .rdata(row_rdata_data[2]),
      .rdata_last(row_rdata_last[2]),
      .rdata_error(row_rdata_error[2]),
      .wb_valid(bank_wb_valid[4]),
      .wb_addr(bank_wb_addr[4]),
      .wb_data(bank_wb_data[4]),
      .wb_last(bank_wb_last[4]),
      .wb_poison(bank_wb_poison[4]),
      .wb_allow(bank_wb_allow[4]),
      .wb_done(bank_wb_done[4]),
      .cmd_flush(bank_cmd_flush[4]),
      .cmd_table_inval(bank_cmd_table_inval[4]),
      .inj_arm(bank_inj_arm[4]),
      .inj_array(row_inj_array[2]),
      .inj_double(row_inj_double[2]),
      .inj_bit0(row_inj_bit0[2]),
      .inj_bit1(row_inj_bit1[2]),
      .inj_done(bank_inj_done[4]),
      .err_corrected(bank_err_corrected[4]),
      .err_uncorrectable(bank_err_uncorrectable[4]),
      .ready(bank_ready[4]),
      .busy(bank_busy[4]),
      .cmd_busy(bank_cmd_busy[4]),
      .scan_en(scan_en),
      .scan_in(scan_in[19:16]),
      .scan_out(bank_scan_out[4])
    );

    cmt_bank u_bank_5 (
      .clk_core(bank_clk[5]),
      .rst_core_n(row_rst_n[2]),
      .req_valid(bank_req_valid[5]),
      .req_port(bank_req_port[5]),
      .req_id(bank_req_id[5]),
      .req_key(bank_req_key[5]),
      .req_set(bank_req_set[5]),
      .req_write(bank_req_write[5]),
      .req_word(bank_req_word[5]),
      .req_wdata(bank_req_wdata[5]),
      .req_wbe(bank_req_wbe[5]),
      .issue_credit(bank_issue_credit[5]),
      .rsp_valid(bank_rsp_valid[5]),
      .rsp_port(bank_rsp_port[5]),
      .rsp_id(bank_rsp_id[5]),
      .rsp_data(bank_rsp_data[5]),
      .rsp_last(bank_rsp_last[5]),
      .rsp_poison(bank_rsp_poison[5]),
      .rsp_free(bank_rsp_free[5]),
      .rd_valid(bank_rd_valid[5]),
      .rd_table(bank_rd_table[5]),
      .rd_addr(bank_rd_addr[5]),
      .rd_tag(bank_rd_tag[5]),
      .rd_allow(bank_rd_allow[5]),
      .rdata_valid(bank_rdata_valid[5]),
      .rdata_tag(row_rdata_tag[2][LOCAL_TAG_W-1:0]),
      .rdata(row_rdata_data[2]),
      .rdata_last(row_rdata_last[2]),
      .rdata_error(row_rdata_error[2]),
      .wb_valid(bank_wb_valid[5]),
      .wb_addr(bank_wb_addr[5]),
      .wb_data(bank_wb_data[5]),
      .wb_last(bank_wb_last[5]),
      .wb_poison(bank_wb_poison[5]),
      .wb_allow(bank_wb_allow[5]),
      .wb_done(bank_wb_done[5]),
      .cmd_flush(bank_cmd_flush[5]),
      .cmd_table_inval(bank_cmd_table_inval[5]),
      .inj_arm(bank_inj_arm[5]),
      .inj_array(row_inj_array[2]),
      .inj_double(row_inj_double[2]),
      .inj_bit0(row_inj_bit0[2]),
      .inj_bit1(row_inj_bit1[2]),
      .inj_done(bank_inj_done[5]),
      .err_corrected(bank_err_corrected[5]),
      .err_uncorrectable(bank_err_uncorrectable[5]),
      .ready(bank_ready[5]),
      .busy(bank_busy[5]),
      .cmd_busy(bank_cmd_busy[5]),
      .scan_en(scan_en),
      .scan_in(scan_in[23:20]),
      .scan_out(bank_scan_out[5])
    );
  end

  if (NUM_BANKS == 8) begin : g_row_3
    cmt_bank u_bank_6 (
      .clk_core(bank_clk[6]),
      .rst_core_n(row_rst_n[3]),
      .req_valid(bank_req_valid[6]),
      .req_port(bank_req_port[6]),
      .req_id(bank_req_id[6]),
      .req_key(bank_req_key[6]),
      .req_set(bank_req_set[6]),
      .req_write(bank_req_write[6]),
      .req_word(bank_req_word[6]),
      .req_wdata(bank_req_wdata[6]),
      .req_wbe(bank_req_wbe[6]),
      .issue_credit(bank_issue_credit[6]),
      .rsp_valid(bank_rsp_valid[6]),
      .rsp_port(bank_rsp_port[6]),
      .rsp_id(bank_rsp_id[6]),
      .rsp_data(bank_rsp_data[6]),
      .rsp_last(bank_rsp_last[6]),
      .rsp_poison(bank_rsp_poison[6]),
      .rsp_free(bank_rsp_free[6]),
      .rd_valid(bank_rd_valid[6]),
      .rd_table(bank_rd_table[6]),
      .rd_addr(bank_rd_addr[6]),
      .rd_tag(bank_rd_tag[6]),
      .rd_allow(bank_rd_allow[6]),
      .rdata_valid(bank_rdata_valid[6]),
      .rdata_tag(row_rdata_tag[3][LOCAL_TAG_W-1:0]),
      .rdata(row_rdata_data[3]),
      .rdata_last(row_rdata_last[3]),
      .rdata_error(row_rdata_error[3]),
      .wb_valid(bank_wb_valid[6]),
      .wb_addr(bank_wb_addr[6]),
      .wb_data(bank_wb_data[6]),
      .wb_last(bank_wb_last[6]),
      .wb_poison(bank_wb_poison[6]),
      .wb_allow(bank_wb_allow[6]),
      .wb_done(bank_wb_done[6]),
      .cmd_flush(bank_cmd_flush[6]),
      .cmd_table_inval(bank_cmd_table_inval[6]),
      .inj_arm(bank_inj_arm[6]),
      .inj_array(row_inj_array[3]),
      .inj_double(row_inj_double[3]),
      .inj_bit0(row_inj_bit0[3]),
      .inj_bit1(row_inj_bit1[3]),
      .inj_done(bank_inj_done[6]),
      .err_corrected(bank_err_corrected[6]),
      .err_uncorrectable(bank_err_uncorrectable[6]),
      .ready(bank_ready[6]),
      .busy(bank_busy[6]),
      .cmd_busy(bank_cmd_busy[6]),
      .scan_en(scan_en),
      .scan_in(scan_in[27:24]),
      .scan_out(bank_scan_out[6])
    );

    cmt_bank u_bank_7 (
      .clk_core(bank_clk[7]),
      .rst_core_n(row_rst_n[3]),
      .req_valid(bank_req_valid[7]),
      .req_port(bank_req_port[7]),
      .req_id(bank_req_id[7]),
      .req_key(bank_req_key[7]),
      .req_set(bank_req_set[7]),
      .req_write(bank_req_write[7]),
      .req_word(bank_req_word[7]),
      .req_wdata(bank_req_wdata[7]),
      .req_wbe(bank_req_wbe[7]),
      .issue_credit(bank_issue_credit[7]),
      .rsp_valid(bank_rsp_valid[7]),
      .rsp_port(bank_rsp_port[7]),
      .rsp_id(bank_rsp_id[7]),
      .rsp_data(bank_rsp_data[7]),
      .rsp_last(bank_rsp_last[7]),
      .rsp_poison(bank_rsp_poison[7]),
      .rsp_free(bank_rsp_free[7]),
      .rd_valid(bank_rd_valid[7]),
      .rd_table(bank_rd_table[7]),
      .rd_addr(bank_rd_addr[7]),
      .rd_tag(bank_rd_tag[7]),
      .rd_allow(bank_rd_allow[7]),
      .rdata_valid(bank_rdata_valid[7]),
      .rdata_tag(row_rdata_tag[3][LOCAL_TAG_W-1:0]),
      .rdata(row_rdata_data[3]),
      .rdata_last(row_rdata_last[3]),
      .rdata_error(row_rdata_error[3]),
      .wb_valid(bank_wb_valid[7]),
      .wb_addr(bank_wb_addr[7]),
      .wb_data(bank_wb_data[7]),
      .wb_last(bank_wb_last[7]),
      .wb_poison(bank_wb_poison[7]),
      .wb_allow(bank_wb_allow[7]),
      .wb_done(bank_wb_done[7]),
      .cmd_flush(bank_cmd_flush[7]),
      .cmd_table_inval(bank_cmd_table_inval[7]),
      .inj_arm(bank_inj_arm[7]),
      .inj_array(row_inj_array[3]),
      .inj_double(row_inj_double[3]),
      .inj_bit0(row_inj_bit0[3]),
      .inj_bit1(row_inj_bit1[3]),
      .inj_done(bank_inj_done[7]),
      .err_corrected(bank_err_corrected[7]),
      .err_uncorrectable(bank_err_uncorrectable[7]),
      .ready(bank_ready[7]),
      .busy(bank_busy[7]),
      .cmd_busy(bank_cmd_busy[7]),
      .scan_en(scan_en),
      .scan_in(scan_in[31:28]),
      .scan_out(bank_scan_out[7])
    );
  end

endmodule
