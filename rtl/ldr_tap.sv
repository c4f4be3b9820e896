// IEEE 1149.1 test access port with the MBIST start and status crossings to clk
module ldr_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  output logic       tap_tdo,
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       rst_n,
  output logic       mbist_req_valid,
  output logic [2:0] mbist_req_select,
  input  logic       mbist_req_done,
  input  logic       mbist_req_ok,
  input  logic       status_mbist_busy,
  input  logic       status_mbist_done,
  input  logic       status_mbist_fail,
  input  logic [1:0] status_mbist_fail_sram,
  input  logic [7:0] status_mbist_fail_addr,
  input  logic       status_mbist_refused,
  output logic       scancfg_sram_bypass
);

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST = 4'b1000;
  localparam logic [3:0]  IR_SCANCFG = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h14C44001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  // CROSSINGS TO CLK
  logic        start_pending;
  logic [2:0]  pending_select;
  logic        start_req;                          // tck toggle, one per MBIST start
  logic [2:0]  start_select;
  logic        start_ack_tck;
  logic        start_req_clk;
  logic        start_req_seen;
  logic        start_ack;                          // clk toggle, one per answered start
  logic        start_wait;
  logic        status_req;                         // clk toggle, one per status snapshot
  logic        status_ack_clk;
  logic [13:0] status_hold;
  logic        status_req_tck;
  logic        status_ack;

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0000;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the data registers' parallel outputs change on the falling tck edge in
  // their update state, as IEEE 1149.1 has it, so that tck may stop low right after an update.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [13:0] mbist_status;                       // tck copy of the clk status
  logic        update_mbist;
  logic        update_start;

  always_comb begin
    case (ir)
      IR_IDCODE:  dr_capture = IDCODE;
      IR_MBIST:   dr_capture = {14'd0, mbist_status, 4'd0};
      IR_SCANCFG: dr_capture = {31'd0, scancfg_sram_bypass};
      default:    dr_capture = 32'd0;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE, IR_MBIST: dr_shift <= {tap_tdi, dr_shift[31:1]};
        IR_SCANCFG:          dr_shift <= {24'd0, tap_tdi, dr_shift[7:1]};
        default:             dr_shift <= {31'd0, tap_tdi};
      endcase
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scancfg_sram_bypass <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_SCANCFG) begin
      scancfg_sram_bypass <= dr_shift[0];
    end
  end

  assign update_mbist = (state == UPDATE_DR) && (ir == IR_MBIST);
  assign update_start = update_mbist & dr_shift[0];

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tap_tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

  // MBIST START, TCK HALF
  // Cleared by the raw core reset only, asynchronously because tck may be stopped during it.
  // trst_n leaves this half alone so that a TAP reset never repeats or invents a start.

  // The tck synchronizers are cleared with the rest of this half, asynchronously, because tck may be
  // stopped in a reset. Left unreset, they started a four-state gate-level run with an unknown toggle.
  ldr_sync_aclr u_start_ack_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (start_ack),
    .q     (start_ack_tck)
  );

  // A start goes out at its update edge when the previous one has been answered, so that it
  // reaches clk even if tck stops after the update. Otherwise it waits here for the answer.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pending_select <= 3'd0;
      start_req <= 1'b0;
      start_select <= 3'd0;
    end else begin
      if (update_start && !start_pending && start_req == start_ack_tck) begin
        start_req <= ~start_req;
        start_select <= dr_shift[3:1];
      end else if (update_start && !start_pending) begin
        start_pending <= 1'b1;
        pending_select <= dr_shift[3:1];
      end else if (start_pending && start_req == start_ack_tck) begin
        start_pending <= 1'b0;
        start_req <= ~start_req;
        start_select <= pending_select;
      end
    end
  end

  // MBIST START, CLK HALF
  // The request passes one flop beyond its synchronizer so that the synchronized core reset, which
  // sees the raw reset no later than the request does, always blocks a request cleared by it.

  ldr_sync u_start_req_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (start_req),
    .q     (start_req_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      start_req_seen <= 1'b0;
      start_ack <= 1'b0;
      start_wait <= 1'b0;
      mbist_req_valid <= 1'b0;
      mbist_req_select <= 3'd0;
    end else begin
      start_req_seen <= start_req_clk;
      mbist_req_valid <= 1'b0;
      if (start_wait) begin
        if (mbist_req_done) begin
          start_wait <= 1'b0;
          start_ack <= ~start_ack;
        end
      end else if (start_req_seen != start_ack) begin
        start_wait <= 1'b1;
        mbist_req_valid <= 1'b1;
        mbist_req_select <= start_select;
      end
    end
  end

  // MBIST STATUS, CLK HALF

  ldr_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (status_ack),
    .q     (status_ack_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      status_req <= 1'b0;
      status_hold <= 14'd0;
    end else if (status_req == status_ack_clk) begin
      status_req <= ~status_req;
      status_hold <= {status_mbist_refused, status_mbist_fail_addr, status_mbist_fail_sram,
                      status_mbist_fail, status_mbist_done, status_mbist_busy};
    end
  end

  // MBIST STATUS, TCK HALF

  ldr_sync_aclr u_status_req_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (status_req_tck)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      mbist_status <= 14'd0;
    end else if (status_req_tck != status_ack) begin
      status_ack <= status_req_tck;
      mbist_status <= status_hold;
    end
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

  // The tck half is cleared from the raw pin while tck may be stopped, so its flag is set
  // asynchronously, and the checks wait one more tck edge because they look at the previous one.
  logic reset_seen_tck = 1'b0;
  logic past_valid_tck = 1'b0;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_tck <= 1'b1;
    end else begin
      reset_seen_tck <= reset_seen_tck;
    end
  end

  always_ff @(posedge tck) begin
    past_valid_tck <= reset_seen_tck;
  end

  property start_toggle_after_ack;
    @(negedge tck) disable iff (!rst_n || !past_valid_tck) (start_req != $past(start_req)) |-> ($past(start_req) == $past(start_ack_tck));
  endproperty
  assert property (start_toggle_after_ack);

  property start_answered_before_next;
    @(posedge clk) disable iff (!rst_sync_n || !reset_seen) mbist_req_valid |=> !mbist_req_valid;
  endproperty
  assert property (start_answered_before_next);

  property status_toggle_after_ack;
    @(posedge clk) disable iff (!rst_sync_n || !reset_seen) (status_req != $past(status_req)) |-> ($past(status_req) == $past(status_ack_clk));
  endproperty
  assert property (status_toggle_after_ack);

endmodule
