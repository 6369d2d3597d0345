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

The miss stands in the open items under ``rate-many-queues`` with its
figure, the interface specification's rate rule gives the measured figure,
and the README's table of targets lists it as not met.
