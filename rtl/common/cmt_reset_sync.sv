// Reset synchronizer with asynchronous assertion and two-stage synchronous release.
module cmt_reset_sync #(
  parameter int HOLD_EDGES = 0  // further edges of reset after the second stage
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic rst_n_gated;

  // Scan mode holds the stages out of reset so that the tester controls every flop.
  assign rst_n_gated = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge rst_n_gated) begin
    if (!rst_n_gated) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // RELEASE HOLD
  if (HOLD_EDGES == 0) begin : g_direct
    assign rst_n_out = stage2 | scan_mode;
  end else begin : g_hold
    logic [HOLD_EDGES-1:0] hold;

    always_ff @(posedge clk or negedge rst_n_gated) begin
      if (!rst_n_gated) begin
        hold <= '0;
      end else begin
        hold <= (hold << 1) | HOLD_EDGES'(stage2);
      end
    end

    assign rst_n_out = hold[HOLD_EDGES-1] | scan_mode;
  end

endmodule
