diff --git a/designs/fxc.json b/designs/fxc.json
index d7a2c42..06256ea 100644
--- a/designs/fxc.json
+++ b/designs/fxc.json
@@ -70,7 +70,8 @@
       "+test=malformed",
       "+test=config",
       "+test=numerics",
-      "+test=boundaries"
+      "+test=boundaries",
+      "+test=saturation"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/fxc_tb.sv b/tb/fxc_tb.sv
index 0ef9b82..2f519ea 100644
--- a/tb/fxc_tb.sv
+++ b/tb/fxc_tb.sv
@@ -95,7 +95,7 @@ module fxc_tb;
     @(posedge apb_clk);
     if (early) begin
       apb_transfer(0, 1'b0, REG_STATUS, '0, rdata, err, waits);
-      if (err || rdata[0] !== 1'b1)
+      if (err || rdata[0] !== 1'b1 || rdata[4] !== 1'b0)
         fail($sformatf("STATUS set up 2 apb_clk cycles after core reset: %h, PSLVERR %0d", rdata, err));
       apb_transfer(0, 1'b1, REG_INSTANCE, instance_value, rdata, err, waits);
       if (err)
@@ -116,8 +116,8 @@ module fxc_tb;
       fail("no stream or chain traffic in the first cycles after core reset");
     if (!early) begin
       apb_transfer(0, 1'b0, REG_STATUS, '0, rdata, err, waits);
-      if (err || rdata[0] !== 1'b1)
-        fail($sformatf("STATUS %h right after core reset, clearing expected", rdata));
+      if (err || rdata[0] !== 1'b1 || rdata[4] !== 1'b0)
+        fail($sformatf("STATUS %h right after core reset, clearing and no saturation expected", rdata));
     end
     read_reset_value(REG_CTRL, ctrl_value, ctrl_value);
     read_reset_value(REG_INSTANCE, instance_value, instance_value);
@@ -201,7 +201,7 @@ module fxc_tb;
     power_up();
     case (test_name)
       "workload", "coarse_rate", "zoom_rate", "core_reset", "apb_reset", "soft_clear",
-      "backpressure", "malformed", "config", "boundaries":
+      "backpressure", "malformed", "config", "boundaries", "saturation":
         run_case(test_name);
       "numerics": begin
         run_case("scaler");
diff --git a/tb/fxc_tb_common.svh b/tb/fxc_tb_common.svh
index 50a83e7..31df088 100644
--- a/tb/fxc_tb_common.svh
+++ b/tb/fxc_tb_common.svh
@@ -75,7 +75,7 @@ localparam logic [11:0] REG_DROPS = 12'h00C;
 localparam logic [11:0] REG_INSTANCE = 12'h010;
 localparam logic [11:0] REG_ZOOM = 12'h014;
 localparam logic [11:0] REG_TABLE = 12'h100;
-localparam logic [31:0] ID_VALUE = 32'h4658_4301;
+localparam logic [31:0] ID_VALUE = 32'h4658_4302;
 
 // SCRIPT OPERATIONS
 localparam int OP_END = 0;
@@ -97,6 +97,7 @@ localparam int OP_WAIT_CLEAR = 15;
 localparam int OP_FIGURE = 16;
 localparam int OP_NOTE = 17;
 localparam int OP_AFTER_RELEASE = 18;
+localparam int OP_DRAIN_STATUS = 19;
 
 localparam int SCRIPT_LINES = 8192;
 localparam int POOL_LINES = 8192;
@@ -104,6 +105,7 @@ localparam int EXPECT_LINES = 32768;
 localparam int WAIT_LIMIT = 40000;     // cycles any wait of the script may take
 localparam int CYCLE_LIMIT = 400000;   // watchdog of a whole run
 localparam int DRAIN_BUDGET = 6000;
+localparam int DRAIN_POLLS = 400;      // STATUS reads while a drain runs
 
 logic [199:0] script [SCRIPT_LINES];
 logic [127:0] pool [POOL_LINES];
@@ -538,6 +540,28 @@ task automatic poll_clear(input int p);
   apb_hold[p] = 1'b0;
 endtask
 
+// The read that first shows drain_busy low is the one checked, since the saturation flag of the
+// drained set is final by then.
+task automatic poll_drain(input int p, input logic [31:0] want, input logic [31:0] mask);
+  logic [31:0] rdata;
+  bit err;
+  int waits;
+  int polls = 0;
+  apb_hold[p] = 1'b1;
+  do begin
+    apb_transfer(p, 1'b0, REG_STATUS, '0, rdata, err, waits);
+    polls++;
+  end while (rdata[3] && !err && polls < DRAIN_POLLS);
+  if (err || rdata[3])
+    fail($sformatf("APB %0d: STATUS.drain_busy still set after %0d reads", p, polls));
+  else if ((rdata & mask) !== (want & mask))
+    fail($sformatf("APB %0d: STATUS reads %h as the drain ends, expected %h under mask %h", p, rdata,
+                   want, mask));
+  else if (verbose)
+    $display("APB %0d cycle %0d: STATUS %h as the drain ends, after %0d reads", p, cycle, rdata, polls);
+  apb_hold[p] = 1'b0;
+endtask
+
 task automatic run_case(input string name);
   string folder;
   int count;
@@ -660,6 +684,16 @@ task automatic run_case(input string name);
           end while (!apb_idle(int'(a)));
           poll_clear(int'(a));
         end
+      OP_DRAIN_STATUS:
+        if (int'(a) >= PORTS) begin
+          fail($sformatf("APB port %0d does not exist", a));
+        end else begin
+          do begin
+            stream_idle();
+            wait_limit(waited, "APB transfers");
+          end while (!apb_idle(int'(a)));
+          poll_drain(int'(a), b, c[31:0]);
+        end
       OP_FIGURE: begin
         if (errors != 0 || rate_count != int'(b))
           fail($sformatf("no rate figure: %0d errors, %0d bursts counted", errors, rate_count));
diff --git a/tests/four_state/fxc_x_tb.sv b/tests/four_state/fxc_x_tb.sv
--- a/tests/four_state/fxc_x_tb.sv
+++ b/tests/four_state/fxc_x_tb.sv
@@ -279,7 +279,7 @@
 
     // registers, then a soft clear with the chain busy
     wait (apb_cycle >= apb_release + 2 && apb_cycle >= core_release_apb + 2);
-    read_register(ADDR_ID, 32'h4658_4301, 32'hffff_ffff);
+    read_register(ADDR_ID, 32'h4658_4302, 32'hffff_ffff);
     write_register(ADDR_INSTANCE, 32'h0000_0002);
     read_register(ADDR_INSTANCE, 32'h0000_0002, 32'hffff_ffff);
     write_register(ADDR_CTRL, 32'h0000_0002);
