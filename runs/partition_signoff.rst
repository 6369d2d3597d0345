Sign-off of the routed partitions
=================================

Both partitions run from the placed database through the clock tree, global
route, detailed route and fill to a GDS, and were then signed off whole, one
after the other, at 8 jobs. The runs of commit c0d3a45 (with the reorder's
``test_mode`` allowance of caebb98) end OPEN: every layout, deck, timing and
logic check passes, and what stays open is on the pending list.

Layout figures
--------------

The flow's own figures are at the slow corner for setup (functional mode) and
the fast corner for hold, on wires extracted from the routed layout. Those of
sign-off are its own extraction, over all modes and corners.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - figure
     - lane, flow
     - lane, sign-off
     - reorder, flow
     - reorder, sign-off
   * - setup WNS, slow corner (ps)
     - +32.3
     - +33.5
     - +35.2
     - +47.4
   * - setup WNS, fast corner (ps)
     - +123.0
     - +123.5
     - +149.4
     - +151.7
   * - hold WNS, fast corner (ps)
     - +4.9
     - +6.0
     - +11.3
     - +8.8
   * - hold WNS, slow corner (ps)
     - +23.1
     - +23.5
     - +40.0
     - +34.5
   * - TNS, setup and hold (ps)
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - DRC markers outside the stock rules
     - -
     - 0
     - -
     - 0
   * - cell area (um2)
     - 8,827
     - 8,827
     - 4,902
     - 4,902
   * - utilization, with taps (%)
     - -
     - 62.7
     - -
     - 62.1
   * - worst static drop (% of 0.7 V)
     - -
     - 0.73
     - -
     - 0.58
   * - power (mW)
     - -
     - 53.7
     - -
     - 161.7
   * - clock latency, skew (ps)
     - -
     - 199, 13
     - -
     - 181, 22
   * - port registers' worst distance from the mean arrival (ps)
     - -
     - 6.9
     - -
     - 12.1
   * - clock slew at the registers, typical corner (ps)
     - -
     - 42.0
     - -
     - 42.5
   * - wire length (um), vias
     - -
     - 453,763; 715,096
     - -
     - 299,074; 326,696

Global route ends with no overflow on either partition. It holds back a
quarter of every layer's tracks for the detailed router, and 46 gcell edges
of the lane and 31 of the reorder run over that reduced capacity, all with
free tracks left. The fullest places are the rows south of the lane's
outstanding-read table and the mouth of the reorder's channel A, at 102% and
108% of what the detailed router can fill.

The clock tree holds 354 buffers in the lane and 211 in the reorder, and hold
repair added 742 and 849 buffers, most of them on scan shift paths and at the
memories' inputs. The memories hang on the register tree, each through a
buffer of its own fed by the net above its nearest leaf buffer.

Run times
---------

Wall time of each stage on 8 threads, from one run of the whole flow after
synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - lane (s)
     - reorder (s)
   * - floorplan to stitch (six stages)
     - 22
     - 20
   * - placement
     - 18
     - 10
   * - clock tree and repair
     - 14
     - 12
   * - global route and repair
     - 15
     - 10
   * - detailed route
     - 10
     - 26
   * - fill, scan check, timing
     - 7
     - 5
   * - GDS
     - 47
     - 19

A whole sign-off run took 18 minutes for the lane and 8 for the reorder.

Sign-off report
---------------

The lane::

   PASS  placement    4 of 4 items passed, 31 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  grid         7 of 7 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  lvs          7 of 7 items passed, 205 s
   PASS  crossings    4 of 4 items passed, 407 s
   PASS  electrical   19 of 19 items passed, 536 s
   PASS  slack        54 of 54 items passed, 537 s
   PASS  corners      14 of 14 items passed, 537 s
   PASS  rtl          6 of 6 items passed, 547 s
   PASS  routing      6 of 6 items passed, 613 s
   PASS  macros       11 of 11 items passed, 694 s
   PASS  power        3 of 3 items passed, 775 s
   PASS  drc          3 of 3 items passed, 841 s
   PASS  ir           2 of 2 items passed, 870 s
   OPEN  gatesim      0 of 24 items passed, 876 s
   PASS  clocks       15 of 15 items passed, 982 s
   PASS  sdc          29 of 29 items passed, 982 s
   OPEN  mutants      1 of 2 items passed, 1085 s
   SIGNOFF OPEN wrw_lane (not signed off): 25 passed; open: mutants, gatesim

The reorder::

   PASS  slack        54 of 54 items passed, 197 s
   PASS  drc          3 of 3 items passed, 382 s
   PASS  ir           2 of 2 items passed, 400 s
   PASS  clocks       15 of 15 items passed, 405 s
   OPEN  gatesim      0 of 24 items passed, 377 s
   PASS  mutants      2 of 2 items passed, 491 s
   SIGNOFF OPEN wrw_reorder (not signed off): 26 passed; open: gatesim

Open items
----------

* Gate-level simulation fails in every test before any layout figure counts.
  The partitions are simulated inside the top's RTL, and an assertion of that
  RTL fires at time 0: for the lane, the top's tag pool from an all-ones start
  (random starts pass); for the reorder, a lane scheduler's wait check from
  random and all-ones starts. Both netlists, synthesized and final, fail alike.
* The lane's benches catch 23 of 30 mutants (76.7%, 85% needed), a matter of
  the tests.

The first reorder run, of commit 916a019, had also reported ``test_mode`` as
an unread input. The reorder has no clock gate for it to open, so the input is
now allowed in the reorder's configuration.
