-- CONSTANTS AND TYPES

const
  PeerCount: 2;
  MaxNumber: 2;
  AckLimit: 1;        -- ack-only numbers wrap here, exhaustion is not modelled
  LookupLimit: 6;     -- cycles from lookup_valid to lookup_done
  FrameDepth: 2;      -- frames between header lookup and verdict

type
  Peer: scalarset(PeerCount);
  Number: 0..MaxNumber;
  FrameNumber: 1..MaxNumber;
  AhbChoice: 0..1;
  Ticket: 0..1;

  Word: record
    enable: boolean;
    highest: Number;
    ackNumber: 0..AckLimit;
  end;

  OpKind: enum { Lookup, Verdict, PeerDisable, PeerWrite, AckOnlyUpdate };
  Step: enum { Idle, ReadStep, CaptureStep, ComputeStep, WriteStep };
  Decision: enum { Accept, Duplicate, Discard };

  Operation: record
    kind: OpKind;
    peer: Peer;
    number: FrameNumber;
    canDeliver: boolean;
    value: Word;        -- peer write data
    expected: Word;     -- the word after this operation if operations were atomic
    expectedDecision: Decision;
    ticket: Ticket;
  end;

  Frame: record
    peer: Peer;
    checked: boolean;   -- tag verified, verdict_valid raised
    number: FrameNumber;
    canDeliver: boolean;
    ticket: Ticket;     -- arrival order
  end;

  SideKind: enum { DisableSide, WriteSide, AckSide };

  -- Disables, AHB peer writes and ack-only updates rank below lookups and verdicts, so one
  -- of them waiting at a time covers every order among them.
  Request: record
    valid: boolean;
    kind: SideKind;
    peer: Peer;
    choice: AhbChoice;
  end;

-- STATE

var
  Memory: array [Peer] of Word;

  -- engine
  CurrentStep: Step;
  Current: Operation;
  MacroOutput: Word;
  Captured: Word;
  Result: Word;
  WritePending: boolean;
  Rested: boolean;    -- the engine was idle in the previous cycle

  -- requesters
  LookupPending: boolean;
  LookupBusy: boolean;
  LookupPeer: Peer;
  LookupWait: 0..LookupLimit;
  Frames: array [0..FrameDepth - 1] of Frame;
  FrameCount: 0..FrameDepth;
  SideRequest: Request;

  -- reference and bookkeeping
  Reference: array [Peer] of Word;
  Accepted: array [Peer] of array [FrameNumber] of boolean;
  LastAccepted: array [Peer] of Number;
  NextTicket: Ticket;
  NextDecision: Ticket;

-- PROCEDURES

function AhbValue(choice: AhbChoice): Word;
var
  word: Word;
begin
  word.enable := (choice = 0);
  word.highest := 0;
  word.ackNumber := 0;
  return word;
end;

function Decide(word: Word; number: FrameNumber; canDeliver: boolean): Decision;
begin
  if !word.enable then
    return Discard;
  elsif number <= word.highest then
    return Duplicate;
  elsif number = word.highest + 1 & canDeliver then
    return Accept;
  else
    return Discard;
  end;
end;

function Apply(word: Word; operation: Operation): Word;
var
  result: Word;
begin
  result := word;
  switch operation.kind
    case Verdict:
      if Decide(word, operation.number, operation.canDeliver) = Accept then
        result.highest := operation.number;
      end;
    case PeerWrite:
      result := operation.value;
    case AckOnlyUpdate:
      if word.enable then
        result.ackNumber := (word.ackNumber + 1) % (AckLimit + 1);
      end;
    case PeerDisable:
      result.enable := false;
    case Lookup:
  else
    error "operation that the window engine does not expect";
  end;
  return result;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure PopFrame();
begin
  for index := 0 to FrameDepth - 2 do
    Frames[index] := Frames[index + 1];
  end;
  undefine Frames[FrameDepth - 1];
  FrameCount := FrameCount - 1;
end;

-- START STATE

startstate "after the peer-state clearance"
  for p: Peer do
    Memory[p].enable := true;
    Memory[p].highest := 0;
    Memory[p].ackNumber := 0;
    Reference[p] := Memory[p];
    for n: FrameNumber do
      Accepted[p][n] := false;
    end;
    LastAccepted[p] := 0;
  end;

  CurrentStep := Idle;
  undefine Current;
  undefine MacroOutput;
  undefine Captured;
  undefine Result;
  WritePending := false;
  Rested := false;

  LookupPending := false;
  LookupBusy := false;
  undefine LookupPeer;
  undefine LookupWait;
  undefine Frames;
  FrameCount := 0;
  ClearRequest(SideRequest);

  NextTicket := 0;
  NextDecision := 0;
end;

-- REQUESTERS

-- A header is looked up only while the deframer has room for its frame.
ruleset p: Peer do
  rule "header lookup"
    !LookupBusy & FrameCount < FrameDepth
  ==>
  begin
    LookupPending := true;
    LookupBusy := true;
    LookupPeer := p;
    LookupWait := 0;
  end;
end;

ruleset p: Peer; kind: SideKind; choice: AhbChoice do
  rule "disable, peer write or ack-only update requested"
    !SideRequest.valid & (kind = WriteSide | choice = 0)
  ==>
  begin
    SideRequest.valid := true;
    SideRequest.kind := kind;
    SideRequest.peer := p;
    SideRequest.choice := choice;
  end;
end;

ruleset number: FrameNumber; canDeliver: boolean do
  rule "frame tag verified"
    FrameCount > 0 & !Frames[0].checked
  ==>
  begin
    Frames[0].checked := true;
    Frames[0].number := number;
    Frames[0].canDeliver := canDeliver;
  end;
end;

-- CLOCK CYCLE

-- One operation runs at a time: read, capture, compute, write. A new one is granted in the
-- write cycle of the last (or in the capture cycle of a lookup) and reads in the next cycle,
-- after that write has landed.
rule "clock"
  true
==>
var
  free: boolean;
  grant: boolean;
  nextStep: Step;
  operation: Operation;
  decision: Decision;
begin
  free := CurrentStep = Idle | CurrentStep = WriteStep
          | (CurrentStep = CaptureStep & Current.kind = Lookup);

  if LookupBusy then
    LookupWait := LookupWait + 1;
  end;

  -- current step
  switch CurrentStep
    case Idle:
      nextStep := Idle;

    case ReadStep:
      if Current.kind != PeerWrite then
        MacroOutput := Memory[Current.peer];
      end;
      nextStep := CaptureStep;

    case CaptureStep:
      Captured := MacroOutput;
      undefine MacroOutput;
      if Current.kind = Lookup then
        assert Captured.enable = Current.expected.enable "lookup returned a stale word";
        if Captured.enable then
          Frames[FrameCount].peer := Current.peer;
          Frames[FrameCount].checked := false;
          Frames[FrameCount].ticket := NextTicket;
          NextTicket := (NextTicket + 1) % 2;
          FrameCount := FrameCount + 1;
        end;
        LookupBusy := false;
        undefine LookupPeer;
        undefine LookupWait;
        undefine Captured;
        nextStep := Idle;
      else
        nextStep := ComputeStep;
      end;

    case ComputeStep:
      if Current.kind = PeerWrite then
        Result := Current.value;
        WritePending := true;
        LastAccepted[Current.peer] := Current.value.highest;
        for n: FrameNumber do
          Accepted[Current.peer][n] := false;
        end;
      else
        Result := Apply(Captured, Current);
        WritePending := Current.kind = PeerDisable
                        | (Current.kind = AckOnlyUpdate & Captured.enable);
      end;

      if Current.kind = Verdict then
        decision := Decide(Captured, Current.number, Current.canDeliver);
        assert decision = Current.expectedDecision "verdict differs from an atomic read-modify-write";
        assert Current.ticket = NextDecision "decisions out of verdict order";
        NextDecision := (NextDecision + 1) % 2;
        if decision = Accept then
          assert !Accepted[Current.peer][Current.number] "number accepted twice";
          assert Current.number = LastAccepted[Current.peer] + 1 "acceptance is not of highest + 1";
          Accepted[Current.peer][Current.number] := true;
          LastAccepted[Current.peer] := Current.number;
          WritePending := true;
        end;
      end;

      if WritePending then
        assert Result = Current.expected "write would lose or tear an earlier update";
      end;
      undefine Captured;
      nextStep := WriteStep;

    case WriteStep:
      if WritePending then
        Memory[Current.peer] := Result;
      end;
      WritePending := false;
      undefine Result;
      nextStep := Idle;
  end;

  -- grant
  grant := false;
  undefine operation;
  if free then
    if LookupPending then
      operation.kind := Lookup;
      operation.peer := LookupPeer;
      LookupPending := false;
      grant := true;
    elsif FrameCount > 0 & Frames[0].checked then
      operation.kind := Verdict;
      operation.peer := Frames[0].peer;
      operation.number := Frames[0].number;
      operation.canDeliver := Frames[0].canDeliver;
      operation.ticket := Frames[0].ticket;
      PopFrame();
      grant := true;
    elsif SideRequest.valid & SideRequest.kind = DisableSide then
      operation.kind := PeerDisable;
      operation.peer := SideRequest.peer;
      ClearRequest(SideRequest);
      grant := true;
    elsif SideRequest.valid & SideRequest.kind = WriteSide then
      operation.kind := PeerWrite;
      operation.peer := SideRequest.peer;
      operation.value := AhbValue(SideRequest.choice);
      ClearRequest(SideRequest);
      grant := true;
    elsif SideRequest.valid & SideRequest.kind = AckSide & CurrentStep = Idle & Rested then
      operation.kind := AckOnlyUpdate;
      operation.peer := SideRequest.peer;
      ClearRequest(SideRequest);
      grant := true;
    end;
  end;

  if grant then
    operation.expected := Apply(Reference[operation.peer], operation);
    if operation.kind = Verdict then
      operation.expectedDecision := Decide(Reference[operation.peer], operation.number,
                                           operation.canDeliver);
    end;
    Reference[operation.peer] := operation.expected;
    Current := operation;
    nextStep := ReadStep;
  elsif nextStep = Idle then
    undefine Current;
  end;

  Rested := CurrentStep = Idle;
  CurrentStep := nextStep;
  if LookupBusy then
    assert LookupWait < LookupLimit "lookup not served within its limit";
  end;
end;

-- PROPERTIES

invariant "a drained peer holds its atomic value"
  forall p: Peer do
    (CurrentStep = Idle | Current.peer != p) -> Memory[p] = Reference[p]
  end;
