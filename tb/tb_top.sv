// Top-level testbench

`timescale 1ps/1ps

module tb_top #(
  // the design's own ring, or a small one given with -G by tb/run_tests.py
  parameter int TRACE_RING_RECORDS = 4194304
);
  import scoreboard_pkg::*;

  localparam longint POLL_PS = 16000;
  localparam longint US = 1000000;

  // device pins
  logic        osc_left = 1'b0;
  logic        osc_right = 1'b0;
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
  wire         backend_credit_clock;
  wire         backend_credit_data;
  wire         sdram_clock;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire         usb_clock;
  wire  [7:0]  usb_data;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;

  // The SDRAM power-up wait is cut from 200 us to 20 us to save run time, in
  // this testbench only. A netlist keeps the full wait.
`ifdef NETLIST
  localparam int SDRAM_POWER_UP_CLOCKS = 20000;

  fetch_engine_top dut (
`else
  localparam int SDRAM_POWER_UP_CLOCKS = 2000;

  fetch_engine_top #(
    .SDRAM_POWER_UP_CLOCKS (SDRAM_POWER_UP_CLOCKS),
    .TRACE_RING_RECORDS    (TRACE_RING_RECORDS)
  ) dut (
`endif
    .osc_left, .osc_right,
    .port_a_rx_clock, .port_a_rx_data, .port_a_tx_clock, .port_a_tx_data,
    .port_b_rx_clock, .port_b_rx_data, .port_b_tx_clock, .port_b_tx_data,
    .backend_tx_clock, .backend_tx_data, .backend_credit_clock, .backend_credit_data,
    .sdram_clock, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_address, .sdram_dq, .sdram_dqm,
    .usb_clock, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n
  );

  bridge_model #(.PORT(0)) bridge_a (
    .link_clock(port_a_rx_clock), .link_data(port_a_rx_data),
    .engine_clock(port_a_tx_clock), .engine_data(port_a_tx_data)
  );

  bridge_model #(.PORT(1)) bridge_b (
    .link_clock(port_b_rx_clock), .link_data(port_b_rx_data),
    .engine_clock(port_b_tx_clock), .engine_data(port_b_tx_data)
  );

  flash_model flash (
    .link_clock(backend_tx_clock), .link_data(backend_tx_data),
    .credit_clock(backend_credit_clock), .credit_data(backend_credit_data)
  );

  // The model delays sdram_clock by the board's 3.3 ns clock path itself
  // (CLOCK_DELAY_PS), which the controller's fourth read edge relies on.
  sdram_model #(.POWER_UP_CLOCKS(SDRAM_POWER_UP_CLOCKS)) sdram (
    .sdram_clock, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_address, .sdram_dq,
    .sdram_dqm,
    // The flattened netlist keeps the release register's net under its escaped
    // hierarchical name.
`ifdef NETLIST
    .controller_drive(!dut.\trace.pins.data[0].release_out )
`else
    .controller_drive(!dut.trace.pins.data[0].release_out)
`endif
  );

  usb_chip_model #(.WRITE_REACTION_EDGES(1)) chip (
    .usb_clock, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .engine_drive(dut.usb_drive)
  );

  host_memory host ();
  scoreboard  score ();

  // case settings
  string       case_path = "";
  string       case_name = "";
  string       case_title = "";
  int unsigned seed = 1;
  int          commands = 8;
  bit          use_port [2] = '{1'b1, 1'b0};
  int          progress_every = 16;
  int          window = 48;
  bit          credit_stall = 0;
  int          loss_port [$];
  longint      loss_time_ns [$];
  int          loss_mode [$];
  int          loss_duration_ns = 5000;
  longint      timeout_us = 2000;
  int          osc_ppm = 30;
  int          ppm [2] = '{150, -220};
  int          drift_ppm = -1;
  int          flash_ppm = -99999;
  int          lane_skew_ps = -1;
  int          flash_buffers = 16;
  int          flash_busy_buffers = 0;
  int          free_delay_ns = 2000;
  real         target_mbps = 0.0;
  int          expect_reads_in_flight = 0;
  int          expect_commands_queued = 0;
  int          expect_chain_reads = 0;
  longint      credit_loss_time_ns [$];
  int          credit_loss_duration_ns [$];
  longint      drain_us = 60;
  longint      link_up_timeout_us = 400;
  int          reset_domain [$];
  longint      reset_time_ns [$];
  bit          reset_at_pin [$];
  int          reset_duration_ns = 5000;
  int          expect_duplicates = 0;
  int          expect_rejections = 0;
  int          expect_training_blocks = 0;
  int          max_timeout_replays = -1;
  int          expect_timeout_replays = 0;
  int          expect_abort_units = 0;
  longint      cpl_timeout_us = 0;
  int          expect_aborts = 0;
  int          expect_aborts_after_last = 0;
  real         max_frames_per_unit = 0.0;
  longint      sgl_control = -1;
  longint      control_write_time_ns [$];
  logic [31:0] control_write_value [$];
  int          expect_fill_abort_hits = 0;
  int          expect_queued_fills = 0;
  int          expect_fill_at_events = 0;
  int          fills_at_events = 0;
  int          expect_code [$];
  int          expect_code_count [$];

  // run state
  bit          configured = 0;
  bit          traffic_done = 0;
  int          next_key = 0;
  int          built [2];
  int          link_losses [2];
  // A core restart takes each link down too, but it clears the engine's
  // counts and is no link loss, so the losses from its relink on are kept apart.
  bit          restart_pending [2];
  int          restart_losses [2];
  int          losses_before_restart [2];
  int          reads_at_link_down [2];
  int          max_commands_queued [2];
  longint      first_command_time = -1;
  int          harness_passed = 0;
  int          harness_failed = 0;
  string       harness_failure = "";

  `include "tb_trace_usb.svh"
  `include "tb_trace_lap.svh"
  `include "tb_diag.svh"
  `include "tb_diag_failures.svh"
  `include "tb_rounds.svh"
  `include "tb_reset_rounds.svh"

  // Count one harness check
  function automatic void check(input bit ok, input string message);
    if (ok) begin
      harness_passed++;
    end else begin
      harness_failed++;
      if (harness_failed == 1) harness_failure = message;
      $display("[%0t ps] tb: ERROR %s", $time, message);
    end
  endfunction

  // case file parsing
  function automatic bit is_space(input byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string trim(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && is_space(text.getc(first))) first++;
    while (last >= first && is_space(text.getc(last))) last--;
    if (first > last) return "";
    return text.substr(first, last);
  endfunction

  function automatic void split_words(input string text, output string words [$]);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || is_space(text.getc(i))) begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Parse a decimal or 0x-prefixed hexadecimal integer
  function automatic bit parse_number(input string text, output longint value);
    byte character;
    bit negative;
    int base;
    int first;
    int digit;
    value = 0;
    negative = text.len() > 0 && text.getc(0) == "-";
    first = negative ? 1 : 0;
    base = 10;
    if (text.len() > first + 2 && text.getc(first) == "0" && (text.getc(first + 1) == "x" ||
                                                              text.getc(first + 1) == "X")) begin
      base = 16;
      first += 2;
    end
    if (first >= text.len()) return 0;
    for (int i = first; i < text.len(); i++) begin
      character = text.getc(i);
      if (character == "_") continue;
      if (character >= "0" && character <= "9") digit = character - "0";
      else if (base == 16 && character >= "a" && character <= "f") digit = character - "a" + 10;
      else if (base == 16 && character >= "A" && character <= "F") digit = character - "A" + 10;
      else return 0;
      value = value * base + digit;
    end
    if (negative) value = -value;
    return 1;
  endfunction

  // Parse a rate such as 0.02
  function automatic bit parse_real(input string text, output real value);
    byte character;
    value = 0.0;
    if (text.len() == 0) return 0;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (!(character >= "0" && character <= "9") && character != "." && character != "e" &&
          character != "E" && character != "-" && character != "+")
        return 0;
    end
    value = text.atoreal();
    return 1;
  endfunction

  // Give the SOFT_RESET bit of a clock domain, or -1
  localparam string DOMAIN_NAMES [8] = '{"core_clk", "port_a_rx_clk", "port_b_rx_clk", "tx_left_clk",
                                         "tx_right_clk", "credit_rx_clk", "sdram_clk", "usb_clk"};

  function automatic int domain_index(input string name);
    foreach (DOMAIN_NAMES[i]) if (DOMAIN_NAMES[i] == name) return i;
    return -1;
  endfunction

  // Read one key of the case file
  function automatic void take_setting(input int line_number, input string key, input string value);
    longint number;
    real rate;
    string words [$];
    string where;
    bit number_ok;
    bit rate_ok;
    int colon [2];
    int count;

    where = $sformatf("%s line %0d", case_path, line_number);
    number_ok = parse_number(value, number);
    rate_ok = parse_real(value, rate);
    case (key)
      "seed":                   seed = number;
      "commands":               commands = number;
      "min_units":              host.min_units = number;
      "max_units":              host.max_units = number;
      "list_chain":             host.list_chain = number;
      "min_delay_ns":           host.min_delay_ns = number;
      "max_delay_ns":           host.max_delay_ns = number;
      "reorder":                host.reorder = number != 0;
      "late_after_timeout":     host.late_after_timeout = number != 0;
      "sgl":                    host.sgl = number != 0;
      "sgl_cycle":              host.sgl_cycle = number != 0;
      "cpl_timeout_us":         begin
                                  host.timeout_ns = 1000 * number;
                                  cpl_timeout_us = number;
                                end
      "credit_stall":           credit_stall = number != 0;
      "link_loss_duration_ns":  loss_duration_ns = number;
      "timeout_us":             timeout_us = number;
      "osc_ppm":                osc_ppm = number;
      "ppm_a":                  ppm[0] = number;
      "ppm_b":                  ppm[1] = number;
      "drift_ppm":              drift_ppm = number;
      "flash_ppm":              flash_ppm = number;
      "lane_skew_ps":           lane_skew_ps = number;
      "flash_buffers":          flash_buffers = number;
      "flash_busy_buffers":     flash_busy_buffers = number;
      "credit_short_runs_us":   flash.short_runs_ns = 1000 * number;
      "free_delay_ns":          free_delay_ns = number;
      "expect_reads_in_flight": expect_reads_in_flight = number;
      "expect_commands_queued": expect_commands_queued = number;
      "expect_chain_reads":     expect_chain_reads = number;
      "progress_every":         progress_every = number;
      "window":                 window = number;
      "drain_us":               drain_us = number;
      "link_up_timeout_us":     link_up_timeout_us = number;
      "trace_readout":          trace_readout = number != 0;
      "trace_readouts_during":  trace_readouts_during = number;
      "trace_readout_every_us": trace_readout_every_us = number;
      "expect_refreshes":       expect_refreshes = number;
      "trace_ring_records":     trace_ring_records = number;
      "expect_trace_wraps":     expect_trace_wraps = number;
      "trace_lap_at_us":        trace_lap_at_us = number;
      "trace_lap_pause_us":     trace_lap_pause_us = number;
      "trace_lap_records":      trace_lap_records = number;
      "expect_lapped_records":  expect_lapped_records = number;
      "trace_overwrite_unread": trace_overwrite_unread = number != 0;
      "expect_wrapped_markers": expect_wrapped_markers = number;
      "domain_reset_duration_ns": reset_duration_ns = number;
      "flash_expected":         flash.initial_expected = number;
      "flash_restarts":         flash.initial_restarts = number;
      "expect_duplicates":      expect_duplicates = number;
      "expect_rejections":      expect_rejections = number;
      "expect_training_blocks": expect_training_blocks = number;
      "max_timeout_replays":    max_timeout_replays = number;
      "expect_timeout_replays": expect_timeout_replays = number;
      "expect_abort_units":     expect_abort_units = number;
      "expect_aborts":          expect_aborts = number;
      "expect_aborts_after_last": expect_aborts_after_last = number;
      "sgl_late_tail_us":       host.sgl_late_tail_ns = 1000 * number;
      "sgl_control":            sgl_control = number & 64'hFFFF_FFFF;
      "expect_fill_abort_hits": expect_fill_abort_hits = number;
      "expect_queued_fills":    expect_queued_fills = number;
      "expect_fill_at_events":  expect_fill_at_events = number;
      "poison_data_only":       host.poison_data_only = number != 0;
      "status_data_only":       host.status_data_only = number != 0;
      "expect_status_codes": begin
        split_words(value, words);
        foreach (words[w]) begin
          longint code;
          colon[0] = -1;
          for (int i = 0; i < words[w].len(); i++) if (words[w].getc(i) == ":") colon[0] = i;
          if (colon[0] < 1 || !parse_number(words[w].substr(0, colon[0] - 1), code) || code < 0 || code > 255 ||
              !parse_number(words[w].substr(colon[0] + 1, words[w].len() - 1), number) || number < 1) begin
            check(0, $sformatf("%s: expect_status_codes entry '%s' is not code:count", where, words[w]));
            continue;
          end
          expect_code.push_back(code);
          expect_code_count.push_back(number);
        end
        return;
      end
      "sgl_control_writes": begin
        split_words(value, words);
        foreach (words[w]) begin
          colon[0] = -1;
          for (int i = 0; i < words[w].len(); i++) if (words[w].getc(i) == ":") colon[0] = i;
          if (colon[0] < 1 || !parse_number(words[w].substr(0, colon[0] - 1), number) || number < 0) begin
            check(0, $sformatf("%s: sgl_control_writes entry '%s' is not time_us:value", where, words[w]));
            continue;
          end
          control_write_time_ns.push_back(1000 * number);
          if (!parse_number(words[w].substr(colon[0] + 1, words[w].len() - 1), number))
            check(0, $sformatf("%s: sgl_control_writes entry '%s' has a bad value", where, words[w]));
          control_write_value.push_back(32'(number));
        end
        return;
      end
      "sgl_layout": begin
        int layout [$];
        longint total;
        split_words(value, words);
        words.push_back("/");
        total = 0;
        foreach (words[w]) begin
          if (words[w] == "/") begin
            if (layout.size() == 0 || total % UNIT_BYTES != 0 || total > longint'(MAX_UNITS) * UNIT_BYTES)
              check(0, $sformatf("%s: an sgl_layout of %0d bytes is not 1 to %0d whole units", where, total, MAX_UNITS));
            else
              host.sgl_layout.push_back(layout);
            layout = {};
            total = 0;
            continue;
          end
          if (words[w].len() < 3 || !(words[w].substr(0, 1) == "d:" || words[w].substr(0, 1) == "b:") ||
              !parse_number(words[w].substr(2, words[w].len() - 1), number) || number < 0 || number % 4 != 0 ||
              number > longint'(MAX_UNITS) * UNIT_BYTES || (number == 0 && words[w].getc(0) == "d")) begin
            check(0, $sformatf("%s: sgl_layout entry '%s' is not d:bytes or b:bytes in doublewords", where, words[w]));
            continue;
          end
          layout.push_back(int'(2 * number + (words[w].getc(0) == "b" ? 1 : 0)));
          total += number;
        end
        return;
      end
      "delay_sweep_ns": begin
        longint first;
        colon[0] = -1;
        for (int i = 0; i < value.len(); i++) if (value.getc(i) == ":") colon[0] = i;
        if (colon[0] < 1 || !parse_number(value.substr(0, colon[0] - 1), first) ||
            !parse_number(value.substr(colon[0] + 1, value.len() - 1), number) || first < 0 || number < first) begin
          check(0, $sformatf("%s: delay_sweep_ns takes first:last in ns", where));
          return;
        end
        host.delay_sweep_first_ns = first;
        host.delay_sweep_last_ns = number;
        return;
      end
      "bit_bucket_bad_kind": begin
        if (!(value inside {"any", "misaligned", "past_end"}))
          check(0, $sformatf("%s: bit_bucket_bad_kind must be any, misaligned or past_end", where));
        host.bit_bucket_bad_kind = value == "misaligned" ? 1 : value == "past_end" ? 2 : 0;
        return;
      end
      "flip_frame", "lose_start", "corrupt_abort": begin
        split_words(value, words);
        foreach (words[w]) begin
          if (!parse_number(words[w], number) || number < 1) begin
            check(0, $sformatf("%s: %s entry '%s' is not a frame count from 1", where, key, words[w]));
            continue;
          end
          case (key)
            "flip_frame": flash.flip_frames.push_back(number);
            "lose_start": flash.lose_starts.push_back(number);
            default:      flash.corrupt_aborts.push_back(number);
          endcase
        end
        return;
      end
      "reject_repeat", "ack_hold", "credit_drop": begin
        split_words(value, words);
        foreach (words[w]) begin
          longint first;
          longint second;
          colon[0] = -1;
          for (int i = 0; i < words[w].len(); i++) if (words[w].getc(i) == ":") colon[0] = i;
          if (colon[0] < 1 || !parse_number(words[w].substr(0, colon[0] - 1), first) ||
              !parse_number(words[w].substr(colon[0] + 1, words[w].len() - 1), second) || first < 0 || second < 1 ||
              key == "reject_repeat" && (words.size() > 1 || first < 1)) begin
            check(0, $sformatf("%s: %s entry '%s' does not parse", where, key, words[w]));
            continue;
          end
          case (key)
            "reject_repeat": begin
              flash.reject_frame = first;
              flash.reject_times = second;
            end
            "ack_hold": begin
              flash.ack_hold_start.push_back(1.0e6 * first);
              flash.ack_hold_end.push_back(1.0e6 * (first + second));
            end
            default: begin
              flash.drop_start.push_back(1.0e6 * first);
              flash.drop_count.push_back(second);
            end
          endcase
        end
        return;
      end
      "prp1": begin
        host.directed_prp1_valid = 1;
        host.directed_prp1 = number;
      end
      "poison_rate", "bad_status_rate", "drop_rate", "bad_pointer_rate", "oversize_rate", "target_mbps", "flip_rate",
      "max_frames_per_unit", "duplicate_piece_rate", "overlap_piece_rate", "split_piece_rate", "bit_bucket_rate",
      "bit_bucket_bad_rate": begin
        if (!rate_ok) check(0, $sformatf("%s: %s needs a number, not '%s'", where, key, value));
        case (key)
          "poison_rate":      host.poison_rate = rate;
          "bad_status_rate":  host.bad_status_rate = rate;
          "drop_rate":        host.drop_rate = rate;
          "bad_pointer_rate": host.bad_pointer_rate = rate;
          "oversize_rate":    host.oversize_rate = rate;
          "duplicate_piece_rate": host.duplicate_piece_rate = rate;
          "overlap_piece_rate": host.overlap_piece_rate = rate;
          "split_piece_rate": host.split_piece_rate = rate;
          "bit_bucket_rate":  host.bit_bucket_rate = rate;
          "bit_bucket_bad_rate": host.bit_bucket_bad_rate = rate;
          "flip_rate":        flash.flip_rate = rate;
          "max_frames_per_unit": max_frames_per_unit = rate;
          default:            target_mbps = rate;
        endcase
        return;
      end
      "bad_pointer_kind": begin
        if (value != "any" && value != "chain") check(0, $sformatf("%s: bad_pointer_kind must be any or chain", where));
        host.bad_chain_only = value == "chain";
        return;
      end
      "ports": begin
        use_port[0] = value == "a" || value == "both";
        use_port[1] = value == "b" || value == "both";
        if (!use_port[0] && !use_port[1]) check(0, $sformatf("%s: ports must be a, b or both", where));
        return;
      end
      "prp_offset": begin
        host.prp_offset_random = value == "random";
        if (value == "zero") host.prp_offset_fixed = 0;
        else if (value != "random" && number_ok && number >= 0 && number < PAGE_BYTES && number % 4 == 0)
          host.prp_offset_fixed = number;
        else if (value != "random")
          check(0, $sformatf("%s: prp_offset must be random, zero or a doubleword offset below %0d", where, PAGE_BYTES));
        return;
      end
      "split": begin
        if (value == "mixed") host.split = 0;
        else if (value == "64" || value == "128") host.split = number;
        else check(0, $sformatf("%s: split must be 64, 128 or mixed", where));
        return;
      end
      "sgl_block_bytes": begin
        longint smallest;
        colon[0] = -1;
        for (int i = 0; i < value.len(); i++) if (value.getc(i) == ":") colon[0] = i;
        if (colon[0] < 1 || !parse_number(value.substr(0, colon[0] - 1), smallest) ||
            !parse_number(value.substr(colon[0] + 1, value.len() - 1), number) || smallest < 4 ||
            number < smallest || number > UNIT_BYTES || smallest % 4 != 0 || number % 4 != 0) begin
          check(0, $sformatf("%s: sgl_block_bytes takes min:max, multiples of 4 from 4 to %0d", where, UNIT_BYTES));
          return;
        end
        host.sgl_block_min = smallest;
        host.sgl_block_max = number;
        return;
      end
      "expect_first_read": begin
        colon[0] = -1;
        for (int i = 0; i < value.len(); i++) if (value.getc(i) == ":") colon[0] = i;
        if (colon[0] < 1 || !parse_number(value.substr(0, colon[0] - 1), number)) begin
          check(0, $sformatf("%s: expect_first_read takes address:bytes", where));
          return;
        end
        host.expect_first_read_valid = 1;
        host.expect_first_read_address = number;
        if (!parse_number(value.substr(colon[0] + 1, value.len() - 1), number))
          check(0, $sformatf("%s: expect_first_read takes address:bytes", where));
        host.expect_first_read_bytes = number;
        return;
      end
      "credit_lane_loss": begin
        split_words(value, words);
        foreach (words[w]) begin
          colon[0] = -1;
          for (int i = 0; i < words[w].len(); i++) if (words[w].getc(i) == ":") colon[0] = i;
          if (colon[0] < 1 || !parse_number(words[w].substr(0, colon[0] - 1), number)) begin
            check(0, $sformatf("%s: credit_lane_loss entry '%s' is not time_us:duration_ns", where, words[w]));
            continue;
          end
          credit_loss_time_ns.push_back(1000 * number);
          if (!parse_number(words[w].substr(colon[0] + 1, words[w].len() - 1), number) || number <= 0)
            check(0, $sformatf("%s: credit_lane_loss entry '%s' has a bad duration", where, words[w]));
          credit_loss_duration_ns.push_back(number);
        end
        return;
      end
      "domain_reset": begin
        split_words(value, words);
        foreach (words[w]) begin
          string fields [$];
          int domain;
          fields.delete();
          count = 0;
          for (int i = 0; i <= words[w].len(); i++) begin
            if (i == words[w].len() || words[w].getc(i) == ":") begin
              fields.push_back(words[w].substr(count, i - 1));
              count = i + 1;
            end
          end
          domain = domain_index(fields.size() > 0 ? fields[0] : "");
          if (fields.size() < 2 || fields.size() > 3 || domain < 0 || !parse_number(fields[1], number)) begin
            check(0, $sformatf("%s: domain_reset entry '%s' is not domain:time_us[:soft|pin]", where, words[w]));
            continue;
          end
          reset_domain.push_back(domain);
          reset_time_ns.push_back(1000 * number);
          reset_at_pin.push_back(fields.size() == 3 && fields[2] == "pin");
          if (fields.size() == 3 && fields[2] != "pin" && fields[2] != "soft")
            check(0, $sformatf("%s: domain_reset entry '%s' has a mode other than soft or pin", where, words[w]));
          if (fields.size() == 3 && fields[2] == "pin" && !(domain inside {1, 2, 4, 5}))
            check(0, $sformatf("%s: domain_reset entry '%s': %s has no reset source at the pins of its own",
                               where, words[w], fields[0]));
        end
        return;
      end
      "link_loss": begin
        split_words(value, words);
        foreach (words[w]) begin
          count = 0;
          for (int i = 0; i < words[w].len(); i++)
            if (words[w].getc(i) == ":" && count < 2) colon[count++] = i;
          if (count != 2 || colon[0] != 1 || !(words[w].getc(0) inside {"a", "b"})) begin
            check(0, $sformatf("%s: link_loss entry '%s' is not port:time_us:mode", where, words[w]));
            continue;
          end
          loss_port.push_back(words[w].getc(0) == "a" ? 0 : 1);
          if (!parse_number(words[w].substr(2, colon[1] - 1), number))
            check(0, $sformatf("%s: link_loss entry '%s' has a bad time", where, words[w]));
          loss_time_ns.push_back(1000 * number);
          if (!parse_number(words[w].substr(colon[1] + 1, words[w].len() - 1), number) || number < 0 || number > 3)
            check(0, $sformatf("%s: link_loss entry '%s' has a bad mode", where, words[w]));
          loss_mode.push_back(number);
        end
        return;
      end
      default: begin
        if (!take_diag_setting(where, key, value) && !take_round_setting(where, key, value)
            && !take_reset_round_setting(where, key, value))
          check(0, $sformatf("%s: unknown key '%s'", where, key));
        return;
      end
    endcase
    if (!number_ok) check(0, $sformatf("%s: %s needs an integer, not '%s'", where, key, value));
    if ((key == "min_units" || key == "max_units") && (number < 1 || number > MAX_UNITS))
      check(0, $sformatf("%s: %s must be 1 to %0d", where, key, MAX_UNITS));
    if (key == "list_chain" && (number < 0 || number > 2))
      check(0, $sformatf("%s: list_chain must be 0, 1 or 2", where));
  endfunction

  // Read the case file named by +case=
  task automatic read_case();
    int file;
    int line_number;
    string line;
    string text;
    string words [$];
    int slash;

    if (!$value$plusargs("case=%s", case_path)) begin
      check(0, "no +case=<path> given");
      return;
    end
    slash = -1;
    for (int i = 0; i < case_path.len(); i++) if (case_path.getc(i) == "/") slash = i;
    case_name = case_path.substr(slash + 1, case_path.len() - 1);
    if (case_name.len() > 5 && case_name.substr(case_name.len() - 5, case_name.len() - 1) == ".case")
      case_name = case_name.substr(0, case_name.len() - 6);

    file = $fopen(case_path, "r");
    if (file == 0) begin
      check(0, $sformatf("cannot open case file %s", case_path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      text = trim(line);
      if (line_number == 1) begin
        if (text.len() < 3 || text.substr(0, 1) != "# ") check(0, $sformatf("%s: first line must be '# title'", case_path));
        else case_title = text.substr(2, text.len() - 1);
        continue;
      end
      if (text.len() == 0 || text.getc(0) == "#") continue;
      split_words(text, words);
      if (words.size() < 2) begin
        check(0, $sformatf("%s line %0d: '%s' has no value", case_path, line_number, text));
        continue;
      end
      take_setting(line_number, words[0], trim(text.substr(words[0].len(), text.len() - 1)));
    end
    $fclose(file);
  endtask

  // bridge access by port number
  function automatic bit bridge_receive(input int port, output logic [31:0] tlp [$]);
    if (port == 0) return bridge_a.receive_tlp(tlp);
    return bridge_b.receive_tlp(tlp);
  endfunction

  task automatic bridge_send_completion(input int port, input logic [31:0] tlp [$]);
    if (port == 0) bridge_a.send_completion(tlp);
    else bridge_b.send_completion(tlp);
  endtask

  task automatic bridge_send_command(input int port, input logic [31:0] tlp [$]);
    if (port == 0) bridge_a.send_command(tlp);
    else bridge_b.send_command(tlp);
  endtask

  function automatic bit bridge_link_up(input int port);
    return port == 0 ? bridge_a.link_up : bridge_b.link_up;
  endfunction

  function automatic int bridge_commands_sent(input int port);
    return port == 0 ? bridge_a.commands_sent_total() : bridge_b.commands_sent_total();
  endfunction

  function automatic int bridge_commands_queued(input int port);
    return port == 0 ? bridge_a.commands_sent - bridge_a.slots_freed : bridge_b.commands_sent - bridge_b.slots_freed;
  endfunction

  // oscillators, osc_right with its own offset and a stop for a domain reset
  real osc_right_stop_until = 0.0;

  initial begin : left_oscillator
    forever #20000 osc_left = ~osc_left;
  end

  /* verilator lint_off ZERODLY */
  initial begin : right_oscillator
    real edge_time;
    wait (configured);
    edge_time = 7000.0;
    forever begin
      #(longint'(edge_time) - $time);
      if ($realtime >= osc_right_stop_until) osc_right = ~osc_right;
      edge_time = edge_time + 20000.0 * (1.0 - osc_ppm * 1.0e-6);
    end
  end

  /* verilator lint_on ZERODLY */

  // Hand outbound TLPs to the host model or the status scoreboard
  task automatic take_outbound(input int port, input logic [31:0] tlp [$], input bit up);
    int key;
    if (tlp.size() == 0) begin
      check(0, $sformatf("port %0d: empty outbound TLP", port));
      return;
    end
    if (tlp[0][30] == 1'b0) begin
      if (!up) begin
        reads_at_link_down[port]++;
        return;
      end
      host.handle_read(port, tlp);
      while (host.injected_key.size() > 0)
        score.add_injection(host.injected_key.pop_front(), host.injected_code.pop_front());
      return;
    end
    key = score.check_status(port, tlp);
    if (key >= 0) begin
      check_no_stale_read(port, key);
      check_acknowledged(port, key);
      host.retire(key);
      if ((score.ended(0) + score.ended(1)) % progress_every == 0) show_progress();
    end
  endtask

  // End the commands that a bridge failed after an engine restart
  function automatic void take_bridge_failures(input int port);
    int key;
    int cid;
    while (port == 0 ? bridge_a.failed_cids.size() > 0 : bridge_b.failed_cids.size() > 0) begin
      cid = port == 0 ? bridge_a.failed_cids.pop_front() : bridge_b.failed_cids.pop_front();
      key = score.bridge_failed(port, cid);
      if (key >= 0) host.retire(key);
    end
  endfunction

  // Check that a status follows the acknowledgement of the command's last frame
  function automatic void check_acknowledged(input int port, input int key);
    int cid;
    bit success;
    cid = score.cid_of[key];
    success = score.status_code[key] == SC_SUCCESS;
    if (!success && score.units_seen[key] == 0) return;
    check(flash.command_acknowledged(port, cid) && (success ? score.units_seen[key] == score.units_of[key]
                                                            : score.aborted[key]),
          $sformatf("port %0d CID 0x%04h has %s status with %0d of %0d units accepted, abort frame %0d, acknowledged %0d",
                    port, cid, success ? "a success" : "an error", score.units_seen[key], score.units_of[key],
                    score.aborted[key], flash.command_acknowledged(port, cid)));
  endfunction

  // Serve one port: outbound TLPs, completions and link-loss bookkeeping
  task automatic serve_port(input int port);
    logic [31:0] tlp [$];
    bit up;
    bit was_up;
    was_up = 0;
    forever begin
      #(POLL_PS);
      up = bridge_link_up(port);
      if (was_up && !up) begin
        link_losses[port]++;
        if (restart_pending[port]) restart_losses[port]++;
        score.link_lost(port, bridge_commands_sent(port));
        host.link_lost(port);
      end
      if (!was_up && up && restart_pending[port]) begin
        restart_pending[port] = 1'b0;
        losses_before_restart[port] = link_losses[port];
      end
      was_up = up;
      if (bridge_commands_queued(port) > max_commands_queued[port]) max_commands_queued[port] = bridge_commands_queued(port);
      take_bridge_failures(port);
      while (bridge_receive(port, tlp)) take_outbound(port, tlp, up);
      while (host.pop_completion(port, tlp)) if (up) send_host_completion(port, tlp);
    end
  endtask

  // Generate the commands of one port, a window ahead of their status
  task automatic generate_commands(input int port);
    logic [31:0] tlp [$];
    logic [63:0] mask;
    int units;
    int key;
    int cid;
    if (round_case != "") begin
      run_rounds(port);
      return;
    end
    cid = $urandom_range(16'hFF00, 0);
    for (int number = 1; number <= commands; number++) begin
      while (built[port] - score.ended(port) >= window) #(POLL_PS * 8);
      key = next_key++;
      cid = (cid + 1) % 65536;
      host.build_command(port, key, cid, tlp, units, mask);
      score.add_command(key, port, cid, number, units, mask);
      if (host.bucket_descriptors.exists(key)) begin
        score.set_buckets(key, host.bucket_descriptors[key], host.bucket_bytes[key]);
        foreach (host.bucket_first_word[key][r]) score.add_zero_range(key, host.bucket_first_word[key][r],
                                                                       host.bucket_words[key][r]);
      end
      bridge_send_command(port, tlp);
      built[port]++;
      if (first_command_time < 0) first_command_time = $time;
    end
  endtask

  // Collect back-end frames
  initial begin : frame_monitor
    int port;
    int cid;
    int unit;
    bit last;
    bit abort;
    bit crc_ok;
    logic [7:0] payload [4096];
    forever begin
      #(POLL_PS * 4);
      while (flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload))
        score.check_frame(port, cid, unit, last, abort, crc_ok, payload);
    end
  end

  // Withhold back-end credit at random while traffic runs
  initial begin : credit_stalls
    wait (configured);
    if (credit_stall) begin
      while (!traffic_done) begin
        #(US * $urandom_range(40, 5));
        if (traffic_done) break;
        flash.withhold = 1'b1;
        #(US * $urandom_range(20, 2));
        flash.withhold = 1'b0;
      end
    end
  end

  // Inject the link losses of the case file
  task automatic inject_link_loss(input int port, input longint time_ns, input int mode);
    #(1000 * time_ns - $time);
    $display("[%0t ps] tb: link loss mode %0d on port %0d", $time, mode, port);
`ifndef NETLIST
    report_fill_activity("link loss", port);
`endif
    if (port == 0) bridge_a.link_loss(mode, loss_duration_ns);
    else bridge_b.link_loss(mode, loss_duration_ns);
  endtask

  // Stop the credit lane for a while
  task automatic inject_credit_loss(input longint time_ns, input int duration_ns);
    #(1000 * time_ns - $time);
    $display("[%0t ps] tb: credit lane stopped for %0d ns", $time, duration_ns);
    flash.credit_lane_loss(duration_ns);
  endtask

  // Reset one clock domain at its pins or through SOFT_RESET, in mid-traffic
  logic [7:0] soft_reset_value = '0;
  int         core_restarts = 0;
  int         probes_open = 0;

  task automatic inject_domain_reset(input int domain, input longint time_ns, input bit at_pin);
    #(1000 * time_ns - $time);
    if (at_pin) $display("[%0t ps] tb: %s reset at its pins", $time, DOMAIN_NAMES[domain]);
    else $display("[%0t ps] tb: %s reset by SOFT_RESET", $time, DOMAIN_NAMES[domain]);
`ifndef NETLIST
    report_fill_activity($sformatf("%s reset", DOMAIN_NAMES[domain]), -1);
`endif
    if (domain == 0) begin
      core_restarts++;
      restart_pending = '{1'b1, 1'b1};
      // the reset clears SGL_CONTROL, and the release ends the change
      control_change_start.push_back($time);
      control_change_end.push_back(-1);
      control_value_after.push_back(0);
    end
`ifdef NETLIST
    check(0, "domain_reset needs the RTL hierarchy, which the netlist does not have");
`else
    fork
      watch_reset(domain);
    join_none
    if (domain == 0 || domain == 3)
      fork
        allow_cut_frames(domain);
      join_none
    if (!at_pin) begin
      logic [7:0] status;
      soft_reset_value = 8'(1 << domain);
      if (domain == 5) flash.credit_receiver_reset();
      chip.register_write(16'h008, 32'(soft_reset_value), status);
      check(status == 8'h00, $sformatf("SOFT_RESET write answered status 0x%02h", status));
      // queue a request, so that RXF# is low when the USB domain leaves reset
      if (domain == 7)
        fork
          usb_first_request();
        join_none
      soft_reset_value = '0;

      // mark the credit messages under the 16-clock pulse as lost
      if (domain == 5)
        fork
          begin
            flash.credit_receiver_reset();
            repeat (16) @(posedge usb_clock);
            flash.credit_receiver_reset();
          end
        join_none
    end else begin
      case (domain)
        1: bridge_a.link_loss(0, reset_duration_ns);
        2: bridge_b.link_loss(0, reset_duration_ns);
        4: osc_right_stop_until = $realtime + 1000.0 * reset_duration_ns;
        default: flash.credit_clock_stop(reset_duration_ns);
      endcase
    end
`endif
  endtask

`ifndef NETLIST
  // Check that RESET_STATUS shows the reset, then probe the first access after it
  task automatic watch_reset(input int domain);
    probes_open++;
    watch_one_reset(domain);
    probes_open--;
  endtask

  // A core or tx_left_clk reset cuts the back-end frame on the wire, so the
  // flash model takes a cut or failing frame without an error until 20 us
  // after the reset ends. The replay must still deliver every unit.
  int cut_windows = 0;

  task automatic allow_cut_frames(input int domain);
    longint deadline;
    cut_windows++;
    flash.allow_cut_frames = 1'b1;
    #(1000);
    deadline = $time + 1000 * longint'(reset_duration_ns) + 100 * US;
    while (dut.domain_in_reset[domain] && $time < deadline) #(1000);
    #(20 * US);
    cut_windows--;
    if (cut_windows == 0) flash.allow_cut_frames = 1'b0;
  endtask

  task automatic watch_one_reset(input int domain);
    longint deadline;
    deadline = $time + 1000 * longint'(reset_duration_ns) + 20 * US;
    while (!dut.domain_in_reset[domain] && $time < deadline) #(1000);
    check(dut.domain_in_reset[domain], $sformatf("%s: RESET_STATUS bit %0d never set", DOMAIN_NAMES[domain], domain));
    if (!dut.domain_in_reset[domain]) return;
    $display("[%0t ps] tb: %s in reset", $time, DOMAIN_NAMES[domain]);
    deadline = $time + 1000 * longint'(reset_duration_ns) + 100 * US;
    while (dut.domain_in_reset[domain] && $time < deadline) #(1000);
    check(!dut.domain_in_reset[domain], $sformatf("%s: still in reset after %0d us", DOMAIN_NAMES[domain],
                                                  reset_duration_ns / 1000 + 100));
    if (dut.domain_in_reset[domain]) return;
    $display("[%0t ps] tb: %s reset released", $time, DOMAIN_NAMES[domain]);
    if (domain == 0) begin
      foreach (control_change_end[i]) if (control_change_end[i] < 0) control_change_end[i] = $time;
      if (sgl_control >= 0)
        fork
          write_sgl_control(sgl_control_now);
        join_none
    end
    case (domain)
      0: begin
        fork
          begin
            if (use_port[0]) probe_core_command(0);
          end
          begin
            if (use_port[1]) probe_core_command(1);
          end
        join
      end
      1: probe_receive_token(0);
      2: probe_receive_token(1);
      3: probe_transmit_token(0);
      4: probe_transmit_token(1);
      5: probe_credit_message();
      6: probe_sdram_command();
      7: probe_usb_request();
      default: check(0, $sformatf("%s: no first-access probe is written for this domain",
                                  DOMAIN_NAMES[domain]));
    endcase
  endtask

  // The SDRAM controller holds the chip deselected for exactly the power-up
  // wait after the release, and its first command, PRECHARGE ALL, is taken by
  // the I/O register at the next sdram_clk edge.
  task automatic probe_sdram_command();
    int edge_count;
    logic [3:0] command;
    edge_count = 0;
    check(!dut.sdram_reset, "sdram_clk: the probe did not start in the first clock after the release");
    forever begin
      @(negedge dut.sdram_clk);
      edge_count++;
      command = dut.trace.controller.next_command;
      if (command != 4'b1111 && command != 4'b0111) begin
        check(edge_count == SDRAM_POWER_UP_CLOCKS + 1 && command == 4'b0010 &&
              dut.trace.controller.next_address[10],
              $sformatf("sdram_clk: first command 0x%1h (A10 %0d) at edge %0d after the release, expected PRECHARGE ALL at edge %0d",
                        command, dut.trace.controller.next_address[10], edge_count, SDRAM_POWER_UP_CLOCKS + 1));
        if (edge_count == SDRAM_POWER_UP_CLOCKS + 1 && command == 4'b0010)
          $display("[%0t ps] tb: sdram_clk first command PRECHARGE ALL taken at the first edge after the power-up wait",
                   $time);
        return;
      end
      if (command == 4'b0111 && edge_count <= SDRAM_POWER_UP_CLOCKS) begin
        check(0, $sformatf("sdram_clk: chip selected at edge %0d, inside the power-up wait", edge_count));
        return;
      end
      if (edge_count > SDRAM_POWER_UP_CLOCKS + 1) begin
        check(0, $sformatf("sdram_clk: no command at edge %0d, the first after the power-up wait of %0d clocks",
                           edge_count, SDRAM_POWER_UP_CLOCKS));
        return;
      end
    end
  endtask

  // The bridge's I/O register takes RXF# at the first usb_clk edge after the
  // release, and OE# falls at the second, the earliest that registered flags allow.
  task automatic probe_usb_request();
    @(negedge dut.usb_clk);
    check(!dut.usb_reset, "usb_clk: the probe did not start in the first clock after the release");
    @(negedge dut.usb_clk);
    check(!dut.usb_rxf_sample, "usb_clk: RXF# low at the release was not taken at the first usb_clk edge");
    @(negedge dut.usb_clk);
    check(!usb_oe_n, "usb_clk: OE# did not fall at the second usb_clk edge after the release");
    if (!dut.usb_rxf_sample && !usb_oe_n) $display("[%0t ps] tb: usb_clk first request taken in the first clock", $time);
  endtask

  // Read ID over USB right after a reset of the USB domain
  task automatic usb_first_request();
    logic [31:0] data;
    logic [7:0] status;
    chip.register_read(16'h000, data, status);
    check(status == 8'h00 && data == DESIGN_ID,
          $sformatf("first register read after the usb_clk reset gave 0x%08h, status 0x%02h", data, status));
  endtask

  // The core takes the first command after its restart in the clock it is presented.
  // Every probe samples on the falling edge, which shows what the next rising edge takes.
  task automatic probe_core_command(input int port);
    longint deadline;
    bit valid;
    deadline = $time + link_up_timeout_us * US;
    forever begin
      @(negedge dut.core_clk);
      valid = port == 0 ? dut.a_rx_valid : dut.b_rx_valid;
      if (valid) begin
        check((port == 0 ? dut.a_rx_ready && dut.a_rx_sop : dut.b_rx_ready && dut.b_rx_sop),
              $sformatf("port %0d: first TLP after the core restart not taken in the clock it was presented", port));
        $display("[%0t ps] tb: port %0d first TLP after the core restart taken in its first clock", $time, port);
        return;
      end
      if ($time > deadline) begin
        check(0, $sformatf("port %0d: no TLP reached the core after its restart", port));
        return;
      end
    end
  endtask

  // The receiver takes the bridge's first token in the word right after its last training block,
  // whose last two words are a lane marker and a status word. The idle word is a status word too.
  task automatic probe_receive_token(input int port);
    longint deadline;
    bit previous_marker;
    bit block_end;
    bit token;
    bit open;
    deadline = $time + link_up_timeout_us * US;
    previous_marker = 1'b0;
    block_end = 1'b0;
    forever begin
      if (port == 0) begin
        @(negedge dut.link_a_rx.link_clock);
        open  = dut.link_a_rx.aligned && !dut.link_a_rx.tlp_active;
        token = open && dut.link_a_rx.link_up && !dut.link_a_rx.link_traffic
                && (dut.link_a_rx.word_tlp || dut.link_a_rx.word_fc);
      end else begin
        @(negedge dut.link_b_rx.link_clock);
        open  = dut.link_b_rx.aligned && !dut.link_b_rx.tlp_active;
        token = open && dut.link_b_rx.link_up && !dut.link_b_rx.link_traffic
                && (dut.link_b_rx.word_tlp || dut.link_b_rx.word_fc);
      end
      if (token) begin
        check(block_end && !(port == 0 ? dut.link_a_rx.framing_error : dut.link_b_rx.framing_error),
              $sformatf("port %0d: first token after the receive reset not taken right after training", port));
        if (port == 0) @(negedge dut.link_a_rx.link_clock);
        else @(negedge dut.link_b_rx.link_clock);
        check(port == 0 ? dut.link_a_rx.tlp_active : dut.link_b_rx.tlp_active,
              $sformatf("port %0d: first token after the receive reset did not open its TLP", port));
        $display("[%0t ps] tb: port %0d receiver took its first token in the first word after training", $time, port);
        return;
      end
      if (open) begin
        block_end = previous_marker && (port == 0 ? dut.link_a_rx.word_status : dut.link_b_rx.word_status);
        previous_marker = port == 0 ? dut.link_a_rx.word_marker : dut.link_b_rx.word_marker;
      end
      if ($time > deadline) begin
        check(0, $sformatf("port %0d: no token after the receive reset", port));
        return;
      end
    end
  endtask

  // The transmitter sends its flow-control token as the first word after its training blocks.
  task automatic probe_transmit_token(input int port);
    longint deadline;
    bit closing;
    int state;
    deadline = $time + link_up_timeout_us * US;
    closing = 1'b0;
    forever begin
      if (port == 0) @(negedge dut.link_a_tx.slow_clock);
      else @(negedge dut.link_b_tx.slow_clock);
      state = port == 0 ? int'(dut.link_a_tx.send_state) : int'(dut.link_b_tx.send_state);
      if (state == 1) closing = 1'b1;
      if (closing && state == 2 && (port == 0 ? dut.link_a_tx.byte_index : dut.link_b_tx.byte_index) == 2'd3) begin
        check((port == 0 ? dut.link_a_tx.next_word[31:16] : dut.link_b_tx.next_word[31:16]) == 16'hFC01,
              $sformatf("port %0d: first word after the transmit reset and training is not the flow-control token",
                        port));
        $display("[%0t ps] tb: port %0d transmitter sent its flow-control token in the first word after training",
                 $time, port);
        return;
      end
      if ($time > deadline) begin
        check(0, $sformatf("port %0d: transmitter did not finish training after its reset", port));
        return;
      end
    end
  endtask

  // The credit receiver takes the fields of the message that completes its
  // lock in that clock. The fields seldom change while the receiver trains,
  // so when the flash side holds a busy buffer, one is freed as the receiver
  // starts its final message alignment. The freed count then differs between
  // the lock message and every message before the alignment.
  task automatic probe_credit_message();
    longint deadline;
    logic [39:0] lock_fields;
    bit counted;
    bit released;
    int freed_after;
    deadline = $time + link_up_timeout_us * US;
    counted = 1'b0;
    released = 1'b0;
    freed_after = 0;
    forever begin
      @(negedge dut.credit.credit_clk);
      if (!released && dut.credit.train_state.name() == "TRAIN_ALIGN" && flash.release_busy_buffer()) begin
        released = 1'b1;
        freed_after = flash.freed_count();
        $display("[%0t ps] tb: credit receiver aligning, flash side freed a busy buffer (freed count 0x%04h)", $time,
                 16'(freed_after));
      end
      if (dut.credit.locked) begin
        check(counted && dut.credit.count_valid && dut.credit.message_fields == lock_fields,
              $sformatf("credit receiver locked with fields 0x%010h, but the message that locked it carried 0x%010h",
                        dut.credit.message_fields, lock_fields));
        if (counted && dut.credit.count_valid && dut.credit.message_fields == lock_fields)
          $display("[%0t ps] tb: credit receiver took the fields 0x%010h of the message that locked it", $time,
                   lock_fields);
        if (flash_busy_buffers > 0)
          check(released && lock_fields[39:24] == 16'(freed_after),
                $sformatf("the message that locked the credit receiver carried freed count 0x%04h, not the count 0x%04h after the busy buffer was freed%s",
                          lock_fields[39:24], 16'(freed_after), released ? "" : " (no busy buffer was freed)"));
        return;
      end
      if (dut.credit.message_due && dut.credit.message_good) begin
        lock_fields = dut.credit.fields_at[dut.credit.align_offset];
        counted = 1'b1;
      end
      if ($time > deadline) begin
        check(0, "credit receiver did not lock again after its reset");
        return;
      end
    end
  endtask
`endif

  // Give a rate in MB/s
  function automatic real rate_mbps(input longint bytes, input longint span_ps);
    if (span_ps <= 0) return 0.0;
    return real'(bytes) * 1.0e6 / real'(span_ps);
  endfunction

  function automatic void show_progress();
    longint delivered;
    delivered = score.bytes_delivered[0] + score.bytes_delivered[1];
    $display("[%9.1f us] a %0d/%0d, b %0d/%0d commands done, %0d KB delivered, %0.1f MB/s", $time / 1.0e6,
             score.ended(0), use_port[0] ? commands : 0, score.ended(1), use_port[1] ? commands : 0,
             delivered / 1024, rate_mbps(delivered, $time - first_command_time));
    $fflush();
  endfunction

  // Give the number of failures seen so far
  function automatic int failures_seen();
    return harness_failed + score.failed + host.errors + bridge_a.errors + bridge_b.errors + flash.errors +
           sdram.errors + chip.errors;
  endfunction

  // Give the first failure seen
  function automatic string failure_reason();
    if (harness_failed > 0) return harness_failure;
    if (host.errors > 0) return {"host: ", host.first_error};
    if (score.failed > 0) return {"scoreboard: ", score.first_failure};
    if (bridge_a.errors > 0) return {"bridge a: ", bridge_a.last_error};
    if (bridge_b.errors > 0) return {"bridge b: ", bridge_b.last_error};
    if (flash.errors > 0) return {"flash: ", flash.last_error};
    if (sdram.errors > 0) return {"sdram: ", sdram.first_error};
    if (chip.errors > 0) return {"usb: ", chip.first_error};
    return "";
  endfunction

  // Print the engine's fixed counters, to see where traffic stopped
  function automatic void show_counters();
`ifdef NETLIST
    $display("engine: counters not shown, because the flattened netlist has no dut.core hierarchy");
    $display("flash: aligned %0d, %0d alignments, %0d frames, %0d buffers in use, freed count %0d, %0d data frames",
             flash.aligned, flash.alignments, flash.frames_ok, flash.buffers_in_use, flash.freed_count(),
             flash.data_frames);
`else
    $display("engine: port a tags_free %0d quarantined %0d credit_free %0d slots_free %0d commands_active %0d",
             dut.core.port_a.issuer.tags_free, dut.core.port_a.issuer.quarantined,
             dut.core.port_a.issuer.credit_free, dut.core.port_a.reorder.slots_free,
             dut.core.port_a.commands.commands_active);
    $display("engine: port b tags_free %0d quarantined %0d credit_free %0d slots_free %0d commands_active %0d",
             dut.core.port_b.issuer.tags_free, dut.core.port_b.issuer.quarantined,
             dut.core.port_b.issuer.credit_free, dut.core.port_b.reorder.slots_free,
             dut.core.port_b.commands.commands_active);
    $display("engine: drain credit_held %0d frames_sent %0d, flash side aligned %0d, %0d alignments, %0d frames, %0d buffers in use",
             dut.core.drain.credit_held, dut.core.drain.frames_sent, flash.aligned,
             flash.alignments, flash.frames_ok, flash.buffers_in_use);
`endif
    $display("bridges: a sent %0d committed %0d freed %0d status %0d, b sent %0d committed %0d freed %0d status %0d",
             bridge_a.commands_sent, bridge_a.commands_committed, bridge_a.slots_freed, bridge_a.status_received,
             bridge_b.commands_sent, bridge_b.commands_committed, bridge_b.slots_freed, bridge_b.status_received);
  endfunction

  // Check that every tag, credit and slot has returned
  task automatic check_returns();
`ifdef NETLIST
    // The flash side must have credited every unit buffer back to the engine.
    // Whether the engine counted those credits is not visible at the pins.
    $display("netlist: skipped tags_free, quarantined and credit_free of dut.core.port_a.issuer and dut.core.port_b.issuer");
    $display("netlist: skipped slots_free of dut.core.port_a.reorder and dut.core.port_b.reorder");
    $display("netlist: skipped credit_held of dut.core.drain");
    $display("netlist: these counters have no hierarchical name in the flattened netlist, so only the pins are checked");
    check(flash.freed_count() - flash.data_frames == flash.buffers && flash.aligned,
          $sformatf("flash side freed count %0d less %0d data frames leaves the engine %0d credits, expected %0d, aligned %0d",
                    flash.freed_count(), flash.data_frames, flash.freed_count() - flash.data_frames, flash.buffers,
                    flash.aligned));
`else
    check(dut.core.port_a.issuer.tags_free == 6'(TAG_COUNT),
          $sformatf("port a tags_free %0d, expected %0d", dut.core.port_a.issuer.tags_free, TAG_COUNT));
    check(dut.core.port_b.issuer.tags_free == 6'(TAG_COUNT),
          $sformatf("port b tags_free %0d, expected %0d", dut.core.port_b.issuer.tags_free, TAG_COUNT));
    check(dut.core.port_a.issuer.quarantined == 0,
          $sformatf("port a quarantined %0d, expected 0", dut.core.port_a.issuer.quarantined));
    check(dut.core.port_b.issuer.quarantined == 0,
          $sformatf("port b quarantined %0d, expected 0", dut.core.port_b.issuer.quarantined));
    check(dut.core.port_a.issuer.credit_free == 10'(CREDIT_BEATS),
          $sformatf("port a credit_free %0d, expected %0d", dut.core.port_a.issuer.credit_free, CREDIT_BEATS));
    check(dut.core.port_b.issuer.credit_free == 10'(CREDIT_BEATS),
          $sformatf("port b credit_free %0d, expected %0d", dut.core.port_b.issuer.credit_free, CREDIT_BEATS));
    check(dut.core.port_a.reorder.slots_free == 4'(BUFFER_SLOTS),
          $sformatf("port a slots_free %0d, expected %0d", dut.core.port_a.reorder.slots_free, BUFFER_SLOTS));
    check(dut.core.port_b.reorder.slots_free == 4'(BUFFER_SLOTS),
          $sformatf("port b slots_free %0d, expected %0d", dut.core.port_b.reorder.slots_free, BUFFER_SLOTS));
    check(dut.core.drain.credit_held == 16'(flash.buffers),
          $sformatf("back-end credit_held %0d, expected the flash side's %0d buffers",
                    dut.core.drain.credit_held, flash.buffers));
`endif
    check(flash.all_buffers_free(), $sformatf("flash side still holds %0d unit buffers", flash.buffers_in_use));
    check(flash.frames_bad_crc == 0, $sformatf("%0d back-end frames failed their CRC-32", flash.frames_bad_crc));
    flash.final_check();
    for (int port = 0; port < 2; port++) begin
      check(host.reads_in_flight[port] == 0 && host.pending_count(port) == 0,
            $sformatf("port %0d: %0d reads still outstanding at the host, %0d completions queued", port,
                      host.reads_in_flight[port], host.pending_count(port)));
    end
    check(bridge_a.status_entries == score.statuses[0] && bridge_b.status_entries == score.statuses[1],
          $sformatf("bridges counted %0d and %0d status entries, the scoreboard %0d and %0d",
                    bridge_a.status_entries, bridge_b.status_entries, score.statuses[0], score.statuses[1]));
  endtask

  // Report throughput against the target
  task automatic report_throughput();
    longint span;
    real total;
    if (score.first_frame_time < 0) begin
      $display("throughput: no data frame received");
      if (target_mbps > 0.0) check(0, "no data frame received, so no throughput against the target");
      return;
    end
    span = score.last_frame_time - first_command_time;
    total = rate_mbps(score.bytes_delivered[0] + score.bytes_delivered[1], span);
    $display("throughput: port a %0.1f MB/s, port b %0.1f MB/s, total %0.1f MB/s over %0.1f us",
             rate_mbps(score.bytes_delivered[0], span), rate_mbps(score.bytes_delivered[1], span), total,
             span / 1.0e6);
    if (target_mbps > 0.0)
      check(total >= target_mbps, $sformatf("throughput %0.1f MB/s below the target of %0.1f MB/s", total,
                                            target_mbps));
  endtask

  // Report the back end's replays and check the case's limits on them
  function automatic void check_back_end();
    int units;
    units = score.frames[0] + score.frames[1];
    $display("back end: %0d data frames on the wire for %0d units, %0d abort frames (%0d accepted, %0d after an acknowledged last unit, largest %0d units), %0d rejections counted (%0d frames rejected), %0d duplicates, %0d replays (%0d on timeout), %0d training blocks after the restart, %0d restarts",
             flash.data_frames_on_wire, units, flash.abort_frames_on_wire, flash.aborts, flash.aborts_after_last,
             flash.largest_abort, flash.rejections, flash.rejected_frames,
             flash.duplicates, flash.replays, flash.timeout_replays, flash.retraining_blocks, flash.restarts);
    $display("back end faults: %0d bits flipped, %0d start symbols destroyed, %0d abort frames corrupted, %0d forced rejections, %0d credit messages dropped, %0d acknowledgement holds",
             flash.flips_done, flash.starts_lost, flash.aborts_corrupted, flash.forced_rejections,
             flash.messages_dropped, flash.ack_holds_done);
    check(flash.duplicates >= expect_duplicates,
          $sformatf("%0d duplicate frames, expected at least %0d", flash.duplicates, expect_duplicates));
    check(flash.rejections >= expect_rejections,
          $sformatf("%0d rejections counted, expected at least %0d", flash.rejections, expect_rejections));
    check(flash.retraining_blocks >= expect_training_blocks,
          $sformatf("%0d training blocks after the restart, expected at least %0d", flash.retraining_blocks,
                    expect_training_blocks));
    check(flash.timeout_replays >= expect_timeout_replays,
          $sformatf("%0d replays without a new rejection, expected at least %0d", flash.timeout_replays,
                    expect_timeout_replays));
    check(flash.aborts >= expect_aborts,
          $sformatf("%0d abort frames accepted, expected at least %0d", flash.aborts, expect_aborts));
    check(flash.aborts_after_last >= expect_aborts_after_last,
          $sformatf("%0d abort frames after an acknowledged last unit, expected at least %0d", flash.aborts_after_last,
                    expect_aborts_after_last));
    if (expect_abort_units > 0)
      check(flash.largest_abort == expect_abort_units,
            $sformatf("largest abort frame counts %0d units sent, expected %0d", flash.largest_abort,
                      expect_abort_units));
    if (max_timeout_replays >= 0)
      check(flash.timeout_replays <= max_timeout_replays,
            $sformatf("%0d replays without a new rejection, at most %0d allowed", flash.timeout_replays,
                      max_timeout_replays));
    if (max_frames_per_unit > 0.0)
      check(units > 0 && real'(flash.data_frames_on_wire) < max_frames_per_unit * units,
            $sformatf("%0d data frames on the wire for %0d units, limit %0.2f per unit", flash.data_frames_on_wire,
                      units, max_frames_per_unit));
  endfunction

`ifndef NETLIST
  // Every doubleword of a unit that is handed off must have been written
  // exactly once through the write buffer's port since its slot was
  // allocated. Block RAM starts at zero and a fill often follows a fill, so
  // the stream comparison alone misses a fill row that is never written or
  // one written too wide. Each clock is sampled on the falling edge, which
  // shows what the next rising edge takes: the rows written first, then the
  // hand-off, then the allocation.
  typedef struct {
    bit [UNIT_WORDS-1:0] written;
    bit [UNIT_WORDS-1:0] twice;
    bit                  owned;
    bit                  handed;
    int                  command;
    int                  unit;
    longint              complete_clock;
    longint              abort_watch;
    bit                  window;
    int                  owner;
  } slot_record_t;

  localparam int OWNER_POOL = 0;
  localparam int OWNER_REORDER = 1;
  localparam int OWNER_DRAIN = 2;

  slot_record_t slot_record [2][BUFFER_SLOTS];

  function automatic string owner_name(input int owner);
    return owner == OWNER_POOL ? "pool" : owner == OWNER_REORDER ? "reorder" : "drain";
  endfunction
  longint       write_clock = 0;
  int           units_handed [2] = '{0, 0};
  int           rows_written [2] = '{0, 0};
  int           write_errors = 0;
  int           fill_abort_hits = 0;
  int           fill_abort_staged = 0;
  int           fill_abort_complete = 0;
  int           fill_abort_near = 0;
  int           window_returns = 0;

  function automatic void write_port_error(input string message);
    write_errors++;
    if (write_errors <= 10) check(0, message);
    else harness_failed++;
  endfunction

  function automatic void clear_write_port();
    foreach (slot_record[port, slot]) begin
      slot_record[port][slot].written = '0;
      slot_record[port][slot].twice = '0;
      slot_record[port][slot].owned = 1'b0;
      slot_record[port][slot].handed = 1'b0;
      slot_record[port][slot].complete_clock = -1;
      slot_record[port][slot].abort_watch = -1;
      slot_record[port][slot].window = 1'b0;
      slot_record[port][slot].owner = OWNER_POOL;
    end
  endfunction

  function automatic void observe_write_port(input int port, input logic [3:0] write_enable,
                                             input logic [10:0] write_address, input logic allocate,
                                             input logic [2:0] allocate_index, input logic [4:0] allocate_command,
                                             input logic [9:0] allocate_unit, input logic handed,
                                             input logic [2:0] handed_slot, input logic [4:0] handed_command,
                                             input logic [9:0] handed_unit, input logic abort,
                                             input logic [4:0] abort_command);
    int slot;
    int word;
    string name;
    name = port == 0 ? "a" : "b";

    // abort, marked on the command's slots and watched for a fill that finishes around it
    if (abort) begin
      for (int s = 0; s < BUFFER_SLOTS; s++)
        if (slot_record[port][s].owned && !slot_record[port][s].handed && slot_record[port][s].command == abort_command) begin
          slot_record[port][s].abort_watch = write_clock;
          if (slot_record[port][s].complete_clock >= write_clock - 4) fill_abort_near++;
          if (slot_record[port][s].complete_clock >= 0) slot_record[port][s].window = 1'b1;
          if (expect_fill_abort_hits > 0)
            $display("[%0t ps] write port: port %s abort of command %0d, slot %0d unit %0d %s", $time, name, abort_command, s,
                     slot_record[port][s].unit, slot_record[port][s].complete_clock >= 0 ?
                     $sformatf("complete %0d clocks before", write_clock - slot_record[port][s].complete_clock) :
                     $sformatf("%0d doublewords written", $countones(slot_record[port][s].written)));
        end
    end

    // rows written
    if (write_enable != 0) begin
      slot = int'(write_address[10:8]);
      rows_written[port]++;
      if (!slot_record[port][slot].owned || slot_record[port][slot].handed)
        write_port_error($sformatf("port %s: row %0d of slot %0d written (lanes %04b) while the slot is %s", name,
                                   write_address[7:0], slot, write_enable,
                                   slot_record[port][slot].handed ? "handed off" : "not allocated"));
      for (int lane = 0; lane < 4; lane++)
        if (write_enable[lane]) begin
          word = 4 * int'(write_address[7:0]) + lane;
          if (slot_record[port][slot].written[word]) slot_record[port][slot].twice[word] = 1'b1;
          slot_record[port][slot].written[word] = 1'b1;
        end
      if (slot_record[port][slot].abort_watch >= 0 && write_clock > slot_record[port][slot].abort_watch)
        write_port_error($sformatf("port %s: row %0d of slot %0d written %0d clocks after the abort of its command %0d", name,
                                   write_address[7:0], slot, write_clock - slot_record[port][slot].abort_watch,
                                   slot_record[port][slot].command));
      if (slot_record[port][slot].complete_clock < 0 && &slot_record[port][slot].written) begin
        slot_record[port][slot].complete_clock = write_clock;
        if (slot_record[port][slot].abort_watch == write_clock) begin
          slot_record[port][slot].window = 1'b1;
          $display("[%0t ps] write port: port %s slot %0d of command %0d completed by its last row, written in the abort clock",
                   $time, name, slot, slot_record[port][slot].command);
        end
      end
    end

    // hand-off of a complete unit
    if (handed) begin
      slot = int'(handed_slot);
      units_handed[port]++;
      if (!slot_record[port][slot].owned || slot_record[port][slot].handed ||
          slot_record[port][slot].command != int'(handed_command) || slot_record[port][slot].unit != int'(handed_unit))
        write_port_error($sformatf("port %s: slot %0d handed off as command %0d unit %0d, allocated %0d as command %0d unit %0d%s",
                                   name, slot, handed_command, handed_unit, slot_record[port][slot].owned,
                                   slot_record[port][slot].command, slot_record[port][slot].unit,
                                   slot_record[port][slot].handed ? ", already handed off" : ""));
      else if (!(&slot_record[port][slot].written) || slot_record[port][slot].twice != 0) begin
        int first_missing;
        int first_twice;
        first_missing = -1;
        first_twice = -1;
        for (int w = UNIT_WORDS - 1; w >= 0; w--) begin
          if (!slot_record[port][slot].written[w]) first_missing = w;
          if (slot_record[port][slot].twice[w]) first_twice = w;
        end
        write_port_error($sformatf("port %s: command %0d unit %0d handed off from slot %0d with %0d doublewords never written (first %0d) and %0d written twice (first %0d)",
                                   name, handed_command, handed_unit, slot,
                                   UNIT_WORDS - $countones(slot_record[port][slot].written), first_missing,
                                   $countones(slot_record[port][slot].twice), first_twice));
      end else begin
        check(1, "");
      end
      if (slot_record[port][slot].window && slot_record[port][slot].abort_watch == write_clock
          && slot_record[port][slot].complete_clock < write_clock)
        slot_record[port][slot].window = 1'b0;
      if (slot_record[port][slot].abort_watch >= 0 && slot_record[port][slot].abort_watch < write_clock)
        write_port_error($sformatf("port %s: command %0d unit %0d handed off %0d clocks after its command's abort", name,
                                   handed_command, handed_unit, write_clock - slot_record[port][slot].abort_watch));
      slot_record[port][slot].handed = 1'b1;
    end

    // allocation starts the unit's record
    if (allocate) begin
      slot = int'(allocate_index);
      if (slot_record[port][slot].owned && !slot_record[port][slot].handed && slot_record[port][slot].abort_watch < 0)
        write_port_error($sformatf("port %s: slot %0d allocated to command %0d unit %0d while command %0d unit %0d still fills it",
                                   name, slot, allocate_command, allocate_unit, slot_record[port][slot].command,
                                   slot_record[port][slot].unit));
      slot_record[port][slot].written = '0;
      slot_record[port][slot].twice = '0;
      slot_record[port][slot].owned = 1'b1;
      slot_record[port][slot].handed = 1'b0;
      slot_record[port][slot].command = int'(allocate_command);
      slot_record[port][slot].unit = int'(allocate_unit);
      slot_record[port][slot].complete_clock = -1;
      slot_record[port][slot].abort_watch = abort && abort_command == allocate_command ? write_clock : -1;
    end
  endfunction

  initial clear_write_port();

  // Fill pieces that start inside a row, from the clock the issuer presents
  // one to the clock its first row is written, and the last clock in which
  // each port's FILL_BYTES count moved
  typedef struct {
    int     slot;
    int     row;
    int     offset;
    int     dwords;
    longint presented;
    bit     taken;
  } fill_watch_t;

  fill_watch_t fill_watch [2][$];
  bit          fill_presented [2];
  longint      fill_presented_clock [2];
  longint      fill_bytes_last [2];
  longint      fill_moved_time [2] = '{-1, -1};
  int          fills_inside_row = 0;
  int          fills_queued = 0;
  longint      fill_longest_wait = 0;

  function automatic void observe_fill(input int port, input logic fill_valid, input logic fill_ready,
                                       input logic [2:0] fill_slot, input logic [9:0] fill_offset,
                                       input logic [10:0] fill_dwords, input logic [3:0] write_enable,
                                       input logic [10:0] write_address, input logic [31:0] fill_bytes);
    fill_watch_t piece;
    if (longint'(fill_bytes) != fill_bytes_last[port]) fill_moved_time[port] = $time;
    fill_bytes_last[port] = fill_bytes;

    // note when a piece is first presented
    if (fill_valid && !fill_presented[port]) fill_presented_clock[port] = write_clock;
    fill_presented[port] = fill_valid && !fill_ready;
    if (fill_valid && fill_ready && fill_offset[1:0] != 0) begin
      piece.slot = int'(fill_slot);
      piece.row = int'(fill_offset[9:2]);
      piece.offset = int'(fill_offset);
      piece.dwords = int'(fill_dwords);
      piece.presented = fill_presented_clock[port];
      piece.taken = 1'b1;
      fill_watch[port].push_back(piece);
    end

    // its first row carries the lane of its first doubleword
    if (write_enable != 0)
      for (int i = fill_watch[port].size() - 1; i >= 0; i--)
        if (int'(write_address[10:8]) == fill_watch[port][i].slot && int'(write_address[7:0]) == fill_watch[port][i].row
            && write_enable[fill_watch[port][i].offset % 4]) begin
          longint wait_clocks;
          wait_clocks = write_clock - fill_watch[port][i].presented;
          fills_inside_row++;
          if (wait_clocks >= 64) fills_queued++;
          if (wait_clocks > fill_longest_wait) fill_longest_wait = wait_clocks;
          if (fills_inside_row <= 4 || wait_clocks >= 64 && fills_queued <= 4)
            $display("[%0t ps] fill: port %0d piece of %0d doublewords at offset %0d of slot %0d, first row written %0d clocks after it was presented, lanes %04b",
                     $time, port, fill_watch[port][i].dwords, fill_watch[port][i].offset, fill_watch[port][i].slot,
                     wait_clocks, write_enable);
          fill_watch[port].delete(i);
        end
  endfunction

  // Report whether fills were moving at a link loss or reset
  function automatic void report_fill_activity(input string event_name, input int only_port);
    for (int port = 0; port < 2; port++)
      if (use_port[port] && (only_port < 0 || only_port == port)) begin
        if (fill_moved_time[port] >= 0 && $time - fill_moved_time[port] <= 1000000) fills_at_events++;
        $display("[%0t ps] fill: at the %s, port %0d FILL_BYTES last moved %0s", $time, event_name, port,
                 fill_moved_time[port] < 0 ? "never" : $sformatf("%0d ns before", ($time - fill_moved_time[port]) / 1000));
      end
  endfunction

  always @(negedge dut.core_clk) begin : write_port_check
    if (dut.core_reset) begin
      clear_write_port();
    end else begin
      write_clock++;
      observe_write_port(0, dut.core.port_a.reorder.buffer.write_enable, dut.core.port_a.reorder.buffer.write_address,
                         dut.core.port_a.reorder.slot_allocate, dut.core.port_a.reorder.slot_allocate_index,
                         dut.core.port_a.reorder.slot_allocate_command, dut.core.port_a.reorder.slot_allocate_unit,
                         dut.core.port_a.reorder.unit_valid && dut.core.port_a.reorder.unit_ready,
                         dut.core.port_a.reorder.unit_slot, dut.core.port_a.reorder.unit_command,
                         dut.core.port_a.reorder.unit_index, dut.core.port_a.reorder.command_abort_valid,
                         dut.core.port_a.reorder.command_abort_slot);
      observe_slot_owner(0, dut.core.port_a.reorder.slot_allocate, dut.core.port_a.reorder.slot_allocate_index,
                         dut.core.port_a.reorder.unit_valid && dut.core.port_a.reorder.unit_ready,
                         dut.core.port_a.reorder.unit_slot, dut.core.port_a.reorder.head_dead,
                         dut.core.port_a.reorder.head_slot, dut.core.port_a.reorder.slot_release_valid,
                         dut.core.port_a.reorder.slot_release_index);
      observe_fill(0, dut.core.port_a.reorder.fill_valid, dut.core.port_a.reorder.fill_ready,
                   dut.core.port_a.reorder.fill_slot, dut.core.port_a.reorder.fill_offset,
                   dut.core.port_a.reorder.fill_dwords, dut.core.port_a.reorder.buffer.write_enable,
                   dut.core.port_a.reorder.buffer.write_address, dut.core.port_a.fill_bytes);
      observe_fill(1, dut.core.port_b.reorder.fill_valid, dut.core.port_b.reorder.fill_ready,
                   dut.core.port_b.reorder.fill_slot, dut.core.port_b.reorder.fill_offset,
                   dut.core.port_b.reorder.fill_dwords, dut.core.port_b.reorder.buffer.write_enable,
                   dut.core.port_b.reorder.buffer.write_address, dut.core.port_b.fill_bytes);
      observe_write_port(1, dut.core.port_b.reorder.buffer.write_enable, dut.core.port_b.reorder.buffer.write_address,
                         dut.core.port_b.reorder.slot_allocate, dut.core.port_b.reorder.slot_allocate_index,
                         dut.core.port_b.reorder.slot_allocate_command, dut.core.port_b.reorder.slot_allocate_unit,
                         dut.core.port_b.reorder.unit_valid && dut.core.port_b.reorder.unit_ready,
                         dut.core.port_b.reorder.unit_slot, dut.core.port_b.reorder.unit_command,
                         dut.core.port_b.reorder.unit_index, dut.core.port_b.reorder.command_abort_valid,
                         dut.core.port_b.reorder.command_abort_slot);
      observe_slot_owner(1, dut.core.port_b.reorder.slot_allocate, dut.core.port_b.reorder.slot_allocate_index,
                         dut.core.port_b.reorder.unit_valid && dut.core.port_b.reorder.unit_ready,
                         dut.core.port_b.reorder.unit_slot, dut.core.port_b.reorder.head_dead,
                         dut.core.port_b.reorder.head_slot, dut.core.port_b.reorder.slot_release_valid,
                         dut.core.port_b.reorder.slot_release_index);
    end
  end

  // Follow the owner of each slot, the pool, the reorder or the drain, which
  // a rising edge changes by allocation, hand-off, the return of an aborted
  // slot or a release by the drain. Count the aborts that came while a unit
  // of the command had its last row in the write stage or was complete and
  // not handed off, and the returns of those slots.
  function automatic void observe_slot_owner(input int port, input logic allocate, input logic [2:0] allocate_index,
                                             input logic handed, input logic [2:0] handed_slot, input logic dead_return,
                                             input logic [2:0] dead_slot, input logic release_valid,
                                             input logic [2:0] release_slot);
    string name;
    name = port == 0 ? "a" : "b";

    // count the aborts in the window
    for (int s = 0; s < BUFFER_SLOTS; s++)
      if (slot_record[port][s].window && slot_record[port][s].abort_watch == write_clock) begin
        fill_abort_hits++;
        if (slot_record[port][s].complete_clock == write_clock) begin
          fill_abort_staged++;
        end else begin
          fill_abort_complete++;
          $display("[%0t ps] write port: port %s slot %0d of command %0d complete %0d clocks before its command's abort and not handed off",
                   $time, name, s, slot_record[port][s].command, write_clock - slot_record[port][s].complete_clock);
        end
      end

    // check each change of owner
    if (allocate) begin
      if (slot_record[port][allocate_index].owner != OWNER_POOL)
        write_port_error($sformatf("port %s: slot %0d allocated while the %s owns it", name, allocate_index,
                                   owner_name(slot_record[port][allocate_index].owner)));
      slot_record[port][allocate_index].owner = OWNER_REORDER;
    end
    if (handed) begin
      if (slot_record[port][handed_slot].owner != OWNER_REORDER)
        write_port_error($sformatf("port %s: slot %0d handed off while the %s owns it", name, handed_slot,
                                   owner_name(slot_record[port][handed_slot].owner)));
      slot_record[port][handed_slot].owner = OWNER_DRAIN;
    end
    if (dead_return) begin
      if (slot_record[port][dead_slot].owner != OWNER_REORDER)
        write_port_error($sformatf("port %s: aborted slot %0d returned to the pool while the %s owns it", name, dead_slot,
                                   owner_name(slot_record[port][dead_slot].owner)));
      slot_record[port][dead_slot].owner = OWNER_POOL;
    end
    if (release_valid) begin
      if (slot_record[port][release_slot].owner != OWNER_DRAIN)
        write_port_error($sformatf("port %s: slot %0d released by the drain while the %s owns it", name, release_slot,
                                   owner_name(slot_record[port][release_slot].owner)));
      slot_record[port][release_slot].owner = OWNER_POOL;
    end

    // count the returns of the slots met in the window
    for (int s = 0; s < BUFFER_SLOTS; s++)
      if (slot_record[port][s].window && slot_record[port][s].owner == OWNER_POOL) begin
        window_returns++;
        slot_record[port][s].window = 1'b0;
      end
  endfunction

  // Report the write-port check
  function automatic void report_write_port();
    $display("write port: %0d and %0d units handed off on ports a and b, %0d and %0d rows written, %0d errors",
             units_handed[0], units_handed[1], rows_written[0], rows_written[1], write_errors);
    for (int port = 0; port < 2; port++)
      check(units_handed[port] >= score.frames[port],
            $sformatf("port %0d: the write-port check saw %0d units handed off, and the flash side accepted %0d", port,
                      units_handed[port], score.frames[port]));
    if (fill_abort_hits + fill_abort_near > 0 || expect_fill_abort_hits > 0)
      $display("write port: %0d aborts in the window, %0d with the unit's last row in the write stage and %0d with the unit complete and not handed off, %0d of their slots returned to the pool, %0d aborts up to 4 clocks after a unit of the command completed",
               fill_abort_hits, fill_abort_staged, fill_abort_complete, window_returns, fill_abort_near);
    if (fills_inside_row > 0)
      $display("fill: %0d pieces starting inside a row, %0d of them first written 64 clocks or more after they were presented, longest %0d clocks",
               fills_inside_row, fills_queued, fill_longest_wait);
    check(fills_queued >= expect_queued_fills,
          $sformatf("%0d fill pieces starting inside a row waited 64 clocks or more, expected at least %0d", fills_queued,
                    expect_queued_fills));
    check(fills_at_events >= expect_fill_at_events,
          $sformatf("fills moved within 1 us before %0d port events (link loss or reset), expected at least %0d",
                    fills_at_events, expect_fill_at_events));
    check(fill_abort_hits >= expect_fill_abort_hits,
          $sformatf("%0d aborts came in the window, expected at least %0d", fill_abort_hits, expect_fill_abort_hits));
    check(window_returns == fill_abort_hits,
          $sformatf("%0d of the %0d slots met by an abort in the window returned to the pool", window_returns,
                    fill_abort_hits));
  endfunction
`endif

  // Run the case
  initial begin : main
    longint start;
    longint quiet_since;
    int passed;
    int failed;

    read_case();
    check(trace_ring_records == TRACE_RING_RECORDS,
          $sformatf("the case needs a trace ring of %0d records, and this testbench was built with %0d",
                    trace_ring_records, TRACE_RING_RECORDS));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    host.seed = seed;
    score.seed = seed;
    $display("case %s: %s", case_name, case_title);
    $display("seed %0d, %0d commands on port %s%s%s", seed, commands, optional_text(use_port[0], "a"),
             optional_text(use_port[0] && use_port[1], " and "), optional_text(use_port[1], "b"));

    // set the models before their first edge
    bridge_a.ppm = ppm[0];
    bridge_b.ppm = ppm[1];
    if (drift_ppm >= 0) begin
      bridge_a.drift_limit_ppm = drift_ppm;
      bridge_b.drift_limit_ppm = drift_ppm;
    end
    if (flash_ppm != -99999) flash.ppm = flash_ppm;
    flash.buffers = flash_buffers;
    flash.busy_buffers = flash_busy_buffers;
    flash.free_delay_ns = free_delay_ns;
    configured = 1;
    #1;
    draw_lane_skews();
    foreach (loss_port[i])
      fork
        automatic int index = i;
        inject_link_loss(loss_port[index], loss_time_ns[index], loss_mode[index]);
      join_none
    foreach (credit_loss_time_ns[i])
      fork
        automatic int index = i;
        inject_credit_loss(credit_loss_time_ns[index], credit_loss_duration_ns[index]);
      join_none
    // Wait outside inject_domain_reset, because Verilator shares its arguments
    // between the forked calls, and a later call would change the domain of
    // an earlier one still waiting.
    foreach (reset_domain[i])
      fork
        automatic int index = i;
        begin
          #(1000 * reset_time_ns[index] - $time);
          inject_domain_reset(reset_domain[index], reset_time_ns[index], reset_at_pin[index]);
        end
      join_none
    fork
      serve_port(0);
      serve_port(1);
    join_none
    fork
      run_diag_case();
    join_none

    // wait for the links
    while (failures_seen() == 0 && !((bridge_a.link_up || !use_port[0]) && (bridge_b.link_up || !use_port[1]))) begin
      #(US);
      if ($time > link_up_timeout_us * US)
        check(0, $sformatf("links not up after %0d us (a %0d, b %0d)", link_up_timeout_us, bridge_a.link_up,
                           bridge_b.link_up));
    end
    if (failures_seen() == 0) $display("[%9.1f us] links up", $time / 1.0e6);
    $fflush();

    // set the completion timeout, in core clocks at 50 MHz
    if (failures_seen() == 0 && cpl_timeout_us > 0) begin
      logic [7:0] status;
      logic [31:0] readback;
      chip.register_write(16'h034, 32'(50 * cpl_timeout_us), status);
      check(status == 8'h00, $sformatf("CPL_TIMEOUT write answered status 0x%02h", status));
      chip.register_read(16'h034, readback, status);
      check(status == 8'h00 && readback == 32'(50 * cpl_timeout_us),
            $sformatf("CPL_TIMEOUT reads 0x%08h, status 0x%02h, after writing %0d us", readback, status,
                      cpl_timeout_us));
      $display("[%9.1f us] CPL_TIMEOUT set to %0d core clocks (%0d us)", $time / 1.0e6, 50 * cpl_timeout_us,
               cpl_timeout_us);
    end

    if (failures_seen() == 0 && mrrs_setting >= 0) write_mrrs();

    // enable Bit Buckets, and change the enable while traffic runs
    if (failures_seen() == 0 && sgl_control >= 0) write_sgl_control(32'(sgl_control));
    foreach (control_write_time_ns[i])
      fork
        automatic int index = i;
        begin
          #(1000 * control_write_time_ns[index] - $time);
          write_sgl_control(control_write_value[index]);
        end
      join_none

    // run the traffic
    host.commands_per_port = commands;
    if (failures_seen() == 0) begin
      if (use_port[0]) fork generate_commands(0); join_none
      if (use_port[1]) fork generate_commands(1); join_none
      while (failures_seen() == 0 &&
             (score.ended(0) < (use_port[0] ? commands : 0) || score.ended(1) < (use_port[1] ? commands : 0))) begin
        #(US);
        if ($time > timeout_us * US) begin
          check(0, $sformatf("time limit of %0d us reached with %0d and %0d of %0d commands done", timeout_us,
                             score.ended(0), score.ended(1), commands));
          show_counters();
        end
      end
    end
    traffic_done = 1;
    flash.withhold = 1'b0;

    // let the back end and the late completions drain
    if (failures_seen() == 0) begin
      show_progress();
      start = $time;
      while ($time - start < drain_us * US) #(US);
      // A read with a dropped completion stays outstanding until the forced retrain, and the
      // engine releases its quarantined tag only once the link is up again.
      while ((!flash.all_buffers_free() || host.pending_count(0) + host.pending_count(1) > 0 ||
              host.reads_in_flight[0] + host.reads_in_flight[1] > 0 ||
              (use_port[0] && !bridge_a.link_up) || (use_port[1] && !bridge_b.link_up)) &&
             $time - start < 6 * drain_us * US)
        #(US);
      #(10 * US);
      while (!diag_done && $time < timeout_us * US) #(US);
      check(diag_done, $sformatf("diag_case %s not done within %0d us", diag_case, timeout_us));
      check_returns();
      check_returns_over_usb();
      check_diagnostics_end();
      check_trace();
      check_rounds();
      score.final_check();
      if (expect_reads_in_flight > 0)
        for (int port = 0; port < 2; port++)
          if (use_port[port])
            check(host.max_full_reads_in_flight[port] >= expect_reads_in_flight,
                  $sformatf("port %0d had at most %0d 512-byte reads in flight, expected %0d", port,
                            host.max_full_reads_in_flight[port], expect_reads_in_flight));
      if (expect_commands_queued > 0)
        for (int port = 0; port < 2; port++)
          if (use_port[port])
            check(max_commands_queued[port] >= expect_commands_queued,
                  $sformatf("port %0d had at most %0d commands sent and not freed, expected %0d", port,
                            max_commands_queued[port], expect_commands_queued));
      if (expect_chain_reads > 0)
        check(host.chain_reads[0] + host.chain_reads[1] >= expect_chain_reads,
              $sformatf("%0d list fetches held a chain pointer, expected %0d", host.chain_reads[0] + host.chain_reads[1],
                        expect_chain_reads));
      if (host.duplicate_piece_rate > 0.0)
        check(host.duplicated > 0, "duplicate_piece_rate is set but no piece was sent twice");
      if (host.overlap_piece_rate > 0.0)
        check(host.overlapped > 0, "overlap_piece_rate is set but no overlapping piece was sent");
      if (host.split_piece_rate > 0.0)
        check(host.split_reads > 0, "split_piece_rate is set but no piece was split inside a block");
      // A forced retrain needs a quarantined tag, which only a dropped completion makes.
      if (loss_port.size() == 0 && reset_domain.size() == 0 && host.dropped == 0 && host.sgl_late_tail_ns == 0 &&
          diag_losses_caused == 0 && round_losses == 0)
        check(link_losses[0] + link_losses[1] == 0,
              $sformatf("host links lost %0d times with no link loss, domain reset or dropped completion in the case",
                        link_losses[0] + link_losses[1]));
      foreach (expect_code[i]) begin
        int count;
        count = 0;
        foreach (score.status_code[key]) if (score.status_code[key] == expect_code[i]) count++;
        check(count >= expect_code_count[i], $sformatf("%0d commands ended with SC 0x%02h, expected at least %0d", count,
                                                       expect_code[i], expect_code_count[i]));
        $display("status: %0d commands ended with SC 0x%02h, at least %0d expected", count, expect_code[i],
                 expect_code_count[i]);
      end
      report_throughput();
`ifndef NETLIST
      report_write_port();
`endif
      check_reset_rounds();
      check(probes_open == 0, $sformatf("%0d domain-reset probes did not finish by the end of the run", probes_open));
      for (int port = 0; port < 2; port++)
        if (use_port[port])
          check((port == 0 ? bridge_a.restarts : bridge_b.restarts) == 1 + core_restarts,
                $sformatf("bridge %0d saw %0d engine restarts, expected %0d (power-up and %0d core resets)", port,
                          port == 0 ? bridge_a.restarts : bridge_b.restarts, 1 + core_restarts, core_restarts));
      check_back_end();
    end

    // report
    for (int port = 0; port < 2; port++)
      if (use_port[port])
        $display("port %0d: %0d commands, %0d succeeded, %0d failed, %0d frames, %0d aborts, %0d reads (%0d descriptor), %0d completions, at most %0d reads and %0d credit beats in flight, at most %0d commands queued, %0d link losses",
                 port, score.commands[port], score.successes[port], score.failures[port],
                 score.frames[port], score.aborts[port], host.reads[port], host.descriptor_reads[port],
                 host.completions[port], host.max_reads_in_flight[port], host.max_credit_in_flight[port],
                 max_commands_queued[port], link_losses[port]);
    for (int port = 0; port < 2; port++)
      if (use_port[port] && score.bridge_failures[port] > 0)
        $display("port %0d: %0d commands failed by the bridge after an engine restart", port,
                 score.bridge_failures[port]);
    if (host.sgl)
      $display("sgl: %0d data blocks of %0.1f bytes on average, %0d segments", host.sgl_blocks,
               host.sgl_blocks > 0 ? real'(host.sgl_block_total) / host.sgl_blocks : 0.0, host.sgl_segments);
    if (host.bucket_commands > 0) begin
      string shapes;
      shapes = "";
      foreach (host.bucket_shapes[i])
        shapes = {shapes, i == 0 ? "" : ", ", $sformatf("%0d %s", host.bucket_shapes[i], host.BUCKET_SHAPE_NAMES[i])};
      $display("bit buckets: %0d commands with Bit Buckets, shapes drawn: %s", host.bucket_commands, shapes);
    end
    if (walks_sampled[0][0] + walks_sampled[0][1] + walks_sampled[1][0] + walks_sampled[1][1] > 0)
      $display("walks: enable sampled set in %0d and %0d, cleared in %0d and %0d on ports a and b, %0d while a change settled",
               walks_sampled[0][1], walks_sampled[1][1], walks_sampled[0][0], walks_sampled[1][0], walks_in_change);
    $display("injected: %0d poisoned, %0d bad status, %0d dropped (%0d late) completions", host.poisoned,
             host.bad_status, host.dropped, host.late);
    if (host.oversized + host.chain_reads[0] + host.chain_reads[1] + host.bad_chains + host.duplicated +
        host.overlapped + host.split_reads > 0)
      $display("also: %0d completions above 128 bytes (%0d followed by a piece that starts inside a block), %0d list fetches holding a chain pointer, %0d bad chain pointers, %0d pieces sent twice, %0d overlapping pieces, %0d pieces split inside a block",
               host.oversized, host.stretched_next, host.chain_reads[0] + host.chain_reads[1], host.bad_chains,
               host.duplicated, host.overlapped, host.split_reads);
    if (host.split_reads > 0)
      $display("split: %0d at the first piece, %0d at a middle piece, %0d at the last piece, %0d inside the only piece",
               host.split_places[0], host.split_places[1], host.split_places[2], host.split_places[3]);
    passed = harness_passed + score.passed + host.reads[0] + host.reads[1];
    failed = failures_seen();
    if (failed == 0) begin
      $display("PASS %s seed %0d", case_name, seed);
    end else begin
      $display("reproduce: python3 tb/run_tests.py --seed %0d %s", seed, case_path);
      $display("FAIL %s seed %0d: %s", case_name, seed, failure_reason());
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
