// Self-checking test of the Hsiao SECDED codecs at every data width in use.
module hsiao_tb;
  import cmt_pkg::*;

  localparam int RANDOM_WORDS = 8;  // per width, single-bit errors on each
  localparam int DOUBLE_WORDS = 2;  // per width, every pair of bits on each
  localparam int SHOW_LIMIT = 10;

  for (genvar g = 0; g < 3; g++) begin : g_code
    localparam int K = (g == 0) ? TAG_DATA_W : (g == 1) ? TABLE_DATA_W : DATA_WORD_W;
    localparam int R = hsiao_check_bits(K);
    localparam int N = K + R;

    logic [K-1:0] data;
    logic [R-1:0] check;
    logic [N-1:0] flip;
    logic [N-1:0] stored;
    logic [R-1:0] syndrome;
    logic [K-1:0] corrected;
    logic single;
    logic double;
    int passed;
    int failed;
    bit done;

    // DEVICES UNDER TEST
    cmt_hsiao_encode #(
      .K(K)
    ) u_encode (
      .data(data),
      .check(check)
    );

    assign stored = {check, data} ^ flip;

    cmt_hsiao_syndrome #(
      .K(K)
    ) u_syndrome (
      .data(stored[K-1:0]),
      .check(stored[N-1:K]),
      .syndrome(syndrome)
    );

    cmt_hsiao_correct #(
      .K(K)
    ) u_correct (
      .data(stored[K-1:0]),
      .syndrome(syndrome),
      .corrected(corrected),
      .single(single),
      .double(double)
    );

    // Applies one error pattern and compares the decoder outputs with the expected class.
    task automatic apply(input logic [K-1:0] word, input logic [N-1:0] pattern, input string kind);
      logic want_single;
      logic want_double;
      logic ok;

      data = word;
      flip = pattern;
      #1;
      want_single = kind == "single";
      want_double = kind == "double";
      ok = single == want_single && double == want_double;
      if (kind != "double") begin
        ok = ok && corrected == word;
      end
      if (kind == "clean") begin
        ok = ok && syndrome == '0;
      end
      if (ok) begin
        passed++;
      end else begin
        failed++;
        if (failed <= SHOW_LIMIT) begin
          $display("FAIL K=%0d %s data=%h flip=%h syndrome=%h corrected=%h single=%b double=%b",
                   K, kind, word, pattern, syndrome, corrected, single, double);
        end
      end
    endtask

    initial begin
      logic [K-1:0] words [RANDOM_WORDS + 2];
      logic [N-1:0] one;

      passed = 0;
      failed = 0;
      done = 1'b0;
      one = N'(1);
      words[0] = '0;
      words[1] = '1;
      for (int w = 2; w < RANDOM_WORDS + 2; w++) begin
        words[w] = K'({$urandom(), $urandom()});
      end

      // SHAPE OF THE CHECK MATRIX
      // Columns must have odd weight of at least 3, never fall in weight, and leave the rows within
      // one of each other (the check bit counts once in its own row).
      begin
        logic [63:0][7:0] columns;
        int row_weight [R];
        int weight;
        int previous;
        int lightest;
        int heaviest;
        logic ok;

        columns = hsiao_columns(K);
        ok = 1'b1;
        previous = 0;
        foreach (row_weight[r]) begin
          row_weight[r] = 1;
        end
        for (int i = 0; i < K; i++) begin
          weight = 0;
          for (int r = 0; r < R; r++) begin
            if (columns[i][r]) begin
              weight++;
              row_weight[r]++;
            end
          end
          ok = ok && weight % 2 == 1 && weight >= 3 && weight >= previous && (columns[i] >> R) == '0;
          previous = weight;
        end
        lightest = row_weight[0];
        heaviest = row_weight[0];
        foreach (row_weight[r]) begin
          lightest = row_weight[r] < lightest ? row_weight[r] : lightest;
          heaviest = row_weight[r] > heaviest ? row_weight[r] : heaviest;
        end
        ok = ok && heaviest - lightest <= 1;
        if (ok) begin
          passed++;
        end else begin
          failed++;
          $display("FAIL K=%0d matrix shape, row weights %0d to %0d", K, lightest, heaviest);
        end
      end

      // CLEAN WORDS
      foreach (words[w]) begin
        apply(words[w], '0, "clean");
      end

      // EVERY SINGLE-BIT ERROR
      foreach (words[w]) begin
        for (int p = 0; p < N; p++) begin
          apply(words[w], one << p, "single");
        end
      end

      // EVERY DOUBLE-BIT ERROR ON A FEW WORDS
      for (int w = 0; w < DOUBLE_WORDS; w++) begin
        for (int p = 0; p < N; p++) begin
          for (int q = p + 1; q < N; q++) begin
            apply(words[w + 2], (one << p) | (one << q), "double");
          end
        end
      end

      // POISON CODE
      foreach (words[w]) begin
        apply(words[w], N'(POISON_MASK[R-1:0]) << K, "double");
      end

      $display("K=%0d R=%0d: %0d passed, %0d failed", K, R, passed, failed);
      done = 1'b1;
    end
  end

  initial begin
    int passed;
    int failed;

    wait (g_code[0].done && g_code[1].done && g_code[2].done);
    passed = g_code[0].passed + g_code[1].passed + g_code[2].passed;
    failed = g_code[0].failed + g_code[1].failed + g_code[2].failed;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
