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
  output logic                  rsp_allow,

  // OFFER TO THE PORTS
  input  logic [NUM_PORTS-1:0]  port_free_next,  // ports that can start a line next cycle
  output logic                  offer_valid,
  output logic [NUM_PORTS-1:0]  offer_port,
  output logic                  offer_single,
  input  logic                  taken,
  output logic [BEAT_W-1:0]     read_data,
  output logic [ID_W-1:0]       read_id,
  output logic                  read_last,
  output logic                  read_poison
);

  localparam int COUNT_W = $clog2(LINES + 1);
  localparam int MARGIN = 4;  // lines the bank may still send after it sees rsp_allow fall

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
  // has an early enable.
  logic                         arrival_valid;
  logic                         arrival_second;
  logic [LINES-1:0]             arrival_entry;
  logic [BEAT_W-1:0]            arrival_data;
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
    arrival_data <= in_data;
    arrival_poison <= in_poison;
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
  localparam int SLICE_W = 32;
  localparam int SLICES = BEAT_W / SLICE_W;

  logic [SLICES-1:0][LINES-1:0] slice_pick_first;
  logic [SLICES-1:0][LINES-1:0] slice_pick_second;
  logic [SLICES-1:0]            slice_pick_arrival;
  logic [SLICES-1:0]            slice_locked;

  assign read_entry = locked ? locked_entry : offer_entry;

  always_comb begin
    stored_poison = 1'b0;
    read_id = '0;
    for (int e = 0; e < LINES; e++) begin
      if (pick_first[e] && !locked) begin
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
      slice_data = slice_pick_arrival[s] ? arrival_data[s*SLICE_W +: SLICE_W] : '0;
      for (int e = 0; e < LINES; e++) begin
        if (slice_pick_first[s][e] && !slice_locked[s]) begin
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
  // arriving now is offered directly only when nothing else can go. The oldest line per port is
  // formed from registers for both outcomes of the take, which comes late from the ports and
  // only selects between them.
  logic [LINES-1:0]             kept;          // held entries if the offer is not taken
  logic [1:0][LINES-1:0]        kept_case;     // by the take
  logic [1:0][NUM_PORTS-1:0][LINES-1:0] candidate;
  logic [1:0][NUM_PORTS-1:0][LINES-1:0] oldest_case;
  logic [1:0][NUM_PORTS-1:0]    holds_case;
  logic [LINES-1:0]             available;
  logic [NUM_PORTS-1:0][LINES-1:0] oldest;
  logic [NUM_PORTS-1:0]         port_wanted;
  logic [NUM_PORTS-1:0]         port_grant;
  logic                         offer_held;
  logic                         offer_arrival;
  logic [LINES-1:0]             next_entry;
  logic [NUM_PORTS-1:0]         arrival_port;

  assign kept = valid & ~(locked ? locked_entry : '0);
  assign kept_case[0] = kept;
  assign kept_case[1] = kept & ~(offer_single ? offer_entry : '0);
  assign available = taken ? kept_case[1] : kept_case[0];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int e = 0; e < LINES; e++) begin
          candidate[c][p][e] = kept_case[c][e] && (entry_port[e] == 2'(p));
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int e = 0; e < LINES; e++) begin
          oldest_case[c][p][e] = candidate[c][p][e];
          for (int j = 0; j < LINES; j++) begin
            if (candidate[c][p][j] && older[j][e]) begin
              oldest_case[c][p][e] = 1'b0;
            end
          end
        end
        holds_case[c][p] = (candidate[c][p] != '0);
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      oldest[p] = taken ? oldest_case[1][p] : oldest_case[0][p];
      port_wanted[p] = port_free_next[p] && (taken ? holds_case[1][p] : holds_case[0][p]);
      arrival_port[p] = (in_port == 2'(p));
    end
  end

  cmt_rr_arbiter #(
    .N(NUM_PORTS)
  ) u_port_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(port_wanted),
    .advance(!lock_next),
    .grant(port_grant)
  );

  assign offer_held = (port_wanted != '0);
  assign offer_arrival = !offer_held && first_beat && ((port_free_next & arrival_port) != '0);

  always_comb begin
    next_entry = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_grant[p]) begin
        next_entry = next_entry | oldest[p];
      end
    end
  end

  // READ SELECT FOR THE NEXT CYCLE
  // A beat still in the arrival register is read from there. A held offer's first beat is always
  // stored, since its entry was written at least a cycle before, so only a direct offer of an
  // arriving line or a second beat on the bus now can take the arrival path. The first-beat select
  // takes the held choice unqualified and is masked by the lock register at the read, which keeps
  // the late take out of its input.
  logic [LINES-1:0]             pick_first_next;
  logic [LINES-1:0]             pick_second_next;
  logic                         pick_arrival_next;

  assign pick_arrival_next = lock_next ? (second_beat && ((open_entry & offer_entry) != '0))
                                       : (first_beat && !offer_held && (allocate != '0));
  assign pick_first_next = next_entry;
  assign pick_second_next = lock_next ? (offer_entry & ~(second_beat ? open_entry : '0)) : '0;

  // ENTRY STATE
  // The allow level counts the release of a second beat, which is known from the lock register,
  // but not the release of a one-beat acknowledgment, to keep the port choice out of its path.
  // A line arriving now takes exactly one entry, so the level is formed for both cases and the
  // late bus only selects it.
  logic [COUNT_W-1:0]           kept_count;
  logic                         allow_idle;
  logic                         allow_arrival;

  always_comb begin
    kept_count = '0;
    for (int e = 0; e < LINES; e++) begin
      kept_count = kept_count + COUNT_W'(kept[e]);
    end
  end

  assign allow_idle = (COUNT_W'(LINES) - kept_count) >= COUNT_W'(MARGIN);
  assign allow_arrival = (COUNT_W'(LINES) - kept_count) >= COUNT_W'(MARGIN + 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      open_valid <= 1'b0;
      open_entry <= '0;
      locked <= 1'b0;
      locked_entry <= '0;
      offer_valid <= 1'b0;
      offer_port <= '0;
      offer_entry <= '0;
      offer_single <= 1'b0;
      rsp_allow <= 1'b0;
      pick_first <= '0;
      pick_second <= '0;
      pick_arrival <= 1'b0;
      slice_pick_first <= '0;
      slice_pick_second <= '0;
      slice_pick_arrival <= '0;
      slice_locked <= '0;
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
      offer_valid <= !lock_next && (offer_held || offer_arrival);
      offer_port <= offer_held ? port_grant : arrival_port;
      offer_entry <= offer_held ? next_entry : allocate;
      offer_single <= offer_held ? ((next_entry & entry_single) != '0) : in_last;
      rsp_allow <= first_beat ? allow_arrival : allow_idle;
      pick_first <= pick_first_next;
      pick_second <= pick_second_next;
      pick_arrival <= pick_arrival_next;
      slice_pick_first <= {SLICES{pick_first_next}};
      slice_pick_second <= {SLICES{pick_second_next}};
      slice_pick_arrival <= {SLICES{pick_arrival_next}};
      slice_locked <= {SLICES{lock_next}};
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

endmodule
