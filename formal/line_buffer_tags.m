const
  SLOTS: 4;
  CREDITS: 2;
  COLUMNS: 2;
  ROW_WIDTH: 5;
  SLICES: 4;
  MAX_KERNEL: 3;
  MAX_STRIDE: 2;
  MAX_DILATION: 2;
  MAX_GROUPS: 2;
  GROUPED_ROW_ORDER: true;
  COUNT_PER_PAIR: true;
  -- fault: the count of a pair covers all of its column classes
  COUNT_PER_CLASS: true;
  LOAD_PAST_OUTPUT_EDGE: true;
  LAST_USE_RELEASE: false;

  -- bounds of the configurations below
  MAX_RUN_ROWS: 3;
  MAX_ROWS: 9;
  MAX_PASSES: 4;
  MAX_NEEDS: 72;

type
  slot_t: 0..SLOTS - 1;
  column_t: 0..ROW_WIDTH - 1;
  pair_t: 0..1;
  class_t: 0..MAX_STRIDE - 1;
  row_t: 0..MAX_ROWS - 1;
  group_t: 0..MAX_GROUPS - 1;
  need_t: 0..MAX_NEEDS;
  pass_t: 0..MAX_PASSES;
  window_t: 0..COLUMNS - 1;
  kernel_t: 1..MAX_KERNEL;
  tap_t: 0..MAX_KERNEL - 1;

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
    pass: pass_t;
    -- filled columns, one count per pair and column class (the column
    -- modulo the stride), or one count in pair 0 or in class 0
    filled: array [pair_t] of array [class_t] of 0..ROW_WIDTH;
    written: array [column_t] of boolean;
  end;

  word_state: record
    slot: slot_t;
    column: column_t;
    row: row_t;
    group: group_t;
  end;

  need_fields: record
    run: 0..1;
    group: group_t;
    order: 0..MAX_RUN_ROWS - 1;
    block: 0..ROW_WIDTH - 1;
    ky: tap_t;
    pass: pass_t;
    padded: boolean;
    row: row_t;
  end;

var
  config: config_state;
  slots: array [slot_t] of slot_state;
  credits: 0..CREDITS;
  in_flight: array [0..CREDITS - 1] of word_state;
  in_flight_count: 0..CREDITS;
  fill: array [0..CREDITS - 1] of word_state;
  fill_count: 0..CREDITS;
  fetch_need: need_t;
  fetching: boolean;
  fetch_slot: slot_t;
  fetch_index: 0..ROW_WIDTH;
  load_need: need_t;
  load_kx: tap_t;
  load_done: array [window_t] of boolean;
  -- input column held by each window column of the last tap loaded, -1 for zero
  window: array [window_t] of -1..ROW_WIDTH - 1;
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

function needs(): need_t;
begin
  return runs() * config.groups * config.run_rows * blocks() * config.kernel;
end;

function passes(): pass_t;
begin
  return runs() * config.groups;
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

-- row of the run at position m of the pass order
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

function decode(n: need_t): need_fields;
var
  f: need_fields;
  rest: need_t;
  y: 0..SLICES * MAX_RUN_ROWS + MAX_RUN_ROWS;
  iy: -MAX_ROWS..2 * MAX_ROWS + MAX_RUN_ROWS * MAX_STRIDE * SLICES;
begin
  rest := n;
  f.ky := rest % config.kernel;
  rest := rest / config.kernel;
  f.block := rest % blocks();
  rest := rest / blocks();
  f.order := rest % config.run_rows;
  rest := rest / config.run_rows;
  f.group := rest % config.groups;
  f.run := rest / config.groups;
  f.pass := f.run * config.groups + f.group;
  y := f.run * SLICES * config.run_rows + run_row(f.order);
  iy := y * config.stride - pad_top() + f.ky * config.dilation;
  f.padded := iy < 0 | iy >= in_height();
  if !f.padded then
    f.row := iy;
  endif;
  return f;
end;

function pass_of(n: need_t): pass_t;
var
  f: need_fields;
begin
  if n >= needs() then
    return passes();
  endif;
  f := decode(n);
  return f.pass;
end;

function pair_of(x: column_t): pair_t;
begin
  return ((x / 2) % 2 + (x / 4) % 2) % 2;
end;

function inside_output(block: 0..ROW_WIDTH - 1; i: window_t): boolean;
begin
  return block * COLUMNS + i < out_width();
end;

-- input column of window column i at tap kx, or -1 in the padding
function tap_column(block: 0..ROW_WIDTH - 1; i: window_t; kx: tap_t): -1..ROW_WIDTH - 1;
var
  ix: -MAX_ROWS..4 * ROW_WIDTH;
begin
  ix := (block * COLUMNS + i) * config.stride - pad_left() + kx * config.dilation;
  if ix < 0 | ix >= ROW_WIDTH then
    return -1;
  endif;
  return ix;
end;

function shifted(i: window_t; kx: tap_t): boolean;
begin
  return kx > 0 & config.dilation % config.stride = 0
         & i + config.dilation / config.stride < COLUMNS;
end;

-- window columns that a tap reads from the line buffer, only the new ones
-- where s divides d and the window shifts by d/s columns
function loaded(block: 0..ROW_WIDTH - 1; i: window_t; kx: tap_t): boolean;
begin
  if tap_column(block, i, kx) < 0 | shifted(i, kx) then
    return false;
  endif;
  return LOAD_PAST_OUTPUT_EDGE | inside_output(block, i);
end;

-- columns that some tap reads are fetched
function used(x: column_t): boolean;
begin
  for block := 0 to ROW_WIDTH - 1 do
    if block < blocks() then
      for i: window_t do
        for kx: tap_t do
          if kx < config.kernel then
            if loaded(block, i, kx) & tap_column(block, i, kx) = x then
              return true;
            endif;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
  return false;
end;

function used_count(): 0..ROW_WIDTH;
var
  c: 0..ROW_WIDTH;
begin
  c := 0;
  for x: column_t do
    if used(x) then
      c := c + 1;
    endif;
  endfor;
  return c;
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

-- the fetch order: residue by residue, ascending within each
function nth_used(k: 0..ROW_WIDTH - 1): column_t;
var
  c: 0..ROW_WIDTH;
begin
  c := 0;
  for rank: 0..MAX_STRIDE - 1 do
    for x: column_t do
      if used(x) & residue_rank(x) = rank then
        if c = k then
          return x;
        endif;
        c := c + 1;
      endif;
    endfor;
  endfor;
  error "fetch index past the used columns";
end;

-- fill count that covers column x
function needed_count(x: column_t): 1..ROW_WIDTH;
var
  c: 0..ROW_WIDTH;
begin
  c := 1;
  for z: column_t do
    if z < x & used(z) & (!COUNT_PER_PAIR | pair_of(z) = pair_of(x))
       & (!COUNT_PER_CLASS | z % config.stride = x % config.stride) then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

function count_pair(x: column_t): pair_t;
begin
  if COUNT_PER_PAIR then
    return pair_of(x);
  endif;
  return 0;
end;

function count_class(x: column_t): class_t;
begin
  if COUNT_PER_CLASS then
    return x % config.stride;
  endif;
  return 0;
end;

function find_slot(row: row_t; group: group_t): -1..SLOTS - 1;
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

-- some need from n up to (not including) last reads the row
function read_between(first: need_t; last: need_t; row: row_t; group: group_t): boolean;
var
  f: need_fields;
begin
  for n: need_t do
    if n >= first & n < last then
      f := decode(n);
      if !f.padded then
        if f.row = row & f.group = group then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function end_of_pass(n: need_t): need_t;
var
  m: need_t;
begin
  m := n;
  while m < needs() & pass_of(m) = pass_of(n) do
    m := m + 1;
  end;
  return m;
end;

function word_on_its_way(k: slot_t): boolean;
begin
  if fetching & fetch_slot = k then
    return true;
  endif;
  for e := 0 to CREDITS - 1 do
    if e < in_flight_count then
      if in_flight[e].slot = k then
        return true;
      endif;
    endif;
    if e < fill_count then
      if fill[e].slot = k then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure clear_slot(k: slot_t);
begin
  slots[k].valid := false;
  undefine slots[k].row;
  undefine slots[k].group;
  undefine slots[k].pass;
  undefine slots[k].filled;
  undefine slots[k].written;
end;

procedure start_layer();
begin
  for k: slot_t do
    clear_slot(k);
  endfor;
  credits := CREDITS;
  undefine in_flight;
  in_flight_count := 0;
  undefine fill;
  fill_count := 0;
  fetch_need := 0;
  fetching := false;
  undefine fetch_slot;
  undefine fetch_index;
  load_need := 0;
  load_kx := 0;
  for i: window_t do
    load_done[i] := false;
  endfor;
  undefine window;
  back_full := false;
  front_full := false;
end;

function layer_done(): boolean;
begin
  return load_need = needs() & !back_full & !front_full & in_flight_count = 0
         & fill_count = 0 & !fetching;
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

  -- the pass order visits every row of the run once
  for j := 0 to MAX_RUN_ROWS - 1 do
    seen[j] := false;
  endfor;
  for m := 0 to MAX_RUN_ROWS - 1 do
    if m < config.run_rows then
      assert !seen[run_row(m)] "row order visits a row twice";
      seen[run_row(m)] := true;
    endif;
  endfor;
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
  was_credits: 0..CREDITS;
  pair_busy: array [pair_t] of boolean;
  f: need_fields;
  k: -1..SLOTS - 1;
  x: -1..ROW_WIDTH - 1;
  taken: array [pair_t] of boolean;
  complete: boolean;
  entry: -1..CREDITS - 1;
  current: pass_t;
  last: need_t;
  pixel: array [window_t] of -1..ROW_WIDTH - 1;
begin
  was_back_full := back_full;
  was_credits := credits;
  for p: pair_t do
    pair_busy[p] := false;
  endfor;

  -- engine side: front bank drains, back bank swaps in
  if ready then
    front_full := false;
  endif;
  if back_full & !front_full then
    front_full := true;
    back_full := false;
  endif;

  -- window load into the back bank, one column a pair a cycle
  if !was_back_full & load_need < needs() then
    f := decode(load_need);
    complete := true;
    if !f.padded then
      k := -1;
      if fetch_need > load_need then
        k := find_slot(f.row, f.group);
        if k < 0 then
          error "pending tap finds its row released";
        endif;
      endif;
      for p: pair_t do
        taken[p] := false;
      endfor;
      for i: window_t do
        if loaded(f.block, i, load_kx) & !load_done[i] then
          x := tap_column(f.block, i, load_kx);
          if k >= 0 & !taken[pair_of(x)] then
            taken[pair_of(x)] := true;
            if slots[k].filled[count_pair(x)][count_class(x)] >= needed_count(x) then
              if !slots[k].written[x] then
                error "window load read a column not yet filled";
              endif;
              pair_busy[pair_of(x)] := true;
              load_done[i] := true;
            endif;
          endif;
          if !load_done[i] then
            complete := false;
          endif;
        endif;
      endfor;
    endif;
    if complete then
      -- window data check: every output column holds its tap's pixel
      for i: window_t do
        if shifted(i, load_kx) then
          pixel[i] := window[i + config.dilation / config.stride];
        elsif loaded(f.block, i, load_kx) then
          pixel[i] := tap_column(f.block, i, load_kx);
        else
          pixel[i] := -1;
        endif;
      endfor;
      for i: window_t do
        if inside_output(f.block, i) & pixel[i] != tap_column(f.block, i, load_kx) then
          error "window column holds another pixel than its tap";
        endif;
      endfor;
      window := pixel;
      back_full := true;
      for i: window_t do
        load_done[i] := false;
      endfor;
      if load_kx = config.kernel - 1 then
        load_kx := 0;
        load_need := load_need + 1;
      else
        load_kx := load_kx + 1;
      endif;
    endif;
  endif;

  -- fill buffer writes each free pair from its oldest word for that pair
  for p: pair_t do
    if !pair_busy[p] then
      entry := -1;
      for e := 0 to CREDITS - 1 do
        if entry < 0 & e < fill_count then
          if pair_of(fill[e].column) = p then
            entry := e;
          endif;
        endif;
      endfor;
      if entry >= 0 then
        alias w: fill[entry] do
          alias s: slots[w.slot] do
            if !s.valid then
              error "word written into a free slot";
            endif;
            if s.row != w.row | s.group != w.group then
              error "word written into a slot that holds another row";
            endif;
            if s.written[w.column] then
              error "column written twice";
            endif;
            s.written[w.column] := true;
            s.filled[count_pair(w.column)][count_class(w.column)] :=
              s.filled[count_pair(w.column)][count_class(w.column)] + 1;
          endalias;
        endalias;
        for e := 1 to CREDITS - 1 do
          if e > entry & e < fill_count then
            fill[e - 1] := fill[e];
          endif;
        endfor;
        fill_count := fill_count - 1;
        undefine fill[fill_count];
        if credits = CREDITS then
          error "credit returned with no word outstanding";
        endif;
        credits := credits + 1;
      endif;
    endif;
  endfor;

  -- read response, in request order, into the fill buffer
  if arrive then
    if fill_count = CREDITS then
      error "fill buffer overflow";
    endif;
    fill[fill_count] := in_flight[0];
    fill_count := fill_count + 1;
    for e := 1 to CREDITS - 1 do
      if e < in_flight_count then
        in_flight[e - 1] := in_flight[e];
      endif;
    endfor;
    in_flight_count := in_flight_count - 1;
    undefine in_flight[in_flight_count];
  endif;

  -- address generator: fetch issue, else tag check of the next need
  if fetching then
    if was_credits > 0 then
      credits := credits - 1;
      if in_flight_count = CREDITS then
        error "more requests outstanding than credits";
      endif;
      alias w: in_flight[in_flight_count] do
        w.slot := fetch_slot;
        w.column := nth_used(fetch_index);
        w.row := slots[fetch_slot].row;
        w.group := slots[fetch_slot].group;
      endalias;
      in_flight_count := in_flight_count + 1;
      fetch_index := fetch_index + 1;
      if fetch_index = used_count() then
        fetching := false;
        undefine fetch_slot;
        undefine fetch_index;
      endif;
    endif;
  elsif fetch_need < needs() then
    f := decode(fetch_need);
    -- at most one pass ahead of the window loads
    if f.pass <= pass_of(load_need) + 1 then
      if f.padded then
        fetch_need := fetch_need + 1;
      else
        k := find_slot(f.row, f.group);
        if k >= 0 then
          slots[k].pass := f.pass;
          fetch_need := fetch_need + 1;
        else
          for j: slot_t do
            if k < 0 & !slots[j].valid then
              k := j;
            endif;
          endfor;
          if k >= 0 then
            slots[k].valid := true;
            slots[k].row := f.row;
            slots[k].group := f.group;
            slots[k].pass := f.pass;
            for p: pair_t do
              for c: class_t do
                slots[k].filled[p][c] := 0;
              endfor;
            endfor;
            for z: column_t do
              slots[k].written[z] := false;
            endfor;
            fetching := true;
            fetch_slot := k;
            fetch_index := 0;
            fetch_need := fetch_need + 1;
          endif;
        endif;
      endif;
    endif;
  endif;

  -- slot release, seen by the address generator next cycle
  current := pass_of(load_need);
  last := end_of_pass(load_need);
  for j: slot_t do
    alias s: slots[j] do
      if s.valid then
        if (LAST_USE_RELEASE & !read_between(load_need, fetch_need, s.row, s.group)
            & !word_on_its_way(j))
           | (!LAST_USE_RELEASE
              & (s.pass < current
                 | (s.pass = current & !read_between(load_need, last, s.row, s.group)))) then
          if read_between(load_need, fetch_need, s.row, s.group) then
            error "slot released while a pending tap needs it";
          endif;
          for e := 0 to CREDITS - 1 do
            if e < in_flight_count then
              if in_flight[e].slot = j then
                error "slot released with a word in flight";
              endif;
            endif;
            if e < fill_count then
              if fill[e].slot = j then
                error "slot released with a word in the fill buffer";
              endif;
            endif;
          endfor;
          clear_slot(j);
        endif;
      endif;
    endalias;
  endfor;
end;
endruleset;

rule "next layer"
  layer_done()
==>
begin
  for k: slot_t do
    assert !slots[k].valid "slot still held at the end of the layer";
  endfor;
  assert credits = CREDITS "credits lost";
  start_layer();
end;

invariant "one slot a row"
  forall j: slot_t do
    forall k: slot_t do
      j = k | !slots[j].valid | !slots[k].valid
      | slots[j].row != slots[k].row | slots[j].group != slots[k].group
    endforall
  endforall;

invariant "credits cover every word in flight"
  credits + in_flight_count + fill_count = CREDITS;
