-- Deskew read pipeline of one port

-- Sizes are scaled down from 24 entries a block, 64 buffer words, a
-- 16-entry elastic buffer, 16 blocks between SKIPs and 36 entries of skew.
const
  BLOCK_ENTRIES: 3;
  BUFFER_WORDS: 8;
  RESULT_SLOTS: 3;
  ELASTIC_ENTRIES: 2;
  SKID: 2;
  SKIP_INTERVAL: 4;
  MAX_SKEW: 2;

  -- Number blocks over two SKIP intervals so that a slip of one shows
  BLOCK_IDS: 2 * SKIP_INTERVAL;
  GROUP_ITEMS: SKIP_INTERVAL * BLOCK_ENTRIES + 1;
  LINE_ITEMS: 2 * GROUP_ITEMS;
  PAIR_SLOTS: 2 * BLOCK_ENTRIES;

type
  lane_t: 0..1;
  block_id_t: 0..BLOCK_IDS - 1;
  entry_t: 0..BLOCK_ENTRIES - 1;
  address_t: 0..BUFFER_WORDS - 1;
  position_t: 0..LINE_ITEMS - 1;
  slot_t: 0..PAIR_SLOTS - 1;

  -- Line data, carried for the checks only
  word_t: record
    block: block_id_t;
    entry: entry_t;
  end;

  item_t: record
    marker: boolean;
    word: word_t;
  end;

  result_t: record
    block: block_id_t;
    correctable: boolean;
  end;

  partition_t: record
    line: position_t;
    elastic: array [0..ELASTIC_ENTRIES - 1] of item_t;
    elastic_count: 0..ELASTIC_ENTRIES;
    dropping: boolean;
    overflow: boolean;
    read_count: entry_t;
    after_skip: boolean;
    ready_q: boolean;
    out_valid: boolean;
    out_word: word_t;
    out_block_start: boolean;
    out_after_skip: boolean;
  end;

  deskew_t: record
    ready: boolean;
    running: boolean;
    block_fill: entry_t;
    blocks_since_marker: 0..SKIP_INTERVAL;
    live: 0..BUFFER_WORDS;
    buffer: array [address_t] of word_t;
    decode_valid: boolean;
    decode: result_t;
    queue: array [0..RESULT_SLOTS - 1] of result_t;
    queue_count: 0..RESULT_SLOTS;
  end;

var
  partition: array [lane_t] of partition_t;
  deskew: array [lane_t] of deskew_t;
  slot: slot_t;
  restart_pending: boolean;

-- Line item at a position
function line_item(position: position_t): item_t;
  var item: item_t;
  var offset: 0..GROUP_ITEMS - 1;
begin
  offset := position % GROUP_ITEMS;
  if offset = 0 then
    item.marker := true;
    undefine item.word;
  else
    item.marker := false;
    item.word.block := (position / GROUP_ITEMS) * SKIP_INTERVAL + (offset - 1) / BLOCK_ENTRIES;
    item.word.entry := (offset - 1) % BLOCK_ENTRIES;
  endif;
  return item;
end;

-- Check the distance between two lanes on the line
function skew_allowed(first: position_t; second: position_t): boolean;
  var distance: 0..LINE_ITEMS - 1;
begin
  distance := (first + LINE_ITEMS - second) % LINE_ITEMS;
  return distance <= MAX_SKEW | LINE_ITEMS - distance <= MAX_SKEW;
end;

-- Drop everything a lane holds in the top
procedure discard_lane(lane: lane_t);
begin
  undefine deskew[lane].buffer;
  deskew[lane].live := 0;
  deskew[lane].decode_valid := false;
  undefine deskew[lane].decode;
  undefine deskew[lane].queue;
  deskew[lane].queue_count := 0;
  deskew[lane].running := false;
  deskew[lane].block_fill := 0;
  deskew[lane].blocks_since_marker := 0;
end;

-- Keep only the unread words of the pair on the port bus
procedure keep_head(lane: lane_t; remaining: 0..BLOCK_ENTRIES);
begin
  for index := 0 to BUFFER_WORDS - 1 do
    if index >= remaining then
      undefine deskew[lane].buffer[index];
    endif;
  endfor;
  deskew[lane].live := remaining;
  deskew[lane].decode_valid := false;
  undefine deskew[lane].decode;
  for index := 1 to RESULT_SLOTS - 1 do
    undefine deskew[lane].queue[index];
  endfor;
  deskew[lane].queue_count := 1;
  deskew[lane].running := false;
  deskew[lane].block_fill := 0;
  deskew[lane].blocks_since_marker := 0;
end;

-- Restart both lanes at their next marker
-- A pair that is partly on the port bus is read to its end, so that no
-- block leaves in part.
procedure resync();
begin
  if slot = 0 then
    for lane: lane_t do
      discard_lane(lane);
    endfor;
  else
    for lane: lane_t do
      keep_head(lane, BLOCK_ENTRIES - (slot + 1 - lane) / 2);
    endfor;
    restart_pending := true;
  endif;
end;

-- Write one entry into the lane buffer
procedure write_entry(lane: lane_t; word: word_t; correctable: boolean);
begin
  assert deskew[lane].live < BUFFER_WORDS "overwrite of an unread word";
  deskew[lane].buffer[deskew[lane].live] := word;
  deskew[lane].live := deskew[lane].live + 1;

  if deskew[lane].block_fill = BLOCK_ENTRIES - 1 then
    assert !deskew[lane].decode_valid "decode stage busy";
    deskew[lane].decode_valid := true;
    deskew[lane].decode.block := word.block;
    deskew[lane].decode.correctable := correctable;
    deskew[lane].block_fill := 0;
    deskew[lane].blocks_since_marker := deskew[lane].blocks_since_marker + 1;
  else
    deskew[lane].block_fill := deskew[lane].block_fill + 1;
  endif;
end;

-- Take one entry from a partition
procedure accept_entry(lane: lane_t; correctable: boolean);
  var word: word_t;
  var after_skip: boolean;
  var block_start: boolean;
begin
  word := partition[lane].out_word;
  after_skip := partition[lane].out_after_skip;
  block_start := partition[lane].out_block_start;

  if !deskew[lane].running then
    if after_skip then
      deskew[lane].running := true;
      deskew[lane].block_fill := 0;
      deskew[lane].blocks_since_marker := 0;
      write_entry(lane, word, correctable);
    endif;
  elsif after_skip then
    if deskew[lane].block_fill != 0 | deskew[lane].blocks_since_marker != SKIP_INTERVAL then
      resync();
    endif;
    deskew[lane].running := true;
    deskew[lane].blocks_since_marker := 0;
    write_entry(lane, word, correctable);
  else
    assert block_start = (deskew[lane].block_fill = 0) "partition and top block counts differ";
    if block_start & deskew[lane].blocks_since_marker = SKIP_INTERVAL then
      resync();
    else
      write_entry(lane, word, correctable);
    endif;
  endif;
end;

-- Free the oldest words of a lane buffer
procedure remove_words(lane: lane_t; count: 1..BLOCK_ENTRIES);
begin
  for index := 0 to BUFFER_WORDS - 1 do
    if index + count < BUFFER_WORDS then
      deskew[lane].buffer[index] := deskew[lane].buffer[index + count];
    else
      undefine deskew[lane].buffer[index];
    endif;
  endfor;
  deskew[lane].live := deskew[lane].live - count;
end;

-- Read one slot of the pair at the queue heads
procedure read_slot();
  var lane: lane_t;
  var entry: entry_t;
begin
  lane := slot % 2;
  entry := slot / 2;

  assert deskew[0].queue[0].block = deskew[1].queue[0].block "lanes merged from different blocks";
  assert deskew[lane].live > 0 "read of a free word";
  assert deskew[lane].buffer[0].block = deskew[lane].queue[0].block "word read with another block's decode result";
  assert deskew[lane].buffer[0].entry = entry "entries out of order";

  remove_words(lane, 1);
end;

-- Remove the pair at the queue heads
procedure pop_pair();
begin
  restart_pending := false;
  for lane: lane_t do
    for index := 0 to RESULT_SLOTS - 2 do
      deskew[lane].queue[index] := deskew[lane].queue[index + 1];
    endfor;
    undefine deskew[lane].queue[RESULT_SLOTS - 1];
    deskew[lane].queue_count := deskew[lane].queue_count - 1;
  endfor;
  slot := 0;
end;

-- Drop an uncorrectable pair without reading it
procedure drop_pair();
begin
  assert deskew[0].queue[0].block = deskew[1].queue[0].block "lanes dropped from different blocks";
  for lane: lane_t do
    assert deskew[lane].live >= BLOCK_ENTRIES "drop of an incomplete block";
    assert deskew[lane].buffer[0].block = deskew[lane].queue[0].block "block dropped with another block's decode result";
    remove_words(lane, BLOCK_ENTRIES);
  endfor;
  pop_pair();
end;

-- Move one line item into the elastic buffer
procedure receive_item(lane: lane_t; elastic_full: boolean);
  var item: item_t;
begin
  item := line_item(partition[lane].line);
  partition[lane].line := (partition[lane].line + 1) % LINE_ITEMS;

  if partition[lane].dropping & !item.marker then
    return;
  endif;

  if elastic_full then
    partition[lane].dropping := true;
    partition[lane].overflow := true;
    return;
  endif;

  partition[lane].dropping := false;
  partition[lane].elastic[partition[lane].elastic_count] := item;
  partition[lane].elastic_count := partition[lane].elastic_count + 1;
end;

-- Send one elastic buffer item towards the top
procedure send_item(lane: lane_t);
  var item: item_t;
begin
  partition[lane].out_valid := false;
  undefine partition[lane].out_word;
  undefine partition[lane].out_block_start;
  undefine partition[lane].out_after_skip;

  if !partition[lane].ready_q | partition[lane].elastic_count = 0 then
    return;
  endif;

  item := partition[lane].elastic[0];
  for index := 0 to ELASTIC_ENTRIES - 2 do
    partition[lane].elastic[index] := partition[lane].elastic[index + 1];
  endfor;
  undefine partition[lane].elastic[ELASTIC_ENTRIES - 1];
  partition[lane].elastic_count := partition[lane].elastic_count - 1;

  if item.marker then
    partition[lane].read_count := 0;
    partition[lane].after_skip := true;
    return;
  endif;

  partition[lane].out_valid := true;
  partition[lane].out_word := item.word;
  partition[lane].out_block_start := partition[lane].read_count = 0;
  partition[lane].out_after_skip := partition[lane].after_skip;
  partition[lane].after_skip := false;
  partition[lane].read_count := (partition[lane].read_count + 1) % BLOCK_ENTRIES;
end;

startstate
begin
  for lane: lane_t do
    partition[lane].line := 0;
    undefine partition[lane].elastic;
    partition[lane].elastic_count := 0;
    partition[lane].dropping := false;
    partition[lane].overflow := false;
    partition[lane].read_count := 0;
    partition[lane].after_skip := false;
    partition[lane].ready_q := true;
    partition[lane].out_valid := false;
    undefine partition[lane].out_word;
    undefine partition[lane].out_block_start;
    undefine partition[lane].out_after_skip;

    deskew[lane].ready := true;
    discard_lane(lane);
  endfor;
  slot := 0;
  restart_pending := false;
end;

ruleset advance_0: boolean; advance_1: boolean; port_ready: boolean; correctable: boolean do
  rule "core cycle"
    skew_allowed((partition[0].line + (advance_0 ? 1 : 0)) % LINE_ITEMS,
                 (partition[1].line + (advance_1 ? 1 : 0)) % LINE_ITEMS)
  ==>
    var overflow_seen: boolean;
    var elastic_full: array [lane_t] of boolean;
  begin
    -- Queue last cycle's decode results
    for lane: lane_t do
      if deskew[lane].decode_valid then
        assert deskew[lane].queue_count < RESULT_SLOTS "decode result queue overflow";
        if deskew[lane].queue_count > 0 & !(restart_pending & deskew[lane].queue_count = 1) then
          assert deskew[lane].decode.block = (deskew[lane].queue[deskew[lane].queue_count - 1].block + 1) % BLOCK_IDS
            "blocks out of order";
        endif;
        deskew[lane].queue[deskew[lane].queue_count] := deskew[lane].decode;
        deskew[lane].queue_count := deskew[lane].queue_count + 1;
        deskew[lane].decode_valid := false;
        undefine deskew[lane].decode;
      endif;
    endfor;

    -- Restart on an elastic buffer overflow
    overflow_seen := partition[0].overflow | partition[1].overflow;
    for lane: lane_t do
      partition[lane].overflow := false;
    endfor;
    if overflow_seen then
      resync();
    endif;

    -- Write entries from the partitions
    -- Only lane 0 sees uncorrectable blocks, because either lane's drops
    -- the pair and a second source only grows the state space.
    for lane: lane_t do
      if partition[lane].out_valid then
        accept_entry(lane, correctable | lane = 1);
      endif;
    endfor;

    -- Read the pair at the queue heads
    if deskew[0].queue_count > 0 & deskew[1].queue_count > 0 then
      if slot = 0 & (!deskew[0].queue[0].correctable | !deskew[1].queue[0].correctable) then
        drop_pair();
      elsif port_ready then
        read_slot();
        if slot = PAIR_SLOTS - 1 then
          pop_pair();
        else
          slot := slot + 1;
        endif;
      endif;
    endif;

    -- Partitions send and receive
    for lane: lane_t do
      elastic_full[lane] := partition[lane].elastic_count = ELASTIC_ENTRIES;
      send_item(lane);
    endfor;
    if advance_0 then
      receive_item(0, elastic_full[0]);
    endif;
    if advance_1 then
      receive_item(1, elastic_full[1]);
    endif;

    -- Register ready for the next cycle
    for lane: lane_t do
      partition[lane].ready_q := deskew[lane].ready;
      deskew[lane].ready := BUFFER_WORDS - deskew[lane].live > SKID;
    endfor;
  end;
end;

liveness "a block pair is being read" slot != 0;
