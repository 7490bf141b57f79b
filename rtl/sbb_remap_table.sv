module sbb_remap_table
  import sbb_pkg::*;
(
  input  logic [1:0] port_clk,
  input  logic rst_n,
  input  logic [1:0] lookup_valid,
  input  logic [2*RANGE_W-1:0] lookup_range,
  output logic [2*ENTRY_W-1:0] lookup_entry,
  input  logic [1:0] slot_grant,
  input  logic maint_read,
  input  logic maint_write,
  input  logic [ROW_W-1:0] maint_row,
  input  logic [REMAP_ROW_W-1:0] maint_wdata,
  output logic [REMAP_ROW_W-1:0] maint_rdata
);

  logic maint_owns;
  logic maint_access;
  logic maint_store;

  logic [RANGE_W-1:0] range_a;
  logic [7:0] addr_a;
  logic [1:0] enable_a;
  logic [1:0] accessed_a;
  logic [TABLE_SLOT_W-1:0] slot_a;
  logic [TABLE_SLOT_W-1:0] entry_slot_a;
  logic entry_bank_a;
  logic [REMAP_ROW_W-1:0] rdata0;
  logic [REMAP_ROW_W-1:0] rdata1;
  logic [REMAP_ROW_W-1:0] row0;
  logic [REMAP_ROW_W-1:0] row1;
  logic [REMAP_ROW_W-1:0] entry_row_a;

  logic [RANGE_W-1:0] range_b;
  logic [7:0] addr_b;
  logic [1:0] enable_b;
  logic [1:0] accessed_b;
  logic [TABLE_SLOT_W-1:0] slot_b;
  logic [TABLE_SLOT_W-1:0] entry_slot_b;
  logic entry_bank_b;
  logic [REMAP_ROW_W-1:0] rdata2;
  logic [REMAP_ROW_W-1:0] rdata3;
  logic [REMAP_ROW_W-1:0] row2;
  logic [REMAP_ROW_W-1:0] row3;
  logic [REMAP_ROW_W-1:0] entry_row_b;

  // maintenance owns both replicas while both ports are granted
  assign maint_owns = slot_grant[0] & slot_grant[1];
  assign maint_access = maint_owns & (maint_read | maint_write);
  assign maint_store = maint_owns & maint_write;

  // replica A, banks 0 and 1, port 0
  assign range_a = lookup_range[0 +: RANGE_W];
  assign addr_a = maint_owns ? maint_row[7:0] : range_a[RANGE_W-2:TABLE_SLOT_W];
  assign enable_a[0] = (lookup_valid[0] & !range_a[RANGE_W-1]) | (maint_access & !maint_row[8]);
  assign enable_a[1] = (lookup_valid[0] & range_a[RANGE_W-1]) | (maint_access & maint_row[8]);

`ifdef SBB_WINDOW_8GB
  sbb_sram_256x128 u_bank0 (
`else
  sbb_sram_256x64 u_bank0 (
`endif
    .clk    (port_clk[0]),
    .enable (enable_a[0]),
    .write  (maint_store),
    .addr   (addr_a),
    .wdata  (maint_wdata),
    .rdata  (rdata0)
  );

`ifdef SBB_WINDOW_8GB
  sbb_sram_256x128 u_bank1 (
`else
  sbb_sram_256x64 u_bank1 (
`endif
    .clk    (port_clk[0]),
    .enable (enable_a[1]),
    .write  (maint_store),
    .addr   (addr_a),
    .wdata  (maint_wdata),
    .rdata  (rdata1)
  );

  always_ff @(posedge port_clk[0]) begin
    if (!rst_n) begin
      accessed_a <= '0;
    end else begin
      accessed_a <= enable_a;
    end
  end

  // bank registers
  // the slot and bank select are used only in the cycle after a bank access,
  // so they load on every edge. a row loads only after an access of its bank,
  // because the bank output is undefined at other times.
  always_ff @(posedge port_clk[0]) begin
    slot_a <= range_a[TABLE_SLOT_W-1:0];
    entry_slot_a <= slot_a;
    entry_bank_a <= accessed_a[1];
    if (accessed_a[0]) begin
      row0 <= rdata0;
    end
    if (accessed_a[1]) begin
      row1 <= rdata1;
    end
  end

  assign entry_row_a = entry_bank_a ? row1 : row0;
  assign lookup_entry[0 +: ENTRY_W] = entry_row_a[ENTRY_W*entry_slot_a +: ENTRY_W];
  assign maint_rdata = entry_row_a;

  // replica B, banks 2 and 3, port 1
  assign range_b = lookup_range[RANGE_W +: RANGE_W];
  assign addr_b = maint_owns ? maint_row[7:0] : range_b[RANGE_W-2:TABLE_SLOT_W];
  assign enable_b[0] = (lookup_valid[1] & !range_b[RANGE_W-1]) | (maint_access & !maint_row[8]);
  assign enable_b[1] = (lookup_valid[1] & range_b[RANGE_W-1]) | (maint_access & maint_row[8]);

`ifdef SBB_WINDOW_8GB
  sbb_sram_256x128 u_bank2 (
`else
  sbb_sram_256x64 u_bank2 (
`endif
    .clk    (port_clk[1]),
    .enable (enable_b[0]),
    .write  (maint_store),
    .addr   (addr_b),
    .wdata  (maint_wdata),
    .rdata  (rdata2)
  );

`ifdef SBB_WINDOW_8GB
  sbb_sram_256x128 u_bank3 (
`else
  sbb_sram_256x64 u_bank3 (
`endif
    .clk    (port_clk[1]),
    .enable (enable_b[1]),
    .write  (maint_store),
    .addr   (addr_b),
    .wdata  (maint_wdata),
    .rdata  (rdata3)
  );

  always_ff @(posedge port_clk[1]) begin
    if (!rst_n) begin
      accessed_b <= '0;
    end else begin
      accessed_b <= enable_b;
    end
  end

  always_ff @(posedge port_clk[1]) begin
    slot_b <= range_b[TABLE_SLOT_W-1:0];
    entry_slot_b <= slot_b;
    entry_bank_b <= accessed_b[1];
    if (accessed_b[0]) begin
      row2 <= rdata2;
    end
    if (accessed_b[1]) begin
      row3 <= rdata3;
    end
  end

  assign entry_row_b = entry_bank_b ? row3 : row2;
  assign lookup_entry[ENTRY_W +: ENTRY_W] = entry_row_b[ENTRY_W*entry_slot_b +: ENTRY_W];

endmodule
