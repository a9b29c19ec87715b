// ==============================================================================
// lookup_lockstep_tb.sv   released and rewritten lookup in lockstep
// ==============================================================================

`timescale 1ps / 1ps

module lookup_lockstep_tb;
  import sddmm_pkg::*;

  // ------------------------------------------------------------------------------
  // Clock and reset
  // ------------------------------------------------------------------------------

  localparam int OFFSET_MIN     = -2;
  localparam int OFFSET_MAX     = 3;
  localparam int OFFSETS        = OFFSET_MAX - OFFSET_MIN + 1;
  localparam int DRAIN_CYCLES   = 400;
  localparam int RANDOM_DEFAULT = 200000;

  logic    clk = 1'b0;
  logic    rst_n = 1'b0;
  longint  cycle = 0;
  bit      checking = 1'b0;
  int      mismatches = 0;
  int      decision_mismatches = 0;
  longint  first_decision_mismatch = -1;
  longint  compared = 0;

  always begin
    #500 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ------------------------------------------------------------------------------
  // Unit inputs
  // ------------------------------------------------------------------------------

  logic                    head_valid;
  logic [DEST_BITS-1:0]    head_dest;
  logic [EDGE_ID_BITS-1:0] head_id;
  logic                    head_row;
  logic                    lookup_match;
  logic [ENTRY_BITS-1:0]   lookup_match_index;
  logic                    lookup_match_way;
  logic [WAYS-1:0]         entry_busy_way;
  logic                    free_available;
  logic [ENTRY_BITS-1:0]   free_index;
  logic [WAYS-1:0]         issue_busy_way;
  logic                    hit_fifo_full;
  logic                    queue_full;
  logic                    fill_done;
  logic [SET_BITS-1:0]     fill_done_set;
  logic                    fill_done_way;
  logic                    fill_done_error;
  logic                    flush_clear;

  // ------------------------------------------------------------------------------
  // Unit outputs
  // ------------------------------------------------------------------------------

  typedef struct packed {
    logic                       head_take;
    logic                       lookup_valid;
    logic [DEST_BITS-1:0]       lookup_dest;
    logic                       allocate;
    logic                       allocate_way;
    logic                       merge;
    logic                       hit_push;
    logic [SET_BITS-1:0]        hit_set;
    logic                       hit_way;
    logic                       hit_row;
    logic [EDGE_ID_BITS-1:0]    hit_id;
    logic                       park;
    logic [QUEUE_DATA_BITS-1:0] park_data;
    logic                       first_valid;
    logic                       busy;
    logic                       event_hit;
    logic                       event_merge;
    logic                       event_miss;
  } lookup_outputs_t;

  lookup_outputs_t released;
  lookup_outputs_t rewritten;

  // ------------------------------------------------------------------------------
  // Units
  // ------------------------------------------------------------------------------

  tag_lookup_released u_released (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .head_valid         (head_valid),
    .head_dest          (head_dest),
    .head_id            (head_id),
    .head_row           (head_row),
    .head_take          (released.head_take),
    .lookup_valid       (released.lookup_valid),
    .lookup_dest        (released.lookup_dest),
    .lookup_match       (lookup_match),
    .lookup_match_index (lookup_match_index),
    .lookup_match_way   (lookup_match_way),
    .entry_busy_way     (entry_busy_way),
    .free_available     (free_available),
    .free_index         (free_index),
    .allocate           (released.allocate),
    .allocate_way       (released.allocate_way),
    .merge              (released.merge),
    .issue_busy_way     (issue_busy_way),
    .hit_fifo_full      (hit_fifo_full),
    .hit_push           (released.hit_push),
    .hit_set            (released.hit_set),
    .hit_way            (released.hit_way),
    .hit_row            (released.hit_row),
    .hit_id             (released.hit_id),
    .queue_full         (queue_full),
    .park               (released.park),
    .park_data          (released.park_data),
    .fill_done          (fill_done),
    .fill_done_set      (fill_done_set),
    .fill_done_way      (fill_done_way),
    .fill_done_error    (fill_done_error),
    .flush_clear        (flush_clear),
    .first_valid        (released.first_valid),
    .busy               (released.busy),
    .event_hit          (released.event_hit),
    .event_merge        (released.event_merge),
    .event_miss         (released.event_miss)
  );

  tag_lookup u_rewritten (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .head_valid         (head_valid),
    .head_dest          (head_dest),
    .head_id            (head_id),
    .head_row           (head_row),
    .head_take          (rewritten.head_take),
    .lookup_valid       (rewritten.lookup_valid),
    .lookup_dest        (rewritten.lookup_dest),
    .lookup_match       (lookup_match),
    .lookup_match_index (lookup_match_index),
    .lookup_match_way   (lookup_match_way),
    .entry_busy_way     (entry_busy_way),
    .free_available     (free_available),
    .free_index         (free_index),
    .allocate           (rewritten.allocate),
    .allocate_way       (rewritten.allocate_way),
    .merge              (rewritten.merge),
    .issue_busy_way     (issue_busy_way),
    .hit_fifo_full      (hit_fifo_full),
    .hit_push           (rewritten.hit_push),
    .hit_set            (rewritten.hit_set),
    .hit_way            (rewritten.hit_way),
    .hit_row            (rewritten.hit_row),
    .hit_id             (rewritten.hit_id),
    .queue_full         (queue_full),
    .park               (rewritten.park),
    .park_data          (rewritten.park_data),
    .fill_done          (fill_done),
    .fill_done_set      (fill_done_set),
    .fill_done_way      (fill_done_way),
    .fill_done_error    (fill_done_error),
    .flush_clear        (flush_clear),
    .first_valid        (rewritten.first_valid),
    .busy               (rewritten.busy),
    .event_hit          (rewritten.event_hit),
    .event_merge        (rewritten.event_merge),
    .event_miss         (rewritten.event_miss)
  );

  // ------------------------------------------------------------------------------
  // Random numbers
  // ------------------------------------------------------------------------------

  // xorshift32, so that a seed gives the same traffic in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return next_random() % limit;
  endfunction

  function automatic bit chance(int unsigned percent);
    return below(100) < percent;
  endfunction

  // ------------------------------------------------------------------------------
  // Edge source
  // ------------------------------------------------------------------------------

  typedef struct {
    logic [DEST_BITS-1:0]    dest;
    logic [EDGE_ID_BITS-1:0] id;
    logic                    row;
    longint                  ready_at;
  } edge_t;

  edge_t                   edges [$];
  logic [EDGE_ID_BITS-1:0] next_id = 1;

  function automatic logic [EDGE_ID_BITS-1:0] add_edge(logic [DEST_BITS-1:0] dest, longint ready_at);
    edge_t item;
    item.dest     = dest;
    item.id       = next_id;
    item.row      = next_random() & 1;
    item.ready_at = ready_at;
    edges.push_back(item);
    next_id = next_id + 1'b1;
    return item.id;
  endfunction

  // ------------------------------------------------------------------------------
  // Miss entries
  // ------------------------------------------------------------------------------

  // A model of the miss entries: the match, busy ways and free entry come from
  // the current state in every cycle, as the miss controller gives them.
  typedef struct {
    bit                   live;
    bit                   done;
    bit                   failed;
    logic [DEST_BITS-1:0] dest;
    logic                 way;
    longint               fill_at;
    bit                   error;
    longint               free_at;
  } entry_t;

  entry_t entries [ENTRIES];

  // scenario settings, or random ones
  bit                   directed = 1'b0;
  logic [DEST_BITS-1:0] scenario_dest;
  bit                   scenario_allocated;
  longint               scenario_fill_at;
  bit                   scenario_error;
  longint               scenario_fill_cycle;
  longint               flush_at;
  longint               hold_from;
  longint               hold_until;
  bit                   hold_queue;
  bit                   hold_hit_fifo;
  int unsigned          queue_full_percent = 0;
  int unsigned          hit_fifo_full_percent = 0;
  int unsigned          busy_way_percent = 0;
  int unsigned          flush_per_mille = 0;

  function automatic void clear_entries();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entries[entry].live   = 1'b0;
      entries[entry].done   = 1'b0;
      entries[entry].failed = 1'b0;
    end
  endfunction

  function automatic bit entries_idle();
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entries[entry].live) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------------
  // Input drive
  // ------------------------------------------------------------------------------

  int fill_entry;

  task automatic drive_inputs();
    head_valid = (edges.size() != 0) && (edges[0].ready_at <= cycle);
    head_dest  = (edges.size() != 0) ? edges[0].dest : '0;
    head_id    = (edges.size() != 0) ? edges[0].id : '0;
    head_row   = (edges.size() != 0) ? edges[0].row : 1'b0;

    // match and busy ways against the second stage's destination
    lookup_match       = 1'b0;
    lookup_match_index = '0;
    lookup_match_way   = 1'b0;
    entry_busy_way     = '0;
    free_available     = 1'b0;
    free_index         = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entries[entry].live) begin
        free_available = 1'b1;
        free_index     = ENTRY_BITS'(entry);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entries[entry].live && !entries[entry].done && !entries[entry].failed &&
          (entries[entry].dest == released.lookup_dest)) begin
        lookup_match       = 1'b1;
        lookup_match_index = ENTRY_BITS'(entry);
        lookup_match_way   = entries[entry].way;
      end
      if (entries[entry].live && (entries[entry].dest[SET_BITS-1:0] == released.lookup_dest[SET_BITS-1:0])) begin
        entry_busy_way[entries[entry].way] = 1'b1;
      end
    end

    // one fill a cycle, the lowest entry that is due
    fill_done       = 1'b0;
    fill_done_set   = SET_BITS'(next_random());
    fill_done_way   = next_random() & 1;
    fill_done_error = next_random() & 1;
    fill_entry      = -1;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entries[entry].live && !entries[entry].done && !entries[entry].failed && (entries[entry].fill_at <= cycle)) begin
        fill_entry = entry;
      end
    end
    if (fill_entry >= 0) begin
      fill_done       = 1'b1;
      fill_done_set   = entries[fill_entry].dest[SET_BITS-1:0];
      fill_done_way   = entries[fill_entry].way;
      fill_done_error = entries[fill_entry].error;
    end

    if (directed) begin
      queue_full     = hold_queue && (cycle >= hold_from) && (cycle < hold_until);
      hit_fifo_full  = hold_hit_fifo && (cycle >= hold_from) && (cycle < hold_until);
      issue_busy_way = '0;
      flush_clear    = cycle == flush_at;
    end else begin
      queue_full     = chance(queue_full_percent);
      hit_fifo_full  = chance(hit_fifo_full_percent);
      issue_busy_way = {chance(busy_way_percent), chance(busy_way_percent)};
      flush_clear    = below(1000) < flush_per_mille;
    end
  endtask

  // ------------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------------

  function automatic string show(lookup_outputs_t outputs);
    return $sformatf("take %b first %b second %b dest %h alloc %b way %b merge %b push %b hit_way %b id %h park %b data %h busy %b events %b%b%b",
                     outputs.head_take, outputs.first_valid, outputs.lookup_valid, outputs.lookup_dest, outputs.allocate,
                     outputs.allocate_way, outputs.merge, outputs.hit_push, outputs.hit_way, outputs.hit_id, outputs.park,
                     outputs.park_data, outputs.busy, outputs.event_hit, outputs.event_merge, outputs.event_miss);
  endfunction

  task automatic compare_outputs();
    compared++;
    if ({released.head_take, released.allocate, released.merge, released.hit_push, released.park} !==
        {rewritten.head_take, rewritten.allocate, rewritten.merge, rewritten.hit_push, rewritten.park}) begin
      decision_mismatches++;
      if (first_decision_mismatch < 0) begin
        first_decision_mismatch = cycle;
        $display("first changed decision at cycle %0d", cycle);
        $display("  released  %s", show(released));
        $display("  rewritten %s", show(rewritten));
      end
    end
    if (released !== rewritten) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("mismatch at cycle %0d", cycle);
        $display("  released  %s", show(released));
        $display("  rewritten %s", show(rewritten));
      end
    end
  endtask

  // ------------------------------------------------------------------------------
  // Model update
  // ------------------------------------------------------------------------------

  // The edge tracked in a scenario, and the cycles in which it entered each
  // lookup stage.
  logic [EDGE_ID_BITS-1:0] tracked_id;
  longint                  tracked_first;
  longint                  tracked_second;

  task automatic update_model();
    if (released.head_take) begin
      if (edges[0].id == tracked_id) begin
        tracked_first = cycle + 1;
      end
      void'(edges.pop_front());
    end
    if (released.lookup_valid && (released.hit_id == tracked_id) && (tracked_second < 0)) begin
      tracked_second = cycle;
    end

    if (fill_entry >= 0) begin
      entries[fill_entry].done    = !entries[fill_entry].error;
      entries[fill_entry].failed  = entries[fill_entry].error;
      entries[fill_entry].free_at = cycle + (directed ? 2 : 1 + below(6));
      if (directed && (entries[fill_entry].dest == scenario_dest)) begin
        scenario_fill_cycle = scenario_fill_cycle < 0 ? cycle : scenario_fill_cycle;
      end
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entries[entry].live && (entries[entry].done || entries[entry].failed) && (entries[entry].free_at <= cycle)) begin
        entries[entry].live = 1'b0;
      end
    end

    if (released.allocate) begin
      entries[free_index].live   = 1'b1;
      entries[free_index].done   = 1'b0;
      entries[free_index].failed = 1'b0;
      entries[free_index].dest   = released.lookup_dest;
      entries[free_index].way    = released.allocate_way;
      if (directed && !scenario_allocated && (released.lookup_dest == scenario_dest)) begin
        scenario_allocated          = 1'b1;
        entries[free_index].fill_at = cycle + scenario_fill_at;
        entries[free_index].error   = scenario_error;
      end else if (directed) begin
        entries[free_index].fill_at = cycle + 3;
        entries[free_index].error   = 1'b0;
      end else begin
        entries[free_index].fill_at = cycle + 1 + below(12);
        entries[free_index].error   = chance(15);
      end
    end
  endtask

  // decisions seen, for the summary
  longint hits = 0;
  longint merges = 0;
  longint allocations = 0;
  longint stalls = 0;
  longint fills = 0;
  longint failed_fills = 0;

  task automatic step();
    @(negedge clk);
    drive_inputs();
    #1;
    if (checking) begin
      compare_outputs();
    end
    hits         += released.hit_push;
    merges       += released.merge;
    allocations  += released.allocate;
    stalls       += released.lookup_valid & !released.hit_push & !released.park;
    fills        += fill_done & !fill_done_error;
    failed_fills += fill_done & fill_done_error;
    update_model();
  endtask

  // ------------------------------------------------------------------------------
  // Offset coverage
  // ------------------------------------------------------------------------------

  // kinds: 0 plain, 1 queue full, 2 hit FIFO full, 3 flush, 4 tag write
  localparam int KINDS = 5;

  bit covered [KINDS][2][2][OFFSETS];

  function automatic void cover_offsets(int kind);
    int offset;
    if (scenario_fill_cycle < 0) begin
      return;
    end
    if (tracked_first >= 0) begin
      offset = int'(scenario_fill_cycle - tracked_first);
      if (offset >= OFFSET_MIN && offset <= OFFSET_MAX) begin
        covered[kind][scenario_error][0][offset - OFFSET_MIN] = 1'b1;
      end
    end
    if (tracked_second >= 0) begin
      offset = int'(scenario_fill_cycle - tracked_second);
      if (offset >= OFFSET_MIN && offset <= OFFSET_MAX) begin
        covered[kind][scenario_error][1][offset - OFFSET_MIN] = 1'b1;
      end
    end
  endfunction

  // ------------------------------------------------------------------------------
  // Directed scenarios
  // ------------------------------------------------------------------------------

  // Edge A misses on a destination and allocates. Edge B to the same
  // destination follows after a gap, and the fill of A's line completes or
  // fails a swept number of cycles after the allocation. In the tag write
  // kind, edge C to another tag of the same set allocates between them.
  task automatic drain();
    int waited = 0;
    while ((edges.size() != 0 || released.busy || !entries_idle()) && waited < DRAIN_CYCLES) begin
      step();
      waited++;
    end
    if (waited >= DRAIN_CYCLES) begin
      $display("cycle %0d: lookup did not drain", cycle);
      mismatches++;
    end
  endtask

  task automatic scenario(int kind, int gap, int fill_delay, bit error, int flush_shift, int hold_length);
    logic [SET_BITS-1:0] set;
    logic [TAG_BITS-1:0] tag;
    longint              start;

    // clean start: nothing in flight and every line invalid
    drain();
    directed = 1'b1;
    flush_at = cycle + 1;
    step();
    step();

    set                 = SET_BITS'(below(SETS));
    tag                 = TAG_BITS'(next_random());
    scenario_dest       = {tag, set};
    scenario_allocated  = 1'b0;
    scenario_fill_at    = fill_delay;
    scenario_error      = error;
    scenario_fill_cycle = -1;
    tracked_first       = -1;
    tracked_second      = -1;
    hold_queue          = kind == 1;
    hold_hit_fifo       = kind == 2;
    start               = cycle + 1;

    void'(add_edge(scenario_dest, start));
    if (kind == 4) begin
      void'(add_edge({tag ^ 1'b1, set}, start));
    end
    tracked_id = add_edge(scenario_dest, start + gap);

    // The queue or hit FIFO is held full from the cycle after A's allocation.
    // A flush lands next to the fill.
    hold_from  = -1;
    hold_until = -1;
    flush_at   = -1;
    while (!scenario_allocated && (cycle < start + 40)) begin
      step();
    end
    hold_from  = cycle + 1;
    hold_until = cycle + 1 + hold_length;
    if (kind == 3) begin
      flush_at = cycle + fill_delay + flush_shift;
    end
    drain();
    cover_offsets(kind);
    directed = 1'b0;
  endtask

  task automatic directed_scenarios();
    int count = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int gap = 0; gap <= 4; gap++) begin
        for (int fill_delay = 1; fill_delay <= 12; fill_delay++) begin
          for (int error = 0; error < 2; error++) begin
            if (kind == 3) begin
              for (int flush_shift = -1; flush_shift <= 1; flush_shift++) begin
                scenario(kind, gap, fill_delay, error[0], flush_shift, 0);
                count++;
              end
            end else if (kind == 1 || kind == 2) begin
              scenario(kind, gap, fill_delay, error[0], 0, 3);
              scenario(kind, gap, fill_delay, error[0], 0, 8);
              count += 2;
            end else begin
              scenario(kind, gap, fill_delay, error[0], 0, 0);
              count++;
            end
          end
        end
      end
    end
    $display("directed: %0d scenarios, %0d cycles", count, cycle);
  endtask

  function automatic int coverage_holes();
    string names [KINDS] = '{"plain", "queue full", "hit FIFO full", "flush", "tag write"};
    int    holes = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int error = 0; error < 2; error++) begin
        for (int stage = 0; stage < 2; stage++) begin
          for (int offset = 0; offset < OFFSETS; offset++) begin
            if (!covered[kind][error][stage][offset]) begin
              $display("hole: %s, %s, stage %0d, offset %0d", names[kind], error ? "failed fill" : "fill",
                       stage + 1, offset + OFFSET_MIN);
              holes++;
            end
          end
        end
      end
    end
    return holes;
  endfunction

  // ------------------------------------------------------------------------------
  // Random traffic
  // ------------------------------------------------------------------------------

  // Destinations come from four tags in four sets, so that merges, hits,
  // victims in use and tag writes to a set in lookup are frequent.
  task automatic random_traffic(longint cycles);
    longint stop = cycle + cycles;
    while (cycle < stop) begin
      if ((next_random() & 255) == 0) begin
        queue_full_percent    = below(60);
        hit_fifo_full_percent = below(60);
        busy_way_percent      = below(30);
        flush_per_mille       = below(4);
      end
      if ((edges.size() < 4) && chance(60)) begin
        void'(add_edge({TAG_BITS'(below(4)), SET_BITS'(below(4))}, cycle + 1));
      end
      step();
    end
    $display("random: %0d cycles", cycles);
  endtask

  // ------------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------------

  initial begin
    int unsigned seed;
    longint      random_cycles;
    int          holes;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = RANDOM_DEFAULT;
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1;
    clear_entries();
    directed           = 1'b1;
    flush_at           = -1;
    hold_queue         = 1'b0;
    hold_hit_fifo      = 1'b0;
    tracked_id         = '0;

    // reset, checked from its second cycle
    rst_n = 1'b0;
    step();
    step();
    checking = 1'b1;
    step();
    step();
    rst_n = 1'b1;

    directed_scenarios();
    holes = coverage_holes();
    random_traffic(random_cycles);
    drain();

    $display("hits %0d, merges %0d, allocations %0d, stall cycles %0d, fills %0d, failed fills %0d",
             hits, merges, allocations, stalls, fills, failed_fills);
    $display("compared %0d cycles, %0d mismatches (%0d in a decision), %0d coverage holes", compared, mismatches,
             decision_mismatches, holes);
    if (mismatches == 0 && holes == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
      $error("released and rewritten lookup differ");
    end
    $finish;
  end

endmodule
