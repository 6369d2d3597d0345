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
  UNBIND_BEFORE_COMPUTE : 10;   -- unbind enters with an op on its queue not yet computed

-- TYPES

type
  Queue : scalarset(QUEUES);
  Context : scalarset(CONTEXTS);
  Index : 0 .. WQES - 1;
  Count : 0 .. WQES;
  AheadCount : 0 .. AHEAD_LIMIT;
  QuantumCount : 0 .. QUANTUM;
  RobCount : 0 .. ROB_SLOTS;
  OpCount : 0 .. 2 * QUEUES;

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

  DmaState : enum { IDLE, READ_SENT, HEADER_SENT };

  DmaEntry : record
    state : DmaState;
    queue : Queue;
    index : Index;
    next : Address;
  end;

  OpKind : enum { DOORBELL, BIND, UNBIND };

  Op : record
    kind : OpKind;
    queue : Queue;
    context : Context;
    count : Count;
    address : Address;
    forwarding : boolean;       -- computed, forward not yet at the context
    behind_forward : boolean;   -- entered while a forward of its queue was on its way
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

  doorbell_pending : boolean;
  doorbell : Op;

  queue_table : array [Queue] of QueueEntry;
  waiting : array [Queue] of boolean;
  contexts : array [Context] of ContextEntry;
  reads : array [Context] of ReadEntry;     -- read index is the context

  ops : array [0 .. 2 * QUEUES - 1] of Op;  -- queue-table pipeline, oldest first
  op_count : OpCount;

  dma : array [Context] of DmaEntry;

  rob : array [0 .. ROB_SLOTS - 1] of RobEntry;
  rob_count : RobCount;

  releases : array [0 .. ROB_SLOTS - 1] of Queue;
  release_count : RobCount;

-- HELPERS

function is_bound(c : Context) : boolean;
begin
  return contexts[c].state = BOUND | contexts[c].state = UNBINDING;
end;

function bound_to(q : Queue; c : Context) : boolean;
begin
  return is_bound(c) & contexts[c].queue = q;
end;

function queue_bound(q : Queue) : boolean;
begin
  return exists c : Context do bound_to(q, c) end;
end;

function before_compute(q : Queue) : boolean;
begin
  return exists i : 0 .. 2 * QUEUES - 1 do
    i < op_count & ops[i].queue = q & !ops[i].forwarding
  end;
end;

function forward_on_its_way(q : Queue) : boolean;
begin
  return exists i : 0 .. 2 * QUEUES - 1 do
    i < op_count & ops[i].queue = q & ops[i].forwarding
  end;
end;

-- Computed ops leave the list or stay as forwards, so the forwards are at
-- the front and the op to compute next is the first of the rest.
function next_to_compute() : OpCount;
var n : OpCount;
begin
  n := 0;
  for i : 0 .. 2 * QUEUES - 1 do
    if i < op_count & ops[i].forwarding then
      n := i + 1;
    end;
  end;
  return n;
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
       & (contexts[c].remaining = 0 | (contexts[c].quantum = 0 & any_waiting()));
end;

function issue_allowed(c : Context) : boolean;
begin
  return contexts[c].state = BOUND
       & contexts[c].remaining > 0
       & contexts[c].pointer_valid
       & !reads[c].valid
       & contexts[c].ahead < AHEAD_LIMIT
       & contexts[c].quantum > 0;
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
  return !doorbell_pending
       & op_count = 0
       & rob_count = 0
       & release_count = 0
       & (forall c : Context do
            dma[c].state = IDLE
            & !unbind_allowed(c)
            & !reload_due(c)
          end)
       & !(exists q : Queue do exists c : Context do waiting[q] & contexts[c].state = FREE end end)
       & !(exists c : Context do issue_allowed(c) end);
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
  if doorbell_pending & doorbell.queue = q then
    n := n + doorbell.count;
  end;
  for i : 0 .. 2 * QUEUES - 1 do
    if i < op_count & ops[i].kind = DOORBELL & ops[i].queue = q then
      n := n + ops[i].count;
    end;
  end;
  return n;
end;

function reads_ahead(q : Queue) : RobCount;
var n : RobCount;
begin
  n := 0;
  for i : 0 .. ROB_SLOTS - 1 do
    if i < rob_count & rob[i].queue = q then
      n := n + 1;
    end;
    if i < release_count & releases[i] = q then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push_op(o : Op);
begin
  ops[op_count] := o;
  ops[op_count].forwarding := false;
  ops[op_count].behind_forward := forward_on_its_way(o.queue);
  op_count := op_count + 1;
end;

procedure remove_op(n : OpCount);
begin
  for i : 0 .. 2 * QUEUES - 2 do
    if n <= i & i + 1 < op_count then
      ops[i] := ops[i + 1];
    end;
  end;
  op_count := op_count - 1;
  undefine ops[op_count];
end;

procedure free_context(c : Context);
begin
  undefine contexts[c];
  contexts[c].state := FREE;
end;

procedure park_queue(q : Queue);
begin
  undefine queue_table[q];
  queue_table[q].remaining := 0;
  queue_table[q].pointer_valid := false;
end;

-- START

startstate
begin
  for q : Queue do
    posted[q] := 0;
    requested[q] := 0;
    delivered[q] := 0;
    park_queue(q);
    waiting[q] := false;
  end;

  for c : Context do
    free_context(c);
    reads[c].valid := false;
    undefine reads[c].tail;
    undefine dma[c];
    dma[c].state := IDLE;
  end;

  doorbell_pending := false;
  undefine doorbell;
  undefine ops;
  op_count := 0;
  undefine rob;
  rob_count := 0;
  undefine releases;
  release_count := 0;
end;

-- HOST

ruleset q : Queue; n : 1 .. WQES do
  rule "host links WQEs and rings"
    !doorbell_pending & posted[q] + n <= WQES
  ==>
  begin
    doorbell_pending := true;
    doorbell.kind := DOORBELL;
    doorbell.queue := q;
    doorbell.count := n;
    doorbell.address.stale := false;
    doorbell.address.queue := q;
    doorbell.address.index := posted[q];
    posted[q] := posted[q] + n;
  end;
end;

-- PIPELINE ENTRY

rule "doorbell enters the pipeline"
  doorbell_pending & !before_compute(doorbell.queue)
==>
begin
  push_op(doorbell);
  doorbell_pending := false;
  undefine doorbell;
end;

ruleset q : Queue; c : Context do
  rule "bind enters the pipeline"
    waiting[q] & contexts[c].state = FREE & !before_compute(q)
  ==>
  var o : Op;
  begin
    waiting[q] := false;
    cover "waiting map empties while a quantum is used up"
      !any_waiting()
      & exists k : Context do
          contexts[k].state = BOUND & contexts[k].quantum = 0 & contexts[k].remaining > 0
        end;

    contexts[c].state := BINDING;
    contexts[c].queue := q;
    undefine o;
    o.kind := BIND;
    o.queue := q;
    o.context := c;
    push_op(o);
  end;
end;

ruleset c : Context do
  rule "unbind enters the pipeline"
    unbind_allowed(c)
    & (!before_compute(contexts[c].queue) | FAULT = UNBIND_BEFORE_COMPUTE)
  ==>
  var o : Op;
  begin
    cover "quantum unbind while every context is bound"
      QUEUES <= CONTEXTS
      | (contexts[c].remaining > 0 & forall k : Context do contexts[k].state != FREE end);
    cover "unbind enters past a doorbell of its queue being forwarded"
      forward_on_its_way(contexts[c].queue);
    contexts[c].state := UNBINDING;
    undefine o;
    o.kind := UNBIND;
    o.queue := contexts[c].queue;
    o.context := c;
    push_op(o);
  end;
end;

-- PIPELINE COMPUTE

-- A forward reaches its context before any op that entered after its
-- doorbell was computed gets to compute. This model takes that as given from
-- the RTL's timing (two cycles from a compute stage to the update, three from
-- a launch to the compute stage), which the cycle model checks.
rule "pipeline computes its oldest op"
  next_to_compute() < op_count
  & !(ops[next_to_compute()].behind_forward & forward_on_its_way(ops[next_to_compute()].queue))
==>
var o : Op;
    n : OpCount;
    forwarded : boolean;
begin
  n := next_to_compute();
  o := ops[n];

  switch o.kind
  case DOORBELL:
    forwarded := false;
    for c : Context do
      if bound_to(o.queue, c) then
        forwarded := true;
        ops[n].context := c;
        ops[n].forwarding := true;
      end;
    end;

    if !forwarded then
      remove_op(n);
      alias e : queue_table[o.queue] do
        if e.remaining = 0 | FAULT = DOORBELL_ALWAYS_LOADS then
          e.pointer := o.address;
          e.pointer_valid := true;
        end;
        e.remaining := e.remaining + o.count;
      end;
      waiting[o.queue] := true;
    end;

  case BIND:
    remove_op(n);
    if contexts[o.context].state != BINDING then
      error "bind for a context that is not being bound";
    end;
    if queue_bound(o.queue) | queue_table[o.queue].remaining = 0 then
      error "bind found its queue bound or empty";
    end;

    alias k : contexts[o.context] do
      k.state := BOUND;
      k.remaining := queue_table[o.queue].remaining;
      k.pointer := queue_table[o.queue].pointer;
      k.pointer_valid := queue_table[o.queue].pointer_valid;
      k.ahead := 0;
      k.quantum := QUANTUM;
    end;
    park_queue(o.queue);

  case UNBIND:
    remove_op(n);
    if contexts[o.context].state != UNBINDING then
      error "unbind for a context that is not being unbound";
    end;

    alias k : contexts[o.context] do
      queue_table[o.queue].remaining := k.remaining;
      queue_table[o.queue].pointer := k.pointer;
      queue_table[o.queue].pointer_valid := k.pointer_valid;
      waiting[o.queue] := k.remaining > 0 & FAULT != UNBIND_NOT_WAITING;
    end;
    free_context(o.context);
  end;
end;

rule "doorbell forward reaches its context"
  op_count > 0 & ops[0].forwarding
==>
begin
  alias o : ops[0]; k : contexts[ops[0].context] do
    if !bound_to(o.queue, o.context) then
      error "doorbell forward reached a context no longer bound to its queue";
    end;
    cover "doorbell forward lands on an unbinding context" k.state = UNBINDING;
    if k.remaining = 0 | FAULT = DOORBELL_ALWAYS_LOADS then
      cover "doorbell meets a tail read in flight" reads[o.context].valid & reads[o.context].tail;
      k.pointer := o.address;
      k.pointer_valid := true;
    end;
    k.remaining := k.remaining + o.count;
  end;
  remove_op(0);
end;

-- CONTEXTS

ruleset c : Context do
  rule "context issues a read"
    issue_allowed(c)
  ==>
  begin
    alias k : contexts[c]; q : contexts[c].queue do
      if k.pointer.stale then
        error "read of a stale next pointer";
      end;
      if k.pointer.queue != q | k.pointer.index != requested[q] then
        error "read of a WQE other than the queue's next";
      end;
      if requested[q] >= posted[q] then
        error "read of a WQE that is not posted";
      end;
      requested[q] := requested[q] + 1;

      reads[c].valid := true;
      reads[c].tail := k.remaining = 1;
      dma[c].state := READ_SENT;
      dma[c].queue := q;
      dma[c].index := k.pointer.index;
      rob[rob_count].queue := q;
      rob[rob_count].index := k.pointer.index;
      rob[rob_count].arrived := false;
      rob_count := rob_count + 1;

      k.remaining := k.remaining - 1;
      k.ahead := k.ahead + 1;
      k.quantum := k.quantum - 1;
      if reads[c].tail then
        k.pointer_valid := false;
        undefine k.pointer;
      end;
    end;
  end;

  rule "context reloads its quantum"
    reload_due(c)
  ==>
  begin
    cover "quantum used up with no other queue waiting" true;
    contexts[c].quantum := QUANTUM;
  end;
end;

-- DMA

ruleset c : Context do
  rule "DMA engine answers a read"
    dma[c].state = READ_SENT
  ==>
  begin
    alias d : dma[c] do
      d.state := HEADER_SENT;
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

  rule "header reaches the lane"
    dma[c].state = HEADER_SENT
  ==>
  begin
    if !reads[c].valid then
      error "header for a read index with nothing outstanding";
    end;
    if !bound_to(dma[c].queue, c) then
      error "header reached a context bound to another queue";
    end;

    alias k : contexts[c] do
      cover "unbind held for a late header"
        k.ahead = 0 & (k.remaining = 0 | (k.quantum = 0 & any_waiting()));
      cover "tail read returns a linked next pointer" reads[c].tail & !dma[c].next.stale;

      if !reads[c].tail | FAULT = TAIL_FOLLOWS_NEXT then
        k.pointer := dma[c].next;
        k.pointer_valid := true;
      elsif FAULT = TAIL_CLEARS_VALID then
        k.pointer_valid := false;
        undefine k.pointer;
      end;
    end;

    reads[c].valid := false;
    undefine reads[c].tail;
    undefine dma[c];
    dma[c].state := IDLE;
  end;
end;

-- REORDER

rule "reorder delivers its oldest WQE"
  rob_count > 0 & rob[0].arrived
==>
begin
  alias q : rob[0].queue do
    if rob[0].index != delivered[q] then
      error "WQE delivered out of list order";
    end;
    delivered[q] := delivered[q] + 1;
    releases[release_count] := q;
    release_count := release_count + 1;
  end;

  for i : 0 .. ROB_SLOTS - 2 do
    if i + 1 < rob_count then
      rob[i] := rob[i + 1];
    end;
  end;
  rob_count := rob_count - 1;
  undefine rob[rob_count];
end;

rule "release reaches the lane"
  release_count > 0
==>
var found : boolean;
begin
  found := false;
  for c : Context do
    if bound_to(releases[0], c) & contexts[c].ahead > 0 then
      found := true;
      alias k : contexts[c] do
        cover "unbind held for a late release"
          !reads[c].valid & k.ahead = 1
          & (k.remaining = 0 | (k.quantum = 0 & any_waiting()));
        cover "release overtakes its header" reads[c].valid & k.ahead = 1;
        k.ahead := k.ahead - 1;
      end;
    end;
  end;
  if !found then
    error "release for a queue with no read ahead";
  end;

  for i : 0 .. ROB_SLOTS - 2 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine releases[release_count];
end;

-- END OF TRAFFIC

rule "all WQEs delivered and the lane idle"
  !doorbell_pending
  & op_count = 0
  & (forall q : Queue do posted[q] = WQES & delivered[q] = WQES & !waiting[q] end)
  & (forall c : Context do contexts[c].state = FREE end)
==>
begin
end;

-- PROPERTIES

invariant "a queue is bound to at most one context"
  forall c1 : Context do forall c2 : Context do
    (c1 != c2 & is_bound(c1) & is_bound(c2)) -> contexts[c1].queue != contexts[c2].queue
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
    (is_bound(c) & contexts[c].remaining > 0 & !reads[c].valid) -> contexts[c].pointer_valid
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
