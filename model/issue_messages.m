-- ============================================================================
-- issue_messages.m
-- Issue, return, replay and abort messages of one channel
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
  PIPE        : 4;      -- attempts on the link at once
  MAX_ERRORS  : 2;      -- link bit errors in one run
  MAX_FAULTS  : 1;      -- clock loss, receive or transmit alignment loss

-- ----------------------------------------------------------------------------
-- Rule set under check
-- ----------------------------------------------------------------------------
  RESULT_WAITS_FOR_WRITES : true;
  WRITE_REPLAYS_YOUNGER   : true;
  READ_WITH_WRITE_LOGGED  : true;
  HOLD_DURING_REPLAY      : true;
  HOLD_WRITE_AFTER_READ   : true;
  RETURN_TIMEOUT          : true;
  QUIET_AFTER_ABORT       : true;
  DISCARD_STALE_ATTEMPTS  : true;
  ALLOW_READS             : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  thread_t     : scalarset(THREADS);
  address_t    : scalarset(ADDRESSES);
  tag_t        : scalarset(TAGS);
  op_t         : enum { RD, WR };
  value_t      : enum { V0, V1, VBAD };
  state_t      : enum { FREE, ISSUED, QUEUED, HELD };
  mode_t       : enum { RUN, RECOVER, QUIET };
  fault_t      : enum { CLEAN, PAYLOAD, HEADER };
  budget_t     : 0..BUDGET;
  retry_t      : 0..RETRY_LIMIT;
  attempt_t    : 0..MAX_ERRORS;
  epoch_t      : 0..MAX_FAULTS;
  position_t   : 0..TAGS-1;
  order_size_t : 0..TAGS;
  pipe_t       : 0..PIPE-1;
  pipe_size_t  : 0..PIPE;

  request_t : record
    valid   : boolean;
    op      : op_t;
    address : address_t;
  end;

  -- One entry for each burst until it is final. A replay keeps its tag, so
  -- the data held for that tag serve every attempt. The last three fields
  -- are observers only and drive no decision.
  entry_t : record
    state   : state_t;
    op      : op_t;
    address : address_t;
    value   : value_t;
    retries : retry_t;
    pending : pipe_size_t;
    tainted : boolean;
    attempt : attempt_t;
    epoch   : epoch_t;
  end;

  command_t : record
    tag        : tag_t;
    generation : boolean;
    op         : op_t;
    address    : address_t;
    value      : value_t;
    attempt    : attempt_t;
    epoch      : epoch_t;
  end;

  return_t : record
    tag        : tag_t;
    generation : boolean;
    header_ok  : boolean;
    edc_ok     : boolean;
    op         : op_t;
    value      : value_t;
    attempt    : attempt_t;
    epoch      : epoch_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  request      : array [thread_t] of request_t;
  budget       : array [thread_t] of budget_t;

  entry        : array [tag_t] of entry_t;
  order        : array [position_t] of tag_t;
  order_count  : order_size_t;
  issued       : array [pipe_t] of tag_t;
  issued_count : pipe_size_t;
  generation   : boolean;
  mode         : mode_t;

  tx_pipe      : array [pipe_t] of command_t;
  tx_count     : pipe_size_t;
  rx_pipe      : array [pipe_t] of return_t;
  rx_count     : pipe_size_t;
  tx_slipped   : boolean;
  rx_down      : boolean;
  errors       : 0..MAX_ERRORS;
  faults       : epoch_t;

  device       : array [address_t] of value_t;
  logical      : array [address_t] of value_t;
  poisoned     : array [address_t] of boolean;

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

function older_write(g : tag_t) : boolean;
var
  last : position_t;
begin
  last := position_of(g);
  for p : position_t do
    if p < last then
      if entry[order[p]].op = WR & entry[order[p]].address = entry[g].address then
        return true;
      end;
    end;
  end;
  return false;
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

function older_queued(g : tag_t) : boolean;
var
  last : position_t;
begin
  last := position_of(g);
  for p : position_t do
    if p < last then
      if entry[order[p]].state = QUEUED & entry[order[p]].address = entry[g].address then
        return true;
      end;
    end;
  end;
  return false;
end;

function held(o : op_t; a : address_t) : boolean;
begin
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

function in_pipes(g : tag_t) : boolean;
begin
  for i : pipe_t do
    if i < tx_count then
      if tx_pipe[i].tag = g & tx_pipe[i].generation = generation then
        return true;
      end;
    end;
    if i < rx_count then
      if rx_pipe[i].header_ok then
        if rx_pipe[i].tag = g & rx_pipe[i].generation = generation then
          return true;
        end;
      else
        return true;
      end;
    end;
  end;
  return false;
end;

function issued_copies(g : tag_t) : pipe_size_t;
var
  copies : pipe_size_t;
begin
  copies := 0;
  for i : pipe_t do
    if i < issued_count then
      if issued[i] = g then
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

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------
procedure send(g : tag_t);
begin
  tx_pipe[tx_count].tag        := g;
  tx_pipe[tx_count].generation := generation;
  tx_pipe[tx_count].op         := entry[g].op;
  tx_pipe[tx_count].address    := entry[g].address;
  if entry[g].op = WR then
    tx_pipe[tx_count].value := entry[g].value;
  end;
  tx_pipe[tx_count].attempt    := entry[g].attempt;
  tx_pipe[tx_count].epoch      := entry[g].epoch;
  tx_count := tx_count + 1;

  issued[issued_count] := g;
  issued_count := issued_count + 1;
  entry[g].pending := entry[g].pending + 1;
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

-- A write that stays failed leaves its cell undefined. Younger reads before
-- the next younger write are marked, and so is the address when no younger
-- write is left to restore it.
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

procedure release_held(a : address_t);
var
  again : boolean;
  h     : tag_t;
begin
  again := true;
  while again do
    again := false;
    for p : position_t do
      if !again & p < order_count then
        h := order[p];
        if entry[h].address = a & entry[h].state = HELD & !older_write(h) then
          remove(h);
          again := true;
        end;
      end;
    end;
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
            & (entry[h].state = ISSUED | entry[h].state = HELD) then
        entry[h].state := QUEUED;
      end;
    end;
  end;
end;

procedure abort();
begin
  for g : tag_t do
    undefine entry[g];
    entry[g].state := FREE;
  end;
  undefine order;
  order_count := 0;
  undefine issued;
  issued_count := 0;
  for a : address_t do
    poisoned[a] := true;
  end;
  if QUIET_AFTER_ABORT then
    generation := !generation;
  end;
  mode := RECOVER;
end;

-- ----------------------------------------------------------------------------
-- Result of a kept attempt
-- ----------------------------------------------------------------------------
procedure settle(g : tag_t; pass : boolean);
var
  a : address_t;
begin
  a := entry[g].address;

  if pass then
    if RESULT_WAITS_FOR_WRITES & older_write(g) then
      entry[g].state := HELD;
    else
      cover entry[g].retries > 0 "pass on a retry";
      remove(g);
      release_held(a);
    end;
    return;
  end;

  -- failing write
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
      release_held(a);
    end;
    return;
  end;

  -- failing read
  if READ_WITH_WRITE_LOGGED & younger_write(g) then
    error "failing read logged without a retry";
  end;
  if entry[g].retries < RETRY_LIMIT then
    cover true "read replays alone";
    entry[g].retries := entry[g].retries + 1;
    entry[g].state := QUEUED;
  else
    cover true "read fails at the limit";
    remove(g);
    release_held(a);
  end;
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
  order_count  := 0;
  undefine issued;
  issued_count := 0;
  generation   := false;
  mode         := RUN;

  undefine tx_pipe;
  tx_count   := 0;
  undefine rx_pipe;
  rx_count   := 0;
  tx_slipped := false;
  rx_down    := false;
  errors     := 0;
  faults     := 0;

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
-- Scheduler
-- ----------------------------------------------------------------------------
ruleset t : thread_t; g : tag_t do
  rule "scheduler accepts"
    mode = RUN & request[t].valid & entry[g].state = FREE
    & issued_count < PIPE & tx_count < PIPE
    & !held(request[t].op, request[t].address)
  ==>
  var
    a : address_t;
  begin
    a := request[t].address;
    entry[g].state   := ISSUED;
    entry[g].op      := request[t].op;
    entry[g].address := a;
    entry[g].retries := 0;
    entry[g].pending := 0;
    entry[g].attempt := 0;
    entry[g].epoch   := faults;
    entry[g].tainted := false;
    if request[t].op = WR then
      logical[a]     := toggle(logical[a]);
      poisoned[a]    := false;
      entry[g].value := logical[a];
    else
      entry[g].value   := logical[a];
      entry[g].tainted := poisoned[a];
    end;
    order[order_count] := g;
    order_count := order_count + 1;
    send(g);

    undefine request[t];
    request[t].valid := false;
  end;
end;

ruleset g : tag_t do
  rule "scheduler replays"
    mode = RUN & entry[g].state = QUEUED & issued_count < PIPE & tx_count < PIPE
    & !older_queued(g)
  ==>
  begin
    entry[g].state   := ISSUED;
    entry[g].attempt := entry[g].attempt + 1;
    send(g);
  end;
end;

rule "scheduler takes return"
  rx_count > 0
==>
var
  r    : return_t;
  g    : tag_t;
  pass : boolean;
begin
  r := rx_pipe[0];
  for i : pipe_t do
    if i + 1 < rx_count then
      rx_pipe[i] := rx_pipe[i + 1];
    end;
  end;
  rx_count := rx_count - 1;
  undefine rx_pipe[rx_count];

  -- returns after an abort
  if mode != RUN then
    if !QUIET_AFTER_ABORT then
      error "return while the channel is recovering";
    end;
    cover true "return discarded after an abort";
    return;
  end;
  if QUIET_AFTER_ABORT & r.header_ok & r.generation != generation then
    return;
  end;

  -- issue order and ownership
  if issued_count = 0 then
    error "return with nothing outstanding";
  end;
  g := issued[0];
  for i : pipe_t do
    if i + 1 < issued_count then
      issued[i] := issued[i + 1];
    end;
  end;
  issued_count := issued_count - 1;
  undefine issued[issued_count];

  if r.header_ok & r.tag != g then
    error "return out of issue order";
  end;
  if entry[g].state = FREE then
    error "return for a free entry";
  end;
  if r.epoch != entry[g].epoch then
    error "return matched to a burst issued before the abort";
  end;
  if r.op != entry[g].op then
    error "return kind differs from its command";
  end;

  -- attempts that a replay superseded
  entry[g].pending := entry[g].pending - 1;
  if DISCARD_STALE_ATTEMPTS & (entry[g].pending > 0 | entry[g].state = QUEUED) then
    cover true "superseded attempt discarded";
    return;
  end;
  if r.attempt != entry[g].attempt then
    error "result taken from a superseded attempt";
  end;
  if entry[g].state != ISSUED then
    error "result for a burst that is not on the link";
  end;

  -- compare
  if entry[g].op = RD & !entry[g].tainted & r.value != entry[g].value then
    error "read compared against data the logical order does not place there";
  end;
  cover entry[g].tainted "read behind a failed write";
  pass := r.header_ok & r.edc_ok & (entry[g].op = WR | r.value = entry[g].value);
  settle(g, pass);
end;

rule "return timeout"
  RETURN_TIMEOUT & mode = RUN & issued_count > 0 & !in_pipes(issued[0])
==>
begin
  cover true "return timeout aborts";
  abort();
end;

rule "link recovers"
  mode = RECOVER
==>
begin
  tx_slipped := false;
  rx_down    := false;
  if QUIET_AFTER_ABORT then
    mode := QUIET;
  else
    mode := RUN;
  end;
end;

rule "quiet period ends"
  mode = QUIET & tx_count = 0 & rx_count = 0
==>
begin
  mode := RUN;
end;

-- ----------------------------------------------------------------------------
-- Link and device
-- ----------------------------------------------------------------------------
ruleset f : fault_t do
  rule "device executes"
    tx_count > 0 & rx_count < PIPE & (f = CLEAN | errors < MAX_ERRORS)
  ==>
  var
    c : command_t;
    r : return_t;
  begin
    c := tx_pipe[0];
    for i : pipe_t do
      if i + 1 < tx_count then
        tx_pipe[i] := tx_pipe[i + 1];
      end;
    end;
    tx_count := tx_count - 1;
    undefine tx_pipe[tx_count];

    if tx_slipped then
      return;
    end;
    if f != CLEAN then
      errors := errors + 1;
    end;

    undefine r;
    r.tag        := c.tag;
    r.generation := c.generation;
    r.op         := c.op;
    r.attempt    := c.attempt;
    r.epoch      := c.epoch;
    r.header_ok  := f != HEADER;
    r.edc_ok     := f != PAYLOAD;
    if c.op = WR then
      if f = PAYLOAD then
        device[c.address] := VBAD;
      else
        device[c.address] := c.value;
      end;
    else
      r.value := device[c.address];
    end;

    if !rx_down then
      rx_pipe[rx_count] := r;
      rx_count := rx_count + 1;
    end;
  end;
end;

rule "transmit link slips"
  faults < MAX_FAULTS & mode = RUN
==>
begin
  faults     := faults + 1;
  tx_slipped := true;
end;

rule "receive link lost"
  faults < MAX_FAULTS & mode = RUN
==>
begin
  faults  := faults + 1;
  rx_down := true;
  undefine rx_pipe;
  rx_count := 0;
  abort();
end;

rule "test complete"
  mode = RUN & order_count = 0 & issued_count = 0 & tx_count = 0 & rx_count = 0
  & forall t : thread_t do budget[t] = 0 & !request[t].valid end
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "order"
  (mode = RUN & order_count = 0 & tx_count = 0 & rx_count = 0)
  -> forall a : address_t do poisoned[a] | device[a] = logical[a] end;

invariant "ownership"
  forall g : tag_t do
    entry[g].state = FREE
    | (entry[g].pending = issued_copies(g) & entry[g].pending <= 2)
  end;

cover "new burst held behind a replay group"
  mode = RUN & exists t : thread_t do request[t].valid
    & exists i : tag_t do entry[i].state = QUEUED & entry[i].address = request[t].address end end;

cover "write held behind an older read"
  mode = RUN & exists t : thread_t do request[t].valid & request[t].op = WR
    & exists i : tag_t do entry[i].state != FREE & entry[i].op = RD
                          & entry[i].address = request[t].address end end;
