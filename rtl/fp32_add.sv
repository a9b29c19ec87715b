// ==============================================================================
// fp32_add.sv    three-stage FP32 adder, nearest even, flush to zero
// ==============================================================================

module fp32_add
  import sddmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  input  logic [WORD_INDEX_BITS-1:0] in_word,
  input  logic [31:0]                a,
  input  logic [31:0]                b,
  output logic                       out_valid,
  output logic [WORD_INDEX_BITS-1:0] out_word,
  output logic [31:0]                sum
);

  // ----------------------------------------------------------------------------
  // Stage 1: classify, order by magnitude, align
  // ----------------------------------------------------------------------------

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [22:0] a_fraction;
  logic [22:0] b_fraction;
  logic        a_zero;
  logic        b_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_fraction = a[22:0];
  assign b_fraction = b[22:0];

  // subnormals count as zeros
  assign a_zero     = a_exponent == 8'd0;
  assign b_zero     = b_exponent == 8'd0;
  assign a_infinite = (&a_exponent) & (a_fraction == 23'd0);
  assign b_infinite = (&b_exponent) & (b_fraction == 23'd0);
  assign a_nan      = (&a_exponent) & (a_fraction != 23'd0);
  assign b_nan      = (&b_exponent) & (b_fraction != 23'd0);

  // special results
  logic special_nan;
  logic special_infinite;
  logic special_zero;
  logic special_sign;

  assign special_nan      = a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
  assign special_infinite = a_infinite | b_infinite;
  assign special_zero     = a_zero & b_zero;
  assign special_sign     = special_infinite ? (a_infinite ? a[31] : b[31]) : (a[31] & b[31]);

  // order by magnitude
  logic        swap;
  logic        big_sign;
  logic [7:0]  big_exponent;
  logic [22:0] big_fraction;
  logic        small_zero;
  logic [22:0] small_fraction;
  logic [23:0] small_significand;

  assign swap              = b[30:0] > a[30:0];
  assign big_sign          = swap ? b[31] : a[31];
  assign big_exponent      = swap ? b_exponent : a_exponent;
  assign big_fraction      = swap ? b_fraction : a_fraction;
  assign small_zero        = swap ? a_zero : b_zero;
  assign small_fraction    = swap ? a_fraction : b_fraction;
  assign small_significand = small_zero ? 24'd0 : {1'b1, small_fraction};

  // The distance follows from the exponents alone, which settle well before
  // the full magnitude compare, since equal exponents need no shift.
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] difference;
  logic [4:0] shift;

  assign a_minus_b  = a_exponent - b_exponent;
  assign b_minus_a  = b_exponent - a_exponent;
  assign difference = (b_exponent > a_exponent) ? b_minus_a : a_minus_b;
  assign shift      = (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];

  // align the smaller operand, guard, round and sticky below it
  logic [26:0] align_16;
  logic [26:0] align_8;
  logic [26:0] align_4;
  logic [26:0] align_2;
  logic [26:0] align_1;
  logic        sticky_16;
  logic        sticky_8;
  logic        sticky_4;
  logic        sticky_2;
  logic        sticky_1;
  logic [26:0] aligned_small;

  assign align_16  = shift[4] ? {16'd0, small_significand[23:13]} : {small_significand, 3'd0};
  assign sticky_16 = shift[4] & (small_significand[12:0] != 13'd0);
  assign align_8   = shift[3] ? {8'd0, align_16[26:8]} : align_16;
  assign sticky_8  = sticky_16 | (shift[3] & (align_16[7:0] != 8'd0));
  assign align_4   = shift[2] ? {4'd0, align_8[26:4]} : align_8;
  assign sticky_4  = sticky_8 | (shift[2] & (align_8[3:0] != 4'd0));
  assign align_2   = shift[1] ? {2'd0, align_4[26:2]} : align_4;
  assign sticky_2  = sticky_4 | (shift[1] & (align_4[1:0] != 2'd0));
  assign align_1   = shift[0] ? {1'd0, align_2[26:1]} : align_2;
  assign sticky_1  = sticky_2 | (shift[0] & align_2[0]);

  assign aligned_small = {align_1[26:1], align_1[0] | sticky_1};

  // stage 1 registers
  logic                       stage1_clk;
  logic                       stage1_valid;
  logic [WORD_INDEX_BITS-1:0] stage1_word;
  logic                       stage1_nan;
  logic                       stage1_infinite;
  logic                       stage1_zero;
  logic                       stage1_special_sign;
  logic                       stage1_subtract;
  logic                       stage1_sign;
  logic [7:0]                 stage1_exponent;
  logic [22:0]                stage1_fraction;
  logic [26:0]                stage1_small;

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
    stage1_word         <= in_word;
    stage1_nan          <= special_nan;
    stage1_infinite     <= special_infinite;
    stage1_zero         <= special_zero;
    stage1_special_sign <= special_sign;
    stage1_subtract     <= a[31] ^ b[31];
    stage1_sign         <= big_sign;
    stage1_exponent     <= big_exponent;
    stage1_fraction     <= big_fraction;
    stage1_small        <= aligned_small;
  end

  // ----------------------------------------------------------------------------
  // Stage 2: add, count leading zeros
  // ----------------------------------------------------------------------------

  // the larger operand is normal here, so the total is never negative
  logic [27:0] small_operand;
  logic [27:0] total;

  assign small_operand = stage1_subtract ? ~{1'b0, stage1_small} : {1'b0, stage1_small};
  assign total         = {2'b01, stage1_fraction, 3'd0} + small_operand + {27'd0, stage1_subtract};

  // leading-zero count tree over {total, 4'b0}
  logic [31:0] count_input;
  logic [15:0] zero_2;
  logic [15:0] count_2;
  logic [7:0]  zero_4;
  logic [15:0] count_4;
  logic [3:0]  zero_8;
  logic [11:0] count_8;
  logic [1:0]  zero_16;
  logic [7:0]  count_16;
  logic        total_zero;
  logic [4:0]  leading_zeros;

  assign count_input = {total, 4'd0};

  for (genvar group = 0; group < 16; group++) begin : g_count_2
    assign zero_2[group]  = ~(count_input[2*group+1] | count_input[2*group]);
    assign count_2[group] = ~count_input[2*group+1];
  end

  for (genvar group = 0; group < 8; group++) begin : g_count_4
    assign zero_4[group]       = zero_2[2*group+1] & zero_2[2*group];
    assign count_4[2*group+:2] = zero_2[2*group+1] ? {1'b1, count_2[2*group]} : {1'b0, count_2[2*group+1]};
  end

  for (genvar group = 0; group < 4; group++) begin : g_count_8
    assign zero_8[group]       = zero_4[2*group+1] & zero_4[2*group];
    assign count_8[3*group+:3] = zero_4[2*group+1] ? {1'b1, count_4[4*group+:2]} : {1'b0, count_4[4*group+2+:2]};
  end

  for (genvar group = 0; group < 2; group++) begin : g_count_16
    assign zero_16[group]       = zero_8[2*group+1] & zero_8[2*group];
    assign count_16[4*group+:4] = zero_8[2*group+1] ? {1'b1, count_8[6*group+:3]} : {1'b0, count_8[6*group+3+:3]};
  end

  assign total_zero    = zero_16[1] & zero_16[0];
  assign leading_zeros = zero_16[1] ? {1'b1, count_16[3:0]} : {1'b0, count_16[7:4]};

  // stage 2 registers
  logic                       stage2_clk;
  logic                       stage2_valid;
  logic [WORD_INDEX_BITS-1:0] stage2_word;
  logic                       stage2_nan;
  logic                       stage2_infinite;
  logic                       stage2_zero;
  logic                       stage2_special_sign;
  logic                       stage2_total_zero;
  logic                       stage2_sign;
  logic [7:0]                 stage2_exponent;
  logic [4:0]                 stage2_leading_zeros;
  logic [27:0]                stage2_total;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge stage2_clk) begin
    stage2_word          <= stage1_word;
    stage2_nan           <= stage1_nan;
    stage2_infinite      <= stage1_infinite;
    stage2_zero          <= stage1_zero;
    stage2_special_sign  <= stage1_special_sign;
    stage2_total_zero    <= total_zero;
    stage2_sign          <= stage1_sign;
    stage2_exponent      <= stage1_exponent;
    stage2_leading_zeros <= leading_zeros;
    stage2_total         <= total;
  end

  // ----------------------------------------------------------------------------
  // Stage 3: normalize, round, range checks, pack
  // ----------------------------------------------------------------------------

  // normalize
  logic [27:0] normal_16;
  logic [27:0] normal_8;
  logic [27:0] normal_4;
  logic [27:0] normal_2;
  logic [27:0] normal_1;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;

  assign normal_16   = stage2_leading_zeros[4] ? {stage2_total[11:0], 16'd0} : stage2_total;
  assign normal_8    = stage2_leading_zeros[3] ? {normal_16[19:0], 8'd0} : normal_16;
  assign normal_4    = stage2_leading_zeros[2] ? {normal_8[23:0], 4'd0} : normal_8;
  assign normal_2    = stage2_leading_zeros[1] ? {normal_4[25:0], 2'd0} : normal_4;
  assign normal_1    = stage2_leading_zeros[0] ? {normal_2[26:0], 1'd0} : normal_2;
  assign significand = normal_1[27:4];
  assign round_bit   = normal_1[3];
  assign sticky      = normal_1[2:0] != 3'd0;

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;

  assign round_up = round_bit & (sticky | significand[0]);
  assign rounded  = {1'b0, significand} + {24'd0, round_up};

  // Both exponents and their range checks are formed beside the shift and the
  // increment, and the carry out of the significand picks one. That carry
  // leaves the fraction bits zero, so they need no correction.
  logic [9:0] exponent_normal;
  logic [9:0] exponent_carry;
  logic       overflow_normal;
  logic       overflow_carry;
  logic       underflow_normal;
  logic       underflow_carry;
  logic [7:0] exponent;
  logic       overflow;
  logic       underflow;

  assign exponent_normal  = {2'd0, stage2_exponent} + 10'd1 - {5'd0, stage2_leading_zeros};
  assign exponent_carry   = {2'd0, stage2_exponent} + 10'd2 - {5'd0, stage2_leading_zeros};
  assign overflow_normal  = !exponent_normal[9] & (exponent_normal[8] | (&exponent_normal[7:0]));
  assign overflow_carry   = !exponent_carry[9] & (exponent_carry[8] | (&exponent_carry[7:0]));
  assign underflow_normal = exponent_normal[9] | (exponent_normal == 10'd0);
  assign underflow_carry  = exponent_carry[9] | (exponent_carry == 10'd0);
  assign exponent         = rounded[24] ? exponent_carry[7:0] : exponent_normal[7:0];
  assign overflow         = rounded[24] ? overflow_carry : overflow_normal;
  assign underflow        = rounded[24] ? underflow_carry : underflow_normal;

  // pack
  logic [31:0] result;

  always_comb begin
    if (stage2_nan)
      result = 32'h7FC0_0000;
    else if (stage2_infinite)
      result = {stage2_special_sign, 8'hFF, 23'd0};
    else if (stage2_zero)
      result = {stage2_special_sign, 31'd0};
    else if (stage2_total_zero)
      result = 32'd0;
    else if (overflow)
      result = {stage2_sign, 8'hFF, 23'd0};
    else if (underflow)
      result = {stage2_sign, 31'd0};
    else
      result = {stage2_sign, exponent, rounded[22:0]};
  end

  // output registers
  logic stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage2_valid;
  end

  always_ff @(posedge stage3_clk) begin
    out_word <= stage2_word;
    sum      <= result;
  end

endmodule
