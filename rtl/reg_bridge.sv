// ==============================================================================
// reg_bridge.sv    register port handshake from reg_clk into clk
// ==============================================================================

module reg_bridge (
  // register port, reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        compute_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // register access, clk
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // ============================================================================
  // reg_clk side
  // ============================================================================

  logic        request_level;
  logic        ack_held;
  logic        orphan;
  logic        ack_level;
  logic        ack_seen;
  logic        ack_sync_rst_n;
  logic [1:0]  ack_settle;
  logic        ack_low;
  logic        take;
  logic        ack_set;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] rdata_hold;

  // acknowledge synchronizer, cleared while clk is in reset
  assign ack_sync_rst_n = reg_rst_n & compute_ready;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (ack_sync_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // ack_seen only shows the clk side once both stages have sampled it since
  // the last clear. ack_settle marks that, so that a cleared stage is never
  // taken for an acknowledge that has fallen.
  always_ff @(posedge reg_clk) begin
    if (!ack_sync_rst_n) begin
      ack_settle <= 2'b00;
    end else begin
      ack_settle <= {ack_settle[0], 1'b1};
    end
  end

  assign ack_low = ack_settle[1] & ~ack_seen;

  // handshake decisions
  assign take    = ~request_level & reg_req & ack_low;
  assign ack_set = request_level & ~ack_held & ~orphan & reg_req & ack_seen;

  // The request level falls only after the clk side has acknowledged it, so
  // no acknowledge is left over for the next request. A request that the
  // host drops without an acknowledge, which happens when a compute reset
  // withdraws one, stays up as an orphan until clk has performed it.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
    end else if (take) begin
      request_level <= 1'b1;
    end else if (ack_held && compute_ready && !reg_req) begin
      request_level <= 1'b0;
    end else if (orphan && ack_seen) begin
      request_level <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      orphan <= 1'b0;
    end else if (orphan) begin
      orphan <= ~ack_seen;
    end else if (request_level && !ack_held && !reg_req) begin
      orphan <= 1'b1;
    end
  end

  // acknowledge to the host
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_held <= 1'b0;
    end else if (ack_set) begin
      ack_held <= 1'b1;
    end else if (!reg_req || !compute_ready) begin
      ack_held <= 1'b0;
    end
  end

  assign reg_ack = ack_held & compute_ready & reg_rst_n;

  // hold registers, no reset
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_write <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_set) begin
      reg_rdata <= rdata_hold;
    end
  end

  // ============================================================================
  // clk side
  // ============================================================================

  logic request_seen;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_seen;
    end
  end

  // one access on each rising request
  assign access_valid = request_seen & ~ack_level;
  assign access_write = hold_write;
  assign access_addr  = hold_addr;
  assign access_wdata = hold_wdata;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
