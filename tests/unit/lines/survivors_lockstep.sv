// ==============================================================================
// survivors_lockstep.sv    unmutated and mutated engines in lockstep
// ==============================================================================

`timescale 1ns/1ps

// The testbench instantiates this module as its engine. The unmutated engine
// drives the testbench, and the mutant, built from a copy whose modules end in
// _mutant, only takes the same inputs.
module sddmm_engine
  import sddmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        edge_valid,
  output logic                        edge_ready,
  input  logic [EDGE_BITS-1:0]        edge_data,

  input  logic                        src_valid,
  output logic                        src_ready,
  input  logic [SOURCE_ROW_BEAT-1:0]  src_data,

  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [AXI_ID_BITS-1:0]      axi_arid,
  output logic [ADDRESS_BITS-1:0]     axi_araddr,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [AXI_ID_BITS-1:0]      axi_rid,
  input  logic [AXI_DATA_BITS-1:0]    axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,

  output logic                        score_valid,
  input  logic                        score_ready,
  output logic [SCORE_BITS-1:0]       score_data,

  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [REG_ADDRESS_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0]    reg_wdata,
  output logic                        reg_ack,
  output logic [REG_DATA_BITS-1:0]    reg_rdata,

  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // ============================================================================
  // Engines
  // ============================================================================

  logic                        mutant_edge_ready;
  logic                        mutant_src_ready;
  logic                        mutant_axi_arvalid;
  logic [AXI_ID_BITS-1:0]      mutant_axi_arid;
  logic [ADDRESS_BITS-1:0]     mutant_axi_araddr;
  logic                        mutant_axi_rready;
  logic                        mutant_score_valid;
  logic [SCORE_BITS-1:0]       mutant_score_data;
  logic                        mutant_reg_ack;
  logic [REG_DATA_BITS-1:0]    mutant_reg_rdata;
  logic [SCAN_CHAINS-1:0]      mutant_scan_out;

  sddmm_engine_reference u_reference (.*);

  sddmm_engine_mutant u_mutant (
    .edge_ready  (mutant_edge_ready),
    .src_ready   (mutant_src_ready),
    .axi_arvalid (mutant_axi_arvalid),
    .axi_arid    (mutant_axi_arid),
    .axi_araddr  (mutant_axi_araddr),
    .axi_rready  (mutant_axi_rready),
    .score_valid (mutant_score_valid),
    .score_data  (mutant_score_data),
    .reg_ack     (mutant_reg_ack),
    .reg_rdata   (mutant_reg_rdata),
    .scan_out    (mutant_scan_out),
    .*
  );

  // ============================================================================
  // Comparison
  // ============================================================================

  localparam int OUTPUTS = 11;

  typedef enum int {
    EDGE_READY, SRC_READY, AXI_ARVALID, AXI_RREADY, SCORE_VALID, REG_ACK,
    AXI_ARID, AXI_ARADDR, SCORE_DATA, REG_RDATA, SCAN_OUT
  } output_index_t;

  function automatic string output_name(int index);
    case (index)
      EDGE_READY:  return "edge_ready";
      SRC_READY:   return "src_ready";
      AXI_ARVALID: return "axi_arvalid";
      AXI_RREADY:  return "axi_rready";
      SCORE_VALID: return "score_valid";
      REG_ACK:     return "reg_ack";
      AXI_ARID:    return "axi_arid";
      AXI_ARADDR:  return "axi_araddr";
      SCORE_DATA:  return "score_data";
      REG_RDATA:   return "reg_rdata";
      default:     return "scan_out";
    endcase
  endfunction

  longint valid_differences [OUTPUTS];
  longint other_differences [OUTPUTS];
  longint reset_differences [OUTPUTS];
  longint samples = 0;

  int          first_valid_index = -1;
  real         first_valid_ns = 0.0;
  logic [63:0] first_valid_reference;
  logic [63:0] first_valid_mutant;
  int          first_other_index = -1;
  real         first_other_ns = 0.0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      valid_differences[index] = 0;
      other_differences[index] = 0;
      reset_differences[index] = 0;
    end
  end

  // An output is judged only after the reset of its own domain has been
  // asserted once, because both engines start from the simulator's initial
  // values, which the specification leaves undefined.
  bit compute_judged = 0;
  bit register_judged = 0;

  always @(negedge rst_n) begin
    compute_judged = 1;
  end

  always @(negedge reg_rst_n) begin
    register_judged = 1;
  end

  // A difference counts at a valid output when the output is a ready, valid
  // or acknowledge bit, or when either engine holds the data's qualifier at 1.
  // Other differences are also counted apart while the domain's reset input
  // is low.
  task automatic compare(input int index, input logic [63:0] reference, input logic [63:0] mutant,
                         input bit judged, input bit in_reset, input bit qualified);
    if (!judged || reference === mutant) begin
      return;
    end
    if (qualified) begin
      valid_differences[index]++;
      if (first_valid_index < 0) begin
        first_valid_index     = index;
        first_valid_ns        = $realtime;
        first_valid_reference = reference;
        first_valid_mutant    = mutant;
      end
    end else begin
      other_differences[index]++;
      if (in_reset) begin
        reset_differences[index]++;
      end
      if (first_other_index < 0) begin
        first_other_index = index;
        first_other_ns    = $realtime;
      end
    end
  endtask

  task automatic compare_all();
    samples++;

    // handshakes
    compare(EDGE_READY,  64'(edge_ready),  64'(mutant_edge_ready),  compute_judged,  !rst_n,     1'b1);
    compare(SRC_READY,   64'(src_ready),   64'(mutant_src_ready),   compute_judged,  !rst_n,     1'b1);
    compare(AXI_ARVALID, 64'(axi_arvalid), 64'(mutant_axi_arvalid), compute_judged,  !rst_n,     1'b1);
    compare(AXI_RREADY,  64'(axi_rready),  64'(mutant_axi_rready),  compute_judged,  !rst_n,     1'b1);
    compare(SCORE_VALID, 64'(score_valid), 64'(mutant_score_valid), compute_judged,  !rst_n,     1'b1);
    compare(REG_ACK,     64'(reg_ack),     64'(mutant_reg_ack),     register_judged, !reg_rst_n, 1'b1);

    // data under their qualifiers
    compare(AXI_ARID,    64'(axi_arid),    64'(mutant_axi_arid),    compute_judged,  !rst_n,     axi_arvalid | mutant_axi_arvalid);
    compare(AXI_ARADDR,  64'(axi_araddr),  64'(mutant_axi_araddr),  compute_judged,  !rst_n,     axi_arvalid | mutant_axi_arvalid);
    compare(SCORE_DATA,  64'(score_data),  64'(mutant_score_data),  compute_judged,  !rst_n,     score_valid | mutant_score_valid);
    compare(REG_RDATA,   64'(reg_rdata),   64'(mutant_reg_rdata),   register_judged, !reg_rst_n, reg_ack | mutant_reg_ack);
    compare(SCAN_OUT,    64'(scan_out),    64'(mutant_scan_out),    compute_judged,  !rst_n,     1'b0);
  endtask

  always @(posedge clk or negedge clk) begin
    compare_all();
  end

  always @(posedge reg_clk or negedge reg_clk) begin
    compare_all();
  end

  // ============================================================================
  // Counts
  // ============================================================================

  final begin
    longint valid_total;
    longint other_total;

    valid_total = 0;
    other_total = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      valid_total += valid_differences[index];
      other_total += other_differences[index];
      if (valid_differences[index] != 0 || other_differences[index] != 0) begin
        $display("LOCKSTEP output %s valid %0d other %0d in_reset %0d", output_name(index),
                 valid_differences[index], other_differences[index], reset_differences[index]);
      end
    end
    if (first_valid_index >= 0) begin
      $display("LOCKSTEP first valid difference %s at %0.3f ns: unmutated 0x%0h, mutant 0x%0h",
               output_name(first_valid_index), first_valid_ns, first_valid_reference, first_valid_mutant);
    end
    if (first_other_index >= 0) begin
      $display("LOCKSTEP first other difference %s at %0.3f ns", output_name(first_other_index), first_other_ns);
    end
    $display("LOCKSTEP samples %0d valid %0d other %0d", samples, valid_total, other_total);
  end

endmodule
