diff -ruN a/doc/interface.rst b_h8/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 05:52:15.000000000 +0000
+++ b_h8/doc/interface.rst	2026-12-23 07:14:03.240084970 +0000
@@ -240,8 +240,12 @@
 0x0B   MERGES            RO/C   0x0        lookups parked on an outstanding miss
 0x0C   MISSES            RO/C   0x0        miss entries allocated (one burst each)
 0x0D   FILL_ERRORS       RO/C   0x0        bursts with a non-OKAY response
+0x0E   BUSY_CYCLES       RO/C   0x0        ``clk`` cycles in which BUSY is 1
 ====== ================= ====== ========== ===========================================
 
+BUSY_CYCLES was added in revision 1.1. In revision 1.0 index 0x0E is not
+listed and reads 0.
+
 The fields behave as follows.
 
 - ENABLE. While 0, no edge is taken from the edge stream (``edge_ready`` is
@@ -250,7 +254,11 @@
 - FLUSH. Writing 1 starts a flush (section 7). The bit reads 1 until the
   flush has finished. Writing 0 has no effect.
 - BUSY. An edge has been taken from the edge stream and its score has not yet
-  been sent.
+  been sent. BUSY is 1 in the ``clk`` cycle that ends at rising edge k when,
+  from the compute reset up to rising edge k-1, the edge stream has made
+  more transfers than the score stream. An edge taken alone at rising edge n
+  and scored at rising edge m therefore keeps BUSY at 1 in the m - n cycles
+  that end at rising edges n+1 to m.
 - FLUSHING. A flush is in progress (equal to CTRL.FLUSH).
 - MISS_HELD. At least one miss entry is allocated.
 - FEATURE_BASE. Base byte address of the destination rows, 128-byte aligned.
@@ -259,7 +267,8 @@
   write of any value clears that counter and leaves the others unchanged. If
   an event falls in the cycle of the write, the counter reads 0 afterwards.
   HITS + MERGES + MISSES counts every lookup. A lookup that stalls is counted
-  once, when it is decided.
+  once, when it is decided. The event of BUSY_CYCLES is a ``clk`` cycle in
+  which BUSY is 1, counted at the rising edge that ends the cycle.
 - MISS_HELD stays 1 from the allocation until the fill is complete and the
   last edge parked on it has read its row, and for one cycle after.
 
diff -ruN a/rtl/csr.sv b_h8/rtl/csr.sv
--- a/rtl/csr.sv	2026-12-23 05:52:15.000000000 +0000
+++ b_h8/rtl/csr.sv	2026-12-23 06:49:44.996298997 +0000
@@ -45,8 +45,9 @@
   localparam logic [5:0] ADDR_MERGES          = 6'h0B;
   localparam logic [5:0] ADDR_MISSES          = 6'h0C;
   localparam logic [5:0] ADDR_FILL_ERRORS     = 6'h0D;
+  localparam logic [5:0] ADDR_BUSY_CYCLES     = 6'h0E;
 
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
 
   logic write_ctrl;
   logic write_base_lo;
@@ -114,10 +115,10 @@
   logic [COUNTERS-1:0] counter_clear;
   logic [COUNTERS-1:0][31:0] counter;
 
-  assign counter_event = {event_fill_error, event_miss, event_merge, event_hit, event_score, event_edge};
+  assign counter_event = {status_busy, event_fill_error, event_miss, event_merge, event_hit, event_score, event_edge};
 
   // Each counter is clocked only for its own event or clear, so that an idle
-  // engine does not clock 192 counter flops.
+  // engine does not clock 224 counter flops.
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic counter_clk;
 
@@ -157,6 +158,7 @@
       ADDR_MERGES:          access_rdata = counter[3];
       ADDR_MISSES:          access_rdata = counter[4];
       ADDR_FILL_ERRORS:     access_rdata = counter[5];
+      ADDR_BUSY_CYCLES:     access_rdata = counter[6];
       default:              access_rdata = 32'd0;
     endcase
   end
diff -ruN a/tb/tb_pkg.sv b_h8/tb/tb_pkg.sv
--- a/tb/tb_pkg.sv	2026-12-23 05:52:15.000000000 +0000
+++ b_h8/tb/tb_pkg.sv	2026-12-23 07:14:03.223383575 +0000
@@ -20,6 +20,7 @@
   localparam int MERGES          = 'h0B;
   localparam int MISSES          = 'h0C;
   localparam int FILL_ERRORS     = 'h0D;
+  localparam int BUSY_CYCLES     = 'h0E;
 
   localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
 
diff -ruN a/tb/tb_sddmm_engine.sv b_h8/tb/tb_sddmm_engine.sv
--- a/tb/tb_sddmm_engine.sv	2026-12-23 05:52:15.000000000 +0000
+++ b_h8/tb/tb_sddmm_engine.sv	2026-12-23 07:14:03.228902693 +0000
@@ -25,6 +25,7 @@
   logic   rst_n = 1;
   logic   reg_rst_n = 1;
   longint cycle = 0;
+  longint count_busy_cycles = 0;
   bit     checks_on = 0;
   bit     trace = 0;
 
@@ -279,6 +280,10 @@
   bit          host_abandoned = 0;
   realtime     host_ack_time = 0;
   realtime     host_close_time = 0;
+  longint      host_request_cycle = 0;
+  longint      host_request_busy = 0;
+  longint      host_ack_cycle = 0;
+  longint      host_ack_busy = 0;
   int          host_wait = 0;
   string       access;
   string       missing;
@@ -302,6 +307,8 @@
             reg_we <= host_cmd_we;
             reg_addr <= 6'(host_cmd_addr);
             reg_wdata <= host_cmd_wdata;
+            host_request_cycle = cycle;
+            host_request_busy = count_busy_cycles;
             host_wait = 0;
             host_state = HOST_REQUEST;
           end
@@ -313,6 +320,8 @@
                        host_cmd_we ? "write" : "read", host_cmd_addr, host_cmd_wdata, reg_rdata);
             host_rdata = reg_rdata;
             host_ack_time = $realtime;
+            host_ack_cycle = cycle;
+            host_ack_busy = count_busy_cycles;
             reg_req <= 0;
             host_wait = 0;
             host_state = HOST_RELEASE;
@@ -418,6 +427,7 @@
   longint      count_fill_errors = 0;
   longint      count_error_scores = 0;
   longint      count_replayed = 0;
+  longint      busy_cycles_slack = 0;
   longint      last_progress = 0;
   int          stall_limit = 3000;
 
@@ -465,6 +475,8 @@
     count_scores = 0;
     count_misses = 0;
     count_fill_errors = 0;
+    count_busy_cycles = 0;
+    busy_cycles_slack = 0;
     enable_off = 1;
   endfunction
 
@@ -705,6 +717,11 @@
         $display("%0d: edge %b %h src %b score %b %h ar %b %h %h r %b %h %h %b",
                  cycle, edge_fire, edge_data, src_fire, score_fire, score_data,
                  ar_fire, axi_arid, axi_araddr, r_fire, axi_rid, axi_rresp, axi_rlast);
+
+      // BUSY at this edge counts only the transfers of earlier edges
+      if (pending_total > 0)
+        count_busy_cycles++;
+
       if (checks_on) begin
         if (r_fire)
           take_data_beat();
@@ -840,6 +857,40 @@
     reg_read(MISSES, misses);
     if (hits + merges + misses != edges)
       fail($sformatf("%s: HITS %0d + MERGES %0d + MISSES %0d is not EDGES %0d", what, hits, merges, misses, edges));
+    check_busy_cycles(what);
+  endtask
+
+  // A read may land in any cycle of its handshake, and a clear in traffic in
+  // any of busy_cycles_slack busy cycles. A read whose handshake saw no busy
+  // cycle gives the exact count again.
+  task automatic check_busy_cycles(input string what);
+    logic [31:0] value;
+    longint      low;
+    longint      high;
+
+    reg_read(BUSY_CYCLES, value);
+    low = host_request_busy;
+    high = host_ack_busy + busy_cycles_slack;
+    if (longint'(value) < low || longint'(value) > high) begin
+      if (low == high)
+        fail($sformatf("%s, BUSY_CYCLES: reads %0d, expected %0d", what, value, low));
+      else
+        fail($sformatf("%s, BUSY_CYCLES: reads %0d, expected %0d to %0d", what, value, low, high));
+    end
+    if (host_request_busy == host_ack_busy) begin
+      count_busy_cycles = longint'(value) + count_busy_cycles - host_ack_busy;
+      busy_cycles_slack = 0;
+    end
+  endtask
+
+  // clear with BUSY at 1 in every cycle of the handshake, so that the clear
+  // meets an event
+  task automatic clear_busy_cycles_while_busy(input string what);
+    reg_write(BUSY_CYCLES, 32'hFFFF_FFFF);
+    if (host_ack_busy - host_request_busy != host_ack_cycle - host_request_cycle)
+      fail($sformatf("bench error: %s: the engine was idle during the clear of BUSY_CYCLES", what));
+    count_busy_cycles -= host_ack_busy;
+    busy_cycles_slack = host_ack_busy - host_request_busy;
   endtask
 
   task automatic clear_counters();
@@ -849,10 +900,13 @@
     reg_write(MERGES, 0);
     reg_write(MISSES, 0);
     reg_write(FILL_ERRORS, 0);
+    reg_write(BUSY_CYCLES, 0);
     count_edges = 0;
     count_scores = 0;
     count_misses = 0;
     count_fill_errors = 0;
+    count_busy_cycles = 0;
+    busy_cycles_slack = 0;
   endtask
 
   task automatic check_idle(input string what);
diff -ruN a/tb/tb_tests.svh b_h8/tb/tb_tests.svh
--- a/tb/tb_tests.svh	2026-12-23 05:52:15.000000000 +0000
+++ b_h8/tb/tb_tests.svh	2026-12-23 07:14:03.234808456 +0000
@@ -452,16 +452,16 @@
 // ------------------------------------------------------------------------------
 
 task automatic test_registers();
-  int          counters[6];
-  logic [31:0] counter_values[6];
-  int          unlisted[10];
+  int          counters[7];
+  logic [31:0] counter_values[7];
+  int          unlisted[9];
   logic [31:0] value;
   longint      before_request;
   longint      after_ack;
   int          polls;
 
-  counters = '{EDGES, SCORES, HITS, MERGES, MISSES, FILL_ERRORS};
-  unlisted = '{'h04, 'h05, 'h06, 'h07, 'h0E, 'h0F, 'h10, 'h1F, 'h20, 'h3F};
+  counters = '{EDGES, SCORES, HITS, MERGES, MISSES, FILL_ERRORS, BUSY_CYCLES};
+  unlisted = '{'h04, 'h05, 'h06, 'h07, 'h0F, 'h10, 'h1F, 'h20, 'h3F};
 
   power_on_reset(60.0);
   stream_defaults();
@@ -519,6 +519,7 @@
   reg_expect(MISSES, 32'd6, "MISSES after six rows");
   reg_expect(HITS, 32'd14, "HITS after fourteen repeated rows");
   reg_expect(MERGES, 32'd0, "MERGES with one edge at a time");
+  check_busy_cycles("after twenty edges");
 
   // eight edges on one held fill: FEATURE_BASE writes are dropped, and a
   // flush waits
@@ -560,6 +561,8 @@
   count_scores = 0;
   count_misses = 0;
   count_fill_errors = 0;
+  count_busy_cycles = 0;
+  busy_cycles_slack = 0;
 
   // EDGES cleared in mid-traffic, with at least one failed burst
   stream_random(0);
@@ -580,6 +583,7 @@
   reg_expect(SCORES, 32'(count_scores), "SCORES after EDGES was cleared");
   reg_expect(MISSES, 32'(count_misses), "MISSES after EDGES was cleared");
   reg_expect(FILL_ERRORS, 32'(count_fill_errors), "FILL_ERRORS after EDGES was cleared");
+  check_busy_cycles("after EDGES was cleared");
 
   // each counter cleared alone, the others nonzero
   foreach (counters[index]) begin
@@ -604,6 +608,7 @@
 
 realtime compute_assert_time = 0;
 realtime compute_release_time = 0;
+longint  busy_at_reset = 0;
 real     offset_list[3] = '{-0.005, -0.001, 0.002};
 real     clk_offset_list[2] = '{0.3, 0.005};
 
@@ -629,6 +634,7 @@
   avoid_clk_edge();
   if (trace)
     $display("%0.3f ns: reset asserted", $realtime);
+  busy_at_reset = count_busy_cycles;
   rst_n = 0;
   compute_assert_time = $realtime;
   if (with_register)
@@ -663,6 +669,7 @@
     expect_status(32'h0, what);
     reg_expect(EDGES, 32'h0, {what, ", EDGES after reset"});
     reg_expect(MISSES, 32'h0, {what, ", MISSES after reset"});
+    reg_expect(BUSY_CYCLES, 32'h0, {what, ", BUSY_CYCLES after reset"});
     reg_expect(FEATURE_BASE_HI, 32'h0, {what, ", FEATURE_BASE_HI after reset"});
   end
   configure(0);
@@ -681,6 +688,8 @@
   bit          closed_before;
   int          step;
   int          iteration;
+  int          served_after;
+  longint      busy_high;
   real         offset;
   string       what;
 
@@ -763,6 +772,37 @@
     restart_after_reset(1, "compute reset just before a clk edge");
   end
 
+  // BUSY_CYCLES read in each reg_clk cycle of its handshake. A read that is
+  // acknowledged after the release was served in the first cycles after the
+  // reset, so it must read 0.
+  served_after = 0;
+  for (step = 0; step < 8; step++) begin
+    stream_random(chance(50));
+    wait_cycles(random_between(40, 300));
+    fork
+      reg_access(0, BUSY_CYCLES, 0, rdata);
+      begin
+        wait (reg_req);
+        repeat (step) @(posedge reg_clk);
+        #(real'(random_between(100, 9900)) / 1000.0);
+        compute_reset_pulse(0);
+      end
+    join
+    what = $sformatf("compute reset %0d cycles into a BUSY_CYCLES read", step);
+    busy_high = host_ack_time < compute_assert_time ? host_ack_busy : busy_at_reset;
+    if (host_ack_time > compute_release_time) begin
+      served_after++;
+      if (rdata !== 32'h0)
+        fail($sformatf("%s: read %0d after the release, expected 0", what, rdata));
+    end
+    else if (longint'(rdata) < host_request_busy || longint'(rdata) > busy_high)
+      fail($sformatf("%s: read %0d before the reset, expected %0d to %0d", what, rdata,
+                     host_request_busy, busy_high));
+    restart_after_reset(1, what);
+  end
+  if (served_after == 0)
+    fail("bench error: no BUSY_CYCLES read was served after a compute reset");
+
   stream_defaults();
   drain();
   check_counters("end of compute reset run");
@@ -896,7 +936,13 @@
   fill_min = 4;
   fill_max = 8;
   configure(0);
-  run_layer(0);
+  start_layer(0);
+  send_rest(0);
+
+  // BUSY_CYCLES cleared during the first pass of misses
+  wait (count_edges >= 64);
+  clear_busy_cycles_while_busy("workload");
+  drain();
 
   // steady state: from after the misses and their drain to just before the end
   first = 3 * WARM_EDGES;
@@ -958,6 +1004,7 @@
     fail("transfers during the idle window");
   $display("FIGURE idle_start_ns %0.3f", start);
   $display("FIGURE idle_end_ns %0.3f", $realtime);
+  check_busy_cycles("after the idle window");
 
   // hits after the idle time
   send_edges(16);
diff -ruN a/tests/unit/interface/csr_tb.sv b_h8/tests/unit/interface/csr_tb.sv
--- a/tests/unit/interface/csr_tb.sv	2026-12-23 05:52:15.000000000 +0000
+++ b_h8/tests/unit/interface/csr_tb.sv	2026-12-23 07:14:03.245822367 +0000
@@ -14,6 +14,7 @@
   localparam logic [5:0] ADDR_FEATURE_BASE_HI = 6'h03;
   localparam logic [5:0] ADDR_EDGES           = 6'h08;
   localparam logic [5:0] ADDR_FILL_ERRORS     = 6'h0D;
+  localparam logic [5:0] ADDR_BUSY_CYCLES     = 6'h0E;
 
   // ============================================================================
   // Design
@@ -72,7 +73,7 @@
   logic        model_enable;
   logic        model_flush;
   logic [39:7] model_base;
-  logic [31:0] model_counter [6];
+  logic [31:0] model_counter [7];
   int          errors = 0;
   int          checks = 0;
 
@@ -99,7 +100,7 @@
       return {model_base[31:7], 7'd0};
     end else if (addr == ADDR_FEATURE_BASE_HI) begin
       return {24'd0, model_base[39:32]};
-    end else if (addr >= ADDR_EDGES && addr <= ADDR_FILL_ERRORS) begin
+    end else if (addr >= ADDR_EDGES && addr <= ADDR_BUSY_CYCLES) begin
       return model_counter[addr - ADDR_EDGES];
     end
     return 32'd0;
@@ -110,6 +111,7 @@
   task automatic cycle(input bit valid, input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                        input logic [5:0] event_pulses, input bit done);
     logic [31:0] expected;
+    logic [6:0]  counter_events;
     @(negedge clk);
     access_valid = valid;
     access_write = write;
@@ -139,10 +141,12 @@
     if (valid && write && addr == ADDR_FEATURE_BASE_HI && !status_miss_held) begin
       model_base[39:32] = wdata[7:0];
     end
+    // BUSY_CYCLES counts status_busy as the edge samples it
+    counter_events = {status_busy, event_pulses};
     foreach (model_counter[index]) begin
       if (valid && write && addr == ADDR_EDGES + 6'(index)) begin
         model_counter[index] = '0;
-      end else if (event_pulses[index]) begin
+      end else if (counter_events[index]) begin
         model_counter[index] = model_counter[index] + 32'd1;
       end
     end
@@ -233,17 +237,20 @@
 
     // counters count, and a write clears even against an event
     for (int index = 0; index < 2000; index++) begin
-      cycle(1'b0, 1'b0, ADDR_EDGES + 6'($urandom % 6), 0, 6'($urandom), 1'b0);
+      status_busy = $urandom;
+      cycle(1'b0, 1'b0, ADDR_EDGES + 6'($urandom % 7), 0, 6'($urandom), 1'b0);
     end
     read_all();
-    for (int index = 0; index < 6; index++) begin
+    status_busy = 1'b1;
+    for (int index = 0; index < 7; index++) begin
       cycle(1'b1, 1'b1, ADDR_EDGES + 6'(index), $urandom, 6'h3F, 1'b0);
       read(ADDR_EDGES + 6'(index));
     end
+    status_busy = 1'b0;
 
     // other addresses ignore writes
     for (int addr = 0; addr < 64; addr++) begin
-      if (addr != ADDR_CTRL && addr != ADDR_FEATURE_BASE_LO && addr != ADDR_FEATURE_BASE_HI && (addr < ADDR_EDGES || addr > ADDR_FILL_ERRORS)) begin
+      if (addr != ADDR_CTRL && addr != ADDR_FEATURE_BASE_LO && addr != ADDR_FEATURE_BASE_HI && (addr < ADDR_EDGES || addr > ADDR_BUSY_CYCLES)) begin
         write(6'(addr), 32'hFFFF_FFFF);
       end
     end
@@ -259,12 +266,14 @@
 
     // a reset in mid-traffic returns every register to its reset value
     events = 6'h3F;
+    status_busy = 1'b1;
     @(negedge clk);
     rst_n = 1'b0;
     model_reset();
     @(posedge clk);
     #(0.1);
     events = '0;
+    status_busy = 1'b0;
     @(negedge clk);
     rst_n = 1'b1;
     read_all();
