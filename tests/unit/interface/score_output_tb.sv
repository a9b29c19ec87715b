// ==============================================================================
// score_output_tb.sv    score slots, credits and the score stream
// ==============================================================================

`timescale 1ns/1ps

module score_output_tb;

  localparam realtime     CLK_PERIOD    = 0.943;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ============================================================================
  // Design
  // ============================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        slot_available;
  logic [2:0]  slot_index;
  logic        slot_take      = 1'b0;
  logic        result_valid   = 1'b0;
  logic [2:0]  result_slot    = '0;
  logic [23:0] result_edge_id = '0;
  logic [1:0]  result_flags   = '0;
  logic [31:0] result_score   = '0;
  logic        score_valid;
  logic        score_ready    = 1'b0;
  logic [63:0] score_data;
  logic        event_score;
  logic        busy;
  int          seed           = 1;

  score_output u_score_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .slot_available (slot_available),
    .slot_index     (slot_index),
    .slot_take      (slot_take),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_edge_id (result_edge_id),
    .result_flags   (result_flags),
    .result_score   (result_score),
    .score_valid    (score_valid),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .event_score    (event_score),
    .busy           (busy)
  );

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // ============================================================================
  // Reference
  // ============================================================================

  typedef struct {
    logic [23:0] edge_id;
    logic [1:0]  flags;
    logic [31:0] score;
    int          loads_seen;
  } result_t;

  bit          reserved [8];
  bit          written  [8];
  int          due      [8];
  result_t     expected [logic [23:0]];
  logic [2:0]  slot_of  [logic [23:0]];
  logic [23:0] next_edge_id = 24'd1;
  int          outstanding  = 0;
  int          sent         = 0;
  int          events_seen  = 0;
  int          longest_wait = 0;
  int          errors       = 0;
  int          checks       = 0;
  int          take_percent  = 50;
  int          ready_percent = 50;
  logic        held_valid    = 1'b0;
  logic [63:0] held_data;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic model_reset();
    foreach (reserved[slot]) begin
      reserved[slot] = 1'b0;
      written[slot]  = 1'b0;
    end
    expected.delete();
    slot_of.delete();
    outstanding = 0;
  endtask

  function automatic int reserved_count();
    int count = 0;
    foreach (reserved[slot]) begin
      count += reserved[slot];
    end
    return count;
  endfunction

  // ============================================================================
  // Lane side and score sink, driven half a cycle from the edge
  // ============================================================================

  always @(negedge clk) begin
    int candidates [$];

    // take a credit
    slot_take = rst_n && slot_available && (($urandom % 100) < take_percent);
    if (slot_take) begin
      checks++;
      if (reserved[slot_index]) begin
        fail($sformatf("slot %0d offered while still reserved", slot_index));
      end
    end

    // write one result of a reserved slot whose time has come
    result_valid = 1'b0;
    candidates.delete();
    foreach (reserved[slot]) begin
      if (reserved[slot] && !written[slot] && due[slot] <= 0) begin
        candidates.push_back(slot);
      end
    end
    if (rst_n && candidates.size() > 0) begin
      int pick;
      pick           = candidates[$urandom % candidates.size()];
      result_valid   = 1'b1;
      result_slot    = 3'(pick);
      result_edge_id = $urandom;
      result_flags   = $urandom;
      result_score   = $urandom;
    end

    score_ready = ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    logic        accept;
    logic        fill;
    logic [2:0]  fill_slot;
    logic [23:0] id;
    logic [1:0]  flags;
    logic [31:0] score;
    logic        take;
    logic [2:0]  take_slot;

    accept    = score_valid && score_ready;
    fill      = result_valid;
    fill_slot = result_slot;
    id        = result_edge_id;
    flags     = result_flags;
    score     = result_score;
    take      = slot_take;
    take_slot = slot_index;

    #(0.2);
    if (!rst_n) begin
      model_reset();
      held_valid = 1'b0;
    end else begin
      // a held score does not move
      if (held_valid && !accept) begin
        checks++;
        if (score_valid !== 1'b1 || score_data !== held_data) begin
          fail("score changed while score_ready was low");
        end
      end

      // an accepted score matches its result
      if (accept) begin
        checks++;
        sent++;
        if (!expected.exists(held_data[55:32])) begin
          fail($sformatf("unexpected score for edge %h", held_data[55:32]));
        end else begin
          result_t entry;
          entry = expected[held_data[55:32]];
          if (held_data[63:58] !== 6'd0 || held_data[57:56] !== entry.flags ||
              held_data[31:0] !== (entry.flags[0] ? CANONICAL_NAN : entry.score)) begin
            fail($sformatf("score %h for edge %h, flags %b score %h", held_data, entry.edge_id, entry.flags, entry.score));
          end
          expected.delete(held_data[55:32]);
          outstanding--;
        end
      end

      // a new score in the output register frees its slot, and no score
      // waits behind more than seven others
      if (score_valid && (accept || !held_valid)) begin
        logic [23:0] loaded;
        loaded = score_data[55:32];
        checks++;
        if (!slot_of.exists(loaded)) begin
          fail($sformatf("output register loaded edge %h, which has no slot", loaded));
        end else begin
          reserved[slot_of[loaded]] = 1'b0;
          slot_of.delete(loaded);
        end
        foreach (slot_of[key]) begin
          expected[key].loads_seen++;
          if (expected[key].loads_seen > 7) begin
            fail($sformatf("edge %h passed over %0d times", key, expected[key].loads_seen));
          end
        end
      end
      held_valid = score_valid;
      held_data  = score_data;

      // credits and results
      if (take) begin
        reserved[take_slot] = 1'b1;
        written[take_slot]  = 1'b0;
        due[take_slot]      = 1 + $urandom % 30;
        outstanding++;
      end
      foreach (due[slot]) begin
        due[slot]--;
      end
      if (fill) begin
        result_t entry;
        entry.edge_id      = id;
        entry.flags        = flags;
        entry.score        = score;
        entry.loads_seen   = 0;
        expected[id]       = entry;
        slot_of[id]        = fill_slot;
        written[fill_slot] = 1'b1;
      end

      checks++;
      if (slot_available !== (reserved_count() < 8)) begin
        fail($sformatf("slot_available %b with %0d slots reserved", slot_available, reserved_count()));
      end
      if (busy !== (outstanding > 0)) begin
        fail($sformatf("busy %b with %0d scores outstanding", busy, outstanding));
      end
      if (event_score !== accept) begin
        fail("event_score does not follow the accepted score");
      end
    end
  end

  // the testbench's edge ids are unique, so a repeated random one is replaced
  always @(negedge clk) begin
    #(0.1);
    if (result_valid) begin
      while (expected.exists(result_edge_id)) begin
        result_edge_id = $urandom;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && event_score) begin
      events_seen++;
    end
  end

  // ============================================================================
  // Sequence
  // ============================================================================

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();
    take_percent = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(1);
    #(0.3);
    checks++;
    if (!slot_available || score_valid || busy) begin
      fail($sformatf("not empty after reset: %b %b %b", slot_available, score_valid, busy));
    end

    // back-pressure until every slot is reserved, then drain
    take_percent  = 100;
    ready_percent = 0;
    run_cycles(200);
    checks++;
    if (slot_available) begin
      fail("a credit is offered with all slots reserved");
    end
    ready_percent = 100;
    run_cycles(200);

    // random mixes
    for (int phase = 0; phase < 30; phase++) begin
      take_percent  = $urandom % 101;
      ready_percent = $urandom % 101;
      run_cycles(500);
    end

    // a reset in mid-traffic
    take_percent  = 80;
    ready_percent = 20;
    run_cycles(100);
    @(negedge clk);
    #(0.3);
    rst_n = 1'b0;
    take_percent = 0;
    run_cycles(3);
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(1);
    #(0.3);
    checks++;
    if (!slot_available || slot_index !== 3'd0 || score_valid || busy) begin
      fail("not empty after a reset in mid-traffic");
    end
    take_percent = 80;
    run_cycles(3000);

    // drain
    take_percent  = 0;
    ready_percent = 100;
    run_cycles(200);
    checks++;
    if (busy || outstanding != 0) begin
      fail($sformatf("%0d scores never left", outstanding));
    end

    $display("score_output_tb: %0d scores sent, %0d checks, %0d errors", sent, checks, errors);
    if (errors == 0 && sent > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "score_output_tb failed");
    end
    $finish;
  end

  initial begin
    #(100_000.0);
    $display("BENCH FAIL");
    $fatal(1, "score_output_tb watchdog");
  end

endmodule
