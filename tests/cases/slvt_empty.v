module slvt_empty (a, y);
  input a;
  output y;

  assign y = a;
endmodule
