// ==============================================================================
// arith_bench.sv    one arithmetic unit against the model's vectors
// ==============================================================================

module arith_bench #(
  parameter string UNIT = "bf16_mul"
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit    MULTIPLY    = UNIT == "bf16_mul";
  localparam int    WIDTH       = MULTIPLY ? 16 : 32;
  localparam int    LATENCY     = MULTIPLY ? 2 : 3;
  localparam string OPERATOR    = MULTIPLY ? "*" : "+";
  localparam string VECTOR_FILE = MULTIPLY ? "tests/cases/arith/mul.hex" : "tests/cases/arith/add.hex";
  localparam int    MAX_VECTORS = 4096;

  logic             clk;
  logic             rst_n;
  logic             in_valid;
  logic [2:0]       in_word;
  logic [WIDTH-1:0] a;
  logic [WIDTH-1:0] b;
  logic             out_valid;
  logic [2:0]       out_word;
  logic [31:0]      result;

  // unit under test
  if (MULTIPLY) begin : g_mul
    bf16_mul dut (.*, .test_enable (1'b0), .product (result));
  end else begin : g_add
    fp32_add dut (.*, .test_enable (1'b0), .sum (result));
  end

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

  // {a, b, result} per line, with all ones after the last, a code no result has
  logic [2*WIDTH+31:0] vectors [MAX_VECTORS];
  int                  vector_count;
  string               vector_file;
  int                  seed;
  int                  gap_percent;

  initial begin
    for (int index = 0; index < MAX_VECTORS; index++)
      vectors[index] = '1;
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = VECTOR_FILE;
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
    logic [31:0] result;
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
        if (result !== head.result || out_word !== head.word || cycle - head.cycle != LATENCY) begin
          $error("vector %0d: %h %s %h gave %h word %0d after %0d cycles, expected %h word %0d after %0d",
                 head.index, vectors[head.index][WIDTH+32+:WIDTH], OPERATOR, vectors[head.index][32+:WIDTH],
                 result, out_word, cycle - head.cycle, head.result, head.word, LATENCY);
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
    a        = WIDTH'($urandom());
    b        = WIDTH'($urandom());
  endtask

  initial begin
    int reset_at;

    errors   = 0;
    checked  = 0;
    cycle    = 0;
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_word  = 3'd0;
    a        = '0;
    b        = '0;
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
      item.result = vectors[index][31:0];
      item.word   = 3'(index);
      item.cycle  = cycle + 1;
      item.index  = index;
      in_valid = 1'b1;
      in_word  = item.word;
      a        = vectors[index][WIDTH+32+:WIDTH];
      b        = vectors[index][32+:WIDTH];
      expected.push_back(item);
    end
    repeat (LATENCY + 2) idle_cycle();

    if (expected.size() != 0) begin
      $error("%0d results never came out", expected.size());
      errors++;
    end
    $display("%s: %0d vectors, %0d checked, gap %0d%%, latency %0d cycles",
             UNIT, vector_count, checked, gap_percent, LATENCY);
    if (errors == 0 && vector_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
