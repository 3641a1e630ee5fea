// Training failures and dead lanes

  localparam int NOISE_LANE = 6;
  localparam int HIGH_LANE = 5;
  localparam int LATE_LANE = 2;
  // two receive clocks of 8 bit times each at the nominal bit time
  localparam int LATE_PS = 16000;
  localparam longint ATTEMPT_LIMIT_PS = 400 * US;
  localparam int WINDOW_CORE_CLOCKS = 2000;
  localparam real COUNT_KHZ = 50.0;

  // Several tasks read lanes at once, and DIAG_SELECT is shared, so a
  // select and its read are taken as one step.
  bit diag_select_taken = 0;

  task automatic shared_diag_read(input int receiver, input int lane, input logic [15:0] address,
                                  output logic [31:0] data);
    logic [7:0] status;
    longint elapsed_ps;
    while (diag_select_taken) #(100000);
    diag_select_taken = 1;
    diag_read(receiver, lane, address, data, status, elapsed_ps);
    diag_select_taken = 0;
    check(status == 8'h00, $sformatf("read of 0x%03h of %s lane %0d answered status 0x%02h", address,
                                     RECEIVER_NAMES[receiver], lane, status));
  endtask

  // Give 1 when the bridge's status state changed after the fault was
  // raised, which can fail one tap of lanes 0 to 2 in the attempts read
  longint fault_started [2];

  function automatic bit status_changed_since(input int receiver, input int lane);
    real times [$];
    if (receiver > 1 || lane > 2) return 0;
    times = receiver == 0 ? bridge_a.state_change_times : bridge_b.state_change_times;
    foreach (times[i]) if (times[i] >= real'(fault_started[receiver])) return 1;
    return 0;
  endfunction

  // Wait until two more attempts have started, so that one whole attempt ran with the fault
  task automatic await_attempts(input int receiver, input string fault, output logic [31:0] training);
    logic [31:0] first;
    longint deadline;
    if (receiver < 2) fault_started[receiver] = $time;
    shared_diag_read(receiver, 0, REG_TRAINING_STATUS, first);
    training = first;
    deadline = $time + ATTEMPT_LIMIT_PS;
    while (16'(training[31:16] - first[31:16]) < 2 && $time < deadline) begin
      #(5 * US);
      shared_diag_read(receiver, 0, REG_TRAINING_STATUS, training);
    end
    check(16'(training[31:16] - first[31:16]) >= 2,
          $sformatf("%s: %s attempts moved from %0d to %0d in %0d us", fault, RECEIVER_NAMES[receiver], first[31:16],
                    training[31:16], ATTEMPT_LIMIT_PS / US));
    $display("[%9.1f us] diag: %s: %s TRAINING_STATUS 0x%08h, %0d attempts since the fault", $time / 1.0e6, fault,
             RECEIVER_NAMES[receiver], training, 16'(training[31:16] - first[31:16]));
  endtask

  function automatic void expect_failure(input int receiver, input string fault, input logic [31:0] training,
                                         input int step, input logic [7:0] mask);
    check(training[2:0] == 3'(step) && training[15:8] == mask && training[7:3] == 0,
          $sformatf("%s: %s TRAINING_STATUS 0x%08h, expected step %0d with mask 0x%02h", fault,
                    RECEIVER_NAMES[receiver], training, step, mask));
  endfunction

  // A flat lane passes every tap, so it reads the whole range, set tap 63, no transition
  function automatic void expect_flat_lane(input int receiver, input int lane, input string fault,
                                           input logic [31:0] value);
    check(value[31] && !value[28] && !value[27] && value[26:24] == 0 && value[6:0] == 0 && value[14:8] == 127 &&
          (value[22:16] == 63 || value[22:16] == 64) && (value & 32'h6080_8080) == 0,
          $sformatf("%s: %s lane %0d LANE_RESULT 0x%08h, expected valid, no transition, window 0 to 127 and set tap 63",
                    fault, RECEIVER_NAMES[receiver], lane, value));
    $display("[%9.1f us] diag: %s: %s lane %0d LANE_RESULT 0x%08h", $time / 1.0e6, fault, RECEIVER_NAMES[receiver],
             lane, value);
  endfunction

  // Read every lane: the faulty one against its own rule, the others against their eyes
  task automatic check_failed_lanes(input int receiver, input string fault, input int faulty_lane,
                                    input bit before_nibble, input bit before_lane);
    logic [31:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      shared_diag_read(receiver, lane, REG_LANE_RESULT, value);
      if (lane == faulty_lane) continue;
      check_lane_result(receiver, lane, value, lane_skew_of(receiver, lane), $sformatf("%s:", fault),
                        status_changed_since(receiver, lane));
      if (before_nibble)
        check(value[25:24] == 0, $sformatf("%s: %s lane %0d LANE_RESULT 0x%08h has a rotation after a step 1 failure",
                                           fault, RECEIVER_NAMES[receiver], lane, value));
      if (before_lane)
        check(!value[26], $sformatf("%s: %s lane %0d LANE_RESULT 0x%08h has its one-clock bit before step 3 ended",
                                    fault, RECEIVER_NAMES[receiver], lane, value));
    end
  endtask

  // Drive one lane of port A with random bits at random times
  bit noise_on = 0;
  int unsigned noise_state = 32'h1234_5679;

  task automatic drive_noise(input int lane);
    bridge_a.stuck_lanes[lane] = 1'b1;
    while (noise_on) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      bridge_a.stuck_level[lane] = noise_state[7];
      #(700 + noise_state[20:11] % 600);
    end
    bridge_a.stuck_lanes[lane] = 1'b0;
  endtask

  // Port A: a lane with no window, a lane stuck at 1, a lane two clocks late
  task automatic port_a_failures();
    logic [31:0] training;
    logic [31:0] value;
    string fault;

    // step 1, the noisy lane alone in the mask and reading no window
    fault = $sformatf("noise on port A lane %0d", NOISE_LANE);
    $display("[%9.1f us] diag: %s", $time / 1.0e6, fault);
    noise_on = 1;
    fork
      drive_noise(NOISE_LANE);
    join_none
    await_attempts(0, fault, training);
    expect_failure(0, fault, training, 1, 8'(1 << NOISE_LANE));
    shared_diag_read(0, NOISE_LANE, REG_LANE_RESULT, value);
    check(value == 32'h9800_0000, $sformatf("%s: LANE_RESULT 0x%08h, expected 0x98000000 (valid, transition, no window)",
                                            fault, value));
    $display("[%9.1f us] diag: %s: lane %0d LANE_RESULT 0x%08h", $time / 1.0e6, fault, NOISE_LANE, value);
    check_failed_lanes(0, fault, NOISE_LANE, 1, 1);
    noise_on = 0;
    #(2 * US);

    // step 2, a lane stuck at 1
    fault = $sformatf("port A lane %0d stuck at 1", HIGH_LANE);
    $display("[%9.1f us] diag: %s", $time / 1.0e6, fault);
    bridge_a.stuck_level[HIGH_LANE] = 1'b1;
    bridge_a.stuck_lanes[HIGH_LANE] = 1'b1;
    await_attempts(0, fault, training);
    expect_failure(0, fault, training, 2, 8'(1 << HIGH_LANE));
    shared_diag_read(0, HIGH_LANE, REG_LANE_RESULT, value);
    expect_flat_lane(0, HIGH_LANE, fault, value);
    check_failed_lanes(0, fault, HIGH_LANE, 0, 1);
    bridge_a.stuck_lanes[HIGH_LANE] = 1'b0;

    // step 3, a lane two clocks behind the others
    fault = $sformatf("port A lane %0d two clocks late", LATE_LANE);
    $display("[%9.1f us] diag: %s", $time / 1.0e6, fault);
    bridge_a.lane_skew_ps[LATE_LANE] += LATE_PS;
    await_attempts(0, fault, training);

    // The step can start between the other lanes' marker and the late lane's,
    // and the late lane is then the first to see one and the others are late.
    if (training[15:8] == ~8'(1 << LATE_LANE))
      expect_failure(0, fault, training, 3, ~8'(1 << LATE_LANE));
    else
      expect_failure(0, fault, training, 3, 8'(1 << LATE_LANE));
    check_failed_lanes(0, fault, -1, 0, 1);
    bridge_a.lane_skew_ps[LATE_LANE] -= LATE_PS;

    // The skew step falls inside an eye search and can fail the tap under
    // test, so the end-of-run result comes from a retrain after it.
    clean_retrain(0);
  endtask

  // Port B: the check step failing at a status word and at a training pattern
  task automatic port_b_failures();
    // bits inverted, block position, expected mask and name of each fault
    localparam logic [31:0] FLIPS [3] = '{32'h0000_0030, 32'h0100_0050, 32'h0001_0000};
    localparam int POSITIONS [3] = '{7, 7, 2};
    localparam logic [7:0] MASKS [3] = '{8'h07, 8'h42, 8'h10};
    localparam string NAMES [3] = '{"status word with lane 1 at another valid state",
                                    "status word with lane 1 at no valid state and lane 6 at 0xD",
                                    "third training pattern with lane 4 at 0"};
    logic [31:0] training;
    foreach (FLIPS[i]) begin
      string fault;
      fault = $sformatf("port B %s", NAMES[i]);
      $display("[%9.1f us] diag: %s", $time / 1.0e6, fault);
      bridge_b.block_flip[POSITIONS[i]] = FLIPS[i];
      await_attempts(1, fault, training);
      expect_failure(1, fault, training, 4, MASKS[i]);
      check_failed_lanes(1, fault, -1, 0, 0);
      bridge_b.block_flip[POSITIONS[i]] = '0;
    end
  endtask

  // Credit receiver: a dead lane fails message alignment with its transition bit clear
  task automatic credit_dead_lane();
    logic [31:0] training;
    logic [31:0] value;
    string fault;
    fault = "credit lane held at 0";
    while (!flash.aligned) #(US);
    $display("[%9.1f us] diag: %s", $time / 1.0e6, fault);
    flash.credit_lane_loss(int'(ATTEMPT_LIMIT_PS / 1000));
    await_attempts(RECEIVER_CREDIT, fault, training);
    expect_failure(RECEIVER_CREDIT, fault, training, 2, 8'h01);
    shared_diag_read(RECEIVER_CREDIT, 0, REG_LANE_RESULT, value);
    expect_flat_lane(RECEIVER_CREDIT, 0, fault, value);
    flash.credit_stop_until = 0.0;
  endtask

`ifndef NETLIST
  // Count core clocks from the core reset, which start the clock monitor's
  // windows, and the credit clock's edges at every window end.
  longint core_clocks_run = 0;
  longint credit_edges = 0;
  longint credit_edges_at_window [$];

  always @(posedge dut.credit_rx_clk) credit_edges++;

  always @(posedge dut.core_clk)
    if (dut.core_reset) begin
      core_clocks_run = 0;
      credit_edges_at_window.delete();
      credit_edges_at_window.push_back(credit_edges);
    end else begin
      core_clocks_run++;
      if (core_clocks_run % WINDOW_CORE_CLOCKS == 0) credit_edges_at_window.push_back(credit_edges);
    end

  // The credit clock stopped for 5 us inside one window: the reading just
  // after the loss holds the window before, the window with the loss reads
  // the edges that PLL_LL gave in it, and the next ones read the rate again.
  task automatic credit_frequency_after_loss();
    longint window;
    longint window_end;
    longint edges_then;
    int readings;
    int compared;
    logic [31:0] khz;
    logic [31:0] value;
    real offset_ppm;
    real drift_bound_ppm;
    while (!flash.aligned) #(US);
    #(10 * US);

    // stop the clock 15 us into the next window
    window = core_clocks_run / WINDOW_CORE_CLOCKS + 1;
    while (core_clocks_run < window * WINDOW_CORE_CLOCKS + 750) @(posedge dut.core_clk);
    $display("[%9.1f us] diag: credit clock stopped for 5 us, 15 us into clock window %0d", $time / 1.0e6, window);
    note_clock_disturbance();
    flash.credit_clock_stop(5000);
    #(2 * US);
    usb_read(REG_PLL_LOCK, value);
    usb_read(REG_CREDIT_CLOCK_KHZ, khz);
    check(value == 3, $sformatf("PLL_LOCK reads 0x%08h 2 us after the credit clock stopped, expected 3", value));
    edges_then = credit_edges_at_window[window] - credit_edges_at_window[window - 1];
    check(real'(khz) >= COUNT_KHZ * (edges_then - 2) && real'(khz) <= COUNT_KHZ * (edges_then + 2),
          $sformatf("CREDIT_CLOCK_KHZ reads %0d just after the PLL loss, the window before gave %0d edges (%0.0f kHz)",
                    khz, edges_then, COUNT_KHZ * edges_then));
    $display("[%9.1f us] diag: CREDIT_CLOCK_KHZ %0d just after the PLL loss, the window before %0d edges", $time / 1.0e6,
             khz, edges_then);

    // every reading against the window that it holds, away from the window ends
    readings = 0;
    compared = 0;
    window_end = (window + 3) * WINDOW_CORE_CLOCKS;
    while (core_clocks_run < window_end) begin
      longint shown;
      longint clocks_at_read;
      usb_read(REG_CREDIT_CLOCK_KHZ, khz);
      clocks_at_read = core_clocks_run;
      readings++;
      shown = clocks_at_read / WINDOW_CORE_CLOCKS;
      if (clocks_at_read % WINDOW_CORE_CLOCKS < 100 || clocks_at_read % WINDOW_CORE_CLOCKS > WINDOW_CORE_CLOCKS - 100 ||
          shown < 1 || shown >= credit_edges_at_window.size())
        continue;
      edges_then = credit_edges_at_window[shown] - credit_edges_at_window[shown - 1];
      compared++;
      check(real'(khz) >= COUNT_KHZ * (edges_then - 2) && real'(khz) <= COUNT_KHZ * (edges_then + 2),
            $sformatf("CREDIT_CLOCK_KHZ reads %0d around the PLL loss, and the window ending at core clock %0d gave %0d edges",
                      khz, shown * WINDOW_CORE_CLOCKS, edges_then));
      if (shown == window + 1)
        $display("[%9.1f us] diag: CREDIT_CLOCK_KHZ %0d for the window of the loss, %0d edges in it", $time / 1.0e6,
                 khz, edges_then);
      #(3 * US);
    end
    check(compared >= 20, $sformatf("only %0d of %0d frequency readings around the PLL loss were compared", compared,
                                    readings));
    clock_offset(RECEIVER_CREDIT, offset_ppm, drift_bound_ppm);
    edges_then = credit_edges_at_window[window + 1] - credit_edges_at_window[window];
    check(real'(edges_then) < 0.9 * NOMINAL_KHZ * (1.0 + offset_ppm * 1.0e-6) / COUNT_KHZ,
          $sformatf("the window of the PLL loss held %0d credit clock edges, no fewer than without a loss", edges_then));
    note_clock_disturbance();
  endtask
`endif

  // Training failures at steps 1 to 4 and dead lanes
  task automatic diag_training_failures();
`ifdef NETLIST
    check(0, "diag_case training_failures needs the RTL hierarchy, which the netlist does not have");
`else
    fork
      port_a_failures();
      port_b_failures();
      begin
        credit_dead_lane();
        credit_frequency_after_loss();
      end
    join
`endif
  endtask
