diff -ruN orig/rtl/fxc.sv tree/rtl/fxc.sv
--- orig/rtl/fxc.sv
+++ tree/rtl/fxc.sv
@@ -240,6 +240,7 @@
   fxc_ingest u_ingest (
     .clk                 (core_clk),
     .rst                 (unit_rst),
+    .core_rst            (core_rst),
     .test_en             (scan_mode),
     .west_valid          (west_valid),
     .west_channel        (west_channel),
diff -ruN orig/rtl/fxc_accum.sv tree/rtl/fxc_accum.sv
--- orig/rtl/fxc_accum.sv
+++ tree/rtl/fxc_accum.sv
@@ -55,17 +55,19 @@
   end
 
   // UPDATE QUEUE
-  // Two entries cover the worst arrival pattern allowed, one update a cycle and two in any
-  // four cycles.
-  logic         queue_load    [2];
-  logic         queue_gclk    [2];
-  logic         queue_set     [2];
-  logic [7:0]   queue_addr    [2];
-  logic [127:0] queue_data    [2];
-  logic         queue_clip    [2];
+  // Three entries hold every arrival pattern of the scheduler, with the longest wait from upd_valid
+  // to the write 8 cycles (scripts/update_queue.py explores them all). The head is always entry 0,
+  // so the bank address comes straight from a register.
+  localparam int DEPTH = 3;
+
+  logic         queue_load    [DEPTH];
+  logic         queue_gclk    [DEPTH];
+  logic         queue_set     [DEPTH];
+  logic [7:0]   queue_addr    [DEPTH];
+  logic [127:0] queue_data    [DEPTH];
+  logic         queue_clip    [DEPTH];
   logic [1:0]   queue_count;
-  logic         queue_write;
-  logic         queue_read;
+  logic [1:0]   queue_tail;
   logic         head_set;
   logic [7:0]   head_addr;
   logic [127:0] head_data;
@@ -93,19 +95,27 @@
   logic         write_clip;
 
   assign accept    = upd_valid & ~flush;
-  assign head_set  = queue_set[queue_read];
-  assign head_addr = queue_addr[queue_read];
-  assign head_data = queue_data[queue_read];
-  assign head_clip = queue_clip[queue_read];
+  assign head_set  = queue_set[0];
+  assign head_addr = queue_addr[0];
+  assign head_data = queue_data[0];
+  assign head_clip = queue_clip[0];
   assign issue     = (queue_count != 2'd0) & ~(write_valid & (write_set == head_set));
+  assign queue_tail = issue ? queue_count - 2'd1 : queue_count;
 
-  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
+    logic         shift;
     logic         entry_set;
     logic [7:0]   entry_addr;
     logic [127:0] entry_data;
     logic         entry_clip;
 
-    assign queue_load[entry] = accept & (queue_write == 1'(entry));
+    // On an issue every entry takes the one behind it, and the update lands behind the last.
+    if (entry == DEPTH - 1) begin : g_end
+      assign shift = 1'b0;
+    end else begin : g_shift
+      assign shift = issue & (queue_count > 2'(entry + 1));
+    end
+    assign queue_load[entry] = shift | accept & (queue_tail == 2'(entry));
 
     fxc_clock_gate u_gate (
       .clk     (clk),
@@ -114,11 +124,20 @@
       .gclk    (queue_gclk[entry])
     );
 
-    always_ff @(posedge queue_gclk[entry]) begin
-      entry_set  <= upd_set;
-      entry_addr <= upd_addr;
-      entry_data <= upd_data;
-      entry_clip <= upd_clip;
+    if (entry == DEPTH - 1) begin : g_last
+      always_ff @(posedge queue_gclk[entry]) begin
+        entry_set  <= upd_set;
+        entry_addr <= upd_addr;
+        entry_data <= upd_data;
+        entry_clip <= upd_clip;
+      end
+    end else begin : g_inner
+      always_ff @(posedge queue_gclk[entry]) begin
+        entry_set  <= shift ? queue_set[entry + 1]  : upd_set;
+        entry_addr <= shift ? queue_addr[entry + 1] : upd_addr;
+        entry_data <= shift ? queue_data[entry + 1] : upd_data;
+        entry_clip <= shift ? queue_clip[entry + 1] : upd_clip;
+      end
     end
 
     assign queue_set[entry]  = entry_set;
@@ -128,15 +147,13 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst | flush) begin
-      queue_count <= '0;
-      queue_write <= 1'b0;
-      queue_read  <= 1'b0;
-    end else begin
-      queue_count <= queue_count + 2'(accept) - 2'(issue);
-      queue_write <= queue_write ^ accept;
-      queue_read  <= queue_read ^ issue;
-    end
+    if (rst | flush) queue_count <= '0;
+    else             queue_count <= queue_tail + 2'(accept);
+  end
+
+  // No update may arrive while every entry is full.
+  always_ff @(posedge clk) begin
+    if (!rst && !flush) assert (!(accept && queue_tail == 2'(DEPTH)));
   end
 
   assign upd_busy = (queue_count != 2'd0) | capture_valid | merge_valid | write_valid;
@@ -149,14 +166,21 @@
   logic [7:0]   drain_addr;
   logic         drain_port_free;
   logic         drain_conflict;
+  logic         queued_conflict;
   logic         drain_take;
   logic         drain_erase;
   logic         drain_gclk;
 
   assign drain_port_free = ~(write_valid & (write_set == drn_set))
                          & ~((queue_count != 2'd0) & (head_set == drn_set));
-  assign drain_conflict  = ((queue_count == 2'd2) & (queue_set[~queue_read] == drn_set)
-                                                   & (queue_addr[~queue_read] == drn_addr))
+  always_comb begin
+    queued_conflict = 1'b0;
+    for (int entry = 1; entry < DEPTH; entry++)
+      queued_conflict |= (queue_count > 2'(entry)) & (queue_set[entry] == drn_set)
+                         & (queue_addr[entry] == drn_addr);
+  end
+
+  assign drain_conflict  = queued_conflict
                          | (capture_valid & (capture_set == drn_set) & (capture_addr == drn_addr))
                          | (merge_valid & (merge_set == drn_set) & (merge_addr == drn_addr));
   assign drn_ready       = ~flush & ~drain_pending & drain_port_free & ~drain_conflict;
@@ -233,9 +257,8 @@
   // READ-MODIFY-WRITE PIPELINE
   // The bank's read data goes straight into a register and its write data comes straight from
   // one, because synthesis does not see the macro's access and setup times and would otherwise
-  // leave too little of the cycle for them. The write lands three cycles after the read. With
-  // one update a cycle and two in any four cycles that is at most 7 cycles after upd_valid,
-  // inside the 8 that the scheduler allows.
+  // leave too little of the cycle for them. The write lands three cycles after the read, at
+  // most 8 cycles after upd_valid with the queue's longest wait, which the scheduler allows for.
   logic         capture_gclk;
   logic         merge_gclk;
   logic         write_gclk;
diff -ruN orig/rtl/fxc_ingest.sv tree/rtl/fxc_ingest.sv
--- orig/rtl/fxc_ingest.sv
+++ tree/rtl/fxc_ingest.sv
@@ -4,6 +4,7 @@
 (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     core_rst,               // stream stage, not soft clear
   input  logic                     test_en,
 
   // STREAM
@@ -214,8 +215,10 @@
 
   assign match = use_shadow ? shadow_held : active_held;
 
+  // The stream stage leaves reset only with the core, so that a beat 0 in the soft clear's first
+  // cycle reaches the middle stage and is refused there.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (core_rst) begin
       middle_beat0 <= 1'b0;
       middle_follows <= 1'b0;
     end else begin
