-- Lookup pipeline, cycle by cycle
--
-- One set of two ways, three lines, two ports, three line buffer entries and
-- one interlock entry. A line is two beats of one bit; each beat stands for a
-- byte lane, so beat-wise cancellation is the byte-wise rule. Data and tags
-- keep the voted value and a flag for one outvoted copy. The memory answers
-- fills and writebacks at any time, and only fills may fail.
--
-- Edge g grants a request and reads the tags (S1). A lookup commits at g+1
-- (S2): hit or miss, replay, line buffer allocation and store merge, with the
-- data macros read at the same edge. At g+2 (S3) a read takes forwarded bytes
-- from store entries, and at g+3 (S4) the port gets its response. Every
-- action at an edge sees the state from before that edge.

const
  PORTS: 2;
  LINES: 3;
  ENTRIES: 3;
  REQUESTS: 3;

type
  Port: 0..PORTS-1;
  Line: 0..LINES-1;
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Beat: 0..1;
  Bit: 0..1;
  LineData: array [Beat] of Bit;
  Mask: array [Beat] of boolean;

  TagWord: record
    valid: boolean;
    line: Line;
    dirty: boolean;
  end;

  EntryKind: enum { FREE, FILL, EVICT, STORE };
  EntryState: enum { FILL_MEMORY, FILL_INSTALL, EVICT_DRAIN, EVICT_READ, EVICT_WRITE,
                     STORE_WAIT, STORE_DRAIN };

  LineEntry: record
    kind: EntryKind;
    state: EntryState;
    line: Line;
    way: Way;
    data: LineData;
    mask: Mask;
    issued: 0..3;
    waiting: boolean;
    owner: Port;
  end;

  OpKind: enum { NONE, READ, WRITE, FILL_BEAT, FILL_TAG, EVICT_BEAT, DRAIN,
                 SCRUB_READ, SCRUB_WRITE };

  Op: record
    kind: OpKind;
    port: Port;
    entry: Entry;
    line: Line;
    way: Way;
    beat: Beat;
    value: Bit;
    mask: Mask;
    outvoted: boolean;
  end;

  Interlock: record
    active: boolean;
    way: Way;
    beat: Beat;
    tag: TagWord;
    tagPending: boolean;
    watchData: boolean;
    dataPending: boolean;
    value: Bit;
  end;

  PortState: enum { IDLE, REQUEST, BUSY, WAIT_FILL };

  Request: record
    state: PortState;
    write: boolean;
    line: Line;
    beat: Beat;
    value: Bit;
    lock: boolean;
  end;

  GrantKind: enum { GRANT_PORT, GRANT_ENTRY, GRANT_SCRUB_READ, GRANT_SCRUB_WRITE, GRANT_NONE };

var
  tag: array [Way] of TagWord;
  tagOutvoted: array [Way] of boolean;
  repl: array [Way] of Bit;
  data: array [Way] of LineData;
  dataOutvoted: array [Way] of Mask;
  entry: array [Entry] of LineEntry;
  interlock: Interlock;
  s2: Op;
  s3: Op;
  s4: Op;
  port: array [Port] of Request;
  lockActive: boolean;
  lockPort: Port;
  lockValue: array [Port] of Bit;
  memory: array [Line] of LineData;
  expected: array [Line] of LineData;
  budget: 0..REQUESTS;
  upsetDone: boolean;

-- Functions

procedure FreeEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].kind := FREE;
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.kind := NONE;
end;

procedure FreeInterlock();
begin
  undefine interlock;
  interlock.active := false;
end;

function Holds(w: Way; l: Line): boolean;
begin
  return tag[w].valid & tag[w].line = l;
end;

function HasEntry(kind: EntryKind; l: Line): boolean;
begin
  return exists e: Entry do entry[e].kind = kind & entry[e].line = l endexists;
end;

function FillInFlight(): boolean;
begin
  return exists e: Entry do entry[e].kind = FILL endexists;
end;

function Reserved(w: Way): boolean;
begin
  return exists e: Entry do entry[e].kind = FILL & entry[e].way = w endexists;
end;

function FreeCount(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entry[e].kind = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function StoreBeat(l: Line; b: Beat; d: Bit): Bit;
var v: Bit;
begin
  v := d;
  for e: Entry do
    if entry[e].kind = STORE & entry[e].line = l & entry[e].mask[b] then
      v := entry[e].data[b];
    endif;
  endfor;
  return v;
end;

function EvictCaptured(w: Way): boolean;
begin
  return !(exists e: Entry do
             entry[e].kind = EVICT &
             (entry[e].state = EVICT_DRAIN | entry[e].state = EVICT_READ) &
             entry[e].way = w
           endexists);
end;

-- Once a locked transfer is granted, other ports wait until its port drops
-- hmastlock. Two ports may both request with hmastlock, so the hold is keyed
-- to the port that won, not to every lock_hold.
function PortEligible(p: Port): boolean;
begin
  return port[p].state = REQUEST & !(lockActive & lockPort != p);
end;

function EntryEligible(e: Entry): boolean;
begin
  switch entry[e].kind
  case FILL:
    return entry[e].state = FILL_INSTALL &
           (entry[e].issued = 2 | EvictCaptured(entry[e].way));
  case EVICT:
    return (entry[e].state = EVICT_DRAIN & !HasEntry(STORE, entry[e].line)) |
           (entry[e].state = EVICT_READ & entry[e].issued < 2);
  case STORE:
    -- the drain waits while a store to its line commits
    return entry[e].state = STORE_WAIT &
           !(s2.kind = WRITE & s2.line = entry[e].line);
  else
    return false;
  endswitch;
end;

-- The sweep is cut to the slot that holds an outvoted copy, because a step
-- over a clean slot only takes a grant.
function ScrubReadEligible(w: Way; b: Beat): boolean;
begin
  return (tagOutvoted[w] | dataOutvoted[w][b]) &
         !interlock.active & s2.kind != SCRUB_READ & s3.kind != SCRUB_READ;
end;

function ScrubWriteEligible(): boolean;
begin
  return interlock.active & (interlock.tagPending | interlock.dataPending) &
         s2.kind != SCRUB_READ & s3.kind != SCRUB_READ & s2.kind != SCRUB_WRITE;
end;

function Eligible(g: GrantKind; i: 0..2; w: Way; b: Beat): boolean;
begin
  switch g
  case GRANT_PORT:
    return i < PORTS & w = 0 & b = 0 & PortEligible(i);
  case GRANT_ENTRY:
    return w = 0 & b = 0 & EntryEligible(i);
  case GRANT_SCRUB_READ:
    return i = 0 & ScrubReadEligible(w, b);
  case GRANT_SCRUB_WRITE:
    return i = 0 & w = 0 & b = 0 & ScrubWriteEligible();
  else
    -- The arbiter leaves a cycle idle only when nothing asks for it. An idle
    -- cycle with an empty pipeline changes nothing and is left out, so a state
    -- without an enabled rule is a deadlock.
    return i = 0 & w = 0 & b = 0 &
           (s2.kind != NONE | s3.kind != NONE | s4.kind != NONE) &
           !(exists x: Port do PortEligible(x) endexists) &
           !(exists x: Entry do EntryEligible(x) endexists) &
           !(exists x: Way do exists y: Beat do ScrubReadEligible(x, y) endexists endexists) &
           !ScrubWriteEligible();
  endswitch;
end;

-- S1 grant, built from the state before the edge

function GrantOp(g: GrantKind; i: 0..2; w: Way; b: Beat): Op;
var op: Op;
begin
  undefine op;
  op.kind := NONE;
  switch g
  case GRANT_PORT:
    op.kind := port[i].write ? WRITE : READ;
    op.port := i;
    op.line := port[i].line;
    op.beat := port[i].beat;
    if port[i].write then op.value := port[i].value; endif;
  case GRANT_ENTRY:
    op.entry := i;
    op.line := entry[i].line;
    op.way := entry[i].way;
    switch entry[i].kind
    case FILL:
      if entry[i].issued < 2 then
        op.kind := FILL_BEAT;
        op.beat := entry[i].issued;
        op.value := entry[i].data[entry[i].issued];
      else
        op.kind := FILL_TAG;
      endif;
    case EVICT:
      op.kind := EVICT_BEAT;
      op.beat := entry[i].state = EVICT_DRAIN ? 0 : entry[i].issued;
    case STORE:
      op.kind := DRAIN;
      op.mask := entry[i].mask;
    endswitch;
  case GRANT_SCRUB_READ:
    op.kind := SCRUB_READ;
    op.way := w;
    op.beat := b;
  case GRANT_SCRUB_WRITE:
    op.kind := SCRUB_WRITE;
    op.way := interlock.way;
    op.beat := interlock.beat;
  endswitch;
  return op;
end;

-- Data check

-- A reserved slot keeps its old tag while the fill writes the data beats, so
-- its old line is read from the eviction entry or the memory from then on.
function NewestBeat(l: Line; b: Beat): Bit;
var v: Bit;
    found: boolean;
begin
  for e: Entry do
    if entry[e].kind = FILL & entry[e].line = l then
      return entry[e].mask[b] ? entry[e].data[b] : memory[l][b];
    endif;
  endfor;
  for w: Way do
    if Holds(w, l) &
       (!Reserved(w) |
        exists e: Entry do
          entry[e].kind = EVICT & entry[e].line = l & entry[e].state != EVICT_WRITE
        endexists) then
      return StoreBeat(l, b, data[w][b]);
    endif;
  endfor;
  v := memory[l][b];
  for e: Entry do
    if entry[e].kind = EVICT & entry[e].line = l & entry[e].state = EVICT_WRITE &
       entry[e].mask[b] then
      v := entry[e].data[b];
    endif;
  endfor;
  return v;
end;

procedure CheckRead(l: Line; b: Beat; v: Bit);
begin
  assert v = expected[l][b] "read returns the last completed store";
end;

procedure Respond(p: Port; v: Bit; valid: boolean);
begin
  if port[p].lock & !port[p].write & valid then
    -- a locked read is followed by a locked store that inverts the beat
    lockValue[p] := v;
    port[p].write := true;
    port[p].value := 1 - v;
    port[p].state := REQUEST;
  else
    if port[p].lock then
      if lockActive & lockPort = p then
        lockActive := false;
        undefine lockPort;
      endif;
      undefine lockValue[p];
    endif;
    undefine port[p];
    port[p].state := IDLE;
  endif;
end;

-- S2 commit of a lookup

procedure Replay(p: Port);
begin
  port[p].state := REQUEST;
end;

procedure Commit(var op: Op);
var p: Port;
    l: Line;
    hit: boolean;
    w: Way;
    victim: Way;
    dirty: boolean;
    done: boolean;
    fill: Entry;
    evict: Entry;
begin
  p := op.port;
  l := op.line;
  hit := false;
  for x: Way do
    if Holds(x, l) then hit := true; w := x; endif;
  endfor;

  if hit then
    if Reserved(w) | HasEntry(EVICT, l) then
      Replay(p);
      ClearOp(op);
    elsif op.kind = READ then
      op.value := data[w][op.beat];
      op.way := w;
    else
      done := false;
      for e: Entry do
        if !done & entry[e].kind = STORE & entry[e].line = l then
          if entry[e].state = STORE_WAIT then
            entry[e].data[op.beat] := op.value;
            entry[e].mask[op.beat] := true;
            done := true;
          else
            Replay(p);
            ClearOp(op);
            done := true;
          endif;
        endif;
      endfor;
      for e: Entry do
        if !done & entry[e].kind = FREE then
          undefine entry[e];
          entry[e].kind := STORE;
          entry[e].state := STORE_WAIT;
          entry[e].line := l;
          entry[e].way := w;
          entry[e].data[op.beat] := op.value;
          for x: Beat do entry[e].mask[x] := x = op.beat; endfor;
          done := true;
        endif;
      endfor;
      if !done then
        Replay(p);
        ClearOp(op);
      elsif op.kind = WRITE then
        if port[p].lock then
          assert expected[l][op.beat] = lockValue[p] "locked sequence is atomic";
        endif;
        expected[l][op.beat] := op.value;
      endif;
    endif;
    return;
  endif;

  -- miss
  if HasEntry(EVICT, l) | FillInFlight() then
    Replay(p);
    ClearOp(op);
    return;
  endif;
  if !tag[0].valid then
    victim := 0;
  elsif !tag[1].valid then
    victim := 1;
  else
    victim := repl[0] = repl[1] ? 0 : 1;
  endif;
  dirty := tag[victim].valid & (tag[victim].dirty | HasEntry(STORE, tag[victim].line));
  if FreeCount() < (dirty ? 2 : 1) |
     (tag[victim].valid & HasEntry(EVICT, tag[victim].line)) then
    Replay(p);
    ClearOp(op);
    return;
  endif;

  done := false;
  for e: Entry do
    if !done & entry[e].kind = FREE then fill := e; done := true; endif;
  endfor;
  undefine entry[fill];
  entry[fill].kind := FILL;
  entry[fill].state := FILL_MEMORY;
  entry[fill].line := l;
  entry[fill].way := victim;
  entry[fill].issued := 0;
  for x: Beat do entry[fill].mask[x] := false; endfor;
  if op.kind = WRITE then
    entry[fill].data[op.beat] := op.value;
    entry[fill].mask[op.beat] := true;
    entry[fill].waiting := false;
    if port[p].lock then
      assert expected[l][op.beat] = lockValue[p] "locked sequence is atomic";
    endif;
    expected[l][op.beat] := op.value;
  else
    entry[fill].waiting := true;
    entry[fill].owner := p;
    port[p].state := WAIT_FILL;
    ClearOp(op);
  endif;

  if dirty then
    done := false;
    for e: Entry do
      if !done & entry[e].kind = FREE then evict := e; done := true; endif;
    endfor;
    undefine entry[evict];
    entry[evict].kind := EVICT;
    entry[evict].state := EVICT_DRAIN;
    entry[evict].line := tag[victim].line;
    entry[evict].way := victim;
    entry[evict].issued := 0;
    for x: Beat do entry[evict].mask[x] := true; endfor;
  endif;
end;

-- Startup

-- A cold cache, or a warm one with clean lines 0 and 1 in ways 0 and 1, so
-- that the request budget reaches the victim cases.
ruleset warm: boolean do
startstate
  for w: Way do
    undefine tag[w];
    tag[w].valid := warm;
    if warm then
      tag[w].line := w;
      tag[w].dirty := false;
    endif;
    tagOutvoted[w] := false;
    repl[w] := 0;
    for b: Beat do
      data[w][b] := 0;
      dataOutvoted[w][b] := false;
    endfor;
  endfor;
  for e: Entry do FreeEntry(e); endfor;
  FreeInterlock();
  ClearOp(s2);
  ClearOp(s3);
  ClearOp(s4);
  for p: Port do
    undefine port[p];
    port[p].state := IDLE;
    undefine lockValue[p];
  endfor;
  lockActive := false;
  undefine lockPort;
  for l: Line do
    for b: Beat do
      memory[l][b] := 0;
      expected[l][b] := 0;
    endfor;
  endfor;
  budget := REQUESTS;
  upsetDone := false;
end;
end;

-- Port requests
--
-- A run is cut at a fixed number of requests so that the check ends.

-- A store always writes 1 over the reset value 0, which is enough to tell
-- stale data from new within the request budget.
ruleset p: Port; l: Line; b: Beat do
  rule "write request"
    port[p].state = IDLE & budget > 0
  ==>
    budget := budget - 1;
    port[p].state := REQUEST;
    port[p].write := true;
    port[p].line := l;
    port[p].beat := b;
    port[p].value := 1;
    port[p].lock := false;
  end;
end;

ruleset p: Port; l: Line; b: Beat; lock: boolean do
  rule "read request"
    port[p].state = IDLE & budget > 0
  ==>
    budget := budget - 1;
    port[p].state := REQUEST;
    port[p].write := false;
    port[p].line := l;
    port[p].beat := b;
    port[p].lock := lock;
  end;
end;

-- Memory

ruleset e: Entry; okay: boolean do
  rule "fill response"
    entry[e].kind = FILL & entry[e].state = FILL_MEMORY
  ==>
    if okay then
      for b: Beat do
        if !entry[e].mask[b] then entry[e].data[b] := memory[entry[e].line][b]; endif;
      endfor;
      entry[e].state := FILL_INSTALL;
    else
      -- never installed; merged store bytes go back alone under WSTRB
      if entry[e].waiting then
        Respond(entry[e].owner, 0, false);
      endif;
      if entry[e].mask[0] | entry[e].mask[1] then
        entry[e].kind := EVICT;
        entry[e].state := EVICT_WRITE;
        undefine entry[e].way;
        undefine entry[e].issued;
        undefine entry[e].waiting;
        undefine entry[e].owner;
        for b: Beat do
          if !entry[e].mask[b] then undefine entry[e].data[b]; endif;
        endfor;
      else
        FreeEntry(e);
      endif;
    endif;
  end;
end;

ruleset e: Entry do
  rule "write response"
    entry[e].kind = EVICT & entry[e].state = EVICT_WRITE
  ==>
    for b: Beat do
      if entry[e].mask[b] then memory[entry[e].line][b] := entry[e].data[b]; endif;
    endfor;
    FreeEntry(e);
  end;
end;

-- Single upset in one copy

ruleset w: Way; b: Beat; inTag: boolean do
  rule "upset"
    !upsetDone & tag[w].valid & (inTag -> b = 0)
  ==>
    upsetDone := true;
    if inTag then
      tagOutvoted[w] := true;
    else
      dataOutvoted[w][b] := true;
    endif;
  end;
end;

-- Clock edge

ruleset g: GrantKind; i: 0..2; w: Way; b: Beat do
  rule "clock"
    Eligible(g, i, w, b)
  ==>
  var granted: Op;
      e: Entry;
      v: Bit;
  begin
    granted := GrantOp(g, i, w, b);

    -- S4: response
    if s4.kind = READ | s4.kind = WRITE then
      Respond(s4.port, s4.value, true);
    endif;

    -- S3: data vote, forwarding, captures
    switch s3.kind
    case READ:
      v := StoreBeat(s3.line, s3.beat, s3.value);
      CheckRead(s3.line, s3.beat, v);
      s3.value := v;
    case EVICT_BEAT:
      e := s3.entry;
      entry[e].data[s3.beat] := s3.value;
      if s3.beat = 1 then entry[e].state := EVICT_WRITE; endif;
    case SCRUB_READ:
      if interlock.active then
        if interlock.watchData & s3.outvoted & interlock.tag.valid then
          interlock.dataPending := true;
          interlock.value := s3.value;
        endif;
        interlock.watchData := false;
        if !interlock.tagPending & !interlock.dataPending then
          FreeInterlock();
        endif;
      endif;
    endswitch;

    -- S2: lookup commit and data macro access
    switch s2.kind
    case READ, WRITE:
      Commit(s2);
    case FILL_BEAT:
      assert !tag[s2.way].valid |
             memory[tag[s2.way].line] = expected[tag[s2.way].line] |
             (exists x: Entry do
                entry[x].kind = EVICT & entry[x].line = tag[s2.way].line &
                entry[x].state = EVICT_WRITE
              endexists)
        "fill overwrites a dirty victim that no eviction has captured";
      data[s2.way][s2.beat] := s2.value;
      dataOutvoted[s2.way][s2.beat] := false;
    case EVICT_BEAT:
      s2.value := data[s2.way][s2.beat];
    case DRAIN:
      for x: Beat do
        if s2.mask[x] then
          data[s2.way][x] := entry[s2.entry].data[x];
          dataOutvoted[s2.way][x] := false;
        endif;
      endfor;
      FreeEntry(s2.entry);
    case SCRUB_READ:
      s2.value := data[s2.way][s2.beat];
      s2.outvoted := dataOutvoted[s2.way][s2.beat];
    case SCRUB_WRITE:
      if interlock.active & interlock.dataPending then
        assert interlock.value = data[s2.way][s2.beat] "scrub restores stale data";
        dataOutvoted[s2.way][s2.beat] := false;
      endif;
      FreeInterlock();
    endswitch;

    -- S1: grant, tag writes and the interlock
    switch granted.kind
    case READ, WRITE:
      port[granted.port].state := BUSY;
      if port[granted.port].lock then
        lockActive := true;
        lockPort := granted.port;
      endif;
    case FILL_BEAT:
      entry[granted.entry].issued := entry[granted.entry].issued + 1;
    case FILL_TAG:
      e := granted.entry;
      tag[granted.way].valid := true;
      tag[granted.way].line := entry[e].line;
      tag[granted.way].dirty := entry[e].mask[0] | entry[e].mask[1];
      tagOutvoted[granted.way] := false;
      repl[granted.way] := 1 - repl[granted.way];
      if entry[e].waiting then
        v := entry[e].data[port[entry[e].owner].beat];
        CheckRead(entry[e].line, port[entry[e].owner].beat, v);
        Respond(entry[e].owner, v, true);
      endif;
      FreeEntry(e);
    case EVICT_BEAT:
      e := granted.entry;
      entry[e].state := EVICT_READ;
      entry[e].issued := entry[e].issued + 1;
    case DRAIN:
      e := granted.entry;
      entry[e].state := STORE_DRAIN;
      if !tag[granted.way].dirty then
        tag[granted.way].dirty := true;
        tagOutvoted[granted.way] := false;
      endif;
    case SCRUB_READ:
      interlock.active := true;
      interlock.way := granted.way;
      interlock.beat := granted.beat;
      interlock.tag := tag[granted.way];
      interlock.tagPending := tagOutvoted[granted.way];
      interlock.watchData := true;
      interlock.dataPending := false;
    case SCRUB_WRITE:
      if interlock.tagPending then
        assert interlock.tag = tag[granted.way] "scrub restores a stale tag";
        tagOutvoted[granted.way] := false;
        interlock.tagPending := false;
      endif;
    endswitch;

    -- The interlock drops the parts of a pending rewrite that a granted fill,
    -- eviction or store drain of the same slot makes stale.
    if interlock.active & granted.kind != NONE &
       granted.kind != SCRUB_READ & granted.kind != SCRUB_WRITE &
       granted.kind != READ & granted.kind != WRITE then
      if granted.way = interlock.way then
        if granted.kind = DRAIN then
          if granted.mask[interlock.beat] then
            interlock.watchData := false;
            interlock.dataPending := false;
            undefine interlock.value;
          endif;
          -- The first store to a clean line rewrites the tag word for its dirty
          -- bit, so the voted tag that scrub saw is stale as well.
          if !interlock.tag.dirty then
            interlock.tagPending := false;
          endif;
        else
          interlock.watchData := false;
          interlock.dataPending := false;
          interlock.tagPending := false;
          undefine interlock.value;
        endif;
      endif;
      if !interlock.watchData & !interlock.dataPending & !interlock.tagPending &
         s2.kind != SCRUB_WRITE then
        FreeInterlock();
      endif;
    endif;

    -- pipeline registers
    s4 := s3;
    s3 := s2;
    s2 := granted;

    -- keep only what later stages use
    switch s3.kind
    case FILL_BEAT, FILL_TAG, DRAIN, SCRUB_WRITE:
      ClearOp(s3);
    case WRITE:
      undefine s3.line;
      undefine s3.beat;
      undefine s3.value;
    endswitch;
    switch s4.kind
    case READ, WRITE:
      undefine s4.line;
      undefine s4.beat;
    else
      ClearOp(s4);
    endswitch;
  end;
end;

-- Ownership

invariant "one fill in flight per set"
  !(exists x: Entry do exists y: Entry do
      x != y & entry[x].kind = FILL & entry[y].kind = FILL
    endexists endexists);

invariant "one cached copy of a line"
  !(tag[0].valid & tag[1].valid & tag[0].line = tag[1].line);

invariant "a filling line is not cached"
  forall e: Entry do
    entry[e].kind = FILL -> !Holds(0, entry[e].line) & !Holds(1, entry[e].line)
  endforall;

invariant "a store entry sits over its cached line"
  forall e: Entry do
    entry[e].kind = STORE -> Holds(entry[e].way, entry[e].line)
  endforall;

-- Data

invariant "newest copy holds the last store"
  forall l: Line do forall b: Beat do
    NewestBeat(l, b) = expected[l][b]
  endforall endforall;

-- Deadlock

rule "run complete"
  budget = 0 &
  forall p: Port do port[p].state = IDLE endforall &
  forall e: Entry do entry[e].kind = FREE endforall &
  !interlock.active & s2.kind = NONE & s3.kind = NONE & s4.kind = NONE
==>
end;
