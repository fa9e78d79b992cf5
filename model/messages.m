-- Write-log shipping messages: sequencer, slices, return, sealer, link and release tracker

const
  VARIANT : 0;
  PROGRESS : 0;
  SLICES : 2;
  IDS : 2;
  SEQS : 4;
  WINDOW : 2;
  GENS : 2;
  EPOCHS : 2;
  ACK_SLOTS : 1;
  MAX_SEAL : 2;

type
  seq_t : 0..SEQS-1;
  slice_t : 0..SLICES-1;
  id_t : 0..IDS-1;
  gen_t : 0..GENS-1;
  epoch_t : 0..EPOCHS-1;
  count_t : 0..MAX_SEAL;
  slot_t : 0..ACK_SLOTS-1;

  -- one write from stamping to its completion at the host
  write_state_t : enum { W_IDLE, W_STAMPED, W_QUEUED, W_RETURN, W_PACKED, W_ACKED, W_DONE };
  write_t : record
    state : write_state_t;
    slice : slice_t;
    segment : id_t;
    floor : boolean;
    released : boolean;
  end;

  -- sealed segments wait in the link queue, still open, until the link takes them
  segment_state_t : enum { S_FREE, S_FILLING, S_QUEUED, S_SENT };
  segment_t : record
    state : segment_state_t;
    generation : gen_t;
    epoch : epoch_t;
    count : count_t;
    lowest : seq_t;
    delivered : boolean;
  end;

  ack_t : record
    valid : boolean;
    id : id_t;
    generation : gen_t;
    epoch : epoch_t;
    negative : boolean;
    stale : boolean;
  end;

  -- stale marks what the link holds from before the last core reset (checker only), owed a
  -- segment that the link has not yet acknowledged as good (progress check only)
  known_t : record
    valid : boolean;
    generation : gen_t;
    epoch : epoch_t;
    stale : boolean;
    owed : boolean;
  end;

  seq_option_t : record
    valid : boolean;
    seq : seq_t;
  end;

  range_t : record
    valid : boolean;
    first : seq_t;
    last : seq_t;
  end;

var
  writes : array [seq_t] of write_t;
  next_seq : seq_t;
  enabled : boolean;
  epoch : epoch_t;
  seal_count : 1..MAX_SEAL;

  segments : array [id_t] of segment_t;
  free_list : array [id_t] of id_t;
  free_count : 0..IDS;
  filling : boolean;
  filling_id : id_t;
  link_queue : array [id_t] of id_t;
  link_count : 0..IDS;
  release_pending : array [slice_t] of 0..WINDOW;

  known : array [id_t] of known_t;
  acks : array [slot_t] of ack_t;

  head_seen : array [slice_t] of seq_option_t;
  watermark : seq_t;
  watermark_west : seq_t;
  shown : range_t;
  pending : range_t;
  expected : seq_t;

-- Sequence arithmetic

function distance(origin : seq_t; target : seq_t) : seq_t;
begin
  return (target + SEQS - origin) % SEQS;
end;

function relative(s : seq_t) : seq_t;
begin
  return distance(watermark, s);
end;

function unacked(s : seq_t) : boolean;
begin
  return writes[s].state = W_STAMPED | writes[s].state = W_QUEUED
       | writes[s].state = W_RETURN | writes[s].state = W_PACKED;
end;

function in_slice_list(s : seq_t) : boolean;
begin
  return writes[s].state != W_IDLE & writes[s].state != W_STAMPED & !writes[s].released;
end;

function oldest_of_slice(slice : slice_t) : seq_option_t;
var result : seq_option_t;
begin
  result.valid := false;
  undefine result.seq;
  for i : 0..SEQS-1 do
    if !result.valid then
      alias s : (watermark + i) % SEQS do
        if in_slice_list(s) & writes[s].slice = slice then
          result.valid := true;
          result.seq := s;
        end;
      end;
    end;
  end;
  return result;
end;

-- SEQS when the slice holds no write in that state
function oldest_in_state(slice : slice_t; state : write_state_t) : 0..SEQS;
var result : 0..SEQS;
begin
  result := SEQS;
  for i : 0..SEQS-1 do
    if result = SEQS then
      alias s : (watermark + i) % SEQS do
        if writes[s].state = state & writes[s].slice = slice then
          result := s;
        end;
      end;
    end;
  end;
  return result;
end;

function dispatch_floor() : seq_t;
var result : seq_t;
begin
  result := next_seq;
  for i : 0..SEQS-1 do
    alias s : (watermark + SEQS - 1 - i) % SEQS do
      if writes[s].state != W_IDLE & writes[s].floor then
        result := s;
      end;
    end;
  end;
  return result;
end;

function oldest_undelivered() : seq_t;
begin
  if shown.valid then
    return shown.first;
  elsif pending.valid then
    return pending.first;
  else
    return watermark_west;
  end;
end;

function covered(s : seq_t) : boolean;
begin
  if relative(dispatch_floor()) <= relative(s) then
    return true;
  end;
  for k : slice_t do
    if head_seen[k].valid & relative(head_seen[k].seq) <= relative(s) then
      return true;
    end;
  end;
  for i : id_t do
    if segments[i].state != S_FREE & relative(segments[i].lowest) <= relative(s) then
      return true;
    end;
  end;
  return false;
end;

function packed_count(i : id_t) : 0..SEQS;
var result : 0..SEQS;
begin
  result := 0;
  for s : seq_t do
    if writes[s].state = W_PACKED & writes[s].segment = i then
      result := result + 1;
    end;
  end;
  return result;
end;

function epoch_in_use(e : epoch_t) : boolean;
begin
  for i : id_t do
    if known[i].valid & known[i].epoch = e then
      return true;
    end;
  end;
  for k : slot_t do
    if acks[k].valid & acks[k].epoch = e then
      return true;
    end;
  end;
  return false;
end;

function engine_idle() : boolean;
begin
  for s : seq_t do
    if writes[s].state = W_STAMPED then
      return false;
    end;
  end;
  return watermark = next_seq & watermark_west = next_seq & !shown.valid & !pending.valid;
end;

-- Reset of the core domain

procedure clear_write(s : seq_t);
begin
  writes[s].state := W_IDLE;
  undefine writes[s].slice;
  undefine writes[s].segment;
  undefine writes[s].floor;
  undefine writes[s].released;
end;

procedure clear_segment(i : id_t);
begin
  segments[i].state := S_FREE;
  undefine segments[i].epoch;
  undefine segments[i].count;
  undefine segments[i].lowest;
  undefine segments[i].delivered;
end;

procedure core_reset();
begin
  for i : id_t do
    if known[i].valid then
      known[i].stale := true;
    end;
  end;
  for k : slot_t do
    if acks[k].valid then
      acks[k].stale := true;
    end;
  end;
  for s : seq_t do
    clear_write(s);
  end;
  for i : id_t do
    clear_segment(i);
    segments[i].generation := 0;
    free_list[i] := i;
    undefine link_queue[i];
  end;
  for k : slice_t do
    release_pending[k] := 0;
    head_seen[k].valid := false;
    undefine head_seen[k].seq;
  end;
  free_count := IDS;
  filling := false;
  undefine filling_id;
  link_count := 0;
  next_seq := 0;
  watermark := 0;
  watermark_west := 0;
  shown.valid := false;
  undefine shown.first;
  undefine shown.last;
  pending.valid := false;
  undefine pending.first;
  undefine pending.last;
  expected := 0;
  seal_count := MAX_SEAL;
  if VARIANT = 2 then
    -- plan's epoch: fabric register stepped by hardware at each core reset
    epoch := (epoch + 1) % EPOCHS;
    enabled := true;
  else
    epoch := 0;
    enabled := false;
  end;
end;

startstate
begin
  epoch := 0;
  for i : id_t do
    known[i].valid := false;
    undefine known[i].generation;
    undefine known[i].epoch;
    undefine known[i].stale;
    undefine known[i].owed;
  end;
  for k : slot_t do
    acks[k].valid := false;
    undefine acks[k].stale;
    undefine acks[k].id;
    undefine acks[k].generation;
    undefine acks[k].epoch;
    undefine acks[k].negative;
  end;
  core_reset();
  if VARIANT = 2 then
    epoch := 0;
  end;
end;

-- Host side and sequencer

ruleset slice : slice_t do
  rule "stamp"
    enabled & distance(oldest_undelivered(), next_seq) < WINDOW & writes[next_seq].state = W_IDLE
  ==>
  begin
    writes[next_seq].state := W_STAMPED;
    writes[next_seq].slice := slice;
    writes[next_seq].floor := true;
    writes[next_seq].released := false;
    next_seq := (next_seq + 1) % SEQS;
  end;
end;

rule "dispatch"
  exists s : seq_t do writes[s].state = W_STAMPED endexists
==>
var oldest : seq_option_t;
begin
  oldest.valid := false;
  for i : 0..SEQS-1 do
    alias s : (watermark + i) % SEQS do
      if !oldest.valid & writes[s].state = W_STAMPED then
        oldest.valid := true;
        oldest.seq := s;
      end;
    end;
  end;
  writes[oldest.seq].state := W_QUEUED;
  if VARIANT = 7 then
    writes[oldest.seq].floor := false;
  end;
end;

-- Slices: records leave in operation order

ruleset slice : slice_t do
  rule "slice record"
    oldest_in_state(slice, W_QUEUED) != SEQS
  ==>
  begin
    if VARIANT = 8 then
      release_pending[slice] := release_pending[slice] + 1;
    end;
    writes[oldest_in_state(slice, W_QUEUED)].state := W_RETURN;
  end;

  -- The head chain's report reaches the tracker, and the dispatch floor lets go of every write
  -- that reached the slice.  A write released before the report is let go as well, because
  -- its segment covers it by then and the floor would otherwise hold the watermark for good.
  rule "head report reaches tracker"
    true
  ==>
  begin
    head_seen[slice] := oldest_of_slice(slice);
    for s : seq_t do
      if writes[s].state != W_IDLE & writes[s].state != W_STAMPED & writes[s].slice = slice then
        writes[s].floor := false;
      end;
    end;
  end;

  rule "release strobe"
    release_pending[slice] > 0
  ==>
  var oldest : seq_option_t;
  begin
    oldest := oldest_of_slice(slice);
    assert oldest.valid "release strobe with an empty unreleased list";
    writes[oldest.seq].released := true;
    if writes[oldest.seq].state = W_DONE then
      clear_write(oldest.seq);
    end;
    release_pending[slice] := release_pending[slice] - 1;
  end;
end;

-- Return chain and sealer

ruleset slice : slice_t; s : seq_t do
  rule "sealer counts record"
    writes[s].state = W_RETURN & writes[s].slice = slice
    & (VARIANT = 1 | oldest_in_state(slice, W_RETURN) = s)
    & ((filling & segments[filling_id].count < seal_count) | (!filling & free_count > 0))
  ==>
  begin
    -- every earlier write of this slice, which includes any dependency, is packed already
    for t : seq_t do
      if (writes[t].state = W_STAMPED | writes[t].state = W_QUEUED | writes[t].state = W_RETURN)
         & writes[t].slice = slice & relative(t) < relative(s) then
        error "record packed ahead of an earlier write of its slice";
      end;
    end;

    if !filling then
      filling := true;
      filling_id := free_list[0];
      for i : 0..IDS-2 do
        if i + 1 < free_count then
          free_list[i] := free_list[i + 1];
        else
          undefine free_list[i];
        end;
      end;
      undefine free_list[IDS - 1];
      free_count := free_count - 1;
      segments[filling_id].state := S_FILLING;
      segments[filling_id].epoch := epoch;
      segments[filling_id].count := 0;
      segments[filling_id].lowest := s;
      segments[filling_id].delivered := false;
    end;

    segments[filling_id].count := segments[filling_id].count + 1;
    if relative(s) < relative(segments[filling_id].lowest) then
      segments[filling_id].lowest := s;
    end;
    writes[s].state := W_PACKED;
    writes[s].segment := filling_id;
    if VARIANT != 8 & (VARIANT != 9 | segments[filling_id].count > 1) then
      release_pending[slice] := release_pending[slice] + 1;
    end;
  end;
end;

rule "seal on count"
  filling & segments[filling_id].count >= seal_count & link_count < IDS
==>
begin
  segments[filling_id].state := S_QUEUED;
  link_queue[link_count] := filling_id;
  if VARIANT != 10 | link_count = 0 then
    link_count := link_count + 1;
  end;
  filling := false;
  undefine filling_id;
end;

rule "seal on timeout"
  filling & segments[filling_id].count > 0 & link_count < IDS
==>
begin
  segments[filling_id].state := S_QUEUED;
  link_queue[link_count] := filling_id;
  link_count := link_count + 1;
  filling := false;
  undefine filling_id;
end;

-- Link: takes segments in seal order, acknowledges them in any order and any number of times

rule "link takes segment"
  link_count > 0
==>
begin
  alias i : link_queue[0] do
    segments[i].state := S_SENT;
    segments[i].delivered := true;
    known[i].valid := true;
    known[i].generation := segments[i].generation;
    known[i].epoch := segments[i].epoch;
    known[i].stale := false;
    known[i].owed := PROGRESS = 1;
  end;
  for k : 0..IDS-2 do
    if k + 1 < link_count then
      link_queue[k] := link_queue[k + 1];
    else
      undefine link_queue[k];
    end;
  end;
  undefine link_queue[IDS - 1];
  link_count := link_count - 1;
end;

ruleset i : id_t; k : slot_t do
  ruleset negative : boolean do
  rule "link acknowledges"
    known[i].valid & !acks[k].valid
  ==>
  begin
    acks[k].valid := true;
    acks[k].id := i;
    acks[k].generation := known[i].generation;
    acks[k].epoch := known[i].epoch;
    acks[k].negative := negative;
    acks[k].stale := known[i].stale;
    if !negative then
      known[i].owed := false;
    end;
  end;
  end;

  rule "early acknowledgment"
    (segments[i].state = S_FILLING | segments[i].state = S_QUEUED) & !acks[k].valid
  ==>
  begin
    acks[k].valid := true;
    acks[k].id := i;
    acks[k].generation := segments[i].generation;
    acks[k].epoch := epoch;
    acks[k].negative := false;
    acks[k].stale := false;
  end;
end;

ruleset i : id_t do
  -- The progress check assumes a fair link, which keeps every segment that it took until it
  -- has sent a good acknowledgment for it.
  rule "link forgets segment"
    known[i].valid & !known[i].owed
  ==>
  begin
    known[i].valid := false;
    undefine known[i].generation;
    undefine known[i].epoch;
    undefine known[i].stale;
    undefine known[i].owed;
  end;
end;

-- Release tracker

ruleset k : slot_t do
  rule "acknowledgment arrives"
    acks[k].valid
  ==>
  var id : id_t;
  var taken : boolean;
  begin
    id := acks[k].id;
    taken := segments[id].state = S_SENT & segments[id].generation = acks[k].generation
           & acks[k].epoch = epoch;
    if VARIANT = 5 then
      taken := (segments[id].state = S_SENT | segments[id].state = S_QUEUED)
             & segments[id].generation = acks[k].generation & acks[k].epoch = epoch;
    end;

    if taken & !acks[k].negative then
      assert segments[id].delivered "good acknowledgment taken for a segment the link never received";
      assert !acks[k].stale "acknowledgment from before the core reset taken";
      for s : seq_t do
        if writes[s].state = W_PACKED & writes[s].segment = id then
          writes[s].state := W_ACKED;
        end;
      end;
      clear_segment(id);
      segments[id].generation := (segments[id].generation + 1) % GENS;
      free_list[free_count] := id;
      free_count := free_count + 1;

      -- The link holds no acknowledgment for 2^8 - 1 generations, so with two generations an
      -- acknowledgment two generations old is taken off the wire here.
      for j : slot_t do
        if acks[j].valid & acks[j].id = id & acks[j].generation = segments[id].generation then
          acks[j].valid := false;
          undefine acks[j].id;
          undefine acks[j].generation;
          undefine acks[j].epoch;
          undefine acks[j].negative;
          undefine acks[j].stale;
        end;
      end;
      if known[id].valid & known[id].generation = segments[id].generation then
        known[id].valid := false;
        undefine known[id].generation;
        undefine known[id].epoch;
        undefine known[id].stale;
        undefine known[id].owed;
      end;
    elsif taken then
      cover "negative acknowledgment kept open" true;
    else
      cover "early acknowledgment dropped" segments[id].state = S_FILLING | segments[id].state = S_QUEUED;
      cover "stale acknowledgment dropped" segments[id].state = S_SENT & segments[id].generation != acks[k].generation;
      cover "pre-reset acknowledgment dropped" acks[k].epoch != epoch;
      cover "duplicate acknowledgment dropped" segments[id].state = S_FREE;
    end;

    if acks[k].valid then
      acks[k].valid := false;
      undefine acks[k].id;
      undefine acks[k].generation;
      undefine acks[k].epoch;
      undefine acks[k].negative;
      undefine acks[k].stale;
    end;
  end;
end;

-- The minimum takes all its inputs in one cycle at the tracker.  Its pipeline only delays
-- the result, and a delayed minimum is still at or below every unacknowledged write.
rule "watermark advances"
  true
==>
var result : seq_t;
begin
  result := dispatch_floor();
  for k : slice_t do
    if head_seen[k].valid & relative(head_seen[k].seq) < relative(result) then
      result := head_seen[k].seq;
    end;
  end;
  for i : id_t do
    if segments[i].state != S_FREE & relative(segments[i].lowest) < relative(result) then
      result := segments[i].lowest;
    end;
  end;
  if relative(result) > 0 & relative(result) <= WINDOW then
    watermark := result;
  end;
end;

-- Completion unit at the west end

rule "completion unit sees watermark"
  watermark_west != watermark
==>
var last : seq_t;
begin
  last := (watermark + SEQS - 1) % SEQS;
  if !shown.valid then
    shown.valid := true;
    shown.first := watermark_west;
    shown.last := last;
  elsif !pending.valid then
    pending.valid := true;
    pending.first := watermark_west;
    pending.last := last;
  else
    pending.last := last;
  end;
  watermark_west := watermark;
end;

rule "host takes completion"
  shown.valid
==>
begin
  assert shown.first = expected "completion out of order";
  for i : 0..SEQS-1 do
    if i <= distance(shown.first, shown.last) then
      alias s : (shown.first + i) % SEQS do
        assert writes[s].state = W_ACKED "completion covers a write that is not acknowledged";
        if writes[s].released then
          clear_write(s);
        else
          writes[s].state := W_DONE;
        end;
      end;
    end;
  end;
  expected := (shown.last + 1) % SEQS;
  shown := pending;
  pending.valid := false;
  undefine pending.first;
  undefine pending.last;
end;

-- Resets and registers

-- A reset drops the writes in flight, so the progress check runs without resets.
rule "core reset alone"
  PROGRESS = 0
==>
begin
  core_reset();
end;

rule "AHB reset alone"
  VARIANT = 2 | VARIANT = 3
==>
begin
  epoch := 0;
end;

rule "core and AHB reset together"
  PROGRESS = 0
==>
begin
  core_reset();
  if VARIANT = 2 | VARIANT = 3 then
    epoch := 0;
  end;
end;

ruleset e : epoch_t do
  rule "software writes EPOCH"
    !enabled & !epoch_in_use(e) & VARIANT != 2
  ==>
  begin
    epoch := e;
    enabled := true;
  end;
end;

ruleset count : 1..MAX_SEAL do
  -- The progress check takes the seal count only before the engine is enabled, because a
  -- register write that is always possible would hide every deadlock.
  rule "software writes SEAL_COUNT"
    seal_count != count & (PROGRESS = 0 | !enabled)
  ==>
  begin
    seal_count := count;
  end;
end;

ruleset base : seq_t do
  rule "software writes SEQ_BASE"
    (engine_idle() | VARIANT = 4) & base != next_seq
  ==>
  begin
    next_seq := base;
    watermark := base;
    watermark_west := base;
    expected := base;
  end;
end;

-- Properties

invariant "watermark below every unacknowledged write"
  forall s : seq_t do
    unacked(s) -> relative(s) < WINDOW
  endforall;

invariant "every unacknowledged write covered by an input of the minimum"
  forall s : seq_t do
    unacked(s) -> covered(s)
  endforall;

invariant "completions cover only acknowledged writes, in order"
  (shown.valid -> shown.first = expected
     & forall i : 0..SEQS-1 do
         i <= distance(shown.first, shown.last) -> writes[(shown.first + i) % SEQS].state = W_ACKED
       endforall)
  & (pending.valid -> shown.valid & pending.first = (shown.last + 1) % SEQS
     & forall i : 0..SEQS-1 do
         i <= distance(pending.first, pending.last) -> writes[(pending.first + i) % SEQS].state = W_ACKED
       endforall);

invariant "segment holds exactly the records the sealer counted"
  forall i : id_t do
    segments[i].state = S_FREE -> packed_count(i) = 0
  endforall
  & forall i : id_t do
    segments[i].state != S_FREE -> segments[i].count = packed_count(i)
  endforall;

liveness "every stamped write completes"
  forall s : seq_t do
    writes[s].state = W_IDLE | writes[s].state = W_DONE
  endforall;
