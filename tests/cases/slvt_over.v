module lane (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n1;
  wire n2;

  DFFHQNx1_ASAP7_75t_SL \q_reg[0]  (.CLK(clk), .D(n1), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_SL \q_reg[1]  (.CLK(clk), .D(n2), .QN(q[1]));
  INVx1_ASAP7_75t_R u_inv (.A(d[0]), .Y(n1));
  assign n2 = d[1];
endmodule

module slvt_over (clk, d, q, rd);
  input clk;
  input [3:0] d;
  output [3:0] q;
  output [27:0] rd;
  wire [3:0] x;

  lane u_lane_0 (.clk(clk), .d(x[1:0]), .q(q[1:0]));
  lane u_lane_1 (.clk(clk), .d(x[3:2]), .q(q[3:2]));
  BUFx2_ASAP7_75t_R u_buf_0 (.A(d[0]), .Y(x[0]));
  BUFx2_ASAP7_75t_R u_buf_1 (.A(d[1]), .Y(x[1]));
  BUFx2_ASAP7_75t_R u_buf_2 (.A(d[2]), .Y(x[2]));
  BUFx2_ASAP7_75t_L u_buf_3 (.A(d[3]), .Y(x[3]));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  fakeram7_64x28 u_tag (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'd0), .wd_in(28'd0), .rd_out(rd));
endmodule
