bind cmt_tb cmt_power_dump u_power_dump (
  .clk(clk_core),
  .start(1'b1),
  .rsp_valid(rsp_valid),
  .rsp_last(rsp_last)
);
