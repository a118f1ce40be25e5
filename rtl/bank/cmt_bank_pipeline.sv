// Lookup pipeline of the bank: slot choice, compare, outcome and the units it drives.
module cmt_bank_pipeline
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                                    clk_core,
  input  logic                                    rst_core_n,

  // Request pins, straight from the station register
  input  logic                                    req_valid,
  input  logic [1:0]                              req_port,
  input  logic [5:0]                              req_id,
  input  logic [19:0]                             req_key,
  input  logic [5:0]                              req_set,
  input  logic                                    req_write,
  input  logic [1:0]                              req_word,
  input  logic [WDATA_W-1:0]                      req_wdata,
  input  logic [15:0]                             req_wbe,
  output logic                                    issue_credit,

  // Registered levels and commands
  input  logic [RSP_FREE_W-1:0]                   rsp_free,
  input  logic                                    rd_allow,
  input  logic                                    wb_allow,
  input  logic                                    wb_done,
  input  logic                                    cmd_flush,
  input  logic                                    cmd_table_inval,

  // Registered read data
  input  logic                                    beat_valid,
  input  logic [3:0]                              beat_tag,
  input  logic                                    beat_last,
  input  logic                                    beat_error,
  input  logic [63:0]                             beat_word,
  input  logic                                    fill_error,

  // Tag and table arrays, cycle 4
  output logic                                    tag_ce,
  output logic [5:0]                              tag_addr,
  output logic [WAYS-1:0]                         tag_we,
  output logic [WAYS-1:0][TAG_CODE_W-1:0]         tag_wdata,
  input  logic [WAYS-1:0][TAG_CODE_W-1:0]         tag_rdata,
  output logic                                    table_ce,
  output logic [6:0]                              table_addr,
  output logic [TABLE_WAYS-1:0]                   table_we,
  output logic [TABLE_CODE_W-1:0]                 table_wdata,
  input  logic [TABLE_WAYS-1:0][TABLE_CODE_W-1:0] table_rdata,

  // Data arrays, cycle 6
  output logic                                    data_ce,
  output logic                                    data_we,
  output logic [7:0]                              data_addr,
  output logic                                    data_from_fill,

  // Row read path, cycles 7 and 8
  output logic                                    row_capture,
  input  logic [ROW_DATA_W-1:0]                   row_corrected,
  input  logic [WORDS-1:0]                        row_single,
  input  logic [WORDS-1:0]                        row_double,
  output logic                                    row_merge,
  output logic [1:0]                              row_merge_word,
  output write_data_t                             row_merge_data,
  output logic                                    beat0_load,
  output logic                                    beat0_zero,
  output logic                                    beat1_load,

  // Responses
  output logic                                    rsp_valid,
  output logic [1:0]                              rsp_port,
  output logic [5:0]                              rsp_id,
  output logic                                    rsp_last,
  output logic                                    rsp_poison,

  // Host reads
  output logic                                    rd_valid,
  output logic                                    rd_table,
  output logic [LINE_ADDR_W-1:0]                  rd_addr,
  output logic [3:0]                              rd_tag,

  // Write-back beats
  output logic                                    wb_valid,
  output logic [LINE_ADDR_W-1:0]                  wb_addr,
  output logic [BEAT_W-1:0]                       wb_data,
  output logic                                    wb_last,
  output logic                                    wb_poison,

  // Error events and status
  output logic [3:0]                              corrected_count,
  output logic [3:0]                              uncorrectable_count,
  input  logic                                    events_pending,
  output logic                                    ready,
  output logic                                    busy,
  output logic                                    cmd_busy
);

  localparam int R = REPLAY_ENTRIES;

  // DECLARATIONS

  // Slot registers, loaded in the cycle before the slot
  logic                                slot_pins_q;
  logic                                slot_valid_q;
  op_t                                 slot_op_q;
  request_t                            slot_request_q;
  logic                                slot_new_q;
  logic                                slot_replay_q;
  logic [2:0]                          slot_replay_index_q;
  logic                                slot_poison_q;
  logic [1:0]                          slot_way_q;
  logic [2:0]                          slot_index_q;
  logic                                slot_ce_q;
  logic [WAYS-1:0]                     slot_tag_we_q;
  logic [WAYS-1:0][TAG_CODE_W-1:0]     slot_tag_wdata_q;
  logic [6:0]                          slot_table_set_q;
  logic [TABLE_WAYS-1:0]               slot_table_we_q;
  logic [TABLE_CODE_W-1:0]             slot_table_wdata_q;

  // Cycle 4
  logic                                pins_conflict;
  logic                                pins_take;
  logic                                pins_push;
  logic                                s4_valid;
  op_t                                 s4_op;
  request_t                            s4_request;
  request_t                            pins_request;
  write_data_t                         pins_data;
  logic                                s4_new;
  logic                                s4_replay;
  logic [2:0]                          s4_replay_index;
  logic                                s4_poison;
  logic [1:0]                          s4_way;
  logic [2:0]                          s4_index;
  logic                                s4_line;
  logic                                s4_write;

  // Cycle 5
  logic                                s5_valid;
  op_t                                 s5_op;
  request_t                            s5_request;
  logic                                s5_new;
  logic                                s5_replay;
  logic [2:0]                          s5_replay_index;
  logic                                s5_poison;
  logic [1:0]                          s5_way;
  logic [2:0]                          s5_index;
  logic                                s5_line;
  logic [WAYS-1:0][TAG_CHECK_W-1:0]    tag_syndrome;
  logic [WAYS-1:0]                     tag_match;
  logic [WAYS-1:0]                     tag_valid;
  logic [TABLE_WAYS-1:0][TABLE_CHECK_W-1:0] table_syndrome;
  logic [TABLE_WAYS-1:0]               table_match;
  logic                                miss_line;
  logic [2:0]                          miss_line_index;
  logic                                miss_page;
  logic [2:0]                          miss_page_index;
  logic [WAYS-1:0]                     miss_pending;
  logic [R-1:0]                        replay_match;
  logic                                replay_follow;
  logic [2:0]                          replay_follow_miss;
  logic                                replay_follow_page;
  logic                                victim_available;
  logic [1:0]                          victim_way;

  // Cycle 6
  logic                                s6_valid;
  op_t                                 s6_op;
  request_t                            s6_request;
  logic                                s6_new;
  logic                                s6_replay;
  logic [2:0]                          s6_replay_index;
  logic                                s6_poison;
  logic [1:0]                          s6_way;
  logic [2:0]                          s6_index;
  logic                                s6_line;
  logic [WAYS-1:0]                     s6_tag_match;
  logic [WAYS-1:0]                     s6_tag_valid;
  logic [WAYS-1:0]                     s6_tag_dirty;
  logic [WAYS-1:0]                     s6_tag_error;
  logic [WAYS-1:0][TAG_CODE_W-1:0]     s6_tag_raw;
  logic [WAYS-1:0][TAG_CHECK_W-1:0]    s6_tag_syndrome;
  logic [TABLE_WAYS-1:0]               s6_table_match;
  logic [TABLE_WAYS-1:0]               s6_table_error;
  logic [TABLE_WAYS-1:0][TABLE_CHECK_W-1:0] s6_table_syndrome;
  logic [TABLE_WAYS-1:0][FRAME_W-1:0]  s6_table_frame;
  logic                                s6_miss_line;
  logic [2:0]                          s6_miss_line_index;
  logic                                s6_miss_page;
  logic [2:0]                          s6_miss_page_index;
  logic [WAYS-1:0]                     s6_pending;
  logic [R-1:0]                        s6_replay_match;
  logic                                s6_replay_follow;
  logic [2:0]                          s6_replay_follow_miss;
  logic                                s6_replay_follow_page;
  logic                                s6_victim_available;
  logic [1:0]                          s6_victim_way;
  logic                                s6_set_poison;

  // Cycle 6 outcome
  logic [WAYS-1:0]                     hit_vector;
  logic                                hit;
  logic [1:0]                          hit_way;
  logic [WAYS-1:0]                     tag_fault;
  logic                                joins;
  logic                                victim_dirty;
  logic [19:0]                         victim_key;
  logic [TABLE_WAYS-1:0]               table_hit_vector;
  logic                                table_hit;
  logic [FRAME_W-1:0]                  table_frame;
  logic [WAYS-1:0][TAG_DATA_W-1:0]     tag_fixed;
  logic [WAYS-1:0][TAG_CHECK_W-1:0]    tag_fixed_check;
  logic [WAYS-1:0]                     tag_single;
  logic [WAYS-1:0]                     tag_double;
  logic [TABLE_WAYS-1:0]               table_single;
  logic [TABLE_WAYS-1:0]               table_double;
  logic [TABLE_WAYS-1:0][TABLE_DATA_W-1:0] table_unused;

  logic                                respond;
  logic                                respond_zero;
  logic                                row_read;
  logic [1:0]                          row_way;
  logic                                waits;
  wait_t                               wait_kind;
  logic [2:0]                          wait_miss;
  logic [R-1:0]                        wait_depend;
  logic                                wait_follow;
  logic                                wait_page;   // for the table fetch of another line's miss
  logic                                allocate_miss;
  logic                                allocate_victim;
  logic                                issue_now;
  logic                                tag_fix;
  logic                                tag_clear;
  logic                                rmw_start;
  logic                                lru_touch;
  logic [1:0]                          lru_way;
  logic                                table_point;
  logic                                table_point_way;
  logic                                count_tag;
  logic                                count_table;
  logic                                flush_result;
  logic                                flush_advance;
  logic                                victim_result;
  logic                                write_done;

  // Cycles 7 and 8
  logic                                s7_respond;
  logic                                s7_poison;
  logic                                s7_line;
  logic [5:0]                          s7_set;
  logic                                s7_read;
  logic                                s7_zero;
  logic [1:0]                          s7_port;
  logic [5:0]                          s7_id;
  logic                                s7_row;
  logic                                s7_rmw;
  logic                                s7_victim;
  logic                                s7_victim_index;
  logic                                s8_respond;
  logic                                s8_read;
  logic                                s8_zero;
  logic [1:0]                          s8_port;
  logic [5:0]                          s8_id;
  logic                                s8_row;
  logic                                s8_rmw;
  logic                                s8_victim;
  logic                                s8_victim_index;
  logic                                beat1_q;
  logic                                s8_poison;

  // Pending internal ops and locks
  logic                                tag_op_q;
  logic [5:0]                          tag_op_set_q;
  logic [WAYS-1:0]                     tag_op_we_q;
  logic [WAYS-1:0][TAG_CODE_W-1:0]     tag_op_wdata_q;
  logic                                rmw_q;
  logic [5:0]                          rmw_set_q;
  logic [1:0]                          rmw_way_q;
  logic [19:0]                         rmw_key_q;
  logic                                write_lock_q;
  write_data_t                         write_data_q;
  logic [1:0]                          write_word_q;
  logic [SETS-1:0]                     set_poison_q;

  // Slot choice
  logic [2:0]                          block_valid;
  logic [2:0][5:0]                     block_set;
  logic                                write_blocked;
  logic                                slot_request;
  logic                                pins_present;
  logic                                lookup_allowed;
  logic                                response_room;
  logic [2:0]                          new_in_flight;
  logic                                replay_room;
  logic                                data_op;
  logic                                take_rmw;
  logic                                take_tag;
  logic                                take_victim;
  logic                                take_sweep;
  logic                                take_replay;
  logic                                take_queue;
  logic                                sweep_blocked;
  logic                                queue_blocked;
  logic                                any_take;
  logic [TAG_CODE_W-1:0]               fill_tag_code;
  logic [TAG_CODE_W-1:0]               rmw_tag_code;
  logic [TAG_CHECK_W-1:0]              fill_tag_check;
  logic [TAG_CHECK_W-1:0]              rmw_tag_check;
  logic [TABLE_DATA_W-1:0]             install_data;
  logic [TABLE_CHECK_W-1:0]            install_check;

  // Unit connections
  logic                                queue_empty;
  logic                                queue_pop;
  request_t                            queue_request;
  write_data_t                         queue_data;

  logic                                replay_pick_valid;
  logic [2:0]                          replay_pick_index;
  request_t                            replay_pick_request;
  write_data_t                         replay_pick_data;
  logic                                replay_pick_poison;
  logic [3:0]                          replay_free;
  logic                                replay_data_free;
  logic                                replay_busy;
  logic [MISS_ENTRIES-1:0]             replay_miss_busy;

  logic                                miss_free_valid;
  logic [2:0]                          miss_free_index;
  logic                                miss_issue_valid;
  logic                                miss_issue_table;
  logic [LINE_ADDR_W-1:0]              miss_issue_address;
  logic [2:0]                          miss_issue_index;
  logic                                miss_issue_grant;
  logic                                miss_op_valid;
  logic                                miss_op_fill;
  logic                                miss_op_install;
  logic [19:0]                         miss_op_key;
  logic [5:0]                          miss_op_set;
  logic [1:0]                          miss_op_way;
  logic [FRAME_W-1:0]                  miss_op_frame;
  logic                                release_valid;
  logic [2:0]                          release_index;
  logic                                release_poison;
  logic                                release_table_failed;
  logic                                miss_stale;
  logic [MISS_ENTRIES-1:0]             miss_busy;

  logic                                victim_line;
  logic                                victim_free_valid;
  logic                                victim_free_index;
  logic                                victim_lookup_valid;
  logic                                victim_lookup_index;
  logic [19:0]                         victim_lookup_key;
  logic                                victim_issue_valid;
  logic                                victim_issue_index;
  logic [19:0]                         victim_issue_key;
  logic                                victim_issue_grant;
  logic                                victim_op_valid;
  logic                                victim_op_install;
  logic [19:0]                         victim_op_key;
  logic [FRAME_W-1:0]                  victim_op_frame;
  logic                                victim_flush_pending;
  logic                                victim_stale;
  logic                                victim_release;
  logic                                victim_dropped;
  logic                                victim_busy;

  logic                                install_way;
  logic                                sweep_op_valid;
  logic                                sweep_op_flush;
  logic                                sweep_op_tag;
  logic [6:0]                          sweep_op_index;
  logic [1:0]                          sweep_op_way;
  logic                                poison_clear;
  logic [5:0]                          poison_clear_set;
  logic                                flush_start;
  logic                                flush_active;
  logic                                table_active;
  logic                                resource_event;
  logic [WAYS-1:0]                     tag_single_q;
  logic [WAYS-1:0]                     tag_double_q;
  logic [TABLE_WAYS-1:0]               table_single_q;
  logic [TABLE_WAYS-1:0]               table_double_q;
  logic                                dropped_q;
  logic [WORDS-1:0]                    row_single_q;
  logic [WORDS-1:0]                    row_double_q;

  // CYCLE 4: LOOKUP SLOT

  assign pins_request.port = req_port;
  assign pins_request.id = req_id;
  assign pins_request.key = req_key;
  assign pins_request.set = req_set;
  assign pins_request.write = req_write;
  assign pins_request.word = req_word;
  assign pins_data.data = req_wdata;
  assign pins_data.enable = req_wbe;

  // The pins may use the slot only when no same-set lookup is in cycles 5 to 7 and
  // the set has no read-modify-write between its two slots.
  always_comb begin
    pins_conflict = rmw_q && rmw_set_q == req_set;
    if (s5_valid && s5_line && s5_request.set == req_set) begin
      pins_conflict = 1'b1;
    end
    if (s6_valid && s6_line && s6_request.set == req_set) begin
      pins_conflict = 1'b1;
    end
    if (s7_line && s7_set == req_set) begin
      pins_conflict = 1'b1;
    end
  end

  assign pins_take = req_valid && slot_pins_q && !pins_conflict && !(req_write && (write_lock_q || !replay_data_free));
  assign pins_push = req_valid && !pins_take;

  always_comb begin
    if (slot_pins_q) begin
      s4_valid = pins_take;
      s4_op = OP_REQUEST;
      s4_request = pins_request;
      s4_new = 1'b1;
      s4_replay = 1'b0;
      s4_replay_index = '0;
      s4_poison = 1'b0;
      s4_way = '0;
      s4_index = '0;
    end else begin
      s4_valid = slot_valid_q;
      s4_op = slot_op_q;
      s4_request = slot_request_q;
      s4_new = slot_new_q;
      s4_replay = slot_replay_q;
      s4_replay_index = slot_replay_index_q;
      s4_poison = slot_poison_q;
      s4_way = slot_way_q;
      s4_index = slot_index_q;
    end
  end

  assign s4_line = s4_op == OP_REQUEST || s4_op == OP_FLUSH;
  assign s4_write = s4_valid && s4_op == OP_REQUEST && s4_request.write;

  // Tag and table addresses: a two-input multiplexer from the pins
  assign tag_ce = (slot_pins_q && req_valid) || slot_ce_q;
  assign tag_addr = slot_pins_q ? req_set : slot_request_q.set;
  assign tag_we = slot_tag_we_q;
  assign table_ce = (slot_pins_q && req_valid) || slot_ce_q;
  assign table_addr = slot_pins_q ? req_key[6:0] : slot_table_set_q;
  assign table_we = slot_table_we_q;
  assign table_wdata = slot_table_wdata_q;

  // A fill whose line returned an error leaves the way invalid.
  always_comb begin
    tag_wdata = slot_tag_wdata_q;
    if (slot_op_q == OP_FILL && fill_error) begin
      tag_wdata = '0;
    end
  end

  // SLOT CHOICE FOR THE NEXT CYCLE

  // Sets of the lookups that will be in cycles 5 to 7 next cycle. A request on the
  // pins holds back every other lookup for one slot, whether it enters or not, which
  // keeps the pins out of the slot choice.
  assign pins_present = slot_pins_q && req_valid;
  assign block_valid[0] = slot_valid_q && !slot_pins_q && s4_line;
  assign block_set[0] = slot_request_q.set;
  assign block_valid[1] = s5_valid && s5_line;
  assign block_set[1] = s5_request.set;
  assign block_valid[2] = s6_valid && s6_line;
  assign block_set[2] = s6_request.set;

  // One write between entry and its second slot, one read line every two cycles. A
  // request on the pins counts whether or not it enters.
  assign slot_request = !slot_pins_q && slot_valid_q && slot_op_q == OP_REQUEST;
  assign write_blocked = write_lock_q || (slot_request && slot_request_q.write) || pins_present;
  assign lookup_allowed = response_room && !(slot_request && !slot_request_q.write) && !pins_present;

  // RESPONSE ROOM
  // The free count from the south end leaves out the lookups of the last eight cycles, whose
  // lines may still be on their way, so those lookups are taken off it here. Every request and
  // replay that enters the lookup counts, whether or not it returns a line.
  localparam int ROOM_HISTORY = 6;

  logic [ROOM_HISTORY-1:0]  entry_history;  // lookups of the cycles before the last
  logic                     entry_now;
  logic [RSP_FREE_W:0]      entries_recent;
  logic [1:0]               room_q;         // 0, 1, or 2 and more

  assign entry_now = slot_request || pins_present;

  always_comb begin
    entries_recent = (RSP_FREE_W + 1)'(entry_now);
    for (int k = 0; k < ROOM_HISTORY; k++) begin
      entries_recent = entries_recent + (RSP_FREE_W + 1)'(entry_history[k]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      entry_history <= '0;
      room_q <= '0;
    end else begin
      entry_history <= {entry_history[ROOM_HISTORY-2:0], entry_now};
      if ({1'b0, rsp_free} >= entries_recent + (RSP_FREE_W + 1)'(2)) begin
        room_q <= 2'd2;
      end else if ({1'b0, rsp_free} == entries_recent + (RSP_FREE_W + 1)'(1)) begin
        room_q <= 2'd1;
      end else begin
        room_q <= 2'd0;
      end
    end
  end

  // A lookup entering now takes one line of the room.
  assign response_room = (room_q == 2'd2) || (room_q == 2'd1 && !entry_now);

  // The replay queue must have room for every new request between cycle 4 and 6.
  assign new_in_flight = 3'(pins_present || (slot_valid_q && slot_new_q)) + 3'(s5_valid && s5_new)
    + 3'(s6_valid && s6_new);
  assign replay_room = 4'(replay_free) > 4'(new_in_flight);

  assign data_op = beat_valid && (miss_op_valid || victim_op_valid);

  always_comb begin
    sweep_blocked = 1'b0;
    queue_blocked = !lookup_allowed || !replay_room || queue_empty;
    if (queue_request.write && (write_blocked || !replay_data_free)) begin
      queue_blocked = 1'b1;
    end
    if (rmw_q && rmw_set_q == queue_request.set) begin
      queue_blocked = 1'b1;
    end
    if (sweep_op_flush && rmw_q && rmw_set_q == sweep_op_index[5:0]) begin
      sweep_blocked = 1'b1;
    end
    if (sweep_op_flush && ((slot_request && !slot_request_q.write) || pins_present)) begin
      sweep_blocked = 1'b1;
    end
    for (int b = 0; b < 3; b++) begin
      if (block_valid[b] && block_set[b] == queue_request.set) begin
        queue_blocked = 1'b1;
      end
      if (sweep_op_flush && block_valid[b] && block_set[b] == sweep_op_index[5:0]) begin
        sweep_blocked = 1'b1;
      end
    end
  end

  // Fills and installs, the second slot of a write, tag rewrites, victim lookups,
  // sweep steps, replays, then the station.
  assign take_rmw = !data_op && rmw_q;
  assign take_tag = !data_op && !rmw_q && tag_op_q;
  assign take_victim = !data_op && !rmw_q && !tag_op_q && victim_lookup_valid;
  assign take_sweep = !data_op && !rmw_q && !tag_op_q && !victim_lookup_valid && sweep_op_valid && !sweep_blocked;
  assign any_take = data_op || rmw_q || tag_op_q || victim_lookup_valid || (sweep_op_valid && !sweep_blocked);
  assign take_replay = !any_take && replay_pick_valid;
  assign take_queue = !any_take && !replay_pick_valid && !queue_blocked;
  assign queue_pop = take_queue;

  // Tag and table code words of the internal ops
  cmt_hsiao_encode #(
    .K(TAG_DATA_W)
  ) u_fill_tag (
    .data({1'b1, 1'b0, miss_op_key}),
    .check(fill_tag_check)
  );

  cmt_hsiao_encode #(
    .K(TAG_DATA_W)
  ) u_rmw_tag (
    .data({1'b1, 1'b1, rmw_key_q}),
    .check(rmw_tag_check)
  );

  assign fill_tag_code = {fill_tag_check, 1'b1, 1'b0, miss_op_key};
  assign rmw_tag_code = {rmw_tag_check, 1'b1, 1'b1, rmw_key_q};

  always_comb begin
    install_data = '0;
    install_data[TABLE_VALID] = 1'b1;
    if (beat_tag[3]) begin
      install_data[TABLE_VALID-1:TABLE_KEY_LSB] = victim_op_key[19:7];
      install_data[FRAME_W-1:0] = victim_op_frame;
    end else begin
      install_data[TABLE_VALID-1:TABLE_KEY_LSB] = miss_op_key[19:7];
      install_data[FRAME_W-1:0] = miss_op_frame;
    end
  end

  cmt_hsiao_encode #(
    .K(TABLE_DATA_W)
  ) u_install (
    .data(install_data),
    .check(install_check)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      slot_pins_q <= 1'b0;
      slot_valid_q <= 1'b0;
      slot_ce_q <= 1'b0;
      slot_tag_we_q <= '0;
      slot_table_we_q <= '0;
      slot_op_q <= OP_REQUEST;
    end else begin
      // A request on the pins now goes ahead of the pins next cycle, whether it enters
      // the lookup or the queue.
      slot_pins_q <= !any_take && !replay_pick_valid && queue_empty && !req_valid && lookup_allowed && replay_room
        && ready;
      slot_valid_q <= any_take || take_replay || take_queue;
      slot_ce_q <= any_take || take_replay || take_queue;
      slot_tag_we_q <= '0;
      slot_table_we_q <= '0;
      if (data_op) begin
        if (beat_tag[3]) begin
          slot_op_q <= OP_INSTALL;
          slot_table_we_q[install_way] <= victim_op_install;
        end else if (miss_op_fill) begin
          slot_op_q <= OP_FILL;
          slot_tag_we_q[miss_op_way] <= 1'b1;
        end else begin
          slot_op_q <= OP_INSTALL;
          slot_table_we_q[install_way] <= miss_op_install;
          slot_tag_we_q[miss_op_way] <= !(beat_word[0] && !beat_error);
        end
      end else if (take_rmw) begin
        slot_op_q <= OP_RMW;
        slot_tag_we_q[rmw_way_q] <= 1'b1;
      end else if (take_tag) begin
        slot_op_q <= OP_TAG;
        slot_tag_we_q <= tag_op_we_q;
      end else if (take_victim) begin
        slot_op_q <= OP_VICTIM;
      end else if (take_sweep) begin
        slot_op_q <= sweep_op_flush ? OP_FLUSH : OP_CLEAR;
        if (!sweep_op_flush) begin
          slot_tag_we_q <= {WAYS{sweep_op_tag}};
          slot_table_we_q <= '1;
        end
      end else begin
        slot_op_q <= OP_REQUEST;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    slot_new_q <= take_queue;
    slot_replay_q <= take_replay;
    slot_replay_index_q <= replay_pick_index;
    slot_poison_q <= take_replay && replay_pick_poison;
    slot_index_q <= '0;
    slot_way_q <= '0;
    slot_tag_wdata_q <= '0;
    slot_table_wdata_q <= {install_check, install_data};
    slot_table_set_q <= '0;
    if (data_op) begin
      slot_request_q.key <= beat_tag[3] ? victim_op_key : miss_op_key;
      slot_request_q.set <= miss_op_set;
      slot_index_q <= beat_tag[2:0];
      slot_way_q <= miss_op_way;
      slot_table_set_q <= beat_tag[3] ? victim_op_key[6:0] : miss_op_key[6:0];
      if (miss_op_fill) begin
        slot_tag_wdata_q[miss_op_way] <= fill_tag_code;
      end
    end else if (take_rmw) begin
      slot_request_q.key <= rmw_key_q;
      slot_request_q.set <= rmw_set_q;
      slot_way_q <= rmw_way_q;
      slot_tag_wdata_q[rmw_way_q] <= rmw_tag_code;
    end else if (take_tag) begin
      slot_request_q.set <= tag_op_set_q;
      slot_tag_wdata_q <= tag_op_wdata_q;
    end else if (take_victim) begin
      slot_request_q.key <= victim_lookup_key;
      slot_index_q <= 3'(victim_lookup_index);
      slot_table_set_q <= victim_lookup_key[6:0];
    end else if (take_sweep) begin
      slot_request_q.set <= sweep_op_index[5:0];
      slot_way_q <= sweep_op_way;
      slot_table_set_q <= sweep_op_index;
      slot_table_wdata_q <= '0;
    end else if (take_replay) begin
      slot_request_q <= replay_pick_request;
      slot_table_set_q <= replay_pick_request.key[6:0];
    end else begin
      slot_request_q <= queue_request;
      slot_table_set_q <= queue_request.key[6:0];
    end
  end

  // Write data of the one write between cycle 4 and its second slot
  always_ff @(posedge clk_core) begin
    if (take_replay && replay_pick_request.write) begin
      write_data_q <= replay_pick_data;
      write_word_q <= replay_pick_request.word;
    end else if (take_queue && queue_request.write) begin
      write_data_q <= queue_data;
      write_word_q <= queue_request.word;
    end else if (pins_present && req_write && !write_lock_q) begin
      write_data_q <= pins_data;
      write_word_q <= req_word;
    end
  end

  // CYCLE 5: COMPARE

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s5_op <= s4_op;
    s5_request <= s4_request;
    s5_new <= s4_new;
    s5_replay <= s4_replay;
    s5_replay_index <= s4_replay_index;
    s5_poison <= s4_poison;
    s5_way <= s4_way;
    s5_index <= s4_index;
    s5_line <= s4_line;
  end

  // The tag compare uses the raw word, and the syndrome is checked alongside.
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    cmt_hsiao_syndrome #(
      .K(TAG_DATA_W)
    ) u_syndrome (
      .data(tag_rdata[w][TAG_DATA_W-1:0]),
      .check(tag_rdata[w][TAG_CODE_W-1:TAG_DATA_W]),
      .syndrome(tag_syndrome[w])
    );
    assign tag_valid[w] = tag_rdata[w][TAG_VALID];
    assign tag_match[w] = tag_rdata[w][TAG_VALID] && tag_rdata[w][19:0] == s5_request.key;
  end

  for (genvar w = 0; w < TABLE_WAYS; w++) begin : g_table
    cmt_hsiao_syndrome #(
      .K(TABLE_DATA_W)
    ) u_syndrome (
      .data(table_rdata[w][TABLE_DATA_W-1:0]),
      .check(table_rdata[w][TABLE_CODE_W-1:TABLE_DATA_W]),
      .syndrome(table_syndrome[w])
    );
    assign table_match[w] = table_rdata[w][TABLE_VALID]
      && table_rdata[w][TABLE_VALID-1:TABLE_KEY_LSB] == s5_request.key[19:7];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    s6_op <= s5_op;
    s6_request <= s5_request;
    s6_new <= s5_new;
    s6_replay <= s5_replay;
    s6_replay_index <= s5_replay_index;
    s6_poison <= s5_poison;
    s6_way <= s5_way;
    s6_index <= s5_index;
    s6_line <= s5_line;
    s6_tag_match <= tag_match;
    s6_tag_valid <= tag_valid;
    for (int w = 0; w < WAYS; w++) begin
      s6_tag_dirty[w] <= tag_rdata[w][TAG_DIRTY];
      s6_tag_error[w] <= |tag_syndrome[w];
      s6_tag_raw[w] <= tag_rdata[w];
      s6_tag_syndrome[w] <= tag_syndrome[w];
    end
    s6_table_match <= table_match;
    for (int w = 0; w < TABLE_WAYS; w++) begin
      s6_table_error[w] <= |table_syndrome[w];
      s6_table_syndrome[w] <= table_syndrome[w];
      s6_table_frame[w] <= table_rdata[w][FRAME_W-1:0];
    end
    s6_miss_line <= miss_line;
    s6_miss_line_index <= miss_line_index;
    s6_miss_page <= miss_page;
    s6_miss_page_index <= miss_page_index;
    s6_pending <= miss_pending;
    s6_replay_match <= replay_match;
    s6_replay_follow <= replay_follow;
    s6_replay_follow_miss <= replay_follow_miss;
    s6_replay_follow_page <= replay_follow_page;
    s6_victim_available <= victim_available;
    s6_victim_way <= victim_way;
    s6_set_poison <= set_poison_q[s5_request.set];
  end

  // CYCLE 6: OUTCOME

  // A way with a fill in flight neither hits nor counts for errors, since the fill
  // rewrites it.
  assign hit_vector = s6_tag_match & ~s6_pending;
  assign hit = |hit_vector;
  assign hit_way = hit_vector[0] ? 2'd0 : hit_vector[1] ? 2'd1 : hit_vector[2] ? 2'd2 : 2'd3;
  assign tag_fault = s6_tag_error & ~s6_pending;
  assign joins = |s6_replay_match;
  assign victim_dirty = s6_tag_valid[s6_victim_way] && s6_tag_dirty[s6_victim_way];
  assign victim_key = s6_tag_raw[s6_victim_way][19:0];
  assign table_hit_vector = s6_table_match & ~s6_table_error;
  assign table_hit = |table_hit_vector;
  assign table_frame = table_hit_vector[0] ? s6_table_frame[0] : s6_table_frame[1];

  for (genvar w = 0; w < WAYS; w++) begin : g_tag_fix
    cmt_hsiao_correct #(
      .K(TAG_DATA_W)
    ) u_correct (
      .data(s6_tag_raw[w][TAG_DATA_W-1:0]),
      .syndrome(s6_tag_syndrome[w]),
      .corrected(tag_fixed[w]),
      .single(tag_single[w]),
      .double(tag_double[w])
    );

    cmt_hsiao_encode #(
      .K(TAG_DATA_W)
    ) u_encode (
      .data(tag_fixed[w]),
      .check(tag_fixed_check[w])
    );
  end

  for (genvar w = 0; w < TABLE_WAYS; w++) begin : g_table_check
    cmt_hsiao_correct #(
      .K(TABLE_DATA_W)
    ) u_correct (
      .data('0),
      .syndrome(s6_table_syndrome[w]),
      .corrected(table_unused[w]),
      .single(table_single[w]),
      .double(table_double[w])
    );
  end

  always_comb begin
    respond = 1'b0;
    respond_zero = 1'b0;
    row_read = 1'b0;
    row_way = s6_way;
    waits = 1'b0;
    wait_kind = WAIT_NONE;
    wait_miss = '0;
    wait_depend = '0;
    wait_follow = 1'b0;
    wait_page = 1'b0;
    allocate_miss = 1'b0;
    allocate_victim = 1'b0;
    issue_now = 1'b0;
    tag_fix = 1'b0;
    tag_clear = 1'b0;
    rmw_start = 1'b0;
    lru_touch = 1'b0;
    lru_way = hit_way;
    table_point = 1'b0;
    table_point_way = table_hit_vector[0];
    count_tag = 1'b0;
    count_table = 1'b0;
    flush_result = 1'b0;
    flush_advance = 1'b0;
    victim_result = 1'b0;
    write_done = 1'b0;

    if (s6_valid) begin
      case (s6_op)
        OP_REQUEST: begin
          write_done = s6_request.write;
          if (joins) begin
            waits = 1'b1;
            wait_depend = s6_replay_match;
            wait_follow = s6_replay_follow;
            wait_miss = s6_replay_follow_miss;
            wait_page = s6_replay_follow_page;
          end else if (|tag_fault) begin
            // correction pass: rewrite the set's tags, then replay
            waits = 1'b1;
            tag_fix = !tag_op_q;
            count_tag = !tag_op_q;
          end else if (s6_set_poison || s6_poison) begin
            respond = 1'b1;
            respond_zero = 1'b1;
          end else if (hit) begin
            respond = 1'b1;
            row_read = 1'b1;
            row_way = hit_way;
            lru_touch = 1'b1;
            rmw_start = s6_request.write;
            write_done = 1'b0;
          end else if (s6_miss_line) begin
            waits = 1'b1;
            wait_kind = WAIT_MISS;
            wait_miss = s6_miss_line_index;
          end else if (s6_miss_page && !table_hit) begin
            waits = 1'b1;
            wait_kind = WAIT_MISS;
            wait_miss = s6_miss_page_index;
            wait_page = 1'b1;
          end else if (victim_line || !s6_victim_available || !miss_free_valid
                       || (victim_dirty && !victim_free_valid)) begin
            waits = 1'b1;
            wait_kind = WAIT_RESOURCE;
          end else begin
            waits = 1'b1;
            wait_kind = WAIT_MISS;
            wait_miss = miss_free_index;
            allocate_miss = 1'b1;
            allocate_victim = victim_dirty;
            row_read = victim_dirty;
            row_way = s6_victim_way;
            lru_touch = 1'b1;
            lru_way = s6_victim_way;
            issue_now = rd_allow;
            count_table = 1'b1;
            table_point = table_hit || |s6_table_error;
            if (|s6_table_error) begin
              table_point_way = !s6_table_error[0];
            end
          end
        end
        OP_FLUSH: begin
          flush_result = 1'b1;
          if (|tag_fault) begin
            tag_fix = !tag_op_q;
            count_tag = !tag_op_q;
          end else if (s6_pending[s6_way] || !s6_tag_valid[s6_way]) begin
            flush_advance = 1'b1;
          end else if (s6_tag_dirty[s6_way]) begin
            if (victim_free_valid && !tag_op_q) begin
              flush_advance = 1'b1;
              allocate_victim = 1'b1;
              row_read = 1'b1;
              tag_clear = 1'b1;
            end
          end else begin
            flush_advance = !tag_op_q;
            tag_clear = !tag_op_q;
          end
        end
        OP_VICTIM: begin
          victim_result = 1'b1;
          count_table = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Data and check arrays, cycle 6
  assign data_ce = s6_valid && (s6_op == OP_REQUEST || s6_op == OP_FILL || s6_op == OP_RMW || s6_op == OP_FLUSH);
  assign data_we = s6_valid && (s6_op == OP_FILL || s6_op == OP_RMW);
  assign data_from_fill = s6_op == OP_FILL;
  assign data_addr = {s6_request.set, row_way};

  // Pending tag rewrite
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_op_q <= 1'b0;
      set_poison_q <= '0;
    end else begin
      if (take_tag) begin
        tag_op_q <= 1'b0;
      end
      if (tag_fix || tag_clear) begin
        tag_op_q <= 1'b1;
      end
      if (tag_fix && |(tag_double & tag_fault)) begin
        set_poison_q[s6_request.set] <= 1'b1;
      end
      if (poison_clear) begin
        set_poison_q[poison_clear_set] <= 1'b0;
      end
    end
  end

  // An uncorrectable tag is written invalid.
  always_ff @(posedge clk_core) begin
    if (tag_fix || tag_clear) begin
      tag_op_set_q <= s6_request.set;
    end
    if (tag_fix) begin
      tag_op_we_q <= tag_fault;
      for (int w = 0; w < WAYS; w++) begin
        tag_op_wdata_q[w] <= tag_double[w] ? '0 : {tag_fixed_check[w], tag_fixed[w]};
      end
    end else if (tag_clear) begin
      tag_op_we_q <= '0;
      tag_op_we_q[s6_way] <= 1'b1;
      tag_op_wdata_q <= '0;
    end
  end

  // Read-modify-write second slot and write lock
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rmw_q <= 1'b0;
      write_lock_q <= 1'b0;
    end else begin
      if (take_rmw) begin
        rmw_q <= 1'b0;
        write_lock_q <= 1'b0;
      end
      if (rmw_start) begin
        rmw_q <= 1'b1;
      end
      if (write_done) begin
        write_lock_q <= 1'b0;
      end
      if (s4_write) begin
        write_lock_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rmw_start) begin
      rmw_set_q <= s6_request.set;
      rmw_way_q <= hit_way;
      rmw_key_q <= s6_request.key;
    end
  end

  // CYCLES 7 AND 8: ROW, RESPONSE, VICTIM DATA

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      s7_respond <= 1'b0;
      s7_row <= 1'b0;
      s7_rmw <= 1'b0;
      s7_victim <= 1'b0;
      s7_line <= 1'b0;
      s8_respond <= 1'b0;
      s8_row <= 1'b0;
      s8_rmw <= 1'b0;
      s8_victim <= 1'b0;
      beat1_q <= 1'b0;
    end else begin
      s7_respond <= respond;
      s7_row <= row_read;
      s7_rmw <= rmw_start;
      s7_victim <= allocate_victim;
      s7_line <= s6_valid && s6_line;
      s8_respond <= s7_respond;
      s8_row <= s7_row;
      s8_rmw <= s7_rmw;
      s8_victim <= s7_victim;
      beat1_q <= s8_respond && s8_read;
    end
  end

  always_ff @(posedge clk_core) begin
    s7_read <= !s6_request.write;
    s7_zero <= respond_zero || s6_request.write;
    s7_port <= s6_request.port;
    s7_id <= s6_request.id;
    s7_victim_index <= victim_free_index;
    s7_set <= s6_request.set;
    s8_read <= s7_read;
    s8_zero <= s7_zero;
    s7_poison <= respond_zero;
    s8_poison <= s7_poison;
    s8_port <= s7_port;
    s8_id <= s7_id;
    s8_victim_index <= s7_victim_index;
  end

  assign row_capture = s7_row;
  assign row_merge = s8_rmw;
  assign row_merge_word = write_word_q;
  assign row_merge_data = write_data_q;
  assign beat0_load = s8_respond;
  assign beat0_zero = s8_zero;
  assign beat1_load = beat1_q;

  // Response beats
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
      rsp_port <= '0;
      rsp_id <= '0;
      rsp_poison <= 1'b0;
    end else begin
      rsp_valid <= s8_respond || beat1_q;
      rsp_last <= beat1_q || (s8_respond && !s8_read);
      if (s8_respond) begin
        rsp_port <= s8_port;
        rsp_id <= s8_id;
        rsp_poison <= s8_poison || (s8_row && |row_double);
      end
    end
  end

  // HOST READ REQUESTS

  assign miss_issue_grant = rd_allow && !issue_now && miss_issue_valid;
  assign victim_issue_grant = rd_allow && !issue_now && !miss_issue_valid && victim_issue_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_valid <= 1'b0;
      rd_table <= 1'b0;
      rd_tag <= '0;
    end else begin
      rd_valid <= (allocate_miss && issue_now) || miss_issue_grant || victim_issue_grant;
      if (allocate_miss && issue_now) begin
        rd_table <= !table_hit;
        rd_tag <= {1'b0, miss_free_index};
      end else if (miss_issue_grant) begin
        rd_table <= miss_issue_table;
        rd_tag <= {1'b0, miss_issue_index};
      end else if (victim_issue_grant) begin
        rd_table <= 1'b1;
        rd_tag <= {3'b100, victim_issue_index};
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (allocate_miss && issue_now) begin
      rd_addr <= table_hit ? {table_frame, s6_request.set} : LINE_ADDR_W'(s6_request.key);
    end else if (miss_issue_grant) begin
      rd_addr <= miss_issue_address;
    end else if (victim_issue_grant) begin
      rd_addr <= LINE_ADDR_W'(victim_issue_key);
    end
  end

  // UNITS

  cmt_bank_queue u_queue (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .push(pins_push),
    .push_request(pins_request),
    .push_data(pins_data),
    .pop(queue_pop),
    .empty(queue_empty),
    .head_request(queue_request),
    .head_data(queue_data)
  );

  always_comb begin
    replay_miss_busy = miss_busy;
    if (allocate_miss) begin
      replay_miss_busy[miss_free_index] = 1'b1;
    end
  end

  assign resource_event = release_valid || victim_release;

  cmt_bank_replay u_replay (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .compare_key(s5_request.key),
    .compare_set(s5_request.set),
    .compare_self(s5_replay),
    .compare_index(s5_replay_index),
    .compare_match(replay_match),
    .compare_follow(replay_follow),
    .compare_follow_miss(replay_follow_miss),
    .compare_follow_page(replay_follow_page),
    .allocate(waits && s6_new),
    .allocate_request(s6_request),
    .allocate_data(write_data_q),
    .allocate_kind(wait_kind),
    .allocate_miss(wait_miss),
    .allocate_follow(wait_follow),
    .allocate_page(wait_page),
    .allocate_depend(wait_depend),
    .resolve(s6_valid && s6_op == OP_REQUEST && s6_replay),
    .resolve_index(s6_replay_index),
    .resolve_done(!waits),
    .resolve_kind(wait_kind),
    .resolve_miss(wait_miss),
    .resolve_follow(wait_follow),
    .resolve_page(wait_page),
    .resolve_depend(wait_depend),
    .miss_busy(replay_miss_busy),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_poison(release_poison),
    .release_table_failed(release_table_failed),
    .resource_event(resource_event),
    .block_valid(block_valid),
    .block_set(block_set),
    .lock_valid(rmw_q),
    .lock_set(rmw_set_q),
    .write_blocked(write_blocked),
    .lookup_allowed(lookup_allowed),
    .pick_valid(replay_pick_valid),
    .pick_index(replay_pick_index),
    .pick_request(replay_pick_request),
    .pick_data(replay_pick_data),
    .pick_poison(replay_pick_poison),
    .take(take_replay),
    .free_count(replay_free),
    .data_free(replay_data_free),
    .busy(replay_busy)
  );

  cmt_bank_miss u_miss (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .compare_key(s5_request.key),
    .compare_set(s5_request.set),
    .compare_line(miss_line),
    .compare_index(miss_line_index),
    .compare_pending(miss_pending),
    .compare_page(miss_page),
    .compare_page_index(miss_page_index),
    .free_valid(miss_free_valid),
    .free_index(miss_free_index),
    .allocate(allocate_miss),
    .allocate_key(s6_request.key),
    .allocate_set(s6_request.set),
    .allocate_way(s6_victim_way),
    .allocate_translated(table_hit),
    .allocate_frame(table_frame),
    .allocate_issued(issue_now),
    .issue_valid(miss_issue_valid),
    .issue_table(miss_issue_table),
    .issue_address(miss_issue_address),
    .issue_index(miss_issue_index),
    .issue_grant(miss_issue_grant),
    .rdata_valid(beat_valid),
    .rdata_tag(beat_tag),
    .rdata_last(beat_last),
    .rdata_error(beat_error),
    .rdata_word(beat_word),
    .op_valid(miss_op_valid),
    .op_fill(miss_op_fill),
    .op_install(miss_op_install),
    .op_key(miss_op_key),
    .op_set(miss_op_set),
    .op_way(miss_op_way),
    .op_frame(miss_op_frame),
    .release_valid(release_valid),
    .release_index(release_index),
    .release_poison(release_poison),
    .release_table_failed(release_table_failed),
    .table_invalidate(cmd_table_inval),
    .stale_any(miss_stale),
    .busy(miss_busy)
  );

  cmt_bank_writeback u_writeback (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .compare_key(s6_request.key),
    .compare_set(s6_request.set),
    .compare_line(victim_line),
    .free_valid(victim_free_valid),
    .free_index(victim_free_index),
    .allocate(allocate_victim),
    .allocate_key(s6_op == OP_FLUSH ? s6_tag_raw[s6_way][19:0] : victim_key),
    .allocate_set(s6_request.set),
    .load(s8_victim),
    .load_index(s8_victim_index),
    .load_data(row_corrected),
    .load_poison(|row_double),
    .lookup_valid(victim_lookup_valid),
    .lookup_index(victim_lookup_index),
    .lookup_key(victim_lookup_key),
    .lookup_take(take_victim),
    .result_valid(victim_result),
    .result_index(s6_index[0]),
    .result_hit(table_hit),
    .result_frame(table_frame),
    .issue_valid(victim_issue_valid),
    .issue_index(victim_issue_index),
    .issue_key(victim_issue_key),
    .issue_grant(victim_issue_grant),
    .rdata_valid(beat_valid),
    .rdata_tag(beat_tag),
    .rdata_error(beat_error),
    .rdata_word(beat_word),
    .op_valid(victim_op_valid),
    .op_install(victim_op_install),
    .op_key(victim_op_key),
    .op_frame(victim_op_frame),
    .wb_allow(wb_allow),
    .wb_done(wb_done),
    .wb_valid(wb_valid),
    .wb_addr(wb_addr),
    .wb_data(wb_data),
    .wb_last(wb_last),
    .wb_poison(wb_poison),
    .table_invalidate(cmd_table_inval),
    .flush_start(flush_start),
    .flush_allocate(flush_active),
    .flush_pending(victim_flush_pending),
    .stale_any(victim_stale),
    .release_event(victim_release),
    .dropped(victim_dropped),
    .busy(victim_busy)
  );

  cmt_bank_lru u_lru (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .victim_set(s5_request.set),
    .victim_pending(miss_pending),
    .victim_valid(tag_valid),
    .victim_available(victim_available),
    .victim_way(victim_way),
    .touch(lru_touch),
    .touch_set(s6_request.set),
    .touch_way(lru_way),
    .install_set(beat_tag[3] ? victim_op_key[6:0] : miss_op_key[6:0]),
    .install_way(install_way),
    .table_touch(data_op && (beat_tag[3] ? victim_op_install : miss_op_install)),
    .table_touch_set(beat_tag[3] ? victim_op_key[6:0] : miss_op_key[6:0]),
    .table_touch_way(install_way),
    .table_point(table_point),
    .table_point_set(s6_request.key[6:0]),
    .table_point_way(table_point_way)
  );

  cmt_bank_sweep u_sweep (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .flush(cmd_flush),
    .table_invalidate(cmd_table_inval),
    .op_valid(sweep_op_valid),
    .op_flush(sweep_op_flush),
    .op_tag(sweep_op_tag),
    .op_index(sweep_op_index),
    .op_way(sweep_op_way),
    .op_take(take_sweep),
    .result_valid(flush_result),
    .result_advance(flush_advance),
    .poison_clear(poison_clear),
    .poison_clear_set(poison_clear_set),
    .flush_start(flush_start),
    .flush_active(flush_active),
    .table_active(table_active),
    .ready(ready)
  );

  // ERROR EVENTS AND STATUS

  // Events are registered where they occur and added up a cycle later.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      tag_single_q <= '0;
      tag_double_q <= '0;
      table_single_q <= '0;
      table_double_q <= '0;
      dropped_q <= 1'b0;
      row_single_q <= '0;
      row_double_q <= '0;
    end else begin
      tag_single_q <= count_tag ? tag_fault & tag_single : '0;
      tag_double_q <= count_tag ? tag_fault & tag_double : '0;
      table_single_q <= count_table ? table_single : '0;
      table_double_q <= count_table ? table_double : '0;
      dropped_q <= victim_dropped;
      row_single_q <= s8_row ? row_single : '0;
      row_double_q <= s8_row ? row_double : '0;
    end
  end

  assign corrected_count = ones({1'b0, tag_single_q, table_single_q, row_single_q});
  assign uncorrectable_count = ones({dropped_q, tag_double_q, table_double_q, row_double_q});

  function automatic logic [3:0] ones(input logic [14:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 15; i++) begin
      count = count + 4'(bits[i]);
    end
    return count;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      issue_credit <= 1'b0;
      busy <= 1'b0;
      cmd_busy <= 1'b0;
    end else begin
      issue_credit <= queue_pop || pins_take;
      busy <= !queue_empty || req_valid || slot_valid_q || s5_valid || s6_valid || s7_respond || s7_row
        || s8_respond || s8_row || beat1_q || rsp_valid || rd_valid || tag_op_q || rmw_q || replay_busy
        || |miss_busy || victim_busy || beat_valid || flush_active || table_active || cmd_busy
        || cmd_flush || cmd_table_inval || events_pending || corrected_count != '0 || uncorrectable_count != '0;
      cmd_busy <= flush_active || table_active || victim_flush_pending || miss_stale || victim_stale
        || cmd_flush || cmd_table_inval;
    end
  end

endmodule
