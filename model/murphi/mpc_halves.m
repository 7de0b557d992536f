-- Histogram half ownership

-- The fault switch selects a broken variant that the check must reject:
-- 0 the design, 1 refit started at the toggle without the drain, 2 channel
-- finished before its last request is taken, 3 overrun toggles at once, 4
-- fit engine waits for data of a clear.
const
  FAULT: 0;
  DEPTH: 3;
  COUNT_MAX: 2;

type
  Channel: 0..1;
  Bin: 0..1;
  Half: 0..1;
  Count: 0..COUNT_MAX;
  Slot: 0..DEPTH - 1;
  Op: enum { OP_UPDATE, OP_LOAD, OP_CLEAR };
  Scheduler: enum { RESET_CLEAR, ACCUMULATE, DRAIN, REFIT };
  Fit: enum { FIT_IDLE, FIT_ISSUE, FIT_WAIT, FIT_RECORD };

  -- Sums are kept for one channel and bin, the tracked word, in each half.
  -- Updates of the other words carry only their half.
  Entry: record
    op: Op;
    half: Half;
    tracked: boolean;
    channel: Channel;
    bin: Bin;
  end;

  Request: record
    valid: boolean;
    op: Op;
    channel: Channel;
    half: Half;
    bin: Bin;
  end;

var
  trackedChannel: Channel;
  trackedBin: Bin;

  scheduler: Scheduler;
  half: Half;
  overrun: boolean;
  clearNext: 0..8;

  -- messages in flight, one place each
  startMessage: boolean;
  doneMessage: boolean;
  loadMessage: array [Slot] of Entry;
  loadMessages: 0..DEPTH;

  fit: Fit;
  fitChannel: Channel;
  fitBin: Bin;
  enabled: boolean;
  outstanding: 0..DEPTH;
  expectBin: Bin;

  request: Request;
  pipeline: array [Slot] of Entry;
  inFlight: 0..DEPTH;

  -- tracked word of each half and the updates taken in its epoch
  word: array [Half] of Count;
  epoch: array [Half] of Count;

function Saturate(value: 0..COUNT_MAX + 1): Count;
begin
  if value > COUNT_MAX then
    return COUNT_MAX;
  else
    return value;
  endif;
end;

function IsTracked(c: Channel; b: Bin): boolean;
begin
  return c = trackedChannel & b = trackedBin;
end;

function PendingWrite(h: Half; op: Op): boolean;
begin
  for i: Slot do
    if i < inFlight & pipeline[i].op = op & pipeline[i].half = h & pipeline[i].tracked then
      return true;
    endif;
  endfor;
  return false;
end;

function OldUpdates(): boolean;
begin
  for i: Slot do
    if i < inFlight & pipeline[i].op = OP_UPDATE & pipeline[i].half != half then
      return true;
    endif;
  endfor;
  return false;
end;

procedure Push(e: Entry);
begin
  assert inFlight < DEPTH "bank pipeline overflow";
  pipeline[inFlight] := e;
  inFlight := inFlight + 1;
end;

procedure Toggle();
begin
  half := 1 - half;
  assert word[half] = 0 | PendingWrite(half, OP_CLEAR) | PendingWrite(half, OP_LOAD)
    "half accumulates again before it is cleared";
  epoch[half] := 0;
  if FAULT = 1 then
    scheduler := REFIT;
    startMessage := true;
  else
    scheduler := DRAIN;
  endif;
end;

procedure StartChannel(c: Channel; enable: boolean);
begin
  fit := FIT_ISSUE;
  fitChannel := c;
  fitBin := 0;
  expectBin := 0;
  enabled := enable;
end;

procedure FinishChannel(enable: boolean);
begin
  if fitChannel < 1 then
    StartChannel(fitChannel + 1, enable);
  else
    fit := FIT_IDLE;
    undefine fitChannel;
    undefine fitBin;
    undefine expectBin;
    undefine enabled;
    assert !doneMessage "done sent twice";
    doneMessage := true;
  endif;
end;

ruleset c: Channel; b: Bin do
startstate "reset"
begin
  trackedChannel := c;
  trackedBin := b;
  scheduler := RESET_CLEAR;
  half := 0;
  overrun := false;
  clearNext := 0;
  startMessage := false;
  doneMessage := false;
  undefine loadMessage;
  loadMessages := 0;
  fit := FIT_IDLE;
  undefine fitChannel;
  undefine fitBin;
  undefine enabled;
  outstanding := 0;
  undefine expectBin;
  undefine request;
  request.valid := false;
  undefine pipeline;
  inFlight := 0;
  undefine word;
  undefine epoch;
end;
end;

-- post-reset clear of all eight words
rule "reset clear"
  scheduler = RESET_CLEAR & clearNext < 8 & !request.valid
==>
begin
  request.valid := true;
  request.op := OP_CLEAR;
  request.half := clearNext / 4;
  request.channel := (clearNext / 2) % 2;
  request.bin := clearNext % 2;
  clearNext := clearNext + 1;
end;

rule "reset clear written"
  scheduler = RESET_CLEAR & clearNext = 8 & !request.valid & inFlight = 0
==>
begin
  scheduler := ACCUMULATE;
  epoch[0] := 0;
  epoch[1] := 0;
end;

-- sample bus
ruleset isTracked: boolean do
  rule "capture update"
    scheduler != RESET_CLEAR & inFlight < DEPTH
  ==>
  var e: Entry;
  begin
    undefine e;
    e.op := OP_UPDATE;
    e.half := half;
    e.tracked := isTracked;
    Push(e);
    if isTracked then
      epoch[half] := Saturate(epoch[half] + 1);
    endif;
  end;
end;

-- the bank takes a request in a cycle without a captured update
rule "take request"
  request.valid & inFlight < DEPTH
==>
var e: Entry;
begin
  if scheduler != RESET_CLEAR then
    assert request.half != half "request to the accumulating half";
  endif;
  e.op := request.op;
  e.half := request.half;
  e.tracked := IsTracked(request.channel, request.bin);
  e.channel := request.channel;
  e.bin := request.bin;
  if request.op = OP_LOAD & e.tracked then
    assert !PendingWrite(request.half, OP_UPDATE) "load reads a word with an update in flight";
  endif;
  if request.op = OP_CLEAR then
    undefine e.channel;
    undefine e.bin;
  endif;
  Push(e);
  undefine request;
  request.valid := false;
end;

-- oldest entry written; forwarding makes each entry act in order
rule "retire"
  inFlight > 0
==>
var e: Entry;
begin
  e := pipeline[0];
  for i: Slot do
    if i + 1 < inFlight then
      pipeline[i] := pipeline[i + 1];
    endif;
  endfor;
  inFlight := inFlight - 1;
  undefine pipeline[inFlight];

  switch e.op
  case OP_UPDATE:
    if e.half != half then
      assert scheduler = DRAIN & !startMessage & fit = FIT_IDLE
        "update writes the frozen half after the refit started";
    endif;
    if e.tracked then
      assert !isundefined(word[e.half]) "update of a word not cleared since reset";
      word[e.half] := Saturate(word[e.half] + 1);
    endif;
  case OP_LOAD:
    if e.tracked then
      assert word[e.half] = epoch[e.half] "loaded sum differs from the updates of its epoch";
      word[e.half] := 0;
    endif;
    assert loadMessages < DEPTH "load message overflow";
    loadMessage[loadMessages] := e;
    loadMessages := loadMessages + 1;
  case OP_CLEAR:
    if e.tracked then
      word[e.half] := 0;
    endif;
  endswitch;
end;

-- epoch boundary
rule "boundary"
  scheduler != RESET_CLEAR & !overrun
==>
begin
  if scheduler = ACCUMULATE | FAULT = 3 then
    Toggle();
  else
    overrun := true;
  endif;
end;

rule "drained"
  scheduler = DRAIN & !OldUpdates()
==>
begin
  scheduler := REFIT;
  assert !startMessage "start sent twice";
  startMessage := true;
end;

rule "done received"
  doneMessage
==>
begin
  doneMessage := false;
  assert scheduler = REFIT "done while no refit runs";
  scheduler := ACCUMULATE;
  if overrun then
    overrun := false;
    Toggle();
  endif;
end;

-- fit engine
ruleset enable: boolean do
  rule "start received"
    startMessage
  ==>
  begin
    startMessage := false;
    assert fit = FIT_IDLE "start while the fit engine is busy";
    StartChannel(0, enable);
  end;
end;

rule "issue"
  fit = FIT_ISSUE & !request.valid
==>
begin
  request.valid := true;
  request.channel := fitChannel;
  request.half := 1 - half;
  request.bin := fitBin;
  if enabled then
    request.op := OP_LOAD;
    outstanding := outstanding + 1;
  else
    request.op := OP_CLEAR;
    if FAULT = 4 then
      outstanding := outstanding + 1;
    endif;
  endif;
  if fitBin < 1 then
    fitBin := fitBin + 1;
  else
    fit := FIT_WAIT;
  endif;
end;

rule "load received"
  loadMessages > 0
==>
var e: Entry;
begin
  e := loadMessage[0];
  for i: Slot do
    if i + 1 < loadMessages then
      loadMessage[i] := loadMessage[i + 1];
    endif;
  endfor;
  loadMessages := loadMessages - 1;
  undefine loadMessage[loadMessages];
  assert (fit = FIT_ISSUE | fit = FIT_WAIT) & outstanding > 0 "load data not expected";
  assert e.channel = fitChannel & e.bin = expectBin "load data out of order";
  outstanding := outstanding - 1;
  if expectBin < 1 then
    expectBin := expectBin + 1;
  endif;
end;

ruleset enable: boolean do
  rule "channel loaded"
    fit = FIT_WAIT & outstanding = 0 & (FAULT = 2 | !request.valid)
  ==>
  begin
    if enabled then
      fit := FIT_RECORD;
    else
      FinishChannel(enable);
    endif;
  end;

  rule "record accepted"
    fit = FIT_RECORD
  ==>
  begin
    FinishChannel(enable);
  end;
end;

liveness "refit finishes" scheduler = ACCUMULATE & fit = FIT_IDLE;
