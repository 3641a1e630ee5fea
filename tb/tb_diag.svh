// Link diagnostics checks

  localparam logic [15:0] REG_CONTROL          = 16'h004;
  localparam logic [15:0] REG_SOFT_RESET       = 16'h008;
  localparam logic [15:0] REG_DIAG_SELECT      = 16'h0A8;
  localparam logic [15:0] REG_LANE_RESULT      = 16'h0AC;
  localparam logic [15:0] REG_TRAINING_STATUS  = 16'h0B0;
  localparam logic [15:0] REG_LOSS_CAUSES_A    = 16'h0B4;
  localparam logic [15:0] REG_LOSS_CAUSES_B    = 16'h0B8;
  localparam logic [15:0] REG_LOSS_RETRAINS    = 16'h0BC;
  localparam logic [15:0] REG_CREDIT_LOSSES    = 16'h0C0;
  localparam logic [15:0] REG_RX_CLOCK_A_KHZ   = 16'h0C4;
  localparam logic [15:0] REG_RX_CLOCK_B_KHZ   = 16'h0C8;
  localparam logic [15:0] REG_CREDIT_CLOCK_KHZ = 16'h0CC;
  localparam logic [15:0] REG_PLL_LOCK         = 16'h0D0;
  localparam logic [15:0] REG_DIAG_READS       = 16'h0D4;

  localparam logic [7:0] STATUS_NO_ANSWER = 8'h03;
  localparam int RECEIVER_CREDIT = 2;
  localparam int RECEIVER_NONE = 3;
  localparam string RECEIVER_NAMES [4] = '{"port A", "port B", "credit", "none"};

  // DELAYF and IDDRX2F models of tb/cells
  localparam int DELAY_TAP_PS = 25;
  localparam int DELAY_TAPS = 128;
  localparam real HOLD_WINDOW_PS = 60.0;
  localparam real NOMINAL_UI_PS = 2000.0;
  // The largest drawn skew stays 50 ps inside 1 UI, so a skewed edge never
  // passes the next one when a bridge runs fast.
  localparam int SKEW_LIMIT_PS = 1949;
  localparam int TAP_TOLERANCE = 1;
  // A clock measurement reads one count of 50 kHz either way of the true rate.
  localparam real KHZ_COUNT = 50.0;
  localparam real NOMINAL_KHZ = 250000.0;
  localparam longint MEASURE_SETTLE_PS = 90 * US;
  // A forwarded clock of 10 MHz keeps four receive clocks inside the core's
  // 64-clock stop detection, and 5 MHz does not (see tb/README.md).
  localparam longint SLOW_UI_PS = 50000;

  // case settings of this part
  bit     lane_skew_fixed = 0;
  int     jitter_ps = 100;
  int     set_skews [2][$];
  int     jitter_port [$];
  int     jitter_lane [$];
  int     jitter_lane_ps [$];
  string  diag_case = "";
  int     stuck_port = -1;
  int     stuck_lane = 0;
  int     stuck_level = 0;

  // run state of this part
  bit     diag_done = 1;
  int     diag_losses_caused = 0;
  longint clock_disturbed_at = 0;
  longint id_read_ps = 0;

  // Read one key of this part, or give 0 for a key it does not know
  function automatic bit take_diag_setting(input string where, input string key, input string value);
    string fields [$];
    int start;
    longint number;
    case (key)
      "lane_skew": begin
        if (value != "random" && value != "fixed") check(0, $sformatf("%s: lane_skew must be random or fixed", where));
        lane_skew_fixed = value == "fixed";
      end
      "diag_case": begin
        if (!(value inside {"stuck_lane", "clock_stop", "slow_clock", "credit_pll_loss", "loss_causes",
                            "read_while_training", "reset_reads", "counter_wrap", "training_failures", "status_in_eye",
                            "status_at_edge", "status_twice", "narrow_lane", "minimum_width"}))
          check(0, $sformatf("%s: diag_case '%s' is not known", where, value));
        diag_case = value;
      end
      "jitter_ps": begin
        if (!parse_number(value, number) || number < 0 || number > 900)
          check(0, $sformatf("%s: jitter_ps takes 0 to 900", where));
        jitter_ps = number;
      end
      "lane_skew_a", "lane_skew_b": begin
        split_words(value, fields);
        if (fields.size() != 8) check(0, $sformatf("%s: %s takes eight skews in ps", where, key));
        set_skews[key == "lane_skew_b"].delete();
        foreach (fields[i]) begin
          if (!parse_number(fields[i], number) || number < 0 || number > SKEW_LIMIT_PS)
            check(0, $sformatf("%s: %s skew '%s' is not 0 to %0d", where, key, fields[i], SKEW_LIMIT_PS));
          set_skews[key == "lane_skew_b"].push_back(number);
        end
      end
      "lane_jitter": begin
        string entries [$];
        split_words(value, entries);
        foreach (entries[e]) begin
          fields.delete();
          start = 0;
          for (int i = 0; i <= entries[e].len(); i++)
            if (i == entries[e].len() || entries[e].getc(i) == ":") begin
              fields.push_back(entries[e].substr(start, i - 1));
              start = i + 1;
            end
          if (fields.size() != 3 || !(fields[0] inside {"a", "b"}) || !parse_number(fields[1], number) || number < 0 ||
              number > 7) begin
            check(0, $sformatf("%s: lane_jitter takes port:lane:ps entries", where));
            return 1;
          end
          jitter_port.push_back(fields[0] == "a" ? 0 : 1);
          jitter_lane.push_back(number);
          if (!parse_number(fields[2], number) || number < 0 || number > 900)
            check(0, $sformatf("%s: lane_jitter bound must be 0 to 900 ps", where));
          jitter_lane_ps.push_back(number);
        end
      end
      "stuck_lane": begin
        start = 0;
        for (int i = 0; i <= value.len(); i++)
          if (i == value.len() || value.getc(i) == ":") begin
            fields.push_back(value.substr(start, i - 1));
            start = i + 1;
          end
        if (fields.size() != 3 || !(fields[0] inside {"a", "b"}) || !parse_number(fields[1], number) || number < 0 ||
            number > 7) begin
          check(0, $sformatf("%s: stuck_lane takes port:lane:level", where));
          return 1;
        end
        stuck_port = fields[0] == "a" ? 0 : 1;
        stuck_lane = number;
        if (!parse_number(fields[2], number) || number < 0 || number > 1)
          check(0, $sformatf("%s: stuck_lane level must be 0 or 1", where));
        stuck_level = number;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Draw every lane's skew from the case seed
  //
  // The draw keeps its own generator, but the IDDRX2F model's bits at the
  // eye search's failing taps come from $urandom, so the commands drawn
  // after training still move with the skews. With lane_skew_ps the old
  // draw from the seeded $urandom stays as it was.
  int unsigned skew_state;

  function automatic int next_skew(input int limit);
    skew_state ^= skew_state << 13;
    skew_state ^= skew_state >> 17;
    skew_state ^= skew_state << 5;
    return int'(skew_state % (limit + 1));
  endfunction

  // Set the jitter bounds before the first edge, each model with a
  // generator of its own drawn from the case seed
  function automatic void set_jitter();
    int largest [2];
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    for (int lane = 0; lane < 8; lane++) begin
      bridge_a.lane_jitter_ps[lane] = jitter_ps;
      bridge_b.lane_jitter_ps[lane] = jitter_ps;
    end
    foreach (jitter_port[i])
      if (jitter_port[i] == 0) bridge_a.lane_jitter_ps[jitter_lane[i]] = jitter_lane_ps[i];
      else bridge_b.lane_jitter_ps[jitter_lane[i]] = jitter_lane_ps[i];
    largest = '{0, 0};
    for (int lane = 0; lane < 8; lane++) begin
      if (bridge_a.lane_jitter_ps[lane] > largest[0]) largest[0] = bridge_a.lane_jitter_ps[lane];
      if (bridge_b.lane_jitter_ps[lane] > largest[1]) largest[1] = bridge_b.lane_jitter_ps[lane];
    end
    bridge_a.clock_delay_ps = largest[0];
    bridge_b.clock_delay_ps = largest[1];
    flash.credit_jitter_ps = jitter_ps;
    bridge_a.jitter_state = seed * 32'h85EB_CA6B ^ 32'h1B87_3593;
    bridge_b.jitter_state = seed * 32'hC2B2_AE35 ^ 32'h27D4_EB2F;
    flash.jitter_state = seed * 32'h1656_67B1 ^ 32'h6C8E_9CF5;
    if (bridge_a.jitter_state == 0) bridge_a.jitter_state = 1;
    if (bridge_b.jitter_state == 0) bridge_b.jitter_state = 1;
    if (flash.jitter_state == 0) flash.jitter_state = 1;
    $display("jitter bound %0d ps on every bridge lane and the credit lane", jitter_ps);
    foreach (jitter_port[i])
      $display("jitter bound %0d ps on port %s lane %0d", jitter_lane_ps[i], jitter_port[i] == 0 ? "A" : "B",
               jitter_lane[i]);
  endfunction

  task automatic draw_lane_skews();
    if (lane_skew_ps >= 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        bridge_a.lane_skew_ps[lane] = $urandom_range(lane_skew_ps, 0);
        bridge_b.lane_skew_ps[lane] = $urandom_range(lane_skew_ps, 0);
      end
    end else if (!lane_skew_fixed) begin
      skew_state = seed * 32'h9E37_79B9 ^ 32'h2545_F491;
      if (skew_state == 0) skew_state = 1;
      for (int lane = 0; lane < 8; lane++) begin
        bridge_a.lane_skew_ps[lane] = next_skew(SKEW_LIMIT_PS);
        bridge_b.lane_skew_ps[lane] = next_skew(SKEW_LIMIT_PS);
      end
    end
    foreach (set_skews[port])
      foreach (set_skews[port][lane])
        if (port == 0) bridge_a.lane_skew_ps[lane] = set_skews[port][lane];
        else bridge_b.lane_skew_ps[lane] = set_skews[port][lane];
    set_jitter();
    if (stuck_port >= 0) begin
      if (stuck_port == 0) begin
        bridge_a.stuck_lanes[stuck_lane] = 1'b1;
        bridge_a.stuck_level[stuck_lane] = 1'(stuck_level);
      end else begin
        bridge_b.stuck_lanes[stuck_lane] = 1'b1;
        bridge_b.stuck_level[stuck_lane] = 1'(stuck_level);
      end
    end
    for (int lane = 0; lane < 8; lane++)
      $display("lane %0d skew: port A %0d ps, port B %0d ps", lane, bridge_a.lane_skew_ps[lane],
               bridge_b.lane_skew_ps[lane]);
  endtask

  // A spoiled credit message can fail a tap of the credit receiver's eye
  // search, which keeps its own rule.
  function automatic bit lane_disturbed(input int receiver, input int lane);
    return receiver == RECEIVER_CREDIT && flash.spoiled_before_last_exit;
  endfunction

  function automatic int lane_skew_of(input int receiver, input int lane);
    if (receiver == 0) return bridge_a.lane_skew_ps[lane];
    if (receiver == 1) return bridge_b.lane_skew_ps[lane];
    return 0;
  endfunction

  // Eye prediction
  //
  // A data edge leaves the bridge with its forwarded clock edge, which reaches
  // IDDRX2F with no delay in the cell models, and reaches D after the lane's
  // skew, its jitter and the tap delay. A sample is random when the edge
  // comes less than 60 ps before its clock edge or at most 60 ps after it.
  // Half of the edges are shifted by about the jitter bound either way, so a
  // tap passes every dwell when the bound keeps every edge out of that zone,
  // fails every dwell when the bound's shift reaches it, and can do either in
  // the 20 ps between, which only the even part of the jitter reaches.
  localparam int TAP_PASSES = 0;
  localparam int TAP_FAILS = 1;
  localparam int TAP_EITHER = 2;
  localparam int JITTER_SPREAD_PS = 10;
  localparam int MIN_WINDOW_TAPS = 11;
  localparam int MAX_EITHER_TAPS = 10;
  localparam int EYE_TAKEN = 0;
  localparam int EYE_NARROW = 1;
  localparam int EYE_NONE = 2;

  typedef struct {
    int kind;
    int first;
    int last;
    real centre;
  } eye_outcome_t;

  function automatic int tap_class(input real delay_ps, input real ui_ps, input int jitter_ps);
    real phase;
    real spread;
    real low;
    real high;
    phase = delay_ps - ui_ps * $floor(delay_ps / ui_ps);
    spread = jitter_ps < JITTER_SPREAD_PS ? jitter_ps : JITTER_SPREAD_PS;
    low = HOLD_WINDOW_PS + jitter_ps;
    high = ui_ps - HOLD_WINDOW_PS - jitter_ps;
    if (phase > low && phase <= high) return TAP_PASSES;
    if (phase > low - 2 * spread && phase <= low) return TAP_EITHER;
    if (phase > high && phase <= high + 2 * spread) return TAP_EITHER;
    return TAP_FAILS;
  endfunction

  // Give the bridge or flash clock's offset and drift bound in ppm
  function automatic void clock_offset(input int receiver, output real offset_ppm, output real drift_bound_ppm);
    if (receiver == RECEIVER_CREDIT) begin
      offset_ppm = flash.ppm;
      drift_bound_ppm = 0.0;
    end else begin
      offset_ppm = receiver == 0 ? bridge_a.ppm : bridge_b.ppm;
      drift_bound_ppm = receiver == 0 ? bridge_a.drift_limit_ppm : bridge_b.drift_limit_ppm;
    end
  endfunction

  function automatic int lane_jitter_of(input int receiver, input int lane);
    if (receiver == 0) return bridge_a.lane_jitter_ps[lane];
    if (receiver == 1) return bridge_b.lane_jitter_ps[lane];
    return flash.credit_jitter_ps;
  endfunction

  // Class every tap over the bridge's bit times and 1 ps of time rounding
  function automatic void classify_taps(input int receiver, input int skew_ps, input int jitter_ps,
                                        output int classes [DELAY_TAPS]);
    real offset_ppm;
    real drift_bound_ppm;
    real ui_ps;
    int  found;
    clock_offset(receiver, offset_ppm, drift_bound_ppm);
    for (int tap = 0; tap < DELAY_TAPS; tap++) begin
      classes[tap] = -1;
      for (int drift = -1; drift <= 1; drift++)
        for (int rounding = -1; rounding <= 1; rounding++) begin
          ui_ps = NOMINAL_UI_PS / (1.0 + (offset_ppm + drift * drift_bound_ppm) * 1.0e-6);
          found = tap_class(real'(skew_ps + rounding + DELAY_TAP_PS * tap), ui_ps, jitter_ps);
          if (classes[tap] < 0) classes[tap] = found;
          else if (classes[tap] != found) classes[tap] = TAP_EITHER;
        end
    end
  endfunction

  // The specification's eye search over one set of passing taps
  function automatic void search_eye(input bit passes [DELAY_TAPS], input int min_width, output int kind,
                                     output int first, output int last);
    int tap;
    int start;
    int best_first;
    int best_last;
    kind = EYE_NONE;
    first = 0;
    last = 0;
    best_first = -1;
    best_last = -1;
    tap = 0;
    while (tap < DELAY_TAPS && passes[tap]) tap++;
    if (tap == DELAY_TAPS) begin
      kind = EYE_TAKEN;
      last = DELAY_TAPS - 1;
      return;
    end
    while (tap < DELAY_TAPS) begin
      while (tap < DELAY_TAPS && !passes[tap]) tap++;
      if (tap == DELAY_TAPS) break;
      start = tap;
      while (tap < DELAY_TAPS && passes[tap]) tap++;
      if (tap - start >= min_width) begin
        kind = EYE_TAKEN;
        first = start;
        last = tap - 1;
        return;
      end
      if (best_first < 0 || tap - start > best_last - best_first + 1) begin
        best_first = start;
        best_last = tap - 1;
      end
    end
    if (best_first >= 0) begin
      kind = EYE_NARROW;
      first = best_first;
      last = best_last;
    end
  endfunction

  // Every result that the eye search can give, each taps that can go either
  // way taken both ways, with the centre of the taps that always pass inside
  // its window
  function automatic void predict_eye(input int receiver, input int lane, input int skew_ps,
                                      output eye_outcome_t outcomes [$], output int either_taps);
    int classes [DELAY_TAPS];
    int either [$];
    bit passes [DELAY_TAPS];
    eye_outcome_t outcome;
    bit known;
    int sure_first;
    int sure_last;
    classify_taps(receiver, skew_ps, lane_jitter_of(receiver, lane), classes);
    outcomes = {};
    foreach (classes[tap]) if (classes[tap] == TAP_EITHER) either.push_back(tap);
    either_taps = either.size();
    for (int i = 1; i < either.size(); i++)
      check(either[i] != either[i - 1] + 1,
            $sformatf("%s lane %0d (skew %0d ps): taps %0d and %0d can both go either way, so a window edge can move by two taps",
                      RECEIVER_NAMES[receiver], lane, skew_ps, either[i - 1], either[i]));
    if (either.size() > MAX_EITHER_TAPS) return;
    for (int combination = 0; combination < 1 << either.size(); combination++) begin
      foreach (classes[tap]) passes[tap] = classes[tap] == TAP_PASSES;
      foreach (either[i]) passes[either[i]] = combination[i];
      search_eye(passes, receiver == RECEIVER_CREDIT ? 1 : MIN_WINDOW_TAPS, outcome.kind, outcome.first, outcome.last);
      sure_first = -1;
      sure_last = -1;
      for (int tap = outcome.first; tap <= outcome.last; tap++)
        if (classes[tap] == TAP_PASSES) begin
          if (sure_first < 0) sure_first = tap;
          sure_last = tap;
        end
      outcome.centre = sure_first < 0 ? (outcome.first + outcome.last) / 2.0 : (sure_first + sure_last) / 2.0;
      known = 0;
      foreach (outcomes[i])
        if (outcomes[i].kind == outcome.kind && outcomes[i].first == outcome.first && outcomes[i].last == outcome.last)
          known = 1;
      if (!known) outcomes.push_back(outcome);
    end
  endfunction

  function automatic string outcomes_text(input eye_outcome_t outcomes [$]);
    string text;
    text = "";
    foreach (outcomes[i]) begin
      if (i > 0) text = {text, " or "};
      if (outcomes[i].kind == EYE_NONE) text = {text, "no window"};
      else if (outcomes[i].kind == EYE_NARROW)
        text = {text, $sformatf("narrow %0d to %0d", outcomes[i].first, outcomes[i].last)};
      else text = {text, $sformatf("%0d to %0d (centre %0.1f)", outcomes[i].first, outcomes[i].last, outcomes[i].centre)};
    end
    if (outcomes.size() == 0) text = "nothing";
    return text;
  endfunction

  // Check that a credit window lies in one run of taps that can pass, with at
  // least one edge at the run's own edge, as when one tap of the run failed
  // on a spoiled credit message
  function automatic bit window_in_run(input int receiver, input int first, input int last, input int skew_ps);
    int classes [DELAY_TAPS];
    int run_start;
    int tap;
    classify_taps(receiver, skew_ps, lane_jitter_of(receiver, 0), classes);
    tap = 0;
    while (tap < DELAY_TAPS) begin
      while (tap < DELAY_TAPS && classes[tap] == TAP_FAILS) tap++;
      run_start = tap;
      while (tap < DELAY_TAPS && classes[tap] != TAP_FAILS) tap++;
      if (run_start < DELAY_TAPS && first >= run_start && last <= tap - 1 && first <= last &&
          (first <= run_start + 1 || last >= tap - 2))
        return 1;
    end
    return 0;
  endfunction

  // Check one lane's result against the prediction for a lane that took a window
  //
  // The window must be one that the eye search can take, and the set tap
  // must be the window's centre and lie within one tap of the centre of the
  // taps that always pass.
  function automatic void check_lane_result(input int receiver, input int lane, input logic [31:0] value,
                                            input int skew_ps, input string context_text, input bit disturbed = 0);
    int first;
    int last;
    int set;
    int either_taps;
    eye_outcome_t outcomes [$];
    bit matched;
    real centre;
    string name;
    string note_text;
    name = $sformatf("%s %s lane %0d", context_text, RECEIVER_NAMES[receiver], lane);
    first = value[6:0];
    last = value[14:8];
    set = value[22:16];
    check(value[31], $sformatf("%s: LANE_RESULT 0x%08h has valid clear", name, value));
    check(!value[28], $sformatf("%s: LANE_RESULT 0x%08h reports no window", name, value));
    check(!value[29], $sformatf("%s: LANE_RESULT 0x%08h reports a window too narrow", name, value));
    check(value[27], $sformatf("%s: LANE_RESULT 0x%08h has transition seen clear", name, value));
    check((value & 32'h4080_8080) == 0, $sformatf("%s: LANE_RESULT 0x%08h has a reserved bit set", name, value));
    if (receiver == RECEIVER_CREDIT)
      check(value[26:24] == 0, $sformatf("%s: LANE_RESULT 0x%08h has a rotation or one-clock delay", name, value));

    predict_eye(receiver, lane, skew_ps, outcomes, either_taps);
    check(either_taps <= MAX_EITHER_TAPS,
          $sformatf("%s (skew %0d ps): %0d taps can go either way, too many to predict", name, skew_ps, either_taps));
    matched = 0;
    centre = -1.0;
    foreach (outcomes[i])
      if (outcomes[i].kind == EYE_TAKEN && outcomes[i].first == first && outcomes[i].last == last) begin
        matched = 1;
        centre = outcomes[i].centre;
      end
    // A window taken inside a run after a spoiled message is centred on the
    // taps of that window that always pass.
    if (!matched && disturbed && receiver == RECEIVER_CREDIT && window_in_run(receiver, first, last, skew_ps)) begin
      int classes [DELAY_TAPS];
      int sure_first;
      int sure_last;
      matched = 1;
      classify_taps(receiver, skew_ps, lane_jitter_of(receiver, lane), classes);
      sure_first = -1;
      sure_last = -1;
      for (int tap = first; tap <= last; tap++)
        if (classes[tap] == TAP_PASSES) begin
          if (sure_first < 0) sure_first = tap;
          sure_last = tap;
        end
      if (sure_first >= 0) centre = (sure_first + sure_last) / 2.0;
    end
    if (centre < 0.0)
      foreach (outcomes[i])
        if (outcomes[i].kind == EYE_TAKEN && centre < 0.0) centre = outcomes[i].centre;
    note_text = "";
    if (disturbed && receiver == RECEIVER_CREDIT) note_text = " or inside a run after a spoiled message";
    check(matched, $sformatf("%s (skew %0d ps, jitter %0d ps): window %0d to %0d, predicted %s%s", name, skew_ps,
                             lane_jitter_of(receiver, lane), first, last, outcomes_text(outcomes), note_text));
    check(set == (first + last) / 2 || set == (first + last + 1) / 2,
          $sformatf("%s: set tap %0d is not the centre of its window %0d to %0d", name, set, first, last));
    check(centre >= 0.0 && set >= centre - 1.0 && set <= centre + 1.0,
          $sformatf("%s (skew %0d ps, jitter %0d ps): set tap %0d, predicted centre %0.1f within %0d tap", name,
                    skew_ps, lane_jitter_of(receiver, lane), set, centre, TAP_TOLERANCE));
    $display("[%9.1f us] diag: %s skew %0d ps jitter %0d ps: window %0d to %0d, set %0d, rotation %0d, one clock %0d (predicted %s%s)",
             $time / 1.0e6, name, skew_ps, lane_jitter_of(receiver, lane), first, last, set, value[25:24], value[26],
             outcomes_text(outcomes), note_text);
  endfunction

  // Check a lane that took no window because every window was too narrow
  function automatic void check_narrow_result(input int receiver, input int lane, input logic [31:0] value,
                                              input int skew_ps, input string context_text);
    eye_outcome_t outcomes [$];
    int either_taps;
    bit matched;
    bit predicted_narrow;
    string name;
    name = $sformatf("%s %s lane %0d", context_text, RECEIVER_NAMES[receiver], lane);
    predict_eye(receiver, lane, skew_ps, outcomes, either_taps);
    predicted_narrow = outcomes.size() > 0;
    matched = 0;
    foreach (outcomes[i]) begin
      if (outcomes[i].kind != EYE_NARROW) predicted_narrow = 0;
      if (outcomes[i].kind == EYE_NARROW && outcomes[i].first == value[6:0] && outcomes[i].last == value[14:8])
        matched = 1;
    end
    check(predicted_narrow, $sformatf("%s (skew %0d ps, jitter %0d ps): the prediction %s is not a narrow eye alone",
                                      name, skew_ps, lane_jitter_of(receiver, lane), outcomes_text(outcomes)));
    check(value[31] && value[28] && value[29] && value[27] && value[22:16] == 0 && value[26:24] == 0 &&
          (value & 32'h4080_8080) == 0,
          $sformatf("%s: LANE_RESULT 0x%08h, expected valid, no window, too narrow, transition seen and set tap 0",
                    name, value));
    check(matched, $sformatf("%s (skew %0d ps, jitter %0d ps): rejected window %0d to %0d, predicted %s", name,
                             skew_ps, lane_jitter_of(receiver, lane), value[6:0], value[14:8],
                             outcomes_text(outcomes)));
    $display("[%9.1f us] diag: %s skew %0d ps jitter %0d ps: LANE_RESULT 0x%08h, rejected window %0d to %0d (predicted %s)",
             $time / 1.0e6, name, skew_ps, lane_jitter_of(receiver, lane), value, value[6:0], value[14:8],
             outcomes_text(outcomes));
  endfunction

  // Register access
  task automatic diag_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    chip.register_write(address, data, status);
    check(status == 8'h00, $sformatf("USB write of 0x%03h answered status 0x%02h", address, status));
  endtask

  task automatic diag_select(input int receiver, input int lane);
    diag_write(REG_DIAG_SELECT, 32'(receiver) | 32'(lane) << 4);
  endtask

  // Read a waiting register of one receiver and lane, giving its status and time
  task automatic diag_read(input int receiver, input int lane, input logic [15:0] address, output logic [31:0] data,
                           output logic [7:0] status, output longint elapsed_ps);
    longint start;
    diag_select(receiver, lane);
    start = $time;
    chip.register_read(address, data, status);
    elapsed_ps = $time - start;
  endtask

  task automatic read_lane(input int receiver, input int lane, output logic [31:0] data);
    logic [7:0] status;
    longint elapsed_ps;
    diag_read(receiver, lane, REG_LANE_RESULT, data, status, elapsed_ps);
    check(status == 8'h00, $sformatf("LANE_RESULT of %s lane %0d answered status 0x%02h", RECEIVER_NAMES[receiver],
                                     lane, status));
  endtask

  task automatic read_training(input int receiver, output logic [31:0] data);
    logic [7:0] status;
    longint elapsed_ps;
    diag_read(receiver, 0, REG_TRAINING_STATUS, data, status, elapsed_ps);
    check(status == 8'h00, $sformatf("TRAINING_STATUS of %s answered status 0x%02h", RECEIVER_NAMES[receiver],
                                     status));
  endtask

  // Read a waiting register whose receive domain cannot answer
  task automatic expect_no_answer(input int receiver, input int lane, input logic [15:0] address,
                                  input string context_text);
    logic [31:0] data;
    logic [7:0] status;
    longint elapsed_ps;
    diag_read(receiver, lane, address, data, status, elapsed_ps);
    check(status == STATUS_NO_ANSWER && data == 0,
          $sformatf("%s: read of 0x%03h of %s lane %0d answered status 0x%02h with 0x%08h, expected 0x03 with 0",
                    context_text, address, RECEIVER_NAMES[receiver], lane, status, data));
    check(elapsed_ps <= id_read_ps + US,
          $sformatf("%s: read of 0x%03h took %0d ns, more than 1 us above the %0d ns of an ID read", context_text,
                    address, elapsed_ps / 1000, id_read_ps / 1000));
    $display("[%9.1f us] diag: %s: status 0x%02h after %0d ns (ID read %0d ns)", $time / 1.0e6, context_text, status,
             elapsed_ps / 1000, id_read_ps / 1000);
  endtask

  // Time a read that never waits, the base of the bound on a read that times out
  task automatic time_id_read();
    logic [31:0] data;
    logic [7:0] status;
    longint start;
    start = $time;
    chip.register_read(REG_ID, data, status);
    id_read_ps = $time - start;
    check(status == 8'h00 && data == DESIGN_ID, $sformatf("ID reads 0x%08h with status 0x%02h", data, status));
  endtask

  // Frequency of a measured clock against the clock's own offset
  task automatic check_frequency(input int receiver, input string context_text);
    logic [31:0] khz;
    real offset_ppm;
    real drift_bound_ppm;
    real expected;
    real tolerance;
    usb_read(receiver == 0 ? REG_RX_CLOCK_A_KHZ : receiver == 1 ? REG_RX_CLOCK_B_KHZ : REG_CREDIT_CLOCK_KHZ, khz);
    clock_offset(receiver, offset_ppm, drift_bound_ppm);
    expected = NOMINAL_KHZ * (1.0 + offset_ppm * 1.0e-6);
    tolerance = KHZ_COUNT + NOMINAL_KHZ * drift_bound_ppm * 1.0e-6 + 1.0;
    check(real'(khz) >= expected - tolerance && real'(khz) <= expected + tolerance,
          $sformatf("%s: %s clock reads %0d kHz, expected %0.0f within %0.0f", context_text, RECEIVER_NAMES[receiver],
                    khz, expected, tolerance));
    $display("[%9.1f us] diag: %s clock %0d kHz (expected %0.0f within %0.0f)", $time / 1.0e6,
             RECEIVER_NAMES[receiver], khz, expected, tolerance);
  endtask

  // The six link-loss causes of a port, from LOSS_CAUSES_x and LOSS_RETRAINS
  task automatic read_causes(input int port, output int causes [6]);
    logic [31:0] value;
    logic [31:0] retrains;
    usb_read(port == 0 ? REG_LOSS_CAUSES_A : REG_LOSS_CAUSES_B, value);
    usb_read(REG_LOSS_RETRAINS, retrains);
    for (int i = 0; i < 4; i++) causes[i] = value[8 * i +: 8];
    causes[4] = retrains[16 * port +: 8];
    causes[5] = retrains[16 * port + 8 +: 8];
  endtask

  function automatic string causes_text(input int causes [6]);
    return $sformatf("token %0d, CRC %0d, training word %0d, clock stopped %0d, forced retrain %0d, receive reset %0d",
                     causes[0], causes[1], causes[2], causes[3], causes[4], causes[5]);
  endfunction

  // LINK_LOSS_x equals the sum of its port's causes modulo 256
  task automatic check_cause_sum(input int port, input string context_text);
    int causes [6];
    int sum;
    logic [31:0] losses;
    read_causes(port, causes);
    usb_read(port == 0 ? REG_LINK_LOSS_A : REG_LINK_LOSS_B, losses);
    sum = 0;
    foreach (causes[i]) sum += causes[i];
    check(sum % 256 == losses % 256, $sformatf("%s: LINK_LOSS_%s reads %0d, and its causes add up to %0d (%s)",
                                              context_text, port == 0 ? "A" : "B", losses, sum, causes_text(causes)));
    $display("[%9.1f us] diag: port %s: LINK_LOSS %0d, %s", $time / 1.0e6, port == 0 ? "A" : "B", losses,
             causes_text(causes));
  endtask

  // Note a stopped, slowed or restarted clock, after which a measurement needs two windows
  function automatic void note_clock_disturbance();
    clock_disturbed_at = $time;
  endfunction

  function automatic bit core_reset_in_case();
    foreach (reset_domain[i]) if (reset_domain[i] == 0) return 1;
    return 0;
  endfunction

  // End-of-run checks of every run
  task automatic check_diagnostics_end();
    logic [31:0] value;
    logic [31:0] training;
    logic [7:0] status;
    longint elapsed_ps;
    bit up [3];
    up[0] = bridge_a.link_up;
    up[1] = bridge_b.link_up;
    up[2] = flash.aligned;
    time_id_read();

    // lane results and training status of every receiver that trained
    for (int receiver = 0; receiver < 3; receiver++) begin
      if (!up[receiver]) begin
        $display("[%9.1f us] diag: %s not trained at the end, its lanes are not checked here", $time / 1.0e6,
                 RECEIVER_NAMES[receiver]);
        continue;
      end

      // A core reset clears the credit results, and the credit receiver
      // trains again only after a loss of its own, so after a core reset it
      // may hold no attempt and read 0.
      if (receiver == RECEIVER_CREDIT && core_reset_in_case()) begin
        read_training(receiver, training);
        if (training[31:16] == 0) begin
          read_lane(receiver, 0, value);
          check(value == 0 || value[31],
                $sformatf("end of run: credit LANE_RESULT 0x%08h with no attempt since the core reset is neither 0 nor valid",
                          value));
          if (value == 0) begin
            check(training == 0,
                  $sformatf("end of run: credit TRAINING_STATUS 0x%08h with no attempt since the core reset, expected 0",
                            training));
            $display("[%9.1f us] diag: credit receiver made no attempt since the core reset, its lane reads 0",
                     $time / 1.0e6);
            continue;
          end
        end
      end

      for (int lane = 0; lane < (receiver == RECEIVER_CREDIT ? 1 : 8); lane++) begin
        read_lane(receiver, lane, value);
        check_lane_result(receiver, lane, value, lane_skew_of(receiver, lane), "end of run:",
                          lane_disturbed(receiver, lane));
      end
      read_training(receiver, value);
      if (receiver != RECEIVER_CREDIT)
        check(value[31:16] != 0, $sformatf("end of run: %s counts no training attempt (TRAINING_STATUS 0x%08h)",
                                           RECEIVER_NAMES[receiver], value));
      $display("[%9.1f us] diag: %s TRAINING_STATUS 0x%08h", $time / 1.0e6, RECEIVER_NAMES[receiver], value);
    end

    // credit lanes above 0 and receiver 3 answer 0 at once
    for (int lane = 1; lane < 8; lane++) begin
      diag_read(RECEIVER_CREDIT, lane, REG_LANE_RESULT, value, status, elapsed_ps);
      check(status == 8'h00 && value == 0, $sformatf("credit lane %0d reads 0x%08h with status 0x%02h", lane, value,
                                                     status));
    end
    diag_write(REG_DIAG_SELECT, 32'hFFFF_FFFF);
    usb_read(REG_DIAG_SELECT, value);
    check(value == 32'hFFFF_FFFF, $sformatf("DIAG_SELECT reads 0x%08h after writing 0xFFFF_FFFF", value));
    chip.register_read(REG_LANE_RESULT, value, status);
    check(status == 8'h00 && value == 0, $sformatf("LANE_RESULT of receiver 3 reads 0x%08h with status 0x%02h", value,
                                                   status));
    chip.register_read(REG_TRAINING_STATUS, value, status);
    check(status == 8'h00 && value == 0, $sformatf("TRAINING_STATUS of receiver 3 reads 0x%08h with status 0x%02h",
                                                   value, status));
    diag_write(REG_DIAG_SELECT, 0);

    // clock frequencies after two whole windows without a disturbance, and the PLLs
    foreach (loss_time_ns[i])
      if (loss_mode[i] == 0 && 1000 * (loss_time_ns[i] + loss_duration_ns) > clock_disturbed_at)
        clock_disturbed_at = 1000 * (loss_time_ns[i] + loss_duration_ns);
    foreach (reset_time_ns[i])
      if ((reset_at_pin[i] || reset_domain[i] == 0) && 1000 * (reset_time_ns[i] + reset_duration_ns) > clock_disturbed_at)
        clock_disturbed_at = 1000 * (reset_time_ns[i] + reset_duration_ns);
    if ($time < clock_disturbed_at + MEASURE_SETTLE_PS) #(clock_disturbed_at + MEASURE_SETTLE_PS - $time);
    for (int receiver = 0; receiver < 3; receiver++) check_frequency(receiver, "end of run");
    usb_read(REG_PLL_LOCK, value);
    check(value == 7, $sformatf("PLL_LOCK reads 0x%08h at the end, expected 7", value));

    // causes add up to the link losses
    check_cause_sum(0, "end of run");
    check_cause_sum(1, "end of run");
    usb_read(REG_DIAG_READS, value);
    $display("[%9.1f us] diag: DIAG_READS 0x%08h", $time / 1.0e6, value);
  endtask

  // Directed cases
  task automatic run_diag_case();
    if (diag_case == "") return;
    diag_done = 0;
    $display("[%9.1f us] diag: case %s", $time / 1.0e6, diag_case);
    // Run each case in a fork of its own. Verilator inlines every task with
    // its USB accesses into the calling process, and as one function the
    // cases took the C++ compiler about three minutes alone.
    case (diag_case)
      "stuck_lane":          fork diag_stuck_lane(); join
      "clock_stop":          fork diag_clock_stop(); join
      "slow_clock":          fork diag_slow_clock(); join
      "credit_pll_loss":     fork diag_credit_pll_loss(); join
      "loss_causes":         fork diag_loss_causes(); join
      "read_while_training": fork diag_read_while_training(); join
      "reset_reads":         fork diag_reset_reads(); join
      "counter_wrap":        fork diag_counter_wrap(); join
      "status_in_eye":       fork diag_status_change(0); join
      "status_at_edge":      fork diag_status_change(1); join
      "status_twice":        fork diag_status_change(2); join
      "narrow_lane":         fork diag_narrow_lane(); join
      "minimum_width":       fork diag_minimum_width(); join
      "training_failures":   fork diag_training_failures(); join
      default: ;
    endcase
    $display("[%9.1f us] diag: case %s done", $time / 1.0e6, diag_case);
    diag_done = 1;
  endtask

  task automatic wait_link(input int port, input longint limit_us);
    longint deadline;
    deadline = $time + limit_us * US;
    while (!bridge_link_up(port) && $time < deadline) #(US);
    check(bridge_link_up(port), $sformatf("diag: port %s link not up within %0d us", port == 0 ? "A" : "B", limit_us));
  endtask

  // Force a clean retrain of a port once its link is up, for a result that no disturbance touched
  task automatic clean_retrain(input int port);
    longint deadline;
    wait_link(port, 400);
    #(5 * US);
    $display("[%9.1f us] diag: forced retrain of %s for a clean eye search", $time / 1.0e6, RECEIVER_NAMES[port]);
    diag_write(REG_CONTROL, 32'(1 << port));
    diag_losses_caused++;
    deadline = $time + 20 * US;
    while (bridge_link_up(port) && $time < deadline) #(100000);
    check(!bridge_link_up(port), $sformatf("%s link stayed up 20 us after a forced retrain", RECEIVER_NAMES[port]));
    wait_link(port, 400);
  endtask

  task automatic wait_until_us(input longint time_us);
    if ($time < time_us * US) #(time_us * US - $time);
  endtask

  // One lane stuck: nibble alignment fails with that lane alone in the mask
  task automatic diag_stuck_lane();
    logic [31:0] value;
    int receiver;
    receiver = stuck_port;
    if (receiver < 0) begin
      check(0, "diag_case stuck_lane needs a stuck_lane setting");
      return;
    end
    wait_until_us(150);
    time_id_read();
    read_training(receiver, value);
    $display("[%9.1f us] diag: %s TRAINING_STATUS 0x%08h", $time / 1.0e6, RECEIVER_NAMES[receiver], value);
    check(value[2:0] == 3'd2 && value[15:8] == 8'(1 << stuck_lane) && value[7:3] == 0,
          $sformatf("stuck lane %0d: TRAINING_STATUS 0x%08h, expected failed step 2 with mask 0x%02h", stuck_lane, value,
                    8'(1 << stuck_lane)));
    check(value[31:16] >= 2, $sformatf("stuck lane: %0d training attempts after 150 us", value[31:16]));
    for (int lane = 0; lane < 8; lane++) begin
      read_lane(receiver, lane, value);
      if (lane == stuck_lane) begin
        check(value[31] && !value[28] && !value[27] && value[26:24] == 0 && value[6:0] == 0 && value[14:8] == 127 &&
              (value[22:16] == 63 || value[22:16] == 64) && (value & 32'h6080_8080) == 0,
              $sformatf("stuck lane %0d: LANE_RESULT 0x%08h, expected valid, no transition, window 0 to 127 and set tap 63",
                        lane, value));
        $display("[%9.1f us] diag: stuck lane %0d LANE_RESULT 0x%08h", $time / 1.0e6, lane, value);
      end else begin
        check_lane_result(receiver, lane, value, lane_skew_of(receiver, lane), "stuck lane case:",
                          lane_disturbed(receiver, lane));
      end
    end
  endtask

  // A status change of port A's bridge during the engine's eye search
  //
  // The bridge reports state 0x0 until lane 0's search dwells on the chosen
  // tap, and then its real state, 0x3. Mode 0 picks a tap inside every
  // lane's eye, mode 1 the tap two below the last of the window shared by
  // lanes 0 to 2, which needs edges that no tap can meet either way, and
  // mode 2 also fails the bridge's own check two blocks after the change.
  // Each mode must leave every lane on its predicted window.
  task automatic diag_status_change(input int mode);
`ifdef NETLIST
    check(0, "the status change cases need the RTL hierarchy");
`else
    localparam int DWELL_WAIT_CLOCKS = 14;
    int target;
    int classes [DELAY_TAPS];
    eye_outcome_t outcomes [$];
    int either_taps;
    int changes_before;
    longint deadline;
    logic [31:0] value;
    bridge_a.hold_state_report = 1'b1;

    // pick the tap
    target = 80;
    if (mode == 1) begin
      target = -1;
      for (int lane = 0; lane < 8; lane++) begin
        predict_eye(0, lane, bridge_a.lane_skew_ps[lane], outcomes, either_taps);
        check(either_taps == 0 && outcomes.size() == 1 && outcomes[0].kind == EYE_TAKEN,
              $sformatf("status at edge: port A lane %0d (skew %0d ps, jitter %0d ps) has %0d taps that can go either way and the prediction %s, pick skews whose zones lie 3 ps from every tap",
                        lane, bridge_a.lane_skew_ps[lane], bridge_a.lane_jitter_ps[lane], either_taps,
                        outcomes_text(outcomes)));
        if (lane < 3 && outcomes.size() == 1) begin
          if (target < 0) target = outcomes[0].last - 2;
          check(target == outcomes[0].last - 2,
                $sformatf("status at edge: lanes 0 to 2 of port A do not share the last tap of their windows (%s on lane %0d)",
                          outcomes_text(outcomes), lane));
        end
      end
    end
    for (int lane = 0; lane < (mode == 1 ? 3 : 8); lane++) begin
      classify_taps(0, bridge_a.lane_skew_ps[lane], bridge_a.lane_jitter_ps[lane], classes);
      check(target >= 0 && classes[target] == TAP_PASSES,
            $sformatf("status change: tap %0d is not inside the eye of port A lane %0d (skew %0d ps), pick other skews",
                      target, lane, bridge_a.lane_skew_ps[lane]));
    end
    $display("[%9.1f us] diag: port A bridge holds status 0x0 until lane 0 dwells on tap %0d", $time / 1.0e6, target);

    // release the report in the dwell of that tap
    deadline = $time + 300 * US;
    while (dut.link_a_rx.lanes[0].receiver.delay.tap != target && $time < deadline)
      @(posedge dut.link_a_rx.link_clock);
    check(dut.link_a_rx.lanes[0].receiver.delay.tap == target,
          $sformatf("status change: port A lane 0 never reached tap %0d", target));
    repeat (DWELL_WAIT_CLOCKS) @(posedge dut.link_a_rx.link_clock);
    check(bridge_a.receiver_aligned(), $sformatf("status change: bridge A had not aligned by tap %0d", target));
    check(dut.link_a_rx.lanes[1].receiver.delay.tap == target && dut.link_a_rx.lanes[2].receiver.delay.tap == target,
          $sformatf("status change: port A lanes 1 and 2 are at taps %0d and %0d, not %0d",
                    dut.link_a_rx.lanes[1].receiver.delay.tap, dut.link_a_rx.lanes[2].receiver.delay.tap, target));
    changes_before = bridge_a.state_change_times.size();
    if (mode == 2) bridge_a.own_check_fail_blocks = 2;
    bridge_a.hold_state_report = 1'b0;

    // note each change sent with the tap then under test
    deadline = $time + 250000;
    while ($time < deadline) begin
      @(posedge dut.link_a_rx.link_clock);
      if (bridge_a.state_change_times.size() > changes_before) begin
        $display("[%9.1f us] diag: port A bridge sent status %h with lane 0 at tap %0d", $time / 1.0e6,
                 bridge_a.sent_state, dut.link_a_rx.lanes[0].receiver.delay.tap);
        check(dut.link_a_rx.lanes[0].receiver.delay.tap == target,
              $sformatf("status change: sent with lane 0 at tap %0d, not %0d", dut.link_a_rx.lanes[0].receiver.delay.tap,
                        target));
        changes_before++;
      end
    end
    check(bridge_a.state_change_times.size() >= (mode == 2 ? 2 : 1),
          $sformatf("status change: the bridge sent %0d changes at tap %0d", bridge_a.state_change_times.size(), target));

    // every lane on its predicted window once the link is up
    wait_link(0, 400);
    for (int lane = 0; lane < 8; lane++) begin
      read_lane(0, lane, value);
      check_lane_result(0, lane, value, bridge_a.lane_skew_ps[lane], "status change case:");
    end
`endif
  endtask

  // One lane whose every window is narrower than the minimum width
  task automatic diag_narrow_lane();
    logic [31:0] value;
    int lane;
    lane = -1;
    foreach (jitter_port[i]) if (jitter_port[i] == 0 && jitter_lane_ps[i] > jitter_ps) lane = jitter_lane[i];
    if (lane < 0) begin
      check(0, "diag_case narrow_lane needs a lane_jitter entry on port A above jitter_ps");
      return;
    end
    wait_until_us(150);
    time_id_read();
    read_training(0, value);
    $display("[%9.1f us] diag: port A TRAINING_STATUS 0x%08h", $time / 1.0e6, value);
    check(value[2:0] == 3'd1 && value[15:8] == 8'(1 << lane) && value[7:3] == 0,
          $sformatf("narrow lane %0d: TRAINING_STATUS 0x%08h, expected failed step 1 with mask 0x%02h", lane, value,
                    8'(1 << lane)));
    check(value[31:16] >= 2, $sformatf("narrow lane: %0d training attempts after 150 us", value[31:16]));
    check(!bridge_a.link_up, "narrow lane: port A link came up");
    for (int i = 0; i < 8; i++) begin
      read_lane(0, i, value);
      if (i == lane) check_narrow_result(0, i, value, bridge_a.lane_skew_ps[i], "narrow lane case:");
      else check_lane_result(0, i, value, bridge_a.lane_skew_ps[i], "narrow lane case:");
    end
  endtask

  // One lane whose eye is exactly the minimum width or one tap narrower
  //
  // Every tap of port A must pass or fail outright in the prediction, so
  // the lane's eye is known to the tap and a minimum one tap off in the
  // receiver changes the outcome.
  task automatic diag_minimum_width();
    eye_outcome_t outcomes [$];
    int either_taps;
    int lane;
    int width;
    longint deadline;
    logic [31:0] value;
    logic [31:0] training;
    lane = -1;
    foreach (jitter_port[i]) if (jitter_port[i] == 0 && jitter_lane_ps[i] > jitter_ps) lane = jitter_lane[i];
    if (lane < 0) begin
      check(0, "diag_case minimum_width needs a lane_jitter entry on port A above jitter_ps");
      return;
    end

    // check that no tap of port A can go either way
    for (int i = 0; i < 8; i++) begin
      predict_eye(0, i, bridge_a.lane_skew_ps[i], outcomes, either_taps);
      check(either_taps == 0 && outcomes.size() == 1,
            $sformatf("minimum width: port A lane %0d (skew %0d ps, jitter %0d ps) has %0d taps that can go either way and the prediction %s, pick skews whose zones lie between two taps",
                      i, bridge_a.lane_skew_ps[i], bridge_a.lane_jitter_ps[i], either_taps, outcomes_text(outcomes)));
    end

    // check that the eye is at the boundary
    predict_eye(0, lane, bridge_a.lane_skew_ps[lane], outcomes, either_taps);
    width = outcomes.size() == 1 ? outcomes[0].last - outcomes[0].first + 1 : 0;
    check(outcomes.size() == 1 && (outcomes[0].kind == EYE_NARROW && width == MIN_WINDOW_TAPS - 1 ||
                                   outcomes[0].kind == EYE_TAKEN && width == MIN_WINDOW_TAPS),
          $sformatf("minimum width: port A lane %0d (skew %0d ps, jitter %0d ps) is predicted %s, not an eye of %0d or %0d taps",
                    lane, bridge_a.lane_skew_ps[lane], bridge_a.lane_jitter_ps[lane], outcomes_text(outcomes),
                    MIN_WINDOW_TAPS - 1, MIN_WINDOW_TAPS));
    if (outcomes.size() != 1) return;
    $display("[%9.1f us] diag: port A lane %0d predicted %s, an eye of %0d taps against the minimum of %0d",
             $time / 1.0e6, lane, outcomes_text(outcomes), width, MIN_WINDOW_TAPS);

    // Show the lane's result before any check, because the run ends soon
    // after its first failed check. Three attempts fit in the wait.
    deadline = $time + 150 * US;
    while (!bridge_link_up(0) && $time < deadline) #(US);
    read_training(0, training);
    read_lane(0, lane, value);
    $display("[%9.1f us] diag: port A TRAINING_STATUS 0x%08h, lane %0d LANE_RESULT 0x%08h", $time / 1.0e6, training,
             lane, value);

    // one tap below the minimum fails step 1 on every attempt
    if (outcomes[0].kind == EYE_NARROW) begin
      diag_narrow_lane();
      return;
    end

    // at the minimum the window is taken and centred
    check(bridge_link_up(0), "minimum width: port A link not up within 150 us");
    check(training[15:0] == 0 && training[31:16] != 0,
          $sformatf("minimum width: port A TRAINING_STATUS 0x%08h, expected attempts and no failed step", training));
    for (int i = 0; i < 8; i++) begin
      read_lane(0, i, value);
      check_lane_result(0, i, value, bridge_a.lane_skew_ps[i], "minimum width case:");
      if (i == lane)
        check(real'(value[22:16]) == outcomes[0].centre,
              $sformatf("minimum width: port A lane %0d set tap %0d, predicted %0.1f exactly", lane, value[22:16],
                        outcomes[0].centre));
    end
  endtask

  // A receive clock stopped mid-traffic: zero frequency, no answer, the other port runs on
  task automatic diag_clock_stop();
    int ended_before;
    int port;
    port = loss_port.size() > 0 ? loss_port[0] : 0;
    if (loss_port.size() == 0 || loss_mode[0] != 0) begin
      check(0, "diag_case clock_stop needs a link_loss entry of mode 0 first");
      return;
    end
    wait_until_us(loss_time_ns[0] / 1000);
    note_clock_disturbance();
    ended_before = score.ended(1 - port);
    #(85 * US);
    time_id_read();
    begin
      logic [31:0] khz;
      usb_read(port == 0 ? REG_RX_CLOCK_A_KHZ : REG_RX_CLOCK_B_KHZ, khz);
      check(khz == 0, $sformatf("stopped clock of %s reads %0d kHz after 85 us", RECEIVER_NAMES[port], khz));
      $display("[%9.1f us] diag: stopped %s clock reads %0d kHz", $time / 1.0e6, RECEIVER_NAMES[port], khz);
    end
    check_frequency(1 - port, "while the other port's clock is stopped");
    expect_no_answer(port, 2, REG_LANE_RESULT, "lane read with the receive clock stopped");
    expect_no_answer(port, 0, REG_TRAINING_STATUS, "training status read with the receive clock stopped");
    begin
      logic [31:0] value;
      usb_read(REG_PLL_LOCK, value);
      check(value == 7, $sformatf("PLL_LOCK reads 0x%08h while a bridge clock is stopped, expected 7", value));
    end
    check(score.ended(1 - port) > ended_before,
          $sformatf("%s ended no command while %s's clock was stopped", RECEIVER_NAMES[1 - port], RECEIVER_NAMES[port]));
    $display("[%9.1f us] diag: %s ended %0d commands while the clock was stopped", $time / 1.0e6,
             RECEIVER_NAMES[1 - port], score.ended(1 - port) - ended_before);
    if ($time < 1000 * (loss_time_ns[0] + loss_duration_ns)) #(1000 * (loss_time_ns[0] + loss_duration_ns) - $time);
    note_clock_disturbance();
  endtask

  // Slow a receive clock: one read times out, its late answer is discarded, the next read gets its own value
  task automatic diag_slow_clock();
    logic [31:0] lane_three;
    logic [31:0] lane_five;
    logic [31:0] reads_before;
    logic [31:0] reads_after;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    logic [31:0] value;
    logic [7:0] status;
    int select_request;
    int read_request;
    logic [31:0] select_data;
    logic [7:0] select_status;
    longint start;
    wait_link(0, 400);
    #(20 * US);
    time_id_read();
    read_lane(0, 3, lane_three);
    read_lane(0, 5, lane_five);
    check(lane_three != lane_five, "slow clock case: lanes 3 and 5 of port A hold the same result, pick other skews");
    usb_read(REG_DIAG_READS, reads_before);
    usb_read(REG_LINK_LOSS_A, losses_before);

    // Run port A's bridge at 10 MHz. Every lane then takes its bit one UI
    // sooner than its deskew expects, so the link is lost, but no training
    // attempt can end while the clock is slow.
    $display("[%9.1f us] diag: port A forwarded clock slowed to %0d MHz", $time / 1.0e6, 1000000 / (2 * SLOW_UI_PS));
    bridge_a.slow_clock(real'(SLOW_UI_PS), 1000000);
    note_clock_disturbance();
    #(3 * US);
    expect_no_answer(0, 3, REG_LANE_RESULT, "lane 3 read with the port A clock at 10 MHz");

    // select lane 5 and read it at once, with the clock back once the select is answered
    chip.start_register_write(REG_DIAG_SELECT, 32'h50, select_request);
    chip.start_register_read(REG_LANE_RESULT, read_request);
    start = $time;
    chip.finish_request(select_request, select_data, select_status);
    bridge_a.slow_until = 0.0;
    note_clock_disturbance();
    $display("[%9.1f us] diag: port A clock restored %0d ns after the lane 5 requests", $time / 1.0e6,
             ($time - start) / 1000);
    chip.finish_request(read_request, value, status);
    check(select_status == 8'h00, $sformatf("DIAG_SELECT write answered status 0x%02h", select_status));
    check(status == 8'h00 && value == lane_five,
          $sformatf("lane 5 read after the timed-out lane 3 read answered status 0x%02h with 0x%08h, lane 5 holds 0x%08h and lane 3 0x%08h",
                    status, value, lane_five, lane_three));
    $display("[%9.1f us] diag: lane 5 read answered 0x%08h with status 0x%02h after %0d ns", $time / 1.0e6, value,
             status, ($time - start) / 1000);

    // one timeout, one late answer discarded, two requests launched
    usb_read(REG_DIAG_READS, reads_after);
    $display("[%9.1f us] diag: DIAG_READS 0x%08h before, 0x%08h after", $time / 1.0e6, reads_before, reads_after);
    check(8'(reads_after[23:16] - reads_before[23:16]) == 1,
          $sformatf("DIAG_READS counts %0d timeouts, expected 1", 8'(reads_after[23:16] - reads_before[23:16])));
    check(8'(reads_after[15:8] - reads_before[15:8]) == 1,
          $sformatf("DIAG_READS counts %0d late answers discarded, expected 1",
                    8'(reads_after[15:8] - reads_before[15:8])));
    check(4'(reads_after[3:0] - reads_before[3:0]) == 2,
          $sformatf("DIAG_READS read number moved by %0d, expected 2", 4'(reads_after[3:0] - reads_before[3:0])));
    check((reads_after & 32'hFF00_00F0) == 0, $sformatf("DIAG_READS 0x%08h has a reserved bit set", reads_after));
    usb_read(REG_LINK_LOSS_A, losses_after);
    $display("[%9.1f us] diag: port A lost its link %0d times while its clock ran slow", $time / 1.0e6,
             losses_after - losses_before);
    if (losses_after != losses_before) diag_losses_caused++;
    clean_retrain(0);
    #(10 * US);
    diag_late_answer();
    #(10 * US);
    diag_late_answer_sweep();
  endtask

  // Hold port A's forwarded clock while a queued lane read times out and the
  // next queued read starts, so that the late answer arrives during that
  // read. The hold stays below the 64 core clocks of the stop detection, but
  // every lane whose delay exceeds one UI then takes a later bit after it, so
  // the link is lost on a framing error and trained again afterwards.
  task automatic diag_late_answer();
`ifdef NETLIST
    check(0, "the late-answer part of diag_case slow_clock needs the RTL hierarchy");
`else
    logic [31:0] lane_five;
    logic [31:0] training;
    logic [31:0] reads_before;
    logic [31:0] reads_after;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    logic [31:0] value;
    logic [7:0] status;
    int lane_request;
    int training_request;
    longint held_at;
    longint second_at;
    longint discarded_at;
    bit discarded_waiting;
    bit watch_done;
    // The stop detection needs more than 64 core clocks (1.28 us) without a
    // change of a bit that moves every four receive clocks.
    localparam longint HOLD_LIMIT_PS = 1200000;
    read_lane(0, 5, lane_five);
    read_training(0, training);
    usb_read(REG_DIAG_READS, reads_before);
    usb_read(REG_LINK_LOSS_A, losses_before);

    // queue both reads, hold the clock from the first access, and free it soon after the second starts
    held_at = -1;
    second_at = -1;
    discarded_at = -1;
    discarded_waiting = 1'b0;
    watch_done = 1'b0;
    chip.start_register_read(REG_LANE_RESULT, lane_request);
    chip.start_register_read(REG_TRAINING_STATUS, training_request);
    fork
      begin
        while (held_at < 0) begin
          @(posedge dut.core_clk);
          if (dut.access_valid) begin
            bridge_a.clock_held = 1'b1;
            held_at = $time;
          end
        end
        @(posedge dut.core_clk);
        while (second_at < 0 && $time < held_at + HOLD_LIMIT_PS) begin
          @(posedge dut.core_clk);
          if (dut.access_valid) second_at = $time;
        end
        if (second_at >= 0) repeat (2) @(posedge dut.core_clk);
        bridge_a.clock_held = 1'b0;
        $display("[%9.1f us] diag: port A clock held for %0d ns, the second read arrived %0d ns after the first",
                 $time / 1.0e6, ($time - held_at) / 1000, second_at >= 0 ? (second_at - held_at) / 1000 : -1);

        // Sample the bus between edges, because the discard is a combinational pulse.
        while (discarded_at < 0 && $time < held_at + 4 * US) begin
          @(negedge dut.core_clk);
          if (dut.registers.answer_stale[0]) begin
            discarded_at = $time;
            discarded_waiting = dut.registers.waiting && !dut.registers.launched;
          end
        end
        if (discarded_at >= 0)
          $display("[%9.1f us] diag: port A's late answer discarded %0d ns after the second read arrived, %s",
                   discarded_at / 1.0e6, second_at >= 0 ? (discarded_at - second_at) / 1000 : -1,
                   discarded_waiting ? "while that read waited for the request side" : "outside that read's wait");
        watch_done = 1'b1;
      end
    join_none
    chip.finish_request(lane_request, value, status);
    check(status == STATUS_NO_ANSWER && value == 0,
          $sformatf("lane 5 read with the clock held answered status 0x%02h with 0x%08h", status, value));
    chip.finish_request(training_request, value, status);
    check(second_at >= 0, "the training-status read did not arrive within 1.2 us of the lane read");
    wait (watch_done);
    check(discarded_at > second_at && second_at >= 0 && discarded_waiting,
          "port A's late answer did not arrive while the training-status read waited");
    note_clock_disturbance();
    check(status == 8'h00 && value == training,
          $sformatf("TRAINING_STATUS read behind the timed-out lane read answered status 0x%02h with 0x%08h, expected its own 0x%08h (lane 5 holds 0x%08h)",
                    status, value, training, lane_five));
    usb_read(REG_DIAG_READS, reads_after);
    $display("[%9.1f us] diag: DIAG_READS 0x%08h before the hold, 0x%08h after", $time / 1.0e6, reads_before, reads_after);
    check(8'(reads_after[23:16] - reads_before[23:16]) == 1 && 8'(reads_after[15:8] - reads_before[15:8]) == 1 &&
          4'(reads_after[3:0] - reads_before[3:0]) == 2,
          $sformatf("DIAG_READS 0x%08h, then 0x%08h, expected one timeout, one discarded answer and two read numbers",
                    reads_before, reads_after));
    usb_read(REG_LINK_LOSS_A, losses_after);
    $display("[%9.1f us] diag: port A lost its link %0d times in the clock hold", $time / 1.0e6,
             losses_after - losses_before);
    diag_losses_caused++;
    clean_retrain(0);
`endif
  endtask

  // A late answer after the next read has launched
  //
  // While the first request's handshake is busy, the next read does not
  // launch, so the hold above shows only that gate. Here a lane read and a
  // training-status read are queued with port A's clock slowed and the
  // clock is restored when the second read arrives. Over the six bit times
  // the first request's handshake frees before its answer arrives in at
  // least one round, and then only the read number tells the late answer
  // from the second read's own.
  task automatic diag_late_answer_sweep();
`ifdef NETLIST
    check(0, "the late-answer sweep of diag_case slow_clock needs the RTL hierarchy");
`else
    localparam real BIT_TIMES_PS [6] = '{50000.0, 55000.0, 60000.0, 65000.0, 70000.0, 75000.0};
    logic [31:0] lane_five;
    logic [31:0] training;
    logic [31:0] value;
    logic [7:0] status;
    int lane_request;
    int training_request;
    int own_answers;
    int late_lane_reads;
    int launched_discards;
    int round_discards;
    bit watch_done;
    read_lane(0, 5, lane_five);
    read_training(0, training);
    own_answers = 0;
    late_lane_reads = 0;
    launched_discards = 0;
    foreach (BIT_TIMES_PS[round]) begin
      bridge_a.slow_clock(BIT_TIMES_PS[round], 1000000);
      note_clock_disturbance();
      #(2 * US);
      round_discards = 0;
      watch_done = 1'b0;
      chip.start_register_read(REG_LANE_RESULT, lane_request);
      chip.start_register_read(REG_TRAINING_STATUS, training_request);

      // restore the clock once the second read arrives, then watch the discards
      fork
        begin
          int accesses;
          longint deadline;
          accesses = 0;
          deadline = $time + 5 * US;
          while (accesses < 2 && $time < deadline) begin
            @(posedge dut.core_clk);
            if (dut.access_valid) accesses++;
          end
          bridge_a.slow_until = 0.0;
          deadline = $time + 4 * US;
          while ($time < deadline) begin
            @(negedge dut.core_clk);
            if (dut.registers.answer_stale[0] && dut.registers.waiting && dut.registers.launched)
              round_discards++;
          end
          watch_done = 1'b1;
        end
      join_none
      chip.finish_request(lane_request, value, status);
      check(status == STATUS_NO_ANSWER && value == 0,
            $sformatf("lane 5 read at a bit time of %0.0f ps answered status 0x%02h with 0x%08h, expected a timeout",
                      BIT_TIMES_PS[round], status, value));
      if (status == STATUS_NO_ANSWER) late_lane_reads++;
      chip.finish_request(training_request, value, status);
      check(status == STATUS_NO_ANSWER && value == 0 ||
            status == 8'h00 && value[31:24] == 0 && value[7:3] == 0 && value[31:16] >= training[31:16],
            $sformatf("TRAINING_STATUS read behind the lane read at a bit time of %0.0f ps answered status 0x%02h with 0x%08h, lane 5 holds 0x%08h",
                      BIT_TIMES_PS[round], status, value, lane_five));
      if (status == 8'h00) own_answers++;
      wait (watch_done);
      launched_discards += round_discards;
      $display("[%9.1f us] diag: bit time %0.0f ps: TRAINING_STATUS read answered status 0x%02h with 0x%08h, %0d answers discarded after it launched",
               $time / 1.0e6, BIT_TIMES_PS[round], status, value, round_discards);
    end
    note_clock_disturbance();
    check(late_lane_reads == $size(BIT_TIMES_PS) && own_answers > 0 && launched_discards > 0,
          $sformatf("of %0d rounds, %0d lane reads timed out, %0d training-status reads got their own answer, and %0d late answers came after the next read launched",
                    $size(BIT_TIMES_PS), late_lane_reads, own_answers, launched_discards));
    diag_losses_caused++;
    clean_retrain(0);
`endif
  endtask

  // PLL_LL loses lock: the credit lane result and attempts survive, one clock-stopped loss
  task automatic diag_credit_pll_loss();
    logic [31:0] result_before;
    logic [31:0] training_before;
    logic [31:0] losses_before;
    logic [31:0] value;
    longint reset_ns;
    longint deadline;
    reset_ns = -1;
    foreach (reset_domain[i]) if (reset_domain[i] == 5 && reset_at_pin[i] && reset_ns < 0) reset_ns = reset_time_ns[i];
    if (reset_ns < 0) begin
      check(0, "diag_case credit_pll_loss needs a domain_reset entry credit_rx_clk:time:pin");
      return;
    end
    wait_until_us(reset_ns / 1000 - 20);
    time_id_read();
    read_lane(RECEIVER_CREDIT, 0, result_before);
    check_lane_result(RECEIVER_CREDIT, 0, result_before, 0, "before the PLL loss:");
    read_training(RECEIVER_CREDIT, training_before);
    usb_read(REG_CREDIT_LOSSES, losses_before);
    $display("[%9.1f us] diag: credit TRAINING_STATUS 0x%08h, CREDIT_LOSSES 0x%08h before the PLL loss", $time / 1.0e6,
             training_before, losses_before);

    // no answer while the credit clock is stopped
    wait_until_us(reset_ns / 1000 + 1);
    note_clock_disturbance();
    usb_read(REG_PLL_LOCK, value);
    check(value == 3, $sformatf("PLL_LOCK reads 0x%08h with the credit clock stopped, expected 3", value));
    expect_no_answer(RECEIVER_CREDIT, 0, REG_LANE_RESULT, "credit lane read with PLL_LL out of lock");

    // the result survives, read as soon as the lock is back
    deadline = $time + 100 * US;
    value = 0;
    while (value != 7 && $time < deadline) usb_read(REG_PLL_LOCK, value);
    check(value == 7, $sformatf("PLL_LOCK reads 0x%08h 100 us after the credit clock stopped", value));
    note_clock_disturbance();
    read_lane(RECEIVER_CREDIT, 0, value);
    check(value == result_before, $sformatf("credit LANE_RESULT reads 0x%08h after PLL_LL locked again, 0x%08h before",
                                            value, result_before));

    // a new training, counted on top of the old attempts
    deadline = $time + 150 * US;
    while (!flash.aligned && $time < deadline) #(US);
    #(10 * US);
    read_lane(RECEIVER_CREDIT, 0, value);
    check_lane_result(RECEIVER_CREDIT, 0, value, 0, "after the PLL loss:");
    read_training(RECEIVER_CREDIT, value);
    check(16'(value[31:16] - training_before[31:16]) >= 1 && value[31:16] > training_before[31:16],
          $sformatf("credit attempts read %0d after the PLL loss, %0d before", value[31:16], training_before[31:16]));
    $display("[%9.1f us] diag: credit TRAINING_STATUS 0x%08h after the PLL loss", $time / 1.0e6, value);
    usb_read(REG_CREDIT_LOSSES, value);
    $display("[%9.1f us] diag: CREDIT_LOSSES 0x%08h after the PLL loss", $time / 1.0e6, value);
    check(value == losses_before + 32'h100,
          $sformatf("CREDIT_LOSSES reads 0x%08h after one PLL loss, 0x%08h before, expected the clock-stopped count one up",
                    value, losses_before));

    // a valid result needs an attempt counted, checked last so that the checks above still run when it fails
    check(training_before[31:16] != 0,
          $sformatf("credit receiver counted no training attempt with a valid lane result 0x%08h (TRAINING_STATUS 0x%08h)",
                    result_before, training_before));
  endtask

  // Each link-loss cause once on both ports
  //
  // Every cause is raised on both ports together, each time once both links
  // are up again: a corrupted TLP CRC, a bad token, a training word, a
  // stopped clock (link_loss modes 1, 2, 3 and 0), a SOFT_RESET of the
  // receive domain and a forced retrain through CONTROL.
  task automatic diag_loss_causes();
    localparam string CAUSE_NAMES [6] = '{"TLP CRC error", "bad token", "training word", "stopped clock",
                                          "receive-domain reset", "forced retrain"};
    localparam int MODES [4] = '{1, 2, 3, 0};
    int causes [6];
    int losses_before [2];
    int losses_after [2];
    longint deadline;
    for (int cause = 0; cause < 6; cause++) begin
      wait_link(0, 400);
      wait_link(1, 400);
      #(5 * US);
      losses_before = '{bridge_a.link_losses, bridge_b.link_losses};
      $display("[%9.1f us] diag: %s on both ports", $time / 1.0e6, CAUSE_NAMES[cause]);
      diag_losses_caused += 2;
      if (cause == 3) note_clock_disturbance();
      case (cause)
        0, 1, 2, 3: begin
          bridge_a.link_loss(MODES[cause], loss_duration_ns);
          bridge_b.link_loss(MODES[cause], loss_duration_ns);
        end
        4: begin
          inject_domain_reset(1, ($time + 999) / 1000, 0);
          inject_domain_reset(2, ($time + 999) / 1000, 0);
        end
        default: diag_write(REG_CONTROL, 32'h3);
      endcase
      deadline = $time + 100 * US;
      while ((bridge_a.link_losses == losses_before[0] || bridge_b.link_losses == losses_before[1]) && $time < deadline)
        #(100000);
      losses_after = '{bridge_a.link_losses, bridge_b.link_losses};
      check(losses_after[0] == losses_before[0] + 1 && losses_after[1] == losses_before[1] + 1,
            $sformatf("%s: the bridges saw %0d and %0d link losses", CAUSE_NAMES[cause],
                      losses_after[0] - losses_before[0], losses_after[1] - losses_before[1]));
      if (cause == 3) begin
        #(1000 * loss_duration_ns);
        note_clock_disturbance();
      end
    end
    wait_link(0, 400);
    wait_link(1, 400);
    for (int port = 0; port < 2; port++) begin
      read_causes(port, causes);
      check(causes[0] == 1 && causes[1] == 1 && causes[2] == 1 && causes[3] == 1 && causes[4] == 1 && causes[5] == 1,
            $sformatf("%s causes after one of each: %s", RECEIVER_NAMES[port], causes_text(causes)));
      check_cause_sum(port, "after one loss of each cause");
    end
  endtask

  // Reads while a link trains give the old or the new result, never a mix
  task automatic diag_read_while_training();
    logic [31:0] old_results [8];
    logic [31:0] seen [$];
    logic [31:0] value;
    logic [31:0] training;
    int lane;
    int old_skew [8];
    int reads_training;
    wait_link(0, 400);
    #(20 * US);
    for (int i = 0; i < 8; i++) read_lane(0, i, old_results[i]);
    read_training(0, training);

    // move the skew of each lane by 400 ps towards the wider side of its eye
    lane = -1;
    for (int i = 0; i < 8; i++) begin
      int set;
      int margin_later;
      int margin_earlier;
      real phase;
      old_skew[i] = bridge_a.lane_skew_ps[i];
      set = old_results[i][22:16];
      phase = old_skew[i] + DELAY_TAP_PS * set;
      phase = phase - NOMINAL_UI_PS * $floor(phase / NOMINAL_UI_PS);
      margin_later = int'(NOMINAL_UI_PS - HOLD_WINDOW_PS - phase);
      margin_earlier = int'(phase - HOLD_WINDOW_PS);
      if (margin_later >= margin_earlier && margin_later > 600 && old_skew[i] + 400 <= SKEW_LIMIT_PS)
        bridge_a.lane_skew_ps[i] = old_skew[i] + 400;
      else if (margin_earlier > 600 && old_skew[i] >= 400)
        bridge_a.lane_skew_ps[i] = old_skew[i] - 400;
      if (bridge_a.lane_skew_ps[i] != old_skew[i] && (lane < 0 || lane < 3 && i >= 3)) lane = i;
      $display("[%9.1f us] diag: port A lane %0d skew %0d ps now %0d ps", $time / 1.0e6, i, old_skew[i],
               bridge_a.lane_skew_ps[i]);
    end
    if (lane < 0) begin
      check(0, "read while training: no lane of port A could take a new skew, pick another seed");
      return;
    end

    // retrain and read the lane until the link is up again
    #(2 * US);
    $display("[%9.1f us] diag: forced retrain of port A, reading lane %0d", $time / 1.0e6, lane);
    diag_write(REG_CONTROL, 1);
    diag_losses_caused++;
    diag_select(0, lane);
    reads_training = 0;
    while (bridge_a.link_up || !bridge_a.link_up && seen.size() == 0) begin
      logic [7:0] status;
      chip.register_read(REG_LANE_RESULT, value, status);
      check(status == 8'h00 && value == old_results[lane],
            $sformatf("lane %0d read before the link went down answered status 0x%02h with 0x%08h, held 0x%08h", lane,
                      status, value, old_results[lane]));
      if (!bridge_a.link_up) break;
    end
    while (!bridge_a.link_up) begin
      logic [7:0] status;
      chip.register_read(REG_LANE_RESULT, value, status);
      check(status == 8'h00, $sformatf("lane %0d read during training answered status 0x%02h", lane, status));
      seen.push_back(value);
      reads_training++;
      if (reads_training > 2000) break;
    end
    #(5 * US);
    read_lane(0, lane, value);
    check_lane_result(0, lane, value, bridge_a.lane_skew_ps[lane], "after the retrain:", lane_disturbed(0, lane));
    check(value != old_results[lane], $sformatf("lane %0d reads 0x%08h before and after its skew moved", lane, value));
    begin
      int old_count;
      int new_count;
      old_count = 0;
      new_count = 0;
      foreach (seen[i]) begin
        if (seen[i] == old_results[lane]) old_count++;
        else if (seen[i] == value) new_count++;
        else check(0, $sformatf("lane %0d read 0x%08h during training, neither the old 0x%08h nor the new 0x%08h", lane,
                                seen[i], old_results[lane], value));
      end
      check(reads_training >= 10, $sformatf("only %0d lane reads while port A trained", reads_training));
      $display("[%9.1f us] diag: %0d lane %0d reads while port A trained: %0d old, %0d new", $time / 1.0e6,
               reads_training, lane, old_count, new_count);
    end
    for (int i = 0; i < 8; i++) begin
      read_lane(0, i, value);
      check_lane_result(0, i, value, bridge_a.lane_skew_ps[i], "after the retrain:", lane_disturbed(0, i));
    end
    read_training(0, value);
    check(value[31:16] != training[31:16], $sformatf("attempts read %0d before and after a retrain", value[31:16]));
  endtask

  // Reads across each receive-domain reset answer normally with the held result
  //
  // The reset is started by a SOFT_RESET write whose response is followed at
  // once by back-to-back reads queued in the USB model, so that reads reach
  // the register bus before, during and right after the reset. The reads
  // are placed by the USB byte timing, at about one read a few hundred ns,
  // and not at an exact receive clock.
  task automatic diag_reset_reads();
`ifdef NETLIST
    check(0, "diag_case reset_reads needs the RTL hierarchy, which the netlist does not have");
`else
    localparam int READS = 12;
    int receivers [3] = '{RECEIVER_CREDIT, 0, 1};
    int domains [3] = '{5, 1, 2};
    logic [31:0] held;
    int requests [$];
    int request;
    longint released;
    longint first_after;
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    wait_link(0, 400);
    wait_link(1, 400);
    #(20 * US);
    foreach (receivers[r]) begin
      int receiver;
      int domain;
      receiver = receivers[r];
      domain = domains[r];
      if (receiver == RECEIVER_CREDIT) while (!flash.aligned) #(US);
      #(10 * US);
      read_lane(receiver, 0, held);
      if (receiver == RECEIVER_CREDIT) usb_read(REG_CREDIT_LOSSES, losses_before);
      else usb_read(REG_LOSS_RETRAINS, losses_before);
      requests.delete();

      // the reset, then the reads, all queued at once
      $display("[%9.1f us] diag: %s reset by SOFT_RESET with %0d lane reads queued behind it", $time / 1.0e6,
               DOMAIN_NAMES[domain], READS);
      if (domain == 5) begin
        flash.credit_receiver_reset();
        fork
          begin
            repeat (80) @(posedge usb_clock);
            flash.credit_receiver_reset();
          end
        join_none
      end else begin
        diag_losses_caused++;
      end
      chip.start_register_write(REG_SOFT_RESET, 32'(1 << domain), request);
      requests.push_back(request);
      for (int i = 0; i < READS; i++) begin
        chip.start_register_read(REG_LANE_RESULT, request);
        requests.push_back(request);
      end
      released = -1;
      first_after = -1;
      fork
        begin
          longint deadline;
          deadline = $time + 10 * US;
          while (!dut.domain_in_reset[domain] && $time < deadline) #(1000);
          while (dut.domain_in_reset[domain] && $time < deadline) #(1000);
          released = $time;
        end
      join_none
      foreach (requests[i]) begin
        logic [31:0] data;
        logic [7:0] status;
        chip.finish_request(requests[i], data, status);
        if (i == 0) continue;
        if (released >= 0 && first_after < 0) first_after = i;
        check(status == 8'h00 && data == held,
              $sformatf("%s: lane read %0d of %0d across the reset answered status 0x%02h with 0x%08h, held 0x%08h",
                        DOMAIN_NAMES[domain], i, READS, status, data, held));
      end
      check(released >= 0, $sformatf("%s: RESET_STATUS bit never fell within 10 us", DOMAIN_NAMES[domain]));
      $display("[%9.1f us] diag: %s released at %0.3f us, read %0d was the first answered after it", $time / 1.0e6,
               DOMAIN_NAMES[domain], released / 1.0e6, first_after);
      if (receiver != RECEIVER_CREDIT) wait_link(receiver, 200);
      #(60 * US);
      if (receiver == RECEIVER_CREDIT) begin
        usb_read(REG_CREDIT_LOSSES, losses_after);
        check(losses_after == losses_before + 32'h1_0000,
              $sformatf("CREDIT_LOSSES reads 0x%08h after a SOFT_RESET of the credit domain, 0x%08h before", losses_after,
                        losses_before));
      end else begin
        usb_read(REG_LOSS_RETRAINS, losses_after);
        check(losses_after == losses_before + (32'h100 << 16 * receiver),
              $sformatf("LOSS_RETRAINS reads 0x%08h after a SOFT_RESET of %s, 0x%08h before", losses_after,
                        DOMAIN_NAMES[domain], losses_before));
      end
      read_lane(receiver, 0, held);
      check_lane_result(receiver, 0, held, lane_skew_of(receiver, 0),
                        $sformatf("after the %s reset:", DOMAIN_NAMES[domain]), lane_disturbed(receiver, 0));
    end
`endif
  endtask

  // Counters at their wrap
  //
  // DIAG_READS wraps by itself: 257 rounds of a read that times out on a
  // slowed clock and a read that discards its late answer move each 8-bit
  // count through 256. The 16-bit gray counters wrap every 524 us of their
  // clock, so the frequency of port B and the credit clock is read across it.
  task automatic diag_counter_wrap();
    localparam int ROUNDS = 257;
    logic [31:0] reads_before;
    logic [31:0] reads_after;
    logic [31:0] lane_five;
    logic [31:0] value;
    logic [7:0] status;
    longint elapsed_ps;
    int timeouts;
    int good;
    wait_link(0, 400);
    #(20 * US);
    time_id_read();
    read_lane(0, 5, lane_five);
    diag_select(0, 5);
    usb_read(REG_DIAG_READS, reads_before);
    timeouts = 0;
    good = 0;
    fork
      begin
        // read the steady clocks across the counters' wrap at 524 us
        wait_until_us(470);
        while ($time < 600 * US) begin
          check_frequency(1, "across the counter wrap");
          check_frequency(RECEIVER_CREDIT, "across the counter wrap");
          #(20 * US);
        end
      end
    join_none
    for (int round = 0; round < ROUNDS; round++) begin
      bridge_a.slow_clock(real'(SLOW_UI_PS), 1000000);
      #(500000);
      chip.register_read(REG_LANE_RESULT, value, status);
      if (status == STATUS_NO_ANSWER && value == 0) timeouts++;
      bridge_a.slow_until = 0.0;
      #(100000);
      chip.register_read(REG_LANE_RESULT, value, status);
      if (status == 8'h00 && value[31]) good++;
    end
    note_clock_disturbance();
    usb_read(REG_DIAG_READS, reads_after);
    $display("[%9.1f us] diag: %0d rounds, %0d timed out and %0d answered right, DIAG_READS 0x%08h before, 0x%08h after",
             $time / 1.0e6, ROUNDS, timeouts, good, reads_before, reads_after);
    check(timeouts == ROUNDS && good == ROUNDS,
          $sformatf("of %0d rounds, %0d slow reads timed out and %0d next reads returned a valid result", ROUNDS,
                    timeouts, good));
    check(8'(reads_after[23:16] - reads_before[23:16]) == 8'(ROUNDS),
          $sformatf("DIAG_READS timeouts moved from %0d to %0d in %0d timeouts", reads_before[23:16], reads_after[23:16],
                    ROUNDS));
    check(8'(reads_after[15:8] - reads_before[15:8]) == 8'(ROUNDS),
          $sformatf("DIAG_READS late answers moved from %0d to %0d in %0d rounds", reads_before[15:8], reads_after[15:8],
                    ROUNDS));
    check(4'(reads_after[3:0] - reads_before[3:0]) == 4'(2 * ROUNDS),
          $sformatf("DIAG_READS read number moved from %0d to %0d in %0d requests", reads_before[3:0], reads_after[3:0],
                    2 * ROUNDS));
    diag_losses_caused++;
    wait_until_us(610);
    clean_retrain(0);
  endtask
