// March C- memory BIST over the three drain-buffer SRAMs, started from the TAP or the register port
module ldr_mbist (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         ahb_req_valid,
  input  logic [2:0]   ahb_req_select,
  output logic         ahb_req_done,
  output logic         ahb_req_ok,
  input  logic         tap_req_valid,
  input  logic [2:0]   tap_req_select,
  output logic         tap_req_done,
  output logic         tap_req_ok,
  output logic         buffer_request,    // one-cycle pulse: a start waits for the buffer arbiter
  input  logic         buffer_grant,      // one-cycle answers from the buffer arbiter
  input  logic         buffer_deny,
  output logic         busy,
  output logic [2:0]   sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [767:0] sram_wdata,
  input  logic [767:0] sram_rdata,
  output logic         status_done,
  output logic         status_fail,
  output logic [1:0]   status_fail_sram,
  output logic [7:0]   status_fail_addr,
  output logic         status_refused,
  output logic         status_from_tap,
  output logic         event_done,
  output logic         event_fail
);

  localparam int GROUP_BITS = 32;
  localparam int GROUPS = 768 / GROUP_BITS;
  localparam int GROUPS_PER_SRAM = GROUPS / 3;

  // START ARBITER
  // A start from the register port wins over one from the TAP in the same cycle. A start taken here
  // waits one cycle for the buffer arbiter in the remap manager, which decides it together with the
  // ports' buffer requests of the same cycle. A start that finds the engine busy or another start
  // waiting is refused at once.
  logic       tap_take;
  logic       ahb_take;
  logic       pending;
  logic       pending_tap;
  logic [2:0] pending_select;
  logic       start;
  logic       refuse;
  logic [2:0] sram_select;                         // SRAMs under test, one bit each

  assign ahb_take = ahb_req_valid & ~busy & ~pending;
  assign tap_take = tap_req_valid & ~busy & ~pending & ~ahb_req_valid;
  assign start = pending & buffer_grant;
  assign refuse = (ahb_req_valid & ~ahb_take) | (tap_req_valid & ~tap_take);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      pending <= 1'b0;
      pending_tap <= 1'b0;
      pending_select <= 3'b000;
      buffer_request <= 1'b0;
      tap_req_done <= 1'b0;
      tap_req_ok <= 1'b0;
      ahb_req_done <= 1'b0;
      ahb_req_ok <= 1'b0;
      status_refused <= 1'b0;
      status_from_tap <= 1'b0;
      sram_select <= 3'b000;
    end else begin
      buffer_request <= ahb_take | tap_take;
      if (ahb_take | tap_take) begin
        pending <= 1'b1;
        pending_tap <= tap_take;
        pending_select <= ahb_take ? ahb_req_select : tap_req_select;
      end else if (buffer_grant | buffer_deny) begin
        pending <= 1'b0;
      end

      tap_req_done <= (tap_req_valid & ~tap_take) | (pending & pending_tap & (buffer_grant | buffer_deny));
      tap_req_ok <= pending & pending_tap & buffer_grant;
      ahb_req_done <= (ahb_req_valid & ~ahb_take) | (pending & ~pending_tap & (buffer_grant | buffer_deny));
      ahb_req_ok <= pending & ~pending_tap & buffer_grant;

      // a start refused in the cycle of another's answer keeps the flag
      if (refuse | (pending & buffer_deny)) begin
        status_refused <= 1'b1;
      end else if (ahb_take | tap_take) begin
        status_refused <= 1'b0;
      end
      if (start) begin
        status_from_tap <= pending_tap;
        sram_select <= (pending_select == 3'b000) ? 3'b111 : pending_select;
      end
    end
  end

  // MARCH SEQUENCER
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  // A single up-counter walks every element, and a down element inverts it into the address, so
  // that the next-address logic stays one incrementer and one all-ones test.
  logic       sequencing;
  logic [2:0] element;
  logic       element_down;
  logic [7:0] count;
  logic       second;                              // write half of a read-write element
  logic       op_write;
  logic       op_value;                            // data written, or data expected on a read
  logic       address_done;

  assign op_write = (element == 3'd0) | second;
  assign op_value = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign address_done = (element == 3'd0) | (element == 3'd5) | second;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sequencing <= 1'b0;
      element <= 3'd0;
      element_down <= 1'b0;
      count <= 8'h00;
      second <= 1'b0;
    end else if (start) begin
      sequencing <= 1'b1;
      element <= 3'd0;
      element_down <= 1'b0;
      count <= 8'h00;
      second <= 1'b0;
    end else if (sequencing) begin
      if (!address_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 8'd1;
        if (&count) begin
          if (element == 3'd5) begin
            sequencing <= 1'b0;
          end
          element <= element + 3'd1;
          element_down <= (element == 3'd2) | (element == 3'd3);
        end
      end
    end
  end

  // SRAM PORT
  logic write_bit;
  logic issue_read;
  logic issue_expect;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sram_ce <= 3'b000;
      sram_we <= 1'b0;
      sram_addr <= 8'h00;
      write_bit <= 1'b0;
      issue_read <= 1'b0;
      issue_expect <= 1'b0;
    end else begin
      sram_ce <= sequencing ? sram_select : 3'b000;
      sram_we <= sequencing & op_write;
      sram_addr <= count ^ {8{element_down}};
      write_bit <= op_value;
      issue_read <= sequencing & ~op_write;
      issue_expect <= op_value;
    end
  end

  assign sram_wdata = {768{write_bit}};

  // COMPARE PIPELINE
  // Read data of the operation issued in cycle t arrives in cycle t+3, after the SRAM input and
  // read registers. The 768-bit compare is split into 32-bit group flags (t+3), per-SRAM flags
  // (t+4), a per-SRAM mismatch (t+5) and the first-fail record (t+6).
  logic [2:0]         read_pipe;
  logic [2:0]         expect_pipe;
  logic [7:0]         addr_pipe [3];
  logic               group_read;
  logic               group_expect;
  logic [7:0]         group_addr;
  logic [GROUPS-1:0]  group_any_one;
  logic [GROUPS-1:0]  group_any_zero;
  logic               sram_read;
  logic               sram_expect;
  logic [7:0]         sram_addr_q;
  logic [2:0]         sram_any_one;
  logic [2:0]         sram_any_zero;
  logic               check_read;
  logic [2:0]         check_fail;
  logic [7:0]         check_addr;
  logic [2:0]         sram_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_pipe <= 3'b000;
      expect_pipe <= 3'b000;
      addr_pipe[0] <= 8'h00;
      addr_pipe[1] <= 8'h00;
      addr_pipe[2] <= 8'h00;
    end else begin
      read_pipe <= {read_pipe[1:0], issue_read};
      expect_pipe <= {expect_pipe[1:0], issue_expect};
      addr_pipe[0] <= sram_addr;
      addr_pipe[1] <= addr_pipe[0];
      addr_pipe[2] <= addr_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      group_read <= 1'b0;
      group_expect <= 1'b0;
      group_addr <= 8'h00;
      group_any_one <= '0;
      group_any_zero <= '0;
    end else begin
      group_read <= read_pipe[2];
      group_expect <= expect_pipe[2];
      group_addr <= addr_pipe[2];
      for (int g = 0; g < GROUPS; g++) begin
        group_any_one[g] <= |sram_rdata[g*GROUP_BITS +: GROUP_BITS];
        group_any_zero[g] <= ~&sram_rdata[g*GROUP_BITS +: GROUP_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sram_read <= 1'b0;
      sram_expect <= 1'b0;
      sram_addr_q <= 8'h00;
      sram_any_one <= 3'b000;
      sram_any_zero <= 3'b000;
    end else begin
      sram_read <= group_read;
      sram_expect <= group_expect;
      sram_addr_q <= group_addr;
      for (int s = 0; s < 3; s++) begin
        sram_any_one[s] <= |group_any_one[s*GROUPS_PER_SRAM +: GROUPS_PER_SRAM];
        sram_any_zero[s] <= |group_any_zero[s*GROUPS_PER_SRAM +: GROUPS_PER_SRAM];
      end
    end
  end

  assign sram_mismatch = {3{sram_read}} & sram_select & (sram_expect ? sram_any_zero : sram_any_one);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      check_read <= 1'b0;
      check_fail <= 3'b000;
      check_addr <= 8'h00;
    end else begin
      check_read <= sram_read;
      check_fail <= sram_mismatch;
      check_addr <= sram_addr_q;
    end
  end

  // RESULT
  logic finish;

  assign finish = busy & ~sequencing & ~issue_read & ~(|read_pipe) & ~group_read & ~sram_read & ~check_read;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_fail_sram <= 2'd0;
      status_fail_addr <= 8'h00;
      event_done <= 1'b0;
      event_fail <= 1'b0;
    end else begin
      event_done <= finish;
      event_fail <= finish & status_fail;
      if (start) begin
        busy <= 1'b1;
        status_done <= 1'b0;
        status_fail <= 1'b0;
        status_fail_sram <= 2'd0;
        status_fail_addr <= 8'h00;
      end else begin
        if (finish) begin
          busy <= 1'b0;
          status_done <= 1'b1;
        end
        if (!status_fail && check_fail != 3'b000) begin
          status_fail <= 1'b1;
          status_fail_sram <= check_fail[0] ? 2'd0 : (check_fail[1] ? 2'd1 : 2'd2);
          status_fail_addr <= check_addr;
        end
      end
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

  property no_access_when_idle;
    @(posedge clk) disable iff (!rst_sync_n || !reset_seen) (sram_ce != 3'b000) |-> busy;
  endproperty
  assert property (no_access_when_idle);

  property one_winner;
    @(posedge clk) disable iff (!rst_sync_n || !reset_seen) !(tap_take && ahb_take);
  endproperty
  assert property (one_winner);

  property answer_only_when_pending;
    @(posedge clk) disable iff (!rst_sync_n || !reset_seen) (buffer_grant | buffer_deny) |-> pending;
  endproperty
  assert property (answer_only_when_pending);

  property check_only_reads;
    @(posedge clk) disable iff (!rst_sync_n || !reset_seen) (check_fail != 3'b000) |-> check_read;
  endproperty
  assert property (check_only_reads);

endmodule
