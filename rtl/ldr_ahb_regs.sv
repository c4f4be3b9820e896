// AHB-Lite register port with its command and status crossings to clk
module ldr_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         rst_n,
  output logic         lanes_req_valid,
  output logic [2:0]   lanes_req_port,
  output logic [7:0]   lanes_req_mask,
  output logic         parity_inject_valid,
  output logic [5:0]   parity_inject_bit,
  output logic         mbist_req_valid,
  output logic [2:0]   mbist_req_select,
  input  logic         mbist_req_done,
  input  logic         mbist_req_ok,
  input  logic [63:0]  status_active,
  input  logic [63:0]  status_lane_down,
  input  logic [15:0]  status_state,
  input  logic [7:0]   status_holds_buffer,
  input  logic [127:0] status_remaps,
  input  logic [15:0]  status_parity_count,
  input  logic [7:0]   status_parity_addr,
  input  logic         status_buffer_busy,
  input  logic [2:0]   status_buffer_owner,
  input  logic [8:0]   status_buffer_entries,
  input  logic         status_mbist_busy,
  input  logic         status_mbist_done,
  input  logic         status_mbist_fail,
  input  logic [1:0]   status_mbist_fail_sram,
  input  logic [7:0]   status_mbist_fail_addr,
  input  logic         status_mbist_refused,
  input  logic         status_mbist_from_tap,
  input  logic [7:0]   event_port_failed,
  input  logic [7:0]   event_remap_done,
  input  logic         event_parity,
  input  logic         event_mbist_done,
  input  logic         event_mbist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4C445231;
  localparam int STATUS_BITS = 332;
  localparam int EVENT_BITS = 19;

  localparam logic [1:0] KIND_LANES = 2'd0;
  localparam logic [1:0] KIND_PARITY = 2'd1;
  localparam logic [1:0] KIND_MBIST = 2'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECIDE,                                       // first data-phase cycle of a core write
    S_WAIT,
    S_ERROR1,
    S_ERROR2
  } bus_state_t;

  // CROSSING SIGNALS
  logic                   rst_n_hclk;
  logic                   core_in_reset;
  logic                   hresetn_clk;
  logic                   clk_clear;
  logic                   cmd_req;                  // hclk toggle, one per core write
  logic [1:0]             cmd_kind;
  logic [2:0]             cmd_port;
  logic [7:0]             cmd_data;
  logic                   cmd_ack_hclk;
  logic                   cmd_req_clk;
  logic                   cmd_req_seen;
  logic                   cmd_ack;                  // clk toggle, one per command taken
  logic                   cmd_ok;
  logic                   cmd_mbist_wait;
  logic                   status_req;               // clk toggle, one per status snapshot
  logic [STATUS_BITS-1:0] status_hold;
  logic [EVENT_BITS-1:0]  event_hold;
  logic [EVENT_BITS-1:0]  event_pending;
  logic                   status_ack_clk;
  logic                   status_req_hclk;
  logic                   status_req_seen;
  logic                   status_ack;

  // RESET VIEWS
  // The two reset synchronizers have no clear, so that each shows the other domain's reset alone. The
  // core-in-reset flag follows the first in both directions and is right in the first cycle after
  // hresetn; a held value there let a write launch into a core in reset and the later clear of its
  // request reach clk as a second command.
  ldr_sync u_rst_sync_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (rst_n_hclk)
  );

  ldr_sync u_hresetn_sync_clk (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (hresetn_clk)
  );

  assign core_in_reset = ~rst_n_hclk;
  assign clk_clear = ~rst_sync_n | ~hresetn_clk;

  // ADDRESS PHASE
  logic       transfer;
  logic       size_ok;
  logic [9:0] word;
  logic       in_port_block;
  logic       is_id;
  logic       is_status;
  logic       is_irq_status;
  logic       is_irq_enable;
  logic       is_parity_inject;
  logic       is_parity_count;
  logic       is_mbist_ctrl;
  logic       is_mbist_status;
  logic       is_port_status;
  logic       is_port_lanes;
  logic       is_port_remaps;
  logic       read_ok;
  logic       write_ok;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = (ahb_hsize == 3'b010);
  assign word = ahb_haddr[11:2];
  assign in_port_block = (ahb_haddr[11:7] == 5'b00010);
  assign is_id = (word == 10'h000);
  assign is_status = (word == 10'h001);
  assign is_irq_status = (word == 10'h002);
  assign is_irq_enable = (word == 10'h003);
  assign is_parity_inject = (word == 10'h004);
  assign is_parity_count = (word == 10'h005);
  assign is_mbist_ctrl = (word == 10'h008);
  assign is_mbist_status = (word == 10'h009);
  assign is_port_status = in_port_block & (ahb_haddr[3:2] == 2'd0);
  assign is_port_lanes = in_port_block & (ahb_haddr[3:2] == 2'd1);
  assign is_port_remaps = in_port_block & (ahb_haddr[3:2] == 2'd2);
  assign read_ok = transfer & size_ok & ~ahb_hwrite;
  assign write_ok = transfer & size_ok & ahb_hwrite;

  logic       read_id;
  logic       read_status;
  logic       read_irq_status;
  logic       read_irq_enable;
  logic       read_parity_count;
  logic       read_mbist_status;
  logic       read_port_status;
  logic       read_port_lanes;
  logic       read_port_remaps;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_lanes;
  logic       write_parity;
  logic       write_mbist;
  logic [2:0] data_port;

  // Held through wait states, when hready is low.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_id <= 1'b0;
      read_status <= 1'b0;
      read_irq_status <= 1'b0;
      read_irq_enable <= 1'b0;
      read_parity_count <= 1'b0;
      read_mbist_status <= 1'b0;
      read_port_status <= 1'b0;
      read_port_lanes <= 1'b0;
      read_port_remaps <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_lanes <= 1'b0;
      write_parity <= 1'b0;
      write_mbist <= 1'b0;
      data_port <= 3'd0;
    end else if (ahb_hready) begin
      read_id <= read_ok & is_id;
      read_status <= read_ok & is_status;
      read_irq_status <= read_ok & is_irq_status;
      read_irq_enable <= read_ok & is_irq_enable;
      read_parity_count <= read_ok & is_parity_count;
      read_mbist_status <= read_ok & is_mbist_status;
      read_port_status <= read_ok & is_port_status;
      read_port_lanes <= read_ok & is_port_lanes;
      read_port_remaps <= read_ok & is_port_remaps;
      write_irq_status <= write_ok & is_irq_status;
      write_irq_enable <= write_ok & is_irq_enable;
      write_lanes <= write_ok & is_port_lanes;
      write_parity <= write_ok & is_parity_inject;
      write_mbist <= write_ok & is_mbist_ctrl;
      data_port <= ahb_haddr[6:4];
    end
  end

  // BUS STATE
  bus_state_t state;
  bus_state_t state_next;
  logic       core_write;
  logic       needs_core;
  logic       handshake_idle;
  logic       launch;
  logic       launched;
  logic       complete_ok;

  assign core_write = is_port_lanes | is_parity_inject | is_mbist_ctrl;
  assign needs_core = write_lanes | (write_parity & ahb_hwdata[8]) | (write_mbist & ahb_hwdata[0]);
  assign handshake_idle = (cmd_req == cmd_ack_hclk);

  always_comb begin
    state_next = state;
    launch = 1'b0;
    complete_ok = 1'b0;
    case (state)
      S_IDLE, S_ERROR2: begin
        if (transfer && !size_ok) begin
          state_next = S_ERROR1;
        end else if (transfer && ahb_hwrite && core_write) begin
          state_next = S_DECIDE;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_DECIDE: begin
        if (!needs_core) begin
          state_next = S_IDLE;
        end else if (core_in_reset) begin
          state_next = S_ERROR1;
        end else begin
          state_next = S_WAIT;
          launch = handshake_idle;
        end
      end
      S_WAIT: begin
        if (core_in_reset) begin
          state_next = S_ERROR1;
        end else if (!launched) begin
          launch = handshake_idle;
        end else if (handshake_idle) begin
          state_next = cmd_ok ? S_IDLE : S_ERROR1;
          complete_ok = cmd_ok;
        end
      end
      S_ERROR1: begin
        state_next = S_ERROR2;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= S_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == S_IDLE) | (state_next == S_ERROR2);
      ahb_hresp <= (state_next == S_ERROR1) | (state_next == S_ERROR2);
    end
  end

  // COMMAND, HCLK HALF
  // Fields are taken from hwdata at the launch, which the master holds through the wait states.
  // They are cleared by the core reset and not by hresetn, because a command launched just before
  // hresetn can still be taken by clk before the synchronized hresetn blocks it, and it must be
  // taken with its own fields.
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      cmd_req <= 1'b0;
      launched <= 1'b0;
    end else begin
      if (launch) begin
        cmd_req <= ~cmd_req;
      end
      if (launch) begin
        launched <= 1'b1;
      end else if (state != S_WAIT) begin
        launched <= 1'b0;
      end else if (handshake_idle) begin
        launched <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      cmd_kind <= KIND_LANES;
      cmd_port <= 3'd0;
      cmd_data <= 8'd0;
    end else if (launch) begin
      cmd_port <= data_port;
      if (write_lanes) begin
        cmd_kind <= KIND_LANES;
        cmd_data <= ahb_hwdata[7:0];
      end else if (write_parity) begin
        cmd_kind <= KIND_PARITY;
        cmd_data <= {2'd0, ahb_hwdata[5:0]};
      end else begin
        cmd_kind <= KIND_MBIST;
        cmd_data <= {5'd0, ahb_hwdata[3:1]};
      end
    end
  end

  ldr_sync u_cmd_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cmd_ack),
    .q     (cmd_ack_hclk)
  );

  // COMMAND, CLK HALF
  // The request passes one flop beyond its synchronizer so that the synchronized reset of the other
  // side, which sees the raw reset no later than the request does, always blocks a cleared request.
  ldr_sync u_cmd_req_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (cmd_req),
    .q     (cmd_req_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_clear) begin
      cmd_req_seen <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_ok <= 1'b0;
      cmd_mbist_wait <= 1'b0;
      lanes_req_valid <= 1'b0;
      lanes_req_port <= 3'd0;
      lanes_req_mask <= 8'd0;
      parity_inject_valid <= 1'b0;
      parity_inject_bit <= 6'd0;
      mbist_req_valid <= 1'b0;
      mbist_req_select <= 3'd0;
    end else begin
      cmd_req_seen <= cmd_req_clk;
      lanes_req_valid <= 1'b0;
      parity_inject_valid <= 1'b0;
      mbist_req_valid <= 1'b0;
      if (cmd_mbist_wait) begin
        if (mbist_req_done) begin
          cmd_mbist_wait <= 1'b0;
          cmd_ok <= mbist_req_ok;
          cmd_ack <= ~cmd_ack;
        end
      end else if (cmd_req_seen != cmd_ack) begin
        case (cmd_kind)
          KIND_LANES: begin
            lanes_req_valid <= 1'b1;
            lanes_req_port <= cmd_port;
            lanes_req_mask <= cmd_data;
            cmd_ok <= 1'b1;
            cmd_ack <= ~cmd_ack;
          end
          KIND_PARITY: begin
            parity_inject_valid <= 1'b1;
            parity_inject_bit <= cmd_data[5:0];
            cmd_ok <= 1'b1;
            cmd_ack <= ~cmd_ack;
          end
          default: begin
            mbist_req_valid <= 1'b1;
            mbist_req_select <= cmd_data[2:0];
            cmd_mbist_wait <= 1'b1;
          end
        endcase
      end
    end
  end

  // STATUS, CLK HALF
  // A snapshot is loaded and sent whenever the previous one is acknowledged. Events wait in
  // event_pending until a snapshot carries them, so none is lost between snapshots.
  logic [STATUS_BITS-1:0] status_now;
  logic [EVENT_BITS-1:0]  event_now;
  logic                   status_load;

  assign status_now = {status_mbist_from_tap, status_mbist_refused, status_mbist_fail_addr,
                       status_mbist_fail_sram, status_mbist_fail, status_mbist_done, status_mbist_busy,
                       status_buffer_entries, status_buffer_owner, status_buffer_busy, status_parity_addr,
                       status_parity_count, status_remaps, status_holds_buffer, status_state,
                       status_lane_down, status_active};
  assign event_now = {event_mbist_fail, event_mbist_done, event_parity, event_remap_done, event_port_failed};
  assign status_load = ~clk_clear & (status_req == status_ack_clk);

  ldr_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (status_ack),
    .q     (status_ack_clk)
  );

  always_ff @(posedge clk) begin
    if (clk_clear) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= ~status_req;
    end
  end

  // The snapshot is cleared only by the reset of the receiving side, because a core reset alone must
  // not change it under a copy that hclk is about to make.
  always_ff @(posedge clk) begin
    if (!hresetn_clk) begin
      status_hold <= '0;
      event_hold <= '0;
    end else if (status_load) begin
      status_hold <= status_now;
      event_hold <= event_pending | event_now;
    end
  end

  // Events seen during a register-port reset are kept and reported after it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_pending <= '0;
    end else if (status_load) begin
      event_pending <= '0;
    end else begin
      event_pending <= event_pending | event_now;
    end
  end

  // STATUS, HCLK HALF
  logic                   status_copy;
  logic [STATUS_BITS-1:0] mirror;
  logic [63:0]            mirror_active;
  logic [63:0]            mirror_lane_down;
  logic [15:0]            mirror_state;
  logic [7:0]             mirror_holds_buffer;
  logic [127:0]           mirror_remaps;
  logic [15:0]            mirror_parity_count;
  logic [7:0]             mirror_parity_addr;
  logic                   mirror_buffer_busy;
  logic [2:0]             mirror_buffer_owner;
  logic [8:0]             mirror_buffer_entries;
  logic                   mirror_mbist_busy;
  logic                   mirror_mbist_done;
  logic                   mirror_mbist_fail;
  logic [1:0]             mirror_mbist_fail_sram;
  logic [7:0]             mirror_mbist_fail_addr;
  logic                   mirror_mbist_refused;
  logic                   mirror_mbist_from_tap;

  ldr_sync u_status_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_req),
    .q     (status_req_hclk)
  );

  // The request passes one flop beyond its synchronizer, so that the core-in-reset flag always arrives
  // no later than a request cleared by the core reset. The mirror then keeps its last values through a
  // core reset instead of copying the cleared snapshot.
  assign status_copy = (status_req_seen != status_ack) & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_req_seen <= 1'b0;
    end else begin
      status_req_seen <= status_req_hclk;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      status_ack <= 1'b0;
    end else if (status_copy) begin
      status_ack <= status_req_seen;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mirror <= '0;
    end else if (status_copy) begin
      mirror <= status_hold;
    end
  end

  assign {mirror_mbist_from_tap, mirror_mbist_refused, mirror_mbist_fail_addr, mirror_mbist_fail_sram,
          mirror_mbist_fail, mirror_mbist_done, mirror_mbist_busy, mirror_buffer_entries, mirror_buffer_owner,
          mirror_buffer_busy, mirror_parity_addr, mirror_parity_count, mirror_remaps, mirror_holds_buffer,
          mirror_state, mirror_lane_down, mirror_active} = mirror;

  // REGISTERS
  logic [EVENT_BITS-1:0] irq_status;
  logic [EVENT_BITS-1:0] irq_enable;
  logic [EVENT_BITS-1:0] irq_set;
  logic [7:0]            port_lanes [8];
  logic                  data_phase_end;

  assign irq_set = status_copy ? event_hold : '0;
  assign data_phase_end = (state == S_IDLE);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_status <= '0;
    end else if (write_irq_status && data_phase_end) begin
      irq_status <= (irq_status & ~ahb_hwdata[EVENT_BITS-1:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= '0;
    end else if (write_irq_enable && data_phase_end) begin
      irq_enable <= ahb_hwdata[EVENT_BITS-1:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

  // The core's lane request returns to all lanes in its reset, so the read-back copy does too.
  always_ff @(posedge hclk) begin
    if (!hresetn || core_in_reset) begin
      for (int p = 0; p < 8; p++) begin
        port_lanes[p] <= 8'hFF;
      end
    end else if (complete_ok && cmd_kind == KIND_LANES) begin
      port_lanes[cmd_port] <= cmd_data;
    end
  end

  // READ DATA
  logic [31:0] status_word;
  logic [31:0] parity_count_word;
  logic [31:0] mbist_status_word;
  logic [31:0] port_status_word;
  logic [31:0] port_remaps_word;

  assign status_word = {15'd0, mirror_buffer_entries, 2'd0, mirror_mbist_busy, mirror_buffer_owner,
                        mirror_buffer_busy, core_in_reset};
  assign parity_count_word = {8'd0, mirror_parity_addr, mirror_parity_count};
  assign mbist_status_word = {14'd0, mirror_mbist_from_tap, mirror_mbist_refused, mirror_mbist_fail_addr,
                              2'd0, mirror_mbist_fail_sram, 1'b0, mirror_mbist_fail, mirror_mbist_done,
                              mirror_mbist_busy};
  assign port_status_word = {13'd0, mirror_holds_buffer[data_port], mirror_state[2*data_port +: 2],
                             mirror_lane_down[8*data_port +: 8], mirror_active[8*data_port +: 8]};
  assign port_remaps_word = {16'd0, mirror_remaps[16*data_port +: 16]};

  always_comb begin
    ahb_hrdata = ({32{read_id}} & ID_VALUE)
               | ({32{read_status}} & status_word)
               | ({32{read_irq_status}} & {13'd0, irq_status})
               | ({32{read_irq_enable}} & {13'd0, irq_enable})
               | ({32{read_parity_count}} & parity_count_word)
               | ({32{read_mbist_status}} & mbist_status_word)
               | ({32{read_port_status}} & port_status_word)
               | ({32{read_port_lanes}} & {24'd0, port_lanes[data_port]})
               | ({32{read_port_remaps}} & port_remaps_word);
  end

  // ASSERTIONS
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_sync_n;
    if (!rst_sync_n && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  logic reset_seen_hclk = 1'b0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen_hclk <= 1'b1;
    end
  end

  property command_toggle_after_ack;
    @(posedge hclk) disable iff (!hresetn || !reset_seen_hclk)
      ($past(hresetn) && !$past(core_in_reset) && cmd_req != $past(cmd_req)) |-> $past(cmd_req == cmd_ack_hclk);
  endproperty
  assert property (command_toggle_after_ack);

  property status_toggle_after_ack;
    @(posedge clk) disable iff (clk_clear || !reset_seen)
      ($past(!clk_clear) && status_req != $past(status_req)) |-> $past(status_req == status_ack_clk);
  endproperty
  assert property (status_toggle_after_ack);

  property error_second_cycle;
    @(posedge hclk) disable iff (!hresetn || !reset_seen_hclk) (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout);
  endproperty
  assert property (error_second_cycle);

  property error_first_cycle;
    @(posedge hclk) disable iff (!hresetn || !reset_seen_hclk)
      ($past(hresetn) && ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout);
  endproperty
  assert property (error_first_cycle);

  property one_command_at_a_time;
    @(posedge clk) disable iff (clk_clear || !reset_seen) (cmd_mbist_wait && !mbist_req_done) |=> !lanes_req_valid && !parity_inject_valid;
  endproperty
  assert property (one_command_at_a_time);

endmodule
