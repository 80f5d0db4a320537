-- Band-word broadcast and replay, message level: one message per row

const
  CLUSTERS: 2;
  RING: 4;                  -- ring rows
  LIMIT: 3;                 -- largest lag that is not lost
  BANK_ROWS: 2;
  SLOTS: 4;                 -- two banks, one credit per slot
  ROWS: 8;                  -- row numbers are kept modulo ROWS

type
  cluster_t: scalarset(CLUSTERS);
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  count_t: 0..SLOTS;

  word_t: record
    row: row_t;
    data: row_t;
  end;

  slot_state_t: enum { FREE, HELD, DONE };

  top_t: record
    expected: row_t;
    credit: count_t;
    lost: boolean;
  end;

  cluster_state_t: record
    next: row_t;
    slot: array [slot_t] of slot_state_t;
    write: slot_t;
    release: slot_t;
    process: bank_t;
    busy: boolean;
    words: array [slot_t] of word_t;
    queued: count_t;
    credits: count_t;
    progress: boolean;
  end;

var
  newest: row_t;
  hold_live: boolean;
  top: array [cluster_t] of top_t;
  node: array [cluster_t] of cluster_state_t;

-- row arithmetic
function inc(r: row_t): row_t;
begin
  return (r + 1) % ROWS;
end;

function lag(c: cluster_t): row_t;
begin
  return (newest + 1 + ROWS - top[c].expected) % ROWS;
end;

-- The ring slot of row r holds the last row written there.
function ring_data(r: row_t): row_t;
begin
  return (newest + ROWS - ((newest + ROWS - r) % RING)) % ROWS;
end;

procedure send(c: cluster_t; r: row_t);
begin
  assert !top[c].lost "word sent to a lost cluster";
  assert top[c].credit > 0 "word sent without a credit";
  assert (newest + ROWS - r) % ROWS < RING "row sent that the ring does not hold";
  assert node[c].queued < SLOTS "word queue overflow";
  node[c].words[node[c].queued].row := r;
  node[c].words[node[c].queued].data := ring_data(r);
  node[c].queued := node[c].queued + 1;
  top[c].expected := inc(r);
  top[c].credit := top[c].credit - 1;
end;

function occupied(c: cluster_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if node[c].slot[s] != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_progress();
begin
  for c: cluster_t do
    node[c].progress := false;
  end;
end;

startstate
  newest := ROWS - 1;
  hold_live := false;
  for c: cluster_t do
    top[c].expected := 0;
    top[c].credit := SLOTS;
    top[c].lost := false;
    node[c].next := 0;
    for s: slot_t do
      node[c].slot[s] := FREE;
      undefine node[c].words[s];
    end;
    node[c].write := 0;
    node[c].release := 0;
    node[c].process := 0;
    node[c].busy := false;
    node[c].queued := 0;
    node[c].credits := 0;
    node[c].progress := false;
  end;
end;

-- live row from capture
rule "live row"
  !hold_live
==>
begin
  clear_progress();
  newest := inc(newest);
  for c: cluster_t do
    if !top[c].lost then
      if top[c].expected = newest & top[c].credit > 0 then
        send(c, newest);
      elsif lag(c) > LIMIT then
        top[c].lost := true;
      end;
    end;
  end;
end;

-- Stop live rows for good, so that the progress check below cannot be met by
-- marking a cluster lost.
rule "live input stops"
  !hold_live
==>
begin
  clear_progress();
  hold_live := true;
end;

-- replay the oldest expected row among lagging clusters that hold a credit
ruleset target: cluster_t do
  rule "replay row"
    !top[target].lost & lag(target) > 0 & top[target].credit > 0 &
    forall c: cluster_t do
      top[c].lost | lag(c) = 0 | top[c].credit = 0 | lag(c) <= lag(target)
    end
  ==>
  var r: row_t;
  begin
    clear_progress();
    r := top[target].expected;
    for c: cluster_t do
      if !top[c].lost & top[c].expected = r & top[c].credit > 0 then
        send(c, r);
      end;
    end;
  end;
end;

ruleset c: cluster_t do

  rule "credit reaches broadcast"
    node[c].credits > 0
  ==>
  begin
    clear_progress();
    node[c].credits := node[c].credits - 1;
    top[c].credit := top[c].credit + 1;
  end;

  rule "cluster takes word"
    node[c].queued > 0
  ==>
  var w: word_t;
  begin
    clear_progress();
    w := node[c].words[0];
    for s: slot_t do
      if s < SLOTS - 1 then
        node[c].words[s] := node[c].words[s + 1];
      end;
    end;
    undefine node[c].words[SLOTS - 1];
    node[c].queued := node[c].queued - 1;

    assert w.row = node[c].next "row out of order";
    assert w.data = w.row "row overwritten in the ring";
    assert node[c].slot[node[c].write] = FREE "slot written while it holds a row";
    node[c].slot[node[c].write] := HELD;
    node[c].write := (node[c].write + 1) % SLOTS;
    node[c].next := inc(node[c].next);
    node[c].progress := true;
  end;

  rule "bank processing starts"
    !node[c].busy &
    node[c].slot[node[c].process * BANK_ROWS] = HELD &
    node[c].slot[node[c].process * BANK_ROWS + 1] = HELD
  ==>
  begin
    clear_progress();
    node[c].busy := true;
  end;

  rule "bank processing ends"
    node[c].busy
  ==>
  begin
    clear_progress();
    node[c].slot[node[c].process * BANK_ROWS] := DONE;
    node[c].slot[node[c].process * BANK_ROWS + 1] := DONE;
    node[c].process := 1 - node[c].process;
    node[c].busy := false;
  end;

  rule "credit pulse"
    node[c].slot[node[c].release] = DONE
  ==>
  begin
    clear_progress();
    node[c].slot[node[c].release] := FREE;
    node[c].release := (node[c].release + 1) % SLOTS;
    node[c].credits := node[c].credits + 1;
  end;

end;

-- Every slot is accounted for exactly once: a credit at the broadcast, a
-- credit on its way back, a word on its way, or a row in the buffer.
ruleset c: cluster_t do
  invariant "credits conserved"
    top[c].credit + node[c].credits + node[c].queued + occupied(c) = SLOTS;

  invariant "broadcast and cluster agree on the next row"
    (node[c].next + node[c].queued) % ROWS = top[c].expected;

  invariant "lag within the limit unless lost"
    top[c].lost | lag(c) <= LIMIT;

  liveness "cluster keeps taking rows"
    top[c].lost | lag(c) = 0 | node[c].progress;
end;
