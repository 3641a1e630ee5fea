// Flash model loopback test
`timescale 1ps / 1ps

module flash_loop_test;

  import link_crc::*;

  localparam logic [43:0] TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] MARKER = 44'h777_7777_7777;
  localparam logic [43:0] IDLE = 44'hBCC_CCCC_CCCC;
  localparam longint US = 1000000;

  `include "unit_harness.svh"

  logic        link_clock = 1'b0;
  logic [10:0] link_data = '0;
  wire         credit_clock, credit_data;

  flash_model flash (
    .link_clock(link_clock), .link_data(link_data),
    .credit_clock(credit_clock), .credit_data(credit_data)
  );

  // Reference credit receiver, written from the message format
  logic [63:0] credit_shift = '0;
  int          good_messages = 0;
  int          bad_messages = 0;
  int          bits_since_good = -1;
  int          freed = -1;
  int          ack = -1;
  int          rejections = -1;
  int          restarts = -1;

  function automatic logic [7:0] reference_crc8(input logic [47:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int index = 47; index >= 0; index--) begin
      logic feedback;
      feedback = crc[7] ^ fields[index];
      crc = crc << 1;
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  always @(credit_clock) begin
    #(1000);
    credit_shift = {credit_shift[62:0], credit_data};
    if (bits_since_good >= 0) bits_since_good = bits_since_good + 1;
    if (credit_shift[63:56] == 8'hB5 && credit_shift[15:8] == 8'h00
        && reference_crc8(credit_shift[55:8]) == credit_shift[7:0]) begin
      good_messages = good_messages + 1;
      bits_since_good = 0;
      freed = int'(credit_shift[55:40]);
      ack = int'(credit_shift[39:28]);
      rejections = int'(credit_shift[27:20]);
      restarts = int'(credit_shift[19:16]);
    end else if (bits_since_good > 0 && bits_since_good % 64 == 0) begin
      bad_messages = bad_messages + 1;
    end
  end

  // Reference back-end transmitter
  logic [43:0] symbols[$];
  bit          training = 1'b1;
  int          block_position = 0;

  initial begin
    logic [43:0] symbol;
    #(2000);
    forever begin
      if (symbols.size() > 0) symbol = symbols.pop_front();
      else if (training) begin
        symbol = block_position == 6 ? MARKER : TRAINING;
        block_position = (block_position + 1) % 7;
      end else symbol = IDLE;
      for (int slot = 0; slot < 4; slot++) begin
        link_clock = ~link_clock;
        for (int lane = 0; lane < 11; lane++) link_data[lane] = symbol[4 * lane + 3 - slot];
        #(2000);
      end
    end
  end

  logic [7:0] sent_payload[4096];
  int         replay = 0;

  task automatic send_data(input int number, input bit port, input int cid, input int unit, input bit last,
                           input bit corrupt = 1'b0);
    logic [43:0]    header;
    logic [31:0]    crc;
    logic [32779:0] vector;
    header = {port, 12'(number), 16'(cid), 1'b0, 10'(unit), last, 3'b000};
    symbols.push_back({8'hFB, 4'h1, 4'(replay), 28'h0});
    symbols.push_back(header);
    crc = crc32_symbol(32'hFFFF_FFFF, header);
    for (int index = 32768; index < 32780; index++) vector[index] = 1'b0;
    for (int index = 0; index < 4096; index++) begin
      sent_payload[index] = 8'(number * 7 + cid + unit * 13 + index * 31 + (index >> 8));
      vector[8 * index +: 8] = sent_payload[index];
    end
    for (int symbol_index = 0; symbol_index < 745; symbol_index++) begin
      symbols.push_back(vector[44 * symbol_index +: 44]);
      crc = crc32_symbol(crc, vector[44 * symbol_index +: 44]);
    end
    symbols.push_back({12'h000, corrupt ? ~crc : crc});
  endtask

  task automatic send_short(input int frame_type, input int number, input bit port, input int cid,
                            input int units, input bit corrupt = 1'b0);
    logic [43:0] header;
    logic [31:0] crc;
    header = frame_type == 3 ? 44'h0 : {port, 12'(number), 16'(cid), 11'(units), 4'h0};
    crc = crc32_symbol(32'hFFFF_FFFF, header);
    symbols.push_back({8'hFB, 4'(frame_type), 4'(replay), 28'h0});
    symbols.push_back(header);
    symbols.push_back({12'h000, corrupt ? ~crc : crc});
  endtask

  task automatic send_training_blocks(input int count);
    for (int block = 0; block < count; block++)
      for (int position = 0; position < 7; position++) symbols.push_back(position == 6 ? MARKER : TRAINING);
  endtask

  // Wait until the frames have gone and a credit message has followed
  /* verilator lint_off ZERODLY */
  task automatic settle(input int microseconds = 2);
    while (symbols.size() > 0) #(100000);
    #(longint'(microseconds) * US);
  endtask
  /* verilator lint_on ZERODLY */

  // Fail a run that stops making progress
  initial begin
    #(longint'(2000) * US);
    abandon_test("FAIL flash_loop_test timed out at 2 ms");
  end

  int         port, cid, unit;
  bit         last, abort, crc_ok;
  logic [7:0] payload[4096];
  bit         got;
  int         count;
  int         errors;
  int         rejected;
  int         frames;
  int         credit;
  int         number;

  // Give the errors the model raised since the last call
  function automatic int new_errors();
    int result;
    result = flash.errors - errors;
    errors = flash.errors;
    return result;
  endfunction

  function automatic int drain_frames();
    int result;
    result = 0;
    while (flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload)) result = result + 1;
    return result;
  endfunction

  initial begin
    errors = 0;
    flash.buffers = 4;
    flash.free_delay_ns = 2000;
    flash.initial_expected = 'h5A3;
    flash.initial_restarts = 9;

    $display("flash_loop_test: credit message check values");
    check(flash.message_crc({16'h0010, 12'h000, 8'h00, 4'h0, 8'h00}) == 8'h32, "CRC-8 of freed count 0x0010 is 0x32");
    check(flash.message_crc({16'h1234, 12'h5A3, 8'h7F, 4'h9, 8'h00}) == 8'h2B, "CRC-8 of the second check value is 0x2B");
    check(reference_crc8({16'h1234, 12'h5A3, 8'h7F, 4'h9, 8'h00}) == 8'h2B, "reference CRC-8 agrees with the specification");

    $display("flash_loop_test: training, credit lane and restart");
    #(10 * US);
    check(flash.aligned, "flash receiver aligns on the training blocks");
    check(good_messages >= 4 && freed == 4 && ack == 'h5A3 && restarts == 9 && rejections == 0,
          $sformatf("credit messages before the restart: %0d good, freed %0d ack %h restarts %0d rejections %0d",
                    good_messages, freed, ack, restarts, rejections));
    training = 1'b0;
    send_short(3, 0, 0, 0, 0);
    settle();
    check(restarts == 10 && ack == 1 && freed == 4 && flash.restarts == 1,
          $sformatf("restart frame accepted whatever the expected number: restarts %0d ack %0d freed %0d", restarts, ack,
                    freed));

    $display("flash_loop_test: acceptance in sequence");
    send_data(1, 1'b1, 'h1234, 0, 1'b0);
    settle();
    got = flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload);
    check(got && port == 1 && cid == 'h1234 && unit == 0 && !last && !abort && crc_ok,
          $sformatf("data frame header decoded, port %0d CID %h unit %0d", port, cid, unit));
    check(got && payload == sent_payload, "data frame payload matches byte for byte");
    check(ack == 2, $sformatf("acknowledgement moves to 2, reads %0d", ack));
    send_short(2, 2, 1'b1, 'h1234, 1);
    settle();
    got = flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload);
    check(got && abort && cid == 'h1234 && unit == 1 && ack == 3, $sformatf("abort frame accepted with 1 unit sent, ack %0d", ack));
    check(new_errors() == 0, "no error on frames in sequence");

    $display("flash_loop_test: rejection counted once, replay, duplicates");
    send_data(3, 1'b0, 'h50, 0, 1'b0, 1'b1);
    send_data(4, 1'b0, 'h50, 1, 1'b0);
    settle();
    check(rejections == 1 && flash.rejected_frames == 2 && ack == 3,
          $sformatf("bad CRC and the frame behind it count one rejection: %0d counted, %0d rejected, ack %0d",
                    rejections, flash.rejected_frames, ack));
    check(drain_frames() == 0, "rejected frames do not reach the scoreboard");
    check(new_errors() == 1 && flash.frames_bad_crc == 1, "a bad CRC that the model did not inject is a breach");
    replay = 1;
    send_data(3, 1'b0, 'h50, 0, 1'b0);
    send_data(4, 1'b0, 'h50, 1, 1'b0);
    settle();
    check(ack == 5 && rejections == 1 && drain_frames() == 2, $sformatf("replay accepted, ack %0d", ack));
    replay = 2;
    send_data(3, 1'b0, 'h50, 0, 1'b0);
    send_data(4, 1'b0, 'h50, 1, 1'b0);
    send_data(5, 1'b0, 'h50, 2, 1'b0);
    settle();
    check(flash.duplicates == 2 && rejections == 1 && ack == 6 && drain_frames() == 1,
          $sformatf("frames behind E are duplicates, not rejections: %0d duplicates, %0d rejections, ack %0d",
                    flash.duplicates, rejections, ack));
    check(new_errors() == 0, "replays and duplicates raise no error");

    $display("flash_loop_test: injected faults");
    flash.flip_frames.push_back(flash.data_frames_on_wire + 1);
    send_data(6, 1'b0, 'h50, 3, 1'b0);
    settle();
    check(flash.flips_done == 1 && rejections == 2 && ack == 6, $sformatf("payload bit flip rejects the frame, ack %0d", ack));
    replay = 3;
    flash.lose_starts.push_back(flash.data_frames_on_wire + 2);
    send_data(6, 1'b0, 'h50, 3, 1'b0);
    send_data(7, 1'b0, 'h50, 4, 1'b1);
    settle();
    check(flash.starts_lost == 1 && ack == 7 && rejections == 2,
          $sformatf("frame with a destroyed start symbol is never seen, ack %0d rejections %0d", ack, rejections));
    replay = 4;
    send_data(7, 1'b0, 'h50, 4, 1'b1);
    settle();
    check(ack == 8 && drain_frames() == 2, "frame recovered by a replay");
    check(flash.command_acknowledged(0, 'h50), "command 0x50 counts as acknowledged");
    flash.corrupt_aborts.push_back(flash.abort_frames_on_wire + 1);
    send_data(8, 1'b0, 'h51, 0, 1'b0);
    send_short(2, 9, 1'b0, 'h51, 1);
    settle();
    check(flash.aborts_corrupted == 1 && ack == 9 && rejections == 3, $sformatf("corrupted abort frame rejected, ack %0d", ack));
    check(!flash.command_acknowledged(0, 'h51), "command 0x51 not acknowledged before its abort frame");
    replay = 5;
    send_short(2, 9, 1'b0, 'h51, 1);
    settle();
    check(ack == 10 && flash.command_acknowledged(0, 'h51), "abort frame recovered by a replay");
    count = bad_messages;
    flash.drop_start.push_back($realtime);
    flash.drop_count.push_back(3);
    settle(1);
    check(bad_messages - count == 3 && flash.messages_dropped == 3,
          $sformatf("three credit messages dropped, %0d seen bad", bad_messages - count));
    flash.ack_hold_start.push_back($realtime);
    flash.ack_hold_end.push_back($realtime + 20.0 * US);
    send_data(10, 1'b1, 'h60, 0, 1'b1);
    settle();
    check(ack == 10 && flash.expected == 11 && !flash.command_acknowledged(1, 'h60),
          $sformatf("acknowledgement held at %0d while the flash side expects %0d", ack, flash.expected));
    #(15 * US);
    check(ack == 11 && flash.command_acknowledged(1, 'h60), $sformatf("acknowledgement released, %0d", ack));
    flash.reject_frame = flash.data_frames_on_wire + 1;
    flash.reject_times = 2;
    send_data(11, 1'b1, 'h61, 0, 1'b1);
    settle();
    replay = 6;
    send_data(11, 1'b1, 'h61, 0, 1'b1);
    settle();
    check(ack == 11 && rejections == 5, $sformatf("forced rejections twice, ack %0d rejections %0d", ack, rejections));
    replay = 7;
    send_data(11, 1'b1, 'h61, 0, 1'b1);
    settle();
    check(ack == 12 && flash.forced_rejections == 2, $sformatf("accepted after the forced rejections, ack %0d", ack));
    check(new_errors() == 0, "no error while faults are injected");
    void'(drain_frames());

    $display("flash_loop_test: four replays without progress");
    flash.reject_frame = flash.data_frames_on_wire + 1;
    flash.reject_times = 5;
    send_data(12, 1'b0, 'h62, 0, 1'b1);
    for (int round = 1; round <= 5; round++) begin
      settle();
      if (round == 5) send_training_blocks(2);
      replay = replay + 1;
      send_data(12, 1'b0, 'h62, 0, 1'b1);
    end
    settle();
    check(ack == 13 && new_errors() == 0 && flash.retraining_blocks == 2,
          $sformatf("fifth replay after two training blocks is accepted, ack %0d", ack));
    flash.reject_frame = flash.data_frames_on_wire + 1;
    flash.reject_times = 5;
    send_data(13, 1'b0, 'h63, 0, 1'b1);
    for (int round = 1; round <= 5; round++) begin
      settle();
      replay = replay + 1;
      send_data(13, 1'b0, 'h63, 0, 1'b1);
    end
    settle();
    check(ack == 14 && new_errors() == 1, "fifth replay without training is a breach");

    $display("flash_loop_test: protocol breaches");
    send_data(15, 1'b0, 'h64, 0, 1'b1);
    settle();
    check(new_errors() > 0 && ack == 14, "a frame number that skips is a breach");
    replay = replay + 1;
    send_data(14, 1'b0, 'h64, 0, 1'b0);
    send_data(15, 1'b0, 'h64, 1, 1'b1, 1'b1);
    settle();
    replay = replay + 1;
    send_data(16, 1'b0, 'h65, 0, 1'b1);
    settle();
    check(new_errors() > 0, "a replay that starts after the oldest unaccepted frame is a breach");
    replay = replay + 1;
    send_data(15, 1'b0, 'h64, 1, 1'b1);
    send_data(16, 1'b0, 'h65, 0, 1'b1);
    settle();
    check(ack == 17 && new_errors() == 0, $sformatf("recovery by an oldest-first replay, ack %0d", ack));
    send_data(17, 1'b0, 'h66, 1, 1'b1);
    settle();
    check(new_errors() == 1, "a unit index out of order is a breach");
    void'(drain_frames());
    #(3 * US);

    $display("flash_loop_test: credit and restart with held buffers");
    flash.withhold = 1'b1;
    credit = freed - flash.data_frames;
    number = 18;
    send_data(number++, 1'b0, 'h70, 0, 1'b1);
    for (int frame = 1; frame < credit; frame++) send_data(number++, 1'b0, 'h71, frame - 1, 1'b0);
    settle();
    check(new_errors() == 0 && flash.buffers_in_use == 4, $sformatf("every credit used without a breach, %0d in use",
                                                                     flash.buffers_in_use));
    send_data(number++, 1'b0, 'h71, credit - 1, 1'b0);
    settle();
    check(new_errors() > 0, "a data frame without credit is a breach");
    send_short(3, 0, 0, 0, 0);
    send_data(1, 1'b0, 'h72, 0, 1'b1);
    settle();
    check(new_errors() > 0, "a data frame before the restart count advanced is a breach");
    check(flash.partial_commands_discarded == 1 && freed == 3 && ack == 2 && restarts == 11,
          $sformatf("restart discards the partial command, freed count restarts at %0d, ack %0d, restarts %0d", freed,
                    ack, restarts));
    flash.withhold = 1'b0;
    #(5 * US);
    check(freed == 5 && flash.all_buffers_free(), $sformatf("buffers of complete commands are added as they free, freed %0d",
                                                             freed));
    void'(drain_frames());
    void'(new_errors());

    $display("flash_loop_test: end of run");
    send_data(2, 1'b0, 'h73, 0, 1'b1);
    settle(5);
    count = flash.errors;
    flash.final_check();
    check(flash.errors == count, $sformatf("end-of-run check passes, %0d errors", flash.errors - count));
    flash.flip_frames.push_back(10000);
    flash.final_check();
    check(flash.errors == count + 1, "end-of-run check fails on a fault that was never injected");

    finish_test();
  end

endmodule
