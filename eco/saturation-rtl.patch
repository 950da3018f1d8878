diff --git a/rtl/fxc.sv b/rtl/fxc.sv
index 31c0dd0..661c4dd 100644
--- a/rtl/fxc.sv
+++ b/rtl/fxc.sv
@@ -123,6 +123,7 @@ module fxc
   logic [2:0]                    op_pass;
   logic [LANES-1:0]              lane_valid;
   logic [2*PAIRS-1:0][63:0]      lane_data;      // odd LANES leaves the last slot at zero
+  logic [2*PAIRS-1:0]            lane_saturated;
 
   // BANKS
   logic                          upd_valid;
@@ -187,6 +188,24 @@ module fxc
   assign apb_rst = !apb_rst_n_sync;
   assign unit_rst = core_rst || soft_clear;
 
+  // SATURATION EVENTS
+  // The banks' events are combined in a register of their own on the way to the register file,
+  // which lies far from the eastern banks.
+  logic [PAIRS-1:0][1:0] saturated_event;
+  logic [1:0]            saturated_seen;
+  logic [1:0]            saturated_any;
+
+  always_comb begin
+    saturated_seen = '0;
+    for (int k = 0; k < PAIRS; k++)
+      saturated_seen |= saturated_event[k];
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (unit_rst) saturated_any <= '0;
+    else          saturated_any <= saturated_seen;
+  end
+
   // BANK CLEAR
   // The banks leave reset one cycle before they are told to clear.
   always_ff @(posedge core_clk) begin
@@ -377,13 +396,15 @@ module fxc
       .upd_set         (upd_set),
       .upd_addr        (upd_addr),
       .upd_data        ({lane_data[2*k], lane_data[2*k+1]}),
+      .upd_clip        (lane_saturated[2*k] | lane_saturated[2*k+1]),
       .upd_busy        (upd_busy[k]),
       .drn_valid       (drn_valid),
       .drn_set         (drn_set),
       .drn_addr        (drn_addr),
       .drn_ready       (drn_ready[k]),
       .drn_rdata_valid (drn_rdata_valid[k]),
-      .drn_rdata       (drn_rdata[k])
+      .drn_rdata       (drn_rdata[k]),
+      .saturated_event (saturated_event[k])
     );
   end
 
@@ -392,22 +413,24 @@ module fxc
       .LANE  (l),
       .LANES (LANES)
     ) u_lane (
-      .clk       (core_clk),
-      .rst       (unit_rst),
-      .test_en   (scan_mode),
-      .operand   (operand[l/2]),
-      .op_valid  (op_valid),
-      .op_zoom   (op_zoom),
-      .op_first  (op_first),
-      .op_last   (op_last),
-      .pass      (op_pass),
-      .out_valid (lane_valid[l]),
-      .out_data  (lane_data[l])
+      .clk           (core_clk),
+      .rst           (unit_rst),
+      .test_en       (scan_mode),
+      .operand       (operand[l/2]),
+      .op_valid      (op_valid),
+      .op_zoom       (op_zoom),
+      .op_first      (op_first),
+      .op_last       (op_last),
+      .pass          (op_pass),
+      .out_valid     (lane_valid[l]),
+      .out_data      (lane_data[l]),
+      .out_saturated (lane_saturated[l])
     );
   end
 
   for (genvar l = LANES; l < 2 * PAIRS; l++) begin : g_no_lane
     assign lane_data[l] = '0;
+    assign lane_saturated[l] = 1'b0;
   end
 
   // DRAIN
@@ -473,6 +496,8 @@ module fxc
     .access_rdata       (access_rdata),
     .clearing           (clearing),
     .swap               (swap),
+    .active_set         (active_set),
+    .saturated_event    (saturated_any),
     .swap_pending       (swap_pending),
     .early_boundary     (early_boundary),
     .drain_busy         (drain_busy),
@@ -529,6 +554,8 @@ module fxc
       assert (drn_rdata_valid == {PAIRS{drn_rdata_valid[0]}});
       assert (clear_busy == {PAIRS{clear_busy[0]}});
       assert (upd_busy == {PAIRS{upd_busy[0]}});
+      // The drained set takes no clip once its drain has ended.
+      assert (!(saturated_any[!active_set] && !drain_busy && !clearing));
     end
   end
 
diff --git a/rtl/fxc_accum.sv b/rtl/fxc_accum.sv
index 1d85a98..ad5d536 100644
--- a/rtl/fxc_accum.sv
+++ b/rtl/fxc_accum.sv
@@ -9,13 +9,15 @@ module fxc_accum (
   input  logic         upd_set,
   input  logic [7:0]   upd_addr,
   input  logic [127:0] upd_data,
+  input  logic         upd_clip,
   output logic         upd_busy,
   input  logic         drn_valid,
   input  logic         drn_set,
   input  logic [7:0]   drn_addr,
   output logic         drn_ready,
   output logic         drn_rdata_valid,
-  output logic [127:0] drn_rdata
+  output logic [127:0] drn_rdata,
+  output logic [1:0]   saturated_event
 );
 
   // ARITHMETIC
@@ -28,6 +30,10 @@ module fxc_accum (
       return sum[31:0];
   endfunction
 
+  function automatic logic add_clips(input logic [31:0] left, input logic [31:0] right);
+    return left[31] == right[31] && 1'((left + right) >> 31) != left[31];
+  endfunction
+
   // CLEAR
   // A clear owns both banks for 256 cycles and drops every update and drain in flight.
   logic [7:0] clear_address;
@@ -56,12 +62,14 @@ module fxc_accum (
   logic         queue_set     [2];
   logic [7:0]   queue_addr    [2];
   logic [127:0] queue_data    [2];
+  logic         queue_clip    [2];
   logic [1:0]   queue_count;
   logic         queue_write;
   logic         queue_read;
   logic         head_set;
   logic [7:0]   head_addr;
   logic [127:0] head_data;
+  logic         head_clip;
   logic         accept;
   logic         issue;
 
@@ -71,26 +79,31 @@ module fxc_accum (
   logic         capture_set;
   logic [7:0]   capture_addr;
   logic [127:0] capture_data;
+  logic         capture_clip;
   logic         merge_valid;
   logic         merge_set;
   logic [7:0]   merge_addr;
   logic [127:0] merge_data;
   logic [127:0] merge_old;
+  logic         merge_clip;
   logic         write_valid;
   logic         write_set;
   logic [7:0]   write_addr;
   logic [127:0] write_sum;
+  logic         write_clip;
 
   assign accept    = upd_valid & ~flush;
   assign head_set  = queue_set[queue_read];
   assign head_addr = queue_addr[queue_read];
   assign head_data = queue_data[queue_read];
+  assign head_clip = queue_clip[queue_read];
   assign issue     = (queue_count != 2'd0) & ~(write_valid & (write_set == head_set));
 
   for (genvar entry = 0; entry < 2; entry++) begin : g_queue
     logic         entry_set;
     logic [7:0]   entry_addr;
     logic [127:0] entry_data;
+    logic         entry_clip;
 
     assign queue_load[entry] = accept & (queue_write == 1'(entry));
 
@@ -105,11 +118,13 @@ module fxc_accum (
       entry_set  <= upd_set;
       entry_addr <= upd_addr;
       entry_data <= upd_data;
+      entry_clip <= upd_clip;
     end
 
     assign queue_set[entry]  = entry_set;
     assign queue_addr[entry] = entry_addr;
     assign queue_data[entry] = entry_data;
+    assign queue_clip[entry] = entry_clip;
   end
 
   always_ff @(posedge clk) begin
@@ -225,6 +240,7 @@ module fxc_accum (
   logic         merge_gclk;
   logic         write_gclk;
   logic [127:0] merged;
+  logic         merged_clip;
 
   fxc_clock_gate u_gate_capture (
     .clk     (clk),
@@ -251,6 +267,7 @@ module fxc_accum (
     capture_set  <= head_set;
     capture_addr <= head_addr;
     capture_data <= head_data;
+    capture_clip <= head_clip;
   end
 
   always_ff @(posedge merge_gclk) begin
@@ -258,11 +275,14 @@ module fxc_accum (
     merge_addr <= capture_addr;
     merge_data <= capture_data;
     merge_old  <= bank_rdata[capture_set];
+    merge_clip <= capture_clip;
   end
 
   always_comb begin
+    merged_clip = merge_clip;
     for (int field = 0; field < 4; field++) begin
       merged[32*field +: 32] = saturating_add(merge_old[32*field +: 32], merge_data[32*field +: 32]);
+      merged_clip |= add_clips(merge_old[32*field +: 32], merge_data[32*field +: 32]);
     end
   end
 
@@ -270,6 +290,7 @@ module fxc_accum (
     write_set  <= merge_set;
     write_addr <= merge_addr;
     write_sum  <= merged;
+    write_clip <= merged_clip;
   end
 
   always_ff @(posedge clk) begin
@@ -284,6 +305,17 @@ module fxc_accum (
     end
   end
 
+  // SATURATION
+  // A clipped write is reported to its set in the next cycle, next to the adder.
+  always_ff @(posedge clk) begin
+    if (rst | flush) begin
+      saturated_event <= '0;
+    end else begin
+      saturated_event[0] <= write_valid & write_clip & ~write_set;
+      saturated_event[1] <= write_valid & write_clip & write_set;
+    end
+  end
+
   // DRAIN DATA
   // The word comes straight from the bank in the cycle after the read. drain_set still selects
   // the right bank then, because no request is taken while a word waits to be cleared.
diff --git a/rtl/fxc_lane.sv b/rtl/fxc_lane.sv
index eb515ef..2308b9e 100644
--- a/rtl/fxc_lane.sv
+++ b/rtl/fxc_lane.sv
@@ -13,7 +13,8 @@ module fxc_lane #(
   input  logic         op_last,
   input  logic [2:0]   pass,
   output logic         out_valid,
-  output logic [63:0]  out_data
+  output logic [63:0]  out_data,
+  output logic         out_saturated
 );
 
   import fxc_pkg::*;
@@ -82,6 +83,14 @@ module fxc_lane #(
       return product[12] ? 32'sh8000_0000 : 32'sh7fff_ffff;
   endfunction
 
+  function automatic logic clips(input logic signed [12:0] product, input logic [11:1] check);
+    logic fits;
+    fits = 1'b1;
+    for (int bit_index = 1; bit_index < 12; bit_index++)
+      fits &= !check[bit_index] || product[bit_index] == product[12];
+    return !fits;
+  endfunction
+
   // STAGE 1: STATION SELECT
   pass_map_t   map;
   logic [15:0] sample_a;
@@ -184,6 +193,7 @@ module fxc_lane #(
   logic               gclk_align;
   logic signed [31:0] aligned_real;
   logic signed [31:0] aligned_imag;
+  logic               aligned_clip;
   logic               valid_align;
   logic               zoom_align;
   logic               first_align;
@@ -199,12 +209,15 @@ module fxc_lane #(
   always_ff @(posedge gclk_align) begin
     aligned_real <= align(product_real, shift_fine, shift_coarse, sign_check);
     aligned_imag <= align(product_imag, shift_fine, shift_coarse, sign_check);
+    aligned_clip <= clips(product_real, sign_check) || clips(product_imag, sign_check);
   end
 
   // STAGE 5: INTEGRATION AND OUTPUT
   // A zoom product or the first of a pass bypasses the adder, and the coarse sum of a zoom product
   // is left as it was. The bypass select comes last, since its flops are shared by all lanes
   // after synthesis and reach every bit through a buffer tree.
+  // The clip flag of a sum collects the clips of its products and of its earlier additions. The
+  // clip of the latest addition stays in the sum's own overflow flag and is added at the output.
   logic         gclk_coarse;
   logic         gclk_out;
   logic         restart;
@@ -216,12 +229,17 @@ module fxc_lane #(
   flagged_sum_t next_imag;
   flagged_sum_t out_real;
   flagged_sum_t out_imag;
+  logic         coarse_clip;
+  logic         out_clip;
+  logic         next_clip;
 
   assign restart     = first_align | zoom_align;
   assign load_coarse = valid_align & ~zoom_align;
   assign load_out    = valid_align & (zoom_align | last_align);
   assign next_real   = restart ? {1'b0, aligned_real} : add(saturate(coarse_real), aligned_real);
   assign next_imag   = restart ? {1'b0, aligned_imag} : add(saturate(coarse_imag), aligned_imag);
+  assign next_clip   = restart ? aligned_clip
+                               : coarse_clip | aligned_clip | coarse_real.over | coarse_imag.over;
 
   fxc_clock_gate u_gate_coarse (
     .clk     (clk),
@@ -240,14 +258,17 @@ module fxc_lane #(
   always_ff @(posedge gclk_coarse) begin
     coarse_real <= next_real;
     coarse_imag <= next_imag;
+    coarse_clip <= next_clip;
   end
 
   always_ff @(posedge gclk_out) begin
     out_real <= next_real;
     out_imag <= next_imag;
+    out_clip <= next_clip;
   end
 
   assign out_data = {saturate(out_real), saturate(out_imag)};
+  assign out_saturated = out_clip | out_real.over | out_imag.over;
 
   // CONTROL PIPELINE
   always_ff @(posedge clk) begin
diff --git a/rtl/fxc_regs.sv b/rtl/fxc_regs.sv
index adb73cf..e9bb7bb 100644
--- a/rtl/fxc_regs.sv
+++ b/rtl/fxc_regs.sv
@@ -19,6 +19,8 @@ module fxc_regs
   // EVENTS AND STATUS
   input  logic                     clearing,
   input  logic                     swap,
+  input  logic                     active_set,
+  input  logic [1:0]               saturated_event,
   input  logic                     swap_pending,
   input  logic                     early_boundary,
   input  logic                     drain_busy,
@@ -46,7 +48,7 @@ module fxc_regs
   output logic                     active_zoom_valid
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4658_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4658_4302;
 
   logic                request_seen;
   logic                access;
@@ -69,6 +71,7 @@ module fxc_regs
   logic                active_clk;
   logic                read_clk;
   logic [31:0]         read_value;
+  logic [1:0]          saturated;          // one flag for each accumulator set
 
   // HANDSHAKE
   // access_request is stable until access_ack is seen in apb_clk, and address and data stay
@@ -142,6 +145,20 @@ module fxc_regs
     end
   end
 
+  // SATURATION FLAGS
+  // Reset and soft clear win over a clip. A swap clears the flag of the set that becomes active,
+  // which takes no update before it.
+  always_ff @(posedge clk) begin
+    if (rst || soft_clear || clearing) begin
+      saturated <= '0;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        if (saturated_event[s])                   saturated[s] <= 1'b1;
+        else if (swap && active_set == 1'(1 - s)) saturated[s] <= 1'b0;
+      end
+    end
+  end
+
   // SHADOW CONFIGURATION
   fxc_clock_gate u_zoom_gate (
     .clk     (clk),
@@ -227,7 +244,7 @@ module fxc_regs
     case (access_addr)
       12'h000: read_value = ID_VALUE;
       12'h004: read_value = {29'd0, commit, 1'b0, enable};
-      12'h008: read_value = {28'd0, drain_busy, swap_pending, early, clearing};
+      12'h008: read_value = {27'd0, saturated[!active_set], drain_busy, swap_pending, early, clearing};
       12'h00C: read_value = {16'd0, drop_count};
       12'h010: read_value = {30'd0, instance_id};
       12'h014: read_value = {23'd0, shadow_zoom_enable, 3'd0, shadow_zoom_entry};
