Routing of the top
==================

The top was taken from synthesis to GDS on the default build path
(``make gds-wrw_top``), on the routed views of both partitions (LEF and
Liberty at the slow, typical and fast corner, each written from the routed
partition). Every stage reran from synthesis, because the partitions' views
are inputs of synthesis and of the floorplan. The outline stayed at
495.5 x 248.4 um.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 14 14 12

   * - stage
     - wall (s)
     - cells
     - setup (ps)
     - hold FF (ps)
     - overflow
     - violations
   * - synthesis
     - 7
     - 18,292
     - -
     - -
     - -
     - -
   * - floorplan, grid, stitch
     - 10
     - -
     - -
     - -
     - -
     - -
   * - placement
     - 15
     - 23,773
     - +68
     - -
     - -
     - -
   * - clock tree
     - 15
     - 24,044
     - +36
     - +15
     - -
     - -
   * - global route, before repair
     - 17
     - 24,044
     - +3
     - -4
     - 0
     - -
   * - global route, after repair
     -
     - 31,286
     - +7
     - +15
     - 0
     - -
   * - detailed route
     - 8
     - 31,286
     - -
     - -
     - -
     - 0
   * - fill, extraction
     - 8
     - 31,286
     - +26
     - +14
     - -
     - -
   * - GDS
     - 43
     - -
     - -
     - -
     - -
     - -

Setup is the functional mode at the slow corner and hold the worst mode at
the fast corner, both from the flow's own timing with 5% derates; the last
row is on extracted wires. Times are wall clock on 8 threads.

Findings:

* The first detailed route left 23 violations at four pins on the south and
  north edges, which had been placed on the M5 straps of the grid. Pins are
  now placed after the grid, and the route closes with none.
* Repair on the global routes buffers about 5,900 nets that run into or over
  the partitions, which adds 6,700 buffers (600 um2) to the strips and the
  spine. The global route then has 47 gcell edges over the adjusted capacity,
  all with free tracks, and the detailed router closes.
* With a hold margin of 5 ps the top met hold by 8 ps, but flat timing
  missed hold by 2.1 ps at the fast corner on a completion input, since flat
  timing counts the port budgets from the mean over all registers, and the
  partitions' registers are clocked 12 to 26 ps before the top's. A margin
  of 15 ps costs 50 more hold buffers and leaves +0.4 ps flat.

Flat timing on this layout (``make flat-timing``), worst slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - func
     - +27.4
     - +19.3
     - +134.7
     - +0.4
   * - bist
     - +27.4
     - +19.3
     - +134.7
     - +0.4
   * - shift
     - +426.4
     - +19.3
     - +683.3
     - +0.4

The worst setup path of the whole design lies inside lane 0 (+27.4 ps at
the slow corner). The worst crossing of a partition boundary in setup is the
reorder's ``wqe_data`` to its pin (+39.6 ps, 42 ps inside the port's budget),
and in hold the reorder's first scan input at the fast corner (+34.4 ps).
Every partition port is inside its setup budget. In hold, ``wqe_ready``
reaches the reorder 5 to 7 ps before the mean arrival, since the top's input
delay counts from a reference register rather than the mean, and its paths
keep 48 ps of hold slack. The partitions' registers lead
the top's by 25 to 26 ps at the slow corner and 12 to 17 ps at the fast
corner, inside the 30 ps that the budgets allow.
