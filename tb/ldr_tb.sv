`timescale 1ns/1ps
// Top-level testbench of the lane distributor, checked against the reference model.
module ldr_tb;
  import ldr_ref_pkg::*;
  import ldr_tb_pkg::*;

  // CLOCKS
  realtime clk_period = 0.680;
  realtime hclk_period = 2.0;
  realtime tck_period = 20.0;
  logic clk = 0;
  logic hclk = 0;
  logic tck = 0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period = value;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    #0.13;
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // the TAP driver can hold tck low, as a tester may stop it
  logic tck_hold;

  initial begin
    #1.7;
    forever begin
      #(tck_period / 2);
      if (tck || !tck_hold) tck = ~tck;
    end
  end

  // DUT
  // rst_n starts high and falls with the first reset. A simulator applies an
  // asynchronous clear only at an edge, so a reset held low from time zero would
  // leave uncleared every flop whose clock has no active edge during it.
  logic rst_n = 1;
  logic [7:0] rx_valid = 0;
  logic [7:0] rx_ready;
  logic [5119:0] rx_data = 0;
  logic [63:0] lane_valid;
  logic [63:0] lane_active;
  logic [5119:0] lane_data;
  logic [63:0] lane_credit = 0;
  logic [63:0] lane_down = 0;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;
  logic trst_n;
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = 0;
  logic [35:0] scan_out;

  ldr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .lane_valid(lane_valid),
    .lane_active(lane_active),
    .lane_data(lane_data),
    .lane_credit(lane_credit),
    .lane_down(lane_down),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ldr_ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp)
  );

  ldr_tap_driver tap (
    .tck(tck),
    .rst_n(rst_n),
    .trst_n(trst_n),
    .tms(tap_tms),
    .tdi(tap_tdi),
    .tdo(tap_tdo),
    .tck_hold(tck_hold)
  );

  // MODELS AND RUN STATE
  ldr_port_receiver receiver[PORTS];
  ldr_lane_adapter adapter[64];
  ldr_mac_driver mac[PORTS];
  ldr_remap_model remap = new();
  ldr_register_model registers = new();

  string test_name = "workload";
  bit verbose = 0;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;

  int rst_low = 0;
  int since_release = 0;
  bit core_started = 0;
  bit [63:0] last_active = 0;
  bit [63:0] last_down = 0;
  longint down_since[64];
  longint pending_resume[PORTS][$];
  bit check_resume[PORTS];
  longint worst_resume = -1;
  bit check_latency = 0;
  longint worst_latency = -1;
  longint worst_latency_k[9];
  longint commits[PORTS];
  bit failed_before[PORTS];
  longint accepted[PORTS];
  longint failed_since[PORTS];
  longint last_commit_cycle[PORTS];
  longint epoch_cycles[PORTS][$];
  bit [7:0] epoch_masks[PORTS][$];
  int hreset_low = 0;
  bit hclk_started = 0;
  int offsets_race[3] = '{0, 5, 10};

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int receiver_errors();
    int total = 0;
    foreach (receiver[p]) total += receiver[p].errors;
    return total;
  endfunction

  // LANE AND MAC SIDE
  // Outputs are read and inputs driven on the falling edge, half a cycle from the edges that use them.
  always @(negedge clk) begin : lane_side
    bit in_reset;

    if (rst_n !== 1'b1) begin
      rst_low++;
      since_release = 0;
    end
    else begin
      rst_low = 0;
      if (since_release < 1000000) since_release++;
    end
    in_reset = rst_n !== 1'b1 || since_release <= 3;

    if (rst_low >= 5 || (rst_n === 1'b1 && since_release <= 3)) begin
      if (rx_ready !== 8'h00) fail($sformatf("rx_ready %02h while the core is in reset", rx_ready));
      if (lane_valid !== 64'h0) fail($sformatf("lane_valid %016h while the core is in reset", lane_valid));
    end
    if (rst_n === 1'b1 && since_release > 6 && $isunknown({rx_ready, lane_valid, lane_active}))
      fail("unknown control output after reset");

    if (in_reset) begin
      foreach (receiver[p]) receiver[p].clear();
      last_active = lane_active;
      foreach (pending_resume[p]) pending_resume[p].delete();
    end
    if (rst_n === 1'b1 && since_release == 1) begin
      remap.reset(lane_down);
      if (verbose) $display("cycle %0d: core reset released with lane_down %016h", cycle, lane_down);
      foreach (commits[p]) commits[p] = 0;
      foreach (failed_since[p]) failed_since[p] = cycle;
      core_started = 1;
    end

    // lane-down edges
    for (int n = 0; n < 64; n++) begin
      if (lane_down[n] && !last_down[n]) begin
        automatic int p = n / 8;
        down_since[n] = cycle;
        if (!in_reset && remap.lane_down_rise(p, n % 8)) begin
          if (remap.failed[p]) begin
            pending_resume[p].delete();
            failed_since[p] = cycle;
            if (verbose) $display("cycle %0d: port %0d fails at lane_down %02h", cycle, p, lane_down[8*p +: 8]);
          end
          else pending_resume[p].push_back(cycle);
        end
      end
    end
    last_down = lane_down;

    // epochs
    if (!in_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        automatic bit [7:0] active = lane_active[8*p +: 8];
        automatic bit [7:0] previous = last_active[8*p +: 8];
        if (active != previous) begin
          for (int l = 0; l < 8; l++) begin
            if (previous[l] && adapter[8*p+l].occupancy != 0)
              fail($sformatf("port %0d lane_active %02h -> %02h while lane %0d still holds %0d slices",
                             p, previous, active, l, adapter[8*p+l].occupancy));
            if (active[l] && lane_down[8*p+l] && cycle - down_since[8*p+l] > 24)
              fail($sformatf("port %0d commits %02h with lane %0d down since cycle %0d", p, active, l, down_since[8*p+l]));
          end
          if (verbose) $display("cycle %0d: port %0d lane_active %02h -> %02h, lane_down %02h", cycle, p, previous, active, lane_down[8*p +: 8]);
          registers.event_bits(active == 0 ? 32'(1) << p : 32'(1) << (8 + p), $realtime, hresetn !== 1'b1);
          receiver[p].new_epoch(active, cycle);
          commits[p]++;
          last_commit_cycle[p] = cycle;
          epoch_cycles[p].push_back(cycle);
          epoch_masks[p].push_back(active);
        end
      end
      last_active = lane_active;
    end

    // A port that fails before its first commit raises port-failed without a commit, when its
    // first decision is due.
    for (int p = 0; p < PORTS; p++) begin
      if (rst_n === 1'b1 && remap.failed[p] && !failed_before[p] && commits[p] == 0)
        registers.event_bits(32'(1) << p, $realtime + 100 * clk_period, hresetn !== 1'b1);
      failed_before[p] = rst_n === 1'b1 && remap.failed[p];
    end

    // lanes
    for (int n = 0; n < 64; n++) begin
      automatic int held = adapter[n].occupancy;
      if (lane_valid[n] === 1'b1) begin
        automatic int p = n / 8;
        if (!adapter[n].deliver()) fail($sformatf("lane %0d sent a slice at zero credit", n));
        if (!in_reset) begin
          if (receiver[p].slice(n % 8, lane_data[80*n +: 80], cycle)) begin
            if (check_latency) begin
              automatic int k = popcount8(receiver[p].epoch_mask);
              if (receiver[p].last_latency > worst_latency) worst_latency = receiver[p].last_latency;
              if (receiver[p].last_latency > worst_latency_k[k]) worst_latency_k[k] = receiver[p].last_latency;
            end
          end
          while (pending_resume[p].size() != 0 && receiver[p].epoch_start > pending_resume[p][0]) begin
            automatic longint resume = cycle - pending_resume[p].pop_front();
            if (check_resume[p]) begin
              if (resume > worst_resume) worst_resume = resume;
              if (resume > 64) fail($sformatf("port %0d resumed %0d cycles after lane_down", p, resume));
            end
          end
        end
      end
      if (rst_n === 1'b1) lane_credit[n] = adapter[n].consume(held);
      else lane_credit[n] = 0;
      if (rst_low >= 5) adapter[n].occupancy = 0;
    end

    // MAC
    for (int p = 0; p < PORTS; p++) begin
      automatic bit valid = mac[p].offer();
      rx_valid[p] = valid;
      rx_data[640*p +: 640] = mac[p].word;
      if (valid && rx_ready[p] === 1'b1) begin
        mac[p].holding = 0;
        if (rst_n === 1'b1) begin
          receiver[p].accept(mac[p].word, cycle);
          accepted[p]++;
        end
      end
      if (remap.failed[p] && !in_reset && cycle - failed_since[p] > 300 && rx_ready[p] === 1'b1) begin
        fail($sformatf("rx_ready high on port %0d, failed since cycle %0d", p, failed_since[p]));
        failed_since[p] = cycle;
      end
    end

  end

  // SCAN INPUTS
  // Functional runs drive random values on scan_in, which nothing may read while scan_en is low. A
  // generator of its own keeps the seeded draws of the tests unchanged.
  bit [63:0] scan_state = 64'h9E37_79B9_7F4A_7C15;

  always @(negedge clk) begin : scan_side
    scan_state = scan_state ^ (scan_state << 13);
    scan_state = scan_state ^ (scan_state >> 7);
    scan_state = scan_state ^ (scan_state << 17);
    if (scan_en === 1'b0) scan_in = scan_state[35:0];
  end

  // PORTS UNDER THE SAME INPUTS
  // Every port has the same tile and the same remap sequence, so ports that start from the same state
  // and see the same offers, credits and lane-downs must drive the same outputs in every cycle. Level 2
  // compares rx_ready, lane_valid and lane_active with port 0. Level 1 compares lane_active alone, for
  // remaps in which one port holds the drain buffer and the others remap without it.
  // With same_rotate set, port p gets the credits of lane l of port 0 on its lane (l + p) mod 8. Every
  // lane at k = 8 takes slice j of every word, so only lane_valid turns with the credits, and a fault
  // in one lane that every tile shares shows as a port that differs.
  // With same_ranked set, port p runs its own mask same_masks[p], all of one size k, and takes the
  // credits of rank r on its lane of rank r. The calendar gives a lane its slots by rank alone, so
  // lane_valid of port p must be that of port 0 moved lane by lane from rank to rank. A lane that every
  // tile gets wrong then plays a different rank in each port, and no role at all in a mask without it.
  int same_level = 0;
  bit same_rotate = 0;
  bit same_ranked = 0;
  bit [7:0] same_masks[PORTS];
  string same_tag = "";
  int same_misses = 0;

  function automatic bit [7:0] rotate_left(bit [7:0] value, int count);
    bit [15:0] twice = {value, value} >> (8 - count);
    return twice[7:0];
  endfunction

  // lane of the given rank in a mask, -1 beyond its size
  function automatic int lane_of_rank(bit [7:0] mask, int rank);
    int seen = 0;
    for (int l = 0; l < 8; l++) begin
      if (!mask[l]) continue;
      if (seen == rank) return l;
      seen++;
    end
    return -1;
  endfunction

  // bits of value on the lanes of mask moved to the lanes of the same rank in target
  function automatic bit [7:0] move_ranks(bit [7:0] value, bit [7:0] mask, bit [7:0] target);
    bit [7:0] moved = 0;
    for (int r = 0; r < 8; r++) begin
      automatic int from = lane_of_rank(mask, r);
      automatic int to = lane_of_rank(target, r);
      if (from >= 0 && to >= 0) moved[to] = value[from];
    end
    return moved;
  endfunction

  always @(negedge clk) begin : same_inputs_side
    if (same_level > 0 && rst_n === 1'b1) begin
      for (int p = 1; p < PORTS; p++) begin
        automatic bit differs = lane_active[8*p +: 8] !== (same_ranked ? same_masks[p] : lane_active[7:0]);
        automatic bit [7:0] valid = same_rotate ? rotate_left(lane_valid[7:0], p) : lane_valid[7:0];
        if (same_ranked) valid = move_ranks(lane_valid[7:0], same_masks[0], same_masks[p]);
        if (same_level > 1 && (rx_ready[p] !== rx_ready[0] || lane_valid[8*p +: 8] !== valid)) differs = 1;
        if (differs) begin
          same_misses++;
          if (same_misses <= 4)
            fail($sformatf("%s: port %0d rx_ready %b lane_valid %02h lane_active %02h, port 0 %b %02h %02h", same_tag, p,
                           rx_ready[p], lane_valid[8*p +: 8], lane_active[8*p +: 8], rx_ready[0], lane_valid[7:0],
                           lane_active[7:0]));
          else errors++;
        end
      end
    end
  end

  // REGISTER PORT SIDE
  always @(negedge hclk) begin : register_side
    if (hresetn !== 1'b1) begin
      hreset_low++;
      if (hreset_low >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b during hresetn", ahb_hreadyout, ahb_hresp));
      if (hreset_low >= 3) hclk_started = 1;
    end
    else begin
      hreset_low = 0;
      if (hclk_started && $isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("unknown register port output after hresetn");
    end
  end

  // PORT EVENTS IN IRQ_STATUS
  // Every IRQ_STATUS write on the bus, whichever step made it, clears its bits in the model at the
  // end of its data phase. Commits at the pins and failures before a first commit set them.
  bit irq_write = 0;

  always @(posedge hclk) begin : irq_writes
    if (hresetn !== 1'b1) irq_write = 0;
    else if (ahb_hreadyout === 1'b1) begin
      if (irq_write && ahb_hresp === 1'b0) registers.clear_bits(ahb_hwdata, $realtime);
      irq_write = ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_hsize === 3'd2
                  && ahb_haddr === REG_IRQ_STATUS;
    end
  end

  always @(negedge hresetn) registers.clear_bits('1, $realtime);
  always @(negedge rst_n) registers.core_reset($realtime);

  // COMMON STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic set_traffic(int permille);
    foreach (mac[p]) begin
      mac[p].offer_permille = permille;
      mac[p].sparse = 0;
    end
  endtask

  task automatic set_consume(int permille);
    foreach (adapter[n]) adapter[n].consume_permille = permille;
  endtask

  task automatic set_port_consume(int p, int permille);
    for (int l = 0; l < 8; l++) adapter[8*p+l].consume_permille = permille;
  endtask

  task automatic set_resume_check(bit value);
    foreach (check_resume[p]) check_resume[p] = value;
  endtask

  function automatic bit all_settled(bit [7:0] ports);
    for (int p = 0; p < PORTS; p++)
      if (ports[p] && lane_active[8*p +: 8] !== remap.settled_mask(p)) return 0;
    return 1;
  endfunction

  // waits until every listed port shows its expected mask for 40 cycles
  task automatic settle(string tag, int timeout = 3000, bit [7:0] ports = 8'hFF);
    int stable = 0;
    int waited = 0;
    while (stable < 40 && waited < timeout) begin
      @(posedge clk);
      waited++;
      if (all_settled(ports)) stable++;
      else stable = 0;
    end
    if (stable < 40)
      for (int p = 0; p < PORTS; p++)
        if (ports[p] && lane_active[8*p +: 8] !== remap.settled_mask(p))
          fail($sformatf("%s: port %0d lane_active %02h, expected %02h", tag, p, lane_active[8*p +: 8], remap.settled_mask(p)));
  endtask

  // stops new offers and waits for every accepted word to come out
  task automatic flush(string tag, int timeout = 6000);
    int waited = 0;
    bit busy = 1;
    foreach (mac[p]) begin
      mac[p].offer_permille = 0;
      mac[p].sparse = 0;
    end
    set_consume(1000);
    while (busy && waited < timeout) begin
      @(posedge clk);
      waited++;
      busy = 0;
      foreach (receiver[p]) begin
        if (receiver[p].expected.size() != 0) busy = 1;
        if (mac[p].holding && !remap.failed[p]) busy = 1;
      end
    end
    foreach (receiver[p]) begin
      if (receiver[p].expected.size() != 0)
        fail($sformatf("%s: port %0d still owes %0d accepted words", tag, p, receiver[p].expected.size()));
      if (mac[p].holding && !remap.failed[p]) fail($sformatf("%s: port %0d never took its offered word", tag, p));
    end
  endtask

  // rst_n for a number of clk cycles, with lane_down as given
  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 0;
    wait_cycles(length);
    rst_n <= 1;
    wait_cycles(1);
  endtask

  // all three resets, then every port through INIT
  task automatic reset_all(bit [63:0] down);
    @(posedge clk);
    lane_down <= down;
    rst_n <= 0;
    fork
      ahb.reset(6);
      tap.pulse_reset(25);
    join_none
    wait_cycles(24);
    rst_n <= 1;
    wait_cycles(2);
    registers.reset();
    tap.check_tdo = 1;
    settle("reset");
  endtask

  task automatic read_check(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string tag);
    bit [31:0] value;
    bit error;
    ahb.read(address, value, error);
    if (error) fail($sformatf("%s: read %03h answered ERROR", tag, address));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %03h gave %08h, expected %08h under %08h", tag, address, value, expected, mask));
  endtask

  task automatic lanes_request(int p, bit [7:0] mask, output bit error);
    ahb.write(12'h104 + 12'(16 * p), {24'h0, mask}, error);
    registers.write(12'h104 + 12'(16 * p), {24'h0, mask});
    if (!error) begin
      automatic bit was_failed = remap.failed[p];
      remap.lanes_request(p, mask, lane_down[8*p +: 8]);
      if (remap.failed[p] && !was_failed) failed_since[p] = cycle;
    end
    if (verbose) $display("cycle %0d: port %0d request %02h %s, lane_down %02h", cycle, p, mask, error ? "ERROR" : "OKAY", lane_down[8*p +: 8]);
  endtask

  // remap counters against the commits seen at lane_active, and the port events in IRQ_STATUS
  task automatic check_remap_counts(string tag);
    bit [31:0] value;
    bit [31:0] differ;
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) read_check(12'h108 + 12'(16 * p), 32'hFFFF, 32'(commits[p]), $sformatf("%s PORT_REMAPS %0d", tag, p));
    read_register(REG_IRQ_STATUS, value);
    differ = registers.irq_mismatch(value, 32'hFFFF, $realtime);
    if (differ != 0)
      fail($sformatf("%s: IRQ_STATUS %08h differs from the port events in bits %04h (open %04h)", tag, value,
                     differ[15:0], registers.irq_open[15:0]));
  endtask

  task automatic check_port_status(string tag);
    wait_cycles(30);
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] expected;
      expected[7:0] = lane_active[8*p +: 8];
      expected[15:8] = lane_down[8*p +: 8];
      expected[17:16] = remap.failed[p] ? 2'd3 : 2'd1;
      expected[18] = 0;
      read_check(12'h100 + 12'(16 * p), 32'h7_FFFF, expected, $sformatf("%s PORT_STATUS %0d", tag, p));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    bit error;
    ahb.read(address, value, error);
    if (error) fail($sformatf("read %03h answered ERROR", address));
  endtask

  task automatic mbist_wait(string tag, output bit [31:0] status, input int timeout = 8000);
    int waited = 0;
    do begin
      wait_cycles(200);
      waited += 200;
      read_register(REG_MBIST_STATUS, status);
    end while (status[0] && waited < timeout);
    if (status[0]) fail($sformatf("%s: MBIST still busy after %0d cycles", tag, waited));
  endtask

  task automatic tap_mbist(bit [31:0] data_in, output bit [31:0] captured);
    bit [3:0] ir_capture;
    bit [63:0] out;
    tap.shift_ir(IR_MBIST, ir_capture);
    tap.shift_dr(32, {32'h0, data_in}, out);
    captured = out[31:0];
  endtask

  // a word offered on every port in every cycle, adapters consuming every cycle
  task automatic saturate();
    set_traffic(1000);
    set_consume(1000);
  endtask

  function automatic bit [63:0] port_down(int p, bit [7:0] lanes);
    bit [63:0] value = lane_down;
    value[8*p +: 8] = value[8*p +: 8] | lanes;
    return value;
  endfunction

  // Words each listed port takes from eight cycles after a lane-down to its commit. In that time
  // rx_ready of the port rises at most once. Without the buffer it stays low from the stall to the
  // commit. With the buffer it rises when the ingress starts to gather, stays high until the drain
  // ends or 246 entries are taken, and then stays low until the replay has ended, after the commit.
  task automatic stall_intake(bit [7:0] ports, output longint taken[PORTS]);
    longint start[PORTS];
    longint start_commits[PORTS];
    bit [7:0] open_ports = ports;
    bit [7:0] ready_before;
    bit [7:0] rose = '0;
    int waited = 0;
    wait_cycles(8);
    foreach (start[p]) begin
      start[p] = accepted[p];
      start_commits[p] = commits[p];
      taken[p] = -1;
    end
    ready_before = rx_ready;
    while (open_ports != 0 && waited < 400) begin
      @(posedge clk);
      waited++;
      for (int p = 0; p < PORTS; p++) begin
        if (open_ports[p] && commits[p] != start_commits[p]) begin
          taken[p] = accepted[p] - start[p];
          open_ports[p] = 0;
        end
        if (open_ports[p] && rx_ready[p] === 1'b1 && ready_before[p] !== 1'b1) begin
          if (rose[p])
            fail($sformatf("port %0d: rx_ready rose again %0d cycles after the lane-down, before its commit", p,
                           8 + waited));
          rose[p] = 1;
        end
        ready_before[p] = rx_ready[p];
      end
    end
    if (open_ports != 0) fail($sformatf("ports %02h did not commit within 400 cycles", open_ports));
  endtask

  // only the lowest port gets the buffer and keeps taking words during its stall
  task automatic check_buffer_winner(bit [7:0] ports, longint taken[PORTS], string tag);
    int winner = ldr_remap_model::buffer_winner(ports, 1);
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) continue;
      if (p == winner && taken[p] <= 0) fail($sformatf("%s: port %0d took no word during its stall, it should hold the buffer", tag, p));
      if (p != winner && taken[p] != 0) fail($sformatf("%s: port %0d took %0d words during its stall without the buffer", tag, p, taken[p]));
    end
  endtask

  // accepted words of each port over a window
  task automatic measure_rates(int length, output longint words[PORTS]);
    longint start[PORTS];
    foreach (start[p]) start[p] = accepted[p];
    wait_cycles(length);
    foreach (start[p]) words[p] = accepted[p] - start[p];
  endtask

  // the same request on every port
  task automatic lanes_request_all(bit [7:0] mask, string tag);
    bit error;
    for (int p = 0; p < PORTS; p++) begin
      lanes_request(p, mask, error);
      if (error) fail($sformatf("%s: PORT_LANES %0d write answered ERROR", tag, p));
    end
    settle(tag);
  endtask

  task automatic set_period(int period);
    foreach (adapter[n]) adapter[n].period = period;
  endtask

  // words of every port over a window against k words per 8 cycles, scaled by the adapters' pace
  task automatic check_rates(int length, int period, string tag);
    longint words[PORTS];
    wait_cycles(60);
    measure_rates(length, words);
    for (int p = 0; p < PORTS; p++) begin
      automatic int k = popcount8(lane_active[8*p +: 8]);
      automatic longint expected = longint'(length) * k / (8 * period);
      if (words[p] < expected - 2 || words[p] > expected + 1)
        fail($sformatf("%s: port %0d at k = %0d took %0d words in %0d cycles, expected %0d", tag, p, k, words[p],
                       length, expected));
    end
  endtask

  // A word offered on every port in every cycle, and lane l of every port on the same credit pattern:
  // holds of up to 16 cycles and stretches at one slice every two or three cycles, each started in a
  // cycle with the given chance in thousandths. With rotate set, port p takes the pattern of lane l on
  // lane (l + p) mod 8, and with same_ranked set, the pattern of rank l on its lane of rank l.
  task automatic same_traffic(int length, int hold_chance, int pace_chance, string tag, bit rotate = 0);
    int hold[8];
    int pace[8];
    foreach (hold[l]) begin
      hold[l] = 0;
      pace[l] = 1;
    end
    saturate();
    same_tag = tag;
    same_rotate = rotate;
    same_level = 2;
    repeat (length) begin
      @(posedge clk);
      for (int l = 0; l < 8; l++) begin
        if (hold[l] > 0) hold[l]--;
        else if ($urandom_range(999) < hold_chance) hold[l] = 1 + $urandom_range(15);
        else if ($urandom_range(999) < pace_chance) pace[l] = pace[l] == 1 ? 2 + $urandom_range(1) : 1;
        for (int p = 0; p < PORTS; p++) begin
          automatic int lane = same_ranked ? lane_of_rank(same_masks[p], l) : rotate ? (l + p) % 8 : l;
          if (lane < 0) continue;
          adapter[8*p + lane].consume_permille = hold[l] > 0 ? 0 : 1000;
          adapter[8*p + lane].period = pace[l];
        end
      end
    end
    same_level = 0;
    same_rotate = 0;
    set_period(1);
    set_consume(1000);
  endtask

  // lowest port rate at k = 8 in Gb/s, one word being 640 bits at 1.47 GHz
  function automatic real gbps(longint words, int length);
    return real'(words) * 640.0 * 1.47 / real'(length);
  endfunction

  // TESTS
  // WORKLOAD
  // All ports at line rate with random data while port 3 remaps through the drain buffer.
  task automatic test_workload();
    longint words[PORTS];
    real lowest = 1.0e9;
    reset_all('0);

    saturate();
    wait_cycles(100);
    measure_rates(400, words);
    foreach (words[p]) if (gbps(words[p], 400) < lowest) lowest = gbps(words[p], 400);
    $display("FIGURE port_gbps %.1f", lowest);
    if (lowest < 940.0) fail($sformatf("lowest port carries %.1f Gb/s at k = 8", lowest));

    set_traffic(904);
    set_consume(904);
    wait_cycles(300);
    @(posedge clk);
    lane_down <= port_down(3, 8'h20);
    wait_cycles(700);
    settle("workload remap");
    flush("workload");
    check_remap_counts("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // RATES AND LATENCY
  // k = 8, 7, 6, 5, 4, 7, 6, 8 on ports 0 to 7, lanes held down through reset, in saturation.
  task automatic test_rates();
    longint words[PORTS];
    int k[PORTS];
    real lowest = 1.0e9;
    bit [63:0] down = {8'h00, 8'hC0, 8'h10, 8'h55, 8'h46, 8'h09, 8'h80, 8'h00};
    reset_all(down);
    foreach (k[p]) k[p] = popcount8(remap.settled_mask(p));

    saturate();
    check_latency = 1;
    wait_cycles(100);
    measure_rates(800, words);
    check_latency = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d k = %0d: %0d words in 800 cycles", p, k[p], words[p]);
      if (words[p] < 100 * k[p] - 1 || words[p] > 100 * k[p] + 1)
        fail($sformatf("port %0d at k = %0d took %0d words in 800 cycles, expected %0d", p, k[p], words[p], 100 * k[p]));
      if (k[p] == 8 && gbps(words[p], 800) < lowest) lowest = gbps(words[p], 800);
    end
    $display("FIGURE port_gbps %.1f", lowest);

    // software retire on port 0 steps it through k = 7 and 6 in saturation
    begin
      bit error;
      lanes_request(0, 8'hFE, error);
      if (error) fail("PORT_LANES write answered ERROR");
      settle("retire lane 0");
      measure_rates(800, words);
      if (words[0] < 699 || words[0] > 701) fail($sformatf("port 0 at k = 7 took %0d words in 800 cycles", words[0]));
      lanes_request(0, 8'hEE, error);
      settle("retire lane 4");
      measure_rates(800, words);
      if (words[0] < 599 || words[0] > 601) fail($sformatf("port 0 at k = 6 took %0d words in 800 cycles", words[0]));
    end

    flush("rates");
    for (int n = 4; n <= 8; n++) $display("worst latency at k = %0d: %0d cycles", n, worst_latency_k[n]);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > 8) fail($sformatf("latency %0d cycles over the 8 allowed", worst_latency));
    for (int n = 4; n <= 8; n++) if (worst_latency_k[n] < 0) fail($sformatf("no word measured at k = %0d", n));
    check_remap_counts("rates");
    check_port_status("rates");

    // k = 7, 6 and 5 on every port by request, two masks each so that every lane carries a share,
    // and k = 4 at three places, with adapters consuming every cycle and every other cycle; then a
    // request of three lanes fails every port and one of eight brings it back
    begin
      bit [7:0] masks[9] = '{8'h7F, 8'hFE, 8'h3F, 8'hFC, 8'h1F, 8'hF8, 8'h0F, 8'h3C, 8'hF0};
      @(posedge clk);
      lane_down <= 0;
      wait_cycles(4);
      foreach (masks[i]) begin
        lanes_request_all(masks[i], $sformatf("request %02h on every port", masks[i]));
        saturate();
        check_rates(400, 1, $sformatf("mask %02h", masks[i]));
        set_period(2);
        check_rates(400, 2, $sformatf("mask %02h, credits every other cycle", masks[i]));
        set_period(1);
      end
      lanes_request_all(8'h0B, "request of three lanes on every port");
      for (int p = 0; p < PORTS; p++)
        if (!remap.failed[p]) fail($sformatf("port %0d not failed in the model after a request of three lanes", p));
      lanes_request_all(8'hFF, "request of eight lanes on every failed port");
      flush("rates on every port");
      check_remap_counts("rates on every port");
      read_check(REG_IRQ_STATUS, 32'hFF, 32'hFF, "every port failed once");
    end
  endtask

  // SPARSE TRAFFIC
  // Words stop at varied points of the calendar at k = 5, 6 and 7 and must all leave.
  task automatic test_sparse();
    bit [63:0] down = {8'h01, 8'h80, 8'h0C, 8'h81, 8'h30, 8'h94, 8'h07, 8'hE0};
    reset_all(down);
    set_consume(1000);
    set_resume_check(0);

    for (int round = 0; round < 8; round++) begin
      foreach (mac[p]) begin
        mac[p].sparse = 1;
        mac[p].words_left = 1 + $urandom_range(14);
      end
      wait_cycles(150);
      flush($sformatf("sparse stop %0d", round), 1000);
      foreach (mac[p]) mac[p].words_left = -1;
    end

    // a second remap on port 6, both under sparse traffic
    foreach (mac[p]) mac[p].sparse = 1;
    @(posedge clk);
    lane_down <= port_down(6, 8'h08);
    wait_cycles(300);
    settle("sparse remap 1");
    @(posedge clk);
    lane_down <= port_down(6, 8'h40);
    wait_cycles(300);
    settle("sparse remap 2");
    foreach (mac[p]) mac[p].words_left = 1 + $urandom_range(9);
    wait_cycles(200);
    flush("sparse end", 1000);
    check_remap_counts("sparse");
  endtask

  // LANE-DOWN ON SEVERAL PORTS IN ONE CYCLE
  // Edges from the one that samples a lane-down on an idle port to the one that changes lane_active:
  // relay, manager input and target (3), stall (1), the manager's wait of 7 for drained and the step
  // to DECIDE (8), build pulse, relay and mask register (3), 8 phases with built (8), built through
  // the relay and the manager's input register (2), commit, its relay and the tile's commit register
  // (3), lane_active (1).
  localparam int IDLE_REMAP_CYCLES = 29;

  task automatic test_multidown();
    bit [63:0] down;
    longint taken[PORTS];
    reset_all('0);
    saturate();
    wait_cycles(150);

    down = port_down(0, 8'h04);
    down[8 +: 8] = 8'h20;
    @(posedge clk);
    lane_down <= down;
    stall_intake(8'h03, taken);
    check_buffer_winner(8'h03, taken, "two ports");
    wait_cycles(300);
    settle("two ports");

    for (int p = 0; p < PORTS; p++) down[8*p + ((p + 5) % 8)] = 1;
    @(posedge clk);
    lane_down <= down;
    stall_intake(8'hFF, taken);
    check_buffer_winner(8'hFF, taken, "eight ports");
    wait_cycles(400);
    settle("eight ports");

    set_traffic(904);
    set_consume(904);
    for (int p = 0; p < PORTS; p++) down[8*p + ((p + 3) % 8)] = 1;
    @(posedge clk);
    lane_down <= down;
    stall_intake(8'hFF, taken);
    check_buffer_winner(8'hFF, taken, "eight ports at line rate");
    wait_cycles(400);
    settle("eight ports at line rate");

    flush("multidown");
    $display("FIGURE resume_cycles %0d", worst_resume);
    if (worst_resume < 0) fail("no resume measured");

    // one more lane-down on each idle port in turn, with every credit back
    // The lane-down is driven on a falling edge, so the edge that samples it is the next rising edge
    // in every simulator; the monitor sees lane_active change in the cycle after the edge that
    // changes it.
    set_resume_check(0);
    for (int p = 0; p < PORTS; p++) begin
      automatic int n = 8*p + (p + 1) % 8;
      automatic longint start_commits = commits[p];
      automatic int waited = 0;
      automatic longint sampled;
      automatic longint edges;
      @(negedge clk);
      lane_down[n] <= 1;
      sampled = cycle;
      while (commits[p] == start_commits && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      edges = last_commit_cycle[p] - 1 - sampled;
      $display("port %0d idle remap: lane_active changes %0d edges after the edge that samples lane_down", p, edges);
      if (commits[p] == start_commits) fail($sformatf("port %0d: no commit within 200 cycles of an idle lane-down", p));
      else if (edges != IDLE_REMAP_CYCLES)
        fail($sformatf("port %0d: idle lane-down committed %0d edges after the sampling edge, expected %0d", p,
                       edges, IDLE_REMAP_CYCLES));
      wait_cycles(100);
    end
    settle("idle lane-downs");
    foreach (pending_resume[p]) pending_resume[p].delete();
    check_remap_counts("multidown");
  endtask

  // SECOND LANE-DOWN DURING A REMAP
  // Offsets run from earlier the stall to the replay; the commit delay is measured first on port 7.
  task automatic test_joins();
    int delay;
    int offsets[8];
    bit error;
    reset_all('0);
    saturate();
    wait_cycles(100);

    @(posedge clk);
    lane_down <= port_down(7, 8'h01);
    wait_cycles(2);
    begin
      longint start = down_since[56];
      int waited = 0;
      while (commits[7] < 2 && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      delay = int'(last_commit_cycle[7] - start);
    end
    $display("commit %0d cycles after lane_down", delay);
    if (delay < 4 || delay > 64) begin
      fail($sformatf("commit delay %0d cycles", delay));
      delay = 30;
    end
    settle("calibration");
    @(posedge clk);
    lane_down[56] <= 0;
    lanes_request(7, 8'hFF, error);
    if (error) fail("rejoin of lane 56 answered ERROR");
    settle("rejoin");

    offsets = '{1, 4, 10, 18, delay - 1, delay, delay + 2, delay + 8};
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        int first = (p + round) % 8;
        int second = (p + 3 + round) % 8;
        @(posedge clk);
        lane_down <= port_down(p, 8'(1 << first));
        wait_cycles(offsets[p] - 1);
        @(posedge clk);
        lane_down <= port_down(p, 8'(1 << second));
        wait_cycles(250);
        settle($sformatf("join port %0d offset %0d", p, offsets[p]));
      end
      flush($sformatf("joins round %0d", round));
      check_remap_counts("joins");

      // every lane back by register writes, then the next round at line rate
      @(posedge clk);
      lane_down <= 0;
      wait_cycles(2);
      for (int p = 0; p < PORTS; p++) begin
        lanes_request(p, 8'hFF, error);
        if (error) fail($sformatf("rejoin of port %0d answered ERROR", p));
      end
      settle("rejoin all");
      set_traffic(904);
      set_consume(950);
      for (int i = 0; i < 8; i++) offsets[i] = offsets[i] + 1;
    end
    flush("joins");

    // every port: its own commit delay, then a join two cycles before, one cycle before and at the commit
    saturate();
    for (int p = 0; p < PORTS; p++) begin
      int port_delay;
      longint start_commits = commits[p];
      int waited = 0;
      @(posedge clk);
      lane_down <= port_down(p, 8'h02);
      wait_cycles(1);
      while (commits[p] == start_commits && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      port_delay = int'(last_commit_cycle[p] - down_since[8*p + 1]);
      if (port_delay < 4 || port_delay > 64) fail($sformatf("port %0d commit delay %0d cycles", p, port_delay));
      settle($sformatf("port %0d calibration", p));
      for (int offset = port_delay - 2; offset <= port_delay; offset++) begin
        @(posedge clk);
        lane_down[8*p +: 8] <= 0;
        wait_cycles(4);
        lanes_request(p, 8'hFF, error);
        settle($sformatf("port %0d rejoin", p));
        @(posedge clk);
        lane_down <= port_down(p, 8'h10);
        wait_cycles(offset - 1);
        @(posedge clk);
        lane_down <= port_down(p, 8'h40);
        wait_cycles(250);
        settle($sformatf("join port %0d offset %0d", p, offset));
      end
      @(posedge clk);
      lane_down[8*p +: 8] <= 0;
      wait_cycles(4);
      lanes_request(p, 8'hFF, error);
      settle($sformatf("port %0d rejoin", p));
    end
    flush("joins on every port");
    check_remap_counts("joins on every port");
  endtask

  // MBIST AGAINST REMAPS AND A SECOND START
  task automatic test_mbist();
    bit [31:0] status;
    bit [31:0] captured;
    bit [3:0] ir_capture;
    bit [63:0] out;
    bit error;
    reset_all('0);
    set_traffic(904);
    set_consume(1000);
    wait_cycles(100);

    // all three SRAMs from the register port, with a lane-down during the run
    ahb.write(REG_MBIST_CTRL, 32'h1, error);
    if (error) fail("MBIST start on a free buffer answered ERROR");
    wait_cycles(20);
    read_check(REG_STATUS, 32'h20, 32'h20, "MBIST busy in STATUS");
    begin
      longint earlier;
      longint start_commits = commits[5];
      int waited = 0;
      @(posedge clk);
      lane_down <= port_down(5, 8'h04);
      wait_cycles(8);
      earlier = accepted[5];
      while (commits[5] == start_commits && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (accepted[5] != earlier) fail($sformatf("port 5 took %0d words between its stall and commit without the buffer", accepted[5] - earlier));
    end
    settle("lane-down during MBIST");
    mbist_wait("MBIST from AHB", status);
    if (!status[1] || status[2]) fail($sformatf("MBIST_STATUS %08h after a run on good SRAMs", status));
    read_check(REG_IRQ_STATUS, 32'h6_0000, 32'h2_0000, "MBIST done event");

    // a start while port 2 replays is refused
    saturate();
    check_resume[2] = 0;
    begin
      longint start_commits = commits[2];
      int waited = 0;
      @(posedge clk);
      lane_down <= port_down(2, 8'h02);
      set_port_consume(2, 0);
      wait_cycles(40);
      set_port_consume(2, 1000);
      while (commits[2] == start_commits && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      set_port_consume(2, 0);
      ahb.write(REG_MBIST_CTRL, 32'h1, error);
      if (!error) fail("MBIST start during replay answered OKAY");
      wait_cycles(50);
      read_check(REG_MBIST_STATUS, 32'h1_0001, 32'h1_0000, "refused start");
      wait_cycles(100);
      set_port_consume(2, 1000);
    end
    settle("replay");
    flush("replay");

    // register-port starts around the update of a TAP start, which comes 5 hclk cycles after update_dr
    foreach (offsets_race[i]) begin
      bit ahb_error;
      fork
        tap_mbist(32'h1, captured);
        begin
          @(tap.update_dr);
          repeat (offsets_race[i]) @(negedge hclk);
          ahb.write(REG_MBIST_CTRL, 32'h1, ahb_error);
        end
      join
      mbist_wait($sformatf("race %0d", i), status);
      if (!status[1] || status[2]) fail($sformatf("MBIST_STATUS %08h after race %0d", status, i));
      if (!status[16]) fail($sformatf("race %0d: the losing start was not flagged", i));
      if (ahb_error != status[17]) fail($sformatf("race %0d: AHB %s but last run %s the TAP", i, ahb_error ? "ERROR" : "OKAY", status[17] ? "from" : "not from"));
      $display("race %0d: %s won", i, status[17] ? "TAP" : "AHB");
    end
    // a register-port start against a lane-down that takes the buffer: exactly one owns it
    saturate();
    for (int i = 0; i < 5; i++) begin
      bit start_error;
      longint taken[PORTS];
      fork
        ahb.write(REG_MBIST_CTRL, 32'h1, start_error);
        begin
          wait_cycles(3 + i);
          @(posedge clk);
          lane_down <= port_down(1, 8'(1 << i));
          stall_intake(8'h02, taken);
        end
      join
      if (!start_error && taken[1] != 0) fail($sformatf("MBIST started and port 1 took %0d words during its stall", taken[1]));
      if (start_error && taken[1] <= 0) fail("MBIST start refused but port 1 took no word during its stall");
      $display("buffer race %0d: %s", i, start_error ? "remap won" : "MBIST won");
      if (!start_error) begin
        mbist_wait($sformatf("buffer race %0d", i), status);
        if (!status[1] || status[2]) fail($sformatf("MBIST_STATUS %08h after buffer race %0d", status, i));
      end
      settle($sformatf("buffer race %0d", i));
      @(posedge clk);
      lane_down[8 +: 8] <= 0;
      wait_cycles(4);
      lanes_request(1, 8'hFF, error);
      settle("port 1 rejoin");
    end
    flush("buffer races");

    tap_mbist(32'h0, captured);
    if (captured[4] || !captured[5] || captured[6]) fail($sformatf("TAP MBIST capture %08h after a good run", captured));

    // stuck-at-0 faults here, stuck-at-1 in the registers run; then selects that leave the faulty SRAM out
    mbist_fault_sweep(0);
    for (int sram = 0; sram < 3; sram++)
      mbist_fault(3'(1 << ((sram + 1) % 3)) | 3'(1 << ((sram + 2) % 3)), sram, 256 - 3 * sram - 1, sram % 2, 8'(77 * sram), 0);

    // A TAP start is updated at the falling edge in Update-DR. With tck held low after it, the run
    // must start, and the rise that leaves Update-DR must not start another. The last run came from
    // the register port, so the source bit tells this one.
    tap.shift_ir(IR_MBIST, ir_capture);
    tap.shift_dr_stop(32, 64'h1, out);
    #1000;
    read_register(REG_MBIST_STATUS, status);
    if (status[17:16] !== 2'b10 || status[0] !== 1'b1)
      fail($sformatf("MBIST_STATUS %08h 1 us after a TAP start with tck held low in Update-DR, a TAP run expected", status));
    tap.resume();
    mbist_wait("TAP start with tck held low", status);
    if (status[17:16] !== 2'b10 || status[2:0] !== 3'b010)
      fail($sformatf("MBIST_STATUS %08h after a TAP start with tck held low in Update-DR", status));

    // the same start with trst_n low inside the half cycle after that edge still reaches the core
    tap.shift_ir(IR_MBIST, ir_capture);
    tap.shift_dr_reset_in_update(32, 64'h1, 3.0, 4.0, out);
    #1000;
    read_register(REG_MBIST_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("MBIST_STATUS %08h 1 us after a TAP start followed by trst_n in Update-DR, a run expected", status));
    mbist_wait("TAP start followed by trst_n", status);
    if (status[17:16] !== 2'b10 || status[2:0] !== 3'b010)
      fail($sformatf("MBIST_STATUS %08h after a TAP start followed by trst_n in Update-DR", status));
    check_remap_counts("mbist");
  endtask

  // A stuck bit in each 32-bit group of the word, under every select that holds its SRAM. Each
  // group compare must see its own fault, because MBIST records only the first failure.
  task automatic mbist_fault_sweep(bit value);
    bit error;
    set_traffic(0);
    ahb.write(REG_IRQ_STATUS, 32'h6_0000, error);
    for (int group = 0; group < 24; group++) begin
      automatic int sram = group / 8;
      automatic bit [2:0] selects[4] = '{3'b000, 3'(1 << sram), 3'b111, 3'(1 << sram) | 3'(1 << ((sram + 1) % 3))};
      mbist_fault(selects[(group + 2 * value) % 4], sram, (group % 8) * 32 + (group * 7 + value * 13) % 32, value,
                  8'(group * 37 + value * 101 + 5), 1);
    end
    read_check(REG_IRQ_STATUS, 32'h6_0000, 32'h6_0000, "MBIST done and failed events");
  endtask

  // one MBIST run from the register port with a stuck bit in one SRAM
  task automatic mbist_fault(bit [2:0] select, int sram, int bit_index, bit value, bit [7:0] address, bit expect_fail);
    bit [31:0] status;
    bit error;
    string tag = $sformatf("MBIST select %03b, SRAM%0d address %02h bit %0d stuck at %0d", select, sram, address,
                           bit_index, value);
    fakeram7_fault_pkg::sram = sram;
    fakeram7_fault_pkg::address = address;
    fakeram7_fault_pkg::bit_index = bit_index;
    fakeram7_fault_pkg::stuck_value = value;
    fakeram7_fault_pkg::enable = 1;
    ahb.write(REG_MBIST_CTRL, {28'h0, select, 1'b1}, error);
    if (error) fail($sformatf("%s: start answered ERROR", tag));
    else begin
      mbist_wait(tag, status);
      if (!status[1] || status[2] != expect_fail) fail($sformatf("%s: MBIST_STATUS %08h", tag, status));
      else if (expect_fail && (status[5:4] != 2'(sram) || status[15:8] != address))
        fail($sformatf("%s: MBIST_STATUS %08h records SRAM%0d address %02h", tag, status, status[5:4], status[15:8]));
    end
    fakeram7_fault_pkg::enable = 0;
  endtask

  // RESETS
  task automatic test_resets();
    bit error;
    realtime dropped_fall;
    bit [31:0] value;
    bit [31:0] captured;
    bit [63:0] out;
    int waits;
    longint earlier;
    reset_all('0);
    set_traffic(904);
    set_consume(1000);
    wait_cycles(100 + $urandom_range(50));

    // rst_n alone in mid-traffic, a core write while it acts, a word offered from the first cycle after it
    fork
      core_reset(16);
      begin
        wait_cycles(10);
        ahb.write(12'h104, 32'hEF, error);
        if (!error) fail("PORT_LANES write during rst_n answered OKAY");
      end
    join
    lanes_request(1, 8'hEF, error);
    $display("PORT_LANES write right after rst_n: %s", error ? "ERROR" : "OKAY");
    settle("rst_n mid-traffic");

    // rst_n in mid-remap, lane still down
    @(posedge clk);
    lane_down <= port_down(4, 8'h08);
    wait_cycles(6 + $urandom_range(20));
    core_reset(16);
    settle("rst_n mid-remap");
    read_check(12'h114, 32'hFF, 32'hFF, "PORT_LANES after a core reset");

    // hresetn alone after an odd and an even number of writes
    for (int count = 3; count >= 2; count--) begin
      bit [7:0] masks[3] = '{8'h7F, 8'hFF, 8'h7F};
      if (count == 2) masks = '{8'hBF, 8'h7F, 8'h7F};
      for (int i = 0; i < count; i++) begin
        lanes_request(6, masks[i], error);
        if (error) fail("PORT_LANES write answered ERROR");
        settle("writes before hresetn");
      end
      earlier = commits[6];
      ahb.reset(4);
      ahb.access(0, REG_ID, 0, 3'd2, 1, value, error, waits);
      if (error || value !== ID_VALUE || waits != 0) fail($sformatf("first read after hresetn: %08h error %b waits %0d", value, error, waits));
      registers.reset();
      wait_cycles(300);
      if (commits[6] != earlier) fail($sformatf("hresetn after %0d writes caused a remap", count));
      settle("hresetn alone");
      read_check(12'h164, 32'hFF, 32'hFF, "PORT_LANES after hresetn");
      check_remap_counts("hresetn");
    end

    // rst_n alone after an odd and an even number of writes, then both resets together
    for (int count = 3; count >= 1; count--) begin
      for (int i = 0; i < count; i++) begin
        lanes_request(5, (i % 2) ? 8'hFF : 8'hFE, error);
        settle("writes before rst_n");
      end
      if (count == 1) fork
        core_reset(16);
        ahb.reset(4);
      join
      else core_reset(16);
      if (count == 1) registers.reset();
      wait_cycles(300);
      if (commits[5] != 1) fail($sformatf("port 5 made %0d commits after rst_n, one expected", commits[5]));
      settle("rst_n alone");
    end

    // TAP MBIST starts, odd then even, then trst_n alone and rst_n alone
    for (int count = 3; count >= 2; count--) begin
      for (int i = 0; i < count; i++) begin
        tap_mbist(32'h1, captured);
        if (i == 1 && !captured[4]) fail($sformatf("TAP MBIST capture %08h during a run", captured));
        if (i == 2 && !captured[17]) fail($sformatf("TAP MBIST capture %08h after a refused start", captured));
      end
      mbist_wait("TAP starts", value);
      tap.pulse_reset(20);
      tap.shift_dr(32, 0, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h in the first scan after trst_n", out[31:0]));
      for (int i = 0; i < 4; i++) begin
        wait_cycles(100);
        read_check(REG_MBIST_STATUS, 32'h1, 32'h0, $sformatf("MBIST idle after trst_n, %0d starts", count));
      end
      core_reset(16);
      for (int i = 0; i < 4; i++) begin
        wait_cycles(100);
        read_check(REG_MBIST_STATUS, 32'h1, 32'h0, $sformatf("MBIST idle after rst_n, %0d starts", count));
      end
      settle("TAP starts");
    end

    // A TAP start updated while rst_n is low is dropped without the refused flag, and the status reads
    // its reset value. A start in a pulse of minimum length would fall within one tck period of the
    // rise, which the TAP driver reports as an error, so this pulse lasts 110 clk cycles with the
    // update near its middle. The run before it leaves done and the TAP source set, and the select
    // is 3'b110.
    tap_mbist(32'h1, captured);
    mbist_wait("TAP start before the dropped one", value);
    if (value[17:16] !== 2'b10 || value[2:0] !== 3'b010)
      fail($sformatf("MBIST_STATUS %08h after a good TAP run", value));
    fork
      tap_mbist(32'hD, captured);
      begin
        @(tap.exit1_dr);
        @(posedge clk);
        rst_n <= 0;
        dropped_fall = $realtime;
        wait_cycles(110);
        rst_n <= 1;
      end
    join
    for (int i = 0; i < 30; i++) begin
      wait_cycles(100);
      read_register(REG_MBIST_STATUS, value);
      if (value !== 32'h0) begin
        fail($sformatf("MBIST_STATUS %08h %0d cycles after a start dropped in rst_n, 0 expected", value, 100 * (i + 1)));
        break;
      end
    end
    tap_mbist(32'h0, captured);
    if (captured !== 32'h0) fail($sformatf("TAP MBIST capture %08h after a start dropped in rst_n, 0 expected", captured));
    $display("TAP start updated at %.3f ns, rst_n low from %.3f to %.3f ns: TAP MBIST capture %08h afterwards",
             tap.last_start_update, dropped_fall, tap.last_rst_rise, captured);
    settle("TAP start dropped in rst_n");

    // hresetn in each hclk cycle of a core write
    for (int offset = 0; offset < 8; offset++) begin
      bit [7:0] old_mask = lane_active[16 +: 8];
      bit [7:0] new_mask = old_mask == 8'hFF ? 8'hDF : 8'hFF;
      earlier = commits[2];
      fork
        ahb.write(12'h124, {24'h0, new_mask}, error);
        begin
          @(ahb.address_taken);
          repeat (offset) @(negedge hclk);
          ahb.reset(4);
        end
      join
      registers.reset();
      wait_cycles(200);
      if (commits[2] > earlier + 1) fail($sformatf("hresetn at offset %0d: %0d commits", offset, commits[2] - earlier));
      if (commits[2] == earlier + 1) remap.lanes_request(2, new_mask, lane_down[16 +: 8]);
      if (lane_active[16 +: 8] != old_mask && lane_active[16 +: 8] != new_mask)
        fail($sformatf("hresetn at offset %0d: port 2 mask %02h", offset, lane_active[16 +: 8]));
      lanes_request(2, 8'hFF, error);
      if (error) fail($sformatf("write after hresetn at offset %0d answered ERROR", offset));
      settle($sformatf("hresetn offset %0d", offset));
    end

    // rst_n in each stretch of a core write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        ahb.write(12'h114, 32'hFB, error);
        begin
          @(ahb.address_taken);
          wait_cycles(2 * offset);
          core_reset(16);
        end
      join
      wait_cycles(300);
      if (commits[1] != 1) fail($sformatf("rst_n at offset %0d: port 1 made %0d commits after reset", offset, commits[1]));
      settle($sformatf("rst_n offset %0d", offset));
    end

    // a request that meets the end of the initial build
    for (int offset = 0; offset < 12; offset += 2) begin
      core_reset(16);
      wait_cycles(offset);
      lanes_request(0, 8'hFE, error);
      settle($sformatf("request %0d cycles after rst_n", offset));
      if (commits[0] > 2) fail($sformatf("request %0d cycles after rst_n: %0d commits", offset, commits[0]));
      read_check(12'h108, 32'hFFFF, 32'(commits[0]), "PORT_REMAPS 0 after an early request");
    end

    // core writes while the core-in-reset flag is set end with ERROR, other writes and reads go on
    settle("before a long rst_n");
    @(posedge clk);
    rst_n <= 0;
    wait_cycles(40);
    ahb.write(12'h144, 32'hEF, error);
    if (!error) fail("PORT_LANES write in a long rst_n answered OKAY");
    ahb.write(REG_PARITY_INJECT, 32'h103, error);
    if (!error) fail("PARITY_INJECT arm in a long rst_n answered OKAY");
    ahb.write(REG_MBIST_CTRL, 32'h1, error);
    if (!error) fail("MBIST start in a long rst_n answered OKAY");
    ahb.write(REG_PARITY_INJECT, 32'h3, error);
    if (error) fail("PARITY_INJECT write without the arm bit in rst_n answered ERROR");
    ahb.write(REG_IRQ_STATUS, 32'h0, error);
    if (error) fail("IRQ_STATUS write in rst_n answered ERROR");
    read_check(12'h144, 32'hFF, 32'hFF, "PORT_LANES in rst_n");
    read_check(REG_STATUS, 32'h1, 32'h1, "core-in-reset flag");
    @(posedge clk);
    rst_n <= 1;
    wait_cycles(1);
    settle("after a long rst_n");
    read_check(REG_STATUS, 32'h1, 32'h0, "core-in-reset flag after the release");
    flush("long rst_n");

    // in test mode the core reset comes straight from the pin, two synchronizer stages earlier
    begin
      int func_cycles;
      int test_cycles;
      @(posedge clk);
      lane_down <= 0;
      wait_cycles(4);
      lanes_request_all(8'hFF, "every lane back before the test-mode phase");
      reset_to_commit(func_cycles);
      settle("functional reset");
      saturate();
      pin_fall_check(0);
      wait_cycles(14);
      @(posedge clk);
      rst_n <= 1;
      settle("functional reset by the pin check");
      @(posedge clk);
      test_mode <= 1;
      wait_cycles(4);
      reset_to_commit(test_cycles);
      $display("first commit %0d cycles after the release, %0d in test mode", func_cycles, test_cycles);
      if (func_cycles - test_cycles != 2)
        fail($sformatf("first commit %0d cycles after the release in test mode, %0d outside it", test_cycles, func_cycles));
      settle("test-mode reset");
      saturate();
      pin_fall_check(1);
      wait_cycles(14);
      @(posedge clk);
      rst_n <= 1;
      settle("test-mode reset by the pin check");
      saturate();
      lanes_request_all(8'hEF, "retire by request in test mode");
      wait_cycles(100);
      lanes_request_all(8'hFF, "rejoin by request in test mode");
      wait_cycles(100);
      flush("test mode");
      check_remap_counts("test mode");
      @(posedge clk);
      test_mode <= 0;
      wait_cycles(4);
      core_reset(16);
      settle("back from test mode");
    end

    flush("resets");
    check_remap_counts("resets");
    check_port_status("resets");
  endtask

  // A LOW PULSE ON RST_N SHORTER THAN ONE CLK CYCLE
  // After one and after two TAP starts, each counted from a core reset of minimum length, rst_n falls
  // 0.05 ns after a rising clk edge and rises 0.25 ns later, before the falling edge. The pulse lies
  // at least 0.15 ns from every hclk edge and 0.5 ns from every tck edge, so that only the
  // asynchronous clears see it. No MBIST run may follow, and the status must stay as the last TAP
  // run left it.
  realtime last_hclk_edge = 0;
  realtime last_tck_edge = 0;

  always @(posedge hclk or negedge hclk) last_hclk_edge = $realtime;
  always @(posedge tck or negedge tck) last_tck_edge = $realtime;

  task automatic test_reset_glitch();
    bit [31:0] value;
    bit [31:0] captured;
    reset_all('0);
    set_traffic(904);
    set_consume(1000);
    for (int count = 1; count <= 2; count++) begin
      core_reset(16);
      settle($sformatf("core reset before %0d TAP starts", count));
      for (int i = 0; i < count; i++) begin
        tap_mbist(32'h1, captured);
        mbist_wait($sformatf("TAP start %0d of %0d", i + 1, count), value);
      end
      if (value[17:16] !== 2'b10 || value[2:0] !== 3'b010)
        fail($sformatf("MBIST_STATUS %08h after %0d good TAP runs", value, count));

      do @(posedge clk);
      while ($realtime - last_hclk_edge < 0.1 || $realtime - last_hclk_edge > 0.45 || $realtime - last_tck_edge < 0.5
             || $realtime - last_tck_edge > 9.0);
      #0.05;
      rst_n = 0;
      #0.25;
      rst_n = 1;
      $display("cycle %0d: rst_n low for 0.25 ns at %.3f ns after %0d TAP starts", cycle, $realtime - 0.25, count);

      for (int i = 0; i < 30; i++) begin
        wait_cycles(100);
        read_register(REG_MBIST_STATUS, value);
        if (value[0]) begin
          fail($sformatf("MBIST busy %0d cycles after a short rst_n pulse that followed %0d TAP starts (MBIST_STATUS %08h)",
                         100 * (i + 1), count, value));
          break;
        end
      end
      mbist_wait("after a short rst_n pulse", value);
      if (value[17:16] !== 2'b10 || value[2:0] !== 3'b010)
        fail($sformatf("MBIST_STATUS %08h after a short rst_n pulse that followed %0d TAP starts", value, count));
      tap_mbist(32'h0, captured);
      if (captured[17:4] !== 14'h0002)
        fail($sformatf("TAP MBIST capture %08h after a short rst_n pulse that followed %0d TAP starts", captured, count));
      settle($sformatf("short rst_n pulse after %0d TAP starts", count));
    end
    flush("reset glitch");
    check_remap_counts("reset glitch");
  endtask

  // rst_n at minimum length; cycles from the release to the first commit of port 0
  // The pin changes at a falling edge, away from the edges that sample it.
  task automatic reset_to_commit(output int cycles);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(16);
    @(negedge clk);
    rst_n = 1;
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (lane_active[7:0] === 8'h00 && cycles < 400);
    if (cycles >= 400) fail("no first commit within 400 cycles of the release");
  endtask

  // rst_n falls in saturation. The outputs stop within four edges, two of them in test mode, where
  // the pin bypasses the synchronizer.

  task automatic pin_fall_check(bit test);
    int high = 0;
    int waited = 0;
    while (high < 20 && waited < 400) begin
      @(negedge clk);
      waited++;
      high = rx_ready === 8'hFF ? high + 1 : 0;
    end
    if (high < 20) fail($sformatf("rx_ready %02h, not every port takes a word each cycle", rx_ready));
    rst_n = 0;
    // edges that have sampled the low pin: the synchronizer, the registered copy, then the outputs
    for (int edges = 1; edges <= 5; edges++) begin
      @(negedge clk);
      if (edges >= (test ? 2 : 4)) begin
        if (rx_ready !== 8'h00 || lane_valid !== 64'h0)
          fail($sformatf("rx_ready %02h lane_valid %016h %0d edges after rst_n fell%s", rx_ready, lane_valid, edges,
                         test ? " in test mode" : ""));
      end
      else if (edges <= 2 && rx_ready !== 8'hFF)
        fail($sformatf("rx_ready %02h %0d edges after rst_n fell, the core should still run", rx_ready, edges));
    end
  endtask

  // CREDITS AND THE DRAIN BUFFER
  task automatic test_credits();
    bit [31:0] value;
    longint earlier;
    int low = 0;
    int waited = 0;
    int picks[3] = '{0, 300, 1000};
    reset_all('0);
    saturate();
    set_resume_check(0);

    // adapters that hold credits back
    for (int i = 0; i < 40; i++) begin
      adapter[$urandom_range(63)].consume_permille = picks[$urandom_range(2)];
      wait_cycles(40);
    end
    set_consume(1000);
    wait_cycles(100);

    // a word offered every cycle up to the end of the drain
    set_resume_check(1);
    @(posedge clk);
    lane_down <= port_down(1, 8'h40);
    wait_cycles(300);
    settle("saturated remap");

    // surviving lanes hold their credits until the buffer stops the port
    check_resume[2] = 0;
    earlier = accepted[2];
    @(posedge clk);
    lane_down <= port_down(2, 8'h10);
    set_port_consume(2, 0);
    while (low < 64 && waited < 1000) begin
      @(posedge clk);
      waited++;
      low = rx_ready[2] ? 0 : low + 1;
    end
    $display("port 2 took %0d words before the buffer stopped it", accepted[2] - earlier);
    if (accepted[2] - earlier < GATHER_STOP || accepted[2] - earlier > BUFFER_ENTRIES + 12)
      fail($sformatf("port 2 took %0d words during a blocked drain", accepted[2] - earlier));
    read_register(REG_STATUS, value);
    if (!value[1] || value[4:2] != 2 || value[16:8] < GATHER_STOP || value[16:8] > BUFFER_ENTRIES)
      fail($sformatf("STATUS %08h with the buffer stopped on port 2", value));
    set_port_consume(2, 1000);
    wait_cycles(700);
    settle("full buffer");

    // further remaps write into reused entries
    for (int p = 3; p <= 6; p++) begin
      @(posedge clk);
      lane_down <= port_down(p, 8'(1 << p));
      wait_cycles(250);
      settle($sformatf("reuse on port %0d", p));
    end
    // lane l of every port consumes nothing for a while, at k = 8 and on both masks of k = 5
    @(posedge clk);
    lane_down <= 0;
    wait_cycles(4);
    begin
      bit [7:0] masks[3] = '{8'hFF, 8'h1F, 8'hF8};
      foreach (masks[i]) begin
        lanes_request_all(masks[i], $sformatf("credit holds, mask %02h", masks[i]));
        saturate();
        for (int l = 0; l < 8; l++) begin
          if (!masks[i][l]) continue;
          for (int p = 0; p < PORTS; p++) adapter[8*p + l].consume_permille = 0;
          wait_cycles(50);
          for (int p = 0; p < PORTS; p++) adapter[8*p + l].consume_permille = 1000;
          wait_cycles(30);
        end
        flush($sformatf("credit holds, mask %02h", masks[i]));
      end
    end
    flush("credits");
    check_remap_counts("credits");

    // every port from the same state after a core reset under the same inputs at k = 8, then a lane-down
    // on every port in one cycle, saturated and idle, and the same inputs again at k = 5, where the
    // in_ready prediction leans most on the FIFO room two cycles ahead
    set_resume_check(0);
    same_misses = 0;
    core_reset(16);
    settle("same inputs after rst_n");
    same_traffic(1500, 50, 30, "same inputs at k = 8");
    flush("same inputs at k = 8");
    wait_cycles(20);
    same_traffic(1500, 50, 30, "lanes turned by port at k = 8", 1);
    same_tag = "lane-down on every port in saturation";
    same_level = 1;
    @(posedge clk);
    lane_down <= {8{8'h40}};
    wait_cycles(300);
    settle(same_tag);
    flush(same_tag);
    same_tag = "lane-down on every idle port";
    @(posedge clk);
    lane_down <= {8{8'h42}};
    wait_cycles(200);
    settle(same_tag);
    same_level = 0;
    @(posedge clk);
    lane_down <= {8{8'h07}};
    rst_n <= 0;
    wait_cycles(16);
    rst_n <= 1;
    wait_cycles(1);
    settle("same inputs after rst_n at k = 5");
    same_traffic(2000, 10, 100, "same inputs at k = 5");
    flush("same inputs at k = 5");
    check_remap_counts("same inputs");

    // the same inputs by rank at k = 5, with lane 4 at ranks 4 to 1 on ports 0 to 3 and left out on ports
    // 4 to 7, and every lane left out on some port
    begin
      bit [7:0] masks[PORTS] = '{8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'h2F, 8'hE3, 8'hCB, 8'hE9};
      bit [63:0] down = 0;
      foreach (masks[p]) begin
        same_masks[p] = masks[p];
        down[8*p +: 8] = ~masks[p];
      end
      @(posedge clk);
      lane_down <= down;
      rst_n <= 0;
      wait_cycles(16);
      rst_n <= 1;
      wait_cycles(1);
      settle("same inputs by rank after rst_n");
      same_ranked = 1;
      same_traffic(2000, 10, 100, "same inputs by rank at k = 5");
      same_ranked = 0;
      flush("same inputs by rank at k = 5");
      check_remap_counts("same inputs by rank");
    end
  endtask

  // FEWER THAN FOUR LANES, REJOIN AND RESET WITH LANES DOWN
  task automatic test_failover();
    bit [63:0] down = {8'h03, 8'h00, 8'h00, 8'h00, 8'h07, 8'hF0, 8'h00, 8'h07};
    bit error;
    longint start_commits;
    int waited = 0;
    reset_all(down);
    saturate();
    wait_cycles(100);

    // The events of the first commits are cleared, so that each failure below must show port-failed
    // and no remap-done. The empty commit is no new calendar.
    ahb.write(REG_IRQ_STATUS, 32'h7_FFFF, error);

    // port 0 drops to three lanes holding the buffer
    @(posedge clk);
    lane_down <= port_down(0, 8'h18);
    wait_cycles(300);
    settle("port 0 below four");
    read_check(REG_IRQ_STATUS, 32'h0101, 32'h0001, "port 0 failed with the buffer");

    // port 1 takes the buffer, port 2 drops below four without it
    down = port_down(1, 8'h01);
    down[16] = 1;
    @(posedge clk);
    lane_down <= down;
    wait_cycles(300);
    settle("port 2 below four");
    read_check(REG_IRQ_STATUS, 32'h0404, 32'h0004, "port 2 failed without the buffer");

    // Port 3 drops below four during its replay. The remap-done of its first commit is cleared once it
    // has crossed, and its adapters hold their credits for 60 cycles, so that the clear comes well
    // before the empty commit.
    begin
      longint cleared = 0;
      start_commits = commits[3];
      @(posedge clk);
      lane_down <= port_down(3, 8'h08);
      while (commits[3] == start_commits && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      fork
        begin
          wait_cycles(3);
          lane_down <= port_down(3, 8'h10);
          set_port_consume(3, 0);
          wait_cycles(60);
          set_port_consume(3, 1000);
        end
        begin
          #(EVENT_CROSSING_NS);
          ahb.write(REG_IRQ_STATUS, 32'h0800, error);
          cleared = cycle;
        end
      join
      wait_cycles(300);
      settle("port 3 below four in replay");
      if (commits[3] != start_commits + 2 || last_commit_cycle[3] <= cleared)
        fail($sformatf("port 3: %0d commits, the last at cycle %0d, bit 11 cleared at cycle %0d", commits[3] - start_commits,
                       last_commit_cycle[3], cleared));
      $display("port 3: empty commit %0d cycles after the clear of its remap-done", last_commit_cycle[3] - cleared);
    end
    flush("failover");
    read_check(REG_IRQ_STATUS, 32'h0D0D, 32'h000D, "port failed events");
    check_port_status("failed");

    // port 0 rejoins by register write
    saturate();
    @(posedge clk);
    lane_down[0 +: 8] <= 0;
    wait_cycles(4);
    lanes_request(0, 8'hFF, error);
    if (error) fail("rejoin of port 0 answered ERROR");
    settle("port 0 rejoin");

    // port 3: lanes still down are left out of a request
    lanes_request(3, 8'hFF, error);
    wait_cycles(200);
    settle("port 3 request with three healthy lanes");
    @(posedge clk);
    lane_down[28] <= 0;
    wait_cycles(4);
    lanes_request(3, 8'hFF, error);
    settle("port 3 request with four healthy lanes");
    if (lane_active[24 +: 8] !== 8'hF0) fail($sformatf("port 3 active %02h after a request with lanes 0 to 3 down", lane_active[24 +: 8]));

    // rst_n with lanes down
    wait_cycles(50);
    core_reset(16);
    settle("reset with lanes down");
    wait_cycles(200);
    flush("failover end");

    // a failed port commits the empty mask in one step, after a remap and during a build
    saturate();
    @(posedge clk);
    lane_down <= port_down(4, 8'h01);
    wait_cycles(200);
    settle("port 4 lane 0");
    ahb.write(REG_IRQ_STATUS, 32'h3030, error);
    lanes_request(4, 8'h0E, error);
    wait_cycles(200);
    settle("port 4 shut down by request");
    @(posedge clk);
    lane_down <= port_down(5, 8'h01);
    wait_cycles(8);
    lanes_request(5, 8'h0E, error);
    wait_cycles(200);
    settle("port 5 shut down during its build");
    flush("shut down");
    read_check(REG_IRQ_STATUS, 32'h3030, 32'h0030, "ports 4 and 5 failed by request");

    // port 7 at k = 6 replays a single gathered word, then fails holding one
    for (int round = 0; round < 2; round++) begin
      if (round == 1) ahb.write(REG_IRQ_STATUS, 32'h8080, error);
      mac[7].offer_permille = 1000;
      mac[7].words_left = 1;
      wait_cycles(8);
      @(posedge clk);
      lane_down <= port_down(7, round == 0 ? 8'h04 : 8'h18);
      wait_cycles(6);
      mac[7].words_left = 1;
      wait_cycles(40);
      mac[7].words_left = -1;
      wait_cycles(300);
      settle($sformatf("port 7 single word round %0d", round));
      flush($sformatf("port 7 single word round %0d", round));
    end
    read_check(REG_IRQ_STATUS, 32'h8080, 32'h0080, "port 7 failed holding a gathered word");
    check_remap_counts("failover");
    check_port_status("failover");

    fail_path_requests();
    check_remap_counts("failover requests");
    check_port_status("failover requests");
  endtask

  // PORT_LANES WRITES ON THE FAILURE PATH
  // Port 2, saturated, gets a write of three lanes: it takes the buffer, gathers during the drain and
  // replays on the old lanes before the empty build. A second write that arrives on the way decides.
  // The adapters of port 2 hold their credits for the given cycles first, so that the replay is long.
  task automatic start_port2_failure(bit [7:0] short_mask, int hold);
    bit error;
    int low = 0;
    int waited = 0;
    saturate();
    epoch_cycles[2].delete();
    epoch_masks[2].delete();
    if (hold > 0) set_port_consume(2, 0);
    lanes_request(2, short_mask, error);
    if (error) fail($sformatf("PORT_LANES 2 write of %02h answered ERROR", short_mask));
    if (hold > 0) begin
      wait_cycles(hold);
      set_port_consume(2, 1000);
    end
    while (low < 4 && waited < 600) begin
      @(posedge clk);
      waited++;
      low = rx_ready[2] === 1'b0 ? low + 1 : 0;
    end
    if (low < 4) fail($sformatf("port 2 kept rx_ready high after a write of %02h", short_mask));
    if (epoch_cycles[2].size() != 0) fail($sformatf("port 2 lane_active changed before its failure replay"));
  endtask

  task automatic wait_replay_end(output longint replay_end);
    int waited = 0;
    while (receiver[2].expected.size() != 0 && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    replay_end = cycle;
    if (receiver[2].expected.size() != 0) fail("port 2 replay did not end within 600 cycles");
  endtask

  // the second write during the replay; the port must still owe gathered words when it is answered
  task automatic request_in_replay(bit [7:0] mask, string tag);
    bit error;
    read_check(12'h120, 32'h7_0000, 32'h6_0000, $sformatf("%s: PORT_STATUS 2 in the failure replay", tag));
    lanes_request(2, mask, error);
    if (error) fail($sformatf("%s: PORT_LANES 2 write answered ERROR", tag));
    if (receiver[2].expected.size() < 8)
      fail($sformatf("%s: the write was answered with %0d gathered words left, not during the replay", tag,
                     receiver[2].expected.size()));
  endtask

  task automatic clear_port2_events();
    bit error;
    ahb.write(REG_IRQ_STATUS, 32'h0404, error);
  endtask

  // back to all eight lanes, events cleared
  task automatic restore_port2(string tag);
    bit error;
    lanes_request(2, 8'hFF, error);
    settle(tag);
    flush(tag);
    clear_port2_events();
  endtask

  task automatic check_joined(bit [7:0] old_mask, bit [7:0] mask, string tag);
    settle(tag);
    if (epoch_masks[2].size() != 1 || epoch_masks[2][0] != mask)
      fail($sformatf("%s: port 2 went through %p, expected %02h -> %02h in one commit", tag, epoch_masks[2], old_mask,
                     mask));
    read_check(REG_IRQ_STATUS, 32'h0404, 32'h0400, $sformatf("%s: remap done and no port failed", tag));
  endtask

  task automatic fail_path_requests();
    longint replay_end;
    longint answered;
    longint empty_delay;
    bit error;
    int joined_in_build = 0;
    int joined_before = 0;
    int after_commit = 0;
    wait_cycles(20);
    @(posedge clk);
    lane_down <= '0;
    core_reset(16);
    settle("requests on the failure path");
    clear_port2_events();

    // a second write of three lanes during the replay fails the port
    start_port2_failure(8'h07, 80);
    request_in_replay(8'h38, "three lanes in the replay");
    wait_replay_end(replay_end);
    settle("three lanes in the replay");
    if (epoch_masks[2].size() != 1 || epoch_masks[2][0] != 8'h00)
      fail($sformatf("three lanes in the replay: port 2 went through %p, expected ff -> 00", epoch_masks[2]));
    empty_delay = epoch_cycles[2].size() != 0 ? epoch_cycles[2][0] - replay_end : 0;
    read_check(REG_IRQ_STATUS, 32'h0404, 32'h0004, "three lanes in the replay: port failed alone");
    check_port_status("three lanes in the replay");
    restore_port2("port 2 back from FAILED");

    // five lanes during the replay, from 0xFF and from 0xDF with lane 5 down (0x3F leaves 0x1F)
    start_port2_failure(8'h07, 80);
    request_in_replay(8'h1F, "five lanes in the replay");
    check_joined(8'hFF, 8'h1F, "five lanes in the replay");
    restore_port2("port 2 back after five lanes");
    saturate();
    @(posedge clk);
    lane_down[21] <= 1;
    settle("port 2 lane 5 down");
    flush("port 2 lane 5 down");
    clear_port2_events();
    start_port2_failure(8'h07, 80);
    request_in_replay(8'h3F, "0x3F with lane 5 down in the replay");
    check_joined(8'hDF, 8'h1F, "0x3F with lane 5 down in the replay");
    @(posedge clk);
    lane_down[21] <= 0;
    wait_cycles(4);
    restore_port2("port 2 back after lane 5");

    // five lanes swept from the drain's end past the empty commit: up to the empty build the port builds
    // the written set in place of the empty mask and commits when the empty mask would have been, during
    // the build the build restarts and the commit comes later, and at or after the commit the port fails
    // and returns from FAILED
    for (int offset = 0; offset < 64; offset += 4) begin
      automatic string tag = $sformatf("five lanes %0d cycles after the drain", offset);
      start_port2_failure(8'h07, 0);
      fork
        wait_replay_end(replay_end);
        begin
          wait_cycles(offset);
          lanes_request(2, 8'h1F, error);
          answered = cycle;
        end
      join
      if (error) fail($sformatf("%s: PORT_LANES 2 write answered ERROR", tag));
      settle(tag);
      if (epoch_masks[2].size() == 1 && epoch_masks[2][0] == 8'h1F) begin
        if (epoch_cycles[2][0] - replay_end > empty_delay + 1) joined_in_build++;
        else joined_before++;
        read_check(REG_IRQ_STATUS, 32'h0404, 32'h0400, $sformatf("%s: remap done and no port failed", tag));
      end
      else if (epoch_masks[2].size() == 2 && epoch_masks[2][0] == 8'h00 && epoch_masks[2][1] == 8'h1F) begin
        after_commit++;
        if (answered < epoch_cycles[2][0])
          fail($sformatf("%s: port 2 failed although the write was answered before the empty commit", tag));
        read_check(REG_IRQ_STATUS, 32'h0404, 32'h0404, $sformatf("%s: port failed, then remap done", tag));
      end
      else fail($sformatf("%s: port 2 went through %p", tag, epoch_masks[2]));
      if (verbose) $display("%s: masks %p at %p, replay end %0d, answered %0d, empty delay %0d", tag,
                                 epoch_masks[2], epoch_cycles[2], replay_end, answered, empty_delay);
      restore_port2(tag);
    end
    $display("five lanes after the drain: %0d before the empty build, %0d during it, %0d after its commit",
             joined_before, joined_in_build, after_commit);
    if (joined_in_build == 0) fail("no five-lane write landed during the empty build");
    if (joined_before == 0) fail("no five-lane write landed before the empty build");
    flush("requests on the failure path");
  endtask

  // RESUME IN PLACE, FULL ADAPTERS AND PARITY
  task automatic test_inplace();
    bit error;
    bit [31:0] value;
    longint earlier;
    int waited = 0;
    reset_all('0);
    saturate();
    wait_cycles(100);
    ahb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF, error);

    // a lane-down and a request that restores the mask earlier the commit
    check_resume[4] = 0;
    earlier = commits[4];
    @(posedge clk);
    set_port_consume(4, 0);
    lane_down <= port_down(4, 8'h40);
    wait_cycles(3);
    lane_down[38] <= 0;
    wait_cycles(2);
    lanes_request(4, 8'hFF, error);
    if (error) fail("PORT_LANES write during a remap answered ERROR");
    wait_cycles(10);
    set_port_consume(4, 1000);
    wait_cycles(300);
    settle("unchanged mask");
    if (commits[4] != earlier) fail("a remap to the unchanged mask committed");
    read_check(REG_IRQ_STATUS, 32'h1000, 32'h0, "no remap-done event without a commit");

    // adapters full with eight slices when the lane goes down
    set_port_consume(5, 0);
    while (waited < 200) begin
      bit full = 1;
      for (int l = 0; l < 8; l++) if (adapter[40+l].occupancy != LANE_CREDITS) full = 0;
      if (full) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= 200) fail("port 5 adapters never filled");
    check_resume[5] = 0;
    @(posedge clk);
    lane_down <= port_down(5, 8'h04);
    wait_cycles(80);
    if (lane_active[40 +: 8] !== 8'hFF) fail("port 5 changed lane_active while its adapters held slices");
    set_port_consume(5, 1000);
    settle("full adapters");

    // a parity error injected into the buffer is counted and the word still delivered
    waited = 0;
    do begin
      wait_cycles(20);
      waited += 20;
      read_register(REG_STATUS, value);
    end while (value[1] && waited < 1000);
    if (value[1]) fail($sformatf("buffer still busy, STATUS %08h", value));
    ahb.write(REG_PARITY_INJECT, 32'h105, error);
    if (error) fail("PARITY_INJECT answered ERROR");
    check_resume[6] = 0;
    @(posedge clk);
    lane_down <= port_down(6, 8'h01);
    set_port_consume(6, 0);
    wait_cycles(60);
    read_register(REG_STATUS, value);
    $display("STATUS %08h during the remap of port 6", value);
    if (value[4:0] != 5'h1A || value[16:8] == 0) fail($sformatf("STATUS %08h, port 6 should hold a buffer with words", value));
    read_check(12'h160, 32'h7_0000, 32'h6_0000, "port 6 in REMAP with the buffer");
    set_port_consume(6, 1000);
    wait_cycles(300);
    settle("parity remap");
    read_check(REG_PARITY_COUNT, 32'hFFFF, 32'h1, "parity count");
    read_check(REG_IRQ_STATUS, 32'h1_0000, 32'h1_0000, "parity event");
    flush("inplace");

    // remaps through the buffer that gather nothing must still release it
    check_resume[1] = 0;
    lanes_request(1, 8'hFE, error);
    wait_cycles(200);
    settle("port 1 remap with nothing gathered");
    read_check(12'h110, 32'h7_0000, 32'h1_0000, "port 1 back in RUN after an empty replay");
    read_check(REG_STATUS, 32'h2, 32'h0, "buffer free after an empty replay");
    lanes_request(1, 8'h70, error);
    wait_cycles(200);
    settle("port 1 failed with nothing gathered");
    read_check(12'h110, 32'h7_0000, 32'h3_0000, "port 1 FAILED");
    read_check(REG_STATUS, 32'h2, 32'h0, "buffer free after an empty failure");
    lanes_request(1, 8'hFF, error);
    settle("port 1 back");
    earlier = commits[1];
    lanes_request(1, 8'hFE, error);
    waited = 0;
    while (commits[1] == earlier && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    lane_down <= port_down(1, 8'h10);
    wait_cycles(200);
    settle("port 1 join after an empty commit");
    read_check(12'h110, 32'h7_0000, 32'h1_0000, "port 1 back in RUN after a join");
    saturate();
    begin
      longint taken[PORTS];
      @(posedge clk);
      lane_down <= port_down(2, 8'h08);
      stall_intake(8'h04, taken);
      if (taken[2] <= 0) fail("port 2 did not get the buffer after the empty replays");
    end
    settle("port 2 after the empty replays");
    flush("empty replays");

    // a lane-down in each cycle around the commit of a rejoin on port 0, with the buffer and then while
    // port 2 holds it in a drain that its adapters block
    restore_sweep("restore sweep with the buffer");
    check_resume[2] = 0;
    set_port_consume(2, 0);
    mac[2].offer_permille = 1000;
    wait_cycles(12);
    mac[2].offer_permille = 0;
    @(posedge clk);
    lane_down <= port_down(2, 8'h20);
    wait_cycles(30);
    read_register(REG_STATUS, value);
    if (!value[1] || value[4:2] != 3'd2) fail($sformatf("STATUS %08h, port 2 should hold the buffer", value));
    restore_sweep("restore sweep without the buffer");
    set_port_consume(2, 1000);
    settle("port 2 after its blocked drain");
    flush("restore sweeps");
    check_remap_counts("inplace");
  endtask

  // Port 0, idle at mask 7F, is asked for lane 7 back, and lane_down[7] rises in each cycle from the
  // middle of the shadow build to after the commit. The port must either resume in place or commit
  // and then remap again, and PORT_REMAPS must count exactly the lane_active changes. On an idle port
  // the commit comes a fixed number of cycles after rx_ready falls at the stall.
  task automatic restore_sweep(string tag);
    bit error;
    int delay = 0;
    int in_place = 0;
    int twice = 0;
    check_resume[0] = 0;
    lanes_request(0, 8'h7F, error);
    settle($sformatf("%s: lane 7 retired", tag), 3000, 8'h01);

    for (int offset = -1; offset <= 8; offset++) begin
      longint start_commits = commits[0];
      bit written = 0;
      fork
        begin
          lanes_request(0, 8'hFF, error);
          written = 1;
        end
        begin
          longint fall;
          int waited = 0;
          @(negedge clk);
          while (rx_ready[0] !== 1'b0 && waited < 400) begin
            @(negedge clk);
            waited++;
          end
          fall = cycle;
          if (offset < 0) begin
            while (lane_active[7:0] === 8'h7F && waited < 400) begin
              @(negedge clk);
              waited++;
            end
            delay = int'(cycle - fall);
            $display("%s: commit %0d cycles after rx_ready fell", tag, delay);
          end
          else begin
            wait_cycles(delay - 12 + offset);
            if (!written) fail($sformatf("%s: lane-down before the request was answered", tag));
            @(posedge clk);
            lane_down[7] <= 1;
          end
          if (waited >= 400) fail($sformatf("%s: no stall or commit on port 0", tag));
        end
      join
      wait_cycles(150);
      settle($sformatf("%s offset %0d", tag, offset), 3000, 8'h01);
      if (offset >= 0) begin
        if (commits[0] == start_commits) in_place++;
        else if (commits[0] == start_commits + 2) twice++;
        else fail($sformatf("%s offset %0d: %0d commits", tag, offset, commits[0] - start_commits));
        @(posedge clk);
        lane_down[7] <= 0;
        wait_cycles(4);
      end
      else begin
        lanes_request(0, 8'h7F, error);
        settle($sformatf("%s: lane 7 retired again", tag), 3000, 8'h01);
      end
    end
    $display("%s: %0d lane-downs resumed in place, %0d followed the commit", tag, in_place, twice);
    if (in_place == 0 || twice == 0) fail($sformatf("%s: the lane-downs missed the commit", tag));
    lanes_request(0, 8'hFF, error);
    settle($sformatf("%s: lane 7 back", tag), 3000, 8'h01);
    pending_resume[0].delete();
    check_resume[0] = 1;
    check_remap_counts(tag);
  endtask

  // RANDOM SOAK
  // Lane-downs, rejoins, software retires, traffic and credit patterns and core resets drawn from the seed.
  task automatic test_random();
    bit [63:0] down = 0;
    bit error;
    int traffic[5] = '{0, 300, 904, 1000, -1};
    int consume[4] = '{1000, 904, 500, 0};
    for (int p = 0; p < PORTS; p++)
      if ($urandom_range(2) == 0) down[8*p + $urandom_range(7)] = 1;
    reset_all(down);
    saturate();
    set_resume_check(0);

    for (int step = 0; step < 60; step++) begin
      int p = $urandom_range(PORTS - 1);
      case ($urandom_range(9))
        0, 1, 2: begin
          int l = $urandom_range(7);
          @(posedge clk);
          lane_down[8*p + l] <= 1;
        end
        3: begin
          set_consume(1000);
          settle("random before rejoin", 4000);
          @(posedge clk);
          lane_down[8*p +: 8] <= 0;
          wait_cycles(4);
          lanes_request(p, 8'hFF, error);
          if (error) fail($sformatf("rejoin of port %0d answered ERROR", p));
          settle("random rejoin", 4000);
        end
        4: begin
          bit [7:0] mask;
          do mask = 8'($urandom()); while (popcount8(mask) < 3);
          set_consume(1000);
          settle("random before request", 4000);
          lanes_request(p, mask, error);
          if (error) fail($sformatf("request on port %0d answered ERROR", p));
          settle("random request", 4000);
        end
        5, 6: begin
          int pick = traffic[$urandom_range(4)];
          mac[p].sparse = pick < 0;
          mac[p].offer_permille = pick < 0 ? 0 : pick;
        end
        7, 8: for (int l = 0; l < 8; l++) adapter[8*p + l].consume_permille = consume[$urandom_range(3)];
        9: begin
          if ($urandom_range(3) == 0) begin
            set_consume(1000);
            core_reset(16);
            settle("random core reset", 4000);
          end
          else begin
            bit [31:0] value;
            read_register(12'h100 + 12'(16 * p), value);
            read_register(REG_STATUS, value);
          end
        end
      endcase
      if (verbose) $display("cycle %0d step %0d port %0d: lane_down %02h active %02h model %02h%s", cycle, step, p,
                            lane_down[8*p +: 8], lane_active[8*p +: 8], remap.settled_mask(p), remap.failed[p] ? " failed" : "");
      wait_cycles(60 + $urandom_range(200));
    end

    set_consume(1000);
    settle("random end", 6000);
    flush("random");
    check_remap_counts("random");
    check_port_status("random");
  endtask

  // REGISTER MAP AND TAP
  task automatic test_registers();
    bit [31:0] value;
    bit [3:0] ir_capture;
    bit [63:0] out;
    bit error;
    int waits;
    longint earlier;
    reset_all('0);
    set_traffic(500);
    set_consume(1000);
    wait_cycles(60);

    read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_check(REG_STATUS, 32'h1_FF23, 32'h0, "STATUS");
    read_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
    read_check(REG_IRQ_STATUS, 32'h7_FFFF, 32'h0_FF00, "IRQ_STATUS after the first commits");
    read_check(REG_PARITY_COUNT, 32'hFFFF, 32'h0, "PARITY_COUNT");
    read_check(REG_MBIST_STATUS, 32'h7, 32'h0, "MBIST_STATUS");
    for (int p = 0; p < PORTS; p++) read_check(12'h104 + 12'(16 * p), 32'hFFFF_FFFF, 32'hFF, "PORT_LANES");
    check_port_status("registers");
    check_remap_counts("registers");
    if (ahb_irq !== 1'b0) fail("ahb_irq high with no interrupt enabled");

    // write one to clear, enable and ahb_irq
    ahb.write(REG_IRQ_STATUS, 32'h100, error);
    read_check(REG_IRQ_STATUS, 32'hFF00, 32'hFE00, "IRQ_STATUS after clearing bit 8");
    ahb.write(REG_IRQ_STATUS, 32'h0, error);
    read_check(REG_IRQ_STATUS, 32'hFF00, 32'hFE00, "IRQ_STATUS after writing zero");
    ahb.write(REG_IRQ_ENABLE, 32'h200, error);
    read_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h200, "IRQ_ENABLE");
    wait_cycles(10);
    if (ahb_irq !== 1'b1) fail("ahb_irq low with an enabled event pending");
    ahb.write(REG_IRQ_STATUS, 32'hFFFF_FFFF, error);
    wait_cycles(10);
    if (ahb_irq !== 1'b0) fail("ahb_irq high after clearing every event");
    read_check(REG_IRQ_STATUS, 32'h7_FFFF, 32'h0, "IRQ_STATUS cleared");

    // read-only, unmapped and sizes other than a word
    ahb.write(REG_ID, 32'h0, error);
    if (error) fail("write to ID answered ERROR");
    read_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    ahb.write(12'h800, 32'hDEAD_BEEF, error);
    if (error) fail("write to an unmapped address answered ERROR");
    read_check(12'h800, 32'hFFFF_FFFF, 32'h0, "unmapped 800");
    read_check(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped 0FC");
    read_check(12'h18C, 32'hFFFF_FFFF, 32'h0, "unmapped 18C");
    ahb.access(0, REG_ID, 0, 3'd0, 0, value, error, waits);
    if (!error) fail("byte read answered OKAY");
    ahb.access(1, REG_IRQ_ENABLE, 32'hFFFF, 3'd1, 0, value, error, waits);
    if (!error) fail("halfword write answered OKAY");
    read_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h200, "IRQ_ENABLE after a halfword write");
    read_check(REG_PARITY_INJECT, 32'hFFFF_FFFF, 32'h0, "PARITY_INJECT reads 0");
    read_check(REG_MBIST_CTRL, 32'hFFFF_FFFF, 32'h0, "MBIST_CTRL reads 0");
    ahb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, error);
    read_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7_FFFF, "IRQ_ENABLE keeps bits 18 to 0");
    ahb.write(REG_IRQ_ENABLE, 32'h200, error);
    ahb.idle_transfer(2'b00, REG_PARITY_INJECT);
    ahb.idle_transfer(2'b01, 12'h114);

    // a software remap and rejoin, and a request equal to the active mask
    lanes_request(3, 8'hF7, error);
    if (error) fail("PORT_LANES write answered ERROR");
    settle("software retire");
    read_check(12'h134, 32'hFFFF_FFFF, 32'hF7, "PORT_LANES readback");
    read_check(REG_IRQ_STATUS, 32'h800, 32'h800, "remap done on port 3");
    lanes_request(3, 8'hFF, error);
    settle("software rejoin");
    earlier = commits[5];
    lanes_request(5, 8'hFF, error);
    wait_cycles(200);
    if (commits[5] != earlier) fail("a request equal to the active mask committed");
    check_remap_counts("software remaps");

    // a port shut down by request raises port-failed alone, because its empty commit is no new calendar
    ahb.write(REG_IRQ_STATUS, 32'h7_FFFF, error);
    read_check(REG_IRQ_STATUS, 32'h7_FFFF, 32'h0, "IRQ_STATUS cleared before port 3 shuts down");
    lanes_request(3, 8'h00, error);
    if (error) fail("PORT_LANES write of 00 answered ERROR");
    waits = 0;
    while (lane_active[31:24] !== 8'h00 && waits < 1000) begin
      @(posedge clk);
      waits++;
    end
    if (lane_active[31:24] !== 8'h00) fail("port 3 still active 1000 cycles after a write of 00");
    repeat (30) @(posedge hclk);
    read_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS after port 3 was shut down by request");
    settle("port 3 shut down");
    lanes_request(3, 8'hFF, error);
    settle("port 3 back from FAILED");
    read_check(REG_IRQ_STATUS, 32'h7_FFFF, 32'h808, "IRQ_STATUS after port 3 came back");

    // TAP instructions
    tap.pulse_reset(20);
    tap.shift_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after trst_n", out[31:0]));
    tap.shift_ir(IR_BYPASS, ir_capture);
    if (ir_capture[1:0] !== 2'b01) fail($sformatf("IR capture %b", ir_capture));
    tap.shift_dr(9, 64'h1A5, out);
    if (out[8:0] !== 9'h14A) fail($sformatf("BYPASS returned %03h for 1A5", out[8:0]));
    tap.shift_ir(4'b0101, ir_capture);
    tap.shift_dr(9, 64'h0C3, out);
    if (out[8:0] !== 9'h186) fail($sformatf("unused instruction returned %03h for 0C3", out[8:0]));
    tap.shift_ir(IR_SCANCFG, ir_capture);
    tap.shift_dr(8, 64'h01, out);
    tap.shift_dr(8, 64'h01, out);
    if (out[7:0] !== 8'h01) fail($sformatf("SCANCFG read %02h after writing 01", out[7:0]));
    tap.pulse_reset(20);
    tap.shift_ir(IR_SCANCFG, ir_capture);
    tap.shift_dr(8, 64'h01, out);
    if (out[7:0] !== 8'h00) fail($sformatf("SCANCFG read %02h after trst_n", out[7:0]));
    tap.shift_ir(IR_MBIST, ir_capture);
    tap.shift_dr(32, 0, out);
    if (out[6:4] !== 3'b000) fail($sformatf("MBIST capture %08h before any run", out[31:0]));
    tap.shift_ir(IR_IDCODE, ir_capture);
    tap.shift_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h", out[31:0]));
    tap.shift_ir(IR_BYPASS, ir_capture);
    tap.reset_by_tms();
    tap.shift_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after Test-Logic-Reset", out[31:0]));

    // scans that stop in Pause-DR or Pause-IR and go on through Exit2
    tap.shift_ir_paused(IR_IDCODE, 3, ir_capture);
    if (ir_capture[1:0] !== 2'b01) fail($sformatf("IR capture %b through Pause-IR", ir_capture));
    tap.shift_dr_paused(32, 13, 3, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h through Pause-DR", out[31:0]));
    tap.shift_ir_paused(IR_SCANCFG, 1, ir_capture);
    tap.shift_dr(8, 64'h00, out);
    tap.shift_dr_paused(8, 3, 4, 64'h01, out);
    if (out[7:0] !== 8'h00) fail($sformatf("SCANCFG read %02h through Pause-DR, 00 expected", out[7:0]));
    tap.shift_dr_paused(8, 6, 1, 64'h00, out);
    if (out[7:0] !== 8'h01) fail($sformatf("SCANCFG read %02h through Pause-DR after writing 01", out[7:0]));
    tap.shift_dr(8, 64'h00, out);
    if (out[7:0] !== 8'h00) fail($sformatf("SCANCFG read %02h after writing 00 through Pause-DR", out[7:0]));

    // scans with no Shift cycle update what they captured: SCANCFG keeps its value, the IR takes 0001
    tap.shift_dr(8, 64'h01, out);
    tap.scan_without_shift(0);
    tap.shift_dr(8, 64'h00, out);
    if (out[7:0] !== 8'h01) fail($sformatf("SCANCFG read %02h after a DR scan with no shift, 01 expected", out[7:0]));
    tap.shift_ir(IR_BYPASS, ir_capture);
    tap.scan_without_shift(1);
    tap.shift_dr(32, 0, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h after an IR scan with no shift", out[31:0]));

    // SCANCFG takes its bit at the falling edge in Update-DR. With tck held low after that edge the
    // SRAM bypass must already act in test mode. The read registers then load the registered write
    // data in place of the macro output, so a March C- run on SRAM0 fails.
    @(posedge clk);
    test_mode <= 1;
    tap.shift_ir(IR_SCANCFG, ir_capture);
    tap.shift_dr_stop(8, 64'h01, out);
    ahb.write(REG_MBIST_CTRL, 32'h3, error);
    if (error) fail("MBIST start on SRAM0 in test mode answered ERROR");
    else begin
      mbist_wait("MBIST in test mode with tck held in Update-DR", value);
      if (value[2:0] !== 3'b110 || value[5:4] !== 2'd0)
        fail($sformatf("MBIST_STATUS %08h in test mode after a SCANCFG update of 01 with tck held low, SRAM bypass not in effect",
                       value));
    end
    tap.resume();
    tap.shift_dr(8, 64'h00, out);
    if (out[7:0] !== 8'h01) fail($sformatf("SCANCFG read %02h after an update with tck held low, 01 expected", out[7:0]));
    @(posedge clk);
    test_mode <= 0;
    wait_cycles(4);

    mbist_fault_sweep(1);
    flush("registers");
  endtask

  // WATCHDOG
  initial begin
    automatic realtime limit = 100000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("ERROR watchdog expired at %0t ns in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int total;
    for (int p = 0; p < PORTS; p++) begin
      receiver[p] = new(p);
      mac[p] = new(p);
      check_resume[p] = 1;
      commits[p] = 0;
      accepted[p] = 0;
    end
    foreach (adapter[n]) adapter[n] = new(n);
    foreach (down_since[n]) down_since[n] = 0;
    foreach (worst_latency_k[k]) worst_latency_k[k] = -1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    $display("test %s seed %0d clk %.3f ns", test_name, seed, clk_period);

    for (int mask = 0; mask < 256; mask++) begin
      automatic ldr_calendar calendar = new(8'(mask));
      automatic string problem = calendar.self_check();
      if (problem != "") fail($sformatf("calendar model: %s", problem));
    end

    case (test_name)
      "workload": test_workload();
      "rates": test_rates();
      "sparse": test_sparse();
      "multidown": test_multidown();
      "joins": test_joins();
      "mbist": test_mbist();
      "resets": test_resets();
      "reset_glitch": test_reset_glitch();
      "credits": test_credits();
      "failover": test_failover();
      "inplace": test_inplace();
      "registers": test_registers();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    total = errors + receiver_errors() + ahb.errors + tap.errors;
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end
endmodule
