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
  logic         steer_q;
  logic         direct_open_q;           // direct path open, reset released
  logic         gather_open_q;           // gather path open and under the limit
  logic [7:0]   count_q;                 // gathered words, counted from gather_valid
  logic         hold_q;
  logic         at_limit;
  logic         one_below;
  logic         gather_stop;
  logic         open;
  logic         load;
  logic         data_clk;
  logic [639:0] data_q;

  // READY
  // rx_ready is one gate between flops and the pin, and in_ready has no other load on its way to it.
  assign rx_ready = (direct_open_q & in_ready) | gather_open_q;

  // GATHER LIMIT
  // The count lags the pin by one cycle, so gather_valid supplies the word taken in the last cycle
  // and rx_valid the one that may be taken now.
  assign at_limit = (count_q >= GATHER_LIMIT) | ((count_q == GATHER_LIMIT - 8'd1) & gather_valid);
  assign one_below = ((count_q == GATHER_LIMIT - 8'd1) & ~gather_valid) | ((count_q == GATHER_LIMIT - 8'd2) & gather_valid);
  assign gather_stop = at_limit | (one_below & rx_valid & gather_open_q);

  // CONTROL
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      steer_q <= 1'b0;
      direct_open_q <= 1'b0;
      gather_open_q <= 1'b0;
      count_q <= 8'd0;
      in_valid <= 1'b0;
      gather_valid <= 1'b0;
      gather_flush <= 1'b0;
      hold_q <= 1'b0;
      replay_done <= 1'b0;
    end else begin
      steer_q <= gather;
      direct_open_q <= rst_n & direct & ~gather;
      gather_open_q <= rst_n & gather & ~(steer_q & gather_stop);
      count_q <= steer_q ? count_q + {7'd0, gather_valid} : 8'd0;
      in_valid <= in_ready & ((rx_valid & direct_open_q) | hold_q);
      gather_valid <= rx_valid & gather_open_q;
      gather_flush <= steer_q & ~gather;
      hold_q <= replay_load | (hold_q & ~in_ready);
      replay_done <= replay_flush;
    end
  end

  assign replay_hold = hold_q;

  // WORD REGISTER
  // The register loads in every cycle in which a path is open, so that neither the pin's rx_valid
  // nor the tile's in_ready reaches the clock-gate enable. A word is read by the tile or the gather
  // chain in the cycle after it is taken, before the next load.
  assign open = direct_open_q | gather_open_q;
  assign load = open | replay_load;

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
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_q;
    if (!rst_q && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  property no_load_over_held_word;
    @(posedge clk) disable iff (!rst_q || !reset_seen) hold_q |-> !open && !replay_load;
  endproperty
  assert property (no_load_over_held_word);

  property gather_within_limit;
    @(posedge clk) disable iff (!rst_q || !reset_seen) count_q + {7'd0, gather_valid} <= GATHER_LIMIT;
  endproperty
  assert property (gather_within_limit);

endmodule
