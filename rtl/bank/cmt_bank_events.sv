// Error event counts of each cycle, registered for the spine.
module cmt_bank_events (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [3:0] corrected,
  input  logic [3:0] uncorrectable,
  output logic [3:0] err_corrected,
  output logic [3:0] err_uncorrectable,
  output logic       pending
);

  // A cycle holds at most 14 corrected and 15 uncorrectable events (eight data
  // words, four tag ways, two table ways and a dropped write-back), so the count of
  // every cycle goes out whole and none is held back.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      err_corrected <= '0;
      err_uncorrectable <= '0;
    end else begin
      err_corrected <= corrected;
      err_uncorrectable <= uncorrectable;
    end
  end

  assign pending = err_corrected != '0 || err_uncorrectable != '0;

endmodule
