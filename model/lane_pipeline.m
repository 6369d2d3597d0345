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
  UNBIND_IGNORES_STAGE_1 : 10;  -- unbind enters with an op on its queue in stage 1
  NO_FORWARD_HOLD : 11;         -- context issues while its forward is pending

-- TYPES

type
  Queue : scalarset(QUEUES);
  Context : scalarset(CONTEXTS);
  Index : 0 .. WQES - 1;
  Count : 0 .. WQES;
  AheadCount : 0 .. AHEAD_LIMIT;
  QuantumCount : 0 .. QUANTUM;
  RobCount : 0 .. ROB_SLOTS;
  Stage : 0 .. 2;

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
    data : QueueEntry;          -- queue-table word read at the end of stage 0
  end;

  -- forwarded doorbell, from stage 2 to the context
  Forward : record
    valid : boolean;
    context : Context;
    queue : Queue;
    count : Count;
    address : Address;
    empty_at_compute : boolean; -- remaining was 0 in stage 2 (fault 9 only)
    pointer_load : boolean;     -- forward register only
    remaining : Count;          -- forward register only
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
  stages : array [Stage] of Op;             -- queue-table pipeline, stage 2 computes
  pending_forward : Forward;                -- reads the context's remaining
  forward : Forward;                        -- updates the context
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

function any_waiting() : boolean;
begin
  return exists q : Queue do waiting[q] end;
end;

function in_stage(q : Queue; s : Stage) : boolean;
begin
  return stages[s].valid & stages[s].queue = q;
end;

-- A DOORBELL or BIND reads the table, so it waits until the write-back of an
-- op on its queue. The RTL blocks stage 2 by bank, which the model narrows to
-- the queue.
function read_blocked(q : Queue) : boolean;
begin
  return FAULT != NO_QUEUE_STALL
       & (in_stage(q, 0) | in_stage(q, 1) | in_stage(q, 2));
end;

-- An UNBIND reads no table word, so it may pass a doorbell of its queue in
-- stage 2. That doorbell's forward writes the context one cycle before the
-- UNBIND's own stage 2 reads it.
function unbind_blocked(q : Queue) : boolean;
begin
  return FAULT != NO_QUEUE_STALL
       & (in_stage(q, 0) | (in_stage(q, 1) & FAULT != UNBIND_IGNORES_STAGE_1));
end;

function forward_held(c : Context) : boolean;
begin
  return FAULT != NO_FORWARD_HOLD
       & ((pending_forward.valid & pending_forward.context = c)
          | (forward.valid & forward.context = c));
end;

function unbind_due(c : Context) : boolean;
begin
  return contexts[c].state = BOUND
       & (!reads[c].valid | FAULT = UNBIND_OUTSTANDING)
       & (contexts[c].ahead = 0 | FAULT = UNBIND_AHEAD)
       & (contexts[c].remaining = 0 | (contexts[c].quantum = 0 & any_waiting()));
end;

function unbind_allowed(c : Context) : boolean;
begin
  return unbind_due(c) & !unbind_blocked(contexts[c].queue);
end;

function bind_allowed(q : Queue; c : Context) : boolean;
begin
  return waiting[q] & contexts[c].state = FREE & !read_blocked(q);
end;

function doorbell_allowed() : boolean;
begin
  return dbl.valid & !read_blocked(dbl.queue);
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
       & !forward_held(c)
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
       & (forall s : Stage do !stages[s].valid end)
       & !pending_forward.valid
       & !forward.valid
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
  for s : Stage do
    if in_stage(q, s) & stages[s].kind = DOORBELL then
      n := n + stages[s].count;
    end;
  end;
  if pending_forward.valid & pending_forward.queue = q then
    n := n + pending_forward.count;
  end;
  if forward.valid & forward.queue = q then
    n := n + forward.count;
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

procedure clear_forward(var f : Forward);
begin
  undefine f;
  f.valid := false;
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
  for s : Stage do
    clear_op(stages[s]);
  end;
  clear_forward(pending_forward);
  clear_forward(forward);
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
      stages_before : array [Stage] of Op;
      any_waiting_before : boolean;
      reload_due_before : array [Context] of boolean;
      op : Op;
      forwarded : boolean;
      released : boolean;
  begin
    contexts_before := contexts;
    reads_before := reads;
    queue_table_before := queue_table;
    stages_before := stages;
    any_waiting_before := any_waiting();
    for c : Context do
      reload_due_before[c] := reload_due(c);
    end;
    op := stages[2];

    cover "unbind waits for its queue in stage 1"
      exists c : Context do
        unbind_due(c) & in_stage(contexts[c].queue, 1) & !in_stage(contexts[c].queue, 0)
      end;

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

    if forward.valid & !bound_to(forward.queue, forward.context) then
      error "doorbell forward reached a context no longer bound to its queue";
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

        -- An issue in the same cycle as the forward's update wins over it, as
        -- in the RTL. The hold keeps the two apart.
        if forward.valid & forward.context = c & !(issue & issue_context = c) then
          cover "doorbell forward lands on an unbinding context" before.state = UNBINDING;
          if forward.pointer_load | FAULT = DOORBELL_ALWAYS_LOADS then
            cover "doorbell meets a tail read in flight"
              reads_before[c].valid & reads_before[c].tail;
            cover "doorbell forward in the same cycle as a tail header"
              hdr.valid & hdr.context = c & reads_before[c].tail;
            if hdr.valid & hdr.context = c & !reads_before[c].tail then
              error "doorbell address and next pointer loaded in one cycle";
            end;
            k.pointer := forward.address;
            k.pointer_valid := true;
          end;
          k.remaining := forward.remaining;
        end;

        if reload_due_before[c] then
          cover "quantum used up with no other queue waiting" true;
          k.quantum := QUANTUM;
        end;
      end;
    end;

    -- forward registers
    clear_forward(forward);
    if pending_forward.valid then
      alias p : pending_forward; before : contexts_before[pending_forward.context] do
        forward := p;
        if FAULT = FORWARD_BEFORE_ISSUE then
          forward.pointer_load := p.empty_at_compute;
        else
          forward.pointer_load := before.remaining = 0;
        end;
        forward.remaining := before.remaining + p.count;
      end;
    end;
    clear_forward(pending_forward);

    -- stage 2 computes
    if op.valid then
      switch op.kind
      case DOORBELL:
        forwarded := false;
        for c : Context do
          if bound_to(op.queue, c) then
            forwarded := true;
            cover "doorbell forward in the same cycle as a tail issue"
              issue & issue_context = c & contexts_before[c].remaining = 1;
            pending_forward.valid := true;
            pending_forward.context := c;
            pending_forward.queue := op.queue;
            pending_forward.count := op.count;
            pending_forward.address := op.address;
            pending_forward.empty_at_compute := contexts_before[c].remaining = 0;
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

    -- stages move on, and stage 0's table read completes
    stages[2] := stages_before[1];
    stages[1] := stages_before[0];
    if stages[1].valid & stages[1].kind != UNBIND then
      stages[1].data := queue_table_before[stages[1].queue];
    end;

    -- pipeline entry
    clear_op(stages[0]);
    switch entry
    case ENTER_DOORBELL:
      stages[0] := dbl;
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
      stages[0].valid := true;
      stages[0].kind := BIND;
      stages[0].queue := bind_queue;
      stages[0].context := entry_context;

    case ENTER_UNBIND:
      alias q : contexts_before[entry_context].queue do
        cover "quantum unbind while every context is bound"
          QUEUES <= CONTEXTS
          | (contexts_before[entry_context].remaining > 0
             & forall k : Context do contexts_before[k].state != FREE end);
        cover "unbind enters past a doorbell of its queue in stage 2"
          op.valid & op.kind = DOORBELL & op.queue = q;
        cover "unbind enters past a doorbell of another queue in stage 2"
          op.valid & op.kind = DOORBELL & op.queue != q;
        contexts[entry_context].state := UNBINDING;
        stages[0].valid := true;
        stages[0].kind := UNBIND;
        stages[0].queue := q;
        stages[0].context := entry_context;
      end;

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
  & (forall s : Stage do !stages[s].valid end)
  & !pending_forward.valid
  & !forward.valid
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
