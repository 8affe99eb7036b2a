-- Region snoop filter: message model of one cluster's filter and the mesh home
--
-- Two cores of this cluster and one core of another cluster share one region
-- of two lines. The west edge is the ordering point, and every action of the
-- filter on a message is atomic.
--
-- Left out: the cycle timing of the filter (the pipeline model covers it),
-- count aliasing between regions, snoops to other regions, the control
-- registers, and the transaction ID echo, which is taken to match whenever
-- core and epoch match because L2 IDs restart at a mesh reset. Cores of this
-- cluster miss for ownership only, while the other cluster's core also reads
-- shared, which leaves lines here shared. Each core has one miss outstanding,
-- and the other cluster has no filter.
-- A fill update counts from its miss and an evict update from the moment the
-- line is gone, the latest and earliest times that rule 2 allows. A mesh
-- reset is taken only while this cluster has no request in flight, no snoop
-- is owed to it and at most one hint is in the mesh, and the cluster writes
-- back its dirty lines before it.

const
  LOCAL_BROADCAST_ACTS: true;
  DEMOTE_OVERTAKEN_MISSES: true;
  QUIET_AFTER_RESET: true;
  CHECK_ORDER: true;
  TABLE_ENTRIES: 2;
  HINT_SLOTS: 3;

type
  LocalCore: scalarset(2);
  Line: scalarset(2);
  Entry: scalarset(TABLE_ENTRIES);
  Slot: scalarset(HINT_SLOTS);
  Epoch: 0..1;
  LineState: enum { Invalid, Shared, Modified };
  Request: enum { ReadShared, ReadUnique };
  Stage: enum { Idle, Searched, Allocated, AtHome };

  -- core is undefined for the other cluster's core
  Requester: record
    remote: boolean;
    core: LocalCore;
  end;

  CacheLine: record
    state: LineState;
    fresh: boolean;
  end;

  Miss: record
    stage: Stage;
    line: Line;
    request: Request;
    direct: boolean;
    tracked: boolean;
    index: Entry;
    overtaken: boolean;
    active: boolean;
    local_done: boolean;
    remote_done: boolean;
    shared: boolean;
  end;

  TableEntry: record
    live: boolean;
    core: LocalCore;
    marked: boolean;
  end;

  Hint: record
    valid: boolean;
    index: Entry;
    core: LocalCore;
    epoch: Epoch;
    not_shared: boolean;
    stale: boolean;
  end;

  HomeQueue: record
    count: 0..3;
    requesters: array [0..2] of Requester;
  end;

  SnoopQueue: record
    count: 0..2;
    requesters: array [0..1] of Requester;
  end;

var
  cache: array [LocalCore] of array [Line] of CacheLine;
  remote_cache: array [Line] of CacheLine;
  memory_fresh: array [Line] of boolean;
  miss: array [LocalCore] of Miss;
  remote_miss: Miss;
  region_entry: array [LocalCore] of boolean;
  table: array [Entry] of TableEntry;
  hints: array [Slot] of Hint;
  home: array [Line] of HomeQueue;
  snoops: SnoopQueue;
  epoch: Epoch;
  quiet: boolean;

-- Shared functions

function held(c: LocalCore): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: Line do
    if cache[c][l].state != Invalid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A fill is sent no later than its miss, so the count is non-zero from the
-- miss onwards.
function caches_region(c: LocalCore): boolean;
begin
  return held(c) > 0 | miss[c].stage != Idle;
end;

function remote_caches_region(): boolean;
begin
  return exists l: Line do remote_cache[l].state != Invalid end
         | remote_miss.stage != Idle;
end;

function is_source(c: LocalCore; r: Requester): boolean;
begin
  if r.remote then
    return false;
  endif;
  return r.core = c;
end;

function seen_by_cluster(r: Requester): boolean;
begin
  if r.remote then
    return remote_miss.local_done;
  endif;
  return true;
end;

function queued_direct(r: Requester): boolean;
begin
  if r.remote then
    return false;
  endif;
  return miss[r.core].direct;
end;

function hints_in_mesh(): 0..HINT_SLOTS;
var n: 0..HINT_SLOTS;
begin
  n := 0;
  for s: Slot do
    if hints[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_miss(var m: Miss);
begin
  undefine m;
  m.stage := Idle;
end;

procedure clear_line(var x: CacheLine);
begin
  undefine x;
  x.state := Invalid;
end;

procedure free_entry(e: Entry);
begin
  undefine table[e];
  table[e].live := false;
end;

procedure clear_hint(s: Slot);
begin
  undefine hints[s];
  hints[s].valid := false;
end;

procedure snoop_copy(var x: CacheLine; l: Line; r: Request);
begin
  if x.state = Modified then
    memory_fresh[l] := x.fresh;
  endif;
  if r = ReadUnique then
    clear_line(x);
  elsif x.state = Modified then
    x.state := Shared;
  endif;
end;

-- An owner is taken to write its line at once, so every other copy and
-- memory go stale until it writes the line back.
procedure grant_modified(var x: CacheLine; l: Line);
begin
  for c: LocalCore do
    if cache[c][l].state != Invalid then
      cache[c][l].fresh := false;
    endif;
  endfor;
  if remote_cache[l].state != Invalid then
    remote_cache[l].fresh := false;
  endif;
  x.state := Modified;
  x.fresh := memory_fresh[l];
  memory_fresh[l] := false;
end;

procedure grant(var x: CacheLine; l: Line; r: Request);
var others: boolean;
begin
  assert x.state = Invalid | (x.state = Shared & r = ReadUnique) "unexpected data for a line already held";
  others := remote_cache[l].state != Invalid
            | exists c: LocalCore do cache[c][l].state != Invalid end;
  if r = ReadShared & others then
    x.state := Shared;
    x.fresh := memory_fresh[l];
  else
    grant_modified(x, l);
  endif;
end;

-- The home starts the broadcast at the head of a line's queue at once. A
-- direct read at the head waits for its own rule.
procedure begin_broadcast(var m: Miss; r: Requester);
begin
  if !m.active then
    m.active := true;
    m.local_done := false;
    m.remote_done := r.remote;
    m.shared := false;
    assert snoops.count < 2 "snoop queue overflow";
    snoops.requesters[snoops.count] := r;
    snoops.count := snoops.count + 1;
  endif;
end;

procedure start_head(l: Line);
var r: Requester;
begin
  if home[l].count > 0 then
    r := home[l].requesters[0];
    if r.remote then
      begin_broadcast(remote_miss, r);
    elsif !miss[r.core].direct then
      begin_broadcast(miss[r.core], r);
    endif;
  endif;
end;

procedure enqueue_home(l: Line; r: Requester);
begin
  assert home[l].count < 3 "home queue overflow";
  home[l].requesters[home[l].count] := r;
  home[l].count := home[l].count + 1;
  start_head(l);
end;

procedure dequeue_home(l: Line);
begin
  for i: 0..1 do
    if i + 1 < home[l].count then
      home[l].requesters[i] := home[l].requesters[i + 1];
    endif;
  endfor;
  home[l].count := home[l].count - 1;
  undefine home[l].requesters[home[l].count];
  start_head(l);
end;

-- Rules 6 to 8 for one snoop or local broadcast from src. A snoop clears
-- the entries of all four partitions, a local broadcast those of the other
-- three.
procedure act_on_cluster(src: Requester; every_partition: boolean);
begin
  for c: LocalCore do
    if every_partition | !is_source(c, src) then
      region_entry[c] := false;
    endif;
    if !is_source(c, src) then
      for e: Entry do
        if table[e].live then
          if table[e].core = c then
            table[e].marked := true;
          endif;
        endif;
      endfor;
      if miss[c].stage = Searched | miss[c].stage = Allocated then
        miss[c].overtaken := true;
        if DEMOTE_OVERTAKEN_MISSES & miss[c].direct then
          miss[c].direct := false;
          if miss[c].stage = Allocated then
            miss[c].tracked := false;
            undefine miss[c].index;
          endif;
        endif;
      endif;
    endif;
  endfor;
end;

procedure serve_direct(c: LocalCore);
var l: Line;
begin
  l := miss[c].line;
  assert cache[c][l].state != Modified "unexpected direct read of a line already owned";
  for o: LocalCore do
    if o != c then
      assert cache[o][l].state = Invalid "ownership: direct read from memory while another core holds the line";
    endif;
  endfor;
  assert remote_cache[l].state = Invalid "ownership: direct read from memory while another core holds the line";
  assert memory_fresh[l] "data: direct read of a stale line";
  grant_modified(cache[c][l], l);
  clear_miss(miss[c]);
end;

-- L2s of this cluster

ruleset c: LocalCore; l: Line do
  rule "local miss"
    miss[c].stage = Idle
    & cache[c][l].state != Modified
  ==>
  begin
    undefine miss[c];
    miss[c].stage := Searched;
    miss[c].line := l;
    miss[c].request := ReadUnique;
    miss[c].direct := region_entry[c];
    miss[c].overtaken := false;
  end;

  rule "local evict"
    cache[c][l].state != Invalid
    & !(miss[c].stage != Idle & miss[c].line = l)
  ==>
  begin
    if cache[c][l].state = Modified then
      memory_fresh[l] := cache[c][l].fresh;
    endif;
    clear_line(cache[c][l]);
  end;
end;

-- L2 of the other cluster

ruleset l: Line; r: Request do
  rule "remote miss"
    remote_miss.stage = Idle
    & (remote_cache[l].state = Invalid
       | (r = ReadUnique & remote_cache[l].state = Shared))
  ==>
  var who: Requester;
  begin
    undefine remote_miss;
    remote_miss.stage := AtHome;
    remote_miss.line := l;
    remote_miss.request := r;
    remote_miss.direct := false;
    remote_miss.active := false;
    remote_miss.local_done := false;
    undefine who;
    who.remote := true;
    enqueue_home(l, who);
  end;
end;

ruleset l: Line do
  rule "remote evict"
    remote_cache[l].state != Invalid
    & !(remote_miss.stage != Idle & remote_miss.line = l)
  ==>
  begin
    if remote_cache[l].state = Modified then
      memory_fresh[l] := remote_cache[l].fresh;
    endif;
    clear_line(remote_cache[l]);
  end;
end;

-- Miss path of the filter

ruleset c: LocalCore do
  rule "table allocation"
    miss[c].stage = Searched
  ==>
  var free: boolean;
      own_live: boolean;
  begin
    miss[c].stage := Allocated;
    miss[c].tracked := false;
    if !miss[c].direct then
      free := false;
      own_live := false;
      for e: Entry do
        if table[e].live then
          if table[e].core = c then
            own_live := true;
          endif;
        else
          free := true;
        endif;
      endfor;
      if free & !own_live & !quiet then
        for e: Entry do
          if !miss[c].tracked & !table[e].live then
            table[e].live := true;
            table[e].core := c;
            table[e].marked := false;
            miss[c].tracked := true;
            miss[c].index := e;
          endif;
        endfor;
      endif;
    endif;
  end;

  rule "request crosses the west edge"
    miss[c].stage = Allocated
  ==>
  var l: Line;
      who: Requester;
      behind: boolean;
  begin
    l := miss[c].line;
    who.remote := false;
    who.core := c;
    if miss[c].direct then
      if CHECK_ORDER then
        assert !miss[c].overtaken "order: direct request after a snoop or local broadcast to its region";
      endif;
      behind := false;
      for i: 0..2 do
        if i < home[l].count then
          if seen_by_cluster(home[l].requesters[i]) then
            behind := true;
          endif;
        endif;
      endfor;
      if behind then
        miss[c].stage := AtHome;
        miss[c].active := false;
        enqueue_home(l, who);
      else
        serve_direct(c);
      endif;
    else
      if LOCAL_BROADCAST_ACTS then
        act_on_cluster(who, false);
      endif;
      miss[c].stage := AtHome;
      miss[c].active := false;
      enqueue_home(l, who);
    endif;
  end;
end;

-- Home

ruleset l: Line do
  rule "home serves a queued direct read"
    home[l].count > 0
    & queued_direct(home[l].requesters[0])
  ==>
  var c: LocalCore;
  begin
    c := home[l].requesters[0].core;
    dequeue_home(l);
    serve_direct(c);
  end;

  rule "other cluster answers a snoop"
    home[l].count > 0
    & !home[l].requesters[0].remote
    & miss[home[l].requesters[0].core].active
    & !miss[home[l].requesters[0].core].remote_done
  ==>
  var c: LocalCore;
  begin
    c := home[l].requesters[0].core;
    snoop_copy(remote_cache[l], l, miss[c].request);
    miss[c].shared := miss[c].shared | remote_caches_region();
    miss[c].remote_done := true;
  end;

  rule "home completes a remote broadcast"
    home[l].count > 0
    & home[l].requesters[0].remote
    & remote_miss.active
    & remote_miss.local_done
  ==>
  begin
    grant(remote_cache[l], l, remote_miss.request);
    dequeue_home(l);
    clear_miss(remote_miss);
  end;

  rule "home completes a local broadcast"
    home[l].count > 0
    & !home[l].requesters[0].remote
    & miss[home[l].requesters[0].core].active
    & miss[home[l].requesters[0].core].local_done
    & miss[home[l].requesters[0].core].remote_done
  ==>
  var c: LocalCore;
      placed: boolean;
  begin
    c := home[l].requesters[0].core;
    grant(cache[c][l], l, miss[c].request);
    if miss[c].tracked then
      placed := false;
      for s: Slot do
        if !placed & !hints[s].valid then
          hints[s].valid := true;
          hints[s].index := miss[c].index;
          hints[s].core := c;
          hints[s].epoch := epoch;
          hints[s].not_shared := !miss[c].shared;
          hints[s].stale := false;
          placed := true;
        endif;
      endfor;
      assert placed "hint slots overflow";
    endif;
    dequeue_home(l);
    clear_miss(miss[c]);
  end;
end;

-- West edge of the filter: snoops

rule "snoop crosses the west edge"
  snoops.count > 0
==>
var h: Requester;
    l: Line;
    r: Request;
    present: boolean;
begin
  h := snoops.requesters[0];
  if h.remote then
    l := remote_miss.line;
    r := remote_miss.request;
  else
    l := miss[h.core].line;
    r := miss[h.core].request;
  endif;

  -- region bit
  present := false;
  for c: LocalCore do
    if !is_source(c, h) & caches_region(c) then
      present := true;
    endif;
  endfor;
  for e: Entry do
    if table[e].live then
      if !is_source(table[e].core, h) then
        present := true;
      endif;
    endif;
  endfor;

  act_on_cluster(h, true);

  -- forward to the L2s
  for c: LocalCore do
    if !is_source(c, h) & caches_region(c) then
      snoop_copy(cache[c][l], l, r);
    endif;
  endfor;

  if h.remote then
    remote_miss.local_done := true;
  else
    miss[h.core].local_done := true;
    miss[h.core].shared := miss[h.core].shared | present;
  endif;

  if snoops.count > 1 then
    snoops.requesters[0] := snoops.requesters[1];
  endif;
  snoops.count := snoops.count - 1;
  undefine snoops.requesters[snoops.count];
end;

-- West edge of the filter: hints

ruleset s: Slot do
  rule "hint"
    hints[s].valid
  ==>
  var e: Entry;
  begin
    e := hints[s].index;
    if table[e].live then
      if table[e].core = hints[s].core & hints[s].epoch = epoch then
        if !table[e].marked & hints[s].not_shared then
          region_entry[hints[s].core] := true;
        endif;
        free_entry(e);
      endif;
    endif;
    clear_hint(s);
  end;
end;

-- Mesh reset of this cluster

rule "mesh reset"
  forall c: LocalCore do miss[c].stage = Idle end
  & snoops.count = 0
  & hints_in_mesh() <= 1
==>
begin
  for c: LocalCore do
    for l: Line do
      if cache[c][l].state = Modified then
        memory_fresh[l] := cache[c][l].fresh;
      endif;
      clear_line(cache[c][l]);
    endfor;
    region_entry[c] := false;
  endfor;
  for e: Entry do
    free_entry(e);
  endfor;
  for s: Slot do
    if hints[s].valid then
      hints[s].stale := true;
    endif;
  endfor;
  epoch := 1 - epoch;
  quiet := QUIET_AFTER_RESET;
end;

-- Every hint owed from before the reset has arrived once HINT_LIFETIME has
-- run out, so the timer's end waits for them.
rule "hint lifetime ends"
  quiet
  & forall s: Slot do !(hints[s].valid & hints[s].stale) end
==>
begin
  quiet := false;
end;

startstate
begin
  for l: Line do
    for c: LocalCore do
      clear_line(cache[c][l]);
    endfor;
    clear_line(remote_cache[l]);
    memory_fresh[l] := true;
    undefine home[l];
    home[l].count := 0;
  endfor;
  for c: LocalCore do
    clear_miss(miss[c]);
    region_entry[c] := false;
  endfor;
  clear_miss(remote_miss);
  for e: Entry do
    free_entry(e);
  endfor;
  for s: Slot do
    clear_hint(s);
  endfor;
  undefine snoops;
  snoops.count := 0;
  epoch := 0;
  quiet := false;
end;

-- Properties

invariant "ownership: a modified line has no other copy"
  forall l: Line do
    (remote_cache[l].state = Modified
     -> forall c: LocalCore do cache[c][l].state = Invalid end)
    & forall c: LocalCore do
        cache[c][l].state = Modified
        -> (remote_cache[l].state = Invalid
            & forall o: LocalCore do o = c | cache[o][l].state = Invalid end)
      end
  end;

invariant "data: every copy holds the last write"
  forall l: Line do
    (remote_cache[l].state != Invalid -> remote_cache[l].fresh)
    & forall c: LocalCore do
        cache[c][l].state != Invalid -> cache[c][l].fresh
      end
  end;

invariant "data: memory holds the last write unless a core holds it modified"
  forall l: Line do
    (remote_cache[l].state != Modified
     & forall c: LocalCore do cache[c][l].state != Modified end)
    -> memory_fresh[l]
  end;

liveness "every miss completes"
  remote_miss.stage = Idle
  & forall c: LocalCore do miss[c].stage = Idle end;
