Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan added C1 to C4, and
findings on the RTL and the bench added D1 to D5. A review of the clock gating
of release 1.3 against the requirements and the whole plan added G1 to G4,
and one of the outline of release 1.4 added A1 and A2. Each row gives the
failing case, its severity, the change made, and the bench run (``+test=NAME``
of the top testbench), model, own check (``make`` target) or sign-off run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A context unbinds with a read outstanding or WQEs unreleased. The late
       header or release then reaches it after it was given to another queue,
       so a pointer lands in the wrong queue or the ahead count wraps.
     - high
     - Unbind only with nothing outstanding and an ahead count of zero. At
       the quantum the context stops issuing and drains first. Releases are
       routed by queue.
     - Both protocol models. ``review`` (quantum 2, many queues,
       ``wqe_ready`` low in bursts), ``quantum``.
   * - R2
     - A tail read is issued, a doorbell then supplies the next address, and
       the tail read returns and clears pointer-valid. The queue has work and
       no pointer, and never unbinds.
     - high
     - The tail flag is kept with the read. Pointer-valid is cleared at issue
       of a tail read, and its return changes neither pointer nor
       pointer-valid.
     - Both protocol models. ``review`` (one WQE per doorbell, faster than
       the round trip), ``random``.
   * - R3
     - With a 512-cycle DMA latency plus the chase loop the rate is at most
       256/524 WQEs a cycle (488 per 1,000) against 500.
     - high
     - The 512-cycle round trip is read as the whole per-context loop. The
       bench's DMA latency is 500 cycles. Entries of the outstanding-read
       table are freed when the header is applied.
     - ``workload`` (``FIGURE wqe_per_kcycle``, goal 500).
   * - R4
     - After a core reset the queue tables still hold bound flags, context
       indices and counts, so the first doorbell is lost or counted to
       another queue.
     - high
     - Each lane clears its four queue-table memories after reset through the
       BIST side of the collars. ``db_ready`` stays low until all lanes
       finish.
     - ``reset_core`` (reset in mid-traffic, doorbells in the first open
       cycle). Four-state reset simulation.
   * - R5
     - After a core reset, completions of reads from before it meet tags that
       are handed out again from 0, so another queue's WQE is released.
     - high
     - Completions are dropped and no read is issued until the DMA engine
       reports ``cpl_idle`` (see C1).
     - ``reset_core``, ``late_completion``.
   * - R6
     - BIST started in mid-traffic withdraws ``rreq_valid`` and
       ``wqe_valid`` and leaves segmentation with half a WQE.
     - high
     - BIST start is a sequenced mode change that drains to a WQE boundary.
       Ports stay closed after done until ``rst_n``.
     - ``bist_traffic``.
   * - R7
     - An outstanding-read entry with context, queue and a 58-bit address is
       73 bits in a 64-bit word.
     - medium
     - The entry holds the context and the tail flag, with no address.
     - Lane RTL against the specification. Mutants on the entry fields.
   * - R8
     - The reorder draws about 3.8 W/mm2, twice the die average, and with
       40 um bumps its drop exceeds the top's 2% share.
     - medium
     - Bumps on a 30 um pitch, checked by the first IR run.
     - Sign-off ``ir`` at the top with the bumps as sources, and at the
       reorder.
   * - R9
     - The top's registers need more chains than planned. On three
       chains the top's are 19% longer than a lane's, against the 10% limit.
     - medium
     - One chain length of about 940 for the whole design, each level's
       count from its synthesized flops: 54 in all, ten a lane, eight for the
       reorder and six for the top.
     - Floorplan and scan check in CI. Scan shift simulation through every
       chain.
   * - R10
     - Partitions sized at exactly 62% and 60% before cell growth end at 65%
       to 72% once placed, so the outline moves.
     - medium
     - Each core is set from the synthesized area times the growth measured
       at the first placed run, and the outline follows.
     - Utilization in the floorplan check on each placed partition.
   * - R11
     - The chase-loop table read the outstanding-read table in one cycle,
       though the macro takes two.
     - low
     - Table renumbered. The loop is 10 cycles with 2 to spare.
     - ``chase`` (``FIGURE chase_loop_cycles``, goal 12), ``review``.
   * - R12
     - West outputs seemed to need clock insertion inside the 302 ps left by
       the 620 ps output delay.
     - none
     - No change. Port delays count from the mean clock arrival, so
       insertion cancels. Port registers are held within 30 ps of the mean.
     - Sign-off ``timing`` at the top (port budgets and skew). Flat timing
       across both levels.
   * - C1
     - A fixed drain window after reset does not bound host latency. A
       completion that arrives after the window meets a reused, live tag.
     - high
     - The window is replaced by a handshake. The walker drops completions
       and issues nothing until it samples ``cpl_idle``.
     - ``late_completion`` (completions 3,000 cycles after the reset).
   * - C2
     - A context whose quantum is used up can neither issue nor unbind when
       no other queue waits, so its last WQEs are never fetched. A reload
       decided only at expiry fails when the waiting queue is taken by
       another context during the drain.
     - high
     - Every cycle, a bound context with work left, its quantum used up and
       no queue waiting reloads its quantum.
     - ``quantum``. Lane pipeline model.
   * - C3
     - The tag loop, counted to the WQE release and back to the pins, is 513
       cycles, so 256 tags give at most 499 WQEs per 1,000 cycles.
     - high
     - The reorder frees a tag when the slot's second word has been read,
       apart from the WQE release. The loop is budgeted at 512 cycles.
     - ``workload`` (``FIGURE wqe_per_kcycle``).
   * - C4
     - A core reset meant to end BIST can start it again, because the start
       held in the TAP domain is seen afresh after the reset.
     - high
     - The start is one event per Update-DR, passed by a four-phase
       handshake. The clk side acts only on a rise of the request after it
       has seen it low since its own reset.
     - ``bist_traffic`` (BIST, ``rst_n`` alone, then traffic), ``reset_tap``
       (``rst_n`` at each cycle of the crossing).
   * - D1
     - Each context's 8-bit sequence number, its incrementer, the issue
       multiplexer and the sequence and queue fields of every
       outstanding-read entry serve no function. No port shows them and only
       an RTL assertion read them, so four lane mutants in them survived.
     - low
     - Taken out of the hardware, with the entry's queue field. The bench
       checks the ordering at the ports instead. A queue's next read waits
       for beat 0 of the one before, a tag is used again only after both
       beats of its previous read, and each queue's WQEs leave in list
       order, after both their beats.
     - The ordering check in every bench run. Lane mutants.
   * - D2
     - ``review`` with ``+seed=6`` fails the 4,000-cycle drain limit of R2.
       One queue fetching 80 WQEs at a DMA latency of 90 cycles may need 80
       round trips of up to 102 cycles after its last doorbell, and the
       doorbells of seed 6 came within 4,025 cycles.
     - none
     - No design change, because every read of the queue came 100 to 102
       cycles after the one before. The limit becomes 8,260 cycles, as
       derived in *Work-request walker: specification* (Drain time).
     - ``review`` with ``+seed=6``.
   * - D3
     - An UNBIND reads its queue's word from the queue table, yet its
       write-back comes from the context alone, so that read and the
       stage-2 bank term of ``unbind_blocked`` only keep an assertion quiet.
       Two top mutants that delay unbinds survive, since the rules bound no
       unbind latency.
     - low
     - Release 1.1 takes both out. A bank's read enable comes from BIND and
       DOORBELL launches, and an UNBIND waits only while an op on its queue
       is in stage 0 or 1. A doorbell in stage 2 when the UNBIND enters
       forwards to the context two cycles later, one cycle before the
       UNBIND's compute stage reads it. The change is made on the released
       lane layout by the ECO stage.
     - Equivalence of the ECO layout with the resynthesized RTL, the bench
       with the unbind latency check, and the frozen-layout check of the
       lane's sign-off.
   * - D4
     - Only bits 6:0 of the outstanding-read table's write word are ever read
       in function (context and tail flag). The lane's netlist holds 57
       constant-zero scan flops for bits 63:7 of the registered word, with
       an inverter, an enable gate and hold buffers each, 340 cells that
       serve no function. Lane mutant 12 survives in them.
     - low
     - Release 1.2 takes them out. Only bits 6:0 are registered, and the
       collar's functional write data above them is a constant 0, so each
       macro input keeps its one 2:1 multiplexer and BIST still writes and
       reads all 64 bits. The change is made on release 1.1's lane layout by
       its own ECO stage, which removes the 57 flops and the 284 cells that
       served only them, ties the collar gates' inputs and stitches the scan
       chains around the gap.
     - Equivalence of the ECO layout with the resynthesized RTL, the frozen
       layout check against release 1.1's lane, the scan flush through the
       new chains at every level, and the BIST run on the final netlists.
   * - D5
     - The reorder's six-entry beat FIFO fills in pairs from entry 0 after
       every reset, because beat 0 and beat 1 of a slot are fetched on
       consecutive cycles and both pointers reset together. Entries 0, 2 and
       4 only ever hold a beat 0 and entries 1, 3 and 5 a beat 1, so the six
       stored last flags are constants and ``fifo_head_last`` equals the
       read pointer's low bit. The flags serve no function. Reorder mutants
       25 and 109 lie in them.
     - low
     - Release 1.3 takes the six flags out. The head's last flag comes from
       the read pointer, set at the odd entries, and an RTL assertion checks
       that the last flag of each pushed beat matches the parity of its
       entry. Reorder mutants 25 and 109 went with the flags.
     - The parity assertion in every bench run on the RTL, and ``wqe_last``
       at the WQE port in every bench run.
   * - G1
     - A gate whose test enable is ``test_mode`` is open in scan capture as
       well as in shift. If the enable of a tag-table row's gate is stuck at
       0, the row loads its D in every capture cycle, so no scan pattern sees
       the fault, while in use the row is never written. In release 1.2 the
       same decode drove the select of a hold multiplexer, which capture
       observed.
     - medium
     - Each new gate takes the level's ``scan_en`` as its test enable. The
       BIST engines' gates keep ``test_mode``.
     - ``make check-clock-gates`` (every new gate's SE from ``scan_en``
       through buffers only, every gate's CLK from the level's ``clk``
       through the tree), seen to fail on a gate tied to ``test_mode``
       (``make check-clock-gates-fault``). The scan flush at every level
       (``make scan-flush-<level>``) with the gates opened by ``scan_en``
       alone.
   * - G2
     - A load enable in the RTL on a memory's read capture register becomes
       a 2:1 hold multiplexer in front of each of the 2,304 capture flops,
       because the scan flop has no enable. That puts a cell between read
       data and its flop at all 36 memories.
     - medium
     - The capture register keeps the bare read data on D, behind a wrapper
       gate of its own. The gate is enabled by the collar's read strobe
       registered once, so BIST reads are captured as functional ones are.
     - ``make check-collars`` on the routed netlists (read data straight into
       flop D pins, a gated clock allowed), seen to fail on a capture
       register with a hold multiplexer (``make check-collars-fault``, case
       hold). BIST through the TAP on the routed hierarchy (``make
       bist-hierarchy``).
   * - G3
     - The usual remedy for a gate enable that misses timing, taking it one
       cycle earlier from a register, does not exist for groups decoded from
       a port register or from a memory's capture register. Examples are a
       context written at chase-loop cycle 6 from the outstanding-read word
       captured at cycle 5, the doorbell and release matches, and a reorder
       slot's beat-valid bits. An added stage costs a chase-loop cycle or tag
       hold time, and it changes the pipeline that the model checked.
     - medium
     - Such a miss is fixed by splitting the group into smaller gates nearer
       their decode, or by leaving the group ungated. A stage added all the
       same goes into the chase-loop table and the tag hold time, and the
       lane pipeline model is run again.
     - The sign-off's clock gating checks in ``func`` and ``bist`` at every
       corner. ``chase`` (``FIGURE chase_loop_cycles``, goal 12) and
       ``workload`` (``FIGURE wqe_per_kcycle``, goal 500). No stage was
       added, so the protocol models were not run again.
   * - G4
     - The power table of release 1.2 from which the gating was planned gave
       leakage a column of its own, although every other column already held
       its leakage. The columns therefore did not add up to the totals (53.05
       against 52.2 mW for a lane).
     - low
     - The table is restated with totals, and each column includes its
       leakage.
     - ``make power-report`` on each level's sign-off power, whose groups
       must add up to the sign-off's ``power_mw`` within 0.1 mW or the report
       fails (``make power-report-fault``). It was run on the layouts of
       release 1.2 and of release 1.3.
   * - A1
     - The sizing table's growth divided routed cells and macros by
       synthesized cells and macros (lane 1.153, reorder 1.148), while the
       sizing rule multiplies synthesized cell area alone by growth. Applied
       as written, the rule gives a lane core of 16,771 um2 and a reorder core
       of 13,760 um2, which route at about 64.8%, outside both bands.
     - medium
     - Growth is defined once, as routed over synthesized cell area with the
       macros apart: lane 1.226, reorder 1.350. A core is (synthesized cells
       x growth + macros) / target: lane 175.824 x 99.36 um, reorder 69.12 x
       216.0 um.
     - ``make check-floorplan`` on each routed partition against its target
       (the first routed run of the outline: lane 63.4%, reorder 59.7%; the
       release run's figures in the README's table of targets). The
       derivation in *Floorplan of the top level*, *Sizing the partitions*.
   * - A2
     - The re-sizing rule judged the first placed run, which has neither the
       clock tree nor the hold buffers, against a routed target. If those add
       more than 175 um2 to the lane, the placed run reads below 61%, the rule
       takes the next lane core on the 2:1 tie (about 65% routed), and no
       second re-set is allowed.
     - medium
     - Each core is judged on the first routed run of its outline and set
       again, once, only if that figure leaves its band of 2 points. The
       lane's steps of about 3 points on the 2:1 tie are stated; a finer step
       takes the spine's height too.
     - ``make check-floorplan`` on the first routed run of the outline (lane
       63.4%, placed 60.6%; reorder 59.7%, placed 57.4%: neither core set
       again) and on the release run. The first routed run is recorded in
       *Floorplan of the top level*, *Sizing the partitions*.
