// Ingress register of one port, steering words to its tile, the gather chain or from the scatter chain.
module ldr_ingress (
  input  logic         clk,
  input  logic         rst_n,            // per-port copy of the synchronized reset
  input  logic         scan_en,

  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [639:0] rx_data,

  output logic         in_valid,
  output logic [639:0] in_data,
  input  logic         in_ready,

  input  logic         direct,           // words go straight to the tile
  input  logic         gather,           // words go to the gather chain
  output logic         replay_done,      // end marker of the replay arrived

  output logic         gather_valid,
  output logic         gather_flush,     // last word of this hold has left the ingress

  input  logic         replay_load,
  input  logic         replay_flush,
  input  logic [639:0] replay_data,
  output logic         replay_hold       // a replayed word waits for the tile
);

  localparam logic [7:0] GATHER_LIMIT = 8'd246;

  logic         rst_q;
  logic         direct_q;
  logic         steer_q;
  logic         gather_ready_q;
  logic [7:0]   count_q;
  logic         hold_q;
  logic         ready;
  logic         accept;
  logic         limit_next;
  logic         load;
  logic         data_clk;
  logic [639:0] data_q;

  // READY
  // rx_ready is a mux of flops: the tile's in_ready and the local gather flag, selected by the steer flop.
  assign ready = steer_q ? gather_ready_q : (direct_q & in_ready);
  assign rx_ready = rst_q & ready;
  assign accept = rx_valid & rx_ready;

  // gather stop at 246 words in this hold
  assign limit_next = (count_q >= GATHER_LIMIT) | ((count_q == GATHER_LIMIT - 8'd1) & accept);

  // CONTROL
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      direct_q <= 1'b0;
      steer_q <= 1'b0;
      gather_ready_q <= 1'b0;
      count_q <= 8'd0;
      in_valid <= 1'b0;
      gather_valid <= 1'b0;
      gather_flush <= 1'b0;
      hold_q <= 1'b0;
      replay_done <= 1'b0;
    end else begin
      direct_q <= direct;
      steer_q <= gather;
      gather_ready_q <= gather & ~(steer_q & limit_next);
      count_q <= steer_q ? count_q + {7'd0, accept} : 8'd0;
      in_valid <= (accept & ~steer_q) | (hold_q & in_ready);
      gather_valid <= accept & steer_q;
      gather_flush <= steer_q & ~gather;
      hold_q <= replay_load | (hold_q & ~in_ready);
      replay_done <= replay_flush;
    end
  end

  assign replay_hold = hold_q;

  // WORD REGISTER
  // The register loads whenever rx_ready is high, so the pin's rx_valid stays off the clock-gate enable.
  assign load = ready | replay_load;

  ldr_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= replay_load ? replay_data : rx_data;
  end

  assign in_data = data_q;

  // ASSERTIONS
  property no_load_over_held_word;
    @(posedge clk) disable iff (!rst_q) hold_q |-> !ready && !replay_load;
  endproperty
  assert property (no_load_over_held_word);

  property gather_within_limit;
    @(posedge clk) disable iff (!rst_q) count_q <= GATHER_LIMIT;
  endproperty
  assert property (gather_within_limit);

endmodule
