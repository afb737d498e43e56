-- Atomic cache bank pipeline

const
  WAYS: 2;
  LINES: 3;
  PENDING: 2;
  MAX_OPS: 6;
  -- rules added after the first runs (see the findings)
  STALL_ON_FULL_BUFFER: true;
  FILL_WAITS_FOR_VICTIM: true;
  RESERVE_PENDING_ENTRY: true;

type
  Way: 0..WAYS-1;
  LineId: 0..LINES-1;
  Bit: 0..1;
  Count: 0..MAX_OPS;
  Slot: 0..PENDING-1;
  Source: enum { NEW_REQUEST, REPLAY, FILL };

  Entry: record
    valid: boolean;
    line: LineId;
    dirty: boolean;
    fetching: boolean;
  end;

  Tags: array [Way] of Entry;

  TagWrite: record
    valid: boolean;
    way: Way;
    entry: Entry;
  end;

  -- one operation in the lookup or compare stage
  Stage: record
    valid: boolean;
    source: Source;
    line: LineId;
    seq: Count;
    slot: Slot;
    tags: Tags;
  end;

  Request: record
    valid: boolean;
    line: LineId;
    seq: Count;
  end;

  PendingEntry: record
    valid: boolean;
    line: LineId;
    seq: Count;
    age: Slot;
    replayed: boolean;
  end;

  L2Slot: record
    busy: boolean;
    line: LineId;
    way: Way;
    filled: boolean;
    installing: boolean;
  end;

  Victim: record
    valid: boolean;
    line: LineId;
    way: Way;
    dirty: boolean;
  end;

var
  tagRam: Tags;
  dataRam: array [Way] of Bit;
  writeBuffer: TagWrite;
  bypass: TagWrite;
  input: Request;
  lookup: Stage;
  compare: Stage;
  pending: array [Slot] of PendingEntry;
  l2: L2Slot;
  victim: Victim;
  memory: array [LineId] of Bit;
  serial: array [LineId] of Bit;
  issued: array [LineId] of Count;
  executed: array [LineId] of Count;
  issuedTotal: Count;

-- helpers

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearWrite(var w: TagWrite);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function CurrentTags(): Tags;
var t: Tags;
begin
  t := tagRam;
  if writeBuffer.valid then
    t[writeBuffer.way] := writeBuffer.entry;
  endif;
  return t;
end;

function LineBusy(t: Tags; line: LineId): boolean;
begin
  if victim.valid & victim.line = line then
    return true;
  endif;
  for w: Way do
    if t[w].valid & t[w].line = line & t[w].fetching then
      return true;
    endif;
  endfor;
  return false;
end;

function Resident(t: Tags; line: LineId): boolean;
begin
  for w: Way do
    if t[w].valid & t[w].line = line & !t[w].fetching then
      return true;
    endif;
  endfor;
  return false;
end;

function PendingFor(line: LineId): boolean;
begin
  for p: Slot do
    if pending[p].valid & pending[p].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function FreeSlots(): 0..PENDING;
var n: 0..PENDING;
begin
  n := 0;
  for p: Slot do
    if !pending[p].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- A replay waits until its line is free and it could make progress.
function Replayable(p: Slot; t: Tags): boolean;
begin
  if !pending[p].valid | pending[p].replayed | LineBusy(t, pending[p].line) then
    return false;
  endif;
  for q: Slot do
    if pending[q].valid & pending[q].line = pending[p].line
       & pending[q].age < pending[p].age & !pending[q].replayed then
      return false;
    endif;
  endfor;
  return Resident(t, pending[p].line) | (!l2.busy & !victim.valid);
end;

function OneWayPerLine(): boolean;
var t: Tags;
begin
  t := CurrentTags();
  for v: Way do
    for w: Way do
      if v != w & t[v].valid & t[w].valid & t[v].line = t[w].line then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

function Absent(l: LineId): boolean;
var t: Tags;
begin
  t := CurrentTags();
  return !Resident(t, l) & !(victim.valid & victim.line = l);
end;

function LineIn(w: Way): LineId;
var t: Tags;
begin
  t := CurrentTags();
  return t[w].line;
end;

function Holds(w: Way): boolean;
var t: Tags;
begin
  t := CurrentTags();
  return t[w].valid & !t[w].fetching;
end;

-- free an entry and age the younger ones
procedure Retire(p: Slot);
begin
  for q: Slot do
    if pending[q].valid & pending[q].age > pending[p].age then
      pending[q].age := pending[q].age - 1;
    endif;
  endfor;
  undefine pending[p];
  pending[p].valid := false;
end;

startstate "reset"
  for w: Way do
    ClearEntry(tagRam[w]);
    undefine dataRam[w];
  endfor;
  ClearWrite(writeBuffer);
  ClearWrite(bypass);
  undefine input;
  input.valid := false;
  ClearStage(lookup);
  ClearStage(compare);
  for p: Slot do
    undefine pending[p];
    pending[p].valid := false;
  endfor;
  undefine l2;
  l2.busy := false;
  undefine victim;
  victim.valid := false;
  for l: LineId do
    memory[l] := 0;
    serial[l] := 0;
    issued[l] := 0;
    executed[l] := 0;
  endfor;
  issuedTotal := 0;
endstartstate;

-- bank input register

ruleset l: LineId do
  rule "request arrives"
    !input.valid & issuedTotal < MAX_OPS
  ==>
    input.valid := true;
    input.line := l;
    input.seq := issued[l];
    issued[l] := issued[l] + 1;
    issuedTotal := issuedTotal + 1;
  endrule;
endruleset;

-- L2 and data stage events

rule "L2 fill returns"
  l2.busy & !l2.filled
==>
  l2.filled := true;
endrule;

-- The data stage reads the victim's word, and the write-back leaves.
rule "victim data read"
  victim.valid
==>
  if victim.dirty then
    memory[victim.line] := dataRam[victim.way];
  endif;
  undefine victim;
  victim.valid := false;
endrule;

-- one core cycle
rule "cycle"
  true
==>
  var view: Tags;
  var current: Tags;
  var change: TagWrite;
  var toPending: boolean;
  var hitWay: Way;
  var hit: boolean;
  var candidate: Way;
  var found: boolean;
  var next: Stage;
  var chosen: Slot;
  var reserved: 0..1;
  var reading: boolean;
  begin
    current := CurrentTags();
    reading := lookup.valid;
    if reading then
      lookup.tags := current;
    endif;
    ClearWrite(change);
    toPending := false;

    -- compare: snapshot plus the bypassed change
    if compare.valid then
      view := compare.tags;
      if bypass.valid then
        view[bypass.way] := bypass.entry;
      endif;
      assert view = current "compare used a stale tag";

      if compare.source = FILL then
        -- install the line
        assert !(victim.valid & victim.way = l2.way) "way reused before its write-back was read";
        change.valid := true;
        change.way := l2.way;
        change.entry := view[l2.way];
        change.entry.fetching := false;
        dataRam[l2.way] := memory[l2.line];
        undefine l2;
        l2.busy := false;
      else
        hit := false;
        for w: Way do
          if view[w].valid & view[w].line = compare.line & !view[w].fetching then
            hit := true;
            hitWay := w;
          endif;
        endfor;

        if compare.source = NEW_REQUEST & PendingFor(compare.line) then
          toPending := true;
        elsif LineBusy(view, compare.line) then
          toPending := true;
        elsif hit then
          -- execute the operation
          assert compare.seq = executed[compare.line] "operation out of order or repeated";
          assert dataRam[hitWay] = serial[compare.line] "operation read a stale word";
          executed[compare.line] := executed[compare.line] + 1;
          dataRam[hitWay] := 1 - dataRam[hitWay];
          serial[compare.line] := 1 - serial[compare.line];
          if !view[hitWay].dirty then
            change.valid := true;
            change.way := hitWay;
            change.entry := view[hitWay];
            change.entry.dirty := true;
          endif;
          if compare.source = REPLAY then
            Retire(compare.slot);
          endif;
        else
          -- miss: choose a way, an invalid one first
          found := false;
          for w: Way do
            if !found & !view[w].valid then
              found := true;
              candidate := w;
            endif;
          endfor;
          for w: Way do
            if !found & !view[w].fetching then
              found := true;
              candidate := w;
            endif;
          endfor;
          if l2.busy | victim.valid | !found then
            toPending := true;
          else
            if view[candidate].valid then
              victim.valid := true;
              victim.line := view[candidate].line;
              victim.way := candidate;
              victim.dirty := view[candidate].dirty;
            endif;
            change.valid := true;
            change.way := candidate;
            change.entry.valid := true;
            change.entry.line := compare.line;
            change.entry.dirty := false;
            change.entry.fetching := true;
            l2.busy := true;
            l2.line := compare.line;
            l2.way := candidate;
            l2.filled := false;
            l2.installing := false;
            toPending := true;
          endif;
        endif;

        -- park the operation in the pending table
        if toPending then
          if compare.source = REPLAY then
            pending[compare.slot].replayed := false;
          else
            assert FreeSlots() > 0 "pending table overflow";
            found := false;
            for p: Slot do
              if !found & !pending[p].valid then
                found := true;
                pending[p].age := PENDING - FreeSlots();
                pending[p].valid := true;
                pending[p].line := compare.line;
                pending[p].seq := compare.seq;
                pending[p].replayed := false;
              endif;
            endfor;
          endif;
        endif;
      endif;
    endif;

    -- lookup moves to compare
    reserved := (lookup.valid & lookup.source = NEW_REQUEST ? 1 : 0);
    compare := lookup;

    -- drain the write buffer in a cycle without a tag read
    if !reading & writeBuffer.valid then
      tagRam[writeBuffer.way] := writeBuffer.entry;
      ClearWrite(writeBuffer);
    endif;

    -- Hold the next lookup back while the buffer is still full, so that
    -- the buffered write reaches the SRAM in the next cycle.
    ClearStage(next);
    if !(STALL_ON_FULL_BUFFER & (writeBuffer.valid | change.valid)) then
      -- start a lookup: fill, then replay, then new request
      if l2.busy & l2.filled & !l2.installing
         & !(FILL_WAITS_FOR_VICTIM & victim.valid & victim.way = l2.way) then
        next.valid := true;
        next.source := FILL;
        l2.installing := true;
      else
        found := false;
        for p: Slot do
          if Replayable(p, current) then
            if !found | pending[p].age < pending[chosen].age then
              chosen := p;
            endif;
            found := true;
          endif;
        endfor;
        if found then
          next.valid := true;
          next.source := REPLAY;
          next.line := pending[chosen].line;
          next.seq := pending[chosen].seq;
          next.slot := chosen;
          pending[chosen].replayed := true;
        elsif input.valid
              & (!RESERVE_PENDING_ENTRY | FreeSlots() > reserved) then
          next.valid := true;
          next.source := NEW_REQUEST;
          next.line := input.line;
          next.seq := input.seq;
          undefine input;
          input.valid := false;
        endif;
      endif;
    endif;
    lookup := next;

    -- register the change for the bypass and the buffer
    bypass := change;
    if change.valid then
      assert !(writeBuffer.valid & writeBuffer.way != change.way) "tag write buffer overflow";
      writeBuffer := change;
    endif;
endrule;

-- start another batch once everything has completed
rule "restart"
  issuedTotal = MAX_OPS & !input.valid & !lookup.valid & !compare.valid
  & forall p: Slot do !pending[p].valid endforall
==>
  for l: LineId do
    issued[l] := 0;
    executed[l] := 0;
  endfor;
  issuedTotal := 0;
endrule;

-- checks

invariant "one way per line"
  OneWayPerLine();

invariant "resident line holds the serial value"
  forall w: Way do
    Holds(w) -> dataRam[w] = serial[LineIn(w)]
  endforall;

invariant "absent line is current in L2"
  forall l: LineId do
    Absent(l) -> memory[l] = serial[l]
  endforall;

liveness "every operation completes"
  forall l: LineId do executed[l] = issued[l] endforall;
