// Write-back buffers: victim translation and the two beats of each dirty line.
module cmt_bank_writeback
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  // Cycle 6 compare and allocation
  input  logic [19:0]            compare_key,
  input  logic [5:0]             compare_set,
  output logic                   compare_line,
  output logic                   free_valid,
  output logic                   free_index,
  input  logic                   allocate,
  input  logic [19:0]            allocate_key,
  input  logic [5:0]             allocate_set,

  // Cycle 8 victim data
  input  logic                   load,
  input  logic                   load_index,
  input  logic [ROW_DATA_W-1:0]  load_data,
  input  logic                   load_poison,

  // Victim translation lookup
  output logic                   lookup_valid,
  output logic                   lookup_index,
  output logic [19:0]            lookup_key,
  input  logic                   lookup_take,
  input  logic                   result_valid,
  input  logic                   result_index,
  input  logic                   result_hit,
  input  logic [FRAME_W-1:0]     result_frame,

  // Table fetch of the victim translation
  output logic                   issue_valid,
  output logic                   issue_index,
  output logic [19:0]            issue_key,
  input  logic                   issue_grant,

  // Read data, registered at the bank input
  input  logic                   rdata_valid,
  input  logic [3:0]             rdata_tag,
  input  logic                   rdata_error,
  input  logic [63:0]            rdata_word,
  output logic                   op_valid,
  output logic                   op_install,
  output logic [19:0]            op_key,
  output logic [FRAME_W-1:0]     op_frame,

  // Write-back beats
  input  logic                   wb_allow,
  input  logic                   wb_done,
  output logic                   wb_valid,
  output logic [LINE_ADDR_W-1:0] wb_addr,
  output logic [BEAT_W-1:0]      wb_data,
  output logic                   wb_last,
  output logic                   wb_poison,

  input  logic                   table_invalidate,
  input  logic                   flush_start,
  input  logic                   flush_allocate,
  output logic                   flush_pending,
  output logic                   stale_any,
  output logic                   release_event,
  output logic                   dropped,
  output logic                   busy
);

  localparam int N = WB_ENTRIES;

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    LOOKUP   = 3'd1,
    LOOKING  = 3'd2,
    FETCH    = 3'd3,
    FETCHING = 3'd4,
    READY    = 3'd5,
    SENT     = 3'd6
  } state_t;

  state_t                state_q [N];
  logic [N-1:0]          loaded_q;
  logic [N-1:0]          poison_q;
  logic [N-1:0]          flush_q;
  logic [N-1:0]          stale_q;
  logic [19:0]           key_q [N];
  logic [5:0]            set_q [N];
  logic [FRAME_W-1:0]    frame_q [N];
  logic [ROW_DATA_W-1:0] data_q [N];

  logic                  sending_q;
  logic                  send_index_q;
  logic                  oldest_q;

  logic [N-1:0]          valid;
  logic [N-1:0]          startable;
  logic                  start;
  logic                  start_index;
  logic                  done_index;
  logic                  table_beat;
  logic                  rdata_index;
  logic                  table_present;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      valid[j] = state_q[j] != IDLE;
    end
  end

  // CYCLE 6 COMPARE
  always_comb begin
    compare_line = 1'b0;
    for (int j = 0; j < N; j++) begin
      if (valid[j] && key_q[j] == compare_key && set_q[j] == compare_set) begin
        compare_line = 1'b1;
      end
    end
  end

  assign free_valid = !(&valid);
  assign free_index = valid[0];

  // VICTIM TRANSLATION
  assign lookup_valid = state_q[0] == LOOKUP || state_q[1] == LOOKUP;
  assign lookup_index = state_q[0] != LOOKUP;
  assign lookup_key = key_q[lookup_index];

  assign issue_valid = state_q[0] == FETCH || state_q[1] == FETCH;
  assign issue_index = state_q[0] != FETCH;
  assign issue_key = key_q[issue_index];

  assign rdata_index = rdata_tag[0];
  assign table_beat = rdata_valid && rdata_tag[3] && state_q[rdata_index] == FETCHING;
  assign table_present = rdata_word[0] && !rdata_error;
  assign op_valid = table_beat;
  assign op_install = table_beat && table_present && !stale_q[rdata_index];
  assign op_key = key_q[rdata_index];
  assign op_frame = rdata_word[51:12];

  // BEATS
  always_comb begin
    for (int j = 0; j < N; j++) begin
      startable[j] = state_q[j] == READY && loaded_q[j];
    end
    start = !sending_q && wb_allow && |startable;
    start_index = !startable[0];
  end

  // wb_done answers the oldest line sent.
  assign done_index = (state_q[0] == SENT && state_q[1] == SENT) ? oldest_q : state_q[1] == SENT;

  assign release_event = (wb_done && state_q[done_index] == SENT) || (table_beat && !table_present);
  assign dropped = table_beat && !table_present;
  assign flush_pending = |(flush_q & valid);
  assign busy = |valid || sending_q;

  always_comb begin
    stale_any = 1'b0;
    for (int j = 0; j < N; j++) begin
      if (stale_q[j] && state_q[j] == FETCHING) begin
        stale_any = 1'b1;
      end
    end
  end

  // BUFFER STATE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      loaded_q <= '0;
      poison_q <= '0;
      flush_q <= '0;
      stale_q <= '0;
      sending_q <= 1'b0;
      send_index_q <= 1'b0;
      oldest_q <= 1'b0;
      for (int j = 0; j < N; j++) begin
        state_q[j] <= IDLE;
      end
    end else begin
      if (flush_start) begin
        flush_q <= valid;
      end

      if (table_invalidate) begin
        for (int j = 0; j < N; j++) begin
          if (state_q[j] == FETCHING || (issue_grant && issue_index == 1'(j))) begin
            stale_q[j] <= 1'b1;
          end
        end
      end

      if (lookup_take) begin
        state_q[lookup_index] <= LOOKING;
      end

      if (result_valid) begin
        state_q[result_index] <= result_hit ? READY : FETCH;
      end

      if (issue_grant) begin
        state_q[issue_index] <= FETCHING;
      end

      if (table_beat) begin
        state_q[rdata_index] <= table_present ? READY : IDLE;
      end

      if (load) begin
        loaded_q[load_index] <= 1'b1;
        poison_q[load_index] <= load_poison;
      end

      sending_q <= start;
      if (start) begin
        send_index_q <= start_index;
        state_q[start_index] <= SENT;
        // The other buffer counts as older only if it stays sent past this cycle.
        if (state_q[!start_index] != SENT || (wb_done && done_index == !start_index)) begin
          oldest_q <= start_index;
        end
      end

      if (wb_done && state_q[done_index] == SENT) begin
        state_q[done_index] <= IDLE;
        if (state_q[!done_index] == SENT) begin
          oldest_q <= !done_index;
        end
      end

      if (allocate) begin
        state_q[free_index] <= LOOKUP;
        loaded_q[free_index] <= 1'b0;
        flush_q[free_index] <= flush_allocate;
        stale_q[free_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (allocate) begin
      key_q[free_index] <= allocate_key;
      set_q[free_index] <= allocate_set;
    end
    if (result_valid && result_hit) begin
      frame_q[result_index] <= result_frame;
    end
    if (table_beat && table_present) begin
      frame_q[rdata_index] <= rdata_word[51:12];
    end
    if (load) begin
      data_q[load_index] <= load_data;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
      wb_poison <= 1'b0;
    end else begin
      wb_valid <= start || sending_q;
      wb_last <= sending_q;
      if (start) begin
        wb_poison <= poison_q[start_index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      wb_addr <= {frame_q[start_index], set_q[start_index]};
      wb_data <= data_q[start_index][255:0];
    end else if (sending_q) begin
      wb_data <= data_q[send_index_q][511:256];
    end
  end

endmodule
