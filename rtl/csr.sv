// ==============================================================================
// csr.sv    control, status and event counter registers
// ==============================================================================

module csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // access from the bridge
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,

  // configuration
  output logic        cfg_enable,
  output logic        cfg_flush,
  output logic [39:7] cfg_feature_base,

  // status and events
  input  logic        flush_done,
  input  logic        status_busy,
  input  logic        status_miss_held,
  input  logic        event_edge,
  input  logic        event_score,
  input  logic        event_hit,
  input  logic        event_merge,
  input  logic        event_miss,
  input  logic        event_fill_error
);

  // ============================================================================
  // Register map
  // ============================================================================

  localparam logic [5:0] ADDR_CTRL            = 6'h00;
  localparam logic [5:0] ADDR_STATUS          = 6'h01;
  localparam logic [5:0] ADDR_FEATURE_BASE_LO = 6'h02;
  localparam logic [5:0] ADDR_FEATURE_BASE_HI = 6'h03;
  localparam logic [5:0] ADDR_EDGES           = 6'h08;
  localparam logic [5:0] ADDR_SCORES          = 6'h09;
  localparam logic [5:0] ADDR_HITS            = 6'h0A;
  localparam logic [5:0] ADDR_MERGES          = 6'h0B;
  localparam logic [5:0] ADDR_MISSES          = 6'h0C;
  localparam logic [5:0] ADDR_FILL_ERRORS     = 6'h0D;

  localparam int COUNTERS = 6;

  logic write_ctrl;
  logic write_base_lo;
  logic write_base_hi;

  assign write_ctrl    = access_valid & access_write & (access_addr == ADDR_CTRL);
  assign write_base_lo = access_valid & access_write & (access_addr == ADDR_FEATURE_BASE_LO) & ~status_miss_held;
  assign write_base_hi = access_valid & access_write & (access_addr == ADDR_FEATURE_BASE_HI) & ~status_miss_held;

  // ============================================================================
  // Control
  // ============================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write_ctrl) begin
      cfg_enable <= access_wdata[0];
    end
  end

  // A write of 1 wins over flush_done in the same cycle, so a new flush is
  // never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 1'b0;
    end else if (write_ctrl && access_wdata[1]) begin
      cfg_flush <= 1'b1;
    end else if (flush_done) begin
      cfg_flush <= 1'b0;
    end
  end

  // feature base, bits 6:0 are always zero
  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_base_lo | write_base_hi | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      cfg_feature_base[31:7] <= '0;
    end else if (write_base_lo) begin
      cfg_feature_base[31:7] <= access_wdata[31:7];
    end
  end

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      cfg_feature_base[39:32] <= '0;
    end else if (write_base_hi) begin
      cfg_feature_base[39:32] <= access_wdata[7:0];
    end
  end

  // ============================================================================
  // Event counters
  // ============================================================================

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0][31:0] counter;

  assign counter_event = {event_fill_error, event_miss, event_merge, event_hit, event_score, event_edge};

  // Each counter is clocked only for its own event or clear, so that an idle
  // engine does not clock 192 counter flops.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;

    assign counter_clear[index] = access_valid & access_write & (access_addr == ADDR_EDGES + 6'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_clear[index] | counter_event[index] | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= '0;
      end else if (counter_event[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ============================================================================
  // Read data
  // ============================================================================

  always_comb begin
    case (access_addr)
      ADDR_CTRL:            access_rdata = {30'd0, cfg_flush, cfg_enable};
      ADDR_STATUS:          access_rdata = {29'd0, status_miss_held, cfg_flush, status_busy};
      ADDR_FEATURE_BASE_LO: access_rdata = {cfg_feature_base[31:7], 7'd0};
      ADDR_FEATURE_BASE_HI: access_rdata = {24'd0, cfg_feature_base[39:32]};
      ADDR_EDGES:           access_rdata = counter[0];
      ADDR_SCORES:          access_rdata = counter[1];
      ADDR_HITS:            access_rdata = counter[2];
      ADDR_MERGES:          access_rdata = counter[3];
      ADDR_MISSES:          access_rdata = counter[4];
      ADDR_FILL_ERRORS:     access_rdata = counter[5];
      default:              access_rdata = 32'd0;
    endcase
  end

endmodule
