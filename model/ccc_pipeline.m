-- Regulus-CCC bank pipeline, one set, cycle by cycle
-- Left out: more sets, tiles and state bits, the flush sweep, reserved ops, the conditional update, response
-- back-pressure and a full replay queue. model.mk also derives the order size (six READs on four lines, two MSHRs,
-- no faults) and the divert variants from this file, with the covers and the liveness pass taken out.

const
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  MSHR_COUNT: 2;
  WB_SLOT_COUNT: 2;
  ENTRY_COUNT: 4;
  REQUEST_BUDGET: 4;
  FAULT_BUDGET: 1;

  -- Rules of the plan and its reviews. Each is true in the design; set one false to see the failure it prevents.
  FORWARD_FROM_W: true;
  EMPTY_TAG_SLOT: true;
  DRAIN_AFTER_FILL: true;
  CLEAR_LINE_TAKES_MSHR: true;
  FILL_WAITS_FOR_WRITE_BACK: true;
  HOLD_YOUNGER_WRITE_BACK: true;

  -- Lookups that C sends back into the replay queue while a request waits for an MSHR. The design sends every
  -- younger one (DIVERT_EVERY_LINE), whatever its line.
  DIVERT_NONE: 0;
  DIVERT_OWN_LINE: 1;
  DIVERT_EVERY_LINE: 2;
  DIVERT_RULE: DIVERT_EVERY_LINE;

  -- Order size. The stop is an error at the second eviction of a line while a request to it waits for an MSHR,
  -- so that a run shows whether the case is reached.
  STOP_AT_SECOND_EVICTION: false;
  ONLY_READS: false;

type
  Way: scalarset(WAY_COUNT);
  Line: scalarset(LINE_COUNT);
  Mshr: scalarset(MSHR_COUNT);
  WbSlot: scalarset(WB_SLOT_COUNT);
  Bit: 0..1;
  EntryIndex: 0..ENTRY_COUNT;
  Position: 1..ENTRY_COUNT;

  Op: enum { READ, WRITE, CLEAR_LINE };
  Kind: enum { EMPTY, LOOKUP, FAULTED, FILL, FAULT, ALLOCATE };
  Evictions: 0..2;

  MshrState: enum {
    MSHR_FREE,
    MSHR_XLATE,
    MSHR_FILL_HELD,
    MSHR_FILL_SENT,
    MSHR_ARRIVED,
    MSHR_FAULTED,
    MSHR_ALLOC_WAIT,
    MSHR_INSTALLING
  };

  SlotState: enum { SLOT_FREE, SLOT_RESERVED, SLOT_XLATE, SLOT_READY };

  Request: record
    op: Op;
    line: Line;
    value: Bit;
  end;

  -- replay queue entry, held from issue to the response, in arrival order
  Entry: record
    request: Request;
    inflight: boolean;
    ready: boolean;
    no_mshr: boolean;
    mshr: Mshr;
    allocate: boolean;
    fault: boolean;
    evicted: Evictions;
  end;

  MshrEntry: record
    state: MshrState;
    line: Line;
    data: Bit;
    fault: boolean;
    no_fill: boolean;
  end;

  WriteBack: record
    state: SlotState;
    line: Line;
    data: Bit;
    after: WbSlot;
  end;

  RStage: record
    kind: Kind;
    entry: EntryIndex;
    mshr: Mshr;
    replay: boolean;
    woken: boolean;
  end;

  CStage: record
    kind: Kind;
    entry: EntryIndex;
    mshr: Mshr;
    replay: boolean;
    woken: boolean;
    tag: array [Way] of Line;
    data: array [Way] of Bit;
    stale: array [Way] of boolean;
  end;

  MStage: record
    kind: Kind;
    entry: EntryIndex;
    mshr: Mshr;
    woken: boolean;
    divert: boolean;
    hit: boolean;
    way: Way;
    victim_dirty: boolean;
    victim_line: Line;
    data: Bit;
    stale: boolean;
  end;

  -- line written by an op at M, kept one and two cycles for forwarding
  Written: record
    valid: boolean;
    way: Way;
    data: Bit;
  end;

var
  tag: array [Way] of Line;
  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  lru: Way;
  line_sram: array [Way] of Bit;

  mshr: array [Mshr] of MshrEntry;
  write_back: array [WbSlot] of WriteBack;
  entry: array [Position] of Entry;
  entries: EntryIndex;
  woken_in_flight: boolean;
  staging_busy: boolean;

  input_valid: boolean;
  input: Request;

  r_stage: RStage;
  c_stage: CStage;
  m_stage: MStage;
  m_out: Written;
  w_reg: Written;

  l2: array [Line] of Bit;

  -- reference: each line after the requests answered so far, and after any write-back lost to a fault
  newest: array [Line] of Bit;
  requests_left: 0..REQUEST_BUDGET;
  faults_left: 0..FAULT_BUDGET;

-- helpers

function MAllocating(): boolean;
begin
  return m_stage.kind = FILL | m_stage.kind = ALLOCATE;
end;

function CAllocating(): boolean;
begin
  return c_stage.kind = FILL | c_stage.kind = ALLOCATE;
end;

function Installs(kind: Kind): boolean;
begin
  return kind = FILL | kind = FAULT | kind = ALLOCATE;
end;

function Carries(kind: Kind): boolean;
begin
  return kind = LOOKUP | kind = FAULTED | kind = ALLOCATE;
end;

-- the op at M writes the data SRAM at the end of this cycle
function MWrites(): boolean;
begin
  if m_stage.kind = LOOKUP then
    if m_stage.divert then
      return false;
    endif;
    if m_stage.hit then
      return entry[m_stage.entry].request.op != READ;
    endif;
    return false;
  endif;
  return MAllocating();
end;

function FreeSlot(): boolean;
begin
  return exists s: WbSlot do write_back[s].state = SLOT_FREE endexists;
end;

function WriteBackPending(l: Line): boolean;
begin
  return exists s: WbSlot do
    (write_back[s].state = SLOT_XLATE | write_back[s].state = SLOT_READY) & write_back[s].line = l
  endexists;
end;

-- An MSHR held by a CLEAR_LINE is invisible to later requests only when the review rule is switched off.
function Visible(m: Mshr): boolean;
begin
  if CLEAR_LINE_TAKES_MSHR | mshr[m].state = MSHR_FREE then
    return true;
  endif;
  return !mshr[m].no_fill;
end;

function AnyWithoutMshr(): boolean;
begin
  for k: Position do
    if k <= entries then
      if entry[k].no_mshr then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- entries older than e, or every entry for a new request, that wait for an MSHR, for the C-stage divert
function OlderWithoutMshr(e: EntryIndex; replay: boolean; own_line: boolean): boolean;
begin
  for k: Position do
    if k <= entries & k != e & (k < e | !replay) then
      if entry[k].no_mshr then
        if !own_line | entry[k].request.line = entry[e].request.line then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function InstallInFlight(): boolean;
begin
  if !DRAIN_AFTER_FILL then
    return false;
  endif;
  return Installs(r_stage.kind) | Installs(c_stage.kind) | Installs(m_stage.kind);
end;

procedure Touch(w: Way);
begin
  for v: Way do
    if v != w then
      lru := v;
    endif;
  endfor;
end;

procedure ReserveSlot();
var done: boolean;
begin
  done := false;
  for s: WbSlot do
    if !done & write_back[s].state = SLOT_FREE then
      write_back[s].state := SLOT_RESERVED;
      done := true;
    endif;
  endfor;
  assert done "write-back slot reserved at issue";
end;

procedure ReleaseSlot(s: WbSlot);
begin
  undefine write_back[s];
  write_back[s].state := SLOT_FREE;
  for t: WbSlot do
    if write_back[t].state != SLOT_FREE & write_back[t].state != SLOT_RESERVED then
      if !isundefined(write_back[t].after) then
        if write_back[t].after = s then
          undefine write_back[t].after;
        endif;
      endif;
    endif;
  endfor;
end;

procedure CaptureVictim(l: Line; d: Bit);
var done: boolean;
begin
  done := false;
  for s: WbSlot do
    if !done & write_back[s].state = SLOT_RESERVED then
      write_back[s].state := SLOT_XLATE;
      write_back[s].line := l;
      write_back[s].data := d;
      undefine write_back[s].after;
      for t: WbSlot do
        if t != s & (write_back[t].state = SLOT_XLATE | write_back[t].state = SLOT_READY) then
          if write_back[t].line = l then
            cover "second write-back of one line" true;
            write_back[s].after := t;
          endif;
        endif;
      endfor;
      done := true;
    endif;
  endfor;
  assert done "victim finds its reserved slot";
end;

procedure FreeReserved();
var done: boolean;
begin
  done := false;
  for s: WbSlot do
    if !done & write_back[s].state = SLOT_RESERVED then
      ReleaseSlot(s);
      done := true;
    endif;
  endfor;
  assert done "clean victim returns its reserved slot";
end;

-- Remove entry k and renumber the entries behind it, in the pipeline, in stage I's choice and in the wake-up.
procedure RemoveEntry(k: EntryIndex; var chosen: EntryIndex; var woken: EntryIndex);
begin
  for j: Position do
    if j >= k & j <= entries - 1 then
      entry[j] := entry[j + 1];
    endif;
  endfor;
  undefine entry[entries];
  entries := entries - 1;
  if Carries(r_stage.kind) then
    if r_stage.entry > k then
      r_stage.entry := r_stage.entry - 1;
    endif;
  endif;
  if Carries(c_stage.kind) then
    if c_stage.entry > k then
      c_stage.entry := c_stage.entry - 1;
    endif;
  endif;
  if chosen > k then
    chosen := chosen - 1;
  endif;
  if woken > k then
    woken := woken - 1;
  endif;
end;

-- M-stage line: n-1 from M's own output register, n-2 from W, otherwise the C register.
function LineAtM(w: Way): Bit;
begin
  if m_out.valid then
    if m_out.way = w then
      cover "line forwarded from M's output register" true;
      return m_out.data;
    endif;
  endif;
  if FORWARD_FROM_W & w_reg.valid then
    if w_reg.way = w then
      cover "line forwarded from W" true;
      return w_reg.data;
    endif;
  endif;
  assert !m_stage.stale "M uses a line that the SRAM read on the edge it was written";
  return m_stage.data;
end;

procedure CheckOrder(e: EntryIndex);
begin
  for k: Position do
    if k <= e - 1 then
      assert entry[k].request.line != entry[e].request.line "requests to one line complete in arrival order";
    endif;
  endfor;
end;

-- entry e waits on MSHR m, or is ready at once when m's install op has issued or issues now
procedure Join(m: Mshr; e: EntryIndex; installing: boolean);
begin
  if installing then
    entry[e].ready := true;
    entry[e].fault := mshr[m].fault;
  else
    entry[e].mshr := m;
  endif;
end;

-- A missing CLEAR_LINE holds its MSHR without a fill request and replays as the MSHR's allocate op.
procedure Arm(m: Mshr; e: EntryIndex);
begin
  mshr[m].line := entry[e].request.line;
  mshr[m].fault := false;
  undefine mshr[m].data;
  entry[e].mshr := m;
  if entry[e].request.op = CLEAR_LINE then
    mshr[m].state := MSHR_ALLOC_WAIT;
    mshr[m].no_fill := true;
    entry[e].allocate := true;
    entry[e].ready := true;
  else
    mshr[m].state := MSHR_XLATE;
    mshr[m].no_fill := false;
  endif;
end;

procedure ToReplay(e: EntryIndex);
begin
  entry[e].inflight := false;
  entry[e].ready := false;
  entry[e].no_mshr := false;
  entry[e].allocate := false;
  entry[e].fault := false;
  entry[e].evicted := 0;
  undefine entry[e].mshr;
end;

-- A request sent back at C, or a miss with no MSHR of its line and none free, waits for an MSHR and keeps its
-- fault flag.
procedure WaitForMshr(e: EntryIndex; fault: boolean);
begin
  ToReplay(e);
  entry[e].no_mshr := true;
  entry[e].fault := fault;
end;

-- returns true when the request waits for an MSHR
function Miss(e: EntryIndex): boolean;
var found: boolean;
begin
  found := false;
  ToReplay(e);

  -- the line's own MSHR
  for m: Mshr do
    if mshr[m].state != MSHR_FREE & Visible(m) then
      if mshr[m].line = entry[e].request.line then
        found := true;
        cover "request joins an MSHR whose install op has issued" mshr[m].state = MSHR_INSTALLING;
        Join(m, e, mshr[m].state = MSHR_INSTALLING);
      endif;
    endif;
  endfor;
  if found then
    return false;
  endif;

  for m: Mshr do
    if !found & mshr[m].state = MSHR_FREE then
      found := true;
      Arm(m, e);
    endif;
  endfor;
  if found then
    return false;
  endif;

  cover "miss finds no free MSHR" true;
  WaitForMshr(e, false);
  return true;
end;

procedure Answer(e: EntryIndex; old: Bit; var chosen: EntryIndex; var woken: EntryIndex);
begin
  CheckOrder(e);
  assert old = newest[entry[e].request.line] "a read sees the last write";
  RemoveEntry(e, chosen, woken);
end;

-- a line leaves the set, counted for every request to it that waits for an MSHR
procedure CountEviction(l: Line);
begin
  for k: Position do
    if k <= entries then
      if entry[k].no_mshr & entry[k].request.line = l then
        cover "line evicted while a request to it waits for an MSHR" true;
        if entry[k].evicted < 2 then
          entry[k].evicted := entry[k].evicted + 1;
        endif;
        assert !(STOP_AT_SECOND_EVICTION & entry[k].evicted = 2)
          "line evicted twice while a request to it waits for an MSHR";
      endif;
    endif;
  endfor;
end;

-- one clock cycle of the bank

procedure Cycle();
var
  issue: Kind;
  issue_entry: EntryIndex;
  issue_new: boolean;
  issue_mshr: Mshr;
  oldest_ready: EntryIndex;
  wake_entry: EntryIndex;
  held_divert: boolean;
  to_wait: boolean;
  wait_same_line: boolean;
  was_waiting: boolean;
  evicted_before: Evictions;
  woken_done: boolean;
  read_tag: array [Way] of Line;
  read_data: array [Way] of Bit;
  read_stale: array [Way] of boolean;
  next_m: MStage;
  result: Written;
  e: EntryIndex;
  w: Way;
  l: Line;
  d: Bit;
  installed: Line;
  tag_seen: array [Way] of Line;
begin
  -- fill requests, held while the bank has a write-back of the line
  for m: Mshr do
    if mshr[m].state = MSHR_FILL_HELD then
      if !FILL_WAITS_FOR_WRITE_BACK | !WriteBackPending(mshr[m].line) then
        mshr[m].state := MSHR_FILL_SENT;
        mshr[m].data := l2[mshr[m].line];
      else
        cover "fill held behind a write-back of its line" true;
      endif;
    endif;
  endfor;

  -- wake-up of the oldest request that waits for an MSHR, one at a time while an MSHR is free
  wake_entry := 0;
  if !woken_in_flight & exists m: Mshr do mshr[m].state = MSHR_FREE endexists then
    for k: Position do
      if k <= entries then
        if wake_entry = 0 & entry[k].no_mshr & !entry[k].ready & !entry[k].inflight then
          wake_entry := k;
        endif;
      endif;
    endfor;
  endif;
  woken_done := m_stage.kind = LOOKUP | m_stage.kind = FAULTED;
  if woken_done then
    woken_done := m_stage.woken;
  endif;

  -- C-stage divert from the replay queue's flops
  held_divert := false;
  if c_stage.kind = LOOKUP | c_stage.kind = FAULTED then
    if DIVERT_RULE = DIVERT_EVERY_LINE then
      held_divert := OlderWithoutMshr(c_stage.entry, c_stage.replay, false);
    elsif DIVERT_RULE = DIVERT_OWN_LINE then
      held_divert := OlderWithoutMshr(c_stage.entry, c_stage.replay, true);
    endif;
  endif;

  -- stage I: the slot after an allocating op, else fill, fault, oldest ready replay, new
  issue := EMPTY;
  issue_entry := 0;
  issue_new := false;
  undefine issue_mshr;
  if !(EMPTY_TAG_SLOT & CAllocating()) then
    for m: Mshr do
      if issue = EMPTY & mshr[m].state = MSHR_ARRIVED & FreeSlot() then
        issue := FILL;
        issue_mshr := m;
      endif;
    endfor;
    for m: Mshr do
      if issue = EMPTY & mshr[m].state = MSHR_FAULTED then
        issue := FAULT;
        issue_mshr := m;
      endif;
    endfor;
    if issue = EMPTY then
      oldest_ready := 0;
      for k: Position do
        if k <= entries then
          if oldest_ready = 0 & entry[k].ready then
            oldest_ready := k;
          endif;
        endif;
      endfor;
      if oldest_ready != 0 then
        -- an allocate op without a free buffer holds every replay and new request behind it
        if entry[oldest_ready].allocate then
          if FreeSlot() then
            issue := ALLOCATE;
            issue_entry := oldest_ready;
            issue_mshr := entry[oldest_ready].mshr;
          endif;
        elsif entry[oldest_ready].fault then
          issue := FAULTED;
          issue_entry := oldest_ready;
        else
          issue := LOOKUP;
          issue_entry := oldest_ready;
        endif;
      elsif input_valid & entries < ENTRY_COUNT & !InstallInFlight() & !AnyWithoutMshr() then
        issue := LOOKUP;
        issue_new := true;
      endif;
    endif;
  endif;
  -- a request that joins this MSHR at M in this cycle is ready at once
  if Installs(issue) then
    mshr[issue_mshr].state := MSHR_INSTALLING;
  endif;

  -- stage R: the whole set is read on the edge that ends this cycle, before M's write lands
  undefine read_tag;
  undefine read_data;
  undefine read_stale;
  if r_stage.kind = LOOKUP | r_stage.kind = FILL | r_stage.kind = ALLOCATE then
    assert !MAllocating() "tag SRAM read and written in one cycle";
    for v: Way do
      if !isundefined(tag[v]) then
        read_tag[v] := tag[v];
      endif;
      read_stale[v] := isundefined(line_sram[v]);
      if !read_stale[v] then
        read_data[v] := line_sram[v];
      endif;
    endfor;
    if MWrites() then
      read_stale[m_stage.way] := true;
    endif;
  endif;

  -- stage M
  undefine result;
  result.valid := false;
  to_wait := false;
  switch m_stage.kind
  case LOOKUP:
    e := m_stage.entry;
    l := entry[e].request.line;
    was_waiting := entry[e].no_mshr;
    evicted_before := entry[e].evicted;
    if m_stage.divert then
      cover "younger request sent back behind one that waits for an MSHR" true;
      WaitForMshr(e, false);
      to_wait := true;
    elsif m_stage.hit then
      w := m_stage.way;
      d := LineAtM(w);
      Touch(w);
      switch entry[e].request.op
      case WRITE:
        line_sram[w] := entry[e].request.value;
        dirty[w] := true;
        result.valid := true;
        result.way := w;
        result.data := entry[e].request.value;
      case CLEAR_LINE:
        line_sram[w] := 0;
        dirty[w] := true;
        result.valid := true;
        result.way := w;
        result.data := 0;
      endswitch;
      Answer(e, d, issue_entry, wake_entry);
      if result.valid then
        newest[l] := result.data;
      endif;
    else
      to_wait := Miss(e);
    endif;
    if to_wait & was_waiting then
      entry[e].evicted := evicted_before;
    endif;

  -- a faulted fill answers its waiting requests with the error flag
  case FAULTED:
    e := m_stage.entry;
    was_waiting := entry[e].no_mshr;
    evicted_before := entry[e].evicted;
    if m_stage.divert then
      WaitForMshr(e, true);
      to_wait := true;
      if was_waiting then
        entry[e].evicted := evicted_before;
      endif;
    else
      cover "faulted fill answers a waiting request with the error flag" true;
      CheckOrder(e);
      RemoveEntry(e, issue_entry, wake_entry);
    endif;

  case FILL:
    w := m_stage.way;
    l := mshr[m_stage.mshr].line;
    if valid[w] then
      CountEviction(tag[w]);
    endif;
    if m_stage.victim_dirty then
      cover "dirty victim forwarded at M" (m_out.valid & m_out.way = w) | (w_reg.valid & w_reg.way = w);
      d := LineAtM(w);
      assert d = newest[m_stage.victim_line] "the victim is written back with its newest data";
      CaptureVictim(m_stage.victim_line, d);
      cover "fill evicts a dirty line" true;
    else
      FreeReserved();
    endif;
    assert mshr[m_stage.mshr].data = newest[l] "a fill brings the newest line";
    tag[w] := l;
    valid[w] := true;
    dirty[w] := false;
    line_sram[w] := mshr[m_stage.mshr].data;
    Touch(w);
    installed := l;
    result.valid := true;
    result.way := w;
    result.data := mshr[m_stage.mshr].data;
    undefine mshr[m_stage.mshr];
    mshr[m_stage.mshr].state := MSHR_FREE;

  case FAULT:
    undefine mshr[m_stage.mshr];
    mshr[m_stage.mshr].state := MSHR_FREE;

  case ALLOCATE:
    e := m_stage.entry;
    w := m_stage.way;
    l := mshr[m_stage.mshr].line;
    if valid[w] then
      CountEviction(tag[w]);
    endif;
    if m_stage.victim_dirty then
      d := LineAtM(w);
      assert d = newest[m_stage.victim_line] "the victim is written back with its newest data";
      CaptureVictim(m_stage.victim_line, d);
    else
      FreeReserved();
    endif;
    cover "CLEAR_LINE allocates without a fill" true;
    tag[w] := l;
    valid[w] := true;
    dirty[w] := true;
    line_sram[w] := 0;
    Touch(w);
    installed := l;
    result.valid := true;
    result.way := w;
    result.data := 0;
    undefine mshr[m_stage.mshr];
    mshr[m_stage.mshr].state := MSHR_FREE;
    -- allocated without a fill, so the old state returned is clear whatever L2 holds
    CheckOrder(e);
    RemoveEntry(e, issue_entry, wake_entry);
    newest[l] := 0;
  endswitch;

  -- stage C: divert, tag compare and victim, with the op at M already applied to the flops and over the tags read
  undefine next_m;
  next_m.kind := c_stage.kind;
  if Carries(c_stage.kind) then
    next_m.entry := c_stage.entry;
  endif;
  if c_stage.kind = FILL | c_stage.kind = FAULT | c_stage.kind = ALLOCATE then
    next_m.mshr := c_stage.mshr;
  endif;
  if c_stage.kind = LOOKUP | c_stage.kind = FAULTED then
    next_m.woken := c_stage.woken;
    wait_same_line := false;
    if to_wait then
      wait_same_line := entry[m_stage.entry].request.line = entry[c_stage.entry].request.line;
    endif;
    next_m.divert := held_divert | (DIVERT_RULE = DIVERT_EVERY_LINE & to_wait)
                     | (DIVERT_RULE = DIVERT_OWN_LINE & wait_same_line);
  endif;
  if (c_stage.kind = LOOKUP & !next_m.divert) | CAllocating() then
    if c_stage.kind = LOOKUP then
      l := entry[c_stage.entry].request.line;
    else
      l := mshr[c_stage.mshr].line;
    endif;
    undefine tag_seen;
    for v: Way do
      if !isundefined(c_stage.tag[v]) then
        tag_seen[v] := c_stage.tag[v];
      endif;
    endfor;
    if MAllocating() then
      tag_seen[m_stage.way] := installed;
    endif;
    next_m.hit := false;
    for v: Way do
      if valid[v] then
        if tag_seen[v] = l then
          next_m.hit := true;
          next_m.way := v;
        endif;
      endif;
    endfor;
    if c_stage.kind = LOOKUP then
      if next_m.hit then
        next_m.stale := c_stage.stale[next_m.way];
        if !next_m.stale then
          next_m.data := c_stage.data[next_m.way];
        endif;
      endif;
    else
      assert !next_m.hit "a line is allocated while it is present";
      if MAllocating() then
        assert m_stage.way != lru "two allocations pending on one way";
      endif;
      next_m.way := lru;
      next_m.victim_dirty := valid[lru] & dirty[lru];
      if next_m.victim_dirty then
        next_m.victim_line := tag_seen[lru];
        next_m.stale := c_stage.stale[lru];
        if !next_m.stale then
          next_m.data := c_stage.data[lru];
        endif;
      endif;
      if c_stage.kind = FILL then
        staging_busy := false;
      endif;
    endif;
  endif;

  -- pipeline advances
  undefine c_stage;
  c_stage.kind := r_stage.kind;
  if Carries(r_stage.kind) then
    c_stage.entry := r_stage.entry;
  endif;
  if r_stage.kind = FILL | r_stage.kind = FAULT | r_stage.kind = ALLOCATE then
    c_stage.mshr := r_stage.mshr;
  endif;
  if r_stage.kind = LOOKUP | r_stage.kind = FAULTED then
    c_stage.replay := r_stage.replay;
    c_stage.woken := r_stage.woken;
  endif;
  if r_stage.kind = LOOKUP | r_stage.kind = FILL | r_stage.kind = ALLOCATE then
    for v: Way do
      if !isundefined(read_tag[v]) then
        c_stage.tag[v] := read_tag[v];
      endif;
      c_stage.stale[v] := read_stale[v];
      if !read_stale[v] then
        c_stage.data[v] := read_data[v];
      endif;
    endfor;
  endif;
  m_stage := next_m;
  w_reg := m_out;
  m_out := result;

  -- stage I takes effect, and an install op wakes the requests waiting on its MSHR
  undefine r_stage;
  r_stage.kind := issue;
  switch issue
  case FILL:
    r_stage.mshr := issue_mshr;
    ReserveSlot();
  case FAULT:
    r_stage.mshr := issue_mshr;
  case ALLOCATE:
    r_stage.mshr := issue_mshr;
    r_stage.entry := issue_entry;
    entry[issue_entry].inflight := true;
    entry[issue_entry].ready := false;
    ReserveSlot();
  case LOOKUP, FAULTED:
    r_stage.replay := !issue_new;
    if issue_new then
      entries := entries + 1;
      undefine entry[entries];
      entry[entries].request := input;
      ToReplay(entries);
      entry[entries].inflight := true;
      r_stage.entry := entries;
      r_stage.woken := false;
      input_valid := false;
      undefine input;
    else
      r_stage.woken := entry[issue_entry].no_mshr;
      entry[issue_entry].inflight := true;
      entry[issue_entry].ready := false;
      r_stage.entry := issue_entry;
    endif;
  endswitch;
  if Installs(issue) then
    for k: Position do
      if k <= entries then
        if !entry[k].inflight & !entry[k].ready & !entry[k].no_mshr & !entry[k].allocate then
          if entry[k].mshr = issue_mshr then
            entry[k].ready := true;
            entry[k].fault := mshr[issue_mshr].fault;
            undefine entry[k].mshr;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- wake-up flag, set by a wake-up and cleared when the woken request passes M
  if wake_entry != 0 then
    cover "request waiting for an MSHR woken" true;
    entry[wake_entry].ready := true;
    woken_in_flight := true;
  elsif woken_done then
    woken_in_flight := false;
  endif;
end;

-- start: any two lines in the set, each clean or dirty, and L2 all clear

ruleset first_way: Way; second_way: Way; a: Line; b: Line; fill_a: 0..2; fill_b: 0..2 do
  startstate "cache preloaded"
    undefine tag;
    undefine line_sram;
    undefine mshr;
    undefine write_back;
    undefine entry;
    undefine input;
    undefine r_stage;
    undefine c_stage;
    undefine m_stage;
    undefine m_out;
    undefine w_reg;
    for l: Line do
      l2[l] := 0;
      newest[l] := 0;
    endfor;
    for v: Way do
      valid[v] := false;
      dirty[v] := false;
    endfor;
    for m: Mshr do
      mshr[m].state := MSHR_FREE;
    endfor;
    for s: WbSlot do
      write_back[s].state := SLOT_FREE;
    endfor;
    -- fill code: 0 invalid, 1 clean, 2 dirty holding a written 1
    if first_way != second_way then
      lru := first_way;
      if fill_a != 0 then
        valid[first_way] := true;
        tag[first_way] := a;
        dirty[first_way] := fill_a = 2;
        line_sram[first_way] := fill_a - 1;
        newest[a] := fill_a - 1;
      endif;
      if fill_b != 0 & a != b & fill_a != 0 then
        valid[second_way] := true;
        tag[second_way] := b;
        dirty[second_way] := fill_b = 2;
        line_sram[second_way] := fill_b - 1;
        newest[b] := fill_b - 1;
        lru := first_way;
      elsif fill_a != 0 then
        lru := second_way;
      endif;
    else
      lru := first_way;
    endif;
    entries := 0;
    woken_in_flight := false;
    staging_busy := false;
    input_valid := false;
    r_stage.kind := EMPTY;
    c_stage.kind := EMPTY;
    m_stage.kind := EMPTY;
    m_out.valid := false;
    w_reg.valid := false;
    requests_left := REQUEST_BUDGET;
    faults_left := FAULT_BUDGET;
  end;
end;

-- ROP requests reach the input register one at a time

ruleset op: Op; l: Line; value: Bit do
  rule "request arrives"
    !input_valid & requests_left > 0 & ((op = WRITE) = (value = 1)) & (op = READ | !ONLY_READS)
  ==>
  begin
    undefine input;
    input.op := op;
    input.line := l;
    if op = WRITE then
      input.value := value;
    endif;
    input_valid := true;
    requests_left := requests_left - 1;
  end;
end;

-- clock cycles, each with at most one event from the miss-address unit, the memory engine or the lanes

rule "cycle"
  true
==>
begin
  Cycle();
end;

ruleset m: Mshr do
  rule "cycle, fill translated"
    mshr[m].state = MSHR_XLATE
  ==>
  begin
    mshr[m].state := MSHR_FILL_HELD;
    Cycle();
  end;

  rule "cycle, fill translation faults"
    mshr[m].state = MSHR_XLATE & faults_left > 0
  ==>
  begin
    mshr[m].state := MSHR_FAULTED;
    mshr[m].fault := true;
    faults_left := faults_left - 1;
    Cycle();
  end;

  rule "cycle, fill data into the staging line"
    mshr[m].state = MSHR_FILL_SENT & !staging_busy
  ==>
  begin
    mshr[m].state := MSHR_ARRIVED;
    staging_busy := true;
    Cycle();
  end;
end;

ruleset s: WbSlot do
  rule "cycle, write-back translated"
    write_back[s].state = SLOT_XLATE
  ==>
  begin
    write_back[s].state := SLOT_READY;
    Cycle();
  end;

  -- A dropped write-back loses its data, so the line falls back to the older write-back of it, or to L2,
  -- unless the bank holds a newer copy.
  rule "cycle, write-back translation faults"
    write_back[s].state = SLOT_XLATE & faults_left > 0
  ==>
  var l: Line;
  begin
    l := write_back[s].line;
    if !(exists v: Way do valid[v] & tag[v] = l endexists) then
      if !isundefined(write_back[s].after) then
        newest[l] := write_back[write_back[s].after].data;
      elsif !(exists t: WbSlot do t != s & write_back[t].state != SLOT_FREE & write_back[t].state != SLOT_RESERVED & write_back[t].line = l endexists) then
        newest[l] := l2[l];
      endif;
    endif;
    faults_left := faults_left - 1;
    ReleaseSlot(s);
    Cycle();
  end;

  rule "cycle, write-back enters the engine queue"
    write_back[s].state = SLOT_READY & (!HOLD_YOUNGER_WRITE_BACK | isundefined(write_back[s].after))
  ==>
  begin
    l2[write_back[s].line] := write_back[s].data;
    ReleaseSlot(s);
    Cycle();
  end;
end;

-- ownership

invariant "one way per line"
  forall v: Way do forall u: Way do
    (v != u & valid[v] & valid[u]) -> tag[v] != tag[u]
  endforall endforall;

invariant "one MSHR per line"
  forall m: Mshr do forall n: Mshr do
    (m != n & mshr[m].state != MSHR_FREE & mshr[n].state != MSHR_FREE) -> mshr[m].line != mshr[n].line
  endforall endforall;

invariant "a line waiting for its fill or allocation is absent"
  forall m: Mshr do forall v: Way do
    (mshr[m].state != MSHR_FREE & mshr[m].state != MSHR_INSTALLING & valid[v])
      -> tag[v] != mshr[m].line
  endforall endforall;

-- data

invariant "the SRAM holds the newest line"
  forall v: Way do
    valid[v] -> line_sram[v] = newest[tag[v]]
  endforall;

invariant "L2 holds the newest line of every line that the bank no longer holds"
  forall l: Line do
    (!WriteBackPending(l) & !(exists v: Way do valid[v] & tag[v] = l endexists))
      -> l2[l] = newest[l]
  endforall;

-- deadlock

liveness "every request is answered and every write-back leaves"
  entries = 0 & !input_valid &
  (forall m: Mshr do mshr[m].state = MSHR_FREE endforall) &
  (forall s: WbSlot do write_back[s].state = SLOT_FREE endforall);
