-- SIZES
const
  FLOWS: 3;
  ENTRIES: 2;                       -- table entries, entry ENTRIES is the overflow entry
  TAGS: 5;                          -- one more than the places, so that tags wrap
  QUEUES: 2;
  DEPTH: 2;                         -- descriptors per queue
  HAIRPIN_DELAY: 2;                 -- tracker stage to descriptor visible, shortened from 4
  HELD_DELAY: 1;
  B_SEES_A: 1;                      -- 0 makes search B read the registered table only                    -- a one-segment held packet is visible a cycle after the tracker

type
  FlowId: scalarset(FLOWS);
  EntryId: 0..ENTRIES;
  TableId: 0..ENTRIES-1;
  TagValue: 0..TAGS-1;
  QueueId: 0..QUEUES-1;
  Position: 0..DEPTH-1;
  Ahead: 0..QUEUES*DEPTH;

  Descriptor: record
    flow: FlowId;
    entry: EntryId;
    tag: TagValue;
    delay: 0..HAIRPIN_DELAY;        -- cycles until the queue head can see it
    ahead: Ahead;                   -- packets of its flow due out first
  end;

  QueueState: record
    descriptor: array[Position] of Descriptor;
    packets: 0..DEPTH;
  end;

  TrackerEntry: record
    live: boolean;
    flow: FlowId;
    tagIn: TagValue;
    tagOut: TagValue;
  end;

var
  tracker: array[EntryId] of TrackerEntry;
  offerValid: boolean;
  offer: TableId;
  queue: array[QueueId] of QueueState;
  keyValid: boolean;                -- new-traffic key register, held while it waits
  keyFlow: FlowId;

-- HELPERS
function count(e: EntryId): TagValue;
begin
  return (tracker[e].tagIn + TAGS - tracker[e].tagOut) % TAGS;
end;

function inBlock(f: FlowId): Ahead;
var n: Ahead;
begin
  n := 0;
  for q: QueueId do
    for i: Position do
      if i < queue[q].packets then
        if queue[q].descriptor[i].flow = f then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

procedure push(q: QueueId; f: FlowId; e: EntryId; t: TagValue; d: 0..HAIRPIN_DELAY);
var i: Position;
begin
  assert queue[q].packets < DEPTH "placement in a full queue";
  i := queue[q].packets;
  queue[q].descriptor[i].flow := f;
  queue[q].descriptor[i].entry := e;
  queue[q].descriptor[i].tag := t;
  queue[q].descriptor[i].delay := d;
  queue[q].descriptor[i].ahead := inBlock(f);
  queue[q].packets := i + 1;
end;

procedure pop(q: QueueId);
begin
  for i: Position do
    if i + 1 < queue[q].packets then
      queue[q].descriptor[i] := queue[q].descriptor[i + 1];
    end;
  end;
  queue[q].packets := queue[q].packets - 1;
  undefine queue[q].descriptor[queue[q].packets];
end;

-- START
startstate "reset"
begin
  for e: EntryId do
    tracker[e].live := false;
    undefine tracker[e].flow;
    tracker[e].tagIn := 0;
    tracker[e].tagOut := 0;
  end;
  offerValid := true;
  offer := 0;
  undefine queue;
  for q: QueueId do
    queue[q].packets := 0;
  end;
  keyValid := false;
  undefine keyFlow;
end;

-- ONE CORE CYCLE
-- hairpinOn, hairpin: a hairpin SOP at search A and its flow
-- hairpinQueue: the placer's queue for it
-- held: the placer's queue for the waiting new-traffic packet, or QUEUES for no room
-- arrivalOn, arrival: a new-traffic SOP entering the key register
-- pick: queue whose head the arbiter takes, or QUEUES for none
ruleset hairpinOn: boolean; hairpin: FlowId; hairpinQueue: QueueId; held: 0..QUEUES;
        arrivalOn: boolean; arrival: FlowId; pick: 0..QUEUES do
rule "cycle"
  (hairpinOn | hairpinQueue = 0)
  & (!hairpinOn | queue[hairpinQueue].packets < DEPTH)
  & (held = QUEUES | (keyValid & queue[held].packets
                      + (hairpinOn & hairpinQueue = held ? 1 : 0) < DEPTH))
  & (pick = QUEUES | (queue[pick].packets > 0 & queue[pick].descriptor[0].delay = 0))
==>
var
  registered: array[EntryId] of TrackerEntry;
  offerLive: boolean;
  aValid: boolean;
  aFlow: FlowId;
  aHit: boolean;
  aOverflow: boolean;
  aAllocate: boolean;
  aEntry: EntryId;
  bEntry: EntryId;
  bTracked: boolean;
  bHit: boolean;
  overflowBusy: boolean;
  joined: array[EntryId] of boolean;
  released: 0..ENTRIES+1;
  leaving: Descriptor;
  pickNext: 0..ENTRIES;
begin
  registered := tracker;
  overflowBusy := count(ENTRIES) != 0;
  for e: EntryId do
    joined[e] := false;
  end;
  released := ENTRIES + 1;

  -- ARBITER AND RELEASE PORT
  -- The head compares against the registered next tag out. A release is seen
  -- by the heads from the next cycle.
  if pick < QUEUES then
    if queue[pick].descriptor[0].delay = 0
     & queue[pick].descriptor[0].tag = registered[queue[pick].descriptor[0].entry].tagOut then
      leaving := queue[pick].descriptor[0];
      assert leaving.ahead = 0 "per-flow order";
      assert count(leaving.entry) > 0 "release of an idle entry";
      pop(pick);
      for q: QueueId do
        for i: Position do
          if i < queue[q].packets then
            if queue[q].descriptor[i].flow = leaving.flow then
              assert queue[q].descriptor[i].ahead > 0 "per-flow order";
              queue[q].descriptor[i].ahead := queue[q].descriptor[i].ahead - 1;
            end;
          end;
        end;
      end;
      released := leaving.entry;
    end;
  end;

  -- DESCRIPTORS BECOME VISIBLE
  for q: QueueId do
    for i: Position do
      if i < queue[q].packets then
        if queue[q].descriptor[i].delay > 0 then
          queue[q].descriptor[i].delay := queue[q].descriptor[i].delay - 1;
        end;
      end;
    end;
  end;

  -- SEARCH A
  aValid := hairpinOn;
  if aValid then
    aFlow := hairpin;
    aHit := false;
    for e: TableId do
      if registered[e].live then
        if registered[e].flow = aFlow then
          aHit := true;
          aEntry := e;
        end;
      end;
    end;
    aOverflow := !aHit & (!offerValid | overflowBusy);
    aAllocate := !aHit & offerValid & !overflowBusy;
    if aOverflow then
      aEntry := ENTRIES;
    end;
    if aAllocate then
      aEntry := offer;
      assert !registered[offer].live "offered entry in use";
      assert registered[offer].tagIn = 0 & registered[offer].tagOut = 0 "offered entry holds old tags";
      tracker[offer].live := true;
      tracker[offer].flow := aFlow;
    end;
    assert count(aEntry) < TAGS - 1 "tag space exhausted";
    push(hairpinQueue, aFlow, aEntry, tracker[aEntry].tagIn, HAIRPIN_DELAY);
    tracker[aEntry].tagIn := (tracker[aEntry].tagIn + 1) % TAGS;
    joined[aEntry] := true;
  else
    aAllocate := false;
    aOverflow := false;
  end;

  -- SEARCH B
  -- B sees the entry that A allocated or joined in the same cycle.
  if keyValid then
    bHit := false;
    for e: TableId do
      if B_SEES_A = 1 then
        if tracker[e].live then
          if tracker[e].flow = keyFlow then
            bHit := true;
            bEntry := e;
          end;
        end;
      elsif registered[e].live then
        if registered[e].flow = keyFlow then
          bHit := true;
          bEntry := e;
        end;
      end;
    end;
    bTracked := bHit | overflowBusy | (B_SEES_A = 1 & aOverflow);
    if bTracked & held < QUEUES then
      if !bHit then
        bEntry := ENTRIES;
      end;
      assert count(bEntry) < TAGS - 1 "tag space exhausted";
      push(held, keyFlow, bEntry, tracker[bEntry].tagIn, HELD_DELAY);
      tracker[bEntry].tagIn := (tracker[bEntry].tagIn + 1) % TAGS;
      joined[bEntry] := true;
      keyValid := false;
      undefine keyFlow;
    elsif !bTracked then
      assert inBlock(keyFlow) = 0 "bypass packet of a flow in the block";
      keyValid := false;
      undefine keyFlow;
    end;
  end;

  -- RELEASE
  -- An entry released to zero stays when a packet joins it in the same cycle.
  if released <= ENTRIES then
    tracker[released].tagOut := (tracker[released].tagOut + 1) % TAGS;
    if tracker[released].tagOut = tracker[released].tagIn then
      assert !joined[released] "joined entry freed";
      tracker[released].tagIn := 0;
      tracker[released].tagOut := 0;
      if released < ENTRIES then
        tracker[released].live := false;
        undefine tracker[released].flow;
      end;
    end;
  end;

  -- NEXT OFFER
  -- Chosen from the registered valid bits, so an entry freed in this cycle is
  -- offered from the cycle after next.
  if aAllocate | !offerValid then
    pickNext := ENTRIES;
    for e: TableId do
      if pickNext = ENTRIES & !registered[e].live & !(offerValid & offer = e) then
        pickNext := e;
      end;
    end;
    if pickNext < ENTRIES then
      offerValid := true;
      offer := pickNext;
    else
      offerValid := false;
      undefine offer;
    end;
  end;

  -- NEW-TRAFFIC KEY REGISTER
  if arrivalOn & !keyValid then
    keyFlow := arrival;
    keyValid := true;
  end;
end;
end;

-- INVARIANTS
-- One pass over the four descriptor places, because quantified invariants
-- dominated the run time.
function tableError(): boolean;
var
  d: array[0..QUEUES*DEPTH-1] of Descriptor;
  used: array[0..QUEUES*DEPTH-1] of boolean;
  n: array[EntryId] of 0..QUEUES*DEPTH;
  k: 0..QUEUES*DEPTH;
  offsetI: TagValue;
  offsetJ: TagValue;
  ready: boolean;
begin
  ready := false;
  for e: EntryId do
    n[e] := 0;
  end;
  for q: QueueId do
    for i: Position do
      k := q * DEPTH + i;
      used[k] := i < queue[q].packets;
      if used[k] then
        d[k] := queue[q].descriptor[i];
        n[d[k].entry] := n[d[k].entry] + 1;
      else
        undefine d[k];
      end;
    end;
  end;

  for e: EntryId do
    if count(e) != n[e] then
      return true;
    end;
    if count(e) = 0 & (tracker[e].tagIn != 0 | tracker[e].tagOut != 0) then
      return true;
    end;
    if e < ENTRIES then
      if tracker[e].live != (count(e) > 0) then
        return true;
      end;
    end;
  end;
  if tracker[0].live & tracker[1].live then
    if tracker[0].flow = tracker[1].flow then
      return true;
    end;
  end;
  if offerValid then
    if tracker[offer].live then
      return true;
    end;
  end;

  for i: 0..QUEUES*DEPTH-1 do
    if used[i] then
      offsetI := (d[i].tag + TAGS - tracker[d[i].entry].tagOut) % TAGS;
      if offsetI >= n[d[i].entry] then
        return true;
      end;
      if offsetI = 0 & i % DEPTH = 0 then
        ready := true;
      end;
      if d[i].entry < ENTRIES then
        if !tracker[d[i].entry].live then
          return true;
        end;
        if tracker[d[i].entry].flow != d[i].flow then
          return true;
        end;
      end;
      for j: 0..QUEUES*DEPTH-1 do
        if used[j] & i != j then
          offsetJ := (d[j].tag + TAGS - tracker[d[j].entry].tagOut) % TAGS;
          if d[i].entry = d[j].entry & d[i].tag = d[j].tag then
            return true;
          end;
          if d[i].flow = d[j].flow then
            if d[i].entry != d[j].entry then
              return true;
            end;
            if d[i].ahead < d[j].ahead & offsetI >= offsetJ then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return (used[0] | used[DEPTH]) & !ready;
end;

-- Some queue head must be the packet that its entry lets out next, so the
-- arbiter can always take a packet once it is visible and the order cannot
-- deadlock. This stands in for a liveness property, whose proof was too slow.
invariant "tracker entries, counts, tags and order agree" !tableError();
