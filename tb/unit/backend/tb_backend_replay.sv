// Back-end replay testbench
`timescale 1ps / 1ps

module tb_backend_replay;

  localparam longint US = 1000000;
  localparam real    ACK_TIMEOUT_US = 32.0;
  localparam real    FRAME_US = 748 * 0.008;

  // Board clocks
  logic osc_left = 1'b0;
  logic osc_right = 1'b0;
  logic usb_clock = 1'b0;
  always #20000 osc_left = ~osc_left;
  initial begin
    #7000;
    forever #20001 osc_right = ~osc_right;
  end
  always #8333 usb_clock = ~usb_clock;

  wire        backend_tx_clock;
  wire [10:0] backend_tx_data;
  wire        backend_credit_clock;
  wire        backend_credit_data;

  logic core_clk, core_reset;
  logic tx_left_edge, tx_left_clk, tx_left_reset;
  logic [7:0] soft_reset = '0;
  logic credit_rx_edge, credit_rx_clk, credit_rx_reset;

  clock_reset clocks (
    .osc_left             (osc_left),
    .osc_right            (osc_right),
    .backend_credit_clock (backend_credit_clock),
    .usb_clock            (usb_clock),
    .soft_reset           (soft_reset),
    .port_a_rx_reset      (1'b0),
    .port_b_rx_reset      (1'b0),
    .domain_in_reset      (),
    .usb_power_reset      (),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .sdram_clk            (),
    .sdram_reset          (),
    .usb_clk              (),
    .usb_reset            (),
    .tx_left_edge         (tx_left_edge),
    .tx_left_clk          (tx_left_clk),
    .tx_left_reset        (tx_left_reset),
    .tx_right_edge        (),
    .tx_right_clk         (),
    .tx_right_reset       (),
    .credit_rx_edge       (credit_rx_edge),
    .credit_rx_clk        (credit_rx_clk),
    .credit_rx_reset      (credit_rx_reset)
  );

  `include "unit_harness.svh"

  // Core side of the drain arbiter
  `include "drain_bench.svh"

  logic [1:0]        withdraw_valid = '0;
  logic [1:0][4:0]   withdraw_command = '0;

`ifdef REFERENCE_BACKEND
  // Reference back end in place of the RTL, for the testbench's own planted faults
  reference_backend reference (
    .core_clk, .backend_tx_clock, .backend_tx_data, .backend_credit_clock, .backend_credit_data,
    .slot_release_valid, .slot_release_index
  );

  initial begin
    reference.plant_newest_first = $test$plusargs("plant_newest_first");
    reference.plant_timer_runs_unlocked = $test$plusargs("plant_timer_runs_unlocked");
    reference.plant_credit_on_replay = $test$plusargs("plant_credit_on_replay");
    reference.plant_no_training = $test$plusargs("plant_no_training");
    reference.plant_early_release = $test$plusargs("plant_early_release");
    reference.plant_no_restart_resend = $test$plusargs("plant_no_restart_resend");
  end

`else
  // Back-end chain, wired as in the top level
  logic         frame_valid, frame_ready, frame_sop, frame_eop;
  logic [127:0] frame_data;
  logic         credit_locked;
  logic         credit_update;
  logic [15:0]  credit_freed;
  logic [11:0]  credit_acknowledgement;
  logic [7:0]   credit_rejections;
  logic [3:0]   credit_restarts;
  logic         frame_path_reset;

  drain_arbiter drain (
    .core_clk, .core_reset,
    .unit_valid, .unit_ready, .unit_slot, .unit_command, .unit_cid, .unit_index, .unit_last,
    .buffer_read_enable, .buffer_read_slot, .buffer_read_beat, .buffer_read_data,
    .slot_release_valid, .slot_release_index, .unit_acked_valid, .unit_acked_command,
    .withdraw_valid, .withdraw_command, .withdraw_done, .withdraw_sent,
    .command_start_valid (2'b00), .command_start_slot ('0),
    .frame_valid, .frame_ready, .frame_data, .frame_sop, .frame_eop,
    .credit_locked, .credit_update, .credit_freed, .credit_acknowledgement, .credit_rejections, .credit_restarts,
    .ack_timeout (32'd1600), .frame_path_reset,
    .credit_held (), .frames_sent (), .frames_unacked (), .replays_started (), .rejection_count (),
    .ack_timeouts (), .restart_count (), .backend_trace_events ()
  );

  backend_link_tx backend_tx (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .frame_valid      (frame_valid),
    .frame_ready      (frame_ready),
    .frame_data       (frame_data),
    .frame_sop        (frame_sop),
    .frame_eop        (frame_eop),
    .tx_clk           (tx_left_clk),
    .tx_edge_clk      (tx_left_edge),
    .tx_reset         (tx_left_reset),
    .credit_locked    (credit_locked),
    .backend_tx_clock (backend_tx_clock),
    .backend_tx_data  (backend_tx_data),
    .underrun         (),
    .frame_path_reset (frame_path_reset)
  );

  credit_rx credit (
    .credit_clk          (credit_rx_clk),
    .credit_edge_clk     (credit_rx_edge),
    .credit_reset        (credit_rx_reset),
    .backend_credit_data (backend_credit_data),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .credit_locked          (credit_locked),
    .credit_update          (credit_update),
    .credit_freed           (credit_freed),
    .credit_acknowledgement (credit_acknowledgement),
    .credit_rejections      (credit_rejections),
    .credit_restarts        (credit_restarts)
  );
`endif

  flash_model flash (
    .link_clock(backend_tx_clock), .link_data(backend_tx_data),
    .credit_clock(backend_credit_clock), .credit_data(backend_credit_data)
  );

  // Close a group with the flash model's errors since the last one counted in it
  int flash_errors = 0;

  function automatic void finish_group(input string name);
    group_check(flash.errors == flash_errors, $sformatf("%0d flash errors: %s", flash.errors - flash_errors,
                                                        flash.last_error));
    flash_errors = flash.errors;
    close_group(name);
  endfunction

  // Slot contents and releases
  int           slot_cid [2][8];
  int           slot_unit [2][8];
  int           released [2];
  bit           withdrawn [2][int];
  int           withdrawals_done [2];

  // Release a slot only once, and only after its frame was acknowledged
  for (genvar port = 0; port < 2; port++) begin : release_check
    always @(posedge core_clk) begin
      if (slot_release_valid[port]) begin
        int slot;
        slot = slot_release_index[port];
        group_check(slot_owned[port][slot], $sformatf("port %0d slot %0d released but not owned", port, slot));
        if (!withdrawn[port].exists(slot_cid[port][slot]) ||
            flash.frame_accepted(port, slot_cid[port][slot], slot_unit[port][slot]))
          group_check(flash.frame_acknowledged(port, slot_cid[port][slot], slot_unit[port][slot]),
                      $sformatf("port %0d slot %0d released before CID %h unit %0d was acknowledged", port, slot,
                                slot_cid[port][slot], slot_unit[port][slot]));
        slot_owned[port][slot] = 0;
        for (int beat = 0; beat < 256; beat++) buffer[port][slot][beat] = {4{32'hDEAD_BEEF}};
        slots_free[port].push_back(slot);
        released[port]++;
      end
      if (withdraw_done[port]) withdrawals_done[port]++;
    end
  end

  // Hand off one unit and wait for it to be taken. A clocked driver presents
  // the units, so the hand-off is sampled like any flop.
  typedef struct {
    int          slot;
    logic [4:0]  command;
    logic [15:0] cid;
    int          index;
    bit          last;
  } hand_off_t;

  hand_off_t pending [2][$];
  int        handed_off [2];
  int        taken [2];

  for (genvar port = 0; port < 2; port++) begin : hand_off_driver
    always @(posedge core_clk) begin
      if (unit_valid[port] && unit_ready[port]) begin
        void'(pending[port].pop_front());
        taken[port]++;
      end
      unit_valid[port] <= pending[port].size() > 0;
      if (pending[port].size() > 0) begin
        unit_slot[port]    <= 3'(pending[port][0].slot);
        unit_command[port] <= pending[port][0].command;
        unit_cid[port]     <= pending[port][0].cid;
        unit_index[port]   <= 10'(pending[port][0].index);
        unit_last[port]    <= pending[port][0].last;
      end
    end
  end

  task automatic hand_off(input int port, input logic [4:0] command, input logic [15:0] cid,
                          input int index, input bit last);
    int slot;
    int ticket;
    while (slots_free[port].size() == 0) @(posedge core_clk);
    slot = slots_free[port].pop_front();
    slot_owned[port][slot] = 1;
    slot_cid[port][slot] = cid;
    slot_unit[port][slot] = index;
    for (int beat = 0; beat < 256; beat++) buffer[port][slot][beat] = beat_value(port, cid, 10'(index), beat);
    handed_off[port]++;
`ifdef REFERENCE_BACKEND
    reference.take_unit(port, slot, command, cid, index, last, buffer[port][slot]);
    @(posedge core_clk);
    return;
`endif
    ticket = handed_off[port];
    pending[port].push_back('{slot: slot, command: command, cid: cid, index: index, last: last});
    wait (taken[port] >= ticket);
  endtask

  task automatic command(input int port, input logic [4:0] slot, input logic [15:0] cid, input int units);
    for (int index = 0; index < units; index++) hand_off(port, slot, cid, index, index == units - 1);
  endtask

  // Withdraw a command the way a command context does: the request is held
  // until the one-clock answer
  int withdraw_request [2] = '{-1, -1};
  int withdraw_answers [2];
  bit withdraw_answer_sent [2];

  for (genvar port = 0; port < 2; port++) begin : withdraw_driver
    always @(posedge core_clk) begin
      if (withdraw_valid[port] && withdraw_done[port]) begin
        withdraw_answer_sent[port] = withdraw_sent[port];
        withdraw_answers[port]++;
        withdraw_request[port] = -1;
        withdraw_valid[port] <= 1'b0;
      end else if (withdraw_request[port] >= 0) begin
        withdraw_valid[port]   <= 1'b1;
        withdraw_command[port] <= 5'(withdraw_request[port]);
      end
    end
  end

  task automatic withdraw(input int port, input logic [4:0] slot, input logic [15:0] cid, output bit sent);
    int answers;
    withdrawn[port][int'(cid)] = 1'b1;
`ifdef REFERENCE_BACKEND
    sent = reference.withdraw(port, slot);
    return;
`endif
    answers = withdraw_answers[port];
    withdraw_request[port] = int'(slot);
    wait (withdraw_answers[port] > answers);
    sent = withdraw_answer_sent[port];
  endtask

  // Check every accepted frame against the unit it carries
  int accepted_units [2];
  int accepted_aborts [2];
  int next_unit [int];

  initial begin : frame_checker
    int port, cid, unit;
    bit last, abort, crc_ok;
    logic [7:0] payload [4096];
    logic [127:0] beat;
    forever begin
      #(64000);
      while (flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload)) begin
        if (abort) begin
          accepted_aborts[port]++;
          continue;
        end
        for (int b = 0; b < 4096; b++) begin
          if (b % 16 == 0) beat = beat_value(port, 16'(cid), 10'(unit), b / 16);
          if (payload[b] !== beat[8 * (b % 16) +: 8]) begin
            group_check(0, $sformatf("port %0d CID %h unit %0d byte %0d is %h, expected %h", port, cid, unit, b,
                                     payload[b], beat[8 * (b % 16) +: 8]));
            break;
          end
        end
        accepted_units[port]++;
      end
    end
  end

  // Wait until every unit of the test was handed off, accepted and released
  int planned [2];

  task automatic wait_delivered(input real limit_us);
    real start;
    start = $realtime;
    while ((accepted_units[0] < planned[0] || accepted_units[1] < planned[1] ||
            released[0] < planned[0] || released[1] < planned[1]) && $realtime - start < limit_us * US)
      #(US);
    group_check(accepted_units[0] == planned[0] && accepted_units[1] == planned[1],
                $sformatf("units accepted %0d and %0d of %0d and %0d", accepted_units[0], accepted_units[1],
                          planned[0], planned[1]));
    group_check(released[0] == planned[0] && released[1] == planned[1],
                $sformatf("slots released %0d and %0d of %0d and %0d", released[0], released[1], planned[0],
                          planned[1]));
  endtask

  task automatic traffic(input logic [15:0] cid, input int units_a, input int units_b);
    planned[0] += units_a;
    planned[1] += units_b;
    fork
      command(0, 5'd1, cid, units_a);
      command(1, 5'd2, cid | 16'h8000, units_b);
    join_none
  endtask

  // Fail a run that stops making progress
  initial begin
    #(longint'(3000) * US);
    abandon_test("FAIL tb_backend_replay timed out at 3 ms");
  end

  initial begin
    int replays;
    int timeouts;
    int blocks;
    int frames;
    real gap;
    bit sent;
    $display("back-end replay unit test");
    for (int port = 0; port < 2; port++)
      for (int slot = 0; slot < 8; slot++) slots_free[port].push_back(slot);
    flash.verbose = $test$plusargs("verbose");
    flash.initial_expected = 'h5A3;
    flash.lose_restarts = 1;

    // Restart handshake
    while (flash.restarts == 0 && $realtime < 400.0 * US) #(US);
    group_check(flash.restarts == 1, $sformatf("%0d restarts accepted by 400 us", flash.restarts));
    #(2 * US);
    group_check(flash.restart_frames_on_wire == 2, $sformatf("%0d restart frames sent, expected 2", flash.restart_frames_on_wire));
    if (flash.restart_times.size() >= 2) begin
      gap = (flash.restart_times[1] - flash.restart_times[0]) / US;
      group_check(gap >= ACK_TIMEOUT_US - 0.5 && gap <= ACK_TIMEOUT_US + 8.0,
                  $sformatf("second restart frame %0.1f us after the lost one, expected the acknowledgement timeout", gap));
    end
    traffic(16'h0100, 3, 3);
    wait_delivered(200);
    group_check(flash.restart_frames_on_wire == 2 && flash.replays == 0, "no further restart frame, no replay");
    finish_group("restart frame sent again after the timeout, then data in sequence from number 1");

    // Rejection count
    replays = flash.replays;
    timeouts = flash.timeout_replays;
    flash.flip_frames.push_back(flash.data_frames_on_wire + 3);
    traffic(16'h0200, 6, 6);
    wait_delivered(400);
    group_check(flash.replays == replays + 1 && flash.timeout_replays == timeouts,
                $sformatf("%0d replays, %0d on timeout, expected one on the rejection count",
                          flash.replays - replays, flash.timeout_replays - timeouts));
    finish_group("a rejection count change replays every unacknowledged frame, oldest first");

    // Timeout on a lone frame
    replays = flash.replays;
    timeouts = flash.timeout_replays;
    flash.lose_starts.push_back(flash.data_frames_on_wire + 1);
    traffic(16'h0300, 1, 0);
    wait_delivered(200);
    group_check(flash.timeout_replays == timeouts + 1, $sformatf("%0d timeout replays", flash.timeout_replays - timeouts));
    if (flash.replay_times.size() > replays && flash.lost_times.size() >= 2) begin
      gap = (flash.replay_times[replays] - flash.lost_times[1]) / US;
      group_check(gap >= ACK_TIMEOUT_US - 0.5 && gap <= ACK_TIMEOUT_US + FRAME_US + 2.0,
                  $sformatf("replay %0.1f us after the lost frame, expected the acknowledgement timeout", gap));
    end
    finish_group("a frame whose start symbol is lost is replayed after the acknowledgement timeout");

    // Timer held during a replay behind a full frame FIFO
    timeouts = flash.timeout_replays;
    flash.flip_frames.push_back(flash.data_frames_on_wire + 2);
    traffic(16'h0400, 8, 8);
    wait_delivered(600);
    group_check(flash.timeout_replays == timeouts, $sformatf("%0d timeout replays during an ordinary replay",
                                                             flash.timeout_replays - timeouts));
    finish_group("the timer restarts at the replay and holds while it is queued or running");

    // Timer held while the credit receiver is out of lock. The acknowledgement
    // stays put for 40 us around a 26 us loss of lock, so only a timer that
    // runs while the transmitter trains reaches the timeout.
    timeouts = flash.timeout_replays;
    blocks = flash.retraining_blocks;
    traffic(16'h0500, 8, 8);
    #(15 * US);
    flash.ack_hold_start.push_back($realtime);
    flash.ack_hold_end.push_back($realtime + 40.0 * US);
    flash.drop_start.push_back($realtime + 4.0 * US);
    flash.drop_count.push_back(200);
    wait_delivered(600);
    group_check(flash.retraining_blocks >= blocks + 2, $sformatf("%0d training blocks while out of lock",
                                                                 flash.retraining_blocks - blocks));
    group_check(flash.timeout_replays == timeouts, $sformatf("%0d timeout replays across 26 us out of lock",
                                                             flash.timeout_replays - timeouts));
    finish_group("the timer holds while the transmitter trains");

    // Acknowledgement held for two timeouts and the replay between them. The
    // second timeout may only follow the first replay by the timeout, because
    // the timer restarts at the replay and holds while it runs. The bound
    // allows the two frames of the frame FIFO, which the replay may have left
    // before they reach the wire.
    timeouts = flash.timeout_replays;
    replays = flash.replays;
    frames = flash.data_frames_on_wire;
    flash.ack_hold_start.push_back($realtime + 10.0 * US);
    flash.ack_hold_end.push_back($realtime + 190.0 * US);
    traffic(16'h0600, 8, 8);
    wait_delivered(800);
    group_check(flash.timeout_replays >= timeouts + 2 && flash.duplicates > 0,
                $sformatf("%0d timeout replays and %0d duplicates", flash.timeout_replays - timeouts, flash.duplicates));
    group_check(flash.data_frames_on_wire - frames <= 16 + 3 * 16,
                $sformatf("%0d data frames for 16 units", flash.data_frames_on_wire - frames));
    if (flash.replay_times.size() >= replays + 2) begin
      gap = (flash.replay_times[replays + 1] - flash.replay_times[replays]) / US;
      group_check(gap >= (flash.replay_sizes[replays] - 2) * FRAME_US + ACK_TIMEOUT_US - 2.0,
                  $sformatf("second timeout replay %0.1f us after a replay of %0d frames", gap, flash.replay_sizes[replays]));
      $display("  second timeout replay %0.1f us after a replay of %0d frames", gap, flash.replay_sizes[replays]);
    end
    finish_group("the timer holds during a replay, and duplicates release nothing twice");

    // Four replays without progress
    blocks = flash.retraining_blocks;
    flash.reject_frame = flash.data_frames_on_wire + 2;
    flash.reject_times = 5;
    traffic(16'h0700, 4, 0);
    wait_delivered(600);
    group_check(flash.forced_rejections >= 5 && flash.retraining_blocks >= blocks + 2,
                $sformatf("%0d forced rejections, %0d training blocks", flash.forced_rejections,
                          flash.retraining_blocks - blocks));
    finish_group("four replays without progress, two training blocks, then the fifth replay");

    // Credit spent only on new frames
    flash.withhold = 1'b1;
    flash.flip_frames.push_back(flash.data_frames_on_wire + 2);
    flash.flip_frames.push_back(flash.data_frames_on_wire + 5);
    traffic(16'h0800, 12, 12);
    #(250 * US);
    group_check(flash.published_freed == flash.data_frames,
                $sformatf("engine stopped with %0d of %0d credits spent", flash.data_frames, flash.published_freed));
    flash.withhold = 1'b0;
    wait_delivered(600);
    finish_group("a replayed data frame uses the credit that it already holds");

    // Corrupted abort frame
    flash.corrupt_aborts.push_back(flash.abort_frames_on_wire + 1);
    planned[0] += 3;
    fork
      for (int index = 0; index < 3; index++) hand_off(0, 5'd3, 16'h0900, index, 1'b0);
    join_none
    #(40 * US);
    wait_delivered(200);
    withdraw(0, 5'd3, 16'h0900, sent);
    #(60 * US);
    group_check(sent && accepted_aborts[0] == 1 && flash.aborts_corrupted == 1,
                $sformatf("withdrawal sent %0d, %0d abort frames accepted", sent, accepted_aborts[0]));
    finish_group("a corrupted abort frame is replayed");

`ifndef REFERENCE_BACKEND
    // A tx_left_clk reset cuts the data frame on the wire and empties the
    // frame FIFO. Reset the domain for 16 usb_clk cycles, as SOFT_RESET
    // does, while the drain reads out a frame late, at its last beat and in
    // its middle, and check that the first frame on the wire after each
    // reset starts a replay.
    flash.allow_cut_frames = 1'b1;
    begin
      int beats [4] = '{250, 255, 120, 253};
      int starts;
      for (int round = 0; round < 4; round++) begin
        replays = flash.replays;
        traffic(16'h0A00 + 16'(round), 4, 4);
        #(20 * US);
        wait (drain.sending && drain.send_beat == 8'(beats[round]));
        starts = flash.data_frames_on_wire + flash.abort_frames_on_wire;
        @(posedge usb_clock);
        soft_reset[3] = 1'b1;
        repeat (16) @(posedge usb_clock);
        soft_reset[3] = 1'b0;
        wait (flash.data_frames_on_wire + flash.abort_frames_on_wire > starts);
        #(200000);
        group_check(flash.replays == replays + 1,
                    $sformatf("round %0d, reset at beat %0d: the first frame after the reset starts %0d replays",
                              round, beats[round], flash.replays - replays));
        wait_delivered(600);
      end
      #(20 * US);
    end
    flash.allow_cut_frames = 1'b0;
    finish_group("after a tx_left_clk reset the first frame starts a replay of every unacknowledged frame");
`endif

    // End of run
    flash.final_check();
    group_check(flash.all_buffers_free(), "flash side holds no buffer");
    finish_group("end of run: every frame accepted and acknowledged, every fault injected");

    finish_test();
  end

endmodule
