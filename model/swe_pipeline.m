const
  SLOTS: 2;
  QUEUE: 2;                        -- router credits to the slice
  WINDOW: 4;                       -- cycles a filled line stays matchable
  IDS: 5;                          -- open swaps plus filled lines in the window
  QUIET_LIMIT: 24;
  CLOSED_CYCLES: 4;                -- contract: f < m <= f + 4

type
  Address: scalarset(3);
  Slot: 0..SLOTS-1;
  SlotRef: 0..SLOTS;               -- SLOTS stands for none
  Id: scalarset(IDS);
  Rank: 0..SLOTS;
  QueueIndex: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  Age: 0..WINDOW-1;
  ClosedAge: 0..CLOSED_CYCLES-1;
  SnoopChoice: enum { NO_SNOOP, PROBE, INVALIDATE };
  Answer: enum { MISS, OUTBOUND, INBOUND, FILLED };
  Source: enum { NOWHERE, ROW, HEADER, WINDOW_ENTRY };
  Phase: enum { WAIT, ISSUE, DIE, RECEIVE, READY, FILL0, FILL1 };

  SlotEntry: record
    valid: boolean;
    phase: Phase;
    hit: Address;
    victim: Address;
    id: Id;                        -- tracker: L3 ID, also the line records
    held: boolean;
    beat1: boolean;                -- second victim beat staged
  end;

  Header: record
    valid: boolean;
    hit: Address;
    victim: Address;
    id: Id;
    slot: SlotRef;
    held: boolean;
  end;

  Snoop: record
    address: Address;
    invalidate: boolean;
    late: 0..2;                    -- checker: cycles past its own match cycle
  end;

  Response: record
    held: boolean;                 -- waits for the fill of swap id
    answer: Answer;
    id: Id;                        -- checker: expected record
  end;

  Result: record
    answer: Answer;
    source: Source;
    slot: Slot;
    id: Id;
    started: boolean;
  end;

  ReadStage: record
    valid: boolean;
    held: boolean;
    row: Slot;
    fromRow: boolean;
    answer: Answer;
    id: Id;                        -- checker: expected record
  end;

  PendingWrite: record
    valid: boolean;
    row: Slot;
    id: Id;
  end;

  Closed: record
    valid: boolean;
    hit: Address;
    id: Id;
  end;

  Swap: record
    open: boolean;
    hit: Address;
    victim: Address;
    rank: Rank;
    started: boolean;
    blockers: array[Id] of boolean;
  end;

var
  -- SLICE
  slots: array[Slot] of SlotEntry;
  header: Header;
  beatSlot: SlotRef;
  expectBeat1: boolean;
  requestReady: boolean;
  queue: array[QueueIndex] of Snoop;
  queueCount: QueueCount;
  responses: array[QueueIndex] of Response;
  responseCount: QueueCount;
  read: ReadStage;
  pending: PendingWrite;
  ownerTable: array[Slot] of Id;
  window: array[Age] of Closed;
  readyOrder: array[Slot] of Slot;
  readyCount: 0..SLOTS;

  -- ENVIRONMENT
  offerValid: boolean;
  offerHit: Address;
  offerVictim: Address;
  receiving: SlotRef;
  inflight: QueueCount;
  snoopAddress: Address;           -- input of the current cycle only
  quiet: boolean;
  quietCycles: 0..QUIET_LIMIT;

  -- CHECKER
  swaps: array[Id] of Swap;
  openCount: 0..SLOTS+1;
  filledLines: array[ClosedAge] of Closed;

-- MATCH

function Overlap(h1: Address; v1: Address; h2: Address; v2: Address): boolean;
begin
  return h1 = h2 | h1 = v2 | v1 = h2 | v1 = v2;
end;

function MatchSlots(a: Address; waiting: boolean): Result;
var r: Result;
begin
  r.answer := MISS; r.source := NOWHERE; r.slot := 0; undefine r.id; r.started := false;
  for s: Slot do
    if r.answer = MISS & slots[s].valid & (slots[s].phase = WAIT) = waiting then
      if slots[s].victim = a then
        r.answer := OUTBOUND; r.source := ROW; r.slot := s; r.id := slots[s].id;
      elsif slots[s].hit = a then
        r.answer := INBOUND; r.source := ROW; r.slot := s; r.id := slots[s].id;
        r.started := slots[s].phase = FILL0 | slots[s].phase = FILL1;
      end;
    end;
  end;
  return r;
end;

-- The newest swap that holds the line answers, because its record is L3's latest view.
-- The header is newer than every slot, and a swap waiting on a collision newer than the rest.
function MatchSnoop(a: Address): Result;
var r: Result;
begin
  r.answer := MISS; r.source := NOWHERE; r.slot := 0; undefine r.id; r.started := false;
  if header.valid then
    if header.victim = a then
      r.answer := OUTBOUND; r.source := HEADER; r.id := header.id;
    elsif header.hit = a then
      r.answer := INBOUND; r.source := HEADER; r.id := header.id;
    end;
  end;
  if r.answer = MISS then
    r := MatchSlots(a, true);
  end;
  if r.answer = MISS then
    r := MatchSlots(a, false);
  end;
  if r.answer = MISS then
    for age: Age do
      if r.answer = MISS & window[age].valid & window[age].hit = a then
        r.answer := FILLED; r.source := WINDOW_ENTRY; r.id := window[age].id;
      end;
    end;
  end;
  return r;
end;

-- CONTRACT ANSWER

function FillOffered(id: Id): boolean;
begin
  for s: Slot do
    if slots[s].valid & slots[s].phase = FILL0 & slots[s].id = id then
      return true;
    end;
  end;
  return false;
end;

function Expected(a: Address): Result;
var r: Result; best: Rank;
begin
  r.answer := MISS; r.source := NOWHERE; r.slot := 0; undefine r.id; r.started := false;
  best := 0;
  for id: Id do
    if swaps[id].open & (swaps[id].hit = a | swaps[id].victim = a)
       & (r.answer = MISS | swaps[id].rank > best) then
      best := swaps[id].rank;
      r.id := id;
      if swaps[id].victim = a then r.answer := OUTBOUND; else r.answer := INBOUND; end;
      r.started := swaps[id].started | FillOffered(id);
    end;
  end;
  if r.answer = MISS then
    for age: ClosedAge do
      if r.answer = MISS & filledLines[age].valid & filledLines[age].hit = a then
        r.answer := FILLED; r.id := filledLines[age].id;
      end;
    end;
  end;
  return r;
end;

-- HELPERS

function NeedsHold(r: Result; invalidate: boolean): boolean;
begin
  return invalidate & r.answer = INBOUND & !r.started;
end;

function Collides(s: Slot): boolean;
begin
  for o: Slot do
    if o != s & slots[o].valid & slots[o].phase != WAIT
       & Overlap(slots[o].hit, slots[o].victim, slots[s].hit, slots[s].victim) then
      return true;
    end;
  end;
  return false;
end;

function HeaderCollides(): boolean;
begin
  for o: Slot do
    if slots[o].valid & Overlap(slots[o].hit, slots[o].victim, header.hit, header.victim) then
      return true;
    end;
  end;
  return false;
end;

function FreeSlot(): SlotRef;
begin
  for s: Slot do
    if !slots[s].valid & !(header.valid & header.slot = s) then
      return s;
    end;
  end;
  return SLOTS;
end;

function FillBusy(): boolean;
begin
  return exists s: Slot do slots[s].valid & (slots[s].phase = FILL0 | slots[s].phase = FILL1) end;
end;

function Idle(): boolean;
begin
  return queueCount = 0 & responseCount = 0 & !read.valid & !header.valid & !offerValid & !expectBeat1
    & forall s: Slot do !slots[s].valid end;
end;

-- Die order for quiet cycles: the command sent first, found by its swap's age.
function OldestCommand(): SlotRef;
var oldest: SlotRef;
begin
  if receiving != SLOTS then return SLOTS; end;
  oldest := SLOTS;
  for s: Slot do
    if slots[s].valid & slots[s].phase = DIE then
      if oldest = SLOTS then
        oldest := s;
      elsif swaps[slots[s].id].rank < swaps[slots[oldest].id].rank then
        oldest := s;
      end;
    end;
  end;
  return oldest;
end;

procedure ClearSlot(s: Slot);
begin
  slots[s].valid := false;
  undefine slots[s].phase;
  undefine slots[s].hit;
  undefine slots[s].victim;
  undefine slots[s].id;
  slots[s].held := false;
  slots[s].beat1 := false;
end;

procedure ClearHeader();
begin
  header.valid := false;
  undefine header.hit;
  undefine header.victim;
  undefine header.id;
  header.slot := SLOTS;
  header.held := false;
end;

procedure ClearRead();
begin
  read.valid := false;
  read.held := false;
  undefine read.row;
  read.fromRow := false;
  undefine read.answer;
  undefine read.id;
end;

procedure ShiftWindows();
begin
  for age := WINDOW-1 to 1 by -1 do
    window[age].valid := window[age-1].valid;
    if window[age-1].valid then
      window[age] := window[age-1];
    else
      undefine window[age].hit; undefine window[age].id;
    end;
  end;
  for age := CLOSED_CYCLES-1 to 1 by -1 do
    filledLines[age].valid := filledLines[age-1].valid;
    if filledLines[age-1].valid then
      filledLines[age] := filledLines[age-1];
    else
      undefine filledLines[age].hit; undefine filledLines[age].id;
    end;
  end;
  window[0].valid := false;
  undefine window[0].hit; undefine window[0].id;
  filledLines[0].valid := false;
  undefine filledLines[0].hit; undefine filledLines[0].id;
end;

procedure CloseSwap(id: Id);
begin
  assert swaps[id].open "fill for a swap that is not open";
  for other: Id do
    if swaps[other].open & swaps[other].rank > swaps[id].rank then
      swaps[other].rank := swaps[other].rank - 1;
    end;
    swaps[other].blockers[id] := false;
  end;
  swaps[id].open := false;
  undefine swaps[id].hit;
  undefine swaps[id].victim;
  undefine swaps[id].rank;
  swaps[id].started := false;
  openCount := openCount - 1;
end;

function NewId(): Id;
begin
  for id: Id do
    if !swaps[id].open
       & !(exists age: ClosedAge do filledLines[age].valid & filledLines[age].id = id end) then
      return id;
    end;
  end;
  error "no free L3 ID";
end;

procedure OpenSwap(id: Id; hit: Address; victim: Address);
begin
  swaps[id].open := true;
  swaps[id].hit := hit;
  swaps[id].victim := victim;
  swaps[id].rank := openCount;
  swaps[id].started := false;
  for other: Id do
    swaps[id].blockers[other] := other != id & swaps[other].open
      & Overlap(swaps[other].hit, swaps[other].victim, hit, victim);
  end;
  openCount := openCount + 1;
end;

-- CYCLE

-- In quiet cycles L3 starts no swap, no snoop arrives, L3 takes every fill beat and the
-- stacked die answers its oldest command, so the slice must drain within QUIET_LIMIT cycles.
procedure Cycle(newOffer: boolean; snoop: SnoopChoice; fillReady: boolean; returnSlot: SlotRef);
var
  presented: boolean;
  taken: boolean;
  takenBeat0: boolean;
  takenBeat1: boolean;
  match: Result;
  expect: Result;
  portBusy: boolean;
  freed: SlotRef;
  freedId: Id;
  freedHit: Address;
  releaseHeld: boolean;
  released: boolean;
  queued: QueueCount;
  collided: boolean;
  allocatedSlot: Slot;
  target: SlotRef;
  snoopIn: Snoop;
  newId: Id;
  nextRead: ReadStage;
begin
  -- L3 request port
  if newOffer then
    offerValid := true;
  end;
  presented := offerValid;
  taken := presented & requestReady;
  takenBeat0 := taken & !expectBeat1;
  takenBeat1 := taken & expectBeat1;

  -- snoop read stage and table port
  portBusy := read.valid & read.fromRow;
  if read.valid then
    if read.fromRow then
      if pending.valid & pending.row = read.row then
        assert pending.id = read.id "forwarded record belongs to another swap";
      else
        assert ownerTable[read.row] = read.id "table row holds another swap's record";
      end;
    end;
  end;

  -- responses leave in order, and a held answer keeps its place
  queued := responseCount;
  if responseCount > 0 & !responses[0].held then
    for q := 0 to QUEUE-2 do
      if q + 1 < responseCount then responses[q] := responses[q+1]; else undefine responses[q]; end;
    end;
    undefine responses[QUEUE-1];
    responseCount := responseCount - 1;
    inflight := inflight - 1;
  end;
  if read.valid then
    if read.held | queued > 0 then
      assert responseCount < QUEUE "response queue overflow";
      responses[responseCount].held := read.held;
      responses[responseCount].answer := read.answer;
      if read.answer = MISS then
        undefine responses[responseCount].id;
      else
        responses[responseCount].id := read.id;
      end;
      responseCount := responseCount + 1;
    else
      inflight := inflight - 1;
    end;
  end;
  ClearRead();
  nextRead := read;
  if !portBusy & pending.valid then
    ownerTable[pending.row] := pending.id;
    pending.valid := false;
    undefine pending.row; undefine pending.id;
  end;

  -- match stage
  -- Every snoop is matched in its own cycle, also behind a held invalidation. A held one
  -- reads its record now and waits in the response order for its fill.
  if queueCount > 0 then
    match := MatchSnoop(queue[0].address);
    -- A snoop that needs a table read yields one cycle when the pending write could not drain,
    -- so that the next swap's write never finds it full.
    if !(match.source = ROW & pending.valid & portBusy) then
      expect := Expected(queue[0].address);
      assert match.answer = expect.answer "snoop answer differs from the rule for its match cycle";
      assert match.answer = MISS | match.id = expect.id "snoop answer names another swap";
      assert NeedsHold(match, queue[0].invalidate) = NeedsHold(expect, queue[0].invalidate)
        "hold decision differs from the fill-start rule";
      if NeedsHold(match, queue[0].invalidate) then
        if match.source = ROW then
          slots[match.slot].held := true;
        else
          header.held := true;
        end;
      end;
      nextRead.valid := true;
      nextRead.held := NeedsHold(match, queue[0].invalidate);
      nextRead.fromRow := match.source = ROW;
      if match.source = ROW then nextRead.row := match.slot; end;
      nextRead.answer := match.answer;
      if match.answer != MISS then nextRead.id := expect.id; end;
      for q := 0 to QUEUE-2 do
        if q + 1 < queueCount then queue[q] := queue[q+1]; else undefine queue[q]; end;
      end;
      undefine queue[QUEUE-1];
      queueCount := queueCount - 1;
    end;
  end;
  read := nextRead;

  -- A snoop matched late can miss a line that filled after L3's own lookup for it, so only
  -- the yields to the table write may delay a match, by at most two cycles.
  for q: QueueIndex do
    if q < queueCount then
      assert queue[q].late < 2 "snoop matched more than two cycles after its own match cycle";
      queue[q].late := queue[q].late + 1;
    end;
  end;

  -- fill port
  freed := SLOTS;
  releaseHeld := false;
  for s: Slot do
    if slots[s].valid & slots[s].phase = FILL0 then
      swaps[slots[s].id].started := true;
    end;
  end;
  for s: Slot do
    if slots[s].valid & fillReady then
      if slots[s].phase = FILL0 then
        slots[s].phase := FILL1;
      elsif slots[s].phase = FILL1 then
        freed := s;
      end;
    end;
  end;
  if freed != SLOTS then
    freedId := slots[freed].id;
    freedHit := slots[freed].hit;
    assert swaps[freedId].hit = freedHit "fill address is not the swap's hit line";
    releaseHeld := slots[freed].held;
    CloseSwap(freedId);
    ClearSlot(freed);
  end;
  ShiftWindows();
  if freed != SLOTS then
    window[0].valid := true; window[0].hit := freedHit; window[0].id := freedId;
    filledLines[0].valid := true; filledLines[0].hit := freedHit; filledLines[0].id := freedId;
  end;
  -- The released invalidation takes its answer from the line just filled, not from a new
  -- match, because a colliding swap on the same line may already be open.
  if releaseHeld then
    assert window[0].valid & window[0].id = freedId "released snoop finds no filled line";
    released := false;
    for q: QueueIndex do
      if q < responseCount then
        if responses[q].held then
          if responses[q].id = freedId then
            responses[q].held := false;
            responses[q].answer := FILLED;
            released := true;
          end;
        end;
      end;
    end;
    assert released "held bit without a held snoop";
  end;

  -- returned lines
  if receiving != SLOTS then
    slots[receiving].phase := READY;
    readyOrder[readyCount] := receiving;
    readyCount := readyCount + 1;
    receiving := SLOTS;
  end;
  if returnSlot != SLOTS then
    slots[returnSlot].phase := RECEIVE;
    receiving := returnSlot;
  end;

  -- fill start
  if !FillBusy() & readyCount > 0 then
    slots[readyOrder[0]].phase := FILL0;
    for q := 0 to SLOTS-2 do
      if q + 1 < readyCount then readyOrder[q] := readyOrder[q+1]; else undefine readyOrder[q]; end;
    end;
    undefine readyOrder[SLOTS-1];
    readyCount := readyCount - 1;
  end;

  -- command issue
  for s: Slot do
    if slots[s].valid & slots[s].phase = ISSUE & slots[s].beat1 then
      for other: Id do
        assert !swaps[slots[s].id].blockers[other] "command sent while a colliding swap is open";
      end;
      slots[s].phase := DIE;
    end;
  end;

  -- intake header register
  if header.valid then
    if header.slot != SLOTS then
      allocatedSlot := header.slot;
      collided := HeaderCollides();
      slots[allocatedSlot].valid := true;
      slots[allocatedSlot].hit := header.hit;
      slots[allocatedSlot].victim := header.victim;
      slots[allocatedSlot].id := header.id;
      slots[allocatedSlot].held := header.held;
      if collided then
        slots[allocatedSlot].phase := WAIT;
      else
        slots[allocatedSlot].phase := ISSUE;
      end;
      assert !pending.valid "table write while the pending write is full";
      pending.valid := true;
      pending.row := allocatedSlot;
      pending.id := header.id;
      beatSlot := allocatedSlot;
      ClearHeader();
    elsif freed != SLOTS then
      header.slot := freed;
    end;
  end;

  -- collision release
  for s: Slot do
    if slots[s].valid & slots[s].phase = WAIT & !Collides(s) then
      slots[s].phase := ISSUE;
    end;
  end;

  -- beats taken
  if takenBeat1 then
    if header.valid then target := header.slot; else target := beatSlot; end;
    assert target != SLOTS "second beat taken without a staging row";
    slots[target].beat1 := true;
    expectBeat1 := false;
    beatSlot := SLOTS;
  end;
  if takenBeat0 then
    newId := NewId();
    OpenSwap(newId, offerHit, offerVictim);
    header.valid := true;
    header.hit := offerHit;
    header.victim := offerVictim;
    header.id := newId;
    header.held := false;
    header.slot := FreeSlot();
    expectBeat1 := true;
  end;
  if taken then
    offerValid := false;
    undefine offerHit; undefine offerVictim;
  end;
  if !expectBeat1 then
    beatSlot := SLOTS;
  end;

  -- snoop from the router
  if snoop != NO_SNOOP then
    snoopIn.address := snoopAddress;
    undefine snoopAddress;
    snoopIn.invalidate := snoop = INVALIDATE;
    snoopIn.late := 0;
    assert queueCount < QUEUE "snoop queue overflow";
    queue[queueCount] := snoopIn;
    queueCount := queueCount + 1;
    inflight := inflight + 1;
  end;

  -- unused table rows
  for s: Slot do
    if !slots[s].valid
       & !(read.valid & read.fromRow & read.row = s) then
      undefine ownerTable[s];
    end;
  end;

  -- registered ready
  if expectBeat1 then
    requestReady := (header.valid & header.slot != SLOTS) | (!header.valid & beatSlot != SLOTS);
  else
    requestReady := !header.valid
      & !(exists s: Slot do slots[s].valid & slots[s].phase = WAIT end)
      & (FreeSlot() != SLOTS | exists s: Slot do slots[s].valid & slots[s].phase = FILL1 end);
  end;

  -- drain bound
  if quiet & !Idle() then
    assert quietCycles < QUIET_LIMIT "slice does not drain with L3 and the die cooperating";
    quietCycles := quietCycles + 1;
  end;
end;

function Allowed(fillReady: boolean; returnSlot: SlotRef): boolean;
begin
  if quiet then
    return fillReady = FillBusy() & returnSlot = OldestCommand();
  end;
  return (fillReady -> FillBusy())
    & (returnSlot != SLOTS -> (receiving = SLOTS & slots[returnSlot].valid & slots[returnSlot].phase = DIE));
end;

ruleset fillReady: boolean; returnSlot: SlotRef do

  rule "cycle"
    Allowed(fillReady, returnSlot) & !(quiet & expectBeat1 & !offerValid)
  ==>
  begin
    Cycle(false, NO_SNOOP, fillReady, returnSlot);
  end;

  rule "cycle with second beat"
    Allowed(fillReady, returnSlot) & expectBeat1 & !offerValid
  ==>
  begin
    Cycle(true, NO_SNOOP, fillReady, returnSlot);
  end;

  rule "quiet from here"
    !quiet & fillReady = FillBusy() & returnSlot = OldestCommand()
  ==>
  begin
    quiet := true;
    quietCycles := 0;
    Cycle(expectBeat1 & !offerValid, NO_SNOOP, fillReady, returnSlot);
  end;

  ruleset hit: Address; victim: Address do
    rule "cycle with new swap"
      !quiet & Allowed(fillReady, returnSlot) & !expectBeat1 & !offerValid & hit != victim
    ==>
    begin
      offerHit := hit;
      offerVictim := victim;
      Cycle(true, NO_SNOOP, fillReady, returnSlot);
    end;
  end;

  ruleset address: Address; snoop: SnoopChoice do
    rule "cycle with snoop"
      !quiet & Allowed(fillReady, returnSlot) & snoop != NO_SNOOP & inflight < QUEUE
    ==>
    begin
      snoopAddress := address;
      Cycle(false, snoop, fillReady, returnSlot);
    end;

    rule "cycle with second beat and snoop"
      !quiet & Allowed(fillReady, returnSlot) & snoop != NO_SNOOP & inflight < QUEUE
      & expectBeat1 & !offerValid
    ==>
    begin
      snoopAddress := address;
      Cycle(true, snoop, fillReady, returnSlot);
    end;

    ruleset hit: Address; victim: Address do
      rule "cycle with new swap and snoop"
        !quiet & Allowed(fillReady, returnSlot) & snoop != NO_SNOOP & inflight < QUEUE
        & !expectBeat1 & !offerValid & hit != victim
      ==>
      begin
        offerHit := hit;
        offerVictim := victim;
        snoopAddress := address;
        Cycle(true, snoop, fillReady, returnSlot);
      end;
    end;
  end;
end;

-- START

startstate
begin
  for s: Slot do
    ClearSlot(s);
    undefine ownerTable[s];
    undefine readyOrder[s];
  end;
  ClearHeader();
  beatSlot := SLOTS;
  expectBeat1 := false;
  requestReady := true;
  for q: QueueIndex do undefine queue[q]; end;
  queueCount := 0;
  for q: QueueIndex do undefine responses[q]; end;
  responseCount := 0;
  ClearRead();
  pending.valid := false;
  undefine pending.row;
  undefine pending.id;
  for age: Age do
    window[age].valid := false; undefine window[age].hit; undefine window[age].id;
  end;
  for age: ClosedAge do
    filledLines[age].valid := false; undefine filledLines[age].hit; undefine filledLines[age].id;
  end;
  readyCount := 0;
  offerValid := false;
  undefine offerHit;
  undefine offerVictim;
  receiving := SLOTS;
  inflight := 0;
  undefine snoopAddress;
  quiet := false;
  quietCycles := 0;
  for id: Id do
    swaps[id].open := false;
    undefine swaps[id].hit;
    undefine swaps[id].victim;
    undefine swaps[id].rank;
    swaps[id].started := false;
    for other: Id do swaps[id].blockers[other] := false; end;
  end;
  openCount := 0;
end;

-- PROPERTIES

invariant "open slots never share a line"
  forall s: Slot do forall o: Slot do
    (s != o & slots[s].valid & slots[o].valid & slots[s].phase != WAIT & slots[o].phase != WAIT)
    -> !Overlap(slots[s].hit, slots[s].victim, slots[o].hit, slots[o].victim)
  end end;

invariant "at most one swap waits on a collision"
  forall s: Slot do forall o: Slot do
    (s != o & slots[s].valid & slots[o].valid) -> !(slots[s].phase = WAIT & slots[o].phase = WAIT)
  end end;

invariant "every open swap is in the header or a slot"
  forall id: Id do
    swaps[id].open -> ((header.valid & header.id = id)
      | exists s: Slot do slots[s].valid & slots[s].id = id end)
  end;
