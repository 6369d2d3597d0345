-- SIZE

const
  QUEUES : 3;
  CONTEXTS : 2;
  WQES : 2;                     -- list length of every queue
  QUANTUM : 1;
  AHEAD_LIMIT : 2;
  ROB_SLOTS : CONTEXTS * AHEAD_LIMIT;

  -- Planted rule faults, 0 for the real rules. The Makefile's faults target
  -- sets each number in turn and expects the checker to fail.
  FAULT : 0;
  UNBIND_OUTSTANDING : 1;       -- unbind with a read outstanding
  UNBIND_AHEAD : 2;             -- unbind with releases still to come
  TAIL_CLEARS_VALID : 3;        -- tail header clears pointer_valid
  TAIL_FOLLOWS_NEXT : 4;        -- tail header loads its next pointer
  NO_RELOAD : 5;                -- quantum never reloaded
  DOORBELL_ALWAYS_LOADS : 6;    -- doorbell address taken with work left
  UNBIND_NOT_WAITING : 7;       -- write-back leaves the waiting bit clear
  NO_QUEUE_STALL : 8;           -- ops enter with an op on their queue in flight
  FORWARD_BEFORE_ISSUE : 9;     -- forward tests remaining before a same-cycle issue

-- TYPES

type
  Queue : scalarset(QUEUES);
  Context : scalarset(CONTEXTS);
  Index : 0 .. WQES - 1;
  Count : 0 .. WQES;
  AheadCount : 0 .. AHEAD_LIMIT;
  QuantumCount : 0 .. QUANTUM;
  RobCount : 0 .. ROB_SLOTS;

  Address : record
    stale : boolean;            -- an unlinked next pointer, whatever it holds
    queue : Queue;
    index : Index;
  end;

  QueueEntry : record
    remaining : Count;
    pointer : Address;
    pointer_valid : boolean;
  end;

  ContextState : enum { FREE, BINDING, BOUND, UNBINDING };

  ContextEntry : record
    state : ContextState;
    queue : Queue;
    remaining : Count;
    pointer : Address;
    pointer_valid : boolean;
    ahead : AheadCount;
    quantum : QuantumCount;
  end;

  ReadEntry : record
    valid : boolean;
    tail : boolean;
  end;

  OpKind : enum { DOORBELL, BIND, UNBIND };

  Op : record
    valid : boolean;
    kind : OpKind;
    queue : Queue;
    context : Context;
    count : Count;
    address : Address;
    data : QueueEntry;          -- queue-table word captured after the read stage
  end;

  Entry : enum { ENTER_NONE, ENTER_DOORBELL, ENTER_BIND, ENTER_UNBIND };

  Request : record
    valid : boolean;
    context : Context;
    queue : Queue;
    index : Index;
  end;

  DmaState : enum { IDLE, READ_SENT, ANSWERED };

  DmaEntry : record
    state : DmaState;
    queue : Queue;
    index : Index;
    next : Address;
  end;

  Header : record
    valid : boolean;
    context : Context;          -- read index
    queue : Queue;
    next : Address;
  end;

  Release : record
    valid : boolean;
    queue : Queue;
  end;

  RobEntry : record
    queue : Queue;
    index : Index;
    arrived : boolean;
  end;

-- STATE

var
  posted : array [Queue] of Count;          -- linked and rung by the host
  requested : array [Queue] of Count;
  delivered : array [Queue] of Count;

  -- lane inputs, each taken at the next clock edge
  dbl : Op;                                 -- held until it enters the pipeline
  hdr : Header;
  rel : Release;

  -- lane registers and tables
  queue_table : array [Queue] of QueueEntry;
  waiting : array [Queue] of boolean;
  contexts : array [Context] of ContextEntry;
  reads : array [Context] of ReadEntry;     -- read index is the context
  read_stage : Op;
  compute_stage : Op;
  req : Request;                            -- held until the DMA engine takes it

  -- environment
  dma : array [Context] of DmaEntry;
  rob : array [0 .. ROB_SLOTS - 1] of RobEntry;
  rob_count : RobCount;

-- HELPERS

function is_bound(k : ContextEntry) : boolean;
begin
  return k.state = BOUND | k.state = UNBINDING;
end;

function bound_to(q : Queue; c : Context) : boolean;
begin
  return is_bound(contexts[c]) & contexts[c].queue = q;
end;

function queue_bound(q : Queue) : boolean;
begin
  return exists c : Context do bound_to(q, c) end;
end;

function queue_in_flight(q : Queue) : boolean;
begin
  return FAULT != NO_QUEUE_STALL
       & ((read_stage.valid & read_stage.queue = q)
          | (compute_stage.valid & compute_stage.queue = q));
end;

function any_waiting() : boolean;
begin
  return exists q : Queue do waiting[q] end;
end;

function unbind_allowed(c : Context) : boolean;
begin
  return contexts[c].state = BOUND
       & (!reads[c].valid | FAULT = UNBIND_OUTSTANDING)
       & (contexts[c].ahead = 0 | FAULT = UNBIND_AHEAD)
       & (contexts[c].remaining = 0 | (contexts[c].quantum = 0 & any_waiting()))
       & !queue_in_flight(contexts[c].queue);
end;

function bind_allowed(q : Queue; c : Context) : boolean;
begin
  return waiting[q] & contexts[c].state = FREE & !queue_in_flight(q);
end;

function doorbell_allowed() : boolean;
begin
  return dbl.valid & !queue_in_flight(dbl.queue);
end;

function entry_allowed(e : Entry; q : Queue; c : Context) : boolean;
begin
  switch e
  case ENTER_DOORBELL:
    return doorbell_allowed();
  case ENTER_BIND:
    return bind_allowed(q, c);
  case ENTER_UNBIND:
    return unbind_allowed(c);
  else
    return !doorbell_allowed()
         & !(exists k : Context do unbind_allowed(k) end)
         & !(exists p : Queue do exists k : Context do bind_allowed(p, k) end end);
  end;
end;

function issue_allowed(c : Context) : boolean;
begin
  return contexts[c].state = BOUND
       & contexts[c].remaining > 0
       & contexts[c].pointer_valid
       & !reads[c].valid
       & contexts[c].ahead < AHEAD_LIMIT
       & contexts[c].quantum > 0
       & !req.valid;
end;

function reload_due(c : Context) : boolean;
begin
  return contexts[c].state = BOUND
       & contexts[c].remaining > 0
       & contexts[c].quantum = 0
       & !any_waiting()
       & FAULT != NO_RELOAD;
end;

function lane_quiescent() : boolean;
begin
  return !dbl.valid
       & !read_stage.valid
       & !compute_stage.valid
       & !hdr.valid
       & !rel.valid
       & !req.valid
       & rob_count = 0
       & (forall c : Context do dma[c].state = IDLE & !issue_allowed(c) & !reload_due(c) end)
       & !(exists c : Context do unbind_allowed(c) end)
       & !(exists q : Queue do exists c : Context do bind_allowed(q, c) end end);
end;

function queue_work(q : Queue) : Count;
begin
  for c : Context do
    if bound_to(q, c) then
      return contexts[c].remaining;
    end;
  end;
  return queue_table[q].remaining;
end;

function doorbells_pending(q : Queue) : Count;
var n : 0 .. WQES;
begin
  n := 0;
  if dbl.valid & dbl.queue = q then
    n := n + dbl.count;
  end;
  if read_stage.valid & read_stage.kind = DOORBELL & read_stage.queue = q then
    n := n + read_stage.count;
  end;
  if compute_stage.valid & compute_stage.kind = DOORBELL & compute_stage.queue = q then
    n := n + compute_stage.count;
  end;
  return n;
end;

function reads_ahead(q : Queue) : RobCount;
var n : RobCount;
begin
  n := 0;
  if req.valid & req.queue = q then
    n := n + 1;
  end;
  for i : 0 .. ROB_SLOTS - 1 do
    if i < rob_count & rob[i].queue = q then
      n := n + 1;
    end;
  end;
  if rel.valid & rel.queue = q then
    n := n + 1;
  end;
  return n;
end;

procedure clear_op(var o : Op);
begin
  undefine o;
  o.valid := false;
end;

procedure free_context(var k : ContextEntry);
begin
  undefine k;
  k.state := FREE;
end;

procedure park_queue(var e : QueueEntry);
begin
  undefine e;
  e.remaining := 0;
  e.pointer_valid := false;
end;

-- START

startstate
begin
  for q : Queue do
    posted[q] := 0;
    requested[q] := 0;
    delivered[q] := 0;
    park_queue(queue_table[q]);
    waiting[q] := false;
  end;

  for c : Context do
    free_context(contexts[c]);
    reads[c].valid := false;
    undefine reads[c].tail;
    undefine dma[c];
    dma[c].state := IDLE;
  end;

  clear_op(dbl);
  clear_op(read_stage);
  clear_op(compute_stage);
  undefine hdr;
  hdr.valid := false;
  undefine rel;
  rel.valid := false;
  undefine req;
  req.valid := false;
  undefine rob;
  rob_count := 0;
end;

-- HOST

ruleset q : Queue; n : 1 .. WQES do
  rule "host links WQEs and rings"
    !dbl.valid & posted[q] + n <= WQES
  ==>
  begin
    dbl.valid := true;
    dbl.kind := DOORBELL;
    dbl.queue := q;
    dbl.count := n;
    dbl.address.stale := false;
    dbl.address.queue := q;
    dbl.address.index := posted[q];
    posted[q] := posted[q] + n;
  end;
end;

-- DMA ENGINE

rule "DMA engine takes the request"
  req.valid
==>
begin
  alias d : dma[req.context] do
    d.state := READ_SENT;
    d.queue := req.queue;
    d.index := req.index;
  end;
  rob[rob_count].queue := req.queue;
  rob[rob_count].index := req.index;
  rob[rob_count].arrived := false;
  rob_count := rob_count + 1;
  undefine req;
  req.valid := false;
end;

ruleset c : Context do
  rule "DMA engine answers a read"
    dma[c].state = READ_SENT
  ==>
  begin
    alias d : dma[c] do
      d.state := ANSWERED;
      if d.index + 1 < posted[d.queue] then
        d.next.stale := false;
        d.next.queue := d.queue;
        d.next.index := d.index + 1;
      else
        d.next.stale := true;
      end;

      for i : 0 .. ROB_SLOTS - 1 do
        if i < rob_count then
          if rob[i].queue = d.queue & rob[i].index = d.index then
            rob[i].arrived := true;
          end;
        end;
      end;
    end;
  end;

  rule "header presented to the lane"
    dma[c].state = ANSWERED & !hdr.valid
  ==>
  begin
    hdr.valid := true;
    hdr.context := c;
    hdr.queue := dma[c].queue;
    hdr.next := dma[c].next;
    undefine dma[c];
    dma[c].state := IDLE;
  end;
end;

-- REORDER

rule "reorder delivers its oldest WQE"
  rob_count > 0 & rob[0].arrived & !rel.valid
==>
begin
  alias q : rob[0].queue do
    if rob[0].index != delivered[q] then
      error "WQE delivered out of list order";
    end;
    delivered[q] := delivered[q] + 1;
    rel.valid := true;
    rel.queue := q;
  end;

  for i : 0 .. ROB_SLOTS - 2 do
    if i + 1 < rob_count then
      rob[i] := rob[i + 1];
    end;
  end;
  rob_count := rob_count - 1;
  undefine rob[rob_count];
end;

-- LANE CLOCK EDGE

-- Every lane register takes its next value from the values before the edge
-- (the *_before copies). The arbiter is free to pick any op that may enter,
-- and any context that may issue, but leaves neither idle when one can go.
ruleset entry : Entry; bind_queue : Queue; entry_context : Context;
        issue : boolean; issue_context : Context do
  rule "clock edge"
    entry_allowed(entry, bind_queue, entry_context)
    & (issue -> issue_allowed(issue_context))
    & (!issue -> !(exists k : Context do issue_allowed(k) end))
  ==>
  var contexts_before : array [Context] of ContextEntry;
      reads_before : array [Context] of ReadEntry;
      queue_table_before : array [Queue] of QueueEntry;
      any_waiting_before : boolean;
      reload_due_before : array [Context] of boolean;
      op : Op;
      forwarded : boolean;
      load : boolean;
      released : boolean;
  begin
    contexts_before := contexts;
    reads_before := reads;
    queue_table_before := queue_table;
    any_waiting_before := any_waiting();
    for c : Context do
      reload_due_before[c] := reload_due(c);
    end;
    op := compute_stage;

    -- header and release inputs
    if hdr.valid then
      if !reads_before[hdr.context].valid then
        error "header for a read index with nothing outstanding";
      end;
      if !bound_to(hdr.queue, hdr.context) then
        error "header reached a context bound to another queue";
      end;
    end;

    released := false;
    if rel.valid then
      for c : Context do
        if bound_to(rel.queue, c) & contexts_before[c].ahead > 0 then
          released := true;
        end;
      end;
      if !released then
        error "release for a queue with no read ahead";
      end;
    end;

    -- contexts
    for c : Context do
      alias k : contexts[c]; before : contexts_before[c] do
        if issue & issue_context = c then
          alias q : before.queue do
            if before.pointer.stale then
              error "read of a stale next pointer";
            end;
            if before.pointer.queue != q | before.pointer.index != requested[q] then
              error "read of a WQE other than the queue's next";
            end;
            if requested[q] >= posted[q] then
              error "read of a WQE that is not posted";
            end;
            requested[q] := requested[q] + 1;

            req.valid := true;
            req.context := c;
            req.queue := q;
            req.index := before.pointer.index;
          end;

          reads[c].valid := true;
          reads[c].tail := before.remaining = 1;
          k.remaining := k.remaining - 1;
          k.ahead := k.ahead + 1;
          k.quantum := k.quantum - 1;
          if reads[c].tail then
            k.pointer_valid := false;
            undefine k.pointer;
          end;
        end;

        if hdr.valid & hdr.context = c then
          cover "unbind held for a late header"
            before.ahead = 0
            & (before.remaining = 0 | (before.quantum = 0 & any_waiting_before));
          if !reads_before[c].tail | FAULT = TAIL_FOLLOWS_NEXT then
            k.pointer := hdr.next;
            k.pointer_valid := true;
          elsif FAULT = TAIL_CLEARS_VALID then
            k.pointer_valid := false;
            undefine k.pointer;
          end;
          reads[c].valid := false;
          undefine reads[c].tail;
        end;

        if rel.valid & bound_to(rel.queue, c) then
          cover "unbind held for a late release"
            !reads_before[c].valid & before.ahead = 1
            & (before.remaining = 0 | (before.quantum = 0 & any_waiting_before));
          cover "release in the same cycle as an issue" issue & issue_context = c;
          cover "release overtakes its header" reads_before[c].valid & before.ahead = 1;
          k.ahead := k.ahead - 1;
        end;

        if op.valid & op.kind = DOORBELL & bound_to(op.queue, c) then
          if FAULT = FORWARD_BEFORE_ISSUE then
            load := before.remaining = 0;
          else
            load := k.remaining = 0;
          end;
          if load | FAULT = DOORBELL_ALWAYS_LOADS then
            cover "doorbell meets a tail read in flight"
              reads_before[c].valid & reads_before[c].tail;
            cover "doorbell forward in the same cycle as a tail issue"
              issue & issue_context = c & before.remaining = 1;
            cover "doorbell forward in the same cycle as a tail header"
              hdr.valid & hdr.context = c & reads_before[c].tail;
            if hdr.valid & hdr.context = c & !reads_before[c].tail then
              error "doorbell address and next pointer loaded in one cycle";
            end;
            k.pointer := op.address;
            k.pointer_valid := true;
          end;
          k.remaining := k.remaining + op.count;
        end;

        if reload_due_before[c] then
          cover "quantum used up with no other queue waiting" true;
          k.quantum := QUANTUM;
        end;
      end;
    end;

    -- compute stage
    if op.valid then
      switch op.kind
      case DOORBELL:
        forwarded := false;
        for c : Context do
          if bound_to(op.queue, c) then
            forwarded := true;
          end;
        end;
        if !forwarded then
          alias e : queue_table[op.queue] do
            e := op.data;
            if op.data.remaining = 0 | FAULT = DOORBELL_ALWAYS_LOADS then
              e.pointer := op.address;
              e.pointer_valid := true;
            end;
            e.remaining := op.data.remaining + op.count;
          end;
          waiting[op.queue] := true;
        end;

      case BIND:
        if contexts_before[op.context].state != BINDING then
          error "bind for a context that is not being bound";
        end;
        if queue_bound(op.queue) | op.data.remaining = 0 then
          error "bind found its queue bound or empty";
        end;
        alias k : contexts[op.context] do
          k.state := BOUND;
          k.remaining := op.data.remaining;
          k.pointer := op.data.pointer;
          k.pointer_valid := op.data.pointer_valid;
          k.ahead := 0;
          k.quantum := QUANTUM;
        end;
        park_queue(queue_table[op.queue]);

      case UNBIND:
        if contexts_before[op.context].state != UNBINDING then
          error "unbind for a context that is not being unbound";
        end;
        alias before : contexts_before[op.context] do
          cover "unbind written back after the waiting map emptied"
            before.remaining > 0 & !any_waiting_before;
          queue_table[op.queue].remaining := before.remaining;
          queue_table[op.queue].pointer := before.pointer;
          queue_table[op.queue].pointer_valid := before.pointer_valid;
          waiting[op.queue] := before.remaining > 0 & FAULT != UNBIND_NOT_WAITING;
        end;
        free_context(contexts[op.context]);
      end;
    end;

    -- read stage moves on
    compute_stage := read_stage;
    if compute_stage.valid then
      compute_stage.data := queue_table_before[compute_stage.queue];
    end;

    -- pipeline entry
    clear_op(read_stage);
    switch entry
    case ENTER_DOORBELL:
      read_stage := dbl;
      clear_op(dbl);

    case ENTER_BIND:
      waiting[bind_queue] := false;
      cover "waiting map empties while a quantum is used up"
        !any_waiting()
        & exists k : Context do
            contexts_before[k].state = BOUND
            & contexts_before[k].quantum = 0 & contexts_before[k].remaining > 0
          end;
      contexts[entry_context].state := BINDING;
      contexts[entry_context].queue := bind_queue;
      read_stage.valid := true;
      read_stage.kind := BIND;
      read_stage.queue := bind_queue;
      read_stage.context := entry_context;

    case ENTER_UNBIND:
      cover "quantum unbind while every context is bound"
        QUEUES <= CONTEXTS
        | (contexts_before[entry_context].remaining > 0
           & forall k : Context do contexts_before[k].state != FREE end);
      contexts[entry_context].state := UNBINDING;
      read_stage.valid := true;
      read_stage.kind := UNBIND;
      read_stage.queue := contexts_before[entry_context].queue;
      read_stage.context := entry_context;

    else
      cover "doorbell waits behind an op on its queue" dbl.valid;
    end;

    undefine hdr;
    hdr.valid := false;
    undefine rel;
    rel.valid := false;
  end;
end;

-- END OF TRAFFIC

rule "all WQEs delivered and the lane idle"
  !dbl.valid
  & !read_stage.valid
  & !compute_stage.valid
  & (forall q : Queue do posted[q] = WQES & delivered[q] = WQES & !waiting[q] end)
  & (forall c : Context do contexts[c].state = FREE end)
==>
begin
end;

-- PROPERTIES

invariant "a queue is bound to at most one context"
  forall c1 : Context do forall c2 : Context do
    (c1 != c2 & is_bound(contexts[c1]) & is_bound(contexts[c2]))
    -> contexts[c1].queue != contexts[c2].queue
  end end;

invariant "a waiting queue is unbound and has work"
  forall q : Queue do
    waiting[q] -> (!queue_bound(q) & queue_table[q].remaining > 0)
  end;

invariant "an unbound queue with work is waiting or being bound"
  forall q : Queue do
    (!queue_bound(q) & queue_table[q].remaining > 0)
    -> (waiting[q] | exists c : Context do contexts[c].state = BINDING & contexts[c].queue = q end)
  end;

invariant "work with no read outstanding has a valid pointer"
  (forall c : Context do
    (is_bound(contexts[c]) & contexts[c].remaining > 0 & !reads[c].valid)
    -> contexts[c].pointer_valid
  end)
  & (forall q : Queue do
    (!queue_bound(q) & queue_table[q].remaining > 0) -> queue_table[q].pointer_valid
  end);

invariant "every posted WQE is requested or counted exactly once"
  forall q : Queue do
    posted[q] = requested[q] + queue_work(q) + doorbells_pending(q)
  end;

invariant "every read ahead belongs to the context bound to its queue"
  forall q : Queue do
    reads_ahead(q) = 0
    | exists c : Context do bound_to(q, c) & contexts[c].ahead = reads_ahead(q) end
  end;

invariant "a quiescent lane has delivered every posted WQE"
  lane_quiescent() -> forall q : Queue do delivered[q] = posted[q] end;

liveness "every posted WQE can still be delivered"
  forall q : Queue do delivered[q] = posted[q] end;
