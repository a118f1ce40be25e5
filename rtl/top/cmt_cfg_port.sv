// Register port handshake on the clk_cfg side.
module cmt_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        scan_mode,

  // REGISTER PORT
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // CORE SIDE
  output logic        pending,
  output logic        held_write,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_done,   // from the core clock domain
  input  logic [31:0] core_rdata   // stable while core_done is high
);

  logic rst_n;
  logic ack_q;
  logic done_seen;
  logic start;
  logic complete;

  cmt_reset_sync u_reset_sync (
    .clk(clk_cfg),
    .rst_n_in(rst_cfg_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n)
  );

  cmt_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(clk_cfg),
    .d(core_done),
    .q(done_seen)
  );

  // HANDSHAKE
  // A new access waits until the core has dropped its done flag from the previous one.
  assign start = cfg_req && !pending && !ack_q && !done_seen;
  assign complete = pending && done_seen;

  always_ff @(posedge clk_cfg) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ack_q <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (complete) begin
        pending <= 1'b0;
      end
      if (complete) begin
        ack_q <= 1'b1;
        cfg_rdata <= core_rdata;
      end else if (!cfg_req) begin
        ack_q <= 1'b0;
      end
    end
  end

  // The synchronized reset asserts at once, and the registers take it only at the
  // next edge, so the acknowledgment is gated with it.
  assign cfg_ack = ack_q && rst_n;

  // HELD ACCESS
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

endmodule
