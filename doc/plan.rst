Work-request walker: specification
==================================

The walker fetches the send work that hosts post as linked lists of 64-byte
WQEs. It takes doorbells for 2,048 send queues on a 128-bit channel, follows
each queue's next pointers with DMA reads, and hands the WQEs to segmentation
in the order their reads were issued. It is built in ASAP7 for 1.05 GHz
(0.952 ns) at the slow corner (SS, 0.63 V, 100 C) as a top level, ``wrw_top``,
with five hardened partitions: four identical lanes (``wrw_lane``) and one
reorder buffer (``wrw_reorder``). What is seen at the ports and registers is
in *Interface of the work-request walker*. The partition ports are in
*Partition interfaces*.

Units
-----

Top (``wrw_top``):

* ``db_in`` registers the doorbell channel at the north pins, decodes the
  packet kind, sends each doorbell to its lane (``q[1:0]``) and each
  configuration packet to ``cfg_dec``.
* ``cfg_dec`` holds the configuration registers, drives ``cfg_quantum`` to the
  lanes and sends read responses to the reorder, which merges them onto the
  WQE port between WQEs.
* ``req_arb`` takes the four lanes' requests round-robin, one grant a cycle,
  assigns the next tag, records the tag's lane and read index and drives the
  ``rreq`` pins from a two-entry output buffer.
* ``tag_pool`` hands out the 256 tags in ring order. Reads leave on ``rreq``
  and the reorder frees their tags in the same order, so free tags are always
  one contiguous range and the pool is three counters: tags handed out, reads
  transferred and tags freed. A flop table maps each tag to its lane and read
  index. A tag takes completion beats only from the cycle after its read's
  ``rreq`` transfer.
* ``cpl_in`` registers every completion beat at the west pins, drops beats of
  free tags, sends live beats to the reorder through one register stage
  midway along the spine and, for beat 0, sends the next pointer to the lane.
* ``rel_route`` turns each release from the reorder into a message to the lane
  of its queue, and returns freed tags to the pool.
* ``tap`` and ``bist_ctl`` are the IEEE 1149.1 TAP on ``tck`` and the BIST
  sequencer on ``clk``.

Lane (``wrw_lane``, 512 queues, ``qidx = q[10:2]``, bank ``qidx[0]``):

* ``qtab``: the queue table, four 256x64 single-port memories. Each bank has a
  pointer memory (next WQE address) and a state memory (remaining count,
  pointer-valid, bound flag, context index).
* The queue-table pipeline performs doorbells, binds and unbinds as
  read-modify-write operations, in order, one queue at a time.
* ``sched``: a 512-bit waiting map and a round-robin binder that loads a
  waiting queue into a free context.
* ``ctx_array``: ``CONTEXTS`` chase contexts in flops (queue index, pointer,
  pointer-valid, remaining count, ahead count, outstanding flag, quantum
  count), with a queue-index match for releases.
* ``issue``: round-robin over the contexts that may issue. It allocates an
  entry of the outstanding-read table and drives the lane's request.
* ``ort``: the outstanding-read table, one 64x64 register file indexed by the
  read index, with a 64-entry free list in flops. An entry holds the context
  and the tail flag in bits 6:0. Only those bits are registered for the
  write, and the collar's functional write data above them is a constant 0.
  BIST still writes and reads all 64 bits of every word.
* ``bist``: clears the queue table after reset and runs the march on the
  lane's five memories.

Reorder (``wrw_reorder``):

* Sixteen 128x64 register files hold 256 slots of 64 bytes, slot = tag. Bits
  ``[64c+63:64c]`` of a beat go to column ``c``. Row group ``{tag[7], beat}``
  selects one of the four memories of a column, at word ``tag[6:0]``.
* Per-slot flops hold the allocated flag, the queue and one valid bit per
  beat.
* The release head follows the tag ring. When both beats of the head slot are
  in, it reads them on two cycles, frees the tag as soon as the second word is
  read and drives the WQE port.
* A six-entry beat FIFO passes the words read to the WQE port. The two beats
  of a slot are read on consecutive cycles and both FIFO pointers start at
  entry 0 after reset, so the odd entries only ever hold a beat 1. The FIFO
  stores no last flag, and the head's last flag is set when the read pointer
  is at an odd entry.
* ``bist`` runs the march on the sixteen memories.

Ordering rules
--------------

These rules were checked on the two protocol models (*Protocol models*)
before the lane RTL was written, and the UNBIND rule of release 1.1 was
checked on them again.

* A queue is bound to at most one context, and a context has at most one read
  outstanding.
* A context issues only while it is bound, its remaining count is above zero,
  its pointer is valid, nothing is outstanding, its ahead count (WQEs issued
  and not yet released) is below four and its quantum is not used up.
* A read issued while more WQEs are posted behind it returns a valid next
  pointer. A read of the last posted WQE (a tail read) may return a stale one.
  The tail flag is kept with the read, pointer-valid is cleared when a tail
  read is issued, and the return of a tail read changes neither the pointer
  nor pointer-valid.
* A doorbell's address is used, and sets pointer-valid, only when the
  remaining count is zero. Otherwise the chain supplies the pointer.
* Doorbells, binds and unbinds of one queue pass the queue-table pipeline in
  order. An operation waits while another on the same queue is in flight. A
  doorbell for a bound queue is forwarded to its context at the pipeline's
  compute stage, and an unbind reads the context's values at that same stage,
  so no doorbell falls between the two. An UNBIND reads no table word, so it
  waits only while an op on its queue is before the compute stage. A doorbell
  in the compute stage when the UNBIND enters reaches the context two cycles
  later, one cycle before the UNBIND's own compute stage.
* A context unbinds only with nothing outstanding and an ahead count of zero,
  so no header or release can reach it after it has been given to another
  queue. It unbinds when nothing is left to issue, or when its quantum is used
  up while other queues wait.
* Every cycle, a bound context with work left, its quantum used up and no
  queue waiting reloads its quantum. This holds during and after the drain
  that precedes an unbind, so a context never stops with work left and no
  competitor.
* A bind aborts if the queue is already bound or has nothing remaining.
* WQEs leave the reorder in the order of their tags, which is the order of the
  ``rreq`` transfers. Releases reach the lane by queue, and the queue's
  context takes its ahead count down by one.
* A tag is used again only after its slot has been read out. Beats for a free
  tag are dropped and counted.

Chase loop
----------

The loop from beat 0 at the west pins to the next request of the same queue
at the west pins takes 10 cycles without contention, against the limit of 12.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - cycle
     - step
     - where
   * - 1
     - completion beat 0 registered at the west pins
     - top
   * - 2
     - tag table read, header registered in the spine
     - top
   * - 3
     - header registered at the lane input
     - lane
   * - 4
     - outstanding-read table address sampled by the macro
     - lane
   * - 5
     - table word captured
     - lane
   * - 6
     - context pointer and state written
     - lane
   * - 7
     - issue select, request registered at the lane output
     - lane
   * - 8
     - request registered in the spine
     - top
   * - 9
     - arbitration and tag, request in the output stage
     - top
   * - 10
     - ``rreq_valid`` at the west pins
     - top

Throughput
----------

Each context fetches one WQE per round trip and may have four WQEs between
issue and release. We read the requirement's 512-cycle host round trip as the
whole loop of one context, from one request of a queue at the ``rreq`` port to
the next. It is the only reading under which four WQEs per context per round
trip, 256 per 512 cycles at ``CONTEXTS = 64``, is one WQE every two cycles.
The bench's DMA model therefore returns beat 0 exactly 500 cycles after the
``rreq`` transfer, which leaves 12 cycles for the chase loop. The target is
1,000 x 4 x ``CONTEXTS`` / 512 WQEs per 1,000 cycles, 500 at 64 contexts.

* The WQE port moves one beat a cycle, so it is exactly full at this rate and
  the reorder must release back to back.
* A tag is held from its ``rreq`` transfer until its slot has been read. With
  beat 1 at the west pins 501 cycles after the request, the beat reaches the
  reorder two cycles later, is written, and both words are read. The reorder
  frees the tag at the second read, and the top hands it out again within
  four cycles. The tag loop must stay within 512 cycles, because 256 tags at
  one request every two cycles last exactly 512. Freeing the tag at the WQE
  port's release instead would add the output stage and the release path to
  the loop and push it past 512 cycles.

Drain time
----------

A bench case ends by waiting until the walker has fetched and delivered all
its work, and fails after a limit. We set each limit from the slowest drain
that the rules allow for the case, so that only a fault can exceed it. Three
rules set the drain:

* A queue is bound to at most one context, and a context has one read
  outstanding. A queue therefore fetches one WQE per round trip, which lasts
  at most L + 12 cycles, where L is the DMA model's latency from the ``rreq``
  transfer to beat 0 and 12 is the chase-loop limit.
* A lane serves at most ``CONTEXTS`` queues at once. Other queues wait, and a
  served queue gives up its context after ``QUANTUM`` WQEs while they do.
  With no queue waiting, a context reloads its quantum and keeps its queue.
* The WQE port moves at most one WQE every two cycles, and the 256 tags
  cover at most 256 reads in one tag loop.

The second case of the ``review`` run (R2) posts 80 WQEs on one queue, one
per doorbell, with 1 to 110 cycles between doorbells, at a fixed DMA latency
of 90 cycles. The queue holds one of its lane's 64 contexts and no other
queue waits, so the ``QUANTUM`` of 2 left by the first case costs no turn.
One WQE per round trip is far below what the port and the tags can carry.
Each WQE therefore takes at most 90 + 12 = 102 cycles, and all 80 take at
most 8,160 cycles from the first read. We allow 100 cycles more for the bind
before the first read and the reorder's release of the last WQE.

The limit counts from the last doorbell. The 80 doorbells may all come within
80 cycles, so the limit must cover nearly the whole fetch, and we set it to
80 x (90 + 12) + 100 = 8,260 cycles. The earlier limit of 4,000 cycles held
only when the doorbells took longer than about 4,060 cycles, against 4,440 on
average, and it failed with 7 of 48 seeds, seed 6 among them. Seed 6 shows
the queue served at the rate the rules allow:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``review`` with ``+seed=6``, case R2
     - cycles
   * - start of the case to the last doorbell
     - 4,025
   * - last doorbell to the end of the drain
     - 4,033
   * - ``rreq`` transfer to the next one of the queue
     - 100 to 102
   * - beat 0 to the next ``rreq`` of the queue
     - 10 to 12
   * - first doorbell to first ``rreq``, last ``rreq`` to its WQE
     - 21 and 101

The second half of R2 posts 60 WQEs with 20 to 70 cycles between doorbells at
a random latency of 30 to 60 cycles. Its drain is at most
60 x (60 + 12) + 100 - 59 x 20 = 3,240 cycles, within its limit of 4,000.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 26 14 10 10 14

   * - use
     - macro
     - size (um)
     - lane
     - reorder
     - total
   * - queue pointer and state
     - ``fakeram_256x64`` (1RW)
     - 16.72 x 42.0
     - 4
     -
     - 16
   * - outstanding reads
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - 1
     -
     - 4
   * - WQE slots
     - ``fakeregfile_128x64`` (1R1W)
     - 8.36 x 33.6
     -
     - 16
     - 16

Each macro sits in a wrapper with its collar: at most one 2:1 multiplexer on
each functional address, data and enable pin, after its flop, and read data
straight into the wrapper's capture flops. The wrapper gates each macro clock
pin and the capture flops, as given under clock gates below. All macro pins
are on the left edge on M4, so a macro is placed with that edge toward its
logic. The kit ships no usable model of the register files and only typical
Liberty for all three macros. Our own behavioural models carry the LEF pin
names, and timing through the macros is an estimate with a 10% derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - clock
     - period
     - modes
     - notes
   * - ``clk``
     - 0.952 ns
     - ``func``, ``bist``
     - uncertainty 30 ps setup, 8 ps hold
   * - ``clk``
     - 5.0 ns
     - ``shift``
     - scan shift at 200 MHz on the same pin
   * - ``tck``
     - 20 ns or longer
     - all
     - asynchronous to ``clk``

* ``func`` has ``scan_en`` and ``test_mode`` low and the collars on the
  functional side. ``bist`` is ``func`` with the collars on the BIST side.
  ``shift`` has ``scan_en`` and ``test_mode`` high, and clock gates are held
  open by their test enable.
* ``rst_n`` passes a three-flop reset synchronizer in the top, which clears at
  once and releases on the third edge. Its last stage goes to the partitions,
  which register it once more, and to one flop for the top's own units. Every ``clk`` flop has a
  synchronous reset or none, because ASAP7 scan flops have no asynchronous
  reset. ``trst_n`` resets the TAP asynchronously. TCK-domain flops are not on
  scan chains.
* The only clock crossings are the BIST start and status between ``tck`` and
  ``clk``, and the reset synchronizer. The start is a four-phase request and
  acknowledge through two-flop synchronizers. The clk side acts only on a rise
  of the synchronized request that follows a low it has seen since its own
  reset, so neither reset alone can create a start. The status is a held
  register copied into ``tck`` under a synchronized request.
* After a core reset each lane clears its queue tables through the BIST side
  of the collars (256 cycles), because the state words would otherwise hold
  stale bound flags and counts. The walker then waits for ``cpl_idle`` before
  it issues a read, so that a completion of a read from before the reset can
  never meet a reused tag, however late the host answers.

Clock gates
~~~~~~~~~~~

Release 1.2 gated no functional clock, so every flop and every memory clock
pin toggled on every edge. A memory clock pin draws 2.82 mW at 1.05 GHz
(1.345 pJ an edge) whether or not its port is accessed. The sustained
workload's sign-off power (typical corner, ``func``) was 52.2 mW a lane,
161.7 mW for the reorder and 387.1 mW for the top with its partitions.
Release 1.3 gates every memory clock pin and the register groups that load
in few cycles. The rules are:

* Every gate is an instance of ``wrw_clock_gate``, which holds one latch-based
  clock gate cell with a test enable (``ICGx2_ASAP7_75t_L``). Synthesis
  inserts no gate of its own.
* The test enable of every new gate is the level's ``scan_en``. Every gate is
  therefore open in shift, and in capture it follows its functional enable,
  so that a fault on the enable reaches a scan flop. The lane's BIST engine
  keeps its gate of release 1.2 (``u_bist.u_clock_gate``), whose test enable
  is ``test_mode``. The reorder's BIST engine and the top's ``bist_ctl`` have
  no gate.
* Port registers, the reset synchronizer, the TAP and the BIST engines get no
  new gate.
* The gate of every register group in the lane, and every gate in front of
  registers with a reset, has the level's reset as a term of its enable, so
  these registers load in every reset cycle. The reorder's beat FIFO entries
  have no reset term, because loading them in reset would change
  ``wqe_data`` and ``wqe_qid``, which show entry 0 while the port is idle
  after a reset. The reorder's slot
  queues and configuration entries and the top's packet queue, issue record
  and output stage have none either. They have no reset, and each is used
  only behind a valid flag or count that the reset clears. The memory gates
  and the capture registers hold no reset state and have no reset term.
* A memory gate is enabled by the collar's output for its port (``ce``,
  ``ren`` or ``wen`` after the functional or BIST multiplexer), so BIST and
  the queue-table clear open it exactly as functional accesses do.
* A read capture register keeps the bare read data on its D pins and takes a
  gate of its own, enabled by the port's read strobe registered once
  (``read_q``). The 256x64 drives its old word out on a write cycle as well,
  so its capture register loads after every access. A macro holds its read
  data between reads, so the register holds the same word as when it loaded
  on every edge.

In BIST the walker carries no traffic, so the register groups' enables stay
low apart from the reset term. The flops and gates below are counted in the
synthesized netlists.

.. list-table::
   :header-rows: 1
   :widths: 9 19 19 7 6 20 7 13

   * - level
     - gate
     - registers
     - flops a gate
     - gates
     - enable
     - reset
     - BIST
   * - lane
     - ``u_ctx.g_context[n].u_context.u_pointer_gate``
     - ``qidx``, ``pointer``
     - 67
     - 64
     - ``load``, a forwarded doorbell that loads the pointer, or a header
       that chains (``chain``)
     - open
     - closed
   * - lane
     - ``u_dbl_queue.g_entry[n].u_gate``
     - ``entry_qidx``, ``entry_addr``, ``entry_count`` of entry n
     - 83
     - 4
     - a push into entry n
     - open
     - closed
   * - lane
     - ``u_ort.u_write_gate``
     - ``write_ridx_q``, ``write_word``
     - 13
     - 1
     - ``write_valid``
     - open
     - closed
   * - lane
     - ``u_ort.u_read_gate``
     - ``read_ridx``, ``read_next``
     - 64
     - 1
     - ``hdr_valid_q``
     - open
     - closed
   * - lane
     - ``u_ort.u_apply_gate``
     - ``apply_ridx``, ``apply_next``
     - 64
     - 1
     - ``read_valid``
     - open
     - closed
   * - lane
     - ``u_qtab_pipe.g_bank[b].u_write_gate``
     - ``bank_ptr_wdata[b]``, ``bank_state_wdata[b]``
     - 128
     - 2
     - a write to bank b
     - open
     - closed
   * - lane
     - ``u_qtab_pipe.u_update_gate``
     - ``update_context``, ``update_qidx``, ``update_pointer``,
       ``update_pointer_valid``, ``update_remaining``, ``wait_qidx``
     - 99
     - 1
     - ``stage_valid[2]``
     - open
     - closed
   * - lane
     - ``u_bist.u_clock_gate``, test enable ``test_mode``
     - the engine's sequence, address, collar and compare registers
     - 41
     - 1
     - reset, clear, march, flush, and the cycles that start the march and
       release the collars
     - open
     - open
   * - reorder
     - ``g_slot_flags[n].u_gate``
     - ``allocated``, ``beat0_in``, ``beat1_in`` of slots 8n to 8n + 7
     - 24
     - 32
     - an issue record, a beat or the release of any of the eight slots
     - open
     - closed
   * - reorder
     - ``g_slot_qid[n].u_gate``
     - ``slot_qid`` of slot n
     - 11
     - 256
     - the issue record of slot n
     - closed
     - closed
   * - reorder
     - ``g_fifo_entry[n].u_gate``
     - ``fifo_data``, ``fifo_qid`` of entry n
     - 267
     - 6
     - ``fetch_valid`` with the write pointer at entry n
     - closed
     - closed
   * - reorder
     - ``g_cfg_entry[n].u_gate``
     - ``cfg_data`` of entry n
     - 56
     - 2
     - ``cfg_taken`` with the write pointer at entry n
     - closed
     - closed
   * - top
     - ``u_tag_pool.g_tag[n].u_gate``
     - ``live``, ``read_index`` of tag n
     - 10
     - 256
     - a grant or the release of tag n
     - open
     - closed
   * - top
     - ``u_cfg_dec.u_quantum_gate``, ``u_scratch_gate``
     - ``cfg_quantum``, ``scratch``
     - 8, 32
     - 2
     - a write of ``QUANTUM`` or ``SCRATCH``
     - open
     - closed
   * - top
     - ``u_db_in.u_doorbells_gate``, ``u_cpl_in.u_dropped_gate``,
       ``u_rel_route.u_released_gate``
     - ``doorbells``, ``dropped``, ``released``
     - 32
     - 3
     - ``doorbell_seen``, ``drop``, the reorder's release report
     - open
     - closed
   * - top
     - ``u_db_in.g_entry[n].u_gate``
     - ``entries`` of entry n
     - 94
     - 4
     - a packet that arrives in entry n, or a pop (entries 0 to 2)
     - closed
     - closed
   * - top
     - ``u_req_arb.u_record_gate``, ``u_stage_gate``
     - ``iss_tag``, ``iss_qid``, and ``stage_data``
     - 19, 77
     - 2
     - ``grant``
     - closed
     - closed
   * - memories
     - ``wrw_mem_256x64.u_clk_gate``
     - macro pin ``clk``
     - pin
     - 16
     - ``ce``
     - closed
     - every BIST access
   * - memories
     - ``wrw_mem_64x64`` and ``wrw_mem_128x64``, ``u_rclk_gate``
     - macro pin ``rclk``
     - pin
     - 20
     - ``ren``
     - closed
     - every BIST read
   * - memories
     - ``wrw_mem_64x64`` and ``wrw_mem_128x64``, ``u_wclk_gate``
     - macro pin ``wclk``
     - pin
     - 20
     - ``wen``
     - closed
     - every BIST write
   * - memories
     - ``u_capture_gate`` of every wrapper
     - ``rdata``
     - 64
     - 36
     - ``read_q``, which is ``ce`` or ``ren`` registered once
     - closed
     - the cycle after every BIST read

In shift every gate is open, through ``scan_en``, apart from the lane's BIST
engine gate, which ``test_mode`` opens. The 256x64 memories are the lanes'
queue tables (four a lane), the 64x64 their outstanding-read tables and the
128x64 the reorder's slots. A lane has 85 new gates, which clock 5,436 of its
9,348 flops, the reorder 344 over 6,322 of its 7,658 flops and the top 267
over 3,168 of its flops. The rest stay on the free clock, the port registers
among them.

BIST
----

One engine per partition runs March C- (10N) on all its memories in parallel.
The 256-word memories set the length at 2,560 cycles plus the pipeline,
against the limit of 6,000. The start is a sequenced mode change: the walker
closes ``db_ready`` and stops granting reads, lets every outstanding completion
arrive and the reorder empty at a WQE boundary, then switches the collars and
runs. No transfer is withdrawn. After done, every functional port stays
closed until ``rst_n``, because the march overwrites the memories.

Scan
----

Scan uses muxed scan flops (``SDFH``), swapped in after the floorplan and
stitched by placement. Each partition's chains start and end at its own
``scan_in`` and ``scan_out`` ports, and each top chain is one partition chain
taken to its own pin pair. We fix one chain length of about 940 flops for the
whole design and take each level's chain count from its synthesized flops:
ten a lane (9,348 flops), eight for the reorder (7,658) and six for the top
(about 5,550), 54 in all. All
chains must lie within 10% of each other and none may exceed 1,200 flops.

Size
----

The requirements estimate about 275,000 cells: 55,000 a lane, 35,000 for
the reorder and 20,000 for the top. The planned size is the measured one, at
``CONTEXTS = 64``, the top of the accepted range of 16 to 64, from the
synthesis of release 1.4 (the sign-off's size check, cells with the macros
apart):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - level
     - estimate (cells)
     - planned (cells)
     - reason
   * - ``wrw_lane`` (each of four)
     - 55,000
     - 43,631
     - The first synthesis gave 54,133. Review findings D1 and D4 took out
       cells that served no function (50,940 after D1), and clock gating in
       release 1.3 took the hold multiplexers of every gated register out
       (42,765). Release 1.4's waiting-map decode adds about 870.
   * - ``wrw_reorder``
     - 35,000
     - 17,115
     - The first synthesis gave 24,205: the slot state is about 2,800
       flops of queue numbers and valid bits, and the datapath a six-beat
       FIFO and a two-entry output buffer, far less logic than the estimate
       allowed for. Gating took the hold multiplexers of the gated slot
       registers out.
   * - ``wrw_top`` (own logic)
     - 20,000
     - 14,037
     - The first synthesis gave 18,333; gating took the hold multiplexers
       of the tag table, configuration, counters, request record and
       doorbell entries out.
   * - whole design
     - about 275,000
     - 205,676
     - four lanes, the reorder and the top

``CONTEXTS`` stays at 64: a smaller value would only move the size further
from the estimate and lower the rate below 500 WQEs per 1,000 cycles. Nothing
is padded or cut to meet the estimate.

Floorplan and budgets
---------------------

The floorplan, pin map, power grid and bump map are in *Floorplan*. The
partition budgets are derived in *Partition budgets*. In short, every
partition port is registered inside the partition, so each crossing has a
whole cycle, of which 30% goes to the partition side and 70% to the top.
One lane constraint set serves all four placements, and flat timing with
extracted parasitics across both levels checks each lane instance.

Power and layers
----------------

* Partitions route signals and their grid on M1 to M6, with supply pins on M6
  straps. The top routes signals on M1 to M7 and its grid on M8 and M9, fed
  from VDD and VSS bumps on a 30 um pitch, and reaches each partition's M6
  straps through a macro grid.
* The 3% static IR limit per rail is shared: 2% for the top and 1% inside each
  partition, because the drops of the two levels add. The reorder draws about
  twice the die average (about 48 mW of SRAM over 15,800 um2), so it sets the
  bump pitch.
* SLVT cells are at most 25% of the cells at every level. LVT is unrestricted.
