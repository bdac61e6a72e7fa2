--- a/rtl/swa_csr.sv
+++ b/rtl/swa_csr.sv
@@ -241,6 +241,9 @@
   logic [8:0]  size_q;
   logic [15:0] scale_q [8];
   logic        size_error_q;
+  logic        config_write;
+  logic        config_write_q;
+  logic        config_late_q;
   logic [15:0] started_q;
   logic [15:0] finished_q;
   logic        busy;
@@ -313,6 +316,30 @@
     end
   end
 
+  // Note each configuration write that takes effect
+  assign config_write = access_write && (select_axis || (select_size && size_legal) || (|select_scale));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      config_write_q <= 1'b0;
+    end else begin
+      config_write_q <= config_write;
+    end
+  end
+
+  // Update the sticky late flag. A write is judged one cycle after it takes
+  // effect, because the region start's strobe arrives one cycle after the
+  // loader's copy and BUSY one cycle after that.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      config_late_q <= 1'b0;
+    end else if (config_write_q && (region_started || busy)) begin
+      config_late_q <= 1'b1;
+    end else if (access_write && select_status && access_wdata_q[2]) begin
+      config_late_q <= 1'b0;
+    end
+  end
+
   // Count regions started and finished
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -343,7 +370,7 @@
       read_value = {23'd0, size_q};
     end
     if (select_status) begin
-      read_value = {30'd0, busy, size_error_q};
+      read_value = {29'd0, config_late_q, busy, size_error_q};
     end
     if (select_count) begin
       read_value = {finished_q, started_q};
