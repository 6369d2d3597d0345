Partition budgets
=================

Every partition port is driven by a flop and received by a flop inside the
partition. Most ports are registered by the top too, so a crossing between
levels has one whole clock cycle from a launching flop on one level to a
capturing flop on the other. We split that cycle at the partition port. The
outside is the top's wiring and register plus, where two partitions meet
directly, the other partition's own share. The inside is what the period
leaves after the outside and the 30 ps setup uncertainty. One set of lane
constraints serves all four lane placements, because the split does not
depend on where a lane sits.

Two groups of ports reach the chip's pins without a top register: the scan
ports (``scan_in``, ``scan_out``) at the south pins, and the reorder's WQE
port at the east pins. Their outside is the top's own budget at the pin plus
what the top spends between that pin and the partition.

Port delays count from the mean clock arrival at the registers of the level
being timed (``at_mean_arrival`` in the SDC). Clock insertion inside a
partition therefore cancels, and what is left between the levels is the
difference of their mean arrivals, which the top's clock tree must keep small.
Note that the SDC names one register near the mean as the reference, and the
timer takes that register's derated arrival. An input launches at its late
arrival and an output is captured at its early one, and hold takes the
reverse. The offset matters only where a port delay stands for a chip pin.

Budgets
-------

Each port group has an outside delay (the maximum input and output delay), an
inside, and a minimum delay. An input's minimum delay is the earliest that its
data may change after the mean clock arrival. An output's is the reverse, so
a minimum output delay of -10 ps means that the partition holds the output
10 ps past the mean. Where inputs and outputs differ, the table gives both in
that order.

.. Budget table written by scripts/budget_table.py (make budget-table). Edit the script, not the note.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 18 14 18

   * - ports
     - mode
     - period (ps)
     - outside (ps)
     - inside (ps)
     - minimum delay (ps)
   * - partition ports, ``rst_n`` included
     - func, bist
     - 952
     - 666.4 (70%)
     - 255.6
     - 0
   * - partition ports, ``rst_n`` included
     - shift
     - 5000
     - 3500 (70%)
     - 1470
     - 0
   * - ``scan_in``, ``scan_out``
     - func, bist
     - 952
     - 666.4 (70%) / 685.4 (72%)
     - 255.6 / 236.6
     - -5 / 0
   * - ``scan_in``, ``scan_out``
     - shift
     - 5000
     - 3500 (70%) / 3600 (72%)
     - 1470 / 1370
     - -5 / 0
   * - reorder ``wqe_*``
     - func, bist
     - 952
     - 520
     - 402
     - -15 / -10
   * - reorder ``wqe_*``
     - shift
     - 5000
     - 1090
     - 3880
     - -15 / -10

.. End of the budget table written by scripts/budget_table.py.

Drivers (``BUFx4``) and loads (5 fF) are those of the top's pins. The scan
controls count with the partition ports. ``test_mode`` is constant in every
sign-off mode, and ``scan_en`` is low in functional and BIST modes and timed
in shift.

The WQE outside is the top's own budget at the east pins (430 ps in
functional and BIST modes, 20% of the period in shift) and 90 ps for the
top's port buffer, the wire across the east strip and the offset of the
reference register. The scan outputs keep 72% of the period outside, where
the other ports keep 70%, because the wire from lane 1 to the south pins is
the longest on the top.

Measured slack
--------------

The first table below gives, for each row of the budget table, the worst
margin that flat timing finds on each side of the boundary. The boundary is
the partition's own port cell, as in flat timing. The boundary report gives
every port's times at that cell, and ``scripts/budget_table.py`` applies the
budgets above to them. A setup margin is what is left of that side's budget.
A hold margin counts from the minimum delay, and the hold uncertainty falls on
the capturing side. Each side is taken at its own worst port and transition,
so the two sides of a row need not add up to the slack of one path. The
generator prints the port behind every figure.

The second table gives the mean clock arrival at each partition's registers
less the top's own, in the mode where the two are furthest apart. The top's
clock tree must keep this difference within the bound on ``s`` given under
Flat timing.

``make budget-table`` writes both tables from the layouts that the release
run signs off, and names the commit and whether the tree held changes. It
fails and writes no tables if flat timing failed in any mode or corner, or if
any figure is below 0.

.. include:: budgets_measured.rst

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
checks count twice is the margin for ``s``. Flat timing of the first layout
leaves the registered ports at least 51.4 ps on the top's side at SS.

In scan shift the same split gives 1470 ps inside and 3500 ps outside, which
every path meets with room to spare.

Ports wired to chip pins
------------------------

The first derivation gave the WQE port 50 ps beyond the top's own 430 ps, for
a port buffer and a short wire, and the scan outputs the 70% of the other
ports, which leaves the top 476 ps of wire to the farthest lane. Flat timing
of the first layout found the top's side of the WQE outputs 96.0 ps past its
budget at SS, so a reorder that used its whole inside would have failed. The
worst port is ``wqe_data[78]``, falling:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item at SS
     - ps
   * - top's allowance in the budget
     - 50.0
   * - port buffer ``output6055`` (``BUFx2``)
     - -28.0
   * - hold buffers ``hold15138``, ``hold15372``, ``hold15373`` (``BUFx2``),
       the last driving the 5 fF load
     - -99.2
   * - wire
     - -0.3
   * - early arrival of the reference register before the mean
     - -29.0
   * - common clock path
     - +10.5
   * - margin
     - -96.0

Two causes add up here.

* The reference register. In flat timing the SDC's reference is a lane
  register whose derated arrivals lie 29.0 ps either side of the mean at SS
  (17.3 ps at FF). A path to a chip output gets 10.5 ps of it back as common
  clock path, so every chip pin costs the top about 19 ps at SS and 11 ps at
  FF beyond its cells and wire. The first budgets left this out. It also
  explains ``wqe_ready``, which reaches the reorder's pin 24.3 ps after the
  reference's late arrival, and the scan output of lane 1, which runs 462 ps
  through ten buffers to its south pin.
* Hold padding. Hold repair on the top's global routes added 70 buffers (54
  ``BUFx2`` and 16 ``BUFx4``) to 38 of the 270 WQE outputs, between the
  reorder's pin and the port buffer. Those ports met hold by at least 34 ps
  at FF before that pass, but the router's hold repair keeps slack in hand
  beyond the 8 ps margin on ends that already meet it. The top times the
  reorder by its view, which drives ``wqe_data[78]`` 191 ps after the mean at
  SS where the budget allows 442 ps, so the top saw 160 ps of setup slack on
  these paths and the buffers looked free.

No split of the WQE port covers the padded ports. Their top side needs 96 ps
more at SS, and the reorder has only 64.6 ps left on its slowest output
(``wqe_data[244]``). The padding therefore comes out of the top's layout.
The top's ECO stage starts from the released routed top, follows every WQE
output back to the reorder's pin, keeps the port buffer that the pin drives
and removes every other buffer on the way. No other cell moves, and only the
nets of the cleared ports are routed again.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - result of the top's ECO stage
     - value
   * - buffers removed (``BUFx2`` / ``BUFx4``)
     - 70 (54 / 16)
   * - WQE outputs cleared, nets routed again
     - 38
   * - router violations
     - 0
   * - setup slack of the WQE outputs, func at SS, in the top's own timing
     - 55.4 ps
   * - hold slack of the WQE outputs at SS and FF, in the top's own timing
     - 143.0 ps and 60.5 ps
   * - top side of the WQE row at SS in flat timing
     - 11.7 ps (``wqe_data[29]``)

A new layout of the top must keep no hold slack in hand on these ports.

The new budgets take the reference register into account.

* WQE port: the ports that carry only their port buffer need at most 64.1 ps
  beyond the top's 430 ps at SS (``BUFx2`` into 5 fF, wire and reference).
  Release 1.1 allowed 80 ps, so the outside was 510 ps and the inside 412 ps.
  In the gated layouts of release 1.3 the reorder's mean arrival ran up to
  16.5 ps after the top's at SS, against at most 8 ps before, so we allow
  90 ps. The outside is 520 ps and the inside 402 ps, of which the reorder
  leaves 49.6 ps in flat timing (``wqe_data[145]``) and the top 28.2 ps on
  its side (``wqe_data[42]``).
* Scan outputs: 72% of the period, so the top keeps 495 ps for the wire. Lane
  1's output then has 18.2 ps left at SS, and the partitions keep at least
  32.0 ps in flat timing and 38.3 ps in their sign-off timing (reorder
  ``scan_out[3]``).

Shift times ``scan_en`` to every scan flop and clock gate at the 5 ns
period, with 70% of it outside each partition, so a partition has about
1.4 ns to distribute it. The flow's setup repair holds ``scan_en`` low, since
at 952 ps the same budget would leave a partition about 230 ps for a path
that no mode times at that period. Hold repair sees it free, and ``make
shift-timing-<level>`` times each routed level in shift and fails on negative
slack.

Hold
----

Data from the far side of a crossing arrives after a clock to output and a
wire, about 50 ps at SS and less at FF, and the skew ``s`` comes out of that.
The registered partition ports keep a minimum delay of 0 and at least 7.6 ps
on each side at FF. Partitions should keep a few picoseconds of hold slack on
their port paths, because the extracted neighbourhood in flat timing differs
from the partition's own run.

Ports wired to chip pins have no such delay. A chip input with a minimum
delay of 0 may change at the reference register's early arrival, 17.3 ps
before the mean at FF, and a chip output must hold until the reference's late
arrival plus the hold uncertainty. The top's port buffer and wire give back
only part of that. We set the minimum delays from the earliest change that
flat timing measures at the partition's pin, with a few picoseconds of
margin. For an input that is the earliest change after the mean, and for an
output the time past the mean for which the top needs the data held.

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 18 18

   * - ports
     - measured (ps)
     - minimum delay (ps)
     - top side (ps)
     - partition side (ps)
   * - ``wqe_ready``
     - -10.1 at SS
     - -15
     - 4.9
     - 13.9
   * - ``wqe_*`` outputs
     - 3.2 at FF
     - -10
     - 6.8
     - 51.9
   * - ``scan_in``
     - -1.5 at FF
     - -5
     - 3.5
     - 9.7

In their sign-off timing the partitions then keep at least 6.3 ps of hold
slack on these ports (reorder ``scan_in[6]`` at FF).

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
  more than its hold margin;
* no unconstrained endpoint and no register without a clock edge in any
  mode or corner, with both counts in the verdict line of each run.

The 35 unread ``db_data`` inputs (bits 79:75 and 125:96) drive nothing. The
layout tool's timer still lists each of them as an unconstrained endpoint in
every mode, because its input delay names a reference register and the SDC
bounds ``rst_n`` and ``trst_n`` by a ``set_max_delay`` without ``-to``. No
path ends at such a port, and OpenSTA, the sign-off's timer, lists none of
them when given the same netlists and constraints (checked in shift mode,
without parasitics). Flat timing therefore sets aside an input port whose net
has no pin at all, and counts it separately in the verdict. Any other input
port in the list still fails the run.
