const
  DECODERS: 2;
  PAIRS: 2;
  RESULT_BEATS: 2;
  CODEWORDS: 8;
  FRAMES: 2;
  RESETS: 1;
  QUEUE_DEPTH: 8;

type
  decoder_t: 0..DECODERS-1;
  bank_t: 0..1;
  slot_t: 0..1;
  pair_t: 0..PAIRS-1;
  seq_t: 0..CODEWORDS-1;
  id_t: 0..CODEWORDS-1;
  result_beat_t: 0..RESULT_BEATS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;

  -- source codeword and pair that an llr pair came from
  tag_t: record
    id: id_t;
    pair: pair_t;
  end;

  deint_state_t: enum { HUNT, BOUNDARY, WRITE, DROP };
  slot_state_t: enum { EMPTY, LOADING, LOADED, DECODING };

  llr_beat_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    tag: tag_t;
  end;

  result_beat_r: record
    valid: boolean;
    last: boolean;
    id: id_t;
  end;

  mac_beat_t: record
    valid: boolean;
    last: boolean;
    id: id_t;
    seq: seq_t;
  end;

  slot_r: record
    state: slot_state_t;
    id: id_t;
  end;

  decoder_r: record
    slot: array [slot_t] of slot_r;
    load_slot: slot_t;
    decode_slot: slot_t;
    result_valid: boolean;
    result_id: id_t;
    result_beat: result_beat_t;
  end;

var
  -- source in clk_fe, not touched by a core reset
  source_pair: pair_t;
  source_codewords: 0..CODEWORDS;
  source_frames: 0..FRAMES;
  resets_left: 0..RESETS;

  -- deinterleaver
  next_seq: 0..CODEWORDS;
  deint_state: deint_state_t;
  deint_count: pair_t;
  write_pointer: bank_t;
  write_seq: seq_t;
  bank_full: array [bank_t] of boolean;
  bank_seq: array [bank_t] of seq_t;
  bank_word: array [bank_t] of array [pair_t] of tag_t;

  -- dealer
  read_pointer: bank_t;
  deal_decoder: decoder_t;
  deal_busy: boolean;
  deal_beat: pair_t;
  link: array [decoder_t] of llr_beat_t;

  -- decoders
  decoder: array [decoder_t] of decoder_r;
  result_link: array [decoder_t] of result_beat_r;

  -- collector
  queue: array [queue_index_t] of seq_t;
  queue_count: 0..QUEUE_DEPTH;
  collect_decoder: decoder_t;
  mac_out: mac_beat_t;

  -- reference at the mac
  accepted_id: array [seq_t] of id_t;
  completed: array [seq_t] of boolean;
  mac_beats: 0..RESULT_BEATS;
  mac_id: id_t;
  mac_last_seq: seq_t;
  mac_any: boolean;

procedure clear_llr_beat(var beat: llr_beat_t);
begin
  beat.valid := false;
  undefine beat.first;
  undefine beat.last;
  undefine beat.tag;
end;

procedure clear_result_beat(var beat: result_beat_r);
begin
  beat.valid := false;
  undefine beat.last;
  undefine beat.id;
end;

procedure core_reset();
begin
  next_seq := 0;
  deint_state := HUNT;
  undefine deint_count;
  write_pointer := 0;
  undefine write_seq;
  for b: bank_t do
    bank_full[b] := false;
    undefine bank_seq[b];
    undefine bank_word[b];
  end;

  read_pointer := 0;
  deal_decoder := 0;
  deal_busy := false;
  undefine deal_beat;
  for d: decoder_t do
    clear_llr_beat(link[d]);
    clear_result_beat(result_link[d]);
    for s: slot_t do
      decoder[d].slot[s].state := EMPTY;
      undefine decoder[d].slot[s].id;
    end;
    decoder[d].load_slot := 0;
    decoder[d].decode_slot := 0;
    decoder[d].result_valid := false;
    undefine decoder[d].result_id;
    undefine decoder[d].result_beat;
  end;

  undefine queue;
  queue_count := 0;
  collect_decoder := 0;
  mac_out.valid := false;
  undefine mac_out.last;
  undefine mac_out.id;
  undefine mac_out.seq;

  -- the mac drops a codeword that lost its last beat to the reset
  undefine accepted_id;
  for s: seq_t do
    completed[s] := false;
  end;
  mac_beats := 0;
  undefine mac_id;
  undefine mac_last_seq;
  mac_any := false;
end;

function bank_free(b: bank_t): boolean;
begin
  return !bank_full[b] & !(deint_state = WRITE & write_pointer = b);
end;

startstate "power up"
  source_pair := 0;
  source_codewords := CODEWORDS;
  source_frames := FRAMES;
  resets_left := RESETS;
  core_reset();
end;

-- source and deinterleaver

rule "fe_start"
  source_frames > 0
==>
begin
  source_frames := source_frames - 1;
  source_pair := 0;

  -- the cut codeword frees its bank and its sequence number stays skipped
  if deint_state = WRITE then
    undefine bank_word[write_pointer];
    undefine write_seq;
  end;
  undefine deint_count;
  deint_state := BOUNDARY;
end;

rule "llr pair"
  source_frames < FRAMES & (source_pair > 0 | source_codewords > 0)
==>
var pair_tag: tag_t;
begin
  if source_pair = 0 then
    source_codewords := source_codewords - 1;
  end;
  pair_tag.id := CODEWORDS - 1 - source_codewords;
  pair_tag.pair := source_pair;
  source_pair := (source_pair + 1) % PAIRS;

  -- codeword start
  if deint_state = BOUNDARY then
    deint_count := 0;
    if bank_free(write_pointer) then
      write_seq := next_seq;
      accepted_id[next_seq] := pair_tag.id;
      deint_state := WRITE;
    else
      assert !bank_free(1 - write_pointer) "codeword dropped with a bank free";
      deint_state := DROP;
    end;
    next_seq := next_seq + 1;
  end;

  switch deint_state
  case HUNT:

  case WRITE:
    assert !(deal_busy & read_pointer = write_pointer) "bank written while the dealer reads it";
    bank_word[write_pointer][deint_count] := pair_tag;
    if deint_count = PAIRS - 1 then
      bank_full[write_pointer] := true;
      bank_seq[write_pointer] := write_seq;
      completed[write_seq] := true;
      write_pointer := 1 - write_pointer;
      undefine write_seq;
      undefine deint_count;
      deint_state := BOUNDARY;
    else
      deint_count := deint_count + 1;
    end;

  case DROP:
    if deint_count = PAIRS - 1 then
      undefine deint_count;
      deint_state := BOUNDARY;
    else
      deint_count := deint_count + 1;
    end;

  else
    error "pair in an unexpected deinterleaver state";
  end;
end;

-- dealer

rule "dealer opens a bank"
  !deal_busy & bank_full[read_pointer]
==>
begin
  assert queue_count < QUEUE_DEPTH "sequence queue overflow";
  queue[queue_count] := bank_seq[read_pointer];
  queue_count := queue_count + 1;
  deal_beat := 0;
  deal_busy := true;
end;

rule "dealer sends a beat"
  deal_busy & !link[deal_decoder].valid
==>
begin
  assert bank_full[read_pointer] "dealer reads a bank that is not full";
  assert !(deint_state = WRITE & write_pointer = read_pointer) "bank read while written";

  link[deal_decoder].valid := true;
  link[deal_decoder].first := deal_beat = 0;
  link[deal_decoder].last := deal_beat = PAIRS - 1;
  link[deal_decoder].tag := bank_word[read_pointer][deal_beat];

  if deal_beat = PAIRS - 1 then
    bank_full[read_pointer] := false;
    undefine bank_seq[read_pointer];
    undefine bank_word[read_pointer];
    read_pointer := 1 - read_pointer;
    deal_decoder := (deal_decoder + 1) % DECODERS;
    deal_busy := false;
    undefine deal_beat;
    else
    deal_beat := deal_beat + 1;
  end;
end;

-- decoders

ruleset d: decoder_t do

  rule "loader takes a beat"
    link[d].valid &
    (decoder[d].slot[decoder[d].load_slot].state = EMPTY |
     decoder[d].slot[decoder[d].load_slot].state = LOADING)
  ==>
  begin
    alias dec: decoder[d] do
    alias slot: dec.slot[dec.load_slot] do
    alias beat: link[d] do
      if slot.state = EMPTY then
        if !beat.first then
          error "llr beat without a codeword start";
        end;
        slot.state := LOADING;
        slot.id := beat.tag.id;
      elsif beat.first then
        error "codeword start inside a codeword";
      end;

      if beat.tag.id != slot.id then
        error "pairs of two source codewords in one slot";
      end;
      if beat.first != (beat.tag.pair = 0) | beat.last != (beat.tag.pair = PAIRS - 1) then
        error "pair out of place in the codeword";
      end;

      if beat.last then
        slot.state := LOADED;
        dec.load_slot := 1 - dec.load_slot;
      end;
      clear_llr_beat(beat);
    end;
    end;
    end;
  end;

  rule "decode starts"
    decoder[d].slot[decoder[d].decode_slot].state = LOADED
  ==>
  begin
    alias dec: decoder[d] do
      assert dec.slot[1 - dec.decode_slot].state != DECODING "two slots decoding";
      dec.slot[dec.decode_slot].state := DECODING;
    end;
  end;

  -- the decoder keeps its slot until the unloader has room for the result
  rule "decode ends"
    decoder[d].slot[decoder[d].decode_slot].state = DECODING & !decoder[d].result_valid
  ==>
  begin
    alias dec: decoder[d] do
      dec.result_valid := true;
      dec.result_id := dec.slot[dec.decode_slot].id;
      dec.result_beat := 0;
      dec.slot[dec.decode_slot].state := EMPTY;
      undefine dec.slot[dec.decode_slot].id;
      dec.decode_slot := 1 - dec.decode_slot;
    end;
  end;

  rule "unloader sends a beat"
    decoder[d].result_valid & !result_link[d].valid
  ==>
  begin
    alias dec: decoder[d] do
      result_link[d].valid := true;
      result_link[d].last := dec.result_beat = RESULT_BEATS - 1;
      result_link[d].id := dec.result_id;
      if dec.result_beat = RESULT_BEATS - 1 then
        dec.result_valid := false;
        undefine dec.result_id;
        undefine dec.result_beat;
      else
        dec.result_beat := dec.result_beat + 1;
      end;
    end;
  end;

end;

-- collector

rule "collector takes a result beat"
  result_link[collect_decoder].valid & !mac_out.valid
==>
begin
  alias beat: result_link[collect_decoder] do
    if queue_count = 0 then
      error "result with no sequence number queued";
    end;

    mac_out.valid := true;
    mac_out.last := beat.last;
    mac_out.id := beat.id;
    if beat.last then
      mac_out.seq := queue[0];
      for i: queue_index_t do
        if i < queue_count - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      collect_decoder := (collect_decoder + 1) % DECODERS;
    else
      undefine mac_out.seq;
    end;
    clear_result_beat(beat);
  end;
end;

-- mac, ready in any cycle or none

rule "mac takes a beat"
  mac_out.valid
==>
begin
  if mac_beats = 0 then
    mac_id := mac_out.id;
  elsif mac_out.id != mac_id then
    error "two codewords mixed in one result";
  end;
  mac_beats := mac_beats + 1;
  if mac_out.last != (mac_beats = RESULT_BEATS) then
    error "mac_last on the wrong beat";
  end;

  if mac_out.last then
    if isundefined(accepted_id[mac_out.seq]) then
      error "sequence number that was never accepted";
    end;
    if accepted_id[mac_out.seq] != mac_id then
      error "codeword delivered with another codeword's data";
    end;
    if mac_any then
      if mac_out.seq <= mac_last_seq then
        error "codeword delivered out of order";
      end;
    end;
    for s: seq_t do
      if completed[s] & s < mac_out.seq & (!mac_any | s > mac_last_seq) then
        error "accepted codeword never delivered";
      end;
    end;
    mac_last_seq := mac_out.seq;
    mac_any := true;
    mac_beats := 0;
    undefine mac_id;
  end;

  mac_out.valid := false;
  undefine mac_out.last;
  undefine mac_out.id;
  undefine mac_out.seq;
end;

-- core reset at any point

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_reset();
end;

invariant "bank written while the dealer reads it"
  !(deint_state = WRITE & deal_busy & write_pointer = read_pointer);

liveness "pipeline drains"
  !deal_busy & !bank_full[0] & !bank_full[1] & queue_count = 0 & !mac_out.valid &
  forall d: decoder_t do
    !link[d].valid & !result_link[d].valid & !decoder[d].result_valid &
    decoder[d].slot[0].state = EMPTY & decoder[d].slot[1].state = EMPTY
  end;
