// ==============================================================================
// tb_tests.svh    test sequences of tb_sddmm_engine, one task a run
// ==============================================================================

// ------------------------------------------------------------------------------
// Helpers
// ------------------------------------------------------------------------------

function automatic int edge_dest(input int index);
  return int'(edge_word[index][43:24]);
endfunction

function automatic logic [39:0] dest_address(input int layer, input int dest);
  return layer_base[layer] + 40'(dest) * 40'd128;
endfunction

function automatic int bursts_of(input int dest);
  return dest_bursts.exists(dest) ? dest_bursts[dest] : 0;
endfunction

task automatic expect_bursts(input int dest, input int expected, input string what);
  if (bursts_of(dest) != expected)
    fail($sformatf("%s: %0d bursts for destination %0d, expected %0d", what, bursts_of(dest), dest, expected));
endtask

// Two rows a set fit the cache, so each destination of the load runs is
// fetched exactly once.
task automatic expect_one_burst_each(input int first, input int count, input string what);
  bit seen[int];
  for (int index = first; index < first + count; index++)
    seen[edge_dest(index)] = 1;
  if (count_misses != longint'(seen.size()))
    fail($sformatf("%s: %0d bursts for %0d destinations that fit the cache", what, count_misses, seen.size()));
endtask

task automatic expect_status(input logic [31:0] expected, input string what);
  reg_expect(STATUS, expected, {what, ", STATUS"});
endtask

// Random stream timing that changes every few hundred cycles, with pauses
// of the edge stream, held fills and a blocked score stream now and then.
bit shaking = 0;
bit shaker_running = 0;

task automatic shaker(input bit fast, input int errors);
  shaker_running = 1;
  while (shaking) begin
    stream_random(fast);
    error_pct = errors;
    if (chance(12))
      edge_gap_pct = 100;
    hold_r = chance(8);
    hold_ar = chance(5);
    score_block = chance(8);

    // dense spells, in which lookups, fills and bank reads meet every cycle
    if (chance(35)) begin
      edge_gap_pct = 0;
      row_gap_pct = 0;
      score_ready_pct = 100;
      ar_ready_pct = 100;
      r_gap_pct = 0;
      hold_r = 0;
      hold_ar = 0;
      score_block = 0;
    end
    wait_cycles(random_between(100, 600));
  end
  stream_defaults();
  shaker_running = 0;
endtask

task automatic start_shaking(input bit fast, input int errors);
  shaking = 1;
  fork
    shaker(fast, errors);
  join_none
endtask

task automatic stop_shaking();
  shaking = 0;
  wait (!shaker_running);
endtask

// ------------------------------------------------------------------------------
// directed: cache cases, first miss after idle, alignment, rows, full hit FIFO,
// replacement order, exact cancellation
// ------------------------------------------------------------------------------

task automatic test_directed();
  int     first;
  int     dest;
  int     bursts_before;
  int     rows_before;
  longint edges_before;
  int     bursts_seen[int];

  power_on_reset(60.0);
  stream_defaults();

  // layer 0: merges, hits and run changes
  configure(0);
  run_layer(0);
  expect_bursts(6, 1, "back-to-back and repeated edges to destination 6");
  expect_bursts(7, 1, "back-to-back and repeated edges to destination 7");

  // layer 1: a miss waiting for two busy ways with no edge behind it and
  // no live miss entry, so the miss logic has been idle when it allocates
  flush("after layer 0");
  set_base(layer_base[1]);
  start_layer(1);
  first = layer_edge_first[1];
  send_edges(2);
  drain();
  wait_cycles(300);
  send_edges(3);
  drain();
  expect_bursts(edge_dest(first + 4), 1, "miss behind two busy ways");
  wait_cycles(300);
  send_edges(7);
  drain();
  expect_bursts(edge_dest(first + 11), 1, "miss behind six hits on two busy ways");
  wait_cycles(300);
  score_block = 1;
  send_edges(5);
  wait_cycles(300);
  score_block = 0;
  drain();
  expect_bursts(edge_dest(first + 16), 1, "miss behind busy ways with the score stream blocked");

  // layer 2: lookups that stall while a tag write is pending
  flush("after a miss behind busy ways");
  set_base(layer_base[2]);
  start_layer(2);
  first = layer_edge_first[2];
  send_edges(3);
  drain();

  // seven misses and an eighth in set 0, then a miss in set 1 that finds no entry
  hold_r = 1;
  send_edges(9);
  wait_cycles(150);
  expect_status(32'h5, "eight misses held");
  hold_r = 0;
  drain();

  // hits that fill the hit FIFO, a miss in set 0, then a hit in set 1 that stalls
  for (int variant = 0; variant < 3; variant++) begin
    score_block = 1;
    send_edges(13 + variant);
    wait_cycles(200);
    score_block = 0;
    drain();
  end

  // a miss that evicts the line that the next edge wants
  first = edge_next;
  dest = edge_dest(first);
  send_edges(1);
  drain();
  send_edges(1);
  drain();
  bursts_before = bursts_of(dest);
  send_edges(2);
  drain();
  expect_bursts(dest, bursts_before + 1, "edge to the line just chosen as victim");

  // a miss that evicts a valid line, with the same destination right behind
  first = edge_next;
  send_edges(5);
  drain();
  expect_bursts(edge_dest(first), 1, "three back-to-back edges that evict a valid line");
  expect_bursts(edge_dest(first + 3), 1, "two back-to-back edges that evict a valid line");

  // layer 3: a single miss after a long idle time
  flush("after the tag write stalls");
  set_base(layer_base[3]);
  start_layer(3);
  send_edges(48);
  drain();
  wait_cycles(600);
  send_edges(1);
  drain();
  wait_cycles(600);
  send_edges(2);
  drain();

  // layer 4: FEATURE_BASE written with bits [6:0] set
  flush("after the first miss after idle");
  reg_write(FEATURE_BASE_LO, 32'h1000_0040);
  reg_expect(FEATURE_BASE_LO, 32'h1000_0000, "FEATURE_BASE_LO written with bit 6 set");
  reg_write(FEATURE_BASE_LO, 32'h1000_007F);
  reg_expect(FEATURE_BASE_LO, 32'h1000_0000, "FEATURE_BASE_LO written with bits 6:0 set");
  reg_write(FEATURE_BASE_HI, 32'hFFFF_FF00);
  reg_expect(FEATURE_BASE_HI, 32'h0000_0000, "FEATURE_BASE_HI written with reserved bits set");
  base_now = 40'h00_1000_0000;
  if (layer_base[4] != base_now)
    fail("bench error: layer 4 is not at 0x0010000000");
  run_layer(4);

  // layer 5: rows far ahead, a pause inside a run, a stalled last edge
  flush("after the alignment case");
  set_base(layer_base[5]);
  rows_before = rows_taken;
  start_layer(5);
  first = layer_edge_first[5];
  wait_cycles(300);
  if (rows_taken - rows_before != 2)
    fail($sformatf("%0d source rows taken with no edge sent, expected 2", rows_taken - rows_before));
  send_edges(3);
  wait_taken();
  wait_cycles(300);
  if (rows_taken - rows_before != 2)
    fail($sformatf("%0d source rows taken during a pause in the first run, expected 2",
                   rows_taken - rows_before));
  u_memory.delay_next(dest_address(5, edge_dest(first + 11)), 400);
  send_rest(5);
  drain();

  // layer 6: all-hit traffic against a blocked score stream
  flush("after the row cases");
  set_base(layer_base[6]);
  start_layer(6);
  send_edges(8);
  drain();
  score_block = 1;
  edges_before = count_edges;
  send_rest(6);
  wait_cycles(400);
  if (count_edges - edges_before != 17)
    fail($sformatf("%0d hits taken with the score stream stopped, expected 17", count_edges - edges_before));
  score_block = 0;
  score_ready_pct = 40;
  drain();
  score_ready_pct = 100;

  // layer 7: misses among back-to-back hits, so that fills meet bank reads
  flush("after the blocked score stream");
  set_base(layer_base[7]);
  start_layer(7);
  send_edges(32);
  drain();
  fill_min = 1;
  fill_max = 3;
  send_rest(7);
  drain();
  stream_defaults();

  // layer 8: in every set, the third row replaces the one hit least recently
  flush("after the fills against bank reads");
  set_base(layer_base[8]);
  start_layer(8);
  first = layer_edge_first[8];
  for (int index = 0; index < layer_edge_count[8]; index++)
    bursts_seen[edge_dest(first + index)] = bursts_of(edge_dest(first + index));
  for (int index = 0; index < layer_edge_count[8]; index++) begin
    send_edges(1);
    drain();
  end
  for (int index = first; index < first + layer_edge_count[8]; index += 7) begin
    dest = edge_dest(index);
    expect_bursts(dest, bursts_seen[dest] + 1, "row hit last, kept beside a third row");
    dest = edge_dest(index + 1);
    expect_bursts(dest, bursts_seen[dest] + 2, "row hit least recently, replaced by a third row");
  end

  // layer 9: products that cancel exactly, so a sum is +0
  flush("after the replacement order");
  set_base(layer_base[9]);
  run_layer(9);

  check_counters("end of directed run");
  check_idle("end of directed run");
endtask

// ------------------------------------------------------------------------------
// errors: read errors, edges on a failed row, a late edge, random errors
// ------------------------------------------------------------------------------

task automatic test_errors();
  int first;
  int failed_dest;
  int bursts_before;

  power_on_reset(60.0);
  stream_defaults();
  configure(0);
  start_layer(0);
  first = layer_edge_first[0];
  send_edges(1);
  drain();

  // ten edges parked on a burst that fails, kept long by a slow score stream
  failed_dest = edge_dest(first + 1);
  bursts_before = bursts_of(failed_dest);
  u_memory.fail_next(dest_address(0, failed_dest), 1);
  u_memory.delay_next(dest_address(0, failed_dest), 60);
  score_ready_pct = 25;
  send_edges(10);
  while (!dest_failed_at.exists(failed_dest))
    @(posedge clk);

  // an edge arriving while the failed entry's edges still replay
  wait_cycles(12);
  if (count_error_scores >= 10)
    fail("bench error: the failed edges replayed before the late edge was sent");
  send_edges(1);
  drain();
  score_ready_pct = 100;
  if (count_error_scores != 10)
    fail($sformatf("%0d scores with FILL_ERROR after a failed burst with ten edges, expected 10",
                   count_error_scores));
  expect_bursts(failed_dest, bursts_before + 2, "late edge to a row whose burst failed");

  // the refetched row is kept and hit
  send_edges(3);
  drain();
  expect_bursts(failed_dest, bursts_before + 2, "edges after the refetch");

  // A row in a set whose other way failed. A new row takes the empty way, so
  // the kept row is hit again and not fetched twice.
  first = edge_next;
  send_edges(1);
  drain();
  u_memory.fail_next(dest_address(0, edge_dest(first + 1)), 1);
  for (int index = 1; index < 4; index++) begin
    send_edges(1);
    drain();
  end
  expect_bursts(edge_dest(first), 1, "row kept beside a way whose fill failed");

  // random traffic with random error responses
  flush("after the failed row");
  set_base(layer_base[1]);
  start_layer(1);
  start_shaking(0, 12);
  send_rest(1);
  drain();
  stop_shaking();
  if (count_fill_errors < 10)
    fail($sformatf("only %0d failed bursts in the random part", count_fill_errors));

  check_counters("end of error run");
  check_idle("end of error run");
endtask

// ------------------------------------------------------------------------------
// random: two layers with a flush between, fast or slow fills
// ------------------------------------------------------------------------------

task automatic test_random(input bit fast);
  power_on_reset(60.0);
  stream_defaults();
  configure(0);
  start_shaking(fast, fast ? 0 : 4);
  run_layer(0);
  stop_shaking();
  check_counters("after the first random layer");

  flush("between random layers");
  set_base(layer_base[1]);
  start_shaking(fast, fast ? 3 : 6);
  run_layer(1);
  stop_shaking();

  check_counters("end of random run");
  check_idle("end of random run");
endtask

// ------------------------------------------------------------------------------
// layers: dropped FEATURE_BASE write, flush against traffic, base change
// ------------------------------------------------------------------------------

task automatic test_layers();
  logic [31:0] value;
  int polls;

  power_on_reset(60.0);
  stream_defaults();
  fill_min = 10;
  fill_max = 60;
  configure(0);
  start_layer(0);
  send_edges(80);
  wait_taken();

  // FEATURE_BASE written while a miss is held
  hold_r = 1;
  polls = 0;
  do begin
    send_edges(1);
    reg_read(STATUS, value);
    polls++;
    if (polls > 20)
      fail("MISS_HELD never set with fills held");
  end while (!value[2]);
  reg_write(FEATURE_BASE_LO, layer_base[0][31:0] ^ 32'h0800_0000);
  reg_expect(FEATURE_BASE_LO, layer_base[0][31:0], "FEATURE_BASE_LO write with a miss held");
  reg_write(FEATURE_BASE_HI, {24'h0, layer_base[0][39:32] ^ 8'h01});
  reg_expect(FEATURE_BASE_HI, {24'h0, layer_base[0][39:32]}, "FEATURE_BASE_HI write with a miss held");
  reg_read(STATUS, value);
  if (value !== 32'h5)
    fail($sformatf("STATUS reads 0x%08h with edges parked on held fills, expected 0x00000005", value));
  hold_r = 0;

  // flush against traffic, with the next layer's edges shown during it. The
  // layer's last edge misses and its fill is held.
  fill_min = 80;
  fill_max = 200;
  send_rest(0);
  wait_taken();
  while (bursts_of(edge_dest(edge_next - 1)) == 0)
    @(posedge clk);
  hold_r = 1;
  note_flush();
  reg_write(CTRL, 32'h3);
  start_layer(1);
  send_edges(20);
  reg_expect(CTRL, 32'h3, "CTRL during a flush that waits for fills");
  reg_expect(STATUS, 32'h7, "STATUS during a flush that waits for fills");
  wait_cycles(100);
  hold_r = 0;
  polls = 0;
  do begin
    reg_read(CTRL, value);
    polls++;
    if (polls > 400)
      fail("flush against traffic never finished");
  end while (value[1]);
  fill_min = 4;
  fill_max = 30;
  send_rest(1);
  drain();

  // a flush with no traffic ends within a few cycles
  note_flush();
  reg_write(CTRL, 32'h3);
  reg_expect(CTRL, 32'h1, "CTRL read straight after a flush with no traffic");

  // a new FEATURE_BASE with no miss held is taken
  set_base(layer_base[2]);
  reg_expect(FEATURE_BASE_LO, layer_base[2][31:0], "FEATURE_BASE_LO after the change");
  reg_expect(FEATURE_BASE_HI, {24'h0, layer_base[2][39:32]}, "FEATURE_BASE_HI after the change");
  run_layer(2);

  check_counters("end of layer run");
  check_idle("end of layer run");
endtask

// ------------------------------------------------------------------------------
// registers: reset values, writable bits, ENABLE, counters, dropped writes
// ------------------------------------------------------------------------------

task automatic test_registers();
  int          counters[6];
  logic [31:0] counter_values[6];
  int          unlisted[10];
  logic [31:0] value;
  longint      before_request;
  longint      after_ack;
  int          polls;

  counters = '{EDGES, SCORES, HITS, MERGES, MISSES, FILL_ERRORS};
  unlisted = '{'h04, 'h05, 'h06, 'h07, 'h0E, 'h0F, 'h10, 'h1F, 'h20, 'h3F};

  power_on_reset(60.0);
  stream_defaults();

  // reset value of every address
  for (int address = 0; address < 64; address++)
    reg_expect(address, 32'h0, "reset value");

  // writable bits
  note_flush();
  enable_off = 0;
  reg_write(CTRL, 32'hFFFF_FFFF);
  reg_expect(CTRL, 32'h1, "CTRL after writing all ones");
  reg_write(CTRL, 32'h0);
  reg_expect(CTRL, 32'h0, "CTRL after writing zero");
  enable_off = 1;
  reg_write(FEATURE_BASE_LO, 32'hFFFF_FFFF);
  reg_expect(FEATURE_BASE_LO, 32'hFFFF_FF80, "FEATURE_BASE_LO after all ones");
  reg_write(FEATURE_BASE_LO, 32'hA5A5_A5A5);
  reg_expect(FEATURE_BASE_LO, 32'hA5A5_A580, "FEATURE_BASE_LO after 0xA5A5A5A5");
  reg_write(FEATURE_BASE_LO, 32'h5A5A_5A7F);
  reg_expect(FEATURE_BASE_LO, 32'h5A5A_5A00, "FEATURE_BASE_LO after 0x5A5A5A7F");
  reg_write(FEATURE_BASE_HI, 32'hFFFF_FFFF);
  reg_expect(FEATURE_BASE_HI, 32'h0000_00FF, "FEATURE_BASE_HI after all ones");
  reg_write(FEATURE_BASE_HI, 32'h0000_005A);
  reg_expect(FEATURE_BASE_HI, 32'h0000_005A, "FEATURE_BASE_HI after 0x5A");
  reg_write(STATUS, 32'hFFFF_FFFF);
  expect_status(32'h0, "after a write to STATUS");
  foreach (unlisted[index]) begin
    reg_write(unlisted[index], 32'hFFFF_FFFF);
    reg_expect(unlisted[index], 32'h0, "unlisted address after a write");
  end
  foreach (counters[index]) begin
    reg_write(counters[index], 32'hFFFF_FFFF);
    reg_expect(counters[index], 32'h0, "counter after a write");
  end

  // with ENABLE at 0 rows are taken and edges are not
  set_base(layer_base[0]);
  start_layer(0);
  send_edges(1);
  wait_cycles(300);
  if (rows_taken != 2)
    fail($sformatf("%0d source rows taken with ENABLE at 0, expected 2", rows_taken));
  set_enable(1);
  drain();

  // one edge at a time: known hits and misses
  for (int index = 1; index < 20; index++) begin
    send_edges(1);
    drain();
  end
  reg_expect(EDGES, 32'd20, "EDGES after twenty edges");
  reg_expect(SCORES, 32'd20, "SCORES after twenty edges");
  reg_expect(MISSES, 32'd6, "MISSES after six rows");
  reg_expect(HITS, 32'd14, "HITS after fourteen repeated rows");
  reg_expect(MERGES, 32'd0, "MERGES with one edge at a time");

  // eight edges on one held fill: FEATURE_BASE writes are dropped, and a
  // flush waits
  hold_r = 1;
  send_edges(8);
  wait_taken();
  wait_cycles(20);
  expect_status(32'h5, "eight edges on a held fill");
  reg_write(FEATURE_BASE_LO, 32'h0123_4500);
  reg_expect(FEATURE_BASE_LO, layer_base[0][31:0], "FEATURE_BASE_LO write with a miss held");
  reg_write(FEATURE_BASE_HI, 32'h0000_0077);
  reg_expect(FEATURE_BASE_HI, {24'h0, layer_base[0][39:32]}, "FEATURE_BASE_HI write with a miss held");
  note_flush();
  reg_write(CTRL, 32'h3);
  reg_expect(CTRL, 32'h3, "CTRL during a flush with a miss held");
  expect_status(32'h7, "flush with a miss held");
  reg_write(CTRL, 32'h1);
  reg_expect(CTRL, 32'h3, "CTRL after writing FLUSH as 0 during a flush");
  hold_r = 0;
  polls = 0;
  do begin
    reg_read(CTRL, value);
    polls++;
    if (polls > 100)
      fail("flush never finished after the fill was released");
  end while (value[1]);
  check_idle("after the flush");
  reg_expect(MISSES, 32'd7, "MISSES after a held fill");
  reg_expect(MERGES, 32'd7, "MERGES after eight edges on one fill");
  reg_expect(HITS, 32'd14, "HITS after a held fill");
  reg_expect(EDGES, 32'd28, "EDGES after a held fill");

  // every counter clears on a write
  foreach (counters[index]) begin
    reg_write(counters[index], random32());
    reg_expect(counters[index], 32'h0, "counter after a clear with the engine idle");
  end
  count_edges = 0;
  count_scores = 0;
  count_misses = 0;
  count_fill_errors = 0;

  // EDGES cleared in mid-traffic, with at least one failed burst
  stream_random(0);
  error_pct = 5;
  u_memory.fail_next(dest_address(1, edge_dest(layer_edge_first[1])), 1);
  start_layer(1);
  send_rest(1);
  wait (count_edges >= 40);
  before_request = count_edges;
  reg_write(EDGES, 32'h0);
  after_ack = count_edges;
  drain();
  stream_defaults();
  reg_read(EDGES, value);
  if (longint'(value) > count_edges - before_request || longint'(value) < count_edges - after_ack)
    fail($sformatf("EDGES reads %0d after a clear in mid-traffic, expected %0d to %0d",
                   value, count_edges - after_ack, count_edges - before_request));
  reg_expect(SCORES, 32'(count_scores), "SCORES after EDGES was cleared");
  reg_expect(MISSES, 32'(count_misses), "MISSES after EDGES was cleared");
  reg_expect(FILL_ERRORS, 32'(count_fill_errors), "FILL_ERRORS after EDGES was cleared");

  // each counter cleared alone, the others nonzero
  foreach (counters[index]) begin
    reg_read(counters[index], value);
    counter_values[index] = value;
    if (value == 0)
      fail($sformatf("bench error: counter 0x%02h is 0 before the single clears", counters[index]));
  end
  foreach (counters[cleared]) begin
    reg_write(counters[cleared], random32());
    counter_values[cleared] = 0;
    foreach (counters[index])
      reg_expect(counters[index], counter_values[index],
                 $sformatf("counter after a write to counter 0x%02h alone", counters[cleared]));
  end
  check_idle("end of register run");
endtask

// ------------------------------------------------------------------------------
// Reset helpers
// ------------------------------------------------------------------------------

realtime compute_assert_time = 0;
realtime compute_release_time = 0;
real     offset_list[3] = '{-0.005, -0.001, 0.002};
real     clk_offset_list[2] = '{0.3, 0.005};

// A reset edge in the same time step as a clock edge is a race in the
// simulator, so such an edge is moved 3 ps later.
task automatic avoid_clk_edge();
  real    now_ns;
  longint period_ps;
  longint phase_ps;

  // the product is taken from a real variable, as the simulator rounds
  // $realtime to whole units inside a cast
  now_ns = $realtime;
  period_ps = longint'(clk_period_ns * 1000.0);
  phase_ps = (longint'(now_ns * 1000.0) - longint'(clk_low_ns * 1000.0)) % period_ps;
  if (phase_ps < 3 || phase_ps > period_ps - 3 || (phase_ps > period_ps / 2 - 3 && phase_ps < period_ps / 2 + 3))
    #0.003;
endtask

// The streams restart at the layer's first edge and row during the reset,
// so that both are taken in the first cycle that the engine allows.
task automatic compute_reset_pulse(input bit with_register);
  avoid_clk_edge();
  if (trace)
    $display("%0.3f ns: reset asserted", $realtime);
  rst_n = 0;
  compute_assert_time = $realtime;
  if (with_register)
    reg_rst_n = 0;
  edge_tag++;
  restart_streams(0);
  send_rest(0);
  #(RESET_MIN_NS);
  avoid_clk_edge();
  rst_n = 1;
  if (with_register)
    reg_rst_n = 1;
  compute_release_time = $realtime;
  if (trace)
    $display("%0.3f ns: reset released", $realtime);
endtask

// wait for a state in which the edge stream is handing over edges
task automatic wait_edge_flow();
  for (int tries = 0; tries < 2000; tries++) begin
    @(negedge clk);
    #0.01;
    if (edge_valid && edge_ready)
      return;
  end
  fail("the edge stream never flowed");
endtask

task automatic restart_after_reset(input bit full_check, input string what);
  reg_expect(CTRL, 32'h0, {what, ", CTRL after reset"});
  if (full_check) begin
    expect_status(32'h0, what);
    reg_expect(EDGES, 32'h0, {what, ", EDGES after reset"});
    reg_expect(MISSES, 32'h0, {what, ", MISSES after reset"});
    reg_expect(FEATURE_BASE_HI, 32'h0, {what, ", FEATURE_BASE_HI after reset"});
  end
  configure(0);
endtask

// ------------------------------------------------------------------------------
// compute_reset: rst_n alone, in mid-traffic and in each register handshake cycle
// ------------------------------------------------------------------------------

task automatic test_compute_reset();
  logic [31:0] rdata;
  logic [31:0] expected;
  logic [31:0] written;
  bit          write;
  bit          acknowledged_after;
  bit          closed_before;
  int          step;
  int          iteration;
  real         offset;
  string       what;

  power_on_reset(60.0);
  stream_defaults();
  configure(0);
  restart_streams(0);
  send_rest(0);

  // each reg_clk cycle of a handshake, just before an edge and at random
  iteration = 0;
  for (int mode = 0; mode < 2; mode++) begin
    for (step = 0; step < 16; step++) begin
      stream_random(chance(50));
      write = (step + mode) % 2 == 0;
      // the layer's own base, so that a write done before the reset changes nothing
      written = layer_base[0][31:0];
      wait_cycles(random_between(40, 300));
      offset = mode == 0 ? REG_PERIOD_NS - 0.005 : real'(random_between(100, 9900)) / 1000.0;
      fork
        reg_access(write, FEATURE_BASE_LO, written, rdata);
        begin
          wait (reg_req);
          repeat (step) @(posedge reg_clk);
          #(offset);
          compute_reset_pulse(0);
        end
      join
      what = $sformatf("compute reset %0d cycles into a FEATURE_BASE_LO %s", step, write ? "write" : "read");

      // An access acknowledged after the release was done after the reset. One
      // whose handshake closed before the reset is not repeated. Any other was
      // done before the reset and may be repeated after it.
      acknowledged_after = host_ack_time > compute_release_time;
      closed_before = host_close_time < compute_assert_time;
      if (write) begin
        reg_read(FEATURE_BASE_LO, rdata);
        if (acknowledged_after ? rdata !== written
            : closed_before ? rdata !== 32'h0
            : rdata !== written && rdata !== 32'h0)
          fail($sformatf("%s: FEATURE_BASE_LO reads 0x%08h, written 0x%08h", what, rdata, written));
      end
      else begin
        expected = acknowledged_after ? 32'h0 : layer_base[0][31:0];
        if (rdata !== expected)
          fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, expected));
      end
      restart_after_reset(step % 4 == 0, what);
      iteration++;
    end
  end

  // reg_ack high when rst_n falls close to a reg_clk edge
  foreach (offset_list[index]) begin
    stream_random(0);
    wait_cycles(random_between(40, 300));
    fork
      reg_access(0, FEATURE_BASE_LO, 0, rdata);
      begin
        wait (reg_ack);
        #(REG_PERIOD_NS + offset_list[index]);
        compute_reset_pulse(0);
      end
    join
    what = $sformatf("compute reset %0.3f ns from a reg_clk edge with reg_ack high", offset_list[index]);
    expected = host_ack_time > compute_release_time ? 32'h0 : layer_base[0][31:0];
    if (rdata !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, expected));
    reg_expect(FEATURE_BASE_LO, 32'h0, what);
    restart_after_reset(1, what);
  end

  // rst_n falling shortly before a clk edge while edges are handed over
  foreach (clk_offset_list[index]) begin
    stream_defaults();
    wait_cycles(random_between(40, 200));
    wait_edge_flow();
    #(clk_low_ns - 0.01 - clk_offset_list[index]);
    compute_reset_pulse(0);
    restart_after_reset(1, "compute reset just before a clk edge");
  end

  stream_defaults();
  drain();
  check_counters("end of compute reset run");
  check_idle("end of compute reset run");
endtask

// ------------------------------------------------------------------------------
// register_reset: reg_rst_n alone, in each handshake cycle, traffic running
// ------------------------------------------------------------------------------

task automatic test_register_reset();
  logic [31:0] rdata;
  logic [31:0] value;
  bit          write;
  int          address;
  logic [31:0] data;
  int          step;
  int          pass;
  real         offset;
  string       what;

  power_on_reset(60.0);
  stream_defaults();
  configure(0);

  step = 0;
  for (pass = 0; pass < 8; pass++) begin
    edge_tag++;
    start_layer(0);
    stream_random(chance(50));
    send_rest(0);

    for (int index = 0; index < 4; index++) begin
      wait_cycles(random_between(20, 120));
      case (step % 4)
        0: begin write = 1; address = CTRL;            data = 32'h0; end
        1: begin write = 0; address = FEATURE_BASE_LO; data = 32'h0; end
        2: begin write = 1; address = CTRL;            data = 32'h1; end
        default: begin write = 0; address = STATUS;    data = 32'h0; end
      endcase
      offset = step < 16 ? REG_PERIOD_NS - 0.005 : real'(random_between(100, 9900)) / 1000.0;
      fork
        reg_access(write, address, data, rdata);
        begin
          wait (reg_req);
          repeat (step % 16) @(posedge reg_clk);
          #(offset);
          reg_rst_n = 0;
          #(RESET_MIN_NS);
          reg_rst_n = 1;
        end
      join
      what = $sformatf("register reset %0d cycles into a handshake", step % 16);
      if (!host_abandoned && !write && address == FEATURE_BASE_LO && rdata !== layer_base[0][31:0])
        fail($sformatf("%s: FEATURE_BASE_LO read 0x%08h, expected 0x%08h", what, rdata, layer_base[0][31:0]));

      // the first request after the release, and the clk-side registers kept
      reg_expect(FEATURE_BASE_LO, layer_base[0][31:0], what);
      reg_read(CTRL, value);
      if (value !== 32'h0 && value !== 32'h1)
        fail($sformatf("%s: CTRL reads 0x%08h", what, value));
      if (value !== 32'h1)
        reg_write(CTRL, 32'h1);
      step++;
    end

    stream_defaults();
    drain();
    flush("between passes");
  end

  check_counters("end of register reset run");
  check_idle("end of register reset run");
endtask

// ------------------------------------------------------------------------------
// both_resets: both at the minimum length, from random states
// ------------------------------------------------------------------------------

task automatic test_both_resets();
  logic [31:0] rdata;
  string       what;

  power_on_reset(RESET_MIN_NS);
  stream_defaults();
  configure(0);
  restart_streams(0);
  send_rest(0);

  for (int iteration = 0; iteration < 12; iteration++) begin
    stream_random(chance(50));
    hold_r = chance(25);
    score_block = chance(25);
    wait_cycles(random_between(30, 500));
    fork
      if (chance(50))
        reg_access(chance(50), CTRL, 32'h1, rdata);
      else
        reg_access(chance(50), FEATURE_BASE_LO, layer_base[0][31:0], rdata);
      begin
        wait (reg_req);
        repeat (random_below(16)) @(posedge reg_clk);
        #(real'(random_between(1, 9999)) / 1000.0);
        compute_reset_pulse(1);
      end
    join
    stream_defaults();
    what = $sformatf("both resets, iteration %0d", iteration);
    reg_expect(FEATURE_BASE_LO, 32'h0, what);
    restart_after_reset(1, what);
  end

  drain();
  check_counters("end of run with both resets");
  check_idle("end of run with both resets");
endtask

// ------------------------------------------------------------------------------
// workload, partial and idle: the activity for the power figures
// ------------------------------------------------------------------------------

localparam int WARM_EDGES = 128;

task automatic test_workload();
  int     first;
  int     last;
  real    per_edge;

  power_on_reset(60.0);
  stream_defaults();
  fill_min = 4;
  fill_max = 8;
  configure(0);
  run_layer(0);

  // steady state: from after the misses and their drain to just before the end
  first = 3 * WARM_EDGES;
  last = layer_edge_count[0] - 32;
  per_edge = real'(score_cycle[last] - score_cycle[first]) / real'(last - first);
  expect_one_burst_each(layer_edge_first[0], layer_edge_count[0], "workload");
  $display("FIGURE cycles_per_edge %0.3f", per_edge);
  $display("FIGURE full_start_ns %0.3f", score_time[first]);
  $display("FIGURE full_end_ns %0.3f", score_time[last]);

  check_counters("end of workload");
  check_idle("end of workload");
endtask

task automatic test_partial();
  int first;
  int last;

  power_on_reset(60.0);
  stream_defaults();
  configure(0);
  start_layer(0);
  send_edges(WARM_EDGES);
  drain();

  edge_interval = 32;
  send_edges(320);
  drain();
  edge_interval = 0;
  expect_one_burst_each(layer_edge_first[0], WARM_EDGES + 320, "partial load");

  first = WARM_EDGES + 32;
  last = first + 256;
  $display("FIGURE partial_cycles_per_edge %0.3f",
           real'(taken_cycle[last] - taken_cycle[first]) / real'(last - first));
  $display("FIGURE partial_start_ns %0.3f", taken_time[first]);
  $display("FIGURE partial_end_ns %0.3f", taken_time[last]);

  check_counters("end of partial load");
  check_idle("end of partial load");
endtask

task automatic test_idle();
  realtime start;
  longint  transfers;

  power_on_reset(60.0);
  stream_defaults();
  configure(0);
  start_layer(0);
  send_edges(WARM_EDGES + 64);
  drain();
  wait_cycles(100);

  start = $realtime;
  transfers = count_edges + count_scores + count_misses;
  wait_cycles(2000);
  if (count_edges + count_scores + count_misses != transfers)
    fail("transfers during the idle window");
  $display("FIGURE idle_start_ns %0.3f", start);
  $display("FIGURE idle_end_ns %0.3f", $realtime);

  // hits after the idle time
  send_edges(16);
  drain();
  expect_one_burst_each(layer_edge_first[0], WARM_EDGES + 80, "idle run");
  check_counters("end of idle run");
  check_idle("end of idle run");
endtask

// ------------------------------------------------------------------------------
// Dispatch
// ------------------------------------------------------------------------------

task automatic run_test(input string name);
  case (name)
    "directed":       test_directed();
    "errors":         test_errors();
    "random":         test_random(fill_name != "slow");
    "layers":         test_layers();
    "registers":      test_registers();
    "compute_reset":  test_compute_reset();
    "register_reset": test_register_reset();
    "both_resets":    test_both_resets();
    "workload":       test_workload();
    "partial":        test_partial();
    "idle":           test_idle();
    default:          fail($sformatf("unknown test %s", name));
  endcase
endtask
