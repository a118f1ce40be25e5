// Small register FIFO with a registered empty flag.
module cmt_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count_next
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             do_pop;
  logic [$clog2(DEPTH+1)-1:0] count;

  assign head_data = storage[read_ptr];
  assign do_pop = pop && head_valid;
  assign count_next = count + ($clog2(DEPTH+1))'(push) - ($clog2(DEPTH+1))'(do_pop);

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_ptr] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + PTR_W'(1);
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + PTR_W'(1);
      end
      count <= count_next;
      head_valid <= (count_next != '0);
    end
  end

  // OVERFLOW
  // Every writer counts the free places before it pushes, so a push into a full FIFO is a fault.
`ifndef SYNTHESIS
  // The check starts after the first reset, since two-state simulation starts every register
  // at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && push && !do_pop && count == ($clog2(DEPTH+1))'(DEPTH)) begin
      $error("FIFO overflow: a push with every place held");
    end
  end
`endif

endmodule
