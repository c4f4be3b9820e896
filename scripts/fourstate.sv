// Four-state reset stimulus for ldr_top: no control output is X or Z once its reset has acted.
`timescale 1ps/1ps
module ldr_fourstate;

  localparam int CLK_HALF  = 340;
  localparam int HCLK_HALF = 1000;
  localparam int TCK_HALF  = 10000;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          tck = 1'b0;
  logic          rst_n = 1'b1;
  logic          hresetn = 1'b1;
  logic          trst_n = 1'b1;
  logic [7:0]    rx_valid = '0;
  logic [7:0]    rx_ready;
  logic [5119:0] rx_data = '0;
  logic [63:0]   lane_valid;
  logic [63:0]   lane_active;
  logic [5119:0] lane_data;
  logic [63:0]   lane_credit = '0;
  logic [63:0]   lane_down = '0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          ahb_irq;
  logic          tap_tms = 1'b1;
  logic          tap_tdi = 1'b0;
  logic          tap_tdo;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;
  always #TCK_HALF tck = ~tck;

  ldr_top dut (.*);

  // TILE CONTROL OUTPUTS
  logic [7:0] in_ready;
  logic [7:0] drained;
  logic [7:0] built;
  for (genvar p = 0; p < 8; p++) begin : gen_probe
    assign in_ready[p] = dut.gen_port[p].u_tile.in_ready;
    assign drained[p] = dut.gen_port[p].u_tile.drained;
    assign built[p] = dut.gen_port[p].u_tile.built;
  end

  // Each domain is checked from the first edge after its reset has acted until the end.
  bit core_armed;
  bit bus_armed;
  bit tap_armed;
  int core_unknown;
  int bus_unknown;
  int tap_unknown;
  int samples;

  task automatic report_unknown(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      if ($isunknown({rx_ready, lane_valid, lane_active, in_ready, drained, built})) begin
        core_unknown++;
        if (core_unknown <= 8) begin
          report_unknown("rx_ready", 64'(rx_ready));
          report_unknown("lane_valid", lane_valid);
          report_unknown("lane_active", lane_active);
          report_unknown("tile in_ready", 64'(in_ready));
          report_unknown("tile drained", 64'(drained));
          report_unknown("tile built", 64'(built));
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (bus_armed && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      bus_unknown++;
      if (bus_unknown <= 8) begin
        $display("UNKNOWN hreadyout %b hresp %b irq %b at %0t ps", ahb_hreadyout, ahb_hresp, ahb_irq, $time);
      end
    end
  end

  always @(posedge tck) begin
    if (tap_armed && $isunknown(tap_tdo)) begin
      tap_unknown++;
      if (tap_unknown <= 8) begin
        $display("UNKNOWN tap_tdo %b at %0t ps", tap_tdo, $time);
      end
    end
  end

  // RESET SEQUENCE
  // Each reset at the specification's minimum length, the domains one after another,
  // so that each output is judged only on its own reset.
  initial begin
    // Assertions see only X before the resets, so they start once every reset has acted.
    $assertoff;
    repeat (2) @(posedge tck);
    trst_n = 1'b0;
    @(posedge tck);
    #1;
    trst_n = 1'b1;
    tap_armed = 1'b1;

    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    bus_armed = 1'b1;

    @(posedge clk);
    #1;
    rst_n = 1'b0;
    // Two synchronizer stages, the copies at the ports and the tile's own copy.
    repeat (5) @(posedge clk);
    core_armed = 1'b1;
    repeat (11) @(posedge clk);
    $asserton;
    #1;
    rst_n = 1'b1;

    // Idle traffic after release: the initial commits of the remap manager run here.
    repeat (400) @(posedge clk);
    tap_tms = 1'b0;
    repeat (8) @(posedge tck);

    $display("FIGURE fourstate_core_samples %0d", samples);
    $display("FIGURE fourstate_unknown_core %0d", core_unknown);
    $display("FIGURE fourstate_unknown_bus %0d", bus_unknown);
    $display("FIGURE fourstate_unknown_tap %0d", tap_unknown);
    if (core_unknown == 0 && bus_unknown == 0 && tap_unknown == 0 && samples > 400) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
