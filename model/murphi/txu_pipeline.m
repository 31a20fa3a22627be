-- ============================================================================
-- txu_pipeline.m : cycle model of lookup, miss, fill and replay
-- ============================================================================

-- One rule is one clock edge. Every register is computed from the values
-- before the edge (st) into the values after it (nx). The scheduler, the L1
-- and the core reset are the environment and choose their inputs each cycle.
-- Memory holds line l as data l, so a bank word names the line it belongs to.
-- A tag or bank word that was never written holds NLINE.

const
  NSET        : 1;
  NWAY        : 2;
  NLINE       : 3;
  NTABLE      : 2;
  NREPLAY     : 12;
  WIDTH       : 2;        -- lookups a cycle
  REPLAYS     : 1;        -- replayed lookups a cycle, each with all its lanes
  THRESHOLD   : 8;        -- 4 * WIDTH lookups can still arrive after the decision
  NGROUP      : 4;        -- line groups issued in one run
  NENTRY      : 2;        -- output entries
  NFB         : 2;
  NRESET      : 0;
  COVERAGE    : true;     -- every ordering case must be reached

  -- design choices, each false in one mutant
  LINE_FIRST  : true;     -- replay the filled line's lookups before lineless ones
  MERGE_TAGS  : true;     -- read copy 0 and merge before the tag write
  WAIT_HOLD   : true;     -- tag read only once the partition holds issue

type
  set_t    : 0..NSET-1;
  way_t    : 0..NWAY-1;
  line_t   : 0..NLINE-1;
  tag_t    : 0..NLINE;
  entry_t  : 0..NTABLE-1;
  beat_t   : 0..NGROUP-1;
  beats_t  : 0..NGROUP;
  lane_t   : 0..WIDTH-1;
  copy_t   : 0..1;
  rbi_t    : 1..NREPLAY;
  rbn_t    : 0..NREPLAY;
  fbi_t    : 1..NFB;
  fbn_t    : 0..NFB;
  fsm_t    : enum { F_IDLE, F_WAIT, F_READ, F_MERGE, F_WRITE, F_REPLAY };
  req_t    : enum { R_QUEUED, R_PORT, R_SENT };

  word_t   : array [way_t] of tag_t;

  lookup_t : record
    valid  : boolean;
    line   : line_t;
    beat   : beat_t;
    owned  : boolean;       -- replayed because its line was filled
  end;

  hit_t : record
    valid  : boolean;
    line   : line_t;
    beat   : beat_t;
    way    : way_t;
  end;

  table_t : record
    valid  : boolean;
    line   : line_t;
    way    : way_t;
    req    : req_t;
  end;

  park_t : record
    line   : line_t;
    beat   : beat_t;
    owned  : boolean;       -- has a miss table entry
    entry  : entry_t;
    chosen : boolean;       -- selected by the fill being replayed
  end;

  fill_t : record
    set    : set_t;
    way    : way_t;
    line   : line_t;
  end;

  held_t : record
    valid  : boolean;
    line   : line_t;
  end;

  state_t : record
    -- scheduler and output entries
    issued     : 0..NGROUP;
    beats      : beats_t;
    left       : beats_t;
    need       : array [beat_t] of 1..2;
    sent       : array [beat_t] of 0..2;
    served     : array [beat_t] of 0..2;
    first      : array [beat_t] of line_t;
    part_hold  : boolean;

    -- hit pipeline
    issue      : array [lane_t] of lookup_t;
    s1         : array [lane_t] of lookup_t;
    s1_word    : array [lane_t] of word_t;
    s2         : array [lane_t] of hit_t;

    -- cache state
    valid      : array [set_t] of array [way_t] of boolean;
    pending    : array [set_t] of array [way_t] of boolean;
    lru        : array [set_t] of way_t;
    tags       : array [copy_t] of array [set_t] of word_t;
    data       : array [set_t] of array [way_t] of tag_t;

    -- miss table, replay buffer, request port
    table      : array [entry_t] of table_t;
    port_valid : boolean;
    port_entry : entry_t;
    rb_count   : rbn_t;
    rb         : array [rbi_t] of park_t;

    -- fill control
    fb_count   : fbn_t;
    fb         : array [fbi_t] of fill_t;
    fs         : fsm_t;
    word       : word_t;
    hold       : boolean;
    owed       : fbn_t;
    credit     : boolean;

    -- L1
    l1_credits : fbn_t;
    l1         : array [set_t] of array [way_t] of held_t;

    resets     : 0..NRESET;
  end;

var
  st : state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(l : line_t) : set_t;
begin
  return l % NSET;
end;

function other(w : way_t) : way_t;
begin
  return (w + 1) % NWAY;
end;

-- lowest empty way, else the LRU way, else any way without a pending fill
function victim(s : set_t) : 0..NWAY;
begin
  for w : way_t do
    if !st.valid[s][w] & !st.pending[s][w] then return w; endif;
  endfor;
  if !st.pending[s][st.lru[s]] then return st.lru[s]; endif;
  for w : way_t do
    if !st.pending[s][w] then return w; endif;
  endfor;
  return NWAY;
end;

procedure reset_state(var x : state_t; keep_arrays : boolean);
begin
  x.left := x.beats;
  undefine x.need;
  undefine x.sent;
  undefine x.served;
  undefine x.first;
  x.part_hold := false;
  for k : lane_t do
    x.issue[k].valid := false;
    undefine x.issue[k].line;
    undefine x.issue[k].beat;
    undefine x.issue[k].owned;
    x.s1[k].valid := false;
    undefine x.s1[k].line;
    undefine x.s1[k].beat;
    undefine x.s1[k].owned;
    undefine x.s1_word[k];
    x.s2[k].valid := false;
    undefine x.s2[k].line;
    undefine x.s2[k].beat;
    undefine x.s2[k].way;
  endfor;
  for s : set_t do
    for w : way_t do
      x.valid[s][w] := false;
      x.pending[s][w] := false;
      x.l1[s][w].valid := false;
      undefine x.l1[s][w].line;
      if !keep_arrays then
        x.data[s][w] := NLINE;
        x.tags[0][s][w] := NLINE;
        x.tags[1][s][w] := NLINE;
      endif;
    endfor;
    x.lru[s] := 0;
  endfor;
  for e : entry_t do
    x.table[e].valid := false;
    undefine x.table[e].line;
    undefine x.table[e].way;
    undefine x.table[e].req;
  endfor;
  x.port_valid := false;
  undefine x.port_entry;
  x.rb_count := 0;
  undefine x.rb;
  x.fb_count := 0;
  undefine x.fb;
  x.fs := F_IDLE;
  undefine x.word;
  x.hold := false;
  x.owed := NFB;
  x.credit := false;
  x.l1_credits := 0;
end;

procedure rb_remove(var x : state_t; i : rbi_t);
begin
  for j : rbi_t do
    if j >= i & j < x.rb_count then
      x.rb[j] := x.rb[j + 1];
    endif;
  endfor;
  undefine x.rb[x.rb_count];
  x.rb_count := x.rb_count - 1;
end;

procedure park(var x : state_t; l : lookup_t; owned : boolean; e : entry_t);
begin
  assert x.rb_count < NREPLAY "replay buffer overflow";
  x.rb_count := x.rb_count + 1;
  x.rb[x.rb_count].line := l.line;
  x.rb[x.rb_count].beat := l.beat;
  x.rb[x.rb_count].owned := owned;
  if owned then
    x.rb[x.rb_count].entry := e;
  else
    undefine x.rb[x.rb_count].entry;
  endif;
  x.rb[x.rb_count].chosen := false;
end;

-- Places one new line group. A beat takes one output entry and one or two
-- groups of distinct lines.
procedure place(var x : state_t; l : line_t; g : 1..2; var ok : boolean; var b : beat_t);
begin
  ok := x.issued < NGROUP;
  if !ok then return; endif;
  if x.beats > x.left & x.sent[x.beats - 1] < x.need[x.beats - 1] then
    b := x.beats - 1;
    ok := g = 1 & l != x.first[b];
    if ok then x.sent[b] := x.sent[b] + 1; endif;
  else
    ok := x.beats < NGROUP & x.beats < x.left + NENTRY & g <= NGROUP - x.issued;
    if ok then
      b := x.beats;
      x.need[b] := g;
      x.sent[b] := 1;
      x.served[b] := 0;
      x.first[b] := l;
      x.beats := x.beats + 1;
    endif;
  endif;
  if ok then x.issued := x.issued + 1; endif;
end;

-- Same placement as place(), without a copy of the state, for the guard.
function plan_ok(n : 0..WIDTH; la : line_t; lb : line_t; ga : 1..2; gb : 1..2) : boolean;
var open : boolean; joined : boolean;
begin
  if n = 0 then return la = 0 & lb = 0 & ga = 1 & gb = 1; endif;
  if st.part_hold | st.issued + n > NGROUP then return false; endif;
  if n < 2 & (lb != 0 | gb != 1) then return false; endif;
  open := st.beats > st.left;
  if open then open := st.sent[st.beats - 1] < st.need[st.beats - 1]; endif;
  if open then
    if ga != 1 | la = st.first[st.beats - 1] then return false; endif;
    joined := true;
  else
    if st.beats >= NGROUP | st.beats >= st.left + NENTRY | ga > NGROUP - st.issued then
      return false;
    endif;
    joined := false;
  endif;
  if n = 1 then return true; endif;
  if !joined & ga = 2 then
    return gb = 1 & lb != la;
  endif;
  return st.beats + (joined ? 0 : 1) < NGROUP &
         st.beats + (joined ? 0 : 1) < st.left + NENTRY &
         gb <= NGROUP - st.issued - 1;
end;

function fill_ok(f : 0..NSET*NWAY) : boolean;
begin
  if f = NSET*NWAY then return true; endif;
  return st.l1_credits > 0 & st.l1[f / NWAY][f % NWAY].valid;
end;

function finished() : boolean;
begin
  if st.issued < NGROUP | st.left < st.beats | st.rb_count > 0 | st.fb_count > 0 |
     st.fs != F_IDLE | st.hold | st.part_hold | st.owed > 0 | st.credit |
     st.port_valid | st.l1_credits < NFB then
    return false;
  endif;
  for k : lane_t do
    if st.issue[k].valid | st.s1[k].valid | st.s2[k].valid then return false; endif;
  endfor;
  for e : entry_t do
    if st.table[e].valid then return false; endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure edge(n : 0..WIDTH; la : line_t; lb : line_t; ga : 1..2; gb : 1..2;
               take : boolean; f : 0..NSET*NWAY);
var
  nx       : state_t;
  ok       : boolean;
  b        : beat_t;
  s        : set_t;
  w        : 0..NWAY;
  e        : entry_t;
  found    : boolean;
  hit      : boolean;
  hit_way  : way_t;
  allocated: boolean;
  new_entry: entry_t;
  freed    : 0..2;
  head     : fill_t;
  pick     : array [lane_t] of rbn_t;
  picked   : 0..REPLAYS;
  replaying: boolean;
  left_over: boolean;
  l        : lookup_t;
  same_line: boolean;
  same_set : boolean;
  lineless : boolean;
  lineless_replay : boolean;
  partner  : boolean;
  second   : boolean;
begin
  nx := st;
  lineless := false;
  lineless_replay := false;
  partner := false;
  second := false;
  freed := 0;

  -- credits to the L1
  nx.credit := st.owed > 0;
  if st.owed > 0 then nx.owed := st.owed - 1; endif;
  if st.credit then
    assert st.l1_credits < NFB "credit beyond the fill buffer";
    nx.l1_credits := st.l1_credits + 1;
  endif;

  -- request port
  if st.port_valid & take then
    e := st.port_entry;
    s := set_of(st.table[e].line);
    assert !st.l1[s][st.table[e].way].valid "request for an id that the L1 holds";
    nx.l1[s][st.table[e].way].valid := true;
    nx.l1[s][st.table[e].way].line := st.table[e].line;
    nx.table[e].req := R_SENT;
  endif;
  if !st.port_valid | take then
    nx.port_valid := false;
    undefine nx.port_entry;
    found := false;
    for i : entry_t do
      if !found & st.table[i].valid & st.table[i].req = R_QUEUED then
        found := true;
        nx.port_valid := true;
        nx.port_entry := i;
        nx.table[i].req := R_PORT;
      endif;
    endfor;
  endif;

  -- fill from the L1
  if f < NSET*NWAY then
    assert st.fb_count < NFB "fill without a free fill buffer entry";
    nx.l1_credits := nx.l1_credits - 1;
    nx.fb_count := nx.fb_count + 1;
    nx.fb[nx.fb_count].set := f / NWAY;
    nx.fb[nx.fb_count].way := f % NWAY;
    nx.fb[nx.fb_count].line := st.l1[f / NWAY][f % NWAY].line;
    nx.l1[f / NWAY][f % NWAY].valid := false;
    undefine nx.l1[f / NWAY][f % NWAY].line;
  endif;

  -- data read of stage 2
  for k : lane_t do
    if st.s2[k].valid then
      s := set_of(st.s2[k].line);
      assert st.fs != F_WRITE "data read at the edge of a fill write";
      assert st.data[s][st.s2[k].way] = st.s2[k].line "hit returns another line";
      assert st.s2[k].beat >= st.left & st.s2[k].beat < st.left + NENTRY
        "data for a beat without an entry";
      nx.served[st.s2[k].beat] := nx.served[st.s2[k].beat] + 1;
    endif;
  endfor;

  -- output port
  if st.left < st.beats then
    if st.sent[st.left] = st.need[st.left] & st.served[st.left] = st.need[st.left] then
      undefine nx.need[st.left];
      undefine nx.sent[st.left];
      undefine nx.served[st.left];
      undefine nx.first[st.left];
      nx.left := st.left + 1;
    endif;
  endif;

  -- fill control
  head := st.fb[1];
  switch st.fs
  case F_IDLE:
    if st.fb_count > 0 then
      if st.pending[head.set][head.way] then
        nx.fs := F_WAIT;
      else
        freed := freed + 1;
      endif;
    endif;
  case F_WAIT:
    if st.part_hold | !WAIT_HOLD then
      nx.fs := F_READ;
    endif;
  case F_READ:
    assert !st.issue[0].valid "tag read of a fill meets a lookup";
    nx.word := st.tags[0][head.set];
    nx.fs := F_MERGE;
  case F_MERGE:
    if !MERGE_TAGS then
      for v : way_t do nx.word[v] := NLINE; endfor;
    endif;
    nx.word[head.way] := head.line;
    nx.fs := F_WRITE;
  case F_WRITE:
    for k : lane_t do
      assert !st.issue[k].valid "tag write of a fill meets a lookup";
    endfor;
    partner := st.valid[head.set][other(head.way)];
    second := st.fb_count = 2;
    nx.tags[0][head.set] := st.word;
    nx.tags[1][head.set] := st.word;
    nx.data[head.set][head.way] := head.line;
    nx.valid[head.set][head.way] := true;
    nx.pending[head.set][head.way] := false;
    nx.lru[head.set] := other(head.way);
    found := false;
    for i : entry_t do
      if st.table[i].valid & set_of(st.table[i].line) = head.set & st.table[i].way = head.way then
        assert st.table[i].line = head.line "fill carries another line than its entry";
        assert st.table[i].req = R_SENT "fill before its request";
        found := true;
        e := i;
      endif;
    endfor;
    assert found "pending way without a miss table entry";
    nx.table[e].valid := false;
    undefine nx.table[e].line;
    undefine nx.table[e].way;
    undefine nx.table[e].req;
    for i : rbi_t do
      if i <= st.rb_count then
        if !st.rb[i].owned then
          nx.rb[i].chosen := true;
        elsif st.rb[i].entry = e then
          nx.rb[i].chosen := true;
        endif;
      endif;
    endfor;
    undefine nx.word;
    freed := freed + 1;
    nx.fs := F_REPLAY;
  case F_REPLAY:
  endswitch;

  if freed > 0 then
    for i : fbi_t do
      if i < nx.fb_count then nx.fb[i] := nx.fb[i + 1]; endif;
    endfor;
    undefine nx.fb[nx.fb_count];
    nx.fb_count := nx.fb_count - 1;
    nx.owed := nx.owed + 1;
  endif;

  -- replay selection, line owners first
  for k : lane_t do pick[k] := 0; endfor;
  picked := 0;
  replaying := st.fs = F_REPLAY;
  if replaying then
    for pass : 0..1 do
      for i : rbi_t do
        if i <= st.rb_count & picked < REPLAYS then
          if st.rb[i].chosen & (!LINE_FIRST | (pass = 0) = st.rb[i].owned) & (LINE_FIRST | pass = 0) then
            pick[picked] := i;
            picked := picked + 1;
          endif;
        endif;
      endfor;
    endfor;
    left_over := false;
    for i : rbi_t do
      if i <= st.rb_count then
        if st.rb[i].chosen then
          found := false;
          for k : lane_t do
            if pick[k] = i then found := true; endif;
          endfor;
          if !found then left_over := true; endif;
        endif;
      endif;
    endfor;
    if !left_over then nx.fs := F_IDLE; endif;
  endif;

  -- compare and park (edge 2)
  allocated := false;
  same_line := false;
  same_set := false;
  for k : lane_t do
    if st.s1[k].valid then
      l := st.s1[k];
      s := set_of(l.line);
      hit := false;
      for v : way_t do
        if st.valid[s][v] & st.s1_word[k][v] = l.line then
          hit := true;
          hit_way := v;
        endif;
      endfor;
      if hit then
        nx.s2[k].valid := true;
        nx.s2[k].line := l.line;
        nx.s2[k].beat := l.beat;
        nx.s2[k].way := hit_way;
        nx.lru[s] := other(hit_way);
      else
        assert !l.owned "replayed lookup of a filled line misses";
        nx.s2[k].valid := false;
        undefine nx.s2[k].line;
        undefine nx.s2[k].beat;
        undefine nx.s2[k].way;
        found := false;
        for i : entry_t do
          if st.table[i].valid & st.table[i].line = l.line then
            found := true;
            e := i;
          endif;
        endfor;
        if found then
          park(nx, l, true, e);
        elsif allocated & l.line = st.s1[0].line then
          same_line := true;
          park(nx, l, true, new_entry);
        else
          w := victim(s);
          found := false;
          for i : entry_t do
            if !found & !st.table[i].valid then
              found := true;
              e := i;
            endif;
          endfor;
          if !allocated & found & w < NWAY then
            allocated := true;
            new_entry := e;
            nx.table[e].valid := true;
            nx.table[e].line := l.line;
            nx.table[e].way := w;
            nx.table[e].req := R_QUEUED;
            nx.valid[s][w] := false;
            nx.pending[s][w] := true;
            park(nx, l, true, e);
          else
            lineless := true;
            same_set := same_set | (k = 1 & allocated & s = set_of(st.s1[0].line));
            park(nx, l, false, 0);
          endif;
        endif;
      endif;
    else
      nx.s2[k].valid := false;
      undefine nx.s2[k].line;
      undefine nx.s2[k].beat;
      undefine nx.s2[k].way;
    endif;
  endfor;


  -- replayed lookups leave the buffer, highest index first
  for i := NREPLAY to 1 by -1 do
    for k : lane_t do
      if pick[k] = i then rb_remove(nx, i); endif;
    endfor;
  endfor;

  -- stage 1 and tag read (edge 1)
  for k : lane_t do
    if replaying & pick[k] > 0 then
      assert !st.issue[k].valid "replay meets an issue";
      nx.s1[k].valid := true;
      nx.s1[k].line := st.rb[pick[k]].line;
      nx.s1[k].beat := st.rb[pick[k]].beat;
      nx.s1[k].owned := st.rb[pick[k]].owned;
      lineless_replay := lineless_replay | !st.rb[pick[k]].owned;
      nx.s1_word[k] := st.tags[k][set_of(st.rb[pick[k]].line)];
    elsif st.issue[k].valid then
      assert !(st.fs = F_READ & k = 0) & st.fs != F_WRITE "lookup meets a tag access of a fill";
      nx.s1[k] := st.issue[k];
      nx.s1_word[k] := st.tags[k][set_of(st.issue[k].line)];
    else
      nx.s1[k].valid := false;
      undefine nx.s1[k].line;
      undefine nx.s1[k].beat;
      undefine nx.s1[k].owned;
      undefine nx.s1_word[k];
    endif;
  endfor;

  -- issue (edge 0)
  for k : lane_t do
    nx.issue[k].valid := false;
    undefine nx.issue[k].line;
    undefine nx.issue[k].beat;
    undefine nx.issue[k].owned;
  endfor;
  if n >= 1 then
    place(nx, la, ga, ok, b);
    nx.issue[0].valid := true;
    nx.issue[0].line := la;
    nx.issue[0].beat := b;
    nx.issue[0].owned := false;
  endif;
  if n >= 2 then
    place(nx, lb, gb, ok, b);
    nx.issue[1].valid := true;
    nx.issue[1].line := lb;
    nx.issue[1].beat := b;
    nx.issue[1].owned := false;
  endif;

  -- issue hold, registered here and once more in the partition
  nx.hold := st.fs != F_IDLE | (st.fs = F_IDLE & st.fb_count > 0 & st.pending[head.set][head.way]) |
             NREPLAY - st.rb_count < THRESHOLD;
  nx.part_hold := st.hold;

  -- coverage of the ordering cases, off in the reduced configurations
  cover !COVERAGE | partner "fill beside a live partner way";
  cover !COVERAGE | second "fill with the second entry occupied";
  cover !COVERAGE | lineless "lookup parked without a line";
  cover !COVERAGE | lineless_replay "lineless lookup replayed";
  cover !COVERAGE | WIDTH = 1 | same_line "two misses of one line in one cycle";
  cover !COVERAGE | WIDTH = 1 | same_set "two misses of one set, lookup 1 without a line";

  st := nx;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

startstate "reset released"
begin
  st.issued := 0;
  st.beats := 0;
  st.resets := NRESET;
  reset_state(st, false);
end;

ruleset n : 0..WIDTH; la : line_t; lb : line_t; ga : 1..2; gb : 1..2;
        take : boolean; f : 0..NSET*NWAY do
  rule "clock"
    !finished() & plan_ok(n, la, lb, ga, gb) & (st.port_valid | !take) & fill_ok(f)
  ==>
  begin
    edge(n, la, lb, ga, gb, take, f);
  end;
end;

rule "core reset"
  st.resets > 0 & !finished()
==>
begin
  st.resets := st.resets - 1;
  reset_state(st, true);
end;

-- The run starts again, so that the final state has a successor.
rule "run complete"
  finished()
==>
begin
  st.issued := 0;
  st.beats := 0;
  st.resets := NRESET;
  reset_state(st, false);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tags of a valid way match its data in both copies"
  forall s : set_t do forall w : way_t do
    !st.valid[s][w] |
    (st.tags[0][s][w] = st.data[s][w] & st.tags[1][s][w] = st.data[s][w])
  end end;

invariant "a way is never valid and pending"
  forall s : set_t do forall w : way_t do
    !(st.valid[s][w] & st.pending[s][w])
  end end;

invariant "one way for each line"
  forall s : set_t do forall w : way_t do forall v : way_t do
    w = v | !st.valid[s][w] | !st.valid[s][v] | st.data[s][w] != st.data[s][v]
  end end end;

invariant "one miss table entry for each pending way and line"
  forall s : set_t do forall w : way_t do
    st.pending[s][w] =
      exists e : entry_t do
        st.table[e].valid & set_of(st.table[e].line) = s & st.table[e].way = w
      end
  end end &
  forall e : entry_t do forall i : entry_t do
    e = i | !st.table[e].valid | !st.table[i].valid | st.table[e].line != st.table[i].line
  end end &
  forall e : entry_t do
    !st.table[e].valid |
    (forall v : way_t do
       !st.valid[set_of(st.table[e].line)][v] |
       st.data[set_of(st.table[e].line)][v] != st.table[e].line
     end)
  end;

invariant "parked lookups name live entries"
  forall i : rbi_t do
    i > st.rb_count | !st.rb[i].owned | st.rb[i].chosen |
    (st.table[st.rb[i].entry].valid & st.table[st.rb[i].entry].line = st.rb[i].line)
  end;

invariant "credits are conserved"
  st.l1_credits + (st.credit ? 1 : 0) + st.owed + st.fb_count = NFB;

liveness "every parked lookup is served"
  finished();
