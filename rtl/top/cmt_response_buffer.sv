// Response line buffer of one bank at the south end of the spine.
module cmt_response_buffer
  import cmt_pkg::*;
#(
  parameter int LINES = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // BANK RESPONSE BUS
  input  logic                  in_valid,
  input  logic [1:0]            in_port,
  input  logic [ID_W-1:0]       in_id,
  input  logic [BEAT_W-1:0]     in_data,
  input  logic                  in_last,
  input  logic                  in_poison,
  output logic [RSP_FREE_W-1:0] rsp_free,

  // OFFER TO THE PORTS
  input  logic [NUM_PORTS-1:0]  port_free_next,  // ports that can start a line next cycle
  output logic [NUM_PORTS-1:0]  offer_port,      // one-hot, zero when there is no offer
  output logic [NUM_PORTS-1:0]  offer_line_port, // the same for a two-beat line
  output logic                  offer_single,
  input  logic                  taken,
  output logic [BEAT_W-1:0]     read_data,
  output logic [ID_W-1:0]       read_id,
  output logic                  read_last,
  output logic                  read_poison
);

  localparam int COUNT_W = $clog2(LINES + 1);

  // ENTRIES
  logic [LINES-1:0]             valid;
  logic [LINES-1:0][1:0]        entry_port;
  logic [LINES-1:0][ID_W-1:0]   entry_id;
  logic [LINES-1:0]             entry_single;
  logic [LINES-1:0]             entry_poison0;
  logic [LINES-1:0]             entry_poison1;
  logic [BEAT_W-1:0]            entry_data0 [LINES];
  logic [BEAT_W-1:0]            entry_data1 [LINES];
  logic [LINES-1:0][LINES-1:0]  older;  // older[i][j]: entry i arrived before entry j

  // WRITE SIDE
  logic                         open_valid;
  logic [LINES-1:0]             open_entry;
  logic                         first_beat;
  logic                         second_beat;
  logic [LINES-1:0]             free_entries;
  logic [LINES-1:0]             allocate;

  assign first_beat = in_valid && !(in_last && open_valid);
  assign second_beat = in_valid && in_last && open_valid;
  assign free_entries = ~valid;
  assign allocate = first_beat ? (free_entries & (~free_entries + LINES'(1))) : '0;

  // ARRIVAL REGISTER
  // The bus arrives late from the far rows, so it is registered before the entry write, which then
  // has an early enable. The read takes its own copy of the data, placed by the read mux rather
  // than among the entries.
  logic                         arrival_valid;
  logic                         arrival_second;
  logic [LINES-1:0]             arrival_entry;
  logic [BEAT_W-1:0]            arrival_data;
  logic [BEAT_W-1:0]            arrival_read_data;
  logic                         arrival_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_second <= second_beat;
    arrival_entry <= second_beat ? open_entry : allocate;
    arrival_poison <= in_poison;
  end

  // The data registers load only with a beat on the bus, and throughout reset. The bus valid
  // leaves a register in the bank, so it reaches the clock gate in time despite the spine.
  always_ff @(posedge clk) begin
    if (!rst_n || in_valid) begin
      arrival_data <= in_data;
      arrival_read_data <= in_data;
    end
  end

  // READ PORT
  // The data select is decoded a cycle ahead into one-hot registers per entry and beat, with the
  // arrival register as one more source, so the read is one AND-OR from registers alone.
  logic                         locked;        // second beat of a line this cycle
  logic [LINES-1:0]             locked_entry;
  logic [LINES-1:0]             offer_entry;
  logic [LINES-1:0]             read_entry;
  logic [LINES-1:0]             pick_first;
  logic [LINES-1:0]             pick_second;
  logic                         pick_arrival;
  logic                         stored_poison;

  // Copies of the read select for each slice of the data, for fanout. The single registers above
  // drive the control and the poison.
  localparam int SLICE_W = 16;
  localparam int SLICES = BEAT_W / SLICE_W;

  logic [SLICES-1:0][LINES-1:0] slice_pick_first;
  logic [SLICES-1:0][LINES-1:0] slice_pick_second;
  logic [SLICES-1:0]            slice_pick_arrival;

  // READ
  assign read_entry = locked ? locked_entry : offer_entry;

  always_comb begin
    stored_poison = 1'b0;
    read_id = '0;
    for (int e = 0; e < LINES; e++) begin
      if (pick_first[e]) begin
        stored_poison = stored_poison | entry_poison0[e];
      end
      if (pick_second[e]) begin
        stored_poison = stored_poison | entry_poison1[e];
      end
      if (read_entry[e]) begin
        read_id = read_id | entry_id[e];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_read_slice
    logic [SLICE_W-1:0] slice_data;

    always_comb begin
      slice_data = slice_pick_arrival[s] ? arrival_read_data[s*SLICE_W +: SLICE_W] : '0;
      for (int e = 0; e < LINES; e++) begin
        if (slice_pick_first[s][e]) begin
          slice_data = slice_data | entry_data0[e][s*SLICE_W +: SLICE_W];
        end
        if (slice_pick_second[s][e]) begin
          slice_data = slice_data | entry_data1[e][s*SLICE_W +: SLICE_W];
        end
      end
    end

    assign read_data[s*SLICE_W +: SLICE_W] = slice_data;
  end

  assign read_poison = stored_poison | (pick_arrival && arrival_poison);
  assign read_last = locked || offer_single;

  // LOCK
  logic                         lock_next;

  assign lock_next = taken && !offer_single;

  // NEXT OFFER
  // Lines still held after this cycle are offered first, the oldest for the chosen port; a line
  // arriving now is offered directly only when nothing else can go. The take comes late from the
  // ports, so the choice is formed for both outcomes of the take, and the take only selects between
  // them. A take that locks the bank for the second beat leaves no offer. The free ports come from
  // the other banks' offer registers, so the grant is written with the free bits at its last gates.
  logic [LINES-1:0]             kept;          // held entries if the offer is not taken
  logic [1:0][LINES-1:0]        kept_case;     // by the take
  logic [1:0][NUM_PORTS-1:0][LINES-1:0] oldest_case;
  logic [1:0][NUM_PORTS-1:0]    holds_case;
  logic [1:0][NUM_PORTS-1:0]    line_case;     // the oldest line for the port has two beats
  logic [1:0][NUM_PORTS-1:0]    grant_case;
  logic [1:0][LINES-1:0]        next_case;
  logic [1:0]                   held_case;
  logic [1:0]                   arrival_case;
  logic [1:0][NUM_PORTS-1:0]    line_port_case;
  logic [1:0]                   single_case;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] ahead;  // ahead[q][p]: port q comes before port p
  logic [LINES-1:0]             available;
  logic [NUM_PORTS-1:0]         arrival_port;
  logic                         arrival_wanted;
  logic [NUM_PORTS-1:0]         priority_mask; // ports at or above the round-robin pointer
  logic                         offer_case;    // outcome whose offer goes next

  assign kept = valid & ~(locked ? locked_entry : '0);
  assign kept_case[0] = kept;
  assign kept_case[1] = kept & ~offer_entry;
  assign offer_case = taken && offer_single;
  assign available = offer_case ? kept_case[1] : kept_case[0];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_arrival_port
    assign arrival_port[p] = (in_port == 2'(p));
  end

  assign arrival_wanted = first_beat && ((port_free_next & arrival_port) != '0);

  // Round-robin order from the pointer
  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (priority_mask[q] != priority_mask[p]) begin
          ahead[q][p] = priority_mask[q];
        end else begin
          ahead[q][p] = (q < p);
        end
      end
    end
  end

  // Oldest held line of each entry's own port, for both cases
  logic [LINES-1:0][LINES-1:0]  older_same_port;  // entry i is older than entry j and has its port
  logic [LINES-1:0][NUM_PORTS-1:0] entry_for;  // the line in entry i is for port p
  logic [1:0][LINES-1:0]        oldest_any;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        entry_for[i][p] = (entry_port[i] == 2'(p));
      end
      for (int j = 0; j < LINES; j++) begin
        older_same_port[i][j] = older[i][j] && (entry_port[i] == entry_port[j]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < LINES; e++) begin
        oldest_any[c][e] = kept_case[c][e];
        for (int j = 0; j < LINES; j++) begin
          if (kept_case[c][j] && older_same_port[j][e]) begin
            oldest_any[c][e] = 1'b0;
          end
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        holds_case[c][p] = 1'b0;
        line_case[c][p] = 1'b0;
        for (int e = 0; e < LINES; e++) begin
          oldest_case[c][p][e] = oldest_any[c][e] && entry_for[e][p];
          holds_case[c][p] = holds_case[c][p] | (kept_case[c][e] && entry_for[e][p]);
          line_case[c][p] = line_case[c][p] | (oldest_case[c][p][e] && !entry_single[e]);
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        grant_case[c][p] = port_free_next[p] && holds_case[c][p];
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != p && holds_case[c][q] && ahead[q][p] && port_free_next[q]) begin
            grant_case[c][p] = 1'b0;
          end
        end
      end
      for (int e = 0; e < LINES; e++) begin
        next_case[c][e] = oldest_any[c][e] && ((grant_case[c] & entry_for[e]) != '0);
      end
      held_case[c] = ((port_free_next & holds_case[c]) != '0);
      arrival_case[c] = !held_case[c] && arrival_wanted;
      line_port_case[c] = grant_case[c] & line_case[c];
      single_case[c] = ((grant_case[c] & ~line_case[c]) != '0);
    end
  end

  // READ SELECT FOR THE NEXT CYCLE
  // A beat still in the arrival register is read from there. A held offer's first beat is always
  // stored, since its entry was written at least a cycle before, so only a direct offer of an
  // arriving line or a second beat on the bus now can take the arrival path. The arrival select is
  // formed for both values of the bus's last flag, so that the late bus comes in at the last gate.
  logic                         open_offered;  // the line on the bus is the one on offer
  logic                         room;
  logic                         arrival_pick_one;
  logic                         arrival_pick_last;
  logic [LINES-1:0]             pick_first_next;
  logic [LINES-1:0]             pick_second_next;
  logic                         pick_arrival_next;

  assign open_offered = ((open_entry & offer_entry) != '0);
  assign room = (free_entries != '0);
  assign arrival_pick_one = !lock_next && !held_case[offer_case] && room;
  assign arrival_pick_last = lock_next ? (open_valid && open_offered)
                                       : (!open_valid && !held_case[offer_case] && room);
  assign pick_arrival_next = in_valid && (in_last ? arrival_pick_last : arrival_pick_one);
  assign pick_second_next = lock_next ? (offer_entry & ~(second_beat ? open_entry : '0)) : '0;
  assign pick_first_next = taken ? (offer_single ? next_case[1] : '0) : next_case[0];

  // ENTRY STATE
  // The free count takes the release of a second beat, which is known from the lock register,
  // but not the release of a one-beat acknowledgment, to keep the port choice out of its path.
  // A line arriving now takes exactly one entry, so the count is formed for both cases and the
  // late bus only selects it.
  logic [COUNT_W-1:0]           kept_count;
  logic [RSP_FREE_W-1:0]        free_idle;
  logic [RSP_FREE_W-1:0]        free_arrival;

  always_comb begin
    kept_count = '0;
    for (int e = 0; e < LINES; e++) begin
      kept_count = kept_count + COUNT_W'(kept[e]);
    end
  end

  assign free_idle = RSP_FREE_W'(LINES - kept_count);
  assign free_arrival = (kept_count == COUNT_W'(LINES)) ? '0 : RSP_FREE_W'(LINES - 1 - kept_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      open_valid <= 1'b0;
      open_entry <= '0;
      locked <= 1'b0;
      locked_entry <= '0;
      offer_port <= '0;
      offer_line_port <= '0;
      offer_entry <= '0;
      offer_single <= 1'b0;
      priority_mask <= '1;
      rsp_free <= '0;
      pick_first <= '0;
      pick_second <= '0;
      pick_arrival <= 1'b0;
    end else begin
      valid <= available | allocate;
      if (first_beat) begin
        open_valid <= !in_last;
        open_entry <= allocate;
      end else if (second_beat) begin
        open_valid <= 1'b0;
      end
      locked <= lock_next;
      locked_entry <= offer_entry;
      if (lock_next) begin
        offer_port <= '0;
        offer_line_port <= '0;
      end else if (held_case[offer_case]) begin
        offer_port <= grant_case[offer_case];
        offer_line_port <= line_port_case[offer_case];
      end else if (arrival_case[offer_case]) begin
        offer_port <= arrival_port;
        offer_line_port <= in_last ? '0 : arrival_port;
      end else begin
        offer_port <= '0;
        offer_line_port <= '0;
      end
      offer_entry <= held_case[offer_case] ? next_case[offer_case] : allocate;
      offer_single <= held_case[offer_case] ? single_case[offer_case] : in_last;
      if (!lock_next && held_case[offer_case]) begin
        priority_mask <= ~((grant_case[offer_case] << 1) - NUM_PORTS'(1));
      end
      rsp_free <= first_beat ? free_arrival : free_idle;
      pick_first <= pick_first_next;
      pick_second <= pick_second_next;
      pick_arrival <= pick_arrival_next;
    end
  end

  // The slice copies take no reset, to keep the reset tree small. They load zero in the first
  // cycle of reset, since every offer and the bus are idle then, and only gate data until then.
  // A select can be set only with a held entry, an offer or a beat on the bus, and the copies load
  // only then or while a select is still set, so they hold zero while the buffer is idle.
  logic slice_load;

  assign slice_load = !rst_n || (valid != '0) || (offer_port != '0) || in_valid
                      || (pick_first != '0) || (pick_second != '0) || pick_arrival;

  // The first-beat copies load every cycle, since their select is the crossbar's longest path
  // and a load enable would lengthen it.
  always_ff @(posedge clk) begin
    slice_pick_first <= {SLICES{pick_first_next}};
  end

  always_ff @(posedge clk) begin
    if (slice_load) begin
      slice_pick_second <= {SLICES{pick_second_next}};
      slice_pick_arrival <= {SLICES{pick_arrival_next}};
    end
  end

  // A new entry is younger than every entry already held.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      for (int j = 0; j < LINES; j++) begin
        if (allocate[j]) begin
          older[i][j] <= valid[i];
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < LINES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (allocate[e]) begin
        entry_port[e] <= in_port;
        entry_id[e] <= in_id;
        entry_single[e] <= in_last;
      end
      if (arrival_valid && !arrival_second && arrival_entry[e]) begin
        entry_poison0[e] <= arrival_poison;
        entry_data0[e] <= arrival_data;
      end
      if (arrival_valid && arrival_second && arrival_entry[e]) begin
        entry_poison1[e] <= arrival_poison;
        entry_data1[e] <= arrival_data;
      end
    end
  end

  // OVERFLOW
  // The bank admits a line only against the free count, so an arriving line always finds an entry.
`ifndef SYNTHESIS
  // The check starts after the first reset, since two-state simulation starts every register
  // at random.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && first_beat && free_entries == '0) begin
      $error("response buffer overflow: a line arrived with every entry held");
    end
  end
`endif

endmodule
