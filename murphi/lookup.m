-- ==============================================================================
-- lookup.m          lookup pipeline of the feature cache, cycle by cycle
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

const
  SETS          : 2;
  WAYS          : 2;
  DESTS         : 4;     -- 0 to 2 share set 0, 3 is alone in set 1
  ENTRIES       : 2;
  HIT_DEPTH     : 1;
  QUEUE_DEPTH   : 2;
  BEATS         : 1;
  WORDS         : 2;
  MAX_INFLIGHT  : 6;

  -- Set to false to leave an edge held in L2 out of the miss gate enable.
  MISS_GATE_L2  : true;

  -- Set to true to hold arready low while the miss gate is closed. Without
  -- the L2 term this hides the duplicate AR after an isolated miss, so the
  -- lost allocation of a stalled miss is found instead.
  ARREADY_GATED : false;

  -- Set to true to let a failed entry take merges. A late edge is then scored
  -- with FILL_ERROR from a burst that was requested before it arrived.
  MATCH_FAILED  : false;

  -- Set to true for the 256-line derivative. Even words read the bank and
  -- odd words take the upper half of that read from the half register, so
  -- the last word reads no bank and a fill never delays it.
  HALF_REGISTER : false;

  -- Set to true to free a miss entry only at a bank read of the last word,
  -- as the releases do. With the half register that read never comes.
  RELEASE_AT_READ : false;

-- ------------------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------------------

type
  Set         : 0..SETS-1;
  Way         : 0..WAYS-1;
  Dest        : 0..DESTS-1;
  Offer       : 0..DESTS;        -- DESTS: no edge offered
  EntryId     : 0..ENTRIES-1;
  BeatCount   : 0..BEATS;
  WordCount   : 0..WORDS;
  Count       : 0..MAX_INFLIGHT;
  HitIndex    : 0..HIT_DEPTH-1;
  QueueIndex  : 0..QUEUE_DEPTH-1;
  Response    : 0..2*ENTRIES;    -- 2*ENTRIES: no R beat, else 2*entry + SLVERR

  EntryState  : enum { FREE, PENDING, DONE, FAILED };

  TagWord     : array [Way] of Dest;

  Entry : record
    state   : EntryState;
    dest    : Dest;
    way     : Way;
    parked  : Count;
    issued  : boolean;
    beats   : BeatCount;
    failed  : boolean;
  end;

  Line : record
    owner   : Dest;
    beats   : BeatCount;
  end;

  HitEdge : record
    dest    : Dest;
    way     : Way;
  end;

  ParkedEdge : record
    dest    : Dest;
    entry   : EntryId;
    late    : boolean;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  inflight      : Count;
  flushing      : boolean;
  miss_gate     : boolean;            -- enable flop beside the root gate

  -- L1 and the tag macro
  l1_valid      : boolean;
  l1_dest       : Dest;
  macro_out     : TagWord;
  tag           : array [Set] of TagWord;
  write_valid   : boolean;
  write_set     : Set;
  write_word    : TagWord;

  -- L2
  l2_valid      : boolean;
  l2_dest       : Dest;
  l2_first      : boolean;
  l2_held       : TagWord;

  -- valid and LRU flops, bank contents
  valid         : array [Set] of array [Way] of boolean;
  lru           : array [Set] of Way;
  line          : array [Set] of array [Way] of Line;

  -- miss control, behind the miss gate
  entry         : array [EntryId] of Entry;
  ar_count      : 0..ENTRIES;
  ar            : array [EntryId] of EntryId;

  -- queues and lane issue
  hit_count     : 0..HIT_DEPTH;
  hit           : array [HitIndex] of HitEdge;
  queue_count   : 0..QUEUE_DEPTH;
  queue         : array [QueueIndex] of ParkedEdge;
  lane_valid    : boolean;
  lane_dest     : Dest;
  lane_way      : Way;
  lane_parked   : boolean;
  lane_entry    : EntryId;
  lane_late     : boolean;
  lane_error    : boolean;
  lane_word     : WordCount;

  -- read slave
  outstanding   : array [EntryId] of boolean;
  slave_beat    : array [EntryId] of BeatCount;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

function set_of(d: Dest): Set;
begin
  if d = 3 then return 1; else return 0; end;
end;

function other(w: Way): Way;
begin
  if w = 0 then return 1; else return 0; end;
end;

function live(e: EntryId): boolean;
begin
  return entry[e].state != FREE;
end;

function matchable(e: EntryId): boolean;
begin
  return entry[e].state = PENDING | (MATCH_FAILED & entry[e].state = FAILED);
end;

function complete(e: EntryId): boolean;
begin
  return entry[e].state = DONE | entry[e].state = FAILED;
end;

function busy(s: Set; w: Way): boolean;
begin
  return (exists i: HitIndex do
            i < hit_count & set_of(hit[i].dest) = s & hit[i].way = w
          end)
       | (lane_valid & set_of(lane_dest) = s & lane_way = w)
       | (exists e: EntryId do
            live(e) & set_of(entry[e].dest) = s & entry[e].way = w
          end);
end;

-- An edge needs line (s, w) unless it is parked on the entry that fills it,
-- or it replays a failed fill and so ignores the data.
function needed_by_other(s: Set; w: Way; e: EntryId): boolean;
begin
  return (exists i: HitIndex do
            i < hit_count & set_of(hit[i].dest) = s & hit[i].way = w
          end)
       | (lane_valid & set_of(lane_dest) = s & lane_way = w & !lane_error
          & !(lane_parked & lane_entry = e))
       | (exists i: QueueIndex do
            i < queue_count & queue[i].entry != e
            & set_of(queue[i].dest) = s & entry[queue[i].entry].way = w
          end);
end;

function parked_on(e: EntryId): Count;
var n: Count;
begin
  n := 0;
  for i: QueueIndex do
    if i < queue_count & queue[i].entry = e then n := n + 1; end;
  end;
  if lane_valid & lane_parked & lane_entry = e then n := n + 1; end;
  return n;
end;

-- Whether the edge in L2 leaves this cycle, for the edge port's guard only.
-- The rule body decides on its own and checks that the two agree.
function l2_leaves_now(): boolean;
var s: Set; word: TagWord; free: boolean;
begin
  if !l2_valid then return false; end;
  s := set_of(l2_dest);
  if write_valid & write_set = s then
    word := write_word;
  elsif l2_first then
    word := macro_out;
  else
    word := l2_held;
  end;
  if exists x: Way do valid[s][x] & word[x] = l2_dest end then
    return hit_count < HIT_DEPTH;
  elsif exists x: EntryId do matchable(x) & entry[x].dest = l2_dest end then
    return queue_count < QUEUE_DEPTH;
  else
    free := exists x: EntryId do !live(x) end;
    return free & queue_count < QUEUE_DEPTH
           & (!busy(s, lru[s]) | !busy(s, other(lru[s])));
  end;
end;

function engine_empty(): boolean;
begin
  return !l1_valid & !l2_valid & hit_count = 0 & queue_count = 0 & !lane_valid;
end;

function miss_gate_enable(): boolean;
begin
  return l1_valid
       | (MISS_GATE_L2 & l2_valid)
       | (exists e: EntryId do live(e) end)
       | ar_count > 0
       | (exists e: EntryId do outstanding[e] end);
end;

procedure free_entry(var x: Entry);
begin
  x.state := FREE;
  undefine x.dest;
  undefine x.way;
  x.parked := 0;
  x.issued := false;
  undefine x.beats;
  undefine x.failed;
end;

procedure clear_lane();
begin
  lane_valid := false;
  undefine lane_dest;
  undefine lane_way;
  undefine lane_parked;
  undefine lane_entry;
  undefine lane_late;
  undefine lane_error;
  undefine lane_word;
end;

-- ------------------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  inflight := 0;
  flushing := false;
  miss_gate := true;

  l1_valid := false;
  undefine l1_dest;
  undefine macro_out;
  undefine tag;
  write_valid := false;
  undefine write_set;
  undefine write_word;

  l2_valid := false;
  undefine l2_dest;
  undefine l2_first;
  undefine l2_held;

  for s: Set do
    for w: Way do
      valid[s][w] := false;
      undefine line[s][w];
    end;
    lru[s] := 0;
  end;

  for e: EntryId do free_entry(entry[e]); end;
  ar_count := 0;
  undefine ar;

  hit_count := 0;
  undefine hit;
  queue_count := 0;
  undefine queue;
  clear_lane();

  for e: EntryId do
    outstanding[e] := false;
    undefine slave_beat[e];
  end;
end;

-- ------------------------------------------------------------------------------
-- One clock cycle
-- ------------------------------------------------------------------------------

-- Every firing is one rising edge of clk. The parameters are what the outside
-- drives in that cycle: an edge, arready, an R beat and a FLUSH write. Every
-- decision reads the state as it stands in the cycle, and the updates are
-- applied together at the end, as the flops would take them.
ruleset offer: Offer; arready: boolean; response: Response; flush: boolean do
  rule "clock"
    (offer = DESTS
     | (!flushing & inflight < MAX_INFLIGHT
        & (!l1_valid | (!write_valid & (!l2_valid | l2_leaves_now())))))
    & (!arready | (ar_count > 0 & (miss_gate | !ARREADY_GATED)))
    & (response = 2*ENTRIES | outstanding[response / 2])
    & (!flush | !flushing)
  ==>
  var
    gate_next       : boolean;
    flush_done      : boolean;

    -- next state of the registers behind the miss gate
    entry_next      : array [EntryId] of Entry;
    ar_count_next   : 0..ENTRIES;
    ar_next         : array [EntryId] of EntryId;

    -- R beat
    fill            : boolean;
    fill_entry      : EntryId;
    fill_set        : Set;
    fill_way        : Way;
    fill_beat       : BeatCount;
    fill_last       : boolean;
    fill_failed     : boolean;

    -- L2 decision
    s               : Set;
    w               : Way;
    e               : EntryId;
    word            : TagWord;
    ways_hit        : 0..WAYS;
    matches         : 0..ENTRIES;
    found           : boolean;
    l2_leaves       : boolean;
    allocate        : boolean;
    push_hit        : boolean;
    hit_edge        : HitEdge;
    push_queue      : boolean;
    parked_edge     : ParkedEdge;
    lru_update      : boolean;
    lru_value       : Way;

    -- L1
    l1_moves        : boolean;
    l1_takes        : boolean;

    -- lane issue
    reads_bank      : boolean;
    blocked         : boolean;
    finishing       : boolean;
    lane_free       : boolean;
    pop_hit         : boolean;
    pop_queue       : boolean;
  begin
    gate_next := miss_gate_enable();
    flush_done := flushing & engine_empty();
    entry_next := entry;
    ar_count_next := ar_count;
    ar_next := ar;

    -- ==========================================================================
    -- Read channel
    -- ==========================================================================

    if arready then
      assert miss_gate "AR handshake while the miss gate is closed";
      e := ar[0];
      assert !outstanding[e] "AR reuses an ID with a burst outstanding";
      outstanding[e] := true;
      slave_beat[e] := 0;
      assert entry[e].state = PENDING & !entry[e].issued "AR for an entry not waiting";
      entry_next[e].issued := true;
      for i: EntryId do
        if i + 1 < ar_count then ar_next[i] := ar[i + 1]; end;
      end;
      undefine ar_next[ar_count - 1];
      ar_count_next := ar_count - 1;
    end;

    fill := response != 2*ENTRIES;
    if fill then
      fill_entry := response / 2;
      fill_beat := slave_beat[fill_entry];
      fill_last := fill_beat = BEATS - 1;
      if fill_last then
        outstanding[fill_entry] := false;
        undefine slave_beat[fill_entry];
      else
        slave_beat[fill_entry] := fill_beat + 1;
      end;

      assert miss_gate "R beat while the miss gate is closed";
      assert entry[fill_entry].state = PENDING & entry[fill_entry].issued
             "R beat that no entry expects";
      assert entry[fill_entry].beats = fill_beat "R beat out of order";
      fill_set := set_of(entry[fill_entry].dest);
      fill_way := entry[fill_entry].way;
      assert !needed_by_other(fill_set, fill_way, fill_entry)
             "line refilled while an edge still needs it";

      fill_failed := entry[fill_entry].failed | response % 2 = 1;
      entry_next[fill_entry].beats := fill_beat + 1;
      entry_next[fill_entry].failed := fill_failed;
      if fill_last then
        if fill_failed then
          entry_next[fill_entry].state := FAILED;
        else
          entry_next[fill_entry].state := DONE;
        end;
      end;
    end;

    -- ==========================================================================
    -- L2: compare, match, decide
    -- ==========================================================================

    l2_leaves := false;
    allocate := false;
    push_hit := false;
    push_queue := false;
    lru_update := false;

    if l2_valid then
      s := set_of(l2_dest);

      -- tag word
      assert !write_valid | l2_first "tag write landed while an edge was held in L2";
      if write_valid & write_set = s then
        word := write_word;
      elsif l2_first then
        word := macro_out;
      else
        word := l2_held;
      end;
      for x: Way do
        if valid[s][x] then
          if write_valid & write_set = s then
            assert word[x] = write_word[x] "L2 compares a stale tag word";
          else
            assert word[x] = tag[s][x] "L2 compares a stale tag word";
          end;
        end;
      end;

      -- compare and match
      ways_hit := 0;
      for x: Way do
        if valid[s][x] & word[x] = l2_dest then
          w := x;
          ways_hit := ways_hit + 1;
        end;
      end;
      assert ways_hit <= 1 "two ways hit";
      matches := 0;
      for x: EntryId do
        if matchable(x) & entry[x].dest = l2_dest then
          e := x;
          matches := matches + 1;
        end;
      end;
      assert matches <= 1 "destination matches two entries";

      if ways_hit = 1 then
        -- hit
        if hit_count < HIT_DEPTH then
          hit_edge.dest := l2_dest;
          hit_edge.way := w;
          push_hit := true;
          lru_update := true;
          lru_value := other(w);
          l2_leaves := true;
        end;

      elsif matches = 1 then
        -- merge
        if queue_count < QUEUE_DEPTH then
          parked_edge.dest := l2_dest;
          parked_edge.entry := e;
          parked_edge.late := entry[e].state = FAILED;
          push_queue := true;
          entry_next[e].parked := entry_next[e].parked + 1;
          l2_leaves := true;
        end;

      else
        -- miss
        found := false;
        for x: EntryId do
          if !found & !live(x) then
            e := x;
            found := true;
          end;
        end;
        if found & queue_count < QUEUE_DEPTH
           & (!busy(s, lru[s]) | !busy(s, other(lru[s]))) then
          if !busy(s, lru[s]) then w := lru[s]; else w := other(lru[s]); end;
          assert parked_on(e) = 0 "entry reused with edges parked";
          assert !needed_by_other(s, w, e) "victim line still needed";

          entry_next[e].state := PENDING;
          entry_next[e].dest := l2_dest;
          entry_next[e].way := w;
          entry_next[e].parked := 1;
          entry_next[e].issued := false;
          entry_next[e].beats := 0;
          entry_next[e].failed := false;
          ar_next[ar_count_next] := e;
          ar_count_next := ar_count_next + 1;

          allocate := true;
          lru_update := true;
          lru_value := other(w);
          parked_edge.dest := l2_dest;
          parked_edge.entry := e;
          parked_edge.late := false;
          push_queue := true;
          l2_leaves := true;
        end;
      end;
    end;

    -- A write landing this cycle takes the macro port, so L1 cannot read.
    l1_moves := l1_valid & !write_valid & (!l2_valid | l2_leaves);
    l1_takes := offer != DESTS & (!l1_valid | l1_moves);
    assert l1_takes = (offer != DESTS) "edge offered to a full L1";

    -- ==========================================================================
    -- Lane issue
    -- ==========================================================================

    finishing := false;
    reads_bank := false;
    blocked := false;
    if lane_valid then
      -- A fill write wins the bank and the read becomes a bubble.
      reads_bank := !HALF_REGISTER | lane_word % 2 = 0;
      blocked := reads_bank & fill & fill_set = set_of(lane_dest);
      if !blocked then
        if reads_bank & !lane_error then
          assert line[set_of(lane_dest)][lane_way].owner = lane_dest
                 & line[set_of(lane_dest)][lane_way].beats = BEATS
                 "edge read a line that does not hold its destination";
        end;
        if lane_word + 1 = WORDS then
          finishing := true;
          if lane_parked then
            assert complete(lane_entry) "replay ran before its fill completed";
            assert lane_error = (entry[lane_entry].state = FAILED)
                   "fill error flag mismatch";
            if reads_bank | !RELEASE_AT_READ then
              entry_next[lane_entry].parked := entry_next[lane_entry].parked - 1;
              if entry_next[lane_entry].parked = 0 then
                free_entry(entry_next[lane_entry]);
              end;
            end;
          end;
          if lane_error then
            assert !lane_late "FILL_ERROR from a burst requested before the edge arrived";
          end;
          inflight := inflight - 1;
        end;
      end;
    end;
    lane_free := !lane_valid | finishing;
    pop_queue := lane_free & queue_count > 0 & complete(queue[0].entry);
    pop_hit := lane_free & !pop_queue & hit_count > 0;

    -- ==========================================================================
    -- Clock edge
    -- ==========================================================================

    -- lane
    if lane_valid & !finishing & !blocked then
      lane_word := lane_word + 1;
    end;
    if finishing then clear_lane(); end;
    if pop_queue then
      lane_valid := true;
      lane_dest := queue[0].dest;
      lane_way := entry[queue[0].entry].way;
      lane_parked := true;
      lane_entry := queue[0].entry;
      lane_late := queue[0].late;
      lane_error := entry[queue[0].entry].state = FAILED;
      lane_word := 0;
      for i: QueueIndex do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;
    if pop_hit then
      lane_valid := true;
      lane_dest := hit[0].dest;
      lane_way := hit[0].way;
      lane_parked := false;
      undefine lane_entry;
      lane_late := false;
      lane_error := false;
      lane_word := 0;
      for i: HitIndex do
        if i + 1 < hit_count then hit[i] := hit[i + 1]; end;
      end;
      undefine hit[hit_count - 1];
      hit_count := hit_count - 1;
    end;

    -- queues
    if push_hit then
      hit[hit_count] := hit_edge;
      hit_count := hit_count + 1;
    end;
    if push_queue then
      queue[queue_count] := parked_edge;
      queue_count := queue_count + 1;
    end;

    -- line, valid and LRU flops
    if allocate then
      valid[s][w] := false;
      undefine line[s][w];
    end;
    if fill then
      if fill_beat = 0 then
        line[fill_set][fill_way].owner := entry[fill_entry].dest;
        line[fill_set][fill_way].beats := 1;
      else
        line[fill_set][fill_way].beats := line[fill_set][fill_way].beats + 1;
      end;
      if fill_last & !fill_failed then
        assert !(allocate & s = fill_set & w = fill_way) "fill completes on the victim";
        valid[fill_set][fill_way] := true;
      end;
    end;
    if lru_update then
      lru[s] := lru_value;
    end;
    -- A failed fill makes its way least recently used.
    if fill & fill_last & fill_failed then
      if lru_update & s = fill_set then
        assert lru_value = fill_way "lookup and failed fill disagree on LRU";
      end;
      lru[fill_set] := fill_way;
    end;

    -- tag macro and write request
    if write_valid then
      tag[write_set] := write_word;
    end;
    write_valid := false;
    undefine write_set;
    undefine write_word;
    if allocate then
      write_valid := true;
      write_set := s;
      write_word := word;
      write_word[w] := l2_dest;
    end;

    -- L2 and L1
    if l2_valid & !l2_leaves then
      l2_first := false;
      l2_held := word;
    end;
    if l2_leaves then
      l2_valid := false;
      undefine l2_dest;
      undefine l2_first;
      undefine l2_held;
    end;
    if l1_moves then
      macro_out := tag[set_of(l1_dest)];
      l2_valid := true;
      l2_dest := l1_dest;
      l2_first := true;
      undefine l2_held;
      l1_valid := false;
      undefine l1_dest;
    else
      undefine macro_out;
    end;
    if l1_takes then
      l1_valid := true;
      l1_dest := offer;
      inflight := inflight + 1;
    end;

    -- Registers behind a closed miss gate keep their value.
    if miss_gate then
      entry := entry_next;
      ar_count := ar_count_next;
      ar := ar_next;
    end;
    miss_gate := gate_next;

    -- flush
    if flush_done then
      assert inflight = 0 "flush finished with an edge in the engine";
      assert !exists x: EntryId do live(x) end "flush finished with a miss held";
      for x: Set do
        for y: Way do valid[x][y] := false; end;
      end;
      flushing := false;
    end;
    if flush then
      flushing := true;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Checks
-- ------------------------------------------------------------------------------

invariant "every accepted edge is held once"
  inflight = (l1_valid ? 1 : 0) + (l2_valid ? 1 : 0) + hit_count + queue_count
           + (lane_valid ? 1 : 0);

invariant "parked counts match the queue"
  forall e: EntryId do
    live(e) -> entry[e].parked = parked_on(e)
  end;

invariant "a pending entry has a parked edge"
  forall e: EntryId do
    entry[e].state = PENDING -> entry[e].parked > 0
  end;

invariant "parked edges name a live entry of their destination"
  forall i: QueueIndex do
    i < queue_count -> (live(queue[i].entry) & entry[queue[i].entry].dest = queue[i].dest)
  end;

invariant "hits name a valid line of their own"
  forall i: HitIndex do
    i < hit_count -> (valid[set_of(hit[i].dest)][hit[i].way]
                      & tag[set_of(hit[i].dest)][hit[i].way] = hit[i].dest)
  end;

invariant "a valid line holds its tag's row"
  forall s: Set do forall w: Way do
    valid[s][w] -> (tag[s][w] = line[s][w].owner & line[s][w].beats = BEATS)
  end end;

invariant "a completed fill leaves its line valid while its entry lives"
  forall e: EntryId do
    entry[e].state = DONE -> valid[set_of(entry[e].dest)][entry[e].way]
  end;

invariant "two valid ways hold one tag"
  forall s: Set do
    !(valid[s][0] & valid[s][1] & tag[s][0] = tag[s][1])
  end;

invariant "two matchable entries hold one destination"
  forall x: EntryId do forall y: EntryId do
    (x != y & matchable(x) & matchable(y)) -> entry[x].dest != entry[y].dest
  end end;
