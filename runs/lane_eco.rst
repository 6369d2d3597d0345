Lane ECO for review finding D3
==============================

Release 1.1 takes the unused queue-table read of an UNBIND out of the lane
(review finding D3, commit 974c0f4) on the released lane layout. No level is
laid out again. The ECO stage reads the routed lane of release 1.0, which make
rebuilds from that release's commit (c239633) in ``build/release-1.0``.

Start
-----

The rebuilt 1.0 lane was compared with the one of the 1.0 release run on the
same machine at the pinned thread count (8). Its DEF and its netlist are
byte for byte the released ones (SHA-256 ``c2dfa7cd08986bcc...`` for the DEF).
The GDS files differ in the header's date only, and KLayout's layout
comparison finds their geometry identical.

Change
------

The stage (``flow/partition/eco.tcl``) finds every object by query, from
register names and pins:

* The UNBIND take is built anew from the registers of ``unbind_qidx``,
  ``stage_qidx`` of stages 0 and 1, ``stage_valid``, ``unbind_valid`` and
  ``hold``. It drives the one net that carried the old take to all its
  users. That net is found from the input of the launch's opcode register
  ``stage_op[0][1]``, back through buffers and inverters.
* Each bank enable ``bank_ce`` becomes its write term or a launch other
  than an UNBIND on that bank, from the inputs of ``bank_we``,
  ``stage_valid[0]`` and ``stage_qidx[0][0]``.
* Gates left without loads are taken off their nets, with their inputs tied
  to a new tie-low cell, and their fan-in follows until no such gate is left.
* Every released cell is held in place. A setup repair may touch no released
  cell, so it sizes and buffers the new logic only. The edit is placed in
  free sites, where fillers give way, and its nets are routed incrementally.

The change needs logic, so it is not metal-only. The sign-off's frozen check
keeps ports, clock tree, placement, pin shapes and order, outline and the
layers above the lane's own (V6 to M9).

Results
-------

From ``signoff run signoff/wrw_lane.toml --only frozen,equiv`` on commit
2b62104 and the stage's own report:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells added (33 written by the stage, 40 buffers of the repair)
     - 73
   * - cells removed, resized, moved
     - 0, 0, 0
   * - gates taken off their nets
     - 32
   * - nets rerouted
     - 255
   * - router violations
     - 0
   * - functional setup slack at SS
     - +4.4 ps (+2.5 ps released)
   * - hold slack at FF
     - +9.1 ps (+9.1 ps released)
   * - frozen check
     - 12 of 12 items passed
   * - equivalence with the resynthesized RTL
     - 6 of 6 items passed (scan held off)

The equivalence checker of the project's own equivalence step also proves the
ECO netlist equal to the changed RTL.
