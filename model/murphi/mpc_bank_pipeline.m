-- Bank update pipeline

-- The fault switch selects a broken variant that the check must reject:
-- 0 the design, 1 second match forwarded from the wrong register, 2 request
-- taken beside a captured update, 3 port 1 read kept when forwarding, 4
-- oldest match wins, 5 drain of 3 edges, 6 loads and clears left out of
-- the match.
const
  FAULT: 0;
  DRAIN: 7;
  START_GAP: 6;
  SUM_MIN: 0;
  SUM_MAX: 2;

type
  Half: 0..1;
  Sum: SUM_MIN..SUM_MAX;
  Distance: 1..4;
  Op: enum { OP_NONE, OP_UPDATE, OP_LOAD, OP_CLEAR };
  Phase: enum { RESET_CLEAR, START_WAIT, RUN };

  -- Sums and addresses are exact for one slot and bin, the tracked word,
  -- in each half. The other three words of the two slots and two bins are
  -- lumped and carry no data, because the pipeline treats every word alike.
  -- Their loads and clears are left out, since for the tracked word such a
  -- request looks like an edge without a captured update.
  Entry: record
    op: Op;
    tracked: boolean;
    half: Half;
    match: array [Distance] of boolean;
    read: boolean;
    data: Sum;
    expect: Sum;
  end;

  Request: record
    valid: boolean;
    op: Op;
    tracked: boolean;
    half: Half;
  end;

var
  phase: Phase;
  half: Half;
  running: boolean;
  wait: 0..START_GAP;
  drain: 0..DRAIN;
  cleared: array [Half] of boolean;
  requested: boolean;
  request: Request;

  capture: Entry;
  transport: Entry;
  macroRead: Entry;
  readData: Entry;
  sumReg: Entry;
  writeReg: Entry;
  history1: Entry;
  history2: Entry;

  macro: array [Half] of Sum;
  reference: array [Half] of Sum;

function Clamp(value: -2..4): Sum;
begin
  if value > SUM_MAX then
    return SUM_MAX;
  elsif value < SUM_MIN then
    return SUM_MIN;
  else
    return value;
  endif;
end;

function Tracked(e: Entry): boolean;
begin
  return e.op != OP_NONE & e.tracked;
end;

function Writes(e: Entry): boolean;
begin
  if FAULT = 6 then
    return e.op = OP_UPDATE;
  else
    return e.op != OP_NONE;
  endif;
end;

-- Only a match between two tracked entries is known to be exact.
function Hits(a: Entry; b: Entry): boolean;
begin
  return Tracked(a) & Tracked(b) & Writes(b) & a.half = b.half;
end;

procedure Empty(var e: Entry);
begin
  undefine e;
  e.op := OP_NONE;
end;

function Forward(e: Entry): Sum;
begin
  if FAULT = 4 then
    if e.match[4] then return history2.data; endif;
    if e.match[3] then return history1.data; endif;
    if e.match[2] then return writeReg.data; endif;
    if e.match[1] then return sumReg.data; endif;
  else
    if e.match[1] then return sumReg.data; endif;
    if e.match[2] then
      if FAULT = 1 then return history1.data; endif;
      return writeReg.data;
    endif;
    if e.match[3] then return history1.data; endif;
    if e.match[4] then return history2.data; endif;
  endif;
  assert !isundefined(e.data) "update takes data from a deselected port";
  return e.data;
end;

-- One rising edge with the falling edge after it. Every stage takes the
-- value that its predecessor held before the edge, so those are kept first.
procedure Edge(sample: Op; sampleTracked: boolean; issue: Op;
               issueHalf: Half; toggle: boolean; last: boolean);
var
  oldTransport: Entry;
  oldMacroRead: Entry;
  oldReadData: Entry;
  oldSum: Entry;
  readValue: Sum;
  operand: Sum;
  next: Entry;
  taken: boolean;
begin
  oldTransport := transport;
  oldMacroRead := macroRead;
  oldReadData := readData;
  oldSum := sumReg;

  -- act on the macro ports
  undefine readValue;
  if transport.op != OP_NONE & transport.read then
    if Tracked(transport) & Tracked(writeReg) & transport.half = writeReg.half then
      error "port 1 reads the word that port 0 writes on the same edge";
    endif;
    if Tracked(transport) then
      assert !isundefined(macro[transport.half]) "read of a word not cleared since reset";
      readValue := macro[transport.half];
    endif;
  endif;
  if Tracked(writeReg) then
    macro[writeReg.half] := writeReg.data;
  endif;

  -- add with forwarding
  next := readData;
  if Tracked(readData) then
    switch readData.op
    case OP_UPDATE:
      operand := Forward(readData);
      assert operand = readData.expect "update does not see the sum of the updates ahead of it";
      next.data := Clamp(operand + 1);
    case OP_LOAD:
      assert readData.data = readData.expect "load returns a wrong sum";
      next.data := 0;
    case OP_CLEAR:
      next.data := 0;
    endswitch;
  endif;
  undefine next.match;
  undefine next.read;
  undefine next.expect;

  -- shift the write side
  history2 := history1;
  history1 := writeReg;
  writeReg := sumReg;
  sumReg := next;

  -- shift the read side
  readData := macroRead;
  macroRead := transport;
  undefine macroRead.data;
  if Tracked(transport) & transport.read then
    macroRead.data := readValue;
  endif;

  -- transport from the capture or from the request
  taken := false;
  if capture.op = OP_UPDATE then
    next := capture;
    next.match[1] := Hits(capture, oldTransport);
    next.match[2] := Hits(capture, oldMacroRead);
    next.match[3] := Hits(capture, oldReadData);
    next.match[4] := Hits(capture, oldSum);
    next.read := true;
    if FAULT != 3 then
      for d: Distance do
        if next.match[d] then next.read := false; endif;
      endfor;
    endif;
    if !next.tracked then
      undefine next.match;
    endif;
    if FAULT = 2 & request.valid then
      taken := true;
    endif;
  elsif request.valid then
    taken := true;
  else
    Empty(next);
  endif;
  if taken then
    undefine next;
    next.op := request.op;
    next.tracked := request.tracked;
    next.half := request.half;
    next.read := request.op = OP_LOAD;
    if Tracked(next) then
      if request.op = OP_LOAD then
        assert !(Hits(next, oldTransport) | Hits(next, oldMacroRead) |
                 Hits(next, oldReadData) | Hits(next, oldSum))
          "load reads a word with a write in flight";
        next.expect := reference[request.half];
      endif;
      reference[request.half] := 0;
    endif;
    assert phase = RESET_CLEAR | request.half != half "request to the accumulating half";
    request.valid := false;
  endif;
  transport := next;

  -- toggle and drain count
  if toggle then
    half := 1 - half;
    requested := false;
    drain := DRAIN - 2;
    if FAULT = 5 then
      drain := 1;
    endif;
  elsif drain > 0 then
    drain := drain - 1;
  endif;

  -- capture the bus
  Empty(capture);
  if running & sample = OP_UPDATE then
    capture.op := OP_UPDATE;
    capture.tracked := sampleTracked;
    capture.half := half;
    if sampleTracked then
      assert !isundefined(reference[half]) "update of a word not cleared since reset";
      capture.expect := reference[half];
      reference[half] := Clamp(capture.expect + 1);
    endif;
  endif;

  -- post-reset clear and start of the bus
  switch phase
  case RESET_CLEAR:
    if last then
      phase := START_WAIT;
      wait := START_GAP - 1;
      if wait = 0 then
        phase := RUN;
        running := true;
      endif;
    endif;
  case START_WAIT:
    wait := wait - 1;
    if wait = 0 then
      phase := RUN;
      running := true;
    endif;
  endswitch;

  -- present the next request
  if issue != OP_NONE then
    assert !request.valid "request replaced before it was taken";
    request.valid := true;
    request.op := issue;
    request.tracked := true;
    request.half := issueHalf;
    if phase = RESET_CLEAR then
      cleared[issueHalf] := true;
    else
      requested := true;
    endif;
  endif;
end;

-- After reset the scheduler presents a clear in every cycle. An edge of
-- the reset clear without a tracked request stands for a clear of another
-- word, and the last clear may be of either kind. A refit loads or clears
-- the tracked frozen word once.
function MayIssue(op: Op; h: Half): boolean;
begin
  if request.valid & capture.op = OP_UPDATE then
    return false;
  elsif phase = RESET_CLEAR then
    return op = OP_CLEAR & !cleared[h];
  elsif phase = RUN then
    return drain = 0 & h != half & !requested;
  else
    return false;
  endif;
end;

function MayEndClear(): boolean;
begin
  return phase = RESET_CLEAR & cleared[0] & cleared[1];
end;

-- The toggle may come at the edge that takes the last request of a refit.
function MayToggle(): boolean;
begin
  return phase = RUN & drain = 0 & requested &
         (!request.valid | capture.op != OP_UPDATE);
end;

startstate "reset"
begin
  phase := RESET_CLEAR;
  half := 0;
  running := false;
  wait := 0;
  drain := 0;
  cleared[0] := false;
  cleared[1] := false;
  requested := true;
  undefine request;
  request.valid := false;
  Empty(capture);
  Empty(transport);
  Empty(macroRead);
  Empty(readData);
  Empty(sumReg);
  Empty(writeReg);
  Empty(history1);
  Empty(history2);
  undefine macro;
  undefine reference;
end;

-- edges without a new request
ruleset sample: Op; isTracked: boolean; toggle: boolean; last: boolean do
  rule "edge"
    (sample = OP_NONE & isTracked | sample = OP_UPDATE & running) &
    (!toggle | MayToggle()) & (!last | MayEndClear())
  ==>
  begin
    Edge(sample, isTracked, OP_NONE, 0, toggle, last);
  end;
end;

-- edges that present a new request
ruleset sample: Op; isTracked: boolean; op: Op; h: Half do
  rule "edge with request"
    (sample = OP_NONE & isTracked | sample = OP_UPDATE & running) &
    (op = OP_LOAD | op = OP_CLEAR) & MayIssue(op, h)
  ==>
  begin
    Edge(sample, isTracked, op, h, false, false);
  end;
end;

invariant "drained pipeline holds every update exactly once"
  (capture.op = OP_NONE & transport.op = OP_NONE & macroRead.op = OP_NONE &
   readData.op = OP_NONE & sumReg.op = OP_NONE & writeReg.op = OP_NONE)
  ->
  forall h: Half do
    isundefined(reference[h]) | macro[h] = reference[h]
  endforall;
