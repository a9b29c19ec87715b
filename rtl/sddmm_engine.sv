// ==============================================================================
// sddmm_engine.sv edge score engine, top level
// ==============================================================================

module sddmm_engine
  import sddmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        edge_valid,
  output logic                        edge_ready,
  input  logic [EDGE_BITS-1:0]        edge_data,

  input  logic                        src_valid,
  output logic                        src_ready,
  input  logic [SOURCE_ROW_BEAT-1:0]  src_data,

  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [AXI_ID_BITS-1:0]      axi_arid,
  output logic [ADDRESS_BITS-1:0]     axi_araddr,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [AXI_ID_BITS-1:0]      axi_rid,
  input  logic [AXI_DATA_BITS-1:0]    axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,

  output logic                        score_valid,
  input  logic                        score_ready,
  output logic [SCORE_BITS-1:0]       score_data,

  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        reg_req,
  input  logic                        reg_we,
  input  logic [REG_ADDRESS_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0]    reg_wdata,
  output logic                        reg_ack,
  output logic [REG_DATA_BITS-1:0]    reg_rdata,

  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // ------------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------------

  logic compute_rst_n;
  logic port_rst_n;
  logic register_rst_n;
  logic compute_ready;

  reset_sync u_compute_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (compute_rst_n)
  );

  // A second synchronizer of rst_n gates the stream handshakes, so that the
  // output paths do not wait on the buffer tree of the main reset. Both assert
  // at once. A release one cycle apart only holds an output low one cycle
  // longer, because the registers behind it are in reset as well.
  reset_sync u_port_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (port_rst_n)
  );

  reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (register_rst_n)
  );

  reset_sync_both u_compute_ready (
    .clk   (reg_clk),
    .rst_n (register_rst_n),
    .d     (rst_n),
    .q     (compute_ready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------------------
  // Nets
  // ------------------------------------------------------------------------------

  // clocks
  logic                         lanes_clk;
  logic [BANKS-1:0]             bank_clk;
  logic                         miss_clk;
  logic [BANKS-1:0]             bank_request;
  logic [BANKS-1:0]             fill_bank_request;
  logic [BANKS-1:0]             issue_bank_request;

  // configuration and status
  logic                         access_valid;
  logic                         access_write;
  logic [REG_ADDRESS_BITS-1:0]  access_addr;
  logic [REG_DATA_BITS-1:0]     access_wdata;
  logic [REG_DATA_BITS-1:0]     access_rdata;
  logic                         cfg_enable;
  logic                         cfg_flush;
  logic [BASE_BITS-1:0]         cfg_feature_base;
  logic                         status_busy;
  logic                         event_edge;
  logic                         event_score;
  logic                         event_hit;
  logic                         event_merge;
  logic                         event_miss;
  logic                         flush_clear;
  logic                         flush_done;
  logic                         engine_drained;

  // edge input
  logic                         edge_ready_register;
  logic                         edge_busy;
  logic                         head_valid;
  logic [DEST_BITS-1:0]         head_dest;
  logic [EDGE_ID_BITS-1:0]      head_id;
  logic                         head_row;
  logic                         head_take;

  // rows
  logic                         src_ready_register;
  logic [ROWS-1:0]              row_full;
  logic [ROWS-1:0]              row_release;
  logic                         row_done;
  logic                         row_done_row;
  logic [WORD_BITS-1:0]         source_word;

  // lookup
  logic                         first_valid;
  logic                         lookup_busy;
  logic                         lookup_valid;
  logic [DEST_BITS-1:0]         lookup_dest;
  logic                         lookup_match;
  logic [ENTRY_BITS-1:0]        lookup_match_index;
  logic                         lookup_match_way;
  logic [WAYS-1:0]              entry_busy_way;
  logic [WAYS-1:0]              issue_busy_way;
  logic                         free_available;
  logic [ENTRY_BITS-1:0]        free_index;
  logic                         allocate;
  logic                         allocate_way;
  logic                         merge;
  logic                         hit_push;
  logic [SET_BITS-1:0]          hit_set;
  logic                         hit_way;
  logic                         hit_row;
  logic [EDGE_ID_BITS-1:0]      hit_id;
  logic                         hit_fifo_full;

  // misses and fills
  logic [ENTRIES-1:0][SET_BITS-1:0] entry_set;
  logic [ENTRIES-1:0]           entry_way;
  logic [ENTRIES-1:0]           entry_complete;
  logic [ENTRIES-1:0]           entry_failed;
  logic                         any_live;
  logic                         axi_arvalid_register;
  logic                         axi_rready_register;
  logic                         fill_busy;
  logic                         fill_done;
  logic [ENTRY_BITS-1:0]        fill_done_entry;
  logic                         fill_done_error;
  logic [SET_BITS-1:0]          fill_done_set;
  logic                         fill_done_way;
  logic                         write_valid;
  logic [BANK_SELECT_BITS-1:0]  write_bank;
  logic [BANK_ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]         write_data;

  // replays
  logic                         park;
  logic [QUEUE_DATA_BITS-1:0]   park_data;
  logic                         queue_full;
  logic                         queue_busy;
  logic                         replay_valid;
  logic [QUEUE_DATA_BITS-1:0]   replay_data;
  logic                         replay_take;
  logic                         replay_done;
  logic [ENTRY_BITS-1:0]        replay_done_entry;

  // issue and lanes
  logic                         slot_available;
  logic [SLOT_BITS-1:0]         slot_index;
  logic                         slot_take;
  logic                         read_valid;
  logic [BANK_SELECT_BITS-1:0]  read_bank;
  logic [BANK_ADDRESS_BITS-1:0] read_address;
  logic                         read_blocked;
  logic [BANK_SELECT_BITS-1:0]  data_bank;
  logic                         data_row;
  logic [WORD_INDEX_BITS-1:0]   data_word;
  logic [WORD_BITS-1:0]         destination_word;
  logic                         lane_valid;
  logic [SLOT_BITS-1:0]         lane_slot;
  logic                         issue_active;
  logic                         issue_busy;
  logic                         lanes_busy;
  logic                         result_valid;
  logic [FP32_BITS-1:0]         result_score;
  logic [SLOT_BITS-1:0]         result_slot;
  logic [EDGE_ID_BITS-1:0]      result_edge_id;
  logic [FLAG_BITS-1:0]         result_flags;
  logic                         score_valid_register;
  logic                         score_busy;

  // ------------------------------------------------------------------------------
  // Port outputs
  // ------------------------------------------------------------------------------

  // Every ready and valid output falls with the compute reset, which the
  // synchronizer asserts without waiting for a clock edge.
  assign edge_ready  = edge_ready_register & port_rst_n;
  assign src_ready   = src_ready_register & port_rst_n;
  assign score_valid = score_valid_register & port_rst_n;
  assign axi_arvalid = axi_arvalid_register & port_rst_n;
  assign axi_rready  = axi_rready_register & port_rst_n;

  // ------------------------------------------------------------------------------
  // Clock root
  // ------------------------------------------------------------------------------

  assign bank_request = fill_bank_request | issue_bank_request;

  clock_root u_clock_root (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .test_enable   (scan_en),
    .lanes_request (lanes_busy | issue_active),
    .bank_request  (bank_request),
    .miss_request  (first_valid | lookup_valid | any_live | fill_busy | axi_arvalid_register),
    .lanes_clk     (lanes_clk),
    .bank_clk      (bank_clk),
    .miss_clk      (miss_clk)
  );

  // ------------------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------------------

  reg_bridge u_reg_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (register_rst_n),
    .compute_ready (compute_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  // A flush waits until every edge taken has left as a score and every miss
  // entry is free. The edge skid buffer is checked by the flush itself.
  assign status_busy    = edge_busy | lookup_busy | queue_busy | issue_busy | lanes_busy | score_busy;
  assign engine_drained = !(lookup_busy | queue_busy | issue_busy | lanes_busy | score_busy | any_live);

  csr u_csr (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .test_enable      (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_flush        (cfg_flush),
    .cfg_feature_base (cfg_feature_base),
    .flush_done       (flush_done),
    .status_busy      (status_busy),
    .status_miss_held (any_live),
    .event_edge       (event_edge),
    .event_score      (event_score),
    .event_hit        (event_hit),
    .event_merge      (event_merge),
    .event_miss       (event_miss),
    .event_fill_error (fill_done & fill_done_error)
  );

  // ------------------------------------------------------------------------------
  // Edge input and source rows
  // ------------------------------------------------------------------------------

  edge_input u_edge_input (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .test_enable    (scan_en),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready_register),
    .edge_data      (edge_data),
    .cfg_enable     (cfg_enable),
    .cfg_flush      (cfg_flush),
    .engine_drained (engine_drained),
    .flush_clear    (flush_clear),
    .flush_done     (flush_done),
    .row_full       (row_full),
    .row_release    (row_release),
    .row_done       (row_done),
    .row_done_row   (row_done_row),
    .head_valid     (head_valid),
    .head_dest      (head_dest),
    .head_id        (head_id),
    .head_row       (head_row),
    .head_take      (head_take),
    .busy           (edge_busy),
    .event_edge     (event_edge)
  );

  src_buffer u_src_buffer (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .test_enable (scan_en),
    .src_valid   (src_valid),
    .src_ready   (src_ready_register),
    .src_data    (src_data),
    .row_full    (row_full),
    .row_release (row_release),
    .read_row    (data_row),
    .read_word   (data_word),
    .read_data   (source_word)
  );

  // ------------------------------------------------------------------------------
  // Lookup and misses
  // ------------------------------------------------------------------------------

  tag_lookup u_tag_lookup (
    .clk                (clk),
    .rst_n              (compute_rst_n),
    .test_enable        (scan_en),
    .head_valid         (head_valid),
    .head_dest          (head_dest),
    .head_id            (head_id),
    .head_row           (head_row),
    .head_take          (head_take),
    .lookup_valid       (lookup_valid),
    .lookup_dest        (lookup_dest),
    .lookup_match       (lookup_match),
    .lookup_match_index (lookup_match_index),
    .lookup_match_way   (lookup_match_way),
    .entry_busy_way     (entry_busy_way),
    .free_available     (free_available),
    .free_index         (free_index),
    .allocate           (allocate),
    .allocate_way       (allocate_way),
    .merge              (merge),
    .issue_busy_way     (issue_busy_way),
    .hit_fifo_full      (hit_fifo_full),
    .hit_push           (hit_push),
    .hit_set            (hit_set),
    .hit_way            (hit_way),
    .hit_row            (hit_row),
    .hit_id             (hit_id),
    .queue_full         (queue_full),
    .park               (park),
    .park_data          (park_data),
    .fill_done          (fill_done),
    .fill_done_set      (fill_done_set),
    .fill_done_way      (fill_done_way),
    .fill_done_error    (fill_done_error),
    .flush_clear        (flush_clear),
    .first_valid        (first_valid),
    .busy               (lookup_busy),
    .event_hit          (event_hit),
    .event_merge        (event_merge),
    .event_miss         (event_miss)
  );

  miss_ctrl u_miss_ctrl (
    .miss_clk           (miss_clk),
    .rst_n              (compute_rst_n),
    .test_enable        (scan_en),
    .lookup_valid       (lookup_valid),
    .lookup_dest        (lookup_dest),
    .lookup_match       (lookup_match),
    .lookup_match_index (lookup_match_index),
    .lookup_match_way   (lookup_match_way),
    .lookup_busy_way    (entry_busy_way),
    .free_available     (free_available),
    .free_index         (free_index),
    .allocate           (allocate),
    .allocate_way       (allocate_way),
    .merge              (merge),
    .replay_done        (replay_done),
    .replay_done_entry  (replay_done_entry),
    .fill_done          (fill_done),
    .fill_done_entry    (fill_done_entry),
    .fill_done_error    (fill_done_error),
    .entry_set          (entry_set),
    .entry_way          (entry_way),
    .entry_complete     (entry_complete),
    .entry_failed       (entry_failed),
    .any_live           (any_live),
    .feature_base       (cfg_feature_base),
    .axi_arvalid        (axi_arvalid_register),
    .axi_arready        (axi_arready),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr)
  );

  fill_path u_fill_path (
    .miss_clk        (miss_clk),
    .rst_n           (compute_rst_n),
    .test_enable     (scan_en),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready_register),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .entry_set       (entry_set),
    .entry_way       (entry_way),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .bank_request    (fill_bank_request),
    .fill_done       (fill_done),
    .fill_done_entry (fill_done_entry),
    .fill_done_error (fill_done_error),
    .fill_done_set   (fill_done_set),
    .fill_done_way   (fill_done_way),
    .busy            (fill_busy)
  );

  replay_queue u_replay_queue (
    .clk          (clk),
    .rst_n        (compute_rst_n),
    .test_enable  (scan_en),
    .lookup_valid (lookup_valid),
    .park         (park),
    .park_data    (park_data),
    .full         (queue_full),
    .head_valid   (replay_valid),
    .head_data    (replay_data),
    .head_take    (replay_take),
    .busy         (queue_busy)
  );

  // ------------------------------------------------------------------------------
  // Issue and banks
  // ------------------------------------------------------------------------------

  lane_issue u_lane_issue (
    .clk               (clk),
    .rst_n             (compute_rst_n),
    .test_enable       (scan_en),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_dest[SET_BITS-1:0]),
    .busy_way          (issue_busy_way),
    .hit_push          (hit_push),
    .hit_set           (hit_set),
    .hit_way           (hit_way),
    .hit_row           (hit_row),
    .hit_id            (hit_id),
    .hit_fifo_full     (hit_fifo_full),
    .replay_valid      (replay_valid),
    .replay_data       (replay_data),
    .replay_take       (replay_take),
    .entry_complete    (entry_complete),
    .entry_failed      (entry_failed),
    .slot_available    (slot_available),
    .slot_index        (slot_index),
    .slot_take         (slot_take),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_blocked      (read_blocked),
    .bank_request      (issue_bank_request),
    .data_bank         (data_bank),
    .data_row          (data_row),
    .data_word         (data_word),
    .lane_valid        (lane_valid),
    .lane_slot         (lane_slot),
    .score_slot        (result_slot),
    .score_edge_id     (result_edge_id),
    .score_flags       (result_flags),
    .row_done          (row_done),
    .row_done_row      (row_done_row),
    .replay_done       (replay_done),
    .replay_done_entry (replay_done_entry),
    .active            (issue_active),
    .busy              (issue_busy)
  );

  bank_array u_bank_array (
    .bank_clk      (bank_clk),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .read_blocked  (read_blocked),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .data_bank     (data_bank),
    .read_data     (destination_word)
  );

  // ------------------------------------------------------------------------------
  // Lanes and scores
  // ------------------------------------------------------------------------------

  lane_array #(
    .TAG_WIDTH (SLOT_BITS)
  ) u_lane_array (
    .clk         (lanes_clk),
    .rst_n       (compute_rst_n),
    .test_enable (scan_en),
    .in_valid    (lane_valid),
    .in_word     (data_word),
    .in_dst      (destination_word),
    .in_src      (source_word),
    .in_tag      (lane_slot),
    .out_valid   (result_valid),
    .out_score   (result_score),
    .out_tag     (result_slot),
    .busy        (lanes_busy)
  );

  score_output u_score_output (
    .clk            (clk),
    .rst_n          (compute_rst_n),
    .test_enable    (scan_en),
    .slot_available (slot_available),
    .slot_index     (slot_index),
    .slot_take      (slot_take),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_edge_id (result_edge_id),
    .result_flags   (result_flags),
    .result_score   (result_score),
    .score_valid    (score_valid_register),
    .score_ready    (score_ready),
    .score_data     (score_data),
    .event_score    (event_score),
    .busy           (score_busy)
  );

endmodule
