-- Index slice pipeline, cycle by cycle, at two buckets of two ways

const
  VARIANT : 0;
  IDEAL : 0;
  BUCKETS : 2;
  WAYS : 2;
  SEQS : 16;
  QUARTER : 4;
  LAG : 3;
  QUEUE : 2;
  OUT_ROOM : 3;
  CREDITS : 3;
  LIST : 8;
  LIST_GATE : 7;
  RELEASE_DELAY : 5;

type
  seq_t : 0..SEQS-1;
  bucket_t : 0..BUCKETS-1;
  way_t : 0..WAYS-1;
  tag_t : 0..1;
  block_t : 0..1;

  -- first > last marks the wildcard
  entry_t : record
    valid : boolean;
    tag : tag_t;
    first : block_t;
    last : block_t;
    seq : seq_t;
  end;
  row_t : array [way_t] of entry_t;

  op_t : record
    valid : boolean;
    malformed : boolean;
    bucket : bucket_t;
    tag : tag_t;
    first : block_t;
    last : block_t;
    seq : seq_t;
  end;

  record_t : record
    seq : seq_t;
    dep_valid : boolean;
    dep : seq_t;
  end;

  write_t : record
    valid : boolean;
    bucket : bucket_t;
    tag : tag_t;
    first : block_t;
    last : block_t;
  end;

var
  phase : 0..1;
  sram : array [bucket_t] of row_t;
  ages : array [bucket_t] of 0..2;
  queue : array [0..QUEUE-1] of op_t;
  queue_count : 0..QUEUE;
  read_op : op_t;
  read_row : row_t;
  up_op : op_t;
  up_row : row_t;
  u_row : row_t;
  u_valid : boolean;
  u_bucket : bucket_t;
  wr_op : op_t;
  wr_record : record_t;
  wr_quarter : 0..SEQS/QUARTER-1;
  out_fifo : array [0..OUT_ROOM-1] of record_t;
  out_count : 0..OUT_ROOM;
  credits : 0..CREDITS;
  credit_in : boolean;
  release_in : boolean;
  list : array [0..LIST-1] of seq_t;
  list_count : 0..LIST;
  wm_reg : seq_t;

  -- environment: stamping, watermark, return buffer and sealer
  next_seq : seq_t;
  wm_in : seq_t;
  buffer : array [0..CREDITS-1] of seq_t;
  buffer_count : 0..CREDITS;
  counted : array [0..LIST-1] of seq_t;
  counted_wait : array [0..LIST-1] of 0..RELEASE_DELAY;
  counted_count : 0..LIST;

  -- every committed write, by sequence number, until the watermark passes it
  history : array [seq_t] of write_t;

function behind(s : seq_t; reference : seq_t) : seq_t;
begin
  return (reference + SEQS - s) % SEQS;
end;

function ahead(s : seq_t; reference : seq_t) : seq_t;
begin
  return (s + SEQS - reference) % SEQS;
end;

function wildcard(e : entry_t) : boolean;
begin
  return e.first > e.last;
end;

function live(e : entry_t; bucket : bucket_t) : boolean;
begin
  return e.valid & ages[bucket] < 2 & ahead(e.seq, wm_reg) < SEQS / 2;
end;

function same_key(e : entry_t; op : op_t) : boolean;
begin
  return !wildcard(e) & e.tag = op.tag;
end;

function inside(e : entry_t; op : op_t) : boolean;
begin
  return op.first <= e.first & e.last <= op.last;
end;

function overlaps(e : entry_t; op : op_t) : boolean;
begin
  return e.first <= op.last & op.first <= e.last;
end;

procedure clear_op(var op : op_t);
begin
  op.valid := false;
  undefine op.malformed;
  undefine op.bucket;
  undefine op.tag;
  undefine op.first;
  undefine op.last;
  undefine op.seq;
end;

procedure clear_entry(var e : entry_t);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.first;
  undefine e.last;
  undefine e.seq;
end;

procedure clear_row(var row : row_t);
begin
  for w : way_t do
    clear_entry(row[w]);
  end;
end;

startstate
begin
  phase := 0;
  for b : bucket_t do
    clear_row(sram[b]);
    ages[b] := 2;
  end;
  for i : 0..QUEUE-1 do
    clear_op(queue[i]);
  end;
  queue_count := 0;
  clear_op(read_op);
  clear_row(read_row);
  clear_op(up_op);
  clear_row(up_row);
  clear_row(u_row);
  u_valid := false;
  undefine u_bucket;
  clear_op(wr_op);
  undefine wr_record;
  undefine wr_quarter;
  undefine out_fifo;
  out_count := 0;
  credits := CREDITS;
  credit_in := false;
  release_in := false;
  undefine list;
  list_count := 0;
  wm_reg := 0;
  next_seq := 0;
  wm_in := 0;
  undefine buffer;
  buffer_count := 0;
  undefine counted;
  undefine counted_wait;
  counted_count := 0;
  for s : seq_t do
    history[s].valid := false;
    undefine history[s].bucket;
    undefine history[s].tag;
    undefine history[s].first;
    undefine history[s].last;
  end;
end;

-- UP: compare, choose the way, build U and the record

procedure operate(var op : op_t; var source : row_t; var result : row_t; var rec : record_t);
var chosen : 0..WAYS;
var rule_used : 0..4;
var best : 0..SEQS;
var exact : 0..SEQS;
begin
  result := source;
  rec.seq := op.seq;
  rec.dep_valid := false;
  undefine rec.dep;
  best := SEQS;

  -- newest hit below the operation's own sequence number
  for w : way_t do
    alias e : source[w] do
      if live(e, op.bucket) & (wildcard(e) | (e.tag = op.tag & overlaps(e, op))) then
        if behind(e.seq, op.seq) < best then
          best := behind(e.seq, op.seq);
          rec.dep_valid := true;
          rec.dep := e.seq;
        end;
      end;
    end;
  end;

  -- no earlier overlapping write that the watermark has not passed may be missed
  exact := SEQS;
  for s : seq_t do
    if history[s].valid & history[s].bucket = op.bucket & history[s].tag = op.tag
       & history[s].first <= op.last & op.first <= history[s].last
       & ahead(s, wm_reg) < SEQS / 2 & s != op.seq & behind(s, op.seq) < exact then
      exact := behind(s, op.seq);
    end;
  end;
  if exact < SEQS then
    assert rec.dep_valid "lookup missed an earlier overlapping write";
    assert best <= exact "dependency older than the newest overlapping write";
  end;
  if rec.dep_valid then
    assert best > 0 & best < SEQS / 2 "dependency not below the operation's own sequence number";
  end;

  -- placement rules 1 to 4
  chosen := WAYS;
  rule_used := 0;
  for w : way_t do
    if chosen = WAYS & live(source[w], op.bucket) & same_key(source[w], op) & inside(source[w], op) then
      chosen := w;
      rule_used := 1;
    end;
  end;
  for w : way_t do
    if chosen = WAYS & !live(source[w], op.bucket) then
      chosen := w;
      rule_used := 2;
    end;
  end;
  for w : way_t do
    if chosen = WAYS & live(source[w], op.bucket) & (wildcard(source[w]) | source[w].tag = op.tag) then
      chosen := w;
      rule_used := 3;
    end;
  end;
  if chosen = WAYS then
    chosen := 0;
    rule_used := 4;
  end;

  for w : way_t do
    if w = chosen then
      alias e : result[w] do
        if rule_used = 3 & !wildcard(source[w]) then
          cover "merge into the hull" true;
          if op.first < source[w].first then e.first := op.first; end;
          if op.last > source[w].last then e.last := op.last; end;
          e.seq := op.seq;
        elsif rule_used = 3 then
          cover "merge into a wildcard" true;
          e.seq := op.seq;
        elsif rule_used = 4 then
          cover "full bucket of other tags becomes a wildcard" true;
          e.valid := true;
          e.tag := 0;
          e.first := 1;
          e.last := 0;
          e.seq := op.seq;
        else
          e.valid := true;
          e.tag := op.tag;
          e.first := op.first;
          e.last := op.last;
          e.seq := op.seq;
        end;
      end;
    elsif !live(source[w], op.bucket) then
      clear_entry(result[w]);
    elsif same_key(source[w], op) & inside(source[w], op) then
      clear_entry(result[w]);
    end;
  end;

  history[op.seq].valid := true;
  history[op.seq].bucket := op.bucket;
  history[op.seq].tag := op.tag;
  history[op.seq].first := op.first;
  history[op.seq].last := op.last;
end;

-- One core cycle.  choice 0 is no descriptor, 1 a descriptor for another slice, 2 a
-- malformed one, and 3 to 7 a descriptor of this slice.

ruleset choice : 0..7; step : boolean; drain : boolean; release : boolean; base : boolean do
rule "cycle"
  (choice < 2 | (queue_count < QUEUE & ahead(next_seq, wm_in) < LAG & list_count < LIST))
  & (choice != 1 | ahead(next_seq, wm_in) < LAG)
  & (!step | (wm_in != next_seq & (list_count = 0 | wm_in != list[0])))
  & (IDEAL = 0 | (drain = (buffer_count > 0) & release = (counted_count > 0 & counted_wait[0] = RELEASE_DELAY)
                  & choice = ((queue_count < QUEUE & ahead(next_seq, wm_in) < LAG & list_count < LIST) ? 5 : 0)
                  & step = (wm_in != next_seq & (list_count = 0 | wm_in != list[0]))))
  & (drain = (buffer_count > 0))
  & (!release | counted_count > 0)
  & (!base | (choice = 0 & !step & wm_in = next_seq & queue_count = 0 & !read_op.valid & !up_op.valid & !wr_op.valid
              & out_count = 0 & list_count = 0 & buffer_count = 0 & counted_count = 0 & IDEAL = 0))
==>
var new_op : op_t;
var issued : boolean;
var next_read_op : op_t;
var next_read_row : row_t;
var next_up_op : op_t;
var next_wr_op : op_t;
var rec : record_t;
var source_row : row_t;
var crossing : boolean;
var code : 0..4;
var sent : boolean;
begin
  clear_op(new_op);
  clear_op(next_read_op);
  clear_row(next_read_row);
  clear_op(next_up_op);
  clear_op(next_wr_op);
  issued := false;
  sent := false;

  -- input port
  if choice >= 2 then
    new_op.valid := true;
    new_op.seq := next_seq;
    if choice = 2 then
      new_op.malformed := true;
      new_op.bucket := 0;
      new_op.tag := 0;
      new_op.first := 1;
      new_op.last := 0;
    else
      -- bucket 0: key 0 with three ranges and key 1 over both blocks; bucket 1: key 0
      code := choice - 3;
      new_op.malformed := false;
      new_op.bucket := (code = 4) ? 1 : 0;
      new_op.tag := (code = 3) ? 1 : 0;
      new_op.first := (code = 1) ? 1 : 0;
      new_op.last := (code = 0 | code = 4) ? 0 : 1;
    end;
  end;
  if choice >= 1 then
    next_seq := (next_seq + 1) % SEQS;
  end;

  -- output port, one record a cycle on a return credit
  if out_count > 0 & credits > 0 then
    assert list[(release_in ? 1 : 0) + counted_count + buffer_count] = out_fifo[0].seq
      "record does not match its place in the unreleased list";
    buffer[buffer_count] := out_fifo[0].seq;
    buffer_count := buffer_count + 1;
    credits := credits - 1;
    for i : 0..OUT_ROOM-2 do
      if i + 1 < out_count then
        out_fifo[i] := out_fifo[i + 1];
      else
        undefine out_fifo[i];
      end;
    end;
    undefine out_fifo[OUT_ROOM - 1];
    out_count := out_count - 1;
    sent := true;
  end;

  if phase = 0 then
    -- UP of the operation read two cycles ago
    if up_op.valid & !up_op.malformed then
      if VARIANT != 3 & u_valid & u_bucket = up_op.bucket then
        cover "forwarding from U" true;
        source_row := u_row;
        operate(up_op, source_row, u_row, rec);
      else
        operate(up_op, up_row, u_row, rec);
      end;
      u_valid := true;
      u_bucket := up_op.bucket;
      wr_record := rec;
      wr_quarter := wm_reg / QUARTER;
      next_wr_op := up_op;
    elsif up_op.valid then
      wr_record.seq := up_op.seq;
      wr_record.dep_valid := false;
      undefine wr_record.dep;
      undefine wr_quarter;
      next_wr_op := up_op;
    end;

    -- RD from the queue head on even cycles
    if queue_count > 0
       & out_count + (up_op.valid ? 1 : 0) < OUT_ROOM
       & list_count - queue_count < LIST_GATE then
      issued := true;
      next_read_op := queue[0];
      if !queue[0].malformed then
        next_read_row := sram[queue[0].bucket];
      end;
      for i : 0..QUEUE-2 do
        queue[i] := queue[i + 1];
      end;
      clear_op(queue[QUEUE - 1]);
      queue_count := queue_count - 1;
    elsif IDEAL = 1 & queue_count > 0 then
      error "issue slot lost with an operation queued";
    end;
  else
    -- RR: the row read last cycle is captured into R
    next_up_op := read_op;
    if read_op.valid then
      next_read_row := read_row;
    end;

    -- WR: U into the SRAM, record into the output FIFO
    if wr_op.valid then
      if !wr_op.malformed then
        sram[wr_op.bucket] := u_row;
      end;
      out_fifo[out_count] := wr_record;
      out_count := out_count + 1;
    end;
  end;

  -- watermark register and bucket ages
  crossing := (wm_in / QUARTER) != (wm_reg / QUARTER);
  if crossing then
    for b : bucket_t do
      if ages[b] < 2 then
        ages[b] := ages[b] + 1;
      end;
    end;
  end;
  if phase = 1 & wr_op.valid & !wr_op.malformed then
    ages[wr_op.bucket] := ((wm_in / QUARTER) != wr_quarter & VARIANT != 4) ? 1 : 0;
  end;
  wm_reg := wm_in;
  for s : seq_t do
    if history[s].valid & ahead(s, wm_reg) >= SEQS / 2 then
      history[s].valid := false;
      undefine history[s].bucket;
      undefine history[s].tag;
      undefine history[s].first;
      undefine history[s].last;
    end;
  end;

  -- pipeline registers
  if phase = 0 then
    read_op := next_read_op;
    read_row := next_read_row;
    clear_op(up_op);
    clear_row(up_row);
    wr_op := next_wr_op;
    if !wr_op.valid then
      undefine wr_record;
      undefine wr_quarter;
    end;
  else
    up_op := next_up_op;
    up_row := next_read_row;
    clear_op(read_op);
    clear_row(read_row);
    clear_op(wr_op);
    undefine wr_record;
    undefine wr_quarter;
  end;
  phase := 1 - phase;

  -- queue and unreleased list take the descriptor
  if new_op.valid then
    queue[queue_count] := new_op;
    queue_count := queue_count + 1;
    list[list_count] := new_op.seq;
    list_count := list_count + 1;
  end;

  -- release strobe pops the head
  if release_in then
    assert list_count > 0 "release strobe with an empty unreleased list";
    for i : 0..LIST-2 do
      if i + 1 < list_count then
        list[i] := list[i + 1];
      else
        undefine list[i];
      end;
    end;
    undefine list[LIST - 1];
    list_count := list_count - 1;
  end;

  -- return credit: local when the buffer drains, or with the release in the plan's rule
  if credit_in then
    credits := credits + 1;
  end;
  credit_in := (VARIANT != 1 & drain) | (VARIANT = 1 & release_in);
  release_in := false;

  -- environment: the buffer drains into the chain, the sealer counts, the release comes back
  for i : 0..LIST-1 do
    if IDEAL = 1 & i < counted_count & counted_wait[i] < RELEASE_DELAY then
      counted_wait[i] := counted_wait[i] + 1;
    end;
  end;
  if release then
    assert list_count > 0 & list[0] = counted[0] "release does not match the slice head";
    for i : 0..LIST-2 do
      if i + 1 < counted_count then
        counted[i] := counted[i + 1];
        counted_wait[i] := counted_wait[i + 1];
      else
        undefine counted[i];
        undefine counted_wait[i];
      end;
    end;
    undefine counted[LIST - 1];
    undefine counted_wait[LIST - 1];
    counted_count := counted_count - 1;
    release_in := true;
  end;
  if drain then
    counted[counted_count] := buffer[0];
    counted_wait[counted_count] := 0;
    counted_count := counted_count + 1;
    for i : 0..CREDITS-2 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      else
        undefine buffer[i];
      end;
    end;
    undefine buffer[CREDITS - 1];
    buffer_count := buffer_count - 1;
  end;

  if step then
    wm_in := (wm_in + 1) % SEQS;
  end;

  -- At age 2 no way of the bucket is live, and the next write clears every way that is not
  -- live, so the stored rows are cleared here to keep dead contents out of the state.  U
  -- follows its SRAM row once written, because the two are then equal.
  for b : bucket_t do
    if ages[b] = 2 then
      clear_row(sram[b]);
    end;
  end;
  if u_valid & !wr_op.valid then
    u_row := sram[u_bucket];
  end;

  -- sequence base write while idle
  if base then
    next_seq := (next_seq + SEQS / 2) % SEQS;
    wm_in := next_seq;
    if VARIANT != 2 then
      for b : bucket_t do
        ages[b] := 2;
      end;
    end;
  end;
end;
end;

invariant "records leave in operation order"
  forall i : 0..OUT_ROOM-1 do
    i + 1 < out_count -> ahead(out_fifo[i].seq, wm_in) < ahead(out_fifo[i + 1].seq, wm_in)
  endforall;

invariant "return credits conserved"
  credits + buffer_count + (credit_in ? 1 : 0)
    + ((VARIANT = 1) ? counted_count + (release_in ? 1 : 0) : 0) = CREDITS;

invariant "no sequence number lost or duplicated in the slice"
  list_count = queue_count + (read_op.valid ? 1 : 0) + (up_op.valid ? 1 : 0) + (wr_op.valid ? 1 : 0)
    + out_count + buffer_count + counted_count + (release_in ? 1 : 0);

liveness "slice drains"
  list_count = 0 & counted_count = 0 & buffer_count = 0;
