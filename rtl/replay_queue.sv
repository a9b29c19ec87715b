// ==============================================================================
// replay_queue.sv queue of parked edges in the two-port macro
// ==============================================================================

module replay_queue
  import sddmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       lookup_valid,
  input  logic                       park,
  input  logic [QUEUE_DATA_BITS-1:0] park_data,
  output logic                       full,

  output logic                       head_valid,
  output logic [QUEUE_DATA_BITS-1:0] head_data,
  input  logic                       head_take,

  output logic                       busy
);

  // ------------------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------------------

  // The data register loads in every lookup cycle so that its clock enable is
  // off the decision path. Only the valid bit follows the decision.
  logic                       write_valid;
  logic [QUEUE_DATA_BITS-1:0] write_data;
  logic                       write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= park;
    end
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (lookup_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= park_data;
    end
  end

  // ------------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------------

  // stored counts the edges written and not yet read. The edge in the write
  // register is counted against the depth too, so that full comes from flops
  // and stays off the decision path.
  logic [QUEUE_INDEX_BITS-1:0] write_pointer;
  logic [QUEUE_INDEX_BITS-1:0] read_pointer;
  logic [QUEUE_COUNT_BITS-1:0] stored;
  logic                        read_fire;
  logic                        read_pending;

  assign full      = (stored == QUEUE_COUNT_BITS'(QUEUE_DEPTH)) | (write_valid & (stored == QUEUE_COUNT_BITS'(QUEUE_DEPTH - 1)));
  assign read_fire = (stored != '0) & !read_pending & (!head_valid | head_take);
  assign busy      = (stored != '0) | write_valid | read_pending | head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= read_fire;
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_fire) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write_valid && !read_fire) begin
        stored <= stored + 1'b1;
      end
      if (!write_valid && read_fire) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------------

  logic [QUEUE_DATA_BITS-1:0] read_data;
  logic                       macro_clk;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (write_valid | read_fire | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  replay_ram u_replay (
    .clk          (macro_clk),
    .write_enable (write_valid),
    .write_addr   (write_pointer),
    .write_data   (write_data),
    .read_enable  (read_fire),
    .read_addr    (read_pointer),
    .read_data    (read_data)
  );

  // ------------------------------------------------------------------------------
  // Head register
  // ------------------------------------------------------------------------------

  logic head_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= read_pending | (head_valid & !head_take);
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_pending | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= read_data;
    end
  end

endmodule
