// Response crossbar from the bank buffers to the requester ports.
module cmt_response_xbar
  import cmt_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BUFFER_LINES = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // BANK RESPONSE BUSES
  input  logic [NUM_BANKS-1:0]                 bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][1:0]            bank_rsp_port,
  input  logic [NUM_BANKS-1:0][ID_W-1:0]       bank_rsp_id,
  input  logic [NUM_BANKS-1:0][BEAT_W-1:0]     bank_rsp_data,
  input  logic [NUM_BANKS-1:0]                 bank_rsp_last,
  input  logic [NUM_BANKS-1:0]                 bank_rsp_poison,
  output logic [NUM_BANKS-1:0]                 bank_rsp_allow,

  // REQUESTER RESPONSE CHANNELS
  output logic [NUM_PORTS-1:0]                 rsp_valid,
  output logic [NUM_PORTS-1:0][ID_W-1:0]       rsp_id,
  output logic [NUM_PORTS-1:0][BEAT_W-1:0]     rsp_data,
  output logic [NUM_PORTS-1:0]                 rsp_last,
  output logic [NUM_PORTS-1:0]                 rsp_poison
);

  // BANK BUFFERS
  logic [NUM_BANKS-1:0]                        offer_valid;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]         offer_port;
  logic [NUM_BANKS-1:0]                        offer_single;
  logic [NUM_BANKS-1:0]                        taken;
  logic [NUM_BANKS-1:0][BEAT_W-1:0]            read_data;
  logic [NUM_BANKS-1:0][ID_W-1:0]              read_id;
  logic [NUM_BANKS-1:0]                        read_last;
  logic [NUM_BANKS-1:0]                        read_poison;
  logic [NUM_PORTS-1:0]                        port_free_next;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_buffer
    cmt_response_buffer #(
      .LINES(BUFFER_LINES)
    ) u_buffer (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(bank_rsp_valid[b]),
      .in_port(bank_rsp_port[b]),
      .in_id(bank_rsp_id[b]),
      .in_data(bank_rsp_data[b]),
      .in_last(bank_rsp_last[b]),
      .in_poison(bank_rsp_poison[b]),
      .rsp_allow(bank_rsp_allow[b]),
      .port_free_next(port_free_next),
      .offer_valid(offer_valid[b]),
      .offer_port(offer_port[b]),
      .offer_single(offer_single[b]),
      .taken(taken[b]),
      .read_data(read_data[b]),
      .read_id(read_id[b]),
      .read_last(read_last[b]),
      .read_poison(read_poison[b])
    );
  end

  // PORT CHOICE
  // Each bank offers at most one line per cycle, to one port, so a port picks among its offers
  // without meeting another port at the bank.
  logic [NUM_PORTS-1:0]                        port_locked;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_locked_bank;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_request;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_pick;
  logic [NUM_PORTS-1:0]                        port_starts_line;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_choice
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign port_request[p][b] = !port_locked[p] && offer_valid[b] && offer_port[b][p];
    end

    cmt_rr_arbiter #(
      .N(NUM_BANKS)
    ) u_port_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(port_request[p]),
      .advance(1'b1),
      .grant(port_pick[p])
    );

    assign port_starts_line[p] = ((port_pick[p] & ~offer_single) != '0);
    assign port_free_next[p] = !port_starts_line[p];
  end

  always_comb begin
    taken = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      taken = taken | port_pick[p];
    end
  end

  // MERGE AND PORT OUTPUT REGISTERS
  localparam int SLICE_W = 32;
  localparam int SLICES = BEAT_W / SLICE_W;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [NUM_BANKS-1:0] source;
    logic                 merge_valid;
    logic [BEAT_W-1:0]    merge_data;
    logic [ID_W-1:0]      merge_id;
    logic                 merge_last;
    logic                 merge_poison;
    logic                 offered;
    logic [SLICES-1:0]    slice_locked;       // copies of the lock per data slice, for fanout
    logic [SLICES-1:0][NUM_BANKS-1:0] slice_locked_bank;

    assign source = port_locked[p] ? port_locked_bank[p] : port_pick[p];
    assign merge_valid = (source != '0);
    assign offered = port_locked[p] || (port_request[p] != '0);

    always_comb begin
      merge_id = '0;
      merge_last = 1'b0;
      merge_poison = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (source[b]) begin
          merge_id = merge_id | read_id[b];
          merge_last = merge_last | read_last[b];
          merge_poison = merge_poison | read_poison[b];
        end
      end
    end

    // Data merge per slice, each with its own source select
    for (genvar s = 0; s < SLICES; s++) begin : g_merge_slice
      logic [NUM_BANKS-1:0] slice_source;
      logic [SLICE_W-1:0]   slice_data;

      assign slice_source = slice_locked[s] ? slice_locked_bank[s] : port_pick[p];

      always_comb begin
        slice_data = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (slice_source[b]) begin
            slice_data = slice_data | read_data[b][s*SLICE_W +: SLICE_W];
          end
        end
      end

      assign merge_data[s*SLICE_W +: SLICE_W] = slice_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_locked <= '0;
        slice_locked_bank <= '0;
      end else begin
        slice_locked <= {SLICES{port_starts_line[p]}};
        slice_locked_bank <= {SLICES{port_pick[p]}};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_locked[p] <= 1'b0;
        port_locked_bank[p] <= '0;
        rsp_valid[p] <= 1'b0;
        rsp_id[p] <= '0;
        rsp_last[p] <= 1'b0;
        rsp_poison[p] <= 1'b0;
      end else begin
        port_locked[p] <= port_starts_line[p];
        port_locked_bank[p] <= port_pick[p];
        rsp_valid[p] <= merge_valid;
        if (merge_valid) begin
          rsp_id[p] <= merge_id;
          rsp_last[p] <= merge_last;
          rsp_poison[p] <= merge_poison;
        end
      end
    end

    // The data register enable is taken from the offers rather than the pick, to keep it early.
    always_ff @(posedge clk) begin
      if (offered) begin
        rsp_data[p] <= merge_data;
      end
    end
  end

endmodule
