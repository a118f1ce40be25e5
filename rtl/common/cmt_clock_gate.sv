// Integrated clock gate built from the library cell.
module cmt_clock_gate #(
  parameter int DRIVE = 4  // cell drive strength 2, 3, 4 or 5; larger values take 5
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (DRIVE <= 2) begin : g_x2
    ICGx2_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gclk)
    );
  end else if (DRIVE == 3) begin : g_x3
    ICGx3_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gclk)
    );
  end else if (DRIVE == 4) begin : g_x4
    ICGx4_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gclk)
    );
  end else begin : g_x5
    ICGx5_ASAP7_75t_R u_icg (
      .CLK(clk),
      .ENA(enable),
      .SE(test_enable),
      .GCLK(gclk)
    );
  end

endmodule
