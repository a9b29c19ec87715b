// ==============================================================================
// score_output.sv    score slots, credits and the score stream
// ==============================================================================

module score_output
  import sddmm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // slot credits
  output logic        slot_available,
  output logic [2:0]  slot_index,
  input  logic        slot_take,

  // results from the lanes
  input  logic        result_valid,
  input  logic [2:0]  result_slot,
  input  logic [23:0] result_edge_id,
  input  logic [1:0]  result_flags,
  input  logic [31:0] result_score,

  // score stream
  output logic        score_valid,
  input  logic        score_ready,
  output logic [63:0] score_data,

  output logic        event_score,
  output logic        busy
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ============================================================================
  // Slot state
  // ============================================================================

  logic [SLOTS-1:0] slot_taken;
  logic [SLOTS-1:0] slot_filled;
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] fill_mask;
  logic [SLOTS-1:0] send_mask;
  logic [SLOTS-1:0] slot_taken_next;
  logic [SLOTS-1:0] slot_filled_next;
  logic             output_load;
  logic             send_found;
  logic [2:0]       send_slot;
  logic [2:0]       send_pointer;
  logic [2:0]       candidate;
  logic             free_found;
  logic [2:0]       free_slot;

  assign take_mask = slot_take ? SLOTS'(1) << slot_index : '0;
  assign fill_mask = result_valid ? SLOTS'(1) << result_slot : '0;

  // Round robin from the slot after the last one sent, so that no slot
  // waits behind a stream of lower-numbered ones.
  always_comb begin
    send_found = 1'b0;
    send_slot  = send_pointer;
    for (int step = 0; step < SLOTS; step++) begin
      candidate = send_pointer + 3'(step);
      if (!send_found && slot_filled[candidate]) begin
        send_found = 1'b1;
        send_slot  = candidate;
      end
    end
  end

  assign output_load = send_found & (~score_valid | score_ready);
  assign send_mask   = output_load ? SLOTS'(1) << send_slot : '0;

  assign slot_taken_next  = (slot_taken | take_mask) & ~send_mask;
  assign slot_filled_next = (slot_filled | fill_mask) & ~send_mask;

  // lowest free slot for the next credit
  always_comb begin
    free_found = 1'b0;
    free_slot  = 3'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!free_found && !slot_taken_next[slot]) begin
        free_found = 1'b1;
        free_slot  = 3'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_taken     <= '0;
      slot_filled    <= '0;
      send_pointer   <= 3'd0;
      slot_available <= 1'b1;
      slot_index     <= 3'd0;
    end else begin
      slot_taken     <= slot_taken_next;
      slot_filled    <= slot_filled_next;
      slot_available <= free_found;
      slot_index     <= free_slot;
      if (output_load) begin
        send_pointer <= send_slot + 3'd1;
      end
    end
  end

  // ============================================================================
  // Slot data, one leaf gate per slot
  // ============================================================================

  logic [23:0] slot_edge_id [SLOTS];
  logic [1:0]  slot_flags   [SLOTS];
  logic [31:0] slot_score   [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [23:0] stored_edge_id;
    logic [1:0]  stored_flags;
    logic [31:0] stored_score;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_mask[slot] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_edge_id <= result_edge_id;
      stored_flags   <= result_flags;
      stored_score   <= result_score;
    end

    assign slot_edge_id[slot] = stored_edge_id;
    assign slot_flags[slot]   = stored_flags;
    assign slot_score[slot]   = stored_score;
  end

  // ============================================================================
  // Output register
  // ============================================================================

  logic [63:0] send_data;
  logic        output_clk;

  // A fill error replaces the score with the canonical NaN.
  assign send_data[31:0]  = slot_flags[send_slot][0] ? CANONICAL_NAN : slot_score[send_slot];
  assign send_data[55:32] = slot_edge_id[send_slot];
  assign send_data[57:56] = slot_flags[send_slot];
  assign send_data[63:58] = 6'd0;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    score_data <= send_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      event_score <= 1'b0;
    end else begin
      score_valid <= output_load | (score_valid & ~score_ready);
      event_score <= score_valid & score_ready;
    end
  end

  assign busy = (|slot_taken) | score_valid;

endmodule
