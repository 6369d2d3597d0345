// Self-checking testbench of the walker, one run for each +test.
`timescale 1ns/1ps

module wrw_tb;

  import wrw_ref_pkg::*;
  import wrw_tb_pkg::*;

  // RUN SETTINGS
  string test = "workload";
  int seed = 1;
  real period_ns = 0.952;
  longint watchdog_cycles = 200000;

  // DESIGN PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         db_valid = 1'b0;
  logic         db_ready;
  logic [127:0] db_data = '0;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [7:0]   cpl_tag = '0;
  logic         cpl_beat = 1'b0;
  logic [255:0] cpl_data = '0;
  logic         cpl_idle = 1'b1;
  logic         rreq_valid;
  logic         rreq_ready = 1'b0;
  logic [95:0]  rreq_data;
  logic         wqe_valid;
  logic         wqe_ready = 1'b0;
  logic [255:0] wqe_data;
  logic [10:0]  wqe_qid;
  logic         wqe_last;
  logic         wqe_cfg;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [53:0]  scan_in = '0;
  logic [53:0]  scan_out;

  wrw_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .db_valid   (db_valid),
    .db_ready   (db_ready),
    .db_data    (db_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_tag    (cpl_tag),
    .cpl_beat   (cpl_beat),
    .cpl_data   (cpl_data),
    .cpl_idle   (cpl_idle),
    .rreq_valid (rreq_valid),
    .rreq_ready (rreq_ready),
    .rreq_data  (rreq_data),
    .wqe_valid  (wqe_valid),
    .wqe_ready  (wqe_ready),
    .wqe_data   (wqe_data),
    .wqe_qid    (wqe_qid),
    .wqe_last   (wqe_last),
    .wqe_cfg    (wqe_cfg),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  wrw_tb_tap tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // MODELS
  wrw_ref_model model;
  wrw_tb_dma dma;
  wrw_tb_doorbells doorbells;
  wrw_tb_pattern rreq_pattern;
  wrw_tb_pattern wqe_pattern;

  // BENCH STATE
  typedef enum int {PHASE_RESET, PHASE_OPENING, PHASE_OPEN} phase_t;

  longint cycle = 0;
  event sampled;
  phase_t phase = PHASE_RESET;
  bit first_reset = 1'b1;
  int reset_request = 0;
  int reset_left = 65;
  longint reset_fall = 0;
  longint reset_rise = 0;
  longint open_cycle = 0;
  bit idle_seen = 1'b0;
  longint first_doorbell = -1;
  int stray_percent = 0;
  longint delivered_total = 0;
  logic [7:0] read_tag = '0;
  logic [31:0] response_value[int];        // configuration read responses by read tag

  // BIST bookkeeping, in simulation time of the status captures
  bit bist_pending = 1'b0;
  realtime drain_time = -1.0;
  realtime closed_time = -1.0;
  realtime db_fall_time = -1.0;
  realtime last_db_ready = -1.0;
  realtime last_cpl_ready = -1.0;
  realtime last_rreq_valid = -1.0;
  realtime last_rreq_rise = -1.0;
  realtime last_wqe_valid = -1.0;

  // Chase loop, from beat 0 of a WQE to the next rise of rreq_valid
  longint chase_beat0 = -1;
  longint chase_max = 0;
  int chase_count = 0;

  // Reads and deliveries of each queue since the last core reset
  longint queue_reads[QUEUES];
  longint queue_released[QUEUES];
  bit queue_used[QUEUES];

  // Turn check, from a doorbell that gives an idle queue work to that queue's first read
  bit turn_check = 1'b0;
  longint turn_start[int][int];
  longint turn_most = 0;

  // Unbind check, from a release that must end its queue's turn to the next read of the lane
  typedef struct {
    int     lane;
    longint start;
  } unbind_t;

  unbind_t unbind_pending[$];
  longint lane_read_at[LANES];
  longint lane_release_at[LANES];
  longint lane_doorbell_at[LANES];
  longint queue_touched[QUEUES];           // last doorbell, read or release of each queue
  longint rreq_low_at = 0;
  longint last_release = -1;
  int last_release_qid = 0;
  int unbind_checked = 0;
  longint unbind_longest = 0;

  // Previous sample, for the hold rules of the design's outputs
  bit           held_rreq = 1'b0;
  logic [95:0]  held_rreq_data;
  bit           held_wqe = 1'b0;
  logic [268:0] held_wqe_data;
  logic         previous_rreq_valid = 1'b0;

  // TRAFFIC MIX
  // Chances per thousand cycles of each kind of packet.
  int mix_doorbell = 0;
  int mix_single = 0;
  int mix_empty = 0;
  int mix_reserved = 0;
  int mix_write = 0;
  int mix_read = 0;
  int count_max = 4;
  int backlog_limit = 24;
  int work_limit = 160;
  int queue_limit = 10;
  int bursts = 0;
  int queue_set[$];

  // CLOCK
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed_random(seed);
    model = new();
    dma = new();
    doorbells = new();
    rreq_pattern = new(100);
    wqe_pattern = new(100);
    forever #(period_ns / 2.0) clk = !clk;
  end

  // RESET AT POWER-UP
  // rst_n falls 100 ps in, ahead of the first clock edge, so that the
  // asynchronous resets act as an edge from any starting state of the flops.
  initial #0.1 rst_n = 1'b0;

  function void fail(string message);
    model.fail(message);
  endfunction

  // CYCLE LOOP
  // Inputs change at the falling edge of clk. A quarter period later every
  // output has settled, and the values then are those of the next rising edge.
  always begin
    @(negedge clk);
    cycle = cycle + 1;
    model.tick(cycle);
    drive();
    #(period_ns / 4.0);
    sample();
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run still going after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end
    -> sampled;
  end

  // DRIVING
  function void start_reset();
    rst_n = 1'b0;
    reset_fall = cycle;
    phase = PHASE_RESET;
    model.reset();
    doorbells.flush();
    if (dma.hold_until > cycle)
      dma.withdraw();
    bist_pending = 1'b0;
    drain_time = -1.0;
    closed_time = -1.0;
    db_fall_time = -1.0;
    held_rreq = 1'b0;
    held_wqe = 1'b0;
    turn_start.delete();
    unbind_pending.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read_at[lane] = -1000;
      lane_release_at[lane] = -1000;
      lane_doorbell_at[lane] = -1000;
    end
    for (int qid = 0; qid < QUEUES; qid++) begin
      queue_reads[qid] = 0;
      queue_released[qid] = 0;
      queue_used[qid] = 1'b0;
      queue_touched[qid] = -1000;
    end
  endfunction

  function void end_reset();
    rst_n = 1'b1;
    reset_rise = cycle;
    phase = PHASE_OPENING;
    idle_seen = 1'b0;
    first_doorbell = -1;
    first_reset = 1'b0;
  endfunction

  function void drive();
    // CORE RESET
    if (reset_request > 0) begin
      start_reset();
      reset_left = reset_request;
      reset_request = 0;
    end else if (!rst_n) begin
      reset_left--;
      if (reset_left <= 0)
        end_reset();
    end

    // DOORBELLS
    if (rst_n)
      doorbells.choose();
    db_valid = doorbells.offering;
    if (doorbells.offering)
      db_data = doorbells.offer;

    // COMPLETIONS
    if (phase == PHASE_OPEN && !bist_pending && !dma.offering && stray_percent > 0 && chance(stray_percent))
      offer_stray();
    dma.choose(cycle);
    cpl_valid = dma.offering;
    if (dma.offering) begin
      cpl_tag = dma.offer.tag;
      cpl_beat = dma.offer.beat;
      cpl_data = dma.offer.data;
    end
    cpl_idle = dma.idle();

    // READY INPUTS
    rreq_ready = rreq_pattern.next() && !first_reset;
    wqe_ready = wqe_pattern.next() && !first_reset;
  endfunction

  // A beat for a tag that the walker has surely not handed out, offered at once.
  function void offer_stray();
    int tag;
    tag = int'(random_word() % TAGS);
    if (!model.surely_free(tag))
      return;
    dma.inject(tag[7:0], cycle);
    dma.offer = dma.pending.pop_back();
    dma.offering = 1'b1;
  endfunction

  // SAMPLING
  function void sample();
    bit take_db;
    bit take_cpl;
    bit take_rreq;
    bit take_wqe;
    take_db = db_valid && db_ready;
    take_cpl = cpl_valid && cpl_ready;
    take_rreq = rreq_valid && rreq_ready;
    take_wqe = wqe_valid && wqe_ready;

    if (db_ready)
      last_db_ready = $realtime;
    if (cpl_ready)
      last_cpl_ready = $realtime;
    if (rreq_valid)
      last_rreq_valid = $realtime;
    if (rreq_valid && !previous_rreq_valid)
      last_rreq_rise = $realtime;
    if (wqe_valid)
      last_wqe_valid = $realtime;
    if (!rreq_ready) begin
      rreq_low_at = cycle;
      unbind_pending.delete();
    end

    case (phase)
      PHASE_RESET: sample_reset(take_db, take_cpl, take_rreq);
      PHASE_OPENING: sample_opening(take_cpl);
      default: ;
    endcase
    if (phase == PHASE_OPEN)
      sample_open(take_db, take_cpl, take_rreq, take_wqe);

    previous_rreq_valid = rreq_valid;
    held_rreq = phase != PHASE_RESET && rreq_valid && !rreq_ready;
    held_rreq_data = rreq_data;
    held_wqe = phase != PHASE_RESET && wqe_valid && !wqe_ready;
    held_wqe_data = {wqe_data, wqe_qid, wqe_last, wqe_cfg};
  endfunction

  // Transfers after rst_n falls are lost to the walker; the DMA engine still answers reads.
  // The start-up reset has no falling edge and meets flops in any state, so its
  // ports are judged only from cycle 16 on.
  function void sample_reset(bit take_db, bit take_cpl, bit take_rreq);
    longint judged;
    judged = first_reset ? 16 : reset_fall + RESET_EFFECT_EDGES;
    if (cycle >= judged && (db_ready || cpl_ready || rreq_valid || wqe_valid))
      fail($sformatf("during reset db_ready %b cpl_ready %b rreq_valid %b wqe_valid %b",
                     db_ready, cpl_ready, rreq_valid, wqe_valid));
    if (take_db)
      doorbells.sent();
    if (take_cpl)
      dma.sent();
    if (take_rreq)
      dma.accept(rreq_data[71:64], {16{random_word()}}, cycle);
  endfunction

  function void sample_opening(bit take_cpl);
    if (rreq_valid || wqe_valid)
      fail($sformatf("rreq_valid %b wqe_valid %b before the walker opened", rreq_valid, wqe_valid));
    if (cycle >= reset_rise + CPL_READY_CYCLES && !cpl_ready)
      fail($sformatf("cpl_ready still low %0d cycles after rst_n rose", cycle - reset_rise));
    if (take_cpl) begin
      dma.sent();
      model.dropped_old++;
    end
    if (db_ready) begin
      if (cycle < reset_rise + CLEAR_CYCLES)
        fail($sformatf("db_ready rose %0d cycles after rst_n, before the queue tables were cleared", cycle - reset_rise));
      if (!idle_seen)
        fail("db_ready rose before the walker could sample cpl_idle high");
      phase = PHASE_OPEN;
      open_cycle = cycle;
    end
    if (cpl_idle)
      idle_seen = 1'b1;
  endfunction

  function void sample_open(bit take_db, bit take_cpl, bit take_rreq, bit take_wqe);
    read_t entry;

    // HOLD RULES
    if (held_rreq && !(rreq_valid && rreq_data == held_rreq_data))
      fail("an offered read request was withdrawn or changed");
    if (held_wqe && !(wqe_valid && {wqe_data, wqe_qid, wqe_last, wqe_cfg} == held_wqe_data))
      fail("an offered WQE beat was withdrawn or changed");

    // OPEN PORTS
    if (!bist_pending && !cpl_ready)
      fail("cpl_ready low while the walker is open");
    if (bist_pending && !cpl_ready && (model.reads.size() != 0 || model.inside_wqe || !dma.idle()))
      fail($sformatf("cpl_ready fell for BIST with %0d WQEs undelivered and %0d beats unsent", model.reads.size(),
                     dma.pending.size() + dma.offering));
    if (bist_pending && !db_ready && db_fall_time < 0.0)
      db_fall_time = $realtime;
    if (drain_time >= 0.0 && db_ready)
      fail("db_ready high after BIST_STATUS showed the drain");
    if (drain_time >= 0.0 && rreq_valid && !previous_rreq_valid)
      fail("a read was offered after BIST_STATUS showed the drain");
    if (closed_time >= 0.0 && (db_ready || cpl_ready || rreq_valid || wqe_valid))
      fail($sformatf("after the march began db_ready %b cpl_ready %b rreq_valid %b wqe_valid %b",
                     db_ready, cpl_ready, rreq_valid, wqe_valid));

    // TRANSFERS
    if (take_db) begin
      doorbells.sent();
      turn_doorbell(db_data);
      if (db_data[127:126] == KIND_DOORBELL) begin
        queue_touched[db_data[74:64]] = cycle;
        lane_doorbell_at[db_data[65:64]] = cycle;
      end
      model.accept_packet(db_data);
      if (first_doorbell < 0)
        first_doorbell = cycle;
    end
    if (take_cpl) begin
      if (dma.offer.free_tag) begin
        model.dropped_free++;
      end else begin
        model.accept_completion(dma.offer.tag, dma.offer.beat);
        if (!dma.offer.beat)
          chase_beat0 = cycle;
      end
      dma.sent();
    end
    if (rreq_valid && !previous_rreq_valid && chase_beat0 >= 0) begin
      chase_max = (cycle - 1 - chase_beat0 > chase_max) ? cycle - 1 - chase_beat0 : chase_max;
      chase_count++;
      chase_beat0 = -1;
    end
    if (take_rreq) begin
      entry = model.accept_request(rreq_data);
      dma.accept(entry.tag[7:0], entry.data, cycle);
      turn_read(entry.qid);
      ahead_check(entry.qid);
      queue_touched[entry.qid] = cycle;
      lane_read_at[entry.qid % LANES] = cycle;
    end
    if (take_wqe) begin
      model.accept_beat(wqe_data, wqe_qid, wqe_last, wqe_cfg);
      if (wqe_cfg)
        response_value[int'(wqe_data[55:48])] = wqe_data[31:0];
      if (!wqe_cfg && wqe_last) begin
        delivered_total++;
        queue_released[wqe_qid]++;
        queue_touched[wqe_qid] = cycle;
        last_release = cycle;
        last_release_qid = wqe_qid;
        unbind_release(wqe_qid);
      end
    end
    unbind_watch();
  endfunction

  // UNBIND CHECK
  // A release that leaves its queue with no read undelivered and no posted WQE unrequested ends the
  // turn, and the context is free UNBIND_CYCLES later. The ports show this only while the lane has a
  // queue waiting for a context, and the lane must then read again within REBIND_READ_CYCLES more.
  // A queue surely waits when it has posted WQEs and no read undelivered, and none of its doorbells,
  // reads or releases came in the last 30 cycles. The check is left out when something else could
  // hold the read back, such as another release in the lane, rreq_ready low, a BIST drain, nearly
  // all tags in use or most read indices of the lane waiting for beat 0. A doorbell of the lane or a
  // read of another lane adds UNBIND_SLACK.
  function automatic void unbind_release(int qid);
    int lane;
    int headers;
    longint previous;
    bit waiting;
    unbind_t entry;
    lane = qid % LANES;
    previous = lane_release_at[lane];
    lane_release_at[lane] = cycle;
    if (bist_pending || previous >= cycle - 12 || rreq_low_at >= cycle - 30)
      return;
    if (queue_reads[qid] != queue_released[qid] || model.posted[qid] != 0 || model.reads.size() > TAGS - 8)
      return;
    headers = 0;
    foreach (model.reads[index])
      if (model.reads[index].qid % LANES == lane && !model.reads[index].beats[0])
        headers++;
    if (headers > 48)
      return;
    waiting = 1'b0;
    for (int other = lane; other < QUEUES; other += LANES)
      if (model.posted[other] != 0 && queue_reads[other] == queue_released[other] && queue_touched[other] <= cycle - 30)
        waiting = 1'b1;
    if (!waiting)
      return;
    entry.lane = lane;
    entry.start = cycle;
    unbind_pending.push_back(entry);
  endfunction

  function automatic void unbind_watch();
    unbind_t kept[$];
    longint limit;
    longint taken;
    foreach (unbind_pending[index]) begin
      unbind_t entry;
      entry = unbind_pending[index];
      taken = cycle - entry.start;
      if (bist_pending || (lane_release_at[entry.lane] > entry.start))
        continue;
      if (lane_read_at[entry.lane] > entry.start) begin
        taken = lane_read_at[entry.lane] - entry.start;
        unbind_checked++;
        if (taken > unbind_longest)
          unbind_longest = taken;
        continue;
      end
      limit = UNBIND_CYCLES + REBIND_READ_CYCLES;
      if (lane_doorbell_at[entry.lane] >= entry.start - 10)
        limit += UNBIND_SLACK;
      for (int other = 0; other < LANES; other++)
        if (other != entry.lane && lane_read_at[other] >= entry.start) begin
          limit += UNBIND_SLACK;
          break;
        end
      if (taken >= limit) begin
        fail($sformatf("lane %0d has not read again within %0d cycles of a release that ended a turn with a queue waiting",
                       entry.lane, limit));
        continue;
      end
      kept.push_back(entry);
    end
    unbind_pending = kept;
  endfunction

  // TURN CHECK
  // While a queue waits for its first read, each other queue of its lane may end the turn it
  // is in and take one more, so it gets at most 2 x QUANTUM reads, and one more that its lane
  // had chosen before the doorbell arrived. QUANTUM must stay fixed while the check is on.
  function void turn_doorbell(logic [127:0] packet);
    int qid;
    qid = int'(packet[74:64]);
    if (!turn_check || packet[127:126] != KIND_DOORBELL || packet[95:80] == '0 || model.posted[qid] != 0)
      return;
    foreach (queue_set[index])
      if (queue_set[index] % LANES == qid % LANES && queue_set[index] != qid)
        turn_start[qid][queue_set[index]] = queue_reads[queue_set[index]];
  endfunction

  function void turn_read(int qid);
    longint limit;
    longint taken;
    longint start[int];
    queue_reads[qid]++;
    if (!turn_start.exists(qid))
      return;
    limit = 2 * (model.quantum == 0 ? 1 : model.quantum) + 1;
    start = turn_start[qid];
    foreach (start[other]) begin
      taken = queue_reads[other] - start[other];
      if (taken > turn_most)
        turn_most = taken;
      if (taken > limit)
        fail($sformatf("queue %0d had %0d reads while queue %0d waited for its turn, at most %0d allowed with QUANTUM %0d",
                       other, taken, qid, limit, model.quantum));
    end
    turn_start.delete(qid);
  endfunction

  // AHEAD LIMIT
  // The lane counts a WQE as released only after it has left the WQE port, so the reads of a
  // queue at rreq, less its WQEs delivered, can never pass the lane's ahead limit.
  function void ahead_check(int qid);
    longint ahead;
    ahead = queue_reads[qid] - queue_released[qid];
    if (ahead > AHEAD_LIMIT)
      fail($sformatf("queue %0d has %0d reads requested and not delivered, at most %0d allowed",
                     qid, ahead, AHEAD_LIMIT));
  endfunction

  // WAITING
  task automatic wait_cycles(input longint count);
    repeat (count) @(sampled);
  endtask

  task automatic core_reset(input int length);
    reset_request = length;
    do
      @(sampled);
    while (reset_request != 0 || !rst_n);
  endtask

  task automatic wait_open(input longint limit);
    longint start;
    start = cycle;
    while (phase != PHASE_OPEN) begin
      @(sampled);
      if (cycle - start > limit) begin
        fail($sformatf("the walker did not open within %0d cycles", limit));
        return;
      end
    end
  endtask

  // POSTING AND CONFIGURATION
  task automatic post(input int qid, input int count);
    doorbells.push(doorbell_packet(qid, model.link(qid, count), count));
    queue_used[qid] = 1'b1;
  endtask

  // Every queue posted since the last core reset gets one more WQE, so that a queue which an
  // earlier case left unable to start is found.
  task automatic revisit(input longint limit);
    for (int qid = 0; qid < QUEUES; qid++)
      if (queue_used[qid])
        post(qid, 1);
    drain(limit);
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    doorbells.push(write_packet(address, data));
  endtask

  task automatic cfg_read(input logic [15:0] address);
    doorbells.push(read_packet(address, read_tag));
    read_tag++;
  endtask

  function automatic int queue_in_lane(int lane);
    return lane + LANES * int'(random_word() % (QUEUES / LANES));
  endfunction

  task automatic drain(input longint limit);
    longint start;
    start = cycle;
    while (!(doorbells.idle() && model.quiet() && model.unrequested() == 0 && bursts == 0)) begin
      @(sampled);
      if (cycle - start > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d packets queued, %0d WQEs unrequested, %0d reads, %0d beats and %0d responses outstanding",
                       limit, doorbells.queued.size(), model.unrequested(), model.reads.size(), dma.pending.size() + dma.offering,
                       model.responses.size()));
        return;
      end
    end
  endtask

  // Reads every register once the walker is quiet; the model's values are then exact.
  task automatic check_registers();
    logic [15:0] addresses[$];
    addresses = '{REG_ID, REG_QUANTUM, REG_STATUS, REG_DROPPED, REG_DOORBELLS, REG_RELEASED, REG_SCRATCH,
                  16'h001C, 16'h0020, 16'h0400, 16'hFFFC};
    wait_cycles(16);
    foreach (addresses[index])
      cfg_read(addresses[index]);
    drain(4000);
  endtask

  task automatic single_burst(input int qid, input int count, input int spacing);
    bursts++;
    for (int number = 0; number < count; number++) begin
      wait_cycles(uniform(1, spacing));
      post(qid, 1);
    end
    bursts--;
  endtask

  task automatic random_config();
    logic [15:0] registers[$];
    logic [15:0] address;
    int pick;
    registers = '{REG_ID, REG_QUANTUM, REG_STATUS, REG_DROPPED, REG_DOORBELLS, REG_RELEASED, REG_SCRATCH,
                  16'h001C, 16'h0040, 16'h0104, 16'h8018};
    address = registers[random_word() % registers.size()];
    pick = uniform(0, 9);
    if (pick < 4)
      cfg_write(REG_QUANTUM, uniform(0, 20));
    else if (pick < 7)
      cfg_write(REG_SCRATCH, random_word());
    else
      cfg_write(address, random_word());
  endtask

  task automatic traffic(input longint cycles);
    int roll;
    int qid;
    repeat (cycles) begin
      @(sampled);
      if (doorbells.queued.size() >= backlog_limit || model.unrequested() >= work_limit || phase != PHASE_OPEN || bist_pending)
        continue;
      roll = int'(random_word() % 1000);
      qid = queue_set[random_word() % queue_set.size()];
      if (roll < mix_doorbell) begin
        if (model.linked[qid].size() < queue_limit)
          post(qid, uniform(1, count_max));
        continue;
      end
      roll = roll - mix_doorbell;
      if (roll < mix_single) begin
        if (model.linked[qid].size() < queue_limit)
          fork
            single_burst(qid, uniform(2, 12), 40);
          join_none
        continue;
      end
      roll = roll - mix_single;
      if (roll < mix_empty)
        post(qid, 0);
      else if (roll - mix_empty < mix_reserved)
        doorbells.push(reserved_packet());
      else if (roll - mix_empty - mix_reserved < mix_write)
        random_config();
      else if (roll - mix_empty - mix_reserved - mix_write < mix_read)
        cfg_read(16'(uniform(0, 7) * 4));
    end
  endtask

  // A per_lane above zero takes the lanes in turn, that many queues each.
  function void pick_queues(int count, int lanes, int first_lane = 0, int per_lane = 0, bit unused_only = 1'b0);
    int taken[int];
    queue_set.delete();
    while (queue_set.size() < count) begin
      int qid;
      if (per_lane > 0)
        qid = queue_in_lane(first_lane + queue_set.size() / per_lane);
      else
        qid = queue_in_lane(first_lane + int'(random_word() % lanes));
      if (!taken.exists(qid) && !(unused_only && queue_used[qid])) begin
        taken[qid] = 1;
        queue_set.push_back(qid);
      end
    end
  endfunction

  function void set_mix(int doorbell, int single, int empty, int reserved, int write, int read);
    mix_doorbell = doorbell;
    mix_single = single;
    mix_empty = empty;
    mix_reserved = reserved;
    mix_write = write;
    mix_read = read;
  endfunction

  // Random latencies, backpressure on every port, beats in any order, stray beats.
  function void rough_ports();
    dma.set_random(20, 700);
    dma.offer_percent = 85;
    doorbells.gaps.set_chance(70);
    rreq_pattern.set_bursts(1, 40, 1, 60);
    wqe_pattern.set_chance(60);
    stray_percent = 2;
  endfunction

  function void smooth_ports(int latency);
    dma.set_fixed(latency);
    dma.offer_percent = 100;
    doorbells.gaps.set_chance(100);
    rreq_pattern.set_chance(100);
    wqe_pattern.set_chance(100);
    stray_percent = 0;
  endfunction

  // TEST ACCESS PORT SEQUENCES
  task automatic start_run();
    wait_cycles(48);
    tap.align();
    tap.release_trst();
    wait_open(2000);
  endtask

  task automatic request_bist();
    tap.scan_ir(IR_BIST_CTRL);
    bist_pending = 1'b1;
    model.bist_requested = 1'b1;
    tap.bist_request();
  endtask

  // Notes what a status capture shows about the walker's ports from that capture on.
  function void note_status(logic [39:0] status, realtime captured);
    if (status[BIST_DONE:BIST_DRAINING] != '0 && drain_time < 0.0) begin
      drain_time = captured;
      if (last_db_ready > captured)
        fail("db_ready was high after a capture that showed BIST under way");
      if (last_rreq_rise > captured)
        fail("a read was offered after a capture that showed BIST under way");
    end
    if (status[BIST_DONE:BIST_RUNNING] != '0 && closed_time < 0.0) begin
      closed_time = captured;
      if (last_db_ready > captured || last_cpl_ready > captured || last_rreq_valid > captured || last_wqe_valid > captured)
        fail("a port was open after a capture that showed the march running");
      if (model.reads.size() != 0 || model.inside_wqe || !dma.idle())
        fail($sformatf("BIST_STATUS %b with %0d WQEs undelivered, %0d beats unsent", status[3:0], model.reads.size(),
                       dma.pending.size() + dma.offering));
    end
  endfunction

  // Polls the first bits of BIST_STATUS until done and returns the cycles from the request.
  // The march cannot end before every table word has had its ten operations, counted from the
  // fall of cpl_ready. From an idle walker, done must be seen within the limit plus the status
  // lag and one poll.
  task automatic poll_bist(input bit from_idle, output longint cycles);
    logic [39:0] status;
    realtime request;
    realtime previous;
    longint march;
    longint limit;
    request = tap.update_time;
    tap.scan_ir(IR_BIST_STATUS);
    cycles = -1;
    previous = $realtime;
    for (int poll = 0; poll < 150; poll++) begin
      tap.bist_status(4, status);
      note_status(status, tap.capture_time);
      if (status[BIST_DONE]) begin
        cycles = longint'((tap.capture_time - request) / period_ns);
        march = longint'((tap.capture_time - last_cpl_ready) / period_ns);
        $display("BIST done seen %0d cycles after cpl_ready fell", march);
        if (march < MARCH_CYCLES)
          fail($sformatf("BIST done %0d cycles after cpl_ready fell, shorter than a March C- of %0d cycles",
                         march, MARCH_CYCLES));
        limit = BIST_IDLE_LIMIT + longint'((STATUS_LAG_TCK * 2.0 * tap.half_ns + tap.capture_time - previous) / period_ns);
        if (from_idle && cycles > limit)
          fail($sformatf("BIST done seen %0d cycles after the request, more than %0d", cycles, limit));
        return;
      end
      previous = tap.capture_time;
    end
    fail("BIST not done after 150 polls");
  endtask

  task automatic check_bist_status(input logic [39:0] expected);
    logic [39:0] status;
    tap.scan_ir(IR_BIST_STATUS);
    tap.bist_status(BIST_STATUS_BITS, status);
    if (status != expected)
      fail($sformatf("BIST_STATUS %h, expected %h", status, expected));
  endtask

  // TRAFFIC HELPERS
  task automatic post_each(input int count);
    foreach (queue_set[index])
      post(queue_set[index], count);
  endtask

  task automatic settle(input longint limit);
    drain(limit);
    check_registers();
  endtask

  // RUN 1: SUSTAINED WORKLOAD
  task automatic run_workload();
    longint window_start;
    longint delivered_start;
    longint stop;
    int index;
    watchdog_cycles = 30000;
    smooth_ports(500);
    start_run();
    pick_queues(384, LANES);
    post_each(4);
    window_start = open_cycle + 2000;
    stop = open_cycle + 4500;
    index = 0;
    delivered_start = 0;
    while (cycle < stop) begin
      @(sampled);
      if (cycle == window_start)
        delivered_start = delivered_total;
      if (cycle == window_start + 2000)
        $display("FIGURE wqe_per_kcycle %0d", (delivered_total - delivered_start) / 2);
      for (int check = 0; check < 4; check++) begin
        int qid;
        qid = queue_set[index];
        index = (index + 1) % queue_set.size();
        if (model.linked[qid].size() < 3)
          post(qid, 3);
      end
      if (cycle == open_cycle + 100 || cycle == open_cycle + 4200)
        cfg_read(REG_RELEASED);
    end
    settle(6000);
  endtask

  // RUN 2: CHASE LOOP
  task automatic run_chase();
    int qid;
    watchdog_cycles = 20000;
    smooth_ports(60);
    start_run();
    qid = queue_in_lane(2);
    post(qid, 10);
    drain(3000);
    $display("chase loop measured over %0d WQEs", chase_count);
    $display("FIGURE chase_loop_cycles %0d", chase_max);
    check_registers();
  endtask

  // RUNS 3 AND 4: BIST FROM AN IDLE WALKER
  task automatic run_bist(input bit planted);
    longint cycles;
    logic [63:0] value;
    logic [35:0] failing;
    logic [39:0] expected;
    watchdog_cycles = 60000;
    failing = '0;
    if (planted) begin
      failing[lane_flag(2, 4) - 4] = 1'b1;
      failing[lane_flag(1, 3) - 4] = 1'b1;
      failing[reorder_flag(3, 0) - 4] = 1'b1;
    end
    expected = bist_result(failing);
    smooth_ports(80);
    start_run();
    pick_queues(24, LANES);
    if (planted)
      foreach (queue_set[index])
        if (queue_set[index] % LANES == 2)
          queue_set[index] = queue_set[index] ^ 1;
    post_each(3);
    settle(4000);

    // IDENTIFICATION
    // The planted run leaves these scans to the other one.
    if (!planted) begin
      tap.tms_reset();
      tap.check_idcode();
      tap.check_bypass(IR_BYPASS);
      tap.check_bypass(4'b0110);
      tap.scan_ir(IR_IDCODE);
      tap.check_idcode();
      tap.scan_ir(IR_BIST_CTRL);
      tap.scan_dr(1, 64'd0, value);
      wait_cycles(200);
      check_bist_status('0);
    end
    cfg_read(REG_STATUS);
    drain(1000);

    // MARCH
    // The planted run adds an address decoder fault to one slot memory, which is written only by
    // the march from here on: a write to word 5 also lands on word 77.
    if (planted) begin
      wrw_tb_faults::alias_spec = "u_reorder g_column[3] g_group[0]";
      wrw_tb_faults::alias_from = 5;
      wrw_tb_faults::alias_to = 77;
    end
    request_bist();
    if (planted) begin
      fork
        late_fault();
      join_none
      request_bist();
      poll_bist(1'b1, cycles);
      $display("BIST with a planted fault and a second request done %0d cycles after the request", cycles);

      // Faults after done, first in every reorder memory, then in lane 2's table, leave the result
      wrw_tb_faults::fail_spec = "u_reorder u_slot";
      wait_cycles(400);
      check_bist_status(expected);
      wrw_tb_faults::fail_spec = "u_lane2 u_ort";
    end else begin
      poll_bist(1'b1, cycles);
      $display("FIGURE bist_cycles %0d", cycles);
    end
    check_bist_status(expected);
    wait_cycles(400);

    // LATER REQUESTS AND TAP RESETS KEEP THE RESULT
    // Only the planted run checks this, since its result has fail flags to lose.
    if (planted) begin
      request_bist();
      wait_cycles(300);
      check_bist_status(expected);
      tap.pulse_trst(2);
      tap.check_idcode();
      check_bist_status(expected);
    end

    // BACK TO SERVICE
    wrw_tb_faults::alias_spec = "";
    core_reset(12);
    wait_open(2000);
    check_bist_status('0);
    cfg_read(REG_STATUS);
    post_each(2);
    settle(4000);

    // EVERY MEMORY FAILING
    // Each fail flag must reach BIST_STATUS, which a memory that never fails cannot show.
    if (!planted) begin
      wrw_tb_faults::fail_spec = "u_macro";
      request_bist();
      poll_bist(1'b1, cycles);
      check_bist_status(bist_result('1));
    end
  endtask

  // The march lasts at least MARCH_CYCLES from the fall of cpl_ready and ends with a read of
  // every table word in ascending order, so its last 160 cycles read only the last words. A
  // fault in lane 1's bank 1 state table from then on must still fail that table. The fault
  // of lane 2's outstanding-read table is off meanwhile, after the reads that find it.
  task automatic late_fault();
    while (cpl_ready)
      @(sampled);
    wait_cycles(MARCH_CYCLES - 160);
    wrw_tb_faults::fail_spec = "u_lane1 u_bank1_state";
  endtask

  // RUNS 5 AND 6: RANDOM TRAFFIC
  task automatic run_random();
    watchdog_cycles = 60000;
    start_run();
    rough_ports();
    pick_queues(40, LANES);
    count_max = 5;
    set_mix(60, 6, 6, 3, 8, 14);
    traffic(9000);
    settle(12000);
    $display("%0d beats for free tags dropped, %0d configuration responses checked", model.dropped_free,
             model.responses_checked);
  endtask

  // RUN 7: CORE RESETS IN MID-TRAFFIC, ALONE AND WITH A TAP RESET
  task automatic run_reset_core();
    watchdog_cycles = 60000;
    start_run();
    rough_ports();
    pick_queues(48, LANES);
    set_mix(70, 6, 4, 2, 6, 10);
    for (int round = 0; round < 3; round++) begin
      traffic(1500);
      if (round == 1) begin
        while (!(model.inside_wqe && wqe_valid && !wqe_ready))
          traffic(1);
        wqe_pattern.force_value = 0;
      end
      if (round == 2)
        while (!(db_valid && db_ready && db_data[127:126] == KIND_DOORBELL))
          traffic(1);
      core_reset(8);
      wqe_pattern.force_value = -1;
      post_each(1);
      cfg_read(REG_STATUS);
      cfg_read(REG_QUANTUM);
      cfg_read(REG_SCRATCH);
      cfg_read(REG_DOORBELLS);
      wait_open(3000);
      wait_cycles(2);
      if (first_doorbell != open_cycle)
        fail($sformatf("first doorbell after the reset taken at cycle %0d, db_ready rose at %0d", first_doorbell, open_cycle));
    end

    // Counts with every bit set, cut short by a core reset
    smooth_ports(60);
    long_counts(2000);
    core_reset(8);
    wait_open(3000);

    // Bits 0 to 11 of every context's count, in three rounds
    for (int round = 0; round < 3; round++) begin
      context_counts(round, 3000);
      core_reset(8);
      wait_open(3000);
    end

    // BOTH RESETS TOGETHER
    smooth_ports(200);
    pick_queues(32, LANES);
    for (int order = 0; order < 3; order++) begin
      post_each(1);
      wait_cycles(300);
      tap.scan_ir(IR_BYPASS);
      fork
        begin
          if (order == 1)
            #(15.0);
          core_reset(order == 2 ? 80 : 20);
        end
        begin
          if (order == 0)
            #(4.0);
          if (order == 2)
            #(6.0);
          tap.pulse_trst(order == 2 ? 2 : 3);
        end
      join
      tap.check_idcode();
      wait_open(3000);
      check_bist_status('0);
      post_each(1);
      settle(6000);
    end

    // Traffic once more, with smooth ports so that it drains quickly
    smooth_ports(60);
    pick_queues(48, LANES);
    traffic(1500);
    settle(4000);
  endtask

  // Every lane gets a doorbell of 2^b + r WQEs for each count bit b, with r at 0 or 1, so a
  // lost count bit leaves at most r to fetch.
  task automatic long_counts(input longint limit);
    int counts[int];
    for (int lane = 0; lane < LANES; lane++)
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        int qid;
        do
          qid = queue_in_lane(lane);
        while (counts.exists(qid));
        counts[qid] = (1 << bit_index) + int'(random_word() % 2);
      end
    fetch_counts(counts, limit);
  endtask

  // Every context of every lane gets a doorbell of 2^b + 1 WQEs, with b = 4 x round + lane, so
  // a lost bit of any context's count stops its queue after one read.
  task automatic context_counts(input int round, input longint limit);
    int counts[int];
    pick_queues(CONTEXTS * LANES, LANES, 0, CONTEXTS);
    foreach (queue_set[index])
      counts[queue_set[index]] = (1 << (4 * round + queue_set[index] % LANES)) + 1;
    fetch_counts(counts, limit);
  endtask

  // Each queue must fetch two WQEs, or all of a shorter doorbell, within the limit.
  task automatic fetch_counts(input int counts[int], input longint limit);
    longint first_read[int];
    longint start;
    int behind;
    foreach (counts[qid]) begin
      first_read[qid] = queue_reads[qid];
      post(qid, counts[qid]);
    end
    start = cycle;
    do begin
      @(sampled);
      behind = -1;
      foreach (counts[qid])
        if (queue_reads[qid] - first_read[qid] < (counts[qid] < 2 ? counts[qid] : 2))
          behind = qid;
    end while (behind >= 0 && cycle - start <= limit);
    if (behind >= 0)
      fail($sformatf("queue %0d fetched %0d of a doorbell of %0d WQEs in %0d cycles", behind,
                     queue_reads[behind] - first_read[behind], counts[behind], limit));
  endtask

  // RUN 8: TAP RESETS, AND CORE RESETS AGAINST A BIST REQUEST
  task automatic run_reset_tap();
    longint window;
    longint last_offset;
    logic [39:0] status;
    logic [63:0] value;
    watchdog_cycles = 250000;
    start_run();
    // Latencies of at most 200 cycles and a short backlog, so that the traffic drains soon after the
    // TAP sequence
    rough_ports();
    dma.set_random(20, 200);
    stray_percent = 0;
    pick_queues(32, LANES);
    set_mix(60, 4, 4, 2, 4, 8);
    work_limit = 40;

    // TRST_N AND TMS RESETS DURING TRAFFIC
    fork
      traffic(6000);
      begin
        tap.scan_ir(IR_BYPASS);
        tap.pulse_trst(2);
        tap.check_idcode();
        tap.scan_ir(IR_BIST_STATUS);
        tap.move(1'b1);
        tap.move(1'b0);
        tap.move(1'b0);
        repeat (7)
          tap.move(1'b0);
        tap.pulse_trst(2);
        tap.check_idcode();
        tap.scan_ir(IR_BYPASS);
        tap.tms_reset();
        tap.check_idcode();
        tap.scan_ir(4'b0000);
        tap.move(1'b1);
        tap.move(1'b0);
        tap.move(1'b0);
        tap.tms_reset();
        tap.check_idcode();
        tap.scan_ir_paused(IR_IDCODE);
        tap.scan_dr_paused(32, 13, {random_word(), random_word()}, value);
        if (value[31:0] != IDCODE)
          fail($sformatf("IDCODE read %h across Pause-DR", value[31:0]));
      end
    join
    settle(12000);

    // CROSSING WINDOW OF A BIST REQUEST
    request_bist();
    while (db_fall_time < 0.0 && phase == PHASE_OPEN)
      @(sampled);
    window = longint'((db_fall_time - tap.update_time) / period_ns) + 1;
    $display("BIST request reached the walker %0d cycles after Update-DR", window);
    if (window > 400)
      fail("BIST request took longer than 400 cycles to close db_ready");
    core_reset(8);
    wait_open(3000);
    check_bist_status('0);

    // CORE RESET AT EVERY OFFSET ACROSS THE CROSSING
    // The sweep runs two tck periods past the measured window to cover the
    // return of the handshake as well. STATUS[2] shows any run that started
    // after the reset, and BIST_STATUS is read at every sixteenth offset.
    // The next request is shifted in while the walker clears and waits in Pause-DR, so that only its
    // Update-DR is left for the next offset.
    smooth_ports(10);
    last_offset = window + longint'(2.0 * 2.0 * tap.half_ns / period_ns);
    tap.scan_ir(IR_BIST_CTRL);
    tap.park_bist_request();
    for (longint offset = 0; offset <= last_offset; offset++) begin
      bist_pending = 1'b1;
      model.bist_requested = 1'b1;
      fork
        tap.finish_bist_request();
        begin
          @(tap.updated);
          repeat (offset) @(sampled);
          core_reset(8);
        end
      join
      if (offset % 16 != 15 && offset < last_offset)
        tap.park_bist_request();
      wait_open(3000);
      cfg_read(REG_STATUS);
      post(queue_set[offset % queue_set.size()], 1);
      drain(3000);
      if (offset % 16 == 15) begin
        tap.scan_ir(IR_BIST_STATUS);
        tap.bist_status(4, status);
        if (status[3:0] != '0)
          fail($sformatf("BIST_STATUS %b after a core reset %0d cycles after the request", status[3:0], offset));
        tap.scan_ir(IR_BIST_CTRL);
        if (offset < last_offset)
          tap.park_bist_request();
      end
    end
    check_bist_status('0);
    post_each(1);
    settle(6000);
  endtask

  // RUN 9: DIRECTED CASES
  // UNBIND AGAINST THE DOORBELLS OF ITS LANE
  // Queue first of a lane ends a turn of one WQE while a doorbell of its own queue and, one cycle
  // ahead of it, a doorbell of second (the same bank) reach the queue-table pipeline. The own
  // doorbell is swept from 3 cycles before to 3 cycles after the transfer of beat 1 of first's WQE,
  // one turn a step. At 0 it is in stage 1 when the UNBIND is first offered, and second's doorbell
  // is in stage 2. At +1 it is in stage 0. Every step must read the new WQE of first from its
  // doorbell's address, exactly once.
  task automatic unbind_doorbell_sweep(input int lane);
    int first;
    int second;
    int reached[int];
    longint start;
    longint release_at;
    longint doorbell_at;
    first = lane + LANES * 1;
    second = lane + LANES * 3;
    smooth_ports(30);
    for (int offset = -3; offset <= 3; offset++) begin
      int own_step;
      own_step = 5 + offset;

      // One WQE of first read and held at the WQE port
      wqe_pattern.force_value = 0;
      post(first, 1);
      start = cycle;
      while (!(doorbells.idle() && model.unrequested() == 0 && dma.idle()) && cycle - start < 3000)
        @(sampled);
      wait_cycles(20);

      // wqe_ready rises after step 4, so beat 0 is transferred at step 5 and beat 1 at step 6.
      // A doorbell posted after step n is transferred at step n + 1.
      release_at = -1;
      doorbell_at = -1;
      start = cycle;
      for (int step = 0; step <= 12; step++) begin
        @(sampled);
        if (last_release > start && release_at < 0) begin
          release_at = last_release;
          wqe_pattern.force_value = -1;
        end
        if (step == 4)
          wqe_pattern.force_value = 1;
        if (step == own_step - 1)
          post(second, 1);
        if (step == own_step)
          post(first, 1);
        if (step == own_step + 1)
          doorbell_at = lane_doorbell_at[lane];
      end
      if (release_at < 0)
        fail($sformatf("beat 1 of queue %0d's WQE not transferred in step %0d of the sweep", first, offset));
      else begin
        $display("queue %0d: own doorbell %0d cycles after the release, queue %0d's one cycle before it",
                 first, doorbell_at - release_at, second);
        reached[int'(doorbell_at - release_at)] = 1;
      end
      drain(3000);
    end
    if (!reached.exists(0) || !reached.exists(1))
      fail($sformatf("the sweep of queue %0d did not place its own doorbell both 0 and 1 cycles after the release",
                     first));
  endtask

  // FORWARD AGAINST AN ISSUE OF THE SAME CONTEXT
  // A queue walks a list of 6 WQEs, one read at a time, and a doorbell of one more WQE is swept over
  // 32 consecutive cycles, about one round trip, after the transfer of its second read. The forward reads the context's
  // count a cycle after the doorbell's compute stage and writes it a cycle later. In some step the
  // context's next read comes due inside those two cycles, and the context must issue it only after
  // the update. Every step must fetch the 7 WQEs once, in list order, with none read past the list.
  task automatic forward_issue_sweep(input int lane);
    int qid;
    longint first;
    qid = lane + LANES * 5;
    smooth_ports(20);
    for (int delay = 0; delay < 32; delay++) begin
      first = queue_reads[qid];
      post(qid, 6);
      while (queue_reads[qid] < first + 2)
        @(sampled);
      wait_cycles(delay);
      post(qid, 1);
      drain(3000);
      if (queue_reads[qid] != first + 7)
        fail($sformatf("queue %0d read %0d WQEs for 7 posted in step %0d", qid, queue_reads[qid] - first, delay));
    end
  endtask

  task automatic run_review();
    int qid;
    int latency;
    watchdog_cycles = 80000;
    start_run();

    // R1: QUANTUM 2, many queues, WQE port stalled in bursts
    smooth_ports(150);
    dma.set_random(40, 300);
    wqe_pattern.set_bursts(20, 250, 20, 150);
    cfg_write(REG_QUANTUM, 2);
    pick_queues(120, LANES);
    post_each(2);
    wait_cycles(300);
    post_each(2);
    drain(15000);

    // R2: one WQE per doorbell, faster than the round trip
    // The queue has one read outstanding at a time, and all 30 doorbells may come within 30
    // cycles. The drain may then take 30 round trips of the latency and CHASE_LIMIT, and 100
    // cycles more for the first bind and the last release (Work-request walker: specification,
    // Drain time).
    latency = 90;
    smooth_ports(latency);
    qid = queue_in_lane(1);
    for (int number = 0; number < 30; number++) begin
      wait_cycles(uniform(1, 110));
      post(qid, 1);
    end
    drain(30 * (latency + CHASE_LIMIT) + 100);
    dma.set_random(30, 60);
    for (int number = 0; number < 20; number++) begin
      wait_cycles(uniform(20, 70));
      post(qid, 1);
    end
    drain(4000);

    // Doorbells racing the turns of a few queues in every lane
    cfg_write(REG_QUANTUM, 1);
    smooth_ports(20);
    race_doorbells(3, 24, 12);
    drain(4000);

    // Sustained rate after the races, at the reset QUANTUM
    cfg_write(REG_QUANTUM, 16);
    sustained_rate(1200, 1000);

    // Long doorbells, one per lane, so that the counts pass 255. Each WQE waits for the one before
    // it, so the latency is kept short.
    smooth_ports(4);
    for (int lane = 0; lane < LANES; lane++)
      post(queue_in_lane(lane), 260 + lane);
    drain(16000);

    // R11: chase loop within 12 cycles
    smooth_ports(70);
    chase_max = 0;
    chase_count = 0;
    chase_beat0 = -1;
    post(queue_in_lane(3), 8);
    drain(3000);
    if (chase_max > CHASE_LIMIT)
      fail($sformatf("chase loop took %0d cycles, more than %0d", chase_max, CHASE_LIMIT));

    // Cases of the protocol models: an UNBIND against the doorbells of its lane, and a doorbell's
    // forward against an issue of the same context
    unbind_doorbell_sweep(0);
    forward_issue_sweep(0);
    revisit(4000);
    check_registers();
  endtask

  // Each idle queue posts one WQE, then one more a few cycles later, at its read request or at
  // its delivery, so that doorbells meet the start and end of its turns.
  task automatic race_doorbells(input int per_lane, input int rounds, input int spread);
    pick_queues(per_lane * LANES, LANES, 0, per_lane);
    foreach (queue_set[index]) begin
      automatic int qid = queue_set[index];
      bursts++;
      fork
        begin
          race_queue(qid, rounds, spread);
          bursts--;
        end
      join_none
    end
    while (bursts > 0)
      @(sampled);
  endtask

  task automatic race_queue(input int qid, input int rounds, input int spread);
    longint start;
    for (int round = 0; round < rounds; round++) begin
      start = cycle;
      while (queue_released[qid] < queue_reads[qid] + model.linked[qid].size() && cycle - start < 3000)
        @(sampled);
      wait_cycles(uniform(0, spread));
      post(qid, 1);
      case (round % 4)
        2: while (queue_reads[qid] < queue_released[qid] + 1 && cycle - start < 3000)
          @(sampled);
        3: while (queue_released[qid] < queue_reads[qid] + model.linked[qid].size() && cycle - start < 3000)
          @(sampled);
        default: ;
      endcase
      wait_cycles(uniform(0, round % 4 < 2 ? 3 : spread));
      post(qid, 1);
    end
  endtask

  // The rate rule's conditions: a DMA latency of 500 cycles, wqe_ready high and 256 busy
  // queues, 64 in each lane. The window may cut one WQE at each end, so the count in it may
  // fall one short of the rate.
  task automatic sustained_rate(input longint warm_up, input longint window);
    longint start;
    longint delivered;
    int index;
    smooth_ports(500);
    pick_queues(64 * LANES, LANES, 0, 64);
    post_each(3);
    start = cycle;
    index = 0;
    while (cycle < start + warm_up + window) begin
      @(sampled);
      if (cycle == start + warm_up)
        delivered = delivered_total;
      for (int check = 0; check < 4; check++) begin
        int qid;
        qid = queue_set[index];
        index = (index + 1) % queue_set.size();
        if (model.linked[qid].size() < 3)
          post(qid, 3);
      end
    end
    delivered = delivered_total - delivered;
    $display("%0d WQEs delivered in %0d cycles at a DMA latency of 500", delivered, window);
    if (delivered < window / 2 - 1)
      fail($sformatf("%0d WQEs delivered in %0d cycles, fewer than 500 per 1,000", delivered, window));
    drain(4000);
  endtask

  // RUN 10: BIST REQUEST IN MID-TRAFFIC
  task automatic run_bist_traffic();
    longint cycles;
    logic [39:0] status;
    watchdog_cycles = 60000;
    start_run();
    rough_ports();
    stray_percent = 0;
    dma.set_random(20, 300);
    pick_queues(40, LANES);
    set_mix(80, 5, 3, 2, 4, 10);
    traffic(3000);

    // Stall both outputs so that each holds an offer when the request arrives
    tap.scan_ir(IR_BIST_CTRL);
    rreq_pattern.force_value = 0;
    wqe_pattern.force_value = 0;
    while (!(rreq_valid && wqe_valid))
      @(sampled);
    wait_cycles(5);
    bist_pending = 1'b1;
    model.bist_requested = 1'b1;
    tap.bist_request();
    tap.scan_ir(IR_BIST_STATUS);
    wait_cycles(200);
    tap.bist_status(4, status);
    note_status(status, tap.capture_time);
    if (status[3:0] != 4'b0001)
      fail($sformatf("BIST_STATUS %b while both outputs were stalled, expected draining", status[3:0]));
    wait_cycles(100);

    // Every read answered with the WQE port stalled, then the port stalled again with only the
    // second beat of the last WQE left. The walker must still be draining.
    rreq_pattern.force_value = -1;
    while (!dma.idle())
      @(sampled);
    if (model.reads.size() == 0)
      fail("no WQE left to hold at the end of the drain");
    wqe_pattern.force_value = 1;
    while (model.reads.size() > 1 || (model.reads.size() == 1 && !model.inside_wqe))
      @(sampled);
    wqe_pattern.force_value = 0;
    wait_cycles(200);
    tap.bist_status(4, status);
    note_status(status, tap.capture_time);
    if (status[3:0] != 4'b0001)
      fail($sformatf("BIST_STATUS %b while the last beat waited, expected draining", status[3:0]));
    wqe_pattern.force_value = -1;
    poll_bist(1'b0, cycles);
    $display("BIST from a busy walker done %0d cycles after the request", cycles);
    check_bist_status(bist_result('0));

    // BACK TO SERVICE, NO SECOND RUN
    core_reset(8);
    wait_open(3000);
    check_bist_status('0);
    smooth_ports(60);
    traffic(1500);
    settle(4000);
    check_bist_status('0);
  endtask

  // RUN 11: QUANTUM
  task automatic run_quantum();
    int lane_queues[$];
    longint start;
    watchdog_cycles = 100000;
    start_run();
    smooth_ports(40);
    cfg_write(REG_QUANTUM, 8);
    post(queue_in_lane(0), 9);
    drain(3000);

    // One lane crowded past its chase contexts, so queues wait and then the waiting ones drain
    dma.set_random(100, 200);
    pick_queues(72, 1);
    lane_queues = queue_set;
    foreach (lane_queues[index])
      post(lane_queues[index], index < 8 ? 12 : 5);
    drain(30000);
    queue_set = lane_queues[0:1];
    dma.set_random(30, 60);
    post(queue_set[0], 20);
    wait_cycles(150);
    post(queue_set[1], 3);
    drain(6000);

    // Turns of QUANTUM 1 in a crowded lane, with short doorbells all the while.
    // Long stalls of the WQE port hold back every release, so turns end late and queues wait long.
    cfg_write(REG_QUANTUM, 1);
    wait_cycles(40);
    smooth_ports(80);
    wqe_pattern.set_bursts(200, 500, 50, 200);
    pick_queues(80, 1);
    turn_check = 1'b1;
    foreach (queue_set[index])
      post(queue_set[index], 4);
    for (int round = 0; round < 2000; round++) begin
      int qid;
      @(sampled);
      qid = queue_set[random_word() % queue_set.size()];
      if (model.linked[qid].size() < 2 && chance(50))
        post(qid, uniform(1, 4));
    end
    drain(20000);
    turn_check = 1'b0;
    wqe_pattern.set_chance(100);
    $display("at most %0d reads of one queue while another waited for its turn", turn_most);

    // Every context of lane 0, each bound and freed above, held at its ahead limit
    cfg_write(REG_QUANTUM, 16);
    fill_lane(0, 100, 1'b1);
    fill_lane(0, 100, 1'b0);
    quantum_turns(0, 33);
    for (int lane = 0; lane < LANES; lane++)
      unbind_turns(lane, lane == 0 ? CONTEXTS : 20);
    cfg_write(REG_QUANTUM, 1);

    // QUANTUM 1, then 0, with about 40 queues in each lane
    pick_queues(160, LANES);
    post_each(3);
    drain(4000);
    cfg_write(REG_QUANTUM, 0);
    post_each(2);
    drain(4000);

    // Queues kept busy without end must still let the waiting ones in
    dma.set_random(120, 180);
    pick_queues(80, 1, 1);
    lane_queues = queue_set[70:79];
    foreach (queue_set[index])
      post(queue_set[index], index < 70 ? 4 : 2);
    start = cycle;
    for (int round = 0; round < 12000 && waiting_left(lane_queues) > 0; round++) begin
      @(sampled);
      for (int index = 0; index < 70; index++)
        if (model.linked[queue_set[index]].size() < 3)
          post(queue_set[index], 3);
    end
    $display("quiet queues served within %0d cycles", cycle - start);
    if (waiting_left(lane_queues) > 0)
      fail($sformatf("%0d WQEs of quiet queues still unrequested while 70 busy queues were served", waiting_left(lane_queues)));
    drain(12000);
    revisit(4000);
    check_registers();
  endtask

  // One fresh queue for each context of a lane, with wqe_ready held low so that nothing is
  // released. Half the queues post one WQE. The other half post one and, once it is requested,
  // five more, across a tail read whose next pointer is stale. These must stop at exactly the
  // ahead limit with tags to spare. The first half is bound before the second is posted, and
  // the long lists are the first half in one call and the second half in the other.
  task automatic fill_lane(input int lane, input int latency, input bit long_first);
    longint first[int];
    bit long_list[int];
    bit grown[int];
    bit second_posted;
    longint start;
    longint limit;
    int started;
    int total;
    int expected;
    smooth_ports(latency);
    pick_queues(CONTEXTS, 1, lane, 0, 1'b1);
    wqe_pattern.force_value = 0;
    foreach (queue_set[index]) begin
      first[queue_set[index]] = queue_reads[queue_set[index]];
      long_list[queue_set[index]] = (index < CONTEXTS / 2) == long_first;
      if (index < CONTEXTS / 2)
        post(queue_set[index], 1);
    end

    // Four round trips for each queue, and 1,000 cycles for the doorbells and binds
    expected = CONTEXTS / 2 * (AHEAD_LIMIT + 1);
    second_posted = 1'b0;
    start = cycle;
    limit = AHEAD_LIMIT * (latency + 1 + CHASE_LIMIT) + 1000;
    do begin
      @(sampled);
      started = 0;
      total = 0;
      foreach (first[qid]) begin
        if (queue_reads[qid] > first[qid]) begin
          started++;
          if (long_list[qid] && !grown.exists(qid)) begin
            post(qid, AHEAD_LIMIT + 1);
            grown[qid] = 1'b1;
          end
        end
        total += int'(queue_reads[qid] - first[qid]);
      end
      if (!second_posted && started == CONTEXTS / 2) begin
        for (int index = CONTEXTS / 2; index < CONTEXTS; index++)
          post(queue_set[index], 1);
        second_posted = 1'b1;
      end
    end while (total < expected && cycle - start <= limit);
    wait_cycles(latency + CHASE_LIMIT);
    $display("lane %0d held %0d reads with wqe_ready low, %0d cycles after its first doorbell", lane, total, cycle - start);
    foreach (first[qid])
      if (queue_reads[qid] - first[qid] != (long_list[qid] ? AHEAD_LIMIT : 1))
        fail($sformatf("queue %0d of lane %0d has %0d reads with wqe_ready low, expected %0d with one context for each of %0d queues",
                       qid, lane, queue_reads[qid] - first[qid], long_list[qid] ? AHEAD_LIMIT : 1, CONTEXTS));
    wqe_pattern.force_value = -1;
    drain(4000);
  endtask

  // Every context of a lane serves a list of exactly QUANTUM WQEs, then one more queue posts.
  // A context is freed only when its queue has used its quantum or emptied its list, so the
  // last queue cannot be read before some queue of the lane has had QUANTUM reads.
  task automatic quantum_turns(input int lane, input int quantum);
    longint first[int];
    longint start;
    longint limit;
    longint most;
    int latency;
    int last;
    int started;
    latency = 20;
    cfg_write(REG_QUANTUM, quantum);
    smooth_ports(latency);
    pick_queues(CONTEXTS + 1, 1, lane, 0, 1'b1);
    last = queue_set[CONTEXTS];
    foreach (queue_set[index])
      first[queue_set[index]] = queue_reads[queue_set[index]];
    for (int index = 0; index < CONTEXTS; index++)
      post(queue_set[index], quantum);

    // Every queue read within one round trip, and 1,000 cycles for the doorbells and binds
    start = cycle;
    limit = latency + 1 + CHASE_LIMIT + 1000;
    do begin
      @(sampled);
      started = 0;
      for (int index = 0; index < CONTEXTS; index++)
        if (queue_reads[queue_set[index]] > first[queue_set[index]])
          started++;
    end while (started < CONTEXTS && cycle - start <= limit);
    if (started < CONTEXTS)
      fail($sformatf("%0d of %0d queues of lane %0d read within %0d cycles", started, CONTEXTS, lane, limit));

    // The lists leave the WQE port at two cycles a WQE, and twice that is allowed
    post(last, 1);
    start = cycle;
    limit = 2 * 2 * CONTEXTS * quantum;
    while (queue_reads[last] == first[last] && cycle - start <= limit)
      @(sampled);
    if (queue_reads[last] == first[last])
      fail($sformatf("queue %0d of lane %0d not read within %0d cycles", last, lane, limit));
    most = 0;
    for (int index = 0; index < CONTEXTS; index++)
      if (queue_reads[queue_set[index]] - first[queue_set[index]] > most)
        most = queue_reads[queue_set[index]] - first[queue_set[index]];
    $display("queue %0d of lane %0d read when the most reads of another queue were %0d, QUANTUM %0d", last, lane, most, quantum);
    if (most < quantum)
      fail($sformatf("queue %0d got a context when no queue of lane %0d had used a QUANTUM of %0d (at most %0d reads)",
                     last, lane, quantum, most));
    drain(8000);
  endtask

  // Every context of the lane holds a queue whose one WQE has been read and is held back by
  // wqe_ready, and one queue waits. Each WQE let out then ends a turn, so that the waiting queue is
  // bound and read and the unbind check sees every release. QUANTUM 1 ends every turn after one read.
  // Lane 0 takes a turn at every context offset, and the other lanes at the first offsets up to and
  // with the first round that keeps the pipeline busy.
  task automatic unbind_turns(input int lane, input int turns);
    int held[$];
    int waiting[$];
    int later[$];
    longint first;
    longint start;
    int checked;
    int expected;
    cfg_write(REG_QUANTUM, 1);
    smooth_ports(30);
    wqe_pattern.force_value = 0;
    for (int index = 0; index < CONTEXTS; index++) begin
      held.push_back(lane + LANES * (64 * ((index + lane + 7) % 8) + index));
      waiting.push_back(lane + LANES * (64 * ((index + lane + 3) % 8) + index));
      later.push_back(lane + LANES * (64 * ((index + lane + 5) % 8) + index));
    end
    foreach (held[index])
      post(held[index], 1);
    start = cycle;
    while (!(doorbells.idle() && model.unrequested() == 0 && dma.idle()) && cycle - start < 3000)
      @(sampled);
    first = queue_reads[waiting[0]];
    post(waiting[0], 1);
    wait_cycles(60);
    if (queue_reads[waiting[0]] != first)
      fail($sformatf("queue %0d read while %0d queues held every context of lane %0d", waiting[0], CONTEXTS, lane));

    // The waiting queues take the offsets from 0 in turn, each in the group after the last one's,
    // so that each is found by a group search of the binder. In rounds 16, 28, 40 and 52 a doorbell a
    // cycle for eight queues served earlier, of alternate banks, keeps the queue-table pipeline busy,
    // which must not hold back an UNBIND. A queue always waits, so that no context reloads its quantum.
    checked = unbind_checked;
    for (int round = 0; round < turns; round++) begin
      post(round + 1 < turns ? waiting[round + 1] : later[0], 1);
      if (round >= 16 && round % 12 == 4) begin
        for (int number = 0; number < 48; number++)
          post(waiting[8 + number % 8], 1);
        while (doorbells.queued.size() > 40)
          @(sampled);
      end else begin
        wait_cycles(16);
      end
      release_turn(lane, 1'b0);
    end
    if (unbind_checked - checked < turns)
      fail($sformatf("%0d of %0d turns of lane %0d checked for the read after the unbind", unbind_checked - checked,
                     turns, lane));

    // The queues served above let out their WQEs in turn, each followed by a doorbell of its own
    // queue on the next edge. The doorbell reaches the pipeline as the UNBIND is first offered and
    // holds it for two cycles, which every context must survive.
    checked = unbind_checked;
    expected = 0;
    for (int round = 0; round < turns; round++) begin
      int qid;
      if (round + 1 < turns)
        post(later[round + 1], 1);
      wait_cycles(16);
      qid = model.reads[0].qid;
      if (model.posted[qid] == 0 && queue_reads[qid] == queue_released[qid] + 1)
        expected++;
      release_turn(lane, 1'b1);
    end
    $display("lane %0d: %0d turns ended one at a time, %0d of the %0d with a doorbell behind checked", lane,
             2 * turns, unbind_checked - checked, expected);
    if (unbind_checked - checked < expected)
      fail($sformatf("%0d of %0d turns of lane %0d checked for the read after the unbind, with a doorbell behind",
                     unbind_checked - checked, expected, lane));
    wqe_pattern.force_value = -1;
    cfg_write(REG_QUANTUM, 16);
    drain(8000);
  endtask

  // Lets out the oldest WQE and waits for the next read of the lane.
  task automatic release_turn(input int lane, input bit doorbell_behind);
    longint released;
    wqe_pattern.force_value = 1;
    released = last_release;
    while (last_release == released)
      @(sampled);
    wqe_pattern.force_value = 0;
    if (doorbell_behind)
      post(last_release_qid, 1);
    released = last_release;
    while (lane_read_at[lane] <= released && cycle - released < 100)
      @(sampled);
    while (!doorbells.idle())
      @(sampled);
  endtask

  function automatic int waiting_left(int queues[$]);
    int left;
    left = 0;
    foreach (queues[index])
      left += model.linked[queues[index]].size();
    return left;
  endfunction

  // RUN 12: COMPLETIONS LONG AFTER A CORE RESET
  task automatic run_late_completion();
    longint hold;
    watchdog_cycles = 40000;
    start_run();
    smooth_ports(1500);
    pick_queues(300, LANES);
    post_each(2);
    while (dma.pending.size() < 2 * TAGS && cycle < open_cycle + 3000)
      @(sampled);
    $display("%0d reads outstanding at the reset", dma.pending.size() / 2);
    dma.hold_until = cycle + 3010;
    core_reset(8);
    hold = cycle + 3000;
    dma.hold_until = hold;
    dma.set_fixed(200);
    pick_queues(64, LANES);
    post_each(3);
    wait_open(6000);
    if (cycle < hold)
      fail($sformatf("the walker opened at cycle %0d, before the last old completion", cycle));
    post_each(2);
    settle(8000);
  endtask

  // CONFIGURATION READ WITH ITS VALUE
  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    int tag;
    longint start;
    tag = int'(read_tag);
    response_value.delete(tag);
    cfg_read(address);
    start = cycle;
    while (!response_value.exists(tag) && cycle - start <= 4000)
      @(sampled);
    value = '0;
    if (!response_value.exists(tag))
      fail($sformatf("no response to the read of register %h within 4000 cycles", address));
    else
      value = response_value[tag];
  endtask

  // A beat for a tag whose read has not been transferred, offered from the next cycle on
  function void offer_early(int tag, bit beat, logic [63:0] pointer);
    if (dma.offering) begin
      fail($sformatf("setup: the DMA model was busy when the beat for tag %0d was due", tag));
      return;
    end
    dma.offer.tag = tag[7:0];
    dma.offer.beat = beat;
    dma.offer.data = {filler(), filler()};
    dma.offer.data[63:0] = pointer;
    dma.offer.due = cycle;
    dma.offer.free_tag = 1'b1;
    dma.offering = 1'b1;
  endfunction

  // Transfer cycle of a packet queued on the doorbell channel
  task automatic packet_transfer(input logic [127:0] packet, output longint at);
    longint start;
    start = cycle;
    at = -1;
    while (at < 0 && cycle - start <= 2000) begin
      @(sampled);
      if (db_valid && db_ready && db_data == packet)
        at = cycle;
    end
    if (at < 0)
      fail("setup: a packet was not transferred within 2000 cycles");
  endtask

  // Every WQE posted in a case read and delivered, in list order as the model checks
  function void list_done(int qid, longint first_read, longint first_released, int count);
    if (queue_reads[qid] - first_read != count || queue_released[qid] - first_released != count)
      fail($sformatf("queue %0d had %0d reads and %0d WQEs delivered for %0d posted", qid,
                     queue_reads[qid] - first_read, queue_released[qid] - first_released, count));
  endfunction

  function void dropped_step(logic [31:0] count_before, logic [31:0] count_after, int beats, string name);
    if (count_after - count_before != beats)
      fail($sformatf("%s: DROPPED went from %0d to %0d, expected %0d more for the beats ahead of their reads",
                     name, count_before, count_after, beats));
  endfunction

  // RUN 13: BEATS AHEAD OF THEIR READ
  // A tag is live from the cycle after its read's transfer on rreq. A beat before then is for a
  // free tag, so it must be dropped and counted, and the queue must go on with its own list.
  localparam logic [63:0] EARLY_POINTER = 64'h1234_5678_0000_0040;

  // The queue's first read is held on rreq. A beat for its tag lands 24 cycles after the doorbell,
  // or the cycle after the read shows if that is later, and rreq_ready rises two cycles after it.
  task automatic early_held(input int qid, input int count, input bit beat);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint first_read;
    longint first_released;
    longint start;
    longint doorbell_at;
    longint beat_at;
    int tag;
    read_register(REG_DROPPED, count_before);
    first_read = queue_reads[qid];
    first_released = queue_released[qid];
    rreq_pattern.force_value = 0;
    tag = model.next_tag;
    start = cycle;
    post(qid, count);
    while (lane_doorbell_at[qid % LANES] <= start && cycle - start <= 200)
      @(sampled);
    doorbell_at = lane_doorbell_at[qid % LANES];
    while ((!(rreq_valid && rreq_data[71:64] == tag[7:0]) || cycle < doorbell_at + 23) && cycle - start <= 400)
      @(sampled);
    offer_early(tag, beat, EARLY_POINTER);
    @(sampled);
    beat_at = cycle;
    if (!(cpl_valid && cpl_ready && cpl_tag == tag[7:0] && cpl_beat == beat && rreq_valid && !rreq_ready &&
          rreq_data[71:64] == tag[7:0] && model.next_tag == tag))
      fail($sformatf("setup: beat %0d for tag %0d did not land while its read was held on rreq", beat, tag));
    @(sampled);
    rreq_pattern.force_value = 1;
    @(sampled);
    if (!(rreq_valid && rreq_ready && rreq_data[71:64] == tag[7:0]))
      fail($sformatf("setup: the read of tag %0d was not transferred two cycles after the beat", tag));
    rreq_pattern.force_value = -1;
    $display("queue %0d: beat %0d for tag %0d %0d cycles after the doorbell, its read transferred at %0d",
             qid, beat, tag, beat_at - doorbell_at, cycle - doorbell_at);
    drain(3000);
    list_done(qid, first_read, first_released, count);
    read_register(REG_DROPPED, count_after);
    dropped_step(count_before, count_after, 1, $sformatf("beat %0d while the read was held", beat));
  endtask

  // Four queues, one a lane, post two WQEs each with rreq_ready low. The first read is held on
  // rreq and the next two wait behind it in the top's output stage, with their tags handed out.
  // Each of those two tags gets both beats before its read shows on rreq.
  task automatic early_queued();
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint first_read[int];
    longint first_released[int];
    longint transfer_at[3];
    longint start;
    int tag;
    read_register(REG_DROPPED, count_before);
    pick_queues(LANES, LANES, 0, 1, 1'b1);
    rreq_pattern.force_value = 0;
    tag = model.next_tag;
    foreach (queue_set[index]) begin
      first_read[queue_set[index]] = queue_reads[queue_set[index]];
      first_released[queue_set[index]] = queue_released[queue_set[index]];
      post(queue_set[index], 2);
    end
    start = cycle;
    while (!(doorbells.idle() && rreq_valid) && cycle - start <= 400)
      @(sampled);
    wait_cycles(40);

    // Beat 0 and beat 1 of each tag, in the order tag + 1, tag + 2, tag + 1, tag + 2
    for (int step = 0; step < 4; step++) begin
      int early;
      bit beat;
      early = (tag + 1 + step % 2) % TAGS;
      beat = step == 1 || step == 2;
      offer_early(early, beat, EARLY_POINTER);
      @(sampled);
      if (!(cpl_valid && cpl_ready && cpl_tag == early[7:0] && rreq_valid && !rreq_ready &&
            rreq_data[71:64] == tag[7:0] && model.next_tag == tag))
        fail($sformatf("setup: beat %0d for tag %0d did not land while the read of tag %0d was held on rreq",
                       beat, early, tag));
    end

    // The reads behind the held one follow it at once, as they were waiting in the top
    rreq_pattern.force_value = 1;
    for (int index = 0; index < 3; index++)
      transfer_at[index] = -1;
    start = cycle;
    while (transfer_at[2] < 0 && cycle - start <= 40) begin
      @(sampled);
      if (rreq_valid && rreq_ready)
        for (int index = 0; index < 3; index++)
          if (rreq_data[71:64] == 8'((tag + index) % TAGS))
            transfer_at[index] = cycle;
    end
    rreq_pattern.force_value = -1;
    $display("reads of tags %0d, %0d and %0d transferred in cycles %0d, %0d and %0d of rreq_ready high", tag,
             (tag + 1) % TAGS, (tag + 2) % TAGS, transfer_at[0] - start, transfer_at[1] - start, transfer_at[2] - start);
    if (transfer_at[0] < 0 || transfer_at[2] < 0 || transfer_at[2] - transfer_at[0] > 4)
      fail($sformatf("setup: the reads of tags %0d and %0d did not follow the held read within 4 cycles",
                     (tag + 1) % TAGS, (tag + 2) % TAGS));
    drain(3000);
    foreach (first_read[qid])
      list_done(qid, first_read[qid], first_released[qid], 2);
    read_register(REG_DROPPED, count_after);
    dropped_step(count_before, count_after, 4, "beats for the reads waiting behind the held one");
  endtask

  // The beat lands at the edge at which its read is transferred, a cycle before the tag is live.
  task automatic early_same_edge(input int qid, input bit beat);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint first_read;
    longint first_released;
    longint start;
    int tag;
    read_register(REG_DROPPED, count_before);
    first_read = queue_reads[qid];
    first_released = queue_released[qid];
    rreq_pattern.force_value = 0;
    tag = model.next_tag;
    post(qid, 2);
    start = cycle;
    while (!(rreq_valid && rreq_data[71:64] == tag[7:0]) && cycle - start <= 400)
      @(sampled);
    wait_cycles(3);
    offer_early(tag, beat, EARLY_POINTER);
    rreq_pattern.force_value = 1;
    @(sampled);
    if (!(cpl_valid && cpl_ready && cpl_tag == tag[7:0] && rreq_valid && rreq_ready && rreq_data[71:64] == tag[7:0]))
      fail($sformatf("setup: beat %0d for tag %0d did not land at the edge of its read's transfer", beat, tag));
    rreq_pattern.force_value = -1;
    drain(3000);
    list_done(qid, first_read, first_released, 2);
    read_register(REG_DROPPED, count_after);
    dropped_step(count_before, count_after, 1, $sformatf("beat %0d at the edge of its read's transfer", beat));
  endtask

  task automatic run_early_beat();
    watchdog_cycles = 30000;
    smooth_ports(20);
    start_run();
    early_held(532, 3, 1'b0);
    early_held(532, 3, 1'b1);
    early_queued();
    early_same_edge(queue_in_lane(1), 1'b0);
    early_same_edge(queue_in_lane(2), 1'b1);
    revisit(4000);
    check_registers();
    model.expect_all_delivered();
  endtask

  // RUN 14: COUNTERS AGAINST THE EVENTS JUST BEFORE A READ
  // A read returns the value at some cycle between its packet's transfer and its response, so it
  // counts every doorbell, delivered WQE and dropped beat transferred before the packet. The model
  // takes its lower bound at the read's own transfer here, with no slack.
  localparam int COUNT_DOORBELL = 0;
  localparam int COUNT_RELEASE = 1;
  localparam int COUNT_DROP = 2;

  // One event of the kind, then a read of its counter gap + 1 cycles later, unless db_ready holds the
  // read back. Returns the cycles from the event to the read's transfer.
  task automatic counted_read(input int kind, input int gap, output longint distance);
    logic [15:0] address;
    longint event_at;
    longint read_at;
    longint start;
    int tag;
    event_at = -1;
    start = cycle;
    case (kind)
      COUNT_DOORBELL: begin
        address = REG_DOORBELLS;
        post(queue_in_lane(int'(random_word() % LANES)), 1);
        packet_transfer(doorbells.queued[doorbells.queued.size() - 1], event_at);
      end
      COUNT_RELEASE: begin
        address = REG_RELEASED;
        wqe_pattern.force_value = 0;
        post(queue_in_lane(int'(random_word() % LANES)), 1);
        while (!(doorbells.idle() && model.unrequested() == 0 && model.reads.size() == 1 &&
                 model.reads[0].beats == 2'b11) && cycle - start <= 2000)
          @(sampled);
        wait_cycles(4);
        wqe_pattern.force_value = 1;
        while (event_at < 0 && cycle - start <= 2000) begin
          @(sampled);
          if (last_release == cycle)
            event_at = cycle;
        end
      end
      default: begin
        address = REG_DROPPED;
        while (!doorbells.idle() && cycle - start <= 2000)
          @(sampled);
        tag = (model.next_tag + TAGS / 2) % TAGS;
        if (!model.surely_free(tag))
          fail($sformatf("setup: tag %0d is not surely free for a dropped beat", tag));
        offer_early(tag, random_word() % 2, {random_word(), random_word()});
        @(sampled);
        if (cpl_valid && cpl_ready && cpl_tag == tag[7:0])
          event_at = cycle;
      end
    endcase
    if (event_at < 0) begin
      fail($sformatf("setup: no event of kind %0d for the read of register %h", kind, address));
      distance = -1;
      return;
    end
    wait_cycles(gap);
    cfg_read(address);
    packet_transfer(doorbells.queued[doorbells.queued.size() - 1], read_at);
    distance = read_at - event_at;
  endtask

  function void expect_distance(longint distance, longint expected, string name);
    if (distance != expected)
      fail($sformatf("setup: the read of %s came %0d cycles after its event, not %0d", name, distance, expected));
  endfunction

  task automatic run_counter_order();
    longint distance;
    int near[5];
    watchdog_cycles = 40000;
    smooth_ports(30);
    start_run();
    model.counter_slack = 0;

    // A: an event in the cycle before the read, on an idle walker
    counted_read(COUNT_DOORBELL, 0, distance);
    expect_distance(distance, 1, "DOORBELLS");
    drain(2000);
    counted_read(COUNT_RELEASE, 0, distance);
    expect_distance(distance, 1, "RELEASED");
    drain(2000);
    counted_read(COUNT_DROP, 0, distance);
    expect_distance(distance, 1, "DROPPED");
    drain(2000);

    // B: wqe_ready low, five reads of SCRATCH, a doorbell and a read of DOORBELLS two cycles behind it
    wqe_pattern.force_value = 0;
    repeat (5)
      cfg_read(REG_SCRATCH);
    counted_read(COUNT_DOORBELL, 1, distance);
    expect_distance(distance, 2, "DOORBELLS behind five reads");
    wait_cycles(300);
    wqe_pattern.force_value = -1;
    drain(2000);

    // Random kinds and gaps, some behind reads of SCRATCH and with the WQE port stalled
    for (int index = 0; index < 5; index++)
      near[index] = 0;
    for (int round = 0; round < 30; round++) begin
      int kind;
      int gap;
      int backlog;
      int hold;
      kind = uniform(0, 2);
      gap = uniform(0, 3);
      backlog = uniform(0, 6);
      hold = chance(50) ? uniform(10, 300) : 0;
      if (hold > 0 && kind != COUNT_RELEASE)
        wqe_pattern.force_value = 0;
      repeat (backlog)
        cfg_read(REG_SCRATCH);
      counted_read(kind, gap, distance);
      if (distance >= 1 && distance <= 4)
        near[distance]++;
      if (hold > 0)
        wqe_pattern.force_value = 0;
      wait_cycles(hold);
      wqe_pattern.force_value = -1;
      drain(3000);
    end
    $display("reads 1 to 4 cycles after their event: %0d, %0d, %0d and %0d", near[1], near[2], near[3], near[4]);
    check_registers();
    model.expect_all_delivered();
  endtask

  // RUN 15: RATE WITH MORE ACTIVE QUEUES THAN CONTEXTS IN EVERY LANE
  // The rate rule's conditions with 80 to 99 queues a lane, each with 26 WQEs posted at the start.
  // The run checks every WQE and reports the rate, which is judged elsewhere.
  task automatic run_rate_many();
    int total;
    int left;
    int per_lane[LANES];
    int taken[int];
    longint marks[$];
    longint start;
    longint worst;
    watchdog_cycles = 50000;
    smooth_ports(500);
    start_run();

    // Queue counts of the lanes, summing to total
    total = uniform(334, 342);
    left = total;
    for (int lane = 0; lane < LANES; lane++) begin
      int later;
      int low;
      int high;
      later = LANES - 1 - lane;
      low = left - 99 * later > 80 ? left - 99 * later : 80;
      high = left - 80 * later < 99 ? left - 80 * later : 99;
      per_lane[lane] = uniform(low, high);
      left -= per_lane[lane];
    end
    queue_set.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      int count;
      count = 0;
      while (count < per_lane[lane]) begin
        int qid;
        qid = queue_in_lane(lane);
        if (!taken.exists(qid)) begin
          taken[qid] = 1;
          queue_set.push_back(qid);
          count++;
        end
      end
    end
    post_each(26);
    start = cycle;
    while (!doorbells.idle() && cycle - start <= 4000)
      @(sampled);
    $display("%0d queues, %0d, %0d, %0d and %0d in lanes 0 to 3, 26 WQEs each, last doorbell at cycle %0d",
             queue_set.size(), per_lane[0], per_lane[1], per_lane[2], per_lane[3], cycle);

    // WQEs delivered over 8,000 cycles from 3,000 cycles after the doorbells, and the worst 1,000
    wait_cycles(3000);
    marks.push_back(delivered_total);
    repeat (8000) begin
      @(sampled);
      marks.push_back(delivered_total);
    end
    worst = marks[1000] - marks[0];
    for (int first = 1; first + 1000 < marks.size(); first++)
      if (marks[first + 1000] - marks[first] < worst)
        worst = marks[first + 1000] - marks[first];
    $display("%0d WQEs delivered in 8000 cycles at a DMA latency of 500", marks[8000] - marks[0]);
    $display("FIGURE wqe_per_kcycle_many_queues %0d", (marks[8000] - marks[0]) / 8);
    $display("FIGURE wqe_per_kcycle_many_queues_worst %0d", worst);
    drain(20000);
    check_registers();
    model.expect_all_delivered();
  endtask

  // RUN SELECTION
  initial begin
    wait_cycles(1);
    case (test)
      "workload": run_workload();
      "chase": run_chase();
      "bist": run_bist(1'b0);
      "bist_fail": run_bist(1'b1);
      "random": run_random();
      "reset_core": run_reset_core();
      "reset_tap": run_reset_tap();
      "review": run_review();
      "bist_traffic": run_bist_traffic();
      "quantum": run_quantum();
      "late_completion": run_late_completion();
      "early_beat": run_early_beat();
      "counter_order": run_counter_order();
      "rate_many": run_rate_many();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("random stream of seed %0d: %0d draws, signature %h", seed, random_draws, random_signature);
    if (model.errors == 0 && cycle > 0) begin
      $display("run %s ended at cycle %0d, %0d WQEs delivered", test, cycle, delivered_total);
      $display("%0d unbinds checked at rreq, the longest %0d cycles from the release to the lane's next read",
               unbind_checked, unbind_longest);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  end

  // FAULT PLANTED AT TIME ZERO
  initial
    if ($test$plusargs("test=bist_fail"))
      wrw_tb_faults::fail_spec = "u_lane2 u_ort";

endmodule
