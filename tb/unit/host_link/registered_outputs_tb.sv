// Registered FIFO and handshake outputs at the other side's reset

`timescale 1ps / 1ps

// One FIFO from the core clock into a faster read clock, reset one side at a
// time at a fixed point between two edges
module registered_fifo_bench #(
  parameter bit READY_REGISTER  = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  output bit done,
  output int taken_in_reset,
  output int lost_taken_in_reset,
  output int lost_before_reset,
  output int first_after_read_reset,
  output int delivered_after_write_reset,
  output int survivor,
  output int first_after_write_reset,
  output int order_errors
);

  localparam int WRITE_PS = 20000;
  localparam int READ_PS  = 10000;

  logic        write_clock = 1'b0;
  logic        read_clock = 1'b0;
  logic        write_reset = 1'b1;
  logic        read_reset = 1'b1;
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [15:0] write_data = '0;
  logic        read_valid;
  logic        read_ready = 1'b1;
  logic [15:0] read_data;

  async_fifo #(
    .WIDTH           (16),
    .ADDRESS_BITS    (4),
    .BLOCK_RAM       (1'b0),
    .READY_REGISTER  (READY_REGISTER),
    .OUTPUT_REGISTER (OUTPUT_REGISTER)
  ) dut (
    .write_clock (write_clock),
    .write_reset (write_reset),
    .write_valid (write_valid),
    .write_ready (write_ready),
    .write_data  (write_data),
    .read_clock  (read_clock),
    .read_reset  (read_reset),
    .read_valid  (read_valid),
    .read_ready  (read_ready),
    .read_data   (read_data)
  );

  always #(WRITE_PS / 2) write_clock = !write_clock;
  always #(READ_PS / 2 + 7) read_clock = !read_clock;

  // writer: a rising count, one word offered per clock while enabled
  bit          writing = 1'b0;
  logic [15:0] next_word = 16'd1;
  int          accepted [$];
  int          accepted_in_reset [$];

  always @(negedge write_clock) begin
    write_valid = writing && !write_reset;
    write_data  = next_word;
  end

  always @(posedge write_clock) begin
    if (write_valid && write_ready) begin
      accepted.push_back(int'(write_data));
      if (read_reset)
        accepted_in_reset.push_back(int'(write_data));
      next_word <= next_word + 16'd1;
    end
  end

  // reader: every word taken is logged with the state of the write reset
  int  received [$];
  int  received_in_write_reset [$];
  bit  write_reset_seen = 1'b0;

  always @(posedge read_clock) begin
    if (read_valid && read_ready) begin
      received.push_back(int'(read_data));
      if (write_reset_seen)
        received_in_write_reset.push_back(int'(read_data));
      if (received.size() > 1 && received[$] <= received[$-1])
        order_errors++;
    end
  end

  function automatic bit was_received(input int word);
    foreach (received[index])
      if (received[index] == word)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int last_before;
    int accepted_mark;
    repeat (3) @(posedge write_clock);
    write_reset = 1'b0;
    repeat (3) @(posedge read_clock);
    read_reset = 1'b0;
    repeat (4) @(posedge write_clock);

    // Stream a few words and let the FIFO drain. Then reset the read side a
    // quarter period after a write edge and offer the next word at once, so
    // that the ready is high when the reset arrives.
    writing = 1'b1;
    repeat (12) @(posedge write_clock);
    writing = 1'b0;
    repeat (10) @(posedge write_clock);
    #(WRITE_PS / 4);
    last_before = accepted[$];
    read_reset  = 1'b1;
    writing     = 1'b1;
    #(100000);
    @(negedge read_clock);
    read_reset = 1'b0;
    accepted_mark = accepted.size();
    repeat (20) @(posedge write_clock);
    writing = 1'b0;
    repeat (10) @(posedge write_clock);

    taken_in_reset = accepted_in_reset.size();
    foreach (accepted_in_reset[index])
      lost_taken_in_reset += !was_received(accepted_in_reset[index]);
    foreach (accepted[index])
      if (accepted[index] <= last_before && !was_received(accepted[index]))
        lost_before_reset++;
    first_after_read_reset = was_received(accepted[accepted_mark]) ? accepted[accepted_mark] : -1;

    // Write side reset with the reader stalled and words queued, so the
    // output register, when there is one, holds the oldest word.
    read_ready = 1'b0;
    writing    = 1'b1;
    repeat (6) @(posedge write_clock);
    writing = 1'b0;
    repeat (6) @(posedge read_clock);
    #(READ_PS / 4);
    write_reset_seen = 1'b1;
    write_reset      = 1'b1;
    repeat (4) @(posedge read_clock);
    survivor   = read_valid ? int'(read_data) : -1;
    read_ready = 1'b1;
    #(100000);
    @(negedge write_clock);
    write_reset = 1'b0;
    repeat (6) @(posedge read_clock);
    write_reset_seen = 1'b0;
    delivered_after_write_reset = received_in_write_reset.size();
    accepted_mark = accepted.size();
    writing = 1'b1;
    repeat (8) @(posedge write_clock);
    writing = 1'b0;
    repeat (10) @(posedge write_clock);
    first_after_write_reset = was_received(accepted[accepted_mark]) ? accepted[accepted_mark] : -1;
    if (first_after_write_reset != -1 && received[$] != accepted[$])
      order_errors++;
    done = 1'b1;
  end

endmodule

// One handshake from the credit clock into the core clock, with the source
// reset just after the destination has decided a capture
module registered_handshake_bench #(
  parameter bit CAPTURE_REGISTER = 1'b0
) (
  output bit     done,
  output int     delivered_after_reset,
  output int     clocks_after_reset,
  output longint late_word,
  output longint loaded_word,
  output int     delivered_in_reset
);

  logic        source_clock = 1'b0;
  logic        destination_clock = 1'b0;
  logic        source_reset = 1'b1;
  logic        destination_reset = 1'b1;
  logic        source_busy;
  logic        destination_valid;
  logic [15:0] destination_data;
  logic [15:0] counter = 16'd1;

  sync_handshake #(
    .WIDTH            (16),
    .CAPTURE_REGISTER (CAPTURE_REGISTER)
  ) dut (
    .source_clock      (source_clock),
    .source_reset      (source_reset),
    .source_load       (1'b1),
    .source_data       (counter),
    .source_busy       (source_busy),
    .destination_clock (destination_clock),
    .destination_reset (destination_reset),
    .destination_valid (destination_valid),
    .destination_data  (destination_data)
  );

  always #(4000) source_clock = !source_clock;
  always #(10003) destination_clock = !destination_clock;

  logic [15:0] last_loaded;

  always @(posedge source_clock) begin
    if (!source_reset && !source_busy)
      last_loaded <= counter;
    counter <= counter + 16'd1;
  end

  // Count destination edges from the reset, and note the valid level that
  // each edge leaves, which the consumer's flops take at the next edge.
  bit reset_armed = 1'b0;
  int destination_clocks = 0;

  always @(posedge destination_clock) begin
    #1;
    if (reset_armed)
      destination_clocks++;
    if (destination_valid && reset_armed) begin
      if (delivered_after_reset == 0) begin
        clocks_after_reset = destination_clocks;
        late_word          = longint'(destination_data);
      end
      delivered_after_reset++;
      if (source_reset && destination_clocks > 1)
        delivered_in_reset++;
    end
  end

  initial begin
    late_word   = -1;
    loaded_word = -1;
    #(60000);
    @(negedge source_clock);
    source_reset = 1'b0;
    @(negedge destination_clock);
    destination_reset = 1'b0;
    #(3000000);

    // Wait for an edge at which the destination decides a capture, then
    // reset the source a quarter period after it.
    @(posedge destination_clock);
    while (!(dut.request_seen && !dut.acknowledge))
      @(posedge destination_clock);
    loaded_word = longint'(last_loaded);
    #(5000);
    reset_armed  = 1'b1;
    source_reset = 1'b1;
    #(300000);
    @(negedge source_clock);
    source_reset = 1'b0;
    #(2000000);
    done = 1'b1;
  end

endmodule

module registered_outputs_tb;

  `include "unit_harness.svh"

  bit     fifo_done [2];
  int     taken_in_reset [2];
  int     lost_taken_in_reset [2];
  int     lost_before_reset [2];
  int     first_after_read_reset [2];
  int     delivered_after_write_reset [2];
  int     survivor [2];
  int     first_after_write_reset [2];
  int     order_errors [2];
  bit     handshake_done [2];
  int     delivered_after_reset [2];
  int     clocks_after_reset [2];
  longint late_word [2];
  longint loaded_word [2];
  int     delivered_in_reset [2];

  registered_fifo_bench #(.READY_REGISTER (1'b0), .OUTPUT_REGISTER (1'b0)) direct_fifo (
    .done                        (fifo_done[0]),
    .taken_in_reset              (taken_in_reset[0]),
    .lost_taken_in_reset         (lost_taken_in_reset[0]),
    .lost_before_reset           (lost_before_reset[0]),
    .first_after_read_reset      (first_after_read_reset[0]),
    .delivered_after_write_reset (delivered_after_write_reset[0]),
    .survivor                    (survivor[0]),
    .first_after_write_reset     (first_after_write_reset[0]),
    .order_errors                (order_errors[0])
  );

  // as trace.record_fifo
  registered_fifo_bench #(.READY_REGISTER (1'b1), .OUTPUT_REGISTER (1'b1)) registered_fifo (
    .done                        (fifo_done[1]),
    .taken_in_reset              (taken_in_reset[1]),
    .lost_taken_in_reset         (lost_taken_in_reset[1]),
    .lost_before_reset           (lost_before_reset[1]),
    .first_after_read_reset      (first_after_read_reset[1]),
    .delivered_after_write_reset (delivered_after_write_reset[1]),
    .survivor                    (survivor[1]),
    .first_after_write_reset     (first_after_write_reset[1]),
    .order_errors                (order_errors[1])
  );

  registered_handshake_bench #(.CAPTURE_REGISTER (1'b0)) direct_handshake (
    .done                  (handshake_done[0]),
    .delivered_after_reset (delivered_after_reset[0]),
    .clocks_after_reset    (clocks_after_reset[0]),
    .late_word             (late_word[0]),
    .loaded_word           (loaded_word[0]),
    .delivered_in_reset    (delivered_in_reset[0])
  );

  // as credit.count_sync
  registered_handshake_bench #(.CAPTURE_REGISTER (1'b1)) registered_handshake (
    .done                  (handshake_done[1]),
    .delivered_after_reset (delivered_after_reset[1]),
    .clocks_after_reset    (clocks_after_reset[1]),
    .late_word             (late_word[1]),
    .loaded_word           (loaded_word[1]),
    .delivered_in_reset    (delivered_in_reset[1])
  );

  localparam string FIFO_NAMES [2] = '{"direct FIFO", "registered FIFO"};
  localparam string HANDSHAKE_NAMES [2] = '{"direct handshake", "registered handshake"};

  initial begin
    $display("registered outputs at the other side's reset");
    wait (fifo_done[0] && fifo_done[1] && handshake_done[0] && handshake_done[1]);

    // read side reset
    check_at(taken_in_reset[0] == 0, $sformatf("direct FIFO: no word taken while the read side is in reset (%0d)",
                                               taken_in_reset[0]));
    check_at(taken_in_reset[1] == 1 && lost_taken_in_reset[1] == 1,
             $sformatf("registered FIFO: exactly one word taken at the first write edge of a read reset, and lost (%0d taken, %0d lost)",
                       taken_in_reset[1], lost_taken_in_reset[1]));
    for (int bench = 0; bench < 2; bench++) begin
      check_at(lost_before_reset[bench] == 0,
               $sformatf("%s: every word taken before the read reset is delivered (%0d lost)", FIFO_NAMES[bench],
                         lost_before_reset[bench]));
      check_at(first_after_read_reset[bench] > 0,
               $sformatf("%s: the first word after the read reset is delivered (%0d)", FIFO_NAMES[bench],
                         first_after_read_reset[bench]));
    end

    // write side reset
    check_at(survivor[0] == -1 && delivered_after_write_reset[0] == 0,
             $sformatf("direct FIFO: nothing presented or delivered after a write reset (%0d, %0d)", survivor[0],
                       delivered_after_write_reset[0]));
    check_at(survivor[1] > 0 && delivered_after_write_reset[1] == 1,
             $sformatf("registered FIFO: exactly the word in the output register survives a write reset and is delivered (word %0d, %0d delivered)",
                       survivor[1], delivered_after_write_reset[1]));
    for (int bench = 0; bench < 2; bench++)
      check_at(first_after_write_reset[bench] > 0 && order_errors[bench] == 0,
               $sformatf("%s: words after the write reset arrive in order (%0d, %0d order errors)", FIFO_NAMES[bench],
                         first_after_write_reset[bench], order_errors[bench]));

    // source reset of a handshake
    check_at(delivered_after_reset[0] > 0 && clocks_after_reset[0] > 1 && late_word[0] != loaded_word[0],
             $sformatf("direct handshake: the word decided before a source reset is cleared with it, and the next is presented after it ends (edge %0d)",
                       clocks_after_reset[0]));
    check_at(clocks_after_reset[1] == 1 && late_word[1] == loaded_word[1] && delivered_in_reset[1] == 0,
             $sformatf("registered handshake: the word %0d decided before a source reset is presented at the first edge after it, whole (edge %0d, word %0d, %0d more in reset)",
                       loaded_word[1], clocks_after_reset[1], late_word[1], delivered_in_reset[1]));
    for (int bench = 0; bench < 2; bench++)
      check_at(delivered_after_reset[bench] > 10,
               $sformatf("%s: words arrive again after the source reset (%0d)", HANDSHAKE_NAMES[bench],
                         delivered_after_reset[bench]));
    finish_test();
  end

  initial begin
    #(20us);
    abandon_test({time_stamp(), "FAIL: test timed out"});
  end

endmodule
