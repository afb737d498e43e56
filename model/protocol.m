-- Atomic cache L2 protocol

const
  LINES: 2;
  CLOCK_MOD: 8;
  LEASE_LEN: 2;
  SCRUB_LIMIT: 1;
  QUEUE_DEPTH: 8;
  MAX_RESETS: 2;
  JOINT_RESET: false;

type
  Line: 0..LINES-1;
  Bit: 0..1;
  Tick: 0..CLOCK_MOD-1;
  Left: -SCRUB_LIMIT..LEASE_LEN;
  LineState: enum { INVALID, LEASED, EXCLUSIVE };
  Operation: enum { NO_OP, BLOCK_OP, DEVICE_OP };
  Wait: enum { WAIT_NONE, WAIT_FILL, WAIT_GRANT, WAIT_RESULT };
  Command: enum { ACQ_LEASE, ACQ_EXCL, UPGRADE, WRITEBACK, RELEASE, ATOMIC, RELEASE_ALL };
  Kind: enum { LEASE_DATA, EXCL_DATA, UPGRADE_GRANT, ATOMIC_RESULT };
  Holder: enum { FREE, HELD_BY_BLOCK, HELD_BY_OTHER };

  -- Left counts lease ticks without wrap, for the wrap check only.
  BankLine: record
    state: LineState;
    dirty: boolean;
    data: Bit;
    expiry: Tick;
    left: Left;
    op: Operation;
    wait: Wait;
  end;

  Message: record
    command: Command;
    line: Line;
    data: Bit;
    epoch: Bit;
  end;

  Response: record
    valid: boolean;
    kind: Kind;
    data: Bit;
  end;

  DirectoryLine: record
    holder: Holder;
    data: Bit;
    otherData: Bit;
  end;

var
  bank: array [Line] of BankLine;
  queue: array [0..QUEUE_DEPTH-1] of Message;
  queueCount: 0..QUEUE_DEPTH;
  response: array [Line] of array [Bit] of Response;
  directory: array [Line] of DirectoryLine;
  serial: array [Line] of Bit;
  now: Tick;
  policy: Bit;
  epoch: Bit;
  oldResponses: 0..LINES;
  releaseAllDue: boolean;
  resets: 0..MAX_RESETS;

-- lease test as the bank makes it
function Live(expiry: Tick): boolean;
var distance: 0..CLOCK_MOD-1;
begin
  distance := (expiry - now + CLOCK_MOD) % CLOCK_MOD;
  return distance >= 1 & distance <= CLOCK_MOD/2 - 1;
end;

function Draining(): boolean;
begin
  return oldResponses > 0 | releaseAllDue;
end;

procedure ClearLine(l: Line);
begin
  bank[l].state := INVALID;
  undefine bank[l].dirty;
  undefine bank[l].data;
  undefine bank[l].expiry;
  undefine bank[l].left;
end;

procedure Send(command: Command; l: Line);
begin
  assert queueCount < QUEUE_DEPTH "L2 request queue overflow";
  undefine queue[queueCount];
  queue[queueCount].command := command;
  if command != RELEASE_ALL then
    queue[queueCount].line := l;
  endif;
  if command = WRITEBACK then
    queue[queueCount].data := bank[l].data;
  endif;
  if command = ACQ_LEASE | command = ACQ_EXCL | command = UPGRADE | command = ATOMIC then
    queue[queueCount].epoch := epoch;
  endif;
  queueCount := queueCount + 1;
end;

-- write back if dirty, then release
procedure Retire(l: Line);
begin
  if bank[l].dirty then
    Send(WRITEBACK, l);
  endif;
  Send(RELEASE, l);
  ClearLine(l);
end;

procedure Grant(l: Line);
begin
  bank[l].expiry := (now + LEASE_LEN) % CLOCK_MOD;
  bank[l].left := LEASE_LEN;
end;

-- the old value must be the serial one
procedure Execute(l: Line);
begin
  assert bank[l].data = serial[l] "block executed on stale data";
  bank[l].data := 1 - bank[l].data;
  serial[l] := 1 - serial[l];
  bank[l].dirty := true;
  bank[l].op := NO_OP;
end;

-- The value the L2 will hold once the writebacks already sent have landed.
function L2Value(l: Line): Bit;
var value: Bit;
begin
  value := directory[l].data;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queueCount then
      if queue[i].command = WRITEBACK & queue[i].line = l then
        value := queue[i].data;
      endif;
    endif;
  endfor;
  return value;
end;

procedure PopQueue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;
end;

procedure Respond(l: Line; kind: Kind; data: Bit; e: Bit);
begin
  assert !response[l][e].valid "second response in flight for one id";
  response[l][e].valid := true;
  response[l][e].kind := kind;
  if kind != UPGRADE_GRANT then
    response[l][e].data := data;
  endif;
end;

startstate "reset"
  for l: Line do
    undefine bank[l];
    bank[l].op := NO_OP;
    bank[l].wait := WAIT_NONE;
    ClearLine(l);
    for e: Bit do
      undefine response[l][e];
      response[l][e].valid := false;
    endfor;
    undefine directory[l].otherData;
    directory[l].holder := FREE;
    directory[l].data := 0;
    serial[l] := 0;
  endfor;
  undefine queue;
  queueCount := 0;
  now := 0;
  policy := 0;
  epoch := 0;
  oldResponses := 0;
  releaseAllDue := false;
  resets := 0;
endstartstate;

-- LSU port

ruleset l: Line; op: Operation do
  rule "lsu request"
    op != NO_OP & bank[l].op = NO_OP
  ==>
    bank[l].op := op;
  endrule;
endruleset;

-- bank lookup

ruleset l: Line do

  rule "lookup block hit"
    bank[l].op = BLOCK_OP & bank[l].wait = WAIT_NONE
    & bank[l].state != INVALID & Live(bank[l].expiry)
  ==>
    Execute(l);
  endrule;

  rule "lookup block miss"
    bank[l].op = BLOCK_OP & bank[l].wait = WAIT_NONE
    & bank[l].state = INVALID & !Draining()
  ==>
    Send(ACQ_LEASE, l);
    bank[l].wait := WAIT_FILL;
  endrule;

  rule "lookup device forward"
    bank[l].op = DEVICE_OP & bank[l].wait = WAIT_NONE
    & policy = 0 & !Draining()
  ==>
    if bank[l].state != INVALID then
      Retire(l);
    endif;
    Send(ATOMIC, l);
    bank[l].wait := WAIT_RESULT;
  endrule;

  rule "lookup device exclusive hit"
    bank[l].op = DEVICE_OP & bank[l].wait = WAIT_NONE & policy = 1
    & bank[l].state = EXCLUSIVE & Live(bank[l].expiry)
  ==>
    Execute(l);
  endrule;

  rule "lookup device promote"
    bank[l].op = DEVICE_OP & bank[l].wait = WAIT_NONE & policy = 1
    & bank[l].state = LEASED & Live(bank[l].expiry) & !Draining()
  ==>
    if bank[l].dirty then
      Send(WRITEBACK, l);
      bank[l].dirty := false;
    endif;
    Send(UPGRADE, l);
    bank[l].wait := WAIT_GRANT;
  endrule;

  rule "lookup device miss"
    bank[l].op = DEVICE_OP & bank[l].wait = WAIT_NONE & policy = 1
    & bank[l].state = INVALID & !Draining()
  ==>
    Send(ACQ_EXCL, l);
    bank[l].wait := WAIT_FILL;
  endrule;

  -- An expired line that is still held is retired before it can be
  -- acquired again, because an acquire from the holder is never granted.
  rule "scrub expired line"
    bank[l].state != INVALID & bank[l].wait = WAIT_NONE
    & !Live(bank[l].expiry)
  ==>
    Retire(l);
  endrule;

  -- fill port
  ruleset e: Bit do
    rule "fill"
      response[l][e].valid
    ==>
      if oldResponses > 0 then
        oldResponses := oldResponses - 1;
      elsif e != epoch then
        -- drop a fill of the other epoch
      else
        switch response[l][e].kind
        case LEASE_DATA, EXCL_DATA:
          assert bank[l].wait = WAIT_FILL & bank[l].state = INVALID "unexpected fill";
          bank[l].state := (response[l][e].kind = LEASE_DATA ? LEASED : EXCLUSIVE);
          bank[l].data := response[l][e].data;
          bank[l].dirty := false;
          Grant(l);
        case UPGRADE_GRANT:
          assert bank[l].wait = WAIT_GRANT & bank[l].state = LEASED "unexpected upgrade grant";
          bank[l].state := EXCLUSIVE;
          Grant(l);
        case ATOMIC_RESULT:
          assert bank[l].wait = WAIT_RESULT "unexpected atomic result";
          bank[l].op := NO_OP;
        endswitch;
        bank[l].wait := WAIT_NONE;
      endif;
      undefine response[l][e];
      response[l][e].valid := false;
    endrule;
  endruleset;

endruleset;

-- drain end
rule "send release all"
  releaseAllDue & oldResponses = 0
==>
  Send(RELEASE_ALL, 0);
  releaseAllDue := false;
endrule;

-- lose lines and requests
procedure CoreReset();
begin
  for l: Line do
    if bank[l].state != INVALID & bank[l].dirty then
      serial[l] := L2Value(l);
    endif;
    ClearLine(l);
    if bank[l].wait != WAIT_NONE then
      oldResponses := oldResponses + 1;
    endif;
    bank[l].wait := WAIT_NONE;
    bank[l].op := NO_OP;
  endfor;
  epoch := 1 - epoch;
  now := 0;
  releaseAllDue := true;
  resets := resets + 1;
end;

rule "core reset"
  resets < MAX_RESETS
==>
  CoreReset();
endrule;

-- The count is cleared here while the L2 keeps running.
rule "core and fabric reset"
  JOINT_RESET & resets < MAX_RESETS
==>
  CoreReset();
  oldResponses := 0;
endrule;

-- The clock waits for the scrubber, which models its retirement bound.
rule "lease clock tick"
  forall l: Line do
    bank[l].state = INVALID | bank[l].left > -SCRUB_LIMIT
  endforall
==>
  now := (now + 1) % CLOCK_MOD;
  for l: Line do
    if bank[l].state != INVALID then
      bank[l].left := bank[l].left - 1;
    endif;
  endfor;
endrule;

rule "policy write"
  true
==>
  policy := 1 - policy;
endrule;

-- L2 directory

rule "l2 takes request"
  queueCount > 0
  & !((queue[0].command = ACQ_LEASE | queue[0].command = ACQ_EXCL | queue[0].command = ATOMIC)
      & directory[queue[0].line].holder = HELD_BY_OTHER)
==>
  alias m: queue[0] do
    switch m.command
    case ACQ_LEASE, ACQ_EXCL:
      assert directory[m.line].holder = FREE "acquire of a line the block holds";
      directory[m.line].holder := HELD_BY_BLOCK;
      Respond(m.line, (m.command = ACQ_LEASE ? LEASE_DATA : EXCL_DATA),
              directory[m.line].data, m.epoch);
    case UPGRADE:
      assert directory[m.line].holder = HELD_BY_BLOCK "upgrade from a non-holder";
      Respond(m.line, UPGRADE_GRANT, 0, m.epoch);
    case WRITEBACK:
      assert directory[m.line].holder = HELD_BY_BLOCK "writeback from a non-holder";
      directory[m.line].data := m.data;
    case RELEASE:
      assert directory[m.line].holder = HELD_BY_BLOCK "release from a non-holder";
      directory[m.line].holder := FREE;
    case ATOMIC:
      assert directory[m.line].holder = FREE "atomic on a line the block holds";
      assert directory[m.line].data = serial[m.line] "L2 executed on stale data";
      Respond(m.line, ATOMIC_RESULT, directory[m.line].data, m.epoch);
      directory[m.line].data := 1 - directory[m.line].data;
      serial[m.line] := 1 - serial[m.line];
    case RELEASE_ALL:
      for l: Line do
        if directory[l].holder = HELD_BY_BLOCK then
          directory[l].holder := FREE;
        endif;
      endfor;
    endswitch;
  endalias;
  PopQueue();
endrule;

-- other SM

ruleset l: Line do

  rule "other acquires"
    directory[l].holder = FREE
  ==>
    directory[l].holder := HELD_BY_OTHER;
    directory[l].otherData := directory[l].data;
  endrule;

  rule "other executes"
    directory[l].holder = HELD_BY_OTHER
  ==>
    assert directory[l].otherData = serial[l] "other SM executed on stale data";
    directory[l].otherData := 1 - directory[l].otherData;
    serial[l] := 1 - serial[l];
  endrule;

  rule "other releases"
    directory[l].holder = HELD_BY_OTHER
  ==>
    directory[l].data := directory[l].otherData;
    undefine directory[l].otherData;
    directory[l].holder := FREE;
  endrule;

  rule "other atomic at L2"
    directory[l].holder = FREE
  ==>
    assert directory[l].data = serial[l] "L2 executed on stale data";
    directory[l].data := 1 - directory[l].data;
    serial[l] := 1 - serial[l];
  endrule;

endruleset;

-- checks

invariant "single holder"
  forall l: Line do
    bank[l].state != INVALID -> directory[l].holder = HELD_BY_BLOCK
  endforall;

invariant "clean line matches serial value"
  forall l: Line do
    (bank[l].state != INVALID & !bank[l].dirty) -> bank[l].data = serial[l]
  endforall;

invariant "wrapped lease test agrees with time"
  forall l: Line do
    bank[l].state != INVALID -> (Live(bank[l].expiry) = (bank[l].left > 0))
  endforall;

invariant "lease clock bound"
  forall l: Line do
    bank[l].state != INVALID -> bank[l].left >= -SCRUB_LIMIT
  endforall;

liveness "every request completes and the drain ends"
  !Draining() & forall l: Line do bank[l].op = NO_OP endforall;
