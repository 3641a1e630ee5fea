// Back-end drain arbiter

module drain_arbiter
  import engine_pkg::*;
#(
  parameter int RESTART_SETTLE = 512
) (
  input  logic              core_clk,
  input  logic              core_reset,

  // unit hand-off, index 0 port A, 1 port B
  input  logic [1:0]        unit_valid,
  output logic [1:0]        unit_ready,
  input  logic [1:0][2:0]   unit_slot,
  input  logic [1:0][4:0]   unit_command,
  input  logic [1:0][15:0]  unit_cid,
  input  logic [1:0][9:0]   unit_index,
  input  logic [1:0]        unit_last,

  // write-buffer read, data two clocks after the enable
  output logic [1:0]        buffer_read_enable,
  output logic [1:0][2:0]   buffer_read_slot,
  output logic [1:0][7:0]   buffer_read_beat,
  input  logic [1:0][127:0] buffer_read_data,

  // slots and units, released when the flash side acknowledges them
  output logic [1:0]        slot_release_valid,
  output logic [1:0][2:0]   slot_release_index,
  output logic [1:0]        unit_acked_valid,
  output logic [1:0][4:0]   unit_acked_command,

  // withdrawal of a failed command's queued units
  input  logic [1:0]        withdraw_valid,
  input  logic [1:0][4:0]   withdraw_command,
  output logic [1:0]        withdraw_done,
  output logic [1:0]        withdraw_sent,

  // walk start of a command, which clears the slot's count of units sent
  input  logic [1:0]        command_start_valid,
  input  logic [1:0][4:0]   command_start_slot,

  // frame stream
  output logic              frame_valid,
  input  logic              frame_ready,
  output logic [127:0]      frame_data,
  output logic              frame_sop,
  output logic              frame_eop,

  // credit message, held data in core_clk, renewed at each update
  input  logic              credit_locked,
  input  logic              credit_update,
  input  logic [15:0]       credit_freed,
  input  logic [11:0]       credit_acknowledgement,
  input  logic [7:0]        credit_rejections,
  input  logic [3:0]        credit_restarts,
  input  logic [31:0]       ack_timeout,

  // the transmitter's frame path is in reset, a core_clk level
  input  logic              frame_path_reset,

  // counters and trace
  output logic [15:0]       credit_held,
  output logic [15:0]       frames_sent,
  output logic [6:0]        frames_unacked,
  output logic [31:0]       replays_started,
  output logic [7:0]        rejection_count,
  output logic [31:0]       ack_timeouts,
  output logic [3:0]        restart_count,
  output trace_event_t [BACKEND_TRACE_EVENTS-1:0] backend_trace_events
);

  localparam int QUEUE_DEPTH    = BUFFER_SLOTS;
  localparam int SKID_DEPTH     = 4;
  localparam int RETAINED       = 64;
  localparam int TRAINING_AFTER = 4;

  typedef struct packed {
    logic [2:0]  slot;
    logic [4:0]  command;
    logic [15:0] cid;
    logic [9:0]  index;
    logic        last;
  } unit_t;

  // A retained frame. The field holds the unit index of a data frame or the
  // units sent of an abort frame.
  typedef struct packed {
    logic        data;
    logic        port;
    logic [2:0]  slot;
    logic [4:0]  command;
    logic [15:0] cid;
    logic [10:0] field;
    logic        last;
  } retained_t;

  // Declared here rather than in the port loop, because Icarus does not
  // find enum labels declared inside a generate block.
  typedef enum logic [1:0] {
    WITHDRAW_IDLE,
    WITHDRAW_SCAN,
    WITHDRAW_ABORT,
    WITHDRAW_ACK
  } withdraw_state_t;

  typedef enum logic [1:0] {
    PHASE_SETTLE,
    PHASE_NOTE,
    PHASE_RESTART,
    PHASE_RUNNING
  } phase_t;

  function automatic trace_event_t trace(input logic [7:0] code, input logic port, input logic [4:0] command,
                                         input logic [15:0] cid, input logic [31:0] field0,
                                         input logic [31:0] field1);
    trace_event_t event_record;
    event_record.valid   = 1'b1;
    event_record.code    = code;
    event_record.port    = port;
    event_record.command = command;
    event_record.cid     = cid;
    event_record.field0  = field0;
    event_record.field1  = field1;
    return event_record;
  endfunction

  logic active;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) active <= 1'b0;
    else            active <= 1'b1;

  // Start no frame while the transmitter's frame path is in reset. The
  // flop follows the level a clock late, and a frame chosen in that clock
  // is flushed with the rest.
  logic path_open;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) path_open <= 1'b0;
    else            path_open <= !frame_path_reset;

  // Restart handshake. Wait for lock and then long enough for any frame
  // sent before the reset to have landed, so that the restart count noted
  // next cannot be moved by an old restart frame.
  phase_t      phase;
  logic [3:0]  noted_restarts;
  logic [9:0]  settle_count;
  logic        restart_due;
  logic        restart_taken;
  logic        running;
  logic        credit_current;

  assign running        = phase == PHASE_RUNNING;
  assign credit_current = running && credit_locked && credit_restarts != noted_restarts;

  // Credit is the freed count less the data frames sent since the restart
  logic [15:0] credit_difference;
  logic        credit_available;

  assign credit_difference = credit_freed - frames_sent;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) credit_held <= '0;
    else            credit_held <= (credit_current && !credit_difference[15]) ? credit_difference : 16'd0;

  assign credit_available = credit_held != 16'd0;
  assign rejection_count  = credit_rejections;
  assign restart_count    = credit_restarts;

  // Sequence numbers of the oldest unacknowledged frame and the next new one
  logic [11:0] head_number;
  logic [11:0] tail_number;
  logic [11:0] outstanding;
  logic        table_room;

  assign outstanding    = tail_number - head_number;
  assign table_room     = outstanding < 12'(RETAINED);
  assign frames_unacked = 7'(outstanding);

  // Sender state shared by both ports
  logic        sending;
  logic        send_port;
  logic [2:0]  send_slot;
  logic [4:0]  send_command;
  logic [7:0]  send_beat;
  logic        last_port;
  logic [7:0]  read_beat;

  // Read pipeline: stage 0 drives the buffer read, stage 2 meets its data
  logic        stage_valid   [3];
  logic        stage_payload [3];
  logic        stage_port    [3];
  logic [2:0]  stage_slot    [3];
  logic [4:0]  stage_command [3];
  logic        stage_sop     [3];
  logic        stage_eop     [3];
  logic [51:0] stage_start   [3];

  // Output skid buffer
  logic [129:0] skid_data;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [2:0]   skid_count;
  logic         skid_pop;
  logic         skid_push;
  logic [2:0]   occupancy;
  logic         issue_room;

  assign frame_valid = skid_count != 3'd0;
  assign {frame_eop, frame_sop, frame_data} = skid_data;
  assign skid_pop  = frame_valid && frame_ready;
  assign skid_push = stage_valid[2];

  assign occupancy  = skid_count + 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2]);
  assign issue_room = (occupancy - 3'(skid_pop)) < 3'(SKID_DEPTH);

  // Per-port queue and withdrawal signals
  logic [1:0]        head_live;
  unit_t [1:0]       head_unit;
  logic [1:0]        head_blocked;
  logic [1:0]        start_pop;
  logic [1:0]        abort_pending;
  logic [1:0][26:0]  abort_fields;
  logic [1:0]        abort_taken;
  logic [1:0]        abort_acked;
  logic [1:0]        dropping;
  logic [1:0]        sent_write;

  // Replay state
  logic        replay_queued;
  logic        replaying;
  logic [11:0] replay_pointer;
  logic [11:0] replay_end;
  logic [11:0] replay_number;
  logic [11:0] replay_remaining;
  logic        replay_left;
  logic        replay_start;
  logic        replay_busy;
  logic [2:0]  replays_idle;
  logic        train_pending;
  logic [3:0]  replay_field;

  assign replay_field = replays_started[3:0];

  assign replay_left      = replaying && replay_remaining != 12'd0 && !replay_remaining[11];
  assign replay_busy      = replay_queued || replay_left || train_pending;
  assign replay_start     = replay_queued && !sending && path_open;

  // Retained frames in sequence order, one copy read at the head and one at
  // the replay pointer
  retained_t   head_entry;
  retained_t   replay_entry;
  retained_t   new_entry;
  logic        table_write;

  ram_distributed #(
    .WIDTH ($bits(retained_t)),
    .DEPTH (RETAINED)
  ) head_table (
    .clock         (core_clk),
    .write_enable  (table_write),
    .write_address (tail_number[5:0]),
    .write_data    (new_entry),
    .read_address  (head_number[5:0]),
    .read_data     (head_entry)
  );

  ram_distributed #(
    .WIDTH ($bits(retained_t)),
    .DEPTH (RETAINED)
  ) replay_table (
    .clock         (core_clk),
    .write_enable  (table_write),
    .write_address (tail_number[5:0]),
    .write_data    (new_entry),
    .read_address  (replay_number[5:0]),
    .read_data     (replay_entry)
  );

  // Decide the next frame
  logic        choose_restart;
  logic        choose_train;
  logic        choose_replay;
  logic        choose_abort;
  logic        abort_port;
  logic        choose_unit;
  logic        unit_port;
  logic [1:0]  eligible;
  logic        issue_free;

  assign issue_free     = !sending && issue_room && path_open;
  assign eligible       = head_live & ~head_blocked & {2{credit_available}};
  assign choose_restart = issue_free && restart_due;
  assign choose_train   = issue_free && !restart_due && train_pending;
  assign choose_replay  = issue_free && !restart_due && !train_pending && !replay_queued && replay_left;
  assign choose_abort   = issue_free && running && !replay_busy && table_room && (abort_pending != 2'b00);
  assign abort_port     = !abort_pending[0];
  assign choose_unit    = issue_free && running && !replay_busy && table_room && !choose_abort
                       && (eligible != 2'b00);
  assign unit_port      = (eligible == 2'b11) ? !last_port : eligible[1];
  assign restart_taken  = choose_restart;

  for (genvar port = 0; port < 2; port++) begin : taken
    assign abort_taken[port] = choose_abort && abort_port == port;
    assign start_pop[port]   = choose_unit && unit_port == port;
    assign sent_write[port]  = start_pop[port];
  end

  // Record each new frame at the tail
  assign table_write = choose_abort || choose_unit;

  // Pick the abort fields first, because Icarus cannot elaborate a part
  // select after a variable index.
  logic [26:0] abort_chosen;

  assign abort_chosen = abort_fields[abort_port];

  always_comb begin
    new_entry = '0;
    if (choose_abort) begin
      new_entry.port    = abort_port;
      new_entry.cid     = abort_chosen[15:0];
      new_entry.field   = abort_chosen[26:16];
    end else begin
      new_entry.data    = 1'b1;
      new_entry.port    = unit_port;
      new_entry.slot    = head_unit[unit_port].slot;
      new_entry.command = head_unit[unit_port].command;
      new_entry.cid     = head_unit[unit_port].cid;
      new_entry.field   = {1'b0, head_unit[unit_port].index};
      new_entry.last    = head_unit[unit_port].last;
    end
  end

  // Headers from a retained frame and its number
  function automatic logic [43:0] frame_header(input retained_t entry, input logic [11:0] number);
    if (entry.data)
      return {entry.port, number, entry.cid, 1'b0, entry.field[9:0], entry.last, 3'b000};
    else
      return {entry.port, number, entry.cid, entry.field, 4'h0};
  endfunction

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      sending     <= 1'b0;
      last_port   <= 1'b1;
      frames_sent <= '0;
      tail_number <= 12'd1;
      for (int stage = 0; stage < 3; stage++) stage_valid[stage] <= 1'b0;
    end else begin
      stage_valid[0] <= 1'b0;

      if (choose_restart) begin
        stage_valid[0]   <= 1'b1;
        stage_payload[0] <= 1'b0;
        stage_port[0]    <= 1'b0;
        stage_sop[0]     <= 1'b1;
        stage_eop[0]     <= 1'b1;
        stage_start[0]   <= {4'h0, FRAME_RESTART, 44'h0};
      end else if (choose_train) begin
        // A start beat of type 0 asks the transmitter for two training blocks
        stage_valid[0]   <= 1'b1;
        stage_payload[0] <= 1'b0;
        stage_port[0]    <= 1'b0;
        stage_sop[0]     <= 1'b1;
        stage_eop[0]     <= 1'b1;
        stage_start[0]   <= 52'h0;
      end else if (choose_replay) begin
        stage_valid[0]   <= 1'b1;
        stage_payload[0] <= 1'b0;
        stage_port[0]    <= replay_entry.port;
        stage_sop[0]     <= 1'b1;
        stage_eop[0]     <= !replay_entry.data;
        stage_start[0]   <= {replay_field, replay_entry.data ? FRAME_DATA : FRAME_ABORT,
                             frame_header(replay_entry, replay_number)};
        if (replay_entry.data) begin
          sending      <= 1'b1;
          send_port    <= replay_entry.port;
          send_slot    <= replay_entry.slot;
          send_command <= replay_entry.command;
          send_beat    <= '0;
        end
      end else if (choose_abort) begin
        stage_valid[0]   <= 1'b1;
        stage_payload[0] <= 1'b0;
        stage_port[0]    <= abort_port;
        stage_sop[0]     <= 1'b1;
        stage_eop[0]     <= 1'b1;
        stage_start[0]   <= {replay_field, FRAME_ABORT, frame_header(new_entry, tail_number)};
        tail_number      <= tail_number + 12'd1;
      end else if (choose_unit) begin
        stage_valid[0]   <= 1'b1;
        stage_payload[0] <= 1'b0;
        stage_port[0]    <= unit_port;
        stage_sop[0]     <= 1'b1;
        stage_eop[0]     <= 1'b0;
        stage_start[0]   <= {replay_field, FRAME_DATA, frame_header(new_entry, tail_number)};
        sending          <= 1'b1;
        send_port        <= unit_port;
        send_slot        <= head_unit[unit_port].slot;
        send_command     <= head_unit[unit_port].command;
        send_beat        <= '0;
        last_port        <= unit_port;
        frames_sent      <= frames_sent + 16'd1;
        tail_number      <= tail_number + 12'd1;
      end else if (sending && issue_room) begin
        stage_valid[0]   <= 1'b1;
        stage_payload[0] <= 1'b1;
        stage_port[0]    <= send_port;
        stage_sop[0]     <= 1'b0;
        stage_eop[0]     <= send_beat == 8'd255;
        read_beat        <= send_beat;
        send_beat        <= send_beat + 8'd1;
        if (send_beat == 8'd255) sending <= 1'b0;
      end

      // Drop the frame being read out while the frame path is in reset,
      // because the beats that reach the FIFO after the release would
      // otherwise put a frame ahead of the replay. Every frame started is
      // retained, so the replay sends it again. A frame chosen in the first
      // clock of the reset leaves stage 0 in the next, which the reset
      // still covers.
      if (frame_path_reset) sending <= 1'b0;

      stage_slot[0]    <= choose_unit ? head_unit[unit_port].slot : send_slot;
      stage_command[0] <= choose_unit ? head_unit[unit_port].command : send_command;

      for (int stage = 1; stage < 3; stage++) begin
        stage_valid[stage]   <= stage_valid[stage-1] && !frame_path_reset;
        stage_payload[stage] <= stage_payload[stage-1];
        stage_port[stage]    <= stage_port[stage-1];
        stage_slot[stage]    <= stage_slot[stage-1];
        stage_command[stage] <= stage_command[stage-1];
        stage_sop[stage]     <= stage_sop[stage-1];
        stage_eop[stage]     <= stage_eop[stage-1];
        stage_start[stage]   <= stage_start[stage-1];
      end
    end

  // Drive the buffer reads from stage 0
  for (genvar port = 0; port < 2; port++) begin : read_port
    assign buffer_read_enable[port] = stage_valid[0] && stage_payload[0] && stage_port[0] == port;
    assign buffer_read_slot[port]   = stage_slot[0];
    assign buffer_read_beat[port]   = read_beat;
  end

  // Catch stage 2 in the skid buffer, and empty it with the frame FIFO
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else if (frame_path_reset) begin
      skid_head  <= '0;
      skid_tail  <= '0;
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
      if (skid_push) skid_tail <= skid_tail + 2'd1;
      if (skid_pop)  skid_head <= skid_head + 2'd1;
    end

  ram_distributed #(
    .WIDTH (130),
    .DEPTH (SKID_DEPTH)
  ) skid (
    .clock         (core_clk),
    .write_enable  (skid_push),
    .write_address (skid_tail),
    .write_data    ({stage_eop[2], stage_sop[2],
                     stage_payload[2] ? buffer_read_data[stage_port[2]] : {76'h0, stage_start[2]}}),
    .read_address  (skid_head),
    .read_data     (skid_data)
  );

`ifndef SYNTHESIS
  // check that the skid count and pointers agree, which a frame_ready that
  // changed inside a clock could break
  always @(posedge core_clk)
    if (!core_reset)
      assert (skid_count <= 3'(SKID_DEPTH) && skid_tail - skid_head == skid_count[1:0])
        else $error("drain_arbiter %m: skid count %0d disagrees with head %0d and tail %0d",
                    skid_count, skid_head, skid_tail);
`endif

  // Acknowledgement. The flash side's next expected number retires every
  // frame below it, one a clock, oldest first.
  logic [11:0] ack_target;
  logic [11:0] ack_distance;
  logic        ack_moved;
  logic        ack_valid;
  logic        rejection_changed;
  logic [7:0]  rejections_acted;
  logic        retire_wanted;
  logic        retire_blocked;
  logic        retire;

  assign ack_distance      = credit_acknowledgement - head_number;
  assign ack_valid         = ack_distance <= outstanding;
  assign ack_moved         = credit_update && credit_current && ack_valid && credit_acknowledgement != ack_target;
  assign rejection_changed = credit_update && credit_current && credit_rejections != rejections_acted;

  assign retire_wanted     = running && ack_target != head_number && outstanding != 12'd0
                          && (ack_target - head_number) <= outstanding;

  // Hold a data frame's slot while a replay of it is still being read, and
  // while a withdrawal drops a unit on the same port, because each port
  // releases one slot a clock.
  always_comb begin
    retire_blocked = head_entry.data && dropping[head_entry.port];
    if (head_entry.data && sending && send_port == head_entry.port && send_slot == head_entry.slot)
      retire_blocked = 1'b1;
    for (int stage = 0; stage < 3; stage++)
      if (head_entry.data && stage_valid[stage] && stage_payload[stage]
          && stage_port[stage] == head_entry.port && stage_slot[stage] == head_entry.slot)
        retire_blocked = 1'b1;
  end

  assign retire = retire_wanted && !retire_blocked;

  for (genvar port = 0; port < 2; port++) begin : acked
    assign abort_acked[port] = retire && !head_entry.data && head_entry.port == port;
  end

  // Acknowledgement timer, in core clocks. It counts while frames wait for
  // their acknowledgement, restarts when the acknowledgement moves or a
  // replay starts, and holds while a replay is queued or running and while
  // the credit receiver has no lock.
  logic [31:0] timer;
  logic        timer_clear;
  logic        timer_run;
  logic        timer_expired;

  assign timer_clear   = running ? (outstanding == 12'd0 || ack_moved || replay_start)
                                 : (restart_taken || phase != PHASE_RESTART);
  assign timer_run     = running ? (credit_locked && !replay_busy)
                                 : (phase == PHASE_RESTART && credit_locked && !restart_due);
  assign timer_expired = timer_run && !timer_clear && timer >= ack_timeout;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset)       timer <= '0;
    else if (timer_clear) timer <= '0;
    else if (timer_run && !timer_expired) timer <= timer + 32'd1;

  // Phase, replay and retirement bookkeeping
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      phase            <= PHASE_SETTLE;
      noted_restarts   <= '0;
      settle_count     <= '0;
      restart_due      <= 1'b0;
      head_number      <= 12'd1;
      ack_target       <= 12'd1;
      rejections_acted <= '0;
      replay_queued    <= 1'b0;
      replaying        <= 1'b0;
      replay_pointer   <= '0;
      replay_end       <= '0;
      replays_idle     <= '0;
      train_pending    <= 1'b0;
      replays_started  <= '0;
      ack_timeouts     <= '0;
    end else begin
      case (phase)
        PHASE_SETTLE:
          if (!credit_locked)
            settle_count <= '0;
          else if (settle_count == 10'(RESTART_SETTLE - 1))
            phase <= PHASE_NOTE;
          else
            settle_count <= settle_count + 10'd1;

        PHASE_NOTE:
          if (credit_update && credit_locked) begin
            noted_restarts <= credit_restarts;
            restart_due    <= 1'b1;
            phase          <= PHASE_RESTART;
          end

        PHASE_RESTART: begin
          if (restart_taken) restart_due <= 1'b0;
          if (timer_expired) restart_due <= 1'b1;
          if (credit_update && credit_locked && credit_restarts != noted_restarts) begin
            restart_due      <= 1'b0;
            ack_target       <= credit_acknowledgement;
            rejections_acted <= credit_rejections;
            phase            <= PHASE_RUNNING;
          end
        end

        default: begin
          if (ack_moved) begin
            ack_target   <= credit_acknowledgement;
            replays_idle <= '0;
          end
          if (rejection_changed) rejections_acted <= credit_rejections;

          // Queue a replay on a new rejection, an expired timer or a frame
          // path reset, which empties the frame FIFO. The replay starts
          // once the frame path is out of reset, ahead of any new frame.
          if ((rejection_changed || timer_expired || frame_path_reset) && outstanding != 12'd0)
            replay_queued <= 1'b1;
          if (timer_expired && !rejection_changed) ack_timeouts <= ack_timeouts + 32'd1;

          // Start it once no data frame is being read out
          if (replay_start) begin
            replay_queued   <= 1'b0;
            replaying       <= 1'b1;
            replay_pointer  <= head_number;
            replay_end      <= tail_number;
            replays_started <= replays_started + 32'd1;
            if (replays_idle == 3'(TRAINING_AFTER)) begin
              train_pending <= 1'b1;
              replays_idle  <= 3'd1;
            end else begin
              replays_idle  <= replays_idle + 3'd1;
            end
          end
          if (choose_train) train_pending <= 1'b0;
          if (choose_replay) replay_pointer <= replay_number + 12'd1;
          if (replaying && !replay_left && !replay_start) replaying <= 1'b0;

          if (retire) head_number <= head_number + 12'd1;
        end
      endcase
    end

  // Replay number and frames left, a clock ahead
  // Both are loaded with the values that the direct arithmetic will give on
  // the next pointer, head and end, so that the frame choice starts from
  // flops. Every candidate is worked out from flops, and the frame choice and
  // the retirement only select among them. The check below compares both
  // flops with the direct form in every clock.
  logic [11:0] head_advanced;
  logic [11:0] number_advanced;
  logic        pointer_passed;
  logic        advanced_passed;
  logic [11:0] end_less_head;
  logic [11:0] end_less_pointer;
  logic [11:0] number_next;
  logic [11:0] remaining_next;

  assign head_advanced    = head_number + 12'd1;
  assign number_advanced  = replay_number + 12'd1;
  assign pointer_passed   = (replay_pointer - head_advanced) >= 12'd2048;
  assign advanced_passed  = (number_advanced - head_number) >= 12'd2048;
  assign end_less_head    = replay_end - head_number;
  assign end_less_pointer = replay_end - replay_pointer;

  // Select the case of the pointer first and the retirement last
  always_comb
    if (running && choose_replay) begin
      // The number is at most 2047 ahead of the head, so an advanced number
      // can pass only a head that does not move.
      if (advanced_passed && !retire) begin
        number_next    = head_number;
        remaining_next = end_less_head;
      end else begin
        number_next    = number_advanced;
        remaining_next = replay_remaining - 12'd1;
      end
    end else if (running && replay_start) begin
      number_next    = retire ? head_advanced : head_number;
      remaining_next = retire ? outstanding - 12'd1 : outstanding;
    end else if (retire) begin
      number_next    = pointer_passed ? head_advanced : replay_pointer;
      remaining_next = pointer_passed ? end_less_head - 12'd1 : end_less_pointer;
    end else begin
      number_next    = replay_number;
      remaining_next = replay_remaining;
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      replay_number    <= 12'd1;
      replay_remaining <= 12'hFFF;
    end else begin
      replay_number    <= number_next;
      replay_remaining <= remaining_next;
    end

`ifndef SYNTHESIS
  // check the replay flops against their direct forms
  logic [11:0] replay_number_direct;

  assign replay_number_direct = (replay_pointer - head_number) >= 12'd2048 ? head_number : replay_pointer;

  always @(posedge core_clk)
    if (!core_reset)
      assert (replay_number == replay_number_direct && replay_remaining == replay_end - replay_number_direct)
        else $error("drain_arbiter %m: replay number %0d and remaining %0d differ from %0d and %0d",
                    replay_number, replay_remaining, replay_number_direct, replay_end - replay_number_direct);
`endif

  // Release slots and report units as the acknowledgement retires them
  logic [1:0]      drop_release;
  logic [1:0][2:0] drop_slot;

  for (genvar port = 0; port < 2; port++) begin : release_port
    logic       release_valid;
    logic [2:0] release_index;
    logic       valid;
    logic [4:0] command;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        release_valid <= 1'b0;
        valid         <= 1'b0;
      end else begin
        release_valid <= drop_release[port] || (retire && head_entry.data && head_entry.port == port);
        valid         <= retire && head_entry.data && head_entry.port == port;
      end

    always_ff @(posedge core_clk) begin
      release_index <= drop_release[port] ? drop_slot[port] : head_entry.slot;
      command       <= head_entry.command;
    end

    assign slot_release_valid[port] = release_valid;
    assign slot_release_index[port] = release_index;
    assign unit_acked_valid[port]   = valid;
    assign unit_acked_command[port] = command;
  end

  // Per-port queue, sent-unit table and withdrawal
  trace_event_t [1:0] withdraw_event;

  for (genvar port = 0; port < 2; port++) begin : port_side

    unit_t      entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] entry_live;
    logic [2:0] head;
    logic [2:0] tail;
    logic [3:0] count;
    logic       push;
    logic       hole;

    assign unit_ready[port] = active && count != 4'(QUEUE_DEPTH);
    assign push             = unit_valid[port] && unit_ready[port];
    assign head_unit[port]  = entry[head];
    assign head_live[port]  = count != 4'd0 && entry_live[head];
    assign hole             = count != 4'd0 && !entry_live[head];

    // Withdrawal state
    withdraw_state_t        withdraw_state;
    logic [4:0]             withdraw_target;
    logic [QUEUE_DEPTH-1:0] match;
    logic [QUEUE_DEPTH-1:0] drop;
    logic                   frame_busy;
    logic [2:0]             slot_dropped;
    logic [15:0]            cid_dropped;
    logic [3:0]             units_dropped;
    logic [15:0]            target_cid;
    trace_event_t           event_out;

    assign withdraw_event[port] = event_out;

    // Icarus cannot select a field of an unpacked array element, so each
    // entry is read through a plain struct first.
    unit_t scanned;

    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        scanned  = entry[i];
        match[i] = entry_live[i] && scanned.command == withdraw_target;
      end
      drop         = match & (~match + 1'b1);
      slot_dropped = '0;
      cid_dropped  = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        scanned = entry[i];
        if (drop[i]) begin
          slot_dropped = scanned.slot;
          cid_dropped  = scanned.cid;
        end
      end
    end

    assign dropping[port]     = withdraw_state == WITHDRAW_SCAN && match != '0;
    assign drop_release[port] = dropping[port];
    assign drop_slot[port]    = slot_dropped;
    assign head_blocked[port] = withdraw_state != WITHDRAW_IDLE && head_unit[port].command == withdraw_target;

    // A new frame of the target is busy from its start until its last beat
    // lands, so its unit is counted as sent before the abort is built.
    always_comb begin
      frame_busy = sending && send_port == port && send_command == withdraw_target;
      for (int stage = 0; stage < 3; stage++)
        if (stage_valid[stage] && stage_payload[stage] && stage_port[stage] == port
            && stage_command[stage] == withdraw_target)
          frame_busy = 1'b1;
    end

    // Queue pointers and live flags
    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        head       <= '0;
        tail       <= '0;
        count      <= '0;
        entry_live <= '0;
      end else begin
        count <= count + 4'(push) - 4'(start_pop[port] || hole);
        if (push) tail <= tail + 3'd1;
        if (start_pop[port] || hole) head <= head + 3'd1;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (dropping[port] && drop[i]) entry_live[i] <= 1'b0;
          if ((start_pop[port] || hole) && head == 3'(i)) entry_live[i] <= 1'b0;
          if (push && tail == 3'(i)) entry_live[i] <= 1'b1;
        end
      end

    unit_t pushed;

    always_comb begin
      pushed.slot    = unit_slot[port];
      pushed.command = unit_command[port];
      pushed.cid     = unit_cid[port];
      pushed.index   = unit_index[port];
      pushed.last    = unit_last[port];
    end

    always_ff @(posedge core_clk)
      if (push) entry[tail] <= pushed;

    // Units sent per command, as the index after the latest unit started
    logic [31:0] sent_known;
    logic [26:0] sent_entry;
    logic [15:0] sent_cid;
    logic [10:0] sent_units;

    ram_distributed #(
      .WIDTH (27),
      .DEPTH (COMMAND_SLOTS)
    ) sent_table (
      .clock         (core_clk),
      .write_enable  (sent_write[port]),
      .write_address (head_unit[port].command),
      .write_data    ({head_unit[port].cid, 11'(head_unit[port].index) + 11'd1}),
      .read_address  (withdraw_target),
      .read_data     (sent_entry)
    );

    assign sent_cid   = sent_entry[26:11];
    assign sent_units = sent_known[withdraw_target] ? sent_entry[10:0] : 11'd0;

    // Withdraw: drop queued units, wait out a started frame, then send an
    // abort frame and answer once it is acknowledged
    logic        done;
    logic        done_sent;
    logic        pending;
    logic [26:0] fields;

    assign withdraw_done[port] = done;
    assign withdraw_sent[port] = done_sent;
    assign abort_pending[port] = pending;
    assign abort_fields[port]  = fields;

    always_ff @(posedge core_clk or posedge core_reset)
      if (core_reset) begin
        withdraw_state       <= WITHDRAW_IDLE;
        withdraw_target      <= '0;
        done                 <= 1'b0;
        done_sent            <= 1'b0;
        pending              <= 1'b0;
        sent_known           <= '0;
        units_dropped        <= '0;
        target_cid           <= '0;
        event_out            <= '0;
      end else begin
        done      <= 1'b0;
        event_out <= '0;

        // Keep a command's count until the next command of its slot starts,
        // because its walk can fail it after its last unit was acknowledged.
        if (command_start_valid[port])
          sent_known[command_start_slot[port]] <= 1'b0;
        if (sent_write[port])
          sent_known[head_unit[port].command] <= 1'b1;

        case (withdraw_state)
          // A request may be held until its answer, so skip the clock of
          // an answer to avoid taking the same request twice.
          WITHDRAW_IDLE:
            if (withdraw_valid[port] && !done) begin
              withdraw_target <= withdraw_command[port];
              units_dropped   <= '0;
              target_cid      <= '0;
              withdraw_state  <= WITHDRAW_SCAN;
            end
          WITHDRAW_SCAN:
            if (match != '0) begin
              units_dropped <= units_dropped + 4'd1;
              target_cid    <= cid_dropped;
            end else if (!frame_busy) begin
              event_out <= trace(TRACE_WITHDRAWN, 1'(port), withdraw_target,
                                 sent_units != 11'd0 ? sent_cid : target_cid,
                                 32'(units_dropped), 32'(sent_units));
              if (sent_units != 11'd0) begin
                pending        <= 1'b1;
                fields         <= {sent_units, sent_cid};
                withdraw_state <= WITHDRAW_ABORT;
              end else begin
                done           <= 1'b1;
                done_sent      <= 1'b0;
                withdraw_state <= WITHDRAW_IDLE;
              end
            end
          WITHDRAW_ABORT:
            if (abort_taken[port]) begin
              pending                     <= 1'b0;
              sent_known[withdraw_target] <= 1'b0;
              withdraw_state              <= WITHDRAW_ACK;
            end
          WITHDRAW_ACK:
            if (abort_acked[port]) begin
              done           <= 1'b1;
              done_sent      <= 1'b1;
              withdraw_state <= WITHDRAW_IDLE;
            end
          default: withdraw_state <= WITHDRAW_IDLE;
        endcase
      end

  end

  // Trace events, one source per entry
  logic        stalled;
  logic        stall_now;
  logic        locked_before;

  assign stall_now = running && (head_live & ~head_blocked) != 2'b00 && !credit_available && !replay_busy;

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      stalled              <= 1'b0;
      locked_before        <= 1'b0;
      backend_trace_events <= '0;
    end else begin
      stalled              <= stall_now;
      locked_before        <= credit_locked;
      backend_trace_events <= '0;

      if (stall_now && !stalled)
        backend_trace_events[0] <= trace(TRACE_STALL_START, 1'b0, 5'd0, 16'd0, 32'(frames_sent), 32'd0);
      else if (!stall_now && stalled)
        backend_trace_events[0] <= trace(TRACE_STALL_END, 1'b0, 5'd0, 16'd0, 32'(frames_sent), 32'd0);

      if (!credit_locked && locked_before)
        backend_trace_events[1] <= trace(TRACE_CREDIT_LOST, 1'b0, 5'd0, 16'd0, 32'(frames_sent), 32'd0);
      else if (credit_locked && !locked_before)
        backend_trace_events[1] <= trace(TRACE_CREDIT_LOCKED, 1'b0, 5'd0, 16'd0, 32'(credit_freed), 32'd0);

      backend_trace_events[3:2] <= withdraw_event;

      if (rejection_changed)
        backend_trace_events[4] <= trace(TRACE_REJECTION, 1'b0, 5'd0, 16'd0, 32'(credit_rejections),
                                         32'(credit_acknowledgement));
      else if (running && timer_expired)
        backend_trace_events[4] <= trace(TRACE_ACK_TIMEOUT, 1'b0, 5'd0, 16'd0, 32'(ack_target), 32'd0);
      else if (phase == PHASE_RESTART && credit_update && credit_locked && credit_restarts != noted_restarts)
        backend_trace_events[4] <= trace(TRACE_RESTART, 1'b0, 5'd0, 16'd0, 32'(credit_restarts),
                                         32'(credit_freed));

      if (replay_start)
        backend_trace_events[5] <= trace(TRACE_REPLAY, 1'b0, 5'd0, 16'd0, 32'(head_number), 32'(outstanding));

      if (replay_start && replays_idle == 3'(TRAINING_AFTER))
        backend_trace_events[6] <= trace(TRACE_RETRAIN, 1'b0, 5'd0, 16'd0, 32'(ack_target), 32'd0);
    end

endmodule
