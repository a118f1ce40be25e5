// Syndrome of a Hsiao SECDED code word {check, data}.
module cmt_hsiao_syndrome
  import cmt_pkg::*;
#(
  parameter int K = 64,
  localparam int R = hsiao_check_bits(K)
) (
  input  logic [K-1:0] data,
  input  logic [R-1:0] check,
  output logic [R-1:0] syndrome
);

  logic [R-1:0] expected;

  cmt_hsiao_encode #(
    .K(K)
  ) u_encode (
    .data(data),
    .check(expected)
  );

  assign syndrome = expected ^ check;

endmodule
