Power of releases 1.2 and 1.3
=============================

Both columns come from the sign-off's power check of each level: the
sustained workload of the top bench (``test=workload``, 500 WQEs per 1,000
cycles), the typical corner, functional mode and the level's extracted
parasitics. ``make power-report`` groups the sign-off's own figures of every
instance and fails unless the groups add up to its ``power_mw`` within
0.1 mW. Release 1.2's figures are from the whole sign-off runs of its release
build (commit ``c749d6f``), release 1.3's from the release run of commit
``d362af6``. The power reports of the first 1.3 release run, on commit
``bb17cb6``, are identical to them file for file. The memories' power is the
kit views' part, which follows their clock pins, and the assumed part of the
locked limits (3.5 mW for each 256x64, 2.0 mW for the 64x64 and 3.0 mW for
each 128x64), which is the same in both releases. Every memory figure is
therefore an estimate.

Release 1.2 gated no functional clock. Every memory clock pin cost 2.82 mW
whether its port was used or not, and every flop's clock pin about 1.2 uW.
In release 1.3 a memory clock pin runs only in a cycle that accesses it, and
the gated register groups load only when their enable is high.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - group (mW)
     - lane 1.2
     - lane 1.3
     - reorder 1.2
     - reorder 1.3
     - top 1.2
     - top 1.3
   * - memories, kit views
     - 17.61
     - 1.96
     - 92.86
     - 20.82
     -
     -
   * - memories, assumed
     - 16.00
     - 16.00
     - 48.00
     - 48.00
     -
     -
   * - flops
     - 11.68
     - 5.19
     - 11.04
     - 4.44
     - 7.54
     - 4.07
   * - clock tree
     - 4.57
     - 2.56
     - 4.90
     - 2.01
     - 3.51
     - 2.33
   * - clock gates
     - 0.00
     - 0.04
     - 
     - 0.20
     - 
     - 0.13
   * - other logic
     - 2.35
     - 0.78
     - 4.87
     - 4.61
     - 5.52
     - 5.37
   * - partitions
     -
     -
     -
     -
     - 370.52
     - 186.21
   * - total
     - 52.21
     - 26.53
     - 161.67
     - 80.08
     - 387.09
     - 198.11
   * - target of release 1.3
     - 
     - 35
     - 
     - 100
     - 
     - 260

By kind, the lane went from 30.83 mW internal, 4.63 switching and 0.75
leakage to 7.62, 2.18 and 0.73, and the reorder from 103.64, 7.96 and 2.07 to
24.42, 5.58 and 2.08, each beside the same assumed memory power. Leakage
barely moves, since gating changes no cell's threshold and adds only the
gates.

* The lane's contexts fell from 7.83 to 2.79 mW of flop power (6,434 flops),
  since their pointers and queue indices load only on a bind, a forwarded
  doorbell or a header. The rest of each context (counts, state and flags)
  is not gated and keeps about 2.6 mW.
* The reorder's memories fell from 92.86 to 20.82 mW of kit-view power: each
  of the 32 clock pins runs in about a quarter of the cycles.
* The lane's scheduler (0.85 mW) and issue stage (0.39 mW) are not gated.
  Their registers load in most cycles.

Idle power
----------

``make idle-power`` runs each level's routed netlist with the clock running,
the reset released and no transfer offered, and times the activity of 2,000
cycles after the queue tables are cleared on the sign-off's typical-corner
parasitics, with the memories' assumed power added as the sign-off adds it.
The figure is reported and not judged. It leaves out glitches, since the run
has no cell delays, and ``tck``, which stands still.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level (mW)
     - release 1.2
     - release 1.3
     - of which assumed
   * - ``wrw_lane``
     - 50.17
     - 24.17
     - 16.00
   * - ``wrw_reorder``
     - 155.12
     - 53.58
     - 48.00
   * - ``wrw_top`` with its partitions
     - 366.43
     - 155.67
     - 112.00

Release 1.2's idle figures ran the same bench on that release's routed
netlists and sign-off parasitics. Note that the top's idle figure is one
analysis of the whole hierarchy, whereas the sign-off's top figure adds each
partition's own run.
