Rate with more than 64 active queues a lane
============================================

The requirement asks for one WQE every two cycles with a 512-cycle host
round trip. The bench's workload run holds 64 active queues in every lane
and delivers 500 WQEs per 1,000 cycles. Bench run ``rate_many`` holds 80 to
99 active queues in every lane (341 queues with seed 1), each posting 26 WQEs,
with the DMA model's latency of 500 cycles to beat 0, both ready inputs high
and ``QUANTUM`` at 16. It measures 8,000 cycles from 3,000 cycles after the
last doorbell.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - seed
     - WQEs per 1,000 cycles
     - worst 1,000 cycles
   * - 1
     - 496
     - 468
   * - 11
     - 495
     - 464
   * - 12
     - 495
     - 464
   * - 13
     - 496
     - 472

The figures are the same in the simulator and in Verilator, and on the RTL
before and after commit 3725940 (``make bench-seeds-rtl``, ``make
rate-many-queues``). A longer run with every queue kept supplied, made with
a scratch change of the bench that is not kept, read 497 to 498.

On 32 mixes of queues
---------------------

One seed gives one mix of queues, and the figures move with the mix. So
``rate_many`` ran alone on seeds 1 to 32, on the RTL under the simulator,
each seed from a two-state start drawn from it, with the file list and start
of ``make bench-seeds-rtl`` (the RTL of release 1.5). Every run passed.
Seeds 1 and 11 to 13 give the rows of the table above. The worst 1,000
cycles are sought at every start cycle of the 8,000.

.. code-block:: text

   seed   queues  WQEs in 8,000  worst 1,000 cycles
      1      341            3969                 468
      2      338            3973                 473
      3      334            3967                 467
      4      341            3967                 467
      5      334            3967                 467
      6      334            3967                 467
      7      342            3971                 471
      8      342            3965                 465
      9      339            3967                 467
     10      338            3965                 465
     11      341            3964                 464
     12      342            3964                 464
     13      335            3972                 472
     14      336            3970                 470
     15      335            3970                 470
     16      339            3968                 468
     17      336            3965                 465
     18      336            3969                 469
     19      340            3968                 468
     20      337            3966                 466
     21      338            3968                 468
     22      336            3970                 470
     23      337            3969                 469
     24      334            3970                 470
     25      335            3965                 465
     26      338            3970                 469
     27      335            3966                 466
     28      339            3969                 469
     29      339            3965                 464
     30      334            3973                 473
     31      334            3966                 466
     32      341            3966                 465

The lowest are 3,964 WQEs in 8,000 cycles (495.5 per 1,000) and 464 in the
worst 1,000 cycles; the highest 3,973 and 473.

The bench draws 334 to 342 queues in all, where the rule's 80 to 99 a lane
allow 320 to 396. A scratch copy of the bench that draws the total from 320
to 396 (one line changed, not kept) ran on seeds 1 to 64 in the same way.
Every run passed, with 320 to 396 queues: 3,961 to 3,981 WQEs in 8,000
cycles (495.1 to 497.6 per 1,000) and 461 to 480 in the worst 1,000 cycles.
The lowest came with 336 queues (seed 49), and more queues than 380 gave
the highest figures.

The interface specification's rate rule therefore gives a floor at
``QUANTUM`` 16 below every figure of the 96 runs, at least 495 WQEs per
1,000 cycles and at least 460 in any 1,000 cycles, and so do the README and the open items. The release
run's own measurement, seed 1, stays in the README's table of targets as
that run's: 496 and 468.

At QUANTUM 1
------------

At ``QUANTUM`` 1 every turn ends after one WQE, so every WQE carries a turn
change. The bench has no run at that load, so a scratch copy of the bench
(not kept) replaced the body of ``rate_many``: ``QUANTUM`` written to 1 by a
configuration packet after the start, then 96 queues drawn in every lane
(384 in all), each posted 24 WQEs in one doorbell, with the same DMA model
(500 cycles to beat 0, beat 1 one cycle later) and both ready inputs high.
It counts WQEs at beat 1's transfer over the 10,000 cycles that begin 3,000
cycles after the last doorbell's transfer, and seeks the worst 1,000 cycles
at every start cycle. Each run then drains and checks every WQE and the
counters as ``rate_many`` does. The doorbells went in three orders: the
queues shuffled by the bench's generator, all of lane 0 first then lane 1
and so on, and the lanes taken in turn. Runs on the RTL of release 1.5
under the simulator, each seed from a two-state start drawn from it, with
the file list of ``make bench-seeds-rtl``. Every run passed.

.. code-block:: text

   doorbell order     seeds   WQEs in 10,000 cycles   worst 1,000 cycles
   shuffled           1-64    4,772 to 4,787          475 to 476
   lane by lane       1-96    4,766 to 4,777          471 to 474
   lanes in turn      1-32    4,783 to 4,793          476 to 478

Over the 192 runs the rate is 476.6 to 479.3 WQEs per 1,000 cycles, and
471 to 478 in the worst 1,000 cycles. With ``QUANTUM`` written to 0, the
lane-by-lane order on seeds 1 to 32 gave the same figures as ``QUANTUM`` 1,
run for run. A turn change idles the context about 23 cycles on a 512-cycle
loop, and 500 x 512 / 535 is about 478, which these figures match.

The interface specification's rate rule gives a floor below every figure of
the 192 runs, at least 476 WQEs per 1,000 cycles and at least 470 in any
1,000 cycles, and so do the README and the open items. No other value of
``QUANTUM`` between 1 and 16 was run.

Cause
-----

``make rate-study`` binds a probe into every chase context for seed 1 and
splits the contexts' time in the measuring window:

.. code-block:: text

   state                              lane 0   lane 1   lane 2   lane 3      all
   BOUND, read outstanding             99.32    99.06    98.95    99.31    99.16
   BOUND, ready for the grant           0.37     0.38     0.36     0.38     0.38
   BOUND, idle until ahead == 0         0.12     0.12     0.12     0.12     0.12
   BINDING                              0.07     0.07     0.07     0.07     0.07
   UNBINDING                            0.07     0.07     0.07     0.07     0.07
   FREE, a queue waiting                0.03     0.27     0.40     0.03     0.18

   step (cycles, min/mean/max)          all 256 turn changes
   last header -> last release          10/10.0/10
   release -> unbind test               1/1.0/1
   test -> launch                       2/2.0/2
   launch -> vacate                     4/4.0/4
   vacate -> pick                       2/14.4/62
   pick -> load                         5/5.8/17
   load -> first issue                  1/1.0/1
   total, last header -> issue          25/38.3/85

* At 500 WQEs per 1,000 cycles the WQE port moves a beat every cycle, and
  256 contexts each with a 512-cycle loop give exactly that rate
  (*Specification*, Throughput). The walker has no spare capacity, so an idle
  context cycle is lost for good.
* A turn change takes at least 25 cycles from the turn's last header to the
  next queue's first read, where a read follows a header in 2 cycles within a
  turn. The context waits 10 cycles for the turn's last release, then 13 in
  the UNBIND and the BIND.
* Every queue starts together, so the turn ends of a lane fall within 8
  cycles of each other. The binder takes one BIND every 3 cycles, and the
  later contexts of such a burst stay free for up to 62 cycles.

Mend
----

No small change restores 500. Dropping the wait for the last release or
merging the UNBIND and the BIND still leaves a gap at every turn change, and
the full WQE port never makes it up. A gap-free turn change needs a second
queue slot in every context, bound while the last read of the turn is in
flight and swapped in at its header, with a second release match. That is
about 100 flops a context, some 10,000 cells a lane, and it rewrites the
unbind sequence of the interface specification, so it is not made here.

The miss stands in the open items under ``rate-many-queues`` with the
floors above at ``QUANTUM`` 16 and 1, the interface specification's rate
rule gives the same floors, and the README's table of targets lists the
release run's figure as not met.
