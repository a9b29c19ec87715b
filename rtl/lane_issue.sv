// ==============================================================================
// lane_issue.sv   hit FIFO, replay or hit choice and word stepping
// ==============================================================================

module lane_issue
  import sddmm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          lookup_valid,
  input  logic [SET_BITS-1:0]           lookup_set,
  output logic [WAYS-1:0]               busy_way,
  input  logic                          hit_push,
  input  logic [SET_BITS-1:0]           hit_set,
  input  logic                          hit_way,
  input  logic                          hit_row,
  input  logic [EDGE_ID_BITS-1:0]       hit_id,
  output logic                          hit_fifo_full,

  input  logic                          replay_valid,
  input  logic [QUEUE_DATA_BITS-1:0]    replay_data,
  output logic                          replay_take,
  input  logic [ENTRIES-1:0]            entry_complete,
  input  logic [ENTRIES-1:0]            entry_failed,

  input  logic                          slot_available,
  input  logic [SLOT_BITS-1:0]          slot_index,
  output logic                          slot_take,

  output logic                          read_valid,
  output logic [BANK_SELECT_BITS-1:0]   read_bank,
  output logic [BANK_ADDRESS_BITS-1:0]  read_address,
  input  logic                          read_blocked,
  output logic [BANKS-1:0]              bank_request,

  output logic [BANK_SELECT_BITS-1:0]   data_bank,
  output logic                          data_row,
  output logic [WORD_INDEX_BITS-1:0]    data_word,
  output logic                          lane_valid,
  output logic [SLOT_BITS-1:0]          lane_slot,

  input  logic [SLOT_BITS-1:0]          score_slot,
  output logic [EDGE_ID_BITS-1:0]       score_edge_id,
  output logic [FLAG_BITS-1:0]          score_flags,

  output logic                          row_done,
  output logic                          row_done_row,
  output logic                          replay_done,
  output logic [ENTRY_BITS-1:0]         replay_done_entry,

  output logic                          active,
  output logic                          busy
);

  // ------------------------------------------------------------------------------
  // Hit FIFO
  // ------------------------------------------------------------------------------

  // The tail entry is written in every lookup cycle while the FIFO has room, so
  // that its clock enable does not wait for the decision. A push only moves the
  // pointer.
  logic [HIT_FIFO_DEPTH-1:0] hit_entry_valid;
  logic [HIT_INDEX_BITS-1:0] hit_write_pointer;
  logic [HIT_INDEX_BITS-1:0] hit_read_pointer;
  logic [SET_BITS-1:0]       hit_entry_set [HIT_FIFO_DEPTH];
  logic                      hit_entry_way [HIT_FIFO_DEPTH];
  logic                      hit_entry_row [HIT_FIFO_DEPTH];
  logic [EDGE_ID_BITS-1:0]   hit_entry_id [HIT_FIFO_DEPTH];
  logic                      hit_pop;

  assign hit_fifo_full = hit_entry_valid == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_entry_valid   <= '0;
      hit_write_pointer <= '0;
      hit_read_pointer  <= '0;
    end else begin
      if (hit_push) begin
        hit_write_pointer                    <= hit_write_pointer + 1'b1;
        hit_entry_valid[hit_write_pointer] <= 1'b1;
      end
      if (hit_pop) begin
        hit_read_pointer                    <= hit_read_pointer + 1'b1;
        hit_entry_valid[hit_read_pointer] <= 1'b0;
      end
    end
  end

  for (genvar entry = 0; entry < HIT_FIFO_DEPTH; entry++) begin : g_hit
    logic                    entry_clk;
    logic [SET_BITS-1:0]     set;
    logic                    way;
    logic                    row;
    logic [EDGE_ID_BITS-1:0] id;

    clock_gate u_hit_gate (
      .clk         (clk),
      .enable      ((lookup_valid & !hit_fifo_full & (hit_write_pointer == entry)) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        set <= '0;
        way <= 1'b0;
        row <= 1'b0;
        id  <= '0;
      end else begin
        set <= hit_set;
        way <= hit_way;
        row <= hit_row;
        id  <= hit_id;
      end
    end

    assign hit_entry_set[entry] = set;
    assign hit_entry_way[entry] = way;
    assign hit_entry_row[entry] = row;
    assign hit_entry_id[entry]  = id;
  end

  // ------------------------------------------------------------------------------
  // Replay head fields
  // ------------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]   replay_entry;
  logic [SET_BITS-1:0]     replay_set;
  logic                    replay_way;
  logic                    replay_row;
  logic [EDGE_ID_BITS-1:0] replay_id;

  assign replay_entry = replay_data[ENTRY_BITS-1:0];
  assign replay_set   = replay_data[ENTRY_BITS +: SET_BITS];
  assign replay_way   = replay_data[ENTRY_BITS + SET_BITS];
  assign replay_row   = replay_data[ENTRY_BITS + SET_BITS + 1];
  assign replay_id    = replay_data[ENTRY_BITS + SET_BITS + 2 +: EDGE_ID_BITS];

  // ------------------------------------------------------------------------------
  // Choice
  // ------------------------------------------------------------------------------

  // A replay goes first once its entry is complete. Otherwise the oldest hit
  // goes. Either needs a free score slot and an empty selected stage.
  logic selected_valid;
  logic replay_ready;
  logic hit_ready;
  logic take;

  assign replay_ready = replay_valid & entry_complete[replay_entry];
  assign hit_ready    = hit_entry_valid[hit_read_pointer];
  assign replay_take  = !selected_valid & slot_available & replay_ready;
  assign hit_pop      = !selected_valid & slot_available & !replay_ready & hit_ready;
  assign take         = replay_take | hit_pop;
  assign slot_take    = take;

  // ------------------------------------------------------------------------------
  // Selected stage
  // ------------------------------------------------------------------------------

  // The next edge waits here while the current one steps through its words.
  // Its bank is then known a cycle ahead of the first read.
  logic [SET_BITS-1:0]   selected_set;
  logic                  selected_way;
  logic                  selected_row;
  logic                  selected_replay;
  logic [ENTRY_BITS-1:0] selected_entry;
  logic [SLOT_BITS-1:0]  selected_slot;
  logic                  selected_clk;
  logic                  current_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= take | (selected_valid & !current_load);
    end
  end

  clock_gate u_selected_gate (
    .clk         (clk),
    .enable      (take | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (selected_clk)
  );

  always_ff @(posedge selected_clk) begin
    if (!rst_n) begin
      selected_set    <= '0;
      selected_way    <= 1'b0;
      selected_row    <= 1'b0;
      selected_replay <= 1'b0;
      selected_entry  <= '0;
      selected_slot   <= '0;
    end else begin
      selected_set    <= replay_ready ? replay_set : hit_entry_set[hit_read_pointer];
      selected_way    <= replay_ready ? replay_way : hit_entry_way[hit_read_pointer];
      selected_row    <= replay_ready ? replay_row : hit_entry_row[hit_read_pointer];
      selected_replay <= replay_ready;
      selected_entry  <= replay_entry;
      selected_slot   <= slot_index;
    end
  end

  // ------------------------------------------------------------------------------
  // Slot table
  // ------------------------------------------------------------------------------

  // The edge ID and flags wait here by score slot, and only the slot index
  // travels down the lanes.
  logic [EDGE_ID_BITS-1:0] slot_edge_id [SLOTS];
  logic [FLAG_BITS-1:0]    slot_flags [SLOTS];
  logic [FLAG_BITS-1:0]    take_flags;
  logic [EDGE_ID_BITS-1:0] take_id;

  assign take_flags[FLAG_FILL_ERROR] = replay_ready & entry_failed[replay_entry];
  assign take_flags[FLAG_REPLAYED]   = replay_ready;
  assign take_id                     = replay_ready ? replay_id : hit_entry_id[hit_read_pointer];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                    slot_clk;
    logic [EDGE_ID_BITS-1:0] id;
    logic [FLAG_BITS-1:0]    flags;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((take & (slot_index == slot)) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        id    <= '0;
        flags <= '0;
      end else begin
        id    <= take_id;
        flags <= take_flags;
      end
    end

    assign slot_edge_id[slot] = id;
    assign slot_flags[slot]   = flags;
  end

  assign score_edge_id = slot_edge_id[score_slot];
  assign score_flags   = slot_flags[score_slot];

  // ------------------------------------------------------------------------------
  // Current edge
  // ------------------------------------------------------------------------------

  // A read that loses its bank to a fill write is repeated in the next cycle.
  logic                       current_valid;
  logic [SET_BITS-1:0]        current_set;
  logic                       current_way;
  logic                       current_row;
  logic                       current_replay;
  logic [ENTRY_BITS-1:0]      current_entry;
  logic [SLOT_BITS-1:0]       current_slot;
  logic [WORD_INDEX_BITS-1:0] current_word;
  logic                       current_clk;
  logic                       read_done;
  logic                       last_done;

  assign read_valid   = current_valid;
  assign read_bank    = current_set[BANK_SELECT_BITS-1:0];
  assign read_address = {current_set[SET_BITS-1:BANK_SELECT_BITS], current_way, current_word};
  assign read_done    = current_valid & !read_blocked;
  assign last_done    = read_done & (current_word == WORD_INDEX_BITS'(LAST_WORD));
  assign current_load = selected_valid & (!current_valid | last_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_word  <= '0;
    end else begin
      current_valid <= current_load | (current_valid & !last_done);
      if (current_load) begin
        current_word <= '0;
      end else if (read_done) begin
        current_word <= current_word + 1'b1;
      end
    end
  end

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (!rst_n) begin
      current_set    <= '0;
      current_way    <= 1'b0;
      current_row    <= 1'b0;
      current_replay <= 1'b0;
      current_entry  <= '0;
      current_slot   <= '0;
    end else begin
      current_set    <= selected_set;
      current_way    <= selected_way;
      current_row    <= selected_row;
      current_replay <= selected_replay;
      current_entry  <= selected_entry;
      current_slot   <= selected_slot;
    end
  end

  // last word read
  assign row_done          = last_done;
  assign row_done_row      = current_row;
  assign replay_done       = last_done & current_replay;
  assign replay_done_entry = current_entry;

  // ------------------------------------------------------------------------------
  // Data stage
  // ------------------------------------------------------------------------------

  // Bank data and the source word are valid in the cycle after the read.
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_done;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data_bank <= '0;
      data_row  <= 1'b0;
      data_word <= '0;
      lane_slot <= '0;
    end else begin
      data_bank <= read_bank;
      data_row  <= current_row;
      data_word <= current_word;
      lane_slot <= current_slot;
    end
  end

  // ------------------------------------------------------------------------------
  // Next cycle's reads
  // ------------------------------------------------------------------------------

  // The bank clock gates are enabled for the current edge's bank and, near its
  // last word, for the selected edge's bank.
  logic selected_next;

  assign selected_next = selected_valid & (!current_valid | (current_word == WORD_INDEX_BITS'(LAST_WORD)));

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    assign bank_request[bank] = (current_valid & (current_set[BANK_SELECT_BITS-1:0] == bank)) | (selected_next & (selected_set[BANK_SELECT_BITS-1:0] == bank));
  end

  // ------------------------------------------------------------------------------
  // Busy lines
  // ------------------------------------------------------------------------------

  always_comb begin
    busy_way = '0;
    for (int entry = 0; entry < HIT_FIFO_DEPTH; entry++) begin
      if (hit_entry_valid[entry] && (hit_entry_set[entry] == lookup_set)) begin
        busy_way[hit_entry_way[entry]] = 1'b1;
      end
    end
    if (selected_valid && (selected_set == lookup_set)) begin
      busy_way[selected_way] = 1'b1;
    end
    if (current_valid && (current_set == lookup_set)) begin
      busy_way[current_way] = 1'b1;
    end
  end

  assign active = current_valid | lane_valid;
  assign busy   = (hit_entry_valid != '0) | selected_valid | current_valid | lane_valid;

endmodule
