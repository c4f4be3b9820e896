// Reset synchronizer that delays both edges of the active-low reset by two clk edges.
module ldr_reset_sync (
  input  logic clk,
  input  logic rst_n,           // raw pin, asynchronous
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // Both edges pass through the two flops, so the core sees assertion and release only on clk edges.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // scan test takes the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
