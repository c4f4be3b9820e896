// Tile driven as the top drives it, with drained seen only where the remap manager samples it.
module ldr_tile_drain_env (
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

  // WORDS ONLY AFTER IN_READY
  logic ready_q;
  logic tile_in_valid;
  logic tile_drained;

  always_ff @(posedge clk) begin
    ready_q <= in_ready;
  end

  assign tile_in_valid = in_valid && ready_q;

  // COMMIT ONLY WHILE BUILT, NO BUILD JUST AFTER IT
  // The manager raises build only from DECIDE. After a commit its shortest way there is through
  // FAILED, so its build comes two cycles after the commit at the earliest, and both cross the
  // same relay register to the tile.
  logic tile_commit;
  logic tile_build;
  logic last_commit_q;

  assign tile_commit = commit && built;

  always_ff @(posedge clk) begin
    last_commit_q <= tile_commit;
  end

  assign tile_build = build && !tile_commit && !last_commit_q;

  // SAMPLING WINDOW
  // The manager reads drained only in DRAIN, from the seventh cycle after it raised stall, which is
  // four cycles after the stall input rose here. DRAIN ends before any commit of that stall.
  logic [3:0] stall_run_q;
  logic       committed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_run_q <= '0;
      committed_q <= 1'b0;
    end else begin
      stall_run_q <= {stall_run_q[2:0], stall};
      committed_q <= stall && (committed_q || tile_commit);
    end
  end

  assign drained = tile_drained && (&stall_run_q) && !committed_q;

  ldr_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (tile_in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .lane_active (lane_active),
    .lane_down   (lane_down),
    .lane_down_q (lane_down_q),
    .stall       (stall),
    .build       (tile_build),
    .build_mask  (build_mask),
    .commit      (tile_commit),
    .drained     (tile_drained),
    .built       (built)
  );

endmodule
