--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -1,7 +1,11 @@
-// One per descriptor bank, placed beside it. Enqueue writes first, then the
-// free unit reads, then the walk engines in round-robin order. Requests come
+// One per descriptor bank, placed beside it. A walk that is urgent (denied
+// three times) goes first. Otherwise enqueue writes first, then the free unit
+// reads, then the walk engines in round-robin order. Requests come
 // straight from the requesters' flops and the grants go back in the same
 // cycle, so nothing but the choice and the row select sits in this path.
+// The bank's urgent term is a register, set a cycle ahead from the walk
+// requests and the engines' next urgent flags, so one gate stands between
+// it and each request.
 module bank_arbiter
   import wishram_pkg::*;
 #(
@@ -17,9 +21,14 @@
   input  logic [ROW_W-1:0]                    free_row,
   input  logic [WALK_ENGINES-1:0]             walk_request,
   input  logic [WALK_ENGINES-1:0][ROW_W-1:0]  walk_row,
+  input  logic [WALK_ENGINES-1:0]             walk_urgent,
+  input  logic [WALK_ENGINES-1:0]             walk_urgent_next,
 
+  output logic                                enq_grant,
   output logic                                free_grant,
   output logic [WALK_ENGINES-1:0]             walk_grant,
+  output logic                                free_seen,
+  output logic [WALK_ENGINES-1:0]             walk_seen,
 
   output logic                                ram_ce,
   output logic                                ram_we,
@@ -27,6 +36,14 @@
   output logic [DESC_W-1:0]                   ram_wdata
 );
 
+  // urgent walks
+  logic                    urgent;
+  logic                    urgent_n;
+  logic                    urgent_next;
+  logic                    enq_active;
+  logic                    free_active;
+  logic [WALK_ENGINES-1:0] walk_active;
+
   // walks at or after the round-robin pointer
   logic [WALK_ENGINES-1:0] turn;
   logic [WALK_ENGINES-1:0] later;
@@ -34,11 +51,36 @@
   logic                    walk_open;
   logic [ROW_W-1:0]        walk_addr;
 
-  assign later = walk_request & turn;
-  assign choice = later != '0 ? later & (~later + 1'b1) : walk_request & (~walk_request + 1'b1);
-  assign walk_open = !enq_request && !free_request;
+  // An urgent walk at this bank hides enqueue, the free unit and the walks
+  // that are not urgent, so the base choice below grants an urgent walk.
+  // urgent equals |(walk_request & walk_urgent) in every cycle after the
+  // first. An engine whose next urgent flag is set is not granted in this
+  // cycle, so its next request is the one it holds now, and the request
+  // flops stand in for their next values. The register holds the term
+  // inverted, because the kit's scan flops have only an inverted output,
+  // and that output then drives the request gates.
+  assign urgent_next = |(walk_request & walk_urgent_next);
+
+  always_ff @(posedge clk) begin
+    urgent_n <= !urgent_next;
+  end
+
+  assign urgent = !urgent_n;
+
+  assign enq_active = enq_request && !urgent;
+  assign free_active = free_request && !urgent;
+  assign walk_active = walk_request & (walk_urgent | {WALK_ENGINES{!urgent}});
+
+  // requests as the choice saw them
+  assign enq_grant = enq_active;
+  assign free_seen = free_active;
+  assign walk_seen = walk_active;
+
+  assign later = walk_active & turn;
+  assign choice = later != '0 ? later & (~later + 1'b1) : walk_active & (~walk_active + 1'b1);
+  assign walk_open = !enq_active && !free_active;
 
-  assign free_grant = free_request && !enq_request;
+  assign free_grant = free_active && !enq_active;
   assign walk_grant = walk_open ? choice : '0;
 
   always_comb begin
@@ -49,9 +91,9 @@
   end
 
   // macro pins
-  assign ram_ce = enq_request || free_request || walk_request != '0;
-  assign ram_we = enq_request;
-  assign ram_addr = enq_request ? enq_row : free_request ? free_row : walk_addr;
+  assign ram_ce = enq_active || free_active || walk_active != '0;
+  assign ram_we = enq_active;
+  assign ram_addr = enq_active ? enq_row : free_active ? free_row : walk_addr;
   assign ram_wdata = enq_wdata;
 
   // pointer moves past the granted walk
--- a/rtl/enq_unit.sv
+++ b/rtl/enq_unit.sv
@@ -2,7 +2,8 @@
 // E0 checks its ring against occ plus a same-bearer write still in E1, and
 // holds on a full ring. E1 is the bank request flop: at the end of E1 the
 // descriptor is written to its bank, the tail SN to ctx_enq, occ rises and
-// the descriptor enters the egress buffer, unless that buffer is full.
+// the descriptor enters the egress buffer, unless that buffer is full or the
+// bank is taken by an urgent walk. A write that is not done stays in E1.
 module enq_unit
   import wishram_pkg::*;
 (
@@ -19,8 +20,9 @@
   output logic [BANKS-1:0]    bank_request,
   output logic [ROW_W-1:0]    bank_row,
   output logic [DESC_W-1:0]   bank_wdata,
+  input  logic [BANKS-1:0]    bank_grant,
 
-  output logic                write,
+  output logic                write_done,
   output logic [BEARER_W-1:0] write_bearer,
   output logic [SN_W-1:0]     write_sn,
 
@@ -50,6 +52,7 @@
   // E1 stage
   logic          stage_valid;
   tagged_t       stage_entry;
+  logic          write;
   logic          stage_free;
   logic          stage_valid_next;
   logic          write_next;
@@ -64,7 +67,7 @@
   assign head_occ = occ[head_bearer];
   assign same_bearer = stage_valid && stage_entry.bearer == head_bearer;
   assign room = same_bearer ? head_occ < COUNT_W'(RING_DEPTH - 1) : head_occ < COUNT_W'(RING_DEPTH);
-  assign stage_free = !stage_valid || write;
+  assign stage_free = !stage_valid || write_done;
   assign advance = head_valid && room && stage_free;
 
   // skid buffer
@@ -105,7 +108,8 @@
   end
 
   // E1 request flop
-  assign stage_valid_next = advance || (stage_valid && !write);
+  assign write_done = write && (bank_request & ~bank_grant) == '0;
+  assign stage_valid_next = advance || (stage_valid && !write_done);
   assign write_next = stage_valid_next && new_room;
   assign bank_next = advance ? head_entry.desc[2:0] : stage_entry.desc[2:0];
 
--- a/rtl/free_unit.sv
+++ b/rtl/free_unit.sv
@@ -23,6 +23,7 @@
   output logic [BANKS-1:0]                bank_request,
   output logic [ROW_W-1:0]                bank_row,
   input  logic [BANKS-1:0]                bank_grant,
+  input  logic [BANKS-1:0]                bank_seen,
   input  logic [BANKS-1:0][PTR_W-1:0]     bank_pointer,
 
   output logic                            grant,
@@ -296,9 +297,11 @@
     end
   end
 
+  // The bank comes from the request as the arbiters saw it, so the request
+  // flop drives only the arbiters. In a granted cycle the two are equal.
   always_ff @(posedge clk) begin
     if (granted) begin
-      read_bank <= bank_request;
+      read_bank <= bank_seen;
     end
   end
 
--- a/rtl/walk_engine.sv
+++ b/rtl/walk_engine.sv
@@ -4,6 +4,10 @@
 // FIFO writer when the hit queue is empty, else it waits in the queue. A
 // request is raised only while the queue and the reads in flight leave room
 // for every one of them to hit, so a full FIFO stops the engine without loss.
+// After three denials in a row the engine raises urgent, which puts it ahead
+// of enqueue and the free unit at its bank until it is granted. The next
+// urgent flag also goes out, so that each bank can register its urgent term
+// a cycle ahead.
 module walk_engine
   import wishram_pkg::*;
 (
@@ -17,7 +21,10 @@
   output logic [BANKS-1:0]              bank_request,
   output logic [ROW_W-1:0]              bank_row,
   input  logic [BANKS-1:0]              bank_grant,
+  input  logic [BANKS-1:0]              bank_seen,
   input  logic [BANKS-1:0][DESC_W-1:0]  bank_rdata,
+  output logic                          urgent,
+  output logic                          urgent_next,
 
   output logic                          offer_valid,
   output tagged_t                       offer,
@@ -36,6 +43,10 @@
   logic [SLOT_W-1:0]     remaining;
   logic                  request_valid;
 
+  // denials in a row
+  logic [1:0]            denials;
+  logic [1:0]            denials_next;
+
   // read pipeline
   logic                  read_valid;
   logic [BANKS-1:0]      read_bank;
@@ -102,6 +113,28 @@
     bank_row <= {start ? start_range.bearer : bearer, sn_next[4:3]};
   end
 
+  // denial count and urgent flag
+  always_comb begin
+    denials_next = denials;
+    urgent_next = urgent;
+    if (rst || granted) begin
+      denials_next = '0;
+      urgent_next = 1'b0;
+    end else if (request_valid) begin
+      if (denials != 2'd3) begin
+        denials_next = denials + 2'd1;
+      end
+      if (denials == 2'd2) begin
+        urgent_next = 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    denials <= denials_next;
+    urgent <= urgent_next;
+  end
+
   // read and check stages
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -121,8 +154,10 @@
   end
 
   always_ff @(posedge clk) begin
+    // The bank comes from the request as the arbiters saw it, so the request
+    // flop drives only the arbiters. In a granted cycle the two are equal.
     if (granted) begin
-      read_bank <= bank_request;
+      read_bank <= bank_seen;
       read_sn <= request_sn;
     end
     if (read_valid) begin
--- a/rtl/wishram.sv
+++ b/rtl/wishram.sv
@@ -81,6 +81,7 @@
   logic [BANKS-1:0]    enq_bank_request;
   logic [ROW_W-1:0]    enq_bank_row;
   logic [DESC_W-1:0]   enq_bank_wdata;
+  logic [BANKS-1:0]    enq_bank_grant;
   logic                enq_write;
   logic [BEARER_W-1:0] enq_write_bearer;
   logic [SN_W-1:0]     enq_write_sn;
@@ -136,6 +137,9 @@
   logic [W-1:0][BANKS-1:0]           walk_bank_request;
   logic [W-1:0][ROW_W-1:0]           walk_bank_row;
   logic [W-1:0][BANKS-1:0]           walk_bank_grant;
+  logic [W-1:0][BANKS-1:0]           walk_bank_seen;
+  logic [W-1:0]                      walk_urgent;
+  logic [W-1:0]                      walk_urgent_next;
   logic [W-1:0]                      walk_offer_valid;
   tagged_t [W-1:0]                   walk_offer;
   logic [W-1:0]                      walk_offer_taken;
@@ -148,7 +152,9 @@
   logic [BANKS-1:0][DESC_W-1:0]      bank_rdata;
   logic [BANKS-1:0][PTR_W-1:0]       bank_pointer;
   logic [BANKS-1:0][W-1:0]           bank_walk_grant;
+  logic [BANKS-1:0][W-1:0]           bank_walk_seen;
   logic [BANKS-1:0]                  free_bank_grant;
+  logic [BANKS-1:0]                  free_bank_seen;
 
   // retransmit FIFO and egress
   logic                fifo_write;
@@ -185,7 +191,8 @@
     .bank_request(enq_bank_request),
     .bank_row    (enq_bank_row),
     .bank_wdata  (enq_bank_wdata),
-    .write       (enq_write),
+    .bank_grant  (enq_bank_grant),
+    .write_done  (enq_write),
     .write_bearer(enq_write_bearer),
     .write_sn    (enq_write_sn),
     .busy_banks  (enq_busy_banks),
@@ -322,12 +329,15 @@
   for (genvar w = 0; w < W; w++) begin : u_walk
 
     logic [BANKS-1:0] grant;
+    logic [BANKS-1:0] seen;
 
     for (genvar k = 0; k < BANKS; k++) begin : bank
       assign grant[k] = bank_walk_grant[k][w];
+      assign seen[k] = bank_walk_seen[k][w];
     end
 
     assign walk_bank_grant[w] = grant;
+    assign walk_bank_seen[w] = seen;
 
     walk_engine u_engine (
       .clk         (clk),
@@ -338,7 +348,10 @@
       .bank_request(walk_bank_request[w]),
       .bank_row    (walk_bank_row[w]),
       .bank_grant  (walk_bank_grant[w]),
+      .bank_seen   (walk_bank_seen[w]),
       .bank_rdata  (bank_rdata),
+      .urgent      (walk_urgent[w]),
+      .urgent_next (walk_urgent_next[w]),
       .offer_valid (walk_offer_valid[w]),
       .offer       (walk_offer[w]),
       .offer_taken (walk_offer_taken[w]),
@@ -375,8 +388,13 @@
       .free_row    (free_bank_row),
       .walk_request(walk_request),
       .walk_row    (walk_bank_row),
+      .walk_urgent (walk_urgent),
+      .walk_urgent_next(walk_urgent_next),
+      .enq_grant   (enq_bank_grant[k]),
       .free_grant  (free_bank_grant[k]),
       .walk_grant  (bank_walk_grant[k]),
+      .free_seen   (free_bank_seen[k]),
+      .walk_seen   (bank_walk_seen[k]),
       .ram_ce      (ram_ce),
       .ram_we      (ram_we),
       .ram_addr    (ram_addr),
@@ -462,6 +480,7 @@
     .bank_request(free_bank_request),
     .bank_row    (free_bank_row),
     .bank_grant  (free_bank_grant),
+    .bank_seen   (free_bank_seen),
     .bank_pointer(bank_pointer),
     .grant       (free_grant),
     .grant_bearer(free_grant_bearer),
