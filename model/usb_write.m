-- USB bridge write side, one usb_clk edge a rule

const
  INDEX_MODULUS: 4;
  FLAG_REACTION_EDGES: 2;

type
  ByteIndex: 0..INDEX_MODULUS - 1;
  QueueCount: 0..2;
  HighEdges: 0..FLAG_REACTION_EDGES + 1;

-- Bytes carry their place in the response modulo INDEX_MODULUS, which is
-- enough to see a byte lost, repeated or reordered with at most two queued
var
  queue: array [0..1] of ByteIndex;
  queue_count: QueueCount;
  next_byte: ByteIndex;
  write_strobe: boolean;
  write_seen: boolean;
  data_out: ByteIndex;
  txe_sample: boolean;

  txe_high: boolean;
  txe_high_edges: HighEdges;
  host_next: ByteIndex;

startstate "reset"
begin
  for i: 0..1 do
    queue[i] := 0;
  end;
  queue_count := 0;
  next_byte := 0;
  write_strobe := false;
  write_seen := false;
  data_out := 0;
  txe_sample := true;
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
      assert txe_high_edges <= FLAG_REACTION_EDGES "WR# low with TXE# high beyond two edges";
      if !txe_high then
        assert data_out = host_next "host receives a byte out of order";
        host_next := (host_next + 1) % INDEX_MODULUS;
      end;
    end;

    -- decide from the registers before the edge, as the RTL does
    byte_sent := write_seen & !txe_sample;
    after_send := queue_count - (byte_sent ? 1 : 0);
    push := source_ready & after_send != 2;
    strobe_next := !write_strobe & !txe_sample & after_send != 0;
    data_next := byte_sent ? queue[1] : queue[0];

    -- update the queue
    if byte_sent then
      queue[0] := queue[1];
    end;
    if push & after_send = 0 then
      queue[0] := next_byte;
    end;
    if push & after_send = 1 then
      queue[1] := next_byte;
    end;
    if push then
      next_byte := (next_byte + 1) % INDEX_MODULUS;
    end;
    queue_count := after_send + (push ? 1 : 0);

    -- update the I/O registers and the bridge's copies
    write_seen := write_strobe;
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
  queue_count < 2 | (queue[0] + 1) % INDEX_MODULUS = queue[1];

invariant "every byte pushed is queued or at the host"
  (host_next + queue_count - (taken_unseen() ? 1 : 0)) % INDEX_MODULUS = next_byte;

-- Reached at least once, so that a model that never writes cannot pass
cover "byte taken with the queue full"
  write_seen & !txe_sample & queue_count = 2;

cover "byte refused"
  write_seen & txe_sample;

liveness "a byte can always move"
  write_seen & !txe_sample;
