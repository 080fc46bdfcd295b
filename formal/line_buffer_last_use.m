const
  SLOTS: 4;
  PAIR_CREDITS: 2;
  COLUMNS: 2;
  ROW_WIDTH: 5;
  SLICES: 4;
  MAX_KERNEL: 3;
  MAX_STRIDE: 2;
  MAX_DILATION: 2;
  MAX_GROUPS: 2;
  MAP_AHEAD: 4;
  FETCH_QUEUE: 2;
  GROUPED_ROW_ORDER: true;
  FETCH_ONCE: true;
  -- fault: a slot also retires with the output row before its last user
  EARLY_RELEASE: false;
  -- fault: one fill position for each pair, not one for each column class
  POSITION_PER_CLASS: true;

  -- bounds of the configurations below
  MAX_RUN_ROWS: 5;
  MAX_ROWS: (MAX_RUN_ROWS + SLICES) * MAX_STRIDE + (MAX_KERNEL - 1) * MAX_DILATION;
  MAX_SEQ: 2 * MAX_RUN_ROWS;
  MAX_NEEDS: MAX_SEQ * ((ROW_WIDTH + COLUMNS - 1) / COLUMNS) * MAX_KERNEL;
  MAX_WORDS: 2 * PAIR_CREDITS;

type
  slot_t: 0..SLOTS - 1;
  column_t: 0..ROW_WIDTH - 1;
  pair_t: 0..1;
  class_t: 0..MAX_STRIDE - 1;
  row_t: 0..MAX_ROWS - 1;
  group_t: 0..MAX_GROUPS - 1;
  seq_t: 0..MAX_SEQ;
  need_t: 0..MAX_NEEDS;
  window_t: 0..COLUMNS - 1;
  kernel_t: 1..MAX_KERNEL;
  tap_t: 0..MAX_KERNEL - 1;
  block_t: 0..ROW_WIDTH - 1;
  input_t: -2 * MAX_ROWS..4 * MAX_ROWS;

  config_state: record
    kernel: kernel_t;
    stride: 1..MAX_STRIDE;
    dilation: 1..MAX_DILATION;
    run_rows: 1..MAX_RUN_ROWS;
    groups: 1..MAX_GROUPS;
  end;

  slot_state: record
    valid: boolean;
    row: row_t;
    group: group_t;
    last_use: seq_t;
    retired: boolean;
    fetching: boolean;
    claim_seq: seq_t;
    -- fill position of each pair and column class (the column modulo the
    -- stride), one past the last column of the class written
    position: array [pair_t] of array [class_t] of 0..ROW_WIDTH;
    written: array [column_t] of boolean;
  end;

  word_state: record
    slot: slot_t;
    column: column_t;
    row: row_t;
    group: group_t;
  end;

var
  config: config_state;
  slots: array [slot_t] of slot_state;

  -- allocator
  alloc_seq: seq_t;
  alloc_busy: boolean;
  alloc_ky: tap_t;
  retire_seq: seq_t;
  retire_pending: boolean;

  -- requester
  fetch_seq: seq_t;
  fetch_busy: boolean;
  fetch_block: block_t;
  fetch_ky: tap_t;
  fetch_column: column_t;
  credits: array [pair_t] of 0..PAIR_CREDITS;
  in_flight: array [0..MAX_WORDS - 1] of word_state;
  in_flight_count: 0..MAX_WORDS;
  fill: array [pair_t] of array [0..PAIR_CREDITS - 1] of word_state;
  fill_count: array [pair_t] of 0..PAIR_CREDITS;

  -- tap sequencer and window loader; a slot of -1 is a padded row
  load_need: need_t;
  load_found: boolean;
  load_slot: -1..SLOTS - 1;
  ahead_found: boolean;
  ahead_slot: -1..SLOTS - 1;
  load_kx: tap_t;
  load_done: array [window_t] of boolean;
  back_full: boolean;
  front_full: boolean;

-- layer shape
function reach(): 0..(MAX_KERNEL - 1) * MAX_DILATION;
begin
  return (config.kernel - 1) * config.dilation;
end;

function pad_left(): 0..(MAX_KERNEL - 1) * MAX_DILATION;
begin
  return reach() / 2;
end;

-- a run of one row is tested with padding above, longer runs without
function pad_top(): 0..(MAX_KERNEL - 1) * MAX_DILATION;
begin
  if config.run_rows = 1 then
    return reach() / 2;
  endif;
  return 0;
end;

function out_width(): 1..ROW_WIDTH;
begin
  return (ROW_WIDTH - 1) / config.stride + 1;
end;

function out_height(): 1..SLICES + 1;
begin
  if config.run_rows = 1 then
    return SLICES + 1;
  endif;
  return config.run_rows;
end;

function in_height(): 1..MAX_ROWS;
begin
  if config.run_rows = 1 then
    return (out_height() - 1) * config.stride + 1;
  endif;
  return (out_height() - 1) * config.stride + reach() + 1;
end;

-- runs of slice 0 are runs 0, SLICES, 2 SLICES and so on
function runs(): 1..2;
begin
  if SLICES * config.run_rows < out_height() then
    return 2;
  endif;
  return 1;
end;

function blocks(): 1..ROW_WIDTH;
begin
  return (out_width() + COLUMNS - 1) / COLUMNS;
end;

function rows(): seq_t;
begin
  return runs() * config.groups * config.run_rows;
end;

function needs(): need_t;
begin
  return rows() * blocks() * config.kernel;
end;

function gcd(a: 1..MAX_DILATION; b: 1..MAX_STRIDE): 1..MAX_DILATION;
var
  x: 0..MAX_DILATION;
  y: 0..MAX_DILATION;
  t: 0..MAX_DILATION;
begin
  x := a;
  y := b;
  while y != 0 do
    t := x % y;
    x := y;
    y := t;
  end;
  return x;
end;

-- row of the run at position m of the walk
function run_row(m: 0..MAX_RUN_ROWS - 1): 0..MAX_RUN_ROWS - 1;
var
  period: 1..MAX_DILATION;
  position: 0..MAX_RUN_ROWS;
begin
  if !GROUPED_ROW_ORDER then
    return m;
  endif;
  period := config.dilation / gcd(config.dilation, config.stride);
  position := 0;
  for residue := 0 to MAX_DILATION - 1 do
    if residue < period then
      for j := 0 to MAX_RUN_ROWS - 1 do
        if j < config.run_rows & j % period = residue then
          if position = m then
            return j;
          endif;
          position := position + 1;
        endif;
      endfor;
    endif;
  endfor;
  error "row order position out of range";
end;

-- output rows in walk order: run, group, row of the run
function seq_group(q: seq_t): group_t;
begin
  return (q / config.run_rows) % config.groups;
end;

function seq_run(q: seq_t): 0..1;
begin
  return q / (config.run_rows * config.groups);
end;

function input_row(q: seq_t; ky: tap_t): input_t;
var
  y: 0..SLICES * MAX_RUN_ROWS + MAX_RUN_ROWS;
begin
  y := seq_run(q) * SLICES * config.run_rows + run_row(q % config.run_rows);
  return y * config.stride - pad_top() + ky * config.dilation;
end;

function padded(q: seq_t; ky: tap_t): boolean;
begin
  return input_row(q, ky) < 0 | input_row(q, ky) >= in_height();
end;

-- needs in tap order: output row, block, kernel row
function need_seq(n: need_t): seq_t;
begin
  return n / (config.kernel * blocks());
end;

function need_block(n: need_t): block_t;
begin
  return (n / config.kernel) % blocks();
end;

function need_ky(n: need_t): tap_t;
begin
  return n % config.kernel;
end;

function pair_of(x: column_t): pair_t;
begin
  return ((x / 2) % 2 + (x / 4) % 2) % 2;
end;

function class_of(x: column_t): class_t;
begin
  if !POSITION_PER_CLASS then
    return 0;
  endif;
  return x % config.stride;
end;

-- place of a column's residue of x + pad_left modulo the stride in the order
-- in which the kernel columns first read the residues
function residue_rank(x: column_t): 0..MAX_STRIDE - 1;
var
  residue: 0..MAX_STRIDE - 1;
  rank: 0..MAX_STRIDE;
  seen: array [0..MAX_STRIDE - 1] of boolean;
begin
  residue := (x + pad_left()) % config.stride;
  rank := 0;
  for r: 0..MAX_STRIDE - 1 do
    seen[r] := false;
  endfor;
  for k: tap_t do
    if k < config.kernel & !seen[(k * config.dilation) % config.stride] then
      if (k * config.dilation) % config.stride = residue then
        return rank;
      endif;
      seen[(k * config.dilation) % config.stride] := true;
      rank := rank + 1;
    endif;
  endfor;
  return rank - 1;
end;

-- the window moves by d/s columns between taps of a kernel row when s divides d
function shift_mode(): boolean;
begin
  return config.dilation % config.stride = 0;
end;

-- the last column that a tap of an output column inside the output reads
function column_limit(): column_t;
var
  widest: 0..4 * ROW_WIDTH;
begin
  widest := (out_width() - 1) * config.stride + reach() - pad_left();
  if widest > ROW_WIDTH - 1 then
    return ROW_WIDTH - 1;
  endif;
  return widest;
end;

-- input column that window column i loads from the line buffer at tap kx, or -1
function load_column(block: block_t; i: window_t; kx: tap_t): -1..ROW_WIDTH - 1;
var
  ix: -2 * MAX_ROWS..4 * ROW_WIDTH;
begin
  ix := (block * COLUMNS + i) * config.stride - pad_left() + kx * config.dilation;
  if ix < 0 | ix > column_limit() then
    return -1;
  endif;
  if !shift_mode() & block * COLUMNS + i >= out_width() then
    return -1;
  endif;
  if shift_mode() & kx > 0 & i < COLUMNS - config.dilation / config.stride then
    return -1;
  endif;
  return ix;
end;

-- fetched columns: for each residue of x + pad_left modulo the stride that a
-- kernel column reaches, from the first to the last column such taps read
function fetched(x: column_t): boolean;
var
  residue: 0..MAX_STRIDE - 1;
  reached: boolean;
  first: tap_t;
  last: tap_t;
begin
  if x > column_limit() then
    return false;
  endif;
  residue := (x + pad_left()) % config.stride;
  reached := false;
  first := 0;
  last := 0;
  for k: tap_t do
    if k < config.kernel & (k * config.dilation) % config.stride = residue then
      if !reached then
        first := k;
      endif;
      reached := true;
      last := k;
    endif;
  endfor;
  return reached & x + pad_left() >= first * config.dilation
         & x + pad_left() <= (out_width() - 1) * config.stride + last * config.dilation;
end;

-- the requester fetches block by block, up to the last column of each block
function block_end(b: block_t): -1..ROW_WIDTH - 1;
var
  top: 0..4 * ROW_WIDTH;
begin
  top := (b * COLUMNS + COLUMNS - 1) * config.stride + reach() - pad_left();
  if top > column_limit() then
    return column_limit();
  endif;
  return top;
end;

function block_start(b: block_t): 0..ROW_WIDTH;
begin
  if b = 0 then
    return 0;
  endif;
  return block_end(b - 1) + 1;
end;

function find_slot(row: input_t; group: group_t): -1..SLOTS - 1;
begin
  for k: slot_t do
    if slots[k].valid then
      if slots[k].row = row & slots[k].group = group then
        return k;
      endif;
    endif;
  endfor;
  return -1;
end;

-- slot that output row q claimed for kernel row ky, while its fetch runs
function claimed_slot(q: seq_t; ky: tap_t): -1..SLOTS - 1;
var
  k: -1..SLOTS - 1;
begin
  if padded(q, ky) then
    return -1;
  endif;
  k := find_slot(input_row(q, ky), seq_group(q));
  if k >= 0 then
    if slots[k].fetching then
      if slots[k].claim_seq = q then
        return k;
      endif;
    endif;
  endif;
  return -1;
end;

-- the fetched column of block b that follows column after (-1 for the
-- first) in the requester's order: residue by residue, ascending within each
function next_fetched(after: -1..ROW_WIDTH - 1; b: block_t): -1..ROW_WIDTH - 1;
var
  best: -1..ROW_WIDTH - 1;
begin
  best := -1;
  for x: column_t do
    if x >= block_start(b) & x <= block_end(b) & fetched(x) then
      if after < 0 | residue_rank(x) > residue_rank(after)
         | (residue_rank(x) = residue_rank(after) & x > after) then
        if best < 0 then
          best := x;
        elsif residue_rank(x) < residue_rank(best) then
          best := x;
        endif;
      endif;
    endif;
  endfor;
  return best;
end;

function word_on_its_way(k: slot_t): boolean;
begin
  for e := 0 to MAX_WORDS - 1 do
    if e < in_flight_count then
      if in_flight[e].slot = k then
        return true;
      endif;
    endif;
  endfor;
  for p: pair_t do
    for e := 0 to PAIR_CREDITS - 1 do
      if e < fill_count[p] then
        if fill[p][e].slot = k then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- a mapped need that is still to be loaded reads the row
function mapped_pending(row: row_t; group: group_t): boolean;
var
  q: seq_t;
begin
  for n: need_t do
    if n >= load_need & n < needs() then
      q := need_seq(n);
      if q < alloc_seq | (q = alloc_seq & alloc_busy & need_ky(n) < alloc_ky) then
        if !padded(q, need_ky(n)) then
          if input_row(q, need_ky(n)) = row & seq_group(q) = group then
            return true;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- an earlier output row of the same group pass read the row
function read_before_in_pass(q: seq_t; row: input_t; group: group_t): boolean;
begin
  for r: seq_t do
    if r < q & seq_run(r) = seq_run(q) & seq_group(r) = group then
      for ky: tap_t do
        if ky < config.kernel then
          if input_row(r, ky) = row then
            return true;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return false;
end;

function words_in_flight(p: pair_t): 0..MAX_WORDS;
var
  c: 0..MAX_WORDS;
begin
  c := 0;
  for e := 0 to MAX_WORDS - 1 do
    if e < in_flight_count then
      if pair_of(in_flight[e].column) = p then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

procedure clear_slot(k: slot_t);
begin
  slots[k].valid := false;
  undefine slots[k].row;
  undefine slots[k].group;
  undefine slots[k].last_use;
  slots[k].retired := false;
  slots[k].fetching := false;
  undefine slots[k].claim_seq;
  undefine slots[k].position;
  undefine slots[k].written;
end;

-- first segment from (b, after ky) on that has a column to fetch
procedure seek_segment(b: block_t; after: -1..MAX_KERNEL - 1);
var
  block: 0..ROW_WIDTH;
  ky_from: -1..MAX_KERNEL - 1;
  x: -1..ROW_WIDTH - 1;
begin
  block := b;
  ky_from := after;
  while block < blocks() do
    for ky: tap_t do
      if ky > ky_from & ky < config.kernel then
        if claimed_slot(fetch_seq, ky) >= 0 then
          x := next_fetched(-1, block);
          if x >= 0 then
            fetch_block := block;
            fetch_ky := ky;
            fetch_column := x;
            return;
          endif;
        endif;
      endif;
    endfor;
    block := block + 1;
    ky_from := -1;
  end;

  -- fetch of the output row finished
  for k: slot_t do
    if slots[k].valid & slots[k].fetching then
      if slots[k].claim_seq = fetch_seq then
        slots[k].fetching := false;
        undefine slots[k].claim_seq;
      endif;
    endif;
  endfor;
  fetch_busy := false;
  undefine fetch_block;
  undefine fetch_ky;
  undefine fetch_column;
  fetch_seq := fetch_seq + 1;
end;

procedure start_layer();
begin
  for k: slot_t do
    clear_slot(k);
  endfor;
  alloc_seq := 0;
  alloc_busy := false;
  undefine alloc_ky;
  retire_seq := 0;
  retire_pending := false;
  fetch_seq := 0;
  fetch_busy := false;
  undefine fetch_block;
  undefine fetch_ky;
  undefine fetch_column;
  for p: pair_t do
    credits[p] := PAIR_CREDITS;
    fill_count[p] := 0;
  endfor;
  undefine in_flight;
  in_flight_count := 0;
  undefine fill;
  load_need := 0;
  load_found := false;
  undefine load_slot;
  ahead_found := false;
  undefine ahead_slot;
  load_kx := 0;
  for i: window_t do
    load_done[i] := false;
  endfor;
  back_full := false;
  front_full := false;
end;

function layer_done(): boolean;
begin
  if load_need < needs() | back_full | front_full | retire_pending
     | fetch_busy | fetch_seq < rows() | alloc_seq < rows() | in_flight_count > 0 then
    return false;
  endif;
  for k: slot_t do
    if slots[k].retired then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset kernel: kernel_t; stride: 1..MAX_STRIDE; dilation: 1..MAX_DILATION;
        run_choice: 0..(MAX_RUN_ROWS - 1) / 2; groups: 1..MAX_GROUPS do
startstate "configure"
var
  seen: array [0..MAX_RUN_ROWS - 1] of boolean;
begin
  config.kernel := kernel;
  config.stride := stride;
  config.dilation := dilation;
  config.run_rows := 2 * run_choice + 1;
  config.groups := groups;

  -- the walk visits every row of the run once
  for j := 0 to MAX_RUN_ROWS - 1 do
    seen[j] := false;
  endfor;
  for m := 0 to MAX_RUN_ROWS - 1 do
    if m < config.run_rows then
      assert !seen[run_row(m)] "row order visits a row twice";
      seen[run_row(m)] := true;
    endif;
  endfor;
  assert rows() <= MAX_SEQ "MAX_SEQ too small";
  assert needs() <= MAX_NEEDS "MAX_NEEDS too small";
  assert in_height() <= MAX_ROWS "MAX_ROWS too small";

  start_layer();
end;
endruleset;

ruleset arrive: boolean; ready: boolean do
rule "cycle"
  (!arrive | in_flight_count > 0) & (!ready | front_full) & !layer_done()
==>
var
  was_back_full: boolean;
  was_credits: array [pair_t] of 0..PAIR_CREDITS;
  was_retire: boolean;
  was_retire_seq: seq_t;
  touched: -1..SLOTS - 1;
  claimed: -1..SLOTS - 1;
  proceed: boolean;
  release_now: array [slot_t] of boolean;
  ending: array [slot_t] of boolean;
  pair_busy: array [pair_t] of boolean;
  taken: array [pair_t] of boolean;
  complete: boolean;
  q: seq_t;
  ky: tap_t;
  k: -1..SLOTS - 1;
  x: -1..ROW_WIDTH - 1;
  row: input_t;
  n: 0..MAX_NEEDS + 1;
  p: pair_t;
begin
  was_back_full := back_full;
  was_credits := credits;
  was_retire := retire_pending;
  was_retire_seq := retire_seq;
  if retire_pending then
    retire_pending := false;
    retire_seq := retire_seq + 1;
  endif;

  -- allocator: one kernel row a cycle, hit touches, miss claims the lowest free slot
  touched := -1;
  claimed := -1;
  proceed := false;
  if alloc_busy then
    if padded(alloc_seq, alloc_ky) then
      proceed := true;
    else
      row := input_row(alloc_seq, alloc_ky);
      k := find_slot(row, seq_group(alloc_seq));
      if k >= 0 then
        touched := k;
        proceed := true;
      else
        for j: slot_t do
          if claimed < 0 & !slots[j].valid then
            claimed := j;
          endif;
        endfor;
        proceed := claimed >= 0;
      endif;
    endif;
  endif;

  -- release and retire, from the slot state at the start of the cycle
  for j: slot_t do
    alias s: slots[j] do
      release_now[j] := s.valid & s.retired & !s.fetching & !word_on_its_way(j)
                        & touched != j;

      ending[j] := false;
      if was_retire & s.valid & touched != j then
        ending[j] := s.last_use = was_retire_seq
                     | (EARLY_RELEASE & s.last_use = was_retire_seq + 1);
      endif;
    endalias;
  endfor;

  cover alloc_busy & !proceed "the allocator waits for a free slot";
  cover alloc_seq - was_retire_seq >= 3 "three output rows mapped ahead of the window";
  cover touched >= 0 & alloc_seq - was_retire_seq >= 2
    "a slot passes to a later output row while two are mapped";

  -- engine side: front bank drains, back bank swaps in
  if ready then
    front_full := false;
  endif;
  if back_full & !front_full then
    front_full := true;
    back_full := false;
  endif;

  -- window load into the back bank, one column a pair a cycle
  for j: pair_t do
    pair_busy[j] := false;
    taken[j] := false;
  endfor;
  if !was_back_full & load_need < needs() & load_found then
    complete := true;
    q := need_seq(load_need);
    ky := need_ky(load_need);
    if load_slot >= 0 then
      alias s: slots[load_slot] do
        for i: window_t do
          x := load_column(need_block(load_need), i, load_kx);
          if x >= 0 & !load_done[i] then
            p := pair_of(x);
            if !taken[p] then
              taken[p] := true;
              if !s.valid then
                error "window load read a slot that holds another row";
              endif;
              if s.row != input_row(q, ky) | s.group != seq_group(q) then
                error "window load read a slot that holds another row";
              endif;
              if s.position[p][class_of(x)] > x then
                if !s.written[x] then
                  error "window load read a column not yet filled";
                endif;
                pair_busy[p] := true;
                load_done[i] := true;
              endif;
            endif;
            if !load_done[i] then
              complete := false;
            endif;
          endif;
        endfor;
      endalias;
    endif;
    if complete then
      back_full := true;
      for i: window_t do
        load_done[i] := false;
      endfor;
      if load_kx < config.kernel - 1 then
        load_kx := load_kx + 1;
      else
        load_kx := 0;
        if need_block(load_need) = blocks() - 1 & ky = config.kernel - 1 then
          if retire_pending then
            error "retire overrun";
          endif;
          retire_pending := true;
        endif;
        load_need := load_need + 1;
        load_found := ahead_found;
        if ahead_found then
          load_slot := ahead_slot;
        else
          undefine load_slot;
        endif;
        ahead_found := false;
        undefine ahead_slot;
      endif;
    endif;
  endif;

  -- fill buffer writes each pair that no load reads, from its oldest word
  for j: pair_t do
    if !pair_busy[j] & fill_count[j] > 0 then
      alias w: fill[j][0] do
        alias s: slots[w.slot] do
          if !s.valid then
            error "word written into a free slot";
          endif;
          if s.row != w.row | s.group != w.group then
            error "word written into a slot that holds another row";
          endif;
          if s.written[w.column] | s.position[j][class_of(w.column)] > w.column then
            error "column written twice or out of order";
          endif;
          s.written[w.column] := true;
          s.position[j][class_of(w.column)] := w.column + 1;
        endalias;
      endalias;
      for e := 0 to PAIR_CREDITS - 1 do
        if e + 1 < fill_count[j] then
          fill[j][e] := fill[j][e + 1];
        endif;
      endfor;
      fill_count[j] := fill_count[j] - 1;
      undefine fill[j][fill_count[j]];
      credits[j] := credits[j] + 1;
    endif;
  endfor;

  -- read response, in request order, into its pair's queue
  if arrive then
    p := pair_of(in_flight[0].column);
    if fill_count[p] = PAIR_CREDITS then
      error "fill buffer overflow";
    endif;
    fill[p][fill_count[p]] := in_flight[0];
    fill_count[p] := fill_count[p] + 1;
    for e := 1 to MAX_WORDS - 1 do
      if e < in_flight_count then
        in_flight[e - 1] := in_flight[e];
      endif;
    endfor;
    in_flight_count := in_flight_count - 1;
    undefine in_flight[in_flight_count];
  endif;

  -- requester: one column a cycle on its pair's credit, or the next output row
  if fetch_busy then
    p := pair_of(fetch_column);
    if was_credits[p] > 0 then
      k := claimed_slot(fetch_seq, fetch_ky);
      if k < 0 then
        error "requester lost the slot of its row";
      endif;
      credits[p] := credits[p] - 1;
      alias w: in_flight[in_flight_count] do
        w.slot := k;
        w.column := fetch_column;
        w.row := slots[k].row;
        w.group := slots[k].group;
      endalias;
      in_flight_count := in_flight_count + 1;
      x := next_fetched(fetch_column, fetch_block);
      if x >= 0 then
        fetch_column := x;
      else
        seek_segment(fetch_block, fetch_ky);
      endif;
    endif;
  elsif fetch_seq < alloc_seq then
    fetch_busy := true;
    seek_segment(0, -1);
  endif;

  -- tap sequencer looks up the rows of allocated output rows, one need ahead
  if load_need < needs() then
    if !load_found then
      if need_seq(load_need) < alloc_seq then
        load_found := true;
        load_slot := -1;
        if !padded(need_seq(load_need), need_ky(load_need)) then
          load_slot := find_slot(input_row(need_seq(load_need), need_ky(load_need)),
                                 seq_group(need_seq(load_need)));
          if load_slot < 0 then
            error "tap finds its row released";
          endif;
        endif;
      endif;
    elsif !ahead_found & load_need + 1 < needs() then
      n := load_need + 1;
      if need_seq(n) < alloc_seq then
        ahead_found := true;
        ahead_slot := -1;
        if !padded(need_seq(n), need_ky(n)) then
          ahead_slot := find_slot(input_row(need_seq(n), need_ky(n)),
                                  seq_group(need_seq(n)));
          if ahead_slot < 0 then
            error "tap finds its row released";
          endif;
        endif;
      endif;
    endif;
  endif;

  -- slot table updates at the end of the cycle
  for j: slot_t do
    alias s: slots[j] do
      if release_now[j] then
        if mapped_pending(s.row, s.group) then
          error "slot released while an output row that mapped it still reads it";
        endif;
        if s.fetching | word_on_its_way(j) then
          error "slot released with its fetch unfinished";
        endif;
        clear_slot(j);
      elsif touched = j then
        s.last_use := alloc_seq;
        s.retired := false;
      elsif ending[j] then
        s.retired := true;
      endif;
    endalias;
  endfor;
  if claimed >= 0 then
    row := input_row(alloc_seq, alloc_ky);
    if FETCH_ONCE & read_before_in_pass(alloc_seq, row, seq_group(alloc_seq)) then
      error "row fetched twice in one group pass";
    endif;
    alias s: slots[claimed] do
      s.valid := true;
      s.row := row;
      s.group := seq_group(alloc_seq);
      s.last_use := alloc_seq;
      s.retired := false;
      s.fetching := true;
      s.claim_seq := alloc_seq;
      for j: pair_t do
        for c: class_t do
          s.position[j][c] := 0;
        endfor;
      endfor;
      for z: column_t do
        s.written[z] := false;
      endfor;
    endalias;
  endif;

  -- allocator steps to the next kernel row, or starts the next output row
  if proceed then
    if alloc_ky = config.kernel - 1 then
      alloc_busy := false;
      undefine alloc_ky;
      alloc_seq := alloc_seq + 1;
    else
      alloc_ky := alloc_ky + 1;
    endif;
  elsif !alloc_busy & alloc_seq < rows() & alloc_seq - was_retire_seq < MAP_AHEAD
        & alloc_seq - fetch_seq - (fetch_busy ? 1 : 0) < FETCH_QUEUE then
    alloc_busy := true;
    alloc_ky := 0;
  endif;
end;
endruleset;

rule "next layer"
  layer_done()
==>
begin
  for k: slot_t do
    assert !slots[k].valid "slot still held at the end of the layer";
  endfor;
  for p: pair_t do
    assert credits[p] = PAIR_CREDITS "credits lost";
  endfor;
  start_layer();
end;

invariant "one slot a row"
  forall j: slot_t do
    forall k: slot_t do
      j = k | !slots[j].valid | !slots[k].valid
      | slots[j].row != slots[k].row | slots[j].group != slots[k].group
    endforall
  endforall;

invariant "credits cover every word on its way"
  forall p: pair_t do
    credits[p] + fill_count[p] + words_in_flight(p) = PAIR_CREDITS
  endforall;
