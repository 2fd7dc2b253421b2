-- Bolson-CLB tag pipeline cycle model

const
  SetCount: 2;
  SectorCount: 3;
  SlotCount: 2;
  SegmentCount: 3;
  EntryCount: 2;
  WriteBufferCount: 1;
  EvictCount: 1;
  QueueSlots: 3;
  ResponseSlots: 1;
  PoolSize: 2;
  RequestBudget: 4;

  -- Rules removed for the counterexamples, all false for the checked plan
  WithoutFlightHazard: false;
  WithoutMergeLimit: false;
  WithoutFreeLockStart: false;
  WithoutReservation: false;

  -- Set to a case number to print the shortest trace that reaches it
  TraceCase: 0;

type
  SetIndex: 0..SetCount-1;
  Sector: 0..SectorCount-1;
  Data: 0..3;
  Mask: 1..3;
  Length: 1..2;
  Segment: 0..SegmentCount-1;
  Slot: 0..SlotCount-1;
  Entry: 0..EntryCount-1;
  Evict: 0..EvictCount-1;
  PoolIndex: 0..PoolSize-1;
  QueueIndex: 0..QueueSlots-1;
  QueueCount: 0..QueueSlots;

  Request: record
    valid: boolean;
    write: boolean;
    sector: Sector;
    mask: Mask;
    data: Data;
  end;

  TagSlot: record
    valid: boolean;
    dirty: boolean;
    sector: Sector;
    start: Segment;
    length: Length;
  end;

  TagRow: array[Slot] of TagSlot;

  StoredSegment: record
    sector: Sector;
    data: Data;
    first: Segment;
    length: Length;
  end;

  Frame: array[Segment] of StoredSegment;

  Operation: enum { OpRead, OpEvictRead, OpMerge, OpWrite };

  Command: record
    valid: boolean;
    op: Operation;
    slot: Slot;
    start: Segment;
    length: Length;
    sector: Sector;
    data: Data;
    mask: Mask;
    target: Evict;
  end;

  StageKind: enum { StageEmpty, StageLookup, StageBank };

  -- One register of edges 2 and 3
  Stage: record
    kind: StageKind;
    set: SetIndex;
    write: boolean;
    sector: Sector;
    mask: Mask;
    data: Data;
    entry: Entry;
    hit: 0..SlotCount;
    start: Segment;
    length: Length;
    command: Command;
  end;

  EntryState: enum { EntryFree, EntryReserved, EntryUnsent, EntrySent, EntryFilled, EntryInstalling };

  MissEntry: record
    state: EntryState;
    write: boolean;
    sector: Sector;
    mask: Mask;
    data: Data;
    length: Length;
  end;

  MergeRegister: record
    valid: boolean;
    slot: Slot;
    set: SetIndex;
    sector: Sector;
    length: Length;
    data: Data;
  end;

  EvictState: enum { EvictFree, EvictReserved, EvictFull };

  EvictEntry: record
    state: EvictState;
    sector: Sector;
    data: Data;
  end;

  PoolState: enum { PoolFree, PoolFill };

  PoolEntry: record
    state: PoolState;
    sector: Sector;
    entry: Entry;
    data: Data;
  end;

  Fill: record
    valid: boolean;
    sector: Sector;
    entry: Entry;
    data: Data;
    length: Length;
  end;

  JobKind: enum { JobIdle, JobMergeDone, JobGrow, JobFill };
  JobStep: enum { StepRead, StepWork, StepLock };

  AllocJob: record
    kind: JobKind;
    step: JobStep;
    set: SetIndex;
    slot: Slot;
    entry: Entry;
    sector: Sector;
    data: Data;
    length: Length;
    dirty: boolean;
    row: TagRow;
  end;

var
  requestsLeft: 0..RequestBudget;
  finished: boolean;

  port: Request;
  tagStage: Request;
  edge2: Stage;
  edge3: Stage;
  edge4: Command;
  queue: array[QueueIndex] of Command;
  queueCount: QueueCount;

  tagRows: array[SetIndex] of TagRow;
  frames: array[SetIndex] of Frame;
  locks: array[SetIndex] of boolean;
  roundRobin: Slot;
  mergeOutstanding: boolean;
  mergeResult: MergeRegister;
  grow: MergeRegister;
  alloc: AllocJob;

  entries: array[Entry] of MissEntry;
  sendOrder: array[Entry] of Entry;
  sendCount: 0..EntryCount;
  fillPort: Fill;

  responseSlotsUsed: 0..ResponseSlots;
  responseQueue: 0..ResponseSlots;
  fillResponse: boolean;
  responsePort: boolean;

  evictions: array[Evict] of EvictEntry;
  pool: array[PoolIndex] of PoolEntry;
  dram: array[Sector] of Data;

-- Sectors 0 and 1 share set 0, sector 2 has set 1, all in one bank

function SetOf(sector: Sector): SetIndex;
begin
  if sector < 2 then
    return 0;
  end;
  return 1;
end;

-- Every data value is held relative to the latest accepted write of its sector

function BitOf(value: Data; position: 0..1): 0..1;
begin
  if position = 0 then
    return value % 2;
  end;
  return value / 2;
end;

function MergeBytes(old: Data; new: Data; mask: Mask): Data;
var result: Data;
begin
  result := 0;
  for position: 0..1 do
    if BitOf(mask, position) = 1 then
      result := result + BitOf(new, position) * (position + 1);
    else
      result := result + BitOf(old, position) * (position + 1);
    end;
  end;
  return result;
end;

function Toggle(value: Data; mask: Mask): Data;
begin
  return MergeBytes(value, 3 - value, mask);
end;

procedure Trace(number: 1..19; reached: boolean);
begin
  if reached then
    assert TraceCase != number "trace of the requested case";
  end;
end;

-- Frame helpers

function Decodes(set: SetIndex; start: Segment; length: Length; sector: Sector): boolean;
begin
  if start + length > SegmentCount | isundefined(frames[set][start].sector) then
    return false;
  end;
  for k: Segment do
    if k >= start & k < start + length then
      if isundefined(frames[set][k].sector) then
        return false;
      end;
      if frames[set][k].sector != sector | frames[set][k].data != frames[set][start].data
         | frames[set][k].first != start | frames[set][k].length != length then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure StoreSector(start: Segment; length: Length; sector: Sector; value: Data);
begin
  for k: Segment do
    if k >= start & k < start + length then
      frames[SetOf(sector)][k].sector := sector;
      frames[SetOf(sector)][k].data := value;
      frames[SetOf(sector)][k].first := start;
      frames[SetOf(sector)][k].length := length;
    end;
  end;
end;

function InRange(k: Segment; start: Segment; length: Length): boolean;
begin
  return k >= start & k < start + length;
end;

function StageReads(stage: Stage; set: SetIndex; k: Segment): boolean;
begin
  if stage.kind = StageBank then
    if stage.command.op = OpEvictRead & stage.set = set then
      return InRange(k, stage.command.start, stage.command.length);
    end;
  end;
  return false;
end;

function Covered(set: SetIndex; k: Segment): boolean;
begin
  for s: Slot do
    if tagRows[set][s].valid then
      if InRange(k, tagRows[set][s].start, tagRows[set][s].length) then
        return true;
      end;
    end;
  end;
  if edge3.kind = StageLookup then
    if edge3.set = set & edge3.hit < SlotCount then
      if InRange(k, edge3.start, edge3.length) then
        return true;
      end;
    end;
  end;
  if StageReads(edge2, set, k) | StageReads(edge3, set, k) then
    return true;
  end;
  if edge4.valid then
    if edge4.op != OpWrite & SetOf(edge4.sector) = set then
      if InRange(k, edge4.start, edge4.length) then
        return true;
      end;
    end;
  end;
  for c: QueueIndex do
    if c < queueCount then
      if queue[c].op != OpWrite & SetOf(queue[c].sector) = set then
        if InRange(k, queue[c].start, queue[c].length) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Forget segments that nothing can read again, so equal states compare equal
procedure Tidy();
begin
  for set: SetIndex do
    for k: Segment do
      if !Covered(set, k) then
        undefine frames[set][k];
      end;
    end;
  end;
end;

-- Tag row helpers

procedure ClearSlot(var row: TagRow; s: Slot);
begin
  undefine row[s];
  row[s].valid := false;
end;

function HitSlot(row: TagRow; sector: Sector): 0..SlotCount;
begin
  for s: Slot do
    if row[s].valid then
      if row[s].sector = sector then
        return s;
      end;
    end;
  end;
  return SlotCount;
end;

function FreeSlot(row: TagRow): 0..SlotCount;
begin
  for s: Slot do
    if !row[s].valid then
      return s;
    end;
  end;
  return SlotCount;
end;

function SegmentUsed(row: TagRow; k: Segment): boolean;
begin
  for s: Slot do
    if row[s].valid then
      if InRange(k, row[s].start, row[s].length) then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreeRun(row: TagRow; length: Length): 0..SegmentCount;
var fits: boolean;
begin
  for start: Segment do
    if start + length <= SegmentCount then
      fits := true;
      for k: Segment do
        if InRange(k, start, length) & SegmentUsed(row, k) then
          fits := false;
        end;
      end;
      if fits then
        return start;
      end;
    end;
  end;
  return SegmentCount;
end;

function Victim(row: TagRow; pointer: Slot): 0..SlotCount;
begin
  for step: Slot do
    if row[(pointer + step) % SlotCount].valid then
      return (pointer + step) % SlotCount;
    end;
  end;
  return SlotCount;
end;

-- Credits and tables

function CreditsInFlight(): QueueCount;
var count: QueueCount;
begin
  count := queueCount;
  if edge4.valid then
    count := count + 1;
  end;
  if edge3.kind = StageLookup | edge3.kind = StageBank then
    count := count + 1;
  end;
  if edge2.kind = StageLookup | edge2.kind = StageBank then
    count := count + 1;
  end;
  return count;
end;

function FreeCredits(): QueueCount;
begin
  return QueueSlots - CreditsInFlight();
end;

function FreeEntry(): 0..EntryCount;
begin
  for e: Entry do
    if entries[e].state = EntryFree then
      return e;
    end;
  end;
  return EntryCount;
end;

function WriteEntries(): 0..EntryCount;
var count: 0..EntryCount;
begin
  count := 0;
  for e: Entry do
    if entries[e].state != EntryFree then
      if entries[e].write then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function FreeEviction(): 0..EvictCount;
begin
  for i: Evict do
    if evictions[i].state = EvictFree then
      return i;
    end;
  end;
  return EvictCount;
end;

function FreePool(): 0..PoolSize;
begin
  for p: PoolIndex do
    if pool[p].state = PoolFree then
      return p;
    end;
  end;
  return PoolSize;
end;

procedure RemovePool(p: PoolIndex);
begin
  for q: PoolIndex do
    if q >= p & q + 1 < PoolSize then
      pool[q] := pool[q + 1];
    end;
  end;
  undefine pool[PoolSize - 1];
  pool[PoolSize - 1].state := PoolFree;
end;

procedure FreeEntrySlot(e: Entry);
begin
  undefine entries[e];
  entries[e].state := EntryFree;
end;

procedure IdleAlloc();
begin
  undefine alloc;
  alloc.kind := JobIdle;
end;

procedure ClearRegister(var register: MergeRegister);
begin
  undefine register;
  register.valid := false;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.kind := StageEmpty;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure ClearFill(var fill: Fill);
begin
  undefine fill;
  fill.valid := false;
end;

procedure ClearCommand(var command: Command);
begin
  undefine command;
  command.valid := false;
end;

procedure ToggleStage(var stage: Stage; sector: Sector; mask: Mask);
begin
  if stage.kind = StageLookup then
    if stage.sector = sector then
      stage.data := Toggle(stage.data, mask);
      if stage.write then
        stage.data := MergeBytes(0, stage.data, stage.mask);
      end;
    end;
  end;
  if stage.kind = StageBank then
    if stage.command.op = OpWrite & stage.command.sector = sector then
      stage.command.data := Toggle(stage.command.data, mask);
    end;
  end;
end;

-- A new write makes every other copy of its sector older in the written bytes
procedure WriteAccepted(sector: Sector; mask: Mask);
begin
  dram[sector] := Toggle(dram[sector], mask);

  for k: Segment do
    if !isundefined(frames[SetOf(sector)][k].sector) then
      if frames[SetOf(sector)][k].sector = sector then
        frames[SetOf(sector)][k].data := Toggle(frames[SetOf(sector)][k].data, mask);
      end;
    end;
  end;

  for i: Evict do
    if evictions[i].state = EvictFull then
      if evictions[i].sector = sector then
        evictions[i].data := Toggle(evictions[i].data, mask);
      end;
    end;
  end;

  for p: PoolIndex do
    if pool[p].state = PoolFill then
      if pool[p].sector = sector then
        pool[p].data := Toggle(pool[p].data, mask);
      end;
    end;
  end;

  if fillPort.valid then
    if fillPort.sector = sector then
      fillPort.data := Toggle(fillPort.data, mask);
    end;
  end;

  for e: Entry do
    if entries[e].state != EntryFree then
      if entries[e].sector = sector then
        entries[e].data := Toggle(entries[e].data, mask);
        if entries[e].write & entries[e].state != EntryFilled & entries[e].state != EntryInstalling then
          entries[e].data := MergeBytes(0, entries[e].data, entries[e].mask);
        end;
      end;
    end;
  end;

  if tagStage.valid then
    if tagStage.sector = sector then
      tagStage.data := Toggle(tagStage.data, mask);
      if tagStage.write then
        tagStage.data := MergeBytes(0, tagStage.data, tagStage.mask);
      end;
    end;
  end;

  ToggleStage(edge2, sector, mask);
  ToggleStage(edge3, sector, mask);

  if edge4.valid then
    if edge4.sector = sector & edge4.op != OpEvictRead then
      edge4.data := Toggle(edge4.data, mask);
      if edge4.op = OpMerge then
        edge4.data := MergeBytes(0, edge4.data, edge4.mask);
      end;
    end;
  end;

  for c: QueueIndex do
    if c < queueCount then
      if queue[c].sector = sector & queue[c].op != OpEvictRead then
        queue[c].data := Toggle(queue[c].data, mask);
        if queue[c].op = OpMerge then
          queue[c].data := MergeBytes(0, queue[c].data, queue[c].mask);
        end;
      end;
    end;
  end;

  if alloc.kind = JobFill | alloc.kind = JobGrow then
    if alloc.sector = sector then
      alloc.data := Toggle(alloc.data, mask);
    end;
  end;

  if grow.valid then
    if grow.sector = sector then
      grow.data := Toggle(grow.data, mask);
    end;
  end;
end;

startstate
begin
  requestsLeft := RequestBudget;
  finished := false;
  ClearRequest(port);
  ClearRequest(tagStage);
  ClearStage(edge2);
  ClearStage(edge3);
  ClearCommand(edge4);
  undefine queue;
  queueCount := 0;
  for set: SetIndex do
    for s: Slot do
      ClearSlot(tagRows[set], s);
    end;
    locks[set] := false;
  end;
  undefine frames;
  roundRobin := 0;
  mergeOutstanding := false;
  ClearRegister(mergeResult);
  ClearRegister(grow);
  IdleAlloc();
  for e: Entry do
    FreeEntrySlot(e);
  end;
  undefine sendOrder;
  sendCount := 0;
  ClearFill(fillPort);
  responseSlotsUsed := 0;
  responseQueue := 0;
  fillResponse := false;
  responsePort := false;
  for i: Evict do
    undefine evictions[i];
    evictions[i].state := EvictFree;
  end;
  for p: PoolIndex do
    undefine pool[p];
    pool[p].state := PoolFree;
  end;
  for s: Sector do
    dram[s] := 0;
  end;
end;

-- Tag stage hazards

function SameSectorInFlight(sector: Sector): boolean;
begin
  if WithoutFlightHazard then
    return false;
  end;
  if edge2.kind = StageLookup then
    if edge2.sector = sector then
      return true;
    end;
  end;
  if edge3.kind = StageLookup then
    if edge3.sector = sector then
      return true;
    end;
  end;
  return false;
end;

function SectorHeld(sector: Sector): boolean;
begin
  for e: Entry do
    if entries[e].state != EntryFree & entries[e].state != EntryReserved then
      if entries[e].sector = sector then
        return true;
      end;
    end;
  end;
  for i: Evict do
    if evictions[i].state != EvictFree then
      if evictions[i].sector = sector then
        return true;
      end;
    end;
  end;
  return false;
end;

function TagStageMayLeave(): boolean;
var request: Request;
begin
  request := tagStage;
  if !request.valid then
    return false;
  end;
  if SameSectorInFlight(request.sector) | SectorHeld(request.sector) then
    return false;
  end;
  if locks[SetOf(request.sector)] then
    return false;
  end;
  if request.write & mergeOutstanding & !WithoutMergeLimit then
    return false;
  end;
  if WithoutReservation then
    return FreeEntry() < EntryCount;
  end;
  if FreeCredits() < 2 | FreeEntry() = EntryCount then
    return false;
  end;
  if !request.write & responseSlotsUsed = ResponseSlots then
    return false;
  end;
  if request.write & WriteEntries() >= WriteBufferCount then
    return false;
  end;
  return true;
end;

-- Alloc

function FilledEntry(): 0..EntryCount;
begin
  for e: Entry do
    if entries[e].state = EntryFilled then
      if WithoutFreeLockStart | !locks[SetOf(entries[e].sector)] then
        return e;
      end;
    end;
  end;
  return EntryCount;
end;

-- The tag row write is returned rather than stored, because the caller must
-- apply it after the lookup that is at edge 2 in this cycle
procedure AllocCycle(var injected: Stage; var slotTaken: boolean; var written: boolean; var row: TagRow);
var v: 0..SlotCount;
    s: Slot;
    e: 0..EntryCount;
    i: Evict;
begin
  ClearStage(injected);
  slotTaken := false;
  written := false;

  -- Start a job
  if alloc.kind = JobIdle then
    e := FilledEntry();
    if mergeResult.valid then
      alloc.kind := JobMergeDone;
      alloc.set := mergeResult.set;
      alloc.slot := mergeResult.slot;
      alloc.length := mergeResult.length;
    elsif grow.valid then
      alloc.kind := JobGrow;
      alloc.set := grow.set;
      alloc.slot := grow.slot;
      alloc.sector := grow.sector;
      alloc.data := grow.data;
      alloc.length := grow.length;
      alloc.dirty := true;
    elsif e < EntryCount then
      alloc.kind := JobFill;
      alloc.entry := e;
      alloc.set := SetOf(entries[e].sector);
      alloc.sector := entries[e].sector;
      alloc.data := entries[e].data;
      alloc.length := entries[e].length;
      alloc.dirty := entries[e].write;
      entries[e].state := EntryInstalling;
    end;
    if alloc.kind = JobIdle then
      return;
    end;
    alloc.step := StepLock;
  end;

  -- Take the set lock with the tag read
  if alloc.step = StepLock then
    if alloc.kind != JobFill | !locks[alloc.set] then
      if alloc.kind = JobFill then
        locks[alloc.set] := true;
      end;
      alloc.step := StepRead;
      slotTaken := true;
      return;
    end;
  end;

  -- The set is locked, so the row cannot change after the tag read
  if alloc.step = StepRead then
    alloc.row := tagRows[alloc.set];
    alloc.step := StepWork;
    if alloc.kind = JobGrow then
      ClearSlot(alloc.row, alloc.slot);
    end;
  end;

  if alloc.step != StepWork then
    return;
  end;

  -- Merge done: the tag row write ends the lock
  if alloc.kind = JobMergeDone then
    alloc.row[alloc.slot].length := alloc.length;
    alloc.row[alloc.slot].dirty := true;
    slotTaken := true;
    written := true;
    row := alloc.row;
    locks[alloc.set] := false;
    mergeOutstanding := false;
    ClearRegister(mergeResult);
    IdleAlloc();
    return;
  end;

  -- Placement of a fill or a grown sector
  if FreeSlot(alloc.row) = SlotCount | FreeRun(alloc.row, alloc.length) = SegmentCount then
    v := Victim(alloc.row, roundRobin);
    assert v < SlotCount "no victim in a frame that has no room";
    if alloc.row[v].dirty then
      if FreeEviction() < EvictCount & FreeCredits() >= 1 then
        i := FreeEviction();
        evictions[i].state := EvictReserved;
        evictions[i].sector := alloc.row[v].sector;
        slotTaken := true;
        injected.kind := StageBank;
        injected.set := alloc.set;
        injected.command.valid := true;
        injected.command.op := OpEvictRead;
        injected.command.start := alloc.row[v].start;
        injected.command.length := alloc.row[v].length;
        injected.command.sector := alloc.row[v].sector;
        injected.command.target := i;
        ClearSlot(alloc.row, v);
        roundRobin := (v + 1) % SlotCount;
      end;
    else
      ClearSlot(alloc.row, v);
      roundRobin := (v + 1) % SlotCount;
    end;
    return;
  end;

  if FreeCredits() >= 1 then
    assert HitSlot(alloc.row, alloc.sector) = SlotCount "install of a sector that is already valid";
    s := FreeSlot(alloc.row);
    slotTaken := true;
    injected.kind := StageBank;
    injected.set := alloc.set;
    injected.command.valid := true;
    injected.command.op := OpWrite;
    injected.command.start := FreeRun(alloc.row, alloc.length);
    injected.command.length := alloc.length;
    injected.command.sector := alloc.sector;
    injected.command.data := alloc.data;
    alloc.row[s].valid := true;
    alloc.row[s].dirty := alloc.dirty;
    alloc.row[s].sector := alloc.sector;
    alloc.row[s].start := injected.command.start;
    alloc.row[s].length := alloc.length;
    written := true;
    row := alloc.row;
    locks[alloc.set] := false;
    if alloc.kind = JobFill then
      FreeEntrySlot(alloc.entry);
    else
      mergeOutstanding := false;
      ClearRegister(grow);
    end;
    IdleAlloc();
  end;
end;

-- Review cases as states

function GrowHoldsWrite(): boolean;
begin
  if alloc.kind != JobGrow | !tagStage.valid then
    return false;
  end;
  return evictions[0].state = EvictReserved & tagStage.write & SetOf(tagStage.sector) != alloc.set;
end;

function FillBehindMerge(): boolean;
begin
  for e: Entry do
    if entries[e].state = EntryFilled then
      if locks[SetOf(entries[e].sector)] then
        if mergeResult.valid then
          if mergeResult.set = SetOf(entries[e].sector) then
            return true;
          end;
        end;
        if grow.valid then
          if grow.set = SetOf(entries[e].sector) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function HeldBehindLookup(): boolean;
begin
  if !tagStage.valid then
    return false;
  end;
  return SameSectorInFlight(tagStage.sector);
end;

function GrowDuringFill(): boolean;
begin
  return grow.valid & alloc.kind = JobFill & evictions[0].state = EvictReserved;
end;

-- Clock

rule "clock"
  true
==>
var injected: Stage;
    slotTaken: boolean;
    written: boolean;
    row: TagRow;
    rowSet: SetIndex;
    leaves: boolean;
    next3: Stage;
    e: Entry;
begin
  -- Stop here for a requested trace
  Trace(2, GrowHoldsWrite());
  Trace(3, FillBehindMerge());
  Trace(11, HeldBehindLookup());
  Trace(13, GrowDuringFill());

  -- Decide the tag stage on the registers as they are
  leaves := TagStageMayLeave();

  -- Alloc takes edge 2 before the tag stage
  if alloc.kind != JobIdle then
    rowSet := alloc.set;
  end;
  AllocCycle(injected, slotTaken, written, row);
  if slotTaken then
    leaves := false;
  end;

  -- Edge 4 to the bank queue
  if edge4.valid then
    assert queueCount < QueueSlots "edge 4 has no bank credit";
    queue[queueCount] := edge4;
    queueCount := queueCount + 1;
    ClearCommand(edge4);
  end;

  -- Edge 3 to edge 4
  if edge3.kind = StageLookup then
    if edge3.hit < SlotCount then
      edge4.valid := true;
      edge4.start := edge3.start;
      edge4.length := edge3.length;
      edge4.sector := edge3.sector;
      edge4.data := edge3.data;
      if edge3.write then
        edge4.op := OpMerge;
        edge4.slot := edge3.hit;
        edge4.mask := edge3.mask;
      else
        edge4.op := OpRead;
      end;
      FreeEntrySlot(edge3.entry);
    else
      entries[edge3.entry].state := EntryUnsent;
      sendOrder[sendCount] := edge3.entry;
      sendCount := sendCount + 1;
      if edge3.write then
        locks[edge3.set] := false;
        mergeOutstanding := false;
      else
        responseSlotsUsed := responseSlotsUsed - 1;
      end;
    end;
  end;
  if edge3.kind = StageBank then
    edge4 := edge3.command;
  end;

  -- Edge 2: the tag SRAM access
  next3 := edge2;
  if edge2.kind = StageLookup then
    next3.hit := HitSlot(tagRows[edge2.set], edge2.sector);
    if next3.hit < SlotCount then
      next3.start := tagRows[edge2.set][next3.hit].start;
      next3.length := tagRows[edge2.set][next3.hit].length;
    end;
  end;
  edge3 := next3;
  if written then
    tagRows[rowSet] := row;
  end;

  -- Edge 2 takes alloc's operation or the tag stage request
  edge2 := injected;
  if leaves then
    e := FreeEntry();
    entries[e].state := EntryReserved;
    entries[e].write := tagStage.write;
    entries[e].sector := tagStage.sector;
    edge2.kind := StageLookup;
    edge2.set := SetOf(tagStage.sector);
    edge2.write := tagStage.write;
    edge2.sector := tagStage.sector;
    edge2.data := tagStage.data;
    edge2.entry := e;
    if tagStage.write then
      entries[e].mask := tagStage.mask;
      entries[e].data := tagStage.data;
      edge2.mask := tagStage.mask;
      locks[SetOf(tagStage.sector)] := true;
      mergeOutstanding := true;
    else
      assert responseSlotsUsed < ResponseSlots "read left the tag stage without a response slot";
      entries[e].data := tagStage.data;
      responseSlotsUsed := responseSlotsUsed + 1;
    end;
    ClearRequest(tagStage);
  end;

  -- Port register to the tag stage
  if !tagStage.valid & port.valid then
    tagStage := port;
    ClearRequest(port);
  end;

  -- Fill port, answered through the fill response register
  if fillPort.valid then
    e := fillPort.entry;
    assert entries[e].state = EntrySent "fill for an entry that is not waiting";
    assert entries[e].sector = fillPort.sector "fill for another sector";
    if entries[e].write then
      entries[e].data := MergeBytes(fillPort.data, entries[e].data, entries[e].mask);
      undefine entries[e].mask;
      entries[e].length := fillPort.length;
      entries[e].state := EntryFilled;
      ClearFill(fillPort);
    elsif !fillResponse then
      assert fillPort.data = entries[e].data "read miss returned stale data";
      fillResponse := true;
      entries[e].length := fillPort.length;
      entries[e].state := EntryFilled;
      ClearFill(fillPort);
    end;
  end;

  -- Response port, fill response first
  if !responsePort then
    if fillResponse then
      fillResponse := false;
      responsePort := true;
    elsif responseQueue > 0 then
      responseQueue := responseQueue - 1;
      responseSlotsUsed := responseSlotsUsed - 1;
      responsePort := true;
    end;
  end;

  Tidy();
end;

-- Bank: executes its queue in order, results pop into their destinations at once

ruleset newLength: Length do
  rule "bank command"
    queueCount > 0 & (queue[0].op = OpMerge | newLength = 1)
  ==>
  var command: Command;
      merged: Data;
      good: boolean;
      set: SetIndex;
  begin
    command := queue[0];
    set := SetOf(command.sector);
    if command.op != OpWrite then
      good := Decodes(set, command.start, command.length, command.sector);
    end;
    switch command.op
    case OpRead:
      assert good "read hit decoded another sector or a stale length";
      assert frames[set][command.start].data = command.data "read hit returned stale data";
      assert responseQueue < ResponseSlots "return queue waits for a response slot";
      cover "read hit served after a fill replaced its slot" HitSlot(tagRows[set], command.sector) = SlotCount;
      Trace(1, HitSlot(tagRows[set], command.sector) = SlotCount);
      responseQueue := responseQueue + 1;

    case OpEvictRead:
      assert good "evict read decoded another sector";
      assert evictions[command.target].state = EvictReserved "evict data without a reserved entry";
      evictions[command.target].state := EvictFull;
      evictions[command.target].data := frames[set][command.start].data;

    case OpMerge:
      assert good "merge decoded another sector or a stale length";
      merged := MergeBytes(frames[set][command.start].data, command.data, command.mask);
      if newLength <= command.length then
        StoreSector(command.start, newLength, command.sector, merged);
        assert !mergeResult.valid "return queue waits for the merge result register";
        mergeResult.valid := true;
        mergeResult.slot := command.slot;
        mergeResult.set := set;
        mergeResult.length := newLength;
      else
        assert !grow.valid "return queue waits for the grow register";
        grow.valid := true;
        grow.slot := command.slot;
        grow.set := set;
        grow.sector := command.sector;
        grow.length := newLength;
        grow.data := merged;
      end;

    case OpWrite:
      StoreSector(command.start, command.length, command.sector, command.data);
    end;

    for c: QueueIndex do
      if c + 1 < queueCount then
        queue[c] := queue[c + 1];
      end;
    end;
    queueCount := queueCount - 1;
    undefine queue[queueCount];
    Tidy();
  end;
end;

-- L2 side

-- Writes cover one byte group each, so that a merge keeps the other one
ruleset s: Sector; op: 0..2 do
  rule "l2 request"
    !port.valid & requestsLeft > 0
  ==>
  begin
    if op > 0 then
      WriteAccepted(s, op);
    end;
    requestsLeft := requestsLeft - 1;
    port.valid := true;
    port.sector := s;
    port.data := 0;
    port.write := op > 0;
    if op > 0 then
      port.mask := op;
    end;
  end;
end;

rule "l2 response taken"
  responsePort
==>
begin
  responsePort := false;
end;

-- Scheduler side

-- No sector with a miss entry can reach DRAM, so the scheduler reads it at once
rule "sch_miss"
  sendCount > 0 & FreePool() < PoolSize
==>
var e: Entry;
    p: PoolIndex;
begin
  e := sendOrder[0];
  p := FreePool();
  assert entries[e].state = EntryUnsent "miss sent twice";
  pool[p].state := PoolFill;
  pool[p].sector := entries[e].sector;
  pool[p].entry := e;
  pool[p].data := dram[entries[e].sector];
  entries[e].state := EntrySent;
  if sendCount = 2 then
    sendOrder[0] := sendOrder[1];
  end;
  sendCount := sendCount - 1;
  undefine sendOrder[sendCount];
end;

-- The size classifier may give any length
ruleset p: PoolIndex; length: Length do
  rule "sch_fill"
    pool[p].state = PoolFill & !fillPort.valid
  ==>
  begin
    fillPort.valid := true;
    fillPort.sector := pool[p].sector;
    fillPort.entry := pool[p].entry;
    fillPort.data := pool[p].data;
    fillPort.length := length;
    RemovePool(p);
  end;
end;

ruleset i: Evict do
  rule "sch_evict"
    evictions[i].state = EvictFull
  ==>
  begin
    dram[evictions[i].sector] := evictions[i].data;
    undefine evictions[i];
    evictions[i].state := EvictFree;
  end;
end;

-- Drain check

function TablesEmpty(): boolean;
begin
  for e: Entry do
    if entries[e].state != EntryFree then
      return false;
    end;
  end;
  for i: Evict do
    if evictions[i].state != EvictFree then
      return false;
    end;
  end;
  for p: PoolIndex do
    if pool[p].state != PoolFree then
      return false;
    end;
  end;
  return true;
end;

function Quiet(): boolean;
begin
  return !port.valid & !tagStage.valid & edge2.kind = StageEmpty & edge3.kind = StageEmpty
       & !edge4.valid & queueCount = 0 & alloc.kind = JobIdle & !mergeResult.valid & !grow.valid
       & TablesEmpty() & !fillPort.valid & !fillResponse & !responsePort;
end;

-- Toggle a flag in a quiet state after the last request, so that the deadlock
-- check reports only a state that is stuck before it has drained
rule "drained"
  requestsLeft = 0 & Quiet()
==>
begin
  finished := !finished;
end;

-- Ownership

invariant "one valid copy in a tag row"
  forall set: SetIndex do forall a: Slot do forall b: Slot do
    (a != b & tagRows[set][a].valid & tagRows[set][b].valid)
      -> tagRows[set][a].sector != tagRows[set][b].sector
  end end end;

function Confirmed(e: Entry): boolean;
begin
  return entries[e].state != EntryFree & entries[e].state != EntryReserved;
end;

invariant "miss entry for a valid sector"
  forall e: Entry do forall s: Slot do
    (Confirmed(e) & entries[e].state != EntryInstalling)
      -> !(tagRows[SetOf(entries[e].sector)][s].valid
           & tagRows[SetOf(entries[e].sector)][s].sector = entries[e].sector)
  end end;

invariant "miss entry for a sector in the eviction buffer"
  forall e: Entry do forall i: Evict do
    (Confirmed(e) & evictions[i].state != EvictFree) -> entries[e].sector != evictions[i].sector
  end end;

invariant "two miss entries for one sector"
  forall a: Entry do forall b: Entry do
    (a != b & Confirmed(a) & Confirmed(b)) -> entries[a].sector != entries[b].sector
  end end;

-- Review cases

cover "grow waits for evict data while a write to another set is held" GrowHoldsWrite();
cover "fill waits while a write holding its lock has a merge result" FillBehindMerge();
cover "request held behind a lookup of its sector" HeldBehindLookup();
cover "grow result arrives while a fill waits for evict data" GrowDuringFill();

