// Shadow and active lane calendars with the registered selects of the current and coming phases.
module ldr_calendar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        build,
  input  logic [7:0]  build_mask,
  input  logic        commit,         // registered commit
  input  logic        advance,        // beat done, move to the next phase
  output logic [7:0]  cur_use,
  output logic [23:0] cur_pos,
  output logic [7:0]  cur_from_b,
  output logic        cur_retire,
  output logic [7:0]  next_use,
  output logic [7:0]  next_from_b,
  output logic        next_retire,
  output logic [7:0]  peek_use,       // phase after next
  output logic        peek_retire,
  output logic [7:0]  lane_active,
  output logic        live,           // an active calendar with at least one lane
  output logic        built
);

  // Row of one phase: [7:0] use, [31:8] pos, [39:32] from_b, [40] retire.
  localparam int ROW = 41;

  // BUILD SEQUENCER
  logic [7:0]     mask;
  logic           building;
  logic [2:0]     build_phase;
  logic [2:0]     base;              // (phase * k) mod 8
  logic [3:0]     lane_count;
  logic [2:0]     rank [8];
  logic [ROW-1:0] build_row;

  always_comb begin
    lane_count = '0;
    for (int j = 0; j < 8; j++) begin
      rank[j] = lane_count[2:0];
      lane_count = lane_count + {3'b000, mask[j]};
    end
  end

  always_comb begin
    logic [3:0] stream;
    build_row = '0;
    for (int j = 0; j < 8; j++) begin
      stream = {1'b0, base} + {1'b0, rank[j]};
      build_row[j] = mask[j];
      build_row[8 + 3*j +: 3] = stream[2:0];
      build_row[32 + j] = stream[3];
    end
    build_row[40] = ({1'b0, base} + lane_count) > 4'd7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask <= '0;
      building <= 1'b0;
      build_phase <= '0;
      base <= '0;
      built <= 1'b0;
    end else if (build) begin
      mask <= build_mask;
      building <= 1'b1;
      build_phase <= '0;
      base <= '0;
      built <= 1'b0;
    end else begin
      if (building) begin
        build_phase <= build_phase + 3'd1;
        base <= base + lane_count[2:0];
        if (build_phase == 3'd7) begin
          building <= 1'b0;
          built <= 1'b1;
        end
      end
      if (commit) begin
        built <= 1'b0;
      end
    end
  end

  // SHADOW CALENDAR
  logic [ROW-1:0] shadow [8];

  for (genvar c = 0; c < 8; c++) begin : gen_shadow
    logic           row_clk;
    logic [ROW-1:0] row;

    ldr_clock_gate u_gate (
      .clk       (clk),
      .enable    (building && build_phase == 3'(c)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= build_row;
    end

    assign shadow[c] = row;
  end

  // ACTIVE CALENDAR
  logic           active_clk;
  logic [ROW-1:0] active [8];

  ldr_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int c = 0; c < 8; c++) begin
      active[c] <= shadow[c];
    end
  end

  // PHASE SELECTS
  // The rows two and three phases ahead are picked with the one-hot phase, so an advance only
  // chooses between registered values.
  logic [7:0]     phase;
  logic [ROW-1:0] row_ahead_2;
  logic [ROW-1:0] row_ahead_3;

  always_comb begin
    row_ahead_2 = '0;
    row_ahead_3 = '0;
    for (int c = 0; c < 8; c++) begin
      row_ahead_2 = row_ahead_2 | (active[c] & {ROW{phase[(c + 6) % 8]}});
      row_ahead_3 = row_ahead_3 | (active[c] & {ROW{phase[(c + 5) % 8]}});
    end
  end

  // Only use and retire bits are reset. Positions and from_b only steer data while no lane is
  // in use, so they stay off the reset and commit fan-out.
  logic [7:0]  cur_use_q;
  logic        cur_retire_q;
  logic [7:0]  next_use_q;
  logic        next_retire_q;
  logic [23:0] cur_pos_q;
  logic [7:0]  cur_from_b_q;
  logic [23:0] next_pos_q;
  logic [7:0]  next_from_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 8'b0000_0001;
      cur_use_q <= '0;
      cur_retire_q <= 1'b0;
      next_use_q <= '0;
      next_retire_q <= 1'b0;
      peek_use <= '0;
      peek_retire <= 1'b0;
      lane_active <= '0;
      live <= 1'b0;
    end else if (commit) begin
      phase <= 8'b0000_0001;
      cur_use_q <= shadow[0][7:0];
      cur_retire_q <= shadow[0][40];
      next_use_q <= shadow[1][7:0];
      next_retire_q <= shadow[1][40];
      peek_use <= shadow[2][7:0];
      peek_retire <= shadow[2][40];
      lane_active <= mask;
      live <= |mask;
    end else if (advance) begin
      phase <= {phase[6:0], phase[7]};
      cur_use_q <= next_use_q;
      cur_retire_q <= next_retire_q;
      next_use_q <= row_ahead_2[7:0];
      next_retire_q <= row_ahead_2[40];
      peek_use <= row_ahead_3[7:0];
      peek_retire <= row_ahead_3[40];
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      cur_pos_q <= shadow[0][31:8];
      cur_from_b_q <= shadow[0][39:32];
      next_pos_q <= shadow[1][31:8];
      next_from_b_q <= shadow[1][39:32];
    end else if (advance) begin
      cur_pos_q <= next_pos_q;
      cur_from_b_q <= next_from_b_q;
      next_pos_q <= row_ahead_2[31:8];
      next_from_b_q <= row_ahead_2[39:32];
    end
  end

  assign cur_use = cur_use_q;
  assign cur_pos = cur_pos_q;
  assign cur_from_b = cur_from_b_q;
  assign cur_retire = cur_retire_q;
  assign next_use = next_use_q;
  assign next_from_b = next_from_b_q;
  assign next_retire = next_retire_q;

endmodule
