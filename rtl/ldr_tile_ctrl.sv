// Beat issue, phase advance, in_ready prediction and drain detection of one tile.
module ldr_tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stall,           // from the manager's register
  input  logic       commit,          // registered commit
  input  logic       in_valid,
  output logic       in_ready,
  input  logic       a_valid,
  input  logic       b_valid,
  input  logic       head_next,       // window slot of A in the next cycle
  input  logic       live,
  input  logic [7:0] cur_use,
  input  logic [7:0] cur_from_b,
  input  logic       cur_retire,
  input  logic [7:0] next_use,
  input  logic [7:0] next_from_b,
  input  logic       next_retire,
  input  logic [7:0] peek_use,
  input  logic       peek_retire,
  input  logic [7:0] fifo_room,
  input  logic [7:0] room_if_issue,
  input  logic [7:0] room_if_idle,
  input  logic [7:0] room2_if_issue,
  input  logic [7:0] room2_if_idle,
  input  logic [7:0] lane_idle,
  output logic [7:0] issue,
  output logic [7:0] sel_slot,        // registered window slot of each lane's slice
  output logic       done,            // registered: the current beat completes this cycle
  output logic       retire,          // registered: done in a retire phase
  output logic       drained
);

  // A beat completes when every used lane is sent or has its slice and FIFO room.
  function automatic logic beat_complete(
    input logic [7:0] use_mask,
    input logic [7:0] sent_mask,
    input logic [7:0] from_b,
    input logic       a_ok,
    input logic       b_ok,
    input logic [7:0] room
  );
    logic complete;
    complete = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if (use_mask[j] && !sent_mask[j] && !((from_b[j] ? b_ok : a_ok) && room[j])) begin
        complete = 1'b0;
      end
    end
    return complete;
  endfunction

  logic [7:0] sent;
  logic       ready_q;
  logic       stall_q;

  // ISSUE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      issue[j] = cur_use[j] && !sent[j] && (cur_from_b[j] ? b_valid : a_valid) && fifo_room[j];
    end
  end

  // NEXT-CYCLE STATE
  // done and retire are registered, so they are computed here for the next cycle: its phase and
  // sent mask follow from this cycle's done, its window count from this cycle's retire and arrival.
  logic [7:0] sent_after;
  logic [7:0] room_next;
  logic [7:0] room_sure;
  logic [7:0] use_next;
  logic [7:0] sent_next;
  logic [7:0] from_b_next;
  logic       retire_flag_next;
  logic [7:0] use_ahead;
  logic       retire_flag_ahead;
  logic [1:0] held;
  logic       ahead_clear;

  always_comb begin
    sent_after = sent | issue;
    for (int j = 0; j < 8; j++) begin
      room_next[j] = issue[j] ? room_if_issue[j] : room_if_idle[j];
      room_sure[j] = issue[j] ? room2_if_issue[j] : room2_if_idle[j];
    end
    if (done) begin
      use_next = next_use;
      sent_next = '0;
      from_b_next = next_from_b;
      retire_flag_next = next_retire;
      use_ahead = peek_use;
      retire_flag_ahead = peek_retire;
    end else begin
      use_next = cur_use;
      sent_next = sent_after;
      from_b_next = cur_from_b;
      retire_flag_next = cur_retire;
      use_ahead = next_use;
      retire_flag_ahead = next_retire;
    end
    held = 2'(a_valid) + 2'(b_valid) - 2'(retire);
    // With A and B both full, the beat after next retires for sure when it is a retire phase
    // and every used lane of it will have FIFO room.
    ahead_clear = retire_flag_ahead && ((use_ahead & ~room_sure) == '0);
  end

  // OUTCOMES FOR BOTH ARRIVALS
  // Both outcomes are built from registered state and in_valid picks one at the end, because
  // in_valid arrives late from the ingress register.
  logic [1:0] done_if;
  logic [1:0] retire_if;
  logic [1:0] ready_if;

  for (genvar arrival = 0; arrival < 2; arrival++) begin : gen_outcome
    logic [1:0] words;       // window count next cycle
    logic [1:0] kept;        // words left after next cycle's retire
    logic       sure_retire; // the beat after next retires

    always_comb begin
      words = held + 2'(arrival);
      done_if[arrival] = live && beat_complete(use_next, sent_next, from_b_next,
                                               words != 2'd0, words[1], room_next);
      retire_if[arrival] = done_if[arrival] && retire_flag_next;
      kept = words - 2'(retire_if[arrival]);
      sure_retire = done_if[arrival] && ahead_clear;
      // A word that may come in the next cycle (ready_q) counts as already there.
      ready_if[arrival] = (kept == 2'd0) ||
                          (kept == 2'd1 && (!ready_q || sure_retire)) ||
                          (kept == 2'd2 && !ready_q && sure_retire);
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      sel_slot <= '0;
      done <= 1'b0;
      retire <= 1'b0;
      ready_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      sent <= (commit || done) ? '0 : sent_after;
      // phase 0 takes every slice from A, and a commit puts A in slot 0
      sel_slot <= commit ? '0 : from_b_next ^ {8{head_next}};
      done <= !commit && done_if[in_valid];
      retire <= !commit && retire_if[in_valid];
      ready_q <= !commit && !stall && live && ready_if[in_valid];
      stall_q <= stall;
    end
  end

  assign in_ready = ready_q && rst_n;

  // DRAIN
  // The window is clear when A is empty, or when only A is held and the beat waits on B with
  // every A lane sent.
  logic a_pending;
  logic window_clear;

  assign a_pending = (cur_use & ~sent & ~cur_from_b) != '0;
  assign window_clear = !a_valid || (!b_valid && !done && !a_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= stall_q && !commit && !in_valid && !ready_q && window_clear && (&lane_idle);
    end
  end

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

  logic done_now;

  assign done_now = live && beat_complete(cur_use, sent, cur_from_b, a_valid, b_valid, fifo_room);

  done_register_exact: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    done == done_now);

  retire_register_exact: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    retire == (done_now && cur_retire));

  word_only_when_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    in_valid |-> $past(ready_q));

  commit_only_when_drained: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    commit |-> drained);

endmodule
