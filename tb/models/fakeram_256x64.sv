// Simulation model of the fakeram_256x64 single-port memory macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Read data is valid only in the cycle after a read. Every other cycle drives random
  // data rather than X, so that a two-state simulator also sees a use of stale data.
  // The power runs define CMT_SRAM_HOLD, so that an idle macro adds no switching
  // of its own to the nets it drives.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) mem[addr_in] <= wd_in;
    if (ce_in && !we_in) rd_out <= mem[addr_in];
`ifndef CMT_SRAM_HOLD
    else rd_out <= {$urandom(), $urandom()};
`endif
  end

endmodule
