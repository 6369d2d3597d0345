Supply drop at the lane's register file
=======================================

The first whole sign-off run of the routed lane (commit 916a019) passed every
layout, deck and timing check, and failed the static drop against the
partition's share of 1%::

   OPEN  ir           0 of 2 items passed, 999 s
           fail drop/VDD: 1.4951 % (at most 1), 10.5 mV at u_ort.u_table.u_macro (92.74, 26.88)
           fail drop/VSS: 1.295 % (at most 1), 9.06 mV at u_ort.u_table.u_macro (92.74, 26.88)
           note: static, with ideal supplies: VDD over its 20 pin shapes on M6; VSS over its 20 pin shapes on M6

The average drop was 0.28 mV, and the worst cell only 2.7 mV, so the grid as a
whole was sound. The worst point was the outstanding-read table, a
``fakeregfile_64x64`` of 8.36 um width in the middle of the south edge, which
the configuration rates at 2.0 mW. With M5 straps every 5.4 um, exactly one
strap of each supply crossed it, and all its current came down that strap
(0.12 um wide, about 3.9 ohm/um) to 18 vias onto its M4 bars. Each queue-table
memory, twice as wide, had three straps and 165 vias, and dropped 2.4 mV at
3.5 mW.

We halved the pitch of the core grid's M5 straps to 2.7 um, which gives every
memory of both partitions at least three straps of each supply. The drop
solver of the sign-off run, given the new layout and the same instance powers,
read 0.73% (5.1 mV).

The new placement came out 5.4 ps short of setup on extracted wires, on a
path from ``u_ctx.rel_qidx_q[3]`` to a context's ready flag, although repair
at global route had ended at +5.6 ps. Repair after the tree and at global
route now aims 15 ps past zero.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - worst drop, VDD (sign-off solver)
     - 1.50%
     - 0.73%
   * - setup WNS on extracted wires, slow corner
     - +11.8 ps
     - +32.3 ps
   * - hold WNS, fast corner
     - +9.3 ps
     - +4.9 ps
   * - cell area
     - 8,813 um2
     - 8,827 um2
   * - M5 resources used at global route
     - 30.7%
     - 31.5%
