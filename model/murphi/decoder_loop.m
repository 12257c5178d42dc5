const
  LAYERS: 3;
  BLOCKS: 3;
  WORDS: 3;
  COLUMNS: 4;
  ITERATIONS: 2;
  FIRST_WRITE_EDGE: 9;
  NEXT_READ_EDGE: 10;
  HORIZON: 17;

type
  slot_t: 0..1;
  layer_t: 0..LAYERS-1;
  block_t: 0..BLOCKS-1;
  word_t: 0..WORDS-1;
  column_t: 0..COLUMNS-1;
  iteration_t: 0..ITERATIONS-1;
  load_index_t: 0..COLUMNS*WORDS-1;
  horizon_t: 0..HORIZON-1;

  -- step 0 is the channel value, step k the update of the k-th layer pass
  value_t: record
    fill: boolean;
    step: 0..ITERATIONS*LAYERS;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    column: column_t;
    word: word_t;
    value: value_t;
    column_done: boolean;
    iteration_end: boolean;
    final: boolean;
  end;

  slot_state_t: enum { FREE, LOADING, LOADED, DECODING };

var
  post: array [slot_t] of array [column_t] of array [word_t] of value_t;
  fill: array [slot_t] of boolean;
  slot_state: array [slot_t] of slot_state_t;

  -- loader
  load_slot: slot_t;
  load_index: load_index_t;
  load_valid: boolean;

  -- read side
  running: boolean;
  decode_slot: slot_t;
  iteration: iteration_t;
  layer: layer_t;
  block: block_t;
  word: word_t;
  gap: 0..NEXT_READ_EDGE;
  pending: array [column_t] of boolean;

  -- write side, entry 0 lands at the next edge
  write_schedule: array [horizon_t] of write_t;

  -- reference
  column_version: array [column_t] of value_t;
  expect: value_t;
  released: boolean;

-- reduced schedule, each layer ending on a block with word offset 0

function layer_blocks(l: layer_t): 1..BLOCKS;
begin
  if l = 2 then
    return 2;
  end;
  return 3;
end;

function block_column(l: layer_t; q: block_t): column_t;
begin
  switch l
  case 0:
    switch q case 0: return 0; case 1: return 1; else return 2; end;
  case 1:
    switch q case 0: return 1; case 1: return 3; else return 2; end;
  else
    switch q case 0: return 0; else return 3; end;
  end;
end;

function block_offset(l: layer_t; q: block_t): word_t;
begin
  switch l
  case 0:
    switch q case 0: return 1; case 1: return 2; else return 0; end;
  case 1:
    switch q case 0: return 0; case 1: return 1; else return 0; end;
  else
    switch q case 0: return 2; else return 0; end;
  end;
end;

procedure clear_write(var entry: write_t);
begin
  entry.valid := false;
  undefine entry.slot;
  undefine entry.column;
  undefine entry.word;
  undefine entry.value;
  undefine entry.column_done;
  undefine entry.iteration_end;
  undefine entry.final;
end;

function slot_written_later(s: slot_t): boolean;
begin
  for i: horizon_t do
    if write_schedule[i].valid then
      if write_schedule[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "reset"
  undefine post;
  for s: slot_t do
    fill[s] := false;
    slot_state[s] := FREE;
  end;
  load_slot := 0;
  load_index := 0;
  load_valid := false;

  running := false;
  decode_slot := 0;
  undefine iteration;
  undefine layer;
  undefine block;
  undefine word;
  gap := NEXT_READ_EDGE;
  for c: column_t do
    pending[c] := false;
  end;
  for i: horizon_t do
    clear_write(write_schedule[i]);
  end;

  undefine column_version;
  undefine expect;
  released := false;
end;

ruleset arrive: boolean; converge: boolean do
rule "clock edge"
var
  decoder_write: write_t;
  reading: boolean;
  read_column: column_t;
  read_word: word_t;
  read_value: value_t;
  loader_writes: boolean;
  loader_column: column_t;
  loader_word: word_t;
  slot: slot_t;
  last_read: boolean;
  entry: horizon_t;
begin
  released := false;

  -- decoder write of this edge
  decoder_write := write_schedule[0];
  for i: horizon_t do
    if i < HORIZON - 1 then
      write_schedule[i] := write_schedule[i + 1];
    end;
  end;
  clear_write(write_schedule[HORIZON - 1]);

  -- start of a codeword
  if !running & slot_state[decode_slot] = LOADED then
    slot_state[decode_slot] := DECODING;
    running := true;
    iteration := 0;
    layer := 0;
    block := 0;
    word := 0;
    for c: column_t do
      column_version[c].fill := fill[decode_slot];
      column_version[c].step := 0;
    end;
  end;

  -- decoder read of this edge, held by the scoreboard and the layer gap
  reading := false;
  if running then
    read_column := block_column(layer, block);
    read_word := (block_offset(layer, block) + word) % WORDS;
    reading := !(word = 0 & (pending[read_column] | (block = 0 & gap < NEXT_READ_EDGE)));
  end;

  -- loader write in an edge without a decoder write
  loader_writes := load_valid & !decoder_write.valid;
  if loader_writes then
    loader_column := load_index / WORDS;
    loader_word := load_index % WORDS;
    assert slot_state[load_slot] = LOADING "loader writes a slot it does not own";
    assert !(running & decode_slot = load_slot) "loader writes the slot being decoded";
    assert !slot_written_later(load_slot) "loader writes a slot with decoder writes pending";
  end;

  -- same address on both ports
  if reading & decoder_write.valid then
    if decoder_write.slot = decode_slot & decoder_write.column = read_column &
       decoder_write.word = read_word then
      error "posterior read in the edge that writes it";
    end;
  end;
  if reading & loader_writes then
    if load_slot = decode_slot & loader_column = read_column & loader_word = read_word then
      error "posterior read in the edge that the loader writes it";
    end;
  end;

  -- read and check against the last layer that read the column
  last_read := false;
  if reading then
    if word = 0 then
      expect := column_version[read_column];
      column_version[read_column].fill := fill[decode_slot];
      column_version[read_column].step := iteration * LAYERS + layer + 1;
      pending[read_column] := true;
    end;

    read_value := post[decode_slot][read_column][read_word];
    if isundefined(read_value.fill) then
      error "undefined posterior read";
    end;
    if read_value != expect then
      error "stale posterior read";
    end;

    if word = WORDS - 1 then
      word := 0;
      undefine expect;
      if block = layer_blocks(layer) - 1 then
        last_read := true;
      else
        block := block + 1;
      end;
    else
      word := word + 1;
    end;
  end;

  -- schedule the layer's writes, block by block in read order
  if last_read then
    for q: block_t do
      for k: word_t do
        if q < layer_blocks(layer) then
          entry := FIRST_WRITE_EDGE - 1 + WORDS * q + k;
          assert !write_schedule[entry].valid "writes of two layers overlap";
          write_schedule[entry].valid := true;
          write_schedule[entry].slot := decode_slot;
          write_schedule[entry].column := block_column(layer, q);
          write_schedule[entry].word := (block_offset(layer, q) + k) % WORDS;
          write_schedule[entry].value.fill := fill[decode_slot];
          write_schedule[entry].value.step := iteration * LAYERS + layer + 1;
          write_schedule[entry].column_done := k = WORDS - 1;
          write_schedule[entry].iteration_end := layer = LAYERS - 1 & k = WORDS - 1 & q = layer_blocks(layer) - 1;
          write_schedule[entry].final := iteration = ITERATIONS - 1;
        end;
      end;
    end;

    block := 0;
    if layer = LAYERS - 1 then
      layer := 0;
      if iteration = ITERATIONS - 1 then
        running := false;
        decode_slot := 1 - decode_slot;
        undefine iteration;
        undefine layer;
        undefine block;
        undefine word;
      else
        iteration := iteration + 1;
      end;
    else
      layer := layer + 1;
    end;
  end;

  if last_read then
    gap := 1;
  elsif gap < NEXT_READ_EDGE then
    gap := gap + 1;
  end;

  -- writes land
  if decoder_write.valid then
    post[decoder_write.slot][decoder_write.column][decoder_write.word] := decoder_write.value;
    if decoder_write.column_done then
      pending[decoder_write.column] := false;
    end;
  end;

  if loader_writes then
    post[load_slot][loader_column][loader_word].fill := fill[load_slot];
    post[load_slot][loader_column][loader_word].step := 0;
    load_valid := false;
    if load_index = COLUMNS * WORDS - 1 then
      slot_state[load_slot] := LOADED;
      load_slot := 1 - load_slot;
      load_index := 0;
    else
      load_index := load_index + 1;
    end;
  end;

  -- stop decision once the iteration's last write has landed
  if decoder_write.valid then
    if decoder_write.iteration_end & (decoder_write.final | converge) then
      slot := decoder_write.slot;
      if !decoder_write.final then
        -- drop the reads of the next iteration and their scoreboard entries
        assert running & decode_slot = slot "no next iteration to drop";
        for q: block_t do
          if q < block | (q = block & word > 0) then
            pending[block_column(layer, q)] := false;
          end;
        end;
        running := false;
        decode_slot := 1 - slot;
        undefine iteration;
        undefine layer;
        undefine block;
        undefine word;
        undefine expect;
      end;
      assert !slot_written_later(slot) "decoder writes a slot after its stop decision";
      slot_state[slot] := FREE;
      released := true;
    end;
  end;

  -- next llr beat
  if arrive & !load_valid & (slot_state[load_slot] = FREE | slot_state[load_slot] = LOADING) then
    if slot_state[load_slot] = FREE then
      slot_state[load_slot] := LOADING;
      fill[load_slot] := !fill[load_slot];
    end;
    load_valid := true;
  end;
end;
end;

liveness "codewords keep finishing"
  released;
