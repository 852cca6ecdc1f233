-- Roseburg-SWC message-level protocol model: one set, two ways, two pages

const
  FLUSH_DEPTH: 2;
  RELEASE_DEPTH: 2;
  REQUESTS_IN_FLIGHT: 1;
  BACKEND_DEPTH: 1;
  COPY_DEPTH: 1;
  TRANSIT_DEPTH: 1;

  -- Rule switches. Each one set to false drops a rule that the model
  -- needs, and the model then stops on a counterexample.
  EMPTY_WRITE_TAKES_NO_WAY: true;
  SLOT_LOCK: true;

type
  Page: scalarset(2);
  Sector: scalarset(2);
  Way: scalarset(2);
  Slot: scalarset(3);
  Mask: array [Sector] of boolean;

  WayImage: record
    valid: Mask;
    dirty: Mask;
    page: Page;
    slot: Slot;
    flushed: boolean;
  end;

  FlushEntry: record
    page: Page;
    mask: Mask;
    slot: Slot;
    hand_over: boolean;
  end;

  Port: enum { Host, BackEnd };
  Opcode: enum { Write, ReadCheck, Flush, Invalidate };

  Request: record
    port: Port;
    op: Opcode;
    page: Page;
    mask: Mask;
    spare: Slot;
  end;

  -- sector contents: which page they belong to, and whether they are the
  -- newest version of that sector that the host has written
  Datum: record
    present: boolean;
    page: Page;
    fresh: boolean;
  end;

  Copy: record
    slot: Slot;
    page: Page;
    mask: Mask;
    fresh: Mask;
  end;

  Bypass: record
    page: Page;
    mask: Mask;
    fresh: Mask;
  end;

  -- back-end work in the order it was received
  BackEndItem: record
    is_entry: boolean;
    page: Page;
    mask: Mask;
    slot: Slot;
    hand_over: boolean;
    fresh: Mask;
  end;

var
  ways: array [Way] of WayImage;

  flush_queue: array [0 .. FLUSH_DEPTH - 1] of FlushEntry;
  flush_count: 0 .. FLUSH_DEPTH;
  offered: boolean;

  release_queue: array [0 .. RELEASE_DEPTH - 1] of Slot;
  release_count: 0 .. RELEASE_DEPTH;

  inflight: array [0 .. 1] of Request;
  inflight_count: 0 .. 2;

  pool: array [Slot] of boolean;
  spare: array [Slot] of boolean;
  data: array [Slot] of array [Sector] of Datum;
  copies: array [0 .. COPY_DEPTH - 1] of Copy;
  copy_count: 0 .. COPY_DEPTH;

  transit: array [0 .. TRANSIT_DEPTH - 1] of Bypass;
  transit_count: 0 .. TRANSIT_DEPTH;
  backend: array [0 .. BACKEND_DEPTH - 1] of BackEndItem;
  backend_count: 0 .. BACKEND_DEPTH;
  flash: array [Page] of Mask;


-- Mask functions

function any(m: Mask): boolean;
begin
  return exists s: Sector do m[s] end;
end;

procedure clear_mask(var m: Mask);
begin
  for s: Sector do m[s] := false; end;
end;

-- width 0 is the empty mask, 1 the one sector, 2 the whole page
function mask_of(sector: Sector; width: 0 .. 2): Mask;
var
  m: Mask;
begin
  for s: Sector do m[s] := width = 2 | (width = 1 & s = sector); end;
  return m;
end;


-- Lookups

function way_valid(w: Way): boolean;
begin
  return any(ways[w].valid);
end;

function hits(w: Way; p: Page): boolean;
begin
  if !way_valid(w) then return false; endif;
  return ways[w].page = p;
end;

function page_hits(p: Page): boolean;
begin
  return exists w: Way do hits(w, p) end;
end;

function queued_entry(i: 0 .. FLUSH_DEPTH - 1; p: Page): boolean;
begin
  if i >= flush_count then return false; endif;
  return flush_queue[i].page = p;
end;

function page_queued(p: Page): boolean;
begin
  return exists i: 0 .. FLUSH_DEPTH - 1 do queued_entry(i, p) end;
end;

function handover_queued(i: 0 .. FLUSH_DEPTH - 1; p: Page): boolean;
begin
  if !queued_entry(i, p) then return false; endif;
  return flush_queue[i].hand_over;
end;

function page_inflight(p: Page): boolean;
begin
  for i := 0 to 1 do
    if i < inflight_count then
      if inflight[i].page = p then return true; endif;
    endif;
  endfor;
  return false;
end;

function port_busy(port: Port): boolean;
begin
  for i := 0 to 1 do
    if i < inflight_count then
      if inflight[i].port = port then return true; endif;
    endif;
  endfor;
  return false;
end;

function copy_pending(slot: Slot): boolean;
begin
  for i := 0 to COPY_DEPTH - 1 do
    if i < copy_count then
      if copies[i].slot = slot then return true; endif;
    endif;
  endfor;
  return false;
end;

function unread_flush_entry(p: Page): boolean;
begin
  for i := 0 to BACKEND_DEPTH - 1 do
    if i < backend_count then
      if backend[i].is_entry & !backend[i].hand_over & backend[i].page = p then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function spare_held(): boolean;
begin
  return exists slot: Slot do spare[slot] end;
end;


-- Data tracking

-- Copies into one slot land in response order, so the last pending copy
-- of a sector is what a reader behind the slot lock will see.
function slot_holds(slot: Slot; p: Page; s: Sector): boolean;
var
  found: boolean;
  result: boolean;
begin
  found := false;
  result := false;
  for i := 0 to COPY_DEPTH - 1 do
    if i < copy_count then
      if copies[i].slot = slot & copies[i].mask[s] then
        found := true;
        result := copies[i].page = p & copies[i].fresh[s];
      endif;
    endif;
  endfor;
  if found then return result; endif;
  if !data[slot][s].present then return false; endif;
  return data[slot][s].page = p & data[slot][s].fresh;
end;

-- where flash will end up once the back end has finished its work
function outside_holds(p: Page; s: Sector): boolean;
begin
  for i := TRANSIT_DEPTH - 1 to 0 by -1 do
    if i < transit_count then
      if transit[i].page = p & transit[i].mask[s] then
        return transit[i].fresh[s];
      endif;
    endif;
  endfor;
  for i := BACKEND_DEPTH - 1 to 0 by -1 do
    if i < backend_count then
      if backend[i].page = p & backend[i].mask[s] then
        if backend[i].is_entry then
          return slot_holds(backend[i].slot, p, s);
        else
          return backend[i].fresh[s];
        endif;
      endif;
    endif;
  endfor;
  return flash[p][s];
end;

-- the copy that a READ_CHECK of the page points its reader at
function newest_found(p: Page; s: Sector): boolean;
begin
  for w: Way do
    if hits(w, p) then
      if ways[w].valid[s] then
        return slot_holds(ways[w].slot, p, s);
      endif;
      return outside_holds(p, s);
    endif;
  endfor;
  for i := 0 to FLUSH_DEPTH - 1 do
    if queued_entry(i, p) then
      if flush_queue[i].mask[s] then
        return slot_holds(flush_queue[i].slot, p, s);
      endif;
    endif;
  endfor;
  return outside_holds(p, s);
end;

-- a new WRITE response makes every older copy of its sectors stale
procedure supersede(p: Page; m: Mask);
begin
  for s: Sector do
    if m[s] then
      flash[p][s] := false;
      for slot: Slot do
        if data[slot][s].present then
          if data[slot][s].page = p then data[slot][s].fresh := false; endif;
        endif;
      endfor;
      for i := 0 to COPY_DEPTH - 1 do
        if i < copy_count then
          if copies[i].page = p then copies[i].fresh[s] := false; endif;
        endif;
      endfor;
      for i := 0 to TRANSIT_DEPTH - 1 do
        if i < transit_count then
          if transit[i].page = p then transit[i].fresh[s] := false; endif;
        endif;
      endfor;
      for i := 0 to BACKEND_DEPTH - 1 do
        if i < backend_count then
          if !backend[i].is_entry & backend[i].page = p then
            backend[i].fresh[s] := false;
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure start_copy(slot: Slot; p: Page; m: Mask);
begin
  if any(m) then
    assert copy_count < COPY_DEPTH "copy list overflow";
    copies[copy_count].slot := slot;
    copies[copy_count].page := p;
    copies[copy_count].mask := m;
    copies[copy_count].fresh := m;
    copy_count := copy_count + 1;
  endif;
end;


-- Queues

procedure push_entry(p: Page; m: Mask; slot: Slot; hand_over: boolean);
begin
  assert flush_count < FLUSH_DEPTH "flush queue overflow";
  flush_queue[flush_count].page := p;
  flush_queue[flush_count].mask := m;
  flush_queue[flush_count].slot := slot;
  flush_queue[flush_count].hand_over := hand_over;
  flush_count := flush_count + 1;
end;

procedure remove_entry(i: 0 .. FLUSH_DEPTH - 1);
begin
  assert !(i = 0 & offered) "offered entry changed";
  for j := 0 to FLUSH_DEPTH - 2 do
    if j >= i & j + 1 < flush_count then flush_queue[j] := flush_queue[j + 1]; endif;
  endfor;
  flush_count := flush_count - 1;
  undefine flush_queue[flush_count];
end;

-- The data of a free slot is no longer anybody's.
procedure return_to_pool(slot: Slot);
begin
  pool[slot] := true;
  for s: Sector do
    data[slot][s].present := false;
    undefine data[slot][s].page;
    undefine data[slot][s].fresh;
  endfor;
end;

procedure release(slot: Slot);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  release_queue[release_count] := slot;
  release_count := release_count + 1;
end;


-- Freeing a way

procedure free_way(w: Way);
begin
  if any(ways[w].dirty) then
    push_entry(ways[w].page, ways[w].dirty, ways[w].slot, true);
  elsif ways[w].flushed then
    push_entry(ways[w].page, ways[w].dirty, ways[w].slot, true);
  else
    release(ways[w].slot);
  endif;
  clear_mask(ways[w].valid);
  clear_mask(ways[w].dirty);
  undefine ways[w].page;
  undefine ways[w].slot;
  undefine ways[w].flushed;
end;


-- Operations

procedure write_hit(w: Way; m: Mask);
begin
  supersede(ways[w].page, m);
  for s: Sector do
    if m[s] then
      ways[w].valid[s] := true;
      ways[w].dirty[s] := true;
    endif;
  endfor;
  start_copy(ways[w].slot, ways[w].page, m);
end;

-- WRITE miss that takes way w, evicting what it holds
procedure write_into_way(w: Way; p: Page; m: Mask; spare_slot: Slot);
var
  victim: 0 .. FLUSH_DEPTH;
  valid: Mask;
  flushed: boolean;
begin
  if way_valid(w) then free_way(w); endif;
  supersede(p, m);

  victim := FLUSH_DEPTH;
  for i := 0 to FLUSH_DEPTH - 1 do
    if handover_queued(i, p) then victim := i; endif;
  endfor;

  if victim < FLUSH_DEPTH then
    -- RECLAIM
    valid := flush_queue[victim].mask;
    flushed := false;
    for i := 0 to FLUSH_DEPTH - 1 do
      if queued_entry(i, p) then
        if !flush_queue[i].hand_over then
          flushed := true;
          for s: Sector do
            if flush_queue[i].mask[s] then valid[s] := true; endif;
          endfor;
        endif;
      endif;
    endfor;
    ways[w].slot := flush_queue[victim].slot;
    ways[w].dirty := flush_queue[victim].mask;
    ways[w].flushed := flushed;
    ways[w].page := p;
    for s: Sector do
      if m[s] then
        valid[s] := true;
        ways[w].dirty[s] := true;
      endif;
    endfor;
    ways[w].valid := valid;
    remove_entry(victim);
  else
    -- ALLOC
    ways[w].page := p;
    ways[w].valid := m;
    ways[w].dirty := m;
    ways[w].slot := spare_slot;
    ways[w].flushed := false;
    spare[spare_slot] := false;
  endif;

  start_copy(ways[w].slot, p, m);
end;

-- WRITE miss without a way: QUEUED merge or BYPASS
procedure write_without_way(p: Page; m: Mask);
var
  victim: 0 .. FLUSH_DEPTH;
begin
  supersede(p, m);
  victim := FLUSH_DEPTH;
  for i := 0 to FLUSH_DEPTH - 1 do
    if handover_queued(i, p) then victim := i; endif;
  endfor;

  if victim < FLUSH_DEPTH then
    assert !(victim = 0 & offered) "offered entry changed";
    for s: Sector do
      if m[s] then flush_queue[victim].mask[s] := true; endif;
    endfor;
    start_copy(flush_queue[victim].slot, p, m);
  elsif any(m) then
    assert transit_count < TRANSIT_DEPTH "bypass overflow";
    transit[transit_count].page := p;
    transit[transit_count].mask := m;
    transit[transit_count].fresh := m;
    transit_count := transit_count + 1;
  endif;
end;

procedure read_check(p: Page);
begin
  for s: Sector do
    assert newest_found(p, s) "READ_CHECK points at an old copy";
  endfor;
end;

procedure flush_page(p: Page; m: Mask);
var
  pushed: Mask;
begin
  for w: Way do
    if hits(w, p) then
      for s: Sector do
        pushed[s] := m[s] & ways[w].dirty[s];
      endfor;
      if any(pushed) then
        push_entry(p, pushed, ways[w].slot, false);
        for s: Sector do
          if m[s] then ways[w].dirty[s] := false; endif;
        endfor;
        ways[w].flushed := true;
      endif;
    endif;
  endfor;
end;

procedure invalidate(p: Page; m: Mask);
begin
  -- BUSY while an entry of the page is queued
  if page_queued(p) then return; endif;
  for w: Way do
    if hits(w, p) then
      for s: Sector do
        if m[s] & !ways[w].dirty[s] then ways[w].valid[s] := false; endif;
      endfor;
      ways[w].flushed := false;
      if !way_valid(w) then free_way(w); endif;
    endif;
  endfor;
end;

procedure retire_request();
begin
  if inflight_count = 2 then inflight[0] := inflight[1]; endif;
  inflight_count := inflight_count - 1;
  undefine inflight[inflight_count];
end;

function may_issue(p: Page): boolean;
begin
  if inflight_count = REQUESTS_IN_FLIGHT then return false; endif;
  if flush_count + inflight_count >= FLUSH_DEPTH then return false; endif;
  if release_count + inflight_count >= RELEASE_DEPTH then return false; endif;
  -- held behind the offered entry
  if offered then
    if flush_queue[0].page = p then return false; endif;
  endif;
  return true;
end;

procedure issue(port: Port; op: Opcode; p: Page; m: Mask);
begin
  inflight[inflight_count].port := port;
  inflight[inflight_count].op := op;
  inflight[inflight_count].page := p;
  inflight[inflight_count].mask := m;
  undefine inflight[inflight_count].spare;
  inflight_count := inflight_count + 1;
end;


startstate
begin
  for w: Way do
    clear_mask(ways[w].valid);
    clear_mask(ways[w].dirty);
    undefine ways[w].page;
    undefine ways[w].slot;
    undefine ways[w].flushed;
  endfor;
  undefine flush_queue;
  flush_count := 0;
  offered := false;
  undefine release_queue;
  release_count := 0;
  undefine inflight;
  inflight_count := 0;
  for slot: Slot do
    pool[slot] := true;
    spare[slot] := false;
    for s: Sector do
      data[slot][s].present := false;
      undefine data[slot][s].page;
      undefine data[slot][s].fresh;
    endfor;
  endfor;
  undefine copies;
  copy_count := 0;
  undefine transit;
  transit_count := 0;
  undefine backend;
  backend_count := 0;
  for p: Page do
    for s: Sector do flash[p][s] := true; endfor;
  endfor;
end;


-- Command processor

-- The buffer manager holds a slot back while a copy into it is pending.
ruleset slot: Slot do
  rule "take spare"
    pool[slot] & !spare_held() & !(SLOT_LOCK & copy_pending(slot))
  ==>
  begin
    pool[slot] := false;
    spare[slot] := true;
  end;
end;

ruleset p: Page; sector: Sector; width: 0 .. 2 do
  rule "host WRITE"
    spare_held() & !port_busy(Host) & may_issue(p)
    & copy_count < COPY_DEPTH & transit_count < TRANSIT_DEPTH
  ==>
  begin
    issue(Host, Write, p, mask_of(sector, width));
    for slot: Slot do
      if spare[slot] then inflight[inflight_count - 1].spare := slot; endif;
    endfor;
  end;
end;

ruleset p: Page do
  rule "host READ_CHECK"
    !port_busy(Host) & may_issue(p)
  ==>
  var
    m: Mask;
  begin
    clear_mask(m);
    issue(Host, ReadCheck, p, m);
  end;
end;

ruleset i: 0 .. COPY_DEPTH - 1 do
  rule "sector data lands in slot"
    i < copy_count
    & !(exists j: 0 .. COPY_DEPTH - 1 do j < i & copies[j].slot = copies[i].slot end)
  ==>
  var
    slot: Slot;
  begin
    slot := copies[i].slot;
    assert !pool[slot] & !spare[slot] "copy into a slot the page gave up";
    assert !(exists j: 0 .. RELEASE_DEPTH - 1 do
               j < release_count & release_queue[j] = slot end)
      "copy into a released slot";
    for s: Sector do
      if copies[i].mask[s] then
        data[slot][s].present := true;
        data[slot][s].page := copies[i].page;
        data[slot][s].fresh := copies[i].fresh[s];
      endif;
    endfor;
    for j := 0 to COPY_DEPTH - 1 do
      if j >= i & j + 1 < copy_count then copies[j] := copies[j + 1]; endif;
    endfor;
    copy_count := copy_count - 1;
    undefine copies[copy_count];
  end;
end;

rule "bypass data reaches back end"
  transit_count > 0 & backend_count < BACKEND_DEPTH
==>
begin
  backend[backend_count].is_entry := false;
  backend[backend_count].page := transit[0].page;
  backend[backend_count].mask := transit[0].mask;
  backend[backend_count].fresh := transit[0].fresh;
  undefine backend[backend_count].slot;
  undefine backend[backend_count].hand_over;
  backend_count := backend_count + 1;
  for j := 0 to TRANSIT_DEPTH - 1 do
    if j + 1 < transit_count then transit[j] := transit[j + 1]; endif;
  endfor;
  transit_count := transit_count - 1;
  undefine transit[transit_count];
end;


-- Back end requests

ruleset p: Page; sector: Sector; width: 0 .. 2 do
  rule "back end FLUSH"
    !port_busy(BackEnd) & may_issue(p) & width > 0
  ==>
  begin
    issue(BackEnd, Flush, p, mask_of(sector, width));
  end;

  -- The back end says it is done with the slot only after reading every
  -- FLUSH entry of the page that it has taken.
  rule "back end INVALIDATE"
    !port_busy(BackEnd) & may_issue(p) & !unread_flush_entry(p)
  ==>
  begin
    issue(BackEnd, Invalidate, p, mask_of(sector, width));
  end;
end;

ruleset p: Page do
  rule "back end READ_CHECK"
    !port_busy(BackEnd) & may_issue(p)
  ==>
  var
    m: Mask;
  begin
    clear_mask(m);
    issue(BackEnd, ReadCheck, p, m);
  end;
end;


-- Bank, one request at a time in issue order

ruleset w: Way do
  rule "WRITE hit"
    inflight_count > 0 & inflight[0].op = Write & hits(w, inflight[0].page)
  ==>
  begin
    write_hit(w, inflight[0].mask);
    retire_request();
  end;

  -- any way may be the victim, which covers every outcome of the
  -- replacement, handoff, hot set and quota rules
  rule "WRITE miss takes way"
    inflight_count > 0 & inflight[0].op = Write & !page_hits(inflight[0].page)
    & !(EMPTY_WRITE_TAKES_NO_WAY & !any(inflight[0].mask))
  ==>
  begin
    write_into_way(w, inflight[0].page, inflight[0].mask, inflight[0].spare);
    retire_request();
  end;
end;

rule "WRITE miss without way"
  inflight_count > 0 & inflight[0].op = Write & !page_hits(inflight[0].page)
==>
begin
  write_without_way(inflight[0].page, inflight[0].mask);
  retire_request();
end;

rule "apply READ_CHECK, FLUSH or INVALIDATE"
  inflight_count > 0 & inflight[0].op != Write
==>
begin
  switch inflight[0].op
    case ReadCheck: read_check(inflight[0].page);
    case Flush: flush_page(inflight[0].page, inflight[0].mask);
    case Invalidate: invalidate(inflight[0].page, inflight[0].mask);
  endswitch;
  retire_request();
end;


-- Flush port

-- Entries of a page with a request in flight stay queued. This stands for
-- both the pins and the 4-cycle minimum age.
rule "offer flush entry"
  flush_count > 0 & !offered & !page_inflight(flush_queue[0].page)
==>
begin
  offered := true;
end;

rule "back end takes entry"
  offered & backend_count < BACKEND_DEPTH
==>
begin
  backend[backend_count].is_entry := true;
  backend[backend_count].page := flush_queue[0].page;
  backend[backend_count].mask := flush_queue[0].mask;
  backend[backend_count].slot := flush_queue[0].slot;
  backend[backend_count].hand_over := flush_queue[0].hand_over;
  undefine backend[backend_count].fresh;
  backend_count := backend_count + 1;
  offered := false;
  remove_entry(0);
end;

rule "back end programs"
  backend_count > 0
  & !(SLOT_LOCK & backend[0].is_entry & copy_pending(backend[0].slot))
==>
var
  p: Page;
  programmed: boolean;
begin
  p := backend[0].page;
  for s: Sector do
    if backend[0].mask[s] then
      if backend[0].is_entry then
        assert data[backend[0].slot][s].present "back end reads an empty slot";
        assert data[backend[0].slot][s].page = p "back end reads another page";
        programmed := data[backend[0].slot][s].fresh;
      else
        programmed := backend[0].fresh[s];
      endif;
      assert !(flash[p][s] & !programmed) "flash programmed out of order";
      flash[p][s] := programmed;
    endif;
  endfor;
  if backend[0].is_entry & backend[0].hand_over then
    return_to_pool(backend[0].slot);
  endif;
  for j := 0 to BACKEND_DEPTH - 1 do
    if j + 1 < backend_count then backend[j] := backend[j + 1]; endif;
  endfor;
  backend_count := backend_count - 1;
  undefine backend[backend_count];
end;


-- Release port

rule "buffer manager takes released slot"
  release_count > 0
==>
begin
  return_to_pool(release_queue[0]);
  for j := 0 to RELEASE_DEPTH - 1 do
    if j + 1 < release_count then release_queue[j] := release_queue[j + 1]; endif;
  endfor;
  release_count := release_count - 1;
  undefine release_queue[release_count];
end;


-- Ownership

function owners(slot: Slot): 0 .. 12;
var
  n: 0 .. 12;
begin
  n := 0;
  if pool[slot] then n := n + 1; endif;
  if spare[slot] then n := n + 1; endif;
  for w: Way do
    if way_valid(w) then
      if ways[w].slot = slot then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to FLUSH_DEPTH - 1 do
    if i < flush_count then
      if flush_queue[i].hand_over & flush_queue[i].slot = slot then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to BACKEND_DEPTH - 1 do
    if i < backend_count then
      if backend[i].is_entry & backend[i].hand_over & backend[i].slot = slot then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to RELEASE_DEPTH - 1 do
    if i < release_count then
      if release_queue[i] = slot then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function page_owns_slot(p: Page; slot: Slot): boolean;
begin
  for w: Way do
    if hits(w, p) then
      if ways[w].slot = slot then return true; endif;
    endif;
  endfor;
  for i := 0 to FLUSH_DEPTH - 1 do
    if handover_queued(i, p) then
      if flush_queue[i].slot = slot then return true; endif;
    endif;
  endfor;
  for i := 0 to BACKEND_DEPTH - 1 do
    if i < backend_count then
      if backend[i].is_entry & backend[i].hand_over & backend[i].page = p
         & backend[i].slot = slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

invariant "every slot has exactly one owner"
  forall slot: Slot do owners(slot) = 1 end;

invariant "a FLUSH entry's slot stays with its page"
  (forall i: 0 .. FLUSH_DEPTH - 1 do
     i < flush_count ->
       (flush_queue[i].hand_over | page_owns_slot(flush_queue[i].page, flush_queue[i].slot))
   end)
  & (forall i: 0 .. BACKEND_DEPTH - 1 do
       (i < backend_count & backend[i].is_entry) ->
         (backend[i].hand_over | page_owns_slot(backend[i].page, backend[i].slot))
     end);


-- Data and order

invariant "one copy of a page in the block"
  forall p: Page do
    forall i: 0 .. FLUSH_DEPTH - 1 do
      handover_queued(i, p) ->
        (!page_hits(p)
         & forall j: 0 .. FLUSH_DEPTH - 1 do (j != i & handover_queued(j, p)) -> false end)
    end
  end;

invariant "queued entries of a page name one slot"
  forall p: Page do
    forall i: 0 .. FLUSH_DEPTH - 1 do
      queued_entry(i, p) ->
        ((forall j: 0 .. FLUSH_DEPTH - 1 do
            queued_entry(j, p) -> flush_queue[j].slot = flush_queue[i].slot end)
         & (forall w: Way do hits(w, p) -> ways[w].slot = flush_queue[i].slot end))
    end
  end;

invariant "a lookup finds the newest copy of every sector"
  forall p: Page do forall s: Sector do newest_found(p, s) end end;

function drained(): boolean;
begin
  return inflight_count = 0 & flush_count = 0 & release_count = 0
         & backend_count = 0 & copy_count = 0 & transit_count = 0
         & forall w: Way do !any(ways[w].dirty) end;
end;

invariant "flash holds the newest data once drained"
  drained() -> forall p: Page do forall s: Sector do flash[p][s] end end;


-- Progress

liveness "the block can always drain"
  drained();
