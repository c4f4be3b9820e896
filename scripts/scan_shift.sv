// Scan shift of every chain of a stitched netlist, checked for its length and inversion.
`timescale 1ps/1ps
module ldr_scan_shift;

  // CHAINS, PORT_WIDTH, LENGTH[] and FIRST_PORT come from the chain definition.
  `include "scan_chains.svh"

  localparam int PERIOD = 10000;
  localparam int LONGEST = max_length();
  localparam int CYCLES = 2 * LONGEST + 16;

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (LENGTH[i] > longest) longest = LENGTH[i];
    end
    return longest;
  endfunction

  logic clk = 1'b0;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  wire  [PORT_WIDTH-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

`ifdef LEVEL_TOP
  ldr_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .rx_valid      ('0),
    .rx_ready      (),
    .rx_data       ('0),
    .lane_valid    (),
    .lane_active   (),
    .lane_data     (),
    .lane_credit   ('0),
    .lane_down     ('0),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_irq       (),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tap_tms       (1'b1),
    .tap_tdi       (1'b0),
    .tap_tdo       (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  ldr_tile dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (1'b0),
    .in_data     ('0),
    .in_ready    (),
    .lane_valid  (),
    .lane_data   (),
    .lane_credit ('0),
    .lane_active (),
    .lane_down   ('0),
    .lane_down_q (),
    .stall       (1'b0),
    .build       (1'b0),
    .build_mask  ('0),
    .commit      (1'b0),
    .drained     (),
    .built       ()
  );
`endif

  // PATTERNS
  // A 23-bit PRBS a chain, each from its own seed, so that no shift of one pattern
  // matches itself within a chain's length.
  bit pattern [CHAINS][CYCLES + 1];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [22:0] lfsr = 23'h5a5a5 + 23'(c * 7919);
      for (int s = 0; s <= CYCLES; s++) begin
        pattern[c][s] = lfsr[0];
        lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
      end
    end
  end

  // SHIFT
  // scan_in changes after the falling edge and scan_out is sampled a quarter period
  // before the rising edge, after the end-of-chain lockup latch has opened.
  int compared [CHAINS];
  int mismatched [CHAINS];
  int unknown [CHAINS];

  initial begin
    for (int s = 0; s <= CYCLES; s++) begin
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[FIRST_PORT + c] = pattern[c][s];
      end
      #(PERIOD / 2 - PERIOD / 10 - 1);
      for (int c = 0; c < CHAINS; c++) begin
        if (s >= LENGTH[c]) begin
          logic expected;
          logic seen;
          expected = pattern[c][s - LENGTH[c]] ^ LENGTH[c][0];
          seen = scan_out[FIRST_PORT + c];
          compared[c]++;
          if ($isunknown(seen)) begin
            unknown[c]++;
          end else if (seen !== expected) begin
            mismatched[c]++;
          end
        end
      end
      #(PERIOD / 2 + PERIOD / 10);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d inversion %0d compared %0d mismatched %0d unknown %0d",
               FIRST_PORT + c, LENGTH[c], LENGTH[c] % 2, compared[c], mismatched[c], unknown[c]);
    end
    $display("SHIFT DONE cycles %0d", CYCLES);
    $finish;
  end

endmodule
