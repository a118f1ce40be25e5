// Shared sizes and register map of the context memory translator.
package cmt_pkg;

  // ADDRESSES
  localparam int CTX_ADDR_W = 34;   // context address
  localparam int HOST_ADDR_W = 52;  // host physical address
  localparam int PAGE_W = 22;       // context page number
  localparam int KEY_W = 20;        // page key inside a bank
  localparam int SET_W = 6;         // line within page
  localparam int FRAME_W = 40;      // host page frame
  localparam int LINE_ADDR_W = 46;  // host address bits 51:6

  // REQUESTERS
  localparam int NUM_PORTS = 4;
  localparam int ID_W = 6;
  localparam int RSP_CREDITS = 16;
  localparam int RSP_FREE_W = 3;    // free response buffer lines, as the bank sees them
  localparam int STATION_QUEUE = 2;
  localparam int BANK_QUEUE = 4;

  // BANK
  localparam int MISS_ENTRIES = 8;
  localparam int WB_ENTRIES = 2;
  localparam int LOCAL_TAG_W = 4;
  localparam int DMA_TAG_W = 7;
  localparam int BEAT_W = 256;
  localparam int WDATA_W = 128;

  // ARRAY WORDS
  localparam int TAG_DATA_W = 22;
  localparam int TAG_CODE_W = 28;
  localparam int DATA_WORD_W = 64;
  localparam int DATA_CODE_W = 72;
  localparam int TABLE_DATA_W = 57;
  localparam int TABLE_CODE_W = 64;
  localparam int ROW_CODE_W = 576;

  // CHECK BITS OF A HSIAO SECDED CODE
  function automatic int hsiao_check_bits(input int data_bits);
    if (data_bits <= 26) return 6;
    if (data_bits <= 57) return 7;
    return 8;
  endfunction

  // Poison code: the check bits XOR this mask, which decodes as a double error
  localparam logic [7:0] POISON_MASK = 8'h03;

  // HSIAO COLUMNS OF THE DATA BITS
  // Data bit i takes the unused column of the lowest odd weight (3, 5, then 7) whose rows are lightest
  // so far, the lowest value on a tie. This keeps the total weight minimal and the rows balanced.
  function automatic logic [63:0][7:0] hsiao_columns(input int data_bits);
    int check_bits;
    int weight;
    int row_weight [8];
    int best_sum;
    int sum;
    logic [7:0] best;
    logic [255:0] taken;
    logic [63:0][7:0] columns;

    check_bits = hsiao_check_bits(data_bits);
    columns = '0;
    taken = '0;
    for (int r = 0; r < 8; r++) begin
      row_weight[r] = 1;
    end

    for (int bit_index = 0; bit_index < data_bits; bit_index++) begin
      best_sum = -1;
      best = '0;
      for (int target = 3; target <= check_bits && best_sum < 0; target += 2) begin
        for (int c = 0; c < (1 << check_bits); c++) begin
          weight = 0;
          sum = 0;
          for (int r = 0; r < check_bits; r++) begin
            if (c[r]) begin
              weight++;
              sum += row_weight[r];
            end
          end
          if (weight == target && !taken[c] && (best_sum < 0 || sum < best_sum)) begin
            best_sum = sum;
            best = 8'(c);
          end
        end
      end

      taken[best] = 1'b1;
      columns[bit_index] = best;
      for (int r = 0; r < check_bits; r++) begin
        if (best[r]) begin
          row_weight[r]++;
        end
      end
    end
    return columns;
  endfunction

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_BASE0 = 8'h04;
  localparam logic [7:0] REG_STRIDE0 = 8'h08;
  localparam logic [7:0] REG_TABLE_BASE_LO = 8'h0C;
  localparam logic [7:0] REG_TABLE_BASE_HI = 8'h0D;
  localparam logic [7:0] REG_ERR_CORRECTED = 8'h10;
  localparam logic [7:0] REG_ERR_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] REG_ERR_DMA = 8'h12;
  localparam logic [7:0] REG_INJECT = 8'h14;
  localparam logic [7:0] REG_INJECT_BITS = 8'h15;
  localparam logic [31:0] ID_VALUE = 32'h434D_5401;

  // ARRAY SELECT FOR ERROR INJECTION
  localparam logic [1:0] ARRAY_TAG = 2'd0;
  localparam logic [1:0] ARRAY_DATA = 2'd1;
  localparam logic [1:0] ARRAY_TABLE = 2'd2;

endpackage
