// Cache bank partition: line tags, line data and translation table with their pipeline.
module cmt_bank
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Requests from the station
  input  logic                   req_valid,
  input  logic [1:0]             req_port,
  input  logic [5:0]             req_id,
  input  logic [19:0]            req_key,
  input  logic [5:0]             req_set,
  input  logic                   req_write,
  input  logic [1:0]             req_word,
  input  logic [WDATA_W-1:0]     req_wdata,
  input  logic [15:0]            req_wbe,
  output logic                   issue_credit,

  // Responses
  output logic                   rsp_valid,
  output logic [1:0]             rsp_port,
  output logic [5:0]             rsp_id,
  output logic [BEAT_W-1:0]      rsp_data,
  output logic                   rsp_last,
  output logic                   rsp_poison,
  input  logic [RSP_FREE_W-1:0]  rsp_free,

  // Host reads
  output logic                   rd_valid,
  output logic                   rd_table,
  output logic [LINE_ADDR_W-1:0] rd_addr,
  output logic [LOCAL_TAG_W-1:0] rd_tag,
  input  logic                   rd_allow,
  input  logic                   rdata_valid,
  input  logic [LOCAL_TAG_W-1:0] rdata_tag,
  input  logic [BEAT_W-1:0]      rdata,
  input  logic                   rdata_last,
  input  logic                   rdata_error,

  // Write-back
  output logic                   wb_valid,
  output logic [LINE_ADDR_W-1:0] wb_addr,
  output logic [BEAT_W-1:0]      wb_data,
  output logic                   wb_last,
  output logic                   wb_poison,
  input  logic                   wb_allow,
  input  logic                   wb_done,

  // Commands and error injection
  input  logic                   cmd_flush,
  input  logic                   cmd_table_inval,
  input  logic                   inj_arm,
  input  logic [1:0]             inj_array,
  input  logic                   inj_double,
  input  logic [9:0]             inj_bit0,
  input  logic [9:0]             inj_bit1,
  output logic                   inj_done,
  output logic [3:0]             err_corrected,
  output logic [3:0]             err_uncorrectable,

  // Status
  output logic                   ready,
  output logic                   busy,
  output logic                   cmd_busy,

  // Test
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // INPUT REGISTERS
  // The reset is registered here too, so it reaches the bank's registers from a flop
  // of its own.
  logic rst_q;
  logic [RSP_FREE_W-1:0] rsp_free_q;
  logic rd_allow_q;
  logic wb_allow_q;
  logic wb_done_q;
  logic cmd_flush_q;
  logic cmd_table_inval_q;

  always_ff @(posedge clk_core) begin
    rst_q <= rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_q) begin
      rsp_free_q <= '0;
      rd_allow_q <= 1'b0;
      wb_allow_q <= 1'b0;
      wb_done_q <= 1'b0;
      cmd_flush_q <= 1'b0;
      cmd_table_inval_q <= 1'b0;
    end else begin
      rsp_free_q <= rsp_free;
      rd_allow_q <= rd_allow;
      wb_allow_q <= wb_allow;
      wb_done_q <= wb_done;
      cmd_flush_q <= cmd_flush;
      cmd_table_inval_q <= cmd_table_inval;
    end
  end

  // ARRAY SIGNALS
  logic                                    tag_ce;
  logic [5:0]                              tag_addr;
  logic [WAYS-1:0]                         tag_we;
  logic [WAYS-1:0][TAG_CODE_W-1:0]         tag_wdata;
  logic [WAYS-1:0][TAG_CODE_W-1:0]         tag_flip;
  logic [WAYS-1:0][TAG_CODE_W-1:0]         tag_rdata;
  logic                                    table_ce;
  logic [6:0]                              table_addr;
  logic [TABLE_WAYS-1:0]                   table_we;
  logic [TABLE_CODE_W-1:0]                 table_wdata;
  logic [TABLE_WAYS-1:0][TABLE_CODE_W-1:0] table_flip;
  logic [TABLE_WAYS-1:0][TABLE_CODE_W-1:0] table_rdata;
  logic                                    data_ce;
  logic                                    data_we;
  logic [7:0]                              data_addr;
  logic                                    data_from_fill;
  logic [ROW_CODE_W-1:0]                   data_flip;
  logic [ROW_CODE_W-1:0]                   row_wdata;
  logic [ROW_CODE_W-1:0]                   row_write;
  logic [ROW_CODE_W-1:0]                   row_rdata;

  // READ DATA
  logic                  beat_valid;
  logic [3:0]            beat_tag;
  logic                  beat_last;
  logic                  beat_error;
  logic [63:0]           beat_word;
  logic                  fill_error;
  logic [ROW_DATA_W-1:0] fill_row;

  // ROW PATH
  logic                  row_capture;
  logic [ROW_DATA_W-1:0] row_corrected;
  logic [WORDS-1:0]      row_single;
  logic [WORDS-1:0]      row_double;
  logic                  row_merge;
  logic [1:0]            row_merge_word;
  write_data_t           row_merge_data;
  logic                  beat0_load;
  logic                  beat0_zero;
  logic                  beat1_load;

  logic [3:0]            corrected_count;
  logic [3:0]            uncorrectable_count;
  logic                  events_pending;

  cmt_bank_pipeline u_pipeline (
    .clk_core(clk_core),
    .rst_core_n(rst_q),
    .req_valid(req_valid),
    .req_port(req_port),
    .req_id(req_id),
    .req_key(req_key),
    .req_set(req_set),
    .req_write(req_write),
    .req_word(req_word),
    .req_wdata(req_wdata),
    .req_wbe(req_wbe),
    .issue_credit(issue_credit),
    .rsp_free(rsp_free_q),
    .rd_allow(rd_allow_q),
    .wb_allow(wb_allow_q),
    .wb_done(wb_done_q),
    .cmd_flush(cmd_flush_q),
    .cmd_table_inval(cmd_table_inval_q),
    .beat_valid(beat_valid),
    .beat_tag(beat_tag),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_word(beat_word),
    .fill_error(fill_error),
    .tag_ce(tag_ce),
    .tag_addr(tag_addr),
    .tag_we(tag_we),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .table_ce(table_ce),
    .table_addr(table_addr),
    .table_we(table_we),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .data_ce(data_ce),
    .data_we(data_we),
    .data_addr(data_addr),
    .data_from_fill(data_from_fill),
    .row_capture(row_capture),
    .row_corrected(row_corrected),
    .row_single(row_single),
    .row_double(row_double),
    .row_merge(row_merge),
    .row_merge_word(row_merge_word),
    .row_merge_data(row_merge_data),
    .beat0_load(beat0_load),
    .beat0_zero(beat0_zero),
    .beat1_load(beat1_load),
    .rsp_valid(rsp_valid),
    .rsp_port(rsp_port),
    .rsp_id(rsp_id),
    .rsp_last(rsp_last),
    .rsp_poison(rsp_poison),
    .rd_valid(rd_valid),
    .rd_table(rd_table),
    .rd_addr(rd_addr),
    .rd_tag(rd_tag),
    .wb_valid(wb_valid),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_poison(wb_poison),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .events_pending(events_pending),
    .ready(ready),
    .busy(busy),
    .cmd_busy(cmd_busy)
  );

  cmt_bank_fill u_fill (
    .clk_core(clk_core),
    .rst_core_n(rst_q),
    .rdata_valid(rdata_valid),
    .rdata_tag(rdata_tag),
    .rdata(rdata),
    .rdata_last(rdata_last),
    .rdata_error(rdata_error),
    .beat_valid(beat_valid),
    .beat_tag(beat_tag),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_word(beat_word),
    .fill_error(fill_error),
    .fill_row(fill_row)
  );

  cmt_bank_row u_row (
    .clk_core(clk_core),
    .capture(row_capture),
    .row_rdata(row_rdata),
    .corrected(row_corrected),
    .single(row_single),
    .double(row_double),
    .merge(row_merge),
    .merge_word(row_merge_word),
    .merge_data(row_merge_data),
    .write_fill(data_from_fill),
    .fill_data(fill_row),
    .row_wdata(row_wdata),
    .beat0_load(beat0_load),
    .beat0_zero(beat0_zero),
    .beat1_load(beat1_load),
    .rsp_data(rsp_data)
  );

  cmt_bank_inject u_inject (
    .clk_core(clk_core),
    .rst_core_n(rst_q),
    .inj_arm(inj_arm),
    .inj_array(inj_array),
    .inj_double(inj_double),
    .inj_bit0(inj_bit0),
    .inj_bit1(inj_bit1),
    .tag_write(tag_we),
    .data_write(data_we),
    .table_write(table_we),
    .tag_flip(tag_flip),
    .data_flip(data_flip),
    .table_flip(table_flip),
    .inj_done(inj_done)
  );

  cmt_bank_events u_events (
    .clk_core(clk_core),
    .rst_core_n(rst_q),
    .corrected(corrected_count),
    .uncorrectable(uncorrectable_count),
    .err_corrected(err_corrected),
    .err_uncorrectable(err_uncorrectable),
    .pending(events_pending)
  );

  // LINE TAGS
  cmt_sram_tag u_tag_way0 (
    .clk(clk_core),
    .ce(tag_ce),
    .we(tag_we[0]),
    .addr(tag_addr),
    .wdata(tag_wdata[0] ^ tag_flip[0]),
    .rdata(tag_rdata[0])
  );

  cmt_sram_tag u_tag_way1 (
    .clk(clk_core),
    .ce(tag_ce),
    .we(tag_we[1]),
    .addr(tag_addr),
    .wdata(tag_wdata[1] ^ tag_flip[1]),
    .rdata(tag_rdata[1])
  );

  cmt_sram_tag u_tag_way2 (
    .clk(clk_core),
    .ce(tag_ce),
    .we(tag_we[2]),
    .addr(tag_addr),
    .wdata(tag_wdata[2] ^ tag_flip[2]),
    .rdata(tag_rdata[2])
  );

  cmt_sram_tag u_tag_way3 (
    .clk(clk_core),
    .ce(tag_ce),
    .we(tag_we[3]),
    .addr(tag_addr),
    .wdata(tag_wdata[3] ^ tag_flip[3]),
    .rdata(tag_rdata[3])
  );

  // TRANSLATION TABLE
  cmt_sram_table u_table_way0 (
    .clk(clk_core),
    .ce(table_ce),
    .we(table_we[0]),
    .addr(table_addr),
    .wdata(table_wdata ^ table_flip[0]),
    .rdata(table_rdata[0])
  );

  cmt_sram_table u_table_way1 (
    .clk(clk_core),
    .ce(table_ce),
    .we(table_we[1]),
    .addr(table_addr),
    .wdata(table_wdata ^ table_flip[1]),
    .rdata(table_rdata[1])
  );

  // LINE DATA
  // Words 2i and 2i+1 of the row are in data macro i, the eight check bytes in the
  // check macro.
  assign row_write = row_wdata ^ data_flip;

  cmt_sram_data u_data0 (
    .clk(clk_core),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(row_write[127:0]),
    .rdata(row_rdata[127:0])
  );

  cmt_sram_data u_data1 (
    .clk(clk_core),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(row_write[255:128]),
    .rdata(row_rdata[255:128])
  );

  cmt_sram_data u_data2 (
    .clk(clk_core),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(row_write[383:256]),
    .rdata(row_rdata[383:256])
  );

  cmt_sram_data u_data3 (
    .clk(clk_core),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(row_write[511:384]),
    .rdata(row_rdata[511:384])
  );

  cmt_sram_check u_check (
    .clk(clk_core),
    .ce(data_ce),
    .we(data_we),
    .addr(data_addr),
    .wdata(row_write[575:512]),
    .rdata(row_rdata[575:512])
  );

  // Chains are stitched by the layout flow.
  assign scan_out = '0;

endmodule
