// Transaction-level reference model of the retransmission scheduler slice

package retx_model_pkg;

  localparam int CONNECTIONS = 32;
  localparam int SLOTS = 32;
  localparam int FULL_MARK = 24;
  localparam int QUEUE_DEPTH = 512;

  localparam logic [31:0] DEFAULT_MAX_ACK_DELAY = 32'd2812500;
  localparam logic [31:0] DEFAULT_GRANULARITY = 32'd112500;
  localparam logic [31:0] DEFAULT_INITIAL_RTT = 32'd37462500;

  typedef enum int {SLOT_FREE, SLOT_PENDING, SLOT_IN_FLIGHT, SLOT_ACKED, SLOT_LOST, SLOT_RETIRE} slot_state_e;
  typedef enum int {DEADLINE_OFF, DEADLINE_LOSS, DEADLINE_PTO} deadline_mode_e;
  typedef enum int {EXIT_HELD, EXIT_RELEASE, EXIT_DESCRIPTOR} exit_kind_e;
  typedef enum int {RECORD_ACCEPT, RECORD_REFUSE, RECORD_UNSURE} record_verdict_e;

  typedef struct {
    int          conn;
    longint      pn;
    longint      send_time;
    logic [15:0] size;
    logic [23:0] buffer;
    logic [15:0] offset;
    bit          eliciting;
  } record_t;

  typedef struct {
    slot_state_e state;
    record_t     rec;
  } slot_t;

  typedef struct {
    exit_kind_e kind;
    int         conn;
    longint     pn;
    record_t    rec;
  } pointer_t;

  typedef struct {
    longint acked;
    longint lost;
  } report_t;

  typedef struct {
    longint records_accepted;
    longint records_refused;
    longint ack_frames;
    longint ack_frames_dropped;
    longint packets_acked;
    longint packets_lost;
    longint descriptors_sent;
    longint pto_expiries;
  } counters_t;

  typedef struct {
    bit          valid;
    logic [31:0] smoothed;
    logic [31:0] variance;
    logic [31:0] minimum;
    logic [31:0] latest;
  } rtt_t;

  // one ACK frame while its beats arrive
  typedef struct {
    bit     active;
    bit     dropped;
    int     conn;
    longint largest;
    longint frame_time;
    longint delay;
    longint previous_smallest;
    bit     first_pair;
    longint acked_bytes;
    int     newly_acked;
    bit     any_eliciting_first_beat;
    bit     sample_possible;
  } frame_t;

  // RFC 9000, appendix A
  function automatic int pn_length(longint pn, bit largest_valid, longint largest);
    longint unacked;
    unacked = largest_valid ? pn - largest : pn + 1;
    for (int n = 1; n <= 3; n++)
      if (unacked < (longint'(1) << (8 * n - 1)))
        return n - 1;
    return 3;
  endfunction

  class retx_model;

    // configuration, core domain
    logic [31:0] max_ack_delay;
    logic [31:0] granularity;
    logic [31:0] initial_rtt;

    // per connection
    slot_t          slots[CONNECTIONS][SLOTS];
    longint         next_pn[CONNECTIONS];
    bit             largest_valid[CONNECTIONS];
    longint         largest[CONNECTIONS];
    int             pto_count[CONNECTIONS];
    rtt_t           rtt[CONNECTIONS];
    deadline_mode_e mode[CONNECTIONS];
    longint         deadline_low[CONNECTIONS];
    longint         deadline_high[CONNECTIONS];
    bit             clearing[CONNECTIONS];
    longint         acked_total[CONNECTIONS];
    longint         lost_total[CONNECTIONS];
    report_t        reports[CONNECTIONS][$];
    longint         lost_list[CONNECTIONS][$];
    longint         lost_cycle[CONNECTIONS][$];

    // bench cycle, and the last cycle the rebuild queue could have been full
    longint cycle_now;
    longint queue_full_cycle;
    int     lost_total_waiting;

    // pointers held by the slice or owed back, keyed by buffer
    pointer_t pointers[logic [23:0]];
    int       release_pending;

    counters_t counters;
    frame_t    frame;

    string error_text[$];

    function new();
      reset();
    endfunction

    function void error(string text);
      error_text.push_back(text);
    endfunction

    // core reset: every core-side value back to its reset state
    function void reset();
      max_ack_delay = DEFAULT_MAX_ACK_DELAY;
      granularity = DEFAULT_GRANULARITY;
      initial_rtt = DEFAULT_INITIAL_RTT;
      lost_total_waiting = 0;
      queue_full_cycle = -1000;
      for (int c = 0; c < CONNECTIONS; c++)
        clear_connection_state(c);
      pointers.delete();
      release_pending = 0;
      counters = '{default: 0};
      frame = '{default: 0};
    endfunction

    function void clear_connection_state(int c);
      for (int s = 0; s < SLOTS; s++) begin
        slots[c][s].state = SLOT_FREE;
        slots[c][s].rec = '{default: 0};
      end
      next_pn[c] = 0;
      largest_valid[c] = 0;
      largest[c] = 0;
      pto_count[c] = 0;
      rtt[c] = '{default: 0};
      mode[c] = DEADLINE_OFF;
      deadline_low[c] = 0;
      deadline_high[c] = 0;
      clearing[c] = 0;
      acked_total[c] = 0;
      lost_total[c] = 0;
      reports[c].delete();
      lost_total_waiting -= lost_list[c].size();
      lost_list[c].delete();
      lost_cycle[c].delete();
    endfunction

    function void write_max_ack_delay(logic [31:0] value);
      max_ack_delay = {8'd0, value[23:0]};
    endfunction

    // RTT state as the loss rules see it
    function longint smoothed_of(int c);
      return rtt[c].valid ? longint'(rtt[c].smoothed) : longint'(initial_rtt);
    endfunction

    function longint variance_of(int c);
      return rtt[c].valid ? longint'(rtt[c].variance) : longint'(initial_rtt >> 1);
    endfunction

    function longint latest_of(int c);
      return rtt[c].valid ? longint'(rtt[c].latest) : 0;
    endfunction

    function longint loss_delay(int c);
      longint m;
      longint delay;
      m = smoothed_of(c);
      if (latest_of(c) > m)
        m = latest_of(c);
      delay = (m + (m >> 3)) & 64'hFFFF_FFFF;
      if (delay < longint'(granularity))
        delay = granularity;
      return delay;
    endfunction

    function longint pto_period(int c);
      longint variation;
      longint period;
      variation = 4 * variance_of(c);
      if (variation < longint'(granularity))
        variation = granularity;
      period = smoothed_of(c) + variation + longint'(max_ack_delay);
      period = period << pto_count[c];
      if (period > (longint'(1) << 30))
        period = longint'(1) << 30;
      return period;
    endfunction

    // A lost record has surely been read into the rebuild queue, and its slot freed, once it was
    // marked 64 cycles ago and the queue has had room all that time.
    function bit lost_read(int c, longint pn);
      foreach (lost_list[c][i])
        if (lost_list[c][i] == pn)
          return cycle_now - lost_cycle[c][i] >= 64 && cycle_now - queue_full_cycle >= 64;
      return 1;
    endfunction

    function void tick(longint cycle);
      cycle_now = cycle;
      if (lost_total_waiting >= QUEUE_DEPTH - 32)
        queue_full_cycle = cycle;
    endfunction

    // window occupancy, as bounds on what the slice counts
    function longint base_of(int c, bit upper);
      for (longint pn = next_pn[c] - SLOTS; pn < next_pn[c]; pn++) begin
        slot_t slot;
        if (pn < 0)
          continue;
        slot = slots[c][pn % SLOTS];
        if (slot.state == SLOT_FREE || slot.rec.pn != pn)
          continue;
        if (slot.state == SLOT_PENDING || slot.state == SLOT_IN_FLIGHT)
          return pn;
        if (upper && !(slot.state == SLOT_LOST && lost_read(c, pn)))
          return pn;
      end
      return next_pn[c];
    endfunction

    function int lost_waiting(int c, longint below);
      int count = 0;
      foreach (lost_list[c][i])
        if (lost_list[c][i] < below)
          count++;
      return count;
    endfunction

    function longint used_upper(int c);
      return next_pn[c] - base_of(c, 1) + lost_waiting(c, next_pn[c]);
    endfunction

    function longint used_lower(int c);
      longint base;
      base = base_of(c, 0);
      return next_pn[c] - base + lost_waiting(c, base);
    endfunction

    function bit record_verdict_refused(int c, longint pn, output record_verdict_e verdict);
      slot_t slot;
      if (c >= CONNECTIONS || clearing[c]) begin
        verdict = RECORD_REFUSE;
        return 1;
      end
      if (pn < next_pn[c]) begin
        slot = slots[c][pn % SLOTS];
        verdict = (slot.state == SLOT_PENDING && slot.rec.pn == pn) ? RECORD_ACCEPT : RECORD_REFUSE;
        return verdict == RECORD_REFUSE;
      end
      if (pn - base_of(c, 1) + 1 + lost_waiting(c, next_pn[c]) <= SLOTS)
        verdict = RECORD_ACCEPT;
      else if (pn - base_of(c, 0) + 1 + lost_waiting(c, base_of(c, 0)) > SLOTS)
        verdict = RECORD_REFUSE;
      else
        verdict = RECORD_UNSURE;
      return verdict == RECORD_REFUSE;
    endfunction

    function record_verdict_e predict_record(int c, longint pn);
      record_verdict_e verdict;
      void'(record_verdict_refused(c, pn, verdict));
      return verdict;
    endfunction

    // Record transferred on rec_. A record that the builder numbered on a low rec_ring_full within the
    // headroom (kept) must be taken, so a window too close to call is taken as accepted for it, and a
    // lost or acknowledged record on its slot must have been read already.
    function record_verdict_e record_in(record_t rec, bit kept = 0);
      record_verdict_e verdict;
      int c;
      c = rec.conn;
      verdict = predict_record(c, rec.pn);
      if (pointers.exists(rec.buffer))
        error($sformatf("bench handed in buffer %06h twice", rec.buffer));
      if (kept && verdict == RECORD_UNSURE)
        verdict = RECORD_ACCEPT;
      if (kept && verdict == RECORD_REFUSE)
        error($sformatf("record conn %0d pn %0d numbered on a low rec_ring_full, but the window has no room", c,
                        rec.pn));
      if (verdict == RECORD_UNSURE) begin
        error($sformatf("record conn %0d pn %0d: window too close to call", c, rec.pn));
        return verdict;
      end
      if (verdict == RECORD_REFUSE) begin
        counters.records_refused++;
        pointers[rec.buffer] = '{kind: EXIT_RELEASE, conn: c, pn: -1, rec: rec};
        release_pending++;
        return verdict;
      end

      if (rec.pn >= next_pn[c]) begin
        slot_t old;
        old = slots[c][rec.pn % SLOTS];
        if (old.state != SLOT_FREE && !(old.state == SLOT_LOST && lost_read(c, old.rec.pn)) &&
            !(kept && old.state inside {SLOT_LOST, SLOT_ACKED, SLOT_RETIRE}))
          error($sformatf("record conn %0d pn %0d lands on slot still holding pn %0d", c, rec.pn, old.rec.pn));
      end
      slots[c][rec.pn % SLOTS].state = SLOT_IN_FLIGHT;
      slots[c][rec.pn % SLOTS].rec = rec;
      if (rec.pn + 1 > next_pn[c])
        next_pn[c] = rec.pn + 1;
      pointers[rec.buffer] = '{kind: EXIT_HELD, conn: c, pn: rec.pn, rec: rec};
      counters.records_accepted++;

      if (rec.eliciting && mode[c] != DEADLINE_LOSS) begin
        mode[c] = DEADLINE_PTO;
        deadline_low[c] = rec.send_time + pto_period(c);
        deadline_high[c] = deadline_low[c];
      end
      quiet_retire(c);
      return verdict;
    endfunction

    // a lost record above the base cannot be queued yet, so it is or will be waiting
    function bit lost_above(int c, longint base);
      foreach (lost_list[c][i])
        if (lost_list[c][i] > base)
          return 1;
      return 0;
    endfunction

    // ACK-only records at the base leave quietly while the window is 24 or more, or while a lost
    // record of the connection waits behind them
    function void quiet_retire(int c);
      forever begin
        longint base;
        slot_t slot;
        base = base_of(c, 0);
        if (base >= next_pn[c])
          return;
        slot = slots[c][base % SLOTS];
        if (slot.state != SLOT_IN_FLIGHT || slot.rec.eliciting)
          return;
        if (used_lower(c) < FULL_MARK && !lost_above(c, base))
          return;
        mark(c, base, SLOT_RETIRE);
      end
    endfunction

    function void mark(int c, longint pn, slot_state_e state);
      slot_t slot;
      slot = slots[c][pn % SLOTS];
      slots[c][pn % SLOTS].state = state;
      if (state == SLOT_LOST) begin
        pointers[slot.rec.buffer].kind = EXIT_DESCRIPTOR;
        lost_list[c].push_back(pn);
        lost_cycle[c].push_back(cycle_now);
        lost_total_waiting++;
        counters.packets_lost++;
        lost_total[c] += slot.rec.size;
      end else begin
        pointers[slot.rec.buffer].kind = EXIT_RELEASE;
        release_pending++;
      end
    endfunction

    function bit in_flight(int c, longint pn);
      if (pn < 0 || pn >= next_pn[c] || pn < next_pn[c] - SLOTS)
        return 0;
      return slots[c][pn % SLOTS].state == SLOT_IN_FLIGHT && slots[c][pn % SLOTS].rec.pn == pn;
    endfunction

    function record_t record_at(int c, longint pn);
      return slots[c][pn % SLOTS].rec;
    endfunction

    // ACK beats
    function void ack_range(longint low, longint high, bit first_beat);
      int c;
      c = frame.conn;
      if (high < 0)
        return;
      if (low < 0)
        low = 0;
      if (low < next_pn[c] - SLOTS)
        low = next_pn[c] - SLOTS;
      for (longint pn = low; pn <= high; pn++)
        if (in_flight(c, pn)) begin
          record_t rec;
          rec = record_at(c, pn);
          mark(c, pn, SLOT_ACKED);
          counters.packets_acked++;
          frame.newly_acked++;
          if (rec.eliciting) begin
            frame.acked_bytes += rec.size;
            if (first_beat)
              frame.any_eliciting_first_beat = 1;
          end
        end
    endfunction

    function void ack_pairs(int count, logic [63:0] gaps, logic [63:0] ranges, bit first_beat);
      for (int i = 0; i < count; i++) begin
        longint gap;
        longint range;
        longint high;
        gap = gaps[16 * i +: 16];
        range = ranges[16 * i +: 16];
        if (frame.first_pair)
          high = frame.largest;
        else
          high = frame.previous_smallest - gap - 2;
        frame.first_pair = 0;
        frame.previous_smallest = high - range;
        ack_range(high - range, high, first_beat);
      end
    endfunction

    function void ack_first_beat(int c, longint largest_acked, longint delay, int count,
                                 logic [63:0] gaps, logic [63:0] ranges, longint now);
      frame = '{default: 0};
      frame.active = 1;
      frame.conn = c;
      frame.largest = largest_acked;
      frame.frame_time = now;
      frame.delay = delay;
      frame.first_pair = 1;
      if (clearing[c] || largest_acked >= next_pn[c]) begin
        frame.dropped = 1;
        counters.ack_frames_dropped++;
        return;
      end
      counters.ack_frames++;
      frame.sample_possible = in_flight(c, largest_acked);
      ack_pairs(count, gaps, ranges, 1);
      if (frame.sample_possible && frame.any_eliciting_first_beat)
        rtt_sample(c, now - record_at(c, largest_acked).send_time, delay);
      if (!largest_valid[c] || largest_acked > largest[c]) begin
        largest_valid[c] = 1;
        largest[c] = largest_acked;
      end
    endfunction

    function void ack_next_beat(int count, logic [63:0] gaps, logic [63:0] ranges);
      if (!frame.active || frame.dropped)
        return;
      ack_pairs(count, gaps, ranges, 0);
    endfunction

    // the last beat: thresholds, deadline and the frame's byte report
    function void ack_last_beat();
      int c;
      longint lost_bytes;
      longint lost_before;
      if (!frame.active)
        return;
      frame.active = 0;
      if (frame.dropped)
        return;
      c = frame.conn;
      lost_before = lost_total[c];
      if (frame.newly_acked > 0)
        pto_count[c] = 0;

      for (longint pn = next_pn[c] - SLOTS; pn < next_pn[c]; pn++)
        if (in_flight(c, pn)) begin
          record_t rec;
          rec = record_at(c, pn);
          if (pn + 3 <= largest[c] ||
              (pn < largest[c] && frame.frame_time - rec.send_time >= loss_delay(c)))
            mark(c, pn, rec.eliciting ? SLOT_LOST : SLOT_RETIRE);
        end

      lost_bytes = lost_total[c] - lost_before;
      acked_total[c] += frame.acked_bytes;
      if (frame.acked_bytes != 0 || lost_bytes != 0)
        reports[c].push_back('{acked: frame.acked_bytes, lost: lost_bytes});
      arm(c);
      quiet_retire(c);
    endfunction

    // deadline after a frame or a time-threshold expiry
    function void arm(int c);
      longint newest;
      newest = -1;
      for (longint pn = next_pn[c] - SLOTS; pn < next_pn[c]; pn++)
        if (in_flight(c, pn) && record_at(c, pn).eliciting) begin
          if (largest_valid[c] && pn < largest[c]) begin
            mode[c] = DEADLINE_LOSS;
            deadline_low[c] = record_at(c, pn).send_time + loss_delay(c);
            deadline_high[c] = deadline_low[c];
            return;
          end
          newest = pn;
        end
      if (newest >= 0) begin
        mode[c] = DEADLINE_PTO;
        deadline_low[c] = record_at(c, newest).send_time + pto_period(c);
        deadline_high[c] = deadline_low[c];
      end else begin
        mode[c] = DEADLINE_OFF;
      end
    endfunction

    // RFC 9002, section 5, in the integer form of the specification
    function void rtt_sample(int c, longint latest_rtt, longint delay);
      logic [34:0] adjusted;
      logic [34:0] difference;
      logic [34:0] sum;
      logic [31:0] latest32;
      latest32 = latest_rtt[31:0];
      if (!rtt[c].valid) begin
        rtt[c].valid = 1;
        rtt[c].minimum = latest32;
        rtt[c].smoothed = latest32;
        rtt[c].variance = latest32 >> 1;
        rtt[c].latest = latest32;
        return;
      end
      rtt[c].latest = latest32;
      if (latest32 < rtt[c].minimum)
        rtt[c].minimum = latest32;
      if (delay > longint'(max_ack_delay))
        delay = max_ack_delay;
      if ({3'b0, latest32} >= {3'b0, rtt[c].minimum} + 35'(delay))
        adjusted = {3'b0, latest32} - 35'(delay);
      else
        adjusted = {3'b0, latest32};
      if ({3'b0, rtt[c].smoothed} > adjusted)
        difference = {3'b0, rtt[c].smoothed} - adjusted;
      else
        difference = adjusted - {3'b0, rtt[c].smoothed};
      sum = 3 * {3'b0, rtt[c].variance} + difference;
      rtt[c].variance = 32'(sum >> 2);
      sum = 7 * {3'b0, rtt[c].smoothed} + adjusted;
      rtt[c].smoothed = 32'(sum >> 3);
    endfunction

    // can the loss detector act on this connection by time `now`
    function bit may_expire(int c, longint now);
      return mode[c] != DEADLINE_OFF && now >= deadline_low[c];
    endfunction

    // oldest in-flight ACK-eliciting records below the largest
    function void loss_candidates(int c, output longint list[$]);
      list.delete();
      if (!largest_valid[c])
        return;
      for (longint pn = next_pn[c] - SLOTS; pn < largest[c] && pn < next_pn[c]; pn++)
        if (in_flight(c, pn) && record_at(c, pn).eliciting)
          list.push_back(pn);
    endfunction

    function longint oldest_eliciting(int c);
      for (longint pn = next_pn[c] - SLOTS; pn < next_pn[c]; pn++)
        if (in_flight(c, pn) && record_at(c, pn).eliciting)
          return pn;
      return -1;
    endfunction

    // A loss-detector action seen on the ports: `lost` bytes reported for c at time `now`.
    // Returns 1 when the report fits one expiry of the armed deadline.
    function bit detector_report(int c, longint lost, longint now);
      if (!may_expire(c, now))
        return 0;
      if (mode[c] == DEADLINE_PTO) begin
        longint victim;
        longint fire_low;
        victim = oldest_eliciting(c);
        if (victim < 0 || record_at(c, victim).size != lost)
          return 0;
        fire_low = deadline_low[c];
        mark(c, victim, SLOT_LOST);
        counters.pto_expiries++;
        if (pto_count[c] < 6)
          pto_count[c]++;
        if (oldest_eliciting(c) < 0) begin
          mode[c] = DEADLINE_OFF;
        end else begin
          deadline_low[c] = fire_low + pto_period(c);
          deadline_high[c] = now + pto_period(c);
        end
        quiet_retire(c);
        return 1;
      end else begin
        longint list[$];
        longint sum;
        int taken;
        loss_candidates(c, list);
        sum = 0;
        taken = 0;
        foreach (list[i]) begin
          record_t rec;
          rec = record_at(c, list[i]);
          if (now - rec.send_time < loss_delay(c))
            break;
          sum += rec.size;
          taken++;
          if (sum == lost)
            break;
        end
        if (taken == 0 || sum != lost)
          return 0;
        for (int i = 0; i < taken; i++)
          mark(c, list[i], SLOT_LOST);
        for (longint pn = next_pn[c] - SLOTS; pn < largest[c] && pn < next_pn[c]; pn++)
          if (in_flight(c, pn) && !record_at(c, pn).eliciting) begin
            longint age_low;
            age_low = deadline_low[c] - record_at(c, pn).send_time;
            if (age_low >= loss_delay(c))
              mark(c, pn, SLOT_RETIRE);
            else if (now - record_at(c, pn).send_time >= loss_delay(c))
              error($sformatf("conn %0d: retire of ACK-only pn %0d depends on detector timing", c, pn));
          end
        arm(c);
        quiet_retire(c);
        return 1;
      end
    endfunction

    // pointer seen on rel_
    function void release_seen(logic [23:0] buffer);
      pointer_t entry;
      if (!pointers.exists(buffer)) begin
        error($sformatf("rel_ buffer %06h is not held by the slice (released twice or never handed in)", buffer));
        return;
      end
      entry = pointers[buffer];
      if (entry.kind != EXIT_RELEASE) begin
        error($sformatf("rel_ buffer %06h of conn %0d pn %0d released while %s", buffer, entry.conn, entry.pn,
                        entry.kind == EXIT_HELD ? "in flight" : "owed to a rebuild descriptor"));
        return;
      end
      pointers.delete(buffer);
      release_pending--;
      if (entry.pn >= 0) begin
        slot_t slot;
        slot = slots[entry.conn][entry.pn % SLOTS];
        if (slot.rec.pn == entry.pn && slot.state inside {SLOT_ACKED, SLOT_RETIRE})
          slots[entry.conn][entry.pn % SLOTS].state = SLOT_FREE;
      end
    endfunction

    // descriptor handshake on rbd_; returns the number it must carry
    function longint descriptor_seen(int c, logic [23:0] buffer, logic [15:0] offset, logic [15:0] size);
      pointer_t entry;
      slot_t old;
      longint number;
      if (!pointers.exists(buffer)) begin
        error($sformatf("rbd_ buffer %06h is not held by the slice", buffer));
        return -1;
      end
      entry = pointers[buffer];
      if (entry.kind != EXIT_DESCRIPTOR) begin
        error($sformatf("rbd_ buffer %06h of conn %0d pn %0d was not lost", buffer, entry.conn, entry.pn));
        return -1;
      end
      if (entry.conn != c || entry.rec.offset != offset || entry.rec.size != size)
        error($sformatf("rbd_ fields conn %0d offset %04h size %0d, lost record conn %0d pn %0d offset %04h size %0d",
                        c, offset, size, entry.conn, entry.pn, entry.rec.offset, entry.rec.size));
      pointers.delete(buffer);
      foreach (lost_list[entry.conn][i])
        if (lost_list[entry.conn][i] == entry.pn) begin
          lost_list[entry.conn].delete(i);
          lost_cycle[entry.conn].delete(i);
          lost_total_waiting--;
          break;
        end
      old = slots[entry.conn][entry.pn % SLOTS];
      if (old.state == SLOT_LOST && old.rec.pn == entry.pn)
        slots[entry.conn][entry.pn % SLOTS].state = SLOT_FREE;

      // the slice has read every record below the window, so only a live slot is a collision
      number = next_pn[c];
      old = slots[c][number % SLOTS];
      if (old.state inside {SLOT_PENDING, SLOT_IN_FLIGHT})
        error($sformatf("conn %0d: rebuild number %0d lands on a slot holding pn %0d", c, number, old.rec.pn));
      slots[c][number % SLOTS].state = SLOT_PENDING;
      slots[c][number % SLOTS].rec = '{conn: c, pn: number, default: 0};
      next_pn[c] = number + 1;
      counters.descriptors_sent++;
      return number;
    endfunction

    // Per-connection clear: every pointer of the connection comes back on rel_, and its traffic is
    // refused until the slice reports the clear done.
    function void clear_start(int c);
      foreach (pointers[buffer])
        if (pointers[buffer].conn == c) begin
          if (pointers[buffer].kind != EXIT_RELEASE)
            release_pending++;
          pointers[buffer].kind = EXIT_RELEASE;
          pointers[buffer].pn = -1;
        end
      clear_connection_state(c);
      clearing[c] = 1;

      // an open frame of c is dropped up to its last beat
      if (frame.active && frame.conn == c)
        frame.dropped = 1;
    endfunction

    function void clear_end(int c);
      clearing[c] = 0;
    endfunction

    // byte report on cc_: a frame's, in order, or one expiry of the loss detector
    function void report_seen(int c, longint acked, longint lost, longint now);
      if (reports[c].size() > 0 && reports[c][0].acked == acked && reports[c][0].lost == lost) begin
        void'(reports[c].pop_front());
        return;
      end
      if (acked == 0 && lost != 0 && detector_report(c, lost, now))
        return;
      error($sformatf("cc_ report conn %0d acked %0d lost %0d not expected (next frame report %s, deadline %s %0d..%0d, time %0d)",
                      c, acked, lost,
                      reports[c].size() > 0 ? $sformatf("%0d/%0d", reports[c][0].acked, reports[c][0].lost) : "none",
                      mode[c].name(), deadline_low[c], deadline_high[c], now));
    endfunction

    function int held_pointers();
      return pointers.num();
    endfunction

  endclass

endpackage
