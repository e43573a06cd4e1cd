-- Regulus-CCC messages between a bank, its miss-address unit, the TLB, the MMU and the memory engine

const
  LINE_COUNT: 2;
  MSHR_COUNT: 2;
  WB_SLOT_COUNT: 2;
  FILL_FIFO_DEPTH: 2;
  WB_QUEUE_DEPTH: 2;
  CREDITS: 2;
  WALKS: 2;
  OP_BUDGET: 4;
  FAULT_BUDGET: 1;
  FLUSH_BUDGET: 1;

  -- the ECO arbiter alternates once the write-back queue holds this many (3 of 4 in the design)
  ECO_THRESHOLD: 2;

  -- Rules of the plan and its reviews. Each is true in the design; set one false to see the failure it prevents.
  FILL_WAITS_FOR_WRITE_BACK: true;
  HOLD_YOUNGER_WRITE_BACK: true;
  FILL_HEAD_ELIGIBILITY: true;
  HELD_FILL_IS_NOT_WAITING: true;

type
  Line: scalarset(LINE_COUNT);
  Mshr: scalarset(MSHR_COUNT);
  WbSlot: scalarset(WB_SLOT_COUNT);
  Version: 0..OP_BUDGET;
  FifoIndex: 0..FILL_FIFO_DEPTH;
  FifoPosition: 1..FILL_FIFO_DEPTH;
  QueueIndex: 0..WB_QUEUE_DEPTH;
  QueuePosition: 1..WB_QUEUE_DEPTH;
  L2Index: 0..CREDITS;
  L2Position: 1..CREDITS;
  WalkIndex: 0..WALKS;
  WalkPosition: 1..WALKS;

  Revision: enum { BASE, ECO };
  LineState: enum { ABSENT, MISSING, PRESENT };
  MshrState: enum { MSHR_FREE, MSHR_XLATE_REQUEST, MSHR_XLATE, MSHR_FILL_HELD, MSHR_FILL_SENT };
  SlotState: enum { SLOT_FREE, SLOT_XLATE_REQUEST, SLOT_XLATE, SLOT_READY };
  LookupState: enum { LOOKUP_IDLE, LOOKUP_PENDING, LOOKUP_WALKING, ANSWER_OK, ANSWER_FAULT };
  SlotKind: enum { FILL_KIND, WRITE_BACK_KIND };
  FlushState: enum { FLUSH_IDLE, FLUSH_DRAINING };

  -- translation slot {kind, index}
  XlateSlot: record
    kind: SlotKind;
    mshr: Mshr;
    wb: WbSlot;
  end;

  Lookup: record
    state: LookupState;
    page: Line;
  end;

  CacheLine: record
    state: LineState;
    dirty: boolean;
    version: Version;
  end;

  MshrEntry: record
    state: MshrState;
    line: Line;
  end;

  WriteBack: record
    state: SlotState;
    line: Line;
    version: Version;
    after: WbSlot;
  end;

  FillRequest: record
    line: Line;
    mshr: Mshr;
  end;

  QueuedWriteBack: record
    line: Line;
    version: Version;
  end;

  MemRequest: record
    write: boolean;
    line: Line;
    mshr: Mshr;
    version: Version;
  end;

var
  revision: Revision;

  -- bank
  cache: array [Line] of CacheLine;
  mshr: array [Mshr] of MshrEntry;
  write_back: array [WbSlot] of WriteBack;
  flush: FlushState;

  -- miss-address unit register
  xlate_valid: boolean;
  xlate: XlateSlot;

  -- TLB and MMU
  fill_lookup: array [Mshr] of Lookup;
  wb_lookup: array [WbSlot] of Lookup;
  tlb_valid: array [Line] of boolean;
  walking: array [Line] of boolean;
  walk: array [WalkPosition] of Line;
  walks: WalkIndex;

  -- memory engine
  fill_fifo: array [FifoPosition] of FillRequest;
  fills: FifoIndex;
  wb_queue: array [QueuePosition] of QueuedWriteBack;
  queued: QueueIndex;
  favor_write_back: boolean;
  credits: L2Index;
  returned: array [Mshr] of boolean;
  returned_version: array [Mshr] of Version;

  -- L2, serving one address in arrival order
  arrived: array [L2Position] of MemRequest;
  arrivals: L2Index;
  credit_return: L2Index;
  l2: array [Line] of Version;

  -- reference: the newest version of each line, and the next one to write
  newest: array [Line] of Version;
  next_version: Version;
  ops_left: 0..OP_BUDGET;
  faults_left: 0..FAULT_BUDGET;
  flushes_left: 0..FLUSH_BUDGET;

-- helpers

function WriteBackInBank(l: Line): boolean;
begin
  return exists s: WbSlot do write_back[s].state != SLOT_FREE & write_back[s].line = l endexists;
end;

function WriteBackQueued(l: Line): boolean;
begin
  for i: QueuePosition do
    if i <= queued then
      if wb_queue[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function WriteBackAtL2(l: Line): boolean;
begin
  for i: L2Position do
    if i <= arrivals then
      if arrived[i].write & arrived[i].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Quiescent(): boolean;
begin
  return
    flush = FLUSH_IDLE & !xlate_valid & walks = 0 & fills = 0 & queued = 0 & arrivals = 0 &
    credit_return = 0 & credits = CREDITS &
    (forall m: Mshr do mshr[m].state = MSHR_FREE & !returned[m] & fill_lookup[m].state = LOOKUP_IDLE endforall) &
    (forall s: WbSlot do write_back[s].state = SLOT_FREE & wb_lookup[s].state = LOOKUP_IDLE endforall);
end;

-- Versions only grow, so the newest copy of a line outside the cache is the highest version on its way to L2.
function NewestCopy(l: Line): Version;
var v: Version;
begin
  v := l2[l];
  for s: WbSlot do
    if write_back[s].state != SLOT_FREE then
      if write_back[s].line = l & write_back[s].version > v then
        v := write_back[s].version;
      endif;
    endif;
  endfor;
  for i: QueuePosition do
    if i <= queued then
      if wb_queue[i].line = l & wb_queue[i].version > v then
        v := wb_queue[i].version;
      endif;
    endif;
  endfor;
  for i: L2Position do
    if i <= arrivals then
      if arrived[i].write & arrived[i].line = l & arrived[i].version > v then
        v := arrived[i].version;
      endif;
    endif;
  endfor;
  return v;
end;

procedure ReleaseSlot(s: WbSlot);
begin
  undefine write_back[s];
  write_back[s].state := SLOT_FREE;
  for t: WbSlot do
    if write_back[t].state != SLOT_FREE then
      if !isundefined(write_back[t].after) then
        if write_back[t].after = s then
          undefine write_back[t].after;
        endif;
      endif;
    endif;
  endfor;
end;

procedure NewVersion(l: Line);
begin
  next_version := next_version + 1;
  newest[l] := next_version;
  cache[l].version := next_version;
  cache[l].dirty := true;
end;

-- A TLB answer for a page, to every lookup that waits for its walk.
procedure AnswerWalk(page: Line; ok: boolean);
begin
  for m: Mshr do
    if fill_lookup[m].state = LOOKUP_WALKING then
      if fill_lookup[m].page = page then
        fill_lookup[m].state := (ok ? ANSWER_OK : ANSWER_FAULT);
      endif;
    endif;
  endfor;
  for s: WbSlot do
    if wb_lookup[s].state = LOOKUP_WALKING then
      if wb_lookup[s].page = page then
        wb_lookup[s].state := (ok ? ANSWER_OK : ANSWER_FAULT);
      endif;
    endif;
  endfor;
end;

procedure Resolve(var lookup: Lookup);
begin
  if tlb_valid[lookup.page] then
    lookup.state := ANSWER_OK;
  elsif walking[lookup.page] then
    cover "lookup joins the walk of its page" true;
    lookup.state := LOOKUP_WALKING;
  elsif walks < WALKS then
    walks := walks + 1;
    walk[walks] := lookup.page;
    walking[lookup.page] := true;
    lookup.state := LOOKUP_WALKING;
  endif;
end;

procedure SendToL2(request: MemRequest);
begin
  assert credits > 0 "request sent without a credit";
  assert arrivals < CREDITS "L2 holds more requests than credits";
  credits := credits - 1;
  arrivals := arrivals + 1;
  arrived[arrivals] := request;
end;

procedure SendFill();
var request: MemRequest;
begin
  assert !WriteBackQueued(fill_fifo[1].line) & !WriteBackInBank(fill_fifo[1].line)
    "a fill never passes the write-back of its line";
  undefine request;
  request.write := false;
  request.line := fill_fifo[1].line;
  request.mshr := fill_fifo[1].mshr;
  for i: FifoPosition do
    if i < fills then
      fill_fifo[i] := fill_fifo[i + 1];
    endif;
  endfor;
  undefine fill_fifo[fills];
  fills := fills - 1;
  favor_write_back := true;
  SendToL2(request);
end;

procedure SendWriteBack();
var request: MemRequest;
begin
  assert queued > 0 "arbiter sends from an empty write-back queue";
  undefine request;
  request.write := true;
  request.line := wb_queue[1].line;
  request.version := wb_queue[1].version;
  for i: QueuePosition do
    if i < queued then
      wb_queue[i] := wb_queue[i + 1];
    endif;
  endfor;
  undefine wb_queue[queued];
  queued := queued - 1;
  favor_write_back := false;
  SendToL2(request);
end;

-- start: an empty cache, L2 at version 0, either arbiter revision

ruleset r: Revision do
  startstate "reset"
    revision := r;
    undefine cache;
    for l: Line do
      cache[l].state := ABSENT;
      tlb_valid[l] := false;
      walking[l] := false;
      l2[l] := 0;
      newest[l] := 0;
    endfor;
    undefine mshr;
    undefine write_back;
    undefine fill_lookup;
    undefine wb_lookup;
    undefine returned_version;
    for m: Mshr do
      mshr[m].state := MSHR_FREE;
      fill_lookup[m].state := LOOKUP_IDLE;
      returned[m] := false;
    endfor;
    for s: WbSlot do
      write_back[s].state := SLOT_FREE;
      wb_lookup[s].state := LOOKUP_IDLE;
    endfor;
    flush := FLUSH_IDLE;
    xlate_valid := false;
    undefine xlate;
    undefine walk;
    walks := 0;
    undefine fill_fifo;
    fills := 0;
    undefine wb_queue;
    queued := 0;
    favor_write_back := false;
    credits := CREDITS;
    undefine arrived;
    arrivals := 0;
    credit_return := 0;
    next_version := 0;
    ops_left := OP_BUDGET;
    faults_left := FAULT_BUDGET;
    flushes_left := FLUSH_BUDGET;
  end;
end;

-- bank: requests as seen from its lines, MSHRs and write-back slots

ruleset l: Line do
  rule "bank miss allocates an MSHR"
    flush = FLUSH_IDLE & ops_left > 0 & cache[l].state = ABSENT &
    exists m: Mshr do mshr[m].state = MSHR_FREE endexists
  ==>
  var done: boolean;
  begin
    done := false;
    for m: Mshr do
      if !done & mshr[m].state = MSHR_FREE then
        mshr[m].state := MSHR_XLATE_REQUEST;
        mshr[m].line := l;
        done := true;
      endif;
    endfor;
    cache[l].state := MISSING;
    ops_left := ops_left - 1;
  end;

  rule "bank writes a present line"
    flush = FLUSH_IDLE & ops_left > 0 & cache[l].state = PRESENT
  ==>
  begin
    NewVersion(l);
    ops_left := ops_left - 1;
  end;

  rule "bank CLEAR_LINE allocates without a fill"
    flush = FLUSH_IDLE & ops_left > 0 & cache[l].state = ABSENT
  ==>
  begin
    cache[l].state := PRESENT;
    NewVersion(l);
    ops_left := ops_left - 1;
  end;

  rule "bank evicts a clean line"
    cache[l].state = PRESENT & !cache[l].dirty
  ==>
  begin
    undefine cache[l];
    cache[l].state := ABSENT;
  end;

  rule "bank evicts a dirty line into a write-back slot"
    cache[l].state = PRESENT & cache[l].dirty &
    exists s: WbSlot do write_back[s].state = SLOT_FREE endexists
  ==>
  var done: boolean;
  begin
    done := false;
    for s: WbSlot do
      if !done & write_back[s].state = SLOT_FREE then
        write_back[s].state := SLOT_XLATE_REQUEST;
        write_back[s].line := l;
        write_back[s].version := cache[l].version;
        undefine write_back[s].after;
        for t: WbSlot do
          if t != s & write_back[t].state != SLOT_FREE then
            if write_back[t].line = l then
              cover "second write-back of one line in the bank" true;
              write_back[s].after := t;
            endif;
          endif;
        endfor;
        done := true;
      endif;
    endfor;
    undefine cache[l];
    cache[l].state := ABSENT;
  end;
end;

-- bank to miss-address unit, one request at a time

ruleset m: Mshr do
  rule "bank asks to translate a fill"
    !xlate_valid & mshr[m].state = MSHR_XLATE_REQUEST
  ==>
  begin
    xlate_valid := true;
    undefine xlate;
    xlate.kind := FILL_KIND;
    xlate.mshr := m;
    mshr[m].state := MSHR_XLATE;
  end;
end;

ruleset s: WbSlot do
  rule "bank asks to translate a write-back"
    !xlate_valid & write_back[s].state = SLOT_XLATE_REQUEST
  ==>
  begin
    xlate_valid := true;
    undefine xlate;
    xlate.kind := WRITE_BACK_KIND;
    xlate.wb := s;
    write_back[s].state := SLOT_XLATE;
  end;
end;

-- miss-address unit to the TLB lookup port

rule "TLB takes a lookup"
  xlate_valid
==>
begin
  if xlate.kind = FILL_KIND then
    if fill_lookup[xlate.mshr].state != LOOKUP_IDLE then
      error "TLB lookup for a slot that is already translating";
    endif;
    fill_lookup[xlate.mshr].state := LOOKUP_PENDING;
    fill_lookup[xlate.mshr].page := mshr[xlate.mshr].line;
  else
    if wb_lookup[xlate.wb].state != LOOKUP_IDLE then
      error "TLB lookup for a slot that is already translating";
    endif;
    wb_lookup[xlate.wb].state := LOOKUP_PENDING;
    wb_lookup[xlate.wb].page := write_back[xlate.wb].line;
  endif;
  xlate_valid := false;
  undefine xlate;
end;

-- TLB: hit, join the page's walk, or start one; answers by slot in any order

ruleset m: Mshr do
  rule "TLB resolves a fill lookup"
    fill_lookup[m].state = LOOKUP_PENDING
  ==>
  begin
    Resolve(fill_lookup[m]);
  end;
end;

ruleset s: WbSlot do
  rule "TLB resolves a write-back lookup"
    wb_lookup[s].state = LOOKUP_PENDING
  ==>
  begin
    Resolve(wb_lookup[s]);
  end;
end;

ruleset l: Line do
  rule "TLB evicts an entry"
    tlb_valid[l]
  ==>
  begin
    tlb_valid[l] := false;
  end;
end;

-- MMU: PTEs return in request order

rule "MMU returns a valid PTE"
  walks > 0
==>
var page: Line;
begin
  page := walk[1];
  if !walking[page] then
    error "PTE for a page with no walk";
  endif;
  for i: WalkPosition do
    if i < walks then
      walk[i] := walk[i + 1];
    endif;
  endfor;
  undefine walk[walks];
  walks := walks - 1;
  walking[page] := false;
  tlb_valid[page] := true;
  AnswerWalk(page, true);
end;

rule "MMU returns a faulting PTE"
  walks > 0 & faults_left > 0
==>
var page: Line;
begin
  page := walk[1];
  if !walking[page] then
    error "PTE for a page with no walk";
  endif;
  for i: WalkPosition do
    if i < walks then
      walk[i] := walk[i + 1];
    endif;
  endfor;
  undefine walk[walks];
  walks := walks - 1;
  walking[page] := false;
  faults_left := faults_left - 1;
  AnswerWalk(page, false);
end;

-- translation results reach the bank by slot

ruleset m: Mshr do
  rule "bank receives a fill translation"
    fill_lookup[m].state = ANSWER_OK | fill_lookup[m].state = ANSWER_FAULT
  ==>
  begin
    if mshr[m].state != MSHR_XLATE then
      error "fill translation for an MSHR that expects none";
    endif;
    if fill_lookup[m].state = ANSWER_OK then
      mshr[m].state := MSHR_FILL_HELD;
    else
      -- the waiting requests are answered with the error flag
      cover "fill translation faults" true;
      undefine cache[mshr[m].line];
      cache[mshr[m].line].state := ABSENT;
      undefine mshr[m];
      mshr[m].state := MSHR_FREE;
    endif;
    undefine fill_lookup[m];
    fill_lookup[m].state := LOOKUP_IDLE;
  end;
end;

ruleset s: WbSlot do
  rule "bank receives a write-back translation"
    wb_lookup[s].state = ANSWER_OK | wb_lookup[s].state = ANSWER_FAULT
  ==>
  var l: Line;
  begin
    if write_back[s].state != SLOT_XLATE then
      error "write-back translation for a slot that expects none";
    endif;
    if wb_lookup[s].state = ANSWER_OK then
      cover "younger write-back of a line translated first" !isundefined(write_back[s].after);
      write_back[s].state := SLOT_READY;
    else
      -- The write-back is dropped with its data, so the line falls back to the older write-back of it, or to
      -- L2, unless the bank holds a newer copy.
      cover "write-back translation faults" true;
      l := write_back[s].line;
      ReleaseSlot(s);
      if cache[l].state != PRESENT then
        newest[l] := NewestCopy(l);
      endif;
    endif;
    undefine wb_lookup[s];
    wb_lookup[s].state := LOOKUP_IDLE;
  end;
end;

-- bank to memory engine

ruleset m: Mshr do
  rule "bank sends a fill request"
    mshr[m].state = MSHR_FILL_HELD & fills < FILL_FIFO_DEPTH &
    (!FILL_WAITS_FOR_WRITE_BACK | !WriteBackInBank(mshr[m].line))
  ==>
  begin
    fills := fills + 1;
    fill_fifo[fills].line := mshr[m].line;
    fill_fifo[fills].mshr := m;
    mshr[m].state := MSHR_FILL_SENT;
  end;
end;

ruleset s: WbSlot do
  rule "write-back enters the engine queue"
    write_back[s].state = SLOT_READY & queued < WB_QUEUE_DEPTH &
    (!HOLD_YOUNGER_WRITE_BACK | isundefined(write_back[s].after))
  ==>
  begin
    cover "write-back enters while the fill of its line waits in the bank"
      exists m: Mshr do mshr[m].state = MSHR_FILL_HELD & mshr[m].line = write_back[s].line endexists;
    queued := queued + 1;
    wb_queue[queued].line := write_back[s].line;
    wb_queue[queued].version := write_back[s].version;
    ReleaseSlot(s);
  end;
end;

-- memory engine arbiter, one request per credit

rule "engine arbiter sends"
  credits > 0 & (fills > 0 | queued > 0)
==>
var eligible: boolean; fill_waiting: boolean; choose_fill: boolean;
begin
  eligible := fills > 0;
  if eligible & FILL_HEAD_ELIGIBILITY then
    eligible := !WriteBackQueued(fill_fifo[1].line);
    cover "fill head held behind a queued write-back of its line" !eligible;
  endif;
  fill_waiting := (HELD_FILL_IS_NOT_WAITING ? eligible : fills > 0);

  if fill_waiting & queued > 0 then
    if revision = ECO & queued < ECO_THRESHOLD then
      choose_fill := true;
    else
      cover "ECO arbiter alternates" revision = ECO;
      choose_fill := !favor_write_back;
    endif;
  else
    choose_fill := fill_waiting;
  endif;

  if choose_fill then
    if eligible then
      SendFill();
    endif;
  else
    SendWriteBack();
  endif;
end;

-- L2: any request with no older one to its address

ruleset i: L2Position do
  rule "L2 serves a request"
    i <= arrivals &
    !(exists j: L2Position do j < i & arrived[j].line = arrived[i].line endexists)
  ==>
  var request: MemRequest;
  begin
    request := arrived[i];
    for j: L2Position do
      if j >= i & j < arrivals then
        arrived[j] := arrived[j + 1];
      endif;
    endfor;
    undefine arrived[arrivals];
    arrivals := arrivals - 1;
    if request.write then
      assert request.version > l2[request.line] "write-backs of one line reach L2 in eviction order";
      l2[request.line] := request.version;
    else
      if returned[request.mshr] then
        error "fill data for an MSHR whose return buffer is full";
      endif;
      returned[request.mshr] := true;
      returned_version[request.mshr] := l2[request.line];
    endif;
    credit_return := credit_return + 1;
  end;
end;

rule "credit returns"
  credit_return > 0
==>
begin
  if credits = CREDITS then
    error "credit returned with every credit in hand";
  endif;
  credit_return := credit_return - 1;
  credits := credits + 1;
end;

-- engine return buffer to the bank over the fill lane

ruleset m: Mshr do
  rule "fill data reaches the bank"
    returned[m]
  ==>
  var l: Line;
  begin
    if mshr[m].state != MSHR_FILL_SENT then
      error "fill data for an MSHR that expects none";
    endif;
    l := mshr[m].line;
    assert cache[l].state = MISSING "fill for a line that is not missing";
    assert returned_version[m] = newest[l] "a fill brings the newest line";
    cache[l].state := PRESENT;
    cache[l].dirty := false;
    cache[l].version := returned_version[m];
    undefine mshr[m];
    mshr[m].state := MSHR_FREE;
    returned[m] := false;
    undefine returned_version[m];
  end;
end;

-- flush: no new requests, every line written back and invalidated, then the TLB invalidated

rule "flush starts"
  flush = FLUSH_IDLE & flushes_left > 0
==>
begin
  flush := FLUSH_DRAINING;
  flushes_left := flushes_left - 1;
end;

rule "flush completes"
  flush = FLUSH_DRAINING & !xlate_valid & walks = 0 & queued = 0 &
  (forall l: Line do cache[l].state = ABSENT endforall) &
  (forall m: Mshr do mshr[m].state = MSHR_FREE endforall) &
  (forall s: WbSlot do write_back[s].state = SLOT_FREE endforall)
==>
begin
  -- the newest data is in L2 or on its way there, ahead of any later fill of the line
  for l: Line do
    if !WriteBackAtL2(l) then
      assert l2[l] = newest[l] "flush leaves the newest line in L2";
    endif;
  endfor;
  for l: Line do
    tlb_valid[l] := false;
  endfor;
  flush := FLUSH_IDLE;
end;

rule "idle"
  Quiescent()
==>
begin
end;

-- ownership

invariant "one MSHR per line"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr[m].state != MSHR_FREE & mshr[n].state != MSHR_FREE) -> mshr[m].line != mshr[n].line
  endforall endforall;

invariant "a line with an MSHR is missing"
  forall m: Mshr do
    mshr[m].state != MSHR_FREE -> cache[mshr[m].line].state = MISSING
  endforall;

-- data

invariant "L2 holds the newest line of every line that the bank holds clean or not at all"
  forall l: Line do
    (!(cache[l].state = PRESENT & cache[l].dirty) & !WriteBackInBank(l) & !WriteBackQueued(l) & !WriteBackAtL2(l))
      -> l2[l] = newest[l]
  endforall;

-- deadlock

liveness "every fill and write-back completes"
  Quiescent();
