-- Atomic cache bank pipeline as built

const
  WAYS: 2;
  LINES: 3;
  PENDING: 3;
  SLOTS: 2;
  MAX_OPS: 3;
  BEATS: 2;
  CHANNEL: 2;
  -- free entries that req_ready keeps back (2 of 16 in the RTL)
  ROOM_MARGIN: 2;
  LOAD_CYCLES: 4;
  INSERT_ROWS: 4;
  -- lease ends per batch
  EXPIRIES: 0;

type
  Way: 0..WAYS-1;
  LineId: 0..LINES-1;
  Bit: 0..1;
  Count: 0..MAX_OPS;
  Index: 0..PENDING-1;
  PendingCount: 0..PENDING;
  SlotId: 0..SLOTS-1;
  Source: enum { NEW_REQUEST, REPLAY, SCRUB };
  OpKind: enum { HIT, ACTION };
  MessageKind: enum { RETIRE, ACQUIRE };

  PendingEntry: record
    valid: boolean;
    line: LineId;
    seq: Count;
    hasPred: boolean;
    pred: Index;
    isTail: boolean;
    waiting: boolean;
    waitResource: boolean;
    waitSlot: SlotId;
    inflight: boolean;
    -- ghost: in the table when its line was installed
    covered: boolean;
  end;

  -- compare stage register
  Stage: record
    valid: boolean;
    source: Source;
    line: LineId;
    seq: Count;
    index: Index;
    match: array [Index] of boolean;
    read: array [Way] of boolean;
    tag: array [Way] of LineId;
  end;

  Operation: record
    kind: OpKind;
    line: LineId;
    way: Way;
    writeback: boolean;
    retire: boolean;
    victimLine: LineId;
    acquire: boolean;
    slot: SlotId;
  end;

  Message: record
    kind: MessageKind;
    line: LineId;
    dirty: boolean;
    data: Bit;
    slot: SlotId;
  end;

  Slot: record
    valid: boolean;
    line: LineId;
    way: Way;
  end;

  Response: record
    valid: boolean;
    data: Bit;
    beat: 0..BEATS-1;
  end;

  FillRegister: record
    valid: boolean;
    slot: SlotId;
    data: Bit;
    last: boolean;
  end;

  TagWrite: record
    valid: boolean;
    way: Way;
    line: LineId;
    slot: SlotId;
  end;

  Pin: record
    valid: boolean;
    line: LineId;
    seq: Count;
  end;

var
  -- input pins and register
  pin: Pin;
  ready: boolean;
  inValid: boolean;
  inReplay: boolean;
  inLine: LineId;
  inSeq: Count;
  inIndex: Index;
  load: 0..LOAD_CYCLES;

  -- pending table
  pending: array [Index] of PendingEntry;
  pendingCount: PendingCount;
  inserting: 0..INSERT_ROWS;

  -- lookup and line state
  compare: Stage;
  tagLine: array [Way] of LineId;
  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  expired: array [Way] of boolean;
  kept: array [Way] of boolean;
  retry: boolean;
  victimPointer: Way;
  scrubActive: boolean;
  scrubInFlight: boolean;

  -- slots and fills
  slots: array [SlotId] of Slot;
  responses: array [SlotId] of Response;
  fill: FillRegister;
  tagWrite: TagWrite;

  -- data stage
  ops: array [0..1] of Operation;
  opCount: 0..2;
  dataRam: array [Way] of Bit;

  -- L2
  channel: array [0..CHANNEL-1] of Message;
  channelCount: 0..CHANNEL;
  memory: array [LineId] of Bit;
  held: array [LineId] of boolean;

  -- ghost state
  serial: array [LineId] of Bit;
  issued: array [LineId] of Count;
  decided: array [LineId] of Count;
  done: array [LineId] of Count;
  issuedTotal: Count;
  expiries: 0..1;

-- helpers

function Eligible(p: Index): boolean;
begin
  return pending[p].valid & !pending[p].hasPred & !pending[p].waiting & !pending[p].inflight;
end;

function ReplayValid(): boolean;
begin
  return exists p: Index do Eligible(p) endexists;
end;

-- Entries whose line is ready go ahead of resource waits. The RTL takes the oldest of them,
-- and the model lets the replay take any, which covers that order.
function Ready(p: Index): boolean;
begin
  if Eligible(p) then
    return !pending[p].waitResource;
  endif;
  return false;
end;

function Candidate(r: Index): boolean;
begin
  if Ready(r) then
    return true;
  endif;
  return Eligible(r) & !exists p: Index do Ready(p) endexists;
end;

-- new requests are held while any entry waits for a slot or a way
function ResourceWait(): boolean;
begin
  return exists p: Index do pending[p].valid & pending[p].waitResource endexists;
end;

function TakeNow(): boolean;
begin
  return ReplayValid() & load = 0 & !inValid & !ready & inserting = 0;
end;

function SlotFree(): boolean;
begin
  return exists s: SlotId do !slots[s].valid endexists;
end;

function FreeSlot(): SlotId;
var f: SlotId;
begin
  f := 0;
  for s: SlotId do
    if !slots[SLOTS-1-s].valid then
      f := SLOTS-1-s;
    endif;
  endfor;
  return f;
end;

function Reserved(w: Way): boolean;
begin
  return exists s: SlotId do slots[s].valid & slots[s].way = w endexists;
end;

function AnyValid(): boolean;
begin
  return exists w: Way do valid[w] endexists;
end;

function ScrubValid(): boolean;
begin
  return scrubActive & !scrubInFlight & AnyValid();
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearEntry(var e: PendingEntry);
begin
  undefine e;
  e.valid := false;
end;

procedure PushOp(o: Operation);
begin
  assert opCount < 2 "data stage queue overflow";
  ops[opCount] := o;
  opCount := opCount + 1;
end;

procedure PushMessage(m: Message);
begin
  channel[channelCount] := m;
  channelCount := channelCount + 1;
end;

function WritebackQueued(w: Way): boolean;
begin
  for i: 0..1 do
    if i < opCount then
      if ops[i].kind = ACTION & ops[i].writeback & ops[i].way = w then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

startstate "reset"
  undefine pin;
  pin.valid := false;
  ready := false;
  inValid := false;
  inReplay := false;
  undefine inLine;
  undefine inSeq;
  undefine inIndex;
  load := 0;
  for p: Index do
    ClearEntry(pending[p]);
  endfor;
  pendingCount := 0;
  inserting := 0;
  ClearStage(compare);
  for w: Way do
    undefine tagLine[w];
    valid[w] := false;
    dirty[w] := false;
    expired[w] := false;
    kept[w] := false;
    undefine dataRam[w];
  endfor;
  retry := false;
  victimPointer := 0;
  scrubActive := false;
  scrubInFlight := false;
  for s: SlotId do
    undefine slots[s];
    slots[s].valid := false;
    undefine responses[s];
    responses[s].valid := false;
  endfor;
  undefine fill;
  fill.valid := false;
  undefine tagWrite;
  tagWrite.valid := false;
  undefine ops;
  opCount := 0;
  undefine channel;
  channelCount := 0;
  for l: LineId do
    memory[l] := 0;
    held[l] := false;
    serial[l] := 0;
    issued[l] := 0;
    decided[l] := 0;
    done[l] := 0;
  endfor;
  issuedTotal := 0;
  expiries := 0;
endstartstate;

-- requester

ruleset l: LineId do
  rule "request on the pins"
    !pin.valid & issuedTotal < MAX_OPS
  ==>
    pin.valid := true;
    pin.line := l;
    pin.seq := issued[l];
    issued[l] := issued[l] + 1;
    issuedTotal := issuedTotal + 1;
  endrule;
endruleset;

-- lease clock

ruleset w: Way do
  rule "lease ends"
    expiries < EXPIRIES & valid[w] & !expired[w]
  ==>
    expiries := expiries + 1;
    expired[w] := true;
    scrubActive := true;
  endrule;
endruleset;

-- L2, in order on the request channel and in any order across slots

rule "L2 takes a message"
  channelCount > 0
==>
  alias m: channel[0] do
    if m.kind = RETIRE then
      assert held[m.line] "release of a line the block does not hold";
      if m.dirty then
        memory[m.line] := m.data;
      endif;
      assert memory[m.line] = serial[m.line] "retired line is not current in L2";
      held[m.line] := false;
    else
      assert !held[m.line] "acquire of a line the block holds";
      assert !responses[m.slot].valid "second request on a busy slot";
      held[m.line] := true;
      responses[m.slot].valid := true;
      responses[m.slot].data := memory[m.line];
      responses[m.slot].beat := 0;
    endif;
  endalias;
  for i: 0..CHANNEL-2 do
    channel[i] := channel[i+1];
  endfor;
  undefine channel[CHANNEL-1];
  channelCount := channelCount - 1;
endrule;

ruleset s: SlotId do
  rule "L2 sends a fill beat"
    responses[s].valid & !fill.valid
  ==>
    fill.valid := true;
    fill.slot := s;
    fill.data := responses[s].data;
    fill.last := responses[s].beat = BEATS-1;
    if responses[s].beat = BEATS-1 then
      undefine responses[s];
      responses[s].valid := false;
    else
      responses[s].beat := responses[s].beat + 1;
    endif;
  endrule;
endruleset;

-- Write a beat straight into the data array. The last beat registers the tag write.
rule "fill beat written"
  fill.valid & !(fill.last & tagWrite.valid)
==>
  alias w: slots[fill.slot].way do
    assert slots[fill.slot].valid "fill for a free slot";
    assert !WritebackQueued(w) "way refilled before its write-back was read";
    dataRam[w] := fill.data;
    if fill.last then
      tagWrite.valid := true;
      tagWrite.way := w;
      tagWrite.line := slots[fill.slot].line;
      tagWrite.slot := fill.slot;
    endif;
  endalias;
  undefine fill;
  fill.valid := false;
endrule;

-- data stage, in order

rule "data stage"
  opCount > 0
  & (ops[0].kind = HIT
     | channelCount + (ops[0].retire ? 1 : 0) + (ops[0].acquire ? 1 : 0) <= CHANNEL)
==>
  var m: Message;
  begin
    alias o: ops[0] do
      if o.kind = HIT then
        assert dataRam[o.way] = serial[o.line] "operation read a stale word";
        dataRam[o.way] := 1 - dataRam[o.way];
        serial[o.line] := 1 - serial[o.line];
        done[o.line] := done[o.line] + 1;
      else
        if o.retire then
          undefine m;
          m.kind := RETIRE;
          m.line := o.victimLine;
          m.dirty := o.writeback;
          if o.writeback then
            assert dataRam[o.way] = serial[o.victimLine] "write-back read a stale word";
            m.data := dataRam[o.way];
          endif;
          PushMessage(m);
        endif;
        if o.acquire then
          undefine m;
          m.kind := ACQUIRE;
          m.line := o.line;
          m.slot := o.slot;
          PushMessage(m);
        endif;
      endif;
    endalias;
    if opCount = 2 then
      ops[0] := ops[1];
    else
      undefine ops[0];
    endif;
    undefine ops[1];
    opCount := opCount - 1;
endrule;

-- one core cycle of the lookup, the pending table and the input register
ruleset r: Index do
rule "cycle"
  (TakeNow() & Candidate(r)) | (!TakeNow() & r = 0)
==>
  var wake: boolean;
  var wakeSlot: SlotId;
  var wayOk: array [Way] of boolean;
  var tagMatch: array [Way] of boolean;
  var hit: boolean;
  var liveHit: boolean;
  var hitWay: Way;
  var freeWays: array [Way] of boolean;
  var anyFree: boolean;
  var firstFree: Way;
  var evict: array [Way] of boolean;
  var anyEvict: boolean;
  var rotated: Way;
  var victimWay: Way;
  var victimRetire: boolean;
  var victimFound: boolean;
  var candidates: array [Way] of boolean;
  var scrubWay: Way;
  var candidateCount: 0..WAYS;
  var behind: boolean;
  var execute: boolean;
  var acquire: boolean;
  var resource: boolean;
  var insert: boolean;
  var update: boolean;
  var remove: boolean;
  var waitSlot: SlotId;
  var predVector: array [Index] of boolean;
  var anyPred: boolean;
  var predIndex: Index;
  var freeIndex: Index;
  var woken: array [Index] of boolean;
  var op: Operation;
  var clearLine: boolean;
  var clearWay: Way;
  var markDirty: boolean;
  var alloc: boolean;
  var allocSlot: SlotId;
  var allocWay: Way;
  var selectReplay: boolean;
  var selectScrub: boolean;
  var selectNew: boolean;
  var scrubValid: boolean;
  var canAdvance: boolean;
  var advance: boolean;
  var inAdvance: boolean;
  var next: Stage;
  var replayValid: boolean;
  var replayIndex: Index;
  var replayTake: boolean;
  var loadDone: boolean;
  var accept: boolean;
  var inValidNext: boolean;
  var scrubSkip: boolean;
  var scrubDone: boolean;
  var count: PendingCount;
  var resourceWait: boolean;
  var releaseLine: boolean;
  var keptDropped: boolean;
  begin
    -- tag write and wake
    wake := tagWrite.valid;
    if wake then
      wakeSlot := tagWrite.slot;
    else
      undefine wakeSlot;
    endif;

    -- values seen by this cycle's lookup
    scrubValid := ScrubValid();
    replayValid := ReplayValid();
    replayIndex := r;
    selectReplay := inValid & inReplay;
    selectScrub := !selectReplay & scrubValid;
    selectNew := !selectReplay & !selectScrub & inValid;
    canAdvance := !(compare.valid & compare.source = NEW_REQUEST)
                  & !(inserting != 0 & inserting != INSERT_ROWS)
                  & !tagWrite.valid
                  & opCount + (compare.valid ? 1 : 0) < 2;
    advance := canAdvance & (inValid | scrubValid);
    inAdvance := advance & !selectScrub;

    ClearStage(next);
    if advance then
      next.valid := true;
      if selectReplay then
        next.source := REPLAY;
        next.index := inIndex;
      elsif selectScrub then
        next.source := SCRUB;
      else
        next.source := NEW_REQUEST;
      endif;
      if !selectScrub then
        next.line := inLine;
        next.seq := inSeq;
      endif;
      for p: Index do
        next.match[p] := selectNew & pending[p].valid & pending[p].line = inLine;
      endfor;
      for w: Way do
        next.read[w] := valid[w];
        if valid[w] then
          next.tag[w] := tagLine[w];
        endif;
      endfor;
    endif;

    -- compare stage
    behind := false;
    execute := false;
    acquire := false;
    resource := false;
    clearLine := false;
    markDirty := false;
    alloc := false;
    undefine clearWay;
    undefine hitWay;
    undefine victimWay;
    undefine allocWay;
    if compare.valid then
      for w: Way do
        wayOk[w] := compare.read[w] & valid[w];
        -- the tag read at lookup must still be the array's content
        if wayOk[w] then
          assert compare.tag[w] = tagLine[w] "compare used a stale tag";
        endif;
        freeWays[w] := !valid[w] & !Reserved(w);
        evict[w] := wayOk[w] & !Reserved(w) & !kept[w];
      endfor;

      if compare.source = SCRUB then
        candidateCount := 0;
        undefine scrubWay;
        for w: Way do
          candidates[w] := wayOk[w] & !Reserved(w) & expired[w];
          if candidates[w] then
            candidateCount := candidateCount + 1;
          endif;
        endfor;
        for w: Way do
          if candidates[WAYS-1-w] then
            scrubWay := WAYS-1-w;
          endif;
        endfor;
        if candidateCount > 0 then
          undefine op;
          op.kind := ACTION;
          op.way := scrubWay;
          op.line := compare.tag[scrubWay];
          op.victimLine := compare.tag[scrubWay];
          op.writeback := dirty[scrubWay];
          op.retire := true;
          op.acquire := false;
          PushOp(op);
          clearLine := true;
          clearWay := scrubWay;
        endif;
        scrubInFlight := false;
        if candidateCount <= 1 then
          scrubActive := false;
        endif;
      else
        hit := false;
        liveHit := false;
        for w: Way do
          tagMatch[w] := wayOk[w] & compare.tag[w] = compare.line;
          if tagMatch[w] then
            hit := true;
            hitWay := w;
            if !expired[w] then
              liveHit := true;
            endif;
          endif;
          -- no operation may miss a line that the array holds
          assert tagMatch[w] = (valid[w] & tagLine[w] = compare.line) "compare used a stale tag";
        endfor;

        -- victim: the expired line itself, a free way, else a valid way in turn
        anyFree := false;
        for w: Way do
          if freeWays[WAYS-1-w] then
            firstFree := WAYS-1-w;
            anyFree := true;
          endif;
        endfor;
        anyEvict := false;
        rotated := victimPointer;
        for i: Way do
          if evict[(victimPointer + WAYS-1-i) % WAYS] then
            rotated := (victimPointer + WAYS-1-i) % WAYS;
            anyEvict := true;
          endif;
        endfor;
        victimFound := true;
        victimRetire := true;
        if hit then
          victimWay := hitWay;
        elsif anyFree then
          victimWay := firstFree;
          victimRetire := false;
        else
          victimWay := rotated;
          victimFound := anyEvict;
        endif;

        behind := compare.source = NEW_REQUEST & exists p: Index do compare.match[p] endexists;
        execute := !behind & liveHit;
        acquire := !behind & !liveHit & SlotFree() & victimFound;
        resource := !behind & !execute & !acquire;

        if execute then
          assert compare.seq = decided[compare.line] "operation out of order or repeated";
          decided[compare.line] := decided[compare.line] + 1;
          undefine op;
          op.kind := HIT;
          op.line := compare.line;
          op.way := hitWay;
          op.writeback := false;
          op.retire := false;
          op.acquire := false;
          PushOp(op);
          markDirty := true;
        elsif acquire then
          if victimRetire & !hit then
            assert forall p: Index do
              !(pending[p].valid & pending[p].covered & pending[p].line = compare.tag[victimWay])
            endforall "line evicted before the requests waiting on it replayed";
          endif;
          allocSlot := FreeSlot();
          undefine op;
          op.kind := ACTION;
          op.line := compare.line;
          op.way := victimWay;
          op.retire := victimRetire;
          op.writeback := victimRetire & dirty[victimWay];
          if victimRetire then
            op.victimLine := compare.tag[victimWay];
          endif;
          op.acquire := true;
          op.slot := allocSlot;
          PushOp(op);
          alloc := true;
          allocWay := victimWay;
          if victimRetire then
            clearLine := true;
            clearWay := victimWay;
          endif;
          if victimRetire & !hit then
            victimPointer := (victimPointer + 1) % WAYS;
          endif;
        endif;
      endif;
    endif;

    insert := compare.valid & compare.source = NEW_REQUEST & (behind | acquire | resource);
    update := compare.valid & compare.source = REPLAY & (acquire | resource);
    remove := compare.valid & compare.source = REPLAY & execute;

    -- the last request of a kept line to leave the table releases the way
    releaseLine := remove & pending[compare.index].isTail;
    keptDropped := false;
    if releaseLine then
      keptDropped := kept[hitWay];
    endif;
    if clearLine then
      keptDropped := keptDropped | kept[clearWay];
    endif;
    if alloc then
      waitSlot := allocSlot;
    else
      undefine waitSlot;
    endif;

    -- replay choice and load into the input register
    replayTake := replayValid & load = 0 & !inValid & !ready & inserting = 0;
    loadDone := load = 1;
    accept := pin.valid & ready;
    inValidNext := (inValid & !inAdvance) | accept | loadDone;

    -- pending table
    anyPred := false;
    predIndex := 0;
    freeIndex := 0;
    for p: Index do
      predVector[p] := insert & compare.match[p] & pending[p].valid & pending[p].isTail;
      if predVector[p] then
        anyPred := true;
        predIndex := p;
      endif;
      if !pending[PENDING-1-p].valid then
        freeIndex := PENDING-1-p;
      endif;
      woken[p] := pending[p].valid & pending[p].waiting
                  & (pending[p].waitResource ? (wake | retry) : (wake & pending[p].waitSlot = wakeSlot));
    endfor;
    if insert then
      assert !pending[freeIndex].valid "pending table overflow";
    endif;
    count := pendingCount;
    resourceWait := ResourceWait();

    for p: Index do
      if woken[p] then
        pending[p].waiting := false;
      endif;
      if remove & pending[p].valid & pending[p].hasPred & pending[p].pred = compare.index then
        pending[p].hasPred := false;
        undefine pending[p].pred;
      endif;
      if predVector[p] then
        pending[p].isTail := false;
      endif;
    endfor;
    if replayTake then
      pending[replayIndex].inflight := true;
    endif;
    if update then
      assert EXPIRIES > 0 | !pending[compare.index].covered "request waits again after its line was installed";
      pending[compare.index].waiting := !(resource & (wake | retry));
      pending[compare.index].waitResource := resource;
      pending[compare.index].inflight := false;
      if alloc then
        pending[compare.index].waitSlot := waitSlot;
      else
        undefine pending[compare.index].waitSlot;
      endif;
    endif;
    if remove then
      ClearEntry(pending[compare.index]);
    endif;
    if insert then
      alias e: pending[freeIndex] do
        e.valid := true;
        e.line := compare.line;
        e.seq := compare.seq;
        e.hasPred := anyPred;
        if anyPred then
          e.pred := predIndex;
        else
          undefine e.pred;
        endif;
        e.isTail := true;
        e.waiting := !behind & !(resource & (wake | retry));
        e.waitResource := resource;
        if alloc then
          e.waitSlot := waitSlot;
        else
          undefine e.waitSlot;
        endif;
        e.inflight := false;
        e.covered := false;
      endalias;
    endif;
    if insert & !remove then
      pendingCount := pendingCount + 1;
    elsif remove & !insert then
      pendingCount := pendingCount - 1;
    endif;

    -- row writes of a new entry hold the lookup and the replay load
    if insert then
      inserting := 1;
    elsif inserting = INSERT_ROWS then
      inserting := 0;
    elsif inserting != 0 then
      inserting := inserting + 1;
    endif;

    -- input register
    if replayTake then
      inReplay := true;
      inIndex := replayIndex;
      load := LOAD_CYCLES;
    elsif load != 0 then
      load := load - 1;
    endif;
    if loadDone then
      inLine := pending[inIndex].line;
      inSeq := pending[inIndex].seq;
    endif;
    if accept then
      inLine := pin.line;
      inSeq := pin.seq;
      inReplay := false;
      undefine pin;
      pin.valid := false;
    endif;
    inValid := inValidNext;
    if !inValid then
      undefine inLine;
      undefine inSeq;
      if load = 0 then
        undefine inIndex;
        inReplay := false;
      endif;
    endif;
    ready := !replayValid & !inValidNext & !replayTake & !(load != 0 & !loadDone)
             & count + ROOM_MARGIN <= PENDING & !resourceWait;

    -- scrubber
    scrubSkip := scrubActive & !scrubInFlight & !AnyValid();
    if scrubSkip then
      scrubActive := false;
    endif;
    if advance & selectScrub then
      scrubInFlight := true;
    endif;

    -- line state: install, retire, first write
    if tagWrite.valid then
      for p: Index do
        if pending[p].valid & pending[p].line = tagWrite.line then
          pending[p].covered := true;
        endif;
      endfor;
      tagLine[tagWrite.way] := tagWrite.line;
      valid[tagWrite.way] := true;
      dirty[tagWrite.way] := false;
      expired[tagWrite.way] := false;
      kept[tagWrite.way] := true;
    endif;
    if clearLine then
      valid[clearWay] := false;
      dirty[clearWay] := false;
      expired[clearWay] := false;
      kept[clearWay] := false;
    endif;
    if releaseLine then
      kept[hitWay] := false;
    endif;
    retry := keptDropped;
    if markDirty then
      dirty[hitWay] := true;
    endif;

    -- slots
    if wake then
      undefine slots[wakeSlot];
      slots[wakeSlot].valid := false;
      undefine tagWrite;
      tagWrite.valid := false;
    endif;
    if alloc then
      slots[allocSlot].valid := true;
      slots[allocSlot].line := compare.line;
      slots[allocSlot].way := allocWay;
    endif;

    compare := next;
endrule;
endruleset;

-- start another batch once everything has completed
rule "restart"
  issuedTotal = MAX_OPS & !pin.valid & !inValid & load = 0 & !compare.valid & opCount = 0
  & pendingCount = 0
  & forall l: LineId do done[l] = issued[l] endforall
==>
  for l: LineId do
    issued[l] := 0;
    decided[l] := 0;
    done[l] := 0;
  endfor;
  issuedTotal := 0;
  expiries := 0;
endrule;

-- checks

invariant "one way per line"
  forall v: Way do forall w: Way do
    (v != w & valid[v] & valid[w]) -> tagLine[v] != tagLine[w]
  endforall endforall
  & forall s: SlotId do forall w: Way do
    (slots[s].valid & valid[w]) -> tagLine[w] != slots[s].line
  endforall endforall
  & forall s: SlotId do forall t: SlotId do
    (s != t & slots[s].valid & slots[t].valid) -> slots[s].line != slots[t].line
  endforall endforall;

invariant "a kept way holds a line with requests waiting on it"
  forall w: Way do
    kept[w] -> (valid[w] & exists p: Index do pending[p].valid & pending[p].line = tagLine[w] endexists)
  endforall;

invariant "resident line holds the serial value"
  forall w: Way do
    valid[w] -> dataRam[w] = serial[tagLine[w]]
  endforall;

liveness "every operation completes"
  forall l: LineId do done[l] = issued[l] endforall;
