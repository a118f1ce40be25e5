// Round-robin arbiter with a one-hot grant.
module cmt_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,  // the grant was used this cycle
  output logic [N-1:0] grant
);

  logic [N-1:0] priority_mask;  // requesters at or above the pointer
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_grant;
  logic [N-1:0] plain_grant;

  // LOWEST REQUEST AT OR ABOVE THE POINTER
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + N'(1));
  assign plain_grant = request & (~request + N'(1));
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && (grant != '0)) begin
      priority_mask <= ~((grant << 1) - N'(1));
    end
  end

endmodule
