-- Bolson-CLB message model

const
  SectorCount: 2;
  SlotCount: 2;
  SegmentCount: 3;
  EntryCount: 2;
  WriteBufferCount: 1;
  EvictCount: 2;
  CommandSlots: 2;
  PoolSize: 2;

  -- Rules removed for the counterexamples, all false for the checked plan
  WithoutFillBound: false;
  WithoutEvictionHold: false;
  WithoutTagWriteLock: false;
  WithoutFlushDrain: false;

  -- Set to a case number to print the shortest trace that reaches it
  TraceCase: 0;

type
  Sector: scalarset(SectorCount);
  Data: 0..3;
  Mask: 1..3;
  Length: 1..2;
  Segment: 0..SegmentCount-1;
  Slot: 0..SlotCount-1;
  Entry: 0..EntryCount-1;
  Evict: 0..EvictCount-1;
  Age: 0..3;
  PoolIndex: 0..PoolSize-1;
  CommandIndex: 0..CommandSlots-1;
  CommandCount: 0..CommandSlots;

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

  EntryState: enum { EntryFree, EntryUnsent, EntrySent, EntryFilled, EntryInstalling };

  MissEntry: record
    state: EntryState;
    write: boolean;
    sector: Sector;
    mask: Mask;
    data: Data;
  end;

  Operation: enum { OpRead, OpEvictRead, OpMerge, OpWrite };

  Command: record
    op: Operation;
    slot: Slot;
    start: Segment;
    length: Length;
    sector: Sector;
    data: Data;
    mask: Mask;
    target: Evict;
  end;

  ResultState: enum { ResultNone, ResultDone, ResultGrow };

  MergeResult: record
    state: ResultState;
    slot: Slot;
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

  PoolState: enum { PoolFree, PoolMiss, PoolFill };

  PoolEntry: record
    state: PoolState;
    sector: Sector;
    age: Age;
    entry: Entry;
    data: Data;
  end;

  JobKind: enum { JobIdle, JobFill, JobGrow, JobFlush };

  AllocJob: record
    kind: JobKind;
    entry: Entry;
    sector: Sector;
    data: Data;
    length: Length;
    dirty: boolean;
    row: TagRow;
  end;

  Control: enum { ControlIdle, FlushDrain, FlushWalk, FlushEvict, EnableDrain };
  Phase: enum { PhaseRun, PhaseWalk };

var
  phase: Phase;
  stopped: boolean;
  enabled: boolean;
  control: Control;
  switchOff: boolean;

  request: Request;

  tagRow: TagRow;
  roundRobin: Slot;
  locked: boolean;
  mergeOutstanding: boolean;
  mergeResult: MergeResult;
  alloc: AllocJob;

  entries: array[Entry] of MissEntry;
  sendOrder: array[Entry] of Entry;
  sendCount: 0..EntryCount;

  frame: array[Segment] of StoredSegment;
  commands: array[CommandIndex] of Command;
  commandCount: CommandCount;

  evictions: array[Evict] of EvictEntry;
  pool: array[PoolIndex] of PoolEntry;
  dram: array[Sector] of Data;

-- Every data value is held relative to the latest accepted write of its sector.
-- Bit g set means byte group g differs from it, so a current copy is 0.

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

function Decodes(start: Segment; length: Length; sector: Sector): boolean;
begin
  if start + length > SegmentCount | isundefined(frame[start].sector) then
    return false;
  end;
  for k: Segment do
    if k >= start & k < start + length then
      if isundefined(frame[k].sector) then
        return false;
      end;
      if frame[k].sector != sector | frame[k].data != frame[start].data
         | frame[k].first != start | frame[k].length != length then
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
      frame[k].sector := sector;
      frame[k].data := value;
      frame[k].first := start;
      frame[k].length := length;
    end;
  end;
end;

function Covered(k: Segment): boolean;
begin
  for s: Slot do
    if tagRow[s].valid & k >= tagRow[s].start & k < tagRow[s].start + tagRow[s].length then
      return true;
    end;
  end;
  for c: CommandIndex do
    if c < commandCount & commands[c].op != OpWrite then
      if k >= commands[c].start & k < commands[c].start + commands[c].length then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Forget segments that nothing can read again, so equal states compare equal
procedure Tidy();
begin
  for k: Segment do
    if !Covered(k) then
      undefine frame[k];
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
    if row[s].valid & k >= row[s].start & k < row[s].start + row[s].length then
      return true;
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
        if k >= start & k < start + length & SegmentUsed(row, k) then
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

function DirtySlot(row: TagRow): 0..SlotCount;
begin
  for s: Slot do
    if row[s].valid then
      if row[s].dirty then
        return s;
      end;
    end;
  end;
  return SlotCount;
end;

-- Table helpers

function FreeCommands(): CommandCount;
begin
  return CommandSlots - commandCount;
end;

procedure PushCommand(command: Command);
begin
  assert commandCount < CommandSlots "bank command without a credit";
  commands[commandCount] := command;
  commandCount := commandCount + 1;
end;

procedure PopCommand();
begin
  for c: CommandIndex do
    if c + 1 < commandCount then
      commands[c] := commands[c + 1];
    end;
  end;
  commandCount := commandCount - 1;
  undefine commands[commandCount];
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

-- Keep free pool entries at the end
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

procedure ClearResult();
begin
  undefine mergeResult;
  mergeResult.state := ResultNone;
end;

procedure FreeEvictionSlot(i: Evict);
begin
  undefine evictions[i];
  evictions[i].state := EvictFree;
end;

function SectorBusy(sector: Sector): boolean;
begin
  for e: Entry do
    if entries[e].state != EntryFree then
      if entries[e].sector = sector then
        return true;
      end;
    end;
  end;
  for i: Evict do
    if evictions[i].state != EvictFree then
      if evictions[i].sector = sector & !WithoutEvictionHold then
        return true;
      end;
    end;
  end;
  return false;
end;

function EntriesEmpty(): boolean;
begin
  for e: Entry do
    if entries[e].state != EntryFree then
      return false;
    end;
  end;
  return true;
end;

function EvictionsEmpty(): boolean;
begin
  for i: Evict do
    if evictions[i].state != EvictFree then
      return false;
    end;
  end;
  return true;
end;

function PoolEmpty(): boolean;
begin
  for p: PoolIndex do
    if pool[p].state != PoolFree then
      return false;
    end;
  end;
  return true;
end;

function Drained(): boolean;
begin
  return !request.valid & EntriesEmpty() & alloc.kind = JobIdle
       & !mergeOutstanding & mergeResult.state = ResultNone;
end;

procedure CheckMemory();
begin
  for s: Sector do
    assert dram[s] = 0 "DRAM misses a write after a drain";
  end;
end;

-- A new write makes every other copy of its sector older in the written bytes
procedure WriteAccepted(sector: Sector; mask: Mask);
begin
  dram[sector] := Toggle(dram[sector], mask);

  for k: Segment do
    if !isundefined(frame[k].sector) then
      if frame[k].sector = sector then
        frame[k].data := Toggle(frame[k].data, mask);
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

  for e: Entry do
    if entries[e].state != EntryFree then
      if entries[e].sector = sector then
        entries[e].data := Toggle(entries[e].data, mask);
        if entries[e].write & (entries[e].state = EntryUnsent | entries[e].state = EntrySent) then
          entries[e].data := MergeBytes(0, entries[e].data, entries[e].mask);
        end;
      end;
    end;
  end;

  for c: CommandIndex do
    if c < commandCount then
      if commands[c].sector = sector & commands[c].op != OpEvictRead then
        commands[c].data := Toggle(commands[c].data, mask);
        if commands[c].op = OpMerge then
          commands[c].data := MergeBytes(0, commands[c].data, commands[c].mask);
        end;
      end;
    end;
  end;

  if alloc.kind = JobFill | alloc.kind = JobGrow then
    if alloc.sector = sector then
      alloc.data := Toggle(alloc.data, mask);
    end;
  end;

  if mergeResult.state = ResultGrow then
    if mergeResult.sector = sector then
      mergeResult.data := Toggle(mergeResult.data, mask);
    end;
  end;

  if request.valid then
    if request.sector = sector then
      request.data := Toggle(request.data, mask);
      if request.write then
        request.data := MergeBytes(0, request.data, request.mask);
      end;
    end;
  end;
end;

-- Reset

procedure DropWork();
begin
  undefine request;
  request.valid := false;
  locked := false;
  mergeOutstanding := false;
  ClearResult();
  IdleAlloc();
  for e: Entry do
    FreeEntrySlot(e);
  end;
  undefine sendOrder;
  sendCount := 0;
  undefine commands;
  commandCount := 0;
  for i: Evict do
    FreeEvictionSlot(i);
  end;
  enabled := false;
  control := ControlIdle;
  switchOff := false;

  -- Dirty data is lost, so DRAM holds the latest data from here on and the
  -- fills still held by the scheduler are measured against it
  for s: Sector do
    if dram[s] != 0 then
      for p: PoolIndex do
        if pool[p].state = PoolFill then
          if pool[p].sector = s then
            pool[p].data := Toggle(pool[p].data, dram[s]);
          end;
        end;
      end;
    end;
    dram[s] := 0;
  end;
end;

startstate
begin
  phase := PhaseRun;
  stopped := false;
  for s: Slot do
    ClearSlot(tagRow, s);
  end;
  roundRobin := 0;
  undefine frame;
  for p: PoolIndex do
    undefine pool[p];
    pool[p].state := PoolFree;
  end;
  for s: Sector do
    dram[s] := 0;
  end;
  DropWork();
end;

-- L2 request port

ruleset s: Sector; op: 0..3 do
  rule "l2 request"
    phase = PhaseRun & control = ControlIdle & !request.valid & !stopped
  ==>
  begin
    if op > 0 then
      WriteAccepted(s, op);
    end;
    request.valid := true;
    request.sector := s;
    request.data := 0;
    request.write := op > 0;
    if op > 0 then
      request.mask := op;
    end;
  end;
end;

-- Tag stage

rule "tag stage"
  phase = PhaseRun & request.valid
  & !SectorBusy(request.sector)
  & !locked
  & !(request.write & mergeOutstanding)
  & FreeCommands() >= 2
  & FreeEntry() < EntryCount
  & !(request.write & WriteEntries() >= WriteBufferCount)
==>
var hit: 0..SlotCount;
    command: Command;
    e: Entry;
begin
  hit := SlotCount;
  if enabled then
    hit := HitSlot(tagRow, request.sector);
  end;

  if hit < SlotCount then
    command.start := tagRow[hit].start;
    command.length := tagRow[hit].length;
    command.sector := request.sector;
    command.data := request.data;
    if request.write then
      locked := true;
      mergeOutstanding := true;
      command.op := OpMerge;
      command.slot := hit;
      command.mask := request.mask;
    else
      command.op := OpRead;
    end;
    PushCommand(command);
  else
    e := FreeEntry();
    entries[e].state := EntryUnsent;
    entries[e].write := request.write;
    entries[e].sector := request.sector;
    entries[e].data := request.data;
    if request.write then
      entries[e].mask := request.mask;
    end;
    sendOrder[sendCount] := e;
    sendCount := sendCount + 1;
  end;
  undefine request;
  request.valid := false;
  Tidy();
end;

-- Scheduler side

rule "sch_miss"
  phase = PhaseRun & sendCount > 0 & FreePool() < PoolSize
==>
var e: Entry;
    p: PoolIndex;
begin
  e := sendOrder[0];
  p := FreePool();
  assert entries[e].state = EntryUnsent "miss sent twice";
  pool[p].state := PoolMiss;
  pool[p].sector := entries[e].sector;
  pool[p].age := 0;
  pool[p].entry := e;
  entries[e].state := EntrySent;
  if sendCount = 2 then
    sendOrder[0] := sendOrder[1];
  end;
  sendCount := sendCount - 1;
  undefine sendOrder[sendCount];
end;

ruleset p: PoolIndex do
  rule "scheduler serves miss"
    pool[p].state = PoolMiss
  ==>
  begin
    pool[p].state := PoolFill;
    pool[p].data := dram[pool[p].sector];
  end;

  rule "sch_fill"
    pool[p].state = PoolFill & phase = PhaseRun
  ==>
  var e: Entry;
      value: Data;
      matched: boolean;
  begin
    e := pool[p].entry;
    cover "fill from before a reset dropped" pool[p].age != 0;
    Trace(16, pool[p].age != 0);
    if pool[p].age != 0 & entries[e].state = EntrySent then
      cover "old fill dropped while its entry waits for the same sector" entries[e].sector = pool[p].sector;
      Trace(4, entries[e].sector = pool[p].sector);
    end;
    -- Without the bound a fill can look current, and only a waiting entry of its sector takes it
    matched := pool[p].age = 0;
    if matched & WithoutFillBound then
      matched := entries[e].state = EntrySent;
      if matched then
        matched := entries[e].sector = pool[p].sector;
      end;
    end;

    if matched then
      assert entries[e].state = EntrySent "fill for an entry that is not waiting";
      assert entries[e].sector = pool[p].sector "fill for another sector";
      value := pool[p].data;
      if entries[e].write then
        cover "partial write merged into a fill" entries[e].mask != 3;
        cover "partial write merged into a fill while disabled" entries[e].mask != 3 & !enabled;
        Trace(18, entries[e].mask != 3 & !enabled);
        value := MergeBytes(value, entries[e].data, entries[e].mask);
        undefine entries[e].mask;
      else
        assert value = entries[e].data "read miss returned stale data";
      end;
      entries[e].data := value;
      entries[e].state := EntryFilled;
      if !enabled & !entries[e].write then
        FreeEntrySlot(e);
      end;
    end;
    RemovePool(p);
  end;
end;

ruleset i: Evict do
  rule "sch_evict"
    phase = PhaseRun & evictions[i].state = EvictFull
  ==>
  begin
    dram[evictions[i].sector] := evictions[i].data;
    FreeEvictionSlot(i);
  end;
end;

-- Disabled write out

ruleset e: Entry do
  rule "disabled write to eviction buffer"
    phase = PhaseRun & !enabled & entries[e].state = EntryFilled & FreeEviction() < EvictCount
  ==>
  var i: Evict;
  begin
    assert entries[e].write "disabled read kept its entry";
    i := FreeEviction();
    evictions[i].state := EvictFull;
    evictions[i].sector := entries[e].sector;
    evictions[i].data := entries[e].data;
    FreeEntrySlot(e);
  end;
end;

-- Bank, with any new length for a merge

ruleset newLength: Length do
  rule "bank command"
    phase = PhaseRun & commandCount > 0 & (commands[0].op = OpMerge | newLength = 1)
  ==>
  var command: Command;
      merged: Data;
      good: boolean;
  begin
    command := commands[0];
    if command.op != OpWrite then
      good := Decodes(command.start, command.length, command.sector);
    end;
    switch command.op
    case OpRead:
      assert good "read hit decoded another sector or a stale length";
      assert frame[command.start].data = command.data "read hit returned stale data";

    case OpEvictRead:
      assert good "evict read decoded another sector";
      assert evictions[command.target].state = EvictReserved "evict data without a reserved entry";
      assert evictions[command.target].sector = command.sector "evict data for another sector";
      evictions[command.target].state := EvictFull;
      evictions[command.target].data := frame[command.start].data;

    case OpMerge:
      assert good "merge decoded another sector or a stale length";
      assert mergeOutstanding & locked "merge result without its lock";
      assert mergeResult.state = ResultNone "merge result register busy";
      merged := MergeBytes(frame[command.start].data, command.data, command.mask);
      mergeResult.slot := command.slot;
      mergeResult.sector := command.sector;
      mergeResult.length := newLength;
      if newLength <= command.length then
        cover "sector shrinks while a read of its set waits" newLength < command.length & request.valid;
        Trace(14, newLength < command.length & request.valid);
        StoreSector(command.start, newLength, command.sector, merged);
        mergeResult.state := ResultDone;
        if WithoutTagWriteLock then
          locked := false;
        end;
      else
        mergeResult.state := ResultGrow;
        mergeResult.data := merged;
      end;

    case OpWrite:
      StoreSector(command.start, command.length, command.sector, command.data);
    end;
    PopCommand();
    Tidy();
  end;
end;

-- Alloc helpers

function VictimReady(): boolean;
var v: 0..SlotCount;
begin
  v := Victim(alloc.row, roundRobin);
  if v = SlotCount then
    return true;
  end;
  if !alloc.row[v].dirty then
    return true;
  end;
  return FreeEviction() < EvictCount & FreeCommands() >= 1;
end;

procedure EvictRead(v: Slot);
var command: Command;
    i: Evict;
begin
  i := FreeEviction();
  evictions[i].state := EvictReserved;
  evictions[i].sector := alloc.row[v].sector;
  command.op := OpEvictRead;
  command.start := alloc.row[v].start;
  command.length := alloc.row[v].length;
  command.sector := alloc.row[v].sector;
  command.target := i;
  PushCommand(command);
end;

-- Alloc: merge results first

rule "alloc merge done"
  phase = PhaseRun & alloc.kind = JobIdle & mergeResult.state = ResultDone
==>
var s: Slot;
begin
  assert mergeOutstanding "merge done without a merge outstanding";
  assert WithoutTagWriteLock | locked "merge done without its lock";
  s := mergeResult.slot;
  assert tagRow[s].valid "merge done for an invalid slot";
  tagRow[s].length := mergeResult.length;
  tagRow[s].dirty := true;
  if !WithoutTagWriteLock then
    locked := false;
  end;
  mergeOutstanding := false;
  ClearResult();
  Tidy();
end;

rule "alloc grow start"
  phase = PhaseRun & alloc.kind = JobIdle & mergeResult.state = ResultGrow
==>
begin
  assert locked & mergeOutstanding "merge grow without its lock";
  alloc.kind := JobGrow;
  alloc.sector := mergeResult.sector;
  alloc.data := mergeResult.data;
  alloc.length := mergeResult.length;
  alloc.dirty := true;
  alloc.row := tagRow;
  ClearSlot(alloc.row, mergeResult.slot);
  ClearResult();
end;

rule "alloc flush start"
  phase = PhaseRun & alloc.kind = JobIdle & mergeResult.state = ResultNone
  & control = FlushWalk & !locked
==>
begin
  locked := true;
  alloc.kind := JobFlush;
  alloc.row := tagRow;
end;

-- The size classifier may give any length
ruleset e: Entry; length: Length do
  rule "alloc fill start"
    phase = PhaseRun & alloc.kind = JobIdle & mergeResult.state = ResultNone
    & control != FlushWalk & enabled & entries[e].state = EntryFilled & !locked
  ==>
  begin
    locked := true;
    alloc.kind := JobFill;
    alloc.entry := e;
    alloc.sector := entries[e].sector;
    alloc.data := entries[e].data;
    alloc.length := length;
    alloc.dirty := entries[e].write;
    alloc.row := tagRow;
    entries[e].state := EntryInstalling;
  end;
end;

-- Alloc: placement steps

rule "alloc evict"
  phase = PhaseRun & (alloc.kind = JobFill | alloc.kind = JobGrow)
  & (FreeSlot(alloc.row) = SlotCount | FreeRun(alloc.row, alloc.length) = SegmentCount)
  & VictimReady()
==>
var v: 0..SlotCount;
begin
  v := Victim(alloc.row, roundRobin);
  assert v < SlotCount "no victim in a frame that has no room";
  if alloc.row[v].dirty then
    EvictRead(v);
  end;
  ClearSlot(alloc.row, v);
  roundRobin := (v + 1) % SlotCount;
end;

rule "alloc place"
  phase = PhaseRun & (alloc.kind = JobFill | alloc.kind = JobGrow)
  & FreeSlot(alloc.row) < SlotCount & FreeRun(alloc.row, alloc.length) < SegmentCount
  & FreeCommands() >= 1
==>
var s: Slot;
    command: Command;
begin
  assert HitSlot(alloc.row, alloc.sector) = SlotCount "install of a sector that is already valid";
  s := FreeSlot(alloc.row);
  command.op := OpWrite;
  command.start := FreeRun(alloc.row, alloc.length);
  command.length := alloc.length;
  command.sector := alloc.sector;
  command.data := alloc.data;
  PushCommand(command);
  alloc.row[s].valid := true;
  alloc.row[s].dirty := alloc.dirty;
  alloc.row[s].sector := alloc.sector;
  alloc.row[s].start := command.start;
  alloc.row[s].length := alloc.length;
  tagRow := alloc.row;
  locked := false;
  if alloc.kind = JobFill then
    FreeEntrySlot(alloc.entry);
  else
    mergeOutstanding := false;
  end;
  IdleAlloc();
  Tidy();
end;

-- Alloc: flush step

rule "alloc flush evict"
  phase = PhaseRun & alloc.kind = JobFlush & DirtySlot(alloc.row) < SlotCount
  & FreeEviction() < EvictCount & FreeCommands() >= 1
==>
var v: Slot;
begin
  v := DirtySlot(alloc.row);
  EvictRead(v);
  ClearSlot(alloc.row, v);
end;

rule "alloc flush row"
  phase = PhaseRun & alloc.kind = JobFlush & DirtySlot(alloc.row) = SlotCount
==>
begin
  for s: Slot do
    ClearSlot(tagRow, s);
  end;
  locked := false;
  IdleAlloc();
  control := FlushEvict;
  Tidy();
end;

-- Register writes

rule "write flush"
  phase = PhaseRun & control = ControlIdle & !stopped
==>
begin
  cover "flush written while a write miss is outstanding" WriteEntries() > 0;
  Trace(17, WriteEntries() > 0);
  control := FlushDrain;
  switchOff := false;
end;

rule "clear enable"
  phase = PhaseRun & control = ControlIdle & enabled & !stopped
==>
begin
  cover "enable cleared with dirty data and a miss outstanding" DirtySlot(tagRow) < SlotCount & !EntriesEmpty();
  Trace(15, DirtySlot(tagRow) < SlotCount & !EntriesEmpty());
  control := FlushDrain;
  switchOff := true;
end;

rule "set enable"
  phase = PhaseRun & control = ControlIdle & !enabled & !stopped
==>
begin
  cover "enable set while requests and evictions are in flight" !Drained() & !EvictionsEmpty();
  Trace(5, !Drained() & !EvictionsEmpty());
  control := EnableDrain;
end;

-- Flush and enable sequencing

rule "flush drained"
  phase = PhaseRun & control = FlushDrain & (Drained() | WithoutFlushDrain)
==>
begin
  control := FlushWalk;
end;

rule "flush done"
  phase = PhaseRun & control = FlushEvict & EvictionsEmpty() & commandCount = 0
==>
begin
  CheckMemory();
  for s: Slot do
    assert !tagRow[s].valid "valid slot after a flush";
  end;
  if switchOff then
    enabled := false;
  end;
  switchOff := false;
  control := ControlIdle;
end;

rule "enable drained"
  phase = PhaseRun & control = EnableDrain & Drained() & EvictionsEmpty()
==>
begin
  CheckMemory();
  enabled := true;
  control := ControlIdle;
end;

-- Reset

-- A fill three walks old was offered in time and is taken before the next reset
function FillsInTime(): boolean;
begin
  for p: PoolIndex do
    if pool[p].state != PoolFree then
      if pool[p].age = 3 then
        return false;
      end;
    end;
  end;
  return true;
end;

rule "rst_n"
  !stopped & (WithoutFillBound | FillsInTime())
==>
begin
  phase := PhaseWalk;
  DropWork();
  Tidy();
end;

-- Only a fill without the latency bound can wrap, so the checked plan counts to 1
rule "reset walk done"
  phase = PhaseWalk
==>
begin
  for s: Slot do
    ClearSlot(tagRow, s);
  end;
  roundRobin := 0;
  for p: PoolIndex do
    if pool[p].state != PoolFree then
      if WithoutFillBound then
        pool[p].age := (pool[p].age + 1) % 4;
      else
        pool[p].age := 1;
      end;
    end;
  end;
  phase := PhaseRun;
  Tidy();
end;

-- Drain check

function Quiet(): boolean;
begin
  return phase = PhaseRun & Drained() & EvictionsEmpty() & commandCount = 0
       & control = ControlIdle & PoolEmpty();
end;

-- A stopped state that is not quiet and cannot move is reported as a deadlock
rule "stop traffic"
  !stopped
==>
begin
  stopped := true;
end;

rule "resume traffic"
  stopped & Quiet()
==>
begin
  stopped := false;
end;

-- Review cases as states

function HeldByEviction(): boolean;
begin
  if !request.valid then
    return false;
  end;
  for i: Evict do
    if evictions[i].state = EvictFull then
      if evictions[i].sector = request.sector then
        return true;
      end;
    end;
  end;
  return false;
end;

cover "request held by a dirty eviction of its sector" HeldByEviction();

invariant "trace of case 12"
  TraceCase != 12 | !HeldByEviction();

-- Ownership

invariant "one valid copy in the tag row"
  forall a: Slot do forall b: Slot do
    (a != b & tagRow[a].valid & tagRow[b].valid) -> tagRow[a].sector != tagRow[b].sector
  end end;

invariant "miss entry for a valid sector"
  forall e: Entry do forall s: Slot do
    (entries[e].state != EntryFree & tagRow[s].valid) -> entries[e].sector != tagRow[s].sector
  end end;

invariant "miss entry for a sector in the eviction buffer"
  forall e: Entry do forall i: Evict do
    (entries[e].state != EntryFree & evictions[i].state != EvictFree)
      -> entries[e].sector != evictions[i].sector
  end end;

invariant "two miss entries for one sector"
  forall a: Entry do forall b: Entry do
    (a != b & entries[a].state != EntryFree & entries[b].state != EntryFree)
      -> entries[a].sector != entries[b].sector
  end end;

invariant "two eviction entries for one sector"
  forall a: Evict do forall b: Evict do
    (a != b & evictions[a].state != EvictFree & evictions[b].state != EvictFree)
      -> evictions[a].sector != evictions[b].sector
  end end;

invariant "evicted sector still valid outside its job"
  forall i: Evict do forall s: Slot do
    (evictions[i].state != EvictFree & tagRow[s].valid & phase = PhaseRun)
      -> (evictions[i].sector != tagRow[s].sector | (locked & alloc.kind != JobIdle))
  end end;
