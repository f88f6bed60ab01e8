-- SIZES
const
  ENTRIES: 2;
  LINES: 2;
  WB_STAGE: 2;            -- writeback staging, beats
  SN_STAGE: 2;            -- snoop staging, beats
  SEQ_MOD: 4;
  WINDOW: 2;              -- peer receive buffer, writeback flits
  TAGS: 4;                -- ghost names of writebacks in the block

-- FIXES
  MASK_BYPASS: true;      -- a mask written in a release cycle leaves the released entry out
  CREDIT_RESERVE: true;   -- a first beat in the ring input register counts as a used entry
  SENT_AT_GRANT: true;    -- a beat counts as sent once it is granted into the packer register

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  seq_t: 0..SEQ_MOD-1;
  wb_slot_t: 0..WB_STAGE-1;
  sn_slot_t: 0..SN_STAGE-1;
  window_t: 0..WINDOW-1;
  kind_t: enum { NONE, WB_FIRST, WB_LAST, SNOOP };
  grant_t: enum { IDLE, REPLAY, GRANT_WB, GRANT_SN };
  event_t: enum { QUIET, LINK_CLEAR, LINK_UP };

  -- tag is a ghost field naming the writeback a beat belongs to
  wb_beat_t: record
    last: boolean;
    line: line_t;
    tag: tag_t;
  end;

  -- older is a ghost set of the writebacks accepted before the snoop
  snoop_t: record
    line: line_t;
    mask: array[entry_t] of boolean;
    older: array[tag_t] of boolean;
  end;

  entry_s: record
    valid: boolean;
    sent: boolean;
    line: line_t;
    seq: seq_t;
    tag: tag_t;
  end;

  input_t: record
    kind: kind_t;
    line: line_t;
    tag: tag_t;
    older: array[tag_t] of boolean;
  end;

  packer_t: record
    kind: kind_t;
    seq: seq_t;
    tag: tag_t;
  end;

  flit_t: record
    tag: tag_t;
    last: boolean;
  end;

  writeback_t: record
    live: boolean;
    line: line_t;
    pending: boolean;        -- not yet past the far receive buffer, and not lost
  end;

var
  flit_edge: boolean;
  link_up: boolean;

  input: input_t;
  wb_stage: array[wb_slot_t] of wb_beat_t;
  wb_staged: 0..WB_STAGE;
  wb_discard: boolean;
  wb_first_sent: boolean;
  sn_stage: array[sn_slot_t] of snoop_t;
  sn_staged: 0..SN_STAGE;

  entry: array[entry_t] of entry_s;
  head: entry_t;
  used: 0..ENTRIES;

  packer: packer_t;
  next: seq_t;
  peer_credit: seq_t;

  ring_wb_credits: 0..WB_STAGE;
  wb_owed: 0..WB_STAGE;
  ring_sn_credits: 0..SN_STAGE;
  ring_mid: boolean;
  ring_tag: tag_t;

  writeback: array[tag_t] of writeback_t;
  uncredited: array[window_t] of flit_t;       -- ghost: sent writeback flits not yet credited
  uncredited_count: 0..WINDOW;
  stream_mid: boolean;                          -- ghost: the sent stream is inside a writeback
  clears_allowed: boolean;

-- HELPERS
function dist(first: seq_t; second: seq_t): seq_t;
begin
  return (second + SEQ_MOD - first) % SEQ_MOD;
end;

function covered(s: seq_t): boolean;
begin
  return dist(peer_credit, s) >= dist(peer_credit, next);
end;

function match(e: entry_t): boolean;
begin
  return sn_stage[0].mask[e] & entry[e].valid & entry[e].line = sn_stage[0].line;
end;

function snoop_held(): boolean;
begin
  for e: entry_t do
    if match(e) then
      return true;
    endif;
  end;
  return false;
end;

function wb_eligible(): boolean;
begin
  return wb_staged > 0 & dist(peer_credit, next) < WINDOW;
end;

function sn_eligible(room: boolean): boolean;
begin
  return sn_staged > 0 & room & !snoop_held();
end;

function release_ready(): boolean;
begin
  return used > 0 & entry[head].sent & covered(entry[head].seq);
end;

function free_tag(): tag_t;
begin
  for t: tag_t do
    if !writeback[t].live then
      return t;
    endif;
  end;
  error "no free writeback tag";
end;

-- first entry of the oldest writeback whose last beat is not yet sent
function unsent_entry(): entry_t;
var e: entry_t;
begin
  e := head;
  for k: entry_t do
    if k < used & entry[e].sent then
      e := (e + 1) % ENTRIES;
    endif;
  end;
  assert used > 0 & entry[e].valid & !entry[e].sent "writeback without an entry";
  return e;
end;

procedure clear_mask_bit(e: entry_t);
begin
  for i: sn_slot_t do
    if i < sn_staged then
      sn_stage[i].mask[e] := false;
    endif;
  end;
end;

procedure release_head();
begin
  clear_mask_bit(head);
  undefine entry[head];
  entry[head].valid := false;
  entry[head].sent := false;
  head := (head + 1) % ENTRIES;
  used := used - 1;
end;

procedure mark_sent(tag: tag_t; s: seq_t);
var e: entry_t;
begin
  e := unsent_entry();
  assert entry[e].tag = tag "last beat recorded in another writeback's entry";
  entry[e].sent := true;
  entry[e].seq := s;
end;

procedure wb_pop();
begin
  for i: wb_slot_t do
    if i + 1 < wb_staged then
      wb_stage[i] := wb_stage[i + 1];
    endif;
  end;
  undefine wb_stage[wb_staged - 1];
  wb_staged := wb_staged - 1;
end;

procedure sn_pop();
begin
  for i: sn_slot_t do
    if i + 1 < sn_staged then
      sn_stage[i] := sn_stage[i + 1];
    endif;
  end;
  undefine sn_stage[sn_staged - 1];
  sn_staged := sn_staged - 1;
end;

procedure credit_pop();
begin
  for i: window_t do
    if i + 1 < uncredited_count then
      uncredited[i] := uncredited[i + 1];
    endif;
  end;
  undefine uncredited[uncredited_count - 1];
  uncredited_count := uncredited_count - 1;
end;

-- Writebacks that no register, entry or flit names any more are forgotten, so that
-- equal pipeline states are stored once.
procedure tidy();
var named: boolean;
begin
  for t: tag_t do
    if writeback[t].live then
      named := false;
      if input.kind = WB_FIRST | input.kind = WB_LAST then
        named := named | input.tag = t;
      endif;
      for i: wb_slot_t do
        if i < wb_staged then
          named := named | wb_stage[i].tag = t;
        endif;
      end;
      for e: entry_t do
        if entry[e].valid then
          named := named | entry[e].tag = t;
        endif;
      end;
      if packer.kind = WB_FIRST | packer.kind = WB_LAST then
        named := named | packer.tag = t;
      endif;
      for i: window_t do
        if i < uncredited_count then
          named := named | uncredited[i].tag = t;
        endif;
      end;
      if ring_mid then
        named := named | ring_tag = t;
      endif;
      if !named then
        assert !writeback[t].pending "writeback dropped by the pipeline";
        undefine writeback[t];
        writeback[t].live := false;
        writeback[t].pending := false;
        for i: sn_slot_t do
          if i < sn_staged then
            sn_stage[i].older[t] := false;
          endif;
        end;
        if input.kind = SNOOP then
          input.older[t] := false;
        endif;
      endif;
    endif;
  end;
end;

-- START
startstate
begin
  flit_edge := false;
  link_up := true;
  undefine input;
  input.kind := NONE;
  undefine wb_stage;
  wb_staged := 0;
  wb_discard := false;
  wb_first_sent := false;
  undefine sn_stage;
  sn_staged := 0;
  undefine entry;
  for e: entry_t do
    entry[e].valid := false;
    entry[e].sent := false;
  end;
  head := 0;
  used := 0;
  undefine packer;
  packer.kind := NONE;
  next := 0;
  peer_credit := 0;
  ring_wb_credits := (WB_STAGE < ENTRIES ? WB_STAGE : ENTRIES);
  wb_owed := 0;
  ring_sn_credits := SN_STAGE;
  ring_mid := false;
  undefine ring_tag;
  undefine writeback;
  for t: tag_t do
    writeback[t].live := false;
    writeback[t].pending := false;
  end;
  undefine uncredited;
  uncredited_count := 0;
  stream_mid := false;
  clears_allowed := true;
end;

-- CORE CYCLE
-- One rule firing is one core cycle. The ruleset parameters are the inputs of the
-- cycle: the ring beat, the arbiter's choice (a replay, or one of the eligible heads),
-- link room for the snoop channel, a peer credit and a link event.
ruleset ring: kind_t; ring_line: line_t; grant: grant_t; sn_room: boolean;
        credit: boolean; event: event_t do
rule "core cycle"
  (ring = NONE & ring_line = 0
   | ring = WB_FIRST & !ring_mid & ring_wb_credits > 0
   | ring = WB_LAST & ring_line = 0 & ring_mid & ring_wb_credits > 0
   | ring = SNOOP & ring_sn_credits > 0)

  & (grant = IDLE & (!flit_edge | !link_up | event != QUIET | !wb_eligible() & !sn_eligible(sn_room))
     | grant = REPLAY & flit_edge & link_up & event = QUIET & uncredited_count > 0
     | grant = GRANT_WB & flit_edge & link_up & event = QUIET & wb_eligible()
     | grant = GRANT_SN & flit_edge & link_up & event = QUIET & sn_eligible(sn_room))
  & (sn_room | flit_edge & link_up & event = QUIET & sn_staged > 0)

  & (!credit | flit_edge & link_up & event = QUIET & uncredited_count > 0)

  & (event = QUIET | event = LINK_CLEAR & link_up & clears_allowed | event = LINK_UP & !link_up)
==>
var
  old_input: input_t;
  old_packer: packer_t;
  old_used: 0..ENTRIES;
  old_credits: 0..WB_STAGE;
  old_owed: 0..WB_STAGE;
  release: boolean;
  released: entry_t;
  older_match: boolean;
  e: entry_t;
  t: tag_t;
  f: flit_t;
  s: snoop_t;
  b: wb_beat_t;
begin
  old_input := input;
  old_packer := packer;
  old_used := used;
  old_credits := ring_wb_credits;
  old_owed := wb_owed;

  -- a held snoop must be waiting for an older writeback
  if flit_edge & link_up & sn_staged > 0 then
    if snoop_held() then
      older_match := false;
      for x: entry_t do
        if match(x) then
          older_match := older_match | sn_stage[0].older[entry[x].tag];
        endif;
      end;
      assert older_match "snoop waits only for a younger writeback";
    endif;
  endif;

  -- release, one entry a cycle
  release := release_ready();
  if release then
    released := head;
    release_head();
  endif;

  -- ring input register
  undefine input;
  input.kind := ring;
  switch ring
  case NONE:
  case WB_FIRST:
    t := free_tag();
    writeback[t].live := true;
    writeback[t].line := ring_line;
    writeback[t].pending := true;
    input.line := ring_line;
    input.tag := t;
    ring_mid := true;
    ring_tag := t;
    ring_wb_credits := ring_wb_credits - 1;
  case WB_LAST:
    input.line := writeback[ring_tag].line;
    input.tag := ring_tag;
    ring_mid := false;
    undefine ring_tag;
    ring_wb_credits := ring_wb_credits - 1;
  case SNOOP:
    input.line := ring_line;
    for x: tag_t do
      input.older[x] := writeback[x].live;
    end;
    ring_sn_credits := ring_sn_credits - 1;
  end;

  -- staging write
  switch old_input.kind
  case NONE:
  case WB_FIRST:
    assert old_used < ENTRIES "hazard table overflow";
    assert wb_staged < WB_STAGE "writeback staging overflow";
    e := (head + used) % ENTRIES;
    entry[e].valid := true;
    entry[e].sent := false;
    entry[e].line := old_input.line;
    entry[e].tag := old_input.tag;
    used := used + 1;
    b.last := false;
    b.line := old_input.line;
    b.tag := old_input.tag;
    wb_stage[wb_staged] := b;
    wb_staged := wb_staged + 1;
  case WB_LAST:
    if wb_discard then
      e := unsent_entry();
      assert e = head & entry[e].tag = old_input.tag "cut writeback is not the oldest entry";
      release_head();
      writeback[old_input.tag].pending := false;
      wb_discard := false;
      wb_owed := wb_owed + 1;
    else
      assert wb_staged < WB_STAGE "writeback staging overflow";
      b.last := true;
      b.line := old_input.line;
      b.tag := old_input.tag;
      wb_stage[wb_staged] := b;
      wb_staged := wb_staged + 1;
    endif;
  case SNOOP:
    assert sn_staged < SN_STAGE "snoop staging overflow";
    s.line := old_input.line;
    for x: entry_t do
      s.mask[x] := entry[x].valid;
    end;
    -- without the bypass the mask is written from the valid bits of this cycle
    if release & !MASK_BYPASS then
      s.mask[released] := true;
    endif;
    s.older := old_input.older;
    sn_stage[sn_staged] := s;
    sn_staged := sn_staged + 1;
  end;

  if flit_edge then
    -- packer register to the flit output register
    if old_packer.kind = WB_FIRST | old_packer.kind = WB_LAST then
      assert uncredited_count < WINDOW "more writeback flits than the peer buffer holds";
      f.tag := old_packer.tag;
      f.last := old_packer.kind = WB_LAST;
      uncredited[uncredited_count] := f;
      uncredited_count := uncredited_count + 1;
      if old_packer.kind = WB_FIRST then
        assert !stream_mid "first beat inside another writeback";
        stream_mid := true;
      else
        assert stream_mid "last beat without its first beat";
        stream_mid := false;
      endif;
      if !SENT_AT_GRANT then
        wb_first_sent := old_packer.kind = WB_FIRST;
        if old_packer.kind = WB_LAST then
          mark_sent(old_packer.tag, old_packer.seq);
        endif;
      endif;
    endif;
    undefine packer;
    packer.kind := NONE;

    -- grant into the packer register
    switch grant
    case IDLE, REPLAY:
    case GRANT_WB:
      b := wb_stage[0];
      wb_pop();
      wb_owed := wb_owed + 1;
      if b.last then
        packer.kind := WB_LAST;
      else
        packer.kind := WB_FIRST;
      endif;
      packer.seq := next;
      packer.tag := b.tag;
      if SENT_AT_GRANT then
        wb_first_sent := !b.last;
        if b.last then
          mark_sent(b.tag, next);
        endif;
      endif;
      next := (next + 1) % SEQ_MOD;
    case GRANT_SN:
      s := sn_stage[0];
      for x: tag_t do
        if s.older[x] then
          assert !(writeback[x].pending & writeback[x].line = s.line)
            "snoop granted while an older writeback to its line is pending";
        endif;
      end;
      sn_pop();
      ring_sn_credits := ring_sn_credits + 1;
      packer.kind := SNOOP;
    end;

    -- peer credit
    if credit then
      peer_credit := (peer_credit + 1) % SEQ_MOD;
      if uncredited[0].last then
        writeback[uncredited[0].tag].pending := false;
      endif;
      credit_pop();
    endif;
  endif;

  -- writeback ring credit, at most one pulse a cycle
  if old_owed > 0 then
    if CREDIT_RESERVE & old_input.kind = WB_FIRST then
      if old_credits + old_used + 1 < ENTRIES then
        ring_wb_credits := ring_wb_credits + 1;
        wb_owed := wb_owed - 1;
      endif;
    elsif old_credits + old_used < ENTRIES then
      ring_wb_credits := ring_wb_credits + 1;
      wb_owed := wb_owed - 1;
    endif;
  endif;

  -- link events
  if event = LINK_CLEAR then
    link_up := false;
    while used > 0 & entry[head].sent do
      writeback[entry[head].tag].pending := false;
      release_head();
    end;
    if packer.kind = WB_FIRST | packer.kind = WB_LAST then
      writeback[packer.tag].pending := false;
    endif;
    undefine packer;
    packer.kind := NONE;
    if wb_first_sent then
      if wb_staged > 0 then
        assert wb_stage[0].last & entry[head].tag = wb_stage[0].tag "cut writeback is not at the staging head";
        writeback[wb_stage[0].tag].pending := false;
        wb_pop();
        wb_owed := wb_owed + 1;
        release_head();
      else
        wb_discard := true;
      endif;
      wb_first_sent := false;
    endif;
    for i: window_t do
      if i < uncredited_count then
        writeback[uncredited[i].tag].pending := false;
      endif;
    end;
    undefine uncredited;
    uncredited_count := 0;
    stream_mid := false;
    next := 0;
    peer_credit := 0;
  elsif event = LINK_UP then
    link_up := true;
  endif;

  flit_edge := !flit_edge;
  tidy();
end;
end;

rule "clears stop"
  clears_allowed
==>
begin
  clears_allowed := false;
end;

-- PROPERTIES
invariant "writeback credits outstanding never exceed free entries"
  ring_wb_credits + used + (input.kind = WB_FIRST ? 1 : 0) <= ENTRIES;

invariant "peer credit never passes the flits sent"
  dist(peer_credit, next) <= WINDOW;

liveness "pipeline drains once clears stop"
  !clears_allowed & link_up & input.kind = NONE & wb_staged = 0 & sn_staged = 0
  & used = 0 & packer.kind = NONE & uncredited_count = 0 & !ring_mid;

cover "table full, writeback credits held back"
  used = ENTRIES & ring_wb_credits = 0 & wb_owed > 0;

cover "snoop held by an older writeback"
  sn_staged > 0 & snoop_held();

cover "snoop staged ahead of a writeback to its line"
  exists e: entry_t do
    sn_staged > 0 & entry[e].valid & entry[e].line = sn_stage[0].line
    & !sn_stage[0].older[entry[e].tag]
  endexists;

cover "cut writeback discarded at the ring"
  wb_discard & !link_up;
