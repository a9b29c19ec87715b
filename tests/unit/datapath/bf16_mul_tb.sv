// ==============================================================================
// bf16_mul_tb.sv    bf16_mul against the model's product vectors
// ==============================================================================

module bf16_mul_tb;

  arith_bench #(
    .UNIT ("bf16_mul")
  ) bench ();

endmodule
