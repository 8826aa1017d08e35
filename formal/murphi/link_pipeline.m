-- Link port transmit pipeline

const
  SEQ_MOD:   4;
  WINDOW:    2;   -- replay slots, indexed by sequence modulo WINDOW
  FIFO:      3;   -- peer's receive FIFO slots, more than the window so that it binds
  WORDS:     3;   -- replay buffer reads per frame, also the shortest frame less one cycle
  INDEX_MOD: 4;   -- frame index, for the checks only, equal to the sequence space to fit five minutes
  WIRE_CAP:  2;   -- frames in flight to the peer
  BACK_CAP:  1;   -- headers in flight back, one is enough because the peer can wait to send

  -- planted faults, 0 for the pipeline as built
  FAULT_TX_WINS_POINTER:      0;   -- the delayed increment overrides the rewind
  FAULT_WINDOW_OFF_BY_ONE:    0;   -- build allowed with WINDOW frames unacknowledged
  FAULT_TIMEOUT_UNSEEN:       0;   -- behind ignores a timeout in the frame end cycle
  FAULT_SELECT_NOT_CANCELLED: 0;   -- a rewind in the start cycle keeps the increment

type
  seq_t:     0..SEQ_MOD-1;
  slot_t:    0..WINDOW-1;
  word_t:    0..WORDS-1;
  index_t:   0..INDEX_MOD-1;
  content_t: 0..INDEX_MOD;   -- INDEX_MOD marks a word read in the cycle it was written
  nak_t:     enum { NAK_NONE, NAK_WANT, NAK_SENT };
  build_t:   enum { BUILD_IDLE, BUILD, BUILD_WAIT, BUILD_CLOSE };

  frame_t: record
    seq:   seq_t;
    count: content_t;   -- the header's record count, from the slot count table
    word:  array [word_t] of content_t;
  end;

  wire_t: record
    count: 0..WIRE_CAP;
    slot:  array [0..WIRE_CAP-1] of frame_t;
  end;

  header_t: record
    ack:   seq_t;
    limit: seq_t;
    retx:  boolean;
  end;

  back_wire_t: record
    count: 0..BACK_CAP;
    slot:  array [0..BACK_CAP-1] of header_t;
  end;

  -- a peer header in the receive stages, fields undefined once read
  stage_t: record
    ack:           seq_t;
    limit:         seq_t;
    retx:          boolean;
    ack_ahead:     seq_t;     -- taken in the frame end cycle
    window_ahead:  seq_t;
    pointer_ahead: seq_t;
    timed_out:     boolean;
    behind:        boolean;   -- compare
    rewind:        boolean;   -- decide
  end;

var
  -- sender registers
  base:           seq_t;
  next:           seq_t;
  pointer:        seq_t;
  limit:          seq_t;
  base_index:     index_t;
  may_append:     boolean;
  select_pending: boolean;
  timeout_clear:  boolean;

  -- replay buffer and slot count table, frame index of every entry
  replay:     array [slot_t] of array [word_t] of content_t;
  slot_count: array [slot_t] of content_t;

  -- build of the next frame
  build:      build_t;
  build_word: word_t;

  -- transmit framer
  frame_start: boolean;
  busy:        boolean;
  data:        boolean;
  step:        word_t;
  sending:     frame_t;

  -- receive stages, 0 empty, 1 compare, 2 decide, 3 apply
  rx_step: 0..3;
  stage:   stage_t;

  -- peer
  wire:           wire_t;
  back:           back_wire_t;
  expected:       seq_t;
  expected_index: index_t;
  occupancy:      0..FIFO;
  nak:            nak_t;

function distance(low: seq_t; high: seq_t): seq_t;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

function peer_limit(): seq_t;
begin
  return (expected + FIFO - occupancy) % SEQ_MOD;
end;

startstate
begin
  base := 0;
  next := 0;
  pointer := 0;
  limit := 0;
  base_index := 0;
  may_append := false;
  select_pending := false;
  timeout_clear := false;
  undefine replay;
  undefine slot_count;
  build := BUILD_IDLE;
  undefine build_word;
  frame_start := false;
  busy := false;
  undefine data;
  undefine step;
  undefine sending;
  rx_step := 0;
  undefine stage;
  wire.count := 0;
  undefine wire.slot;
  back.count := 0;
  undefine back.slot;
  expected := 0;
  expected_index := 0;
  occupancy := 0;
  nak := NAK_NONE;
end;

-- One sclk cycle of the sender. Inputs: a peer header passes its CRC
-- (frame_end), a record is held for the build (held_valid), the build may
-- close its frame (caught_up and frame_near_end), the replay timer fires,
-- and the framer ends its frame so that frame_start follows
-- (frame_start_soon). Frames are at least WORDS + 1 cycles apart each way,
-- against 10 in the port.
ruleset header: boolean; offer: boolean; close: boolean; timeout: boolean; soon: boolean do
  rule "cycle"
    (!header | back.count > 0 & rx_step = 0)
    & (!offer | build = BUILD_IDLE & may_append)
    & (!close | build = BUILD_WAIT)
    & (!timeout | timeout_clear & pointer != base)
    & (!soon | !frame_start & (!busy | step = WORDS-1))
  ==>
  var
    apply:           boolean;
    append:          boolean;
    written:         boolean;
    written_slot:    slot_t;
    written_word:    word_t;
    frame_index:     index_t;
    value:           content_t;
    new_base:        seq_t;
    new_pointer:     seq_t;
    new_limit:       seq_t;
    new_next:        seq_t;
    new_index:       index_t;
    new_select:      boolean;
    new_build:       build_t;
    new_build_word:  word_t;
    new_busy:        boolean;
    new_step:        word_t;
    new_data:        boolean;
    new_sending:     frame_t;
    new_stage:       stage_t;
    new_rx_step:     0..3;
    h:               header_t;
  begin
    apply := rx_step = 3;
    append := false;
    written := false;
    undefine written_slot;
    undefine written_word;
    frame_index := (base_index + distance(base, next)) % INDEX_MOD;
    new_base := base;
    new_pointer := pointer;
    new_limit := limit;
    new_next := next;
    new_index := base_index;
    new_build := build;
    undefine new_build_word;
    if build = BUILD then
      new_build_word := build_word;
    end;
    new_busy := busy;
    undefine new_step;
    undefine new_data;
    undefine new_sending;
    if busy then
      new_step := step;
      new_data := data;
      if data then
        new_sending := sending;
      end;
    end;
    undefine new_stage;
    if rx_step != 0 then
      new_stage := stage;
    end;
    new_rx_step := rx_step;

    assert !(frame_start & busy) "frame start while a frame is read";
    assert !(timeout & apply) "replay timeout in an apply cycle";

    -- build: write a record's words into the slot in consecutive cycles,
    -- wait for the close, then append
    switch build
    case BUILD_IDLE:
      if offer then
        new_build := BUILD;
        new_build_word := 0;
      end;
    case BUILD:
      written := true;
      written_slot := next % WINDOW;
      written_word := build_word;
      if build_word = WORDS-1 then
        new_build := BUILD_WAIT;
        undefine new_build_word;
      else
        new_build_word := build_word + 1;
      end;
    case BUILD_WAIT:
      if close then
        new_build := BUILD_CLOSE;
      end;
    case BUILD_CLOSE:
      if may_append then
        append := true;
        new_next := (next + 1) % SEQ_MOD;
        new_build := BUILD_IDLE;
      end;
    end;

    -- frame start: load the header from pointer and the slot count table
    new_select := false;
    if frame_start then
      new_busy := true;
      new_step := 0;
      new_data := pointer != next;
      if pointer != next then
        new_sending.seq := pointer;
        new_sending.count := slot_count[pointer % WINDOW];
        undefine new_sending.word;
      else
        undefine new_sending;
      end;
      new_select := pointer != next;
      if apply & FAULT_SELECT_NOT_CANCELLED = 0 then
        if stage.rewind then
          new_select := false;
        end;
      end;
    end;

    -- read one replay word, which a write to it in this cycle makes unknown
    if busy then
      if data then
        value := replay[sending.seq % WINDOW][step];
        if written then
          if written_slot = sending.seq % WINDOW & written_word = step then
            value := INDEX_MOD;
          end;
        end;
        new_sending.word[step] := value;
      end;
      if step = WORDS-1 then
        if data & wire.count < WIRE_CAP then
          wire.slot[wire.count] := new_sending;
          wire.count := wire.count + 1;
        end;
        new_busy := false;
        undefine new_step;
        undefine new_data;
        undefine new_sending;
      else
        new_step := step + 1;
      end;
    end;

    -- pointer: the select's increment, then the rewind, then the timeout
    if select_pending & FAULT_TX_WINS_POINTER = 0 then
      new_pointer := (pointer + 1) % SEQ_MOD;
    end;
    if apply then
      new_base := stage.ack;
      new_limit := stage.limit;
      new_index := (base_index + distance(base, stage.ack)) % INDEX_MOD;
      if stage.rewind then
        new_pointer := stage.ack;
      end;
    end;
    if select_pending & FAULT_TX_WINS_POINTER = 1 then
      new_pointer := (pointer + 1) % SEQ_MOD;
    end;
    if timeout then
      new_pointer := base;
    end;

    -- receive stages
    switch rx_step
    case 1:
      assert stage.ack_ahead <= stage.window_ahead "acknowledge refused";
      assert distance(next, stage.limit) <= FIFO "credit limit refused";
      if stage.timed_out & FAULT_TIMEOUT_UNSEEN = 0 then
        new_stage.behind := stage.ack_ahead != 0;
      else
        new_stage.behind := stage.pointer_ahead < stage.ack_ahead;
      end;
      undefine new_stage.ack_ahead;
      undefine new_stage.window_ahead;
      undefine new_stage.pointer_ahead;
      undefine new_stage.timed_out;
      new_rx_step := 2;
    case 2:
      new_stage.rewind := stage.behind | stage.retx;
      undefine new_stage.behind;
      undefine new_stage.retx;
      new_rx_step := 3;
    case 3:
      undefine new_stage;
      new_rx_step := 0;
    end;
    if header then
      h := back.slot[0];
      for i := 0 to BACK_CAP-1 do
        if i + 1 < back.count then
          back.slot[i] := back.slot[i+1];
        end;
      end;
      back.count := back.count - 1;
      undefine back.slot[back.count];
      assert distance(base, h.ack) <= distance(base, next) "acknowledge beyond next";
      undefine new_stage;
      new_stage.ack := h.ack;
      new_stage.limit := h.limit;
      new_stage.retx := h.retx;
      new_stage.ack_ahead := distance(base, h.ack);
      new_stage.window_ahead := distance(base, next);
      new_stage.pointer_ahead := distance(base, pointer);
      new_stage.timed_out := timeout;
      new_rx_step := 1;
    end;

    -- the build's word, written at the end of the cycle
    if written then
      replay[written_slot][written_word] := frame_index;
    end;
    if append then
      slot_count[next % WINDOW] := frame_index;
    end;

    -- registers a cycle ahead
    may_append := distance(base, next) < WINDOW + FAULT_WINDOW_OFF_BY_ONE & next != limit & !append;
    timeout_clear := !header & rx_step != 1 & rx_step != 2 & !frame_start & !soon;
    select_pending := new_select;
    frame_start := soon;

    base := new_base;
    pointer := new_pointer;
    limit := new_limit;
    next := new_next;
    base_index := new_index;
    build := new_build;
    if new_build = BUILD then
      build_word := new_build_word;
    else
      undefine build_word;
    end;
    busy := new_busy;
    if new_busy then
      step := new_step;
      data := new_data;
      sending := new_sending;
    else
      undefine step;
      undefine data;
      undefine sending;
    end;
    stage := new_stage;
    rx_step := new_rx_step;
  end;
end;

-- peer
rule "peer receives a frame"
  wire.count > 0
==>
var f: frame_t;
begin
  f := wire.slot[0];
  for i := 0 to WIRE_CAP-2 do
    if i + 1 < wire.count then
      wire.slot[i] := wire.slot[i+1];
    end;
  end;
  wire.count := wire.count - 1;
  undefine wire.slot[wire.count];

  if f.seq = expected then
    assert f.count = expected_index "accepted frame with a wrong record count";
    for w: word_t do
      assert f.word[w] = expected_index "accepted frame with wrong or torn contents";
    end;
    assert occupancy < FIFO "receive FIFO overflow";
    occupancy := occupancy + 1;
    expected := (expected + 1) % SEQ_MOD;
    expected_index := (expected_index + 1) % INDEX_MOD;
    nak := NAK_NONE;
  elsif nak = NAK_NONE then
    nak := NAK_WANT;
  end;
end;

rule "peer sends a header"
  back.count < BACK_CAP
==>
begin
  back.slot[back.count].ack := expected;
  back.slot[back.count].limit := peer_limit();
  back.slot[back.count].retx := nak = NAK_WANT;
  back.count := back.count + 1;
  if nak = NAK_WANT then
    nak := NAK_SENT;
  end;
end;

rule "back wire loses a header"
  back.count > 0
==>
begin
  for i := 0 to BACK_CAP-1 do
    if i + 1 < back.count then
      back.slot[i] := back.slot[i+1];
    end;
  end;
  back.count := back.count - 1;
  undefine back.slot[back.count];
end;

rule "wire loses a frame"
  wire.count > 0
==>
begin
  for i := 0 to WIRE_CAP-2 do
    if i + 1 < wire.count then
      wire.slot[i] := wire.slot[i+1];
    end;
  end;
  wire.count := wire.count - 1;
  undefine wire.slot[wire.count];
end;

rule "peer core reads"
  occupancy > 0
==>
begin
  occupancy := occupancy - 1;
end;

invariant "pointer inside the window"
  distance(base, pointer) <= distance(base, next);
