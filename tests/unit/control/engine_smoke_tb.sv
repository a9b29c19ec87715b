// ==============================================================================
// engine_smoke_tb.sv   smoke test of the whole engine
// ==============================================================================

`timescale 1ps / 1ps

module engine_smoke_tb;

  // ------------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------------

  localparam int MAX_EDGES        = 1024;
  localparam int MAX_BEATS        = 4096;
  localparam int MAX_DESTINATIONS = 128;
  localparam int MAX_LAYERS       = 4;
  localparam int WATCHDOG_CYCLES  = 200000;

  logic [63:0]  edge_words [MAX_EDGES];
  logic [31:0]  expected [MAX_EDGES];
  logic         first_use [MAX_EDGES];
  logic [255:0] row_beats [MAX_BEATS];
  logic [19:0]  destinations [MAX_DESTINATIONS];
  logic [255:0] line_beats [4 * MAX_DESTINATIONS];
  logic [39:0]  meta [6 + MAX_LAYERS];

  logic [39:0]  feature_base;
  int           layer_count;
  int           edge_count;
  int           beat_count;
  int           destination_count;
  logic [19:0]  failing_destination;
  int           layer_edges [MAX_LAYERS];
  int           line_of [logic [19:0]];
  string        case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/edges.hex"}, edge_words);
    $readmemh({case_dir, "/scores.hex"}, expected);
    $readmemh({case_dir, "/first.hex"}, first_use);
    $readmemh({case_dir, "/rows.hex"}, row_beats);
    $readmemh({case_dir, "/destinations.hex"}, destinations);
    $readmemh({case_dir, "/lines.hex"}, line_beats);
    $readmemh({case_dir, "/meta.hex"}, meta);
    feature_base        = meta[0];
    layer_count         = int'(meta[1]);
    edge_count          = int'(meta[2]);
    beat_count          = int'(meta[3]);
    destination_count   = int'(meta[4]);
    failing_destination = meta[5][19:0];
    for (int layer = 0; layer < layer_count; layer++) begin
      layer_edges[layer] = int'(meta[6 + layer]);
    end
    for (int index = 0; index < destination_count; index++) begin
      line_of[destinations[index]] = index;
    end
  end

  // ------------------------------------------------------------------------------
  // Clocks and ports
  // ------------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  longint       cycle = 0;

  always begin
    #472 clk = 1'b1;
    #471 clk = 1'b0;
  end

  always begin
    #5000 reg_clk = !reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         edge_valid = 1'b0;
  logic         edge_ready;
  logic [63:0]  edge_data = '0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [255:0] src_data = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [2:0]   axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         score_valid;
  logic         score_ready = 1'b0;
  logic [63:0]  score_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  sddmm_engine dut (.*);

  // ------------------------------------------------------------------------------
  // Register host
  // ------------------------------------------------------------------------------

  task automatic register_access(input logic write, input logic [5:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do begin
      @(posedge reg_clk);
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic register_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [5:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // ------------------------------------------------------------------------------
  // Stream settings
  // ------------------------------------------------------------------------------

  int edge_gap_percent    = 20;
  int score_stall_percent = 25;
  int ar_stall_percent    = 30;
  int fill_min            = 1;
  int fill_max            = 30;
  bit failure_pending     = 1'b1;

  initial begin
    void'($value$plusargs("fill_min=%d", fill_min));
    void'($value$plusargs("fill_max=%d", fill_max));
  end

  // ------------------------------------------------------------------------------
  // Source rows
  // ------------------------------------------------------------------------------

  int row_beat = 0;

  always @(posedge clk) begin
    automatic int next = row_beat;
    if (src_valid && src_ready) begin
      next = row_beat + 1;
      src_valid <= 1'b0;
    end
    row_beat <= next;
    if (rst_n && (!src_valid || src_ready) && (next < beat_count)) begin
      src_valid <= 1'b1;
      src_data  <= row_beats[next];
    end
  end

  // ------------------------------------------------------------------------------
  // Edges
  // ------------------------------------------------------------------------------

  int edge_next = 0;
  int edge_limit = 0;

  always @(posedge clk) begin
    automatic int next = edge_next;
    if (edge_valid && edge_ready) begin
      next = edge_next + 1;
      edge_valid <= 1'b0;
    end
    edge_next <= next;
    if (rst_n && (!edge_valid || edge_ready) && (next < edge_limit)) begin
      if ($urandom_range(99) >= edge_gap_percent) begin
        edge_valid <= 1'b1;
        edge_data  <= edge_words[next];
      end
    end
  end

  // ------------------------------------------------------------------------------
  // AXI memory
  // ------------------------------------------------------------------------------

  bit          burst_live [8];
  int          burst_line [8];
  int          burst_beat [8];
  longint      burst_ready_at [8];
  bit          burst_error [8];
  int          bursts_issued = 0;

  always @(posedge clk) begin
    automatic int choice = -1;
    automatic int count = 0;

    // address
    if (axi_arvalid && axi_arready) begin
      automatic logic [39:0] offset = axi_araddr - feature_base;
      automatic logic [19:0] destination = offset[26:7];
      if (burst_live[axi_arid]) begin
        $fatal(1, "AR with ID %0d already outstanding", axi_arid);
      end
      if (offset[6:0] != 0 || offset[39:27] != 0 || !line_of.exists(destination)) begin
        $fatal(1, "AR to unexpected address %h", axi_araddr);
      end
      burst_live[axi_arid]     = 1'b1;
      burst_line[axi_arid]     = line_of[destination];
      burst_beat[axi_arid]     = 0;
      burst_ready_at[axi_arid] = cycle + longint'($urandom_range(fill_max, fill_min));
      burst_error[axi_arid]    = failure_pending && (destination == failing_destination);
      if (burst_error[axi_arid]) begin
        failure_pending = 1'b0;
      end
      bursts_issued++;
    end
    axi_arready <= $urandom_range(99) >= ar_stall_percent;

    // data, interleaved between IDs
    if (axi_rvalid && axi_rready) begin
      burst_beat[axi_rid]++;
      if (burst_beat[axi_rid] == 4) begin
        burst_live[axi_rid] = 1'b0;
      end
      axi_rvalid <= 1'b0;
    end
    if (!axi_rvalid || axi_rready) begin
      for (int id = 0; id < 8; id++) begin
        if (burst_live[id] && (burst_ready_at[id] <= cycle)) begin
          count++;
          if ($urandom_range(count - 1) == 0) begin
            choice = id;
          end
        end
      end
      if (choice >= 0 && $urandom_range(99) >= 10) begin
        axi_rvalid <= 1'b1;
        axi_rid    <= 3'(choice);
        axi_rdata  <= line_beats[4 * burst_line[choice] + burst_beat[choice]];
        axi_rresp  <= (burst_error[choice] && burst_beat[choice] == 1) ? 2'b10 : 2'b00;
        axi_rlast  <= burst_beat[choice] == 3;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Scores
  // ------------------------------------------------------------------------------

  bit     seen [MAX_EDGES];
  int     scores_received = 0;
  int     fill_errors = 0;
  longint score_cycle [MAX_EDGES];

  always @(posedge clk) begin
    score_ready <= $urandom_range(99) >= score_stall_percent;
    if (score_valid && score_ready) begin
      automatic logic [31:0] score = score_data[31:0];
      automatic int          id = int'(score_data[55:32]);
      automatic logic [7:0]  flags = score_data[63:56];
      automatic logic [19:0] destination = edge_words[id][43:24];
      if (id >= edge_count || seen[id]) begin
        $fatal(1, "score for unexpected or repeated edge %0d", id);
      end
      if (flags[7:2] != 0) begin
        $fatal(1, "edge %0d: reserved flags %b", id, flags);
      end
      if (first_use[id] && !flags[1]) begin
        $fatal(1, "edge %0d: first use of its destination without REPLAYED", id);
      end
      if (flags[0]) begin
        if (destination != failing_destination || score != 32'h7FC00000 || !flags[1]) begin
          $fatal(1, "edge %0d: unexpected fill error, score %h flags %b", id, score, flags);
        end
        fill_errors++;
      end else if (score != expected[id]) begin
        $fatal(1, "edge %0d: score %h, model %h", id, score, expected[id]);
      end
      seen[id]                = 1'b1;
      score_cycle[scores_received] = cycle;
      scores_received++;
    end
  end

  // ------------------------------------------------------------------------------
  // Root clock gates
  // ------------------------------------------------------------------------------

  // A root gate that is closed while its registers change state loses the
  // change, so each enable flop must be set whenever its domain has work.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (dut.u_bank_array.chip_enable[bank] && !dut.u_clock_root.bank_enable[bank]) begin
          $fatal(1, "bank %0d accessed behind a closed gate", bank);
        end
      end
      if ((dut.lane_valid || dut.lanes_busy) && !dut.u_clock_root.lanes_enable) begin
        $fatal(1, "lane data behind a closed gate");
      end
      if ((dut.lookup_valid || dut.any_live || dut.fill_busy || axi_arvalid || axi_rvalid) && !dut.u_clock_root.miss_enable) begin
        $fatal(1, "miss work behind a closed gate");
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------------

  task automatic wait_scores(input int count);
    longint start = cycle;
    while (scores_received < count) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG_CYCLES) begin
        $fatal(1, "watchdog: %0d of %0d scores", scores_received, count);
      end
    end
  endtask

  task automatic check_register(input logic [5:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    register_read(address, data);
    if (data != value) begin
      $fatal(1, "%s reads %h, expected %h", name, data, value);
    end
  endtask

  task automatic flush();
    logic [31:0] data;
    register_write(6'h00, 32'h3);
    do begin
      register_read(6'h00, data);
    end while (data[1]);
  endtask

  initial begin
    automatic int     layer_start = 0;
    automatic int     measured_first;
    automatic real    cycles_per_edge;
    automatic logic [31:0] hits;
    automatic logic [31:0] merges;
    automatic logic [31:0] misses;

    // no transfer is offered or accepted while the compute reset is asserted
    #1;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #1;
    if ({edge_ready, src_ready, score_valid, axi_arvalid, axi_rready} !== 5'b0) begin
      $fatal(1, "stream handshake outputs not low in reset");
    end
    repeat (10) @(posedge reg_clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    if ($isunknown({edge_ready, src_ready, score_valid, axi_arvalid, axi_rready, reg_ack})) begin
      $fatal(1, "control output unknown after reset");
    end

    register_write(6'h02, feature_base[31:0]);
    register_write(6'h03, {24'h0, feature_base[39:32]});
    check_register(6'h02, {feature_base[31:7], 7'h0}, "FEATURE_BASE_LO");
    register_write(6'h00, 32'h1);

    for (int layer = 0; layer < layer_count; layer++) begin
      if (layer == layer_count - 1) begin
        edge_gap_percent    = 0;
        score_stall_percent = 0;
      end
      edge_limit = layer_start + layer_edges[layer];
      wait_scores(edge_limit);
      check_register(6'h08, 32'(layer_edges[layer]), "EDGES");
      check_register(6'h09, 32'(layer_edges[layer]), "SCORES");
      register_read(6'h0A, hits);
      register_read(6'h0B, merges);
      register_read(6'h0C, misses);
      if (hits + merges + misses != 32'(layer_edges[layer])) begin
        $fatal(1, "layer %0d: %0d hits, %0d merges, %0d misses for %0d edges", layer, hits, merges, misses, layer_edges[layer]);
      end
      $display("layer %0d: %0d edges, %0d hits, %0d merges, %0d misses", layer, layer_edges[layer], hits, merges, misses);
      check_register(6'h01, 32'h0, "STATUS");
      for (int address = 8; address < 14; address++) begin
        register_write(6'(address), 32'h0);
      end
      flush();
      layer_start = edge_limit;
    end

    // the steady part of the last layer, after its first fetches
    measured_first  = edge_count - layer_edges[layer_count - 1] + 64;
    cycles_per_edge = real'(score_cycle[edge_count - 1] - score_cycle[measured_first]) / real'(edge_count - 1 - measured_first);
    $display("FIGURE cycles_per_edge %0.3f", cycles_per_edge);
    if (cycles_per_edge > 8.0) begin
      $fatal(1, "sustained hits take %0.3f cycles per edge", cycles_per_edge);
    end
    if (fill_errors == 0) begin
      $fatal(1, "the failed burst reached no edge");
    end
    $display("%0d scores, %0d with a fill error, %0d bursts", scores_received, fill_errors, bursts_issued);
    $display("SMOKE PASS");
    $finish;
  end

endmodule
