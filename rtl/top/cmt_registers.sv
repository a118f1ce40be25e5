// Configuration registers, commands and error counters in the core clock domain.
module cmt_registers
  import cmt_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ACCESS FROM THE REGISTER PORT
  input  logic                         cfg_pending,   // from the clk_cfg domain
  input  logic                         cfg_write,     // held while cfg_pending is high
  input  logic [7:0]                   cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         core_done,
  output logic [31:0]                  core_rdata,

  // BANK STATUS
  input  logic                         banks_ready,
  input  logic [NUM_BANKS-1:0]         bank_cmd_busy,
  input  logic [NUM_BANKS-1:0]         bank_inj_done,
  input  logic [NUM_BANKS-1:0][3:0]    bank_err_corrected,
  input  logic [NUM_BANKS-1:0][3:0]    bank_err_uncorrectable,
  input  logic                         dma_error_beat,

  // CONTROLS
  output logic [3:0][27:0]             base,
  output logic [3:0][3:0]              stride,
  output logic [HOST_ADDR_W-13:0]      table_base,
  output logic                         gating_enable,
  output logic                         flush_request,
  output logic                         table_inval_request,
  output logic [NUM_BANKS-1:0]         inject_arm,
  output logic [1:0]                   inj_array,
  output logic                         inj_double,
  output logic [9:0]                   inj_bit0,
  output logic [9:0]                   inj_bit1
);

  localparam int NUM_ROWS = NUM_BANKS / 2;
  localparam int SETTLE = 24;  // cycles before a command shows as cmd_busy at every bank

  // EXECUTION
  logic pending_seen;
  logic execute;
  logic write_access;

  cmt_sync #(
    .WIDTH(1)
  ) u_pending_sync (
    .clk(clk),
    .d(cfg_pending),
    .q(pending_seen)
  );

  // ACCESS COPIES
  // The held words are copied once the synchronized request is seen, and the access runs from the
  // copies a cycle later, so that the crossing ends at a register and the decode has a full cycle.
  logic        copied;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    copied <= pending_seen;
  end

  always_ff @(posedge clk) begin
    if (pending_seen && !copied) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  assign execute = pending_seen && copied && !core_done && rst_n;
  assign write_access = execute && access_write;

  // The done flag has no reset of its own: it falls only when pending falls, so a core reset
  // neither repeats an executed access nor completes one that has not run.
  always_ff @(posedge clk) begin
    if (!pending_seen) begin
      core_done <= 1'b0;
    end else if (execute) begin
      core_done <= 1'b1;
    end
  end

  // ADDRESS AND CONTROL REGISTERS
  logic [19:0] table_base_low;
  logic [19:0] table_base_high;
  logic [2:0]  inj_bank;
  logic        inj_armed;
  logic [NUM_BANKS-1:0] inj_done_seen;

  assign table_base = {table_base_high, table_base_low};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
      stride <= {4{4'd6}};
      table_base_low <= '0;
      table_base_high <= '0;
      gating_enable <= 1'b1;
      inj_bank <= 3'd0;
      inj_array <= 2'd0;
      inj_double <= 1'b0;
      inj_armed <= 1'b0;
      inj_bit0 <= '0;
      inj_bit1 <= '0;
    end else begin
      if (write_access && (access_addr == REG_CONTROL)) begin
        gating_enable <= access_wdata[0];
      end
      for (int t = 0; t < 4; t++) begin
        if (write_access && (access_addr == REG_BASE0 + 8'(t))) begin
          base[t] <= access_wdata[27:0];
        end
        if (write_access && (access_addr == REG_STRIDE0 + 8'(t))) begin
          if (access_wdata[3:0] < 4'd6) begin
            stride[t] <= 4'd6;
          end else if (access_wdata[3:0] > 4'd10) begin
            stride[t] <= 4'd10;
          end else begin
            stride[t] <= access_wdata[3:0];
          end
        end
      end
      if (write_access && (access_addr == REG_TABLE_BASE_LO)) begin
        table_base_low <= access_wdata[31:12];
      end
      if (write_access && (access_addr == REG_TABLE_BASE_HI)) begin
        table_base_high <= access_wdata[19:0];
      end
      if (write_access && (access_addr == REG_INJECT)) begin
        inj_bank <= access_wdata[2:0];
        inj_array <= access_wdata[4:3];
        inj_double <= access_wdata[5];
        inj_armed <= access_wdata[8];
      end else if (inj_done_seen[inj_bank]) begin
        inj_armed <= 1'b0;
      end
      if (write_access && (access_addr == REG_INJECT_BITS)) begin
        inj_bit0 <= access_wdata[9:0];
        inj_bit1 <= access_wdata[25:16];
      end
    end
  end

  // The arm levels and the done flags are registered at this end, since both run to every row.
  // A bank flips bits once per rising arm, so the later fall of its arm is harmless.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= '0;
      inj_done_seen <= '0;
    end else begin
      inj_done_seen <= bank_inj_done;
      for (int b = 0; b < NUM_BANKS; b++) begin
        inject_arm[b] <= inj_armed && (inj_bank == 3'(b));
      end
    end
  end

  // COMMANDS
  logic                 flush_busy;
  logic                 table_inval_busy;
  logic [4:0]           settle;
  logic [NUM_BANKS-1:0] cmd_busy_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      table_inval_request <= 1'b0;
      flush_busy <= 1'b0;
      table_inval_busy <= 1'b0;
      settle <= '0;
      cmd_busy_seen <= '0;
    end else begin
      flush_request <= write_access && (access_addr == REG_COMMAND) && access_wdata[0];
      table_inval_request <= write_access && (access_addr == REG_COMMAND) && access_wdata[1];
      cmd_busy_seen <= bank_cmd_busy;
      if (flush_request || table_inval_request) begin
        settle <= 5'(SETTLE);
      end else if (settle != '0) begin
        settle <= settle - 5'd1;
      end
      if (flush_request) begin
        flush_busy <= 1'b1;
      end else if ((settle == '0) && (cmd_busy_seen == '0)) begin
        flush_busy <= 1'b0;
      end
      if (table_inval_request) begin
        table_inval_busy <= 1'b1;
      end else if ((settle == '0) && (cmd_busy_seen == '0)) begin
        table_inval_busy <= 1'b0;
      end
    end
  end

  // ERROR COUNTERS
  logic [NUM_BANKS-1:0][3:0] corrected_seen;
  logic [NUM_BANKS-1:0][3:0] uncorrectable_seen;
  logic [NUM_ROWS-1:0][4:0]  corrected_rows;
  logic [NUM_ROWS-1:0][4:0]  uncorrectable_rows;
  logic                      dma_error_seen;
  logic [6:0]                corrected_events;
  logic [6:0]                uncorrectable_events;
  logic [31:0]               err_corrected;
  logic [31:0]               err_uncorrectable;
  logic [31:0]               err_dma;
  logic [32:0]               corrected_sum;
  logic [32:0]               uncorrectable_sum;

  // The banks' counts of a cycle are summed by row, then over the rows, each sum into a
  // register before the counter adds it, because they come from every row of the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_rows <= '0;
      uncorrectable_rows <= '0;
      corrected_events <= '0;
      uncorrectable_events <= '0;
    end else begin
      for (int r = 0; r < NUM_ROWS; r++) begin
        corrected_rows[r] <= 5'(corrected_seen[2*r]) + 5'(corrected_seen[2*r + 1]);
        uncorrectable_rows[r] <= 5'(uncorrectable_seen[2*r]) + 5'(uncorrectable_seen[2*r + 1]);
      end
      corrected_events <= row_sum(corrected_rows);
      uncorrectable_events <= row_sum(uncorrectable_rows);
    end
  end

  function automatic logic [6:0] row_sum(input logic [NUM_ROWS-1:0][4:0] counts);
    logic [6:0] sum;
    sum = '0;
    for (int r = 0; r < NUM_ROWS; r++) begin
      sum = sum + 7'(counts[r]);
    end
    return sum;
  endfunction

  assign corrected_sum = {1'b0, err_corrected} + 33'(corrected_events);
  assign uncorrectable_sum = {1'b0, err_uncorrectable} + 33'(uncorrectable_events);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      dma_error_seen <= 1'b0;
      err_corrected <= '0;
      err_uncorrectable <= '0;
      err_dma <= '0;
    end else begin
      corrected_seen <= bank_err_corrected;
      uncorrectable_seen <= bank_err_uncorrectable;
      dma_error_seen <= dma_error_beat;
      if (write_access && (access_addr == REG_ERR_CORRECTED)) begin
        err_corrected <= '0;
      end else begin
        err_corrected <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      end
      if (write_access && (access_addr == REG_ERR_UNCORRECTABLE)) begin
        err_uncorrectable <= '0;
      end else begin
        err_uncorrectable <= uncorrectable_sum[32] ? '1 : uncorrectable_sum[31:0];
      end
      if (write_access && (access_addr == REG_ERR_DMA)) begin
        err_dma <= '0;
      end else if (dma_error_seen && (err_dma != '1)) begin
        err_dma <= err_dma + 32'd1;
      end
    end
  end

  // READ DATA
  // The holding register has no reset, so an access executed before a core reset still completes
  // with the value it read.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {20'd0, 4'(NUM_BANKS), 4'd0, inj_armed, table_inval_busy, flush_busy, banks_ready};
      REG_CONTROL: read_value = {31'd0, gating_enable};
      REG_TABLE_BASE_LO: read_value = {table_base_low, 12'd0};
      REG_TABLE_BASE_HI: read_value = {12'd0, table_base_high};
      REG_ERR_CORRECTED: read_value = err_corrected;
      REG_ERR_UNCORRECTABLE: read_value = err_uncorrectable;
      REG_ERR_DMA: read_value = err_dma;
      REG_INJECT: read_value = {23'd0, inj_armed, 2'd0, inj_double, inj_array, inj_bank};
      REG_INJECT_BITS: read_value = {6'd0, inj_bit1, 6'd0, inj_bit0};
      default: read_value = '0;
    endcase
    for (int t = 0; t < 4; t++) begin
      if (access_addr == REG_BASE0 + 8'(t)) begin
        read_value = {4'd0, base[t]};
      end
      if (access_addr == REG_STRIDE0 + 8'(t)) begin
        read_value = {28'd0, stride[t]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      core_rdata <= read_value;
    end
  end

endmodule
