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

  // tck can be stopped low, and resumes on its own grid.
  bit tck_stopped;

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;
  always #TCK_HALF if (!tck_stopped || tck) tck = ~tck;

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

  // MBIST START REQUESTS
  logic [1:0] mbist_req_valid;
  assign mbist_req_valid = {dut.tap_mbist_valid, dut.ahb_mbist_valid};

  // TCK HALF OF THE TAP'S MBIST HANDSHAKES
  // Its comparisons take an unknown toggle as false, so in RTL an unreset synchronizer never reaches
  // tap_tdo, while in a netlist the load mux carries it round the loop. It is judged here directly.
  logic [26:0] tap_handshake;
  assign tap_handshake = {dut.u_tap.start_pending, dut.u_tap.pending_select, dut.u_tap.start_req,
                          dut.u_tap.start_select, dut.u_tap.start_ack_tck, dut.u_tap.u_start_ack_sync.first_stage,
                          dut.u_tap.status_req_tck, dut.u_tap.u_status_req_sync.first_stage,
                          dut.u_tap.status_ack, dut.u_tap.mbist_status};

  // Each domain is checked from the first edge after its reset has acted until the end.
  bit core_armed;
  bit bus_armed;
  bit tap_armed;
  bit handshake_armed;
  int core_unknown;
  int bus_unknown;
  int tap_unknown;
  int handshake_unknown;
  int samples;

  task automatic report_unknown(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      $display("UNKNOWN %s = %b at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      samples++;
      if ($isunknown({rx_ready, lane_valid, lane_active, in_ready, drained, built, mbist_req_valid})) begin
        core_unknown++;
        if (core_unknown <= 8) begin
          report_unknown("rx_ready", 64'(rx_ready));
          report_unknown("lane_valid", lane_valid);
          report_unknown("lane_active", lane_active);
          report_unknown("tile in_ready", 64'(in_ready));
          report_unknown("tile drained", 64'(drained));
          report_unknown("tile built", 64'(built));
          report_unknown("mbist_req_valid (TAP, register port)", 64'(mbist_req_valid));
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

  task automatic check_handshake();
    if ($isunknown(tap_handshake)) begin
      handshake_unknown++;
      if (handshake_unknown <= 8) begin
        $display("UNKNOWN tap handshake %b at %0t ps", tap_handshake, $time);
      end
    end
  endtask

  always @(posedge tck) begin
    if (handshake_armed) check_handshake();
  end

  // Edges of tck while rst_n is low, against the case asked for
  int reset_tck_edges;

  always @(posedge tck or negedge tck) begin
    if (rst_n === 1'b0) reset_tck_edges++;
  end

  // TAP STEPS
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

  task automatic tap_scan_dr(int length, logic [31:0] data, output logic [31:0] captured);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i]);
      captured[i] = tap_tdo;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // RESET SEQUENCE
  // Each reset at the specification's minimum length, the domains one after another,
  // so that each output is judged only on its own reset. With +tck_edges=0 tck is stopped
  // through the whole rst_n pulse, and with +tck_edges=1 exactly one rising edge falls inside it.
  int tck_edges = 0;
  logic [31:0] status_idle;
  logic [31:0] status_start;
  logic [31:0] status_busy;

  initial begin
    void'($value$plusargs("tck_edges=%d", tck_edges));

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

    // rst_n falls 4.3 to 5 ns before a rising tck edge and lasts 10.9 ns, so that edge is the
    // only one inside the pulse. With tck stopped it stays low until 100 clk cycles after the release.
    @(negedge tck);
    if (tck_edges == 0) tck_stopped = 1'b1;
    #(TCK_HALF - 5000);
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
    check_handshake();
    handshake_armed = 1'b1;
    repeat (100) @(posedge clk);
    tck_stopped = 1'b0;

    // Idle traffic after release: the initial commits of the remap manager run here.
    repeat (300) @(posedge clk);

    // MBIST status after the reset, then a TAP start of every SRAM and the status while it runs.
    // The busy bit read as 1 shows that the status came through the handshake.
    tap_step(1'b0, 1'b0);
    tap_scan_ir(4'b1000);
    tap_scan_dr(32, 32'h00000000, status_idle);
    tap_scan_dr(32, 32'h00000001, status_start);
    repeat (8) tap_step(1'b0, 1'b0);
    tap_scan_dr(32, 32'h00000000, status_busy);
    repeat (4) tap_step(1'b0, 1'b0);

    $display("MBIST status after the reset %h, at the start %h, in the run %h", status_idle, status_start, status_busy);
    $display("FIGURE fourstate_reset_tck_edges %0d", reset_tck_edges);
    $display("FIGURE fourstate_core_samples %0d", samples);
    $display("FIGURE fourstate_mbist_busy_read %b", status_busy[4]);
    $display("FIGURE fourstate_unknown_core %0d", core_unknown);
    $display("FIGURE fourstate_unknown_bus %0d", bus_unknown);
    $display("FIGURE fourstate_unknown_tap %0d", tap_unknown);
    $display("FIGURE fourstate_unknown_tap_handshake %0d", handshake_unknown);
    if (core_unknown == 0 && bus_unknown == 0 && tap_unknown == 0 && handshake_unknown == 0 && samples > 400
        && status_busy[4] === 1'b1 && reset_tck_edges == tck_edges) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
