// Host speed-bridge model
`timescale 1ps / 1ps

module bridge_model #(
  parameter int PORT = 0
) (
  output logic       link_clock,
  output logic [7:0] link_data,
  input  logic       engine_clock,
  input  logic [1:0] engine_data
);

  import link_crc::*;

  localparam logic [31:0] TRAINING = 32'h1111_1111;
  localparam logic [31:0] MARKER = 32'h7777_7777;
  localparam logic [31:0] STATUS = 32'hBCCC_C000;
  localparam logic [31:0] IDLE = 32'hBCCC_CFFF;
  localparam logic [31:0] BAD_TOKEN = 32'hDEAD_BEEF;
  localparam real NOMINAL_UI_PS = 2000.0;
  localparam int SLOTS = 32;
  localparam int MAX_TLP_WORDS = 36;
  localparam int FLOW_CONTROL_INTERVAL = 1024 - MAX_TLP_WORDS - 4;
  localparam int CHECK_BLOCKS = 2;
  localparam int FAULT_WINDOW_WORDS = 16;
  localparam real CLOCK_STOP_PS = 20000.0;

  // Live counts and settings of the model API
  logic link_up = 1'b0;
  int   commands_sent = 0;
  int   commands_committed = 0;
  int   status_received = 0;
  int   slots_freed = 0;
  int   ppm = PORT == 0 ? 150 : -220;
  int   lane_skew_ps[8];
  int   lane_jitter_ps[8];
  logic [7:0] stuck_lanes = '0;
  logic [7:0] stuck_level = '0;
  // bits inverted in each word of the training block, by block position
  logic [31:0] block_flip [8] = '{default: '0};

  // Further counts and settings
  int    drift_limit_ppm = 20;
  int    errors = 0;
  string last_error = "";
  int    link_ups = 0;
  int    link_losses = 0;
  real   link_down_time = 0.0;
  real   link_up_time = 0.0;
  real   state_change_times[$];
  int    commands_queued = 0;
  int    commands_resent = 0;
  int    completions_sent = 0;
  int    completions_discarded = 0;
  int    trainings_behind = 0;
  int    tlps_received = 0;
  int    retrains_seen = 0;
  int    restarts = 0;
  int    status_entries = 0;
  int    failed_cids[$];
  bit    verbose = 1'b0;

  initial
    for (int lane = 0; lane < 8; lane++) begin
      lane_skew_ps[lane] = 180 * lane + 90 * PORT;
      lane_jitter_ps[lane] = 0;
    end

  function automatic void report_error(input string message);
    errors = errors + 1;
    last_error = message;
    $display("%t bridge %s ERROR: %s", $realtime, PORT == 0 ? "A" : "B", message);
  endfunction

  function automatic void note(input string message);
    if (verbose) $display("%t bridge %s: %s", $realtime, PORT == 0 ? "A" : "B", message);
  endfunction

  // Widen a 16-bit cumulative count next to a known full count
  function automatic int widen(input logic [15:0] count, input int reference);
    logic [15:0] difference;
    difference = count - reference[15:0];
    return reference + int'($signed(difference));
  endfunction

  function automatic bit training_like(input logic [31:0] word);
    return word == TRAINING || word == MARKER || word == 32'h2222_2222 || word == 32'h4444_4444
           || word == 32'h8888_8888 || word == 32'hEEEE_EEEE || word == 32'hDDDD_DDDD
           || word == 32'hBBBB_BBBB;
  endfunction

  // Transmit state
  typedef enum int {TX_TRAINING, TX_CLOSING, TX_TRAFFIC} transmit_state_t;
  typedef enum int {RX_TRAINING, RX_CHECK, RX_ALIGNED, RX_FAULT} receive_state_t;

  transmit_state_t transmit_state = TX_TRAINING;
  receive_state_t  receive_state = RX_TRAINING;

  int          block_position = 0;
  logic [3:0]  sent_state = 4'h0;
  int          closing_blocks = 0;
  logic [31:0] transmit_pending[$];
  logic [31:0] command_words[$];
  int          command_start[$];
  int          command_length[$];
  int          next_command = 1;
  int          command_base = 0;
  int          command_cid[$];
  bit          command_has_status[int];
  bit          engine_counts_seen = 1'b0;
  logic [31:0] completion_words[$];
  int          completion_length[$];
  int          completion_training[$];
  int          words_since_flow_control = 0;
  int          flow_control_commands = -1;
  int          flow_control_status = -1;
  bit          corrupt_next_crc = 1'b0;
  bit          bad_token_pending = 1'b0;
  bit          training_word_pending = 1'b0;
  real         slow_until = 0.0;
  bit          clock_held = 1'b0;
  real         slow_ui_ps = 0.0;
  bit          completion_turn = 1'b0;
  real         stop_until = 0.0;
  real         drift_ppm = 0.0;
  bit          hold_state_report = 1'b0;
  int          own_check_fail_blocks = -1;

  // Queue a command entry
  task automatic send_command(input logic [31:0] tlp[$]);
    if (tlp.size() < 3 || tlp.size() > MAX_TLP_WORDS) begin
      report_error($sformatf("command of %0d DW cannot be sent", tlp.size()));
      return;
    end
    command_start.push_back(command_words.size());
    command_length.push_back(tlp.size());
    command_cid.push_back(int'(tlp[3][31:16]));
    foreach (tlp[index]) command_words.push_back(tlp[index]);
    commands_queued = commands_queued + 1;
  endtask

  // Queue a completion while the link is up
  task automatic send_completion(input logic [31:0] tlp[$]);
    send_completion_then_training(tlp, -1);
  endtask

  // Queue a completion with a training pattern behind its last word after
  // that many idle words, none when negative
  task automatic send_completion_then_training(input logic [31:0] tlp[$], input int idle_words);
    if (tlp.size() < 3 || tlp.size() > MAX_TLP_WORDS) begin
      report_error($sformatf("completion of %0d DW cannot be sent", tlp.size()));
      return;
    end
    if (!link_up) begin
      completions_discarded = completions_discarded + 1;
      return;
    end
    completion_length.push_back(tlp.size());
    completion_training.push_back(idle_words);
    foreach (tlp[index]) completion_words.push_back(tlp[index]);
  endtask

  // Take the oldest outbound TLP
  logic [31:0] received_words[$];
  int          received_length[$];

  function automatic bit receive_tlp(output logic [31:0] tlp[$]);
    int length;
    tlp = {};
    if (received_length.size() == 0) return 1'b0;
    length = received_length.pop_front();
    repeat (length) tlp.push_back(received_words.pop_front());
    return 1'b1;
  endfunction

  // Inject a link fault, returning at once
  task automatic link_loss(input int mode, input int duration_ns);
    case (mode)
      0: begin
        note($sformatf("forwarded clock stopped for %0d ns", duration_ns));
        stop_until = $realtime + 1000.0 * duration_ns;
        lose_link("forwarded clock stopped", 1'b1);
      end
      1: corrupt_next_crc = 1'b1;
      2: bad_token_pending = 1'b1;
      3: training_word_pending = 1'b1;
      default: report_error($sformatf("link loss mode %0d unknown", mode));
    endcase
  endtask

  function automatic logic [3:0] receive_state_code();
    if (receive_state != RX_ALIGNED || hold_state_report) return 4'h0;
    return link_up ? 4'hF : 4'h3;
  endfunction

  function automatic bit receiver_aligned();
    return receive_state == RX_ALIGNED;
  endfunction

  // Drop the link on both directions
  function automatic void lose_link(input string reason, input bit restart_receiver);
    if (link_up) begin
      link_losses = link_losses + 1;
      link_down_time = $realtime;
    end
    note($sformatf("link lost: %s", reason));
    link_up = 1'b0;
    engine_counts_seen = 1'b0;
    transmit_state = TX_TRAINING;
    block_position = 0;
    transmit_pending.delete();
    completions_discarded = completions_discarded + completion_length.size();
    completion_words.delete();
    completion_length.delete();
    completion_training.delete();
    if (restart_receiver) restart_receiver_alignment();
  endfunction

  function automatic void queue_flow_control();
    logic [31:0] counts;
    counts = {commands_sent[15:0], status_received[15:0]};
    transmit_pending.push_back({8'hFC, 8'h01, crc16_word(16'hFFFF, counts)});
    transmit_pending.push_back(counts);
    flow_control_commands = commands_sent;
    flow_control_status = status_received;
    words_since_flow_control = 0;
  endfunction

  function automatic void queue_tlp(input logic [31:0] words[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (words[index]) crc = crc16_word(crc, words[index]);
    if (corrupt_next_crc) begin
      crc = crc ^ 16'h8001;
      corrupt_next_crc = 1'b0;
      note("TLP CRC corrupted");
    end
    transmit_pending.push_back({8'hFB, 8'(words.size()), crc});
    foreach (words[index]) transmit_pending.push_back(words[index]);
  endfunction

  function automatic bit command_allowed();
    return engine_counts_seen && next_command <= command_start.size()
           && next_command - command_base - 1 - slots_freed < SLOTS;
  endfunction

  // Commands sent since power-up, for the testbench
  function automatic int commands_sent_total();
    return command_base + commands_sent;
  endfunction

  // Fail every command sent without a status and count from zero again
  function automatic void engine_restarted();
    int failed;
    failed = 0;
    for (int number = command_base + 1; number <= command_base + commands_sent; number++) begin
      if (!command_has_status.exists(command_cid[number - 1])) begin
        failed_cids.push_back(command_cid[number - 1]);
        failed = failed + 1;
      end
    end
    if (commands_sent != 0 || status_received != 0 || commands_committed != 0 || slots_freed != 0 || failed != 0
        || restarts == 0) begin
      restarts = restarts + 1;
      $display("%t bridge %s: engine restart, %0d commands failed, counting from command %0d", $realtime,
               PORT == 0 ? "A" : "B", failed, command_base + commands_sent + 1);
    end
    command_base = command_base + commands_sent;
    next_command = command_base + 1;
    commands_sent = 0;
    commands_committed = 0;
    slots_freed = 0;
    status_received = 0;
    flow_control_commands = -1;
    flow_control_status = -1;
    engine_counts_seen = 1'b0;
  endfunction

  function automatic void queue_command();
    logic [31:0] words[$];
    int start;
    start = command_start[next_command - 1];
    for (int index = 0; index < command_length[next_command - 1]; index++)
      words.push_back(command_words[start + index]);
    queue_tlp(words);
    if (next_command - command_base <= commands_sent) commands_resent = commands_resent + 1;
    else commands_sent = next_command - command_base;
    next_command = next_command + 1;
  endfunction

  function automatic void queue_completion();
    logic [31:0] words[$];
    int length;
    int idle_words;
    length = completion_length.pop_front();
    idle_words = completion_training.pop_front();
    repeat (length) words.push_back(completion_words.pop_front());
    queue_tlp(words);
    completions_sent = completions_sent + 1;

    // a training pattern after link up is a link loss
    if (idle_words >= 0) begin
      repeat (idle_words) transmit_pending.push_back(IDLE);
      transmit_pending.push_back(TRAINING);
      trainings_behind = trainings_behind + 1;
      note($sformatf("training pattern %0d idle words behind a completion", idle_words));
    end
  endfunction

  // Pick the next doubleword to send
  function automatic logic [31:0] next_transmit_word();
    logic [31:0] word;
    if (transmit_state == TX_TRAFFIC) words_since_flow_control = words_since_flow_control + 1;
    if (transmit_pending.size() > 0) return transmit_pending.pop_front();

    if (transmit_state != TX_TRAFFIC) begin
      case (block_position)
        6: word = MARKER;
        7: begin
          // fail the receiver's own check on request, a number of blocks on
          if (own_check_fail_blocks == 0) begin
            note("own training check failed on request");
            restart_receiver_alignment();
          end
          if (own_check_fail_blocks >= 0) own_check_fail_blocks = own_check_fail_blocks - 1;
          word = STATUS | {20'h0, {3{receive_state_code()}}};
          if (word[3:0] != sent_state) state_change_times.push_back($realtime);
          sent_state = word[3:0];
        end
        default: word = TRAINING;
      endcase
      word = word ^ block_flip[block_position];
      if (block_position == 7) begin
        if (transmit_state == TX_TRAINING && link_up) begin
          transmit_state = TX_CLOSING;
          closing_blocks = 0;
        end else if (transmit_state == TX_CLOSING) begin
          closing_blocks = closing_blocks + 1;
          if (closing_blocks == 2) begin
            transmit_state = TX_TRAFFIC;
            queue_flow_control();
          end
        end
      end
      block_position = (block_position + 1) % 8;
      return word;
    end

    if (bad_token_pending) begin
      bad_token_pending = 1'b0;
      note("bad token sent");
      return BAD_TOKEN;
    end
    if (training_word_pending) begin
      training_word_pending = 1'b0;
      note("training word sent after link up");
      return TRAINING;
    end
    if (commands_sent != flow_control_commands || status_received != flow_control_status
        || words_since_flow_control >= FLOW_CONTROL_INTERVAL)
      queue_flow_control();
    else if (command_allowed() && (!completion_turn || completion_length.size() == 0)) begin
      queue_command();
      completion_turn = 1'b1;
    end else if (completion_length.size() > 0) begin
      queue_completion();
      completion_turn = 1'b0;
    end
    if (transmit_pending.size() > 0) return transmit_pending.pop_front();
    return IDLE;
  endfunction

  // Run the forwarded clock and the lanes at a bit time of ui_ps for a while
  task automatic slow_clock(input real ui_ps, input int duration_ns);
    note($sformatf("bit time %0.0f ps for %0d ns", ui_ps, duration_ns));
    slow_ui_ps = ui_ps;
    slow_until = $realtime + 1000.0 * duration_ns;
  endtask

  // Serialize at 500 Mb/s per lane from the bridge's own clock
  logic       clock_line = 1'b0;
  logic [7:0] lane_line = '0;
  real        edge_time;
  logic [31:0] transmit_word;
  int          word_count = 0;

  /* verilator lint_off ZERODLY */
  initial begin
    edge_time = 1000.0;
    forever begin
      if ($realtime + NOMINAL_UI_PS < stop_until) begin
        edge_time = edge_time + NOMINAL_UI_PS;
        #(edge_time - $realtime);
        continue;
      end
      transmit_word = next_transmit_word();
      word_count = word_count + 1;
      if (word_count % 256 == 0) begin
        drift_ppm = drift_ppm + 0.5 * ($signed($urandom % 3) - 1);
        if (drift_ppm > drift_limit_ppm) drift_ppm = drift_limit_ppm;
        if (drift_ppm < -drift_limit_ppm) drift_ppm = -drift_limit_ppm;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (clock_held) begin
          wait (!clock_held);
          if (edge_time < $realtime) edge_time = $realtime;
        end
        #(edge_time - $realtime);
        clock_line = ~clock_line;
        for (int lane = 0; lane < 8; lane++) lane_line[lane] = transmit_word[4 * lane + 3 - slot];
        if ($realtime < slow_until) edge_time = edge_time + slow_ui_ps;
        else edge_time = edge_time + NOMINAL_UI_PS / (1.0 + (ppm + drift_ppm) * 1.0e-6);
      end
    end
  end

  // Jitter
  //
  // Each lane edge is shifted by +/-(bound - 10 ps), the sign drawn at
  // random, plus an even draw from -10 to +10 ps. The even part gives a
  // zone of 20 ps at each side of the eye where a tap passes some dwells
  // and fails others, and keeping it below one tap keeps the found window
  // within one tap of the eye that the bound leaves. The forwarded clock is
  // delayed by the largest bound so that no lane delay goes negative. The
  // draws keep a generator of their own, so the other random choices of a
  // run stay as they were.
  int unsigned jitter_state = 1;
  int          clock_delay_ps = 0;
  logic        delayed_clock = 1'b0;
  logic [7:0]  delayed_lanes = '0;

  `include "edge_jitter.svh"

  // Each edge waits in a process of its own, so that an edge delayed by
  // more than one UI does not hide the next one.
  task automatic place_clock_edge(input logic value, input int delay);
    #(delay);
    delayed_clock = value;
  endtask

  task automatic place_lane_edge(input int lane, input logic value, input int delay);
    #(delay);
    delayed_lanes[lane] = value;
  endtask

  always @(clock_line) begin
    logic value;
    value = clock_line;
    if (clock_delay_ps == 0) delayed_clock = value;
    else
      fork
        place_clock_edge(value, clock_delay_ps);
      join_none
  end

  assign link_clock = delayed_clock;

  // Skew and jitter each lane on its own
  for (genvar lane = 0; lane < 8; lane++) begin : skew
    always @(lane_line[lane]) begin
      logic value;
      int   delay;
      value = lane_line[lane];
      delay = lane_skew_ps[lane] + clock_delay_ps + next_jitter_ps(lane_jitter_ps[lane]);
      fork
        place_lane_edge(lane, value, delay);
      join_none
    end
    assign link_data[lane] = stuck_lanes[lane] ? stuck_level[lane] : delayed_lanes[lane];
  end
  /* verilator lint_on ZERODLY */

  // Outbound receiver
  link_deserializer #(.LANES(2)) deserializer (.clock(engine_clock), .data(engine_data));

  logic [31:0] assembled = '0;
  int          assembled_bytes = 0;
  int          check_position = 0;
  int          check_blocks = 0;
  bit          peer_ready = 1'b0;
  bit          peer_in_traffic = 1'b0;
  int          tlp_remaining = 0;
  logic [15:0] tlp_crc;
  logic [31:0] tlp_words[$];
  bit          flow_control_expected = 1'b0;
  logic [15:0] flow_control_crc;
  int          fault_words = 0;
  string       fault_reason = "";
  int          timing_errors_seen = 0;
  int          timing_errors_pending = 0;
  real         timing_error_time = -1.0;
  bit          was_locked = 1'b0;

  function automatic void restart_receiver_alignment();
    receive_state = RX_TRAINING;
    timing_errors_pending = 0;
    timing_error_time = -1.0;
    peer_ready = 1'b0;
    peer_in_traffic = 1'b0;
    tlp_remaining = 0;
    flow_control_expected = 1'b0;
    tlp_words.delete();
    was_locked = 1'b0;
    deserializer.restart();
  endfunction

  function automatic bit status_word(input logic [31:0] word, output logic [3:0] state);
    state = word[3:0];
    return (word & 32'hFFFF_F000) == STATUS && word[11:8] == state && word[7:4] == state;
  endfunction

  // Watch for training after a fault, which marks an engine retrain
  function automatic void start_fault(input string reason, input bit retrain_seen);
    if (retrain_seen) begin
      retrains_seen = retrains_seen + 1;
      lose_link($sformatf("engine retraining (%s)", reason), 1'b1);
      return;
    end
    receive_state = RX_FAULT;
    fault_reason = reason;
    fault_words = 0;
  endfunction

  function automatic void take_flow_control(input logic [31:0] word);
    if (crc16_word(16'hFFFF, word) != flow_control_crc) begin
      start_fault("flow-control CRC", training_like(word));
      return;
    end
    commands_committed = widen(word[31:16], commands_committed);
    slots_freed = widen(word[15:0], slots_freed);
    if (!engine_counts_seen) begin
      engine_counts_seen = 1'b1;
      if (commands_committed + 1 < next_command - command_base) begin
        note($sformatf("resending from command %0d", commands_committed + 1));
        next_command = command_base + commands_committed + 1;
      end
    end
  endfunction

  function automatic void take_tlp();
    logic [15:0] crc;
    bit retrain;
    crc = 16'hFFFF;
    retrain = 1'b0;
    foreach (tlp_words[index]) begin
      crc = crc16_word(crc, tlp_words[index]);
      retrain = retrain || training_like(tlp_words[index]);
    end
    if (crc != tlp_crc) begin
      start_fault("outbound TLP CRC", retrain);
      return;
    end
    received_length.push_back(tlp_words.size());
    foreach (tlp_words[index]) received_words.push_back(tlp_words[index]);
    tlps_received = tlps_received + 1;
    if (tlp_words[0][30] && tlp_words[0][28:24] == 5'b00000) begin
      status_received = status_received + 1;
      status_entries = status_entries + 1;
      if (tlp_words.size() == 7) command_has_status[int'(tlp_words[6][15:0])] = 1'b1;
    end
  endfunction

  // Decode one doubleword after alignment
  function automatic void take_traffic_word(input logic [31:0] word);
    logic [3:0] state;
    if (flow_control_expected) begin
      flow_control_expected = 1'b0;
      take_flow_control(word);
    end else if (tlp_remaining > 0) begin
      tlp_words.push_back(word);
      tlp_remaining = tlp_remaining - 1;
      if (tlp_remaining == 0) take_tlp();
    end else if (word == TRAINING || word == MARKER) begin
      if (peer_in_traffic) start_fault("training word after link up", 1'b1);
    end else if (status_word(word, state)) begin
      if (state == 4'h0 || state == 4'h5 || state != 4'hF && peer_in_traffic)
        start_fault($sformatf("status %h after link up", state), 1'b1);
      else if (state != 4'h3 && state != 4'hF)
        start_fault($sformatf("status word %h", word), 1'b0);
    end else if (word[31:24] == 8'hFB) begin
      if (int'(word[23:16]) < 3 || int'(word[23:16]) > MAX_TLP_WORDS) begin
        start_fault($sformatf("TLP token %h", word), 1'b0);
      end else begin
        tlp_remaining = int'(word[23:16]);
        tlp_crc = word[15:0];
        tlp_words.delete();
        peer_in_traffic = 1'b1;
      end
    end else if (word[31:16] == 16'hFC01) begin
      flow_control_expected = 1'b1;
      flow_control_crc = word[15:0];
      peer_in_traffic = 1'b1;
    end else begin
      start_fault($sformatf("word %h outside a TLP", word), training_like(word));
    end
  endfunction

  // Check the training blocks, then decode
  function automatic void take_word(input logic [31:0] word);
    logic [3:0] state;
    case (receive_state)
      RX_CHECK: begin
        bit good;
        case (check_position)
          6: good = word == MARKER;
          7: good = status_word(word, state) && (state == 4'h0 || state == 4'h3 || state == 4'h5 || state == 4'hF);
          default: good = word == TRAINING;
        endcase
        if (!good) begin
          note($sformatf("training check failed on %h", word));
          restart_receiver_alignment();
          return;
        end
        if (check_position == 7) begin
          if (state == 4'h5) engine_restarted();
          peer_ready = state == 4'h3 || state == 4'hF;
          check_blocks = check_blocks + 1;
          if (check_blocks > CHECK_BLOCKS) begin
            receive_state = RX_ALIGNED;
            timing_errors_seen = deserializer.timing_errors;
            note("receiver aligned");
          end
        end
        check_position = (check_position + 1) % 8;
      end
      RX_ALIGNED: begin
        if (deserializer.timing_errors != timing_errors_seen) begin
          if (timing_error_time < 0.0) timing_error_time = $realtime;
          timing_errors_pending = timing_errors_pending + deserializer.timing_errors - timing_errors_seen;
          timing_errors_seen = deserializer.timing_errors;
        end
        if (!link_up) begin
          if (status_word(word, state) && (state == 4'h0 || state == 4'h3 || state == 4'h5 || state == 4'hF)) begin
            if (state == 4'h5) engine_restarted();
            peer_ready = state == 4'h3 || state == 4'hF;
          end else if (word != TRAINING && word != MARKER) begin
            note($sformatf("word %h before link up", word));
            restart_receiver_alignment();
            return;
          end
          if (peer_ready) begin
            link_up = 1'b1;
            link_ups = link_ups + 1;
            link_up_time = $realtime;
            peer_in_traffic = 1'b0;
            note("link up");
          end
        end else begin
          take_traffic_word(word);
        end
      end
      RX_FAULT: begin
        fault_words = fault_words + 1;
        if (training_like(word)) begin
          retrains_seen = retrains_seen + 1;
          lose_link($sformatf("engine retraining (%s)", fault_reason), 1'b1);
        end else if (fault_words >= FAULT_WINDOW_WORDS) begin
          report_error(fault_reason);
          lose_link(fault_reason, 1'b1);
        end
      end
      default: ;
    endcase
  endfunction

  // Gather bytes into doublewords, byte 31:24 first
  always begin
    #(8000);
    if (deserializer.locked && !was_locked) begin
      was_locked = 1'b1;
      assembled_bytes = 0;
      check_position = 6;
      check_blocks = 0;
      receive_state = RX_CHECK;
    end

    // A transmit reset stops the engine's forwarded clock, and the edges
    // around the stop are not the link's timing, so an edge near a sample
    // counts only once the clock has run on for the stop time after it.
    if (was_locked && deserializer.locked && $realtime - deserializer.last_sample > CLOCK_STOP_PS)
      lose_link("engine's forwarded clock stopped", 1'b1);
    if (timing_error_time >= 0.0 && deserializer.last_sample > timing_error_time + CLOCK_STOP_PS) begin
      report_error($sformatf("%0d outbound data edges near the sampling point", timing_errors_pending));
      timing_errors_pending = 0;
      timing_error_time = -1.0;
    end
    while (deserializer.words.size() > 0) begin
      assembled = {assembled[23:0], deserializer.words.pop_front()};
      assembled_bytes = assembled_bytes + 1;
      if (assembled_bytes == 4) begin
        assembled_bytes = 0;
        take_word(assembled);
      end
    end
  end

endmodule
