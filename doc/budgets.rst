Partition budgets
=================

Every partition port is driven by a flop and received by a flop inside the
partition, and the top registers what it passes between partitions. A
crossing between levels therefore has one whole clock cycle from a launching
flop on one level to a capturing flop on the other. We split that cycle at
the partition port: 30% belongs to the partition side and 70% to the outside,
which is the top's wiring and register plus, where two partitions meet
directly, the other partition's own 30%. One set of lane constraints serves
all four lane placements, because the split does not depend on where a lane
sits.

Port delays count from the mean clock arrival at the registers of the level
being timed (``at_mean_arrival`` in the SDC). Clock insertion inside a
partition therefore cancels, and what is left between the levels is the
difference of their mean arrivals, which the top's clock tree must keep small.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - mode
     - period (ps)
     - outside, input and output delay (ps)
     - inside (ps)
   * - partition ports, ``rst_n`` included
     - func, bist
     - 952
     - 666.4 (70%)
     - 285.6
   * - partition ports, ``rst_n`` included
     - shift
     - 5000
     - 3500 (70%)
     - 1500
   * - reorder ``wqe_*``
     - func, bist
     - 952
     - 480
     - 472
   * - reorder ``wqe_*``
     - shift
     - 5000
     - 1050
     - 3950

Minimum input and output delays are 0 at every port. Drivers (``BUFx4``) and
loads (5 fF) are those of the top's pins.

The reorder's WQE port is the one place where a partition port is not
registered by the top. It runs straight to the east pins, so it takes the
top's own budget (430 ps in functional and BIST modes, 20% of the period in
shift) and 50 ps more for the top's port buffer and the short wire across the
east strip.

Measured slack
--------------

The first table below gives, for each row of the budget table, the worst
margin that flat timing finds on each side of the boundary. The boundary is
the partition's own port cell, as in flat timing. The partition side holds the
inside budget and the top side the outside one. A setup margin is what is
left of that side's budget. A hold margin counts from the mean clock arrival,
since the minimum delays are 0, and the hold uncertainty falls on the
capturing side. Each side is taken at its own worst port and transition, so
the two sides of a row need not add up to the slack of one path. The boundary
reports name the port behind every figure.

The second table gives the mean clock arrival at each partition's registers
less the top's own, in the mode where the two are furthest apart. The top's
clock tree must keep this difference within the bound on ``s`` given under
Flat timing.

.. Written by scripts/budget_table.py (make budget-table). Edit the script, not the tables.

These figures come from ``make flat-timing`` and ``make boundary-slack`` on
commit ``128de9d50f35``. Each cell gives the slow and fast corners in that
order, in ps. Flat timing passed in every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16 16

   * - ports
     - mode
     - partition side, setup
     - partition side, hold
     - top side, setup
     - top side, hold
   * - partition ports, ``rst_n`` included
     - func, bist
     - 9.9 / 120.2
     - 50.6 / 14.7
     - -0.8 / 205.8
     - 2.4 / -1.5
   * - partition ports, ``rst_n`` included
     - shift
     - 1224.3 / 1334.6
     - 50.6 / 14.7
     - 2023.2 / 2229.8
     - 2.4 / -1.5
   * - reorder ``wqe_*``
     - func, bist
     - 64.2 / 237.5
     - 71.5 / 28.9
     - -96.0 / -19.2
     - -10.1 / -6.5
   * - reorder ``wqe_*``
     - shift
     - 3542.2 / 3715.5
     - 71.5 / 28.9
     - -96.0 / -19.2
     - -10.1 / -6.5

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition
     - slow (ps)
     - fast (ps)
   * - ``u_lane0``
     - +10.2
     - -8.7
   * - ``u_lane1``
     - +7.9
     - -7.6
   * - ``u_lane2``
     - +10.8
     - -7.9
   * - ``u_lane3``
     - +7.8
     - -7.6
   * - ``u_reorder``
     - -10.6
     - -7.3

.. End of the tables written by scripts/budget_table.py.

Derivation
----------

The figures below come from the kit's SS Liberty (LVT) and the platform's
wire resistance and capacitance, without layout. They are estimates.

* Clock to output of a scan flop (``SDFHx1``): 50 ps, 53 ps with the 5% late
  derate.
* Setup of the same flop: 27 ps, 28 ps derated.
* Setup uncertainty 30 ps, hold uncertainty 8 ps.
* A ``BUFx4`` driving 100 um of M5 into a flop takes about 52 ps, and the
  wire adds about 16 ps, so a repeated M5 route costs roughly 0.7 ps/um.

Each partition is timed with the uncertainty on its own side, so at the
partition:

* Output side: a launch must reach the port within 952 - 666.4 - 30 =
  255.6 ps of the mean clock arrival. After clock to output that leaves about
  200 ps of logic and wire, far more than the interface flops along the spine
  edge need.
* Input side: port to capture flop, setup included, within 255.6 ps. This
  also covers the one gate that a ``ready`` input may pass to the load enable
  of its two-entry output buffer, and that enable's fan-out.

Flat across both levels, with one uncertainty and the skew ``s`` between the
levels' mean arrivals:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - crossing
     - what is left for the top
   * - partition flop to top flop
     - 952 - 30 - 255.6 - 28 = 638 ps - s of wire and buffers
   * - top flop to partition flop
     - 952 - 30 - 255.6 - 53 = 613 ps - s of wire and buffers
   * - partition flop to partition flop
     - 952 - 30 - 2 x 255.6 = 411 ps - s of wire and buffers

The first two are near 900 um of repeated wire, nearly twice the die's width,
so the top can place its registers where the floorplan wants them. No
crossing runs from one partition straight to another today. Should one be
added, its 411 ps still cover about 580 um. The 30 ps that the two partition
checks count twice is the margin for ``s``.

In scan shift the same split gives 1500 ps inside and 3500 ps outside, which
every path meets with room to spare. The scan ports (``scan_in``,
``scan_out``, ``scan_en``, ``test_mode``) are wired from the top's south pins
into the partitions without a top register. Outside the top they have 20% of
the period (190.4 ps, and 1000 ps in shift), so the top keeps 476 ps
(2500 ps in shift) for the wire to the farthest lane. Sign-off holds
``scan_en`` and ``test_mode`` constant in every mode, but the flow times them
at 952 ps with the 70% budget, so each partition must distribute ``scan_en``
within about 230 ps.

Hold
----

With minimum delays of 0, each level assumes that data may change right at
the mean clock arrival on the far side. The real crossing is later by a
clock to output and a wire, about 50 ps at SS and less at the fast corner.
That is the whole hold margin across the boundary, and the skew ``s`` comes
out of it. Partitions should keep a few picoseconds of hold slack on their
port paths, because the extracted neighbourhood in flat timing differs from
the partition's own run.

Flat timing
-----------

Each level's sign-off times the other level by its budgets or its timing
views, never both together. Flat timing reads the routed netlist and the
extracted parasitics of the top and of each partition instance, with the
top's constraints and mode files, at the slow and the fast corner in func,
bist and shift. It must show:

* setup and hold slack of at least 0 on every path that crosses a partition
  boundary, for each of the four lane instances (two placed R0 and two
  mirrored) and for the reorder;
* the clock arrival at every partition's port registers within 30 ps of the
  top's mean arrival at every corner, which bounds ``s``;
* the reorder's WQE port registers within the top's 430 ps budget, counted
  from the top's mean arrival;
* no path inside a partition worse than in that partition's own sign-off by
  more than its hold margin.
