Interface of the work-request walker
====================================

The walker (``wrw_top``) takes doorbells for 2,048 send queues, fetches each
queue's 64-byte WQEs by following the next pointer held in every WQE, and hands
the WQEs to segmentation in the order their reads were issued. It runs on one
core clock (``clk``, 1.05 GHz) and has an IEEE 1149.1 test access port on its
own clock (``tck``). This note gives what is seen at the ports and through the
registers. It is the reference for the testbench and its reference model.

Release 1.3 adds clock gating inside the walker, which changes nothing seen at
the ports or through the registers. Outside the scan modes every port and
register behaves cycle for cycle as in release 1.2, and the top-level
testbench of release 1.2 runs unchanged.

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
  are zero on every output. The next pointer in a WQE is such an input. Its
  bits ``[5:0]`` are ignored when it is followed, and ``wqe_data`` carries the
  WQE as the host wrote it.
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
     - scan shift enable, low in functional and BIST modes, holds every
       clock gate open apart from those of the lanes' BIST engines
   * - ``test_mode``
     - in
     - 1
     - high in scan modes, holds the clock gates of the lanes' BIST engines
       open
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
most 65,535 WQEs posted and not yet requested on ``rreq`` on any queue.

Packets pass through a queue of four in arrival order. A packet that cannot
go on because its lane or the configuration decoder is busy holds the packets
behind it, and up to three of them are taken at the port before ``db_ready``
falls. With ``wqe_ready`` low, six configuration read responses wait ahead of
the WQE port, so from an idle walker the seventh read holds the queue and ten
packets are taken.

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

``cpl_ready`` is high whenever the walker is out of reset and no BIST march
has begun since the last core reset. A beat for a tag that has no read
outstanding (a free tag) is accepted, dropped and counted in ``DROPPED``. A
beat 0 of an outstanding tag carries the next pointer that the walker
follows.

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
  A served queue gives up its context after ``QUANTUM`` WQEs while another
  queue of its lane waits. Waiting queues are bound in round-robin order of
  queue index, starting after the queue bound last, so each is bound before
  any other queue of its lane is bound twice.
* With a DMA latency of 500 cycles from the ``rreq`` transfer to beat 0, beat 1
  one cycle later, ``wqe_ready`` always high, ``QUANTUM`` at its reset value
  of 16 and 64 active queues in every lane, the walker delivers 500 WQEs per
  1,000 cycles. With more active queues than contexts in a lane every turn
  ends in an unbind and a bind, which leaves the context idle for about 23
  cycles, and the rate falls short of 500, the further the fewer WQEs a turn
  takes. Under the same DMA latency and ``wqe_ready``, a WQE counted at the
  transfer of its beat 1:

  * At ``QUANTUM`` 16, with 80 to 99 active queues in every lane, each
    posting 26 WQEs at the start, the walker delivers at least 495 WQEs per
    1,000 cycles over the 8,000 cycles that begin 3,000 cycles after the
    doorbells, and at least 460 in any 1,000 cycles of them.
  * At ``QUANTUM`` 1 (or 0), where every turn ends after one WQE, with 96
    active queues in every lane, each posting 24 WQEs at the start, the
    walker delivers at least 476 WQEs per 1,000 cycles over the 10,000
    cycles that begin 3,000 cycles after the doorbells, and at least 470 in
    any 1,000 cycles of them.

  No rate is stated for other values of ``QUANTUM``.
* Without contention, ``rreq_valid`` for a queue's next WQE rises at most 12
  cycles after the transfer of beat 0 of the WQE before it.

Unbind latency
~~~~~~~~~~~~~~

Each lane has 64 chase contexts, and a context serves one queue of the lane
for a turn. The turn ends when the context has no read outstanding and none
ahead of the WQE port, and either its queue has no posted WQE left to request
or it has used its ``QUANTUM`` while another queue of the lane waits. The
context is then unbound and becomes free for a new BIND. We count from the
rising edge of ``clk`` at which beat 1 of the turn's last WQE is transferred
on the WQE port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - 1
     - the reorder reports the release, one cycle after the transfer
   * - 2, 3
     - the top's spine stage, then the lane's input register
   * - 4
     - the context's count of WQEs ahead reaches zero
   * - 5
     - the context's unbind test moves it to UNBINDING with its request set
   * - 6
     - the context array registers the lowest requesting context as the
       UNBIND on offer
   * - 7
     - the queue-table pipeline launches the UNBIND into stage 0
   * - 8, 9
     - stages 1 and 2, where the context's pointer and count are taken for
       the write-back
   * - 10
     - the write to the queue's bank and the vacate are registered
   * - 11
     - the bank writes the queue's word and the context returns to FREE

So a context is free for a new BIND 11 cycles after the release of its last
WQE. The bound holds under these conditions:

* No BIST request has been taken since the last core reset, because the drain
  holds every launch of the pipeline.
* No other context of the lane offers an UNBIND at the same time. Each one
  with a lower number that is pending goes first and adds 2 cycles.
* No operation of the same queue is in stage 0 or 1 when the UNBIND is
  offered. A doorbell of that queue transferred just after the release reaches
  the pipeline then and adds up to 2 cycles.

Nothing else delays the UNBIND. It launches ahead of a BIND or a DOORBELL and
reads no table word, so the bank port and the operations of other queues do
not hold it.

A queue that waits alone for a context of a full lane is bound to the freed
context. When no other BIND of the lane is in flight, its first read raises
``rreq_valid`` 11 cycles after the context is free, and with ``rreq_ready``
high the read is transferred at edge 23. A doorbell of the lane in the
pipeline or a read offered by another lane can add up to 3 cycles.

Configuration registers
-----------------------

Registers are 32 bits at byte addresses. Only the addresses in the table are
mapped. Any other address (0x001 to 0x003, for example) reads zero and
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
       acts as 1. A change applies from each queue's next turn. ``[31:8]``
       read zero.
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
start was being passed from the TAP when the reset came. The clk side takes a
BIST request only once it has left reset. Counted from the first rising edge
of ``clk`` at which ``rst_n`` is high, a request whose Update-DR edge comes 0
or 1 core cycles later is lost, one 2 cycles later may start a run or not,
and one 3 or more cycles later starts a run.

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
   received until step 3 is dropped and counted in ``DROPPED``.
   ``STATUS[0]`` rises when every lane has finished.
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

The TAP has the 16-state controller of IEEE 1149.1 and runs on ``tck`` alone.
``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and ``tdo``
changes on the falling edge. ``tdo`` is driven low outside the Shift-IR and
Shift-DR states, since the walker has no three-state output. A capture and an
update take place at the rising edge that leaves Capture-IR, Capture-DR,
Update-IR or Update-DR. Every register shifts least significant bit first,
and ``tdi`` enters at the register's last bit, so a longer scan returns
``tdi`` delayed by the register's length.

The instruction register is 4 bits wide. It captures 0001 and is set to
``IDCODE`` in Test-Logic-Reset. A new code takes effect at Update-IR.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 22 42

   * - code
     - instruction
     - length
     - captures
     - at Update-DR
   * - 0001
     - ``IDCODE``
     - 32
     - 0x1057_2001
     - nothing
   * - 1000
     - ``BIST_CTRL``
     - 1
     - 0
     - see below
   * - 1001
     - ``BIST_STATUS``
     - 40
     - the BIST status below
     - nothing
   * - any other
     - ``BYPASS``
     - 1
     - 0
     - nothing

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - bits of ``IDCODE``
     - value
     - field
   * - ``[31:28]``
     - 1
     - version
   * - ``[27:12]``
     - 0x0572
     - part number
   * - ``[11:1]``
     - 0
     - manufacturer code, the parameter ``MANUFACTURER`` of ``wrw_top``, to
       be set at chip integration
   * - ``[0]``
     - 1
     - fixed by IEEE 1149.1

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - bits of ``BIST_CTRL``
     - name
     - captures
     - at Update-DR
   * - ``[0]``
     - start
     - 0
     - 1 requests a BIST run, 0 does nothing

``BIST_CTRL`` holds no state of its own, so it has no reset value. The
request is held in the TAP until the clk side acknowledges it, 3 ``tck``
periods or less after the Update-DR. The clk side takes it within 2 core
cycles, and a ``trst_n`` that falls within that time can withdraw it. A later
TAP reset leaves the run as it is.

``BIST_STATUS`` is a copy of the clk side's status, taken at Capture-DR. A
core reset sets every bit to 0, and a TAP reset keeps them. The status is
unknown from power-up until the first core reset has ended.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 62

   * - bits of ``BIST_STATUS``
     - name
     - reset
     - set while
   * - ``[0]``
     - draining
     - 0
     - a request has been taken and the walker is emptying
   * - ``[1]``
     - running
     - 0
     - the march runs
   * - ``[2]``
     - done
     - 0
     - every memory has finished its march, held until the next core reset
   * - ``[3]``
     - passed
     - 0
     - done is set and no fail flag is set
   * - ``[39:4]``
     - fail flags
     - 0
     - one for each of the 36 memories, set by the first read that differs
       from the expected word and held until the next core reset

A fail flag can rise while running is set. The flags are final once done
reads 1.

The status seen through the TAP lags the clk side by at most 8 ``tck``
periods, because each change crosses by a four-phase handshake and a second
change waits for the first to finish.

Memory of each fail flag
~~~~~~~~~~~~~~~~~~~~~~~~

Instances are given under ``wrw_top`` and stay the same from RTL to the
routed netlists. The place in the partition is given in the partition's own
frame. Lanes 2 and 3 are mirrored about the x axis (MX), so their north edge
lies on the south edge of the die, as *Floorplan of the top level* shows
under Partitions. The corner is the lower left corner of the macro's outline
in the top's coordinates, taken from the final layouts. In lanes 2 and 3 it is
the corner of the mirrored outline, which is the macro's north west corner in
the lane's own frame.

A lane's bank 0 holds the queues of even index in the lane (queue bit 2 at
0) and bank 1 those of odd index. In the reorder, column ``c`` holds bits
``[64c+63:64c]`` of a beat. Row groups 0 and 1 hold beat 0 and beat 1 of
tags 0 to 127, and row groups 2 and 3 those of tags 128 to 255. The slot
memories stand in four stacks of four, with column ``c`` in stack ``c``
counted from the west and row group ``g`` in row ``g`` counted from the
south.

.. generated by scripts/bist_map.py from the final layouts; do not edit

.. list-table::
   :header-rows: 1
   :widths: 7 40 20 20 13

   * - bit
     - instance of the macro
     - memory
     - place in the partition
     - corner (um)
   * - 4
     - ``u_lane0.u_qtab.u_bank0_ptr.u_macro``
     - bank 0 pointer table, 256x64
     - west end, north
     - 26.352, 196.560
   * - 5
     - ``u_lane0.u_qtab.u_bank0_state.u_macro``
     - bank 0 state table, 256x64
     - west end, below bank 0 pointers
     - 26.352, 153.360
   * - 6
     - ``u_lane0.u_qtab.u_bank1_ptr.u_macro``
     - bank 1 pointer table, 256x64
     - east end, north
     - 184.896, 196.560
   * - 7
     - ``u_lane0.u_qtab.u_bank1_state.u_macro``
     - bank 1 state table, 256x64
     - east end, below bank 1 pointers
     - 184.896, 153.360
   * - 8
     - ``u_lane0.u_ort.u_table.u_macro``
     - outstanding-read table, 64x64
     - middle of the south edge
     - 109.728, 151.200
   * - 9
     - ``u_lane1.u_qtab.u_bank0_ptr.u_macro``
     - bank 0 pointer table, 256x64
     - west end, north
     - 216.000, 196.560
   * - 10
     - ``u_lane1.u_qtab.u_bank0_state.u_macro``
     - bank 0 state table, 256x64
     - west end, below bank 0 pointers
     - 216.000, 153.360
   * - 11
     - ``u_lane1.u_qtab.u_bank1_ptr.u_macro``
     - bank 1 pointer table, 256x64
     - east end, north
     - 374.544, 196.560
   * - 12
     - ``u_lane1.u_qtab.u_bank1_state.u_macro``
     - bank 1 state table, 256x64
     - east end, below bank 1 pointers
     - 374.544, 153.360
   * - 13
     - ``u_lane1.u_ort.u_table.u_macro``
     - outstanding-read table, 64x64
     - middle of the south edge
     - 299.376, 151.200
   * - 14
     - ``u_lane2.u_qtab.u_bank0_ptr.u_macro``
     - bank 0 pointer table, 256x64
     - west end, north
     - 26.352, 1.200
   * - 15
     - ``u_lane2.u_qtab.u_bank0_state.u_macro``
     - bank 0 state table, 256x64
     - west end, below bank 0 pointers
     - 26.352, 44.400
   * - 16
     - ``u_lane2.u_qtab.u_bank1_ptr.u_macro``
     - bank 1 pointer table, 256x64
     - east end, north
     - 184.896, 1.200
   * - 17
     - ``u_lane2.u_qtab.u_bank1_state.u_macro``
     - bank 1 state table, 256x64
     - east end, below bank 1 pointers
     - 184.896, 44.400
   * - 18
     - ``u_lane2.u_ort.u_table.u_macro``
     - outstanding-read table, 64x64
     - middle of the south edge
     - 109.728, 60.560
   * - 19
     - ``u_lane3.u_qtab.u_bank0_ptr.u_macro``
     - bank 0 pointer table, 256x64
     - west end, north
     - 216.000, 1.200
   * - 20
     - ``u_lane3.u_qtab.u_bank0_state.u_macro``
     - bank 0 state table, 256x64
     - west end, below bank 0 pointers
     - 216.000, 44.400
   * - 21
     - ``u_lane3.u_qtab.u_bank1_ptr.u_macro``
     - bank 1 pointer table, 256x64
     - east end, north
     - 374.544, 1.200
   * - 22
     - ``u_lane3.u_qtab.u_bank1_state.u_macro``
     - bank 1 state table, 256x64
     - east end, below bank 1 pointers
     - 374.544, 44.400
   * - 23
     - ``u_lane3.u_ort.u_table.u_macro``
     - outstanding-read table, 64x64
     - middle of the south edge
     - 299.376, 60.560
   * - 24
     - ``u_reorder.g_column[0].g_group[0].u_slot.u_macro``
     - slots, column 0, row group 0, 128x64
     - stack 0, row 0
     - 410.832, 47.520
   * - 25
     - ``u_reorder.g_column[0].g_group[1].u_slot.u_macro``
     - slots, column 0, row group 1, 128x64
     - stack 0, row 1
     - 410.832, 84.240
   * - 26
     - ``u_reorder.g_column[0].g_group[2].u_slot.u_macro``
     - slots, column 0, row group 2, 128x64
     - stack 0, row 2
     - 410.832, 120.960
   * - 27
     - ``u_reorder.g_column[0].g_group[3].u_slot.u_macro``
     - slots, column 0, row group 3, 128x64
     - stack 0, row 3
     - 410.832, 157.680
   * - 28
     - ``u_reorder.g_column[1].g_group[0].u_slot.u_macro``
     - slots, column 1, row group 0, 128x64
     - stack 1, row 0
     - 430.720, 47.520
   * - 29
     - ``u_reorder.g_column[1].g_group[1].u_slot.u_macro``
     - slots, column 1, row group 1, 128x64
     - stack 1, row 1
     - 430.720, 84.240
   * - 30
     - ``u_reorder.g_column[1].g_group[2].u_slot.u_macro``
     - slots, column 1, row group 2, 128x64
     - stack 1, row 2
     - 430.720, 120.960
   * - 31
     - ``u_reorder.g_column[1].g_group[3].u_slot.u_macro``
     - slots, column 1, row group 3, 128x64
     - stack 1, row 3
     - 430.720, 157.680
   * - 32
     - ``u_reorder.g_column[2].g_group[0].u_slot.u_macro``
     - slots, column 2, row group 0, 128x64
     - stack 2, row 0
     - 439.776, 47.520
   * - 33
     - ``u_reorder.g_column[2].g_group[1].u_slot.u_macro``
     - slots, column 2, row group 1, 128x64
     - stack 2, row 1
     - 439.776, 84.240
   * - 34
     - ``u_reorder.g_column[2].g_group[2].u_slot.u_macro``
     - slots, column 2, row group 2, 128x64
     - stack 2, row 2
     - 439.776, 120.960
   * - 35
     - ``u_reorder.g_column[2].g_group[3].u_slot.u_macro``
     - slots, column 2, row group 3, 128x64
     - stack 2, row 3
     - 439.776, 157.680
   * - 36
     - ``u_reorder.g_column[3].g_group[0].u_slot.u_macro``
     - slots, column 3, row group 0, 128x64
     - stack 3, row 0
     - 459.232, 47.520
   * - 37
     - ``u_reorder.g_column[3].g_group[1].u_slot.u_macro``
     - slots, column 3, row group 1, 128x64
     - stack 3, row 1
     - 459.232, 84.240
   * - 38
     - ``u_reorder.g_column[3].g_group[2].u_slot.u_macro``
     - slots, column 3, row group 2, 128x64
     - stack 3, row 2
     - 459.232, 120.960
   * - 39
     - ``u_reorder.g_column[3].g_group[3].u_slot.u_macro``
     - slots, column 3, row group 3, 128x64
     - stack 3, row 3
     - 459.232, 157.680

.. end of the table generated by scripts/bist_map.py

TAP reset and core reset
~~~~~~~~~~~~~~~~~~~~~~~~

Resets gives both resets and their timing. Either reset alone leaves the
other side as it was.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - TAP reset alone
     - ``rst_n`` alone
   * - TAP controller
     - Test-Logic-Reset
     - unchanged
   * - instruction
     - ``IDCODE``
     - unchanged
   * - ``tdo``
     - low
     - unchanged
   * - request not yet taken by the clk side
     - withdrawn
     - lost, no run starts
   * - run under way
     - carries on
     - stopped, the memories return to the walker
   * - ``BIST_STATUS``
     - kept
     - zero, one status lag after the end of the reset
   * - walker
     - unchanged
     - reset, then opens as Resets describes

BIST run
--------

A BIST run tests all 36 memories with a March C- at the core clock, one
operation a cycle, and changes the walker's mode. Its elements are up w0, up
r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0, with words of all zeros or
all ones. A memory fails when any read differs from the expected word.

Each lane runs its five memories from one address sequence over 256 words.
The outstanding-read table takes part only at addresses below 64, so its
march is spread over the lane's. The reorder runs its 16 memories over 128
words. The lanes therefore set the length of a run.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - macro
     - memories
     - words
     - march cycles
   * - ``fakeram_256x64``
     - 16, in the lanes
     - 256
     - 2,560
   * - ``fakeregfile_64x64``
     - 4, in the lanes
     - 64
     - 640 operations within the lane's 2,560 cycles
   * - ``fakeregfile_128x64``
     - 16, in the reorder
     - 128
     - 1,280

Modes
~~~~~

#. The request reaches the clk side as one event per Update-DR, however long
   ``tck`` and ``clk`` are apart. A request while a run is under way, or
   after one has finished, is ignored.
#. Draining: ``db_ready`` falls and the walker grants no new read. Up to
   three reads that it granted before the drain began may still be offered on
   ``rreq``, and they are answered as usual. Completions of outstanding reads
   are still accepted, and fetched WQEs still leave on the WQE port. A
   transfer already offered on ``rreq`` or ``wqe`` is held until it
   completes. No transfer is withdrawn.
#. Running: once every read issued since the last core reset has been
   answered, the last fetched WQE has left, no configuration packet is
   pending and the queue-table clear after the core reset has finished,
   ``cpl_ready`` falls and the march runs. Completions still owed for reads
   issued before that reset are not awaited. They stay at the closed
   completion port until the next ``rst_n``.
#. Done: the status holds the result. ``db_ready``, ``cpl_ready``,
   ``rreq_valid`` and ``wqe_valid`` stay low until the next ``rst_n``, since
   the march has overwritten the memories.

Configuration packets wait behind ``db_ready`` from the drain on, so the
``STATUS`` register cannot be read during or after a run. The data outputs
have no meaning while their ``valid`` is low, and ``scan_out`` has none
outside scan modes.

We count a run from the rising edge of ``tck`` that leaves Update-DR with
``BIST_CTRL`` set to 1. From an idle walker whose clear has finished, the
events follow that edge by these numbers of core cycles. The synchronizer
can add one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - core cycles after Update-DR
   * - draining, ``db_ready`` low
     - 4
   * - ``cpl_ready`` low, march starts
     - 8
   * - the reorder's march ends
     - 1,294
   * - the lanes' march ends, done on the clk side
     - 2,576
   * - done in ``BIST_STATUS``
     - 2,576 plus the status lag

Polled with 4-bit scans at 50 MHz, done is first seen about 2,740 core
cycles after the request, both by the testbench on the RTL and by the run on
the routed netlists. Under traffic the drain lasts until the DMA engine has
answered every read and segmentation has taken every WQE, which has no bound
of its own, so a pattern then polls for done.

Test sequence
~~~~~~~~~~~~~

The test team runs BIST as follows, with ``clk`` at 1.05 GHz, ``tck`` within
its range, ``scan_en``, ``test_mode``, ``db_valid`` and ``cpl_valid`` low, and
``cpl_idle``, ``rreq_ready`` and ``wqe_ready`` high. Each row gives
the ``tms`` values of successive rising edges of ``tck`` and the states that
they reach. ``tms`` and ``tdi`` are changed after a falling edge, and
``tdo`` is taken at the rising edge of each shift.

.. list-table::
   :header-rows: 1
   :widths: 6 22 32 40

   * - step
     - ``tms``
     - ``tdi`` and ``tdo``
     - states and action
   * - 1
     - 1 throughout
     - ``rst_n`` and ``trst_n`` low, then high
     - Hold both resets low for the times that Resets gives, then release
       them. The TAP is in Test-Logic-Reset with ``IDCODE`` selected.
   * - 2
     - 0
     -
     - Run-Test/Idle. Stay there until at least 300 core cycles have passed
       since ``rst_n`` rose, so that the queue-table clear has finished.
   * - 3
     - 1, 0, 0, then 31 times 0 and once 1, then 1, 0
     - ``tdo`` gives 0x1057_2001, bit 0 first
     - Select-DR, Capture-DR, Shift-DR, 32 shifts ending in Exit1-DR,
       Update-DR, Run-Test/Idle. This reads ``IDCODE``.
   * - 4
     - 1, 1, 0, 0, then 0, 0, 0, 1, then 1, 0
     - ``tdi`` 0, 0, 0, 1 (code 1000), ``tdo`` gives 1, 0, 0, 0
     - Select-DR, Select-IR, Capture-IR, Shift-IR, 4 shifts ending in
       Exit1-IR, Update-IR, Run-Test/Idle. ``BIST_CTRL`` is selected.
   * - 5
     - 1, 0, 0, then 1, then 1, 0
     - ``tdi`` 1, ``tdo`` gives 0
     - Select-DR, Capture-DR, Shift-DR, 1 shift ending in Exit1-DR,
       Update-DR, Run-Test/Idle. The edge that leaves Update-DR requests the
       run.
   * - 6
     - 1, 1, 0, 0, then 0, 0, 0, 1, then 1, 0
     - ``tdi`` 1, 0, 0, 1 (code 1001), ``tdo`` gives 1, 0, 0, 0
     - ``BIST_STATUS`` is selected, as in step 4.
   * - 7
     - 0
     -
     - Run-Test/Idle until 2,700 core cycles and then the status lag have
       passed since the request, which is 137 ``tck`` periods at 50 MHz.
   * - 8
     - 1, 0, 0, then 39 times 0 and once 1, then 1, 0
     - ``tdi`` any, ``tdo`` gives ``BIST_STATUS``, bit 0 first
     - Select-DR, Capture-DR, Shift-DR, 40 shifts ending in Exit1-DR,
       Update-DR, Run-Test/Idle. If done reads 0, the step is repeated.
   * - 9
     - 0
     - ``rst_n`` low, then high
     - Apply a core reset. The walker returns to service as Resets
       describes, and ``BIST_STATUS`` reads zero one status lag after the
       reset has ended.

A good part reads 0x00_0000_000C in step 8, with done and passed set and no
fail flag. A failing part reads done set, passed clear and a fail flag for
each failing memory. The run must not be judged before done reads 1.

A pattern may also poll from step 6 on instead of waiting in step 7. A scan
of the first 4 bits of ``BIST_STATUS`` (``tms`` 0, 0, 0, 1 in Shift-DR)
reads draining, running, done and passed, and the full 40 bits are read once
done is set. The TAP needs no reset between runs and no reset to return to
service, and a new run can be requested once the walker has opened again.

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
     - Accepted, dropped, counted in ``DROPPED``.
   * - edge at which ``rst_n`` takes effect
     - A transfer on that edge is lost (see Resets).
   * - BIST request during traffic
     - Traffic drains first. No transfer is withdrawn.
   * - ``rst_n`` while a BIST request crosses from ``tck``
     - The request is lost and no run starts.
   * - BIST request just after ``rst_n`` rises
     - Lost if its Update-DR edge comes too early (see Resets).
