// ==============================================================================
// ports_lockstep_tb.sv    released and rewritten port units in lockstep
// ==============================================================================

// The released units are renamed NAME_released when the bench is built.

module ports_lockstep_tb;

  import sddmm_pkg::*;

  // ============================================================================
  // Run control
  // ============================================================================

  localparam int PERIOD      = 10;
  localparam int PHASE       = 400;
  localparam int PATTERNS    = 5;
  localparam int MISMATCH_MAX = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic compare_on = 1'b0;

  int unsigned seed = 1;
  int          cycles = 20000;
  int          cycle = 0;
  int          mismatches = 0;
  int          checks = 0;
  int          resets = 0;

  always #(PERIOD / 2) clk = ~clk;

  // Patterns of a handshake input: 0 random, 1 toggling every cycle,
  // 2 mostly low (held low for 40 cycles at a time), 3 mostly high,
  // 4 one pulse in each window of 8 cycles, at an offset that steps.
  function automatic int pattern_of(int port);
    return ((cycle / PHASE) + port) % PATTERNS;
  endfunction

  function automatic logic handshake_bit(int port);
    int window;
    case (pattern_of(port))
      0:       return 1'($urandom_range(1));
      1:       return 1'(cycle % 2);
      2:       return (cycle % 44) >= 40;
      3:       return $urandom_range(9) != 0;
      default: begin
        window = cycle / 8;
        return (cycle % 8) == (window % 8);
      end
    endcase
  endfunction

  // ============================================================================
  // Score output
  // ============================================================================

  logic        so_slot_take;
  logic        so_result_valid;
  logic [2:0]  so_result_slot;
  logic [23:0] so_result_edge_id;
  logic [1:0]  so_result_flags;
  logic [31:0] so_result_score;
  logic        so_score_ready;
  logic        so_take_wanted;

  logic        so_slot_available [2];
  logic [2:0]  so_slot_index     [2];
  logic        so_score_valid    [2];
  logic [63:0] so_score_data     [2];
  logic        so_event_score    [2];
  logic        so_busy           [2];

  score_output_released u_score_output_released (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .slot_available (so_slot_available[0]), .slot_index (so_slot_index[0]), .slot_take (so_slot_take),
    .result_valid (so_result_valid), .result_slot (so_result_slot), .result_edge_id (so_result_edge_id),
    .result_flags (so_result_flags), .result_score (so_result_score),
    .score_valid (so_score_valid[0]), .score_ready (so_score_ready), .score_data (so_score_data[0]),
    .event_score (so_event_score[0]), .busy (so_busy[0])
  );

  score_output u_score_output (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .slot_available (so_slot_available[1]), .slot_index (so_slot_index[1]), .slot_take (so_slot_take),
    .result_valid (so_result_valid), .result_slot (so_result_slot), .result_edge_id (so_result_edge_id),
    .result_flags (so_result_flags), .result_score (so_result_score),
    .score_valid (so_score_valid[1]), .score_ready (so_score_ready), .score_data (so_score_data[1]),
    .event_score (so_event_score[1]), .busy (so_busy[1])
  );

  assign so_slot_take = so_take_wanted & so_slot_available[0];

  // Results come back for slots taken some cycles before, as from the lanes.
  logic [SLOTS-1:0] so_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      so_waiting <= '0;
    end else begin
      if (so_slot_take) begin
        so_waiting[so_slot_index[0]] <= 1'b1;
      end
      if (so_result_valid) begin
        so_waiting[so_result_slot] <= 1'b0;
      end
    end
  end

  task automatic drive_score_output();
    int pick;
    so_take_wanted    = $urandom_range(3) != 0;
    so_score_ready    = handshake_bit(0);
    so_result_valid   = 1'b0;
    so_result_slot    = 3'($urandom_range(7));
    pick              = $urandom_range(7);
    for (int step = 0; step < SLOTS; step++) begin
      if (!so_result_valid && so_waiting[(pick + step) % SLOTS] && $urandom_range(2) != 0) begin
        so_result_valid = 1'b1;
        so_result_slot  = 3'((pick + step) % SLOTS);
      end
    end
    if ($urandom_range(49) == 0) begin
      so_result_valid = 1'b1;
    end
    so_result_edge_id = 24'($urandom);
    so_result_flags   = 2'($urandom_range(3));
    so_result_score   = $urandom;
  endtask

  // ============================================================================
  // Miss control
  // ============================================================================

  logic                 mc_lookup_valid;
  logic [DEST_BITS-1:0] mc_lookup_dest;
  logic                 mc_allocate;
  logic                 mc_allocate_way;
  logic                 mc_merge;
  logic                 mc_park_wanted;
  logic                 mc_replay_done;
  logic [2:0]           mc_replay_done_entry;
  logic                 mc_fill_done;
  logic [2:0]           mc_fill_done_entry;
  logic                 mc_fill_done_error;
  logic [BASE_BITS-1:0] mc_feature_base;
  logic                 mc_axi_arready;

  logic                             mc_lookup_match        [2];
  logic [ENTRY_BITS-1:0]            mc_lookup_match_index  [2];
  logic                             mc_lookup_match_way    [2];
  logic [WAYS-1:0]                  mc_lookup_busy_way     [2];
  logic                             mc_free_available      [2];
  logic [ENTRY_BITS-1:0]            mc_free_index          [2];
  logic [ENTRIES-1:0][SET_BITS-1:0] mc_entry_set           [2];
  logic [ENTRIES-1:0]               mc_entry_way           [2];
  logic [ENTRIES-1:0]               mc_entry_complete      [2];
  logic [ENTRIES-1:0]               mc_entry_failed        [2];
  logic                             mc_any_live            [2];
  logic                             mc_axi_arvalid         [2];
  logic [AXI_ID_BITS-1:0]           mc_axi_arid            [2];
  logic [ADDRESS_BITS-1:0]          mc_axi_araddr          [2];

  miss_ctrl_released u_miss_ctrl_released (
    .miss_clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .lookup_valid (mc_lookup_valid), .lookup_dest (mc_lookup_dest),
    .lookup_match (mc_lookup_match[0]), .lookup_match_index (mc_lookup_match_index[0]),
    .lookup_match_way (mc_lookup_match_way[0]), .lookup_busy_way (mc_lookup_busy_way[0]),
    .free_available (mc_free_available[0]), .free_index (mc_free_index[0]),
    .allocate (mc_allocate), .allocate_way (mc_allocate_way), .merge (mc_merge),
    .replay_done (mc_replay_done), .replay_done_entry (mc_replay_done_entry),
    .fill_done (mc_fill_done), .fill_done_entry (mc_fill_done_entry), .fill_done_error (mc_fill_done_error),
    .entry_set (mc_entry_set[0]), .entry_way (mc_entry_way[0]), .entry_complete (mc_entry_complete[0]),
    .entry_failed (mc_entry_failed[0]), .any_live (mc_any_live[0]), .feature_base (mc_feature_base),
    .axi_arvalid (mc_axi_arvalid[0]), .axi_arready (mc_axi_arready), .axi_arid (mc_axi_arid[0]),
    .axi_araddr (mc_axi_araddr[0])
  );

  miss_ctrl u_miss_ctrl (
    .miss_clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .lookup_valid (mc_lookup_valid), .lookup_dest (mc_lookup_dest),
    .lookup_match (mc_lookup_match[1]), .lookup_match_index (mc_lookup_match_index[1]),
    .lookup_match_way (mc_lookup_match_way[1]), .lookup_busy_way (mc_lookup_busy_way[1]),
    .free_available (mc_free_available[1]), .free_index (mc_free_index[1]),
    .allocate (mc_allocate), .allocate_way (mc_allocate_way), .merge (mc_merge),
    .replay_done (mc_replay_done), .replay_done_entry (mc_replay_done_entry),
    .fill_done (mc_fill_done), .fill_done_entry (mc_fill_done_entry), .fill_done_error (mc_fill_done_error),
    .entry_set (mc_entry_set[1]), .entry_way (mc_entry_way[1]), .entry_complete (mc_entry_complete[1]),
    .entry_failed (mc_entry_failed[1]), .any_live (mc_any_live[1]), .feature_base (mc_feature_base),
    .axi_arvalid (mc_axi_arvalid[1]), .axi_arready (mc_axi_arready), .axi_arid (mc_axi_arid[1]),
    .axi_araddr (mc_axi_araddr[1])
  );

  // The lookup decides in the cycle of its match, as the tag lookup does.
  assign mc_allocate = mc_lookup_valid & mc_park_wanted & !mc_lookup_match[0] & mc_free_available[0];
  assign mc_merge    = mc_lookup_valid & mc_park_wanted & mc_lookup_match[0];

  // Parked edges and sent requests, so that replays and fills name entries
  // that have them.
  int                 mc_parked [ENTRIES];
  logic [ENTRIES-1:0] mc_requested;
  int                 mc_arvalid_cycles;
  int                 mc_ready_offset = 0;
  int                 mc_long_stalls = 0;
  logic [9:0]         mc_offsets_seen = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        mc_parked[entry] <= 0;
      end
      mc_requested      <= '0;
      mc_arvalid_cycles <= 0;
    end else begin
      if (mc_allocate || mc_merge) begin
        mc_parked[mc_lookup_match[0] ? mc_lookup_match_index[0] : mc_free_index[0]] <=
          mc_parked[mc_lookup_match[0] ? mc_lookup_match_index[0] : mc_free_index[0]] + 1;
      end
      if (mc_replay_done) begin
        mc_parked[mc_replay_done_entry] <= mc_parked[mc_replay_done_entry] - 1;
      end
      if (mc_axi_arvalid[0] && mc_axi_arready) begin
        mc_requested[mc_axi_arid[0]] <= 1'b1;
        mc_ready_offset           <= mc_ready_offset + 1;
        if (mc_arvalid_cycles >= 20) begin
          mc_long_stalls <= mc_long_stalls + 1;
        end
        if (mc_arvalid_cycles < 10) begin
          mc_offsets_seen[mc_arvalid_cycles] <= 1'b1;
        end
      end
      if (mc_fill_done) begin
        mc_requested[mc_fill_done_entry] <= 1'b0;
      end
      mc_arvalid_cycles <= (mc_axi_arvalid[0] && !mc_axi_arready) ? mc_arvalid_cycles + 1 : 0;
    end
  end

  task automatic drive_miss_ctrl();
    int pick;
    mc_lookup_valid = $urandom_range(2) != 0;
    mc_lookup_dest  = 20'($urandom_range(23));
    mc_lookup_dest[SET_BITS +: 2] = 2'($urandom_range(3));
    mc_park_wanted  = $urandom_range(3) != 0;
    mc_allocate_way = 1'($urandom_range(1));
    if ($urandom_range(499) == 0) begin
      mc_feature_base = 33'({$urandom, $urandom});
    end

    // axi_arready: in pattern 4 one pulse a set number of cycles after
    // axi_arvalid rises, the number stepping from 0 to 9 request by request.
    if (pattern_of(1) == 4) begin
      mc_axi_arready = mc_axi_arvalid[0] && (mc_arvalid_cycles == mc_ready_offset % 10);
    end else begin
      mc_axi_arready = handshake_bit(1);
    end

    mc_replay_done       = 1'b0;
    mc_replay_done_entry = 3'($urandom_range(7));
    pick                 = $urandom_range(7);
    for (int step = 0; step < ENTRIES; step++) begin
      if (!mc_replay_done && mc_parked[(pick + step) % ENTRIES] > 0 && mc_entry_complete[0][(pick + step) % ENTRIES]
          && $urandom_range(1) != 0) begin
        mc_replay_done       = 1'b1;
        mc_replay_done_entry = 3'((pick + step) % ENTRIES);
      end
    end

    mc_fill_done       = 1'b0;
    mc_fill_done_entry = 3'($urandom_range(7));
    mc_fill_done_error = $urandom_range(7) == 0;
    pick               = $urandom_range(7);
    for (int step = 0; step < ENTRIES; step++) begin
      if (!mc_fill_done && mc_requested[(pick + step) % ENTRIES] && $urandom_range(5) == 0) begin
        mc_fill_done       = 1'b1;
        mc_fill_done_entry = 3'((pick + step) % ENTRIES);
      end
    end
  endtask

  // ============================================================================
  // Fill path
  // ============================================================================

  logic                             fp_axi_rvalid;
  logic [AXI_ID_BITS-1:0]           fp_axi_rid;
  logic [AXI_DATA_BITS-1:0]         fp_axi_rdata;
  logic [1:0]                       fp_axi_rresp;
  logic                             fp_axi_rlast;
  logic [ENTRIES-1:0][SET_BITS-1:0] fp_entry_set;
  logic [ENTRIES-1:0]               fp_entry_way;
  logic [BEAT_BITS-1:0]             fp_beats [ENTRIES];
  logic                             fp_accepted;

  logic                         fp_axi_rready      [2];
  logic                         fp_write_valid     [2];
  logic [BANK_SELECT_BITS-1:0]  fp_write_bank      [2];
  logic [BANK_ADDRESS_BITS-1:0] fp_write_address   [2];
  logic [WORD_BITS-1:0]         fp_write_data      [2];
  logic [BANKS-1:0]             fp_bank_request    [2];
  logic                         fp_fill_done       [2];
  logic [ENTRY_BITS-1:0]        fp_fill_done_entry [2];
  logic                         fp_fill_done_error [2];
  logic [SET_BITS-1:0]          fp_fill_done_set   [2];
  logic                         fp_fill_done_way   [2];
  logic                         fp_busy            [2];

  fill_path_released u_fill_path_released (
    .miss_clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .axi_rvalid (fp_axi_rvalid), .axi_rready (fp_axi_rready[0]), .axi_rid (fp_axi_rid),
    .axi_rdata (fp_axi_rdata), .axi_rresp (fp_axi_rresp), .axi_rlast (fp_axi_rlast),
    .entry_set (fp_entry_set), .entry_way (fp_entry_way),
    .write_valid (fp_write_valid[0]), .write_bank (fp_write_bank[0]), .write_address (fp_write_address[0]),
    .write_data (fp_write_data[0]), .bank_request (fp_bank_request[0]),
    .fill_done (fp_fill_done[0]), .fill_done_entry (fp_fill_done_entry[0]), .fill_done_error (fp_fill_done_error[0]),
    .fill_done_set (fp_fill_done_set[0]), .fill_done_way (fp_fill_done_way[0]), .busy (fp_busy[0])
  );

  fill_path u_fill_path (
    .miss_clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .axi_rvalid (fp_axi_rvalid), .axi_rready (fp_axi_rready[1]), .axi_rid (fp_axi_rid),
    .axi_rdata (fp_axi_rdata), .axi_rresp (fp_axi_rresp), .axi_rlast (fp_axi_rlast),
    .entry_set (fp_entry_set), .entry_way (fp_entry_way),
    .write_valid (fp_write_valid[1]), .write_bank (fp_write_bank[1]), .write_address (fp_write_address[1]),
    .write_data (fp_write_data[1]), .bank_request (fp_bank_request[1]),
    .fill_done (fp_fill_done[1]), .fill_done_entry (fp_fill_done_entry[1]), .fill_done_error (fp_fill_done_error[1]),
    .fill_done_set (fp_fill_done_set[1]), .fill_done_way (fp_fill_done_way[1]), .busy (fp_busy[1])
  );

  // Bursts of four beats by ID, interleaved, held while not accepted.
  always_ff @(posedge clk) begin
    fp_accepted <= fp_axi_rvalid & fp_axi_rready[0];
    if (!rst_n) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        fp_beats[entry] <= '0;
      end
    end else if (fp_axi_rvalid && fp_axi_rready[0]) begin
      fp_beats[fp_axi_rid] <= fp_beats[fp_axi_rid] + 1'b1;
    end
  end

  task automatic drive_fill_path();
    if (!fp_axi_rvalid || fp_accepted || !rst_n) begin
      fp_axi_rvalid = handshake_bit(2);
      fp_axi_rid    = 3'($urandom_range(7));
      fp_axi_rdata  = {8{$urandom}};
      fp_axi_rresp  = ($urandom_range(15) == 0) ? 2'b10 : 2'b00;
    end
    fp_axi_rlast = fp_beats[fp_axi_rid] == 2'd3;
    if ($urandom_range(99) == 0) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        fp_entry_set[entry] = 6'($urandom);
        fp_entry_way[entry] = 1'($urandom);
      end
    end
  endtask

  // ============================================================================
  // Edge input
  // ============================================================================

  logic                 ei_edge_valid;
  logic [EDGE_BITS-1:0] ei_edge_data;
  logic                 ei_cfg_enable;
  logic                 ei_cfg_flush;
  logic                 ei_engine_drained;
  logic [ROWS-1:0]      ei_row_full;
  logic                 ei_row_done;
  logic                 ei_row_done_row;
  logic                 ei_take_wanted;
  logic                 ei_head_take;
  logic [SOURCE_BITS-1:0] ei_source;

  logic                    ei_edge_ready  [2];
  logic                    ei_flush_clear [2];
  logic                    ei_flush_done  [2];
  logic [ROWS-1:0]         ei_row_release [2];
  logic                    ei_head_valid  [2];
  logic [DEST_BITS-1:0]    ei_head_dest   [2];
  logic [EDGE_ID_BITS-1:0] ei_head_id     [2];
  logic                    ei_head_row    [2];
  logic                    ei_busy        [2];
  logic                    ei_event_edge  [2];

  edge_input_released u_edge_input_released (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .edge_valid (ei_edge_valid), .edge_ready (ei_edge_ready[0]), .edge_data (ei_edge_data),
    .cfg_enable (ei_cfg_enable), .cfg_flush (ei_cfg_flush), .engine_drained (ei_engine_drained),
    .flush_clear (ei_flush_clear[0]), .flush_done (ei_flush_done[0]),
    .row_full (ei_row_full), .row_release (ei_row_release[0]), .row_done (ei_row_done), .row_done_row (ei_row_done_row),
    .head_valid (ei_head_valid[0]), .head_dest (ei_head_dest[0]), .head_id (ei_head_id[0]), .head_row (ei_head_row[0]),
    .head_take (ei_head_take), .busy (ei_busy[0]), .event_edge (ei_event_edge[0])
  );

  edge_input u_edge_input (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .edge_valid (ei_edge_valid), .edge_ready (ei_edge_ready[1]), .edge_data (ei_edge_data),
    .cfg_enable (ei_cfg_enable), .cfg_flush (ei_cfg_flush), .engine_drained (ei_engine_drained),
    .flush_clear (ei_flush_clear[1]), .flush_done (ei_flush_done[1]),
    .row_full (ei_row_full), .row_release (ei_row_release[1]), .row_done (ei_row_done), .row_done_row (ei_row_done_row),
    .head_valid (ei_head_valid[1]), .head_dest (ei_head_dest[1]), .head_id (ei_head_id[1]), .head_row (ei_head_row[1]),
    .head_take (ei_head_take), .busy (ei_busy[1]), .event_edge (ei_event_edge[1])
  );

  assign ei_head_take = ei_take_wanted & ei_head_valid[0];

  task automatic drive_edge_input();
    ei_edge_valid = handshake_bit(3);
    if ($urandom_range(7) == 0) begin
      ei_source = ei_source + 20'd1;
    end
    ei_edge_data      = {ei_source, 20'($urandom_range(4095)), 24'($urandom)};
    ei_cfg_enable     = $urandom_range(63) != 0;
    ei_cfg_flush      = ($urandom_range(299) == 0) ? 1'b1 : (ei_cfg_flush && $urandom_range(19) != 0);
    ei_engine_drained = $urandom_range(1) != 0;
    ei_take_wanted    = handshake_bit(4);
    ei_row_done       = $urandom_range(3) == 0;
    ei_row_done_row   = 1'($urandom_range(1));
    for (int row = 0; row < ROWS; row++) begin
      if (ei_row_release[0][row]) begin
        ei_row_full[row] = 1'b0;
      end else if ($urandom_range(5) == 0) begin
        ei_row_full[row] = 1'b1;
      end
    end
  endtask

  // ============================================================================
  // Source buffer
  // ============================================================================

  logic         sb_src_valid;
  logic [255:0] sb_src_data;
  logic [1:0]   sb_row_release;
  logic         sb_read_row;
  logic [2:0]   sb_read_word;

  logic         sb_src_ready [2];
  logic [1:0]   sb_row_full  [2];
  logic [127:0] sb_read_data [2];

  src_buffer_released u_src_buffer_released (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .src_valid (sb_src_valid), .src_ready (sb_src_ready[0]), .src_data (sb_src_data),
    .row_full (sb_row_full[0]), .row_release (sb_row_release), .read_row (sb_read_row),
    .read_word (sb_read_word), .read_data (sb_read_data[0])
  );

  src_buffer u_src_buffer (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .src_valid (sb_src_valid), .src_ready (sb_src_ready[1]), .src_data (sb_src_data),
    .row_full (sb_row_full[1]), .row_release (sb_row_release), .read_row (sb_read_row),
    .read_word (sb_read_word), .read_data (sb_read_data[1])
  );

  task automatic drive_src_buffer();
    sb_src_valid = handshake_bit(5);
    sb_src_data  = {8{$urandom}};
    for (int row = 0; row < ROWS; row++) begin
      sb_row_release[row] = sb_row_full[0][row] && $urandom_range(15) == 0;
    end
    sb_read_row  = 1'($urandom_range(1));
    sb_read_word = 3'($urandom_range(7));
  endtask

  // ============================================================================
  // Registers
  // ============================================================================

  logic        cs_access_valid;
  logic        cs_access_write;
  logic [5:0]  cs_access_addr;
  logic [31:0] cs_access_wdata;
  logic        cs_flush_done;
  logic        cs_status_busy;
  logic        cs_status_miss_held;
  logic [4:0]  cs_events;

  logic [31:0] cs_access_rdata     [2];
  logic        cs_cfg_enable       [2];
  logic        cs_cfg_flush        [2];
  logic [39:7] cs_cfg_feature_base [2];

  csr_released u_csr_released (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .access_valid (cs_access_valid), .access_write (cs_access_write), .access_addr (cs_access_addr),
    .access_wdata (cs_access_wdata), .access_rdata (cs_access_rdata[0]),
    .cfg_enable (cs_cfg_enable[0]), .cfg_flush (cs_cfg_flush[0]), .cfg_feature_base (cs_cfg_feature_base[0]),
    .flush_done (cs_flush_done), .status_busy (cs_status_busy), .status_miss_held (cs_status_miss_held),
    .event_edge (ei_event_edge[0]), .event_score (cs_events[0]), .event_hit (cs_events[1]),
    .event_merge (cs_events[2]), .event_miss (cs_events[3]), .event_fill_error (cs_events[4])
  );

  csr u_csr (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .access_valid (cs_access_valid), .access_write (cs_access_write), .access_addr (cs_access_addr),
    .access_wdata (cs_access_wdata), .access_rdata (cs_access_rdata[1]),
    .cfg_enable (cs_cfg_enable[1]), .cfg_flush (cs_cfg_flush[1]), .cfg_feature_base (cs_cfg_feature_base[1]),
    .flush_done (cs_flush_done), .status_busy (cs_status_busy), .status_miss_held (cs_status_miss_held),
    .event_edge (ei_event_edge[0]), .event_score (cs_events[0]), .event_hit (cs_events[1]),
    .event_merge (cs_events[2]), .event_miss (cs_events[3]), .event_fill_error (cs_events[4])
  );

  task automatic drive_csr();
    cs_access_valid     = $urandom_range(3) == 0;
    cs_access_write     = $urandom_range(3) == 0;
    cs_access_addr      = ($urandom_range(1) != 0) ? 6'(8 + $urandom_range(6)) : 6'($urandom_range(15));
    cs_access_wdata     = $urandom;
    cs_flush_done       = $urandom_range(15) == 0;
    cs_status_busy      = $urandom_range(1) != 0;
    cs_status_miss_held = $urandom_range(3) == 0;
    cs_events           = 5'($urandom);
  endtask

  // ============================================================================
  // Comparison
  // ============================================================================

  task automatic compare(string name, logic [255:0] released, logic [255:0] rewritten);
    checks++;
    if (released !== rewritten) begin
      mismatches++;
      if (mismatches <= MISMATCH_MAX) begin
        $display("MISMATCH cycle %0d %s: released %0h rewritten %0h", cycle, name, released, rewritten);
      end
    end
  endtask

  task automatic compare_all();
    compare("score_output.slot_available", 256'(so_slot_available[0]), 256'(so_slot_available[1]));
    compare("score_output.slot_index",     256'(so_slot_index[0]),     256'(so_slot_index[1]));
    compare("score_output.score_valid",    256'(so_score_valid[0]),    256'(so_score_valid[1]));
    compare("score_output.score_data",     256'(so_score_data[0]),     256'(so_score_data[1]));
    compare("score_output.event_score",    256'(so_event_score[0]),    256'(so_event_score[1]));
    compare("score_output.busy",           256'(so_busy[0]),           256'(so_busy[1]));

    compare("miss_ctrl.lookup_match",       256'(mc_lookup_match[0]),       256'(mc_lookup_match[1]));
    compare("miss_ctrl.lookup_match_index", 256'(mc_lookup_match_index[0]), 256'(mc_lookup_match_index[1]));
    compare("miss_ctrl.lookup_match_way",   256'(mc_lookup_match_way[0]),   256'(mc_lookup_match_way[1]));
    compare("miss_ctrl.lookup_busy_way",    256'(mc_lookup_busy_way[0]),    256'(mc_lookup_busy_way[1]));
    compare("miss_ctrl.free_available",     256'(mc_free_available[0]),     256'(mc_free_available[1]));
    compare("miss_ctrl.free_index",         256'(mc_free_index[0]),         256'(mc_free_index[1]));
    compare("miss_ctrl.entry_set",          256'(mc_entry_set[0]),          256'(mc_entry_set[1]));
    compare("miss_ctrl.entry_way",          256'(mc_entry_way[0]),          256'(mc_entry_way[1]));
    compare("miss_ctrl.entry_complete",     256'(mc_entry_complete[0]),     256'(mc_entry_complete[1]));
    compare("miss_ctrl.entry_failed",       256'(mc_entry_failed[0]),       256'(mc_entry_failed[1]));
    compare("miss_ctrl.any_live",           256'(mc_any_live[0]),           256'(mc_any_live[1]));
    compare("miss_ctrl.axi_arvalid",        256'(mc_axi_arvalid[0]),        256'(mc_axi_arvalid[1]));
    compare("miss_ctrl.axi_arid",           256'(mc_axi_arid[0]),           256'(mc_axi_arid[1]));
    compare("miss_ctrl.axi_araddr",         256'(mc_axi_araddr[0]),         256'(mc_axi_araddr[1]));

    compare("fill_path.axi_rready",      256'(fp_axi_rready[0]),      256'(fp_axi_rready[1]));
    compare("fill_path.write_valid",     256'(fp_write_valid[0]),     256'(fp_write_valid[1]));
    compare("fill_path.write_bank",      256'(fp_write_bank[0]),      256'(fp_write_bank[1]));
    compare("fill_path.write_address",   256'(fp_write_address[0]),   256'(fp_write_address[1]));
    compare("fill_path.write_data",      256'(fp_write_data[0]),      256'(fp_write_data[1]));
    compare("fill_path.bank_request",    256'(fp_bank_request[0]),    256'(fp_bank_request[1]));
    compare("fill_path.fill_done",       256'(fp_fill_done[0]),       256'(fp_fill_done[1]));
    compare("fill_path.fill_done_entry", 256'(fp_fill_done_entry[0]), 256'(fp_fill_done_entry[1]));
    compare("fill_path.fill_done_error", 256'(fp_fill_done_error[0]), 256'(fp_fill_done_error[1]));
    compare("fill_path.fill_done_set",   256'(fp_fill_done_set[0]),   256'(fp_fill_done_set[1]));
    compare("fill_path.fill_done_way",   256'(fp_fill_done_way[0]),   256'(fp_fill_done_way[1]));
    compare("fill_path.busy",            256'(fp_busy[0]),            256'(fp_busy[1]));

    compare("edge_input.edge_ready",  256'(ei_edge_ready[0]),  256'(ei_edge_ready[1]));
    compare("edge_input.flush_clear", 256'(ei_flush_clear[0]), 256'(ei_flush_clear[1]));
    compare("edge_input.flush_done",  256'(ei_flush_done[0]),  256'(ei_flush_done[1]));
    compare("edge_input.row_release", 256'(ei_row_release[0]), 256'(ei_row_release[1]));
    compare("edge_input.head_valid",  256'(ei_head_valid[0]),  256'(ei_head_valid[1]));
    compare("edge_input.head_dest",   256'(ei_head_dest[0]),   256'(ei_head_dest[1]));
    compare("edge_input.head_id",     256'(ei_head_id[0]),     256'(ei_head_id[1]));
    compare("edge_input.head_row",    256'(ei_head_row[0]),    256'(ei_head_row[1]));
    compare("edge_input.busy",        256'(ei_busy[0]),        256'(ei_busy[1]));
    compare("edge_input.event_edge",  256'(ei_event_edge[0]),  256'(ei_event_edge[1]));

    compare("src_buffer.src_ready", 256'(sb_src_ready[0]), 256'(sb_src_ready[1]));
    compare("src_buffer.row_full",  256'(sb_row_full[0]),  256'(sb_row_full[1]));
    compare("src_buffer.read_data", 256'(sb_read_data[0]), 256'(sb_read_data[1]));

    compare("csr.access_rdata",     256'(cs_access_rdata[0]),     256'(cs_access_rdata[1]));
    compare("csr.cfg_enable",       256'(cs_cfg_enable[0]),       256'(cs_cfg_enable[1]));
    compare("csr.cfg_flush",        256'(cs_cfg_flush[0]),        256'(cs_cfg_flush[1]));
    compare("csr.cfg_feature_base", 256'(cs_cfg_feature_base[0]), 256'(cs_cfg_feature_base[1]));
  endtask

  // ============================================================================
  // Corner counts
  // ============================================================================

  int slots_full_stalls = 0;
  int ready_toggles     = 0;
  int src_stalls        = 0;
  int edge_stalls       = 0;
  int r_stalls          = 0;

  always_ff @(posedge clk) begin
    if (rst_n && compare_on) begin
      if (!so_slot_available[0] && so_score_valid[0] && !so_score_ready) begin
        slots_full_stalls <= slots_full_stalls + 1;
      end
      if (pattern_of(0) == 1 && so_score_valid[0]) begin
        ready_toggles <= ready_toggles + 1;
      end
      if (sb_src_valid && !sb_src_ready[0]) begin
        src_stalls <= src_stalls + 1;
      end
      if (ei_edge_valid && !ei_edge_ready[0]) begin
        edge_stalls <= edge_stalls + 1;
      end
      if (fp_axi_rvalid && !fp_axi_rready[0]) begin
        r_stalls <= r_stalls + 1;
      end
    end
  end

  // ============================================================================
  // Sequence
  // ============================================================================

  int reset_left = 4;
  int next_reset;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    next_reset  = 1000 + $urandom_range(1000);
    ei_source   = '0;
    ei_row_full = '0;
    ei_cfg_flush = 1'b0;
    mc_feature_base = 33'h1_2345_6789;
    fp_axi_rvalid = 1'b0;
    fp_entry_set  = '0;
    fp_entry_way  = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fp_entry_set[entry] = 6'($urandom);
      fp_entry_way[entry] = 1'($urandom);
    end

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;

      // Resets of 1 to 4 cycles in mid-traffic, after the first one of 4.
      if (reset_left > 0) begin
        rst_n = 1'b0;
        reset_left--;
      end else begin
        rst_n = 1'b1;
        compare_on = 1'b1;
        if (cycle >= next_reset) begin
          reset_left = 1 + $urandom_range(3);
          next_reset = cycle + 1000 + $urandom_range(1500);
          resets++;
        end
      end

      drive_score_output();
      drive_miss_ctrl();
      drive_fill_path();
      drive_edge_input();
      drive_src_buffer();
      drive_csr();

      #(PERIOD / 2 - 1);
      if (compare_on) begin
        compare_all();
      end
    end

    $display("lockstep %0d cycles, seed %0d, %0d checks, %0d mid-traffic resets", cycles, seed, checks, resets);
    $display("lockstep corners: slots full and stalled %0d, toggling ready with a score %0d, AR stalls of 20 or more %0d, AR ready offsets %b, stalls src %0d edge %0d R %0d",
             slots_full_stalls, ready_toggles, mc_long_stalls, mc_offsets_seen, src_stalls, edge_stalls, r_stalls);
    if (mismatches == 0 && slots_full_stalls > 0 && ready_toggles > 0 && mc_long_stalls > 0 && (&mc_offsets_seen)
        && resets > 0 && src_stalls > 0 && edge_stalls > 0 && r_stalls > 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      if (mismatches == 0) begin
        $display("a corner case was not reached");
      end
      $display("LOCKSTEP FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
