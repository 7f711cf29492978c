-- ============================================================================
-- ssp_bank_pipeline.m  --  Bank pipeline model, one clock a step
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES         : 3;
  LINES           : 3;
  SETS            : 2;
  WAYS            : 2;
  SET_LIMIT       : 2;
  SLOTS           : 2;
  POOL            : 2;
  PAIRS           : true;
  SNOOP_LINES     : 2;
  SNP_CREDITS     : 2;
  WB_DEPTH        : 2;

  -- rule switch, changed only by a failing variant
  WB_COUNTS_READS : true;

type
  Entry      : 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;
  Line       : 0..LINES-1;
  LineOrNone : 0..LINES;
  Set        : 0..SETS-1;
  Way        : 0..WAYS-1;
  Tag        : 0..1;
  PoolIndex  : 0..POOL-1;
  PoolCount  : 0..POOL;
  WbIndex    : 0..WB_DEPTH-1;
  WbCount    : 0..WB_DEPTH;
  Credits    : 0..SNP_CREDITS;
  OrderIndex : 0..SNP_CREDITS-1;

  EntryState : enum { Free, Alloc, Busy, Drain };

  -- The victim word is reduced to its pseudo-LRU bit, which points at the
  -- next victim. Its in-flight field is rebuilt from the table on every write
  -- and the choice never reads it.
  VictimWord : record
    plru : Way;
  end;

  PendingEntry : record
    state : EntryState;
    line  : Line;
    way   : Way;
    queue : array [PoolIndex] of Tag;
    count : PoolCount;
  end;

  RequestReg : record
    valid : boolean;
    line  : Line;
  end;

  MatchReg : record
    valid       : boolean;
    line        : Line;
    hit         : boolean;
    prev_hit    : boolean;
    set_count   : 0..ENTRIES;
    prev_in_set : boolean;
  end;

  DecisionReg : record
    valid  : boolean;
    accept : boolean;
    line   : Line;
    entry  : Entry;
  end;

  VictimReadReg : record
    valid : boolean;
    entry : Entry;
    set   : Set;
    word  : VictimWord;
  end;

  WriteBack : record
    set  : Set;
    word : VictimWord;
  end;

  SnoopReg : record
    valid : boolean;
    line  : Line;
    tag   : Tag;
  end;

  SnoopOrder : record
    tag   : array [OrderIndex] of Tag;
    count : Credits;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  hold       : RequestReg;
  input      : RequestReg;
  match      : MatchReg;
  decision   : DecisionReg;
  victim_rd  : VictimReadReg;
  wb         : array [WbIndex] of WriteBack;
  wb_count   : WbCount;
  vstate     : array [Set] of VictimWord;
  entry      : array [Entry] of PendingEntry;
  snoop_in   : SnoopReg;
  snoop_out  : SnoopReg;
  credits    : Credits;
  next_tag   : Tag;

  -- ghost state for the checks
  latest     : array [Set] of VictimWord;
  order      : array [Line] of SnoopOrder;

-- ----------------------------------------------------------------------------
-- Combinational functions
-- ----------------------------------------------------------------------------

-- The last line maps to set 1 and every other line to set 0. Both sets sit in
-- one macro, so every write-back competes with every read for its port.
function set_of(l : Line) : Set;
begin
  if l = LINES - 1 then
    return 1;
  else
    return 0;
  endif;
end;

function valid_entry(e : Entry) : boolean;
begin
  return entry[e].state != Free;
end;

function busy_slots() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if entry[e].state = Alloc | entry[e].state = Busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pool_count() : 0..ENTRIES*POOL;
var n : 0..ENTRIES*POOL;
begin
  n := 0;
  for e : Entry do
    if valid_entry(e) then
      n := n + entry[e].count;
    endif;
  endfor;
  return n;
end;

function set_entries(s : Set) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : Entry do
    if valid_entry(e) & set_of(entry[e].line) = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_free_entry() : EntryOrNone;
var pick : EntryOrNone;
begin
  pick := ENTRIES;
  for e : Entry do
    if entry[e].state = Free & pick = ENTRIES then
      pick := e;
    endif;
  endfor;
  return pick;
end;

function drain_pick() : EntryOrNone;
var pick : EntryOrNone;
begin
  pick := ENTRIES;
  for e : Entry do
    if entry[e].state = Drain & entry[e].count > 0 & pick = ENTRIES then
      pick := e;
    endif;
  endfor;
  return pick;
end;

function snoop_match() : EntryOrNone;
var pick : EntryOrNone;
begin
  pick := ENTRIES;
  if snoop_in.valid then
    for e : Entry do
      if valid_entry(e) & entry[e].line = snoop_in.line then
        assert pick = ENTRIES "two pending entries match one snoop";
        pick := e;
      endif;
    endfor;
  endif;
  return pick;
end;

function out_free(ready : boolean) : boolean;
begin
  return !snoop_out.valid | ready;
end;

-- Drained snoops take the output register ahead of immediate replays
function snoop_in_leaves(ready : boolean) : boolean;
begin
  return snoop_in.valid
         & (snoop_match() != ENTRIES | (out_free(ready) & drain_pick() = ENTRIES));
end;

function retire_allowed(r : EntryOrNone) : boolean;
begin
  if r = ENTRIES then
    return true;
  else
    return entry[r].state = Busy;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
  undefine hold;
  hold.valid := false;
  undefine input;
  input.valid := false;
  undefine match;
  match.valid := false;
  undefine decision;
  decision.valid := false;
  undefine victim_rd;
  victim_rd.valid := false;
  undefine wb;
  wb_count := 0;
  for s : Set do
    vstate[s].plru := 0;
    latest[s] := vstate[s];
  endfor;
  for e : Entry do
    undefine entry[e];
    entry[e].state := Free;
    entry[e].count := 0;
  endfor;
  undefine snoop_in;
  snoop_in.valid := false;
  undefine snoop_out;
  snoop_out.valid := false;
  credits := 0;
  next_tag := 0;
  for l : Line do
    undefine order[l];
    order[l].count := 0;
  endfor;
endstartstate;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- Inputs of the cycle: the lane requests for this bank (none, one, or two with
-- the priority lane first), a bounced snoop, a retiring transaction and the
-- ready of the snoop output.
ruleset requests : 0..LINES*LINES+LINES; snoop : 0..SNOOP_LINES;
        retire : EntryOrNone; ready : boolean do
  rule "clock"
    (snoop_out.valid | !ready)
    & (PAIRS | requests <= LINES)
    & retire_allowed(retire)
    & (snoop = SNOOP_LINES | (credits < SNP_CREDITS & (!snoop_in.valid | snoop_in_leaves(ready))))
  ==>
    var n_hold      : RequestReg;
    var n_input     : RequestReg;
    var n_match     : MatchReg;
    var n_decision  : DecisionReg;
    var n_victim_rd : VictimReadReg;
    var n_entry     : array [Entry] of PendingEntry;
    var n_snoop_in  : SnoopReg;
    var n_snoop_out : SnoopReg;

    var prev_accept : boolean;
    var pending     : boolean;
    var in_set      : 0..ENTRIES+1;
    var slot        : EntryOrNone;
    var wb_words    : 0..WB_DEPTH+2;
    var accept      : boolean;
    var read_port   : boolean;
    var seen        : VictimWord;
    var held        : array [Way] of boolean;
    var victim      : Way;
    var new_word    : VictimWord;
    var hit_entry   : EntryOrNone;
    var drain       : EntryOrNone;
    var append      : EntryOrNone;
    var out_taken   : boolean;
    var s           : Set;
    var l           : Line;
    var lanes       : 0..2;
    var first       : Line;
    var second      : Line;
  begin
    n_entry := entry;
    if requests = 0 then
      lanes := 0;
    elsif requests <= LINES then
      lanes := 1;
      first := requests - 1;
    else
      lanes  := 2;
      first  := (requests - LINES - 1) / LINES;
      second := (requests - LINES - 1) % LINES;
    endif;

    -- ------------------------------------------------------------ dispatch
    undefine n_hold;
    n_hold.valid := false;
    undefine n_input;
    n_input.valid := false;
    if hold.valid then
      n_input := hold;
      if lanes >= 1 then
        n_hold.valid := true;
        n_hold.line  := first;
      endif;
    elsif lanes >= 1 then
      n_input.valid := true;
      n_input.line  := first;
      if lanes = 2 then
        n_hold.valid := true;
        n_hold.line  := second;
      endif;
    endif;

    -- ------------------------------------------------------------ match stage
    undefine n_match;
    n_match.valid := false;
    if input.valid then
      n_match.valid       := true;
      n_match.line        := input.line;
      n_match.hit         := exists e : Entry do valid_entry(e) & entry[e].line = input.line endexists;
      n_match.prev_hit    := match.valid & match.line = input.line;
      n_match.prev_in_set := match.valid & set_of(match.line) = set_of(input.line);
      n_match.set_count   := set_entries(set_of(input.line));
    endif;

    -- ------------------------------------------------------------ decision stage
    prev_accept := decision.valid & decision.accept;
    undefine n_decision;
    n_decision.valid := false;
    accept := false;
    if match.valid then
      pending := match.hit | (match.prev_hit & prev_accept);
      in_set  := match.set_count;
      if match.prev_in_set & prev_accept then
        in_set := in_set + 1;
      endif;
      slot := first_free_entry();

      -- Words that will reach the write-back buffer before this request's own
      -- word: those in it, the one in the victim read stage and the one read
      -- for the request accepted last cycle.
      wb_words := wb_count;
      if WB_COUNTS_READS then
        if victim_rd.valid then
          wb_words := wb_words + 1;
        endif;
        if prev_accept then
          wb_words := wb_words + 1;
        endif;
      endif;

      accept := !pending & in_set < SET_LIMIT & slot != ENTRIES
                & busy_slots() < SLOTS & wb_words < WB_DEPTH;

      n_decision.valid  := true;
      n_decision.accept := accept;
      n_decision.line   := match.line;
      if accept then
        assert !(exists e : Entry do valid_entry(e) & entry[e].line = match.line endexists)
               "accept of a pending line";
        n_decision.entry := slot;
        n_entry[slot].state := Alloc;
        n_entry[slot].line  := match.line;
        n_entry[slot].count := 0;
      endif;
    endif;

    -- ------------------------------------------------------------ victim read
    -- An accepted request reads its set's word, which takes the macro's only
    -- port, so the write-back buffer writes only in cycles without a read.
    read_port := prev_accept;
    undefine n_victim_rd;
    n_victim_rd.valid := false;
    if read_port then
      s := set_of(decision.line);
      n_victim_rd.valid := true;
      n_victim_rd.entry := decision.entry;
      n_victim_rd.set   := s;
      n_victim_rd.word  := vstate[s];
    endif;

    -- ------------------------------------------------------------ victim choice
    if victim_rd.valid then
      s := victim_rd.set;
      seen := victim_rd.word;
      for i : WbIndex do
        if i < wb_count & wb[i].set = s then
          seen := wb[i].word;
        endif;
      endfor;
      assert seen = latest[s] "victim word misses an earlier write-back";

      for w : Way do
        held[w] := false;
      endfor;
      for e : Entry do
        if (entry[e].state = Busy | entry[e].state = Drain) & set_of(entry[e].line) = s then
          held[entry[e].way] := true;
        endif;
      endfor;
      assert !(held[0] & held[1]) "no free way in the set";
      if held[seen.plru] then
        victim := 1 - seen.plru;
      else
        victim := seen.plru;
      endif;
      assert !held[victim] "victim is a way held by a pending entry";

      new_word.plru := 1 - victim;
      latest[s] := new_word;

      n_entry[victim_rd.entry].state := Busy;
      n_entry[victim_rd.entry].way   := victim;
    endif;

    -- ------------------------------------------------------------ write-back buffer
    if !read_port & wb_count > 0 then
      vstate[wb[0].set] := wb[0].word;
      for i : WbIndex do
        if i < wb_count - 1 then
          wb[i] := wb[i + 1];
        endif;
      endfor;
      wb_count := wb_count - 1;
      undefine wb[wb_count];
    endif;
    if victim_rd.valid then
      assert wb_count < WB_DEPTH "write-back buffer overflow";
      wb[wb_count].set  := victim_rd.set;
      wb[wb_count].word := new_word;
      wb_count := wb_count + 1;
    endif;

    -- ------------------------------------------------------------ snoop output
    out_taken := snoop_out.valid & ready;
    n_snoop_out := snoop_out;
    if out_taken then
      l := snoop_out.line;
      assert order[l].count > 0 & order[l].tag[0] = snoop_out.tag "snoop replayed out of order";
      for i : OrderIndex do
        if i < order[l].count - 1 then
          order[l].tag[i] := order[l].tag[i + 1];
        endif;
      endfor;
      order[l].count := order[l].count - 1;
      undefine order[l].tag[order[l].count];
      credits := credits - 1;
      undefine n_snoop_out;
      n_snoop_out.valid := false;
    endif;

    -- ------------------------------------------------------------ snoop drain and input
    hit_entry := snoop_match();
    drain := ENTRIES;
    if out_free(ready) then
      drain := drain_pick();
    endif;
    append := ENTRIES;
    n_snoop_in := snoop_in;
    if snoop_in.valid then
      if hit_entry != ENTRIES then
        append := hit_entry;
      elsif out_free(ready) & drain = ENTRIES then
        n_snoop_out := snoop_in;
        undefine n_snoop_in;
        n_snoop_in.valid := false;
      endif;
    endif;

    if drain != ENTRIES then
      n_snoop_out.valid := true;
      n_snoop_out.line  := entry[drain].line;
      n_snoop_out.tag   := entry[drain].queue[0];
      for i : PoolIndex do
        if i < entry[drain].count - 1 then
          n_entry[drain].queue[i] := entry[drain].queue[i + 1];
        endif;
      endfor;
      n_entry[drain].count := entry[drain].count - 1;
      undefine n_entry[drain].queue[n_entry[drain].count];
    endif;

    if append != ENTRIES then
      assert pool_count() < POOL "snoop pool overflow";
      n_entry[append].queue[n_entry[append].count] := snoop_in.tag;
      n_entry[append].count := n_entry[append].count + 1;
      undefine n_snoop_in;
      n_snoop_in.valid := false;
    endif;

    if snoop != SNOOP_LINES then
      assert !n_snoop_in.valid "snoop input register overrun";
      n_snoop_in.valid := true;
      n_snoop_in.line  := snoop;
      n_snoop_in.tag   := next_tag;
      order[snoop].tag[order[snoop].count] := next_tag;
      order[snoop].count := order[snoop].count + 1;
      next_tag := 1 - next_tag;
      credits := credits + 1;
    endif;

    -- ------------------------------------------------------------ retire and free
    -- An entry stays valid while its queue holds a snoop, and a snoop appended
    -- in the same cycle as the last pop keeps it valid.
    if retire != ENTRIES then
      n_entry[retire].state := Drain;
    endif;
    for e : Entry do
      if n_entry[e].state = Drain & n_entry[e].count = 0 then
        undefine n_entry[e];
        n_entry[e].state := Free;
        n_entry[e].count := 0;
      endif;
    endfor;

    -- ------------------------------------------------------------ registers
    hold      := n_hold;
    input     := n_input;
    match     := n_match;
    decision  := n_decision;
    victim_rd := n_victim_rd;
    entry     := n_entry;
    snoop_in  := n_snoop_in;
    snoop_out := n_snoop_out;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no two pending entries for one line"
  forall a : Entry do forall b : Entry do
    (a != b & valid_entry(a) & valid_entry(b)) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "no two pending entries hold one way"
  forall a : Entry do forall b : Entry do
    (a != b & (entry[a].state = Busy | entry[a].state = Drain)
            & (entry[b].state = Busy | entry[b].state = Drain)
            & set_of(entry[a].line) = set_of(entry[b].line)) -> entry[a].way != entry[b].way
  endforall endforall;

invariant "set limit"
  forall s : Set do set_entries(s) <= SET_LIMIT endforall;

liveness "every pending entry is freed"
  forall e : Entry do entry[e].state = Free endforall;

liveness "every bounced snoop is replayed"
  credits = 0;
