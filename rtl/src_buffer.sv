// ==============================================================================
// src_buffer.sv    two source row registers and word select
// ==============================================================================

module src_buffer
  import sddmm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // source row stream
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [255:0] src_data,

  // row registers
  output logic [1:0]   row_full,
  input  logic [1:0]   row_release,
  input  logic         read_row,
  input  logic [2:0]   read_word,
  output logic [127:0] read_data
);

  localparam int BEATS = ELEMENTS * ELEMENT_BITS / SOURCE_ROW_BEAT;

  // ============================================================================
  // Load control
  // ============================================================================

  logic             load_row;
  logic [1:0]       load_beat;
  logic             beat_accept;
  logic             row_done;
  logic [ROWS-1:0]  row_full_next;
  logic             load_row_next;

  assign beat_accept = src_valid & src_ready;
  assign row_done    = beat_accept & (load_beat == 2'(BEATS - 1));

  for (genvar row = 0; row < ROWS; row++) begin : g_full
    always_comb begin
      if (row_done && load_row == 1'(row)) begin
        row_full_next[row] = 1'b1;
      end else if (row_release[row]) begin
        row_full_next[row] = 1'b0;
      end else begin
        row_full_next[row] = row_full[row];
      end
    end
  end

  assign load_row_next = load_row ^ row_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full  <= '0;
      load_row  <= 1'b0;
      load_beat <= 2'd0;
      src_ready <= 1'b0;
    end else begin
      row_full  <= row_full_next;
      load_row  <= load_row_next;
      load_beat <= load_beat + 2'(beat_accept);
      src_ready <= ~row_full_next[load_row_next];
    end
  end

  // ============================================================================
  // Row registers, one leaf gate per beat
  // ============================================================================

  logic [255:0] beat_data [ROWS][BEATS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      logic         beat_enable;
      logic         beat_clk;
      logic [255:0] beat_store;

      assign beat_enable = (beat_accept & (load_row == 1'(row)) & (load_beat == 2'(beat))) | ~rst_n;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_enable),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_store <= src_data;
      end

      assign beat_data[row][beat] = beat_store;
    end
  end

  // ============================================================================
  // Word select
  // ============================================================================

  // Word w of a row is the low or high half of beat w/2.
  logic [255:0] read_beat;

  assign read_beat = beat_data[read_row][read_word[2:1]];
  assign read_data = read_beat[128*read_word[0] +: 128];

endmodule
