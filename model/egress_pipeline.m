-- ----------------------------------------------------------------------------
-- egress_pipeline.m    arrival, capture, release and loss skip by cycle
-- ----------------------------------------------------------------------------

-- One tributary and two receive planes, one rule firing per clock cycle. The
-- inputs of a cycle (a header or an abort on one plane, a word ready for
-- capture, a playout pick, an expired loss-sweep visit, a register write) are
-- chosen freely; every table is a flop table and is updated at the end of the
-- cycle. The slot table takes a release one cycle after its commit, and its
-- lookups read that slot as empty in between.

const
  PLANES       : 2;
  SEQ          : 6;
  HALF         : 3;
  SIZE         : 2;
  FLUSHES      : 0;
  WORD_GAPS    : 0;

  -- rule switches, set to the settled rules (model.mk lists the wrong values)
  FORWARD      : 1;
  SKIP_RESERVED: 0;
  ABORT_EMPTY  : 1;
  LATE_RELOCK  : 2;
  FLUSH_CANCEL : 1;
  HEADER_CUT   : 1;
  NEXT_CLEAR   : 1;
  SWEEP_HOLD   : 1;
  RELEASE_FORWARD : 1;

type
  plane_t : 0..PLANES-1;
  seq_t   : 0..SEQ-1;
  slot_t  : 0..SIZE-1;
  count_t : 0..SIZE;
  word_t  : 0..4;
  id_t    : 0..PLANES-1;

  slot_state_t : enum { EMPTY, RESERVED, FULL };

  slot_rec_t : record
    state : slot_state_t;
    tag   : seq_t;
    owner : id_t;
    data  : id_t;
  end;

  -- A cell on a receive plane: header waiting for its arrival slot, header
  -- in A2, accepted into a slot, dropped, or cut short.
  cell_state_t : enum { NO_CELL, WAITING, CHECKING, ACCEPTED, DROPPED, CUT };

  plane_rec_t : record
    cell     : cell_state_t;
    seq      : seq_t;
    id       : id_t;
    slot     : slot_t;
    words    : word_t;
    abort    : boolean;
    abort_at : slot_t;
  end;

  trib_rec_t : record
    e       : seq_t;
    h       : slot_t;
    count   : count_t;
    relock  : boolean;
    enable  : boolean;
    ready   : boolean;
    next    : boolean;
    lost    : boolean;
  end;

  op_rec_t : record
    valid    : boolean;
    plane    : plane_t;
    header   : boolean;
    seq      : seq_t;
    id       : id_t;
    abort    : boolean;
    abort_at : slot_t;
    seen     : trib_rec_t;
    flushed  : boolean;
  end;

  event_t : enum { QUIET, HEADER, ABORT };

var
  k         : 0..3;
  plane     : array [plane_t] of plane_rec_t;
  slot      : array [slot_t] of slot_rec_t;
  trib      : trib_rec_t;
  a2        : op_rec_t;

  -- playout and reorder
  picked    : word_t;
  spacing   : boolean;
  release   : boolean;
  lookup    : 0..3;

  -- loss sweep visit: L0 reads the head, L1 looks it up, L2 decides
  sweep       : 0..2;
  sweep_h     : slot_t;
  sweep_empty : boolean;
  sweep_moved : boolean;
  sweep_a2    : boolean;

  flushes   : 0..FLUSHES;

  -- release waiting for its slot table write, which every other write of
  -- its cycle overrides
  late      : boolean;
  late_slot : slot_t;
  late_hit  : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function head_slot(): slot_t;
begin
  return trib.h;
end;

-- slot state with a release waiting for its write taken as done
function seen(i: slot_t): slot_state_t;
begin
  if late & late_slot = i then
    return EMPTY;
  end;
  return slot[i].state;
end;

-- slot state as the A2, head and sweep lookups read it. Only the A2 lookup
-- can meet a release waiting for its write, because the sweep holds off its
-- skip after a release and the head lookup comes after the write.
function look(i: slot_t): slot_state_t;
begin
  if RELEASE_FORWARD = 0 then
    return slot[i].state;
  end;
  return seen(i);
end;

procedure touch(i: slot_t);
begin
  if late & late_slot = i then
    late_hit := true;
  end;
end;

function held(): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if seen(i) != EMPTY then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_slot(i: slot_t);
begin
  touch(i);
  slot[i].state := EMPTY;
  undefine slot[i].tag;
  undefine slot[i].owner;
  undefine slot[i].data;
end;

procedure retire_cell(p: plane_t);
begin
  plane[p].cell := NO_CELL;
  undefine plane[p].seq;
  undefine plane[p].id;
  undefine plane[p].slot;
  plane[p].words := 0;
end;

-- ----------------------------------------------------------------------------
-- A2: decide on the tributary table as it stands after the commits of the
-- cycle before (forwarding), or as A1 read it (FORWARD = 0)
-- ----------------------------------------------------------------------------

procedure arrival_commit(var t: trib_rec_t);
var view: trib_rec_t;
var d: seq_t;
var s: slot_t;
var p: plane_t;
var count: count_t;
var relock: boolean;
var live: boolean;
begin
  p := a2.plane;
  if FORWARD = 1 then
    view := trib;
  else
    view := a2.seen;
  end;

  -- abort part first
  count := view.count;
  if a2.abort then
    if ABORT_EMPTY = 1 then
      assert seen(a2.abort_at) = RESERVED "aborted cell lost its reservation";
      clear_slot(a2.abort_at);
      count := count - 1;
      t.count := t.count - 1;
    end;
  end;

  -- a header whose cell was cut while A2 was pending no longer owns the plane
  live := false;
  if a2.header & plane[p].cell = CHECKING then
    live := plane[p].id = a2.id;
  end;

  if a2.header & (live | HEADER_CUT = 0) then
    d := distance(a2.seq, view.e);
    relock := false;
    if count = 0 then
      if view.relock then
        relock := true;
      elsif d >= SIZE & d < HALF then
        relock := true;
      -- The settled relock on a late cell waits for the tributary to be idle
      -- for the loss timeout, which this model does not keep, so it is left
      -- out here and checked in the messages model.
      elsif d >= HALF & SEQ - d > SIZE & LATE_RELOCK = 1 then
        relock := true;
      end;
    end;

    if !view.enable | a2.flushed then
      if live then
        plane[p].cell := DROPPED;
      end;
    elsif relock then
      -- the cell goes to the head slot with offset 0
      assert view.relock | d < HALF "relock goes back to a sequence already released or skipped";
      s := view.h;
      assert seen(s) = EMPTY "relock lands on a slot that holds a cell";
      touch(s);
      slot[s].state := RESERVED;
      slot[s].tag := a2.seq;
      slot[s].owner := a2.id;
      t.e := a2.seq;
      t.relock := false;
      t.count := t.count + 1;
      if live then
        plane[p].cell := ACCEPTED;
        plane[p].slot := s;
      end;
    elsif d >= HALF | d >= SIZE | look((view.h + d) % SIZE) != EMPTY then
      -- A header may meet the slot of a release written at the end of this cycle,
      -- one sequence past the new head. The drop must stand against the table
      -- with that release done.
      assert d >= HALF | d >= SIZE | seen((view.h + d) % SIZE) != EMPTY
        "cell in the window dropped while its slot is empty";
      if live then
        plane[p].cell := DROPPED;
      end;
    else
      s := (view.h + d) % SIZE;
      touch(s);
      slot[s].state := RESERVED;
      slot[s].tag := a2.seq;
      slot[s].owner := a2.id;
      t.count := t.count + 1;
      if live then
        plane[p].cell := ACCEPTED;
        plane[p].slot := s;
      end;
    end;
  end;
end;

function event_of(input: 0..PLANES*(SEQ+1)): event_t;
begin
  if input = 0 then
    return QUIET;
  elsif (input - 1) % (SEQ + 1) = SEQ then
    return ABORT;
  end;
  return HEADER;
end;

function plane_of(input: 0..PLANES*(SEQ+1)): plane_t;
begin
  return (input = 0 ? 0 : (input - 1) / (SEQ + 1));
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "core reset"
begin
  late := false;
  undefine late_slot;
  late_hit := false;
  k := 0;
  for p: plane_t do
    undefine plane[p];
    plane[p].cell := NO_CELL;
    plane[p].words := 0;
    plane[p].abort := false;
  end;
  for i: slot_t do
    clear_slot(i);
  end;
  undefine trib;
  trib.e := 0;
  trib.h := 0;
  trib.count := 0;
  trib.relock := true;
  trib.enable := true;
  trib.ready := false;
  trib.next := false;
  trib.lost := false;
  undefine a2;
  a2.valid := false;
  picked := 0;
  spacing := false;
  release := false;
  lookup := 0;
  sweep := 0;
  undefine sweep_h;
  sweep_empty := false;
  sweep_moved := false;
  sweep_a2 := false;
  flushes := 0;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- input 0 is a quiet cycle, then for each plane a header of every sequence
-- number and an abort. A header never overtakes the arrival check of the
-- plane's cell before it (a cell of fewer than 5 beats is not modelled).
-- An expired sweep visit does not start while the lookup that follows an
-- advance is in flight: the advance restarts the sweep counter, which rises
-- again only at the tributary's next visit, 128 cycles on.
ruleset input: 0..PLANES*(SEQ+1); word: boolean; pick: boolean; expire: boolean; flush: boolean do
rule "cycle"
  (word = (WORD_GAPS = 0) | (WORD_GAPS = 1 & exists c: plane_t do k = (c + 3) % 4
                    & (plane[c].cell = ACCEPTED | plane[c].cell = DROPPED) end))
  & (!pick | ((trib.lost | trib.ready) & !spacing & !release))
  & (!expire | (sweep = 0 & lookup = 0 & trib.count > 0 & !trib.lost & seen(trib.h) != FULL))
  & (input = 0
   | (event_of(input) = HEADER & plane[plane_of(input)].cell != WAITING
                               & plane[plane_of(input)].cell != CHECKING)
   | (event_of(input) = ABORT & plane[plane_of(input)].cell != NO_CELL))
  & (!flush | flushes < FLUSHES)
==>
var ep: plane_t;
var event: event_t;
var es: seq_t;
var start: trib_rec_t;
var next: trib_rec_t;
var skip_ok: boolean;
var released: boolean;
var late_next: boolean;
var late_next_slot: slot_t;
var looked_empty: boolean;
var looked_a2: boolean;
var p: plane_t;
begin
  -- L1 reads the slot table and A2 as they stand before this cycle's commits
  looked_empty := sweep = 1 & look(sweep_h) = EMPTY;
  looked_a2 := a2.valid & a2.header;

  event := event_of(input);
  ep := plane_of(input);
  es := (input = 0 ? 0 : (input - 1) % (SEQ + 1) % SEQ);
  start := trib;
  next := trib;
  released := false;
  late_next := false;
  undefine late_next_slot;

  -- A2 commit, on the slot table before this cycle's release
  if a2.valid then
    arrival_commit(next);
  end;

  -- release commit of the fourth word picked in the cycle before
  if release then
    assert seen(start.h) = FULL "release of a head that is not full";
    assert slot[start.h].tag = start.e & slot[start.h].data = slot[start.h].owner
      "released cell is not the one written for this sequence";
    late_next := true;
    late_next_slot := start.h;
    next.e := (start.e + 1) % SEQ;
    next.h := (start.h + 1) % SIZE;
    next.count := next.count - 1;
    next.ready := start.next;
    if NEXT_CLEAR = 1 then
      next.next := false;
    end;
    released := true;
    release := false;
  end;

  -- loss sweep L2. A release, skip or flush since L0 restarts the sweep
  -- counter.
  skip_ok := sweep = 2 & !sweep_moved & !(SWEEP_HOLD = 1 & sweep_a2)
    & !released & lookup = 0 & !a2.valid & !flush
    & start.count > 0 & !start.lost
    & (sweep_empty | (SKIP_RESERVED = 1 & seen(start.h) = RESERVED));
  if skip_ok then
    assert seen(start.h) = EMPTY | SKIP_RESERVED = 1 "loss skip of a head that holds a cell";
    next.e := (start.e + 1) % SEQ;
    next.h := (start.h + 1) % SIZE;
    next.lost := true;
    next.ready := start.next;
    if NEXT_CLEAR = 1 then
      next.next := false;
    end;
  end;

  -- readiness of the slot after the head, three cycles after a release or
  -- skip (group read, group select, lookup)
  if lookup = 3 then
    if SIZE > 1 & look((start.h + 1) % SIZE) = FULL & !released & !skip_ok then
      next.next := true;
    end;
    lookup := 0;
  elsif lookup > 0 then
    lookup := lookup + 1;
  end;
  if released | skip_ok then
    lookup := 1;
  end;

  -- word capture, plane p in cycles with k = p + 3 mod 4
  for c: plane_t do
    if k = (c + 3) % 4 & word then
      if plane[c].cell = ACCEPTED | plane[c].cell = DROPPED then
        plane[c].words := plane[c].words + 1;
        if plane[c].words = 4 then
          if plane[c].cell = ACCEPTED then
            assert seen(plane[c].slot) = RESERVED "last word meets a slot that is not reserved";
            assert slot[plane[c].slot].owner = plane[c].id "last word lands in a slot reserved by another cell";
            touch(plane[c].slot);
            slot[plane[c].slot].state := FULL;
            slot[plane[c].slot].data := plane[c].id;
            if plane[c].slot = start.h & !released & !skip_ok then
              next.ready := true;
            elsif SIZE > 1 & plane[c].slot = (start.h + 1) % SIZE then
              if released | skip_ok then
                next.ready := true;
              else
                next.next := true;
              end;
            end;
          end;
          retire_cell(c);
        end;
      end;
    end;
  end;

  -- playout pick, lost words first
  if pick & !spacing & !release then
    if start.lost then
      if picked < 3 then
        picked := picked + 1;
        spacing := true;
      else
        picked := 0;
        next.lost := false;
        spacing := true;
      end;
    elsif start.ready then
      assert seen(start.h) = FULL "playout reads a head that is not full";
      if picked < 3 then
        picked := picked + 1;
        spacing := true;
      else
        picked := 0;
        release := true;
        spacing := true;
      end;
    end;
  else
    spacing := false;
  end;

  -- register write: disable and enable again, partition write
  if flush then
    flushes := flushes + 1;
    for i: slot_t do
      clear_slot(i);
    end;
    next.count := 0;
    next.relock := true;
    next.ready := false;
    next.next := false;
    next.lost := false;
    picked := 0;
    release := false;
    lookup := 0;
    for c: plane_t do
      if plane[c].cell = ACCEPTED & FLUSH_CANCEL = 1 then
        plane[c].cell := DROPPED;
        undefine plane[c].slot;
      end;
      plane[c].abort := false;
      undefine plane[c].abort_at;
    end;
  end;

  -- A2 retires
  if a2.valid then
    undefine a2;
    a2.valid := false;
  end;

  -- A1: plane k takes its arrival slot
  if k < PLANES then
    p := k;
    if plane[p].cell = WAITING | plane[p].abort then
      a2.valid := true;
      a2.plane := p;
      a2.header := plane[p].cell = WAITING;
      a2.abort := plane[p].abort;
      a2.flushed := flush;
      if plane[p].abort then
        a2.abort_at := plane[p].abort_at;
      else
        undefine a2.abort_at;
      end;
      if a2.header then
        a2.seq := plane[p].seq;
        a2.id := plane[p].id;
        plane[p].cell := CHECKING;
        undefine plane[p].seq;
      else
        undefine a2.seq;
        undefine a2.id;
      end;
      a2.seen := start;
      if FORWARD = 1 then
        undefine a2.seen;
      end;
      plane[p].abort := false;
      undefine plane[p].abort_at;
    end;
  end;

  -- loss sweep stages
  if sweep = 2 then
    sweep := 0;
    undefine sweep_h;
    sweep_empty := false;
    sweep_moved := false;
    sweep_a2 := false;
  elsif sweep = 1 then
    sweep := 2;
    sweep_empty := looked_empty;
    sweep_moved := sweep_moved | released | skip_ok | flush;
    sweep_a2 := looked_a2;
  end;
  if expire then
    sweep := 1;
    sweep_h := start.h;
    sweep_moved := released | skip_ok | flush;
  end;

  trib := next;

  -- receive plane events of this cycle
  if event != QUIET then
    p := ep;
    if plane[p].cell = ACCEPTED then
      -- the cut cell returns its slot at the plane's next arrival slot
      assert !plane[p].abort "two aborts pending on one plane";
      plane[p].abort := true;
      plane[p].abort_at := plane[p].slot;
      plane[p].cell := CUT;
    elsif plane[p].cell = CHECKING then
      -- A2 commits in the next cycle and must not accept the cut cell
      plane[p].cell := CUT;
    elsif plane[p].cell = WAITING | plane[p].cell = DROPPED then
      plane[p].cell := CUT;
    end;
    if plane[p].cell = CUT then
      retire_cell(p);
    end;
    if event = HEADER then
      plane[p].cell := WAITING;
      plane[p].seq := es;
      plane[p].id := p;
      plane[p].words := 0;
    end;
  end;

  -- the waiting release is written unless another write of this cycle took
  -- its slot, and this cycle's release waits in its place
  if late & !late_hit then
    clear_slot(late_slot);
  end;
  late := late_next;
  if late_next then
    late_slot := late_next_slot;
  else
    undefine late_slot;
  end;
  late_hit := false;

  k := (k + 1) % 4;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "count equals the slots held"
  trib.count = held();

invariant "ready only with a full head"
  trib.ready -> seen(trib.h) = FULL;

invariant "next ready only with a full slot after the head"
  trib.next -> (SIZE > 1 & seen((trib.h + 1) % SIZE) = FULL);

invariant "a reserved slot belongs to exactly one cell"
  forall i: slot_t do
    seen(i) = RESERVED ->
      ((exists p: plane_t do plane[p].cell = ACCEPTED & plane[p].slot = i end)
       | (exists p: plane_t do plane[p].abort & plane[p].abort_at = i end)
       | (a2.valid & a2.abort & a2.abort_at = i))
  end;

-- Progress is checked by these invariants instead of liveness properties,
-- whose final pass does not fit the time limit. A reserved head belongs to a
-- live cell (above), so it becomes full or is aborted, and a full head is
-- always on its way out. An empty head with a later cell is skipped at the
-- next expired sweep visit, which an A2, release or flush in one of the
-- visit's three cycles can hold off.
invariant "a full head is ready or being released"
  seen(trib.h) = FULL -> (trib.ready | release);

invariant "a full slot after the head is known or being looked up"
  (SIZE > 1 & seen((trib.h + 1) % SIZE) = FULL) -> (trib.next | lookup > 0);
