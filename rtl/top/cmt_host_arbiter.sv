// Host arbiter at the north end of the spine.
module cmt_host_arbiter
  import cmt_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int LANE_DEPTH = 6,
  parameter int WB_W = 3 + LINE_ADDR_W + BEAT_W + 2,
  parameter int WB_FIFO_BEATS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [HOST_ADDR_W-13:0]               table_base,  // bits 51:12

  // READ REQUEST LANES
  input  logic [NUM_BANKS-1:0]                  bank_rd_valid,
  input  logic [NUM_BANKS-1:0]                  bank_rd_table,
  input  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0] bank_rd_addr,
  input  logic [NUM_BANKS-1:0][LOCAL_TAG_W-1:0] bank_rd_tag,
  output logic [NUM_BANKS-1:0]                  bank_rd_allow,

  // WRITE-BACK CHAINS
  input  logic [1:0]                            chain_valid,
  input  logic [1:0][WB_W-1:0]                  chain_beat,
  output logic [NUM_BANKS/2-1:0][1:0]            wb_credit_return,  // one copy per row
  output logic [NUM_BANKS-1:0]                  bank_wb_done,

  // READ DATA BROADCAST
  output logic                                  rdata_valid,
  output logic [DMA_TAG_W-1:0]                  rdata_tag,
  output logic [BEAT_W-1:0]                     rdata_data,
  output logic                                  rdata_last,
  output logic                                  rdata_error,

  // DMA PORT
  output logic                                  dma_rd_valid,
  input  logic                                  dma_rd_ready,
  output logic [HOST_ADDR_W-1:0]                dma_rd_addr,
  output logic                                  dma_rd_len,
  output logic [DMA_TAG_W-1:0]                  dma_rd_tag,
  input  logic                                  dma_rdata_valid,
  output logic                                  dma_rdata_ready,
  input  logic [BEAT_W-1:0]                     dma_rdata,
  input  logic [DMA_TAG_W-1:0]                  dma_rdata_tag,
  input  logic                                  dma_rdata_last,
  input  logic                                  dma_rdata_error,
  output logic                                  dma_wr_valid,
  input  logic                                  dma_wr_ready,
  output logic [HOST_ADDR_W-1:0]                dma_wr_addr,
  output logic [BEAT_W-1:0]                     dma_wr_data,
  output logic                                  dma_wr_last,
  output logic                                  dma_wr_poison
);

  localparam int LANE_W = 1 + LINE_ADDR_W + LOCAL_TAG_W;
  localparam int MARGIN = 4;  // lane entries the bank may still send after it sees rd_allow fall
  localparam int RD_W = HOST_ADDR_W + 1 + DMA_TAG_W;
  localparam int WR_W = 3 + HOST_ADDR_W + BEAT_W + 2;
  localparam int SPLIT_W = PAGE_W - 9;  // page bits above the entry index

  // READ REQUEST LANES
  // Each lane shifts toward entry 0, which is the head, so the arbiter's select starts at a
  // register rather than behind a read pointer. The fill level is kept as a thermometer code.
  logic [NUM_BANKS-1:0]                  lane_valid;
  logic [NUM_BANKS-1:0]                  lane_valid_next;
  logic [NUM_BANKS-1:0][LANE_W-1:0]      lane_head;
  logic [NUM_BANKS-1:0]                  lane_pop;
  logic [NUM_BANKS-1:0]                  lane_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_lane
    logic                     push;
    logic [LANE_W-1:0]        push_data;
    logic [LANE_DEPTH-1:0]    filled;       // entry e holds a request
    logic [LANE_DEPTH-1:0]    kept;         // filled after the pop
    logic [LANE_DEPTH-1:0]    filled_next;
    logic [LANE_DEPTH-1:0]    slot;         // first free entry after the pop
    logic [LANE_DEPTH-1:0]    shift;
    logic [LANE_W-1:0]        entry [LANE_DEPTH];
    logic [LANE_W-1:0]        above [LANE_DEPTH];

    assign push = bank_rd_valid[b];
    assign push_data = {bank_rd_table[b], bank_rd_addr[b], bank_rd_tag[b]};
    assign lane_head[b] = entry[0];
    assign lane_valid[b] = filled[0];

    // FILL LEVEL
    // The bank's valid arrives from across the spine, so it only selects between two levels
    // formed from the registered fill and the local pop.
    assign kept = lane_pop[b] ? (filled >> 1) : filled;
    assign slot = ~kept & {kept[LANE_DEPTH-2:0], 1'b1};
    assign filled_next = push ? {kept[LANE_DEPTH-2:0], 1'b1} : kept;
    assign lane_valid_next[b] = filled_next[0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        filled <= '0;
        bank_rd_allow[b] <= 1'b0;
      end else begin
        filled <= filled_next;
        bank_rd_allow[b] <= !filled_next[LANE_DEPTH - MARGIN];
      end
    end

    // OVERFLOW
    // The bank sends a request only against rd_allow, whose margin covers the requests on their
    // way, so a push into a full lane is a fault.
`ifndef SYNTHESIS
    // The check starts after the first reset, since two-state simulation starts every register
    // at random.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && rst_n && push && kept[LANE_DEPTH-1]) begin
        $error("read request lane %0d overflow: a request arrived with every entry held", b);
      end
    end
`endif

    // ENTRIES
    always_comb begin
      for (int e = 0; e < LANE_DEPTH - 1; e++) begin
        above[e] = entry[e + 1];
        shift[e] = lane_pop[b] && filled[e + 1];
      end
      above[LANE_DEPTH-1] = entry[LANE_DEPTH-1];
      shift[LANE_DEPTH-1] = 1'b0;
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < LANE_DEPTH; e++) begin
        if (push && slot[e]) begin
          entry[e] <= push_data;
        end else if (shift[e]) begin
          entry[e] <= above[e];
        end
      end
    end
  end

  // READ ARBITER
  // Table fetches take one extra cycle through the table stage to form the entry address.
  localparam int HEAD_SLICE_W = 8;
  localparam int HEAD_SLICES = (LANE_W + HEAD_SLICE_W - 1) / HEAD_SLICE_W;

  logic                     rd_space;
  logic                     arbiter_enable;
  logic [LANE_W-1:0]        chosen;
  logic [2:0]               chosen_bank;
  logic                     chosen_table;
  logic [LINE_ADDR_W-1:0]   chosen_addr;
  logic [LOCAL_TAG_W-1:0]   chosen_tag;
  logic [PAGE_W-1:0]        chosen_page;
  logic                     table_valid;
  logic [SPLIT_W-1:0]       table_low;       // low part of the table frame
  logic                     table_carry;     // carry of the low part into the upper
  logic [8:0]               table_entry;     // entry of the page in its table frame
  logic [DMA_TAG_W-1:0]     table_tag;
  logic                     rd_in_valid;
  logic [RD_W-1:0]          rd_in_data;

  assign arbiter_enable = rd_space && !table_valid;
  assign lane_pop = arbiter_enable ? lane_grant : '0;

  // The round-robin grant is formed a cycle ahead from the lanes' next state and registered, so
  // that the head select starts at the clock. The pointer that a used grant leaves is registered
  // with it, and each slice of the head select has its own copy of the grant.
  logic [NUM_BANKS-1:0]                     lane_mask;       // lanes at or above the pointer
  logic [NUM_BANKS-1:0]                     lane_mask_next;
  logic [NUM_BANKS-1:0]                     mask_after;      // lane_mask once lane_grant is used
  logic                                     grant_any;
  logic [NUM_BANKS-1:0]                     masked_next;
  logic [NUM_BANKS-1:0]                     grant_next;
  logic [HEAD_SLICES-1:0][NUM_BANKS-1:0]    slice_grant;

  assign lane_mask_next = (arbiter_enable && grant_any) ? mask_after : lane_mask;
  assign masked_next = lane_valid_next & lane_mask_next;
  assign grant_next = (masked_next != '0) ? (masked_next & (~masked_next + NUM_BANKS'(1)))
                                          : (lane_valid_next & (~lane_valid_next + NUM_BANKS'(1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_mask <= '1;
      lane_grant <= '0;
      mask_after <= '1;
      grant_any <= 1'b0;
      slice_grant <= '0;
    end else begin
      lane_mask <= lane_mask_next;
      lane_grant <= grant_next;
      mask_after <= ~((grant_next << 1) - NUM_BANKS'(1));
      grant_any <= (grant_next != '0);
      slice_grant <= {HEAD_SLICES{grant_next}};
    end
  end

  for (genvar s = 0; s < HEAD_SLICES; s++) begin : g_head_slice
    localparam int LOW = s * HEAD_SLICE_W;
    localparam int WIDTH = (LANE_W - LOW < HEAD_SLICE_W) ? (LANE_W - LOW) : HEAD_SLICE_W;

    always_comb begin
      chosen[LOW +: WIDTH] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (slice_grant[s][b]) begin
          chosen[LOW +: WIDTH] = chosen[LOW +: WIDTH] | lane_head[b][LOW +: WIDTH];
        end
      end
    end
  end

  always_comb begin
    chosen_bank = 3'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (lane_grant[b]) begin
        chosen_bank = chosen_bank | 3'(b);
      end
    end
  end

  assign chosen_table = chosen[LANE_W-1];
  assign chosen_addr = chosen[LANE_W-2 -: LINE_ADDR_W];
  assign chosen_tag = chosen[LOCAL_TAG_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (table_valid) begin
      table_valid <= !rd_space;
    end else begin
      table_valid <= (lane_pop != '0) && chosen_table;
    end
  end

  // TABLE STAGE
  // The entry address is formed as the page leaves its lane. The static table base crosses the
  // die through two copy registers, so that the wire ends in registers rather than in the add.
  // Only the low part of the frame is added here. Its carry picks the upper part a cycle later,
  // from the base or a copy of it plus one.
  logic [FRAME_W-1:0]          base_far;
  logic [FRAME_W-1:0]          base_near;
  logic [FRAME_W-SPLIT_W-1:0]  base_high_carry;
  logic [SPLIT_W:0]            frame_low;
  logic [FRAME_W-1:0]          table_frame;

  // The near copies load only while they differ from the far one, and throughout reset, since
  // they have no reset of their own.
  always_ff @(posedge clk) begin
    base_far <= table_base;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (base_far != base_near)) begin
      base_near <= base_far;
      base_high_carry <= base_far[FRAME_W-1:SPLIT_W] + (FRAME_W-SPLIT_W)'(1);
    end
  end

  assign chosen_page = PAGE_W'(chosen_addr[KEY_W-1:0] * PAGE_W'(NUM_BANKS)) + PAGE_W'(chosen_bank);
  assign frame_low = (SPLIT_W+1)'(base_near[SPLIT_W-1:0]) + (SPLIT_W+1)'(chosen_page[PAGE_W-1:9]);

  always_ff @(posedge clk) begin
    if (!table_valid && (lane_pop != '0) && chosen_table) begin
      table_low <= frame_low[SPLIT_W-1:0];
      table_carry <= frame_low[SPLIT_W];
      table_entry <= chosen_page[8:0];
      table_tag <= {chosen_bank, chosen_tag};
    end
  end

  assign table_frame[SPLIT_W-1:0] = table_low;
  assign table_frame[FRAME_W-1:SPLIT_W] = table_carry ? base_high_carry : base_near[FRAME_W-1:SPLIT_W];

  // DMA READ REQUEST REGISTERS
  always_comb begin
    if (table_valid) begin
      rd_in_valid = rd_space;
      rd_in_data = {table_frame, table_entry, 3'b000, table_tag, 1'b0};
    end else begin
      rd_in_valid = (lane_pop != '0) && !chosen_table;
      rd_in_data = {chosen_addr, 6'b000000, chosen_bank, chosen_tag, 1'b1};
    end
  end

  cmt_skid #(
    .WIDTH(RD_W),
    .CONTROL_W(1)
  ) u_read_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rd_in_valid),
    .in_data(rd_in_data),
    .in_ready(rd_space),
    .out_valid(dma_rd_valid),
    .out_data({dma_rd_addr, dma_rd_tag, dma_rd_len}),
    .out_ready(dma_rd_ready),
    .out_full()
  );

  // READ DATA ENTRY
  // Read data is never held back, so the engine sees ready whenever the core is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_rdata_ready <= 1'b0;
      rdata_valid <= 1'b0;
      rdata_error <= 1'b0;
    end else begin
      dma_rdata_ready <= 1'b1;
      rdata_valid <= dma_rdata_valid && dma_rdata_ready;
      rdata_error <= dma_rdata_valid && dma_rdata_ready && dma_rdata_error;
    end
  end

  // The pins are captured only while a read is outstanding, and rdata_valid qualifies them. The
  // enable is a register, because dma_rdata_valid would reach the clock gate too late once the
  // clock tree is built. Every accepted read request ends with exactly one last beat, and the
  // count never exceeds the number of DMA tags.
  logic [DMA_TAG_W:0] reads_outstanding;
  logic [DMA_TAG_W:0] reads_outstanding_next;
  logic               reads_pending;
  logic               read_issued;
  logic               read_finished;

  assign read_issued = dma_rd_valid && dma_rd_ready;
  assign read_finished = dma_rdata_valid && dma_rdata_ready && dma_rdata_last;

  // Both neighbours of the count and their zero flags are formed from the register alone, so the
  // port inputs only select among them at the last gates.
  logic [DMA_TAG_W:0] reads_plus;
  logic [DMA_TAG_W:0] reads_minus;
  logic               reads_pending_next;

  assign reads_plus = reads_outstanding + (DMA_TAG_W+1)'(1);
  assign reads_minus = reads_outstanding - (DMA_TAG_W+1)'(1);

  always_comb begin
    case ({read_issued, read_finished})
      2'b10: begin
        reads_outstanding_next = reads_plus;
        reads_pending_next = (reads_plus != '0);
      end
      2'b01: begin
        reads_outstanding_next = reads_minus;
        reads_pending_next = (reads_minus != '0);
      end
      default: begin
        reads_outstanding_next = reads_outstanding;
        reads_pending_next = (reads_outstanding != '0);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
      reads_pending <= 1'b0;
    end else begin
      reads_outstanding <= reads_outstanding_next;
      reads_pending <= reads_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || reads_pending) begin
      rdata_tag <= dma_rdata_tag;
      rdata_data <= dma_rdata;
      rdata_last <= dma_rdata_last;
    end
  end

  // WRITE-BACK COLUMN BUFFERS
  localparam int COLUMN_COUNT_W = $clog2(WB_FIFO_BEATS + 1);

  logic [1:0]                       column_valid;
  logic [1:0]                       column_valid_next;
  logic [1:0][WB_W-1:0]             column_head;
  logic [1:0]                       column_pop;
  logic [1:0]                       column_select;
  logic                             wr_space;
  logic                             wr_take;
  logic                             wr_locked;
  logic [1:0]                       wr_locked_column;
  logic [WB_W-1:0]                  wr_beat;
  logic [2:0]                       wr_bank;
  logic [2:0]                       dma_wr_bank;
  logic                             wr_full;

  for (genvar c = 0; c < 2; c++) begin : g_column
    logic [COLUMN_COUNT_W-1:0] count_next;

    cmt_fifo #(
      .WIDTH(WB_W),
      .DEPTH(WB_FIFO_BEATS)
    ) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .push(chain_valid[c]),
      .push_data(chain_beat[c]),
      .pop(column_pop[c]),
      .head_valid(column_valid[c]),
      .head_data(column_head[c]),
      .count_next(count_next)
    );

    assign column_valid_next[c] = (count_next != '0);
  end

  // WRITE-BACK ARBITER
  // The two beats of a line leave back to back from one column. The column select is formed a
  // cycle ahead from the buffers' next state and registered, with a copy for each data slice.
  localparam int BEAT_SLICE_W = 32;
  localparam int BEAT_SLICES = (WB_W + BEAT_SLICE_W - 1) / BEAT_SLICE_W;

  logic [1:0]                       column_mask;       // columns at or above the pointer
  logic [1:0]                       column_mask_next;
  logic [1:0]                       column_masked_next;
  logic [1:0]                       column_grant_next;
  logic [1:0]                       column_select_next;
  logic                             wr_locked_next;
  logic [1:0]                       wr_locked_column_next;
  logic [BEAT_SLICES-1:0][1:0]      slice_select;

  assign wr_take = wr_space && (column_select != 2'b00);
  assign column_pop = wr_take ? column_select : 2'b00;

  assign wr_locked_next = wr_take ? !wr_beat[1] : wr_locked;
  assign wr_locked_column_next = wr_take ? column_select : wr_locked_column;
  assign column_mask_next = (wr_take && !wr_locked) ? ~((column_select << 1) - 2'd1) : column_mask;
  assign column_masked_next = column_valid_next & column_mask_next;
  assign column_grant_next = (column_masked_next != 2'b00) ? (column_masked_next & (~column_masked_next + 2'd1))
                                                           : (column_valid_next & (~column_valid_next + 2'd1));
  assign column_select_next = wr_locked_next ? (wr_locked_column_next & column_valid_next) : column_grant_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_locked <= 1'b0;
      wr_locked_column <= 2'b00;
      wb_credit_return <= '0;
      column_mask <= '1;
      column_select <= 2'b00;
      slice_select <= '0;
    end else begin
      wr_locked <= wr_locked_next;
      wr_locked_column <= wr_locked_column_next;
      wb_credit_return <= {(NUM_BANKS/2){column_pop}};
      column_mask <= column_mask_next;
      column_select <= column_select_next;
      slice_select <= {BEAT_SLICES{column_select_next}};
    end
  end

  for (genvar s = 0; s < BEAT_SLICES; s++) begin : g_write_slice
    localparam int LOW = s * BEAT_SLICE_W;
    localparam int WIDTH = (WB_W - LOW < BEAT_SLICE_W) ? (WB_W - LOW) : BEAT_SLICE_W;

    assign wr_beat[LOW +: WIDTH] = slice_select[s][1] ? column_head[1][LOW +: WIDTH] : column_head[0][LOW +: WIDTH];
  end

  assign wr_bank = wr_beat[WB_W-1 -: 3];

  // DMA WRITE REGISTERS
  cmt_skid #(
    .WIDTH(WR_W),
    .CONTROL_W(2)
  ) u_write_skid (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(wr_take),
    .in_data({wr_bank, wr_beat[WB_W-4 -: LINE_ADDR_W], 6'b000000, wr_beat[BEAT_W+1:0]}),
    .in_ready(wr_space),
    .out_valid(dma_wr_valid),
    .out_data({dma_wr_bank, dma_wr_addr, dma_wr_data, dma_wr_last, dma_wr_poison}),
    .out_ready(dma_wr_ready),
    .out_full(wr_full)
  );

  // WRITE-BACK DONE
  // The bank of a last beat is decoded from the output register, so the port's ready meets only
  // the final gate.
  logic [NUM_BANKS-1:0]     wr_last_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wr_last_bank[b] = wr_full && dma_wr_last && (dma_wr_bank == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wb_done <= '0;
    end else begin
      bank_wb_done <= dma_wr_ready ? wr_last_bank : '0;
    end
  end

endmodule
