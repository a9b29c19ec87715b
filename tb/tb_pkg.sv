// ==============================================================================
// tb_pkg.sv    testbench data sets, random numbers and failure report
// ==============================================================================

`timescale 1ns/1ps

package tb_pkg;

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------

  localparam int CTRL            = 'h00;
  localparam int STATUS          = 'h01;
  localparam int FEATURE_BASE_LO = 'h02;
  localparam int FEATURE_BASE_HI = 'h03;
  localparam int EDGES           = 'h08;
  localparam int SCORES          = 'h09;
  localparam int HITS            = 'h0A;
  localparam int MERGES          = 'h0B;
  localparam int MISSES          = 'h0C;
  localparam int FILL_ERRORS     = 'h0D;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ----------------------------------------------------------------------------
  // Data set records
  // ----------------------------------------------------------------------------

  localparam int RECORD_BITS = 1072;
  localparam int RECORD_MAX  = 4096;

  localparam int RECORD_LAYER = 1;
  localparam int RECORD_EDGE  = 2;
  localparam int RECORD_ROW   = 3;
  localparam int RECORD_LINE  = 4;

  logic [RECORD_BITS-1:0] records [RECORD_MAX];

  logic [39:0]   layer_base       [$];
  int            layer_edge_first [$];
  int            layer_edge_count [$];
  int            layer_row_first  [$];
  int            layer_row_count  [$];

  logic [63:0]   edge_word   [$];
  logic [31:0]   edge_expect [$];
  int            edge_layer  [$];
  logic [1023:0] row_value   [$];

  // destination rows, keyed by {layer, byte address}
  logic [1023:0] line_value [logic [47:0]];

  // ----------------------------------------------------------------------------
  // Failure report
  // ----------------------------------------------------------------------------

  bit failed = 0;

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (at %0.3f ns)", reason, $realtime);
    failed = 1;
    $finish;
  endfunction

  // ----------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------

  // xorshift64*, so that a seed repeats a run whatever the simulator's own generator does
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'h0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // ----------------------------------------------------------------------------
  // Loading
  // ----------------------------------------------------------------------------

  function automatic logic [47:0] line_key(input int layer, input logic [39:0] address);
    return {layer[7:0], address};
  endfunction

  task automatic load_data(input string path);
    int layer;
    logic [RECORD_BITS-1:0] record;

    foreach (records[index])
      records[index] = '0;
    $readmemh(path, records);
    layer = -1;

    foreach (records[index]) begin
      record = records[index];
      case (int'(record[7:0]))
        0: break;
        RECORD_LAYER: begin
          layer++;
          layer_base.push_back(record[47:8]);
          layer_edge_first.push_back(edge_word.size());
          layer_edge_count.push_back(int'(record[63:48]));
          layer_row_first.push_back(row_value.size());
          layer_row_count.push_back(int'(record[79:64]));
        end
        RECORD_EDGE: begin
          edge_word.push_back(record[71:8]);
          edge_expect.push_back(record[103:72]);
          edge_layer.push_back(layer);
        end
        RECORD_ROW:
          row_value.push_back(record[1031:8]);
        RECORD_LINE:
          line_value[line_key(layer, record[47:8])] = record[1071:48];
        default:
          fail($sformatf("%s: record %0d has unknown type %0d", path, index, record[7:0]));
      endcase
    end

    if (layer < 0)
      fail($sformatf("%s: no layer found, run tb/gen_cases.py", path));
    foreach (layer_base[index]) begin
      if (index + 1 < layer_base.size()) begin
        if (layer_edge_first[index + 1] - layer_edge_first[index] != layer_edge_count[index])
          fail($sformatf("%s: layer %0d edge count does not match", path, index));
      end
    end
  endtask

endpackage
