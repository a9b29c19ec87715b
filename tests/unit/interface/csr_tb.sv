// ==============================================================================
// csr_tb.sv    register map, flush, base and counters
// ==============================================================================

`timescale 1ns/1ps

module csr_tb;

  localparam realtime CLK_PERIOD = 0.943;

  localparam logic [5:0] ADDR_CTRL            = 6'h00;
  localparam logic [5:0] ADDR_STATUS          = 6'h01;
  localparam logic [5:0] ADDR_FEATURE_BASE_LO = 6'h02;
  localparam logic [5:0] ADDR_FEATURE_BASE_HI = 6'h03;
  localparam logic [5:0] ADDR_EDGES           = 6'h08;
  localparam logic [5:0] ADDR_FILL_ERRORS     = 6'h0D;

  // ============================================================================
  // Design
  // ============================================================================

  logic        clk              = 1'b0;
  logic        rst_n            = 1'b0;
  logic        access_valid     = 1'b0;
  logic        access_write     = 1'b0;
  logic [5:0]  access_addr      = '0;
  logic [31:0] access_wdata     = '0;
  logic [31:0] access_rdata;
  logic        cfg_enable;
  logic        cfg_flush;
  logic [39:7] cfg_feature_base;
  logic        flush_done       = 1'b0;
  logic        status_busy      = 1'b0;
  logic        status_miss_held = 1'b0;
  logic [5:0]  events           = '0;
  int          seed             = 1;

  csr u_csr (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_flush        (cfg_flush),
    .cfg_feature_base (cfg_feature_base),
    .flush_done       (flush_done),
    .status_busy      (status_busy),
    .status_miss_held (status_miss_held),
    .event_edge       (events[0]),
    .event_score      (events[1]),
    .event_hit        (events[2]),
    .event_merge      (events[3]),
    .event_miss       (events[4]),
    .event_fill_error (events[5])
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

  logic        model_enable;
  logic        model_flush;
  logic [39:7] model_base;
  logic [31:0] model_counter [6];
  int          errors = 0;
  int          checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  task automatic model_reset();
    model_enable = 1'b0;
    model_flush  = 1'b0;
    model_base   = '0;
    foreach (model_counter[index]) begin
      model_counter[index] = '0;
    end
  endtask

  function automatic logic [31:0] model_read(input logic [5:0] addr);
    if (addr == ADDR_CTRL) begin
      return {30'd0, model_flush, model_enable};
    end else if (addr == ADDR_STATUS) begin
      return {29'd0, status_miss_held, model_flush, status_busy};
    end else if (addr == ADDR_FEATURE_BASE_LO) begin
      return {model_base[31:7], 7'd0};
    end else if (addr == ADDR_FEATURE_BASE_HI) begin
      return {24'd0, model_base[39:32]};
    end else if (addr >= ADDR_EDGES && addr <= ADDR_FILL_ERRORS) begin
      return model_counter[addr - ADDR_EDGES];
    end
    return 32'd0;
  endfunction

  // One cycle: drive the inputs, check the combinational read, then let the
  // edge happen and update the reference as the edge does.
  task automatic cycle(input bit valid, input bit write, input logic [5:0] addr, input logic [31:0] wdata,
                       input logic [5:0] event_pulses, input bit done);
    logic [31:0] expected;
    @(negedge clk);
    access_valid = valid;
    access_write = write;
    access_addr  = addr;
    access_wdata = wdata;
    events       = event_pulses;
    flush_done   = done;
    #(0.1);
    expected = model_read(addr);
    checks++;
    if (access_rdata !== expected) begin
      fail($sformatf("read of %02h gave %h, expected %h", addr, access_rdata, expected));
    end

    @(posedge clk);
    if (valid && write && addr == ADDR_CTRL) begin
      model_enable = wdata[0];
    end
    if (valid && write && addr == ADDR_CTRL && wdata[1]) begin
      model_flush = 1'b1;
    end else if (done) begin
      model_flush = 1'b0;
    end
    if (valid && write && addr == ADDR_FEATURE_BASE_LO && !status_miss_held) begin
      model_base[31:7] = wdata[31:7];
    end
    if (valid && write && addr == ADDR_FEATURE_BASE_HI && !status_miss_held) begin
      model_base[39:32] = wdata[7:0];
    end
    foreach (model_counter[index]) begin
      if (valid && write && addr == ADDR_EDGES + 6'(index)) begin
        model_counter[index] = '0;
      end else if (event_pulses[index]) begin
        model_counter[index] = model_counter[index] + 32'd1;
      end
    end

    #(0.1);
    checks++;
    if (cfg_enable !== model_enable || cfg_flush !== model_flush || cfg_feature_base !== model_base) begin
      fail($sformatf("configuration %b %b %h, expected %b %b %h", cfg_enable, cfg_flush, cfg_feature_base,
                     model_enable, model_flush, model_base));
    end
  endtask

  task automatic idle();
    cycle(1'b0, 1'b0, $urandom, $urandom, '0, 1'b0);
  endtask

  task automatic write(input logic [5:0] addr, input logic [31:0] wdata);
    cycle(1'b1, 1'b1, addr, wdata, '0, 1'b0);
  endtask

  task automatic read(input logic [5:0] addr);
    cycle(1'b1, 1'b0, addr, $urandom, '0, 1'b0);
  endtask

  task automatic read_all();
    for (int addr = 0; addr < 64; addr++) begin
      read(6'(addr));
    end
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model_reset();
    repeat (3) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;

    // reset values everywhere
    read_all();

    // control: enable, flush set by 1, cleared by flush_done, 0 has no effect
    write(ADDR_CTRL, 32'h0000_0001);
    write(ADDR_CTRL, 32'h0000_0003);
    write(ADDR_CTRL, 32'h0000_0001);
    read(ADDR_CTRL);
    cycle(1'b0, 1'b0, ADDR_CTRL, 0, '0, 1'b1);
    read(ADDR_CTRL);
    write(ADDR_CTRL, 32'hFFFF_FFFE);
    cycle(1'b1, 1'b1, ADDR_CTRL, 32'h0000_0002, '0, 1'b1);
    read(ADDR_STATUS);
    cycle(1'b0, 1'b0, ADDR_STATUS, 0, '0, 1'b1);

    // status follows its inputs
    for (int value = 0; value < 8; value++) begin
      status_busy      = value[0];
      status_miss_held = value[2];
      if (value[1]) begin
        write(ADDR_CTRL, 32'h0000_0002);
      end
      read(ADDR_STATUS);
      write(ADDR_STATUS, $urandom);
      read(ADDR_STATUS);
      cycle(1'b0, 1'b0, ADDR_CTRL, 0, '0, 1'b1);
    end
    status_busy      = 1'b0;
    status_miss_held = 1'b0;

    // feature base, aligned, and dropped while a miss is held
    write(ADDR_FEATURE_BASE_LO, 32'hFFFF_FFFF);
    write(ADDR_FEATURE_BASE_HI, 32'hFFFF_FFFF);
    read(ADDR_FEATURE_BASE_LO);
    read(ADDR_FEATURE_BASE_HI);
    write(ADDR_FEATURE_BASE_LO, 32'h1000_0040);
    read(ADDR_FEATURE_BASE_LO);
    status_miss_held = 1'b1;
    write(ADDR_FEATURE_BASE_LO, 32'h2222_2200);
    write(ADDR_FEATURE_BASE_HI, 32'h0000_0033);
    read(ADDR_FEATURE_BASE_LO);
    read(ADDR_FEATURE_BASE_HI);
    status_miss_held = 1'b0;
    write(ADDR_FEATURE_BASE_HI, 32'h0000_0033);
    read(ADDR_FEATURE_BASE_HI);

    // counters count, and a write clears even against an event
    for (int index = 0; index < 2000; index++) begin
      cycle(1'b0, 1'b0, ADDR_EDGES + 6'($urandom % 6), 0, 6'($urandom), 1'b0);
    end
    read_all();
    for (int index = 0; index < 6; index++) begin
      cycle(1'b1, 1'b1, ADDR_EDGES + 6'(index), $urandom, 6'h3F, 1'b0);
      read(ADDR_EDGES + 6'(index));
    end

    // other addresses ignore writes
    for (int addr = 0; addr < 64; addr++) begin
      if (addr != ADDR_CTRL && addr != ADDR_FEATURE_BASE_LO && addr != ADDR_FEATURE_BASE_HI && (addr < ADDR_EDGES || addr > ADDR_FILL_ERRORS)) begin
        write(6'(addr), 32'hFFFF_FFFF);
      end
    end
    read_all();

    // random traffic
    for (int index = 0; index < 20000; index++) begin
      status_busy      = $urandom;
      status_miss_held = ($urandom % 4) == 0;
      cycle(($urandom % 3) == 0, $urandom, ($urandom % 2) ? 6'($urandom % 16) : 6'($urandom), $urandom,
            6'($urandom), ($urandom % 8) == 0);
    end

    // a reset in mid-traffic returns every register to its reset value
    events = 6'h3F;
    @(negedge clk);
    rst_n = 1'b0;
    model_reset();
    @(posedge clk);
    #(0.1);
    events = '0;
    @(negedge clk);
    rst_n = 1'b1;
    read_all();

    $display("csr_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "csr_tb failed");
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("BENCH FAIL");
    $fatal(1, "csr_tb watchdog");
  end

endmodule
