// ECP5 cell model self-test
`timescale 1ps / 1ps

module cells_test;

  `include "unit_harness.svh"

  // Oscillator and PLL
  logic osc = 1'b0;
  always #20000 osc = ~osc;

  wire clock_op, clock_os, clock_os2, clock_os3, pll_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(10),
    .CLKOP_DIV(2), .CLKOS_DIV(5), .CLKOS2_DIV(10), .CLKOS3_DIV(5),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .CLKOP_CPHASE(1), .CLKOS_CPHASE(4), .CLKOS2_CPHASE(9), .CLKOS3_CPHASE(5),
    .CLKOS3_FPHASE(4), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(osc), .CLKFB(clock_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clock_op), .CLKOS(clock_os), .CLKOS2(clock_os2), .CLKOS3(clock_os3),
    .LOCK(pll_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge clock, divider and global buffer
  logic stop = 1'b0;
  logic divider_reset = 1'b1;
  logic buffer_enable = 1'b1;
  wire  edge_clock, slow_clock, gated_clock;

  ECLKSYNCB edge_sync (.ECLKI(clock_op), .STOP(stop), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(slow_clock));
  DCCA buffer (.CLKI(clock_os), .CE(buffer_enable), .CLKO(gated_clock));

  // Gearing loopback through the input delay
  logic [3:0] transmit_word = 4'h0;
  logic       delay_load = 1'b1;
  logic       delay_move = 1'b0;
  logic       delay_direction = 1'b0;
  wire        serial, delayed, delay_flag;
  wire  [3:0] receive_word;
  integer     word_index = 0;

  // Send a pattern that repeats every eight slow clocks
  function automatic logic [3:0] pattern(input integer index);
    logic [31:0] value;
    value = 32'h1E2D_4B87;
    return value[4 * (index % 8) +: 4];
  endfunction

  always @(posedge slow_clock) begin
    transmit_word <= pattern(word_index);
    word_index <= word_index + 1;
  end

  ODDRX2F serializer (
    .SCLK(slow_clock), .ECLK(edge_clock), .RST(divider_reset),
    .D3(transmit_word[3]), .D2(transmit_word[2]), .D1(transmit_word[1]), .D0(transmit_word[0]),
    .Q(serial)
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) line (
    .A(serial), .LOADN(delay_load), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(delayed), .CFLAG(delay_flag)
  );

  IDDRX2F deserializer (
    .D(delayed), .SCLK(slow_clock), .ECLK(edge_clock), .RST(divider_reset), .ALIGNWD(1'b0),
    .Q3(receive_word[3]), .Q2(receive_word[2]), .Q1(receive_word[1]), .Q0(receive_word[0])
  );

  // Stand-alone delay line
  logic probe = 1'b0;
  logic probe_load = 1'b1;
  logic probe_move = 1'b0;
  logic probe_direction = 1'b0;
  wire  probe_delayed, probe_flag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) probe_line (
    .A(probe), .LOADN(probe_load), .MOVE(probe_move), .DIRECTION(probe_direction),
    .Z(probe_delayed), .CFLAG(probe_flag)
  );

  // I/O buffers
  logic buffer_in = 1'b0;
  wire  buffer_out, tristate_out, bidir_out, bidir_pad;

  OB output_buffer (.I(buffer_in), .O(buffer_out));
  OBZ tristate_buffer (.I(buffer_in), .T(1'b0), .O(tristate_out));
  BB bidir_buffer (.I(buffer_in), .T(1'b0), .O(bidir_out), .B(bidir_pad));

  // Edge counters
  real    first_rise[5];
  real    last_rise[5];
  integer rises[5];
  bit     measuring = 1'b0;
  integer edge_count = 0;
  integer slow_count = 0;
  integer gated_count = 0;

  task automatic record(input integer index);
    if (measuring) begin
      if (rises[index] == 0) first_rise[index] = $realtime;
      last_rise[index] = $realtime;
      rises[index] = rises[index] + 1;
    end
  endtask

  always @(posedge clock_op) record(0);
  always @(posedge clock_os) record(1);
  always @(posedge clock_os2) record(2);
  always @(posedge clock_os3) record(3);
  always @(posedge osc) record(4);
  always @(posedge edge_clock) edge_count = edge_count + 1;
  always @(posedge slow_clock) slow_count = slow_count + 1;
  always @(posedge gated_clock) gated_count = gated_count + 1;

  function automatic real mean_period(input integer index);
    if (rises[index] < 2) return 0.0;
    return (last_rise[index] - first_rise[index]) / (rises[index] - 1);
  endfunction

  function automatic real phase_after(input integer later, input integer earlier, input real period);
    real difference;
    if (rises[later] < 1 || rises[earlier] < 1) return -1.0;
    difference = first_rise[later] - first_rise[earlier];
    while (difference < 0.0) difference = difference + period;
    while (difference >= period) difference = difference - period;
    return difference;
  endfunction

  function automatic bit near(input real value, input real expected, input real tolerance);
    return value > expected - tolerance && value < expected + tolerance;
  endfunction

  // Pulse MOVE on the loopback delay line
  task automatic step_loopback(input logic direction);
    delay_direction = direction;
    @(posedge slow_clock);
    delay_move = 1'b1;
    @(posedge slow_clock);
    delay_move = 1'b0;
    @(posedge slow_clock);
  endtask

  task automatic step_probe(input logic direction);
    probe_direction = direction;
    #1000 probe_move = 1'b1;
    #1000 probe_move = 1'b0;
    #1000;
  endtask

  // Measure one edge through the probe line
  task automatic probe_delay(output real delay);
    real start;
    #5000;
    probe = ~probe;
    start = $realtime;
    @(probe_delayed);
    delay = $realtime - start;
  endtask

  // Check one tap as the link receiver does
  logic [3:0] history[$];
  task automatic tap_passes(output bit ok);
    integer run;
    history = {};
    repeat (16) @(posedge slow_clock);
    run = 0;
    ok = 1'b1;
    repeat (72) begin
      @(posedge slow_clock);
      #200;
      history.push_back(receive_word);
      if (history.size() > 8) begin
        if (history[history.size() - 1] !== history[history.size() - 9]) ok = 1'b0;
        run = run + 1;
      end
    end
    if (run < 64) ok = 1'b0;
  endtask

  bit     tap_ok[128];
  integer first_pass;
  integer window_end;
  integer centre;
  real    delay;
  bit     matched;

  initial begin
    $display("cells_test: PLL");
    #3000000;
    check(pll_locked === 1'b1, "pll locks within 3 us");
    for (int index = 0; index < 5; index++) rises[index] = 0;
    @(negedge osc);
    measuring = 1'b1;
    #400000;
    measuring = 1'b0;
    check(near(mean_period(0), 4000.0, 1.0), $sformatf("CLKOP period %.1f ps, 4000 expected", mean_period(0)));
    check(near(mean_period(1), 10000.0, 1.0), $sformatf("CLKOS period %.1f ps, 10000 expected", mean_period(1)));
    check(near(mean_period(2), 20000.0, 1.0), $sformatf("CLKOS2 period %.1f ps, 20000 expected", mean_period(2)));
    check(near(phase_after(0, 4, 4000.0), 0.0, 2.0)
          || near(phase_after(0, 4, 4000.0), 4000.0, 2.0),
          $sformatf("CLKOP aligned to CLKI, offset %.1f ps", phase_after(0, 4, 4000.0)));
    check(near(phase_after(3, 1, 10000.0), 3000.0, 2.0),
          $sformatf("CLKOS3 lags CLKOS by %.1f ps, 3000 expected", phase_after(3, 1, 10000.0)));

    $display("cells_test: edge clock, divider and buffer");
    divider_reset = 1'b0;
    edge_count = 0;
    slow_count = 0;
    #400000;
    check(edge_count == 100 && slow_count == 50, $sformatf("ECLKSYNCB %0d and CLKDIVF %0d edges in 400 ns, 100 and 50 expected", edge_count, slow_count));
    stop = 1'b1;
    #20000;
    edge_count = 0;
    #100000;
    check(edge_count == 0, $sformatf("STOP holds the edge clock, %0d edges", edge_count));
    stop = 1'b0;
    #20000;
    edge_count = 0;
    #100000;
    check(edge_count == 25, $sformatf("edge clock resumes, %0d edges in 100 ns", edge_count));
    buffer_enable = 1'b0;
    #20000;
    gated_count = 0;
    #100000;
    check(gated_count == 0, $sformatf("DCCA CE low gates the clock, %0d edges", gated_count));
    buffer_enable = 1'b1;
    #20000;
    gated_count = 0;
    #100000;
    check(gated_count == 10, $sformatf("DCCA CE high passes the clock, %0d edges in 100 ns", gated_count));

    $display("cells_test: DELAYF");
    probe_delay(delay);
    check(near(delay, 250.0, 0.5), $sformatf("DEL_VALUE 10 gives %.0f ps", delay));
    repeat (5) step_probe(1'b0);
    probe_delay(delay);
    check(near(delay, 375.0, 0.5), $sformatf("five moves with DIRECTION 0 give %.0f ps", delay));
    step_probe(1'b1);
    probe_delay(delay);
    check(near(delay, 350.0, 0.5), $sformatf("one move with DIRECTION 1 gives %.0f ps", delay));
    probe_load = 1'b0;
    #1000 probe_load = 1'b1;
    probe_delay(delay);
    check(near(delay, 250.0, 0.5), $sformatf("LOADN returns to %.0f ps", delay));
    repeat (116) step_probe(1'b0);
    check(probe_flag === 1'b0, "CFLAG low below the last tap");
    repeat (5) step_probe(1'b0);
    probe_delay(delay);
    check(probe_flag === 1'b1 && near(delay, 3175.0, 0.5), $sformatf("tap 127 gives %.0f ps with CFLAG %b", delay, probe_flag));
    repeat (130) step_probe(1'b1);
    probe_delay(delay);
    check(probe_flag === 1'b1 && near(delay, 0.0, 0.5), $sformatf("tap 0 gives %.0f ps with CFLAG %b", delay, probe_flag));

    $display("cells_test: gearing and eye search");
    delay_load = 1'b0;
    repeat (2) @(posedge slow_clock);
    delay_load = 1'b1;
    for (int tap = 0; tap < 128; tap++) begin
      tap_passes(tap_ok[tap]);
      if (tap < 127) step_loopback(1'b0);
    end
    first_pass = -1;
    window_end = -1;
    for (int tap = 1; tap < 128 && window_end < 0; tap++) begin
      if (first_pass < 0 && tap_ok[tap] && !tap_ok[tap - 1]) first_pass = tap;
      if (first_pass >= 0 && !tap_ok[tap]) window_end = tap - 1;
    end
    check(first_pass == 3 && window_end == 77, $sformatf("first bounded eye window %0d to %0d, 3 to 77 expected", first_pass, window_end));
    check(!tap_ok[0] && !tap_ok[1] && !tap_ok[2] && !tap_ok[78] && !tap_ok[82] && tap_ok[83] && tap_ok[127],
          "taps within 60 ps of an edge fail and the second eye passes");

    // Centre the line and compare the stream
    centre = (first_pass + window_end) / 2;
    delay_load = 1'b0;
    repeat (2) @(posedge slow_clock);
    delay_load = 1'b1;
    for (int tap = 0; tap < centre; tap++) step_loopback(1'b0);
    repeat (8) @(posedge slow_clock);
    history = {};
    repeat (32) begin
      @(posedge slow_clock);
      #200;
      history.push_back(receive_word);
    end
    matched = 1'b0;
    for (int shift = 0; shift < 32 && !matched; shift++) begin
      bit same;
      same = 1'b1;
      for (int index = 8; index < 32; index++) begin
        logic [3:0] expected;
        logic [3:0] source;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          integer position;
          position = 4 * index + bit_index + shift;
          source = pattern(position / 4);
          expected[bit_index] = source[position % 4];
        end
        if (history[index] !== expected) same = 1'b0;
      end
      matched = same;
    end
    check(matched, $sformatf("centred tap %0d recovers the serialized stream, D0 and Q0 first", centre));

    $display("cells_test: I/O buffers");
    buffer_in = 1'b1;
    #10;
    check(buffer_out === 1'b1 && tristate_out === 1'b1 && bidir_out === 1'b1 && bidir_pad === 1'b1, "OB, OBZ and BB drive");

    finish_test();
  end

endmodule
