-- Band-word broadcast, ring and cluster buffer, cycle by cycle

const
  RING: 4;                  -- ring rows
  MACROS: 2;                -- row r sits in macro r mod MACROS
  LIMIT: 3;                 -- largest lag that is not lost
  BANDS: 4;                 -- band words per row
  BANK_ROWS: 2;
  SLOTS: 4;                 -- two banks, one credit per slot
  ROWS: 8;                  -- row numbers are kept modulo ROWS
  UPDATE_BAND: 0;           -- band whose departure updates expected row and credit
  WRITE_WAIT: 3;            -- cycles a live row may wait for its ring macro

type
  cluster_t: 0..1;
  row_t: 0..ROWS-1;
  band_t: 0..BANDS-1;
  slot_t: 0..SLOTS-1;
  bank_t: 0..1;
  count_t: 0..SLOTS;
  wait_t: 0..WRITE_WAIT;

  word_t: record
    valid: boolean;
    row: row_t;
    band: band_t;
    data: row_t;
  end;

  slot_state_t: enum { FREE, HELD, DONE };

  node_t: record
    port: word_t;           -- cluster input register
    next: row_t;
    band: band_t;
    slot: array [slot_t] of slot_state_t;
    write: slot_t;
    release: slot_t;
    process: bank_t;
    busy: boolean;
    pulse: boolean;         -- cluster credit output register
    progress: boolean;
  end;

var
  -- live row held by capture
  live_valid: boolean;
  live_row: row_t;
  live_written: boolean;
  live_sent: boolean;
  live_wait: wait_t;
  newest: row_t;            -- last row offered live
  hold_live: boolean;
  live_last: boolean;       -- last row started was live

  ring: array [0..RING-1] of row_t;

  -- replay read register
  read_valid: boolean;
  read_row: row_t;
  read_data: row_t;

  -- row being sent
  row_active: boolean;
  row_index: row_t;
  row_data: row_t;
  row_band: band_t;
  enable: array [cluster_t] of boolean;

  -- per-cluster tables
  expected: array [cluster_t] of row_t;
  credit: array [cluster_t] of count_t;
  lost: array [cluster_t] of boolean;

  -- boundary registers
  output: array [cluster_t] of word_t;
  credit_in: array [cluster_t] of boolean;

  node: array [cluster_t] of node_t;

function inc(r: row_t): row_t;
begin
  return (r + 1) % ROWS;
end;

function lag(c: cluster_t): row_t;
begin
  return (newest + 1 + ROWS - expected[c]) % ROWS;
end;

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.row;
  undefine w.band;
  undefine w.data;
end;

startstate
  live_valid := false;
  undefine live_row;
  live_written := false;
  live_sent := false;
  live_wait := 0;
  newest := ROWS - 1;
  hold_live := false;
  live_last := false;
  for i: 0..RING-1 do
    undefine ring[i];
  end;
  read_valid := false;
  undefine read_row;
  undefine read_data;
  row_active := false;
  undefine row_index;
  undefine row_data;
  undefine row_band;
  for c: cluster_t do
    enable[c] := false;
    expected[c] := 0;
    credit[c] := SLOTS;
    lost[c] := false;
    clear_word(output[c]);
    credit_in[c] := false;
    clear_word(node[c].port);
    node[c].next := 0;
    node[c].band := 0;
    for s: slot_t do
      node[c].slot[s] := FREE;
    end;
    node[c].write := 0;
    node[c].release := 0;
    node[c].process := 0;
    node[c].busy := false;
    node[c].pulse := false;
    node[c].progress := false;
  end;
end;

-- One core cycle. The parameters are the environment: whether a live row
-- arrives (1) or the live input stops for good (2), and whether each
-- cluster's correlator finishes its bank in this cycle. Live rows really come
-- 144 cycles apart, so a replay row that was read never waits behind two live
-- rows. Any closer spacing is allowed.
ruleset live_event: 0..2; finish0: boolean; finish1: boolean do
rule "cycle"
  (live_event != 1 | (!live_valid & !hold_live & (!live_last | !read_valid))) &
  (live_event != 2 | !hold_live) &
  (!finish0 | node[0].busy) &
  (!finish1 | node[1].busy)
==>
var
  word: word_t;
  sent: array [cluster_t] of boolean;
  returned: array [cluster_t] of boolean;
  read_macro_busy: boolean;
  read_macro: 0..MACROS-1;
  target_lag: row_t;
  lag_seen: row_t;
  found: boolean;
  target: row_t;
  finish: array [cluster_t] of boolean;
  seen_expected: array [cluster_t] of row_t;
  seen_credit: array [cluster_t] of count_t;
begin
  finish[0] := finish0;
  finish[1] := finish1;

  -- The tables are read as they stood at the start of the cycle. An update
  -- made in this cycle is seen in the next one, with no bypass.
  seen_expected := expected;
  seen_credit := credit;

  -- clusters take the word in their input register
  for c: cluster_t do
    node[c].progress := false;
    if node[c].port.valid then
      assert node[c].port.row = node[c].next "word of a row the cluster does not expect";
      assert node[c].port.band = node[c].band "band out of order";
      assert node[c].port.data = node[c].port.row "row overwritten in the ring";
      assert node[c].slot[node[c].write] = FREE "slot written while it holds a row";
      if node[c].band = BANDS - 1 then
        node[c].slot[node[c].write] := HELD;
        node[c].write := (node[c].write + 1) % SLOTS;
        node[c].next := inc(node[c].next);
        node[c].band := 0;
        node[c].progress := true;
      else
        node[c].band := node[c].band + 1;
      end;
    end;
  end;

  -- correlator and credit pulses
  for c: cluster_t do
    if finish[c] then
      node[c].slot[node[c].process * BANK_ROWS] := DONE;
      node[c].slot[node[c].process * BANK_ROWS + 1] := DONE;
      node[c].process := 1 - node[c].process;
      node[c].busy := false;
    elsif !node[c].busy &
          node[c].slot[node[c].process * BANK_ROWS] = HELD &
          node[c].slot[node[c].process * BANK_ROWS + 1] = HELD then
      node[c].busy := true;
    end;
    returned[c] := credit_in[c];
    credit_in[c] := node[c].pulse;
    node[c].pulse := false;
    if node[c].slot[node[c].release] = DONE then
      node[c].slot[node[c].release] := FREE;
      node[c].release := (node[c].release + 1) % SLOTS;
      node[c].pulse := true;
    end;
  end;

  -- words leave the output registers and update the tables
  for c: cluster_t do
    node[c].port := output[c];
    sent[c] := output[c].valid & output[c].band = UPDATE_BAND;
    if sent[c] then
      expected[c] := inc(output[c].row);
    end;
    if sent[c] & !returned[c] then
      assert credit[c] > 0 "credit count underflow";
      credit[c] := credit[c] - 1;
    elsif returned[c] & !sent[c] then
      assert credit[c] < SLOTS "credit count overflow";
      credit[c] := credit[c] + 1;
    end;
  end;

  -- start a row: live first, then replay
  if !row_active then
    if live_valid & !live_sent then
      newest := live_row;
      for c: cluster_t do
        if !lost[c] & (newest + 1 + ROWS - seen_expected[c]) % ROWS > LIMIT then
          lost[c] := true;
        end;
      end;
      row_active := true;
      row_index := live_row;
      row_data := live_row;
      row_band := 0;
      live_sent := true;
      live_last := true;
    elsif read_valid then
      row_active := true;
      row_index := read_row;
      row_data := read_data;
      row_band := 0;
      live_last := false;
      read_valid := false;
      undefine read_row;
      undefine read_data;
    end;
  end;

  -- send one band word; the decision is taken at band 0 and kept for the row
  for c: cluster_t do
    clear_word(output[c]);
  end;
  if row_active then
    for c: cluster_t do
      if row_band = 0 then
        enable[c] := !lost[c] & seen_expected[c] = row_index & seen_credit[c] > 0;
      end;
      if enable[c] then
        output[c].valid := true;
        output[c].row := row_index;
        output[c].band := row_band;
        output[c].data := row_data;
      end;
    end;
    if row_band = BANDS - 1 then
      row_active := false;
      undefine row_index;
      undefine row_data;
      undefine row_band;
      for c: cluster_t do
        enable[c] := false;
      end;
    else
      row_band := row_band + 1;
    end;
  end;

  -- replay read for the oldest expected row of a lagging cluster with a credit
  read_macro_busy := false;
  if !read_valid & (!row_active | row_band = BANDS - 1) then
    found := false;
    target_lag := 0;
    for c: cluster_t do
      lag_seen := (newest + 1 + ROWS - seen_expected[c]) % ROWS;
      if !lost[c] & lag_seen > 0 & seen_credit[c] > 0 & lag_seen > target_lag then
        found := true;
        target_lag := lag_seen;
        target := seen_expected[c];
      end;
    end;
    if found then
      assert !isundefined(ring[target % RING]) "replay of a row never written";
      read_valid := true;
      read_row := target;
      read_data := ring[target % RING];
      read_macro_busy := true;
      read_macro := target % MACROS;
    end;
  end;

  -- live write waits for a cycle in which its macro is not read
  if live_valid & !live_written then
    if read_macro_busy & read_macro = live_row % MACROS then
      assert live_wait < WRITE_WAIT "live row waited too long for the ring";
      live_wait := live_wait + 1;
    else
      ring[live_row % RING] := live_row;
      live_written := true;
    end;
  end;
  if live_valid & live_written & live_sent then
    live_valid := false;
    undefine live_row;
    live_written := false;
    live_sent := false;
    live_wait := 0;
  end;

  -- environment: a new live row
  if live_event = 1 then
    live_valid := true;
    live_row := inc(newest);
  elsif live_event = 2 then
    hold_live := true;
  end;
end;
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

function in_flight(c: cluster_t): count_t;
var n: count_t;
begin
  n := 0;
  if node[c].pulse then n := n + 1; end;
  if credit_in[c] then n := n + 1; end;
  return n;
end;

ruleset c: cluster_t do
  invariant "lag within the limit unless lost"
    lost[c] | lag(c) <= LIMIT;

  invariant "credits never exceed free slots"
    credit[c] + in_flight(c) + occupied(c) <= SLOTS;

  liveness "cluster keeps taking rows"
    lost[c] | lag(c) = 0 | node[c].progress;
end;

invariant "live row written in time"
  !live_valid | live_wait <= WRITE_WAIT;
