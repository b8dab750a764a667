diff --git a/rtl/bank_arbiter.sv b/rtl/bank_arbiter.sv
index 8e2db5b..bef954d 100644
--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -23,6 +23,7 @@ module bank_arbiter
   input  logic [WALK_ENGINES-1:0][ROW_W-1:0]  walk_row,
   input  logic [WALK_ENGINES-1:0]             walk_urgent,
   input  logic [WALK_ENGINES-1:0]             walk_urgent_next,
+  input  logic                                urgent_en,
 
   output logic                                enq_grant,
   output logic                                free_grant,
@@ -53,16 +54,19 @@ module bank_arbiter
 
   // An urgent walk at this bank hides enqueue, the free unit and the walks
   // that are not urgent, so the base choice below grants an urgent walk.
-  // urgent equals |(walk_request & walk_urgent) in every cycle after the
-  // first. An engine whose next urgent flag is set is not granted in this
+  // urgent equals |(walk_request & walk_urgent) in every cycle after one
+  // in which URGENT_EN is 1, and is clear after one in which it is 0. An
+  // engine whose next urgent flag is set is not granted in this
   // cycle, so its next request is the one it holds now, and the request
   // flops stand in for their next values. The register holds the term
   // inverted, because the kit's scan flops have only an inverted output,
   // and that output then drives the request gates.
   assign urgent_next = |(walk_request & walk_urgent_next);
 
+  // While URGENT_EN is 0 the term stays clear, so the bank grants in the
+  // base order. The engines' counts and flags run either way.
   always_ff @(posedge clk) begin
-    urgent_n <= !urgent_next;
+    urgent_n <= !(urgent_next && urgent_en);
   end
 
   assign urgent = !urgent_n;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 02c01d6..49dc8a8 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -23,7 +23,8 @@ module reg_file #(
   input  logic [W-1:0] ev_walk_miss,
   input  logic [W-1:0] ev_walk_check,
   output logic         cfg_rtx_en,
-  output logic         cfg_free_en
+  output logic         cfg_free_en,
+  output logic         cfg_urgent_en
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5752_4D31;
@@ -40,6 +41,7 @@ module reg_file #(
 
   logic        write;
   logic [1:0]  ctrl;
+  logic        urgent_en;
   logic [31:0] scratch;
   logic [COUNTERS-1:0][31:0] count;
   logic [2:0]  increment [COUNTERS];
@@ -73,8 +75,19 @@ module reg_file #(
     end
   end
 
-  assign cfg_rtx_en  = ctrl[0];
-  assign cfg_free_en = ctrl[1];
+  // URGENT_EN may change while traffic runs, so it has a register of its
+  // own beside the other two bits
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      urgent_en <= 1'b0;
+    end else if (write && acc_addr == ADDR_CTRL) begin
+      urgent_en <= acc_wdata[2];
+    end
+  end
+
+  assign cfg_rtx_en    = ctrl[0];
+  assign cfg_free_en   = ctrl[1];
+  assign cfg_urgent_en = urgent_en;
 
   // Counter events
   assign increment[0] = 3'(ev_enq);
@@ -125,7 +138,7 @@ module reg_file #(
     acc_rdata = '0;
     case (acc_addr)
       ADDR_ID:      acc_rdata = ID_VALUE;
-      ADDR_CTRL:    acc_rdata = {30'd0, ctrl};
+      ADDR_CTRL:    acc_rdata = {29'd0, urgent_en, ctrl};
       ADDR_SCRATCH: acc_rdata = scratch;
       default: begin
         for (int i = 0; i < COUNTERS; i++) begin
diff --git a/rtl/wishram.sv b/rtl/wishram.sv
index 1d72111..c6dce75 100644
--- a/rtl/wishram.sv
+++ b/rtl/wishram.sv
@@ -76,6 +76,7 @@ module wishram
   // configuration
   logic cfg_rtx_en;
   logic cfg_free_en;
+  logic cfg_urgent_en;
 
   // enqueue
   logic [BANKS-1:0]    enq_bank_request;
@@ -390,6 +391,7 @@ module wishram
       .walk_row    (walk_bank_row),
       .walk_urgent (walk_urgent),
       .walk_urgent_next(walk_urgent_next),
+      .urgent_en   (cfg_urgent_en),
       .enq_grant   (enq_bank_grant[k]),
       .free_grant  (free_bank_grant[k]),
       .walk_grant  (bank_walk_grant[k]),
@@ -562,7 +564,8 @@ module wishram
     .ev_walk_miss  (walk_miss),
     .ev_walk_check (walk_check_event),
     .cfg_rtx_en    (cfg_rtx_en),
-    .cfg_free_en   (cfg_free_en)
+    .cfg_free_en   (cfg_free_en),
+    .cfg_urgent_en (cfg_urgent_en)
   );
 
 endmodule
