Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the memories and 30 ps of
uncertainty, in functional mode. Area is standard-cell area without the
memories. A dash means the run did not reach that figure. From the clock
tree on, hold is the worst over the fast and slow corners, and the figures of
sign-off runs are sign-off's own, with utilization counting the taps. The
records of the routed partitions are notes of their own in this folder.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 9 9 8 8 8 10 10 6

   * - level
     - stage
     - commit
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
     - record
   * - wrw_lane
     - placement
     - a0e8f15
     - -64.5
     - -2,730
     - -
     - -
     - -
     - 8,620
     - 61.3%
     - `Placement of the partitions`_
   * - wrw_lane
     - placement
     - acca61f
     - +42.1
     - 0
     - -
     - -
     - -
     - 8,620
     - 61.3%
     - `Placement of the partitions`_
   * - wrw_reorder
     - placement
     - a0e8f15
     - -27.0
     - -34
     - -
     - -
     - -
     - 4,681
     - 59.7%
     - `Placement of the partitions`_
   * - wrw_reorder
     - placement
     - acca61f
     - +67.1
     - 0
     - -
     - -
     - -
     - 4,681
     - 59.7%
     - `Placement of the partitions`_
   * - wrw_reorder
     - detailed route
     - 916a019
     - +10.9
     - 0
     - +11.0
     - 0
     - 2,779
     - -
     - -
     - Router violations at the reorder's register files
   * - wrw_lane
     - sign-off
     - 916a019
     - +15.3
     - 0
     - +9.4
     - 0
     - 0
     - 8,813
     - 62.6%
     - Supply drop at the lane's register file
   * - wrw_reorder
     - sign-off
     - 916a019
     - +4.4
     - 0
     - +10.8
     - 0
     - 0
     - 4,924
     - 62.2%
     - Sign-off of the routed partitions
   * - wrw_lane
     - sign-off
     - c0d3a45
     - +33.5
     - 0
     - +6.0
     - 0
     - 0
     - 8,827
     - 62.7%
     - Sign-off of the routed partitions
   * - wrw_reorder
     - sign-off
     - c0d3a45
     - +47.4
     - 0
     - +8.8
     - 0
     - 0
     - 4,902
     - 62.1%
     - Sign-off of the routed partitions
   * - wrw_top
     - placement
     - 921d473
     - +68.2
     - 0
     - -
     - -
     - -
     - 3,731
     - 79.9%
     - *Routing of the top*
   * - wrw_top
     - global route
     - 921d473
     - +7.0
     - 0
     - +15.0
     - 0
     - -
     - 4,378
     - 80.6%
     - *Routing of the top*
   * - wrw_top
     - route
     - 921d473
     - +26.0
     - 0
     - +14.0
     - 0
     - 0
     - 4,378
     - 80.6%
     - *Routing of the top*
   * - wrw_top
     - route
     - 5bc3ad7
     - +14.0
     - 0
     - +10.0
     - 0
     - 0
     - 4,390
     - 80.6%
     - *Sign-off of the routed top*
   * - wrw_top
     - sign-off
     - 5bc3ad7
     - +18.9
     - 0
     - +10.1
     - 0
     - 0
     - 4,390
     - 80.6%
     - *Sign-off of the routed top*
   * - wrw_lane
     - sign-off
     - 0ee981f
     - +33.5
     - 0
     - +6.0
     - 0
     - 0
     - 8,827
     - 62.7%
     - *Sign-off of every level on one layout*
   * - wrw_reorder
     - sign-off
     - 5a3550c
     - +47.4
     - 0
     - +8.8
     - 0
     - 0
     - 4,902
     - 62.1%
     - *Sign-off of every level on one layout*
   * - wrw_top
     - sign-off
     - d70f7d8
     - +21.5
     - 0
     - +8.4
     - 0
     - 0
     - 4,373
     - -
     - *Sign-off of every level on one layout*
   * - wrw_lane
     - sign-off
     - 3c7bbb8
     - +3.3
     - 0
     - +8.9
     - 0
     - 0
     - 8,485
     - 63.3%
     - *Lane rebuild without the sequence numbers*
   * - wrw_top
     - flat timing
     - 3c7bbb8
     - -15.0
     - -
     - -
     - -
     - -
     - -
     - -
     - *Lane rebuild without the sequence numbers*
   * - wrw_top
     - sign-off
     - 349397d
     - +23.9
     - 0
     - +10.0
     - 0
     - 0
     - 4,392
     - -
     - *Top supply drop*
   * - wrw_lane
     - sign-off
     - 8bd55ee
     - -2.1
     - -
     - +8.6
     - -
     - -
     - 7,945
     - 60.1%
     - *Layouts of release 1.3*
   * - wrw_reorder
     - route
     - 64a4621
     - -7.4
     - -12.9
     - +8.5
     - 0
     - 0
     - 4,356
     - 57.6%
     - *Layouts of release 1.3*
   * - wrw_reorder
     - sign-off
     - 7306b64
     - -2.0
     - -
     - -
     - -
     - -
     - 4,327
     - 57.4%
     - *Layouts of release 1.3*
   * - wrw_top
     - flat timing
     - 7306b64
     - -43.7
     - -
     - +8.1
     - -
     - -
     - 4,149
     - -
     - *Layouts of release 1.3*
   * - wrw_lane
     - sign-off
     - d1ac300
     - +31.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,824
     - 59.4%
     - *Layouts of release 1.3*
   * - wrw_reorder
     - sign-off
     - d1ac300
     - +47.8
     - 0
     - +7.1
     - 0
     - 0
     - 4,429
     - 58.0%
     - *Layouts of release 1.3*
   * - wrw_top
     - sign-off
     - d1ac300
     - +50.1
     - 0
     - +9.8
     - 0
     - 0
     - 4,050
     - -
     - *Layouts of release 1.3*
   * - wrw_lane
     - release
     - d362af6
     - +31.2
     - 0
     - +4.6
     - 0
     - 0
     - 7,824
     - 59.4%
     - *Release 1.3*
   * - wrw_reorder
     - release
     - d362af6
     - +47.8
     - 0
     - +7.1
     - 0
     - 0
     - 4,429
     - 58.0%
     - *Release 1.3*
   * - wrw_top
     - release
     - d362af6
     - +53.1
     - 0
     - +8.0
     - 0
     - 0
     - 4,050
     - -
     - *Release 1.3*
   * - wrw_lane
     - first route of the 1.4 outline
     - 38309b4
     - +11.2
     - 0
     - +6.5
     - 0
     - -
     - 8,032
     - 63.4%
     - *Release 1.4*
   * - wrw_reorder
     - first route of the 1.4 outline
     - 38309b4
     - +16.0
     - 0
     - +13.1
     - 0
     - -
     - 4,419
     - 59.7%
     - *Release 1.4*
   * - wrw_top
     - first route of the 1.4 outline
     - 38309b4
     - +24.2
     - 0
     - +8.7
     - 0
     - -
     - 4,062
     - -
     - *Release 1.4*
   * - wrw_lane
     - release
     - 87a90ed
     - +11.2
     - 0
     - +6.5
     - 0
     - 0
     - 8,032
     - 63.4%
     - *Release 1.4*
   * - wrw_reorder
     - release
     - 87a90ed
     - +16.0
     - 0
     - +13.1
     - 0
     - 0
     - 4,419
     - 59.7%
     - *Release 1.4*
   * - wrw_top
     - release
     - 87a90ed
     - +24.2
     - 0
     - +8.7
     - 0
     - 1
     - 4,062
     - -
     - *Release 1.4*
   * - wrw_lane
     - release
     - 64bc80d
     - +11.2
     - 0
     - +6.5
     - 0
     - 0
     - 8,032
     - 63.4%
     - *Release 1.5*
   * - wrw_reorder
     - release
     - 64bc80d
     - +16.0
     - 0
     - +13.1
     - 0
     - 0
     - 4,419
     - 59.7%
     - *Release 1.5*
   * - wrw_top
     - release
     - 64bc80d
     - +34.5
     - 0
     - +9.0
     - 0
     - 0
     - 4,095
     - -
     - *Release 1.5*

RTL freeze
----------

The RTL is frozen at commit 100239e, the last change to ``rtl/``, which only
holds the units' assertions until the reset port has acted. Later RTL changes
need a reason from a report, a review or a failing test. The routed sizes at
that commit, each partition at its utilization target:

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - level
     - die (um)
     - area (um2)
     - utilization
     - target
   * - wrw_lane
     - 185.76 x 105.84
     - 19,660.8
     - 62.4%
     - 62%
   * - wrw_reorder
     - 71.28 x 224.64
     - 16,012.3
     - 61.1%
     - 60%
   * - wrw_top
     - 495.504 x 248.4 (1.99:1)
     - 123,083.2
     - -
     - 2:1 outline

Utilization is our own measure (cells and macros over the core, no fill or
taps) from the finish stage. The outline follows from the four lanes in two
rows of two, the reorder on the east edge, channels of 11.66 um, the 25 um
west strip and the 35 um spine. Each level's die area stands as a goal in
its sign-off configuration.

Changes after RTL freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - commit
     - change
     - reason
   * - b3d6a76
     - the lane's context sequence number, its incrementer, the issue
       stage's multiplexer and the sequence and queue fields of the
       outstanding-read entry are taken out; the bench checks the order of
       reads, completions and WQEs at the ports instead
     - review finding D1 (*Design review*): only an RTL assertion read
       them and no port shows them, so those cells served no function

   * - 974c0f4
     - an UNBIND no longer reads its queue's table word: a bank's read
       enable comes from BIND and DOORBELL launches, and ``unbind_blocked``
       loses its stage-2 bank term; made on the released lane layout by
       the ECO stage (*Lane ECO for review finding D3*)
     - review finding D3 (*Design review*): the read and the bank term served
       no function

   * - 3b0c892
     - the outstanding-read table registers only bits 6:0 of its write word,
       and the collar's functional write data above them is a constant 0;
       made on release 1.1's lane layout by its own ECO stage, which also
       stitches the scan chains around the removed flops (*Lane ECO for
       review finding D4*)
     - review finding D4 (*Design review*): bits 63:7 are never read in
       function, so their 57 flops and 284 cells served no function

   * - 8bd55ee, 64a4621, 181fdf7
     - clock gates at every memory clock pin and read capture register and
       at register groups of every level, each the wrapper with ``scan_en``
       as its test enable; the reorder's beat FIFO drops its six last flags;
       the lane's doorbell entries become packed arrays
     - the power report of release 1.2 (*Power of releases 1.2 and 1.3*):
       every flop and memory clock pin toggled on every edge, and review
       finding D5 (*Design review*): the last flags were constants

   * - 7da3a77
     - the lane scheduler's waiting map decodes each queue index into a
       one-hot word and masks it with its strobe (``wait_set``,
       ``wait_clear``, the pick) where it shifted the strobe by the index;
       ``make sched-recode-proof`` proves the scheduler equal to release
       1.3's by induction over its whole state before the lane was laid out
       again
     - the four-state ``chase`` run: the indices have no reset, and the
       simulator made a shift of a 0 strobe by an unknown index all unknown,
       so the run did not drain from a four-state start; it now drains, and
       the twelve runs pass from a four-state start on the RTL and on the
       routed netlists (``make bench-four-state``)

   * - 3725940
     - the tag pool counts ``rreq`` transfers beside grants and frees, and
       a completion beat is taken only for a tag from the oldest up to that
       count, so only reads transferred before the beat take it; a beat in
       the cycle of its read's transfer is dropped
     - a completion beat for a tag whose read was granted but still waited
       in the request arbiter's output stage was taken as that read's
       completion: with ``rreq_ready`` low, beat 0 for tag 0 two cycles
       before its read's transfer went out as the queue's first WQE, its
       next pointer was followed and ``DROPPED`` did not count it; with
       beat 1 the reorder's assertion fired (bench run ``early_beat``)

   * - 3725940
     - ``DOORBELLS`` counts from the doorbell channel's pin register and
       ``RELEASED`` from the reorder's release report, so each count moves
       before any read transferred after the event can leave the packet
       queue
     - a read of ``DOORBELLS`` one cycle after a doorbell, or of
       ``RELEASED`` one cycle after a WQE's last beat, missed that event:
       the counts were taken at the doorbell's pop and behind the spine
       stage (bench run ``counter_order``)

The change of commit b3d6a76 leaves the lane with 50,940 cells at synthesis (54,133 before)
and 9,405 registers (9,917). At its 62% utilization target the lane's die is
now 182.304 x 103.68 um (18,901 um2, 19,660.8 before), and the top's outline
follows at 488.592 x 244.08 um (2.00:1, 119,256 um2, 123,083.2 before). Both
stay within the outline goals of the locked limits, which bound the area
from above. The reorder is unchanged.

First synthesis and the sizing parameter
----------------------------------------

The first synthesis of each level at full size, slow corner, flops mapped to
the scan-ready DFFHQN:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 20 28

   * - level
     - cells
     - flops
     - cell area (um2)
     - plan estimate (cells)
   * - wrw_lane (``CONTEXTS = 64``)
     - 54,133
     - 9,912
     - 7,465
     - 55,000
   * - wrw_reorder
     - 24,205
     - 7,651
     - 3,878
     - 35,000
   * - wrw_top (own logic)
     - 18,333
     - 5,642
     - 2,831
     - 20,000

Four lanes, the reorder and the top come to 259,000 cells, against the
estimate of 275,000. The lane at 64 contexts is 1.6% under its estimate of
55,000. A trial synthesis at ``CONTEXTS = 16`` gave 21,323 cells and 4,584
flops, so each context costs about 680 cells and 111 flops, and any smaller
``CONTEXTS`` moves the lane further from the estimate. ``CONTEXTS`` therefore stays at 64, the top of its range, which
also gives the full rate of 500 WQEs per 1,000 cycles. The lane fits the
sign-off tool's capacity of about 110,000 cells in one level.

The reorder is 31% under its estimate. Its slot state is about 2,800 flops of
queue numbers and valid bits, and its datapath is a six-beat FIFO and a
two-entry output buffer, far less logic than the plan allowed for.

The same counts set the scan chains. One chain length near 950 flops gives
ten chains a lane (991 to 992), eight for the reorder (956 to 957) and six for
the top (about 925), 54 in all, which keeps every chain within 7% of the
others. The first stitch used nine lane chains of 1,101 flops, 15% longer
than the reorder's, so the count was raised.

Placement of the partitions
---------------------------

Both partitions were placed at full size on their designed floorplans
(memories on the core edges facing the logic, interface pins on the edge that
faces the spine) at the real clock.

The first placed lane missed by 64.5 ps. The worst paths were logic depth
and high fan-out selects, none through the memories:

* ``u_qtab_pipe.pending_forward_context`` to ``forward_remaining``: a forward
  compare, a select and a 16-bit add, about 30 levels.
* ``u_ctx.g_context[*].ready`` to ``u_issue.req_addr``: the 64-way
  round-robin pick, its one-hot select buffered out to 60 bits (about 180 ps)
  and a 64:1 AND-OR select (about 300 ps).
* ``req_ready`` fans out to about 75 load enables of the request buffer and
  takes 260 ps of the 286 ps left inside the lane.

The reorder missed by 27 ps on ``head`` to ``read_qid``, a 256:1 select of
the slot's queue number.

The placement stage now repairs setup with the functional case analysis
(``scan_en`` and ``test_mode`` low), as the functional sign-off mode does.
Without it the scan enable, which reaches about 10,000 flops and is left free
in the flow, dominates every report at 0.5 to 0.9 ns, although in shift mode
it has 5 ns. After repair both partitions meet with margin, so no RTL change
was needed at this stage. Utilization after placement is 61.3% for the lane
(target 62%) and 59.7% for the reorder (target 60%), from cores sized by the
cell growth that the first placement measured (1.17 and 1.21).

Not yet run at this stage: hold, the clock tree and routing.

Release 1.5
-----------

Release 1.5 changes the top's RTL (commit 3725940, *Changes after RTL
freeze*), the shift constraints (commit f2dc6ef) and the top's routing
layers (commit 4674a04). The partitions' sources are release 1.4's: their
final DEF files built here from release 1.4's commit ``ecd35e2`` and from the
release commit are byte for byte the same (MD5 sums compared), so the
partitions keep release 1.4's layouts and DRC seed runs.

The top, laid out with the new RTL and signals from M2 up, routed with no
router violation (flow figures: setup +32 ps at SS, hold +9 ps). The
sign-off's DRC on that layout with the release run's draw passed (``--only
drc``, 0 judged markers in 231 of 1,152 windows), and so did three further
seeds (*DRC on further windows of the 1.5 layouts*). With ``scan_en`` free in
shift, the sign-off's timing checks of both partitions passed in every mode
(``--only`` corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions), and ``make shift-timing-<level>`` and ``make
flat-timing`` passed at every level, mode and corner.

The record of figures was renewed by ``signoff run --record`` with ``--only``
the checks that give them, each level in a clone of its own on the same
layouts (commit 64bc80d). Shift now times ``scan_en`` at every scan flop, so
the partitions' timed endpoints rose (lane 57,469 to 66,902, reorder 51,750
to 59,752) and their exceptions fell from 5 to 4. A partial run of the top
counts none of the partitions' power (12.14 mW), so the record kept release
1.4's 198.114 mW for the top. The release run gave 198.537 mW, which the
record now holds.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
64bc80d, in a folder beside the locked limits, with ``build/`` empty. It laid
out every level from its sources (178, 87 and 98 s for the lane's, the
reorder's and the top's layout jobs), rebuilding the layouts above byte for
byte, ran the whole sign-off of each level with the release bars, then the
project's own checks, and wrote the README's table of targets and the
measured budget tables. It ended with exit 0 after 6,597 s.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - verdict
     - time
   * - wrw_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - about 1,300 s
   * - wrw_reorder
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 717 s
   * - wrw_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 1,861 s
   * - own checks
     - every check passed and 19 fault cases failed as they must;
       ``make rate-many-queues`` printed its miss as open
     - about 2,340 s

Figures of the run: setup at SS lane +11.2 ps, reorder +16.0 ps, top
+34.5 ps, flat +23.5 ps; hold lane +6.5 ps, reorder +13.1 ps, top +9.0 ps,
flat +7.3 ps; power on the workload lane 26.52 mW, reorder 80.32 mW, top
198.54 mW. The top gained 10.3 ps of setup against release 1.4. Its new
completion window costs the completion lookup about 15 ps, which is not the
top's worst path.

The top's sign-off excerpt:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 1575 s
         note: survivor 3 (all): rtl/lane/wrw_lane_issue.sv:112: bit 9 of a constant inverted in
               'upper_mask <= '0;', in the logic of u_lane0.u_issue.upper_mask
   PASS  drc          3 of 3 items passed, 1856 s
         note: the deck ran on 231 of the die's 1152 windows; --seed draws others
         note: 279677 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wrw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off notes at every level that the twelve bench runs took 51 to 53 s
in all, over the 40 s that it advises for gatesim and mutants. Run one after
another in Verilator beside the own checks, they took 47 s of CPU.

Release 1.4
-----------

The outlines of release 1.4 (*Floorplan of the top level*, *Sizing the
partitions*) were first laid out from commit 38309b4 onwards in a build of
their own. Placement read 60.6% for the lane and 57.4% for the reorder;
global routing at placement had no overflow (``make congestion-<partition>``).
That first routed run gave the lane 63.4% and the reorder 59.7% (``make
check-floorplan``), both inside their bands, so neither core was set again.
The sign-off's slack check on those layouts (``--only slack,electrical``):

.. code-block:: text

   wrw_lane     PASS  slack  54 of 54 items passed   setup_slack_ns=0.011238 hold_slack_ns=0.006474
   wrw_reorder  PASS  slack  54 of 54 items passed   setup_slack_ns=0.015967 hold_slack_ns=0.013061
   wrw_top      PASS  slack  63 of 63 items passed   setup_slack_ns=0.024184 hold_slack_ns=0.008689

The release run rebuilt these layouts byte for byte (the MD5 sums of the
final DEF files of every level are equal).

A first release run, on commit 2ce7994, gave the lane SIGNOFF FAIL on its
record alone: the areas, setup slack and synthesized cells of the new outline
lay more than 2% from release 1.3's figures in ``runs/signoff.csv``. That run
was stopped. ``signoff run --record`` with ``--only`` size, placement and
slack (and routing and power for the reorder, routing for the top) then wrote
the moved figures on the same layouts (commit 87a90ed), and the release ran
again.

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
87a90ed, in a folder beside the locked limits, with ``build/`` empty. It laid
out every level from its sources (the log gives 261, 159 and 164 s for the
lane's, the reorder's and the top's layout jobs), ran the whole sign-off of
each level with the release bars, then the project's own checks, and wrote
the README's table of targets and the measured budget tables. The top's
DRC marker makes the run fail; its own checks had not ended when this record
was written, so its end and time are not recorded.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - verdict
     - time
   * - wrw_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - about 1,990 s
   * - wrw_reorder
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 1,050 s
   * - wrw_top
     - SIGNOFF FAIL, 29 passed; failed: drc (one marker of rule
       V0.M1.AUX.3 at (209.53, 106.78) um); not applicable: frozen,
       antenna, rebuilt, faults
     - 2,938 s
   * - own checks
     - not ended when this record was written: every check that had ended
       passed and 15 fault cases had failed as they must
     - over 2,200 s

Figures of the run: setup at SS lane +11.2 ps, reorder +16.0 ps, top
+24.2 ps, flat +9.8 ps; hold lane +6.5 ps, reorder +13.1 ps, top
+8.7 ps, flat +7.3 ps; power on the workload lane 26.52 mW, reorder
80.32 mW, top 198.40 mW. The lane's setup slack fell from +31.2 ps: the
denser core grew its cell area 1.259 times from synthesis to routing (1.226
in release 1.3).

The top's DRC excerpt:

.. code-block:: text

   FAIL  drc  3 of 4 items passed, 2927 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
              perpendicular to the M1 length' at (209.53, 106.78) in wrw_top; stock blocks have none
         note: the deck ran on 231 of the die's 1152 windows; --seed draws others
         note: 275192 markers lie in 19 rules that stock blocks break too, and are not judged

The marker lies on the B pin of ``remap6071`` (``OR2x2_ASAP7_75t_R`` at
(209.466, 106.65) um, flipped), where the router drew an M1 segment from
106.731 to 106.803 um between two VIA12 access points of net ``_01023_`` on
the same pin, over the cell's V0. The partitions route signals from M2 up,
and the top allowed M1. Release 1.5 routes the top's signals from M2 up too,
which removes the cause rather than the one net (*Release 1.5*).

Release 1.3
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
d362af6, in a folder beside the locked limits, with ``build/`` empty. It laid
out every level from its sources (the log gives 122, 90 and 113 s for the
lane's, the reorder's and the top's layout jobs), ran the whole sign-off of
each level with the release bars, one after the other, then the project's own
checks, and wrote the README's table of targets and the measured budget
tables. It ended with exit 0 after 6,568 s.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - verdict
     - time
   * - wrw_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 1,322 s
   * - wrw_reorder
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 657 s
   * - wrw_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 1,958 s
   * - own checks
     - every check passed and every fault case failed as it must; the
       hand-off check passed all 27 constraint files (three modes at three
       corners of each level) with the sign-off's slack to 0.01 ps; the
       bench on seeds 11 to 13 passed on the RTL under both simulators and on
       both netlists (45 runs each)
     - about 2,290 s

Figures of the run: setup at SS lane +31.2 ps, reorder +47.8 ps, top
+53.1 ps, flat +37.1 ps; hold lane +4.6 ps, reorder +7.1 ps, top +8.0 ps,
flat +10.5 ps; power on the workload lane 26.53 mW, reorder 80.08 mW, top
198.11 mW; DRC 0 judged markers at every level. The shift slack of the
partitions is lower than in the first 1.3 release run (lane +1,001.6 ps
against +1,222.3 ps), because the clock gates' test enables are now timed in
shift.

The first release run of 1.3, on commit bb17cb6, gave SIGNOFF PASS at every
level and failed in one own check. The hand-off check found 5,441 lane and
6,338 reorder registers without a rising clock edge in the shift files, and
the reorder's files at the slow corner 2.4 ps from its sign-off slack. The
shift mode file now holds the test controls past inverters, and the hand-off
constraints come as one file for each corner.

Release 1.2
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
c749d6f, in a folder beside the locked limits, with ``build/`` empty. It
rebuilt release 1.0's layouts from commit c239633, ran release 1.1's and
release 1.2's lane ECO stages and the top's ECO stage on them, ran the whole
sign-off of each level with the release bars, one after the other, then the
project's own checks, and wrote the README's table of targets and the
measured budget tables. It ended with exit 0 after 5,592 s.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - verdict
     - time
   * - wrw_lane
     - SIGNOFF PASS, 30 passed (frozen among them: cells added 8, removed
       341, resized 0, moved 0, nets rerouted 375); not applicable: antenna,
       rebuilt, levels, faults
     - about 1,450 s
   * - wrw_reorder
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 646 s
   * - wrw_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 1,821 s
   * - own checks
     - every check passed and every fault case failed as it must, the new
       ones included: flat timing with a doorbell input unconstrained and
       with ``tck`` held, the budget table with a late WQE launch, and the
       bench with ``+seed`` ignored; the bench on seeds 11 to 13 passed on the
       RTL under both simulators and on both netlists (45 runs each)
     - about 1,390 s

Figures of the run: setup at SS lane +3.7 ps, reorder +34.5 ps, top
+23.9 ps, flat +12.2 ps; hold lane +8.9 ps, reorder +6.3 ps, top +10.0 ps,
flat +7.5 ps; lane 50,559 cells at synthesis; top power 387.09 mW; DRC 0
judged markers at every level. The lane's time counts from the end of the
flow, which the log does not date, so it is an estimate. A CI run
(``.ci/run``) on a clean clone of commit c749d6f with an empty HOME passed in
969 s beside it. The README with the written table was then committed, and
``make check-target-table`` on it against the release run's build found all
33 rows as the build gives them.

A first release run on commit d59ce69 was stopped after a few minutes,
because a CI run of the same commit failed at once: the lane's function job
read the lane's sign-off configuration before the ECO stage had written the
except list that it includes. Commit c749d6f makes that job wait for the
lane's flow.

The run record was renewed before the release with the sign-off's record
option from runs of the size, placement, routing, power, slack, exceptions,
constrained and bench checks at each level. The top's power figure was kept
at release 1.1's 387.353 mW, since that partial top run found no run of the
reorder to take its power from and counted it by its Liberty alone (225.4
mW). The release run gave 387.09 mW.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
d7a9503, in a folder beside the locked limits, with ``build/`` empty. It
rebuilt release 1.0's layouts from commit c239633, ran the lane's and the
top's ECO stages on them, ran the whole sign-off of each level with the
release bars, one after the other, then the project's own checks, and wrote
the README's table of targets. It ended with exit 0 after 5,214 s.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - verdict
     - time
   * - wrw_lane
     - SIGNOFF PASS, 30 passed (frozen among them); not applicable:
       antenna, rebuilt, levels, faults
     - 1,436 s
   * - wrw_reorder
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 659 s
   * - wrw_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 1,980 s
   * - own checks
     - every check passed and every fault case failed as it must, the new
       ones included: the hand-off check on a shift file that holds
       ``test_mode`` at its port, and the table's generator on a report
       without its DRC window note
     - about 900 s

Figures of the run: setup at SS lane +2.6 ps, reorder +34.5 ps, top
+23.9 ps, flat +11.8 ps; hold lane +8.9 ps, reorder +6.3 ps, top +10.0 ps,
flat +8.2 ps; lane 50,831 cells at synthesis; top power 387.36 mW. Each
run's time is that of its log, from the end of the run before it. A CI run
(``.ci/run``) on a clean clone of commit 243e0fa with an empty HOME passed in
774 s. The README with the written table was then committed, and ``make
check-target-table`` on it against the same build found all 33 rows as the
build gives them.

A first release run on commit 243e0fa gave SIGNOFF FAIL at the lane and the
reorder on the record check alone (exceptions 5, recorded as 6). It was
stopped there, and the record was renewed with the sign-off's record option
from the exceptions and constrained checks on that run's build.

Release 1.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
c239633, in a folder beside the locked limits, with ``build/`` empty. It
built every level from its sources to GDS, ran the whole sign-off of each
level with the release bars, one after the other, then the project's own
checks, and wrote the README's table of targets. It ended with exit 0 after
4,078 s.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - run
     - verdict
     - time
   * - wrw_lane
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - about 970 s
   * - wrw_reorder
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 586 s
   * - wrw_top
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 1,661 s
   * - own checks
     - every check passed and every fault case failed as it must:
       floorplan and scan, SLVT share, views, reset, scan flush of each
       level, equivalence, flat timing, collars, BIST on the routed
       hierarchy, fail-flag table, hand-off constraints (27 of 27 within
       2 ps of the sign-off's slack) and views
     - 610 s

The lock check compared every locked file and passed. Each run's time is
that of its log, from the end of the run before it. A CI run (``.ci/run``)
on a clean clone of the same commit with an empty HOME passed beside it in
971 s. The README with the written table was then committed, and ``make
check-target-table`` on that commit against the same build found all 32 rows
as the build gives them. The commit tagged ``v1.0`` differs from c239633 only
in the README and the run records.
