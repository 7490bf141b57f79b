module sbb_hold_queue
  import sbb_pkg::*;
#(
  // 8 to 16 entries
  parameter int DEPTH = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [CLASS_W-1:0] push_class,
  input  logic pop,
  output logic [ADDR_W-1:0] head_addr,
  output logic [CLASS_W-1:0] head_class,
  output logic empty,
  output logic full,
  output logic full_next
);

  localparam int PTR_W = (DEPTH > 8) ? 4 : 3;
  localparam int FILL_W = (DEPTH > 15) ? 5 : 4;
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [DEPTH-1:0][CLASS_W-1:0] entry_class;
  logic [DEPTH-1:0] head;
  logic [PTR_W-1:0] tail;
  logic [FILL_W-1:0] count;

  // storage
  // A push into a full queue is only issued with a pop, so it takes the
  // head's slot, which is read in the same cycle. An entry is written at
  // most once in DEPTH cycles, so each has a clock gate that opens only for
  // a push into it.
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sbb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail == PTR_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_addr[i] <= push_addr;
      entry_class[i] <= push_class;
    end
  end

  // head copy
  // The head entry is held in a register of its own to keep the 16-way read
  // off the hold decision. It takes the pushed request when that request
  // becomes the only entry, and is stale while the queue is empty.
  logic [DEPTH-1:0] head_after;
  logic [ADDR_W-1:0] after_addr;
  logic [CLASS_W-1:0] after_class;
  logic one;
  logic take_push;

  assign head_after = {head[DEPTH-2:0], head[DEPTH-1]};

  always_comb begin
    after_addr = '0;
    after_class = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head_after[i]) begin
        after_addr = after_addr | entry_addr[i];
        after_class = after_class | entry_class[i];
      end
    end
  end

  assign take_push = push & (empty | (one & pop));

  always_ff @(posedge clk) begin
    if (take_push) begin
      head_addr <= push_addr;
      head_class <= push_class;
    end else if (pop) begin
      head_addr <= after_addr;
      head_class <= after_class;
    end
  end

  // pointers and fill level
  logic [FILL_W-1:0] count_up;
  logic [FILL_W-1:0] count_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head_after;
      end
      if (push) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (push && !pop) begin
        count <= count_up;
      end else if (pop && !push) begin
        count <= count_down;
      end
    end
  end

  assign empty = count == '0;
  assign one = count == FILL_W'(1);
  assign full = count == FILL_W'(DEPTH);
  assign full_next = full ? !(pop && !push) : (count == FILL_W'(DEPTH - 1)) && push && !pop;

endmodule
