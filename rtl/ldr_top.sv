// Lane distributor top: eight port tiles, ingress, drain buffer with gather and scatter, remap and test control.
module ldr_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    rx_valid,
  output logic [7:0]    rx_ready,
  input  logic [5119:0] rx_data,

  output logic [63:0]   lane_valid,
  output logic [63:0]   lane_active,
  output logic [5119:0] lane_data,
  input  logic [63:0]   lane_credit,
  input  logic [63:0]   lane_down,

  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,

  input  logic          tck,
  input  logic          trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // RESET DISTRIBUTION
  // The synchronized reset is copied once at each port, twice per port for the remap manager, and
  // for the buffer and the MBIST engine at the centre, so that no synchronous reset net spans the
  // strip and no copy drives more than a few hundred flops. Every copy is one flop after the
  // synchronizer, so all of them release in the same cycle.
  logic       rst_sync_n;
  logic [7:0] rst_port_q;
  logic [7:0] rst_manager_q;
  logic [7:0] rst_status_q;
  logic       rst_centre_q;
  logic       rst_mbist_q;
  logic       rst_registers_q;
  logic       rst_tap_q;
  logic [1:0] rst_transport_q;

  ldr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_port_q <= {8{rst_sync_n}};
    rst_manager_q <= {8{rst_sync_n}};
    rst_status_q <= {8{rst_sync_n}};
    rst_centre_q <= rst_sync_n;
    rst_mbist_q <= rst_sync_n;
    rst_registers_q <= rst_sync_n;
    rst_tap_q <= rst_sync_n;
    rst_transport_q <= {2{rst_sync_n}};
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // PORTS
  logic [7:0]    stall;
  logic [7:0]    build;
  logic [63:0]   build_mask;
  logic [7:0]    commit;
  logic [7:0]    drained;
  logic [7:0]    built;
  logic [63:0]   lane_down_q;
  logic [7:0]    ingress_direct;
  logic [7:0]    ingress_gather;
  logic [7:0]    replay_done;
  logic [7:0]    gather_valid;
  logic [7:0]    gather_flush;
  logic [5119:0] ingress_data;
  logic [7:0]    replay_load;
  logic [7:0]    replay_flush;
  logic [5119:0] replay_data;
  logic [7:0]    replay_hold;
  logic [31:0]   tile_scan_out;

  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic       tile_in_valid;
    logic       tile_in_ready;
    logic       relay_stall_q;
    logic       relay_build_q;
    logic [7:0] relay_mask_q;
    logic       relay_commit_q;
    logic       relay_drained_q;
    logic       relay_built_q;
    logic [7:0] relay_down_q;
    logic       tile_drained;
    logic       tile_built;
    logic [7:0] tile_lane_down_q;

    // TILE RELAY
    // One register stage each way between the manager at the centre and the tile, placed next to
    // the tile. The manager's waits count both stages.
    always_ff @(posedge clk) begin
      if (!rst_port_q[p]) begin
        relay_stall_q <= 1'b1;
        relay_build_q <= 1'b0;
        relay_mask_q <= 8'd0;
        relay_commit_q <= 1'b0;
        relay_drained_q <= 1'b0;
        relay_built_q <= 1'b0;
        relay_down_q <= 8'd0;
      end else begin
        relay_stall_q <= stall[p];
        relay_build_q <= build[p];
        relay_mask_q <= build_mask[8*p +: 8];
        relay_commit_q <= commit[p];
        relay_drained_q <= tile_drained;
        relay_built_q <= tile_built;
        relay_down_q <= tile_lane_down_q;
      end
    end

    assign drained[p] = relay_drained_q;
    assign built[p] = relay_built_q;
    assign lane_down_q[8*p +: 8] = relay_down_q;

    ldr_ingress u_ingress (
      .clk          (clk),
      .rst_n        (rst_port_q[p]),
      .scan_en      (scan_en),
      .rx_valid     (rx_valid[p]),
      .rx_ready     (rx_ready[p]),
      .rx_data      (rx_data[640*p +: 640]),
      .in_valid     (tile_in_valid),
      .in_data      (ingress_data[640*p +: 640]),
      .in_ready     (tile_in_ready),
      .direct       (ingress_direct[p]),
      .gather       (ingress_gather[p]),
      .replay_done  (replay_done[p]),
      .gather_valid (gather_valid[p]),
      .gather_flush (gather_flush[p]),
      .replay_load  (replay_load[p]),
      .replay_flush (replay_flush[p]),
      .replay_data  (replay_data[640*p +: 640]),
      .replay_hold  (replay_hold[p])
    );

    ldr_tile u_tile (
      .clk         (clk),
      .rst_n       (rst_port_q[p]),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4*p +: 4]),
      .scan_out    (tile_scan_out[4*p +: 4]),
      .in_valid    (tile_in_valid),
      .in_data     (ingress_data[640*p +: 640]),
      .in_ready    (tile_in_ready),
      .lane_valid  (lane_valid[8*p +: 8]),
      .lane_data   (lane_data[640*p +: 640]),
      .lane_credit (lane_credit[8*p +: 8]),
      .lane_active (lane_active[8*p +: 8]),
      .lane_down   (lane_down[8*p +: 8]),
      .lane_down_q (tile_lane_down_q),
      .stall       (relay_stall_q),
      .build       (relay_build_q),
      .build_mask  (relay_mask_q),
      .commit      (relay_commit_q),
      .drained     (tile_drained),
      .built       (tile_built)
    );
  end

  // DRAIN BUFFER PATH
  logic         write_valid;
  logic         write_flush;
  logic [639:0] write_data;
  logic         head_full;
  logic         head_flush;
  logic [639:0] head_data;
  logic         head_take;
  logic         buffer_empty;
  logic         mbist_request;
  logic         mbist_grant;
  logic         mbist_deny;
  logic         buffer_held;
  logic [2:0]   buffer_owner;
  logic         buffer_start;
  logic [8:0]   buffer_entries;
  logic [15:0]  parity_count;
  logic [7:0]   parity_addr;
  logic         parity_event;
  logic         inject_valid;
  logic [5:0]   inject_bit;
  logic         scancfg_sram_bypass;

  ldr_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_port_q[6:1]),
    .scan_en     (scan_en),
    .port_valid  (gather_valid),
    .port_flush  (gather_flush),
    .port_data   (ingress_data),
    .write_valid (write_valid),
    .write_flush (write_flush),
    .write_data  (write_data)
  );

  ldr_scatter u_scatter (
    .clk        (clk),
    .rst_n      (rst_port_q),
    .scan_en    (scan_en),
    .held       (buffer_held),
    .owner      (buffer_owner),
    .head_full  (head_full),
    .head_flush (head_flush),
    .head_data  (head_data),
    .head_take  (head_take),
    .port_hold  (replay_hold),
    .port_load  (replay_load),
    .port_flush (replay_flush),
    .port_data  (replay_data)
  );

  logic         mbist_busy;
  logic [2:0]   mbist_ce;
  logic         mbist_we;
  logic [7:0]   mbist_addr;
  logic [767:0] mbist_wdata;
  logic [767:0] mbist_rdata;

  ldr_drain_buffer u_drain_buffer (
    .clk          (clk),
    .rst_n        (rst_centre_q),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .sram_bypass  (scancfg_sram_bypass),
    .held         (buffer_held),
    .owner        (buffer_owner),
    .start        (buffer_start),
    .empty        (buffer_empty),
    .write_valid  (write_valid),
    .write_flush  (write_flush),
    .write_data   (write_data),
    .head_full    (head_full),
    .head_flush   (head_flush),
    .head_data    (head_data),
    .head_take    (head_take),
    .inject_valid (inject_valid),
    .inject_bit   (inject_bit),
    .mbist_busy   (mbist_busy),
    .mbist_ce     (mbist_ce),
    .mbist_we     (mbist_we),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_rdata  (mbist_rdata),
    .entries      (buffer_entries),
    .parity_count (parity_count),
    .parity_addr  (parity_addr),
    .parity_event (parity_event)
  );

  // REMAP MANAGER
  logic         lanes_req_valid;
  logic [2:0]   lanes_req_port;
  logic [7:0]   lanes_req_mask;
  logic [63:0]  status_active;
  logic [63:0]  status_lane_down;
  logic [15:0]  status_state;
  logic [7:0]   status_holds_buffer;
  logic [127:0] status_remaps;
  logic [7:0]   event_port_failed;
  logic [7:0]   event_remap_done;

  ldr_remap_mgr u_remap_mgr (
    .clk                 (clk),
    .rst_port_n          (rst_manager_q),
    .rst_status_n        (rst_status_q),
    .rst_centre_n        (rst_centre_q),
    .lane_down_q         (lane_down_q),
    .drained             (drained),
    .built               (built),
    .stall               (stall),
    .build               (build),
    .build_mask          (build_mask),
    .commit              (commit),
    .ingress_direct      (ingress_direct),
    .ingress_gather      (ingress_gather),
    .replay_done         (replay_done),
    .lanes_req_valid     (lanes_req_valid),
    .lanes_req_port      (lanes_req_port),
    .lanes_req_mask      (lanes_req_mask),
    .buffer_empty        (buffer_empty),
    .mbist_busy          (mbist_busy),
    .mbist_request       (mbist_request),
    .mbist_grant         (mbist_grant),
    .mbist_deny          (mbist_deny),
    .buffer_held         (buffer_held),
    .buffer_owner        (buffer_owner),
    .buffer_start        (buffer_start),
    .status_active       (status_active),
    .status_lane_down    (status_lane_down),
    .status_state        (status_state),
    .status_holds_buffer (status_holds_buffer),
    .status_remaps       (status_remaps),
    .event_port_failed   (event_port_failed),
    .event_remap_done    (event_remap_done)
  );

  // MBIST
  logic       ahb_mbist_valid;
  logic [2:0] ahb_mbist_select;
  logic       ahb_mbist_done;
  logic       ahb_mbist_ok;
  logic       tap_mbist_valid;
  logic [2:0] tap_mbist_select;
  logic       tap_mbist_done;
  logic       tap_mbist_ok;
  logic       mbist_done;
  logic       mbist_fail;
  logic [1:0] mbist_fail_sram;
  logic [7:0] mbist_fail_addr;
  logic       mbist_refused;
  logic       mbist_from_tap;
  logic       mbist_event_done;
  logic       mbist_event_fail;
  logic       mbist_start_valid_ahb;
  logic [2:0] mbist_start_select_ahb;
  logic       mbist_start_valid_tap;
  logic [2:0] mbist_start_select_tap;
  logic       mbist_answer_done_ahb;
  logic       mbist_answer_ok_ahb;
  logic       mbist_answer_done_tap;
  logic       mbist_answer_ok_tap;

  ldr_mbist u_mbist (
    .clk              (clk),
    .rst_sync_n       (rst_mbist_q),
    .ahb_req_valid    (mbist_start_valid_ahb),
    .ahb_req_select   (mbist_start_select_ahb),
    .ahb_req_done     (mbist_answer_done_ahb),
    .ahb_req_ok       (mbist_answer_ok_ahb),
    .tap_req_valid    (mbist_start_valid_tap),
    .tap_req_select   (mbist_start_select_tap),
    .tap_req_done     (mbist_answer_done_tap),
    .tap_req_ok       (mbist_answer_ok_tap),
    .buffer_request   (mbist_request),
    .buffer_grant     (mbist_grant),
    .buffer_deny      (mbist_deny),
    .busy             (mbist_busy),
    .sram_ce          (mbist_ce),
    .sram_we          (mbist_we),
    .sram_addr        (mbist_addr),
    .sram_wdata       (mbist_wdata),
    .sram_rdata       (mbist_rdata),
    .status_done      (mbist_done),
    .status_fail      (mbist_fail),
    .status_fail_sram (mbist_fail_sram),
    .status_fail_addr (mbist_fail_addr),
    .status_refused   (mbist_refused),
    .status_from_tap  (mbist_from_tap),
    .event_done       (mbist_event_done),
    .event_fail       (mbist_event_fail)
  );

  // WEST TRANSPORT
  // The register port and the TAP sit at the west end, about 500 um from the centre and 900 um from
  // port 7, so every clk signal between them and the centre or the ports crosses two register stages.
  // Values change slowly and pulses keep their width, so the stages change only the latency.
  localparam int WEST_BITS = 1 + 3 + 8 + 1 + 6 + 1 + 3 + 1 + 3;
  localparam int EAST_BITS = 64 + 64 + 16 + 8 + 128 + 16 + 8 + 1 + 3 + 9 + 1 + 1 + 1 + 2 + 8 + 1 + 1
                             + 8 + 8 + 1 + 1 + 1 + 1 + 1 + 1 + 1;

  logic                 ahb_lanes_valid;
  logic [2:0]           ahb_lanes_port;
  logic [7:0]           ahb_lanes_mask;
  logic                 ahb_inject_valid;
  logic [5:0]           ahb_inject_bit;
  logic [WEST_BITS-1:0] west_out;
  logic [WEST_BITS-1:0] west_stage_q [2];
  logic [EAST_BITS-1:0] east_in;
  logic [EAST_BITS-1:0] east_stage_q [2];

  assign west_out = {ahb_lanes_valid, ahb_lanes_port, ahb_lanes_mask, ahb_inject_valid, ahb_inject_bit,
                     ahb_mbist_valid, ahb_mbist_select, tap_mbist_valid, tap_mbist_select};
  assign {lanes_req_valid, lanes_req_port, lanes_req_mask, inject_valid, inject_bit,
          mbist_start_valid_ahb, mbist_start_select_ahb, mbist_start_valid_tap, mbist_start_select_tap}
         = west_stage_q[1];

  assign east_in = {status_active, status_lane_down, status_state, status_holds_buffer, status_remaps,
                    parity_count, parity_addr, buffer_held, buffer_owner, buffer_entries,
                    mbist_busy, mbist_done, mbist_fail, mbist_fail_sram, mbist_fail_addr, mbist_refused,
                    mbist_from_tap, event_port_failed, event_remap_done, parity_event, mbist_event_done,
                    mbist_event_fail, mbist_answer_done_ahb, mbist_answer_ok_ahb, mbist_answer_done_tap,
                    mbist_answer_ok_tap};

  for (genvar s = 0; s < 2; s++) begin : gen_transport
    always_ff @(posedge clk) begin
      if (!rst_transport_q[s]) begin
        west_stage_q[s] <= '0;
        east_stage_q[s] <= '0;
      end else begin
        west_stage_q[s] <= (s == 0) ? west_out : west_stage_q[0];
        east_stage_q[s] <= (s == 0) ? east_in : east_stage_q[0];
      end
    end
  end

  logic [63:0]  west_active;
  logic [63:0]  west_lane_down;
  logic [15:0]  west_state;
  logic [7:0]   west_holds_buffer;
  logic [127:0] west_remaps;
  logic [15:0]  west_parity_count;
  logic [7:0]   west_parity_addr;
  logic         west_buffer_busy;
  logic [2:0]   west_buffer_owner;
  logic [8:0]   west_buffer_entries;
  logic         west_mbist_busy;
  logic         west_mbist_done;
  logic         west_mbist_fail;
  logic [1:0]   west_mbist_fail_sram;
  logic [7:0]   west_mbist_fail_addr;
  logic         west_mbist_refused;
  logic         west_mbist_from_tap;
  logic [7:0]   west_event_port_failed;
  logic [7:0]   west_event_remap_done;
  logic         west_event_parity;
  logic         west_event_mbist_done;
  logic         west_event_mbist_fail;

  assign {west_active, west_lane_down, west_state, west_holds_buffer, west_remaps,
          west_parity_count, west_parity_addr, west_buffer_busy, west_buffer_owner, west_buffer_entries,
          west_mbist_busy, west_mbist_done, west_mbist_fail, west_mbist_fail_sram, west_mbist_fail_addr,
          west_mbist_refused, west_mbist_from_tap, west_event_port_failed, west_event_remap_done,
          west_event_parity, west_event_mbist_done, west_event_mbist_fail, ahb_mbist_done, ahb_mbist_ok,
          tap_mbist_done, tap_mbist_ok} = east_stage_q[1];

  // REGISTER PORT AND TAP
  ldr_ahb_regs u_ahb_regs (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hburst             (ahb_hburst),
    .ahb_hprot              (ahb_hprot),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_irq                (ahb_irq),
    .clk                    (clk),
    .rst_sync_n             (rst_registers_q),
    .rst_n                  (rst_n),
    .lanes_req_valid        (ahb_lanes_valid),
    .lanes_req_port         (ahb_lanes_port),
    .lanes_req_mask         (ahb_lanes_mask),
    .parity_inject_valid    (ahb_inject_valid),
    .parity_inject_bit      (ahb_inject_bit),
    .mbist_req_valid        (ahb_mbist_valid),
    .mbist_req_select       (ahb_mbist_select),
    .mbist_req_done         (ahb_mbist_done),
    .mbist_req_ok           (ahb_mbist_ok),
    .status_active          (west_active),
    .status_lane_down       (west_lane_down),
    .status_state           (west_state),
    .status_holds_buffer    (west_holds_buffer),
    .status_remaps          (west_remaps),
    .status_parity_count    (west_parity_count),
    .status_parity_addr     (west_parity_addr),
    .status_buffer_busy     (west_buffer_busy),
    .status_buffer_owner    (west_buffer_owner),
    .status_buffer_entries  (west_buffer_entries),
    .status_mbist_busy      (west_mbist_busy),
    .status_mbist_done      (west_mbist_done),
    .status_mbist_fail      (west_mbist_fail),
    .status_mbist_fail_sram (west_mbist_fail_sram),
    .status_mbist_fail_addr (west_mbist_fail_addr),
    .status_mbist_refused   (west_mbist_refused),
    .status_mbist_from_tap  (west_mbist_from_tap),
    .event_port_failed      (west_event_port_failed),
    .event_remap_done       (west_event_remap_done),
    .event_parity           (west_event_parity),
    .event_mbist_done       (west_event_mbist_done),
    .event_mbist_fail       (west_event_mbist_fail)
  );

  ldr_tap u_tap (
    .tck                    (tck),
    .trst_n                 (trst_n),
    .tap_tms                (tap_tms),
    .tap_tdi                (tap_tdi),
    .tap_tdo                (tap_tdo),
    .clk                    (clk),
    .rst_sync_n             (rst_tap_q),
    .rst_n                  (rst_n),
    .mbist_req_valid        (tap_mbist_valid),
    .mbist_req_select       (tap_mbist_select),
    .mbist_req_done         (tap_mbist_done),
    .mbist_req_ok           (tap_mbist_ok),
    .status_mbist_busy      (west_mbist_busy),
    .status_mbist_done      (west_mbist_done),
    .status_mbist_fail      (west_mbist_fail),
    .status_mbist_fail_sram (west_mbist_fail_sram),
    .status_mbist_fail_addr (west_mbist_fail_addr),
    .status_mbist_refused   (west_mbist_refused),
    .scancfg_sram_bypass    (scancfg_sram_bypass)
  );

  // ASSERTIONS
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_centre_q;
    if (!rst_centre_q && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  // Replay reads wait until no gathered word is left in the ingress registers or the gather chain.
  property no_read_with_pending_writes;
    @(posedge clk) disable iff (!rst_centre_q || !reset_seen)
      u_drain_buffer.read_issue |-> !(|gather_valid) && !(|u_gather.stage_valid) && !write_valid;
  endproperty
  assert property (no_read_with_pending_writes);

  property one_buffer_owner;
    @(posedge clk) disable iff (!rst_centre_q || !reset_seen) $onehot0(ingress_gather) && $onehot0(replay_load | replay_flush);
  endproperty
  assert property (one_buffer_owner);

endmodule
