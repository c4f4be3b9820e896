// Cycle model of the kit's integrated clock gate, read only by the open-tool survivor proofs.
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  // Transparent while the clock is low, so a register behind GCLK loads when ENA or SE was high
  // just before the rising edge.
  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
