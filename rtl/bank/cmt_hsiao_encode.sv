// Check bits of a Hsiao SECDED code word.
module cmt_hsiao_encode
  import cmt_pkg::*;
#(
  parameter int K = 64,
  localparam int R = hsiao_check_bits(K)
) (
  input  logic [K-1:0] data,
  output logic [R-1:0] check
);

  localparam logic [63:0][7:0] COLUMNS = hsiao_columns(K);

  always_comb begin
    check = '0;
    for (int i = 0; i < K; i++) begin
      if (data[i]) begin
        check ^= COLUMNS[i][R-1:0];
      end
    end
  end

endmodule
