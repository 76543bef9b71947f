`timescale 1ns/1ps

// Reference model and scoreboards of the Nightjar-OAM testbench
package oam_tb_pkg;

  localparam int SLICES = 8;
  localparam int CIRCUITS = 512;
  localparam int TOTAL = SLICES * CIRCUITS;
  localparam int COUNTERS = 6;
  localparam int PASS_CYCLES = 3072;

  // The specification bounds neither the alarm crossing nor the event path
  // in cycles. The bench allows these many clk cycles and reports anything
  // slower as a failure.
  localparam int ALARM_LATENCY = 128;
  localparam int EVENT_LATENCY = 192;
  localparam int READ_MARGIN = 16;
  localparam int HIST = 4;
  localparam int FR_HIST = 8;

  typedef struct packed {
    logic [19:0] reserved;
    logic [13:0] length;
    logic        malformed;
    logic [1:0]  m;
    logic        r;
    logic        l;
    logic [15:0] seq;
    logic [8:0]  circuit;
  } desc_t;

  typedef struct packed {
    bit [15:0] exp;
    bit        en;
    bit [2:0]  prof;
    bit        lops;
    bit        idle;
    bit        l;
    bit        r;
    bit [1:0]  m;
    bit [6:0]  run;
  } rx_t;

  typedef enum int {V_ORDER, V_GAP, V_LATE, V_STRAY, V_MAL} verdict_e;

  typedef enum int {EV_RX, EV_SCAN, EV_FR} event_kind_e;

  // Time and failures

  longint cycle;
  longint axi_cycle;
  int failures;
  bit quiet_fail;
  int trace_gc = -1;

  function automatic void fail(string what);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, what);
    if (!quiet_fail)
      $error("%s", what);
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    if (a <= 0)
      return 0;
    return (a + b - 1) / b;
  endfunction

  function automatic longint floor_div(longint a, longint b);
    if (a <= 0)
      return 0;
    return a / b;
  endfunction

  // Host register state

  int prof_in[8];
  int prof_out[8];
  int aging_period[8];
  longint aging_from[8];
  bit [2:0] irq_enable;
  bit alarm_drop_sticky;
  bit alarm_drop_may;
  int drops_lo;
  int drops_hi;

  // Circuit state

  rx_t rx[TOTAL];
  longint rx_time[TOTAL];
  rx_t rx_hist[TOTAL][HIST];
  longint rx_hist_t[TOTAL][HIST];
  bit rx_pending[TOTAL];

  longint age_ref_early[TOTAL];
  longint age_ref_late[TOTAL];
  longint age_ref_hold[TOTAL];
  int age_run_lo[TOTAL];
  int age_run_hi[TOTAL];
  int age_idle[TOTAL];

  bit [15:0] tx_seq[TOTAL];
  bit [15:0] tx_hist[TOTAL][HIST];
  longint tx_hist_t[TOTAL][HIST];
  bit tx_loose[TOTAL];

  longint cnt_total[TOTAL][COUNTERS];
  longint cnt_read[TOTAL][COUNTERS];
  longint cnt_inc[TOTAL][HIST][COUNTERS];
  longint cnt_inc_t[TOTAL][HIST];
  bit cnt_lost[TOTAL][COUNTERS];

  // pending host writes that may meet packets on the same circuit
  bit pend_rx_valid[TOTAL];
  bit [31:0] pend_rx_word[TOTAL];
  longint pend_rx_t[TOTAL];
  bit pend_rx_lost[TOTAL];
  bit pend_tx_valid[TOTAL];
  bit pend_tx_done[TOTAL];
  bit pend_tx_lost[TOTAL];
  bit [15:0] pend_tx_seq[TOTAL];

  // framer alarm history
  bit [3:0] fr_val[TOTAL][FR_HIST];
  longint fr_t[TOTAL][FR_HIST];
  bit fr_lost[TOTAL][FR_HIST];
  int fr_count[TOTAL];
  longint core_reset_t[$];
  longint loss_from;
  longint loss_until;
  bit [3:0] fr_truth[TOTAL];

  // slice obstruction of the scan (cycles of stall, host accesses)
  longint slice_hold[SLICES];
  longint slice_ready_low_since[SLICES];

  // epochs of the core domain
  int core_epoch;
  longint core_reset_fall;
  longint core_ready_t;
  bit core_in_reset;

  // port agents
  typedef struct {
    desc_t d;
    int gap;
  } desc_item_t;

  typedef struct {
    bit [15:0] data;
    int gap;
  } cw_item_t;

  desc_item_t desc_items[SLICES][$];
  cw_item_t cw_items[SLICES][$];
  int cmd_ready_mode[SLICES];
  int cmd_ready_pct;
  bit core_must_low;
  // The reset pipeline brings the force to the slices' ports up to 10 edges
  // after the top's second stage (by the 12th edge after rst_n falls).
  bit [9:0] core_low_history;
  bit core_force_low;
  bit core_rst_level;
  longint core_fall_edge;
  longint core_rise_edge;
  bit core_checks_on;
  bit core_running;
  longint desc_transfers[SLICES];
  longint cw_transfers[SLICES];
  longint desc_b2b_sum[SLICES];
  longint desc_b2b_count[SLICES];
  longint cw_b2b_sum[SLICES];
  longint cw_b2b_count[SLICES];

  // First packet-side ready after a core reset, held against STATUS.core_ready.
  // The register is read across the crossing into axi_clk, so a ready may
  // lead it by up to READ_MARGIN cycles.
  bit ready_watch;
  longint ready_first_t;

  // workload figures
  int cmd_latency_max;
  int desc_wait_max;
  int cwreq_wait_max;

  // Sequence, LOPS and commands

  function automatic verdict_e verdict(bit [15:0] expected, desc_t d, output int gap);
    bit [15:0] ahead;
    bit [15:0] behind;
    ahead = d.seq - expected;
    behind = expected - d.seq;
    gap = 0;
    if (d.malformed)
      return V_MAL;
    if (ahead == 0)
      return V_ORDER;
    if (ahead <= 255) begin
      gap = ahead;
      return V_GAP;
    end
    if (behind >= 1 && behind <= 256)
      return V_LATE;
    return V_STRAY;
  endfunction

  function automatic bit played(verdict_e v);
    return v == V_ORDER || v == V_GAP || v == V_STRAY;
  endfunction

  function automatic rx_t rx_apply(rx_t s, desc_t d, int n_in, int n_out,
                                   output verdict_e v, output int gap);
    rx_t n;
    n = s;
    v = verdict(s.exp, d, gap);
    if (!played(v))
      return n;
    n.exp = d.seq + 16'd1;
    n.l = d.l;
    n.r = d.r;
    n.m = d.m;
    n.idle = 1'b0;
    if (!s.lops) begin
      if (v == V_GAP && (int'(s.run) >= n_in || gap >= n_in))
        n.lops = 1'b1;
      n.run = 0;
    end else if (v == V_GAP) begin
      n.run = 1;
    end else begin
      n.run = (s.run == 7'd127) ? 7'd127 : s.run + 7'd1;
      if (int'(n.run) >= n_out) begin
        n.lops = 1'b0;
        n.run = 0;
      end
    end
    return n;
  endfunction

  function automatic bit [15:0] command(int circuit, rx_t n, bit discard, bit scan);
    bit ais;
    bit rdi;
    ais = n.l | n.lops;
    rdi = n.r | (n.m == 2'b10);
    return {3'b000, scan, discard, rdi, ais, 9'(circuit)};
  endfunction

  function automatic bit [31:0] rx_word(rx_t s);
    return {s.run, s.m == 2'b10, s.r, s.l, s.idle, s.lops, s.prof, s.en, s.exp};
  endfunction

  function automatic rx_t rx_from_write(bit [31:0] w);
    rx_t n;
    n = '0;
    n.exp = w[15:0];
    n.en = w[16];
    n.prof = w[19:17];
    return n;
  endfunction

  function automatic string hex(longint v);
    return $sformatf("%08h", v);
  endfunction

  function automatic int slice_of(int gc);
    return gc / CIRCUITS;
  endfunction

  function automatic bit ages(int gc);
    return aging_period[rx[gc].prof] != 0;
  endfunction

  // Aging

  // Bounds on the ticked-pass visits to a circuit since its reference point.
  // Passes run at exactly 512 frames while the scan is not held, so visits
  // of one profile are periodic and the bounds are tight. Any hold or host
  // access in the slice widens them.
  function automatic void visit_bounds(int gc, longint t_early, longint t_late,
                                       output int lo, output int hi);
    longint period;
    longint from_early;
    longint from_late;
    longint hold;
    longint settle;
    int s;
    s = slice_of(gc);
    period = aging_period[rx[gc].prof];
    lo = 0;
    hi = 0;
    if (period == 0)
      return;
    from_early = max2(age_ref_early[gc], aging_from[rx[gc].prof]);
    from_late = max2(age_ref_late[gc], aging_from[rx[gc].prof]);
    hold = slice_hold[s] - age_ref_hold[gc];
    settle = 64 + (t_early - from_late) / 256;
    if (age_ref_late[gc] < aging_from[rx[gc].prof] + period + 2 * PASS_CYCLES)
      settle += 2 * PASS_CYCLES;
    hi = int'(ceil_div(t_late - from_early, period));
    if (hold > 0)
      hi += 1;
    if (hold > 0)
      settle += hold + PASS_CYCLES;
    lo = int'(floor_div(t_early - from_late - settle, period));
    if (lo > hi)
      lo = hi;
  endfunction

  // Walks n visits from a reference state. Returns 1 when the walk enters
  // LOPS on its last visit, 2 when it entered earlier.
  function automatic int walk(rx_t start, int n, int n_in, output rx_t fin);
    int entered;
    fin = start;
    entered = 0;
    for (int i = 1; i <= n; i++) begin
      if (!fin.idle) begin
        fin.idle = 1'b1;
      end else if (!fin.lops) begin
        fin.run = (fin.run == 7'd127) ? 7'd127 : fin.run + 7'd1;
        if (int'(fin.run) >= n_in) begin
          fin.lops = 1'b1;
          fin.run = 0;
          entered = (i == n) ? 1 : 2;
        end
      end else begin
        fin.run = 0;
      end
    end
    return entered;
  endfunction

  // States an aging circuit can be in after lo..hi visits. Walks that need
  // an entry the bench has not seen are left out and counted in due.
  function automatic int age_states(int gc, int lo, int hi, bit allow_entry,
                                    output rx_t states[16], output int due);
    int count;
    int idle_lo;
    int idle_hi;
    int entered;
    rx_t start;
    rx_t fin;
    bit seen;
    count = 0;
    due = 0;
    idle_lo = (age_idle[gc] == 1) ? 1 : 0;
    idle_hi = (age_idle[gc] == 0) ? 0 : 1;
    for (int n = lo; n <= hi && n <= lo + 4; n++)
      for (int c = age_run_lo[gc]; c <= age_run_hi[gc] && c <= age_run_lo[gc] + 8; c++)
        for (int i = idle_lo; i <= idle_hi; i++) begin
          start = rx[gc];
          start.run = 7'(c);
          start.idle = i[0];
          entered = walk(start, n, prof_in[rx[gc].prof], fin);
          if (entered != 0 && !allow_entry) begin
            due++;
            continue;
          end
          seen = 0;
          for (int k = 0; k < count; k++)
            if (states[k] == fin)
              seen = 1;
          if (!seen && count < 16) begin
            states[count] = fin;
            count++;
          end
        end
    return count;
  endfunction

  function automatic void age_rebase(int gc, longint t_early, longint t_late,
                                     int run_lo, int run_hi, int idle);
    age_ref_early[gc] = t_early;
    age_ref_late[gc] = t_late;
    age_ref_hold[gc] = slice_hold[slice_of(gc)];
    age_run_lo[gc] = run_lo;
    age_run_hi[gc] = run_hi;
    age_idle[gc] = idle;
  endfunction

  // Histories

  function automatic void rx_record(int gc, longint t);
    for (int i = HIST - 1; i > 0; i--) begin
      rx_hist[gc][i] = rx_hist[gc][i - 1];
      rx_hist_t[gc][i] = rx_hist_t[gc][i - 1];
    end
    rx_hist[gc][0] = rx[gc];
    rx_hist_t[gc][0] = t;
    rx_time[gc] = t;
  endfunction

  function automatic void tx_record(int gc, longint t);
    for (int i = HIST - 1; i > 0; i--) begin
      tx_hist[gc][i] = tx_hist[gc][i - 1];
      tx_hist_t[gc][i] = tx_hist_t[gc][i - 1];
    end
    tx_hist[gc][0] = tx_seq[gc];
    tx_hist_t[gc][0] = t;
  endfunction

  // Received defect fields (lops, l, r, m_rdi) held at any time in [t0, t1]
  function automatic bit [15:0] rx_fields_window(int gc, longint t0, longint t1);
    bit [15:0] mask;
    rx_t s;
    mask = 0;
    for (int i = 0; i < HIST; i++) begin
      s = rx_hist[gc][i];
      if (rx_hist_t[gc][i] <= t1 && (i == 0 || rx_hist_t[gc][i - 1] >= t0))
        mask[{s.lops, s.l, s.r, s.m == 2'b10}] = 1'b1;
      if (rx_hist_t[gc][i] <= t0)
        return mask;
    end
    return 16'hFFFF;
  endfunction

  // Framer status

  function automatic bit [15:0] fr_possible(int gc, longint t);
    bit [15:0] mask;
    int r;
    int i;
    longint ts;
    mask = 0;
    r = core_reset_t.size() - 1;
    while (r >= 0 && core_reset_t[r] > t)
      r--;
    i = 0;
    while (i < fr_count[gc] && i < FR_HIST && fr_t[gc][i] > t)
      i++;
    forever begin
      if (i >= FR_HIST)
        return 16'hFFFF;
      if (i >= fr_count[gc]) begin
        mask[0] = 1'b1;
        return mask;
      end
      ts = fr_t[gc][i];
      if (r >= 0 && core_reset_t[r] >= ts) begin
        mask[0] = 1'b1;
        return mask;
      end
      mask[fr_val[gc][i]] = 1'b1;
      if (!fr_lost[gc][i] && ts <= t - ALARM_LATENCY)
        return mask;
      i++;
    end
  endfunction

  // Values the stored status can hold when the newest update sent applies
  function automatic bit [15:0] fr_before_newest(int gc);
    bit [15:0] mask;
    int r;
    mask = 0;
    r = core_reset_t.size() - 1;
    for (int i = 1; i < FR_HIST; i++) begin
      if (i >= fr_count[gc]) begin
        mask[0] = 1'b1;
        return mask;
      end
      if (r >= 0 && core_reset_t[r] >= fr_t[gc][i] && core_reset_t[r] <= fr_t[gc][0]) begin
        mask[0] = 1'b1;
        return mask;
      end
      mask[fr_val[gc][i]] = 1'b1;
      if (!fr_lost[gc][i])
        return mask;
    end
    return 16'hFFFF;
  endfunction

  function automatic bit [15:0] fr_window(int gc, longint t0, longint t1);
    bit [15:0] mask;
    mask = fr_possible(gc, t0);
    for (int i = 0; i < fr_count[gc] && i < FR_HIST; i++)
      if (fr_t[gc][i] > t0 && fr_t[gc][i] <= t1)
        mask[fr_val[gc][i]] = 1'b1;
    return mask;
  endfunction

  // Events

  typedef struct {
    int gc;
    longint t;
    event_kind_e kind;
    bit lops;
    bit l;
    bit r;
    bit mrdi;
    bit [3:0] fr;
    bit [2:0] chg;
    bit optional;
    bit popped;
    bit assigned;
    int epoch;
  } pred_t;

  pred_t preds[$];
  int ev_index[TOTAL][$];
  int ev_last[TOTAL];
  bit [31:0] obs_word[$];
  longint obs_t[$];
  int obs_epoch[$];
  longint sum_a[TOTAL][$];
  longint sum_r[TOTAL][$];
  int events_popped;
  int summary_bits_seen;
  int commands_checked;
  int scan_commands_checked;
  int words_checked;
  int words_with_r;

  function automatic bit ev_matches(pred_t p, bit [31:0] w);
    bit [15:0] window;
    if (w[22:20] != p.chg || w[30:23] != 0)
      return 0;
    if (p.kind == EV_FR) begin
      if (w[19:16] != p.fr)
        return 0;
      window = rx_fields_window(p.gc, p.t - EVENT_LATENCY, p.t + EVENT_LATENCY);
      return window[{w[12], w[13], w[14], w[15]}];
    end
    if ({w[12], w[13], w[14], w[15]} != {p.lops, p.l, p.r, p.mrdi})
      return 0;
    window = fr_window(p.gc, p.t - EVENT_LATENCY, p.t + EVENT_LATENCY);
    return window[w[19:16]];
  endfunction

  // Events of one circuit leave in order, so a popped event is matched after
  // the last one matched. Scan entries are predicted when their command is
  // seen, which can be late, so earlier predictions are tried second.
  function automatic bit ev_try(int gc, bit [31:0] w, int epoch);
    int k;
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < ev_index[gc].size(); j++) begin
        k = ev_index[gc][j];
        if (preds[k].popped || preds[k].epoch != epoch)
          continue;
        if (pass == 0 && k <= ev_last[gc])
          continue;
        if (ev_matches(preds[k], w)) begin
          preds[k].popped = 1;
          if (k > ev_last[gc])
            ev_last[gc] = k;
          return 1;
        end
      end
    return 0;
  endfunction

  function automatic void ev_add(int gc, longint t, event_kind_e kind, rx_t s,
                                 bit [3:0] fr, bit [2:0] chg, bit optional);
    pred_t p;
    int gcw;
    p.gc = gc;
    p.t = t;
    p.kind = kind;
    p.lops = s.lops;
    p.l = s.l;
    p.r = s.r;
    p.mrdi = s.m == 2'b10;
    p.fr = fr;
    p.chg = chg;
    p.optional = optional;
    p.popped = 0;
    p.assigned = 0;
    p.epoch = core_epoch;
    if (gc == trace_gc)
      $display("trace: clk %0d change predicted, kind %0d chg %03b fr %h optional %0d epoch %0d", t, kind, chg, fr, optional, core_epoch);
    preds.push_back(p);
    ev_index[gc].push_back(preds.size() - 1);
    for (int i = 0; i < obs_word.size(); i++) begin
      gcw = obs_word[i][11:9] * CIRCUITS + obs_word[i][8:0];
      if (gcw == gc && ev_matches(preds[preds.size() - 1], obs_word[i])) begin
        preds[preds.size() - 1].popped = 1;
        obs_word.delete(i);
        obs_t.delete(i);
        obs_epoch.delete(i);
        return;
      end
    end
  endfunction

  function automatic void ev_popped(bit [31:0] w, longint t, int epoch);
    int gc;
    if (w == 0)
      return;
    events_popped++;
    if (!w[31] || w[30:23] != 0) begin
      fail($sformatf("EVENT word %08h has valid clear or reserved bits set", w));
      return;
    end
    gc = w[11:9] * CIRCUITS + w[8:0];
    if (gc == trace_gc)
      $display("trace: clk %0d event %08h popped", t, w);
    if (!ev_try(gc, w, epoch)) begin
      obs_word.push_back(w);
      obs_t.push_back(t);
      obs_epoch.push_back(epoch);
    end
  endfunction

  function automatic void ev_summary(int s, int word, bit [31:0] bits, longint t_a, longint t_r);
    for (int b = 0; b < 32; b++)
      if (bits[b]) begin
        if (s * CIRCUITS + word * 32 + b == trace_gc)
          $display("trace: clk %0d summary bit read", t_r);
        summary_bits_seen++;
        sum_a[s * CIRCUITS + word * 32 + b].push_back(t_a);
        sum_r[s * CIRCUITS + word * 32 + b].push_back(t_r);
      end
  endfunction

  // A summary read lost to a host interface reset may have cleared any bit
  // of its word.
  function automatic void ev_summary_lost(int s, int word, longint t);
    int gc;
    for (int b = 0; b < 32; b++) begin
      gc = s * CIRCUITS + word * 32 + b;
      for (int j = 0; j < ev_index[gc].size(); j++)
        if (preds[ev_index[gc][j]].t <= t)
          preds[ev_index[gc][j]].optional = 1;
    end
  endfunction

  function automatic void ev_core_reset();
    foreach (preds[k])
      if (!preds[k].popped)
        preds[k].optional = 1;
  endfunction

  // Every change must have been popped or returned by a summary read, and
  // every summary bit must stand for a change that was not popped.
  function automatic void ev_final();
    int k;
    int certain;
    int first;
    bit covered;
    for (int gc = 0; gc < TOTAL; gc++) begin
      if (ev_index[gc].size() == 0 && sum_a[gc].size() == 0)
        continue;
      for (int r = 0; r < sum_a[gc].size(); r++) begin
        certain = 0;
        first = -1;
        for (int j = 0; j < ev_index[gc].size(); j++) begin
          k = ev_index[gc][j];
          if (preds[k].popped || preds[k].assigned || preds[k].t > sum_r[gc][r])
            continue;
          if (first < 0)
            first = k;
          if (preds[k].t <= sum_a[gc][r] - EVENT_LATENCY) begin
            preds[k].assigned = 1;
            certain++;
          end
        end
        if (certain == 0 && first >= 0)
          preds[first].assigned = 1;
        if (certain == 0 && first < 0)
          fail($sformatf("summary bit of slice %0d circuit %0d read at clk %0d stands for no change",
                         gc / CIRCUITS, gc % CIRCUITS, sum_r[gc][r]));
      end
      for (int j = 0; j < ev_index[gc].size(); j++) begin
        k = ev_index[gc][j];
        if (gc == trace_gc)
          $display("trace: change at clk %0d popped %0d assigned %0d optional %0d", preds[k].t, preds[k].popped, preds[k].assigned, preds[k].optional);
        if (preds[k].popped || preds[k].assigned || preds[k].optional)
          continue;
        covered = 0;
        for (int r = 0; r < sum_a[gc].size(); r++)
          if (preds[k].t > sum_a[gc][r] - EVENT_LATENCY && preds[k].t <= sum_r[gc][r])
            covered = 1;
        if (!covered)
          fail($sformatf("change of slice %0d circuit %0d at clk %0d (chg %03b lops %0d) reached the host neither by event nor by summary bit",
                         gc / CIRCUITS, gc % CIRCUITS, preds[k].t, preds[k].chg, preds[k].lops));
      end
    end
    foreach (obs_word[i])
      fail($sformatf("EVENT %08h popped at clk %0d matches no change of the model", obs_word[i], obs_t[i]));
  endfunction

  function automatic void ev_clear_all();
    preds.delete();
    for (int gc = 0; gc < TOTAL; gc++) begin
      ev_index[gc].delete();
      ev_last[gc] = -1;
      sum_a[gc].delete();
      sum_r[gc].delete();
    end
    obs_word.delete();
    obs_t.delete();
    obs_epoch.delete();
  endfunction

  // Framer updates

  function automatic void fr_sent(int gc, bit [3:0] v, longint t, bit lost);
    bit [15:0] prior;
    bit optional;
    rx_t s;
    for (int i = FR_HIST - 1; i > 0; i--) begin
      fr_val[gc][i] = fr_val[gc][i - 1];
      fr_t[gc][i] = fr_t[gc][i - 1];
      fr_lost[gc][i] = fr_lost[gc][i - 1];
    end
    fr_val[gc][0] = v;
    fr_t[gc][0] = t;
    fr_lost[gc][0] = lost || (t >= loss_from && t <= loss_until);
    if (fr_count[gc] < FR_HIST)
      fr_count[gc]++;
    prior = fr_before_newest(gc);
    if (gc == trace_gc)
      $display("trace: clk %0d framer update %h lost %0d, prior values %04h", t, v, fr_lost[gc][0], prior);
    if (prior == (16'h1 << v))
      return;
    optional = fr_lost[gc][0] || prior[v];
    s = rx[gc];
    ev_add(gc, t, EV_FR, s, v, 3'b100, optional);
  endfunction

  // Marks updates sent since t as possibly lost
  function automatic void fr_mark_lost(longint t);
    for (int gc = 0; gc < TOTAL; gc++)
      for (int i = 0; i < fr_count[gc] && i < FR_HIST; i++)
        if (fr_t[gc][i] >= t)
          fr_lost[gc][i] = 1;
        else
          break;
    // events of those updates may not be raised
    foreach (preds[k])
      if (preds[k].kind == EV_FR && preds[k].t >= t)
        preds[k].optional = 1;
  endfunction

  function automatic bit fr_l(bit [3:0] st);
    return st[0] | st[1] | st[3];
  endfunction

  // Descriptors

  typedef struct {
    longint at;
    int gc;
    int nalt;
    bit [15:0] cmd[8];
    rx_t prev[8];
    bit after_write[8];
    bit write_first[8];
    bit committed;
    bit exact;
    bit is_scan;
    int n_in;
    int n_out;
    desc_t d;
  } expect_t;

  expect_t exp_q[SLICES][$];

  function automatic void counters_add(int gc, longint t, verdict_e v, int gap, desc_t d);
    longint inc[COUNTERS];
    foreach (inc[k])
      inc[k] = 0;
    if (played(v)) begin
      inc[0] = 1;
      inc[1] = d.length;
    end
    if (v == V_GAP)
      inc[2] = gap;
    if (v == V_LATE)
      inc[3] = 1;
    if (v == V_MAL)
      inc[4] = 1;
    if (v == V_STRAY)
      inc[5] = 1;
    for (int i = HIST - 1; i > 0; i--) begin
      cnt_inc_t[gc][i] = cnt_inc_t[gc][i - 1];
      for (int k = 0; k < COUNTERS; k++)
        cnt_inc[gc][i][k] = cnt_inc[gc][i - 1][k];
    end
    cnt_inc_t[gc][0] = t;
    for (int k = 0; k < COUNTERS; k++) begin
      cnt_inc[gc][0][k] = inc[k];
      cnt_total[gc][k] += inc[k];
    end
  endfunction

  // Applies one resolved alternative of a descriptor to the model
  function automatic void desc_commit(ref expect_t e, input int alt);
    rx_t prev;
    rx_t n;
    verdict_e v;
    int gap;
    int gc;
    bit [2:0] chg;
    gc = e.gc;
    prev = e.prev[alt];
    n = rx_apply(prev, e.d, e.n_in, e.n_out, v, gap);
    counters_add(gc, e.at, v, gap, e.d);
    chg = 0;
    if (n.lops != prev.lops)
      chg[0] = 1;
    if (played(v) && (n.l != prev.l || n.r != prev.r || (n.m == 2'b10) != (prev.m == 2'b10)))
      chg[1] = 1;
    if (chg != 0)
      ev_add(gc, e.at, EV_RX, n, 0, chg, 0);
    if (e.write_first[alt] || e.after_write[alt])
      pend_rx_valid[gc] = 0;
    if (e.after_write[alt])
      n = rx_from_write(pend_rx_word[gc]);
    if (played(v) || e.after_write[alt] || e.write_first[alt]) begin
      rx[gc] = n;
      if (e.after_write[alt])
        age_rebase(gc, e.at, e.at + 64, 0, 0, 0);
      else
        age_rebase(gc, e.at, e.at, n.run, n.run, 0);
    end
    rx_record(gc, e.at);
    rx_pending[gc] = 0;
    e.committed = 1;
  endfunction

  // Evaluates a descriptor at its transfer. Returns 0 when it has no command.
  function automatic bit desc_transfer(int s, desc_t d, longint t, bit ready_high);
    expect_t e;
    int gc;
    int lo;
    int hi;
    int due;
    int count;
    rx_t states[16];
    rx_t n;
    rx_t w;
    verdict_e v;
    int gap;
    bit [15:0] cmd;
    bit seen;
    gc = s * CIRCUITS + d.circuit;
    if (rx_pending[gc])
      fail($sformatf("bench cannot follow slice %0d circuit %0d: a second descriptor met an unresolved one", s, d.circuit));
    if (pend_rx_valid[gc] && pend_rx_word[gc][16] != rx[gc].en)
      fail("bench cannot follow a host write that changes the enable while packets arrive");
    if (!rx[gc].en)
      return 0;
    e.at = t;
    e.gc = gc;
    e.d = d;
    e.nalt = 0;
    e.committed = 0;
    e.exact = ready_high;
    e.is_scan = 0;
    e.n_in = prof_in[rx[gc].prof];
    e.n_out = prof_out[rx[gc].prof];
    if (ages(gc)) begin
      visit_bounds(gc, t, t, lo, hi);
      count = age_states(gc, lo, hi, 0, states, due);
      if (count == 0) begin
        fail($sformatf("slice %0d circuit %0d: the scan should have entered LOPS prior this descriptor, no scan command seen", s, d.circuit));
        states[0] = rx[gc];
        count = 1;
      end
    end else begin
      states[0] = rx[gc];
      count = 1;
    end
    for (int i = 0; i < count; i++) begin
      n = rx_apply(states[i], d, e.n_in, e.n_out, v, gap);
      cmd = command(d.circuit, n, !played(v), 0);
      e.cmd[e.nalt] = cmd;
      e.prev[e.nalt] = states[i];
      e.after_write[e.nalt] = pend_rx_valid[gc];
      e.write_first[e.nalt] = 0;
      e.nalt++;
    end
    if (pend_rx_valid[gc]) begin
      w = rx_from_write(pend_rx_word[gc]);
      n = rx_apply(w, d, prof_in[w.prof], prof_out[w.prof], v, gap);
      e.cmd[e.nalt] = command(d.circuit, n, !played(v), 0);
      e.prev[e.nalt] = w;
      e.after_write[e.nalt] = 0;
      e.write_first[e.nalt] = 1;
      e.nalt++;
    end
    seen = 1;
    for (int i = 1; i < e.nalt; i++)
      if (e.cmd[i] != e.cmd[0] || e.prev[i] != e.prev[0] || e.after_write[i] != e.after_write[0])
        seen = 0;
    if (seen) begin
      e.nalt = 1;
      desc_commit(e, 0);
    end else begin
      rx_pending[gc] = 1;
    end
    exp_q[s].push_back(e);
    return 1;
  endfunction

  // Resolves a presented descriptor command against its alternatives
  function automatic void desc_resolve(ref expect_t e, input bit [15:0] got);
    int pick;
    int lo_run;
    int hi_run;
    rx_t n;
    verdict_e v;
    int gap;
    commands_checked++;
    if (e.committed) begin
      if (got != e.cmd[0])
        fail($sformatf("slice %0d command %04h, expected %04h (circuit %0d seq %0d transferred at clk %0d)",
                       slice_of(e.gc), got, e.cmd[0], e.d.circuit, e.d.seq, e.at));
      return;
    end
    pick = -1;
    lo_run = 127;
    hi_run = 0;
    for (int i = 0; i < e.nalt; i++)
      if (e.cmd[i] == got) begin
        if (pick < 0)
          pick = i;
        n = rx_apply(e.prev[i], e.d, e.n_in, e.n_out, v, gap);
        lo_run = int'(min2(lo_run, n.run));
        hi_run = int'(max2(hi_run, n.run));
      end
    if (pick < 0) begin
      fail($sformatf("slice %0d command %04h matches none of %0d outcomes (first %04h) for circuit %0d seq %0d",
                     slice_of(e.gc), got, e.nalt, e.cmd[0], e.d.circuit, e.d.seq));
      pick = 0;
    end
    desc_commit(e, pick);
    if (ages(e.gc) && !e.after_write[pick]) begin
      age_run_lo[e.gc] = lo_run;
      age_run_hi[e.gc] = hi_run;
    end
  endfunction

  // A command with scan set: a LOPS entry found by the scan
  function automatic void scan_command(int s, bit [15:0] got, longint t, longint stall);
    int gc;
    int lo;
    int hi;
    int lo_before;
    int hi_before;
    int due;
    int count;
    rx_t states[16];
    rx_t fin;
    rx_t start;
    bit ok;
    bit [15:0] cmd;
    gc = s * CIRCUITS + got[8:0];
    scan_commands_checked++;
    if (got[11] || got[15:13] != 0) begin
      fail($sformatf("slice %0d scan command %04h has discard or reserved bits set", s, got));
      return;
    end
    if (!rx[gc].en || !ages(gc)) begin
      fail($sformatf("slice %0d scan command %04h for a circuit that is disabled or not aging", s, got));
      return;
    end
    if (rx[gc].lops) begin
      fail($sformatf("slice %0d scan command %04h for a circuit already in LOPS (the scan never leaves LOPS)", s, got));
      return;
    end
    if (rx_pending[gc])
      fail($sformatf("bench cannot follow slice %0d circuit %0d: scan entry while a descriptor is unresolved", s, got[8:0]));
    visit_bounds(gc, t - 64 - stall, t, lo, hi);
    ok = 0;
    for (int n = (lo > 0 ? lo : 1); n <= hi && !ok; n++)
      for (int c = age_run_lo[gc]; c <= age_run_hi[gc] && !ok; c++)
        for (int i = 0; i <= 1 && !ok; i++) begin
          if ((age_idle[gc] == 0 && i == 1) || (age_idle[gc] == 1 && i == 0))
            continue;
          start = rx[gc];
          start.run = 7'(c);
          start.idle = i[0];
          if (walk(start, n, prof_in[rx[gc].prof], fin) == 1)
            ok = 1;
        end
    if (!ok)
      fail($sformatf("slice %0d circuit %0d: scan LOPS entry at clk %0d does not fit the run (entry run %0d, visits %0d to %0d since clk %0d, run %0d..%0d, idle %0d)",
                     s, got[8:0], t, prof_in[rx[gc].prof], lo, hi, age_ref_late[gc],
                     age_run_lo[gc], age_run_hi[gc], age_idle[gc]));
    rx[gc].lops = 1;
    rx[gc].run = 0;
    rx[gc].idle = 1;
    cmd = command(got[8:0], rx[gc], 0, 1);
    if (got != cmd)
      fail($sformatf("slice %0d scan command %04h, expected %04h", s, got, cmd));
    age_rebase(gc, t - 64 - stall, t, 0, 0, 1);
    rx_record(gc, t);
    ev_add(gc, t - 64 - stall, EV_SCAN, rx[gc], 0, 3'b001, 0);
  endfunction

  // A circuit whose entry is certain by now and still not seen
  function automatic void age_overdue(int gc, longint t);
    int lo;
    int hi;
    int due;
    int count;
    rx_t states[16];
    if (!rx[gc].en || !ages(gc) || rx[gc].lops || rx_pending[gc])
      return;
    visit_bounds(gc, t - 96, t - 96, lo, hi);
    count = age_states(gc, lo, lo, 0, states, due);
    if (count == 0)
      fail($sformatf("slice %0d circuit %0d: the scan LOPS entry is overdue (entry run %0d, at least %0d visits since clk %0d)",
                     slice_of(gc), gc % CIRCUITS, prof_in[rx[gc].prof], lo, age_ref_late[gc]));
  endfunction

  // Control words

  typedef struct {
    longint due;
    int gc;
    bit [15:0] seq[2];
    int nseq;
    bit [15:0] fr_mask;
    bit r_may0;
    bit r_may1;
  } cw_expect_t;

  cw_expect_t cw_q[SLICES][$];

  function automatic void cw_transfer(int s, bit [15:0] data, longint t);
    cw_expect_t e;
    int gc;
    int lo;
    int hi;
    int due;
    int count;
    rx_t states[16];
    gc = s * CIRCUITS + data[8:0];
    e.due = t + 6;
    e.gc = gc;
    e.seq[0] = tx_seq[gc];
    e.nseq = 1;
    if (pend_tx_valid[gc]) begin
      e.seq[1] = pend_tx_seq[gc];
      e.nseq = 2;
    end
    e.fr_mask = fr_window(gc, t - READ_MARGIN, t + 4);
    e.r_may0 = !rx[gc].lops;
    e.r_may1 = rx[gc].lops;
    if (rx_pending[gc]) begin
      e.r_may0 = 1;
      e.r_may1 = 1;
    end
    if (rx[gc].en && ages(gc) && !rx[gc].lops) begin
      visit_bounds(gc, t, t, lo, hi);
      count = age_states(gc, lo, hi, 1, states, due);
      for (int i = 0; i < count; i++)
        if (states[i].lops)
          e.r_may1 = 1;
    end
    tx_seq[gc] = tx_seq[gc] + 16'd1;
    tx_record(gc, t);
    cw_q[s].push_back(e);
  endfunction

  function automatic void cw_check(int s, cw_expect_t e, bit [31:0] w);
    bit ok;
    bit [3:0] st;
    words_checked++;
    ok = 0;
    if (e.nseq == 2 && w[15:0] == e.seq[1]) begin
      ok = 1;
      pend_tx_valid[e.gc] = 0;
      tx_seq[e.gc] = e.seq[1] + 16'd1;
      tx_record(e.gc, cycle);
    end else if (w[15:0] == e.seq[0]) begin
      ok = 1;
      if (e.nseq == 2 && pend_tx_done[e.gc]) begin
        pend_tx_valid[e.gc] = 0;
        tx_seq[e.gc] = e.seq[1];
        tx_record(e.gc, cycle);
      end
    end
    if (!ok)
      fail($sformatf("slice %0d control word %08h for circuit %0d: sequence, expected %04h", s, w, e.gc % CIRCUITS, e.seq[0]));
    if (w[31:28] != 0 || w[23:16] != 0)
      fail($sformatf("slice %0d control word %08h: zero fields set", s, w));
    if (w[26])
      words_with_r++;
    if ((w[26] && !e.r_may1) || (!w[26] && !e.r_may0))
      fail($sformatf("slice %0d control word %08h for circuit %0d: R is %0d, LOPS state says otherwise", s, w, e.gc % CIRCUITS, w[26]));
    ok = 0;
    for (int v = 0; v < 16; v++) begin
      st = 4'(v);
      if (e.fr_mask[v] && w[27] == fr_l(st) && w[25:24] == (st[2] ? 2'b10 : 2'b00))
        ok = 1;
    end
    if (!ok)
      fail($sformatf("slice %0d control word %08h for circuit %0d: L and M do not match the framer status (possible %04h)",
                     s, w, e.gc % CIRCUITS, e.fr_mask));
  endfunction

  // Host reads and writes

  function automatic bit core_address(bit [19:0] a);
    return a[19] || a[19:0] == 20'h00010;
  endfunction

  // Expected response: 0 OKAY, 2 SLVERR
  function automatic int expect_resp(bit write, bit [19:0] a, bit [31:0] wd, bit [3:0] strb);
    int off;
    int word;
    if (write && strb != 4'hF)
      return 2;
    if (!a[19]) begin
      off = a[19:0];
      case (off)
        'h00, 'h04, 'h10, 'h14: return write ? 2 : 0;
        'h08, 'h0C: return 0;
        default: ;
      endcase
      if (off >= 'h40 && off <= 'h5C) begin
        if (write && (wd[7:0] < 1 || wd[7:0] > 127 || wd[15:8] < 1 || wd[15:8] > 127))
          return 2;
        return 0;
      end
      if (off >= 'h60 && off <= 'h7C) begin
        if (write && wd[23:0] != 0 && wd[23:0] < PASS_CYCLES)
          return 2;
        return 0;
      end
      return 2;
    end
    if (!a[15]) begin
      word = a[5:2];
      if (word == 0 || word == 1)
        return 0;
      if (word >= 8 && word < 8 + COUNTERS)
        return write ? 2 : 0;
      return 2;
    end
    if (a[14:0] <= 15'h3C || a[14:0] == 15'h40)
      return write ? 2 : 0;
    return 2;
  endfunction

  function automatic void host_write_start(bit [19:0] a, bit [31:0] wd, bit [3:0] strb, longint t);
    int gc;
    if (expect_resp(1, a, wd, strb) != 0 || !a[19] || a[15])
      return;
    gc = a[18:16] * CIRCUITS + a[14:6];
    if (a[5:2] == 0) begin
      pend_rx_valid[gc] = 1;
      pend_rx_word[gc] = wd;
      pend_rx_t[gc] = t;
    end else if (a[5:2] == 1) begin
      pend_tx_valid[gc] = 1;
      pend_tx_done[gc] = 0;
      pend_tx_seq[gc] = wd[15:0];
    end
  endfunction

  // Takes the aging circuits of a profile to a new reference point, so that
  // a changed threshold or period counts only from now on.
  function automatic void age_freeze(int p, longint t);
    int lo;
    int hi;
    int due;
    int count;
    int run_lo;
    int run_hi;
    int idle;
    rx_t states[16];
    if (aging_period[p] == 0)
      return;
    for (int gc = 0; gc < TOTAL; gc++)
      if (rx[gc].en && rx[gc].prof == p && !rx_pending[gc]) begin
        visit_bounds(gc, t, t + 64, lo, hi);
        count = age_states(gc, lo, hi, 0, states, due);
        if (count == 0)
          continue;
        run_lo = 127;
        run_hi = 0;
        idle = states[0].idle;
        for (int i = 0; i < count; i++) begin
          run_lo = int'(min2(run_lo, states[i].run));
          run_hi = int'(max2(run_hi, states[i].run));
          if (states[i].idle != states[0].idle)
            idle = 2;
        end
        rx[gc].idle = states[0].idle;
        rx[gc].run = 7'(run_lo);
        age_rebase(gc, t, t, run_lo, run_hi, idle);
      end
  endfunction

  function automatic void aging_write(int p, int period, longint t);
    if (period == aging_period[p])
      return;
    age_freeze(p, t);
    aging_period[p] = period;
    aging_from[p] = t;
  endfunction

  function automatic void host_write_done(bit [19:0] a, bit [31:0] wd, bit [3:0] strb,
                                          int resp, longint t_a, longint t_r, int core_lenient);
    int want;
    int gc;
    want = expect_resp(1, a, wd, strb);
    if (core_lenient != 0 && core_address(a) && resp == 2)
      want = 2;
    if (resp != want)
      fail($sformatf("write %05h data %08h strb %b answered %0d, expected %0d", a, wd, strb, resp, want));
    if (core_lenient == 2 && core_address(a)) begin
      if (a[19] && !a[15]) begin
        pend_rx_valid[a[18:16] * CIRCUITS + a[14:6]] = 0;
        pend_tx_valid[a[18:16] * CIRCUITS + a[14:6]] = 0;
      end
      return;
    end
    if (a[19] && !a[15] && a[5:2] <= 1) begin
      gc = a[18:16] * CIRCUITS + a[14:6];
      slice_hold[a[18:16]] += 6;
    end
    if (resp != 0) begin
      if (a[19] && !a[15]) begin
        pend_rx_valid[a[18:16] * CIRCUITS + a[14:6]] = 0;
        pend_tx_valid[a[18:16] * CIRCUITS + a[14:6]] = 0;
      end
      return;
    end
    if (!a[19]) begin
      if (a[19:0] == 'h08 && wd[2])
        alarm_drop_sticky = 0;
      if (a[19:0] == 'h0C)
        irq_enable = wd[2:0];
      if (a[19:0] >= 'h40 && a[19:0] <= 'h5C) begin
        age_freeze((a[19:0] - 'h40) / 4, t_r);
        prof_in[(a[19:0] - 'h40) / 4] = wd[7:0];
        prof_out[(a[19:0] - 'h40) / 4] = wd[15:8];
      end
      if (a[19:0] >= 'h60 && a[19:0] <= 'h7C)
        aging_write((a[19:0] - 'h60) / 4, wd[23:0], t_r);
      return;
    end
    if (a[15])
      return;
    gc = a[18:16] * CIRCUITS + a[14:6];
    if (a[5:2] == 0) begin
      if (pend_rx_valid[gc] && !rx_pending[gc]) begin
        pend_rx_valid[gc] = 0;
        rx[gc] = rx_from_write(wd);
        age_rebase(gc, t_a, t_r, 0, 0, 0);
        rx_record(gc, t_r);
      end
    end else if (a[5:2] == 1) begin
      if (pend_tx_valid[gc]) begin
        pend_tx_done[gc] = 1;
        for (int i = 0; i < cw_q[a[18:16]].size(); i++)
          if (cw_q[a[18:16]][i].gc == gc && cw_q[a[18:16]][i].nseq == 2)
            return;
        pend_tx_valid[gc] = 0;
        tx_seq[gc] = wd[15:0];
        tx_record(gc, t_r);
      end
    end
  endfunction

  function automatic void check_rx_read(int gc, bit [31:0] got, longint t_a, longint t_r);
    bit [31:0] mask;
    bit ok;
    int lo;
    int hi;
    int due;
    int count;
    rx_t states[16];
    mask = 32'hFFFF_FFFF;
    if (rx[gc].en && ages(gc))
      mask = 32'h01CF_FFFF;
    if (pend_rx_lost[gc]) begin
      pend_rx_lost[gc] = 0;
      pend_rx_valid[gc] = 0;
      if (got == rx_word(rx_from_write(pend_rx_word[gc]))) begin
        rx[gc] = rx_from_write(pend_rx_word[gc]);
        age_rebase(gc, t_a, t_r, 0, 0, 0);
        rx_record(gc, t_r);
      end
    end
    ok = 0;
    if (((rx_word(rx[gc]) ^ got) & mask) == 0)
      ok = 1;
    for (int i = 0; i < HIST && !ok; i++) begin
      if (((rx_word(rx_hist[gc][i]) ^ got) & mask) == 0 && (i == 0 || rx_hist_t[gc][i - 1] >= t_a - READ_MARGIN))
        ok = 1;
      if (rx_hist_t[gc][i] < t_a - READ_MARGIN)
        break;
    end
    if (rx_pending[gc])
      for (int j = 0; j < exp_q[slice_of(gc)].size(); j++)
        if (exp_q[slice_of(gc)][j].gc == gc && !exp_q[slice_of(gc)][j].committed)
          for (int i = 0; i < exp_q[slice_of(gc)][j].nalt; i++) begin
            verdict_e v;
            int gap;
            rx_t n;
            n = rx_apply(exp_q[slice_of(gc)][j].prev[i], exp_q[slice_of(gc)][j].d,
                         exp_q[slice_of(gc)][j].n_in, exp_q[slice_of(gc)][j].n_out, v, gap);
            if (((rx_word(n) ^ got) & mask) == 0 || ((rx_word(exp_q[slice_of(gc)][j].prev[i]) ^ got) & mask) == 0)
              ok = 1;
          end
    if (!ok) begin
      fail($sformatf("RX of slice %0d circuit %0d read %08h, expected %08h", slice_of(gc), gc % CIRCUITS, got, rx_word(rx[gc])));
      return;
    end
    if (mask != 32'hFFFF_FFFF) begin
      visit_bounds(gc, t_a - READ_MARGIN, t_r, lo, hi);
      count = age_states(gc, lo, hi, 1, states, due);
      ok = 0;
      for (int i = 0; i < count; i++)
        if (got[20] == states[i].lops && got[21] == states[i].idle && got[31:25] == states[i].run)
          ok = 1;
      if (!ok)
        fail($sformatf("RX of slice %0d circuit %0d read %08h: lops %0d idle %0d run %0d fit no aging state (visits %0d..%0d, run %0d..%0d, entry run %0d)",
                       slice_of(gc), gc % CIRCUITS, got, got[20], got[21], got[31:25], lo, hi,
                       age_run_lo[gc], age_run_hi[gc], prof_in[rx[gc].prof]));
    end
  endfunction

  function automatic void check_tx_read(int gc, bit [31:0] got, longint t_a, longint t_r);
    bit ok;
    bit [15:0] frm;
    if (pend_tx_lost[gc]) begin
      pend_tx_lost[gc] = 0;
      pend_tx_valid[gc] = 0;
      if (got[15:0] == pend_tx_seq[gc]) begin
        tx_seq[gc] = got[15:0];
        tx_record(gc, t_r);
      end
    end
    ok = (got[15:0] == tx_seq[gc]) || tx_loose[gc];
    for (int i = 0; i < HIST && !ok; i++) begin
      if (tx_hist[gc][i] == got[15:0] && (i == 0 || tx_hist_t[gc][i - 1] >= t_a - READ_MARGIN))
        ok = 1;
      if (tx_hist_t[gc][i] < t_a - READ_MARGIN)
        break;
    end
    if (pend_tx_valid[gc] && got[15:0] == pend_tx_seq[gc])
      ok = 1;
    if (!ok)
      fail($sformatf("TX of slice %0d circuit %0d read sequence %04h, expected %04h", slice_of(gc), gc % CIRCUITS, got[15:0], tx_seq[gc]));
    frm = fr_window(gc, t_a - READ_MARGIN, t_r);
    if (!frm[got[19:16]])
      fail($sformatf("TX of slice %0d circuit %0d read framer status %h, possible %04h", slice_of(gc), gc % CIRCUITS, got[19:16], frm));
    if (got[31:20] != 0)
      fail($sformatf("TX of slice %0d circuit %0d read %08h: bits 31:20 set", slice_of(gc), gc % CIRCUITS, got));
  endfunction

  function automatic longint total_at(int gc, int k, longint t);
    longint v;
    v = cnt_total[gc][k];
    for (int i = 0; i < HIST; i++)
      if (cnt_inc_t[gc][i] > t)
        v -= cnt_inc[gc][i][k];
    return v;
  endfunction

  function automatic void check_counter_read(int gc, int k, bit [31:0] got, longint t_a, longint t_r);
    longint lo;
    longint hi;
    bit window_moves;
    lo = total_at(gc, k, t_a - READ_MARGIN) - cnt_read[gc][k];
    hi = cnt_total[gc][k] - cnt_read[gc][k];
    window_moves = lo != hi;
    if (lo > 32'hFFFF_FFFF)
      lo = 32'hFFFF_FFFF;
    if (hi > 32'hFFFF_FFFF)
      hi = 32'hFFFF_FFFF;
    if (cnt_lost[gc][k]) begin
      if (got > hi)
        fail($sformatf("counter %0d of slice %0d circuit %0d read %0d after a lost read, more than %0d", k, slice_of(gc), gc % CIRCUITS, got, hi));
      if (!window_moves) begin
        cnt_lost[gc][k] = 0;
        cnt_read[gc][k] = cnt_total[gc][k];
      end else begin
        cnt_read[gc][k] = total_at(gc, k, t_a - READ_MARGIN);
      end
      return;
    end
    if (got < lo || got > hi)
      fail($sformatf("counter %0d of slice %0d circuit %0d read %0d, expected %0d..%0d", k, slice_of(gc), gc % CIRCUITS, got, lo, hi));
    cnt_read[gc][k] += got;
  endfunction

  function automatic void host_read_done(bit [19:0] a, bit [31:0] got, int resp,
                                         longint t_a, longint t_r, int core_lenient);
    int want;
    int gc;
    want = expect_resp(0, a, 0, 4'hF);
    if (core_lenient != 0 && core_address(a) && resp == 2)
      want = 2;
    if (resp != want) begin
      fail($sformatf("read %05h answered %0d, expected %0d", a, resp, want));
      return;
    end
    if (a[19])
      slice_hold[a[18:16]] += 6;
    if (resp != 0)
      return;
    if (core_lenient == 2 && core_address(a))
      return;
    if (!a[19]) begin
      case (a[19:0])
        'h00: if (got != 32'h4E4A4F41) fail($sformatf("ID read %08h", got));
        'h0C: if (got[2:0] != irq_enable) fail($sformatf("IRQ_ENABLE read %08h, expected %0h", got, irq_enable));
        'h08: begin
          if (got[2] != alarm_drop_sticky && !alarm_drop_may)
            fail($sformatf("IRQ_STATUS.alarm_drop read %0d, expected %0d", got[2], alarm_drop_sticky));
        end
        'h04: begin
          if (!got[0] && ready_watch && ready_first_t >= 0 && ready_first_t + READ_MARGIN <= t_a)
            fail($sformatf("STATUS.core_ready read 0 at clk %0d, with a packet-side ready high at clk %0d after the core reset",
                           t_a, ready_first_t));
          // A read that raced the reset's fall may still return the old 1.
          if (got[0] && t_a > core_rise_edge + 8)
            ready_watch = 0;
        end
        'h10: ev_popped(got, t_r, core_epoch);
        'h14: begin
          if (int'(got[15:0]) < drops_lo || int'(got[15:0]) > drops_hi)
            fail($sformatf("ALARM_DROPS read %0d, expected %0d..%0d", got[15:0], drops_lo, drops_hi));
        end
        default: ;
      endcase
      if (a[19:0] >= 'h40 && a[19:0] <= 'h5C) begin
        if (got[7:0] != prof_in[(a[19:0] - 'h40) / 4] || got[15:8] != prof_out[(a[19:0] - 'h40) / 4])
          fail($sformatf("PROFILE %0d read %08h", (a[19:0] - 'h40) / 4, got));
      end
      if (a[19:0] >= 'h60 && a[19:0] <= 'h7C) begin
        if (got[23:0] != aging_period[(a[19:0] - 'h60) / 4])
          fail($sformatf("AGING %0d read %08h, expected %0d", (a[19:0] - 'h60) / 4, got, aging_period[(a[19:0] - 'h60) / 4]));
      end
      return;
    end
    if (a[15]) begin
      if (a[14:0] <= 15'h3C)
        ev_summary(a[18:16], a[5:2], got, t_a, t_r);
      return;
    end
    gc = a[18:16] * CIRCUITS + a[14:6];
    if (a[5:2] == 0)
      check_rx_read(gc, got, t_a, t_r);
    else if (a[5:2] == 1)
      check_tx_read(gc, got, t_a, t_r);
    else
      check_counter_read(gc, a[5:2] - 8, got, t_a, t_r);
  endfunction

  // A transaction abandoned by a host interface reset
  function automatic void host_lost(bit write, bit [19:0] a, bit [31:0] wd, longint t);
    int gc;
    if (!a[19])
      return;
    if (a[15]) begin
      if (!write && a[14:0] <= 15'h3C)
        ev_summary_lost(a[18:16], a[5:2], t);
      return;
    end
    gc = a[18:16] * CIRCUITS + a[14:6];
    if (!write && a[5:2] >= 8 && a[5:2] < 8 + COUNTERS)
      cnt_lost[gc][a[5:2] - 8] = 1;
    if (write && a[5:2] == 0 && pend_rx_valid[gc])
      pend_rx_lost[gc] = 1;
    if (write && a[5:2] == 1 && pend_tx_valid[gc])
      pend_tx_lost[gc] = 1;
  endfunction

  // Resets

  function automatic void model_core_reset(longint t);
    for (int gc = 0; gc < TOTAL; gc++) begin
      rx[gc] = '0;
      rx_pending[gc] = 0;
      for (int i = 0; i < HIST; i++) begin
        rx_hist[gc][i] = '0;
        rx_hist_t[gc][i] = t;
        tx_hist[gc][i] = 0;
        tx_hist_t[gc][i] = t;
        cnt_inc_t[gc][i] = 0;
        for (int k = 0; k < COUNTERS; k++)
          cnt_inc[gc][i][k] = 0;
      end
      rx_time[gc] = t;
      tx_seq[gc] = 0;
      pend_rx_valid[gc] = 0;
      pend_rx_lost[gc] = 0;
      pend_tx_valid[gc] = 0;
      pend_tx_lost[gc] = 0;
      age_rebase(gc, t, t, 0, 0, 0);
      for (int k = 0; k < COUNTERS; k++) begin
        cnt_total[gc][k] = 0;
        cnt_read[gc][k] = 0;
        cnt_lost[gc][k] = 0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      exp_q[s].delete();
      cw_q[s].delete();
    end
    core_reset_t.push_back(t);
    ev_core_reset();
    core_epoch++;
  endfunction

  function automatic void model_host_reset(longint t);
    for (int p = 0; p < 8; p++) begin
      prof_in[p] = 8;
      prof_out[p] = 8;
      aging_write(p, 0, t);
    end
    irq_enable = 0;
    alarm_drop_sticky = 0;
  endfunction

  function automatic void model_init();
    for (int p = 0; p < 8; p++) begin
      prof_in[p] = 8;
      prof_out[p] = 8;
      aging_period[p] = 0;
      aging_from[p] = 0;
    end
    for (int gc = 0; gc < TOTAL; gc++) begin
      fr_count[gc] = 0;
      fr_truth[gc] = 0;
      tx_loose[gc] = 0;
    end
    for (int s = 0; s < SLICES; s++)
      slice_hold[s] = 0;
    irq_enable = 0;
    alarm_drop_sticky = 0;
    alarm_drop_may = 0;
    drops_lo = 0;
    drops_hi = 0;
    loss_from = -1;
    loss_until = -2;
    core_epoch = 0;
    model_core_reset(0);
    core_reset_t.delete();
    ev_clear_all();
  endfunction

endpackage
