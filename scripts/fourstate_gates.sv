// Four-state reset run of a routed netlist: every control output is reported with its unknown bits after reset.
`timescale 1ps/1ps
module ldr_fourstate_gates;

  localparam int CLK_HALF  = 340;
  localparam int HCLK_HALF = 1000;
  localparam int TCK_HALF  = 10000;

  // Each domain's outputs are judged from the first edge after its reset has acted until the end.
  bit core_armed;
  bit bus_armed;
  bit tap_armed;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #CLK_HALF clk = ~clk;

  // One sticky flag a bit, so that a bit counts once however often it is unknown.
  class output_record;
    string name;
    int width;
    logic [63:0] unknown_bits;
    bit reported;

    function new(string name, int width);
      this.name = name;
      this.width = width;
      this.unknown_bits = '0;
    endfunction

    function void sample(logic [63:0] value);
      for (int i = 0; i < width; i++) begin
        if ($isunknown(value[i]) && !unknown_bits[i]) begin
          unknown_bits[i] = 1'b1;
          if (!reported) begin
            reported = 1'b1;
            $display("UNKNOWN %s[%0d] first at %0t ps", name, i, $time);
          end
        end
      end
    endfunction

    function void report();
      $display("OUTPUT %s width %0d unknown %0d", name, width, $countones(unknown_bits));
    endfunction
  endclass

`ifdef LEVEL_TOP

  // TOP
  logic          hclk = 1'b0;
  logic          tck = 1'b0;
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
  wire           ahb_hready;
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

  always #HCLK_HALF hclk = ~hclk;
  always #TCK_HALF tck = ~tck;

  // The only slave on the bus, so its own hreadyout is the bus's hready.
  assign ahb_hready = ahb_hreadyout;

  ldr_top dut (.*);

  // CONTROL OUTPUTS
  output_record rx_ready_record = new("rx_ready", 8);
  output_record lane_valid_record = new("lane_valid", 64);
  output_record lane_active_record = new("lane_active", 64);
  output_record hreadyout_record = new("ahb_hreadyout", 1);
  output_record hresp_record = new("ahb_hresp", 1);
  output_record irq_record = new("ahb_irq", 1);
  output_record tdo_record = new("tap_tdo", 1);

  always @(negedge clk) begin
    if (core_armed) begin
      rx_ready_record.sample(64'(rx_ready));
      lane_valid_record.sample(64'(lane_valid));
      lane_active_record.sample(64'(lane_active));
    end
  end

  always @(negedge hclk) begin
    if (bus_armed) begin
      hreadyout_record.sample(64'(ahb_hreadyout));
      hresp_record.sample(64'(ahb_hresp));
      irq_record.sample(64'(ahb_irq));
    end
  end

  // tap_tdo changes on the falling edge of tck.
  always @(posedge tck) begin
    if (tap_armed) tdo_record.sample(64'(tap_tdo));
  end

  // REGISTER PORT AND TAP STEPS
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      if (wait_cycles == 32) begin
        $display("TIMEOUT write to %h not answered at %0t ps", address, $time);
        break;
      end
    end
    #1;
    ahb_hwdata = '0;
  endtask

  task automatic tap_step(logic tms, logic tdi);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
  endtask

  task automatic tap_scan_ir(logic [3:0] instruction);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_scan_dr(int length, logic [31:0] data);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // RESET SEQUENCE AND RUN
  // Each reset at the specification's minimum length, the domains one after another, so that
  // each output is judged only on its own reset.
  // ACTIVITY
  // Known ones on the outputs show that the run reached the commits, the wait states and the shifts.
  int active_lanes;
  int wait_states;
  int tdo_ones;

  always @(negedge clk) if (core_armed) active_lanes = $countones(lane_active);
  always @(negedge hclk) if (bus_armed && ahb_hreadyout === 1'b0) wait_states++;
  always @(posedge tck) if (tap_armed && tap_tdo === 1'b1) tdo_ones++;

  initial begin
    repeat (2) @(posedge tck);
    $display("START unknown_ports %0d", $countones({$isunknown(rx_ready), $isunknown(lane_valid), $isunknown(lane_active),
                                              $isunknown(ahb_hreadyout), $isunknown(ahb_hresp), $isunknown(ahb_irq),
                                              $isunknown(tap_tdo)}));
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
    #1;
    rst_n = 1'b1;

    // Idle after release: the first commits of every port run here.
    repeat (400) @(posedge clk);

    // Every interrupt enabled, then a core write that waits on the hclk-clk handshake.
    ahb_write(12'h00C, 32'h0007FFFF);
    ahb_write(12'h104, 32'h000000FF);

    // An MBIST run of every SRAM started from the TAP, and its status shifted out while it runs.
    // tap_tdo shows the tck half of the start and status handshakes only through a status bit at
    // 1, because a status load with an unknown enable keeps a bit that is 0 on both sides known.
    tap_step(1'b0, 1'b0);
    tap_scan_ir(4'b1000);
    tap_scan_dr(32, 32'h00000001);
    repeat (8) tap_step(1'b0, 1'b0);
    tap_scan_dr(32, 32'h00000000);
    tap_scan_ir(4'b0001);
    tap_scan_dr(32, 32'h00000000);
    repeat (4) tap_step(1'b0, 1'b0);

    rx_ready_record.report();
    lane_valid_record.report();
    lane_active_record.report();
    hreadyout_record.report();
    hresp_record.report();
    irq_record.report();
    tdo_record.report();
    $display("ACTIVITY active_lanes %0d", active_lanes);
    $display("ACTIVITY wait_states %0d", wait_states);
    $display("ACTIVITY tdo_ones %0d", tdo_ones);
    $display("FOURSTATE DONE at %0t ps", $time);
    $finish;
  end

`else

  // TILE
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         in_valid = 1'b0;
  logic [639:0] in_data = '0;
  logic         in_ready;
  logic [7:0]   lane_valid;
  logic [639:0] lane_data;
  logic [7:0]   lane_credit = '0;
  logic [7:0]   lane_active;
  logic [7:0]   lane_down = '0;
  logic [7:0]   lane_down_q;
  logic         stall = 1'b0;
  logic         build = 1'b0;
  logic [7:0]   build_mask = '0;
  logic         commit = 1'b0;
  logic         drained;
  logic         built;

  ldr_tile dut (.*);

  // CONTROL OUTPUTS
  output_record in_ready_record = new("in_ready", 1);
  output_record lane_valid_record = new("lane_valid", 8);
  output_record lane_active_record = new("lane_active", 8);
  output_record lane_down_q_record = new("lane_down_q", 8);
  output_record drained_record = new("drained", 1);
  output_record built_record = new("built", 1);

  always @(negedge clk) begin
    if (core_armed) begin
      in_ready_record.sample(64'(in_ready));
      lane_valid_record.sample(64'(lane_valid));
      lane_active_record.sample(64'(lane_active));
      lane_down_q_record.sample(64'(lane_down_q));
      drained_record.sample(64'(drained));
      built_record.sample(64'(built));
    end
  end

  // SOURCE AND ADAPTERS
  // A word follows every cycle of in_ready while feeding, and each slice is credited back in the
  // next cycle. Unknown outputs are taken as low here, so that they are reported and not spread.
  bit feeding;

  always @(posedge clk) begin
    in_valid <= feeding && in_ready === 1'b1;
    for (int lane = 0; lane < 8; lane++) lane_credit[lane] <= lane_valid[lane] === 1'b1;
  end

  task automatic wait_for_built();
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(posedge clk);
      if (built === 1'b1) return;
    end
    $display("TIMEOUT no built at %0t ps", $time);
  endtask

  task automatic wait_for_drained();
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      if (drained === 1'b1) return;
    end
    $display("TIMEOUT no drained at %0t ps", $time);
  endtask

  // RESET SEQUENCE AND RUN
  // The tile's reset is the top's synchronized core reset, low for the specification's 16 cycles.
  // ACTIVITY
  int slices;
  int built_cycles;
  int drained_cycles;

  always @(negedge clk) begin
    if (core_armed) begin
      for (int lane = 0; lane < 8; lane++) slices += lane_valid[lane] === 1'b1;
      built_cycles += built === 1'b1;
      drained_cycles += drained === 1'b1;
    end
  end

  initial begin
    repeat (2) @(posedge clk);
    $display("START unknown_ports %0d", $countones({$isunknown(in_ready), $isunknown(lane_valid), $isunknown(lane_active),
                                              $isunknown(lane_down_q), $isunknown(drained), $isunknown(built)}));
    #1;
    rst_n = 1'b0;
    // The tile's own copy of the reset and the edge that resets its flops.
    repeat (2) @(posedge clk);
    core_armed = 1'b1;
    repeat (14) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // The first build and commit of every lane, as the top's remap manager sends them.
    repeat (4) @(posedge clk);
    #1;
    build = 1'b1;
    build_mask = 8'hFF;
    @(posedge clk);
    #1;
    build = 1'b0;
    wait_for_built();
    #1;
    commit = 1'b1;
    @(posedge clk);
    #1;
    commit = 1'b0;

    // Traffic, then a stall until the tile has drained.
    feeding = 1'b1;
    repeat (40) @(posedge clk);
    #1;
    feeding = 1'b0;
    stall = 1'b1;
    wait_for_drained();
    repeat (4) @(posedge clk);
    #1;
    stall = 1'b0;
    repeat (20) @(posedge clk);

    in_ready_record.report();
    lane_valid_record.report();
    lane_active_record.report();
    lane_down_q_record.report();
    drained_record.report();
    built_record.report();
    $display("ACTIVITY slices %0d", slices);
    $display("ACTIVITY built_cycles %0d", built_cycles);
    $display("ACTIVITY drained_cycles %0d", drained_cycles);
    $display("FOURSTATE DONE at %0t ps", $time);
    $finish;
  end

`endif

endmodule
