// Reference model of the walker that the testbench scores against.
package wrw_ref_pkg;

  // SIZES
  localparam int QUEUES = 2048;
  localparam int LANES = 4;
  localparam int TAGS = 256;
  localparam int MAX_POSTED = 65535;
  localparam int CONTEXTS = 64;            // chase contexts of a lane
  localparam int AHEAD_LIMIT = 4;          // WQEs of a queue issued and not yet released
  localparam int CHASE_LIMIT = 12;         // beat 0 to the next rreq_valid of the queue
  localparam int EAGER_LINKS = 8;          // WQEs of a doorbell linked before the walker reads any

  // UNBIND LATENCY
  // From the transfer of beat 1 of the last WQE of a turn to the context's return to FREE, and from
  // there to the transfer of the first read of the queue bound next (interface, Unbind latency).
  localparam int UNBIND_CYCLES = 11;
  localparam int REBIND_READ_CYCLES = 12;
  localparam int UNBIND_SLACK = 3;         // a doorbell of the lane in the pipeline, or a read of another lane

  // PACKETS
  localparam logic [1:0] KIND_DOORBELL = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_READ = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_QUANTUM = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_DROPPED = 16'h00C;
  localparam logic [15:0] REG_DOORBELLS = 16'h010;
  localparam logic [15:0] REG_RELEASED = 16'h014;
  localparam logic [15:0] REG_SCRATCH = 16'h018;
  localparam logic [31:0] ID_VALUE = 32'h5752_0001;
  localparam logic [31:0] QUANTUM_RESET = 32'd16;
  localparam logic [31:0] STATUS_OPEN = 32'h0000_0003;

  // A read counts every event transferred before its own packet, so its lower bound
  // looks back no cycle. A run may widen it to see how late a counter is.
  localparam int COUNTER_SLACK = 0;

  // OPENING AFTER A CORE RESET
  localparam int CLEAR_CYCLES = 256;
  localparam int CPL_READY_CYCLES = 9;     // 8 cycles, plus the edge at which rst_n rises
  localparam int RESET_EFFECT_EDGES = 3;

  // TEST ACCESS PORT
  localparam logic [31:0] IDCODE = 32'h1057_2001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int BIST_STATUS_BITS = 40;
  localparam int BIST_DRAINING = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_DONE = 2;
  localparam int BIST_PASSED = 3;
  localparam int BIST_FLAGS = 36;
  localparam int MARCH_CYCLES = 10 * 256;  // March C- over the 256-word tables, one operation a cycle
  localparam int BIST_IDLE_LIMIT = 6000;   // request to done from an idle walker
  localparam int STATUS_LAG_TCK = 8;

  // RANDOM STREAM
  // Every draw of the bench comes from this one generator, seeded from +seed. A seed given to $urandom
  // reaches only the process that calls it in a simulator that keeps a generator for each process, and
  // the bench draws from many processes.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  longint random_draws = 0;
  bit [31:0] random_signature = 32'h811C_9DC5;

  function automatic void seed_random(int seed);
    bit [63:0] mixed;
    mixed = 64'(seed) + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    mixed = mixed ^ (mixed >> 31);
    random_state = mixed == '0 ? 64'd1 : mixed;
    random_draws = 0;
    random_signature = 32'h811C_9DC5;
  endfunction

  function automatic bit [31:0] random_word();
    bit [63:0] product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    random_draws++;
    random_signature = (random_signature ^ product[63:32]) * 32'h0100_0193;
    return product[63:32];
  endfunction

  // TAP CONTROLLER STATES
  typedef enum int {
    TAP_RESET, TAP_IDLE,
    TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR, TAP_UPDATE_DR,
    TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // BIST STATUS
  function automatic int lane_flag(int lane, int memory);
    return 4 + 5 * lane + memory;
  endfunction

  function automatic int reorder_flag(int column, int group);
    return 24 + 4 * column + group;
  endfunction

  function automatic logic [39:0] bist_result(logic [35:0] failing);
    logic [39:0] status;
    status = '0;
    status[BIST_DONE] = 1'b1;
    status[BIST_PASSED] = (failing == '0);
    status[39:4] = failing;
    return status;
  endfunction

  // PACKET BUILDERS
  // Every field that a packet does not use is filled with random bits.
  function automatic logic [127:0] filler();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [127:0] doorbell_packet(int qid, logic [63:0] address, int count);
    logic [127:0] packet;
    packet = filler();
    packet[127:126] = KIND_DOORBELL;
    packet[63:0] = address;
    packet[74:64] = qid[10:0];
    packet[95:80] = count[15:0];
    return packet;
  endfunction

  function automatic logic [127:0] write_packet(logic [15:0] address, logic [31:0] data);
    logic [127:0] packet;
    packet = filler();
    packet[127:126] = KIND_WRITE;
    packet[15:0] = address;
    packet[63:32] = data;
    return packet;
  endfunction

  function automatic logic [127:0] read_packet(logic [15:0] address, logic [7:0] tag);
    logic [127:0] packet;
    packet = filler();
    packet[127:126] = KIND_READ;
    packet[15:0] = address;
    packet[23:16] = tag;
    return packet;
  endfunction

  function automatic logic [127:0] reserved_packet();
    logic [127:0] packet;
    packet = filler();
    packet[127:126] = KIND_RESERVED;
    return packet;
  endfunction

  // SCOREBOARD RECORDS
  typedef struct {
    logic [511:0] data;
    int           qid;
    int           place;       // position in its queue's list since the last core reset
  } host_wqe_t;

  typedef struct {
    int           tag;
    int           qid;
    logic [57:0]  index;
    logic [511:0] data;
    longint       issued;
    int           place;       // -1 for a read that is not the queue's next WQE
    logic [1:0]   beats;       // completion beats transferred
  } read_t;

  typedef enum int {VALUE_EXACT, VALUE_STATUS, VALUE_DROPPED, VALUE_DOORBELLS, VALUE_RELEASED} check_t;

  typedef struct {
    logic [15:0] address;
    logic [7:0]  tag;
    check_t      check;
    longint      low;
  } response_t;

  class wrw_ref_model;

    longint cycle;
    int errors;

    // HOST MEMORY
    host_wqe_t host[logic [57:0]];
    logic [57:0] linked[QUEUES][$];      // linked in host memory, not yet requested
    int unlinked[QUEUES];                // announced behind the tail, linked when the walker nears them
    int posted[QUEUES];                  // announced by accepted doorbells, not yet requested
    logic [57:0] tail[QUEUES];
    bit has_tail[QUEUES];
    longint serial;

    // READS IN ISSUE ORDER
    read_t reads[$];
    int next_tag;
    bit inside_wqe;
    longint freed_at[TAGS];
    longint posted_total;
    longint fetched_total;

    // ORDER OF EACH QUEUE
    int listed[QUEUES];                  // WQEs linked since the last core reset
    int next_place[QUEUES];              // list position of the next WQE to leave
    int header_tag[QUEUES];              // tag of the read still owed its beat 0, or -1

    // COUNTERS SINCE THE LAST CORE RESET
    longint doorbells;
    longint released;
    longint dropped_free;
    longint dropped_old;
    longint history[3][32];
    int counter_slack;                   // cycles before a read's transfer that its lower bound looks back

    // REGISTERS AND RESPONSES
    logic [31:0] quantum;
    logic [31:0] scratch;
    bit bist_requested;
    response_t responses[$];
    longint responses_checked;

    function new();
      cycle = 0;
      errors = 0;
      serial = 0;
      responses_checked = 0;
      counter_slack = COUNTER_SLACK;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
    endfunction

    // CORE RESET
    // Everything the walker was told before the reset is void.
    function void reset();
      host.delete();
      for (int qid = 0; qid < QUEUES; qid++) begin
        linked[qid].delete();
        unlinked[qid] = 0;
        posted[qid] = 0;
        has_tail[qid] = 1'b0;
        tail[qid] = '0;
        listed[qid] = 0;
        next_place[qid] = 0;
        header_tag[qid] = -1;
      end
      reads.delete();
      posted_total = 0;
      fetched_total = 0;
      next_tag = 0;
      inside_wqe = 1'b0;
      for (int tag = 0; tag < TAGS; tag++)
        freed_at[tag] = -1000;
      doorbells = 0;
      released = 0;
      dropped_free = 0;
      dropped_old = 0;
      for (int counter = 0; counter < 3; counter++)
        for (int slot = 0; slot < 32; slot++)
          history[counter][slot] = 0;
      quantum = QUANTUM_RESET;
      scratch = '0;
      bist_requested = 1'b0;
      responses.delete();
    endfunction

    // Called once a cycle before the transfers of that cycle are scored.
    function void tick(longint now);
      cycle = now;
      history[0][now % 32] = doorbells;
      history[1][now % 32] = released;
      history[2][now % 32] = dropped_free;
    endfunction

    function longint earlier(int counter);
      if (cycle < counter_slack)
        return 0;
      return history[counter][(cycle - counter_slack) % 32];
    endfunction

    // HOST LISTS
    // A new WQE carries random bytes, and its next pointer stays random
    // (pointing nowhere) until the host links the following WQE behind it.
    function logic [57:0] fresh_index();
      logic [57:0] index;
      serial++;
      index = {random_word(), serial[25:0]};
      index[25] = 1'b0;
      return index;
    endfunction

    function logic [63:0] dangling_pointer();
      logic [63:0] pointer;
      pointer = {random_word(), random_word()};
      pointer[31] = 1'b1;
      return pointer;
    endfunction

    // Links count new WQEs behind the queue's tail and returns the doorbell address. Only the first
    // EAGER_LINKS are linked at once, and the rest as the walker reads, since a long doorbell is
    // mostly cut short by a core reset and its WQEs would cost the bench far more than the walker.
    function logic [63:0] link(int qid, int count);
      logic [63:0] first;
      while (unlinked[qid] > 0)
        link_next(qid);
      first = {random_word(), random_word()};
      for (int number = 0; number < count && number < EAGER_LINKS; number++) begin
        link_next(qid);
        if (number == 0)
          first[63:6] = tail[qid];
      end
      unlinked[qid] = count > EAGER_LINKS ? count - EAGER_LINKS : 0;
      return first;
    endfunction

    function void link_next(int qid);
      host_wqe_t wqe;
      logic [57:0] index;
      index = fresh_index();
      wqe.qid = qid;
      wqe.place = listed[qid];
      listed[qid]++;
      for (int word = 0; word < 16; word++)
        wqe.data[32 * word +: 32] = random_word();
      wqe.data[63:0] = dangling_pointer();
      wqe.data[95:64] = {5'd0, qid[10:0], 16'(linked[qid].size())};
      host[index] = wqe;
      if (has_tail[qid] && host.exists(tail[qid]))
        host[tail[qid]].data[63:6] = index;
      tail[qid] = index;
      has_tail[qid] = 1'b1;
      if (unlinked[qid] > 0)
        unlinked[qid]--;
      linked[qid].push_back(index);
    endfunction

    function int unannounced(int qid);
      return linked[qid].size() + unlinked[qid] - posted[qid];
    endfunction

    function int waiting(int qid);
      return posted[qid];
    endfunction

    function longint unrequested();
      return posted_total - fetched_total;
    endfunction

    // TRANSFERS ON THE DOORBELL CHANNEL
    function void accept_doorbell(logic [127:0] packet);
      int qid;
      int count;
      qid = int'(packet[74:64]);
      count = int'(packet[95:80]);
      doorbells++;
      if (count > unannounced(qid))
        fail($sformatf("bench: doorbell of %0d WQEs on queue %0d with %0d linked", count, qid, unannounced(qid)));
      posted[qid] += count;
      posted_total += count;
      if (posted[qid] > MAX_POSTED)
        fail($sformatf("bench: queue %0d has %0d WQEs posted", qid, posted[qid]));
    endfunction

    function void accept_write(logic [127:0] packet);
      case (packet[15:0])
        REG_QUANTUM: quantum = {24'd0, packet[39:32]};
        REG_SCRATCH: scratch = packet[63:32];
        default: ;
      endcase
    endfunction

    function void accept_read(logic [127:0] packet);
      response_t response;
      response.address = packet[15:0];
      response.tag = packet[23:16];
      response.check = VALUE_EXACT;
      response.low = 0;
      case (packet[15:0])
        REG_ID: response.low = ID_VALUE;
        REG_QUANTUM: response.low = quantum;
        REG_SCRATCH: response.low = scratch;
        REG_STATUS: response.check = VALUE_STATUS;
        REG_DOORBELLS: response.check = VALUE_DOORBELLS;
        REG_RELEASED: response.check = VALUE_RELEASED;
        REG_DROPPED: response.check = VALUE_DROPPED;
        default: ;
      endcase
      if (response.check == VALUE_DOORBELLS)
        response.low = earlier(0);
      if (response.check == VALUE_RELEASED)
        response.low = earlier(1);
      if (response.check == VALUE_DROPPED)
        response.low = earlier(2);
      responses.push_back(response);
    endfunction

    function void accept_packet(logic [127:0] data);
      case (data[127:126])
        KIND_DOORBELL: accept_doorbell(data);
        KIND_WRITE: accept_write(data);
        KIND_READ: accept_read(data);
        default: ;
      endcase
    endfunction

    // TRANSFERS ON THE READ REQUEST CHANNEL
    // Returns the WQE as host memory holds it now, which the DMA engine sends back.
    function read_t accept_request(logic [95:0] data);
      read_t entry;
      int qid;
      int previous;
      logic [57:0] index;
      qid = int'(data[82:72]);
      index = data[63:6];

      // The WQE after this one must be in host memory before this one's next pointer is read.
      while (linked[qid].size() < 2 && unlinked[qid] > 0)
        link_next(qid);
      entry.tag = int'(data[71:64]);
      entry.qid = qid;
      entry.index = index;
      entry.issued = cycle;
      entry.data = {8{random_word(), random_word()}};
      entry.place = -1;
      entry.beats = 2'b00;
      if (data[95:83] != '0 || data[5:0] != '0)
        fail($sformatf("rreq_data %h has reserved bits set", data));
      if (entry.tag != next_tag)
        fail($sformatf("read tag %0d, expected %0d in ring order", entry.tag, next_tag));
      next_tag = (entry.tag + 1) % TAGS;

      // ORDERING AT ISSUE
      // A queue is bound to one context, which has one read outstanding, so the queue's next
      // read waits for beat 0 of the one before. A tag waits until its slot has been read out,
      // which needs both beats of its previous read.
      if (header_tag[qid] >= 0)
        fail($sformatf("read of queue %0d with tag %0d before beat 0 of its read with tag %0d arrived",
                       qid, entry.tag, header_tag[qid]));
      header_tag[qid] = entry.tag;
      previous = newest(entry.tag);
      if (previous >= 0 && reads[previous].beats != 2'b11)
        fail($sformatf("tag %0d handed out again with beats %b of its read for queue %0d arrived",
                       entry.tag, reads[previous].beats, reads[previous].qid));
      if (posted[qid] == 0)
        fail($sformatf("read of %h for queue %0d, which has no posted WQE left", {index, 6'd0}, qid));
      else if (linked[qid][0] != index)
        fail($sformatf("read of %h for queue %0d, expected %h next in its list", {index, 6'd0}, qid, {linked[qid][0], 6'd0}));
      else begin
        void'(linked[qid].pop_front());
        posted[qid]--;
        fetched_total++;
        entry.data = host[index].data;
        entry.place = host[index].place;
        host.delete(index);
      end
      reads.push_back(entry);
      return entry;
    endfunction

    // Index in reads of the newest read with this tag, or -1. Reads hold consecutive tags.
    function int newest(int tag);
      int distance;
      if (reads.size() == 0)
        return -1;
      distance = (reads[reads.size() - 1].tag - tag + TAGS) % TAGS;
      if (distance >= reads.size())
        return -1;
      return reads.size() - 1 - distance;
    endfunction

    // TRANSFERS ON THE COMPLETION CHANNEL
    // A beat of a live tag answers the newest read of that tag. Its beat 0 carries the next
    // pointer, so it ends the wait of the read's queue.
    function void accept_completion(int tag, logic beat);
      int index;
      index = newest(tag);
      if (index < 0) begin
        fail($sformatf("bench: completion beat %0d for tag %0d, which has no read", beat, tag));
        return;
      end
      if (reads[index].beats[beat])
        fail($sformatf("bench: beat %0d of tag %0d sent twice", beat, tag));
      reads[index].beats[beat] = 1'b1;
      if (!beat && header_tag[reads[index].qid] == tag)
        header_tag[reads[index].qid] = -1;
    endfunction

    // TRANSFERS ON THE WQE PORT
    function void check_response(logic [255:0] data, logic [10:0] qid, logic last);
      response_t expected;
      logic [31:0] value;
      bit good;
      value = data[31:0];
      if (inside_wqe)
        fail("configuration response between the beats of a WQE");
      if (!last || qid != '0 || data[255:56] != '0)
        fail($sformatf("configuration response with last %b, qid %0d, upper data %h", last, qid, data[255:56]));
      if (responses.size() == 0) begin
        fail($sformatf("configuration response %h with no read asked", data[55:0]));
        return;
      end
      expected = responses.pop_front();
      responses_checked++;
      if (data[47:32] != expected.address || data[55:48] != expected.tag)
        fail($sformatf("response for address %h tag %0d, expected address %h tag %0d",
                       data[47:32], data[55:48], expected.address, expected.tag));
      case (expected.check)
        VALUE_STATUS: good = bist_requested ? value[31:3] == '0 && value[0] : value == STATUS_OPEN;
        VALUE_DOORBELLS: good = value >= expected.low && value <= doorbells;
        VALUE_RELEASED: good = value >= expected.low && value <= released;
        VALUE_DROPPED: good = value >= expected.low && value <= dropped_free + dropped_old;
        default: good = value == expected.low[31:0];
      endcase
      if (!good)
        fail($sformatf("register %h read %h (expected %0d, bounds now doorbells %0d released %0d dropped %0d+%0d)",
                       expected.address, value, expected.low, doorbells, released, dropped_free, dropped_old));
    endfunction

    function void accept_beat(logic [255:0] data, logic [10:0] qid, logic last, logic cfg);
      read_t head;
      if (cfg) begin
        check_response(data, qid, last);
        return;
      end
      if (reads.size() == 0) begin
        fail($sformatf("WQE beat for queue %0d with no read outstanding", qid));
        return;
      end
      head = reads[0];
      if (last != inside_wqe)
        fail($sformatf("WQE beat with last %b where beat %0d was due", last, inside_wqe));
      if (qid != head.qid[10:0])
        fail($sformatf("WQE of queue %0d delivered, expected queue %0d (tag %0d)", qid, head.qid, head.tag));
      if (data != head.data[256 * inside_wqe +: 256])
        fail($sformatf("beat %0d of the WQE of tag %0d, queue %0d differs from what was read",
                       inside_wqe, head.tag, head.qid));
      if (head.beats != 2'b11)
        fail($sformatf("WQE of tag %0d, queue %0d left with completion beats %b arrived", head.tag, head.qid, head.beats));
      if (inside_wqe && head.place >= 0) begin
        if (head.place != next_place[head.qid])
          fail($sformatf("WQE %0d of the list of queue %0d left where WQE %0d was due",
                         head.place, head.qid, next_place[head.qid]));
        next_place[head.qid] = head.place + 1;
      end
      if (inside_wqe) begin
        void'(reads.pop_front());
        released++;
        freed_at[head.tag] = cycle;
      end
      inside_wqe = !inside_wqe;
    endfunction

    // FREE TAGS
    // A tag is taken as free when the walker cannot hand it out within the next
    // 32 cycles and its last WQE left at least 16 cycles ago.
    function bit surely_free(int tag);
      int distance;
      distance = (tag - next_tag + TAGS) % TAGS;
      if (distance < 32)
        return 1'b0;
      if (distance >= TAGS - reads.size())
        return 1'b0;
      return cycle - freed_at[tag] >= 16;
    endfunction

    // END OF A RUN
    function bit quiet();
      return reads.size() == 0 && responses.size() == 0 && !inside_wqe;
    endfunction

    function void expect_all_delivered();
      int left;
      left = 0;
      for (int qid = 0; qid < QUEUES; qid++)
        left += posted[qid];
      if (left != 0)
        fail($sformatf("%0d posted WQEs were never requested", left));
      if (reads.size() != 0)
        fail($sformatf("%0d requested WQEs were never delivered (oldest tag %0d)", reads.size(), reads[0].tag));
      if (responses.size() != 0)
        fail($sformatf("%0d configuration reads were never answered", responses.size()));
      if (inside_wqe)
        fail("a WQE was cut after its first beat");
    endfunction

  endclass

endpackage
