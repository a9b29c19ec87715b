// ==============================================================================
// scan_shift_tb.sv    shifts a stimulus through every scan chain
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 65536;

  // ============================================================================
  // Engine in shift mode
  // ============================================================================

  logic              clk = 0;
  logic              reg_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sddmm_engine dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .edge_valid  (1'b0),
    .edge_ready  (),
    .edge_data   ('0),
    .src_valid   (1'b0),
    .src_ready   (),
    .src_data    ('0),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_rid     ('0),
    .axi_rdata   ('0),
    .axi_rresp   ('0),
    .axi_rlast   (1'b0),
    .score_valid (),
    .score_ready (1'b0),
    .score_data  (),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================================
  // Shift
  // ============================================================================

  // Each 10 ns cycle samples scan_out 2 ns after the falling edge, then
  // drives the next scan_in bits, 3 ns ahead of the rising edge.
  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  string             stimulus_file;
  string             sdf_file;
  int                cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "shift needs +stimulus= and +cycles=");
    if (cycles > MAX_CYCLES)
      $fatal(1, "shift of %0d cycles is longer than %0d", cycles, MAX_CYCLES);
    if ($value$plusargs("sdf=%s", sdf_file))
      $sdf_annotate(sdf_file, dut);
    $readmemb(stimulus_file, stimulus);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      $display("shift %0d %b", cycle, scan_out);
      scan_in = stimulus[cycle];
      #3;
      clk = 1;
      reg_clk = 1;
      #5;
      clk = 0;
      reg_clk = 0;
    end
    $display("shift done %0d", cycles);
    $finish;
  end

endmodule
