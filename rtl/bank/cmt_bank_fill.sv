// Read data input register, first-beat staging and the fill row.
module cmt_bank_fill
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  rdata_valid,
  input  logic [3:0]            rdata_tag,
  input  logic [BEAT_W-1:0]     rdata,
  input  logic                  rdata_last,
  input  logic                  rdata_error,

  // Registered read data
  output logic                  beat_valid,
  output logic [3:0]            beat_tag,
  output logic                  beat_last,
  output logic                  beat_error,
  output logic [63:0]           beat_word,

  // Fill of the line whose second beat is in the input register
  output logic                  fill_error,
  output logic [ROW_DATA_W-1:0] fill_row
);

  logic [BEAT_W-1:0]     beat_data_q;
  logic [BEAT_W-1:0]     stage_q;
  logic                  stage_error_q;
  logic                  stage_valid_q;
  logic                  second_beat;

  // INPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      beat_valid <= 1'b0;
      beat_tag <= '0;
      beat_last <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= rdata_valid;
      beat_tag <= rdata_tag;
      beat_last <= rdata_last;
      beat_error <= rdata_error;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_data_q <= rdata;
  end

  assign beat_word = beat_data_q[63:0];

  // STAGING
  // The first beat waits here one cycle. The row register is loaded with both beats
  // and held until the fill op writes it two cycles later, before the next line can
  // replace it.
  assign second_beat = beat_valid && beat_last && stage_valid_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stage_valid_q <= 1'b0;
      stage_error_q <= 1'b0;
    end else begin
      stage_valid_q <= beat_valid && !beat_last;
      if (beat_valid && !beat_last) begin
        stage_error_q <= beat_error;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid && !beat_last) begin
      stage_q <= beat_data_q;
    end
    if (second_beat) begin
      fill_row <= {beat_data_q, stage_q};
    end
  end

  assign fill_error = stage_error_q || beat_error;

endmodule
