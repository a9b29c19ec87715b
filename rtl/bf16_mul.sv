// ==============================================================================
// bf16_mul.sv    two-stage exact BF16 product in FP32
// ==============================================================================

module bf16_mul
  import sddmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  input  logic [WORD_INDEX_BITS-1:0] in_word,
  input  logic [15:0]                a,
  input  logic [15:0]                b,
  output logic                       out_valid,
  output logic [WORD_INDEX_BITS-1:0] out_word,
  output logic [31:0]                product
);

  // leading zeros of a significand by a small tree, 7 for a zero input
  function automatic logic [2:0] leading_zeros_8(logic [7:0] value);
    logic [3:0] zero_2;
    logic [3:0] count_2;
    logic [3:0] count_4;
    for (int group = 0; group < 4; group++) begin
      zero_2[group]  = ~(value[2*group+1] | value[2*group]);
      count_2[group] = ~value[2*group+1];
    end
    for (int group = 0; group < 2; group++) begin
      count_4[2*group+:2] = zero_2[2*group+1] ? {1'b1, count_2[2*group]} : {1'b0, count_2[2*group+1]};
    end
    return (zero_2[3] & zero_2[2]) ? {1'b1, count_4[1:0]} : {1'b0, count_4[3:2]};
  endfunction

  // ----------------------------------------------------------------------------
  // Stage 1: classify, multiply significands, form the exponent
  // ----------------------------------------------------------------------------

  logic [7:0] a_exponent;
  logic [7:0] b_exponent;
  logic [6:0] a_fraction;
  logic [6:0] b_fraction;
  logic       a_zero;
  logic       b_zero;
  logic       a_infinite;
  logic       b_infinite;
  logic       a_nan;
  logic       b_nan;

  assign a_exponent = a[14:7];
  assign b_exponent = b[14:7];
  assign a_fraction = a[6:0];
  assign b_fraction = b[6:0];

  assign a_zero     = a[14:0] == 15'd0;
  assign b_zero     = b[14:0] == 15'd0;
  assign a_infinite = (&a_exponent) & (a_fraction == 7'd0);
  assign b_infinite = (&b_exponent) & (b_fraction == 7'd0);
  assign a_nan      = (&a_exponent) & (a_fraction != 7'd0);
  assign b_nan      = (&b_exponent) & (b_fraction != 7'd0);

  // a subnormal keeps its value, with no hidden bit and an exponent field of 1
  logic [7:0]  a_significand;
  logic [7:0]  b_significand;
  logic [7:0]  a_scale;
  logic [7:0]  b_scale;
  logic [15:0] significand_product;

  assign a_significand       = {a_exponent != 8'd0, a_fraction};
  assign b_significand       = {b_exponent != 8'd0, b_fraction};
  assign a_scale             = {a_exponent[7:1], a_exponent[0] | (a_exponent == 8'd0)};
  assign b_scale             = {b_exponent[7:1], b_exponent[0] | (b_exponent == 8'd0)};
  assign significand_product = a_significand * b_significand;

  // Shifting the product left by the operands' own leading zeros leaves its
  // top bit at 15 or 14. The exponent and its range checks for the first
  // case are formed here, beside the multiplier.
  logic [3:0] normal_shift;
  logic [9:0] exponent_high;
  logic       overflow_high;
  logic       overflow_low;
  logic       underflow_high;
  logic       underflow_low;

  assign normal_shift   = {1'b0, leading_zeros_8(a_significand)} + {1'b0, leading_zeros_8(b_significand)};
  assign exponent_high  = {2'd0, a_scale} + {2'd0, b_scale} - 10'd126 - {6'd0, normal_shift};
  assign overflow_high  = !exponent_high[9] & (exponent_high[8] | (&exponent_high[7:0]));
  assign overflow_low   = !exponent_high[9] & exponent_high[8];
  assign underflow_high = exponent_high[9] | (exponent_high == 10'd0);
  assign underflow_low  = exponent_high[9] | (exponent_high[8:1] == 8'd0);

  // stage 1 registers
  logic                       stage1_clk;
  logic                       stage1_valid;
  logic [WORD_INDEX_BITS-1:0] stage1_word;
  logic                       stage1_nan;
  logic                       stage1_infinite;
  logic                       stage1_zero;
  logic                       stage1_sign;
  logic [15:0]                stage1_product;
  logic [3:0]                 stage1_shift;
  logic [7:0]                 stage1_exponent;
  logic                       stage1_overflow_high;
  logic                       stage1_overflow_low;
  logic                       stage1_underflow_high;
  logic                       stage1_underflow_low;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  always_ff @(posedge stage1_clk) begin
    stage1_word           <= in_word;
    stage1_nan            <= a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
    stage1_infinite       <= a_infinite | b_infinite;
    stage1_zero           <= a_zero | b_zero;
    stage1_sign           <= a[15] ^ b[15];
    stage1_product        <= significand_product;
    stage1_shift          <= normal_shift;
    stage1_exponent       <= exponent_high[7:0];
    stage1_overflow_high  <= overflow_high;
    stage1_overflow_low   <= overflow_low;
    stage1_underflow_high <= underflow_high;
    stage1_underflow_low  <= underflow_low;
  end

  // ----------------------------------------------------------------------------
  // Stage 2: normalize, range checks, pack
  // ----------------------------------------------------------------------------

  logic [15:0] shifted_8;
  logic [15:0] shifted_4;
  logic [15:0] shifted_2;
  logic [15:0] shifted_1;
  logic        top_bit;
  logic [14:0] fraction;
  logic [7:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign shifted_8 = stage1_shift[3] ? {stage1_product[7:0], 8'd0} : stage1_product;
  assign shifted_4 = stage1_shift[2] ? {shifted_8[11:0], 4'd0} : shifted_8;
  assign shifted_2 = stage1_shift[1] ? {shifted_4[13:0], 2'd0} : shifted_4;
  assign shifted_1 = stage1_shift[0] ? {shifted_2[14:0], 1'd0} : shifted_2;

  // one more step where the top bit landed at 14
  assign top_bit   = shifted_1[15];
  assign fraction  = top_bit ? shifted_1[14:0] : {shifted_1[13:0], 1'b0};
  assign exponent  = top_bit ? stage1_exponent : stage1_exponent - 8'd1;
  assign overflow  = top_bit ? stage1_overflow_high : stage1_overflow_low;
  assign underflow = top_bit ? stage1_underflow_high : stage1_underflow_low;

  // bits 31:8 of the product
  logic [23:0] result;

  always_comb begin
    if (stage1_nan)
      result = 24'h7F_C000;
    else if (stage1_infinite)
      result = {stage1_sign, 8'hFF, 15'd0};
    else if (stage1_zero)
      result = {stage1_sign, 23'd0};
    else if (overflow)
      result = {stage1_sign, 8'hFF, 15'd0};
    else if (underflow)
      result = {stage1_sign, 23'd0};
    else
      result = {stage1_sign, exponent, fraction};
  end

  // output registers, without the low 8 fraction bits that are always zero
  logic        stage2_clk;
  logic [23:0] product_high;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    out_word     <= stage1_word;
    product_high <= result;
  end

  assign product = {product_high, 8'd0};

endmodule
