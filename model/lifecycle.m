-- bin lifecycle of the block at two slices of two slots, with the slice mask of release 1.2

const
  NUM_SLICES: 2;
  NUM_SLOTS: 2;
  NUM_BINS: 5;
  NUM_READS: 1;
  NUM_RESETS: 0;
  NUM_STALE: 1;
  NUM_MASK_WRITES: 0;
  MASK_VALUES: 4;
  MAX_WORDS: 2;
  ORDER_DEPTH: 5;
  READ_ENTRIES: 1;
  STREAM_DEPTH: 2;
  P2_DEPTH: 2;
  EXPECT_DEPTH: ORDER_DEPTH + STREAM_DEPTH;

  -- rule switches, rewritten by the make target for each variant
  ORDER_AT_CLOSE: true;
  REFUSE_READS_IN_BIN: true;
  FORGET_AFTER_RESET: true;
  OPEN_LIMIT_BY_MASK: true;
  REFUSE_EMPTY_MASK: true;
  KEEP_OFFERED_WRITE: true;

type
  slice_t: 0..NUM_SLICES-1;
  slot_t: 0..NUM_SLOTS-1;
  gen_t: 0..3;
  bin_t: 0..NUM_BINS-1;
  words_t: 0..MAX_WORDS;
  order_t: 0..ORDER_DEPTH;
  stream_t: 0..STREAM_DEPTH;
  p2_t: 0..P2_DEPTH;
  mask_value_t: 0..MASK_VALUES-1;
  mask_t: array [slice_t] of boolean;

  tag_t: record
    slice: slice_t;
    slot: slot_t;
    gen: gen_t;
  end;

  -- binner view of a bin
  link_phase_t: enum { Unsent, LinkOpen, LinkClosed, Orphan };

  -- slot phases inside a slice
  slot_phase_t: enum { Free, PassOne, Closed, Resolved, Streaming, Drained };

  -- shader view of a bin
  shader_phase_t: enum { Unseen, Active, Released, Finished, Forgotten };

  packet_kind_t: enum { Primitive, ConfigRead, MaskWrite };

  packet_t: record
    kind: packet_kind_t;
    bin: bin_t;
    first: boolean;
    last: boolean;
    value: mask_value_t;
  end;

  slot_state_t: record
    phase: slot_phase_t;
    bin: bin_t;
    gen: gen_t;
    words: words_t;
    sent: words_t;
    released: boolean;
  end;

  order_entry_t: record
    is_read: boolean;
    tag: tag_t;
  end;

  expect_entry_t: record
    is_read: boolean;
    bin: bin_t;
  end;

  word_t: record
    is_read: boolean;
    bin: bin_t;
    tag: tag_t;
    number: words_t;
    first: boolean;
    last: boolean;
    none: boolean;
  end;

  request_t: record
    tag: tag_t;
    bin: bin_t;
    release: boolean;
    live: boolean;
  end;

var
  -- binner
  link_phase: array [bin_t] of link_phase_t;
  next_bin: 0..NUM_BINS;
  reads_left: 0..NUM_READS;
  mask_writes_left: 0..NUM_MASK_WRITES;
  binner_mask: mask_t;
  link_valid: boolean;
  link: packet_t;

  -- spine
  busy: array [slice_t] of array [slot_t] of boolean;
  next_gen: array [slice_t] of array [slot_t] of gen_t;
  round_robin: slice_t;
  mask: mask_t;
  open_tag: array [bin_t] of tag_t;
  is_open: array [bin_t] of boolean;
  order: array [0..ORDER_DEPTH-1] of order_entry_t;
  order_count: order_t;

  -- slices
  slot: array [slice_t] of array [slot_t] of slot_state_t;

  -- east buffer and shader dispatch
  stream: array [0..STREAM_DEPTH-1] of word_t;
  stream_count: stream_t;

  -- shader rasterizer and the pass-two link
  shader_phase: array [bin_t] of shader_phase_t;
  shader_tag: array [bin_t] of tag_t;
  stale_left: 0..NUM_STALE;
  p2: array [0..P2_DEPTH-1] of request_t;
  p2_count: p2_t;
  resets_left: 0..NUM_RESETS;

  -- reference for the checks
  dealt: array [bin_t] of boolean;
  lost: array [bin_t] of boolean;
  head_received: words_t;
  complete: array [bin_t] of boolean;
  expect: array [0..EXPECT_DEPTH-1] of expect_entry_t;
  expect_count: 0..EXPECT_DEPTH;

-- queue procedures

procedure push_order(is_read: boolean; tag: tag_t);
begin
  assert order_count < ORDER_DEPTH "order queue overflow";
  order[order_count].is_read := is_read;
  if is_read then
    undefine order[order_count].tag;
  else
    order[order_count].tag := tag;
  endif;
  order_count := order_count + 1;
end;

procedure pop_order();
begin
  for i: 0..ORDER_DEPTH-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure push_expect(is_read: boolean; bin: bin_t);
begin
  assert expect_count < EXPECT_DEPTH "expected order overflow";
  expect[expect_count].is_read := is_read;
  if is_read then
    undefine expect[expect_count].bin;
  else
    expect[expect_count].bin := bin;
  endif;
  expect_count := expect_count + 1;
end;

procedure pop_expect();
begin
  for i: 0..EXPECT_DEPTH-2 do
    if i + 1 < expect_count then
      expect[i] := expect[i + 1];
    endif;
  end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];
end;

procedure push_stream(word: word_t);
begin
  assert stream_count < STREAM_DEPTH "east buffer overflow";
  stream[stream_count] := word;
  stream_count := stream_count + 1;
end;

procedure pop_stream();
begin
  for i: 0..STREAM_DEPTH-2 do
    if i + 1 < stream_count then
      stream[i] := stream[i + 1];
    endif;
  end;
  stream_count := stream_count - 1;
  undefine stream[stream_count];
end;

procedure push_p2(tag: tag_t; bin: bin_t; release: boolean; live: boolean);
begin
  assert p2_count < P2_DEPTH "pass-two link overflow";
  p2[p2_count].tag := tag;
  p2[p2_count].bin := bin;
  p2[p2_count].release := release;
  p2[p2_count].live := live;
  p2_count := p2_count + 1;
end;

procedure pop_p2();
begin
  for i: 0..P2_DEPTH-2 do
    if i + 1 < p2_count then
      p2[i] := p2[i + 1];
    endif;
  end;
  p2_count := p2_count - 1;
  undefine p2[p2_count];
end;

function read_entries(): 0..ORDER_DEPTH;
var count: 0..ORDER_DEPTH;
begin
  count := 0;
  for i: 0..ORDER_DEPTH-1 do
    if i < order_count then
      if order[i].is_read then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function binner_open_count(): 0..NUM_BINS;
var count: 0..NUM_BINS;
begin
  count := 0;
  for b: bin_t do
    if link_phase[b] = LinkOpen | link_phase[b] = Orphan then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- bit s of a written mask value
function value_bit(v: mask_value_t; s: slice_t): boolean;
var x: 0..MASK_VALUES;
begin
  x := v;
  for k: slice_t do
    if k < s then
      x := x / 2;
    endif;
  end;
  return x % 2 = 1;
end;

function mask_count(m: mask_t): 0..NUM_SLICES;
var count: 0..NUM_SLICES;
begin
  count := 0;
  for s: slice_t do
    if m[s] then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- the binner opens a bin only while fewer bins are open than the mask has slices
function open_limit(): 0..NUM_SLICES;
begin
  if OPEN_LIMIT_BY_MASK then
    return mask_count(binner_mask);
  endif;
  return NUM_SLICES;
end;

function spine_open_count(): 0..NUM_BINS;
var count: 0..NUM_BINS;
begin
  count := 0;
  for b: bin_t do
    if is_open[b] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function any_bin_open(): boolean;
begin
  return exists b: bin_t do is_open[b] endexists;
end;

function open_on_slice(s: slice_t): boolean;
begin
  return exists b: bin_t do is_open[b] & open_tag[b].slice = s endexists;
end;

function has_free_slot(s: slice_t): boolean;
begin
  return exists t: slot_t do !busy[s][t] endexists;
end;

function can_deal(s: slice_t): boolean;
begin
  return mask[s] & has_free_slot(s) & !open_on_slice(s);
end;

function can_answer(tag: tag_t): boolean;
var phase: slot_phase_t;
begin
  phase := slot[tag.slice][tag.slot].phase;
  if phase = Free then
    return false;
  endif;
  return slot[tag.slice][tag.slot].gen = tag.gen
    & (phase = Resolved | phase = Streaming | phase = Drained);
end;

-- slice messages

procedure free_slot(s: slice_t; t: slot_t);
begin
  slot[s][t].phase := Free;
  undefine slot[s][t].bin;
  undefine slot[s][t].gen;
  undefine slot[s][t].words;
  undefine slot[s][t].sent;
  undefine slot[s][t].released;
  busy[s][t] := false;
end;

procedure deliver_deal(tag: tag_t; bin: bin_t; closed: boolean);
begin
  if slot[tag.slice][tag.slot].phase != Free then
    error "deal to a slot that holds a bin";
  endif;
  slot[tag.slice][tag.slot].phase := (closed ? Closed : PassOne);
  slot[tag.slice][tag.slot].bin := bin;
  slot[tag.slice][tag.slot].gen := tag.gen;
  slot[tag.slice][tag.slot].released := false;
end;

procedure deliver_last(tag: tag_t);
begin
  if slot[tag.slice][tag.slot].phase != PassOne
     | slot[tag.slice][tag.slot].gen != tag.gen then
    error "last primitive for a slot that is not in pass one";
  endif;
  slot[tag.slice][tag.slot].phase := Closed;
end;

procedure deliver_request(request: request_t);
var s: slice_t;
var t: slot_t;
begin
  s := request.tag.slice;
  t := request.tag.slot;
  -- the generation tells a late message from a new bin only until its slot has
  -- taken three more bins; one that arrives later, when four or more bins have
  -- been sent after its own and a bin of the same generation holds the slot,
  -- is out of the specification's promise and is left out
  if !request.live & request.bin + 4 < next_bin & can_answer(request.tag) then
    if slot[s][t].bin != request.bin then
      return;
    endif;
  endif;
  if can_answer(request.tag) then
    if slot[s][t].bin != request.bin then
      error "pass-two request answered by another bin";
    endif;
    -- a second release of a bin whose release is held changes nothing
    if request.release & !slot[s][t].released then
      cover "release reaches a masked slice" NUM_MASK_WRITES = 0 | !mask[s];
      cover "release held while the list streams" slot[s][t].phase != Drained;
      if slot[s][t].phase = Drained then
        free_slot(s, t);
      else
        slot[s][t].released := true;
      endif;
    endif;
  else
    if request.live then
      error "pass-two request for a live bin refused";
    endif;
    cover "late message refused" true;
    cover "late message for a slot dealt again" slot[s][t].phase != Free;
  endif;
end;

-- dispatch checks of the stream

procedure check_word(word: word_t);
var b: bin_t;
begin
  if expect_count = 0 then
    error "stream word that no link packet asked for";
  endif;
  if word.is_read then
    if !expect[0].is_read then
      error "read response out of link order";
    endif;
    pop_expect();
  else
    b := word.bin;
    if expect[0].is_read | expect[0].bin != b then
      error "bin left out of order";
    endif;
    if complete[b] | word.number != head_received then
      error "survivor word repeated or skipped";
    endif;
    if word.first != (word.number = 0) then
      error "first flag on the wrong word";
    endif;
    head_received := head_received + 1;
    if word.first then
      shader_tag[b] := word.tag;
      if word.none then
        shader_phase[b] := Finished;
      else
        shader_phase[b] := Active;
      endif;
    endif;
    if word.last then
      complete[b] := true;
      head_received := 0;
      pop_expect();
    endif;
  endif;
end;

-- once the late message is spent, finished bins differ in nothing

procedure settle_shader();
begin
  if stale_left = 0 then
    for b: bin_t do
      if shader_phase[b] = Released then
        shader_phase[b] := Finished;
      endif;
      if shader_phase[b] = Finished then
        undefine shader_tag[b];
      endif;
    end;
  endif;
end;

-- binner

ruleset closed: boolean do
  rule "binner opens a bin"
    !link_valid & next_bin < NUM_BINS & binner_open_count() < open_limit()
  ==>
  begin
    cover "second bin opens inside an open bin" !closed & binner_open_count() = 1;
    link_valid := true;
    link.kind := Primitive;
    link.bin := next_bin;
    link.first := true;
    link.last := closed;
    link_phase[next_bin] := (closed ? LinkClosed : LinkOpen);
    next_bin := next_bin + 1;
  end;
end;

ruleset b: bin_t do
  rule "binner closes a bin"
    !link_valid & (link_phase[b] = LinkOpen | link_phase[b] = Orphan)
  ==>
  begin
    link_valid := true;
    link.kind := Primitive;
    link.bin := b;
    link.first := false;
    link.last := true;
    link_phase[b] := LinkClosed;
  end;
end;

rule "binner sends a configuration read"
  !link_valid & reads_left > 0
==>
begin
  link_valid := true;
  link.kind := ConfigRead;
  undefine link.bin;
  undefine link.first;
  undefine link.last;
  reads_left := reads_left - 1;
end;

-- a write of SLICE_MASK with any value; the binner knows that a write that
-- leaves no slice in the mask is refused
ruleset v: mask_value_t do
  rule "binner writes the slice mask"
    !link_valid & mask_writes_left > 0
  ==>
  begin
    link_valid := true;
    link.kind := MaskWrite;
    undefine link.bin;
    undefine link.first;
    undefine link.last;
    link.value := v;
    mask_writes_left := mask_writes_left - 1;
    if v != 0 then
      for s: slice_t do
        binner_mask[s] := value_bit(v, s);
      end;
    endif;
  end;
end;

-- spine link decoder

procedure take_link();
begin
  -- the covers of the mask hold at once in runs without mask writes
  cover "mask write refused"
    NUM_MASK_WRITES = 0 | (link.kind = MaskWrite & REFUSE_EMPTY_MASK & link.value = 0);
  cover "more bins open than the mask has slices"
    NUM_MASK_WRITES = 0 | spine_open_count() > mask_count(mask);
  cover "open bin on a masked slice"
    NUM_MASK_WRITES = 0 | exists s: slice_t do !mask[s] & open_on_slice(s) endexists;
  link_valid := false;
  undefine link;
end;

procedure deal(s: slice_t);
var tag: tag_t;
var b: bin_t;
begin
  b := link.bin;
  -- the bin takes the mask as it stands after every earlier link packet, which is
  -- the binner's last mask when it sent this one, since the link holds one packet
  if !binner_mask[s] then
    error "bin dealt to a slice outside the mask of its link position";
  endif;
  tag.slice := s;
  tag.slot := 0;
  if busy[s][0] then
    tag.slot := 1;
  endif;
  tag.gen := next_gen[s][tag.slot];
  cover "slot dealt a second time" tag.gen = 1;
  next_gen[s][tag.slot] := (tag.gen + 1) % 4;
  busy[s][tag.slot] := true;
  round_robin := (s + 1) % NUM_SLICES;
  dealt[b] := true;
  if !link.last then
    is_open[b] := true;
    open_tag[b] := tag;
  endif;
  if !ORDER_AT_CLOSE | link.last then
    push_order(false, tag);
    push_expect(false, b);
  endif;
  deliver_deal(tag, b, link.last);
  take_link();
end;

ruleset s: slice_t do
  rule "spine deals a bin"
    link_valid & link.kind = Primitive & link.first & !is_open[link.bin]
    & can_deal(s)
    & forall k: slice_t do
        (k + NUM_SLICES - round_robin) % NUM_SLICES < (s + NUM_SLICES - round_robin) % NUM_SLICES
        -> !can_deal(k)
      endforall
  ==>
  begin
    deal(s);
  end;
end;

rule "spine routes the last primitive"
  link_valid & link.kind = Primitive & !link.first & is_open[link.bin]
==>
var tag: tag_t;
var b: bin_t;
begin
  b := link.bin;
  tag := open_tag[b];
  cover "bin closes on a masked slice" NUM_MASK_WRITES = 0 | !mask[tag.slice];
  is_open[b] := false;
  undefine open_tag[b];
  if ORDER_AT_CLOSE then
    push_order(false, tag);
    push_expect(false, b);
  endif;
  deliver_last(tag);
  take_link();
end;

rule "spine discards a primitive of no open bin"
  link_valid & link.kind = Primitive & !link.first & !is_open[link.bin]
==>
begin
  if !lost[link.bin] then
    error "primitive of a live bin discarded";
  endif;
  take_link();
end;

rule "spine refuses a read inside an open bin"
  link_valid & link.kind = ConfigRead & REFUSE_READS_IN_BIN & any_bin_open()
==>
begin
  take_link();
end;

rule "spine takes a read"
  link_valid & link.kind = ConfigRead & !(REFUSE_READS_IN_BIN & any_bin_open())
  & read_entries() < READ_ENTRIES & order_count < ORDER_DEPTH
==>
var none: tag_t;
begin
  undefine none;
  push_order(true, none);
  push_expect(true, 0);
  take_link();
end;

rule "spine takes a mask write"
  link_valid & link.kind = MaskWrite & !(REFUSE_EMPTY_MASK & link.value = 0)
==>
begin
  for s: slice_t do
    mask[s] := value_bit(link.value, s);
  end;
  take_link();
end;

rule "spine refuses a mask write that leaves no slice"
  link_valid & link.kind = MaskWrite & REFUSE_EMPTY_MASK & link.value = 0
==>
begin
  take_link();
end;

-- slices

ruleset s: slice_t; t: slot_t; words: words_t do
  rule "slice ends the resolve"
    slot[s][t].phase = Closed
  ==>
  begin
    slot[s][t].phase := Resolved;
    slot[s][t].words := words;
    slot[s][t].sent := 0;
  end;
end;

ruleset s: slice_t; t: slot_t do
  rule "slice sends a survivor word"
    order_count > 0 & !order[0].is_read
    & order[0].tag.slice = s & order[0].tag.slot = t
    & (slot[s][t].phase = Resolved | slot[s][t].phase = Streaming)
    & stream_count < STREAM_DEPTH
  ==>
  var word: word_t;
  var total: words_t;
  begin
    if slot[s][t].gen != order[0].tag.gen then
      error "stream granted to a slot of another generation";
    endif;
    total := (slot[s][t].words = 0 ? 1 : slot[s][t].words);
    word.is_read := false;
    word.bin := slot[s][t].bin;
    word.tag := order[0].tag;
    cover "list streams from a masked slice" NUM_MASK_WRITES = 0 | !mask[s];
    word.number := slot[s][t].sent;
    word.first := slot[s][t].sent = 0;
    word.last := slot[s][t].sent + 1 = total;
    word.none := slot[s][t].words = 0;
    push_stream(word);
    slot[s][t].sent := slot[s][t].sent + 1;
    if word.last then
      pop_order();
      if slot[s][t].words = 0 | slot[s][t].released then
        free_slot(s, t);
      else
        slot[s][t].phase := Drained;
      endif;
    else
      slot[s][t].phase := Streaming;
    endif;
  end;
end;

rule "spine sends a read response"
  order_count > 0 & order[0].is_read & stream_count < STREAM_DEPTH
==>
var word: word_t;
begin
  word.is_read := true;
  undefine word.bin;
  undefine word.tag;
  undefine word.number;
  word.first := true;
  word.last := true;
  undefine word.none;
  push_stream(word);
  pop_order();
end;

-- shader dispatch and shader rasterizer

rule "dispatch takes a word"
  stream_count > 0
==>
begin
  check_word(stream[0]);
  pop_stream();
  settle_shader();
end;

ruleset b: bin_t do
  rule "shader releases a bin"
    shader_phase[b] = Active & p2_count < P2_DEPTH
  ==>
  begin
    push_p2(shader_tag[b], b, true, !lost[b]);
    shader_phase[b] := Released;
    settle_shader();
  end;
end;

ruleset b: bin_t; release: boolean do
  rule "shader sends a late message"
    (shader_phase[b] = Released | shader_phase[b] = Finished)
    & stale_left > 0 & p2_count < P2_DEPTH
  ==>
  begin
    push_p2(shader_tag[b], b, release, false);
    stale_left := stale_left - 1;
    settle_shader();
  end;
end;

rule "pass-two request reaches its slice"
  p2_count > 0
==>
begin
  deliver_request(p2[0]);
  pop_p2();
end;

-- block reset

ruleset drop: boolean do
  rule "block reset"
    resets_left > 0 & (drop -> link_valid)
  ==>
  begin
    resets_left := resets_left - 1;
    for s: slice_t do
      for t: slot_t do
        free_slot(s, t);
        next_gen[s][t] := 0;
      end;
    end;
    round_robin := 0;
    -- the reset sets every bit, and the chip knows it
    for s: slice_t do
      mask[s] := true;
      binner_mask[s] := true;
    end;
    for b: bin_t do
      is_open[b] := false;
      undefine open_tag[b];
      if dealt[b] then
        lost[b] := true;
      endif;
    end;
    while order_count > 0 do
      pop_order();
    end;
    while expect_count > 0 do
      pop_expect();
    end;
    while stream_count > 0 do
      pop_stream();
    end;
    head_received := 0;
    while p2_count > 0 do
      pop_p2();
    end;

    -- the packet on the link at the reset edge is lost
    if drop then
      if link.kind = Primitive & link.first then
        lost[link.bin] := true;
      endif;
      take_link();
    endif;

    -- a mask write still offered is taken after the reset, so it counts
    -- in the binner's view as well as one sent after the reset
    if link_valid then
      if link.kind = MaskWrite & link.value != 0 & KEEP_OFFERED_WRITE then
        for s: slice_t do
          binner_mask[s] := value_bit(link.value, s);
        end;
      endif;
    endif;

    -- the binner goes on with the bins it was sending
    for b: bin_t do
      if link_phase[b] = LinkOpen then
        if !(link_valid & link.kind = Primitive & link.first & link.bin = b) then
          link_phase[b] := Orphan;
        endif;
      endif;
    end;

    if FORGET_AFTER_RESET then
      for b: bin_t do
        if shader_phase[b] != Unseen then
          shader_phase[b] := Forgotten;
          undefine shader_tag[b];
        endif;
      end;
    endif;
  end;
end;

-- end of the run

rule "all traffic finished"
  next_bin = NUM_BINS & reads_left = 0 & !link_valid
  & (forall b: bin_t do link_phase[b] = LinkClosed endforall)
  & order_count = 0 & stream_count = 0 & p2_count = 0
  & (forall b: bin_t do shader_phase[b] != Active endforall)
==>
begin
  for s: slice_t do
    for t: slot_t do
      assert slot[s][t].phase = Free "slot never freed";
    end;
  end;
  for b: bin_t do
    assert lost[b] | complete[b] "bin list never sent";
  end;
end;

invariant "spine never deals a slot that a slice holds"
  forall s: slice_t do forall t: slot_t do
    !busy[s][t] -> slot[s][t].phase = Free
  endforall endforall;

invariant "at most one bin in pass one a slice"
  forall s: slice_t do
    !(slot[s][0].phase = PassOne & slot[s][1].phase = PassOne)
  endforall;

startstate
begin
  for b: bin_t do
    link_phase[b] := Unsent;
    is_open[b] := false;
    undefine open_tag[b];
    shader_phase[b] := Unseen;
    undefine shader_tag[b];
    dealt[b] := false;
    lost[b] := false;
    complete[b] := false;
  end;
  next_bin := 0;
  reads_left := NUM_READS;
  mask_writes_left := NUM_MASK_WRITES;
  assert MASK_VALUES = 4 & NUM_SLICES = 2 "MASK_VALUES must be 2 to the power NUM_SLICES";
  for s: slice_t do
    binner_mask[s] := true;
    mask[s] := true;
  end;
  link_valid := false;
  undefine link;
  for s: slice_t do
    for t: slot_t do
      busy[s][t] := false;
      next_gen[s][t] := 0;
      slot[s][t].phase := Free;
      undefine slot[s][t].bin;
      undefine slot[s][t].gen;
      undefine slot[s][t].words;
      undefine slot[s][t].sent;
      undefine slot[s][t].released;
    end;
  end;
  round_robin := 0;
  undefine order;
  order_count := 0;
  undefine expect;
  expect_count := 0;
  head_received := 0;
  undefine stream;
  stream_count := 0;
  undefine p2;
  p2_count := 0;
  stale_left := NUM_STALE;
  resets_left := NUM_RESETS;
end;
