-- The allocator's credit loop for one output, one core cycle per "clock" rule.
-- The link is UP throughout and its credits were loaded from a full buffer, so
-- INIT and DOWN are left to link.m. Packets have 1 or 2 flits. The neighbor has
-- 2 escape slots and 1 shared slot. Heads reach the neighbor, slots are freed
-- there and returns come back after arbitrary delays, at most one return of
-- each class a cycle. The transmit FIFO may stop reads for any number of cycles.

const
  ESC_SLOTS: 2;
  SH_SLOTS: 1;
  MAX_FLITS: 2;

type
  class_t: 0..1;
  grant_t: 0..2;
  slots_t: 0..2;
  offer_t: enum { NONE, ESC_ENTER, ESC_CONTINUE, SHARED };

var
  -- top
  grant_reg: grant_t;
  history: array[1..3] of grant_t;
  top_count: array[class_t] of slots_t;
  remaining: 0..MAX_FLITS;
  current: class_t;
  head_read: boolean;

  -- partition
  strobe_reg: grant_t;
  count: array[class_t] of slots_t;

  -- between the output and the neighbor
  in_transit: array[class_t] of slots_t;
  occupied: array[class_t] of slots_t;
  returning: array[class_t] of slots_t;

-- grant_t: 0 no grant, 1 escape, 2 shared
function capacity(c: class_t): slots_t;
begin
  if c = 0 then return ESC_SLOTS; else return SH_SLOTS; endif;
end;

function recent(c: class_t): 0..3;
var k: 0..3;
begin
  k := 0;
  for d: 1..3 do
    if history[d] = c + 1 then k := k + 1; endif;
  end;
  return k;
end;

-- packets granted whose head has not yet taken a slot at the neighbor
function unplaced(c: class_t): 0..3;
begin
  if remaining > 0 & current = c & !head_read then
    return in_transit[c] + 1;
  else
    return in_transit[c];
  endif;
end;

startstate
begin
  grant_reg := 0;
  strobe_reg := 0;
  for d: 1..3 do history[d] := 0; end;
  for c: class_t do
    count[c] := capacity(c);
    top_count[c] := capacity(c);
    in_transit[c] := 0;
    occupied[c] := 0;
    returning[c] := 0;
  end;
  remaining := 0;
  undefine current;
  head_read := false;
end;

ruleset offer: offer_t; flits: 1..MAX_FLITS; read: boolean; return_escape: boolean; return_shared: boolean do
  rule "clock"
    (offer != NONE | flits = 1)
    & (!return_escape | returning[0] > 0)
    & (!return_shared | returning[1] > 0)
  ==>
  var
    granted: grant_t;
    class: class_t;
    need: 0..2;
    visible: -3..2;
    arrive: array[class_t] of 0..1;
  begin
    -- read stage
    if remaining > 0 & read then
      if !head_read then
        head_read := true;
        in_transit[current] := in_transit[current] + 1;
      endif;
      remaining := remaining - 1;
      if remaining = 0 then
        undefine current;
        head_read := false;
      endif;
    endif;

    -- allocation, with the output free in the cycle that reads the tail
    granted := 0;
    if remaining = 0 & offer != NONE then
      switch offer
      case ESC_ENTER:    class := 0; need := 2;
      case ESC_CONTINUE: class := 0; need := 1;
      case SHARED:       class := 1; need := 1;
      endswitch;
      visible := top_count[class] - recent(class);
      if visible >= need then
        assert capacity(class) - occupied[class] - unplaced(class) >= need "grant past the neighbor's room";
        granted := class + 1;
        current := class;
        remaining := flits;
        head_read := false;
      endif;
    endif;

    -- registers
    arrive[0] := (return_escape ? 1 : 0);
    arrive[1] := (return_shared ? 1 : 0);
    for c: class_t do
      top_count[c] := count[c];
      assert count[c] + arrive[c] >= (strobe_reg = c + 1 ? 1 : 0) "count below zero";
      count[c] := count[c] - (strobe_reg = c + 1 ? 1 : 0) + arrive[c];
      returning[c] := returning[c] - arrive[c];
    end;
    strobe_reg := grant_reg;
    grant_reg := granted;
    history[3] := history[2];
    history[2] := history[1];
    history[1] := granted;
  end;
end;

ruleset c: class_t do
  rule "head reaches the neighbor"
    in_transit[c] > 0
  ==>
  begin
    assert occupied[c] < capacity(c) "neighbor buffer overflow";
    in_transit[c] := in_transit[c] - 1;
    occupied[c] := occupied[c] + 1;
  end;

  rule "neighbor frees a slot"
    occupied[c] > 0
  ==>
  begin
    occupied[c] := occupied[c] - 1;
    returning[c] := returning[c] + 1;
  end;
end;

invariant "grants within the neighbor's room"
  forall c: class_t do
    occupied[c] + unplaced(c) <= capacity(c)
  end;

invariant "allocator's view never above the room"
  forall c: class_t do
    top_count[c] - recent(c) <= capacity(c) - occupied[c] - unplaced(c)
  end;

liveness "every slot comes back"
  remaining = 0 & count[0] = ESC_SLOTS & count[1] = SH_SLOTS
  & top_count[0] = ESC_SLOTS & top_count[1] = SH_SLOTS;
