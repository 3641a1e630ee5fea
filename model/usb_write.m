-- USB bridge write side, one usb_clk edge a rule

const
  INDEX_MODULUS: 4;
  QUEUE_DEPTH: 3;
  FLAG_REACTION_EDGES: 1;

type
  ByteIndex: 0..INDEX_MODULUS - 1;
  QueueCount: 0..QUEUE_DEPTH;
  HighEdges: 0..FLAG_REACTION_EDGES + 1;

-- Bytes carry their place in the response modulo INDEX_MODULUS, which is
-- enough to see a byte lost, repeated or reordered with at most three queued
var
  queue: array [0..QUEUE_DEPTH - 1] of ByteIndex;
  queue_count: QueueCount;
  next_byte: ByteIndex;
  write_seen: boolean;
  candidate_seen: boolean;
  txe_sample: boolean;
  write_strobe: boolean;
  data_out: ByteIndex;

  txe_high: boolean;
  txe_high_edges: HighEdges;
  host_next: ByteIndex;

startstate "reset"
begin
  for i: 0..QUEUE_DEPTH - 1 do
    queue[i] := 0;
  end;
  queue_count := 0;
  next_byte := 0;
  write_seen := false;
  candidate_seen := false;
  txe_sample := true;
  write_strobe := false;
  data_out := 0;
  txe_high := true;
  txe_high_edges := 0;
  host_next := 0;
end;

-- The chip may raise or drop TXE# at any edge, and the byte source may
-- have a byte or not
ruleset txe_next: boolean; source_ready: boolean do
  rule "usb_clk edge"
    true
  ==>
  var
    byte_sent: boolean;
    after_send: QueueCount;
    head: ByteIndex;
    second: ByteIndex;
    strobe_now: boolean;
    candidate: boolean;
    push: boolean;
    strobe_next: boolean;
    data_next: ByteIndex;
  begin
    -- take or refuse the byte on the pins
    if txe_high then
      if txe_high_edges <= FLAG_REACTION_EDGES then
        txe_high_edges := txe_high_edges + 1;
      end;
    else
      txe_high_edges := 0;
    end;
    if write_strobe then
      assert txe_high_edges <= FLAG_REACTION_EDGES "WR# low with TXE# high beyond one edge";
      if !txe_high then
        assert data_out = host_next "host receives a byte out of order";
        host_next := (host_next + 1) % INDEX_MODULUS;
      end;
    end;

    -- bridge state from the registered TXE# of the edge before
    byte_sent := write_seen & !txe_sample;
    after_send := queue_count - (byte_sent ? 1 : 0);
    head := byte_sent ? queue[1] : queue[0];
    second := byte_sent ? queue[2] : queue[1];
    strobe_now := candidate_seen & !txe_sample;
    assert strobe_now = write_strobe "bridge copy of WR# differs from the pin";
    candidate := strobe_now ? after_send >= 2 : after_send != 0;
    push := source_ready & after_send != QUEUE_DEPTH;

    -- Decide the strobe from TXE# of this edge, unregistered. The byte
    -- needs no flag, because after a refusal no strobe follows.
    strobe_next := candidate & !txe_high;
    data_next := strobe_now ? second : head;

    -- update the queue
    if byte_sent then
      queue[0] := queue[1];
      queue[1] := queue[2];
    end;
    if push then
      queue[after_send] := next_byte;
      next_byte := (next_byte + 1) % INDEX_MODULUS;
    end;
    queue_count := after_send + (push ? 1 : 0);

    -- update the I/O registers and the bridge's registers
    write_seen := strobe_now;
    candidate_seen := candidate;
    write_strobe := strobe_next;
    data_out := data_next;
    txe_sample := txe_high;
    txe_high := txe_next;
  end;
end;

-- A byte taken at the edge just sampled is still queued until the bridge
-- sees its outcome
function taken_unseen(): boolean;
begin
  return write_seen & !txe_sample;
end;

invariant "queue head is the oldest byte not taken"
  queue_count = 0
  | (taken_unseen() & (queue[0] + 1) % INDEX_MODULUS = host_next)
  | (!taken_unseen() & queue[0] = host_next);

invariant "a byte taken unseen is still queued"
  !taken_unseen() | queue_count > 0;

invariant "queue holds consecutive bytes"
  forall i: 1..QUEUE_DEPTH - 1 do
    queue_count <= i | (queue[i - 1] + 1) % INDEX_MODULUS = queue[i]
  end;

invariant "every byte pushed is queued or at the host"
  (host_next + queue_count - (taken_unseen() ? 1 : 0)) % INDEX_MODULUS = next_byte;

-- Reached at least once, so that a model that never writes cannot pass
cover "byte taken with the queue full"
  write_seen & !txe_sample & queue_count = QUEUE_DEPTH;

cover "byte refused"
  write_seen & txe_sample;

cover "strobes at two edges running after a take"
  write_seen & !txe_sample & write_strobe;

liveness "a byte can always move"
  write_seen & !txe_sample;
