// Held-data handshake unit test

`timescale 1ps / 1ps

module sync_handshake_tb #(
  parameter bit CAPTURE_REGISTER = 1'b0
);

  `include "unit_harness.svh"

  logic        source_clock = 1'b0;
  logic        destination_clock = 1'b0;
  logic        source_reset = 1'b1;
  logic        destination_reset = 1'b1;
  logic        source_busy;
  logic        destination_valid;
  logic [15:0] destination_data;
  logic [15:0] counter = '0;

  // the core clock into a receive clock, with a little drift
  always #(10000) source_clock = !source_clock;
  always #(4013) destination_clock = !destination_clock;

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

  // load a rising count whenever the handshake is free
  int loads = 0;
  int loads_in_reset = 0;
  int captures_in_reset = 0;
  int delivered = 0;
  int out_of_order = 0;
  int after_reset = 0;
  bit reset_phase = 1'b0;
  int last_value = -1;
  logic [15:0] loaded [$];

  always @(posedge source_clock) begin
    if (!source_reset && !source_busy) begin
      loaded.push_back(counter);
      loads++;
      if (destination_reset)
        loads_in_reset++;
    end
    counter <= counter + 16'd1;
  end

  // every value arrives once, in the order loaded, and none while the source is in reset
  always @(posedge destination_clock) begin
    if (destination_valid) begin
      delivered++;
      if (reset_phase)
        after_reset++;
      while (loaded.size() > 0 && loaded[0] != destination_data)
        void'(loaded.pop_front());
      if (loaded.size() == 0 || int'(destination_data) <= last_value) begin
        out_of_order++;
        $display("[%0t ns] value %0d not loaded or not in order", $time / 1000, destination_data);
      end else begin
        void'(loaded.pop_front());
      end
      last_value = int'(destination_data);
    end
    if (dut.request_seen && !dut.acknowledge && !destination_reset && source_reset)
      captures_in_reset++;
  end

  initial begin
    $display("sync_handshake unit test%s", CAPTURE_REGISTER ? ", registered capture" : "");
    #(100ns);
    @(negedge source_clock);
    source_reset = 1'b0;
    @(negedge destination_clock);
    destination_reset = 1'b0;
    #(20us);
    check_at(delivered > 100 && out_of_order == 0, $sformatf("values arrive once and in order (%0d)", delivered));

    // reset each side alone at random points of the handshake
    reset_phase = 1'b1;
    for (int round = 0; round < 40; round++) begin
      #($urandom_range(900, 60) * 1000);
      if (round % 2 == 0) begin
        destination_reset = 1'b1;
        #($urandom_range(100, 5) * 1000);
        @(negedge destination_clock);
        destination_reset = 1'b0;
      end else begin
        source_reset = 1'b1;
        // A registered capture still delivers a word decided before the
        // reset, and its held word is never cleared.
        if (!CAPTURE_REGISTER) begin
          loaded.delete();
          last_value = -1;
        end
        #($urandom_range(100, 5) * 1000);
        @(negedge source_clock);
        source_reset = 1'b0;
      end
    end
    #(5us);
    check_at(loads_in_reset == 0, $sformatf("no load accepted while the destination is in reset (%0d)", loads_in_reset));
    check_at(captures_in_reset == 0, $sformatf("nothing captured while the source is in reset (%0d)", captures_in_reset));
    check_at(out_of_order == 0 && after_reset > 100,
          $sformatf("values arrive in order across 40 resets (%0d, %0d out of order)", after_reset, out_of_order));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

module sync_handshake_registered_tb;

  sync_handshake_tb #(.CAPTURE_REGISTER (1'b1)) bench ();

endmodule
