-- Back-end frames, acknowledgement and restart

const
  SEQUENCE_MODULUS: 6;
  WINDOW: 3;
  ORDINAL_MODULUS: 12;
  FAULT_LIMIT: 2;
  REPLAY_MODULUS: 2;
  COUNT_MODULUS: 6;
  ENGINE_SLOTS: 2;
  RETAINED: 2;
  FLASH_BUFFERS: 2;
  CHANNEL: 2;
  MAX_UNITS: 2;
  COMMAND_IDS: 2;

type
  Sequence: 0..SEQUENCE_MODULUS - 1;
  Ordinal: 0..ORDINAL_MODULUS - 1;
  ReplayField: 0..REPLAY_MODULUS - 1;
  Count: 0..COUNT_MODULUS - 1;
  CommandId: 0..COMMAND_IDS - 1;
  Units: 1..MAX_UNITS;
  UnitCount: 0..MAX_UNITS;
  RetainedIndex: 0..RETAINED - 1;
  RetainedCount: 0..RETAINED;
  ChannelIndex: 0..CHANNEL - 1;
  ChannelCount: 0..CHANNEL;
  BufferIndex: 0..FLASH_BUFFERS - 1;
  BufferCount: 0..FLASH_BUFFERS;

  FrameKind: enum { FRAME_DATA, FRAME_ABORT, FRAME_RESTART };

  -- ordinal is a ghost field, the frame's place in the engine's stream, and
  -- for a restart frame the place of the next frame
  Frame: record
    kind: FrameKind;
    sequence: Sequence;
    command: CommandId;
    last: boolean;
    ordinal: Ordinal;
  end;

  -- old is a ghost flag for a frame sent before the latest core reset
  WireFrame: record
    frame: Frame;
    replay: ReplayField;
    corrupt: boolean;
    old: boolean;
  end;

  EnginePhase: enum { ENGINE_WAIT_LOCK, ENGINE_RESTARTING, ENGINE_RUNNING };
  BufferState: enum { BUFFER_FREE, BUFFER_PARTIAL, BUFFER_COMPLETE };

  Buffer: record
    state: BufferState;
    command: CommandId;
  end;

var
  -- engine
  phase: EnginePhase;
  locked: boolean;
  retained: array [RetainedIndex] of Frame;
  retained_count: RetainedCount;
  replay_next: RetainedCount;
  next_sequence: Sequence;
  credit_seen: Count;
  acknowledgement_seen: Sequence;
  replays: ReplayField;
  command_active: boolean;
  command: CommandId;
  command_units: Units;
  units_sent: UnitCount;

  -- flash side
  expected: Sequence;
  -- The engine compares the rejection and restart counts only for a change,
  -- so each is kept as a flag, set while the flash side's count differs
  -- from the engine's copy. Both counts are taken modulo 2 in the model.
  rejection_unseen: boolean;
  restart_unseen: boolean;
  freed_ahead: Count;
  counted_valid: boolean;
  counted_replay: ReplayField;
  buffers: array [BufferIndex] of Buffer;

  -- link
  wire: array [ChannelIndex] of WireFrame;
  wire_count: ChannelCount;

  -- ghost state
  next_ordinal: Ordinal;
  expected_ordinal: Ordinal;
  faults: 0..FAULT_LIMIT;
  restart_attempts: 0..FAULT_LIMIT + 2;
  quiet: boolean;

-- arithmetic on numbers that wrap

function behind(reference: Sequence; number: Sequence): boolean;
var distance: Sequence;
begin
  distance := (reference + SEQUENCE_MODULUS - number) % SEQUENCE_MODULUS;
  return distance >= 1 & distance <= WINDOW;
end;

function ordinal_accepted(number: Ordinal): boolean;
var distance: Ordinal;
begin
  distance := (expected_ordinal + ORDINAL_MODULUS - number) % ORDINAL_MODULUS;
  return distance >= 1 & distance <= ORDINAL_MODULUS / 2;
end;

-- Credit is the freed count less the data frames sent, none when that
-- difference wraps. Only differences matter, so the model keeps the flash
-- side's freed count as its lead over the engine's frames sent.
function credit(): Count;
begin
  if credit_seen >= COUNT_MODULUS / 2 then
    return 0;
  end;
  return credit_seen;
end;

function free_buffers(): BufferCount;
var count: BufferCount;
begin
  count := 0;
  for b: BufferIndex do
    if buffers[b].state = BUFFER_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function retained_data(): RetainedCount;
var count: RetainedCount;
begin
  count := 0;
  for r: RetainedIndex do
    if r < retained_count & retained[r].kind = FRAME_DATA then
      count := count + 1;
    end;
  end;
  return count;
end;

function data_not_accepted(): RetainedCount;
var count: RetainedCount;
begin
  count := 0;
  for r: RetainedIndex do
    if r < retained_count & retained[r].kind = FRAME_DATA & !ordinal_accepted(retained[r].ordinal) then
      count := count + 1;
    end;
  end;
  return count;
end;

function old_on_wire(): boolean;
begin
  return exists w: ChannelIndex do w < wire_count & wire[w].old end;
end;

function restart_on_wire(): boolean;
begin
  return exists w: ChannelIndex do
    w < wire_count & !wire[w].old & wire[w].frame.kind = FRAME_RESTART
  end;
end;

-- The timer expires only after the acknowledgement has stood still for five
-- frame times with lock held. It restarts when a replay starts, and a lock
-- held that long delivers every count within 2 us, so by then everything
-- sent has landed and the engine has seen the flash side's counts.
function settled(): boolean;
begin
  return wire_count = 0 & acknowledgement_seen = expected & !rejection_unseen;
end;

-- channel

procedure clear_wire(w: ChannelIndex);
begin
  undefine wire[w];
end;

procedure send(frame: Frame);
begin
  assert wire_count < CHANNEL "wire full";
  wire[wire_count].frame := frame;
  wire[wire_count].replay := replays;
  wire[wire_count].corrupt := false;
  wire[wire_count].old := false;
  wire_count := wire_count + 1;
end;

procedure remove_wire(w: ChannelIndex);
begin
  for k: ChannelIndex do
    if k >= w & k < wire_count - 1 then
      wire[k] := wire[k + 1];
    end;
  end;
  wire_count := wire_count - 1;
  clear_wire(wire_count);
end;

-- engine tables

procedure clear_retained(r: RetainedIndex);
begin
  undefine retained[r];
end;

procedure retire_head();
begin
  assert ordinal_accepted(retained[0].ordinal) "frame acknowledged before the flash side accepted it";
  if retained[0].kind = FRAME_ABORT | retained[0].last then
    cover "status posted after acknowledgement" true;
  end;
  for r: RetainedIndex do
    if r < retained_count - 1 then
      retained[r] := retained[r + 1];
    end;
  end;
  retained_count := retained_count - 1;
  clear_retained(retained_count);
  if replay_next > 0 then
    replay_next := replay_next - 1;
  end;
end;

function good_copy_on_wire(ordinal: Ordinal): boolean;
begin
  return exists w: ChannelIndex do
    w < wire_count & !wire[w].corrupt & !wire[w].old & wire[w].frame.ordinal = ordinal
  end;
end;

procedure start_replay(timeout: boolean);
begin
  if timeout then
    for r: RetainedIndex do
      if r < retained_count then
        assert !ordinal_accepted(retained[r].ordinal) & !good_copy_on_wire(retained[r].ordinal)
          "acknowledgement timeout replays a frame that was not lost";
      end;
    end;
  end;
  replays := (replays + 1) % REPLAY_MODULUS;
  replay_next := 0;
end;

procedure append_and_send(frame: Frame);
begin
  retained[retained_count] := frame;
  retained_count := retained_count + 1;
  replay_next := retained_count;
  next_sequence := (next_sequence + 1) % SEQUENCE_MODULUS;
  next_ordinal := (next_ordinal + 1) % ORDINAL_MODULUS;
  send(frame);
end;

procedure end_command();
begin
  command_active := false;
  command := (command + 1) % COMMAND_IDS;
  undefine command_units;
  undefine units_sent;
end;

-- The ghost ordinal restarts too, so that a new stream starts at one place
-- and old frames still carry their own.
procedure reset_engine();
begin
  phase := ENGINE_WAIT_LOCK;
  next_ordinal := 1;
  for r: RetainedIndex do
    clear_retained(r);
  end;
  retained_count := 0;
  replay_next := 0;
  next_sequence := 1;
  credit_seen := 0;
  undefine acknowledgement_seen;
  replays := 0;
  if command_active then
    end_command();
  end;
end;

-- flash side

-- A rejection is counted for a bad CRC or a number ahead of the expected
-- one. The ghost check below asks that a good frame counted this way was
-- never accepted before.
procedure count_rejection(replay: ReplayField; good: boolean; ordinal: Ordinal);
begin
  assert !good | !ordinal_accepted(ordinal) "good frame already accepted counted as a rejection";
  if !counted_valid | counted_replay != replay then
    rejection_unseen := !rejection_unseen;
    counted_valid := true;
    counted_replay := replay;
  end;
end;

procedure free_buffer(b: BufferIndex);
begin
  buffers[b].state := BUFFER_FREE;
  undefine buffers[b].command;
end;

procedure accept_data(frame: Frame);
var placed: boolean;
begin
  placed := false;
  for b: BufferIndex do
    if !placed & buffers[b].state = BUFFER_FREE then
      buffers[b].state := BUFFER_PARTIAL;
      buffers[b].command := frame.command;
      placed := true;
    end;
  end;
  assert placed "data frame accepted with no free buffer";
  if frame.last then
    for b: BufferIndex do
      if buffers[b].state = BUFFER_PARTIAL & buffers[b].command = frame.command then
        buffers[b].state := BUFFER_COMPLETE;
      end;
    end;
  end;
end;

procedure accept_abort(frame: Frame);
begin
  for b: BufferIndex do
    if buffers[b].state = BUFFER_PARTIAL & buffers[b].command = frame.command then
      cover "abort discards a partial command" true;
      free_buffer(b);
      freed_ahead := (freed_ahead + 1) % COUNT_MODULUS;
    end;
  end;
end;

procedure accept_restart(frame: Frame);
begin
  for b: BufferIndex do
    if buffers[b].state = BUFFER_PARTIAL then
      cover "restart discards a partial command" true;
      free_buffer(b);
    end;
  end;
  if exists b: BufferIndex do buffers[b].state = BUFFER_COMPLETE end then
    cover "restart with a complete command held" true;
  end;
  restart_unseen := !restart_unseen;
  freed_ahead := free_buffers();
  expected := 1;
  expected_ordinal := frame.ordinal;
  counted_valid := false;
  undefine counted_replay;
end;

startstate "power-up"
begin
  command_active := false;
  reset_engine();
  command := 0;
  undefine command_units;
  undefine units_sent;
  locked := false;

  expected := 0;
  rejection_unseen := false;
  restart_unseen := false;
  freed_ahead := FLASH_BUFFERS;
  counted_valid := false;
  undefine counted_replay;
  for b: BufferIndex do
    free_buffer(b);
  end;

  for w: ChannelIndex do
    clear_wire(w);
  end;
  wire_count := 0;

  expected_ordinal := 0;
  faults := 0;
  restart_attempts := 0;
  quiet := false;
end;

-- traffic source

ruleset units: Units do
  rule "command arrives"
    !quiet & !command_active & phase = ENGINE_RUNNING
  ==>
  begin
    command_active := true;
    command_units := units;
    units_sent := 0;
  end;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "traffic restarts"
  quiet & phase = ENGINE_RUNNING & retained_count = 0 & wire_count = 0 & !command_active
==>
begin
  quiet := false;
  faults := 0;
end;

-- engine sender

rule "send data frame"
  phase = ENGINE_RUNNING & locked & command_active & units_sent < command_units
  & credit() > 0 & retained_data() < ENGINE_SLOTS & retained_count < RETAINED
  & replay_next = retained_count & wire_count < CHANNEL
==>
var frame: Frame;
begin
  assert credit() + data_not_accepted() <= free_buffers() "data frame sent without a free buffer";
  frame.kind := FRAME_DATA;
  frame.sequence := next_sequence;
  frame.command := command;
  frame.last := units_sent + 1 = command_units;
  frame.ordinal := next_ordinal;
  credit_seen := (credit_seen + COUNT_MODULUS - 1) % COUNT_MODULUS;
  freed_ahead := (freed_ahead + COUNT_MODULUS - 1) % COUNT_MODULUS;
  units_sent := units_sent + 1;
  append_and_send(frame);
  if frame.last then
    end_command();
  end;
end;

rule "command fails"
  !quiet & phase = ENGINE_RUNNING & command_active & units_sent < command_units
  & (units_sent = 0
     | (locked & retained_count < RETAINED & replay_next = retained_count & wire_count < CHANNEL))
==>
var frame: Frame;
begin
  if units_sent = 0 then
    cover "failed command without an abort frame" true;
    end_command();
  else
    frame.kind := FRAME_ABORT;
    frame.sequence := next_sequence;
    frame.command := command;
    frame.last := false;
    frame.ordinal := next_ordinal;
    append_and_send(frame);
    end_command();
  end;
end;

rule "replay frame"
  phase = ENGINE_RUNNING & locked & replay_next < retained_count & wire_count < CHANNEL
==>
begin
  if credit() = 0 & retained[replay_next].kind = FRAME_DATA then
    cover "replay during a credit stall" true;
  end;
  send(retained[replay_next]);
  replay_next := replay_next + 1;
end;

rule "acknowledgement timeout"
  phase = ENGINE_RUNNING & locked & retained_count > 0 & replay_next = retained_count
  & settled()
==>
begin
  cover "acknowledgement timeout" true;
  start_replay(true);
end;

-- A timeout while the engine's counts lag the flash side's, which only an
-- ACK_TIMEOUT below five frame times or a long burst of credit-lane errors
-- can give. It is the source of duplicates that the flash side must discard.
rule "early acknowledgement timeout"
  !quiet & faults < FAULT_LIMIT & phase = ENGINE_RUNNING & locked & retained_count > 0
  & replay_next = retained_count & wire_count = 0 & !settled()
==>
begin
  faults := faults + 1;
  cover "early acknowledgement timeout" true;
  start_replay(false);
end;

-- The engine sends again after ACK_TIMEOUT, by which time a held lock has
-- shown it any restart that was accepted.
rule "send restart frame"
  phase = ENGINE_RESTARTING & locked & !restart_on_wire() & !restart_unseen
  & wire_count < CHANNEL
==>
var frame: Frame;
begin
  frame.kind := FRAME_RESTART;
  frame.sequence := 0;
  undefine frame.command;
  frame.last := false;
  frame.ordinal := next_ordinal;
  send(frame);
  if restart_attempts <= FAULT_LIMIT + 1 then
    restart_attempts := restart_attempts + 1;
  end;
end;

-- Credit messages are cumulative and arrive in order, so a message is taken
-- here as a read of the flash side's counts at the moment it arrives. A lost
-- message is one that is never read, and a late one is a read before the
-- frames that arrived since it was built.

rule "credit message arrives"
  locked
==>
begin
  if phase = ENGINE_WAIT_LOCK then
    if !old_on_wire() then
      restart_unseen := false;
      phase := ENGINE_RESTARTING;
    end;

  elsif phase = ENGINE_RESTARTING then
    if restart_unseen then
      phase := ENGINE_RUNNING;
      restart_attempts := 0;
      credit_seen := freed_ahead;
      acknowledgement_seen := expected;
      rejection_unseen := false;
    end;

  elsif restart_unseen then
    credit_seen := freed_ahead;
    acknowledgement_seen := expected;
    while retained_count > 0 & behind(acknowledgement_seen, retained[0].sequence) do
      retire_head();
    end;
    if rejection_unseen then
      rejection_unseen := false;
      if retained_count > 0 then
        cover "replay after a rejection" true;
        start_replay(false);
      end;
    end;
  end;
end;

-- flash side

rule "frame arrives"
  wire_count > 0
==>
var arrived: WireFrame;
var distance: Sequence;
begin
  arrived := wire[0];
  remove_wire(0);

  if arrived.corrupt then
    count_rejection(arrived.replay, false, arrived.frame.ordinal);

  elsif arrived.frame.kind = FRAME_RESTART then
    accept_restart(arrived.frame);

  else
    distance := (expected + SEQUENCE_MODULUS - arrived.frame.sequence) % SEQUENCE_MODULUS;
    if distance = 0 then
      assert arrived.frame.ordinal = expected_ordinal "frame accepted out of order";
      if arrived.frame.kind = FRAME_DATA then
        accept_data(arrived.frame);
      else
        accept_abort(arrived.frame);
      end;
      expected := (expected + 1) % SEQUENCE_MODULUS;
      counted_valid := false;
      undefine counted_replay;
      expected_ordinal := (expected_ordinal + 1) % ORDINAL_MODULUS;
      if expected = 0 then
        cover "sequence number wraps" true;
      end;
    elsif distance <= WINDOW then
      cover "duplicate discarded" true;
    else
      cover "frame ahead rejected" true;
      count_rejection(arrived.replay, true, arrived.frame.ordinal);
    end;
  end;
end;

ruleset b: BufferIndex do
  rule "flash side frees a buffer"
    buffers[b].state = BUFFER_COMPLETE
  ==>
  begin
    free_buffer(b);
    freed_ahead := (freed_ahead + 1) % COUNT_MODULUS;
  end;
end;

-- faults

ruleset w: ChannelIndex do
  rule "frame corrupted"
    !quiet & faults < FAULT_LIMIT & w < wire_count & !wire[w].corrupt
  ==>
  begin
    faults := faults + 1;
    wire[w].corrupt := true;
  end;

  rule "start symbol lost"
    !quiet & faults < FAULT_LIMIT & w < wire_count
  ==>
  begin
    faults := faults + 1;
    remove_wire(w);
  end;
end;

rule "credit lock lost"
  !quiet & faults < FAULT_LIMIT & locked
==>
begin
  faults := faults + 1;
  locked := false;
end;

rule "credit lock gained"
  !locked
==>
begin
  locked := true;
end;

rule "core reset"
  !quiet & faults < FAULT_LIMIT
==>
begin
  faults := faults + 1;
  restart_attempts := 0;
  reset_engine();
  for w: ChannelIndex do
    if w < wire_count then
      wire[w].old := true;
    end;
  end;
end;

-- properties

invariant "credit within the free buffers"
  phase = ENGINE_RUNNING & !old_on_wire()
  -> credit() + data_not_accepted() <= free_buffers();

-- Every restart frame that is neither lost nor corrupted is accepted, so
-- the handshake needs one frame more than the faults since the core reset.
invariant "restart handshake ends after one frame per fault"
  restart_attempts <= FAULT_LIMIT + 1;

invariant "no more frames held than the window"
  retained_count < WINDOW;

invariant "engine slots hold every unacknowledged data frame"
  retained_data() <= ENGINE_SLOTS;

liveness "every frame acknowledged when traffic stops"
  quiet & phase = ENGINE_RUNNING & retained_count = 0 & wire_count = 0 & !command_active;
