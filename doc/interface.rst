Interface of the work-request walker
====================================

The walker (``wrw_top``) takes doorbells for 2,048 send queues, fetches each
queue's 64-byte WQEs by following the next pointer held in every WQE, and hands
the WQEs to segmentation in the order their reads were issued. It runs on one
core clock (``clk``, 1.05 GHz) and has an IEEE 1149.1 test access port on its
own clock (``tck``). This note gives what is seen at the ports and through the
registers. It is the reference for the testbench and its reference model.

Conventions
-----------

* Every channel is valid/ready. A transfer happens on a rising edge of ``clk``
  at which both ``valid`` and ``ready`` are high. A sender never withdraws
  ``valid`` or changes the data before the transfer. ``ready`` may depend on
  nothing but internal state.
* Queue ``q`` (11 bits) belongs to lane ``q[1:0]``. Its index inside the lane
  is ``q[10:2]``.
* A WQE is 64 bytes and 64-byte aligned. It moves as two 256-bit beats, beat 0
  holding bytes 0 to 31 and beat 1 bytes 32 to 63, with byte 0 in bits
  ``[7:0]``. Bytes 0 to 7 of a WQE hold the address of the next WQE of the same
  queue (little-endian). Address bits ``[5:0]`` are ignored on every input and
  are zero on every output.
* Counters are 32 bits wide and wrap.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.05 GHz in functional and BIST modes, 200 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, may be asserted asynchronously
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - doorbell channel handshake (north edge)
   * - ``db_data``
     - in
     - 128
     - doorbell or configuration packet
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - 1, 1
     - completion channel handshake (west edge)
   * - ``cpl_tag``
     - in
     - 8
     - tag of the read that this beat answers
   * - ``cpl_beat``
     - in
     - 1
     - 0 for bytes 0 to 31 of the WQE, 1 for bytes 32 to 63
   * - ``cpl_data``
     - in
     - 256
     - completion data
   * - ``cpl_idle``
     - in
     - 1
     - high while the DMA engine owes the walker no completion
   * - ``rreq_valid``, ``rreq_ready``
     - out, in
     - 1, 1
     - read request channel handshake (west edge)
   * - ``rreq_data``
     - out
     - 96
     - read request
   * - ``wqe_valid``, ``wqe_ready``
     - out, in
     - 1, 1
     - WQE channel handshake to segmentation (east edge)
   * - ``wqe_data``
     - out
     - 256
     - WQE beat, or a configuration read response
   * - ``wqe_qid``
     - out
     - 11
     - queue of the WQE (zero for a configuration read response)
   * - ``wqe_last``
     - out
     - 1
     - high on the second beat of a WQE and on a configuration read response
   * - ``wqe_cfg``
     - out
     - 1
     - high on a configuration read response
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - test clock (up to 50 MHz, asynchronous to ``clk``), mode select, data in
   * - ``tdo``
     - out
     - 1
     - test data out, changed on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - test reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional and BIST modes
   * - ``test_mode``
     - in
     - 1
     - high in scan modes, forces clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 54 each
     - scan chains; chains 0 to 39 are the lanes' (ten each, lane 0 first),
       40 to 47 the reorder partition's and 48 to 53 the top's own

Doorbell and configuration packets
----------------------------------

``db_data[127:126]`` gives the kind of packet.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - kind
     - packet
     - fields
   * - 00
     - doorbell
     - ``[63:0]`` address of the first new WQE, ``[74:64]`` queue,
       ``[95:80]`` number of new WQEs
   * - 01
     - configuration write
     - ``[15:0]`` register address, ``[63:32]`` data
   * - 10
     - configuration read
     - ``[15:0]`` register address, ``[23:16]`` read tag
   * - 11
     - reserved
     - accepted and dropped

Other bits are ignored. A doorbell says that the host has linked that many new
WQEs to the end of the queue's list, the first of them at the given address. A
doorbell with a count of zero is accepted and has no effect. The host keeps at
most 65,535 WQEs posted and not yet fetched on any queue.

A doorbell or packet that cannot go on because its lane or the configuration
decoder is busy holds ``db_ready`` low, so later packets wait behind it.

Read requests
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of ``rreq_data``
     - field
   * - ``[63:0]``
     - byte address of the WQE, bits ``[5:0]`` zero
   * - ``[71:64]``
     - tag, 0 to 255
   * - ``[82:72]``
     - queue
   * - ``[95:83]``
     - zero

Each request asks for one WQE. The DMA engine answers it with two completion
beats carrying the request's tag, beat 0 and beat 1, in either order and
interleaved in any way with beats of other tags. It sends each beat once.

Tags are handed out in ring order (0, 1, ... 255, 0, ...). A tag is used again
only after the WQE of its previous read has been read out of the reorder
buffer, so at most 256 reads are outstanding.

Completions
-----------

``cpl_ready`` is high whenever the walker is out of reset and not in BIST. A
beat for a tag that has no read outstanding (a free tag) is accepted, dropped
and counted in ``DROPPED``. A beat 0 of an outstanding tag carries the next
pointer that the walker follows.

``cpl_idle`` is high when the DMA engine has sent every completion of every
read that it has accepted from the walker. The walker reads it only after a
core reset (see below).

WQE output
----------

Each fetched WQE leaves as two beats, ``wqe_last`` low then high, with
``wqe_qid`` set to its queue on both and ``wqe_cfg`` low. The beats of one WQE
are never separated by another transfer, though ``wqe_valid`` may drop between
them. WQEs leave in the order in which their reads were accepted on the
``rreq`` channel. For one queue this is the order of its list.

A configuration read response is one beat with ``wqe_cfg`` and ``wqe_last``
high, ``wqe_qid`` zero, ``wqe_data[31:0]`` the register value,
``wqe_data[47:32]`` the register address, ``wqe_data[55:48]`` the read tag and
the remaining bits zero. It is sent only between WQEs. Responses leave in the
order of their requests. Their order against WQEs is free.

Fetch rules
-----------

These rules fix what segmentation receives. How the walker schedules queues
is free within them.

* Every WQE posted by a doorbell is fetched and delivered exactly once, and
  the WQEs of a queue leave in list order.
* The first WQE of a doorbell is fetched from the doorbell's address only when
  every earlier WQE of that queue has already been requested. Otherwise the
  walker finds it through the next pointer of the WQE before it, and the
  doorbell's address is not used. The next pointer of the last posted WQE of a
  queue is never followed.
* A doorbell may arrive at any time relative to the reads, completions and
  releases of its queue, including while the queue's last posted WQE is being
  fetched. The outcome is the same.
* A queue that has WQEs posted is served even when it is the only active queue.
  Queues that are waiting get a turn after at most ``QUANTUM`` WQEs of a queue
  that is being served.
* With a DMA latency of 500 cycles from the ``rreq`` transfer to beat 0, beat 1
  one cycle later, ``wqe_ready`` always high, ``QUANTUM`` at its reset value
  of 16 and enough active queues (at least 256), the walker delivers at least
  500 WQEs per 1,000 cycles. A small ``QUANTUM`` with many more active queues
  than contexts costs rate, because every turn ends in an unbind and a bind
  (469 WQEs per 1,000 cycles at ``QUANTUM`` 1 and 96 queues a lane).
* Without contention, ``rreq_valid`` for a queue's next WQE rises at most 12
  cycles after the transfer of beat 0 of the WQE before it.

Configuration registers
-----------------------

Registers are 32 bits at byte addresses. An unmapped address reads zero and
ignores writes. A write takes effect within 4 cycles of its packet's transfer.
A read returns the value at some cycle between its packet's transfer and its
response.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x5752_0001
     - identification of the block and its version
   * - 0x004
     - ``QUANTUM``
     - RW
     - 16
     - ``[7:0]`` WQEs that a queue fetches in one turn while others wait; 0
       acts as 1. A change applies from each queue's next turn.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` queue tables cleared, ``[1]`` open for traffic, ``[2]`` BIST
       started since the last core reset
   * - 0x00C
     - ``DROPPED``
     - RO
     - 0
     - completion beats dropped for a free tag
   * - 0x010
     - ``DOORBELLS``
     - RO
     - 0
     - doorbells accepted (kind 00, any count)
   * - 0x014
     - ``RELEASED``
     - RO
     - 0
     - WQEs delivered on the WQE port
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0
     - no function

Resets
------

``rst_n`` resets every part of the walker that runs on ``clk``. It must stay
low for at least 8 ``clk`` cycles with ``clk`` running. The TAP and its
registers keep their state. A core reset alone never starts BIST, even when a
start was being passed from the TAP when the reset came.

``rst_n`` is synchronized inside the walker and takes effect 2 to 3 edges of
``clk`` after it falls. Until then the ports behave as before. A transfer on
any port at or after the edge at which the reset takes effect, and up to the
end of the reset, is lost: the sender must treat every transfer after it
asserted ``rst_n`` as lost, and a WQE may be cut between its beats, so
segmentation is reset with the walker. From the edge at which the reset takes
effect, ``db_ready``, ``cpl_ready``, ``rreq_valid`` and ``wqe_valid`` are low.

After ``rst_n`` rises the walker opens in three steps:

#. Each lane writes zeros over its queue tables, which takes 256 cycles.
   ``cpl_ready`` rises within 8 cycles of the end of the reset, and every beat
   received until step 3 is dropped. ``STATUS[0]`` rises when every lane has
   finished.
#. The walker then waits until it samples ``cpl_idle`` high, so that no
   completion of a read issued before the reset can meet a tag used again.
#. ``db_ready`` rises, reads may be issued and ``STATUS[1]`` rises.

``trst_n`` resets the TAP alone: the controller goes to Test-Logic-Reset and
the instruction register to IDCODE. It must stay low for at least 2 ``tck``
periods, and ``tms`` must be high when it rises, so that the controller stays
in Test-Logic-Reset while the release reaches every TAP flop. The clk part of
the walker, and a BIST run in progress, carry on.
``trst_n`` alone never starts BIST. Holding ``tms`` high for 5 rising edges of
``tck`` has the same effect on the TAP as ``trst_n``.

Both resets may be applied together, in either order and overlapping in any
way.

Test access port
----------------

The TAP has the 16-state controller of IEEE 1149.1. ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck`` and ``tdo`` changes on the falling edge.
``tdo`` is low outside the Shift-IR and Shift-DR states. Data registers shift
least significant bit first.

The instruction register is 4 bits wide and captures 0001.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - code
     - instruction
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - 0x1057_2001, selected after a TAP reset
   * - 1000
     - ``BIST_CTRL``
     - 1
     - captures 0. An Update-DR with bit 0 at 1 requests a BIST run.
   * - 1001
     - ``BIST_STATUS``
     - 40
     - captures the BIST status below; updates nothing
   * - 1111
     - ``BYPASS``
     - 1
     - captures 0
   * - other
     - ``BYPASS``
     - 1
     - captures 0

The IDCODE holds version 1 in ``[31:28]``, part number 0x0572 in ``[27:12]``,
a manufacturer code of zero in ``[11:1]`` and 1 in ``[0]``. The manufacturer
code is a parameter of ``wrw_top`` to be set at chip integration.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits of ``BIST_STATUS``
     - meaning
   * - ``[0]``
     - draining: a BIST run was requested and the walker is emptying
   * - ``[1]``
     - running: the march test is running
   * - ``[2]``
     - done
   * - ``[3]``
     - passed: done with no failing macro
   * - ``[39:4]``
     - one fail flag for each of the 36 memories, in the order below

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - status bit
     - memory
   * - ``4 + 5l + 0``
     - lane ``l``, bank 0 pointer table (256x64)
   * - ``4 + 5l + 1``
     - lane ``l``, bank 0 state table (256x64)
   * - ``4 + 5l + 2``
     - lane ``l``, bank 1 pointer table (256x64)
   * - ``4 + 5l + 3``
     - lane ``l``, bank 1 state table (256x64)
   * - ``4 + 5l + 4``
     - lane ``l``, outstanding-read table (64x64)
   * - ``24 + 4c + g``
     - reorder buffer, column ``c`` (``wqe_data`` bits ``[64c+63:64c]``), row
       group ``g`` (128x64)

The status seen through the TAP lags the clk side by at most 8 ``tck``
periods, because each change crosses by a four-phase handshake and a second
change waits for the first to finish. It is cleared by ``rst_n`` and kept
through ``trst_n``. A BIST request before the walker has opened after a core
reset starts the drain at once, so the walker does not open.

BIST run
--------

A BIST run tests all 36 memories with a March C- (10N) in parallel, at the
core clock. It is started through the TAP and changes the walker's mode:

#. The request reaches the clk side as one event per Update-DR, however long
   ``tck`` and ``clk`` are apart. A request while a run is under way, or
   after one has finished, is ignored.
#. Draining: ``db_ready`` falls and no new read is issued. Completions of
   outstanding reads are still accepted, and fetched WQEs still leave on the
   WQE port. A transfer already offered on ``rreq`` or ``wqe`` is held until
   it completes. No transfer is withdrawn.
#. Running: once every read has been answered and the last fetched WQE has
   left, ``cpl_ready`` falls and the march runs. It takes about 2,600 cycles,
   and the run from the request to done takes under 6,000 cycles when the
   walker was idle.
#. Done: the status holds the result. ``db_ready``, ``cpl_ready``,
   ``rreq_valid`` and ``wqe_valid`` stay low until the next ``rst_n``, since
   the march has overwritten the memories.

A memory fails when any read of the march differs from the expected word. The
test team runs it as follows: reset the TAP, load ``BIST_CTRL`` and shift in
1, load ``BIST_STATUS`` and poll until done, read the fail flags, then pulse
``rst_n`` to return to service.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - doorbell for a queue while the walker starts or stops serving it
     - The lane orders them. The doorbell's WQEs are fetched exactly once,
       in list order, in either order of events.
   * - doorbell for a queue that is being served
     - Its count is added to the queue's work. Its address is used only if
       every earlier WQE of the queue has been requested.
   * - doorbell while the queue's last posted WQE is being read
     - The doorbell's address is used and the returned next pointer of that
       read is ignored.
   * - configuration write during traffic
     - Takes effect within 4 cycles. ``QUANTUM`` applies from each queue's
       next turn.
   * - configuration read response against WQEs
     - Sent between WQEs, never inside one. Order against WQEs is free.
   * - two configuration packets
     - Handled in arrival order.
   * - completion for a free tag
     - Accepted, dropped, counted in ``DROPPED``.
   * - completion before the walker opens after ``rst_n``
     - Accepted and dropped.
   * - edge at which ``rst_n`` takes effect
     - A transfer on that edge is lost (see Resets).
   * - BIST request during traffic
     - Traffic drains first. No transfer is withdrawn.
   * - ``rst_n`` while a BIST request crosses from ``tck``
     - The request is lost and no run starts.
