// ==============================================================================
// clock_root.sv   root clock gates and their enable flops
// ==============================================================================

module clock_root
  import sddmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             lanes_request,
  input  logic [BANKS-1:0] bank_request,
  input  logic             miss_request,

  output logic             lanes_clk,
  output logic [BANKS-1:0] bank_clk,
  output logic             miss_clk
);

  // ------------------------------------------------------------------------------
  // Enable flops
  // ------------------------------------------------------------------------------

  // Each request says that the registers behind the gate need the clock edge at
  // the end of the next cycle. The flops reset to 1 so that every gate is open
  // while the domain is in reset.
  logic             lanes_enable;
  logic [BANKS-1:0] bank_enable;
  logic             miss_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_enable <= 1'b1;
      bank_enable  <= {BANKS{1'b1}};
      miss_enable  <= 1'b1;
    end else begin
      lanes_enable <= lanes_request;
      bank_enable  <= bank_request;
      miss_enable  <= miss_request;
    end
  end

  // ------------------------------------------------------------------------------
  // Gates
  // ------------------------------------------------------------------------------

  clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_enable),
    .test_enable (test_enable),
    .gated_clk   (lanes_clk)
  );

  clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (bank_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[0])
  );

  clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (bank_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[1])
  );

  clock_gate u_bank2_gate (
    .clk         (clk),
    .enable      (bank_enable[2]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[2])
  );

  clock_gate u_bank3_gate (
    .clk         (clk),
    .enable      (bank_enable[3]),
    .test_enable (test_enable),
    .gated_clk   (bank_clk[3])
  );

  clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_enable),
    .test_enable (test_enable),
    .gated_clk   (miss_clk)
  );

endmodule
