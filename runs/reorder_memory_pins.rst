Router violations at the reorder's register files
=================================================

The first detailed route of the reorder, with the flow of commit 916a019 but
every memory column on the placement grid, ended after 15 rounds with 2,779
violations. The router gave up at a count that fell too slowly to reach zero.
Global route had passed with no overflow (7 gcell edges over the derated
capacity, all with free tracks), and timing at global route was +10.9 ps, so
the fault lay at the pins and not in the load of the die.

Nearly all markers sat on two x positions, the west edges of the two columns
that face west (R0):

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - violation
     - layer
     - count
     - where
   * - metal spacing
     - M4
     - 1,381
     - x = 26.35 and 54.86 um
   * - short
     - M4
     - 619
     - same
   * - end-of-line keep-out
     - M4, M5, M6
     - 565
     - same
   * - cut short, cut spacing
     - V5
     - 38
     - same

A typical pair::

   violation type: Metal Spacing
       srcs: net:_08100_ net:VSS
       bbox = (26.4000, 41.0880) - (26.4250, 41.1120) on Layer M4

The register file's signal pins are 24 nm squares on the west edge, and its
M4 supply bars start 48 nm in, so 24 nm of gap is left between a pin and the
bar in line with it. With the macro's lower left corner on the 0.432 um grid,
an M5 track (offset 0.012 um, pitch 0.048 um) runs through the middle of each
pin. The router drops its via on that track, and the via's M4 enclosure
reaches the supply bar. The columns that face east (MY) have the same gap
mirrored, but there the nearest track lies 4 nm outside the pin, and they
routed clean.

We moved the two west-facing columns 0.016 um east, after the rounding to the
grid. The nearest track then lies 4 nm outside each pin, as in the mirrored
columns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - router violations
     - 2,779
     - 0
   * - detailed route (wall)
     - 77 s, unfinished
     - 24 s
   * - setup WNS on extracted wires
     - -
     - +1.7 ps
   * - hold WNS, fast corner
     - -
     - +6.8 ps

The lane's memories have the same 24 nm gap (``fakeram_256x64``) or a wider
one (``fakeregfile_64x64``), but pins every six or more tracks, and they route
clean on the grid.
