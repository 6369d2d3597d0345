Top supply drop
===============

The whole sign-off run of the top at commit 61f243d left one item open: the
static drop on VSS was 2.02% against the top's 2% share, at the reorder's
current entry, while VDD read 1.44%. The partitions count with the power of
their own runs (53.7 mW a lane, 161.7 mW for the reorder, 393 mW in all). The
memory estimates of the limits are added to the clock-pin energy of the kit's
memory views, which is pessimistic for the register files, and the grid has
to carry it.

Cause
-----

The analysis takes each partition's current in on the vertical line through
the partition's centre, spread over every one of its M6 strap pins
(``ir/VSS.current.csv`` shows 3.5 to 4.1 mA leaving each of the reorder's M6
straps at x = 455.544 um). The partitions' M6 straps are 0.288 um wide, about
1.3 ohm per um, so the distance along M6 from that line to the nearest M7
strap of each rail sets much of the drop. On the old grid (M7 straps every
5.4 um with VDD and VSS evenly apart, bump columns of one rail each on a
15 um checkerboard) the nearest VDD strap and bump column happened to lie
close to the reorder's line and the VSS ones 2 to 13 um away. The rails
therefore differed by a third at the reorder, and by up to half at the lanes.
Wider straps on M8 and M9 no longer moved the figure.

Fix
---

The grid is now built around the entry lines (commit 3c7bbb8):

* The M7 straps run as VDD and VSS pairs 1 um apart. ``pdn.tcl`` reads the
  partitions' centre lines from the floorplan and chooses the pair pitch
  nearest 5.4 um that centres a pair on each of them: 5.541 um, every line
  within 36 nm. Each rail's M7 strap lies 0.5 um from every entry line.
* The M9 straps alternate at the pitch nearest 6 um that does the same for
  them: 6.156 um, within 54 nm.
* A bump column runs on every entry line, the columns between are spaced
  evenly at no more than 30 um, and the rails alternate every 15 um down each
  column and from column to column: 17 columns, 136 VDD and 136 VSS bumps
  (136 and 128 before).
* The M6 pairs of the top's rows keep 2.9 um from the north and south edges.
  The first route of the new grid on the smaller outline of the rebuilt lane
  left five shorts where a VSS strap lay under the doorbell pins.

The M6 to M7 via arrays at the entry points are those of the macro grid,
0.078 um cut pitch over the 0.288 x 0.544 um crossing. The sign-off does not
judge current density, and none was checked here.

Before and after
----------------

Drop at each partition's current entry, in mV (0.7 V supply, 14 mV is 2%),
from the sign-off's voltage files:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - run
     - rail
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
     - u_reorder
   * - 61f243d
     - VDD
     - 10.01
     - 7.99
     - 9.42
     - 7.38
     - 10.11
   * - 61f243d
     - VSS
     - 6.62
     - 8.20
     - 7.02
     - 8.64
     - 14.14
   * - 4f562b8
     - VDD
     - 5.49
     - 6.29
     - 5.59
     - 6.17
     - 7.64
   * - 4f562b8
     - VSS
     - 5.86
     - 5.78
     - 5.45
     - 6.21
     - 7.80

The after rows come from the whole sign-off run of the top on the layout of
commit 349397d (the pending list emptied at 4f562b8), which reads 1.09% on
VDD and 1.11% on VSS. The rails now differ by at most 0.4 mV at any entry.

.. image:: wrw_top_vss_drop.png
   :width: 600

*VSS drop at every instance pin of the top, with each partition's entry
point (``make runs/wrw_top_vss_drop.png``).*

.. image:: wrw_top_vss_drop_61f243d.png
   :width: 600

*The same map for the run at 61f243d, on the old grid.*

The drop adds across the levels. Each rail's sum of the top's drop and the
worse partition's own drop, against 3% of the supply:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - rail
     - top
     - lane
     - reorder
     - sum
   * - VDD
     - 1.09%
     - 0.68%
     - 0.58%
     - 1.77%
   * - VSS
     - 1.11%
     - 0.66%
     - 0.47%
     - 1.77%

The partitions' figures are from their own whole runs, the lane's on its
layout rebuilt after b3d6a76 and the reorder's unchanged since 61f243d.

Not checked: current density in the straps and vias, and the drop with
activity other than the sign-off's workload.
