-- =============================================================================
-- sgu_messages.m
-- Value port tags, credits and core reset
-- =============================================================================

-- ---- Sizes and switches -----------------------------------------------------

const
  TAGS          : 3;
  RETURN_DEPTH  : 4;
  MAX_BEATS     : 4;
  CORE_RESETS   : 1;

  -- 0 as specified: the far end leaves reset with RETURN_DEPTH credits and
  --   the slice grants only for beats taken.
  -- 1 the slice also grants RETURN_DEPTH credits after reset.
  -- 2 the slice grants RETURN_DEPTH credits after reset and the far end
  --   leaves reset with none.
  CREDIT_SCHEME : 0;

-- ---- Types ------------------------------------------------------------------

type
  tag_t        : 0..TAGS-1;
  length_t     : 1..MAX_BEATS;
  count_t      : 0..MAX_BEATS;
  index_t      : 0..MAX_BEATS-1;
  credit_t     : 0..RETURN_DEPTH;
  fill_t       : 0..RETURN_DEPTH;
  place_t      : 0..RETURN_DEPTH-1;
  wire_t       : 0..2*RETURN_DEPTH;
  generation_t : 0..1;
  phase_t      : enum { IN_RESET, RUNNING };

  -- generation tells one use of a tag from the next, in the model only
  entry_t : record
    busy       : boolean;
    generation : generation_t;
    length     : length_t;
    count      : count_t;
  end;

  request_t : record
    valid      : boolean;
    tag        : tag_t;
    generation : generation_t;
    length     : length_t;
  end;

  beat_t : record
    tag        : tag_t;
    generation : generation_t;
    index      : index_t;
  end;

-- ---- State ------------------------------------------------------------------

var
  reset_asserted : boolean;
  resets_left    : 0..CORE_RESETS;

  -- slice
  slice_phase    : phase_t;
  tracker        : array [tag_t] of entry_t;
  request        : request_t;
  grants         : credit_t;

  -- far end
  memory_phase   : phase_t;
  pending        : array [tag_t] of entry_t;
  credits        : credit_t;

  -- wires
  returns        : array [place_t] of beat_t;
  return_fill    : fill_t;
  credit_wire    : wire_t;

-- ---- Helpers ----------------------------------------------------------------

procedure ClearRequest();
begin
  undefine request;
  request.valid := false;
end;

procedure ClearEntry(var entry : entry_t);
begin
  entry.busy := false;
  undefine entry.length;
  undefine entry.count;
end;

procedure PopReturn();
begin
  for i : place_t do
    if i + 1 < return_fill then
      returns[i] := returns[i + 1];
    endif;
  endfor;
  return_fill := return_fill - 1;
  undefine returns[return_fill];
end;

function InFlight(t : tag_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : place_t do
    if i < return_fill then
      if returns[i].tag = t then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function Quiet() : boolean;
begin
  return slice_phase = RUNNING & memory_phase = RUNNING & !reset_asserted;
end;

-- ---- Start ------------------------------------------------------------------

-- Power-up: rst_n has just risen and each end leaves reset on its own.
startstate
begin
  reset_asserted := false;
  resets_left    := CORE_RESETS;
  slice_phase    := IN_RESET;
  memory_phase   := IN_RESET;
  grants         := 0;
  credits        := 0;
  return_fill    := 0;
  credit_wire    := 0;
  ClearRequest();
  for t : tag_t do
    ClearEntry(tracker[t]);
    tracker[t].generation := 0;
    ClearEntry(pending[t]);
    undefine pending[t].generation;
  endfor;
  undefine returns;
end;

-- ---- Slice ------------------------------------------------------------------

ruleset t : tag_t; n : length_t do
  rule "slice issues request"
    slice_phase = RUNNING & !request.valid & !tracker[t].busy
  ==>
  begin
    tracker[t].busy       := true;
    tracker[t].generation := 1 - tracker[t].generation;
    tracker[t].length     := n;
    tracker[t].count      := 0;

    request.valid      := true;
    request.tag        := t;
    request.generation := tracker[t].generation;
    request.length     := n;
  end;
endruleset;

rule "slice takes beat"
  slice_phase = RUNNING & return_fill > 0
==>
var beat : beat_t;
begin
  beat := returns[0];
  PopReturn();

  if !tracker[beat.tag].busy then
    error "beat for a tag that is not outstanding";
  endif;
  if tracker[beat.tag].generation != beat.generation then
    error "beat from an earlier use of the tag";
  endif;
  if tracker[beat.tag].count != beat.index then
    error "beat out of address order";
  endif;

  tracker[beat.tag].count := tracker[beat.tag].count + 1;
  if tracker[beat.tag].count = tracker[beat.tag].length then
    ClearEntry(tracker[beat.tag]);
  endif;

  credit_wire := credit_wire + 1;
end;

rule "slice grants initial credit"
  slice_phase = RUNNING & grants > 0
==>
begin
  grants      := grants - 1;
  credit_wire := credit_wire + 1;
end;

rule "slice in reset drops beat"
  slice_phase = IN_RESET & return_fill > 0
==>
begin
  PopReturn();
end;

-- ---- Far end ----------------------------------------------------------------

rule "memory accepts request"
  slice_phase = RUNNING & memory_phase = RUNNING & request.valid
==>
begin
  if pending[request.tag].busy then
    error "request for a tag that the memory still holds";
  endif;

  pending[request.tag].busy       := true;
  pending[request.tag].generation := request.generation;
  pending[request.tag].length     := request.length;
  pending[request.tag].count      := 0;
  ClearRequest();
end;

-- Beats of several tags interleave freely, and the beats of one tag go out
-- in address order.
ruleset t : tag_t do
  rule "memory returns beat"
    memory_phase = RUNNING & pending[t].busy & credits > 0
  ==>
  begin
    if return_fill = RETURN_DEPTH then
      error "return buffer overflow";
    endif;

    returns[return_fill].tag        := t;
    returns[return_fill].generation := pending[t].generation;
    returns[return_fill].index      := pending[t].count;
    return_fill := return_fill + 1;
    credits     := credits - 1;

    pending[t].count := pending[t].count + 1;
    if pending[t].count = pending[t].length then
      ClearEntry(pending[t]);
      undefine pending[t].generation;
    endif;
  end;
endruleset;

rule "memory takes credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if memory_phase = RUNNING then
    if credits = RETURN_DEPTH then
      error "credit beyond the return buffer depth";
    endif;
    credits := credits + 1;
  endif;
end;

-- ---- Core reset -------------------------------------------------------------

rule "core reset asserted"
  !reset_asserted & resets_left > 0 & slice_phase = RUNNING & memory_phase = RUNNING
==>
begin
  reset_asserted := true;
  resets_left    := resets_left - 1;
end;

rule "slice enters reset"
  reset_asserted & slice_phase = RUNNING
==>
begin
  slice_phase := IN_RESET;
  grants      := 0;
  ClearRequest();
  for t : tag_t do
    ClearEntry(tracker[t]);
  endfor;
end;

rule "memory enters reset"
  reset_asserted & memory_phase = RUNNING
==>
begin
  memory_phase := IN_RESET;
  credits      := 0;
  for t : tag_t do
    ClearEntry(pending[t]);
    undefine pending[t].generation;
  endfor;
end;

-- Release waits for empty wires, because rst_n stays low for at least eight
-- cycles and every wire here is one register deep.
rule "core reset released"
  reset_asserted & slice_phase = IN_RESET & memory_phase = IN_RESET
  & return_fill = 0 & credit_wire = 0
==>
begin
  reset_asserted := false;
end;

rule "slice leaves reset"
  !reset_asserted & slice_phase = IN_RESET
==>
begin
  slice_phase := RUNNING;
  if CREDIT_SCHEME != 0 then
    grants := RETURN_DEPTH;
  endif;
end;

rule "memory leaves reset"
  !reset_asserted & memory_phase = IN_RESET
==>
begin
  memory_phase := RUNNING;
  if CREDIT_SCHEME = 2 then
    credits := 0;
  else
    credits := RETURN_DEPTH;
  endif;
end;

-- ---- Properties -------------------------------------------------------------

invariant "credits balance the return buffer"
  Quiet() & grants = 0
  -> credits + return_fill + credit_wire = RETURN_DEPTH;

invariant "a tag has one owner"
  Quiet()
  -> forall t : tag_t do
       (request.valid & request.tag = t -> !pending[t].busy)
       & (pending[t].busy -> tracker[t].busy & tracker[t].generation = pending[t].generation)
       & (InFlight(t) > 0 -> tracker[t].busy)
     endforall;

invariant "every beat is accounted for"
  Quiet()
  -> forall t : tag_t do
       tracker[t].busy
       -> (pending[t].busy
             -> tracker[t].count + InFlight(t) = pending[t].count)
          & (!pending[t].busy & !(request.valid & request.tag = t)
             -> tracker[t].count + InFlight(t) = tracker[t].length)
     endforall;

liveness "every request completes"
  forall t : tag_t do !tracker[t].busy endforall;

-- ---- Cases that must be reached ---------------------------------------------

cover "every tag outstanding"
  forall t : tag_t do tracker[t].busy endforall;

cover "return buffer full"
  return_fill = RETURN_DEPTH;

cover "beats of two tags interleaved"
  return_fill >= 3
  & returns[0].tag = returns[2].tag & returns[0].tag != returns[1].tag;

cover "tag used a second time"
  exists t : tag_t do tracker[t].busy & tracker[t].generation = 0 endexists;

cover "request waits for the far end to leave reset"
  request.valid & slice_phase = RUNNING & memory_phase = IN_RESET;

cover "beat dropped by a slice in reset"
  slice_phase = IN_RESET & return_fill > 0;
