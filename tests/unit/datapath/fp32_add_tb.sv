// ==============================================================================
// fp32_add_tb.sv    fp32_add against the model's sum vectors
// ==============================================================================

module fp32_add_tb;

  arith_bench #(
    .UNIT ("fp32_add")
  ) bench ();

endmodule
