Bench, seeds and protocol models for release 1.2
================================================

Protocol models
---------------

Both models were brought to the UNBIND rule that the RTL has had since
release 1.1 (an UNBIND waits only for an op of its own queue in stages 0 and
1), in commits b32369c and 0361c3c. ``make -C model THREADS=1`` on commit
0361c3c took 7 min 49 s and passed at both sizes with every cover hit, and
``make -C model faults`` found all 19 planted faults in 3 min 52 s. The
checker is the Debian package rumur (2025.02.02-1).

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 12 18

   * - model
     - size
     - states (rules fired)
     - time
     - before, commit 025b996
   * - messages
     - 3 queues, lists of 2
     - 117,324 (466,962)
     - 11 s
     - 87,351 states, 7 s
   * - lane_pipeline
     - 3 queues, lists of 2
     - 491,652 (6,322,257)
     - 244 s
     - 175,116 states, 75 s
   * - messages
     - 2 queues, lists of 3
     - 244,104 (1,083,935)
     - 18 s
     - 94,847 states, 7 s
   * - lane_pipeline
     - 2 queues, lists of 3
     - 562,194 (5,212,961)
     - 166 s
     - 182,334 states, 44 s

Wider sizes were run once on the new models: messages with 3 contexts
(540,481 states, 76 s), messages with 2 queues, lists of 3 and quantum 2
(223,026 states, 14 s) and lane_pipeline at that size (652,724 states,
188 s). The two widest runs of before (messages and lane_pipeline at 3 by 3,
29 minutes before the change) were not run again.

No counterexample was found on the RTL's rule. The new faults 10 (an UNBIND
that passes stage 1) and 11 (an issue during a forward) each give a trace,
and both traces are cases of the bench's ``review`` run (commit 98efb42).
With either fault planted in a copy of the RTL, the sign-off's bench failed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - planted in the RTL
     - runs that failed
   * - ``unbind_blocked`` without its stage-1 term
     - ``review``, ``random`` with ``seed=2`` (a read of a wrong list
       address) and ``quantum`` (64 WQEs never requested)
   * - ``eligible`` without ``forward_hold``
     - ``review``, ``reset_core``, ``random`` with ``seed=1`` (a context
       assertion), ``random`` with ``seed=2`` and ``bist_traffic`` (a read
       past the end of a list)

Seeds
-----

Under the project's simulator each process has its own random generator,
seeded from the simulator's own seed, and the bench's ``$urandom(seed)`` ran
in a process that draws nothing, so ``+seed`` changed no draw. Every draw now
comes from the bench's own generator, seeded from ``+seed`` (commit 28e518b),
and each run ends with a signature of its stream. ``make bench-seeds`` runs
each of the 11 tests on its listed seeds and on seeds 11, 12 and 13 (45 runs)
in four configurations, on commit d6b862f with the lane of the write-word ECO:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - configuration
     - result
   * - RTL, project's simulator, start drawn from each run's seed
     - 45 of 45 passed, every seed's stream its own
   * - RTL, the sign-off's simulator
     - 45 of 45 passed, every stream equal to the project's simulator's
   * - synthesized netlists of all levels, one random start
     - 45 of 45 passed, every stream equal to the RTL's
   * - routed netlists of all levels, one random start
     - 45 of 45 passed, every stream equal to the RTL's
   * - ``bench-seeds-fault``, the bench patched to ignore ``+seed``
     - failed as it must: ``test=chase seeds 1 and 2 drew the same random
       stream``

The new seeds found no failure. From a four-state start (every flop unknown)
the RTL's ``chase`` run does not drain under the project's simulator: after
the first doorbell the lane's ``pending_remaining``, an OR over the contexts'
counts, which have no reset, turns unknown, and the queue is never read. It
passes from every two-state start, as the sign-off's runs start. Whether this
is the simulator's pessimism about unknown values or a start-up hazard is not
settled, and it stays open.

Run time
--------

CPU seconds of each run under the sign-off, before (release 1.1's bench) and
after commit 28e518b, on a machine with a load of 6 to 13, where repeats vary
by up to half. The cases of commit 98efb42 add 9 us of simulated time to
``review`` (2.7 s of CPU alone).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - run
     - top before
     - reorder before
     - top after
     - lane after
     - reorder after
     - simulated (us)
   * - workload
     - 0.97
     - 1.02
     - 0.99
     - 0.90
     - 0.87
     - 9 to 9
   * - chase
     - 0.14
     - 0.10
     - 0.15
     - 0.10
     - 0.08
     - 1 to 1
   * - bist
     - 2.34
     - 2.90
     - 1.78
     - 1.93
     - 1.59
     - 20 to 16
   * - bist_fail
     - 3.15
     - 3.65
     - 2.66
     - 2.26
     - 2.06
     - 17 to 12
   * - random, seed 1
     - 2.16
     - 2.54
     - 1.15
     - 1.37
     - 1.28
     - 21 to 14
   * - random, seed 2
     - 2.20
     - 3.02
     - 1.55
     - 1.38
     - 1.12
     - 20 to 14
   * - reset_core
     - 3.61
     - 4.04
     - 2.64
     - 2.33
     - 2.03
     - 21 to 21
   * - reset_tap
     - 6.38
     - 6.86
     - 3.08
     - 3.07
     - 3.07
     - 57 to 35
   * - review, seed 6
     - 3.65
     - 3.50
     - 1.93
     - 1.79
     - 1.76
     - 35 to 19
   * - bist_traffic
     - 2.19
     - 2.23
     - 1.52
     - 1.65
     - 2.05
     - 17 to 13
   * - quantum
     - 6.53
     - 7.88
     - 3.29
     - 3.13
     - 3.13
     - 64 to 34
   * - late_completion
     - 0.52
     - 0.59
     - 0.49
     - 0.46
     - 0.52
     - 5 to 5
   * - total
     - 33.8
     - 38.3
     - 21.2
     - 20.4
     - 19.6
     - 287 to 193

What each shortened run still covers:

* ``quantum``: a crowded lane of 72 queues with 12 or 5 WQEs, its tail at a
  latency of 30 to 60 cycles; the QUANTUM 1 turn check on 80 queues of 4 WQEs
  over 2,000 rounds; all 64 unbind turns of lane 0 and the first 20 of lanes 1
  to 3, which still keep the queue-table pipeline busy (with 12, top mutant 93
  survived); the QUANTUM 1 and 0 phase with 3 and then 2 WQEs a queue.
* ``reset_tap``: all 59 offsets of the crossing sweep, each with one WQE at a
  latency of 10 cycles and the next request parked in Pause-DR. BIST_STATUS
  is read at every 16th offset (every 8th before). The TRST and TMS section
  keeps latencies up to 200 cycles and a backlog of 40. The section with both
  resets together moved to ``reset_core``.
* ``reset_core``: rounds of 1,500 traffic cycles, with every count-bit check
  kept, since the reference model now links long doorbells as the walker
  reads them. It ends with 1,500 cycles of traffic.
* ``review``: R1 with 120 queues of 2 and 2 WQEs, R2 with 30 and 20
  doorbells, 24 rounds of races, the sustained rate unchanged (a shorter warm
  up failed the rate), the long doorbells past 255 at a latency of 4, and the
  two cases of the protocol models.
* ``random``: 9,000 traffic cycles (16,000 before) on each seed.
* ``bist_traffic``: 1,500 cycles of service after BIST.
* ``bist`` leaves the later request and the TRST keep-result check to
  ``bist_fail``, which has fail flags to lose, and ``bist_fail`` leaves the
  identification scans to ``bist``.

With every caught mutant's log read, each was caught by a bench message or an
assertion and none by a time-out. From ``--only design,bench,coverage,mutants``
at each level before commit 98efb42:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 14 14 22

   * - level
     - lines
     - branches
     - all mutants
     - control
     - survivors
   * - top
     - 99.4% (1007/1013)
     - 99.0% (501/506)
     - 28/30
     - 20/20
     - 2, 27
   * - lane
     - 99.6% (452/454)
     - 99.5% (204/205)
     - 29/30
     - 20/20
     - 11
   * - reorder
     - 100% (294/294)
     - 100% (137/137)
     - 28/30
     - 19/20
     - 7, 25, 105

Reorder control mutant 109 (the entry-2 term of ``fifo_head_last`` stuck at
0) was proved equivalent by the sign-off in both reorder runs (6.6 s and
5.5 s of a 14 s limit), so it was neither caught nor a survivor. No port can
show it: the beat FIFO fills in pairs from entry 0, so entries 0, 2 and 4 only
hold a beat 0 with a last flag of 0. It was "caught" in release 1.1's run by a
time-out of its runs and survived in another run. With every run now far below
the limit, a machine on which the proof misses its limit leaves it a survivor,
not a time-out. The constant flags are review finding D5.
