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

  // diagnostics, idle here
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
    close_group("credit lane loss and relock on messages alone");

    // Another phase, and a reset of the credit domain alone
    credit_reset = 1'b1;
    extra_delay = 0.9;
    phase = 1.6;
    #100ns;
    group_check(!credit_locked, "lock held through a credit domain reset");
    mode = SEND_TRAINING;
    credit_reset = 1'b0;
    #120us;
    mode = SEND_MESSAGES;
    wait_lock(200, locked);
    group_check(locked, "no relock after credit domain reset");
    #1us;
    group_check(credit_freed == count, "count after credit domain reset");
    $display("  delay tap %0d, sampling %.2f ns after the data edge", dut.lane.tap, sample_margin());
    close_group("credit domain reset alone, retrain at another phase");

    // Core reset alone: withheld until a fresh count arrives
    core_reset = 1'b1;
    repeat (2) @(posedge core_clk);
    group_check(!credit_locked, "lock seen in core reset");
    core_reset = 1'b0;
    repeat (40) @(posedge core_clk);
    group_check(credit_locked && credit_freed == count, "no count after core reset");
    close_group("core reset alone, count restored");

    finish_test();
  end

  initial begin
    #3ms;
    abandon_test("FAIL tb_credit_rx timed out at 3 ms");
  end

endmodule
