Floorplan of the top level
==========================

The top (``wrw_top``) places its five partitions as hardened blocks around a
horizontal spine of its own logic. The layout follows the data flow of the
walker: doorbells arrive at the north-west corner, completions arrive and read
requests leave on the west edge, beats cross the spine to the reorder on the
east side, and WQEs leave the reorder straight through the east edge. Test
pins and the clock are on the south edge.

::

     north: db_* over the west strip
  +----+-------------+--+-------------+--+-----------+---+
  |    |   u_lane0   |c |   u_lane1   |c |           |   |
  | W  |     R0      |  |     R0      |  |           | E |
  | e  +-------------+--+-------------+--+           | a |
  | s  |  spine: beat pipeline, tag      | u_reorder | s |   east: wqe_*
  | t  |  table, headers, releases       |    R0     | t |
  |    +-------------+--+-------------+--+           |   |
  |    |   u_lane2   |c |   u_lane3   |c |           |   |
  |    |     MX      |  |     MX      |  |           |   |
  +----+-------------+--+-------------+--+-----------+---+
     south: test and scan pins under the west strip and the reorder, clk between lanes 2 and 3
     west: cpl_*, rreq_*

The scripts are in ``flow/top`` and run in this order: ``floorplan.tcl``
(outline, partitions, channels, rows, taps, port fences, pin regions),
``pdn.tcl`` (power grid and pins), ``stitch.tcl`` (first placement and scan
chains), ``place.tcl`` (placement and timing), ``cts.tcl``,
``global_route.tcl``, ``route.tcl`` and ``finish.tcl`` (clock tree, routing
and fill), and ``bumps.tcl`` (bump map for the drop analysis). Every size below is taken
from the partitions' abstracts when the scripts run, so a new abstract moves
the outline without an edit.

Outline
-------

The width is the sum of the west strip, two lanes, two channels, the reorder
and the east strip. The height is two lanes and the spine, or the reorder if
it is taller. Partitions are placed on a step of 0.432 um in x (eight sites,
nine M5 tracks) and 2.16 um in y (eight rows, 45 M4 tracks), so their pins
stay on the top's tracks. Channels are rounded down and the spine up to that
step.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - size (um)
     - source
   * - west strip
     - 25.056
     - setting, 25 um
   * - lane (each)
     - 177.984 x 101.52
     - lane abstract: core 175.824 x 99.36 and a 1.08 um margin
   * - channel (each)
     - 11.664
     - setting, 12 um at most
   * - reorder
     - 71.28 x 218.16
     - reorder abstract: core 69.12 x 216.0 and a 1.08 um margin
   * - east strip
     - 4.32
     - setting
   * - spine
     - 36.72
     - setting, 35 um
   * - outline
     - 479.952 x 239.76
     - derived, aspect 2.00, 115,073 um2

The figures come from the routed partitions of release 1.4. The reorder is
shorter than two lanes and the spine, so it is centred on the die height,
which leaves rows 10.8 um high under it and above it.

Sizing the partitions
---------------------

Release 1.4 sized both partition cores for their utilization targets (lane
62%, reorder 60%, each with 2 points allowed), measured on the routed layout
with cells and macros, from release 1.3's areas:

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 18 12 26

   * - level
     - synthesized cells (um2)
     - macros (um2)
     - routed cells and macros (um2)
     - growth
     - core for the target (um2)
   * - lane
     - 6,379
     - 3,043
     - 10,863
     - 1.226
     - 17,520 at 62%
   * - reorder
     - 3,277
     - 4,494
     - 8,919
     - 1.350
     - 14,865 at 60%

Growth is routed cell area over synthesized cell area with the macros apart,
so a core is (synthesized cells x growth + macros) / target. Dividing routed
cells and macros by synthesized cells and macros instead (lane 1.153, reorder
1.148) would size both cores about 3 points too dense (review finding A1).

* The top's 2:1 shape ties the lane's core to its height: the width is the
  west strip, two lanes, two channels, the reorder and the east strip, and the
  height two lanes and the spine, so W = 128.304 + 2 w and H = 41.04 + 2 h for
  a lane core of w x h, and 2:1 gives w = 2 h - 23.112. On the 0.432 by
  2.16 um grid the lane core nearest 17,520 um2 is 175.824 x 99.36 um
  (17,470 um2). Its neighbours on the tie are 97.20 um high (about 65%) and
  101.52 um (about 59%, the height of release 1.2's and 1.3's lane), so a finer step would
  take the spine's height as well.
* The reorder keeps its width (69.12 um core: four memory columns and two
  logic channels) and its 143.76 um memory stack. 14,865 um2 needs a height of
  215.06 um, and the nearest row is 216.0 um (14,930 um2).
* The top follows from the abstracts: 479.952 x 239.76 um, 3.5% under
  release 1.3's 488.592 x 244.08 um (119,256 um2).

A placed database has neither the clock tree nor the hold buffers, so each
core was judged on the first routed run of its outline, to be set again once
only if that figure left its band (review finding A2). That run, on the
outlines above, routed the lane at 63.4% (8,032 um2 of cells and 3,043 um2 of
macros in 17,470 um2) and the reorder at 59.7% (4,419 and 4,494 um2 in
14,930 um2), both inside their bands, so neither core was set again. The
denser lane grew 1.259 from synthesis to routing, against 1.226 in release
1.3. The release run's figures are in the README's table of targets.

Congestion at placement
-----------------------

``make congestion-<partition>`` routes the placed partition globally with the
flow's layers and its quarter of the tracks held back, before the tree and
repair, dumps the routing heat map and judges it round each memory
(``scripts/congestion_map.py``). On the release 1.4 layouts:

* Lane: no overflow on any layer (M2 52%, M3 51%, M4 40%, M5 25%, M6 21% of
  the tracks). In the router's congestion heat map over all layers,
  which counts a memory's own blockages as used tracks, the 5 um rings round the four bank memories at the west and
  east ends read 39 to 44% on average and the ring round the outstanding-read
  table in the middle of the south edge 74.5%; the densest area is the logic
  just north of that table, and no ring cell overflows.
* Reorder: no overflow (M2 29%, M3 50%, M4 18%, M5 31%, M6 12%). The rings
  round its sixteen memories read 75.6% on average: the logic channels
  between the columns are the reorder's busiest area.

The maps are kept as ``runs/wrw_lane_congestion.png`` and
``runs/wrw_reorder_congestion.png`` (``make pictures``), with the memories
outlined in white.

Partitions
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - instance
     - module
     - orientation
     - lower left corner (um)
   * - ``u_lane0``
     - ``wrw_lane``
     - R0
     - (25.056, 138.240)
   * - ``u_lane1``
     - ``wrw_lane``
     - R0
     - (214.704, 138.240)
   * - ``u_lane2``
     - ``wrw_lane``
     - MX
     - (25.056, 0)
   * - ``u_lane3``
     - ``wrw_lane``
     - MX
     - (214.704, 0)
   * - ``u_reorder``
     - ``wrw_reorder``
     - R0
     - (404.352, 10.800)

Each lane has its interface pins on its own south edge. Lanes 0 and 1 sit
against the north edge in R0, so that edge faces the spine. Lanes 2 and 3 sit
against the south edge mirrored about the x axis (MX), which turns the same
edge up to the spine and leaves the pin order along x unchanged, so one lane
abstract serves all four places. The reorder takes beats and issue records on
its west edge and drives the WQE pins from its east edge.

Partitions use M1 to M6. M7 is left free over them, so vertical top-level
wires can cross a lane on M7.

Strips, spine and channels
--------------------------

* The west strip holds the completion and request registers next to their
  pins, the request output stage, ``db_in`` at its north end, and ``tap``
  with ``bist_ctl`` at its south end.
* The spine holds the beat pipeline to the reorder (one register stage about
  midway), the tag table, the header and release registers to the lanes, and
  the lanes' request skid buffers.
* The east strip holds one buffer for each WQE pin, in line with the
  reorder's own pin, because every port needs a buffer.
* The rows under the reorder hold the port buffers of the reorder's scan
  pins.
* The channels between lane 0 and lane 1, between lane 1 and the reorder, and
  their mirrors below the spine hold wires only. The one next to the reorder
  carries the reorder's west pins above and below the spine, and the one
  between lanes 2 and 3 carries the clock up to the spine. Hard placement
  blockages cover every channel, and the rows are split around the channels
  before the taps are placed, so no channel holds a cell or a tap.

Rows run only in the strips, the spine and above and below the reorder, and
are kept 1.08 um away from every partition. Taps are placed every 25 um along each row, against a limit
of 30 um.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 15 35

   * - edge
     - ports
     - layers
     - span
   * - north
     - ``db_valid``, ``db_ready``, ``db_data``
     - M5, M7
     - over the west strip
   * - west
     - ``cpl_*``, ``rreq_*``
     - M4
     - whole edge, placed near the spine by wire length
   * - east
     - ``wqe_*``
     - M4
     - height of the reorder, opposite its pins
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``rst_n``,
       ``scan_en``, ``test_mode``, and ``scan_in``, ``scan_out`` of the
       lanes' and the top's chains
     - M5, M7
     - under the west strip
   * - south
     - ``clk``
     - M5
     - middle of the channel between lanes 2 and 3
   * - south
     - ``scan_in``, ``scan_out`` of the reorder's chains
     - M5, M7
     - under the reorder

Pins are placed after the power grid, so that none lands on a strap of its
own layer. Placed before it, four pins on M5 overlapped the M5 straps under
the west strip and the reorder, and the router could not close around them.

The test pins sit where their port buffers have rows next to them. In the
channel their buffers were moved 106 um up into the spine.

The port budgets leave the west pins about a third of a cycle between pin and
register, so the cells on the nets of ``cpl_*`` and ``rreq_*`` are fenced in
a region 20 um wide along the west edge, and those of ``db_*`` in a region
20 um deep at the north end of the west strip. The fences hold 445 cells on
the west edge and 96 at the doorbell pins during global placement. They are
dropped before repair, because repair puts its new buffers into the fence of
their driver, and one such buffer pulled a beat wire back to the west edge
(275 ps lost).

Clock entry
-----------

``clk`` enters on M5 in the middle of the channel between lanes 2 and 3
(x = 216.6 um) and runs 106 um straight up the channel to the spine, the
middle of the top's registers. Every partition has its ``clk`` pin on its spine edge, so the
top's tree serves the spine, the west strip and the five partition pins from
that point. ``tck`` enters under the west strip next to the TAP.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 12 18 25 45

   * - layer
     - direction
     - width, pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018, rows
     - rails of the top's rows
   * - M5
     - vertical
     - 0.12, 5.4
     - the top's rows
   * - M6
     - horizontal
     - 0.288, 5.4
     - the top's rows
   * - M7
     - vertical
     - 0.544, 5.541 (VDD and VSS 1 um apart)
     - whole die, down to the partitions' M6 supply pins
   * - M8
     - horizontal
     - 1.9, 6
     - whole die
   * - M9
     - vertical
     - 1.9, 6.156 (rails alternating)
     - whole die; supply pins of the top

The pitches are those of a VDD and VSS set. Vias from M6 upwards use a cut
pitch of 0.078 um (M6 to M7) and 0.114 um (M7 to M8, M8 to M9), because the
default via arrays break the cut spacing rules of those layers. The
partitions join the grid through a macro grid that adds only the M6 to M7
vias over their own M6 straps. The M6 pairs of the top's rows keep 2.9 um
from the north and south edges, where the router needs M6 to reach the pins.

The drop analysis takes each partition's current in on the vertical line
through the partition's centre, spread over every one of its M6 strap pins.
The partitions' M6 straps are 0.288 um wide, about 1.3 ohm for each micron,
so the distance along M6 from that line to the nearest M7 strap of each rail
sets much of the drop, and both rails must meet the line alike. The M7 straps run as VDD and VSS pairs, the
two straps 1 um apart, and the M9 straps alternate. ``pdn.tcl`` takes the
partitions' centre lines from the floorplan and chooses the M7 and M9 pitches
nearest 5.4 and 6 um at which a pair is centred on every line. With the lanes'
centres at x = 116.208 and 310.176 um and the reorder's at 448.632 um these
are 5.541 um (every line within 36 nm of a pair's centre) and 6.156 um
(within 54 nm). Each rail's M7 strap then lies 0.5 um from every entry line.

The bumps stand in columns. One column runs on each entry line, and the
columns between and beside them are spaced evenly at no more than the 30 um
bump pitch. Down each column the rails alternate every 15 um, and they
alternate from one column to the next, so each rail has a bump every 30 um
down a column and about 30 um across. The 488.6 x 244.1 um outline holds
17 columns of 16 bumps, 136 for each rail. Every 12 um pad covers at least one
M9 strap of its rail.

``bumps.tcl`` writes ``flow/top/bump_map.toml`` from the built grid, with
points every 2 um along each M9 strap of the bump's rail under its pad. The
sign-off configuration reads these points as the supply sources of the drop
analysis. The script stops if a bump has no strap of its rail under it.

The top's share of the static drop is 2% of the supply, from the bumps to the
partitions' pins and the top's own cells. The sign-off run counts each
partition with the power of its own run, the memories with the estimates of
the limits added to the clock-pin energy of the kit's memory views. That is
pessimistic for the register files, and the grid is designed against it.
The figures of each grid are in the run records (*Top supply drop*).

Scan chains
-----------

After the floorplan every plain flop of the top is swapped for its scan twin.
The TAP's flops run on ``tck`` and stay off the chains. The top's own chains
are the last ones on the scan ports, after the lanes' and the reorder's,
whose chains pass straight from the south pins to the partitions. Their
numbers follow from the width of each level's ``scan_in`` port. The top's
flops are stitched by place after a first placement, in bands across the
south edge, so that each chain starts and ends near its pins.

Placement
---------

Placement runs a first pass by wire length for the chains, then a
timing-driven pass, port buffering, electrical repair and setup repair in
functional mode, with the scan controls held low, as the partitions do.
Timing is taken at the slow corner with 5% derates on cells and nets, 30 ps
of setup uncertainty and ideal clocks. The partitions are timed through the
arcs of their routed views.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - top cells after synthesis
     - 18,292 (2,822 um2)
   * - top cells after placement (no taps)
     - 23,773
   * - flops
     - 5,642
   * - cell area after placement
     - 3,731 um2
   * - port buffers
     - 366 input, 405 output
   * - scan chains 48 to 53
     - 923 to 924 flops each
   * - worst setup slack before repair
     - -0.273 ns (TNS -1.707 ns)
   * - worst setup slack after repair
     - +0.068 ns

Before repair the worst paths are the tag lookup in ``cpl_in``, from the
completion tag register at the west pins through the 256-entry tag table to
the drop, beat and header registers in the spine (-273 ps). The tag register
must stay within 20 um of its pin, so the wire to the table comes on top of
the table's read multiplexer. After repair the worst paths are ``cpl_ready``
to its pin (+68 ps), the configuration response (+72 ps) and the request
arbiter's staging registers (+75 ps).

``scan_en`` is left out of the functional timing. The reorder's view asks
for far more setup at its ``scan_en`` pin than the functional period leaves,
the delay of its own enable tree. The sign-off modes hold ``scan_en`` at 0 in
functional and BIST modes and time it at 5 ns in shift.

Clock tree
----------

The tree is built on the placed top from the ``clk`` pin in the channel
between lanes 2 and 3, with BUFx4 to BUFx12 cells of the SLVT flavour and a
skew limit of 20 ps. Clock wires are estimated as M5, since the platform's
default of 51 ohm/um is more than twice M5's resistance. Each partition's
``clk`` pin is a sink of the tree, and its view gives the latency inside the
partition as a clock tree path, so the tree drives the partition pins about
200 ps earlier than the top's flops.

The clock tree path of a view need not equal the mean latency of the
partition's registers, and the tree is balanced by the view alone. Flat timing
showed the gap for each partition. The reorder's registers came about 30 ps
before the top's at the slow corner, so a BUFx2 (SLVT) in front of its clock
pin takes that back. The lane's tree, since the lane lost the context sequence
numbers, runs about 30 ps above its view's path. With a BUFx2 its registers
came 38 to 40 ps after the top's at the slow corner, and with no buffer 21 ps
before them at the fast corner, which broke hold at the completion pins. A
BUFx12 puts them 8 to 11 ps late at the slow corner and 8 ps early at the fast
one. Each buffer is kept by dont_touch.

After the tree the constraints are read again, so that the port budgets count
from the mean arrival at the registers. Setup is repaired in functional mode
at the slow corner with a margin of 20 ps, and hold at both corners with the
scan controls free, which also covers the shift paths, with a margin of
8 ps for the wires that routing adds. Hold repair on the port paths costs
their setup: the ``rreq_ready`` paths carry three hold buffers and are the
worst setup paths of the top.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure (sign-off, extracted)
     - value
   * - mean latency of ``clk`` at SS, TT, FF
     - 396, 307, 257 ps
   * - skew of ``clk`` at the top's registers
     - 18 ps
   * - port registers from the mean arrival
     - 11 ps at most (limit 30 ps)
   * - clock slew at the registers
     - 25 ps (limit 60 ps)

Routing
-------

Global routing holds back a quarter of the tracks on M2 to M7 for the
detailed router. Signals and clocks are routed on M1 to M7 under the grid's
M8 and M9 straps. Repair on the global routes buffers about 5,600 nets that
run into or over the partitions, which adds 5,900 buffers to the top's rows,
and adds hold buffers where those changed the early paths. The empty rows
are then filled with filler cells, and the taps stay.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - global route overflow
     - 0 (254 gcell edges over the adjusted capacity, all with free tracks)
   * - detailed route violations
     - 0
   * - wire length
     - 385,340 um (M4 123,000, M2 94,000, M6 77,000, M3 58,000)
   * - vias
     - 297,058
   * - top cells after routing (no taps or fillers)
     - 31,421 (4,390 um2)
   * - clock buffers, ``clk`` and ``tck``
     - 242 and 23, and the five partition clock buffers
   * - hold buffers
     - 1,184 after the tree and 1,355 on the global routes

Flat timing
-----------

``make flat-timing`` times both levels at once, as *Partition budgets*
describes, in func, bist and shift at the slow and the fast corner. Each
report lists the mean clock arrival of every partition instance against the
top's own registers, and the worst setup and hold paths out of and into each
instance, with the time at the partition's port against its budget. With the
partition clock buffers the lanes' registers are clocked within 7 ps of the
top's and the reorder's 15 ps before them at the slow corner, and 11 ps
before them at the fast corner.
