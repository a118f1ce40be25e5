// Torn merge of two overlapping full writes, which the reference model must refuse.
module ref_model_torn_tb;
  import cmt_tb_pkg::*;

  localparam logic [127:0] WORD_A = 128'hA0A1_A2A3_A4A5_A6A7_A8A9_AAAB_ACAD_AEAF;
  localparam logic [127:0] WORD_B = 128'hB0B1_B2B3_B4B5_B6B7_B8B9_BABB_BCBD_BEBF;

  function automatic request_t word0_request(bit write, bit [127:0] wdata);
    request_t request;
    request.write = write;
    request.kind = 0;
    request.index = 0;
    request.line = 0;
    request.word = 0;
    request.wdata = wdata;
    request.wbe = write ? 16'hFFFF : 16'h0000;
    request.check = CHECK_EXACT;
    request.not_before = 0;
    request.ticket = 0;
    return request;
  endfunction

  // Ports 0 and 1 write word 0 in overlapping flight, and port 2 reads the line after
  // both answers, so either write may be the one it sees.
  function automatic string read_after_writes(bit [27:0] context_line, bit [127:0] word0);
    line_op first;
    line_op second;
    line_op read;
    bit [511:0] data;
    string message;

    data = model.line_value(context_line);
    data[127:0] = word0;
    first = model.accept(0, context_line, word0_request(1, WORD_A), 10);
    second = model.accept(1, context_line, word0_request(1, WORD_B), 11);
    message = model.write_done(context_line, first, 20, 1);
    if (message == "") message = model.write_done(context_line, second, 21, 1);
    if (message != "") return message;

    read = model.accept(2, context_line, word0_request(0, 0), 25);
    return model.read_done(context_line, read, data, 30, 1);
  endfunction

  initial begin
    string message;
    test_name = "ref_model_torn";
    model = new();

    // both serial orders
    message = read_after_writes(28'h000_0040, WORD_B);
    if (message != "") fail({"A then B refused: ", message});
    message = read_after_writes(28'h000_0041, WORD_A);
    if (message != "") fail({"B then A refused: ", message});
    $display("both orders of the writes accepted");

    // bytes 0 to 7 from A, 8 to 15 from B
    message = read_after_writes(28'h000_0042, {WORD_B[127:64], WORD_A[63:0]});
    if (message == "") begin
      $display("torn read accepted");
      $finish;
    end
    fail(message);
  end

endmodule
