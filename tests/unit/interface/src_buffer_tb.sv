// ==============================================================================
// src_buffer_tb.sv    row loading, release order and word select
// ==============================================================================

`timescale 1ns/1ps

module src_buffer_tb;

  localparam realtime CLK_PERIOD = 0.943;

  // ============================================================================
  // Design
  // ============================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         src_valid   = 1'b0;
  logic         src_ready;
  logic [255:0] src_data    = '0;
  logic [1:0]   row_full;
  logic [1:0]   row_release = '0;
  logic         read_row    = 1'b0;
  logic [2:0]   read_word   = '0;
  logic [127:0] read_data;
  int           seed        = 1;

  src_buffer u_src_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .row_full    (row_full),
    .row_release (row_release),
    .read_row    (read_row),
    .read_word   (read_word),
    .read_data   (read_data)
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

  logic [1023:0] model_row [2];
  logic [1:0]    model_full;
  logic          model_load_row;
  int            model_beat;
  int            rows_checked = 0;
  int            errors       = 0;
  int            checks       = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic model_reset();
    model_full     = '0;
    model_load_row = 1'b0;
    model_beat     = 0;
  endtask

  function automatic logic [1023:0] random_row();
    logic [1023:0] row;
    for (int part = 0; part < 32; part++) begin
      row[32*part +: 32] = $urandom;
    end
    return row;
  endfunction

  // ============================================================================
  // Source and consumer, both driven half a cycle from the edge
  // ============================================================================

  int            valid_percent   = 70;
  int            release_percent = 30;
  logic [1023:0] current_row;
  int            current_beat    = 0;
  bit            row_pending     = 1'b0;
  bit            source_on       = 1'b1;
  bit            last_accept     = 1'b0;

  always @(negedge clk) begin
    logic ready_before;

    // source
    if (rst_n && source_on && !row_pending) begin
      current_row  = random_row();
      current_beat = 0;
      row_pending  = 1'b1;
    end
    // valid holds until the beat is taken
    if (!src_valid || last_accept) begin
      src_valid = rst_n && row_pending && (($urandom % 100) < valid_percent);
    end
    src_data = current_row[256*current_beat +: 256];

    // consumer reads every word of a full register, then may release it
    row_release = '0;
    for (int row = 0; row < 2; row++) begin
      if (rst_n && model_full[row]) begin
        for (int word = 0; word < 8; word++) begin
          read_row  = 1'(row);
          read_word = 3'(word);
          #(0.01);
          checks++;
          if (read_data !== model_row[row][128*word +: 128]) begin
            fail($sformatf("register %0d word %0d reads %h, expected %h", row, word, read_data,
                           model_row[row][128*word +: 128]));
          end
        end
        if (($urandom % 100) < release_percent) begin
          row_release[row] = 1'b1;
        end
      end
    end
    read_row  = $urandom;
    read_word = $urandom;

    // src_ready is a flop, so toggling src_valid between edges moves nothing
    ready_before = src_ready;
    src_valid    = ~src_valid;
    #(0.01);
    checks++;
    if (src_ready !== ready_before) begin
      fail("src_ready follows src_valid");
    end
    src_valid = ~src_valid;
  end

  // reference update on the edge
  always @(posedge clk) begin
    logic accept;
    accept      = src_valid && src_ready;
    last_accept = accept;
    if (!rst_n) begin
      model_full     = '0;
      model_load_row = 1'b0;
      model_beat     = 0;
    end else begin
      for (int row = 0; row < 2; row++) begin
        if (row_release[row]) begin
          model_full[row] = 1'b0;
          rows_checked++;
        end
      end
      if (accept) begin
        checks++;
        if (model_full[model_load_row]) begin
          fail("a beat was taken into a full register");
        end
        current_beat++;
        model_beat++;
        if (model_beat == 4) begin
          model_row[model_load_row]  = current_row;
          model_full[model_load_row] = 1'b1;
          model_load_row             = ~model_load_row;
          model_beat                 = 0;
          current_beat               = 0;
          row_pending                = 1'b0;
        end
      end
    end
    #(0.2);
    if (rst_n) begin
      checks++;
      if (row_full !== model_full) begin
        fail($sformatf("row_full %b, expected %b", row_full, model_full));
      end
      if (src_ready !== !model_full[model_load_row]) begin
        fail($sformatf("src_ready %b with register %0d full %b", src_ready, model_load_row, model_full[model_load_row]));
      end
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
    repeat (3) @(posedge clk);
    #(0.3);
    rst_n = 1'b1;

    // rows far ahead of the consumer, then a fast consumer
    release_percent = 2;
    valid_percent   = 100;
    run_cycles(400);
    release_percent = 80;
    valid_percent   = 30;
    run_cycles(2000);

    // a reset in the middle of a row
    wait (src_valid && src_ready && model_beat == 1);
    @(negedge clk);
    #(0.2);
    rst_n     = 1'b0;
    src_valid = 1'b0;
    run_cycles(3);
    row_pending  = 1'b0;
    current_beat = 0;
    @(negedge clk);
    rst_n = 1'b1;
    run_cycles(1);
    #(0.3);
    checks++;
    if (row_full !== 2'b00 || src_ready !== 1'b1) begin
      fail("buffer not empty after reset");
    end

    // random mix
    for (int phase = 0; phase < 20; phase++) begin
      valid_percent   = 10 + $urandom % 91;
      release_percent = 1 + $urandom % 100;
      run_cycles(300);
    end

    $display("src_buffer_tb: %0d rows released, %0d checks, %0d errors", rows_checked, checks, errors);
    checks++;
    if (rows_checked < 100) begin
      fail("too few rows passed through");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "src_buffer_tb failed");
    end
    $finish;
  end

  initial begin
    #(100_000.0);
    $display("BENCH FAIL");
    $fatal(1, "src_buffer_tb watchdog");
  end

endmodule
