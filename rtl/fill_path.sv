// ==============================================================================
// fill_path.sv    R channel skid buffer and bank writes of fills
// ==============================================================================

module fill_path
  import sddmm_pkg::*;
(
  input  logic                                   miss_clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  input  logic                                   axi_rvalid,
  output logic                                   axi_rready,
  input  logic [AXI_ID_BITS-1:0]                 axi_rid,
  input  logic [AXI_DATA_BITS-1:0]               axi_rdata,
  input  logic [1:0]                             axi_rresp,
  input  logic                                   axi_rlast,

  input  logic [ENTRIES-1:0][SET_BITS-1:0]       entry_set,
  input  logic [ENTRIES-1:0]                     entry_way,

  output logic                                   write_valid,
  output logic [BANK_SELECT_BITS-1:0]            write_bank,
  output logic [BANK_ADDRESS_BITS-1:0]           write_address,
  output logic [WORD_BITS-1:0]                   write_data,
  output logic [BANKS-1:0]                       bank_request,

  output logic                                   fill_done,
  output logic [ENTRY_BITS-1:0]                  fill_done_entry,
  output logic                                   fill_done_error,
  output logic [SET_BITS-1:0]                    fill_done_set,
  output logic                                   fill_done_way,

  output logic                                   busy
);

  // ------------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------------

  // Beats go from the pins straight into the skid flops, because the R
  // channel arrives late in the cycle.
  logic                     push;
  logic                     pop;
  logic [1:0]               count;
  logic [1:0]               count_next;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [AXI_DATA_BITS-1:0] beat_data [2];
  logic [AXI_ID_BITS-1:0]   beat_id [2];
  logic                     beat_error [2];
  logic                     beat_last [2];

  assign push = axi_rvalid & axi_rready;
  assign busy = (count != 2'd0) | write_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (!push && pop) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      axi_rready    <= 1'b0;
    end else begin
      count      <= count_next;
      axi_rready <= count_next != 2'd2;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_beat
    logic                     beat_clk;
    logic [AXI_DATA_BITS-1:0] data;
    logic [AXI_ID_BITS-1:0]   id;
    logic [1:0]               response;
    logic                     last;

    clock_gate u_beat_gate (
      .clk         (miss_clk),
      .enable      ((push & (write_pointer == index)) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (!rst_n) begin
        data     <= '0;
        id       <= '0;
        response <= '0;
        last     <= 1'b0;
      end else begin
        data     <= axi_rdata;
        id       <= axi_rid;
        response <= axi_rresp;
        last     <= axi_rlast;
      end
    end

    assign beat_data[index]  = data;
    assign beat_id[index]    = id;
    assign beat_error[index] = response != RESP_OKAY;
    assign beat_last[index]  = last;
  end

  // ------------------------------------------------------------------------------
  // Beat counts and errors by ID
  // ------------------------------------------------------------------------------

  logic [AXI_ID_BITS-1:0]            head_id;
  logic                              head_error;
  logic                              head_last;
  logic                              write_phase;
  logic [ENTRIES-1:0][BEAT_BITS-1:0] beat_count;
  logic [ENTRIES-1:0]                error_seen;

  assign head_id    = beat_id[read_pointer];
  assign head_error = beat_error[read_pointer];
  assign head_last  = beat_last[read_pointer];
  assign pop        = write_valid & write_phase;

  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      error_seen <= '0;
    end else if (pop) begin
      if (head_last) begin
        beat_count[head_id] <= '0;
        error_seen[head_id] <= 1'b0;
      end else begin
        beat_count[head_id] <= beat_count[head_id] + 1'b1;
        error_seen[head_id] <= error_seen[head_id] | head_error;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Next write
  // ------------------------------------------------------------------------------

  // A beat is written as two words in two cycles. The next cycle's write is
  // worked out one cycle ahead from flops alone, so that the bank's root clock
  // gate can be enabled in time. A beat that has just arrived waits one cycle
  // in the skid buffer for the same reason.
  logic                         second_half;
  logic                         next_valid;
  logic                         next_pointer;
  logic [AXI_ID_BITS-1:0]       next_id;
  logic [BEAT_BITS-1:0]         next_beat;
  logic [SET_BITS-1:0]          next_set;
  logic [BANK_ADDRESS_BITS-2:0] next_line;
  logic [BANK_ADDRESS_BITS-2:0] write_line;

  assign second_half  = write_valid & !write_phase;
  assign next_pointer = pop ? !read_pointer : read_pointer;
  assign next_id      = beat_id[next_pointer];
  assign next_set     = entry_set[next_id];
  assign next_line    = {next_set[SET_BITS-1:BANK_SELECT_BITS], entry_way[next_id], next_beat};
  assign next_valid   = second_half | (pop ? (count == 2'd2) : (count != 2'd0));

  always_comb begin
    next_beat = beat_count[next_id];
    if (pop && (head_id == next_id)) begin
      next_beat = head_last ? '0 : beat_count[next_id] + 1'b1;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    logic next_bank_match;

    assign next_bank_match    = second_half ? (write_bank == bank) : (next_set[BANK_SELECT_BITS-1:0] == bank);
    assign bank_request[bank] = next_valid & next_bank_match;
  end

  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_phase <= 1'b0;
      write_line  <= '0;
      write_bank  <= '0;
    end else begin
      write_valid <= next_valid;
      write_phase <= second_half;
      if (!second_half) begin
        write_line <= next_line;
        write_bank <= next_set[BANK_SELECT_BITS-1:0];
      end
    end
  end

  assign write_address = {write_line, write_phase};
  assign write_data    = write_phase ? beat_data[read_pointer][AXI_DATA_BITS-1:WORD_BITS] : beat_data[read_pointer][WORD_BITS-1:0];

  // ------------------------------------------------------------------------------
  // Completion
  // ------------------------------------------------------------------------------

  // The entry is complete when the second word of its last beat is written.
  assign fill_done       = pop & head_last;
  assign fill_done_entry = head_id;
  assign fill_done_error = error_seen[head_id] | head_error;
  assign fill_done_set   = {write_line[BANK_ADDRESS_BITS-2 -: SET_BITS-BANK_SELECT_BITS], write_bank};
  assign fill_done_way   = write_line[BEAT_BITS];

endmodule
