// ==============================================================================
// icg_cell.sv    behavioural model of the kit's clock gate cell
// ==============================================================================

// The kit's own model needs its timing-check nets driven, which a simulator
// without timing checks leaves floating, so the benches use this one instead.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
