// Back-end transmitter testbench

`timescale 1ns / 1ps

module tb_backend_link_tx;

  // Clocks
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_edge_clk = 1'b0;
  always #10 core_clk = ~core_clk;
  always #2  tx_edge_clk = ~tx_edge_clk;
  always @(posedge tx_edge_clk) tx_clk <= ~tx_clk;

  logic         core_reset = 1'b1;
  logic         tx_reset = 1'b1;
  logic         credit_locked = 1'b0;
  logic         frame_valid = 1'b0;
  logic         frame_ready;
  logic [127:0] frame_data = '0;
  logic         frame_sop = 1'b0;
  logic         frame_eop = 1'b0;
  logic         backend_tx_clock;
  logic [10:0]  backend_tx_data;
  logic         underrun;
  logic         frame_path_reset;

  backend_link_tx dut (.*);

  `include "unit_harness.svh"

  // Frame model from the specification, bit by bit
  function automatic logic [31:0] crc32_symbol(input logic [31:0] crc, input logic [43:0] symbol);
    for (int bit_index = 43; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[31] ^ symbol[bit_index];
      crc = crc << 1;
      if (feedback) crc = crc ^ 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  localparam logic [43:0] TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] MARKER   = 44'h777_7777_7777;
  localparam logic [43:0] IDLE     = 44'hBCC_CCCC_CCCC;

  logic [43:0]  expected[$];
  logic [129:0] beats[$];
  int           frames_queued = 0;
  int           replay_field = 0;

  task automatic queue_frame(input int frame_type, input bit port, input logic [15:0] cid,
                             input logic [7:0] unit, input bit last, input int pattern);
    logic [7:0]   payload [4096];
    logic [43:0]  header;
    logic [31:0]  crc;
    logic [127:0] beat;

    header = {port, 3'b000, cid, unit, last, 15'h0};
    for (int b = 0; b < 4096; b++)
      case (pattern)
        0:       payload[b] = 8'(b);
        1:       payload[b] = 8'hFF;
        2:       payload[b] = 8'h00;
        default: payload[b] = 8'($urandom);
      endcase

    beats.push_back({2'b01, 76'h0, 4'(replay_field), 4'(frame_type), header});
    if (frame_type == 1)
      for (int i = 0; i < 256; i++) begin
        for (int j = 0; j < 16; j++) beat[8*j +: 8] = payload[16*i + j];
        beats.push_back({i == 255, 1'b0, beat});
      end
    else
      beats[$][129] = 1'b1;

    expected.push_back({8'hFB, 4'(frame_type), 4'(replay_field), 28'h0});
    expected.push_back(header);
    crc = crc32_symbol(32'hFFFF_FFFF, header);
    if (frame_type == 1)
      for (int k = 0; k < 745; k++) begin
        logic [43:0] symbol;
        for (int bit_index = 0; bit_index < 44; bit_index++) begin
          int vector_bit;
          vector_bit = 44 * k + bit_index;
          symbol[bit_index] = vector_bit < 32768 ? payload[vector_bit / 8][vector_bit % 8] : 1'b0;
        end
        expected.push_back(symbol);
        crc = crc32_symbol(crc, symbol);
      end
    expected.push_back({12'h0, crc});
    frames_queued++;
  endtask

  // Drive the frame stream, with optional gaps
  int gap_percent = 0;

  always @(posedge core_clk) begin
    if (frame_valid && frame_ready) void'(beats.pop_front());
    if (beats.size() != 0 && $urandom_range(99) >= gap_percent) begin
      frame_valid <= 1'b1;
      {frame_eop, frame_sop, frame_data} <= beats[0];
    end else begin
      frame_valid <= 1'b0;
    end
  end

  // Sample every lane in the middle of each bit
  logic [43:0] line;
  logic [3:0]  clock_bits;
  int          symbol_count = 0;
  event        symbol_event;

  always @(posedge tx_clk) begin
    logic [43:0] value;
    logic [3:0]  forwarded;
    for (int b = 0; b < 4; b++) begin
      #1;
      for (int lane = 0; lane < 11; lane++) value[4*lane + 3 - b] = backend_tx_data[lane];
      forwarded[b] = backend_tx_clock;
      #1;
    end
    line       = value;
    clock_bits = forwarded;
    symbol_count++;
    ->symbol_event;
  end

  // Check the symbol stream against the model
  int  frames_checked = 0;
  int  in_frame = 0;
  int  frame_left = 0;
  int  training_run = -1;
  int  idle_run = 0;
  int  idle_between[$];
  bit  seen_frame_end = 0;
  int  training_symbols = 0;
  int  bad_clock = 0;
  bit  allow_training = 1;
  bit  ignore = 1;

  always @(symbol_event) begin
    if (clock_bits != 4'b0101 && !ignore) bad_clock++;
    if (ignore) begin
      frame_left = 0;
    end else if (frame_left != 0) begin
      group_check(expected.size() != 0, "symbol beyond the model");
      if (expected.size() != 0) begin
        logic [43:0] want;
        want = expected.pop_front();
        group_check(line === want, $sformatf("frame %0d symbol %0d: got %h want %h",
                                             frames_checked, in_frame, line, want));
      end
      in_frame++;
      frame_left--;
      if (frame_left == 0) begin
        frames_checked++;
        seen_frame_end = 1;
        idle_run = 0;
      end
    end else if (line[43:36] == 8'hFB) begin
      if (seen_frame_end) idle_between.push_back(idle_run);
      group_check(expected.size() != 0, "unexpected frame start");
      if (expected.size() != 0) begin
        group_check(line === expected[0], $sformatf("start %h, want %h", line, expected[0]));
        frame_left = (expected[0][35:32] == 4'd1) ? 747 : 2;
        void'(expected.pop_front());
      end
      in_frame = 1;
      training_run = 0;
    end else if (line === TRAINING || line === MARKER) begin
      training_symbols++;
      group_check(allow_training, "training outside the allowed interval");
      if (line === MARKER) begin
        group_check(training_run < 0 || training_run == 6,
                    $sformatf("lane marker after %0d training patterns", training_run));
        training_run = 0;
      end else if (training_run >= 0) begin
        training_run++;
      end
      seen_frame_end = 0;
    end else if (line === IDLE) begin
      idle_run++;
      training_run = 0;
    end else if (!tx_reset) begin
      group_check(0, $sformatf("unknown symbol %h", line));
    end
  end

  task automatic wait_symbols(input int count);
    repeat (count) @(symbol_event);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || beats.size() != 0) && waited < limit) begin
      @(symbol_event);
      waited++;
    end
    wait_symbols(4);
  endtask

  initial begin
    $display("backend_link_tx unit test");

    // CRC-32 check values
    group_check(crc32_symbol(32'hFFFF_FFFF, 44'h000_0000_0000) == 32'h620F_CF1C, "CRC-32 of zero symbol");
    group_check(crc32_symbol(32'hFFFF_FFFF, 44'h123_4567_89AB) == 32'h9852_1C77, "CRC-32 of 0x123_4567_89AB");
    close_group("model CRC-32 matches the specification check values");

    // Training until lock, with frames waiting
    repeat (4) @(posedge core_clk);
    core_reset = 1'b0;
    tx_reset   = 1'b0;
    queue_frame(2, 0, 16'h1234, 8'd3, 0, 0);
    queue_frame(1, 1, 16'hBEEF, 8'd0, 1, 0);
    wait_symbols(5);
    ignore = 0;
    wait_symbols(395);
    group_check(frames_checked == 0, "frame sent frames_before lock");
    group_check(training_symbols >= 385, $sformatf("only %0d training symbols frames_before lock", training_symbols));
    close_group("training blocks only, until the credit receiver locks");

    credit_locked = 1'b1;
    wait_symbols(20);
    allow_training = 0;
    wait_drained(5000);
    group_check(frames_checked == 2, $sformatf("%0d frames checked, want 2", frames_checked));
    group_check(expected.size() == 0, "model symbols left over");
    close_group("abort frame and data frame symbol by symbol");

    // Random frames with gaps in the stream
    gap_percent = 30;
    for (int i = 0; i < 12; i++)
      queue_frame($urandom_range(3) == 0 ? 2 : 1, 1'($urandom), 16'($urandom), 8'($urandom),
                  1'($urandom), i % 4);
    queue_frame(3, 0, 16'h0, 8'h0, 0, 0);
    wait_drained(20000);
    group_check(frames_checked == 15, $sformatf("%0d frames checked, want 15", frames_checked));
    group_check(expected.size() == 0, "model symbols left over");
    close_group("random data, abort and restart frames");

    // A start beat of type 0 gives two training blocks in line, and the next
    // start symbol carries the replay field
    begin
      int training_before;
      training_before = training_symbols;
      allow_training  = 1;
      beats.push_back({2'b11, 128'h0});
      replay_field = 5;
      queue_frame(1, 0, 16'h5A5A, 8'd7, 1, 0);
      replay_field = 0;
      wait_drained(5000);
      allow_training = 0;
      group_check(training_symbols - training_before == 14,
                  $sformatf("%0d training symbols, want 14", training_symbols - training_before));
      group_check(frames_checked == 16, $sformatf("%0d frames checked, want 16", frames_checked));
    end
    close_group("training request gives two blocks, start symbol carries the replay field");

    // Back to back at full rate
    gap_percent = 0;
    idle_between.delete();
    seen_frame_end = 0;
    for (int i = 0; i < 16; i++) queue_frame(1, 0, 16'(i), 8'(i), i == 15, 3);
    begin
      int start_symbol;
      int elapsed;
      start_symbol = symbol_count;
      wait_drained(20000);
      elapsed = symbol_count - start_symbol;
      group_check(frames_checked == 32, $sformatf("%0d frames checked, want 32", frames_checked));
      group_check(idle_between.size() == 15, $sformatf("%0d gaps measured", idle_between.size()));
      foreach (idle_between[i])
        group_check(idle_between[i] == 0, $sformatf("gap of %0d idle symbols", idle_between[i]));
      $display("  16 frames in %0d symbols, %0d idle between frames after the first",
               elapsed, idle_between.sum());
    end
    close_group("frames back to back with no idle symbol");

    // Lock lost in mid frame: the frame finishes, then training
    for (int i = 0; i < 3; i++) queue_frame(1, 1, 16'hA000 + 16'(i), 8'(i), 0, 3);
    while (frame_left == 0) @(symbol_event);
    wait_symbols(300);
    credit_locked = 1'b0;
    allow_training = 1;
    begin
      int frames_before;
      frames_before = frames_checked;
      wait_symbols(2000);
      group_check(frames_checked == frames_before + 1, $sformatf("%0d frames finished after lock loss", frames_checked - frames_before));
      group_check(training_symbols > 0, "no training after lock loss");
      credit_locked = 1'b1;
      wait_drained(5000);
      group_check(frames_checked == frames_before + 3, "frames after relock");
    end
    close_group("lock loss lets the frame finish, trains, then resumes");

    // Core reset in mid traffic, then traffic again
    allow_training = 0;
    queue_frame(1, 0, 16'h7777, 8'd1, 0, 3);
    wait_symbols(200);
    ignore = 1;
    core_reset = 1'b1;
    beats.delete();
    expected.delete();
    frame_left = 0;
    repeat (3) @(posedge core_clk);
    core_reset = 1'b0;
    wait_symbols(800);
    ignore = 0;
    seen_frame_end = 0;
    begin
      int frames_before;
      frames_before = frames_checked;
      queue_frame(2, 0, 16'h7777, 8'd1, 0, 0);
      queue_frame(1, 1, 16'h8888, 8'd0, 1, 3);
      wait_drained(5000);
      group_check(frames_checked == frames_before + 2, "frames after core reset");
      group_check(expected.size() == 0, "model symbols left over");
    end
    close_group("core reset in mid frame, then frames again");

    group_check(bad_clock == 0, $sformatf("%0d symbols with a bad forwarded clock", bad_clock));
    group_check(underrun == 0, "gearbox underrun");
    close_group("forwarded clock pattern and no underrun");

    finish_test();
  end

  initial begin
    #20ms;
    abandon_test("FAIL tb_backend_link_tx timed out at 20 ms");
  end

endmodule
