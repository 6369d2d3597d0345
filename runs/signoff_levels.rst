Sign-off of every level on one layout
=====================================

The partitions and the top were signed off whole, one run at a time, on the
layouts that the top merges: the lane at commit 0ee981f (SIGNOFF PASS, 14
minutes), the reorder at 5a3550c (SIGNOFF PASS, 8 minutes) and the top at
d70f7d8 (SIGNOFF OPEN, 31 minutes, 12 jobs). The top's ``levels`` check
passes on both partitions' runs. The one open item is the top's static drop
on VSS.

``make signoff`` then rebuilt every level on a clean checkout of commit
61f243d (flow 16 minutes, 8 threads) and gave the same verdicts and
figures: PASS, PASS and OPEN on ``ir`` alone, in 64 minutes for the three
runs. Its ``lock`` check had no locked files beside that checkout and was
not applicable there; the runs above passed it. Its own checks all passed:
floorplan and chains, Vt shares (SLVT 6.0%, 0.3% and 9.1% of the cells),
the abstract views, the four-state reset check, the scan flush of all 54
chains, equivalence of each level's routed netlist, and flat timing.

Gate-level simulation from random starts
----------------------------------------

Every run failed at the first clock edge from three random starts and from
all ones, at every level:

::

    %Error: wrw_lane_ctx_array.sv:188: Assertion failed in wrw_tb.dut.u_u_lane1.u_ctx

The lane and the top register their reset once more (``rst_n_q``,
``unit_rst_n``) in a flop without a reset. From any start that flop reads as
released at the first edge, so the units' assertions judged state that no
reset had cleared yet. Two changes fixed it, neither of them in the logic:

* The testbench starts ``rst_n`` and ``trst_n`` high and drops them 100 ps
  in, so that the asynchronous clears see an edge from any start.
* The units' assertions also wait for the reset port itself, through a
  ``check_enable`` input that feeds assertions only, as the reorder's already
  did. The netlists did not change.

Gate-level simulation then passed 24 of 24 items at every level.

Mutants of the lane
-------------------

The testbench gained checks of the ahead limit on every read request, a run
that fills all 64 contexts of a lane with queues that must stop at exactly 1
or 4 reads, exact QUANTUM turns at 33, remaining counts of 2^b + 1 for b = 0
to 11 on every context, the march length of BIST and a memory fault planted
only for the march's last read pass. The lane then catches 26 of 30 general
mutants (85% needed) and 19 of 20 in control logic (70% needed).

Four survivors change the context's sequence number, which only an RTL
assertion reads (the plan keeps it in every outstanding-read entry). No port
shows it and the mutant simulation leaves the assertions out, so no test of
this bench can catch them. One survivor costs the binder one aborted bind
with no change at any port (the same read-request trace, cycle for cycle, in
the quantum run). A run of ``review`` with ``+seed=6``, which is not among
the 12 runs, fails its 4,000-cycle drain limit because that seed issues the
queue's last read 69 cycles before the limit; the limit is kept.

Supply drop at the top
----------------------

Once the partitions had passing runs, the top's drop analysis counted each
with its own run's power: 53.7 mW a lane and 161.7 mW for the reorder, 393 mW
in all against 16.6 mW of the top's own cells before. The reorder's figure
holds 140.7 mW of memories, because the sign-off adds the limits' 3 mW to the
5.8 mW that the register file's Liberty states, so each of the 16 counts
8.8 mW where the requirements assume 3 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - M8 and M9 straps, each rail
     - VDD
     - VSS
     - run
   * - 1.6 um every 10 um
     - 2.44%
     - 3.55%
     - whole run, 2dfea60
   * - 1.9 um every 6 um
     - 1.44%
     - 2.02%
     - whole run, d70f7d8
   * - 2.0 um every 6 um
     - passes
     - 2.01%
     - drop only, not kept

The worst point is the node at which the analysis takes each partition's
current in, its centre: 14.1 mV at the reorder's, while the top's cells 10 um
away read below 1 mV. A VDD bump column passes 2.2 um from that centre and
the nearest VSS columns 12.8 um, hence the difference between the rails.
Wider straps no longer move the figure, so the limit is missed by 0.02 points
with memory power that the requirements do not assume. The item stays in
``signoff/pending``.

Figures of the top run
----------------------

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
   * - func, bist
     - +21.5
     - +29.2
     - +106.0
     - +18.0
     - +145.7
     - +8.4
   * - shift
     - +738.0
     - +29.2
     - +812.9
     - +18.0
     - +851.8
     - +8.4

Slack is in ps. Flat timing across both levels, with all four lane
placements and extracted parasitics, gives setup +19.2 ps and hold +23.1 ps
at SS, and setup +135.5 ps and hold +8.5 ps at FF, in functional and BIST
mode (shift: setup +376.6 ps at SS). The port registers sit within 5.1 ps of the mean clock
arrival at SS. The deck check ran on 250 of the die's 1,250 windows and found
nothing beyond the 18 rules that stock blocks break too. The top's 4,373 um2
of cells and the partitions give a die of 495.504 x 248.4 um, within the
die-area goal of the outline at RTL freeze.
