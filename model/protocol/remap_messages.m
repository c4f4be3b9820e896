-- Remap manager, tiles, ingress, drain buffer and MBIST start arbiter as message-passing units

const
  PORTS : 2;
  LANES : 5;                -- lanes 0 and 1 can go down, lanes 2 to 4 stay healthy
  WEAK_LANES : 2;
  MIN_LANES : 4;
  WORDS : 2;                -- words offered on port 0, port 1 offers none
  DEPTH : 2;                -- drain buffer entries
  GATHER_SLOTS : 1;
  WINDOW : 1;               -- words the tile holds before it delivers them
  COMMAND_SLOTS : 3;
  EVENTS : 2;               -- lane-down, lane-up and register requests on port 0, one on port 1

  -- protocol variants, each true setting must fail
  UNTAGGED_STATUS : false;  -- manager trusts drained and built without knowing that its last command arrived
  SPLIT_ARBITRATION : false; -- buffer grant and MBIST start decided from each other's registered flags
  EARLY_RELEASE : false;    -- buffer released once the last read is issued
  DONE_PULSE : false;       -- replay-done is a pulse that the manager must consume in REPLAY
  COMMIT_WITHOUT_BUILD : false; -- failed port commits the empty mask without building it
  FAIL_IGNORES_REQUEST : false; -- register request on the way to FAILED waits for FAILED

type
  port_t : 0..PORTS-1;
  lane_t : 0..LANES-1;
  weak_t : 0..WEAK_LANES-1;
  mask_t : array [lane_t] of boolean;
  word_t : 0..WORDS;
  tag_t : 0..3;
  event_t : 0..EVENTS;
  fill_t : 0..WINDOW;

  state_t : enum { INIT, RUN, DRAIN, BUILD, REPLAY, FAIL_REPLAY, FAIL_BUILD, FAILED };  -- FAIL_BUILD builds the empty mask
  command_kind_t : enum { STALL_ON, STALL_OFF, BUILD_CMD, COMMIT_CMD };
  command_t : record
    kind : command_kind_t;
    mask : mask_t;
  end;
  mode_t : enum { STOP, DIRECT, GATHER };
  source_t : enum { TAP, AHB };

  manager_t : record
    state : state_t;
    active : mask_t;          -- last committed mask, empty when the port has no calendar
    target : mask_t;
    request : mask_t;         -- PORT_LANES register
    holds : boolean;          -- port holds the drain buffer
    replay_on : boolean;
    sent : tag_t;             -- commands sent to the tile, modulo 4
    drained_q : boolean;      -- registered copies of the tile flags
    built_q : boolean;
    seen_q : tag_t;
  end;

  tile_t : record
    commands : array [0..COMMAND_SLOTS-1] of command_t;
    pending : 0..COMMAND_SLOTS;
    seen : tag_t;
    stall : boolean;
    building : boolean;
    built : boolean;
    shadow : mask_t;
    active : mask_t;
    grant : boolean;          -- in_ready was high, one word may still arrive
    fill : fill_t;
    next : word_t;            -- sequence number of the next word the tile must take
  end;

  ingress_t : record
    mode : mode_t;
    accepted : word_t;
    steered : 0..DEPTH;
  end;

  gather_t : record
    port : port_t;
    seq : 0..WORDS-1;
  end;

var
  manager : array [port_t] of manager_t;
  tile : array [port_t] of tile_t;
  ingress : array [port_t] of ingress_t;
  lane_down : array [port_t] of mask_t;
  expected : array [port_t] of mask_t;  -- last request less every lane that has gone down since
  events : array [port_t] of event_t;
  done_pulse : array [port_t] of boolean;

  gather : array [0..GATHER_SLOTS-1] of gather_t;
  gather_count : 0..GATHER_SLOTS;
  entries : array [0..DEPTH-1] of 0..WORDS-1;
  entry_count : 0..DEPTH;
  scatter_valid : boolean;
  scatter : gather_t;

  mbist_busy : boolean;
  mbist_used : array [source_t] of boolean;
  mbist_busy_q : boolean;
  buffer_free_q : boolean;

-- Port 1 only collides with port 0 for the buffer, so it gets one lane event and no words.
function event_limit(p : port_t) : event_t;
begin
  return (p = 0) ? EVENTS : 1;
end;

function word_limit(p : port_t) : word_t;
begin
  return (p = 0) ? WORDS : 0;
end;

-- MASKS

function popcount(m : mask_t) : 0..LANES;
var n : 0..LANES;
begin
  n := 0;
  for l : lane_t do
    if m[l] then n := n + 1; endif;
  endfor;
  return n;
end;

function is_empty(m : mask_t) : boolean;
begin
  return popcount(m) = 0;
end;

function without_down(m : mask_t; down : mask_t) : mask_t;
var r : mask_t;
begin
  for l : lane_t do
    r[l] := m[l] & !down[l];
  endfor;
  return r;
end;

function overlaps(a : mask_t; b : mask_t) : boolean;
begin
  return exists l : lane_t do a[l] & b[l] endexists;
end;

function empty_mask() : mask_t;
var r : mask_t;
begin
  for l : lane_t do r[l] := false; endfor;
  return r;
end;

function full_mask() : mask_t;
var r : mask_t;
begin
  for l : lane_t do r[l] := true; endfor;
  return r;
end;

-- BUFFER

function buffer_free() : boolean;
begin
  return !(exists p : port_t do manager[p].holds endexists)
         & entry_count = 0 & gather_count = 0 & !scatter_valid;
end;

function owner_of(p : port_t) : boolean;
begin
  return manager[p].holds;
end;

function gather_finished(p : port_t) : boolean;
begin
  return ingress[p].mode != GATHER & gather_count = 0;
end;

function replay_finished(p : port_t) : boolean;
begin
  return entry_count = 0 & gather_finished(p) & (EARLY_RELEASE | !scatter_valid);
end;

-- COMMANDS TO THE TILE

procedure send(p : port_t; kind : command_kind_t; m : mask_t);
var c : command_t;
begin
  assert tile[p].pending < COMMAND_SLOTS "command channel overflow";
  c.kind := kind;
  c.mask := m;
  tile[p].commands[tile[p].pending] := c;
  tile[p].pending := tile[p].pending + 1;
  manager[p].sent := (manager[p].sent + 1) % 4;
end;

-- The command registers move one command a cycle, so the manager never has more than two in flight.
function room(p : port_t) : boolean;
begin
  return tile[p].pending <= COMMAND_SLOTS - 2;
end;

function status_current(p : port_t) : boolean;
begin
  return UNTAGGED_STATUS | manager[p].seen_q = manager[p].sent;
end;

-- MANAGER STEPS

procedure resume_direct(p : port_t);
begin
  send(p, STALL_OFF, manager[p].active);
  ingress[p].mode := DIRECT;
  manager[p].state := RUN;
end;

procedure start_replay(p : port_t; failing : boolean);
begin
  send(p, STALL_OFF, manager[p].active);
  manager[p].replay_on := true;
  if failing then
    manager[p].state := FAIL_REPLAY;
  else
    manager[p].state := REPLAY;
  endif;
end;

procedure start_fail_commit(p : port_t);
begin
  if COMMIT_WITHOUT_BUILD then
    send(p, COMMIT_CMD, empty_mask());
    manager[p].active := empty_mask();
    manager[p].state := FAILED;
  else
    send(p, BUILD_CMD, empty_mask());
    manager[p].state := FAIL_BUILD;
  endif;
end;

-- Next step once the tile is drained, and again whenever the target changes before the commit.
procedure decide(p : port_t);
var running : boolean;
begin
  running := !is_empty(manager[p].active);
  if popcount(manager[p].target) < MIN_LANES then
    if !running then
      manager[p].state := FAILED;
    elsif manager[p].holds then
      start_replay(p, true);
    else
      start_fail_commit(p);
    endif;
  elsif running & manager[p].target = manager[p].active then
    if manager[p].holds then
      start_replay(p, false);
    else
      resume_direct(p);
    endif;
  else
    send(p, BUILD_CMD, manager[p].target);
    manager[p].state := BUILD;
  endif;
end;

procedure start_remap(p : port_t; t : mask_t);
var free : boolean;
begin
  manager[p].target := t;
  if SPLIT_ARBITRATION then
    free := buffer_free_q & !mbist_busy_q;
  else
    free := buffer_free() & !mbist_busy;
  endif;
  send(p, STALL_ON, manager[p].active);
  if free then
    manager[p].holds := true;
    ingress[p].mode := GATHER;
    ingress[p].steered := 0;
  else
    ingress[p].mode := STOP;
  endif;
  manager[p].state := DRAIN;
end;

-- A lane-down or a register request gives a new target.
procedure new_target(p : port_t; t : mask_t; from_request : boolean);
begin
  switch manager[p].state
  case INIT:
    manager[p].target := t;
  case RUN:
    if t != manager[p].active then
      start_remap(p, t);
    endif;
  case DRAIN:
    manager[p].target := t;
  case BUILD, FAIL_BUILD:
    if t != manager[p].target & !(FAIL_IGNORES_REQUEST & from_request & manager[p].state = FAIL_BUILD) then
      manager[p].target := t;
      decide(p);
    endif;
  case REPLAY:
    if t != manager[p].active then
      manager[p].replay_on := false;
      manager[p].target := t;
      send(p, STALL_ON, manager[p].active);
      manager[p].state := DRAIN;
    endif;
  case FAIL_REPLAY:
    -- The replay runs to its end on the old calendar, and the drain after it takes up the target.
    if !(FAIL_IGNORES_REQUEST & from_request) then
      manager[p].target := t;
    endif;
  case FAILED:
    if from_request & popcount(t) >= MIN_LANES then
      manager[p].target := t;
      send(p, BUILD_CMD, t);
      manager[p].state := BUILD;
    endif;
  endswitch;
end;

-- TILE

procedure take_word(p : port_t; seq : word_t);
begin
  assert tile[p].grant "word reaches the tile without in_ready";
  assert seq = tile[p].next "word lost, duplicated or reordered before the tile";
  assert tile[p].fill < WINDOW "window overflow";
  tile[p].grant := false;
  tile[p].fill := tile[p].fill + 1;
  tile[p].next := tile[p].next + 1;
end;

function drained(p : port_t) : boolean;
begin
  return tile[p].stall & tile[p].fill = 0 & !tile[p].grant;
end;

-- START STATE

startstate "reset"
begin
  undefine manager;
  undefine tile;
  undefine ingress;
  undefine gather;
  undefine entries;
  undefine scatter;
  for p : port_t do
    manager[p].state := INIT;
    manager[p].active := empty_mask();
    manager[p].target := full_mask();
    manager[p].request := full_mask();
    manager[p].holds := false;
    manager[p].replay_on := false;
    manager[p].sent := 0;
    manager[p].drained_q := false;
    manager[p].built_q := false;
    manager[p].seen_q := 0;
    tile[p].pending := 0;
    tile[p].seen := 0;
    tile[p].stall := true;
    tile[p].building := false;
    tile[p].built := false;
    tile[p].active := empty_mask();
    tile[p].grant := false;
    tile[p].fill := 0;
    tile[p].next := 0;
    ingress[p].mode := STOP;
    ingress[p].accepted := 0;
    ingress[p].steered := 0;
    lane_down[p] := empty_mask();
    expected[p] := full_mask();
    events[p] := 0;
    done_pulse[p] := false;
  endfor;
  -- Port 1 starts in RUN after its first commit, so that only port 0 goes through INIT.
  manager[1].state := RUN;
  manager[1].active := full_mask();
  manager[1].target := full_mask();
  manager[1].sent := 1;
  manager[1].seen_q := 1;
  tile[1].seen := 1;
  tile[1].stall := false;
  tile[1].active := full_mask();
  ingress[1].mode := DIRECT;
  gather_count := 0;
  entry_count := 0;
  scatter_valid := false;
  mbist_busy := false;
  for s : source_t do mbist_used[s] := false; endfor;
  mbist_busy_q := false;
  buffer_free_q := true;
end;

ruleset p : port_t do

  -- ENVIRONMENT

  ruleset l : weak_t do
    rule "lane goes down"
      events[p] < event_limit(p) & !lane_down[p][l]
    ==>
    begin
      lane_down[p][l] := true;
      expected[p][l] := false;
      events[p] := events[p] + 1;
    end;

    rule "lane recovers"
      events[p] < event_limit(p) & lane_down[p][l]
    ==>
    begin
      lane_down[p][l] := false;
      events[p] := events[p] + 1;
    end;
  endruleset;

  ruleset r0 : boolean; r1 : boolean do
    rule "register request"
      events[p] < event_limit(p) & manager[p].state != INIT & room(p)
    ==>
    var m : mask_t;
    begin
      m := full_mask();
      m[0] := r0;
      m[1] := r1;
      events[p] := events[p] + 1;
      manager[p].request := m;
      expected[p] := without_down(m, lane_down[p]);
      new_target(p, without_down(m, lane_down[p]), true);
    end;
  endruleset;

  -- MANAGER

  rule "manager samples lane_down at reset"
    manager[p].state = INIT & tile[p].pending = 0
  ==>
  begin
    manager[p].target := without_down(manager[p].request, lane_down[p]);
    if popcount(manager[p].target) < MIN_LANES then
      manager[p].state := FAILED;
    else
      send(p, BUILD_CMD, manager[p].target);
      manager[p].state := BUILD;
    endif;
  end;

  rule "manager sees lane_down on a lane in use"
    (manager[p].state = RUN | manager[p].state = DRAIN | manager[p].state = BUILD | manager[p].state = REPLAY | manager[p].state = FAIL_REPLAY | manager[p].state = FAIL_BUILD)
    & room(p) & overlaps((manager[p].state = RUN | manager[p].state = REPLAY) ? manager[p].active : manager[p].target, lane_down[p])
  ==>
  var t : mask_t;
  begin
    if (manager[p].state = RUN | manager[p].state = REPLAY) then
      t := without_down(manager[p].active, lane_down[p]);
    else
      t := without_down(manager[p].target, lane_down[p]);
    endif;
    new_target(p, t, false);
  end;

  rule "manager samples the tile flags"
    manager[p].drained_q != drained(p) | manager[p].built_q != tile[p].built | manager[p].seen_q != tile[p].seen
  ==>
  begin
    manager[p].drained_q := drained(p);
    manager[p].built_q := tile[p].built;
    manager[p].seen_q := tile[p].seen;
  end;

  rule "manager sees drained"
    manager[p].state = DRAIN & manager[p].drained_q & status_current(p) & room(p)
  ==>
  begin
    if ingress[p].mode = GATHER then
      ingress[p].mode := STOP;
    endif;
    decide(p);
  end;

  rule "manager sees built"
    (manager[p].state = BUILD | manager[p].state = FAIL_BUILD) & manager[p].built_q & status_current(p) & room(p)
  ==>
  begin
    if manager[p].state = FAIL_BUILD then
      send(p, COMMIT_CMD, empty_mask());
      manager[p].active := empty_mask();
      manager[p].state := FAILED;
    else
      send(p, COMMIT_CMD, manager[p].target);
      manager[p].active := manager[p].target;
      if manager[p].holds then
        start_replay(p, false);
      else
        resume_direct(p);
      endif;
    endif;
  end;

  rule "manager sees replay done"
    (manager[p].state = REPLAY | manager[p].state = FAIL_REPLAY) & manager[p].replay_on
    & (DONE_PULSE ? done_pulse[p] : replay_finished(p)) & room(p)
  ==>
  begin
    done_pulse[p] := false;
    manager[p].replay_on := false;
    if manager[p].state = REPLAY then
      manager[p].holds := false;
      ingress[p].mode := DIRECT;
      manager[p].state := RUN;
    else
      manager[p].holds := false;
      send(p, STALL_ON, manager[p].active);
      manager[p].state := DRAIN;
    endif;
  end;

  rule "stray replay done"
    done_pulse[p] & !((manager[p].state = REPLAY | manager[p].state = FAIL_REPLAY))
  ==>
  begin
    error "replay done reaches a manager that is not replaying";
  end;

  -- TILE

  rule "tile takes a command"
    tile[p].pending > 0
  ==>
  var c : command_t;
  begin
    c := tile[p].commands[0];
    for i : 0..COMMAND_SLOTS-1 do
      if i + 1 < tile[p].pending then
        tile[p].commands[i] := tile[p].commands[i + 1];
      else
        undefine tile[p].commands[i];
      endif;
    endfor;
    tile[p].pending := tile[p].pending - 1;
    tile[p].seen := (tile[p].seen + 1) % 4;

    switch c.kind
    case STALL_ON:
      if tile[p].stall then error "stall while stalled"; endif;
      tile[p].stall := true;
    case STALL_OFF:
      if !tile[p].stall then error "stall release while running"; endif;
      tile[p].stall := false;
    case BUILD_CMD:
      if !tile[p].stall then error "build while the port runs"; endif;
      tile[p].building := true;
      tile[p].built := false;
      tile[p].shadow := c.mask;
    case COMMIT_CMD:
      if !tile[p].stall then error "commit while the port runs"; endif;
      if tile[p].building | !tile[p].built then error "commit before the shadow is built"; endif;
      if tile[p].shadow != c.mask then error "commit of a shadow built for another mask"; endif;
      if tile[p].fill > 0 | tile[p].grant then error "commit clears a window that holds words"; endif;
      tile[p].active := tile[p].shadow;
      tile[p].built := false;
      undefine tile[p].shadow;
    endswitch;
  end;

  rule "tile builds the shadow calendar"
    tile[p].building
  ==>
  begin
    tile[p].building := false;
    tile[p].built := true;
  end;

  rule "tile raises in_ready"
    !tile[p].stall & !is_empty(tile[p].active) & !tile[p].grant & tile[p].fill < WINDOW
  ==>
  begin
    tile[p].grant := true;
  end;

  -- in_ready stays high until a word uses it, and after the stall a grant that no word used lapses
  rule "in_ready lapses"
    tile[p].grant & tile[p].stall
  ==>
  begin
    tile[p].grant := false;
  end;

  rule "tile sends a word on its lanes"
    tile[p].fill > 0
  ==>
  begin
    tile[p].fill := tile[p].fill - 1;
  end;

  -- INGRESS

  rule "ingress passes a word to the tile"
    ingress[p].mode = DIRECT & tile[p].grant & ingress[p].accepted < word_limit(p)
  ==>
  begin
    take_word(p, ingress[p].accepted);
    ingress[p].accepted := ingress[p].accepted + 1;
  end;

  rule "ingress steers a word into the gather chain"
    ingress[p].mode = GATHER & ingress[p].accepted < word_limit(p) & ingress[p].steered < DEPTH
    & gather_count < GATHER_SLOTS
  ==>
  begin
    gather[gather_count].port := p;
    gather[gather_count].seq := ingress[p].accepted;
    gather_count := gather_count + 1;
    ingress[p].accepted := ingress[p].accepted + 1;
    ingress[p].steered := ingress[p].steered + 1;
  end;

  -- DRAIN BUFFER

  rule "buffer reads a word for replay"
    manager[p].holds & manager[p].replay_on & entry_count > 0 & !scatter_valid
    & gather_finished(p)
  ==>
  begin
    scatter.port := p;
    scatter.seq := entries[0];
    scatter_valid := true;
    for i : 0..DEPTH-1 do
      if i + 1 < entry_count then
        entries[i] := entries[i + 1];
      else
        undefine entries[i];
      endif;
    endfor;
    entry_count := entry_count - 1;
    if DONE_PULSE & replay_finished(p) then
      done_pulse[p] := true;
    endif;
  end;

  rule "scatter delivers a word to the tile"
    scatter_valid & scatter.port = p & tile[p].grant
  ==>
  begin
    assert ingress[p].mode != DIRECT "replay and direct path feed the tile together";
    take_word(p, scatter.seq);
    scatter_valid := false;
    undefine scatter;
  end;

endruleset;

rule "buffer writes a gathered word"
  gather_count > 0
==>
begin
  assert owner_of(gather[0].port) "gathered word for a port that does not hold the buffer";
  assert entry_count < DEPTH "drain buffer overflow";
  entries[entry_count] := gather[0].seq;
  entry_count := entry_count + 1;
  for i : 0..GATHER_SLOTS-1 do
    if i + 1 < gather_count then
      gather[i] := gather[i + 1];
    else
      undefine gather[i];
    endif;
  endfor;
  gather_count := gather_count - 1;
end;

-- MBIST START

ruleset s : source_t do
  rule "MBIST start request"
    !mbist_used[s]
  ==>
  var free : boolean;
  begin
    mbist_used[s] := true;
    if SPLIT_ARBITRATION then
      free := buffer_free_q;
    else
      free := buffer_free();
    endif;
    if !mbist_busy & free then
      assert entry_count = 0 & gather_count = 0 "MBIST start destroys buffered words";
      mbist_busy := true;
    endif;
  end;
endruleset;

rule "MBIST run ends"
  mbist_busy
==>
begin
  mbist_busy := false;
end;

rule "arbitration flags registered"
  SPLIT_ARBITRATION & (mbist_busy_q != mbist_busy | buffer_free_q != buffer_free())
==>
begin
  mbist_busy_q := mbist_busy;
  buffer_free_q := buffer_free();
end;

-- Every other state must have a successor, and the graph has no cycles, so a remap that never
-- ends shows up as a deadlock.
rule "settled"
  forall p : port_t do
    (manager[p].state = RUN | manager[p].state = FAILED) & tile[p].pending = 0 & !manager[p].holds
    & tile[p].next = ingress[p].accepted & tile[p].fill = 0
  endforall
  & !mbist_busy & (!tile[0].grant | ingress[0].accepted = word_limit(0))
==>
begin
end;

-- PROPERTIES

invariant "buffer has at most one owner and MBIST excludes remaps"
  (manager[0].holds ? 1 : 0) + (manager[1].holds ? 1 : 0) + (mbist_busy ? 1 : 0) <= 1;

invariant "no word waits in a released buffer"
  (entry_count > 0 | gather_count > 0 | scatter_valid)
  -> exists p : port_t do manager[p].holds endexists;

invariant "a port in RUN takes words only on the direct path"
  forall p : port_t do
    manager[p].state = RUN & tile[p].pending = 0 -> !manager[p].holds & ingress[p].mode = DIRECT
  endforall;

invariant "a failed port has no lanes"
  forall p : port_t do
    manager[p].state = FAILED & tile[p].pending = 0 -> is_empty(tile[p].active)
  endforall;

invariant "a port fails only for want of lanes"
  forall p : port_t do
    manager[p].state = FAILED -> popcount(expected[p]) < MIN_LANES
  endforall;
