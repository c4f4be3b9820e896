// Remap manager: per-port remap sequence and the drain-buffer arbiter.
module ldr_remap_mgr (
  input  logic          clk,
  input  logic [7:0]    rst_port_n,        // per-port copies of the synchronized reset, for the sequence
  input  logic [7:0]    rst_status_n,      // per-port copies for the input and status registers
  input  logic          rst_centre_n,      // centre copy, for the arbiter

  input  logic [63:0]   lane_down_q,       // tile pin registers
  input  logic [7:0]    drained,
  input  logic [7:0]    built,
  output logic [7:0]    stall,
  output logic [7:0]    build,
  output logic [63:0]   build_mask,
  output logic [7:0]    commit,

  output logic [7:0]    ingress_direct,
  output logic [7:0]    ingress_gather,
  input  logic [7:0]    replay_done,

  input  logic          lanes_req_valid,
  input  logic [2:0]    lanes_req_port,
  input  logic [7:0]    lanes_req_mask,

  input  logic          buffer_empty,
  input  logic          mbist_busy,
  input  logic          mbist_request,     // one-cycle pulse: MBIST has a start waiting for the buffer
  output logic          mbist_grant,
  output logic          mbist_deny,
  output logic          buffer_held,
  output logic [2:0]    buffer_owner,
  output logic          buffer_start,      // one-cycle pulse with each grant

  output logic [63:0]   status_active,
  output logic [63:0]   status_lane_down,
  output logic [15:0]   status_state,
  output logic [7:0]    status_holds_buffer,
  output logic [127:0]  status_remaps,
  output logic [7:0]    event_port_failed,
  output logic [7:0]    event_remap_done
);

  typedef enum logic [3:0] {
    INIT        = 4'd0,
    RUN         = 4'd1,
    DRAIN       = 4'd2,   // stalled, waiting for the tile to drain and for the buffer answer
    DECIDE      = 4'd3,
    BUILD       = 4'd4,
    RESUME      = 4'd5,   // cycle after the commit, still stalled
    REPLAY      = 4'd6,
    FAIL_REPLAY = 4'd7,   // short mask: replay the buffer on the old calendar before failing
    FAILED      = 4'd8
  } state_t;

  // Delay before drained or built is trusted after stall or build rises. It covers the relay to the
  // tile, the tile's input register, its flag register, the relay back and the manager's input
  // register, with two cycles to spare.
  localparam logic [2:0] HOLDOFF = 3'd7;

  function automatic logic [3:0] lane_count(input logic [7:0] mask);
    lane_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      lane_count = lane_count + {3'd0, mask[i]};
    end
  endfunction

  logic [7:0] request_to_arbiter;
  logic [7:0] release_to_arbiter;
  logic [7:0] grant_to_port;
  logic [7:0] deny_to_port;

  // PORT SEQUENCES
  for (genvar p = 0; p < 8; p++) begin : gen_port
    state_t      state_q;
    logic [7:0]  down_q;
    logic        drained_q;
    logic        built_q;
    logic        request_here_q;
    logic [7:0]  request_mask_q;
    logic [7:0]  lane_request_q;
    logic [7:0]  target_q;
    logic        enough_lanes_q;    // target_q has four or more lanes
    logic        target_changed_q;
    logic [7:0]  active_q;
    logic [7:0]  mask_q;
    logic [2:0]  holdoff_q;
    logic        waiting_answer_q;
    logic        has_buffer_q;
    logic        replayed_q;
    logic        started_q;
    logic [15:0] remaps_q;
    logic        grant_q;
    logic        deny_q;
    logic [7:0]  target_d;
    logic [7:0]  target_next;
    logic [7:0]  target_base;
    logic        enough_request;
    logic        enough_base;
    logic        enough_next;
    logic        settled;

    // INPUT REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_status_n[p]) begin
        down_q <= 8'd0;
        drained_q <= 1'b0;
        built_q <= 1'b0;
        request_here_q <= 1'b0;
        request_mask_q <= 8'd0;
        grant_q <= 1'b0;
        deny_q <= 1'b0;
      end else begin
        down_q <= lane_down_q[8*p +: 8];
        drained_q <= drained[p];
        built_q <= built[p];
        request_here_q <= lanes_req_valid & (lanes_req_port == p[2:0]);
        request_mask_q <= lanes_req_mask;
        grant_q <= grant_to_port[p];
        deny_q <= deny_to_port[p];
      end
    end

    // TARGET
    // A register request replaces the target, without the lanes that are down. A lane going down
    // leaves the target at once, and only a later request brings it back.
    // The first target comes from lane_down sampled after the tile has left reset. The lane count
    // of the target is registered with it, to keep the count out of the decision, and is counted
    // for both sources at once so that the late request flag only picks one.
    assign target_d = (request_here_q ? request_mask_q : target_q) & ~down_q;
    assign target_base = (state_q != INIT) ? target_q : lane_request_q;
    assign target_next = (state_q != INIT) ? target_d :
                         settled ? ((request_here_q ? request_mask_q : lane_request_q) & ~down_q) :
                         target_q;
    assign enough_request = (lane_count(request_mask_q & ~down_q) >= 4'd4);
    assign enough_base = (lane_count(target_base & ~down_q) >= 4'd4);
    assign enough_next = (state_q == INIT && !settled) ? enough_lanes_q :
                         request_here_q ? enough_request : enough_base;
    assign settled = (holdoff_q == 3'd0);

    // SEQUENCE
    always_ff @(posedge clk) begin
      if (!rst_port_n[p]) begin
        state_q <= INIT;
        lane_request_q <= 8'hFF;
        target_q <= 8'd0;
        enough_lanes_q <= 1'b0;
        target_changed_q <= 1'b0;
        active_q <= 8'd0;
        mask_q <= 8'd0;
        holdoff_q <= 3'd7;
        waiting_answer_q <= 1'b0;
        has_buffer_q <= 1'b0;
        replayed_q <= 1'b0;
        started_q <= 1'b0;
        remaps_q <= 16'd0;
        stall[p] <= 1'b1;
        build[p] <= 1'b0;
        commit[p] <= 1'b0;
        ingress_direct[p] <= 1'b0;
        ingress_gather[p] <= 1'b0;
        request_to_arbiter[p] <= 1'b0;
        release_to_arbiter[p] <= 1'b0;
        event_port_failed[p] <= 1'b0;
        event_remap_done[p] <= 1'b0;
      end else begin
        build[p] <= 1'b0;
        commit[p] <= 1'b0;
        request_to_arbiter[p] <= 1'b0;
        release_to_arbiter[p] <= 1'b0;
        event_port_failed[p] <= 1'b0;
        event_remap_done[p] <= 1'b0;

        if (request_here_q) begin
          lane_request_q <= request_mask_q;
        end
        target_q <= target_next;
        enough_lanes_q <= enough_next;
        if (state_q != INIT) begin
          target_changed_q <= (target_d != target_q);
        end
        if (holdoff_q != 3'd0) begin
          holdoff_q <= holdoff_q - 3'd1;
        end
        if (replay_done[p]) begin
          replayed_q <= 1'b1;
        end
        // counted from the registered commit, to keep the decision out of the counter enable
        if (commit[p]) begin
          remaps_q <= remaps_q + 16'd1;
        end
        if (grant_q | deny_q) begin
          waiting_answer_q <= 1'b0;
        end
        if (grant_q) begin
          has_buffer_q <= 1'b1;
          ingress_gather[p] <= 1'b1;
        end

        case (state_q)
          INIT: begin
            if (settled) begin
              state_q <= DECIDE;
            end
          end

          RUN: begin
            if (target_q != active_q) begin
              stall[p] <= 1'b1;
              ingress_direct[p] <= 1'b0;
              holdoff_q <= HOLDOFF;
              request_to_arbiter[p] <= 1'b1;
              waiting_answer_q <= 1'b1;
              state_q <= DRAIN;
            end
          end

          // R14: gathering stops when the drain ends, so the chain empties during the build
          DRAIN: begin
            if (settled & drained_q & ~waiting_answer_q & ~grant_q) begin
              ingress_gather[p] <= 1'b0;
              state_q <= DECIDE;
            end
          end

          DECIDE: begin
            if (active_q == 8'd0) begin
              if (enough_lanes_q) begin
                mask_q <= target_q;
                build[p] <= 1'b1;
                holdoff_q <= HOLDOFF;
                state_q <= BUILD;
              end else begin
                started_q <= 1'b1;
                event_port_failed[p] <= 1'b1;
                state_q <= FAILED;
              end
            end else if (target_q == active_q) begin
              // unchanged mask: no commit, the tile resumes in place
              stall[p] <= 1'b0;
              if (has_buffer_q) begin
                state_q <= REPLAY;
              end else begin
                ingress_direct[p] <= 1'b1;
                state_q <= RUN;
              end
            end else if (enough_lanes_q) begin
              mask_q <= target_q;
              build[p] <= 1'b1;
              holdoff_q <= HOLDOFF;
              state_q <= BUILD;
            end else if (has_buffer_q) begin
              stall[p] <= 1'b0;
              state_q <= FAIL_REPLAY;
            end else begin
              mask_q <= 8'd0;
              build[p] <= 1'b1;
              holdoff_q <= HOLDOFF;
              state_q <= BUILD;
            end
          end

          // R5: a change of target before the commit restarts the build
          BUILD: begin
            if (target_changed_q) begin
              state_q <= DECIDE;
            end else if (settled & built_q) begin
              if (mask_q != active_q) begin
                commit[p] <= 1'b1;
                active_q <= mask_q;
                event_remap_done[p] <= (mask_q != 8'd0);
              end
              started_q <= 1'b1;
              if (mask_q == 8'd0) begin
                event_port_failed[p] <= 1'b1;
                state_q <= FAILED;
              end else begin
                state_q <= RESUME;
              end
            end
          end

          // the stall falls one cycle after the commit, so the tile never sees both in one cycle
          RESUME: begin
            stall[p] <= 1'b0;
            if (has_buffer_q) begin
              state_q <= REPLAY;
            end else begin
              ingress_direct[p] <= 1'b1;
              state_q <= RUN;
            end
          end

          // a change of target pauses the replay: stall, drain, build, commit, then go on
          REPLAY: begin
            if (replayed_q) begin
              has_buffer_q <= 1'b0;
              replayed_q <= 1'b0;
              release_to_arbiter[p] <= 1'b1;
              ingress_direct[p] <= 1'b1;
              state_q <= RUN;
            end else if (target_q != active_q) begin
              stall[p] <= 1'b1;
              holdoff_q <= HOLDOFF;
              state_q <= DRAIN;
            end
          end

          FAIL_REPLAY: begin
            if (replayed_q) begin
              has_buffer_q <= 1'b0;
              replayed_q <= 1'b0;
              release_to_arbiter[p] <= 1'b1;
              stall[p] <= 1'b1;
              holdoff_q <= HOLDOFF;
              state_q <= DRAIN;
            end
          end

          // only a register request with four or more healthy lanes leaves FAILED
          FAILED: begin
            if (enough_lanes_q) begin
              state_q <= DECIDE;
            end
          end

          default: begin
            state_q <= INIT;
          end
        endcase
      end
    end

    assign build_mask[8*p +: 8] = mask_q;

    // STATUS
    always_ff @(posedge clk) begin
      if (!rst_status_n[p]) begin
        status_active[8*p +: 8] <= 8'd0;
        status_lane_down[8*p +: 8] <= 8'd0;
        status_state[2*p +: 2] <= 2'd0;
        status_holds_buffer[p] <= 1'b0;
        status_remaps[16*p +: 16] <= 16'd0;
      end else begin
        status_active[8*p +: 8] <= active_q;
        status_lane_down[8*p +: 8] <= down_q;
        status_state[2*p +: 2] <= (state_q == FAILED) ? 2'd3 :
                                  (state_q == RUN) ? 2'd1 :
                                  started_q ? 2'd2 : 2'd0;
        status_holds_buffer[p] <= has_buffer_q;
        status_remaps[16*p +: 16] <= remaps_q;
      end
    end

    // ASSERTIONS
    // The flags start at 0 from their initializers, whatever the power-up state. The second is set
    // once the reset has been seen on two edges in a row, when every register behind it is reset.
    // Only the assertions read them, so synthesis removes both.
    logic reset_low_q = 1'b0;
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      reset_low_q <= !rst_port_n[p];
      if (!rst_port_n[p] && reset_low_q) begin
        reset_seen <= 1'b1;
      end
    end

    property commit_only_when_drained;
      @(posedge clk) disable iff (!rst_port_n[p] || !reset_seen) commit[p] |-> drained_q && stall[p];
    endproperty
    assert property (commit_only_when_drained);

    property commit_after_build;
      @(posedge clk) disable iff (!rst_port_n[p] || !reset_seen) commit[p] |-> built_q;
    endproperty
    assert property (commit_after_build);

    property no_accept_during_replay;
      @(posedge clk) disable iff (!rst_port_n[p] || !reset_seen) has_buffer_q && !ingress_gather[p] |-> !ingress_direct[p];
    endproperty
    assert property (no_accept_during_replay);
  end

  // TRANSPORT TO THE CENTRE
  logic [7:0] request_centre_q;
  logic [7:0] release_centre_q;
  logic [7:0] grant_centre_q;
  logic [7:0] deny_centre_q;
  logic [7:0] grant_far_q;
  logic [7:0] deny_far_q;

  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      request_centre_q <= 8'd0;
      release_centre_q <= 8'd0;
      grant_far_q <= 8'd0;
      deny_far_q <= 8'd0;
    end else begin
      request_centre_q <= request_to_arbiter;
      release_centre_q <= release_to_arbiter;
      grant_far_q <= grant_centre_q;
      deny_far_q <= deny_centre_q;
    end
  end

  assign grant_to_port = grant_far_q;
  assign deny_to_port = deny_far_q;

  // BUFFER ARBITER
  // The port requests and the MBIST start are decided here in one cycle, from registered inputs. A
  // port that asks in the cycle of an MBIST start gets the buffer and the start is refused. The MBIST
  // grant keeps the buffer away from the ports until MBIST's busy flag has risen.
  logic       held_q;
  logic [2:0] owner_q;
  logic       empty_q;
  logic       free;
  logic [2:0] lowest;
  logic [7:0] lowest_onehot;

  assign free = ~held_q & ~mbist_grant & ~mbist_busy & empty_q;

  always_comb begin
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (request_centre_q[i]) begin
        lowest = i[2:0];
      end
    end
  end

  assign lowest_onehot = (|request_centre_q) ? (8'd1 << lowest) : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_centre_n) begin
      held_q <= 1'b0;
      owner_q <= 3'd0;
      empty_q <= 1'b0;
      buffer_start <= 1'b0;
      grant_centre_q <= 8'd0;
      deny_centre_q <= 8'd0;
      mbist_grant <= 1'b0;
      mbist_deny <= 1'b0;
    end else begin
      empty_q <= buffer_empty;
      buffer_start <= free & (|request_centre_q);
      grant_centre_q <= free ? lowest_onehot : 8'd0;
      deny_centre_q <= request_centre_q & ~(free ? lowest_onehot : 8'd0);
      mbist_grant <= mbist_request & free & ~(|request_centre_q);
      mbist_deny <= mbist_request & ~(free & ~(|request_centre_q));
      if (free & (|request_centre_q)) begin
        held_q <= 1'b1;
        owner_q <= lowest;
      end else if (held_q & release_centre_q[owner_q]) begin
        held_q <= 1'b0;
      end
    end
  end

  assign buffer_held = held_q;
  assign buffer_owner = owner_q;

  // ASSERTIONS
  logic reset_low_centre_q = 1'b0;
  logic reset_seen_centre = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_centre_q <= !rst_centre_n;
    if (!rst_centre_n && reset_low_centre_q) begin
      reset_seen_centre <= 1'b1;
    end
  end

  property one_owner;
    @(posedge clk) disable iff (!rst_centre_n || !reset_seen_centre) $onehot0(status_holds_buffer);
  endproperty
  assert property (one_owner);

  property release_when_empty;
    @(posedge clk) disable iff (!rst_centre_n || !reset_seen_centre) held_q && release_centre_q[owner_q] |-> buffer_empty;
  endproperty
  assert property (release_when_empty);

  property one_grant;
    @(posedge clk) disable iff (!rst_centre_n || !reset_seen_centre) !(mbist_grant && (|grant_centre_q));
  endproperty
  assert property (one_grant);

  property buffer_or_mbist;
    @(posedge clk) disable iff (!rst_centre_n || !reset_seen_centre) !(held_q && mbist_busy);
  endproperty
  assert property (buffer_or_mbist);

endmodule
