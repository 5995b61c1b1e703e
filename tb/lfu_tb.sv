// Top-level testbench of the link failover unit
module lfu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lfu_ref_pkg::*;

  // Unit ports
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic [5:0] fab_in_valid;
  logic [767:0] fab_in_data;
  logic [5:0] fab_in_credit;
  logic [5:0] fab_out_valid;
  logic [767:0] fab_out_data;
  logic [5:0] fab_out_credit;
  logic [5:0] adp_tx_valid;
  logic [767:0] adp_tx_data;
  logic [5:0] adp_tx_credit;
  logic [5:0] adp_rx_valid;
  logic [767:0] adp_rx_data;
  logic [5:0] adp_rx_credit;
  logic [5:0] adp_ack_valid;
  logic [47:0] adp_ack_seq;
  logic [5:0] adp_link_up;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic sts_irq;
  logic sts_degraded;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lfu dut (.*);

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  string test_name;
  int seed;
  real period_ns;
  real reg_period_ns;
  longint cycle;
  lfu_ref_model model;
  bit clocks_ready;
  longint watchdog_cycles;
  int track_depth;
  bit verbose;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic beat_t random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void fail(string msg);
    model.fail(msg);
  endfunction

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  initial begin
    real phase;
    core_clk = 0;
    reg_clk = 0;
    clocks_ready = 0;
    cycle = 0;
    period_ns = 0.943;
    reg_period_ns = 10.0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    phase = real'($urandom % 9000) / 1000.0 + 0.5;
    clocks_ready = 1;
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(phase);
        forever begin
          #(reg_period_ns / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  end

  // ------------------------------------------------------------------
  // Reset tracking
  // ------------------------------------------------------------------

  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  int reg_high_edges;
  int core_reset_request;
  int core_reset_hold;
  realtime reg_released;
  realtime core_reset_fell;
  realtime core_reset_took;
  realtime reg_ack_rose;

  // A reset reaches the logic at the third rising edge after the port falls
  // and leaves it two edges after the port rises; register outputs stay low
  // for two further reg_clk cycles
  localparam int RESET_TAKES_EDGES = 3;
  localparam int RESET_END_EDGES = 2;
  localparam int REG_QUIET_EDGES = 4;

  // Each count is cleared at the edges of the other level, so that it is
  // already zero when the port changes at a falling clock edge
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (core_rst_n === 1'b0) begin
      core_low_edges = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges == RESET_TAKES_EDGES)
        core_reset_took = $realtime;
    end
    else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000)
        core_high_edges = core_high_edges + 1;
    end
  end

  always @(posedge reg_rst_n)
    reg_released = $realtime;

  always @(negedge core_rst_n)
    core_reset_fell = $realtime;

  logic reg_req_sampled;

  always @(posedge reg_clk) begin
    reg_req_sampled = reg_req;
    if (reg_rst_n === 1'b0) begin
      reg_low_edges = reg_low_edges + 1;
      reg_high_edges = 0;
    end
    else begin
      reg_low_edges = 0;
      if (reg_high_edges < 1000000)
        reg_high_edges = reg_high_edges + 1;
    end
  end

  // The far side drives from the first cycle after a reset ends
  function automatic bit core_running();
    return core_rst_n === 1'b1 && core_high_edges >= RESET_END_EDGES;
  endfunction

  function automatic bit reg_running();
    return reg_rst_n === 1'b1 && reg_high_edges >= RESET_END_EDGES;
  endfunction

  function automatic bit core_in_reset();
    return (core_rst_n === 1'b0 && core_low_edges >= RESET_TAKES_EDGES)
           || (core_rst_n === 1'b1 && core_high_edges < RESET_END_EDGES);
  endfunction

  function automatic bit core_outputs_reset();
    return (core_rst_n === 1'b0 && core_low_edges >= RESET_TAKES_EDGES)
           || (core_rst_n === 1'b1 && core_high_edges <= RESET_END_EDGES);
  endfunction

  function automatic bit reg_outputs_reset();
    return (reg_rst_n === 1'b0 && reg_low_edges >= RESET_TAKES_EDGES)
           || (reg_rst_n === 1'b1 && reg_high_edges < REG_QUIET_EDGES);
  endfunction

  // ------------------------------------------------------------------
  // Far-side state
  // ------------------------------------------------------------------

  // Our fabric
  int fab_credits[CHANNELS];
  int fab_send_pct[CHANNELS];
  bit fab_hold[CHANNELS];
  int fab_req_pct;
  int fab_resp_pct;
  int fab_null_pct;
  int fab_outstanding[CHANNELS];
  int fab_max_outstanding;
  logic [7:0] fab_tag[CHANNELS];
  int fab_out_held[CHANNELS];
  int fab_out_credit_pct;
  int fab_out_grants_left[CHANNELS];
  int late_requests;
  int six_worst;
  bit [1:0] six_bus_outcomes;
  beat_t watch_beat;
  bit watch_seen;
  int fab_requests_left[CHANNELS];
  int fab_beats_left[CHANNELS];
  bit slow_next[CHANNELS];
  longint slow_k[CHANNELS];
  int slow_delay;

  // Remote adapters on adp_tx
  typedef struct {
    longint due;
    int origin;
    longint k;
    beat_t beat;
  } delivery_t;

  typedef struct {
    longint due;
    int seq;
    int index;
  } ack_t;

  bit link_state[CHANNELS];
  longint link_raise_at[CHANNELS];
  bit [5:0] link_drop_request;
  int tx_credit_pct[CHANNELS];
  int tx_credit_budget[CHANNELS];
  int tx_credit_limit;
  longint tx_credit_out[CHANNELS];
  longint tx_credit_cycle[CHANNELS];
  int tx_gap_left[CHANNELS];
  int tx_gap_start_pct;
  int tx_gap_max;
  longint tx_last_gap[CHANNELS];
  delivery_t deliveries[QUEUE_SLOTS][$];
  ack_t acks_due[QUEUE_SLOTS][$];
  longint acks_ready[CHANNELS];
  longint acks_given[CHANNELS];
  int ack_newest[CHANNELS];
  bit ack_hold[CHANNELS];
  bit ack_hold_flit[CHANNELS];
  longint ack_hold_limit[CHANNELS];
  longint acks_ready_flit[CHANNELS];
  int ack_newest_flit[CHANNELS];
  int ack_delay_min;
  int ack_delay_max;
  int ack_every;
  int deliver_delay_min;
  int deliver_delay_max;
  bit injected_ack_pending[CHANNELS];
  int injected_ack_seq[CHANNELS];

  // Remote receive and remote fabric
  typedef struct {
    longint due;
    beat_t beat;
  } response_t;

  longint far_last[CHANNELS];
  longint far_duplicates[CHANNELS];
  response_t remote_responses[QUEUE_SLOTS][$];
  int response_delay_min;
  int response_delay_max;

  // Remote transmit stream on adp_rx
  typedef struct {
    longint due;
    longint flit;
    int module_id;
  } retire_t;

  beat_t rs_beats[QUEUE_SLOTS][$];
  longint rs_base[CHANNELS];
  longint rs_generated[CHANNELS];
  longint rs_next[CHANNELS];
  longint rs_retired[CHANNELS];
  logic [11:0] rs_crc[CHANNELS];
  retire_t rs_retire_due[QUEUE_SLOTS][$];
  int rs_carrier[CHANNELS];
  longint rs_replay_start[CHANNELS];
  int rs_fill_pct[CHANNELS];
  bit rs_pause[CHANNELS];
  bit rs_stop[CHANNELS];
  bit rs_filler_only[CHANNELS];
  bit rs_stop_after_stale[CHANNELS];
  longint stale_stop_k[CHANNELS];
  int stale_copies[CHANNELS];
  bit rs_corrupt_crc[CHANNELS];
  int rs_lose_flits[CHANNELS];
  longint rs_stop_after[CHANNELS];
  longint rs_replayed[CHANNELS];
  bit remote_hold[CHANNELS];
  int rs_release_on_fault[CHANNELS];
  int rs_current[CHANNELS];
  int rs_script[QUEUE_SLOTS][$];
  int rs_round_robin[CHANNELS];
  int rs_seq[CHANNELS];
  int rx_held[CHANNELS];
  int rx_send_pct;
  int rs_ack_delay_min;
  int rs_ack_delay_max;
  int rs_request_pct;
  int rs_null_pct;

  // Adapters whose links stay up through a core reset
  bit links_held_in_reset;

  // Credits returned after a core reset or a re-arm
  int credits_after_reset[CHANNELS];
  int rx_credits_after_reset[CHANNELS];
  int rx_credits_after_rearm[CHANNELS];
  longint rx_rearm_due[CHANNELS];

  // Statistics
  longint measure_start;
  longint measure_end;
  longint tx_beats_measured;
  longint rx_beats_measured;
  longint gap_eligible[CHANNELS];
  longint gap_sent[CHANNELS];
  bit gap_measure;

  function automatic void far_side_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      fab_credits[c] = 0;
      fab_outstanding[c] = 0;
      fab_tag[c] = 0;
      fab_out_held[c] = 0;
      fab_out_grants[c].delete();
      fab_out_delay[c] = 4;
      poison_due[c] = 0;
      poison_gaps[c] = 0;
      fab_out_recent[c] = 0;
      poison_first_seen[c] = -1;
      fab_out_logging[c] = 0;
      fab_out_log[c].delete();
      poison_logging[c] = 0;
      poison_log[c].delete();
      credits_after_reset[c] = 0;
      rx_credits_after_reset[c] = 0;
      rx_credits_after_rearm[c] = 0;
      rx_rearm_due[c] = NEVER;
      slow_next[c] = 0;
      slow_k[c] = -1;
      if (!links_held_in_reset)
        link_state[c] = 0;
      link_raise_at[c] = NEVER;
      tx_credit_out[c] = 0;
      tx_gap_left[c] = 0;
      tx_last_gap[c] = 0;
      tx_last_cycle[c] = -1;
      deliveries[c].delete();
      acks_due[c].delete();
      acks_ready[c] = 0;
      acks_given[c] = 0;
      ack_newest[c] = 255;
      ack_hold[c] = 0;
      ack_hold_flit[c] = 0;
      ack_hold_limit[c] = -1;
      acks_ready_flit[c] = 0;
      ack_newest_flit[c] = 255;
      injected_ack_pending[c] = 0;
      far_last[c] = -1;
      remote_responses[c].delete();
      rs_beats[c].delete();
      rs_base[c] = 0;
      rs_generated[c] = 0;
      rs_next[c] = 0;
      rs_retired[c] = 0;
      rs_crc[c] = 12'hFFF;
      rs_retire_due[c].delete();
      rs_carrier[c] = c;
      rs_replay_start[c] = 0;
      rs_pause[c] = 0;
      rs_stop[c] = 0;
      rs_filler_only[c] = 0;
      rs_stop_after_stale[c] = 0;
      stale_stop_k[c] = -1;
      stale_copies[c] = 0;
      rs_corrupt_crc[c] = 0;
      rs_lose_flits[c] = 0;
      rs_stop_after[c] = -1;
      rs_replayed[c] = 0;
      remote_hold[c] = 0;
      rs_release_on_fault[c] = -1;
      rs_current[c] = -1;
      rs_script[c].delete();
      rs_round_robin[c] = 0;
      rs_seq[c] = 0;
      rx_held[c] = 0;
    end
    link_drop_request = 0;
  endfunction

  function automatic void traffic_defaults();
    for (int c = 0; c < CHANNELS; c++) begin
      fab_send_pct[c] = 100;
      fab_hold[c] = 0;
      fab_requests_left[c] = -1;
      fab_beats_left[c] = -1;
      tx_credit_pct[c] = 100;
      tx_credit_budget[c] = -1;
      rs_fill_pct[c] = 100;
      fab_out_grants_left[c] = -1;
    end
    fab_req_pct = 20;
    fab_resp_pct = 15;
    fab_null_pct = 10;
    fab_max_outstanding = track_depth;
    fab_out_credit_pct = 100;
    slow_delay = 400;
    tx_credit_limit = 24;
    tx_gap_start_pct = 0;
    tx_gap_max = 0;
    ack_delay_min = 12;
    ack_delay_max = 30;
    ack_every = 3;
    deliver_delay_min = 2;
    deliver_delay_max = 6;
    response_delay_min = 16;
    response_delay_max = 60;
    rx_send_pct = 100;
    rs_ack_delay_min = 10;
    rs_ack_delay_max = 30;
    rs_request_pct = 15;
    rs_null_pct = 10;
  endfunction

  // ------------------------------------------------------------------
  // Beat makers
  // ------------------------------------------------------------------

  function automatic beat_t fabric_beat(int c);
    beat_t b;
    int roll;
    b = random_beat();
    b[127:96] = 0;
    roll = $urandom % 100;
    if (roll < fab_req_pct && fab_outstanding[c] < fab_max_outstanding && fab_requests_left[c] != 0) begin
      if (fab_requests_left[c] > 0)
        fab_requests_left[c]--;
      b[95:94] = KIND_REQUEST;
      b[93:86] = fab_tag[c];
      fab_tag[c] = fab_tag[c] + 1;
      b[81:78] = 4'($urandom % 15);
      b[29:16] = 0;
      fab_outstanding[c]++;
      if (model.no_healthy)
        late_requests++;
      if (slow_next[c]) begin
        slow_k[c] = model.tx_taken[c];
        slow_next[c] = 0;
      end
    end
    else if (roll < fab_req_pct + fab_resp_pct) begin
      b[95:94] = KIND_RESPONSE;
      b[81:78] = 4'($urandom % 15);
    end
    else if (roll < fab_req_pct + fab_resp_pct + fab_null_pct)
      b[95:94] = KIND_NULL;
    else
      b[95:94] = KIND_DATA;
    return b;
  endfunction

  function automatic int ready_response(int c);
    for (int i = 0; i < remote_responses[c].size(); i++)
      if (remote_responses[c][i].due <= cycle)
        return i;
    return -1;
  endfunction

  // New beat of the remote unit's channel c, stamped except for seq
  function automatic beat_t remote_beat(int c, bit filler_only);
    beat_t b;
    int roll;
    int pick;
    longint k;
    k = rs_generated[c];
    b = random_beat();
    pick = filler_only ? -1 : ready_response(c);
    if (pick >= 0) begin
      b = remote_responses[c][pick].beat;
      remote_responses[c].delete(pick);
    end
    else begin
      roll = $urandom % 100;
      if (roll < rs_request_pct) begin
        b[95:94] = KIND_REQUEST;
        b[81:78] = 4'($urandom % 15);
      end
      else if (roll < rs_request_pct + rs_null_pct)
        b[95:94] = KIND_NULL;
      else
        b[95:94] = KIND_DATA;
    end
    b[127:125] = 3'(c);
    b[124:117] = 0;
    b[116:112] = 5'((k / FLIT_BEATS) % 32);
    b[111:108] = 4'(k % FLIT_BEATS);
    b[107:96] = 0;
    if (k % FLIT_BEATS == 0)
      rs_crc[c] = 12'hFFF;
    rs_crc[c] = crc12_update(rs_crc[c], b);
    if (k % FLIT_BEATS == FLIT_BEATS - 1) begin
      b[107:96] = rs_crc[c];
      if (rs_corrupt_crc[c]) begin
        b[107:96] = rs_crc[c] ^ 12'h001;
        rs_corrupt_crc[c] = 0;
      end
    end
    rs_beats[c].push_back(b);
    rs_generated[c]++;
    return b;
  endfunction

  function automatic void remote_fabric_request(int c, longint k, beat_t request);
    response_t r;
    beat_t b;
    b = random_beat();
    b[127:96] = 0;
    b[95:94] = KIND_RESPONSE;
    b[93:86] = request[93:86];
    b[85:82] = request[85:82];
    b[81:78] = 4'($urandom % 15);
    b[29:16] = request[29:16];
    r.beat = b;
    r.due = cycle + random_range(response_delay_min, response_delay_max);
    if (k == slow_k[c])
      r.due = cycle + slow_delay;
    if (remote_hold[c])
      r.due = NEVER;
    remote_responses[c].push_back(r);
  endfunction

  // ------------------------------------------------------------------
  // Core-cycle agents; all run at the falling edge of core_clk
  // ------------------------------------------------------------------

  // In reset the unit must ignore acknowledgements and credits, so some runs drive them at random
  bit noise_in_reset;

  function automatic void drive_idle();
    fab_in_valid = 0;
    fab_out_credit = 0;
    adp_tx_credit = 0;
    adp_rx_valid = 0;
    adp_ack_valid = 0;
    if (noise_in_reset && (core_rst_n === 1'b0 || core_high_edges <= 1)) begin
      adp_ack_valid = 6'($urandom);
      adp_ack_seq = {$urandom, 16'($urandom)};
      fab_out_credit = 6'($urandom);
      adp_tx_credit = 6'($urandom);
    end
    for (int m = 0; m < CHANNELS; m++)
      adp_link_up[m] = link_state[m];
  endfunction

  function automatic void check_reset_outputs();
    bit quiet;
    quiet = core_outputs_reset();
    if (quiet && (fab_in_credit !== 0 || fab_out_valid !== 0 || fab_out_data !== 0 || adp_tx_valid !== 0
                  || adp_tx_data !== 0 || adp_rx_credit !== 0))
      fail($sformatf("core output not low in core reset, %0d edges %s (credit %b fab_out %b %s adp_tx %b %s rx_credit %b)",
                     core_rst_n === 1'b0 ? core_low_edges : core_high_edges, core_rst_n === 1'b0 ? "into it" : "after it",
                     fab_in_credit, fab_out_valid, fab_out_data !== 0 ? "with data" : "",
                     adp_tx_valid, adp_tx_data !== 0 ? "with data" : "", adp_rx_credit));
  endfunction

  function automatic void observe_fab_in_credit();
    for (int c = 0; c < CHANNELS; c++)
      if (fab_in_credit[c]) begin
        fab_credits[c]++;
        credits_after_reset[c]++;
        if (fab_credits[c] > FAB_CREDITS)
          fail($sformatf("fab_in[%0d]: fabric holds %0d credits, over %0d", c, fab_credits[c], FAB_CREDITS));
      end
    model.fab_credit_seen(fab_in_credit);
  endfunction

  // Last beat seen on each module, a faulted one included
  longint tx_last_cycle[CHANNELS];
  beat_t tx_last_beat[CHANNELS];

  function automatic void observe_adp_tx();
    beat_t b;
    longint k;
    delivery_t d;
    ack_t a;
    for (int m = 0; m < CHANNELS; m++) begin
      if (gap_measure && link_state[m] && cycle - tx_last_gap[m] > 16 && tx_credit_out[m] >= 2
          && model.carrier[m] == m && model.tx_taken[m] - model.tx_next[m] >= 3 && model.log_origin[m].size() < 200) begin
        gap_eligible[m]++;
        if (adp_tx_valid[m])
          gap_sent[m]++;
      end
      if (!adp_tx_valid[m]) begin
        if (link_state[m])
          model.tx_idle(m);
        continue;
      end
      b = adp_tx_data[m*128 +: 128];
      if (verbose)
        $display("%0d adp_tx[%0d] %h", cycle, m, b);
      tx_last_cycle[m] = cycle;
      tx_last_beat[m] = b;
      tx_credit_out[m]--;
      k = model.tx_beat(m, b, !link_state[m]);
      if (cycle >= measure_start && cycle < measure_end)
        tx_beats_measured++;
      if (!link_state[m] || k < 0)
        continue;
      d.due = cycle + random_range(deliver_delay_min, deliver_delay_max);
      d.origin = b[127:125];
      d.k = k;
      d.beat = b;
      deliveries[m].push_back(d);
      a.due = cycle + random_range(ack_delay_min, ack_delay_max);
      if (acks_due[m].size() > 0 && acks_due[m][$].due > a.due)
        a.due = acks_due[m][$].due;
      a.seq = b[124:117];
      a.index = b[111:108];
      acks_due[m].push_back(a);
    end
  endfunction

  function automatic void observe_adp_rx_credit();
    for (int m = 0; m < CHANNELS; m++)
      if (adp_rx_credit[m]) begin
        if (model.module_state[m] == MODULE_FAULTED && cycle > model.fault_f0[m] + 2 && !rearm_busy)
          fail($sformatf("adp_rx_credit[%0d] returned on a faulted module", m));
        rx_held[m]++;
        rx_credits_after_reset[m]++;
        rx_credits_after_rearm[m]++;
        if (verbose)
          $display("%0d adp_rx_credit[%0d] held %0d", cycle, m, rx_held[m]);
        if (rx_held[m] > RX_CREDITS)
          fail($sformatf("adp_rx[%0d]: adapter holds %0d credits, over %0d", m, rx_held[m], RX_CREDITS));
      end
  endfunction

  function automatic string orphan_list(int c);
    string text;
    text = "";
    for (int i = 0; i < track_depth; i++)
      if (model.entry_state[c][i] == ENTRY_ORPHAN)
        text = {text, $sformatf(" %0d", i), model.entry_responses[c][i] > 0 ? " (answered)" : ""};
    return text;
  endfunction

  // Set where a poisoned response left and orphans that the unit has marked
  // and credits remain, so that the next cycle must carry another
  bit poison_due[CHANNELS];
  int poison_gaps[CHANNELS];
  longint poison_gap_cycle[CHANNELS];
  logic [2:0] fab_out_recent[CHANNELS];
  longint poison_first_seen[CHANNELS];

  // Grant cycles of the fab_out credits held, oldest first. A beat takes the
  // oldest, so its delay from that grant bounds how soon the unit counts a
  // credit. The gap rule counts a credit once the shortest such delay has
  // passed, and four cycles after its grant until a beat has shown one. The
  // queue array is sized to a power of two because Verilator 5.046 updates a
  // queue in an array of six through one shared temporary.
  longint fab_out_grants[8][$];
  int fab_out_delay[CHANNELS];

  function automatic bit fab_out_due_credit(int c);
    return fab_out_grants[c].size() > 0 && fab_out_grants[c][0] <= cycle + 1 - fab_out_delay[c];
  endfunction

  // Received beats delivered on fab_out, for the order checks of the receive cases
  bit fab_out_logging[CHANNELS];
  beat_t fab_out_log[QUEUE_SLOTS][$];

  // Poisoned responses on fab_out by cycle, and the fewest fab_out credits
  // held meanwhile, for the burst cases
  bit poison_logging[CHANNELS];
  longint poison_log[QUEUE_SLOTS][$];
  int poison_log_credits[CHANNELS];

  function automatic void observe_fab_out();
    beat_t b;
    for (int c = 0; c < CHANNELS; c++) begin
      if (poison_logging[c] && fab_out_held[c] < poison_log_credits[c])
        poison_log_credits[c] = fab_out_held[c];
      if (poison_due[c] && !(fab_out_valid[c] && is_poison(fab_out_data[c*128 +: 128]))) begin
        poison_gaps[c]++;
        poison_gap_cycle[c] = cycle;
        fail($sformatf("fab_out[%0d]: poisoned responses paused with orphans%s left and %0d credits held",
                       c, orphan_list(c), fab_out_held[c]));
      end
      poison_due[c] = 0;
      if (!fab_out_valid[c])
        continue;
      b = fab_out_data[c*128 +: 128];
      if (verbose)
        $display("%0d fab_out[%0d] %h", cycle, c, b);
      if (is_poison(b) && poison_first_seen[c] < 0)
        poison_first_seen[c] = cycle;
      if (is_poison(b) && poison_logging[c])
        poison_log[c].push_back(cycle);
      if (fab_out_held[c] == 0)
        fail($sformatf("fab_out[%0d]: beat sent without a fabric credit", c));
      else begin
        fab_out_held[c]--;
        if (cycle - fab_out_grants[c][0] < fab_out_delay[c])
          fab_out_delay[c] = int'(cycle - fab_out_grants[c][0]);
        void'(fab_out_grants[c].pop_front());
      end
      if (fab_out_grants[c].size() != fab_out_held[c])
        fail($sformatf("bench: fab_out[%0d] holds %0d credits and %0d grant cycles", c, fab_out_held[c],
                       fab_out_grants[c].size()));
      model.fab_out_beat(c, b);
      if (fab_out_logging[c] && !is_poison(b))
        fab_out_log[c].push_back(b);
      if (b[95:94] == KIND_RESPONSE) begin
        if (fab_outstanding[c] == 0)
          fail($sformatf("fab_out[%0d]: response with no request outstanding", c));
        else
          fab_outstanding[c]--;
      end
    end
  endfunction

  function automatic void far_receive(int origin, longint k, beat_t b);
    if (k <= far_last[origin]) begin
      far_duplicates[origin]++;
      return;
    end
    far_last[origin] = k;
    if (b[95:94] == KIND_REQUEST)
      remote_fabric_request(origin, k, b);
  endfunction

  function automatic void adapters_deliver();
    delivery_t d;
    for (int m = 0; m < CHANNELS; m++)
      while (deliveries[m].size() > 0 && deliveries[m][0].due <= cycle) begin
        d = deliveries[m].pop_front();
        far_receive(d.origin, d.k, d.beat);
      end
  endfunction

  function automatic void remote_retire();
    retire_t r;
    for (int c = 0; c < CHANNELS; c++)
      while (rs_retire_due[c].size() > 0 && rs_retire_due[c][0].due <= cycle) begin
        r = rs_retire_due[c].pop_front();
        if (!link_state[r.module_id] || r.flit != rs_retired[c])
          continue;
        rs_retired[c]++;
        for (int j = 0; j < FLIT_BEATS; j++)
          void'(rs_beats[c].pop_front());
        rs_base[c] += FLIT_BEATS;
      end
  endfunction

  // Both units take the same targets, so the remote unit follows our carrier map
  function automatic void remote_failover(bit [5:0] faults);
    int old_carrier;
    for (int c = 0; c < CHANNELS; c++) begin
      old_carrier = rs_carrier[c];
      if (!faults[old_carrier])
        continue;
      rs_carrier[c] = model.no_healthy ? -1 : model.carrier[c];
      rs_retire_due[c].delete();
      if (rs_lose_flits[c] > 0 && rs_next[c] == rs_generated[c] && rs_generated[c] % FLIT_BEATS == 0) begin
        // Everything delivered so far is acknowledged, then whole flits are lost in the adapter
        while (rs_retired[c] * FLIT_BEATS < rs_generated[c]) begin
          rs_retired[c]++;
          for (int j = 0; j < FLIT_BEATS; j++)
            void'(rs_beats[c].pop_front());
          rs_base[c] += FLIT_BEATS;
        end
        for (int f = 0; f < rs_lose_flits[c]; f++) begin
          for (int j = 0; j < FLIT_BEATS; j++)
            void'(remote_beat(c, 1));
          rs_retired[c]++;
          for (int j = 0; j < FLIT_BEATS; j++)
            void'(rs_beats[c].pop_front());
          rs_base[c] += FLIT_BEATS;
        end
        rs_next[c] = rs_generated[c];
        rs_lose_flits[c] = 0;
      end
      rs_next[c] = rs_retired[c] * FLIT_BEATS;
      rs_replay_start[c] = cycle + random_range(3, 8);

      // A held response offered k cycles after F0 on the new carrier
      if (rs_release_on_fault[c] >= 0) begin
        rs_replay_start[c] = cycle + 1;
        foreach (remote_responses[c][i])
          remote_responses[c][i].due = cycle + 1 + rs_release_on_fault[c];
        rs_release_on_fault[c] = -1;
      end
    end
    for (int m = 0; m < CHANNELS; m++)
      if (faults[m]) begin
        rs_current[m] = -1;
        rs_script[m].delete();
        deliveries[m].delete();
        acks_due[m].delete();
      end
  endfunction

  function automatic void apply_link_changes();
    bit [5:0] drops;
    drops = link_drop_request & {link_state[5], link_state[4], link_state[3], link_state[2], link_state[1], link_state[0]};
    link_drop_request = 0;
    if (drops != 0) begin
      for (int m = 0; m < CHANNELS; m++)
        if (drops[m]) begin
          link_state[m] = 0;
          link_raise_at[m] = NEVER;
        end
      model.link_low(drops);
      remote_failover(drops);
      if (verbose)
        $display("%0d link down %b, carriers %0d %0d %0d %0d %0d %0d", cycle, drops, model.carrier[0], model.carrier[1],
                 model.carrier[2], model.carrier[3], model.carrier[4], model.carrier[5]);
    end
    for (int m = 0; m < CHANNELS; m++) begin
      if (!link_state[m] && cycle >= link_raise_at[m]) begin
        link_state[m] = 1;
        link_raise_at[m] = NEVER;
      end
      if (link_state[m])
        model.link_high(m);
    end
  endfunction

  function automatic void drive_fab_in();
    beat_t b;
    fab_in_valid = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (fab_credits[c] == 0 || fab_hold[c] || fab_beats_left[c] == 0 || !chance(fab_send_pct[c]))
        continue;
      if (fab_beats_left[c] > 0)
        fab_beats_left[c]--;
      b = fabric_beat(c);
      fab_in_data[c*128 +: 128] = b;
      fab_in_valid[c] = 1;
      if (verbose)
        $display("%0d fab_in[%0d] %h", cycle, c, b);
      fab_credits[c]--;
      model.fab_in(c, b);
    end
  endfunction

  function automatic void drive_fab_out_credit();
    fab_out_credit = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (fab_out_held[c] < 31 && fab_out_grants_left[c] != 0 && chance(fab_out_credit_pct)) begin
        fab_out_credit[c] = 1;
        fab_out_held[c]++;
        fab_out_grants[c].push_back(cycle);
        if (fab_out_grants_left[c] > 0)
          fab_out_grants_left[c]--;
      end
      fab_out_recent[c] = {fab_out_recent[c][1:0], fab_out_credit[c]};
    end
  endfunction

  function automatic void drive_adp_tx_credit();
    adp_tx_credit = 0;
    for (int m = 0; m < CHANNELS; m++) begin
      if (!link_state[m])
        continue;
      if (tx_gap_left[m] > 0) begin
        tx_gap_left[m]--;
        tx_last_gap[m] = cycle;
        continue;
      end
      if (tx_gap_max > 0 && chance(tx_gap_start_pct)) begin
        tx_gap_left[m] = random_range(1, tx_gap_max);
        tx_last_gap[m] = cycle;
        continue;
      end
      if (tx_credit_out[m] < tx_credit_limit && tx_credit_budget[m] != 0 && chance(tx_credit_pct[m])) begin
        adp_tx_credit[m] = 1;
        tx_credit_cycle[m] = cycle;
        tx_credit_out[m]++;
        if (tx_credit_budget[m] > 0)
          tx_credit_budget[m]--;
        model.tx_credit(m);
      end
    end
  endfunction

  function automatic void drive_acks();
    ack_t a;
    adp_ack_valid = 0;
    for (int m = 0; m < CHANNELS; m++) begin
      if (!link_state[m])
        continue;
      while (acks_due[m].size() > 0 && acks_due[m][0].due <= cycle) begin
        a = acks_due[m].pop_front();
        ack_newest[m] = a.seq;
        acks_ready[m]++;
        if (a.index == FLIT_BEATS - 1) begin
          ack_newest_flit[m] = a.seq;
          acks_ready_flit[m] = acks_ready[m];
        end
      end
      if (!ack_hold_flit[m])
        ack_hold_limit[m] = -1;
      else begin
        // Acknowledge up to the last whole flit ready when the hold began, then hold
        if (ack_hold_limit[m] < 0 && acks_ready_flit[m] >= acks_given[m])
          ack_hold_limit[m] = acks_ready_flit[m];
        if (ack_hold_limit[m] == acks_ready_flit[m] && acks_ready_flit[m] > acks_given[m]) begin
          adp_ack_valid[m] = 1;
          adp_ack_seq[m*8 +: 8] = 8'(ack_newest_flit[m]);
          acks_given[m] = acks_ready_flit[m];
          model.ack(m, ack_newest_flit[m]);
        end
        continue;
      end
      if (injected_ack_pending[m]) begin
        adp_ack_valid[m] = 1;
        adp_ack_seq[m*8 +: 8] = 8'(injected_ack_seq[m]);
        model.ack(m, injected_ack_seq[m]);
        injected_ack_pending[m] = 0;
        continue;
      end
      if (acks_ready[m] > acks_given[m] && !ack_hold[m] && (cycle % ack_every) == (m % ack_every)) begin
        adp_ack_valid[m] = 1;
        adp_ack_seq[m*8 +: 8] = 8'(ack_newest[m]);
        acks_given[m] = acks_ready[m];
        model.ack(m, ack_newest[m]);
      end
    end
  endfunction

  function automatic int remote_pick(int m);
    int c;

    // A script sends the listed origins in turn, beat by beat, stopped or not
    if (rs_script[m].size() > 0) begin
      c = rs_script[m][0];
      return rs_carrier[c] == m ? c : -1;
    end

    c = rs_current[m];
    if (c >= 0) begin
      if (rs_carrier[c] != m || rs_stop[c])
        return -1;
      if (rs_next[c] < rs_generated[c] || ready_response(c) >= 0 || chance(rs_fill_pct[c]) || rs_pause[c]
          || rs_fill_pct[c] == 0)
        return c;
      return -1;
    end
    for (int i = 0; i < CHANNELS; i++) begin
      c = (rs_round_robin[m] + i) % CHANNELS;
      if (rs_carrier[c] == m && !rs_stop[c] && rs_next[c] < rs_generated[c] && cycle >= rs_replay_start[c])
        return c;
    end
    for (int i = 0; i < CHANNELS; i++) begin
      c = (rs_round_robin[m] + i) % CHANNELS;
      if (rs_carrier[c] == m && !rs_stop[c] && cycle >= rs_replay_start[c] && !rs_pause[c]
          && (ready_response(c) >= 0 || chance(rs_fill_pct[c])))
        return c;
    end
    return -1;
  endfunction

  function automatic void drive_adp_rx();
    int c;
    longint k;
    beat_t b;
    retire_t r;
    bit fresh;
    adp_rx_valid = 0;
    for (int m = 0; m < CHANNELS; m++) begin
      if (!link_state[m] || rx_held[m] == 0 || !chance(rx_send_pct))
        continue;
      c = remote_pick(m);
      if (c < 0)
        continue;
      // The new beat is made in a statement of its own: Verilator turns an
      // if/else that assigns one variable into a select and would make it always
      k = rs_next[c];
      fresh = k >= rs_generated[c];
      if (fresh)
        void'(remote_beat(c, rs_pause[c] || rs_filler_only[c]));
      else
        rs_replayed[c]++;
      b = rs_beats[c][k - rs_base[c]];
      rs_next[c] = k + 1;
      b[124:117] = 8'(rs_seq[m]);
      rs_seq[m] = (rs_seq[m] + 1) % 256;
      if (k % FLIT_BEATS == FLIT_BEATS - 1) begin
        rs_current[m] = -1;
        rs_round_robin[m] = (c + 1) % CHANNELS;
        r.due = cycle + random_range(rs_ack_delay_min, rs_ack_delay_max);
        r.flit = k / FLIT_BEATS;
        r.module_id = m;
        rs_retire_due[c].push_back(r);
      end
      else
        rs_current[m] = c;
      adp_rx_data[m*128 +: 128] = b;
      adp_rx_valid[m] = 1;
      if (verbose)
        $display("%0d adp_rx[%0d] %h", cycle, m, b);
      rx_held[m]--;
      if (rs_script[m].size() > 0)
        void'(rs_script[m].pop_front());
      model.rx_arrival(m, c, k, b, fab_out_held[c] - $countones(fab_out_recent[c]) >= 1);

      // Stop the channel right after a new stale response, so that the
      // far side's replay sends it again before anything newer
      if (k == stale_stop_k[c])
        stale_copies[c]++;
      if (b[95:0] == watch_beat[95:0])
        watch_seen = 1;
      if (k == rs_stop_after[c]) begin
        rs_stop[c] = 1;
        rs_stop_after[c] = -1;
      end
      if (rs_stop_after_stale[c] && fresh && model.stale_droppable(c, b)) begin
        rs_stop[c] = 1;
        rs_stop_after_stale[c] = 0;
        stale_stop_k[c] = k;
        stale_copies[c] = 1;
      end
      if (cycle >= measure_start && cycle < measure_end)
        rx_beats_measured++;
    end
  endfunction

  // Register access window: every value the model takes while an access is open
  bit reg_watch;
  logic [11:0] reg_watch_address;
  logic [31:0] reg_seen[$];

  // sts_degraded follows the core state through the synchronizers
  bit degraded_model;
  realtime degraded_changed;
  realtime irq_enable_changed;
  bit irq_enable_busy;
  bit rearm_busy;

  function automatic void refresh_degraded();
    if (degraded_model != (model.faulted_mask() != 0)) begin
      degraded_model = model.faulted_mask() != 0;
      degraded_changed = $realtime;
    end
  endfunction

  function automatic void core_cycle();
    logic [31:0] value;
    model.now = cycle;

    if (core_reset_request > 0) begin
      core_rst_n = 0;
      core_reset_hold = core_reset_request;
      core_reset_request = 0;
      far_side_reset();
      model.reset();
      core_low_edges = 0;
      irq_enable_changed = $realtime;
    end
    else if (core_rst_n === 1'b0 && core_reset_hold > 0) begin
      if (core_low_edges >= core_reset_hold) begin
        core_rst_n = 1;
        core_high_edges = 0;
        core_reset_hold = 0;
      end
    end

    check_reset_outputs();
    refresh_degraded();
    if (reg_watch) begin
      value = model.read_register(reg_watch_address);
      if (reg_seen.size() == 0 || reg_seen[$] != value)
        reg_seen.push_back(value);
    end
    if (!core_running()) begin
      drive_idle();
      return;
    end

    observe_fab_in_credit();
    observe_adp_tx();
    observe_adp_rx_credit();
    observe_fab_out();

    // Every channel and module grants its initial credits one per cycle after a reset
    if (core_high_edges == 3 + 16)
      for (int c = 0; c < CHANNELS; c++)
        if (credits_after_reset[c] < FAB_CREDITS || rx_credits_after_reset[c] < RX_CREDITS)
          fail($sformatf("channel %0d: %0d fab_in and %0d adp_rx credits in the 16 cycles after reset",
                         c, credits_after_reset[c], rx_credits_after_reset[c]));

    // A re-armed module grants its adp_rx credits afresh once its receive queue is empty
    for (int m = 0; m < CHANNELS; m++)
      if (cycle == rx_rearm_due[m]) begin
        if (model.module_state[m] != MODULE_FAULTED && rx_credits_after_rearm[m] < RX_CREDITS)
          fail($sformatf("adp_rx_credit[%0d]: %0d credits granted in the 300 cycles after a re-arm, expected %0d",
                         m, rx_credits_after_rearm[m], RX_CREDITS));
        rx_rearm_due[m] = NEVER;
      end

    adapters_deliver();
    remote_retire();
    apply_link_changes();
    model.apply_acks();

    drive_fab_in();
    drive_fab_out_credit();
    drive_adp_tx_credit();
    drive_adp_rx();
    drive_acks();
    for (int m = 0; m < CHANNELS; m++)
      adp_link_up[m] = link_state[m];
    // Credits of the last three cycles are left out, since the unit may not count them yet
    for (int c = 0; c < CHANNELS; c++)
      model.fab_out_usable[c] = fab_out_held[c] - $countones(fab_out_recent[c]) >= 1;
    model.tick();
    for (int c = 0; c < CHANNELS; c++)
      poison_due[c] = fab_out_valid[c] && is_poison(fab_out_data[c*128 +: 128]) && model.marked_orphans(c, cycle + 1) > 0
                      && fab_out_due_credit(c);
    if (verbose && core_high_edges <= RESET_END_EDGES + 2)
      $display("%0d core reset released %0d edges ago: fab_out_credit %b adp_tx_credit %b adp_rx_valid %b fab_in_valid %b link %b",
               cycle, core_high_edges, fab_out_credit, adp_tx_credit, adp_rx_valid, fab_in_valid, adp_link_up);

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (model.errors > 5000)
      finish_run();
  endfunction

  always @(negedge core_clk)
    if (clocks_ready && model != null)
      core_cycle();

  // ------------------------------------------------------------------
  // Register port, on reg_clk
  // ------------------------------------------------------------------

  bit reg_abort;
  bit reg_port_reset_seen;
  logic reg_ack_last;
  logic [31:0] reg_rdata_held;

  // Port rules checked on every falling edge of reg_clk
  always @(negedge reg_clk) begin
    if (clocks_ready && model != null) begin
      if (verbose)
        $display("%0d reg rst_n %b edges %0d/%0d req %b ack %b rdata %h irq %b degraded %b", cycle, reg_rst_n,
                 reg_low_edges, reg_high_edges, reg_req, reg_ack, reg_rdata, sts_irq, sts_degraded);
      if (reg_outputs_reset() && (reg_port_reset_seen || reg_rst_n === 1'b0) && (reg_ack !== 0 || reg_rdata !== 0 || sts_irq !== 0 || sts_degraded !== 0))
        fail($sformatf("register outputs not low in register reset, %0d edges %s (ack %b rdata %h irq %b degraded %b)",
                       reg_rst_n === 1'b0 ? reg_low_edges : reg_high_edges, reg_rst_n === 1'b0 ? "into it" : "after it",
                       reg_ack, reg_rdata, sts_irq, sts_degraded));
      if (reg_rst_n === 1'b1 && reg_high_edges >= REG_QUIET_EDGES && reg_port_reset_seen) begin
        if (reg_ack === 1'b1 && reg_ack_last !== 1'b1 && reg_req_sampled !== 1'b1)
          fail("reg_ack raised with no request");
        if (reg_ack === 1'b1 && reg_ack_last === 1'b1 && reg_rdata !== reg_rdata_held)
          fail("reg_rdata changed while reg_ack is high");
        if (sts_degraded !== degraded_model && !rearm_busy && $realtime - degraded_changed > 3.5 * reg_period_ns + 4 * period_ns
            && $realtime - reg_released > 4.5 * reg_period_ns)
          fail($sformatf("sts_degraded %b, the core state has been %b since %0t", sts_degraded, degraded_model, degraded_changed));
        if (sts_irq === 1'b1 && model.irq_enable == 0 && !irq_enable_busy
            && $realtime - irq_enable_changed > 3.5 * reg_period_ns + 4 * period_ns)
          fail("sts_irq high with every interrupt disabled");
      end
      reg_ack_last = reg_ack;
      reg_rdata_held = reg_rdata;
    end
  end

  // reg_ack may rise in a core reset only for an access that the core did
  // before it, within three reg_clk cycles of the reset taking effect, which
  // is the span the specification gives for the acknowledge of a read
  // ("Resets"). A later rise acknowledges an access made while the core is in
  // reset.
  always @(posedge reg_ack) begin
    reg_ack_rose = $realtime;
    if (clocks_ready && model != null && core_in_reset() && reg_rst_n === 1'b1
        && $realtime - core_reset_took > 3.0 * reg_period_ns + 0.01)
      fail($sformatf("reg_ack rose %0.1f ns into a core reset", $realtime - core_reset_took));
  end

  // Register agent: one process performs every access, so that the
  // handshake code exists once
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit watch;
  } reg_command_t;

  reg_command_t reg_commands[$];
  int reg_issued;
  int reg_completed;
  logic [31:0] reg_result;
  bit reg_result_done;

  initial begin
    reg_command_t command;
    reg_issued = 0;
    reg_completed = 0;
    wait (clocks_ready);
    forever begin
      while (reg_commands.size() == 0)
        @(negedge reg_clk);
      command = reg_commands.pop_front();
      reg_perform(command);
      reg_completed++;
    end
  end

  task automatic reg_perform(reg_command_t command);
    int wait_count;
    reg_result_done = 0;
    reg_result = 0;
    while (!reg_running())
      @(negedge reg_clk);
    if (command.watch) begin
      reg_seen.delete();
      reg_watch_address = command.address;
      reg_watch = 1;
    end
    reg_req = 1;
    reg_write = command.write;
    reg_addr = command.address;
    reg_wdata = command.data;
    if (command.write && command.address[11:2] == 10'h005)
      irq_enable_busy = 1;
    if (command.write && command.address[11:2] == 10'h006) begin
      rearm_busy = 1;
      for (int m = 0; m < CHANNELS; m++)
        if (command.data[m] && model.module_state[m] == MODULE_FAULTED) begin
          rx_held[m] = 0;
          rx_credits_after_rearm[m] = 0;
        end
    end
    wait_count = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      wait_count++;
      if (reg_abort || reg_rst_n !== 1'b1) begin
        reg_req = 0;
        reg_watch = 0;
        irq_enable_busy = 0;
        rearm_busy = 0;
        return;
      end
      if (wait_count > 400) begin
        fail($sformatf("register access to %h not acknowledged", command.address));
        reg_req = 0;
        reg_watch = 0;
        return;
      end
    end
    reg_result = reg_rdata;
    reg_watch = 0;
    if (command.write) begin
      model.write_register(command.address, command.data);
      if (command.address[11:2] == 10'h005) begin
        irq_enable_changed = $realtime;
        irq_enable_busy = 0;
      end
      if (command.address[11:2] == 10'h006) begin
        rearmed(command.data[5:0]);
        refresh_degraded();
        rearm_busy = 0;
      end
    end
    reg_req = 0;
    wait_count = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      wait_count++;
      if (reg_rst_n !== 1'b1)
        break;
      if (wait_count > 400) begin
        fail($sformatf("register access to %h: reg_ack not dropped", command.address));
        break;
      end
    end
    reg_result_done = 1;
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done, input bit watch = 0);
    reg_command_t command;
    int id;
    command.write = write;
    command.address = address;
    command.data = data;
    command.watch = watch;
    reg_issued++;
    id = reg_issued;
    reg_commands.push_back(command);
    wait (reg_completed >= id);
    rdata = reg_result;
    done = reg_result_done;
  endtask

  // A read checked against every value the model held while the access was open
  function automatic void reg_compare(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    bit matched;
    reg_seen.push_back(model.read_register(address));
    matched = 0;
    foreach (reg_seen[i])
      if (((reg_seen[i] ^ value) & mask) == 0)
        matched = 1;
    if (!matched)
      fail($sformatf("register %h read %h, expected %h", address, value, reg_seen[0]));
  endfunction

  task automatic reg_check(input logic [11:0] address, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit done;
    reg_access(0, address, 0, value, done, 1);
    if (done)
      reg_compare(address, value, mask);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit done;
    reg_access(0, address, 0, value, done);
  endtask

  task automatic reg_write_task(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1, address, data, ignored, done);
  endtask

  // IRQ_ENABLE after a write that met a core reset ("Resets"). The reset
  // clears a write acknowledged before it, and a write acknowledged after the
  // reset took effect is done after the reset. Between one core cycle before
  // the port fell and the reset taking effect, reg_ack and the reset race, so
  // either value is accepted there.
  function automatic bit reset_write_kept(logic [31:0] value, logic [31:0] written, realtime acknowledged,
                                         output logic [31:0] expected);
    if (acknowledged < core_reset_fell - period_ns)
      expected = 0;
    else if (acknowledged > core_reset_took)
      expected = written;
    else
      expected = value == 0 ? 0 : written;
    return value == expected;
  endfunction

  // A re-armed module trains again; its adapter starts afresh
  function automatic void rearmed(bit [5:0] mask);
    for (int m = 0; m < CHANNELS; m++)
      if (mask[m] && !link_state[m] && model.module_state[m] == MODULE_UNTRAINED) begin
        rs_seq[m] = 0;
        tx_credit_out[m] = 0;
        tx_gap_left[m] = 0;
        acks_ready[m] = 0;
        acks_given[m] = 0;
        ack_newest[m] = 255;
        ack_hold[m] = 0;
        ack_hold_flit[m] = 0;
        acks_ready_flit[m] = 0;
        ack_newest_flit[m] = 255;
        acks_due[m].delete();
        deliveries[m].delete();
        link_raise_at[m] = cycle + random_range(8, 30);
        rx_rearm_due[m] = cycle + 300;
      end
  endfunction

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_running();
    while (!core_running())
      @(posedge core_clk);
  endtask

  task automatic core_reset(int length);
    core_reset_request = length;
    @(posedge core_clk);
    while (core_reset_request != 0 || core_rst_n !== 1'b1)
      @(posedge core_clk);
    wait_core_running();
  endtask

  task automatic train_links(int low, int high);
    for (int m = 0; m < CHANNELS; m++)
      if (!link_state[m])
        link_raise_at[m] = cycle + random_range(low, high);
  endtask

  task automatic wait_links_up(bit [5:0] mask);
    int count;
    count = 0;
    while ((model.healthy_mask() & mask) != mask) begin
      @(posedge core_clk);
      count++;
      if (count > 2000) begin
        fail("links did not train");
        return;
      end
    end
    cycles(4);
  endtask

  // Opening of every run: both resets, configuration read, links trained
  task automatic start_unit(int link_low, int link_high);
    logic [31:0] value;
    reg_rst_n = 0;
    core_reset_request = 12;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    wait_core_running();
    while (!reg_running())
      @(posedge reg_clk);
    reg_read(12'h004, value);
    if (value[11:8] != 4'd6)
      fail($sformatf("CONFIG reads %h: CHANNELS is not 6", value));
    if (value[7:0] < 64 || value[7:0] > 128)
      fail($sformatf("CONFIG reads %h: TRACK_DEPTH %0d outside 64 to 128", value, value[7:0]));
    else
      track_depth = value[7:0];
    model.track_depth = track_depth;
    fab_max_outstanding = track_depth;
    reg_check(12'h000);
    train_links(link_low, link_high);
    wait_links_up(6'h3F);
  endtask

  task automatic restart_unit(int length);
    core_reset(length);
    train_links(4, 40);
    wait_links_up(6'h3F);
  endtask

  // A fault on the modules in mask: acknowledgements stop eight cycles before the link drops
  task automatic fault(bit [5:0] mask);
    for (int m = 0; m < CHANNELS; m++)
      if (mask[m])
        ack_hold[m] = 1;
    cycles(8);
    link_drop_request = mask;
    cycles(2);
  endtask

  // The faulted module may still return adp_rx credits up to F0+2, which
  // the adapter must not count against the fresh ones, so the write waits
  task automatic rearm(bit [5:0] mask);
    for (int m = 0; m < CHANNELS; m++)
      while (mask[m] && cycle <= model.fault_f0[m] + 2)
        cycles(1);
    reg_write_task(12'h018, {26'd0, mask});
    wait_links_up(mask);
  endtask

  // Stop new traffic, let every request and beat complete, then compare the counters
  // Quiesce requests are served by one process, so that its code exists once
  int quiesce_requested;
  int quiesce_served;
  int quiesce_limit;

  initial begin
    quiesce_requested = 0;
    quiesce_served = 0;
    wait (clocks_ready);
    forever begin
      wait (quiesce_requested > quiesce_served);
      quiesce_body(quiesce_limit);
      quiesce_served++;
    end
  end

  task automatic quiesce(int limit);
    quiesce_limit = limit;
    quiesce_requested++;
    wait (quiesce_served == quiesce_requested);
  endtask

  task automatic quiesce_body(int limit);
    int count;
    bit busy;
    int saved_fill[CHANNELS];
    int saved_send[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      saved_fill[c] = rs_fill_pct[c];
      saved_send[c] = fab_send_pct[c];
      fab_send_pct[c] = 0;
      rs_fill_pct[c] = 0;
    end
    count = 0;
    forever begin
      @(posedge core_clk);
      count++;
      busy = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (fab_outstanding[c] != 0)
          busy = 1;
        if (!model.no_healthy && (remote_responses[c].size() != 0 || model.tx_next[c] < model.tx_taken[c]))
          busy = 1;
        if (rs_carrier[c] >= 0 && rs_next[c] < rs_generated[c])
          busy = 1;
        if (model.outstanding_orphans() != 0)
          busy = 1;
        if (link_state[c] && (deliveries[c].size() != 0 || acks_due[c].size() != 0 || acks_ready[c] != acks_given[c]))
          busy = 1;
      end
      if (!busy)
        break;
      if (count > limit) begin
        for (int c = 0; c < CHANNELS; c++)
          fail($sformatf("did not drain: channel %0d outstanding %0d responses %0d tx %0d/%0d rx %0d/%0d orphans %0d",
                         c, fab_outstanding[c], remote_responses[c].size(), model.tx_next[c], model.tx_taken[c],
                         rs_next[c], rs_generated[c], model.outstanding_orphans()));
        break;
      end
    end
    cycles(60);
    for (int c = 0; c < CHANNELS; c++)
      model.drain_receive(c);
    check_counters();
    for (int c = 0; c < CHANNELS; c++) begin
      rs_fill_pct[c] = saved_fill[c];
      fab_send_pct[c] = saved_send[c];
    end
  endtask

  task automatic check_counters();
    logic [31:0] stale_value;
    logic [31:0] dup_value;
    for (int c = 0; c < CHANNELS; c++) begin
      reg_read(12'h040 + 12'(4 * c), stale_value);
      reg_read(12'h060 + 12'(4 * c), dup_value);
      if (stale_value != model.stale[c] || dup_value != model.dup[c])
        fail($sformatf("channel %0d: STALE %0d and DUP %0d, expected %0d and %0d",
                       c, stale_value, dup_value, model.stale[c], model.dup[c]));
      reg_check(12'h0A0 + 12'(4 * c));
      reg_check(12'h020 + 12'(4 * c));
      reg_check(12'h080 + 12'(4 * c));
    end
    reg_check(12'h008);
    reg_check(12'h00C);
    reg_check(12'h010);
    reg_check(12'h014);
    if (!model.no_healthy)
      for (int c = 0; c < CHANNELS; c++)
        if (fab_credits[c] != FAB_CREDITS)
          fail($sformatf("fab_in[%0d]: fabric holds %0d credits when idle, expected %0d", c, fab_credits[c], FAB_CREDITS));
    for (int m = 0; m < CHANNELS; m++)
      if (model.module_state[m] == MODULE_HEALTHY && rx_held[m] != RX_CREDITS)
        fail($sformatf("adp_rx[%0d]: adapter holds %0d credits when idle, expected %0d%s", m, rx_held[m], RX_CREDITS,
                       model.fault_f0[m] >= 0 ? " after a re-arm" : ""));
  endtask

  // ------------------------------------------------------------------
  // Figures and the end of a run
  // ------------------------------------------------------------------

  bit finished;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    if (model.forward_count > 0)
      $display("FIGURE forward_latency_cycles %0d", model.forward_worst);
    if (model.replay_count > 0)
      $display("FIGURE replay_latency_cycles %0d", model.replay_worst);
    if (model.credit_stop_count > 0)
      $display("FIGURE credit_stop_cycles %0d", model.credit_stop_worst);
    if (model.poison_bursts > 0)
      $display("FIGURE poison_per_cycle %0.3f", model.poison_rate_min);
    $display("order: a channel with a beat ready was passed over for at most %0d beats", model.passed_over_worst);
    $display("receive latency: %0d beats delivered with a credit held and nothing waiting, worst %0d cycles",
             model.rx_latency_count, model.rx_latency_worst);
    foreach (model.error_kinds[kind])
      $display("%0d x %s", model.error_kinds[kind], kind);
    $display("run %s: %0d core cycles, %0d errors", test_name, cycle, model.errors);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_throughput();
    real span_ns;
    span_ns = real'(measure_end - measure_start) * period_ns;
    $display("FIGURE tx_gbps %0.1f", real'(tx_beats_measured) * 128.0 / span_ns);
    $display("FIGURE rx_gbps %0.1f", real'(rx_beats_measured) * 128.0 / span_ns);
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Sustained traffic on all six channels both ways
  task automatic test_workload();
    longint span;
    start_unit(4, 40);

    // Gaps in the warm-up drain the send queues, so that the forward latency shows
    for (int c = 0; c < CHANNELS; c++)
      fab_send_pct[c] = 60;
    cycles(300);
    for (int c = 0; c < CHANNELS; c++)
      fab_send_pct[c] = 100;
    span = longint'(20000.0 / period_ns) - 300;
    measure_start = cycle;
    measure_end = cycle + span;
    while (cycle < measure_end) begin
      cycles(2000);
      reg_check(12'h008);
      reg_check(12'h00C);
    end
    report_throughput();
    if (model.forward_count == 0)
      fail("workload: no beat met the forward latency conditions");
    quiesce(4000);
  endtask

  // Adapter credit gaps at full rate, the full window and an out-of-window acknowledgement
  task automatic test_gaps();
    real rate;
    int count;
    start_unit(4, 40);
    tx_gap_start_pct = 4;
    tx_gap_max = 12;
    tx_credit_limit = 12;
    gap_measure = 1;
    cycles(3000);
    gap_measure = 0;
    tx_gap_start_pct = 0;
    tx_gap_max = 0;
    for (int m = 0; m < CHANNELS; m++) begin
      rate = gap_eligible[m] == 0 ? 0.0 : real'(gap_sent[m]) / real'(gap_eligible[m]);
      $display("gaps: module %0d sent %0d of %0d cycles with credit and a backlog (%0.3f)", m, gap_sent[m], gap_eligible[m], rate);
      if (gap_eligible[m] < 200 || rate < 0.99)
        fail($sformatf("module %0d: transmit rate %0.3f after credit gaps, expected one beat per cycle", m, rate));
    end

    // Receive and fabric credit gaps
    rx_send_pct = 70;
    fab_out_credit_pct = 60;
    for (int c = 0; c < CHANNELS; c++)
      fab_send_pct[c] = 80;
    tx_credit_limit = 24;
    cycles(1500);
    traffic_defaults();

    // Full window on module 2, then one acknowledgement of all 256 beats.
    // The hold starts at a flit boundary, so that the bank holds exactly
    // the unacknowledged beats.
    ack_hold_flit[2] = 1;
    count = 0;
    while (model.log_origin[2].size() < WINDOW) begin
      cycles(1);
      count++;
      if (count > 3000) begin
        fail("module 2 did not fill its window of 256 beats");
        break;
      end
    end
    cycles(200);
    if (model.log_origin[2].size() != WINDOW)
      fail($sformatf("module 2: %0d beats unacknowledged with the acknowledgement held", model.log_origin[2].size()));
    ack_hold_flit[2] = 0;
    count = 0;
    while (model.log_origin[2].size() >= WINDOW) begin
      cycles(1);
      count++;
      if (count > 100) begin
        fail("module 2 did not take the acknowledgement of 256 beats");
        break;
      end
    end
    cycles(400);

    // An acknowledgement beyond the sent beats
    ack_hold[3] = 1;
    cycles(20);
    injected_ack_seq[3] = (model.acked_seq[3] + model.log_origin[3].size() + 40) % 256;
    injected_ack_pending[3] = 1;
    cycles(4);
    ack_hold[3] = 0;
    cycles(400);
    case_bank_partial_flit();
    quiesce(4000);
    if (model.ack_drop[3] != 1)
      fail("model: the out-of-window acknowledgement was not dropped");
  endtask

  // One fault on each module in turn, mid-traffic, with the fabric holding credits
  task automatic test_failover();
    for (int m = 0; m < CHANNELS; m++) begin
      if (m == 0)
        start_unit(4, 40);
      else
        restart_unit(4 + m);
      model.fab_out_credit_full = 1;
      ack_delay_min = 24;
      ack_delay_max = 48;
      cycles(random_range(400, 700));

      // The fabric holds its credits, then spends them across the fault. On
      // odd modules acknowledgements run every cycle up to the fault, and
      // those sampled from F0-2 on must be ignored.
      for (int c = 0; c < CHANNELS; c++)
        fab_hold[c] = 1;
      ack_every = m % 2 == 1 ? 1 : ack_every;
      cycles(12);
      if (m % 2 == 0)
        ack_hold[m] = 1;
      cycles(8);
      for (int c = 0; c < CHANNELS; c++)
        fab_hold[c] = 0;
      link_drop_request = 6'(1 << m);
      cycles(2);
      cycles(12);
      reg_check(12'h008);
      reg_check(12'h00C);
      cycles(300);
      rearm(6'(1 << m));
      cycles(300);
      quiesce(5000);
      traffic_defaults();
    end
  endtask

  // 2, 4 and 5 simultaneous faults, a second fault on the target in mid-replay, all six down
  task automatic test_multi_fault();
    bit [5:0] sets[3];
    int spreads[7][3];
    int credit_cases[5][2];
    sets[0] = 6'b010010;
    sets[1] = 6'b101101;
    sets[2] = 6'b110111;
    spreads = '{'{100, 1, 1}, '{1, 1, 1}, '{2, 1, 1}, '{1, 2, 2}, '{3, 1, 2}, '{2, 3, 1}, '{4, 3, 3}};
    credit_cases = '{'{1, 0}, '{2, 0}, '{3, 0}, '{3, 2}, '{3, 3}};
    start_unit(4, 40);
    model.fab_out_credit_full = 1;
    for (int i = 0; i < 3; i++) begin
      if (i > 0)
        restart_unit(6);
      ack_delay_min = 24;
      ack_delay_max = 48;
      cycles(random_range(400, 600));
      fault(sets[i]);
      cycles(400);
      rearm(sets[i]);
      cycles(200);
      quiesce(6000);
      traffic_defaults();
    end

    // Second fault on the target while its replay runs
    restart_unit(5);
    cycles(300);
    ack_hold[2] = 1;
    cycles(120);
    fault(6'b000100);
    cycles(30);
    if (model.tx_next[2] >= model.replay_end[2])
      fail("bench: the replay of channel 2 was over before the second fault");
    fault(6'(1 << model.carrier[2]));
    cycles(500);
    quiesce(6000);
    traffic_defaults();

    // A second fault four cycles after the first starts the credit stop again
    restart_unit(4);
    cycles(300);
    ack_hold[4] = 1;
    ack_hold[5] = 1;
    cycles(8);
    link_drop_request = 6'b100000;
    cycles(4);
    link_drop_request = 6'b010000;
    cycles(300);
    rearm(6'b110000);
    quiesce(6000);
    traffic_defaults();

    // Replays onto module 1 from faults spread over several cycles. The
    // first spread is the design review's case, with the replays of the
    // first fault long over; in the others they still wait.
    foreach (spreads[i]) begin
      restart_unit(5);
      case_spread_onto_one(spreads[i][0], spreads[i][1], spreads[i][2]);
      quiesce(6000);
      traffic_defaults();
    end

    // Six replays onto one module after its re-arm: from one F0, from two
    // one and two cycles apart, with few adapter credits around F0, and from
    // a single fault. The figure leaves out the cases short of credit.
    six_worst = 0;
    restart_unit(5);
    case_six_onto_one();
    quiesce(6000);
    traffic_defaults();
    restart_unit(5);
    case_six_spread();
    quiesce(6000);
    traffic_defaults();
    six_bus_outcomes = 0;
    for (int parity = 0; parity < 2; parity++) begin
      restart_unit(5);
      case_six_two_apart(parity);
      quiesce(6000);
      traffic_defaults();
    end
    if (six_bus_outcomes != 2'b11)
      fail("bench: the faults two cycles apart did not give bus 0 to each of channels 0 and 1 once");
    foreach (credit_cases[i]) begin
      restart_unit(5);
      case_six_credits(credit_cases[i][0], credit_cases[i][1]);
      quiesce(6000);
      traffic_defaults();
    end
    restart_unit(5);
    case_six_single_fault();
    quiesce(6000);
    traffic_defaults();
    $display("FIGURE six_replay_latency_cycles %0d", six_worst);

    // All six modules down; the fabric then spends the credits it still
    // holds on requests, and each of them must come back poisoned
    restart_unit(4);
    cycles(400);
    fault(6'b000111);
    cycles(200);
    for (int c = 0; c < CHANNELS; c++)
      fab_hold[c] = 1;
    cycles(10);
    fault(6'b111000);
    if (!model.no_healthy)
      fail("model: six faults left a healthy module");
    fab_req_pct = 100;
    for (int c = 0; c < CHANNELS; c++)
      fab_hold[c] = 0;
    cycles(300);
    reg_check(12'h008);
    if (late_requests == 0)
      fail("bench: no request was taken after the last healthy module faulted");
    quiesce(4000);
    $display("all down: %0d requests taken after the last healthy module faulted, %0d poisoned responses in all",
             late_requests, model.poison[0] + model.poison[1] + model.poison[2] + model.poison[3] + model.poison[4]
             + model.poison[5]);
    traffic_defaults();
    core_reset(4);
    train_links(20, 300);
    cycles(100);
    wait_links_up(6'h3F);
    cycles(500);
    quiesce(4000);
  endtask

  // Modules 4 and 5 fault together (channel 4 to module 0, channel 5 to
  // module 1), then module 0, module 2 and module 3 alone, each gap cycles
  // after the one before. Every channel but 1 moves onto module 1, the last
  // healthy one, and each first beat must leave within seven cycles of the
  // F0 of its last move.
  task automatic case_spread_onto_one(int gap_first, int gap_second, int gap_third);
    longint first_f0;
    int latency;
    int worst;
    int started;
    string figures;
    cycles(300);
    for (int m = 0; m < CHANNELS; m++)
      if (m != 1)
        ack_hold[m] = 1;
    cycles(8);
    link_drop_request = 6'b110000;
    cycles(gap_first);
    link_drop_request = 6'b000001;
    cycles(gap_second);
    link_drop_request = 6'b000100;
    cycles(gap_third);
    link_drop_request = 6'b001000;
    cycles(32);
    first_f0 = model.fault_f0[gap_first > 20 ? 0 : 4];
    worst = 0;
    started = 0;
    figures = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.carrier[c] != 1)
        fail($sformatf("bench: channel %0d on module %0d after the faults, expected 1", c, model.carrier[c]));
      if (c == 1 || model.replay_first_beat[c] < model.moved_f0[c] || model.moved_f0[c] < first_f0)
        continue;
      latency = int'(model.replay_first_beat[c] - model.moved_f0[c]);
      figures = {figures, $sformatf(" %0d:%0d", c, latency)};
      started++;
      if (latency > worst)
        worst = latency;
    end
    $display("spread onto one: gaps %0d %0d %0d, %0d replays on module 1, first beats (channel:cycles after its F0)%s",
             gap_first, gap_second, gap_third, started, figures);
    if (started < (gap_first > 20 ? 4 : 5))
      fail($sformatf("bench: %0d replays onto module 1 from the spread faults", started));
    if (!model.credit_held_since(1, first_f0))
      fail("bench: module 1 ran short of adapter credit after the faults, so the replay bound was not checked");
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Module 0 faults and is re-armed while channel 0 stays on module 1. A
  // fault of modules 1 to 5 then moves all six channels onto module 0 in one
  // cycle, and module 0 sends the second first beat at F2, so the six leave
  // in F2 to F7.
  task automatic case_six_onto_one();
    longint f0;
    int latency;
    int worst;
    int started;
    string figures;
    cycles(300);
    fault(6'b000001);
    cycles(200);
    rearm(6'b000001);
    cycles(300);
    if (model.carrier[0] != 1)
      fail($sformatf("bench: channel 0 on module %0d after the re-arm of module 0, expected 1", model.carrier[0]));
    fault(6'b111110);
    f0 = model.fault_f0[1];
    cycles(30);
    worst = 0;
    started = 0;
    figures = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.carrier[c] != 0)
        fail($sformatf("bench: channel %0d on module %0d after the fault, expected 0", c, model.carrier[c]));
      if (model.replay_first_beat[c] < f0)
        continue;
      latency = int'(model.replay_first_beat[c] - f0);
      figures = {figures, $sformatf(" %0d", latency)};
      started++;
      if (latency > worst)
        worst = latency;
    end
    $display("six onto one: %0d replays started on module 0, first beats at F0 +%s, the last at F0+%0d", started, figures, worst);
    if (figures != " 3 4 2 5 6 7")
      fail($sformatf("six onto one: first beats at F0 +%s by channel, expected 3 4 2 5 6 7", figures));
    if (worst > six_worst)
      six_worst = worst;
    if (worst > 7)
      fail($sformatf("six onto one: the last first beat at F0+%0d, over 7", worst));
    if (started != CHANNELS)
      fail($sformatf("bench: %0d of 6 channels replayed onto module 0", started));
    if (!model.credit_held_since(0, f0))
      fail("bench: module 0 ran short of adapter credit after the fault, so the replay bound was not checked");
    cycles(300);
    rearm(6'b111110);
    cycles(200);
  endtask

  // Module 0 is re-armed with channel 0 left on module 1. Modules 2 and 3
  // then fault together, so channel 2 goes to module 0 and channel 3 to
  // module 1, and each is left out of its target's F0 grant because its bus
  // partner goes elsewhere. In the next cycle modules 1, 4 and 5 fault and
  // the five other channels join channel 2 on module 0, which then has six
  // first beats waiting and has sent none of them.
  task automatic case_six_spread();
    longint f0;
    int latency;
    int worst;
    int started;
    string figures;
    cycles(300);
    fault(6'b000001);
    cycles(200);
    rearm(6'b000001);
    cycles(300);
    if (model.carrier[0] != 1)
      fail($sformatf("bench: channel 0 on module %0d after the re-arm of module 0, expected 1", model.carrier[0]));
    for (int m = 1; m < CHANNELS; m++)
      ack_hold[m] = 1;
    cycles(8);
    link_drop_request = 6'b001100;
    cycles(1);
    link_drop_request = 6'b110010;
    cycles(30);
    f0 = model.fault_f0[2];
    if (model.fault_f0[1] != f0 + 1)
      fail($sformatf("bench: second F0 %0d cycles after the first, expected 1", model.fault_f0[1] - f0));
    worst = 0;
    started = 0;
    figures = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.carrier[c] != 0)
        fail($sformatf("bench: channel %0d on module %0d after the faults, expected 0", c, model.carrier[c]));
      if (model.replay_first_beat[c] < model.moved_f0[c] || model.moved_f0[c] < f0)
        continue;
      latency = int'(model.replay_first_beat[c] - model.moved_f0[c]);
      figures = {figures, $sformatf(" %0d:%0d", c, latency)};
      started++;
      if (latency > worst)
        worst = latency;
    end
    $display("six from two faults: %0d replays started on module 0, first beats (channel:cycles after its F0)%s", started, figures);
    if (figures != " 0:3 1:5 2:5 3:2 4:6 5:7")
      fail($sformatf("six from two faults: first beats%s, expected 0:3 1:5 2:5 3:2 4:6 5:7", figures));
    if (worst > six_worst)
      six_worst = worst;
    if (worst > 7)
      fail($sformatf("six from two faults: a first beat %0d cycles after its F0, over 7", worst));
    if (started != CHANNELS)
      fail($sformatf("bench: %0d of 6 channels replayed onto module 0", started));
    if (model.moved_f0[2] != f0)
      fail("bench: channel 2 did not move in the first of the two faults");
    if (!model.credit_held_since(0, f0))
      fail("bench: module 0 ran short of adapter credit after the faults, so the replay bound was not checked");
    cycles(300);
    rearm(6'b111110);
    cycles(200);
  endtask

  // Latencies of the first beats of the channels that moved from F0 on, each
  // from the F0 of its last move
  task automatic six_latencies(longint f0, int survivor, output int started, output int worst, output string figures);
    int latency;
    started = 0;
    worst = 0;
    figures = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (model.carrier[c] != survivor)
        fail($sformatf("bench: channel %0d on module %0d after the faults, expected %0d", c, model.carrier[c], survivor));
      if (model.replay_first_beat[c] < model.moved_f0[c] || model.moved_f0[c] < f0)
        continue;
      latency = int'(model.replay_first_beat[c] - model.moved_f0[c]);
      figures = {figures, $sformatf(" %0d:%0d", c, latency)};
      started++;
      if (latency > worst)
        worst = latency;
    end
  endtask

  // Channels 0 and 2 to 5 on module 2 and channel 1 on module 1, with the
  // other four modules re-armed. Modules 0, 1, 2 and 4 fault together, so
  // channel 1 goes to module 5 and the others to module 3, and two cycles
  // later module 3 faults and all six wait on module 5. In between,
  // channels 0 and 1 want bus 0 for first beats of the same F0, so the
  // faults are placed once on each parity of the cycles since reset.
  task automatic case_six_two_apart(int parity);
    longint f0;
    int started;
    int worst;
    string figures;
    string expected;
    cycles(300);
    fault(6'b001000);
    cycles(200);
    rearm(6'b001000);
    cycles(200);
    fault(6'b010011);
    cycles(200);
    rearm(6'b000010);
    cycles(200);
    fault(6'b101000);
    cycles(200);
    rearm(6'b111001);
    cycles(300);
    for (int c = 0; c < CHANNELS; c++)
      if (model.carrier[c] != (c == 1 ? 1 : 2))
        fail($sformatf("bench: channel %0d on module %0d before the faults two cycles apart", c, model.carrier[c]));
    for (int m = 1; m <= 3; m++)
      ack_hold[m] = 1;
    cycles(8);
    while (core_high_edges % 2 != parity)
      cycles(1);
    link_drop_request = 6'b010111;
    cycles(2);
    link_drop_request = 6'b001000;
    cycles(30);
    f0 = model.fault_f0[0];
    if (model.fault_f0[3] != f0 + 2)
      fail($sformatf("bench: second F0 %0d cycles after the first, expected 2", model.fault_f0[3] - f0));
    six_latencies(f0, 5, started, worst, figures);
    $display("six from faults two cycles apart, parity %0d: %0d replays started on module 5, first beats (channel:cycles after its F0)%s",
             parity, started, figures);

    // Channel 1 gets bus 0 in the cycle between the faults and leaves at
    // F0+2 of the second, or else the second grant sends channel 2 then
    if (model.replay_first_beat[1] == f0 + 4) begin
      six_bus_outcomes[1] = 1;
      expected = " 0:3 1:4 2:4 3:5 4:6 5:7";
    end
    else begin
      six_bus_outcomes[0] = 1;
      expected = " 0:3 1:6 2:2 3:5 4:6 5:7";
    end
    if (figures != expected)
      fail($sformatf("six from faults two cycles apart: first beats%s, expected%s", figures, expected));
    if (worst > six_worst)
      six_worst = worst;
    if (worst > 7)
      fail($sformatf("six from faults two cycles apart: a first beat %0d cycles after its F0, over 7", worst));
    if (started != CHANNELS)
      fail($sformatf("bench: %0d of 6 channels replayed onto module 5", started));
    if (!model.credit_held_since(5, f0))
      fail("bench: module 5 ran short of adapter credit after the faults, so the replay bound was not checked");
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Six replays onto module 0 as in case_six_onto_one, but modules 1 to 5
  // fault while the adapter of module 0, just trained again, has given held
  // credits up to F0-2, one per cycle, and then withholds them for gap
  // cycles from F0-1. With three and the fourth by F0+1 the six first beats
  // leave in F2 to F7. With one or two the module makes no second grant,
  // and with the fourth only at F0+2 it cannot grant in F2, so the sixth
  // leaves at F0+8. Those cases are outside the bound's precondition and
  // stay out of the figure.
  task automatic case_six_credits(int held, int gap);
    longint f0;
    int started;
    int worst;
    string figures;
    string expected;
    cycles(300);
    fault(6'b000001);
    cycles(200);
    if (model.carrier[0] != 1)
      fail($sformatf("bench: channel 0 on module %0d after the fault of module 0, expected 1", model.carrier[0]));
    for (int m = 1; m < CHANNELS; m++)
      ack_hold[m] = 1;
    fork
      reg_write_task(12'h018, 32'h0000_0001);
    join_none
    while (!link_state[0])
      @(posedge core_clk);
    cycles(held - 1);
    link_drop_request = 6'b111110;
    if (gap > 0) begin
      tx_credit_budget[0] = 0;
      cycles(gap);
      tx_credit_budget[0] = -1;
    end
    cycles(30);
    f0 = model.fault_f0[1];
    if (model.six_held[0] != held)
      fail($sformatf("bench: module 0 held %0d adapter credits at F0, expected %0d", model.six_held[0], held));
    six_latencies(f0, 0, started, worst, figures);
    $display("six onto one with %0d adapter credits at F0%s: %0d replays started on module 0, first beats (channel:cycles after F0)%s",
             held, gap > 0 ? $sformatf(" and the next at F0+%0d", gap - 1) : "", started, figures);
    if (started != CHANNELS)
      fail($sformatf("bench: %0d of 6 channels replayed onto module 0", started));
    if (held < 3)
      expected = " 0:3 1:4 2:5 3:6 4:7 5:8";
    else if (gap > 2)
      expected = " 0:3 1:4 2:2 3:6 4:7 5:8";
    else
      expected = " 0:3 1:4 2:2 3:5 4:6 5:7";
    if (figures != expected)
      fail($sformatf("six onto one with %0d credits: first beats%s, expected%s", held, figures, expected));
    if (held >= 3 && gap <= 2 && worst > six_worst)
      six_worst = worst;
    cycles(300);
    rearm(6'b111110);
    cycles(200);
  endtask

  // Modules 1 to 5 fault onto module 0 and module 1 is re-armed. A fault of
  // module 0 alone then moves all six channels onto module 1, so this single
  // fault sends a first beat at F2 and the sixth at F7.
  task automatic case_six_single_fault();
    longint f0;
    int started;
    int worst;
    string figures;
    cycles(300);
    fault(6'b111110);
    cycles(200);
    rearm(6'b000010);
    cycles(300);
    fault(6'b000001);
    f0 = model.fault_f0[0];
    cycles(30);
    six_latencies(f0, 1, started, worst, figures);
    $display("six from a single fault: %0d replays started on module 1, first beats (channel:cycles after F0)%s", started,
             figures);
    if (worst > six_worst)
      six_worst = worst;
    if (started != CHANNELS)
      fail($sformatf("bench: %0d of 6 channels replayed onto module 1", started));
    if (figures != " 0:3 1:4 2:2 3:5 4:6 5:7")
      fail($sformatf("six from a single fault: first beats%s, expected 0:3 1:4 2:2 3:5 4:6 5:7", figures));
    if (!model.credit_held_since(1, f0))
      fail("bench: module 1 ran short of adapter credit after the fault, so the replay bound was not checked");
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Full tracker, one slow request among fast ones, poison in request order
  task automatic test_tracker();
    bit [5:0] full_channels;
    longint sent_before;
    real rate;
    start_unit(4, 40);
    model.fab_out_credit_full = 1;

    // Full tracker with responses flowing
    fab_req_pct = 100;
    response_delay_min = 80;
    response_delay_max = 200;
    full_channels = 0;
    for (int i = 0; i < 3000; i++) begin
      cycles(1);
      for (int c = 0; c < CHANNELS; c++)
        if (fab_outstanding[c] == track_depth)
          full_channels[c] = 1;
    end
    if (full_channels != 6'h3F)
      fail($sformatf("bench: tracker full on channels %b only", full_channels));
    traffic_defaults();

    // One slow request on channel 1, once the tracker has drained
    fab_req_pct = 20;
    cycles(600);
    fab_req_pct = 50;
    slow_delay = 700;
    slow_next[1] = 1;
    cycles(50);
    sent_before = model.tx_fresh[1];
    cycles(600);
    if (slow_k[1] < 0)
      fail("bench: no slow request was sent");
    rate = real'(model.tx_fresh[1] - sent_before) / 600.0;
    $display("tracker: channel 1 sent %0.3f beats per cycle with one request outstanding for %0d cycles", rate, slow_delay);
    if (rate < 0.99)
      fail($sformatf("channel 1: %0.3f beats per cycle behind one slow request", rate));

    // A fault while the slow request and many others are acknowledged and unanswered
    response_delay_min = 150;
    response_delay_max = 300;
    ack_delay_min = 4;
    ack_delay_max = 8;
    cycles(60);
    fault(6'b000010);
    cycles(400);
    if (model.poison[1] < 8)
      fail($sformatf("bench: only %0d poisoned responses on channel 1", model.poison[1]));
    rearm(6'b000010);

    // Responses spread from 20 to 300 cycles leave the orphans of the next
    // fault scattered over the tracker, which must not slow the poison
    response_delay_min = 20;
    response_delay_max = 300;
    cycles(400);
    fault(6'b001000);
    cycles(400);
    if (model.poison[3] < 8)
      fail($sformatf("bench: only %0d poisoned responses on channel 3", model.poison[3]));
    rearm(6'b001000);

    // Directed cases on channel 0, from an empty tracker
    quiet_traffic();
    while (fab_outstanding[0] != 0 || remote_responses[0].size() != 0 || model.tx_next[0] != model.tx_taken[0])
      cycles(1);
    cycles(100);
    case_walk_order();
    case_generation_alias();
    case_squash();
    case_lap_alias();
    traffic_defaults();
    quiesce(6000);
  endtask

  // Acknowledgements lost at the fault, late responses to poisoned entries, a lost flit
  task automatic test_ack_loss();
    int count;
    start_unit(4, 40);
    model.fab_out_credit_full = 1;

    // Far side holds beats before it acknowledges them; its own replay makes duplicates for us
    deliver_delay_min = 1;
    deliver_delay_max = 2;
    ack_delay_min = 40;
    ack_delay_max = 60;
    rs_ack_delay_min = 40;
    rs_ack_delay_max = 60;
    cycles(500);
    fault(6'b001000);
    cycles(300);
    rearm(6'b001000);
    case_filter_mid_flit();
    quiesce(5000);
    if (far_duplicates[3] == 0)
      fail("bench: no duplicate reached the far side after the fault");
    if (model.dup[3] == 0)
      fail("bench: no duplicate reached the unit after the fault");
    traffic_defaults();

    // Requests acknowledged at once and answered late: poisoned, then their responses are stale
    restart_unit(6);
    ack_delay_min = 2;
    ack_delay_max = 4;
    deliver_delay_min = 1;
    deliver_delay_max = 2;
    response_delay_min = 150;
    response_delay_max = 250;
    fab_req_pct = 40;
    rs_ack_delay_min = 40;
    rs_ack_delay_max = 60;
    cycles(400);
    fault(6'b000001);

    // A stale response that is the newest beat of channel 0 when its new
    // carrier faults comes again in the replay. The first copy moved the
    // filter, so the second counts in DUP.
    rs_stop_after_stale[0] = 1;
    count = 0;
    while (!rs_stop[0] && count < 600) begin
      cycles(1);
      count++;
    end
    if (!rs_stop[0])
      fail("bench: no new stale response on channel 0 after the poison");
    else begin
      cycles(4);
      fault(6'(1 << rs_carrier[0]));
      rs_stop[0] = 0;
    end
    cycles(600);
    rearm(model.faulted_mask());
    quiesce(5000);
    if (model.stale[0] == 0)
      fail("bench: no stale response after the poison");
    if (stale_copies[0] < 2)
      fail("bench: the far side's replay did not send the stale response again");
    $display("ack_loss: stale response, beat %0d of channel 0, received %0d times; STALE %0d DUP %0d",
             stale_stop_k[0], stale_copies[0], model.stale[0], model.dup[0]);
    traffic_defaults();

    // A flit acknowledged by our adapter and lost before it reached the unit
    restart_unit(5);
    cycles(300);
    rs_pause[4] = 1;
    rs_lose_flits[4] = 1;
    cycles(120);
    fault(6'b010000);
    if (rs_lose_flits[4] != 0)
      fail("bench: no flit was lost in the adapter");
    rs_pause[4] = 0;
    cycles(300);
    rearm(6'b010000);
    case_filter_window();
    quiesce(5000);
  endtask

  // Every register, interrupts, status outputs and a CRC error
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] address;
    start_unit(4, 40);
    reg_check(12'h000);
    reg_check(12'h003);
    reg_check(12'h004);
    reg_check(12'h008);
    reg_check(12'h00C);
    reg_check(12'h010);
    reg_check(12'h014);
    reg_check(12'h018);
    reg_check(12'h01C);
    for (int i = 0; i < 16; i++) begin
      address = 12'($urandom % 4096);
      reg_check(address);
    end
    reg_check(12'h038);
    reg_check(12'h0B8);
    reg_check(12'hFFC);

    // Read-only registers ignore writes
    reg_write_task(12'h000, 32'hFFFF_FFFF);
    reg_write_task(12'h004, 32'h0);
    reg_write_task(12'h008, 32'hFFFF_FFFF);
    reg_write_task(12'h060, 32'h1234);
    reg_write_task(12'h01C, 32'hFFFF_FFFF);
    reg_write_task(12'hFFC, 32'hFFFF_FFFF);
    reg_write_task(12'h018, 32'h0000_003F);
    reg_check(12'h01C);
    reg_check(12'hFFC);
    reg_check(12'h018);
    reg_check(12'h000);
    reg_check(12'h004);
    reg_check(12'h008);
    reg_check(12'h060);
    reg_write_task(12'h014, 32'hFFFF_FFE5);
    reg_check(12'h014);
    reg_write_task(12'h014, 32'h0000_001F);
    reg_check(12'h014);
    reg_write_task(12'h014, 32'h0);

    // A CRC error on module 2
    rs_corrupt_crc[2] = 1;
    cycles(200);
    if (model.crc_err[2] != 1)
      fail("bench: the corrupted CRC did not reach module 2");
    reg_check(12'h080 + 12'd8);
    reg_check(12'h010);
    reg_write_task(12'h014, 32'h0000_0008);
    repeat (5) @(posedge reg_clk);
    if (sts_irq !== 1'b1)
      fail("sts_irq low with the CRC error pending and enabled");
    reg_write_task(12'h010, 32'h0000_0008);
    repeat (5) @(posedge reg_clk);
    if (sts_irq !== 1'b0)
      fail("sts_irq high after the CRC error was cleared");
    reg_check(12'h010);

    // Fault: status, carrier and the degraded output
    model.fab_out_credit_full = 1;
    reg_write_task(12'h014, 32'h0000_0001);
    fault(6'b100000);
    repeat (5) @(posedge reg_clk);
    if (sts_degraded !== 1'b1)
      fail("sts_degraded low after a fault");
    if (sts_irq !== 1'b1)
      fail("sts_irq low after a fault with interrupt 0 enabled");
    reg_check(12'h008);
    reg_check(12'h00C);
    reg_check(12'h010);
    cycles(200);
    rearm(6'b100000);
    repeat (5) @(posedge reg_clk);
    if (sts_degraded !== 1'b0)
      fail("sts_degraded high after the re-arm");
    reg_check(12'h008);
    reg_write_task(12'h010, 32'h0000_001F);
    reg_check(12'h010);
    repeat (5) @(posedge reg_clk);
    if (sts_irq !== 1'b0)
      fail("sts_irq high after every interrupt was cleared");

    // A clear that meets new events leaves the bit set
    for (int i = 0; i < 8; i++) begin
      injected_ack_seq[4] = (model.acked_seq[4] + model.log_origin[4].size() + 60) % 256;
      injected_ack_pending[4] = 1;
      cycles(3);
    end
    reg_write_task(12'h014, 32'h0000_0004);
    fork
      reg_write_task(12'h010, 32'h0000_0004);
      begin
        for (int i = 0; i < 80; i++) begin
          injected_ack_seq[4] = (model.acked_seq[4] + model.log_origin[4].size() + 60) % 256;
          injected_ack_pending[4] = 1;
          cycles(1);
        end
      end
    join
    reg_read(12'h010, value);
    if (value[2] !== 1'b1)
      fail("IRQ_STATUS bit 2 cleared although acknowledgements kept being dropped");
    quiesce(4000);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic test_reset_traffic();
    logic [31:0] value;
    int count;
    start_unit(4, 40);
    cycles(500);

    // Core reset alone; the register port keeps running, and a write
    // raised during the reset completes after it and takes effect
    for (int i = 0; i < 2; i++) begin
      core_reset_request = random_range(4, 20);
      @(negedge core_rst_n);
      reg_write_task(12'h014, 32'h0000_0011);
      reg_check(12'h014);
      reg_check(12'h008);
      train_links(4, 200);
      wait_links_up(6'h3F);
      cycles(300);

      // The links stay up through this one, so that credits, beats and a
      // register request all meet the first cycle after the reset ends
      links_held_in_reset = 1;
      core_reset_request = random_range(4, 20);
      @(posedge core_rst_n);
      repeat (RESET_END_EDGES) @(posedge core_clk);
      reg_check(12'h008);
      links_held_in_reset = 0;
      wait_links_up(6'h3F);
      cycles(400);
      quiesce(4000);
    end

    // Interrupt state and counters are core state, so a register reset keeps them
    reg_write_task(12'h014, 32'h0000_0008);
    rs_corrupt_crc[1] = 1;
    cycles(200);
    if (model.crc_err[1] != 1)
      fail("bench: the corrupted CRC did not reach module 1");

    // Register reset alone, then a request raised as the port rises and
    // in each of the three reg_clk cycles after it
    for (int i = 0; i < 4; i++) begin
      fork
        begin
          reg_read(12'h00C, value);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (random_range(1, 5)) @(negedge reg_clk);
          reg_abort = 1;
          reg_rst_n = 0;
          repeat (random_range(4, 8)) @(negedge reg_clk);
          reg_rst_n = 1;
          reg_abort = 0;
        end
      join
      repeat (i) @(negedge reg_clk);
      reg_req = 1;
      reg_write = 0;
      reg_addr = 12'h000;
      count = 0;
      while (reg_ack !== 1'b1 && count < 100) begin
        @(negedge reg_clk);
        count++;
      end
      if (reg_ack !== 1'b1)
        fail($sformatf("a read raised %0d reg_clk cycles after a register reset rose was never acknowledged", i));
      else if (reg_rdata !== 32'h4C46_5501)
        fail($sformatf("read raised %0d reg_clk cycles after a register reset rose returned %h", i, reg_rdata));
      reg_req = 0;
      count = 0;
      while (reg_ack !== 1'b0 && count < 100) begin
        @(negedge reg_clk);
        count++;
      end
      reg_check(12'h014);
      reg_check(12'h010);
      reg_check(12'h084);
      if (sts_irq !== 1'b1)
        fail("sts_irq low after a register reset, with the CRC error still pending and enabled");
      cycles(300);
    end
    quiesce(4000);

    case_long_core_reset();
  endtask

  // Both resets at their minimum length, alone and together, and a reset in every cycle of a transfer
  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] expected;
    realtime acknowledged;
    bit done;
    noise_in_reset = 1;

    // From the random state at power-up, both resets together for four cycles
    // of each clock. The register inputs hold a write of 1f to IRQ_ENABLE with
    // reg_req low, so that a request left over from power-up would write it.
    reg_write = 1;
    reg_addr = 12'h014;
    reg_wdata = 32'h0000_001F;
    core_reset_request = 4;
    reg_rst_n = 0;
    repeat (4) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    wait_core_running();
    while (!reg_running())
      @(posedge reg_clk);
    reg_read(12'h004, value);
    track_depth = value[7:0] >= 64 && value[7:0] <= 128 ? value[7:0] : 64;
    model.track_depth = track_depth;
    fab_max_outstanding = track_depth;
    reg_check(12'h000);
    reg_check(12'h008);
    reg_check(12'h010);
    reg_read(12'h014, value);
    if (value != 0)
      fail($sformatf("IRQ_ENABLE %h after both resets of minimum length from a random start, expected 0", value));
    model.irq_enable = value;
    train_links(4, 40);
    wait_links_up(6'h3F);
    cycles(300);

    // Each alone at the minimum length, then together
    core_reset(4);
    reg_check(12'h000);
    train_links(4, 40);
    wait_links_up(6'h3F);
    cycles(200);
    reg_write_task(12'h014, 32'h0000_0015);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_check(12'h000);
    reg_check(12'h014);
    cycles(200);
    @(negedge reg_clk);
    reg_rst_n = 0;
    core_reset_request = 4;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    wait_core_running();
    reg_check(12'h008);
    train_links(4, 40);
    wait_links_up(6'h3F);
    cycles(200);
    quiesce(3000);

    // A register reset in each reg_clk cycle of a write
    for (int offset = 0; offset < 10; offset++) begin
      reg_write_task(12'h014, 32'h0000_0005);
      fork
        begin
          reg_access(1, 12'h014, 32'h0000_001A, value, done);
        end
        begin
          repeat (offset) @(negedge reg_clk);
          reg_abort = 1;
          reg_rst_n = 0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1;
          reg_abort = 0;
        end
      join
      reg_read(12'h014, value);
      if (value != 32'h05 && value != 32'h1A)
        fail($sformatf("IRQ_ENABLE %h after a register reset in cycle %0d of a write", value, offset));
      else
        model.irq_enable = value;
      reg_check(12'h000);
    end

    // A core reset in each core_clk cycle of a write, from two cycles before the request
    for (int offset = -2; offset < 80; offset++) begin
      reg_write_task(12'h014, 32'h0000_0005);
      fork
        begin
          if (offset < 0) begin
            core_reset_request = 4;
            cycles(-offset);
          end
          reg_access(1, 12'h014, 32'h0000_001A, value, done);
        end
        begin
          if (offset >= 0) begin
            @(posedge reg_req);
            cycles(offset);
            core_reset_request = 4;
          end
        end
      join
      wait_core_running();
      acknowledged = reg_ack_rose;
      reg_read(12'h014, value);
      if (!reset_write_kept(value, 32'h1A, acknowledged, expected))
        fail($sformatf("IRQ_ENABLE %h after a core reset %0d cycles into a write of 1a, expected %h (reg_ack %0.1f ns after the reset took effect)",
                       value, offset, expected, acknowledged - core_reset_took));
      model.irq_enable = value;
      irq_enable_changed = $realtime;
      reg_check(12'h000);
    end
    train_links(4, 40);
    wait_links_up(6'h3F);
    cycles(300);
    quiesce(3000);
  endtask

  // Each reset alone at its minimum length from the random state at
  // power-up. The core reset comes first, while the register side has not
  // been reset; the register inputs stay low, so that an access the unknown
  // handshake may pass to the core can only read ID. The register reset then
  // meets the core in mid-traffic. Requests wait for the CONFIG read.
  task automatic test_reset_alone();
    logic [31:0] value;
    noise_in_reset = 1;
    fab_req_pct = 0;
    core_reset_request = 4;
    wait_core_running();
    train_links(4, 40);
    wait_links_up(6'h3F);
    cycles(300);

    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1;
    reg_port_reset_seen = 1;
    while (!reg_running())
      @(posedge reg_clk);
    reg_read(12'h004, value);
    track_depth = value[7:0] >= 64 && value[7:0] <= 128 ? value[7:0] : 64;
    model.track_depth = track_depth;
    fab_max_outstanding = track_depth;
    reg_check(12'h000);
    reg_check(12'h008);

    // The register reset came only after the core reset, against the
    // power-up order of interface, Resets, so IRQ_ENABLE may hold a write
    // that the unknown handshake passed on
    reg_read(12'h014, value);
    model.irq_enable = value;
    irq_enable_changed = $realtime;
    reg_write_task(12'h014, 32'h0000_001F);
    reg_check(12'h014);
    reg_check(12'h010);
    fab_req_pct = 20;
    cycles(300);
    fault(6'b000100);
    cycles(200);
    rearm(6'b000100);
    quiesce(3000);
  endtask

  // A core reset of 16 to 40 cycles, longer than the acknowledge's round trip
  // through both synchronizers, in each reg_clk cycle of a write. The reset is
  // requested at a falling reg_clk edge, so that it takes effect before the
  // next rising edge and reg_ack rises clearly before or after it.
  task automatic case_long_core_reset();
    logic [31:0] value;
    logic [31:0] expected;
    realtime acknowledged;
    bit done;
    for (int length = 16; length <= 40; length += 4) begin
      for (int offset = 0; offset < 9; offset++) begin
        reg_write_task(12'h014, 32'h0000_001B);
        fork
          begin
            reg_access(1, 12'h014, 32'h0000_0004, value, done);
          end
          begin
            @(posedge reg_req);
            repeat (offset) @(negedge reg_clk);
            core_reset_request = length;
            while (core_reset_request != 0 || core_rst_n !== 1'b1)
              @(posedge core_clk);
          end
        join
        wait_core_running();
        acknowledged = reg_ack_rose;
        reg_read(12'h014, value);
        $display("long core reset: %0d-cycle core reset %0d reg_clk cycles into the write, reg_ack %0.1f ns after it took effect, IRQ_ENABLE %h",
                 length, offset, acknowledged - core_reset_took, value);
        if (!reset_write_kept(value, 32'h04, acknowledged, expected))
          fail($sformatf("IRQ_ENABLE %h after a %0d-cycle core reset %0d reg_clk cycles into a write of 04, expected %h (reg_ack %0.1f ns after the reset took effect)",
                         value, length, offset, expected, acknowledged - core_reset_took));
        model.irq_enable = value;
        irq_enable_changed = $realtime;
        reg_check(12'h000);
      end
    end
    train_links(4, 40);
    wait_links_up(6'h3F);
    cycles(300);
    quiesce(3000);
  endtask

  // ------------------------------------------------------------------
  // Directed cases from the protocol models' counterexamples
  // (tests/cases/model_*.txt)
  // ------------------------------------------------------------------

  // Stop the traffic of both fabrics, leaving what a case drives itself
  task automatic quiet_traffic();
    for (int c = 0; c < CHANNELS; c++) begin
      fab_send_pct[c] = 0;
      rs_fill_pct[c] = 0;
    end
  endtask

  // The far side stops channel 0 after beat rs_stop_after[0]
  task automatic wait_far_stop(int limit, string what);
    int waited;
    waited = 0;
    while (!rs_stop[0] && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!rs_stop[0])
      fail($sformatf("bench: far side did not reach %s in %0d cycles", what, limit));
  endtask

  // Channel c takes count requests, then data and null beats up to the end of the flit
  task automatic send_requests(int c, int count);
    int waited;
    fab_req_pct = 100;
    fab_requests_left[c] = count;
    fab_send_pct[c] = 100;
    waited = 0;
    while (fab_requests_left[c] != 0 && waited < 4000) begin
      cycles(1);
      waited++;
    end
    if (fab_requests_left[c] != 0)
      fail($sformatf("bench: channel %0d took %0d of %0d requests", c, count - fab_requests_left[c], count));
    fab_req_pct = 0;
    fab_beats_left[c] = (FLIT_BEATS - int'(model.tx_taken[c] % FLIT_BEATS)) % FLIT_BEATS;
    while (fab_beats_left[c] != 0)
      cycles(1);
    fab_send_pct[c] = 0;
    fab_requests_left[c] = -1;
    fab_beats_left[c] = -1;
  endtask

  task automatic wait_acknowledged(int c);
    int waited;
    waited = 0;
    while (model.tx_retired[c] * FLIT_BEATS < model.tx_taken[c] && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (model.tx_retired[c] * FLIT_BEATS < model.tx_taken[c])
      fail($sformatf("bench: channel %0d beats not all acknowledged", c));
  endtask

  task automatic wait_poisoned(int c, int count_before, int count);
    int waited;
    waited = 0;
    while (model.poison[c] < count_before + count && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (model.poison[c] < count_before + count)
      fail($sformatf("channel %0d: %0d poisoned responses, expected %0d", c, model.poison[c] - count_before, count));
  endtask

  // Bank partial flit: with channel 0's bank full and only part of its
  // oldest flit acknowledged, the window has room but no new beat may leave
  task automatic case_bank_partial_flit();
    longint sent_before;
    int waited;
    ack_hold_flit[0] = 1;
    waited = 0;
    while (model.log_origin[0].size() < WINDOW && waited < 3000) begin
      cycles(1);
      waited++;
    end
    cycles(20);
    if (model.log_origin[0].size() != WINDOW)
      fail($sformatf("bench: module 0 has %0d beats unacknowledged, expected a full window", model.log_origin[0].size()));
    ack_hold[0] = 1;
    ack_hold_flit[0] = 0;
    sent_before = model.tx_fresh[0];
    injected_ack_seq[0] = (model.acked_seq[0] + 8) % 256;
    injected_ack_pending[0] = 1;
    cycles(60);
    if (model.log_origin[0].size() != WINDOW - 8)
      fail("bench: the acknowledgement of 8 beats was not taken");
    $display("bank partial flit: %0d new beats of channel 0 sent with 8 beats of its oldest flit acknowledged",
             model.tx_fresh[0] - sent_before);
    fault(6'b000001);
    cycles(400);
    rearm(6'b000001);
  endtask

  // Filter mid flit: the far side's carrier of channel 0 fails after index
  // 7 of a flit, and those first beats come again in its replay
  task automatic case_filter_mid_flit();
    longint replayed_before;
    rs_ack_delay_min = 40;
    rs_ack_delay_max = 60;
    rs_stop_after[0] = rs_generated[0] + (23 - rs_generated[0] % FLIT_BEATS) % FLIT_BEATS;
    wait_far_stop(1000, "far side stop after index 7");
    cycles(12);
    replayed_before = rs_replayed[0];
    fault(6'(1 << rs_carrier[0]));
    rs_stop[0] = 0;
    cycles(200);
    if (rs_replayed[0] - replayed_before < 8)
      fail("bench: the far side did not send the start of the flit again");
    rearm(model.faulted_mask());
  endtask

  // Filter window loss: five faults in a row, each losing 48 beats that our
  // adapter had acknowledged (the interface rule's bound), leave the next
  // beat of origin 0 sixteen flits ahead, the edge of the window, and it
  // must be delivered. Six more faults then lose sixteen flits, more than
  // the adapters' loss rule allows, so the next flit is 17 ahead and it and
  // the fifteen after it are dropped as duplicates; the one after those is
  // one flit ahead again.
  task automatic case_filter_window();
    int dup_before;
    lose_flits_in_a_row('{3, 3, 3, 3, 3, 0});
    dup_before = model.dup[0];
    send_far_flits(1, "the flit 16 ahead");
    cycles(40);
    if (model.dup[0] != dup_before)
      fail($sformatf("bench: %0d beats of origin 0 counted as duplicates 16 flits ahead", model.dup[0] - dup_before));
    lose_flits_in_a_row('{3, 3, 3, 3, 3, 1});
    dup_before = model.dup[0];
    send_far_flits(17, "the flit 33 ahead");
    cycles(40);
    $display("filter window: %0d beats of origin 0 dropped 17 to 32 flits ahead", model.dup[0] - dup_before);
    if (model.dup[0] - dup_before != 16 * FLIT_BEATS)
      fail($sformatf("bench: %0d beats of origin 0 counted as duplicates 17 to 32 flits ahead, expected %0d",
                     model.dup[0] - dup_before, 16 * FLIT_BEATS));
    cycles(100);
  endtask

  // One fault of origin 0's far carrier for each nonzero count, each losing
  // that many whole flits in an adapter, with a re-arm after each. The far
  // side sends filler from here on.
  task automatic lose_flits_in_a_row(int lose[6]);
    rs_filler_only[0] = 1;
    rs_stop_after[0] = rs_generated[0] + (FLIT_BEATS - 1 - rs_generated[0] % FLIT_BEATS);
    wait_far_stop(1000, "a flit end");
    cycles(20);
    foreach (lose[i]) begin
      if (lose[i] == 0)
        continue;
      rs_lose_flits[0] = lose[i];
      fault(6'(1 << rs_carrier[0]));
      if (rs_lose_flits[0] != 0)
        fail("bench: the far side lost no flits");
      rearm(model.faulted_mask());
    end
  endtask

  // The far side sends count flits of filler on origin 0, then normal beats
  task automatic send_far_flits(int count, string what);
    rs_stop_after[0] = rs_generated[0] + count * FLIT_BEATS - 1;
    rs_filler_only[0] = 1;
    rs_stop[0] = 0;
    wait_far_stop(1000 + 40 * count * FLIT_BEATS, what);
    rs_filler_only[0] = 0;
    rs_stop[0] = 0;
  endtask

  // Walk order: after R0 is answered, R64 takes its entry one lap on, and
  // its poisoned response must follow those of R1 to R63
  task automatic case_walk_order();
    int poisoned;
    int first_index;
    quiet_traffic();
    remote_hold[0] = 1;
    first_index = model.alloc_ptr[0];
    fab_req_pct = 100;
    fab_requests_left[0] = track_depth;
    fab_send_pct[0] = 100;
    while (fab_requests_left[0] != 0)
      cycles(1);
    fab_send_pct[0] = 0;
    while (remote_responses[0].size() == 0)
      cycles(1);
    remote_responses[0][0].due = cycle;
    while (fab_outstanding[0] == track_depth)
      cycles(1);
    send_requests(0, 1);
    wait_acknowledged(0);
    if (model.alloc_ptr[0] != (first_index + 1) % track_depth)
      fail($sformatf("bench: the last request did not take entry %0d", first_index));
    poisoned = model.poison[0];
    fault(6'(1 << model.carrier[0]));
    wait_poisoned(0, poisoned, track_depth);
    rearm(model.faulted_mask());
    remote_responses[0].delete();
    remote_hold[0] = 0;
  endtask

  // Generation alias: the generation limit's bound. Entry 5 of channel 0 is
  // taken sixteen times, so that its lap comes round to that of its first
  // request, and poisoned fifteen of those times. The seventeenth request
  // on it has the first one's lap and a generation fifteen ahead, and the
  // held response of the first request must be stale when it arrives.
  task automatic case_generation_alias();
    held_response_rounds(16, 8, 0);
  endtask

  // Channel 0 takes every tracker entry in each round with its responses
  // held, and its carrier then faults, so that entry 5 is poisoned once a
  // round. In round answered_round the responses come back instead. The
  // faulted modules are re-armed after each round, or, with rearm_once, one
  // by one after round 2 only. A last round takes entry 5 again and holds
  // it live while the response to the first request on it arrives.
  task automatic held_response_rounds(int rounds, int answered_round, bit rearm_once);
    beat_t late;
    bit found;
    int poisoned;
    int generation;
    int lap;
    int stale_before;
    int poisonings;
    int waited;
    response_t r;
    quiet_traffic();
    drain_channel(0);
    remote_hold[0] = 1;
    found = 0;
    generation = 0;
    lap = 0;
    for (int round = 0; round < rounds; round++) begin
      if (round == answered_round) begin
        remote_hold[0] = 0;
        send_requests(0, track_depth);
        waited = 0;
        while (fab_outstanding[0] != 0 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        wait_acknowledged(0);
        remote_hold[0] = 1;
        continue;
      end
      send_requests(0, track_depth);
      wait_acknowledged(0);
      if (round == 0)
        foreach (remote_responses[0][i])
          if (remote_responses[0][i].beat[29:23] == 7'd5) begin
            late = remote_responses[0][i].beat;
            lap = late[22:20];
            generation = late[19:16];
            found = 1;
          end
      remote_responses[0].delete();
      poisoned = model.poison[0];
      fault(6'(1 << model.carrier[0]));
      wait_poisoned(0, poisoned, track_depth);
      if (!rearm_once)
        rearm(model.faulted_mask());
      else if (round == 2)
        for (int m = 0; m < CHANNELS; m++)
          if (model.module_state[m] == MODULE_FAULTED)
            rearm(6'(1 << m));
    end
    if (!found)
      fail("bench: no request of the first round took tracker entry 5");

    // Entry 5 live again with the first request's lap
    send_requests(0, track_depth);
    wait_acknowledged(0);
    poisonings = (model.entry_gen[0][5] - generation + 16) % 16;
    $display("held response: entry 5 of channel 0 live in lap %0d with generation %0d, the held response's %0d and %0d, after %0d poisonings",
             model.entry_lap[0][5], model.entry_gen[0][5], lap, generation, poisonings);
    if (model.entry_state[0][5] == ENTRY_FREE || model.entry_lap[0][5] != lap
        || poisonings != rounds - (answered_round < rounds ? 1 : 0))
      fail("bench: entry 5 is not live in the held response's lap after the planned poisonings");
    stale_before = model.stale[0];
    r.beat = late;
    r.due = cycle;
    remote_responses[0].push_front(r);
    watch_beat = late;
    watch_seen = 0;
    cycles(100);
    if (!watch_seen)
      fail("bench: the late response was not sent");
    if (model.stale[0] != stale_before + 1)
      fail($sformatf("channel 0: the response held over %0d poisonings of its entry was not stale", poisonings));

    // The newer requests get their own responses
    remote_hold[0] = 0;
    foreach (remote_responses[0][i])
      remote_responses[0][i].due = cycle + 10;
    waited = 0;
    while (fab_outstanding[0] != 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (rearm_once)
      rearm(model.faulted_mask());
  endtask

  // Re-arm limit: three re-arms within one response time, the most that the
  // generation limit allows, and a fault of channel 0's carrier in each of
  // eight rounds, which leaves one module to bring the held response back.
  // Entry 5 is then poisoned eight times and live again in its first lap.
  task automatic case_rearm_limit();
    held_response_rounds(8, 8, 1);
  endtask

  // Squash: the response of an acknowledged request meets the marking and
  // each stage of the orphan walk (offered at F0-3 to F0+8); exactly one of
  // the two may reach the fabric. From F0 on, the response comes on the new
  // carrier after the carrier's fault. Before F0 it comes on the carrier,
  // which stays healthy, since the fault of module 5 marks channel 0 all
  // the same. A response offered by F0-1 retires the entry by F1 and must win.
  task automatic case_squash();
    int poisoned;
    int outcome[2];
    string answers;
    outcome[0] = 0;
    outcome[1] = 0;
    answers = "";
    for (int k = -3; k <= 8; k++) begin
      quiet_traffic();
      remote_hold[0] = 1;
      send_requests(0, 1);
      wait_acknowledged(0);
      while (remote_responses[0].size() == 0 || rs_next[0] != rs_generated[0]
             || rs_retired[0] * FLIT_BEATS != rs_generated[0])
        cycles(1);
      poisoned = model.poison[0];
      if (k >= 0) begin
        rs_release_on_fault[0] = k;
        fault(6'(1 << model.carrier[0]));
      end
      else begin
        if (model.carrier[0] == 5)
          fail("bench: channel 0 is carried by module 5");
        ack_hold[5] = 1;
        foreach (remote_responses[0][i])
          remote_responses[0][i].due = cycle + 9 + k;
        cycles(8);
        link_drop_request = 6'b100000;
        cycles(2);
      end
      cycles(40);
      if (fab_outstanding[0] != 0)
        fail($sformatf("channel 0: request unanswered 40 cycles after a fault, its response offered at %s", at_f0(k)));
      if (k < 0 && model.poison[0] != poisoned)
        fail($sformatf("channel 0: request poisoned, its response offered at F0%0d", k));
      outcome[model.poison[0] - poisoned > 0 ? 1 : 0]++;
      answers = {answers, model.poison[0] - poisoned > 0 ? " P" : " R"};
      rearm(model.faulted_mask());
      remote_hold[0] = 0;
    end
    $display("squash: answers for offers at F0-3 to F0+8:%s (R response, P poisoned)", answers);
    $display("squash: %0d of 12 requests answered by their response, %0d poisoned", outcome[0], outcome[1]);
  endtask

  // Lap alias: one request stays outstanding while the others wrap seven
  // laps; the allocator must then wait rather than reuse its lap number
  task automatic case_lap_alias();
    int slow_index;
    int waited;
    longint laps;
    longint laps_worst;
    quiet_traffic();
    fab_send_pct[0] = 100;
    fab_req_pct = 100;
    response_delay_min = 16;
    response_delay_max = 40;
    slow_delay = 8 * track_depth + 400;
    slow_next[0] = 1;
    while (slow_k[0] < 0 || model.alloc_k[0] < slow_k[0])
      cycles(1);
    slow_index = -1;
    for (int i = 0; i < track_depth; i++)
      if (model.entry_state[0][i] != ENTRY_FREE && model.entry_k[0][i] == slow_k[0])
        slow_index = i;
    laps_worst = 0;
    waited = 0;
    while (slow_index >= 0 && model.entry_state[0][slow_index] != ENTRY_FREE
           && model.entry_k[0][slow_index] == slow_k[0] && waited < slow_delay + 2000) begin
      laps = model.alloc_laps_total[0] - model.entry_laps_total[0][slow_index];
      if (laps > laps_worst)
        laps_worst = laps;
      cycles(1);
      waited++;
    end
    $display("lap alias: allocation ran %0d laps past the slow request", laps_worst);
    if (laps_worst < 7)
      fail($sformatf("bench: allocation ran only %0d laps past the slow request", laps_worst));
    slow_k[0] = -1;

    // Then a fault, with the later requests poisoned in request order
    response_delay_min = 150;
    response_delay_max = 300;
    ack_delay_min = 4;
    ack_delay_max = 8;
    cycles(100);
    fault(6'(1 << model.carrier[0]));
    cycles(300);
    rearm(model.faulted_mask());
  endtask

  // Replays that a fault on the modules in mask would start on its busiest target
  function automatic int replays_per_target(bit [5:0] mask);
    int healthy_list[$];
    int faulted_list[$];
    int count[CHANNELS];
    int worst;
    for (int m = 0; m < CHANNELS; m++) begin
      count[m] = 0;
      if (mask[m])
        faulted_list.push_back(m);
      else if (model.module_state[m] == MODULE_HEALTHY)
        healthy_list.push_back(m);
    end
    if (healthy_list.size() == 0)
      return 99;
    worst = 0;
    foreach (faulted_list[i])
      for (int c = 0; c < CHANNELS; c++)
        if (model.carrier[c] == faulted_list[i]) begin
          count[healthy_list[i % healthy_list.size()]]++;
          if (count[healthy_list[i % healthy_list.size()]] > worst)
            worst = count[healthy_list[i % healthy_list.size()]];
        end
    return worst;
  endfunction

  // Random load, faults, re-arms, core resets and register reads
  task automatic test_random();
    bit [5:0] mask;
    bit [5:0] faulted;
    start_unit(4, 40);
    model.fab_out_credit_full = 0;
    for (int round = 0; round < 12; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        fab_send_pct[c] = chance(50) ? 100 : random_range(20, 100);
        rs_fill_pct[c] = chance(50) ? 100 : random_range(10, 100);
        tx_credit_pct[c] = chance(70) ? 100 : random_range(30, 100);
      end
      fab_req_pct = random_range(5, 60);
      fab_resp_pct = random_range(0, 30);
      fab_out_credit_pct = chance(60) ? 100 : random_range(30, 100);
      rx_send_pct = chance(60) ? 100 : random_range(40, 100);
      tx_credit_limit = random_range(4, 31);
      tx_gap_start_pct = chance(30) ? 3 : 0;
      tx_gap_max = 10;
      ack_delay_min = random_range(2, 20);
      ack_delay_max = ack_delay_min + random_range(0, 40);
      ack_every = random_range(1, 6);
      response_delay_min = random_range(4, 60);
      response_delay_max = response_delay_min + random_range(0, 200);
      cycles(random_range(200, 500));

      if (chance(15)) begin
        restart_unit(random_range(4, 12));
        continue;
      end
      if (chance(60)) begin
        mask = 6'($urandom) & model.healthy_mask();
        if (mask != 0 && replays_per_target(mask) <= 5) begin
          fault(mask);
          cycles(random_range(20, 300));
          reg_check(12'h00C);
          faulted = model.faulted_mask();
          if (chance(70))
            rearm(faulted);
        end
      end
      else
        reg_check(12'h008);
    end
    traffic_defaults();
    quiesce(8000);
  endtask

  // ------------------------------------------------------------------
  // Directed cases for rules that random traffic seldom reaches
  // ------------------------------------------------------------------

  // The far side stops channel c after its beat k_stop
  task automatic far_stop_after(int c, longint k_stop, string what);
    int waited;
    rs_stop_after[c] = k_stop;
    rs_stop[c] = 0;
    waited = 0;
    while (!rs_stop[c] && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (!rs_stop[c])
      fail($sformatf("bench: far side did not reach %s of channel %0d", what, c));
  endtask

  // Responses that name no live entry: an index beyond TRACK_DEPTH with lap
  // and generation 0, and a second copy of a response whose entry the first
  // copy freed. Every one must be dropped as stale.
  task automatic case_unknown_response(int c);
    response_t r;
    beat_t b;
    int stale_before;
    int sent;
    stale_before = model.stale[c];
    sent = 0;
    if (track_depth < 128)
      for (int i = 0; i < 3; i++) begin
        b = random_beat();
        b[127:96] = 0;
        b[95:94] = KIND_RESPONSE;
        b[81:78] = 4'($urandom % 15);
        b[29:16] = {7'(track_depth + 5 * i), 3'd0, 4'd0};
        r.beat = b;
        r.due = cycle + 20 * i;
        remote_responses[c].push_back(r);
        sent++;
      end
    for (int i = 0; i < 3; i++) begin
      while (remote_responses[c].size() == 0)
        cycles(1);
      r = remote_responses[c][remote_responses[c].size() - 1];
      if (r.due == NEVER)
        continue;
      r.due = r.due + 40;
      remote_responses[c].push_back(r);
      sent++;
      cycles(30);
    end
    cycles(300);
    if (model.stale[c] - stale_before < sent)
      fail($sformatf("bench: %0d of %0d responses with no live entry seen as stale on channel %0d",
                     model.stale[c] - stale_before, sent, c));
  endtask

  // Targets that are not the first healthy module of their own number:
  // module 2 faulting alone after module 0, and faults in one cycle whose
  // rank k is two, so that the target is h(k mod H) with k >= H. Each
  // faulted module carries a channel.
  task automatic case_target_rank();
    fault(6'b000001);
    cycles(100);
    fault(6'b000100);
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
    fault(6'b001000);
    cycles(100);
    fault(6'b100101);
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
    fault(6'b111001);
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // The far side pauses origins 0 and 3 while module 4 keeps receiving, and
  // module 4 faults. Channels 0 and 3 are neither carried by module 4 nor
  // received on it, but the two ends may carry a channel on different
  // modules, so every channel is marked and their departed requests must
  // be poisoned.
  task automatic case_received_elsewhere();
    int orphans[2];
    int poisoned[2];
    rs_stop[0] = 1;
    rs_stop[3] = 1;
    cycles(60);
    poisoned[0] = model.poison[0];
    poisoned[1] = model.poison[3];
    fault(6'b010000);
    orphans[0] = model.orphan_count(0);
    orphans[1] = model.orphan_count(3);
    cycles(100);
    $display("received elsewhere: %0d and %0d orphans on channels 0 and 3, %0d and %0d poisoned", orphans[0], orphans[1],
             model.poison[0] - poisoned[0], model.poison[3] - poisoned[1]);
    if (orphans[0] == 0 || orphans[1] == 0)
      fail("bench: channel 0 or 3 had no departed request at the fault of module 4");
    rs_stop[0] = 0;
    rs_stop[3] = 0;
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Beats of origin o wait on module m when m faults, and the far side sends
  // the next beats of o on module t; those on m must go first. The flit that
  // m holds has retired at the far side, so the next beats are new, and a
  // wrong order would drop m's beats as duplicates. The far side pauses
  // origin quiet around the fault, so that its next beat finds its channel
  // empty and must be delivered with the receive latency.
  task automatic case_faulted_first(int o, int m, int t, int quiet, bit quiet_at_flit_end);
    int depth;
    longint checked;
    hold_flit_in_unit(o, m, depth);

    // A module sends whole flits, so an origin stopped in mid-flit would
    // also stop the others on its module
    if (quiet >= 0 && quiet_at_flit_end)
      far_stop_after(quiet, rs_next[quiet] + (FLIT_BEATS - 1 - rs_next[quiet] % FLIT_BEATS), "a flit end");
    else if (quiet >= 0)
      rs_stop[quiet] = 1;
    fault(6'(1 << m));
    rs_carrier[o] = t;
    rs_stop[o] = 0;
    cycles(20);
    if (quiet >= 0)
      rs_stop[quiet] = 0;
    checked = quiet >= 0 ? model.rx_latency_origin[quiet] : 0;
    cycles(60);

    // A sparse quiet origin without orphans must keep the receive latency
    if (quiet >= 0 && !quiet_at_flit_end) begin
      $display("faulted first: %0d beats of origin %0d held to the receive latency while module %0d held origin %0d",
               model.rx_latency_origin[quiet] - checked, quiet, m, o);
      if (model.rx_latency_origin[quiet] == checked)
        fail($sformatf("bench: no beat of origin %0d checked for the receive latency", quiet));
    end
    fab_out_grants_left[o] = -1;
    cycles(200);
    rs_filler_only[o] = 0;
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // The far side sends origin o on module m until the unit holds as many
  // beats of o as it can without fab_out credits, the last of them at
  // index 15 of a flit that the far side has retired. The fab_out credits
  // of o stay withheld.
  task automatic hold_flit_in_unit(int o, int m, output int depth);
    int waited;
    int held;
    int filler;
    int pending;
    longint k;
    rs_filler_only[o] = 1;
    k = rs_next[o] + (FLIT_BEATS - 1 - rs_next[o] % FLIT_BEATS);
    far_stop_after(o, k, "a flit end");
    rs_carrier[o] = m;

    // With the fab_out credits of channel o used up, the far side sends
    // until the unit stops granting adp_rx credits; this gives the number
    // of beats that the unit can hold for one channel
    fab_out_grants_left[o] = 0;
    cycles(20);
    held = fab_out_held[o];
    rs_stop_after[o] = rs_next[o] + held + 64;
    rs_stop[o] = 0;
    pending = -1;
    waited = 0;
    while (waited < 40) begin
      cycles(1);
      waited = model.rx_pending[o].size() == pending && fab_out_held[o] == 0 ? waited + 1 : 0;
      pending = model.rx_pending[o].size();
    end
    rs_stop[o] = 1;
    rs_stop_after[o] = -1;
    depth = model.rx_pending[o].size();

    // Release those beats and send filler, so that the next depth beats end
    // at index 15 and stay in the unit
    filler = (FLIT_BEATS - int'((rs_next[o] + depth) % FLIT_BEATS)) % FLIT_BEATS;
    fab_out_grants_left[o] = depth + filler;
    far_stop_after(o, rs_next[o] + filler + depth - 1, "index 15");
    waited = 0;
    while ((fab_out_grants_left[o] != 0 || fab_out_held[o] != 0 || model.rx_pending[o].size() > depth
            || rs_retired[o] * FLIT_BEATS < rs_generated[o]) && waited < 500) begin
      cycles(1);
      waited++;
    end
    $display("faulted first: origin %0d, %0d beats up to index 15 waiting on module %0d at its fault", o, depth, m);
    if (model.rx_pending[o].size() != depth || depth < 2)
      fail($sformatf("bench: %0d beats of origin %0d waiting, expected %0d", model.rx_pending[o].size(), o, depth));
  endtask

  // Beats of origin o wait on module m behind a beat of origin x that has
  // no fab_out credit, when m faults, and the far side sends the next beats
  // of o on module o. Those must wait for the beats of o on m. The far side
  // interleaves the two origins on m beat by beat: x until the unit's fab_out
  // credits of x are spent, o up to index 14, two more of x and index 15 of
  // o. The flit of o then retires at the far side, so the next beats are new
  // and a wrong order would drop index 15 as a duplicate. Neither channel
  // has a request out, so no orphan holds its received beats.
  task automatic case_faulted_behind_other(int o, int m, int x);
    int held;
    int waited;
    drain_channel(o);
    drain_channel(x);
    far_stop_after(o, rs_next[o] + (FLIT_BEATS - 1 - rs_next[o] % FLIT_BEATS), "a flit end");
    far_stop_after(x, rs_next[x] + (FLIT_BEATS - 1 - rs_next[x] % FLIT_BEATS), "a flit end");
    fab_out_grants_left[x] = 0;
    waited = 0;
    while ((model.rx_pending[o].size() != 0 || model.rx_pending[x].size() != 0 || fab_out_recent[x] != 0)
           && waited < 500) begin
      cycles(1);
      waited++;
    end
    rs_carrier[o] = m;
    rs_carrier[x] = m;
    held = fab_out_held[x];
    for (int i = 0; i < held; i++)
      rs_script[m].push_back(x);
    for (int i = 0; i < FLIT_BEATS - 1; i++)
      rs_script[m].push_back(o);
    rs_script[m].push_back(x);
    rs_script[m].push_back(x);
    rs_script[m].push_back(o);
    waited = 0;
    while ((rs_script[m].size() != 0 || rs_retired[o] * FLIT_BEATS != rs_generated[o]) && waited < 1000) begin
      cycles(1);
      waited++;
    end
    cycles(4);
    $display("faulted behind other: %0d beats of origin %0d behind %0d of origin %0d on module %0d at its fault",
             model.rx_pending[o].size(), o, model.rx_pending[x].size(), x, m);
    if (model.rx_pending[o].size() != 1 || model.rx_pending[x].size() == 0
        || rs_retired[o] * FLIT_BEATS != rs_generated[o])
      fail($sformatf("bench: %0d beats of origin %0d and %0d of origin %0d waiting on module %0d, flit retired %0d",
                     model.rx_pending[o].size(), o, model.rx_pending[x].size(), x, m,
                     rs_retired[o] * FLIT_BEATS == rs_generated[o]));

    fault(6'(1 << m));
    rs_carrier[o] = o;
    rs_stop[o] = 0;
    cycles(100);
    fab_out_grants_left[x] = -1;
    rs_stop[x] = 0;
    cycles(200);
    fab_send_pct[o] = 100;
    fab_send_pct[x] = 100;
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Sequence number of channel c's beat k on module m, while it is unacknowledged
  function automatic int unacknowledged_seq(int m, int c, longint k);
    foreach (model.log_k[m][i])
      if (model.log_origin[m][i] == c && model.log_k[m][i] == k)
        return (model.acked_seq[m] + 1 + i) % 256;
    return -1;
  endfunction

  // The fabric of channel c sends count beats without requests
  task automatic send_filler(int c, int count);
    int saved;
    saved = fab_req_pct;
    fab_req_pct = 0;
    fab_beats_left[c] = count;
    fab_send_pct[c] = 100;
    while (fab_beats_left[c] != 0)
      cycles(1);
    fab_send_pct[c] = 0;
    fab_beats_left[c] = -1;
    fab_req_pct = saved;
  endtask

  // The fabric of channel c stops at a flit end and waits for every
  // request and flit of the channel to complete
  task automatic drain_channel(int c);
    fab_send_pct[c] = 0;
    cycles(2);
    send_filler(c, (FLIT_BEATS - int'(model.tx_taken[c] % FLIT_BEATS)) % FLIT_BEATS);
    while (fab_outstanding[c] != 0 || model.tx_next[c] != model.tx_taken[c])
      cycles(1);
    wait_acknowledged(c);
  endtask

  // Entry 23 of channel 4 is taken in a flit that stays unacknowledged while
  // the older flits retire, and its response is held. The adapter credits
  // of module 4 then run out, so that six requests wait in the send queue,
  // and module 4 faults. Entry 23 and the entries of the retired flits have
  // left on adp_tx and are poisoned, and entry 23's response is stale when it
  // comes. The waiting requests have not left, so they stay sent and are
  // answered by their own responses after the replay.
  task automatic case_unacknowledged_entry();
    int count;
    int seq;
    int generation;
    longint flit;
    drain_channel(4);
    ack_hold[4] = 1;
    send_filler(4, FLIT_BEATS);
    count = (23 - model.alloc_ptr[4] + track_depth) % track_depth;
    if (count > 0)
      send_requests(4, count);
    remote_hold[4] = 1;
    send_requests(4, 1);
    while (model.tx_next[4] != model.tx_taken[4])
      cycles(1);
    if (model.alloc_ptr[4] != 24)
      fail($sformatf("bench: channel 4 allocated up to entry %0d, expected 23", model.alloc_ptr[4] - 1));
    flit = model.entry_k[4][23] / FLIT_BEATS;
    seq = unacknowledged_seq(4, 4, flit * FLIT_BEATS - 1);
    if (seq < 0)
      fail("bench: the flit before entry 23 is not waiting for its acknowledgement");
    else begin
      injected_ack_seq[4] = seq;
      injected_ack_pending[4] = 1;
    end
    cycles(30);
    if (model.tx_retired[4] != flit)
      fail($sformatf("bench: channel 4 retired up to flit %0d, expected %0d", model.tx_retired[4], flit));

    // Use up the adapter credits with filler, then queue six requests
    tx_credit_pct[4] = 0;
    cycles(4);
    send_filler(4, int'(tx_credit_out[4]));
    cycles(20);
    fab_req_pct = 100;
    fab_beats_left[4] = FAB_CREDITS;
    fab_send_pct[4] = 100;
    while (fab_beats_left[4] != 0)
      cycles(1);
    fab_send_pct[4] = 0;
    fab_beats_left[4] = -1;
    fab_req_pct = 20;
    cycles(20);
    $display("unacknowledged entry: %0d requests of channel 4 waiting in the send queue at the fault",
             model.tx_taken[4] - model.tx_next[4]);
    if (model.tx_taken[4] - model.tx_next[4] != FAB_CREDITS)
      fail($sformatf("bench: %0d beats of channel 4 waiting at the fault, expected %0d",
                     model.tx_taken[4] - model.tx_next[4], FAB_CREDITS));

    generation = model.entry_gen[4][23];
    fault(6'b010000);
    tx_credit_pct[4] = 100;
    remote_hold[4] = 0;
    foreach (remote_responses[4][i])
      remote_responses[4][i].due = cycle + 100;
    fab_send_pct[4] = 100;
    cycles(300);
    if (model.entry_gen[4][23] != (generation + 1) % 16)
      fail("channel 4: entry 23 was not poisoned");
    rearm(model.faulted_mask());
    cycles(100);
  endtask

  // Orphaned sent request (tests/cases/model_orphan_sent_request.txt), on
  // channel c: requests A and B leave in a flit that its carrier never
  // acknowledges, the far side answers them, and both responses are lost
  // in our adapter when the carrier faults. The far side drops the replayed
  // copies as duplicates. Both must come back poisoned, in request order,
  // and a late copy of A's response is stale.
  task automatic case_orphan_sent_request(int c);
    int poisoned;
    int stale_before;
    int waited;
    int m;
    response_t late;
    quiet_traffic();
    drain_channel(c);
    m = model.carrier[c];
    ack_hold[m] = 1;
    remote_hold[c] = 1;
    send_requests(c, 2);
    send_filler(c, 1);
    waited = 0;
    while ((remote_responses[c].size() < 2 || model.tx_next[c] != model.tx_taken[c]) && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (remote_responses[c].size() != 2)
      fail($sformatf("bench: the far side answered %0d requests of channel %0d, expected 2", remote_responses[c].size(), c));
    else begin
      late = remote_responses[c][0];
      remote_responses[c].delete();
    end
    poisoned = model.poison[c];
    stale_before = model.stale[c];
    fault(6'(1 << m));
    ack_hold[m] = 0;
    waited = 0;
    while (fab_outstanding[c] != 0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    $display("orphaned sent request: channel %0d, %0d of 2 requests poisoned %0d cycles after F0, %0d left unanswered",
             c, model.poison[c] - poisoned, waited + 1, fab_outstanding[c]);
    if (model.poison[c] - poisoned != 2 || fab_outstanding[c] != 0)
      fail($sformatf("channel %0d: %0d poisoned responses for the two lost requests, %0d requests unanswered",
                     c, model.poison[c] - poisoned, fab_outstanding[c]));

    // A late copy of A's response
    remote_hold[c] = 0;
    late.due = cycle;
    remote_responses[c].push_back(late);
    cycles(100);
    if (model.stale[c] - stale_before != 1)
      fail($sformatf("channel %0d: %0d stale responses after the late copy, expected 1", c, model.stale[c] - stale_before));
    reg_check(12'h040 + 12'(4 * c));
    reg_check(12'h0A0 + 12'(4 * c));
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Every tracker entry of channel c sent and unacknowledged at a fault of
  // its carrier, with every response held: each entry is a departed sent
  // entry once, so all TRACK_DEPTH must be poisoned
  task automatic case_all_sent(int c);
    int poisoned;
    int m;
    quiet_traffic();
    drain_channel(c);
    m = model.carrier[c];
    ack_hold[m] = 1;
    remote_hold[c] = 1;
    send_requests(c, track_depth);
    while (model.tx_next[c] != model.tx_taken[c])
      cycles(1);
    poisoned = model.poison[c];
    fault(6'(1 << m));
    wait_poisoned(c, poisoned, track_depth);
    ack_hold[m] = 0;
    remote_responses[c].delete();
    remote_hold[c] = 0;
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Requests of channel c that wait in the send queue while fifteen older
  // flits retire. Entries from first_entry take the requests, after 240 beats on
  // module c wait for their acknowledgement and the module's adapter
  // credits have run out four beats into the next flit. One acknowledgement
  // then retires the fifteen flits, whose slots are every slot but the
  // waiting requests' own, and module c faults. The waiting requests never
  // left, and no beat could leave in F0, so all six must stay sent.
  task automatic case_queued_requests(int c, int first_entry);
    int count;
    int seq;
    int waited;
    longint first_k;
    quiet_traffic();
    drain_channel(c);
    count = (first_entry - model.alloc_ptr[c] + track_depth) % track_depth;
    if (count > 0) begin
      send_requests(c, count);
      drain_channel(c);
    end
    first_k = model.tx_taken[c];
    ack_hold[c] = 1;
    tx_credit_budget[c] = 15 * FLIT_BEATS + 4 - int'(model.credit_count(c));
    send_filler(c, 15 * FLIT_BEATS + 4);
    waited = 0;
    while (model.tx_next[c] != model.tx_taken[c] && waited < 500) begin
      cycles(1);
      waited++;
    end
    fab_req_pct = 100;
    fab_beats_left[c] = FAB_CREDITS;
    fab_send_pct[c] = 100;
    while (fab_beats_left[c] != 0)
      cycles(1);
    fab_send_pct[c] = 0;
    fab_beats_left[c] = -1;
    fab_req_pct = 20;
    cycles(10);
    if (model.tx_taken[c] - model.tx_next[c] != FAB_CREDITS || model.tx_next[c] != first_k + 15 * FLIT_BEATS + 4
        || model.alloc_ptr[c] != first_entry)
      fail($sformatf("bench: channel %0d has %0d beats waiting after %0d sent, allocation at entry %0d",
                     c, model.tx_taken[c] - model.tx_next[c], model.tx_next[c] - first_k, model.alloc_ptr[c]));
    seq = unacknowledged_seq(c, c, first_k + 15 * FLIT_BEATS - 1);
    if (seq < 0)
      fail($sformatf("bench: the fifteenth flit of channel %0d is not waiting for its acknowledgement", c));
    else begin
      injected_ack_seq[c] = seq;
      injected_ack_pending[c] = 1;
    end
    cycles(30);
    if (model.tx_retired[c] * FLIT_BEATS != first_k + 15 * FLIT_BEATS)
      fail($sformatf("bench: channel %0d retired up to beat %0d, expected %0d", c, model.tx_retired[c] * FLIT_BEATS,
                     first_k + 15 * FLIT_BEATS));
    $display("queued requests: channel %0d, %0d requests waiting in the send queue while 15 flits retire, then a fault",
             c, model.tx_taken[c] - model.tx_next[c]);
    fault(6'(1 << c));
    tx_credit_budget[c] = -1;
    ack_hold[c] = 0;
    fab_send_pct[c] = 100;
    cycles(200);
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Allocation wrap on channel c: every entry busy with its response held,
  // then one entry k freed below the last one taken, so that the search above
  // the pointer finds nothing and the next request must take k. Entries are
  // freed from the top down, so each test wraps. A wrap opens a new lap, and
  // after six of them the tracker is emptied and filled again, to keep clear
  // of the lap alias wait.
  task automatic case_allocator_wrap(int c);
    int waited;
    int tested;
    int found;
    quiet_traffic();
    drain_channel(c);
    if (model.alloc_ptr[c] != 0) begin
      send_requests(c, track_depth - model.alloc_ptr[c]);
      drain_channel(c);
    end
    response_delay_min = 16;
    response_delay_max = 30;
    tested = 0;
    for (int k = track_depth - 1; k >= 0; k--) begin
      // Fill
      if (tested % 6 == 0) begin
        remote_hold[c] = 0;
        foreach (remote_responses[c][i])
          remote_responses[c][i].due = cycle;
        waited = 0;
        while (fab_outstanding[c] != 0 && waited < 2000) begin
          cycles(1);
          waited++;
        end
        remote_hold[c] = 1;
        send_requests(c, track_depth);
        waited = 0;
        while (remote_responses[c].size() != track_depth && waited < 2000) begin
          cycles(1);
          waited++;
        end
        if (remote_responses[c].size() != track_depth)
          fail($sformatf("bench: %0d responses held on channel %0d, expected %0d", remote_responses[c].size(), c, track_depth));
        if ((model.alloc_ptr[c] + track_depth - 1) % track_depth < k)
          fail($sformatf("bench: channel %0d filled up to entry %0d, below entry %0d", c,
                         (model.alloc_ptr[c] + track_depth - 1) % track_depth, k));
      end

      // Free entry k alone and take it again
      found = -1;
      foreach (remote_responses[c][i])
        if (remote_responses[c][i].beat[29:23] == 7'(k))
          found = i;
      if (found < 0) begin
        fail($sformatf("bench: no held response for entry %0d of channel %0d", k, c));
        break;
      end
      remote_responses[c][found].due = cycle;
      waited = 0;
      while (fab_outstanding[c] == track_depth && waited < 200) begin
        cycles(1);
        waited++;
      end
      cycles(4);
      send_requests(c, 1);
      if (model.alloc_ptr[c] != (k + 1) % track_depth)
        fail($sformatf("channel %0d: with entry %0d the only free one, the request took entry %0d", c, k,
                       (model.alloc_ptr[c] + track_depth - 1) % track_depth));
      tested++;
    end
    remote_hold[c] = 0;
    foreach (remote_responses[c][i])
      remote_responses[c][i].due = cycle;
    waited = 0;
    while (fab_outstanding[c] != 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    $display("allocation wrap: channel %0d, each of entries %0d to 0 freed alone and taken again after a wrap",
             c, track_depth - 1);
    response_delay_min = 100;
    response_delay_max = 200;
  endtask

  // Poison pipeline refilled in mid-burst on channel 4: exactly two requests
  // leave before a fault of module 0, so that their poisoned responses wait
  // in the last two stages of the pipeline until F7. Further requests leave
  // just after F1 and are marked by a fault of module 1 three cycles later.
  // Their picks must fill the free first stage while the burst waits, so
  // that all poisoned responses follow one another from F7 on.
  task automatic case_poison_refill();
    int waited;
    int poisoned;
    int orphans_first;
    int orphans_second;
    longint sent_before;
    quiet_traffic();
    drain_channel(4);
    remote_hold[4] = 1;

    // Module 4 spends the adapter credits it holds, then six requests wait
    tx_credit_budget[4] = 0;
    send_filler(4, int'(model.credit_count(4)));
    waited = 0;
    while (model.tx_next[4] != model.tx_taken[4] && waited < 200) begin
      cycles(1);
      waited++;
    end
    fab_req_pct = 100;
    fab_beats_left[4] = FAB_CREDITS;
    fab_send_pct[4] = 100;
    while (fab_beats_left[4] != 0)
      cycles(1);
    fab_send_pct[4] = 0;
    fab_beats_left[4] = -1;
    fab_req_pct = 20;
    cycles(10);
    sent_before = model.tx_next[4];
    if (model.tx_taken[4] - sent_before != FAB_CREDITS)
      fail($sformatf("bench: %0d requests of channel 4 waiting, expected %0d", model.tx_taken[4] - sent_before, FAB_CREDITS));

    // Two leave before the first fault
    tx_credit_budget[4] = 2;
    waited = 0;
    while (model.tx_next[4] != sent_before + 2 && waited < 50) begin
      cycles(1);
      waited++;
    end
    poisoned = model.poison[4];
    ack_hold[0] = 1;
    ack_hold[1] = 1;
    cycles(8);
    link_drop_request = 6'b000001;
    cycles(1);
    tx_credit_budget[4] = 2;
    cycles(2);
    link_drop_request = 6'b000010;
    cycles(1);
    orphans_first = model.orphan_count(4);
    cycles(2);
    orphans_second = model.orphan_count(4);
    $display("poison refill: F0 %0d and %0d, channel 4 requests sent %0d, orphans %0d then %0d",
             model.fault_f0[0], model.fault_f0[1], model.tx_next[4] - sent_before, orphans_first, orphans_second);
    if (orphans_first != 2 || orphans_second <= orphans_first)
      fail("bench: channel 4 did not get two orphans at the first fault and more at the second");
    wait_poisoned(4, poisoned, orphans_second);
    tx_credit_budget[4] = -1;
    ack_hold[0] = 0;
    ack_hold[1] = 0;
    remote_hold[4] = 0;
    foreach (remote_responses[4][i])
      remote_responses[4][i].due = cycle;
    waited = 0;
    while (fab_outstanding[4] != 0 && waited < 500) begin
      cycles(1);
      waited++;
    end
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Walk restart on a lap that allocation then takes. R0 (entry 0, lap 0)
  // stays outstanding while channel 0 runs seven more laps, in which the
  // first requests of lap 1 (R64) and of lap 7 (Rc) are held too, so that
  // the wrap into lap 0 waits on R0 with requests queued behind it. Module 5
  // faults with R0's response offered at F0+offset and R64's two cycles
  // later. The lap flags see R0's response two cycles late, so in one of
  // the offsets the walk restarts on lap 0 just before the wrap takes it,
  // and Rc must be poisoned all the same.
  function automatic string at_f0(int offset);
    return offset < 0 ? $sformatf("F0%0d", offset) : $sformatf("F0+%0d", offset);
  endfunction

  task automatic case_walk_restart(int offset, ref string answers);
    int waited;
    int poisoned;
    int held_lap[3];
    logic [9:0] held[3];
    bit found[3];
    int rc_index;
    longint waiting;
    held_lap = '{0, 1, 7};
    found = '{0, 0, 0};
    quiet_traffic();
    response_delay_min = 16;
    response_delay_max = 30;

    // Seven laps past R0, holding the first response of laps 0, 1 and 7
    fab_req_pct = 100;
    fab_requests_left[0] = -1;
    fab_send_pct[0] = 100;
    waited = 0;
    while (model.alloc_laps_total[0] < 8 && waited < 4000) begin
      foreach (remote_responses[0][i]) begin
        for (int j = 0; j < 3; j++) begin
          if (!found[j] && remote_responses[0][i].beat[22:20] == 3'(held_lap[j])) begin
            found[j] = 1;
            held[j] = remote_responses[0][i].beat[29:20];
          end
          if (found[j] && remote_responses[0][i].beat[29:20] == held[j])
            remote_responses[0][i].due = NEVER;
        end
      end
      cycles(1);
      waited++;
    end
    if (model.alloc_laps_total[0] < 8)
      fail($sformatf("bench: channel 0 ran %0d laps, expected 8", model.alloc_laps_total[0]));
    if (!found[0] || !found[1] || !found[2] || held[0] != 10'd0)
      fail("bench: R0, R64 and Rc not all held, or R0 not in entry 0 of lap 0");

    // Requests queue behind the wrap into lap 0 until the fabric credits run out
    cycles(40);
    fab_send_pct[0] = 0;
    fab_req_pct = 0;
    waited = 0;
    while ((remote_responses[0].size() != 3 || rs_next[0] != rs_generated[0]
            || rs_retired[0] * FLIT_BEATS != rs_generated[0]) && waited < 300) begin
      cycles(1);
      waited++;
    end
    rc_index = held[2][9:3];
    waiting = model.tx_taken[0] - model.tx_next[0];
    if (remote_responses[0].size() != 3 || model.entry_state[0][0] == ENTRY_FREE
        || model.entry_state[0][rc_index] != ENTRY_ACKED || waiting == 0)
      fail($sformatf("bench: before the fault %0d responses held, Rc in entry %0d %s, %0d beats waiting",
                     remote_responses[0].size(), rc_index, model.entry_state[0][rc_index].name(), waiting));

    // Fault of module 5, with R0's response at F0+offset and R64's two cycles later
    poisoned = model.poison[0];
    ack_hold[5] = 1;
    foreach (remote_responses[0][i]) begin
      if (remote_responses[0][i].beat[29:20] == held[0])
        remote_responses[0][i].due = cycle + 9 + offset;
      if (remote_responses[0][i].beat[29:20] == held[1])
        remote_responses[0][i].due = cycle + 11 + offset;
    end
    cycles(8);
    link_drop_request = 6'b100000;
    cycles(2);
    waited = 0;
    while (fab_outstanding[0] != 0 && waited < 400) begin
      cycles(1);
      waited++;
    end
    answers = {answers, $sformatf(" %0d", model.poison[0] - poisoned)};
    $display("walk restart: R0's response offered at %s, R64 in entry %0d, Rc in entry %0d, %0d beats waiting, %0d poisoned",
             at_f0(offset), held[1][9:3], rc_index, waiting, model.poison[0] - poisoned);
    if (fab_outstanding[0] != 0)
      fail($sformatf("channel 0: %0d requests unanswered 400 cycles after F0, R0's response offered at %s",
                     fab_outstanding[0], at_f0(offset)));
    else if (model.poison[0] == poisoned)
      fail($sformatf("channel 0: Rc not poisoned, R0's response offered at %s", at_f0(offset)));
    response_delay_min = 100;
    response_delay_max = 200;
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Walk restart on a lap that a response has just emptied. Each channel in
  // turn runs lap 0 with its responses flowing, takes R, the first request
  // of lap 1, with its response held, completes lap 1 and takes eight
  // requests of lap 2, whose responses are held too. Lap 1 is then the
  // oldest live lap, one behind the newest, and R is its only entry. Module
  // 5 faults with every R's response offered at F0+offset. Where that
  // response retires R in F2, lap 1 still counts as live for two cycles
  // with no orphan in it, and every channel's first poisoned response must
  // leave in F8 all the same.
  function automatic bit emptied_lap_held(logic [13:0] field);
    return field[6:4] == 3'd2 || field[6:4] == 3'd1 && field[13:7] == 7'd0;
  endfunction

  task automatic hold_emptied_lap_responses();
    for (int c = 0; c < CHANNELS; c++)
      foreach (remote_responses[c][i])
        if (emptied_lap_held(remote_responses[c][i].beat[29:16]))
          remote_responses[c][i].due = NEVER;
  endtask

  task automatic send_requests_holding(int c, int count);
    fab_req_pct = 100;
    fab_requests_left[c] = count;
    fab_send_pct[c] = 100;
    while (fab_requests_left[c] != 0) begin
      hold_emptied_lap_responses();
      cycles(1);
    end
    fab_req_pct = 0;
    fab_beats_left[c] = (FLIT_BEATS - int'(model.tx_taken[c] % FLIT_BEATS)) % FLIT_BEATS;
    while (fab_beats_left[c] != 0) begin
      hold_emptied_lap_responses();
      cycles(1);
    end
    fab_send_pct[c] = 0;
    fab_requests_left[c] = -1;
    fab_beats_left[c] = -1;
  endtask

  task automatic case_emptied_lap(int offset, ref string answers);
    int waited;
    int busy;
    int poisoned[CHANNELS];
    int answered;
    longint f0;
    string firsts;
    string channels;
    quiet_traffic();
    response_delay_min = 16;
    response_delay_max = 30;

    // Laps 0 and 1 with R held, then eight held requests in lap 2
    for (int c = 0; c < CHANNELS; c++) begin
      send_requests_holding(c, 2 * track_depth + 8);
      waited = 0;
      while ((fab_outstanding[c] != 9 || model.tx_next[c] != model.tx_taken[c]) && waited < 300) begin
        hold_emptied_lap_responses();
        cycles(1);
        waited++;
      end
      if (fab_outstanding[c] != 9 || model.alloc_lap[c] != 2 || model.entry_state[c][0] == ENTRY_FREE)
        fail($sformatf("bench: channel %0d has %0d requests outstanding in lap %0d, expected R and eight in lap 2",
                       c, fab_outstanding[c], model.alloc_lap[c]));
    end
    cycles(20);
    hold_emptied_lap_responses();

    // Fault of module 5, with every R's response offered at F0+offset
    for (int c = 0; c < CHANNELS; c++) begin
      poisoned[c] = model.poison[c];
      poison_first_seen[c] = -1;
      foreach (remote_responses[c][i])
        if (remote_responses[c][i].beat[29:20] == 10'b0000000_001)
          remote_responses[c][i].due = cycle + 9 + offset;
    end
    fault(6'b100000);
    f0 = model.fault_f0[5];
    cycles(40);
    firsts = "";
    for (int c = 0; c < CHANNELS; c++) begin
      firsts = {firsts, $sformatf(" %0d", poison_first_seen[c] - f0)};
      if (poison_first_seen[c] != f0 + 8)
        fail($sformatf("channel %0d: first poisoned response at F0+%0d, R's response offered at %s",
                       c, poison_first_seen[c] - f0, at_f0(offset)));
    end

    // Release the held responses, which are stale
    for (int c = 0; c < CHANNELS; c++)
      foreach (remote_responses[c][i])
        remote_responses[c][i].due = cycle;
    waited = 0;
    busy = 1;
    while (busy && waited < 600) begin
      busy = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (fab_outstanding[c] != 0)
          busy = 1;
      cycles(1);
      waited++;
    end
    if (busy)
      fail($sformatf("bench: requests unanswered 600 cycles after F0, R's response offered at %s", at_f0(offset)));
    answered = 0;
    channels = "";
    for (int c = 0; c < CHANNELS; c++)
      if (model.poison[c] - poisoned[c] == 8) begin
        answered++;
        channels = {channels, $sformatf(" %0d", c)};
      end
    if (answered == 0)
      channels = " none";
    answers = {answers, $sformatf(" %0d", answered)};
    $display("emptied lap: R's response offered at %s, R answered on channels%s, first poisoned responses at F0+N for channels 0 to 5:%s",
             at_f0(offset), channels, firsts);
    response_delay_min = 100;
    response_delay_max = 200;
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Channels 4 and 5 share a pair of the transmit spare buses. Both move in
  // one fault, to modules 0 and 1, with new beats on every channel, so
  // channel 4 must not be passed over on module 0 for more than 16 beats.
  task automatic case_spare_pair();
    fault(6'b110000);
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Module t as the first target of a single fault: modules 0 to t-1 fault
  // first, then module 5 alone, and the first replay on t must start at F0+3
  task automatic case_first_target(int t);
    fault(6'((1 << t) - 1));
    cycles(100);
    fault(6'b100000);
    cycles(200);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Channels 4 and 5 move onto modules 2 and 3, after channels 0 and 1,
  // which share another pair of spare buses, went there in an earlier fault
  task automatic case_spare_pair_high();
    fault(6'b000011);
    cycles(100);
    fault(6'b110000);
    cycles(300);
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  task automatic test_directed();
    string walk_answers;
    start_unit(4, 40);
    model.fab_out_credit_full = 0;
    response_delay_min = 100;
    response_delay_max = 200;
    ack_delay_min = 4;
    ack_delay_max = 10;
    cycles(300);
    // A restart before each keeps every channel on its own module
    for (int c = 0; c < CHANNELS; c++) begin
      restart_unit(5);
      case_orphan_sent_request(c);
      case_all_sent(c);
    end
    restart_unit(5);
    for (int c = 0; c < CHANNELS; c++)
      case_queued_requests(c, 20);
    restart_unit(5);
    for (int c = 0; c < CHANNELS; c++)
      case_queued_requests(c, (45 + 10 * c) % track_depth);
    case_allocator_wrap(0);
    restart_unit(5);
    case_poison_refill();
    walk_answers = "";
    for (int offset = -4; offset <= 2; offset++) begin
      restart_unit(5);
      case_walk_restart(offset, walk_answers);
    end
    $display("walk restart: poisoned responses for R0 offered at F0-4 to F0+2:%s", walk_answers);
    walk_answers = "";
    for (int offset = -2; offset <= 2; offset++) begin
      restart_unit(5);
      case_emptied_lap(offset, walk_answers);
    end
    $display("emptied lap: channels whose R was answered by its response, R offered at F0-2 to F0+2:%s", walk_answers);
    restart_unit(5);
    for (int c = 0; c < CHANNELS; c++) begin
      fab_send_pct[c] = 100;
      rs_fill_pct[c] = 100;
    end
    cycles(200);
    case_unacknowledged_entry();
    case_unknown_response(1);
    case_received_elsewhere();
    case_faulted_first(3, 5, 4, -1, 0);

    // Sparse beats of origin 1 show whether module 5's fault holds them
    // back. Channel 1 has no request out, so it has no orphans to wait for.
    drain_channel(1);
    rs_fill_pct[1] = 10;
    case_faulted_first(0, 5, 0, 1, 0);
    rs_fill_pct[1] = 100;
    fab_send_pct[1] = 100;

    // The other origins. The receive stage takes the lowest module it may,
    // so the next beats come on a module below the faulted one. The new
    // carrier's own origin pauses around the fault, so that the next beats
    // reach the head of its queue while the faulted module still holds the
    // older ones.
    case_faulted_first(1, 4, 1, -1, 0);
    case_faulted_first(2, 5, 2, -1, 0);
    case_faulted_first(4, 5, 1, 1, 1);
    case_faulted_first(5, 4, 2, 2, 1);
    case_faulted_behind_other(5, 3, 3);

    restart_unit(6);
    case_rearm_limit();
    for (int c = 0; c < CHANNELS; c++) begin
      fab_send_pct[c] = 100;
      rs_fill_pct[c] = 100;
    end
    fab_req_pct = 20;
    restart_unit(6);
    case_target_rank();
    for (int t = 2; t <= 4; t++) begin
      restart_unit(5);
      case_first_target(t);
    end
    restart_unit(5);
    case_spare_pair();
    case_spare_pair_high();
    traffic_defaults();
    quiesce(6000);
    port_receive_cases();
    port_transmit_cases();
  endtask

  // ------------------------------------------------------------------
  // Receive cases at the ports: stale runs and held beats across faults
  // ------------------------------------------------------------------

  // Beats of one origin in the groups they must leave in: each listed beat
  // once, a group only after every earlier one, and the beats not listed
  // after all of them
  logic [95:0] order_message[$];
  longint order_k[$];
  int order_group[$];
  string order_name[QUEUE_SLOTS];

  // Lists the beats of origin c that wait on module m, as group g
  function automatic int order_expect(int c, int g, int m, string name);
    int listed;
    listed = 0;
    order_name[g] = name;
    foreach (model.rx_pending[c][i])
      if (model.rx_pending[c][i].module_id == m) begin
        order_message.push_back(model.rx_pending[c][i].beat[95:0]);
        order_k.push_back(model.rx_pending[c][i].k);
        order_group.push_back(g);
        listed++;
      end
    return listed;
  endfunction

  function automatic void order_check(int c, int groups, string later);
    int seen[$];
    int reached;
    int group;
    int position;
    order_name[groups] = later;
    foreach (order_message[j])
      seen.push_back(0);
    reached = 0;
    foreach (fab_out_log[c][i]) begin
      position = -1;
      foreach (order_message[j])
        if (order_message[j] == fab_out_log[c][i][95:0])
          position = j;
      group = position >= 0 ? order_group[position] : groups;
      if (position >= 0)
        seen[position]++;
      if (group < reached)
        fail($sformatf("fab_out[%0d]: beat %0d of %s delivered after a beat of %s", c, order_k[position],
                       order_name[group], order_name[reached]));
      else
        reached = group;
    end
    foreach (order_message[j])
      if (seen[j] != 1)
        fail($sformatf("fab_out[%0d]: beat %0d of %s delivered %0d times, expected once", c, order_k[j],
                       order_name[order_group[j]], seen[j]));
    order_message.delete();
    order_k.delete();
    order_group.delete();
  endfunction

  // Waits until a full queue of origin c waits on module m, and returns how many do
  task automatic wait_arrived(int c, int m, int limit, output int count);
    int waited;
    waited = 0;
    count = 0;
    while (waited < limit) begin
      cycles(1);
      waited++;
      count = 0;
      foreach (model.rx_pending[c][i])
        if (model.rx_pending[c][i].module_id == m)
          count++;
      if (count >= RX_CREDITS)
        break;
    end
  endtask

  // Channel 0 keeps every tracker entry busy while modules 5, 4, 3, 2 and 1
  // fault in turn (fewer at a larger TRACK_DEPTH), without re-arms, and the
  // remote fabric holds the responses, so each fault poisons TRACK_DEPTH
  // requests. The held
  // responses then come back in a row, all of them stale, and run more
  // than 16 flits past the last beat delivered. The response to one more
  // request follows at once. It must be delivered and retire its entry,
  // so that the next fault of channel 0's carrier does not poison it.
  task automatic case_stale_run();
    int rounds;
    int poisoned;
    int stale_run;
    int waited;
    logic [31:0] stale_value;
    logic [31:0] dup_value;
    rounds = (17 * FLIT_BEATS + track_depth - 1) / track_depth;
    rs_fill_pct[0] = 0;
    remote_hold[0] = 1;
    for (int r = 0; r < rounds; r++) begin
      send_requests(0, track_depth);
      wait_acknowledged(0);
      poisoned = model.poison[0];
      fault(6'(1 << (5 - r)));
      wait_poisoned(0, poisoned, track_depth);
    end
    stale_run = remote_responses[0].size();
    if (stale_run != rounds * track_depth || fab_outstanding[0] != 0)
      fail($sformatf("bench: %0d responses held for channel 0 and %0d requests outstanding, expected %0d and 0",
                     stale_run, fab_outstanding[0], rounds * track_depth));

    // The stale run, then the response that must be delivered
    remote_hold[0] = 0;
    foreach (remote_responses[0][i])
      remote_responses[0][i].due = cycle;
    response_delay_min = 1;
    response_delay_max = 2;
    send_requests(0, 1);
    waited = 0;
    while (fab_outstanding[0] != 0 && waited < stale_run + 600) begin
      cycles(1);
      waited++;
    end
    reg_read(12'h040, stale_value);
    reg_read(12'h060, dup_value);
    $display("stale run: %0d stale responses of origin 0 in a row (%0d flits), then one live one; STALE[0] %0d DUP[0] %0d",
             stale_run, stale_run / FLIT_BEATS, stale_value, dup_value);
    if (fab_outstanding[0] != 0)
      fail($sformatf("fab_out[0]: the response after %0d stale responses in a row was not delivered (STALE[0] %0d, DUP[0] %0d)",
                     stale_run, stale_value, dup_value));

    // A retired entry is free, so the next fault has nothing to poison
    cycles(100);
    rearm(6'b000010);
    poisoned = model.poison[0];
    fault(6'b000001);
    cycles(100);
    if (model.poison[0] != poisoned)
      fail($sformatf("fab_out[0]: %0d poisoned responses at the fault after the answered request, whose entry must have retired",
                     model.poison[0] - poisoned));
    response_delay_min = 16;
    response_delay_max = 60;
  endtask

  // Module 5 holds beats of origin 5 for want of fab_out credits when it
  // faults, and the far side sends the next beats of origin 5 on module 0.
  // Module 5 is re-armed and trains again while those beats still wait, and
  // then the credits return. The flit that module 5 holds has retired at
  // the far side, so a replay delivered first would leave module 5's beats
  // behind the filter.
  task automatic case_rearm_before_drain();
    int depth;
    int count;
    rs_fill_pct[5] = 100;
    hold_flit_in_unit(5, 5, depth);
    fab_out_logging[5] = 1;
    fault(6'b100000);
    void'(order_expect(5, 0, 5, "module 5's queue at its fault, re-armed since"));
    rs_stop[5] = 0;
    wait_arrived(5, 0, 100, count);
    if (count == 0)
      fail("bench: no beat of origin 5 reached module 0 after the fault of module 5");
    rearm(6'b100000);
    cycles(20);
    $display("re-arm before drain: %0d beats of origin 5 on module 5 at its re-arm, %0d on module 0", depth, count);
    fab_out_grants_left[5] = -1;
    cycles(200);
    order_check(5, 1, "the replay on module 0");
    fab_out_logging[5] = 0;
    rs_filler_only[5] = 0;
  endtask

  // Module 4 holds beats of origin 4 for want of fab_out credits when it
  // faults. The far side sends the next beats of origin 4 on module 0,
  // where they wait too, and module 0 faults in turn, so the far side
  // sends them again on module 1. Once the credits return, module 4's beats
  // go first, then module 0's, then the rest from module 1.
  task automatic case_two_faulted();
    int depth;
    int count[2];
    rs_fill_pct[4] = 100;
    hold_flit_in_unit(4, 4, depth);
    fab_out_logging[4] = 1;
    fault(6'b010000);
    void'(order_expect(4, 0, 4, "module 4's queue at its fault, the first"));
    rs_stop[4] = 0;
    wait_arrived(4, 0, 100, count[0]);
    cycles(60);
    fault(6'b000001);
    count[0] = order_expect(4, 1, 0, "module 0's queue at its fault, the second");
    wait_arrived(4, 1, 100, count[1]);
    $display("two faulted: %0d beats of origin 4 on module 4, %0d on module 0 and %0d on module 1", depth, count[0],
             count[1]);
    if (count[0] == 0 || count[1] == 0)
      fail("bench: origin 4 does not wait on both modules 0 and 1 after their faults");
    cycles(20);
    fab_out_grants_left[4] = -1;
    cycles(200);
    order_check(4, 2, "the replay on module 1");
    fab_out_logging[4] = 0;
    rs_filler_only[4] = 0;
  endtask

  // Module m (2 to 5) holds beats of origin m for want of fab_out credits
  // when it faults, and the far side sends the next beats of origin m on
  // module 0, where they wait too. Module m is re-armed and trains again
  // while it still holds its beats, and only then module 0 faults, so the
  // far side sends them again on module 1. Module m faulted first, so its
  // held beats still go first, then module 0's, then the rest from module 1.
  task automatic case_rearm_before_second_fault(int m);
    int depth;
    int still_held;
    int count[2];
    rs_fill_pct[m] = 100;
    hold_flit_in_unit(m, m, depth);
    fab_out_logging[m] = 1;
    fault(6'(1 << m));
    void'(order_expect(m, 0, m, $sformatf("module %0d's queue at the first fault, re-armed before the second", m)));
    rs_stop[m] = 0;
    wait_arrived(m, 0, 100, count[0]);
    rearm(6'(1 << m));
    cycles(20);
    still_held = 0;
    foreach (model.rx_pending[m][i])
      if (model.rx_pending[m][i].module_id == m)
        still_held++;
    fault(6'b000001);
    count[0] = order_expect(m, 1, 0, "module 0's queue at the second fault");
    wait_arrived(m, 1, 100, count[1]);
    $display("re-arm before second fault: %0d beats of origin %0d on module %0d at its fault, %0d still there at module 0's, %0d on module 0 and %0d on module 1",
             depth, m, m, still_held, count[0], count[1]);
    if (still_held != depth || count[0] == 0 || count[1] == 0)
      fail($sformatf("bench: origin %0d waits on modules %0d, 0 and 1 with %0d, %0d and %0d beats after their faults", m, m,
                     still_held, count[0], count[1]));
    cycles(20);
    fab_out_grants_left[m] = -1;
    cycles(200);
    order_check(m, 2, "the replay on module 1 after the second fault");
    fab_out_logging[m] = 0;
    rs_filler_only[m] = 0;
  endtask

  task automatic port_receive_cases();
    quiet_traffic();
    restart_unit(5);
    case_stale_run();
    quiesce(3000);
    restart_unit(5);
    case_rearm_before_drain();
    quiesce(3000);
    restart_unit(5);
    case_two_faulted();
    quiesce(3000);
    restart_unit(5);
    case_rearm_before_second_fault(3);
    quiesce(3000);
  endtask

  // ------------------------------------------------------------------
  // Transmit and poison rules at the ports
  // ------------------------------------------------------------------

  // Modules 1, 3 and 5 fault with their F0 in three cycles in a row, and
  // module 0, the lowest healthy module, is the target of each. Module 0
  // holds held adapter credits at the first F0 and gets one more in cycle
  // F0+given only (none where given is below -1), and no other until F0+9,
  // after which its adapter returns credits in a quarter of the cycles. No
  // beat may leave module 0 without a credit, so the first beats wait for
  // theirs.
  task automatic case_consecutive_targets(int held, int given);
    longint f0;
    longint count;
    longint lowest;
    int waited;
    string figures;
    fab_send_pct[0] = 0;
    tx_credit_pct[0] = 100;
    cycles(20);
    tx_credit_budget[0] = 0;
    cycles(10);
    count = model.credit_count(0);
    if (count > held)
      send_filler(0, int'(count - held));
    else if (count < held)
      tx_credit_budget[0] = held - int'(count);
    cycles(20);
    tx_credit_budget[0] = 0;
    if (model.credit_count(0) != held || model.tx_next[0] != model.tx_taken[0])
      fail($sformatf("bench: module 0 holds %0d adapter credits before the faults, expected %0d", model.credit_count(0), held));

    // Faults in three consecutive cycles, and the single credit
    ack_hold[1] = 1;
    ack_hold[3] = 1;
    ack_hold[5] = 1;
    cycles(8);
    for (int i = 0; i <= 9; i++) begin
      if (i < 3)
        link_drop_request = 6'(1 << (2 * i + 1));
      if (given >= -1 && i == given + 1)
        tx_credit_budget[0] = 1;
      cycles(1);
    end
    tx_credit_budget[0] = -1;
    tx_credit_pct[0] = 25;
    f0 = model.fault_f0[1];
    if (given >= -1 && tx_credit_cycle[0] != f0 + given)
      fail($sformatf("bench: module 0's credit given at %s, expected %s", at_f0(int'(tx_credit_cycle[0] - f0)), at_f0(given)));
    if (model.fault_f0[1] != f0 || model.fault_f0[3] != f0 + 1 || model.fault_f0[5] != f0 + 2)
      fail($sformatf("bench: F0 of modules 1, 3 and 5 at %0d, %0d and %0d, expected %0d to %0d",
                     model.fault_f0[1], model.fault_f0[3], model.fault_f0[5], f0, f0 + 2));

    // Credit balance of module 0 while the replays run
    lowest = model.credit_count(0);
    for (int i = 0; i < 150; i++) begin
      cycles(1);
      if (model.credit_count(0) < lowest)
        lowest = model.credit_count(0);
    end
    figures = "";
    for (int c = 1; c < CHANNELS; c += 2) begin
      if (model.carrier[c] != 0)
        fail($sformatf("bench: channel %0d on module %0d after the faults, expected 0", c, model.carrier[c]));
      if (model.replay_first_beat[c] >= model.moved_f0[c])
        figures = {figures, $sformatf(" %0d:%0d", c, model.replay_first_beat[c] - model.moved_f0[c])};
      else
        fail($sformatf("consecutive targets: channel %0d has sent no first beat on module 0 150 cycles after its F0", c));
    end
    $display("consecutive targets: %0d adapter credits held%s, first beats (channel:cycles after its F0)%s, balance down to %0d",
             held, given >= -1 ? {" and one given at ", at_f0(given)} : "", figures, lowest);
    if (lowest < 0)
      fail($sformatf("consecutive targets: module 0 sent %0d beats beyond its adapter credits", -lowest));
    tx_credit_pct[0] = 100;
    fab_send_pct[0] = 100;
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Module 1 faults with its F0 in cycle n, module second in n+1 and, where
  // third is not negative, module third in n+2. Each moves its channel to
  // module 0, which holds no adapter credit from n-1 on. Its adapter gives
  // one in cycles n+early and n+late only (none where below -1) until n+9,
  // and in a quarter of the cycles after that. Channel 1 has the oldest F0
  // and its bus partner stays, so its first beat must leave ahead of the
  // others. The model leaves first beat order unchecked on a module short
  // of adapter credit, so the case checks it here.
  task automatic case_first_beat_order(int second, int third, int early, int late);
    longint f0;
    longint count;
    longint last_credit;
    longint given[$];
    int moved[$];
    string seen;
    string wanted;
    string figures;
    fab_send_pct[0] = 0;
    tx_credit_pct[0] = 100;
    cycles(20);
    tx_credit_budget[0] = 0;
    cycles(10);
    count = model.credit_count(0);
    if (count > 0)
      send_filler(0, int'(count));
    cycles(20);
    if (model.credit_count(0) != 0 || model.tx_next[0] != model.tx_taken[0])
      fail($sformatf("bench: module 0 holds %0d adapter credits before the faults, expected none", model.credit_count(0)));

    // Faults in consecutive cycles, and the credits
    moved = '{1, second};
    if (third >= 0)
      moved.push_back(third);
    foreach (moved[i])
      ack_hold[moved[i]] = 1;
    cycles(8);
    last_credit = tx_credit_cycle[0];
    for (int i = 0; i <= 9; i++) begin
      if (i < moved.size())
        link_drop_request = 6'(1 << moved[i]);
      tx_credit_budget[0] = (early >= -1 && i == early + 1) || (late >= -1 && i == late + 1) ? 1 : 0;
      cycles(1);
      if (tx_credit_cycle[0] != last_credit) begin
        last_credit = tx_credit_cycle[0];
        given.push_back(last_credit);
      end
    end
    tx_credit_budget[0] = -1;
    tx_credit_pct[0] = 25;

    // Bench preconditions
    f0 = model.fault_f0[1];
    foreach (moved[i])
      if (model.fault_f0[moved[i]] != f0 + i)
        fail($sformatf("bench: F0 of module %0d at %s, expected %s", moved[i], at_f0(int'(model.fault_f0[moved[i]] - f0)),
                       at_f0(i)));
    seen = "";
    foreach (given[i])
      seen = {seen, " ", at_f0(int'(given[i] - f0))};
    wanted = "";
    if (early >= -1)
      wanted = {wanted, " ", at_f0(early)};
    if (late >= -1)
      wanted = {wanted, " ", at_f0(late)};
    if (seen != wanted)
      fail($sformatf("bench: module 0's adapter credits given at%s, expected at%s", seen, wanted));

    // First beats on module 0
    cycles(150);
    figures = "";
    foreach (moved[i]) begin
      if (model.carrier[moved[i]] != 0)
        fail($sformatf("bench: channel %0d on module %0d after the faults, expected 0", moved[i], model.carrier[moved[i]]));
      if (model.replay_first_beat[moved[i]] >= model.moved_f0[moved[i]])
        figures = {figures, $sformatf(" %0d:%0d", moved[i], model.replay_first_beat[moved[i]] - f0)};
      else
        fail($sformatf("first beat order: channel %0d has sent no first beat on module 0 150 cycles after its F0", moved[i]));
    end
    $display("first beat order: modules %s fault in F0 to %s, adapter credits at%s, first beats (channel:cycles after F0)%s",
             third >= 0 ? $sformatf("1, %0d and %0d", second, third) : $sformatf("1 and %0d", second),
             at_f0(moved.size() - 1), seen, figures);
    for (int i = 1; i < moved.size(); i++)
      if (model.replay_first_beat[1] >= model.moved_f0[1] && model.replay_first_beat[moved[i]] >= model.moved_f0[moved[i]]
          && model.replay_first_beat[moved[i]] < model.replay_first_beat[1])
        fail($sformatf("first beat order: first replayed beat of channel %0d (moved at %s) on module 0 at %s, ahead of channel 1 (moved at F0) at %s",
                       moved[i], at_f0(i), at_f0(int'(model.replay_first_beat[moved[i]] - f0)),
                       at_f0(int'(model.replay_first_beat[1] - f0))));
    tx_credit_pct[0] = 100;
    fab_send_pct[0] = 100;
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // The other five modules fault onto module 1 and are re-armed, so module 1
  // carries all six channels, and every flit then retires. Module 1 stops
  // acknowledging, channels 0 to 4 each send beat 0 of a new flit on it, and
  // channel 5's beat 0 follows so that it is on adp_tx[1] in the F0 of
  // module 1's fault. All six replay onto module 0, which holds 31 adapter
  // credits, so six first beats must leave in F2 to F7, channel 5's among
  // them.
  task automatic case_six_last_in_f0();
    longint f0;
    int started;
    int worst;
    string figures;
    tx_credit_limit = 31;
    fault(6'b111101);
    cycles(200);
    rearm(6'b111101);
    cycles(300);
    for (int c = 0; c < CHANNELS; c++)
      if (model.carrier[c] != 1)
        fail($sformatf("bench: channel %0d on module %0d before the fault of module 1, expected 1", c, model.carrier[c]));
    quiet_traffic();
    for (int c = 0; c < CHANNELS; c++)
      drain_channel(c);
    ack_hold[1] = 1;
    for (int c = 0; c < 5; c++)
      send_filler(c, 1);
    while (model.tx_next[4] != model.tx_taken[4])
      cycles(1);
    cycles(20);

    // Channel 5's beat enters in t and leaves in t+4, which is F0
    fab_req_pct = 0;
    fab_beats_left[5] = 1;
    fab_send_pct[5] = 100;
    cycles(3);
    link_drop_request = 6'b000010;
    cycles(2);
    fab_send_pct[5] = 0;
    fab_beats_left[5] = -1;
    f0 = model.fault_f0[1];
    if (tx_last_cycle[1] != f0 || tx_last_beat[1][127:125] != 3'd5 || model.credit_count(0) != 31)
      fail($sformatf("bench: last beat on adp_tx[1] of channel %0d in cycle %0d, expected channel 5 in F0 %0d, and %0d adapter credits on module 0, expected 31",
                     tx_last_beat[1][127:125], tx_last_cycle[1], f0, model.credit_count(0)));
    cycles(30);
    six_latencies(f0, 0, started, worst, figures);
    $display("six with the last beat in F0: %0d replays started on module 0, first beats (channel:cycles after F0)%s",
             started, figures);
    if (model.replay_first_beat[5] < f0 || model.replay_first_beat[5] > f0 + 7)
      fail("six with the last beat in F0: channel 5's beat of F0 not sent again on module 0 by F0+7");
    if (figures != " 0:3 1:4 2:2 3:5 4:6 5:7")
      fail($sformatf("six with the last beat in F0: first beats%s, expected 0:3 1:4 2:2 3:5 4:6 5:7", figures));
    if (!model.credit_held_since(0, f0))
      fail("bench: module 0 ran short of adapter credit after the fault, so the replay bound was not checked");
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Modules 1 and 3 fault together and are re-armed, which leaves channels 0
  // and 1 on module 0 and channels 2 and 3 on module 2. With their flits
  // retired, module 2 stops acknowledging, channel 3 sends four beats on it
  // and channel 2 one, which is on adp_tx[2] in the F0 of modules 2 and 3.
  // Channels 2 and 3 then replay onto module 0 beside the full traffic of
  // channels 0 and 1, and channel 2's beat must be out again by F0+7. With
  // both channels ready, module 0 sends a beat of channel 1 once in six
  // cycles, and channel 2's beat enters offset cycles after one, so that
  // six offsets meet every step of the round robin.
  task automatic case_replay_left_in_f0(int offset, ref string answers);
    longint f0;
    longint seen;
    int latency;
    int waited;
    fault(6'b001010);
    cycles(200);
    rearm(6'b001010);
    cycles(300);
    if (model.carrier[1] != 0 || model.carrier[3] != 2)
      fail($sformatf("bench: channels 1 and 3 on modules %0d and %0d, expected 0 and 2", model.carrier[1], model.carrier[3]));
    quiet_traffic();
    drain_channel(2);
    drain_channel(3);
    fab_send_pct[0] = 100;
    fab_send_pct[1] = 100;
    ack_hold[2] = 1;
    ack_hold[3] = 1;
    send_filler(3, 4);
    while (model.tx_next[3] != model.tx_taken[3])
      cycles(1);
    cycles(40);
    seen = tx_last_cycle[0];
    waited = 0;
    while ((tx_last_cycle[0] == seen || tx_last_beat[0][127:125] != 3'd1) && waited < 100) begin
      seen = tx_last_cycle[0];
      cycles(1);
      waited++;
    end
    if (waited >= 100)
      fail("bench: no beat of channel 1 on adp_tx[0] in 100 cycles");
    cycles(offset);

    fab_beats_left[2] = 1;
    fab_send_pct[2] = 100;
    cycles(3);
    link_drop_request = 6'b001100;
    cycles(2);
    fab_send_pct[2] = 0;
    fab_beats_left[2] = -1;
    f0 = model.fault_f0[2];
    if (tx_last_cycle[2] != f0 || tx_last_beat[2][127:125] != 3'd2)
      fail($sformatf("bench: last beat on adp_tx[2] of channel %0d in cycle %0d, expected channel 2 in F0 %0d",
                     tx_last_beat[2][127:125], tx_last_cycle[2], f0));
    cycles(30);
    fab_send_pct[0] = 0;
    fab_send_pct[1] = 0;
    latency = model.replay_first_beat[2] >= f0 ? int'(model.replay_first_beat[2] - f0) : -1;
    answers = {answers, latency < 0 ? " late" : $sformatf(" %0d", latency)};
    $display("replay left in F0: offset %0d, channel 2 %s, channel 3 at F0+%0d", offset,
             latency < 0 ? "not sent again by F0+7" : $sformatf("at F0+%0d", latency), model.replay_first_beat[3] - f0);
    if (latency < 0 || latency > 7)
      fail($sformatf("replay left in F0: offset %0d, channel 2's beat of F0 not sent again on module 0 by F0+7", offset));
    if (!model.credit_held_since(0, f0))
      fail("bench: module 0 ran short of adapter credit after the fault, so the replay bound was not checked");
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  // Channel c has 12 + c requests acknowledged and unanswered when module 0
  // faults, and three more leave before module 1 faults gap cycles later.
  // The fabric keeps 31 fab_out credits out. Each channel is then a few
  // orphans short of the end of its first burst, and must run on into the
  // orphans of the second fault without a gap.
  task automatic case_burst_meets_fault(int gap);
    int gaps_before[CHANNELS];
    int left[CHANNELS];
    int waited;
    string figures;
    quiet_traffic();
    for (int c = 0; c < CHANNELS; c++)
      drain_channel(c);
    for (int c = 0; c < CHANNELS; c++) begin
      remote_hold[c] = 1;
      send_requests(c, 12 + c);
    end
    for (int c = 0; c < CHANNELS; c++)
      wait_acknowledged(c);
    cycles(20);
    for (int c = 0; c < CHANNELS; c++) begin
      gaps_before[c] = poison_gaps[c];
      if (fab_out_held[c] != 31 || fab_outstanding[c] != 12 + c)
        fail($sformatf("bench: channel %0d holds %0d fab_out credits and %0d requests before the faults, expected 31 and %0d",
                       c, fab_out_held[c], fab_outstanding[c], 12 + c));
    end

    ack_hold[0] = 1;
    ack_hold[1] = 1;
    cycles(8);
    link_drop_request = 6'b000001;
    cycles(10);
    fab_req_pct = 100;
    for (int c = 0; c < CHANNELS; c++) begin
      fab_requests_left[c] = 3;
      fab_send_pct[c] = 100;
    end
    cycles(gap - 10);
    for (int c = 0; c < CHANNELS; c++)
      left[c] = model.orphan_count(c);
    link_drop_request = 6'b000010;
    cycles(2);
    figures = "";
    for (int c = 0; c < CHANNELS; c++) begin
      if (fab_requests_left[c] != 0)
        fail($sformatf("bench: channel %0d took %0d of 3 requests between the faults", c, 3 - fab_requests_left[c]));
      figures = {figures, $sformatf(" %0d:%0d", c, left[c])};
      fab_send_pct[c] = 0;
      fab_requests_left[c] = -1;
    end
    fab_req_pct = 0;
    waited = 0;
    while (model.outstanding_orphans() != 0 && waited < 500) begin
      cycles(1);
      waited++;
    end
    $display("burst meets fault: second F0 %0d cycles after the first, orphans left at it (channel:count)%s", gap, figures);
    for (int c = 0; c < CHANNELS; c++)
      if (poison_gaps[c] != gaps_before[c])
        fail($sformatf("burst meets fault: fab_out[%0d] paused its poisoned responses %0d times with orphans and credits left, the last at %s of the second fault",
                       c, poison_gaps[c] - gaps_before[c], at_f0(int'(poison_gap_cycle[c] - model.fault_f0[1]))));

    // The held responses answer the requests that were still queued at a fault, and the others are stale
    for (int c = 0; c < CHANNELS; c++) begin
      remote_hold[c] = 0;
      foreach (remote_responses[c][i])
        remote_responses[c][i].due = cycle;
    end
    cycles(200);
    for (int c = 0; c < CHANNELS; c++)
      if (fab_outstanding[c] != 0)
        fail($sformatf("burst meets fault: channel %0d has %0d requests unanswered", c, fab_outstanding[c]));
    cycles(100);
    rearm(model.faulted_mask());
    cycles(100);
  endtask

  // Acknowledgements take 250 to 350 cycles, so the banks fill and the head
  // of a send queue waits for its flit slot with requests queued behind it.
  // All six links then drop in one cycle, and the fabric spends the credits
  // it holds. Every request that the unit took, before the fault or after
  // it, must get exactly one response or poisoned response.
  task automatic case_last_fault_queued();
    int waited;
    int blocked;
    int queued;
    string figures;
    for (int c = 0; c < CHANNELS; c++)
      fab_send_pct[c] = 100;
    fab_req_pct = 40;
    ack_delay_min = 250;
    ack_delay_max = 350;
    cycles(800);

    // Wait for channels whose head holds requests back behind a full bank slot
    waited = 0;
    blocked = 0;
    while (blocked < 3 && waited < 2000) begin
      cycles(1);
      waited++;
      blocked = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (model.tx_next[c] / FLIT_BEATS >= model.tx_retired[c] + BANK_BEATS / FLIT_BEATS
            && queued_requests(c) > 0)
          blocked++;
    end
    figures = "";
    for (int c = 0; c < CHANNELS; c++)
      figures = {figures, $sformatf(" %0d:%0d", c, queued_requests(c))};
    fault(6'h3F);
    if (!model.no_healthy)
      fail("bench: a healthy module left after all six links dropped");
    cycles(400);
    queued = 0;
    $display("last fault with requests queued: %0d channels with a head waiting for its bank slot, requests queued (channel:count)%s",
             blocked, figures);
    if (blocked < 3)
      fail($sformatf("bench: %0d channels with requests waiting behind a full bank slot, expected 3 or more", blocked));
    for (int c = 0; c < CHANNELS; c++)
      if (fab_outstanding[c] != 0)
        fail($sformatf("last fault with requests queued: channel %0d has %0d requests unanswered 400 cycles after F0",
                       c, fab_outstanding[c]));
    traffic_defaults();
  endtask

  // Requests in the send queue of channel c behind its head
  function automatic int queued_requests(int c);
    int count;
    count = 0;
    for (longint k = model.tx_next[c] + 1; k < model.tx_taken[c]; k++)
      if (model.tx_beats[c][k - model.tx_base[c]][95:94] == KIND_REQUEST)
        count++;
    return count;
  endfunction

  // Channel 4 gets no fab_out credit after a core reset, and its requests
  // wait in module 4's send queue with their responses held. Two leave
  // before module 0 faults and two more before module 1 faults, `second`
  // cycles later, so the burst waits for credits with two orphans and gets
  // more during the wait. The credits come back one per cycle from F0+20 of
  // the second fault, so from the first poisoned response on there must be
  // one in every cycle.
  task automatic case_burst_credit_gap(int second, ref string answers);
    int waited;
    int poisoned;
    int orphans_first;
    int orphans_second;
    int count;
    longint sent_before;
    longint f0;
    longint first;
    longint last;
    quiet_traffic();
    fab_out_grants_left[4] = 0;
    restart_unit(5);
    remote_hold[4] = 1;

    // Module 4 spends the adapter credits it holds, then six requests wait
    tx_credit_budget[4] = 0;
    send_filler(4, int'(model.credit_count(4)));
    waited = 0;
    while (model.tx_next[4] != model.tx_taken[4] && waited < 200) begin
      cycles(1);
      waited++;
    end
    fab_req_pct = 100;
    fab_beats_left[4] = FAB_CREDITS;
    fab_send_pct[4] = 100;
    while (fab_beats_left[4] != 0)
      cycles(1);
    fab_send_pct[4] = 0;
    fab_beats_left[4] = -1;
    fab_req_pct = 20;
    cycles(10);
    sent_before = model.tx_next[4];
    if (model.tx_taken[4] - sent_before != FAB_CREDITS || fab_out_held[4] != 0)
      fail($sformatf("bench: %0d requests of channel 4 waiting and %0d fab_out credits held, expected %0d and 0",
                     model.tx_taken[4] - sent_before, fab_out_held[4], FAB_CREDITS));

    // Two leave before each fault
    tx_credit_budget[4] = 2;
    waited = 0;
    while (model.tx_next[4] != sent_before + 2 && waited < 50) begin
      cycles(1);
      waited++;
    end
    poisoned = model.poison[4];
    ack_hold[0] = 1;
    ack_hold[1] = 1;
    cycles(8);
    link_drop_request = 6'b000001;
    cycles(1);
    tx_credit_budget[4] = 2;
    cycles(second - 1);
    orphans_first = model.orphan_count(4);
    link_drop_request = 6'b000010;
    cycles(2);
    f0 = model.fault_f0[1];
    orphans_second = model.orphan_count(4);
    if (orphans_first != 2 || orphans_second <= orphans_first)
      fail($sformatf("bench: channel 4 has %0d orphans at the first fault and %0d at the second, expected 2 and more",
                     orphans_first, orphans_second));
    while (cycle < f0 + 20)
      cycles(1);
    fab_out_grants_left[4] = -1;

    first = -1;
    last = -1;
    waited = 0;
    while (model.orphan_count(4) != 0 && waited < 200) begin
      count = model.poison[4];
      cycles(1);
      waited++;
      if (model.poison[4] != count) begin
        if (first < 0)
          first = cycle;
        last = cycle;
      end
    end
    count = model.poison[4] - poisoned;
    answers = {answers, $sformatf(" %0d:%0d", first - f0, last - f0)};
    $display("burst after a credit gap: second F0 %0d cycles after the first, orphans %0d then %0d, %0d poisoned responses in F0+%0d to F0+%0d of the second",
             int'(f0 - model.fault_f0[0]), orphans_first, orphans_second, count, first - f0, last - f0);
    if (count < orphans_second || count != last - first + 1)
      fail($sformatf("burst after a credit gap: %0d poisoned responses for %0d orphans in the %0d cycles from F0+%0d",
                     count, orphans_second, last - first + 1, first - f0));

    // The held responses are stale but those of the requests still waiting
    tx_credit_budget[4] = -1;
    ack_hold[0] = 0;
    ack_hold[1] = 0;
    remote_hold[4] = 0;
    foreach (remote_responses[4][i])
      remote_responses[4][i].due = cycle;
    waited = 0;
    while (fab_outstanding[4] != 0 && waited < 500) begin
      cycles(1);
      waited++;
    end
    if (fab_outstanding[4] != 0)
      fail($sformatf("burst after a credit gap: channel 4 has %0d requests unanswered", fab_outstanding[4]));
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // Logs the poisoned responses of channel 0 until count have left or limit cycles have passed
  task automatic log_poison_burst(int count, int limit);
    int waited;
    waited = 0;
    while (poison_log[0].size() < count && waited < limit) begin
      cycles(1);
      waited++;
    end
    poison_logging[0] = 0;
  endtask

  // The first cycle without a poisoned response between the first and last logged on channel 0
  function automatic longint poison_log_gap();
    for (int i = 1; i < poison_log[0].size(); i++)
      if (poison_log[0][i] != poison_log[0][i - 1] + 1)
        return poison_log[0][i - 1] + 1;
    return -1;
  endfunction

  // The burst from the first logged poisoned response of channel 0 must
  // carry count of them in as many cycles. The orphans of the first fault
  // must reach F3 of the later one at f0, or the rule does not apply.
  function automatic void judge_poison_burst(string name, string what, longint f0, int orphans, int count);
    longint first;
    longint last;
    longint gap;
    first = poison_log[0].size() > 0 ? poison_log[0][0] : -1;
    last = poison_log[0].size() > 0 ? poison_log[0][$] : -1;
    gap = poison_log_gap();
    $display("%s: %s, %0d poisoned responses in %s to %s, %0d fab_out credits held at least", name, what,
             poison_log[0].size(), at_f0(int'(first - f0)), at_f0(int'(last - f0)), poison_log_credits[0]);
    if (poison_log[0].size() < orphans || poison_log[0][orphans - 1] < f0 + 3 || poison_log_credits[0] < 1)
      fail($sformatf("bench: %s, %s: the first burst must send up to F3 of the later fault with credits held", name, what));
    else if (gap >= 0 || poison_log[0].size() != count)
      fail($sformatf("%s, %s: no poisoned response on fab_out[0] in %s with an orphan left and a credit held, %0d of %0d poisoned responses in %s to %s",
                     name, what, at_f0(int'((gap >= 0 ? gap : last + 1) - f0)), poison_log[0].size(), count,
                     at_f0(int'(first - f0)), at_f0(int'(last - f0))));
  endfunction

  // Channel 0 has `orphans` requests acknowledged and unanswered when module
  // 1 faults, and their poisoned responses leave from F8 of that fault.
  // Module 2 faults `orphans` + 4 cycles later, so that the burst still sends
  // up to F3 of the second fault, and one more request of channel 0 is on
  // adp_tx[0] in F0+offset of the second fault. Having left its send queue
  // before F0, it is an orphan of the second fault, and its poisoned
  // response must follow the burst without a gap.
  task automatic case_poison_burst_gap(int orphans, int offset, ref string answers);
    longint f0;
    int waited;
    string what;
    quiet_traffic();
    for (int c = 0; c < CHANNELS; c++)
      drain_channel(c);
    remote_hold[0] = 1;
    send_requests(0, orphans);
    wait_acknowledged(0);
    cycles(20);
    if (fab_out_held[0] != 31 || fab_outstanding[0] != orphans)
      fail($sformatf("bench: channel 0 holds %0d fab_out credits and %0d requests before the faults, expected 31 and %0d",
                     fab_out_held[0], fab_outstanding[0], orphans));

    // The request enters four cycles before it is due on adp_tx, and the
    // drop of a link shows as F0 two cycles after it is asked for
    poison_log[0].delete();
    poison_log_credits[0] = fab_out_held[0];
    poison_logging[0] = 1;
    ack_hold[1] = 1;
    ack_hold[2] = 1;
    cycles(8);
    link_drop_request = 6'b000010;
    for (int i = 1; i <= orphans + 4; i++) begin
      cycles(1);
      if (i == orphans + 1 + offset) begin
        fab_req_pct = 100;
        fab_requests_left[0] = 1;
        fab_beats_left[0] = 1;
        fab_send_pct[0] = 100;
      end
      if (i == orphans + 4)
        link_drop_request = 6'b000100;
    end
    cycles(4);
    fab_send_pct[0] = 0;
    fab_req_pct = 0;
    fab_requests_left[0] = -1;
    fab_beats_left[0] = -1;
    f0 = model.fault_f0[2];
    if (model.fault_f0[1] != f0 - orphans - 4)
      fail($sformatf("bench: F0 of module 1 at %s of module 2, expected F0-%0d", at_f0(int'(model.fault_f0[1] - f0)),
                     orphans + 4));
    if (tx_last_cycle[0] != f0 + offset || tx_last_beat[0][95:94] != KIND_REQUEST)
      fail($sformatf("bench: last beat on adp_tx[0] at %s, of kind %0d, expected a request at %s",
                     at_f0(int'(tx_last_cycle[0] - f0)), tx_last_beat[0][95:94], at_f0(offset)));

    log_poison_burst(orphans + 1, 80);
    what = $sformatf("%0d orphans, the request on adp_tx at %s of the second fault", orphans, at_f0(offset));
    judge_poison_burst("poison burst gap", what, f0, orphans, orphans + 1);
    answers = {answers, poison_log[0].size() == 0 ? " none"
                        : $sformatf(" %0d:%0d", poison_log[0][0] - f0, poison_log[0][$] - f0)};

    // The held responses are stale now
    remote_hold[0] = 0;
    foreach (remote_responses[0][i])
      remote_responses[0][i].due = cycle;
    waited = 0;
    while (fab_outstanding[0] != 0 && waited < 500) begin
      cycles(1);
      waited++;
    end
    if (fab_outstanding[0] != 0)
      fail($sformatf("poison burst gap: channel 0 has %0d requests unanswered", fab_outstanding[0]));
    cycles(100);
    rearm(model.faulted_mask());
    cycles(50);
  endtask

  // As above, but modules 1 to 5 fault first, and module 0, the last
  // healthy module, `orphans` + 4 cycles later. Module 0 has spent its
  // adapter credits, so queued requests of channel 0 wait in its send queue
  // at both faults. They stay sent at the first and become orphans at the
  // last, as its only new ones, and must follow the burst without a gap.
  task automatic case_last_fault_burst(int orphans, int queued, ref string answers);
    longint f0;
    longint sent_before;
    int waited;
    string what;
    quiet_traffic();
    for (int c = 0; c < CHANNELS; c++)
      drain_channel(c);
    remote_hold[0] = 1;
    send_requests(0, orphans);
    wait_acknowledged(0);

    // Module 0 spends its adapter credits, then the queued requests wait
    tx_credit_budget[0] = 0;
    send_filler(0, int'(model.credit_count(0)));
    waited = 0;
    while (model.tx_next[0] != model.tx_taken[0] && waited < 200) begin
      cycles(1);
      waited++;
    end
    send_requests_queued(queued);
    cycles(20);
    sent_before = model.tx_next[0];
    if (model.tx_taken[0] - sent_before != queued || fab_out_held[0] != 31 || fab_outstanding[0] != orphans + queued)
      fail($sformatf("bench: channel 0 has %0d beats waiting, %0d fab_out credits and %0d requests before the faults, expected %0d, 31 and %0d",
                     model.tx_taken[0] - sent_before, fab_out_held[0], fab_outstanding[0], queued, orphans + queued));

    poison_log[0].delete();
    poison_log_credits[0] = fab_out_held[0];
    poison_logging[0] = 1;
    for (int m = 0; m < CHANNELS; m++)
      ack_hold[m] = 1;
    cycles(8);
    link_drop_request = 6'b111110;
    cycles(orphans + 4);
    link_drop_request = 6'b000001;
    cycles(2);
    f0 = model.fault_f0[0];
    if (model.fault_f0[1] != f0 - orphans - 4 || !model.no_healthy)
      fail($sformatf("bench: F0 of modules 1 to 5 at %s of module 0, expected F0-%0d, with no healthy module left after it",
                     at_f0(int'(model.fault_f0[1] - f0)), orphans + 4));
    if (model.tx_next[0] != sent_before)
      fail($sformatf("bench: %0d queued beats of channel 0 left before the last fault", model.tx_next[0] - sent_before));

    log_poison_burst(orphans + queued, 80);
    what = $sformatf("%0d orphans of the first fault and %0d requests queued at the last", orphans, queued);
    judge_poison_burst("last fault in a burst", what, f0, orphans, orphans + queued);
    answers = {answers, poison_log[0].size() == 0 ? " none"
                        : $sformatf(" %0d:%0d", poison_log[0][0] - f0, poison_log[0][$] - f0)};
    cycles(20);
    if (fab_outstanding[0] != 0)
      fail($sformatf("last fault in a burst: channel 0 has %0d requests unanswered", fab_outstanding[0]));
    traffic_defaults();
  endtask

  // Channel 0 takes count requests and nothing else
  task automatic send_requests_queued(int count);
    fab_req_pct = 100;
    fab_requests_left[0] = count;
    fab_beats_left[0] = count;
    fab_send_pct[0] = 100;
    while (fab_beats_left[0] != 0)
      cycles(1);
    fab_send_pct[0] = 0;
    fab_req_pct = 0;
    fab_requests_left[0] = -1;
    fab_beats_left[0] = -1;
  endtask

  // Every channel sends at full rate. Module 3 faults, so channel 3 runs on
  // module 0 over spare bus 1 beside channel 0. Module 4's adapter then
  // stops its adp_tx credits, and once module 4 has spent them modules 1
  // and 2 fault together: channel 1 moves to module 0 and channel 2 to
  // module 4, where its first replayed beat waits for a credit until
  // F0+`credit_at`. Spare bus 1 is channel 3's as well, so the waiting first
  // beat must not hold it. On module 0 neither channel 1 nor channel 3 may
  // be passed over for more than 16 beats of other channels, and channel
  // 2's first beat must still leave as soon as the credit allows.
  task automatic case_spare_bus_credit_wait(int credit_at, ref string answers);
    longint f0;
    longint sent;
    longint credit;
    longint first_beat;
    int origin;
    int run[CHANNELS];
    int worst[CHANNELS];
    longint worst_end[CHANNELS];
    int beats[CHANNELS];
    int waited;
    string figures;
    for (int c = 0; c < CHANNELS; c++) begin
      fab_send_pct[c] = 100;
      rs_fill_pct[c] = 100;
      run[c] = 0;
      worst[c] = 0;
      worst_end[c] = -1;
      beats[c] = 0;
    end
    ack_delay_min = 2;
    ack_delay_max = 8;
    cycles(100);
    fault(6'b001000);
    cycles(200);
    if (model.carrier[3] != 0)
      fail($sformatf("bench: channel 3 on module %0d after module 3's fault, expected 0", model.carrier[3]));

    // Module 4 spends the adapter credits it holds on channel 4
    tx_credit_budget[4] = 0;
    waited = 0;
    while (model.credit_count(4) != 0 && waited < 100) begin
      cycles(1);
      waited++;
    end
    cycles(40);

    fault(6'b000110);
    f0 = model.fault_f0[1];
    if (model.carrier[1] != 0 || model.carrier[2] != 4 || model.replay_f0[2] != f0 || model.credit_count(4) != 0)
      fail($sformatf("bench: channels 1 and 2 on modules %0d and %0d, expected 0 and 4 with channel 2's replay waiting on module 4 without adapter credit",
                     model.carrier[1], model.carrier[2]));

    // Module 0 is followed beat by beat, and a channel counts as passed over
    // only while the model has its next beat ready, as in its own check.
    sent = model.beats_sent[0];
    credit = -1;
    while (model.now < f0 + credit_at + 40) begin
      if (model.now + 1 == f0 + credit_at)
        tx_credit_budget[4] = -1;
      cycles(1);
      if (credit < 0 && tx_credit_cycle[4] >= f0)
        credit = tx_credit_cycle[4];
      if (model.beats_sent[0] == sent)
        continue;
      sent = model.beats_sent[0];
      origin = tx_last_beat[0][127:125];
      beats[origin]++;
      for (int c = 1; c <= 3; c += 2)
        if (c == origin || !model.beat_ready(c))
          run[c] = 0;
        else begin
          run[c]++;
          if (run[c] > worst[c]) begin
            worst[c] = run[c];
            worst_end[c] = model.now;
          end
        end
    end
    first_beat = model.replay_first_beat[2] >= f0 ? model.replay_first_beat[2] : -1;
    figures = "";
    for (int c = 0; c < CHANNELS; c++)
      figures = {figures, $sformatf(" %0d:%0d", c, beats[c])};
    $display("spare bus credit wait: module 4's credit at %s, channel 2's first beat at %s, passed over on module 0 at most %0d (channel 1) and %0d (channel 3) beats, module 0's beats by channel%s",
             at_f0(int'(credit - f0)), first_beat < 0 ? "none" : at_f0(int'(first_beat - f0)), worst[1], worst[3], figures);
    answers = {answers, $sformatf(" %0d:%0d:%0d", worst[1], worst[3], first_beat < 0 ? -1 : first_beat - credit)};
    if (credit != f0 + credit_at || !model.credit_held_since(0, f0))
      fail($sformatf("bench: module 4's first adapter credit after the faults at %s, expected %s, with module 0 never short of credit",
                     at_f0(int'(credit - f0)), at_f0(credit_at)));
    if (worst[1] > 16 || worst[3] > 16)
      fail($sformatf("spare bus credit wait: on module 0 channel 1 passed over for %0d beats of other channels up to %s and channel 3 for %0d up to %s, over 16, with channel 2's first beat waiting on module 4 until its credit at %s",
                     worst[1], at_f0(int'(worst_end[1] - f0)), worst[3], at_f0(int'(worst_end[3] - f0)), at_f0(credit_at)));

    // A credit valid on the port in cycle t is counted in t+1, when the first
    // beat can be granted, so the beat is on adp_tx in t+4 at the earliest
    if (first_beat < 0 || first_beat > credit + 4)
      fail($sformatf("spare bus credit wait: channel 2's first replayed beat on module 4 at %s, over 4 cycles after module 4's adapter credit at %s",
                     first_beat < 0 ? "none" : at_f0(int'(first_beat - f0)), at_f0(int'(credit - f0))));
    tx_credit_budget[4] = -1;
    rearm(model.faulted_mask());
    cycles(200);
  endtask

  task automatic port_transmit_cases();
    string answers;
    int credit_early[5] = '{1, 1, 1, 0, 2};
    int credit_late[5] = '{-2, 2, 3, 3, 3};
    int credit_wait[2] = '{40, 76};
    traffic_defaults();
    model.fab_out_credit_full = 0;
    restart_unit(5);
    cycles(300);
    restart_unit(5);
    case_consecutive_targets(1, -2);
    for (int given = -1; given <= 1; given++) begin
      restart_unit(5);
      case_consecutive_targets(0, given);
    end

    // Credit placements around F0+1 and F0+3
    for (int second = 3; second <= 4; second++)
      foreach (credit_early[i]) begin
        restart_unit(5);
        case_first_beat_order(second, 5, credit_early[i], credit_late[i]);
      end
    restart_unit(5);
    case_first_beat_order(3, -1, 1, 3);

    restart_unit(5);
    case_six_last_in_f0();
    traffic_defaults();
    answers = "";
    for (int offset = 0; offset < 6; offset++) begin
      restart_unit(5);
      case_replay_left_in_f0(offset, answers);
      traffic_defaults();
    end
    $display("replay left in F0: channel 2's beat of F0 sent again at F0 + (offsets 0 to 5)%s", answers);
    restart_unit(5);
    model.fab_out_credit_full = 1;
    case_burst_meets_fault(20);
    model.fab_out_credit_full = 0;
    traffic_defaults();
    answers = "";
    for (int second = 4; second <= 8; second += 2) begin
      case_burst_credit_gap(second, answers);
      traffic_defaults();
    end
    $display("burst after a credit gap: first and last poisoned response (F0+N:M) with the second fault 4, 6 and 8 cycles after the first:%s", answers);
    restart_unit(5);
    case_last_fault_queued();

    answers = "";
    for (int offset = -1; offset <= 1; offset++) begin
      restart_unit(5);
      case_poison_burst_gap(4, offset, answers);
      traffic_defaults();
    end
    restart_unit(5);
    case_poison_burst_gap(6, 1, answers);
    traffic_defaults();
    $display("poison burst gap: first and last poisoned response (F0+N:M of the second fault), request on adp_tx at F0-1, F0 and F0+1 after 4 orphans, and at F0+1 after 6:%s",
             answers);
    answers = "";
    for (int queued = 1; queued <= 2; queued++) begin
      restart_unit(5);
      case_last_fault_burst(4, queued, answers);
    end
    $display("last fault in a burst: first and last poisoned response (F0+N:M of the last fault) with 1 and 2 requests queued:%s",
             answers);
    answers = "";
    foreach (credit_wait[i]) begin
      restart_unit(5);
      case_spare_bus_credit_wait(credit_wait[i], answers);
      traffic_defaults();
    end
    $display("spare bus credit wait: channels 1 and 3 passed over at most, and cycles from module 4's credit to channel 2's first beat (N:M:D), credit at F0+40 and F0+76:%s",
             answers);
    restart_unit(5);
    cycles(300);
    quiesce(4000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    // The reset_alone run starts with its register side out of reset and unknown
    core_rst_n = 0;
    reg_port_reset_seen = !$test$plusargs("test=reset_alone");
    reg_rst_n = reg_port_reset_seen ? 1'b0 : 1'b1;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    fab_in_valid = 0;
    fab_in_data = 0;
    fab_out_credit = 0;
    adp_tx_credit = 0;
    adp_rx_valid = 0;
    adp_rx_data = 0;
    adp_ack_valid = 0;
    adp_ack_seq = 0;
    adp_link_up = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    core_reset_request = 0;
    core_reset_hold = 0;
    reg_released = 0;
    core_reset_fell = 0;
    core_reset_took = 0;
    reg_ack_rose = 0;
    reg_watch = 0;
    reg_abort = 0;
    reg_ack_last = 0;
    reg_rdata_held = 0;
    degraded_model = 0;
    degraded_changed = 0;
    irq_enable_changed = 0;
    irq_enable_busy = 0;
    rearm_busy = 0;
    noise_in_reset = 0;
    links_held_in_reset = 0;
    late_requests = 0;
    watch_beat = '1;
    watch_seen = 0;
    finished = 0;
    gap_measure = 0;
    measure_start = -1;
    measure_end = -1;
    tx_beats_measured = 0;
    rx_beats_measured = 0;
    track_depth = 64;
    for (int c = 0; c < CHANNELS; c++) begin
      gap_eligible[c] = 0;
      gap_sent[c] = 0;
      far_duplicates[c] = 0;
    end
    wait (clocks_ready);
    model = new(64);
    far_side_reset();
    traffic_defaults();
    watchdog_cycles = 60000;
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "multi_fault": watchdog_cycles = 100000;
      "reset_min": watchdog_cycles = 40000;
      "reset_alone": watchdog_cycles = 20000;
      "directed": watchdog_cycles = 120000;
      default: ;
    endcase

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "failover": test_failover();
      "multi_fault": test_multi_fault();
      "tracker": test_tracker();
      "ack_loss": test_ack_loss();
      "registers": test_registers();
      "reset_traffic": test_reset_traffic();
      "reset_min": test_reset_min();
      "reset_alone": test_reset_alone();
      "random": test_random();
      "directed": test_directed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
