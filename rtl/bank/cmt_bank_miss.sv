// Miss entries: table fetch, line fetch and release of the waiting requests.
module cmt_bank_miss
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // Cycle 5 compare
  input  logic [19:0]             compare_key,
  input  logic [5:0]              compare_set,
  output logic                    compare_line,
  output logic [2:0]              compare_index,
  output logic [WAYS-1:0]         compare_pending,
  output logic                    compare_page,
  output logic [2:0]              compare_page_index,

  // Cycle 6 allocation
  output logic                    free_valid,
  output logic [2:0]              free_index,
  input  logic                    allocate,
  input  logic [19:0]             allocate_key,
  input  logic [5:0]              allocate_set,
  input  logic [1:0]              allocate_way,
  input  logic                    allocate_translated,
  input  logic [FRAME_W-1:0]      allocate_frame,
  input  logic                    allocate_issued,

  // Host read requests
  output logic                    issue_valid,
  output logic                    issue_table,
  output logic [LINE_ADDR_W-1:0]  issue_address,
  output logic [2:0]              issue_index,
  input  logic                    issue_grant,

  // Read data, registered at the bank input
  input  logic                    rdata_valid,
  input  logic [3:0]              rdata_tag,
  input  logic                    rdata_last,
  input  logic                    rdata_error,
  input  logic [63:0]             rdata_word,

  // Pipeline op for the next slot
  output logic                    op_valid,
  output logic                    op_fill,
  output logic                    op_install,
  output logic [19:0]             op_key,
  output logic [5:0]              op_set,
  output logic [1:0]              op_way,
  output logic [FRAME_W-1:0]      op_frame,

  // Release of an entry
  output logic                    release_valid,
  output logic [2:0]              release_index,
  output logic                    release_poison,
  output logic                    release_table_failed,  // the release ends a failed table fetch

  input  logic                    table_invalidate,
  output logic                    stale_any,
  output logic [MISS_ENTRIES-1:0] busy
);

  localparam int N = MISS_ENTRIES;

  typedef enum logic [1:0] {
    TABLE_ISSUE = 2'd0,
    TABLE_OUT   = 2'd1,
    LINE_ISSUE  = 2'd2,
    LINE_OUT    = 2'd3
  } state_t;

  logic [N-1:0]         valid_q;
  state_t               state_q [N];
  logic [19:0]          key_q [N];
  logic [5:0]           set_q [N];
  logic [1:0]           way_q [N];
  logic [FRAME_W-1:0]   frame_q [N];
  logic [N-1:0]         stale_q;
  logic [N-1:0]         beat_error_q;

  logic                 failed_q;
  logic [2:0]           failed_index_q;

  logic [N-1:0]         key_hit;
  logic [N-1:0]         line_hit;
  logic [N-1:0]         page_hit;
  logic [2:0]           rdata_index;
  logic                 rdata_miss;
  logic                 table_beat;
  logic                 line_first;
  logic                 line_last;
  logic                 table_present;
  logic [N-1:0]         waiting;
  logic [N-1:0]         first;

  // CYCLE 5 COMPARE
  // A miss to another line of a page whose translation is being fetched waits for
  // that fetch, so a failed fetch answers every request that needs it.
  always_comb begin
    compare_pending = '0;
    compare_index = '0;
    compare_page_index = '0;
    for (int j = 0; j < N; j++) begin
      key_hit[j] = valid_q[j] && key_q[j] == compare_key;
      line_hit[j] = key_hit[j] && set_q[j] == compare_set;
      page_hit[j] = key_hit[j] && (state_q[j] == TABLE_ISSUE || state_q[j] == TABLE_OUT);
      if (valid_q[j] && set_q[j] == compare_set) begin
        compare_pending[way_q[j]] = 1'b1;
      end
      if (line_hit[j]) begin
        compare_index = 3'(j);
      end
      if (page_hit[j]) begin
        compare_page_index = 3'(j);
      end
    end
    compare_line = |line_hit;
    compare_page = |page_hit;
  end

  // FREE ENTRY
  always_comb begin
    free_valid = !(&valid_q);
    free_index = '0;
    for (int j = N - 1; j >= 0; j--) begin
      if (!valid_q[j]) begin
        free_index = 3'(j);
      end
    end
  end

  // HOST READ REQUESTS
  // The lowest waiting entry goes first. A one-hot select keeps the address
  // multiplexer shallow.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      waiting[j] = valid_q[j] && (state_q[j] == TABLE_ISSUE || state_q[j] == LINE_ISSUE);
    end
    for (int j = 0; j < N; j++) begin
      first[j] = waiting[j];
      for (int i = 0; i < j; i++) begin
        if (waiting[i]) begin
          first[j] = 1'b0;
        end
      end
    end
    issue_valid = |waiting;
    issue_index = '0;
    issue_table = 1'b0;
    issue_address = '0;
    for (int j = 0; j < N; j++) begin
      if (first[j]) begin
        issue_index = issue_index | 3'(j);
        issue_table = issue_table | (state_q[j] == TABLE_ISSUE);
        if (state_q[j] == TABLE_ISSUE) begin
          issue_address = issue_address | LINE_ADDR_W'(key_q[j]);
        end else begin
          issue_address = issue_address | {frame_q[j], set_q[j]};
        end
      end
    end
  end

  // READ DATA
  assign rdata_index = rdata_tag[2:0];
  assign rdata_miss = rdata_valid && !rdata_tag[3] && valid_q[rdata_index];
  assign table_beat = rdata_miss && state_q[rdata_index] == TABLE_OUT;
  assign line_first = rdata_miss && state_q[rdata_index] == LINE_OUT && !rdata_last;
  assign line_last = rdata_miss && state_q[rdata_index] == LINE_OUT && rdata_last;
  assign table_present = rdata_word[0] && !rdata_error;

  // A table beat and the first beat of a line each take the next slot.
  assign op_valid = table_beat || line_first;
  assign op_fill = line_first;
  assign op_install = table_beat && table_present && !stale_q[rdata_index];
  assign op_key = key_q[rdata_index];
  assign op_set = set_q[rdata_index];
  assign op_way = way_q[rdata_index];
  assign op_frame = rdata_word[51:12];

  // RELEASE
  // A failed table fetch releases in the cycle of its install op, as a fill does.
  always_comb begin
    release_valid = 1'b0;
    release_index = rdata_index;
    release_poison = 1'b0;
    release_table_failed = 1'b0;
    if (line_last) begin
      release_valid = 1'b1;
      release_poison = beat_error_q[rdata_index] || rdata_error;
    end
    if (failed_q) begin
      release_valid = 1'b1;
      release_index = failed_index_q;
      release_poison = 1'b1;
      release_table_failed = 1'b1;
    end
  end

  always_comb begin
    stale_any = 1'b0;
    for (int j = 0; j < N; j++) begin
      if (valid_q[j] && stale_q[j] && state_q[j] == TABLE_OUT) begin
        stale_any = 1'b1;
      end
    end
  end
  assign busy = valid_q;

  // ENTRY STATE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= '0;
      stale_q <= '0;
      beat_error_q <= '0;
      failed_q <= 1'b0;
      failed_index_q <= '0;
      for (int j = 0; j < N; j++) begin
        state_q[j] <= TABLE_ISSUE;
      end
    end else begin
      failed_q <= table_beat && !table_present;
      failed_index_q <= rdata_index;

      if (release_valid) begin
        valid_q[release_index] <= 1'b0;
      end

      if (issue_grant) begin
        state_q[issue_index] <= issue_table ? TABLE_OUT : LINE_OUT;
      end

      // A fetch issued in the cycle of the command counts as in flight.
      if (issue_grant && issue_table && table_invalidate) begin
        stale_q[issue_index] <= 1'b1;
      end

      if (table_beat && table_present) begin
        state_q[rdata_index] <= LINE_ISSUE;
      end

      if (line_first) begin
        beat_error_q[rdata_index] <= rdata_error;
      end

      if (table_invalidate) begin
        for (int j = 0; j < N; j++) begin
          if (state_q[j] == TABLE_OUT) begin
            stale_q[j] <= 1'b1;
          end
        end
      end

      if (allocate) begin
        valid_q[free_index] <= 1'b1;
        stale_q[free_index] <= table_invalidate && allocate_issued && !allocate_translated;
        if (allocate_translated) begin
          state_q[free_index] <= allocate_issued ? LINE_OUT : LINE_ISSUE;
        end else begin
          state_q[free_index] <= allocate_issued ? TABLE_OUT : TABLE_ISSUE;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (allocate) begin
      key_q[free_index] <= allocate_key;
      set_q[free_index] <= allocate_set;
      way_q[free_index] <= allocate_way;
      frame_q[free_index] <= allocate_frame;
    end
    if (table_beat && table_present) begin
      frame_q[rdata_index] <= rdata_word[51:12];
    end
  end

endmodule
