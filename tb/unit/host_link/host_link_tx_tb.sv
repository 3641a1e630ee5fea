// Host link transmitter unit test

`timescale 1ps / 1ps

module host_link_tx_tb;

  import engine_pkg::*;
  import host_link_crc::*;

  // core clock 300 ppm slow against the transmit clock
  localparam int CORE_HALF_PS = 10003;
  localparam int TLP_COUNT    = 200;

  // receiver flags as host_link_rx sends them, {up, aligned}
  localparam logic [3:0] RECEIVER_TRAINING = 4'b0000;
  localparam logic [3:0] RECEIVER_ALIGNED  = 4'b0001;
  localparam logic [3:0] RECEIVER_UP       = 4'b0011;
  localparam logic [3:0] RECEIVER_LEAVING  = 4'b0010;

  `include "unit_harness.svh"

  // ---------------------------------------------------------------------
  // Device under test

  logic         edge_clock = 1'b0;
  logic         slow_clock = 1'b0;
  logic         slow_reset = 1'b1;
  logic         core_clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         pad_clock;
  logic [1:0]   pad_data;
  logic         tx_valid = 1'b0;
  logic         tx_ready;
  logic [127:0] tx_data = '0;
  logic         tx_sop = 1'b0;
  logic         tx_eop = 1'b0;
  logic [1:0]   tx_last_dwords = '0;
  logic [15:0]  tx_commands_committed = 16'h0;
  logic [15:0]  tx_slots_freed = 16'h0;
  logic         link_up = 1'b0;
  logic [3:0]   receiver_state = RECEIVER_TRAINING;

  host_link_tx dut (
    .edge_clock            (edge_clock),
    .slow_clock            (slow_clock),
    .slow_reset            (slow_reset),
    .pad_clock             (pad_clock),
    .pad_data              (pad_data),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .tx_data               (tx_data),
    .tx_sop                (tx_sop),
    .tx_eop                (tx_eop),
    .tx_last_dwords        (tx_last_dwords),
    .tx_commands_committed (tx_commands_committed),
    .tx_slots_freed        (tx_slots_freed),
    .link_up               (link_up),
    .receiver_state        (receiver_state)
  );

  always #2000 edge_clock = !edge_clock;
  always @(posedge edge_clock) slow_clock <= !slow_clock;
  always #(CORE_HALF_PS) core_clk = !core_clk;

  // ---------------------------------------------------------------------
  // Bridge-side decoder, taken at the lane inputs

  logic [7:0]  line_byte;
  logic [31:0] window = '0;
  int          byte_phase = 0;
  bit          locked = 1'b0;
  bit          resync = 1'b0;
  int          clock_toggles = 0;

  // decoder state
  int          words_left = 0;
  bit          fc_expected = 1'b0;
  logic [15:0] token_crc;
  logic [15:0] running_crc;
  logic [31:0] tlp_words [$];
  logic [3:0]  last_status = 4'hx;
  int          status_words [16];
  int          fc_words = 0;
  logic [31:0] fc_last;
  longint      fc_last_clock = 0;
  longint      fc_gap_max = 0;
  longint      slow_clocks = 0;
  int          decode_errors = 0;
  int          tlps_received = 0;
  bit          in_traffic = 1'b0;

  // A bridge takes its link up on state 0xF and may then send commands, so
  // state 0x5 after a 0xF would fail them while the engine keeps its counts.
  // Only a core reset may announce a restart again.
  bit          up_announced = 1'b0;
  int          restart_after_up = 0;

  always @(posedge core_reset) up_announced = 1'b0;

  logic [31:0] expected_words [$];
  int          expected_lengths [$];
  int          epoch = 0;

  always @(pad_clock) clock_toggles++;

  assign line_byte = {dut.lane1_bits[0], dut.lane1_bits[1], dut.lane1_bits[2], dut.lane1_bits[3],
                      dut.lane0_bits[0], dut.lane0_bits[1], dut.lane0_bits[2], dut.lane0_bits[3]};

  task automatic decode_error(input string what, input logic [31:0] value);
    decode_errors++;
    $display("[%0t ns] decode error: %s %h", $time / 1000, what, value);
  endtask

  task automatic decode(input logic [31:0] value);
    if (words_left != 0) begin
      words_left--;
      running_crc = crc16_dword(running_crc, value);
      if (fc_expected) begin
        fc_expected = 1'b0;
        if (running_crc != token_crc)
          decode_error("flow-control CRC", value);
        fc_words++;
        fc_last = value;
        if (in_traffic && slow_clocks - fc_last_clock > fc_gap_max)
          fc_gap_max = slow_clocks - fc_last_clock;
        fc_last_clock = slow_clocks;
        in_traffic = 1'b1;
      end else begin
        tlp_words.push_back(value);
        if (words_left == 0) begin
          if (running_crc != token_crc)
            decode_error("TLP CRC", {16'h0, running_crc});
          if (expected_lengths.size() == 0 || expected_lengths.pop_front() != tlp_words.size())
            decode_error("TLP length", tlp_words.size());
          foreach (tlp_words[index])
            if (expected_words.size() == 0 || expected_words.pop_front() != tlp_words[index])
              decode_error("TLP doubleword", tlp_words[index]);
          tlps_received++;
          tlp_words.delete();
        end
      end
    end else if (value == WORD_TRAINING || value == WORD_MARKER) begin
      in_traffic = 1'b0;
    end else if (value[31:12] == WORD_STATUS[31:12] && value[11:8] == value[3:0] && value[7:4] == value[3:0]) begin
      last_status = value[3:0];
      if (!in_traffic)
        status_words[value[3:0]]++;
      if (value[3:0] == STATE_RESTART && up_announced)
        restart_after_up++;
      if (value[3:0] == STATE_UP)
        up_announced = 1'b1;
    end else if (value[31:24] == CODE_TLP && value[23:16] >= 3 && value[23:16] <= MAX_TLP_DWORDS) begin
      words_left  = value[23:16];
      token_crc   = value[15:0];
      running_crc = CRC_SEED;
    end else if (value[31:16] == {CODE_FC, 8'h01}) begin
      words_left  = 1;
      fc_expected = 1'b1;
      token_crc   = value[15:0];
      running_crc = CRC_SEED;
    end else begin
      decode_error("link word", value);
    end
  endtask

  // Lock on the lane marker, and again after every loss.
  always @(posedge slow_clock) begin
    slow_clocks++;
    window = {window[23:0], line_byte};
    if (!locked || resync) begin
      if (window == WORD_MARKER) begin
        locked      = 1'b1;
        resync      = 1'b0;
        byte_phase  = 0;
        words_left  = 0;
        fc_expected = 1'b0;
        tlp_words.delete();
      end
    end else begin
      byte_phase++;
      if (byte_phase == 4) begin
        byte_phase = 0;
        decode(window);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Core-side TLP driver

  int  accepted = 0;
  int  cut_tlps = 0;
  bit  driver_mid_tlp = 1'b0;

  task automatic send_tlp(input int header_dwords, input int payload_dwords);
    logic [31:0] body [$];
    int          start_epoch;
    int          end_epoch;
    int          beats;
    start_epoch = epoch;
    body.push_back({header_dwords == 4 ? 3'b011 : 3'b010, TYPE_MEMORY, 14'h0, 10'(payload_dwords)});
    body.push_back({16'h0100, 8'(epoch), 8'(accepted)});
    for (int index = 2; index < header_dwords + payload_dwords; index++)
      body.push_back($urandom);

    // header beat, then payload beats from doubleword 0
    beats = 1 + (payload_dwords + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      int first;
      int count;
      first = (beat == 0) ? 0 : header_dwords + 4 * (beat - 1);
      count = (beat == 0) ? header_dwords : ((payload_dwords - 4 * (beat - 1)) > 4 ? 4 : payload_dwords - 4 * (beat - 1));

      // Drive on the falling edge. Inputs changed at the rising edge race
      // the flops that take them, and Verilator lets some of those flops see
      // the next beat's sop and eop.
      @(negedge core_clk);
      tx_data = '0;
      for (int slot = 0; slot < count; slot++)
        tx_data[32*slot +: 32] = body[first + slot];
      tx_sop         = beat == 0;
      tx_eop         = beat == beats - 1;
      tx_last_dwords = 2'(count - 1);
      tx_valid       = 1'b1;

      // sample the handshake once the falling-edge inputs have settled
      #1;
      while (!tx_ready) begin
        @(negedge core_clk);
        #1;
      end
      if (beat == 0)
        start_epoch = epoch;
      end_epoch = epoch;
      @(posedge core_clk);
      driver_mid_tlp = beat != beats - 1;
      if ($urandom_range(1) != 0) begin
        @(negedge core_clk);
        tx_valid = 1'b0;
      end
    end
    @(negedge core_clk);
    tx_valid = 1'b0;

    if (end_epoch == start_epoch) begin
      foreach (body[index])
        expected_words.push_back(body[index]);
      expected_lengths.push_back(body.size());
      accepted++;
    end else begin
      cut_tlps++;
    end
  endtask

  // Send one TLP of a random header form and payload length
  task automatic send_random_tlp();
    int header_dwords;
    header_dwords = ($urandom_range(1) != 0) ? 4 : 3;
    send_tlp(header_dwords, $urandom_range(MAX_TLP_DWORDS - header_dwords));
  endtask

  // end on a falling edge, so every input the caller changes next is settled at the rising edge
  task automatic wait_clocks(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  int  status_before;
  int  training_before;
  int  fc_before;
  int  received_before;
  bit  ready_while_down;

  always @(posedge core_clk)
    if (!link_up && !core_reset && tx_ready && tx_valid && tx_sop)
      ready_while_down <= 1'b1;

  // Count the beats that the core writes while the link side is in reset,
  // at the first core_clk edge after the reset asserts and at later edges.
  int  reset_edge_beats = 0;
  int  later_reset_beats = 0;
  bit  link_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (dut.write_beat && dut.link_reset) begin
      if (link_reset_seen) later_reset_beats++;
      else                 reset_edge_beats++;
    end
    link_reset_seen <= dut.link_reset;
  end

  // The sender must stay in training while the core holds the link down.
  // The core's link-up level reaches it two transmit clocks late, and the
  // sender leaves traffic only on the last byte of its word, up to four
  // clocks after that.
  int  up_while_down = 0;
  int  down_clocks = 0;

  always @(posedge slow_clock) begin
    down_clocks = link_up ? 0 : down_clocks + 1;
    if (down_clocks > 6 && !dut.link_reset && dut.send_state != 2'd0)
      up_while_down++;
  end

  // end on a falling transmit edge, for the receiver flags
  task automatic wait_slow(input int count);
    repeat (count) @(negedge slow_clock);
  endtask

  // Release the transmitter's reset with the core link down, and step the
  // receiver flags back into training.
  task automatic release_into_training();
    #(200ns);
    @(negedge slow_clock);
    slow_reset = 1'b0;
    resync     = 1'b1;
    link_up    = 1'b0;
    receiver_state = RECEIVER_LEAVING;
    wait_slow(1);
    receiver_state = RECEIVER_TRAINING;
    wait_clocks(60);
  endtask

  // Step the receiver flags through a sequence, one transmit clock a step.
  task automatic step_flags(input logic [3:0] steps [$]);
    foreach (steps[index]) begin
      @(negedge slow_clock);
      receiver_state = steps[index];
    end
  endtask

  initial begin
    $display("host_link_tx unit test");
    ready_while_down = 1'b0;
    #(50ns);
    slow_reset = 1'b0;
    wait_clocks(4);
    core_reset = 1'b0;

    // power-up is a core restart, so training blocks carry 0x5 until link up
    wait_clocks(200);
    check_at(locked && status_words[STATE_RESTART] > 4 && last_status == STATE_RESTART,
             "training blocks after a core reset carry state 0x5");
    receiver_state = RECEIVER_ALIGNED;
    wait_clocks(100);
    check_at(last_status == STATE_RESTART && status_words[STATE_ALIGNED] == 0 && decode_errors == 0,
             "training blocks keep state 0x5 with the receiver aligned");

    // link up, two blocks with 0xF, then the flow-control word
    tx_commands_committed = 16'h0012;
    tx_slots_freed        = 16'h0005;
    status_before  = status_words[STATE_UP];
    receiver_state = RECEIVER_UP;
    link_up        = 1'b1;
    wait_clocks(100);
    check_at(status_words[STATE_UP] - status_before >= 2, $sformatf("blocks with state 0xF before the flow-control word (%0d)", status_words[STATE_UP] - status_before));
    check_at(fc_words >= 1 && fc_last == 32'h0012_0005, $sformatf("flow-control word after link up (%h)", fc_last));

    // random TLPs
    $display("[%0t ns] sending %0d TLPs", $time / 1000, TLP_COUNT);
    for (int index = 0; index < TLP_COUNT; index++) begin
      send_random_tlp();
      if (index % 40 == 20)
        tx_commands_committed = tx_commands_committed + 16'd1;
      if (index % 50 == 49)
        $display("[%0t ns] %0d TLPs accepted, %0d received", $time / 1000, index + 1, tlps_received);
    end
    wait_clocks(2000);
    check_at(tlps_received == TLP_COUNT && expected_lengths.size() == 0, $sformatf("all %0d TLPs sent (%0d)", TLP_COUNT, tlps_received));
    check_at(decode_errors == 0, "line stream decodes with good CRCs");
    check_at(fc_last == {tx_commands_committed, tx_slots_freed}, "flow-control word follows the counts");
    check_at(fc_gap_max > 0 && fc_gap_max <= 1024, $sformatf("flow-control word at least every 1024 clocks (%0d)", fc_gap_max));
    check_at(clock_toggles > 1000, "forwarded clock runs");

    // lose the link with TLPs queued
    $display("[%0t ns] link loss", $time / 1000);
    fork
      begin
        for (int index = 0; index < 20; index++) begin
          send_random_tlp();
        end
      end
      begin
        // cut a TLP between two of its beats
        wait_clocks(150);
        while (!driver_mid_tlp)
          @(negedge core_clk);
        epoch++;
        resync = 1'b1;
        expected_words.delete();
        expected_lengths.delete();

        // The receive clock stops, so the receiver flags stay at link up
        // while the core takes the link down.
        link_up = 1'b0;
        wait_clocks(50);
        status_before = status_words[STATE_UP];
        training_before = status_words[STATE_TRAINING];
        wait_clocks(200);
        check_at(status_words[STATE_UP] == status_before && status_words[STATE_TRAINING] > training_before,
                 "training blocks carry 0x0 while the receiver flags are stale");

        // the receiver is reset and steps its flags down one at a time
        receiver_state = RECEIVER_LEAVING;
        wait_clocks(1);
        receiver_state = RECEIVER_TRAINING;
        wait_clocks(50);
        status_before = status_words[STATE_TRAINING];
        wait_clocks(100);
        check_at(status_words[STATE_TRAINING] > status_before, "training resumes after the loss");
        check_at(dut.flush_state == 2'd3, "transmit FIFO flushed in sequence");
        receiver_state = RECEIVER_ALIGNED;
        wait_clocks(100);
        check_at(last_status == STATE_ALIGNED, "training blocks carry 0x3 after a link loss");
        received_before = tlps_received;
        fc_before       = fc_words;
        expected_words.delete();
        expected_lengths.delete();
        receiver_state = RECEIVER_UP;
        link_up        = 1'b1;
      end
    join
    wait_clocks(2000);
    check_at(!ready_while_down, "no TLP accepted while the link is down");
    check_at(fc_words > fc_before, "flow-control word resent after relink");
    check_at(cut_tlps == 1, $sformatf("one TLP cut by the loss (%0d)", cut_tlps));
    check_at(tlps_received > received_before && expected_lengths.size() == 0, "only TLPs accepted after relink are sent");
    check_at(decode_errors == 0, "no decode errors across the loss");
    check_at(status_words[1] + status_words[2] + status_words[4] + status_words[6] + status_words[7]
             + status_words[8] + status_words[9] + status_words[10] + status_words[11] + status_words[12] + status_words[13]
             + status_words[14] == 0, "status words carry only 0x0, 0x3, 0x5 and 0xF");

    // A link reset of the receiver can meet the clock in which its up flag
    // would rise. The flags may then step 01, 11, 10, 00 or 01, 00, 10, 00,
    // and the transmit synchronizer can take 01 to 10 in one step. Sweep each
    // sequence over every clock of a training block while the core holds the
    // link down.
    //
    // The core's link stays down, so the sender never sends the two blocks
    // with 0xF that follow link up, and a 0xF can only come from the status
    // word of a training block, which reports the receiver flags as the
    // sender sees them in the clock that loads that word. The flags show 11
    // for one clock in a pass of the first sequence, and a block carries one
    // status word in 32 clocks, so that pass sends 0xF at most once. The bound
    // is per pass. A pass takes 97 transmit clocks (three blocks and one
    // clock), so the 32 passes start on every clock of the block once, and
    // exactly one pass of the first sequence sends 0xF.
    $display("[%0t ns] receiver flags stepping out of order during a link loss", $time / 1000);
    link_up = 1'b0;
    resync  = 1'b1;
    wait_clocks(20);
    receiver_state = RECEIVER_TRAINING;
    wait_slow(40);
    receiver_state = RECEIVER_ALIGNED;
    wait_slow(40);
    begin
      logic [3:0]  sequences [3][$];
      int          up_before;
      int          up_words [3];
      int          not_training [3];
      logic [31:0] block_clocks [3];
      sequences[0] = '{RECEIVER_UP, RECEIVER_LEAVING, RECEIVER_TRAINING};
      sequences[1] = '{RECEIVER_TRAINING, RECEIVER_LEAVING, RECEIVER_TRAINING};
      sequences[2] = '{RECEIVER_LEAVING, RECEIVER_TRAINING};
      fc_before = fc_words;
      for (int sequence_index = 0; sequence_index < 3; sequence_index++) begin
        up_words[sequence_index]     = 0;
        not_training[sequence_index] = 0;
        block_clocks[sequence_index] = '0;
        for (int pass = 0; pass < 32; pass++) begin
          up_before = status_words[STATE_UP];
          block_clocks[sequence_index][{dut.block_position[2:0], dut.byte_index}] = 1'b1;
          step_flags(sequences[sequence_index]);
          wait_slow(40);
          up_words[sequence_index] += status_words[STATE_UP] - up_before;
          not_training[sequence_index] += last_status != STATE_TRAINING;
          receiver_state = RECEIVER_ALIGNED;
          wait_slow(57 - sequences[sequence_index].size());
        end
      end
      check_at(up_while_down == 0 && fc_words == fc_before && decode_errors == 0,
               $sformatf("the sender stays in training through 96 flag sequences with the link down (%0d clocks out of it)",
                         up_while_down));
      check_at(block_clocks[0] == '1 && block_clocks[1] == '1 && block_clocks[2] == '1,
               $sformatf("each flag sequence starts on every clock of a training block (%h, %h, %h)",
                         block_clocks[0], block_clocks[1], block_clocks[2]));
      check_at(up_words[0] == 1 && up_words[1] == 0 && up_words[2] == 0,
               $sformatf("one pass with the flags at 11 for a clock sends 0xF, in one status word (%0d, %0d, %0d of 32)",
                         up_words[0], up_words[1], up_words[2]));
      check_at(not_training[0] + not_training[1] + not_training[2] == 0,
               "training blocks carry 0x0 once the flags have stepped down");
    end

    // relink after the sweep
    fc_before      = fc_words;
    status_before  = status_words[STATE_UP];
    receiver_state = RECEIVER_UP;
    link_up        = 1'b1;
    wait_clocks(200);
    check_at(status_words[STATE_UP] - status_before >= 2 && fc_words > fc_before,
             "the link comes up again after the swept flag sequences");

    // A transmitter reset alone leaves the restart flag set only if it meets
    // the first clock of UP_BLOCKS after a core restart, before any 0xF has
    // left. Reset the transmitter in that clock, and again after a 0xF.
    $display("[%0t ns] transmitter resets after a core restart", $time / 1000);
    resync     = 1'b1;
    link_up    = 1'b0;
    core_reset = 1'b1;
    wait_clocks(4);
    core_reset = 1'b0;
    receiver_state = RECEIVER_TRAINING;
    wait_clocks(60);
    status_before  = status_words[STATE_UP];
    receiver_state = RECEIVER_ALIGNED;
    wait_clocks(40);
    receiver_state = RECEIVER_UP;
    link_up        = 1'b1;
    @(posedge slow_clock);
    #1;
    while (dut.send_state != 2'd1) begin
      @(posedge slow_clock);
      #1;
    end
    #(2000);
    slow_reset = 1'b1;
    check_at(status_words[STATE_UP] == status_before && last_status == STATE_RESTART,
             "no 0xF has left when the transmitter is reset in the first clock of UP_BLOCKS");
    release_into_training();
    check_at(dut.restart_pending && last_status == STATE_RESTART && status_words[STATE_UP] == status_before,
             "the relink after that reset is announced as a restart again");
    receiver_state = RECEIVER_ALIGNED;
    wait_clocks(40);
    receiver_state = RECEIVER_UP;
    link_up        = 1'b1;
    wait (status_words[STATE_UP] > status_before);
    check_at(dut.send_state == 2'd1, "a 0xF has left during UP_BLOCKS");
    #(2000);
    slow_reset = 1'b1;
    release_into_training();
    check_at(last_status == STATE_TRAINING, "the relink after a reset that follows a 0xF carries 0x0");
    receiver_state = RECEIVER_ALIGNED;
    wait_clocks(40);
    check_at(last_status == STATE_ALIGNED, "and then 0x3, not 0x5");
    fc_before      = fc_words;
    receiver_state = RECEIVER_UP;
    link_up        = 1'b1;
    wait_clocks(200);
    check_at(fc_words > fc_before && decode_errors == 0, "the link comes up again after both transmitter resets");
    check_at(restart_after_up == 0,
             $sformatf("no status word carries 0x5 after a 0xF without a core reset between (%0d)", restart_after_up));

    // Reset the transmitter just before a core_clk edge at which the core
    // writes a beat. The registered ready still shows room at that edge, so
    // the beat is taken and lost with the FIFO's contents, and the TLP that
    // it belongs to is cut. The last beat of a TLP is skipped, because the
    // driver would count that TLP as sent.
    $display("[%0t ns] transmitter resets at a written beat", $time / 1000);
    for (int round = 0; round < 4; round++) begin
      int edge_before;
      int later_before;
      edge_before  = reset_edge_beats;
      later_before = later_reset_beats;
      fork
        begin
          for (int index = 0; index < 12; index++) begin
            send_random_tlp();
          end
        end
        begin
          wait_clocks(40 + 7 * round);
          #2;
          while (!(tx_valid && tx_ready && !tx_eop)) begin
            @(negedge core_clk);
            #2;
          end
          #(CORE_HALF_PS - 1000);
          epoch++;
          resync     = 1'b1;
          slow_reset = 1'b1;
          expected_words.delete();
          expected_lengths.delete();

          // the core sees the link loss that the bridge reports
          wait_clocks(30);
          link_up = 1'b0;
          wait_clocks(20);
          release_into_training();
          receiver_state = RECEIVER_ALIGNED;
          wait_clocks(40);
          received_before = tlps_received;
          expected_words.delete();
          expected_lengths.delete();
          receiver_state = RECEIVER_UP;
          link_up        = 1'b1;
        end
      join
      wait_clocks(2000);
      check_at(reset_edge_beats == edge_before + 1 && later_reset_beats == later_before,
               $sformatf("round %0d: one beat taken at the first edge of the link reset, none later (%0d, %0d)",
                         round, reset_edge_beats - edge_before, later_reset_beats - later_before));
      check_at(tlps_received > received_before && expected_lengths.size() == 0 && decode_errors == 0,
               $sformatf("round %0d: only TLPs accepted after the relink reach the bridge, whole", round));
    end

    finish_test();
  end

  initial begin
    #(2ms);
    abandon_test({time_stamp(), "FAIL: test timed out"});
  end

endmodule
