Integration notes
=================

The walker is delivered as one hardened block, ``wrw_top``, with the four
lanes and the reorder inside it as hardened partitions. Chip integration sees
only the top's ports, its abstract and its timing views. The ports, packets,
registers, resets and the TAP are specified in *Interface of the work-request
walker*.

Views
-----

``make handoff`` collects the views of every level into ``build/handoff``,
beside a generated ``manifest.rst``. The manifest lists each file with its
purpose and the commit that it was built from, the result of every
constraint check, and the figures that are estimates. The views are built
from the committed sources, never committed themselves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - files
   * - GDS
     - ``<level>.gds``; ``wrw_top.gds`` holds the partitions' own GDS, which
       the top's flow merges in, and each partition ships its own too
   * - LEF
     - ``<level>.lef``, abstract of the top and of each partition
   * - Liberty
     - ``<level>_slow.lib``, ``_typical.lib`` and ``_fast.lib``, each written
       in a session of its own from constraints without driving cells
   * - netlist
     - ``<level>.v``, the routed Verilog, whose fill and tap cells have no
       timing view
   * - SPEF
     - ``<level>.spef``, one file for all three corners
   * - SDC
     - ``<level>_<mode>_<corner>.sdc`` for the modes ``func``, ``bist`` and
       ``shift`` at the ``slow``, ``typical`` and ``fast`` corners,
       constraints that stand alone

``make check-views`` compares the pins of the LEF and Liberty views with the
netlists, their delays across the corners, the GDS top cells (with both
partitions inside ``wrw_top.gds``), the design named in each SPEF and the
check of every SDC file.

Parasitics
~~~~~~~~~~

The kit has one set of extraction rules, so it has one RC corner. Sign-off
extracts at its SS, TT and FF corners with those rules and gets the same file
each time, so we ship one SPEF a level for all three timing corners.

The SPEF is extracted from the routed DEF with the kit's rules and the
platform's via resistances (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2
for V6 and V7), which the technology LEF lacks. It is identical to sign-off's
own extraction apart from its date.

The layout flow's own extraction is not shipped. It puts 6 to 8% more
capacitance on the nets, and far more of it to ground (on the reorder
57.5 pF in all and 31.2 pF to ground, against 54.0 and 20.1 pF). With it the
reorder's worst setup slack at the slow corner drops from 47.4 to 43.5 ps,
more than the 2 ps that the check allows. At the top the two extractions stay
within 1.3 ps.

Constraints
~~~~~~~~~~~

The files in ``constraints/`` take the mean clock arrival from the sign-off
tool's own procedures and choose the mode through a Tcl variable, so another
timer cannot read them. ``make handoff-sdc`` writes one file for each level,
mode and corner instead.

* Each file comes from a timing session of the routed netlist and the shipped
  SPEF, with its corner alone loaded, that reads the constraint files as
  sign-off does. Every command that they issue is written with its values
  resolved, under the comments that head it there, so each exception keeps
  its written reason.
* Port delays count from the mean clock arrival at the registers, so each
  file gives them against a reference pin. It is the clock pin of the
  register whose arrival is nearest the mean at the file's corner, the
  register that sign-off picks at that corner. The nearest register differs
  between corners: one file a mode with the register nearest the mean at all
  three corners moved the reorder's worst slack at the slow corner 2.4 ps
  from sign-off's, so each corner has its own file. The three files of a
  mode differ only in their reference pins and the corner that their first
  lines name.
* The Liberty views of a file's corner go with it: the kit's, the memories'
  (typical only, derated) and at the top the partitions' views of that
  corner.
* Times are in ps and capacitances in fF, as ``set_units`` states. The clocks
  are propagated and the analysis is on-chip variation.
* The timer must also check recovery, removal and clock gating, which no SDC
  command turns on.
* A derate on a memory that the level does not hold is left out. At the top
  the memories sit inside the partitions, whose views carry their derate.

``make check-handoff-sdc`` reads each file at its corner in a fresh session
of the timer with the shipped netlist, SPEF and Liberty views alone (the
kit's, and at the top the partitions' views of that corner). A check fails
on any of these:

* a warning while the SDC or the SPEF is read, such as an object that matches
  nothing, a unit that differs, or a net that the netlist lacks;
* a loaded net without parasitics, or an instance with pins and no Liberty
  view;
* a finding of ``check_setup`` (unconstrained endpoints, unclocked registers,
  several clocks on a register, loops);
* a path of this machine in the file, or a first line that does not say that
  the file is generated;
* a worst setup or hold slack more than 2 ps from sign-off's figure for that
  mode and corner;
* a level's DEF, or at the top a partition's Liberty view, whose digest
  differs from the one in sign-off's report. The figures then belong to
  another layout, and sign-off must run again.

The check allows no exception. It fails on any register without a rising
clock edge and on any untimed endpoint. The shift files hold ``test_mode``
at 1 on every load except the test enable (SE) of a clock gate cell, which
stays free. With SE held at 1 the timer would drop the gate cell's only arc
with a rising delay, and every flop and memory behind a gate would go
untimed. An integrator who holds ``test_mode`` at its port meets the same
loss. ``scan_en`` stays free in shift, so its paths to every scan flop and
clock gate are timed at the shift period like those of any other input.

``make handoff-sdc-fault`` raises the reorder's completion input delay by
20 ps in its functional file of the slow corner, and the check must fail on
the setup slack. It also adds the old ``set_case_analysis`` on the
``test_mode`` port to the lane's shift file of the slow corner, and
the check must fail on the flops that lose their clock edge.

Estimates
~~~~~~~~~

The memories have typical Liberty views only, which the constraints take at
every corner with a 10% derate. Every timing figure of a path to or from a
memory at the slow or fast corner is therefore an estimate. That covers
sign-off's figures of those paths and the slacks through the memories that
each check prints and the manifest lists. No arc of the partitions' or the
top's Liberty views runs through a memory, because every partition port is
driven and received by a flop, but their clock arrival includes the
memories' typical clock pin load.

Placement in the chip
---------------------

* The outline is 479.952 x 239.76 um from release 1.4 (see *Floorplan of the top
  level*; release 1.3 was 488.592 x 244.08 um).
  Doorbell pins are on the north edge over the west strip, completion and
  read request pins on the west edge, WQE pins on the east edge, and clock,
  reset, TAP and scan pins on the south edge.
* Every pin keeps its edge from release 1.3, and its place is in the block's
  LEF. The pin placer chooses each pin's slot and layer inside its edge's
  region, so with the smaller outline pins moved along their edges (west
  edge -26.5 to +20.7 um, north -4.4 to +4.7 um, south up to -8.7 um, east
  about -2.2 um), 55 north and south pins changed between M5 and M7, and the
  order along the west and north edges changed (``make compare-lef-wrw_top``).
* The DMA engine sits across the die by the PCIe controller, so both west
  channels are budgeted at 620 ps outside the block and their port flops sit
  next to the pins. The doorbell channel has 380 ps outside, the WQE channel
  430 ps. Port delays count from the mean clock arrival at the block's
  registers.
* The block routes signals on M1 to M7 and its grid on M8 and M9. The chip
  feeds VDD and VSS through bumps on a 30 um pitch over the block, at the
  places listed in ``flow/top/bump_map.toml``. The block's share of the static
  drop is 2% at its top level and 1% inside each partition.

Clocks and resets
-----------------

* ``clk`` runs at 1.05 GHz in functional and BIST modes and at 200 MHz in scan
  shift. ``tck`` runs at up to 50 MHz, asynchronous to ``clk``.
* ``rst_n`` may be asserted at any time. It must stay low for 8 ``clk``
  cycles with the clock running. Segmentation must be reset with the walker,
  because a WQE may be cut between its beats.
* The DMA engine must drive ``cpl_idle``. After a core reset the walker waits
  for it before it issues a read, so that a completion of a read from before
  the reset cannot meet a reused tag.
* ``trst_n`` must stay low for 2 ``tck`` periods with ``tms`` high when it
  rises.

Test
----

* The TAP sits in series on the chip's chain, with a 4-bit instruction
  register. ``IDCODE`` carries a manufacturer code of zero, set by the
  parameter ``MANUFACTURER`` of ``wrw_top``.
* A BIST run tests all 36 memories with March C- in about 2,600 cycles. It is
  started and read through the TAP, drains traffic first and leaves the
  functional ports closed until the next ``rst_n``. The test sequence and the
  status bits are in the interface specification, section "BIST run".
* Scan uses 54 chains of 923 to 958 muxed scan flops, shifted at 200 MHz with
  ``scan_en`` and ``test_mode`` high. Chains 0 to 39 belong to the lanes (ten
  each, lane 0 first, 934 or 935 flops), 40 to 47 to the reorder (957 or 958)
  and 48 to 53 to the top (923 or 924). ``build/<level>/scan_chains.txt``
  gives each chain's length and its first and last flop. Some chains invert, since ``SDFH`` has only an inverted
  output, and ``make scan-flush-<level>`` reports each chain's inversion.
* ``scan_en`` is timed in shift like any other input, to every scan flop and
  clock gate. On release 1.5's layouts it must settle 786 ps before a rising
  edge of ``clk`` at the ``clk`` pin and stay 291 ps after it, the worse of
  the slow and fast corners with the clock uncertainty included (``make
  shift-timing-wrw_top``, through the partitions' timing views). A change of
  ``scan_en`` in the middle of a 5 ns shift period meets both.
* TCK-domain flops and the reset synchronizer are not on the chains.

Clock gating
------------

Release 1.3 gates the clock of every memory pin and of the register groups
that load in few cycles, at every level. The gates are latch-based clock gate
cells with a test enable (``ICGx2_ASAP7_75t_L``), listed in the
specification, section "Clock gates". For the chip this changes the
following.

* ``scan_en`` is the test enable of every new gate. It must be high for the
  whole of a shift, and in capture the gates follow their functional enables,
  so a pattern sees a gate's enable like any other logic. ``test_mode``
  opens only the lanes' BIST engine gate, as in release 1.2.
* Every memory clock pin sits behind its own gate, enabled by the collar's
  output for that port. A memory's clock therefore runs only in a cycle that
  accesses it, in BIST too.
* The partitions' timing views carry the clock latency of their gated trees.
  On release 1.4's layouts the lane's registers see about 205 ps of
  insertion at SS (136 ps at FF) ungated and 212 ps (137 ps) gated, and the
  reorder's about 215 ps (133 ps) and 213 ps (131 ps)
  (``make clock-report``), and the top balances its own registers to the
  partitions' by a buffer in front of each partition's clock pin
  (``u_lane0_clock_delay`` and the like, ``BUFx12`` for the lanes, ``BUFx2``
  for the reorder).
* The top's own gates sit behind its clock tree like its flops. The port
  registers of every level are not gated, so the port budgets count from the
  mean arrival as before.
* Nothing at the ports changes, cycle for cycle, in functional mode and BIST.
