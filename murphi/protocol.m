-- SIZES
const
  QUEUES: 2;
  SLOTS: 4;                         -- segment places per queue
  BUFFER: 8;
  MAXLEN: 2;                        -- segments in the longest packet
  HOLDBACK: 1;                      -- R = (QUEUES - 1) * (MAXLEN - 1)
  FLOWS: 1;
  ENTRIES: 1;                       -- table entries, entry ENTRIES is the overflow entry
  TAGS: BUFFER + 1;
  BYPASS_DEPTH: 2;                  -- segments
  PIPE_DEPTH: 3;                    -- segments the real lookup pipeline holds
  LOOKUP_DEPTH: 3;                  -- D as the block uses it
  LIMIT_LOW: LOOKUP_DEPTH + MAXLEN;
  LIMIT_HIGH: BUFFER - HOLDBACK - MAXLEN;
  TAG_BEFORE_ROOM: 0;               -- 1 gives a held packet its tag before it has room
  CREDIT_MARGIN: 1;                 -- 0 lets a held packet take space the credits still need
  DRAIN_CHECK: 1;                   -- 0 leaves out the liveness proof, which is slow with two flows
  FENCE: 0;                         -- 1 admits a held packet behind a bypass packet of its flow
  -- Before the last marked packet is chosen, BUFFER - reserved falls by the
  -- hairpins of D + MAXLEN (the lookup pipeline and the packet on mo) and of the
  -- bypass packets ahead of it, and R + D + L must then remain for its credits.
  -- Those packets and L share the FIFO.
  FENCE_ROOM: 2 * LOOKUP_DEPTH + MAXLEN + BYPASS_DEPTH;
  FENCE_WAIT: 1;                    -- 0 lets a fenced head leave ahead of the marked packets
  FENCE_GATE: 1;                    -- 0 leaves the other held admissions out of the fence room

type
  FlowId: scalarset(FLOWS);
  EntryId: 0..ENTRIES;
  TagValue: 0..TAGS-1;
  Length: 1..MAXLEN;
  Segment: 0..MAXLEN-1;
  QueueId: 0..QUEUES-1;
  SlotId: 0..SLOTS-1;
  Places: 0..BUFFER;
  Rank: 0..BUFFER+BYPASS_DEPTH;
  PipeIndex: 0..PIPE_DEPTH-1;

  Descriptor: record
    flow: FlowId;
    entry: EntryId;
    tag: TagValue;
    length: Length;
    held: boolean;
    arrived: 0..MAXLEN;
    ahead: Rank;                    -- tracked packets of its flow due out first
    newAhead: Rank;                 -- new-traffic packets of its flow due out first
    fenced: boolean;
  end;

  PlaceData: record
    flow: FlowId;
    tag: TagValue;
    segment: Segment;
  end;

  QueueState: record
    descriptor: array[SlotId] of Descriptor;
    packets: 0..SLOTS;
    place: array[SlotId] of PlaceData;    -- place 0 is the oldest unread one
    assigned: 0..SLOTS;
  end;

  TrackerEntry: record
    valid: boolean;
    flow: FlowId;
    tagIn: TagValue;
    tagOut: TagValue;
  end;

  BypassPacket: record
    flow: FlowId;
    length: Length;
    newAhead: Rank;
    marked: boolean;                -- a fenced held packet waits for it
  end;

var
  -- TRACKER
  tracker: array[EntryId] of TrackerEntry;

  -- QUEUES AND CREDITS
  queue: array[QueueId] of QueueState;
  reserved: Places;
  promised: Places;
  creditLimit: Places;

  -- BYPASS FIFO
  bypass: array[0..BYPASS_DEPTH-1] of BypassPacket;
  bypassPackets: 0..BYPASS_DEPTH;
  bypassSegments: 0..BYPASS_DEPTH;

  -- NEW-TRAFFIC KEY REGISTER
  ntValid: boolean;
  ntFlow: FlowId;
  ntLength: Length;
  ntTagged: boolean;
  ntEntry: EntryId;
  ntTag: TagValue;
  ntAhead: Rank;

  -- READER
  reading: boolean;
  readBypass: boolean;
  readQueue: QueueId;
  readSegment: Segment;
  readLength: Length;

  -- LOOKUP PIPELINE
  pipe: array[PipeIndex] of 0..2*MAXLEN;  -- continuation, SOP, or SOP to be hairpinned (MAXLEN + length)
  pipeCount: 0..PIPE_DEPTH;
  exitLeft: 0..MAXLEN-1;
  exitHairpin: boolean;

  -- HAIRPIN WRITE STREAM
  hpQueue: QueueId;
  hpFlow: FlowId;
  hpTag: TagValue;
  hpNext: Segment;

-- COUNTS
function freePlaces(): Places;
begin
  return BUFFER - reserved - promised;
end;

function count(e: EntryId): TagValue;
begin
  return (tracker[e].tagIn + TAGS - tracker[e].tagOut) % TAGS;
end;

function overflowBusy(): boolean;
begin
  return tracker[ENTRIES].tagIn != tracker[ENTRIES].tagOut;
end;

function hitEntry(f: FlowId): EntryId;
begin
  for e: EntryId do
    if e < ENTRIES & tracker[e].valid then
      if tracker[e].flow = f then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function hit(f: FlowId): boolean;
begin
  return exists e: EntryId do e < ENTRIES & tracker[e].valid & tracker[e].flow = f endexists;
end;

function tracked(f: FlowId): boolean;
begin
  return hit(f) | overflowBusy();
end;

function leaving(q: QueueId; i: SlotId): boolean;
begin
  return reading & !readBypass & readQueue = q & i = 0;
end;

function headRead(q: QueueId): 0..MAXLEN;
begin
  if reading & !readBypass & readQueue = q then
    return readSegment;
  end;
  return 0;
end;

function creditDue(): boolean;
begin
  return promised < creditLimit & freePlaces() > HOLDBACK
       & !(ntValid & tracked(ntFlow) & promised >= LOOKUP_DEPTH + MAXLEN);
end;

-- CREDIT COVER
-- Credits are returned one at a time and a read of the packet in progress
-- frees a place, so the lookup stage may lack a credit for a moment. This counts
-- what the block can still return while the lookup stage stands still.
function creditsToCome(): Places;
var tail: 0..MAXLEN;
    spare: 0..BUFFER;
begin
  if ntValid & tracked(ntFlow) & promised >= LOOKUP_DEPTH + MAXLEN then
    return 0;
  end;
  tail := 0;
  if reading & !readBypass then
    tail := readLength - readSegment;
    if tail > PIPE_DEPTH - pipeCount then
      tail := PIPE_DEPTH - pipeCount;
    end;
  end;
  spare := freePlaces() - HOLDBACK + tail;
  if spare > creditLimit - promised then
    spare := creditLimit - promised;
  end;
  return spare;
end;

-- A held packet leaves room for the credits still owed up to D + MAXLEN.
-- Without it, a held packet takes the place that the next read frees and the
-- credit loop can stall.
function creditShortfall(): Places;
begin
  if CREDIT_MARGIN = 0 | promised >= LOOKUP_DEPTH + MAXLEN then
    return 0;
  end;
  return LOOKUP_DEPTH + MAXLEN - promised;
end;

function room(q: QueueId; l: Length): boolean;
begin
  return queue[q].assigned + l <= SLOTS;
end;

function anyRoom(l: Length): boolean;
begin
  return exists q: QueueId do room(q, l) endexists;
end;

function bypassHolds(f: FlowId): boolean;
begin
  return exists i: 0..BYPASS_DEPTH-1 do i < bypassPackets & bypass[i].flow = f endexists;
end;

-- FENCE
function fenceUp(): boolean;
begin
  return exists i: 0..BYPASS_DEPTH-1 do i < bypassPackets & bypass[i].marked endexists;
end;

-- A fenced head blocks its queue and frees no place, so the marked packets
-- must get their credits without any read. While a fence stands, every held
-- admission leaves room for the credits that the marked packets still need.
function fenceRoom(l: Length): boolean;
begin
  return BUFFER - reserved - l >= HOLDBACK + FENCE_ROOM;
end;

function fenceAdmits(f: FlowId; l: Length): boolean;
begin
  if bypassHolds(f) then
    return FENCE = 1 & fenceRoom(l);
  end;
  return FENCE_GATE = 0 | !fenceUp() | fenceRoom(l);
end;

function fenceBlocks(q: QueueId): boolean;
begin
  return fenceUp()
       & (promised >= LOOKUP_DEPTH + bypass[0].length | FENCE_WAIT = 1 & queue[q].descriptor[0].fenced);
end;

-- CHECKER COUNTS
function trackedAhead(f: FlowId): Rank;
var n: Rank;
begin
  n := 0;
  for q: QueueId do
    for i: SlotId do
      if i < queue[q].packets & !leaving(q, i) then
        if queue[q].descriptor[i].flow = f then
          n := n + 1;
        end;
      end;
    end;
  end;
  if ntValid & ntTagged & ntFlow = f then
    n := n + 1;
  end;
  return n;
end;

function newAhead(f: FlowId): Rank;
var n: Rank;
begin
  n := 0;
  for q: QueueId do
    for i: SlotId do
      if i < queue[q].packets & !leaving(q, i) then
        if queue[q].descriptor[i].flow = f & queue[q].descriptor[i].held then
          n := n + 1;
        end;
      end;
    end;
  end;
  for i: 0..BYPASS_DEPTH-1 do
    if i < bypassPackets & bypass[i].flow = f then
      n := n + 1;
    end;
  end;
  return n;
end;

function packetPlaces(q: QueueId): 0..SLOTS*MAXLEN;
var n: 0..SLOTS*MAXLEN;
    i: 0..SLOTS;
begin
  n := 0;
  i := 0;
  while i < queue[q].packets do
    n := n + queue[q].descriptor[i].length;
    i := i + 1;
  end;
  return n;
end;

function countsMatch(): boolean;
var n: array[EntryId] of 0..QUEUES*SLOTS+1;
    i: 0..SLOTS;
begin
  for e: EntryId do
    n[e] := 0;
  end;
  for q: QueueId do
    i := 0;
    if leaving(q, 0) then
      i := 1;
    end;
    while i < queue[q].packets do
      n[queue[q].descriptor[i].entry] := n[queue[q].descriptor[i].entry] + 1;
      i := i + 1;
    end;
  end;
  if ntValid & ntTagged then
    n[ntEntry] := n[ntEntry] + 1;
  end;
  return forall e: EntryId do n[e] = count(e) endforall;
end;

-- TRACKER UPDATES
function join(f: FlowId): EntryId;
var e: EntryId;
begin
  e := ENTRIES;
  if hit(f) then
    e := hitEntry(f);
  elsif !overflowBusy() then
    for c: EntryId do
      if c < ENTRIES & e = ENTRIES & !tracker[c].valid then
        e := c;
      end;
    end;
    if e < ENTRIES then
      tracker[e].valid := true;
      tracker[e].flow := f;
    end;
  end;
  assert count(e) < TAGS - 1 "tag space exhausted";
  tracker[e].tagIn := (tracker[e].tagIn + 1) % TAGS;
  return e;
end;

function back(t: TagValue): TagValue;
begin
  return (t + TAGS - 1) % TAGS;
end;

-- Tags are kept relative to the next tag out of their entry, so that a busy
-- flow does not walk through every tag value. The design compares tags only
-- for equality and counts modulo the tag space, so the rotation hides nothing
-- but the wrap itself.
procedure rotate(e: EntryId);
var offset: 0..SLOTS+MAXLEN;
begin
  tracker[e].tagIn := back(tracker[e].tagIn);
  tracker[e].tagOut := 0;
  for q: QueueId do
    offset := 0;
    for i: SlotId do
      if i < queue[q].packets then
        if queue[q].descriptor[i].entry = e then
          queue[q].descriptor[i].tag := back(queue[q].descriptor[i].tag);
          for s: Segment do
            if s < queue[q].descriptor[i].arrived & offset + s >= headRead(q) then
              queue[q].place[offset + s - headRead(q)].tag := back(queue[q].place[offset + s - headRead(q)].tag);
            end;
          end;
          if !isundefined(hpQueue) & !queue[q].descriptor[i].held then
            if hpQueue = q & queue[q].descriptor[i].arrived < queue[q].descriptor[i].length then
              hpTag := back(hpTag);
            end;
          end;
        end;
        offset := offset + queue[q].descriptor[i].length;
      end;
    end;
  end;
  if ntValid & ntTagged then
    if ntEntry = e then
      ntTag := back(ntTag);
    end;
  end;
end;

procedure release(e: EntryId);
begin
  assert count(e) > 0 "release of an idle entry";
  tracker[e].tagOut := (tracker[e].tagOut + 1) % TAGS;
  if tracker[e].tagOut = tracker[e].tagIn then
    tracker[e].tagIn := 0;
    tracker[e].tagOut := 0;
    if e < ENTRIES then
      tracker[e].valid := false;
      undefine tracker[e].flow;
    end;
  else
    rotate(e);
  end;
end;

-- CHECKER UPDATES
procedure leaveOrder(f: FlowId; trackedPacket: boolean; newPacket: boolean);
begin
  for q: QueueId do
    for i: SlotId do
      if i < queue[q].packets & !leaving(q, i) then
        if queue[q].descriptor[i].flow = f then
          if trackedPacket then
            assert queue[q].descriptor[i].ahead > 0 "per-flow order";
            queue[q].descriptor[i].ahead := queue[q].descriptor[i].ahead - 1;
          end;
          if newPacket & queue[q].descriptor[i].held then
            assert queue[q].descriptor[i].newAhead > 0 "per-flow order";
            queue[q].descriptor[i].newAhead := queue[q].descriptor[i].newAhead - 1;
          end;
        end;
      end;
    end;
  end;
  if ntValid & ntTagged & ntFlow = f & trackedPacket then
    assert ntAhead > 0 "per-flow order";
    ntAhead := ntAhead - 1;
  end;
  if newPacket then
    for i: 0..BYPASS_DEPTH-1 do
      if i < bypassPackets & bypass[i].flow = f then
        assert bypass[i].newAhead > 0 "per-flow order";
        bypass[i].newAhead := bypass[i].newAhead - 1;
      end;
    end;
  end;
end;

-- BUFFER PLACES
function placeOf(q: QueueId; i: SlotId; s: Segment): SlotId;
var p: 0..SLOTS+MAXLEN;
begin
  p := s;
  for j: SlotId do
    if j < i then
      p := p + queue[q].descriptor[j].length;
    end;
  end;
  assert p >= headRead(q) "write to a place already read";
  p := p - headRead(q);
  assert p < queue[q].assigned "write outside the places of the packet";
  return p;
end;

procedure writePlace(q: QueueId; i: SlotId; f: FlowId; t: TagValue; s: Segment);
var p: SlotId;
begin
  assert i < queue[q].packets "segment for a packet that has no place";
  assert queue[q].descriptor[i].arrived = s "segment out of order";
  p := placeOf(q, i, s);
  assert isundefined(queue[q].place[p].segment) "place written twice before it was read";
  queue[q].place[p].flow := f;
  queue[q].place[p].tag := t;
  queue[q].place[p].segment := s;
  queue[q].descriptor[i].arrived := s + 1;
end;

-- The write stream addresses places, not tags. A packet that the arbiter has
-- chosen is no longer counted, so a newer packet of its flow can carry the same
-- tag while the tail of the first is still arriving.
function arrivingHairpin(q: QueueId): SlotId;
var found: 0..SLOTS;
begin
  found := SLOTS;
  for i: SlotId do
    if i < queue[q].packets then
      if !queue[q].descriptor[i].held & queue[q].descriptor[i].arrived < queue[q].descriptor[i].length then
        assert found = SLOTS "two hairpins arriving in one queue";
        found := i;
      end;
    end;
  end;
  assert found < SLOTS "hairpin segment for a packet that has no place";
  return found;
end;

procedure placePacket(q: QueueId; f: FlowId; e: EntryId; t: TagValue; l: Length; h: boolean; a: Rank; n: Rank; fenced: boolean);
var i: SlotId;
begin
  assert room(q, l) "placement beyond the queue";
  assert queue[q].packets < SLOTS "descriptor ring full";
  i := queue[q].packets;
  queue[q].descriptor[i].flow := f;
  queue[q].descriptor[i].entry := e;
  queue[q].descriptor[i].tag := t;
  queue[q].descriptor[i].length := l;
  queue[q].descriptor[i].held := h;
  queue[q].descriptor[i].arrived := 0;
  queue[q].descriptor[i].ahead := a;
  queue[q].descriptor[i].fenced := fenced;
  if h then
    queue[q].descriptor[i].newAhead := n;
  else
    queue[q].descriptor[i].newAhead := 0;
  end;
  queue[q].packets := i + 1;
  queue[q].assigned := queue[q].assigned + l;
  reserved := reserved + l;
end;

-- LOOKUP PIPELINE
procedure pushPipe(v: 0..2*MAXLEN);
begin
  pipe[pipeCount] := v;
  pipeCount := pipeCount + 1;
end;

procedure popPipe();
begin
  for i: PipeIndex do
    if i + 1 < pipeCount then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipeCount := pipeCount - 1;
  undefine pipe[pipeCount];
end;

procedure finishExit();
begin
  if exitLeft = 0 then
    undefine exitHairpin;
    if !isundefined(hpFlow) then
      undefine hpQueue;
      undefine hpFlow;
      undefine hpTag;
      undefine hpNext;
    end;
  end;
end;

-- START
ruleset limit: LIMIT_LOW..LIMIT_HIGH do
startstate "reset"
begin
  for e: EntryId do
    tracker[e].valid := false;
    undefine tracker[e].flow;
    tracker[e].tagIn := 0;
    tracker[e].tagOut := 0;
  end;
  for q: QueueId do
    undefine queue[q];
    queue[q].packets := 0;
    queue[q].assigned := 0;
  end;
  reserved := 0;
  promised := 0;
  creditLimit := limit;
  undefine bypass;
  bypassPackets := 0;
  bypassSegments := 0;
  ntValid := false;
  undefine ntFlow;
  undefine ntLength;
  ntTagged := false;
  undefine ntEntry;
  undefine ntTag;
  undefine ntAhead;
  reading := false;
  undefine readBypass;
  undefine readQueue;
  undefine readSegment;
  undefine readLength;
  undefine pipe;
  pipeCount := 0;
  exitLeft := 0;
  undefine exitHairpin;
  undefine hpQueue;
  undefine hpFlow;
  undefine hpTag;
  undefine hpNext;
end;
end;

-- CREDIT RETURN
rule "credit returned"
  creditDue()
==>
begin
  promised := promised + 1;
end;

-- NEW TRAFFIC
ruleset f: FlowId; l: Length do
  rule "new-traffic SOP at the key register"
    !ntValid
  ==>
  begin
    ntValid := true;
    ntFlow := f;
    ntLength := l;
  end;
end;

rule "new traffic to the bypass FIFO"
  ntValid & !ntTagged & !tracked(ntFlow) & bypassSegments + ntLength <= BYPASS_DEPTH
==>
begin
  assert trackedAhead(ntFlow) = 0 "bypass packet behind a tracked packet of its flow";
  bypass[bypassPackets].flow := ntFlow;
  bypass[bypassPackets].length := ntLength;
  bypass[bypassPackets].newAhead := newAhead(ntFlow);
  bypass[bypassPackets].marked := false;
  bypassPackets := bypassPackets + 1;
  bypassSegments := bypassSegments + ntLength;
  ntValid := false;
  undefine ntFlow;
  undefine ntLength;
end;

rule "held packet tagged before it has room"
  TAG_BEFORE_ROOM = 1 & ntValid & !ntTagged & tracked(ntFlow)
==>
begin
  ntAhead := trackedAhead(ntFlow);
  ntEntry := join(ntFlow);
  ntTag := (tracker[ntEntry].tagIn + TAGS - 1) % TAGS;
  ntTagged := true;
end;

ruleset q: QueueId do
  rule "held packet admitted"
    ntValid & (ntTagged | (TAG_BEFORE_ROOM = 0 & tracked(ntFlow)))
    & freePlaces() >= HOLDBACK + ntLength + creditShortfall() & room(q, ntLength) & fenceAdmits(ntFlow, ntLength)
  ==>
  var e: EntryId; t: TagValue; a: Rank; fenced: boolean;
  begin
    fenced := bypassHolds(ntFlow);
    for i: 0..BYPASS_DEPTH-1 do
      if i < bypassPackets & bypass[i].flow = ntFlow then
        bypass[i].marked := true;
      end;
    end;
    if ntTagged then
      e := ntEntry;
      t := ntTag;
      a := ntAhead;
    else
      a := trackedAhead(ntFlow);
      e := join(ntFlow);
      t := (tracker[e].tagIn + TAGS - 1) % TAGS;
    end;
    placePacket(q, ntFlow, e, t, ntLength, true, a, newAhead(ntFlow), fenced);
    for s: Segment do
      if s < ntLength then
        writePlace(q, queue[q].packets - 1, ntFlow, t, s);
      end;
    end;
    ntValid := false;
    undefine ntFlow;
    undefine ntLength;
    ntTagged := false;
    undefine ntEntry;
    undefine ntTag;
    undefine ntAhead;
  end;
end;

-- ARBITER
ruleset q: QueueId do
  rule "queue head chosen"
    !reading & queue[q].packets > 0
    & queue[q].descriptor[0].tag = tracker[queue[q].descriptor[0].entry].tagOut
    & queue[q].descriptor[0].arrived > 0 & !fenceBlocks(q)
  ==>
  var d: Descriptor;
  begin
    d := queue[q].descriptor[0];
    assert tracker[d.entry].valid | d.entry = ENTRIES "head of a free entry";
    assert d.ahead = 0 "per-flow order";
    assert !d.held | d.newAhead = 0 "per-flow order";
    reading := true;
    readBypass := false;
    readQueue := q;
    readSegment := 0;
    readLength := d.length;
    release(d.entry);
    leaveOrder(d.flow, true, d.held);
  end;
end;

rule "bypass head chosen"
  !reading & bypassPackets > 0 & promised >= LOOKUP_DEPTH + bypass[0].length
==>
var f: FlowId;
begin
  f := bypass[0].flow;
  assert bypass[0].newAhead = 0 "per-flow order";
  reading := true;
  readBypass := true;
  undefine readQueue;
  readSegment := 0;
  readLength := bypass[0].length;
  for i: 0..BYPASS_DEPTH-1 do
    if i + 1 < bypassPackets then
      bypass[i] := bypass[i + 1];
    end;
  end;
  bypassPackets := bypassPackets - 1;
  undefine bypass[bypassPackets];
  leaveOrder(f, false, true);
end;

-- MERGED OUTPUT
ruleset hairpin: boolean do
rule "segment sent on mo"
  reading & (readSegment = 0 | !hairpin) & pipeCount < PIPE_DEPTH
  & (readBypass | queue[readQueue].descriptor[0].arrived > readSegment)
==>
var d: Descriptor; q: QueueId;
begin
  if readBypass then
    bypassSegments := bypassSegments - 1;
  else
    q := readQueue;
    d := queue[q].descriptor[0];
    assert !isundefined(queue[q].place[0].segment) "read of an empty place";
    assert queue[q].place[0].flow = d.flow & queue[q].place[0].tag = d.tag
         & queue[q].place[0].segment = readSegment "data mix-up";
    for p: SlotId do
      if p + 1 < queue[q].assigned then
        queue[q].place[p] := queue[q].place[p + 1];
      end;
    end;
    queue[q].assigned := queue[q].assigned - 1;
    undefine queue[q].place[queue[q].assigned];
    reserved := reserved - 1;
  end;

  if readSegment = 0 & hairpin then
    pushPipe(MAXLEN + readLength);
  elsif readSegment = 0 then
    pushPipe(readLength);
  else
    pushPipe(0);
  end;

  if readSegment + 1 = readLength then
    if !readBypass then
      q := readQueue;
      for i: SlotId do
        if i + 1 < queue[q].packets then
          queue[q].descriptor[i] := queue[q].descriptor[i + 1];
        end;
      end;
      queue[q].packets := queue[q].packets - 1;
      undefine queue[q].descriptor[queue[q].packets];
    end;
    reading := false;
    undefine readBypass;
    undefine readQueue;
    undefine readSegment;
    undefine readLength;
  else
    readSegment := readSegment + 1;
  end;
end;
end;

-- LOOKUP STAGE
function sopLength(v: 0..2*MAXLEN): 0..MAXLEN;
begin
  if v > MAXLEN then
    return v - MAXLEN;
  end;
  return v;
end;

rule "packet leaves the lookup stage"
  pipeCount > 0 & exitLeft = 0 & pipe[0] > 0 & pipe[0] <= MAXLEN
==>
begin
  exitLeft := pipe[0] - 1;
  exitHairpin := false;
  popPipe();
  finishExit();
end;

ruleset f: FlowId; q: QueueId do
  rule "hairpin SOP"
    pipeCount > 0 & exitLeft = 0 & pipe[0] > MAXLEN
    & promised >= sopLength(pipe[0]) & room(q, sopLength(pipe[0]))
  ==>
  var l: Length; e: EntryId; t: TagValue; a: Rank;
  begin
    l := sopLength(pipe[0]);
    promised := promised - l;
    a := trackedAhead(f);
    e := join(f);
    t := (tracker[e].tagIn + TAGS - 1) % TAGS;
    placePacket(q, f, e, t, l, false, a, 0, false);
    writePlace(q, queue[q].packets - 1, f, t, 0);
    exitLeft := l - 1;
    exitHairpin := true;
    hpQueue := q;
    hpFlow := f;
    hpTag := t;
    hpNext := 1 % MAXLEN;
    popPipe();
    finishExit();
  end;
end;

rule "hairpin SOP without a place"
  pipeCount > 0 & exitLeft = 0 & pipe[0] > MAXLEN
  & promised >= sopLength(pipe[0]) & !anyRoom(sopLength(pipe[0]))
==>
begin
  error "credited hairpin finds no queue with room";
end;

rule "continuation segment"
  pipeCount > 0 & exitLeft > 0 & pipe[0] = 0
==>
begin
  if exitHairpin then
    writePlace(hpQueue, arrivingHairpin(hpQueue), hpFlow, hpTag, hpNext);
    if exitLeft > 1 then
      hpNext := hpNext + 1;
    end;
  end;
  exitLeft := exitLeft - 1;
  popPipe();
  finishExit();
end;

-- UNEXPECTED MESSAGES
rule "continuation outside a packet"
  pipeCount > 0 & exitLeft = 0 & pipe[0] = 0
==>
begin
  error "continuation segment outside a packet";
end;

rule "SOP inside a packet"
  pipeCount > 0 & exitLeft > 0 & pipe[0] > 0
==>
begin
  error "SOP inside a packet";
end;

-- INVARIANTS
invariant "lookup stage never waits for a credit"
  !(pipeCount > 0 & exitLeft = 0 & pipe[0] > MAXLEN & promised + creditsToCome() < sopLength(pipe[0]));

invariant "no overflow"
  reserved + promised <= BUFFER & freePlaces() >= HOLDBACK & promised <= creditLimit;

invariant "reserved places are owned"
  reserved = queue[0].assigned + queue[1].assigned;

invariant "places match descriptors"
  forall q: QueueId do
    queue[q].assigned + headRead(q) = packetPlaces(q)
  endforall;

invariant "tracker counts"
  countsMatch();

invariant "one entry per flow"
  forall e: EntryId do forall c: EntryId do
    (e < c & c < ENTRIES & tracker[e].valid & tracker[c].valid) -> tracker[e].flow != tracker[c].flow
  endforall endforall;

liveness "the buffer can always drain"
  DRAIN_CHECK = 0 | reserved = 0 & pipeCount = 0 & !ntValid & bypassPackets = 0 & !reading;

-- Hit in every state of a run without the fence
cover "fenced admission"
  FENCE = 0 | fenceUp();
