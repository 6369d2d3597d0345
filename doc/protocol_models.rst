Protocol models of the lane
===========================

A lane binds each active queue to a chase context, and the context walks the
queue's list with at most one read outstanding. Doorbells, binds and unbinds
pass through one read-modify-write pipeline on the queue table, headers come
back by read index and releases come back by queue. The ordering of these
events is the main hazard of the block, so we check the rules with two
explicit-state models before the lane RTL is trusted. The behaviour they must
give is set by the sections "Fetch rules" and "Requests that meet" of the
Interface of the work-request walker, and the lane ports by the Partition
interfaces.

Both models are written in Murphi and checked with rumur. ``make model`` (or
``make -C model``) runs them, and ``make -C model faults`` shows that each one
finds the rule faults planted in it. Since release 1.1 they follow the RTL's
UNBIND rule (review finding D3 in the *Design review*), where an UNBIND waits
only for an op of its own queue in stage 0 or 1 of the queue-table pipeline.

Models
------

``model/messages.m`` treats the lane and its neighbours as an asynchronous
system. The host links WQEs and rings doorbells, the lane turns doorbells,
binds and unbinds into pipeline ops, contexts send reads to the DMA engine,
the DMA engine answers with a header to the lane and data to the reorder, and
the reorder sends releases back in issue order. Every message is its own step,
so any delay and any interleaving is explored. Pipeline ops are computed in
order, each in one step. A doorbell for a bound queue then becomes a forward,
which reaches its context in a later step of its own. The model has no cycles,
so it takes one fact of the RTL's timing as given: a forward reaches its
context before any op that entered the pipeline after the doorbell's compute
stage computes. A message that its receiver does not expect (a header for a
free read index, a header for a context of another queue, a release for a
queue with no read ahead, a forward for a context no longer bound to its
queue, a bind or unbind for a context in the wrong state) is an error.

``model/lane_pipeline.m`` is the lane cycle by cycle. It holds the queue
table, the waiting map, the context array, the outstanding-read table, the
request register, the three stages of the queue-table pipeline and the two
registers that carry a forwarded doorbell to its context. Stage 0 reads the
table word, which stage 1 holds and stage 2 uses. In the cycle after stage 2
the forward reads the context's ``remaining``, and one cycle later it writes
the context, which is held from issue in both cycles. One rule is the clock
edge, and every register takes its next value from the values before the
edge. The inputs (doorbell, header, release) are set by the environment
between edges, so every combination of events in one cycle is reached. Only
the stalls and bypasses of the lane's rules are modelled:

* A DOORBELL or BIND waits while an op on its queue is in stage 0, 1 or 2.
* An UNBIND waits while an op on its queue is in stage 0 or 1.
* A context issues only when the request register is free and no forward to
  it is on its way.

In both models the host writes the next pointer of a queue's last WQE when it
posts the WQE after it, before it rings. The DMA engine reads that pointer
when it answers, so the header of a tail read carries either the linked
pointer or a stale one. The read index is the context number.

Size
----

The models check the smallest size at which every collision of the rules
appears, including queues that contend for contexts.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - constant
     - value
     - reason
   * - ``QUEUES``
     - 3
     - more queues than contexts, so a used-up quantum must hand a context over
   * - ``CONTEXTS``
     - 2
     - two contexts race for queues and for the pipeline
   * - ``WQES``
     - 2
     - a list has a non-tail read, a tail read, and a doorbell during the tail
   * - ``QUANTUM``
     - 1
     - the quantum runs out on every read
   * - ``AHEAD_LIMIT``
     - 2
     - a context reaches its limit within one list

The check runs a second time with 2 queues and lists of 3 WQEs, where a
doorbell can post part of a list and a context can have work left after a
tail read.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - how it is checked
   * - ownership
     - A queue is bound to at most one context. A header reaches only the
       context that issued its read, still bound to the read's queue. A
       release finds a context bound to its queue with a read ahead. A
       doorbell forward finds its context still bound to its queue. Every
       read ahead of a queue belongs to the context bound to that queue.
   * - pointer
     - Each read is of the queue's next WQE in list order and never of a
       stale next pointer. A context or unbound queue with work and no read
       outstanding holds a valid pointer.
   * - order
     - The reorder delivers the WQEs of each queue in list order, each once.
       Every posted WQE is requested, or counted in exactly one place (a
       context, the queue table or a doorbell not yet applied).
   * - deadlock
     - A quiescent lane (no op, message or input pending and nothing that can
       issue, bind, unbind or reload) has delivered every posted WQE. A
       liveness property requires that from every reachable state all posted
       WQEs can still be delivered. The message model also fails on a state
       with no enabled rule.

Covers make sure that the review cases are reached. A cover that is never hit
fails the run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - cover
     - case
   * - unbind held for a late header
     - R1, the unbind waits for an outstanding read
   * - unbind held for a late release
     - R1, the unbind waits for a release
   * - release overtakes its header
     - the release of a read reaches the lane before its header
   * - doorbell meets a tail read in flight
     - R2
   * - doorbell forward in the same cycle as a tail issue
     - R2 at one edge (cycle model)
   * - doorbell forward in the same cycle as a tail header
     - R2 at one edge (cycle model)
   * - quantum used up with no other queue waiting
     - the quantum reloads
   * - waiting map empties while a quantum is used up
     - the last waiting queue is bound while a context sits at quantum 0
   * - unbind written back after the waiting map emptied
     - the unbind that the waiting queue caused completes anyway (cycle
       model)
   * - quantum unbind while every context is bound
     - the quantum hands a context over to a waiting queue
   * - unbind waits for its queue in stage 1
     - the UNBIND rule holds an UNBIND (cycle model)
   * - unbind enters past a doorbell of its queue in stage 2
     - the UNBIND rule lets an UNBIND pass a doorbell that forwards (cycle
       model)
   * - unbind enters past a doorbell of another queue in stage 2
     - the case that the RTL held back before release 1.1 when both queues
       share a bank (cycle model)
   * - unbind enters past a doorbell of its queue being forwarded
     - the same pass in the message model
   * - doorbell forward lands on an unbinding context
     - the forward that an UNBIND passed reaches the context ahead of the
       UNBIND's compute stage

Results
-------

Both models pass at both sizes of the check, and every cover is hit. The runs
below are of the models at commit 0361c3c, on one thread. The whole ``make -C
model THREADS=1``, with translation and compilation, took 7 minutes 49
seconds. The models before release 1.1 (commit 025b996) are given on the same
machine and thread count for comparison. The three pipeline stages and the
forward registers make the cycle model about three times larger.

.. list-table::
   :header-rows: 1
   :widths: 20 26 18 18 18

   * - model
     - size
     - states, before 1.1
     - states
     - time (before 1.1)
   * - ``messages``
     - 3 queues, lists of 2
     - 87,351
     - 117,324
     - 11 s (7 s)
   * - ``lane_pipeline``
     - 3 queues, lists of 2
     - 175,116
     - 491,652
     - 244 s (75 s)
   * - ``messages``
     - 2 queues, lists of 3
     - 94,847
     - 244,104
     - 18 s (7 s)
   * - ``lane_pipeline``
     - 2 queues, lists of 3
     - 182,334
     - 562,194
     - 166 s (44 s)

We also ran wider sizes once with ``SET``. None found an error. Three of
them were repeated on the models of release 1.1 (commit 0361c3c, one thread).
The other two were run only on the models before release 1.1, on 2 threads.
The cycle model at 3 queues with lists of 3 took half an hour then and would
take several times longer now, well over the budget of five minutes for a
run, so the check splits that size into the two above.

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 14 14

   * - model
     - size
     - states
     - time
     - models
   * - ``messages``
     - 3 queues, 3 contexts, lists of 2
     - 540,481
     - 76 s
     - release 1.1
   * - ``messages``
     - 2 queues, lists of 3, quantum 2
     - 223,026
     - 14 s
     - release 1.1
   * - ``lane_pipeline``
     - 2 queues, lists of 3, quantum 2
     - 652,724
     - 188 s
     - release 1.1
   * - ``messages``
     - 3 queues, lists of 3
     - 3,443,967
     - 231 s
     - before 1.1
   * - ``lane_pipeline``
     - 3 queues, lists of 3
     - 5,836,776
     - 29 min
     - before 1.1

What the models leave out
-------------------------

* One lane only, with no tags, no reorder slot memory and no tag ring. The
  reorder is a queue of reads in issue order, and a read is answered in one
  step that stands for both beats.
* Sizes. The lane has 512 queues, 64 contexts, an ahead limit of 4 and an
  8-bit ``QUANTUM``. The models have 2 or 3 queues, 2 contexts, lists of 2 or
  3 WQEs, an ahead limit of 2 and a quantum of 1. A context reaches either
  limit the same way.
* Data widths. Addresses are a queue and a list index, or a stale mark.
  ``remaining`` never wraps, and a doorbell never has a count of zero,
  because the top drops those.
* Configuration packets, ``QUANTUM`` changes, BIST and its hold of the
  pipeline, resets and the TAP.
* Timing in the message model, which takes the forward's lead over a later
  op from the RTL (see *Models*).
* Parts of the cycle model's timing:

  * The table write, the waiting-map update and the load or vacate of the
    context happen at the edge that ends stage 2. The RTL registers them there
    and applies them one edge later.
  * The RTL holds a DOORBELL or BIND while any op of the same bank is in
    stage 2, because that op's write takes the bank's single port. The model
    holds it only for an op of its own queue. Bank conflicts and the port are
    not modelled.
  * A context that passes its unbind test enters the pipeline at the same
    edge. The RTL moves it to UNBINDING first and offers the UNBIND two
    cycles later. The context neither issues nor reloads in those cycles, and
    a forward may still reach it. In the model a context whose UNBIND is held
    by stage 0 or 1 stays BOUND, so it may still issue or reload when a
    forward or an empty waiting map allows it.
  * The unbind test and the quantum reload read the waiting map directly.
    The RTL reads a registered copy one cycle old.
  * The arbiter may pick any op that may enter. The RTL gives an UNBIND
    priority over a BIND and a BIND over a DOORBELL.
  * The host has one doorbell on the channel at a time, where the lane
    queues four. The lane takes them in order, so more would add no ordering
    of its own.
* The bound of ``QUANTUM`` WQEs before a waiting queue gets its turn, the
  unbind latency, and the rate and latency targets. The liveness property
  says that delivery can always still happen, not that a fair arbiter makes
  it happen.

Rules for the specification
---------------------------

The first two rules changed the lane's rules as written before the models.
The others fix what the rules left open. Rules 4 and 5 are written for the
three-stage pipeline of release 1.1.

#. A doorbell forwarded to a context reads its ``remaining`` in the cycle
   after the doorbell's compute stage, so after an issue at the edge that
   ends that stage. When the issue is the tail read, the doorbell's address
   is loaded and ``pointer_valid`` is set, over the clear of the tail issue.
   Tested on ``remaining`` before the issue, the doorbell's address is
   dropped, the tail header's pointer is ignored and the context keeps work
   with no pointer, so the queue hangs (fault 9, bench case
   ``review_r2_same_cycle``).
#. A BIND never finds its queue bound or empty, because it picks only a
   queue that has no op in flight, clears that queue's waiting bit when it
   enters the pipeline, and reserves its free context at the same time. The
   abort is unreachable under these rules. The RTL should state it as an
   assertion, not as logic. A pick from a delayed copy of the waiting map
   would make the abort reachable, and that case is not modelled.
#. The read index is the context number. A context has at most one read
   outstanding, so the outstanding-read table needs one entry a context and
   a header finds its context without a search.
#. A DOORBELL or BIND reads the table word in stage 0, so it waits while an
   op on the same queue is anywhere from stage 0 to the write-back of stage
   2. Without this stall two doorbells of one queue read the same word and
   one count is lost (fault 8, bench case ``review_doorbell_burst``).
#. An UNBIND reads no table word. It waits only while an op on its queue is
   in stage 0 or 1. A doorbell of its queue in stage 2 when the UNBIND
   enters forwards to the context, and the forward writes the context two
   cycles later, one cycle before the UNBIND's own stage 2 reads it. The
   UNBIND then writes back the doorbell's WQEs and its queue waits again.
   From the cycle it enters, the UNBIND's context issues nothing and does not
   reload its quantum. The models find no counterexample to this rule. An
   UNBIND that passed a doorbell in stage 1 would read the context in the
   same cycle as the forward writes it, and the doorbell's WQEs would be lost
   with the context (fault 10, bench case ``review_unbind_doorbell``).
#. The unbind test, the issue test and the quantum reload use the waiting map
   and the context as they were before the edge. An UNBIND that entered for
   a used-up quantum completes even when the waiting map empties before its
   compute stage. Its queue then waits again and is bound again. This costs
   a rebind and loses no WQE.
#. The lane must not expect the header of a read before its release, because
   they reach the lane by different paths. The unbind waits for both, so
   either order is safe.
#. Within one edge a context applies the issue, then the header, then the
   release, then the doorbell forward, then the quantum reload. An issue and
   a forward's write never meet on one context, because the context is held
   from issue while its forward is on its way. Without the hold an issue
   can fall between the forward's read and write of ``remaining``. The WQE
   it reads then stays counted, and the context takes its tail read for a
   middle one and follows a stale next pointer. An issue at the edge of the
   write overrides it, and the doorbell's WQEs are lost (fault 11, bench
   case ``review_forward_issue``). A
   non-tail header and a load of a doorbell address never meet in one cycle,
   since ``remaining`` is at least 1 after a non-tail issue. The model checks
   this.
#. The pipeline arbiter may pick any op that is allowed to enter. The models
   take every choice, and never leave the pipeline idle while an op can
   enter. A doorbell held by rule 4 holds the doorbell channel, but a BIND
   or UNBIND of another queue may pass it.

Review cases for the bench
--------------------------

Each counterexample of a planted fault, the finding of rule 1 and the state
that rule 5 is about are given below as cases for the bench's ``review`` run.
The last two cases are in the bench's ``review`` run, as the tasks
``unbind_doorbell_sweep`` and ``forward_issue_sweep`` on lane 0 (commit
98efb42), where they pass. We planted faults 10 and 11 in copies of the RTL of
that commit, an UNBIND that ignores stage 1 (``unbind_blocked`` without its
stage-1 term) and a context that issues during its forward
(``eligible`` without ``forward_hold``). The sign-off's bench run failed on
both. The first failed ``review``, ``random`` with ``seed=2`` and ``quantum`` at the
ports (a read of a wrong list address, and 64 WQEs never requested). The
second failed ``review``, ``reset_core`` and ``random`` with ``seed=1`` on a
context assertion, and ``random`` with ``seed=2`` and ``bist_traffic`` at
the ports (a read past the end of a list). Before they went into the bench,
both cases had been run once in a copy of it, on the RTL of commit e5bcad2
with the sign-off's simulator. A probe in that copy showed the
first case offer the UNBIND with queue 4's doorbell in stage 1 and queue 12's
in stage 2 (d = 0), and with queue 4's in stage 0 (d = 1), and then launch it
past queue 4's doorbell in stage 2. The second case held a ready context for
its forward in two of its runs. All queues are in lane 0 (for
example queues 4, 8 and 12) and ``QUANTUM`` is written to 1 first unless the
case says otherwise. Every case expects each posted WQE to be requested from
its list address and delivered exactly once in list order, ``DROPPED`` to stay
0 and the walker to drain after the last completion.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - case
     - stimulus
     - expected outcome
   * - ``review_r1_late_header``
     - Post one WQE on queue 4, send beat 1 of its read at once and beat 0
       300 cycles later. Meanwhile post 2 WQEs on queues 8 and 12, so that a
       free context is wanted.
     - Queue 4's context stays bound until its header arrives. The late
       header changes no other queue's reads. At the walker's ports the
       release cannot come before beat 0, so a lane-level bench should also
       drive ``rel_valid`` before ``hdr_valid`` for one read.
   * - ``review_r1_late_release``
     - Post one WQE on queue 4, answer it at once and hold ``wqe_ready`` low
       for 300 cycles. Meanwhile post 2 WQEs on queues 8 and 12.
     - Queue 4's context stays bound until its WQE leaves. Every release is
       counted in ``RELEASED`` against the right queue.
   * - ``review_r2_tail_read``
     - Post one WQE on queue 4 whose next pointer holds an address that is in
       no list. While its read is outstanding, post 2 more WQEs with a
       doorbell, then answer the read.
     - The new WQEs are read from the doorbell's address. The stale address
       never appears on ``rreq``.
   * - ``review_r2_same_cycle``
     - As ``review_r2_tail_read``, but sweep the doorbell's transfer over 32
       consecutive cycles around the ``rreq`` transfer of the last posted
       WQE, one run per cycle.
     - The same outcome at every offset. When the doorbell comes before the
       tail read, the new WQEs may instead be reached by the linked next
       pointer.
   * - ``review_quantum_alone``
     - Post 6 WQEs on queue 4 and nothing on any other queue.
     - All 6 are fetched. The quantum reloads while no queue waits.
   * - ``review_quantum_handover``
     - Occupy every context but one with long lists. Post 4 WQEs on queue 4,
       and once its first read is issued post 2 WQEs on queue 8.
     - Queue 4 unbinds after its quantum with work left, queue 8 is served,
       then queue 4 is bound again and finishes.
   * - ``review_doorbell_burst``
     - With queue 4 idle, send 4 doorbells of one WQE each for it on
       consecutive cycles, then 4 more while it is being served.
     - The count of every doorbell is kept. The first WQE is read from the
       first doorbell's address, and a later doorbell's address is used only
       when every earlier WQE had been requested.
   * - ``review_unbind_doorbell``
     - Post one WQE on queue 4 and hold ``wqe_ready`` low once it is read.
       Raise ``wqe_ready`` so that beat 1 is transferred at edge E. Transfer
       a doorbell of one WQE for queue 12 (the same bank) at edge E + d - 1
       and one for queue 4 at edge E + d. Repeat for d from -3 to 3, and
       record the measured d of every run.
     - At the lane, d = 0 puts queue 4's doorbell in stage 1 and queue 12's
       in stage 2 when the UNBIND is first offered, and d = 1 puts queue 4's
       in stage 0. Each run reads the new WQE of queue 4 once, from its
       doorbell's address. The runs must include d = 0 and d = 1.
   * - ``review_forward_issue``
     - Post 6 WQEs on queue 20 with a DMA latency of 20 cycles. Once its
       second read is transferred, wait d cycles and post one more. Repeat
       for d from 0 to 31.
     - Every run reads exactly 7 WQEs of queue 20 in list order, none past
       the list.

Planted faults
--------------

Each fault is a number written over the constant ``FAULT`` in a copy of the
model. A fault counts as found when the run ends with an error trace or a
liveness violation. An unhit cover alone does not count.

.. list-table::
   :header-rows: 1
   :widths: 6 24 34 36

   * - fault
     - name
     - planted change
     - found by
   * - 1
     - ``UNBIND_OUTSTANDING``
     - unbind allowed with a read outstanding
     - header reached a context bound to another queue
   * - 2
     - ``UNBIND_AHEAD``
     - unbind allowed with releases still to come
     - every read ahead belongs to the context bound to its queue
   * - 3
     - ``TAIL_CLEARS_VALID``
     - a tail header clears ``pointer_valid``
     - work with no read outstanding has a valid pointer
   * - 4
     - ``TAIL_FOLLOWS_NEXT``
     - a tail header loads its next pointer
     - read of a stale next pointer
   * - 5
     - ``NO_RELOAD``
     - the quantum is never reloaded
     - a quiescent lane has delivered every posted WQE
   * - 6
     - ``DOORBELL_ALWAYS_LOADS``
     - a doorbell loads its address although work is left
     - read of a WQE other than the queue's next
   * - 7
     - ``UNBIND_NOT_WAITING``
     - the unbind write-back leaves the waiting bit clear
     - an unbound queue with work is waiting or being bound
   * - 8
     - ``NO_QUEUE_STALL``
     - ops enter with an op on their queue in flight (cycle model only)
     - every posted WQE is requested or counted exactly once
   * - 9
     - ``FORWARD_BEFORE_ISSUE``
     - the forward tests ``remaining`` in stage 2, before an issue at the
       edge that ends it (cycle model only)
     - work with no read outstanding has a valid pointer
   * - 10
     - ``UNBIND_IGNORES_STAGE_1``
     - an UNBIND enters with an op on its queue in stage 1 (cycle model)
     - every posted WQE is requested or counted exactly once
   * - 10
     - ``UNBIND_BEFORE_COMPUTE``
     - an UNBIND enters with an op on its queue not yet computed (message
       model)
     - doorbell forward reached a context no longer bound to its queue
   * - 11
     - ``NO_FORWARD_HOLD``
     - a context may issue while its forward is on its way (cycle model
       only)
     - every posted WQE is requested or counted exactly once

Faults 1 to 7 are found by the same property in both models. The
counterexample of fault 10 in the cycle model takes 20 steps. A queue with one
WQE is bound, a doorbell of one more WQE enters the pipeline at the edge where
the context issues its read, the header and the release come back, and the
UNBIND enters with the doorbell in stage 1. The forward then writes the
context at the edge where the UNBIND's stage 2 frees it, and the doorbell's
WQE is counted nowhere. In the message model the UNBIND computes before the
forward arrives, and the forward finds a free context.

All 19 planted faults were found in 3 minutes 52 seconds on one thread, at
commit 0361c3c.

Running
-------

``make -C model`` translates each model to C with rumur (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it on ``THREADS``
threads, 2 unless set. It fails on any error, unhit cover or failed liveness
property. ``SET`` overrides constants of one run, for example
``make -C model run-lane_pipeline SET="QUANTUM=2 WQES=3"``. Builds, logs and
counterexample traces go to ``build/model``. The runs are not part of CI.
