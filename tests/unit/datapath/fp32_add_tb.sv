// ==============================================================================
// fp32_add_tb.sv    fp32_add against the model's sum vectors
// ==============================================================================

module fp32_add_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_VECTORS = 4096;
  localparam int LATENCY     = 3;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [2:0]  in_word;
  logic [31:0] a;
  logic [31:0] b;
  logic        out_valid;
  logic [2:0]  out_word;
  logic [31:0] sum;

  fp32_add dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_word     (in_word),
    .a           (a),
    .b           (b),
    .out_valid   (out_valid),
    .out_word    (out_word),
    .sum         (sum)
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
    #200000;
    $error("watchdog expired at cycle %0d", cycle);
    $finish;
  end

  // ----------------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------------

  // {a, b, sum} per line, with all ones after the last, a code no sum has
  logic [95:0] vectors [MAX_VECTORS];
  int          vector_count;
  string       vector_file;
  int          seed;
  int          gap_percent;

  initial begin
    for (int index = 0; index < MAX_VECTORS; index++)
      vectors[index] = '1;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = "tests/cases/arith/add.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gap_percent=%d", gap_percent))
      gap_percent = 30;
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count] !== '1)
      vector_count++;
  end

  // ----------------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------------

  typedef struct {
    logic [31:0] sum;
    logic [2:0]  word;
    int          cycle;
    int          index;
  } expected_t;

  expected_t expected [$];
  int        checked;

  // cycles are counted here, so the driver reads a settled count
  always @(negedge clk) begin
    cycle++;
    if (rst_n && $isunknown(out_valid)) begin
      $error("out_valid unknown at cycle %0d", cycle);
      errors++;
    end
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("output with nothing expected at cycle %0d", cycle);
        errors++;
      end else begin
        expected_t head;
        head = expected.pop_front();
        if (sum !== head.sum || out_word !== head.word || cycle - head.cycle != LATENCY) begin
          $error("vector %0d: %h + %h gave %h word %0d after %0d cycles, expected %h word %0d after %0d",
                 head.index, vectors[head.index][95:64], vectors[head.index][63:32], sum, out_word,
                 cycle - head.cycle, head.sum, head.word, LATENCY);
          errors++;
        end
        checked++;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------------

  // inputs change just after the clock edge, away from every sampling point
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle_cycle();
    next_cycle();
    in_valid = 1'b0;
    in_word  = 3'($urandom());
    a        = 32'($urandom());
    b        = 32'($urandom());
  endtask

  initial begin
    int reset_at;

    errors   = 0;
    checked  = 0;
    cycle    = 0;
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_word  = 3'd0;
    a        = 32'd0;
    b        = 32'd0;
    #0;
    void'($urandom(seed));
    repeat (4) next_cycle();
    rst_n = 1'b1;

    // a reset in mid-stream drops what is in flight
    reset_at = vector_count / 2;
    for (int index = 0; index < vector_count; index++) begin
      expected_t item;
      if (index == reset_at) begin
        next_cycle();
        in_valid = 1'b1;
        rst_n    = 1'b0;
        next_cycle();
        in_valid = 1'b0;
        expected.delete();
        next_cycle();
        rst_n = 1'b1;
      end
      while (int'($urandom_range(99)) < gap_percent)
        idle_cycle();
      next_cycle();
      item.sum     = vectors[index][31:0];
      item.word    = 3'(index);
      item.cycle   = cycle + 1;
      item.index   = index;
      in_valid = 1'b1;
      in_word  = item.word;
      a        = vectors[index][95:64];
      b        = vectors[index][63:32];
      expected.push_back(item);
    end
    repeat (LATENCY + 2) idle_cycle();

    if (expected.size() != 0) begin
      $error("%0d sums never came out", expected.size());
      errors++;
    end
    $display("fp32_add: %0d vectors, %0d checked, gap %0d%%, latency %0d cycles",
             vector_count, checked, gap_percent, LATENCY);
    if (errors == 0 && vector_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
