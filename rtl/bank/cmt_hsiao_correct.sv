// Single-error correction and double-error detection from a Hsiao syndrome.
module cmt_hsiao_correct
  import cmt_pkg::*;
#(
  parameter int K = 64,
  localparam int R = hsiao_check_bits(K)
) (
  input  logic [K-1:0] data,
  input  logic [R-1:0] syndrome,
  output logic [K-1:0] corrected,
  output logic         single,
  output logic         double
);

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns(K);

  logic [K-1:0] data_hit;
  logic [R-1:0] check_hit;

  // MATCH SYNDROME AGAINST EVERY COLUMN
  always_comb begin
    for (int i = 0; i < K; i++) begin
      data_hit[i] = syndrome == COLUMNS[i][R-1:0];
    end
    for (int r = 0; r < R; r++) begin
      check_hit[r] = syndrome == (R'(1) << r);
    end
  end

  assign corrected = data ^ data_hit;
  assign single = |{data_hit, check_hit};
  assign double = |syndrome && !single;

endmodule
