// Four-state pin check after reset

`timescale 1ps/1ps

module fourstate_tb;

  reg          osc_left = 1'b0;
  reg          osc_right = 1'b0;
  reg          usb_clock = 1'b0;
  reg          usb_rxf_n = 1'b1;
  reg          usb_txe_n = 1'b1;
  reg          credit_clock = 1'b0;
  reg          credit_data = 1'b0;
  wire         port_a_rx_clock;
  wire  [7:0]  port_a_rx_data;
  wire         port_a_tx_clock;
  wire  [1:0]  port_a_tx_data;
  wire         port_b_rx_clock;
  wire  [7:0]  port_b_rx_data;
  wire         port_b_tx_clock;
  wire  [1:0]  port_b_tx_data;
  wire         backend_tx_clock;
  wire  [10:0] backend_tx_data;
  wire         sdram_clock;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire  [7:0]  usb_data;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         link_up_a;
  wire         link_up_b;
  wire         aligned_a;
  wire         aligned_b;
  wire         engine_up_a;
  wire         engine_up_b;

  fetch_engine_top dut (
    .osc_left(osc_left), .osc_right(osc_right),
    .port_a_rx_clock(port_a_rx_clock), .port_a_rx_data(port_a_rx_data),
    .port_a_tx_clock(port_a_tx_clock), .port_a_tx_data(port_a_tx_data),
    .port_b_rx_clock(port_b_rx_clock), .port_b_rx_data(port_b_rx_data),
    .port_b_tx_clock(port_b_tx_clock), .port_b_tx_data(port_b_tx_data),
    .backend_tx_clock(backend_tx_clock), .backend_tx_data(backend_tx_data),
    .backend_credit_clock(credit_clock), .backend_credit_data(credit_data),
    .sdram_clock(sdram_clock), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_address(sdram_address),
    .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm),
    .usb_clock(usb_clock), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n)
  );

  training_driver driver_a (
    .link_clock(port_a_rx_clock), .link_data(port_a_rx_data),
    .engine_clock(port_a_tx_clock), .engine_data(port_a_tx_data),
    .link_up(link_up_a), .peer_aligned(aligned_a), .peer_up(engine_up_a)
  );

  training_driver driver_b (
    .link_clock(port_b_rx_clock), .link_data(port_b_rx_data),
    .engine_clock(port_b_tx_clock), .engine_data(port_b_tx_data),
    .link_up(link_up_b), .peer_aligned(aligned_b), .peer_up(engine_up_b)
  );

  // clocks, osc_right a little slow
  always #20000 osc_left = ~osc_left;
  always #20003 osc_right = ~osc_right;
  always #8333 usb_clock = ~usb_clock;

  // Repeat the credit message for 16 free buffers, every other field zero (check value 0x32)
  reg [63:0] credit_message = 64'hB500_1000_0000_0032;
  integer    credit_bit = 63;

  initial begin
    #1500;
    forever begin
      credit_clock = ~credit_clock;
      credit_data = credit_message[credit_bit];
      credit_bit = credit_bit == 0 ? 63 : credit_bit - 1;
      #2000;
    end
  end

  integer passed = 0;
  integer failed = 0;
  integer bad_samples = 0;
  integer samples = 0;
  reg     checking = 1'b0;
  reg [8*64-1:0] first_bad;

  // Check one group of pins for X or Z
  task check_known(input [8*24-1:0] name, input [31:0] value, input integer width);
    integer bit_index;
    reg bad;
    begin
      bad = 1'b0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) bad = 1'b1;
      if (bad) begin
        if (bad_samples == 0) begin
          first_bad = name;
          $display("[%0t ps] ERROR %0s is %b", $time, name, value);
        end
        bad_samples = bad_samples + 1;
      end
    end
  endtask

  // Count one final check
  task check(input ok, input [8*80-1:0] message);
    begin
      if (ok) passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("ERROR %0s", message);
      end
    end
  endtask

  // Sample every output pin and output enable
  task sample_pins;
    begin
      samples = samples + 1;
      check_known("port_a_tx_clock", port_a_tx_clock, 1);
      check_known("port_a_tx_data", port_a_tx_data, 2);
      check_known("port_b_tx_clock", port_b_tx_clock, 1);
      check_known("port_b_tx_data", port_b_tx_data, 2);
      check_known("backend_tx_clock", backend_tx_clock, 1);
      check_known("backend_tx_data", backend_tx_data, 11);
      check_known("sdram_clock", sdram_clock, 1);
      check_known("sdram_cs_n", sdram_cs_n, 1);
      check_known("sdram_ras_n", sdram_ras_n, 1);
      check_known("sdram_cas_n", sdram_cas_n, 1);
      check_known("sdram_we_n", sdram_we_n, 1);
      check_known("sdram_ba", sdram_ba, 2);
      check_known("sdram_address", sdram_address, 13);
      check_known("sdram_dqm", sdram_dqm, 4);
      check_known("usb_rd_n", usb_rd_n, 1);
      check_known("usb_wr_n", usb_wr_n, 1);
      check_known("usb_oe_n", usb_oe_n, 1);
      if (sdram_dq !== 32'hzzzz_zzzz || usb_data !== 8'hzz) begin
        if (bad_samples == 0) begin
          first_bad = "sdram_dq or usb_data enable";
          $display("[%0t ps] ERROR sdram_dq %h, usb_data %h, expected released", $time, sdram_dq, usb_data);
        end
        bad_samples = bad_samples + 1;
      end
    end
  endtask

  // Check again 1 ps after any pin changes, once its value has settled, so
  // that an unknown bit between two periodic samples is caught too.
  always @(port_a_tx_clock or port_a_tx_data or port_b_tx_clock or port_b_tx_data or
           backend_tx_clock or backend_tx_data or sdram_clock or sdram_cs_n or sdram_ras_n or
           sdram_cas_n or sdram_we_n or sdram_ba or sdram_address or sdram_dqm or sdram_dq or
           usb_data or usb_rd_n or usb_wr_n or usb_oe_n)
    if (checking) begin
      #1;
      sample_pins;
    end

  // Note every domain reset that is asserted
  reg [5:0] reset_seen = 6'b0;
  wire [5:0] domain_reset = {dut.core_reset, dut.sdram_reset, dut.usb_reset,
                             dut.tx_left_reset, dut.tx_right_reset, dut.credit_rx_reset};

  integer reset_index;

  always @(domain_reset)
    for (reset_index = 0; reset_index < 6; reset_index = reset_index + 1)
      if (domain_reset[reset_index] === 1'b1) reset_seen[reset_index] = 1'b1;

  // Find the idle symbol on the back-end lanes, nibble B on lane 10 and C
  // on the others, sampled in the middle of each bit
  reg [3:0] backend_nibble [0:10];
  reg       backend_idle = 1'b0;
  reg       idle_symbol;
  integer   backend_lane;

  always @(backend_tx_clock) begin
    #1000;
    idle_symbol = 1'b1;
    for (backend_lane = 0; backend_lane < 11; backend_lane = backend_lane + 1) begin
      backend_nibble[backend_lane] = {backend_nibble[backend_lane][2:0], backend_tx_data[backend_lane]};
      if (backend_nibble[backend_lane] !== (backend_lane == 10 ? 4'hB : 4'hC)) idle_symbol = 1'b0;
    end
    if (idle_symbol) backend_idle = 1'b1;
  end

  integer run_us;
  integer reset_time_ns;
  integer host_time_us;
  integer backend_time_us;
  integer next_report_us;

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 300;
    $display("four-state test: every output pin checked from reset release, links must train within %0d us",
             run_us);

    // wait for every domain reset to release
    wait (domain_reset === 6'b0);
    reset_time_ns = $time / 1000;
    checking = 1'b1;
    sample_pins;
    $display("[%0d ns] every domain reset released, resets seen asserted %b", reset_time_ns, reset_seen);

    // sample every 100 ns until both host links and the back end are up
    host_time_us = -1;
    backend_time_us = -1;
    next_report_us = 10;
    while ($time < run_us * 1000000 && (host_time_us < 0 || backend_time_us < 0)) begin
      sample_pins;
      if (host_time_us < 0 && link_up_a && link_up_b && engine_up_a && engine_up_b)
        host_time_us = $time / 1000000;
      if (backend_time_us < 0 && backend_idle) backend_time_us = $time / 1000000;
      if ($time >= next_report_us * 1000000) begin
        $display("[%0d us] host links a %b%b b %b%b, back end idle %b, %0d samples", $time / 1000000,
                 link_up_a, engine_up_a, link_up_b, engine_up_b, backend_idle, samples);
        next_report_us = next_report_us + 10;
      end
      #100000;
    end

    // keep checking for 20 us after the links are up
    repeat (200) begin
      sample_pins;
      #100000;
    end
    $display("host links up at %0d us, back end idle at %0d us, %0d samples", host_time_us, backend_time_us,
             samples);

    check(reset_seen === 6'b111111, "a domain reset was never asserted");
    check(link_up_a === 1'b1 && link_up_b === 1'b1, "a host link did not train at the bridge side");
    check(engine_up_a === 1'b1 && engine_up_b === 1'b1, "the engine sent no idle word on a host link");
    check(backend_idle === 1'b1, "the back end did not leave training");
    check(bad_samples == 0, "an output pin or output enable was X or Z after reset");
    check(sdram_cs_n === 1'b1 && sdram_ras_n === 1'b1 && sdram_cas_n === 1'b1 &&
          sdram_we_n === 1'b1 && sdram_dqm === 4'hF, "SDRAM pins not at their idle levels");
    check(usb_rd_n === 1'b1 && usb_wr_n === 1'b1 && usb_oe_n === 1'b1, "USB strobes not high");
    if (failed == 0) $display("PASS fourstate seed 0");
    else if (bad_samples > 0) $display("FAIL fourstate seed 0: %0s was X or Z in %0d samples", first_bad, bad_samples);
    else $display("FAIL fourstate seed 0: %0d checks failed", failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
