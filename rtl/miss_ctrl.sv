// ==============================================================================
// miss_ctrl.sv    miss entries, destination match and AR issue
// ==============================================================================

module miss_ctrl
  import sddmm_pkg::*;
(
  input  logic                             miss_clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic                             lookup_valid,
  input  logic [DEST_BITS-1:0]             lookup_dest,
  output logic                             lookup_match,
  output logic [ENTRY_BITS-1:0]            lookup_match_index,
  output logic                             lookup_match_way,
  output logic [WAYS-1:0]                  lookup_busy_way,
  output logic                             free_available,
  output logic [ENTRY_BITS-1:0]            free_index,

  input  logic                             allocate,
  input  logic                             allocate_way,
  input  logic                             merge,

  input  logic                             replay_done,
  input  logic [ENTRY_BITS-1:0]            replay_done_entry,

  input  logic                             fill_done,
  input  logic [ENTRY_BITS-1:0]            fill_done_entry,
  input  logic                             fill_done_error,

  output logic [ENTRIES-1:0][SET_BITS-1:0] entry_set,
  output logic [ENTRIES-1:0]               entry_way,
  output logic [ENTRIES-1:0]               entry_complete,
  output logic [ENTRIES-1:0]               entry_failed,
  output logic                             any_live,

  input  logic [BASE_BITS-1:0]             feature_base,
  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  output logic [AXI_ID_BITS-1:0]           axi_arid,
  output logic [ADDRESS_BITS-1:0]          axi_araddr
);

  // ------------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------------

  logic [ENTRIES-1:0]                      live;
  logic [ENTRIES-1:0]                      done;
  logic [ENTRIES-1:0]                      failed;
  logic [ENTRIES-1:0]                      ar_pending;
  logic [ENTRIES-1:0][PARK_COUNT_BITS-1:0] park_count;
  logic [DEST_BITS-1:0]                    entry_dest [ENTRIES];
  logic [ENTRIES-1:0]                      free_select;
  logic [ENTRIES-1:0]                      ar_select;
  logic                                    ar_load;

  assign any_live       = live != '0;
  assign entry_complete = done | failed;
  assign entry_failed   = failed;

  // ------------------------------------------------------------------------------
  // Free entry
  // ------------------------------------------------------------------------------

  always_comb begin
    free_select = '0;
    free_index  = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!live[entry]) begin
        free_select        = '0;
        free_select[entry] = 1'b1;
        free_index         = ENTRY_BITS'(entry);
      end
    end
  end

  assign free_available = live != '1;

  // ------------------------------------------------------------------------------
  // Destination match and busy ways
  // ------------------------------------------------------------------------------

  // Only entries still waiting for their fill take merges. A complete entry's
  // line is valid and hits, and a failed one must not pass its error on to an
  // edge that arrives after the failure.
  logic [ENTRIES-1:0] match;

  always_comb begin
    lookup_busy_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = live[entry] & !done[entry] & !failed[entry] & (entry_dest[entry] == lookup_dest);
      if (live[entry] && (entry_set[entry] == lookup_dest[SET_BITS-1:0])) begin
        lookup_busy_way[entry_way[entry]] = 1'b1;
      end
    end
  end

  always_comb begin
    lookup_match_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (match[entry]) begin
        lookup_match_index = ENTRY_BITS'(entry);
      end
    end
  end

  assign lookup_match     = match != '0;
  assign lookup_match_way = entry_way[lookup_match_index];

  // ------------------------------------------------------------------------------
  // Entry data
  // ------------------------------------------------------------------------------

  // The lookup's destination and victim way are written into the first free
  // entry in every lookup cycle, whatever the decision. The entry turns live
  // only on an allocation, so the wide registers stay off the decision path.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [DEST_BITS-1:0] dest;
    logic                 way;

    clock_gate u_entry_gate (
      .clk         (miss_clk),
      .enable      ((lookup_valid & free_select[entry]) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        dest <= '0;
        way  <= 1'b0;
      end else begin
        dest <= lookup_dest;
        way  <= allocate_way;
      end
    end

    assign entry_dest[entry] = dest;
    assign entry_way[entry]  = way;
    assign entry_set[entry]  = dest[SET_BITS-1:0];
  end

  // ------------------------------------------------------------------------------
  // Entry life
  // ------------------------------------------------------------------------------

  // The count of a park is added one cycle late, to keep the counters off the
  // decision path. The entry can't be freed in that cycle, because a merge
  // finds it waiting for its fill and an allocation clears its completion.
  logic                  parked;
  logic [ENTRY_BITS-1:0] parked_entry;
  logic                  parked_new;

  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      parked       <= 1'b0;
      parked_entry <= '0;
      parked_new   <= 1'b0;
    end else begin
      parked       <= allocate | merge;
      parked_entry <= lookup_match ? lookup_match_index : free_index;
      parked_new   <= !lookup_match;
    end
  end

  // An entry is freed once its fill is complete and its last parked edge has
  // read its last word.
  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      live       <= '0;
      done       <= '0;
      failed     <= '0;
      ar_pending <= '0;
      park_count <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (parked && (parked_entry == ENTRY_BITS'(entry))) begin
          if (parked_new) begin
            park_count[entry] <= PARK_COUNT_BITS'(1);
          end else begin
            park_count[entry] <= park_count[entry] + 1'b1;
          end
        end else if (replay_done && (replay_done_entry == ENTRY_BITS'(entry))) begin
          park_count[entry] <= park_count[entry] - 1'b1;
        end
        if (allocate && free_select[entry]) begin
          live[entry]       <= 1'b1;
          done[entry]       <= 1'b0;
          failed[entry]     <= 1'b0;
          ar_pending[entry] <= 1'b1;
        end else begin
          if (live[entry] && (done[entry] || failed[entry]) && (park_count[entry] == '0)) begin
            live[entry] <= 1'b0;
          end
          if (fill_done && (fill_done_entry == ENTRY_BITS'(entry))) begin
            done[entry]   <= !fill_done_error;
            failed[entry] <= fill_done_error;
          end
          if (ar_load && ar_select[entry]) begin
            ar_pending[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------------
  // AR issue
  // ------------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] ar_index;
  logic [DEST_BITS-1:0]  ar_dest;
  logic                  address_clk;

  always_comb begin
    ar_select = '0;
    ar_index  = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (ar_pending[entry]) begin
        ar_select        = '0;
        ar_select[entry] = 1'b1;
        ar_index         = ENTRY_BITS'(entry);
      end
    end
  end

  // one-hot select, shallower than a mux by index
  always_comb begin
    ar_dest = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ar_dest = ar_dest | (entry_dest[entry] & {DEST_BITS{ar_select[entry]}});
    end
  end

  assign ar_load = (ar_pending != '0) & (!axi_arvalid | axi_arready);

  always_ff @(posedge miss_clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk         (miss_clk),
    .enable      (ar_load | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      axi_arid   <= '0;
      axi_araddr <= '0;
    end else begin
      axi_arid   <= ar_index;
      axi_araddr <= {feature_base + BASE_BITS'(ar_dest), LINE_BITS'(0)};
    end
  end

endmodule
