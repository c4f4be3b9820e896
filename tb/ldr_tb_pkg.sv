`timescale 1ns/1ps
// Lane adapter and MAC models for the lane distributor testbench.
package ldr_tb_pkg;
  import ldr_ref_pkg::*;

  // SERDES ADAPTER
  // Holds up to LANE_CREDITS slices and returns one credit pulse per slice that it consumes.
  class ldr_lane_adapter;
    int lane;
    int occupancy = 0;
    int consume_permille = 1000;
    int period = 1;                 // consumes at most one slice every period cycles
    int tick = 0;

    function new(int lane);
      this.lane = lane;
    endfunction

    // a slice arrives; returns 0 when the buffer overflows, i.e. the lane sent without a credit
    function bit deliver();
      occupancy++;
      return occupancy <= LANE_CREDITS;
    endfunction

    // consumes one slice that was held before this cycle; returns the credit pulse
    function bit consume(int held);
      tick++;
      if (period > 1 && tick % period != 0) return 0;
      if (held == 0 || consume_permille == 0) return 0;
      if (consume_permille < 1000 && $urandom_range(999) >= consume_permille) return 0;
      occupancy--;
      return 1;
    endfunction
  endclass

  // MAC DRIVER
  // Offers words on valid/ready and holds each word until it is taken.
  class ldr_mac_driver;
    int port;
    bit holding = 0;
    word_t word;
    int offer_permille = 0;
    bit sparse = 0;
    int burst_left = 0;
    int gap_left = 0;
    int words_left = -1;            // words still to offer, -1 without a limit
    longint serial = 0;

    function new(int port);
      this.port = port;
    endfunction

    function word_t random_word();
      word_t value;
      for (int i = 0; i < 20; i++) value[32*i +: 32] = $urandom();
      // port and serial in the top symbols help to read a mismatch
      value[639:632] = 8'(port);
      value[631:600] = 32'(serial);
      serial++;
      return value;
    endfunction

    // rx_valid for the coming edge
    function bit offer();
      if (holding) return 1;
      if (words_left == 0) return 0;
      if (sparse) begin
        if (gap_left > 0) begin
          gap_left--;
          return 0;
        end
        if (burst_left == 0) begin
          burst_left = 1 + $urandom_range(3);
          gap_left = $urandom_range(24);
          if (gap_left > 0) begin
            gap_left--;
            return 0;
          end
        end
        burst_left--;
      end
      else if (offer_permille == 0) return 0;
      else if (offer_permille < 1000 && $urandom_range(999) >= offer_permille) return 0;
      word = random_word();
      holding = 1;
      if (words_left > 0) words_left--;
      return 1;
    endfunction
  endclass
endpackage
