-- ==============================================================================
-- messages.m        replay protocol of the feature cache, message level
-- ==============================================================================

-- ------------------------------------------------------------------------------
-- Sizes
-- ------------------------------------------------------------------------------

const
  WAYS          : 2;
  DESTS         : 3;
  ENTRIES       : 2;
  QUEUE_DEPTH   : 2;
  HIT_DEPTH     : 1;
  BEATS         : 2;
  RUNS          : 4;     -- tells a row from the one two runs earlier
  MAX_INFLIGHT  : 6;

  -- Set to true to let a failed entry take merges. A late edge is then scored
  -- with FILL_ERROR from a burst that was requested before it arrived.
  MATCH_FAILED  : false;

-- ------------------------------------------------------------------------------
-- Types
-- ------------------------------------------------------------------------------

type
  Way         : 0..WAYS-1;
  Dest        : 0..DESTS-1;
  EntryId     : 0..ENTRIES-1;
  BeatCount   : 0..BEATS;
  Run         : 0..RUNS-1;
  RowId       : 0..1;
  Count       : 0..MAX_INFLIGHT;
  HitIndex    : 0..HIT_DEPTH-1;
  QueueIndex  : 0..QUEUE_DEPTH-1;

  EntryState  : enum { FREE, PENDING, DONE, FAILED };

  Arrival : record
    new_source : boolean;
    dest       : Dest;
  end;

  Edge : record
    dest    : Dest;
    run     : Run;
    way     : Way;
    parked  : boolean;
    entry   : EntryId;
    late    : boolean;
  end;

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

  RowRegister : record
    run     : Run;
    beats   : BeatCount;
    started : boolean;
    open    : boolean;
    count   : Count;
  end;

-- ------------------------------------------------------------------------------
-- State
-- ------------------------------------------------------------------------------

var
  -- edge stream and run tracking
  inflight      : Count;
  flushing      : boolean;
  skid_valid    : boolean;
  skid          : Arrival;
  run_open      : boolean;
  run           : Run;

  -- source rows
  next_row      : Run;
  rows          : array [RowId] of RowRegister;

  -- lookup and cache
  lookup_valid  : boolean;
  lookup        : Edge;
  valid         : array [Way] of boolean;
  tag           : array [Way] of Dest;
  lru           : Way;
  line          : array [Way] of Line;
  entry         : array [EntryId] of Entry;

  -- queues
  hit_count     : 0..HIT_DEPTH;
  hit           : array [HitIndex] of Edge;
  queue_count   : 0..QUEUE_DEPTH;
  queue         : array [QueueIndex] of Edge;
  ar_count      : 0..ENTRIES;
  ar            : array [EntryId] of EntryId;

  -- lane issue
  lane_valid    : boolean;
  lane          : Edge;
  lane_step     : BeatCount;
  lane_error    : boolean;

  -- read slave, kept apart from the entries it serves
  outstanding   : array [EntryId] of boolean;
  slave_beat    : array [EntryId] of BeatCount;

-- ------------------------------------------------------------------------------
-- Helpers
-- ------------------------------------------------------------------------------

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

function busy(w: Way): boolean;
begin
  return (exists i: HitIndex do i < hit_count & hit[i].way = w end)
       | (lane_valid & lane.way = w)
       | (exists e: EntryId do live(e) & entry[e].way = w end);
end;

-- An edge needs line w unless it is parked on the entry that fills it, or it
-- replays a failed fill and so ignores the data.
function needed_by_other(w: Way; e: EntryId): boolean;
begin
  return (exists i: HitIndex do i < hit_count & hit[i].way = w end)
       | (lane_valid & lane.way = w & !lane_error
          & !(lane.parked & lane.entry = e))
       | (exists i: QueueIndex do
            i < queue_count & queue[i].entry != e & queue[i].way = w
          end);
end;

function edges_of_run(r: Run): Count;
var n: Count;
begin
  n := 0;
  if lookup_valid & lookup.run = r then n := n + 1; end;
  for i: HitIndex do
    if i < hit_count & hit[i].run = r then n := n + 1; end;
  end;
  for i: QueueIndex do
    if i < queue_count & queue[i].run = r then n := n + 1; end;
  end;
  if lane_valid & lane.run = r then n := n + 1; end;
  return n;
end;

function parked_on(e: EntryId): Count;
var n: Count;
begin
  n := 0;
  for i: QueueIndex do
    if i < queue_count & queue[i].entry = e then n := n + 1; end;
  end;
  if lane_valid & lane.parked & lane.entry = e then n := n + 1; end;
  return n;
end;

function engine_empty(): boolean;
begin
  return !skid_valid & !lookup_valid & hit_count = 0 & queue_count = 0
       & !lane_valid;
end;

procedure free_entry(e: EntryId);
begin
  entry[e].state := FREE;
  undefine entry[e].dest;
  undefine entry[e].way;
  entry[e].parked := 0;
  entry[e].issued := false;
  undefine entry[e].beats;
  undefine entry[e].failed;
end;

procedure free_row(r: RowId);
begin
  undefine rows[r].run;
  rows[r].beats := 0;
  rows[r].started := false;
  rows[r].open := false;
  rows[r].count := 0;
end;

procedure push_hit(edge: Edge);
begin
  hit[hit_count] := edge;
  hit_count := hit_count + 1;
end;

procedure pop_hit();
begin
  for i: HitIndex do
    if i + 1 < hit_count then hit[i] := hit[i + 1]; end;
  end;
  undefine hit[hit_count - 1];
  hit_count := hit_count - 1;
end;

procedure push_queue(edge: Edge);
begin
  queue[queue_count] := edge;
  queue_count := queue_count + 1;
end;

procedure pop_queue();
begin
  for i: QueueIndex do
    if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure pop_ar();
begin
  for i: EntryId do
    if i + 1 < ar_count then ar[i] := ar[i + 1]; end;
  end;
  undefine ar[ar_count - 1];
  ar_count := ar_count - 1;
end;

-- ------------------------------------------------------------------------------
-- Reset
-- ------------------------------------------------------------------------------

startstate "reset"
begin
  inflight := 0;
  flushing := false;
  skid_valid := false;
  undefine skid;
  run_open := false;
  run := RUNS - 1;

  next_row := 0;
  for r: RowId do free_row(r); end;

  lookup_valid := false;
  undefine lookup;
  for w: Way do
    valid[w] := false;
    undefine tag[w];
    undefine line[w];
  end;
  lru := 0;
  for e: EntryId do free_entry(e); end;

  hit_count := 0;
  undefine hit;
  queue_count := 0;
  undefine queue;
  ar_count := 0;
  undefine ar;

  lane_valid := false;
  undefine lane;
  undefine lane_step;
  undefine lane_error;

  for e: EntryId do
    outstanding[e] := false;
    undefine slave_beat[e];
  end;
end;

-- ------------------------------------------------------------------------------
-- Edge stream
-- ------------------------------------------------------------------------------

ruleset new_source: boolean; d: Dest do
  rule "edge accepted"
    !flushing & !skid_valid
  ==>
  begin
    skid.new_source := new_source;
    skid.dest := d;
    skid_valid := true;
    inflight := inflight + 1;
  end;
end;

-- An edge that starts a run waits here until the next register holds the
-- complete row of that run.
rule "edge enters lookup"
  skid_valid & !lookup_valid
  & ((run_open & !skid.new_source)
     | (rows[((run + 1) % RUNS) % 2].beats = BEATS
        & rows[((run + 1) % RUNS) % 2].run = (run + 1) % RUNS))
==>
var r: RowId;
begin
  if !run_open | skid.new_source then
    r := ((run + 1) % RUNS) % 2;
    assert !rows[r].started "new run given a register that is still in use";
    if run_open then
      rows[run % 2].open := false;
    end;
    run := (run + 1) % RUNS;
    run_open := true;
    rows[r].started := true;
    rows[r].open := true;
  end;

  r := run % 2;
  assert rows[r].open & rows[r].run = run "edge counted against a closed run";
  rows[r].count := rows[r].count + 1;

  lookup.dest := skid.dest;
  lookup.run := run;
  undefine lookup.way;
  lookup.parked := false;
  undefine lookup.entry;
  lookup.late := false;
  lookup_valid := true;
  skid_valid := false;
  undefine skid;
end;

-- ------------------------------------------------------------------------------
-- Source row stream
-- ------------------------------------------------------------------------------

rule "row beat"
  rows[next_row % 2].beats < BEATS & !rows[next_row % 2].started
==>
var r: RowId;
begin
  r := next_row % 2;
  assert rows[r].count = 0 "row loaded over a register that edges still read";
  rows[r].run := next_row;
  rows[r].beats := rows[r].beats + 1;
  if rows[r].beats = BEATS then
    next_row := (next_row + 1) % RUNS;
  end;
end;

ruleset r: RowId do
  rule "row released"
    rows[r].started & !rows[r].open & rows[r].count = 0
  ==>
  begin
    assert edges_of_run(rows[r].run) = 0 "row released before its last replay";
    free_row(r);
  end;
end;

-- ------------------------------------------------------------------------------
-- Lookup decision
-- ------------------------------------------------------------------------------

function hit_way_found(): boolean;
begin
  return exists w: Way do valid[w] & tag[w] = lookup.dest end;
end;

function match_found(): boolean;
begin
  return exists e: EntryId do matchable(e) & entry[e].dest = lookup.dest end;
end;

function victim_found(): boolean;
begin
  return !busy(lru) | !busy(other(lru));
end;

function lookup_can_go(): boolean;
begin
  if hit_way_found() then
    return hit_count < HIT_DEPTH;
  elsif match_found() then
    return queue_count < QUEUE_DEPTH;
  else
    return (exists e: EntryId do !live(e) end)
           & victim_found() & queue_count < QUEUE_DEPTH;
  end;
end;

rule "lookup"
  lookup_valid & lookup_can_go()
==>
var w: Way; e: EntryId; edge: Edge; found: boolean;
begin
  edge := lookup;
  assert !(valid[0] & valid[1] & tag[0] = tag[1]) "two valid ways hold one tag";

  if hit_way_found() then
    -- hit
    for x: Way do
      if valid[x] & tag[x] = edge.dest then w := x; end;
    end;
    edge.way := w;
    push_hit(edge);
    lru := other(w);

  elsif match_found() then
    -- merge
    assert !exists x: EntryId do exists y: EntryId do
             x != y & matchable(x) & matchable(y)
             & entry[x].dest = edge.dest & entry[y].dest = edge.dest
           end end "destination matches two entries";
    for x: EntryId do
      if matchable(x) & entry[x].dest = edge.dest then e := x; end;
    end;
    edge.way := entry[e].way;
    edge.parked := true;
    edge.entry := e;
    edge.late := entry[e].state = FAILED;
    entry[e].parked := entry[e].parked + 1;
    push_queue(edge);

  else
    -- allocation
    found := false;
    for x: EntryId do
      if !found & !live(x) then e := x; found := true; end;
    end;
    assert entry[e].parked = 0 & parked_on(e) = 0 "entry reused with edges parked";
    if !busy(lru) then w := lru; else w := other(lru); end;
    assert !needed_by_other(w, e) "victim line still needed";

    entry[e].state := PENDING;
    entry[e].dest := edge.dest;
    entry[e].way := w;
    entry[e].parked := 1;
    entry[e].issued := false;
    entry[e].beats := 0;
    entry[e].failed := false;
    valid[w] := false;
    tag[w] := edge.dest;
    undefine line[w];
    lru := other(w);
    ar[ar_count] := e;
    ar_count := ar_count + 1;

    edge.way := w;
    edge.parked := true;
    edge.entry := e;
    push_queue(edge);
  end;

  lookup_valid := false;
  undefine lookup;
end;

-- ------------------------------------------------------------------------------
-- Read channel
-- ------------------------------------------------------------------------------

rule "AR accepted"
  ar_count > 0
==>
var e: EntryId;
begin
  e := ar[0];
  pop_ar();
  assert !outstanding[e] "AR reuses an ID with a burst outstanding";
  outstanding[e] := true;
  slave_beat[e] := 0;

  assert entry[e].state = PENDING & !entry[e].issued "AR for an entry not waiting";
  entry[e].issued := true;
end;

-- R beats of different IDs interleave in any order. Each beat may fail.
ruleset e: EntryId; okay: boolean do
  rule "R beat"
    outstanding[e]
  ==>
  var beat: BeatCount; last: boolean; w: Way;
  begin
    beat := slave_beat[e];
    last := beat = BEATS - 1;
    if last then
      outstanding[e] := false;
      undefine slave_beat[e];
    else
      slave_beat[e] := beat + 1;
    end;

    assert entry[e].state = PENDING & entry[e].issued "R beat that no entry expects";
    assert entry[e].beats = beat "R beat out of order";
    w := entry[e].way;
    assert !needed_by_other(w, e) "line refilled while an edge still needs it";
    if beat = 0 then
      line[w].owner := entry[e].dest;
      line[w].beats := 1;
    else
      line[w].beats := line[w].beats + 1;
    end;
    entry[e].beats := entry[e].beats + 1;
    if !okay then entry[e].failed := true; end;

    if last then
      assert tag[w] = entry[e].dest "fill completes under another tag";
      if entry[e].failed then
        entry[e].state := FAILED;
        lru := w;
      else
        entry[e].state := DONE;
        valid[w] := true;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------------------
-- Lane issue
-- ------------------------------------------------------------------------------

rule "issue replay"
  !lane_valid & queue_count > 0 & complete(queue[0].entry)
==>
begin
  lane := queue[0];
  lane_error := entry[lane.entry].state = FAILED;
  lane_step := 0;
  lane_valid := true;
  pop_queue();
end;

rule "issue hit"
  !lane_valid & hit_count > 0
  & !(queue_count > 0 & complete(queue[0].entry))
==>
begin
  lane := hit[0];
  lane_error := false;
  lane_step := 0;
  lane_valid := true;
  pop_hit();
end;

-- Each step reads one beat of the line and the same beat of the row.
rule "read step"
  lane_valid
==>
var r: RowId; e: EntryId;
begin
  r := lane.run % 2;
  assert rows[r].started & rows[r].run = lane.run & rows[r].beats = BEATS
         "edge read a row register that holds another run";
  if !lane_error then
    assert line[lane.way].owner = lane.dest & line[lane.way].beats > lane_step
           "edge read a line that does not hold its destination";
  end;
  lane_step := lane_step + 1;

  if lane_step = BEATS then
    -- last word read
    rows[r].count := rows[r].count - 1;
    if lane.parked then
      e := lane.entry;
      assert complete(e) "replay ran before its fill completed";
      assert lane_error = (entry[e].state = FAILED) "fill error flag mismatch";
      entry[e].parked := entry[e].parked - 1;
      if entry[e].parked = 0 then free_entry(e); end;
    end;
    if lane_error then
      assert !lane.late "FILL_ERROR from a burst requested before the edge arrived";
    end;
    inflight := inflight - 1;
    lane_valid := false;
    undefine lane;
    undefine lane_step;
    undefine lane_error;
  end;
end;

-- ------------------------------------------------------------------------------
-- Flush
-- ------------------------------------------------------------------------------

rule "flush written"
  !flushing
==>
begin
  flushing := true;
end;

rule "flush done"
  flushing & engine_empty()
==>
begin
  assert inflight = 0 "flush finished with an edge in the engine";
  assert !exists e: EntryId do live(e) end "flush finished with a miss held";
  assert ar_count = 0 & !exists e: EntryId do outstanding[e] end
         "flush finished with a burst outstanding";
  for w: Way do valid[w] := false; end;
  if run_open then
    rows[run % 2].open := false;
  end;
  run_open := false;
  flushing := false;
end;

-- ------------------------------------------------------------------------------
-- Checks
-- ------------------------------------------------------------------------------

invariant "every accepted edge is held once"
  inflight = (skid_valid ? 1 : 0) + (lookup_valid ? 1 : 0) + hit_count
           + queue_count + (lane_valid ? 1 : 0);

invariant "parked counts match the queue"
  forall e: EntryId do
    live(e) -> entry[e].parked = parked_on(e)
  end;

invariant "a pending entry has a parked edge"
  forall e: EntryId do
    entry[e].state = PENDING -> entry[e].parked > 0
  end;

invariant "parked edges name their own entry"
  forall i: QueueIndex do
    i < queue_count ->
      (live(queue[i].entry) & entry[queue[i].entry].dest = queue[i].dest
       & entry[queue[i].entry].way = queue[i].way)
  end;

invariant "hits name a valid line of their own"
  forall i: HitIndex do
    i < hit_count -> (valid[hit[i].way] & tag[hit[i].way] = hit[i].dest)
  end;

invariant "a valid line holds its tag's row"
  forall w: Way do
    valid[w] -> (line[w].owner = tag[w] & line[w].beats = BEATS
                 & !exists e: EntryId do live(e) & entry[e].way = w
                                         & entry[e].state != DONE end)
  end;

invariant "a completed fill leaves its line valid while its entry lives"
  forall e: EntryId do
    entry[e].state = DONE -> valid[entry[e].way]
  end;

invariant "row counts match the edges of each run"
  forall r: RowId do
    rows[r].started -> rows[r].count = edges_of_run(rows[r].run)
  end;

invariant "two live entries of one destination"
  forall x: EntryId do forall y: EntryId do
    (x != y & matchable(x) & matchable(y)) -> entry[x].dest != entry[y].dest
  end end;
