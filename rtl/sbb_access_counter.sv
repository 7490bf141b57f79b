module sbb_access_counter
  import sbb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // samples from the port
  input  logic sample_valid,
  input  logic [RANGE_W-1:0] sample_range,

  // row operations from the migration controller
  // Operations come only while hold is high, at most every other cycle and
  // no earlier than the third cycle of hold. op_data must stay unchanged in
  // the cycle after op_valid.
  input  logic hold,
  input  logic op_valid,
  input  logic op_write,
  input  logic op_halve,
  input  logic [ROW_W-1:0] op_row,
  input  logic [COUNT_HALVES-1:0] op_mask,
  input  logic [COUNT_ROW_W-1:0] op_data,
  output logic row_valid,
  output logic [COUNT_ROW_W-1:0] row_data,

  output logic busy,
  output logic [COUNT_W-1:0] drops
);

  logic sample_pending;
  logic [RANGE_W-1:0] sample_index;

  logic sample_issue;
  logic issue;
  logic [ROW_W-1:0] issue_row;
  logic flush;

  logic bank0_flush;
  logic bank1_flush;
  logic bank0_enable;
  logic bank1_enable;
  logic [7:0] bank0_addr;
  logic [7:0] bank1_addr;
  logic [COUNT_ROW_W-1:0] bank0_rdata;
  logic [COUNT_ROW_W-1:0] bank1_rdata;

  logic read_valid;
  logic read_sample;
  logic read_write;
  logic read_halve;
  logic [ROW_W-1:0] read_row;
  logic [TABLE_SLOT_W-1:0] read_slot;
  logic [COUNT_HALVES-1:0] read_mask;
  logic [COUNT_ROW_W-1:0] read_base;
  logic [COUNT_ROW_W-1:0] read_merged;

  logic modify_valid;
  logic modify_sample;
  logic modify_write;
  logic modify_halve;
  logic [ROW_W-1:0] modify_row;
  logic [TABLE_SLOT_W-1:0] modify_slot;
  logic [COUNT_ROW_W-1:0] row_q;
  logic [COUNT_ROW_W-1:0] row_next;

  logic forward_valid;
  logic forward_dirty;
  logic [ROW_W-1:0] forward_row;
  logic [COUNT_ROW_W-1:0] forward_data;

  // sample input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
    end else begin
      sample_pending <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample_index <= sample_range;
    end
  end

  // issue
  // The forwarding register is a posted write, flushed in the next cycle in
  // which its bank is not read. Because reads are at least two cycles apart,
  // such a cycle always comes before the next row is modified.
  assign sample_issue = sample_pending & !hold;
  assign issue = op_valid | sample_issue;
  assign issue_row = op_valid ? op_row : sample_index[RANGE_W-1:TABLE_SLOT_W];
  assign flush = forward_dirty & !(issue & (issue_row[ROW_W-1] == forward_row[ROW_W-1]));

  // count banks
  assign bank0_flush = flush & !forward_row[ROW_W-1];
  assign bank1_flush = flush & forward_row[ROW_W-1];
  assign bank0_enable = bank0_flush | (issue & !issue_row[ROW_W-1]);
  assign bank1_enable = bank1_flush | (issue & issue_row[ROW_W-1]);
  assign bank0_addr = bank0_flush ? forward_row[7:0] : issue_row[7:0];
  assign bank1_addr = bank1_flush ? forward_row[7:0] : issue_row[7:0];

`ifdef SBB_WINDOW_8GB
  sbb_sram_256x256 u_bank0 (
`else
  sbb_sram_256x128 u_bank0 (
`endif
    .clk    (clk),
    .enable (bank0_enable),
    .write  (bank0_flush),
    .addr   (bank0_addr),
    .wdata  (forward_data),
    .rdata  (bank0_rdata)
  );

`ifdef SBB_WINDOW_8GB
  sbb_sram_256x256 u_bank1 (
`else
  sbb_sram_256x128 u_bank1 (
`endif
    .clk    (clk),
    .enable (bank1_enable),
    .write  (bank1_flush),
    .addr   (bank1_addr),
    .wdata  (forward_data),
    .rdata  (bank1_rdata)
  );

  // read stage, bank data with forwarding
  // Reads are at least two cycles apart, so the row written by the previous
  // operation is in the forwarding register by the time this one captures.
  always_comb begin
    if (forward_valid && forward_row == read_row) begin
      read_base = forward_data;
    end else if (read_row[ROW_W-1]) begin
      read_base = bank1_rdata;
    end else begin
      read_base = bank0_rdata;
    end
  end

  always_comb begin
    for (int half = 0; half < COUNT_HALVES; half++) begin
      read_merged[16*half +: 16] = read_mask[half] ? op_data[16*half +: 16] : read_base[16*half +: 16];
    end
  end

  // modify stage
  always_comb begin
    row_next = row_q;
    for (int slot = 0; slot < ROW_SLOTS; slot++) begin
      if (modify_halve) begin
        row_next[32*slot +: COUNT_W] = {1'b0, row_q[32*slot+1 +: COUNT_W-1]};
      end else if (modify_sample && modify_slot == TABLE_SLOT_W'(slot) && !(&row_q[32*slot +: COUNT_W])) begin
        row_next[32*slot +: COUNT_W] = row_q[32*slot +: COUNT_W] + 1'b1;
      end
    end
  end

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      modify_valid <= 1'b0;
      forward_valid <= 1'b0;
      forward_dirty <= 1'b0;
      drops <= '0;
    end else begin
      read_valid <= issue;
      modify_valid <= read_valid;
      if (modify_valid && modify_write) begin
        forward_valid <= 1'b1;
        forward_dirty <= 1'b1;
      end else if (flush) begin
        forward_dirty <= 1'b0;
      end
      if (sample_pending && !sample_issue && !(&drops)) begin
        drops <= drops + 1'b1;
      end
    end
  end

  // pipeline data
  always_ff @(posedge clk) begin
    if (issue) begin
      read_sample <= !op_valid;
      read_write <= !op_valid | op_write;
      read_halve <= op_valid & op_halve;
      read_row <= issue_row;
      read_slot <= sample_index[TABLE_SLOT_W-1:0];
      read_mask <= (op_valid & op_write & !op_halve) ? op_mask : '0;
    end
    if (read_valid) begin
      modify_sample <= read_sample;
      modify_write <= read_write;
      modify_halve <= read_halve;
      modify_row <= read_row;
      modify_slot <= read_slot;
      row_q <= read_merged;
    end
    if (modify_valid && modify_write) begin
      forward_row <= modify_row;
      forward_data <= row_next;
    end
  end

`ifdef SBB_WINDOW_8GB
  // The row returns to the migration controller through one register. In
  // the cycle after, its upper four words move down, so the scan ranks the
  // row in two halves from the same bits and no select reaches its adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= modify_valid & !modify_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid && !modify_sample) begin
      row_data <= row_q;
    end else if (row_valid) begin
      row_data[COUNT_ROW_W/2-1:0] <= row_data[COUNT_ROW_W-1:COUNT_ROW_W/2];
    end
  end

  assign busy = sample_pending | read_valid | modify_valid | forward_dirty | row_valid;
`else
  assign row_valid = modify_valid & !modify_sample;
  assign row_data = row_q;
  assign busy = sample_pending | read_valid | modify_valid | forward_dirty;
`endif

endmodule
