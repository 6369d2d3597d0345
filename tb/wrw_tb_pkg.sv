// Models of the walker's neighbours: DMA engine, doorbell source and ready generators.
package wrw_tb_pkg;

  import wrw_ref_pkg::random_word;

  function automatic int uniform(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // DMA ENGINE
  // Answers every accepted read with its two beats and never withdraws an offered beat.
  typedef struct {
    logic [7:0]   tag;
    logic         beat;
    logic [255:0] data;
    longint       due;
    bit           free_tag;   // a beat for a free tag, which DROPPED counts
  } beat_t;

  class wrw_tb_dma;

    beat_t pending[$];
    beat_t offer;
    bit offering;

    // Latency from the rreq transfer to each beat; fixed mode sends beat 1 the cycle after beat 0.
    bit fixed;
    int latency_min;
    int latency_max;
    bit any_order;
    int offer_percent;
    longint hold_until;        // no beat is offered before this cycle

    function new();
      offering = 1'b0;
      fixed = 1'b1;
      latency_min = 500;
      latency_max = 500;
      any_order = 1'b0;
      offer_percent = 100;
      hold_until = 0;
    endfunction

    function void set_fixed(int latency);
      fixed = 1'b1;
      any_order = 1'b0;
      latency_min = latency;
      latency_max = latency;
    endfunction

    function void set_random(int low, int high);
      fixed = 1'b0;
      any_order = 1'b1;
      latency_min = low;
      latency_max = high;
    endfunction

    function void accept(logic [7:0] tag, logic [511:0] data, longint cycle);
      beat_t first;
      beat_t second;
      first.tag = tag;
      first.beat = 1'b0;
      first.data = data[255:0];
      first.free_tag = 1'b0;
      second = first;
      second.beat = 1'b1;
      second.data = data[511:256];
      first.due = cycle + uniform(latency_min, latency_max);
      second.due = fixed ? first.due + 1 : cycle + uniform(latency_min, latency_max);
      pending.push_back(first);
      pending.push_back(second);
    endfunction

    function void inject(logic [7:0] tag, longint cycle);
      beat_t stray;
      stray.tag = tag;
      stray.beat = random_word() % 2;
      stray.data = {8{random_word()}};
      stray.due = cycle;
      stray.free_tag = 1'b1;
      pending.push_back(stray);
    endfunction

    // Picks the beat to offer from the next cycle on; an offered beat stays until its transfer.
    function void choose(longint cycle);
      int due[$];
      int pick;
      if (offering || pending.size() == 0 || cycle < hold_until || !chance(offer_percent))
        return;
      if (!any_order) begin
        if (pending[0].due > cycle)
          return;
        offer = pending.pop_front();
        offering = 1'b1;
        return;
      end
      foreach (pending[index])
        if (pending[index].due <= cycle)
          due.push_back(index);
      if (due.size() == 0)
        return;
      pick = due[random_word() % due.size()];
      offer = pending[pick];
      pending.delete(pick);
      offering = 1'b1;
    endfunction

    function void sent();
      offering = 1'b0;
    endfunction

    // Takes back the offered beat; only while rst_n is low, when no transfer counts.
    function void withdraw();
      if (offering)
        pending.push_front(offer);
      offering = 1'b0;
    endfunction

    function bit idle();
      return !offering && pending.size() == 0;
    endfunction

  endclass

  // READY AND VALID PATTERNS
  // Either an independent chance each cycle or alternating bursts of high and low.
  class wrw_tb_pattern;

    int percent;
    bit bursts;
    int low_min;
    int low_max;
    int high_min;
    int high_max;
    int force_value;           // -1 follows the pattern
    bit level;
    int left;

    function new(int percent_high = 100);
      percent = percent_high;
      bursts = 1'b0;
      force_value = -1;
      level = 1'b1;
      left = 0;
      low_min = 1;
      low_max = 1;
      high_min = 1;
      high_max = 1;
    endfunction

    function void set_bursts(int low_shortest, int low_longest, int high_shortest, int high_longest);
      bursts = 1'b1;
      low_min = low_shortest;
      low_max = low_longest;
      high_min = high_shortest;
      high_max = high_longest;
      left = 0;
    endfunction

    function void set_chance(int percent_high);
      bursts = 1'b0;
      percent = percent_high;
    endfunction

    function bit next();
      if (force_value >= 0)
        return force_value[0];
      if (!bursts)
        return chance(percent);
      if (left == 0) begin
        level = !level;
        left = level ? uniform(high_min, high_max) : uniform(low_min, low_max);
      end
      left--;
      return level;
    endfunction

  endclass

  // DOORBELL SOURCE
  // Packets leave in the order they were queued; valid may pause between packets only.
  class wrw_tb_doorbells;

    logic [127:0] queued[$];
    logic [127:0] offer;
    bit offering;
    wrw_tb_pattern gaps;

    function new();
      offering = 1'b0;
      gaps = new(100);
    endfunction

    function void push(logic [127:0] packet);
      queued.push_back(packet);
    endfunction

    function void choose();
      if (offering || queued.size() == 0 || !gaps.next())
        return;
      offer = queued.pop_front();
      offering = 1'b1;
    endfunction

    function void sent();
      offering = 1'b0;
    endfunction

    function void flush();
      queued.delete();
      offering = 1'b0;
    endfunction

    function bit idle();
      return !offering && queued.size() == 0;
    endfunction

  endclass

endpackage
