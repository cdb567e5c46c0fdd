-- CONSTANTS AND TYPES

const
  EntryCount: 2;      -- replay entries per end
  ChannelSize: 2;     -- slots per direction
  CapacityFromA: 1;   -- frames in flight from end 0, at most ChannelSize
  CapacityFromB: 1;
  MaxNumber: 2;       -- data frames each end sends
  RetryLimit: 1;

type
  Node: 0..1;
  EntryIndex: scalarset(EntryCount);
  SlotIndex: scalarset(ChannelSize);
  Number: 0..MaxNumber;

  FlitKind: enum { WriteFlit, ReadRequest, ReadResponse };
  FrameKind: enum { DataFrame, AckOnlyFrame };

  Frame: record
    present: boolean;
    kind: FrameKind;
    number: Number;
    ack: Number;
  end;

  Entry: record
    held: boolean;
    number: Number;
    ack: Number;
    sending: boolean;
    sent: boolean;
    retries: 0..RetryLimit;
    lossSince: boolean; -- a frame was lost or discarded since this entry was last sent
  end;

-- STATE

var
  -- fabric
  IssuedCount: array [Node] of Number;
  ResponseOwed: array [Node] of boolean;
  TagOutstanding: array [Node] of boolean;
  TagPeer: array [Node] of Node;

  -- transmit side
  Entries: array [Node] of array [EntryIndex] of Entry;
  NextNumber: array [Node] of 1..MaxNumber + 1;
  AckedUpTo: array [Node] of Number;

  -- receive side
  Enabled: array [Node] of boolean;
  Highest: array [Node] of Number;
  AckOwed: array [Node] of boolean;
  BufferFull: array [Node] of boolean;
  BufferNumber: array [Node] of Number;
  BufferGenuine: array [Node] of boolean;
  Delivered: array [Node] of Number;

  -- link, indexed by the sending end
  Channel: array [Node] of array [SlotIndex] of Frame;
  Reliable: boolean;  -- no further loss, so a drop cannot break a deadlock

-- PROCEDURES

-- Fabric scripts: end 0 sends a read request and a write, end 1 a write and then the response.
function FlitOf(n: Node; position: Number): FlitKind;
begin
  if n = 0 then
    if position = 1 then return ReadRequest; else return WriteFlit; end;
  else
    if position = 1 then return WriteFlit; else return ReadResponse; end;
  end;
end;

function FabricDone(n: Node): boolean;
begin
  return IssuedCount[n] = MaxNumber
         | (FlitOf(n, IssuedCount[n] + 1) = ReadResponse & !ResponseOwed[n]);
end;

function Other(n: Node): Node;
begin
  return 1 - n;
end;

function Room(n: Node): boolean;
var
  count: 0..ChannelSize;
begin
  count := 0;
  for s: SlotIndex do
    if Channel[n][s].present then
      count := count + 1;
    end;
  end;
  if n = 0 then
    return count < CapacityFromA;
  else
    return count < CapacityFromB;
  end;
end;

function Transmitting(n: Node): boolean;
begin
  return exists i: EntryIndex do Entries[n][i].held & Entries[n][i].sending end;
end;

procedure ClearEntry(n: Node; i: EntryIndex);
begin
  undefine Entries[n][i];
  Entries[n][i].held := false;
end;

procedure ClearFrame(n: Node; s: SlotIndex);
begin
  undefine Channel[n][s];
  Channel[n][s].present := false;
end;

procedure ClearBuffer(n: Node);
begin
  BufferFull[n] := false;
  undefine BufferNumber[n];
  undefine BufferGenuine[n];
end;

procedure MarkLoss();
begin
  for n: Node do
    for i: EntryIndex do
      if Entries[n][i].held then
        Entries[n][i].lossSince := true;
      end;
    end;
  end;
end;

procedure Release(n: Node; i: EntryIndex);
begin
  assert !Entries[n][i].sending "entry freed while its frame is being sent";
  assert Highest[Other(n)] >= Entries[n][i].number "entry released before the peer accepted its frame";
  ClearEntry(n, i);
end;

-- An entry being sent keeps its place until the last beat, and "transmission ends" releases it.
procedure ApplyAck(n: Node; ack: Number);
begin
  if ack > AckedUpTo[n] then
    AckedUpTo[n] := ack;
  end;
  for i: EntryIndex do
    if Entries[n][i].held & !Entries[n][i].sending & Entries[n][i].number <= AckedUpTo[n] then
      Release(n, i);
    end;
  end;
end;

-- The acknowledgement owed to the peer is thrown away here, so the peer's own entries wait
-- for its retry limit. That counts as a loss for the stalled-acknowledgement check.
procedure DisablePeer(n: Node);
begin
  MarkLoss();
  for i: EntryIndex do
    if Entries[n][i].held then
      assert !Entries[n][i].sending "entry freed while its frame is being sent";
      ClearEntry(n, i);
    end;
  end;
  Enabled[n] := false;
  AckOwed[n] := false;
end;

-- A retransmission timeout may fire only when nothing that could still acknowledge the entry
-- is in flight or owed. This stands for RETRY_TIMEOUT x 64 exceeding 2 x ACK_DELAY plus a
-- round trip, so the checker does not count early timeouts as retries.
function AckStalled(n: Node; i: EntryIndex): boolean;
var
  m: Node;
  number: Number;
begin
  m := Other(n);
  number := Entries[n][i].number;

  if exists s: SlotIndex do
       Channel[n][s].present
       & Channel[n][s].kind = DataFrame & Channel[n][s].number = number end then
    return false;
  end;

  if exists s: SlotIndex do
       Channel[m][s].present & Channel[m][s].ack >= number end then
    return false;
  end;

  if AckOwed[m] & Highest[m] >= number then
    return false;
  end;

  if exists j: EntryIndex do
       Entries[m][j].held & (!Entries[m][j].sent | Entries[m][j].sending)
       & Entries[m][j].ack >= number end then
    return false;
  end;

  return true;
end;

-- START STATE

startstate "both ends enabled, nothing sent"
  for n: Node do
    IssuedCount[n] := 0;
    ResponseOwed[n] := false;
    TagOutstanding[n] := false;
    undefine TagPeer[n];

    for i: EntryIndex do
      ClearEntry(n, i);
    end;
    NextNumber[n] := 1;
    AckedUpTo[n] := 0;

    Enabled[n] := true;
    Highest[n] := 0;
    AckOwed[n] := false;
    ClearBuffer(n);
    Delivered[n] := 0;

    for s: SlotIndex do
      ClearFrame(n, s);
    end;
  end;
  Reliable := false;
end;

-- FABRIC HANDS A FLIT TO THE SLICE

-- A credit stands for a free entry, so a flit needs one. Numbering follows at once because
-- packing and its timeout do not change the protocol. While the peer is enabled, a flit's
-- packet number equals its place in the fabric's script.
ruleset n: Node; i: EntryIndex do
  rule "fabric sends flit"
    !Entries[n][i].held & IssuedCount[n] < MaxNumber
    & (FlitOf(n, IssuedCount[n] + 1) != ReadResponse | ResponseOwed[n])
  ==>
  var
    kind: FlitKind;
  begin
    IssuedCount[n] := IssuedCount[n] + 1;
    kind := FlitOf(n, IssuedCount[n]);
    if kind = ReadRequest then
      TagOutstanding[n] := true;
      TagPeer[n] := Other(n);
    elsif kind = ReadResponse then
      ResponseOwed[n] := false;
    end;

    if Enabled[n] then
      Entries[n][i].held := true;
      Entries[n][i].number := NextNumber[n];
      Entries[n][i].ack := Highest[n];
      Entries[n][i].sending := false;
      Entries[n][i].sent := false;
      Entries[n][i].retries := 0;
      Entries[n][i].lossSince := false;
      NextNumber[n] := NextNumber[n] + 1;
      AckOwed[n] := false;
    end;
  end;
end;

-- TRANSMIT

ruleset n: Node; i: EntryIndex do
  rule "first transmission starts"
    Entries[n][i].held & !Entries[n][i].sent & !Entries[n][i].sending & !Transmitting(n)
    & !exists j: EntryIndex do
         Entries[n][j].held & !Entries[n][j].sent & Entries[n][j].number < Entries[n][i].number end
  ==>
  begin
    Entries[n][i].sending := true;
  end;

  rule "retransmission timeout"
    Entries[n][i].held & Entries[n][i].sent & !Entries[n][i].sending & !Transmitting(n)
    & AckStalled(n, i)
  ==>
  begin
    assert Entries[n][i].lossSince "acknowledgement stopped although no frame was lost";
    if Entries[n][i].retries < RetryLimit then
      Entries[n][i].retries := Entries[n][i].retries + 1;
      Entries[n][i].sending := true;
    else
      DisablePeer(n);
    end;
  end;
end;

ruleset n: Node; i: EntryIndex; s: SlotIndex do
  rule "transmission ends"
    Entries[n][i].held & Entries[n][i].sending & !Channel[n][s].present & Room(n)
  ==>
  begin
    Channel[n][s].present := true;
    Channel[n][s].kind := DataFrame;
    Channel[n][s].number := Entries[n][i].number;
    Channel[n][s].ack := Entries[n][i].ack;

    Entries[n][i].sending := false;
    Entries[n][i].sent := true;
    Entries[n][i].lossSince := false;

    if Entries[n][i].number <= AckedUpTo[n] then
      Release(n, i);
    end;
  end;
end;

ruleset n: Node; s: SlotIndex do
  rule "acknowledgement-only frame"
    AckOwed[n] & Enabled[n] & !Transmitting(n) & !Channel[n][s].present & Room(n)
  ==>
  begin
    Channel[n][s].present := true;
    Channel[n][s].kind := AckOnlyFrame;
    undefine Channel[n][s].number;
    Channel[n][s].ack := Highest[n];
    AckOwed[n] := false;
  end;
end;

-- LINK

rule "link stops losing frames"
  !Reliable
==>
begin
  Reliable := true;
end;

ruleset n: Node; s: SlotIndex do
  rule "link drops frame"
    Channel[n][s].present & !Reliable
  ==>
  begin
    ClearFrame(n, s);
    MarkLoss();
  end;
end;

ruleset n: Node; s: SlotIndex; t: SlotIndex do
  rule "link duplicates frame"
    Channel[n][s].present & !Channel[n][t].present & Room(n)
  ==>
  begin
    Channel[n][t] := Channel[n][s];
  end;
end;

-- RECEIVE

-- Slots are a scalarset, so taking any present slot also covers reordering. An altered frame
-- carries the largest acknowledgement, which must never be applied.
ruleset n: Node; s: SlotIndex; altered: boolean do
  rule "frame received"
    Channel[n][s].present & (altered -> !Reliable)
  ==>
  var
    m: Node;
    frame: Frame;
  begin
    m := Other(n);
    frame := Channel[n][s];
    ClearFrame(n, s);

    if altered then
      frame.ack := MaxNumber;
    end;

    if !Enabled[m] then
      MarkLoss();
    elsif altered then
      MarkLoss();
    else
      ApplyAck(m, frame.ack);

      switch frame.kind
        case AckOnlyFrame:

        case DataFrame:
          if frame.number = Highest[m] + 1 & !BufferFull[m] then
            Highest[m] := frame.number;
            AckOwed[m] := true;
            BufferFull[m] := true;
            BufferNumber[m] := frame.number;
            BufferGenuine[m] := !altered;
          elsif frame.number <= Highest[m] then
            AckOwed[m] := true;
          else
            MarkLoss();
          end;

      else
        error "frame of a kind the receiver does not expect";
      end;
    end;
  end;
end;

-- RECEIVED FLITS

-- The rule stands for the fabric's credit as well. Withheld credit is a state in which the
-- rule does not fire, and the liveness property lets it fire in the end.
ruleset n: Node do
  rule "flit delivered"
    BufferFull[n]
  ==>
  var
    sender: Node;
  begin
    sender := Other(n);
    assert BufferGenuine[n] "flit delivered from an altered frame";
    assert BufferNumber[n] = Delivered[n] + 1 "flit delivered twice, out of order or after a gap";
    Delivered[n] := BufferNumber[n];

    switch FlitOf(sender, BufferNumber[n])
      case WriteFlit:

      case ReadRequest:
        if ResponseOwed[n] then
          error "read request while the response to the last one is owed";
        end;
        ResponseOwed[n] := true;

      case ReadResponse:
        if !TagOutstanding[n] | TagPeer[n] != sender then
          error "read response for a tag that is not outstanding with its sender";
        end;
        TagOutstanding[n] := false;
    end;

    ClearBuffer(n);
  end;
end;

-- PROPERTIES

function Quiescent(): boolean;
begin
  return forall n: Node do
           FabricDone(n) & !AckOwed[n] & !BufferFull[n]
           & (forall i: EntryIndex do !Entries[n][i].held end)
           & (forall s: SlotIndex do !Channel[n][s].present end)
         end;
end;

invariant "a quiet link with both peers enabled has delivered every flit and retired the tags"
  Quiescent() & Enabled[0] & Enabled[1]
  ->
  forall n: Node do
    Delivered[n] = IssuedCount[Other(n)] & !TagOutstanding[n]
  end;

invariant "an accepted number is never above the highest number sent"
  forall n: Node do
    Highest[n] < NextNumber[Other(n)]
  end;

invariant "an acknowledgement applied never exceeds what the peer accepted"
  forall n: Node do
    AckedUpTo[n] <= Highest[Other(n)]
  end;

liveness "every state can drain"
  Quiescent();
