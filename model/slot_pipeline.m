-- Write-buffer slot pipeline

const
  COMMAND_COUNT: 2;
  SLOT_COUNT: 2;
  UNIT_ROWS: 2;
  MAX_UNITS: 2;
  WRITE_STAGES: 3;
  NO_COMMAND: COMMAND_COUNT;
  NO_ROW: SLOT_COUNT * UNIT_ROWS;

type
  CommandIndex: 0..COMMAND_COUNT - 1;
  CommandOption: 0..COMMAND_COUNT;
  SlotIndex: 0..SLOT_COUNT - 1;
  SlotCount: 0..SLOT_COUNT;
  Row: 0..UNIT_ROWS - 1;
  RowCount: 0..UNIT_ROWS;
  RowOption: 0..NO_ROW;
  Stage: 1..WRITE_STAGES;
  UnitCount: 0..MAX_UNITS;

  SlotState: enum { SLOT_FREE, SLOT_FILLING, SLOT_COMPLETE, SLOT_QUEUED, SLOT_ABORTED };
  CommandState: enum { COMMAND_IDLE, COMMAND_ALLOCATING, COMMAND_ALLOCATED };

  -- epoch, written and failed are ghost fields that only the checks read
  SlotEntry: record
    state: SlotState;
    command: CommandIndex;
    last: boolean;
    bytes: RowCount;
    read_pending: array [Row] of boolean;
    epoch: boolean;
    written: array [Row] of boolean;
    failed: boolean;
  end;

  WriteRow: record
    valid: boolean;
    slot: SlotIndex;
    row: Row;
    epoch: boolean;
  end;

  FillPiece: record
    slot: SlotIndex;
    row: Row;
    last_row: Row;
  end;

  Pipeline: array [Stage] of WriteRow;

  CommandEntry: record
    state: CommandState;
    units: UnitCount;
  end;

var
  slots: array [SlotIndex] of SlotEntry;
  order: array [SlotIndex] of SlotIndex;
  order_count: SlotCount;
  stages: Pipeline;
  fills: array [SlotIndex] of FillPiece;
  fill_count: SlotCount;
  commands: array [CommandIndex] of CommandEntry;
  quiet: boolean;

procedure clear_slot(s: SlotIndex);
begin
  slots[s].state := SLOT_FREE;
  undefine slots[s].command;
  undefine slots[s].last;
  undefine slots[s].bytes;
  undefine slots[s].read_pending;
  undefine slots[s].written;
  slots[s].failed := false;
end;

-- keep only what the drain arbiter or the head check still needs
procedure park_slot(s: SlotIndex; state: SlotState);
begin
  slots[s].state := state;
  undefine slots[s].command;
  undefine slots[s].last;
  undefine slots[s].bytes;
  undefine slots[s].read_pending;
  undefine slots[s].written;
end;

procedure clear_stage(st: Stage);
begin
  stages[st].valid := false;
  undefine stages[st].slot;
  undefine stages[st].row;
  undefine stages[st].epoch;
end;

procedure idle_command(c: CommandIndex);
begin
  commands[c].state := COMMAND_IDLE;
  undefine commands[c].units;
end;

function write_pending(s: SlotIndex; pipeline: Pipeline): boolean;
begin
  return exists st: Stage do pipeline[st].valid & pipeline[st].slot = s end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: SlotIndex do slots[s].state = SLOT_FREE end;
end;

function rows_written(s: SlotIndex): RowCount;
var count: RowCount;
begin
  count := 0;
  for r: Row do
    if slots[s].written[r] then
      count := count + 1;
    end;
  end;
  return count;
end;

function order_holds(s: SlotIndex): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for i: SlotIndex do
    if i < order_count & order[i] = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_by(entry: SlotEntry; c: CommandOption): boolean;
begin
  return (entry.state = SLOT_FILLING | entry.state = SLOT_COMPLETE) & entry.command = c;
end;

function pipeline_empty(): boolean;
begin
  return forall st: Stage do !stages[st].valid end;
end;

startstate "reset"
begin
  for s: SlotIndex do
    clear_slot(s);
    slots[s].epoch := false;
    undefine order[s];
    undefine fills[s];
  end;
  order_count := 0;
  fill_count := 0;
  for st: Stage do
    clear_stage(st);
  end;
  for c: CommandIndex do
    idle_command(c);
  end;
  quiet := false;
end;

-- One rule firing is one core clock. Every stage reads the registers as they
-- were at the start of the clock, and all writes land at its end. A unit's
-- fill rows are rows fill_first to fill_first + fill_rows - 1, its other rows
-- come from completions, and take is the drain arbiter's unit_ready.
ruleset abort: CommandOption; arrive: RowOption; allocate: CommandOption;
        fill_first: Row; fill_rows: RowCount; last: boolean; take: boolean do
  rule "core clock"
    (abort = NO_COMMAND | (!quiet & commands[abort].state != COMMAND_IDLE))
    & (arrive = NO_ROW
       | (slots[arrive / UNIT_ROWS].state = SLOT_FILLING
          & slots[arrive / UNIT_ROWS].read_pending[arrive % UNIT_ROWS]
          & slots[arrive / UNIT_ROWS].command != abort))
    & (allocate = NO_COMMAND
       | (allocate != abort & free_slot_exists()
          & (commands[allocate].state = COMMAND_ALLOCATING
             | (commands[allocate].state = COMMAND_IDLE & !quiet))
          & (last | (commands[allocate].state = COMMAND_IDLE & MAX_UNITS > 1)
             | (commands[allocate].state = COMMAND_ALLOCATING
                & commands[allocate].units + 1 < MAX_UNITS))))
    & (allocate != NO_COMMAND | (fill_first = 0 & fill_rows = 0 & !last))
    & fill_first + fill_rows <= UNIT_ROWS
    & (fill_rows != 0 | fill_first = 0)
    & (!take | (order_count > 0 & slots[order[0]].state = SLOT_COMPLETE))
  ==>
  var now_slots: array [SlotIndex] of SlotEntry;
  var now_stages: Pipeline;
  var now_order: array [SlotIndex] of SlotIndex;
  var now_order_count: SlotCount;
  var now_fills: array [SlotIndex] of FillPiece;
  var now_fill_count: SlotCount;
  var written: WriteRow;
  var piece: FillPiece;
  var completion_row: boolean;
  var head: SlotIndex;
  var handed: boolean;
  var popped: boolean;
  var kept: SlotCount;
  var target: SlotIndex;
  var s: SlotIndex;
  var r: Row;
  begin
    now_slots := slots;
    now_stages := stages;
    now_order := order;
    now_order_count := order_count;
    now_fills := fills;
    now_fill_count := fill_count;
    handed := false;
    popped := false;

    -- write and count the row leaving the write stage
    if now_stages[WRITE_STAGES].valid then
      written := now_stages[WRITE_STAGES];
      s := written.slot;
      assert now_slots[s].state != SLOT_FREE & now_slots[s].epoch = written.epoch
        "row written into a slot after it was freed";
      assert now_slots[s].state != SLOT_COMPLETE & now_slots[s].state != SLOT_QUEUED
        "row written into a complete unit";
      if now_slots[s].state = SLOT_FILLING then
        assert !now_slots[s].written[written.row] "row written twice";
        slots[s].written[written.row] := true;
        slots[s].bytes := now_slots[s].bytes + 1;
        if now_slots[s].bytes + 1 = UNIT_ROWS then
          slots[s].state := SLOT_COMPLETE;
          undefine slots[s].read_pending;
        end;
      end;
      cover "row counted in the abort clock"
        now_slots[s].state = SLOT_FILLING & now_slots[s].command = abort;
      cover "row written into an aborted slot" now_slots[s].state = SLOT_ABORTED;
    end;

    -- advance the write pipeline
    for st: Stage do
      if st > 1 then
        stages[st] := now_stages[st - 1];
      end;
    end;
    clear_stage(1);

    -- place a completion row, which has the write port first
    completion_row := arrive != NO_ROW;
    if completion_row then
      s := arrive / UNIT_ROWS;
      r := arrive % UNIT_ROWS;
      stages[1].valid := true;
      stages[1].slot := s;
      stages[1].row := r;
      stages[1].epoch := now_slots[s].epoch;
      slots[s].read_pending[r] := false;
    end;

    -- write the next fill row in a clock without a completion row
    if now_fill_count > 0 & !completion_row & now_slots[now_fills[0].slot].command != abort then
      piece := now_fills[0];
      assert now_slots[piece.slot].state = SLOT_FILLING "fill piece for a slot that is not filling";
      assert !stages[1].valid "fill row and completion row in one clock";
      stages[1].valid := true;
      stages[1].slot := piece.slot;
      stages[1].row := piece.row;
      stages[1].epoch := now_slots[piece.slot].epoch;
      if piece.row = piece.last_row then
        for i: SlotIndex do
          if i + 1 < now_fill_count then
            fills[i] := now_fills[i + 1];
          end;
        end;
        fill_count := now_fill_count - 1;
        undefine fills[now_fill_count - 1];
      else
        fills[0].row := piece.row + 1;
      end;
      cover "fill row with a second piece queued" now_fill_count > 1;
    end;

    -- hand the head unit to the drain arbiter, or return an aborted head
    if now_order_count > 0 then
      head := now_order[0];
      if take then
        assert !now_slots[head].failed "slot handed off after its command's abort";
        assert forall row: Row do now_slots[head].written[row] end
          "unit handed off with a row not written";
        if now_slots[head].last then
          idle_command(now_slots[head].command);
        end;
        park_slot(head, SLOT_QUEUED);
        handed := true;
        popped := true;
        cover "unit handed off in its command's abort clock" now_slots[head].command = abort;
      elsif now_slots[head].state = SLOT_ABORTED & !write_pending(head, now_stages) then
        clear_slot(head);
        popped := true;
      end;
      cover "aborted head waits for its last write"
        now_slots[head].state = SLOT_ABORTED & write_pending(head, now_stages);
    end;
    if popped then
      for i: SlotIndex do
        if i + 1 < now_order_count then
          order[i] := now_order[i + 1];
        end;
      end;
      order_count := now_order_count - 1;
      undefine order[now_order_count - 1];
    end;

    -- abort the command's filling and complete slots and drop its fill pieces
    if abort != NO_COMMAND then
      for i: SlotIndex do
        if (now_slots[i].state = SLOT_FILLING | now_slots[i].state = SLOT_COMPLETE)
           & now_slots[i].command = abort & !(handed & i = head) then
          slots[i].failed := true;
        end;
      end;
      for i: SlotIndex do
        if held_by(now_slots[i], abort) & !(handed & i = head) then
          park_slot(i, SLOT_ABORTED);
        end;
      end;
      kept := 0;
      for i: SlotIndex do
        if i < fill_count then
          if slots[fills[i].slot].state = SLOT_FILLING & slots[fills[i].slot].command != abort then
            fills[kept] := fills[i];
            kept := kept + 1;
          end;
        end;
      end;
      for i: SlotIndex do
        if i >= kept then
          undefine fills[i];
        end;
      end;
      fill_count := kept;
      idle_command(abort);
    end;

    -- allocate the lowest free slot for the command's next unit
    if allocate != NO_COMMAND then
      target := 0;
      for i: SlotIndex do
        if now_slots[SLOT_COUNT - 1 - i].state = SLOT_FREE then
          target := SLOT_COUNT - 1 - i;
        end;
      end;
      slots[target].state := SLOT_FILLING;
      slots[target].command := allocate;
      slots[target].last := last;
      slots[target].bytes := 0;
      slots[target].epoch := !now_slots[target].epoch;
      slots[target].failed := false;
      for row: Row do
        slots[target].read_pending[row] := row < fill_first | row >= fill_first + fill_rows;
        slots[target].written[row] := false;
      end;
      order[order_count] := target;
      order_count := order_count + 1;
      if fill_rows > 0 then
        fills[fill_count].slot := target;
        fills[fill_count].row := fill_first;
        fills[fill_count].last_row := fill_first + fill_rows - 1;
        fill_count := fill_count + 1;
      end;
      if last then
        idle_command(allocate);
        commands[allocate].state := COMMAND_ALLOCATED;
      elsif commands[allocate].state = COMMAND_IDLE then
        commands[allocate].state := COMMAND_ALLOCATING;
        commands[allocate].units := 1;
      else
        commands[allocate].units := commands[allocate].units + 1;
      end;
    end;
  end;
end;

-- A released slot is read only by the allocation of the next clock, so a
-- release between clocks is the same as one at the end of a clock.
ruleset s: SlotIndex do
  rule "drain arbiter releases a slot"
    slots[s].state = SLOT_QUEUED
  ==>
  begin
    clear_slot(s);
  end;
end;

rule "traffic stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "traffic restarts"
  quiet & pipeline_empty() & fill_count = 0
  & (forall s: SlotIndex do slots[s].state = SLOT_FREE end)
  & (forall c: CommandIndex do commands[c].state = COMMAND_IDLE end)
==>
begin
  quiet := false;
end;

-- properties

invariant "one owner per slot"
  forall s: SlotIndex do
    order_holds(s) = ((slots[s].state = SLOT_FREE | slots[s].state = SLOT_QUEUED) ? 0 : 1)
  end;

invariant "bytes counted equal rows written"
  forall s: SlotIndex do
    (slots[s].state = SLOT_FILLING | slots[s].state = SLOT_COMPLETE)
    -> (slots[s].bytes = rows_written(s)
        & (slots[s].state = SLOT_COMPLETE) = (slots[s].bytes = UNIT_ROWS))
  end;

invariant "fill pieces only for filling slots"
  forall i: SlotIndex do
    i < fill_count -> slots[fills[i].slot].state = SLOT_FILLING
  end;

liveness "slots return when traffic stops"
  quiet & pipeline_empty() & fill_count = 0
  & (forall s: SlotIndex do slots[s].state = SLOT_FREE end)
  & (forall c: CommandIndex do commands[c].state = COMMAND_IDLE end);
