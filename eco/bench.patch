diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,8 +38,8 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=lockstep +seed=2",
-      "+test=latency,free_latency,walk_alone,bank_contention,contended_walk +seed=3",
-      "+test=fence,miss_settle,walk_rotation +seed=4",
+      "+test=latency,free_latency,walk_alone,bank_contention,contended_walk,enqueue_share,urgent_rotation +seed=3",
+      "+test=fence,miss_settle,walk_rotation,urgent_pointer,urgent_pointer_turned +seed=4",
       "+test=reset_arbiters,reset_core +seed=5",
       "+test=reset_ring +seed=6",
       "+test=reset_sweep +seed=7",
diff -ruN a/model/wishram_ref.sv b/model/wishram_ref.sv
--- a/model/wishram_ref.sv
+++ b/model/wishram_ref.sv
@@ -16,6 +16,11 @@
   // are all settled this many cycles after the beat, so a stray done may follow.
   localparam int MISS_SETTLE_CYCLES = 200;
 
+  // An urgent walk holds an enqueue write at its bank, unseen at the ports. A walk may be
+  // busy while a retransmission is due, and after that for as long as 66 ranges (60 queued
+  // and 6 more in the report pipeline and on the engines) of 32 SNs take at 6 cycles a read.
+  localparam int WALK_BUSY_CYCLES = 66 * MAX_RANGE * 6;
+
   // Full ring tolerances. The design may lower its occupancy when it reads the head slot
   // for a free, before the pointer has passed its output queue to free_ptr. A stall can
   // therefore end up to FULL_EARLY_CYCLES before the transfer that ends a full episode
@@ -183,6 +188,7 @@
     bit [31:0]   ctrl;
     bit [31:0]   scratch;
     bit          frees_forbidden;
+    longint      walk_busy_until;
 
     longint      cycle;
     int          trace_bearer = -1;
@@ -224,6 +230,16 @@
       ctrl = 32'h3;
       scratch = 0;
       frees_forbidden = 0;
+      walk_busy_until = -1;
+    endfunction
+
+    // No walk can be requesting a bank, so no enqueue write is held by a denial
+    function bit walks_idle();
+      return ranges.size() == 0 && cycle > walk_busy_until;
+    endfunction
+
+    function void walk_busy();
+      if (cycle + WALK_BUSY_CYCLES > walk_busy_until) walk_busy_until = cycle + WALK_BUSY_CYCLES;
     endfunction
 
     function bit rtx_en();
@@ -267,7 +283,7 @@
       e.delivered = 0;
       e.eligible = 0;
       e.sent = 0;
-      e.unheld = (new_q.size() == 0) && (bs.span(sn) < RING_DEPTH);
+      e.unheld = (new_q.size() == 0) && (bs.span(sn) < RING_DEPTH) && walks_idle();
       e.beat = -1;
 
       // A descriptor entering an empty ring restarts the window. A new SN phase moves
@@ -403,6 +419,7 @@
           if (range.sns.size() + misses > 0) begin
             count[C_RANGE]++;
             bs.last_range = cycle;
+            walk_busy();
             count[C_HITS] += range.sns.size();
             count[C_MISSES] += misses;
             // Misses settle inside the block at a time the ports do not show, so the
@@ -492,6 +509,7 @@
           void'(ranges[found].sns.pop_front());
           void'(ranges[found].descs.pop_front());
           if (ranges[found].sns.size() == 0) ranges.delete(found);
+          if (ranges.size() == 0) walk_busy();
         end
         count[C_RTX]++;
       end
@@ -701,3 +719,19 @@
   endclass
 
 endpackage
+
+// Counts of the bank grant check, which tb/bank_grant_check.sv binds into the arbiters in a
+// build of its own. Without that file they stay at zero.
+package bank_check_pkg;
+
+  int unsigned errors;
+  int unsigned max_prints = 30;
+  longint      arbiter_cycles;
+  longint      urgent_grants;
+  longint      enqueue_denials;
+  longint      urgent_over_enqueue;
+  longint      urgent_over_free;
+  longint      urgent_round_robin;
+  int          walk_wait_max;
+
+endpackage
diff -ruN a/tb/bank_grant_check.sv b/tb/bank_grant_check.sv
--- a/tb/bank_grant_check.sv
+++ b/tb/bank_grant_check.sv
@@ -0,0 +1,134 @@
+`timescale 1ns / 1ps
+// Bank grants of the ECO revision, checked inside every bank arbiter
+
+// We keep our own denial count and round-robin pointer for each walk engine at
+// this bank, from the requests and grants alone. An engine holds its request at
+// one bank until that bank grants it, so its denials in a row are all seen here.
+module bank_grant_check #(
+  parameter int WALK_ENGINES = 3,
+  parameter int ROW_W = 8
+) (
+  input logic                                clk,
+  input logic                                rst,
+  input logic                                enq_request,
+  input logic [ROW_W-1:0]                    enq_row,
+  input logic                                free_request,
+  input logic [ROW_W-1:0]                    free_row,
+  input logic [WALK_ENGINES-1:0]             walk_request,
+  input logic [WALK_ENGINES-1:0][ROW_W-1:0]  walk_row,
+  input logic                                free_grant,
+  input logic [WALK_ENGINES-1:0]             walk_grant,
+  input logic                                ram_ce,
+  input logic                                ram_we,
+  input logic [ROW_W-1:0]                    ram_addr
+);
+  import bank_check_pkg::*;
+
+  localparam int URGENT_DENIALS = 3;
+  localparam int WAIT_LIMIT = URGENT_DENIALS + WALK_ENGINES - 1;
+
+  bit synced = 0;
+  int denials[WALK_ENGINES];
+  int waits[WALK_ENGINES];
+  int next_walk = 0;
+  string name;
+
+  initial name = $sformatf("%m");
+
+  function automatic void error(string text);
+    errors++;
+    if (errors <= max_prints) $display("ERROR %0t ns %s: %s", $realtime, name, text);
+  endfunction
+
+  // First requesting walk at or after the round-robin pointer
+  function automatic int first_walk(logic [WALK_ENGINES-1:0] requests);
+    for (int i = 0; i < WALK_ENGINES; i++)
+      if (requests[(next_walk + i) % WALK_ENGINES]) return (next_walk + i) % WALK_ENGINES;
+    return -1;
+  endfunction
+
+  // Sampled mid-cycle, when the requests and the grants of the cycle are settled
+  always @(negedge clk) begin
+    logic [WALK_ENGINES-1:0] urgent;
+    logic [WALK_ENGINES-1:0] expect_walk;
+    bit                      expect_enq;
+    bit                      expect_free;
+    int                      walk;
+    logic [ROW_W-1:0]        expect_row;
+
+    if (synced) begin
+      foreach (urgent[w]) urgent[w] = walk_request[w] && denials[w] >= URGENT_DENIALS;
+      expect_enq = 0;
+      expect_free = 0;
+      expect_walk = '0;
+      walk = -1;
+      if (urgent != '0) begin
+        walk = first_walk(urgent);
+      end else if (enq_request) begin
+        expect_enq = 1;
+      end else if (free_request) begin
+        expect_free = 1;
+      end else if (walk_request != '0) begin
+        walk = first_walk(walk_request);
+      end
+      if (walk >= 0) expect_walk[walk] = 1'b1;
+
+      arbiter_cycles++;
+      expect_row = expect_enq ? enq_row : expect_free ? free_row : walk >= 0 ? walk_row[walk] : ram_addr;
+      if (ram_we != expect_enq || free_grant != expect_free || walk_grant != expect_walk)
+        error($sformatf("requests enqueue %0b free %0b walks %b (urgent %b, pointer at walk %0d): expected write %0b free %0b walks %b, got write %0b free %0b walks %b",
+                        enq_request, free_request, walk_request, urgent, next_walk,
+                        expect_enq, expect_free, expect_walk, ram_we, free_grant, walk_grant));
+      else if (ram_ce != (expect_enq || expect_free || walk >= 0))
+        error($sformatf("ram_ce %0b with enqueue %0b free %0b walks %b requesting", ram_ce, enq_request,
+                        free_request, walk_request));
+      else if (ram_ce && ram_addr != expect_row)
+        error($sformatf("bank row %0d, granted request is for row %0d", ram_addr, expect_row));
+
+      if (enq_request && !ram_we) enqueue_denials++;
+      if (urgent != '0) begin
+        urgent_grants++;
+        if (enq_request) urgent_over_enqueue++;
+        if (free_request) urgent_over_free++;
+        if (!$onehot(urgent)) urgent_round_robin++;
+      end
+
+      // Denials in a row
+      for (int w = 0; w < WALK_ENGINES; w++) begin
+        if (walk_request[w] && !walk_grant[w]) begin
+          waits[w]++;
+          if (waits[w] > walk_wait_max) walk_wait_max = waits[w];
+          if (waits[w] == WAIT_LIMIT + 1)
+            error($sformatf("walk %0d denied %0d times in a row, limit %0d", w, waits[w], WAIT_LIMIT));
+        end
+      end
+    end
+
+    // State after the next edge
+    if (rst) begin
+      synced = 1;
+      next_walk = 0;
+      foreach (denials[w]) denials[w] = 0;
+      foreach (waits[w]) waits[w] = 0;
+    end else if (synced) begin
+      for (int w = 0; w < WALK_ENGINES; w++) begin
+        if (walk_grant[w]) begin
+          denials[w] = 0;
+          waits[w] = 0;
+          next_walk = (w + 1) % WALK_ENGINES;
+        end else if (walk_request[w] && denials[w] < URGENT_DENIALS) begin
+          denials[w]++;
+        end
+      end
+    end
+  end
+
+endmodule
+
+// This check is white-box: it is bound into every bank_arbiter inside the design and
+// reads its requests, grants and macro pins. The sign-off bench may not reach inside
+// the design, so this file is compiled only in a build of its own.
+bind bank_arbiter bank_grant_check #(
+  .WALK_ENGINES(WALK_ENGINES),
+  .ROW_W       (ROW_W)
+) grant_check (.*);
diff -ruN a/tb/wishram_tb.sv b/tb/wishram_tb.sv
--- a/tb/wishram_tb.sv
+++ b/tb/wishram_tb.sv
@@ -248,7 +248,7 @@
   endfunction
 
   function automatic int total_errors();
-    return int'(tb_errors + model.errors + model.stimulus_errors);
+    return int'(tb_errors + model.errors + model.stimulus_errors + bank_check_pkg::errors);
   endfunction
 
   function automatic void clear_bearer_stats();
@@ -336,6 +336,87 @@
     if (steer_write.exists(cycle - 16)) steer_write.delete(cycle - 16);
   endfunction
 
+  // Steering by the ECO arbitration, for enqueue_share. The walk's read is granted unless
+  // enqueue writes its bank, or once it has been denied three times in a row. Such an urgent
+  // grant holds the enqueue write of its cycle, and every write already taken behind it
+  // moves one cycle later.
+  localparam int URGENT_DENIALS = 3;
+  bit     steer_eco = 0;
+  int     steer_denials = 0;
+  longint steer_hold_at = -1;
+
+  function automatic void eco_hold(ref int writes[longint], input longint at);
+    longint keys[$];
+    foreach (writes[t]) if (t >= at) keys.push_front(t);
+    foreach (keys[i]) begin
+      writes[keys[i] + 1] = writes[keys[i]];
+      writes.delete(keys[i]);
+    end
+  endfunction
+
+  // SN that the walk requests in arbitration cycle at, and the enqueue writes that it holds
+  // from the next cycle until then
+  function automatic sn_t eco_walk(longint at, output int holds);
+    int  writes[longint];
+    sn_t sn;
+    int  denials;
+    bit  meets;
+    writes = steer_write;
+    sn = steer_sn;
+    denials = steer_denials;
+    holds = 0;
+    for (longint t = cycle + 1; t < at; t++) begin
+      if (steer_from < 0 || t < steer_from || sn == steer_end) continue;
+      meets = writes.exists(t) && writes[t] == int'(sn[2:0]);
+      if (meets && denials < URGENT_DENIALS) begin
+        denials++;
+      end else begin
+        if (meets) begin
+          eco_hold(writes, t);
+          holds++;
+        end
+        sn++;
+        denials = 0;
+      end
+    end
+    return sn;
+  endfunction
+
+  // SN that the walk requests when the descriptor offered now is written. Each hold from
+  // this cycle on delays that write by one, at the port or in the enqueue stages.
+  function automatic sn_t eco_target();
+    longint at;
+    longint next;
+    int     holds;
+    at = cycle + 1 + ENQ_BANK_CYCLES + (steer_hold_at == cycle ? 1 : 0);
+    for (int i = 0; i < 4; i++) begin
+      void'(eco_walk(at, holds));
+      next = cycle + 1 + ENQ_BANK_CYCLES + (steer_hold_at == cycle ? 1 : 0) + holds;
+      if (next == at) break;
+      at = next;
+    end
+    return eco_walk(at, holds);
+  endfunction
+
+  // Once a cycle: this cycle's arbitration. A walk of misses sends nothing to resynchronize on.
+  function automatic void eco_step();
+    bit meets;
+    if (steer_from >= 0 && cycle >= steer_from && steer_sn != steer_end) begin
+      meets = steer_write.exists(cycle) && steer_write[cycle] == int'(steer_sn[2:0]);
+      if (meets && steer_denials < URGENT_DENIALS) begin
+        steer_denials++;
+      end else begin
+        if (meets) begin
+          eco_hold(steer_write, cycle);
+          steer_hold_at = cycle;
+        end
+        steer_sn++;
+        steer_denials = 0;
+      end
+    end
+    if (steer_write.exists(cycle - 16)) steer_write.delete(cycle - 16);
+  endfunction
+
   // A bearer for the bank that the walk will request when this offer is written: one whose
   // next SN lies there, else an empty ring started there, else any with room
   function automatic int steer_pick();
@@ -343,7 +424,7 @@
     int  bank;
     int  start;
     int  b;
-    target = steer_predict(cycle + 1 + ENQ_BANK_CYCLES);
+    target = steer_eco ? eco_target() : steer_predict(cycle + 1 + ENQ_BANK_CYCLES);
     bank = int'(target[2:0]);
     start = int'(rnd() % BEARERS);
     if (target != steer_end) begin
@@ -677,7 +758,8 @@
         else if (free_watch_cycle < 0) frees_before_watch++;
       end
       if (free_ready && rst_n) model.free_ready_cycle();
-      if (steer_on) steer_step();
+      if (steer_on && steer_eco) eco_step();
+      else if (steer_on) steer_step();
     end
 
     // Internal reset is asserted by now, so everything before it is gone
@@ -2936,6 +3018,7 @@
       if (order_bearer.size() != WALK_ENGINES * RING_DEPTH / 8)
         fail($sformatf("%s: %0d retransmissions, expected %0d", where, order_bearer.size(), WALK_ENGINES * RING_DEPTH / 8));
       check_rotation(where, walkers, 0);
+      wait_scripts(1000, where);
       drain(where, 1);
     end
 
@@ -3042,6 +3125,7 @@
       $display("FIGURE contention_walk_check_rate %0.4f", check_rate);
       $display("FIGURE contention_walk_wait_max %0d", wait_max);
       $display("FIGURE contention_rtx_latency_cycles %0d", rtx_latency);
+      check_contention_eco(where, beat, rtx_latency, wait_max);
 
       // The profile must hold the walk's first read for three denials at least, which either
       // revision allows
@@ -3053,6 +3137,527 @@
     check_counters(where);
   endtask
 
+  // ECO revision: bank access with urgent walks
+
+  localparam int WALK_WAIT_LIMIT = 5;
+  localparam int RTX_CONTENTION_CYCLES = 16;
+  localparam int ENQ_SHARE_CYCLES = 4;
+  localparam int ENQ_SHARE_MIN = 3;
+  localparam int SHARE_WINDOW = 64;
+
+  // Port acceptances and denied enqueue writes up to each cycle of the contention tests,
+  // sampled after the edge's monitor
+  longint enq_count_at[longint];
+  longint enq_denied_at[longint];
+
+  always @(negedge clk) begin
+    if (steer_on) begin
+      enq_count_at[cycle] = n_enq;
+      enq_denied_at[cycle] = bank_check_pkg::enqueue_denials;
+    end
+  end
+
+  // The arbiter checks run only in a build with tb/bank_grant_check.sv
+  function automatic bit grants_observed();
+    return bank_check_pkg::arbiter_cycles != 0;
+  endfunction
+
+  task automatic report_grants(input string where);
+    if (grants_observed())
+      $display("INFO %s: bank grants checked in %0d arbiter cycles, %0d to urgent walks (%0d over enqueue, %0d over the free unit, %0d with several urgent), longest run of denials %0d",
+               where, bank_check_pkg::arbiter_cycles, bank_check_pkg::urgent_grants, bank_check_pkg::urgent_over_enqueue,
+               bank_check_pkg::urgent_over_free, bank_check_pkg::urgent_round_robin, bank_check_pkg::walk_wait_max);
+    else
+      $display("INFO %s: bank grants not observed in this build, only the ports are checked", where);
+  endtask
+
+  // The walk requests from its first arbitration to its last grant, and a denied enqueue
+  // write shows at the port a cycle later. Egress sends the walk's retransmissions ahead of
+  // new traffic, which limits enqueue here more than the banks do, so the rate is only
+  // reported. enqueue_share checks it with a walk of misses.
+  task automatic check_contention_eco(input string where, input longint beat, input longint rtx_latency, input int wait_max);
+    longint first;
+    longint last;
+    longint taken;
+    first = beat + RTX_IDLE_CYCLES - WALK_READ_CYCLES;
+    last = order_cycle[RING_DEPTH - 1] - WALK_READ_CYCLES + 1;
+    if (!enq_count_at.exists(first) || !enq_count_at.exists(last)) begin
+      fail($sformatf("%s: enqueue not sampled in cycles %0d to %0d", where, first, last));
+      return;
+    end
+    taken = enq_count_at[last] - enq_count_at[first];
+    $display("FIGURE contention_enqueue_rate %0.4f", real'(taken) / real'(last - first));
+    $display("INFO %s: %0d descriptors taken in the %0d cycles from cycle %0d to %0d",
+             where, taken, last - first, first, last);
+    if (grants_observed())
+      $display("INFO %s: %0d enqueue writes denied in those cycles", where, enq_denied_at[last] - enq_denied_at[first]);
+    report_grants(where);
+
+    if (wait_max > WALK_WAIT_LIMIT)
+      fail($sformatf("%s: a read of the walk was denied %0d times in a row, limit %0d", where, wait_max, WALK_WAIT_LIMIT));
+    if (rtx_latency > RTX_CONTENTION_CYCLES)
+      fail($sformatf("%s: first retransmission %0d cycles after the beat, limit %0d", where, rtx_latency, RTX_CONTENTION_CYCLES));
+  endtask
+
+  // Each read of a walk that the source holds at every bank is granted within the bound.
+  // The enqueue write held by an urgent grant is made in the next cycle, in the bank just
+  // read, so the read after an urgent grant is not denied. The source must deny the one
+  // after that, or it has lost the walk.
+  task automatic check_every_read_eco(input string where, input int denials[$], input longint latency);
+    foreach (denials[i])
+      if (denials[i] > WALK_WAIT_LIMIT)
+        fail($sformatf("%s: read %0d of the walk denied %0d times in a row, limit %0d", where, i, denials[i], WALK_WAIT_LIMIT));
+      else if (denials[i] == 0 && (i == 0 || denials[i - 1] == 0))
+        fail($sformatf("%s: reads %0d and %0d of the walk not denied, so the source did not hold their banks",
+                       where, i == 0 ? 0 : i - 1, i));
+    if (latency > RTX_CONTENTION_CYCLES)
+      fail($sformatf("%s: first retransmission %0d cycles after the beat, limit %0d", where, latency, RTX_CONTENTION_CYCLES));
+  endtask
+
+  // One walk of misses while the source writes the bank that the walk will request, as in
+  // bank_contention. The misses send nothing, so egress takes new traffic every cycle and
+  // only the walk's urgent grants cost enqueue a cycle, at most one in four.
+  task automatic test_enqueue_share();
+    sn_t    base;
+    sn_t    last_sent;
+    int     sendable;
+    int     b;
+    longint beat;
+    longint first;
+    longint taken;
+    longint urgent0;
+    longint urgent;
+    longint denied;
+    string  where;
+
+    where = "enqueue_share";
+    directed_start();
+    b = 9;
+    fill_bearer(b, RING_DEPTH, sn_t'(rnd()), 1);
+    wait_sent(3000, where);
+    wait_idle();
+    void'(model.window(b, base, last_sent, sendable));
+
+    steer_bearer = b;
+    steer_sn = sn_t'(base + 1);
+    steer_end = sn_t'(last_sent + 1);
+    steer_from = -1;
+    steer_write.delete();
+    steer_seen = 0;
+    steer_denials = 0;
+    steer_hold_at = -1;
+    steer_eco = 1;
+    steer_on = 1;
+    enq_mode = ENQ_STEER;
+    wait_cycles(16);
+    urgent0 = bank_check_pkg::urgent_over_enqueue;
+    rpt_script.push_back(make_beat(b, last_sent, 1, sn_t'(base + 1), last_sent));
+    wait_scripts(300, where);
+    beat = last_rpt_cycle;
+    first = beat + RTX_IDLE_CYCLES - WALK_READ_CYCLES;
+    while (cycle <= first + SHARE_WINDOW) wait_cycles(1);
+    urgent = bank_check_pkg::urgent_over_enqueue - urgent0;
+    enq_mode = ENQ_OFF;
+    steer_on = 0;
+    steer_eco = 0;
+
+    taken = enq_count_at[first + SHARE_WINDOW] - enq_count_at[first];
+    denied = enq_denied_at[first + SHARE_WINDOW] - enq_denied_at[first];
+    $display("FIGURE share_enqueue_rate %0.4f", real'(taken) / real'(SHARE_WINDOW));
+    $display("INFO %s: %0d descriptors taken in the %0d cycles from cycle %0d", where, taken, SHARE_WINDOW, first);
+    if (grants_observed())
+      $display("INFO %s: %0d enqueue writes denied in those cycles, %0d urgent grants over enqueue from the beat on",
+               where, denied, urgent);
+    report_grants(where);
+    if (taken * ENQ_SHARE_CYCLES < SHARE_WINDOW * ENQ_SHARE_MIN)
+      fail($sformatf("%s: enqueue took %0d descriptors in %0d cycles of the walk, below %0d in %0d",
+                     where, taken, SHARE_WINDOW, ENQ_SHARE_MIN, ENQ_SHARE_CYCLES));
+    if (grants_observed() && urgent < SHARE_WINDOW / 8)
+      fail($sformatf("%s: %0d urgent grants over enqueue, so the source did not hold the walk's banks", where, urgent));
+    drain(where, 1);
+    check_counters(where);
+  endtask
+
+  // Several walks urgent at one bank at once, while enqueue writes that bank every cycle.
+  // Walks reach a bank in the same cycle only when they start that many banks apart, one
+  // beat after the other, so the first range starts one or two banks early. The urgent
+  // walks must then be granted in round-robin order, which the arbiter checks watch.
+  task automatic test_urgent_rotation();
+    sn_t    base;
+    sn_t    last_sent;
+    int     sendable;
+    int     walkers[WALK_ENGINES];
+    int     others[$];
+    int     b;
+    int     lead;
+    int     waited;
+    longint several;
+    string  where;
+
+    directed_start();
+    several = bank_check_pkg::urgent_round_robin;
+    for (int k = 0; k < 8; k++) begin
+      lead = 1 + k % 2;
+      where = $sformatf("urgent_rotation bank %0d", k);
+      scripted();
+      foreach (walkers[j]) begin
+        walkers[j] = (k * WALK_ENGINES + j) % BEARERS;
+        fill_bearer(walkers[j], 8, sn_t'({21'(rnd()), 3'(j == 0 ? k - lead : k)}));
+      end
+      wait_sent(3000, where);
+      wait_idle();
+
+      // Empty rings started in bank k hold it from before the beats
+      others.delete();
+      for (int i = 0; i < BEARERS; i++)
+        if (i < k * WALK_ENGINES || i >= (k + 1) * WALK_ENGINES) others.push_back(i);
+      others.shuffle();
+      for (int i = 0; i < HOLD_LEAD + 32; i++) begin
+        b = others[i];
+        next_sn[b] = sn_t'({21'(rnd()), 3'(k)});
+        enq_script.push_back(make_enq(b, 0));
+      end
+      track_order();
+      wait_cycles(3);
+      foreach (walkers[j]) begin
+        void'(model.window(walkers[j], base, last_sent, sendable));
+        rpt_script.push_back(make_beat(walkers[j], last_sent, 1, sn_t'(base + 1), last_sent));
+      end
+      waited = 0;
+      while (order_bearer.size() < WALK_ENGINES * 8 && waited < 1000) begin
+        wait_cycles(1);
+        waited++;
+      end
+      order_track = 0;
+      if (order_bearer.size() != WALK_ENGINES * 8)
+        fail($sformatf("%s: %0d retransmissions, expected %0d", where, order_bearer.size(), WALK_ENGINES * 8));
+      wait_scripts(1000, where);
+      drain(where, 1);
+    end
+    report_grants("urgent_rotation");
+    if (grants_observed() && bank_check_pkg::urgent_round_robin == several)
+      fail("urgent_rotation: no bank saw several urgent walks at once, so the case was not reached");
+    check_counters("urgent_rotation");
+  endtask
+
+  // Round robin among urgent walks. Enqueue writes bank k every cycle while three beats
+  // follow one another: walk A starts two banks before k, and B and C start at k. B reaches
+  // k first and is granted alone once urgent, and A and C turn urgent together a cycle later.
+  // The bank must then grant whichever of them comes first from the engine after B's. Only
+  // the SNs in bank k hit, so the retransmissions leave in the bank's grant order. The ranges
+  // are 3, 1 and 2 SNs long, so the rise of WALK_CHECKS_n tells which engine walked which.
+  localparam int POINTER_BANKS = 8;
+  localparam int POINTER_START[WALK_ENGINES] = '{-2, 0, 0};
+  localparam int POINTER_LENGTH[WALK_ENGINES] = '{3, 1, 2};
+
+  function automatic string walk_names(int walks[$]);
+    string names;
+    names = "";
+    foreach (walks[i]) names = {names, walks[i] == 0 ? "A" : walks[i] == 1 ? "B" : "C"};
+    return names;
+  endfunction
+
+  task automatic test_urgent_pointer();
+    sn_t       base;
+    sn_t       last_sent;
+    int        sendable;
+    int        walkers[WALK_ENGINES];
+    int        others[$];
+    int        order[POINTER_BANKS][$];
+    int        expected[$];
+    int        engine[WALK_ENGINES];
+    int        rise;
+    int        walk;
+    int        second;
+    int        b;
+    int        waited;
+    longint    beats;
+    bit [31:0] checks_start[16];
+    bit [31:0] checks_end[16];
+    string     where;
+
+    directed_start();
+    foreach (checks_start[n]) checks_start[n] = 0;
+    for (int n = 0; n < WALK_ENGINES; n++) reg_read(6'(REG_WALK_CHECKS + n), checks_start[n]);
+
+    for (int k = 0; k < POINTER_BANKS; k++) begin
+      where = $sformatf("urgent_pointer bank %0d", k);
+      scripted();
+      foreach (walkers[j]) begin
+        walkers[j] = k * WALK_ENGINES + j;
+        next_sn[walkers[j]] = sn_t'({21'(rnd()), 3'(k + POINTER_START[j])});
+        for (int i = 0; i < POINTER_LENGTH[j]; i++)
+          enq_script.push_back(make_enq(walkers[j], next_sn[walkers[j]][2:0] != 3'(k)));
+      end
+      wait_sent(3000, where);
+      wait_idle();
+
+      // Empty rings started in bank k hold it from before the beats
+      others.delete();
+      for (int i = 0; i < BEARERS; i++)
+        if (i < k * WALK_ENGINES || i >= (k + 1) * WALK_ENGINES) others.push_back(i);
+      others.shuffle();
+      for (int i = 0; i < HOLD_LEAD + 16; i++) begin
+        b = others[i];
+        next_sn[b] = sn_t'({21'(rnd()), 3'(k)});
+        enq_script.push_back(make_enq(b, 0));
+      end
+      track_order();
+      wait_cycles(3);
+      beats = n_rpt;
+      foreach (walkers[j]) begin
+        void'(model.window(walkers[j], base, last_sent, sendable));
+        rpt_script.push_back(make_beat(walkers[j], last_sent, 1, sn_t'(base + 1), last_sent));
+      end
+
+      // The walks meet as planned only when the beats are taken in consecutive cycles
+      waited = 0;
+      while (n_rpt == beats && waited < 100) begin
+        wait_cycles(1);
+        waited++;
+      end
+      wait_cycles(WALK_ENGINES - 1);
+      if (n_rpt != beats + WALK_ENGINES)
+        fail($sformatf("%s: %0d beats taken in the %0d cycles from the first, so the walks did not meet",
+                       where, n_rpt - beats, WALK_ENGINES));
+
+      waited = 0;
+      while (order_bearer.size() < WALK_ENGINES && waited < 300) begin
+        wait_cycles(1);
+        waited++;
+      end
+      order_track = 0;
+      if (order_bearer.size() != WALK_ENGINES)
+        fail($sformatf("%s: %0d retransmissions, expected %0d", where, order_bearer.size(), WALK_ENGINES));
+      foreach (order_bearer[i])
+        foreach (walkers[j]) if (order_bearer[i] == walkers[j]) order[k].push_back(j);
+      wait_scripts(1000, where);
+      drain(where, 1);
+    end
+
+    // Engine of each walk
+    check_registers("urgent_pointer", checks_end);
+    foreach (engine[j]) engine[j] = -1;
+    for (int n = 0; n < 16; n++) begin
+      rise = int'(checks_end[n] - checks_start[n]);
+      if (rise == 0) continue;
+      walk = -1;
+      foreach (engine[j]) if (rise == POINTER_BANKS * POINTER_LENGTH[j] && engine[j] < 0) walk = j;
+      if (walk < 0) begin
+        fail($sformatf("urgent_pointer: WALK_CHECKS_%0d rose by %0d, which is no one walk's checks", n, rise));
+        return;
+      end
+      engine[walk] = n;
+    end
+    foreach (engine[j]) if (engine[j] < 0) begin
+      fail($sformatf("urgent_pointer: no walk engine made the checks of walk %s", walk_names('{j})));
+      return;
+    end
+    $display("INFO urgent_pointer: walks A, B and C on engines %0d, %0d and %0d", engine[0], engine[1], engine[2]);
+
+    // B first, then the first of A and C from the engine after B's
+    second = -1;
+    for (int i = 1; i <= WALK_ENGINES && second < 0; i++)
+      foreach (engine[j]) if (j != 1 && engine[j] == (engine[1] + i) % WALK_ENGINES) second = j;
+    expected = '{1, second, 2 - second};
+    if (engine[second] > engine[2 - second])
+      $display("INFO urgent_pointer: walk %s goes before a lower engine, so a fixed order would fail", walk_names('{second}));
+    for (int k = 0; k < POINTER_BANKS; k++)
+      if (order[k] != expected)
+        fail($sformatf("urgent_pointer bank %0d: retransmissions in the order %s, expected %s", k,
+                       walk_names(order[k]), walk_names(expected)));
+  endtask
+
+  // Round robin among urgent walks from each position of the pointer. Enqueue writes bank k
+  // every cycle, as in urgent_pointer, through three rounds at k:
+  //   lone  X starts at k and is granted alone once urgent, then Y (from k - 1) and Z
+  //         (at k) turn urgent together two cycles later
+  //   wrap  W keeps off bank k while P (from k - 1) and Q (at k) turn urgent together
+  //   pair  P and Q as in wrap, with no third walk
+  // Nothing but these walks is granted at k, so the wrap and pair rounds start from the
+  // pointer that the last grant at k of the round before left. When the lowest idle engine
+  // takes each walk, the pairs meet on engines 1 and 2 with the pointer at engine 1, on
+  // engines 1 and 2 with it at engine 0, and on engines 0 and 1 with it at engine 0.
+  localparam int TURNED_ROUNDS = 3;
+  localparam int TURNED_WALKS[TURNED_ROUNDS] = '{3, 3, 2};
+  localparam int TURNED_LONE[TURNED_ROUNDS] = '{0, -1, -1};
+  localparam int TURNED_START[TURNED_ROUNDS][WALK_ENGINES] = '{'{0, -1, 0}, '{1, -1, 0}, '{-1, 0, 0}};
+  localparam int TURNED_LENGTH[TURNED_ROUNDS][WALK_ENGINES] = '{'{3, 2, 1}, '{4, 2, 1}, '{2, 1, 0}};
+  localparam string TURNED_NAME[TURNED_ROUNDS] = '{"lone", "wrap", "pair"};
+
+  function automatic string engine_list(int engines[$]);
+    string names;
+    names = "";
+    foreach (engines[i]) names = {names, i == 0 ? "" : " ", $sformatf("%0d", engines[i])};
+    return names;
+  endfunction
+
+  task automatic test_urgent_pointer_turned();
+    sn_t       base;
+    sn_t       last_sent;
+    int        sendable;
+    int        bearers[$];
+    int        walkers[WALK_ENGINES];
+    int        walks;
+    int        engine[WALK_ENGINES];
+    int        meeting[$];
+    int        order[$];
+    int        expected[$];
+    int        last_engine;
+    int        pointer;
+    int        lone;
+    int        rise;
+    int        hits;
+    int        walk;
+    int        b;
+    int        waited;
+    bit        known;
+    longint    beats;
+    longint    counted;
+    bit [31:0] checks_before[WALK_ENGINES];
+    bit [31:0] checks_after[WALK_ENGINES];
+    string     where;
+
+    // Quick payload reads keep each round's drain short
+    directed_start();
+    done_min = 1;
+    done_max = 8;
+    for (int n = 0; n < WALK_ENGINES - 1; n++) reg_read(6'(REG_WALK_CHECKS + n), checks_before[n]);
+    counted = model.count[C_HITS] + model.count[C_MISSES];
+
+    for (int k = 0; k < 8; k++) begin
+      last_engine = -1;
+      for (int r = 0; r < TURNED_ROUNDS; r++) begin
+        where = $sformatf("urgent_pointer_turned bank %0d %s", k, TURNED_NAME[r]);
+        walks = TURNED_WALKS[r];
+        lone = TURNED_LONE[r];
+        bearers.delete();
+        for (int i = 0; i < BEARERS; i++) bearers.push_back(i);
+        bearers.shuffle();
+
+        // Walk rings, with hits in bank k only
+        scripted();
+        for (int j = 0; j < walks; j++) begin
+          walkers[j] = bearers.pop_front();
+          next_sn[walkers[j]] = sn_t'({21'(rnd()), 3'(k + TURNED_START[r][j])});
+          for (int i = 0; i < TURNED_LENGTH[r][j]; i++)
+            enq_script.push_back(make_enq(walkers[j], next_sn[walkers[j]][2:0] != 3'(k)));
+        end
+        wait_sent(3000, where);
+        wait_idle();
+
+        // Empty rings started in bank k hold it from before the beats
+        for (int i = 0; i < HOLD_LEAD + 16; i++) begin
+          b = bearers.pop_front();
+          next_sn[b] = sn_t'({21'(rnd()), 3'(k)});
+          enq_script.push_back(make_enq(b, 0));
+        end
+        track_order();
+        wait_cycles(3);
+        beats = n_rpt;
+        for (int j = 0; j < walks; j++) begin
+          void'(model.window(walkers[j], base, last_sent, sendable));
+          rpt_script.push_back(make_beat(walkers[j], last_sent, 1, sn_t'(base + 1), last_sent));
+        end
+
+        // The walks meet as planned only when the beats are taken in consecutive cycles
+        waited = 0;
+        while (n_rpt == beats && waited < 100) begin
+          wait_cycles(1);
+          waited++;
+        end
+        wait_cycles(walks - 1);
+        known = 1;
+        if (n_rpt != beats + walks) begin
+          fail($sformatf("%s: %0d beats taken in the %0d cycles from the first, so the walks did not meet",
+                         where, n_rpt - beats, walks));
+          known = 0;
+        end
+
+        // One retransmission for each walk that reaches bank k
+        meeting.delete();
+        for (int j = 0; j < walks; j++)
+          if (TURNED_START[r][j] <= 0 && TURNED_START[r][j] + TURNED_LENGTH[r][j] > 0 && j != lone) meeting.push_back(j);
+        hits = meeting.size() + (lone >= 0 ? 1 : 0);
+        waited = 0;
+        while (order_bearer.size() < hits && waited < 300) begin
+          wait_cycles(1);
+          waited++;
+        end
+        order_track = 0;
+        order.delete();
+        foreach (order_bearer[i])
+          for (int j = 0; j < walks; j++) if (order_bearer[i] == walkers[j]) order.push_back(j);
+        if (order.size() != hits) begin
+          fail($sformatf("%s: %0d retransmissions, expected %0d", where, order.size(), hits));
+          known = 0;
+        end
+
+        // Engine of each walk, from the rise of WALK_CHECKS_n. The checks are all made by
+        // now, and the counters are read over the ring while the block drains. The last
+        // engine's counter is not read, which saves a ring access a round. It made the
+        // checks of the round that the others did not, and check_counters compares the sum
+        // of every counter with the model's at the end.
+        fork
+          begin
+            wait_scripts(1000, where);
+            drain(where, 1);
+          end
+          for (int n = 0; n < WALK_ENGINES - 1; n++) reg_read(6'(REG_WALK_CHECKS + n), checks_after[n]);
+        join
+        foreach (engine[j]) engine[j] = -1;
+        for (int n = 0; n < WALK_ENGINES; n++) begin
+          if (n < WALK_ENGINES - 1) begin
+            rise = int'(checks_after[n] - checks_before[n]);
+            checks_before[n] = checks_after[n];
+            counted += rise;
+          end else begin
+            rise = int'(model.count[C_HITS] + model.count[C_MISSES] - counted);
+            counted = model.count[C_HITS] + model.count[C_MISSES];
+          end
+          if (rise == 0) continue;
+          walk = -1;
+          for (int j = 0; j < walks; j++) if (rise == TURNED_LENGTH[r][j] && engine[j] < 0) walk = j;
+          if (walk < 0) begin
+            fail($sformatf("%s: WALK_CHECKS_%0d rose by %0d, which is no one walk's checks", where, n, rise));
+            known = 0;
+          end else begin
+            engine[walk] = n;
+          end
+        end
+        for (int j = 0; j < walks; j++) if (engine[j] < 0) begin
+          fail($sformatf("%s: no walk engine made the checks of walk %0d", where, j));
+          known = 0;
+        end
+        if (!known) begin
+          last_engine = -1;
+          continue;
+        end
+        foreach (order[i]) order[i] = engine[order[i]];
+
+        // The lone walk first, then the meeting walks from the engine after the last grant at k
+        expected.delete();
+        if (lone >= 0) begin
+          expected.push_back(engine[lone]);
+          last_engine = engine[lone];
+        end
+        if (last_engine >= 0) begin
+          pointer = (last_engine + 1) % WALK_ENGINES;
+          for (int i = 0; i < WALK_ENGINES; i++)
+            foreach (meeting[j]) if (engine[meeting[j]] == (pointer + i) % WALK_ENGINES) expected.push_back(engine[meeting[j]]);
+          if (k == 0)
+            $display("INFO %s: engines %s urgent together with the pointer at engine %0d", where,
+                     engine_list(expected[expected.size() - meeting.size():$]), pointer);
+          if (order != expected)
+            fail($sformatf("%s: retransmissions from engines %s, expected %s", where,
+                           engine_list(order), engine_list(expected)));
+        end
+        last_engine = order[$];
+      end
+    end
+    check_counters("urgent_pointer_turned");
+  endtask
+
   // Every read of a walk contended. As in bank_contention, the source writes at the full
   // rate the bank that the walk will request when each descriptor is written, but here it
   // keeps on through the whole range, for one walk over all eight banks from each bank.
@@ -3114,6 +3719,9 @@
       steer_from = -1;
       steer_write.delete();
       steer_seen = 0;
+      steer_denials = 0;
+      steer_hold_at = -1;
+      steer_eco = 1;
       steer_on = 1;
       enq_mode = ENQ_STEER;
       wait_cycles(16);
@@ -3135,6 +3743,7 @@
       end
       order_track = 0;
       steer_on = 0;
+      steer_eco = 0;
 
       if (tracked_of(b) != SIEGE_LENGTH) begin
         fail($sformatf("%s: %0d of %0d retransmissions of the walk", where, tracked_of(b), SIEGE_LENGTH));
@@ -3163,6 +3772,7 @@
         // either revision allows
         if (denials[0] < 3)
           fail($sformatf("%s: first read denied %0d times, so enqueue never held the walk's bank", where, denials[0]));
+        check_every_read_eco(where, denials, latency);
       end
       drain(where, 1);
     end
@@ -3176,6 +3786,7 @@
       $display("INFO contended_walk: longest wait %0d denials at read %0d of trial %0d, %0d of %0d reads denied at least once",
                wait_max, worst_read, worst_trial, held, reads);
     end
+    report_grants("contended_walk");
     check_counters("contended_walk");
   endtask
 
@@ -3440,6 +4051,7 @@
   // Main
   task automatic finish_run();
     $display("FIGURE cycles %0d", cycle);
+    if (grants_observed()) $display("INFO bank grants checked in %0d arbiter cycles", bank_check_pkg::arbiter_cycles);
     if (total_errors() == 0) begin
       $display("INFO %s: %0d enqueues, %0d beats, %0d egress beats (%0d retransmissions), %0d frees, %0d core resets",
                test_name, n_enq, n_rpt, n_egr, n_rtx, n_free, core_resets);
@@ -3448,8 +4060,8 @@
                test_name, model.new_phases, model.ignored_maybe);
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL %s: %0d errors (bench %0d, scoreboard %0d, stimulus %0d)",
-               test_name, total_errors(), tb_errors, model.errors, model.stimulus_errors);
+      $display("BENCH FAIL %s: %0d errors (bench %0d, scoreboard %0d, stimulus %0d, bank grants %0d)",
+               test_name, total_errors(), tb_errors, model.errors, model.stimulus_errors, bank_check_pkg::errors);
     end
     $finish;
   endtask
@@ -3536,6 +4148,10 @@
         "bank_contention": fork test_bank_contention(); join
         "contended_walk": fork test_contended_walk(); join
         "reset_arbiters": fork test_reset_arbiters(); join
+        "enqueue_share": fork test_enqueue_share(); join
+        "urgent_rotation": fork test_urgent_rotation(); join
+        "urgent_pointer": fork test_urgent_pointer(); join
+        "urgent_pointer_turned": fork test_urgent_pointer_turned(); join
         default: fail($sformatf("unknown test %s", tests[i]));
       endcase
     end
