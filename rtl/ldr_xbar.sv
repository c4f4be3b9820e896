// Lane crossbar that moves one window slice into each lane register per beat.
module ldr_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [639:0] slot_0,
  input  logic [639:0] slot_1,
  input  logic [23:0]  sel_pos,
  input  logic [7:0]   sel_slot,
  input  logic [7:0]   issue,
  output logic [7:0]   xbar_valid,
  output logic [639:0] xbar_data
);

  // SLICES
  logic [79:0] slice_0 [8];
  logic [79:0] slice_1 [8];

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    assign slice_0[s] = slot_0[80*s +: 80];
    assign slice_1[s] = slot_1[80*s +: 80];
  end

  // LANE REGISTERS
  for (genvar j = 0; j < 8; j++) begin : gen_lane
    logic        lane_clk;
    logic [2:0]  pos;
    logic [79:0] picked;
    logic [79:0] slice;

    assign pos = sel_pos[3*j +: 3];
    assign picked = sel_slot[j] ? slice_1[pos] : slice_0[pos];

    ldr_clock_gate u_gate (
      .clk       (clk),
      .enable    (issue[j]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      slice <= picked;
    end

    assign xbar_data[80*j +: 80] = slice;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= issue;
    end
  end

endmodule
