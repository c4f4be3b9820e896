// Remap manager from a reset, checked to send no build in the cycle of a commit or the next.
module ldr_remap_mgr_build_env (
  input  logic         clk,
  input  logic [7:0]   rst_port_n,
  input  logic [7:0]   rst_status_n,
  input  logic         rst_centre_n,
  input  logic [63:0]  lane_down_q,
  input  logic [7:0]   drained,
  input  logic [7:0]   built,
  input  logic [7:0]   replay_done,
  input  logic         lanes_req_valid,
  input  logic [2:0]   lanes_req_port,
  input  logic [7:0]   lanes_req_mask,
  input  logic         buffer_empty,
  input  logic         mbist_busy,
  input  logic         mbist_request
);

  // RESET AT THE START
  logic [1:0] start_count = 2'd0;
  logic       started;

  assign started = (start_count == 2'd2);

  always_ff @(posedge clk) begin
    if (!started) begin
      start_count <= start_count + 2'd1;
    end
  end

  // MANAGER
  logic [7:0]   stall;
  logic [7:0]   build;
  logic [63:0]  build_mask;
  logic [7:0]   commit;
  logic [7:0]   ingress_direct;
  logic [7:0]   ingress_gather;
  logic         mbist_grant;
  logic         mbist_deny;
  logic         buffer_held;
  logic [2:0]   buffer_owner;
  logic         buffer_start;
  logic [63:0]  status_active;
  logic [63:0]  status_lane_down;
  logic [15:0]  status_state;
  logic [7:0]   status_holds_buffer;
  logic [127:0] status_remaps;
  logic [7:0]   event_port_failed;
  logic [7:0]   event_remap_done;

  ldr_remap_mgr u_manager (
    .clk                 (clk),
    .rst_port_n          (started ? rst_port_n : 8'd0),
    .rst_status_n        (started ? rst_status_n : 8'd0),
    .rst_centre_n        (started && rst_centre_n),
    .lane_down_q         (lane_down_q),
    .drained             (drained),
    .built               (built),
    .stall               (stall),
    .build               (build),
    .build_mask          (build_mask),
    .commit              (commit),
    .ingress_direct      (ingress_direct),
    .ingress_gather      (ingress_gather),
    .replay_done         (replay_done),
    .lanes_req_valid     (lanes_req_valid),
    .lanes_req_port      (lanes_req_port),
    .lanes_req_mask      (lanes_req_mask),
    .buffer_empty        (buffer_empty),
    .mbist_busy          (mbist_busy),
    .mbist_request       (mbist_request),
    .mbist_grant         (mbist_grant),
    .mbist_deny          (mbist_deny),
    .buffer_held         (buffer_held),
    .buffer_owner        (buffer_owner),
    .buffer_start        (buffer_start),
    .status_active       (status_active),
    .status_lane_down    (status_lane_down),
    .status_state        (status_state),
    .status_holds_buffer (status_holds_buffer),
    .status_remaps       (status_remaps),
    .event_port_failed   (event_port_failed),
    .event_remap_done    (event_remap_done)
  );

  // CHECK
  // The tile relay delays build and commit alike, so the spacing here is the spacing at the tile.
  logic [7:0] last_commit_q;

  always_ff @(posedge clk) begin
    last_commit_q <= commit;
  end

  always_comb begin
    if (started) begin
      no_build_beside_commit: assert ((build & (commit | last_commit_q)) == 8'd0);
    end
  end

endmodule
