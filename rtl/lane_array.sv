// ==============================================================================
// lane_array.sv    BF16 multiplier lanes and the edge adder tree
// ==============================================================================

module lane_array
  import sddmm_pkg::*;
#(
  parameter int TAG_WIDTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       in_valid,
  input  logic [WORD_INDEX_BITS-1:0] in_word,
  input  logic [WORD_BITS-1:0]       in_dst,
  input  logic [WORD_BITS-1:0]       in_src,
  input  logic [TAG_WIDTH-1:0]       in_tag,
  output logic                       out_valid,
  output logic [31:0]                out_score,
  output logic [TAG_WIDTH-1:0]       out_tag,
  output logic                       busy
);

  // ----------------------------------------------------------------------------
  // Lane input registers
  // ----------------------------------------------------------------------------

  logic                       input_clk;
  logic                       lane_valid;
  logic [WORD_INDEX_BITS-1:0] lane_word;
  logic [WORD_BITS-1:0]       lane_dst;
  logic [WORD_BITS-1:0]       lane_src;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= in_valid;
  end

  always_ff @(posedge input_clk) begin
    lane_word <= in_word;
    lane_dst  <= in_dst;
    lane_src  <= in_src;
  end

  // ----------------------------------------------------------------------------
  // Multipliers
  // ----------------------------------------------------------------------------

  // lane 0 carries the valid bit and word index into the tree
  logic                       product_valid [LANES];
  logic [WORD_INDEX_BITS-1:0] product_word  [LANES];
  logic [LANES*32-1:0]        products;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bf16_mul u_mul (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .in_valid    (lane_valid),
      .in_word     (lane_word),
      .a           (lane_src[16*lane+:16]),
      .b           (lane_dst[16*lane+:16]),
      .out_valid   (product_valid[lane]),
      .out_word    (product_word[lane]),
      .product     (products[32*lane+:32])
    );
  end

  // ----------------------------------------------------------------------------
  // Adder tree
  // ----------------------------------------------------------------------------

  add_tree u_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (product_valid[0]),
    .in_word     (product_word[0]),
    .in_products (products),
    .out_valid   (out_valid),
    .out_sum     (out_score)
  );

  // ----------------------------------------------------------------------------
  // Tag queue
  // ----------------------------------------------------------------------------

  // A score leaves 21 cycles after its word 7 was taken, and edges are at
  // least 8 cycles apart, so at most four edges are between word 0 and their
  // score. Pointers have one bit more than the index to tell full from empty.
  localparam int TAG_DEPTH = 4;

  logic                 tag_write;
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [TAG_WIDTH-1:0] tag_entry [TAG_DEPTH];

  assign tag_write = in_valid & (in_word == '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pointer <= 3'd0;
    else if (tag_write)
      write_pointer <= write_pointer + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pointer <= 3'd0;
    else if (out_valid)
      read_pointer <= read_pointer + 3'd1;
  end

  // one gate for the queue, since a tag is only a few bits wide
  logic tag_clk;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_write | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_entry[write_pointer[1:0]] <= in_tag;
  end

  assign out_tag = tag_entry[read_pointer[1:0]];

  // every valid word and partial sum belongs to an edge still in the queue
  assign busy = write_pointer != read_pointer;

endmodule
