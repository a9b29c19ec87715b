// ==============================================================================
// memories_tb.sv    SRAM models, wrappers, clock gate and synchronizers
// ==============================================================================

`timescale 1ns/1ps

module memories_tb;

  localparam realtime CLK_PERIOD = 0.943;

  logic clk   = 1'b0;
  int   seed  = 1;
  int   errors = 0;
  int   checks = 0;
  bit   four_state;

  initial begin
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // ============================================================================
  // Memories
  // ============================================================================

  logic         bank_ce    = 1'b0;
  logic         bank_we    = 1'b0;
  logic [7:0]   bank_addr  = '0;
  logic [127:0] bank_wdata = '0;
  logic [127:0] bank_rdata;
  logic         tag_ce     = 1'b0;
  logic         tag_we     = 1'b0;
  logic [5:0]   tag_addr   = '0;
  logic [27:0]  tag_wdata  = '0;
  logic [27:0]  tag_rdata;
  logic         queue_write_enable = 1'b0;
  logic [5:0]   queue_write_addr   = '0;
  logic [63:0]  queue_write_data   = '0;
  logic         queue_read_enable  = 1'b0;
  logic [5:0]   queue_read_addr    = '0;
  logic [63:0]  queue_read_data;
  logic         mask_wen   = 1'b0;
  logic         mask_ren   = 1'b0;
  logic [5:0]   mask_waddr = '0;
  logic [5:0]   mask_raddr = '0;
  logic [63:0]  mask_wdata = '0;
  logic [63:0]  mask_wmask = '0;
  logic [63:0]  mask_rdata;

  bank_ram u_bank (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  tag_ram u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  replay_ram u_queue (
    .clk          (clk),
    .write_enable (queue_write_enable),
    .write_addr   (queue_write_addr),
    .write_data   (queue_write_data),
    .read_enable  (queue_read_enable),
    .read_addr    (queue_read_addr),
    .read_data    (queue_read_data)
  );

  // the register file's mask, which the wrapper ties high
  fakeregfile_64x64 u_masked (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (mask_wen),
    .ren_in    (mask_ren),
    .waddr_in  (mask_waddr),
    .raddr_in  (mask_raddr),
    .wdata_in  (mask_wdata),
    .wmask_in  (mask_wmask),
    .rdata_out (mask_rdata)
  );

  logic [127:0] bank_model  [256];
  logic [27:0]  tag_model   [64];
  logic [63:0]  queue_model [64];
  logic [63:0]  mask_model  [64];

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Each cycle drives random ports at the falling edge and checks the read
  // data that the rising edge before produced.
  task automatic memory_cycles(input int cycles);
    logic         bank_read;
    logic [127:0] bank_expected;
    logic         tag_read;
    logic [27:0]  tag_expected;
    logic         queue_read;
    logic [63:0]  queue_expected;
    logic         mask_read;
    logic [63:0]  mask_expected;

    bank_read  = 1'b0;
    tag_read   = 1'b0;
    queue_read = 1'b0;
    mask_read  = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      checks++;
      if (bank_read && bank_rdata !== bank_expected) begin
        fail($sformatf("bank read %h, expected %h", bank_rdata, bank_expected));
      end
      if (!bank_read && four_state && bank_rdata !== 'x) begin
        fail("bank read data is known after a cycle without ce");
      end
      if (tag_read && tag_rdata !== tag_expected) begin
        fail($sformatf("tag read %h, expected %h", tag_rdata, tag_expected));
      end
      if (queue_read && queue_read_data !== queue_expected) begin
        fail($sformatf("queue read %h, expected %h", queue_read_data, queue_expected));
      end
      if (!queue_read && four_state && queue_read_data !== 'x) begin
        fail("queue read data is known after a cycle without read_enable");
      end
      if (mask_read && mask_rdata !== mask_expected) begin
        fail($sformatf("masked read %h, expected %h", mask_rdata, mask_expected));
      end

      // the addresses crowd together so that reads meet writes
      bank_ce    = ($urandom % 4) != 0;
      bank_we    = $urandom;
      bank_addr  = 8'($urandom % 8);
      bank_wdata = random_wide();
      tag_ce     = ($urandom % 4) != 0;
      tag_we     = $urandom;
      tag_addr   = 6'($urandom % 8);
      tag_wdata  = $urandom;
      queue_write_enable = $urandom;
      queue_write_addr   = 6'($urandom % 8);
      queue_write_data   = {$urandom, $urandom};
      queue_read_enable  = ($urandom % 4) != 0;
      queue_read_addr    = 6'($urandom % 8);
      mask_wen   = $urandom;
      mask_ren   = $urandom;
      mask_waddr = 6'($urandom % 4);
      mask_raddr = 6'($urandom % 4);
      mask_wdata = {$urandom, $urandom};
      mask_wmask = {$urandom, $urandom};

      // a read during a write returns the old word
      bank_read      = bank_ce;
      bank_expected  = bank_model[bank_addr];
      tag_read       = tag_ce;
      tag_expected   = tag_model[tag_addr];
      queue_read     = queue_read_enable;
      queue_expected = queue_model[queue_read_addr];
      mask_read      = mask_ren;
      mask_expected  = mask_model[mask_raddr];
      if (bank_ce && bank_we) begin
        bank_model[bank_addr] = bank_wdata;
      end
      if (tag_ce && tag_we) begin
        tag_model[tag_addr] = tag_wdata;
      end
      if (queue_write_enable) begin
        queue_model[queue_write_addr] = queue_write_data;
      end
      if (mask_wen) begin
        mask_model[mask_waddr] = (mask_wdata & mask_wmask) | (mask_model[mask_waddr] & ~mask_wmask);
      end
    end
  endtask

  // fill every word first, so that the reference starts known
  task automatic memory_fill();
    for (int addr = 0; addr < 256; addr++) begin
      @(negedge clk);
      bank_ce    = 1'b1;
      bank_we    = 1'b1;
      bank_addr  = 8'(addr);
      bank_wdata = random_wide();
      bank_model[addr] = bank_wdata;
      tag_ce     = addr < 64;
      tag_we     = 1'b1;
      tag_addr   = 6'(addr);
      tag_wdata  = $urandom;
      queue_write_enable = addr < 64;
      queue_write_addr   = 6'(addr);
      queue_write_data   = {$urandom, $urandom};
      mask_wen   = addr < 64;
      mask_waddr = 6'(addr);
      mask_wdata = {$urandom, $urandom};
      mask_wmask = '1;
      if (addr < 64) begin
        tag_model[addr]   = tag_wdata;
        queue_model[addr] = queue_write_data;
        mask_model[addr]  = mask_wdata;
      end
    end
    @(negedge clk);
    bank_ce            = 1'b0;
    tag_ce             = 1'b0;
    queue_write_enable = 1'b0;
    mask_wen           = 1'b0;
  endtask

  // ============================================================================
  // Clock gate
  // ============================================================================

  logic gate_enable = 1'b0;
  logic gate_test   = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // The enable is sampled while clk is low, so a change during the high
  // phase must not cut or add a pulse.
  task automatic gate_trial(input bit enable, input bit test, input bit toggle_high);
    int edges_before;
    @(negedge clk);
    gate_enable = enable;
    gate_test   = test;
    edges_before = gated_edges;
    @(posedge clk);
    if (toggle_high) begin
      #(0.1);
      gate_enable = ~gate_enable;
      gate_test   = 1'b0;
    end
    #(0.2);
    checks++;
    if (gated_edges - edges_before != int'(enable | test)) begin
      fail($sformatf("clock gate gave %0d edges with enable %b test %b", gated_edges - edges_before, enable, test));
    end
    if (toggle_high && gated_clk !== (enable | test)) begin
      fail("clock gate output moved while clk was high");
    end
  endtask

  // ============================================================================
  // Synchronizers
  // ============================================================================

  logic sync_rst_n = 1'b0;
  logic sync_d     = 1'b0;
  logic sync_q_low;
  logic sync_q_high;
  logic reset_in   = 1'b0;
  logic reset_out;
  logic both_q;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_low (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q_low)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_high (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (sync_q_high)
  );

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (reset_in),
    .rst_n_out (reset_out)
  );

  reset_sync_both u_reset_both (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (reset_in),
    .q     (both_q)
  );

  logic history_d        [2];
  logic history_reset    [2];
  logic history_reset_in [2];

  // q is d from two edges before, and a reset shows at the first edge
  always @(posedge clk) begin
    #(0.1);
    if (history_reset[0] === 1'b1 && history_reset[1] === 1'b1) begin
      checks++;
      if (sync_q_low !== history_d[1] || sync_q_high !== history_d[1]) begin
        fail("sync_bit is not two edges behind its input");
      end
      if (both_q !== history_reset_in[1]) begin
        fail("reset_sync_both is not two edges behind its input");
      end
    end else if (history_reset[0] === 1'b0) begin
      checks++;
      if (sync_q_low !== 1'b0 || sync_q_high !== 1'b1 || both_q !== 1'b0) begin
        fail("synchronizers ignore their reset");
      end
    end
  end

  always @(posedge clk) begin
    history_d[1]        = history_d[0];
    history_d[0]        = sync_d;
    history_reset[1]    = history_reset[0];
    history_reset[0]    = sync_rst_n;
    history_reset_in[1] = history_reset_in[0];
    history_reset_in[0] = reset_in;
  end

  task automatic reset_sync_trial(input realtime offset);
    @(posedge clk);
    #(offset);
    reset_in = 1'b0;
    #(0.01);
    checks++;
    if (reset_out !== 1'b0) begin
      fail("reset_sync does not assert at once");
    end
    #(0.3);
    reset_in = 1'b1;
    @(posedge clk);
    #(0.01);
    checks++;
    if (reset_out !== 1'b0) begin
      fail("reset_sync released after one edge");
    end
    @(posedge clk);
    #(0.01);
    checks++;
    if (reset_out !== 1'b1) begin
      fail("reset_sync not released after two edges");
    end
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  initial begin
    logic probe;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    probe      = 1'bx;
    four_state = (probe === 1'bx);

    memory_fill();
    memory_cycles(20000);

    for (int trial = 0; trial < 40; trial++) begin
      gate_trial($urandom, $urandom, $urandom);
    end

    reset_in = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    sync_rst_n = 1'b1;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge clk);
      sync_d   = $urandom;
      reset_in = ($urandom % 8) != 0;
      if (($urandom % 50) == 0) begin
        sync_rst_n = 1'b0;
      end else begin
        sync_rst_n = 1'b1;
      end
    end
    sync_rst_n = 1'b1;
    reset_in   = 1'b1;
    for (int trial = 0; trial < 10; trial++) begin
      reset_sync_trial(real'($urandom % 800) / 1000.0);
    end

    $display("memories_tb: %0d checks, %0d errors, four-state checks %0d", checks, errors, four_state);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "memories_tb failed");
    end
    $finish;
  end

  initial begin
    #(100_000.0);
    $display("BENCH FAIL");
    $fatal(1, "memories_tb watchdog");
  end

endmodule
