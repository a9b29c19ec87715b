// ==============================================================================
// reset_sync_both.sv    both edges of a foreign reset into this clock
// ==============================================================================

module reset_sync_both (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  // The foreign reset is sampled as data, so its assertion also arrives on a
  // clock edge and never changes a flop of this domain between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      q           <= 1'b0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
