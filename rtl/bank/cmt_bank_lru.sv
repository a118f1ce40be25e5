// Pseudo-LRU state of the line sets and LRU bits of the table sets.
module cmt_bank_lru
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core_n,

  // Cycle 5 victim choice
  input  logic [5:0]      victim_set,
  input  logic [WAYS-1:0] victim_pending,
  input  logic [WAYS-1:0] victim_valid,
  output logic            victim_available,
  output logic [1:0]      victim_way,

  // Cycle 6 use of a way
  input  logic            touch,
  input  logic [5:0]      touch_set,
  input  logic [1:0]      touch_way,

  // Table ways
  input  logic [6:0]      install_set,
  output logic            install_way,
  input  logic            table_touch,
  input  logic [6:0]      table_touch_set,
  input  logic            table_touch_way,
  input  logic            table_point,
  input  logic [6:0]      table_point_set,
  input  logic            table_point_way
);

  logic [2:0]            tree_q [SETS];
  logic [TABLE_SETS-1:0] table_q;

  logic [2:0]            tree;
  logic [WAYS-1:0]       usable;
  logic [WAYS-1:0]       empty;
  logic                  left_usable;
  logic                  right_usable;
  logic                  right;
  logic                  odd;

  // VICTIM
  // An empty way goes first, then the tree's way among those with no fill in flight.
  assign tree = tree_q[victim_set];
  assign usable = ~victim_pending;
  assign empty = usable & ~victim_valid;
  assign left_usable = usable[0] || usable[1];
  assign right_usable = usable[2] || usable[3];
  assign victim_available = |usable;

  always_comb begin
    right = tree[0] ? right_usable : !left_usable;
    if (right) begin
      odd = tree[2] ? usable[3] : !usable[2];
    end else begin
      odd = tree[1] ? usable[1] : !usable[0];
    end
    victim_way = {right, odd};
    if (|empty) begin
      victim_way = empty[0] ? 2'd0 : empty[1] ? 2'd1 : empty[2] ? 2'd2 : 2'd3;
    end
  end

  assign install_way = table_q[install_set];

  // UPDATE
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      table_q <= '0;
      for (int s = 0; s < SETS; s++) begin
        tree_q[s] <= '0;
      end
    end else begin
      if (touch) begin
        tree_q[touch_set][0] <= !touch_way[1];
        if (touch_way[1]) begin
          tree_q[touch_set][2] <= !touch_way[0];
        end else begin
          tree_q[touch_set][1] <= !touch_way[0];
        end
      end
      if (table_touch) begin
        table_q[table_touch_set] <= !table_touch_way;
      end
      if (table_point) begin
        table_q[table_point_set] <= table_point_way;
      end
    end
  end

endmodule
