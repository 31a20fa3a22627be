-- ============================================================================
-- txu_messages.m : miss request, fill and credit messages with the L1
-- ============================================================================

-- Every step is one message or one internal action, in any order. A message
-- that its receiver does not expect in its present state is an error. Ids
-- stand for {set, way}. The L1 sees the core reset as it happens.

const
  NSET        : 2;
  NWAY        : 2;
  NLINE       : 5;        -- more lines than ways, so that a miss is always possible
  NTABLE      : 2;        -- outstanding lines (the unit has 8)
  NFB         : 2;        -- fill buffer entries, also the credits
  NRESET      : 1;
  STALE_WIRE  : false;    -- a fill on the wire survives the core reset
  LAZY_L1     : false;    -- the L1 keeps one request across the core reset

type
  set_t    : 0..NSET-1;
  way_t    : 0..NWAY-1;
  line_t   : 0..NLINE-1;
  fbi_t    : 1..NFB;
  fbn_t    : 0..NFB;

  id_t : record
    set : set_t;
    way : way_t;
  end;

  fill_t : record
    id   : id_t;
    line : line_t;
  end;

  held_t : record
    valid : boolean;
    line  : line_t;
  end;

var
  -- unit
  in_reset     : boolean;
  pending      : array [set_t] of array [way_t] of boolean;
  queued       : array [set_t] of array [way_t] of boolean;
  wanted       : array [set_t] of array [way_t] of line_t;
  valid        : array [set_t] of array [way_t] of boolean;
  holds        : array [set_t] of array [way_t] of line_t;
  port_valid   : boolean;
  port_id      : id_t;
  fb_count     : fbn_t;
  fb           : array [fbi_t] of fill_t;
  owed         : fbn_t;
  resets_left  : 0..NRESET;

  -- wires
  fill_wire    : boolean;
  fill_on_wire : fill_t;
  credit_wire  : fbn_t;

  -- L1
  l1_credits   : fbn_t;
  l1_held      : array [set_t] of array [way_t] of held_t;
  l1_count     : 0..NTABLE;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(l : line_t) : set_t;
begin
  return l % NSET;
end;

function pending_count() : 0..NSET*NWAY;
var n : 0..NSET*NWAY;
begin
  n := 0;
  for s : set_t do
    for w : way_t do
      if pending[s][w] then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function line_busy(l : line_t) : boolean;
begin
  for s : set_t do
    for w : way_t do
      if pending[s][w] & wanted[s][w] = l then return true; endif;
      if valid[s][w] & holds[s][w] = l then return true; endif;
    endfor;
  endfor;
  return false;
end;

procedure clear_way(s : set_t; w : way_t);
begin
  pending[s][w] := false;
  queued[s][w] := false;
  valid[s][w] := false;
  undefine wanted[s][w];
  undefine holds[s][w];
end;

procedure fb_pop();
begin
  for i : fbi_t do
    if i < fb_count then
      fb[i] := fb[i + 1];
    endif;
  endfor;
  undefine fb[fb_count];
  fb_count := fb_count - 1;
end;

procedure unit_reset();
begin
  for s : set_t do
    for w : way_t do
      clear_way(s, w);
    endfor;
  endfor;
  port_valid := false;
  undefine port_id;
  fb_count := 0;
  undefine fb;
  owed := NFB;
end;

procedure l1_reset();
var kept : boolean;
begin
  kept := false;
  l1_credits := 0;
  credit_wire := 0;
  l1_count := 0;
  for s : set_t do
    for w : way_t do
      if l1_held[s][w].valid & LAZY_L1 & !kept then
        kept := true;
        l1_count := 1;
      else
        l1_held[s][w].valid := false;
        undefine l1_held[s][w].line;
      endif;
    endfor;
  endfor;
  if !STALE_WIRE then
    fill_wire := false;
    undefine fill_on_wire;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset released"
begin
  in_reset := false;
  resets_left := NRESET;
  unit_reset();
  fill_wire := false;
  undefine fill_on_wire;
  for s : set_t do
    for w : way_t do
      l1_held[s][w].valid := false;
      undefine l1_held[s][w].line;
    endfor;
  endfor;
  l1_reset();
end;

-- ----------------------------------------------------------------------------
-- Unit
-- ----------------------------------------------------------------------------

-- Any way without a pending fill may be the victim, so that every victim
-- policy is covered.
ruleset l : line_t; w : way_t do
  rule "unit reserves a way for a missing line"
    !in_reset & !line_busy(l) & !pending[set_of(l)][w] & pending_count() < NTABLE
  ==>
  begin
    valid[set_of(l)][w] := false;
    undefine holds[set_of(l)][w];
    pending[set_of(l)][w] := true;
    queued[set_of(l)][w] := true;
    wanted[set_of(l)][w] := l;
  end;
end;

ruleset s : set_t; w : way_t do
  rule "unit presents a request"
    !in_reset & !port_valid & queued[s][w]
  ==>
  begin
    port_valid := true;
    port_id.set := s;
    port_id.way := w;
    queued[s][w] := false;
  end;
end;

rule "unit takes a fill"
  fill_wire & !in_reset
==>
begin
  assert fb_count < NFB "fill without a free fill buffer entry";
  fb_count := fb_count + 1;
  fb[fb_count] := fill_on_wire;
  fill_wire := false;
  undefine fill_on_wire;
end;

rule "unit ignores a fill in reset"
  fill_wire & in_reset
==>
begin
  fill_wire := false;
  undefine fill_on_wire;
end;

rule "unit writes or drops the head fill"
  !in_reset & fb_count > 0
==>
var s : set_t; w : way_t;
begin
  s := fb[1].id.set;
  w := fb[1].id.way;
  if pending[s][w] then
    assert fb[1].line = wanted[s][w] "fill carries another line than the way awaits";
    pending[s][w] := false;
    undefine wanted[s][w];
    valid[s][w] := true;
    holds[s][w] := fb[1].line;
  endif;
  fb_pop();
  owed := owed + 1;
end;

rule "unit pulses a credit"
  !in_reset & owed > 0
==>
begin
  assert credit_wire < NFB "more credits in flight than entries";
  credit_wire := credit_wire + 1;
  owed := owed - 1;
end;

-- ----------------------------------------------------------------------------
-- L1
-- ----------------------------------------------------------------------------

rule "L1 takes the request"
  port_valid
==>
var s : set_t; w : way_t;
begin
  s := port_id.set;
  w := port_id.way;
  assert !l1_held[s][w].valid "request for an id that the L1 already holds";
  assert l1_count < NTABLE "more outstanding requests than the L1 accepts";
  l1_held[s][w].valid := true;
  l1_held[s][w].line := wanted[s][w];
  l1_count := l1_count + 1;
  port_valid := false;
  undefine port_id;
end;

rule "L1 counts a credit"
  credit_wire > 0
==>
begin
  assert l1_credits < NFB "credit beyond the fill buffer";
  l1_credits := l1_credits + 1;
  credit_wire := credit_wire - 1;
end;

ruleset s : set_t; w : way_t do
  rule "L1 sends a fill"
    l1_held[s][w].valid & l1_credits > 0 & !fill_wire
  ==>
  begin
    fill_wire := true;
    fill_on_wire.id.set := s;
    fill_on_wire.id.way := w;
    fill_on_wire.line := l1_held[s][w].line;
    l1_held[s][w].valid := false;
    undefine l1_held[s][w].line;
    l1_count := l1_count - 1;
    l1_credits := l1_credits - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

rule "core reset asserted"
  !in_reset & resets_left > 0
==>
begin
  in_reset := true;
  resets_left := resets_left - 1;
  unit_reset();
  l1_reset();
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
  owed := NFB;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits are conserved"
  in_reset |
  l1_credits + credit_wire + owed + fb_count + (fill_wire ? 1 : 0) = NFB;

invariant "one way for each outstanding line"
  forall s : set_t do forall w : way_t do
    forall t : set_t do forall v : way_t do
      (s = t & w = v) |
      !pending[s][w] |
      ((!pending[t][v] | wanted[t][v] != wanted[s][w]) &
       (!valid[t][v] | holds[t][v] != wanted[s][w]))
    end end
  end end;

invariant "a valid way holds the line of its set"
  forall s : set_t do forall w : way_t do
    !valid[s][w] | set_of(holds[s][w]) = s
  end end;

invariant "the L1 holds only pending ids"
  LAZY_L1 |
  forall s : set_t do forall w : way_t do
    !l1_held[s][w].valid | (pending[s][w] & l1_held[s][w].line = wanted[s][w])
  end end;

liveness "every outstanding line is filled"
  pending_count() = 0;
