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
  // The entry and beat read this cycle come from registers, so the data select starts at the clock.
  logic                         locked;        // second beat of a line this cycle
  logic [LINES-1:0]             locked_entry;
  logic [LINES-1:0]             offer_entry;
  logic [LINES-1:0]             read_entry;
  logic                         bypass;
  logic [BEAT_W-1:0]            stored_data;
  logic                         stored_poison;

  assign read_entry = locked ? locked_entry : offer_entry;
  assign bypass = arrival_valid && ((arrival_entry & read_entry) != '0) && (arrival_second == locked);

  always_comb begin
    stored_data = '0;
    stored_poison = 1'b0;
    read_id = '0;
    for (int e = 0; e < LINES; e++) begin
      if (read_entry[e]) begin
        stored_data = stored_data | (locked ? entry_data1[e] : entry_data0[e]);
        stored_poison = stored_poison | (locked ? entry_poison1[e] : entry_poison0[e]);
        read_id = read_id | entry_id[e];
      end
    end
  end

  assign read_data = bypass ? arrival_data : stored_data;
  assign read_poison = bypass ? arrival_poison : stored_poison;
  assign read_last = locked || offer_single;

  // RELEASE
  logic [LINES-1:0]             release_entry;
  logic                         lock_next;

  assign release_entry = (locked ? locked_entry : '0) | ((taken && offer_single) ? offer_entry : '0);
  assign lock_next = taken && !offer_single;

  // NEXT OFFER
  // Lines still held after this cycle are offered first, the oldest for the chosen port; a line
  // arriving now is offered directly only when nothing else can go.
  logic [LINES-1:0]             available;
  logic [NUM_PORTS-1:0][LINES-1:0] candidate;
  logic [NUM_PORTS-1:0][LINES-1:0] oldest;
  logic [NUM_PORTS-1:0]         port_wanted;
  logic [NUM_PORTS-1:0]         port_grant;
  logic                         offer_held;
  logic                         offer_arrival;
  logic [LINES-1:0]             next_entry;
  logic [NUM_PORTS-1:0]         arrival_port;

  assign available = valid & ~release_entry;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int e = 0; e < LINES; e++) begin
        candidate[p][e] = available[e] && (entry_port[e] == 2'(p));
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int e = 0; e < LINES; e++) begin
        oldest[p][e] = candidate[p][e];
        for (int j = 0; j < LINES; j++) begin
          if (candidate[p][j] && older[j][e]) begin
            oldest[p][e] = 1'b0;
          end
        end
      end
      port_wanted[p] = port_free_next[p] && (candidate[p] != '0);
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

  // ENTRY STATE
  // The allow level counts the release of a second beat, which is known from the lock register,
  // but not the release of a one-beat acknowledgment, to keep the port choice out of its path.
  logic [LINES-1:0]             held_next;
  logic [COUNT_W-1:0]           held_count;

  assign held_next = (valid & ~(locked ? locked_entry : '0)) | allocate;

  always_comb begin
    held_count = '0;
    for (int e = 0; e < LINES; e++) begin
      held_count = held_count + COUNT_W'(held_next[e]);
    end
  end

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
      rsp_allow <= (COUNT_W'(LINES) - held_count) >= COUNT_W'(MARGIN);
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
