// ==============================================================================
// tb_port_checks.sv    stream, AXI, register and reset rules at the ports
// ==============================================================================

`timescale 1ns/1ps

module tb_port_checks
  import tb_pkg::*;
(
  input  bit           enable,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         edge_valid,
  input  logic         edge_ready,
  input  logic [63:0]  edge_data,
  input  logic         src_valid,
  input  logic         src_ready,
  input  logic [255:0] src_data,
  input  logic         score_valid,
  input  logic         score_ready,
  input  logic [63:0]  score_data,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [2:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic [2:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  // ----------------------------------------------------------------------------
  // Valid held until ready, data stable
  // ----------------------------------------------------------------------------

  typedef struct packed {
    logic         valid;
    logic         ready;
    logic [263:0] data;
  } stream_t;

  stream_t edge_last, src_last, score_last, ar_last, r_last;
  logic    reset_seen;

  function automatic stream_t sample(input logic valid, input logic ready, input logic [263:0] data);
    stream_t value;
    value.valid = valid;
    value.ready = ready;
    value.data = data;
    return value;
  endfunction

  function automatic void check_hold(input string name, input stream_t last, input stream_t now);
    if (last.valid && !last.ready) begin
      if (!now.valid)
        fail($sformatf("%s valid fell before the transfer", name));
      else if (now.data != last.data)
        fail($sformatf("%s data changed while valid waited for ready", name));
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1;
    end
    else begin
      stream_t edge_now, src_now, score_now, ar_now, r_now;

      edge_now  = sample(edge_valid, edge_ready, {200'h0, edge_data});
      src_now   = sample(src_valid, src_ready, {8'h0, src_data});
      score_now = sample(score_valid, score_ready, {200'h0, score_data});
      ar_now    = sample(axi_arvalid, axi_arready, {221'h0, axi_arid, axi_araddr});
      r_now     = sample(axi_rvalid, axi_rready, {2'h0, axi_rdata, axi_rid, axi_rresp, axi_rlast});

      if (enable && !reset_seen) begin
        check_hold("edge stream", edge_last, edge_now);
        check_hold("source row stream", src_last, src_now);
        check_hold("score stream", score_last, score_now);
        check_hold("AXI read address", ar_last, ar_now);
        check_hold("AXI read data", r_last, r_now);
        if (axi_rvalid && axi_rlast !== 1'b0 && axi_rlast !== 1'b1)
          fail("axi_rlast unknown");
      end

      edge_last  <= edge_now;
      src_last   <= src_now;
      score_last <= score_now;
      ar_last    <= ar_now;
      r_last     <= r_now;
      reset_seen <= 0;
    end
  end

  // ----------------------------------------------------------------------------
  // No transfer in reset, outputs driven from registers
  // ----------------------------------------------------------------------------

  realtime clk_edge_time = -1.0;

  always @(posedge clk)
    clk_edge_time = $realtime;

  function automatic void check_quiet(input string when);
    if (edge_ready !== 1'b0 || src_ready !== 1'b0 || score_valid !== 1'b0
        || axi_arvalid !== 1'b0 || axi_rready !== 1'b0)
      fail($sformatf("a stream port is open in the compute reset, %s (edge_ready %b src_ready %b score_valid %b axi_arvalid %b axi_rready %b)",
                     when, edge_ready, src_ready, score_valid, axi_arvalid, axi_rready));
  endfunction

  always @(negedge rst_n) begin
    if (enable) begin
      #0.001;
      if (!rst_n)
        check_quiet("1 ps after it fell");
    end
  end

  // Edge 1 is the first clk edge after rst_n rises. src_ready and axi_rready
  // rise at edge 3, so they are sampled 0 up to edge 3 and 1 at edge 4.
  int edges_since_release = 0;

  always @(posedge clk) begin
    edges_since_release = !rst_n ? 0 : edges_since_release < 5 ? edges_since_release + 1 : 5;
    if (enable && !rst_n)
      check_quiet("at a clock edge");
    if (enable && rst_n && edges_since_release <= 3)
      check_quiet($sformatf("at clk edge %0d after the release", edges_since_release));
    if (enable && rst_n && edges_since_release == 4 && (src_ready !== 1'b1 || axi_rready !== 1'b1))
      fail($sformatf("src_ready %b and axi_rready %b did not rise at the third clk edge after the compute reset",
                     src_ready, axi_rready));
  end

  // outputs may follow the compute reset at once, and only a clk edge otherwise
  function automatic void check_edge_time(input string name);
    if (enable && rst_n && $realtime != clk_edge_time)
      fail($sformatf("%s changed away from a clk edge, so it is not driven from a register", name));
  endfunction

  always @(edge_ready)  check_edge_time("edge_ready");
  always @(src_ready)   check_edge_time("src_ready");
  always @(score_valid) check_edge_time("score_valid");
  always @(score_data)  check_edge_time("score_data");
  always @(axi_arvalid) check_edge_time("axi_arvalid");
  always @(axi_arid)    check_edge_time("axi_arid");
  always @(axi_araddr)  check_edge_time("axi_araddr");
  always @(axi_rready)  check_edge_time("axi_rready");

  // ----------------------------------------------------------------------------
  // Register handshake
  // ----------------------------------------------------------------------------

  logic        ack_last = 0;
  logic        req_last = 0;
  logic        we_last = 0;
  logic [31:0] rdata_last = '0;
  logic [5:0]  addr_last = '0;
  logic [31:0] wdata_last = '0;
  int          compute_reset_edges = 0;
  int          register_reset_edges = 0;
  int          quiet_after_reset = 0;
  realtime     reg_edge_time = -1.0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  // reg_ack may follow the register reset at once, never the compute reset
  always @(reg_ack) begin
    if (enable && reg_rst_n && $realtime != reg_edge_time)
      fail("reg_ack changed away from a reg_clk edge");
  end

  // Edge 1 is the first reg_clk edge after reg_rst_n rises. reg_ack rises
  // at edge 10 at the earliest, and exactly then for a request raised in the
  // first cycle after the release.
  int register_release_edges = 100;
  bit request_from_release = 0;

  always @(posedge reg_clk) begin
    compute_reset_edges = rst_n ? 0 : compute_reset_edges + 1;
    register_reset_edges = reg_rst_n ? 0 : register_reset_edges + 1;
    if (!reg_rst_n) begin
      register_release_edges = 0;
      request_from_release = 1;
    end
    else if (register_release_edges < 100) begin
      register_release_edges++;
    end
    if ((register_release_edges >= 2 && !reg_req) || !rst_n)
      request_from_release = 0;

    if (enable && reg_rst_n && register_release_edges <= 11) begin
      if (reg_ack && !ack_last && register_release_edges <= 10)
        fail($sformatf("reg_ack rose at reg_clk edge %0d after the register reset, before edge 10",
                       register_release_edges - 1));
      if (!reg_ack && register_release_edges == 11 && request_from_release)
        fail("reg_ack did not rise at reg_clk edge 10 after the register reset for a request raised at edge 1");
    end

    // a compute reset withdraws reg_ack and may end a handshake early
    if (!rst_n || !reg_rst_n)
      quiet_after_reset = 8;
    else if (quiet_after_reset > 0)
      quiet_after_reset--;

    if (enable) begin
      if (register_reset_edges >= 2 && reg_ack !== 1'b0)
        fail("reg_ack is high during the register reset");
      if (compute_reset_edges >= 4 && reg_ack !== 1'b0)
        fail("reg_ack is still high three reg_clk cycles into the compute reset");
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");

      if (reg_rst_n) begin
        if (reg_ack && !ack_last && !reg_req)
          fail("reg_ack rose with no request");
        if (!reg_ack && ack_last && reg_req && quiet_after_reset == 0)
          fail("reg_ack fell while the request was still held");
        if (reg_ack && ack_last && !we_last && reg_rdata !== rdata_last)
          fail("reg_rdata changed while reg_ack was high for a read");
        if (req_last && reg_req
            && (reg_addr !== addr_last || reg_we !== we_last || (reg_we && reg_wdata !== wdata_last)))
          fail("register request fields changed while reg_req was high");
      end
    end

    ack_last = reg_ack;
    req_last = reg_req;
    we_last = reg_we;
    addr_last = reg_addr;
    wdata_last = reg_wdata;
    rdata_last = reg_rdata;
  end

endmodule
