// Drain arbiter testbench

`timescale 1ns / 1ps

module tb_drain_arbiter;

  logic core_clk = 1'b0;
  always #10 core_clk = ~core_clk;

  `include "unit_harness.svh"
  `include "drain_bench.svh"

  logic              core_reset = 1'b1;
  logic [1:0]        withdraw_valid;
  logic [1:0][4:0]   withdraw_command;
  logic [1:0]        pulse_valid = '0;
  logic [1:0][4:0]   pulse_command = '0;
  logic [1:0]        held_valid = '0;
  logic [1:0][4:0]   held_command = '0;
  logic [1:0]        command_start_valid = '0;
  logic [1:0][4:0]   command_start_slot = '0;
  logic              frame_valid;
  logic              frame_ready;
  logic [127:0]      frame_data;
  logic              frame_sop;
  logic              frame_eop;
  logic              credit_locked = 1'b0;
  logic              credit_update = 1'b0;
  logic [15:0]       credit_freed = '0;
  logic [11:0]       credit_acknowledgement;
  logic [7:0]        credit_rejections;
  logic [3:0]        credit_restarts;
  logic [31:0]       ack_timeout = 32'd100000;
  logic              frame_path_reset = 1'b0;
  logic [15:0]       credit_held;
  logic [15:0]       frames_sent;
  logic [6:0]        frames_unacked;
  logic [31:0]       replays_started;
  logic [7:0]        rejection_count;
  logic [31:0]       ack_timeouts;
  logic [3:0]        restart_count;
  engine_pkg::trace_event_t [engine_pkg::BACKEND_TRACE_EVENTS-1:0] backend_trace_events;

  drain_arbiter #(.RESTART_SETTLE(16)) dut (.*);

  // Flash-side stand-in: accepts frames in sequence, counts restart frames
  // and repeats its counts every eight clocks while locked. It can reject
  // or lose the next frames that carry the expected number, and counts a
  // rejection once for each pair of expected number and replay field.
  logic [11:0] flash_expected = 12'd0;
  logic [3:0]  flash_restarts = 4'd0;
  logic [7:0]  flash_rejections = 8'd0;
  logic [15:0] counted_pair = 16'hFFFF;
  int          restart_frames = 0;
  int          training_requests = 0;
  int          reject_next = 0;
  int          lose_next = 0;

  // Frames that the frame FIFO holds when its path is reset are lost, so
  // while fifo_holding is set the stand-in takes data and abort frames
  // without acting on them. The first frame after a release is noted.
  bit          fifo_holding = 1'b0;
  bit          watch_first = 1'b0;
  bit          first_seen = 1'b0;
  logic [11:0] first_number;
  logic [3:0]  first_field;
  logic [11:0] first_expected;

  assign credit_acknowledgement = flash_expected;
  assign credit_rejections      = flash_rejections;
  assign credit_restarts        = flash_restarts;

  task automatic count_rejection(input logic [3:0] replay);
    if (counted_pair != {flash_expected, replay}) begin
      flash_rejections = flash_rejections + 8'd1;
      counted_pair     = {flash_expected, replay};
    end
  endtask

  always @(posedge core_clk) begin
    credit_update <= credit_locked && $time / 20ns % 8 == 0;
    if (frame_valid && frame_ready && frame_sop && watch_first) begin
      watch_first    = 1'b0;
      first_seen     = 1'b1;
      first_number   = frame_data[42:31];
      first_field    = frame_data[51:48];
      first_expected = flash_expected;
    end
    if (frame_valid && frame_ready && frame_sop) begin
      if (frame_data[47:44] == 4'd0) begin
        training_requests++;
      end else if (frame_data[47:44] == 4'd3) begin
        flash_restarts = flash_restarts + 4'd1;
        flash_expected = 12'd1;
        counted_pair   = 16'hFFFF;
        restart_frames++;
      end else if (fifo_holding) begin
      end else if (frame_data[42:31] == flash_expected && lose_next > 0) begin
        lose_next--;
      end else if (frame_data[42:31] == flash_expected && reject_next > 0) begin
        reject_next--;
        count_rejection(frame_data[51:48]);
      end else if (frame_data[42:31] == flash_expected) begin
        flash_expected = flash_expected + 12'd1;
        counted_pair   = 16'hFFFF;
      end else if (12'(frame_data[42:31] - flash_expected) < 12'd2048) begin
        count_rejection(frame_data[51:48]);
      end
    end
  end

  // Units handed off and not yet seen on the frame stream
  typedef struct {
    int          port;
    int          slot;
    logic [4:0]  command;
    logic [15:0] cid;
    logic [9:0]  index;
    bit          last;
    bit          withdrawn;
  } unit_record_t;

  unit_record_t outstanding [2][$];
  int handed_off [2];
  int released [2];
  int sent_reports [2];
  int requests [2];
  int answers [2];
  int data_frames [2];
  int abort_frames [2];
  int sent_of_cid [2][int];
  logic [43:0] last_abort [2];

  // Hand off one unit and wait for it to be taken
  task automatic hand_off(input int port, input logic [4:0] command, input logic [15:0] cid,
                          input logic [9:0] index, input bit last);
    int slot;
    unit_record_t record;
    while (slots_free[port].size() == 0) @(posedge core_clk);
    slot = slots_free[port].pop_front();
    slot_owned[port][slot] = 1;
    for (int beat = 0; beat < 256; beat++) buffer[port][slot][beat] = beat_value(port, cid, index, beat);
    record = '{port: port, slot: slot, command: command, cid: cid, index: index, last: last, withdrawn: 0};
    outstanding[port].push_back(record);
    handed_off[port]++;
    unit_valid[port]   <= 1'b1;
    unit_slot[port]    <= 3'(slot);
    unit_command[port] <= command;
    unit_cid[port]     <= cid;
    unit_index[port]   <= index;
    unit_last[port]    <= last;
    do @(posedge core_clk); while (!unit_ready[port]);
    unit_valid[port] <= 1'b0;
  endtask

  // Slot releases and sent reports
  for (genvar port = 0; port < 2; port++) begin : release_model
    always @(posedge core_clk) begin
      if (slot_release_valid[port]) begin
        int slot;
        slot = slot_release_index[port];
        group_check(slot_owned[port][slot], $sformatf("port %0d slot %0d released but not owned", port, slot));
        slot_owned[port][slot] = 0;
        for (int beat = 0; beat < 256; beat++) buffer[port][slot][beat] = {4{32'hDEAD_BEEF}};
        slots_free[port].push_back(slot);
        released[port]++;
      end
      if (unit_acked_valid[port]) sent_reports[port]++;
      if (withdraw_done[port]) answers[port]++;
    end
  end

  // Frame stream checker. A replayed data frame must carry the header and
  // payload of its first sending.
  int           beat_count = -1;
  logic [43:0]  header;
  int           frame_port;
  unit_record_t current;
  int           frame_order [$];
  int           ready_percent = 100;
  unit_record_t first_sent [int];
  int           replayed_frames = 0;

  // Frame path stand-in, as the transmitter's core side: while the path is
  // in reset only the tail of a frame cut by it is taken, and dropped up
  // to the next start beat.
  logic ready_drawn = 1'b1;
  logic path_writing = 1'b0;
  logic path_discarding = 1'b0;
  logic path_drop;

  assign path_drop   = path_discarding && !frame_sop;
  assign frame_ready = path_drop || (ready_drawn && !frame_path_reset);

  always @(posedge core_clk)
    if (frame_path_reset) begin
      path_discarding <= path_discarding || path_writing;
      path_writing    <= 1'b0;
    end else if (frame_valid && frame_ready) begin
      if (path_discarding && frame_sop) path_discarding <= 1'b0;
      if (!path_drop) path_writing <= !frame_eop;
    end

  always @(posedge core_clk) begin
    ready_drawn <= $urandom_range(99) < ready_percent;
    if (frame_path_reset) beat_count = -1;
    if (frame_valid && frame_ready && !path_drop) begin
      if (frame_sop) begin
        group_check(beat_count < 0, "start beat inside a frame");
        header     = frame_data[43:0];
        frame_port = header[43];
        group_check(frame_data[127:52] == '0, "start beat bits above the replay field are not zero");
        if (frame_data[47:44] == 4'd0) begin
          group_check(frame_eop && frame_data[51:0] == '0, "training request not a bare start beat");
        end else if (frame_data[47:44] == 4'd3) begin
          group_check(frame_eop && header == '0, "restart frame not a bare start beat");
        end else if (frame_data[47:44] == 4'd2) begin
          group_check(header[3:0] == '0, "reserved abort header bits set");
          group_check(frame_eop, "abort frame longer than its start beat");
          abort_frames[frame_port]++;
          last_abort[frame_port] = header;
        end else begin
          group_check(frame_data[47:44] == 4'd1, $sformatf("frame type %0d", frame_data[47:44]));
          group_check(!frame_eop, "data frame ends at its start beat");
          group_check(header[14] == 1'b0 && header[2:0] == '0, "reserved header bits set");
        end
        if (frame_data[47:44] == 4'd1 && first_sent.exists(int'(header[42:31]))
            && first_sent[int'(header[42:31])].cid == header[30:15]
            && first_sent[int'(header[42:31])].index == header[13:4]) begin
          current = first_sent[int'(header[42:31])];
          group_check(current.last == header[3], "replayed frame changed its last-unit flag");
          replayed_frames++;
          beat_count = 0;
        end else if (frame_data[47:44] == 4'd1) begin
          // Skip units withdrawn before they started
          while (outstanding[frame_port].size() != 0
                 && outstanding[frame_port][0].withdrawn
                 && (outstanding[frame_port][0].cid != header[30:15]
                     || outstanding[frame_port][0].index != header[13:4]))
            void'(outstanding[frame_port].pop_front());
          group_check(outstanding[frame_port].size() != 0, "data frame with no unit outstanding");
          if (outstanding[frame_port].size() != 0) begin
            current = outstanding[frame_port].pop_front();
            first_sent[int'(header[42:31])] = current;
            group_check(current.cid == header[30:15] && current.index == header[13:4] && current.last == header[3],
                        $sformatf("port %0d header cid %h unit %0d last %0d, want cid %h unit %0d last %0d",
                                  frame_port, header[30:15], header[13:4], header[3],
                                  current.cid, current.index, current.last));
          end
          data_frames[frame_port]++;
          frame_order.push_back(frame_port);
          if (!sent_of_cid[frame_port].exists(int'(header[30:15]))) sent_of_cid[frame_port][int'(header[30:15])] = 0;
          sent_of_cid[frame_port][int'(header[30:15])]++;
          beat_count = 0;
        end
      end else begin
        group_check(beat_count >= 0, "payload beat outside a frame");
        if (beat_count >= 0) begin
          group_check(frame_data === beat_value(frame_port, current.cid, current.index, beat_count),
                      $sformatf("port %0d cid %h unit %0d beat %0d wrong", frame_port, current.cid,
                                current.index, beat_count));
          group_check(frame_eop == (beat_count == 255), $sformatf("end of frame flag at beat %0d", beat_count));
          beat_count = frame_eop ? -1 : beat_count + 1;
        end
      end
    end
  end

  // Credit never overspent
  always @(posedge core_clk)
    if (!core_reset) group_check(16'(credit_freed - frames_sent) <= 16'd32768, "frames sent beyond the freed count");

  // Withdraw a command and return the sent flag
  task automatic withdraw(input int port, input logic [4:0] command, input logic [15:0] cid, output bit sent);
    foreach (outstanding[port][i])
      if (outstanding[port][i].cid == cid) outstanding[port][i].withdrawn = 1;
    requests[port]++;
    pulse_valid[port]   <= 1'b1;
    pulse_command[port] <= command;
    @(posedge core_clk);
    pulse_valid[port] <= 1'b0;
    while (!withdraw_done[port]) @(posedge core_clk);
    sent = withdraw_sent[port];
  endtask

  // Start a command's walk, which clears its slot's count of units sent
  task automatic start_command(input int port, input logic [4:0] slot);
    command_start_valid[port] <= 1'b1;
    command_start_slot[port]  <= slot;
    @(posedge core_clk);
    command_start_valid[port] <= 1'b0;
  endtask

  function automatic int live_units(input int port);
    int count = 0;
    foreach (outstanding[port][i]) if (!outstanding[port][i].withdrawn) count++;
    return count;
  endfunction

  // Withdraw the way a command context does: a clocked requester holds the
  // request until the answer, drops it, and may raise the next a clock later
  int held_queue [2][$];
  int held_finished [2];
  bit held_sent [2];

  assign withdraw_valid = pulse_valid | held_valid;
  for (genvar port = 0; port < 2; port++) begin : requester
    assign withdraw_command[port] = held_valid[port] ? held_command[port] : pulse_command[port];
    always_ff @(posedge core_clk)
      if (held_valid[port]) begin
        if (withdraw_done[port]) begin
          held_valid[port] <= 1'b0;
          held_sent[port]  <= withdraw_sent[port];
          held_finished[port]++;
        end
      end else if (held_queue[port].size() != 0) begin
        held_valid[port]   <= 1'b1;
        held_command[port] <= 5'(held_queue[port].pop_front());
      end
  end

  task automatic withdraw_held(input int port, input logic [4:0] command, input logic [15:0] cid,
                               output bit sent);
    int finished;
    foreach (outstanding[port][i])
      if (outstanding[port][i].cid == cid) outstanding[port][i].withdrawn = 1;
    requests[port]++;
    finished = held_finished[port] + held_queue[port].size() + held_valid[port];
    held_queue[port].push_back(int'(command));
    wait (held_finished[port] > finished);
    sent = held_sent[port];
  endtask

  // Queue two held requests back to back
  task automatic withdraw_held_pair(input int port, input logic [4:0] first, input logic [4:0] second);
    int finished;
    requests[port] += 2;
    finished = held_finished[port];
    held_queue[port].push_back(int'(first));
    held_queue[port].push_back(int'(second));
    wait (held_finished[port] == finished + 2);
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while ((live_units(0) != 0 || live_units(1) != 0 || beat_count >= 0
            || frame_valid) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (8) @(posedge core_clk);
  endtask

  task automatic give_credit(input int count);
    credit_freed = credit_freed + 16'(count);
  endtask

  initial begin
    bit sent;
    int sent_before;
    $display("drain_arbiter unit test");
    for (int port = 0; port < 2; port++)
      for (int slot = 0; slot < 8; slot++) slots_free[port].push_back(slot);
    repeat (3) @(posedge core_clk);
    group_check(unit_ready == 2'b00, "unit taken in reset");
    core_reset <= 1'b0;
    @(posedge core_clk);

    // Units in order, both ports, plenty of credit
    credit_locked = 1'b1;
    give_credit(64);
    fork
      for (int i = 0; i < 3; i++) hand_off(0, 5'd4, 16'hA004, 10'(i), i == 2);
      for (int i = 0; i < 3; i++) hand_off(1, 5'd9, 16'hB009, 10'(i), i == 2);
    join
    wait_idle(5000);
    group_check(data_frames[0] == 3 && data_frames[1] == 3, "six data frames");
    group_check(sent_reports[0] == 3 && sent_reports[1] == 3, "unit sent reports");
    group_check(released[0] == 3 && released[1] == 3, "slots released");
    group_check(frames_sent == 6, $sformatf("frames_sent %0d", frames_sent));
    group_check(credit_held == 16'd58, $sformatf("credit_held %0d", credit_held));
    for (int i = 1; i < frame_order.size(); i++)
      group_check(frame_order[i] != frame_order[i-1], "ports not taken in turn");
    close_group("units from both ports in order, round robin, slots released");

    // Full rate: a frame every 257 clocks
    begin
      time started;
      frame_order.delete();
      fork
        for (int i = 0; i < 8; i++) hand_off(0, 5'd5, 16'hA005, 10'(i), i == 7);
        for (int i = 0; i < 8; i++) hand_off(1, 5'd6, 16'hB006, 10'(i), i == 7);
      join_none
      repeat (40) @(posedge core_clk);
      started = $time;
      sent_before = frames_sent;
      repeat (257 * 10) @(posedge core_clk);
      $display("  %0d frames in %0d clocks", frames_sent - sent_before, 257 * 10);
      group_check(frames_sent - sent_before == 10, "not one frame every 257 clocks");
      wait fork;
      wait_idle(10000);
    end
    close_group("frames leave at full rate");

    // Credit withheld: no frame starts until credit is returned
    ready_percent = 70;
    credit_freed = frames_sent;
    sent_before = frames_sent;
    fork
      for (int i = 0; i < 4; i++) hand_off(0, 5'd7, 16'hA007, 10'(i), i == 3);
    join_none
    repeat (3000) @(posedge core_clk);
    group_check(frames_sent == sent_before, "frame started at zero credit");
    group_check(credit_held == 0, "credit held at zero credit");
    give_credit(1);
    repeat (1500) @(posedge core_clk);
    group_check(frames_sent == sent_before + 1, $sformatf("%0d frames for one credit", frames_sent - sent_before));
    credit_locked = 1'b0;
    give_credit(8);
    repeat (1500) @(posedge core_clk);
    group_check(frames_sent == sent_before + 1, "frame started without lock");
    group_check(credit_held == 0, "credit held without lock");
    credit_locked = 1'b1;
    wait fork;
    wait_idle(10000);
    group_check(frames_sent == sent_before + 4, "frames after credit returned");
    close_group("credit withheld and returned");

    // Withdrawal at zero credit after two units left: abort with unit index 2
    credit_freed = frames_sent + 16'd2;
    sent_before = frames_sent;
    for (int i = 0; i < 5; i++) hand_off(1, 5'd12, 16'hB012, 10'(i), i == 4);
    repeat (2000) @(posedge core_clk);
    group_check(frames_sent == sent_before + 2, "two frames against two credits");
    withdraw(1, 5'd12, 16'hB012, sent);
    repeat (20) @(posedge core_clk);
    group_check(sent, "withdraw_sent low after units left");
    group_check(abort_frames[1] == 1, $sformatf("%0d abort frames", abort_frames[1]));
    group_check(last_abort[1][43] == 1'b1 && last_abort[1][30:15] == 16'hB012 && last_abort[1][14:4] == 11'd2,
                $sformatf("abort header %h", last_abort[1]));
    group_check(frames_sent == sent_before + 2, "abort frame consumed credit");
    group_check(released[1] == handed_off[1], "dropped slots not released");
    group_check(sent_reports[1] == data_frames[1], "sent reports differ from data frames");
    wait_idle(1000);
    close_group("withdrawal at zero credit sends an abort frame");

    // Withdrawal with nothing sent: no abort frame
    credit_freed = frames_sent;
    for (int i = 0; i < 3; i++) hand_off(0, 5'd13, 16'hA013, 10'(i), i == 2);
    withdraw(0, 5'd13, 16'hA013, sent);
    repeat (20) @(posedge core_clk);
    group_check(!sent, "withdraw_sent high with nothing sent");
    group_check(abort_frames[0] == 0, "abort frame with nothing sent");
    group_check(released[0] == handed_off[0], "dropped slots not released");
    wait_idle(1000);
    close_group("withdrawal before any unit left");

    // Withdrawal during a frame of the same command: the frame finishes
    give_credit(8);
    ready_percent = 100;
    for (int i = 0; i < 4; i++) hand_off(0, 5'd14, 16'hA014, 10'(i), i == 3);
    wait (frames_sent != 16'(credit_freed - 16'd8));
    repeat (100) @(posedge core_clk);
    withdraw(0, 5'd14, 16'hA014, sent);
    wait_idle(2000);
    group_check(sent, "withdraw_sent low");
    group_check(abort_frames[0] == 1, "no abort frame");
    group_check(last_abort[0][14:4] == 11'(sent_of_cid[0][16'hA014]),
                $sformatf("abort units sent %0d, %0d units left", last_abort[0][14:4], sent_of_cid[0][16'hA014]));
    group_check(beat_count < 0, "frame cut");
    group_check(released[0] == handed_off[0], "slots not all released");
    close_group("withdrawal lets a started frame finish");

    // A 1024-unit command fails after its last unit was acknowledged. The
    // abort frame counts every unit, and the slot's next command starts afresh.
    give_credit(1024);
    ready_percent = 100;
    begin
      int aborts_before;
      aborts_before = abort_frames[1];
      start_command(1, 5'd15);
      for (int i = 0; i < 1024; i++) hand_off(1, 5'd15, 16'hB015, 10'(i), i == 1023);
      wait_idle(20000);
      repeat (200) @(posedge core_clk);
      group_check(sent_of_cid[1][16'hB015] == 1024, $sformatf("%0d of 1024 units sent", sent_of_cid[1][16'hB015]));
      group_check(frames_unacked == 0, "frames left unacknowledged before the failure");
      withdraw(1, 5'd15, 16'hB015, sent);
      repeat (20) @(posedge core_clk);
      group_check(sent, "withdraw_sent low after every unit was acknowledged");
      group_check(abort_frames[1] == aborts_before + 1, $sformatf("%0d abort frames", abort_frames[1] - aborts_before));
      group_check(last_abort[1][30:15] == 16'hB015 && last_abort[1][14:4] == 11'd1024,
                  $sformatf("abort header %h", last_abort[1]));

      // a command of the slot that succeeds leaves no count for the next one
      start_command(1, 5'd15);
      for (int i = 0; i < 2; i++) hand_off(1, 5'd15, 16'hB115, 10'(i), i == 1);
      wait_idle(5000);
      repeat (200) @(posedge core_clk);
      start_command(1, 5'd15);
      withdraw(1, 5'd15, 16'hB215, sent);
      repeat (20) @(posedge core_clk);
      group_check(!sent && abort_frames[1] == aborts_before + 1, "abort frame from the slot's previous command");
    end
    close_group("failure after a 1024-unit command's last acknowledgement sends an abort frame of 1024 units");

    // Requests held until answered, back to back on one port
    credit_freed = frames_sent;
    ready_percent = 100;
    begin
      int released_before;
      released_before = released[1];
      for (int i = 0; i < 2; i++) hand_off(1, 5'd20, 16'hB020, 10'(i), 0);
      for (int i = 0; i < 2; i++) hand_off(1, 5'd21, 16'hB021, 10'(i), 0);
      foreach (outstanding[1][i]) outstanding[1][i].withdrawn = 1;
      withdraw_held_pair(1, 5'd20, 5'd21);
      repeat (4) @(posedge core_clk);
      group_check(released[1] == released_before + 4, $sformatf("%0d of 4 slots released",
                                                                released[1] - released_before));
      group_check(released[1] == handed_off[1], "slots left queued");
      repeat (10) @(posedge core_clk);
      group_check(answers[1] == requests[1], $sformatf("%0d answers to %0d withdrawal requests",
                                                       answers[1], requests[1]));
    end
    close_group("withdrawal requests held until answered, back to back");

    // A rejected frame is replayed with the frames behind it, oldest first
    credit_freed = frames_sent + 16'd8;
    ready_percent = 100;
    begin
      int replays_before, replayed_before;
      replays_before  = replays_started;
      replayed_before = replayed_frames;
      reject_next = 1;
      for (int i = 0; i < 3; i++) hand_off(0, 5'd22, 16'hA022, 10'(i), i == 2);
      wait_idle(10000);
      repeat (2000) @(posedge core_clk);
      group_check(replays_started == replays_before + 1, $sformatf("%0d replays", replays_started - replays_before));
      group_check(replayed_frames > replayed_before, "no frame replayed");
      group_check(frames_unacked == 0, "frames left unacknowledged");
      group_check(released[0] == handed_off[0], "slots not released after the replay");
      group_check(sent_reports[0] == data_frames[0], "acknowledged units differ from data frames");
      $display("  %0d frames replayed", replayed_frames - replayed_before);
    end
    close_group("a rejected frame is replayed with the frames behind it");

    // A lost frame with nothing behind it is replayed after the timeout
    ack_timeout = 32'd3000;
    begin
      int replays_before, timeouts_before;
      replays_before  = replays_started;
      timeouts_before = ack_timeouts;
      lose_next = 1;
      hand_off(0, 5'd23, 16'hA023, 10'd0, 1'b1);
      repeat (5000) @(posedge core_clk);
      group_check(ack_timeouts == timeouts_before + 1, $sformatf("%0d timeouts", ack_timeouts - timeouts_before));
      group_check(replays_started == replays_before + 1, "no replay after the timeout");
      group_check(frames_unacked == 0, "frame left unacknowledged");
      group_check(released[0] == handed_off[0], "slot not released after the replay");
    end
    ack_timeout = 32'd100000;
    close_group("a lost frame is replayed after the acknowledgement timeout");

    // Four replays without progress, then two training blocks before the next
    begin
      int replays_before, training_before;
      replays_before  = replays_started;
      training_before = training_requests;
      reject_next = 5;
      hand_off(1, 5'd24, 16'hB024, 10'd0, 1'b1);
      repeat (4000) @(posedge core_clk);
      group_check(replays_started == replays_before + 5, $sformatf("%0d replays", replays_started - replays_before));
      group_check(training_requests == training_before + 1,
                  $sformatf("%0d training requests", training_requests - training_before));
      group_check(frames_unacked == 0, "frame left unacknowledged");
      group_check(released[1] == handed_off[1], "slot not released");
    end
    close_group("training requested after four replays without progress");

    // A frame path reset loses the frames in the frame FIFO. Hold every frame
    // of a round there, reset the path at a beat of the round's second
    // frame (256 is just after its last beat), and check that the first
    // frame after the release starts a replay at the oldest lost frame.
    // Late in a frame the drain reads out the rest during the reset, and
    // just after its end the next start beat is already in the pipeline.
    credit_freed = frames_sent + 16'd64;
    ready_percent = 100;
    begin
      int targets [6] = '{250, 256, 100, 254, 256, 252};
      int frames_before, rejections_before;
      logic [3:0] field_before;
      for (int round = 0; round < 6; round++) begin
        automatic int port = round % 2;
        automatic logic [15:0] cid = 16'(16'h0300 + round);
        frames_before     = data_frames[port];
        rejections_before = flash_rejections;
        field_before      = replays_started[3:0];
        fifo_holding      = 1'b1;
        fork
          for (int i = 0; i < 4; i++) hand_off(port, 5'(25 + round), cid, 10'(i), i == 3);
        join_none
        wait (data_frames[port] == frames_before + 2 && beat_count == (targets[round] == 256 ? 255 : targets[round]));
        if (targets[round] == 256) wait (beat_count < 0);
        @(negedge core_clk);
        frame_path_reset = 1'b1;
        fifo_holding     = 1'b0;
        repeat (16) @(negedge core_clk);
        frame_path_reset = 1'b0;
        first_seen       = 1'b0;
        watch_first      = 1'b1;
        for (int waited = 0; waited < 2000 && !first_seen; waited++) @(posedge core_clk);
        group_check(first_seen && first_field != field_before && first_number == first_expected,
                    $sformatf("round %0d, reset at beat %0d: first frame after the release is %0d with replay field %0d, want a replay at %0d with a field other than %0d",
                              round, targets[round], first_number, first_field, first_expected, field_before));
        wait fork;
        wait_idle(20000);
        repeat (200) @(posedge core_clk);
        group_check(flash_rejections == rejections_before,
                    $sformatf("round %0d: %0d rejections", round, flash_rejections - rejections_before));
        group_check(frames_unacked == 0, $sformatf("round %0d: frames left unacknowledged", round));
      end
      for (int port = 0; port < 2; port++) begin
        group_check(released[port] == handed_off[port], $sformatf("port %0d released %0d of %0d slots",
                                                                  port, released[port], handed_off[port]));
        group_check(sent_reports[port] == data_frames[port], "sent reports differ from data frames");
      end
    end
    close_group("a frame path reset replays from the oldest lost frame before any new frame");

    // Random traffic with withdrawals and stalls on both ports
    ready_percent = 60;
    begin
      int aborts_expected [2];
      aborts_expected = '{abort_frames[0], abort_frames[1]};
      fork
        for (int port = 0; port < 2; port++)
          fork
            automatic int p = port;
            for (int command = 0; command < 40; command++) begin
              automatic logic [15:0] cid = 16'(p * 16'h1000 + 16'h200 + command);
              automatic int units = $urandom_range(1, 6);
              automatic int fail_at = ($urandom_range(3) == 0) ? $urandom_range(units - 1) : -1;
              automatic logic [4:0] slot = 5'(command % 32);
              start_command(p, slot);
              for (int unit = 0; unit < units; unit++) begin
                if (unit == fail_at) break;
                hand_off(p, slot, cid, 10'(unit), unit == units - 1);
                repeat ($urandom_range(30)) @(posedge core_clk);
              end
              if (fail_at >= 0) begin
                repeat ($urandom_range(600)) @(posedge core_clk);
                if (command % 2 == 0) withdraw(p, slot, cid, sent);
                else                  withdraw_held(p, slot, cid, sent);
                repeat (4) @(posedge core_clk);
                if (sent) aborts_expected[p]++;
              end
            end
          join_none
        begin
          repeat (400) begin
            repeat ($urandom_range(300)) @(posedge core_clk);
            if ($urandom_range(3) == 0) credit_locked = !credit_locked;
            else give_credit($urandom_range(3));
          end
          credit_locked = 1'b1;
          give_credit(1000);
        end
      join
      wait fork;
      wait_idle(200000);
      group_check(abort_frames[0] == aborts_expected[0] && abort_frames[1] == aborts_expected[1],
                  $sformatf("abort frames %0d/%0d, want %0d/%0d", abort_frames[0], abort_frames[1],
                            aborts_expected[0], aborts_expected[1]));
      for (int port = 0; port < 2; port++) begin
        group_check(released[port] == handed_off[port], $sformatf("port %0d released %0d of %0d slots",
                                                                  port, released[port], handed_off[port]));
        group_check(sent_reports[port] == data_frames[port], "sent reports differ from data frames");
        group_check(live_units(port) == 0, "units never sent");
      end
      group_check(frames_sent == 16'(data_frames[0] + data_frames[1]), "frames_sent differs from data frames");
      group_check(answers[0] == requests[0] && answers[1] == requests[1], "withdrawal answers differ from requests");
      $display("  %0d/%0d data frames, %0d/%0d abort frames", data_frames[0], data_frames[1],
               abort_frames[0], abort_frames[1]);
    end
    close_group("random traffic, withdrawals, credit and stalls");

    finish_test();
  end

  initial begin
    #40ms;
    abandon_test("FAIL tb_drain_arbiter timed out at 40 ms");
  end

endmodule
