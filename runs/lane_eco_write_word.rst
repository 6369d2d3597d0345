Lane ECO for review finding D4
==============================

Release 1.2 takes the unused bits of the outstanding-read table's write word
out of the lane (review finding D4) on release 1.1's lane layout. Only bits
6:0 of the word are read in function (context and tail flag), yet the lane
held a scan flop for every bit of the 64-bit registered word, each with an
inverter, an enable gate and a string of hold buffers in front of the
collar. No level is laid out again.

Start
-----

The stage reads release 1.1's lane, which make rebuilds in two steps: release
1.0's lane from that release's commit (``c239633``) in ``build/release-1.0``,
then release 1.1's ECO stage (``flow/partition/eco_unbind.tcl``), which
writes ``build/wrw_lane/eco_unbind.{odb,def,v}``. We compared that start with
the lane built by make from a clean clone of release 1.1's commit
(``025b996``), which is what the 1.1 release run built, on the same machine at
the pinned thread count (8). DEF and netlist are byte for byte equal (MD5
``590974fe7c54391466aed70cf567f1ec`` for the DEF,
``123b6419cc62c213646a61656497b050`` for the netlist). The files of the 1.1
release run itself were not kept, so they were not compared.

Change
------

RTL: ``wrw_lane_ort`` registers only bits 6:0 of the write word, and the
collar's functional write data above them is a constant 0. BIST still writes
and reads all 64 bits of every word, and each macro input keeps its one 2:1
multiplexer.

The stage (``flow/partition/eco_write_word.tcl``) finds every object by
query, from register names, pins and the chains as they are traced:

* The 57 registers ``u_ort.write_word[63:7]`` are found by name.
* Each register's QN output is followed through inverters and buffers to the
  collar gate that drives the macro's ``wdata_in`` pin of the same bit. That
  gate's input takes a tie cell of the value that the register held, 0, in
  the sense that reaches the pin. Eight tie-low cells serve the 57 inputs.
* The chains are traced from their ports. The registers leave chain 4, where
  all 57 lay, and chain 4 takes the last 19 links of chain 3 and the first 19
  of chain 5, whose ends lie beside its own on the scan edge. A link that
  keeps both its ends keeps its wire and hold buffers. 17 scan inputs and
  outputs are stitched anew.
* The registers are removed, and then every cell left without a load, until
  none is left. Registers, memories, taps and ties stay.
* Hold is repaired only where it fails, with buffers alone. No path failed,
  so none was added.
* Every released cell is held in place. The ties are placed in free sites,
  where fillers give way, the changed nets are routed incrementally, and the
  gaps are filled again.

Cells removed, by kind:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - kind
     - cells
     - cell
   * - registers
     - 57
     - SDFHx1
   * - enable gates
     - 57
     - AND2x2
   * - inverters
     - 57
     - INVx1
   * - hold buffers
     - 169
     - BUFx2, BUFx4
   * - buffer of the enable
     - 1
     - BUFx5
   * - total
     - 341
     -

The stage writes the list of removed cells (``eco_write_word_removed.txt``)
and the sign-off's ``frozen.except`` list from it, which the lane's sign-off
configuration includes. Review finding D4 had counted 340 cells. The one more
is the repair buffer that drove only enable gates of the removed bits.

Results
-------

From ``signoff run signoff/wrw_lane.toml --only frozen,equiv`` on commit
3b0c892 and the stage's own report:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells added (tie-low cells)
     - 8
   * - cells removed
     - 341
   * - cells resized, moved
     - 0, 0
   * - nets rerouted
     - 375
   * - router violations
     - 0
   * - functional setup slack at SS, stage report
     - +5.2 ps (+4.4 ps release 1.1)
   * - hold slack at FF, stage report
     - +9.1 ps (+9.1 ps release 1.1)
   * - frozen check
     - 13 of 13 items passed, with ``except`` allowing 341 placement and 57
       clock-tree changes
   * - equivalence with the resynthesized RTL
     - 6 of 6 items passed (scan held off)
   * - scan chains of the lane
     - 921, 921, 921 and seven of 940 flops

The frozen check keeps ports, clock tree, placement, pin shapes and order,
outline and the layers above the lane's own (V6 to M9). Every removed cell is
excepted by name, and no except name is left without a change. The project's
equivalence step also proves the ECO netlist equal to the changed RTL, and
the scan flush passes through the new chains at the lane and at the top.
Over the whole hierarchy the chains run from 921 to 957 flops, within 10% of
each other.

The first attempt tied each collar input to the opposite value. The sign-off's
equivalence check found all 57 macro inputs different from the resynthesized
RTL, and the sense was corrected before anything else was run. A further
attempt let the hold repair keep its usual margin of 10 ps. It padded 74
released paths that met hold by less than that, and the padding cost the
scan input ``scan_in[1]`` 6 ps of setup (-1.9 ps), so the repair now acts
only on a path that fails.
