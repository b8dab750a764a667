`timescale 1ns / 1ps
// Self-checking top-level testbench of wishram

module wishram_tb;
  import wishram_ref_pkg::*;

  // Stimulus modes
  localparam int ENQ_OFF = 0;
  localparam int ENQ_RANDOM = 1;
  localparam int ENQ_LOCKSTEP = 2;
  localparam int ENQ_FILL = 3;
  localparam int ENQ_SCRIPT = 4;
  localparam int ENQ_STEER = 5;
  localparam int RPT_OFF = 0;
  localparam int RPT_DELIVER = 1;
  localparam int RPT_SCRIPT = 2;

  localparam int WORKLOAD_WINDOW = 24000;
  localparam int LOCKSTEP_WINDOW = 10000;
  localparam real RESET_MIN_NS = 20.0;
  localparam real RING_PERIOD_NS = 5.0;

  // Port timing and rates
  localparam int WALK_ENGINES = 3;
  localparam int RTX_IDLE_CYCLES = 8;
  localparam int FREE_IDLE_CYCLES = 9;
  localparam real FREE_RATE_MIN = 0.99;
  localparam real WALK_RATE_MIN = 0.99;
  localparam real WALK_SHARE_TOLERANCE = 0.02;

  // Profiles of the round-robin and contention tests
  localparam int HOLD_LEAD = 14;
  localparam int ROTATION_GAP = 10;
  localparam int ROTATION_OPENINGS = 4;
  localparam int CONTENTION_WINDOW = 2000;

  // Ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        enq_valid = 0;
  logic        enq_ready;
  logic [71:0] enq_data = '0;
  logic        rpt_valid = 0;
  logic        rpt_ready;
  logic [79:0] rpt_data = '0;
  logic        egr_valid;
  logic [71:0] egr_data;
  logic        egr_credit = 0;
  logic        egr_done = 0;
  logic [5:0]  egr_done_bearer = '0;
  logic        free_valid;
  logic        free_ready = 0;
  logic [23:0] free_ptr;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  wishram dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_data      (enq_data),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_credit    (egr_credit),
    .egr_done      (egr_done),
    .egr_done_bearer(egr_done_bearer),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_ptr      (free_ptr),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid)
  );

  // Run control
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period = 1.25;
  real         ring_phase = 0.0;
  wishram_ref  model;
  int unsigned tb_errors = 0;
  bit [63:0]   rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // Core-side state
  longint    cycle = 0;
  int        core_low_edges = 0;
  int        core_high_edges = 0;
  int        core_last_low = 0;
  bit        core_quiet = 0;
  bit        core_live = 0;
  int        core_resets = 0;

  // Offers on the two input ports
  bit        enq_offer = 0;
  bit [71:0] enq_offer_data = '0;
  bit        rpt_offer = 0;
  bit [79:0] rpt_offer_data = '0;

  // Stimulus knobs
  int        enq_mode = ENQ_OFF;
  int        enq_pct = 100;
  bit [63:0] enq_mask = '1;
  int        no_rtx_pct = 0;
  int        restart_pct = 0;
  int        wrap_pct = 0;
  int        fill_level = RING_DEPTH;
  int        rpt_mode = RPT_OFF;
  int        rpt_pct = 100;
  int        partial_pct = 0;
  int        loss_pct = 0;
  int        ignored_pct = 0;
  int        dup_pct = 0;
  bit        rpt_round_robin = 0;
  int        rpt_next = 0;
  int        credit_min = 4;
  int        credit_max = 4;
  bit        credit_hold = 0;
  int        spurious_credits = 0;
  int        free_pct = 100;
  int        done_min = 16;
  int        done_max = 200;
  int        stray_done_q[$];
  bit [71:0] enq_script[$];
  bit [79:0] rpt_script[$];
  sn_t       next_sn[BEARERS];
  bit [23:0] next_ptr = 24'h000100;
  int        lock_bearer = 0;
  sn_t       lock_sn = 0;
  longint    credit_due[$];
  longint    credit_last_due = 0;

  // Payload reads in progress at the sink
  typedef struct {
    longint    due;
    longint    sent;
    int        bearer;
    sn_t       sn;
    bit [23:0] ptr;
    range_rec  range;
  } payload_t;
  payload_t  payload_q[$];
  payload_t  done_driven;
  bit        done_driven_valid = 0;
  bit        done_driven_stray = 0;

  // Statistics
  longint    n_enq = 0;
  longint    n_rpt = 0;
  longint    n_egr = 0;
  longint    n_rtx = 0;
  longint    n_free = 0;
  longint    n_enq_ready = 0;
  longint    last_rpt_cycle = 0;
  longint    last_egr_cycle = 0;
  longint    last_free_cycle = 0;
  bit        rtx_track = 0;
  longint    rtx_first = -1;
  longint    rtx_last = -1;
  longint    rtx_tracked = 0;
  int        lat_armed = 0;
  longint    lat_rpt_cycle = 0;
  longint    lat_result = -1;
  bit [23:0] watch_ptr = '0;
  bit        watch_on = 0;
  longint    watch_cycle = -1;
  longint    watch_enq = 0;
  int        bearer_frees[BEARERS];
  longint    bearer_first_free[BEARERS];
  longint    bearer_last_done[BEARERS];
  int        bearer_rtx[BEARERS];
  int        ptr_free_count[bit [23:0]];
  longint    ptr_free_cycle[bit [23:0]];
  int        rtx_seen[bit [29:0]];
  longint    n_done = 0;
  longint    n_stray_done = 0;
  bit        free_waiting = 0;
  bit [23:0] free_waiting_ptr = '0;
  bit [23:0] free_watch_ptr = '0;
  longint    free_watch_cycle = -1;
  int        frees_before_watch = 0;
  bit [23:0] egr_watch_ptr = '0;
  longint    egr_watch_cycle = -1;
  bit        enq_after_beat = 0;
  bit [71:0] enq_after_beat_data = '0;

  // Retransmissions in the order sent, while tracked
  bit        order_track = 0;
  int        order_bearer[$];
  longint    order_cycle[$];

  // Acceptance cycles at the input ports, while logged
  bit        taken_log = 0;
  longint    rpt_taken[$];
  longint    enq_taken[$];

  // Steering of the source in bank_contention. The walk's next SN is predicted from the
  // bank that each accepted descriptor writes two cycles later, and set again from each
  // retransmission of the walk, which leaves four cycles after its bank grant.
  localparam int ENQ_BANK_CYCLES = 2;
  localparam int WALK_READ_CYCLES = 4;
  bit        steer_on = 0;
  int        steer_bearer = -1;
  sn_t       steer_sn = '0;
  sn_t       steer_end = '0;
  longint    steer_from = -1;
  int        steer_write[longint];
  bit        steer_seen = 0;
  sn_t       steer_seen_sn = '0;

  function automatic void fail(string text);
    tb_errors++;
    if (tb_errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return int'(tb_errors + model.errors + model.stimulus_errors);
  endfunction

  function automatic void clear_bearer_stats();
    foreach (bearer_frees[b]) begin
      bearer_frees[b] = 0;
      bearer_first_free[b] = -1;
      bearer_last_done[b] = -1;
      bearer_rtx[b] = 0;
    end
    ptr_free_count.delete();
    ptr_free_cycle.delete();
    rtx_seen.delete();
  endfunction

  function automatic int pick_bearer(bit [63:0] mask);
    int b;
    if (mask == '0) return -1;
    for (int i = 0; i < 16; i++) begin
      b = int'(rnd() % BEARERS);
      if (mask[b]) return b;
    end
    b = int'(rnd() % BEARERS);
    for (int i = 0; i < BEARERS; i++) if (mask[(b + i) % BEARERS]) return (b + i) % BEARERS;
    return -1;
  endfunction

  function automatic bit [71:0] make_enq(int b, bit no_rtx);
    bit [63:0] desc;
    desc[23:0] = next_sn[b];
    desc[47:24] = next_ptr;
    desc[61:48] = 14'(rnd());
    desc[62] = no_rtx;
    desc[63] = rnd() & 1;
    next_sn[b] = next_sn[b] + 1;
    next_ptr = next_ptr + 1;
    return {2'(rnd()), 6'(b), desc};
  endfunction

  function automatic bit [79:0] make_beat(int b, sn_t hds, bit range_valid, sn_t lost_first, sn_t lost_last);
    return {1'(rnd()), range_valid, lost_last, lost_first, hds, 6'(b)};
  endfunction

  // The current report offer names this bearer
  function automatic bit rpt_offer_on(int b);
    return rpt_offer && int'(rpt_offer_data[5:0]) == b;
  endfunction

  // New SN phase for a bearer whose ring holds nothing
  function automatic void maybe_restart(int b);
    if (model.retained(b) != 0 || rpt_offer_on(b)) return;
    if (chance(restart_pct)) next_sn[b] = sn_t'(rnd());
    else if (chance(wrap_pct)) next_sn[b] = sn_t'(24'hFFFFFF - (rnd() % 40));
  endfunction

  function automatic void randomize_phases();
    foreach (next_sn[b])
      if (model.retained(b) == 0 && !rpt_offer_on(b) && !(enq_offer && int'(enq_offer_data[69:64]) == b))
        next_sn[b] = sn_t'(rnd());
  endfunction

  // The walk's read of sn in arbitration cycle at, granted unless enqueue writes its bank,
  // because enqueue has fixed priority
  function automatic bit steer_granted(sn_t sn, longint at);
    return !(steer_write.exists(at) && steer_write[at] == int'(sn[2:0]));
  endfunction

  // SN that the walk requests in arbitration cycle at, from the prediction for the next one
  function automatic sn_t steer_predict(longint at);
    sn_t sn;
    sn = steer_sn;
    for (longint t = cycle + 1; t < at; t++)
      if (steer_from >= 0 && t >= steer_from && sn != steer_end && steer_granted(sn, t)) sn++;
    return sn;
  endfunction

  // Once a cycle: this cycle's arbitration, then the walk's own retransmission if one left
  function automatic void steer_step();
    if (steer_from >= 0 && cycle >= steer_from && steer_sn != steer_end && steer_granted(steer_sn, cycle)) steer_sn++;
    if (steer_seen) begin
      steer_sn = sn_t'(steer_seen_sn + 1);
      for (longint t = cycle - WALK_READ_CYCLES + 1; t <= cycle; t++)
        if (steer_sn != steer_end && steer_granted(steer_sn, t)) steer_sn++;
      steer_seen = 0;
    end
    if (steer_write.exists(cycle - 16)) steer_write.delete(cycle - 16);
  endfunction

  // A bearer for the bank that the walk will request when this offer is written: one whose
  // next SN lies there, else an empty ring started there, else any with room
  function automatic int steer_pick();
    sn_t target;
    int  bank;
    int  start;
    int  b;
    target = steer_predict(cycle + 1 + ENQ_BANK_CYCLES);
    bank = int'(target[2:0]);
    start = int'(rnd() % BEARERS);
    if (target != steer_end) begin
      for (int i = 0; i < BEARERS; i++) begin
        b = (start + i) % BEARERS;
        if (b != steer_bearer && model.retained(b) != 0 && model.retained(b) < RING_DEPTH - 1 &&
            int'(next_sn[b][2:0]) == bank)
          return b;
      end
      for (int i = 0; i < BEARERS; i++) begin
        b = (start + i) % BEARERS;
        if (b != steer_bearer && model.retained(b) == 0 && !rpt_offer_on(b)) begin
          next_sn[b] = sn_t'({21'(rnd()), 3'(bank)});
          return b;
        end
      end
    end
    for (int i = 0; i < BEARERS; i++) begin
      b = (start + i) % BEARERS;
      if (b != steer_bearer && model.retained(b) < RING_DEPTH - 1) return b;
    end
    return -1;
  endfunction

  function automatic void gen_enq();
    int b;
    case (enq_mode)
      ENQ_RANDOM: begin
        if (!chance(enq_pct)) return;
        b = pick_bearer(enq_mask);
        if (b < 0) return;
        maybe_restart(b);
        enq_offer_data = make_enq(b, chance(no_rtx_pct));
        enq_offer = 1;
      end
      ENQ_LOCKSTEP: begin
        next_sn[lock_bearer] = lock_sn;
        enq_offer_data = make_enq(lock_bearer, 0);
        enq_offer = 1;
        lock_bearer++;
        if (lock_bearer == BEARERS) begin
          lock_bearer = 0;
          lock_sn++;
        end
      end
      ENQ_FILL: begin
        int start;
        if (!chance(enq_pct)) return;
        start = int'(rnd() % BEARERS);
        for (int i = 0; i < BEARERS; i++) begin
          b = (start + i) % BEARERS;
          if (enq_mask[b] && model.retained(b) < fill_level) begin
            maybe_restart(b);
            enq_offer_data = make_enq(b, chance(no_rtx_pct));
            enq_offer = 1;
            break;
          end
        end
      end
      ENQ_SCRIPT: begin
        if (enq_script.size() != 0) begin
          enq_offer_data = enq_script.pop_front();
          enq_offer = 1;
        end
      end
      ENQ_STEER: begin
        b = steer_pick();
        if (b < 0) return;
        enq_offer_data = make_enq(b, 0);
        enq_offer = 1;
      end
      default: ;
    endcase
  endfunction

  // Lost range around the SNs that a beat delivers
  function automatic void gen_range(sn_t base, sn_t dn, output sn_t lost_first, output sn_t lost_last);
    int  kind;
    int  offset;
    int  len;
    kind = int'(rnd() % 10);
    if (kind < 6) begin
      offset = rnd_range(1, int'(dn));
      len = rnd_range(1, (int'(dn) - offset + 1) < MAX_RANGE ? int'(dn) - offset + 1 : MAX_RANGE);
      lost_first = sn_t'(base + offset);
    end else if (kind == 6) begin
      offset = rnd_range(1, int'(dn));
      len = rnd_range(1, MAX_RANGE);
      lost_first = sn_t'(base + offset);
    end else if (kind == 7) begin
      lost_first = sn_t'(base + 1 - rnd_range(1, 8));
      len = rnd_range(1, MAX_RANGE);
    end else if (kind == 8) begin
      lost_first = sn_t'(base + dn + 1 + (rnd() % 8));
      len = rnd_range(1, 8);
    end else begin
      offset = rnd_range(1, int'(dn));
      len = chance(25) ? 0 : rnd_range(MAX_RANGE + 1, MAX_RANGE + 200);
      lost_first = sn_t'(base + offset);
    end
    // A length of 0 gives lost_last one below lost_first, a range of 2^24 SNs
    lost_last = sn_t'(lost_first + len - 1);
  endfunction

  // Beats deliver only SNs whose new-traffic beat has left on egress, because the sink
  // reports on what it has received (window() counts sent SNs only)
  function automatic bit try_beat(int b);
    sn_t base;
    sn_t last_sent;
    sn_t hds;
    sn_t lost_first;
    sn_t lost_last;
    int  sendable;
    bit  range_valid;
    bearer_state bs;
    bs = model.bearers[b];
    if (bs.restart_unsure) return 0;
    if (enq_offer && int'(enq_offer_data[69:64]) == b && bs.ret.size() == 0) return 0;
    lost_first = sn_t'(rnd());
    lost_last = sn_t'(rnd());
    range_valid = 0;

    // Ring not written since reset. The highest delivered SN lies behind the next SN, so
    // the beat is ignored also when an enqueue of the bearer overtakes it.
    if (!bs.tail_known) begin
      if (!chance(ignored_pct)) return 0;
      hds = sn_t'(next_sn[b] - 1 - rnd_range(0, 1000));
      range_valid = chance(50);
      rpt_offer_data = make_beat(b, hds, range_valid, lost_first, lost_last);
      rpt_offer = 1;
      return 1;
    end

    if (bs.tail_known && chance(ignored_pct)) begin
      base = bs.base();
      if (chance(50)) hds = sn_t'(base - rnd_range(1, 1000));
      else hds = sn_t'(base + 64 + (rnd() % 1000));
      if (chance(30)) begin
        range_valid = 1;
        lost_first = sn_t'(hds - (rnd() % 8));
        lost_last = sn_t'(lost_first + (rnd() % 8));
      end
    end else if (model.window(b, base, last_sent, sendable)) begin
      hds = chance(partial_pct) ? sn_t'(base + rnd_range(1, sendable)) : last_sent;
      if (chance(loss_pct)) begin
        range_valid = 1;
        gen_range(base, sn_t'(hds - base), lost_first, lost_last);
      end
    end else if (bs.tail_known && chance(dup_pct)) begin
      hds = bs.base();
      if (chance(50)) begin
        range_valid = 1;
        lost_first = sn_t'(hds - (rnd() % 4));
        lost_last = sn_t'(lost_first + (rnd() % 4));
      end
    end else begin
      return 0;
    end
    rpt_offer_data = make_beat(b, hds, range_valid, lost_first, lost_last);
    rpt_offer = 1;
    return 1;
  endfunction

  function automatic void gen_rpt();
    case (rpt_mode)
      RPT_DELIVER: begin
        if (!chance(rpt_pct)) return;
        for (int t = 0; t < 6; t++) begin
          int b;
          if (rpt_round_robin) begin
            b = rpt_next;
            rpt_next = (rpt_next + 1) % BEARERS;
          end else begin
            b = int'(rnd() % BEARERS);
          end
          if (try_beat(b)) break;
        end
      end
      RPT_SCRIPT: begin
        if (rpt_script.size() != 0) begin
          rpt_offer_data = rpt_script.pop_front();
          rpt_offer = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // Core-side monitor, scoreboard calls and drivers
  always @(posedge clk) begin
    bit enq_fire;
    bit rpt_fire;
    bit free_fire;
    cycle++;
    model.tick();
    model.cycle = cycle;

    // Reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    core_quiet = (!rst_n && core_low_edges >= 5) || (rst_n && core_last_low >= 5 && core_high_edges <= 2);
    if (core_live && core_quiet && (enq_ready || rpt_ready || free_valid || egr_valid))
      fail($sformatf("output handshake high during the core reset: enq_ready %0b rpt_ready %0b free_valid %0b egr_valid %0b",
                     enq_ready, rpt_ready, free_valid, egr_valid));

    if (core_live) begin
      enq_fire = enq_valid && enq_ready;
      rpt_fire = rpt_valid && rpt_ready;
      free_fire = free_valid && free_ready;
      if (enq_ready) n_enq_ready++;

      if (enq_fire) begin
        model.enqueue(enq_data);
        n_enq++;
        enq_offer = 0;
        if (steer_on) steer_write[cycle + ENQ_BANK_CYCLES] = int'(enq_data[2:0]);
        if (taken_log) enq_taken.push_back(cycle);
        if (watch_on && enq_data[47:24] == watch_ptr) begin
          watch_cycle = cycle;
          watch_enq = n_enq;
        end
      end

      if (rpt_fire) begin
        model.report(rpt_data);
        n_rpt++;
        rpt_offer = 0;
        last_rpt_cycle = cycle;
        if (enq_after_beat) begin
          enq_script.push_back(enq_after_beat_data);
          enq_after_beat = 0;
        end
        if (lat_armed == 1) begin
          lat_rpt_cycle = cycle;
          lat_armed = 2;
        end
        if (steer_on && steer_from < 0 && int'(rpt_data[5:0]) == steer_bearer) steer_from = cycle + WALK_READ_CYCLES;
        if (taken_log) rpt_taken.push_back(cycle);
      end

      if (egr_valid) begin
        longint   due;
        range_rec range;
        range = model.egress(egr_data);
        n_egr++;
        last_egr_cycle = cycle;
        if (!egr_data[70] && egr_data[47:24] == egr_watch_ptr && egr_watch_cycle < 0) egr_watch_cycle = cycle;
        if (egr_data[70]) begin
          payload_t read;
          read.due = cycle + rnd_range(done_min, done_max);
          read.sent = cycle;
          read.bearer = int'(egr_data[69:64]);
          read.sn = egr_data[23:0];
          read.ptr = egr_data[47:24];
          read.range = range;
          payload_q.push_back(read);
          bearer_rtx[read.bearer]++;
          if (rtx_seen.exists({egr_data[69:64], egr_data[23:0]})) rtx_seen[{egr_data[69:64], egr_data[23:0]}]++;
          else rtx_seen[{egr_data[69:64], egr_data[23:0]}] = 1;
          n_rtx++;
          if (lat_armed == 2) begin
            lat_result = cycle - lat_rpt_cycle;
            lat_armed = 0;
          end
          if (rtx_track) begin
            if (rtx_first < 0) rtx_first = cycle;
            rtx_last = cycle;
            rtx_tracked++;
          end
          if (order_track) begin
            order_bearer.push_back(int'(egr_data[69:64]));
            order_cycle.push_back(cycle);
          end
          if (steer_on && int'(egr_data[69:64]) == steer_bearer) begin
            steer_seen = 1;
            steer_seen_sn = egr_data[23:0];
          end
        end
        due = cycle + rnd_range(credit_min, credit_max);
        if (due <= credit_last_due) due = credit_last_due + 1;
        credit_last_due = due;
        credit_due.push_back(due);
      end

      if (egr_credit) model.credit();

      if (egr_done) begin
        bearer_last_done[done_driven.bearer] = cycle;
        if (done_driven_stray) begin
          model.stray_done(done_driven.bearer);
          n_stray_done++;
        end else begin
          model.done(done_driven.bearer, done_driven.range);
          n_done++;
        end
      end

      if (free_waiting && rst_n && (!free_valid || free_ptr != free_waiting_ptr))
        fail($sformatf("free_valid or free_ptr changed before the transfer (held %06h)", free_waiting_ptr));
      free_waiting = free_valid && !free_ready;
      free_waiting_ptr = free_ptr;

      if (free_fire) begin
        int b;
        b = model.free_ptr(free_ptr);
        n_free++;
        last_free_cycle = cycle;
        if (b >= 0) begin
          bearer_frees[b]++;
          if (bearer_first_free[b] < 0) bearer_first_free[b] = cycle;
        end
        if (ptr_free_count.exists(free_ptr)) ptr_free_count[free_ptr]++;
        else ptr_free_count[free_ptr] = 1;
        ptr_free_cycle[free_ptr] = cycle;

        // The buffer of a retransmission belongs to the sink until its payload is read
        foreach (payload_q[i])
          if (payload_q[i].ptr == free_ptr)
            fail($sformatf("free_ptr %06h returned while the sink reads it (bearer %0d SN %06h sent in cycle %0d, done not raised)",
                           free_ptr, payload_q[i].bearer, payload_q[i].sn, payload_q[i].sent));
        if (done_driven_valid && !done_driven_stray && done_driven.ptr == free_ptr)
          fail($sformatf("free_ptr %06h returned in the cycle of its payload done (bearer %0d SN %06h)",
                         free_ptr, done_driven.bearer, done_driven.sn));
        if (free_ptr == free_watch_ptr && free_watch_cycle < 0) free_watch_cycle = cycle;
        else if (free_watch_cycle < 0) frees_before_watch++;
      end
      if (free_ready && rst_n) model.free_ready_cycle();
      if (steer_on) steer_step();
    end

    // Internal reset is asserted by now, so everything before it is gone
    if (!rst_n && core_low_edges == 4) begin
      model.core_reset();
      core_live = 1;
      core_resets++;
      credit_due.delete();
      credit_last_due = 0;
      payload_q.delete();
      stray_done_q.delete();
      free_waiting = 0;
    end

    // Drivers for the next edge
    if (spurious_credits > 0) begin
      egr_credit <= 1;
      spurious_credits--;
    end else if (!credit_hold && credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
      egr_credit <= 1;
      void'(credit_due.pop_front());
    end else begin
      egr_credit <= 0;
    end

    // Payload reads end in any order, one done a cycle. A read that has not ended when
    // the core reset starts is dropped, because its done would settle a later SN.
    done_driven_valid = 0;
    done_driven_stray = 0;
    if (rst_n) begin
      int pick;
      pick = -1;
      foreach (payload_q[i])
        if (payload_q[i].due <= cycle + 1 && (pick < 0 || payload_q[i].due < payload_q[pick].due)) pick = i;
      if (pick >= 0) begin
        done_driven = payload_q[pick];
        done_driven_valid = 1;
        payload_q.delete(pick);
      end else if (stray_done_q.size() != 0) begin
        done_driven.bearer = stray_done_q.pop_front();
        done_driven.range = null;
        done_driven.ptr = '0;
        done_driven_valid = 1;
        done_driven_stray = 1;
      end
    end
    egr_done <= done_driven_valid;
    egr_done_bearer <= done_driven_valid ? 6'(done_driven.bearer) : 6'(rnd());
    free_ready <= chance(free_pct);
    if (core_live) begin
      if (!enq_offer) gen_enq();
      if (!rpt_offer) gen_rpt();
    end
    enq_valid <= enq_offer;
    enq_data <= enq_offer_data;
    rpt_valid <= rpt_offer;
    rpt_data <= rpt_offer_data;
  end

  // Register ring monitor and controller
  typedef struct packed {
    bit [5:0][7:0] bytes;
    longint        first_edge;
    longint        last_in_edge;
  } frame_t;

  longint        ring_edge = 0;
  int            ring_low_edges = 0;
  int            ring_high_edges = 0;
  int            ring_last_low = 0;
  bit            ring_quiet = 0;
  bit            ring_live = 0;
  bit [5:0][7:0] rx_bytes;
  int            rx_count = 0;
  longint        rx_first_edge = 0;
  longint        ring_in_last_edge = 0;
  frame_t        ring_rx_q[$];
  bit            ring_expect = 0;
  bit            ring_drop_ok = 0;
  bit            ring_lat_exempt = 0;
  int            ring_partials = 0;
  int            ring_latency_max = 0;
  real           ring_last_byte_ns = 0.0;
  real           ring_fall_ns = 0.0;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0) ring_last_low = ring_low_edges;
      ring_low_edges = 0;
      ring_high_edges++;
    end
    ring_quiet = (!ring_rst_n && ring_low_edges >= 5) || (ring_rst_n && ring_last_low >= 5 && ring_high_edges <= 2);
    if (ring_live && ring_quiet && ring_out_valid) fail("ring_out_valid high during the ring reset");
    if (ring_in_valid) ring_in_last_edge = ring_edge;

    if (ring_live && !ring_quiet) begin
      if (ring_out_valid) begin
        if (rx_count == 0) rx_first_edge = ring_edge;
        rx_bytes[rx_count] = ring_out;
        rx_count++;
        if (rx_count == 6) begin
          frame_t frame;
          frame.bytes = rx_bytes;
          frame.first_edge = rx_first_edge;
          frame.last_in_edge = ring_in_last_edge;
          if (!ring_expect) fail($sformatf("unexpected frame on ring_out: %012h", rx_bytes));
          ring_rx_q.push_back(frame);
          rx_count = 0;
        end
      end else if (rx_count != 0) begin
        ring_partials++;
        if (!ring_drop_ok) fail($sformatf("frame on ring_out ended after %0d bytes", rx_count));
        rx_count = 0;
      end
    end

    if (!ring_rst_n && ring_low_edges == 4) begin
      if (rx_count != 0) begin
        ring_partials++;
        if (!ring_drop_ok) fail("frame on ring_out cut by a ring reset outside a reset test");
      end
      rx_count = 0;
      ring_live = 1;
    end
  end

  task automatic ring_send(input bit [5:0][7:0] bytes, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in = bytes[i];
      ring_in_valid = 1;
    end
    ring_last_byte_ns = $realtime + RING_PERIOD_NS / 2.0;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in = 8'(rnd());
  endtask

  task automatic ring_access(input bit write, input bit [5:0] addr, input bit [31:0] data, input bit [7:0] hop,
                             input int count, output bit returned, output frame_t frame);
    bit [5:0][7:0] bytes;
    int            latency;
    bytes[0] = hop;
    bytes[1] = {write, 1'b0, addr};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[23:16];
    bytes[5] = data[31:24];
    ring_rx_q.delete();
    ring_expect = (count == 6);
    ring_send(bytes, count);
    returned = 0;
    frame = '0;
    for (int i = 0; i < 40; i++) begin
      @(negedge ring_clk);
      if (ring_rx_q.size() != 0) break;
    end
    if (ring_rx_q.size() != 0) begin
      frame = ring_rx_q.pop_front();
      returned = 1;
      latency = int'(frame.first_edge - frame.last_in_edge);
      if (!ring_lat_exempt) begin
        if (latency > ring_latency_max) ring_latency_max = latency;
        if (latency < 2 || latency > 24)
          fail($sformatf("ring frame left %0d ring_clk cycles after the last incoming byte", latency));
      end
    end
    ring_expect = 0;
  endtask

  function automatic bit [31:0] frame_data(frame_t frame);
    return {frame.bytes[5], frame.bytes[4], frame.bytes[3], frame.bytes[2]};
  endfunction

  task automatic reg_read(input bit [5:0] addr, output bit [31:0] value);
    bit        returned;
    frame_t    frame;
    ring_access(0, addr, rnd(), 8'd0, 6, returned, frame);
    value = frame_data(frame);
    if (!returned) begin
      fail($sformatf("register read of 0x%02h gave no frame", addr));
    end else begin
      if (frame.bytes[0] != 8'hFF) fail($sformatf("read of 0x%02h came back with hop count %0d", addr, frame.bytes[0]));
      if (frame.bytes[1] != {2'b01, addr})
        fail($sformatf("read of 0x%02h came back with command byte %02h", addr, frame.bytes[1]));
    end
  endtask

  task automatic reg_write(input bit [5:0] addr, input bit [31:0] value);
    bit     returned;
    frame_t frame;
    ring_access(1, addr, value, 8'd0, 6, returned, frame);
    if (!returned) begin
      fail($sformatf("register write of 0x%02h gave no frame", addr));
    end else begin
      if (frame.bytes[0] != 8'hFF) fail($sformatf("write of 0x%02h came back with hop count %0d", addr, frame.bytes[0]));
      if (frame.bytes[1] != {2'b11, addr})
        fail($sformatf("write of 0x%02h came back with command byte %02h", addr, frame.bytes[1]));
      if (frame_data(frame) != value) fail($sformatf("write of 0x%02h came back with data %08h", addr, frame_data(frame)));
    end
    model.reg_write(addr, value);
  endtask

  task automatic reg_check(input bit [5:0] addr, input string where);
    bit [31:0] value;
    bit [31:0] low;
    bit [31:0] high;
    reg_read(addr, value);
    model.reg_expect(addr, low, high);
    if (value < low || value > high) begin
      if (low == high) fail($sformatf("%s: register 0x%02h reads %0d (0x%08h), expected %0d (0x%08h)",
                                      where, addr, value, value, low, low));
      else fail($sformatf("%s: register 0x%02h reads %0d, expected %0d to %0d", where, addr, value, low, high));
    end
  endtask

  // Test helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Every credit returned and every payload read
  function automatic bit sink_idle();
    return credit_due.size() == 0 && payload_q.size() == 0 && stray_done_q.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!model.quiet() || !sink_idle()) wait_cycles(1);
  endtask

  task automatic scripted();
    enq_mode = ENQ_SCRIPT;
    rpt_mode = RPT_SCRIPT;
  endtask

  task automatic stop_stimulus();
    enq_mode = ENQ_OFF;
    rpt_mode = RPT_OFF;
  endtask

  task automatic wait_scripts(input int limit, input string where);
    int waited;
    waited = 0;
    while (((enq_mode == ENQ_SCRIPT && (enq_script.size() != 0 || enq_offer)) ||
            (rpt_mode == RPT_SCRIPT && (rpt_script.size() != 0 || rpt_offer))) && waited < limit) begin
      wait_cycles(4);
      waited += 4;
    end
    if (waited >= limit) fail($sformatf("%s: scripted transfers not taken within %0d cycles", where, limit));
  endtask

  task automatic wait_sent(input int limit, input string where);
    int waited;
    waited = 0;
    wait_scripts(limit, where);
    while (model.new_q.size() != 0 && waited < limit) begin
      wait_cycles(4);
      waited += 4;
    end
    if (waited >= limit) fail($sformatf("%s: accepted descriptors not sent within %0d cycles", where, limit));
  endtask

  function automatic bit anything_sendable();
    sn_t base;
    sn_t last_sent;
    int  sendable;
    foreach (model.bearers[b]) if (model.window(b, base, last_sent, sendable)) return 1;
    return 0;
  endfunction

  // Stop the stimulus and wait until every port has delivered what it owes
  task automatic drain(input string where, input bit deliver_all, input int limit = 20000);
    int  waited;
    bit  done;
    enq_mode = ENQ_OFF;
    if (deliver_all) begin
      rpt_mode = RPT_DELIVER;
      rpt_pct = 100;
      partial_pct = 0;
      loss_pct = 0;
      ignored_pct = 0;
      dup_pct = 0;
      rpt_round_robin = 1;
    end else begin
      rpt_mode = RPT_OFF;
    end
    credit_hold = 0;
    free_pct = 100;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      wait_cycles(16);
      waited += 16;
      done = !enq_offer && !rpt_offer && enq_script.size() == 0 && rpt_script.size() == 0 &&
             model.quiet() && sink_idle();
      if (done && model.free_en() && !model.frees_forbidden) done = model.delivered_retained() == 0;
      if (done && deliver_all) done = !anything_sendable();
    end
    rpt_mode = RPT_OFF;
    rpt_round_robin = 0;
    wait_cycles(64);
    if (enq_script.size() != 0 || rpt_script.size() != 0)
      fail($sformatf("%s: %0d enqueue and %0d report script entries were never sent", where,
                     enq_script.size(), rpt_script.size()));
    model.report_missing(where);
  endtask

  task automatic check_registers(input string where, output bit [31:0] walk[16]);
    bit [31:0] sum;
    foreach (walk[n]) walk[n] = 0;
    reg_check(REG_ID, where);
    reg_check(REG_CTRL, where);
    reg_check(REG_SCRATCH, where);
    for (int addr = REG_ENQ_COUNT; addr <= REG_FREE_COUNT; addr++) reg_check(6'(addr), where);
    sum = 0;
    for (int n = 0; n < 16; n++) begin
      reg_read(6'(REG_WALK_CHECKS + n), walk[n]);
      sum += walk[n];
    end
    if (sum != model.count[C_HITS] + model.count[C_MISSES])
      fail($sformatf("%s: WALK_CHECKS_n add up to %0d, expected %0d hits and misses",
                     where, sum, model.count[C_HITS] + model.count[C_MISSES]));
  endtask

  task automatic read_walk_checks(output bit [31:0] walk[16]);
    for (int n = 0; n < 16; n++) reg_read(6'(REG_WALK_CHECKS + n), walk[n]);
  endtask

  task automatic check_counters(input string where);
    bit [31:0] walk[16];
    check_registers(where, walk);
  endtask

  task automatic clear_counters();
    for (int addr = REG_ENQ_COUNT; addr <= REG_FREE_COUNT; addr++) reg_write(6'(addr), rnd());
    for (int n = 0; n < 16; n++) reg_write(6'(REG_WALK_CHECKS + n), rnd());
    model.count[C_HITS] = 0;
    model.count[C_MISSES] = 0;
  endtask

  // CTRL changes only while no beat is in flight, so beats are held back until the
  // last one has committed
  task automatic set_ctrl(input bit [31:0] value);
    int saved_mode;
    saved_mode = rpt_mode;
    rpt_mode = RPT_OFF;
    while (rpt_offer) wait_cycles(1);
    wait_cycles(COMMIT_CYCLES + 4);
    if (value[1]) model.frees_forbidden = 0;
    reg_write(REG_CTRL, value);
    if (!value[1]) model.frees_forbidden = 1;
    rpt_mode = saved_mode;
  endtask

  // Queue n consecutive descriptors of one bearer, starting at sn
  task automatic fill_bearer(input int b, input int count, input sn_t sn, input int no_rtx_every = 0);
    next_sn[b] = sn;
    for (int i = 0; i < count; i++)
      enq_script.push_back(make_enq(b, no_rtx_every != 0 && (i % no_rtx_every) == no_rtx_every - 1));
  endtask

  task automatic core_pulse(input real width_ns);
    rst_n = 0;
    #(width_ns);
    rst_n = 1;
  endtask

  task automatic ring_pulse(input real width_ns);
    ring_fall_ns = $realtime;
    ring_rst_n = 0;
    #(width_ns);
    ring_rst_n = 1;
  endtask

  task automatic wait_core_up();
    while (!rst_n || core_high_edges < 8) @(negedge clk);
  endtask

  task automatic wait_ring_up();
    while (!ring_rst_n || ring_high_edges < 4) @(negedge ring_clk);
  endtask

  // Payload read time: mostly 16 to 200 cycles, at times only a cycle or up to 400
  task automatic payload_knobs();
    if (chance(20)) begin
      done_min = 1;
      done_max = rnd_range(1, 8);
    end else begin
      done_min = 16;
      done_max = chance(20) ? 400 : 200;
    end
  endtask

  task automatic random_traffic_knobs();
    enq_mode = ENQ_RANDOM;
    enq_pct = rnd_range(40, 100);
    enq_mask = chance(20) ? (64'h1 << (rnd() % 64)) | (64'h1 << (rnd() % 64)) | (64'h1 << (rnd() % 64)) : '1;
    no_rtx_pct = chance(50) ? rnd_range(0, 25) : 0;
    restart_pct = rnd_range(0, 30);
    wrap_pct = rnd_range(0, 10);
    rpt_mode = RPT_DELIVER;
    rpt_pct = rnd_range(20, 100);
    rpt_round_robin = 0;
    partial_pct = rnd_range(0, 70);
    loss_pct = rnd_range(0, 60);
    ignored_pct = rnd_range(0, 8);
    dup_pct = rnd_range(0, 10);
    credit_min = rnd_range(1, 6);
    credit_max = credit_min + (chance(30) ? rnd_range(0, 60) : rnd_range(0, 6));
    payload_knobs();
    free_pct = chance(30) ? rnd_range(20, 90) : 100;
  endtask

  task automatic start_block();
    rst_n = 0;
    ring_rst_n = 0;
    #(40.0 + (rnd() % 5000) / 1000.0);
    if (chance(50)) begin
      ring_rst_n = 1;
      #((rnd() % 7000) / 1000.0);
      rst_n = 1;
    end else begin
      rst_n = 1;
      #((rnd() % 7000) / 1000.0);
      ring_rst_n = 1;
    end
    wait_core_up();
    wait_ring_up();
  endtask

  // Tests

  // Sustained rates, then a loss phase at full retransmit load
  task automatic test_workload();
    longint    t0;
    longint    enq0;
    longint    egr0;
    longint    free0;
    longint    span;
    real       enq_rate;
    real       egr_rate;
    real       free_rate;
    real       rtx_rate;
    int        waited;
    int        full;
    int        order[$];
    bit [31:0] walk[16];
    sn_t       base;
    sn_t       last_sent;
    int        sendable;

    randomize_phases();
    credit_min = 4;
    credit_max = 4;
    free_pct = 100;
    enq_mode = ENQ_RANDOM;
    enq_pct = 100;
    enq_mask = '1;
    rpt_mode = RPT_DELIVER;
    rpt_pct = 100;
    partial_pct = 30;
    wait_cycles(1000);

    t0 = cycle;
    enq0 = n_enq;
    egr0 = n_egr;
    free0 = n_free;
    wait_cycles(WORKLOAD_WINDOW);
    span = cycle - t0;
    enq_rate = real'(n_enq - enq0) / real'(span);
    egr_rate = real'(n_egr - egr0) / real'(span);
    free_rate = real'(n_free - free0) / real'(span);
    $display("FIGURE enqueue_rate %0.4f", enq_rate);
    $display("FIGURE egress_rate %0.4f", egr_rate);
    $display("FIGURE free_rate %0.4f", free_rate);
    $display("INFO workload window %0d cycles, %0d enqueues, %0d egress beats, %0d frees",
             span, n_enq - enq0, n_egr - egr0, n_free - free0);

    // Fill every ring with 32 sent SNs
    rpt_mode = RPT_OFF;
    enq_mode = ENQ_FILL;
    fill_level = RING_DEPTH;
    waited = 0;
    full = 0;
    while (full < BEARERS && waited < 12000) begin
      wait_cycles(32);
      waited += 32;
      full = 0;
      foreach (model.bearers[b])
        if (model.window(b, base, last_sent, sendable) && sendable == RING_DEPTH) full++;
    end
    if (full < BEARERS) fail($sformatf("workload: only %0d rings filled before the loss phase", full));

    // Every bearer loses its whole window
    enq_mode = ENQ_RANDOM;
    for (int b = 0; b < BEARERS; b++) order.push_back(b);
    order.shuffle();
    foreach (order[i]) begin
      if (!model.window(order[i], base, last_sent, sendable)) continue;
      rpt_script.push_back(make_beat(order[i], last_sent, 1, sn_t'(base + 1), last_sent));
    end
    rtx_first = -1;
    rtx_last = -1;
    rtx_tracked = 0;
    rtx_track = 1;
    rpt_mode = RPT_SCRIPT;
    wait_scripts(20000, "workload loss phase");
    waited = 0;
    while (model.pending_rtx() != 0 && waited < 20000) begin
      wait_cycles(8);
      waited += 8;
    end
    rtx_track = 0;
    span = rtx_last - rtx_first + 1;
    rtx_rate = (rtx_first < 0) ? 0.0 : real'(rtx_tracked) / real'(span);
    $display("FIGURE retransmit_rate %0.4f", rtx_rate);
    $display("INFO loss phase %0d retransmissions from cycle %0d to %0d", rtx_tracked, rtx_first, rtx_last);

    drain("workload", 1);
    check_registers("workload", walk);
    for (int n = 0; n < 16; n++)
      if (walk[n] != 0) $display("FIGURE walk%0d_check_rate %0.4f", n, real'(walk[n]) / real'(span));

    // Every check of the loss phase hits, so the engines together check at the FIFO's one
    // hit a cycle, and its round robin gives each engine an equal share
    for (int n = 0; n < 16; n++) begin
      real share;
      share = real'(walk[n]) / real'(span);
      if (n >= WALK_ENGINES) begin
        if (walk[n] != 0) fail($sformatf("WALK_CHECKS_%0d reads %0d with %0d walk engines", n, walk[n], WALK_ENGINES));
      end else if (share < 1.0 / WALK_ENGINES - WALK_SHARE_TOLERANCE || share > 1.0 / WALK_ENGINES + WALK_SHARE_TOLERANCE) begin
        fail($sformatf("walk engine %0d checked %0.4f a cycle in the loss phase, expected %0.4f within %0.2f",
                       n, share, 1.0 / WALK_ENGINES, WALK_SHARE_TOLERANCE));
      end
    end

    if (enq_rate < 0.99) fail($sformatf("enqueue rate %0.4f is below the specified 0.99", enq_rate));
    if (egr_rate < 0.99) fail($sformatf("egress rate %0.4f is below the specified 0.99", egr_rate));
    if (free_rate < FREE_RATE_MIN) fail($sformatf("free rate %0.4f is below the specified %0.2f", free_rate, FREE_RATE_MIN));
    if (rtx_rate < 0.95) fail($sformatf("retransmit rate %0.4f is below the specified 0.95", rtx_rate));
  endtask

  // Every bearer at the same SN, so consecutive enqueues share one bank
  task automatic test_lockstep();
    longint t0;
    longint enq0;
    longint egr0;
    longint free0;
    longint span;
    longint fill;
    real    enq_rate;
    real    egr_rate;
    real    free_rate;

    lock_sn = sn_t'(rnd());
    lock_bearer = 0;
    credit_min = 4;
    credit_max = 4;
    free_pct = 100;
    enq_mode = ENQ_LOCKSTEP;
    rpt_mode = RPT_DELIVER;
    rpt_pct = 100;
    partial_pct = 0;
    rpt_round_robin = 1;
    wait_cycles(1000);

    t0 = cycle;
    enq0 = n_enq;
    egr0 = n_egr;
    free0 = n_free;
    wait_cycles(LOCKSTEP_WINDOW);
    span = cycle - t0;
    enq_rate = real'(n_enq - enq0) / real'(span);
    egr_rate = real'(n_egr - egr0) / real'(span);
    free_rate = real'(n_free - free0) / real'(span);
    $display("FIGURE lockstep_enqueue_rate %0.4f", enq_rate);
    $display("FIGURE lockstep_egress_rate %0.4f", egr_rate);
    $display("FIGURE lockstep_free_rate %0.4f", free_rate);

    // Without frees every ring would be full after this many enqueues, so a window many
    // times longer shows that the frees keep up rather than a start-up fill
    fill = BEARERS * RING_DEPTH;
    $display("FIGURE lockstep_window_cycles %0d", span);
    $display("INFO lockstep window %0d cycles, %0.1f times the ring-fill time of %0d cycles, %0d frees",
             span, real'(span) / real'(fill), fill, n_free - free0);

    // A window of losses in lockstep as well
    loss_pct = 30;
    partial_pct = 50;
    wait_cycles(2000);
    drain("lockstep", 1);
    check_counters("lockstep");
    if (enq_rate < 0.99) fail($sformatf("lockstep enqueue rate %0.4f is below 0.99", enq_rate));
    if (egr_rate < 0.99) fail($sformatf("lockstep egress rate %0.4f is below 0.99", egr_rate));
    if (free_rate < 0.99) fail($sformatf("lockstep free rate %0.4f is below 0.99", free_rate));
    if (span < 4 * fill) fail($sformatf("lockstep window of %0d cycles is under four ring-fill times", span));
  endtask

  // Beat to first retransmission on an idle block
  task automatic test_latency();
    int  worst;
    int  b;
    sn_t first;
    sn_t lost;
    int  length;
    worst = 0;
    credit_min = 4;
    credit_max = 4;
    free_pct = 100;
    for (int trial = 0; trial < 24; trial++) begin
      enq_mode = ENQ_SCRIPT;
      rpt_mode = RPT_SCRIPT;
      b = (trial * 7 + 1) % BEARERS;
      first = sn_t'(rnd());
      if (model.retained(b) != 0) begin
        fail("latency: bearer not empty");
        continue;
      end
      fill_bearer(b, 16, first, trial >= 16 ? 3 : 0);
      wait_sent(2000, "latency fill");
      wait_idle();
      wait_cycles(30);

      // The first SN of the range is a hit in bank trial % 8
      lost = first;
      while (lost[2:0] != 3'(trial % 8) || model.bearers[b].ret[model.bearers[b].find_sn(lost)].desc[62]) lost++;
      length = (trial % 3 == 0) ? 1 : rnd_range(1, int'(sn_t'(first + 15 - lost)) + 1);
      lat_result = -1;
      lat_armed = 1;
      rpt_script.push_back(make_beat(b, sn_t'(first + 15), 1, lost, sn_t'(lost + length - 1)));
      wait_cycles(60);
      if (lat_result < 0) begin
        fail($sformatf("latency: no retransmission within 60 cycles of the beat (bearer %0d SN %06h)", b, lost));
      end else begin
        if (lat_result > worst) worst = int'(lat_result);
        if (lat_result > 11)
          fail($sformatf("latency: first retransmission %0d cycles after the beat, limit 11", lat_result));
      end
      lat_armed = 0;
      drain("latency", 0);
    end
    $display("FIGURE rtx_latency_cycles %0d", worst);
    enq_mode = ENQ_OFF;
    drain("latency end", 1);
    check_counters("latency");
  endtask

  // Settlement fence against frees
  task automatic test_fence();
    sn_t base;
    sn_t last_sent;
    int  sendable;
    int  b;

    credit_min = 4;
    credit_max = 4;
    free_pct = 100;
    enq_mode = ENQ_SCRIPT;
    rpt_mode = RPT_SCRIPT;

    // Range queued behind busy walks, with a later delivery passing it
    for (int x = 20; x < 28; x++) fill_bearer(x, 32, sn_t'(rnd()));
    fill_bearer(9, 32, sn_t'(100));
    wait_sent(4000, "fence fill");
    wait_idle();
    clear_bearer_stats();
    credit_hold = 1;
    for (int x = 20; x < 28; x++) begin
      void'(model.window(x, base, last_sent, sendable));
      rpt_script.push_back(make_beat(x, last_sent, 1, sn_t'(base + 1), last_sent));
    end
    rpt_script.push_back(make_beat(9, sn_t'(120), 1, sn_t'(101), sn_t'(103)));
    rpt_script.push_back(make_beat(9, sn_t'(131), 0, sn_t'(0), sn_t'(0)));
    wait_scripts(2000, "fence beats");
    wait_cycles(600);
    if (bearer_frees[9] != 0) fail($sformatf("fence: %0d pointers of bearer 9 returned while its range waits", bearer_frees[9]));
    if (model.bearers[9].fence != 3) fail("fence: bearer 9 range was not accepted with 3 hits");
    credit_hold = 0;
    drain("fence queued range", 0);
    if (bearer_first_free[9] < 0) fail("fence: bearer 9 pointers never returned");
    else if (bearer_first_free[9] <= bearer_last_done[9])
      fail($sformatf("fence: bearer 9 pointer returned in cycle %0d, its last payload done came in cycle %0d",
                     bearer_first_free[9], bearer_last_done[9]));
    if (model.retained(9) != 0) fail($sformatf("fence: bearer 9 still retains %0d descriptors", model.retained(9)));

    // Idle walks: the first delivered SN is also lost, so its free races the FIFO write
    for (int trial = 0; trial < 24; trial++) begin
      b = 30 + trial % 16;
      credit_min = rnd_range(1, 10);
      credit_max = credit_min + rnd_range(0, 20);
      payload_knobs();
      fill_bearer(b, 32, sn_t'(rnd()), trial % 4 == 3 ? 5 : 0);
      enq_mode = ENQ_SCRIPT;
      rpt_mode = RPT_SCRIPT;
      wait_sent(2000, "fence race fill");
      wait_idle();
      clear_bearer_stats();
      void'(model.window(b, base, last_sent, sendable));
      case (trial % 3)
        0: rpt_script.push_back(make_beat(b, sn_t'(base + rnd_range(1, 32)), 1, sn_t'(base + 1), sn_t'(base + rnd_range(1, 3))));
        // Two ranges of one bearer in flight
        1: begin
          rpt_script.push_back(make_beat(b, sn_t'(base + 10), 1, sn_t'(base + 2), sn_t'(base + 5)));
          rpt_script.push_back(make_beat(b, sn_t'(base + 20), 1, sn_t'(base + 12), sn_t'(base + 18)));
        end
        // Delivery without loss, then a range right behind it
        default: begin
          rpt_script.push_back(make_beat(b, sn_t'(base + 10), 0, sn_t'(0), sn_t'(0)));
          rpt_script.push_back(make_beat(b, sn_t'(base + 20), 1, sn_t'(base + 11), sn_t'(base + 13)));
        end
      endcase
      wait_scripts(1000, "fence race beats");
      drain("fence race", 1);
      if (bearer_last_done[b] >= 0 && trial % 3 != 2 && bearer_first_free[b] <= bearer_last_done[b])
        fail($sformatf("fence: bearer %0d pointer returned in cycle %0d before its last payload done in cycle %0d",
                       b, bearer_first_free[b], bearer_last_done[b]));
    end
    check_counters("fence");
  endtask

  // First transfers after a core reset: enqueue and report of one bearer, spurious credits, held credits
  task automatic core_reset_first_cycle(input real width_ns, input bit frame_inside);
    int        b;
    sn_t       sn;
    longint    egr0;
    bit        returned;
    frame_t    frame;
    bit [31:0] dummy;

    #((rnd() % 1250) / 1000.0);
    rst_n = 0;
    while (core_low_edges < 6) @(negedge clk);
    spurious_credits = 4;

    // Offers replaced while the block is in reset
    enq_mode = ENQ_SCRIPT;
    rpt_mode = RPT_SCRIPT;
    enq_script.delete();
    rpt_script.delete();
    b = int'(rnd() % BEARERS);
    sn = sn_t'(rnd());
    next_sn[b] = sn;
    enq_offer_data = make_enq(b, 0);
    enq_offer = 1;
    enq_valid = 1;
    enq_data = enq_offer_data;
    // The beat may not deliver SN sn, which has not left yet. Seeing it as the tail gives
    // dn = 0; a beat taken before the enqueue finds a ring with no tail and is ignored.
    rpt_offer_data = make_beat(b, sn_t'(sn - 1), 1, sn_t'(sn - 1), sn);
    rpt_offer = 1;
    rpt_valid = 1;
    rpt_data = rpt_offer_data;
    for (int i = 0; i < 11; i++) begin
      int other;
      other = (b + 1 + i) % BEARERS;
      next_sn[other] = sn_t'(rnd());
      enq_script.push_back(make_enq(other, 0));
    end
    credit_hold = 1;

    if (frame_inside) begin
      // Frames during the core reset pass with done 0 and their data
      dummy = rnd();
      ring_access(0, REG_SCRATCH, dummy, 8'd0, 6, returned, frame);
      if (!returned) fail("frame sent during the core reset did not come back");
      else if (frame.bytes[1] != {2'b00, REG_SCRATCH} || frame_data(frame) != dummy || frame.bytes[0] != 8'hFF)
        fail($sformatf("read during the core reset came back as %012h, expected done 0 and data %08h", frame.bytes, dummy));
      dummy = rnd();
      ring_access(1, REG_SCRATCH, dummy, 8'd0, 6, returned, frame);
      if (!returned) fail("write sent during the core reset did not come back");
      else if (frame.bytes[1] != {2'b10, REG_SCRATCH} || frame_data(frame) != dummy)
        fail($sformatf("write during the core reset came back as %012h, expected done 0", frame.bytes));
      rst_n = 1;
    end else begin
      #(width_ns - (core_low_edges * clk_period));
      rst_n = 1;
    end
    spurious_credits = 3;
    egr0 = n_egr;
    wait_cycles(300);
    if (n_egr - egr0 != CREDITS)
      fail($sformatf("after a core reset with credits held, %0d beats were sent, expected exactly %0d", n_egr - egr0, CREDITS));
    credit_hold = 0;
    wait_scripts(2000, "first cycle after core reset");
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    int        waited;
    int        stale[$];
    sn_t       stale_tail[$];
    credit_min = 2;
    credit_max = 10;
    random_traffic_knobs();
    enq_mask = '1;
    free_pct = 80;
    wait_cycles(1500);

    // Exactly the minimum length, in mid-traffic, with the first-cycle accesses
    core_reset_first_cycle(RESET_MIN_NS, 0);
    reg_check(REG_CTRL, "after core reset");
    reg_check(REG_SCRATCH, "after core reset");
    random_traffic_knobs();
    wait_cycles(800);

    // A long core reset with frames inside it
    core_reset_first_cycle(300.0, 1);
    reg_read(REG_SCRATCH, value);
    if (value != 0) fail($sformatf("SCRATCH reads %08h after a write during the core reset", value));
    random_traffic_knobs();
    wait_cycles(800);

    // Minimum-length pulses at random points of random traffic
    for (int i = 0; i < 6; i++) begin
      random_traffic_knobs();
      wait_cycles(rnd_range(100, 600));
      #((rnd() % 1250) / 1000.0);
      core_pulse(RESET_MIN_NS);
      randomize_phases();
      wait_cycles(rnd_range(20, 400));
      if (i % 2 == 1) begin
        drain("core reset pulse", 1);
        check_counters("after core reset pulse");
      end
    end

    // Beats that match the tails left in the context memory before a core reset find
    // rings with no tail, so they are ignored
    random_traffic_knobs();
    enq_mask = '1;
    free_pct = 100;
    wait_cycles(600);
    stop_stimulus();
    waited = 0;
    while ((enq_offer || rpt_offer) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(30);
    foreach (model.bearers[b])
      if (model.bearers[b].tail_known && stale.size() < 24) begin
        stale.push_back(b);
        stale_tail.push_back(model.bearers[b].tail);
      end
    #((rnd() % 1250) / 1000.0);
    core_pulse(RESET_MIN_NS);
    wait_core_up();
    scripted();
    foreach (stale[i])
      rpt_script.push_back(make_beat(stale[i], stale_tail[i], i % 2, sn_t'(stale_tail[i] - 1), stale_tail[i]));
    wait_scripts(1000, "beats on stale tails");
    wait_cycles(30);
    stop_stimulus();
    reg_check(REG_RPT_COUNT, "beats on stale tails");
    reg_check(REG_RPT_IGNORED, "beats on stale tails");
    reg_check(REG_RANGE_COUNT, "beats on stale tails");

    drain("reset_core", 1);
    check_counters("reset_core");
  endtask

  task automatic test_reset_ring();
    bit [31:0] scratch_old;
    bit [31:0] scratch_new;
    bit [31:0] value;
    bit        returned;
    frame_t    frame;
    bit        done;
    bit        early;
    real       offset;

    // CTRL away from its reset value, to show that the ring reset keeps it
    set_ctrl(32'h2);
    scratch_old = rnd();
    reg_write(REG_SCRATCH, scratch_old);
    random_traffic_knobs();
    enq_mask = '1;

    for (int i = 0; i < 12; i++) begin
      wait_cycles(rnd_range(50, 300));
      scratch_new = rnd();
      case (i % 6)
        0: offset = 2.5 * RING_PERIOD_NS;
        1: offset = 7.0 * RING_PERIOD_NS;
        2: offset = (8.0 + ring_latency_max / 2) * RING_PERIOD_NS;
        3: offset = (9.0 + ring_latency_max) * RING_PERIOD_NS;
        4: offset = (rnd() % 40000) / 1000.0;
        default: offset = 0.0;
      endcase
      offset += (rnd() % 5000) / 1000.0;
      ring_drop_ok = 1;
      ring_lat_exempt = 1;
      @(negedge ring_clk);
      fork
        ring_access(1, REG_SCRATCH, scratch_new, 8'd0, 6, returned, frame);
        begin
          #(offset);
          ring_pulse(RESET_MIN_NS);
        end
      join

      // A frame still arriving when the ring reset begins is dropped, as a short frame is,
      // so its write never lands. The 0.1 ns leaves out a fall on the sampling edge itself.
      early = ring_fall_ns < ring_last_byte_ns - 0.1;
      wait_ring_up();
      ring_drop_ok = 0;
      ring_lat_exempt = 0;
      reg_read(REG_SCRATCH, value);
      done = returned && frame.bytes[1][6];
      if (returned && done && value != scratch_new)
        fail($sformatf("ring reset: write came back done but SCRATCH reads %08h, wrote %08h", value, scratch_new));
      else if (returned && !done && value != scratch_old)
        fail($sformatf("ring reset: write came back not done but SCRATCH changed to %08h", value));
      else if (value != scratch_old && value != scratch_new)
        fail($sformatf("ring reset: SCRATCH reads %08h, neither %08h nor %08h", value, scratch_old, scratch_new));
      if (early && value != scratch_old)
        fail($sformatf("ring reset began before the last byte of a write frame, but SCRATCH changed to %08h", value));
      scratch_old = value;
      model.scratch = value;

      // Reset of an idle ring, then a frame whose byte 0 meets the fourth edge after the pin rises
      wait_cycles(rnd_range(10, 100));
      #((rnd() % 5000) / 1000.0);
      ring_pulse(RESET_MIN_NS + (i % 3) * (rnd() % 20000) / 1000.0);
      while (!(ring_rst_n && ring_high_edges == 2)) @(negedge ring_clk);
      if (i % 2 == 0) begin
        scratch_new = rnd();
        reg_write(REG_SCRATCH, scratch_new);
        scratch_old = scratch_new;
        reg_check(REG_SCRATCH, "first frame after a ring reset");
      end else begin
        reg_check(REG_SCRATCH, "first frame after a ring reset");
      end
    end

    // A counter clear as the last frame before a ring reset takes effect once. Two
    // rounds, one with an extra read, so that the clear is an odd and an even access.
    for (int round = 0; round < 2; round++) begin
      drain("ring reset after a clear", 1);
      ring_pulse(RESET_MIN_NS);
      wait_ring_up();
      check_counters("before a clear and a ring reset");
      if (round == 1) reg_check(REG_ID, "before a clear and a ring reset");
      reg_write(REG_ENQ_COUNT, rnd());
      random_traffic_knobs();
      enq_mask = '1;
      wait_cycles(400);
      drain("ring reset after a clear", 1);
      #((rnd() % 5000) / 1000.0);
      ring_pulse(RESET_MIN_NS);
      wait_ring_up();
      wait_cycles(40);
      check_counters("ring reset after a counter clear");
    end

    drain("reset_ring", 1);
    check_counters("reset_ring");
    set_ctrl(32'h3);
  endtask

  // Minimum-length resets swept across one register transfer, core, ring and both
  task automatic test_reset_sweep();
    bit [31:0] scratch_old;
    bit [31:0] scratch_new;
    bit [31:0] value;
    bit        returned;
    frame_t    frame;
    bit        write;
    bit        done;
    bit        early;
    int        steps;
    int        iteration;
    real       offset;
    real       skew;
    bit [31:0] sent;

    for (int i = 0; i < 4; i++) reg_read(REG_SCRATCH, value);
    steps = int'((12 + ring_latency_max + 4) * RING_PERIOD_NS / clk_period);
    $display("INFO reset sweep: frame latency %0d ring cycles, %0d offsets of one core cycle", ring_latency_max, steps + 8);
    scratch_old = 0;
    reg_write(REG_SCRATCH, scratch_old);
    iteration = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = -8; step < steps; step++) begin
        // Random start state
        random_traffic_knobs();
        credit_max = credit_min + rnd_range(0, 8);
        wait_cycles(rnd_range(8, 60));

        write = rnd() & 1;
        scratch_new = rnd();
        sent = write ? scratch_new : rnd();
        offset = RING_PERIOD_NS + step * clk_period + (seed % 1000) / 1000.0 * clk_period;
        if (offset < 0.0) offset = 0.0;
        skew = chance(50) ? 0.0 : (rnd() % 20000) / 1000.0 - 10.0;
        ring_drop_ok = (kind != 0);
        ring_lat_exempt = (kind != 0);
        @(negedge ring_clk);
        fork
          ring_access(write, REG_SCRATCH, sent, 8'd0, 6, returned, frame);
          begin
            #(offset);
            case (kind)
              0: core_pulse(RESET_MIN_NS);
              1: ring_pulse(RESET_MIN_NS);
              default: begin
                if (skew == 0.0) begin
                  rst_n = 0;
                  ring_rst_n = 0;
                  #(RESET_MIN_NS);
                  rst_n = 1;
                  ring_rst_n = 1;
                end else if (skew > 0.0) begin
                  fork
                    core_pulse(RESET_MIN_NS);
                    begin #(skew); ring_pulse(RESET_MIN_NS); end
                  join
                end else begin
                  fork
                    ring_pulse(RESET_MIN_NS);
                    begin #(-skew); core_pulse(RESET_MIN_NS); end
                  join
                end
              end
            endcase
          end
        join
        early = ring_fall_ns < ring_last_byte_ns - 0.1;
        wait_ring_up();
        wait_core_up();
        if (kind == 0 && !returned) fail($sformatf("sweep step %0d: frame lost in a core reset", step));
        ring_drop_ok = 0;
        ring_lat_exempt = 0;
        done = returned && frame.bytes[1][6];
        if (returned && !done && frame_data(frame) != sent)
          fail($sformatf("sweep kind %0d step %0d: frame not done but its data changed to %08h", kind, step, frame_data(frame)));
        if (returned && frame.bytes[0] != 8'hFF) fail($sformatf("sweep kind %0d step %0d: hop count %0d", kind, step, frame.bytes[0]));
        if (returned && !write && done) begin
          value = frame_data(frame);
          if (value != scratch_old && !(kind != 1 && value == 0))
            fail($sformatf("sweep kind %0d step %0d: read came back done with %08h, SCRATCH was %08h", kind, step, value, scratch_old));
        end
        reg_read(REG_SCRATCH, value);
        case (kind)
          0, 2: begin
            if (returned && !done && value != 0)
              fail($sformatf("sweep kind %0d step %0d: SCRATCH %08h after a core reset and an access not done", kind, step, value));
            if (value != 0 && !(write && value == scratch_new))
              fail($sformatf("sweep kind %0d step %0d: SCRATCH %08h after a core reset", kind, step, value));
            if (write && value == scratch_new && returned && !done)
              fail($sformatf("sweep kind %0d step %0d: write performed but came back not done", kind, step));
          end
          default: begin
            if (returned && done && write && value != scratch_new)
              fail($sformatf("sweep step %0d: write came back done, SCRATCH %08h", step, value));
            if (returned && !done && value != scratch_old)
              fail($sformatf("sweep step %0d: write came back not done, SCRATCH %08h", step, value));
            if (value != scratch_old && !(write && value == scratch_new))
              fail($sformatf("sweep step %0d: SCRATCH %08h, was %08h", step, value, scratch_old));
            if (early && value != scratch_old)
              fail($sformatf("sweep step %0d: ring reset began before the last byte of a write frame, but SCRATCH changed to %08h",
                             step, value));
          end
        endcase
        scratch_old = value;
        model.scratch = value;
        if (kind != 1) reg_check(REG_CTRL, "after sweep reset");
        iteration++;
        if (iteration % 24 == 0) begin
          drain("sweep", 1);
          check_counters("sweep");
        end
      end
    end
    drain("reset_sweep", 1);
    check_counters("reset_sweep");
  endtask

  task automatic test_registers();
    sn_t       base;
    sn_t       last_sent;
    int        sendable;
    bit [31:0] value;
    bit [31:0] walk[16];
    bit        returned;
    frame_t    frame;
    bit [31:0] data;

    // Reset values
    check_registers("registers after reset", walk);
    foreach (walk[n]) if (walk[n] != 0) fail($sformatf("WALK_CHECKS_%0d reads %0d after reset", n, walk[n]));
    for (int addr = 6'h20; addr < 6'h40; addr += 3) reg_check(6'(addr), "unused address");
    reg_check(6'h03, "unused address");
    reg_check(6'h0E, "unused address");
    reg_check(6'h0F, "unused address");

    // Read-only and unused addresses ignore writes
    reg_write(REG_ID, rnd());
    reg_check(REG_ID, "ID after write");
    reg_write(6'h03, rnd());
    reg_check(6'h03, "unused after write");
    reg_write(6'h3F, rnd());
    reg_check(6'h3F, "unused after write");

    // CTRL and SCRATCH
    set_ctrl(32'hFFFF_FFFF);
    reg_check(REG_CTRL, "CTRL all ones");
    set_ctrl(32'hFFFF_FFFC);
    reg_check(REG_CTRL, "CTRL upper bits");
    set_ctrl(32'h1);
    reg_check(REG_CTRL, "CTRL 1");
    set_ctrl(32'h2);
    reg_check(REG_CTRL, "CTRL 2");
    set_ctrl(32'h3);
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_SCRATCH, rnd());
      reg_check(REG_SCRATCH, "SCRATCH");
    end
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    reg_check(REG_SCRATCH, "SCRATCH ones");

    // Frames for another slice pass unchanged apart from the hop count
    for (int i = 0; i < 4; i++) begin
      bit [7:0] hop;
      hop = (i == 0) ? 8'd1 : (i == 1) ? 8'd255 : 8'(rnd_range(2, 254));
      data = rnd();
      ring_access(1, REG_SCRATCH, data, hop, 6, returned, frame);
      if (!returned) fail($sformatf("frame with hop count %0d not forwarded", hop));
      else if (frame.bytes[0] != hop - 1 || frame.bytes[1] != {2'b10, REG_SCRATCH} || frame_data(frame) != data)
        fail($sformatf("frame with hop count %0d forwarded as %012h", hop, frame.bytes));
      ring_access(0, REG_ID, data, hop, 6, returned, frame);
      if (!returned) fail($sformatf("read frame with hop count %0d not forwarded", hop));
      else if (frame.bytes[0] != hop - 1 || frame.bytes[1] != {2'b00, REG_ID} || frame_data(frame) != data)
        fail($sformatf("read frame with hop count %0d forwarded as %012h", hop, frame.bytes));
    end
    reg_check(REG_SCRATCH, "SCRATCH after frames for other slices");

    // Frames cut short are dropped
    for (int count = 1; count < 6; count++) begin
      ring_access(1, REG_SCRATCH, rnd(), 8'd0, count, returned, frame);
      if (returned) fail($sformatf("frame of %0d bytes was forwarded", count));
    end
    reg_check(REG_SCRATCH, "SCRATCH after short frames");

    // Beats for rings not written since reset are ignored and counted, whatever they hold
    scripted();
    for (int i = 0; i < 12; i++) begin
      sn_t hds;
      hds = (i == 0) ? sn_t'(0) : (i == 1) ? sn_t'(24'hFFFFFF) : sn_t'(rnd());
      rpt_script.push_back(make_beat(3 + 5 * i, hds, i % 3 != 2, hds, sn_t'(hds + ((i % 2) ? 40 : 2))));
    end
    wait_scripts(500, "beats for unused rings");
    wait_cycles(30);
    stop_stimulus();
    reg_check(REG_RPT_COUNT, "beats for unused rings");
    reg_check(REG_RPT_IGNORED, "beats for unused rings");
    reg_check(REG_RANGE_COUNT, "beats for unused rings");

    // Counters under traffic, then cleared one by one
    random_traffic_knobs();
    enq_mask = '1;
    wait_cycles(3000);
    drain("registers traffic", 1);
    check_counters("registers traffic");
    for (int addr = REG_ENQ_COUNT; addr <= REG_FREE_COUNT; addr++) begin
      reg_write(6'(addr), rnd());
      reg_check(6'(addr), "counter after clear");
    end
    for (int n = 0; n < 16; n++) begin
      reg_write(6'(REG_WALK_CHECKS + n), rnd());
      reg_read(6'(REG_WALK_CHECKS + n), value);
      if (value != 0) fail($sformatf("WALK_CHECKS_%0d reads %0d after a clear", n, value));
    end
    model.count[C_HITS] = 0;
    model.count[C_MISSES] = 0;
    random_traffic_knobs();
    enq_mask = '1;
    loss_pct = 40;
    wait_cycles(2000);
    drain("registers after clear", 1);
    check_counters("registers after clear");

    // RTX_EN = 0: lost ranges are ignored, deliveries still free
    set_ctrl(32'h2);
    random_traffic_knobs();
    enq_mask = '1;
    loss_pct = 80;
    wait_cycles(2000);
    drain("RTX_EN 0", 1);
    check_counters("RTX_EN 0");

    // Long ranges while RTX_EN is 0 are not looked at and not counted
    scripted();
    fill_bearer(2, 12, sn_t'(rnd()));
    wait_sent(2000, "RTX_EN 0 fill");
    wait_idle();
    void'(model.window(2, base, last_sent, sendable));
    rpt_script.push_back(make_beat(2, sn_t'(base + 2), 1, sn_t'(base + 3), sn_t'(base + 2)));
    rpt_script.push_back(make_beat(2, sn_t'(base + 4), 1, sn_t'(base + 3), sn_t'(base + 3 + 40)));
    rpt_script.push_back(make_beat(2, sn_t'(base + 6), 1, sn_t'(base + 5), sn_t'(base + 6)));
    rpt_script.push_back(make_beat(2, sn_t'(base + 6), 1, sn_t'(base + 7), sn_t'(base + 6)));
    rpt_script.push_back(make_beat(2, sn_t'(base + 900), 1, sn_t'(base + 7), sn_t'(base + 6)));
    wait_scripts(500, "RTX_EN 0 long ranges");
    drain("RTX_EN 0 long ranges", 1);
    check_counters("RTX_EN 0 long ranges");
    set_ctrl(32'h3);

    // FREE_EN = 0: nothing is returned until it is set again
    set_ctrl(32'h1);
    random_traffic_knobs();
    enq_mask = '1;
    free_pct = 100;
    wait_cycles(2000);
    stop_stimulus();
    wait_cycles(400);
    if (model.delivered_retained() == 0) fail("FREE_EN 0 test delivered nothing");
    set_ctrl(32'h3);
    drain("FREE_EN back to 1", 1);
    check_counters("FREE_EN");
  endtask

  // ENQ_FULL_STALLS against the cycles in which some descriptor waited for a full ring
  task automatic check_full_stalls(input string where, input longint full0, input int episodes,
                                   output bit [31:0] stalls);
    longint    full;
    full = model.full_cycles - full0;
    reg_read(REG_ENQ_FULL_STALLS, stalls);
    $display("INFO %s: ENQ_FULL_STALLS %0d, %0d full cycles at the ports", where, stalls, full);
    if (longint'(stalls) + episodes * FULL_EARLY_CYCLES < full || longint'(stalls) > full + episodes * FULL_LATE_CYCLES)
      fail($sformatf("%s: ENQ_FULL_STALLS %0d, expected %0d to %0d", where, stalls,
                     full - episodes * FULL_EARLY_CYCLES, full + episodes * FULL_LATE_CYCLES));
  endtask

  // Bearer b holds SN 0 to 31, all sent, and a beat delivers all of them. SN 32 is held
  // for the full ring before the beat, or offered in the cycle after it so that it meets
  // the free unit's first reads. The free unit may return the pointers in any order, but
  // SN 32 needs the slot of SN 0.
  task automatic full_ring_case(input int b, input bit hold_first);
    bit [23:0] first_ptr;
    bit [23:0] held_ptr;
    longint    full0;
    int        waited;
    bit [31:0] stalls;
    string     where;

    where = $sformatf("full ring bearer %0d", b);
    scripted();
    reg_write(REG_ENQ_FULL_STALLS, 0);
    first_ptr = next_ptr;
    fill_bearer(b, 32, sn_t'(0));
    wait_sent(3000, where);
    wait_idle();
    clear_bearer_stats();
    full0 = model.full_cycles;
    held_ptr = next_ptr;
    free_watch_ptr = first_ptr;
    free_watch_cycle = -1;
    frees_before_watch = 0;
    egr_watch_ptr = held_ptr;
    egr_watch_cycle = -1;
    watch_ptr = held_ptr;
    watch_on = 1;
    watch_cycle = -1;

    if (hold_first) begin
      enq_script.push_back(make_enq(b, 0));
      wait_cycles(20);
      if (watch_cycle < 0) fail($sformatf("%s: SN 32 was not accepted", where));
      wait_cycles(100);
      if (egr_watch_cycle >= 0) fail($sformatf("%s: SN 32 sent while its ring is full", where));
      rpt_script.push_back(make_beat(b, sn_t'(31), 0, 0, 0));
    end else begin
      enq_after_beat_data = make_enq(b, 0);
      enq_after_beat = 1;
      rpt_script.push_back(make_beat(b, sn_t'(31), 0, 0, 0));
    end
    wait_scripts(200, where);
    waited = 0;
    while ((egr_watch_cycle < 0 || bearer_frees[b] < RING_DEPTH) && waited < 2000) begin
      wait_cycles(4);
      waited += 4;
    end
    watch_on = 0;
    if (!hold_first && watch_cycle != last_rpt_cycle + 1)
      fail($sformatf("%s: SN 32 accepted in cycle %0d, the beat in %0d", where, watch_cycle, last_rpt_cycle));
    if (bearer_frees[b] != RING_DEPTH)
      fail($sformatf("%s: %0d of the 32 delivered pointers returned", where, bearer_frees[b]));
    if (free_watch_cycle < 0) fail($sformatf("%s: pointer of SN 0 never returned", where));
    if (egr_watch_cycle < 0) fail($sformatf("%s: SN 32 never sent", where));
    $display("INFO %s: SN 32 accepted in cycle %0d and sent in %0d, SN 0 returned in %0d after %0d others",
             where, watch_cycle, egr_watch_cycle, free_watch_cycle, frees_before_watch);
    check_full_stalls(where, full0, 1, stalls);

    // SN 32 is returned only once a beat delivers it
    rpt_script.push_back(make_beat(b, sn_t'(32), 0, 0, 0));
    wait_scripts(200, where);
    drain(where, 0);
    if (bearer_frees[b] != RING_DEPTH + 1 || model.retained(b) != 0)
      fail($sformatf("%s: %0d pointers returned, %0d still retained", where, bearer_frees[b], model.retained(b)));
  endtask

  task automatic test_limits();
    sn_t       base;
    sn_t       last_sent;
    int        sendable;
    longint    accept_cycle;
    longint    full0;
    longint    ready0;
    longint    enq0;
    longint    egr0;
    bit [31:0] stalls;
    int        b;

    credit_min = 4;
    credit_max = 4;
    free_pct = 100;
    scripted();

    // Full ring: the 33rd descriptor of bearer 5 waits, and so does everything behind it
    reg_write(REG_ENQ_FULL_STALLS, 0);
    fill_bearer(5, 32, sn_t'(rnd()));
    wait_sent(3000, "limits fill");
    wait_idle();
    full0 = model.full_cycles;
    watch_ptr = next_ptr;
    watch_on = 1;
    watch_cycle = -1;
    enq_script.push_back(make_enq(5, 0));
    for (int i = 0; i < 10; i++) begin
      b = 40 + i;
      enq_script.push_back(make_enq(b, 0));
    end
    wait_cycles(20);
    accept_cycle = watch_cycle;
    enq0 = n_enq;
    ready0 = n_enq_ready;
    wait_cycles(300);
    if (accept_cycle < 0) fail("limits: descriptor for the full ring was not accepted");

    // enq_ready comes from a register, so one more descriptor can be taken behind the held one
    if (enq0 - watch_enq > 1)
      fail($sformatf("limits: %0d descriptors accepted behind the one held for a full ring", enq0 - watch_enq));
    if (n_enq - enq0 != 0 || n_enq_ready - ready0 != 0)
      fail($sformatf("limits: %0d accepts and %0d ready cycles while a descriptor waits for a full ring",
                     n_enq - enq0, n_enq_ready - ready0));
    clear_bearer_stats();
    void'(model.window(5, base, last_sent, sendable));
    rpt_script.push_back(make_beat(5, sn_t'(base + 1), 0, 0, 0));
    wait_scripts(200, "limits full ring beat");
    wait_cycles(200);
    watch_on = 0;
    if (bearer_first_free[5] < 0) fail("limits: full ring never freed");
    drain("full ring", 1);
    check_full_stalls("full ring", full0, 1, stalls);
    $display("FIGURE full_ring_stall_cycles %0d", stalls);
    check_counters("full ring");

    // Full ring with pointers returned out of order, SN 32 held before the beat and
    // offered right after it
    full_ring_case(0, 1);
    full_ring_case(1, 0);

    // Beats outside the window, stale and duplicate ones
    scripted();
    fill_bearer(7, 10, sn_t'(rnd()));
    wait_sent(2000, "limits window fill");
    void'(model.window(7, base, last_sent, sendable));
    rpt_script.push_back(make_beat(7, sn_t'(base + 11), 0, 0, 0));
    rpt_script.push_back(make_beat(7, sn_t'(base + 500), 1, sn_t'(base + 1), sn_t'(base + 3)));
    rpt_script.push_back(make_beat(7, sn_t'(base - 5), 0, 0, 0));
    rpt_script.push_back(make_beat(7, base, 0, 0, 0));
    rpt_script.push_back(make_beat(7, base, 1, sn_t'(base + 1), sn_t'(base + 2)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 4), 0, 0, 0));
    rpt_script.push_back(make_beat(7, sn_t'(base + 2), 0, 0, 0));
    rpt_script.push_back(make_beat(7, sn_t'(base + 4), 1, sn_t'(base + 3), sn_t'(base + 4)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 6), 1, sn_t'(base + 5), sn_t'(base + 5 + 32)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 900), 1, sn_t'(base + 7), sn_t'(base + 7 + 40)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 8), 1, sn_t'(base + 8), sn_t'(base + 7)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 8), 1, sn_t'(base + 9), sn_t'(base + 8)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 700), 1, sn_t'(base + 9), sn_t'(base + 8)));
    rpt_script.push_back(make_beat(7, sn_t'(base + 10), 1, sn_t'(base + 9), sn_t'(base + 10)));
    wait_scripts(1000, "limits window beats");
    drain("window", 1);
    check_counters("window");

    // 32-SN range accepted, 33-SN range ignored, SN wrap-around at 2^24
    fill_bearer(10, 32, sn_t'(rnd()));
    fill_bearer(11, 32, sn_t'(rnd()));
    fill_bearer(12, 32, sn_t'(24'hFFFFF0));
    fill_bearer(13, 32, sn_t'(24'hFFFFE1));
    fill_bearer(14, 32, sn_t'(rnd()), 2);
    fill_bearer(15, 20, sn_t'(24'hFFFFFA));
    scripted();
    wait_sent(3000, "limits range fill");
    wait_idle();
    void'(model.window(10, base, last_sent, sendable));
    rpt_script.push_back(make_beat(10, last_sent, 1, sn_t'(base + 1), last_sent));
    void'(model.window(11, base, last_sent, sendable));
    rpt_script.push_back(make_beat(11, last_sent, 1, base, last_sent));
    void'(model.window(12, base, last_sent, sendable));
    rpt_script.push_back(make_beat(12, sn_t'(24'h000004), 1, sn_t'(24'hFFFFF8), sn_t'(24'h000003)));
    rpt_script.push_back(make_beat(12, last_sent, 1, sn_t'(24'h000005), last_sent));
    void'(model.window(13, base, last_sent, sendable));
    rpt_script.push_back(make_beat(13, last_sent, 1, sn_t'(base + 1), last_sent));
    void'(model.window(14, base, last_sent, sendable));
    rpt_script.push_back(make_beat(14, last_sent, 1, sn_t'(base + 1), last_sent));
    void'(model.window(15, base, last_sent, sendable));
    rpt_script.push_back(make_beat(15, sn_t'(24'hFFFFFE), 0, 0, 0));
    rpt_script.push_back(make_beat(15, sn_t'(24'h000002), 1, sn_t'(24'hFFFFFD), sn_t'(24'h000001)));
    rpt_script.push_back(make_beat(15, last_sent, 1, sn_t'(24'h000000), sn_t'(last_sent + 3)));
    wait_scripts(1000, "limits range beats");
    drain("ranges", 1);
    check_counters("ranges");

    // Retransmit FIFO full: many whole-ring losses against slow credits
    for (int x = 0; x < 16; x++) fill_bearer(16 + x, 32, sn_t'(rnd()), x == 3 ? 4 : 0);
    scripted();
    wait_sent(4000, "limits fifo fill");
    wait_idle();
    credit_min = 60;
    credit_max = 80;
    for (int x = 0; x < 16; x++) begin
      void'(model.window(16 + x, base, last_sent, sendable));
      rpt_script.push_back(make_beat(16 + x, last_sent, 1, sn_t'(base + 1), last_sent));
    end
    wait_scripts(4000, "limits fifo beats");
    drain("fifo full", 1, 40000);
    check_counters("fifo full");

    // No credits for a long time under full offered load
    credit_min = 4;
    credit_max = 4;
    random_traffic_knobs();
    enq_pct = 100;
    enq_mask = '1;
    credit_min = 4;
    credit_max = 4;
    free_pct = 100;
    wait_cycles(500);
    credit_hold = 1;
    wait_cycles(500);
    enq0 = n_enq;
    egr0 = n_egr;
    wait_cycles(2500);
    if (n_enq != enq0) fail($sformatf("limits: %0d descriptors accepted with no credit for 2500 cycles", n_enq - enq0));
    if (n_egr != egr0) fail($sformatf("limits: %0d beats sent with no credit for 2500 cycles", n_egr - egr0));
    credit_hold = 0;
    wait_cycles(1000);
    drain("no credits", 1);
    check_counters("limits");
  endtask

  task automatic test_random();
    bit [31:0] ctrl;
    for (int phase = 0; phase < 8; phase++) begin
      ctrl = chance(70) ? 32'h3 : 32'(rnd() % 4);
      if (ctrl != model.ctrl) set_ctrl(ctrl);
      random_traffic_knobs();
      for (int part = 0; part < 6; part++) begin
        wait_cycles(rnd_range(200, 500));
        if (chance(15)) begin
          credit_hold = 1;
          wait_cycles(rnd_range(50, 400));
          credit_hold = 0;
        end
        if (chance(20)) randomize_phases();
      end
      stop_stimulus();
      if (!model.free_en()) set_ctrl(model.ctrl | 32'h2);
      drain($sformatf("random phase %0d", phase), 1);
      check_counters($sformatf("random phase %0d", phase));
    end
  endtask

  // Directed cases on bearer 5

  // Every pointer from first on, for count SNs, returned exactly once and after cycle after
  task automatic check_returned(input string where, input bit [23:0] first, input int count, input longint after = -1);
    bit [23:0] ptr;
    for (int k = 0; k < count; k++) begin
      ptr = first + 24'(k);
      if (!ptr_free_count.exists(ptr))
        fail($sformatf("%s: pointer %06h (SN %0d of the run) never returned", where, ptr, k));
      else if (ptr_free_count[ptr] != 1)
        fail($sformatf("%s: pointer %06h returned %0d times", where, ptr, ptr_free_count[ptr]));
      else if (ptr_free_cycle[ptr] <= after)
        fail($sformatf("%s: pointer %06h returned in cycle %0d, not after cycle %0d", where, ptr, ptr_free_cycle[ptr], after));
    end
  endtask

  task automatic check_not_returned(input string where, input bit [23:0] first, input int count);
    for (int k = 0; k < count; k++)
      if (ptr_free_count.exists(first + 24'(k)))
        fail($sformatf("%s: pointer %06h returned in cycle %0d", where, first + 24'(k), ptr_free_cycle[first + 24'(k)]));
  endtask

  function automatic int payloads_of(int b);
    int n;
    n = 0;
    foreach (payload_q[i]) if (payload_q[i].bearer == b) n++;
    if (done_driven_valid && !done_driven_stray && done_driven.bearer == b) n++;
    return n;
  endfunction

  // Wait until bearer b has sent count retransmissions and the sink has read them all
  task automatic wait_payloads(input int b, input int count, input int limit, input string where);
    int waited;
    waited = 0;
    while ((bearer_rtx[b] < count || payloads_of(b) != 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d of %0d retransmissions of bearer %0d sent and read after %0d cycles",
                     where, bearer_rtx[b] - payloads_of(b), count, b, limit));
  endtask

  function automatic int rtx_count(int b, sn_t sn);
    bit [29:0] key;
    key = {6'(b), sn};
    return rtx_seen.exists(key) ? rtx_seen[key] : 0;
  endfunction

  task automatic directed_start();
    credit_min = 4;
    credit_max = 4;
    done_min = 16;
    done_max = 200;
    free_pct = 100;
    scripted();
  endtask

  // Bearer 5 holds SN 0 to 31, all delivered, while 63 other bearers start their rings in
  // bank 0, the bank of SN 0 and SN 32. The free unit reads the other slots first, and
  // SN 32, offered inside that stream, must wait for the slot of SN 0.
  task automatic test_full_ring();
    bit [23:0] first_ptr;
    bit [23:0] held_ptr;
    bit [31:0] stalls;
    longint    full0;
    longint    beat_cycle;
    int        other;
    int        waited;
    string     where;

    where = "full_ring";
    directed_start();
    first_ptr = next_ptr;
    fill_bearer(5, RING_DEPTH, sn_t'(0));
    wait_sent(3000, where);
    wait_idle();
    clear_bearer_stats();
    reg_write(REG_ENQ_FULL_STALLS, 0);
    full0 = model.full_cycles;
    free_watch_ptr = first_ptr;
    free_watch_cycle = -1;
    frees_before_watch = 0;

    // Bank 0 stream, with SN 32 of bearer 5 after the first 24
    for (int i = 0; i < BEARERS - 1; i++) begin
      if (i == 24) begin
        held_ptr = next_ptr;
        enq_script.push_back(make_enq(5, 0));
      end
      other = (6 + i) % BEARERS;
      next_sn[other] = sn_t'({21'(rnd()), 3'b000});
      enq_script.push_back(make_enq(other, 0));
    end
    egr_watch_ptr = held_ptr;
    egr_watch_cycle = -1;
    wait_cycles(3);
    rpt_script.push_back(make_beat(5, sn_t'(31), 0, 0, 0));
    wait_scripts(300, where);
    beat_cycle = last_rpt_cycle;
    waited = 0;
    while ((egr_watch_cycle < 0 || bearer_frees[5] < RING_DEPTH) && waited < 2000) begin
      wait_cycles(4);
      waited += 4;
    end
    wait_idle();
    wait_cycles(50);

    $display("INFO %s: beat in cycle %0d, SN 0 returned in %0d after %0d other pointers, SN 32 sent in %0d",
             where, beat_cycle, free_watch_cycle, frees_before_watch, egr_watch_cycle);
    check_full_stalls(where, full0, 1, stalls);
    if (stalls == 0) fail($sformatf("%s: ENQ_FULL_STALLS is 0, so SN 32 was never held for the full ring", where));
    if (free_watch_cycle >= 0 && frees_before_watch == 0)
      fail($sformatf("%s: SN 0 was returned first, so the case of a head slot read last was not reached", where));
    if (egr_watch_cycle < 0) fail($sformatf("%s: SN 32 never sent", where));
    else if (free_watch_cycle < 0 || free_watch_cycle > egr_watch_cycle + RETURN_READY_CYCLES)
      fail($sformatf("%s: SN 32 sent in cycle %0d, SN 0 returned in cycle %0d", where, egr_watch_cycle, free_watch_cycle));
    check_returned(where, first_ptr, RING_DEPTH);
    check_not_returned({where, " before SN 32 is delivered"}, held_ptr, 1);

    // SN 32 goes once a beat delivers it
    rpt_script.push_back(make_beat(5, sn_t'(32), 0, 0, 0));
    wait_scripts(300, where);
    beat_cycle = last_rpt_cycle;
    wait_cycles(100);
    check_returned({where, " after SN 32 is delivered"}, held_ptr, 1, beat_cycle);
    drain(where, 1);
    check_counters(where);
  endtask

  // Pointers of SN 0 to 7 wait at free_ptr while later beats of the same bearer arrive
  task automatic test_fence_batch();
    bit [23:0] first_ptr;
    bit [31:0] ranges0;
    bit [31:0] ranges1;
    int        early;
    string     where;

    // A repeated status whose lost range was delivered by the earlier beat
    where = "fence_batch repeated status";
    directed_start();
    first_ptr = next_ptr;
    fill_bearer(5, 21, sn_t'(0));
    wait_sent(3000, where);
    wait_idle();
    clear_bearer_stats();
    reg_read(REG_RANGE_COUNT, ranges0);
    free_pct = 0;
    rpt_script.push_back(make_beat(5, sn_t'(7), 0, 0, 0));
    wait_scripts(300, where);
    wait_cycles(40);
    rpt_script.push_back(make_beat(5, sn_t'(20), 1, sn_t'(2), sn_t'(4)));
    wait_scripts(300, where);
    wait_cycles(60);
    if (bearer_frees[5] != 0) fail($sformatf("%s: %0d pointers returned with free_ready low", where, bearer_frees[5]));
    free_pct = 100;
    wait_cycles(200);
    reg_read(REG_RANGE_COUNT, ranges1);
    if (bearer_rtx[5] != 0) fail($sformatf("%s: %0d retransmissions of SNs already delivered", where, bearer_rtx[5]));
    if (ranges1 != ranges0) fail($sformatf("%s: RANGE_COUNT went from %0d to %0d", where, ranges0, ranges1));
    check_returned(where, first_ptr, 21);
    check_counters(where);

    // The fence opens while pointers of SN 0 to 7 wait, and SN 8 to 20 wait for the dones
    where = "fence_batch fence opens";
    first_ptr = next_ptr;
    fill_bearer(5, 21, sn_t'(0));
    wait_sent(3000, where);
    wait_idle();
    clear_bearer_stats();
    done_min = 150;
    done_max = 200;
    free_pct = 0;
    rpt_script.push_back(make_beat(5, sn_t'(7), 0, 0, 0));
    wait_scripts(300, where);
    wait_cycles(40);
    rpt_script.push_back(make_beat(5, sn_t'(20), 1, sn_t'(10), sn_t'(12)));
    wait_scripts(300, where);
    wait_cycles(20);
    free_pct = 100;
    wait_payloads(5, 3, 1000, where);
    wait_cycles(150);
    early = 0;
    for (int k = 0; k < 8; k++)
      if (ptr_free_count.exists(first_ptr + 24'(k)) && ptr_free_cycle[first_ptr + 24'(k)] < bearer_last_done[5]) early++;
    $display("INFO %s: %0d of the pointers of SN 0 to 7 returned before the last done in cycle %0d",
             where, early, bearer_last_done[5]);
    for (int k = 10; k <= 12; k++)
      if (rtx_count(5, sn_t'(k)) != 1)
        fail($sformatf("%s: SN %0d retransmitted %0d times", where, k, rtx_count(5, sn_t'(k))));
    if (bearer_rtx[5] != 3) fail($sformatf("%s: %0d retransmissions, expected 3", where, bearer_rtx[5]));
    check_returned(where, first_ptr, 8);
    check_returned({where, ", SN 8 to 20"}, first_ptr + 24'd8, 13, bearer_last_done[5]);
    drain(where, 1);
    check_counters(where);
  endtask

  // Slow payload reads hold the frees of their bearer only
  task automatic test_payload_done();
    bit [23:0] first_ptr;
    bit [23:0] other_ptr;
    longint    rtx_cycle;
    longint    t0;
    longint    enq0;
    longint    egr0;
    longint    rtx0;
    longint    span;
    real       enq_rate;
    real       egr_rate;
    real       rtx_share;
    longint    full0;
    int        waited;
    sn_t       base;
    sn_t       last_sent;
    int        sendable;
    string     where;

    // SN 3 of bearer 5 is read for 300 cycles, its credit back after 2
    where = "payload_done slow read";
    directed_start();
    credit_min = 2;
    credit_max = 2;
    done_min = 300;
    done_max = 300;
    first_ptr = next_ptr;
    fill_bearer(5, 16, sn_t'(0));
    other_ptr = next_ptr;
    fill_bearer(6, 8, sn_t'(rnd()));
    wait_sent(3000, where);
    wait_idle();
    clear_bearer_stats();
    rpt_script.push_back(make_beat(5, sn_t'(15), 1, sn_t'(3), sn_t'(3)));
    wait_scripts(300, where);
    waited = 0;
    while (bearer_rtx[5] == 0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    rtx_cycle = last_egr_cycle;
    if (bearer_rtx[5] != 1 || rtx_count(5, sn_t'(3)) != 1) fail($sformatf("%s: SN 3 not retransmitted", where));

    // Dones for bearers with nothing unsettled, one with retained SNs and one empty
    wait_cycles(20);
    repeat (3) stray_done_q.push_back(6);
    repeat (2) stray_done_q.push_back(7);
    wait_cycles(20);
    void'(model.window(6, base, last_sent, sendable));
    rpt_script.push_back(make_beat(6, last_sent, 0, 0, 0));
    wait_scripts(300, where);
    wait_payloads(5, 1, 600, where);
    if (bearer_last_done[5] < rtx_cycle + 300)
      fail($sformatf("%s: done in cycle %0d, the retransmission left in %0d", where, bearer_last_done[5], rtx_cycle));
    check_returned({where, ", bearer 6"}, other_ptr, 8);
    if (ptr_free_cycle.exists(other_ptr) && ptr_free_cycle[other_ptr] > bearer_last_done[5])
      fail($sformatf("%s: bearer 6 waited for the done of bearer 5", where));
    wait_cycles(100);
    check_returned(where, first_ptr, 16, bearer_last_done[5]);
    check_counters(where);

    // The stray dones left nothing behind: bearer 6 still waits for its own done
    where = "payload_done after stray dones";
    clear_bearer_stats();
    first_ptr = next_ptr;
    fill_bearer(6, 8, sn_t'(rnd()));
    wait_sent(3000, where);
    wait_idle();
    void'(model.window(6, base, last_sent, sendable));
    rpt_script.push_back(make_beat(6, last_sent, 1, sn_t'(base + 2), sn_t'(base + 2)));
    wait_scripts(300, where);
    wait_payloads(6, 1, 600, where);
    wait_cycles(100);
    check_returned(where, first_ptr, 8, bearer_last_done[6]);
    drain(where, 0);
    check_counters(where);

    // Sustained traffic with losses and reads of 100 to 400 cycles
    where = "payload_done sustained";
    credit_min = 4;
    credit_max = 4;
    done_min = 100;
    done_max = 400;
    free_pct = 100;
    randomize_phases();
    enq_mode = ENQ_RANDOM;
    enq_pct = 100;
    enq_mask = '1;
    no_rtx_pct = 0;
    restart_pct = 0;
    wrap_pct = 0;
    rpt_mode = RPT_DELIVER;
    rpt_pct = 100;
    rpt_round_robin = 0;
    partial_pct = 30;
    loss_pct = 20;
    ignored_pct = 0;
    dup_pct = 0;
    wait_cycles(1000);
    t0 = cycle;
    enq0 = n_enq;
    egr0 = n_egr;
    rtx0 = n_rtx;
    full0 = model.full_cycles;
    wait_cycles(6000);
    span = cycle - t0;
    enq_rate = real'(n_enq - enq0) / real'(span);
    egr_rate = real'(n_egr - egr0) / real'(span);
    rtx_share = real'(n_rtx - rtx0) / real'(span);
    $display("FIGURE payload_egress_rate %0.4f", egr_rate);
    $display("INFO %s: %0d cycles, enqueue %0.4f, egress %0.4f of which retransmissions %0.4f, reads %0d to %0d cycles",
             where, span, enq_rate, egr_rate, rtx_share, done_min, done_max);
    $display("INFO %s: a descriptor waited for a full ring in %0d cycles", where, model.full_cycles - full0);
    if (egr_rate < 0.99) fail($sformatf("%s: egress rate %0.4f is below 0.99", where, egr_rate));
    if (rtx_share < 0.01) fail($sformatf("%s: only %0.4f retransmissions a cycle, too few to hold any fence", where, rtx_share));
    drain(where, 1);
    check_counters(where);
  endtask

  // A status with two lost ranges, split as the report port section states and not
  task automatic test_multi_range();
    bit [23:0] first_ptr;
    bit [31:0] ranges0;
    bit [31:0] ranges1;
    bit [31:0] ignored0;
    bit [31:0] ignored1;
    longint    beat_cycle;
    longint    done3;
    int        waited;
    string     where;

    // Recorded D of 0, then (hds 3, lost 3) and 60 cycles or more later (hds 20, lost 9)
    where = "multi_range split";
    directed_start();
    done_min = 20;
    done_max = 40;
    first_ptr = next_ptr;
    fill_bearer(5, 21, sn_t'(0));
    wait_sent(3000, where);
    wait_idle();
    rpt_script.push_back(make_beat(5, sn_t'(0), 0, 0, 0));
    wait_scripts(300, where);
    wait_cycles(40);
    clear_bearer_stats();
    reg_read(REG_RANGE_COUNT, ranges0);
    rpt_script.push_back(make_beat(5, sn_t'(3), 1, sn_t'(3), sn_t'(3)));
    wait_scripts(300, where);
    beat_cycle = last_rpt_cycle;
    wait_payloads(5, 1, 600, where);
    done3 = bearer_last_done[5];
    waited = 0;
    while (bearer_frees[5] < 3 && waited < 600) begin
      wait_cycles(1);
      waited++;
    end
    while (cycle < beat_cycle + 60) wait_cycles(1);
    wait_cycles(20);
    if (rtx_count(5, sn_t'(3)) != 1) fail($sformatf("%s: SN 3 retransmitted %0d times", where, rtx_count(5, sn_t'(3))));
    check_returned({where, ", SN 1 to 3"}, first_ptr + 24'd1, 3, done3);
    check_not_returned({where, ", SN 4 to 20 before their beat"}, first_ptr + 24'd4, 17);
    done_min = 200;
    done_max = 200;
    rpt_script.push_back(make_beat(5, sn_t'(20), 1, sn_t'(9), sn_t'(9)));
    wait_scripts(300, where);
    wait_payloads(5, 2, 600, where);
    wait_cycles(100);
    reg_read(REG_RANGE_COUNT, ranges1);
    if (rtx_count(5, sn_t'(9)) != 1) fail($sformatf("%s: SN 9 retransmitted %0d times", where, rtx_count(5, sn_t'(9))));
    if (bearer_last_done[5] <= done3) fail($sformatf("%s: no done for SN 9", where));
    if (ranges1 - ranges0 != 2) fail($sformatf("%s: RANGE_COUNT rose by %0d, expected 2", where, ranges1 - ranges0));
    check_returned({where, ", SN 4 to 20"}, first_ptr + 24'd4, 17, bearer_last_done[5]);
    drain(where, 0);
    check_counters(where);

    // Both beats with hds 20: the second makes nothing delivered, so its range is cut
    // to nothing. The window starts empty here, at SN 1.
    where = "multi_range both hds 20";
    scripted();
    clear_bearer_stats();
    done_min = 16;
    done_max = 200;
    first_ptr = next_ptr;
    fill_bearer(5, 20, sn_t'(1));
    wait_sent(3000, where);
    wait_idle();
    reg_read(REG_RANGE_COUNT, ranges0);
    reg_read(REG_RPT_IGNORED, ignored0);
    rpt_script.push_back(make_beat(5, sn_t'(20), 1, sn_t'(3), sn_t'(3)));
    rpt_script.push_back(make_beat(5, sn_t'(20), 1, sn_t'(9), sn_t'(9)));
    wait_scripts(300, where);
    wait_payloads(5, 1, 600, where);
    wait_cycles(100);
    reg_read(REG_RANGE_COUNT, ranges1);
    reg_read(REG_RPT_IGNORED, ignored1);
    if (rtx_count(5, sn_t'(3)) != 1) fail($sformatf("%s: SN 3 retransmitted %0d times", where, rtx_count(5, sn_t'(3))));
    if (rtx_count(5, sn_t'(9)) != 0) fail($sformatf("%s: SN 9 retransmitted", where));
    if (bearer_rtx[5] != 1) fail($sformatf("%s: %0d retransmissions, expected 1", where, bearer_rtx[5]));
    if (ranges1 - ranges0 != 1) fail($sformatf("%s: RANGE_COUNT rose by %0d, expected 1", where, ranges1 - ranges0));
    if (ignored1 != ignored0) fail($sformatf("%s: RPT_IGNORED rose by %0d", where, ignored1 - ignored0));
    check_returned(where, first_ptr, 20, bearer_last_done[5]);
    drain(where, 0);
    check_counters(where);
  endtask

  // The window of a ring that starts empty begins at its first SN, wherever that lies
  task automatic test_head_source();
    bit [23:0] first_ptr;
    bit [31:0] ignored0;
    bit [31:0] ignored1;
    sn_t       first;
    int        expected;
    string     where;

    directed_start();
    for (int variant = 0; variant < 2; variant++) begin
      first = variant ? sn_t'(105) : sn_t'(100);
      expected = int'(sn_t'(109) - first) + 1;
      where = $sformatf("head_source SN %0d to %0d", first, first + 19);
      scripted();
      first_ptr = next_ptr;
      fill_bearer(5, 20, first);
      wait_sent(3000, where);
      wait_idle();
      clear_bearer_stats();
      reg_read(REG_RPT_IGNORED, ignored0);
      free_pct = 0;
      rpt_script.push_back(make_beat(5, sn_t'(109), 0, 0, 0));
      wait_scripts(300, where);
      wait_cycles(12);
      rpt_script.push_back(make_beat(5, sn_t'(104), 0, 0, 0));
      wait_scripts(300, where);
      wait_cycles(40);
      free_pct = 100;
      wait_cycles(200);
      reg_read(REG_RPT_IGNORED, ignored1);
      if (bearer_frees[5] != expected)
        fail($sformatf("%s: %0d pointers returned, expected %0d", where, bearer_frees[5], expected));
      check_returned(where, first_ptr, expected);
      check_not_returned({where, ", undelivered SNs"}, first_ptr + 24'(expected), 20 - expected);
      if (ignored1 - ignored0 != 1) fail($sformatf("%s: RPT_IGNORED rose by %0d, expected 1", where, ignored1 - ignored0));
      drain(where, 1);
      check_counters(where);
    end
  endtask

  // A beat that meets the first descriptor of a new SN phase, from three cycles before
  // its acceptance to three after. The ring is empty with D recorded, and the descriptor
  // that restarts it clears V, so the beat sees the old D only if it comes first.
  task automatic test_restart_beat();
    bit [23:0] first_ptr;
    bit [23:0] restart_ptr;
    bit [71:0] descriptor;
    bit [79:0] beat;
    sn_t       first;
    sn_t       recorded;
    sn_t       restart;
    sn_t       hds;
    int        b;
    int        offset;
    string     where;

    directed_start();
    for (int trial = 0; trial < 28; trial++) begin
      b = (trial * 9 + 2) % BEARERS;
      offset = trial % 7 - 3;
      where = $sformatf("restart_beat bearer %0d, enqueue %0d cycles from the beat", b, offset);

      // Delivered and returned in full
      scripted();
      clear_bearer_stats();
      first = sn_t'(rnd());
      first_ptr = next_ptr;
      fill_bearer(b, 4, first);
      wait_sent(2000, where);
      wait_idle();
      recorded = sn_t'(first + 3);
      rpt_script.push_back(make_beat(b, recorded, 0, 0, 0));
      wait_scripts(300, where);
      drain(where, 0);
      check_returned(where, first_ptr, 4);

      // New phase 2 to 33 SNs beyond D, met by a beat at the old D or at the new base
      reg_write(REG_RPT_IGNORED, 0);
      reg_write(REG_RANGE_COUNT, 0);
      scripted();
      restart = sn_t'(recorded + rnd_range(2, 33));
      hds = (trial / 7) % 2 == 0 ? recorded : sn_t'(restart - 1);
      next_sn[b] = restart;
      restart_ptr = next_ptr;
      descriptor = make_enq(b, 0);
      beat = make_beat(b, hds, trial % 2, sn_t'(hds - 1), hds);

      // The clears end on a ring_clk edge, so step to a core clock edge before the offset
      wait_cycles(1);
      if (offset < 0) begin
        enq_script.push_back(descriptor);
        wait_cycles(-offset);
        rpt_script.push_back(beat);
      end else begin
        rpt_script.push_back(beat);
        wait_cycles(offset);
        enq_script.push_back(descriptor);
      end
      wait_sent(300, where);
      wait_cycles(30);
      reg_check(REG_RPT_IGNORED, where);
      reg_check(REG_RANGE_COUNT, where);
      check_not_returned(where, restart_ptr, 1);

      // The new SN goes once a beat delivers it
      rpt_script.push_back(make_beat(b, restart, 0, 0, 0));
      wait_scripts(300, where);
      drain(where, 0);
      check_returned({where, ", new phase"}, restart_ptr, 1);
    end
    check_counters("restart_beat");
  endtask

  // Misses settle their own bearer's fence, on every walk engine. Beats of three bearers
  // back to back find the engines idle and busy in turn, so each lands on another engine.
  // A bearer's place in its group is (bearer + round) mod 3, which over three rounds puts
  // every bearer on every engine, and never puts two bearers whose numbers differ in one
  // bit on the same engine in one round. A last beat of each round delivers two more SNs
  // of every bearer, whose frees show a fence left open or closed by another's misses.
  task automatic test_miss_settle();
    bit [23:0] first_ptr[BEARERS];
    sn_t       first[BEARERS];
    string     where;

    directed_start();
    for (int round = 0; round < 3; round++) begin
      where = $sformatf("miss_settle round %0d", round);
      scripted();
      clear_bearer_stats();
      for (int b = 0; b < BEARERS; b++) begin
        first[b] = sn_t'(rnd());
        first_ptr[b] = next_ptr;
        next_sn[b] = first[b];
        for (int i = 0; i < 8; i++) enq_script.push_back(make_enq(b, i == 1 || i == 3));
      end
      wait_sent(4000, where);
      wait_idle();

      // SN 1 and 3 miss, SN 2 hits
      for (int g = 0; g < (BEARERS + 2) / 3; g++) begin
        for (int p = 0; p < 3; p++) begin
          int b;
          b = 3 * g + (p + 3 - round) % 3;
          if (b >= BEARERS) continue;
          rpt_script.push_back(make_beat(b, sn_t'(first[b] + 5), 1, sn_t'(first[b] + 1), sn_t'(first[b] + 3)));
        end
        wait_scripts(300, where);
        wait_cycles(40);
      end

      // SN 6 and 7
      for (int b = 0; b < BEARERS; b++) rpt_script.push_back(make_beat(b, sn_t'(first[b] + 7), 0, 0, 0));
      wait_scripts(1000, where);
      drain(where, 0);
      for (int b = 0; b < BEARERS; b++) begin
        if (bearer_rtx[b] != 1) fail($sformatf("%s: bearer %0d sent %0d retransmissions, expected 1", where, b, bearer_rtx[b]));
        check_returned($sformatf("%s bearer %0d", where, b), first_ptr[b], 8);
      end
      check_counters(where);
    end
  endtask

  // Delivery beat to the first returned pointer on an idle block, for deliveries of 1 to 32
  // SNs. Each bearer is alone in the free unit, so its pointers then follow one a cycle.
  task automatic test_free_latency();
    sn_t    base;
    sn_t    last_sent;
    int     sendable;
    int     b;
    int     count;
    int     delivered;
    int     waited;
    longint latency;
    longint worst;
    longint best;
    longint spread;
    string  where;

    directed_start();
    worst = 0;
    best = -1;
    for (int trial = 0; trial < 24; trial++) begin
      b = (trial * 11 + 3) % BEARERS;
      delivered = trial < 16 ? 1 + trial % 8 : rnd_range(9, RING_DEPTH);
      count = rnd_range(delivered, RING_DEPTH);
      where = $sformatf("free_latency bearer %0d, %0d of %0d SNs delivered", b, delivered, count);
      scripted();
      fill_bearer(b, count, sn_t'(rnd()));
      wait_sent(2000, where);
      wait_idle();
      wait_cycles(20);
      clear_bearer_stats();
      void'(model.window(b, base, last_sent, sendable));
      rpt_script.push_back(make_beat(b, sn_t'(base + delivered), 0, 0, 0));
      wait_scripts(300, where);
      waited = 0;
      while (bearer_frees[b] < delivered && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (bearer_frees[b] != delivered) begin
        fail($sformatf("%s: %0d pointers returned", where, bearer_frees[b]));
      end else begin
        latency = bearer_first_free[b] - last_rpt_cycle;
        spread = last_free_cycle - bearer_first_free[b] + 1;
        if (latency > worst) worst = latency;
        if (best < 0 || latency < best) best = latency;
        if (latency > FREE_IDLE_CYCLES)
          fail($sformatf("%s: first pointer %0d cycles after the beat, limit %0d", where, latency, FREE_IDLE_CYCLES));
        if (spread != delivered)
          fail($sformatf("%s: the pointers took %0d cycles, not one a cycle", where, spread));
      end
      drain(where, 1);
    end
    $display("INFO free_latency: first pointer %0d to %0d cycles after the beat", best, worst);
    $display("FIGURE free_latency_cycles %0d", worst);
    check_counters("free_latency");
  endtask

  // Retransmissions of bearer b among those tracked
  function automatic int tracked_of(int b);
    int n;
    n = 0;
    foreach (order_bearer[i]) if (order_bearer[i] == b) n++;
    return n;
  endfunction

  task automatic track_order();
    order_bearer.delete();
    order_cycle.delete();
    order_track = 1;
  endtask

  // One walk engine alone on 32-SN ranges, one starting in each bank. Only the FIFO's bypass
  // and the egress lie behind the checks, so a retransmission leaves for every check.
  task automatic test_walk_alone();
    sn_t       base;
    sn_t       last_sent;
    int        sendable;
    int        b;
    int        waited;
    int        engines;
    longint    beat;
    longint    span;
    longint    checks;
    longint    cycles;
    real       rate;
    bit [31:0] checks_start[16];
    bit [31:0] checks_end[16];
    string     where;

    directed_start();
    checks = 0;
    cycles = 0;
    for (int trial = 0; trial < 8; trial++) begin
      b = 40 + trial;
      where = $sformatf("walk_alone bearer %0d", b);
      scripted();
      fill_bearer(b, RING_DEPTH, sn_t'({21'(rnd()), 3'(trial)}));
      wait_sent(2000, where);
      wait_idle();
      read_walk_checks(checks_start);
      void'(model.window(b, base, last_sent, sendable));
      track_order();
      rpt_script.push_back(make_beat(b, last_sent, 1, sn_t'(base + 1), last_sent));
      wait_scripts(300, where);
      beat = last_rpt_cycle;
      waited = 0;
      while (tracked_of(b) < RING_DEPTH && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      order_track = 0;
      if (tracked_of(b) != RING_DEPTH) begin
        fail($sformatf("%s: %0d of %0d retransmissions", where, tracked_of(b), RING_DEPTH));
      end else begin
        span = order_cycle[RING_DEPTH - 1] - beat - (RTX_IDLE_CYCLES - 1);
        checks += RING_DEPTH;
        cycles += span;
        if (span != RING_DEPTH) $display("INFO %s: %0d checks in %0d cycles", where, RING_DEPTH, span);
      end
      drain(where, 0);
      read_walk_checks(checks_end);
      engines = 0;
      for (int n = 0; n < 16; n++) begin
        if (checks_end[n] - checks_start[n] == RING_DEPTH) engines++;
        else if (checks_end[n] != checks_start[n])
          fail($sformatf("%s: WALK_CHECKS_%0d rose by %0d", where, n, checks_end[n] - checks_start[n]));
      end
      if (engines != 1) fail($sformatf("%s: %0d walk engines checked the range", where, engines));
    end
    rate = cycles == 0 ? 0.0 : real'(checks) / real'(cycles);
    $display("FIGURE walk_alone_check_rate %0.4f", rate);
    if (rate < WALK_RATE_MIN)
      fail($sformatf("walk_alone: %0.4f checks a cycle, below the specified %0.2f", rate, WALK_RATE_MIN));
    check_counters("walk_alone");
  endtask

  // A walk's retransmissions wait for at most WALK_ENGINES - 1 of other walks before its
  // first one, and between two of its own while it has more to send
  task automatic check_rotation(input string where, input int walkers[WALK_ENGINES], input bit between);
    int others;
    int left;
    int worst;
    foreach (walkers[j]) begin
      others = 0;
      worst = -1;
      left = tracked_of(walkers[j]);
      foreach (order_bearer[i]) begin
        if (order_bearer[i] == walkers[j]) begin
          if (worst < 0 || (between && others > worst)) worst = others;
          others = 0;
          left--;
        end else if (left > 0) begin
          others++;
        end
      end
      if (worst > WALK_ENGINES - 1)
        fail($sformatf("%s: bearer %0d waited for %0d retransmissions of other walks", where, walkers[j], worst));
    end
  endtask

  // Round robin at a bank and at the FIFO writer. At each bank in turn, three walks wait on
  // their first SN while enqueue writes that bank every cycle, and then the bank opens one
  // cycle in ROTATION_GAP, long enough for a walk to come round all eight banks and ask
  // again. Only the SNs in that bank hit, so the retransmissions leave in the order in which
  // the bank granted the walks. Then three walks of hits contend for the FIFO alone.
  task automatic test_walk_rotation();
    sn_t   base;
    sn_t   last_sent;
    int    sendable;
    int    walkers[WALK_ENGINES];
    int    others[$];
    int    b;
    int    bank;
    int    waited;
    string where;

    directed_start();
    for (int k = 0; k < 8; k++) begin
      where = $sformatf("walk_rotation bank %0d", k);
      scripted();
      foreach (walkers[j]) begin
        walkers[j] = (k * WALK_ENGINES + j) % BEARERS;
        next_sn[walkers[j]] = sn_t'({21'(rnd()), 3'(k)});
        for (int i = 0; i < RING_DEPTH; i++)
          enq_script.push_back(make_enq(walkers[j], next_sn[walkers[j]][2:0] != 3'(k)));
      end
      wait_sent(3000, where);
      wait_idle();

      // Descriptors of empty rings hold the bank, with one for the opposite bank per gap
      others.delete();
      for (int i = 0; i < BEARERS; i++)
        if (i < k * WALK_ENGINES || i >= (k + 1) * WALK_ENGINES) others.push_back(i);
      others.shuffle();
      for (int i = 0; i < HOLD_LEAD + ROTATION_OPENINGS * ROTATION_GAP; i++) begin
        b = others[i];
        bank = (i >= HOLD_LEAD && (i - HOLD_LEAD) % ROTATION_GAP == 0) ? (k + 4) % 8 : k;
        next_sn[b] = sn_t'({21'(rnd()), 3'(bank)});
        enq_script.push_back(make_enq(b, 0));
      end
      track_order();
      wait_cycles(3);
      foreach (walkers[j]) begin
        void'(model.window(walkers[j], base, last_sent, sendable));
        rpt_script.push_back(make_beat(walkers[j], last_sent, 1, sn_t'(base + 1), last_sent));
      end
      waited = 0;
      while (order_bearer.size() < WALK_ENGINES * RING_DEPTH / 8 && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      order_track = 0;
      if (order_bearer.size() != WALK_ENGINES * RING_DEPTH / 8)
        fail($sformatf("%s: %0d retransmissions, expected %0d", where, order_bearer.size(), WALK_ENGINES * RING_DEPTH / 8));
      check_rotation(where, walkers, 0);
      drain(where, 1);
    end

    // The walks start three banks apart, so their reads never meet at a bank and each
    // keeps a hit ready for the FIFO
    for (int trial = 0; trial < 3; trial++) begin
      where = $sformatf("walk_rotation FIFO trial %0d", trial);
      scripted();
      bank = int'(rnd() % 8);
      foreach (walkers[j]) begin
        walkers[j] = 50 + WALK_ENGINES * trial + j;
        fill_bearer(walkers[j], RING_DEPTH, sn_t'({21'(rnd()), 3'(bank + 3 * j)}));
      end
      wait_sent(3000, where);
      wait_idle();
      track_order();
      foreach (walkers[j]) begin
        void'(model.window(walkers[j], base, last_sent, sendable));
        rpt_script.push_back(make_beat(walkers[j], last_sent, 1, sn_t'(base + 1), last_sent));
      end
      waited = 0;
      while (order_bearer.size() < WALK_ENGINES * RING_DEPTH && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      order_track = 0;
      if (order_bearer.size() != WALK_ENGINES * RING_DEPTH)
        fail($sformatf("%s: %0d retransmissions, expected %0d", where, order_bearer.size(), WALK_ENGINES * RING_DEPTH));
      check_rotation(where, walkers, 1);
      drain(where, 0);
    end
    check_counters("walk_rotation");
  endtask

  // One walk over a 32-SN range of hits while the source enqueues a descriptor every cycle
  // for the bank that the walk is predicted to request when that descriptor is written. The
  // other bearers are delivered as they are sent, so their rings never fill. The walk's
  // waits are read from its retransmissions: with nothing else queued, each leaves exactly
  // WALK_READ_CYCLES after its grant.
  task automatic test_bank_contention();
    sn_t    base;
    sn_t    last_sent;
    int     sendable;
    int     b;
    int     waited;
    longint beat;
    longint enq0;
    longint window_end;
    int     wait_max;
    real    check_rate;
    longint rtx_latency;
    string  where;

    where = "bank_contention";
    directed_start();
    b = 5;
    fill_bearer(b, RING_DEPTH, sn_t'(rnd()));
    wait_sent(3000, where);
    wait_idle();
    void'(model.window(b, base, last_sent, sendable));

    // The source holds the range's first bank before the beat arrives
    steer_bearer = b;
    steer_sn = sn_t'(base + 1);
    steer_end = sn_t'(last_sent + 1);
    steer_from = -1;
    steer_write.delete();
    steer_seen = 0;
    steer_on = 1;
    enq_mode = ENQ_STEER;
    wait_cycles(16);
    track_order();
    rpt_script.push_back(make_beat(b, last_sent, 1, sn_t'(base + 1), last_sent));
    wait_scripts(300, where);
    beat = last_rpt_cycle;
    enq0 = n_enq;
    rpt_mode = RPT_DELIVER;
    rpt_pct = 100;
    partial_pct = 0;
    loss_pct = 0;
    ignored_pct = 0;
    dup_pct = 0;
    while (tracked_of(b) < RING_DEPTH && cycle < beat + CONTENTION_WINDOW) wait_cycles(1);
    window_end = cycle;
    enq_mode = ENQ_OFF;
    waited = 0;
    while (tracked_of(b) < RING_DEPTH && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    order_track = 0;
    steer_on = 0;
    $display("INFO %s: enqueue %0.4f a cycle from the beat to cycle %0d, %0d of the walk's retransmissions by then",
             where, real'(n_enq - enq0) / real'(window_end - beat), window_end, tracked_of(b));

    if (tracked_of(b) != RING_DEPTH) begin
      fail($sformatf("%s: %0d of %0d retransmissions of the walk", where, tracked_of(b), RING_DEPTH));
    end else begin
      rtx_latency = order_cycle[0] - beat;
      wait_max = int'(rtx_latency) - RTX_IDLE_CYCLES;
      for (int i = 1; i < RING_DEPTH; i++)
        if (int'(order_cycle[i] - order_cycle[i - 1]) - 1 > wait_max) wait_max = int'(order_cycle[i] - order_cycle[i - 1]) - 1;
      check_rate = real'(RING_DEPTH) / real'(order_cycle[RING_DEPTH - 1] - beat - (RTX_IDLE_CYCLES - 1));
      $display("FIGURE contention_walk_check_rate %0.4f", check_rate);
      $display("FIGURE contention_walk_wait_max %0d", wait_max);
      $display("FIGURE contention_rtx_latency_cycles %0d", rtx_latency);

      // The profile must hold the walk's first read for three denials at least, which either
      // revision allows
      if (rtx_latency < RTX_IDLE_CYCLES + 3)
        fail($sformatf("%s: first retransmission %0d cycles after the beat, so enqueue never held the walk's bank",
                       where, rtx_latency));
    end
    drain(where, 1);
    check_counters(where);
  endtask

  // Every read of a walk contended. As in bank_contention, the source writes at the full
  // rate the bank that the walk will request when each descriptor is written, but here it
  // keeps on through the whole range, for one walk over all eight banks from each bank.
  // Every SN hits, and with nothing else queued each retransmission leaves WALK_READ_CYCLES
  // after its grant, so the denials in a row before every read are read off the egress port.
  // The ranges are short because the walk's retransmissions go ahead of new traffic: over a
  // longer range the egress buffer fills, enqueue stops and the walk runs free.
  localparam int SIEGE_LENGTH = 8;
  localparam int SIEGE_WINDOW = 600;

  task automatic test_contended_walk();
    sn_t    base;
    sn_t    last_sent;
    int     sendable;
    int     b;
    int     waited;
    int     denied;
    int     denials[$];
    int     wait_max;
    int     trial_max;
    int     worst_trial;
    int     worst_read;
    int     held;
    int     reads;
    longint beat;
    longint enq0;
    longint window_end;
    longint latency;
    longint latency_max;
    longint walk_cycles;
    longint enq_cycles;
    longint taken;
    longint taken_trial;
    string  where;

    directed_start();
    wait_max = -1;
    worst_trial = -1;
    worst_read = -1;
    held = 0;
    reads = 0;
    latency_max = -1;
    walk_cycles = 0;
    enq_cycles = 0;
    taken = 0;
    for (int trial = 0; trial < 8; trial++) begin
      where = $sformatf("contended_walk bank %0d", trial);
      scripted();
      b = 8 + trial;
      fill_bearer(b, SIEGE_LENGTH, sn_t'({21'(rnd()), 3'(trial)}));
      wait_sent(3000, where);
      wait_idle();
      void'(model.window(b, base, last_sent, sendable));

      // The source holds the range's first bank before the beat arrives
      steer_bearer = b;
      steer_sn = sn_t'(base + 1);
      steer_end = sn_t'(last_sent + 1);
      steer_from = -1;
      steer_write.delete();
      steer_seen = 0;
      steer_on = 1;
      enq_mode = ENQ_STEER;
      wait_cycles(16);
      track_order();
      rpt_script.push_back(make_beat(b, last_sent, 1, sn_t'(base + 1), last_sent));
      wait_scripts(300, where);
      beat = last_rpt_cycle;
      enq0 = n_enq;
      while (tracked_of(b) < SIEGE_LENGTH && cycle < beat + SIEGE_WINDOW) wait_cycles(1);
      window_end = cycle;
      enq_mode = ENQ_OFF;
      enq_cycles += window_end - beat;
      taken_trial = n_enq - enq0;
      taken += taken_trial;
      waited = 0;
      while (tracked_of(b) < SIEGE_LENGTH && waited < 1000) begin
        wait_cycles(1);
        waited++;
      end
      order_track = 0;
      steer_on = 0;

      if (tracked_of(b) != SIEGE_LENGTH) begin
        fail($sformatf("%s: %0d of %0d retransmissions of the walk", where, tracked_of(b), SIEGE_LENGTH));
      end else begin
        denials.delete();
        trial_max = -1;
        for (int i = 0; i < SIEGE_LENGTH; i++) begin
          denied = i == 0 ? int'(order_cycle[0] - beat) - RTX_IDLE_CYCLES : int'(order_cycle[i] - order_cycle[i - 1]) - 1;
          denials.push_back(denied);
          reads++;
          if (denied > 0) held++;
          if (denied > trial_max) trial_max = denied;
          if (denied > wait_max) begin
            wait_max = denied;
            worst_trial = trial;
            worst_read = i;
          end
        end
        latency = order_cycle[0] - beat;
        if (latency > latency_max) latency_max = latency;
        walk_cycles += order_cycle[SIEGE_LENGTH - 1] - beat - (RTX_IDLE_CYCLES - 1);
        $display("INFO %s: first retransmission %0d cycles after the beat, denials before each read %s, %0d descriptors taken in %0d cycles",
                 where, latency, numbers_text(denials), taken_trial, window_end - beat);

        // The source must hold the range's first bank for three denials at least, which
        // either revision allows
        if (denials[0] < 3)
          fail($sformatf("%s: first read denied %0d times, so enqueue never held the walk's bank", where, denials[0]));
      end
      drain(where, 1);
    end

    if (reads != 0) begin
      $display("FIGURE contended_walk_wait_max %0d", wait_max);
      $display("FIGURE contended_walk_rtx_latency_cycles %0d", latency_max);
      $display("FIGURE contended_walk_held_share %0.4f", real'(held) / real'(reads));
      $display("FIGURE contended_walk_check_rate %0.4f", real'(reads) / real'(walk_cycles));
      $display("FIGURE contended_walk_enqueue_rate %0.4f", real'(taken) / real'(enq_cycles));
      $display("INFO contended_walk: longest wait %0d denials at read %0d of trial %0d, %0d of %0d reads denied at least once",
               wait_max, worst_read, worst_trial, held, reads);
    end
    check_counters("contended_walk");
  endtask

  // Round-robin pointers after a core reset. Each case begins right after a reset, with
  // three walks that meet. In a bank case each walk has one hit, in bank k, and enqueue
  // writes that bank in the two cycles in which the first two walks arrive, so all three
  // request it in the same cycle and none is denied three times. In a FIFO case the walks
  // pass over misses so that their hits, in three banks, are checked in the same cycle.
  // Either way the retransmissions leave in the order of the grants. The range lengths
  // tell from WALK_CHECKS_n which engine walked which range.
  localparam int PRE_WALK_LENGTH = 16;
  localparam int BANK_CASE_START[WALK_ENGINES] = '{0, 0, 0};
  localparam int BANK_CASE_LENGTH[WALK_ENGINES] = '{3, 1, 2};
  localparam int FIFO_CASE_START[WALK_ENGINES] = '{0, 3, 6};
  localparam int FIFO_CASE_LENGTH[WALK_ENGINES] = '{3, 2, 1};
  localparam int FILLER_BANK_OFFSET = 4;

  function automatic string numbers_text(int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic int case_length(bit fifo, int walk);
    return fifo ? FIFO_CASE_LENGTH[walk] : BANK_CASE_LENGTH[walk];
  endfunction

  task automatic pointer_start();
    directed_start();
    done_min = 1;
    done_max = 8;
  endtask

  // Empty rings, in random order
  function automatic void empty_rings(output int pool[$]);
    pool.delete();
    for (int b = 0; b < BEARERS; b++)
      if (model.retained(b) == 0 && !rpt_offer_on(b) && !(enq_offer && int'(enq_offer_data[69:64]) == b))
        pool.push_back(b);
    pool.shuffle();
  endfunction

  // Rings of the three walks, offered from now on. Only the SN in bank k (bank case) or
  // the last SN (FIFO case) hits.
  task automatic pointer_rings(input bit fifo, input int k, output int walkers[WALK_ENGINES], output int spare[$]);
    int start;
    int length;
    empty_rings(spare);
    foreach (walkers[j]) begin
      walkers[j] = spare.pop_front();
      start = fifo ? FIFO_CASE_START[j] : BANK_CASE_START[j];
      length = case_length(fifo, j);
      next_sn[walkers[j]] = sn_t'({21'(rnd()), 3'(k + start)});
      for (int i = 0; i < length; i++)
        enq_script.push_back(make_enq(walkers[j], fifo ? i != length - 1 : i != 0));
    end
  endtask

  // Beats of the three walks in consecutive cycles, and for a bank case two descriptors for
  // bank k taken two and three cycles after the first beat, behind two for another bank
  task automatic pointer_walks(input string where, input bit fifo, input int k, input int walkers[WALK_ENGINES],
                               input int spare[$], input bit at_once);
    sn_t       base;
    sn_t       last_sent;
    int        sendable;
    int        engine[WALK_ENGINES];
    int        order[$];
    int        expected[$];
    int        waited;
    int        walk;
    int        b;
    bit        known;
    longint    released;
    bit [31:0] checks[WALK_ENGINES];

    // Beats name only SNs that have left as new traffic
    waited = 0;
    while ((enq_script.size() != 0 || enq_offer || model.new_q.size() != 0) && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 1000) fail($sformatf("%s: walk rings not sent within 1000 cycles", where));
    if (!at_once) wait_idle();
    released = cycle - core_high_edges + 1;

    rpt_taken.delete();
    enq_taken.delete();
    taken_log = 1;
    track_order();
    foreach (walkers[j]) begin
      void'(model.window(walkers[j], base, last_sent, sendable));
      rpt_script.push_back(make_beat(walkers[j], last_sent, 1, sn_t'(base + 1), last_sent));
    end
    if (!fifo)
      for (int i = 0; i < 4; i++) begin
        b = spare[i];
        next_sn[b] = sn_t'({21'(rnd()), 3'(i < 2 ? k + FILLER_BANK_OFFSET : k)});
        enq_script.push_back(make_enq(b, 0));
      end
    waited = 0;
    while (order_bearer.size() < WALK_ENGINES && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    order_track = 0;
    taken_log = 0;

    // The walks meet as planned only with the transfers in these cycles
    known = 1;
    if (rpt_taken.size() != WALK_ENGINES || rpt_taken[WALK_ENGINES - 1] != rpt_taken[0] + WALK_ENGINES - 1) begin
      fail($sformatf("%s: %0d beats, not taken in consecutive cycles, so the walks did not meet", where, rpt_taken.size()));
      known = 0;
    end else if (!fifo && (enq_taken.size() < 4 || enq_taken[2] != rpt_taken[0] + 2 || enq_taken[3] != rpt_taken[0] + 3)) begin
      fail($sformatf("%s: descriptors for bank %0d not taken two and three cycles after the first beat", where, k));
      known = 0;
    end
    if (order_bearer.size() != WALK_ENGINES) begin
      fail($sformatf("%s: %0d retransmissions, expected %0d", where, order_bearer.size(), WALK_ENGINES));
      known = 0;
    end
    if (at_once && rpt_taken.size() != 0)
      $display("INFO %s: first beat taken %0d cycles after the first edge with rst_n high, first walk request %0d cycles after it",
               where, rpt_taken[0] - released, rpt_taken[0] - released + RTX_IDLE_CYCLES - WALK_READ_CYCLES);

    // Engine of each walk
    wait_scripts(1000, where);
    drain(where, 1);
    for (int n = 0; n < WALK_ENGINES; n++) reg_read(6'(REG_WALK_CHECKS + n), checks[n]);
    foreach (engine[j]) engine[j] = -1;
    for (int n = 0; n < WALK_ENGINES; n++) begin
      walk = -1;
      foreach (engine[j]) if (int'(checks[n]) == case_length(fifo, j) && engine[j] < 0) walk = j;
      if (walk < 0) begin
        fail($sformatf("%s: WALK_CHECKS_%0d reads %0d since the reset, which is no one walk's checks", where, n, checks[n]));
        known = 0;
      end else begin
        engine[walk] = n;
      end
    end
    if (!known) return;

    foreach (order_bearer[i])
      foreach (walkers[j]) if (order_bearer[i] == walkers[j]) order.push_back(engine[j]);
    for (int n = 0; n < WALK_ENGINES; n++) expected.push_back(n);
    if (order != expected)
      fail($sformatf("%s: first %s after the reset from engines %s, expected 0 1 2", where,
                     fifo ? "FIFO takes" : "grants", numbers_text(order)));
  endtask

  // One walk of hits over every bank, alone, leaves each bank's pointer and the FIFO
  // writer's at the engine after its own. Returns that engine.
  task automatic pointer_pre_walk(input string where, output int engine);
    sn_t       base;
    sn_t       last_sent;
    int        sendable;
    int        pool[$];
    int        b;
    int        waited;
    bit [31:0] checks_before[WALK_ENGINES];
    bit [31:0] checks_after[WALK_ENGINES];

    empty_rings(pool);
    b = pool[0];
    fill_bearer(b, PRE_WALK_LENGTH, sn_t'(rnd()));
    wait_sent(2000, where);
    wait_idle();
    for (int n = 0; n < WALK_ENGINES; n++) reg_read(6'(REG_WALK_CHECKS + n), checks_before[n]);
    void'(model.window(b, base, last_sent, sendable));
    track_order();
    rpt_script.push_back(make_beat(b, last_sent, 1, sn_t'(base + 1), last_sent));
    waited = 0;
    while (tracked_of(b) < PRE_WALK_LENGTH && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    order_track = 0;
    for (int n = 0; n < WALK_ENGINES; n++) reg_read(6'(REG_WALK_CHECKS + n), checks_after[n]);
    engine = -1;
    for (int n = 0; n < WALK_ENGINES; n++)
      if (checks_after[n] - checks_before[n] == PRE_WALK_LENGTH) engine = n;
      else if (checks_after[n] != checks_before[n]) fail($sformatf("%s: WALK_CHECKS_%0d rose by %0d", where, n, checks_after[n] - checks_before[n]));
    if (engine < 0) fail($sformatf("%s: no walk engine made the %0d checks of the walk", where, PRE_WALK_LENGTH));
  endtask

  task automatic test_reset_arbiters();
    int    walkers[WALK_ENGINES];
    int    spare[$];
    int    engine;
    int    k;
    int    first;
    int    waited;
    bit    fifo;
    longint checks0;
    real   fall;
    string where;

    first = int'(rnd() % 8);

    // Block start, both resets as at power-up; the first case follows the reset that
    // began the test
    for (int i = 0; i <= 8; i++) begin
      k = (first + i) % 8;
      fifo = i == 8;
      where = fifo ? "reset_arbiters start FIFO" : $sformatf("reset_arbiters start bank %0d", k);
      if (i > 0) restart_block();
      pointer_start();
      pointer_rings(fifo, k, walkers, spare);
      pointer_walks(where, fifo, k, walkers, spare, 0);
    end

    // Core reset in traffic after a walk has moved every pointer off engine 0. The traffic
    // makes no lost range, so no walk is granted between that walk and the reset.
    for (int i = 0; i <= 8; i++) begin
      k = (first + i) % 8;
      fifo = i == 8;
      where = fifo ? "reset_arbiters traffic FIFO" : $sformatf("reset_arbiters traffic bank %0d", k);
      pointer_start();
      pointer_pre_walk(where, engine);
      if (engine == WALK_ENGINES - 1)
        fail($sformatf("%s: the walk before the reset ran on engine %0d, which leaves the pointers at engine 0", where, engine));
      checks0 = model.count[C_HITS] + model.count[C_MISSES];
      random_traffic_knobs();
      loss_pct = 0;
      wait_cycles(rnd_range(100, 400));
      if (model.count[C_HITS] + model.count[C_MISSES] != checks0)
        fail($sformatf("%s: a walk ran in the traffic before the reset", where));
      #((rnd() % 1250) / 1000.0);
      core_pulse(RESET_MIN_NS);
      stop_stimulus();
      wait_core_up();
      waited = 0;
      while ((enq_offer || rpt_offer) && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      randomize_phases();
      pointer_start();
      pointer_rings(fifo, k, walkers, spare);
      pointer_walks(where, fifo, k, walkers, spare, 0);
    end

    // Walk rings offered during the reset, so they are taken at the first ready, and the
    // beats offered as soon as those descriptors have left
    for (int i = 0; i <= 8; i++) begin
      k = (first + i) % 8;
      fifo = i == 8;
      where = fifo ? "reset_arbiters early FIFO" : $sformatf("reset_arbiters early bank %0d", k);
      pointer_start();
      #((rnd() % 1250) / 1000.0);
      fall = $realtime;
      rst_n = 0;
      while (core_low_edges < 6) @(negedge clk);
      pointer_rings(fifo, k, walkers, spare);
      #(RESET_MIN_NS - ($realtime - fall));
      rst_n = 1;
      pointer_walks(where, fifo, k, walkers, spare, 1);
    end
    check_counters("reset_arbiters");
  endtask

  // Main
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("INFO %s: %0d enqueues, %0d beats, %0d egress beats (%0d retransmissions), %0d frees, %0d core resets",
               test_name, n_enq, n_rpt, n_egr, n_rtx, n_free, core_resets);
      $display("INFO %s: %0d payload dones, %0d dones for bearers with nothing unsettled", test_name, n_done, n_stray_done);
      $display("INFO %s: %0d new SN phases since the last core reset, %0d ignored beats unsure",
               test_name, model.new_phases, model.ignored_maybe);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (bench %0d, scoreboard %0d, stimulus %0d)",
               test_name, total_errors(), tb_errors, model.errors, model.stimulus_errors);
    end
    $finish;
  endtask

  // Between the tests of one run, both resets and the knobs back to their start
  task automatic restart_block();
    stop_stimulus();
    credit_min = 4;
    credit_max = 4;
    credit_hold = 0;
    done_min = 16;
    done_max = 200;
    free_pct = 100;
    watch_on = 0;
    start_block();
  endtask

  initial begin
    real   watchdog_ns;
    string tests[$];
    int    from;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.25;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(rnd());
    model = new();
    void'($value$plusargs("trace_bearer=%d", model.trace_bearer));
    foreach (next_sn[b]) next_sn[b] = sn_t'(rnd());
    clear_bearer_stats();
    ring_phase = 0.2 + (rnd() % 4600) / 1000.0;
    watchdog_ns = 2_000_000.0;

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        fail("watchdog: run did not finish");
        finish_run();
      end
    join_none

    // One run may name several tests, separated by commas
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    start_block();
    foreach (tests[i]) begin
      if (i > 0) restart_block();
      $display("INFO test %s from cycle %0d", tests[i], cycle);

      // Each test runs in a fork of its own, which Verilator emits as a coroutine of its
      // own. With every test inlined into one coroutine the C++ took over ten minutes to
      // compile.
      case (tests[i])
        "workload": fork test_workload(); join
        "lockstep": fork test_lockstep(); join
        "latency": fork test_latency(); join
        "fence": fork test_fence(); join
        "reset_core": fork test_reset_core(); join
        "reset_ring": fork test_reset_ring(); join
        "reset_sweep": fork test_reset_sweep(); join
        "registers": fork test_registers(); join
        "limits": fork test_limits(); join
        "random": fork test_random(); join
        "full_ring": fork test_full_ring(); join
        "fence_batch": fork test_fence_batch(); join
        "payload_done": fork test_payload_done(); join
        "multi_range": fork test_multi_range(); join
        "head_source": fork test_head_source(); join
        "restart_beat": fork test_restart_beat(); join
        "miss_settle": fork test_miss_settle(); join
        "free_latency": fork test_free_latency(); join
        "walk_alone": fork test_walk_alone(); join
        "walk_rotation": fork test_walk_rotation(); join
        "bank_contention": fork test_bank_contention(); join
        "contended_walk": fork test_contended_walk(); join
        "reset_arbiters": fork test_reset_arbiters(); join
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    end
    finish_run();
  end

endmodule
