// ==============================================================================
// repairs_tb.sv    write at reset, flush rewrite, run rates, counter clears
// ==============================================================================

`timescale 1ns/1ps

module repairs_tb;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_NS      = 40.0;
  localparam real SAMPLE_NS     = 0.2;
  localparam real DRIVE_NS      = 1.0;
  localparam int  REG_TIMEOUT   = 100;

  real    clk_period_ns = 0.943;
  real    clk_high_ns;
  real    clk_low_ns;
  real    clk_phase_ns  = 0.317;
  real    reg_phase_ns  = 3.05;
  bit     clocks_on     = 1'b0;

  logic   clk       = 1'b0;
  logic   reg_clk   = 1'b0;
  logic   rst_n     = 1'b1;
  logic   reg_rst_n = 1'b1;
  longint cycle     = 0;

  initial begin
    wait (clocks_on);
    #(clk_phase_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ============================================================================
  // Engine
  // ============================================================================

  logic         edge_valid  = 1'b0;
  logic         edge_ready;
  logic [63:0]  edge_data   = '0;
  logic         src_valid   = 1'b0;
  logic         src_ready;
  logic [255:0] src_data    = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid  = 1'b0;
  logic         axi_rready;
  logic [2:0]   axi_rid     = '0;
  logic [255:0] axi_rdata   = '0;
  logic [1:0]   axi_rresp   = '0;
  logic         axi_rlast   = 1'b0;
  logic         score_valid;
  logic         score_ready = 1'b0;
  logic [63:0]  score_data;
  logic         reg_req     = 1'b0;
  logic         reg_we      = 1'b0;
  logic [5:0]   reg_addr    = '0;
  logic [31:0]  reg_wdata   = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en     = 1'b0;
  logic [8:0]   scan_in     = '0;
  logic [8:0]   scan_out;

  sddmm_engine dut (.*);

  // ============================================================================
  // Verdict
  // ============================================================================

  int    errors = 0;
  string first_reason = "";

  task automatic note_failure(input string reason);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, reason);
    if (first_reason == "") begin
      first_reason = reason;
    end
  endtask

  task automatic stop_failed(input string reason);
    note_failure(reason);
    $display("BENCH FAIL: %s", first_reason);
    $finish;
  endtask

  // ============================================================================
  // Data
  // ============================================================================

  // Elements are small nonzero integers, so every product and sum is exact
  // and the score does not depend on the order of the additions.
  localparam logic [39:0] FEATURE_BASE = 40'h00_4000_0000;

  function automatic logic [31:0] fp32_of(input int value);
    logic [31:0] magnitude;
    int          top;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = (value < 0) ? 32'(-value) : 32'(value);
    top = 31;
    while (!magnitude[top]) begin
      top--;
    end
    return {value < 0, 8'(127 + top), 23'((magnitude << (23 - top)) & 32'h007F_FFFF)};
  endfunction

  function automatic int source_value(input int source, input int element);
    int value;
    value = ((source * 7 + element * 3) % 9) - 4;
    return (value == 0) ? 5 : value;
  endfunction

  function automatic int destination_value(input int destination, input int element);
    int value;
    value = ((destination * 5 + element) % 7) - 3;
    return (value == 0) ? 4 : value;
  endfunction

  function automatic logic [255:0] source_beat(input int source, input int beat);
    logic [31:0] bits;
    for (int lane = 0; lane < 16; lane++) begin
      bits = fp32_of(source_value(source, 16 * beat + lane));
      source_beat[16 * lane +: 16] = bits[31:16];
    end
  endfunction

  function automatic logic [255:0] destination_beat(input int destination, input int beat);
    logic [31:0] bits;
    for (int lane = 0; lane < 16; lane++) begin
      bits = fp32_of(destination_value(destination, 16 * beat + lane));
      destination_beat[16 * lane +: 16] = bits[31:16];
    end
  endfunction

  function automatic logic [31:0] expected_score(input int source, input int destination);
    int sum = 0;
    for (int element = 0; element < 64; element++) begin
      sum += source_value(source, element) * destination_value(destination, element);
    end
    return fp32_of(sum);
  endfunction

  // ============================================================================
  // Edge stream
  // ============================================================================

  localparam int REPLAYED_CLEAR = 0;
  localparam int REPLAYED_SET   = 1;

  logic [63:0] edge_queue [$];
  int          next_id = 1;
  logic [31:0] score_of [int];
  int          replayed_of [int];
  longint      taken_cycle [int];
  longint      scored_cycle [int];
  int          edges_taken = 0;
  int          scores_seen = 0;
  real         taken_at_ns [$];
  real         scored_at_ns [$];

  function automatic int add_edge(input int source, input int destination, input int replayed);
    int id;
    id = next_id++;
    score_of[id]    = expected_score(source, destination);
    replayed_of[id] = replayed;
    edge_queue.push_back({20'(source), 20'(destination), 24'(id)});
    return id;
  endfunction

  always @(posedge clk) begin
    if (edge_valid && edge_ready) begin
      taken_cycle[int'(edge_data[23:0])] = cycle;
      taken_at_ns.push_back($realtime);
      edges_taken++;
      void'(edge_queue.pop_front());
    end
    if (rst_n && edge_queue.size() > 0) begin
      edge_valid <= 1'b1;
      edge_data  <= edge_queue[0];
    end else begin
      edge_valid <= 1'b0;
    end
  end

  // ============================================================================
  // Source row stream
  // ============================================================================

  int row_queue [$];
  int row_beat = 0;

  always @(posedge clk) begin
    if (src_valid && src_ready) begin
      if (row_beat == 3) begin
        row_beat = 0;
        void'(row_queue.pop_front());
      end else begin
        row_beat++;
      end
    end
    if (rst_n && row_queue.size() > 0) begin
      src_valid <= 1'b1;
      src_data  <= source_beat(row_queue[0], row_beat);
    end else begin
      src_valid <= 1'b0;
    end
  end

  // one row, sent ahead of its run
  task automatic add_run(input int source, input int destinations [$], input int replayed, ref int ids [$]);
    row_queue.push_back(source);
    foreach (destinations[index]) begin
      ids.push_back(add_edge(source, destinations[index], replayed));
    end
  endtask

  // ============================================================================
  // Feature table
  // ============================================================================

  typedef struct {
    logic [2:0] id;
    int         destination;
    longint     ready_at;
  } burst_t;

  burst_t bursts [$];
  int     burst_beat = 0;
  int     bursts_issued = 0;

  always @(posedge clk) begin
    if (axi_arvalid && axi_arready) begin
      automatic logic [39:0] offset = axi_araddr - FEATURE_BASE;
      if (offset[6:0] != 0 || offset[39:27] != 0) begin
        note_failure($sformatf("AR to unexpected address %h", axi_araddr));
      end
      bursts.push_back('{axi_arid, int'(offset[26:7]), cycle + 6});
      bursts_issued++;
    end
    axi_arready <= rst_n;

    if (axi_rvalid && axi_rready) begin
      if (burst_beat == 3) begin
        burst_beat = 0;
        void'(bursts.pop_front());
      end else begin
        burst_beat++;
      end
    end
    if (rst_n && bursts.size() > 0 && bursts[0].ready_at <= cycle) begin
      axi_rvalid <= 1'b1;
      axi_rid    <= bursts[0].id;
      axi_rdata  <= destination_beat(bursts[0].destination, burst_beat);
      axi_rresp  <= 2'b00;
      axi_rlast  <= burst_beat == 3;
    end else begin
      axi_rvalid <= 1'b0;
    end
  end

  // ============================================================================
  // Score stream
  // ============================================================================

  always @(posedge clk) begin
    if (score_valid && score_ready) begin
      automatic int          id    = int'(score_data[55:32]);
      automatic logic [7:0]  flags = score_data[63:56];
      automatic logic [31:0] score = score_data[31:0];
      if (!taken_cycle.exists(id)) begin
        note_failure($sformatf("score for edge %0d, which was not taken", id));
      end else if (scored_cycle.exists(id)) begin
        note_failure($sformatf("second score for edge %0d", id));
      end else begin
        if (flags[7:2] != 0 || flags[0]) begin
          note_failure($sformatf("edge %0d: flags %b", id, flags));
        end
        if (flags[1] != replayed_of[id][0]) begin
          note_failure($sformatf("edge %0d: REPLAYED %0d, expected %0d", id, flags[1], replayed_of[id]));
        end
        if (score != score_of[id]) begin
          note_failure($sformatf("edge %0d: score %h, expected %h", id, score, score_of[id]));
        end
        scored_cycle[id] = cycle;
        scored_at_ns.push_back($realtime);
        scores_seen++;
      end
    end
  end

  task automatic wait_scored(input int limit_cycles, input string what);
    longint start = cycle;
    while (edge_queue.size() > 0 || scores_seen != edges_taken) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        stop_failed($sformatf("%s: %0d edges waiting, %0d taken, %0d scored after %0d cycles", what,
                              edge_queue.size(), edges_taken, scores_seen, limit_cycles));
      end
    end
  endtask

  task automatic wait_taken(input int limit_cycles, input string what);
    longint start = cycle;
    while (edge_queue.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        stop_failed($sformatf("%s: %0d edges not taken after %0d cycles", what, edge_queue.size(), limit_cycles));
      end
    end
  endtask

  // a bench input changes a quarter period after a clk edge
  task automatic after_clk_edge();
    @(posedge clk);
    #(clk_period_ns / 4.0);
  endtask

  // ============================================================================
  // Register host
  // ============================================================================

  localparam logic [5:0] ADDR_CTRL    = 6'h00;
  localparam logic [5:0] ADDR_STATUS  = 6'h01;
  localparam logic [5:0] ADDR_BASE_LO = 6'h02;
  localparam logic [5:0] ADDR_BASE_HI = 6'h03;

  // The host samples reg_ack just after a reg_clk edge and drives within the
  // same cycle.
  task automatic host_edge();
    @(posedge reg_clk);
    #(SAMPLE_NS);
  endtask

  task automatic host_wait_ack(input logic level, input string what);
    int waited = 0;
    do begin
      host_edge();
      waited++;
    end while (reg_ack !== level && waited < REG_TIMEOUT);
    if (reg_ack !== level) begin
      stop_failed($sformatf("reg_ack not %0d within %0d reg_clk cycles (%s)", level, REG_TIMEOUT, what));
    end
  endtask

  // the request rises in the current reg_clk cycle
  task automatic host_request_now(input bit write, input logic [5:0] address, input logic [31:0] data,
                                  output logic [31:0] read_data);
    #(DRIVE_NS - SAMPLE_NS);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    host_wait_ack(1'b1, $sformatf("request to %0d", address));
    read_data = reg_rdata;
    #(DRIVE_NS - SAMPLE_NS);
    reg_req = 1'b0;
    host_wait_ack(1'b0, $sformatf("end of the request to %0d", address));
  endtask

  // The bridge takes a request three reg_clk edges after reg_ack fell, so two
  // idle edges make edge R + 1 the one that samples the next request.
  task automatic host_idle();
    repeat (2) begin
      host_edge();
    end
  endtask

  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    host_edge();
    host_request_now(write, address, data, read_data);
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  // ============================================================================
  // Resets and set-up
  // ============================================================================

  task automatic clear_streams();
    edge_queue.delete();
    row_queue.delete();
    bursts.delete();
    row_beat   = 0;
    burst_beat = 0;
    edges_taken = 0;
    scores_seen = 0;
    taken_cycle.delete();
    scored_cycle.delete();
    taken_at_ns.delete();
    scored_at_ns.delete();
  endtask

  task automatic configure();
    logic [31:0] value;
    register_write(ADDR_BASE_LO, FEATURE_BASE[31:0]);
    register_write(ADDR_BASE_HI, {24'h0, FEATURE_BASE[39:32]});
    register_read(ADDR_BASE_LO, value);
    if (value !== FEATURE_BASE[31:0]) begin
      stop_failed($sformatf("FEATURE_BASE_LO reads %h after set-up", value));
    end
    register_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic power_on();
    #(1.3);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS + 5.0);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    configure();
  endtask

  // Edges taken and not yet scored are lost with the reset.
  task automatic compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    clear_streams();
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    configure();
  endtask

  // ============================================================================
  // Register write across a compute reset
  // ============================================================================

  localparam logic [31:0] RESET_WRITE_VALUE = 32'h1234_5680;

  int reset_trials = 0;
  int reset_lost   = 0;

  // rst_n falls offset_ns after edge R + fall_edge, R being the reg_clk edge
  // after which the host raises the write. lag 0 lowers reg_req as soon as
  // reg_ack is seen, lag 1 or 2 holds it until that many reg_clk edges after
  // rst_n has fallen.
  task automatic reset_write_trial(input int fall_edge, input real offset_ns, input int lag, output string rule,
                                   output logic [31:0] readback);
    real         edge_r;
    real         fall_at;
    real         close_edge;
    logic        open_at_fall;

    register_write(ADDR_CTRL, 32'h1);
    register_write(ADDR_BASE_LO, 32'h0000_0F00);

    host_idle();
    host_edge();
    edge_r  = $realtime - SAMPLE_NS;
    fall_at = edge_r + fall_edge * REG_PERIOD_NS + offset_ns;
    #(DRIVE_NS - SAMPLE_NS);
    reg_we    = 1'b1;
    reg_addr  = ADDR_BASE_LO;
    reg_wdata = RESET_WRITE_VALUE;
    reg_req   = 1'b1;

    fork
      begin
        #(fall_at - $realtime);
        open_at_fall = reg_req;
        rst_n = 1'b0;
        #(RESET_NS);
        rst_n = 1'b1;
      end
      begin
        wait (rst_n === 1'b0);
        repeat (3) @(posedge reg_clk);
        #(SAMPLE_NS);
        if (reg_ack !== 1'b0) begin
          note_failure("reg_ack still high three reg_clk cycles after rst_n fell");
        end
      end
      begin
        host_wait_ack(1'b1, "write before the compute reset");
        if (lag == 0) begin
          #(DRIVE_NS - SAMPLE_NS);
        end else begin
          wait (rst_n === 1'b0);
          repeat (lag) @(posedge reg_clk);
          #(DRIVE_NS);
        end
        reg_req = 1'b0;
        host_wait_ack(1'b0, "end of the write before the compute reset");
        close_edge = $realtime - SAMPLE_NS;
      end
    join

    // the port works again once clk has left reset
    wait (rst_n === 1'b1);
    repeat (3) @(posedge reg_clk);
    register_read(ADDR_BASE_LO, readback);

    // An access open when rst_n falls is performed again. One whose handshake
    // closed at the last reg_clk edge before may be, and an earlier one not.
    if (open_at_fall || close_edge > fall_at) begin
      rule = "must be performed again";
    end else if (fall_at - close_edge < REG_PERIOD_NS) begin
      rule = "may be performed again";
    end else begin
      rule = "must be cleared";
    end
    reset_trials++;
  endtask

  task automatic test_reset_write();
    string       names [3] = '{"lowered at reg_ack", "held to 1 edge after rst_n", "held to 2 edges after rst_n"};
    int          windows [$];
    string       rule;
    logic [31:0] readback;
    int          repeated_here;
    int          lost_here;

    for (int lag = 0; lag < 3; lag++) begin
      if (lag == 0) begin
        windows = '{3, 4, 5, 6};
      end else begin
        windows = '{4};
      end
      foreach (windows[index]) begin
        automatic int fall_edge = windows[index];
        repeated_here = 0;
        lost_here     = 0;
        for (int step = 0; step < 12; step++) begin
          automatic real offset_ns = 0.5 + 0.7 * step;
          reset_write_trial(fall_edge, offset_ns, lag, rule, readback);
          if (readback !== RESET_WRITE_VALUE && readback !== 32'h0) begin
            note_failure($sformatf("FEATURE_BASE_LO reads %h, neither the write nor the reset value", readback));
          end else if (rule == "must be performed again" && readback !== RESET_WRITE_VALUE) begin
            lost_here++;
            reset_lost++;
            $display("  rst_n %0.1f ns after R+%0d, reg_req %s: FEATURE_BASE_LO reads %h, expected %h", offset_ns,
                     fall_edge, names[lag], readback, RESET_WRITE_VALUE);
          end else if (rule == "must be cleared" && readback !== 32'h0) begin
            note_failure($sformatf("write closed before the compute reset was repeated (rst_n %0.1f ns after R+%0d)",
                                   offset_ns, fall_edge));
          end
          repeated_here += (readback === RESET_WRITE_VALUE);
        end
        $display("reset_write: rst_n after R+%0d, reg_req %s, %s: %0d of 12 performed again, %0d lost", fall_edge,
                 names[lag], rule, repeated_here, lost_here);
      end
    end
    $display("FIGURE reset_write_lost %0d", reset_lost);
    $display("FIGURE reset_write_trials %0d", reset_trials);
    if (reset_lost > 0) begin
      note_failure($sformatf("FEATURE_BASE_LO reads 0 after a write open at a compute reset, %0d of %0d trials",
                             reset_lost, reset_trials));
    end
  endtask

  // ============================================================================
  // FLUSH written again while a flush finishes
  // ============================================================================

  localparam int FLUSH_LIMIT_CYCLES = 400;
  localparam int HANG_CYCLES        = 20000;

  int flush_destinations [$] = '{5, 6, 7, 8};
  int next_source = 1;
  int    flush_points  = 0;
  int    flush_hangs   = 0;
  int    flush_longest = 0;
  string hang_detail   = "";

  task automatic flush_point(input int quarter);
    int          ids [$];
    int          source;
    real         edge_r;
    real         rise_at;
    logic [31:0] value;
    longint      start;

    source = next_source;
    next_source += 2;

    // the first use after a flush misses
    score_ready = 1'b1;
    add_run(source, flush_destinations, REPLAYED_SET, ids);
    wait_scored(2000, "edges after the flush");

    // four hits whose scores wait
    after_clk_edge();
    score_ready = 1'b0;
    add_run(source + 1, flush_destinations, REPLAYED_CLEAR, ids);
    wait_taken(200, "hits before the flush");

    register_write(ADDR_CTRL, 32'h2);
    register_read(ADDR_CTRL, value);
    if (value !== 32'h2 || score_valid !== 1'b1) begin
      stop_failed($sformatf("flush does not wait for the score stream (CTRL %h, score_valid %b)", value, score_valid));
    end

    // second write, with score_ready rising a quarter step from edge R+1
    host_idle();
    host_edge();
    edge_r  = $realtime - SAMPLE_NS;
    rise_at = edge_r + REG_PERIOD_NS + quarter * clk_period_ns / 4.0;
    if (rise_at < $realtime) begin
      stop_failed($sformatf("score_ready %0.2f clk cycles from R+1 lies before edge R", quarter / 4.0));
    end
    fork
      begin
        #(rise_at - $realtime);
        score_ready = 1'b1;
      end
      host_request_now(1'b1, ADDR_CTRL, 32'h2, value);
    join
    start = cycle;

    do begin
      register_read(ADDR_CTRL, value);
    end while (value[1] && cycle - start < FLUSH_LIMIT_CYCLES);
    flush_points++;

    if (!value[1]) begin
      flush_longest = (cycle - start > flush_longest) ? int'(cycle - start) : flush_longest;
      register_read(ADDR_STATUS, value);
      if (value !== 32'h0) begin
        note_failure($sformatf("STATUS reads %h after the flush", value));
      end
      wait_scored(100, "scores before the flush");
      register_write(ADDR_CTRL, 32'h1);
      return;
    end

    flush_hangs++;
    $display("  score_ready %0.2f clk cycles from R+1: CTRL.FLUSH still 1 %0d cycles after the second write",
             quarter / 4.0, cycle - start);

    // The first hang is followed for longer, with ENABLE set and an edge
    // offered, then every hang is ended by a compute reset.
    if (flush_hangs == 1) begin
      automatic int          taken_before;
      automatic logic [31:0] status;
      register_write(ADDR_CTRL, 32'h1);
      taken_before = edges_taken;
      ids.delete();
      add_run(next_source, flush_destinations[0:0], REPLAYED_SET, ids);
      next_source++;
      while (cycle - start < HANG_CYCLES && edges_taken == taken_before) begin
        @(posedge clk);
      end
      register_read(ADDR_CTRL, value);
      register_read(ADDR_STATUS, status);
      hang_detail = $sformatf("at the first, CTRL %h, STATUS %h and %0d edges taken %0d cycles on", value, status,
                              edges_taken - taken_before, cycle - start);
      $display("  %s", hang_detail);
    end
    compute_reset();
  endtask

  task automatic test_flush_rewrite();
    int first_quarter = -40;
    int last_quarter  = 16;
    int ids [$];

    void'($value$plusargs("first_quarter=%d", first_quarter));
    void'($value$plusargs("last_quarter=%d", last_quarter));
    for (int quarter = first_quarter; quarter <= last_quarter; quarter++) begin
      flush_point(quarter);
    end

    // edges are taken again after the last flush
    score_ready = 1'b1;
    add_run(next_source, flush_destinations, REPLAYED_SET, ids);
    wait_scored(2000, "edges after the last flush");

    $display("flush_rewrite: %0d points from %0.2f to %0.2f clk cycles, %0d hung", flush_points,
             first_quarter / 4.0, last_quarter / 4.0, flush_hangs);
    $display("FIGURE flush_hangs %0d", flush_hangs);
    $display("FIGURE flush_read_cycles_max %0d", flush_longest);
    if (flush_hangs > 0) begin
      note_failure($sformatf("CTRL.FLUSH still 1 over %0d cycles after a second FLUSH write, at %0d of %0d points; %s",
                             FLUSH_LIMIT_CYCLES, flush_hangs, flush_points, hang_detail));
    end
  endtask

  // ============================================================================
  // Rate of runs of one edge
  // ============================================================================

  int rate_destinations [$] = '{40, 41, 42, 43, 44, 45, 46, 47};

  // Runs follow the pattern of lengths, repeated. cycles is the mean number of
  // clk cycles between the first scores of consecutive repeats in steady state.
  task automatic rate_phase(input int lengths [$], input int repeats, input int skip, output real cycles,
                            output int shortest, output int longest);
    int     firsts [$];
    int     ids [$];
    int     destinations [$];
    int     turn = 0;
    longint span;

    for (int round = 0; round < repeats; round++) begin
      foreach (lengths[index]) begin
        destinations.delete();
        for (int count = 0; count < lengths[index]; count++) begin
          destinations.push_back(rate_destinations[turn % rate_destinations.size()]);
          turn++;
        end
        if (index == 0) begin
          firsts.push_back(next_id);
        end
        add_run(next_source, destinations, REPLAYED_CLEAR, ids);
        next_source++;
      end
    end
    wait_scored(50 * ids.size() + 1000, "rate phase");

    shortest = 1 << 30;
    longest  = 0;
    for (int round = skip; round < repeats - 1; round++) begin
      automatic int gap = int'(scored_cycle[firsts[round + 1]] - scored_cycle[firsts[round]]);
      shortest = (gap < shortest) ? gap : shortest;
      longest  = (gap > longest) ? gap : longest;
    end
    span   = scored_cycle[firsts[repeats - 1]] - scored_cycle[firsts[skip]];
    cycles = real'(span) / real'(repeats - 1 - skip);
  endtask

  task automatic check_rate(input string name, input string unit, input real cycles, input int shortest,
                            input int longest, input int expected, input int edges);
    $display("run_of_one: %s, %0.3f cycles per %s (%0d to %0d), %0.3f per edge, expected %0d", name, cycles, unit,
             shortest, longest, cycles / edges, expected);
    if (cycles != real'(expected)) begin
      note_failure($sformatf("%s take %0.3f cycles per %s, expected %0d", name, cycles, unit, expected));
    end
  endtask

  // A run of one edge costs 9 cycles and every edge of a longer run 8.
  task automatic test_run_of_one();
    int  ids [$];
    real cycles;
    int  shortest;
    int  longest;

    // every destination cached
    score_ready = 1'b1;
    add_run(next_source, rate_destinations, REPLAYED_SET, ids);
    next_source++;
    wait_scored(2000, "misses before the rate phases");

    rate_phase('{1, 2}, 40, 8, cycles, shortest, longest);
    $display("FIGURE alternating_cycles_per_pair %0.3f", cycles);
    $display("FIGURE alternating_cycles_per_edge %0.3f", cycles / 3.0);
    check_rate("alternating runs of one and two edges", "pair", cycles, shortest, longest, 25, 3);

    rate_phase('{1, 3}, 24, 6, cycles, shortest, longest);
    check_rate("runs of one and three edges", "pair", cycles, shortest, longest, 33, 4);
    rate_phase('{1, 8}, 16, 4, cycles, shortest, longest);
    check_rate("runs of one and eight edges", "pair", cycles, shortest, longest, 73, 9);
    rate_phase('{1, 2, 2}, 24, 6, cycles, shortest, longest);
    check_rate("a run of one edge, then two of two", "round", cycles, shortest, longest, 41, 5);

    rate_phase('{2, 3, 4, 5, 6, 7, 8}, 6, 2, cycles, shortest, longest);
    $display("FIGURE runs_of_two_to_eight_cycles_per_edge %0.3f", cycles / 35.0);
    check_rate("runs of two to eight edges", "round of seven runs", cycles, shortest, longest, 8 * 35, 35);

    // A run of one edge after another run of one edge may cost 8 cycles, so
    // the 9 cycles are a bound there.
    rate_phase('{1, 1}, 20, 4, cycles, shortest, longest);
    $display("FIGURE runs_of_one_cycles_per_run %0.3f", cycles / 2.0);
    $display("run_of_one: runs of one edge alone, %0.3f cycles per two runs (%0d to %0d), at most 18", cycles,
             shortest, longest);
    if (cycles > 18.0) begin
      note_failure($sformatf("runs of one edge alone take %0.3f cycles per two runs, more than 18", cycles));
    end else if (cycles != 18.0) begin
      $display("NOTE runs of one edge alone take %0.3f cycles each, below the 9 of a run of one edge", cycles / 2.0);
    end
  endtask

  // ============================================================================
  // Counter clear against running events
  // ============================================================================

  localparam logic [5:0] ADDR_EDGES  = 6'h08;
  localparam logic [5:0] ADDR_SCORES = 6'h09;
  localparam int         CLEAR_EDGES = 48;

  int clear_destinations [$] = '{50, 51, 52, 53, 54, 55, 56, 57};
  int clear_trials = 0;
  int clear_short  = 0;
  int clear_over   = 0;

  // transfers after a time, or at it when inclusive
  function automatic int count_from(ref real times [$], input real from_ns, input bit inclusive);
    count_from = 0;
    foreach (times[index]) begin
      if (times[index] > from_ns || (inclusive && times[index] == from_ns)) begin
        count_from++;
      end
    end
  endfunction

  // The clear is performed at a clk edge after the reg_clk edge that samples
  // the request and before reg_ack rises (Interface Specification, section
  // 6.1), and the counter then holds the events of the edges after it
  // (section 6.2). It must therefore read at least the events from the
  // reg_ack edge on and at most those after the sampling edge. hold keeps
  // reg_req high that many reg_clk edges past reg_ack.
  task automatic clear_trial(input logic [5:0] address, input string name, input int hold);
    int          ids [$];
    int          destinations [$];
    real         sampled_ns;
    real         acked_ns;
    int          lowest;
    int          highest;
    int          taken_before;
    logic [31:0] value;

    // one run of hits, so that edges and scores come at the steady rate
    for (int count = 0; count < CLEAR_EDGES; count++) begin
      destinations.push_back(clear_destinations[count % clear_destinations.size()]);
    end
    score_ready  = 1'b1;
    taken_before = edges_taken;
    add_run(next_source, destinations, REPLAYED_CLEAR, ids);
    next_source++;
    while (edges_taken < taken_before + 12) begin
      @(posedge clk);
    end

    host_edge();
    sampled_ns = $realtime - SAMPLE_NS + REG_PERIOD_NS;
    #(DRIVE_NS - SAMPLE_NS);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = 32'hFFFF_FFFF;
    reg_req   = 1'b1;
    host_wait_ack(1'b1, $sformatf("clear of %s", name));
    acked_ns = $realtime - SAMPLE_NS;
    repeat (hold) begin
      host_edge();
    end
    #(DRIVE_NS - SAMPLE_NS);
    reg_req = 1'b0;
    host_wait_ack(1'b0, $sformatf("end of the clear of %s", name));
    if (edge_queue.size() == 0) begin
      stop_failed($sformatf("the edges of the %s clear ran out before its handshake closed", name));
    end

    wait_scored(50 * CLEAR_EDGES + 1000, "edges of a counter clear");
    repeat (4) @(posedge clk);
    register_read(address, value);
    if (address == ADDR_EDGES) begin
      lowest  = count_from(taken_at_ns, acked_ns, 1'b1);
      highest = count_from(taken_at_ns, sampled_ns, 1'b0);
    end else begin
      lowest  = count_from(scored_at_ns, acked_ns, 1'b1);
      highest = count_from(scored_at_ns, sampled_ns, 1'b0);
    end
    clear_trials++;
    if (value < lowest) begin
      clear_short++;
    end else if (value > highest) begin
      clear_over++;
    end
    $display("counter_clear: %s, reg_req held %0d edges past reg_ack: reads %0d, %0d to %0d allowed", name, hold,
             value, lowest, highest);
  endtask

  task automatic test_counter_clear();
    int ids [$];

    // every destination cached
    score_ready = 1'b1;
    add_run(next_source, clear_destinations, REPLAYED_SET, ids);
    next_source++;
    wait_scored(2000, "misses before the clears");

    for (int hold = 0; hold < 4; hold++) begin
      clear_trial(ADDR_EDGES, "EDGES", hold);
      clear_trial(ADDR_SCORES, "SCORES", hold);
    end
    $display("FIGURE counter_clear_short %0d", clear_short);
    $display("FIGURE counter_clear_over %0d", clear_over);
    if (clear_short > 0) begin
      note_failure($sformatf("a counter clear lost events taken after its reg_ack rose, %0d of %0d clears", clear_short,
                             clear_trials));
    end
    if (clear_over > 0) begin
      note_failure($sformatf("a counter clear kept events from before its request was sampled, %0d of %0d clears",
                             clear_over, clear_trials));
    end
  endtask

  // ============================================================================
  // Run control
  // ============================================================================

  string test_name = "";
  real   limit_us  = 200.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("limit_us=%f", limit_us));
    clk_high_ns = real'($rtoi(clk_period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    clk_low_ns  = real'($rtoi(clk_period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_failed("no +test= given");
    end
    $display("repairs_tb: test %s, clk %0.3f ns", test_name, clk_period_ns);
    clocks_on = 1'b1;
    power_on();

    case (test_name)
      "reset_write":   test_reset_write();
      "flush_rewrite": test_flush_rewrite();
      "run_of_one":    test_run_of_one();
      "counter_clear": test_counter_clear();
      default:         stop_failed($sformatf("unknown test %s", test_name));
    endcase

    wait_scored(2000, "end of the test");
    $display("FIGURE cycles %0d", cycle);
    $display("%0d edges taken, %0d scored, %0d bursts", edges_taken, scores_seen, bursts_issued);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", first_reason);
    end
    $finish;
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    stop_failed($sformatf("run exceeded its limit of %0.1f us", limit_us));
  end

endmodule
