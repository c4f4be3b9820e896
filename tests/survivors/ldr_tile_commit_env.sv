// Tile whose commit input counts only while its built output is high, as the remap manager drives it.
module ldr_tile_commit_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic [639:0] in_data,
  output logic         in_ready,
  output logic [7:0]   lane_valid,
  output logic [639:0] lane_data,
  input  logic [7:0]   lane_credit,
  output logic [7:0]   lane_active,
  input  logic [7:0]   lane_down,
  output logic [7:0]   lane_down_q,
  input  logic         stall,
  input  logic         build,
  input  logic [7:0]   build_mask,
  input  logic         commit,
  output logic         drained,
  output logic         built
);

  ldr_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .lane_active (lane_active),
    .lane_down   (lane_down),
    .lane_down_q (lane_down_q),
    .stall       (stall),
    .build       (build),
    .build_mask  (build_mask),
    .commit      (commit && built),
    .drained     (drained),
    .built       (built)
  );

endmodule
