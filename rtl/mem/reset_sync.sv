// ==============================================================================
// reset_sync.sv    reset asserted at once, released after two edges
// ==============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  // These two are the only flops with an asynchronous reset, so synthesis
  // must map them to non-scan cells.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      rst_n_out   <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n_out   <= first_stage;
    end
  end

endmodule
