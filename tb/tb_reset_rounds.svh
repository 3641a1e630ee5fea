// Transmit domain reset rounds

  localparam longint DATA_FRAME_PS = 748 * 8000;

  // settings
  int     round_domain [$];
  int     reset_round_counts [$];
  longint round_gap_min_ns = 5000;
  longint round_gap_max_ns = 20000;
  bit     round_aim_frames = 0;
  int     expect_reset_beats = 0;
  int     expect_cut_frames = 0;
  longint mrrs_setting = -1;

  // results
  int     rounds_total = 0;
  int     reset_rounds_made = 0;
  bit     round_injecting = 0;
  int     round_position = -1;
  int     reset_beats [2];
  int     tx_resets_seen [2];
  int     landing [4];
  longint round_lead_ps = 400000;
  longint tx_reset_rise [2];
  int     relinks_checked = 0;
  int     stale_checked = 0;

  function automatic string tx_domain_name(input int domain);
    if (domain == 3) return "tx_left_clk";
    return "tx_right_clk";
  endfunction

  // Read one key of the rounds, and tell whether it was one
  function automatic bit take_reset_round_setting(input string where, input string key, input string value);
    string words [$];
    longint number;
    longint first;
    int colon;
    case (key)
      "mrrs": begin
        if (!parse_number(value, number) || number < 0 || number > 64'hFFFF_FFFF)
          check(0, $sformatf("%s: mrrs needs a 32-bit value, not '%s'", where, value));
        mrrs_setting = number;
      end
      "reset_rounds": begin
        split_words(value, words);
        foreach (words[w]) begin
          colon = -1;
          for (int i = 0; i < words[w].len(); i++) if (words[w].getc(i) == ":") colon = i;
          if (colon < 1 || !(domain_index(words[w].substr(0, colon - 1)) inside {3, 4}) ||
              !parse_number(words[w].substr(colon + 1, words[w].len() - 1), number) || number < 1) begin
            check(0, $sformatf("%s: reset_rounds entry '%s' is not tx_left_clk:count or tx_right_clk:count", where,
                               words[w]));
            continue;
          end
          round_domain.push_back(domain_index(words[w].substr(0, colon - 1)));
          reset_round_counts.push_back(number);
          rounds_total += number;
        end
      end
      "reset_round_gap_us": begin
        colon = -1;
        for (int i = 0; i < value.len(); i++) if (value.getc(i) == ":") colon = i;
        if (colon < 1 || !parse_number(value.substr(0, colon - 1), first) ||
            !parse_number(value.substr(colon + 1, value.len() - 1), number) || first < 0 || number < first)
          check(0, $sformatf("%s: reset_round_gap_us takes min:max in us", where));
        round_gap_min_ns = 1000 * first;
        round_gap_max_ns = 1000 * number;
      end
      "reset_round_aim": begin
        if (value != "reads" && value != "frames") check(0, $sformatf("%s: reset_round_aim must be reads or frames", where));
        round_aim_frames = value == "frames";
      end
      "expect_reset_beats": begin
        if (!parse_number(value, number)) check(0, $sformatf("%s: expect_reset_beats needs an integer", where));
        expect_reset_beats = number;
      end
      "expect_cut_frames": begin
        if (!parse_number(value, number)) check(0, $sformatf("%s: expect_cut_frames needs an integer", where));
        expect_cut_frames = number;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // Write MRRS and limit the host model's data reads to it
  task automatic write_mrrs();
    logic [7:0] status;
    logic [31:0] readback;
    chip.register_write(16'h030, 32'(mrrs_setting), status);
    check(status == 8'h00, $sformatf("MRRS write answered status 0x%02h", status));
    chip.register_read(16'h030, readback, status);
    check(status == 8'h00 && readback == 32'(mrrs_setting),
          $sformatf("MRRS reads 0x%08h, status 0x%02h, after writing 0x%08h", readback, status, 32'(mrrs_setting)));
    host.data_read_limit = mrrs_setting >= 4 && mrrs_setting <= MRRS ? int'(mrrs_setting) & ~3 : MRRS;
    $display("[%9.1f us] MRRS set to %0d, data reads of at most %0d bytes", $time / 1.0e6, mrrs_setting,
             host.data_read_limit);
  endtask

  // A command that failed at a link loss sends no MRd after the relink.
  // Timeouts also end commands with SC 0x22, so runs with dropped, late or
  // held completions are left out, and so are ports that never lost the link.
  function automatic void check_no_stale_read(input int port, input int key);
    real relink;
    if (score.status_code[key] != SC_TRANSPORT || !score.tolerant[key] || !host.last_read_time.exists(key) ||
        host.drop_rate > 0.0 || host.sgl_late_tail_ns > 0 || host.last_piece_min_ns >= 0 || host.late_empty_min_ns >= 0 ||
        host.fetch_delay_min_ns >= 0 || host.fetch_hold ||
        (port == 0 ? bridge_a.link_losses : bridge_b.link_losses) == 0)
      return;
    relink = port == 0 ? bridge_a.link_up_time : bridge_b.link_up_time;
    stale_checked++;
    check(real'(host.last_read_time[key]) < relink,
          $sformatf("port %0d CID 0x%04h ended with SC 0x22 after a link loss, but sent an MRd %0.3f us after the relink at %0.3f us",
                    port, score.cid_of[key], (real'(host.last_read_time[key]) - relink) / 1.0e6, relink / 1.0e6));
  endfunction

`ifndef NETLIST
  // Place on the wire of the back end, symbol of a data frame or -1
  function automatic int wire_position();
    if (flash.frame_type != 1 || flash.hidden) return -1;
    case (flash.frame_state.name())
      "FRAME_HEADER":  return 1;
      "FRAME_PAYLOAD": return 2 + flash.payload_index;
      "FRAME_CRC":     return 747;
      default:         return -1;
    endcase
  endfunction

  // Note a transmitter's link reset, and whether the core wrote a TLP beat
  // at the first core_clk edge after it asserted
  bit tx_beat_due [2];

  always @(negedge dut.core_clk) begin
    tx_beat_due[0] = dut.a_tx_valid && dut.a_tx_ready;
    tx_beat_due[1] = dut.b_tx_valid && dut.b_tx_ready;
  end

  task automatic note_tx_reset(input int port);
    tx_reset_rise[port] = $time;
    tx_resets_seen[port]++;
    if (port == 0 && flash.restarted) flash.frame_path_reset(1'b1);
    if (port == 0 && round_injecting) round_position = wire_position();
    @(posedge dut.core_clk);
    if (tx_beat_due[port]) begin
      reset_beats[port]++;
      $display("[%0t ps] tb: port %s core wrote a TLP beat at the first core_clk edge after the transmitter's link reset asserted",
               $time, port == 0 ? "a" : "b");
    end
  endtask

  always @(posedge dut.tx_left_reset) note_tx_reset(0);
  always @(posedge dut.tx_right_reset) note_tx_reset(1);
  always @(negedge dut.tx_left_reset) flash.frame_path_reset(1'b0);

  // Check that the port's link went down and came up again after a reset
  task automatic watch_relink(input int port, input int losses_before, input string name);
    longint deadline;
    deadline = $time + link_up_timeout_us * US;
    while (((port == 0 ? bridge_a.link_losses : bridge_b.link_losses) == losses_before || !bridge_link_up(port)) &&
           $time < deadline)
      #(US);
    relinks_checked++;
    check((port == 0 ? bridge_a.link_losses : bridge_b.link_losses) > losses_before && bridge_link_up(port),
          $sformatf("port %0d: link not lost and up again within %0d us of the %s reset", port, link_up_timeout_us,
                    name));
  endtask

  // Tell whether a round may reset the domain now
  function automatic bit round_ready(input int domain);
    int port;
    port = domain == 3 ? 0 : 1;
    if (dut.domain_in_reset[domain]) return 0;
    if (round_aim_frames) return flash.aligned && !flash.path_check_due;
    return bridge_link_up(port) && host.reads_in_flight[port] > 0;
  endfunction

  // Wait for a data frame to start on the wire, then place the reset at a
  // random symbol of a frame, allowing for the SOFT_RESET write's latency
  task automatic aim_at_frame();
    int frames_before;
    longint offset;
    frames_before = flash.data_frames_on_wire;
    while (flash.data_frames_on_wire == frames_before && !traffic_done) #(8000);
    offset = longint'($urandom_range(DATA_FRAME_PS - 1, 0));
    if (offset >= round_lead_ps) #(offset - round_lead_ps);
    else #(DATA_FRAME_PS + offset - round_lead_ps);
  endtask

  // Reset the transmit domains in turn at random moments while traffic runs
  initial begin : reset_rounds
    int remaining [$];
    int ready [$];
    int entry;
    int domain;
    int port;
    int losses;
    bit was_up;
    longint write_start;
    wait (configured);
    #1;
    remaining = reset_round_counts;
    if (rounds_total > 0) wait (first_command_time >= 0);
    while (reset_rounds_made < rounds_total && !traffic_done) begin

      // pick a domain whose port carries reads, or whose back end runs
      ready.delete();
      foreach (remaining[i]) if (remaining[i] > 0 && round_ready(round_domain[i])) ready.push_back(i);
      if (ready.size() == 0) begin
        #(US);
        continue;
      end
      entry = ready[$urandom_range(ready.size() - 1, 0)];
      domain = round_domain[entry];
      port = domain == 3 ? 0 : 1;
      #(1000 * longint'($urandom_range(int'(round_gap_max_ns), int'(round_gap_min_ns))));
      if (!round_ready(domain) || traffic_done) continue;
      if (round_aim_frames) aim_at_frame();
      if (traffic_done) break;

      // reset on a whole ns, as inject_domain_reset waits for its time
      #((1000 - $time % 1000) % 1000);
      remaining[entry]--;
      reset_rounds_made++;
      was_up = bridge_link_up(port);
      losses = port == 0 ? bridge_a.link_losses : bridge_b.link_losses;
      reset_domain.push_back(domain);
      reset_time_ns.push_back($time / 1000);
      reset_at_pin.push_back(1'b0);
      $display("[%0t ps] tb: reset round %0d of %0d, %s", $time, reset_rounds_made, rounds_total, tx_domain_name(domain));
      write_start = $time;
      tx_reset_rise[port] = -1;
      round_position = -1;
      round_injecting = 1;
      inject_domain_reset(domain, $time / 1000, 1'b0);
      while (tx_reset_rise[port] < 0 && $time - write_start < 20 * US) #(1000);
      round_injecting = 0;
      if (tx_reset_rise[port] >= 0) round_lead_ps = tx_reset_rise[port] - write_start;
      if (was_up)
        fork
          watch_relink(port, losses, tx_domain_name(domain));
        join_none

      // sort the reset by its place in the data frame on the wire
      if (domain == 3) begin
        landing[round_position < 0 ? 3 : round_position < 250 ? 0 : round_position < 500 ? 1 : 2]++;
        if (round_position < 0) $display("[%0t ps] tb: reset asserted between data frames on the wire", $time);
        else $display("[%0t ps] tb: reset asserted at symbol %0d of data frame %0d on the wire, %0d ns after the write",
                      $time, round_position, flash.true_header[42:31], round_lead_ps / 1000);
      end
      $fflush();
    end
  end

  // Report the rounds and check their counts
  function automatic void check_reset_rounds();
    if (stale_checked > 0)
      $display("stale reads: %0d commands that failed at a link loss checked for MRds after the relink", stale_checked);
    if (rounds_total == 0) return;
    $display("reset rounds: %0d of %0d made, %0d relinks checked, transmitter link resets %0d on port a and %0d on port b",
             reset_rounds_made, rounds_total, relinks_checked, tx_resets_seen[0], tx_resets_seen[1]);
    $display("reset rounds: core TLP beat written at the first core_clk edge after the reset %0d times on port a, %0d on port b",
             reset_beats[0], reset_beats[1]);
    $display("reset rounds: tx_left_clk resets at symbols 0-249, 250-499 and 500-747 of a data frame %0d, %0d and %0d, between frames %0d",
             landing[0], landing[1], landing[2], landing[3]);
    $display("reset rounds: %0d frame path resets, %0d cut a data frame, %0d left frames unacknowledged, %0d forwarded clock stops",
             flash.path_resets, flash.path_resets_cut, flash.path_resets_outstanding, flash.clock_stops);
    check(reset_rounds_made == rounds_total,
          $sformatf("only %0d of %0d reset rounds were made before the traffic ended", reset_rounds_made, rounds_total));
    check(reset_beats[0] + reset_beats[1] >= expect_reset_beats,
          $sformatf("the core wrote a TLP beat at the first core_clk edge after a transmitter reset %0d times, expected at least %0d",
                    reset_beats[0] + reset_beats[1], expect_reset_beats));
    check(flash.path_resets_cut >= expect_cut_frames,
          $sformatf("%0d frame path resets cut a data frame on the wire, expected at least %0d", flash.path_resets_cut,
                    expect_cut_frames));
  endfunction
`else
  function automatic void check_reset_rounds();
    check(rounds_total == 0, "reset_rounds needs the RTL hierarchy, which the netlist does not have");
  endfunction
`endif
