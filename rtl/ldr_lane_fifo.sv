// Lane FIFO with credit counter and lane output register.
module ldr_lane_fifo #(
  parameter int FIFO_DEPTH   = 8,
  parameter int LANE_CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        commit,         // registered commit
  input  logic        lane_active,
  input  logic        issue,          // crossbar register loads this cycle
  input  logic        push,           // crossbar register holds a slice
  input  logic [79:0] push_data,
  input  logic        lane_credit,    // straight from the pin
  output logic        lane_valid,
  output logic [79:0] lane_data,
  output logic        fifo_room,      // a slice may issue this cycle
  output logic        room_if_issue,  // fifo_room of the next cycle if this lane issues now
  output logic        room_if_idle,   // fifo_room of the next cycle if it does not
  output logic        room2_if_issue, // the cycle after next is sure to have room, issue now
  output logic        room2_if_idle,  // the same without an issue now
  output logic        lane_idle       // nothing held and every credit back
);

  localparam int PW = (FIFO_DEPTH > 1) ? $clog2(FIFO_DEPTH) : 1;
  localparam int CW = $clog2(FIFO_DEPTH + 1);
  localparam int KW = $clog2(LANE_CREDITS + 1);
  localparam logic [PW-1:0] LAST = PW'(FIFO_DEPTH - 1);
  localparam logic [KW-1:0] FULL_CREDITS = KW'(LANE_CREDITS);

  logic [PW-1:0] write_ptr;
  logic [PW-1:0] read_ptr;
  logic [CW-1:0] count;            // FIFO entries
  logic [CW-1:0] reserved;         // crossbar register and FIFO entries
  logic [KW-1:0] credits;
  logic          credit_q;
  logic          out_valid;
  logic          has_data;         // count != 0
  logic          has_credit;       // credits != 0
  logic          pop;
  logic [CW-1:0] count_next;
  logic [KW-1:0] credits_next;

  // pop comes from two flags, because it starts the room flags on the in_ready path
  assign pop = has_data && has_credit;
  assign count_next = count + CW'(push) - CW'(pop);
  assign credits_next = commit ? FULL_CREDITS : credits - KW'(pop) + KW'(credit_q && lane_active);

  // ROOM FLAGS
  // Reserved count after this cycle's pop, compared for both outcomes of this cycle's issue.
  logic [CW-1:0] reserved_left;

  assign reserved_left = reserved - CW'(pop);
  assign room_if_idle = int'(reserved_left) < FIFO_DEPTH;
  assign room_if_issue = int'(reserved_left) + 1 < FIFO_DEPTH;
  assign room2_if_idle = int'(reserved_left) + 2 <= FIFO_DEPTH;
  assign room2_if_issue = int'(reserved_left) + 3 <= FIFO_DEPTH;

  // ENTRIES
  logic [79:0] entry [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [79:0] held;

    ldr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_ptr == PW'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= push_data;
    end

    assign entry[i] = held;
  end

  // OUTPUT REGISTER
  logic out_clk;

  ldr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lane_data <= entry[read_ptr];
  end

  // POINTERS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      has_data <= 1'b0;
      reserved <= '0;
      fifo_room <= 1'b1;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == LAST) ? '0 : write_ptr + PW'(1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == LAST) ? '0 : read_ptr + PW'(1);
      end
      count <= count_next;
      has_data <= count_next != '0;
      reserved <= reserved_left + CW'(issue);
      fifo_room <= issue ? room_if_issue : room_if_idle;
      out_valid <= pop;
    end
  end

  // CREDITS
  // Credits of a lane outside the calendar are ignored. Every lane restarts with a full count at
  // a commit, which only comes after the drain has brought every credit back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= FULL_CREDITS;
      has_credit <= 1'b1;
    end else begin
      credit_q <= lane_credit;
      credits <= credits_next;
      has_credit <= credits_next != '0;
    end
  end

  assign lane_valid = out_valid && rst_n;
  assign lane_idle = (reserved == '0) && !out_valid && (!lane_active || credits == FULL_CREDITS);

  // CHECKS
  // The flags start at 0 from their initializers, whatever the power-up state. The second is set
  // once the reset has been seen on two edges in a row, when every register behind it is reset.
  // Only the assertions read them, so synthesis removes both.
  logic reset_low_q = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low_q <= !rst_n;
    if (!rst_n && reset_low_q) begin
      reset_seen <= 1'b1;
    end
  end

  no_send_without_credit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(pop && credits == '0));

  credits_within_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    credits <= FULL_CREDITS);

  no_credit_beyond_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(credit_q && lane_active && !pop && credits == FULL_CREDITS && !commit));

  no_push_into_full_fifo: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && int'(count) == FIFO_DEPTH));

  no_issue_without_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(issue && int'(reserved) >= FIFO_DEPTH));

endmodule
