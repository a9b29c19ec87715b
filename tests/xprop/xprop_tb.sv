// ==============================================================================
// xprop_tb.sv    control outputs from an unknown start through resets
// ==============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int  EDGES = 6;

  // ============================================================================
  // Clocks and resets
  // ============================================================================

  // The resets start unknown, as the rest of the design does.
  real  clk_period_ns = 0.943;
  real  reg_phase_ns = 3.7;
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 'x;
  logic reg_rst_n = 'x;

  always #(clk_period_ns / 2) clk = ~clk;

  initial begin
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // ============================================================================
  // Engine
  // ============================================================================

  // Data inputs are unknown whenever their valid or request is low.
  logic         edge_valid = 0;
  logic         edge_ready;
  logic [63:0]  edge_data = 'x;
  logic         src_valid = 0;
  logic         src_ready;
  logic [255:0] src_data = 'x;
  logic         axi_arvalid;
  logic         axi_arready = 0;
  logic [2:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic         axi_rvalid = 0;
  logic         axi_rready;
  logic [2:0]   axi_rid = 'x;
  logic [255:0] axi_rdata = 'x;
  logic [1:0]   axi_rresp = 'x;
  logic         axi_rlast = 'x;
  logic         score_valid;
  logic         score_ready = 0;
  logic [63:0]  score_data;
  logic         reg_req = 0;
  logic         reg_we = 'x;
  logic [5:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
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
    .scan_en     (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // ============================================================================
  // Samples
  // ============================================================================

  // Every control output is printed at each falling edge of clk once both
  // resets have been applied, in the order of the header line.
  bit     sampling = 0;
  longint samples = 0;
  longint scores = 0;

  always @(negedge clk) begin
    if (sampling) begin
      $display("sample %0.3f %b%b%b%b%b%b", $realtime, edge_ready, src_ready, axi_arvalid,
               axi_rready, score_valid, reg_ack);
      samples++;
    end
  end

  always @(posedge clk) begin
    if (score_valid === 1'b1 && score_ready === 1'b1)
      scores++;
  end

  // ============================================================================
  // Far side of the AXI port
  // ============================================================================

  // Each burst is answered with four known beats, a few cycles after its
  // address was taken.
  logic [2:0] burst_id [$];

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1)
      burst_id.delete();
    else if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
      burst_id.push_back(axi_arid);
  end

  initial begin
    forever begin
      @(posedge clk);
      if (burst_id.size() != 0 && rst_n === 1'b1) begin
        logic [2:0] id;
        id = burst_id.pop_front();
        repeat (3) @(posedge clk);
        for (int beat = 0; beat < 4; beat++) begin
          #0.1;
          axi_rvalid = 1;
          axi_rid = id;
          axi_rdata = {8{$urandom}};
          axi_rresp = 2'b00;
          axi_rlast = beat == 3;
          do @(posedge clk); while (axi_rready !== 1'b1 && rst_n === 1'b1);
          if (rst_n !== 1'b1)
            break;
        end
        #0.1;
        axi_rvalid = 0;
        axi_rid = 'x;
        axi_rdata = 'x;
        axi_rresp = 'x;
        axi_rlast = 'x;
      end
    end
  end

  // ============================================================================
  // Host actions
  // ============================================================================

  string  phase_name = "";
  longint phase_scores = 0;

  // Each phase ends with the number of scores sent in it.
  task automatic phase(input string name);
    if (phase_name != "")
      $display("scores %s %0d", phase_name, scores - phase_scores);
    phase_name = name;
    phase_scores = scores;
    $display("phase %s %0.3f", name, $realtime);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // A handshake that does not finish within 50 reg_clk cycles is left, so
  // that an unknown acknowledge ends the run rather than hanging it.
  task automatic reg_access(input bit we, input logic [5:0] addr, input logic [31:0] wdata);
    @(posedge reg_clk);
    #1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1;
    for (int cycle = 0; cycle < 50 && reg_ack !== 1'b1; cycle++)
      @(posedge reg_clk);
    #1;
    reg_req = 0;
    for (int cycle = 0; cycle < 50 && reg_ack !== 1'b0; cycle++)
      @(posedge reg_clk);
    #1;
    reg_we = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic send_row();
    for (int beat = 0; beat < 4; beat++) begin
      src_valid = 1;
      src_data = {8{$urandom}};
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(posedge clk);
        if (src_ready === 1'b1)
          break;
      end
      #0.1;
    end
    src_valid = 0;
    src_data = 'x;
  endtask

  // Edges of source 5 to four destinations, the first two repeated, so that
  // misses, a merge and hits all occur.
  task automatic send_edges();
    for (int index = 0; index < EDGES; index++) begin
      edge_valid = 1;
      edge_data = {20'd5, 20'(100 + index % 4), 24'(index)};
      for (int cycle = 0; cycle < 400; cycle++) begin
        @(posedge clk);
        if (edge_ready === 1'b1)
          break;
      end
      #0.1;
    end
    edge_valid = 0;
    edge_data = 'x;
  endtask

  task automatic traffic();
    score_ready = 1;
    axi_arready = 1;
    reg_access(1, 6'h00, 32'h1);
    fork
      send_row();
      send_edges();
    join
    wait_clk(300);
    reg_access(0, 6'h09, 'x);
  endtask

  // ============================================================================
  // Run
  // ============================================================================

  string order = "together";

  initial begin
    void'($value$plusargs("order=%s", order));
    $display("xprop order %s, %0d edges a phase, resets of %0.1f ns, outputs %s", order, EDGES, RESET_NS,
             "edge_ready src_ready axi_arvalid axi_rready score_valid reg_ack");

    // First resets, from the unknown start. They overlap, because a domain
    // that leaves reset while the other has never been reset may take its
    // unknown handshake as a request.
    #2.3;
    case (order)
      "together": begin
        rst_n = 0;
        reg_rst_n = 0;
        #(RESET_NS);
        rst_n = 1;
        reg_rst_n = 1;
      end
      "compute_first": begin
        rst_n = 0;
        #(RESET_NS / 2);
        reg_rst_n = 0;
        #(RESET_NS / 2);
        rst_n = 1;
        #(RESET_NS / 2);
        reg_rst_n = 1;
      end
      "register_first": begin
        reg_rst_n = 0;
        #(RESET_NS / 2);
        rst_n = 0;
        #(RESET_NS / 2);
        reg_rst_n = 1;
        #(RESET_NS / 2);
        rst_n = 1;
      end
      default: $fatal(1, "unknown +order=%s", order);
    endcase
    phase("released");
    sampling = 1;

    wait_clk(20);
    phase("traffic");
    traffic();

    // each reset alone, in traffic, then both together
    phase("compute_reset");
    fork
      traffic();
      begin
        wait_clk(30);
        rst_n = 0;
        #(RESET_NS);
        rst_n = 1;
      end
    join
    phase("register_reset");
    fork
      traffic();
      begin
        wait_clk(10);
        reg_rst_n = 0;
        #(RESET_NS);
        reg_rst_n = 1;
      end
    join
    phase("both_resets");
    rst_n = 0;
    reg_rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    reg_rst_n = 1;
    traffic();
    phase("end");

    $display("xprop done %0d samples, %0d scores", samples, scores);
    $finish;
  end

  initial begin
    #50us;
    $display("xprop time limit");
    $finish;
  end

endmodule
