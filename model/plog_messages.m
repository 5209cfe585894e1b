-- -----------------------------------------------------------------------------
-- plog_messages.m: transaction, store, log and release message protocol
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  ID_COUNT       : 2;
  SLICE_COUNT    : 2;
  LINE_COUNT     : 2;
  WAY_COUNT      : 1;
  PAIR_COUNT     : 1;
  ENTRY_COUNT    : 2;
  GROUP_MAX      : 1;
  REGION_LINES   : 4;
  TAG_COUNT      : 1;
  RECORD_LINES   : 3;
  STORE_MAX      : 1;
  VALUE_COUNT    : 2;

-- Variant switches, rewritten by the fault targets of model.mk
  CAPACITY_CONTRACT : true;
  COMMIT_RESERVE    : true;
  EARLY_RELEASE     : false;
  SLOT_MATCH        : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  Id         : scalarset(ID_COUNT);
  Slice      : scalarset(SLICE_COUNT);
  Line       : scalarset(LINE_COUNT);
  Way        : 0 .. WAY_COUNT - 1;
  Entry      : 0 .. ENTRY_COUNT - 1;
  Group      : 0 .. ENTRY_COUNT - 1;
  GroupCount : 0 .. ENTRY_COUNT;
  Tag        : 0 .. TAG_COUNT - 1;
  RecordSlot : 0 .. RECORD_LINES - 1;
  RecordFill : 0 .. RECORD_LINES;
  Value      : 0 .. VALUE_COUNT - 1;

  Write      : enum { Unsent, Outstanding, Acked };
  TxnState   : enum { Free, Open, Ended, Released, Truncating };
  EntryState : enum { EntryFree, EntryOpen, EntryReady, EntryGrouped };

  EntryRecord : record
    state  : EntryState;
    owner  : Id;
    line   : Line;
    redo   : boolean;
    value  : Value;
    data   : Write;
    group  : Group;
  end;

  WayRecord : record
    valid  : boolean;
    owner  : Id;
    line   : Line;
    undo   : Entry;
    redo   : Entry;
  end;

  -- commits is a checker field: the commit record of each transaction
  -- with an entry in the group, once written
  GroupRecord : record
    header  : Write;
    lines   : 0 .. GROUP_MAX + 1;
    commits : array [Id] of RecordSlot;
  end;

  TagRecord : record
    busy   : boolean;
    header : boolean;
    entry  : Entry;
    group  : Group;
  end;

  StoreRecord : record
    valid   : boolean;
    id      : Id;
    line    : Line;
    opening : boolean;
    prior   : Value;
    value   : Value;
  end;

  SliceRecord : record
    ways      : array [Way] of WayRecord;
    entries   : array [Entry] of EntryRecord;
    groups    : array [Group] of GroupRecord;
    groupCount: GroupCount;
    used      : 0 .. REGION_LINES;
    reserved  : 0 .. REGION_LINES;
    tags      : array [Tag] of TagRecord;
    pending   : StoreRecord;
    ends      : array [0 .. ID_COUNT - 1] of Id;
    endCount  : 0 .. ID_COUNT;
    applied   : array [Id] of boolean;
    done      : array [Id] of boolean;
    truncate  : array [Id] of boolean;
  end;

  CacheLineRecord : record
    holding : boolean;
    owner   : Id;
    stores  : 0 .. STORE_MAX;
    prior   : Value;
    value   : Value;
  end;

  CacheRecord : record
    lines    : array [Line] of CacheLineRecord;
    offer    : StoreRecord;
    released : array [Id] of boolean;
  end;

  TxnRecord : record
    state         : TxnState;
    wbDone        : array [Slice] of boolean;
    commitPending : boolean;
    commitAcked   : boolean;
  end;

  -- ahead counts the groups of each slice that the record counts and the
  -- head has not yet passed. readFrom is a checker field: a group of the
  -- transaction stays readable until a record at or after it is persistent.
  LogRecord : record
    head     : boolean;
    id       : Id;
    acked    : boolean;
    ahead    : array [Slice] of GroupCount;
    readFrom : RecordFill;
  end;

  OfferRecord : record
    valid  : boolean;
    isEnd  : boolean;
    id     : Id;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  txOffer       : OfferRecord;
  txns          : array [Id] of TxnRecord;
  slices        : array [Slice] of SliceRecord;
  caches        : array [Slice] of CacheRecord;
  records       : array [RecordSlot] of LogRecord;
  recordCount   : RecordFill;
  recordBusy    : boolean;
  commitSlots   : RecordFill;
  latestLive    : array [Id] of boolean;
  latestSlot    : array [Id] of RecordSlot;
  flightPassed  : RecordFill;
  persistPassed : RecordFill;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure ClearStore(var store: StoreRecord);
begin
  undefine store;
  store.valid := false;
end;

procedure ClearEntry(var entry: EntryRecord);
begin
  undefine entry;
  entry.state := EntryFree;
end;

procedure ClearTag(var tag: TagRecord);
begin
  undefine tag;
  tag.busy := false;
end;

function EntryPersistent(s: Slice; e: Entry): boolean;
begin
  return slices[s].entries[e].state = EntryGrouped
       & slices[s].entries[e].data = Acked
       & slices[s].groups[slices[s].entries[e].group].header = Acked;
end;

function OwnsEntry(s: Slice; e: Entry; i: Id): boolean;
begin
  return slices[s].entries[e].state != EntryFree
       & slices[s].entries[e].owner = i;
end;

function EntryCount(s: Slice; i: Id): 0 .. ENTRY_COUNT;
var count: 0 .. ENTRY_COUNT;
begin
  count := 0;
  for e: Entry do
    if OwnsEntry(s, e, i) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Free lines of a region, counting space that applied Ends have reserved
function RegionFree(s: Slice): 0 .. REGION_LINES;
begin
  return REGION_LINES - slices[s].used - slices[s].reserved;
end;

function HeldLines(s: Slice): 0 .. LINE_COUNT;
var count: 0 .. LINE_COUNT;
begin
  count := 0;
  for l: Line do
    if caches[s].lines[l].holding then
      if txns[caches[s].lines[l].owner].state = Open then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

procedure UpdateDone(s: Slice);
var finished: boolean;
begin
  for i: Id do
    if slices[s].applied[i] & !slices[s].done[i] then
      finished := true;
      for e: Entry do
        if OwnsEntry(s, e, i) then
          if EARLY_RELEASE then
            if !(slices[s].entries[e].state = EntryGrouped
                 & slices[s].entries[e].data = Acked) then
              finished := false;
            endif;
          else
            if !EntryPersistent(s, e) then
              finished := false;
            endif;
          endif;
        endif;
      endfor;
      if finished then
        slices[s].done[i] := true;
      endif;
    endif;
  endfor;
end;

-- Groups are freed from the head only, once every entry of theirs is truncated
procedure AdvanceHead(s: Slice);
begin
  while slices[s].groupCount > 0 do
    for e: Entry do
      if slices[s].entries[e].state = EntryGrouped then
        if slices[s].entries[e].group = 0 then
          return;
        endif;
      endif;
    endfor;

    assert slices[s].groups[0].header = Acked "head passes an unacknowledged group";
    slices[s].used := slices[s].used - slices[s].groups[0].lines;

    -- Records
    for k: RecordSlot do
      if k < recordCount then
        if records[k].ahead[s] > 0 then
          records[k].ahead[s] := records[k].ahead[s] - 1;
        endif;
      endif;
    endfor;
    for i: Id do
      if !isundefined(slices[s].groups[0].commits[i]) then
        records[slices[s].groups[0].commits[i]].readFrom := recordCount;
      endif;
    endfor;

    for k: Group do
      if k + 1 < slices[s].groupCount then
        slices[s].groups[k] := slices[s].groups[k + 1];
      endif;
    endfor;
    slices[s].groupCount := slices[s].groupCount - 1;
    undefine slices[s].groups[slices[s].groupCount];

    for e: Entry do
      if slices[s].entries[e].state = EntryGrouped then
        slices[s].entries[e].group := slices[s].entries[e].group - 1;
      endif;
    endfor;
    for t: Tag do
      if slices[s].tags[t].busy then
        slices[s].tags[t].group := slices[s].tags[t].group - 1;
      endif;
    endfor;
  endwhile;
end;

-- The heads have passed every group that the record counts
function Current(k: RecordSlot): boolean;
begin
  return forall s: Slice do records[k].ahead[s] = 0 endforall;
end;

-- A record counts the groups formed before it, and its heads pass the
-- records of region 4 that are current when it is written. Those form a
-- prefix, because the head passes groups in order.
procedure AppendRecord(head: boolean);
begin
  flightPassed := 0;
  while flightPassed < recordCount & Current(flightPassed) do
    flightPassed := flightPassed + 1;
  endwhile;
  assert flightPassed >= persistPassed "heads of a new record behind a persistent one";

  records[recordCount].head := head;
  records[recordCount].acked := false;
  for s: Slice do
    records[recordCount].ahead[s] := slices[s].groupCount;
  endfor;
  recordCount := recordCount + 1;
  recordBusy := true;
end;

-- A newer persistent record carries heads past every group that it counts
function Persisted(k: RecordSlot): boolean;
begin
  return k < persistPassed;
end;

-- A head record is passed once a newer record is persistent
function Superseded(k: RecordSlot): boolean;
begin
  return exists n: RecordSlot do n > k & n < recordCount & records[n].acked endexists;
end;

-- The ID is reused only once free, so an older record of it belongs to a
-- truncated use. SLOT_MATCH false keeps every record of a reused ID while
-- the ID is not free.
function Truncated(k: RecordSlot): boolean;
var i: Id;
begin
  i := records[k].id;
  if SLOT_MATCH then
    return !latestLive[i] | latestSlot[i] != k;
  else
    return txns[i].state = Free;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Coherence agent
-- -----------------------------------------------------------------------------

ruleset i: Id do
  rule "agent offers Begin"
    !txOffer.valid & txns[i].state != Open
  ==>
  begin
    txOffer.valid := true;
    txOffer.isEnd := false;
    txOffer.id := i;
  end;

  -- End follows the acceptance of every store transfer of the transaction
  rule "agent offers End"
    !txOffer.valid & txns[i].state = Open
    & forall s: Slice do
        !(caches[s].offer.valid & caches[s].offer.id = i)
      endforall
  ==>
  begin
    txOffer.valid := true;
    txOffer.isEnd := true;
    txOffer.id := i;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Transaction tracker
-- -----------------------------------------------------------------------------

rule "tracker accepts Begin"
  txOffer.valid & !txOffer.isEnd & txns[txOffer.id].state = Free
==>
var i: Id;
begin
  i := txOffer.id;
  for s: Slice do
    for w: Way do
      assert !(slices[s].ways[w].valid & slices[s].ways[w].owner = i) "Begin while a way is held";
    endfor;
    assert EntryCount(s, i) = 0 "Begin while an entry is held";
    assert !caches[s].released[i] "Begin before writeback done";
  endfor;
  assert !txns[i].commitPending "Begin before the commit record";

  txns[i].state := Open;
  undefine txOffer;
  txOffer.valid := false;
end;

-- Under COMMIT_RESERVE an End takes a region 4 line for its commit record,
-- and one line always stays free for a head record.
rule "tracker accepts End"
  txOffer.valid & txOffer.isEnd
  & (!COMMIT_RESERVE | recordCount + commitSlots + 2 <= RECORD_LINES)
==>
var i: Id;
begin
  i := txOffer.id;
  assert txns[i].state = Open "End for an ID that is not open";

  txns[i].state := Ended;
  if COMMIT_RESERVE then
    commitSlots := commitSlots + 1;
  endif;
  for s: Slice do
    slices[s].ends[slices[s].endCount] := i;
    slices[s].endCount := slices[s].endCount + 1;
  endfor;
  undefine txOffer;
  txOffer.valid := false;
end;

ruleset i: Id do
  rule "tracker releases"
    txns[i].state = Ended
    & forall s: Slice do slices[s].done[i] endforall
  ==>
  begin
    for s: Slice do
      for e: Entry do
        if OwnsEntry(s, e, i) then
          assert EntryPersistent(s, e) "release before an entry is persistent";
        endif;
      endfor;
      for w: Way do
        if slices[s].ways[w].valid & slices[s].ways[w].owner = i then
          assert slices[s].entries[slices[s].ways[w].undo].value
                 = caches[s].lines[slices[s].ways[w].line].prior "undo entry lost the prior value";
          assert slices[s].entries[slices[s].ways[w].redo].value
                 = caches[s].lines[slices[s].ways[w].line].value "redo entry lost a store";
        endif;
      endfor;
      for e: Entry do
        if OwnsEntry(s, e, i) then
          undefine slices[s].entries[e].value;
        endif;
      endfor;
      caches[s].released[i] := true;
      txns[i].wbDone[s] := false;
    endfor;

    txns[i].state := Released;
    txns[i].commitPending := true;
  end;

  rule "tracker writes commit record"
    txns[i].commitPending & !recordBusy
    & (COMMIT_RESERVE | recordCount < RECORD_LINES)
  ==>
  begin
    if COMMIT_RESERVE then
      assert commitSlots > 0 "commit record without a reservation";
      commitSlots := commitSlots - 1;
    endif;
    for s: Slice do
      for e: Entry do
        if OwnsEntry(s, e, i) then
          slices[s].groups[slices[s].entries[e].group].commits[i] := recordCount;
        endif;
      endfor;
    endfor;
    latestLive[i] := true;
    latestSlot[i] := recordCount;
    records[recordCount].id := i;
    AppendRecord(false);
    txns[i].commitPending := false;
  end;

  rule "tracker starts truncation"
    txns[i].state = Released & txns[i].commitAcked
    & forall s: Slice do txns[i].wbDone[s] endforall
  ==>
  begin
    txns[i].state := Truncating;
    for s: Slice do
      slices[s].truncate[i] := true;
    endfor;
  end;

  rule "tracker frees ID"
    txns[i].state = Truncating
    & forall s: Slice do !slices[s].truncate[i] endforall
  ==>
  begin
    txns[i].state := Free;
    txns[i].commitAcked := false;
    latestLive[i] := false;
    undefine latestSlot[i];
    for s: Slice do
      txns[i].wbDone[s] := false;
    endfor;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Region 4 records
-- -----------------------------------------------------------------------------

rule "commit port acknowledge"
  recordBusy
==>
begin
  records[recordCount - 1].acked := true;
  recordBusy := false;
  persistPassed := flightPassed;
  undefine flightPassed;
  if !records[recordCount - 1].head then
    txns[records[recordCount - 1].id].commitAcked := true;
  endif;
end;

-- Written when only the heads hold region 4's oldest commit record
rule "tracker writes head record"
  !recordBusy & recordCount > 0
  & recordCount + commitSlots < RECORD_LINES
  & !records[0].head
  & Truncated(0)
  & !Persisted(0)
  & Current(0)
==>
begin
  AppendRecord(true);
end;

rule "region 4 head advances"
  recordCount > 0
  & (records[0].head -> Superseded(0))
  & (!records[0].head -> (Truncated(0) & Persisted(0)))
==>
begin
  -- Recovery reads from the heads of the newest persistent record
  if !records[0].head then
    assert records[0].acked
           & forall s: Slice do
               forall k: Group do
                 k < slices[s].groupCount
                 -> (isundefined(slices[s].groups[k].commits[records[0].id])
                     | slices[s].groups[k].commits[records[0].id] != 0)
               endforall
             endforall
           & (isundefined(records[0].readFrom)
              | exists n: RecordSlot do
                  n >= records[0].readFrom & n < recordCount & records[n].acked
                endexists) "a readable committed transaction loses its commit record";
  endif;

  for k: RecordSlot do
    if k + 1 < recordCount then
      records[k] := records[k + 1];
    endif;
  endfor;
  recordCount := recordCount - 1;
  undefine records[recordCount];

  -- Slots count from region 4's head
  for k: RecordSlot do
    if k < recordCount & !isundefined(records[k].readFrom) then
      records[k].readFrom := records[k].readFrom - 1;
    endif;
  endfor;
  if persistPassed > 0 then
    persistPassed := persistPassed - 1;
  endif;
  if recordBusy & flightPassed > 0 then
    flightPassed := flightPassed - 1;
  endif;
  for i: Id do
    if latestLive[i] then
      assert latestSlot[i] > 0 "latest commit record of a live ID passed";
      latestSlot[i] := latestSlot[i] - 1;
    endif;
  endfor;
  for s: Slice do
    for k: Group do
      if k < slices[s].groupCount then
        for i: Id do
          if !isundefined(slices[s].groups[k].commits[i]) then
            slices[s].groups[k].commits[i] := slices[s].groups[k].commits[i] - 1;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

-- -----------------------------------------------------------------------------
-- Cache slices
-- -----------------------------------------------------------------------------

ruleset s: Slice; l: Line; i: Id do
  rule "cache offers store"
    !caches[s].offer.valid & txns[i].state = Open
    & !(txOffer.valid & txOffer.isEnd & txOffer.id = i)
    & (!caches[s].lines[l].holding
       | (caches[s].lines[l].owner = i & caches[s].lines[l].stores < STORE_MAX))
    & (caches[s].lines[l].holding | !CAPACITY_CONTRACT
       | (HeldLines(s) < WAY_COUNT & HeldLines(s) < PAIR_COUNT))
  ==>
  begin
    caches[s].offer.valid := true;
    caches[s].offer.id := i;
    caches[s].offer.line := l;
    caches[s].offer.opening := !caches[s].lines[l].holding;
    if !caches[s].lines[l].holding then
      caches[s].offer.prior := caches[s].lines[l].value;
      caches[s].lines[l].holding := true;
      caches[s].lines[l].owner := i;
      caches[s].lines[l].prior := caches[s].lines[l].value;
      caches[s].lines[l].stores := 0;
    endif;
    caches[s].lines[l].stores := caches[s].lines[l].stores + 1;
    caches[s].lines[l].value := (caches[s].lines[l].value + 1) % VALUE_COUNT;
    caches[s].offer.value := caches[s].lines[l].value;
  end;
endruleset;

ruleset s: Slice; i: Id do
  rule "cache reports writeback done"
    caches[s].released[i]
  ==>
  begin
    assert txns[i].state = Released & !txns[i].wbDone[s] "unexpected writeback done";
    for l: Line do
      if caches[s].lines[l].holding then
        if caches[s].lines[l].owner = i then
          undefine caches[s].lines[l];
          caches[s].lines[l].holding := false;
          caches[s].lines[l].value := 0;
        endif;
      endif;
    endfor;
    caches[s].released[i] := false;
    txns[i].wbDone[s] := true;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Slice intake and coalescer
-- -----------------------------------------------------------------------------

ruleset s: Slice do
  rule "slice accepts store"
    caches[s].offer.valid & !slices[s].pending.valid
  ==>
  begin
    assert txns[caches[s].offer.id].state = Open "store for an ID that is not open";
    slices[s].pending := caches[s].offer;
    ClearStore(caches[s].offer);
  end;

  rule "slice merges store"
    slices[s].pending.valid
  ==>
  var hit: boolean;
  var way: Way;
  var freeWay: boolean;
  var undo: Entry;
  var redo: Entry;
  var freeEntries: 0 .. ENTRY_COUNT;
  begin
    alias p: slices[s].pending do

    -- Lookup
    hit := false;
    freeWay := false;
    for w: Way do
      if slices[s].ways[w].valid then
        if slices[s].ways[w].line = p.line then
          hit := true;
          way := w;
        endif;
      elsif !freeWay then
        freeWay := true;
        way := w;
      endif;
    endfor;

    -- Merge into a held line
    if hit then
      if slices[s].ways[way].owner = p.id then
        assert !p.opening "prior value for a line already held";
        redo := slices[s].ways[way].redo;
        assert OwnsEntry(s, redo, p.id)
               & slices[s].entries[redo].state = EntryOpen "store merged into an entry that is not open";
        slices[s].entries[redo].value := p.value;
        ClearStore(p);
      endif;
      return;
    endif;

    -- Open a line
    assert p.opening "store to a line that its transaction does not hold";
    if !freeWay then
      return;
    endif;
    freeEntries := 0;
    for e: Entry do
      if slices[s].entries[e].state = EntryFree then
        if freeEntries = 0 then
          undo := e;
        else
          redo := e;
        endif;
        freeEntries := freeEntries + 1;
      endif;
    endfor;
    if freeEntries < 2 then
      return;
    endif;

    slices[s].ways[way].valid := true;
    slices[s].ways[way].owner := p.id;
    slices[s].ways[way].line := p.line;
    slices[s].ways[way].undo := undo;
    slices[s].ways[way].redo := redo;
    for e: Entry do
      if e = undo | e = redo then
        slices[s].entries[e].state := EntryOpen;
        slices[s].entries[e].owner := p.id;
        slices[s].entries[e].line := p.line;
        slices[s].entries[e].redo := (e = redo);
        slices[s].entries[e].data := Unsent;
      endif;
    endfor;
    slices[s].entries[undo].value := p.prior;
    slices[s].entries[redo].value := p.value;
    ClearStore(p);
    endalias;
  end;

  -- An End waits for the ID's unmerged stores and for region space
  rule "slice applies End"
    slices[s].endCount > 0
    & !(slices[s].pending.valid & slices[s].pending.id = slices[s].ends[0])
    & 2 * EntryCount(s, slices[s].ends[0]) <= RegionFree(s)
  ==>
  var i: Id;
  begin
    i := slices[s].ends[0];
    assert txns[i].state = Ended "End applied for an ID that is not ended";
    for w: Way do
      if slices[s].ways[w].valid & slices[s].ways[w].owner = i then
        assert slices[s].entries[slices[s].ways[w].redo].value
               = caches[s].lines[slices[s].ways[w].line].value "End applied before a store merged";
      endif;
    endfor;

    for e: Entry do
      if OwnsEntry(s, e, i) then
        slices[s].entries[e].state := EntryReady;
      endif;
    endfor;
    slices[s].reserved := slices[s].reserved + 2 * EntryCount(s, i);
    slices[s].applied[i] := true;

    for k: 0 .. ID_COUNT - 1 do
      if k + 1 < slices[s].endCount then
        slices[s].ends[k] := slices[s].ends[k + 1];
      endif;
    endfor;
    slices[s].endCount := slices[s].endCount - 1;
    undefine slices[s].ends[slices[s].endCount];
    UpdateDone(s);
  end;

-- -----------------------------------------------------------------------------
-- Slice drain
-- -----------------------------------------------------------------------------

  -- A group takes every ready entry up to its size, so it never waits for traffic
  rule "drain forms group"
    slices[s].groupCount < ENTRY_COUNT
    & exists e: Entry do slices[s].entries[e].state = EntryReady endexists
  ==>
  var k: Group;
  var taken: 0 .. GROUP_MAX;
  begin
    k := slices[s].groupCount;
    taken := 0;
    for e: Entry do
      if slices[s].entries[e].state = EntryReady & taken < GROUP_MAX then
        slices[s].entries[e].state := EntryGrouped;
        slices[s].entries[e].group := k;
        taken := taken + 1;
      endif;
    endfor;
    slices[s].groups[k].header := Unsent;
    slices[s].groups[k].lines := taken + 1;
    slices[s].groupCount := slices[s].groupCount + 1;
    slices[s].reserved := slices[s].reserved - 2 * taken;
    slices[s].used := slices[s].used + taken + 1;
  end;

  -- Data lines go first and the header line last, each with its own tag
  rule "drain writes line"
    exists t: Tag do !slices[s].tags[t].busy endexists
    & exists k: Group do k < slices[s].groupCount & slices[s].groups[k].header = Unsent endexists
  ==>
  var tag: Tag;
  var k: Group;
  var sent: boolean;
  begin
    for t: Tag do
      if !slices[s].tags[t].busy then
        tag := t;
      endif;
    endfor;
    for n: Group do
      if n < slices[s].groupCount & slices[s].groups[n].header = Unsent then
        if isundefined(k) then
          k := n;
        endif;
      endif;
    endfor;

    sent := false;
    for e: Entry do
      if !sent & slices[s].entries[e].state = EntryGrouped then
        if slices[s].entries[e].group = k & slices[s].entries[e].data = Unsent then
          slices[s].entries[e].data := Outstanding;
          slices[s].tags[tag].busy := true;
          slices[s].tags[tag].header := false;
          slices[s].tags[tag].entry := e;
          sent := true;
        endif;
      endif;
    endfor;
    if !sent then
      slices[s].groups[k].header := Outstanding;
      slices[s].tags[tag].busy := true;
      slices[s].tags[tag].header := true;
      slices[s].tags[tag].group := k;
    endif;
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Memory controller
-- -----------------------------------------------------------------------------

ruleset s: Slice; t: Tag do
  rule "memory controller acknowledges"
    slices[s].tags[t].busy
  ==>
  begin
    if slices[s].tags[t].header then
      assert slices[s].groups[slices[s].tags[t].group].header = Outstanding "acknowledge for a header not sent";
      slices[s].groups[slices[s].tags[t].group].header := Acked;
    else
      assert slices[s].entries[slices[s].tags[t].entry].data = Outstanding "acknowledge for a line not sent";
      slices[s].entries[slices[s].tags[t].entry].data := Acked;
    endif;
    ClearTag(slices[s].tags[t]);
    UpdateDone(s);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Truncation in a slice
-- -----------------------------------------------------------------------------

ruleset s: Slice; i: Id do
  rule "slice truncates"
    slices[s].truncate[i]
  ==>
  begin
    assert txns[i].state = Truncating & txns[i].commitAcked
           & forall t: Slice do txns[i].wbDone[t] endforall "truncation before commit acknowledge or writeback done";
    for w: Way do
      if slices[s].ways[w].valid & slices[s].ways[w].owner = i then
        undefine slices[s].ways[w];
        slices[s].ways[w].valid := false;
      endif;
    endfor;
    for e: Entry do
      if OwnsEntry(s, e, i) then
        assert EntryPersistent(s, e) "truncation of an entry that is not persistent";
        ClearEntry(slices[s].entries[e]);
      endif;
    endfor;
    slices[s].applied[i] := false;
    slices[s].done[i] := false;
    slices[s].truncate[i] := false;
    AdvanceHead(s);
  end;
endruleset;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  undefine txOffer;
  txOffer.valid := false;
  for i: Id do
    txns[i].state := Free;
    txns[i].commitPending := false;
    txns[i].commitAcked := false;
    for s: Slice do
      txns[i].wbDone[s] := false;
    endfor;
    latestLive[i] := false;
  endfor;

  for s: Slice do
    for w: Way do
      undefine slices[s].ways[w];
      slices[s].ways[w].valid := false;
    endfor;
    for e: Entry do
      ClearEntry(slices[s].entries[e]);
    endfor;
    undefine slices[s].groups;
    slices[s].groupCount := 0;
    slices[s].used := 0;
    slices[s].reserved := 0;
    for t: Tag do
      ClearTag(slices[s].tags[t]);
    endfor;
    ClearStore(slices[s].pending);
    undefine slices[s].ends;
    slices[s].endCount := 0;
    for i: Id do
      slices[s].applied[i] := false;
      slices[s].done[i] := false;
      slices[s].truncate[i] := false;
      caches[s].released[i] := false;
    endfor;
    for l: Line do
      undefine caches[s].lines[l];
      caches[s].lines[l].holding := false;
      caches[s].lines[l].value := 0;
    endfor;
    ClearStore(caches[s].offer);
  endfor;

  undefine records;
  recordCount := 0;
  recordBusy := false;
  commitSlots := 0;
  undefine latestSlot;
  undefine flightPassed;
  persistPassed := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a line has one owner in a slice"
  forall s: Slice do
    forall v: Way do
      forall w: Way do
        (v != w & slices[s].ways[v].valid & slices[s].ways[w].valid)
        -> slices[s].ways[v].line != slices[s].ways[w].line
      endforall
    endforall
  endforall;

invariant "a held line names its own entries"
  forall s: Slice do
    forall w: Way do
      slices[s].ways[w].valid
      -> (slices[s].entries[slices[s].ways[w].undo].state != EntryFree
          & slices[s].entries[slices[s].ways[w].redo].state != EntryFree
          & slices[s].entries[slices[s].ways[w].undo].owner = slices[s].ways[w].owner
          & slices[s].entries[slices[s].ways[w].redo].owner = slices[s].ways[w].owner
          & !slices[s].entries[slices[s].ways[w].undo].redo
          & slices[s].entries[slices[s].ways[w].redo].redo)
    endforall
  endforall;

invariant "region space is never overdrawn"
  forall s: Slice do
    slices[s].used + slices[s].reserved <= REGION_LINES
  endforall;

liveness "every transaction can complete"
  forall i: Id do txns[i].state = Free endforall;
