// ==============================================================================
// edge_input.sv   edge skid buffer, source runs and flush
// ==============================================================================

module edge_input
  import sddmm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    edge_valid,
  output logic                    edge_ready,
  input  logic [EDGE_BITS-1:0]    edge_data,

  input  logic                    cfg_enable,
  input  logic                    cfg_flush,
  input  logic                    engine_drained,
  output logic                    flush_clear,
  output logic                    flush_done,

  input  logic [ROWS-1:0]         row_full,
  output logic [ROWS-1:0]         row_release,
  input  logic                    row_done,
  input  logic                    row_done_row,

  output logic                    head_valid,
  output logic [DEST_BITS-1:0]    head_dest,
  output logic [EDGE_ID_BITS-1:0] head_id,
  output logic                    head_row,
  input  logic                    head_take,

  output logic                    busy,
  output logic                    event_edge
);

  // ------------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------------

  logic                 push;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [EDGE_BITS-1:0] entry0;
  logic [EDGE_BITS-1:0] entry1;
  logic                 entry0_clk;
  logic                 entry1_clk;

  assign push       = edge_valid & edge_ready;
  assign event_edge = push;
  assign busy       = count != 2'd0;

  always_comb begin
    count_next = count;
    if (push && !head_take) begin
      count_next = count + 2'd1;
    end
    if (!push && head_take) begin
      count_next = count - 2'd1;
    end
  end

  // The skid buffer never holds three edges, so a take always leaves room.
  // Written this way the late take is the last term of the ready flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      edge_ready    <= 1'b0;
    end else begin
      count      <= count_next;
      edge_ready <= (head_take | !((count == 2'd2) | ((count == 2'd1) & push))) & cfg_enable & !cfg_flush;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_take) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((push & !write_pointer) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((push & write_pointer) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= edge_data;
    end
  end

  always_ff @(posedge entry1_clk) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= edge_data;
    end
  end

  // ------------------------------------------------------------------------------
  // Head fields
  // ------------------------------------------------------------------------------

  logic [EDGE_BITS-1:0]   head_edge;
  logic [SOURCE_BITS-1:0] head_source;

  assign head_edge   = read_pointer ? entry1 : entry0;
  assign head_source = head_edge[63:44];
  assign head_dest   = head_edge[43:24];
  assign head_id     = head_edge[23:0];

  // ------------------------------------------------------------------------------
  // Source runs
  // ------------------------------------------------------------------------------

  // Runs take the row registers in turn. A new run needs the next register to
  // be loaded with its row, and the register must have been seen empty after
  // its last release, so that a stale full flag is never taken for a new row.
  logic                   run_open;
  logic                   current_row;
  logic                   next_row;
  logic [SOURCE_BITS-1:0] current_source;
  logic                   source_clk;
  logic [ROWS-1:0]        in_use;
  logic [ROWS-1:0]        awaiting_empty;
  logic                   same_run;
  logic                   new_run_ready;
  logic                   start_run;

  assign same_run      = run_open & (head_source == current_source);
  assign new_run_ready = !in_use[next_row] & !awaiting_empty[next_row] & row_full[next_row];
  assign head_valid    = (count != 2'd0) & (same_run | new_run_ready);
  assign head_row      = same_run ? current_row : next_row;
  assign start_run     = head_take & !same_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open    <= 1'b0;
      current_row <= 1'b0;
      next_row    <= 1'b0;
    end else begin
      if (start_run) begin
        run_open    <= 1'b1;
        current_row <= next_row;
        next_row    <= !next_row;
      end else if (flush_clear) begin
        run_open <= 1'b0;
      end
    end
  end

  clock_gate u_source_gate (
    .clk         (clk),
    .enable      (start_run | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (!rst_n) begin
      current_source <= '0;
    end else begin
      current_source <= head_source;
    end
  end

  // ------------------------------------------------------------------------------
  // Row registers
  // ------------------------------------------------------------------------------

  // Every edge counts against its row register from the lookup until its last
  // word is read. A register is released once its run has closed and the count
  // is zero. The count of a take is added one cycle late, to keep it off the
  // lookup decision. That is safe because the register of a take stays open
  // in the next cycle.
  logic [ROWS-1:0][ROW_COUNT_BITS-1:0] row_count;
  logic                                taken;
  logic                                taken_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken     <= 1'b0;
      taken_row <= 1'b0;
    end else begin
      taken     <= head_take;
      taken_row <= head_row;
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic increment;
    logic decrement;
    logic open;

    assign increment        = taken & (taken_row == row);
    assign decrement        = row_done & (row_done_row == row);
    assign open             = run_open & (current_row == row);
    assign row_release[row] = in_use[row] & !open & (row_count[row] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_count[row]      <= '0;
        in_use[row]         <= 1'b0;
        awaiting_empty[row] <= 1'b0;
      end else begin
        if (increment && !decrement) begin
          row_count[row] <= row_count[row] + 1'b1;
        end
        if (!increment && decrement) begin
          row_count[row] <= row_count[row] - 1'b1;
        end
        if (start_run && (next_row == row)) begin
          in_use[row] <= 1'b1;
        end else if (row_release[row]) begin
          in_use[row] <= 1'b0;
        end
        if (row_release[row]) begin
          awaiting_empty[row] <= 1'b1;
        end else if (!row_full[row]) begin
          awaiting_empty[row] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Flush
  // ------------------------------------------------------------------------------

  // The flush fires once the skid buffer and the rest of the engine hold no
  // edge. The finished flag keeps it from firing again while the control bit
  // is still high.
  logic flush_finished;
  logic flush_fire;

  assign flush_fire  = cfg_flush & engine_drained & (count == 2'd0) & !flush_finished;
  assign flush_clear = flush_fire;
  assign flush_done  = flush_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_finished <= 1'b0;
    end else begin
      flush_finished <= cfg_flush & (flush_finished | flush_fire);
    end
  end

endmodule
