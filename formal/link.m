-- SIZES
const
  SEQ_MOD: 4;             -- writeback sequence numbers, acks and credits
  WINDOW: 2;              -- writeback replay window and receive buffer, in flits
  STAGE_DEPTH: 2;         -- writeback staging beats; snoop and response stage one beat
  HAZARD_ENTRIES: 1;
  FLIGHT_DEPTH: 1;        -- flits in flight in each direction
  SIDEBAND_DEPTH: 4;
  AGE_MAX: 7;
  DRAIN_STEPS: 200;

-- VARIANTS
  STORED_COUNTS: false;   -- replayed flits carry the counts of their first send
  HOLD_ON_ACK: false;     -- hazard entries released by the link ack
  LINK_RESTART: false;    -- link restart without core reset (protocol error, link_enable)

-- FIXES
  CLEAR_FLUSH: true;      -- clearing ends only when no flit of the old link is in flight
  RESET_QUIET: true;      -- a reset outlasts a sideband round trip
  FRESH_ACKS: true;       -- only acknowledgements sent after the peer's last request count

type
  agent_t: 0..1;
  channel_t: enum { SNOOP, RESPONSE, WRITEBACK };
  seq_t: 0..SEQ_MOD-1;
  age_t: 0..AGE_MAX;
  entry_t: 0..HAZARD_ENTRIES-1;
  slot_t: 0..STAGE_DEPTH-1;
  window_t: 0..WINDOW-1;
  flight_t: 0..FLIGHT_DEPTH-1;
  word_slot_t: 0..SIDEBAND_DEPTH-1;
  phase_t: enum { RESET, CLEARING, DOWN, UP };
  traffic_t: enum { SNOOPS, RESPONSES };
  word_t: enum { LINK_REQ, LINK_ACK, LINK_REQ_ACK, LINK_ERROR };

  -- Ages and after fields are ghost. A beat's age counts the messages of its channel
  -- accepted at the near ring after it, so it is unique among live copies and never
  -- wraps. A snoop's after field counts the writebacks accepted after the snoop, so a
  -- writeback is older than the snoop when its age is at least that count.
  beat_t: record
    age: age_t;
    last: boolean;
    after: age_t;
  end;

  staged_t: record
    age: age_t;
    last: boolean;
    after: age_t;
    mask: array[entry_t] of boolean;
  end;

  replay_t: record
    age: age_t;
    last: boolean;
    after: age_t;
    ack: array[channel_t] of seq_t;
    credit: array[channel_t] of seq_t;
  end;

  flit_t: record
    stale: boolean;              -- ghost: the receiver has cleared since it was sent
    seq_valid: boolean;
    channel: channel_t;
    seq: seq_t;
    age: age_t;
    last: boolean;
    after: age_t;
    ack: array[channel_t] of seq_t;
    credit: array[channel_t] of seq_t;
    nak: array[channel_t] of boolean;
  end;

  entry_s: record
    valid: boolean;
    sent: boolean;
    seq: seq_t;
  end;

  per_channel_seq: array[channel_t] of seq_t;
  per_channel_flag: array[channel_t] of boolean;
  per_channel_age: array[channel_t] of age_t;

var
  traffic: traffic_t;

  -- link control
  phase: array[agent_t] of phase_t;
  peer_request: array[agent_t] of boolean;
  ack_received: array[agent_t] of boolean;
  ack_sent: array[agent_t] of boolean;

  -- transmit
  stage: array[agent_t] of array[channel_t] of array[slot_t] of staged_t;
  staged: array[agent_t] of array[channel_t] of 0..STAGE_DEPTH;
  discard: array[agent_t] of boolean;           -- drop a cut writeback's last beat
  mid: array[agent_t] of boolean;               -- writeback first beat sent, last not yet
  next: array[agent_t] of per_channel_seq;
  acked: array[agent_t] of per_channel_seq;
  peer_credit: array[agent_t] of per_channel_seq;
  replay: array[agent_t] of array[channel_t] of array[window_t] of replay_t;
  replaying: array[agent_t] of per_channel_flag;
  replay_seq: array[agent_t] of per_channel_seq;

  -- hazard table
  entry: array[agent_t] of array[entry_t] of entry_s;
  head: array[agent_t] of entry_t;
  used: array[agent_t] of 0..HAZARD_ENTRIES;

  -- receive
  expected: array[agent_t] of per_channel_seq;
  rx_credit: array[agent_t] of per_channel_seq;
  nak_outstanding: array[agent_t] of per_channel_flag;
  nak_waiting: array[agent_t] of per_channel_flag;
  buffer: array[agent_t] of array[channel_t] of array[window_t] of beat_t;
  held: array[agent_t] of array[channel_t] of 0..WINDOW;

  -- adapter
  flight: array[agent_t] of array[flight_t] of flit_t;
  flights: array[agent_t] of 0..FLIGHT_DEPTH;
  sideband: array[agent_t] of array[word_slot_t] of word_t;
  words: array[agent_t] of 0..SIDEBAND_DEPTH;

  -- ring stops; all but ring_source_mid is ghost
  ring_source_mid: array[agent_t] of boolean;
  ring_mid: array[agent_t] of per_channel_flag;
  ring_mid_age: array[agent_t] of per_channel_age;
  last_age: array[agent_t] of per_channel_age;     -- last message given to the ring
  synced: array[agent_t] of per_channel_flag;      -- no reset since that message
  boundary: array[agent_t] of per_channel_age;     -- messages accepted since the last reset
  floor: array[agent_t] of age_t;                  -- after field of the last snoop
  resets_allowed: boolean;

-- TRAFFIC
-- Agent 0 sends writebacks in both runs and snoops in one of them. Agent 1 sends
-- responses in the other run. An agent with nothing to send sends ack-only flits.
function peer(a: agent_t): agent_t;
begin
  return 1 - a;
end;

function sends(a: agent_t; c: channel_t): boolean;
begin
  if a = 0 then
    return c = WRITEBACK | c = SNOOP & traffic = SNOOPS;
  else
    return c = RESPONSE & traffic = RESPONSES;
  endif;
end;

function receives(a: agent_t; c: channel_t): boolean;
begin
  return sends(peer(a), c);
end;

function depth(c: channel_t): 0..STAGE_DEPTH;
begin
  if c = WRITEBACK then
    return STAGE_DEPTH;
  else
    return 1;
  endif;
end;

-- The snoop and response channels run with a window of one flit and sequence
-- numbers modulo 2, which keeps the model small. Replay across a window of more than
-- one flit is checked on the writeback channel.
function window(c: channel_t): 1..WINDOW;
begin
  if c = WRITEBACK then
    return WINDOW;
  else
    return 1;
  endif;
end;

function modulus(c: channel_t): 2..SEQ_MOD;
begin
  return 2 * window(c);
end;

function dist(c: channel_t; first: seq_t; second: seq_t): seq_t;
begin
  return (second + modulus(c) - first) % modulus(c);
end;

function in_window(c: channel_t; low: seq_t; high: seq_t; s: seq_t): boolean;
begin
  return dist(c, low, s) < dist(c, low, high);
end;

function step(c: channel_t; s: seq_t): seq_t;
begin
  return (s + 1) % modulus(c);
end;

function replay_slot_used(a: agent_t; c: channel_t; i: window_t): boolean;
begin
  if in_window(c, acked[a][c], next[a][c], i) then
    return true;
  endif;
  return i + WINDOW < modulus(c) & in_window(c, acked[a][c], next[a][c], i + WINDOW);
end;

-- GHOST AGES
procedure copy_after(var dst: age_t; var src: age_t);
begin
  if isundefined(src) then
    undefine dst;
  else
    dst := src;
  endif;
end;

function bump(x: age_t): age_t;
begin
  assert x < AGE_MAX "age bound";
  return x + 1;
end;

-- True when a copy of a message of channel c sent by a, with an age above limit, may
-- still reach the far ring.
function live_older(a: agent_t; c: channel_t; limit: -1..AGE_MAX): boolean;
var p: agent_t;
begin
  p := peer(a);
  for i: slot_t do
    if i < staged[a][c] then
      if stage[a][c][i].age > limit then
        return true;
      endif;
    endif;
  end;
  for i: window_t do
    if replay_slot_used(a, c, i) then
      if replay[a][c][i].age > limit then
        return true;
      endif;
    endif;
    if i < held[p][c] then
      if buffer[p][c][i].age > limit then
        return true;
      endif;
    endif;
  end;
  for i: flight_t do
    if i < flights[a] then
      if flight[a][i].seq_valid then
        if flight[a][i].channel = c & flight[a][i].age > limit then
          return true;
        endif;
      endif;
    endif;
  end;
  return false;
end;

-- After a reset the ages of lost messages leave gaps. While the far ring's check is
-- out of step, gaps are closed before each new message, so that ages stay bounded
-- under repeated resets. The order of all ages, after fields and bounds is kept.
function age_used(a: agent_t; c: channel_t; v: age_t): boolean;
var p: agent_t;
begin
  p := peer(a);
  for i: slot_t do
    if i < staged[a][c] then
      if stage[a][c][i].age = v then
        return true;
      endif;
    endif;
  end;
  for i: window_t do
    if replay_slot_used(a, c, i) then
      if replay[a][c][i].age = v then
        return true;
      endif;
    endif;
    if i < held[p][c] then
      if buffer[p][c][i].age = v then
        return true;
      endif;
    endif;
  end;
  for i: flight_t do
    if i < flights[a] then
      if flight[a][i].seq_valid then
        if flight[a][i].channel = c & flight[a][i].age = v then
          return true;
        endif;
      endif;
    endif;
  end;
  if ring_mid[p][c] then
    if ring_mid_age[p][c] = v then
      return true;
    endif;
  endif;
  if !isundefined(last_age[p][c]) then
    if last_age[p][c] = v then
      return true;
    endif;
  endif;
  if !isundefined(boundary[p][c]) then
    if boundary[p][c] = v then
      return true;
    endif;
  endif;
  if c = WRITEBACK then
    for i: slot_t do
      if i < staged[a][SNOOP] then
        if !isundefined(stage[a][SNOOP][i].after) then
          if stage[a][SNOOP][i].after = v then
            return true;
          endif;
        endif;
      endif;
    end;
    for i: window_t do
      if replay_slot_used(a, SNOOP, i) then
        if !isundefined(replay[a][SNOOP][i].after) then
          if replay[a][SNOOP][i].after = v then
            return true;
          endif;
        endif;
      endif;
      if i < held[p][SNOOP] then
        if !isundefined(buffer[p][SNOOP][i].after) then
          if buffer[p][SNOOP][i].after = v then
            return true;
          endif;
        endif;
      endif;
    end;
    for i: flight_t do
      if i < flights[a] then
        if flight[a][i].seq_valid then
          if flight[a][i].channel = SNOOP & !isundefined(flight[a][i].after) then
            if flight[a][i].after = v then
              return true;
            endif;
          endif;
        endif;
      endif;
    end;
    if !isundefined(floor[p]) then
      if floor[p] = v then
        return true;
      endif;
    endif;
  endif;
  return false;
end;

procedure lower(var x: age_t; v: age_t);
begin
  if !isundefined(x) then
    if x > v then
      x := x - 1;
    endif;
  endif;
end;

procedure close_gap(a: agent_t; c: channel_t; v: age_t);
var p: agent_t;
begin
  p := peer(a);
  for i: slot_t do
    if i < staged[a][c] then
      lower(stage[a][c][i].age, v);
    endif;
  end;
  for i: window_t do
    if replay_slot_used(a, c, i) then
      lower(replay[a][c][i].age, v);
    endif;
    if i < held[p][c] then
      lower(buffer[p][c][i].age, v);
    endif;
  end;
  for i: flight_t do
    if i < flights[a] then
      if flight[a][i].seq_valid then
        if flight[a][i].channel = c then
          lower(flight[a][i].age, v);
        endif;
      endif;
    endif;
  end;
  lower(ring_mid_age[p][c], v);
  lower(last_age[p][c], v);
  lower(boundary[p][c], v);
  if c = WRITEBACK then
    for i: slot_t do
      if i < staged[a][SNOOP] then
        lower(stage[a][SNOOP][i].after, v);
      endif;
    end;
    for i: window_t do
      if replay_slot_used(a, SNOOP, i) then
        lower(replay[a][SNOOP][i].after, v);
      endif;
      if i < held[p][SNOOP] then
        lower(buffer[p][SNOOP][i].after, v);
      endif;
    end;
    for i: flight_t do
      if i < flights[a] then
        if flight[a][i].seq_valid then
          if flight[a][i].channel = SNOOP then
            lower(flight[a][i].after, v);
          endif;
        endif;
      endif;
    end;
    lower(floor[p], v);
  endif;
end;

procedure compact(a: agent_t; c: channel_t);
var v: age_t;
    top: age_t;
begin
  top := 0;
  for x: age_t do
    if age_used(a, c, x) then
      top := x;
    endif;
  end;
  v := 0;
  while v < top do
    if age_used(a, c, v) then
      v := v + 1;
    else
      close_gap(a, c, v);
      top := top - 1;
    endif;
  end;
end;

-- A message of channel c is accepted at the ring of agent a.
procedure age_all(a: agent_t; c: channel_t);
var p: agent_t;
begin
  p := peer(a);
  if !synced[p][c] then
    compact(a, c);
  endif;
  for i: slot_t do
    if i < staged[a][c] then
      stage[a][c][i].age := bump(stage[a][c][i].age);
    endif;
    if c = WRITEBACK & i < staged[a][SNOOP] then
      if !isundefined(stage[a][SNOOP][i].after) then
        stage[a][SNOOP][i].after := bump(stage[a][SNOOP][i].after);
      endif;
    endif;
  end;
  for i: window_t do
    if replay_slot_used(a, c, i) then
      replay[a][c][i].age := bump(replay[a][c][i].age);
    endif;
    if i < held[p][c] then
      buffer[p][c][i].age := bump(buffer[p][c][i].age);
    endif;
    if c = WRITEBACK then
      if replay_slot_used(a, SNOOP, i) then
        if !isundefined(replay[a][SNOOP][i].after) then
          replay[a][SNOOP][i].after := bump(replay[a][SNOOP][i].after);
        endif;
      endif;
      if i < held[p][SNOOP] then
        if !isundefined(buffer[p][SNOOP][i].after) then
          buffer[p][SNOOP][i].after := bump(buffer[p][SNOOP][i].after);
        endif;
      endif;
    endif;
  end;
  for i: flight_t do
    if i < flights[a] then
      if flight[a][i].seq_valid then
        if flight[a][i].channel = c then
          flight[a][i].age := bump(flight[a][i].age);
        endif;
        if c = WRITEBACK & flight[a][i].channel = SNOOP then
          if !isundefined(flight[a][i].after) then
            flight[a][i].after := bump(flight[a][i].after);
          endif;
        endif;
      endif;
    endif;
  end;
  if ring_mid[p][c] then
    ring_mid_age[p][c] := bump(ring_mid_age[p][c]);
  endif;
  if !isundefined(last_age[p][c]) then
    last_age[p][c] := bump(last_age[p][c]);
  endif;
  if !isundefined(boundary[p][c]) then
    if boundary[p][c] < AGE_MAX then
      boundary[p][c] := boundary[p][c] + 1;
    endif;
  endif;
  if c = WRITEBACK & !isundefined(floor[p]) then
    floor[p] := bump(floor[p]);
  endif;
end;

-- SYMMETRY
-- Only differences of sequence numbers and counts matter, except where clearing
-- sets them to zero. While both agents are up, the values of a channel are rotated
-- so that the sender's oldest unacknowledged flit is number zero. A flit from an
-- earlier link is left as it is, because accepting it is an error whatever it holds.
function minus(c: channel_t; x: seq_t; r: seq_t): seq_t;
begin
  return (x + modulus(c) - r) % modulus(c);
end;

procedure rotate(a: agent_t; c: channel_t);
var r: seq_t;
    b: agent_t;
    n: seq_t;
    old: array[window_t] of replay_t;
begin
  r := acked[a][c];
  if r = 0 then
    return;
  endif;
  b := peer(a);
  n := dist(c, r, next[a][c]);

  old := replay[a][c];
  undefine replay[a][c];
  for k: window_t do
    if k < n then
      replay[a][c][k] := old[(r + k) % modulus(c) % WINDOW];
    endif;
  end;
  next[a][c] := n;
  acked[a][c] := 0;
  peer_credit[a][c] := minus(c, peer_credit[a][c], r);
  if replaying[a][c] then
    replay_seq[a][c] := minus(c, replay_seq[a][c], r);
  endif;
  if c = WRITEBACK then
    for e: entry_t do
      if entry[a][e].valid & entry[a][e].sent then
        entry[a][e].seq := minus(c, entry[a][e].seq, r);
      endif;
    end;
  endif;

  expected[b][c] := minus(c, expected[b][c], r);
  rx_credit[b][c] := minus(c, rx_credit[b][c], r);
  for c2: channel_t do
    if STORED_COUNTS & sends(b, c2) then
      for i: window_t do
        if replay_slot_used(b, c2, i) then
          replay[b][c2][i].ack[c] := minus(c, replay[b][c2][i].ack[c], r);
          replay[b][c2][i].credit[c] := minus(c, replay[b][c2][i].credit[c], r);
        endif;
      end;
    endif;
  end;

  for i: flight_t do
    if i < flights[a] then
      if !flight[a][i].stale & flight[a][i].seq_valid then
        if flight[a][i].channel = c then
          flight[a][i].seq := minus(c, flight[a][i].seq, r);
        endif;
      endif;
    endif;
    if i < flights[b] then
      if !flight[b][i].stale then
        flight[b][i].ack[c] := minus(c, flight[b][i].ack[c], r);
        flight[b][i].credit[c] := minus(c, flight[b][i].credit[c], r);
      endif;
    endif;
  end;
end;

-- Ghost fields that can no longer matter are cleared, so that equal protocol states
-- are stored once.
function stale_after(a: agent_t; var x: age_t): boolean;
begin
  if isundefined(x) then
    return false;
  endif;
  return !live_older(a, WRITEBACK, x - 1);
end;

procedure tidy();
var p: agent_t;
begin
  if phase[0] = UP & phase[1] = UP then
    for a: agent_t do
      for c: channel_t do
        if sends(a, c) then
          rotate(a, c);
        endif;
      end;
    end;
  endif;
  for a: agent_t do
    if phase[a] = UP | phase[a] = DOWN then
      peer_request[a] := false;
    endif;
    if phase[a] = UP then
      ack_received[a] := false;
      ack_sent[a] := false;
    endif;
  end;

  for a: agent_t do
    p := peer(a);
    for i: slot_t do
      if i < staged[a][SNOOP] then
        if stale_after(a, stage[a][SNOOP][i].after) then
          undefine stage[a][SNOOP][i].after;
        endif;
      endif;
    end;
    for i: window_t do
      if replay_slot_used(a, SNOOP, i) then
        if stale_after(a, replay[a][SNOOP][i].after) then
          undefine replay[a][SNOOP][i].after;
        endif;
      endif;
      if i < held[p][SNOOP] then
        if stale_after(a, buffer[p][SNOOP][i].after) then
          undefine buffer[p][SNOOP][i].after;
        endif;
      endif;
    end;
    for i: flight_t do
      if i < flights[a] then
        if flight[a][i].seq_valid then
          if flight[a][i].channel = SNOOP then
            if stale_after(a, flight[a][i].after) then
              undefine flight[a][i].after;
            endif;
          endif;
        endif;
      endif;
    end;
    if stale_after(a, floor[p]) then
      undefine floor[p];
    endif;
    for c: channel_t do
      if !synced[p][c] & !isundefined(last_age[p][c]) then
        if !live_older(a, c, last_age[p][c] - 1) then
          undefine last_age[p][c];
        endif;
      endif;
      if !isundefined(boundary[p][c]) then
        if !live_older(a, c, boundary[p][c] - 1) then
          undefine boundary[p][c];
        endif;
      endif;
    end;
  end;
end;

procedure unsync();
begin
  for a: agent_t do
    for c: channel_t do
      synced[a][c] := false;
      boundary[a][c] := 0;
    end;
  end;
end;

-- FAR RING CHECKS
procedure ring_take(b: agent_t; c: channel_t; beat: beat_t);
begin
  if c = WRITEBACK & !isundefined(floor[b]) then
    assert beat.age < floor[b] "snoop reached the ring ahead of an earlier writeback";
  endif;

  if ring_mid[b][c] then
    assert beat.age = ring_mid_age[b][c] "beat of another message";
    assert beat.last "third beat of a message";
    ring_mid[b][c] := false;
    undefine ring_mid_age[b][c];
    return;
  endif;

  if !isundefined(last_age[b][c]) then
    assert beat.age < last_age[b][c] "message duplicated or out of order";
    if synced[b][c] then
      assert beat.age + 1 = last_age[b][c] "message lost without a reset";
    endif;
  endif;
  last_age[b][c] := beat.age;
  if isundefined(boundary[b][c]) then
    synced[b][c] := true;
  elsif beat.age < boundary[b][c] then
    synced[b][c] := true;
  endif;

  if c = WRITEBACK then
    assert !beat.last "writeback without its first beat";
  endif;
  if !beat.last then
    ring_mid[b][c] := true;
    ring_mid_age[b][c] := beat.age;
  endif;
  if c = SNOOP & !isundefined(beat.after) then
    if isundefined(floor[b]) then
      floor[b] := beat.after;
    elsif beat.after < floor[b] then
      floor[b] := beat.after;
    endif;
  endif;
end;

-- HAZARD TABLE
procedure release_head(a: agent_t);
var e: entry_t;
begin
  e := head[a];
  undefine entry[a][e];
  entry[a][e].valid := false;
  entry[a][e].sent := false;
  for i: slot_t do
    if i < staged[a][SNOOP] then
      stage[a][SNOOP][i].mask[e] := false;
    endif;
  end;
  head[a] := (e + 1) % HAZARD_ENTRIES;
  used[a] := used[a] - 1;
end;

-- The peer returns a writeback credit only when the beat leaves its receive buffer,
-- so a covered entry can no longer be overtaken by a snoop.
function covered(a: agent_t; s: seq_t): boolean;
var base: seq_t;
begin
  if HOLD_ON_ACK then
    base := acked[a][WRITEBACK];
  else
    base := peer_credit[a][WRITEBACK];
  endif;
  return !in_window(WRITEBACK, base, next[a][WRITEBACK], s);
end;

procedure release_covered(a: agent_t);
begin
  while used[a] > 0 & entry[a][head[a]].sent do
    if !covered(a, entry[a][head[a]].seq) then
      return;
    endif;
    release_head(a);
  end;
end;

function snoop_held(a: agent_t): boolean;
begin
  if staged[a][SNOOP] = 0 then
    return false;
  endif;
  for e: entry_t do
    if stage[a][SNOOP][0].mask[e] then
      return true;
    endif;
  end;
  return false;
end;

-- QUEUES
procedure stage_pop(a: agent_t; c: channel_t);
var n: 0..STAGE_DEPTH;
begin
  n := staged[a][c] - 1;
  for i: slot_t do
    if i < n then
      stage[a][c][i] := stage[a][c][i + 1];
    endif;
  end;
  undefine stage[a][c][n];
  staged[a][c] := n;
end;

procedure flit_push(a: agent_t; f: flit_t);
begin
  assert flights[a] < FLIGHT_DEPTH "flit queue overflow";
  flight[a][flights[a]] := f;
  flights[a] := flights[a] + 1;
end;

procedure flit_pop(a: agent_t);
var n: 0..FLIGHT_DEPTH;
begin
  n := flights[a] - 1;
  for i: flight_t do
    if i < n then
      flight[a][i] := flight[a][i + 1];
    endif;
  end;
  undefine flight[a][n];
  flights[a] := n;
end;

procedure word_push(a: agent_t; w: word_t);
begin
  assert words[a] < SIDEBAND_DEPTH "sideband queue overflow";
  sideband[a][words[a]] := w;
  words[a] := words[a] + 1;
end;

procedure word_pop(a: agent_t);
var n: 0..SIDEBAND_DEPTH;
begin
  n := words[a] - 1;
  for i: word_slot_t do
    if i < n then
      sideband[a][i] := sideband[a][i + 1];
    endif;
  end;
  undefine sideband[a][n];
  words[a] := n;
end;

procedure rx_pop(b: agent_t; c: channel_t);
var n: 0..WINDOW;
begin
  n := held[b][c] - 1;
  for i: window_t do
    if i < n then
      buffer[b][c][i] := buffer[b][c][i + 1];
    endif;
  end;
  undefine buffer[b][c][n];
  held[b][c] := n;
end;

-- COUNTS
-- Counts are filled in as a flit leaves, for new and replayed flits alike.
procedure put_counts(a: agent_t; var f: flit_t);
begin
  for c: channel_t do
    if receives(a, c) then
      f.ack[c] := expected[a][c];
      f.credit[c] := rx_credit[a][c];
      f.nak[c] := nak_waiting[a][c];
      nak_waiting[a][c] := false;
    else
      f.ack[c] := 0;
      f.credit[c] := 0;
      f.nak[c] := false;
    endif;
  end;
end;

-- true when the peer has not yet seen this agent's counts
function news(a: agent_t): boolean;
var p: agent_t;
begin
  p := peer(a);
  for c: channel_t do
    if receives(a, c) then
      if expected[a][c] != acked[p][c] | rx_credit[a][c] != peer_credit[p][c]
         | nak_waiting[a][c] then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- LINK STATE
procedure clear_counts(a: agent_t);
begin
  for c: channel_t do
    next[a][c] := 0;
    acked[a][c] := 0;
    peer_credit[a][c] := 0;
    replaying[a][c] := false;
    undefine replay_seq[a][c];
    undefine replay[a][c];
    expected[a][c] := 0;
    rx_credit[a][c] := 0;
    nak_outstanding[a][c] := false;
    nak_waiting[a][c] := false;
  end;
end;

procedure enter_clearing(a: agent_t);
begin
  phase[a] := CLEARING;
  peer_request[a] := false;
  ack_received[a] := false;
  ack_sent[a] := false;
  unsync();

  -- flits on their way here belong to the link being left
  for i: flight_t do
    if i < flights[peer(a)] then
      flight[peer(a)][i].stale := true;
    endif;
  end;

  -- sent writebacks are lost with the replay buffers
  while used[a] > 0 & entry[a][head[a]].sent do
    release_head(a);
  end;

  -- a writeback cut in half is dropped from staging
  if mid[a] then
    if staged[a][WRITEBACK] > 0 then
      stage_pop(a, WRITEBACK);
      release_head(a);
    else
      discard[a] := true;
    endif;
    mid[a] := false;
  endif;

  clear_counts(a);
end;

procedure go_down(a: agent_t);
begin
  phase[a] := DOWN;
  for c: channel_t do
    rx_credit[a][c] := 0;
  end;
  if peer_request[a] then
    word_push(a, LINK_REQ_ACK);
    ack_sent[a] := true;
  else
    word_push(a, LINK_REQ);
  endif;
  if ack_received[a] & ack_sent[a] then
    phase[a] := UP;
  endif;
end;

procedure wipe(a: agent_t);
begin
  for c: channel_t do
    undefine stage[a][c];
    staged[a][c] := 0;
    undefine buffer[a][c];
    held[a][c] := 0;
    ring_mid[a][c] := false;
    undefine ring_mid_age[a][c];
  end;
  discard[a] := false;
  mid[a] := false;
  clear_counts(a);
  undefine entry[a];
  for e: entry_t do
    entry[a][e].valid := false;
    entry[a][e].sent := false;
  end;
  head[a] := 0;
  used[a] := 0;
  ring_source_mid[a] := false;
  undefine floor[a];
  peer_request[a] := false;
  ack_received[a] := false;
  ack_sent[a] := false;
end;

-- SENDING
function eligible(a: agent_t; c: channel_t): boolean;
begin
  if !sends(a, c) | staged[a][c] = 0 then
    return false;
  endif;
  if dist(c, acked[a][c], next[a][c]) >= window(c)
     | dist(c, peer_credit[a][c], next[a][c]) >= window(c) then
    return false;
  endif;
  if c = SNOOP & snoop_held(a) then
    return false;
  endif;
  return true;
end;

function any_replaying(a: agent_t): boolean;
begin
  for c: channel_t do
    if replaying[a][c] then
      return true;
    endif;
  end;
  return false;
end;

function any_eligible(a: agent_t): boolean;
begin
  for c: channel_t do
    if eligible(a, c) then
      return true;
    endif;
  end;
  return false;
end;

-- RECEIVING
procedure take_counts(b: agent_t; f: flit_t);
begin
  for c: channel_t do
    if sends(b, c) then
      assert dist(c, acked[b][c], f.ack[c]) <= dist(c, acked[b][c], next[b][c])
        "ack out of window";
      assert dist(c, peer_credit[b][c], f.credit[c]) <= dist(c, peer_credit[b][c], next[b][c])
        "credit out of window";
      acked[b][c] := f.ack[c];
      peer_credit[b][c] := f.credit[c];
      for i: window_t do
        if !replay_slot_used(b, c, i) then
          undefine replay[b][c][i];
        endif;
      end;

      if replaying[b][c] then
        if !in_window(c, acked[b][c], next[b][c], replay_seq[b][c]) then
          replaying[b][c] := false;
          undefine replay_seq[b][c];
        endif;
      endif;
      if f.nak[c] & acked[b][c] != next[b][c] then
        replaying[b][c] := true;
        replay_seq[b][c] := acked[b][c];
      endif;
      if c = WRITEBACK then
        release_covered(b);
      endif;
    endif;
  end;
end;

procedure take_beat(b: agent_t; var f: flit_t);
var c: channel_t;
    d: seq_t;
    n: 0..WINDOW;
begin
  c := f.channel;
  assert receives(b, c) "flit in a channel that this agent does not receive";
  d := dist(c, expected[b][c], f.seq);
  if d = 0 then
    n := held[b][c];
    assert n < window(c) "receive buffer overflow";
    buffer[b][c][n].age := f.age;
    buffer[b][c][n].last := f.last;
    copy_after(buffer[b][c][n].after, f.after);
    held[b][c] := n + 1;
    expected[b][c] := step(c, f.seq);
    nak_outstanding[b][c] := false;
  elsif modulus(c) - d <= window(c) then
    -- duplicate, answered by the next ack-only flit
  elsif !nak_outstanding[b][c] then
    nak_outstanding[b][c] := true;
    nak_waiting[b][c] := true;
  endif;
end;

-- START
ruleset run: traffic_t do
startstate
begin
  traffic := run;
  for a: agent_t do
    wipe(a);
    phase[a] := UP;
    for c: channel_t do
      synced[a][c] := true;
      undefine last_age[a][c];
      undefine boundary[a][c];
    end;
    undefine flight[a];
    flights[a] := 0;
    undefine sideband[a];
    words[a] := 0;
  end;
  resets_allowed := true;
end;
end;

-- ACTIONS
-- Each step of an agent is a guard and a procedure, so that the drain check below
-- can run them in a fixed order.
function can_ring_writeback(a: agent_t): boolean;
begin
  return sends(a, WRITEBACK) & phase[a] != RESET & !ring_source_mid[a]
         & staged[a][WRITEBACK] < STAGE_DEPTH & used[a] < HAZARD_ENTRIES;
end;

procedure ring_writeback(a: agent_t);
var e: entry_t;
    n: 0..STAGE_DEPTH;
begin
  age_all(a, WRITEBACK);
  e := (head[a] + used[a]) % HAZARD_ENTRIES;
  entry[a][e].valid := true;
  entry[a][e].sent := false;
  used[a] := used[a] + 1;
  n := staged[a][WRITEBACK];
  stage[a][WRITEBACK][n].age := 0;
  stage[a][WRITEBACK][n].last := false;
  staged[a][WRITEBACK] := n + 1;
  ring_source_mid[a] := true;
end;

function can_ring_writeback_last(a: agent_t): boolean;
begin
  return sends(a, WRITEBACK) & phase[a] != RESET & ring_source_mid[a]
         & (discard[a] | staged[a][WRITEBACK] < STAGE_DEPTH);
end;

procedure ring_writeback_last(a: agent_t);
var n: 0..STAGE_DEPTH;
begin
  ring_source_mid[a] := false;
  if discard[a] then
    assert used[a] > 0 & !entry[a][head[a]].sent "cut writeback has no entry";
    release_head(a);
    discard[a] := false;
  else
    n := staged[a][WRITEBACK];
    stage[a][WRITEBACK][n].age := 0;
    stage[a][WRITEBACK][n].last := true;
    staged[a][WRITEBACK] := n + 1;
  endif;
end;

function can_ring_single(a: agent_t; c: channel_t): boolean;
begin
  return c != WRITEBACK & sends(a, c) & phase[a] != RESET & staged[a][c] < depth(c);
end;

procedure ring_single(a: agent_t; c: channel_t);
var n: 0..STAGE_DEPTH;
begin
  age_all(a, c);
  n := staged[a][c];
  stage[a][c][n].age := 0;
  stage[a][c][n].last := true;
  if c = SNOOP then
    stage[a][c][n].after := 0;
    for e: entry_t do
      stage[a][c][n].mask[e] := entry[a][e].valid;
    end;
  endif;
  staged[a][c] := n + 1;
end;

function can_send_new(a: agent_t; c: channel_t): boolean;
begin
  return phase[a] = UP & flights[a] < FLIGHT_DEPTH & !any_replaying(a) & eligible(a, c);
end;

procedure send_new(a: agent_t; c: channel_t);
var f: flit_t;
    s: seq_t;
    e: entry_t;
begin
  s := next[a][c];
  f.stale := false;
  f.seq_valid := true;
  f.channel := c;
  f.seq := s;
  f.age := stage[a][c][0].age;
  f.last := stage[a][c][0].last;
  copy_after(f.after, stage[a][c][0].after);
  put_counts(a, f);
  replay[a][c][s % WINDOW].age := f.age;
  replay[a][c][s % WINDOW].last := f.last;
  copy_after(replay[a][c][s % WINDOW].after, f.after);
  if STORED_COUNTS then
    replay[a][c][s % WINDOW].ack := f.ack;
    replay[a][c][s % WINDOW].credit := f.credit;
  endif;
  next[a][c] := step(c, s);
  stage_pop(a, c);
  flit_push(a, f);

  if c = WRITEBACK then
    if f.last then
      e := head[a];
      for k: entry_t do
        if k < used[a] & entry[a][e].sent then
          e := (e + 1) % HAZARD_ENTRIES;
        endif;
      end;
      assert entry[a][e].valid & !entry[a][e].sent "writeback sent without an entry";
      entry[a][e].sent := true;
      entry[a][e].seq := s;
      mid[a] := false;
    else
      mid[a] := true;
    endif;
  endif;
end;

function can_send_replay(a: agent_t; c: channel_t): boolean;
begin
  return phase[a] = UP & flights[a] < FLIGHT_DEPTH & replaying[a][c];
end;

procedure send_replay(a: agent_t; c: channel_t);
var f: flit_t;
    s: seq_t;
begin
  s := replay_seq[a][c];
  f.stale := false;
  f.seq_valid := true;
  f.channel := c;
  f.seq := s;
  f.age := replay[a][c][s % WINDOW].age;
  f.last := replay[a][c][s % WINDOW].last;
  copy_after(f.after, replay[a][c][s % WINDOW].after);
  put_counts(a, f);
  if STORED_COUNTS then
    f.ack := replay[a][c][s % WINDOW].ack;
    f.credit := replay[a][c][s % WINDOW].credit;
  endif;
  flit_push(a, f);
  replay_seq[a][c] := step(c, s);
  if replay_seq[a][c] = next[a][c] then
    replaying[a][c] := false;
    undefine replay_seq[a][c];
  endif;
end;

-- The replay timeout is far longer than a flit's flight, so it fires only when no
-- flit is in flight. Snoop flits are never lost on the wire, to keep the model
-- small. Loss and naks are checked on the other channels.
function can_time_out(a: agent_t; c: channel_t): boolean;
begin
  return phase[a] = UP & sends(a, c) & !replaying[a][c]
         & acked[a][c] != next[a][c] & flights[0] = 0 & flights[1] = 0;
end;

function can_lose(a: agent_t): boolean;
begin
  if flights[a] = 0 then
    return false;
  endif;
  return !flight[a][0].seq_valid | flight[a][0].channel != SNOOP;
end;

procedure time_out(a: agent_t; c: channel_t);
begin
  replaying[a][c] := true;
  replay_seq[a][c] := acked[a][c];
end;

-- The idle ack timer may fire at any time. Ack-only flits that would change nothing
-- at the peer are left out.
function can_send_ack(a: agent_t): boolean;
begin
  return phase[a] = UP & flights[a] < FLIGHT_DEPTH & !any_replaying(a) & !any_eligible(a)
         & news(a);
end;

procedure send_ack(a: agent_t);
var f: flit_t;
begin
  undefine f;
  f.stale := false;
  f.seq_valid := false;
  put_counts(a, f);
  flit_push(a, f);
end;

procedure receive_flit(a: agent_t);
var f: flit_t;
    b: agent_t;
begin
  f := flight[a][0];
  b := peer(a);
  flit_pop(a);
  if phase[b] = UP then
    assert !f.stale "flit of an earlier link accepted";
    take_counts(b, f);
    if f.seq_valid then
      take_beat(b, f);
    endif;
  endif;
end;

function can_ring_take(b: agent_t; c: channel_t): boolean;
begin
  return (phase[b] = UP | phase[b] = CLEARING) & held[b][c] > 0;
end;

procedure ring_takes(b: agent_t; c: channel_t);
var beat: beat_t;
begin
  beat := buffer[b][c][0];
  rx_pop(b, c);
  rx_credit[b][c] := step(c, rx_credit[b][c]);
  ring_take(b, c, beat);
end;

function can_close(b: agent_t; c: channel_t): boolean;
begin
  return phase[b] = CLEARING & held[b][c] = 0 & ring_mid[b][c];
end;

procedure close_message(b: agent_t; c: channel_t);
begin
  ring_mid[b][c] := false;
  undefine ring_mid_age[b][c];
end;

function rx_empty(a: agent_t): boolean;
begin
  for c: channel_t do
    if held[a][c] > 0 | ring_mid[a][c] then
      return false;
    endif;
  end;
  return true;
end;

function can_end_reset(a: agent_t): boolean;
begin
  return phase[a] = RESET & (!RESET_QUIET | words[a] = 0 & words[peer(a)] = 0);
end;

function can_finish_clearing(a: agent_t): boolean;
begin
  return phase[a] = CLEARING & rx_empty(a) & (!CLEAR_FLUSH | flights[a] = 0);
end;

procedure receive_word(a: agent_t);
var w: word_t;
begin
  w := sideband[peer(a)][0];
  word_pop(peer(a));
  switch phase[a]
  case RESET:

  case UP:
    if w = LINK_REQ | w = LINK_REQ_ACK then
      enter_clearing(a);
      peer_request[a] := true;
    endif;

  -- a request in clearing is answered when clearing ends
  case CLEARING:
    if w = LINK_REQ | w = LINK_REQ_ACK then
      peer_request[a] := true;
    endif;
    if (w = LINK_ACK | w = LINK_REQ_ACK) & !FRESH_ACKS then
      ack_received[a] := true;
    endif;

  -- An acknowledgement that arrived ahead of the peer's request was sent before the
  -- peer's last reset or clearing, so it is forgotten.
  case DOWN:
    switch w
    case LINK_REQ:
      if FRESH_ACKS then
        ack_received[a] := false;
      endif;
      if ack_received[a] then
        word_push(a, LINK_ACK);
      else
        word_push(a, LINK_REQ_ACK);
      endif;
      ack_sent[a] := true;
    case LINK_ACK:
      ack_received[a] := true;
    case LINK_REQ_ACK:
      ack_received[a] := true;
      if !ack_sent[a] | FRESH_ACKS then
        word_push(a, LINK_ACK);
        ack_sent[a] := true;
      endif;
    case LINK_ERROR:
    end;
    if ack_received[a] & ack_sent[a] then
      phase[a] := UP;
    endif;
  end;
end;

-- RULES
ruleset a: agent_t do

  rule "ring sends writeback first beat"
    resets_allowed & can_ring_writeback(a)
  ==>
  begin
    ring_writeback(a);
    tidy();
  end;

  rule "ring sends writeback last beat"
    resets_allowed & can_ring_writeback_last(a)
  ==>
  begin
    ring_writeback_last(a);
    tidy();
  end;

  rule "send ack-only flit"
    resets_allowed & can_send_ack(a)
  ==>
  begin
    send_ack(a);
    tidy();
  end;

  rule "flit lost"
    resets_allowed & can_lose(a)
  ==>
  begin
    flit_pop(a);
    tidy();
  end;

  rule "flit received"
    resets_allowed & flights[a] > 0
  ==>
  begin
    receive_flit(a);
    tidy();
  end;

  -- Without the quiet time, resets are kept from piling up link words.
  rule "core reset"
    resets_allowed & phase[a] != RESET & (RESET_QUIET | words[a] <= 1 & words[peer(a)] <= 1)
  ==>
  begin
    wipe(a);
    phase[a] := RESET;
    for x: agent_t do
      undefine flight[x];
      flights[x] := 0;
    end;
    unsync();
    tidy();
  end;

  rule "core reset ends"
    resets_allowed & can_end_reset(a)
  ==>
  begin
    phase[a] := CLEARING;
    tidy();
  end;

  -- A restart comes from a protocol error or link_enable, both far apart in time
  -- compared with the sideband, so one waits until no link word is in flight.
  rule "link restart"
    LINK_RESTART & resets_allowed & phase[a] = UP & words[a] = 0 & words[peer(a)] = 0
  ==>
  begin
    enter_clearing(a);
    word_push(a, LINK_ERROR);
    tidy();
  end;

  rule "clearing done"
    resets_allowed & can_finish_clearing(a)
  ==>
  begin
    go_down(a);
    tidy();
  end;

  rule "link word received"
    resets_allowed & words[peer(a)] > 0
  ==>
  begin
    receive_word(a);
    tidy();
  end;

end;

ruleset a: agent_t; c: channel_t do

  rule "ring sends beat"
    resets_allowed & can_ring_single(a, c)
  ==>
  begin
    ring_single(a, c);
    tidy();
  end;

  rule "send new beat"
    resets_allowed & can_send_new(a, c)
  ==>
  begin
    send_new(a, c);
    tidy();
  end;

  rule "send replayed beat"
    resets_allowed & can_send_replay(a, c)
  ==>
  begin
    send_replay(a, c);
    tidy();
  end;

  rule "replay timeout"
    resets_allowed & can_time_out(a, c)
  ==>
  begin
    time_out(a, c);
    tidy();
  end;

  -- The far ring stop grants an egress credit whenever it likes, and the beat leaves
  -- with it. A credit held ahead of a beat would change nothing on the link.
  rule "ring takes beat"
    resets_allowed & can_ring_take(a, c)
  ==>
  begin
    ring_takes(a, c);
    tidy();
  end;

  rule "error beat closes a cut message"
    resets_allowed & can_close(a, c)
  ==>
  begin
    close_message(a, c);
    tidy();
  end;

end;

-- DRAIN CHECK
-- Resets, losses and new ring traffic stop, and the agents run in a fixed order.
-- Every message in the block must then reach its ring, and the link must come up
-- with all counts settled. This is the deadlock check: it shows that a quiet state
-- is reachable from every state, without liveness. The check starts only from
-- states with no flit or link word in flight, because every state reaches one of
-- those by deliveries that are always enabled.
function quiet(): boolean;
begin
  for a: agent_t do
    if phase[a] != UP | flights[a] > 0 | words[a] > 0 | used[a] > 0 | ring_source_mid[a] then
      return false;
    endif;
    for c: channel_t do
      if staged[a][c] > 0 | next[a][c] != peer_credit[a][c] | next[a][c] != acked[a][c]
         | held[a][c] > 0 then
        return false;
      endif;
    end;
  end;
  return true;
end;

function drain_step(): boolean;
begin
  for a: agent_t do
    if can_end_reset(a) then
      phase[a] := CLEARING;
      return true;
    endif;
  end;
  for a: agent_t do
    if words[peer(a)] > 0 then
      receive_word(a);
      return true;
    endif;
  end;
  for a: agent_t do
    if can_finish_clearing(a) then
      go_down(a);
      return true;
    endif;
  end;
  for a: agent_t do
    for c: channel_t do
      if can_ring_take(a, c) then
        ring_takes(a, c);
        return true;
      endif;
      if can_close(a, c) then
        close_message(a, c);
        return true;
      endif;
    end;
  end;
  for a: agent_t do
    if can_ring_writeback_last(a) then
      ring_writeback_last(a);
      return true;
    endif;
  end;
  for a: agent_t do
    if flights[a] > 0 then
      receive_flit(a);
      return true;
    endif;
  end;
  for a: agent_t do
    for c: channel_t do
      if can_send_replay(a, c) then
        send_replay(a, c);
        return true;
      endif;
    end;
  end;
  for a: agent_t do
    for c: channel_t do
      if can_send_new(a, c) then
        send_new(a, c);
        return true;
      endif;
    end;
  end;
  for a: agent_t do
    if can_send_ack(a) then
      send_ack(a);
      return true;
    endif;
  end;
  for a: agent_t do
    for c: channel_t do
      if can_time_out(a, c) then
        time_out(a, c);
        return true;
      endif;
    end;
  end;
  return false;
end;

rule "drain"
  resets_allowed & flights[0] = 0 & flights[1] = 0 & words[0] = 0 & words[1] = 0
==>
var steps: 0..DRAIN_STEPS;
    moved: boolean;
begin
  resets_allowed := false;
  steps := 0;
  moved := true;
  while moved & !quiet() & steps < DRAIN_STEPS do
    moved := drain_step();
    steps := steps + 1;
  end;
  assert quiet() "traffic does not drain once resets and new traffic stop";
  tidy();
end;

-- PROPERTIES
cover "snoop held while its writeback waits for the far ring"
  snoop_held(0) & held[1][WRITEBACK] > 0;

cover "peer reset with an undrained receive buffer"
  phase[0] = RESET & phase[1] = CLEARING & held[1][WRITEBACK] > 0;

cover "reset with an unsent writeback and a snoop held behind it"
  phase[1] = RESET & snoop_held(0) & staged[0][WRITEBACK] = STAGE_DEPTH;

cover "full writeback window replayed"
  replaying[0][WRITEBACK] & dist(WRITEBACK, acked[0][WRITEBACK], next[0][WRITEBACK]) = WINDOW;

cover "response replayed"
  replaying[1][RESPONSE];

cover "gap answered by a nak"
  nak_outstanding[1][WRITEBACK];
