// ==============================================================================
// add_tree.sv    pairwise FP32 sum of an edge's products
// ==============================================================================

module add_tree
  import sddmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  input  logic [WORD_INDEX_BITS-1:0] in_word,
  input  logic [LANES*32-1:0]        in_products,
  output logic                       out_valid,
  output logic [31:0]                out_sum
);

  // ----------------------------------------------------------------------------
  // Per-cycle tree
  // ----------------------------------------------------------------------------

  // Nodes are numbered as a heap. Node n adds nodes 2n and 2n+1, and the
  // products are the leaves LANES to 2*LANES-1, so each add keeps element order.
  logic [31:0]                node_value [1:2*LANES-1];
  logic                       node_valid [1:2*LANES-1];
  logic [WORD_INDEX_BITS-1:0] node_word  [1:2*LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    assign node_value[LANES+lane] = in_products[32*lane+:32];
    assign node_valid[LANES+lane] = in_valid;
    assign node_word[LANES+lane]  = in_word;
  end

  for (genvar node = 1; node < LANES; node++) begin : g_node
    fp32_add u_add (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (node_valid[2*node]),
      .in_word     (node_word[2*node]),
      .a           (node_value[2*node]),
      .b           (node_value[2*node+1]),
      .out_valid   (node_valid[node]),
      .out_word    (node_word[node]),
      .sum         (node_value[node])
    );
  end

  // ----------------------------------------------------------------------------
  // Joining adders
  // ----------------------------------------------------------------------------

  // Level j pairs partial sums by bit j of the word index. An even one waits
  // in the hold register, and the odd one that follows starts the add. Invalid
  // cycles in between only leave the hold register as it is.
  logic [31:0]                join_value [0:WORD_INDEX_BITS];
  logic                       join_valid [0:WORD_INDEX_BITS];
  logic [WORD_INDEX_BITS-1:0] join_word  [0:WORD_INDEX_BITS];

  assign join_value[0] = node_value[1];
  assign join_valid[0] = node_valid[1];
  assign join_word[0]  = node_word[1];

  for (genvar level = 0; level < WORD_INDEX_BITS; level++) begin : g_join
    logic        hold_clk;
    logic        hold_load;
    logic        add_start;
    logic [31:0] hold_value;

    assign hold_load = join_valid[level] & !join_word[level][level];
    assign add_start = join_valid[level] & join_word[level][level];

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_value <= join_value[level];
    end

    fp32_add u_add (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (add_start),
      .in_word     (join_word[level]),
      .a           (hold_value),
      .b           (join_value[level]),
      .out_valid   (join_valid[level+1]),
      .out_word    (join_word[level+1]),
      .sum         (join_value[level+1])
    );
  end

  assign out_valid = join_valid[WORD_INDEX_BITS];
  assign out_sum   = join_value[WORD_INDEX_BITS];

endmodule
