// Two-word window that holds the older word A and the next word B for the crossbar.
module ldr_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         commit,       // registered commit, empties the window
  input  logic         in_valid,
  input  logic [639:0] in_data,
  input  logic         retire,       // A leaves at the end of this cycle
  output logic         a_valid,
  output logic         b_valid,
  output logic         head_next,    // slot that holds A in the next cycle
  output logic [639:0] slot_0,
  output logic [639:0] slot_1
);

  // SLOT CHOICE
  // A and B live in two slots and head names the slot of A. A retire flips head, so no word is
  // copied and an arriving word always loads straight into the free slot.
  logic       head;
  logic [1:0] kept;
  logic       write_slot;
  logic       load_0;
  logic       load_1;

  assign head_next = head ^ retire;
  assign kept = 2'(a_valid) + 2'(b_valid) - 2'(retire);
  assign write_slot = (kept == 2'd0) ? head_next : !head_next;
  assign load_0 = in_valid && !write_slot;
  assign load_1 = in_valid && write_slot;

  // WORD REGISTERS
  logic clk_0;
  logic clk_1;

  ldr_clock_gate u_slot_0_gate (
    .clk       (clk),
    .enable    (load_0),
    .scan_en   (scan_en),
    .gated_clk (clk_0)
  );

  ldr_clock_gate u_slot_1_gate (
    .clk       (clk),
    .enable    (load_1),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  always_ff @(posedge clk_0) begin
    slot_0 <= in_data;
  end

  always_ff @(posedge clk_1) begin
    slot_1 <= in_data;
  end

  // VALID BITS AND HEAD
  always_ff @(posedge clk) begin
    if (!rst_n || commit) begin
      head <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      head <= head_next;
      a_valid <= (kept != 2'd0) || in_valid;
      b_valid <= kept[1] || (kept == 2'd1 && in_valid);
    end
  end

  // CHECKS
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_n;
    if (!rst_n && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  no_word_into_full_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(in_valid && a_valid && b_valid && !retire));

  no_retire_of_empty_a: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(retire && !a_valid));

endmodule
