-- One port cycle by cycle: ingress, tile window and calendar, gather chain, single-port buffer ring, scatter chain

const
  SLICES : 4;               -- slices per word, the calendar has SLICES phases
  K_BEFORE : 3;             -- lanes before the lane-down
  K_AFTER : 2;
  WORDS : 7;                -- words offered by the source, more than the ring holds
  DEPTH : 5;                -- buffer ring entries
  IN_FLIGHT : 4;            -- granted word, ingress register, gather stage, write register
  STOP_AT : DEPTH - IN_FLIGHT;
  BUILD_CYCLES : SLICES;
  STOP_MARGIN : 0;          -- entries added to the stop threshold, 3 must overflow the ring
  EARLY_READ : false;       -- true keeps rx_ready up to the commit and reads without waiting for writes

type
  lane_t : 0..K_BEFORE-1;
  phase_t : 0..SLICES-1;
  seq_t : 0..WORDS;
  slot_t : record
    valid : boolean;
    seq : 0..WORDS-1;
  end;
  step_t : enum { RUN, DRAIN, BUILD, REPLAY, DONE };

var
  step : step_t;
  build_count : 0..BUILD_CYCLES;
  k : 1..K_BEFORE;
  offered : seq_t;

  rx_ready : boolean;       -- flop at the pin
  ingress : slot_t;
  ingress_gather : boolean; -- route chosen when the word was taken
  steer_gather : boolean;

  in_ready : boolean;       -- tile flop
  tile_in : slot_t;         -- replayed word on in_valid this cycle
  stall : boolean;
  window_a : slot_t;
  window_b : slot_t;
  phase : phase_t;
  sent : array [lane_t] of boolean;
  epoch_base : seq_t;
  lane_next : array [lane_t] of 0..SLICES * WORDS + K_BEFORE;
  tile_next : seq_t;

  gather_stage : slot_t;
  write_reg : slot_t;
  ring : array [0..DEPTH-1] of 0..WORDS-1;
  write_pointer : 0..DEPTH-1;
  read_pointer : 0..DEPTH-1;
  count : 0..DEPTH;
  sram_out : slot_t;
  read_reg : slot_t;
  scatter_stage : slot_t;

-- CALENDAR

function stream(c : phase_t; j : lane_t) : 0..SLICES * SLICES;
begin
  return c * k + j;
end;

function from_b(c : phase_t; j : lane_t) : boolean;
begin
  return stream(c, j) / SLICES > (c * k) / SLICES;
end;

function retire(c : phase_t) : boolean;
begin
  return ((c + 1) * k) / SLICES > (c * k) / SLICES;
end;

-- WINDOW

function unsent_in_window() : boolean;
begin
  return window_b.valid
         | (window_a.valid & exists j : lane_t do j < k & !sent[j] & !from_b(phase, j) endexists)
         | (window_a.valid & !retire(phase));
end;

function window_words() : 0..2;
begin
  return (window_a.valid ? 1 : 0) + (window_b.valid ? 1 : 0);
end;

function writes_pending() : boolean;
begin
  return steer_gather | ingress.valid & ingress_gather | gather_stage.valid | write_reg.valid;
end;

function replay_busy() : boolean;
begin
  return count > 0 | sram_out.valid | read_reg.valid | scatter_stage.valid | tile_in.valid;
end;

procedure empty(var s : slot_t);
begin
  s.valid := false;
  undefine s.seq;
end;

startstate "after the first commit"
begin
  undefine ring;
  step := RUN;
  build_count := 0;
  k := K_BEFORE;
  offered := 0;
  rx_ready := false;
  empty(ingress);
  ingress_gather := false;
  steer_gather := false;
  in_ready := false;
  empty(tile_in);
  stall := false;
  empty(window_a);
  empty(window_b);
  phase := 0;
  for j : lane_t do
    sent[j] := false;
    lane_next[j] := j;
  endfor;
  epoch_base := 0;
  tile_next := 0;
  empty(gather_stage);
  empty(write_reg);
  write_pointer := 0;
  read_pointer := 0;
  count := 0;
  empty(sram_out);
  empty(read_reg);
  empty(scatter_stage);
end;

-- One rule firing is one clock cycle. The inputs are the source offer, FIFO room per lane and the lane-down.
-- One rule firing is one clock cycle. The inputs are the source offer, FIFO room per lane and the lane-down.
ruleset offer : boolean; room0 : boolean; room1 : boolean; room2 : boolean; lane_down : boolean do
  rule "clock"
    (step != DONE | offered < WORDS | window_words() > 0 | ingress.valid) & (step = RUN | !lane_down)
  ==>
  var
    room : array [lane_t] of boolean;
    issue : array [lane_t] of boolean;
    done : boolean;
    arriving : slot_t;
    word : 0..WORDS-1;
    index : 0..SLICES * WORDS;
    next_ingress : slot_t;
    next_ingress_gather : boolean;
    next_tile_in : slot_t;
    next_gather : slot_t;
    next_sram_out : slot_t;
    next_read_reg : slot_t;
    next_scatter : slot_t;
    read_now : boolean;
    drained : boolean;
    flight : 0..3;
    next_in_ready : boolean;
    coming : 0..1;
  begin
    room[0] := room0;
    room[1] := room1;
    room[2] := room2;
    empty(next_ingress);
    empty(next_tile_in);
    empty(next_gather);
    empty(next_scatter);
    empty(next_read_reg);
    empty(next_sram_out);

    -- SOURCE AND INGRESS
    next_ingress_gather := steer_gather;
    if offer & rx_ready & offered < WORDS then
      next_ingress.valid := true;
      next_ingress.seq := offered;
      offered := offered + 1;
    endif;
    empty(arriving);
    if ingress.valid & ingress_gather then
      next_gather := ingress;
    elsif ingress.valid then
      arriving := ingress;
    endif;
    if tile_in.valid then
      assert !arriving.valid "replay and direct path feed the tile in one cycle";
      arriving := tile_in;
    endif;

    -- TILE ISSUE
    if arriving.valid then
      assert arriving.seq = tile_next "word lost, duplicated or reordered at the tile";
      tile_next := tile_next + 1;
    endif;
    done := true;
    for j : lane_t do
      issue[j] := false;
      if j < k & !sent[j] then
        issue[j] := room[j] & (from_b(phase, j) ? window_b.valid : window_a.valid);
        if issue[j] then
          word := from_b(phase, j) ? window_b.seq : window_a.seq;
          index := (word - epoch_base) * SLICES + stream(phase, j) % SLICES;
          assert index = lane_next[j] "slice lost, duplicated or reordered on its lane";
          lane_next[j] := lane_next[j] + k;
        else
          done := false;
        endif;
      endif;
    endfor;
    if done then
      if retire(phase) then
        window_a := window_b;
        empty(window_b);
      endif;
      phase := (phase + 1) % SLICES;
      for j : lane_t do sent[j] := false; endfor;
    else
      for j : lane_t do sent[j] := sent[j] | issue[j]; endfor;
    endif;
    if arriving.valid then
      assert !(window_a.valid & window_b.valid) "word arrives at a full window";
      if window_a.valid then
        window_b := arriving;
      else
        window_a := arriving;
      endif;
    endif;

    -- RING WRITE
    if write_reg.valid then
      assert count < DEPTH "drain buffer overflow";
      ring[write_pointer] := write_reg.seq;
      write_pointer := (write_pointer + 1) % DEPTH;
      count := count + 1;
    endif;

    -- REPLAY READ AND SCATTER
    -- Every stage holds its word while the next one is full, and a read is issued only when the
    -- read pipeline can take it, so the chain is stop-and-go without losing a word.
    if scatter_stage.valid & in_ready then
      next_tile_in := scatter_stage;
    elsif scatter_stage.valid then
      next_scatter := scatter_stage;
    endif;
    if read_reg.valid & !next_scatter.valid then
      next_scatter := read_reg;
    elsif read_reg.valid then
      next_read_reg := read_reg;
    endif;
    if sram_out.valid & !next_read_reg.valid then
      next_read_reg := sram_out;
    elsif sram_out.valid then
      next_sram_out := sram_out;
    endif;
    read_now := step = REPLAY & count > 0 & !next_sram_out.valid & !write_reg.valid
                & (EARLY_READ | !writes_pending());
    if read_now then
      assert !writes_pending() "replay read while gathered writes are pending";
      next_sram_out.valid := true;
      next_sram_out.seq := ring[read_pointer];
      undefine ring[read_pointer];
      read_pointer := (read_pointer + 1) % DEPTH;
      count := count - 1;
    endif;

    -- TILE READY
    -- A word granted now arrives next cycle behind the one that may already be on its way.
    coming := (next_ingress.valid & !next_ingress_gather | next_tile_in.valid) ? 1 : 0;
    next_in_ready := !stall & (step = RUN | step = REPLAY | step = DONE)
                     & window_words() + coming <= 1;
    drained := stall & !in_ready & coming = 0 & !unsent_in_window();

    -- REMAP STEPS
    switch step
    case RUN:
      if lane_down then
        step := DRAIN;
        stall := true;
        steer_gather := true;
        next_in_ready := false;
      endif;
    case DRAIN:
      if drained then
        step := BUILD;
        build_count := BUILD_CYCLES;
      endif;
    case BUILD:
      if build_count > 0 then
        build_count := build_count - 1;
      else
        -- COMMIT
        assert !unsent_in_window() & coming = 0 "commit drops unsent slices";
        k := K_AFTER;
        phase := 0;
        for j : lane_t do
          sent[j] := false;
          lane_next[j] := j;
        endfor;
        empty(window_a);
        empty(window_b);
        epoch_base := tile_next;
        stall := false;
        step := REPLAY;
      endif;
    case REPLAY:
      if !replay_busy() & !writes_pending() & !next_tile_in.valid & !next_sram_out.valid
         & !next_read_reg.valid & !next_scatter.valid then
        step := DONE;
      endif;
    case DONE:
    endswitch;

    -- PIN READY
    if step = RUN | step = DONE then
      rx_ready := next_in_ready & !steer_gather;
    elsif (step = DRAIN | EARLY_READ & step = BUILD) & steer_gather then
      rx_ready := count < STOP_AT + STOP_MARGIN;
    else
      rx_ready := false;
    endif;

    -- the ingress stops steering once the drain is over and no granted word can still arrive
    if steer_gather & step != DRAIN & !(EARLY_READ & step = BUILD) & !next_ingress.valid & !rx_ready then
      steer_gather := false;
    endif;

    in_ready := next_in_ready;
    ingress := next_ingress;
    ingress_gather := next_ingress_gather;
    tile_in := next_tile_in;
    gather_stage := next_gather;
    write_reg := gather_stage;
    sram_out := next_sram_out;
    read_reg := next_read_reg;
    scatter_stage := next_scatter;
  end;
endruleset;

rule "quiet"
  step = DONE & offered = WORDS & window_words() = 0 & !tile_in.valid & !ingress.valid
==>
begin
end;

invariant "the ring count matches its pointers"
  (write_pointer + DEPTH - read_pointer) % DEPTH = count % DEPTH;

liveness "every offered word reaches the tile and the remap finishes"
  step = DONE & tile_next = offered;
