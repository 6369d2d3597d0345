Lane rebuild without the sequence numbers
=========================================

Review finding D1 took the context sequence number and the outstanding-read
entry's sequence and queue fields out of the lane (commit b3d6a76). The lane
and then the top were built again from their sources.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - before (61f243d)
     - after
   * - lane cells at synthesis
     - 54,133
     - 50,940
   * - lane registers
     - 9,917
     - 9,405
   * - lane die at 62%
     - 185.76 x 105.84 um
     - 182.304 x 103.68 um
   * - top outline
     - 495.504 x 248.4 um
     - 488.592 x 244.08 um

Clock arrival between the levels
--------------------------------

The first flat run of the new top failed at the slow corner with setup
-15.0 ps::

   u_lane0     9405 registers, mean 446.1 ps, +39.6 ps from the top's
   FLAT TIMING FAIL func slow: setup slack -15.0 ps; u_lane0 is clocked +39.6 ps from the top's registers

The rebuilt lane's clock tree is about 50 ps deeper at SS (flops from 246 to
306 ps, against 190 to 266 ps before), while the clock tree path of its view
rose by only 30 ps. The top balances each partition's pin by that path, and
the BUFx2 in front of each lane's clock pin then put the lanes' registers
38 to 40 ps after the top's. Without the buffer they came 21 ps before the
top's at the fast corner, and hold at the completion pins failed by 4.3 ps,
since the ports' budgets count from the mean arrival of all registers. A
BUFx4 gave +23 ps at SS and -4 ps at FF, with flat setup +3.8 ps. The lanes
now take a BUFx12 and the reorder keeps its BUFx2 (commit 349397d).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - buffer before each lane
     - lanes at SS (ps)
     - lanes at FF (ps)
     - flat setup (ps)
     - flat hold (ps)
   * - BUFx2
     - +37.6 to +40.1
     - -0.2 to +1.1
     - -15.0
     - +9.1
   * - none
     - -11.3 to -8.5
     - -21.6 to -20.4
     - +24.9
     - -4.3
   * - BUFx4
     - +21.0 to +23.6
     - -4.6 to -3.4
     - +3.8
     - +9.1
   * - BUFx12
     - +7.8 to +10.8
     - -8.7 to -7.6
     - +12.0
     - +7.6

The lane's own setup slack at SS fell from +33.5 ps to +3.3 ps in its whole
run. The worst paths run from ``req_ready`` to the request registers and
carry the hold buffers that the port's zero minimum delay needs against
registers clocked later than the mean.

Floorplan check
---------------

On the new top, repair left seven buffers in a row between the last flop of
chain 53 (``u_bist_ctl.fail_q[27]``) and ``scan_out[53]``. The floorplan
check searched eight cells deep and reported the chain as ending nowhere. It
now searches 16 cells deep (commit c239633) and passes, and its fault case
still fails.
