-- ---------------------------------------------------------------
-- context_loop.m   Cycle model of the Magpie-PDR context loop
-- ---------------------------------------------------------------

-- =============================================================
-- Sizes and switches
-- =============================================================

const
  WB_ENTRIES     : 4;
  SPACING        : (7 + WB_ENTRIES - 1) / WB_ENTRIES < 2 ? 2 : (7 + WB_ENTRIES - 1) / WB_ENTRIES;
  HOLD_CYCLES    : 6;
  FWD_ENTRIES    : 2;
  TASK_SLOTS     : 2;
  MAX_BEATS      : 2;
  MAX_INNER_GAP  : 1;
  MAX_WAIT       : HOLD_CYCLES + 2;

  -- Streams: 2 is the pair of connection P, 3 adds stream 0 of connection Q on the same tag entry
  STREAMS        : 3;

  -- Task events on the beats; off leaves the task store idle
  TASK_EVENTS    : true;

  -- Every stream runs PDUs of the shortest kind: task tag, one beat, DataSN check
  TASK_CADENCE   : true;

  -- Set false to let the tag comparison forget a write once it is issued
  TAG_WRITE_HOLD : true;

  -- Set false to take the partner word at PA1 even from an unfilled entry
  PARTNER_AT_PA3 : true;

-- =============================================================
-- Types
-- =============================================================

const
  IN  : 0;
  LK1 : 1;
  LK3 : 3;
  CX1 : 4;
  CX2 : 5;
  PA1 : 6;
  PA2 : 7;
  PA3 : 8;
  WB  : 9;

  -- Data is held as its age: 0 is the newest version, OLD anything older than OLD - 1
  OLD  : 5;
  INIT : 6;

type
  stage_t    : 0..9;
  stream_t   : 0..STREAMS - 1;
  index_t    : 0..1;
  conn_t     : 0..1;
  age_t      : 0..INIT;
  entry_t    : 0..WB_ENTRIES - 1;
  slot_t     : 0..TASK_SLOTS - 1;
  fwd_t      : 0..FWD_ENTRIES - 1;
  hold_t     : 0..HOLD_CYCLES;
  lookup_t   : enum { HIT, NEW, NEW_DIR, EVICT };
  event_t    : enum { EV_NONE, EV_TAG, EV_CHECK };

  tag_word_t : record
    owner : conn_t;
    dir   : array [index_t] of boolean;
  end;

  beat_t : record
    valid       : boolean;
    stream      : stream_t;
    first       : boolean;
    last        : boolean;
    out         : age_t;
    expect_kind : lookup_t;
    expect_in   : age_t;
    expect_peer : age_t;
    tag_read    : tag_word_t;
    kind        : lookup_t;
    linked      : boolean;
    own_sram    : age_t;
    peer_sram   : age_t;
    own_match   : boolean;
    own_entry   : entry_t;
    peer_match  : boolean;
    peer_entry  : entry_t;
    peer_value  : age_t;
    entry       : entry_t;
    event       : event_t;
    slot        : slot_t;
    slot_read   : boolean;
    expect_slot : age_t;
    slot_out    : age_t;
  end;

  buffer_entry_t : record
    busy   : boolean;
    index  : index_t;
    filled : boolean;
    data   : age_t;
    closed : boolean;
    hold   : hold_t;
  end;

  tag_reg_t : record
    valid : boolean;
    word  : tag_word_t;
  end;

  task_read_t : record
    valid  : boolean;
    wanted : boolean;
    slot   : slot_t;
    data   : age_t;
  end;

  task_fwd_t : record
    valid : boolean;
    slot  : slot_t;
    data  : age_t;
    age   : 0..2;
  end;

  phase_t : record
    open  : boolean;
    slot  : slot_t;
    beats : 0..1;
  end;

-- =============================================================
-- State
-- =============================================================

var
  pipe         : array [stage_t] of beat_t;

  -- ingress
  in_segment   : boolean;
  in_stream    : stream_t;
  inner_gap    : 0..MAX_INNER_GAP;
  since_first  : 0..SPACING;
  ingress_hold : array [hold_t] of 0..WB_ENTRIES;
  waiting      : 0..MAX_WAIT + 1;

  -- tag store, single port
  tag_mem      : tag_word_t;
  tag_pending  : tag_reg_t;
  tag_written  : tag_reg_t;

  -- stream state and write-back buffer
  state_mem    : array [index_t] of age_t;
  buffer       : array [entry_t] of buffer_entry_t;
  newest       : array [index_t] of entry_t;
  newest_valid : array [index_t] of boolean;
  cx2_entry    : entry_t;

  -- task store
  task_mem     : array [slot_t] of age_t;
  task_fwd     : array [fwd_t] of task_fwd_t;
  task_flight  : array [0..1] of task_read_t;
  task_wait    : task_read_t;
  task_data    : task_read_t;
  task_write   : task_fwd_t;

  -- reference, one segment at a time in accept order
  ref_tag      : tag_word_t;
  ref_phase    : array [index_t] of phase_t;

-- =============================================================
-- Utility functions
-- =============================================================

function index_of(s : stream_t) : index_t;
begin
  return s % 2;
end;

function conn_of(s : stream_t) : conn_t;
begin
  return s = 2 ? 1 : 0;
end;

function older(a : age_t) : age_t;
begin
  if a = INIT then
    return INIT;
  elsif a >= OLD - 1 then
    return OLD;
  else
    return a + 1;
  endif;
end;

procedure clear_beat(var b : beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_task_read(var r : task_read_t);
begin
  undefine r;
  r.valid := false;
end;

-- Pair entry lookup of the datasheet
procedure lookup(s : stream_t; var word : tag_word_t; var kind : lookup_t);
var
  d : index_t;
  c : conn_t;
begin
  d := index_of(s);
  c := conn_of(s);
  if !word.dir[0] & !word.dir[1] then
    kind := NEW;
  elsif word.owner = c then
    kind := word.dir[d] ? HIT : NEW_DIR;
  else
    kind := EVICT;
  endif;

  if kind = NEW | kind = EVICT then
    word.owner := c;
    for i : index_t do
      word.dir[i] := false;
    endfor;
  endif;
  word.dir[d] := true;
end;

function linked(w : tag_word_t; s : stream_t) : boolean;
begin
  return w.owner = conn_of(s) & w.dir[0] & w.dir[1];
end;

function ingress_busy() : 0..WB_ENTRIES;
var
  n : 0..WB_ENTRIES;
begin
  n := in_segment ? 1 : 0;
  for h : hold_t do
    n := n + ingress_hold[h];
  endfor;
  return n;
end;

function event_allowed(s : stream_t; ev : event_t; first : boolean) : boolean;
var
  p : phase_t;
  k : lookup_t;
  w : tag_word_t;
begin
  if !TASK_EVENTS then
    return ev = EV_NONE;
  endif;
  p := ref_phase[index_of(s)];
  if first then
    w := ref_tag;
    lookup(s, w, k);
    if k != HIT then
      p.open := false;
    endif;
  endif;
  switch ev
  case EV_NONE:
    return !TASK_CADENCE | (p.open & p.beats = 0);
  case EV_TAG:
    return !p.open;
  case EV_CHECK:
    return p.open & p.beats = 1;
  endswitch;
  return false;
end;

-- A new version of one stream index makes every held copy one version older
procedure age_stream(d : index_t);
begin
  state_mem[d] := older(state_mem[d]);
  for x : entry_t do
    if buffer[x].busy & buffer[x].index = d & buffer[x].filled then
      buffer[x].data := older(buffer[x].data);
    endif;
  endfor;
  for k : stage_t do
    alias p : pipe[k] do
      if p.valid then
        if index_of(p.stream) = d then
          p.out := older(p.out);
          if !isundefined(p.expect_in) then
            p.expect_in := older(p.expect_in);
          endif;
          if !isundefined(p.own_sram) then
            p.own_sram := older(p.own_sram);
          endif;
        else
          if !isundefined(p.expect_peer) then
            p.expect_peer := older(p.expect_peer);
          endif;
          if !isundefined(p.peer_sram) then
            p.peer_sram := older(p.peer_sram);
          endif;
          if !isundefined(p.peer_value) then
            p.peer_value := older(p.peer_value);
          endif;
        endif;
      endif;
    endalias;
  endfor;
end;

procedure age_slot(t : slot_t);
begin
  task_mem[t] := older(task_mem[t]);
  for f : fwd_t do
    if task_fwd[f].valid & task_fwd[f].slot = t then
      task_fwd[f].data := older(task_fwd[f].data);
    endif;
  endfor;
  if task_write.valid & task_write.slot = t then
    task_write.data := older(task_write.data);
  endif;
  for j : 0..1 do
    if task_flight[j].valid & task_flight[j].slot = t then
      task_flight[j].data := older(task_flight[j].data);
    endif;
  endfor;
  if task_data.valid & task_data.slot = t then
    task_data.data := older(task_data.data);
  endif;
  for k : stage_t do
    if pipe[k].valid & !isundefined(pipe[k].expect_slot) & pipe[k].slot = t then
      pipe[k].expect_slot := older(pipe[k].expect_slot);
      pipe[k].slot_out := older(pipe[k].slot_out);
    endif;
  endfor;
end;

-- =============================================================
-- One clock cycle
-- =============================================================

procedure cycle(take : boolean; s : stream_t; first : boolean; last : boolean; ev : event_t; sl : slot_t);
var
  b         : beat_t;
  d         : index_t;
  word      : tag_word_t;
  new_tag   : tag_reg_t;
  found     : boolean;
  e         : entry_t;
  chosen    : age_t;
  prev      : stage_t;
  issue     : task_read_t;
  new_write : task_fwd_t;
  fwd_hit   : boolean;
begin

  -- Advance the pipeline
  for k := WB to 1 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;
  clear_beat(pipe[IN]);

  -- Ingress and reference
  if take then
    clear_beat(b);
    b.valid := true;
    b.stream := s;
    b.first := first;
    b.last := last;
    b.event := ev;
    d := index_of(s);

    if first then
      age_stream(d);
      lookup(s, ref_tag, b.expect_kind);
      b.expect_in := b.expect_kind = HIT ? 1 : INIT;
      b.out := 0;
      if linked(ref_tag, s) then
        b.expect_peer := 0;
      endif;
      if b.expect_kind != HIT then
        ref_phase[d].open := false;
        undefine ref_phase[d].slot;
        ref_phase[d].beats := 0;
      endif;
      b.slot_read := ref_phase[d].open;
      if b.slot_read then
        b.slot := ref_phase[d].slot;
      endif;
      since_first := 0;
    else
      b.out := 0;
    endif;
    in_segment := !last;
    if in_segment then
      in_stream := s;
    else
      undefine in_stream;
    endif;

    -- task events of this beat
    switch ev
    case EV_TAG:
      ref_phase[d].open := true;
      ref_phase[d].slot := sl;
      ref_phase[d].beats := 0;
      b.slot := sl;
    case EV_CHECK:
      b.slot := ref_phase[d].slot;
      age_slot(b.slot);
      b.expect_slot := 1;
      b.slot_out := 0;
      ref_phase[d].open := false;
      undefine ref_phase[d].slot;
      ref_phase[d].beats := 0;
    else
      if ref_phase[d].open then
        ref_phase[d].beats := 1;
      endif;
    endswitch;
    pipe[IN] := b;
  endif;

  -- LK3: tag compare against the pending and the written tag as well as the macro data
  undefine new_tag;
  new_tag.valid := false;
  if pipe[LK3].valid & pipe[LK3].first then
    alias p : pipe[LK3] do
      word := p.tag_read;
      if tag_written.valid then
        word := tag_written.word;
      endif;
      if tag_pending.valid then
        word := tag_pending.word;
      endif;
      lookup(p.stream, word, p.kind);
      assert p.kind = p.expect_kind "tag lookup differs from the accept order";
      p.linked := linked(word, p.stream);
      if p.kind != HIT then
        new_tag.valid := true;
        new_tag.word := word;
      endif;
      undefine p.tag_read;
      undefine p.expect_kind;

      -- own state read on port A
      p.own_sram := state_mem[index_of(p.stream)];
    endalias;
  endif;

  -- CX1: partner word read in the free port A cycle
  if pipe[CX1].valid & pipe[CX1].first & pipe[CX1].linked then
    pipe[CX1].peer_sram := state_mem[1 - index_of(pipe[CX1].stream)];
  endif;

  -- Tag port: a read at LK1 has priority over the pending write
  undefine tag_written;
  tag_written.valid := false;
  if pipe[LK1].valid & pipe[LK1].first then
    pipe[LK1].tag_read := tag_mem;
  elsif tag_pending.valid then
    tag_mem := tag_pending.word;
    if TAG_WRITE_HOLD then
      tag_written := tag_pending;
    endif;
    undefine tag_pending;
    tag_pending.valid := false;
  endif;
  if new_tag.valid then
    assert !tag_pending.valid "second tag write while one is pending";
    tag_pending := new_tag;
  endif;

  -- PA1: select the segment's input state
  if pipe[PA1].valid & pipe[PA1].first then
    alias p : pipe[PA1] do
      d := index_of(p.stream);
      if p.kind != HIT then
        chosen := INIT;
      else
        prev := pipe[PA2].valid ? PA2 : PA3;
        if pipe[prev].valid & pipe[prev].last & index_of(pipe[prev].stream) = d then
          chosen := pipe[prev].out;
        elsif p.own_match then
          assert buffer[p.own_entry].filled "segment takes an unfilled buffer entry";
          chosen := buffer[p.own_entry].data;
        else
          chosen := p.own_sram;
        endif;
      endif;
      assert chosen = p.expect_in "segment does not see the newest state of its stream";

      -- partner word, taken here from a filled entry and at PA3 from an unfilled one
      if p.linked then
        p.peer_match := newest_valid[1 - d];
        if !p.peer_match then
          p.peer_value := p.peer_sram;
        else
          p.peer_entry := newest[1 - d];
          if buffer[p.peer_entry].filled | !PARTNER_AT_PA3 then
            assert buffer[p.peer_entry].filled "partner word taken from an unfilled buffer entry";
            p.peer_value := buffer[p.peer_entry].data;
            p.peer_match := false;
            undefine p.peer_entry;
          endif;
        endif;
      endif;
      undefine p.kind;
      undefine p.expect_in;
      undefine p.own_sram;
      undefine p.peer_sram;
      undefine p.own_match;
      undefine p.own_entry;
    endalias;
  endif;

  -- Task reads arriving, with forwarding from the last writes
  if task_flight[1].valid then
    issue := task_flight[1];
    fwd_hit := false;
    for f : fwd_t do
      if !fwd_hit & task_fwd[f].valid & task_fwd[f].slot = issue.slot then
        issue.data := task_fwd[f].data;
        fwd_hit := true;
      endif;
    endfor;
    if issue.wanted then
      task_data := issue;
    endif;
  endif;

  -- PA3: partner word taken, task check, buffer entry filled
  undefine new_write;
  new_write.valid := false;
  if pipe[PA3].valid then
    alias p : pipe[PA3] do
      if p.first then
        if p.linked then
          if PARTNER_AT_PA3 & p.peer_match then
            assert buffer[p.peer_entry].filled "partner word taken from an unfilled buffer entry";
            p.peer_value := buffer[p.peer_entry].data;
          endif;
          assert p.peer_value = p.expect_peer "check uses a stale partner word";
        endif;
        undefine p.linked;
        undefine p.expect_peer;
        undefine p.peer_match;
        undefine p.peer_entry;
        undefine p.peer_value;
        undefine p.slot_read;
      endif;

      if p.event = EV_CHECK then
        assert task_data.valid & task_data.slot = p.slot "task slot data has not arrived for the check";
        assert task_data.data = p.expect_slot "task check uses a stale slot";
        new_write.valid := true;
        new_write.slot := p.slot;
        new_write.data := p.slot_out;
      endif;
      undefine p.event;
      undefine p.slot;
      undefine p.expect_slot;
      undefine p.slot_out;

      if p.last then
        clear_task_read(task_data);
        assert buffer[p.entry].busy & !buffer[p.entry].filled & buffer[p.entry].index = index_of(p.stream)
          "buffer entry owned by another segment";
        buffer[p.entry].data := p.out;
        buffer[p.entry].filled := true;
      endif;
      undefine p.entry;
    endalias;
  endif;

  -- WB: state written on port B, in accept order
  if pipe[WB].valid & pipe[WB].last then
    d := index_of(pipe[WB].stream);
    assert state_mem[d] = INIT | pipe[WB].out < state_mem[d] "stream state written out of order";
    state_mem[d] := pipe[WB].out;
  endif;
  clear_beat(pipe[WB]);

  -- Buffer entries released HOLD_CYCLES + 1 cycles after the last beat's CX2
  for x : entry_t do
    if buffer[x].busy & buffer[x].closed then
      if buffer[x].hold = 0 then
        for k : stage_t do
          assert !(pipe[k].valid & pipe[k].first & !isundefined(pipe[k].own_entry) & pipe[k].own_entry = x)
            "buffer entry released before its reader took it";
          assert !(pipe[k].valid & pipe[k].first & !isundefined(pipe[k].peer_entry) & pipe[k].peer_entry = x)
            "partner entry released before its reader took it";
        endfor;
        if newest_valid[buffer[x].index] & newest[buffer[x].index] = x then
          newest_valid[buffer[x].index] := false;
          undefine newest[buffer[x].index];
        endif;
        undefine buffer[x].index;
        undefine buffer[x].data;
        undefine buffer[x].filled;
        undefine buffer[x].closed;
        undefine buffer[x].hold;
        buffer[x].busy := false;
      else
        buffer[x].hold := buffer[x].hold - 1;
      endif;
    endif;
  endfor;

  -- CX2: match the newest entry of the stream, then allocate one
  if pipe[CX2].valid then
    alias p : pipe[CX2] do
      if p.first then
        d := index_of(p.stream);
        p.own_match := newest_valid[d];
        if p.own_match then
          p.own_entry := newest[d];
        endif;
        found := false;
        for x : entry_t do
          if !found & !buffer[x].busy then
            e := x;
            found := true;
          endif;
        endfor;
        assert found "no free buffer entry at CX2";
        buffer[e].busy := true;
        buffer[e].index := d;
        buffer[e].filled := false;
        buffer[e].closed := false;
        newest[d] := e;
        newest_valid[d] := true;
        cx2_entry := e;
      endif;
      p.entry := cx2_entry;
      if p.last then
        buffer[cx2_entry].closed := true;
        buffer[cx2_entry].hold := HOLD_CYCLES;
        undefine cx2_entry;
      endif;
    endalias;
  endif;

  -- Task port A: the PA1 read has priority, a tag read at PA2 waits one cycle
  task_flight[1] := task_flight[0];
  clear_task_read(task_flight[0]);
  clear_task_read(issue);
  if pipe[PA1].valid & pipe[PA1].first & pipe[PA1].slot_read then
    issue.valid := true;
    issue.wanted := true;
    issue.slot := pipe[PA1].slot;
  endif;
  if task_wait.valid then
    assert !issue.valid "two task reads wait for port A";
    issue := task_wait;
    clear_task_read(task_wait);
  endif;
  if pipe[PA2].valid & pipe[PA2].event = EV_TAG then
    if issue.valid then
      task_wait.valid := true;
      task_wait.wanted := !pipe[PA2].last;
      task_wait.slot := pipe[PA2].slot;
    else
      issue.valid := true;
      issue.wanted := !pipe[PA2].last;
      issue.slot := pipe[PA2].slot;
    endif;
  endif;
  if issue.valid then
    issue.data := task_mem[issue.slot];
    task_flight[0] := issue;
  endif;

  -- Task port B: a write is issued the cycle after PA3 and forwarded from then on
  if task_write.valid then
    task_mem[task_write.slot] := task_write.data;
  endif;
  task_write := new_write;
  undefine task_write.age;

  -- A forwarded write older than three cycles equals the store's data, so it is dropped here
  for f : fwd_t do
    if task_fwd[f].valid then
      if task_fwd[f].age = 2 then
        undefine task_fwd[f];
        task_fwd[f].valid := false;
      else
        task_fwd[f].age := task_fwd[f].age + 1;
      endif;
    endif;
  endfor;
  if new_write.valid then
    for f : fwd_t do
      if f < FWD_ENTRIES - 1 then
        task_fwd[FWD_ENTRIES - 1 - f] := task_fwd[FWD_ENTRIES - 2 - f];
      endif;
    endfor;
    task_fwd[0] := new_write;
    task_fwd[0].age := 0;
  endif;

  -- Ingress entry accounting
  for h := 1 to HOLD_CYCLES do
    ingress_hold[h - 1] := ingress_hold[h];
  endfor;
  ingress_hold[HOLD_CYCLES] := take & last ? 1 : 0;
  if since_first < SPACING then
    since_first := since_first + 1;
  endif;

  -- cycles in which a waiting segment would be refused
  if in_segment | (since_first >= SPACING & ingress_busy() < WB_ENTRIES) then
    waiting := 0;
  elsif waiting <= MAX_WAIT then
    waiting := waiting + 1;
  endif;
end;

-- =============================================================
-- Rules
-- =============================================================

rule "no beat"
  !in_segment | inner_gap < MAX_INNER_GAP
==>
begin
  cycle(false, 0, false, false, EV_NONE, 0);
  if in_segment then
    inner_gap := inner_gap + 1;
  endif;
end;

ruleset s : stream_t; beats : 1..MAX_BEATS; ev : event_t; sl : slot_t do
  rule "first beat"
    !in_segment & since_first >= SPACING & ingress_busy() < WB_ENTRIES &
    event_allowed(s, ev, true) & (ev = EV_TAG | sl = 0)
  ==>
  begin
    cycle(true, s, true, beats = 1, ev, sl);
  end;
end;

ruleset ev : event_t; sl : slot_t do
  rule "second beat"
    in_segment & event_allowed(in_stream, ev, false) & (ev = EV_TAG | sl = 0)
  ==>
  begin
    cycle(true, in_stream, false, true, ev, sl);
    inner_gap := 0;
  end;
end;

startstate
begin
  for k : stage_t do
    clear_beat(pipe[k]);
  endfor;
  in_segment := false;
  undefine in_stream;
  inner_gap := 0;
  since_first := SPACING;
  waiting := 0;
  for h : hold_t do
    ingress_hold[h] := 0;
  endfor;

  tag_mem.owner := 0;
  for i : index_t do
    tag_mem.dir[i] := false;
  endfor;
  undefine tag_pending;
  tag_pending.valid := false;
  undefine tag_written;
  tag_written.valid := false;

  for i : index_t do
    state_mem[i] := OLD;
    undefine newest[i];
    newest_valid[i] := false;
    ref_phase[i].open := false;
    undefine ref_phase[i].slot;
    ref_phase[i].beats := 0;
  endfor;
  for x : entry_t do
    undefine buffer[x];
    buffer[x].busy := false;
  endfor;
  undefine cx2_entry;

  for t : slot_t do
    task_mem[t] := 0;
  endfor;
  for f : fwd_t do
    undefine task_fwd[f];
    task_fwd[f].valid := false;
  endfor;
  for j : 0..1 do
    clear_task_read(task_flight[j]);
  endfor;
  clear_task_read(task_wait);
  clear_task_read(task_data);
  undefine task_write;
  task_write.valid := false;

  ref_tag := tag_mem;
end;

-- =============================================================
-- Properties
-- =============================================================

invariant "admission is refused for a bounded time only"
  waiting <= MAX_WAIT;
