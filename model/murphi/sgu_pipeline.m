-- =============================================================================
-- sgu_pipeline.m
-- Slice issue, tracker, value buffer and drain by cycle
-- =============================================================================

-- ---- Sizes and switches -----------------------------------------------------

const
  ENTRIES         : 2;
  SLOTS           : 3;
  POSITIONS       : 2;
  HEAD_DEPTH      : 1;
  RETURN_DEPTH    : 2;
  LINE_VALUES     : 8;

  -- Each switch set to 1 breaks one rule on purpose.
  NO_ADDRESS_BIT3 : 0;    -- entry takes the index parity from the slot half
  BURST_WAITS     : 0;    -- open burst waits for the next word
  DRAIN_BYPASS    : 0;    -- drain sees the arrived bits of this cycle's write

  -- Index of an element against the one before it. A fresh index starts a
  -- run at the first or the second value of a line.
  ABSENT          : 0;
  FOLLOWS         : 1;
  EVEN_START      : 2;
  ODD_START       : 3;
  KINDS           : 4;

-- ---- Types ------------------------------------------------------------------

type
  slot_t     : 0..SLOTS-1;
  half_t     : 0..1;
  tag_t      : 0..ENTRIES-1;
  index_t    : 0..LINE_VALUES-1;
  beat_t     : 0..LINE_VALUES/2-1;
  beats_t    : 1..LINE_VALUES/2;
  taken_t    : 0..LINE_VALUES/2;
  size_t     : 1..2*SLOTS;
  position_t : 0..POSITIONS-1;
  head_t     : 0..HEAD_DEPTH;
  credit_t   : 0..RETURN_DEPTH;
  kind_t     : 0..KINDS-1;
  word_t     : 0..KINDS*KINDS;
  flags_t    : array [slot_t] of boolean;

  -- owner and index exist only in the model and are dropped once the
  -- element has arrived
  slot_r : record
    allocated : boolean;
    expected  : array [half_t] of boolean;
    arrived   : array [half_t] of boolean;
    owner     : array [half_t] of tag_t;
    index     : array [half_t] of index_t;
  end;

  word_r : record
    valid     : boolean;
    slot      : slot_t;
    taken     : half_t;
    present   : array [half_t] of boolean;
    follows   : array [half_t] of boolean;
  end;

  burst_r : record
    open        : boolean;
    first_slot  : slot_t;
    first_half  : half_t;
    first_index : index_t;
    count       : size_t;
  end;

  request_r : record
    valid     : boolean;
    tag       : tag_t;
    beat      : beat_t;
    beats     : beats_t;
  end;

  entry_r : record
    busy       : boolean;
    first_slot : slot_t;
    first_half : half_t;
    parity     : half_t;
    count      : size_t;
    beats      : beats_t;
    taken      : taken_t;
  end;

  -- beat b carries the values at indices 2b and 2b + 1 of its tag's line
  return_r : record
    valid     : boolean;
    tag       : tag_t;
    beat      : beat_t;
  end;

  -- Slot numbers count from the drain pointer, and head[0] holds the
  -- credits of the drain slot's position, so rotations of the ring are
  -- stored once.
  slice_t : record
    slots     : array [slot_t] of slot_r;
    alloc     : slot_t;
    word      : word_r;
    burst     : burst_r;
    request   : request_r;
    tracker   : array [tag_t] of entry_r;
    beat_in   : return_r;
    credit    : boolean;
    head      : array [position_t] of head_t;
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
  slot.allocated := false;
end;

procedure EmptyWord(var word : word_r);
begin
  undefine word;
  word.valid := false;
end;

procedure CloseBurst(var burst : burst_r);
begin
  undefine burst;
  burst.open := false;
end;

procedure EmptyRequest(var request : request_r);
begin
  undefine request;
  request.valid := false;
end;

procedure FreeEntry(var entry : entry_r);
begin
  undefine entry;
  entry.busy := false;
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

-- ---- Index supply -----------------------------------------------------------

function Previous() : slot_t;
begin
  return (slice.alloc + SLOTS - 1) % SLOTS;
end;

-- An index can follow only a present element whose index is still held and
-- is not the last of its line.
function CanFollowPrevious() : boolean;
begin
  return slice.slots[Previous()].allocated
         & slice.slots[Previous()].expected[1]
         & !slice.slots[Previous()].arrived[1]
         & slice.slots[Previous()].index[1] < LINE_VALUES - 1;
end;

function FirstIndex(kind : kind_t) : index_t;
begin
  if kind = FOLLOWS then
    return slice.slots[Previous()].index[1] + 1;
  endif;
  return kind - EVEN_START;
end;

function SecondIndex(first : kind_t; second : kind_t) : index_t;
begin
  if second = FOLLOWS then
    return FirstIndex(first) + 1;
  endif;
  return second - EVEN_START;
end;

function WordLegal(first : kind_t; second : kind_t) : boolean;
begin
  if first = FOLLOWS & !CanFollowPrevious() then
    return false;
  endif;
  if second = FOLLOWS then
    if first = ABSENT then
      return false;
    endif;
    if FirstIndex(first) = LINE_VALUES - 1 then
      return false;
    endif;
  endif;
  return true;
end;

-- ---- Run merge and issue ----------------------------------------------------

function TagAvailable() : boolean;
begin
  return exists t : tag_t do !slice.tracker[t].busy endexists;
end;

function Adjacent(burst : burst_r; slot : slot_t; half : half_t) : boolean;
begin
  return (2 * burst.first_slot + burst.first_half + burst.count) % (2 * SLOTS)
         = 2 * slot + half;
end;

procedure Consume(var word : word_r);
begin
  if word.taken = 1 then
    EmptyWord(word);
  else
    word.taken := 1;
  endif;
end;

-- An open burst grows only by the element right after it, when that index
-- follows in the same line. Otherwise it is issued, at most one a cycle, and
-- the word stalls while a burst waits for a tag or the request register.
procedure Merge(ready      : boolean;
                var burst  : burst_r;
                var word   : word_r;
                var issued : boolean;
                var closed : burst_r);
var
  can_issue : boolean;
  stalled   : boolean;
  half      : half_t;
begin
  burst     := slice.burst;
  word      := slice.word;
  issued    := false;
  stalled   := false;
  can_issue := (!slice.request.valid | ready) & TagAvailable();
  undefine closed;

  if burst.open & !word.valid & BURST_WAITS = 0 & can_issue then
    closed := burst;
    issued := true;
    CloseBurst(burst);
  endif;

  for step : 0..2 do
    if word.valid & !stalled then
      half := word.taken;

      if burst.open & word.present[half] & word.follows[half]
         & Adjacent(burst, word.slot, half) then
        burst.count := burst.count + 1;
        Consume(word);

      elsif burst.open then
        if can_issue & !issued then
          closed := burst;
          issued := true;
          CloseBurst(burst);
        else
          stalled := true;
        endif;

      else
        if word.present[half] then
          burst.open        := true;
          burst.first_slot  := word.slot;
          burst.first_half  := half;
          burst.first_index := slice.slots[word.slot].index[half];
          burst.count       := 1;
        endif;
        Consume(word);
      endif;
    endif;
  endfor;
end;

function WordTaken(ready : boolean) : boolean;
var
  burst  : burst_r;
  word   : word_r;
  issued : boolean;
  closed : burst_r;
begin
  Merge(ready, burst, word, issued, closed);
  return !word.valid;
end;

-- The lowest free tag is used. Tags come from the state at the start of the
-- cycle, so a tag freed by this cycle's beat is reused a cycle later.
procedure Issue(var next : slice_t; burst : burst_r);
var
  tag    : tag_t;
  parity : half_t;
  offset : 0..4*SLOTS;
begin
  tag := ENTRIES - 1;
  for t : tag_t do
    if !slice.tracker[ENTRIES - 1 - t].busy then
      tag := ENTRIES - 1 - t;
    endif;
  endfor;
  parity := burst.first_index % 2;

  next.tracker[tag].busy       := true;
  next.tracker[tag].first_slot := burst.first_slot;
  next.tracker[tag].first_half := burst.first_half;
  next.tracker[tag].parity     := parity;
  next.tracker[tag].count      := burst.count;
  next.tracker[tag].beats      := (burst.count + parity + 1) / 2;
  next.tracker[tag].taken      := 0;

  next.request.valid := true;
  next.request.tag   := tag;
  next.request.beat  := burst.first_index / 2;
  next.request.beats := next.tracker[tag].beats;
  if next.request.beat + next.request.beats > LINE_VALUES / 2 then
    error "request crosses a line";
  endif;

  for j : 0..2*SLOTS-1 do
    if j < burst.count then
      offset := burst.first_half + j;
      next.slots[(burst.first_slot + offset / 2) % SLOTS].owner[offset % 2] := tag;
    endif;
  endfor;
end;

-- ---- Value return -----------------------------------------------------------

-- The first value of the request sits in beat half `parity`, so value v of
-- the request belongs to element v - parity of the entry.
procedure Write(var next : slice_t; var written : flags_t);
var
  entry  : entry_r;
  parity : half_t;
  tag    : tag_t;
  value  : -1..LINE_VALUES;
  offset : 0..4*SLOTS;
  slot   : slot_t;
  half   : half_t;
begin
  tag   := slice.beat_in.tag;
  entry := slice.tracker[tag];
  if !entry.busy then
    error "beat for a tag that is not outstanding";
  endif;

  if NO_ADDRESS_BIT3 = 1 then
    parity := entry.first_half;
  else
    parity := entry.parity;
  endif;

  for beat_half : half_t do
    value := 2 * entry.taken + beat_half - parity;
    if value >= 0 & value < entry.count then
      offset := entry.first_half + value;
      slot   := (entry.first_slot + offset / 2) % SLOTS;
      half   := offset % 2;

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
         | slice.slots[slot].index[half] != 2 * slice.beat_in.beat + beat_half then
        error "value written to the wrong slot half";
      endif;

      next.slots[slot].arrived[half] := true;
      undefine next.slots[slot].owner[half];
      undefine next.slots[slot].index[half];
      written[slot] := true;
    endif;
  endfor;

  next.tracker[tag].taken := entry.taken + 1;
  if entry.taken + 1 = entry.beats then
    FreeEntry(next.tracker[tag]);
  endif;
end;

-- ---- Drain ------------------------------------------------------------------

function Complete(slot : slot_r) : boolean;
begin
  return forall h : half_t do slot.expected[h] -> slot.arrived[h] endforall;
end;

-- Moves the drain pointer on by renumbering every slot reference.
procedure Rotate(var next : slice_t);
var
  old : slice_t;
begin
  old := next;
  for s : slot_t do
    next.slots[s] := old.slots[(s + 1) % SLOTS];
  endfor;
  for p : position_t do
    next.head[p] := old.head[(p + 1) % POSITIONS];
  endfor;
  next.alloc := (old.alloc + SLOTS - 1) % SLOTS;
  if old.word.valid then
    next.word.slot := (old.word.slot + SLOTS - 1) % SLOTS;
  endif;
  if old.burst.open then
    next.burst.first_slot := (old.burst.first_slot + SLOTS - 1) % SLOTS;
  endif;
  for t : tag_t do
    if old.tracker[t].busy then
      next.tracker[t].first_slot := (old.tracker[t].first_slot + SLOTS - 1) % SLOTS;
    endif;
  endfor;
end;

-- ---- Start ------------------------------------------------------------------

startstate
begin
  for s : slot_t do
    FreeSlot(slice.slots[s]);
  endfor;
  slice.alloc := 0;
  EmptyWord(slice.word);
  CloseBurst(slice.burst);
  EmptyRequest(slice.request);
  for t : tag_t do
    FreeEntry(slice.tracker[t]);
    FreePending(memory.pending[t]);
  endfor;
  EmptyReturn(slice.beat_in);
  slice.credit := false;
  for p : position_t do
    slice.head[p] := HEAD_DEPTH;
  endfor;
  memory.credits := RETURN_DEPTH;
end;

-- ---- Clock cycle ------------------------------------------------------------

-- The choices are the environment of one cycle: a word from the index
-- buffer (0 for none), request ready, a value beat for one tag (ENTRIES for
-- none) and one head credit (POSITIONS for none).
ruleset word   : word_t;
        ready  : boolean;
        source : 0..ENTRIES;
        credit : 0..POSITIONS
do
  rule "clock"
    (ready -> slice.request.valid)
    & (source < ENTRIES -> memory.pending[source].busy & memory.credits > 0)
    & (credit < POSITIONS -> slice.head[credit] < HEAD_DEPTH)
    & (word > 0 -> !slice.slots[slice.alloc].allocated
                   & WordLegal((word - 1) / KINDS, (word - 1) % KINDS)
                   & WordTaken(ready))
  ==>
  var
    next    : slice_t;
    far     : memory_t;
    written : flags_t;
    drained : boolean;
    burst   : burst_r;
    words   : word_r;
    issued  : boolean;
    closed  : burst_r;
    first   : kind_t;
    second  : kind_t;
    target  : slot_t;
  begin
    next := slice;
    far  := memory;
    for s : slot_t do
      written[s] := false;
    endfor;

    -- request port
    if ready then
      if memory.pending[slice.request.tag].busy then
        error "request for a tag that the memory still holds";
      endif;
      far.pending[slice.request.tag].busy := true;
      far.pending[slice.request.tag].next := slice.request.beat;
      far.pending[slice.request.tag].last := slice.request.beat + slice.request.beats - 1;
      EmptyRequest(next.request);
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

    -- beat write
    if slice.beat_in.valid then
      Write(next, written);
    endif;

    -- drain
    if DRAIN_BYPASS = 1 then
      drained := slice.slots[0].allocated & slice.head[0] > 0 & Complete(next.slots[0]);
    else
      drained := slice.slots[0].allocated & slice.head[0] > 0 & Complete(slice.slots[0]);
    endif;
    if drained then
      if written[0] then
        error "slot read in the cycle it is written";
      endif;
      if !Complete(slice.slots[0]) then
        error "slot read before its elements are in";
      endif;
      FreeSlot(next.slots[0]);
      next.head[0] := next.head[0] - 1;
    endif;

    -- head credit from the top
    if credit < POSITIONS then
      next.head[credit] := next.head[credit] + 1;
    endif;

    -- run merge and issue
    Merge(ready, burst, words, issued, closed);
    next.burst := burst;
    next.word  := words;
    if issued then
      Issue(next, closed);
    endif;

    -- expansion loads a word into the next free slot
    if word > 0 then
      first  := (word - 1) / KINDS;
      second := (word - 1) % KINDS;
      target := slice.alloc;
      if next.word.valid | slice.slots[target].allocated then
        error "slot reallocated before drained";
      endif;

      next.slots[target].allocated   := true;
      next.slots[target].expected[0] := first != ABSENT;
      next.slots[target].expected[1] := second != ABSENT;
      next.slots[target].arrived[0]  := false;
      next.slots[target].arrived[1]  := false;
      if first != ABSENT then
        next.slots[target].index[0] := FirstIndex(first);
      endif;
      if second != ABSENT then
        next.slots[target].index[1] := SecondIndex(first, second);
      endif;
      next.alloc := (target + 1) % SLOTS;

      next.word.valid      := true;
      next.word.slot       := target;
      next.word.taken      := 0;
      next.word.present[0] := first != ABSENT;
      next.word.present[1] := second != ABSENT;
      next.word.follows[0] := first = FOLLOWS;
      next.word.follows[1] := second = FOLLOWS;
    endif;

    if drained then
      Rotate(next);
    endif;

    slice  := next;
    memory := far;
  end;
endruleset;

-- ---- Properties -------------------------------------------------------------

invariant "return credits balance"
  memory.credits + (slice.credit ? 1 : 0) = RETURN_DEPTH;

invariant "allocated slots run from the drain pointer"
  forall s : slot_t do
    slice.slots[s].allocated
    = (slice.alloc = 0 ? slice.slots[0].allocated : s < slice.alloc)
  endforall;

-- ---- Cases that must be reached ---------------------------------------------

cover "every tag outstanding"
  forall t : tag_t do slice.tracker[t].busy endforall;

cover "request of four beats"
  exists t : tag_t do
    slice.tracker[t].busy & slice.tracker[t].beats = LINE_VALUES / 2
  endexists;

cover "index parity differs from the slot half"
  exists t : tag_t do
    slice.tracker[t].busy & slice.tracker[t].parity != slice.tracker[t].first_half
  endexists;

cover "one slot waits on two requests"
  exists s : slot_t do
    slice.slots[s].allocated
    & (forall h : half_t do
         slice.slots[s].expected[h] & !slice.slots[s].arrived[h]
         & !isundefined(slice.slots[s].owner[h])
       endforall)
    & slice.slots[s].owner[0] != slice.slots[s].owner[1]
  endexists;

cover "word waits for a tag"
  slice.word.valid & slice.burst.open & !TagAvailable();

cover "complete slot waits for a head credit"
  slice.slots[0].allocated & Complete(slice.slots[0]) & slice.head[0] = 0;
