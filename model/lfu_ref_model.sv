// Reference model of the link failover unit, as seen at its ports
package lfu_ref_pkg;

  localparam int CHANNELS = 6;
  localparam int FLIT_BEATS = 16;
  localparam int WINDOW = 256;
  localparam int BANK_BEATS = 256;
  localparam int FAB_CREDITS = 6;
  localparam int RX_CREDITS = 4;
  localparam int MAX_DEPTH = 128;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Arrays of queues are sized to a power of two: on other sizes Verilator
  // pushes into a fresh temporary and loses the earlier elements
  localparam int QUEUE_SLOTS = 8;

  typedef logic [127:0] beat_t;

  localparam logic [1:0] KIND_NULL = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;
  localparam logic [3:0] STATUS_POISON = 4'hF;

  typedef enum int {
    MODULE_UNTRAINED,
    MODULE_HEALTHY,
    MODULE_FAULTED
  } module_state_e;

  typedef enum int {
    ENTRY_FREE,
    ENTRY_SENT,
    ENTRY_ACKED,
    ENTRY_ORPHAN
  } entry_state_e;

  typedef struct {
    longint k;
    beat_t beat;
    int module_id;
    longint arrival;
    bit unobstructed;
  } rx_copy_t;

  function automatic bit is_poison(beat_t b);
    return b[95:94] == KIND_RESPONSE && b[81:78] == STATUS_POISON;
  endfunction

  // CRC-12, polynomial 0x80F, register preset to all ones, MSB first
  function automatic logic [11:0] crc12_update(logic [11:0] crc, beat_t b);
    logic [107:0] word;
    logic feedback;
    int top;
    word = {b[127:125], b[116:108], b[95:0]};
    top = $bits(word) - 1;
    for (int i = top; i >= 0; i--) begin
      feedback = crc[11] ^ word[i];
      crc = {crc[10:0], 1'b0};
      if (feedback)
        crc = crc ^ 12'h80F;
    end
    return crc;
  endfunction

  // Link fields of beat k of channel c, as the carrier writes them
  function automatic beat_t stamp(beat_t b, int c, longint k);
    b[127:125] = 3'(c);
    b[116:112] = 5'((k / 16) % 32);
    b[111:108] = 4'(k % 16);
    return b;
  endfunction

  class lfu_ref_model;

    int track_depth;
    longint now;
    int errors;

    // Module health and channel map
    module_state_e module_state[CHANNELS];
    int carrier[CHANNELS];
    longint fault_f0[CHANNELS];
    bit no_healthy;
    longint stop_first;
    longint stop_last;
    int irq_status;
    int irq_enable;

    // Transmit streams, one per channel, from the oldest unretired flit
    beat_t tx_beats[QUEUE_SLOTS][$];
    longint tx_entered[QUEUE_SLOTS][$];
    longint tx_base[CHANNELS];
    longint tx_taken[CHANNELS];
    longint tx_next[CHANNELS];
    longint tx_fresh[CHANNELS];
    longint tx_retired[CHANNELS];
    longint tx_fresh_cycle[CHANNELS];
    longint replay_end[CHANNELS];
    longint replay_f0[CHANNELS];
    longint replay_first_beat[CHANNELS];
    bit replay_bounded[CHANNELS];
    int replay_limit[CHANNELS];
    bit replay_six[CHANNELS];
    bit replay_short[CHANNELS];
    longint six_f0[CHANNELS];
    longint six_given[CHANNELS];
    longint six_held[CHANNELS];
    longint f0_given[CHANNELS];
    longint f0_held[CHANNELS];
    longint moved_f0[CHANNELS];
    int passed_over[CHANNELS];
    int passed_over_worst;
    int strict_channel[CHANNELS];

    // Egress per module
    int ack_wait_seq[QUEUE_SLOTS][$];
    longint ack_wait_cycle[QUEUE_SLOTS][$];
    int seq_next[CHANNELS];
    int acked_seq[CHANNELS];
    int log_origin[QUEUE_SLOTS][$];
    longint log_k[QUEUE_SLOTS][$];
    longint credits_given[CHANNELS];
    longint beats_sent[CHANNELS];
    longint last_blocked[CHANNELS];
    longint last_without_credit[CHANNELS];
    longint last_with_credit[CHANNELS];
    logic [2:0] credit_recent[CHANNELS];
    bit credit_given_now[CHANNELS];

    // Tracker per channel
    entry_state_e entry_state[CHANNELS][MAX_DEPTH];
    int entry_lap[CHANNELS][MAX_DEPTH];
    int entry_gen[CHANNELS][MAX_DEPTH];
    longint entry_reqno[CHANNELS][MAX_DEPTH];
    longint entry_k[CHANNELS][MAX_DEPTH];
    longint entry_freed[CHANNELS][MAX_DEPTH];
    int entry_responses[CHANNELS][MAX_DEPTH];
    beat_t entry_request[CHANNELS][MAX_DEPTH];
    longint entry_either_until[CHANNELS][MAX_DEPTH];
    longint entry_marked[CHANNELS][MAX_DEPTH];
    longint mark_f0[CHANNELS];
    bit mark_carrier[CHANNELS];
    longint departed_limit[CHANNELS];
    int alloc_ptr[CHANNELS];
    int alloc_lap[CHANNELS];
    longint alloc_laps_total[CHANNELS];
    longint entry_laps_total[CHANNELS][MAX_DEPTH];
    longint alloc_count[CHANNELS];
    longint alloc_k[CHANNELS];
    bit orphan_unsent[CHANNELS];
    int retired_tf[int];

    // Receive side per origin channel
    rx_copy_t rx_pending[QUEUE_SLOTS][$];
    longint rx_last[CHANNELS];
    int rx_module[CHANNELS];
    longint rx_arrived[CHANNELS];
    longint rx_obstructed[CHANNELS];
    logic [11:0] rx_crc[CHANNELS][CHANNELS];
    int rx_crc_index[CHANNELS][CHANNELS];

    // Counters
    int ack_drop[CHANNELS];
    int stale[CHANNELS];
    int dup[CHANNELS];
    int crc_err[CHANNELS];
    int poison[CHANNELS];
    longint poison_first_due[CHANNELS];
    longint burst_only_from[CHANNELS];
    bit poison_credit_gap[CHANNELS];
    bit fab_out_usable[CHANNELS];

    // Figures
    int rx_latency_worst;
    longint rx_latency_count;
    longint rx_latency_origin[CHANNELS];
    int forward_worst;
    longint forward_count;
    int replay_worst;
    int replay_count;
    int six_replay_worst;
    int credit_stop_worst;
    int credit_stop_count;
    longint credit_stop_f0[$];
    real poison_rate_min;
    int poison_bursts;
    longint burst_first[CHANNELS];
    longint burst_last[CHANNELS];
    int burst_count[CHANNELS];
    bit fab_out_credit_full;

    function new(int depth);
      errors = 0;
      now = 0;
      track_depth = depth;
      forward_worst = 0;
      forward_count = 0;
      rx_latency_worst = 0;
      rx_latency_count = 0;
      foreach (rx_latency_origin[c])
        rx_latency_origin[c] = 0;
      replay_worst = 0;
      replay_count = 0;
      six_replay_worst = 0;
      credit_stop_worst = 0;
      credit_stop_count = 0;
      poison_rate_min = 1.0e9;
      poison_bursts = 0;
      fab_out_credit_full = 0;
      passed_over_worst = 0;
      reset();
    endfunction

    // Each kind of error is printed three times at most, so that one fault
    // does not hide the others
    int error_kinds[string];

    // The kind leaves out every word of hex digits that holds a decimal digit
    function void fail(string msg);
      string kind;
      int start;
      bit digit;
      kind = "";
      start = 0;
      while (start < msg.len()) begin
        int stop;
        stop = start;
        digit = 0;
        while (stop < msg.len() && ((msg[stop] >= "0" && msg[stop] <= "9") || (msg[stop] >= "a" && msg[stop] <= "f"))) begin
          if (msg[stop] <= "9")
            digit = 1;
          stop++;
        end
        if (stop == start) begin
          kind = {kind, msg.substr(start, start)};
          start++;
        end
        else begin
          if (!digit)
            kind = {kind, msg.substr(start, stop - 1)};
          start = stop;
        end
      end
      errors++;
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3)
        $display("ERROR cycle %0d: %s", now, msg);
    endfunction

    function void reset();
      for (int m = 0; m < CHANNELS; m++) begin
        module_state[m] = MODULE_UNTRAINED;
        carrier[m] = m;
        fault_f0[m] = -100;
        tx_beats[m].delete();
        tx_entered[m].delete();
        tx_base[m] = 0;
        tx_taken[m] = 0;
        tx_next[m] = 0;
        tx_fresh[m] = 0;
        tx_retired[m] = 0;
        tx_fresh_cycle[m] = -100;
        replay_end[m] = 0;
        replay_f0[m] = -1;
        replay_first_beat[m] = -1;
        replay_bounded[m] = 0;
        replay_limit[m] = 7;
        replay_six[m] = 0;
        replay_short[m] = 0;
        six_f0[m] = -1;
        moved_f0[m] = -100;
        passed_over[m] = 0;
        strict_channel[m] = -1;
        seq_next[m] = 0;
        acked_seq[m] = 255;
        log_origin[m].delete();
        log_k[m].delete();
        ack_wait_seq[m].delete();
        ack_wait_cycle[m].delete();
        credits_given[m] = 0;
        beats_sent[m] = 0;
        last_blocked[m] = NEVER;
        last_without_credit[m] = NEVER;
        last_with_credit[m] = -100;
        credit_recent[m] = 0;
        credit_given_now[m] = 0;
        for (int i = 0; i < MAX_DEPTH; i++) begin
          entry_state[m][i] = ENTRY_FREE;
          entry_lap[m][i] = 0;
          entry_gen[m][i] = 0;
          entry_reqno[m][i] = -1;
          entry_k[m][i] = -1;
          entry_freed[m][i] = -100;
          entry_responses[m][i] = 0;
          entry_request[m][i] = '0;
          entry_either_until[m][i] = -1;
          entry_marked[m][i] = -100;
        end
        alloc_ptr[m] = 0;
        alloc_lap[m] = 0;
        alloc_laps_total[m] = 0;
        alloc_count[m] = 0;
        alloc_k[m] = -1;
        orphan_unsent[m] = 0;
        mark_f0[m] = -1;
        mark_carrier[m] = 0;
        departed_limit[m] = 0;
        rx_pending[m].delete();
        rx_last[m] = -1;
        rx_module[m] = -1;
        rx_arrived[m] = -100;
        rx_obstructed[m] = -100;
        for (int o = 0; o < CHANNELS; o++) begin
          rx_crc[m][o] = 12'hFFF;
          rx_crc_index[m][o] = -1;
        end
        ack_drop[m] = 0;
        stale[m] = 0;
        dup[m] = 0;
        crc_err[m] = 0;
        poison[m] = 0;
        poison_first_due[m] = -1;
        burst_only_from[m] = NEVER;
        poison_credit_gap[m] = 0;
        fab_out_usable[m] = 0;
        burst_first[m] = -1;
        burst_last[m] = -1;
        burst_count[m] = 0;
      end
      retired_tf.delete();
      no_healthy = 0;
      stop_first = NEVER;
      stop_last = -1;
      irq_status = 0;
      irq_enable = 0;
      credit_stop_f0.delete();
    endfunction

    // ---------------------------------------------------------------
    // Module health
    // ---------------------------------------------------------------

    function bit healthy(int m);
      return module_state[m] == MODULE_HEALTHY;
    endfunction

    function bit [5:0] healthy_mask();
      bit [5:0] mask;
      for (int m = 0; m < CHANNELS; m++)
        mask[m] = module_state[m] == MODULE_HEALTHY;
      return mask;
    endfunction

    function bit [5:0] faulted_mask();
      bit [5:0] mask;
      for (int m = 0; m < CHANNELS; m++)
        mask[m] = module_state[m] == MODULE_FAULTED;
      return mask;
    endfunction

    function bit credit_stop_active();
      return now >= stop_first && now <= stop_last;
    endfunction

    // link_up[m] driven high in the current cycle
    function void link_high(int m);
      if (module_state[m] == MODULE_UNTRAINED) begin
        module_state[m] = MODULE_HEALTHY;
      end
    endfunction

    function longint credit_count(int m);
      return credits_given[m] - beats_sent[m];
    endfunction

    // link_up driven low in the current cycle on the modules in mask, so
    // the fault is registered in the next cycle (F0)
    function void link_low(bit [5:0] mask);
      bit [5:0] faults;
      int faulted_list[$];
      int healthy_list[$];
      int target;
      longint f0;
      int moved_count[CHANNELS];
      int channel_carrier[CHANNELS];
      bit waiting_before[CHANNELS];

      faults = mask & healthy_mask();
      if (faults == 0)
        return;
      f0 = now + 1;
      for (int t = 0; t < CHANNELS; t++)
        strict_channel[t] = -1;
      for (int m = 0; m < CHANNELS; m++) begin
        channel_carrier[m] = carrier[m];
        moved_count[m] = 0;
        waiting_before[m] = 0;
        if (faults[m]) begin
          faulted_list.push_back(m);
          module_state[m] = MODULE_FAULTED;
          fault_f0[m] = f0;
          log_origin[m].delete();
          log_k[m].delete();
        end
      end
      for (int m = 0; m < CHANNELS; m++)
        if (module_state[m] == MODULE_HEALTHY)
          healthy_list.push_back(m);
      irq_status |= 1;
      credit_stop_f0.push_back(f0);
      if (!no_healthy) begin
        if (stop_last < f0 + 1 || stop_first > f0 + 1)
          stop_first = f0 + 1;
        stop_last = f0 + 8;
      end

      // Orphans in every channel: acknowledged entries, and sent entries
      // whose request beat left on adp_tx. Every sent entry the model holds
      // was allocated on adp_tx by F0-1, and those that leave in F0 and F1
      // are marked as they are seen.
      for (int c = 0; c < CHANNELS; c++) begin
        // Only a carrier that could send around F0 has a beat for F0 to
        // stop. A beat stopped by an earlier fault and not yet sent again
        // has left its send queue, and may still be either way.
        if (orphan_total(c) == 0)
          burst_only_from[c] = f0 + 4;
        mark_f0[c] = f0;
        mark_carrier[c] = faults[channel_carrier[c]] && last_with_credit[channel_carrier[c]] >= f0 - 5
                          || mark_carrier[c] && tx_fresh[c] <= departed_limit[c];
        if (departed_limit[c] < tx_fresh[c])
          departed_limit[c] = tx_fresh[c];
        for (int i = 0; i < track_depth; i++)
          if (entry_state[c][i] == ENTRY_ACKED || entry_state[c][i] == ENTRY_SENT) begin
            entry_state[c][i] = ENTRY_ORPHAN;
            entry_marked[c][i] = f0 + 4;
          end
        if (poison_first_due[c] < 0) begin
          poison_first_due[c] = f0 + 24;
          poison_credit_gap[c] = 0;
        end
      end

      for (int c = 0; c < CHANNELS; c++)
        rx_obstructed[c] = f0 + 8;

      if (healthy_list.size() == 0) begin
        no_healthy = 1;
        stop_first = f0 + 1;
        stop_last = NEVER;
        irq_status |= 2;
        for (int c = 0; c < CHANNELS; c++) begin
          orphan_unsent[c] = 1;
          replay_f0[c] = -1;
        end
        return;
      end

      // Targets and rewinds
      for (int c = 0; c < CHANNELS; c++)
        if (replay_f0[c] >= 0)
          waiting_before[carrier[c]] = 1;
      for (int i = 0; i < faulted_list.size(); i++) begin
        target = healthy_list[i % healthy_list.size()];
        for (int c = 0; c < CHANNELS; c++) begin
          if (channel_carrier[c] == faulted_list[i]) begin
            carrier[c] = target;
            moved_f0[c] = f0;
            tx_next[c] = tx_retired[c] * FLIT_BEATS;
            replay_end[c] = tx_fresh[c];
            replay_f0[c] = -1;
            replay_first_beat[c] = -1;
            replay_limit[c] = 7;
            replay_six[c] = 0;
            replay_short[c] = 0;
            passed_over[c] = 0;
            if (tx_next[c] < replay_end[c]) begin
              replay_f0[c] = f0;
              if (faulted_list.size() == 1 && moved_count[target] == 0 && !waiting_before[target]
                  && log_origin[target].size() < WINDOW - 16)
                strict_channel[target] = c;
              replay_bounded[c] = log_origin[target].size() < WINDOW - 16;
              moved_count[target]++;
            end
          end
        end
      end

      // A first beat whose bus partner moves in the same F0, or has a first
      // beat of its own waiting, may wait a cycle
      for (int t = 0; t < CHANNELS; t++)
        if (strict_channel[t] >= 0 && (moved_f0[strict_channel[t] ^ 1] == f0 || replay_f0[strict_channel[t] ^ 1] >= 0
                                       && carrier[strict_channel[t] ^ 1] != t))
          strict_channel[t] = -1;

      // Six replays waiting on one module send a second first beat at F2.
      // That needs three credits counted at F0: those given up to F0-2 less
      // the beats taken. Beats taken but not yet seen on adp_tx are not
      // subtracted. A target has none where all six first beats are untaken,
      // and where one of them is taken the other five need no second grant.
      // Later credits are checked in tick. Without them the sixth first beat
      // may leave at F0+8, and such replays stay out of the latency figures.
      for (int t = 0; t < CHANNELS; t++) begin
        f0_given[t] = credits_given[t];
        f0_held[t] = credit_count(t);
        six_waiting(t, f0);
      end
    endfunction

    function void six_waiting(int t, longint f0);
      int waiting;
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (carrier[c] == t && replay_f0[c] >= 0)
          waiting++;
      if (waiting < 6)
        return;
      six_f0[t] = f0_held[t] >= 3 ? f0 : -1;
      six_given[t] = f0_given[t];
      six_held[t] = f0_held[t];
      $display("replay: six first beats waiting on module %0d, %0d adapter credits counted at F0 %0d", t, f0_held[t], f0);
      for (int c = 0; c < CHANNELS; c++)
        if (carrier[c] == t && replay_f0[c] >= 0) begin
          replay_six[c] = 1;
          if (f0_held[t] < 3)
            six_short(c);
        end
    endfunction

    function void rearm(bit [5:0] mask);
      for (int m = 0; m < CHANNELS; m++)
        if (mask[m] && module_state[m] == MODULE_FAULTED) begin
          // A re-armed module trains again, so its adapter credits restart as after reset
          module_state[m] = MODULE_UNTRAINED;
          credits_given[m] = 0;
          credit_recent[m] = 0;
          ack_wait_seq[m].delete();
          ack_wait_cycle[m].delete();
          beats_sent[m] = 0;
          seq_next[m] = 0;
          acked_seq[m] = 255;
          log_origin[m].delete();
          log_k[m].delete();
        end
    endfunction

    function void six_short(int c);
      replay_limit[c] = 8;
      replay_short[c] = 1;
    endfunction

    // Credits for the six first beats after F0: counted with the three held
    // at F0, the fourth must be given by F0+1, the fifth by F0+2 and the
    // sixth by F0+3
    function void six_credit_check();
      for (int t = 0; t < CHANNELS; t++)
        if (six_f0[t] >= 0 && now >= six_f0[t] + 1) begin
          if (six_held[t] + credits_given[t] - six_given[t] < 3 + now - six_f0[t]) begin
            $display("replay: module %0d short of adapter credit at F0+%0d for six first beats", t, now - six_f0[t]);
            for (int c = 0; c < CHANNELS; c++)
              if (carrier[c] == t && replay_six[c] && replay_f0[c] >= 0)
                six_short(c);
            six_f0[t] = -1;
          end
          else if (now >= six_f0[t] + 3)
            six_f0[t] = -1;
        end
    endfunction

    // The replay bounds hold only where the target had an adapter credit in
    // every cycle from F0. A credit may take a few cycles to reach the
    // unit's count, so those given in the last three cycles are left out.
    function bit credit_held_since(int m, longint first);
      return last_without_credit[m] < first;
    endfunction

    // Per-cycle checks that do not wait for a beat
    function void tick();
      update_blocked();
      six_credit_check();
      for (int c = 0; c < CHANNELS; c++)
        if (!fab_out_usable[c])
          rx_obstructed[c] = now;
      for (int c = 0; c < CHANNELS; c++)
        if (poison_first_due[c] >= 0) begin
          if (!fab_out_usable[c])
            poison_credit_gap[c] = 1;
          if (now >= poison_first_due[c]) begin
            if (orphan_count(c) > 0 && !poison_credit_gap[c])
              fail($sformatf("fab_out[%0d]: no poisoned response by F0+24 (cycle %0d) with %0d orphans and credits held",
                             c, poison_first_due[c], orphan_count(c)));
            poison_first_due[c] = -1;
          end
        end
      for (int m = 0; m < CHANNELS; m++) begin
        credit_recent[m] = {credit_recent[m][1:0], credit_given_now[m]};
        credit_given_now[m] = 0;
        if (credit_count(m) - $countones(credit_recent[m]) < 1)
          last_without_credit[m] = now;
        if (credit_count(m) >= 1)
          last_with_credit[m] = now;
      end
      for (int c = 0; c < CHANNELS; c++)
        if (replay_f0[c] >= 0 && replay_bounded[c] && now > replay_f0[c] + replay_limit[c]
            && credit_held_since(carrier[c], replay_f0[c])) begin
          fail($sformatf("channel %0d: replay on module %0d not started within %0d cycles of F0 %0d",
                         c, carrier[c], replay_limit[c], replay_f0[c]));
          replay_f0[c] = -1;
        end
    endfunction

    // fab_in_credit as seen in the current cycle
    function void fab_credit_seen(bit [5:0] credit);
      longint f0;
      int delay;
      if (credit != 0 && credit_stop_active())
        fail($sformatf("fab_in_credit %b during the credit stop (F1 %0d to F8 %0d)",
                       credit, stop_first, stop_last));

      // Credit stop delay, from F0 to the first cycle with every credit gated
      while (credit_stop_f0.size() > 0) begin
        f0 = credit_stop_f0[0];
        if (now <= f0)
          break;
        if (credit != 0 && now < f0 + 16)
          break;
        delay = int'(now - f0);
        $display("credit stop: fault registered in cycle %0d, every fab_in_credit gated %0d cycle after", f0, delay);
        if (delay > credit_stop_worst)
          credit_stop_worst = delay;
        credit_stop_count++;
        void'(credit_stop_f0.pop_front());
      end
    endfunction

    // ---------------------------------------------------------------
    // Transmit side
    // ---------------------------------------------------------------

    function void fab_in(int c, beat_t b);
      tx_beats[c].push_back(b);
      tx_entered[c].push_back(now);
      tx_taken[c]++;
    endfunction

    function void tx_credit(int m);
      credits_given[m]++;
      credit_given_now[m] = 1;
    endfunction

    // Allocation rule: the next free entry after the one taken last, wrapping,
    // with the lap counting the wraps. Entries whose freeing races with the
    // allocation may be taken or skipped.
    function void check_allocation(int c, longint k, logic [13:0] tf, longint entered);
      int index;
      int lap;
      int gen;
      int position;
      int expected_lap;
      beat_t request;
      bit may_take;
      longint reqno;
      longint new_lap_total;

      index = tf[13:7];
      lap = tf[6:4];
      gen = tf[3:0];
      request = tx_beats[c][k - tx_base[c]];
      if (index >= track_depth) begin
        fail($sformatf("channel %0d beat %0d: tracker index %0d beyond TRACK_DEPTH %0d", c, k, index, track_depth));
        return;
      end

      // Entries passed over must have been busy at some time in the allocation window
      position = alloc_ptr[c];
      while (position != index) begin
        if (entry_state[c][position] == ENTRY_FREE && entry_freed[c][position] < entered - 2) begin
          fail($sformatf("channel %0d beat %0d: tracker took entry %0d, but entry %0d was free since cycle %0d",
                         c, k, index, position, entry_freed[c][position]));
          break;
        end
        position = (position + 1) % track_depth;
      end
      may_take = entry_state[c][index] == ENTRY_FREE || entry_responses[c][index] > 0;
      if (!may_take)
        fail($sformatf("channel %0d beat %0d: tracker took entry %0d, which is still busy", c, k, index));
      expected_lap = index >= alloc_ptr[c] ? alloc_lap[c] : (alloc_lap[c] + 1) % 8;
      if (lap != expected_lap)
        fail($sformatf("channel %0d beat %0d: tracker entry %0d has lap %0d, expected %0d", c, k, index, lap, expected_lap));
      if (gen != entry_gen[c][index])
        fail($sformatf("channel %0d beat %0d: tracker entry %0d has generation %0d, expected %0d",
                       c, k, index, gen, entry_gen[c][index]));

      // No allocation into the lap number of a live entry eight laps older
      new_lap_total = alloc_laps_total[c] + (index < alloc_ptr[c] ? 1 : 0);
      for (int i = 0; i < track_depth; i++)
        if (i != index && entry_state[c][i] != ENTRY_FREE && entry_responses[c][i] == 0
            && entry_laps_total[c][i] <= new_lap_total - 8) begin
          fail($sformatf("channel %0d beat %0d: tracker entry %0d allocated in lap %0d while entry %0d of the same lap number is live",
                         c, k, index, lap, i));
          break;
        end

      // An entry retired by a response still in the receive path keeps its old incarnation
      if (entry_state[c][index] != ENTRY_FREE) begin
        retired_tf[c * 16384 + index * 128 + entry_lap[c][index] * 16 + entry_gen[c][index]] = 1;
        entry_responses[c][index] = 0;
      end
      if (index < alloc_ptr[c])
        alloc_laps_total[c]++;
      alloc_lap[c] = lap;
      alloc_ptr[c] = index + 1;
      if (alloc_ptr[c] == track_depth) begin
        alloc_ptr[c] = 0;
        alloc_lap[c] = (lap + 1) % 8;
        alloc_laps_total[c]++;
      end
      reqno = alloc_count[c];
      alloc_count[c]++;
      alloc_k[c] = k;
      entry_state[c][index] = orphan_unsent[c] || departed_at_fault(c, k) == 2 ? ENTRY_ORPHAN : ENTRY_SENT;
      entry_marked[c][index] = mark_f0[c] + 2 > now ? mark_f0[c] + 2 : now;
      entry_lap[c][index] = lap;
      entry_gen[c][index] = gen;
      entry_reqno[c][index] = reqno;
      entry_laps_total[c][index] = alloc_laps_total[c] - (alloc_ptr[c] == 0 ? 1 : 0);
      entry_k[c][index] = k;
      entry_responses[c][index] = 0;
      entry_request[c][index] = request;
      entry_either_until[c][index] = departed_at_fault(c, k) == 1 ? now + 300 : -1;
    endfunction

    // How the marking of the channel's latest fault takes the request in
    // beat k: 2 an orphan, since its beat was on adp_tx by F1; 1 either way,
    // for the beat that F0 stopped on its faulted carrier; 0 it stays sent.
    // Allocation happens as the beat is seen, so k at or past the limit
    // is an orphan only while the beat shows in F0 or F1.
    function int departed_at_fault(int c, longint k);
      if (mark_f0[c] < 0)
        return 0;
      if (k < departed_limit[c] || now <= mark_f0[c] + 1)
        return 2;
      if (mark_carrier[c] && k == departed_limit[c])
        return 1;
      return 0;
    endfunction

    // A beat seen on adp_tx[m]; returns its position k in the origin's
    // stream, or -1 when it is not taken as sent
    function longint tx_beat(int m, beat_t b, bit link_down);
      int o;
      longint k;
      beat_t expected;
      logic [11:0] crc;
      bit fresh;
      bit replayed;
      bit bounded;
      int latency;

      beats_sent[m]++;
      if (beats_sent[m] > credits_given[m])
        fail($sformatf("adp_tx[%0d]: beat sent without an adapter credit (%0d beats, %0d credits)",
                       m, beats_sent[m], credits_given[m]));
      if (no_healthy && now >= stop_first + 1) begin
        fail($sformatf("adp_tx[%0d]: beat sent with no healthy module left", m));
        return -1;
      end
      if (module_state[m] == MODULE_FAULTED || link_down) begin
        if (module_state[m] == MODULE_FAULTED && now >= fault_f0[m] + 2)
          fail($sformatf("adp_tx[%0d]: beat sent on a faulted module, F0 %0d", m, fault_f0[m]));
        if (module_state[m] == MODULE_FAULTED && now <= fault_f0[m] + 1)
          departed_on_faulted(m, b);
        return -1;
      end
      if (module_state[m] != MODULE_HEALTHY) begin
        fail($sformatf("adp_tx[%0d]: beat sent on an untrained module", m));
        return -1;
      end
      o = b[127:125];
      if (o >= CHANNELS) begin
        fail($sformatf("adp_tx[%0d]: origin %0d out of range", m, o));
        return -1;
      end
      if (carrier[o] != m) begin
        fail($sformatf("adp_tx[%0d]: beat of channel %0d, which module %0d carries", m, o, carrier[o]));
        return -1;
      end
      k = tx_next[o];
      if (k >= tx_taken[o]) begin
        fail($sformatf("adp_tx[%0d]: channel %0d beat %0d sent before it entered on fab_in", m, o, k));
        return -1;
      end
      expected = tx_beats[o][k - tx_base[o]];
      fresh = k >= tx_fresh[o];
      replayed = k < replay_end[o];

      if (b[116:112] != 5'((k / FLIT_BEATS) % 32) || b[111:108] != 4'(k % FLIT_BEATS))
        fail($sformatf("adp_tx[%0d]: channel %0d beat %0d has flit %0d index %0d, expected %0d %0d",
                       m, o, k, b[116:112], b[111:108], (k / FLIT_BEATS) % 32, k % FLIT_BEATS));

      if (fresh) begin
        if (k / FLIT_BEATS >= tx_retired[o] + BANK_BEATS / FLIT_BEATS)
          fail($sformatf("adp_tx[%0d]: channel %0d beat %0d sent while its bank slot holds flit %0d, not retired",
                         m, o, k, k / FLIT_BEATS - BANK_BEATS / FLIT_BEATS));
        if (expected[95:94] == KIND_REQUEST && k > alloc_k[o]) begin
          if (expected[29:16] != 0)
            fail("bench: request with a nonzero tracker field");
          check_allocation(o, k, b[29:16], tx_entered[o][k - tx_base[o]]);
          expected[29:16] = b[29:16];
          tx_beats[o][k - tx_base[o]] = expected;
        end
        latency = int'(now - tx_entered[o][k - tx_base[o]]);
        if (latency < 4)
          fail($sformatf("adp_tx[%0d]: channel %0d beat %0d left %0d cycles after fab_in, under the forward latency of 4",
                         m, o, k, latency));
        if (forward_measurable(m, o, k)) begin
          if (latency != 4)
            fail($sformatf("adp_tx[%0d]: channel %0d beat %0d forward latency %0d with the send queue empty and a credit held",
                           m, o, k, latency));
          if (latency > forward_worst)
            forward_worst = latency;
          forward_count++;
        end
        tx_fresh[o] = k + 1;
        tx_fresh_cycle[o] = now;
        if (mark_f0[o] >= 0 && now <= mark_f0[o] + 1)
          departed_limit[o] = k + 1;
      end

      if (b[95:0] != expected[95:0])
        fail($sformatf("adp_tx[%0d]: channel %0d beat %0d message %h, expected %h", m, o, k, b[95:0], expected[95:0]));

      if (k % FLIT_BEATS == FLIT_BEATS - 1) begin
        crc = 12'hFFF;
        for (longint j = k - (FLIT_BEATS - 1); j <= k; j++)
          crc = crc12_update(crc, stamp(tx_beats[o][j - tx_base[o]], o, j));
        if (b[107:96] != crc)
          fail($sformatf("adp_tx[%0d]: channel %0d flit %0d CRC %h, expected %h", m, o, k / FLIT_BEATS, b[107:96], crc));
      end
      else if (b[107:96] != 0)
        fail($sformatf("adp_tx[%0d]: channel %0d beat %0d has a CRC field %h outside beat 15", m, o, k, b[107:96]));

      if (b[124:117] != 8'(seq_next[m]))
        fail($sformatf("adp_tx[%0d]: seq %0d, expected %0d", m, b[124:117], seq_next[m]));
      seq_next[m] = (seq_next[m] + 1) % 256;

      log_origin[m].push_back(o);
      log_k[m].push_back(k);
      if (log_origin[m].size() > WINDOW)
        fail($sformatf("adp_tx[%0d]: %0d beats unacknowledged, over the window of %0d", m, log_origin[m].size(), WINDOW));

      // First replayed beat
      if (replayed && replay_f0[o] >= 0) begin
        latency = int'(now - replay_f0[o]);
        bounded = replay_bounded[o] && credit_held_since(m, replay_f0[o]);
        if (strict_channel[m] == o && bounded && latency != 3)
          fail($sformatf("channel %0d: first replayed beat on module %0d %0d cycles after F0, expected 3", o, m, latency));
        if (strict_channel[m] == o)
          strict_channel[m] = -1;
        if (bounded && latency > replay_limit[o])
          fail($sformatf("channel %0d: first replayed beat on module %0d %0d cycles after F0, over %0d",
                         o, m, latency, replay_limit[o]));
        if (bounded)
          first_beat_order(m, o);
        if (bounded && replay_short[o])
          $display("replay: channel %0d on module %0d, first beat %0d cycles after F0 (six waiting, short of adapter credit for the second, not counted)",
                   o, m, latency);
        else if (bounded)
          $display("replay: channel %0d on module %0d, first beat %0d cycles after F0, %0d beats unacknowledged", o, m,
                   latency, log_origin[m].size());
        else
          $display("replay: channel %0d on module %0d, first beat %0d cycles after F0 (target short of credit, not counted)",
                   o, m, latency);
        if (bounded && !replay_short[o]) begin
          if (latency > replay_worst)
            replay_worst = latency;
          if (replay_six[o] && latency > six_replay_worst)
            six_replay_worst = latency;
          replay_count++;
        end
        replay_first_beat[o] = now;
        replay_f0[o] = -1;
      end

      // Channels passed over on this module
      passed_over[o] = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (c != o && carrier[c] == m) begin
          if (!beat_ready(c))
            passed_over[c] = 0;
          else begin
            passed_over[c]++;
            if (passed_over[c] > passed_over_worst)
              passed_over_worst = passed_over[c];
            if (passed_over[c] > 16)
              fail($sformatf("adp_tx[%0d]: channel %0d passed over for %0d beats with beat %0d ready",
                             m, c, passed_over[c], tx_next[c]));
          end
        end

      tx_next[o] = k + 1;
      return k;
    endfunction

    // A first beat may be held back while its bus partner moves, or while
    // the partner has an older first beat of its own waiting for the bus
    function bit partner_excuse(int c);
      int p;
      p = c ^ 1;
      if (moved_f0[p] >= now - 5 && moved_f0[p] <= now - 1)
        return 1;
      return replay_f0[p] >= 0 && carrier[p] != carrier[c];
    endfunction

    // First beats on one module go oldest F0 first, then by channel
    function void first_beat_order(int m, int o);
      for (int c = 0; c < CHANNELS; c++)
        if (c != o && carrier[c] == m && replay_f0[c] >= 0 && replay_bounded[c]
            && (replay_f0[c] < replay_f0[o] || (replay_f0[c] == replay_f0[o] && c < o)) && !partner_excuse(c))
          fail($sformatf("adp_tx[%0d]: first replayed beat of channel %0d (F0 %0d) ahead of channel %0d (F0 %0d)",
                         m, o, replay_f0[o], c, replay_f0[c]));
    endfunction

    // No beat on a healthy module whose first beat waits, though it has held
    // an adapter credit and window room for a few cycles
    function void tx_idle(int m);
      bit waiting;
      if (module_state[m] != MODULE_HEALTHY || !credit_held_since(m, now - 4) || log_origin[m].size() >= WINDOW - 8)
        return;
      waiting = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (carrier[c] == m && replay_f0[c] >= 0 && replay_bounded[c] && now >= replay_f0[c] + 3 && !partner_excuse(c))
          waiting = 1;
      if (waiting)
        fail($sformatf("adp_tx[%0d]: no beat with a first replayed beat waiting and an adapter credit held", m));
    endfunction

    // A beat on adp_tx of a module faulted in this F0 or F1 has left, though
    // the model does not take it as sent; its place follows from flit and
    // index within the bank's 256 beats
    function void departed_on_faulted(int m, beat_t b);
      int o;
      longint base;
      longint k;
      o = b[127:125];
      if (o >= CHANNELS)
        return;
      base = tx_retired[o] * FLIT_BEATS;
      k = base + ((longint'(b[116:108]) - base) % 512 + 512) % 512;
      if (k >= departed_limit[o] && k < tx_taken[o])
        departed_limit[o] = k + 1;
      if (k >= replay_end[o] && k < tx_taken[o] && moved_f0[o] == fault_f0[m] && !no_healthy)
        replay_from_faulted(o, k);
    endfunction

    // The beat is sent again on the new carrier, so a channel that moved in
    // this fault replays up to it, and one whose only beats since its rewind
    // point left here starts a replay now, with the priority and the bound of
    // any other.
    function void replay_from_faulted(int o, longint k);
      int t;
      t = carrier[o];
      replay_end[o] = k + 1;
      if (replay_f0[o] >= 0 || tx_next[o] != tx_retired[o] * FLIT_BEATS || replay_first_beat[o] >= moved_f0[o])
        return;
      replay_f0[o] = moved_f0[o];
      replay_bounded[o] = log_origin[t].size() < WINDOW - 16;
      $display("replay: channel %0d replays onto module %0d from its beat of F0 %0d", o, t, moved_f0[o]);
      if (strict_channel[t] > o)
        strict_channel[t] = -1;
      six_waiting(t, moved_f0[o]);
    endfunction

    // Allocation may wait on a lap alias once a live entry is several laps old
    function bit alias_risk(int c);
      for (int i = 0; i < track_depth; i++)
        if (entry_state[c][i] != ENTRY_FREE && alloc_laps_total[c] - entry_laps_total[c][i] >= 5)
          return 1;
      return 0;
    endfunction

    // The next beat of channel c could certainly be sent now: a replayed
    // beat once its replay has run for a few cycles, or a new beat that
    // entered early enough and has bank space and a tracker entry
    function bit beat_ready(int c);
      longint k;
      k = tx_next[c];
      if (k >= tx_taken[c] || alias_risk(c))
        return 0;
      if (k < replay_end[c])
        return replay_f0[c] < 0 && replay_first_beat[c] >= 0 && now >= replay_first_beat[c] + 4;
      if (tx_fresh[c] - tx_retired[c] * FLIT_BEATS > BANK_BEATS - 32)
        return 0;
      return tx_entered[c][k - tx_base[c]] <= now - 5;
    endfunction

    // The forward latency is defined with the send queue empty and a credit
    // held; a module counts as blocked in any cycle in which its credits run
    // low, its window fills, it shares its carrier or a fault is recent
    function void update_blocked();
      bit blocked;
      for (int m = 0; m < CHANNELS; m++) begin
        blocked = module_state[m] != MODULE_HEALTHY || credit_count(m) < 5 || log_origin[m].size() > 200
                  || credit_stop_active() || now - stop_last < 16 || carrier[m] != m
                  || tx_fresh[m] - tx_retired[m] * FLIT_BEATS > BANK_BEATS - 32;
        for (int c = 0; c < CHANNELS; c++)
          if (c != m && carrier[c] == m)
            blocked = 1;

        if (!blocked && alias_risk(m))
          blocked = 1;
        if (blocked)
          last_blocked[m] = now;
      end
    endfunction

    function bit forward_measurable(int m, int o, longint k);
      longint entered;
      entered = tx_entered[o][k - tx_base[o]];
      if (k > 0 && tx_fresh_cycle[o] > entered + 3)
        return 0;
      if (last_blocked[m] >= entered - 2 || m != o)
        return 0;
      return 1;
    endfunction

    // An acknowledgement driven in cycle t is sampled in t+1 and is taken
    // here in t+2, after any fault of that cycle, so that one sampled two
    // cycles before F0 or later finds its module faulted and is ignored
    function void ack(int m, int seq);
      ack_wait_seq[m].push_back(seq);
      ack_wait_cycle[m].push_back(now);
    endfunction

    function void apply_acks();
      for (int m = 0; m < CHANNELS; m++)
        while (ack_wait_cycle[m].size() > 0 && ack_wait_cycle[m][0] <= now - 2) begin
          void'(ack_wait_cycle[m].pop_front());
          take_ack(m, ack_wait_seq[m].pop_front());
        end
    endfunction

    function void take_ack(int m, int seq);
      int step;
      int o;
      longint k;
      if (module_state[m] != MODULE_HEALTHY)
        return;
      step = (seq - acked_seq[m] + 256) % 256;
      if (step == 0)
        step = 256;
      if (step > log_origin[m].size()) begin
        if (ack_drop[m] < 65535)
          ack_drop[m]++;
        irq_status |= 4;
        return;
      end
      acked_seq[m] = seq;
      for (int i = 0; i < step; i++) begin
        o = log_origin[m].pop_front();
        k = log_k[m].pop_front();
        if (k % FLIT_BEATS == FLIT_BEATS - 1)
          retire(o, k / FLIT_BEATS);
      end
    endfunction

    function void retire(int c, longint flit);
      if (flit < tx_retired[c])
        return;
      if (flit != tx_retired[c]) begin
        fail($sformatf("model: channel %0d flit %0d acknowledged before flit %0d", c, flit, tx_retired[c]));
        return;
      end
      tx_retired[c]++;
      for (int i = 0; i < track_depth; i++)
        if (entry_state[c][i] == ENTRY_SENT && entry_k[c][i] / FLIT_BEATS == flit)
          entry_state[c][i] = ENTRY_ACKED;
      for (int j = 0; j < FLIT_BEATS; j++) begin
        void'(tx_beats[c].pop_front());
        void'(tx_entered[c].pop_front());
      end
      tx_base[c] += FLIT_BEATS;
    endfunction

    // ---------------------------------------------------------------
    // Receive side
    // ---------------------------------------------------------------

    function int live_entry(int c, logic [13:0] tf);
      int index;
      index = tf[13:7];
      if (index >= track_depth)
        return -1;
      if (entry_state[c][index] == ENTRY_FREE)
        return -1;
      if (entry_lap[c][index] != tf[6:4] || entry_gen[c][index] != tf[3:0])
        return -1;
      return index;
    endfunction

    // credit_held: the fabric has granted channel c a fab_out credit that
    // the unit can use by the time this beat could leave
    function void rx_arrival(int m, int c, longint k, beat_t b, bit credit_held);
      rx_copy_t copy;
      int index;
      copy.k = k;
      copy.beat = b;
      copy.module_id = m;
      copy.arrival = now;
      copy.unobstructed = credit_held && rx_pending[c].size() == 0 && orphan_count(c) == 0
                          && !rx_module_busy(m) && beat_ahead(k, rx_last[c]) && now - rx_arrived[m] >= 4;
      rx_arrived[m] = now;
      rx_pending[c].push_back(copy);
      rx_module[c] = m;
      if (b[95:94] == KIND_RESPONSE) begin
        index = live_entry(c, b[29:16]);
        if (index >= 0)
          entry_responses[c][index]++;
      end

      // CRC check per module and origin
      if (b[111:108] == 0) begin
        rx_crc[m][c] = 12'hFFF;
        rx_crc_index[m][c] = 0;
      end
      if (rx_crc_index[m][c] == int'(b[111:108])) begin
        rx_crc[m][c] = crc12_update(rx_crc[m][c], b);
        rx_crc_index[m][c]++;
        if (b[111:108] == 15) begin
          if (rx_crc[m][c] != b[107:96]) begin
            if (crc_err[m] < 65535)
              crc_err[m]++;
            irq_status |= 8;
          end
          rx_crc_index[m][c] = -1;
        end
      end
      else
        rx_crc_index[m][c] = -1;
    endfunction

    function bit stale_droppable(int c, beat_t b);
      int key;
      if (b[95:94] != KIND_RESPONSE)
        return 0;
      if (live_entry(c, b[29:16]) >= 0)
        return 0;
      key = c * 16384 + int'(b[29:16]);
      if (retired_tf.exists(key))
        return 0;
      return 1;
    endfunction

    function void resolve_response(int c, beat_t b);
      int index;
      int key;
      index = live_entry(c, b[29:16]);
      key = c * 16384 + int'(b[29:16]);
      if (index >= 0) begin
        entry_state[c][index] = ENTRY_FREE;
        entry_freed[c][index] = now;
        entry_responses[c][index] = 0;
      end
      else if (retired_tf.exists(key))
        retired_tf.delete(key);
      else
        fail($sformatf("fab_out[%0d]: response for tracker field %h, which names no live entry, was delivered", c, b[29:16]));
    endfunction

    // The filter compares flit numbers modulo 32: a beat is ahead of the
    // last delivered one when its flit is 1 to 16 flits further, or the same
    // flit with a higher index. After reset the last one is beat -1 (flit 31,
    // index 15).
    function bit beat_ahead(longint k, longint last);
      longint distance;
      distance = ((k >>> 4) - (last >>> 4)) % 32;
      if (distance < 0)
        distance += 32;
      if (distance == 0)
        return (k & 15) > (last & 15);
      return distance <= 16;
    endfunction

    // Copies at the head of the origin's queue that are not ahead of the
    // filter. Only the head is taken, because the filter moves as each copy
    // is checked in turn, and a copy more than 16 flits ahead can come
    // inside the window again once stale responses have moved it.
    function void drop_duplicates(int c);
      while (rx_pending[c].size() > 0 && !beat_ahead(rx_pending[c][0].k, rx_last[c])) begin
        if (dup[c] < 65535)
          dup[c]++;
        rx_pending[c].delete(0);
      end
    endfunction

    // Copies of one origin are taken in arrival order. Beats that reached a
    // module before its fault arrived before any replay that the fault
    // started, and a module that faulted earlier received its beats before
    // the replay that took them elsewhere, so arrival order is also the order
    // of the unit: faulted modules first, the earliest fault first.
    function int next_pending(int c);
      return rx_pending[c].size() > 0 ? 0 : -1;
    endfunction

    // A stale response moves the filter as a delivered beat does, so a later
    // copy of it is a duplicate
    function void drop_stale(int c, int i);
      rx_last[c] = rx_pending[c][i].k;
      rx_pending[c].delete(i);
      if (stale[c] < 65535)
        stale[c]++;
      irq_status |= 16;
    endfunction

    // Any beat that arrived on module m and is not yet delivered or dropped
    function bit rx_module_busy(int m);
      for (int o = 0; o < CHANNELS; o++)
        foreach (rx_pending[o][i])
          if (rx_pending[o][i].module_id == m)
            return 1;
      return 0;
    endfunction

    function void fab_out_beat(int c, beat_t b);
      int i;
      int latency;
      int expected_latency;
      if (b[127:96] != 0)
        fail($sformatf("fab_out[%0d]: link area %h not cleared", c, b[127:96]));
      if (is_poison(b)) begin
        poison_beat(c, b);
        return;
      end
      if (orphan_count(c) == 0)
        close_burst(c);
      forever begin
        drop_duplicates(c);
        i = next_pending(c);
        if (i < 0) begin
          fail($sformatf("fab_out[%0d]: beat %h delivered, none received", c, b[95:0]));
          return;
        end
        if (rx_pending[c][i].beat[95:0] == b[95:0])
          break;
        if (stale_droppable(c, rx_pending[c][i].beat)) begin
          drop_stale(c, i);
          continue;
        end
        fail($sformatf("fab_out[%0d]: delivered %h, expected beat %0d %h received on module %0d",
                       c, b[95:0], rx_pending[c][i].k, rx_pending[c][i].beat[95:0], rx_pending[c][i].module_id));
        rx_pending[c].delete(i);
        return;
      end
      latency = int'(now - rx_pending[c][i].arrival);
      expected_latency = (rx_pending[c][i].module_id == c) ? 4 : 5;
      if (latency < 4)
        fail($sformatf("fab_out[%0d]: beat delivered %0d cycles after adp_rx, under the receive latency of 4", c, latency));
      else if (rx_pending[c][i].unobstructed && rx_obstructed[c] < rx_pending[c][i].arrival) begin
        if (latency > expected_latency || (rx_pending[c][i].module_id == c && latency != 4))
          fail($sformatf("fab_out[%0d]: beat delivered %0d cycles after adp_rx on module %0d with a credit held and nothing waiting, over %0d",
                         c, latency, rx_pending[c][i].module_id, expected_latency));
        rx_latency_count++;
        rx_latency_origin[c]++;
        if (latency > rx_latency_worst)
          rx_latency_worst = latency;
      end
      rx_last[c] = rx_pending[c][i].k;
      rx_pending[c].delete(i);
      if (b[95:94] == KIND_RESPONSE)
        resolve_response(c, b);
      drop_duplicates(c);

      // From F4 to the end of the poison burst, fab_out carries poisoned responses only
      if (!no_healthy && now >= burst_only_from[c] && orphan_total(c) > 0)
        fail($sformatf("fab_out[%0d]: received beat delivered with %0d orphans left, %0d cycles after the fault's F0",
                       c, orphan_total(c), now - burst_only_from[c] + 4));
    endfunction

    // At the end of a run every copy left is a duplicate or a stale response
    function void drain_receive(int c);
      int i;
      drop_duplicates(c);
      while (rx_pending[c].size() > 0) begin
        i = next_pending(c);
        if (stale_droppable(c, rx_pending[c][i].beat)) begin
          drop_stale(c, i);
          drop_duplicates(c);
        end
        else begin
          fail($sformatf("channel %0d: received beat %0d %h never delivered on fab_out",
                         c, rx_pending[c][i].k, rx_pending[c][i].beat[95:0]));
          rx_pending[c].delete(i);
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // Poison
    // ---------------------------------------------------------------

    function void poison_beat(int c, beat_t b);
      int index;
      beat_t request;
      logic [13:0] tf;
      longint reqno;
      longint k;

      tf = b[29:16];
      index = tf[13:7];
      if (index >= track_depth) begin
        fail($sformatf("fab_out[%0d]: poisoned response names entry %0d", c, index));
        return;
      end

      // A request never sent can be poisoned when no healthy module is left,
      // and one that left on a faulted module in F0 or F1, or was stopped
      // there in F0, before the model sees it sent again
      if (entry_state[c][index] != ENTRY_ORPHAN || entry_lap[c][index] != tf[6:4] || entry_gen[c][index] != tf[3:0]) begin
        k = alloc_k[c] + 1;
        while (k < tx_taken[c] && tx_beats[c][k - tx_base[c]][95:94] != KIND_REQUEST)
          k++;
        if (k < tx_taken[c] && (orphan_unsent[c] || departed_at_fault(c, k) != 0)) begin
          beat_t stored;
          stored = tx_beats[c][k - tx_base[c]];
          check_allocation(c, k, tf, tx_entered[c][k - tx_base[c]]);
          stored[29:16] = tf;
          tx_beats[c][k - tx_base[c]] = stored;
          entry_request[c][index] = stored;
        end
      end

      if ((entry_state[c][index] == ENTRY_SENT || entry_state[c][index] == ENTRY_ACKED) && now <= entry_either_until[c][index]
          && entry_lap[c][index] == tf[6:4] && entry_gen[c][index] == tf[3:0]) begin
        entry_state[c][index] = ENTRY_ORPHAN;
        entry_marked[c][index] = now;
      end
      if (entry_state[c][index] != ENTRY_ORPHAN || entry_lap[c][index] != tf[6:4] || entry_gen[c][index] != tf[3:0]) begin
        fail($sformatf("fab_out[%0d]: poisoned response for entry %0d lap %0d gen %0d, which is not an orphan",
                       c, index, tf[6:4], tf[3:0]));
        return;
      end
      request = entry_request[c][index];
      if (b[95:94] != KIND_RESPONSE || b[93:86] != request[93:86] || b[85:82] != request[85:82]
          || b[77:30] != request[77:30] || b[15:12] != request[81:78] || b[11:0] != 0)
        fail($sformatf("fab_out[%0d]: poisoned response %h does not match request %h", c, b[95:0], request[95:0]));

      // Request order: every older orphan is poisoned already or has its response on the way
      reqno = entry_reqno[c][index];
      for (int i = 0; i < track_depth; i++)
        if (entry_state[c][i] == ENTRY_ORPHAN && entry_reqno[c][i] < reqno && entry_responses[c][i] == 0)
          fail($sformatf("fab_out[%0d]: entry %0d poisoned before the older orphan %0d", c, index, i));

      entry_state[c][index] = ENTRY_FREE;
      entry_gen[c][index] = (entry_gen[c][index] + 1) % 16;
      entry_freed[c][index] = now;
      entry_responses[c][index] = 0;
      if (poison[c] < 65535)
        poison[c]++;
      poison_first_due[c] = -1;
      rx_obstructed[c] = now;

      // Rate over the burst
      if (burst_first[c] < 0)
        burst_first[c] = now;
      burst_last[c] = now;
      burst_count[c]++;
      if (marked_orphans(c, now + 1) == 0)
        close_burst(c);
    endfunction

    // Orphans, including those whose response has arrived but waits behind the burst
    function int orphan_total(int c);
      int count;
      count = 0;
      for (int i = 0; i < track_depth; i++)
        if (entry_state[c][i] == ENTRY_ORPHAN)
          count++;
      return count;
    endfunction

    function int orphan_count(int c);
      int count;
      count = 0;
      for (int i = 0; i < track_depth; i++)
        if (entry_state[c][i] == ENTRY_ORPHAN && entry_responses[c][i] == 0)
          count++;
      return count;
    endfunction

    // Orphans that the gap rule and the burst count by cycle t. The model
    // takes a fault's orphans at F0-1. They join a running burst without a
    // gap only where it still sends up to F3 of that fault, so they count
    // from F4, and a burst whose last poisoned response leaves earlier ends
    // there (interface, "Orphans and poison").
    function int marked_orphans(int c, longint t);
      int count;
      count = 0;
      for (int i = 0; i < track_depth; i++)
        if (entry_state[c][i] == ENTRY_ORPHAN && entry_responses[c][i] == 0 && entry_marked[c][i] <= t)
          count++;
      return count;
    endfunction

    function void close_burst(int c);
      real rate;
      if (burst_first[c] < 0)
        return;
      if (burst_count[c] >= 4 && fab_out_credit_full) begin
        rate = real'(burst_count[c]) / real'(burst_last[c] - burst_first[c] + 1);
        if (rate < poison_rate_min)
          poison_rate_min = rate;
        poison_bursts++;
      end
      burst_first[c] = -1;
      burst_count[c] = 0;
    endfunction

    function int outstanding_orphans();
      int count;
      count = 0;
      for (int c = 0; c < CHANNELS; c++)
        for (int i = 0; i < track_depth; i++)
          if (entry_state[c][i] == ENTRY_ORPHAN)
            count++;
      return count;
    endfunction

    // ---------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------

    function logic [31:0] read_register(logic [11:0] address);
      logic [31:0] value;
      int n;
      value = 0;
      n = address[4:2];
      case (address[11:2])
        10'h000: value = 32'h4C46_5501;
        10'h001: value = {20'd0, 4'd6, 8'(track_depth)};
        10'h002: value = {6'd0, credit_stop_active(), no_healthy, 10'd0, faulted_mask(), 2'd0, healthy_mask()};
        10'h003: begin
          for (int c = 0; c < CHANNELS; c++)
            value[3*c +: 3] = 3'(carrier[c]);
        end
        10'h004: value = irq_status;
        10'h005: value = irq_enable;
        default: begin
          if (n < CHANNELS) begin
            case (address[11:5])
              7'h01: value = ack_drop[n];
              7'h02: value = stale[n];
              7'h03: value = dup[n];
              7'h04: value = crc_err[n];
              7'h05: value = poison[n];
              default: value = 0;
            endcase
          end
        end
      endcase
      return value;
    endfunction

    function void write_register(logic [11:0] address, logic [31:0] data);
      case (address[11:2])
        10'h004: irq_status &= ~int'(data[4:0]);
        10'h005: irq_enable = data[4:0];
        10'h006: rearm(data[5:0]);
        default: ;
      endcase
    endfunction

  endclass

endpackage
