Partition interfaces
====================

The top (``wrw_top``) holds four lanes (``u_lane0`` to ``u_lane3``, module
``wrw_lane``) and the reorder buffer (``u_reorder``, module ``wrw_reorder``).
Every partition port is driven by a flop and received by a flop inside the
partition, so each crossing is flop to flop through the top. The one exception
is a ``ready`` input, which may also drive the load enable of the output
register that it controls (a two-entry output buffer), and nothing else.
A transfer at a partition port is a rising edge of ``clk`` at which ``valid``
and ``ready`` are both high, as at the top's ports. A ``ready`` output comes
straight from a flop, so a receiver that decides to lower ``ready`` may still
take two transfers, the one in its input register and the one on the edge at
which ``ready`` falls.

All partition ports are on ``clk``. ``rst_n`` of a partition is the top's
synchronized core reset, active low and synchronous, registered once at the
partition input.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous reset
   * - ``dbl_valid``, ``dbl_ready``
     - in, out
     - 1, 1
     - doorbell for this lane
   * - ``dbl_qidx``
     - in
     - 9
     - queue index in the lane (queue bits ``[10:2]``)
   * - ``dbl_addr``
     - in
     - 58
     - address bits ``[63:6]`` of the first new WQE
   * - ``dbl_count``
     - in
     - 16
     - number of new WQEs, never zero
   * - ``hdr_valid``
     - in
     - 1
     - beat 0 of a live tag of this lane has arrived; no ready, one a cycle
   * - ``hdr_ridx``
     - in
     - 6
     - read index that the lane gave with the request
   * - ``hdr_next``
     - in
     - 58
     - next pointer, WQE bytes 0 to 7, address bits ``[63:6]``
   * - ``rel_valid``
     - in
     - 1
     - a WQE of this lane has left the WQE port; no ready, one a cycle
   * - ``rel_qidx``
     - in
     - 9
     - its queue index in the lane
   * - ``req_valid``, ``req_ready``
     - out, in
     - 1, 1
     - read request
   * - ``req_addr``
     - out
     - 58
     - address bits ``[63:6]`` of the WQE
   * - ``req_qidx``
     - out
     - 9
     - queue index in the lane
   * - ``req_ridx``
     - out
     - 6
     - read index (outstanding-read table entry)
   * - ``cfg_quantum``
     - in
     - 8
     - ``QUANTUM`` register, static between writes
   * - ``bist_run``
     - in
     - 1
     - level; switches the collars to the BIST side and runs the march once
   * - ``bist_done``
     - out
     - 1
     - the march has finished; held until reset
   * - ``bist_fail``
     - out
     - 5
     - fail flag of each memory: bank 0 pointer, bank 0 state, bank 1 pointer,
       bank 1 state, outstanding-read table
   * - ``bist_cleared``
     - out
     - 1
     - the queue-table clear after reset has finished; held until reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls; ``scan_en`` is the test enable of every clock gate but
       the BIST engine's, which takes ``test_mode``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - scan chains; ``scan_out`` is tied low in RTL and stitched in layout

Inside the lane ``scan_en`` goes to every unit that holds a clock gate:
``qtab`` and ``ort`` (with their memory wrappers), ``ctx_array`` and each
context in it, ``dbl_queue`` and ``qtab_pipe``. ``test_mode`` goes to
``bist`` alone.

Reorder
-------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous reset
   * - ``cpl_valid``
     - in
     - 1
     - completion beat of a live tag; no ready, one a cycle
   * - ``cpl_tag``, ``cpl_beat``
     - in
     - 8, 1
     - slot and beat
   * - ``cpl_data``
     - in
     - 256
     - beat data
   * - ``iss_valid``
     - in
     - 1
     - a read has been issued on ``rreq``; no ready, one a cycle
   * - ``iss_tag``, ``iss_qid``
     - in
     - 8, 11
     - its tag (always the next in ring order) and queue
   * - ``rel_valid``
     - out
     - 1
     - the second beat of a WQE has been transferred on the WQE port
   * - ``rel_qid``
     - out
     - 11
     - its queue
   * - ``rel_free``
     - out
     - 1
     - the oldest allocated tag is free again (its second word has been read
       from the slot memory); tags are freed in ring order
   * - ``cfgrsp_valid``, ``cfgrsp_ready``
     - in, out
     - 1, 1
     - configuration read response to merge onto the WQE port
   * - ``cfgrsp_data``
     - in
     - 56
     - ``[31:0]`` value, ``[47:32]`` address, ``[55:48]`` read tag
   * - ``wqe_*``
     - out, in
     -
     - the top's WQE port, wired straight to the pins
   * - ``bist_run``
     - in
     - 1
     - level; the reorder finishes the WQE or response on its port, then
       switches the collars and runs the march once
   * - ``bist_done``
     - out
     - 1
     - the march has finished; held until reset
   * - ``bist_fail``
     - out
     - 16
     - fail flag of each memory, index ``4c + g``
   * - ``bist_idle``
     - out
     - 1
     - no slot is allocated and the WQE port holds nothing (used for the
       BIST drain)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls; ``scan_en`` is the test enable of every clock gate, and
       ``test_mode`` has no load in the reorder
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains; ``scan_out`` is tied low in RTL and stitched in layout

Memory wrappers
---------------

Each macro sits in a wrapper that holds the collar, the clock gates and the
read capture register. The functional address, data and enable come from
flops in the unit and pass one 2:1 multiplexer (functional or BIST side,
selected by a flop of the BIST engine). Read data goes straight from the
macro pins into the wrapper's capture register, which both the unit and the
BIST engine read one cycle after the read.

Each macro clock pin passes a clock gate of its own, enabled by the collar's
output for its port, so the pin runs only in a cycle that accesses the port,
functionally or from BIST. The capture register has no load enable. Its clock
passes a gate enabled by the read strobe registered once (``read_q``), so it
loads in the cycle after each read and holds its word until the next one. The
single-port 256x64 also drives its old word out on a write, so its capture
register loads after every access. Every gate in a wrapper takes ``scan_en``
as its test enable.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, gated inside the wrapper
   * - ``scan_en``
     - in
     - 1
     - the level's scan enable, holds the wrapper's gates open in shift
   * - ``bist_sel``
     - in
     - 1
     - BIST side of the collar selected, from a flop of the BIST engine
   * - ``func_*``, ``bist_*``
     - in
     -
     - functional and BIST side of the collar, one set each as below
   * - ``rdata``
     - out
     - 64
     - capture register, the word of the last read from the cycle after it

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - wrapper
     - macro
     - ports on each side
     - clock gates (enable)
   * - ``wrw_mem_256x64``
     - ``fakeram_256x64`` (1RW)
     - ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``
     - ``u_clk_gate`` on ``clk`` (``ce``), ``u_capture_gate`` (``ce``
       registered)
   * - ``wrw_mem_64x64``
     - ``fakeregfile_64x64`` (1R1W)
     - ``ren``, ``raddr[5:0]``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``
     - ``u_rclk_gate`` on ``rclk`` (``ren``), ``u_wclk_gate`` on ``wclk``
       (``wen``), ``u_capture_gate`` (``ren`` registered)
   * - ``wrw_mem_128x64``
     - ``fakeregfile_128x64`` (1R1W)
     - ``ren``, ``raddr[6:0]``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``
     - ``u_rclk_gate`` on ``rclk`` (``ren``), ``u_wclk_gate`` on ``wclk``
       (``wen``), ``u_capture_gate`` (``ren`` registered)
