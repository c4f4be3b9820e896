// Port tile: word window, lane calendar, crossbar, lane FIFOs and lane output registers.
module ldr_tile #(parameter int FIFO_DEPTH = 10, parameter int LANE_CREDITS = 8) (
  input  logic         clk,
  input  logic         rst_n,        // synchronous, active low, from the top's reset synchronizer
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,     // tied low in RTL
  input  logic         in_valid,     // word offered this cycle; the tile always takes it
  input  logic [639:0] in_data,
  output logic         in_ready,     // flop: a word may be offered in the NEXT cycle
  output logic [7:0]   lane_valid,
  output logic [639:0] lane_data,
  input  logic [7:0]   lane_credit,
  output logic [7:0]   lane_active,
  input  logic [7:0]   lane_down,    // straight from the top pins
  output logic [7:0]   lane_down_q,  // pin register, to the remap manager
  input  logic         stall,        // level, from the manager's register
  input  logic         build,        // one-cycle pulse: build the shadow calendar from build_mask
  input  logic [7:0]   build_mask,   // stable while build is high
  input  logic         commit,       // one-cycle pulse: copy shadow to active
  output logic         drained,      // flop
  output logic         built         // flop: shadow complete for the last build
);

  // LOCAL REGISTERS
  logic reset_q;
  logic commit_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      commit_q <= 1'b0;
      lane_down_q <= '0;
    end else begin
      commit_q <= commit;
      lane_down_q <= lane_down;
    end
  end

  // The flow stitches the chains, so the scan ports stay open here.
  assign scan_out = '0;

  // CALENDAR
  logic [7:0]  cur_use;
  logic [23:0] cur_pos;
  logic [7:0]  cur_from_b;
  logic        cur_retire;
  logic [7:0]  next_use;
  logic [7:0]  next_from_b;
  logic        next_retire;
  logic [7:0]  peek_use;
  logic        peek_retire;
  logic        live;
  logic        done;
  logic        retire;

  ldr_calendar u_calendar (
    .clk         (clk),
    .rst_n       (reset_q),
    .scan_en     (scan_en),
    .build       (build),
    .build_mask  (build_mask),
    .commit      (commit_q),
    .advance     (done),
    .cur_use     (cur_use),
    .cur_pos     (cur_pos),
    .cur_from_b  (cur_from_b),
    .cur_retire  (cur_retire),
    .next_use    (next_use),
    .next_from_b (next_from_b),
    .next_retire (next_retire),
    .peek_use    (peek_use),
    .peek_retire (peek_retire),
    .lane_active (lane_active),
    .live        (live),
    .built       (built)
  );

  // WINDOW
  logic         a_valid;
  logic         b_valid;
  logic         head_next;
  logic [639:0] slot_0;
  logic [639:0] slot_1;
  logic [7:0]   sel_slot;

  ldr_window u_window (
    .clk       (clk),
    .rst_n     (reset_q),
    .scan_en   (scan_en),
    .commit    (commit_q),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .retire    (retire),
    .a_valid   (a_valid),
    .b_valid   (b_valid),
    .head_next (head_next),
    .slot_0    (slot_0),
    .slot_1    (slot_1)
  );

  // CROSSBAR
  logic [7:0]   issue;
  logic [7:0]   xbar_valid;
  logic [639:0] xbar_data;

  ldr_xbar u_xbar (
    .clk        (clk),
    .rst_n      (reset_q),
    .scan_en    (scan_en),
    .slot_0     (slot_0),
    .slot_1     (slot_1),
    .sel_pos    (cur_pos),
    .sel_slot   (sel_slot),
    .issue      (issue),
    .xbar_valid (xbar_valid),
    .xbar_data  (xbar_data)
  );

  // LANES
  logic [7:0] fifo_room;
  logic [7:0] room_if_issue;
  logic [7:0] room_if_idle;
  logic [7:0] room2_if_issue;
  logic [7:0] room2_if_idle;
  logic [7:0] lane_idle;

  for (genvar l = 0; l < 8; l++) begin : gen_lane
    ldr_lane_fifo #(
      .FIFO_DEPTH   (FIFO_DEPTH),
      .LANE_CREDITS (LANE_CREDITS)
    ) u_fifo (
      .clk            (clk),
      .rst_n          (reset_q),
      .scan_en        (scan_en),
      .commit         (commit_q),
      .lane_active    (lane_active[l]),
      .issue          (issue[l]),
      .push           (xbar_valid[l]),
      .push_data      (xbar_data[80*l +: 80]),
      .lane_credit    (lane_credit[l]),
      .lane_valid     (lane_valid[l]),
      .lane_data      (lane_data[80*l +: 80]),
      .fifo_room      (fifo_room[l]),
      .room_if_issue  (room_if_issue[l]),
      .room_if_idle   (room_if_idle[l]),
      .room2_if_issue (room2_if_issue[l]),
      .room2_if_idle  (room2_if_idle[l]),
      .lane_idle      (lane_idle[l])
    );
  end

  // CONTROL
  ldr_tile_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (reset_q),
    .stall          (stall),
    .commit         (commit_q),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .a_valid        (a_valid),
    .b_valid        (b_valid),
    .head_next      (head_next),
    .live           (live),
    .cur_use        (cur_use),
    .cur_from_b     (cur_from_b),
    .cur_retire     (cur_retire),
    .next_use       (next_use),
    .next_from_b    (next_from_b),
    .next_retire    (next_retire),
    .peek_use       (peek_use),
    .peek_retire    (peek_retire),
    .fifo_room      (fifo_room),
    .room_if_issue  (room_if_issue),
    .room_if_idle   (room_if_idle),
    .room2_if_issue (room2_if_issue),
    .room2_if_idle  (room2_if_idle),
    .lane_idle      (lane_idle),
    .issue          (issue),
    .sel_slot       (sel_slot),
    .done           (done),
    .retire         (retire),
    .drained        (drained)
  );

endmodule
