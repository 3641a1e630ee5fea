// Flash-side back-end model
`timescale 1ps / 1ps

module flash_model (
  input  logic        link_clock,
  input  logic [10:0] link_data,
  output logic        credit_clock,
  output logic        credit_data
);

  import link_crc::*;

  localparam logic [43:0] TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] MARKER = 44'h777_7777_7777;
  localparam logic [43:0] IDLE = 44'hBCC_CCCC_CCCC;
  localparam logic [63:0] CREDIT_TRAINING = 64'h1111_1111_1111_1111;
  localparam logic [7:0]  CREDIT_SYNC = 8'hB5;
  localparam int PAYLOAD_SYMBOLS = 745;
  localparam int PAYLOAD_BYTES = 4096;
  localparam int REALIGN_AFTER = 4;
  localparam int NUMBER_WINDOW = 2048;
  localparam int TYPE_DATA = 1;
  localparam int TYPE_ABORT = 2;
  localparam int TYPE_RESTART = 3;
  localparam real NOMINAL_UI_PS = 2000.0;
  localparam real CLOCK_STOP_PS = 20000.0;
  localparam real REFRAME_LIMIT_PS = 2000000.0;

  // Settings of the model API
  int  buffers = 16;
  bit  withhold = 1'b0;
  int  free_delay_ns = 2000;
  int  ppm = 80;
  bit  verbose = 1'b0;
  bit  allow_cut_frames = 1'b0;
  int  initial_expected = -1;
  int  initial_restarts = -1;
  int  short_runs_ns = 0;
  int  busy_buffers = 0;
  int  credit_jitter_ps = 0;
  int unsigned jitter_state = 1;

  // Faults injected on request. Data and abort frames are counted on the
  // wire from 1, replayed copies included.
  int  flip_frames[$];
  real flip_rate = 0.0;
  int  lose_starts[$];
  int  corrupt_aborts[$];
  int  lose_restarts = 0;
  int  reject_frame = 0;
  int  reject_times = 0;
  real ack_hold_start[$];
  real ack_hold_end[$];
  real drop_start[$];
  int  drop_count[$];

  // Counts
  int    errors = 0;
  string last_error = "";
  int    frames_ok = 0;
  int    aborts = 0;
  int    aborts_after_last = 0;
  int    largest_abort = 0;
  int    frames_bad_crc = 0;
  int    frames_cut = 0;
  int    data_frames_cut = 0;
  int    clock_stops = 0;
  int    data_frames = 0;
  int    data_frames_on_wire = 0;
  int    abort_frames_on_wire = 0;
  int    restart_frames_on_wire = 0;
  real   lost_times[$];
  real   replay_times[$];
  int    replay_sizes[$];
  real   restart_times[$];
  int    rejections = 0;
  int    rejected_frames = 0;
  int    duplicates = 0;
  int    replays = 0;
  int    timeout_replays = 0;
  int    restarts = 0;
  int    training_blocks = 0;
  int    retraining_blocks = 0;
  int    buffers_in_use = 0;
  int    buffers_freed = 0;
  int    free_at_restart = 0;
  int    partial_commands_discarded = 0;
  int    alignments = 0;
  bit    aligned = 1'b0;
  int    flips_done = 0;
  int    starts_lost = 0;
  int    aborts_corrupted = 0;
  int    forced_rejections = 0;
  int    messages_sent = 0;
  int    messages_dropped = 0;
  int    ack_holds_done = 0;

  initial if ($test$plusargs("flash_verbose")) verbose = 1'b1;

  function automatic void report_error(input string message);
    errors = errors + 1;
    if (errors == 1) last_error = message;
    $display("%t flash ERROR: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    if (verbose) $display("%t flash: %s", $realtime, message);
  endfunction

  // Cumulative freed count since the last restart
  function automatic int freed_count();
    return free_at_restart + buffers_freed;
  endfunction

  // Free one buffer that the flash side held for itself, and tell whether one was held
  function automatic bit release_busy_buffer();
    if (busy_buffers == 0) return 1'b0;
    busy_buffers = busy_buffers - 1;
    buffers_in_use = buffers_in_use - 1;
    buffers_freed = buffers_freed + 1;
    note($sformatf("busy buffer freed, %0d still busy", busy_buffers));
    return 1'b1;
  endfunction

  function automatic bit all_buffers_free();
    return buffers_in_use == 0;
  endfunction

  function automatic int distance(input int from, input int to);
    return (to - from) & 32'hFFF;
  endfunction

  function automatic bit listed(input int list[$], input int value);
    foreach (list[index]) if (list[index] == value) return 1'b1;
    return 1'b0;
  endfunction

  // Stop credit messages for a while
  real credit_stop_until = 0.0;

  task automatic credit_lane_loss(input int duration_ns);
    note($sformatf("credit lane stopped for %0d ns", duration_ns));
    credit_stop_until = $realtime + 1000.0 * duration_ns;
  endtask

  // Stop the forwarded credit clock for a while
  real credit_clock_stop_until = 0.0;

  task automatic credit_clock_stop(input int duration_ns);
    note($sformatf("credit clock stopped for %0d ns", duration_ns));
    credit_clock_stop_until = $realtime + 1000.0 * duration_ns;
  endtask

  // Accepted frames for the scoreboard
  int          frame_port[$];
  int          frame_cid[$];
  int          frame_unit[$];
  bit          frame_last[$];
  bit          frame_abort[$];
  logic [7:0]  frame_bytes[$];

  function automatic bit receive_frame(output int port, output int cid, output int unit, output bit last,
                                       output bit abort, output bit crc_ok,
                                       output logic [7:0] payload[4096]);
    port = 0;
    cid = 0;
    unit = 0;
    last = 1'b0;
    abort = 1'b0;
    crc_ok = 1'b0;
    for (int index = 0; index < PAYLOAD_BYTES; index++) payload[index] = 8'h00;
    if (frame_port.size() == 0) return 1'b0;
    port = frame_port.pop_front();
    cid = frame_cid.pop_front();
    unit = frame_unit.pop_front();
    last = frame_last.pop_front();
    abort = frame_abort.pop_front();
    crc_ok = 1'b1;
    if (!abort)
      for (int index = 0; index < PAYLOAD_BYTES; index++) payload[index] = frame_bytes.pop_front();
    return 1'b1;
  endfunction

  // Link state of the flash side
  int  expected = 0;
  bit  restarted = 1'b0;
  int  restart_count = 0;
  bit  restart_pending = 1'b0;
  int  restart_base = 0;
  int  last_counted_expected = -1;
  int  last_counted_replay = -1;
  int  forced_number = -1;
  int  forced_left = 0;
  longint accepted_total = 0;

  // Open commands and the unit buffers they hold
  int  command_instance[int];
  int  next_unit[int];
  int  complete_units[int];
  int  instances = 0;
  real free_time[$];
  int  free_owner[$];
  bit  owner_open[int];

  // What the engine may know, from the last credit message that left whole
  int     published_freed = 0;
  int     published_rejections = 0;
  int     published_restarts = -1;
  int     published_expected = -1;
  longint published_accepted = 0;
  longint closing_index[int];
  longint frame_index[longint];
  int     rejections_at_replay = 0;

  // Engine's numbering as seen on the wire, true content before any fault
  int  highest = 0;
  int  last_number = 0;
  int  last_replay = -1;
  int  expected_at_replay = -1;
  int  replays_in_row = 0;
  int  blocks_since_replay = 0;
  int  training_run = 0;
  bit  frame_new = 1'b0;
  logic [43:0] sent_header[int];
  logic [31:0] sent_crc[int];

  // Tell whether every frame of a command has been acknowledged in a credit message
  function automatic bit command_acknowledged(input int port, input int cid);
    int key;
    key = port * 65536 + cid;
    return closing_index.exists(key) && published_accepted >= closing_index[key];
  endfunction

  function automatic longint frame_key(input int port, input int cid, input int unit);
    return {port[15:0], cid[15:0], 21'(0), unit[10:0]};
  endfunction

  // Tell whether one data frame was accepted, and whether a credit message acknowledged it
  function automatic bit frame_accepted(input int port, input int cid, input int unit);
    return frame_index.exists(frame_key(port, cid, unit));
  endfunction

  function automatic bit frame_acknowledged(input int port, input int cid, input int unit);
    longint key;
    key = frame_key(port, cid, unit);
    return frame_index.exists(key) && published_accepted >= frame_index[key];
  endfunction

  // Check that nothing was left unsent, unaccepted or not injected
  function automatic void final_check();
    if (aligned && training_exits == 0)
      report_error("the back end never left training, so the credit lock check did not run");
    if (restarted && expected != distance(0, highest + 1))
      report_error($sformatf("the engine numbered frames up to %0d, the flash side expects %0d", highest,
                             expected));
    if (restarted && published_expected != expected)
      report_error($sformatf("the last credit message acknowledges %0d, the flash side expects %0d",
                             published_expected, expected));
    if (flips_done < flip_frames.size())
      report_error($sformatf("only %0d of %0d requested payload bit flips were made", flips_done,
                             flip_frames.size()));
    if (starts_lost < lose_starts.size())
      report_error($sformatf("only %0d of %0d requested start symbols were destroyed", starts_lost,
                             lose_starts.size()));
    if (aborts_corrupted < corrupt_aborts.size())
      report_error($sformatf("only %0d of %0d requested abort frames were corrupted", aborts_corrupted,
                             corrupt_aborts.size()));
    if (forced_rejections < reject_times)
      report_error($sformatf("only %0d of %0d requested forced rejections were made", forced_rejections,
                             reject_times));
    if (restart_frames_on_wire < lose_restarts)
      report_error($sformatf("only %0d of %0d restart frames to destroy were sent", restart_frames_on_wire,
                             lose_restarts));
    if (messages_dropped < total_drops())
      report_error($sformatf("only %0d of %0d requested credit messages were dropped", messages_dropped,
                             total_drops()));
    if (ack_holds_done < ack_hold_start.size())
      report_error($sformatf("only %0d of %0d requested acknowledgement holds took place", ack_holds_done,
                             ack_hold_start.size()));
  endfunction

  function automatic int total_drops();
    int total;
    total = 0;
    foreach (drop_count[index]) total = total + drop_count[index];
    return total;
  endfunction

  // Credit messages as sent, newest last, for the lock check. A message
  // counts as good only if the credit clock ran and the credit receiver was
  // not reset while it was sent.
  localparam int  LOCK_GOOD = 4;
  localparam int  MESSAGE_RECORD = 64;
  localparam real LOCK_LATENCY_PS = 28000.0;

  real message_last_bit[$];
  bit  message_counted[$];
  bit  receiver_reset_seen = 1'b0;
  bit  engine_training = 1'b0;
  int  training_exits = 0;
  real short_runs_until = 0.0;
  int  short_run = 0;

  // Spoiled credit messages before the last training exit, which can fail
  // taps of the credit receiver's last eye search
  bit  spoiled_since_exit = 1'b0;
  bit  spoiled_before_last_exit = 1'b0;

  function automatic void credit_receiver_reset();
    receiver_reset_seen = 1'b1;
  endfunction

  // Check that four consecutive good messages had reached the engine before
  // it left training. The symbol is taken up to one poll after it arrived,
  // so the check errs on the lenient side.
  function automatic void check_training_exit(input logic [43:0] symbol);
    real limit;
    int  newest;
    int  oldest;
    int  run;
    real margin;
    limit = $realtime - LOCK_LATENCY_PS;
    training_exits = training_exits + 1;
    spoiled_before_last_exit = spoiled_since_exit;
    spoiled_since_exit = 1'b0;

    // find the run of good messages whose last bit left before the limit
    newest = message_last_bit.size() - 1;
    while (newest >= 0 && message_last_bit[newest] > limit) newest = newest - 1;
    oldest = newest;
    while (oldest >= 0 && message_counted[oldest]) oldest = oldest - 1;
    oldest = oldest + 1;
    run = newest - oldest + 1;

    if (run < LOCK_GOOD) begin
      report_error($sformatf("back end sent %h to leave training after a run of %0d good credit messages, %0d needed",
                             symbol, run, LOCK_GOOD));
      return;
    end
    margin = limit - message_last_bit[oldest + LOCK_GOOD - 1];
    if (oldest > 0 || message_last_bit.size() < MESSAGE_RECORD) begin
      $display("%t flash: back end left training %0.1f ns after the fourth of %0d good credit messages, margin %0.1f ns",
               $realtime, (margin + LOCK_LATENCY_PS) / 1000.0, run, margin / 1000.0);
    end else begin
      $display("%t flash: back end left training after at least %0d good credit messages", $realtime, run);
    end
  endfunction

  // Resets of the engine's frame path (tx_left_clk), each followed by the
  // check of the first data or abort frame after it
  int  path_resets = 0;
  int  path_resets_cut = 0;
  int  path_resets_outstanding = 0;
  bit  path_in_reset = 1'b0;
  bit  path_check_due = 1'b0;
  int  path_cuts_before = 0;
  real path_reset_time = 0.0;

  function automatic void frame_path_reset(input bit asserted);
    path_in_reset = asserted;
    if (!asserted) return;
    path_resets = path_resets + 1;
    if (!path_check_due) path_cuts_before = data_frames_cut;
    path_check_due = 1'b1;
    path_reset_time = $realtime;
  endfunction

  // Back-end receiver
  link_deserializer #(.LANES(11)) deserializer (.clock(link_clock), .data(link_data));

  typedef enum int {FRAME_IDLE, FRAME_HEADER, FRAME_PAYLOAD, FRAME_CRC} frame_state_t;

  frame_state_t frame_state = FRAME_IDLE;
  bit           checking = 1'b0;
  int           check_position = 0;
  int           check_blocks = 0;
  bit           was_locked = 1'b0;
  int           frame_type = 0;
  int           frame_replay = 0;
  logic [43:0]  header;
  logic [43:0]  true_header;
  logic [31:0]  frame_crc;
  int           payload_index = 0;
  logic [7:0]   payload_buffer[PAYLOAD_BYTES];
  bit           spare_bits_zero = 1'b1;
  int           unknown_symbols = 0;
  bit           hidden = 1'b0;
  int           flip_position = -1;
  bit           corrupt_header = 1'b0;

  function automatic void realign(input string reason);
    note($sformatf("realigning: %s", reason));
    aligned = 1'b0;
    checking = 1'b0;
    was_locked = 1'b0;
    frame_state = FRAME_IDLE;
    unknown_symbols = 0;
    training_run = 0;
    engine_training = 1'b0;
    deserializer.restart();
  endfunction

  // Store payload symbol k at bits 44k+43:44k of the unit
  function automatic void take_payload(input logic [43:0] symbol);
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      int position;
      position = 44 * payload_index + bit_index;
      if (position < 8 * PAYLOAD_BYTES)
        payload_buffer[position / 8][position % 8] = symbol[bit_index];
      else if (symbol[bit_index])
        spare_bits_zero = 1'b0;
    end
    payload_index = payload_index + 1;
  endfunction

  // Count a rejection once per pair of expected number and replay field
  function automatic void reject(input string reason);
    rejected_frames = rejected_frames + 1;
    if (expected != last_counted_expected || frame_replay != last_counted_replay) begin
      rejections = rejections + 1;
      last_counted_expected = expected;
      last_counted_replay = frame_replay;
      note($sformatf("rejection %0d counted at %0d, replay %0d: %s", rejections, expected, frame_replay, reason));
    end else begin
      note($sformatf("rejected again at %0d, replay %0d: %s", expected, frame_replay, reason));
    end
  endfunction

  // Discard partial commands and count credit afresh
  function automatic void accept_restart();
    real kept[$];
    int kept_owner[$];
    restarts = restarts + 1;
    if (!restart_pending) restart_base = restart_count;
    restart_pending = 1'b1;
    restart_count = (restart_count + 1) % 16;
    restarted = 1'b1;
    foreach (free_time[index]) begin
      if (owner_open.exists(free_owner[index])) begin
        buffers_in_use = buffers_in_use - 1;
      end else begin
        kept.push_back(free_time[index]);
        kept_owner.push_back(free_owner[index]);
      end
    end
    free_time = kept;
    free_owner = kept_owner;
    partial_commands_discarded = partial_commands_discarded + owner_open.num();
    owner_open.delete();
    command_instance.delete();
    next_unit.delete();
    complete_units.delete();
    free_at_restart = buffers - buffers_in_use;
    buffers_freed = 0;
    published_freed = 0;
    data_frames = 0;
    expected = 1;
    highest = 0;
    last_number = 0;
    last_counted_expected = -1;
    sent_header.delete();
    sent_crc.delete();
    note($sformatf("restart %0d accepted, %0d buffers free", restarts, free_at_restart));
  endfunction

  // Take a frame that is next in sequence
  function automatic void accept(input bit abort);
    int key;
    int port;
    int cid;
    int unit;
    int sent;
    bit last;
    bit after_last;
    port = int'(header[43]);
    cid = int'(header[30:15]);
    key = port * 65536 + cid;
    expected = distance(0, expected + 1);
    accepted_total = accepted_total + 1;

    // An abort frame may follow the last unit, and then discards the whole command
    after_last = abort && !command_instance.exists(key) && complete_units.exists(key);
    if (!command_instance.exists(key) && !after_last) begin
      instances = instances + 1;
      command_instance[key] = instances;
      next_unit[key] = 0;
      owner_open[instances] = 1'b1;
      complete_units.delete(key);
    end
    if (abort) begin
      unit = int'(header[14:4]);
      last = 1'b0;
      sent = after_last ? complete_units[key] : next_unit[key];
      if (unit != sent || unit == 0)
        report_error($sformatf("abort frame of port %0d CID %h says %0d units sent, %0d were accepted", port, cid,
                               unit, sent));
      aborts = aborts + 1;
      if (after_last && published_accepted >= closing_index[key]) aborts_after_last = aborts_after_last + 1;
      if (unit > largest_abort) largest_abort = unit;
    end else begin
      unit = int'(header[13:4]);
      last = header[3];
      if (unit != next_unit[key])
        report_error($sformatf("data frame of port %0d CID %h carries unit %0d, expected unit %0d", port, cid,
                               unit, next_unit[key]));
      if (buffers_in_use >= buffers)
        report_error($sformatf("data frame of port %0d CID %h finds all %0d buffers in use", port, cid, buffers));
      next_unit[key] = next_unit[key] + 1;
      buffers_in_use = buffers_in_use + 1;
      free_time.push_back($realtime + 1000.0 * free_delay_ns * (0.5 + ($urandom % 1001) / 1000.0));
      free_owner.push_back(command_instance[key]);
      frames_ok = frames_ok + 1;
      for (int index = 0; index < PAYLOAD_BYTES; index++) frame_bytes.push_back(payload_buffer[index]);
    end
    frame_index[frame_key(port, cid, abort ? 2047 : unit)] = accepted_total;
    if (after_last) begin
      complete_units.delete(key);
      closing_index[key] = accepted_total;
    end else if (abort || last) begin
      if (last) complete_units[key] = next_unit[key];
      owner_open.delete(command_instance[key]);
      command_instance.delete(key);
      next_unit.delete(key);
      closing_index[key] = accepted_total;
    end
    frame_port.push_back(port);
    frame_cid.push_back(cid);
    frame_unit.push_back(unit);
    frame_last.push_back(last);
    frame_abort.push_back(abort);
    note($sformatf("accepted %s %0d, port %0d CID %h unit %0d last %0d", abort ? "abort" : "data",
                   header[42:31], port, cid, unit, last));
  endfunction

  // A frame that is not acknowledged in a credit message that left before
  // this frame started cannot have been acknowledged when the frame path
  // left reset, so a replay must go first.
  function automatic void check_after_path_reset(input int number);
    int oldest;
    if (!path_check_due || path_in_reset || !restarted) return;
    path_check_due = 1'b0;
    if (data_frames_cut != path_cuts_before) path_resets_cut = path_resets_cut + 1;
    oldest = published_expected;
    if (oldest == distance(0, highest + 1)) return;
    path_resets_outstanding = path_resets_outstanding + 1;
    if (frame_replay == last_replay)
      report_error($sformatf("frame %0d is the first frame after the tx_left_clk reset at %0.3f us and is not a replay (replay field %0d unchanged), while %s unacknowledged",
                             number, path_reset_time / 1.0e6, frame_replay,
                             oldest == highest ? $sformatf("frame %0d was", oldest)
                                               : $sformatf("frames %0d to %0d were", oldest, highest)));
  endfunction

  // Check the engine's numbering and replay rules on the frame as sent
  function automatic void check_sequence(input int number, input bit abort);
    int gap;
    check_after_path_reset(number);

    // first frame of a replay
    if (frame_replay != last_replay) begin
      replays = replays + 1;
      replay_times.push_back($realtime);
      replay_sizes.push_back(0);
      replays_in_row = expected == expected_at_replay ? replays_in_row + 1 : 1;
      if (replays_in_row == 5 && blocks_since_replay < 2)
        report_error($sformatf("fifth replay without progress at %0d after %0d training blocks, expected 2",
                               expected, blocks_since_replay));
      if (published_rejections != rejections_at_replay) rejections_at_replay = published_rejections;
      else timeout_replays = timeout_replays + 1;
      gap = distance(expected, number);
      if (gap != 0 && gap < NUMBER_WINDOW)
        report_error($sformatf("replay %0d starts at frame %0d, after the oldest unaccepted frame %0d",
                               frame_replay, number, expected));
      note($sformatf("replay %0d starts at frame %0d, %0d in a row", frame_replay, number, replays_in_row));
      expected_at_replay = expected;
      blocks_since_replay = 0;
    end else if (number != distance(0, last_number + 1)) begin
      report_error($sformatf("frame %0d follows frame %0d within replay %0d", number, last_number,
                             frame_replay));
    end
    last_replay = frame_replay;
    last_number = number;

    // new frame or a copy of one
    gap = distance(highest, number);
    frame_new = gap == 1;
    if (!frame_new && replays > 0) replay_sizes[replays - 1] = replay_sizes[replays - 1] + 1;
    if (gap == 1) begin
      highest = number;
      sent_header[number] = true_header;
      if (!abort) begin
        data_frames = data_frames + 1;
        if (data_frames > published_freed)
          report_error($sformatf("new data frame %0d is data frame %0d against a freed count of %0d", number,
                                 data_frames, published_freed));
      end
    end else if (gap != 0 && gap < NUMBER_WINDOW) begin
      report_error($sformatf("frame %0d skips ahead of the last new frame %0d", number, highest));
    end else if (sent_header.exists(number) && sent_header[number] != true_header) begin
      report_error($sformatf("replayed frame %0d has header %h, first sent as %h", number, true_header,
                             sent_header[number]));
    end
  endfunction

  // Act on a whole frame
  function automatic void finish_frame(input logic [43:0] symbol);
    bit crc_ok;
    int number;
    int gap;
    crc_ok = symbol[43:32] == 12'h000 && symbol[31:0] == frame_crc;
    number = int'(true_header[42:31]);
    frame_state = FRAME_IDLE;

    // restart frame
    if (frame_type == TYPE_RESTART && hidden) return;
    if (frame_type == TYPE_RESTART) begin
      if (true_header != 44'h0) report_error($sformatf("restart frame header %h is not zero", true_header));
      if (!crc_ok) begin
        frames_bad_crc = frames_bad_crc + 1;
        report_error("restart frame failed its CRC-32");
        return;
      end
      last_replay = frame_replay;
      accept_restart();
      return;
    end

    if (hidden) return;

    // data or abort frame as the engine sent it
    if (frame_new) sent_crc.delete(number);
    if (!corrupt_header && flip_position < 0 && !crc_ok && allow_cut_frames) begin
      frames_cut = frames_cut + 1;
      note($sformatf("frame %0d failed its CRC-32 while the engine's frame path was reset", number));
    end else if (!corrupt_header && flip_position < 0 && !crc_ok) begin
      frames_bad_crc = frames_bad_crc + 1;
      report_error($sformatf("frame %0d failed its CRC-32 without an injected fault", number));
    end else if (!sent_crc.exists(number)) begin
      sent_crc[number] = symbol[31:0];
    end else if (sent_crc[number] != symbol[31:0]) begin
      report_error($sformatf("replayed frame %0d has CRC %h, first sent with %h", number, symbol[31:0],
                             sent_crc[number]));
    end
    if (crc_ok && (frame_type == TYPE_DATA ? header[14] != 1'b0 || header[2:0] != 3'b000 : header[3:0] != 4'h0))
      report_error($sformatf("frame header %h has reserved bits set", header));
    if (crc_ok && frame_type == TYPE_DATA && !spare_bits_zero)
      report_error("frame payload spare bits are not zero");

    // acceptance
    gap = distance(expected, number);
    if (!crc_ok) begin
      reject("bad CRC");
    end else if (gap == 0 && forced_number == number && forced_left > 0) begin
      forced_left = forced_left - 1;
      forced_rejections = forced_rejections + 1;
      reject("forced");
    end else if (gap == 0) begin
      accept(frame_type == TYPE_ABORT);
    end else if (gap >= NUMBER_WINDOW) begin
      duplicates = duplicates + 1;
      note($sformatf("duplicate %0d discarded, expecting %0d", number, expected));
    end else begin
      reject($sformatf("frame %0d ahead of %0d", number, expected));
    end
  endfunction

  // Decide the faults of a frame at its start. A frame whose start symbol is
  // destroyed is still read, for the checks on the engine, but never acted on.
  function automatic bit start_frame(input logic [43:0] symbol);
    frame_type = int'(symbol[35:32]);
    frame_replay = int'(symbol[31:28]);
    flip_position = -1;
    corrupt_header = 1'b0;
    hidden = 1'b0;
    if (frame_type == TYPE_RESTART) begin
      restart_frames_on_wire = restart_frames_on_wire + 1;
      restart_times.push_back($realtime);
      if (restart_frames_on_wire <= lose_restarts) begin
        lost_times.push_back($realtime);
        note($sformatf("start symbol of restart frame %0d destroyed", restart_frames_on_wire));
        return 1'b0;
      end
    end else if (frame_type == TYPE_DATA) begin
      data_frames_on_wire = data_frames_on_wire + 1;
      if (listed(lose_starts, data_frames_on_wire)) begin
        lost_times.push_back($realtime);
        starts_lost = starts_lost + 1;
        note($sformatf("start symbol of data frame %0d on the wire destroyed", data_frames_on_wire));
        return 1'b0;
      end
      if (listed(flip_frames, data_frames_on_wire) || flip_rate > 0.0 && ($urandom % 1000000) < flip_rate * 1.0e6)
        flip_position = int'($urandom % (8 * PAYLOAD_BYTES));
    end else if (frame_type == TYPE_ABORT) begin
      abort_frames_on_wire = abort_frames_on_wire + 1;
      if (listed(corrupt_aborts, abort_frames_on_wire)) corrupt_header = 1'b1;
    end
    return 1'b1;
  endfunction

  // Take the header, check the engine's rules and note any forced rejection
  function automatic void take_header(input logic [43:0] symbol);
    int number;
    true_header = symbol;
    header = corrupt_header ? symbol ^ 44'h1 : symbol;
    number = int'(symbol[42:31]);
    if (corrupt_header) begin
      aborts_corrupted = aborts_corrupted + 1;
      note($sformatf("header of abort frame %0d corrupted", number));
    end
    if (frame_type != TYPE_RESTART) begin
      if (!restarted) report_error($sformatf("frame %0d sent before any restart frame", number));
      else if (restart_pending) report_error($sformatf("frame %0d sent before the restart count advanced", number));
      check_sequence(number, frame_type == TYPE_ABORT);
      if (frame_type == TYPE_DATA && reject_times > 0 && data_frames_on_wire == reject_frame) begin
        forced_number = number;
        forced_left = reject_times;
      end
    end
    frame_crc = crc32_symbol(32'hFFFF_FFFF, header);
    payload_index = 0;
    spare_bits_zero = 1'b1;
    frame_state = frame_type == TYPE_DATA ? FRAME_PAYLOAD : FRAME_CRC;
  endfunction

  // Count training blocks outside frames
  function automatic void take_training(input logic [43:0] symbol);
    if (symbol == TRAINING) begin
      training_run = training_run + 1;
    end else if (symbol == MARKER) begin
      if (training_run >= 6) begin
        training_blocks = training_blocks + 1;
        engine_training = 1'b1;
        blocks_since_replay = blocks_since_replay + 1;
        if (restarted) retraining_blocks = retraining_blocks + 1;
      end
      training_run = 0;
    end else begin
      training_run = 0;
    end
  endfunction

  // Decode one symbol
  function automatic void take_symbol(input logic [43:0] symbol);
    if (checking) begin
      if (symbol != (check_position == 6 ? MARKER : TRAINING)) begin
        realign($sformatf("training check failed on %h", symbol));
        return;
      end
      if (check_position == 6) check_blocks = check_blocks + 1;
      if (check_position == 6 && check_blocks > 1) begin
        checking = 1'b0;
        aligned = 1'b1;
        engine_training = 1'b1;
        alignments = alignments + 1;
        if (alignments == 1) short_runs_until = $realtime + 1000.0 * short_runs_ns;
        note("receiver aligned");
      end
      check_position = (check_position + 1) % 7;
      return;
    end

    // A training symbol inside a frame means the frame was cut.
    if ((symbol == TRAINING || symbol == MARKER) && frame_state inside {FRAME_HEADER, FRAME_PAYLOAD, FRAME_CRC}) begin
      frames_cut = frames_cut + 1;
      if (frame_type == TYPE_DATA) data_frames_cut = data_frames_cut + 1;
      if (!allow_cut_frames) report_error($sformatf("frame cut by a training symbol in state %s", frame_state.name()));
      if (!hidden) reject("cut by training");
      frame_state = FRAME_IDLE;
    end

    case (frame_state)
      FRAME_IDLE: begin
        take_training(symbol);
        if (engine_training && (symbol == IDLE || symbol[43:36] == 8'hFB)) begin
          engine_training = 1'b0;
          check_training_exit(symbol);
        end
        if (symbol == IDLE || symbol == TRAINING || symbol == MARKER) begin
          unknown_symbols = 0;
        end else if (symbol[43:36] == 8'hFB && symbol[27:0] == 28'h0 && symbol[35:32] inside {4'h1, 4'h2, 4'h3}) begin
          unknown_symbols = 0;
          hidden = !start_frame(symbol);
          frame_state = FRAME_HEADER;
        end else begin
          if (!allow_cut_frames) report_error($sformatf("symbol %h outside a frame", symbol));
          unknown_symbols = unknown_symbols + 1;
          if (unknown_symbols >= REALIGN_AFTER) realign("unknown symbols");
        end
      end
      FRAME_HEADER: take_header(symbol);
      FRAME_PAYLOAD: begin
        logic [43:0] received;
        received = symbol;
        if (flip_position >= 0 && flip_position / 44 == payload_index) begin
          received[flip_position % 44] = ~received[flip_position % 44];
          flips_done = flips_done + 1;
          note($sformatf("payload bit %0d of frame %0d flipped", flip_position, header[42:31]));
        end
        frame_crc = crc32_symbol(frame_crc, received);
        take_payload(received);
        if (payload_index == PAYLOAD_SYMBOLS) frame_state = FRAME_CRC;
      end
      FRAME_CRC: finish_frame(symbol);
      default: ;
    endcase
  endfunction

  // A stopped forwarded clock cuts the frame on the wire. The lanes keep
  // their deskew, so the word phase is taken again from the next lane
  // marker, and the credit lane keeps sending messages meanwhile.
  real reframe_start = 0.0;

  function automatic void clock_stopped();
    clock_stops = clock_stops + 1;
    if (!aligned) begin
      realign("forwarded clock stopped");
      return;
    end
    if (frame_state != FRAME_IDLE) begin
      frames_cut = frames_cut + 1;
      if (frame_type == TYPE_DATA) data_frames_cut = data_frames_cut + 1;
      if (!allow_cut_frames) report_error($sformatf("frame cut by a forwarded clock stop in state %s", frame_state.name()));
      if (!hidden) reject("cut by a clock stop");
      frame_state = FRAME_IDLE;
    end
    training_run = 0;
    unknown_symbols = 0;
    reframe_start = $realtime;
    deserializer.reframe();
    note("forwarded clock stopped, framing again on the next lane marker");
  endfunction

  always begin
    #(8000);
    if (deserializer.locked && !was_locked) begin
      was_locked = 1'b1;
      checking = 1'b1;
      check_position = 6;
      check_blocks = 0;
    end
    while (deserializer.words.size() > 0) take_symbol(deserializer.words.pop_front());
    if (was_locked && deserializer.locked && $realtime - deserializer.last_sample > CLOCK_STOP_PS) clock_stopped();
    else if (deserializer.reframing && $realtime - reframe_start > REFRAME_LIMIT_PS)
      realign("no lane marker after the forwarded clock stopped");
  end

  // Free unit buffers after their delay
  always begin
    #(8000);
    if (!withhold) begin
      for (int index = free_time.size() - 1; index >= 0; index--) begin
        if (free_time[index] <= $realtime) begin
          free_time.delete(index);
          free_owner.delete(index);
          buffers_in_use = buffers_in_use - 1;
          buffers_freed = buffers_freed + 1;
        end
      end
    end
  end

  // Give the acknowledgement that the engine may see now
  int     held_expected = 0;
  longint held_accepted = 0;
  int     hold_index = -1;

  function automatic void acknowledgement(output int ack, output longint covered);
    int active;
    active = -1;
    foreach (ack_hold_start[index])
      if ($realtime >= ack_hold_start[index] && $realtime < ack_hold_end[index]) active = index;
    if (active < 0) begin
      hold_index = -1;
      ack = expected;
      covered = accepted_total;
      return;
    end
    if (active != hold_index) begin
      hold_index = active;
      held_expected = expected;
      held_accepted = accepted_total;
      ack_holds_done = ack_holds_done + 1;
      note($sformatf("acknowledgement held at %0d", expected));
    end
    ack = held_expected;
    covered = held_accepted;
  endfunction

  // Tell whether a requested drop covers the next message
  int drop_left = 0;
  int drop_taken = -1;

  function automatic bit drop_message();
    foreach (drop_start[index])
      if (index > drop_taken && $realtime >= drop_start[index]) begin
        drop_taken = index;
        drop_left = drop_left + drop_count[index];
      end
    if (drop_left == 0) return 1'b0;
    drop_left = drop_left - 1;
    messages_dropped = messages_dropped + 1;
    return 1'b1;
  endfunction

  // Credit lane from the flash board's own clock
  logic        clock_line = 1'b0;
  logic        data_line = 1'b0;
  real         edge_time;
  logic [63:0] message;
  bit          message_good;
  int          ack;
  longint      covered;
  int          freed;
  int          message_restarts;
  bit          clock_ran;

  function automatic logic [7:0] message_crc(input logic [47:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 47; index >= 0; index--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ fields[index]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  /* verilator lint_off ZERODLY */
  initial begin
    edge_time = 1500.0;
    #1;
    expected = initial_expected >= 0 ? initial_expected % 4096 : int'($urandom % 4096);
    restart_count = initial_restarts >= 0 ? initial_restarts % 16 : int'($urandom % 16);
    buffers_in_use = busy_buffers;
    free_at_restart = buffers - busy_buffers;
    forever begin
      message_good = 1'b0;
      acknowledgement(ack, covered);
      freed = freed_count();
      message_restarts = restart_count;
      if ($realtime < credit_stop_until) begin
        message = 64'h0;
      end else if (!aligned) begin
        message = CREDIT_TRAINING;
      end else begin
        message[63:8] = {CREDIT_SYNC, 16'(freed), 12'(ack), 8'(rejections), 4'(restart_count), 8'h00};
        message[7:0] = message_crc(message[55:8]);
        message_good = 1'b1;
        // Spoil every fourth message for a while after the first alignment,
        // so that only a receiver locking early can lock then.
        if ($realtime >= short_runs_until) begin
          short_run = 0;
        end else if (short_run == LOCK_GOOD - 1) begin
          message[7:0] = ~message[7:0];
          message_good = 1'b0;
          spoiled_since_exit = 1'b1;
          short_run = 0;
        end else begin
          short_run = short_run + 1;
        end
        if (message_good && drop_message()) begin
          message[7:0] = ~message[7:0];
          message_good = 1'b0;
          spoiled_since_exit = 1'b1;
          note("credit message dropped");
        end
      end
      clock_ran = 1'b1;
      for (int slot = 63; slot >= 0; slot--) begin
        #(edge_time - $realtime);
        if ($realtime >= credit_clock_stop_until) clock_line = ~clock_line;
        else clock_ran = 1'b0;
        data_line = message[slot];
        edge_time = edge_time + NOMINAL_UI_PS / (1.0 + ppm * 1.0e-6);
      end

      // record the message for the lock check
      message_last_bit.push_back(edge_time - NOMINAL_UI_PS / (1.0 + ppm * 1.0e-6));
      message_counted.push_back(message_good && clock_ran && !receiver_reset_seen);
      receiver_reset_seen = 1'b0;
      if (message_last_bit.size() > MESSAGE_RECORD) begin
        void'(message_last_bit.pop_front());
        void'(message_counted.pop_front());
      end

      // publish what the engine can now know
      if (message_good) begin
        messages_sent = messages_sent + 1;
        if (restart_pending && message_restarts != restart_base) restart_pending = 1'b0;
        published_restarts = message_restarts;
        if (message_restarts == restart_count) published_freed = freed;
        published_expected = ack;
        published_accepted = covered;
        published_rejections = rejections % 256;
      end
    end
  end

  /* verilator lint_on ZERODLY */

  // Credit lane jitter
  //
  // The credit lane takes the bridge lanes' jitter: each edge is shifted by
  // +/-(bound - 10 ps), the sign drawn at random, plus an even draw from
  // -10 to +10 ps, and the credit clock is delayed by the bound so that no
  // delay goes negative. The lane keeps no skew.

  logic delayed_clock = 1'b0;
  logic delayed_data = 1'b0;

  `include "edge_jitter.svh"

  /* verilator lint_off ZERODLY */
  task automatic place_clock_edge(input logic value, input int delay);
    #(delay);
    delayed_clock = value;
  endtask

  task automatic place_data_edge(input logic value, input int delay);
    #(delay);
    delayed_data = value;
  endtask

  always @(clock_line) begin
    logic value;
    value = clock_line;
    if (credit_jitter_ps == 0) delayed_clock = value;
    else
      fork
        place_clock_edge(value, credit_jitter_ps);
      join_none
  end

  always @(data_line) begin
    logic value;
    int   delay;
    value = data_line;
    delay = credit_jitter_ps + next_jitter_ps(credit_jitter_ps);
    if (delay == 0) delayed_data = value;
    else
      fork
        place_data_edge(value, delay);
      join_none
  end
  /* verilator lint_on ZERODLY */

  assign credit_clock = delayed_clock;
  assign credit_data = delayed_data;

endmodule
