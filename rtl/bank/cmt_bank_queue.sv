// Input queue of requests from the station that could not enter the lookup at once.
module cmt_bank_queue
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        push,
  input  request_t    push_request,
  input  write_data_t push_data,
  input  logic        pop,
  output logic        empty,
  output request_t    head_request,
  output write_data_t head_data
);

  localparam int DEPTH = BANK_QUEUE;

  request_t    request_q [DEPTH];
  write_data_t data_q [DEPTH];
  logic [1:0]  read_pointer_q;
  logic [1:0]  write_pointer_q;
  logic [2:0]  count_q;

  // POINTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(push) - 3'(pop);
    end
  end

  // ENTRIES
  always_ff @(posedge clk_core) begin
    if (push) begin
      request_q[write_pointer_q] <= push_request;
      data_q[write_pointer_q] <= push_data;
    end
  end

  assign empty = count_q == '0;
  assign head_request = request_q[read_pointer_q];
  assign head_data = data_q[read_pointer_q];

endmodule
