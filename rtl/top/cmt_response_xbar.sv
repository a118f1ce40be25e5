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
  output logic [NUM_BANKS-1:0][RSP_FREE_W-1:0] bank_rsp_free,

  // REQUESTER RESPONSE CHANNELS
  output logic [NUM_PORTS-1:0]                 rsp_valid,
  output logic [NUM_PORTS-1:0][ID_W-1:0]       rsp_id,
  output logic [NUM_PORTS-1:0][BEAT_W-1:0]     rsp_data,
  output logic [NUM_PORTS-1:0]                 rsp_last,
  output logic [NUM_PORTS-1:0]                 rsp_poison
);

  // BANK BUFFERS
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]         offer_port;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0]         offer_line_port;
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
      .rsp_free(bank_rsp_free[b]),
      .port_free_next(port_free_next),
      .offer_port(offer_port[b]),
      .offer_line_port(offer_line_port[b]),
      .offer_single(offer_single[b]),
      .taken(taken[b]),
      .read_data(read_data[b]),
      .read_id(read_id[b]),
      .read_last(read_last[b]),
      .read_poison(read_poison[b])
    );
  end

  // CROWDED BANKS
  logic [NUM_BANKS-1:0]                        crowded;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_crowded
    assign crowded[b] = bank_rsp_free[b] < RSP_FREE_W'(BUFFER_LINES - 1);
  end

  // PORT CHOICE
  // Each bank offers at most one line per cycle, to one port, so a port picks among its offers
  // without meeting another port at the bank.
  logic [NUM_PORTS-1:0]                        port_locked;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_locked_bank;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_mask;    // banks at or above the pointer
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_offered;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_request;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_pick;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_line_offered;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]         port_line_pick;

  function automatic logic [NUM_BANKS-1:0] round_robin(input logic [NUM_BANKS-1:0] request,
                                                       input logic [NUM_BANKS-1:0] mask);
    logic [NUM_BANKS-1:0] masked;
    masked = request & mask;
    if (masked != '0) begin
      return masked & (~masked + NUM_BANKS'(1));
    end
    return request & (~request + NUM_BANKS'(1));
  endfunction

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_choice
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign port_offered[p][b] = offer_port[b][p];
      assign port_line_offered[p][b] = offer_line_port[b][p];
    end

    // Banks holding two or more lines go first, since a bank with a full buffer stops admitting
    // lines for every port.
    logic [NUM_BANKS-1:0] crowded_request;

    assign port_request[p] = port_locked[p] ? '0 : port_offered[p];
    assign crowded_request = port_request[p] & crowded;
    assign port_pick[p] = round_robin((crowded_request != '0) ? crowded_request : port_request[p], port_mask[p]);
    assign port_line_pick[p] = port_pick[p] & ~offer_single;

    // The buffers choose their next offers before the pick is known, so a port that is offered a
    // two-beat line counts as busy next cycle even if it picks a one-beat acknowledgment. That
    // costs the port a cycle only after such a pick.
    assign port_free_next[p] = port_locked[p] || (port_line_offered[p] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_mask[p] <= '1;
      end else if (port_pick[p] != '0) begin
        port_mask[p] <= ~((port_pick[p] << 1) - NUM_BANKS'(1));
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      taken = taken | port_pick[p];
    end
  end

  // MERGE AND PORT OUTPUT REGISTERS
  localparam int SLICE_W = 16;
  localparam int SLICES = BEAT_W / SLICE_W;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [NUM_BANKS-1:0] source;
    logic                 merge_valid;
    logic [BEAT_W-1:0]    merge_data;
    logic [ID_W-1:0]      merge_id;
    logic                 merge_last;
    logic                 merge_poison;
    logic                 offered;
    logic [SLICES-1:0][NUM_BANKS-1:0] slice_locked_bank;  // copies per data slice, for fanout

    // The locked bank registers are zero unless the port is locked, and a locked port picks
    // nothing, so the two selects simply merge.
    assign source = port_locked_bank[p] | port_pick[p];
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

      assign slice_source = slice_locked_bank[s] | port_pick[p];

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

    // The slice copies take no reset, like the buffers' read selects. A port picks only among its
    // offers, so the copies load only with an offer or while the port is locked.
    always_ff @(posedge clk) begin
      if (!rst_n || (port_offered[p] != '0) || port_locked[p]) begin
        slice_locked_bank <= {SLICES{port_line_pick[p]}};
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
        port_locked[p] <= (port_line_pick[p] != '0);
        port_locked_bank[p] <= port_line_pick[p];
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
