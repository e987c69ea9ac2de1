-- ============================================================================
-- issue_pipeline.m
-- Issue and retry pipeline of one channel, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  THREADS     : 2;
  ADDRESSES   : 2;
  RETRY_LIMIT : 1;
  BUDGET      : 2;      -- bursts each thread issues
  TAGS        : 4;
  CALENDAR    : 7;      -- slots booked ahead, index 0 leaves this cycle
  DATA_OFFSET : 2;      -- write data slot after its command (K, scaled)
  LOOP        : 3;      -- cycles from a slot leaving to its result at the decision
  STAMPS      : 8;      -- slot counter modulus for group spacing
  MAX_ERRORS  : 2;

-- ----------------------------------------------------------------------------
-- Rule set under check
-- ----------------------------------------------------------------------------
  WRITE_REPLAYS_YOUNGER : true;
  HOLD_DURING_REPLAY    : true;
  HOLD_UNTIL_SLOT_PASSED: true;
  HOLD_WRITE_AFTER_READ : true;
  FAILURE_BYPASS        : true;
  SPACING_AS_LAST_PLAYED: true;
  ALLOW_READS           : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  thread_t     : scalarset(THREADS);
  address_t    : scalarset(ADDRESSES);
  tag_t        : scalarset(TAGS);
  op_t         : enum { RD, WR };
  value_t      : enum { V0, V1, VBAD };
  state_t      : enum { FREE, ISSUED, QUEUED };
  fault_t      : enum { CLEAN, PAYLOAD, HEADER };
  slot_kind_t  : enum { OPEN, COMMAND, DATA };
  budget_t     : 0..BUDGET;
  retry_t      : 0..RETRY_LIMIT;
  attempt_t    : 0..MAX_ERRORS;
  position_t   : 0..TAGS-1;
  order_size_t : 0..TAGS;
  slot_t       : 0..CALENDAR-1;
  stage_t      : 0..LOOP-1;
  stamp_t      : 0..STAMPS-1;
  pending_t    : 0..CALENDAR+LOOP;

  request_t : record
    valid   : boolean;
    op      : op_t;
    address : address_t;
  end;

  entry_t : record
    state   : state_t;
    op      : op_t;
    address : address_t;
    value   : value_t;
    retries : retry_t;
    pending : pending_t;
    stamp   : stamp_t;      -- slot of the last issue
    tainted : boolean;
    attempt : attempt_t;
  end;

  slot_entry_t : record
    kind    : slot_kind_t;
    tag     : tag_t;
    attempt : attempt_t;
  end;

  return_t : record
    valid     : boolean;
    tag       : tag_t;
    op        : op_t;
    value     : value_t;
    header_ok : boolean;
    edc_ok    : boolean;
    attempt   : attempt_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  request     : array [thread_t] of request_t;
  budget      : array [thread_t] of budget_t;

  entry       : array [tag_t] of entry_t;
  order       : array [position_t] of tag_t;
  order_count : order_size_t;
  calendar    : array [slot_t] of slot_entry_t;
  loop_line   : array [stage_t] of return_t;
  now         : stamp_t;
  errors      : 0..MAX_ERRORS;

  device      : array [address_t] of value_t;
  logical     : array [address_t] of value_t;
  poisoned    : array [address_t] of boolean;

-- ----------------------------------------------------------------------------
-- Table queries
-- ----------------------------------------------------------------------------
function position_of(g : tag_t) : position_t;
begin
  for p : position_t do
    if p < order_count then
      if order[p] = g then
        return p;
      end;
    end;
  end;
  error "tag not in the logical order";
end;

function younger_write(g : tag_t) : boolean;
var
  first : position_t;
begin
  first := position_of(g);
  for p : position_t do
    if p > first & p < order_count then
      if entry[order[p]].op = WR & entry[order[p]].address = entry[g].address then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A replay command still booked ahead of the window
function replay_booked(a : address_t) : boolean;
begin
  for s : slot_t do
    if calendar[s].kind = COMMAND then
      if entry[calendar[s].tag].address = a & entry[calendar[s].tag].attempt > 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function held(o : op_t; a : address_t) : boolean;
begin
  if HOLD_DURING_REPLAY & HOLD_UNTIL_SLOT_PASSED & replay_booked(a) then
    return true;
  end;
  for p : position_t do
    if p < order_count then
      if entry[order[p]].address = a then
        if HOLD_DURING_REPLAY & entry[order[p]].state = QUEUED then
          return true;
        end;
        if HOLD_WRITE_AFTER_READ & o = WR & entry[order[p]].op = RD then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function slots_on_link(g : tag_t) : pending_t;
var
  copies : pending_t;
begin
  copies := 0;
  for s : slot_t do
    if calendar[s].kind = COMMAND then
      if calendar[s].tag = g then
        copies := copies + 1;
      end;
    end;
  end;
  for i : stage_t do
    if loop_line[i].valid then
      if loop_line[i].tag = g then
        copies := copies + 1;
      end;
    end;
  end;
  return copies;
end;

function toggle(v : value_t) : value_t;
begin
  if v = V0 then
    return V1;
  end;
  return V0;
end;

function distance(later : stamp_t; earlier : stamp_t) : stamp_t;
begin
  return (later + STAMPS - earlier) % STAMPS;
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------
procedure book(s : slot_t; g : tag_t);
begin
  if calendar[s].kind != OPEN then
    error "slot booked twice";
  end;
  calendar[s].kind    := COMMAND;
  calendar[s].tag     := g;
  calendar[s].attempt := entry[g].attempt;
  if SPACING_AS_LAST_PLAYED | entry[g].attempt = 0 then
    entry[g].stamp := (now + s) % STAMPS;
  end;
  entry[g].pending    := entry[g].pending + 1;
  if entry[g].op = WR then
    if calendar[s + DATA_OFFSET].kind != OPEN then
      error "write data slot booked twice";
    end;
    calendar[s + DATA_OFFSET].kind := DATA;
  end;
end;

procedure remove(g : tag_t);
var
  from : position_t;
begin
  from := position_of(g);
  for p : position_t do
    if p >= from & p + 1 < order_count then
      order[p] := order[p + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
  undefine entry[g];
  entry[g].state := FREE;
end;

procedure taint_after(g : tag_t);
var
  first   : position_t;
  blocked : boolean;
begin
  first   := position_of(g);
  blocked := false;
  for p : position_t do
    if p > first & p < order_count & !blocked then
      if entry[order[p]].address = entry[g].address then
        if entry[order[p]].op = WR then
          blocked := true;
        else
          entry[order[p]].tainted := true;
        end;
      end;
    end;
  end;
  if !blocked then
    poisoned[entry[g].address] := true;
  end;
end;

procedure queue_group(g : tag_t);
var
  found : boolean;
  h     : tag_t;
begin
  found := false;
  for p : position_t do
    if p < order_count then
      h := order[p];
      if h = g then
        found := true;
        entry[h].state := QUEUED;
      elsif found & WRITE_REPLAYS_YOUNGER & entry[h].address = entry[g].address
            & entry[h].state = ISSUED then
        entry[h].state := QUEUED;
      end;
    end;
  end;
end;

-- Result of a kept attempt
procedure settle(g : tag_t; pass : boolean);
begin
  if pass then
    remove(g);
    return;
  end;

  if entry[g].op = WR then
    if entry[g].retries < RETRY_LIMIT then
      entry[g].retries := entry[g].retries + 1;
      queue_group(g);
      cover exists i : tag_t do i != g & entry[i].state = QUEUED
                                & entry[i].address = entry[g].address end
        "write replays with a younger burst";
    else
      cover true "write fails at the limit";
      taint_after(g);
      remove(g);
    end;
    return;
  end;

  if younger_write(g) then
    error "failing read logged without a retry";
  end;
  if entry[g].retries < RETRY_LIMIT then
    cover true "read replays alone";
    entry[g].retries := entry[g].retries + 1;
    entry[g].state := QUEUED;
  else
    cover true "read fails at the limit";
    remove(g);
  end;
end;

-- A group keeps the spacing its members had when last played. The lead's
-- stamp is taken before booking moves it.
function group_fits(a : address_t; base : slot_t) : boolean;
var
  lead   : stamp_t;
  s      : 0..CALENDAR+STAMPS;
  seen   : boolean;
begin
  seen := false;
  for p : position_t do
    if p < order_count then
      if entry[order[p]].address = a & entry[order[p]].state = QUEUED then
        if !seen then
          lead := entry[order[p]].stamp;
          seen := true;
        end;
        s := base + distance(entry[order[p]].stamp, lead);
        if s >= CALENDAR then
          return false;
        end;
        if calendar[s].kind != OPEN then
          return false;
        end;
        if entry[order[p]].op = WR then
          if s + DATA_OFFSET >= CALENDAR then
            return false;
          end;
          if calendar[s + DATA_OFFSET].kind != OPEN then
            return false;
          end;
        end;
      end;
    end;
  end;
  return seen;
end;

procedure book_group(a : address_t; base : slot_t);
var
  lead : stamp_t;
  seen : boolean;
  g    : tag_t;
begin
  seen := false;
  for p : position_t do
    if p < order_count then
      g := order[p];
      if entry[g].address = a & entry[g].state = QUEUED then
        if !seen then
          lead := entry[g].stamp;
          seen := true;
        end;
        entry[g].state   := ISSUED;
        entry[g].attempt := entry[g].attempt + 1;
        book(base + distance(entry[g].stamp, lead), g);
      end;
    end;
  end;
end;

function group_waiting() : boolean;
begin
  return exists g : tag_t do entry[g].state = QUEUED end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "idle"
begin
  for t : thread_t do
    undefine request[t];
    request[t].valid := false;
    budget[t] := BUDGET;
  end;
  for g : tag_t do
    undefine entry[g];
    entry[g].state := FREE;
  end;
  undefine order;
  order_count := 0;
  for s : slot_t do
    undefine calendar[s];
    calendar[s].kind := OPEN;
  end;
  for i : stage_t do
    undefine loop_line[i];
    loop_line[i].valid := false;
  end;
  now    := 0;
  errors := 0;
  for a : address_t do
    device[a]   := V0;
    logical[a]  := V0;
    poisoned[a] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Threads
-- ----------------------------------------------------------------------------
ruleset t : thread_t; o : op_t; a : address_t do
  rule "thread requests"
    !request[t].valid & budget[t] > 0 & (o = WR | ALLOW_READS)
  ==>
  begin
    request[t].valid   := true;
    request[t].op      := o;
    request[t].address := a;
    budget[t]          := budget[t] - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- One engine cycle, one slot
-- ----------------------------------------------------------------------------
-- Every decision below reads the registered state of the cycle start, as the
-- RTL does. Updates are collected and applied at the end.
ruleset t : thread_t; f : fault_t do
  rule "clock"
    f = CLEAN | errors < MAX_ERRORS
  ==>
  var
    result      : return_t;
    failing     : boolean;
    fail_addr   : address_t;
    kept        : boolean;
    pass        : boolean;
    g           : tag_t;
    booked      : boolean;
    leaving     : slot_entry_t;
    sent        : return_t;
    accept      : boolean;
    a           : address_t;
    o           : op_t;
  begin
    -- decisions on the registered state
    result  := loop_line[LOOP - 1];
    leaving := calendar[0];
    failing := false;
    kept    := false;
    if result.valid then
      g := result.tag;
      kept := entry[g].pending = 1 & entry[g].state = ISSUED;
      if kept then
        if result.attempt != entry[g].attempt then
          error "result taken from a superseded attempt";
        end;
        if entry[g].op = RD & !entry[g].tainted & result.value != entry[g].value then
          error "read compared against data the logical order does not place there";
        end;
        pass := result.header_ok & result.edc_ok
                & (entry[g].op = WR | result.value = entry[g].value);
        if !pass then
          failing   := true;
          fail_addr := entry[g].address;
        end;
      end;
    end;

    booked := false;
    for b : slot_t do
      if !booked & b > 0 & group_waiting() then
        for x : address_t do
          if !booked & group_fits(x, b) then
            book_group(x, b);
            booked := true;
          end;
        end;
      end;
    end;

    cover group_waiting() & !booked "replay group waits for room";

    accept := false;
    if !booked & !group_waiting() & request[t].valid then
      a := request[t].address;
      o := request[t].op;
      accept := !held(o, a) & calendar[1].kind = OPEN
                & (o = RD | calendar[1 + DATA_OFFSET].kind = OPEN)
                & order_count < TAGS
                & !(FAILURE_BYPASS & failing & fail_addr = a);
      cover !held(o, a) & calendar[1].kind != OPEN "new burst finds its slot booked";
      cover replay_booked(a) "new burst held until the group's last slot passes";
      cover failing & fail_addr = a & !held(o, a) "new burst held by the failure bypass";
    end;

    -- result updates
    if result.valid then
      entry[result.tag].pending := entry[result.tag].pending - 1;
      if kept then
        cover entry[result.tag].retries > 0 & pass "pass on a retry";
        settle(result.tag, pass);
      else
        cover true "superseded attempt discarded";
      end;
    end;

    -- new burst into the slot entering the window
    if accept then
      for h : tag_t do
        if accept & entry[h].state = FREE then
          entry[h].state   := ISSUED;
          entry[h].op      := o;
          entry[h].address := a;
          entry[h].retries := 0;
          entry[h].pending := 0;
          entry[h].attempt := 0;
          entry[h].tainted := false;
          if o = WR then
            logical[a]     := toggle(logical[a]);
            poisoned[a]    := false;
            entry[h].value := logical[a];
          else
            entry[h].value   := logical[a];
            entry[h].tainted := poisoned[a];
          end;
          order[order_count] := h;
          order_count := order_count + 1;
          book(1, h);
          accept := false;
        end;
      end;
      undefine request[t];
      request[t].valid := false;
    end;

    -- slot leaves, device plays it
    undefine sent;
    sent.valid := false;
    if leaving.kind = COMMAND then
      g := leaving.tag;
      sent.valid     := true;
      sent.tag       := g;
      sent.op        := entry[g].op;
      sent.attempt   := leaving.attempt;
      sent.header_ok := f != HEADER;
      sent.edc_ok    := f != PAYLOAD;
      if f != CLEAN then
        errors := errors + 1;
      end;
      if entry[g].op = WR then
        if f = PAYLOAD then
          device[entry[g].address] := VBAD;
        else
          device[entry[g].address] := entry[g].value;
        end;
      else
        sent.value := device[entry[g].address];
      end;
    end;

    -- shift
    for s : slot_t do
      if s + 1 < CALENDAR then
        calendar[s] := calendar[s + 1];
      end;
    end;
    undefine calendar[CALENDAR - 1];
    calendar[CALENDAR - 1].kind := OPEN;
    for i : stage_t do
      if LOOP - 1 - i > 0 then
        loop_line[LOOP - 1 - i] := loop_line[LOOP - 2 - i];
      end;
    end;
    loop_line[0] := sent;
    now := (now + 1) % STAMPS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "order"
  (order_count = 0 & forall i : stage_t do !loop_line[i].valid end)
  -> forall a : address_t do poisoned[a] | device[a] = logical[a] end;

invariant "ownership"
  forall g : tag_t do
    entry[g].state = FREE | entry[g].pending = slots_on_link(g)
  end;

liveness "every burst completes"
  order_count = 0 & forall t : thread_t do budget[t] = 0 & !request[t].valid end;
