// Host link receiver unit test

`timescale 1ps / 1ps

module host_link_rx_tb;

  import engine_pkg::*;
  import host_link_crc::*;

  // bridge clock is 250 ppm fast, with up to 1 UI of lane skew
  localparam real UI_PS        = 2000.0 * (1.0 + 250.0e-6);
  localparam int  CORE_HALF_PS = 10000;
  localparam int  TLP_COUNT    = 300;

  `include "unit_harness.svh"

  // ---------------------------------------------------------------------
  // Device under test

  logic         core_clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         bridge_clock = 1'b0;
  logic [7:0]   lane_raw = '0;
  logic [7:0]   pad_data;
  logic         rx_valid;
  logic         rx_ready;
  logic [127:0] rx_data;
  logic         rx_sop;
  logic         rx_eop;
  logic [1:0]   rx_last_dwords;
  logic [5:0]   rx_payload_dwords;
  logic         rx_fc_valid;
  logic [15:0]  rx_commands_sent;
  logic [15:0]  rx_status_received;
  logic         rx_link_up;
  logic         retrain_request = 1'b0;
  logic [15:0]  link_losses;
  logic [15:0]  dropped_tlps;
  logic [3:0]   receiver_state;
  logic [3:0]   peer_state;
  logic         diag_request_load = 1'b0;
  logic [7:0]   diag_request = '0;
  logic         diag_request_busy;
  logic         diag_answer_valid;
  logic [35:0]  diag_answer;
  logic [7:0]   stuck_lanes = '0;
  logic         soft_reset = 1'b0;
  logic [31:0]  loss_causes;
  logic [15:0]  loss_retrains;

  host_link_rx dut (
    .pad_clock          (bridge_clock),
    .pad_data           (pad_data),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .soft_reset         (soft_reset),
    .link_in_reset      (),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .rx_data            (rx_data),
    .rx_sop             (rx_sop),
    .rx_eop             (rx_eop),
    .rx_last_dwords     (rx_last_dwords),
    .rx_payload_dwords  (rx_payload_dwords),
    .rx_fc_valid        (rx_fc_valid),
    .rx_commands_sent   (rx_commands_sent),
    .rx_status_received (rx_status_received),
    .rx_link_up         (rx_link_up),
    .retrain_request    (retrain_request),
    .link_losses        (link_losses),
    .dropped_tlps       (dropped_tlps),
    .receiver_state     (receiver_state),
    .peer_state         (peer_state),
    .diag_request_load  (diag_request_load),
    .diag_request       (diag_request),
    .diag_request_busy  (diag_request_busy),
    .diag_answer_valid  (diag_answer_valid),
    .diag_answer        (diag_answer),
    .loss_causes        (loss_causes),
    .loss_retrains      (loss_retrains),
    .clock_count_gray   ()
  );

  always #(CORE_HALF_PS) core_clk = !core_clk;

  // ---------------------------------------------------------------------
  // Bridge serializer

  int         lane_skew [8];
  logic [31:0] word_queue [$];
  bit         clock_hold = 1'b0;
  realtime    next_edge = 0;

  // The lane stand-ins apply the skew, because delayed assignments would
  // not wake their edge monitors.
  assign pad_data = lane_raw & ~stuck_lanes;

  int skew_version = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : skew
    initial begin
      #1;
      forever begin
        dut.lanes[lane].receiver.skew_ps = lane_skew[lane];
        @(skew_version);
      end
    end
  end

  task automatic send_word(input logic [31:0] value);
    for (int position = 0; position < 4; position++) begin
      if (clock_hold) begin
        wait (!clock_hold);
        next_edge = $realtime;
      end
      next_edge = next_edge + UI_PS;
      #(next_edge - $realtime);
      bridge_clock = !bridge_clock;
      for (int lane = 0; lane < 8; lane++)
        lane_raw[lane] = value[4*lane + 3 - position];
    end
  endtask

  logic [31:0] idle_word;

  initial begin
    idle_word = WORD_STATUS | 32'h0000_0FFF;
    forever begin
      if (word_queue.size() != 0)
        send_word(word_queue.pop_front());
      else
        send_word(idle_word);
    end
  end

  // ---------------------------------------------------------------------
  // Bridge link behaviour

  bit         peer_up = 1'b0;
  bit         peer_training = 1'b1;
  logic [3:0] peer_status = STATE_TRAINING;
  int         peer_blocks = 0;
  logic [15:0] fc_sent_commands = 16'h0;
  logic [15:0] fc_sent_status = 16'h0;

  task automatic push_block(input logic [3:0] state);
    for (int index = 0; index < 6; index++)
      word_queue.push_back(WORD_TRAINING);
    word_queue.push_back(WORD_MARKER);
    word_queue.push_back(WORD_STATUS | {20'h0, state, state, state});
  endtask

  task automatic push_fc(input logic [15:0] commands, input logic [15:0] status);
    logic [31:0] value;
    value = {commands, status};
    word_queue.push_back({CODE_FC, 8'h01, crc16_dword(CRC_SEED, value)});
    word_queue.push_back(value);
    fc_sent_commands = commands;
    fc_sent_status   = status;
  endtask

  // Train as the bridge does, and restart whenever the receiver drops back.
  // Bit 0 of receiver_state is the receiver's aligned flag.
  initial begin
    forever begin
      @(posedge core_clk);
      if (peer_training) begin
        if (word_queue.size() < 16) begin
          push_block(peer_status);
          peer_blocks++;
          if (peer_blocks == 4)
            peer_status = STATE_ALIGNED;
        end
        if (peer_status == STATE_ALIGNED && receiver_state[0]) begin
          push_block(STATE_UP);
          push_block(STATE_UP);
          push_fc(fc_sent_commands, fc_sent_status);
          peer_training = 1'b0;
          peer_up       = 1'b1;
        end
      end else if (peer_up && !receiver_state[0]) begin
        word_queue.delete();
        peer_up       = 1'b0;
        peer_training = 1'b1;
        peer_status   = STATE_TRAINING;
        peer_blocks   = 0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // TLPs and the scoreboard

  logic [31:0] expected_words [$];
  int          expected_lengths [$];
  int          delivered = 0;

  task automatic push_tlp(input int header_dwords, input int payload_dwords, input bit corrupt);
    logic [31:0] body [$];
    logic [15:0] crc;
    logic [31:0] first;
    first = {header_dwords == 4 ? 3'b011 : 3'b010, ($urandom_range(1) != 0) ? TYPE_COMPLETION : TYPE_MEMORY,
             14'h0, 10'(payload_dwords)};
    body.push_back(first);
    for (int index = 1; index < header_dwords + payload_dwords; index++)
      body.push_back($urandom);
    crc = CRC_SEED;
    foreach (body[index])
      crc = crc16_dword(crc, body[index]);
    if (corrupt)
      crc = crc ^ 16'h0400;
    word_queue.push_back({CODE_TLP, 8'(body.size()), crc});
    foreach (body[index]) begin
      word_queue.push_back(body[index]);
      if (!corrupt)
        expected_words.push_back(body[index]);
    end
    if (!corrupt)
      expected_lengths.push_back(body.size());
  endtask

  task automatic push_random_tlp();
    int header_dwords;
    header_dwords = ($urandom_range(1) != 0) ? 4 : 3;
    push_tlp(header_dwords, $urandom_range(MAX_TLP_DWORDS - header_dwords), 1'b0);
    repeat ($urandom_range(3)) word_queue.push_back(idle_word);
  endtask

  int          tlp_dwords = 0;
  int          header_dwords = 3;
  int          announced_dwords = 0;
  bit          in_tlp = 1'b0;
  int          stream_errors = 0;
  logic [31:0] received_dword;

  bit core_stalled = 1'b0;

  always @(posedge core_clk) begin
    rx_ready <= !core_stalled && ($urandom_range(9) < 7);
  end

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      if (rx_sop == in_tlp) begin
        stream_errors++;
        $display("[%0t ns] stream error: sop %0b inside TLP %0b", $time / 1000, rx_sop, in_tlp);
      end
      if (rx_sop && int'(rx_last_dwords) + 1 != (rx_data[29] ? 4 : 3) && !rx_eop) begin
        stream_errors++;
        $display("[%0t ns] stream error: header beat holds %0d doublewords", $time / 1000, rx_last_dwords + 1);
      end
      if (rx_sop) begin
        tlp_dwords       = 0;
        header_dwords    = rx_data[29] ? 4 : 3;
        announced_dwords = int'(rx_payload_dwords);
      end
      for (int slot = 0; slot <= int'(rx_last_dwords); slot++) begin
        received_dword = rx_data[32*slot +: 32];
        if (expected_words.size() == 0) begin
          stream_errors++;
          $display("[%0t ns] stream error: unexpected doubleword %h", $time / 1000, received_dword);
        end else if (expected_words.pop_front() != received_dword) begin
          stream_errors++;
          $display("[%0t ns] stream error: doubleword %h differs", $time / 1000, received_dword);
        end
        tlp_dwords++;
      end
      in_tlp = !rx_eop;
      if (rx_eop) begin
        if (expected_lengths.size() == 0 || expected_lengths.pop_front() != tlp_dwords) begin
          stream_errors++;
          $display("[%0t ns] stream error: TLP of %0d doublewords", $time / 1000, tlp_dwords);
        end
        if (announced_dwords != (tlp_dwords > header_dwords ? tlp_dwords - header_dwords : 0)) begin
          stream_errors++;
          $display("[%0t ns] stream error: payload of %0d doublewords announced for a TLP of %0d", $time / 1000,
                   announced_dwords, tlp_dwords);
        end
        delivered++;
      end
    end
  end

  logic [15:0] fc_seen_commands = 16'h0;
  logic [15:0] fc_seen_status = 16'h0;
  int          fc_updates = 0;

  always @(posedge core_clk) begin
    if (rx_fc_valid) begin
      fc_seen_commands <= rx_commands_sent;
      fc_seen_status   <= rx_status_received;
      fc_updates++;
    end
  end

  // time every training from the link reset to the receiver's aligned flag
  realtime training_started = 0;
  realtime training_longest = 0;
  int      trainings = 0;
  int      sweep_end;

  always @(negedge dut.link_reset)
    training_started = $realtime;

  always @(posedge dut.receiver_state[0]) begin
    trainings++;
    if ($realtime - training_started > training_longest)
      training_longest = $realtime - training_started;
    sweep_end = dut.tap;
    $display("[%0t ns] receiver aligned %.1f us after its link reset, sweep ended at tap %0d", $time / 1000,
             ($realtime - training_started) / 1.0e6, sweep_end);
  end

  // Watch the receive clock around a link loss. The clock of the CRC verdict
  // and the first clock in training are counted for the race below. Once the
  // link side has raised its loss, even for one clock, the commit and publish
  // pointers must hold until the link reset.
  bit      race_armed = 1'b0;
  longint  link_cycle = 0;
  longint  verdict_cycle = -1;
  longint  loss_cycle = -1;
  int      moved_after_loss = 0;
  bit      loss_raised = 1'b0;
  int      publish_last = 0;
  int      commit_last = 0;

  always @(posedge dut.link_clock) begin
    link_cycle++;
    if (race_armed && dut.check_end && !dut.check_fc && verdict_cycle < 0)
      verdict_cycle = link_cycle;
    if (race_armed && !dut.aligned && loss_cycle < 0)
      loss_cycle = link_cycle;
    if (dut.link_reset) begin
      loss_raised = 1'b0;
    end else begin
      if (loss_raised && (int'(dut.publish_pointer) != publish_last || int'(dut.commit_pointer) != commit_last)) begin
        moved_after_loss++;
        $display("[%0t ns] published %0d and committed %0d after the link loss, was %0d and %0d", $time / 1000,
                 dut.publish_pointer, dut.commit_pointer, publish_last, commit_last);
      end
      if (dut.link_lost)
        loss_raised = 1'b1;
    end
    publish_last = int'(dut.publish_pointer);
    commit_last  = int'(dut.commit_pointer);
  end

  // ---------------------------------------------------------------------
  // Diagnostics

  // Read LANE_RESULT of a lane, or TRAINING_STATUS, over the diagnostic handshake
  logic [3:0] read_number = 4'd0;
  int         unanswered = 0;

  task automatic diag_read(input bit training, input int lane, output logic [31:0] value);
    int waited;
    bit answered;
    read_number++;
    @(negedge core_clk);
    while (diag_request_busy) @(negedge core_clk);
    diag_request = {read_number, training, 3'(lane)};
    diag_request_load = 1'b1;
    @(negedge core_clk);
    diag_request_load = 1'b0;
    waited = 0;
    answered = 1'b0;
    value = '0;
    while (!answered && waited < 200) begin
      if (diag_answer_valid && diag_answer[35:32] == read_number) begin
        answered = 1'b1;
        value = diag_answer[31:0];
      end
      @(negedge core_clk);
      waited++;
    end
    if (!answered) unanswered++;
  endtask

  // A tap of the lane stand-in fails when a bit edge lies within 300 ps
  // before its sampling point
  function automatic bit stand_in_fails(input int skew, input int tap);
    real lead;
    lead = -real'(skew + 25 * tap);
    lead = lead - UI_PS * $floor(lead / UI_PS);
    return lead < 300.0 || lead > UI_PS - 0.5;
  endfunction

  // Check a lane result against the eye search of the specification on the
  // stand-in. On lanes 0 to 2 the peer's status change may fail one tap, so
  // there the window need only lie in one passing run with one edge its own.
  function automatic string lane_problem(input int lane, input logic [31:0] value);
    int first;
    int last;
    int tap;
    int run_start;
    int run_end;
    bit strict_ok;
    bit loose_ok;
    first = value[6:0];
    last = value[14:8];
    if (!value[31] || !value[27] || value[28] || (value & 32'h6080_8080) != 0)
      return $sformatf("flags of 0x%08h", value);
    if (!(value[22:16] == (first + last) / 2 || value[22:16] == (first + last + 1) / 2))
      return $sformatf("set tap %0d outside the centre of %0d to %0d", value[22:16], first, last);
    strict_ok = 1'b0;
    loose_ok = 1'b0;
    tap = 0;
    while (tap < 128) begin
      while (tap < 128 && stand_in_fails(lane_skew[lane], tap)) tap++;
      run_start = tap;
      while (tap < 128 && !stand_in_fails(lane_skew[lane], tap)) tap++;
      run_end = tap - 1;
      if (run_start > 127) break;
      if ((run_start > 0 || run_end == 127) && !strict_ok &&
          first >= run_start - 1 && first <= run_start + 1 && last >= run_end - 1 && last <= run_end + 1)
        strict_ok = 1'b1;
      if (first >= run_start - 1 && last <= run_end + 1 && (first <= run_start + 1 || last >= run_end - 1))
        loose_ok = 1'b1;
      if (run_start > 0 || run_end == 127) begin
        if (!strict_ok && lane > 2) return $sformatf("window %0d to %0d, predicted %0d to %0d", first, last, run_start,
                                                    run_end);
        break;
      end
    end
    if (!strict_ok && !(lane <= 2 && loose_ok)) return $sformatf("window %0d to %0d in no passing run", first, last);
    return "";
  endfunction

  task automatic check_lanes(input string name, output logic [31:0] results [8]);
    string problems;
    problems = "";
    for (int lane = 0; lane < 8; lane++) begin
      diag_read(0, lane, results[lane]);
      if (lane_problem(lane, results[lane]) != "")
        problems = {problems, $sformatf(" lane %0d skew %0d: %s;", lane, lane_skew[lane], lane_problem(lane, results[lane]))};
      $display("  lane %0d skew %0d ps: LANE_RESULT 0x%08h", lane, lane_skew[lane], results[lane]);
    end
    check_at(problems == "" && unanswered == 0, {name, problems});
  endtask

  // ---------------------------------------------------------------------
  // Link-loss causes

  localparam string CAUSE_NAMES [6] = '{"token error", "CRC error", "training word", "clock stopped",
                                        "forced retrain", "receive-domain reset"};
  localparam int STOP_DETECT_CLOCKS = 64;

  // Record which causes the core saw in the last clock with the link up, in
  // the specification's order: clock stopped, receive-domain reset, the link
  // side's cause, forced retrain.
  logic [3:0] up_present = '0;
  logic [2:0] up_link_cause = '0;
  logic       up_last = 1'b0;
  logic [3:0] fall_present = '0;
  logic [2:0] fall_link_cause = '0;

  always @(negedge core_clk) begin
    if (rx_link_up) begin
      up_present    <= {dut.clock_stopped, dut.soft_reset_seen, dut.loss_cause_seen != 3'b000, retrain_request};
      up_link_cause <= dut.loss_cause_seen;
    end else if (up_last) begin
      fall_present    <= up_present;
      fall_link_cause <= up_link_cause;
    end
    up_last <= rx_link_up;
  end

  function automatic void read_causes(output int counts [6]);
    for (int cause = 0; cause < 4; cause++) counts[cause] = loss_causes[8*cause +: 8];
    counts[4] = loss_retrains[7:0];
    counts[5] = loss_retrains[15:8];
  endfunction

  // The first cause present at the fall, as the specification orders them
  function automatic int first_cause(input logic [3:0] present, input logic [2:0] link_cause);
    if (present[3]) return 3;
    if (present[2]) return 5;
    if (present[1]) return link_cause[0] ? 0 : link_cause[1] ? 1 : 2;
    return 4;
  endfunction

  function automatic bit all_counts(input int counts [6], input int value);
    foreach (counts[cause]) if (counts[cause] != value) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string counts_text(input int counts [6]);
    return $sformatf("%0d %0d %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
  endfunction

  function automatic string present_text(input logic [3:0] present);
    return $sformatf("%s%s%s%s", present[3] ? "stop " : "", present[2] ? "reset " : "", present[1] ? "link-side " : "",
                     present[0] ? "retrain" : "");
  endfunction

  task automatic restart_peer();
    word_queue.delete();
    peer_up       = 1'b0;
    peer_training = 1'b1;
    peer_status   = STATE_TRAINING;
    peer_blocks   = 0;
  endtask

  // Raise causes together, relink, and check that the fall counted exactly
  // one cause, the first of those present. Stimulus 0 is a CRC error with a
  // retrain request in the clock in which the core sees the link side's
  // cause, 1 a CRC error with a soft reset as the link side latches its
  // cause, 2 a held clock with a soft reset when the stop detection has
  // counted offset idle clocks. The stimulus 3 to 8 raise one cause alone,
  // and 9 to 11 a flow-control CRC error and status words of states 0x5 and
  // 0x0.
  task automatic cause_round(input int stimulus, input int offset, output bit met, output int counted);
    int counts_before [6];
    int counts_after [6];
    int losses_then;
    int moved;
    int expected;
    bit result;
    read_causes(counts_before);
    losses_then = link_losses;
    case (stimulus)
      0, 1, 4: push_tlp(3, 16, 1'b1);
      3: word_queue.push_back(32'hDEAD_BEEF);
      5: word_queue.push_back(WORD_TRAINING);
      9: begin
        word_queue.push_back({CODE_FC, 8'h01, crc16_dword(CRC_SEED, {fc_sent_commands, fc_sent_status}) ^ 16'h0100});
        word_queue.push_back({fc_sent_commands, fc_sent_status});
      end
      10: word_queue.push_back(WORD_STATUS | 32'h0000_0555);
      11: word_queue.push_back(WORD_STATUS);
      default: ;
    endcase
    case (stimulus)
      0: begin
        do @(negedge core_clk); while (dut.loss_cause_seen == 3'b000);
        retrain_request = 1'b1;
      end
      1: begin
        @(dut.loss_cause);
        #(offset * 1ns);
        soft_reset = 1'b1;
      end
      2, 6: begin
        clock_hold = 1'b1;
        if (stimulus == 2) begin
          do @(negedge core_clk); while (dut.idle_clocks != 7'(offset));
          soft_reset = 1'b1;
        end
      end
      7: retrain_request = 1'b1;
      8: soft_reset = 1'b1;
      default: ;
    endcase
    wait_link_down(20, result);
    repeat (20) @(negedge core_clk);
    retrain_request = 1'b0;
    soft_reset = 1'b0;
    if (clock_hold) begin
      #(5us);
      restart_peer();
      clock_hold = 1'b0;
    end
    wait_link_up(400, result);
    check_at(result, "link trains again after the causes");
    repeat (20) @(negedge core_clk);
    read_causes(counts_after);
    expected = first_cause(fall_present, fall_link_cause);
    moved = 0;
    counted = -1;
    for (int cause = 0; cause < 6; cause++)
      if (counts_after[cause] != counts_before[cause]) begin
        moved++;
        counted = cause;
      end
    met = fall_present[3] + fall_present[2] + fall_present[1] + fall_present[0] >= 2;
    $display("[%0t ns] causes at the fall: %s, counted %s", $time / 1000, present_text(fall_present),
             counted >= 0 ? CAUSE_NAMES[counted] : "none");
    group_check(moved == 1 && counted == expected && 8'(counts_after[counted] - counts_before[counted]) == 8'd1,
                $sformatf("causes %s at one fall, expected one count of %s, counts moved from %s to %s",
                          present_text(fall_present), CAUSE_NAMES[expected], counts_text(counts_before),
                          counts_text(counts_after)));
    group_check(link_losses == losses_then + 1, $sformatf("%0d link losses counted at one fall", link_losses - losses_then));
  endtask

  task automatic cause_checks();
    bit met;
    int counted;
    int counts [6];
    localparam string PAIRS [3] = '{"a retrain and a CRC error", "a soft reset and a CRC error",
                                    "a stopped clock and a soft reset"};

    // each pair of neighbours in the order, moved until both meet at one fall
    for (int pair = 0; pair < 3; pair++) begin
      bit pair_met;
      pair_met = 1'b0;
      for (int attempt = 0; attempt < 4 && !pair_met; attempt++) begin
        $display("[%0t ns] %s at one fall, try %0d", $time / 1000, PAIRS[pair], attempt);
        cause_round(pair, pair == 2 ? STOP_DETECT_CLOCKS - 1 + attempt : attempt * 4, met, counted);
        pair_met = met;
      end
      close_group($sformatf("each fall with %s counts one cause, the first in the specification's order", PAIRS[pair]));
      check_at(pair_met, $sformatf("%s met at one fall", PAIRS[pair]));
    end

    // Deposit 255 in every count, then raise each cause once: every field
    // wraps to 0 on its own, with no carry into the next.
    @(negedge core_clk);
    dut.cause_counts = {6{8'hFF}};
    @(negedge core_clk);
    read_causes(counts);
    check_at(all_counts(counts, 255), $sformatf("every cause count holds 255 after the deposit (%s)", counts_text(counts)));
    for (int stimulus = 3; stimulus <= 8; stimulus++) begin
      cause_round(stimulus, 0, met, counted);
      group_check(counted == stimulus - 3, $sformatf("stimulus %0d counted as %s", stimulus,
                                                     counted >= 0 ? CAUSE_NAMES[counted] : "no cause"));
    end
    close_group("each cause alone counts once, in its own field");
    read_causes(counts);
    check_at(all_counts(counts, 0), $sformatf("each 8-bit cause count wraps from 255 to 0 on its own (%s)",
                                               counts_text(counts)));

    // the other words that the specification names under the link side's causes
    cause_round(9, 0, met, counted);
    group_check(counted == 1, "a flow-control word that fails its CRC counts as a CRC error");
    cause_round(10, 0, met, counted);
    group_check(counted == 0, "a status word of state 0x5 after link up counts as a token error");
    cause_round(11, 0, met, counted);
    group_check(counted == 2, "a status word of state 0x0 after the first token counts as a training word");
    close_group("a flow-control CRC error, a status word of state 0x5 and one of state 0x0 count in their own fields");
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  task automatic wait_link_up(input int limit_us, output bit came_up);
    realtime start;
    start   = $realtime;
    came_up = 1'b0;
    while (($realtime - start) < limit_us * 1.0e6 && !came_up) begin
      @(posedge core_clk);
      came_up = rx_link_up;
    end
  endtask

  task automatic wait_drained(input int limit_us);
    realtime start;
    start = $realtime;
    while (($realtime - start) < limit_us * 1.0e6 && (expected_lengths.size() != 0 || word_queue.size() != 0))
      @(posedge core_clk);
    repeat (50) @(posedge core_clk);
  endtask

  task automatic wait_link_down(input int limit_us, output bit went_down);
    realtime start;
    start     = $realtime;
    went_down = 1'b0;
    while (($realtime - start) < limit_us * 1.0e6 && !went_down) begin
      @(posedge core_clk);
      went_down = !rx_link_up;
    end
  endtask

  bit          result;
  logic [31:0] old_results [8];
  logic [31:0] new_results [8];
  logic [31:0] training_status;
  logic [31:0] stuck_result;
  int          attempts_before;
  int          reads_lane [$];
  logic [31:0] reads_value [$];
  int          race_offset;
  int          race_trigger;
  int          race_reached [int];
  int          race_bad_tlps;
  int          losses_before;
  int          dropped_before;
  int          delivered_before;
  realtime     trained_at;
  logic [15:0] crc_check;
  logic [7:0]  check_bytes [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};

  initial begin
    $display("host_link_rx unit test, UI %.1f ps", UI_PS);

    // CRC-16 check values from the specification
    check_at(crc16_dword(CRC_SEED, 32'h0) == 16'h84C0, "CRC-16 of one zero doubleword is 0x84C0");
    crc_check = CRC_SEED;
    foreach (check_bytes[index])
      for (int bit_index = 7; bit_index >= 0; bit_index--)
        crc_check = {crc_check[14:0], 1'b0} ^ ((crc_check[15] ^ check_bytes[index][bit_index]) ? 16'h1021 : 16'h0);
    check_at(crc_check == 16'h29B1, "bitwise CRC-16 of 123456789 is 0x29B1");
    check_at(crc16_dword(CRC_SEED, 32'h3132_3334) == 16'(bitwise_crc(32'h3132_3334)), "doubleword CRC matches the bitwise form");

    // skew each lane by up to one UI
    foreach (lane_skew[lane]) begin
      lane_skew[lane] = $urandom_range(1999);
      $display("lane %0d skew %0d ps", lane, lane_skew[lane]);
    end

    repeat (10) @(posedge core_clk);
    core_reset = 1'b0;

    $display("[%0t ns] training", $time / 1000);
    wait_link_up(400, result);
    trained_at = $realtime;
    check_at(result, "link trains and comes up");
    $display("[%0t ns] link up after %.1f us", $time / 1000, trained_at / 1.0e6);
    for (int lane = 0; lane < 8; lane++)
      $display("lane %0d skew %0d ps, centre tap %0d, sampling %0d ps after its bit edge", lane, lane_skew[lane],
               dut.window_centre[lane], (lane_skew[lane] + 25 * dut.window_centre[lane]) % 2000);
    check_at(dut.peer_state == STATE_UP || dut.peer_state == STATE_ALIGNED, "peer state received");
    check_lanes("every lane result follows its skew after the first training", old_results);
    diag_read(1, 0, training_status);
    $display("  TRAINING_STATUS 0x%08h", training_status);
    check_at(training_status[31:16] >= 1 && training_status[7:3] == 0, $sformatf("TRAINING_STATUS 0x%08h counts the attempt",
                                                                                  training_status));
    attempts_before = training_status[31:16];

    // random TLPs with backpressure
    $display("[%0t ns] sending %0d random TLPs", $time / 1000, TLP_COUNT);
    for (int index = 0; index < TLP_COUNT; index++) begin
      while (word_queue.size() > 64)
        @(posedge core_clk);
      push_random_tlp();
      if (index % 50 == 25)
        push_fc(fc_sent_commands + 16'd3, fc_sent_status + 16'd2);
      if (index % 100 == 99)
        $display("[%0t ns] %0d TLPs queued, %0d delivered", $time / 1000, index + 1, delivered);
    end
    wait_drained(200);
    check_at(expected_lengths.size() == 0 && delivered == TLP_COUNT, $sformatf("all %0d TLPs delivered (%0d)", TLP_COUNT, delivered));
    check_at(stream_errors == 0, "receive stream matches the bridge byte for byte");
    check_at(fc_seen_commands == fc_sent_commands && fc_seen_status == fc_sent_status,
             $sformatf("flow-control counts cross (%0d updates)", fc_updates));
    check_at(rx_link_up && link_losses == 0, "link stays up through traffic");

    // a CRC error loses the link, and TLPs before it still arrive
    $display("[%0t ns] CRC error", $time / 1000);
    losses_before    = link_losses;
    delivered_before = delivered;
    for (int index = 0; index < 5; index++)
      push_random_tlp();
    push_tlp(3, 16, 1'b1);
    wait_link_down(50, result);
    check_at(result, "CRC error takes the link down");
    wait_link_up(400, result);
    check_at(result, "link retrains after the CRC error");
    check_at(link_losses == losses_before + 1, "link loss counted");
    check_at(delivered == delivered_before + 5 && expected_lengths.size() == 0, "TLPs before the error delivered, bad TLP dropped");
    check_at(stream_errors == 0, "no stream errors across the loss");

    // stop the receive clock while a TLP is partly published
    $display("[%0t ns] clock stop during publication", $time / 1000);
    losses_before    = link_losses;
    dropped_before   = dropped_tlps;
    delivered_before = delivered;
    for (int index = 0; index < 3; index++)
      push_tlp(4, 8, 1'b0);
    push_tlp(3, 33, 1'b0);
    void'(expected_lengths.pop_back());
    repeat (36) void'(expected_words.pop_back());
    wait (word_queue.size() == 0);
    wait (dut.publish_pointer != dut.commit_pointer && dut.commit_pointer - dut.publish_pointer < 8);
    clock_hold = 1'b1;
    $display("[%0t ns] clock held with %0d beats unpublished", $time / 1000, dut.commit_pointer - dut.publish_pointer);
    wait_link_down(10, result);
    check_at(result, "stopped clock takes the link down");
    #(20us);
    word_queue.delete();
    peer_up       = 1'b0;
    peer_training = 1'b1;
    peer_status   = STATE_TRAINING;
    peer_blocks   = 0;
    clock_hold    = 1'b0;
    wait_link_up(400, result);
    check_at(result, "link retrains after the clock returns");
    check_at(link_losses == losses_before + 1, "clock loss counted");
    check_at(dropped_tlps == dropped_before + 1, $sformatf("partly published TLP dropped and counted (%0d)", dropped_tlps));
    check_at(delivered == delivered_before + 3 && expected_lengths.size() == 0, "whole TLPs before the stop delivered");
    check_at(stream_errors == 0, "no stream errors across the clock stop");

    // a retrain request from the core
    $display("[%0t ns] retrain request", $time / 1000);
    losses_before = link_losses;
    @(posedge core_clk);
    retrain_request <= 1'b1;
    wait_link_down(10, result);
    retrain_request <= 1'b0;
    check_at(result, "retrain request takes the link down");

    // Put every lane's first tap just after a bit edge, so each window
    // closes near tap 80 and the sweep must stop there.
    for (int lane = 0; lane < 8; lane++)
      lane_skew[lane] = 1900 + 10 * lane;
    skew_version++;
    reads_lane.delete();
    reads_value.delete();
    fork
      begin
        int lane;
        lane = 0;
        while (!rx_link_up) begin
          logic [31:0] value;
          diag_read(0, lane, value);
          reads_lane.push_back(lane);
          reads_value.push_back(value);
          lane = (lane + 1) % 8;
        end
      end
    join_none
    wait_link_up(400, result);
    check_at(result, "link retrains after the request");
    check_at(link_losses == losses_before + 1, "requested retrain counted");
    check_at(sweep_end < 100, $sformatf("sweep stops once every window is found (tap %0d)", sweep_end));
    repeat (20) @(posedge core_clk);
    check_lanes("every lane result follows its new skew after the retrain", new_results);
    begin
      int mixed;
      int new_seen;
      int old_after_new;
      mixed = 0;
      new_seen = 0;
      old_after_new = 0;
      foreach (reads_lane[i]) begin
        if (reads_value[i] == new_results[reads_lane[i]] && reads_value[i] != old_results[reads_lane[i]]) new_seen++;
        else if (reads_value[i] == old_results[reads_lane[i]] && reads_value[i] != new_results[reads_lane[i]]) begin
          if (new_seen > 0) old_after_new++;
        end else if (reads_value[i] != old_results[reads_lane[i]]) mixed++;
      end
      $display("  %0d lane reads during the retrain, %0d new", reads_lane.size(), new_seen);
      check_at(reads_lane.size() > 20 && mixed == 0 && old_after_new == 0,
               $sformatf("reads during training give old or new results, all lanes published at once (%0d reads, %0d mixed, %0d old after a new one)",
                         reads_lane.size(), mixed, old_after_new));
    end
    diag_read(1, 0, training_status);
    check_at(training_status[31:16] > attempts_before,
             $sformatf("attempts %0d after the retrain, %0d before", training_status[31:16], attempts_before));

    // Stall the core behind 60 TLPs of 10 beats. The first 51 fit in the
    // FIFO, and every later one is dropped and counted, with the link up.
    $display("[%0t ns] receive FIFO overflow", $time / 1000);
    losses_before    = link_losses;
    dropped_before   = dropped_tlps;
    delivered_before = delivered;
    core_stalled     = 1'b1;
    for (int index = 0; index < 60; index++)
      push_tlp(3, 33, 1'b0);
    wait (word_queue.size() == 0);
    repeat (200) @(posedge core_clk);
    core_stalled = 1'b0;
    repeat (20000) begin
      if (delivered >= delivered_before + 51)
        break;
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    check_at(delivered == delivered_before + 51 && dropped_tlps == dropped_before + 9 && stream_errors == 0,
             $sformatf("overflow keeps 51 whole TLPs and drops 9 (%0d kept, %0d dropped)",
                       delivered - delivered_before, dropped_tlps - dropped_before));
    check_at(rx_link_up && link_losses == losses_before, "overflow leaves the link up");
    expected_words.delete();
    expected_lengths.delete();

    // traffic after the relinks
    delivered_before = delivered;
    for (int index = 0; index < 40; index++)
      push_random_tlp();
    wait_drained(100);
    check_at(delivered == delivered_before + 40 && stream_errors == 0, "traffic flows after every relink");
    check_at(trainings == 4 && training_longest < 50.0e6,
             $sformatf("%0d trainings, each below 50 us (longest %.1f us)", trainings, training_longest / 1.0e6));

    // Race a requested retrain against the CRC verdict of a 35 DW TLP, so that
    // the receiver enters training one clock before, in or after the verdict's
    // clock. The retrain is requested when the TLP has a chosen number of
    // doublewords left, and that number is moved until the loss lands.
    $display("[%0t ns] link loss against the CRC verdict", $time / 1000);
    race_trigger   = 6;
    race_bad_tlps = 0;
    foreach (race_reached[offset])
      race_reached.delete(offset);
    for (int target = -1; target <= 1; target++) begin
      for (int attempt = 0; attempt < 8 && !race_reached.exists(target); attempt++) begin
        wait_drained(50);
        delivered_before = delivered;
        verdict_cycle    = -1;
        loss_cycle       = -1;
        race_armed       = 1'b1;
        push_tlp(3, 32, 1'b0);
        do @(posedge dut.link_clock);
        while (!(dut.tlp_active && !dut.tlp_is_fc && int'(dut.tlp_remaining) == race_trigger));
        // Hold every other request back a core clock, two and a half link
        // clocks, because some landings need the other half-clock phase.
        repeat (1 + attempt % 2) @(posedge core_clk);
        retrain_request <= 1'b1;
        wait_link_down(10, result);
        retrain_request <= 1'b0;
        repeat (400) begin
          if (loss_cycle >= 0 && link_cycle > loss_cycle + 10) break;
          @(posedge dut.link_clock);
        end
        race_armed = 1'b0;
        wait_link_up(400, result);
        check_at(result, $sformatf("link retrains after the loss with %0d DW left", race_trigger));
        wait_drained(50);

        // a TLP with a verdict is delivered whole, one without it is dropped whole
        if (verdict_cycle < 0) begin
          $display("[%0t ns] loss with %0d DW left came before the verdict, TLP dropped", $time / 1000, race_trigger);
          if (delivered != delivered_before) race_bad_tlps++;
          expected_words.delete();
          expected_lengths.delete();
          race_trigger = race_trigger > 1 ? race_trigger - 1 : 1;
          continue;
        end
        race_offset = int'(loss_cycle - verdict_cycle);
        $display("[%0t ns] loss with %0d DW left entered training %0d clocks after the verdict, %0d TLP delivered",
                 $time / 1000, race_trigger, race_offset, delivered - delivered_before);
        if (delivered != delivered_before + 1 || expected_lengths.size() != 0) begin
          race_bad_tlps++;
          expected_words.delete();
          expected_lengths.delete();
        end
        race_reached[race_offset] = 1;
        race_trigger = race_trigger + race_offset - target;
        if (race_trigger < 1) race_trigger = 1;
        if (race_trigger > 30) race_trigger = 30;
      end
      check_at(race_reached.exists(target), $sformatf("a link loss lands %0d clocks after the CRC verdict", target));
    end
    check_at(race_bad_tlps == 0 && stream_errors == 0, "every TLP around the loss is delivered whole or dropped whole");
    check_at(moved_after_loss == 0,
          $sformatf("no beat published or committed after the link loss (%0d moves)", moved_after_loss));

    // A stuck lane fails nibble alignment with that lane alone in the mask
    $display("[%0t ns] lane 4 stuck at 0", $time / 1000);
    stuck_lanes = 8'h10;
    @(posedge core_clk);
    retrain_request <= 1'b1;
    wait_link_down(10, result);
    retrain_request <= 1'b0;
    training_status = '0;
    for (int poll = 0; poll < 400 && training_status[2:0] != 3'd2; poll++) begin
      #(1us);
      diag_read(1, 0, training_status);
    end
    check_at(training_status[2:0] == 3'd2 && training_status[15:8] == 8'h10,
             $sformatf("a stuck lane 4 fails step 2 with mask 0x10 (TRAINING_STATUS 0x%08h)", training_status));
    diag_read(0, 4, stuck_result);
    check_at(stuck_result[31] && !stuck_result[27] && !stuck_result[28] && stuck_result[6:0] == 0 &&
             stuck_result[14:8] == 127 && stuck_result[22:16] == 63 && stuck_result[26:24] == 0,
             $sformatf("stuck lane 4 reads window 0 to 127, set tap 63, no transition (0x%08h)", stuck_result));
    stuck_lanes = 8'h00;
    wait_link_up(400, result);
    check_at(result, "link trains again once the lane is free");

    $display("[%0t ns] link-loss causes", $time / 1000);
    cause_checks();

    finish_test();
  end

  function automatic logic [15:0] bitwise_crc(input logic [31:0] value);
    logic [15:0] state;
    state = CRC_SEED;
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      state = {state[14:0], 1'b0} ^ ((state[15] ^ value[bit_index]) ? 16'h1021 : 16'h0);
    return state;
  endfunction

  initial begin
    #(5ms);
    abandon_test({time_stamp(), "FAIL: test timed out"});
  end

endmodule
