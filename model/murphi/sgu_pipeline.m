-- =============================================================================
-- sgu_pipeline.m
-- Slice expansion, run merge, tracker and drain by cycle
-- =============================================================================

-- ---- Sizes and switches -----------------------------------------------------

const
  ENTRIES         : 2;
  GROUPS          : 1;
  WORDS           : 2;
  SLOTS           : GROUPS * WORDS;
  ELEMENTS        : 2 * WORDS;
  WORD_QUEUE      : 4;
  REQUEST_QUEUE   : 2;
  HEAD_DEPTH      : 1;
  RETURN_DEPTH    : 2;
  LINE_VALUES     : 8;

  -- A fresh index starts a run at one of these values of a line, so runs
  -- reach both the line end (6, 7) and a request of three beats (3 to 6).
  EVEN_START      : 6;
  ODD_START       : 3;

  -- Each switch set to 1 breaks one rule on purpose.
  NO_ADDRESS_BIT3 : 0;    -- burst takes the index parity from the slot half
  BURST_WAITS     : 0;    -- open burst also waits past the end of its group
  EARLY_ISSUE     : 0;    -- open burst is issued in a cycle without a word
  DRAIN_BYPASS    : 0;    -- drain sees the arrived bits of this cycle's write

  -- Element kinds of an index word, chosen when the word is read. An absent
  -- element always takes kind 0.
  FRESH_EVEN      : 0;
  FRESH_ODD       : 1;
  FOLLOWS         : 2;
  KINDS           : 3;

  -- Merge decision, named as in the run merge
  LOAD_HOLD          : 0;
  LOAD_CLEAR         : 1;
  LOAD_EXTEND_FIRST  : 2;
  LOAD_EXTEND_SECOND : 3;
  LOAD_NEW_FIRST     : 4;
  LOAD_NEW_SECOND    : 5;
  LOAD_NEW_PAIR      : 6;
  SEND_OPEN          : 0;
  SEND_OPEN_FIRST    : 1;
  SEND_FIRST         : 2;

-- ---- Types ------------------------------------------------------------------

type
  slot_t     : 0..SLOTS-1;
  position_t : 0..WORDS-1;
  distance_t : 0..GROUPS;
  half_t     : 0..1;
  tag_t      : 0..ENTRIES-1;
  low_t      : 0..LINE_VALUES-1;
  beat_t     : 0..LINE_VALUES/2-1;
  count_t    : 1..ELEMENTS;
  grow_t     : 0..2;
  waiting_t  : 0..WORD_QUEUE;
  requests_t : 0..REQUEST_QUEUE;
  head_t     : 0..HEAD_DEPTH;
  credit_t   : 0..RETURN_DEPTH;
  kind_t     : 0..KINDS-1;
  element_t  : 0..ELEMENTS-1;
  flags_t    : array [slot_t] of boolean;

  -- index, same_line and owner exist only in the model. same_line stands for
  -- the line compare of the run merge: the index is in the line of the
  -- element before it in the group.
  slot_r : record
    allocated : boolean;
    expected  : array [half_t] of boolean;
    arrived   : array [half_t] of boolean;
    index     : array [half_t] of low_t;
    same_line : array [half_t] of boolean;
    owner     : array [half_t] of tag_t;
  end;

  -- first_slot, first_half and count are the model's own view of the
  -- elements of the burst.
  burst_r : record
    valid      : boolean;
    open       : boolean;
    first_low  : low_t;
    last_low   : low_t;
    low_slot   : slot_t;
    high_slot  : slot_t;
    swap       : boolean;
    first_slot : slot_t;
    first_half : half_t;
    count      : count_t;
  end;

  -- an index word read in one cycle, with its group's mask (a range of
  -- elements) at the first word of a group and whether that group is the
  -- last of its descriptor
  read_r : record
    first     : element_t;
    last      : element_t;
    final     : boolean;
    kind      : array [half_t] of kind_t;
  end;

  decision_r : record
    need_issue : boolean;
    consume    : boolean;
    split      : boolean;
    load       : 0..LOAD_NEW_PAIR;
    send       : 0..SEND_FIRST;
    grow       : grow_t;
    proceed    : boolean;
    issue      : boolean;
    pop        : boolean;
  end;

  request_r : record
    tag       : tag_t;
    beat      : beat_t;
    length    : beat_t;
  end;

  entry_r : record
    valid       : boolean;
    outstanding : boolean;
    low_slot    : slot_t;
    high_slot   : slot_t;
    swap        : boolean;
    beats       : beat_t;
    first       : boolean;
    first_odd   : boolean;
    last_even   : boolean;
  end;

  -- beat b carries the values at indices 2b and 2b + 1 of its tag's line
  return_r : record
    valid     : boolean;
    tag       : tag_t;
    beat      : beat_t;
  end;

  -- Slot numbers count from the first slot of the drain's group, so that
  -- rotations of the ring are stored once. value_group counts the groups
  -- from the drain's group to the one being expanded.
  slice_t : record
    slots         : array [slot_t] of slot_r;
    drain         : position_t;
    head_credits  : array [position_t] of head_t;

    value_group   : distance_t;
    expand_word   : position_t;
    ended         : boolean;
    start         : element_t;
    tail          : low_t;

    fetch_valid   : boolean;
    fetch_slot    : slot_t;
    waiting       : waiting_t;
    queue         : array [0..WORD_QUEUE-1] of slot_t;
    word_valid    : boolean;
    word_slot     : slot_t;
    first_taken   : boolean;

    burst         : burst_r;
    requests      : requests_t;
    request_queue : array [0..REQUEST_QUEUE-1] of request_r;
    request_valid : boolean;
    request       : request_r;
    sent          : boolean;
    sent_tag      : tag_t;

    tracker       : array [tag_t] of entry_r;
    free_valid    : boolean;
    free_tag      : tag_t;

    beat_in       : return_r;
    credit        : boolean;
  end;

  pending_r : record
    busy      : boolean;
    next      : beat_t;
    last      : beat_t;
  end;

  memory_t : record
    pending   : array [tag_t] of pending_r;
    credits   : credit_t;
  end;

-- ---- State ------------------------------------------------------------------

var
  slice  : slice_t;
  memory : memory_t;

-- ---- Clearing ---------------------------------------------------------------

procedure FreeSlot(var slot : slot_r);
begin
  undefine slot;
  slot.allocated  := false;
  slot.arrived[0] := false;
  slot.arrived[1] := false;
end;

procedure CloseBurst(var burst : burst_r);
begin
  undefine burst;
  burst.valid := false;
end;

procedure FreeEntry(var entry : entry_r);
begin
  undefine entry;
  entry.valid       := false;
  entry.outstanding := false;
end;

procedure FreePending(var pending : pending_r);
begin
  undefine pending;
  pending.busy := false;
end;

procedure EmptyReturn(var beat : return_r);
begin
  undefine beat;
  beat.valid := false;
end;

-- ---- Slot arithmetic --------------------------------------------------------

function Before(slot : slot_t) : slot_t;
begin
  return (slot + SLOTS - 1) % SLOTS;
end;

function After(slot : slot_t) : slot_t;
begin
  return (slot + 1) % SLOTS;
end;

function Parity(index : low_t; half : half_t) : half_t;
begin
  if NO_ADDRESS_BIT3 = 1 then
    return half;
  endif;
  return index % 2;
end;

-- ---- Index supply -----------------------------------------------------------

-- The group mask is a range of elements, as the top deals it, and is given
-- with the first word of the group.
function Present(read : read_r; half : half_t) : boolean;
var
  slot : slot_t;
begin
  if slice.expand_word = 0 then
    return read.first <= half & half <= read.last;
  endif;
  slot := (slice.value_group % GROUPS) * WORDS + slice.expand_word;
  return slice.slots[slot].expected[half];
end;

function FreshIndex(kind : kind_t) : low_t;
begin
  if kind = FRESH_ODD then
    return ODD_START;
  endif;
  return EVEN_START;
end;

function FirstIndex(read : read_r) : low_t;
begin
  if read.kind[0] = FOLLOWS then
    return slice.tail + 1;
  endif;
  return FreshIndex(read.kind[0]);
end;

function SecondIndex(read : read_r) : low_t;
begin
  if read.kind[1] = FOLLOWS then
    return FirstIndex(read) + 1;
  endif;
  return FreshIndex(read.kind[1]);
end;

function WordNeeded(read : read_r) : boolean;
begin
  return Present(read, 0) | Present(read, 1);
end;

-- Room is counted over the head, the waiting words and the word being read.
function QueueRoom() : boolean;
begin
  return slice.waiting + (slice.word_valid ? 1 : 0) + (slice.fetch_valid ? 1 : 0)
         < WORD_QUEUE + 1;
end;

-- An index can follow only the element before it in its own group, when
-- that element is present and not the last of its line. An absent element
-- takes kind 0 so that each word is offered once.
function Readable(read : read_r) : boolean;
begin
  for h : half_t do
    if !Present(read, h) & read.kind[h] != FRESH_EVEN then
      return false;
    endif;
  endfor;
  if read.kind[0] = FOLLOWS & isundefined(slice.tail) then
    return false;
  endif;
  if read.kind[1] = FOLLOWS then
    if !Present(read, 0) then
      return false;
    endif;
    if FirstIndex(read) = LINE_VALUES - 1 then
      return false;
    endif;
  endif;
  return !WordNeeded(read) | QueueRoom();
end;

function FirstWord(last : 0..ELEMENTS; kind0 : kind_t; kind1 : kind_t) : read_r;
var
  read : read_r;
begin
  read.first   := isundefined(slice.start) ? 0 : slice.start;
  read.last    := last = ELEMENTS ? ELEMENTS - 1 : last;
  read.final   := last != ELEMENTS;
  read.kind[0] := kind0;
  read.kind[1] := kind1;
  return read;
end;

function NextWord(kind0 : kind_t; kind1 : kind_t) : read_r;
var
  read : read_r;
begin
  undefine read;
  read.kind[0] := kind0;
  read.kind[1] := kind1;
  return read;
end;

-- ---- Run merge --------------------------------------------------------------

function Continues(slot : slot_t) : boolean;
begin
  return slot % WORDS != WORDS - 1 & slice.slots[After(slot)].expected[0];
end;

function FirstOpen(slot : slot_t) : boolean;
begin
  return slice.slots[slot].expected[1]
         & slice.slots[slot].index[0] != LINE_VALUES - 1;
end;

function SecondOpen(slot : slot_t) : boolean;
begin
  if BURST_WAITS = 1 then
    return slice.slots[slot].index[1] != LINE_VALUES - 1;
  endif;
  return Continues(slot) & slice.slots[slot].index[1] != LINE_VALUES - 1;
end;

function Pair(slot : slot_t) : boolean;
begin
  return slice.slots[slot].same_line[1]
         & slice.slots[slot].index[0] != LINE_VALUES - 1
         & slice.slots[slot].index[1] = slice.slots[slot].index[0] + 1;
end;

function Extend(slot : slot_t; half : half_t) : boolean;
begin
  return slice.burst.valid
         & slice.burst.open
         & slice.slots[slot].same_line[half]
         & slice.slots[slot].index[half] = (slice.burst.last_low + 1) % LINE_VALUES;
end;

function IssueRoom() : boolean;
begin
  return slice.requests != REQUEST_QUEUE & slice.free_valid;
end;

-- One request can leave a cycle. A burst that can still grow waits for the
-- next word of its group, and a word whose two elements need two requests
-- is held for a second cycle when an open burst must go out first.
procedure Decide(var d : decision_r);
var
  slot        : slot_t;
  take_first  : boolean;
  take_second : boolean;
begin
  d.need_issue := false;
  d.consume    := false;
  d.split      := false;
  d.load       := LOAD_HOLD;
  d.send       := SEND_OPEN;
  d.grow       := 0;

  if !slice.word_valid then
    if slice.burst.valid & (!slice.burst.open | EARLY_ISSUE = 1) then
      d.need_issue := true;
      d.load       := LOAD_CLEAR;
    endif;

  else
    slot        := slice.word_slot;
    take_first  := slice.slots[slot].expected[0] & !slice.first_taken;
    take_second := slice.slots[slot].expected[1];

    if take_first & take_second & Pair(slot) then
      d.consume := true;
      if Extend(slot, 0) then
        d.load := LOAD_EXTEND_SECOND;
        d.grow := 2;
      else
        d.need_issue := slice.burst.valid;
        d.load       := LOAD_NEW_PAIR;
      endif;

    elsif take_first & take_second then
      d.need_issue := true;
      if Extend(slot, 0) then
        d.consume := true;
        d.send    := SEND_OPEN_FIRST;
        d.load    := LOAD_NEW_SECOND;
      elsif !slice.burst.valid then
        d.consume := true;
        d.send    := SEND_FIRST;
        d.load    := LOAD_NEW_SECOND;
      else
        d.split   := true;
        d.load    := LOAD_NEW_FIRST;
      endif;

    elsif take_first then
      d.consume := true;
      if Extend(slot, 0) then
        d.load := LOAD_EXTEND_FIRST;
        d.grow := 1;
      else
        d.need_issue := slice.burst.valid;
        d.load       := LOAD_NEW_FIRST;
      endif;

    elsif take_second then
      d.consume := true;
      if Extend(slot, 1) then
        d.load := LOAD_EXTEND_SECOND;
        d.grow := 1;
      else
        d.need_issue := slice.burst.valid;
        d.load       := LOAD_NEW_SECOND;
      endif;

    else
      error "word without elements at the merge";
    endif;
  endif;

  d.proceed := !d.need_issue | IssueRoom();
  d.issue   := d.need_issue & IssueRoom();
  d.pop     := d.consume & d.proceed;
end;

-- An odd index sits in the high half of its beat, so a burst that starts
-- there has its first beat begin one slot half earlier.
function NewFirst(slot : slot_t) : burst_r;
var
  burst : burst_r;
begin
  burst.valid      := true;
  burst.open       := FirstOpen(slot);
  burst.first_low  := slice.slots[slot].index[0];
  burst.last_low   := slice.slots[slot].index[0];
  burst.low_slot   := slot;
  burst.high_slot  := Parity(burst.first_low, 0) = 1 ? Before(slot) : slot;
  burst.swap       := Parity(burst.first_low, 0) = 1;
  burst.first_slot := slot;
  burst.first_half := 0;
  burst.count      := 1;
  return burst;
end;

function NewSecond(slot : slot_t) : burst_r;
var
  burst : burst_r;
begin
  burst.valid      := true;
  burst.open       := SecondOpen(slot);
  burst.first_low  := slice.slots[slot].index[1];
  burst.last_low   := slice.slots[slot].index[1];
  burst.low_slot   := Parity(burst.first_low, 1) = 1 ? slot : After(slot);
  burst.high_slot  := slot;
  burst.swap       := Parity(burst.first_low, 1) = 0;
  burst.first_slot := slot;
  burst.first_half := 1;
  burst.count      := 1;
  return burst;
end;

function NewPair(slot : slot_t) : burst_r;
var
  burst : burst_r;
begin
  burst          := NewFirst(slot);
  burst.open     := SecondOpen(slot);
  burst.last_low := slice.slots[slot].index[1];
  burst.count    := 2;
  return burst;
end;

-- ---- Model checks on elements -----------------------------------------------

function Adjacent(burst : burst_r; slot : slot_t; half : half_t) : boolean;
begin
  return (2 * burst.first_slot + burst.first_half + burst.count) % (2 * SLOTS)
         = 2 * slot + half;
end;

-- An element whose index follows the one before it must join that element's
-- burst, so that a run inside a line is never split.
procedure Starts(slot : slot_t; half : half_t);
begin
  if slice.slots[slot].same_line[half] then
    error "run split over two requests";
  endif;
end;

procedure Joins(burst : burst_r; slot : slot_t; half : half_t);
begin
  if !Adjacent(burst, slot, half) then
    error "burst extended by an element that does not follow it";
  endif;
end;

function NextPresent(burst : burst_r) : boolean;
var
  offset : 0..2*ELEMENTS;
begin
  offset := burst.first_half + burst.count;
  if burst.first_slot % WORDS + offset / 2 >= WORDS then
    return false;
  endif;
  return slice.slots[(burst.first_slot + offset / 2) % SLOTS].expected[offset % 2];
end;

-- ---- Issue ------------------------------------------------------------------

procedure Issue(var next : slice_t; burst : burst_r);
var
  tag    : tag_t;
  offset : 0..2*ELEMENTS;
  slot   : slot_t;
  half   : half_t;
begin
  if !slice.free_valid | slice.tracker[slice.free_tag].valid then
    error "burst issued without a free tag";
  endif;
  tag := slice.free_tag;

  if burst.last_low < burst.first_low
     | burst.last_low - burst.first_low + 1 != burst.count then
    error "burst length disagrees with its indices";
  endif;

  for j : 0..ELEMENTS-1 do
    if j < burst.count then
      offset := burst.first_half + j;
      slot   := (burst.first_slot + offset / 2) % SLOTS;
      half   := offset % 2;
      if burst.first_slot % WORDS + offset / 2 >= WORDS then
        error "burst crosses a group";
      endif;
      if !slice.slots[slot].expected[half] then
        error "burst holds an absent element";
      endif;
      if !isundefined(slice.slots[slot].owner[half]) then
        error "element issued twice";
      endif;
      if slice.slots[slot].index[half] != burst.first_low + j then
        error "burst holds an element of another index";
      endif;
      next.slots[slot].owner[half] := tag;
    endif;
  endfor;

  next.tracker[tag].valid       := true;
  next.tracker[tag].outstanding := false;
  next.tracker[tag].low_slot    := burst.low_slot;
  next.tracker[tag].high_slot   := burst.high_slot;
  next.tracker[tag].swap        := burst.swap;
  next.tracker[tag].beats       := burst.last_low / 2 - burst.first_low / 2;
  next.tracker[tag].first       := true;
  next.tracker[tag].first_odd   := burst.first_low % 2 = 1;
  next.tracker[tag].last_even   := burst.last_low % 2 = 0;

  next.request_queue[next.requests].tag    := tag;
  next.request_queue[next.requests].beat   := burst.first_low / 2;
  next.request_queue[next.requests].length := next.tracker[tag].beats;
  next.requests := next.requests + 1;
end;

-- ---- Value return -----------------------------------------------------------

procedure Place(var next    : slice_t;
                var written : flags_t;
                tag         : tag_t;
                slot        : slot_t;
                half        : half_t;
                value       : low_t);
begin
  if !slice.slots[slot].allocated then
    error "beat written to a free slot";
  endif;
  if !slice.slots[slot].expected[half] then
    error "beat written to a half with no element";
  endif;
  if slice.slots[slot].arrived[half] then
    error "element written twice";
  endif;
  if slice.slots[slot].owner[half] != tag
     | slice.slots[slot].index[half] != value then
    error "value written to the wrong slot half";
  endif;

  next.slots[slot].arrived[half] := true;
  undefine next.slots[slot].owner[half];
  undefine next.slots[slot].index[half];
  written[slot] := true;
end;

-- Position 0 of the first beat is unused when the burst starts at an odd
-- index, and position 1 of the last beat when it ends at an even one. A
-- swapped entry sends position 1 to the low half.
procedure Write(var next : slice_t; var written : flags_t; var retired : boolean);
var
  tag    : tag_t;
  entry  : entry_r;
  used   : array [half_t] of boolean;
  base   : low_t;
begin
  tag   := slice.beat_in.tag;
  entry := slice.tracker[tag];
  if !entry.outstanding then
    error "beat for a tag that is not outstanding";
  endif;

  used[0] := !(entry.first & entry.first_odd);
  used[1] := !(entry.beats = 0 & entry.last_even);
  base    := 2 * slice.beat_in.beat;

  if entry.swap then
    if used[1] then
      Place(next, written, tag, entry.low_slot, 0, base + 1);
    endif;
    if used[0] then
      Place(next, written, tag, entry.high_slot, 1, base);
    endif;
  else
    if used[0] then
      Place(next, written, tag, entry.low_slot, 0, base);
    endif;
    if used[1] then
      Place(next, written, tag, entry.high_slot, 1, base + 1);
    endif;
  endif;

  retired := entry.beats = 0;
  if retired then
    FreeEntry(next.tracker[tag]);
  else
    next.tracker[tag].low_slot  := After(entry.low_slot);
    next.tracker[tag].high_slot := After(entry.high_slot);
    next.tracker[tag].beats     := entry.beats - 1;
    next.tracker[tag].first     := false;
  endif;
end;

-- The next free tag is found a cycle ahead, lowest first, leaving out the
-- tag on offer. With none free, a tag whose last beat is written is offered
-- at the edge that frees its entry.
procedure OfferTag(var next : slice_t; allocate : boolean; retired : boolean);
var
  found : boolean;
begin
  if allocate | !slice.free_valid then
    found := false;
    for t : tag_t do
      if !found & !slice.tracker[t].valid
         & !(slice.free_valid & slice.free_tag = t) then
        found         := true;
        next.free_tag := t;
      endif;
    endfor;

    if found then
      next.free_valid := true;
    elsif retired then
      next.free_valid := true;
      next.free_tag   := slice.beat_in.tag;
    else
      next.free_valid := false;
      undefine next.free_tag;
    endif;
  endif;
end;

-- ---- Drain ------------------------------------------------------------------

function Complete(slot : slot_r) : boolean;
begin
  return slot.arrived[0] & slot.arrived[1];
end;

-- Moves the drain on to the next group by renumbering every slot reference.
procedure Rotate(var next : slice_t);
var
  old : slice_t;
begin
  old := next;
  for s : slot_t do
    next.slots[s] := old.slots[(s + WORDS) % SLOTS];
  endfor;
  next.value_group := old.value_group - 1;
  if old.fetch_valid then
    next.fetch_slot := (old.fetch_slot + SLOTS - WORDS) % SLOTS;
  endif;
  for i : 0..WORD_QUEUE-1 do
    if i < old.waiting then
      next.queue[i] := (old.queue[i] + SLOTS - WORDS) % SLOTS;
    endif;
  endfor;
  if old.word_valid then
    next.word_slot := (old.word_slot + SLOTS - WORDS) % SLOTS;
  endif;
  if old.burst.valid then
    next.burst.low_slot   := (old.burst.low_slot + SLOTS - WORDS) % SLOTS;
    next.burst.high_slot  := (old.burst.high_slot + SLOTS - WORDS) % SLOTS;
    next.burst.first_slot := (old.burst.first_slot + SLOTS - WORDS) % SLOTS;
  endif;
  for t : tag_t do
    if old.tracker[t].valid then
      next.tracker[t].low_slot  := (old.tracker[t].low_slot + SLOTS - WORDS) % SLOTS;
      next.tracker[t].high_slot := (old.tracker[t].high_slot + SLOTS - WORDS) % SLOTS;
    endif;
  endfor;
end;

function Idle() : boolean;
begin
  return slice.value_group = 0
         & slice.expand_word = 0
         & !slice.fetch_valid
         & !slice.word_valid
         & !slice.burst.valid
         & slice.requests = 0
         & !slice.request_valid
         & !slice.beat_in.valid
         & forall t : tag_t do !slice.tracker[t].valid endforall;
end;

-- ---- Start ------------------------------------------------------------------

ruleset start : element_t do
startstate
begin
  undefine slice;
  undefine memory;

  for s : slot_t do
    FreeSlot(slice.slots[s]);
  endfor;
  slice.drain := 0;
  for p : position_t do
    slice.head_credits[p] := HEAD_DEPTH;
  endfor;

  slice.value_group   := 0;
  slice.expand_word   := 0;
  slice.ended         := false;
  slice.start         := start;
  slice.fetch_valid   := false;
  slice.waiting       := 0;
  slice.word_valid    := false;
  slice.first_taken   := false;

  CloseBurst(slice.burst);
  slice.requests      := 0;
  slice.request_valid := false;
  slice.sent          := false;
  for t : tag_t do
    FreeEntry(slice.tracker[t]);
    FreePending(memory.pending[t]);
  endfor;
  slice.free_valid    := false;

  EmptyReturn(slice.beat_in);
  slice.credit   := false;
  memory.credits := RETURN_DEPTH;
end;
endruleset;

-- ---- Clock cycle ------------------------------------------------------------

-- One clock edge of the slice and its far end. The environment of a cycle is
-- the index word read (if any), request ready, a value beat for one tag
-- (ENTRIES for none) and one head credit (WORDS for none).
procedure Cycle(step   : boolean;
                read   : read_r;
                ready  : boolean;
                source : 0..ENTRIES;
                credit : 0..WORDS);
var
  next      : slice_t;
  far       : memory_t;
  d         : decision_r;
  issued    : burst_r;
  written   : flags_t;
  retired   : boolean;
  transfer  : boolean;
  take      : boolean;
  waiting   : boolean;
  head_load : boolean;
  push      : boolean;
  pop       : boolean;
  slot      : slot_t;
  base      : slot_t;
  drained   : boolean;
begin
  next := slice;
  far  := memory;
  for s : slot_t do
    written[s] := false;
  endfor;
  retired := false;

  -- request port
  transfer := slice.request_valid & ready;
  if transfer then
    if memory.pending[slice.request.tag].busy then
      error "request for a tag that the memory still holds";
    endif;
    if slice.request.beat + slice.request.length >= LINE_VALUES / 2 then
      error "request crosses a line";
    endif;
    far.pending[slice.request.tag].busy := true;
    far.pending[slice.request.tag].next := slice.request.beat;
    far.pending[slice.request.tag].last := slice.request.beat + slice.request.length;
  endif;

  take := slice.requests != 0 & (!slice.request_valid | ready);
  next.request_valid := take | (slice.request_valid & !ready);
  if take then
    next.request := slice.request_queue[0];
    undefine next.request_queue;
    for i : 0..REQUEST_QUEUE-2 do
      if i + 1 < slice.requests then
        next.request_queue[i] := slice.request_queue[i + 1];
      endif;
    endfor;
    next.requests := slice.requests - 1;
  elsif !next.request_valid then
    undefine next.request;
  endif;

  next.sent := transfer;
  if transfer then
    next.sent_tag := slice.request.tag;
  else
    undefine next.sent_tag;
  endif;
  if slice.sent then
    next.tracker[slice.sent_tag].outstanding := true;
  endif;

  -- value beat from the far end
  if source < ENTRIES then
    next.beat_in.valid := true;
    next.beat_in.tag   := source;
    next.beat_in.beat  := memory.pending[source].next;
    far.credits        := far.credits - 1;
    if memory.pending[source].next = memory.pending[source].last then
      FreePending(far.pending[source]);
    else
      far.pending[source].next := memory.pending[source].next + 1;
    endif;
  else
    EmptyReturn(next.beat_in);
  endif;

  -- return credits
  next.credit := source < ENTRIES;
  if slice.credit then
    if far.credits = RETURN_DEPTH then
      error "credit beyond the return depth";
    endif;
    far.credits := far.credits + 1;
  endif;

  -- tag lookup and slot writes
  if slice.beat_in.valid then
    Write(next, written, retired);
  endif;

  -- run merge and issue
  Decide(d);
  if d.issue then
    if d.send = SEND_OPEN_FIRST then
      Joins(slice.burst, slice.word_slot, 0);
      issued          := slice.burst;
      issued.last_low := slice.slots[slice.word_slot].index[0];
      issued.count    := slice.burst.count + 1;
    elsif d.send = SEND_FIRST then
      Starts(slice.word_slot, 0);
      issued := NewFirst(slice.word_slot);
    else
      issued := slice.burst;
    endif;
    Issue(next, issued);
  endif;
  OfferTag(next, d.issue, retired);

  if d.proceed then
    next.first_taken := d.split;
    if slice.word_valid then
      slot := slice.word_slot;
    endif;
    switch d.load
    case LOAD_CLEAR:
      CloseBurst(next.burst);
    case LOAD_EXTEND_FIRST:
      Joins(slice.burst, slot, 0);
      next.burst.open     := FirstOpen(slot);
      next.burst.last_low := slice.slots[slot].index[0];
      next.burst.count    := slice.burst.count + 1;
    case LOAD_EXTEND_SECOND:
      Joins(slice.burst, slot, 2 - d.grow);
      next.burst.open     := SecondOpen(slot);
      next.burst.last_low := slice.slots[slot].index[1];
      next.burst.count    := slice.burst.count + d.grow;
    case LOAD_NEW_FIRST:
      Starts(slot, 0);
      next.burst := NewFirst(slot);
    case LOAD_NEW_SECOND:
      Starts(slot, 1);
      next.burst := NewSecond(slot);
    case LOAD_NEW_PAIR:
      Starts(slot, 0);
      next.burst := NewPair(slot);
    endswitch;
  endif;

  -- word queue and its head register
  waiting   := slice.waiting != 0;
  head_load := (!slice.word_valid | d.pop) & (waiting | slice.fetch_valid);
  push      := slice.fetch_valid & (waiting | !head_load);
  pop       := head_load & waiting;

  if d.pop then
    undefine next.slots[slice.word_slot].same_line;
  endif;
  next.word_valid := head_load | (slice.word_valid & !d.pop);
  if head_load then
    next.word_slot := waiting ? slice.queue[0] : slice.fetch_slot;
  elsif !next.word_valid then
    undefine next.word_slot;
  endif;

  if pop then
    undefine next.queue;
    for i : 0..WORD_QUEUE-2 do
      if i + 1 < slice.waiting then
        next.queue[i] := slice.queue[i + 1];
      endif;
    endfor;
    next.waiting := slice.waiting - 1;
  endif;
  if push then
    if next.waiting = WORD_QUEUE then
      error "word queue overflow";
    endif;
    next.queue[next.waiting] := slice.fetch_slot;
    next.waiting := next.waiting + 1;
  endif;

  -- drain
  slot := slice.drain;
  if DRAIN_BYPASS = 1 then
    drained := slice.value_group != 0 & slice.head_credits[slice.drain] > 0
               & Complete(next.slots[slot]);
  else
    drained := slice.value_group != 0 & slice.head_credits[slice.drain] > 0
               & Complete(slice.slots[slot]);
  endif;
  if drained then
    if written[slot] then
      error "slot read in the cycle it is written";
    endif;
    if !slice.slots[slot].allocated | !Complete(slice.slots[slot]) then
      error "slot read before its elements are in";
    endif;
    FreeSlot(next.slots[slot]);
    next.head_credits[slice.drain] := slice.head_credits[slice.drain] - 1;
  endif;

  -- head credit from the top
  if credit < WORDS then
    next.head_credits[credit] := next.head_credits[credit] + 1;
  endif;

  -- expansion reads the next index word

  next.fetch_valid := false;
  undefine next.fetch_slot;
  if step then
    base := (slice.value_group % GROUPS) * WORDS;
    slot := base + slice.expand_word;

    -- a group takes its slots when its first word is read
    if slice.expand_word = 0 then
      for w : position_t do
        if slice.slots[base + w].allocated then
          error "slot reallocated before drained";
        endif;
        FreeSlot(next.slots[base + w]);
        next.slots[base + w].allocated := true;
        for h : half_t do
          next.slots[base + w].expected[h] := read.first <= 2 * w + h & 2 * w + h <= read.last;
          next.slots[base + w].arrived[h]  := !next.slots[base + w].expected[h];
        endfor;
      endfor;
      next.ended := read.final;
      undefine next.start;
    endif;

    if WordNeeded(read) then
      next.fetch_valid := true;
      next.fetch_slot  := slot;
      if Present(read, 0) then
        next.slots[slot].index[0]     := FirstIndex(read);
        next.slots[slot].same_line[0] := read.kind[0] = FOLLOWS;
      endif;
      if Present(read, 1) then
        next.slots[slot].index[1]     := SecondIndex(read);
        next.slots[slot].same_line[1] := read.kind[1] = FOLLOWS;
      endif;
    endif;

    if slice.expand_word != WORDS - 1 & Present(read, 1)
       & SecondIndex(read) != LINE_VALUES - 1 then
      next.tail := SecondIndex(read);
    else
      undefine next.tail;
    endif;

    if slice.expand_word = WORDS - 1 then
      next.expand_word := 0;
      next.value_group := slice.value_group + 1;
    else
      next.expand_word := slice.expand_word + 1;
    endif;
  endif;

  if drained then
    if slice.drain = WORDS - 1 then
      next.drain := 0;
      Rotate(next);
    else
      next.drain := slice.drain + 1;
    endif;
  endif;

  slice  := next;
  memory := far;
end;

function Environment(ready : boolean; source : 0..ENTRIES; credit : 0..WORDS) : boolean;
begin
  return (ready -> slice.request_valid)
         & (source < ENTRIES -> memory.pending[source].busy & memory.credits > 0)
         & (credit < WORDS -> slice.head_credits[credit] < HEAD_DEPTH);
end;

ruleset ready  : boolean;
        source : 0..ENTRIES;
        credit : 0..WORDS
do
  rule "clock"
    Environment(ready, source, credit)
  ==>
  var
    read : read_r;
  begin
    undefine read;
    Cycle(false, read, ready, source, credit);
  end;

  -- last is the element at which the descriptor ends in this group, or
  -- ELEMENTS when it goes on
  ruleset last  : 0..ELEMENTS;
          kind0 : 0..KINDS-2;
          kind1 : kind_t
  do
    rule "clock, first word of a group"
      slice.expand_word = 0 & !slice.ended & slice.value_group != GROUPS
      & (last = ELEMENTS | isundefined(slice.start) | slice.start <= last)
      & Environment(ready, source, credit)
      & Readable(FirstWord(last, kind0, kind1))
    ==>
    begin
      Cycle(true, FirstWord(last, kind0, kind1), ready, source, credit);
    end;
  endruleset;

  ruleset kind0 : kind_t;
          kind1 : kind_t
  do
    rule "clock, next word"
      slice.expand_word != 0
      & Environment(ready, source, credit)
      & Readable(NextWord(kind0, kind1))
    ==>
    begin
      Cycle(true, NextWord(kind0, kind1), ready, source, credit);
    end;
  endruleset;
endruleset;

-- A new descriptor can start once the slice is idle. Its first group starts
-- at any element.
ruleset start : element_t do
  rule "next descriptor"
    slice.ended & Idle()
  ==>
  begin
    slice.ended := false;
    slice.start := start;
  end;
endruleset;

-- ---- Properties -------------------------------------------------------------

invariant "return credits balance"
  memory.credits + (slice.credit ? 1 : 0) = RETURN_DEPTH;

invariant "allocated slots run from the drain to the expansion"
  forall s : slot_t do
    slice.slots[s].allocated
    = (s / WORDS = 0
       ? s >= slice.drain & (slice.value_group > 0 | slice.expand_word > 0)
       : s / WORDS < slice.value_group
         | (s / WORDS = slice.value_group & slice.expand_word > 0))
  endforall;

-- ---- Cases that must be reached ---------------------------------------------

cover "every tag outstanding"
  forall t : tag_t do slice.tracker[t].outstanding endforall;

cover "request of three beats"
  slice.request_valid & slice.request.length = 2;

cover "index parity differs from the slot half"
  exists t : tag_t do slice.tracker[t].valid & slice.tracker[t].swap endexists;

cover "one slot waits on two requests"
  exists s : slot_t do
    slice.slots[s].allocated
    & (forall h : half_t do !isundefined(slice.slots[s].owner[h]) endforall)
    & slice.slots[s].owner[0] != slice.slots[s].owner[1]
  endexists;

cover "open burst waits for the next word"
  slice.burst.valid & slice.burst.open & !slice.word_valid;

cover "word split over two requests"
  slice.first_taken;

cover "run closed at the end of its line"
  slice.burst.valid & slice.burst.last_low = LINE_VALUES - 1
  & NextPresent(slice.burst);

cover "word waits for a tag"
  slice.word_valid & slice.burst.valid & !slice.free_valid;

cover "group waits for the drain"
  slice.expand_word = 0 & slice.value_group = GROUPS;

cover "complete slot waits for a head credit"
  slice.value_group != 0 & Complete(slice.slots[slice.drain])
  & slice.head_credits[slice.drain] = 0;

cover "slice idle at the end of a descriptor"
  slice.ended & Idle();
