// ==============================================================================
// tag_lookup.sv   two-stage lookup, tag compare and miss decision
// ==============================================================================

module tag_lookup
  import sddmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       head_valid,
  input  logic [DEST_BITS-1:0]       head_dest,
  input  logic [EDGE_ID_BITS-1:0]    head_id,
  input  logic                       head_row,
  output logic                       head_take,

  output logic                       lookup_valid,
  output logic [DEST_BITS-1:0]       lookup_dest,
  input  logic                       lookup_match,
  input  logic [ENTRY_BITS-1:0]      lookup_match_index,
  input  logic                       lookup_match_way,
  input  logic [WAYS-1:0]            entry_busy_way,
  input  logic                       free_available,
  input  logic [ENTRY_BITS-1:0]      free_index,
  output logic                       allocate,
  output logic                       allocate_way,
  output logic                       merge,

  input  logic [WAYS-1:0]            issue_busy_way,
  input  logic                       hit_fifo_full,
  output logic                       hit_push,
  output logic [SET_BITS-1:0]        hit_set,
  output logic                       hit_way,
  output logic                       hit_row,
  output logic [EDGE_ID_BITS-1:0]    hit_id,

  input  logic                       queue_full,
  output logic                       park,
  output logic [QUEUE_DATA_BITS-1:0] park_data,

  input  logic                       fill_done,
  input  logic [SET_BITS-1:0]        fill_done_set,
  input  logic                       fill_done_way,
  input  logic                       fill_done_error,

  input  logic                       flush_clear,

  output logic                       first_valid,
  output logic                       busy,
  output logic                       event_hit,
  output logic                       event_merge,
  output logic                       event_miss
);

  // ------------------------------------------------------------------------------
  // Stage registers
  // ------------------------------------------------------------------------------

  logic                    l1_valid;
  logic [DEST_BITS-1:0]    l1_dest;
  logic [EDGE_ID_BITS-1:0] l1_id;
  logic                    l1_row;
  logic                    l1_advance;
  logic                    l1_clk;
  logic                    l2_valid;
  logic                    l2_first;
  logic [DEST_BITS-1:0]    l2_dest;
  logic [EDGE_ID_BITS-1:0] l2_id;
  logic                    l2_row;
  logic                    l2_leave;
  logic                    l2_clk;
  logic                    tag_write_valid;

  // The tag write of an allocation takes the macro's only port, so the edge in
  // the first stage reads again in the next cycle.
  assign l1_advance = l1_valid & !tag_write_valid & (!l2_valid | l2_leave);
  assign head_take  = head_valid & (!l1_valid | l1_advance);

  assign first_valid  = l1_valid;
  assign busy         = l1_valid | l2_valid;
  assign lookup_valid = l2_valid;
  assign lookup_dest  = l2_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l2_first <= 1'b0;
    end else begin
      l1_valid <= head_take | (l1_valid & !l1_advance);
      l2_valid <= l1_advance | (l2_valid & !l2_leave);
      l2_first <= l1_advance;
    end
  end

  clock_gate u_l1_gate (
    .clk         (clk),
    .enable      (head_take | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    if (!rst_n) begin
      l1_dest <= '0;
      l1_id   <= '0;
      l1_row  <= 1'b0;
    end else begin
      l1_dest <= head_dest;
      l1_id   <= head_id;
      l1_row  <= head_row;
    end
  end

  clock_gate u_l2_gate (
    .clk         (clk),
    .enable      (l1_advance | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    if (!rst_n) begin
      l2_dest <= '0;
      l2_id   <= '0;
      l2_row  <= 1'b0;
    end else begin
      l2_dest <= l1_dest;
      l2_id   <= l1_id;
      l2_row  <= l1_row;
    end
  end

  // ------------------------------------------------------------------------------
  // Tag macro
  // ------------------------------------------------------------------------------

  // The macro's clock runs only in cycles that read or write it. Its output
  // holds between, and is used only in the cycle after a read.
  logic [SET_BITS-1:0]      tag_write_set;
  logic [TAG_WORD_BITS-1:0] tag_write_data;
  logic [TAG_WORD_BITS-1:0] tag_read_data;
  logic                     tag_enable;
  logic                     tag_clk;

  assign tag_enable = tag_write_valid | l1_valid;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  tag_ram u_tag (
    .clk   (tag_clk),
    .ce    (tag_enable),
    .we    (tag_write_valid),
    .addr  (tag_write_valid ? tag_write_set : l1_dest[SET_BITS-1:0]),
    .wdata (tag_write_data),
    .rdata (tag_read_data)
  );

  // ------------------------------------------------------------------------------
  // Tag word
  // ------------------------------------------------------------------------------

  // The word comes from the macro in the edge's first cycle in the second
  // stage, and from the hold register while it stalls. A tag write that lands
  // in the first cycle was decided after the edge read the macro, so its word
  // is taken instead.
  logic [SET_BITS-1:0]      l2_set;
  logic [TAG_BITS-1:0]      l2_tag;
  logic                     forward;
  logic [TAG_WORD_BITS-1:0] tag_word;
  logic [TAG_WORD_BITS-1:0] tag_hold;
  logic                     hold_clk;
  logic                     same_set_written;

  assign l2_set           = l2_dest[SET_BITS-1:0];
  assign l2_tag           = l2_dest[DEST_BITS-1:SET_BITS];
  assign same_set_written = tag_write_set == l2_set;
  assign forward          = tag_write_valid & same_set_written;

  always_comb begin
    if (!l2_first) begin
      tag_word = tag_hold;
    end else if (forward) begin
      tag_word = tag_write_data;
    end else begin
      tag_word = tag_read_data;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((l2_valid & l2_first) | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      tag_hold <= '0;
    end else begin
      tag_hold <= tag_word;
    end
  end

  // ------------------------------------------------------------------------------
  // Valid and LRU bits
  // ------------------------------------------------------------------------------

  // The valid and LRU bits of a decision are written one cycle later, to keep
  // the 192 bits off the decision path. The next lookup of that set takes them
  // from the write registers.
  logic [SETS-1:0][WAYS-1:0] line_valid;
  logic [SETS-1:0]           lru;
  logic                      lru_write_valid;
  logic                      lru_write_value;
  logic                      tag_write_way;
  logic [WAYS-1:0]           set_valid;
  logic                      set_lru;

  assign set_valid[0]     = line_valid[l2_set][0] & !(tag_write_valid & same_set_written & !tag_write_way);
  assign set_valid[1]     = line_valid[l2_set][1] & !(tag_write_valid & same_set_written & tag_write_way);
  assign set_lru          = (lru_write_valid & same_set_written) ? lru_write_value : lru[l2_set];

  // ------------------------------------------------------------------------------
  // Compare and victim
  // ------------------------------------------------------------------------------

  // Everything except the two tag compares comes from flops, so the decision
  // below is the only logic after the macro output.
  logic [WAYS-1:0] way_hit;
  logic            hit;
  logic            hit_way_index;
  logic [WAYS-1:0] busy_way;
  logic            victim;
  logic            way_available;

  assign way_hit[0]    = set_valid[0] & (tag_word[TAG_BITS-1:0] == l2_tag);
  assign way_hit[1]    = set_valid[1] & (tag_word[TAG_WORD_BITS-1:TAG_BITS] == l2_tag);
  assign hit           = way_hit[0] | way_hit[1];
  assign hit_way_index = way_hit[1];

  assign busy_way      = entry_busy_way | issue_busy_way;
  assign victim        = busy_way[set_lru] ? !set_lru : set_lru;
  assign way_available = !(busy_way[0] & busy_way[1]);

  // ------------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------------

  logic go_hit;
  logic go_merge;
  logic go_allocate;

  assign go_hit      = l2_valid & hit & !hit_fifo_full;
  assign go_merge    = l2_valid & !hit & lookup_match & !queue_full;
  assign go_allocate = l2_valid & !hit & !lookup_match & free_available & way_available & !queue_full;
  assign l2_leave    = go_hit | go_merge | go_allocate;

  assign allocate     = go_allocate;
  assign allocate_way = victim;
  assign merge        = go_merge;

  // hit FIFO
  assign hit_push = go_hit;
  assign hit_set  = l2_set;
  assign hit_way  = hit_way_index;
  assign hit_row  = l2_row;
  assign hit_id   = l2_id;

  // replay queue
  logic                  park_way;
  logic [ENTRY_BITS-1:0] park_entry;

  assign park       = go_merge | go_allocate;
  assign park_way   = lookup_match ? lookup_match_way : victim;
  assign park_entry = lookup_match ? lookup_match_index : free_index;
  assign park_data  = {{(QUEUE_DATA_BITS - EDGE_ID_BITS - 1 - 1 - SET_BITS - ENTRY_BITS){1'b0}}, l2_id, l2_row, park_way, l2_set, park_entry};

  // ------------------------------------------------------------------------------
  // Tag write
  // ------------------------------------------------------------------------------

  // The set, way, word and LRU value are loaded in every lookup cycle, and
  // only the two valid flops follow the decision. A hit makes the other way
  // least recently used, and so does an allocation.
  logic tag_write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_valid <= 1'b0;
    end else begin
      tag_write_valid <= go_allocate;
    end
  end

  clock_gate u_tag_write_gate (
    .clk         (clk),
    .enable      (l2_valid | !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tag_write_clk)
  );

  always_ff @(posedge tag_write_clk) begin
    if (!rst_n) begin
      tag_write_set   <= '0;
      tag_write_way   <= 1'b0;
      tag_write_data  <= '0;
      lru_write_value <= 1'b0;
    end else begin
      tag_write_set   <= l2_set;
      tag_write_way   <= victim;
      lru_write_value <= hit ? !hit_way_index : !victim;
      tag_write_data  <= victim ? {l2_tag, tag_word[TAG_BITS-1:0]} : {tag_word[TAG_WORD_BITS-1:TAG_BITS], l2_tag};
    end
  end

  // ------------------------------------------------------------------------------
  // Valid and LRU update
  // ------------------------------------------------------------------------------

  // A fill sets its line valid. A failed fill leaves the line invalid and
  // makes its way least recently used. An allocation clears the valid bit of
  // its victim in the cycle of its tag write. It never takes a way with a live
  // entry, so it can't meet a fill of the same line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      lru        <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (flush_clear) begin
          line_valid[set] <= '0;
        end else begin
          if (tag_write_valid && (tag_write_set == SET_BITS'(set))) begin
            line_valid[set][tag_write_way] <= 1'b0;
          end
          if (fill_done && !fill_done_error && (fill_done_set == SET_BITS'(set))) begin
            line_valid[set][fill_done_way] <= 1'b1;
          end
        end
        if (fill_done && fill_done_error && (fill_done_set == SET_BITS'(set))) begin
          lru[set] <= fill_done_way;
        end else if (lru_write_valid && (tag_write_set == SET_BITS'(set))) begin
          lru[set] <= lru_write_value;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru_write_valid <= 1'b0;
    end else begin
      lru_write_valid <= go_hit | go_allocate;
    end
  end

  // counted one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit   <= 1'b0;
      event_merge <= 1'b0;
      event_miss  <= 1'b0;
    end else begin
      event_hit   <= go_hit;
      event_merge <= go_merge;
      event_miss  <= go_allocate;
    end
  end

endmodule
