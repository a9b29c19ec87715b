// ==============================================================================
// tb_axi_memory.sv    AXI4 read slave holding the feature table
// ==============================================================================

`timescale 1ns/1ps

module tb_axi_memory
  import tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [2:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [2:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  int           layer,
  input  int           ar_ready_pct,
  input  int           fill_min,
  input  int           fill_max,
  input  int           r_gap_pct,
  input  bit           interleave,
  input  int           error_pct,
  input  bit           hold_ar,
  input  bit           hold_r
);

  // ----------------------------------------------------------------------------
  // Directed errors and delays, by byte address
  // ----------------------------------------------------------------------------

  int fail_count [logic [39:0]];
  int extra_delay[logic [39:0]];

  function automatic void fail_next(input logic [39:0] address, input int count);
    fail_count[address] = count;
  endfunction

  function automatic void delay_next(input logic [39:0] address, input int cycles);
    extra_delay[address] = cycles;
  endfunction

  // ----------------------------------------------------------------------------
  // Bursts by ID
  // ----------------------------------------------------------------------------

  bit            busy      [8] = '{default: 0};
  logic [1023:0] data      [8];
  longint        ready_at  [8];
  int            beat      [8];
  bit            failed    [8];
  int            error_beat[8];
  logic [1:0]    error_resp[8];

  longint        now = 0;
  bit            ar_fire = 0;
  bit            r_fire  = 0;
  logic [2:0]    ar_id = '0;
  logic [39:0]   ar_address = '0;
  int            current = -1;
  int            streak  = -1;

  always @(posedge clk) begin
    now++;
    ar_fire = rst_n && axi_arvalid && axi_arready;
    r_fire  = rst_n && axi_rvalid && axi_rready;
    ar_id = axi_arid;
    ar_address = axi_araddr;
  end

  // ----------------------------------------------------------------------------
  // Burst acceptance and beats, driven between clock edges
  // ----------------------------------------------------------------------------

  function automatic void accept_burst();
    int id;
    int latency;
    logic [47:0] key;

    id = int'(ar_id);
    key = line_key(layer, ar_address);
    busy[id] = 1;
    beat[id] = 0;
    data[id] = line_value.exists(key) ? line_value[key] : '0;

    latency = random_between(fill_min, fill_max);
    if (extra_delay.exists(ar_address)) begin
      latency += extra_delay[ar_address];
      extra_delay.delete(ar_address);
    end
    ready_at[id] = now + longint'(latency);

    failed[id] = chance(error_pct);
    if (fail_count.exists(ar_address) && fail_count[ar_address] > 0) begin
      failed[id] = 1;
      fail_count[ar_address]--;
    end
    error_beat[id] = random_below(4);
    error_resp[id] = 2'(random_between(1, 3));

    // a failed row carries wrong data, so that a kept line shows in the score
    if (failed[id])
      data[id] = ~data[id] ^ {32{32'h5A5A_0F0F}};
  endfunction

  function automatic int pick_burst();
    int ready[$];

    if (!interleave && streak >= 0 && busy[streak] && ready_at[streak] <= now)
      return streak;
    for (int id = 0; id < 8; id++) begin
      if (busy[id] && ready_at[id] <= now)
        ready.push_back(id);
    end
    if (ready.size() == 0)
      return -1;
    return ready[random_below(ready.size())];
  endfunction

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (busy[id])
        busy[id] = 0;
      current = -1;
      streak = -1;
      axi_rvalid <= 0;
      axi_arready <= 0;
      axi_rlast <= 0;
      axi_rresp <= 0;
    end
    else begin
      if (ar_fire)
        accept_burst();

      if (r_fire && current >= 0) begin
        beat[current]++;
        if (beat[current] == 4) begin
          busy[current] = 0;
          streak = -1;
        end
        else begin
          streak = current;
        end
        current = -1;
        axi_rvalid <= 0;
      end

      if (current < 0 && !hold_r && !chance(r_gap_pct)) begin
        current = pick_burst();
        if (current >= 0) begin
          axi_rvalid <= 1;
          axi_rid <= 3'(current);
          axi_rdata <= data[current][256 * beat[current] +: 256];
          axi_rresp <= (failed[current] && beat[current] == error_beat[current]) ? error_resp[current] : 2'b00;
          axi_rlast <= beat[current] == 3;
        end
      end

      axi_arready <= !hold_ar && chance(ar_ready_pct);
      ar_fire = 0;
      r_fire = 0;
    end
  end

  initial begin
    axi_rvalid = 0;
    axi_arready = 0;
    axi_rid = 0;
    axi_rdata = '0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

endmodule
