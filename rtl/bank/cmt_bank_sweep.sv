// Set walker for the reset sweep, the table invalidate and the flush.
module cmt_bank_sweep
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       flush,
  input  logic       table_invalidate,

  // Op for the next slot
  output logic       op_valid,
  output logic       op_flush,
  output logic       op_tag,
  output logic [6:0] op_index,
  output logic [1:0] op_way,
  input  logic       op_take,

  // Cycle 6 outcome of a flush step
  input  logic       result_valid,
  input  logic       result_advance,

  output logic       poison_clear,
  output logic [5:0] poison_clear_set,
  output logic       flush_start,
  output logic       flush_active,
  output logic       table_active,
  output logic       ready
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    SWEEP = 2'd1,
    TABLE = 2'd2,
    FLUSH = 2'd3
  } mode_t;

  mode_t      mode_q;
  logic [6:0] index_q;
  logic [1:0] way_q;
  logic       outstanding_q;
  logic       flush_pending_q;
  logic       table_pending_q;
  logic       last_set;

  assign op_valid = (mode_q == SWEEP || mode_q == TABLE) || (mode_q == FLUSH && !outstanding_q);
  assign op_flush = mode_q == FLUSH;
  assign op_tag = mode_q == SWEEP && !index_q[6];
  assign op_index = index_q;
  assign op_way = way_q;

  assign flush_start = mode_q == IDLE && flush_pending_q && !table_pending_q;
  assign flush_active = mode_q == FLUSH || flush_pending_q;
  assign table_active = mode_q == TABLE || table_pending_q;
  assign last_set = index_q[5:0] == 6'd63;

  assign poison_clear = result_valid && result_advance && way_q == 2'd3;
  assign poison_clear_set = index_q[5:0];

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mode_q <= SWEEP;
      index_q <= '0;
      way_q <= '0;
      outstanding_q <= 1'b0;
      flush_pending_q <= 1'b0;
      table_pending_q <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (flush) begin
        flush_pending_q <= 1'b1;
      end
      if (table_invalidate) begin
        table_pending_q <= 1'b1;
      end

      case (mode_q)
        SWEEP, TABLE: begin
          if (op_take) begin
            index_q <= index_q + 7'd1;
            if (index_q == 7'd127) begin
              mode_q <= IDLE;
              ready <= 1'b1;
            end
          end
        end
        FLUSH: begin
          if (op_take) begin
            outstanding_q <= 1'b1;
          end
          if (result_valid) begin
            outstanding_q <= 1'b0;
            if (result_advance) begin
              way_q <= way_q + 2'd1;
              if (way_q == 2'd3) begin
                index_q <= index_q + 7'd1;
                if (last_set) begin
                  mode_q <= IDLE;
                end
              end
            end
          end
        end
        default: begin
          // The table invalidate goes first, since it is short.
          index_q <= '0;
          way_q <= '0;
          if (table_pending_q) begin
            mode_q <= TABLE;
            table_pending_q <= table_invalidate;
          end else if (flush_pending_q) begin
            mode_q <= FLUSH;
            flush_pending_q <= flush;
          end
        end
      endcase
    end
  end

endmodule
