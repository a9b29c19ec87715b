diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -78,6 +78,9 @@
 ``src_ready``, ``score_valid``, ``axi_arvalid`` and ``axi_rready`` are also
 forced low by the compute reset as soon as it is asserted.
 
+While ``score_valid`` is 0, ``score_data`` keeps the last score offered. From
+a compute reset until the first score after it, its value is not defined.
+
 3 Data formats
 ==============
 
@@ -227,11 +230,11 @@
 The registers are listed below. Reserved bits read 0 and ignore writes.
 Addresses not listed read 0 and ignore writes.
 
-====== ================= ====== ========== ===========================================
+====== ================= ====== ========== =====================================================
 Index  Name              Access Reset      Description
-====== ================= ====== ========== ===========================================
+====== ================= ====== ========== =====================================================
 0x00   CTRL              RW     0x0        [0] ENABLE, [1] FLUSH
-0x01   STATUS            RO     0x0        [0] BUSY, [1] FLUSHING, [2] MISS_HELD
+0x01   STATUS            RO     0x0        [0] BUSY, [1] FLUSHING, [2] MISS_HELD, [3] FILL_ERROR
 0x02   FEATURE_BASE_LO   RW     0x0        [31:7] FEATURE_BASE[31:7], [6:0] read 0
 0x03   FEATURE_BASE_HI   RW     0x0        [7:0] FEATURE_BASE[39:32]
 0x08   EDGES             RO/C   0x0        edges taken from the edge stream
@@ -241,10 +244,11 @@
 0x0C   MISSES            RO/C   0x0        miss entries allocated (one burst each)
 0x0D   FILL_ERRORS       RO/C   0x0        bursts with a non-OKAY response
 0x0E   BUSY_CYCLES       RO/C   0x0        ``clk`` cycles in which BUSY is 1
-====== ================= ====== ========== ===========================================
+====== ================= ====== ========== =====================================================
 
 BUSY_CYCLES was added in revision 1.1. In revision 1.0 index 0x0E is not
-listed and reads 0.
+listed and reads 0. STATUS.FILL_ERROR was added in revision 2.2. In earlier
+revisions STATUS bit 3 reads 0.
 
 The fields behave as follows.
 
@@ -261,6 +265,11 @@
   that end at rising edges n+1 to m.
 - FLUSHING. A flush is in progress (equal to CTRL.FLUSH).
 - MISS_HELD. At least one miss entry is allocated.
+- FILL_ERROR. Set in the cycle in which FILL_ERRORS counts a failed burst,
+  and cleared by a write to FILL_ERRORS. A failed burst counted in the cycle
+  of that write is lost for both, so FILL_ERROR equals (FILL_ERRORS != 0) at
+  every read until the counter wraps. Software can poll STATUS alone to
+  notice a failed fill.
 - FEATURE_BASE. Base byte address of the destination rows, 128-byte aligned.
   A write to either half while MISS_HELD is 1 is acknowledged and dropped.
 - Counters (RO/C). 32 bits, counting each event once and wrapping at 2^32. A
@@ -347,6 +356,9 @@
 engine                            ``clk`` cycles of the write reaching ``clk``.
                                   A FEATURE_BASE write with a miss held is
                                   dropped. A counter write clears the counter.
+                                  A write to FILL_ERRORS also clears
+                                  STATUS.FILL_ERROR, even against a failed
+                                  burst counted in the same cycle.
 Score order                       Free. Every edge taken is scored exactly once.
 ================================= ==================================================
 
@@ -406,6 +418,9 @@
 first cycle after the release. This holds with ``clk`` at its own period, and
 also when both resets are released together.
 
+A compute reset alone clears FILL_ERRORS and STATUS.FILL_ERROR with the other
+``clk`` registers. A register reset alone leaves both as they are.
+
 8.3 Minimum lengths
 -------------------
 
diff -ruN a/rtl/csr.sv b/rtl/csr.sv
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -113,6 +113,7 @@
 
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
+  logic [COUNTERS-1:0] counter_gated_clk;
   logic [COUNTERS-1:0][31:0] counter;
 
   assign counter_event = {status_busy, event_fill_error, event_miss, event_merge, event_hit, event_score, event_edge};
@@ -133,6 +134,8 @@
       .gated_clk   (counter_clk)
     );
 
+    assign counter_gated_clk[index] = counter_clk;
+
     always_ff @(posedge counter_clk) begin
       if (!rst_n) begin
         counter[index] <= '0;
@@ -145,13 +148,32 @@
   end
 
   // ============================================================================
+  // Fill error flag
+  // ============================================================================
+
+  // The flag shares the FILL_ERRORS counter's gate, whose enable covers the
+  // event, the clear and reset, so it changes exactly when the counter does.
+  // A clear in the cycle of an event wins, as it does for the counter.
+  logic status_fill_error;
+
+  always_ff @(posedge counter_gated_clk[5]) begin
+    if (!rst_n) begin
+      status_fill_error <= 1'b0;
+    end else if (counter_clear[5]) begin
+      status_fill_error <= 1'b0;
+    end else if (event_fill_error) begin
+      status_fill_error <= 1'b1;
+    end
+  end
+
+  // ============================================================================
   // Read data
   // ============================================================================
 
   always_comb begin
     case (access_addr)
       ADDR_CTRL:            access_rdata = {30'd0, cfg_flush, cfg_enable};
-      ADDR_STATUS:          access_rdata = {29'd0, status_miss_held, cfg_flush, status_busy};
+      ADDR_STATUS:          access_rdata = {28'd0, status_fill_error, status_miss_held, cfg_flush, status_busy};
       ADDR_FEATURE_BASE_LO: access_rdata = {cfg_feature_base[31:7], 7'd0};
       ADDR_FEATURE_BASE_HI: access_rdata = {24'd0, cfg_feature_base[39:32]};
       ADDR_EDGES:           access_rdata = counter[0];
diff -ruN a/tb/tb_port_checks.sv b/tb/tb_port_checks.sv
--- a/tb/tb_port_checks.sv
+++ b/tb/tb_port_checks.sv
@@ -54,6 +54,7 @@
 
   stream_t edge_last, src_last, score_last, ar_last, r_last;
   logic    reset_seen;
+  logic    score_offered;
 
   function automatic stream_t sample(input logic valid, input logic ready, input logic [263:0] data);
     stream_t value;
@@ -75,6 +76,7 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reset_seen <= 1;
+      score_offered <= 0;
     end
     else begin
       stream_t edge_now, src_now, score_now, ar_now, r_now;
@@ -93,6 +95,8 @@
         check_hold("AXI read data", r_last, r_now);
         if (axi_rvalid && axi_rlast !== 1'b0 && axi_rlast !== 1'b1)
           fail("axi_rlast unknown");
+        if (score_offered && !score_valid && score_now.data !== score_last.data)
+          fail("score_data changed while score_valid was 0");
       end
 
       edge_last  <= edge_now;
@@ -101,6 +105,7 @@
       ar_last    <= ar_now;
       r_last     <= r_now;
       reset_seen <= 0;
+      score_offered <= score_offered | score_valid;
     end
   end
 
diff -ruN a/tb/tb_sddmm_engine.sv b/tb/tb_sddmm_engine.sv
--- a/tb/tb_sddmm_engine.sv
+++ b/tb/tb_sddmm_engine.sv
@@ -363,13 +363,39 @@
     reg_access(1, addr, data, unused);
   endtask
 
-  task automatic reg_read(input int addr, output logic [31:0] data);
-    reg_access(0, addr, '0, data);
-  endtask
+  // Every STATUS read is taken between two reads of FILL_ERRORS and checked
+  // against them.
+  task automatic reg_read(input int addr, output logic [31:0] data, input string what = "");
+    logic [31:0] errors_before;
+    logic [31:0] errors_after;
+
+    if (addr != STATUS) begin
+      reg_access(0, addr, '0, data);
+      return;
+    end
+    if (what == "")
+      what = $sformatf("STATUS read at cycle %0d", cycle);
+    reg_access(0, FILL_ERRORS, '0, errors_before);
+    reg_access(0, STATUS, '0, data);
+    reg_access(0, FILL_ERRORS, '0, errors_after);
+    check_fill_error(errors_before, data, errors_after, what);
+  endtask
+
+  // With no clear or compute reset between the reads, FILL_ERRORS only grows
+  // and FILL_ERROR only sets, so both counter reads bound the flag.
+  function automatic void check_fill_error(input logic [31:0] errors_before, input logic [31:0] status,
+                                           input logic [31:0] errors_after, input string what);
+    if (errors_before != 0 && status[3] !== 1'b1)
+      fail($sformatf("%s: STATUS 0x%08h has FILL_ERROR at 0, FILL_ERRORS read %0d before it",
+                     what, status, errors_before));
+    if (errors_after == 0 && status[3] !== 1'b0)
+      fail($sformatf("%s: STATUS 0x%08h has FILL_ERROR at 1, FILL_ERRORS read 0 after it",
+                     what, status));
+  endfunction
 
   task automatic reg_expect(input int addr, input logic [31:0] expected, input string what);
     logic [31:0] value;
-    reg_read(addr, value);
+    reg_read(addr, value, what);
     if (value !== expected)
       fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
   endtask
@@ -909,8 +935,9 @@
     busy_cycles_slack = 0;
   endtask
 
+  // FILL_ERROR stays set at idle while FILL_ERRORS is not 0
   task automatic check_idle(input string what);
-    reg_expect(STATUS, 32'h0, {what, ", STATUS"});
+    reg_expect(STATUS, {28'h0, count_fill_errors != 0, 3'h0}, {what, ", STATUS"});
   endtask
 
   task automatic stream_defaults();
diff -ruN a/tb/tb_tests.svh b/tb/tb_tests.svh
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -37,6 +37,48 @@
   reg_expect(STATUS, expected, {what, ", STATUS"});
 endtask
 
+// poll STATUS until FILL_ERROR is set
+task automatic wait_fill_error(input string what);
+  logic [31:0] value;
+  int          polls;
+
+  polls = 0;
+  do begin
+    reg_read(STATUS, value);
+    polls++;
+    if (polls > 60)
+      fail($sformatf("%s: FILL_ERROR not set after %0d polls", what, polls));
+  end while (!value[3]);
+endtask
+
+// Let a held fill go at clk edge number offset, counted from the reg_clk
+// edge that takes the pending request. Edge 0 is the first clk edge after
+// it. A clk edge at the same time as that reg_clk edge still sees the old
+// request level, so it counts as edge -1.
+task automatic release_fill_at(input int offset);
+  real    now_ns;
+  longint take_ps;
+  longint period_ps;
+  longint delta_ps;
+  int     number;
+
+  // The simulator rounds $realtime to whole units inside a cast, so times
+  // go through a real variable.
+  period_ps = longint'((clk_high_ns + clk_low_ns) * 1000.0);
+  wait (reg_req);
+  now_ns = $realtime;
+  take_ps = longint'((now_ns + REG_PERIOD_NS) * 1000.0);
+  do begin
+    @(posedge clk);
+    now_ns = $realtime;
+    delta_ps = longint'(now_ns * 1000.0) - take_ps;
+    number = delta_ps <= 0 ? -int'(-delta_ps / period_ps) - 1 : int'((delta_ps - 1) / period_ps);
+  end while (number < offset);
+  if (number != offset)
+    fail($sformatf("bench error: clk edge %0d missed, at edge %0d", offset, number));
+  hold_r = 0;
+endtask
+
 // Random stream timing that changes every few hundred cycles, with pauses
 // of the edge stream, held fills and a blocked score stream now and then.
 bit shaking = 0;
@@ -274,13 +316,22 @@
 endtask
 
 // ------------------------------------------------------------------------------
-// errors: read errors, edges on a failed row, a late edge, random errors
+// errors: read errors, edges on a failed row, a late edge, random errors,
+// FILL_ERROR set and cleared
 // ------------------------------------------------------------------------------
 
 task automatic test_errors();
-  int first;
-  int failed_dest;
-  int bursts_before;
+  int          first;
+  int          failed_dest;
+  int          bursts_before;
+  int          neighbours[6];
+  int          outcome[2];
+  int          first_set;
+  int          offset;
+  longint      errors_start;
+  longint      errors_before;
+  longint      errors_after;
+  logic [31:0] value;
 
   power_on_reset(60.0);
   stream_defaults();
@@ -289,6 +340,7 @@
   first = layer_edge_first[0];
   send_edges(1);
   drain();
+  expect_status(32'h0, "before the first failed burst");
 
   // ten edges parked on a burst that fails, kept long by a slow score stream
   failed_dest = edge_dest(first + 1);
@@ -317,6 +369,28 @@
   drain();
   expect_bursts(failed_dest, bursts_before + 2, "edges after the refetch");
 
+  // FILL_ERROR set by the failed burst, and held through idle time and
+  // writes to STATUS and to the addresses one bit away from FILL_ERRORS
+  expect_status(32'h8, "after a failed burst");
+  wait_cycles(400);
+  expect_status(32'h8, "400 cycles after a failed burst");
+  neighbours = '{STATUS, 'h05, SCORES, 'h0F, 'h1D, 'h2D};
+  foreach (neighbours[index])
+    reg_write(neighbours[index], 32'hFFFF_FFFF);
+  count_scores = 0;
+  expect_status(32'h8, "after writes next to FILL_ERRORS");
+  reg_expect(FILL_ERRORS, 32'(count_fill_errors), "FILL_ERRORS after writes next to it");
+
+  // FILL_ERRORS cleared with the engine drained and no traffic, so that only
+  // the register block's own clocks run
+  wait_cycles(200);
+  reg_write(FILL_ERRORS, 32'hFFFF_FFFF);
+  count_fill_errors = 0;
+  expect_status(32'h0, "after FILL_ERRORS was cleared at idle");
+  reg_expect(FILL_ERRORS, 32'h0, "FILL_ERRORS after a clear at idle");
+  wait_cycles(400);
+  expect_status(32'h0, "400 cycles after FILL_ERRORS was cleared at idle");
+
   // A row in a set whose other way failed. A new row takes the empty way, so
   // the kept row is hit again and not fetched twice.
   first = edge_next;
@@ -329,16 +403,74 @@
   end
   expect_bursts(edge_dest(first), 1, "row kept beside a way whose fill failed");
 
-  // random traffic with random error responses
+  // Layer 1 starts with FILL_ERRORS cleared around the end of a failed
+  // burst, whose data is held and then let go at one clk edge in each trial.
+  // The trials step the failure across the clk edge that takes the clear, so
+  // that one of them falls in the cycle of the clear and is lost. An edge
+  // that hits has no burst to fail and is only sent.
   flush("after the failed row");
   set_base(layer_base[1]);
   start_layer(1);
+  outcome = '{0, 0};
+  first_set = 99;
+  offset = -10;
+  while (offset <= -6) begin
+    failed_dest = edge_dest(edge_next);
+    u_memory.fail_next(dest_address(1, failed_dest), 1);
+    hold_r = 1;
+    bursts_before = bursts_of(failed_dest);
+    send_edges(1);
+    wait_taken();
+    wait_cycles(40);
+    if (bursts_of(failed_dest) == bursts_before) begin
+      u_memory.fail_next(dest_address(1, failed_dest), 0);
+      hold_r = 0;
+      drain();
+      continue;
+    end
+    wait_cycles(fill_max + 4);
+    wait_reg_cycles(4);
+    fork
+      reg_write(FILL_ERRORS, 32'h0);
+      release_fill_at(offset);
+    join
+    drain();
+    reg_read(FILL_ERRORS, value);
+    if (value > 1)
+      fail($sformatf("FILL_ERRORS reads %0d after a clear against one failed burst", value));
+    expect_status({28'h0, value != 0, 3'h0}, $sformatf("failed burst let go at clk edge %0d of a clear", offset));
+    outcome[value[0]]++;
+    if (value[0])
+      first_set = offset < first_set ? offset : first_set;
+    else if (offset > first_set)
+      fail($sformatf("FILL_ERRORS cleared by a write that came before the failure at clk edge %0d", offset));
+    count_fill_errors = longint'(value);
+    offset++;
+  end
+  if (outcome[0] == 0 || outcome[1] == 0)
+    fail("bench error: the failed bursts did not fall on both sides of the clear");
+
+  // random traffic with random error responses, and FILL_ERRORS cleared in
+  // the middle of it
+  errors_start = count_fill_errors;
   start_shaking(0, 12);
   send_rest(1);
+  wait (edge_next >= layer_edge_first[1] + 250);
+  errors_before = count_fill_errors;
+  reg_write(FILL_ERRORS, 32'h0);
+  errors_after = count_fill_errors;
   drain();
   stop_shaking();
-  if (count_fill_errors < 10)
-    fail($sformatf("only %0d failed bursts in the random part", count_fill_errors));
+  if (count_fill_errors - errors_start < 10)
+    fail($sformatf("only %0d failed bursts in the random part", count_fill_errors - errors_start));
+
+  // A failure seen on the R channel before the request is counted before the
+  // clear lands, and one seen after the acknowledge is counted after it.
+  reg_read(FILL_ERRORS, value);
+  if (longint'(value) < count_fill_errors - errors_after || longint'(value) > count_fill_errors - errors_before)
+    fail($sformatf("FILL_ERRORS reads %0d after a clear in mid-traffic, expected %0d to %0d",
+                   value, count_fill_errors - errors_after, count_fill_errors - errors_before));
+  count_fill_errors = longint'(value);
 
   check_counters("end of error run");
   check_idle("end of error run");
@@ -599,6 +731,7 @@
       reg_expect(counters[index], counter_values[index],
                  $sformatf("counter after a write to counter 0x%02h alone", counters[cleared]));
   end
+  count_fill_errors = 0;
   check_idle("end of register run");
 endtask
 
@@ -803,6 +936,24 @@
   if (served_after == 0)
     fail("bench error: no BUSY_CYCLES read was served after a compute reset");
 
+  // FILL_ERROR set in mid-traffic, then a compute reset, and STATUS read by
+  // a request raised in the first reg_clk cycle after the release. No burst
+  // fails after the reset.
+  for (step = 0; step < 4; step++) begin
+    what = $sformatf("compute reset %0d with FILL_ERROR set", step);
+    stream_random(chance(50));
+    error_pct = 30;
+    wait_fill_error(what);
+    wait_cycles(random_between(10, 200));
+    error_pct = 0;
+    compute_reset_pulse(0);
+    reg_access(0, STATUS, '0, rdata);
+    if (rdata[3] !== 1'b0)
+      fail($sformatf("%s: STATUS reads 0x%08h in the first access after the reset", what, rdata));
+    reg_expect(FILL_ERRORS, 32'h0, {what, ", FILL_ERRORS after reset"});
+    restart_after_reset(1, what);
+  end
+
   stream_defaults();
   drain();
   check_counters("end of compute reset run");
@@ -816,6 +967,7 @@
 task automatic test_register_reset();
   logic [31:0] rdata;
   logic [31:0] value;
+  logic [31:0] errors_before;
   bit          write;
   int          address;
   logic [31:0] data;
@@ -858,6 +1010,8 @@
       what = $sformatf("register reset %0d cycles into a handshake", step % 16);
       if (!host_abandoned && !write && address == FEATURE_BASE_LO && rdata !== layer_base[0][31:0])
         fail($sformatf("%s: FEATURE_BASE_LO read 0x%08h, expected 0x%08h", what, rdata, layer_base[0][31:0]));
+      if (!host_abandoned && !write && address == STATUS && rdata[3] !== 1'b0)
+        fail($sformatf("%s: STATUS read 0x%08h with no failed burst", what, rdata));
 
       // the first request after the release, and the clk-side registers kept
       reg_expect(FEATURE_BASE_LO, layer_base[0][31:0], what);
@@ -874,6 +1028,34 @@
     flush("between passes");
   end
 
+  // FILL_ERROR set in mid-traffic and kept through a register reset, with
+  // STATUS read by a request raised in the first reg_clk cycle after the
+  // release
+  for (pass = 0; pass < 4; pass++) begin
+    what = $sformatf("register reset %0d with FILL_ERROR set", pass);
+    edge_tag++;
+    start_layer(0);
+    stream_random(chance(50));
+    error_pct = 30;
+    send_rest(0);
+    wait_fill_error(what);
+    reg_read(FILL_ERRORS, errors_before);
+    wait_cycles(random_between(10, 200));
+    #(real'(random_between(100, 9900)) / 1000.0);
+    reg_rst_n = 0;
+    #(RESET_MIN_NS);
+    reg_rst_n = 1;
+    reg_access(0, STATUS, '0, rdata);
+    if (rdata[3] !== 1'b1)
+      fail($sformatf("%s: STATUS reads 0x%08h in the first access after the reset", what, rdata));
+    reg_read(FILL_ERRORS, value);
+    if (value < errors_before)
+      fail($sformatf("%s: FILL_ERRORS reads %0d, %0d before the reset", what, value, errors_before));
+    stream_defaults();
+    drain();
+    flush("after a register reset with FILL_ERROR set");
+  end
+
   check_counters("end of register reset run");
   check_idle("end of register reset run");
 endtask
diff -ruN a/tests/unit/control/engine_smoke_tb.sv b/tests/unit/control/engine_smoke_tb.sv
--- a/tests/unit/control/engine_smoke_tb.sv
+++ b/tests/unit/control/engine_smoke_tb.sv
@@ -209,6 +209,7 @@
   longint      burst_ready_at [8];
   bit          burst_error [8];
   int          bursts_issued = 0;
+  int          bursts_failed = 0;
 
   always @(posedge clk) begin
     automatic int choice = -1;
@@ -231,6 +232,7 @@
       burst_error[axi_arid]    = failure_pending && (destination == failing_destination);
       if (burst_error[axi_arid]) begin
         failure_pending = 1'b0;
+        bursts_failed++;
       end
       bursts_issued++;
     end
@@ -356,6 +358,7 @@
 
   initial begin
     automatic int     layer_start = 0;
+    automatic int     failed_before = 0;
     automatic int     measured_first;
     automatic real    cycles_per_edge;
     automatic logic [31:0] hits;
@@ -399,7 +402,8 @@
         $fatal(1, "layer %0d: %0d hits, %0d merges, %0d misses for %0d edges", layer, hits, merges, misses, layer_edges[layer]);
       end
       $display("layer %0d: %0d edges, %0d hits, %0d merges, %0d misses", layer, layer_edges[layer], hits, merges, misses);
-      check_register(6'h01, 32'h0, "STATUS");
+      check_register(6'h01, {28'h0, bursts_failed != failed_before, 3'h0}, "STATUS");
+      failed_before = bursts_failed;
       for (int address = 8; address < 14; address++) begin
         register_write(6'(address), 32'h0);
       end
diff -ruN a/tests/unit/interface/csr_tb.sv b/tests/unit/interface/csr_tb.sv
--- a/tests/unit/interface/csr_tb.sv
+++ b/tests/unit/interface/csr_tb.sv
@@ -74,6 +74,7 @@
   logic        model_flush;
   logic [39:7] model_base;
   logic [31:0] model_counter [7];
+  logic        model_fill_error;
   int          errors = 0;
   int          checks = 0;
 
@@ -89,13 +90,14 @@
     foreach (model_counter[index]) begin
       model_counter[index] = '0;
     end
+    model_fill_error = 1'b0;
   endtask
 
   function automatic logic [31:0] model_read(input logic [5:0] addr);
     if (addr == ADDR_CTRL) begin
       return {30'd0, model_flush, model_enable};
     end else if (addr == ADDR_STATUS) begin
-      return {29'd0, status_miss_held, model_flush, status_busy};
+      return {28'd0, model_fill_error, status_miss_held, model_flush, status_busy};
     end else if (addr == ADDR_FEATURE_BASE_LO) begin
       return {model_base[31:7], 7'd0};
     end else if (addr == ADDR_FEATURE_BASE_HI) begin
@@ -150,6 +152,14 @@
         model_counter[index] = model_counter[index] + 32'd1;
       end
     end
+    if (valid && write && addr == ADDR_FILL_ERRORS) begin
+      model_fill_error = 1'b0;
+    end else if (event_pulses[5]) begin
+      model_fill_error = 1'b1;
+    end
+    if (model_fill_error != (model_counter[5] != 0)) begin
+      fail($sformatf("reference FILL_ERROR %b with FILL_ERRORS at %0d", model_fill_error, model_counter[5]));
+    end
 
     #(0.1);
     checks++;
@@ -248,6 +258,30 @@
     end
     status_busy = 1'b0;
 
+    // FILL_ERROR set by the event and held, kept by writes to the other
+    // counters, cleared by a write to FILL_ERRORS even against an event
+    cycle(1'b1, 1'b0, ADDR_STATUS, 0, 6'h20, 1'b0);
+    for (int index = 0; index < 4; index++) begin
+      read(ADDR_STATUS);
+    end
+    for (int index = 0; index < 7; index++) begin
+      if (ADDR_EDGES + 6'(index) != ADDR_FILL_ERRORS) begin
+        write(ADDR_EDGES + 6'(index), $urandom);
+        read(ADDR_STATUS);
+      end
+    end
+    cycle(1'b1, 1'b1, ADDR_FILL_ERRORS, $urandom, 6'h20, 1'b0);
+    read(ADDR_STATUS);
+    read(ADDR_FILL_ERRORS);
+    cycle(1'b0, 1'b0, ADDR_STATUS, 0, 6'h20, 1'b0);
+    cycle(1'b0, 1'b0, ADDR_STATUS, 0, 6'h20, 1'b0);
+    read(ADDR_STATUS);
+    write(ADDR_FILL_ERRORS, $urandom);
+    read(ADDR_STATUS);
+    cycle(1'b1, 1'b1, ADDR_FILL_ERRORS ^ 6'h20, $urandom, 6'h20, 1'b0);
+    write(ADDR_FILL_ERRORS ^ 6'h01, $urandom);
+    read(ADDR_STATUS);
+
     // other addresses ignore writes
     for (int addr = 0; addr < 64; addr++) begin
       if (addr != ADDR_CTRL && addr != ADDR_FEATURE_BASE_LO && addr != ADDR_FEATURE_BASE_HI && (addr < ADDR_EDGES || addr > ADDR_BUSY_CYCLES)) begin
