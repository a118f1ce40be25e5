// Output register with a skid register behind it.
module cmt_skid #(
  parameter int WIDTH = 8,
  parameter int CONTROL_W = 1  // low bits of the data held at 0 while the output is empty
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_accepted
);

  logic             out_full;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  assign in_ready = !skid_valid;
  assign out_free = !out_full || out_ready;
  assign out_accepted = out_full && out_ready;

  // The port's valid is a copy of the output state that drives nothing else, so it leaves
  // the register with a light load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_full <= skid_valid || in_valid;
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The output register loads whenever it is free, so that the port's ready is its only late enable.
  logic [WIDTH-1:0] out_next;

  assign out_next = skid_valid ? skid_data : in_data;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data[WIDTH-1:CONTROL_W] <= out_next[WIDTH-1:CONTROL_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data[CONTROL_W-1:0] <= '0;
    end else if (out_free) begin
      out_data[CONTROL_W-1:0] <= (skid_valid || in_valid) ? out_next[CONTROL_W-1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_free && in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
