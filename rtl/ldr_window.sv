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
  output logic [639:0] window_a,
  output logic [639:0] window_b
);

  // LOAD ENABLES
  // A takes B when B holds a word, else the arriving word. The data select is the registered
  // b_valid, so only the clock-gate enables wait for the retire decision.
  logic load_a;
  logic load_b;
  logic a_clk;
  logic b_clk;

  assign load_a = (retire && (b_valid || in_valid)) || (!a_valid && in_valid);
  assign load_b = in_valid && (retire ? b_valid : a_valid);

  ldr_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (load_a),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  ldr_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (load_b),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  // WORD REGISTERS
  always_ff @(posedge a_clk) begin
    window_a <= b_valid ? window_b : in_data;
  end

  always_ff @(posedge b_clk) begin
    window_b <= in_data;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n || commit) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= (retire ? b_valid : a_valid) || in_valid;
      b_valid <= (retire ? 1'b0 : b_valid) || (in_valid && (retire ? b_valid : a_valid));
    end
  end

  // CHECKS
  no_word_into_full_window: assert property (@(posedge clk) disable iff (!rst_n)
    !(in_valid && a_valid && b_valid && !retire));

  no_retire_of_empty_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(retire && !a_valid));

endmodule
