// ==============================================================================
// lane_array_tb.sv    lane_array against the model's edge scores
// ==============================================================================

module lane_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_EDGES     = 512;
  localparam int TAG_WIDTH     = 32;
  localparam int WORD7_LATENCY = 21;

  logic                  clk;
  logic                  rst_n;
  logic                  in_valid;
  logic [2:0]            in_word;
  logic [127:0]          in_dst;
  logic [127:0]          in_src;
  logic [TAG_WIDTH-1:0]  in_tag;
  logic                  out_valid;
  logic [31:0]           out_score;
  logic [TAG_WIDTH-1:0]  out_tag;
  logic                  busy;

  lane_array #(
    .TAG_WIDTH (TAG_WIDTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_word     (in_word),
    .in_dst      (in_dst),
    .in_src      (in_src),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_score   (out_score),
    .out_tag     (out_tag),
    .busy        (busy)
  );

  // ----------------------------------------------------------------------------
  // Clock and watchdog
  // ----------------------------------------------------------------------------

  int cycle;
  int errors;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #100000;
    $error("watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  // {src_row, dst_row, score} per line, with all ones after the last
  logic [2079:0] vectors [MAX_EDGES];
  int            edge_count;
  string         vector_file;
  int            seed;
  int            word_gap_percent;
  int            edge_gap_percent;

  initial begin
    for (int index = 0; index < MAX_EDGES; index++)
      vectors[index] = '1;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/arith/edge.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("word_gap_percent=%d", word_gap_percent))
      word_gap_percent = 0;
    if (!$value$plusargs("edge_gap_percent=%d", edge_gap_percent))
      edge_gap_percent = 0;
    $readmemh(vector_file, vectors);
    edge_count = 0;
    while (edge_count < MAX_EDGES && vectors[edge_count] !== '1)
      edge_count++;
  end

  // ----------------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [31:0]          score;
    logic [TAG_WIDTH-1:0] tag;
    int                   first_cycle;
    int                   last_cycle;
    int                   index;
  } expected_t;

  expected_t expected [$];
  int        checked;
  int        previous_out_cycle;
  int        spacing_min;
  int        spacing_max;
  int        first_latency_min;
  int        first_latency_max;

  // cycles are counted here, so the driver reads a settled count
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin

      if ($isunknown({out_valid, busy})) begin
        $error("out_valid or busy unknown at cycle %0d", cycle);
        errors++;
      end

      // busy from the cycle after word 0 up to the score
      if (busy !== (expected.size() > ((in_valid && in_word == 3'd0) ? 1 : 0))) begin
        $error("busy is %b with %0d edges started at cycle %0d", busy, expected.size(), cycle);
        errors++;
      end

      if (out_valid) begin
        if (expected.size() == 0) begin
          $error("score with nothing expected at cycle %0d", cycle);
          errors++;
        end else begin
          expected_t head;
          head = expected.pop_front();
          if (out_score !== head.score || out_tag !== head.tag || cycle - head.last_cycle != WORD7_LATENCY) begin
            $error("edge %0d: score %h tag %h %0d cycles after word 7, expected %h tag %h after %0d",
                   head.index, out_score, out_tag, cycle - head.last_cycle, head.score, head.tag,
                   WORD7_LATENCY);
            errors++;
          end
          if (previous_out_cycle > 0) begin
            spacing_min = (cycle - previous_out_cycle < spacing_min) ? cycle - previous_out_cycle : spacing_min;
            spacing_max = (cycle - previous_out_cycle > spacing_max) ? cycle - previous_out_cycle : spacing_max;
          end
          first_latency_min = (cycle - head.first_cycle < first_latency_min) ? cycle - head.first_cycle : first_latency_min;
          first_latency_max = (cycle - head.first_cycle > first_latency_max) ? cycle - head.first_cycle : first_latency_max;
          previous_out_cycle = cycle;
          checked++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // Each step sets the inputs just after a clock edge and holds them for one
  // cycle, away from every sampling point.
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_cycle();
    in_valid = 1'b0;
    in_word  = 3'($urandom());
    in_dst   = {4{$urandom()}};
    in_src   = {4{$urandom()}};
    in_tag   = TAG_WIDTH'($urandom());
    next_cycle();
  endtask

  task automatic drive_word(int index, int word);
    in_valid = 1'b1;
    in_word  = 3'(word);
    in_src   = vectors[index][1056+128*word+:128];
    in_dst   = vectors[index][32+128*word+:128];
    in_tag   = TAG_WIDTH'($urandom());
    if (word == 0) begin
      expected_t item;
      item.score       = vectors[index][31:0];
      item.tag         = in_tag;
      item.first_cycle = cycle + 1;
      item.last_cycle  = 0;
      item.index       = index;
      expected.push_back(item);
    end
    if (word == 7)
      expected[$].last_cycle = cycle + 1;
    next_cycle();
  endtask

  initial begin
    int reset_at;

    errors             = 0;
    checked            = 0;
    cycle              = 0;
    previous_out_cycle = 0;
    spacing_min        = 1 << 30;
    spacing_max        = 0;
    first_latency_min  = 1 << 30;
    first_latency_max  = 0;
    rst_n              = 1'b0;
    in_valid           = 1'b0;
    in_word            = 3'd0;
    in_dst             = '0;
    in_src             = '0;
    in_tag             = '0;
    #0;
    void'($urandom(seed));
    repeat (4) next_cycle();

    // The first word goes in with the first cycle out of reset. Halfway, a
    // reset in mid-edge drops that edge and all in flight, and the next edge
    // starts in the first cycle after it.
    rst_n    = 1'b1;
    reset_at = edge_count / 2;
    for (int index = 0; index < edge_count; index++) begin
      bit was_reset;
      was_reset = 1'b0;
      for (int word = 0; word < 8; word++) begin
        if (index == reset_at && word == 4) begin
          rst_n = 1'b0;
          drive_word(index, word);
          idle_cycle();
          expected.delete();
          previous_out_cycle = 0;
          rst_n = 1'b1;
          was_reset = 1'b1;
          break;
        end
        drive_word(index, word);
        while (word < 7 && int'($urandom_range(99)) < word_gap_percent)
          idle_cycle();
      end
      while (!was_reset && int'($urandom_range(99)) < edge_gap_percent)
        idle_cycle();
    end
    while (expected.size() != 0 && cycle < 100000)
      idle_cycle();
    repeat (4) idle_cycle();

    if (expected.size() != 0) begin
      $error("%0d scores never came out", expected.size());
      errors++;
    end
    if (word_gap_percent == 0 && edge_gap_percent == 0 && (spacing_min != 8 || spacing_max != 8)) begin
      $error("back-to-back edges left %0d to %0d cycles apart, expected 8", spacing_min, spacing_max);
      errors++;
    end
    $display("lane_array: %0d edges, %0d checked, word gap %0d%%, edge gap %0d%%",
             edge_count, checked, word_gap_percent, edge_gap_percent);
    $display("lane_array: word 7 to score %0d cycles, word 0 to score %0d to %0d cycles, scores %0d to %0d cycles apart",
             WORD7_LATENCY, first_latency_min, first_latency_max, spacing_min, spacing_max);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
