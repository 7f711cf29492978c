-- ============================================================================
-- ssp_messages.m  --  Home slice message protocol model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  CORES          : 2;
  LINES          : 1;
  TIDS           : 1;
  ENTRIES        : 1;
  POOL           : 2;
  REQ_CREDITS    : 1;
  SNP_CREDITS    : 1;
  -- request credits owed by both cores plus one Done
  ACK_QUEUE      : 3;
  SNP_CHANNEL    : 2;
  SNOOPS         : true;

  -- rule switches, changed only by the failing variants
  USE_CREDITS    : true;
  FREE_AT_DATA   : false;
  CREDIT_AT_DATA : false;

type
  Core      : scalarset(CORES);
  Line      : scalarset(LINES);
  Tid       : scalarset(TIDS);
  Entry     : 0..ENTRIES-1;
  Flit      : 0..1;
  Value     : 0..1;
  PoolIndex : 0..POOL-1;
  PoolCount : 0..POOL;
  ChanIndex : 0..SNP_CHANNEL-1;
  ChanCount : 0..SNP_CHANNEL;
  OrderIndex: 0..CORES*SNP_CHANNEL-1;
  OrderCount: 0..CORES*SNP_CHANNEL;

  Opcode    : enum { Read, Write };
  AckKind   : enum { Accept, Retry, Done };
  AckPlace  : enum { NoAck, Queued, OnRing };
  TxnState  : enum { Idle, Requested, ReadWait, WriteSend, DoneWait };

  -- core side, one record per tid
  Transaction : record
    state    : TxnState;
    opcode   : Opcode;
    line     : Line;
    value    : Value;
    expected : Value;
    accepted : boolean;
    got      : array [Flit] of boolean;
  end;

  Request : record
    valid  : boolean;
    opcode : Opcode;
    line   : Line;
    value  : Value;
  end;

  Ack : record
    place : AckPlace;
    kind  : AckKind;
  end;

  DataFlit : record
    valid : boolean;
    value : Value;
  end;

  -- home side
  PendingEntry : record
    valid   : boolean;
    retired : boolean;
    line    : Line;
    src     : Core;
    tid     : Tid;
    opcode  : Opcode;
    value   : Value;
    got     : array [Flit] of boolean;
    queue   : array [PoolIndex] of Core;
    count   : PoolCount;
  end;

  SnoopChannel : record
    line  : array [ChanIndex] of Line;
    count : ChanCount;
  end;

  SnoopOrder : record
    target : array [OrderIndex] of Core;
    count  : OrderCount;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  txn        : array [Core] of array [Tid] of Transaction;
  req        : array [Core] of array [Tid] of Request;
  ack        : array [Core] of array [Tid] of Ack;
  read_data  : array [Core] of array [Tid] of array [Flit] of DataFlit;
  write_data : array [Core] of array [Tid] of array [Flit] of DataFlit;
  snoop      : array [Core] of array [Line] of boolean;
  bounced    : array [Core] of SnoopChannel;
  replayed   : array [Core] of SnoopChannel;
  snp_credit : array [Core] of 0..POOL+2*SNP_CHANNEL;

  entry      : array [Entry] of PendingEntry;
  write_table: array [Core] of array [Tid] of boolean;
  done_owed  : array [Core] of array [Tid] of boolean;
  memory     : array [Line] of Value;

  -- ghost state for the checks
  committed  : array [Line] of Value;
  order      : array [Line] of SnoopOrder;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function outstanding(c : Core; l : Line) : boolean;
begin
  return exists t : Tid do txn[c][t].state != Idle & txn[c][t].line = l endexists;
end;

function requests_owed(c : Core) : 0..TIDS;
var n : 0..TIDS;
begin
  n := 0;
  for t : Tid do
    if txn[c][t].state = Requested
       | (txn[c][t].state = ReadWait & !txn[c][t].accepted & !CREDIT_AT_DATA) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function ack_queue_count() : 0..CORES*TIDS;
var n : 0..CORES*TIDS;
begin
  n := 0;
  for c : Core do
    for t : Tid do
      if ack[c][t].place = Queued then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function pool_count() : 0..ENTRIES*POOL;
var n : 0..ENTRIES*POOL;
begin
  n := 0;
  for e : Entry do
    if entry[e].valid then
      n := n + entry[e].count;
    endif;
  endfor;
  return n;
end;

procedure clear_transaction(c : Core; t : Tid);
begin
  undefine txn[c][t];
  txn[c][t].state := Idle;
end;

procedure free_entry(e : Entry);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

-- Acknowledges leave through a free ring slot or wait in the ring stop's queue
procedure send_ack(c : Core; t : Tid; k : AckKind; queued : boolean);
begin
  assert ack[c][t].place = NoAck "two acknowledges in flight for one tid";
  if queued then
    assert ack_queue_count() < ACK_QUEUE "acknowledge queue overflow";
    ack[c][t].place := Queued;
  else
    ack[c][t].place := OnRing;
  endif;
  ack[c][t].kind := k;
end;

procedure bounce(c : Core; l : Line);
begin
  if USE_CREDITS then
    assert snp_credit[c] < SNP_CREDITS "bounce without a snoop credit";
  endif;
  assert bounced[c].count < SNP_CHANNEL "snoop eject buffer overflow";
  bounced[c].line[bounced[c].count] := l;
  bounced[c].count := bounced[c].count + 1;
  snp_credit[c] := snp_credit[c] + 1;
end;

procedure replay(c : Core; l : Line);
begin
  assert order[l].count > 0 & order[l].target[0] = c "snoop replayed out of order";
  for i : OrderIndex do
    if i < order[l].count - 1 then
      order[l].target[i] := order[l].target[i + 1];
    endif;
  endfor;
  order[l].count := order[l].count - 1;
  undefine order[l].target[order[l].count];

  assert replayed[c].count < SNP_CHANNEL "replay channel overflow";
  replayed[c].line[replayed[c].count] := l;
  replayed[c].count := replayed[c].count + 1;
end;

-- A line retires, then drains its snoop queue, then frees its entry
procedure retire(e : Entry);
begin
  entry[e].retired := true;
  if entry[e].count = 0 then
    free_entry(e);
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  for c : Core do
    for t : Tid do
      clear_transaction(c, t);
      undefine req[c][t];
      req[c][t].valid := false;
      undefine ack[c][t];
      ack[c][t].place := NoAck;
      for f : Flit do
        undefine read_data[c][t][f];
        read_data[c][t][f].valid := false;
        undefine write_data[c][t][f];
        write_data[c][t][f].valid := false;
      endfor;
      write_table[c][t] := false;
      done_owed[c][t] := false;
    endfor;
    for l : Line do
      snoop[c][l] := false;
    endfor;
    undefine bounced[c];
    bounced[c].count := 0;
    undefine replayed[c];
    replayed[c].count := 0;
    snp_credit[c] := 0;
  endfor;
  for e : Entry do
    free_entry(e);
  endfor;
  for l : Line do
    memory[l] := 0;
    committed[l] := 0;
    undefine order[l];
    order[l].count := 0;
  endfor;
endstartstate;

-- ----------------------------------------------------------------------------
-- Cores
-- ----------------------------------------------------------------------------

ruleset c : Core; t : Tid; op : Opcode; l : Line; v : Value do
  rule "core sends request"
    txn[c][t].state = Idle & !req[c][t].valid
    & (op = Write | v = 0)
    & (!USE_CREDITS | requests_owed(c) < REQ_CREDITS)
  ==>
    txn[c][t].state  := Requested;
    txn[c][t].opcode := op;
    txn[c][t].line   := l;
    txn[c][t].accepted := false;
    if op = Write then
      txn[c][t].value := v;
    endif;
    for f : Flit do
      txn[c][t].got[f] := false;
    endfor;
    req[c][t].valid  := true;
    req[c][t].opcode := op;
    req[c][t].line   := l;
    if op = Write then
      req[c][t].value := v;
    endif;
  endrule;
endruleset;

ruleset c : Core; t : Tid do
  rule "core takes acknowledge"
    ack[c][t].place = OnRing
  ==>
    switch ack[c][t].kind
    case Accept:
      assert txn[c][t].state = Requested | (txn[c][t].state = ReadWait & !txn[c][t].accepted) "unexpected Accept at core";
      txn[c][t].accepted := true;
      if txn[c][t].opcode = Write then
        txn[c][t].state := WriteSend;
      elsif txn[c][t].got[0] & txn[c][t].got[1] then
        clear_transaction(c, t);
      else
        txn[c][t].state := ReadWait;
      endif;
    case Retry:
      assert txn[c][t].state = Requested "unexpected Retry at core";
      clear_transaction(c, t);
    case Done:
      assert txn[c][t].state = DoneWait "unexpected Done at core";
      clear_transaction(c, t);
    endswitch;
    undefine ack[c][t];
    ack[c][t].place := NoAck;
  endrule;
endruleset;

ruleset c : Core; t : Tid do
  rule "core sends write flits"
    txn[c][t].state = WriteSend
  ==>
    for f : Flit do
      assert !write_data[c][t][f].valid "write flit channel busy";
      write_data[c][t][f].valid := true;
      write_data[c][t][f].value := txn[c][t].value;
    endfor;
    txn[c][t].state := DoneWait;
  endrule;
endruleset;

ruleset c : Core; t : Tid; f : Flit do
  -- Read data and the Accept travel on different rings, so data can come first
  rule "core takes read flit"
    read_data[c][t][f].valid
  ==>
    assert (txn[c][t].state = ReadWait | (txn[c][t].state = Requested & txn[c][t].opcode = Read))
           & !txn[c][t].got[f] "unexpected read flit at core";
    assert read_data[c][t][f].value = txn[c][t].expected "read returned stale data";
    txn[c][t].state  := ReadWait;
    txn[c][t].got[f] := true;
    if txn[c][t].got[0] & txn[c][t].got[1] & (txn[c][t].accepted | FREE_AT_DATA) then
      clear_transaction(c, t);
    endif;
    undefine read_data[c][t][f];
    read_data[c][t][f].valid := false;
  endrule;
endruleset;

-- Snoops between cores are outside the slice, and only those that meet an
-- outstanding transaction reach it, so the model sends no others
ruleset c : Core; l : Line do
  rule "snoop reaches core"
    SNOOPS & !snoop[c][l] & outstanding(c, l)
  ==>
    if !USE_CREDITS | snp_credit[c] < SNP_CREDITS then
      bounce(c, l);
    else
      snoop[c][l] := true;
    endif;
  endrule;

  rule "core completes snoop"
    snoop[c][l] & !outstanding(c, l)
  ==>
    snoop[c][l] := false;
  endrule;

  rule "core bounces snoop"
    snoop[c][l] & outstanding(c, l)
    & (!USE_CREDITS | snp_credit[c] < SNP_CREDITS)
  ==>
    bounce(c, l);
    snoop[c][l] := false;
  endrule;
endruleset;

-- The credit comes back with the replay, and a core still outstanding on the
-- line bounces it again at once
ruleset c : Core do
  rule "core takes replayed snoop"
    replayed[c].count > 0
  ==>
    var l : Line;
  begin
    l := replayed[c].line[0];
    for i : ChanIndex do
      if i < replayed[c].count - 1 then
        replayed[c].line[i] := replayed[c].line[i + 1];
      endif;
    endfor;
    replayed[c].count := replayed[c].count - 1;
    undefine replayed[c].line[replayed[c].count];
    snp_credit[c] := snp_credit[c] - 1;
    if outstanding(c, l) then
      bounce(c, l);
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Home: requests
-- ----------------------------------------------------------------------------

ruleset c : Core; t : Tid; queued : boolean do
  rule "home decides request"
    req[c][t].valid
  ==>
    var l    : Line;
    var free : boolean;
    var slot : Entry;
  begin
    l := req[c][t].line;
    free := false;
    for e : Entry do
      if !entry[e].valid & !free then
        free := true;
        slot := e;
      endif;
    endfor;

    if (exists e : Entry do entry[e].valid & entry[e].line = l endexists) | !free then
      send_ack(c, t, Retry, queued);
    else
      assert !(exists e : Entry do entry[e].valid & entry[e].line = l endexists) "accept of a pending line";
      entry[slot].valid   := true;
      entry[slot].retired := false;
      entry[slot].line    := l;
      entry[slot].src     := c;
      entry[slot].tid     := t;
      entry[slot].opcode  := req[c][t].opcode;
      entry[slot].count   := 0;
      for f : Flit do
        entry[slot].got[f] := false;
      endfor;
      if req[c][t].opcode = Read then
        -- the array performs requests in order, so the read sees every retired write
        entry[slot].value   := memory[l];
        txn[c][t].expected := committed[l];
      else
        write_table[c][t] := true;
      endif;
      send_ack(c, t, Accept, queued);
    endif;
    undefine req[c][t];
    req[c][t].valid := false;
  endrule;
endruleset;

ruleset c : Core; t : Tid do
  rule "acknowledge queue injects"
    ack[c][t].place = Queued
  ==>
    ack[c][t].place := OnRing;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Home: data and retire
-- ----------------------------------------------------------------------------

ruleset e : Entry do
  rule "home sends read data"
    entry[e].valid & !entry[e].retired & entry[e].opcode = Read
  ==>
    for f : Flit do
      assert !read_data[entry[e].src][entry[e].tid][f].valid "read flit channel busy";
      read_data[entry[e].src][entry[e].tid][f].valid := true;
      read_data[entry[e].src][entry[e].tid][f].value := entry[e].value;
    endfor;
    retire(e);
  endrule;

  rule "home replays queued snoop"
    entry[e].valid & entry[e].retired & entry[e].count > 0
  ==>
    replay(entry[e].queue[0], entry[e].line);
    for i : PoolIndex do
      if i < entry[e].count - 1 then
        entry[e].queue[i] := entry[e].queue[i + 1];
      endif;
    endfor;
    entry[e].count := entry[e].count - 1;
    undefine entry[e].queue[entry[e].count];
    if entry[e].count = 0 then
      free_entry(e);
    endif;
  endrule;
endruleset;

ruleset c : Core; t : Tid; f : Flit do
  rule "home takes write flit"
    write_data[c][t][f].valid
  ==>
    var found : boolean;
  begin
    assert write_table[c][t] "write flit without a transaction table entry";
    found := false;
    for e : Entry do
      if entry[e].valid & !entry[e].retired & entry[e].opcode = Write
         & entry[e].src = c & entry[e].tid = t then
        assert !entry[e].got[f] "write flit received twice";
        entry[e].got[f] := true;
        entry[e].value  := write_data[c][t][f].value;
        found := true;
        if entry[e].got[0] & entry[e].got[1] then
          write_table[c][t] := false;
          memory[entry[e].line]    := entry[e].value;
          committed[entry[e].line] := entry[e].value;
          done_owed[c][t] := true;
          retire(e);
        endif;
      endif;
    endfor;
    assert found "write flit for no pending entry";
    undefine write_data[c][t][f];
    write_data[c][t][f].valid := false;
  endrule;
endruleset;

-- Done takes an acknowledge lane only while the ring stop's queue is empty
ruleset c : Core; t : Tid; queued : boolean do
  rule "home sends Done"
    done_owed[c][t] & ack_queue_count() = 0
  ==>
    send_ack(c, t, Done, queued);
    done_owed[c][t] := false;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Home: bounced snoops
-- ----------------------------------------------------------------------------

ruleset c : Core do
  rule "home takes bounced snoop"
    bounced[c].count > 0
  ==>
    var l       : Line;
    var pending : boolean;
  begin
    l := bounced[c].line[0];
    for i : ChanIndex do
      if i < bounced[c].count - 1 then
        bounced[c].line[i] := bounced[c].line[i + 1];
      endif;
    endfor;
    bounced[c].count := bounced[c].count - 1;
    undefine bounced[c].line[bounced[c].count];

    assert order[l].count < CORES*SNP_CHANNEL "snoop order record overflow";
    order[l].target[order[l].count] := c;
    order[l].count := order[l].count + 1;

    pending := false;
    for e : Entry do
      if entry[e].valid & entry[e].line = l then
        assert pool_count() < POOL "snoop pool overflow";
        entry[e].queue[entry[e].count] := c;
        entry[e].count := entry[e].count + 1;
        pending := true;
      endif;
    endfor;
    if !pending then
      replay(c, l);
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one transaction per line at the home"
  forall a : Entry do forall b : Entry do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "write data only after Accept"
  forall c : Core do forall t : Tid do forall f : Flit do
    write_data[c][t][f].valid -> write_table[c][t]
  endforall endforall endforall;

invariant "acknowledge queue within its size"
  ack_queue_count() <= ACK_QUEUE;

liveness "every request gets Accept or Retry"
  forall c : Core do forall t : Tid do requests_owed(c) = 0 endforall endforall;

liveness "every accepted transaction retires"
  forall e : Entry do !entry[e].valid | entry[e].retired endforall;

liveness "every bounced snoop is replayed"
  forall c : Core do snp_credit[c] = 0 endforall;

liveness "every pending entry is freed"
  forall e : Entry do !entry[e].valid endforall;
