// Row read path: syndromes, correction, read-modify-write merge and response data.
module cmt_bank_row
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                  clk_core,

  // Cycle 7
  input  logic                  capture,
  input  logic [ROW_CODE_W-1:0] row_rdata,

  // Cycle 8
  output logic [ROW_DATA_W-1:0] corrected,
  output logic [WORDS-1:0]      single,
  output logic [WORDS-1:0]      double,
  input  logic                  merge,
  input  logic [1:0]            merge_word,
  input  write_data_t           merge_data,

  // Cycle 6 row write
  input  logic                  write_fill,
  input  logic [ROW_DATA_W-1:0] fill_data,
  output logic [ROW_CODE_W-1:0] row_wdata,

  input  logic                  beat0_load,
  input  logic                  beat0_zero,
  input  logic                  beat1_load,
  output logic [BEAT_W-1:0]     rsp_data
);

  logic [ROW_CODE_W-1:0]  raw_q;
  logic [WORDS-1:0][7:0]  syndrome_q;
  logic [WORDS-1:0][7:0]  syndrome;
  logic                   beat1_zero_q;

  logic [1:0][63:0]       old_word;
  logic [1:0][63:0]       new_word;
  logic [1:0]             old_double;
  logic [1:0]             written;
  logic [1:0]             full;
  logic [ROW_CODE_W-1:0]  merged;
  logic [WORDS-1:0]       encode;
  logic [WORDS-1:0]       poison;
  logic [ROW_CODE_W-1:0]  merged_q;
  logic [WORDS-1:0]       encode_q;
  logic [WORDS-1:0]       poison_q;
  logic [ROW_DATA_W-1:0]  write_data;
  logic [WORDS-1:0][7:0]  write_check;

  // CYCLE 7 SYNDROMES
  for (genvar w = 0; w < WORDS; w++) begin : g_syndrome
    cmt_hsiao_syndrome #(
      .K(DATA_WORD_W)
    ) u_syndrome (
      .data(row_rdata[64*w +: 64]),
      .check(row_rdata[ROW_DATA_W + 8*w +: 8]),
      .syndrome(syndrome[w])
    );
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      raw_q <= row_rdata;
      syndrome_q <= syndrome;
    end
  end

  // CYCLE 8 CORRECTION
  for (genvar w = 0; w < WORDS; w++) begin : g_correct
    cmt_hsiao_correct #(
      .K(DATA_WORD_W)
    ) u_correct (
      .data(raw_q[64*w +: 64]),
      .syndrome(syndrome_q[w]),
      .corrected(corrected[64*w +: 64]),
      .single(single[w]),
      .double(double[w])
    );
  end

  // MERGE
  // A code word that had an uncorrectable error keeps the poison code unless all eight
  // of its bytes are written. Words without enabled bytes keep their stored check byte. The
  // written words are encoded on the way to the array, in the second slot.
  // Each pair is compared with merge_word rather than selected at a variable offset.
  // Yosys writes a variable part-select on the left as a select at a negative offset,
  // which Verilator then reads as offset zero, so the mutant runs stored zeros.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      old_word[k] = '0;
      old_double[k] = 1'b0;
      for (int p = 0; p < WORDS / 2; p++) begin
        if (merge_word == 2'(p)) begin
          old_word[k] = corrected[64*(2*p + k) +: 64];
          old_double[k] = double[2*p + k];
        end
      end
      written[k] = |merge_data.enable[8*k +: 8];
      full[k] = &merge_data.enable[8*k +: 8];
      for (int b = 0; b < 8; b++) begin
        new_word[k][8*b +: 8] = merge_data.enable[8*k + b] ? merge_data.data[64*k + 8*b +: 8] : old_word[k][8*b +: 8];
      end
    end
  end

  always_comb begin
    merged = raw_q;
    encode = '0;
    poison = '0;
    for (int w = 0; w < WORDS; w++) begin
      if (merge_word == 2'(w / 2) && written[w % 2]) begin
        merged[64*w +: 64] = new_word[w % 2];
        encode[w] = 1'b1;
        poison[w] = old_double[w % 2] && !full[w % 2];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (merge) begin
      merged_q <= merged;
      encode_q <= encode;
      poison_q <= poison;
    end
  end

  // ROW WRITE
  assign write_data = write_fill ? fill_data : merged_q[ROW_DATA_W-1:0];

  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    cmt_hsiao_encode #(
      .K(DATA_WORD_W)
    ) u_encode (
      .data(write_data[64*w +: 64]),
      .check(write_check[w])
    );

    always_comb begin
      row_wdata[ROW_DATA_W + 8*w +: 8] = merged_q[ROW_DATA_W + 8*w +: 8];
      if (write_fill || encode_q[w]) begin
        row_wdata[ROW_DATA_W + 8*w +: 8] = write_check[w] ^ (poison_q[w] && !write_fill ? POISON_MASK : 8'h00);
      end
    end
  end

  assign row_wdata[ROW_DATA_W-1:0] = write_data;

  // RESPONSE DATA
  // The slot after a read never captures a row, so the second beat is corrected from
  // the same raw row one cycle later.
  always_ff @(posedge clk_core) begin
    if (beat0_load) begin
      rsp_data <= beat0_zero ? '0 : corrected[255:0];
      beat1_zero_q <= beat0_zero;
    end else if (beat1_load) begin
      rsp_data <= beat1_zero_q ? '0 : corrected[511:256];
    end
  end

endmodule
