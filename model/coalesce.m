-- ===========================================================================
-- coalesce.m : coalesce pipeline, table, drain and staging model
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

const
  WAYS     : 2;   -- ways of the one modelled set
  SESSIONS : 3;   -- sessions, all in that set
  EVENTS   : 5;   -- events over the whole run
  STAGE    : 1;   -- staging FIFO records

  -- Set to 1 to forward every tag word that the previous event wrote.
  FORWARD_ALL : 0;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  Way     : 0..WAYS-1;
  Session : 0..SESSIONS-1;
  Value   : 0..EVENTS;
  Op      : enum { CREATE, UPDATE, DELETE };

  Entry : record
    valid   : boolean;
    session : Session;
    dirty   : boolean;
    pc      : boolean;
    pd      : boolean;
    reissue : boolean;
    value   : Value;
  end;

  Data : array [Way] of Entry;

  Event : record
    session : Session;
    op      : Op;
    value   : Value;
  end;

  Slot : record
    busy  : boolean;
    event : Event;
    data  : Data;
  end;

  Sent : record
    session : Session;
    op      : Op;
    value   : Value;
  end;

  Peer : record
    present : boolean;
    value   : Value;
    last    : Value;
  end;

var
  table   : Data;
  age     : array [Way] of 0..3;
  read    : Slot;                 -- read and collar register, cycles 2n and 2n+1
  merge   : Slot;                 -- compare, merge and write, cycles 2n+2 and 2n+3
  written : array [Way] of boolean;   -- ways written by the last merge
  wrote   : Data;
  own     : array [Way] of boolean;   -- the way that event took
  staging : array [0..STAGE-1] of Sent;
  queued  : 0..STAGE;
  events  : Value;
  live    : array [Session] of boolean;
  truth   : array [Session] of Value;
  peer    : array [Session] of Peer;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure hand_off(e : Entry);
var s : Sent;
begin
  assert queued < STAGE "staging FIFO overflow";
  s.session := e.session;
  s.value   := e.value;
  if e.pc then s.op := CREATE;
  elsif e.pd then s.op := DELETE;
  else s.op := UPDATE;
  endif;
  staging[queued] := s;
  queued := queued + 1;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
  e.dirty := false;
end;

function aged(w : Way) : boolean;
begin
  return table[w].dirty & age[w] >= 2;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for w : Way do
    clear_entry(table[w]);
    age[w] := 0;
    written[w] := false;
    own[w] := false;
  endfor;
  undefine wrote;
  undefine read;
  read.busy := false;
  undefine merge;
  merge.busy := false;
  undefine staging;
  queued := 0;
  events := 0;
  for s : Session do
    live[s] := false;
    truth[s] := 0;
    peer[s].present := false;
    peer[s].value := 0;
    peer[s].last := 0;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- One event slot (two core cycles)
-- ---------------------------------------------------------------------------

-- issue: 0 no event, 1 new event of session s and operation o.
-- victim: way taken on a miss when more than one way qualifies.
ruleset issue : 0..1; s : Session; o : Op; victim : Way do
  rule "event slot"
    (issue = 0 | (events < EVENTS &
                  ((o = CREATE & !live[s]) | (o != CREATE & live[s])))) &
    (issue = 1 | (s = 0 & o = CREATE)) &
    (merge.busy | victim = 0)
  ==>
  var snapshot : Data;
  var d : Data;
  var e : Event;
  var hit : 0..WAYS;
  var way : Way;
  var before : Entry;
  var evicted : boolean;
  var handed : boolean;
  var stall : boolean;
  var invalid_way : 0..WAYS;
  var any_clean : boolean;
  begin
    snapshot := table;
    stall := false;

    -- read slot moves into merge, with forwarding of the last write
    if read.busy & !merge.busy then
      merge := read;
      for w : Way do
        if written[w] & (own[w] | FORWARD_ALL = 1) then
          merge.data[w] := wrote[w];
        endif;
      endfor;
      read.busy := false;
      undefine read.event;
      undefine read.data;
    endif;
    for w : Way do written[w] := false; own[w] := false; endfor;
    undefine wrote;

    -- merge and write of the older event
    if merge.busy then
      d := merge.data;
      e := merge.event;

      hit := WAYS;
      for w : Way do
        if d[w].valid & d[w].session = e.session then hit := w; endif;
      endfor;

      -- victim on a miss: invalid, else clean, else dirty (evicted)
      evicted := false;
      if hit = WAYS then
        invalid_way := WAYS;
        any_clean := false;
        for w : Way do
          if !d[w].valid & invalid_way = WAYS then invalid_way := w; endif;
          if d[w].valid & !d[w].dirty then any_clean := true; endif;
        endfor;
        if invalid_way < WAYS then
          way := invalid_way;
        elsif any_clean then
          if d[victim].dirty then stall := true; endif;
          way := victim;
        else
          way := victim;
          evicted := true;
          if queued = STAGE then stall := true; endif;
        endif;
      else
        way := hit;
      endif;

      -- a bad victim choice is simply not explored
      if stall & !evicted then return; endif;

      if !stall then
        before := d[way];
        if evicted then
          hand_off(d[way]);
          clear_entry(d[way]);
        endif;
        if hit = WAYS then clear_entry(d[way]); endif;

        -- merge rules
        if !d[way].valid then
          d[way].valid   := true;
          d[way].session := e.session;
          d[way].reissue := false;
          d[way].pc      := (e.op = CREATE);
          d[way].pd      := (e.op = DELETE);
        elsif e.op = CREATE then
          if !(d[way].dirty & d[way].pc) then d[way].reissue := true; endif;
          d[way].pc := true;
          d[way].pd := false;
        elsif e.op = UPDATE then
          if d[way].dirty & d[way].pd then d[way].pd := false; endif;
          if !d[way].dirty then d[way].pc := false; d[way].pd := false; endif;
        else
          if d[way].dirty & d[way].pc & !d[way].reissue then
            clear_entry(d[way]);
          else
            d[way].pc := false;
            d[way].pd := true;
          endif;
        endif;
        if d[way].valid then
          d[way].dirty := true;
          d[way].value := e.value;
        endif;

        -- write, with at most one hand-off
        written[way] := true;
        own[way] := true;
        handed := evicted;
        if d[way].valid & !(before.valid & before.dirty) & !evicted then
          age[way] := 0;
        endif;
        if evicted then age[way] := 0; endif;
        if !handed & d[way].valid & before.valid & before.dirty & age[way] >= 2 &
           queued < STAGE then
          hand_off(d[way]);
          d[way].dirty := false;
          handed := true;
        endif;
        for w : Way do
          if !handed & w != way & d[w].valid & d[w].dirty & age[w] >= 2 &
             queued < STAGE then
            hand_off(d[w]);
            d[w].dirty := false;
            table[w] := d[w];
            written[w] := true;
            handed := true;
          endif;
        endfor;
        table[way] := d[way];

        -- hot set: an aged dirty way that the event passes over
        for w : Way do
          if w != way & aged(w) & !handed & queued < STAGE then
            error "starvation: aged dirty way passed over";
          endif;
        endfor;

        for w : Way do
          if written[w] then wrote[w] := d[w]; endif;
        endfor;
        merge.busy := false;
        undefine merge.event;
        undefine merge.data;
      endif;
    endif;

    if stall & issue = 1 then return; endif;

    -- new event reads the set
    if issue = 1 then
      if read.busy then return; endif;
      events := events + 1;
      read.busy := true;
      read.event.session := s;
      read.event.op := o;
      read.event.value := events;
      read.data := snapshot;
      live[s] := (o != DELETE);
      truth[s] := events;
    endif;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Drain, age, packer and peer
-- ---------------------------------------------------------------------------

ruleset w : Way do
  rule "drain one aged entry"
    !read.busy & !merge.busy & aged(w) & queued < STAGE
  ==>
  begin
    hand_off(table[w]);
    if table[w].pd then
      clear_entry(table[w]);
    else
      table[w].dirty := false;
    endif;
  end;
endruleset;

rule "age period"
  exists w : Way do table[w].dirty & age[w] < 3 endexists
==>
begin
  for w : Way do
    if table[w].dirty & age[w] < 3 then age[w] := age[w] + 1; endif;
  endfor;
end;

rule "packer takes a record"
  queued > 0
==>
var r : Sent;
begin
  r := staging[0];
  for i : 0..STAGE-1 do
    if i + 1 < STAGE then staging[i] := staging[i + 1]; endif;
  endfor;
  queued := queued - 1;
  undefine staging[queued];

  assert r.value > peer[r.session].last "order: record of a session sent twice or out of order";
  peer[r.session].last := r.value;
  if r.op = CREATE then
    peer[r.session].present := true;
    peer[r.session].value := r.value;
  elsif r.op = UPDATE then
    assert peer[r.session].present "unexpected: update for a session the peer does not hold";
    peer[r.session].value := r.value;
  else
    peer[r.session].present := false;
    peer[r.session].value := 0;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "data: an idle engine and its peer agree"
  (!read.busy & !merge.busy & queued = 0 &
   forall w : Way do !table[w].dirty endforall)
  ->
  forall s : Session do
    peer[s].present = live[s] & (live[s] -> peer[s].value = truth[s])
  endforall;

invariant "one valid entry per session"
  forall v : Way do forall w : Way do
    (v != w & table[v].valid & table[w].valid) -> table[v].session != table[w].session
  endforall endforall;

liveness "every event reaches the peer"
  events = EVENTS & !read.busy & !merge.busy & queued = 0 &
  forall w : Way do !table[w].dirty endforall;
