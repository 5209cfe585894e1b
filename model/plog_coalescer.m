-- -----------------------------------------------------------------------------
-- plog_coalescer.m: coalescer pipeline, one rule per clock cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ID_COUNT     : 2;
  WAY_COUNT    : 2;
  LINE_COUNT   : 3;
  BANK_COUNT   : 2;
  BANK_DEPTH   : 2;
  ENTRY_COUNT  : 4;

-- Variant switches, rewritten by the fault targets of model.mk
  FORWARD_AHEAD : true;
  WRITE_BYPASS  : true;
  END_FLUSH     : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Id         : scalarset(ID_COUNT);
  Line       : scalarset(LINE_COUNT);
  Way        : 0 .. WAY_COUNT - 1;
  Entry      : 0 .. ENTRY_COUNT - 1;
  Value      : 0 .. 1;

  EntryState : enum { EntryFree, EntryOpen, EntryReady, EntryDrained };
  TxnState   : enum { Idle, Open, Ending, Ended };

  WayData : record
    tag  : Line;
    undo : Entry;
    redo : Entry;
  end;

  Store : record
    valid   : boolean;
    id      : Id;
    line    : Line;
    opening : boolean;
    prior   : Value;
    value   : Value;
  end;

  -- Lookup result registered by the compare stage
  Lookup : record
    hit   : boolean;
    way   : Way;
    redo  : Entry;
  end;

  EntryRecord : record
    state : EntryState;
    owner : Id;
    line  : Line;
    redo  : boolean;
    data  : Value;
  end;

  LineBuffer : record
    valid : boolean;
    entry : Entry;
    data  : Value;
  end;

  Expected : record
    held  : boolean;
    owner : Id;
    prior : Value;
    value : Value;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- way table: valid and owner in registers, the rest in the way file
  wayValid  : array [Way] of boolean;
  wayOwner  : array [Way] of Id;
  wayFile   : array [Way] of WayData;

  -- pipeline registers
  readStage    : Store;
  compareStage : Store;
  compareRead  : array [Way] of WayData;
  allocStage   : Store;
  allocLookup  : Lookup;

  entries   : array [Entry] of EntryRecord;
  buffer    : LineBuffer;
  unmerged  : array [Id] of 0 .. 3;
  txns      : array [Id] of TxnState;

  -- ghost state of the cache slice
  memory    : array [Line] of Value;
  expected  : array [Line] of Expected;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function Bank(e: Entry): 0 .. BANK_COUNT - 1;
begin
  return e / BANK_DEPTH;
end;

procedure ClearStore(var store: Store);
begin
  undefine store;
  store.valid := false;
end;

procedure ClearEntry(var entry: EntryRecord);
begin
  undefine entry;
  entry.state := EntryFree;
end;

-- Entry data as the drain would read it: the macro, never the line buffer
function MacroData(e: Entry): Value;
begin
  return entries[e].data;
end;

-- Way taken by the store in the allocation stage this cycle
function AheadTakes(w: Way): boolean;
begin
  return allocStage.valid & !allocLookup.hit & allocLookup.way = w;
end;

-- Way table as the compare stage sees it, with the store ahead forwarded
function SeenValid(w: Way): boolean;
begin
  if FORWARD_AHEAD & AheadTakes(w) then
    return true;
  endif;
  return wayValid[w];
end;

function SeenOwner(w: Way): Id;
begin
  if FORWARD_AHEAD & AheadTakes(w) then
    return allocStage.id;
  endif;
  return wayOwner[w];
end;

function SeenTag(w: Way): Line;
begin
  if FORWARD_AHEAD & AheadTakes(w) then
    return allocStage.line;
  endif;
  return compareRead[w].tag;
end;

function HitWay(w: Way): boolean;
begin
  return SeenValid(w) & SeenTag(w) = compareStage.line;
end;

function FreeWayExists(): boolean;
begin
  for w: Way do
    if !SeenValid(w) then
      return true;
    endif;
  endfor;
  return false;
end;

-- The store ahead takes one free entry of each bank in this cycle
function FreeInBank(b: 0 .. BANK_COUNT - 1): boolean;
var count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if Bank(e) = b & entries[e].state = EntryFree then
      count := count + 1;
    endif;
  endfor;
  if allocStage.valid & !allocLookup.hit then
    return count > 1;
  endif;
  return count > 0;
end;

-- The compare stage holds while its line is held by another ID, its set
-- is full, or no undo and redo entries are free in two banks.
function CompareStalls(): boolean;
begin
  if !compareStage.valid then
    return false;
  endif;
  for w: Way do
    if HitWay(w) then
      return SeenOwner(w) != compareStage.id;
    endif;
  endfor;
  if !compareStage.opening then
    return false;
  endif;
  if !FreeWayExists() then
    return true;
  endif;
  return !(FreeInBank(0) & FreeInBank(1));
end;

function PipelineIdle(): boolean;
begin
  return !readStage.valid & !compareStage.valid & !allocStage.valid;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

procedure Clock(input: Store; endId: Id; ending: boolean; truncId: Id; truncating: boolean);
var nextRead       : Store;
var nextCompare    : Store;
var nextCompareRead: array [Way] of WayData;
var nextAlloc      : Store;
var nextLookup     : Lookup;
var stall          : boolean;
var found          : boolean;
var undo           : Entry;
var redo           : Entry;
var i              : Id;
begin
  stall := CompareStalls();

  -- Compare stage to allocation stage
  ClearStore(nextAlloc);
  undefine nextLookup;
  if compareStage.valid & !stall then
    nextAlloc := compareStage;
    found := false;
    for w: Way do
      if HitWay(w) & !found then
        found := true;
        nextLookup.hit := true;
        nextLookup.way := w;
        if !(FORWARD_AHEAD & AheadTakes(w)) then
          nextLookup.redo := compareRead[w].redo;
        endif;
      endif;
    endfor;
    if !found then
      assert compareStage.opening "store to a line that its transaction does not hold";
      nextLookup.hit := false;
      for w: Way do
        if !SeenValid(w) & !found then
          found := true;
          nextLookup.way := w;
        endif;
      endfor;
    else
      assert !compareStage.opening "prior value for a line already held";
    endif;
  endif;

  -- Read stage to compare stage, way file read returns old data on a write
  nextCompare := compareStage;
  nextCompareRead := compareRead;
  if !stall then
    nextCompare := readStage;
    for w: Way do
      nextCompareRead[w] := wayFile[w];
    endfor;
  endif;

  -- Allocation stage: merge or open
  if allocStage.valid then
    if allocLookup.hit then
      redo := allocLookup.redo;
      assert entries[redo].state = EntryOpen & entries[redo].owner = allocStage.id
             "store merged into an entry that is not open";
      if !(buffer.valid & buffer.entry = redo) then
        if buffer.valid then
          entries[buffer.entry].data := buffer.data;
        endif;
        buffer.valid := true;
        buffer.entry := redo;
      endif;
      buffer.data := allocStage.value;
    else
      found := false;
      for e: Entry do
        if Bank(e) = 0 & entries[e].state = EntryFree & !found then
          undo := e;
          found := true;
        endif;
      endfor;
      found := false;
      for e: Entry do
        if Bank(e) = 1 & entries[e].state = EntryFree & !found then
          redo := e;
          found := true;
        endif;
      endfor;
      assert Bank(undo) != Bank(redo) "undo and redo entries in one bank";

      wayValid[allocLookup.way] := true;
      wayOwner[allocLookup.way] := allocStage.id;
      wayFile[allocLookup.way].tag := allocStage.line;
      wayFile[allocLookup.way].undo := undo;
      wayFile[allocLookup.way].redo := redo;
      -- A read in this cycle returns the old word, so the write is also
      -- copied into the compare stage's read register.
      if WRITE_BYPASS & nextCompare.valid then
        nextCompareRead[allocLookup.way] := wayFile[allocLookup.way];
      endif;

      entries[undo].state := EntryOpen;
      entries[undo].owner := allocStage.id;
      entries[undo].line := allocStage.line;
      entries[undo].redo := false;
      entries[undo].data := allocStage.prior;
      entries[redo].state := EntryOpen;
      entries[redo].owner := allocStage.id;
      entries[redo].line := allocStage.line;
      entries[redo].redo := true;
      if buffer.valid then
        entries[buffer.entry].data := buffer.data;
      endif;
      buffer.valid := true;
      buffer.entry := redo;
      buffer.data := allocStage.value;
    endif;
    unmerged[allocStage.id] := unmerged[allocStage.id] - 1;
  endif;

  if allocStage.valid & !allocLookup.hit & nextAlloc.valid then
    if !nextLookup.hit then
      assert nextLookup.way != allocLookup.way "back-to-back opens took one way";
    endif;
  endif;

  -- Hand over the redo entry to the store behind when it was taken ahead
  if allocStage.valid & !allocLookup.hit & nextAlloc.valid & nextLookup.hit then
    if nextLookup.way = allocLookup.way then
      nextLookup.redo := redo;
    endif;
  endif;

  -- Intake
  nextRead := readStage;
  if !stall then
    nextRead := input;
    if input.valid then
      unmerged[input.id] := unmerged[input.id] + 1;
    endif;
  endif;

  -- End applied once no store of the ID is in flight and its lines are flushed
  for j: Id do
    if txns[j] = Ending & unmerged[j] = 0 then
      if END_FLUSH & buffer.valid & entries[buffer.entry].owner = j then
        entries[buffer.entry].data := buffer.data;
        undefine buffer;
        buffer.valid := false;
      else
        txns[j] := Ended;
        for e: Entry do
          if entries[e].state = EntryOpen & entries[e].owner = j then
            entries[e].state := EntryReady;
          endif;
        endfor;
      endif;
    endif;
  endfor;

  if ending then
    txns[endId] := Ending;
  endif;

  -- Truncation clears every way and entry of the ID in one cycle
  if truncating then
    for w: Way do
      if wayValid[w] & wayOwner[w] = truncId then
        wayValid[w] := false;
        undefine wayOwner[w];
      endif;
    endfor;
    for e: Entry do
      if entries[e].state != EntryFree then
        if entries[e].owner = truncId then
          ClearEntry(entries[e]);
        endif;
      endif;
    endfor;
    for l: Line do
      if expected[l].held & expected[l].owner = truncId then
        memory[l] := expected[l].value;
        undefine expected[l];
        expected[l].held := false;
      endif;
    endfor;
    txns[truncId] := Idle;
  endif;

  readStage := nextRead;
  compareStage := nextCompare;
  compareRead := nextCompareRead;
  allocStage := nextAlloc;
  allocLookup := nextLookup;
  if !compareStage.valid then
    undefine compareRead;
  endif;
  if !allocStage.valid then
    undefine allocLookup;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Inputs, one rule per cycle
-- -----------------------------------------------------------------------------

-- Lines that IDs which have not ended may open, counted against the set
function OpenLines(): 0 .. LINE_COUNT;
var count: 0 .. LINE_COUNT;
begin
  count := 0;
  for l: Line do
    if expected[l].held then
      if txns[expected[l].owner] = Open then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function StoreAllowed(i: Id; l: Line): boolean;
begin
  if txns[i] != Open then
    return false;
  endif;
  if expected[l].held then
    return expected[l].owner = i;
  endif;
  return OpenLines() < WAY_COUNT;
end;

ruleset i: Id; l: Line do
  rule "store"
    StoreAllowed(i, l) & !CompareStalls()
  ==>
  var input: Store;
  begin
    input.valid := true;
    input.id := i;
    input.line := l;
    input.opening := !expected[l].held;
    if input.opening then
      input.prior := memory[l];
      expected[l].held := true;
      expected[l].owner := i;
      expected[l].prior := memory[l];
      expected[l].value := memory[l];
    else
      undefine input.prior;
    endif;
    expected[l].value := 1 - expected[l].value;
    input.value := expected[l].value;
    Clock(input, i, false, i, false);
  end;
endruleset;

ruleset i: Id do
  rule "Begin"
    txns[i] = Idle
  ==>
  var input: Store;
  begin
    ClearStore(input);
    txns[i] := Open;
    Clock(input, i, false, i, false);
  end;

  rule "End"
    txns[i] = Open
  ==>
  var input: Store;
  begin
    ClearStore(input);
    Clock(input, i, true, i, false);
  end;

  -- Truncation follows the drain of every entry of the ID
  rule "truncate"
    txns[i] = Ended
    & forall e: Entry do
        entries[e].state = EntryFree | entries[e].owner != i | entries[e].state = EntryDrained
      endforall
  ==>
  var input: Store;
  begin
    ClearStore(input);
    Clock(input, i, false, i, true);
  end;
endruleset;

ruleset e: Entry do
  rule "drain reads entry"
    entries[e].state = EntryReady
  ==>
  var input: Store;
  var none: Id;
  begin
    if entries[e].redo then
      assert MacroData(e) = expected[entries[e].line].value "drain read a stale redo line";
    else
      assert MacroData(e) = expected[entries[e].line].prior "drain read a wrong undo line";
    endif;
    entries[e].state := EntryDrained;
    ClearStore(input);
    for i: Id do
      none := i;
    endfor;
    Clock(input, none, false, none, false);
  end;
endruleset;

rule "idle cycle"
  !PipelineIdle() | exists i: Id do txns[i] = Ending endexists
==>
var input: Store;
var none: Id;
begin
  ClearStore(input);
  for i: Id do
    none := i;
  endfor;
  Clock(input, none, false, none, false);
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  for w: Way do
    wayValid[w] := false;
  endfor;
  undefine wayOwner;
  undefine wayFile;
  ClearStore(readStage);
  ClearStore(compareStage);
  undefine compareRead;
  ClearStore(allocStage);
  undefine allocLookup;
  for e: Entry do
    ClearEntry(entries[e]);
  endfor;
  undefine buffer;
  buffer.valid := false;
  for i: Id do
    unmerged[i] := 0;
    txns[i] := Idle;
  endfor;
  for l: Line do
    memory[l] := 0;
    undefine expected[l];
    expected[l].held := false;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a line has one valid way for its owner"
  forall v: Way do
    forall w: Way do
      (v != w & wayValid[v] & wayValid[w]) -> wayFile[v].tag != wayFile[w].tag
    endforall
  endforall;

-- Every line opened by an ID and allocated is mapped by exactly its own way
invariant "an opened line keeps its way"
  forall l: Line do
    (expected[l].held
     & !(readStage.valid & readStage.line = l & readStage.opening)
     & !(compareStage.valid & compareStage.line = l & compareStage.opening)
     & !(allocStage.valid & allocStage.line = l & !allocLookup.hit))
    -> exists w: Way do
         wayValid[w] & wayFile[w].tag = l & wayOwner[w] = expected[l].owner
       endexists
  endforall;

invariant "undo and redo entries lie in different banks"
  forall w: Way do
    wayValid[w] -> Bank(wayFile[w].undo) != Bank(wayFile[w].redo)
  endforall;

liveness "the pipeline drains and every ID can finish"
  PipelineIdle() & forall i: Id do txns[i] = Idle endforall;
