// Replay queue of requests waiting for a miss, a resource or an older request to the same line.
module cmt_bank_replay
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,

  // Cycle 5 compare
  input  logic [19:0]               compare_key,
  input  logic [5:0]                compare_set,
  input  logic                      compare_self,
  input  logic [2:0]                compare_index,
  output logic [REPLAY_ENTRIES-1:0] compare_match,
  output logic                      compare_follow,
  output logic [2:0]                compare_follow_miss,
  output logic                      compare_follow_page,

  // Cycle 6 outcome of a new request
  input  logic                      allocate,
  input  request_t                  allocate_request,
  input  write_data_t               allocate_data,
  input  wait_t                     allocate_kind,
  input  logic [2:0]                allocate_miss,
  input  logic                      allocate_follow,
  input  logic                      allocate_page,
  input  logic [REPLAY_ENTRIES-1:0] allocate_depend,

  // Cycle 6 outcome of a replayed request
  input  logic                      resolve,
  input  logic [2:0]                resolve_index,
  input  logic                      resolve_done,
  input  wait_t                     resolve_kind,
  input  logic [2:0]                resolve_miss,
  input  logic                      resolve_follow,
  input  logic                      resolve_page,
  input  logic [REPLAY_ENTRIES-1:0] resolve_depend,

  // Wake-up events
  input  logic [MISS_ENTRIES-1:0]   miss_busy,
  input  logic                      release_valid,
  input  logic [2:0]                release_index,
  input  logic                      release_poison,
  input  logic                      release_table_failed,
  input  logic                      resource_event,

  // Selection for the next lookup slot
  input  logic [2:0]                block_valid,
  input  logic [2:0][5:0]           block_set,
  input  logic                      lock_valid,
  input  logic [5:0]                lock_set,
  input  logic                      write_blocked,
  input  logic                      lookup_allowed,
  output logic                      pick_valid,
  output logic [2:0]                pick_index,
  output request_t                  pick_request,
  output write_data_t               pick_data,
  output logic                      pick_poison,
  input  logic                      take,

  output logic [3:0]                free_count,
  output logic                      data_free,
  output logic                      busy
);

  localparam int N = REPLAY_ENTRIES;
  localparam int D = REPLAY_WRITES;

  logic [N-1:0]        valid_q;
  logic [N-1:0]        flight_q;
  logic [N-1:0]        ready_q;
  logic [N-1:0]        poison_q;
  logic [N-1:0]        follow_q;
  logic [N-1:0]        page_q;      // waits for the entry's table fetch, not its line
  wait_t               kind_q [N];
  logic [2:0]          miss_q [N];
  logic [N-1:0][N-1:0] depend_q;
  request_t            request_q [N];
  logic [1:0]          slot_q [N];
  logic [D-1:0]        slot_used_q;
  write_data_t         data_q [D];
  logic [1:0]          free_slot;

  logic [N-1:0] fetch_wait;    // waits for a fetch still in flight
  logic [N-1:0] free_vector;
  logic [2:0]   free_index;
  logic [N-1:0] eligible;
  logic [N-1:0] leaving;
  logic [N-1:0] self_followers;
  logic [N-1:0] first;
  logic [1:0]   pick_slot;

  // CYCLE 5 COMPARE
  // A replayed request never joins behind the entries that already wait for it.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      self_followers[j] = compare_self && depend_q[j][compare_index];
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      compare_match[j] = valid_q[j]
        && request_q[j].set == compare_set
        && (kind_q[j] == WAIT_RESOURCE || request_q[j].key == compare_key)
        && !(compare_self && compare_index == 3'(j))
        && !self_followers[j];
    end
  end

  // A request that joins behind one waiting for a fetch also waits for that fetch,
  // so a failed fetch answers both poisoned. A request that waits only for the
  // table fetch of another line's miss takes poison from a failed table fetch
  // alone, not from that line's read, and so do the requests behind it. An entry
  // whose fetch has ended is followed for its poison only, since its miss entry
  // may already serve another line.
  always_comb begin
    for (int j = 0; j < N; j++) begin
      fetch_wait[j] = (kind_q[j] == WAIT_MISS && !ready_q[j]) || follow_q[j];
    end
  end

  always_comb begin
    compare_follow = 1'b0;
    compare_follow_miss = '0;
    compare_follow_page = 1'b0;
    for (int j = N - 1; j >= 0; j--) begin
      if (compare_match[j] && fetch_wait[j]) begin
        compare_follow = 1'b1;
        compare_follow_miss = miss_q[j];
        compare_follow_page = page_q[j];
      end
    end
  end

  // FREE ENTRY
  always_comb begin
    free_vector = ~valid_q;
    free_index = '0;
    for (int j = N - 1; j >= 0; j--) begin
      if (free_vector[j]) begin
        free_index = 3'(j);
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int j = 0; j < N; j++) begin
      free_count = free_count + 4'(free_vector[j]);
    end
  end

  assign busy = |valid_q;

  // WRITE DATA SLOTS
  // Only writes keep data, so a new write enters the lookup only while a slot is free.
  assign data_free = !(&slot_used_q);

  always_comb begin
    free_slot = '0;
    for (int d = D - 1; d >= 0; d--) begin
      if (!slot_used_q[d]) begin
        free_slot = 2'(d);
      end
    end
  end

  // SELECTION
  always_comb begin
    for (int j = 0; j < N; j++) begin
      eligible[j] = valid_q[j]
        && !flight_q[j]
        && ready_q[j]
        && depend_q[j] == '0
        && lookup_allowed
        && !(write_blocked && request_q[j].write)
        && !(lock_valid && lock_set == request_q[j].set);
      for (int b = 0; b < 3; b++) begin
        if (block_valid[b] && block_set[b] == request_q[j].set) begin
          eligible[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < N; j++) begin
      first[j] = eligible[j];
      for (int i = 0; i < j; i++) begin
        if (eligible[i]) begin
          first[j] = 1'b0;
        end
      end
    end
    pick_valid = |eligible;
    pick_index = '0;
    pick_request = '0;
    pick_poison = 1'b0;
    pick_slot = '0;
    for (int j = 0; j < N; j++) begin
      if (first[j]) begin
        pick_index = pick_index | 3'(j);
        pick_request = pick_request | request_q[j];
        pick_poison = pick_poison | poison_q[j];
        pick_slot = pick_slot | slot_q[j];
      end
    end
  end

  assign pick_data = data_q[pick_slot];

  // ENTRY STATE
  always_comb begin
    leaving = '0;
    if (resolve && resolve_done) begin
      leaving[resolve_index] = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= '0;
      slot_used_q <= '0;
      flight_q <= '0;
      ready_q <= '0;
      poison_q <= '0;
      follow_q <= '0;
      page_q <= '0;
      depend_q <= '0;
      for (int j = 0; j < N; j++) begin
        kind_q[j] <= WAIT_NONE;
        miss_q[j] <= '0;
      end
    end else begin
      // wake-up
      for (int j = 0; j < N; j++) begin
        if (kind_q[j] == WAIT_MISS && !ready_q[j] && release_valid && miss_q[j] == release_index) begin
          ready_q[j] <= 1'b1;
          poison_q[j] <= poison_q[j] | release_poisons(page_q[j]);
        end
        if (follow_q[j] && release_valid && miss_q[j] == release_index) begin
          follow_q[j] <= 1'b0;
          poison_q[j] <= poison_q[j] | release_poisons(page_q[j]);
        end
        if (kind_q[j] == WAIT_RESOURCE && resource_event) begin
          ready_q[j] <= 1'b1;
        end
        depend_q[j] <= depend_q[j] & ~leaving;
      end

      if (take) begin
        flight_q[pick_index] <= 1'b1;
      end

      // replayed request back from cycle 6
      if (resolve) begin
        flight_q[resolve_index] <= 1'b0;
        if (resolve_done) begin
          valid_q[resolve_index] <= 1'b0;
          poison_q[resolve_index] <= 1'b0;
          if (request_q[resolve_index].write) begin
            slot_used_q[slot_q[resolve_index]] <= 1'b0;
          end
        end else begin
          kind_q[resolve_index] <= resolve_kind;
          miss_q[resolve_index] <= resolve_miss;
          follow_q[resolve_index] <= follow_now(resolve_follow, resolve_miss);
          page_q[resolve_index] <= resolve_page;
          depend_q[resolve_index] <= resolve_depend & valid_q & ~leaving;
          ready_q[resolve_index] <= wake_now(resolve_kind, resolve_miss);
          poison_q[resolve_index] <= poison_now(resolve_kind == WAIT_MISS || resolve_follow, resolve_page, resolve_miss)
            || inherits_poison(resolve_depend);
        end
      end

      // new request from cycle 6
      if (allocate) begin
        valid_q[free_index] <= 1'b1;
        flight_q[free_index] <= 1'b0;
        kind_q[free_index] <= allocate_kind;
        miss_q[free_index] <= allocate_miss;
        follow_q[free_index] <= follow_now(allocate_follow, allocate_miss);
        page_q[free_index] <= allocate_page;
        depend_q[free_index] <= allocate_depend & valid_q & ~leaving;
        ready_q[free_index] <= wake_now(allocate_kind, allocate_miss);
        poison_q[free_index] <= poison_now(allocate_kind == WAIT_MISS || allocate_follow, allocate_page, allocate_miss)
          || inherits_poison(allocate_depend);
        if (allocate_request.write) begin
          slot_used_q[free_slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (allocate) begin
      request_q[free_index] <= allocate_request;
      slot_q[free_index] <= free_slot;
    end
    if (allocate && allocate_request.write) begin
      data_q[free_slot] <= allocate_data;
    end
  end

  // A wait whose event has already happened, or happens now, is ready at once.
  function automatic logic wake_now(input wait_t kind, input logic [2:0] miss);
    logic result;
    result = 1'b1;
    if (kind == WAIT_MISS) begin
      result = !miss_busy[miss] || (release_valid && release_index == miss);
    end
    if (kind == WAIT_RESOURCE) begin
      result = resource_event;
    end
    return result;
  endfunction

  function automatic logic poison_now(input logic waits_for_fetch, input logic page, input logic [2:0] miss);
    return waits_for_fetch && release_valid && release_index == miss && release_poisons(page);
  endfunction

  // A request queued behind one of its line that a failed fetch has already poisoned
  // takes that poison, as it would have had it joined before the fetch ended. Only
  // entries waiting for a way match another line, by set, so they pass on no poison.
  function automatic logic inherits_poison(input logic [N-1:0] depend);
    logic result;
    result = 1'b0;
    for (int j = 0; j < N; j++) begin
      if (depend[j] && valid_q[j] && poison_q[j] && !fetch_wait[j] && kind_q[j] != WAIT_RESOURCE) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic release_poisons(input logic page);
    return page ? release_table_failed : release_poison;
  endfunction

  // A fetch that has already ended is not followed.
  function automatic logic follow_now(input logic follow, input logic [2:0] miss);
    return follow && miss_busy[miss] && !(release_valid && release_index == miss);
  endfunction

endmodule
