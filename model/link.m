-- ===========================================================================
-- link.m : HA link go-back-N and restart protocol model
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

const
  SEQ_MOD     : 4;   -- sequence numbers modulo 4
  WINDOW      : 2;   -- outstanding messages
  COUNT_MAX   : 1;   -- records per message
  SLOTS       : 2;   -- window record slots, WINDOW * COUNT_MAX
  APPLY_SLOTS : 1;   -- apply queue records
  CHANNEL     : 2;   -- messages in flight per direction
  RECORDS     : 2;   -- records produced by side 0; side 1 produces 1
  RESTARTS    : 2;   -- core resets over the whole run
  FAULTS      : 2;   -- lost or corrupted messages over the whole run

  -- Proposed rules, each 0 as the specification reads and 1 as proposed.
  IGNORE_STALE : 0;   -- ack or nak_seq outside the window is ignored
  SYNC_ONCE    : 0;   -- sync is an answer only while restarting
  NEW_START    : 0;   -- each restart takes a start sequence not used before
  ANSWER_KEEPS : 0;   -- an answer leaves a synchronized receiver alone
  QUIET_START  : 0;   -- a reset side is quiet until the link is empty

  -- Set to 1 to take header fields before the CRC check.
  EARLY_FIELDS : 0;

  -- Set to 0 to skip the progress check, which takes most of the run time.
  PROGRESS     : 1;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  Side     : 0..1;
  Seq      : 0..SEQ_MOD-1;
  Count    : 0..COUNT_MAX;
  RecordId   : 0..RECORDS;
  Depth    : 0..WINDOW;

  Message : record
    good    : boolean;
    restart : boolean;
    sync    : boolean;
    nak     : boolean;
    ackv    : boolean;
    count   : Count;
    seq     : Seq;
    ack     : Seq;
    nak_seq : Seq;
    echo    : Seq;
    first   : RecordId;
  end;

  Channel : record
    length : 0..CHANNEL;
    slot   : array [0..CHANNEL-1] of Message;
  end;

  Entry : record
    count : Count;
    first : RecordId;
  end;

  Node : record
    -- sender
    made        : RecordId;
    next_seq    : Seq;
    outstanding : Depth;
    window      : array [0..WINDOW-1] of Entry;
    send        : Depth;
    restarting  : boolean;
    quiet       : boolean;
    start       : Seq;
    answer      : boolean;
    echo        : Seq;

    -- receiver
    synced      : boolean;
    expected    : Seq;
    ack_due     : boolean;
    nak_due     : boolean;
    nak_sent    : boolean;
    apply       : 0..APPLY_SLOTS;

    -- ghost state for the checks
    delivered   : RecordId;   -- last peer record taken in order
    high        : RecordId;   -- highest peer record ever committed
    freed       : RecordId;   -- highest own record freed by an acknowledgement
    floor       : RecordId;   -- own records up to here may be lost by a restart
    redo        : boolean;  -- own receiver restarted, peer may replay
    redo_low    : RecordId;   -- peer records up to here must never come again
  end;

var
  node     : array [Side] of Node;
  link     : array [Side] of Channel;   -- link[s] carries messages from side s
  restarts : 0..RESTARTS;
  faults   : 0..FAULTS;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function produce(s : Side) : RecordId;
begin
  if s = 0 then return RECORDS; else return 1; endif;
end;

function distance(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function base(s : Side) : Seq;
begin
  return (node[s].next_seq - node[s].outstanding + SEQ_MOD) % SEQ_MOD;
end;

function used_slots(s : Side) : 0..SLOTS + COUNT_MAX;
var total : 0..SLOTS + COUNT_MAX;
begin
  total := 0;
  for i : 0..WINDOW-1 do
    if i < node[s].outstanding then
      total := total + node[s].window[i].count;
    endif;
  endfor;
  return total;
end;

procedure clear_message(var m : Message);
begin
  undefine m;
  m.good    := true;
  m.restart := false;
  m.sync    := false;
  m.nak     := false;
  m.ackv    := false;
  m.count   := 0;
end;

procedure push(s : Side; m : Message);
begin
  assert link[s].length < CHANNEL "channel overflow";
  link[s].slot[link[s].length] := m;
  link[s].length := link[s].length + 1;
end;

procedure drop(s : Side; i : 0..CHANNEL-1);
begin
  for j : 0..CHANNEL-2 do
    if j >= i & j + 1 < link[s].length then
      link[s].slot[j] := link[s].slot[j + 1];
    endif;
  endfor;
  link[s].length := link[s].length - 1;
  undefine link[s].slot[link[s].length];
end;

-- Header fields common to every message of side s.
procedure stamp(s : Side; var m : Message);
begin
  if node[s].synced then
    m.ackv := true;
    m.ack  := (node[s].expected + SEQ_MOD - 1) % SEQ_MOD;
  endif;
  if node[s].nak_due then
    m.nak       := true;
    m.nak_seq   := node[s].expected;
    node[s].nak_due  := false;
    node[s].nak_sent := true;
  endif;
  node[s].ack_due := false;
end;

-- Free the k oldest messages of side s.
procedure release(s : Side; k : Depth);
var last : RecordId;
begin
  for i : 0..WINDOW-1 do
    if i < k then
      last := node[s].window[i].first + node[s].window[i].count - 1;
      assert node[1 - s].high >= last
        "ownership: message freed before the peer committed it";
      if last > node[s].freed then node[s].freed := last; endif;
    endif;
  endfor;
  for i : 0..WINDOW-1 do
    if i + k < node[s].outstanding then
      node[s].window[i] := node[s].window[i + k];
    else
      undefine node[s].window[i];
    endif;
  endfor;
  node[s].outstanding := node[s].outstanding - k;
  if node[s].send > k then
    node[s].send := node[s].send - k;
  else
    node[s].send := 0;
  endif;
end;

-- Acknowledgement and NAK fields of a header taken by side s.
procedure take_fields(s : Side; m : Message);
var k : 0..SEQ_MOD;
begin
  if m.ackv then
    k := (distance(m.ack, base(s)) + 1) % SEQ_MOD;
    if k <= node[s].outstanding then
      release(s, k);
    elsif IGNORE_STALE = 0 then
      error "unexpected: acknowledgement outside the window";
    endif;
  endif;

  if m.nak then
    k := distance(m.nak_seq, base(s));
    if k <= node[s].outstanding then
      release(s, k);
      if node[s].outstanding > 0 then node[s].send := 0; endif;
    elsif IGNORE_STALE = 0 then
      error "unexpected: NAK outside the window";
    endif;
  endif;
end;

procedure ask_nak(r : Side);
begin
  if !node[r].nak_sent then node[r].nak_due := true; endif;
end;

-- Commit a good in-order data message at side r, with the data check.
procedure commit(r : Side; m : Message);
var s : Side;
var last : RecordId;
begin
  s := 1 - r;
  last := m.first + m.count - 1;
  if m.first = node[r].delivered + 1 then
    -- in order
  elsif m.first > node[r].delivered + 1 & m.first - 1 <= node[s].floor then
    -- records lost by the sender's restart
  elsif node[r].redo & m.first > node[r].redo_low & m.first <= node[r].delivered + 1 then
    -- replay of records committed before this side restarted
  else
    error "data: record lost, repeated or out of order";
  endif;
  node[r].delivered := last;
  if last > node[r].high then node[r].high := last; endif;
  node[r].redo := false;
  node[r].apply := node[r].apply + m.count;
  node[r].expected := (node[r].expected + 1) % SEQ_MOD;
  node[r].nak_sent := false;
  node[r].nak_due := false;
  node[r].ack_due := true;
end;

-- Side r takes message m from its peer.
procedure receive(r : Side; m : Message);
var d : Seq;
begin
  if !m.good then
    if EARLY_FIELDS = 1 then take_fields(r, m); endif;
    if node[r].synced then ask_nak(r); endif;
    return;
  endif;

  -- restart from the peer
  if m.restart then
    node[r].expected := m.seq;
    node[r].synced   := true;
    node[r].answer   := true;
    node[r].echo     := m.seq;
    node[r].send     := 0;
    node[r].nak_sent := false;
    node[r].nak_due  := false;
    node[r].ack_due  := true;
  endif;

  -- answer to our own restart
  if m.sync & m.echo = node[r].start & (node[r].restarting | SYNC_ONCE = 0) then
    if !node[r].synced | ANSWER_KEEPS = 0 then
      node[r].expected := m.seq;
      node[r].nak_sent := false;
      node[r].nak_due  := false;
    endif;
    node[r].restarting := false;
    node[r].synced     := true;
  endif;

  take_fields(r, m);

  if m.count = 0 then return; endif;

  -- data
  if !node[r].synced then return; endif;
  d := distance(node[r].expected, m.seq);
  if d = 0 then
    if node[r].apply + m.count <= APPLY_SLOTS then
      commit(r, m);
    else
      ask_nak(r);
    endif;
  elsif d >= 1 & d <= WINDOW then
    node[r].ack_due := true;
  elsif distance(m.seq, node[r].expected) < WINDOW then
    ask_nak(r);
  else
    error "unexpected: data sequence outside both windows";
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  restarts := 0;
  faults   := 0;
  for s : Side do
    undefine node[s];
    node[s].made        := 0;
    node[s].next_seq    := 0;
    node[s].outstanding := 0;
    node[s].send        := 0;
    node[s].restarting  := false;
    node[s].quiet       := false;
    node[s].start       := 0;
    node[s].answer      := false;
    node[s].synced      := true;
    node[s].expected    := 0;
    node[s].ack_due     := false;
    node[s].nak_due     := false;
    node[s].nak_sent    := false;
    node[s].apply       := 0;
    node[s].delivered   := 0;
    node[s].high        := 0;
    node[s].freed       := 0;
    node[s].floor       := 0;
    node[s].redo        := false;
    node[s].redo_low    := 0;
    undefine link[s];
    link[s].length := 0;
  endfor;
end;

-- ---------------------------------------------------------------------------
-- Sender rules
-- ---------------------------------------------------------------------------

ruleset s : Side; c : 1..COUNT_MAX do
  rule "packer admits a message"
    !node[s].restarting & node[s].outstanding < WINDOW &
    node[s].made + c <= produce(s)
  ==>
  begin
    assert used_slots(s) + c <= SLOTS "window record slots exceeded";
    node[s].window[node[s].outstanding].count := c;
    node[s].window[node[s].outstanding].first := node[s].made + 1;
    node[s].made := node[s].made + c;
    node[s].outstanding := node[s].outstanding + 1;
    node[s].next_seq := (node[s].next_seq + 1) % SEQ_MOD;
  end;
endruleset;

ruleset s : Side do
  rule "send data message"
    !node[s].restarting & node[s].send < node[s].outstanding &
    link[s].length < CHANNEL
  ==>
  var m : Message;
  begin
    clear_message(m);
    m.count := node[s].window[node[s].send].count;
    m.first := node[s].window[node[s].send].first;
    m.seq   := (base(s) + node[s].send) % SEQ_MOD;
    if node[s].answer then
      m.sync := true;
      m.echo := node[s].echo;
      node[s].answer := false;
      undefine node[s].echo;
    endif;
    stamp(s, m);
    node[s].send := node[s].send + 1;
    push(s, m);
  end;

  -- A restart is repeated on the acknowledgement timer, which only expires
  -- after the link has been quiet for longer than the one-way latency.
  rule "send header"
    !node[s].quiet &
    ((node[s].restarting & link[s].length = 0) |
     node[s].ack_due | node[s].nak_due |
     (node[s].answer & node[s].outstanding = 0)) &
    link[s].length < CHANNEL
  ==>
  var m : Message;
  begin
    clear_message(m);
    m.seq := node[s].next_seq;
    if node[s].restarting then
      m.restart := true;
      m.seq     := node[s].start;
    endif;
    if node[s].answer & node[s].outstanding = 0 then
      m.sync := true;
      m.echo := node[s].echo;
      node[s].answer := false;
      undefine node[s].echo;
    endif;
    stamp(s, m);
    push(s, m);
  end;

  rule "retransmit timeout"
    !node[s].restarting & node[s].outstanding > 0 & node[s].send > 0 &
    link[0].length = 0 & link[1].length = 0
  ==>
  begin
    node[s].send := 0;
  end;

  rule "acknowledgement period"
    node[s].synced & !node[s].ack_due & link[0].length = 0 &
    link[1].length = 0
  ==>
  begin
    node[s].ack_due  := true;
    node[s].nak_sent := false;
  end;

  -- The quiet time is RETX_TIMEOUT, longer than the round trip with the
  -- peer's time to answer. It ends only once every message in flight at the
  -- reset has arrived and the peer owes no answer.
  rule "quiet time ends"
    node[s].quiet & link[0].length = 0 & link[1].length = 0 &
    !node[1 - s].answer
  ==>
  begin
    node[s].quiet := false;
  end;

  rule "apply one record"
    node[s].apply > 0
  ==>
  begin
    node[s].apply := node[s].apply - 1;
  end;

  rule "core reset"
    restarts < RESTARTS
  ==>
  begin
    restarts := restarts + 1;
    node[s].floor := node[s].made;
    node[s].redo := true;
    node[s].redo_low := node[1 - s].freed;
    if NEW_START = 1 then
      node[s].start := (node[s].start + 1) % SEQ_MOD;
    else
      node[s].start := 0;
    endif;
    node[s].next_seq    := node[s].start;
    node[s].outstanding := 0;
    undefine node[s].window;
    node[s].send        := 0;
    node[s].restarting  := true;
    node[s].quiet       := QUIET_START = 1;
    node[s].answer      := false;
    undefine node[s].echo;
    node[s].synced      := false;
    undefine node[s].expected;
    node[s].ack_due     := false;
    node[s].nak_due     := false;
    node[s].nak_sent    := false;
    node[s].apply       := 0;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Channel rules
-- ---------------------------------------------------------------------------

ruleset s : Side do
  rule "deliver message"
    link[s].length > 0
  ==>
  var m : Message;
  begin
    m := link[s].slot[0];
    drop(s, 0);
    if !node[1 - s].quiet then
      receive(1 - s, m);
    endif;
  end;
endruleset;

ruleset s : Side; i : 0..CHANNEL-1 do
  rule "lose message"
    i < link[s].length & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    drop(s, i);
  end;
endruleset;

ruleset s : Side; i : 0..CHANNEL-1 do
  rule "corrupt message"
    i < link[s].length & link[s].slot[i].good & EARLY_FIELDS = 0 &
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    undefine link[s].slot[i];
    link[s].slot[i].good := false;
  end;
endruleset;

-- A corrupt header that is read before its CRC can carry any acknowledgement.
ruleset s : Side; i : 0..CHANNEL-1; a : Seq do
  rule "corrupt message, acknowledgement field garbled"
    i < link[s].length & link[s].slot[i].good & EARLY_FIELDS = 1 &
    faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    undefine link[s].slot[i];
    link[s].slot[i].good    := false;
    link[s].slot[i].restart := false;
    link[s].slot[i].sync    := false;
    link[s].slot[i].nak     := false;
    link[s].slot[i].ackv    := true;
    link[s].slot[i].ack     := a;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "window within its bounds"
  forall s : Side do
    node[s].outstanding <= WINDOW & node[s].send <= node[s].outstanding &
    used_slots(s) <= SLOTS
  endforall;

invariant "no data sent before the restart is answered"
  forall s : Side do
    node[s].restarting -> node[s].outstanding = 0
  endforall;

liveness "every record delivered and the link settled"
  PROGRESS = 0 |
  forall s : Side do
    node[s].made = produce(s) & node[s].outstanding = 0 &
    !node[s].restarting &
    (node[1 - s].high >= node[s].made | node[s].floor = node[s].made)
  endforall;
