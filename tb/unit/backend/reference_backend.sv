// Reference back end
`timescale 1ps / 1ps

module reference_backend (
  input  logic            core_clk,
  output logic            backend_tx_clock,
  output logic [10:0]     backend_tx_data,
  input  logic            backend_credit_clock,
  input  logic            backend_credit_data,
  output logic [1:0]      slot_release_valid,
  output logic [1:0][2:0] slot_release_index
);

  import link_crc::*;

  localparam logic [43:0] TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] MARKER = 44'h777_7777_7777;
  localparam logic [43:0] IDLE = 44'hBCC_CCCC_CCCC;
  localparam real ACK_TIMEOUT_PS = 1600 * 20000.0;
  localparam real MESSAGE_PS = 64 * 2000.0;

  // Faults planted by the self-test of the replay testbench
  bit plant_newest_first = 1'b0;
  bit plant_timer_runs_unlocked = 1'b0;
  bit plant_credit_on_replay = 1'b0;
  bit plant_no_training = 1'b0;
  bit plant_early_release = 1'b0;
  bit plant_no_restart_resend = 1'b0;

  // Units handed over and frames kept until acknowledged
  typedef struct {
    int  port;
    int  slot;
    int  command;
    int  cid;
    int  unit;
    bit  last;
    bit  abort;
    int  number;
  } frame_t;

  frame_t          queued [2][$];
  logic [127:0]    payload [2][8][256];
  frame_t          kept [$];
  int              sent_of_command [2][int];
  int              acknowledged_units [2][$];
  int              acknowledged_aborts [2][$];
  int              cid_of_command [2][int];
  int              release_queue [2][$];

  function automatic void take_unit(input int port, input int slot, input int command, input int cid,
                                    input int unit, input bit last, input logic [127:0] beats [256]);
    frame_t frame;
    frame = '{port: port, slot: slot, command: command, cid: cid, unit: unit, last: last, abort: 1'b0, number: 0};
    for (int beat = 0; beat < 256; beat++) payload[port][slot][beat] = beats[beat];
    queued[port].push_back(frame);
  endfunction

  // Withdraw a command: drop its queued units and send an abort if one left
  function automatic bit withdraw(input int port, input int command);
    frame_t frame;
    frame_t keep [$];
    int cid;
    int sent;
    cid = -1;
    foreach (queued[port][index])
      if (queued[port][index].command == command) begin
        release_queue[port].push_back(queued[port][index].slot);
        cid = queued[port][index].cid;
      end else begin
        keep.push_back(queued[port][index]);
      end
    queued[port] = keep;
    sent = sent_of_command[port].exists(command) ? sent_of_command[port][command] : 0;
    if (sent == 0) return 1'b0;
    cid = cid_of_command[port][command];
    frame = '{port: port, slot: 0, command: command, cid: cid, unit: sent, last: 1'b0, abort: 1'b1, number: 0};
    aborts.push_back(frame);
    sent_of_command[port].delete(command);
    return 1'b1;
  endfunction

  frame_t aborts [$];

  // Credit lane receiver
  logic [63:0] shift = '0;
  int          good_in_row = 0;
  bit          locked = 1'b0;
  real         last_good = 0.0;
  int          freed = 0;
  int          ack = 0;
  int          rejections = 0;
  int          restarts = 0;
  int          message_count = 0;

  always @(backend_credit_clock) begin
    #(1000);
    shift = {shift[62:0], backend_credit_data};
    if (shift[63:56] == 8'hB5 && shift[15:8] == 8'h00 && message_crc(shift[55:8]) == shift[7:0]) begin
      freed = int'(shift[55:40]);
      ack = int'(shift[39:28]);
      rejections = int'(shift[27:20]);
      restarts = int'(shift[19:16]);
      last_good = $realtime;
      message_count = message_count + 1;
      if (good_in_row < 4) good_in_row = good_in_row + 1;
      if (good_in_row == 4) locked = 1'b1;
      if (locked) take_message();
    end
  end

  always begin
    #(100000);
    if (locked && $realtime - last_good > 16 * MESSAGE_PS) begin
      locked = 1'b0;
      good_in_row = 0;
    end
  end

  function automatic logic [7:0] message_crc(input logic [47:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 47; index >= 0; index--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ fields[index]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // Engine state
  bit  restarted = 1'b0;
  int  restart_noted = -1;
  int  next_number = 1;
  int  new_data_frames = 0;
  int  last_ack = -1;
  int  last_rejections = -1;
  bit  replay_queued = 1'b0;
  int  replay_field = 0;
  int  replays_without_progress = 0;
  real timer_start = 0.0;
  real timer_held = 0.0;
  bit  timer_holding = 1'b0;
  int  turn = 0;

  function automatic void take_message();
    frame_t keep [$];
    if (!restarted) begin
      if (restart_noted >= 0 && restarts != restart_noted) begin
        restarted = 1'b1;
        new_data_frames = 0;
        last_ack = ack;
        last_rejections = rejections;
        timer_start = $realtime;
      end
      return;
    end
    if (ack != last_ack) begin
      foreach (kept[index])
        if (((ack - kept[index].number) & 32'hFFF) != 0 && ((ack - kept[index].number) & 32'hFFF) < 2048) begin
          if (!kept[index].abort && !plant_early_release) release_queue[kept[index].port].push_back(kept[index].slot);
          if (kept[index].abort) acknowledged_aborts[kept[index].port].push_back(kept[index].command);
          else acknowledged_units[kept[index].port].push_back(kept[index].command);
        end else begin
          keep.push_back(kept[index]);
        end
      kept = keep;
      last_ack = ack;
      timer_start = $realtime;
      replays_without_progress = 0;
    end
    if (rejections != last_rejections) begin
      last_rejections = rejections;
      if (kept.size() > 0) replay_queued = 1'b1;
    end
  endfunction

  // Release slots in core clocks
  always @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      slot_release_valid[port] <= release_queue[port].size() > 0;
      if (release_queue[port].size() > 0) slot_release_index[port] <= 3'(release_queue[port].pop_front());
    end
  end

  initial slot_release_valid = '0;

  // Serializer
  logic clock_line = 1'b0;
  logic [10:0] data_line = '0;

  task automatic send_symbol(input logic [43:0] symbol);
    for (int slot = 0; slot < 4; slot++) begin
      clock_line = ~clock_line;
      for (int lane = 0; lane < 11; lane++) data_line[lane] = symbol[4 * lane + 3 - slot];
      #(2000);
    end
  endtask

  task automatic send_training_block();
    for (int position = 0; position < 7; position++) send_symbol(position == 6 ? MARKER : TRAINING);
  endtask

  task automatic send_frame(input frame_t frame, input int frame_type);
    logic [43:0]    header;
    logic [31:0]    crc;
    logic [32779:0] vector;
    if (frame_type == 3) header = 44'h0;
    else if (frame.abort) header = {1'(frame.port), 12'(frame.number), 16'(frame.cid), 11'(frame.unit), 4'h0};
    else header = {1'(frame.port), 12'(frame.number), 16'(frame.cid), 1'b0, 10'(frame.unit), frame.last, 3'b000};
    send_symbol({8'hFB, 4'(frame_type), 4'(replay_field), 28'h0});
    send_symbol(header);
    crc = crc32_symbol(32'hFFFF_FFFF, header);
    if (frame_type == 1) begin
      for (int beat = 0; beat < 256; beat++) vector[128 * beat +: 128] = payload[frame.port][frame.slot][beat];
      vector[32779:32768] = '0;
      for (int index = 0; index < 745; index++) begin
        send_symbol(vector[44 * index +: 44]);
        crc = crc32_symbol(crc, vector[44 * index +: 44]);
      end
    end
    send_symbol({12'h000, crc});
  endtask

  function automatic real timer();
    return timer_holding ? timer_held : $realtime - timer_start;
  endfunction

  function automatic void hold_timer(input bit hold);
    if (hold && !timer_holding) timer_held = $realtime - timer_start;
    if (!hold && timer_holding) timer_start = $realtime - timer_held;
    timer_holding = hold;
  endfunction

  // Transmitter
  initial begin
    frame_t frame;
    frame_t snapshot [$];
    real    restart_sent;
    #(1000);
    forever begin
      // train until the credit lane locks
      if (!locked) begin
        if (!plant_timer_runs_unlocked) hold_timer(1'b1);
        send_training_block();
        continue;
      end
      hold_timer(replay_queued);

      // restart handshake
      if (!restarted) begin
        if (restart_noted < 0 || (!plant_no_restart_resend && $realtime - restart_sent >= ACK_TIMEOUT_PS)) begin
          if (restart_noted < 0) restart_noted = restarts;
          restart_sent = $realtime;
          send_frame(frame, 3);
        end else begin
          send_symbol(IDLE);
        end
        continue;
      end

      // timeout
      if (kept.size() > 0 && !replay_queued && timer() >= ACK_TIMEOUT_PS) replay_queued = 1'b1;

      // replay every kept frame
      if (replay_queued && kept.size() > 0) begin
        if (replays_without_progress == 4) begin
          if (!plant_no_training) repeat (2) send_training_block();
          replays_without_progress = 0;
        end
        replays_without_progress = replays_without_progress + 1;
        replay_field = (replay_field + 1) % 16;
        replay_queued = 1'b0;
        timer_start = $realtime;
        hold_timer(1'b1);
        snapshot = kept;
        if (plant_newest_first) snapshot.reverse();
        foreach (snapshot[index]) begin
          send_frame(snapshot[index], snapshot[index].abort ? 2 : 1);
          if (plant_credit_on_replay && !snapshot[index].abort) new_data_frames = new_data_frames + 1;
        end
        hold_timer(1'b0);
        timer_start = $realtime;
        continue;
      end
      replay_queued = 1'b0;

      // new abort frame, then new data frames in turn
      if (aborts.size() > 0) begin
        frame = aborts.pop_front();
        frame.number = next_number;
        next_number = (next_number + 1) % 4096;
        if (kept.size() == 0) timer_start = $realtime;
        kept.push_back(frame);
        send_frame(frame, 2);
        continue;
      end
      if (freed - new_data_frames > 0 && (queued[0].size() > 0 || queued[1].size() > 0)) begin
        if (queued[turn].size() == 0) turn = 1 - turn;
        frame = queued[turn].pop_front();
        turn = 1 - turn;
        frame.number = next_number;
        next_number = (next_number + 1) % 4096;
        new_data_frames = new_data_frames + 1;
        if (!sent_of_command[frame.port].exists(frame.command) || frame.unit == 0)
          sent_of_command[frame.port][frame.command] = 0;
        sent_of_command[frame.port][frame.command] = sent_of_command[frame.port][frame.command] + 1;
        cid_of_command[frame.port][frame.command] = frame.cid;
        if (kept.size() == 0) timer_start = $realtime;
        kept.push_back(frame);
        if (plant_early_release) release_queue[frame.port].push_back(frame.slot);
        send_frame(frame, 1);
        continue;
      end
      send_symbol(IDLE);
    end
  end

  assign backend_tx_clock = clock_line;
  assign backend_tx_data = data_line;

endmodule
