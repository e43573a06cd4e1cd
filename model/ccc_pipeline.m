-- Regulus-CCC bank pipeline, one set, cycle by cycle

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

type
  Way: scalarset(WAY_COUNT);
  Line: scalarset(LINE_COUNT);
  Mshr: scalarset(MSHR_COUNT);
  WbSlot: scalarset(WB_SLOT_COUNT);
  Bit: 0..1;
  EntryIndex: 0..ENTRY_COUNT;
  Position: 1..ENTRY_COUNT;

  Op: enum { READ, WRITE, CLEAR_LINE };
  Kind: enum { EMPTY, LOOKUP, FILL, ALLOCATE };

  MshrState: enum {
    MSHR_FREE,
    MSHR_XLATE,
    MSHR_FILL_HELD,
    MSHR_FILL_SENT,
    MSHR_ARRIVED,
    MSHR_FAULTED,
    MSHR_ALLOC_WAIT,
    MSHR_ISSUED,
    MSHR_INSTALLED,
    MSHR_ANSWERING_ERROR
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
    mshr: Mshr;
    allocate: boolean;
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
  end;

  CStage: record
    kind: Kind;
    entry: EntryIndex;
    mshr: Mshr;
    tag: array [Way] of Line;
    data: array [Way] of Bit;
    stale: array [Way] of boolean;
  end;

  MStage: record
    kind: Kind;
    entry: EntryIndex;
    mshr: Mshr;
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
  if m_stage.kind = ALLOCATE then
    return true;
  endif;
  if m_stage.kind = FILL then
    return !mshr[m_stage.mshr].fault;
  endif;
  return false;
end;

function CAllocating(): boolean;
begin
  if c_stage.kind = ALLOCATE then
    return true;
  endif;
  if c_stage.kind = FILL then
    return !mshr[c_stage.mshr].fault;
  endif;
  return false;
end;

-- the op at M writes the data SRAM at the end of this cycle
function MWrites(): boolean;
begin
  if m_stage.kind = LOOKUP then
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

function Waiting(m: Mshr): boolean;
begin
  for k: Position do
    if k <= entries then
      if !entry[k].inflight & !isundefined(entry[k].mshr) then
        if entry[k].mshr = m then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function Referenced(m: Mshr): boolean;
begin
  for k: Position do
    if k <= entries then
      if !isundefined(entry[k].mshr) then
        if entry[k].mshr = m then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function NewIssueBlocked(): boolean;
begin
  for k: Position do
    if k <= entries then
      if !entry[k].inflight & isundefined(entry[k].mshr) then
        return true;
      endif;
    endif;
  endfor;
  if DRAIN_AFTER_FILL then
    for m: Mshr do
      if Visible(m) then
        if mshr[m].state = MSHR_ISSUED then
          return true;
        endif;
        if (mshr[m].state = MSHR_INSTALLED | mshr[m].state = MSHR_ANSWERING_ERROR) & Waiting(m) then
          return true;
        endif;
      endif;
    endfor;
  endif;
  return false;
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

-- Remove entry k and renumber the entries behind it, in the pipeline and in stage I's choice.
procedure RemoveEntry(k: EntryIndex; var chosen: EntryIndex);
begin
  for j: Position do
    if j >= k & j <= entries - 1 then
      entry[j] := entry[j + 1];
    endif;
  endfor;
  undefine entry[entries];
  entries := entries - 1;
  if r_stage.kind = LOOKUP | r_stage.kind = ALLOCATE then
    if r_stage.entry > k then
      r_stage.entry := r_stage.entry - 1;
    endif;
  endif;
  if c_stage.kind = LOOKUP | c_stage.kind = ALLOCATE then
    if c_stage.entry > k then
      c_stage.entry := c_stage.entry - 1;
    endif;
  endif;
  if chosen > k then
    chosen := chosen - 1;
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

-- A missing CLEAR_LINE holds its MSHR without a fill request and becomes the MSHR's allocate op.
procedure Arm(m: Mshr; e: EntryIndex);
begin
  entry[e].mshr := m;
  mshr[m].line := entry[e].request.line;
  mshr[m].fault := false;
  undefine mshr[m].data;
  if entry[e].request.op = CLEAR_LINE then
    mshr[m].state := MSHR_ALLOC_WAIT;
    mshr[m].no_fill := true;
    entry[e].allocate := true;
  else
    mshr[m].state := MSHR_XLATE;
    mshr[m].no_fill := false;
  endif;
end;

procedure Miss(e: EntryIndex);
var found: boolean;
begin
  found := false;
  entry[e].inflight := false;
  entry[e].allocate := false;
  undefine entry[e].mshr;

  -- the line's own MSHR
  for m: Mshr do
    if mshr[m].state != MSHR_FREE & Visible(m) then
      if mshr[m].line = entry[e].request.line then
        found := true;
        entry[e].mshr := m;
        cover "request joins an MSHR whose op has issued" mshr[m].state = MSHR_ISSUED;
        -- installed and evicted again before this replay: fetch it anew, keeping the entry's place
        if mshr[m].state = MSHR_INSTALLED then
          Arm(m, e);
        endif;
      endif;
    endif;
  endfor;
  if found then
    return;
  endif;

  -- behind an older request to the line that still waits for an MSHR
  for k: Position do
    if k <= e - 1 then
      if !entry[k].inflight & isundefined(entry[k].mshr) & entry[k].request.line = entry[e].request.line then
        cover "request queues behind one that waits for an MSHR" true;
        return;
      endif;
    endif;
  endfor;

  cover "miss finds no free MSHR" !exists m: Mshr do mshr[m].state = MSHR_FREE endexists;
  for m: Mshr do
    if !found & mshr[m].state = MSHR_FREE then
      found := true;
      Arm(m, e);
    endif;
  endfor;
end;

procedure Answer(e: EntryIndex; old: Bit; var chosen: EntryIndex);
begin
  CheckOrder(e);
  assert old = newest[entry[e].request.line] "a read sees the last write";
  RemoveEntry(e, chosen);
end;

-- one clock cycle of the bank

procedure Cycle();
var
  issue: Kind;
  issue_entry: EntryIndex;
  issue_new: boolean;
  issue_mshr: Mshr;
  read_tag: array [Way] of Line;
  read_data: array [Way] of Bit;
  read_stale: array [Way] of boolean;
  next_m: MStage;
  result: Written;
  e: EntryIndex;
  w: Way;
  l: Line;
  d: Bit;
  faulted: boolean;
  first: boolean;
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

  -- stage I: the slot after an allocating op, else fill, replay, new
  issue := EMPTY;
  issue_entry := 0;
  issue_new := false;
  undefine issue_mshr;
  if EMPTY_TAG_SLOT & CAllocating() then
    issue := EMPTY;
  else
    for m: Mshr do
      if issue = EMPTY & mshr[m].state = MSHR_ARRIVED & FreeSlot() then
        issue := FILL;
        issue_mshr := m;
      endif;
    endfor;
    for m: Mshr do
      if issue = EMPTY & mshr[m].state = MSHR_FAULTED then
        issue := FILL;
        issue_mshr := m;
      endif;
    endfor;
    for k: Position do
      if k <= entries then
        if issue = EMPTY & !entry[k].inflight & !isundefined(entry[k].mshr) then
          switch mshr[entry[k].mshr].state
          case MSHR_ISSUED, MSHR_INSTALLED, MSHR_ANSWERING_ERROR:
            issue := LOOKUP;
            issue_entry := k;
          case MSHR_ALLOC_WAIT:
            if entry[k].allocate & FreeSlot() then
              issue := ALLOCATE;
              issue_entry := k;
              issue_mshr := entry[k].mshr;
            endif;
          endswitch;
        endif;
      endif;
    endfor;
    if issue = EMPTY & input_valid & entries < ENTRY_COUNT & !NewIssueBlocked() then
      issue := LOOKUP;
      issue_new := true;
    endif;
  endif;

  -- stage R: the whole set is read on the edge that ends this cycle, before M's write lands
  undefine read_tag;
  undefine read_data;
  undefine read_stale;
  if r_stage.kind != EMPTY then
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
  switch m_stage.kind
  case LOOKUP:
    e := m_stage.entry;
    l := entry[e].request.line;
    if m_stage.hit then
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
      Answer(e, d, issue_entry);
      if result.valid then
        newest[l] := result.data;
      endif;
    else
      -- a faulted fill answers its waiting requests with the error flag
      faulted := false;
      for m: Mshr do
        if mshr[m].state = MSHR_ANSWERING_ERROR then
          if mshr[m].line = l then
            faulted := true;
          endif;
        endif;
      endfor;
      if faulted then
        cover "faulted fill answers a waiting request with the error flag" true;
        CheckOrder(e);
        RemoveEntry(e, issue_entry);
      else
        Miss(e);
      endif;
    endif;

  case FILL:
    if mshr[m_stage.mshr].fault then
      mshr[m_stage.mshr].state := MSHR_ANSWERING_ERROR;
    else
      w := m_stage.way;
      l := mshr[m_stage.mshr].line;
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
      result.valid := true;
      result.way := w;
      result.data := mshr[m_stage.mshr].data;
      mshr[m_stage.mshr].state := MSHR_INSTALLED;
      undefine mshr[m_stage.mshr].data;
    endif;

  case ALLOCATE:
    e := m_stage.entry;
    w := m_stage.way;
    l := mshr[m_stage.mshr].line;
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
    result.valid := true;
    result.way := w;
    result.data := 0;
    mshr[m_stage.mshr].state := MSHR_INSTALLED;
    -- allocated without a fill, so the old state returned is clear whatever L2 holds
    CheckOrder(e);
    RemoveEntry(e, issue_entry);
    newest[l] := 0;
  endswitch;

  -- stage C: tag compare and victim, with the op at M already applied to the flops and over the tags read
  undefine next_m;
  next_m.kind := c_stage.kind;
  if c_stage.kind = LOOKUP | c_stage.kind = ALLOCATE then
    next_m.entry := c_stage.entry;
  endif;
  if c_stage.kind = FILL | c_stage.kind = ALLOCATE then
    next_m.mshr := c_stage.mshr;
  endif;
  if c_stage.kind = LOOKUP | CAllocating() then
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
      tag_seen[m_stage.way] := mshr[m_stage.mshr].line;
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
  if r_stage.kind = LOOKUP | r_stage.kind = ALLOCATE then
    c_stage.entry := r_stage.entry;
  endif;
  if r_stage.kind = FILL | r_stage.kind = ALLOCATE then
    c_stage.mshr := r_stage.mshr;
  endif;
  if r_stage.kind != EMPTY then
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

  -- stage I takes effect
  undefine r_stage;
  r_stage.kind := issue;
  switch issue
  case FILL:
    r_stage.mshr := issue_mshr;
    if !mshr[issue_mshr].fault then
      ReserveSlot();
    endif;
    mshr[issue_mshr].state := MSHR_ISSUED;
  case ALLOCATE:
    r_stage.mshr := issue_mshr;
    r_stage.entry := issue_entry;
    entry[issue_entry].inflight := true;
    ReserveSlot();
    mshr[issue_mshr].state := MSHR_ISSUED;
  case LOOKUP:
    if issue_new then
      entries := entries + 1;
      undefine entry[entries];
      entry[entries].request := input;
      entry[entries].inflight := true;
      entry[entries].allocate := false;
      r_stage.entry := entries;
      input_valid := false;
      undefine input;
    else
      entry[issue_entry].inflight := true;
      r_stage.entry := issue_entry;
    endif;
  endswitch;

  -- MSHRs free once their op has passed M and no request refers to them
  for m: Mshr do
    if (mshr[m].state = MSHR_INSTALLED | mshr[m].state = MSHR_ANSWERING_ERROR) & !Referenced(m) then
      undefine mshr[m];
      mshr[m].state := MSHR_FREE;
    endif;
  endfor;

  -- the oldest request without an MSHR takes a free one, and later requests to its line follow it
  first := true;
  for k: Position do
    if k <= entries then
      if first & !entry[k].inflight & isundefined(entry[k].mshr) then
        first := false;
        for m: Mshr do
          if isundefined(entry[k].mshr) & mshr[m].state = MSHR_FREE then
            Arm(m, k);
            for j: Position do
              if j > k & j <= entries then
                if !entry[j].inflight & isundefined(entry[j].mshr) & entry[j].request.line = entry[k].request.line then
                  entry[j].mshr := m;
                endif;
              endif;
            endfor;
          endif;
        endfor;
      endif;
    endif;
  endfor;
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
    !input_valid & requests_left > 0 & ((op = WRITE) = (value = 1))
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
    (mshr[m].state != MSHR_FREE & mshr[m].state != MSHR_INSTALLED & mshr[m].state != MSHR_ANSWERING_ERROR & valid[v])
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
