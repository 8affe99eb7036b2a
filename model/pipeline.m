-- Region snoop filter: cycle model of the ordering pipeline of one cluster
--
-- One rule firing is one clk_mesh cycle, with the snoop, miss, hint and mesh
-- credit inputs of that cycle chosen freely. Registers follow the stage
-- tables of Region snoop filter: specification, section Pipelines.
--
-- Left out, to stay within five minutes: two of the four cores (events
-- qualify core by core, so cores 0 and 1 stand for any pair), every region but
-- one, all but one broadcast table entry, a region table of one entry a core,
-- east miss queues and input buffers of one entry with one hub credit, shared
-- hints (a shared hint only frees its entry, as a hint to a marked entry
-- does), echo mismatches and the reset epoch (the message model has them),
-- the response slot and the control registers. The count
-- path is checked on its own with COUNT_PATH, with updates to one core, two
-- banks of one count each and a two-entry update queue, while misses and
-- hints are idle. It checks that no counted fill is missed, not how soon an
-- evict is seen.

const
  TABLE_ENTRIES: 1;

  -- design switches, all true in the design
  SEARCH_BYPASS: true;
  ARRIVAL_HISTORY: true;
  BUFFER_COMPARE: true;
  GRANT_COMPARE: true;
  RAW_INPUT_COMPARE: true;
  LOCAL_BROADCAST_ACTS: true;
  DEMOTION_ON_LANE: true;
  SNOOP_BEFORE_ALLOCATION: true;
  MARKS_AT_DECISION_EDGE: true;
  PENDING_FILL_CHECK: true;
  PENDING_AFTER_WRITE: true;
  UPDATE_FORWARDING: true;

  -- true checks the count path alone, with misses and hints held idle
  COUNT_PATH: false;

  -- 0 runs free. 1 places one snoop from another cluster OFFSET cycles
  -- after a direct miss, 2 places the miss of another local core there.
  DIRECTED: 0;
  OFFSET: 0;
  MISS_CYCLE: 8;
  STALL_LIMIT: 4;

type
  Core: scalarset(2);
  Entry: 0..TABLE_ENTRIES - 1;
  -- 0 is no hint, i a hint with not shared 1 to entry i - 1
  HintInput: 0..TABLE_ENTRIES;
  -- a local snoop names its core by the round-robin pointer, which keeps the
  -- two cores interchangeable for the symmetry reduction
  SnoopInput: enum { NoSnoop, RemoteSnoop, SnoopOfFirst, SnoopOfSecond };
  Cycle: 0..31;
  Update: enum { NoUpdate, Fill, Evict };
  Count: 0..2;
  -- each bank of the count path holds one count
  Bank: 0..1;

  -- a snoop, whose core is the requesting local core unless it comes from
  -- another cluster, or a local broadcast on the invalidation lane
  Event: record
    valid: boolean;
    remote: boolean;
    core: Core;
    bank: Bank;
  end;

  -- The ghost flag is the model's own. It is true while no snoop or local
  -- broadcast that disqualifies the entry's core has crossed the west edge
  -- since the broadcast behind the entry did.
  Miss: record
    valid: boolean;
    direct: boolean;
    ghost: boolean;
  end;

  Buffered: record
    valid: boolean;
    direct: boolean;
    ghost: boolean;
    arrived: boolean;
  end;

  Granted: record
    valid: boolean;
    core: Core;
    direct: boolean;
    tracked: boolean;
    index: Entry;
    ghost: boolean;
    first: boolean;
  end;

  TableEntry: record
    live: boolean;
    core: Core;
    marked: boolean;
    crossed: boolean;
    ghost: boolean;
  end;

  HintStage: record
    valid: boolean;
    index: Entry;
  end;

  Decision: record
    valid: boolean;
    core: Core;
    allocate: boolean;
    ghost: boolean;
  end;

  Allocation: record
    valid: boolean;
    ghost: boolean;
  end;

  RegionEntry: record
    valid: boolean;
    ghost: boolean;
  end;

  UpdateQueue: record
    count: 0..2;
    fill: array [0..1] of boolean;
    bank: array [0..1] of Bank;
  end;

  -- An update in the modify, write or after-write stage. Its value is the
  -- read data in the modify stage and the new count after it.
  UpdateStage: record
    valid: boolean;
    fill: boolean;
    value: Count;
  end;

var
  -- partitions
  miss_queue: array [Core] of boolean;
  hub_credit: array [Core] of 0..1;
  hub_miss: array [Core] of Miss;
  snoop_match: array [Core] of boolean;
  lane_match: array [Core] of boolean;
  allocation: array [Core] of Allocation;
  region_entry: array [Core] of RegionEntry;

  -- top: west input register and the snoops of the three cycles before it
  west: Event;
  snoop_history: array [1..3] of Event;
  -- top: invalidation lane register and its history
  lane: Event;
  lane_history: array [1..3] of Event;

  buffer: array [Core] of Buffered;
  credit_pulse: array [Core] of boolean;
  round_robin: Core;
  grant: Granted;
  request: Granted;
  table: array [Entry] of TableEntry;
  hint_input: HintStage;
  hint_payload: HintStage;
  decision: Decision;

  -- count path of each partition: two banks of one count, each with its
  -- own read-modify-write stages
  update_queue: array [Core] of UpdateQueue;
  modify_stage: array [Core] of array [Bank] of UpdateStage;
  write_stage: array [Core] of array [Bank] of UpdateStage;
  after_write: array [Core] of array [Bank] of UpdateStage;
  count_ram: array [Core] of array [Bank] of Count;
  snoop_read: array [Core] of Count;
  -- the model's own count of fills less evicts accepted, and whether the
  -- snoop's count was zero at some edge from s + 1 on, for the snoops in
  -- s + 2 and s + 3
  held: array [Core] of array [Bank] of Count;
  zero_seen: array [Core] of boolean;
  zero_seen_late: array [Core] of boolean;

  -- cycles in which a mesh credit was held, a miss was waiting and none moved
  stalled: 0..STALL_LIMIT;

  -- directed runs
  cycle: Cycle;
  target: Core;
  outcome: enum { Pending, LeftDirect, LeftTracked, LeftUntracked };

-- Shared functions

function qualifies(var e: Event; c: Core): boolean;
begin
  if !e.valid then
    return false;
  endif;
  if e.remote then
    return true;
  endif;
  return e.core != c;
end;

function other(c: Core): Core;
var o: Core;
begin
  for x: Core do
    if x != c then
      o := x;
    endif;
  endfor;
  return o;
end;

procedure clear_event(var e: Event);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_miss(var m: Miss);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_buffered(var m: Buffered);
begin
  undefine m;
  m.valid := false;
end;

procedure clear_granted(var g: Granted);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_hint(var h: HintStage);
begin
  undefine h;
  h.valid := false;
end;

procedure clear_entry(var e: TableEntry);
begin
  undefine e;
  e.live := false;
end;

procedure clear_region(var r: RegionEntry);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_allocation(var a: Allocation);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_decision(var d: Decision);
begin
  undefine d;
  d.valid := false;
end;

-- A snoop or local broadcast crossing the west edge in this cycle takes the
-- right to go direct from every other core's entries and misses.
procedure disqualify(var e: Event);
begin
  if e.valid then
    for i: Entry do
      if table[i].live then
        if qualifies(e, table[i].core) then
          table[i].ghost := false;
        endif;
      endif;
    endfor;
    if decision.valid then
      if qualifies(e, decision.core) then
        decision.ghost := false;
      endif;
    endif;
    for c: Core do
      if qualifies(e, c) then
        if allocation[c].valid then
          allocation[c].ghost := false;
        endif;
        if region_entry[c].valid then
          region_entry[c].ghost := false;
        endif;
        if hub_miss[c].valid then
          hub_miss[c].ghost := false;
        endif;
        if buffer[c].valid then
          buffer[c].ghost := false;
        endif;
      endif;
    endfor;
    if grant.valid then
      if qualifies(e, grant.core) then
        grant.ghost := false;
      endif;
    endif;
    if request.valid then
      if qualifies(e, request.core) then
        request.ghost := false;
      endif;
    endif;
  endif;
end;

-- Whether the snoop in s + 2 reads bank b in this cycle
function snoop_reads(b: Bank): boolean;
begin
  if !snoop_history[1].valid then
    return false;
  endif;
  return snoop_history[1].bank = b;
end;

-- Queue entry i of core c reads its bank in this cycle unless the snoop
-- reads that bank or an older entry waits for the same bank.
function entry_issues(c: Core; i: 0..1): boolean;
begin
  if i >= update_queue[c].count then
    return false;
  endif;
  if snoop_reads(update_queue[c].bank[i]) then
    return false;
  endif;
  if i = 1 then
    return update_queue[c].bank[0] != update_queue[c].bank[1];
  endif;
  return true;
end;

-- The L2 sends an evict only for a line it counted, and the queue takes an
-- update while it has room after this cycle's issue. A cycle without an
-- update fires once, with bank 0.
function update_allowed(u: Update; b: Bank; c: Core): boolean;
begin
  if u = NoUpdate then
    return b = 0;
  endif;
  if u = Fill & held[c][b] = 2 then
    return false;
  endif;
  if u = Evict & held[c][b] = 0 then
    return false;
  endif;
  return update_queue[c].count < 2
         | entry_issues(c, 0) | entry_issues(c, 1);
end;

function queued_update(c: Core; b: Bank): boolean;
begin
  return exists i: 0..1 do
    i < update_queue[c].count & update_queue[c].bank[i] = b
  end;
end;

function queued_fill(c: Core; i: 0..1; b: Bank): boolean;
begin
  if i >= update_queue[c].count then
    return false;
  endif;
  return update_queue[c].bank[i] = b & update_queue[c].fill[i];
end;

-- The check leaves out the modify stage of the snoop's bank, which is empty
-- in s + 3 because the snoop read the bank in s + 2.
function fill_pending(c: Core; b: Bank): boolean;
begin
  return queued_fill(c, 0, b) | queued_fill(c, 1, b)
         | (write_stage[c][b].valid & write_stage[c][b].fill)
         | (PENDING_AFTER_WRITE & after_write[c][b].valid & after_write[c][b].fill);
end;

procedure clear_stage(var u: UpdateStage);
begin
  undefine u;
  u.valid := false;
end;

-- A hint comes only after its request has crossed, and an entry takes one
-- hint, which frees it two cycles later.
function hint_allowed(i: Entry): boolean;
begin
  return table[i].live & table[i].crossed
         & !(hint_input.valid & hint_input.index = i)
         & !(hint_payload.valid & hint_payload.index = i);
end;

-- The east miss queue takes a miss when it is empty or its miss is searched
-- in this cycle.
function queue_frees(c: Core): boolean;
begin
  return !miss_queue[c]
         | (hub_credit[c] > 0
            & !(LOCAL_BROADCAST_ACTS & qualifies(lane_history[1], c)));
end;

-- In a directed run the target core holds the region and misses once, with
-- every mesh credit in hand.
function directed_inputs_allowed(snoop: SnoopInput; arrive_target: boolean;
                                 arrive_other: boolean; credit: boolean;
                                 hint: HintInput): boolean;
begin
  if DIRECTED = 0 then
    return true;
  endif;
  if !credit | hint != 0 | snoop = SnoopOfFirst | snoop = SnoopOfSecond then
    return false;
  endif;
  if arrive_target != (cycle = MISS_CYCLE) then
    return false;
  endif;
  if DIRECTED = 1 then
    return !arrive_other
           & (snoop = RemoteSnoop) = (cycle = MISS_CYCLE + OFFSET);
  endif;
  return snoop = NoSnoop & arrive_other = (cycle = MISS_CYCLE + OFFSET);
end;

-- Count path of each partition in one cycle, from the registers as they
-- stand at its start. The snoop in s + 2 reads its bank, which holds off the
-- update queue's entries for that bank, and the snoop in s + 3 makes the
-- zero test. Each bank takes its oldest queued entry, so both entries can
-- leave in one cycle.
procedure count_cycle(var updates: array [Core] of Update;
                      var update_banks: array [Core] of Bank);
var base: Count;
    zero: boolean;
    old_ram: array [Bank] of Count;
    old_modify: array [Bank] of UpdateStage;
    old_write: array [Bank] of UpdateStage;
    old_after: array [Bank] of UpdateStage;
    old_queue: UpdateQueue;
    issued: array [0..1] of boolean;
    kept: 0..2;
begin
  for c: Core do
    old_ram := count_ram[c];
    old_modify := modify_stage[c];
    old_write := write_stage[c];
    old_after := after_write[c];
    old_queue := update_queue[c];
    issued[0] := entry_issues(c, 0);
    issued[1] := entry_issues(c, 1);

    if updates[c] = Fill then
      held[c][update_banks[c]] := held[c][update_banks[c]] + 1;
    elsif updates[c] = Evict then
      held[c][update_banks[c]] := held[c][update_banks[c]] - 1;
    endif;

    -- zero test in s + 3. Updates accepted from s + 2 on may be seen or not,
    -- so the test may find zero if the count was zero at any edge from s + 1.
    if snoop_history[2].valid then
      zero := snoop_read[c] = 0
              & !(PENDING_FILL_CHECK & fill_pending(c, snoop_history[2].bank));
      assert !zero | zero_seen_late[c] | held[c][snoop_history[2].bank] = 0 "count: snoop withheld while a counted fill was pending";
    endif;
    if snoop_history[1].valid then
      zero_seen_late[c] := zero_seen[c] | held[c][snoop_history[1].bank] = 0;
      snoop_read[c] := old_ram[snoop_history[1].bank];
    else
      zero_seen_late[c] := false;
      snoop_read[c] := 0;
    endif;
    if west.valid then
      zero_seen[c] := held[c][west.bank] = 0;
    else
      zero_seen[c] := false;
    endif;

    for b: Bank do
      -- write stage, and the after-write stage behind it
      if old_write[b].valid then
        count_ram[c][b] := old_write[b].value;
      endif;
      after_write[c][b] := old_write[b];

      -- modify stage, with forwarding from one and two stages ahead in the
      -- same bank
      if old_modify[b].valid then
        base := old_modify[b].value;
        if UPDATE_FORWARDING then
          if old_write[b].valid then
            base := old_write[b].value;
          elsif old_after[b].valid then
            base := old_after[b].value;
          endif;
        endif;
        write_stage[c][b].valid := true;
        write_stage[c][b].fill := old_modify[b].fill;
        if old_modify[b].fill then
          if base < 2 then
            write_stage[c][b].value := base + 1;
          else
            write_stage[c][b].value := 2;
          endif;
        elsif base > 0 then
          write_stage[c][b].value := base - 1;
        else
          write_stage[c][b].value := 0;
        endif;
      else
        clear_stage(write_stage[c][b]);
      endif;

      clear_stage(modify_stage[c][b]);
    endfor;

    -- issue: the entries that read their banks leave together, and the one
    -- left closes up to entry 0
    undefine update_queue[c];
    kept := 0;
    for i: 0..1 do
      if i < old_queue.count then
        if issued[i] then
          modify_stage[c][old_queue.bank[i]].valid := true;
          modify_stage[c][old_queue.bank[i]].fill := old_queue.fill[i];
          modify_stage[c][old_queue.bank[i]].value := old_ram[old_queue.bank[i]];
        else
          update_queue[c].fill[kept] := old_queue.fill[i];
          update_queue[c].bank[kept] := old_queue.bank[i];
          kept := kept + 1;
        endif;
      endif;
    endfor;
    update_queue[c].count := kept;

    -- accept this cycle's update
    if updates[c] != NoUpdate then
      update_queue[c].fill[kept] := updates[c] = Fill;
      update_queue[c].bank[kept] := update_banks[c];
      update_queue[c].count := kept + 1;
    endif;
  endfor;
end;

-- One clk_mesh cycle

procedure cycle_step(snoop: SnoopInput; snoop_bank: Bank;
                     arrive_first: boolean; arrive_second: boolean;
                     credit: boolean; hint: HintInput;
                     update_first: Update; bank_first: Bank;
                     update_second: Update; bank_second: Bank);
var
  raw: Event;
  crossing: Event;
  arrive: array [Core] of boolean;
  searched: array [Core] of boolean;
  lane_search: array [Core] of boolean;
  demoted: Event;
  granted_broadcast: Event;
  popped: array [Core] of boolean;
  free_found: boolean;
  own_live: boolean;
  winner: Core;
  found: boolean;
  caught: boolean;
  moved: boolean;
  updates: array [Core] of Update;
  update_banks: array [Core] of Bank;
  marked_now: boolean;
  old_west: Event;
  old_history: array [1..3] of Event;
  old_lane: Event;
  old_lane_history: array [1..3] of Event;
  old_table: array [Entry] of TableEntry;
  old_region: array [Core] of RegionEntry;
  old_snoop_match: array [Core] of boolean;
  old_lane_match: array [Core] of boolean;
  old_allocation: array [Core] of Allocation;
  old_hub_miss: array [Core] of Miss;
  old_buffer: array [Core] of Buffered;
  old_credit_pulse: array [Core] of boolean;
  old_grant: Granted;
  old_request: Granted;
  old_hint_input: HintStage;
  old_hint_payload: HintStage;
  old_decision: Decision;
begin
  old_west := west;
  old_history := snoop_history;
  old_lane := lane;
  old_lane_history := lane_history;
  old_table := table;
  old_region := region_entry;
  old_snoop_match := snoop_match;
  old_lane_match := lane_match;
  old_allocation := allocation;
  old_hub_miss := hub_miss;
  old_buffer := buffer;
  old_credit_pulse := credit_pulse;
  old_grant := grant;
  old_request := request;
  old_hint_input := hint_input;
  old_hint_payload := hint_payload;
  old_decision := decision;
  arrive[round_robin] := arrive_first;
  arrive[other(round_robin)] := arrive_second;
  updates[round_robin] := update_first;
  updates[other(round_robin)] := update_second;
  update_banks[round_robin] := bank_first;
  update_banks[other(round_robin)] := bank_second;
  moved := false;

  undefine raw;
  raw.valid := snoop != NoSnoop;
  if raw.valid then
    raw.remote := snoop = RemoteSnoop;
    if !raw.remote then
      if snoop = SnoopOfFirst then
        raw.core := round_robin;
      else
        raw.core := other(round_robin);
      endif;
    endif;
    if COUNT_PATH then
      raw.bank := snoop_bank;
    endif;
  endif;

  -- request crosses the west edge, ahead of a snoop in the same cycle
  clear_event(crossing);
  if old_request.valid then
    moved := true;
    if old_request.direct then
      assert old_request.ghost "order: direct request after a snoop or local broadcast to its region";
      if DIRECTED != 0 then
        outcome := LeftDirect;
      endif;
    else
      crossing.valid := true;
      crossing.remote := false;
      crossing.core := old_request.core;
      if old_request.tracked then
        table[old_request.index].crossed := true;
        table[old_request.index].ghost := true;
      endif;
      if DIRECTED != 0 & old_request.core = target then
        if old_request.tracked then
          outcome := LeftTracked;
        else
          outcome := LeftUntracked;
        endif;
      endif;
    endif;
  endif;
  clear_granted(request);

  -- grant register: compares, allocation in its first cycle, request load
  clear_event(demoted);
  if old_grant.valid then
    caught := GRANT_COMPARE & old_grant.direct
              & (qualifies(old_west, old_grant.core)
                 | (RAW_INPUT_COMPARE & qualifies(raw, old_grant.core))
                 | (LOCAL_BROADCAST_ACTS & qualifies(old_lane, old_grant.core)));
    if caught then
      grant.direct := false;
      grant.ghost := false;
      demoted.valid := true;
      demoted.remote := false;
      demoted.core := old_grant.core;
    endif;
    if old_grant.first & !old_grant.direct then
      free_found := false;
      own_live := false;
      for i: Entry do
        if old_table[i].live then
          if old_table[i].core = old_grant.core then
            own_live := true;
          endif;
        endif;
      endfor;
      if !own_live then
        for i: Entry do
          if !free_found & !old_table[i].live then
            free_found := true;
            table[i].live := true;
            table[i].core := old_grant.core;
            table[i].marked := false;
            table[i].crossed := false;
            table[i].ghost := false;
            grant.tracked := true;
            grant.index := i;
          endif;
        endfor;
      endif;
    endif;
    grant.first := false;
    if credit then
      request := grant;
      clear_granted(grant);
      moved := true;
    endif;
  endif;

  -- input buffers: compares, then round-robin arbitration
  for c: Core do
    popped[c] := false;
    if old_buffer[c].valid then
      caught := BUFFER_COMPARE & old_buffer[c].direct
                & (qualifies(old_west, c)
                   | (LOCAL_BROADCAST_ACTS & qualifies(old_lane, c))
                   | (ARRIVAL_HISTORY & old_buffer[c].arrived
                      & (exists k: 1..3 do qualifies(old_history[k], c) end
                         | (LOCAL_BROADCAST_ACTS
                            & exists k: 1..3 do qualifies(old_lane_history[k], c) end))));
      if caught then
        buffer[c].direct := false;
        buffer[c].ghost := false;
      endif;
      buffer[c].arrived := false;
    endif;
  endfor;
  clear_event(granted_broadcast);
  if !grant.valid then
    found := false;
    if buffer[round_robin].valid then
      found := true;
      winner := round_robin;
    elsif buffer[other(round_robin)].valid then
      found := true;
      winner := other(round_robin);
    endif;
    if found then
      grant.valid := true;
      grant.core := winner;
      grant.direct := buffer[winner].direct;
      grant.tracked := false;
      undefine grant.index;
      grant.ghost := buffer[winner].ghost;
      grant.first := true;
      if !grant.direct then
        granted_broadcast.valid := true;
        granted_broadcast.remote := false;
        granted_broadcast.core := winner;
      endif;
      clear_buffered(buffer[winner]);
      popped[winner] := true;
      moved := true;
      round_robin := other(winner);
    endif;
  endif;

  -- invalidation lane: a grant's broadcast wins over a later demotion
  lane_history[3] := old_lane_history[2];
  lane_history[2] := old_lane_history[1];
  lane_history[1] := old_lane;
  if LOCAL_BROADCAST_ACTS & granted_broadcast.valid then
    lane := granted_broadcast;
  elsif LOCAL_BROADCAST_ACTS & DEMOTION_ON_LANE & demoted.valid then
    lane := demoted;
  else
    clear_event(lane);
  endif;

  -- marks from the west input register and the lane register
  for i: Entry do
    if old_table[i].live then
      if qualifies(old_west, old_table[i].core)
         | qualifies(old_lane, old_table[i].core) then
        table[i].marked := true;
      endif;
    endif;
  endfor;

  if COUNT_PATH then
    count_cycle(updates, update_banks);
  endif;

  -- snoop lane and history. The count path reads the history only up to
  -- s + 3, so it keeps no older snoop.
  if COUNT_PATH then
    clear_event(snoop_history[3]);
  else
    snoop_history[3] := old_history[2];
  endif;
  snoop_history[2] := old_history[1];
  snoop_history[1] := old_west;
  west := raw;

  -- hub_miss into the input buffers, hub credits
  for c: Core do
    if old_hub_miss[c].valid then
      moved := true;
      assert !buffer[c].valid "input buffer overflow";
      buffer[c].valid := true;
      buffer[c].direct := old_hub_miss[c].direct;
      buffer[c].ghost := old_hub_miss[c].ghost;
      buffer[c].arrived := true;
    endif;
    if old_credit_pulse[c] then
      hub_credit[c] := hub_credit[c] + 1;
    endif;
    credit_pulse[c] := popped[c];
  endfor;

  -- partitions: lane search on the invalidation port, and in the same cycle
  -- the miss search with the bypass of the invalidations about to be applied
  for c: Core do
    lane_search[c] := LOCAL_BROADCAST_ACTS & qualifies(old_lane_history[1], c);
    searched[c] := miss_queue[c] & hub_credit[c] > 0;
    if searched[c] then
      moved := true;
      hub_credit[c] := hub_credit[c] - 1;
      hub_miss[c].valid := true;
      hub_miss[c].direct := old_region[c].valid
                            & !(SEARCH_BYPASS & (old_snoop_match[c] | old_lane_match[c]));
      hub_miss[c].ghost := hub_miss[c].direct & old_region[c].ghost;
      miss_queue[c] := false;
    else
      clear_miss(hub_miss[c]);
    endif;
    if arrive[c] then
      assert !miss_queue[c] "east miss queue overflow";
      miss_queue[c] := true;
    endif;
  endfor;

  -- partitions: region table searches and writes at the end of the cycle
  for c: Core do
    snoop_match[c] := old_history[1].valid & old_region[c].valid;
    lane_match[c] := lane_search[c] & old_region[c].valid;
    if old_snoop_match[c] | old_lane_match[c] then
      clear_region(region_entry[c]);
    endif;
    if old_allocation[c].valid
       & !(SNOOP_BEFORE_ALLOCATION & (old_history[1].valid | lane_search[c])) then
      if region_entry[c].valid then
        region_entry[c].ghost := region_entry[c].ghost | old_allocation[c].ghost;
      else
        region_entry[c].valid := true;
        region_entry[c].ghost := old_allocation[c].ghost;
      endif;
    endif;
    clear_allocation(allocation[c]);
  endfor;

  -- hints: input register, payload read, decision, allocation lane
  if old_decision.valid then
    if old_decision.allocate then
      allocation[old_decision.core].valid := true;
      allocation[old_decision.core].ghost := old_decision.ghost;
    endif;
  endif;
  clear_decision(decision);
  if old_hint_payload.valid then
    alias e: old_table[old_hint_payload.index] do
      assert e.live "hint to an entry that is not live";
      marked_now := e.marked
                    | (MARKS_AT_DECISION_EDGE
                       & (qualifies(old_west, e.core) | qualifies(old_lane, e.core)));
      decision.valid := true;
      decision.core := e.core;
      decision.allocate := !marked_now;
      decision.ghost := e.ghost;
      clear_entry(table[old_hint_payload.index]);
    end;
  endif;
  hint_payload := old_hint_input;
  if hint != 0 then
    hint_input.valid := true;
    hint_input.index := hint - 1;
  else
    clear_hint(hint_input);
  endif;

  -- the snoop of this cycle crosses after the request
  disqualify(crossing);
  disqualify(raw);

  -- a marked entry never allocates, so its flag is of no further use
  for i: Entry do
    if table[i].live then
      if table[i].marked then
        table[i].ghost := false;
      endif;
    endif;
  endfor;

  -- In the ordering run the histories are read only by a direct miss
  -- arriving at the top. With no entry, no allocation under way and no
  -- direct miss, none can arrive before they have been refilled, so they are
  -- cleared to keep one state.
  if !COUNT_PATH
     & !exists c: Core do
        region_entry[c].valid | allocation[c].valid
        | (hub_miss[c].valid & hub_miss[c].direct)
        | (buffer[c].valid & buffer[c].direct)
      end
     & !decision.valid & !hint_payload.valid & !hint_input.valid then
    for k: 1..3 do
      clear_event(snoop_history[k]);
    endfor;
    clear_event(lane_history[2]);
    clear_event(lane_history[3]);
  endif;

  -- deadlock: with a mesh credit held, some waiting miss moves within
  -- STALL_LIMIT cycles
  if moved
     | !(grant.valid | request.valid
         | exists c: Core do miss_queue[c] | hub_miss[c].valid | buffer[c].valid end) then
    stalled := 0;
  elsif credit then
    assert stalled + 1 < STALL_LIMIT "deadlock: waiting misses do not move";
    stalled := stalled + 1;
  endif;

  if DIRECTED != 0 then
    if cycle < 31 then
      cycle := cycle + 1;
    endif;
  endif;
end;

-- Misses name their core by the round-robin pointer too. A mesh credit
-- matters only while the grant register holds a miss.
ruleset snoop: SnoopInput; arrive_first: boolean; arrive_second: boolean;
        credit: boolean; hint: HintInput do
rule "cycle"
  !COUNT_PATH
  & (credit | grant.valid)
  & (hint = 0 | hint_allowed(hint - 1))
  & (arrive_first -> queue_frees(round_robin))
  & (arrive_second -> queue_frees(other(round_robin)))
  & (DIRECTED = 0
     | directed_inputs_allowed(snoop,
         (target = round_robin & arrive_first) | (target != round_robin & arrive_second),
         (target = round_robin & arrive_second) | (target != round_robin & arrive_first),
         credit, hint))
==>
begin
  cycle_step(snoop, 0, arrive_first, arrive_second, credit, hint,
             NoUpdate, 0, NoUpdate, 0);
end;
end;

-- The count path sends updates to one core only. The cores' count tables
-- share nothing but the snoop, which is free, so the other core would only
-- multiply the states.
ruleset remote_snoop: boolean; snoop_bank: Bank; update: Update; update_bank: Bank do
rule "count path cycle"
  COUNT_PATH
  & (remote_snoop | snoop_bank = 0)
  & update_allowed(update, update_bank, round_robin)
==>
var snoop: SnoopInput;
begin
  if remote_snoop then
    snoop := RemoteSnoop;
  else
    snoop := NoSnoop;
  endif;
  cycle_step(snoop, snoop_bank, false, false, true, 0,
             update, update_bank, NoUpdate, 0);
end;
end;

ruleset first: Core do
startstate
begin
  for c: Core do
    miss_queue[c] := false;
    hub_credit[c] := 1;
    clear_miss(hub_miss[c]);
    snoop_match[c] := false;
    lane_match[c] := false;
    clear_allocation(allocation[c]);
    clear_region(region_entry[c]);
    clear_buffered(buffer[c]);
    credit_pulse[c] := false;
  endfor;
  clear_event(west);
  clear_event(lane);
  for k: 1..3 do
    clear_event(snoop_history[k]);
    clear_event(lane_history[k]);
  endfor;
  round_robin := first;
  clear_granted(grant);
  clear_granted(request);
  for i: Entry do
    clear_entry(table[i]);
  endfor;
  clear_hint(hint_input);
  clear_hint(hint_payload);
  clear_decision(decision);
  for c: Core do
    undefine update_queue[c];
    update_queue[c].count := 0;
    for b: Bank do
      clear_stage(modify_stage[c][b]);
      clear_stage(write_stage[c][b]);
      clear_stage(after_write[c][b]);
      count_ram[c][b] := 0;
      held[c][b] := 0;
    endfor;
    snoop_read[c] := 0;
    zero_seen[c] := false;
    zero_seen_late[c] := false;
  endfor;
  stalled := 0;
  undefine cycle;
  undefine target;
  if DIRECTED != 0 then
    -- the target core holds the region from an earlier hint and comes
    -- first in the round robin
    target := first;
    region_entry[first].valid := true;
    region_entry[first].ghost := true;
    cycle := 0;
  endif;
  outcome := Pending;
end;
end;

invariant "count: an idle count path holds every update"
  forall c: Core do
    forall b: Bank do
      (!queued_update(c, b) & !modify_stage[c][b].valid & !write_stage[c][b].valid)
      -> count_ram[c][b] = held[c][b]
    end
  end;

-- Directed runs: the request of the target core's miss for each offset of
-- Region snoop filter: specification, section Demotion windows

invariant "directed: request as the demotion windows give it"
  DIRECTED != 1 | outcome = Pending
  | (OFFSET <= 2 & outcome = LeftTracked)
  | (OFFSET >= 3 & OFFSET <= 4 & outcome = LeftUntracked)
  | (OFFSET >= 5 & outcome = LeftDirect);

invariant "directed: a broadcast of the other core ahead demotes the miss"
  DIRECTED != 2 | outcome = Pending
  | (OFFSET <= -1 & outcome = LeftTracked)
  | (OFFSET >= 0 & outcome = LeftDirect);

invariant "directed: the request leaves"
  DIRECTED = 0 | cycle < 31 | outcome != Pending;
