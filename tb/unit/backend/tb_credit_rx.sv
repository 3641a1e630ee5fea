// Credit receiver testbench

`timescale 1ns / 1ps

module tb_credit_rx;

  // Clocks
  logic core_clk = 1'b0;
  logic credit_edge_clk = 1'b0;
  logic credit_clk = 1'b0;
  always #10 core_clk = ~core_clk;
  always #2  credit_edge_clk = ~credit_edge_clk;
  always @(posedge credit_edge_clk) credit_clk <= ~credit_clk;

  logic        credit_reset = 1'b1;
  logic        core_reset = 1'b1;
  logic        backend_credit_data = 1'b0;
  logic        credit_locked;
  logic        credit_update;
  logic [15:0] credit_freed;
  logic [11:0] credit_acknowledgement;
  logic [7:0]  credit_rejections;
  logic [3:0]  credit_restarts;

  // diagnostics
  logic        diag_request_load = 1'b0;
  logic [7:0]  diag_request = '0;
  logic        diag_request_busy;
  logic        diag_answer_valid;
  logic [35:0] diag_answer;
  logic        pll_locked_seen = 1'b1;
  logic        soft_reset = 1'b0;
  logic [23:0] credit_losses;
  logic [15:0] clock_count_gray;

  credit_rx dut (.*);

  `include "unit_harness.svh"

  // CRC-8 from the specification, polynomial 0x07, initial value 0, over
  // message bits 55:8
  function automatic logic [7:0] crc8(input logic [47:0] fields);
    logic [7:0] crc = 8'h00;
    for (int bit_index = 47; bit_index >= 0; bit_index--) begin
      logic feedback;
      feedback = crc[7] ^ fields[bit_index];
      crc = crc << 1;
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Acknowledgement, rejections and restarts follow the count, so that the
  // whole word is seen to cross together
  function automatic logic [23:0] other_fields(input logic [15:0] value);
    return {value[11:0] ^ 12'h5A3, value[7:0] ^ 8'h7F, value[3:0] ^ 4'h9};
  endfunction

  // Flash-side sender: training nibbles, messages, a dead lane or bad CRCs
  typedef enum {SEND_TRAINING, SEND_MESSAGES, SEND_NOTHING} send_mode_t;

  send_mode_t mode = SEND_TRAINING;
  logic [15:0] count = 16'd64;
  int          corrupt = 0;
  real         phase = 0.7;
  real         extra_delay = 0.0;
  bit          bits [$];
  logic [15:0] counts_sent [$];

  initial begin
    #(phase);
    forever begin
      if (bits.size() == 0) begin
        logic [63:0] message;
        logic [47:0] fields;
        case (mode)
          SEND_TRAINING: message = 64'h1111_1111_1111_1111;
          SEND_MESSAGES: begin
            fields  = {count, other_fields(count), 8'h00};
            message = {8'hB5, fields, crc8(fields)};
            if (corrupt > 0) begin
              message[0] = ~message[0];
              corrupt--;
            end
          end
          default: message = 64'h0;
        endcase
        for (int b = 63; b >= 0; b--) bits.push_back(message[b]);
      end
      backend_credit_data = bits.pop_front();
      #2;
      if (extra_delay > 0.0) begin
        #(extra_delay);
        extra_delay = 0.0;
      end
    end
  end

  task automatic set_count(input logic [15:0] value);
    count = value;
    counts_sent.push_back(value);
  endtask

  // Every count seen on the core side must have been sent
  always @(posedge core_clk)
    if (credit_locked) begin
      bit known = 0;
      foreach (counts_sent[i]) if (counts_sent[i] == credit_freed) known = 1;
      group_check(known, $sformatf("core sees count %h, never sent", credit_freed));
      group_check({credit_acknowledgement, credit_rejections, credit_restarts} == other_fields(credit_freed),
                  $sformatf("fields %h %h %h do not belong to count %h", credit_acknowledgement,
                            credit_rejections, credit_restarts, credit_freed));
    end

  // Sampling point, in ns after the latest data transition
  function automatic real sample_margin();
    real sample;
    sample = 0.3 + dut.lane.tap * 0.025 - phase;
    while (sample < 0.0) sample = sample + 2.0;
    while (sample >= 2.0) sample = sample - 2.0;
    return sample;
  endfunction

  // Read LANE_RESULT of lane 0, or TRAINING_STATUS, over the diagnostic handshake
  logic [3:0] read_number = 4'd0;

  task automatic diag_read(input bit training, output logic [31:0] value, output bit answered);
    int waited;
    read_number++;
    @(negedge core_clk);
    while (diag_request_busy) @(negedge core_clk);
    diag_request = {read_number, training, 3'd0};
    diag_request_load = 1'b1;
    @(negedge core_clk);
    diag_request_load = 1'b0;
    waited = 0;
    answered = 1'b0;
    value = '0;
    while (!answered && waited < 2000) begin
      if (diag_answer_valid) begin
        answered = diag_answer[35:32] == read_number;
        value = diag_answer[31:0];
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Count the sweeps from tap 0, each a training attempt. A sweep starts
  // when the receiver leaves TRAIN_LOAD, which it can hold for several clocks
  // while its diagnostics reset ends.
  int sweeps = 0;
  logic [2:0] state_before = 3'd0;
  always @(posedge credit_clk) begin
    if (!credit_reset && !core_reset && state_before == 3'd0 && dut.train_state != 3'd0) sweeps++;
    state_before = dut.train_state;
  end

  // The result of a finished eye search, with its set tap where the lane sits
  function automatic bit good_result(input logic [31:0] value);
    return value[31] && value[27] && !value[28] && value[26:24] == 0 && (value & 32'h6080_8080) == 0 &&
           value[6:0] <= value[14:8] &&
           (value[22:16] == (value[6:0] + value[14:8]) / 2 || value[22:16] == (value[6:0] + value[14:8] + 1) / 2) &&
           value[22:16] == dut.lane.tap;
  endfunction

  task automatic wait_lock(input int limit_us, output bit locked_in_time);
    int waited = 0;
    while (!credit_locked && waited < limit_us * 50) begin
      @(posedge core_clk);
      waited++;
    end
    locked_in_time = credit_locked;
  endtask

  initial begin
    bit locked;
    bit answered;
    logic [31:0] value;
    logic [31:0] result_before;
    logic [31:0] training_before;
    time lost_at;
    time loss_seen;
    $display("credit_rx unit test");

    group_check(crc8({16'h0010, 32'h0}) == 8'h32, "CRC-8 of freed count 0x0010");
    group_check(crc8({16'h1234, 12'h5A3, 8'h7F, 4'h9, 8'h00}) == 8'h2B, "CRC-8 of the second example");
    close_group("model CRC-8 matches the specification check value");

    // Train on the pattern, then lock on messages
    set_count(16'd64);
    repeat (4) @(posedge core_clk);
    core_reset   = 1'b0;
    credit_reset = 1'b0;
    #120us;
    group_check(!credit_locked, "locked on the training pattern alone");

    // Switch to messages in mid window, at a tap inside the eye
    wait (dut.train_state == 3'd2 && dut.tap == 7'd40);
    #200ns;
    mode = SEND_MESSAGES;
    wait_lock(200, locked);
    group_check(locked, "no lock within 200 us of messages");
    group_check(credit_freed == 16'd64, $sformatf("count %0d, want 64", credit_freed));
    $display("  delay tap %0d, sampling %.2f ns after the data edge", dut.lane.tap, sample_margin());
    group_check(sample_margin() > 0.5 && sample_margin() < 1.5, "sampling point not near the eye centre");
    close_group("eye search on the training pattern, lock after good messages");

    // The lane result and the attempt count of the first training
    diag_read(0, result_before, answered);
    group_check(answered && good_result(result_before),
                $sformatf("LANE_RESULT 0x%08h (answered %0d) is no finished search at tap %0d", result_before, answered,
                          dut.lane.tap));
    diag_read(1, training_before, answered);
    group_check(answered && (training_before[15:0] == 0 || training_before[15:0] == 16'h0102),
                $sformatf("TRAINING_STATUS 0x%08h after the first lock", training_before));
    group_check(training_before[31:16] == sweeps,
                $sformatf("TRAINING_STATUS counts %0d attempts after %0d sweeps from tap 0", training_before[31:16],
                          sweeps));
    $display("  LANE_RESULT 0x%08h, TRAINING_STATUS 0x%08h", result_before, training_before);
    close_group("lane result and one attempt after the first training");

    // Counts follow the flash side
    for (int i = 0; i < 20; i++) begin
      set_count(count + 16'($urandom_range(1, 5)));
      #($urandom_range(100, 2000) * 1ns);
      group_check(credit_locked, "lock lost while counting");
    end
    #2us;
    group_check(credit_freed == count, $sformatf("count %0d, want %0d", credit_freed, count));
    set_count(16'hFFFE);
    #2us;
    set_count(16'h0003);
    #2us;
    group_check(credit_freed == 16'h0003, "count does not wrap");
    close_group("cumulative count crosses to core_clk");

    // Bad messages below the loss limit keep the lock and never show a count
    set_count(count + 16'd1);
    corrupt = 15;
    #20us;
    group_check(credit_locked, "lock lost after 15 bad messages");
    close_group("15 bad messages in a row keep the lock");

    // Credit lane lost: lock drops after 16 message times, then relocks on messages
    mode = SEND_NOTHING;
    lost_at = $time;
    wait (!credit_locked);
    loss_seen = $time;
    $display("  lock dropped %0d ns after the lane stopped", (loss_seen - lost_at) / 1ns);
    group_check(loss_seen - lost_at >= 15 * 128ns, "lock dropped before 16 message times");
    group_check(loss_seen - lost_at <= 17 * 128ns + 200ns, "lock held too long after the lane stopped");
    #5us;
    mode = SEND_MESSAGES;
    set_count(count + 16'd7);
    wait_lock(200, locked);
    group_check(locked, "no relock on messages");
    #1us;
    group_check(credit_freed == count, "count after relock");
    group_check(credit_losses == 24'h00_0001, $sformatf("CREDIT_LOSSES 0x%06h after a lock lost by missed messages",
                                                         credit_losses));
    close_group("credit lane loss and relock on messages alone");

    // Another phase, and a reset of the credit domain alone
    credit_reset = 1'b1;
    extra_delay = 0.9;
    phase = 1.6;
    #100ns;
    group_check(!credit_locked, "lock held through a credit domain reset");
    diag_read(0, value, answered);
    group_check(answered && value == result_before,
                $sformatf("LANE_RESULT 0x%08h in the credit domain reset, 0x%08h before", value, result_before));
    mode = SEND_TRAINING;
    credit_reset = 1'b0;
    #120us;
    mode = SEND_MESSAGES;
    wait_lock(200, locked);
    group_check(locked, "no relock after credit domain reset");
    #1us;
    group_check(credit_freed == count, "count after credit domain reset");
    $display("  delay tap %0d, sampling %.2f ns after the data edge", dut.lane.tap, sample_margin());
    diag_read(0, value, answered);
    group_check(answered && good_result(value) && value != result_before,
                $sformatf("LANE_RESULT 0x%08h after the retrain at another phase, 0x%08h before", value, result_before));
    diag_read(1, value, answered);
    group_check(answered && value[31:16] > training_before[31:16],
                $sformatf("attempts %0d after the credit domain reset, %0d before", value[31:16], training_before[31:16]));
    group_check(value[31:16] == sweeps, $sformatf("TRAINING_STATUS counts %0d attempts after %0d sweeps from tap 0",
                                                  value[31:16], sweeps));
    group_check(credit_losses == 24'h00_0002, $sformatf("CREDIT_LOSSES 0x%06h after a credit domain reset alone",
                                                         credit_losses));
    close_group("credit domain reset alone, retrain at another phase, results kept and attempts counted");

    // Lock lost with PLL_LL out of lock, and with SOFT_RESET bit 5, one cause each
    for (int cause = 0; cause < 2; cause++) begin
      if (cause == 0) pll_locked_seen = 1'b0;
      else soft_reset = 1'b1;
      credit_reset = 1'b1;
      #1us;
      pll_locked_seen = 1'b1;
      soft_reset = 1'b0;
      credit_reset = 1'b0;
      wait_lock(400, locked);
      group_check(locked, "no relock after the reset");
    end
    group_check(credit_losses == 24'h01_0102,
                $sformatf("CREDIT_LOSSES 0x%06h after one PLL loss and one SOFT_RESET", credit_losses));
    diag_read(0, value, answered);
    group_check(answered && good_result(value), $sformatf("LANE_RESULT 0x%08h after the relocks", value));
    close_group("credit losses counted by cause");

    // Core reset alone: withheld until a fresh count arrives, diagnostics cleared
    core_reset = 1'b1;
    repeat (2) @(posedge core_clk);
    group_check(!credit_locked, "lock seen in core reset");
    core_reset = 1'b0;
    repeat (40) @(posedge core_clk);
    group_check(credit_locked && credit_freed == count, "no count after core reset");
    diag_read(0, value, answered);
    group_check(answered && value == 0, $sformatf("LANE_RESULT 0x%08h after a core reset", value));
    diag_read(1, value, answered);
    group_check(answered && value == 0, $sformatf("TRAINING_STATUS 0x%08h after a core reset", value));
    group_check(credit_losses == 0, $sformatf("CREDIT_LOSSES 0x%06h after a core reset", credit_losses));
    close_group("core reset alone, count restored, diagnostics cleared");

    finish_test();
  end

  initial begin
    #3ms;
    abandon_test("FAIL tb_credit_rx timed out at 3 ms");
  end

endmodule
