// Clock enable and clock gate of one bank, with the delivery of its register commands.
module cmt_bank_clock #(
  parameter int WINDOW = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic gating_enable,   // CONTROL[0]

  // ACTIVITY
  input  logic queued,          // a station queue entry waits for this bank
  input  logic rdata_event,     // read data delivered to the bank
  input  logic wb_done_event,
  input  logic station_holds,
  input  logic bank_busy,
  input  logic bank_ready,
  output logic ready,

  // COMMANDS
  input  logic flush_request,
  input  logic table_inval_request,
  input  logic inject_arm,
  output logic cmd_flush,
  output logic cmd_table_inval,
  output logic inj_arm,

  output logic gclk
);

  localparam int WINDOW_W = $clog2(WINDOW + 1);

  logic                enable;
  logic [WINDOW_W-1:0] window;
  logic [1:0]          age;         // cycles the enable has been on, saturating at 3
  logic                busy_seen;
  logic                gating_seen;
  logic                flush_pending;
  logic                table_inval_pending;
  logic                deliver;
  logic                inject_waiting;
  logic                command_event;
  logic                activity;

  // BANK STATUS AND CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      busy_seen <= 1'b0;
      gating_seen <= 1'b1;
    end else begin
      ready <= bank_ready;
      busy_seen <= bank_busy;
      gating_seen <= gating_enable;
    end
  end

  // COMMAND DELIVERY
  // A command reaches the bank only after its clock has run for two cycles, so that a bank
  // that was gated has its input registers clocked when the pulse arrives.
  assign deliver = (age >= 2'd2);
  assign inject_waiting = inject_arm && !inj_arm;
  assign command_event = (deliver && (flush_pending || table_inval_pending)) || (deliver && inject_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      table_inval_pending <= 1'b0;
      cmd_flush <= 1'b0;
      cmd_table_inval <= 1'b0;
      inj_arm <= 1'b0;
    end else begin
      flush_pending <= flush_request || (flush_pending && !deliver);
      table_inval_pending <= table_inval_request || (table_inval_pending && !deliver);
      cmd_flush <= flush_pending && deliver;
      cmd_table_inval <= table_inval_pending && deliver;
      inj_arm <= inject_arm && (inj_arm || deliver);
    end
  end

  // ENABLE
  assign activity = queued || rdata_event || wb_done_event || command_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= WINDOW_W'(WINDOW);
      enable <= 1'b1;
      age <= 2'd0;
    end else begin
      if (activity) begin
        window <= WINDOW_W'(WINDOW);
      end else if (window != '0) begin
        window <= window - WINDOW_W'(1);
      end
      enable <= !gating_seen || !ready || activity || (window != '0) || busy_seen || station_holds
                || flush_pending || table_inval_pending || inject_waiting;
      if (!enable) begin
        age <= 2'd0;
      end else if (age != 2'd3) begin
        age <= age + 2'd1;
      end
    end
  end

  // CLOCK GATE
  cmt_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_mode),
    .gclk(gclk)
  );

endmodule
