const
  SLOTS: 2;
  ROWS: 4;                         -- two table rows a slot, chosen by the slot's generation
  CREDITS: 2;                      -- router credits to the slice, also the response queue
  BUFFER: 1;                       -- newest records in flops, 16 in the slice
  WINDOW: 4;                       -- cycles a closed swap's lines stay matchable
  IDS: 5;                          -- header, slots and closed swaps in the window
  QUIET_LIMIT: 24;

type
  Address: scalarset(3);
  Slot: 0..SLOTS-1;
  SlotRef: 0..SLOTS;               -- SLOTS stands for none
  Row: 0..ROWS-1;
  Id: scalarset(IDS);
  Rank: 0..SLOTS;
  QueueIndex: 0..CREDITS-1;
  QueueCount: 0..CREDITS;
  BufferIndex: 0..BUFFER-1;
  Age: 0..WINDOW-1;
  SnoopChoice: enum { NO_SNOOP, PROBE, INVALIDATE };
  Answer: enum { MISS, OUTBOUND, INBOUND, FILLED };
  Source: enum { NOWHERE, HEADER, SLOT, WINDOW_ENTRY };
  Phase: enum { ISSUE, DIE, RECEIVE, READY, FILL0, FILL1 };

  SlotEntry: record
    valid: boolean;
    phase: Phase;
    hit: Address;
    victim: Address;
    id: Id;                        -- tracker: L3 ID, also the line records
    held: boolean;
    beat1: boolean;                -- second victim beat staged
    hitInvalid: boolean;
    victimInvalid: boolean;
  end;

  Header: record
    valid: boolean;
    hit: Address;
    victim: Address;
    id: Id;
    held: boolean;
    beat1: boolean;
    hitInvalid: boolean;
    victimInvalid: boolean;
  end;

  WindowEntry: record
    valid: boolean;
    hit: Address;
    victim: Address;
    row: Row;
    id: Id;
    hitInvalid: boolean;
    victimInvalid: boolean;
  end;

  Snoop: record
    address: Address;
    invalidate: boolean;
  end;

  -- A held answer waits on the table row of its swap, or on the intake mark while that
  -- swap has no slot yet.
  Response: record
    valid: boolean;
    held: boolean;
    intake: boolean;
    row: Row;
    fromTable: boolean;
    answer: Answer;
    id: Id;                        -- checker: expected record
  end;

  TableRecord: record
    valid: boolean;
    pending: boolean;              -- not yet written to the macro
    row: Row;
    id: Id;
  end;

  Result: record
    answer: Answer;
    source: Source;
    slot: Slot;
    age: Age;
    id: Id;
    started: boolean;
  end;

  Closed: record
    valid: boolean;
    hit: Address;
    victim: Address;
    id: Id;
    hitInvalid: boolean;
    victimInvalid: boolean;
  end;

  Swap: record
    open: boolean;
    hit: Address;
    victim: Address;
    rank: Rank;
    started: boolean;
    hitInvalid: boolean;
    victimInvalid: boolean;
    blockers: array[Id] of boolean;
  end;

var
  -- SLICE
  slots: array[Slot] of SlotEntry;
  generation: array[Slot] of 0..1;
  header: Header;
  beatSlot: SlotRef;
  expectBeat1: boolean;
  requestReady: boolean;
  queue: array[QueueIndex] of Snoop;
  queueCount: QueueCount;
  read: Response;
  responses: array[QueueIndex] of Response;
  responseCount: QueueCount;
  incoming: TableRecord;
  buffer: array[BufferIndex] of TableRecord;   -- 0 is the oldest
  ownerTable: array[Row] of Id;
  window: array[Age] of WindowEntry;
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
  filledLines: array[Age] of Closed;

-- MATCH

function Overlap(h1: Address; v1: Address; h2: Address; v2: Address): boolean;
begin
  return h1 = h2 | h1 = v2 | v1 = h2 | v1 = v2;
end;

function RowOf(s: Slot): Row;
begin
  return s + SLOTS * generation[s];
end;

function NoMatch(): Result;
var r: Result;
begin
  r.answer := MISS; r.source := NOWHERE; r.slot := 0; r.age := 0; undefine r.id;
  r.started := false;
  return r;
end;

-- The newest holder of the line answers: the header, then a slot, then a closed swap, whose
-- victim answers ahead of a hit line. An invalidated line matches nothing.
function MatchSnoop(a: Address): Result;
var r: Result;
begin
  r := NoMatch();
  if header.valid then
    if header.victim = a & !header.victimInvalid then
      r.answer := OUTBOUND; r.source := HEADER; r.id := header.id;
    elsif header.hit = a & !header.hitInvalid then
      r.answer := INBOUND; r.source := HEADER; r.id := header.id;
    end;
  end;
  for s: Slot do
    if r.answer = MISS & slots[s].valid then
      if slots[s].victim = a & !slots[s].victimInvalid then
        r.answer := OUTBOUND; r.source := SLOT; r.slot := s; r.id := slots[s].id;
      elsif slots[s].hit = a & !slots[s].hitInvalid then
        r.answer := INBOUND; r.source := SLOT; r.slot := s; r.id := slots[s].id;
        r.started := slots[s].phase = FILL0 | slots[s].phase = FILL1;
      end;
    end;
  end;
  for age: Age do
    if r.answer = MISS & window[age].valid & window[age].victim = a & !window[age].victimInvalid then
      r.answer := OUTBOUND; r.source := WINDOW_ENTRY; r.age := age; r.id := window[age].id;
    end;
  end;
  for age: Age do
    if r.answer = MISS & window[age].valid & window[age].hit = a & !window[age].hitInvalid then
      r.answer := FILLED; r.source := WINDOW_ENTRY; r.age := age; r.id := window[age].id;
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
  r := NoMatch();
  best := 0;
  for id: Id do
    if swaps[id].open & (r.answer = MISS | swaps[id].rank > best) then
      if swaps[id].victim = a & !swaps[id].victimInvalid then
        best := swaps[id].rank; r.id := id; r.answer := OUTBOUND; r.source := SLOT;
      elsif swaps[id].hit = a & !swaps[id].hitInvalid then
        best := swaps[id].rank; r.id := id; r.answer := INBOUND; r.source := SLOT;
        r.started := swaps[id].started | FillOffered(id);
      end;
    end;
  end;
  for age: Age do
    if r.answer = MISS & filledLines[age].valid & filledLines[age].victim = a
       & !filledLines[age].victimInvalid then
      r.answer := OUTBOUND; r.source := WINDOW_ENTRY; r.age := age; r.id := filledLines[age].id;
    end;
  end;
  for age: Age do
    if r.answer = MISS & filledLines[age].valid & filledLines[age].hit = a
       & !filledLines[age].hitInvalid then
      r.answer := FILLED; r.source := WINDOW_ENTRY; r.age := age; r.id := filledLines[age].id;
    end;
  end;
  return r;
end;

-- HELPERS

function NeedsHold(r: Result; invalidate: boolean): boolean;
begin
  return invalidate & r.answer = INBOUND & !r.started;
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
    if !slots[s].valid then
      return s;
    end;
  end;
  return SLOTS;
end;

function FillBusy(): boolean;
begin
  return exists s: Slot do slots[s].valid & (slots[s].phase = FILL0 | slots[s].phase = FILL1) end;
end;

function WriteReady(): boolean;
begin
  return !buffer[0].pending & !incoming.valid;
end;

function RowLive(r: Row): boolean;
begin
  return (exists s: Slot do slots[s].valid & RowOf(s) = r end)
    | (exists age: Age do window[age].valid & window[age].row = r end)
    | (read.valid & read.fromTable & read.row = r);
end;

function Idle(): boolean;
begin
  return queueCount = 0 & responseCount = 0 & !read.valid & !header.valid & !offerValid & !expectBeat1
    & !incoming.valid & (forall b: BufferIndex do !buffer[b].pending end)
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
  slots[s].hitInvalid := false;
  slots[s].victimInvalid := false;
end;

procedure ClearHeader();
begin
  header.valid := false;
  undefine header.hit;
  undefine header.victim;
  undefine header.id;
  header.held := false;
  header.beat1 := false;
  header.hitInvalid := false;
  header.victimInvalid := false;
end;

procedure ClearResponse(var r: Response);
begin
  r.valid := false;
  r.held := false;
  r.intake := false;
  undefine r.row;
  r.fromTable := false;
  undefine r.answer;
  undefine r.id;
end;

procedure ClearRecord(var r: TableRecord);
begin
  r.valid := false;
  r.pending := false;
  undefine r.row;
  undefine r.id;
end;

procedure ClearWindow(var w: WindowEntry);
begin
  w.valid := false;
  undefine w.hit; undefine w.victim; undefine w.row; undefine w.id;
  w.hitInvalid := false; w.victimInvalid := false;
end;

procedure ClearClosed(var c: Closed);
begin
  c.valid := false;
  undefine c.hit; undefine c.victim; undefine c.id;
  c.hitInvalid := false; c.victimInvalid := false;
end;

procedure ShiftWindows();
begin
  for age := WINDOW-1 to 1 by -1 do
    window[age] := window[age-1];
    filledLines[age] := filledLines[age-1];
  end;
  ClearWindow(window[0]);
  ClearClosed(filledLines[0]);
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
  swaps[id].hitInvalid := false;
  swaps[id].victimInvalid := false;
  openCount := openCount - 1;
end;

function NewId(): Id;
begin
  for id: Id do
    if !swaps[id].open
       & !(exists age: Age do filledLines[age].valid & filledLines[age].id = id end) then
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
  swaps[id].hitInvalid := false;
  swaps[id].victimInvalid := false;
  for other: Id do
    swaps[id].blockers[other] := other != id & swaps[other].open
      & Overlap(swaps[other].hit, swaps[other].victim, hit, victim);
  end;
  openCount := openCount + 1;
end;

-- The checker's invalidated bit for the line that answered.
procedure MarkExpected(e: Result);
begin
  if e.source = SLOT then
    if e.answer = OUTBOUND then swaps[e.id].victimInvalid := true; else swaps[e.id].hitInvalid := true; end;
  elsif e.source = WINDOW_ENTRY then
    if e.answer = OUTBOUND then filledLines[e.age].victimInvalid := true; else filledLines[e.age].hitInvalid := true; end;
  end;
end;

-- The slice's invalidated bit for the line that answered.
procedure MarkMatch(m: Result);
begin
  if m.source = HEADER then
    if m.answer = OUTBOUND then header.victimInvalid := true; else header.hitInvalid := true; end;
  elsif m.source = SLOT then
    if m.answer = OUTBOUND then slots[m.slot].victimInvalid := true; else slots[m.slot].hitInvalid := true; end;
  elsif m.source = WINDOW_ENTRY then
    if m.answer = OUTBOUND then window[m.age].victimInvalid := true; else window[m.age].hitInvalid := true; end;
  end;
end;

-- CYCLE

-- In quiet cycles L3 starts no swap, no snoop arrives, L3 takes every fill beat and the
-- stacked die answers its oldest command, so the slice must drain within QUIET_LIMIT cycles.
procedure Cycle(newOffer: boolean; snoop: SnoopChoice; fillReady: boolean; returnSlot: SlotRef);
var
  taken: boolean;
  takenBeat0: boolean;
  takenBeat1: boolean;
  allocate: boolean;
  allocSlot: SlotRef;
  match: Result;
  expect: Result;
  hold: boolean;
  bufferHit: boolean;
  portRead: boolean;
  written: boolean;
  freed: SlotRef;
  freedId: Id;
  freedRow: Row;
  releaseHeld: boolean;
  released: boolean;
  queued: QueueCount;
  snoopIn: Snoop;
  newId: Id;
  nextRead: Response;
begin
  -- L3 request port
  if newOffer then
    offerValid := true;
  end;
  taken := offerValid & requestReady;
  takenBeat0 := taken & !expectBeat1;
  takenBeat1 := taken & expectBeat1;

  -- The allocation is decided from registers: a slot freed or a collision ended by a last
  -- fill beat in this cycle is seen in the next.
  allocSlot := FreeSlot();
  allocate := header.valid & allocSlot != SLOTS & !HeaderCollides() & WriteReady();

  -- table read of the snoop matched last cycle
  -- The newest buffered record of the row answers, but not the one that a new record
  -- replaces in this cycle. A read that misses the buffer takes the macro's port, and the
  -- pending write waits.
  portRead := false;
  if read.valid & read.fromTable then
    bufferHit := false;
    for b: BufferIndex do
      if buffer[b].valid & buffer[b].row = read.row & !(incoming.valid & b = 0) then
        bufferHit := true;
        assert buffer[b].id = read.id
          | (exists n: BufferIndex do n > b & buffer[n].valid & buffer[n].row = read.row end)
          "buffered record belongs to another swap";
      end;
    end;
    if !bufferHit then
      portRead := true;
      assert ownerTable[read.row] = read.id "table row holds another swap's record";
    end;
  end;

  -- table write in a cycle without a read
  written := false;
  for b: BufferIndex do
    if !written & !portRead & buffer[b].pending then
      ownerTable[buffer[b].row] := buffer[b].id;
      buffer[b].pending := false;
      written := true;
    end;
  end;

  -- a record enters the buffer in the cycle after its allocation
  if incoming.valid then
    assert !buffer[0].pending "record left the buffer before its write";
    for b: BufferIndex do
      if b < BUFFER-1 then buffer[b] := buffer[b+1]; end;
    end;
    buffer[BUFFER-1] := incoming;
    buffer[BUFFER-1].pending := true;
    ClearRecord(incoming);
  end;

  -- responses leave in order, and a held answer keeps its place
  queued := responseCount;
  if responseCount > 0 & !responses[0].held then
    for q := 0 to CREDITS-2 do
      responses[q] := responses[q+1];
    end;
    ClearResponse(responses[CREDITS-1]);
    responseCount := responseCount - 1;
    inflight := inflight - 1;
  end;
  if read.valid then
    if read.held | queued > 0 then
      assert responseCount < CREDITS "response queue overflow";
      responses[responseCount] := read;
      responseCount := responseCount + 1;
    else
      inflight := inflight - 1;
    end;
  end;
  ClearResponse(read);
  ClearResponse(nextRead);

  -- match stage
  if queueCount > 0 then
    match := MatchSnoop(queue[0].address);
    expect := Expected(queue[0].address);
    assert match.answer = expect.answer "snoop answer differs from the rule for its match cycle";
    assert match.answer = MISS | match.id = expect.id "snoop answer names another swap";
    hold := NeedsHold(match, queue[0].invalidate);
    assert hold = NeedsHold(expect, queue[0].invalidate) "hold decision differs from the fill-start rule";
    if queue[0].invalidate & match.answer != MISS then
      MarkMatch(match);
      MarkExpected(expect);
    end;
    if hold then
      if match.source = SLOT then
        slots[match.slot].held := true;
      else
        header.held := true;
      end;
    end;
    nextRead.valid := true;
    nextRead.held := hold;
    nextRead.intake := hold & match.source = HEADER;
    nextRead.fromTable := match.source = SLOT | match.source = WINDOW_ENTRY;
    if match.source = SLOT then
      nextRead.row := RowOf(match.slot);
    elsif match.source = WINDOW_ENTRY then
      nextRead.row := window[match.age].row;
    end;
    nextRead.answer := match.answer;
    if match.answer != MISS then nextRead.id := match.id; end;
    for q := 0 to CREDITS-2 do
      queue[q] := queue[q+1];
    end;
    undefine queue[CREDITS-1];
    queueCount := queueCount - 1;
  end;
  read := nextRead;

  -- A snoop matched after its own match cycle can miss a line that filled and left its
  -- window after L3's lookup for it.
  assert queueCount = 0 "snoop not matched in its own match cycle";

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
  ShiftWindows();
  if freed != SLOTS then
    freedId := slots[freed].id;
    freedRow := RowOf(freed);
    assert swaps[freedId].hit = slots[freed].hit "fill address is not the swap's hit line";
    releaseHeld := slots[freed].held;
    window[0].valid := true;
    window[0].hit := slots[freed].hit;
    window[0].victim := slots[freed].victim;
    window[0].row := freedRow;
    window[0].id := freedId;
    window[0].hitInvalid := slots[freed].hitInvalid;
    window[0].victimInvalid := slots[freed].victimInvalid;
    filledLines[0].valid := true;
    filledLines[0].hit := swaps[freedId].hit;
    filledLines[0].victim := swaps[freedId].victim;
    filledLines[0].id := freedId;
    filledLines[0].hitInvalid := swaps[freedId].hitInvalid;
    filledLines[0].victimInvalid := swaps[freedId].victimInvalid;
    CloseSwap(freedId);
    ClearSlot(freed);
  end;

  -- The released answer becomes filled with the record that it read, whether it stands in
  -- the queue or still in the read stage.
  if freed != SLOTS then
    released := false;
    for q: QueueIndex do
      if q < responseCount then
        if responses[q].held & !responses[q].intake & responses[q].row = freedRow then
          assert releaseHeld "answer waits on a swap whose held bit is clear";
          assert responses[q].id = freedId "release meant for another swap";
          responses[q].held := false;
          responses[q].answer := FILLED;
          released := true;
        end;
      end;
    end;
    if read.valid & read.held & !read.intake & read.row = freedRow then
      assert releaseHeld "answer waits on a swap whose held bit is clear";
      assert read.id = freedId "release meant for another swap";
      read.held := false;
      read.answer := FILLED;
      released := true;
    end;
    assert released = releaseHeld "held bit without a held answer";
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

  -- allocation from the intake header
  -- Held answers on the intake mark take the new row, and the swap keeps the invalidated
  -- bits that it gained in intake.
  if allocate then
    assert !slots[allocSlot].valid "slot allocated twice";
    generation[allocSlot] := 1 - generation[allocSlot];
    slots[allocSlot].valid := true;
    slots[allocSlot].phase := ISSUE;
    slots[allocSlot].hit := header.hit;
    slots[allocSlot].victim := header.victim;
    slots[allocSlot].id := header.id;
    slots[allocSlot].held := header.held;
    slots[allocSlot].beat1 := header.beat1;
    slots[allocSlot].hitInvalid := header.hitInvalid;
    slots[allocSlot].victimInvalid := header.victimInvalid;
    incoming.valid := true;
    incoming.pending := true;
    incoming.row := RowOf(allocSlot);
    incoming.id := header.id;
    for q: QueueIndex do
      if q < responseCount then
        if responses[q].intake then
          responses[q].intake := false;
          responses[q].row := RowOf(allocSlot);
        end;
      end;
    end;
    if read.valid & read.intake then
      read.intake := false;
      read.row := RowOf(allocSlot);
    end;
    if expectBeat1 & !header.beat1 then
      beatSlot := allocSlot;
    end;
    ClearHeader();
  end;

  -- beats taken
  if takenBeat1 then
    if header.valid then
      header.beat1 := true;
    else
      assert beatSlot != SLOTS "second beat taken without a staging row";
      slots[beatSlot].beat1 := true;
    end;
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
    header.beat1 := false;
    header.hitInvalid := false;
    header.victimInvalid := false;
    expectBeat1 := true;
  end;
  if taken then
    offerValid := false;
    undefine offerHit; undefine offerVictim;
  end;

  -- snoop from the router
  if snoop != NO_SNOOP then
    snoopIn.address := snoopAddress;
    undefine snoopAddress;
    snoopIn.invalidate := snoop = INVALIDATE;
    assert queueCount < CREDITS "snoop queue overflow";
    queue[queueCount] := snoopIn;
    queueCount := queueCount + 1;
    inflight := inflight + 1;
  end;

  -- unused table rows and records
  for r: Row do
    if !RowLive(r) then
      undefine ownerTable[r];
    end;
  end;
  for b: BufferIndex do
    if buffer[b].valid & !buffer[b].pending & !RowLive(buffer[b].row) then
      ClearRecord(buffer[b]);
    end;
  end;

  -- registered ready
  requestReady := takenBeat0 | expectBeat1 | !header.valid;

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
      !quiet & Allowed(fillReady, returnSlot) & snoop != NO_SNOOP & inflight < CREDITS
    ==>
    begin
      snoopAddress := address;
      Cycle(false, snoop, fillReady, returnSlot);
    end;

    rule "cycle with second beat and snoop"
      !quiet & Allowed(fillReady, returnSlot) & snoop != NO_SNOOP & inflight < CREDITS
      & expectBeat1 & !offerValid
    ==>
    begin
      snoopAddress := address;
      Cycle(true, snoop, fillReady, returnSlot);
    end;

    ruleset hit: Address; victim: Address do
      rule "cycle with new swap and snoop"
        !quiet & Allowed(fillReady, returnSlot) & snoop != NO_SNOOP & inflight < CREDITS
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
    generation[s] := 0;
    undefine readyOrder[s];
  end;
  for r: Row do
    undefine ownerTable[r];
  end;
  ClearHeader();
  beatSlot := SLOTS;
  expectBeat1 := false;
  requestReady := true;
  for q: QueueIndex do undefine queue[q]; end;
  queueCount := 0;
  for q: QueueIndex do ClearResponse(responses[q]); end;
  responseCount := 0;
  ClearResponse(read);
  ClearRecord(incoming);
  for b: BufferIndex do ClearRecord(buffer[b]); end;
  for age: Age do
    ClearWindow(window[age]);
    ClearClosed(filledLines[age]);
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
    swaps[id].hitInvalid := false;
    swaps[id].victimInvalid := false;
    for other: Id do swaps[id].blockers[other] := false; end;
  end;
  openCount := 0;
end;

-- PROPERTIES

invariant "open slots never share a line"
  forall s: Slot do forall o: Slot do
    (s != o & slots[s].valid & slots[o].valid)
    -> !Overlap(slots[s].hit, slots[s].victim, slots[o].hit, slots[o].victim)
  end end;

invariant "every open swap is in the header or a slot"
  forall id: Id do
    swaps[id].open -> ((header.valid & header.id = id)
      | exists s: Slot do slots[s].valid & slots[s].id = id end)
  end;
