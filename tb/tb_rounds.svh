// Directed rounds and the completion timeout check

  // case settings of this part
  string       round_case = "";
  int          round_count = 0;
  int          expect_retired_fetches = 0;
  int          expect_late_timeouts = 0;
  int          expect_timeout_meets = 0;
  int          expect_empty_meets = 0;

  // run state of this part
  int          round_losses = 0;
  int          rounds_done = 0;
  int          retired_fetches = 0;
  int          length_rounds_checked = 0;
  int          late_timeouts = 0;
  int          timeout_meets = 0;
  int          empty_meets = 0;
  int          round_cid [2];

  // read-done, timeout and dropped events of the ports, with their time
  typedef struct {
    int     port;
    int     code;
    int     tag;
    longint seen_at;
    longint clock;
  } tag_event_t;

  tag_event_t  tag_events [$];
  longint      tag_event_clock = 0;

  // Take a setting of this part, and give 0 for a key that is not its own
  function automatic bit take_round_setting(input string where, input string key, input string value);
    longint number;
    longint first;
    int colon;
    if (key == "fetch_delay_ns" || key == "last_piece_delay_ns" || key == "late_empty_ns") begin
      colon = -1;
      for (int i = 0; i < value.len(); i++) if (value.getc(i) == ":") colon = i;
      if (colon < 1 || !parse_number(value.substr(0, colon - 1), first) ||
          !parse_number(value.substr(colon + 1, value.len() - 1), number) || first < 0 || number < first) begin
        check(0, $sformatf("%s: %s takes first:last in ns", where, key));
        return 1;
      end
      if ((key == "late_empty_ns" && host.last_piece_min_ns >= 0) || (key == "last_piece_delay_ns" && host.late_empty_min_ns >= 0))
        check(0, $sformatf("%s: late_empty_ns and last_piece_delay_ns cannot be combined", where));
      if (key == "fetch_delay_ns") begin
        host.fetch_delay_min_ns = first;
        host.fetch_delay_max_ns = number;
      end else if (key == "late_empty_ns") begin
        host.late_empty_min_ns = first;
        host.late_empty_max_ns = number;
      end else begin
        host.last_piece_min_ns = first;
        host.last_piece_max_ns = number;
      end
      return 1;
    end
    if (key == "round_case") begin
      if (!(value inside {"list_fetch_loss", "segment_fetch_loss", "list_fetch_reset", "list_fetch_timeout",
                          "misaligned_prp1", "length_field"}))
        check(0, $sformatf("%s: unknown round_case '%s'", where, value));
      round_case = value;
      host.fetch_training = value == "list_fetch_loss" || value == "segment_fetch_loss";
      host.fetch_hold = value == "list_fetch_reset";
      return 1;
    end
    if (!(key inside {"rounds", "expect_retired_fetches", "expect_late_timeouts", "expect_timeout_meets",
                      "expect_empty_meets"})) return 0;
    if (!parse_number(value, number) || number < 0) begin
      check(0, $sformatf("%s: %s needs a count, not '%s'", where, key, value));
      return 1;
    end
    case (key)
      "rounds": begin
        round_count = number;
        commands = 2 * number;
      end
      "expect_retired_fetches": expect_retired_fetches = number;
      "expect_late_timeouts":   expect_late_timeouts = number;
      "expect_empty_meets":     expect_empty_meets = number;
      default:                  expect_timeout_meets = number;
    endcase
    return 1;
  endfunction

  // Send a host completion, with a training pattern behind it where the host asks
  task automatic send_host_completion(input int port, input logic [31:0] tlp [$]);
    if (host.training_after[port] < 0) begin
      bridge_send_completion(port, tlp);
      return;
    end
    round_losses++;
    if (port == 0) bridge_a.send_completion_then_training(tlp, host.training_after[port]);
    else bridge_b.send_completion_then_training(tlp, host.training_after[port]);
  endtask

  // Let a command whose read is sent near its timeout end with SC 0x22 or
  // success, which the timeout check then decides
  initial begin : timed_commands
    forever begin
      #(POLL_PS);
      while (host.timed_key.size() > 0) score.tolerant[host.timed_key.pop_front()] = 1'b1;
    end
  end

`ifndef NETLIST
  // Record the tag events at the trace unit's input, malformed completions
  // too when the host sends completions without data
  always @(posedge dut.core_clk) begin : tag_event_probe
    engine_pkg::trace_event_t event_entry;
    if (!dut.core_reset) begin
      tag_event_clock <= tag_event_clock + 1;
      for (int source = 0; source < 2 * engine_pkg::PORT_TRACE_SOURCES; source++) begin
        event_entry = dut.trace_events[source];
        if (event_entry.valid && (event_entry.code inside {engine_pkg::TRACE_READ_DONE, engine_pkg::TRACE_TIMEOUT,
                                                           engine_pkg::TRACE_DROPPED} ||
                                  (host.late_empty_min_ns >= 0 && event_entry.code == engine_pkg::TRACE_MALFORMED)))
          tag_events.push_back('{port: int'(event_entry.port), code: int'(event_entry.code),
                                 tag: event_entry.code == engine_pkg::TRACE_READ_DONE ? int'(event_entry.field0[31:24])
                                                                                      : int'(event_entry.field0[7:0]),
                                 seen_at: $time, clock: tag_event_clock});
      end
    end
  end
`endif

  // Build one command of a round and send it, giving its key
  task automatic send_round_command(input int port, input int units, input int offset, input int length_field,
                                    output int key);
    logic [31:0] tlp [$];
    logic [63:0] mask;
    int built_units;
    int cid;
    key = next_key++;
    cid = (round_cid[port] + key) % 65536;
    if (!host.sgl) begin
      host.forced_units[key] = units;
      host.forced_offset[key] = offset;
    end
    if (length_field > 0) host.wrong_length[key] = length_field;
    host.build_command(port, key, cid, tlp, built_units, mask);
    score.add_command(key, port, cid, built[port] + 1, built_units, mask);
    bridge_send_command(port, tlp);
    built[port]++;
    if (first_command_time < 0) first_command_time = $time;
  endtask

  // Wait for a command's status, or give up on a failure or the time limit
  task automatic wait_status(input int key);
    while (!score.has_status[key] && !score.failed_by_bridge[key] && failures_seen() == 0 && $time < timeout_us * US)
      #(POLL_PS * 8);
  endtask

  // Give the first time at which the host took a read of a command, or -1
  function automatic longint first_read_time(input int key);
    foreach (host.read_log[i]) if (host.read_log[i].key == key) return host.read_log[i].taken_at;
    return -1;
  endfunction

  // Give whether a read-done event of a port's tag came between two times
  function automatic bit read_done_between(input int port, input int tag, input longint start_time, input longint end_time);
    foreach (tag_events[i])
      if (tag_events[i].port == port && tag_events[i].tag == tag && tag_events[i].code == engine_pkg::TRACE_READ_DONE &&
          tag_events[i].seen_at > start_time && tag_events[i].seen_at < end_time)
        return 1;
    return 0;
  endfunction

  // Reset a port's receive domain while its held fetch is answered. The
  // bridge sees the link go down 0.45 to 0.53 us after the SOFT_RESET write
  // begins, some 0.15 us after the reset itself, so the answer is sent from
  // 0.1 to 0.4 us after the write begins, swept over the rounds, and the
  // completion meets the reset on the wire, in the receive FIFO or in the
  // core. An answer due after the bridge has lost its link is never sent.
  task automatic reset_at_fetch(input int port, input int round, input int fetches_before);
    longint deadline;
    longint release_ns;
    deadline = $time + 200 * US;
    while (host.fetches_seen[port] == fetches_before && $time < deadline && failures_seen() == 0) #(POLL_PS);
    check(host.fetches_seen[port] > fetches_before,
          $sformatf("round %0d: no descriptor fetch of port %0d reached the host", round, port));
    if (host.fetches_seen[port] == fetches_before) return;
    #(1000 * longint'($urandom_range(1000, 200)));
    #(1000 - $time % 1000);
    release_ns = 100 + (round_count > 1 ? 300 * round / (round_count - 1) : 0);
    round_losses++;
    fork
      inject_domain_reset(port + 1, $time / 1000, 1'b0);
    join_none
    #(1000 * release_ns);
    if (host.release_held(port) > 0)
      $display("[%0t ps] rounds: held fetch answer sent %0d ns after the SOFT_RESET write began", $time, release_ns);
    else
      $display("[%0t ps] rounds: the link was lost before the held fetch answer was due, %0d ns after the SOFT_RESET write began",
               $time, release_ns);
  endtask

  // Run the rounds of a port: a command whose walk meets the case's event,
  // then a command that needs no descriptor
  task automatic run_rounds(input int port);
    int first;
    int second;
    int losses_before;
    int fetches_before;
    longint loss_time;
    string name;
    round_cid[port] = $urandom_range(16'hFF00, 0);
    for (int round = 0; round < round_count && failures_seen() == 0; round++) begin
      losses_before = port == 0 ? bridge_a.link_losses : bridge_b.link_losses;
      fetches_before = host.fetches_seen[port];
      case (round_case)
        "misaligned_prp1": send_round_command(port, 2 + round % 3, 16'h100 + 1 + round % 3, 0, first);
        "length_field":    send_round_command(port, 1, 0, round % 2 == 0 ? 15 : 17, first);
        default:           send_round_command(port, 2, 16'h100, 0, first);
      endcase
      name = $sformatf("round %0d, port %0d CID 0x%04h", round, port, score.cid_of[first]);

      // a damaged completion is shown by the tags after the status, so the
      // second command waits for it
      if (round_case == "length_field") begin
        logic [31:0] tags;
        logic [31:0] credit;
        wait_status(first);
        if (!score.has_status[first]) break;
        usb_read(port == 0 ? REG_TAGS_FREE_A : REG_TAGS_FREE_B, tags);
        usb_read(port == 0 ? REG_CREDIT_FREE_A : REG_CREDIT_FREE_B, credit);
        $display("[%9.1f us] rounds: %s ended with SC 0x%02h, then %0d tags and %0d credit beats free", $time / 1.0e6,
                 name, score.status_code[first], tags, credit);
        check(tags == TAG_COUNT && credit == CREDIT_BEATS,
              $sformatf("%s: %0d tags and %0d credit beats free after the status of a command with a Length field that differs from its payload, expected %0d and %0d",
                        name, tags, credit, TAG_COUNT, CREDIT_BEATS));
        length_rounds_checked++;
      end

      send_round_command(port, 1, 0, 0, second);
      if (round_case == "list_fetch_reset") reset_at_fetch(port, round, fetches_before);
      wait_status(first);
      wait_status(second);
      if (!score.has_status[first] || !score.has_status[second]) break;
      rounds_done++;

      // the first command's fetch, retired or completed
      loss_time = port == 0 ? longint'(bridge_a.link_down_time) : longint'(bridge_b.link_down_time);
      if (round_case inside {"list_fetch_loss", "segment_fetch_loss", "list_fetch_reset"}) begin
        int fetch;
        fetch = -1;
        foreach (host.read_log[i]) if (host.read_log[i].key == first && host.read_log[i].descriptor) fetch = i;
        check((port == 0 ? bridge_a.link_losses : bridge_b.link_losses) > losses_before,
              $sformatf("%s: the link of port %0d was not lost", name, port));
        check(fetch >= 0, $sformatf("%s: its descriptor fetch never reached the host", name));
        // A command whose fetch was not done at the loss fails. The second
        // command had no read outstanding, so it is walked after the relink.
        if (fetch >= 0 &&
            !read_done_between(port, host.read_log[fetch].tag, host.read_log[fetch].taken_at, loss_time + US)) begin
          retired_fetches++;
          check(score.status_code[first] == SC_TRANSPORT,
                $sformatf("%s ended with SC 0x%02h with its descriptor fetch retired by a link loss, expected SC 0x22",
                          name, score.status_code[first]));
        end
        if (first_read_time(second) < 0 || first_read_time(second) > loss_time)
          check(score.status_code[second] == SC_SUCCESS,
                $sformatf("round %0d: port %0d CID 0x%04h had no read at the link loss and ended with SC 0x%02h, expected success",
                          round, port, score.cid_of[second], score.status_code[second]));
      end
      $display("[%9.1f us] rounds: round %0d of port %0d, SC 0x%02h and SC 0x%02h", $time / 1.0e6, round, port,
               score.status_code[first], score.status_code[second]);
      #(2 * US);
    end
  endtask

  // Match every read-done, timeout and dropped event with the read that the
  // host took for its tag, and check the timeout rules of the reads sent
  // near their timeout: a timed-out read is never also taken as done, its
  // late pieces are dropped and counted, and its command ends with SC 0x22.
  // A read with a completion without data has three late pieces, and those
  // judged before the timeout are taken, so its malformed events are
  // matched too and its command ends with the code of its first error.
  task automatic check_timeouts();
    int issue_of [$];
    int done [int];
    int timeouts [int];
    int dropped [int];
    int malformed [int];
    longint timeout_clock [int];
    longint piece_clock [int];
    longint dropped_clock [int];
    longint malformed_clock [int];
    longint first_timeout [int];
    longint first_malformed [int];
    bit command_timed_out [int];
    int dropped_expected [2];
    int empty_reads;
    int errors;
    logic [31:0] counted;
    if (host.timed_reads == 0) return;
    errors = 0;
    empty_reads = 0;
    dropped_expected = '{0, 0};

    // assign each event to the last read of its tag index before it
    foreach (tag_events[e]) begin
      int issue;
      issue = -1;
      foreach (host.read_log[i])
        if (host.read_log[i].port == tag_events[e].port && host.read_log[i].tag % 32 == tag_events[e].tag % 32 &&
            host.read_log[i].taken_at < tag_events[e].seen_at)
          issue = i;
      if (issue < 0 || host.read_log[issue].tag != tag_events[e].tag) begin
        errors++;
        check(0, $sformatf("port %0d: event 0x%02h of tag 0x%02h at %0d ps matches no read that the host took", tag_events[e].port,
                           tag_events[e].code, tag_events[e].tag, tag_events[e].seen_at));
        continue;
      end
      case (tag_events[e].code)
        engine_pkg::TRACE_READ_DONE: begin
          done[issue] = done.exists(issue) ? done[issue] + 1 : 1;
          if (!piece_clock.exists(issue)) piece_clock[issue] = tag_events[e].clock;
          if (timeouts.exists(issue)) begin
            errors++;
            check(0, $sformatf("port %0d tag 0x%02h timed out at core clock %0d and was then taken as done at %0d, before it was issued again",
                               tag_events[e].port, tag_events[e].tag, timeout_clock[issue], tag_events[e].clock));
          end
        end
        engine_pkg::TRACE_TIMEOUT: begin
          timeouts[issue] = timeouts.exists(issue) ? timeouts[issue] + 1 : 1;
          timeout_clock[issue] = tag_events[e].clock;
          if (done.exists(issue)) begin
            errors++;
            check(0, $sformatf("port %0d tag 0x%02h timed out at core clock %0d after its read was done", tag_events[e].port,
                               tag_events[e].tag, tag_events[e].clock));
          end
        end
        engine_pkg::TRACE_MALFORMED: begin
          malformed[issue] = malformed.exists(issue) ? malformed[issue] + 1 : 1;
          if (!malformed_clock.exists(issue)) malformed_clock[issue] = tag_events[e].clock;
        end
        default: begin
          dropped[issue] = dropped.exists(issue) ? dropped[issue] + 1 : 1;
          if (!piece_clock.exists(issue)) piece_clock[issue] = tag_events[e].clock;
          dropped_clock[issue] = tag_events[e].clock;
        end
      endcase
    end

    // check each read that the host sent late
    foreach (host.read_log[i]) begin
      int got;
      int bad;
      int key;
      got = dropped.exists(i) ? dropped[i] : 0;
      bad = malformed.exists(i) ? malformed[i] : 0;
      key = host.read_log[i].key;
      if (!command_timed_out.exists(key)) command_timed_out[key] = 0;
      if (bad > 0 && (!first_malformed.exists(key) || malformed_clock[i] < first_malformed[key]))
        first_malformed[key] = malformed_clock[i];

      // the last piece dropped one or two clocks after the completion without data
      if (host.read_log[i].empty) begin
        empty_reads++;
        if (bad == 1 && got >= 1 && dropped_clock[i] > malformed_clock[i] && dropped_clock[i] <= malformed_clock[i] + 2) begin
          empty_meets++;
          $display("rounds: port %0d tag 0x%02h: completion without data malformed at core clock %0d, last piece dropped at %0d, %s",
                   host.read_log[i].port, host.read_log[i].tag, malformed_clock[i], dropped_clock[i],
                   timeouts.exists(i) ? $sformatf("timeout at %0d", timeout_clock[i]) : "no timeout");
        end
      end

      if (timeouts.exists(i)) begin
        command_timed_out[key] = 1;
        if (!first_timeout.exists(key) || timeout_clock[i] < first_timeout[key]) first_timeout[key] = timeout_clock[i];
        dropped_expected[host.read_log[i].port] += host.read_log[i].empty ? got : host.read_log[i].late_pieces;
        late_timeouts++;
        if (piece_clock.exists(i)) begin
          $display("rounds: port %0d tag 0x%02h%s timed out at core clock %0d, its late piece %s %0d clocks later",
                   host.read_log[i].port, host.read_log[i].tag, host.read_log[i].descriptor ? " (descriptor fetch)" : "",
                   timeout_clock[i], done.exists(i) ? "taken as done" : "dropped", piece_clock[i] - timeout_clock[i]);
          if (piece_clock[i] - timeout_clock[i] <= 2) timeout_meets++;
        end
        // A completion without data taken before the timeout leaves the
        // last piece alone to be dropped. Otherwise it is dropped with the
        // last piece, and so is the piece ahead of them when it came late.
        if (host.read_log[i].empty && (timeouts[i] != 1 || !(bad == 1 && got == 1 || bad == 0 && got >= 2 && got <= 3))) begin
          errors++;
          check(0, $sformatf("port %0d tag 0x%02h: %0d timeout events, %0d malformed and %0d dropped events for a read whose last two pieces and completion without data came near its timeout",
                             host.read_log[i].port, host.read_log[i].tag, timeouts[i], bad, got));
        end
        if (!host.read_log[i].empty && (timeouts[i] != 1 || got != host.read_log[i].late_pieces)) begin
          errors++;
          check(0, $sformatf("port %0d tag 0x%02h: %0d timeout events and %0d dropped events for a read whose %0d late pieces came after its timeout",
                             host.read_log[i].port, host.read_log[i].tag, timeouts[i], got, host.read_log[i].late_pieces));
        end
      end else if (got != 0) begin
        errors++;
        check(0, $sformatf("port %0d tag 0x%02h: %0d pieces dropped of a read that did not time out", host.read_log[i].port,
                           host.read_log[i].tag, got));
      end else if (host.read_log[i].empty && bad != 1) begin
        errors++;
        check(0, $sformatf("port %0d tag 0x%02h: %0d malformed events for a read whose completion without data was taken",
                           host.read_log[i].port, host.read_log[i].tag, bad));
      end
    end

    // Every command with a timed-out read fails with SC 0x22, and no other.
    // With completions without data the first error decides, and either code
    // passes when the two came within 2 clocks, because the records and the
    // errors leave their units at different depths.
    foreach (command_timed_out[key])
      if (score.has_status[key] && (command_timed_out[key] || score.tolerant[key])) begin
        bit ok;
        string expected;
        if (host.late_empty_min_ns < 0 || !first_malformed.exists(key)) begin
          ok = score.status_code[key] == (command_timed_out[key] ? SC_TRANSPORT : SC_SUCCESS);
          expected = command_timed_out[key] ? "SC 0x22" : "success";
        end else if (!first_timeout.exists(key) || first_timeout[key] > first_malformed[key] + 2) begin
          ok = score.status_code[key] == SC_DATA_TRANSFER;
          expected = "SC 0x04";
        end else if (first_timeout[key] < first_malformed[key] - 2) begin
          ok = score.status_code[key] == SC_TRANSPORT;
          expected = "SC 0x22";
        end else begin
          ok = score.status_code[key] inside {SC_DATA_TRANSFER, SC_TRANSPORT};
          expected = "SC 0x04 or SC 0x22";
        end
        if (!ok) errors++;
        check(ok, $sformatf("port %0d CID 0x%04h ended with SC 0x%02h, expected %s: first timeout at core clock %0d, first malformed completion at %0d",
                            score.port_of[key], score.cid_of[key], score.status_code[key], expected,
                            first_timeout.exists(key) ? first_timeout[key] : -1,
                            first_malformed.exists(key) ? first_malformed[key] : -1));
      end

    // DROPPED_CPL counts exactly the late pieces of the timed-out reads
    for (int port = 0; port < 2; port++) begin
      usb_read(port == 0 ? REG_DROPPED_CPL_A : REG_DROPPED_CPL_B, counted);
      check(counted == 32'(dropped_expected[port]),
            $sformatf("DROPPED_CPL_%s reads %0d, and %0d pieces came after the timeout of their read",
                      port == 0 ? "A" : "B", counted, dropped_expected[port]));
    end
    $display("rounds: %0d reads sent near their timeout, %0d timed out, %0d of them met by their late piece within 2 clocks, %0d errors",
             host.timed_reads, late_timeouts, timeout_meets, errors);
    if (empty_reads > 0)
      $display("rounds: %0d reads with a completion without data, %0d of them with the last piece dropped within two clocks",
               empty_reads, empty_meets);
  endtask

  // End-of-run checks of this part
  task automatic check_rounds();
    check_timeouts();
    check(late_timeouts >= expect_late_timeouts,
          $sformatf("%0d reads timed out before their late piece, expected at least %0d", late_timeouts,
                    expect_late_timeouts));
    check(timeout_meets >= expect_timeout_meets,
          $sformatf("%0d timeouts met by their late piece within 2 clocks, expected at least %0d", timeout_meets,
                    expect_timeout_meets));
    check(empty_meets >= expect_empty_meets,
          $sformatf("%0d last pieces dropped within two clocks of their completion without data, expected at least %0d",
                    empty_meets, expect_empty_meets));
    if (round_case == "") return;
    $display("rounds: %s, %0d of %0d rounds done, %0d fetches retired, %0d trainings behind a fetch, %0d Length fields spoiled",
             round_case, rounds_done, round_count, retired_fetches, host.trainings_sent, host.length_mismatched);
    check(rounds_done == round_count, $sformatf("%0d of %0d rounds done", rounds_done, round_count));
    check(retired_fetches >= expect_retired_fetches,
          $sformatf("%0d descriptor fetches retired by a link loss, expected at least %0d", retired_fetches,
                    expect_retired_fetches));
    if (round_case inside {"list_fetch_loss", "segment_fetch_loss"})
      check(host.trainings_sent >= round_count && bridge_a.trainings_behind + bridge_b.trainings_behind >= round_count,
            $sformatf("%0d trainings asked for and %0d sent behind a fetch in %0d rounds", host.trainings_sent,
                      bridge_a.trainings_behind + bridge_b.trainings_behind, round_count));
    if (round_case == "length_field")
      check(host.length_mismatched >= round_count && length_rounds_checked == round_count,
            $sformatf("%0d Length fields spoiled and %0d rounds checked, of %0d", host.length_mismatched,
                      length_rounds_checked, round_count));
    if (round_case == "misaligned_prp1") begin
      int bad;
      bad = 0;
      foreach (host.misaligned_prp1[key])
        if (score.has_status[key] && score.status_code[key] == SC_PRP_OFFSET && host.command_units[key] >= 2) bad++;
      check(bad >= round_count, $sformatf("%0d commands with a list and PRP1 not DW aligned ended with SC 0x13, of %0d",
                                          bad, round_count));
    end
  endtask
