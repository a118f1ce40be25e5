// Error event counters that turn per-cycle counts into one pulse per event.
module cmt_bank_events (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [3:0] corrected,
  input  logic [3:0] uncorrectable,
  output logic       err_corrected,
  output logic       err_uncorrectable,
  output logic       pending
);

  logic [5:0] corrected_q;
  logic [5:0] uncorrectable_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      corrected_q <= '0;
      uncorrectable_q <= '0;
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      err_corrected <= corrected_q != '0;
      err_uncorrectable <= uncorrectable_q != '0;
      corrected_q <= drain(corrected_q, corrected);
      uncorrectable_q <= drain(uncorrectable_q, uncorrectable);
    end
  end

  assign pending = corrected_q != '0 || uncorrectable_q != '0;

  // Saturating count of events still to pulse
  function automatic logic [5:0] drain(input logic [5:0] count, input logic [3:0] add);
    logic [6:0] sum;
    sum = 7'(count) + 7'(add) - 7'(count != '0);
    return sum[6] ? 6'h3f : sum[5:0];
  endfunction

endmodule
