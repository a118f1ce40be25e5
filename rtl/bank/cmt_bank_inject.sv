// Error injection: flips the chosen bits of the next write to the chosen array.
module cmt_bank_inject
  import cmt_pkg::*;
  import cmt_bank_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             inj_arm,
  input  logic [1:0]                       inj_array,
  input  logic                             inj_double,
  input  logic [9:0]                       inj_bit0,
  input  logic [9:0]                       inj_bit1,

  input  logic [WAYS-1:0]                  tag_write,
  input  logic                             data_write,
  input  logic [TABLE_WAYS-1:0]            table_write,
  output logic [WAYS-1:0][TAG_CODE_W-1:0]  tag_flip,
  output logic [ROW_CODE_W-1:0]            data_flip,
  output logic [TABLE_WAYS-1:0][TABLE_CODE_W-1:0] table_flip,
  output logic                             inj_done
);

  logic       arm_q;
  logic [1:0] array_q;
  logic       double_q;
  logic [9:0] bit0_q;
  logic [9:0] bit1_q;
  logic       used_q;

  logic       pending;
  logic       tag_hit;
  logic       data_hit;
  logic       table_hit;
  logic [1:0] tag_way;
  logic       table_way;
  logic [ROW_CODE_W-1:0] mask;

  // INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      arm_q <= 1'b0;
      array_q <= '0;
      double_q <= 1'b0;
      bit0_q <= '0;
      bit1_q <= '0;
    end else begin
      arm_q <= inj_arm;
      array_q <= inj_array;
      double_q <= inj_double;
      bit0_q <= inj_bit0;
      bit1_q <= inj_bit1;
    end
  end

  // MASK
  always_comb begin
    mask = '0;
    for (int i = 0; i < ROW_CODE_W; i++) begin
      mask[i] = bit0_q == 10'(i) || (double_q && bit1_q == 10'(i));
    end
  end

  // TARGET WRITE
  // The arm level stays high for a few cycles after inj_done, so one flip is made per
  // rising arm.
  assign pending = arm_q && !used_q;
  assign tag_hit = pending && array_q == ARRAY_TAG && |tag_write;
  assign data_hit = pending && array_q == ARRAY_DATA && data_write;
  assign table_hit = pending && array_q == ARRAY_TABLE && |table_write;
  assign tag_way = tag_write[0] ? 2'd0 : tag_write[1] ? 2'd1 : tag_write[2] ? 2'd2 : 2'd3;
  assign table_way = !table_write[0];

  always_comb begin
    tag_flip = '0;
    table_flip = '0;
    if (tag_hit) begin
      tag_flip[tag_way] = mask[TAG_CODE_W-1:0];
    end
    if (table_hit) begin
      table_flip[table_way] = mask[TABLE_CODE_W-1:0];
    end
    data_flip = data_hit ? mask : '0;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      used_q <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      inj_done <= tag_hit || data_hit || table_hit;
      if (tag_hit || data_hit || table_hit) begin
        used_q <= 1'b1;
      end else if (!arm_q) begin
        used_q <= 1'b0;
      end
    end
  end

endmodule
