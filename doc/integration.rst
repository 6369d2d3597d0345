Integration notes
=================

The walker is delivered as one hardened block, ``wrw_top``, with the four
lanes and the reorder inside it as hardened partitions. Chip integration sees
only the top's ports, its abstract and its timing views. The ports, packets,
registers, resets and the TAP are specified in *Interface of the work-request
walker*.

Views
-----

``make handoff`` collects the views of every level into ``build/handoff``.
They are built from the committed sources, never committed themselves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - files
   * - GDS
     - ``wrw_top.gds`` with the partitions merged, and each partition's own
   * - LEF
     - abstract of the top and of each partition
   * - Liberty
     - timing views of the top and of each partition at the slow, typical
       and fast corners, each written in a session of its own from
       constraints without driving cells; ``make check-views`` compares
       their pins with the netlists and their delays across the corners
   * - netlist
     - final Verilog of each level
   * - SPEF
     - extracted parasitics of each level, as used by the flat timing
   * - SDC
     - the constraints of each level and mode, from ``constraints/``

Timing figures at the typical corner and through the memories rest on the
kit's typical-only memory views with a 10% derate, so they are estimates.

Placement in the chip
---------------------

* The outline is 495.5 x 248.4 um (see *Floorplan of the top level*).
  Doorbell pins are on the north edge over the west strip, completion and
  read request pins on the west edge, WQE pins on the east edge, and clock,
  reset, TAP and scan pins on the south edge.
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
* Scan uses 54 chains of 923 to 992 muxed scan flops, shifted at 200 MHz with
  ``scan_en`` and ``test_mode`` high. Chains 0 to 39 belong to the lanes (ten
  each, lane 0 first), 40 to 47 to the reorder and 48 to 53 to the top. The
  chains invert, since ``SDFH`` has only an inverted output: the expected
  parity of each chain is in ``build/<level>/scan_chains.txt``.
* TCK-domain flops and the reset synchronizer are not on the chains.
