// ==============================================================================
// tb_sddmm_engine.sv    self-checking top-level testbench of the engine
// ==============================================================================

`timescale 1ns/1ps

module tb_sddmm_engine;
  import tb_pkg::*;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  localparam real RESET_MIN_NS = 40.0;
  localparam real REG_PERIOD_NS = 10.0;

  real    clk_period_ns = 0.943;
  real    clk_high_ns = 0.471;
  real    clk_low_ns = 0.472;
  real    reg_phase_ns = 3.0;
  bit     clocks_on = 0;

  logic   clk = 0;
  logic   reg_clk = 0;
  logic   rst_n = 1;
  logic   reg_rst_n = 1;
  longint cycle = 0;
  bit     checks_on = 0;
  bit     trace = 0;

  always begin
    wait (clocks_on);
    #(clk_low_ns) clk = 1;
    #(clk_high_ns) clk = 0;
  end

  initial begin
    wait (clocks_on);
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2) reg_clk = 1;
      #(REG_PERIOD_NS / 2) reg_clk = 0;
    end
  end

  // ============================================================================
  // Engine
  // ============================================================================

  logic         edge_valid = 0;
  logic         edge_ready;
  logic [63:0]  edge_data = '0;
  logic         src_valid = 0;
  logic         src_ready;
  logic [255:0] src_data = '0;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [2:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         score_valid;
  logic         score_ready = 0;
  logic [63:0]  score_data;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  sddmm_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_data   (edge_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .score_valid (score_valid),
    .score_ready (score_ready),
    .score_data  (score_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================================
  // Feature table
  // ============================================================================

  int mem_layer = 0;
  int ar_ready_pct = 100;
  int fill_min = 4;
  int fill_max = 12;
  int r_gap_pct = 0;
  bit interleave = 1;
  int error_pct = 0;
  bit hold_ar = 0;
  bit hold_r = 0;

  tb_axi_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .layer        (mem_layer),
    .ar_ready_pct (ar_ready_pct),
    .fill_min     (fill_min),
    .fill_max     (fill_max),
    .r_gap_pct    (r_gap_pct),
    .interleave   (interleave),
    .error_pct    (error_pct),
    .hold_ar      (hold_ar),
    .hold_r       (hold_r)
  );

  tb_port_checks u_checks (
    .enable      (checks_on),
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .edge_valid  (edge_valid),
    .edge_ready  (edge_ready),
    .edge_data   (edge_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .score_valid (score_valid),
    .score_ready (score_ready),
    .score_data  (score_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // ============================================================================
  // Stream drivers, changing inputs on the falling edge of clk
  // ============================================================================

  // edge stream
  int          edge_next = 0;
  int          edge_stop = 0;
  int          edge_current = -1;
  bit          edge_shown = 0;
  int          edge_gap_pct = 0;
  int          edge_interval = 0;
  longint      edge_shown_at = 0;
  int unsigned edge_tag = 0;
  bit          edge_fire = 0;

  // source row stream
  int          row_next = 0;
  int          row_stop = 0;
  int          row_beat = 0;
  bit          row_shown = 0;
  int          row_gap_pct = 0;
  bit          src_fire = 0;

  // score stream
  int          score_ready_pct = 100;
  bit          score_block = 0;

  function automatic logic [63:0] tagged_edge(input int index);
    logic [63:0] word;
    word = edge_word[index];
    word[23:12] = 12'(edge_tag);
    return word;
  endfunction

  always @(negedge clk) begin
    if (edge_fire) begin
      edge_shown = 0;
      edge_valid <= 0;
    end
    if (!edge_shown && edge_next < edge_stop && !chance(edge_gap_pct)
        && (edge_interval == 0 || cycle - edge_shown_at >= longint'(edge_interval))) begin
      edge_current = edge_next;
      edge_next++;
      edge_shown = 1;
      edge_shown_at = cycle;
      edge_valid <= 1;
      edge_data <= tagged_edge(edge_current);
    end

    if (src_fire) begin
      row_shown = 0;
      src_valid <= 0;
      row_beat++;
      if (row_beat == 4) begin
        row_beat = 0;
        row_next++;
      end
    end
    if (!row_shown && row_next < row_stop && !chance(row_gap_pct)) begin
      row_shown = 1;
      src_valid <= 1;
      src_data <= row_value[row_next][256 * row_beat +: 256];
    end

    score_ready <= !score_block && chance(score_ready_pct);
  end

  // Restart both streams at a layer's first edge and row; used while no
  // transfer can take place (in reset, or with nothing shown).
  task automatic restart_streams(input int layer);
    edge_shown = 0;
    edge_valid <= 0;
    edge_next = layer_edge_first[layer];
    edge_stop = layer_edge_first[layer];
    row_shown = 0;
    src_valid <= 0;
    row_beat = 0;
    row_next = layer_row_first[layer];
    row_stop = layer_row_first[layer] + layer_row_count[layer];
  endtask

  // ============================================================================
  // Register host, four-phase on reg_clk
  // ============================================================================

  typedef enum int { HOST_IDLE, HOST_REQUEST, HOST_RELEASE } host_state_t;

  host_state_t host_state = HOST_IDLE;
  bit          host_go = 0;
  bit          host_done = 0;
  bit          host_cmd_we = 0;
  int          host_cmd_addr = 0;
  logic [31:0] host_cmd_wdata = '0;
  logic [31:0] host_rdata = '0;
  bit          host_abandoned = 0;
  realtime     host_ack_time = 0;
  realtime     host_close_time = 0;
  int          host_wait = 0;
  string       access;
  string       missing;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_req <= 0;
      if (host_state != HOST_IDLE) begin
        host_abandoned = 1;
        host_done = 1;
      end
      host_state = HOST_IDLE;
    end
    else begin
      case (host_state)
        HOST_IDLE:
          if (host_go) begin
            host_go = 0;
            host_abandoned = 0;
            reg_req <= 1;
            reg_we <= host_cmd_we;
            reg_addr <= 6'(host_cmd_addr);
            reg_wdata <= host_cmd_wdata;
            host_wait = 0;
            host_state = HOST_REQUEST;
          end
        HOST_REQUEST: begin
          host_wait++;
          if (reg_ack) begin
            if (trace)
              $display("%0.3f ns: register %0s 0x%02h data 0x%08h, read 0x%08h", $realtime,
                       host_cmd_we ? "write" : "read", host_cmd_addr, host_cmd_wdata, reg_rdata);
            host_rdata = reg_rdata;
            host_ack_time = $realtime;
            reg_req <= 0;
            host_wait = 0;
            host_state = HOST_RELEASE;
          end
        end
        HOST_RELEASE: begin
          host_wait++;
          if (!reg_ack) begin
            host_close_time = $realtime;
            host_done = 1;
            host_state = HOST_IDLE;
          end
        end
        default:
          host_state = HOST_IDLE;
      endcase
      if (host_wait > 100) begin
        access = host_cmd_we ? "write" : "read";
        missing = host_state == HOST_REQUEST ? "acknowledge" : "release of reg_ack";
        fail($sformatf("register %s of 0x%02h: no %s after 100 reg_clk cycles", access, host_cmd_addr, missing));
      end
    end
  end

  task automatic reg_access(input bit we, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    host_cmd_we = we;
    host_cmd_addr = addr;
    host_cmd_wdata = wdata;
    host_done = 0;
    host_go = 1;
    wait (host_done);
    host_done = 0;
    rdata = host_rdata;
  endtask

  task automatic reg_write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, addr, data, unused);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    reg_access(0, addr, '0, data);
  endtask

  task automatic reg_expect(input int addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  // ============================================================================
  // Scoreboard
  // ============================================================================

  // edges taken and not yet scored, by edge ID
  int          pending_index  [int];
  longint      pending_taken  [int];
  longint      pending_invalid[int];
  bit          pending_replay [int];
  int          pending_run    [int];
  int          pending_epoch  [int];
  bit          scored         [int];
  bit          abandoned      [int];
  int          pending_total = 0;

  // destinations
  int          dest_pending [int];
  bit          dest_seen    [int];
  longint      dest_good_at [int];
  int          dest_good_layer[int];
  longint      dest_failed_at[int];
  int          dest_bursts  [int];

  // bursts by ID
  bit          burst_busy  [8] = '{default: 0};
  int          burst_dest  [8];
  int          burst_layer [8];
  int          burst_beats [8];
  bit          burst_failed[8];

  // runs and rows since the last compute reset
  int          run_index = -1;
  bit          run_open = 0;
  logic [19:0] run_source = '0;
  int          rows_taken = 0;
  int          beats_taken = 0;

  // flushes, ENABLE and FEATURE_BASE as the bench has set them
  int          epoch = 0;
  int          epoch_pending[int];
  longint      invalid_at = 0;
  bit          enable_off = 1;
  logic [39:0] base_now = '0;
  logic [39:0] base_alt = '0;
  bit          base_ambiguous = 0;

  // events since the last reset or counter clear
  longint      count_edges = 0;
  longint      count_scores = 0;
  longint      count_misses = 0;
  longint      count_fill_errors = 0;
  longint      count_error_scores = 0;
  longint      count_replayed = 0;
  longint      last_progress = 0;
  int          stall_limit = 3000;

  // score times, for the throughput figure
  longint      score_cycle[$];
  realtime     score_time[$];
  longint      taken_cycle[$];
  realtime     taken_time[$];

  bit          score_fire = 0;
  bit          ar_fire = 0;
  bit          r_fire = 0;

  function automatic string edge_text(input int id);
    logic [63:0] word;
    word = edge_word[pending_index[id]];
    return $sformatf("edge ID 0x%06h (source %0d, destination %0d, taken at cycle %0d)",
                     id, word[63:44], word[43:24], pending_taken[id]);
  endfunction

  function automatic void abandon_all();
    foreach (pending_index[id])
      abandoned[id] = 1;
    pending_index.delete();
    pending_taken.delete();
    pending_invalid.delete();
    pending_replay.delete();
    pending_run.delete();
    pending_epoch.delete();
    pending_total = 0;
    dest_pending.delete();
    dest_seen.delete();
    dest_good_at.delete();
    dest_good_layer.delete();
    dest_failed_at.delete();
    epoch_pending.delete();
    foreach (burst_busy[id])
      burst_busy[id] = 0;
    run_index = -1;
    run_open = 0;
    rows_taken = 0;
    beats_taken = 0;
    invalid_at = cycle;
    count_edges = 0;
    count_scores = 0;
    count_misses = 0;
    count_fill_errors = 0;
    enable_off = 1;
  endfunction

  function automatic void take_edge();
    int          id;
    int          index;
    int          dest;
    logic [19:0] source;
    longint      invalid;

    index = edge_current;
    id = int'(edge_data[23:0]);
    dest = int'(edge_data[43:24]);
    source = edge_data[63:44];

    if (edge_data !== tagged_edge(index))
      fail("bench error: edge data does not match the edge shown");
    if (enable_off)
      fail($sformatf("edge ID 0x%06h taken while ENABLE is 0", id));
    if (epoch > 0 && epoch_pending.exists(epoch - 1) && epoch_pending[epoch - 1] > 0)
      fail($sformatf("edge ID 0x%06h taken while %0d edges from before the flush were still in the engine",
                     id, epoch_pending[epoch - 1]));
    if (pending_index.exists(id) || scored.exists(id) || abandoned.exists(id))
      fail($sformatf("bench error: edge ID 0x%06h used twice", id));

    if (!run_open || source != run_source) begin
      run_index++;
      run_open = 1;
      run_source = source;
    end

    invalid = invalid_at;
    if (dest_failed_at.exists(dest) && dest_failed_at[dest] > invalid)
      invalid = dest_failed_at[dest];

    pending_index[id] = index;
    pending_taken[id] = cycle;
    pending_invalid[id] = invalid;
    pending_replay[id] = !dest_seen.exists(dest);
    pending_run[id] = run_index;
    pending_epoch[id] = epoch;
    dest_seen[dest] = 1;
    dest_pending[dest] = dest_pending.exists(dest) ? dest_pending[dest] + 1 : 1;
    epoch_pending[epoch] = epoch_pending.exists(epoch) ? epoch_pending[epoch] + 1 : 1;
    pending_total++;
    count_edges++;
    mem_layer = edge_layer[index];
    taken_cycle.push_back(cycle);
    taken_time.push_back($realtime);
  endfunction

  function automatic void take_row_beat();
    int row;

    if (beats_taken % 4 == 0) begin
      row = rows_taken;
      if (row >= 2 && (run_index < row - 2 || (run_index == row - 2 && run_open)))
        fail($sformatf("source row %0d taken while run %0d is still open, so a row register was released early",
                       row, row - 2));
    end
    beats_taken++;
    if (beats_taken % 4 == 0)
      rows_taken++;
  endfunction

  function automatic void take_score();
    int          id;
    int          index;
    int          dest;
    logic [31:0] value;
    bit          fill_error;
    bit          replayed;

    id = int'(score_data[55:32]);
    value = score_data[31:0];
    fill_error = score_data[56];
    replayed = score_data[57];

    if (score_data[63:58] != 0)
      fail($sformatf("score of edge ID 0x%06h has reserved bits 0x%02h", id, score_data[63:58]));
    if (!pending_index.exists(id)) begin
      if (abandoned.exists(id))
        fail($sformatf("score for edge ID 0x%06h, which was taken before a compute reset", id));
      else if (scored.exists(id))
        fail($sformatf("edge ID 0x%06h scored twice", id));
      else
        fail($sformatf("score for edge ID 0x%06h, which was never taken", id));
    end

    index = pending_index[id];
    dest = int'(edge_word[index][43:24]);

    if (fill_error) begin
      if (value !== CANONICAL_NAN)
        fail($sformatf("%s: FILL_ERROR with score 0x%08h, expected 0x7FC00000", edge_text(id), value));
      if (!replayed)
        fail($sformatf("%s: FILL_ERROR without REPLAYED", edge_text(id)));
      if (!dest_failed_at.exists(dest) || dest_failed_at[dest] < pending_taken[id] - 8)
        fail($sformatf("%s: FILL_ERROR, but no burst of its destination failed while it was in the engine",
                       edge_text(id)));
      count_error_scores++;
    end
    else begin
      if (value !== edge_expect[index])
        fail($sformatf("%s: score 0x%08h, expected 0x%08h", edge_text(id), value, edge_expect[index]));
      if (!dest_good_at.exists(dest) || dest_good_at[dest] <= pending_invalid[id]
          || dest_good_layer[dest] != edge_layer[index])
        fail($sformatf("%s: clean score, but no good fill of its destination since the row was invalidated",
                       edge_text(id)));
    end
    if (pending_replay[id] && !replayed)
      fail($sformatf("%s: first edge to its destination since reset or flush, but REPLAYED is 0",
                     edge_text(id)));
    if (replayed)
      count_replayed++;

    dest_pending[dest]--;
    epoch_pending[pending_epoch[id]]--;
    pending_index.delete(id);
    pending_taken.delete(id);
    pending_invalid.delete(id);
    pending_replay.delete(id);
    pending_run.delete(id);
    pending_epoch.delete(id);
    scored[id] = 1;
    pending_total--;
    count_scores++;
    score_cycle.push_back(cycle);
    score_time.push_back($realtime);
  endfunction

  function automatic bit base_matches(input logic [39:0] base, input logic [39:0] address,
                                      output int dest);
    logic [39:0] offset;
    offset = address - base;
    dest = int'(offset[26:7]);
    return offset[39:27] == 0 && offset[6:0] == 0;
  endfunction

  function automatic void take_address();
    int id;
    int dest;
    bit matched;

    id = int'(axi_arid);
    if (burst_busy[id])
      fail($sformatf("axi_arid %0d issued while its earlier burst is outstanding", id));
    if (axi_araddr[6:0] != 0)
      fail($sformatf("axi_araddr 0x%010h is not 128-byte aligned", axi_araddr));
    if (32'(axi_araddr[11:0]) + 127 > 4095)
      fail($sformatf("burst at 0x%010h crosses a 4 KB boundary", axi_araddr));

    matched = base_matches(base_now, axi_araddr, dest);
    if (!matched && base_ambiguous)
      matched = base_matches(base_alt, axi_araddr, dest);
    if (!matched)
      fail($sformatf("axi_araddr 0x%010h is not FEATURE_BASE 0x%010h plus a destination times 128",
                     axi_araddr, base_now));
    if (!dest_pending.exists(dest) || dest_pending[dest] == 0)
      fail($sformatf("burst for destination %0d (0x%010h), which no edge in the engine needs", dest, axi_araddr));
    if (!line_value.exists(line_key(mem_layer, axi_araddr)))
      fail($sformatf("bench error: no row at 0x%010h in layer %0d", axi_araddr, mem_layer));

    burst_busy[id] = 1;
    burst_dest[id] = dest;
    burst_layer[id] = mem_layer;
    burst_beats[id] = 0;
    burst_failed[id] = 0;
    dest_bursts[dest] = dest_bursts.exists(dest) ? dest_bursts[dest] + 1 : 1;
    count_misses++;
  endfunction

  function automatic void take_data_beat();
    int id;
    int dest;

    id = int'(axi_rid);
    if (!burst_busy[id])
      fail($sformatf("bench error: R beat for ID %0d with no burst", id));
    burst_beats[id]++;
    if (axi_rresp != 0)
      burst_failed[id] = 1;
    if (axi_rlast != (burst_beats[id] == 4))
      fail("bench error: axi_rlast out of place");
    if (burst_beats[id] == 4) begin
      dest = burst_dest[id];
      if (burst_failed[id]) begin
        dest_failed_at[dest] = cycle;
        count_fill_errors++;
      end
      else begin
        dest_good_at[dest] = cycle;
        dest_good_layer[dest] = burst_layer[id];
      end
      burst_busy[id] = 0;
    end
  endfunction

  function automatic string stall_report();
    string text;
    int    oldest;
    int    outstanding;

    oldest = -1;
    foreach (pending_index[id]) begin
      if (oldest < 0 || pending_taken[id] < pending_taken[oldest])
        oldest = id;
    end
    outstanding = 0;
    foreach (burst_busy[id])
      outstanding += burst_busy[id];
    text = $sformatf("no transfer for %0d cycles: %0d edges in the engine", stall_limit, pending_total);
    if (oldest >= 0)
      text = {text, $sformatf(", oldest %s", edge_text(oldest))};
    return {text, $sformatf(", %0d bursts outstanding, edge_valid %b edge_ready %b src_valid %b src_ready %b score_valid %b axi_arvalid %b axi_rvalid %b axi_rready %b",
                            outstanding, edge_valid, edge_ready, src_valid, src_ready, score_valid,
                            axi_arvalid, axi_rvalid, axi_rready)};
  endfunction

  // sampled on the rising edge, before the engine's registers move
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (checks_on)
        abandon_all();
      edge_fire = 0;
      src_fire = 0;
      score_fire = 0;
    end
    else begin
      cycle++;
      edge_fire = edge_valid && edge_ready;
      src_fire = src_valid && src_ready;
      score_fire = score_valid && score_ready;
      ar_fire = axi_arvalid && axi_arready;
      r_fire = axi_rvalid && axi_rready;

      if (trace && (edge_fire || src_fire || score_fire || ar_fire || r_fire))
        $display("%0d: edge %b %h src %b score %b %h ar %b %h %h r %b %h %h %b",
                 cycle, edge_fire, edge_data, src_fire, score_fire, score_data,
                 ar_fire, axi_arid, axi_araddr, r_fire, axi_rid, axi_rresp, axi_rlast);
      if (checks_on) begin
        if (r_fire)
          take_data_beat();
        if (ar_fire)
          take_address();
        if (src_fire)
          take_row_beat();
        if (edge_fire)
          take_edge();
        if (score_fire)
          take_score();
      end

      if (edge_fire || src_fire || score_fire || ar_fire || r_fire || pending_total == 0)
        last_progress = cycle;
      if (checks_on && cycle - last_progress > longint'(stall_limit))
        fail(stall_report());
    end
  end

  // ============================================================================
  // Test steps
  // ============================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic set_base(input logic [39:0] base);
    reg_write(FEATURE_BASE_LO, base[31:0]);
    reg_write(FEATURE_BASE_HI, {24'h0, base[39:32]});
    base_now = {base[39:7], 7'h0};
    base_ambiguous = 0;
  endtask

  task automatic set_enable(input bit enable);
    if (enable)
      enable_off = 0;
    reg_write(CTRL, {31'h0, enable});
    if (!enable) begin
      wait_cycles(2);
      enable_off = 1;
    end
  endtask

  task automatic configure(input int layer);
    set_base(layer_base[layer]);
    set_enable(1);
  endtask

  // start a layer whose first source opens a new run (after reset or flush)
  task automatic start_layer(input int layer);
    if (edge_next != edge_stop || edge_shown)
      fail("bench error: layer started while edges are still shown");
    edge_next = layer_edge_first[layer];
    edge_stop = layer_edge_first[layer];

    // rows of the last layer may still be waiting for a free row register
    if (row_next == row_stop && row_beat == 0)
      row_next = layer_row_first[layer];
    else if (row_stop != layer_row_first[layer])
      fail("bench error: layer started while rows of another layer are still shown");
    row_stop = layer_row_first[layer] + layer_row_count[layer];
  endtask

  task automatic send_edges(input int count);
    edge_stop += count;
  endtask

  task automatic send_rest(input int layer);
    edge_stop = layer_edge_first[layer] + layer_edge_count[layer];
  endtask

  task automatic wait_taken();
    wait (edge_next == edge_stop && !edge_shown);
    @(posedge clk);
  endtask

  task automatic drain();
    wait_taken();
    wait (pending_total == 0);
    @(posedge clk);
  endtask

  function automatic void note_flush();
    epoch++;
    run_open = 0;
    dest_seen.delete();
    invalid_at = cycle;
  endfunction

  task automatic flush(input string what);
    logic [31:0] value;
    int polls;

    note_flush();
    reg_write(CTRL, 32'h3);
    polls = 0;
    do begin
      reg_read(CTRL, value);
      polls++;
      if (polls > 400)
        fail($sformatf("%s: flush still running after %0d polls", what, polls));
    end while (value[1]);
    if (value !== 32'h1)
      fail($sformatf("%s: CTRL reads 0x%08h after the flush, expected 0x00000001", what, value));
  endtask

  // a layer in full, with the streams at the current settings
  task automatic run_layer(input int layer);
    start_layer(layer);
    send_rest(layer);
    drain();
  endtask

  task automatic check_counters(input string what);
    logic [31:0] edges;
    logic [31:0] hits;
    logic [31:0] merges;
    logic [31:0] misses;

    reg_expect(EDGES, 32'(count_edges), {what, ", EDGES"});
    reg_expect(SCORES, 32'(count_scores), {what, ", SCORES"});
    reg_expect(MISSES, 32'(count_misses), {what, ", MISSES"});
    reg_expect(FILL_ERRORS, 32'(count_fill_errors), {what, ", FILL_ERRORS"});
    reg_read(EDGES, edges);
    reg_read(HITS, hits);
    reg_read(MERGES, merges);
    reg_read(MISSES, misses);
    if (hits + merges + misses != edges)
      fail($sformatf("%s: HITS %0d + MERGES %0d + MISSES %0d is not EDGES %0d", what, hits, merges, misses, edges));
  endtask

  task automatic clear_counters();
    reg_write(EDGES, 0);
    reg_write(SCORES, 0);
    reg_write(HITS, 0);
    reg_write(MERGES, 0);
    reg_write(MISSES, 0);
    reg_write(FILL_ERRORS, 0);
    count_edges = 0;
    count_scores = 0;
    count_misses = 0;
    count_fill_errors = 0;
  endtask

  task automatic check_idle(input string what);
    reg_expect(STATUS, 32'h0, {what, ", STATUS"});
  endtask

  task automatic stream_defaults();
    edge_gap_pct = 0;
    edge_interval = 0;
    row_gap_pct = 0;
    score_ready_pct = 100;
    score_block = 0;
    ar_ready_pct = 100;
    fill_min = 4;
    fill_max = 12;
    r_gap_pct = 0;
    interleave = 1;
    error_pct = 0;
    hold_ar = 0;
    hold_r = 0;
  endtask

  task automatic stream_random(input bit fast);
    edge_gap_pct = random_between(0, 60);
    row_gap_pct = random_between(0, 60);
    score_ready_pct = random_between(30, 100);
    ar_ready_pct = random_between(30, 100);
    r_gap_pct = random_between(0, 50);
    interleave = chance(80);
    if (fast) begin
      fill_min = 1;
      fill_max = 3;
    end
    else begin
      fill_min = random_between(5, 40);
      fill_max = fill_min + random_between(0, 160);
    end
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // both resets from power-up; the engine is not judged before they act
  task automatic power_on_reset(input real length_ns);
    #1.3;
    rst_n = 0;
    reg_rst_n = 0;
    checks_on = 1;
    abandon_all();
    #(length_ns);
    rst_n = 1;
    reg_rst_n = 1;
    wait_reg_cycles(2);
  endtask

  // ============================================================================
  // Tests
  // ============================================================================

  string       test_name = "";
  string       fill_name = "";
  int unsigned seed = 1;
  real         time_limit_us = 400.0;

  `include "tb_tests.svh"

  // ============================================================================
  // Run control
  // ============================================================================

  initial begin
    string data_name;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fill=%s", fill_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    trace = $test$plusargs("trace");
    random_seed(seed);

    clk_high_ns = real'($rtoi(clk_period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    clk_low_ns = real'($rtoi(clk_period_ns * 1000.0 + 0.5)) / 1000.0 - clk_high_ns;
    reg_phase_ns = real'(random_between(0, 9999)) / 1000.0;

    data_name = test_name;
    if (test_name == "random")
      data_name = {"random_", fill_name == "" ? "fast" : fill_name};
    else if (test_name == "compute_reset" || test_name == "register_reset" || test_name == "both_resets")
      data_name = "resets";
    else if (test_name == "partial" || test_name == "idle")
      data_name = "workload";
    load_data({"tests/cases/bench/", data_name, ".hex"});

    $display("run %s seed %0d, clk %0.3f ns, data %s", test_name, seed, clk_period_ns, data_name);
    clocks_on = 1;
    run_test(test_name);

    $display("FIGURE cycles %0d", cycle);
    $display("%0d edges scored, %0d with FILL_ERROR, %0d with REPLAYED", scored.size(),
             count_error_scores, count_replayed);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  initial begin
    void'($value$plusargs("limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    fail($sformatf("run exceeded its limit of %0.1f us", time_limit_us));
  end

endmodule
