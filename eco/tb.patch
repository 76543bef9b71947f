--- a/tb/nightjar_oam_tb.sv
+++ b/tb/nightjar_oam_tb.sv
@@ -145,6 +145,16 @@ module nightjar_oam_tb;
     quiet_fail = $test$plusargs("quiet_fail");
     if (!$value$plusargs("trace_gc=%d", trace_gc))
       trace_gc = -1;
+
+    // broken cases of the bench's own checks
+    if ($value$plusargs("break_core_ready_bound=%d", host_reset_bound))
+      $display("broken case: STATUS.core_ready bound after axi_rst_n rises cut to %0d clk cycles", host_reset_bound);
+    if ($value$plusargs("break_ready_status_bound=%d", ready_status_bound))
+      $display("broken case: STATUS.core_ready bound after the first ready cut to %0d clk cycles", ready_status_bound);
+    if ($value$plusargs("break_ready_fall_bound=%d", ready_fall_bound))
+      $display("broken case: first ready after axi_rst_n falls allowed up to edge %0d", ready_fall_bound);
+    if ($value$plusargs("break_ready_reload_bound=%d", ready_reload_bound))
+      $display("broken case: first ready after the AXI side leaves reset allowed from edge %0d", ready_reload_bound);
   end
 
   // Clocks and the bench copies of the reset synchronizers
@@ -157,6 +167,7 @@ module nightjar_oam_tb;
   bit axi_must_low;
   bit axi_checks_on;
   bit axi_phase;
+  longint axi_open_cycle = -1;
 
   initial begin
     clk = 0;
@@ -184,7 +195,10 @@ module nightjar_oam_tb;
         if (axi_must_low && !axi_low_prev) begin
           model_host_reset(cycle);
           irq_quiet_from = axi_cycle + 4;
+          axi_open_cycle = -1;
         end
+        if (!axi_must_low && axi_low_prev)
+          axi_open_cycle = cycle;
         axi_low_prev = axi_must_low;
         axi_sync = {axi_sync[1:0], axi_rst_n};
         axi_cycle++;
@@ -216,6 +230,9 @@ module nightjar_oam_tb;
   longint core_fall_cycle;
   longint core_rise_cycle;
   longint axi_fall_cycle;
+  longint axi_rise_cycle;
+  longint ready_after_axi_max = -1;
+  longint ready_after_open_min = -1;
   int resets_active;
 
   function automatic void core_logic_reset();
@@ -245,14 +262,69 @@ module nightjar_oam_tb;
     core_fall_edge = cycle + 1;
     ready_watch = 1;
     ready_first_t = -1;
+    status_due = -1;
+    status_after_host = 0;
     loss_begin();
   endtask
 
-  // The readies may still be high until the force reaches the slices.
-  always @(posedge clk)
+  // The readies may still be high until the force reaches the slices. Once
+  // the core has been reset, a slice's readies may first rise after the last
+  // fall of axi_rst_n only up to edge ready_fall_bound, or from edge
+  // ready_reload_bound after the AXI side leaves reset, once the reload has
+  // ended. Between the two the host interface reset is in progress. A first
+  // ready up to the early bound is one of a slice that had ended its
+  // initialization, and STATUS.core_ready then waits for the rise of
+  // axi_rst_n instead of the ready.
+  bit [7:0] slice_ready_seen;
+
+  function automatic bit host_reset_open();
+    return axi_rst_n !== 1'b1 || axi_must_low || (axi_resets > 0 && cycle - axi_fall_cycle <= READY_EDGE_LIMIT);
+  endfunction
+
+  function automatic void ready_first_check(int s);
+    longint after_fall;
+    longint after_open;
+    if (axi_resets == 0)
+      return;
+    after_fall = cycle - axi_fall_cycle;
+    after_open = axi_open_cycle < 0 ? -1 : cycle - axi_open_cycle;
+    if (after_fall <= READY_EDGE_LIMIT || after_open < READY_RELOAD_EDGES)
+      ready_after_axi_max = max2(ready_after_axi_max, after_fall);
+    if (after_fall > READY_EDGE_LIMIT && after_open >= 0)
+      ready_after_open_min = ready_after_open_min < 0 ? after_open : min2(ready_after_open_min, after_open);
+    if (after_fall > ready_fall_bound && after_open < ready_reload_bound)
+      fail($sformatf("packet-side ready first high at clk %0d, %0d clk edges after axi_rst_n fell, inside the host interface reset (%s; allowed up to edge %0d after the fall or from edge %0d after the AXI side left reset, slice %0d)",
+                     cycle, after_fall,
+                     after_open < 0 ? "the AXI side still held" : $sformatf("%0d clk edges after the AXI side left reset at clk %0d", after_open, axi_open_cycle),
+                     ready_fall_bound, ready_reload_bound, s));
+  endfunction
+
+  always @(posedge clk) begin
+    if (cycle < core_fall_edge + 12)
+      slice_ready_seen = 0;
+    for (int s = 0; s < SLICES; s++)
+      if (!slice_ready_seen[s] && cycle >= core_fall_edge + 12
+          && (pkt_desc_ready[s] === 1'b1 || pkt_cwreq_ready[s] === 1'b1)) begin
+        slice_ready_seen[s] = 1;
+        ready_first_check(s);
+      end
     if (ready_watch && ready_first_t < 0 && cycle >= core_fall_edge + 12
-        && ((|pkt_desc_ready) === 1'b1 || (|pkt_cwreq_ready) === 1'b1))
+        && ((|pkt_desc_ready) === 1'b1 || (|pkt_cwreq_ready) === 1'b1)) begin
       ready_first_t = cycle;
+      status_due = cycle + ready_status_bound;
+      status_after_host = 0;
+      if (host_reset_open()) begin
+        status_after_host = 1;
+        status_due = (axi_rst_n === 1'b1 && axi_rise_cycle >= axi_fall_cycle) ? axi_rise_cycle + host_reset_bound : -1;
+      end
+    end
+  end
+
+  always @(posedge axi_rst_n) begin
+    axi_rise_cycle = cycle;
+    if (status_after_host)
+      status_due = cycle + host_reset_bound;
+  end
 
   task automatic core_reset_rise();
     rst_n = 1;
@@ -265,6 +337,11 @@ module nightjar_oam_tb;
     axi_rst_n = 0;
     axi_resets++;
     axi_fall_cycle = cycle;
+    axi_open_cycle = -1;
+    if (ready_first_t >= 0) begin
+      status_due = -1;
+      status_after_host = 1;
+    end
   endtask
 
   task automatic alarm_reset_fall();
@@ -321,6 +398,47 @@ module nightjar_oam_tb;
   int rready_delay_max;
   longint axi_ops;
 
+  // Bound of a slice access, judged where no reset falls or is in progress
+  localparam int SLICE_ACCESS_LIMIT = 80;
+  int slice_access_max = -1;
+  string slice_access_worst;
+  longint slice_accesses;
+
+  function automatic int reset_count();
+    return core_resets + axi_resets + alarm_resets;
+  endfunction
+
+  function automatic bit resets_quiet();
+    return rst_n === 1'b1 && axi_rst_n === 1'b1 && alarm_rst_n === 1'b1;
+  endfunction
+
+  // Called at each axi_clk edge until the response is taken. Returns the
+  // response's edge once it has been seen, and fails once the bound is passed.
+  function automatic longint slice_bound_step(bit write, bit [19:0] addr, longint accept_axi, longint t_a,
+                                              bit valid, longint seen, int resets_at_accept, inout bit late);
+    if (!addr[19] || reset_count() != resets_at_accept || !resets_quiet())
+      return seen;
+    if (seen < 0 && valid)
+      seen = axi_cycle;
+    if (seen < 0 && !late && axi_cycle - accept_axi > SLICE_ACCESS_LIMIT) begin
+      fail($sformatf("%s %05h accepted at clk %0d not answered within %0d axi_clk cycles", write ? "write to" : "read of",
+                     addr, t_a, SLICE_ACCESS_LIMIT));
+      late = 1;
+    end
+    return seen;
+  endfunction
+
+  function automatic void slice_bound_done(bit write, bit [19:0] addr, longint accept_axi, longint t_a,
+                                           longint seen, int resets_at_accept);
+    if (!addr[19] || seen < 0 || reset_count() != resets_at_accept || !resets_quiet())
+      return;
+    slice_accesses++;
+    if (seen - accept_axi > slice_access_max) begin
+      slice_access_max = int'(seen - accept_axi);
+      slice_access_worst = $sformatf("%s %05h accepted at clk %0d", write ? "write to" : "read of", addr, t_a);
+    end
+  endfunction
+
   initial begin
     s_axi_awvalid = 0;
     s_axi_awaddr = 0;
@@ -367,15 +485,23 @@ module nightjar_oam_tb;
     longint t_a;
     longint t_r;
     int delay;
+    int resets_at_accept;
+    longint seen;
+    bit late;
     done = 0;
+    seen = -1;
+    late = 0;
     rdata = 0;
     resp = -1;
     axi_busy = 1;
+    // The reset count is taken ahead of the edge, so that a host interface
+    // reset falling in that axi_clk cycle abandons the access. Its force
+    // begins only two edges later, so the request could still be taken.
     while (axi_rst_n !== 1'b1)
       @(posedge axi_clk);
+    my_resets = axi_resets;
     @(posedge axi_clk);
     #(SKEW_NS);
-    my_resets = axi_resets;
     my_core_resets = core_resets;
     was_running = core_running;
     wait_start = axi_cycle;
@@ -404,6 +530,9 @@ module nightjar_oam_tb;
           aw_ok = 1;
           t_a = cycle;
           accept_axi = axi_cycle;
+          resets_at_accept = reset_count();
+          if (!resets_quiet())
+            resets_at_accept = -1;
           wr_outstanding = 1;
         end
         if (!w_ok && s_axi_wready === 1'b1)
@@ -427,6 +556,7 @@ module nightjar_oam_tb;
           axi_abort(1, addr, wdata);
           return;
         end
+        seen = slice_bound_step(1, addr, accept_axi, t_a, s_axi_bvalid === 1'b1, seen, resets_at_accept, late);
         if (s_axi_bvalid === 1'b1 && s_axi_bready)
           break;
         if (delay > 0)
@@ -441,6 +571,7 @@ module nightjar_oam_tb;
       end
       resp = s_axi_bresp;
       t_r = cycle;
+      slice_bound_done(1, addr, accept_axi, t_a, seen, resets_at_accept);
       #(SKEW_NS);
       wr_outstanding = 0;
       s_axi_bready = 0;
@@ -468,6 +599,9 @@ module nightjar_oam_tb;
       end
       t_a = cycle;
       accept_axi = axi_cycle;
+      resets_at_accept = reset_count();
+      if (!resets_quiet())
+        resets_at_accept = -1;
       rd_outstanding = 1;
       #(SKEW_NS);
       s_axi_arvalid = 0;
@@ -479,6 +613,7 @@ module nightjar_oam_tb;
           axi_abort(0, addr, 0);
           return;
         end
+        seen = slice_bound_step(0, addr, accept_axi, t_a, s_axi_rvalid === 1'b1, seen, resets_at_accept, late);
         if (s_axi_rvalid === 1'b1 && s_axi_rready)
           break;
         if (delay > 0)
@@ -493,6 +628,7 @@ module nightjar_oam_tb;
       rdata = s_axi_rdata;
       resp = s_axi_rresp;
       t_r = cycle;
+      slice_bound_done(0, addr, accept_axi, t_a, seen, resets_at_accept);
       #(SKEW_NS);
       rd_outstanding = 0;
       s_axi_rready = 0;
@@ -657,6 +793,7 @@ module nightjar_oam_tb;
   int alarm_since;
   longint alarm_sent;
   longint scan_rounds;
+  longint alarm_burst_sent;
 
   initial begin
     fr_alarm_valid = 0;
@@ -666,6 +803,8 @@ module nightjar_oam_tb;
     fr_scan_next = 0;
     alarm_spacing = 4;
     alarm_since = 0;
+    if ($value$plusargs("break_framer_spacing=%d", alarm_spacing))
+      $display("broken case: framer updates %0d alarm_clk cycles apart", alarm_spacing);
   end
 
   always @(posedge alarm_clk) begin
@@ -677,7 +816,7 @@ module nightjar_oam_tb;
     if (alarm_items.size() > 0 && (alarm_since >= alarm_spacing || alarm_items[0].burst)) begin
       item = alarm_items.pop_front();
       send = 1;
-    end else if (fr_scan_on && fr_scan_list.size() > 0 && alarm_since >= 4) begin
+    end else if (fr_scan_on && fr_scan_list.size() > 0 && alarm_since >= alarm_spacing) begin
       if (fr_scan_next >= fr_scan_list.size()) begin
         fr_scan_next = 0;
         scan_rounds++;
@@ -695,6 +834,8 @@ module nightjar_oam_tb;
       fr_sent(item.gc, item.status, cycle, item.burst);
       alarm_since = 0;
       alarm_sent++;
+      if (item.burst)
+        alarm_burst_sent++;
     end
   end
 
@@ -916,6 +1057,8 @@ module nightjar_oam_tb;
     loss_until = 64'h7FFF_FFFF_FFFF;
     ready_watch = 1;
     ready_first_t = -1;
+    status_due = -1;
+    status_after_host = 0;
     #(12.0);
     core_checks_on = 1;
     axi_checks_on = 1;
@@ -996,6 +1139,17 @@ module nightjar_oam_tb;
     if (w[1:0] != 0)
       fail($sformatf("IRQ_STATUS %08h after every event was popped and every summary word read", w));
     rd(A_ALARM_DROPS, w);
+
+    // nothing dropped where the framer kept its rate
+    if (alarm_burst_sent == 0) begin
+      if (w[15:0] != 0)
+        fail($sformatf("ALARM_DROPS read %0d at the end of a run in which the framer kept its rate", w[15:0]));
+      for (int s = 0; s < SLICES; s++) begin
+        rd(a_slice(s, 'h40), w);
+        if (w[0])
+          fail($sformatf("SLICE_STATUS.alarm_hold_overflow of slice %0d set in a run in which the framer kept its rate", s));
+      end
+    end
     foreach (aging_watch[i])
       age_overdue(aging_watch[i], cycle);
     ev_final();
@@ -1008,6 +1162,17 @@ module nightjar_oam_tb;
       descs += desc_transfers[s];
     $display("checked: %0d descriptors, %0d commands, %0d scan commands, %0d control words, %0d host accesses, %0d events, %0d summary bits, %0d alarm updates, %0d clk cycles",
              descs, commands_checked, scan_commands_checked, words_checked, axi_ops, events_popped, summary_bits_seen, alarm_sent, cycle);
+    if (slice_accesses > 0)
+      $display("measured: slice_access_max_axi_cycles %0d (%s; %0d slice accesses without a reset)",
+               slice_access_max, slice_access_worst, slice_accesses);
+    if (ready_after_axi_max >= 0)
+      $display("measured: ready_first_rise_after_axi_fall_max_edges %0d", ready_after_axi_max);
+    if (ready_after_open_min >= 0)
+      $display("measured: ready_first_rise_after_axi_open_min_edges %0d", ready_after_open_min);
+    if (status_late_ready >= 0)
+      $display("measured: status_zero_after_ready_max_cycles %0d", status_late_ready);
+    if (status_late_host >= 0)
+      $display("measured: status_zero_after_axi_rise_max_cycles %0d", status_late_host);
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -2472,16 +2637,16 @@ module nightjar_oam_tb;
   endtask
 
   // A host interface reset that begins after a core reset ends, while the
-  // core reloads the profiles, and outlasts the core's initialization. The
-  // reload starts again after the host interface reset, so no packet-side
-  // ready may rise before that reset has ended. The reset begins start_ns
-  // after the core reset ends in the first of eight tries, and step_ns later
-  // in each further try. The STATUS reads start later by one axi_clk cycle
-  // each time, so that over the tries they meet the first ready at every
-  // phase of their 12 clk cycles.
+  // core reloads the profiles, and outlasts the core's initialization. A
+  // slice still initializing waits for the reload after the host interface
+  // reset, and the ready watch above checks both bounds of its first ready
+  // and the STATUS bound that follows. The reset begins start_ns after the
+  // core reset ends in the first of eight tries, and step_ns later in each
+  // further try. The STATUS reads start later by one axi_clk cycle each time,
+  // so that over the tries they meet the first ready at every phase of their
+  // 12 clk cycles.
   task automatic host_reset_after_core(real start_ns, real step_ns);
     for (int k = 0; k < 8; k++) begin
-      longint axi_rise;
       real delay_ns;
       delay_ns = start_ns + step_ns * k;
       #($urandom_range(1000) / 1000.0 * period_ns + 0.003);
@@ -2494,10 +2659,9 @@ module nightjar_oam_tb;
       axi_reset_fall();
       #(700.0 + 41.0 * k);
       axi_rst_n = 1;
-      axi_rise = cycle;
       if (ready_first_t >= 0)
-        fail($sformatf("packet-side ready at clk %0d, inside the host interface reset that began %0.1f ns after the core reset ended and lasted to clk %0d",
-                       ready_first_t, delay_ns, axi_rise));
+        $display("packet-side ready first high at clk %0d, axi_rst_n low from clk %0d to clk %0d",
+                 ready_first_t, axi_fall_cycle, cycle);
       clocks(12 + 2 * k);
       wait_core_ready();
     end
@@ -2604,8 +2768,12 @@ module nightjar_oam_tb;
     final_checks();
   endtask
 
-  // Host interface reset 20 to 300 ns after a core reset
+  // Host interface reset 20 to 286 ns after a core reset
 
+  // The last try falls about 11 clk cycles before the first readies would
+  // rise. The slices then end their initialization a few cycles before the
+  // profiles-loaded level falls and raise their readies inside the reset,
+  // while those of the earlier tries wait for the reload.
   task automatic run_reset_axi_late();
     int list[$];
     int gc;
@@ -2621,7 +2789,7 @@ module nightjar_oam_tb;
     traffic(list, 10, 0);
     wait_idle();
 
-    host_reset_after_core(20.0, 40.0);
+    host_reset_after_core(20.0, 38.0);
     foreach (list[i])
       enable(list[i], 16'(7 * i), 0);
     traffic(list, 6, 0);
@@ -2629,6 +2797,278 @@ module nightjar_oam_tb;
     final_checks();
   endtask
 
+  // Host accesses during a long burst at the alarm clock's full rate
+
+  // Every accepted slice access is held to the bound of 80 axi_clk cycles by
+  // the slice access check in axi_op. The burst gives the burst circuits new
+  // statuses, so the framer's scan has something to repair afterwards.
+  task automatic burst_accesses(int burst_list[$], int rx_list[$], int others[$], int round, inout bit overflow_seen);
+    bit [31:0] w;
+    int gc;
+    int other;
+    gc = burst_list[(5 * round) % burst_list.size()];
+    other = others[round % others.size()];
+    rd(a_rx(rx_list[round % rx_list.size()]), w);
+    wr(a_tx(gc), 32'(16'(300 * round + 7)));
+    rd(a_tx(gc), w);
+    rd(a_cnt(rx_list[round % rx_list.size()], round % COUNTERS), w);
+    rd(a_rx(other), w);
+    wr(a_rx(rx_list[(round + 1) % rx_list.size()]), {12'b0, 3'd0, 1'b1, 16'(round * 100)});
+    rd(a_slice(5, 4 * (round % 16)), w);
+    rd(a_slice(5, 'h40), w);
+    overflow_seen |= w[0];
+    rd(A_ALARM_DROPS, w);
+    wr(a_tx(other), 32'(16'(round)));
+    rd(a_tx(rx_list[(round + 2) % rx_list.size()]), w);
+    rd(a_cnt(other, 0), w);
+    rd(A_IRQ_STATUS, w);
+    rd(a_rx(rx_list[(round + 1) % rx_list.size()]), w);
+  endtask
+
+  task automatic run_alarm_burst_bound();
+    int burst_list[$];
+    int rx_list[$];
+    int others[$];
+    int traffic_list[$];
+    int gc;
+    int rounds;
+    int updates;
+    longint burst_start;
+    bit overflow_seen;
+    bit [31:0] w;
+    bit [31:0] drops_before;
+    bit [31:0] drops_after;
+    bit [31:0] irq_status;
+    alarm_item_t item;
+    power_up();
+    wr(A_IRQ_ENABLE, 32'h4);
+    fr_scan_on = 1;
+
+    // standing statuses on 48 circuits of slice 5
+    for (int i = 0; i < 48; i++) begin
+      burst_list.push_back(5 * CIRCUITS + 300 + i);
+      fr_set(burst_list[i], 4'(1 + i % 15));
+      touch(burst_list[i]);
+    end
+    for (int i = 0; i < 4; i++) begin
+      enable(burst_list[8 * i + 1], 16'(1000 * i), 0);
+      rx_list.push_back(burst_list[8 * i + 1]);
+      enable(i * 2 * CIRCUITS + 60 + i, 16'(2000 * i), 0);
+      others.push_back(i * 2 * CIRCUITS + 60 + i);
+      enable(5 * CIRCUITS + 20 + i, 16'($urandom), 0);
+      traffic_list.push_back(5 * CIRCUITS + 20 + i);
+      enable(1 * CIRCUITS + 20 + i, 16'($urandom), 0);
+      traffic_list.push_back(1 * CIRCUITS + 20 + i);
+    end
+    repair_check(burst_list);
+
+    // 3,000 updates on consecutive alarm_clk cycles, about 9.6 us
+    updates = 3000;
+    rd(A_ALARM_DROPS, drops_before);
+    for (int i = 0; i < updates; i++) begin
+      item.gc = burst_list[(7 * i) % burst_list.size()];
+      item.status = 4'($urandom);
+      item.burst = 1;
+      fr_truth[item.gc] = item.status;
+      alarm_items.push_back(item);
+    end
+    drops_hi = drops_lo + updates;
+    alarm_drop_may = 1;
+    loss_from = cycle;
+    loss_until = 64'h7FFF_FFFF_FFFF;
+    burst_start = cycle;
+    traffic(traffic_list, 60, 0);
+    clocks(100);
+
+    // host accesses to slice 5 and to other slices while the burst goes on
+    overflow_seen = 0;
+    rounds = 0;
+    while (alarm_items.size() > 400) begin
+      burst_accesses(burst_list, rx_list, others, rounds, overflow_seen);
+      rounds++;
+    end
+    if (rounds < 3)
+      fail($sformatf("alarm burst to slice 5 left room for only %0d rounds of host accesses", rounds));
+    fr_wait_sent();
+    $display("burst of %0d updates to slice 5 from clk %0d to clk %0d, %0d rounds of host accesses",
+             updates, burst_start, cycle, rounds);
+    loss_until = cycle + 300;
+    wait_idle();
+    clocks(400);
+
+    // drops counted at the crossing and in the slice
+    rd(A_ALARM_DROPS, drops_after);
+    rd(a_slice(5, 'h40), w);
+    overflow_seen |= w[0];
+    $display("ALARM_DROPS %0d to %0d, alarm_hold_overflow of slice 5 seen %0d", drops_before[15:0], drops_after[15:0], overflow_seen);
+    if (drops_after[15:0] == drops_before[15:0])
+      fail("ALARM_DROPS did not count drops while slice accesses held the crossing");
+    if (!overflow_seen)
+      fail("SLICE_STATUS.alarm_hold_overflow of slice 5 not set by a burst at the alarm clock's full rate");
+    rd(A_IRQ_STATUS, irq_status);
+    if (irq_status[2] != (drops_after[15:0] != drops_before[15:0]))
+      fail($sformatf("IRQ_STATUS.alarm_drop %0d with ALARM_DROPS going from %0d to %0d", irq_status[2],
+                     drops_before[15:0], drops_after[15:0]));
+    wr(A_IRQ_STATUS, 32'h4);
+    drops_lo = drops_after[15:0];
+    drops_hi = drops_after[15:0];
+    alarm_drop_may = 0;
+    alarm_drop_sticky = 0;
+
+    // the framer's scan repairs every stored status
+    repair_check(burst_list);
+    final_checks();
+  endtask
+
+  // Host interface reset inside the reload after an earlier one
+
+  // The core keeps running, so its readies must stay, and STATUS.core_ready
+  // must read 1 within 64 clk cycles after axi_rst_n rises. The second reset
+  // falls in clk cycle d after the first one rises, which covers the whole
+  // reload (STATUS.core_ready reads 1 about 30 clk cycles after the rise).
+  localparam int RELOAD_SWEEP = 48;
+
+  task automatic host_wait(int id);
+    while (host_finished < id)
+      @(host_step);
+    host_rdata.delete(id);
+    host_rresp.delete(id);
+    host_rdone.delete(id);
+  endtask
+
+  task automatic run_reset_axi_reload();
+    int list[$];
+    int probe;
+    int gc;
+    int first;
+    int second;
+    longint transfers;
+    longint rise;
+    bit [19:0] core_addr;
+    bit [19:0] top_addr;
+    power_up();
+    fr_scan_on = 1;
+    for (int s = 0; s < SLICES; s++) begin
+      gc = s * CIRCUITS + 50;
+      enable(gc, 16'($urandom), 0);
+      list.push_back(gc);
+    end
+    probe = 3 * CIRCUITS + 51;
+    enable(probe, 0, 0);
+    for (int d = 0; d < RELOAD_SWEEP; d++) begin
+      wr(a_profile(0), {16'b0, 8'd2, 8'd2});
+
+      // back-to-back offers on every slice through both resets
+      transfers = 0;
+      for (int s = 0; s < SLICES; s++)
+        transfers -= desc_transfers[s] + cw_transfers[s];
+      for (int n = 0; n < 36; n++)
+        foreach (list[i]) begin
+          send_gentle(list[i], 1);
+          cw_req(list[i], 1);
+        end
+      clocks(12 + d % 5);
+      access_with_reset(0, a_cnt(list[d % 8], 0), 0, 1, 8.9, d % 3);
+      rise = axi_rise_cycle;
+      while (cycle < rise + d)
+        @(posedge clk);
+      pulse(1, 8.9);
+
+      // first axi_clk cycle after the reset ends
+      case (d % 4)
+        0: core_addr = a_rx(probe);
+        1: core_addr = A_EVENT;
+        2: core_addr = a_cnt(list[(d + 3) % 8], 1);
+        default: core_addr = a_slice(d % 8, 'h40);
+      endcase
+      top_addr = (d % 3 == 0) ? A_STATUS : (d % 3 == 1) ? A_ID : a_aging(4);
+      if (d % 2 == 0) begin
+        first = host_post(0, core_addr, 0, 4'hF);
+        second = host_post(0, top_addr, 0, 4'hF);
+      end else begin
+        first = host_post(0, top_addr, 0, 4'hF);
+        second = host_post(0, core_addr, 0, 4'hF);
+      end
+      host_wait(first);
+      host_wait(second);
+      wait_core_ready();
+      wait_idle();
+      for (int s = 0; s < SLICES; s++)
+        transfers += desc_transfers[s] + cw_transfers[s];
+      if (transfers < 2 * SLICES * 36)
+        fail($sformatf("only %0d of %0d packet-side transfers around the host interface resets", transfers, 2 * SLICES * 36));
+
+      // the reload after the second reset gave the core the reset values
+      send(probe, src_seq[probe] + 16'd3, 1);
+      src_seq[probe] = src_seq[probe] + 16'd4;
+      wait_idle();
+      if (rx[probe].lops)
+        fail("gap of 3 entered LOPS after the host interface resets returned the entry run to 8");
+    end
+    final_checks();
+  endtask
+
+  // Host interface reset around the end of the core's initialization
+
+  // After a core reset, axi_rst_n falls in each clk cycle from 24 before to 8
+  // after the cycle in which the readies rose with no host interface reset,
+  // so that slice 0 to 7 each end their initialization on both sides of the
+  // fall. Each cycle is tried three times, twice with the shortest reset and
+  // the core reset released in either axi_clk phase, and once with a reset
+  // up to 44 ns long. The ready watch checks both bounds of the first ready
+  // of every slice, and the STATUS reads the two bounds that follow them.
+  task automatic core_pulse_in_phase(bit phase);
+    @(posedge clk);
+    while (axi_phase != phase)
+      @(posedge clk);
+    #(0.1 * period_ns);
+    core_reset_fall();
+    #(12.9);
+    core_reset_rise();
+  endtask
+
+  task automatic run_reset_axi_init_end();
+    int list[$];
+    int gc;
+    longint ready_edge;
+    longint target;
+    real length_ns;
+    power_up();
+    fr_scan_on = 1;
+    for (int s = 0; s < SLICES; s++) begin
+      gc = s * CIRCUITS + 70;
+      list.push_back(gc);
+    end
+    core_pulse_in_phase(0);
+    while (ready_first_t < 0)
+      @(posedge clk);
+    ready_edge = ready_first_t - core_rise_cycle;
+    $display("packet-side ready first high %0d clk cycles after rst_n rose", ready_edge);
+    wait_core_ready();
+    for (int offset = -24; offset <= 8; offset++)
+      for (int k = 0; k < 3; k++) begin
+        core_pulse_in_phase(k == 2 ? (offset + 24) % 4 >= 2 : k == 1);
+        length_ns = k == 2 ? 8.9 + period_ns * (offset + 24) : 8.9;
+        target = core_rise_cycle + ready_edge + offset;
+        while (cycle < target)
+          @(posedge clk);
+        #($urandom_range(1000) / 1000.0 * period_ns + 0.003);
+        axi_reset_fall();
+        #(length_ns);
+        axi_rst_n = 1;
+        $display("axi_rst_n low from clk %0d to clk %0d, packet-side ready first high at clk %0d (%0d edges after the fall)",
+                 axi_fall_cycle, cycle, ready_first_t, ready_first_t < 0 ? -1 : ready_first_t - axi_fall_cycle);
+        wait_core_ready();
+        foreach (list[i]) begin
+          enable(list[i], 16'(100 * i), 0);
+          send_next(list[i], 1);
+          cw_req(list[i], 1);
+        end
+        wait_idle();
+      end
+    final_checks();
+  endtask
+
   // Sustained workload
 
   task automatic run_workload();
@@ -2711,7 +3151,46 @@ module nightjar_oam_tb;
     final_checks();
   endtask
 
+  // One process a test
+  // The main process starts each test of a run in a process of its own, so
+  // that the simulator builds each test's code apart. Built as one routine,
+  // the seventeen tests did not compile within 15 minutes.
+  localparam string TESTS[17] = '{"sequence", "lops", "aging", "defects", "alarm", "host", "overflow", "reset_core", "reset_axi", "reset_alarm", "reset_all", "workload", "alarm_rx_burst", "reset_axi_late", "alarm_burst_bound", "reset_axi_reload", "reset_axi_init_end"};
+  string part_name;
+  event part_start;
+  event part_end;
+
+`define TEST_PROCESS(name) \
+  initial forever begin \
+    @(part_start); \
+    if (part_name == `"name`") begin \
+      void'($urandom(seed)); \
+      run_``name(); \
+      -> part_end; \
+    end \
+  end
+
+  `TEST_PROCESS(sequence)
+  `TEST_PROCESS(lops)
+  `TEST_PROCESS(aging)
+  `TEST_PROCESS(defects)
+  `TEST_PROCESS(alarm)
+  `TEST_PROCESS(host)
+  `TEST_PROCESS(overflow)
+  `TEST_PROCESS(reset_core)
+  `TEST_PROCESS(reset_axi)
+  `TEST_PROCESS(reset_alarm)
+  `TEST_PROCESS(reset_all)
+  `TEST_PROCESS(workload)
+  `TEST_PROCESS(alarm_rx_burst)
+  `TEST_PROCESS(reset_axi_late)
+  `TEST_PROCESS(alarm_burst_bound)
+  `TEST_PROCESS(reset_axi_reload)
+  `TEST_PROCESS(reset_axi_init_end)
+
   initial begin : main
+    string parts[$];
+    string part;
     model_init();
     rst_n = 0;
     axi_rst_n = 0;
@@ -2723,23 +3202,41 @@ module nightjar_oam_tb;
     #2;
     void'($urandom(seed));
     $display("run %s seed %0d clk %0.3f ns alarm_clk phase %0.3f ns", test, seed, period_ns, alarm_phase_ns);
-    case (test)
-      "sequence":       run_sequence();
-      "lops":           run_lops();
-      "aging":          run_aging();
-      "defects":        run_defects();
-      "alarm":          run_alarm();
-      "host":           run_host();
-      "overflow":       run_overflow();
-      "reset_core":     run_reset_core();
-      "reset_axi":      run_reset_axi();
-      "reset_alarm":    run_reset_alarm();
-      "reset_all":      run_reset_all();
-      "workload":       run_workload();
-      "alarm_rx_burst": run_alarm_rx_burst();
-      "reset_axi_late": run_reset_axi_late();
-      default:          fail($sformatf("unknown run %s", test));
-    endcase
+
+    // A run may name several tests, parted by commas, which follow one
+    // another from power-up each.
+    parts = {};
+    part = "";
+    for (int k = 0; k < test.len(); k++) begin
+      if (test[k] == ",") begin
+        parts.push_back(part);
+        part = "";
+      end else begin
+        part = {part, test.substr(k, k)};
+      end
+    end
+    parts.push_back(part);
+    for (int i = 0; i < parts.size(); i++) begin
+      if (parts.size() > 1)
+        $display("test %s, part %0d of %0d", parts[i], i + 1, parts.size());
+
+      // The next part starts from a fresh model, and its power-up is a core
+      // reset like any other.
+      if (i > 0) begin
+        model_init();
+        core_running = 0;
+        core_fall_cycle = cycle;
+        core_fall_edge = cycle + 1;
+        axi_fall_cycle = cycle;
+      end
+      if (!(parts[i] inside {TESTS})) begin
+        fail($sformatf("unknown run %s", parts[i]));
+      end else begin
+        part_name = parts[i];
+        -> part_start;
+        @(part_end);
+      end
+    end
     finish_run();
   end
 
--- a/tb/oam_tb_pkg.sv
+++ b/tb/oam_tb_pkg.sv
@@ -187,6 +187,28 @@ package oam_tb_pkg;
   bit ready_watch;
   longint ready_first_t;
 
+  // STATUS.core_ready must read 1 from status_due on (-1: no bound now). After
+  // a host interface reset of an initialized core the bound counts from the
+  // rise of axi_rst_n, otherwise from the first ready.
+  localparam int HOST_RESET_READY = 64;
+  int host_reset_bound = HOST_RESET_READY;
+  int ready_status_bound = READ_MARGIN;
+  longint status_due = -1;
+  bit status_after_host;
+  longint status_late_ready = -1;
+  longint status_late_host = -1;
+
+  // First rise of a slice's readies around a host interface reset, in clk
+  // edges as the bench samples them. A slice that ended its initialization
+  // before the profiles-loaded level fell rises by edge 21 after axi_rst_n
+  // falls. One that waited for the reload rises at edge 26 or later after the
+  // AXI side leaves reset, the edge at which the bench's synchronizer copy
+  // stops holding it.
+  localparam int READY_EDGE_LIMIT = 21;
+  localparam int READY_RELOAD_EDGES = 26;
+  int ready_fall_bound = READY_EDGE_LIMIT;
+  int ready_reload_bound = READY_RELOAD_EDGES;
+
   // workload figures
   int cmd_latency_max;
   int desc_wait_max;
@@ -1416,9 +1438,14 @@ package oam_tb_pkg;
             fail($sformatf("IRQ_STATUS.alarm_drop read %0d, expected %0d", got[2], alarm_drop_sticky));
         end
         'h04: begin
-          if (!got[0] && ready_watch && ready_first_t >= 0 && ready_first_t + READ_MARGIN <= t_a)
-            fail($sformatf("STATUS.core_ready read 0 at clk %0d, with a packet-side ready high at clk %0d after the core reset",
-                           t_a, ready_first_t));
+          if (!got[0] && status_due >= 0 && t_a >= status_due)
+            fail($sformatf("STATUS.core_ready read 0 at clk %0d, due by clk %0d (%0d clk cycles after %s)",
+                           t_a, status_due, status_after_host ? host_reset_bound : ready_status_bound,
+                           status_after_host ? "axi_rst_n rose" : $sformatf("the packet-side ready at clk %0d", ready_first_t)));
+          if (!got[0] && status_due >= 0 && status_after_host)
+            status_late_host = max2(status_late_host, t_a - (status_due - host_reset_bound));
+          if (!got[0] && status_due >= 0 && !status_after_host)
+            status_late_ready = max2(status_late_ready, t_a - (status_due - ready_status_bound));
           // A read that raced the reset's fall may still return the old 1.
           if (got[0] && t_a > core_rise_edge + 8)
             ready_watch = 0;
