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
  output logic             out_full
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             out_fill;

  assign in_ready = !skid_valid;
  assign out_free = !out_full || out_ready;
  assign out_fill = skid_valid || in_valid;

  // STATE
  // The port's valid is a copy of the output state that drives nothing else, so it leaves
  // the register with a light load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_full <= !out_free || out_fill;
      out_valid <= !out_free || out_fill;
      skid_valid <= !out_free && out_fill;
    end
  end

  // OUTPUT REGISTER
  // The port's ready reaches the output register only as the last data select: the register
  // reloads from a shadow copy while the port stalls. Its enable is formed from the output state
  // and the input side alone, because the port's ready would reach a clock gate too late. The kept
  // nets hold the stalled case apart, so that synthesis leaves the ready as the select of the last
  // multiplexer instead of merging it with out_full.
  // The output register holds the complement of the port, because the library's flip-flops have
  // only an inverted output. The port is then driven from it without an inverter.
  // While the output is empty and nothing arrives, the register holds, so the data pins keep their
  // last value and the control bits stay at 0.
  logic [WIDTH-1:0] out_next;
  logic [WIDTH-1:0] out_inverted;  // complement of out_data
  logic [WIDTH-1:0] out_shadow;    // equal to out_data
  logic             out_load;
  (* keep *) logic [WIDTH-1:0] out_keep;
  (* keep *) logic [WIDTH-1:0] shadow_keep;

  assign out_load = out_full || out_fill;
  assign out_next[WIDTH-1:CONTROL_W] = skid_valid ? skid_data[WIDTH-1:CONTROL_W] : in_data[WIDTH-1:CONTROL_W];
  assign out_next[CONTROL_W-1:0] = !out_fill ? '0 : skid_valid ? skid_data[CONTROL_W-1:0] : in_data[CONTROL_W-1:0];
  assign out_keep = out_full ? out_shadow : out_next;
  assign shadow_keep = out_full ? out_data : out_next;
  assign out_data = ~out_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n || out_load) begin
      out_inverted[WIDTH-1:CONTROL_W] <= ~(out_ready ? out_next[WIDTH-1:CONTROL_W] : out_keep[WIDTH-1:CONTROL_W]);
      out_shadow[WIDTH-1:CONTROL_W] <= out_ready ? out_next[WIDTH-1:CONTROL_W] : shadow_keep[WIDTH-1:CONTROL_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_inverted[CONTROL_W-1:0] <= '1;
      out_shadow[CONTROL_W-1:0] <= '0;
    end else if (out_load) begin
      out_inverted[CONTROL_W-1:0] <= ~(out_ready ? out_next[CONTROL_W-1:0] : out_keep[CONTROL_W-1:0]);
      out_shadow[CONTROL_W-1:0] <= out_ready ? out_next[CONTROL_W-1:0] : shadow_keep[CONTROL_W-1:0];
    end
  end

  // SKID REGISTER
  // It loads whenever it is empty and a beat arrives, since the data is used only once skid_valid
  // is set.
  always_ff @(posedge clk) begin
    if (!skid_valid && in_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
