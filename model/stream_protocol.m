-- ---------------------------------------------------------------
-- stream_protocol.m   PDU, sequence and task rules of one stream pair
-- ---------------------------------------------------------------

-- =============================================================
-- Sizes and switches
-- =============================================================

const
  SN         : 4;      -- CmdSN, StatSN, DataSN and offsets wrap here
  MAX_CREDIT : 2;      -- widest command window
  MAX_DATA   : 2;      -- data PDUs in one burst
  MAX_R2T    : 1;      -- R2Ts in one write task
  IMMEDIATE  : 1;      -- immediate data of a write command

  MARKERS    : true;

  -- Scope of one run: two tasks open at once, segments lost at the tap, injected errors
  CONCURRENT : false;
  LOSSES     : true;
  FAULTS     : true;
  OTHER_CONN : true;

  -- Set false for the earlier rule: any target PDU sets learned, and only
  -- SCSI Response and Data-In with S set next_stat_sn
  STAT_LEARN : true;

  -- Set false for the earlier rule: a sequence gap keeps the learned word
  GAP_UNLEARN : true;

  -- Set false for the earlier rule: a slot keeps one DataSN and offset from
  -- offset 0 for the whole task, and an R2T takes no task action
  R2T_RESTART : true;

  -- Set false for the earlier rule: the window check reads a closed window,
  -- MaxCmdSN one behind ExpCmdSN, as the widest one
  CLOSED_WINDOW : true;

  -- NOP-Out pings answered by a NOP-In that advances StatSN
  PINGS      : true;

-- =============================================================
-- Types
-- =============================================================

const
  INI : 0;             -- stream index of the initiator direction
  TGT : 1;             -- stream index of the target direction

type
  sn_t     : 0..SN - 1;
  index_t  : 0..1;
  conn_t   : enum { CONN_P, CONN_Q };
  tag_t    : enum { TAG_A, TAG_B };   -- two task tags that share one slot
  kind_t   : enum { READ, WRITE };
  credit_t : 0..MAX_CREDIT;
  count_t  : 0..MAX_DATA;

  opcode_t : enum { SCSI_CMD, DATA_OUT, NOP_OUT, NOP_IN, DATA_IN, SCSI_RSP, R2T };
  fault_t  : enum { NO_FAULT, BAD_CMDSN, BAD_EXPSTATSN, BAD_DATASN, BAD_OFFSET };

  pdu_t : record
    opcode    : opcode_t;
    tagged    : boolean;     -- ITT is not 0xFFFFFFFF
    tag       : tag_t;
    kind      : kind_t;
    cmd_sn    : sn_t;        -- CmdSN or StatSN
    exp_sn    : sn_t;        -- ExpStatSN or ExpCmdSN
    max_sn    : sn_t;
    data_sn   : sn_t;
    offset    : sn_t;
    length    : 0..2;        -- data segment, or immediate data of a command
    final     : boolean;
    status    : boolean;     -- S bit of a Data-In
    fault     : fault_t;
  end;

  channel_t : record
    full : boolean;
    pdu  : pdu_t;
  end;

  -- task as the two ends see it; a write waits in STATUS_DUE for an R2T or its status
  phase_t : enum { IDLE, CMD_SENT, DATA, STATUS_DUE, R2T_SENT, CLOSING };

  task_t : record
    phase    : phase_t;
    kind     : kind_t;
    data_sn  : count_t;      -- across a read, within a burst of a write
    offset   : sn_t;
    r2ts     : 0..MAX_R2T;
    received : boolean;      -- the target has the command
  end;

  -- block state
  tag_entry_t : record
    owner : conn_t;
    dir   : array [index_t] of boolean;
  end;

  seq_word_t : record
    learned      : boolean;
    exp_cmd_sn   : sn_t;
    max_cmd_sn   : sn_t;
    next_stat_sn : sn_t;
    owner        : conn_t;   -- ghost: connection that wrote the word
  end;

  parser_t : record
    hunt : boolean;
    gap  : boolean;          -- the previous segment was lost
  end;

  slot_t : record
    valid   : boolean;
    key     : tag_t;
    data_sn : sn_t;
    offset  : sn_t;
  end;

-- =============================================================
-- State
-- =============================================================

var
  -- initiator
  cmd_sn      : sn_t;
  view_exp    : sn_t;
  view_max    : sn_t;
  exp_stat_sn : sn_t;
  ping        : phase_t;

  -- target
  tgt_exp     : sn_t;
  tgt_credit  : credit_t;
  stat_sn     : sn_t;

  task        : array [tag_t] of task_t;
  to_target   : channel_t;
  to_init     : channel_t;

  -- block
  entry       : tag_entry_t;
  word        : array [index_t] of seq_word_t;
  parser      : array [index_t] of parser_t;
  slot        : slot_t;

  -- ghost
  fresh       : array [index_t] of boolean;   -- word written by the current incarnation
  affected    : array [tag_t] of boolean;
  ignored     : boolean;                      -- slot opened by a command the target ignored
  faults      : 0..1;
  losses      : 0..1;

-- =============================================================
-- Utility functions
-- =============================================================

function sub(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SN - b) % SN;
end;

function add(a : sn_t; b : 0..2 * SN) : sn_t;
begin
  return (a + b) % SN;
end;

function tgt_max() : sn_t;
begin
  return add(tgt_exp, tgt_credit + SN - 1);
end;

function other(t : tag_t) : tag_t;
begin
  return t = TAG_A ? TAG_B : TAG_A;
end;

function linked() : boolean;
begin
  return entry.owner = CONN_P & entry.dir[INI] & entry.dir[TGT];
end;

procedure unlearn(i : index_t);
begin
  word[i].learned := false;
  undefine word[i].exp_cmd_sn;
  undefine word[i].max_cmd_sn;

  -- The earlier rule can read next_stat_sn before any status. Its reset value
  -- is modelled one behind the target's StatSN, as after a login with StatSN 0.
  if STAT_LEARN then
    undefine word[i].next_stat_sn;
  else
    word[i].next_stat_sn := sub(stat_sn, 1);
  endif;
end;

procedure initial_word(i : index_t; c : conn_t);
begin
  unlearn(i);
  word[i].owner := c;
  fresh[i] := true;
end;

-- TASK or DATASN, which clean traffic must never raise
procedure flag(t : tag_t; fault : fault_t);
begin
  assert affected[t] | fault != NO_FAULT "flag raised on clean traffic";
  affected[t] := true;
end;

-- =============================================================
-- Block: one segment holding one PDU
-- =============================================================

procedure lookup(i : index_t; c : conn_t);
var
  hit : boolean;
begin
  if !entry.dir[0] & !entry.dir[1] then
    hit := false;
    entry.owner := c;
  elsif entry.owner = c then
    hit := entry.dir[i];
  else
    hit := false;
    entry.owner := c;
    entry.dir[0] := false;
    entry.dir[1] := false;
    fresh[1 - i] := false;
  endif;
  entry.dir[i] := true;

  -- new, new direction and evict start the stream from its initial state
  if !hit then
    initial_word(i, c);
    parser[i].hunt := false;
    parser[i].gap := false;
  endif;
end;

procedure block_segment(i : index_t; p : pdu_t; lost : boolean; marker : boolean);
var
  window_checked : boolean;
  stat_checked   : boolean;
  seq_bad        : boolean;
  task_ok        : boolean;
begin

  -- a segment lost before the block is seen only by the next one's sequence number
  if lost then
    parser[i].gap := true;
    return;
  endif;
  lookup(i, CONN_P);

  -- sequence gap and hunt
  if parser[i].gap then
    parser[i].gap := false;
    parser[i].hunt := true;
    if GAP_UNLEARN then
      unlearn(i);
    endif;
  endif;
  if parser[i].hunt then
    if marker & MARKERS then
      parser[i].hunt := false;
    endif;
    return;
  endif;

  -- sequence word of a target PDU: StatSN advanced or carried, then the window
  switch p.opcode
  case NOP_IN, DATA_IN, SCSI_RSP, R2T:
    assert i = TGT "target PDU on the initiator stream";
    if STAT_LEARN then
      if p.opcode = SCSI_RSP | (p.opcode = DATA_IN & p.status) | (p.opcode = NOP_IN & p.tagged) then
        word[i].next_stat_sn := add(p.cmd_sn, 1);
        word[i].learned := true;
      elsif p.opcode = R2T | (p.opcode = NOP_IN & !p.tagged) then
        word[i].next_stat_sn := p.cmd_sn;
        word[i].learned := true;
      endif;
    else
      word[i].learned := true;
      if p.opcode = SCSI_RSP | (p.opcode = DATA_IN & p.status) then
        word[i].next_stat_sn := add(p.cmd_sn, 1);
      endif;
    endif;
    word[i].exp_cmd_sn := p.exp_sn;
    word[i].max_cmd_sn := p.max_sn;
  case SCSI_CMD, DATA_OUT, NOP_OUT:
    assert i = INI "initiator PDU on the target stream";
  endswitch;

  -- command checks against the partner
  if p.opcode = SCSI_CMD then
    alias w : word[TGT] do
      window_checked := linked() & w.learned;
      stat_checked := window_checked;
      seq_bad := false;
      if window_checked then
        assert w.owner = CONN_P & fresh[TGT] "command checked against a stale partner word";
        if sub(p.cmd_sn, w.exp_cmd_sn) > sub(w.max_cmd_sn, w.exp_cmd_sn) |
           (CLOSED_WINDOW & add(w.max_cmd_sn, 1) = w.exp_cmd_sn) then
          seq_bad := true;
        endif;
      endif;
      if stat_checked then
        if sub(p.exp_sn, w.next_stat_sn) >= 1 & sub(p.exp_sn, w.next_stat_sn) <= SN / 2 - 1 then
          seq_bad := true;
        endif;
      endif;
    endalias;

    -- a target segment lost and not yet seen as a gap leaves the window behind
    if seq_bad then
      assert p.fault = BAD_CMDSN | p.fault = BAD_EXPSTATSN | parser[TGT].gap "SEQ raised on a legal command";
    elsif !parser[TGT].gap then
      assert !(window_checked & p.fault = BAD_CMDSN) "CmdSN outside the window missed";
      assert !(stat_checked & p.fault = BAD_EXPSTATSN) "ExpStatSN ahead of StatSN missed";
    endif;
  endif;

  -- task actions
  if !p.tagged then
    return;
  endif;
  switch p.opcode
  case SCSI_CMD:
    -- TASK on the slot of an ignored command is expected
    if slot.valid & !ignored then
      flag(p.tag, NO_FAULT);
      affected[slot.key] := true;
    endif;
    ignored := false;
    slot.valid := true;
    slot.key := p.tag;
    slot.data_sn := 0;
    slot.offset := R2T_RESTART ? p.length : 0;

  case DATA_OUT, DATA_IN:
    task_ok := slot.valid & slot.key = p.tag;
    if !task_ok then
      flag(p.tag, NO_FAULT);
    else
      if slot.data_sn != p.data_sn | slot.offset != p.offset then
        flag(p.tag, p.fault);
      elsif !affected[p.tag] then
        assert p.fault != BAD_DATASN & p.fault != BAD_OFFSET "DATASN missed";
      endif;
      slot.data_sn := add(p.data_sn, 1);
      slot.offset := add(p.offset, p.length);
      if p.opcode = DATA_IN & p.status then
        slot.valid := false;
        undefine slot.key;
        undefine slot.data_sn;
        undefine slot.offset;
      endif;
    endif;

  case R2T:
    if !R2T_RESTART then
      return;
    endif;
    if slot.valid & slot.key = p.tag then
      slot.data_sn := 0;
      slot.offset := p.offset;
    else
      flag(p.tag, NO_FAULT);
    endif;

  case SCSI_RSP:
    if slot.valid & slot.key = p.tag then
      slot.valid := false;
      undefine slot.key;
      undefine slot.data_sn;
      undefine slot.offset;
    else
      flag(p.tag, NO_FAULT);
    endif;

  case NOP_OUT, NOP_IN:
    -- a tagged NOP takes no task action
  endswitch;
end;

-- Segment of the other connection that shares the tag entry
procedure foreign_segment(i : index_t);
begin
  lookup(i, CONN_Q);
  word[i].learned := true;
  undefine word[i].exp_cmd_sn;
  undefine word[i].max_cmd_sn;
  undefine word[i].next_stat_sn;
end;

-- =============================================================
-- Canonical sequence numbers
-- =============================================================

-- Only differences of sequence numbers matter, so both families are
-- rotated to put the target's ExpCmdSN and StatSN at 0 after every step.
procedure shift(var v : sn_t; amount : sn_t);
begin
  if !isundefined(v) then
    v := sub(v, amount);
  endif;
end;

procedure normalize();
var
  c : sn_t;
  s : sn_t;
begin
  c := tgt_exp;
  s := stat_sn;
  shift(cmd_sn, c);
  shift(view_exp, c);
  shift(view_max, c);
  shift(tgt_exp, c);
  shift(exp_stat_sn, s);
  shift(stat_sn, s);
  for i : index_t do
    shift(word[i].exp_cmd_sn, c);
    shift(word[i].max_cmd_sn, c);
    shift(word[i].next_stat_sn, s);
  endfor;
  if to_target.full then
    shift(to_target.pdu.cmd_sn, c);
    shift(to_target.pdu.exp_sn, s);
  endif;
  if to_init.full then
    shift(to_init.pdu.exp_sn, c);
    shift(to_init.pdu.max_sn, c);
    shift(to_init.pdu.cmd_sn, s);
  endif;
end;

-- =============================================================
-- PDUs
-- =============================================================

procedure blank(var p : pdu_t; op : opcode_t);
begin
  undefine p;
  p.opcode := op;
  p.tagged := false;
  p.fault := NO_FAULT;
end;

-- PDU as the block sees it
procedure tap(i : index_t; p : pdu_t; lost : boolean; marker : boolean);
var
  seen : pdu_t;
begin
  seen := p;
  switch p.fault
  case BAD_CMDSN:
    seen.cmd_sn := add(tgt_max(), 1);
  case BAD_EXPSTATSN:
    seen.exp_sn := add(stat_sn, 1);
  case BAD_DATASN:
    seen.data_sn := add(p.data_sn, 1);
  case BAD_OFFSET:
    seen.offset := add(p.offset, 1);
  else
  endswitch;
  if p.fault != NO_FAULT then
    faults := 1;
  endif;
  if lost then
    losses := 1;
  endif;
  if lost & p.tagged then
    affected[p.tag] := true;
    affected[other(p.tag)] := true;
  endif;
  block_segment(i, seen, lost, marker);
end;

-- A PDU passes the tap, then waits in its channel for the far end
procedure send(i : index_t; p : pdu_t; lost : boolean; marker : boolean);
var
  queued : pdu_t;
begin
  tap(i, p, lost, marker);
  queued := p;
  undefine queued.fault;
  undefine queued.data_sn;
  undefine queued.offset;
  undefine queued.length;
  undefine queued.final;
  undefine queued.kind;
  if i = INI then
    assert !to_target.full "initiator channel overrun";
    to_target.full := true;
    to_target.pdu := queued;
  else
    assert !to_init.full "target channel overrun";
    to_init.full := true;
    to_init.pdu := queued;
  endif;
  normalize();
end;

-- Markers matter only to a hunting stream
function may_mark(i : index_t; lost : boolean; marker : boolean) : boolean;
begin
  return (!lost | (LOSSES & losses = 0)) & (!marker | (!lost & (parser[i].hunt | parser[i].gap)));
end;

-- A PDU lost at the tap also leaves every later PDU of its stream in doubt until resync
procedure note_hunt(i : index_t);
begin
  if parser[i].hunt | parser[i].gap then
    affected[TAG_A] := true;
    affected[TAG_B] := true;
  endif;
end;

-- =============================================================
-- Initiator
-- =============================================================

-- The first burst of a write is unsolicited or waits for an R2T
ruleset t : tag_t; k : kind_t; unsolicited : boolean; f : fault_t; lost : boolean; marker : boolean do
  rule "initiator sends a command"
    task[t].phase = IDLE & (CONCURRENT | task[other(t)].phase = IDLE) & !to_target.full &
    (k = WRITE | !unsolicited) &
    sub(view_max, view_exp) < MAX_CREDIT & sub(cmd_sn, view_exp) <= sub(view_max, view_exp) &
    (f = NO_FAULT | f = BAD_CMDSN | f = BAD_EXPSTATSN) & (f = NO_FAULT | (FAULTS & faults = 0)) &
    (!lost | f = NO_FAULT) & may_mark(INI, lost, marker)
  ==>
  var
    p : pdu_t;
  begin
    blank(p, SCSI_CMD);
    p.tagged := true;
    p.tag := t;
    p.kind := k;
    p.cmd_sn := cmd_sn;
    p.exp_sn := exp_stat_sn;
    p.length := k = WRITE ? IMMEDIATE : 0;
    p.fault := f;
    if task[other(t)].phase != IDLE then
      affected[t] := true;
      affected[other(t)] := true;
    endif;
    note_hunt(INI);
    cmd_sn := add(cmd_sn, 1);
    task[t].phase := k = READ ? CMD_SENT : (unsolicited ? DATA : STATUS_DUE);
    task[t].kind := k;
    task[t].data_sn := 0;
    task[t].offset := p.length;
    task[t].r2ts := 0;
    task[t].received := false;
    send(INI, p, lost, marker);
  end;
end;

-- An initiator at fault sends a command while the window it has seen is
-- closed. The target ignores a command beyond MaxCmdSN, so this one opens no
-- task and ends at the tap. Its slot stays valid, and the next command is
-- flagged TASK without disturbing its task.
ruleset t : tag_t do
  rule "initiator sends a command in a closed window"
    FAULTS & faults = 0 & add(view_max, 1) = view_exp & tgt_credit = 0 &
    task[TAG_A].phase = IDLE & task[TAG_B].phase = IDLE & !to_target.full &
    !parser[INI].hunt & !parser[INI].gap
  ==>
  var
    p : pdu_t;
  begin
    blank(p, SCSI_CMD);
    p.tagged := true;
    p.tag := t;
    p.cmd_sn := cmd_sn;
    p.exp_sn := exp_stat_sn;
    p.length := 0;
    p.fault := BAD_CMDSN;
    tap(INI, p, false, false);
    ignored := true;
    normalize();
  end;
end;

ruleset t : tag_t; len : 1..2; fin : boolean; f : fault_t; lost : boolean; marker : boolean do
  rule "initiator sends Data-Out"
    task[t].phase = DATA & task[t].kind = WRITE & !to_target.full &
    (fin | task[t].data_sn < MAX_DATA - 1) &
    (f = NO_FAULT | f = BAD_DATASN | f = BAD_OFFSET) & (f = NO_FAULT | (FAULTS & faults = 0)) &
    (!lost | f = NO_FAULT) & may_mark(INI, lost, marker)
  ==>
  var
    p : pdu_t;
  begin
    blank(p, DATA_OUT);
    p.tagged := true;
    p.tag := t;
    p.data_sn := task[t].data_sn;
    p.offset := task[t].offset;
    p.length := len;
    p.final := fin;
    p.fault := f;
    note_hunt(INI);
    task[t].data_sn := task[t].data_sn + 1;
    task[t].offset := add(task[t].offset, len);
    if fin then
      task[t].phase := STATUS_DUE;
    endif;
    send(INI, p, lost, marker);
  end;
end;

ruleset lost : boolean; marker : boolean do
  rule "initiator pings"
    PINGS & ping = IDLE & !to_target.full & may_mark(INI, lost, marker)
  ==>
  var
    p : pdu_t;
  begin
    blank(p, NOP_OUT);
    p.cmd_sn := cmd_sn;
    p.exp_sn := exp_stat_sn;
    note_hunt(INI);
    ping := CMD_SENT;
    send(INI, p, lost, marker);
  end;
end;

rule "initiator receives"
  to_init.full
==>
begin
  alias p : to_init.pdu do
    -- every target PDU carries the window
    view_exp := p.exp_sn;
    view_max := p.max_sn;
    switch p.opcode
    case NOP_IN:
      if p.tagged then
        assert ping = CLOSING "NOP-In answers no ping";
        ping := IDLE;
        exp_stat_sn := add(p.cmd_sn, 1);
      endif;
    case DATA_IN:
      assert task[p.tag].phase = CLOSING | task[p.tag].phase = CMD_SENT |
             task[p.tag].phase = DATA | task[p.tag].phase = STATUS_DUE "Data-In for no task";
      if p.status then
        assert task[p.tag].phase = CLOSING "status for a task still open at the target";
        task[p.tag].phase := IDLE;
        exp_stat_sn := add(p.cmd_sn, 1);
      endif;
    case SCSI_RSP:
      assert task[p.tag].phase = CLOSING "SCSI Response for no task";
      task[p.tag].phase := IDLE;
      exp_stat_sn := add(p.cmd_sn, 1);
    case R2T:
      assert task[p.tag].phase = R2T_SENT "R2T for no write";
      task[p.tag].phase := DATA;
    else
      error "initiator receives an initiator PDU";
    endswitch;
    if task[TAG_A].phase = IDLE & task[TAG_B].phase = IDLE & !slot.valid &
       !parser[INI].hunt & !parser[TGT].hunt & !parser[INI].gap & !parser[TGT].gap then
      affected[TAG_A] := false;
      affected[TAG_B] := false;
    endif;
  endalias;
  undefine to_init.pdu;
  to_init.full := false;
  normalize();
end;

-- =============================================================
-- Target
-- =============================================================

rule "target receives"
  to_target.full
==>
begin
  alias p : to_target.pdu do
    switch p.opcode
    case SCSI_CMD:
      assert p.cmd_sn = tgt_exp "command outside the target's order";
      assert tgt_credit > 0 "command beyond MaxCmdSN";
      tgt_exp := add(tgt_exp, 1);
      tgt_credit := tgt_credit - 1;
      task[p.tag].received := true;
    case DATA_OUT:
      assert task[p.tag].kind = WRITE "Data-Out for a read";
      assert task[p.tag].phase = DATA | task[p.tag].phase = STATUS_DUE "Data-Out for no task";
    case NOP_OUT:
      assert ping = CMD_SENT "NOP-Out without a ping";
      ping := STATUS_DUE;
    else
      error "target receives a target PDU";
    endswitch;
  endalias;
  undefine to_target.pdu;
  to_target.full := false;
  normalize();
end;

procedure target_pdu(var p : pdu_t; op : opcode_t; grow : boolean);
begin
  blank(p, op);
  if grow & tgt_credit < MAX_CREDIT then
    tgt_credit := tgt_credit + 1;
  endif;
  p.exp_sn := tgt_exp;
  p.max_sn := tgt_max();
  p.cmd_sn := stat_sn;
end;

ruleset lost : boolean; marker : boolean do
  rule "target updates the window"
    !to_init.full & tgt_credit < MAX_CREDIT & may_mark(TGT, lost, marker)
  ==>
  var
    p : pdu_t;
  begin
    target_pdu(p, NOP_IN, true);
    note_hunt(TGT);
    send(TGT, p, lost, marker);
  end;
end;

ruleset grow : boolean; lost : boolean; marker : boolean do
  rule "target answers a ping"
    !to_init.full & ping = STATUS_DUE & may_mark(TGT, lost, marker)
  ==>
  var
    p : pdu_t;
  begin
    target_pdu(p, NOP_IN, grow);
    p.tagged := true;
    p.tag := TAG_A;
    stat_sn := add(stat_sn, 1);
    note_hunt(TGT);
    ping := CLOSING;
    send(TGT, p, lost, marker);
  end;
end;

ruleset t : tag_t; len : 1..2; fin : boolean; st : boolean; grow : boolean;
        f : fault_t; lost : boolean; marker : boolean do
  rule "target sends Data-In"
    (task[t].phase = CMD_SENT | task[t].phase = DATA) & task[t].kind = READ & task[t].received &
    !to_init.full & (fin | task[t].data_sn < MAX_DATA - 1) & (!st | fin) &
    (f = NO_FAULT | f = BAD_DATASN | f = BAD_OFFSET) & (f = NO_FAULT | (FAULTS & faults = 0)) &
    (!lost | f = NO_FAULT) & may_mark(TGT, lost, marker)
  ==>
  var
    p : pdu_t;
  begin
    target_pdu(p, DATA_IN, grow);
    p.tagged := true;
    p.tag := t;
    p.data_sn := task[t].data_sn;
    p.offset := task[t].offset;
    p.length := len;
    p.final := fin;
    p.status := st;
    p.fault := f;
    if st then
      stat_sn := add(stat_sn, 1);
    endif;
    note_hunt(TGT);
    task[t].data_sn := task[t].data_sn + 1;
    task[t].offset := add(task[t].offset, len);
    task[t].phase := st ? CLOSING : (fin ? STATUS_DUE : DATA);
    send(TGT, p, lost, marker);
  end;
end;

-- An R2T follows the whole of the previous burst and starts the next one at
-- DataSN 0 and the offset reached. StatSN is carried, not advanced.
ruleset t : tag_t; lost : boolean; marker : boolean do
  rule "target sends R2T"
    task[t].phase = STATUS_DUE & task[t].kind = WRITE & task[t].received & task[t].r2ts < MAX_R2T &
    !to_init.full & may_mark(TGT, lost, marker) &
    !(to_target.full & to_target.pdu.opcode = DATA_OUT & to_target.pdu.tag = t)
  ==>
  var
    p : pdu_t;
  begin
    target_pdu(p, R2T, false);
    p.tagged := true;
    p.tag := t;
    p.offset := task[t].offset;
    note_hunt(TGT);
    task[t].r2ts := task[t].r2ts + 1;
    task[t].data_sn := 0;
    task[t].phase := R2T_SENT;
    send(TGT, p, lost, marker);
  end;
end;

ruleset t : tag_t; grow : boolean; lost : boolean; marker : boolean do
  rule "target sends SCSI Response"
    task[t].phase = STATUS_DUE & task[t].received & !to_init.full & may_mark(TGT, lost, marker) &
    !(to_target.full & to_target.pdu.opcode = DATA_OUT & to_target.pdu.tag = t)
  ==>
  var
    p : pdu_t;
  begin
    target_pdu(p, SCSI_RSP, grow);
    p.tagged := true;
    p.tag := t;
    stat_sn := add(stat_sn, 1);
    note_hunt(TGT);
    task[t].phase := CLOSING;
    send(TGT, p, lost, marker);
  end;
end;

-- =============================================================
-- Other connection
-- =============================================================

ruleset i : index_t do
  rule "other connection takes the tag entry"
    OTHER_CONN & !(entry.owner = CONN_Q & entry.dir[i])
  ==>
  begin
    foreign_segment(i);
  end;
end;

startstate
begin
  cmd_sn := 0;
  view_exp := 0;
  view_max := 0;
  exp_stat_sn := 0;
  ping := IDLE;
  tgt_exp := 0;
  tgt_credit := 1;
  stat_sn := 0;
  for t : tag_t do
    undefine task[t];
    task[t].phase := IDLE;
    affected[t] := false;
  endfor;
  undefine to_target;
  to_target.full := false;
  undefine to_init;
  to_init.full := false;

  entry.owner := CONN_P;
  entry.dir[0] := false;
  entry.dir[1] := false;
  for i : index_t do
    initial_word(i, CONN_P);
    parser[i].hunt := false;
    parser[i].gap := false;
  endfor;
  undefine slot;
  slot.valid := false;
  ignored := false;
  faults := 0;
  losses := 0;
end;

-- =============================================================
-- Properties
-- =============================================================

invariant "every task opened is closed or flagged"
  forall t : tag_t do
    (task[t].phase = IDLE & !to_init.full & !to_target.full & !affected[t] & !ignored)
      -> !(slot.valid & slot.key = t)
  end;

invariant "slot follows the task's DataSN and offset"
  forall t : tag_t do
    (slot.valid & slot.key = t & !affected[t] & task[t].phase != IDLE)
      -> (slot.data_sn = task[t].data_sn % SN & slot.offset = task[t].offset)
  end;

invariant "linked streams belong to one connection and incarnation"
  linked() -> (word[INI].owner = CONN_P & word[TGT].owner = CONN_P & fresh[INI] & fresh[TGT]);
