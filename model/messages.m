-- Miss, fill and writeback messages of one set
--
-- Two ports, one set of two ways, three lines that map to it, three line
-- buffer entries and an AXI4 slave that serves requests in any order. A line
-- is two beats of one bit each, so a store writes one beat. AW and W travel
-- as separate messages and both R beats of a fill carry their own response.
-- A lookup is one atomic step here, and pipeline.m covers its cycle timing.

const
  PORTS: 2;
  LINES: 3;
  ENTRIES: 3;
  REQUESTS: 4;

type
  Port: 0..PORTS-1;
  Line: 0..LINES-1;
  Way: 0..1;
  Entry: 0..ENTRIES-1;
  Beat: 0..1;
  Bit: 0..1;
  LineData: array [Beat] of Bit;
  Mask: array [Beat] of boolean;

  Slot: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    data: LineData;
  end;

  EntryKind: enum { FREE, FILL, EVICT, STORE };
  EntryState: enum { FILL_BEAT0, FILL_BEAT1, FILL_DONE, EVICT_DRAIN, EVICT_WRITE, STORE_WAIT };

  LineEntry: record
    kind: EntryKind;
    state: EntryState;
    line: Line;
    way: Way;
    data: LineData;
    mask: Mask;
    failed: boolean;
    waiting: boolean;
    owner: Port;
  end;

  Response: enum { OKAY, SLVERR };

  -- messages in flight for one AXI ID (the entry index)
  Channel: record
    ar: boolean;
    aw: boolean;
    w: boolean;
    r: array [Beat] of boolean;
    b: boolean;
    line: Line;
    wdata: LineData;
    strobe: Mask;
    rdata: LineData;
    rresp: array [Beat] of Response;
    bresp: Response;
  end;

  Operation: enum { READ, WRITE };
  PortState: enum { IDLE, REQUEST, WAIT_FILL };

  Request: record
    state: PortState;
    op: Operation;
    line: Line;
    beat: Beat;
    value: Bit;
  end;

var
  slot: array [Way] of Slot;
  repl: array [Way] of Bit;
  entry: array [Entry] of LineEntry;
  net: array [Entry] of Channel;
  memory: array [Line] of LineData;
  port: array [Port] of Request;
  budget: 0..REQUESTS;

  -- last completed store per line, and lines whose writeback failed
  expected: array [Line] of LineData;
  lost: array [Line] of boolean;

-- Functions

procedure FreeEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].kind := FREE;
end;

procedure FreePort(p: Port);
begin
  undefine port[p];
  port[p].state := IDLE;
end;

procedure ClearChannel(e: Entry);
begin
  undefine net[e];
  net[e].ar := false;
  net[e].aw := false;
  net[e].w := false;
  net[e].r[0] := false;
  net[e].r[1] := false;
  net[e].b := false;
end;

procedure SendRead(e: Entry);
begin
  net[e].ar := true;
  net[e].line := entry[e].line;
end;

procedure SendWrite(e: Entry);
begin
  net[e].aw := true;
  net[e].line := entry[e].line;
  net[e].w := true;
  net[e].wdata := entry[e].data;
  net[e].strobe := entry[e].mask;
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

function HasEntry(kind: EntryKind; line: Line): boolean;
begin
  return exists e: Entry do entry[e].kind = kind & entry[e].line = line endexists;
end;

function FillInFlight(): boolean;
begin
  return exists e: Entry do entry[e].kind = FILL endexists;
end;

function Holds(w: Way; line: Line): boolean;
begin
  return slot[w].valid & slot[w].line = line;
end;

function Reserved(w: Way): boolean;
begin
  return exists e: Entry do entry[e].kind = FILL & entry[e].way = w endexists;
end;

function Victim(): Way;
begin
  if !slot[0].valid then return 0; endif;
  if !slot[1].valid then return 1; endif;
  return repl[0] = repl[1] ? 0 : 1;
end;

function VictimDirty(): boolean;
var v: Way;
begin
  v := Victim();
  return slot[v].valid & (slot[v].dirty | HasEntry(STORE, slot[v].line));
end;

-- A replayed lookup changes nothing, so the rules below are enabled only for a
-- lookup that goes ahead. A state where no rule is enabled is a deadlock.
function HitProceeds(p: Port; w: Way): boolean;
var line: Line;
begin
  line := port[p].line;
  return !Reserved(w) & !HasEntry(EVICT, line) &
         (port[p].op = READ | HasEntry(STORE, line) | FreeCount() > 0);
end;

-- After a failed fill its victim may still be under eviction, and a second
-- eviction of that line must not start beside the first.
function MissProceeds(p: Port): boolean;
var v: Way;
begin
  v := Victim();
  return !HasEntry(EVICT, port[p].line) & !FillInFlight() &
         !(slot[v].valid & HasEntry(EVICT, slot[v].line)) &
         FreeCount() >= (VictimDirty() ? 2 : 1);
end;

-- cached copy with the bytes of a waiting store entry on top
function Forwarded(w: Way): LineData;
var d: LineData;
begin
  d := slot[w].data;
  for e: Entry do
    if entry[e].kind = STORE & entry[e].line = slot[w].line then
      for b: Beat do
        if entry[e].mask[b] then d[b] := entry[e].data[b]; endif;
      endfor;
    endif;
  endfor;
  return d;
end;

function ForwardedBeat(w: Way; b: Beat): Bit;
var d: LineData;
begin
  d := Forwarded(w);
  return d[b];
end;

procedure CheckRead(line: Line; d: LineData);
begin
  if !lost[line] then
    assert d = expected[line] "read returns the last completed store";
  endif;
end;

-- Startup

-- A cold cache, or a warm one with clean lines 0 and 1 in ways 0 and 1, so
-- that the request budget reaches the victim cases.
ruleset warm: boolean do
startstate
  for w: Way do
    undefine slot[w];
    slot[w].valid := warm;
    if warm then
      slot[w].line := w;
      slot[w].dirty := false;
      slot[w].data[0] := 0;
      slot[w].data[1] := 0;
    endif;
    repl[w] := 0;
  endfor;
  for e: Entry do
    FreeEntry(e);
    ClearChannel(e);
  endfor;
  for l: Line do
    for b: Beat do
      memory[l][b] := 0;
      expected[l][b] := 0;
    endfor;
    lost[l] := false;
  endfor;
  for p: Port do
    FreePort(p);
  endfor;
  budget := REQUESTS;
end;
end;

-- Port requests
--
-- A run is cut at a fixed number of requests so that the check ends.

ruleset p: Port; l: Line do
  rule "read request"
    port[p].state = IDLE & budget > 0
  ==>
    budget := budget - 1;
    port[p].state := REQUEST;
    port[p].op := READ;
    port[p].line := l;
  end;
end;

-- A store always writes 1 over the reset value 0, which is enough to tell
-- stale data from new within the request budget.
ruleset p: Port; l: Line; b: Beat do
  rule "write request"
    port[p].state = IDLE & budget > 0
  ==>
    budget := budget - 1;
    port[p].state := REQUEST;
    port[p].op := WRITE;
    port[p].line := l;
    port[p].beat := b;
    port[p].value := 1;
  end;
end;

-- Lookup
--
-- A lookup that is not served leaves the request in place, which is a replay.

ruleset p: Port do
  rule "lookup hit"
    port[p].state = REQUEST &
    exists w: Way do Holds(w, port[p].line) & HitProceeds(p, w) endexists
  ==>
  var line: Line;
      hit: Way;
      served: boolean;
  begin
    line := port[p].line;
    for w: Way do
      if Holds(w, line) then hit := w; endif;
    endfor;
    served := false;

    if port[p].op = READ then
      CheckRead(line, Forwarded(hit));
      served := true;
    else
      for e: Entry do
        if !served & entry[e].kind = STORE & entry[e].line = line then
          entry[e].data[port[p].beat] := port[p].value;
          entry[e].mask[port[p].beat] := true;
          served := true;
        endif;
      endfor;
      for e: Entry do
        if !served & entry[e].kind = FREE then
          undefine entry[e];
          entry[e].kind := STORE;
          entry[e].state := STORE_WAIT;
          entry[e].line := line;
          entry[e].data[port[p].beat] := port[p].value;
          for b: Beat do
            entry[e].mask[b] := b = port[p].beat;
          endfor;
          served := true;
        endif;
      endfor;
      if served then
        expected[line][port[p].beat] := port[p].value;
      endif;
    endif;

    assert served "hit is served";
    FreePort(p);
  end;

  rule "lookup miss"
    port[p].state = REQUEST &
    !(exists w: Way do Holds(w, port[p].line) endexists) &
    MissProceeds(p)
  ==>
  var line: Line;
      victim: Way;
      dirty: boolean;
      fill: Entry;
      evict: Entry;
      found: boolean;
  begin
    line := port[p].line;
    victim := Victim();
    dirty := VictimDirty();

    -- fill and eviction entries are taken together or not at all
    found := false;
    for e: Entry do
      if !found & entry[e].kind = FREE then fill := e; found := true; endif;
    endfor;
    undefine entry[fill];
    entry[fill].kind := FILL;
    entry[fill].state := FILL_BEAT0;
    entry[fill].line := line;
    entry[fill].way := victim;
    entry[fill].failed := false;
    for b: Beat do entry[fill].mask[b] := false; endfor;
    if port[p].op = WRITE then
      entry[fill].data[port[p].beat] := port[p].value;
      entry[fill].mask[port[p].beat] := true;
      entry[fill].waiting := false;
      expected[line][port[p].beat] := port[p].value;
      FreePort(p);
    else
      entry[fill].waiting := true;
      entry[fill].owner := p;
      port[p].state := WAIT_FILL;
    endif;
    SendRead(fill);

    if dirty then
      found := false;
      for e: Entry do
        if !found & entry[e].kind = FREE then evict := e; found := true; endif;
      endfor;
      undefine entry[evict];
      entry[evict].kind := EVICT;
      entry[evict].state := EVICT_DRAIN;
      entry[evict].line := slot[victim].line;
      entry[evict].way := victim;
    endif;
  end;
end;

-- Line buffer

ruleset e: Entry do
  rule "store drain"
    entry[e].kind = STORE
  ==>
  var found: boolean;
  begin
    found := false;
    for w: Way do
      if Holds(w, entry[e].line) then
        for b: Beat do
          if entry[e].mask[b] then slot[w].data[b] := entry[e].data[b]; endif;
        endfor;
        slot[w].dirty := true;
        found := true;
      endif;
    endfor;
    assert found "store entry drains into a cached line";
    FreeEntry(e);
  end;

  -- An eviction reads its line only after every store entry on it has drained.
  rule "eviction capture"
    entry[e].kind = EVICT & entry[e].state = EVICT_DRAIN &
    !HasEntry(STORE, entry[e].line)
  ==>
    assert Holds(entry[e].way, entry[e].line) "victim still in its slot";
    entry[e].data := slot[entry[e].way].data;
    for b: Beat do entry[e].mask[b] := true; endfor;
    entry[e].state := EVICT_WRITE;
    SendWrite(e);
  end;

  -- A fill writes its slot only after the eviction of that slot has its data.
  rule "fill install"
    entry[e].kind = FILL & entry[e].state = FILL_DONE &
    !(exists x: Entry do
        entry[x].kind = EVICT & entry[x].state = EVICT_DRAIN & entry[x].way = entry[e].way
      endexists)
  ==>
  var w: Way;
      dirty: boolean;
  begin
    w := entry[e].way;
    dirty := entry[e].mask[0] | entry[e].mask[1];
    assert !slot[w].valid | lost[slot[w].line] |
           memory[slot[w].line] = expected[slot[w].line] |
           exists x: Entry do
             entry[x].kind = EVICT & entry[x].state = EVICT_WRITE & entry[x].line = slot[w].line
           endexists
      "fill overwrites a dirty line that no eviction holds";
    slot[w].valid := true;
    slot[w].line := entry[e].line;
    slot[w].dirty := dirty;
    slot[w].data := entry[e].data;
    repl[w] := 1 - repl[w];
    if entry[e].waiting then
      CheckRead(entry[e].line, entry[e].data);
      FreePort(entry[e].owner);
    endif;
    FreeEntry(e);
  end;
end;

-- Memory controller
--
-- It takes any waiting request, so reads may pass writes to the same line.

ruleset e: Entry; r0: Response; r1: Response do
  rule "serve read"
    net[e].ar
  ==>
    net[e].ar := false;
    net[e].rdata := memory[net[e].line];
    net[e].rresp[0] := r0;
    net[e].rresp[1] := r1;
    net[e].r[0] := true;
    net[e].r[1] := true;
    undefine net[e].line;
  end;
end;

-- W may come before AW; the write takes place once both are in.
ruleset e: Entry; resp: Response do
  rule "serve write"
    net[e].aw & net[e].w
  ==>
    if resp = OKAY then
      for b: Beat do
        if net[e].strobe[b] then memory[net[e].line][b] := net[e].wdata[b]; endif;
      endfor;
    endif;
    ClearChannel(e);
    net[e].b := true;
    net[e].bresp := resp;
  end;
end;

-- Responses to the line buffer
--
-- R beats of one ID arrive in order; anything an entry does not wait for is an error.

ruleset e: Entry; b: Beat do
  rule "deliver R beat"
    net[e].r[b] & (b = 0 | !net[e].r[0])
  ==>
  var dirty: boolean;
  begin
    if !(entry[e].kind = FILL &
         ((b = 0 & entry[e].state = FILL_BEAT0) | (b = 1 & entry[e].state = FILL_BEAT1))) then
      error "unexpected R beat";
    endif;
    if net[e].rresp[b] = SLVERR then
      entry[e].failed := true;
    elsif !entry[e].mask[b] then
      entry[e].data[b] := net[e].rdata[b];
    endif;
    entry[e].state := b = 0 ? FILL_BEAT1 : FILL_DONE;
    net[e].r[b] := false;
    undefine net[e].rdata[b];
    undefine net[e].rresp[b];

    -- A failed fill is never installed. Its store bytes go back alone under WSTRB.
    if b = 1 & entry[e].failed then
      if entry[e].waiting then
        FreePort(entry[e].owner);
      endif;
      dirty := entry[e].mask[0] | entry[e].mask[1];
      if dirty then
        entry[e].kind := EVICT;
        entry[e].state := EVICT_WRITE;
        undefine entry[e].way;
        undefine entry[e].failed;
        undefine entry[e].waiting;
        undefine entry[e].owner;
        for x: Beat do
          if !entry[e].mask[x] then undefine entry[e].data[x]; endif;
        endfor;
        SendWrite(e);
      else
        FreeEntry(e);
      endif;
    endif;
  end;
end;

ruleset e: Entry do
  rule "deliver B"
    net[e].b
  ==>
    if !(entry[e].kind = EVICT & entry[e].state = EVICT_WRITE) then
      error "unexpected B";
    endif;
    if net[e].bresp = SLVERR then
      lost[entry[e].line] := true;
    endif;
    FreeEntry(e);
    ClearChannel(e);
  end;
end;

-- Ownership

invariant "one fill in flight per set"
  !(exists a: Entry do exists b: Entry do
      a != b & entry[a].kind = FILL & entry[b].kind = FILL
    endexists endexists);

invariant "one cached copy of a line"
  !(slot[0].valid & slot[1].valid & slot[0].line = slot[1].line);

invariant "a filling line is not cached"
  forall e: Entry do
    entry[e].kind = FILL -> !Holds(0, entry[e].line) & !Holds(1, entry[e].line)
  endforall;

invariant "a store entry sits over a cached line"
  forall e: Entry do
    entry[e].kind = STORE -> Holds(0, entry[e].line) | Holds(1, entry[e].line)
  endforall;

invariant "one entry per kind and line"
  forall a: Entry do forall b: Entry do
    a != b & entry[a].kind != FREE & entry[a].kind = entry[b].kind ->
      entry[a].line != entry[b].line
  endforall endforall;

-- Data
--
-- The newest copy of every line, read the way a lookup would see it, holds the
-- last completed store.

invariant "newest copy holds the last store"
  forall l: Line do
    lost[l] |
    forall b: Beat do
      (exists e: Entry do entry[e].kind = FILL & entry[e].line = l endexists ->
         forall e: Entry do
           entry[e].kind = FILL & entry[e].line = l ->
             (entry[e].mask[b] ? entry[e].data[b] : memory[l][b]) = expected[l][b]
         endforall) &
      (exists w: Way do Holds(w, l) endexists ->
         forall w: Way do Holds(w, l) -> ForwardedBeat(w, b) = expected[l][b] endforall) &
      (!(exists w: Way do Holds(w, l) endexists) &
       !(exists e: Entry do entry[e].kind = FILL & entry[e].line = l endexists) ->
         forall e: Entry do
           entry[e].kind = EVICT & entry[e].line = l & entry[e].mask[b] ->
             entry[e].data[b] = expected[l][b]
         endforall &
         (!(exists e: Entry do entry[e].kind = EVICT & entry[e].line = l & entry[e].mask[b] endexists) ->
            memory[l][b] = expected[l][b]))
    endforall
  endforall;

-- Deadlock

rule "run complete"
  budget = 0 &
  forall p: Port do port[p].state = IDLE endforall &
  forall e: Entry do entry[e].kind = FREE endforall
==>
end;
