// Asynchronous FIFO unit test

`timescale 1ps / 1ps

// One FIFO between two drifting clocks, with its own writer, reader and scoreboard
module async_fifo_bench #(
  parameter string NAME         = "fifo",
  parameter int    ADDRESS_BITS = 4,
  parameter bit    BLOCK_RAM    = 1'b0,
  parameter real   WRITE_PS     = 8000.0,
  parameter real   READ_PS      = 20000.0,
  parameter int    WORDS        = 4000,
  parameter bit    REGISTERED   = 1'b0
) (
  output bit done,
  output int errors,
  output int received,
  output int most_held,
  output int full_clocks,
  output int rate_percent,
  output int reset_errors,
  output int side_resets,
  output int other_side_errors,
  output int after_reset
);

  localparam int WIDTH = 40;
  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic             write_clock = 1'b0;
  logic             read_clock = 1'b0;
  logic             write_reset = 1'b1;
  logic             read_reset = 1'b1;
  logic             write_valid = 1'b0;
  logic             write_ready;
  logic [WIDTH-1:0] write_data = '0;
  logic             read_valid;
  logic             read_ready = 1'b0;
  logic [WIDTH-1:0] read_data;

  async_fifo #(
    .WIDTH           (WIDTH),
    .ADDRESS_BITS    (ADDRESS_BITS),
    .BLOCK_RAM       (BLOCK_RAM),
    .READY_REGISTER  (REGISTERED),
    .OUTPUT_REGISTER (REGISTERED)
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

  // Drift each clock by up to 2% over a few microseconds, each on its own
  // cycle, with 1% of random jitter on every half period.
  initial begin
    realtime phase;
    realtime half;
    int      jitter;
    phase = 0.0;
    forever begin
      phase += WRITE_PS;
      jitter = $urandom_range(200);
      half = WRITE_PS / 2.0 * (1.0 + 0.02 * $sin(phase / 3.1e6) + 0.0001 * (jitter - 100));
      #(half);
      write_clock = !write_clock;
    end
  end

  initial begin
    realtime phase;
    realtime half;
    int      jitter;
    phase = 0.0;
    forever begin
      phase += READ_PS;
      jitter = $urandom_range(200);
      half = READ_PS / 2.0 * (1.0 + 0.02 * $sin(phase / 4.7e6) + 0.0001 * (jitter - 100));
      #(half);
      read_clock = !read_clock;
    end
  end

  // Each run has three phases: a slow reader to fill the FIFO, a slow
  // writer to empty it, and both sides at full rate to measure throughput.
  int          phase_index = 0;
  int          sent = 0;
  logic [WIDTH-1:0] expected [$];
  int          held = 0;
  int          rate_transfers = 0;
  int          rate_clocks = 0;
  logic        write_ready_taken = 1'b0;

  function automatic int valid_percent();
    return phase_index == 1 ? 15 : 100;
  endfunction

  function automatic int ready_percent();
    return phase_index == 0 ? 10 : (phase_index == 1 ? 80 : 100);
  endfunction

  // The last phase resets one side at a time in mid-stream and sends more words.
  int word_limit = WORDS;

  // writer: drive on the falling edge, hold the word until it is taken
  always @(negedge write_clock) begin
    if (!write_valid || write_ready_taken) begin
      if (sent < word_limit && $urandom_range(99) < valid_percent()) begin
        write_data  = {8'(sent), $urandom};
        write_valid = 1'b1;
      end else begin
        write_valid = 1'b0;
      end
    end
  end

  always @(posedge write_clock) begin
    write_ready_taken = write_valid && write_ready;
    if (write_valid && write_ready) begin
      expected.push_back(write_data);
      sent++;
      held++;
      if (held > most_held && phase_index != 3)
        most_held = held;
    end
    if (!write_ready && !write_reset)
      full_clocks++;

    // measure the slower side at full rate
    if (WRITE_PS > READ_PS && phase_index == 2 && sent < WORDS) begin
      rate_clocks++;
      rate_transfers += write_ready_taken;
    end
    if (write_reset && write_ready)
      reset_errors++;
    if (write_valid && write_ready && read_reset)
      other_side_errors++;
  end

  // reader: random ready, and every taken word checked in order
  always @(negedge read_clock)
    read_ready = $urandom_range(99) < ready_percent();

  always @(posedge read_clock) begin
    if (WRITE_PS < READ_PS && phase_index == 2 && expected.size() > DEPTH / 2 && sent < WORDS) begin
      rate_clocks++;
      rate_transfers += read_valid && read_ready;
    end
    if (read_reset && read_valid)
      reset_errors++;
    if (read_valid && read_ready && write_reset)
      other_side_errors++;
    if (read_valid && read_ready && phase_index == 3)
      after_reset++;
    // With the registers, a word taken at a reset edge may be lost and the
    // one in the output register is kept, so every word read after a reset
    // must be whole and later than the last, but need not be the next.
    if (read_valid && read_ready && REGISTERED && phase_index == 3) begin
      while (expected.size() != 0 && expected[0] != read_data)
        void'(expected.pop_front());
      if (expected.size() == 0) begin
        errors++;
        $display("%s: word %h was never written, or is out of order", NAME, read_data);
      end
    end
    if (read_valid && read_ready) begin
      if (expected.size() == 0) begin
        errors++;
        $display("%s: word %h read from an empty FIFO", NAME, read_data);
      end else if (expected.pop_front() != read_data) begin
        errors++;
        $display("%s: word %h out of order or corrupted", NAME, read_data);
      end
      if (phase_index != 3)
        received++;
      held--;
    end
  end

  initial begin
    errors       = 0;
    received     = 0;
    most_held    = 0;
    full_clocks  = 0;
    reset_errors = 0;
    repeat (4) @(posedge write_clock);
    write_reset = 1'b0;
    repeat (3) @(posedge read_clock);
    read_reset = 1'b0;

    // fill, drain, then stream, and stop early on any error
    $display("%s: filling against a slow reader", NAME);
    wait (sent >= WORDS / 4 || errors != 0 || reset_errors != 0);
    phase_index = 1;
    $display("%s: draining behind a slow writer", NAME);
    wait ((sent >= WORDS / 2 && expected.size() == 0) || errors != 0 || reset_errors != 0);
    phase_index = 2;
    $display("%s: streaming at full rate", NAME);
    wait ((sent == WORDS && expected.size() == 0) || errors != 0 || reset_errors != 0);
    repeat (20) @(posedge read_clock);
    rate_percent = rate_clocks == 0 ? 0 : 100 * rate_transfers / rate_clocks;

    // Reset each side alone in mid-stream. Every word in the FIFO is lost
    // then, and the words after it must arrive in order.
    $display("%s: resetting each side alone in mid-stream", NAME);
    phase_index = 3;
    word_limit  = WORDS + 2000;
    for (int round = 0; round < 8; round++) begin
      #($urandom_range(3000, 300) * 1000);
      if (!REGISTERED)
        expected.delete();
      held = 0;
      side_resets++;
      if (round % 2 == 0) begin
        write_reset = 1'b1;
        #($urandom_range(200, 20) * 1000);
        @(negedge write_clock);
        write_reset = 1'b0;
      end else begin
        read_reset = 1'b1;
        #($urandom_range(200, 20) * 1000);
        @(negedge read_clock);
        read_reset = 1'b0;
      end
    end
    wait ((sent == word_limit && expected.size() == 0) || errors != 0);
    repeat (20) @(posedge read_clock);
    done = 1'b1;
  end

endmodule

module async_fifo_tb;

  `include "unit_harness.svh"

  bit done [4];
  int errors [4];
  int received [4];
  int most_held [4];
  int full_clocks [4];
  int rate_percent [4];
  int reset_errors [4];
  int side_resets [4];
  int other_side_errors [4];
  int after_reset [4];

  // core clock into a transmit clock, distributed RAM, as in host_link_tx
  async_fifo_bench #(
    .NAME         ("distributed, 50 to 125 MHz"),
    .ADDRESS_BITS (4),
    .BLOCK_RAM    (1'b0),
    .WRITE_PS     (20000.0),
    .READ_PS      (8000.0)
  ) distributed_bench (
    .done         (done[0]),
    .errors       (errors[0]),
    .received     (received[0]),
    .most_held    (most_held[0]),
    .full_clocks  (full_clocks[0]),
    .rate_percent (rate_percent[0]),
    .reset_errors (reset_errors[0]),
    .side_resets  (side_resets[0]),
    .other_side_errors (other_side_errors[0]),
    .after_reset  (after_reset[0])
  );

  // a receive clock into the core clock, block RAM
  async_fifo_bench #(
    .NAME         ("block RAM, 125 to 50 MHz"),
    .ADDRESS_BITS (5),
    .BLOCK_RAM    (1'b1),
    .WRITE_PS     (8000.0),
    .READ_PS      (20000.0)
  ) block_bench (
    .done         (done[1]),
    .errors       (errors[1]),
    .received     (received[1]),
    .most_held    (most_held[1]),
    .full_clocks  (full_clocks[1]),
    .rate_percent (rate_percent[1]),
    .reset_errors (reset_errors[1]),
    .side_resets  (side_resets[1]),
    .other_side_errors (other_side_errors[1]),
    .after_reset  (after_reset[1])
  );

  // the same two with the ready and output registers, as in trace_unit
  async_fifo_bench #(
    .NAME         ("registered distributed, 50 to 125 MHz"),
    .ADDRESS_BITS (4),
    .BLOCK_RAM    (1'b0),
    .WRITE_PS     (20000.0),
    .READ_PS      (8000.0),
    .REGISTERED   (1'b1)
  ) registered_distributed_bench (
    .done         (done[2]),
    .errors       (errors[2]),
    .received     (received[2]),
    .most_held    (most_held[2]),
    .full_clocks  (full_clocks[2]),
    .rate_percent (rate_percent[2]),
    .reset_errors (reset_errors[2]),
    .side_resets  (side_resets[2]),
    .other_side_errors (other_side_errors[2]),
    .after_reset  (after_reset[2])
  );

  async_fifo_bench #(
    .NAME         ("registered block RAM, 125 to 50 MHz"),
    .ADDRESS_BITS (5),
    .BLOCK_RAM    (1'b1),
    .WRITE_PS     (8000.0),
    .READ_PS      (20000.0),
    .REGISTERED   (1'b1)
  ) registered_block_bench (
    .done         (done[3]),
    .errors       (errors[3]),
    .received     (received[3]),
    .most_held    (most_held[3]),
    .full_clocks  (full_clocks[3]),
    .rate_percent (rate_percent[3]),
    .reset_errors (reset_errors[3]),
    .side_resets  (side_resets[3]),
    .other_side_errors (other_side_errors[3]),
    .after_reset  (after_reset[3])
  );

  // The output register holds one more word. The registered ready and the
  // output register can each pass one word at the other side's reset.
  localparam int WORDS = 4000;
  localparam int DEPTHS [4] = '{16, 32, 16, 32};
  localparam int SKIDS [4] = '{2, 3, 3, 4};
  localparam int CROSSING_LIMITS [4] = '{0, 0, 1, 1};
  localparam string NAMES [4] = '{"distributed", "block RAM", "registered distributed", "registered block RAM"};

  initial begin
    $display("async_fifo unit test");
    wait (done[0] && done[1] && done[2] && done[3]);
    for (int bench = 0; bench < 4; bench++) begin
      check_at(received[bench] == WORDS && errors[bench] == 0,
               $sformatf("%s: %0d words arrive in order and intact (%0d errors)", NAMES[bench], received[bench], errors[bench]));
      check_at(full_clocks[bench] > 0 && most_held[bench] <= DEPTHS[bench] + SKIDS[bench],
               $sformatf("%s: fills and holds at most %0d words (%0d)", NAMES[bench], DEPTHS[bench] + SKIDS[bench], most_held[bench]));
      check_at(rate_percent[bench] >= 95,
               $sformatf("%s: the slower side moves a word on %0d%% of its clocks at full rate", NAMES[bench], rate_percent[bench]));
      check_at(reset_errors[bench] == 0, $sformatf("%s: no transfer offered in reset", NAMES[bench]));
      check_at(side_resets[bench] == 8 && other_side_errors[bench] <= CROSSING_LIMITS[bench] * side_resets[bench],
               $sformatf("%s: no word taken while the other side is in reset (%0d resets, %0d taken)", NAMES[bench],
                      side_resets[bench], other_side_errors[bench]));
      check_at(after_reset[bench] > 1000 && errors[bench] == 0,
               $sformatf("%s: words flow in order after each side's reset (%0d)", NAMES[bench], after_reset[bench]));
    end
    finish_test();
  end

  initial begin
    #(20ms);
    abandon_test({time_stamp(), "FAIL: test timed out"});
  end

endmodule
