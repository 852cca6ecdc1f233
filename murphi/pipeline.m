-- Roseburg-SWC cycle-level model of one bank pipeline and its flush-queue view

const
  BUFFER_DEPTH: 2;
  QUEUE_DEPTH: 3;
  RECORD_DEPTH: 3;
  MIN_AGE: 4;

  -- A pin lasts from issue to return, three cycles. Once the head entry is
  -- ready no request of its page issues, so it waits no longer than that.
  PIN_CYCLES: 3;

  -- Rule switches. Each one set to false drops a rule that the model
  -- needs, and the model then stops on a counterexample.
  WRITEBACK_KEEPS_FORWARDED: true;
  PINS: true;
  READY_HEAD_HOLDS: true;

type
  -- page p lives in set p, so two pages are also two sets
  Page: 0 .. 1;
  Cell: 0 .. QUEUE_DEPTH - 1;
  Age: 0 .. MIN_AGE;
  Change: enum { None, Push, Cancel, Merge };

  View: array [Cell] of record
    holds: boolean;
    generation: 0 .. 1;
  end;

  Stage: record
    valid: boolean;
    page: Page;
    forward: boolean;
    read_fresh: boolean;
    view: View;
    pins: array [Cell] of boolean;
  end;

  Image: record
    valid: boolean;
    set: Page;
    fresh: boolean;
  end;

  QueueChange: record
    change: Change;
    cell: Cell;
    page: Page;
    generation: 0 .. 1;
  end;

  QueueEntry: record
    used: boolean;
    page: Page;
    generation: 0 .. 1;
    age: Age;
    rank: Cell;
    waited: 0 .. PIN_CYCLES;
  end;

var
  entry_stage: Stage;
  lookup_stage: Stage;
  lookup_register: Image;
  buffer: array [0 .. BUFFER_DEPTH - 1] of Image;
  sram_fresh: array [Page] of boolean;

  returning: QueueChange;
  returning_pins: array [Cell] of boolean;
  history: array [0 .. RECORD_DEPTH - 2] of QueueChange;

  queue: array [Cell] of QueueEntry;
  offered: boolean;


-- Queue functions

function queue_count(): 0 .. QUEUE_DEPTH;
var
  n: 0 .. QUEUE_DEPTH;
begin
  n := 0;
  for c: Cell do if queue[c].used then n := n + 1; endif; endfor;
  return n;
end;

function head(): Cell;
begin
  for c: Cell do
    if queue[c].used then
      if queue[c].rank = 0 then return c; endif;
    endif;
  endfor;
  error "empty queue has no head";
end;

function pinned(c: Cell): boolean;
begin
  if !PINS then return false; endif;
  return (entry_stage.valid & entry_stage.pins[c])
       | (lookup_stage.valid & lookup_stage.pins[c])
       | returning_pins[c];
end;

-- head entry old enough and port free
function head_ready(): boolean;
begin
  if offered | queue_count() = 0 then return false; endif;
  return queue[head()].age >= MIN_AGE - 1;
end;

-- the head entry moves to the port at the coming edge
function moving(): boolean;
begin
  return head_ready() & !pinned(head());
end;

procedure remove_cell(c: Cell);
begin
  for d: Cell do
    if queue[d].used & d != c then
      if queue[d].rank > queue[c].rank then queue[d].rank := queue[d].rank - 1; endif;
    endif;
  endfor;
  queue[c].used := false;
  undefine queue[c].page;
  undefine queue[c].generation;
  undefine queue[c].age;
  undefine queue[c].rank;
  undefine queue[c].waited;
end;

procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.page;
  undefine stage.forward;
  undefine stage.read_fresh;
  undefine stage.view;
  undefine stage.pins;
end;

procedure clear_record(var item: QueueChange);
begin
  item.change := None;
  undefine item.cell;
  undefine item.page;
  undefine item.generation;
end;


-- the queue once the change in the return register has reached it
function holds_after_return(c: Cell; page: Page): boolean;
begin
  if returning.change != None then
    if returning.cell = c then
      return returning.change != Cancel & returning.page = page;
    endif;
  endif;
  if !queue[c].used then return false; endif;
  return queue[c].page = page;
end;


-- Image functions

function buffered(set: Page): boolean;
begin
  return exists i: 0 .. BUFFER_DEPTH - 1 do buffer[i].valid & buffer[i].set = set end;
end;

function in_flight(set: Page): boolean;
begin
  return (lookup_stage.valid & lookup_stage.page = set)
       | (lookup_register.valid & lookup_register.set = set)
       | buffered(set);
end;

-- sets that will need a buffer entry, counting the new request's
function sets_in_use(page: Page): 0 .. 2;
var
  n: 0 .. 2;
begin
  n := 0;
  for set: Page do
    if in_flight(set) | (entry_stage.valid & entry_stage.page = set) | set = page then
      n := n + 1;
    endif;
  endfor;
  return n;
end;


-- The queue as the lookup must see it, from the issue-time view and the
-- record of the last three lookups. The newest of them is still in the
-- return register and reaches view and queue alike, so only the older
-- ones are compared here.
function view_matches(stage: Stage): boolean;
var
  view: View;
begin
  view := stage.view;
  for k := RECORD_DEPTH - 2 to 0 by -1 do
    if history[k].change != None then
      if history[k].page = stage.page then
        switch history[k].change
          case Push, Merge:
            view[history[k].cell].holds := true;
            view[history[k].cell].generation := history[k].generation;
          case Cancel:
            view[history[k].cell].holds := false;
        endswitch;
      endif;
    endif;
  endfor;
  for c: Cell do
    if view[c].holds then
      if !queue[c].used then return false; endif;
      if queue[c].page != stage.page then return false; endif;
      if queue[c].generation != view[c].generation then return false; endif;
    elsif queue[c].used then
      if queue[c].page = stage.page then return false; endif;
    endif;
  endfor;
  return true;
end;


startstate
begin
  clear_stage(entry_stage);
  clear_stage(lookup_stage);
  lookup_register.valid := false;
  undefine lookup_register.set;
  undefine lookup_register.fresh;
  for i := 0 to BUFFER_DEPTH - 1 do
    buffer[i].valid := false;
    undefine buffer[i].set;
    undefine buffer[i].fresh;
  endfor;
  for set: Page do sram_fresh[set] := true; endfor;
  clear_record(returning);
  for c: Cell do returning_pins[c] := false; endfor;
  for k := 0 to RECORD_DEPTH - 2 do clear_record(history[k]); endfor;
  for c: Cell do
    queue[c].used := false;
    undefine queue[c].page;
    undefine queue[c].generation;
    undefine queue[c].age;
    undefine queue[c].rank;
    undefine queue[c].waited;
  endfor;
  offered := false;
end;


-- One clock edge. The parameters are what the outside chooses this cycle:
-- a request to issue (page, or 2 for none), the lookup's queue change and
-- its cell, and flush_ready.
ruleset issue_page: 0 .. 2; change: Change; target: Cell; push_page: Page; ready: boolean do
  rule "clock"
    -- the change must be one the lookup can make
    (change = None -> (target = 0 & push_page = 0))
    & (change != None -> lookup_stage.valid)
    & (change = Push -> (!queue[target].used
                         & !(returning.change = Push & returning.cell = target)))
    & (change != Push -> push_page = 0)
    & ((change = Cancel | change = Merge) ->
         (lookup_stage.valid & holds_after_return(target, lookup_stage.page)))
    & (!offered -> !ready)
  ==>
  var
    next_entry: Stage;
    next_lookup: Stage;
    next_register: Image;
    next_buffer: array [0 .. BUFFER_DEPTH - 1] of Image;
    next_sram: array [Page] of boolean;
    image_fresh: boolean;
    found: boolean;
    port_busy: boolean;
    oldest: 0 .. BUFFER_DEPTH;
    free: 0 .. BUFFER_DEPTH;
    held: boolean;
    issued: boolean;
    c: Cell;
    new_record: QueueChange;
  begin
    next_buffer := buffer;
    next_sram := sram_fresh;
    next_register := lookup_register;
    clear_stage(next_entry);
    clear_stage(next_lookup);
    clear_record(new_record);

    -- lookup
    if lookup_stage.valid then
      if lookup_stage.forward then
        found := false;
        if lookup_register.valid then
          if lookup_register.set = lookup_stage.page then
            found := true;
            image_fresh := lookup_register.fresh;
          endif;
        endif;
        if !found then
          for i := 0 to BUFFER_DEPTH - 1 do
            if buffer[i].valid then
              if buffer[i].set = lookup_stage.page then
                found := true;
                image_fresh := buffer[i].fresh;
              endif;
            endif;
          endfor;
        endif;
        assert found "forwarded image is gone";
      else
        image_fresh := lookup_stage.read_fresh;
      endif;
      assert image_fresh "lookup used an old image of its set";
      assert view_matches(lookup_stage) "queue view differs from the queue";

      -- the new image supersedes every stored one of the set
      for i := 0 to BUFFER_DEPTH - 1 do
        if next_buffer[i].valid then
          if next_buffer[i].set = lookup_stage.page then next_buffer[i].fresh := false; endif;
        endif;
      endfor;
      next_sram[lookup_stage.page] := false;

      if change != None then
        new_record.change := change;
        new_record.cell := target;
        if change = Push then
          new_record.page := push_page;
          new_record.generation := 0;
        else
          new_record.page := lookup_stage.page;
          if change = Merge then
            if returning.change != None & returning.cell = target then
              new_record.generation := 1 - returning.generation;
            else
              new_record.generation := 1 - queue[target].generation;
            endif;
          endif;
        endif;
      endif;
    endif;

    -- lookup register moves into the write-back buffer, coalesced by set
    if lookup_register.valid then
      found := false;
      free := BUFFER_DEPTH;
      for i := 0 to BUFFER_DEPTH - 1 do
        if next_buffer[i].valid then
          if next_buffer[i].set = lookup_register.set then
            found := true;
            next_buffer[i].fresh := lookup_register.fresh
                                    & !(lookup_stage.valid & lookup_stage.page = lookup_register.set);
          endif;
        elsif free = BUFFER_DEPTH then
          free := i;
        endif;
      endfor;
      if !found then
        assert free < BUFFER_DEPTH "write-back buffer overflow";
        next_buffer[free].valid := true;
        next_buffer[free].set := lookup_register.set;
        next_buffer[free].fresh := lookup_register.fresh
                                   & !(lookup_stage.valid & lookup_stage.page = lookup_register.set);
      endif;
    endif;
    if lookup_stage.valid then
      next_register.valid := true;
      next_register.set := lookup_stage.page;
      next_register.fresh := true;
    else
      next_register.valid := false;
      undefine next_register.set;
      undefine next_register.fresh;
    endif;

    -- bank entry: SRAM read for a new set, else forward and write back
    port_busy := false;
    if entry_stage.valid then
      next_lookup := entry_stage;
      if in_flight(entry_stage.page) then
        next_lookup.forward := true;
        undefine next_lookup.read_fresh;
      else
        next_lookup.forward := false;
        next_lookup.read_fresh := sram_fresh[entry_stage.page];
        port_busy := true;
      endif;
    endif;
    if !port_busy then
      -- The buffer is kept in arrival order, so entry 0 is the oldest.
      -- An image that the request at bank entry forwards stays buffered.
      oldest := BUFFER_DEPTH;
      for i := BUFFER_DEPTH - 1 to 0 by -1 do
        if buffer[i].valid then
          if !(WRITEBACK_KEEPS_FORWARDED & entry_stage.valid & entry_stage.page = buffer[i].set) then
            oldest := i;
          endif;
        endif;
      endfor;
      if oldest < BUFFER_DEPTH then
        next_sram[buffer[oldest].set] := next_buffer[oldest].fresh;
        next_buffer[oldest].valid := false;
        undefine next_buffer[oldest].set;
        undefine next_buffer[oldest].fresh;
      endif;
    endif;
    -- keep arrival order
    if !next_buffer[0].valid & next_buffer[1].valid then
      next_buffer[0] := next_buffer[1];
      next_buffer[1].valid := false;
      undefine next_buffer[1].set;
      undefine next_buffer[1].fresh;
    endif;

    -- issue
    -- A request is held behind the offered entry and behind a ready head,
    -- pinned or not. Its pin would otherwise renew the head's, and requests of
    -- the page could keep the head from the port for ever.
    issued := false;
    if issue_page < 2 then
      held := false;
      if queue_count() > 0 then
        c := head();
        if queue[c].page = issue_page
           & (offered | (READY_HEAD_HOLDS ? head_ready() : moving())) then
          held := true;
        endif;
      endif;
      if sets_in_use(issue_page) > BUFFER_DEPTH + 1 then held := true; endif;
      if queue_count() + (entry_stage.valid ? 1 : 0) + (lookup_stage.valid ? 1 : 0)
         + (returning.change = Push ? 1 : 0) >= QUEUE_DEPTH then
        held := true;
      endif;
      if !held then
        issued := true;
        next_entry.valid := true;
        next_entry.page := issue_page;
        undefine next_entry.forward;
        undefine next_entry.read_fresh;
        for d: Cell do
          next_entry.pins[d] := queue[d].used & queue[d].page = issue_page;
          next_entry.view[d].holds := next_entry.pins[d];
          if next_entry.pins[d] then
            next_entry.view[d].generation := queue[d].generation;
          else
            undefine next_entry.view[d].generation;
          endif;
        endfor;
      endif;
    endif;

    -- ready head kept off a free port
    if head_ready() & !moving() then
      c := head();
      assert queue[c].waited < PIN_CYCLES "ready head kept from the port";
      queue[c].waited := queue[c].waited + 1;
    endif;

    -- flush port and queue ages
    if moving() then offered := true; endif;
    if ready then
      c := head();
      remove_cell(c);
      offered := false;
    endif;
    for d: Cell do
      if queue[d].used then
        if queue[d].age < MIN_AGE then queue[d].age := queue[d].age + 1; endif;
      endif;
    endfor;

    -- return: the previous lookup's change reaches the queue
    switch returning.change
      case Push:
        assert !queue[returning.cell].used "push into a used cell";
        queue[returning.cell].rank := queue_count();
        queue[returning.cell].used := true;
        queue[returning.cell].page := returning.page;
        queue[returning.cell].generation := returning.generation;
        queue[returning.cell].age := 0;
        queue[returning.cell].waited := 0;
      case Cancel:
        assert queue[returning.cell].used "cancel of an entry that left";
        assert !(offered & queue[returning.cell].rank = 0) "offered entry cancelled";
        remove_cell(returning.cell);
      case Merge:
        assert queue[returning.cell].used "merge into an entry that left";
        assert !(offered & queue[returning.cell].rank = 0) "offered entry changed";
        queue[returning.cell].generation := returning.generation;
    endswitch;

    for k := RECORD_DEPTH - 2 to 1 by -1 do history[k] := history[k - 1]; endfor;
    history[0] := returning;
    returning := new_record;
    for d: Cell do
      returning_pins[d] := lookup_stage.valid & lookup_stage.pins[d];
    endfor;

    entry_stage := next_entry;
    lookup_stage := next_lookup;
    lookup_register := next_register;
    buffer := next_buffer;
    sram_fresh := next_sram;
  end;
end;

-- newest image kept somewhere
invariant "the newest image of every set is stored"
  forall set: Page do
    sram_fresh[set]
    | (lookup_register.valid & lookup_register.set = set & lookup_register.fresh)
    | (exists i: 0 .. BUFFER_DEPTH - 1 do
         buffer[i].valid & buffer[i].set = set & buffer[i].fresh end)
    | (lookup_stage.valid & lookup_stage.page = set)
  end;
