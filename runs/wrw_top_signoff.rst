Sign-off of the routed top
==========================

The second layout of the top was built after the top's reset synchronizer
went to three flops and the partitions' views were written again from their
routed layouts. It adds one clock buffer in front of each partition's clock
pin (see *Floorplan of the top level*, section "Clock tree") and repairs hold
to 8 ps. The whole sign-off run took 31 minutes on 8 threads, most of it in
drc (1,841 s) and the mutants (1,598 s).

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - outline
     - 495.5 x 248.4 um, 80.6% used by cells, taps and partitions
   * - top cells (no taps or fillers)
     - 31,428 placed, 4,390 um2
   * - router violations, drc violations
     - 0, 0 (225,965 markers of rules that stock blocks break too)
   * - wire length
     - 385,341 um
   * - power at the bench's workload
     - 16.6 mW of the top's own cells (the partitions' power is not yet known
       at this level)
   * - static drop
     - 0.39% (2.7 mV), limit 2%

Timing
------

Sign-off extracts the routed top and times it with the partitions' routed
views, at each mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mode
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - func
     - +18.9
     - +29.1
     - +104.2
     - +17.5
     - +146.6
     - +10.1
   * - bist
     - +18.9
     - +29.1
     - +104.2
     - +17.5
     - +146.6
     - +10.1
   * - shift
     - +462.2
     - +29.1
     - +606.4
     - +17.5
     - +690.0
     - +10.1

Slack is in ps. The worst setup paths run from ``rreq_ready`` into the request
arbiter's output buffer, which carries hold buffers for its minimum input
delay of 0. The clock reaches the top's registers with 18 ps of skew, and
the port registers within 11 ps of the mean arrival.

Flat timing on the same layout, worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +13.1
     - +23.1
     - +141.2
     - +9.8
   * - bist
     - +13.1
     - +23.1
     - +141.2
     - +9.8
   * - shift
     - +458.2
     - +23.1
     - +690.8
     - +9.8

The worst setup path is again ``rreq_ready``, and the worst hold path lies
inside the lanes, between two scan flops of the context array. Across the
partition boundaries the worst setup paths are the reorder's ``wqe_data`` to
the east pins (+70.1 ps, 65 ps inside the port's budget) and ``wqe_ready``
into the reorder (+71.2 ps, 5 ps inside its 480 ps), and the worst hold path
is the reorder's first scan input at the fast corner (+30.1 ps). The lanes'
registers are clocked within 7 ps of the top's and the reorder's 15 ps (slow)
and 11 ps (fast) before them.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - finding
   * - gatesim
     - From random and all-ones starts, the lanes' context array and
       scheduler assertions fire at time 0, before reset, in the RTL lanes
       around the top's synthesized and final netlists.
   * - levels
     - Neither partition has a passing whole run of its own on the GDS that
       the top merges.

The structure check first failed on 19 constant bits of ``rreq_data`` and 35
unread bits of ``db_data``. The interface specification fixes both, so they
are listed under ``[[allow]]``, and a rerun of structure passes.
