--- a/tb/euporie_swa_tb.sv
+++ b/tb/euporie_swa_tb.sv
@@ -83,7 +83,7 @@
   localparam int ReleaseSlack = 1000;
   localparam int AckEdgesBeforeBlock = 3;
   localparam int CsrTimeout = 400;
-  localparam int MaxJobs = 64;
+  localparam int MaxJobs = 320;
 
   localparam int CoordRandom = 0;
   localparam int CoordFew = 1;
@@ -216,8 +216,11 @@
   int shadow_size = 256;
   logic [15:0] shadow_scale [Heads];
   logic shadow_size_error = 1'b0;
+  logic shadow_config_late = 1'b0;
+  bit config_late_unknown = 1'b0;
   int started_count = 0;
   int finished_count = 0;
+  real count_change_time = -1000.0;
 
   // Source
   int source_job = 0;
@@ -226,6 +229,9 @@
   int source_voxel = 0;
   int source_beat = 0;
   bit ready_low_due = 1'b0;
+  bit source_hold = 1'b0;
+  bit starts_meet_writes = 1'b0;
+  int started_in_write = -1;
 
   // Sink
   int sink_mode = SinkAlways;
@@ -255,6 +261,7 @@
   int control_low_edges = 0;
   int request_started = 0;
   int request_finished = 0;
+  real request_time = 0.0;
   real csr_ack_time = 0.0;
 
   function automatic void clear_state();
@@ -398,8 +405,10 @@
   function automatic void start_region(int job);
     swa_region region;
     region = job_model[job];
-    if (csr_write_busy)
+    if (csr_write_busy && !starts_meet_writes)
       error($sformatf("region %0d started while a register write was in flight", job));
+    if (csr_write_busy)
+      started_in_write = job;
     if (shadow_size != region.size)
       error($sformatf("bench: region %0d of %0d voxels started with REGION_SIZE %0d", job, region.size, shadow_size));
     region.axis = shadow_axis;
@@ -412,6 +421,7 @@
     job_state[job] = JobStarted;
     job_start[job] = cycle + 1;
     started_count++;
+    count_change_time = $realtime;
     note($sformatf("region %0d started: %0d voxels, axis %0d", job, region.size, region.axis));
   endfunction
 
@@ -436,7 +446,8 @@
 
   // Source: a presented beat stays until it is taken
   function automatic void drive_source();
-    if (!source_busy && source_job < jobs_queued && !csr_write_busy && rst_n && checks_on) begin
+    if (!source_busy && source_job < jobs_queued && (!csr_write_busy || starts_meet_writes) && !source_hold
+        && rst_n && checks_on) begin
       source_busy = 1'b1;
       source_voxel = 0;
       source_beat = 0;
@@ -487,6 +498,7 @@
       job_state[want.job] = JobFinished;
       job_end[want.job] = cycle + 1;
       finished_count++;
+      count_change_time = $realtime;
       note($sformatf("region %0d finished: %0d rows, %0d cycles from its first beat", want.job, region.size,
                      job_end[want.job] - job_start[want.job]));
     end
@@ -563,6 +575,8 @@
     shadow_axis = 1'b0;
     shadow_size = 256;
     shadow_size_error = 1'b0;
+    shadow_config_late = 1'b0;
+    config_late_unknown = 1'b0;
     for (int h = 0; h < Heads; h++)
       shadow_scale[h] = DefaultScale;
     started_count = 0;
@@ -643,19 +657,50 @@
     return address >= AddrScale && address < AddrScale + 4 * Heads && address[1:0] == 2'b00;
   endfunction
 
+  // A write that met a region start or finish may or may not set CONFIG_LATE.
+  function automatic void judge_config_write();
+    bit moved;
+    moved = request_started != started_count || request_finished != finished_count
+            || count_change_time > request_time - period_ns;
+    if (moved) begin
+      config_late_unknown = !shadow_config_late;
+    end else if (started_count != finished_count) begin
+      shadow_config_late = 1'b1;
+      config_late_unknown = 1'b0;
+    end
+  endfunction
+
   function automatic void apply_write(logic [11:0] address, logic [31:0] data);
     if (address == AddrAxis) begin
       shadow_axis = data[0];
+      judge_config_write();
     end else if (address == AddrSize) begin
-      if (data == 0 || data > 256)
+      if (data == 0 || data > 256) begin
         shadow_size_error = 1'b1;
-      else
+      end else begin
         shadow_size = int'(data);
+        judge_config_write();
+      end
     end else if (address == AddrStatus) begin
       if (data[0])
         shadow_size_error = 1'b0;
+      if (data[2]) begin
+        shadow_config_late = 1'b0;
+        config_late_unknown = 1'b0;
+      end
     end else if (scale_address(address)) begin
       shadow_scale[(address - AddrScale) >> 2] = data[15:0];
+      judge_config_write();
+    end
+  endfunction
+
+  // A write that a control reset cut off may still have landed
+  function automatic void lose_write(logic [11:0] address, logic [31:0] data);
+    if (address == AddrAxis || scale_address(address) || (address == AddrSize && data != 0 && data <= 256)) begin
+      config_late_unknown = !shadow_config_late;
+    end else if (address == AddrStatus && data[2] && shadow_config_late) begin
+      shadow_config_late = 1'b0;
+      config_late_unknown = 1'b1;
     end
   endfunction
 
@@ -680,9 +725,15 @@
       return;
     end
     if (address == AddrStatus) begin
-      want = {30'b0, started_count != finished_count, shadow_size_error};
-      if (moved ? (data[31:2] != 0 || data[0] != shadow_size_error) : data != want)
+      want = {29'b0, shadow_config_late, started_count != finished_count, shadow_size_error};
+      if (config_late_unknown)
+        want[2] = data[2];
+      if (moved ? (data[31:3] != 0 || data[2] != want[2] || data[0] != want[0]) : data != want)
         error($sformatf("STATUS reads %h, expected %h", data, want));
+
+      // the flag cannot change between accesses, so take its value
+      shadow_config_late = data[2];
+      config_late_unknown = 1'b0;
       return;
     end
     if (address == AddrAxis)
@@ -731,6 +782,7 @@
     csr_write_busy = write;
     request_started = started_count;
     request_finished = finished_count;
+    request_time = $realtime;
 
     waited = 0;
     forever begin
@@ -755,6 +807,8 @@
       if (write)
         apply_write(address, data);
     end
+    if (write && !acked)
+      lose_write(address, data);
     csr_req = 1'b0;
 
     waited = 0;
@@ -1416,6 +1470,204 @@
     finish_idle();
   endtask
 
+  // Recompute a region that took a write which met its start
+  function automatic void retake_config(int job);
+    swa_region region;
+    int waiting;
+    region = job_model[job];
+    region.axis = shadow_axis;
+    for (int h = 0; h < Heads; h++)
+      region.scale[h] = shadow_scale[h];
+    region.compute();
+    waiting = 0;
+    foreach (expected[i]) begin
+      if (expected[i].job == job) begin
+        expected[i].index = 8'(region.row_index(expected[i].row));
+        expected[i].data = region.row_slice(expected[i].row, expected[i].head);
+        waiting++;
+      end
+    end
+    if (waiting != region.size * Heads)
+      error($sformatf("bench: region %0d let rows leave before its configuration was known", job));
+  endfunction
+
+  // One configuration write of a kind; REGION_SIZE keeps its value
+  task automatic write_config(int kind, int head);
+    logic [15:0] scale;
+    case (kind)
+      0: csr_write(AddrAxis, {31'b0, !shadow_axis});
+      1: csr_write(AddrSize, shadow_size);
+      default: begin
+        scale = pick_scale();
+        if (scale == shadow_scale[head])
+          scale ^= 16'h0101;
+        csr_write(AddrScale + 12'(4 * head), {16'(random_word()), scale});
+      end
+    endcase
+  endtask
+
+  task automatic check_status(logic [31:0] want);
+    logic [31:0] data;
+    csr_read(AddrStatus, data);
+    if (data != want)
+      error($sformatf("STATUS reads %h, expected %h", data, want));
+    else
+      check_read(AddrStatus, data);
+  endtask
+
+  // CONFIG_LATE: set by each kind of write, cleared, swept over region starts and finishes
+  task automatic run_config_late();
+    string kinds [3] = '{"AXIS", "REGION_SIZE", "SCALE"};
+    int job;
+    int late;
+    logic [31:0] data;
+    power_on_release();
+    read_lanes();
+
+    note("writes while idle and refused sizes");
+    configure(3, 1'b0, 1'b1);
+    check_status(32'h0);
+    csr_write(AddrSize, 0);
+    csr_write(AddrSize, 300);
+    check_status(32'h1);
+    csr_write(AddrStatus, 32'h4);
+    check_status(32'h1);
+    csr_write(AddrStatus, 32'h1);
+    check_status(32'h0);
+
+    note("each kind of write during a region, and the clears");
+    for (int kind = 0; kind < 3; kind++) begin
+      sink_mode = SinkScripted;
+      sink_budget = 0;
+      sink_stall = 1000000;
+      job = queue_job(make_region(3, CoordRandom), 100);
+      wait_started(job);
+      wait_cycles(40);
+      csr_write(AddrSize, 0);
+      check_status(32'h3);
+      csr_write(AddrStatus, 32'h1);
+      check_status(32'h2);
+      write_config(kind, kind);
+      check_status(32'h6);
+      csr_write(AddrSize, 257);
+      csr_write(AddrStatus, 32'h2);
+      check_status(32'h7);
+      case (kind)
+        0: begin
+          csr_write(AddrStatus, 32'h4);
+          check_status(32'h3);
+          csr_write(AddrStatus, 32'h1);
+        end
+        1: begin
+          csr_write(AddrStatus, 32'hFFFF_FFFB);
+          check_status(32'h6);
+          csr_write(AddrStatus, 32'h4);
+        end
+        default: csr_write(AddrStatus, 32'h5);
+      endcase
+      check_status(32'h2);
+      note($sformatf("  %s write during region %0d set CONFIG_LATE", kinds[kind], job));
+      sink_stall = 0;
+      wait_finished(job);
+      check_status(32'h0);
+    end
+    sink_mode = SinkAlways;
+
+    // Negative offsets raise csr_req after the start, the others start the
+    // region that many cycles after csr_req rose.
+    note("writes around a region start");
+    starts_meet_writes = 1'b1;
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = -3; offset <= 40; offset++) begin
+        csr_write(AddrStatus, 32'h4);
+        source_hold = 1'b1;
+        job = queue_job(make_region(3, CoordRandom), 100);
+        started_in_write = -1;
+        fork
+          begin
+            if (offset < 0) begin
+              wait_started(job);
+              wait_cycles(-offset);
+            end
+            write_config(kind, (offset + 8) % Heads);
+          end
+          begin
+            if (offset >= 0) begin
+              wait (csr_req === 1'b1);
+              wait_cycles(offset);
+            end
+            source_hold = 1'b0;
+          end
+        join
+        wait_started(job);
+        csr_read(AddrStatus, data);
+        check_read(AddrStatus, data);
+        late = int'(data[2]);
+        if (started_in_write == job && !data[2])
+          retake_config(job);
+        note($sformatf("  %s write, start %0d cycles after csr_req: CONFIG_LATE %0d", kinds[kind], offset, late));
+        wait_finished(job);
+      end
+    end
+    starts_meet_writes = 1'b0;
+
+    note("writes around a region finish");
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int offset = -3; offset <= 40; offset++) begin
+        sink_mode = SinkScripted;
+        sink_budget = 3 * RowBeats - 1;
+        sink_stall = 1000000;
+        job = queue_job(make_region(3, CoordRandom), 100);
+        wait_started(job);
+        while ((expected.size() > 1 || out_valid !== 1'b1) && cycle < watchdog_cycles)
+          @(negedge clk);
+        csr_write(AddrStatus, 32'h4);
+        fork
+          begin
+            if (offset < 0) begin
+              while (job_state[job] != JobFinished && cycle < watchdog_cycles)
+                @(negedge clk);
+              wait_cycles(-offset);
+            end
+            write_config(kind, (offset + 8) % Heads);
+          end
+          begin
+            if (offset >= 0) begin
+              wait (csr_req === 1'b1);
+              wait_cycles(offset);
+            end
+            sink_stall = 0;
+          end
+        join
+        wait_finished(job);
+        csr_read(AddrStatus, data);
+        check_read(AddrStatus, data);
+        note($sformatf("  %s write, finish %0d cycles after csr_req: CONFIG_LATE %0d", kinds[kind], offset, data[2]));
+      end
+    end
+    sink_mode = SinkAlways;
+
+    note("core reset clears CONFIG_LATE");
+    sink_mode = SinkScripted;
+    sink_budget = 0;
+    sink_stall = 1000000;
+    job = queue_job(make_region(3, CoordRandom), 100);
+    wait_started(job);
+    write_config(2, 5);
+    check_status(32'h6);
+    core_reset_pulse(CoreResetNs);
+    wait_core_ready();
+    sink_mode = SinkAlways;
+    check_status(32'h0);
+    configure(3, 1'b1, 1'b1);
+    check_status(32'h0);
+    job = queue_job(make_region(3, CoordFew), 100);
+    wait_finished(job);
+    csr_check(AddrCount);
+    check_status(32'h0);
+    finish_idle();
+  endtask
+
   // One lane: a full region and a short odd one, at the one-lane group time
   task automatic run_one_lane();
     int full;
@@ -1442,6 +1694,48 @@
     finish_idle();
   endtask
 
+`ifdef EUPORIE_SWA_RTL_PROBES
+  // CONFIG_LATE against the loader's copy, from inside the core. The names
+  // exist only in the RTL, so only an RTL build may define this.
+  int probe_open = 0;
+  int probe_finished = 0;
+  bit probe_missed = 1'b0;
+  bit probe_armed = 1'b0;
+  logic probe_late = 1'b0;
+
+  always @(posedge clk) begin
+    bit write;
+    bit copy;
+    bit clear;
+    bit finish;
+    int open;
+    if (probe_armed && dut.u_csr.config_late_q !== probe_late)
+      error($sformatf("CONFIG_LATE is %b inside the core, expected %b", dut.u_csr.config_late_q, probe_late));
+
+    // sample the cycle that this edge ends
+    write = dut.u_csr.access_write === 1'b1 && (dut.u_csr.select_axis === 1'b1 || dut.u_csr.select_scale != 0
+            || (dut.u_csr.select_size === 1'b1 && dut.u_csr.size_legal === 1'b1));
+    clear = dut.u_csr.access_write === 1'b1 && dut.u_csr.select_status === 1'b1 && dut.u_csr.access_wdata_q[2] === 1'b1;
+    copy = dut.u_loader.region_start === 1'b1;
+    finish = finished_count != probe_finished;
+    probe_finished = finished_count;
+
+    // A write missed the copy when a copied region is open at its edge. It
+    // is judged one cycle later, and a set wins over a clear.
+    if (dut.u_csr.rst !== 1'b0) begin
+      probe_open = 0;
+      probe_missed = 1'b0;
+      probe_late = 1'b0;
+      probe_armed = dut.u_csr.rst === 1'b1;
+    end else begin
+      probe_late = probe_missed ? 1'b1 : clear ? 1'b0 : dut.u_csr.config_late_q;
+      open = probe_open + int'(copy);
+      probe_missed = write && open > 0;
+      probe_open = open - int'(finish);
+    end
+  end
+`endif
+
   // Test selection
   initial begin
     clear_state();
@@ -1456,6 +1750,7 @@
       "regions": watchdog_cycles = 520000;
       "stalls": watchdog_cycles = 260000;
       "one_lane": watchdog_cycles = 300000;
+      "config_late": watchdog_cycles = 900000;
       default: watchdog_cycles = 200000;
     endcase
 
@@ -1470,6 +1765,7 @@
       "min_resets": run_min_resets();
       "long_stall": run_long_stall();
       "held_valid": run_held_valid();
+      "config_late": run_config_late();
       "one_lane": run_one_lane();
       default: error($sformatf("unknown test %s", test_name));
     endcase
