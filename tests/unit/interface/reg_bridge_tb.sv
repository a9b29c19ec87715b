// ==============================================================================
// reg_bridge_tb.sv    register port crossing with resets in every cycle
// ==============================================================================

`timescale 1ns/1ps

module reg_bridge_tb;

  localparam realtime REG_PERIOD   = 10.0;
  localparam realtime SAMPLE_DELAY = 1.0;
  localparam realtime DRIVE_DELAY  = 2.0;
  localparam int      TIMEOUT      = 100;

  localparam logic [5:0] ADDR_CTRL    = 6'h00;
  localparam logic [5:0] ADDR_STATUS  = 6'h01;
  localparam logic [5:0] ADDR_BASE_LO = 6'h02;
  localparam logic [5:0] ADDR_BASE_HI = 6'h03;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  logic    clk       = 1'b0;
  logic    reg_clk   = 1'b0;
  logic    rst_n     = 1'b0;
  logic    reg_rst_n = 1'b0;
  int      seed      = 1;
  realtime reset_length = 40.0;
  realtime clk_period   = 0.943;
  int      offsets      = 11;
  realtime clk_phase;
  realtime reg_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset_ns=%f", reset_length));
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("offsets=%d", offsets));
    void'($urandom(seed));
    clk_phase = real'($urandom % 943) / 1000.0;
    reg_phase = real'($urandom % 10000) / 1000.0;
    $display("reg_bridge_tb: seed %0d, clk %0.3f ns from %0.3f ns, reg_clk from %0.3f ns, resets %0.1f ns", seed, clk_period, clk_phase, reg_phase, reset_length);
  end

  initial begin
    #(0.001);
    #(clk_phase);
    forever begin
      #(clk_period / 2.0);
      clk = 1'b1;
      #(clk_period - clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(0.001);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ============================================================================
  // Design
  // ============================================================================

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [5:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        compute_rst_n;
  logic        register_rst_n;
  logic        compute_ready;
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        cfg_enable;
  logic        cfg_flush;
  logic [39:7] cfg_feature_base;

  reset_sync u_compute_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (compute_rst_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (register_rst_n)
  );

  reset_sync_both u_compute_ready (
    .clk   (reg_clk),
    .rst_n (register_rst_n),
    .d     (rst_n),
    .q     (compute_ready)
  );

  reg_bridge u_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (register_rst_n),
    .compute_ready (compute_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  csr u_csr (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_flush        (cfg_flush),
    .cfg_feature_base (cfg_feature_base),
    .flush_done       (1'b0),
    .status_busy      (1'b1),
    .status_miss_held (1'b0),
    .event_edge       (1'b0),
    .event_score      (1'b0),
    .event_hit        (1'b0),
    .event_merge      (1'b0),
    .event_miss       (1'b0),
    .event_fill_error (1'b0)
  );

  // ============================================================================
  // Checks that hold at all times
  // ============================================================================

  int      errors = 0;
  int      checks = 0;
  realtime compute_reset_fall  = -1.0;
  realtime compute_ready_rise  = -1.0;
  bit      host_reset_seen     = 1'b0;
  bit      reset_released_once = 1'b0;
  logic    previous_ack        = 1'b0;
  logic [31:0] previous_rdata  = '0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  int      edges_since_fall    = 0;
  bit      waiting_clear       = 1'b0;
  realtime clear_edge          = -1.0;
  logic    open_at_clear       = 1'b0;
  logic    write_open_at_clear = 1'b0;

  always @(negedge rst_n) begin
    compute_reset_fall = $realtime;
    edges_since_fall   = 0;
    waiting_clear      = 1'b1;
  end

  // The first reg_clk edge at which the bridge sees compute_ready low, and
  // whether an access was open then.
  always @(posedge reg_clk) begin
    edges_since_fall++;
    if (waiting_clear && compute_ready === 1'b0) begin
      waiting_clear = 1'b0;
      clear_edge    = $realtime;
      open_at_clear       = u_bridge.request_level;
      write_open_at_clear = u_bridge.request_level & u_bridge.hold_write;
    end
  end

  always @(posedge compute_ready) begin
    compute_ready_rise = $realtime;
  end

  // the host is reset with the register port
  always @(negedge reg_rst_n) begin
    host_reset_seen = 1'b1;
    reg_req         = 1'b0;
  end

  always @(negedge reg_rst_n) begin
    #(0.01);
    if (reset_released_once && reg_ack !== 1'b0) begin
      fail("reg_ack is not closed by reg_rst_n");
    end
  end

  // reg_ack moves only on a reg_clk edge, unless reg_rst_n closes it
  always @(reg_ack) begin
    real cycles;
    cycles = ($realtime - reg_phase - 0.001 - REG_PERIOD / 2.0) / REG_PERIOD;
    if (reset_released_once && reg_rst_n && (cycles - $floor(cycles + 0.5) > 1.0e-4 || cycles - $floor(cycles + 0.5) < -1.0e-4)) begin
      fail("reg_ack changed between reg_clk edges");
    end
  end

  // reg_ack is closed from the second reg_clk edge of a compute reset on,
  // and read data holds while reg_ack is high
  always @(posedge reg_clk) begin
    #(SAMPLE_DELAY);
    if (reset_released_once) begin
      if (!rst_n && edges_since_fall >= 2 && reg_ack !== 1'b0) begin
        fail("reg_ack is not low while clk is in reset");
      end
      if (!reg_rst_n && reg_ack !== 1'b0) begin
        fail("reg_ack is not low while reg_rst_n is asserted");
      end
      if (reg_rst_n && reg_ack === 1'bx) begin
        fail("reg_ack is unknown");
      end
      if (previous_ack && reg_ack && reg_rdata !== previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    previous_ack   = reg_ack;
    previous_rdata = reg_rdata;
  end

  // paths taken, to show that the trials reach them
  int orphan_count    = 0;
  int withdrawn_count = 0;
  int open_count      = 0;

  always @(posedge u_bridge.orphan) begin
    orphan_count++;
  end

  always @(negedge reg_ack) begin
    if (reg_req && reg_rst_n) begin
      withdrawn_count++;
    end
  end

  // ============================================================================
  // One access for each request
  // ============================================================================

  // Every rise of the request level is performed once on the clk side. A
  // compute reset may repeat an access (Interface Specification, section 8.2)
  // and a register reset may drop one, so a level that either reset reaches
  // is counted apart and only bounded.
  int level_accesses = 0;
  bit level_open     = 1'b0;
  bit level_reset    = 1'b0;
  int levels_checked = 0;
  int levels_reset   = 0;
  int reset_level_accesses_max = 0;

  always @(posedge clk) begin
    if (access_valid && compute_rst_n) begin
      level_accesses++;
    end
  end

  always @(negedge rst_n or negedge reg_rst_n) begin
    level_reset = 1'b1;
  end

  task automatic close_level();
    if (!level_open) begin
      return;
    end
    checks++;
    if (level_reset) begin
      levels_reset++;
      reset_level_accesses_max = (level_accesses > reset_level_accesses_max) ? level_accesses : reset_level_accesses_max;
      if (level_accesses > 2) begin
        fail($sformatf("a request reached by a reset performed %0d accesses on the clk side, more than 2", level_accesses));
      end
    end else begin
      levels_checked++;
      if (level_accesses != 1) begin
        fail($sformatf("a request performed %0d accesses on the clk side, expected 1", level_accesses));
      end
    end
  endtask

  always @(posedge u_bridge.request_level) begin
    close_level();
    level_open     = reset_released_once;
    level_accesses = 0;
    level_reset    = !(rst_n && compute_rst_n && reg_rst_n && register_rst_n && compute_ready);
  end

  // ============================================================================
  // Host
  // ============================================================================

  bit          last_done;
  logic [31:0] last_rdata;
  realtime     last_request;
  realtime     last_ack;
  realtime     last_end;
  int          last_ack_cycles;

  // The host samples 1 ns after its edge and drives 2 ns after it, which is
  // the fastest host the port allows.
  task automatic host_edge();
    @(posedge reg_clk);
    #(SAMPLE_DELAY);
  endtask

  task automatic host_drive_delay();
    #(DRIVE_DELAY - SAMPLE_DELAY);
  endtask

  // extra host cycles before it raises or drops reg_req
  int host_lag_max = 0;

  task automatic host_lag();
    int cycles;
    cycles = (host_lag_max == 0) ? 0 : int'($urandom % (host_lag_max + 1));
    repeat (cycles) begin
      host_edge();
    end
  endtask

  task automatic host_access(input bit write, input logic [5:0] addr, input logic [31:0] wdata);
    int cycles;
    last_done       = 1'b0;
    last_ack        = -1.0;
    last_end        = -1.0;
    last_ack_cycles = 0;
    host_reset_seen = 1'b0;

    host_edge();
    cycles = 0;
    while (reg_ack !== 1'b0 || !reg_rst_n) begin
      host_edge();
      cycles++;
      if (cycles > TIMEOUT) begin
        fail("reg_ack stays high before a request");
        return;
      end
    end
    host_reset_seen = 1'b0;
    host_lag();
    if (host_reset_seen) begin
      return;
    end
    host_drive_delay();
    reg_req      = 1'b1;
    reg_we       = write;
    reg_addr     = addr;
    reg_wdata    = write ? wdata : $urandom;
    last_request = $realtime;

    cycles = 0;
    do begin
      host_edge();
      cycles++;
      if (host_reset_seen) begin
        return;
      end
      if (cycles > TIMEOUT) begin
        fail($sformatf("no reg_ack for the request at %0t", last_request));
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    last_rdata      = reg_rdata;
    last_ack        = $realtime;
    last_ack_cycles = cycles;

    host_lag();
    if (host_reset_seen) begin
      return;
    end
    host_drive_delay();
    reg_req   = 1'b0;
    reg_we    = $urandom;
    reg_addr  = $urandom;
    reg_wdata = $urandom;

    cycles = 0;
    do begin
      host_edge();
      cycles++;
      if (host_reset_seen) begin
        return;
      end
      if (cycles > TIMEOUT) begin
        fail("reg_ack stays high after the request fell");
        return;
      end
    end while (reg_ack !== 1'b0);
    last_end  = $realtime;
    last_done = 1'b1;
  endtask

  task automatic host_write(input logic [5:0] addr, input logic [31:0] wdata);
    host_access(1'b1, addr, wdata);
    checks++;
    if (!last_done) begin
      fail($sformatf("write to %0d did not finish", addr));
    end
  endtask

  task automatic host_read_check(input logic [5:0] addr, input logic [31:0] expected);
    host_access(1'b0, addr, '0);
    checks++;
    if (!last_done) begin
      fail($sformatf("read of %0d did not finish", addr));
    end else if (last_rdata !== expected) begin
      fail($sformatf("read of %0d gave %h, expected %h", addr, last_rdata, expected));
    end
  endtask

  function automatic logic [31:0] random_base_lo();
    return ($urandom & 32'hFFFF_FF80) | 32'h0000_0080;
  endfunction

  task automatic wait_compute_settled();
    wait (compute_ready === 1'b1 && register_rst_n === 1'b1 && rst_n === 1'b1);
    repeat (3) @(posedge reg_clk);
  endtask

  // ============================================================================
  // Round trip
  // ============================================================================

  int      access_count  = 0;
  int      clk_min       = 1000;
  int      clk_max       = 0;
  int      clk_count     = 0;
  bit      counting      = 1'b0;

  always @(posedge clk) begin
    if (access_valid && compute_rst_n) begin
      access_count++;
    end
    if (counting) begin
      clk_count++;
    end
  end

  // clk cycles from the request level rising to the acknowledge level rising
  always @(posedge u_bridge.request_level) begin
    clk_count = 0;
    counting  = 1'b1;
  end

  always @(posedge u_bridge.ack_level) begin
    if (counting && rst_n && reg_rst_n) begin
      clk_min = (clk_count < clk_min) ? clk_count : clk_min;
      clk_max = (clk_count > clk_max) ? clk_count : clk_max;
    end
    counting = 1'b0;
  end

  task automatic round_trip();
    realtime start;
    int      ack_min = 1000;
    int      ack_max = 0;
    int      accesses_before;
    logic [31:0] value;

    // one access from idle
    repeat (5) @(posedge reg_clk);
    host_write(ADDR_BASE_LO, random_base_lo());
    $display("FIGURE bridge_ack_reg_cycles_idle %0d", last_ack_cycles);

    // back to back
    accesses_before = access_count;
    start = $realtime;
    for (int index = 0; index < 20; index++) begin
      value = random_base_lo();
      host_write(ADDR_BASE_LO, value);
      ack_min = (last_ack_cycles < ack_min) ? last_ack_cycles : ack_min;
      ack_max = (last_ack_cycles > ack_max) ? last_ack_cycles : ack_max;
      host_read_check(ADDR_BASE_LO, value);
      ack_min = (last_ack_cycles < ack_min) ? last_ack_cycles : ack_min;
      ack_max = (last_ack_cycles > ack_max) ? last_ack_cycles : ack_max;
    end
    checks++;
    if (access_count - accesses_before != 40) begin
      fail($sformatf("40 accesses gave %0d access pulses", access_count - accesses_before));
    end
    $display("FIGURE bridge_access_period_reg_cycles %0.2f", ($realtime - start) / REG_PERIOD / 40.0);
    $display("FIGURE bridge_ack_reg_cycles_min %0d", ack_min);
    $display("FIGURE bridge_ack_reg_cycles_max %0d", ack_max);
    $display("FIGURE bridge_clk_cycles_min %0d", clk_min);
    $display("FIGURE bridge_clk_cycles_max %0d", clk_max);
  endtask

  // ============================================================================
  // Compute reset in each cycle of a handshake
  // ============================================================================

  task automatic compute_reset_trial(input bit write, input int offset, input realtime phase);
    logic [31:0] original;
    logic [31:0] value;
    logic [31:0] readback;
    realtime     ready;
    realtime     closed;
    logic [31:0] expected;
    logic        open;
    bit          done;
    bit          follow_done;
    realtime     follow_ack;
    logic [31:0] follow_rdata;

    original = random_base_lo();
    value    = random_base_lo();
    host_write(ADDR_BASE_LO, original);

    // The next request follows at once, while an orphan may still wait.
    fork
      begin
        host_access(write, ADDR_BASE_LO, value);
        done         = last_done;
        closed       = last_end - SAMPLE_DELAY;
        host_access(1'b0, ADDR_STATUS, '0);
        follow_done  = last_done;
        follow_ack   = last_ack;
        follow_rdata = last_rdata;
      end
      begin
        wait (reg_req === 1'b1);
        #(REG_PERIOD * offset + phase);
        rst_n = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
      end
    join
    wait_compute_settled();
    ready = compute_ready_rise;
    open  = write ? write_open_at_clear : open_at_clear;
    open_count += open;

    check_follow_up(follow_done, follow_ack, follow_rdata);
    checks++;
    if (!done) begin
      fail($sformatf("access with a compute reset at cycle %0d did not finish", offset));
      return;
    end

    // An access that is open when the bridge sees the reset, or whose
    // handshake closes after rst_n fell, is performed after it. One that
    // closed at the last reg_clk edge before rst_n fell may be performed
    // again, and one closed earlier is wiped by the reset.
    host_access(1'b0, ADDR_BASE_LO, '0);
    readback = last_rdata;
    checks++;
    if (write) begin
      expected = (open || closed > compute_reset_fall) ? value : 32'd0;
      if (!open && closed < compute_reset_fall && compute_reset_fall - closed < REG_PERIOD && readback === value) begin
        expected = value;
      end
    end else begin
      expected = 32'd0;
    end
    if (readback !== expected) begin
      fail($sformatf("register holds %h after a compute reset at cycle %0d, expected %h (open %0d)", readback, offset, expected, open));
    end
  endtask

  // A read of STATUS (BUSY held at 1) straight after the trial's access,
  // while an orphan may still wait.
  task automatic check_follow_up(input bit done, input realtime acknowledged, input logic [31:0] rdata);
    checks++;
    if (!done) begin
      fail("read after a compute reset trial did not finish");
    end else if (acknowledged > clear_edge && acknowledged < compute_ready_rise) begin
      fail("read acknowledged while clk was in reset");
    end else if (rdata !== 32'h0000_0001) begin
      fail($sformatf("read of STATUS after a compute reset trial gave %h", rdata));
    end
  endtask

  task automatic compute_reset_read_trial(input int offset, input realtime phase);
    logic [31:0] original;
    realtime     ready;

    original = random_base_lo();
    host_write(ADDR_BASE_LO, original);

    fork
      host_access(1'b0, ADDR_BASE_LO, '0);
      begin
        wait (reg_req === 1'b1);
        #(REG_PERIOD * offset + phase);
        rst_n = 1'b0;
        #(reset_length);
        rst_n = 1'b1;
      end
    join
    wait_compute_settled();
    ready = compute_ready_rise;

    checks++;
    if (!last_done) begin
      fail($sformatf("read with a compute reset at cycle %0d did not finish", offset));
    end else if (last_ack < clear_edge && last_rdata !== original) begin
      fail($sformatf("read acknowledged before the reset gave %h, expected %h", last_rdata, original));
    end else if (last_ack > clear_edge && last_ack < ready) begin
      fail("read acknowledged while clk was in reset");
    end else if (last_ack > ready && last_rdata !== 32'd0) begin
      fail($sformatf("read acknowledged after the reset gave %h (offset %0d)", last_rdata, offset));
    end
  endtask

  // ============================================================================
  // Register port reset in each cycle of a handshake
  // ============================================================================

  task automatic register_reset_trial(input bit write, input int offset, input realtime phase);
    logic [31:0] base_lo;
    logic [31:0] base_hi;
    logic [31:0] value;
    bit          finished;

    base_lo = random_base_lo();
    base_hi = $urandom & 32'h0000_00FF;
    value   = random_base_lo();
    host_write(ADDR_BASE_LO, base_lo);
    host_write(ADDR_BASE_HI, base_hi);

    fork
      host_access(write, write ? ADDR_BASE_LO : ADDR_BASE_HI, value);
      begin
        wait (reg_req === 1'b1);
        #(REG_PERIOD * offset + phase);
        reg_rst_n = 1'b0;
        #(reset_length);
        reg_rst_n = 1'b1;
      end
    join
    finished = last_done;

    // first access after the release, to a register with another value
    host_access(1'b0, ADDR_BASE_LO, '0);
    checks++;
    if (!last_done) begin
      fail($sformatf("first read after a register reset did not finish (offset %0d)", offset));
    end else if (write && finished && last_rdata !== value) begin
      fail($sformatf("acknowledged write lost by a register reset (offset %0d)", offset));
    end else if (write && last_rdata !== value && last_rdata !== base_lo) begin
      fail($sformatf("read after a register reset gave %h (offset %0d)", last_rdata, offset));
    end else if (!write && last_rdata !== base_lo) begin
      fail($sformatf("read after a register reset gave %h, expected %h (offset %0d)", last_rdata, base_lo, offset));
    end
    host_read_check(ADDR_BASE_HI, base_hi);
  endtask

  // ============================================================================
  // Both resets together
  // ============================================================================

  task automatic both_reset_trial(input int offset, input realtime phase);
    logic [31:0] value;

    host_write(ADDR_BASE_LO, random_base_lo());
    fork
      host_access(1'b1, ADDR_BASE_LO, random_base_lo());
      begin
        wait (reg_req === 1'b1);
        #(REG_PERIOD * offset + phase);
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        #(reset_length);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
      end
    join

    // first access after the release
    value = random_base_lo();
    host_read_check(ADDR_BASE_LO, 32'd0);
    host_write(ADDR_BASE_LO, value);
    host_read_check(ADDR_BASE_LO, value);
  endtask

  // An access whose request rises in the first reg_clk cycle after rst_n
  // is released.
  task automatic first_access_after_compute_reset(input bit hold_during_reset);
    logic [31:0] value;

    value = random_base_lo();
    host_write(ADDR_BASE_LO, random_base_lo());
    if (hold_during_reset) begin
      fork
        host_write(ADDR_BASE_LO, value);
        begin
          wait (reg_req === 1'b1);
          rst_n = 1'b0;
          #(reset_length);
          rst_n = 1'b1;
        end
      join
    end else begin
      @(posedge reg_clk);
      #(3.3);
      rst_n = 1'b0;
      #(reset_length);
      rst_n = 1'b1;
      host_read_check(ADDR_BASE_LO, 32'd0);
      host_write(ADDR_BASE_LO, value);
    end
    host_read_check(ADDR_BASE_LO, value);
  endtask

  // ============================================================================
  // Sequence
  // ============================================================================

  realtime phases [4] = '{0.35, 2.9, 5.45, 8.1};

  initial begin
    #(reset_length);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    wait_compute_settled();
    reset_released_once = 1'b1;

    // reset values and plain accesses
    host_read_check(ADDR_BASE_LO, 32'd0);
    host_read_check(ADDR_BASE_HI, 32'd0);
    host_read_check(ADDR_CTRL, 32'd0);
    host_write(ADDR_CTRL, 32'h0000_0001);
    host_read_check(ADDR_CTRL, 32'h0000_0001);
    round_trip();
    host_lag_max = 3;

    for (int offset = 0; offset < offsets; offset++) begin
      foreach (phases[index]) begin
        compute_reset_trial(1'b1, offset, phases[index] + real'($urandom % 500) / 1000.0);
        compute_reset_read_trial(offset, phases[index] + real'($urandom % 500) / 1000.0);
        register_reset_trial(1'b1, offset, phases[index] + real'($urandom % 500) / 1000.0);
        register_reset_trial(1'b0, offset, phases[index] + real'($urandom % 500) / 1000.0);
        both_reset_trial(offset, phases[index] + real'($urandom % 500) / 1000.0);
      end
    end

    first_access_after_compute_reset(1'b0);
    first_access_after_compute_reset(1'b1);

    $display("reg_bridge_tb: %0d accesses open at a compute reset, %0d acknowledges withdrawn, %0d orphans", open_count, withdrawn_count, orphan_count);
    close_level();
    $display("reg_bridge_tb: %0d requests held to one access, %0d reached by a reset (at most %0d accesses)", levels_checked, levels_reset, reset_level_accesses_max);
    $display("reg_bridge_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "reg_bridge_tb failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL");
    $fatal(1, "reg_bridge_tb watchdog");
  end

endmodule
