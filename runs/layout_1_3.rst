Layouts of release 1.3
======================

Release 1.3 gates the clocks of every memory and of the register groups that
load in few cycles, and lays out every level again from its sources on release
1.2's outlines, macro places and pin places. The runs below decided the flow
settings. Each ran the whole flow of one level at 8 threads on a build of this
session, and its figures are the flow's own (extracted wires, SS for setup,
the worse of SS and FF for hold) unless a sign-off run is named.

Gate groups and the lane's clock tree
-------------------------------------

The first gated lane gave every context two gates, one for its 9-bit queue
index and one for its 58-bit pointer (150 gates in all). The tree builder
balances every branch behind a gate against the free ones, and each gated
group needs the gate and two levels of buffers below it, so the whole tree
grew to the depth of the gated branches.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - lane, clock tree after the tree stage
     - release 1.2
     - two gates a context
     - one gate a context
   * - gates
     - 1
     - 150
     - 86
   * - clock buffers
     - 219
     - 835
     - 900
   * - levels
     - 4 to 5
     - 7 to 8
     - 6 to 8
   * - register latency at SS, estimated (ps)
     - 274 to 278
     - 343 to 370
     - 213 to 229
   * - clock wire (um)
     - 11,222
     - 34,632
     - 41,265

With two gates a context the lane's sign-off timing missed setup by 2.1 ps
at SS in ``bist`` on ``hdr_next[50]`` to its port register, an input that
carried three hold buffers behind its port buffer. Its 5% derate on a latency
near 360 ps costs about 36 ps on every port path, against 28 ps in release
1.2. The queue index now shares the pointer's gate, with a hold multiplexer
on its 9 bits, and the lane's latency fell below release 1.2's.

Hold repair that keeps slack in hand
------------------------------------

The same input paths carried hold buffers that the routed layout does not
need. On the reorder's ``cfgrsp_data[3]`` four hold buffers followed the port
buffer, and the routed input still met hold at FF by 49.1 ps. The reorder
then missed setup at SS by 7.4 ps on four ``cfgrsp_data`` inputs. Hold repair
keeps slack in hand at every end that it touches, and on the estimates after
the tree it touched inputs whose port registers it saw 38 ps later than the
SDC's mean-arrival reference (about 8 ps earlier once routed).

Repairing hold on global routes alone helped the partitions but not the top,
whose last setup repair then came before the hold buffers: ``rreq_ready`` to
the load enable of the request output buffer missed setup by 31 ps, against
14 ps with repair after the tree. Hold repair therefore runs after the tree
and on global routes again, but pads only the ends that miss its margin
(``-hold_missed_only``). The partitions' margin went from 10 to 15 ps, since
a lane 3 input then missed hold by 0.3 ps in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - setup at SS (ps)
     - lane
     - reorder
     - top
     - flat
   * - slack kept in hand, after the tree and on global routes
     - +6.2
     - -7.4
     - -14.1
     - -
   * - on global routes alone
     - +9.6 (sign-off)
     - -2.0 (sign-off)
     - -31.0
     - -43.7
   * - missed ends only, margin 10 ps
     - +34.4 (sign-off)
     - +36.3 (sign-off)
     - +28.0
     - +19.0
   * - missed ends only, partitions 15 ps
     - +31.2 (sign-off)
     - +47.8 (sign-off)
     - +48.0
     - +37.1

Figures are the flow's own where no sign-off run is named. With the last
setting the sign-off's hold slack is +4.6 ps in the lane and +7.1 ps in the
reorder, and flat timing's +10.5 ps.

The top's own hold repair then padded nothing that its side of the
partition budgets needs. It times a partition's outputs by the partition's
views, which change them 29 ps or more after the partition's mean arrival at
FF, while the budgets let them change at the mean. The lanes' BIST fail flags
missed the top's side of their budget by up to 26.5 ps. On global routes the
top now repairs hold with slack kept in hand first, then setup, and then pads
only the ends that miss, which left every side of every budget row at least
1.9 ps (``req_addr[49]`` of lane 0, top side of hold at FF).

Scan links through clock inverters
----------------------------------

The floorplan check lost the reorder's chain 2 after 618 flops and counted
7,319 of 7,658 scan flops in chains, while the flow's own scan check found
eight whole chains. Repair had rebuffered the scan link behind
``fifo_read_select[5]`` with a ``CKINVDCx16``, which the floorplan check did
not follow. It now follows clock inverters as it follows buffers and
inverters, and finds chains of 957 and 958 flops.

The WQE outputs of the top
--------------------------

Flat timing of the first top gave the top's side of the WQE port -3.1 ps at
SS against its 510 ps budget, with the reorder clocked 16.5 ps after the
top's mean at SS (7.7 ps at FF). A faster buffer in front of the reorder's
clock pin (``BUFx12`` for ``BUFx2``) moved the WQE side only to -2.2 ps and
broke the top's hold side of ``rel_qid[10]`` by 2.8 ps at FF, so it was taken
back. The path to ``wqe_data[9]`` showed the cause: hold repair on the top had
again put buffers between the reorder's pin and the port buffer, as it did in
release 1.0, and the top's side of the port fell to -22.8 ps. Hold repair now
leaves the nets of the WQE outputs alone. The WQE budget grows from 80 to
90 ps beyond the top's 430 ps, for the reorder's larger offset.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - flat timing, budget sides of the WQE port at SS
     - padded, 520 ps
     - unpadded, 520 ps
   * - top side, setup
     - -22.8 ps
     - +24.3 ps
   * - reorder side, setup
     - +50.7 ps
     - +50.7 ps

The RTL check of the lane
-------------------------

The lane's first whole sign-off run failed its RTL check, which found a
``$mem_v2`` cell. The doorbell entries were unpacked arrays, each entry written
on its own gated clock, which reads as a memory with a write port for every
clock. They are packed arrays now. The netlist and every other check passed
in that run: setup +9.6 ps, hold +2.5 ps, power 26.28 mW.

Utilization
-----------

Gating takes the hold multiplexer off every register of a gated group, so
the partitions' synthesized cell area fell (lane 7,081 to 6,338 um2, reorder
3,876 to 3,277 um2). On release 1.2's outlines the routed utilization is then
59.1% in the lane, against 62% with 2 points allowed, and 57.5% in the
reorder, against 60%. The outlines stay, since the top places the partitions
on them and the die-area goals rest on them. Both misses stand as open items
with their figures.

The top's trst_n input
----------------------

The top's whole sign-off run on these layouts passed every check but
``electrical``: ``port_buffers: 1 ports meet logic with no buffer or pad
between: trst_n``. Setup repair on global routes had taken out the port
buffer of ``trst_n`` and hung the TAP's ``tdo`` flop on the port's net. The
global-route stage now gives such an input a buffer back after its repairs
(only ``trst_n`` needed one), and the check passes on the new top with every
other figure unchanged (26,508 cells, setup +49 ps and hold +11 ps in the
flow's timing).

Views and clocks against release 1.2
------------------------------------

The partitions' LEF views match release 1.2's pin for pin: size, class, and
each pin's direction, use and shapes (``make compare-lef-<level>``, with the
views that make builds from commit ``c749d6f`` as the reference; those are
byte for byte the views of release 1.2's release run). Only the obstructions
differ.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - clock at SS (ps), ``make clock-report``
     - ungated sinks, mean
     - gated sinks, mean
     - skew, ungated / gated
     - port registers from the mean
   * - lane, release 1.2
     - 256.9
     - 255.7
     - 35.5 / 1.2
     - 4.9
   * - lane, release 1.3
     - 208.3
     - 214.0
     - 11.7 / 21.9
     - 6.8
   * - reorder, release 1.2
     - 180.6
     - -
     - 42.8 / -
     - 12.1
   * - reorder, release 1.3
     - 194.5
     - 193.1
     - 17.2 / 30.6
     - 10.0

Skew counts every sink of the group, memory clock pins included. The lane's
release 1.2 column holds only the BIST engine's 41 flops behind a gate.
