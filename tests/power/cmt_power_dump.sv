module cmt_power_dump #(
  parameter int NUM_PORTS = 4
) (
  input logic clk,
  input logic start,    // the window may open
  input logic rsp_valid [NUM_PORTS],
  input logic rsp_last [NUM_PORTS]
);

  timeunit 1ns;
  timeprecision 1ps;

  string   dump_file;
  longint  start_cycle;
  longint  window_cycles;
  longint  cycle = 0;
  longint  lines = 0;
  realtime start_time;
  bit      dumping = 0;

  // LINES DELIVERED
  always @(posedge clk) begin
    longint ended;
    ended = 0;
    for (int p = 0; p < NUM_PORTS; p++) ended += longint'(rsp_valid[p] && rsp_last[p]);
    cycle <= cycle + 1;
    if (dumping) lines <= lines + ended;
  end

  // WINDOW
  // The run ends with the window, because the simulator's SAIF writer ignores
  // $dumpoff and counts every toggle up to the end of the run.
  initial begin
    if ($value$plusargs("power_dump=%s", dump_file)) begin
      if (!$value$plusargs("power_start_cycle=%d", start_cycle)) start_cycle = 0;
      if (!$value$plusargs("power_cycles=%d", window_cycles)) window_cycles = 1000;
      wait (cycle >= start_cycle && start);
      @(negedge clk);
      $dumpfile(dump_file);
      $dumpvars(0);
      start_time = $realtime;
      dumping = 1;
      $display("POWER DUMP %s from cycle %0d", dump_file, cycle);
      repeat (window_cycles) @(posedge clk);
      @(negedge clk);
      $display("POWER WINDOW start_ps=%0d end_ps=%0d cycles=%0d lines=%0d",
               longint'(start_time * 1000.0), longint'($realtime * 1000.0), window_cycles, lines);
      $dumpoff;
      $finish;
    end
  end

endmodule
