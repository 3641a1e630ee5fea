// Trace subsystem unit test
`timescale 1ps / 1ps

module trace_tb;

  import engine_pkg::*;

  localparam int SOURCES = 3;
  localparam int RING_RECORDS = 4194304;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  // Clocks and domain resets
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic core_reset_in = 1'b1;
  logic sdram_reset_in = 1'b1;
  logic usb_reset_in = 1'b1;
  logic core_reset, sdram_reset, usb_reset;

  always #10000 core_clk = ~core_clk;
  always #5000 sdram_clk = ~sdram_clk;
  initial begin
    #3100;
    forever #8333 usb_clk = ~usb_clk;
  end

  reset_sync core_sync (.clock(core_clk), .reset_in(core_reset_in), .reset_out(core_reset));
  reset_sync sdram_sync (.clock(sdram_clk), .reset_in(sdram_reset_in), .reset_out(sdram_reset));
  reset_sync usb_sync (.clock(usb_clk), .reset_in(usb_reset_in), .reset_out(usb_reset));

  // Trace unit and SDRAM
  trace_event_t [SOURCES-1:0] trace_events = '0;
  logic        trace_enable = 1'b1;
  logic        trace_clear = 1'b0;
  logic [21:0] trace_write_pointer;
  logic [31:0] trace_wraps, trace_records, trace_dropped;
  logic        sdram_initialised;
  logic [15:0] sdram_refreshes;
  logic        readout_request_valid = 1'b0;
  logic        readout_request_ready;
  logic [21:0] readout_first = '0;
  logic [15:0] readout_count = '0;
  logic        readout_valid;
  logic        readout_ready = 1'b0;
  logic [31:0] readout_data;
  logic        readout_sdram_ready;

  wire         sdram_clock, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  trace_unit #(.SOURCES(SOURCES)) dut (
    .core_clk, .core_reset, .trace_events, .trace_enable, .trace_clear,
    .trace_write_pointer, .trace_wraps, .trace_records, .trace_dropped, .sdram_initialised, .sdram_refreshes,
    .sdram_clk, .sdram_reset, .sdram_clock, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_address, .sdram_dq, .sdram_dqm,
    .usb_clk, .usb_reset, .readout_request_valid, .readout_request_ready, .readout_first, .readout_count,
    .readout_valid, .readout_ready, .readout_data, .readout_sdram_ready
  );

  sdram_model sdram (
    .sdram_clock, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_address,
    .sdram_dq, .sdram_dqm, .controller_drive(!dut.pins.data[0].release_out)
  );

  // Core clocks since the core's reset
  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_reset ? 0 : core_cycle + 1;

  // Event generator. Every event carries its serial number in its first
  // field, so a record names the event that it holds.
  typedef enum int { QUIET, SPARSE, FLOOD } load_t;
  load_t        load = QUIET;
  int           sparse_per_mille = 40;
  int unsigned  random_state = 32'h1234_5678;
  trace_event_t generated [$];
  longint       generated_cycle [$];
  int           generated_during_reset = 0;

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state;
  endfunction

  function automatic trace_event_t new_event(input int source);
    trace_event_t event_value;
    logic [7:0] codes [8];
    codes = '{TRACE_COMMAND_START, TRACE_COMMAND_END, TRACE_READ_DONE, TRACE_LINK_UP, TRACE_LINK_DOWN,
              TRACE_POISONED, TRACE_TIMEOUT, TRACE_DROPPED};
    event_value.valid = 1'b1;
    event_value.code = codes[next_random() % 8];
    event_value.port = source == 1;
    event_value.command = 5'(next_random());
    event_value.cid = 16'(next_random());
    event_value.field0 = 32'(generated.size());
    event_value.field1 = next_random();
    return event_value;
  endfunction

  always @(posedge core_clk) begin
    trace_event_t [SOURCES-1:0] next;
    next = '0;
    if (!core_reset && load != QUIET) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (load == FLOOD || next_random() % 1000 < sparse_per_mille) begin
          next[s] = new_event(s);
          generated.push_back(next[s]);
          generated_cycle.push_back(core_cycle + 1);
          if (sdram_reset) generated_during_reset = generated_during_reset + 1;
        end
      end
    end
    trace_events <= next;
  end

  // Records as the SDRAM holds them
  function automatic logic [127:0] ring_record(input int index);
    logic [127:0] record;
    int unsigned word;
    for (int w = 0; w < 4; w++) begin
      word = int'((index * 4 + w) % (RING_RECORDS * 4));
      record[32 * w +: 32] = sdram.word_present(word) ? sdram.stored_word(word) : 32'hDEAD_DEAD;
    end
    return record;
  endfunction

  // Walk the ring from record 0 up to the write pointer and check every
  // event record against the generator, every marker's counts, and the
  // totals. Event records must hold events in generated order.
  int     found_events;
  int     found_markers;
  int     found_starts;
  longint marker_sum;
  longint timestamp_offset;
  string  ring_error;

  task automatic scan_ring(input int first_record, input int last_record, input int first_event,
                           input bit expect_start, output bit ok);
    longint previous;
    bit offset_known;
    ok = 1'b1;
    ring_error = "";
    found_events = 0;
    found_markers = 0;
    found_starts = 0;
    marker_sum = 0;
    previous = longint'(first_event) - 1;
    offset_known = 1'b0;
    for (int i = first_record; i < last_record; i++) begin
      logic [127:0] record;
      logic [7:0] code;
      record = ring_record(i);
      code = record[63:56];
      if (i == first_record && expect_start && code != TRACE_STARTED) begin
        ok = 1'b0;
        ring_error = $sformatf("record %0d is code 0x%02h, not the 0xFE start record", i, code);
        return;
      end
      if (code == TRACE_STARTED) begin
        found_starts = found_starts + 1;
        if (record[127:64] != 64'h0 || record[55:32] != 24'h0) begin
          ok = 1'b0;
          ring_error = $sformatf("start record %0d has fields 0x%032h", i, record);
          return;
        end
      end else if (code == TRACE_DROP_MARKER) begin
        found_markers = found_markers + 1;
        marker_sum = marker_sum + record[95:64];
        if (record[95:64] == 0) begin
          ok = 1'b0;
          ring_error = $sformatf("marker %0d counts no event", i);
          return;
        end
        last_marker_total = record[127:96];
      end else begin
        longint serial;
        trace_event_t want;
        serial = record[95:64];
        if (serial <= previous || serial >= generated.size()) begin
          ok = 1'b0;
          ring_error = $sformatf("record %0d holds event %0d after event %0d", i, serial, previous);
          return;
        end
        want = generated[serial];
        if (record[63:32] != {want.code, 2'b00, want.port, want.command, want.cid} || record[127:96] != want.field1) begin
          ok = 1'b0;
          ring_error = $sformatf("record %0d is 0x%032h, event %0d wants DW1 0x%08h DW3 0x%08h", i, record, serial,
                                 {want.code, 2'b00, want.port, want.command, want.cid}, want.field1);
          return;
        end
        if (!offset_known) begin
          timestamp_offset = longint'(record[31:0]) - generated_cycle[serial];
          offset_known = 1'b1;
        end else if (longint'(record[31:0]) - generated_cycle[serial] != timestamp_offset) begin
          ok = 1'b0;
          ring_error = $sformatf("record %0d timestamp %0d, event clock %0d, offset not %0d", i, record[31:0],
                                 generated_cycle[serial], timestamp_offset);
          return;
        end
        previous = serial;
        found_events = found_events + 1;
      end
    end
  endtask
  logic [31:0] last_marker_total = '0;

  // Readout through the USB-side port, with ready taken away now and then.
  // The port is driven and sampled on the falling edge, halfway between the
  // edges that move it.
  task automatic readout(input int first, input int count, input bit stall, output logic [127:0] records [$]);
    int words;
    logic [127:0] record;
    records.delete();
    @(negedge usb_clk);
    readout_first = 22'(first);
    readout_count = 16'(count);
    readout_request_valid = 1'b1;
    while (!readout_request_ready) @(negedge usb_clk);
    @(negedge usb_clk);
    readout_request_valid = 1'b0;
    words = 0;
    while (words < 4 * count) begin
      if (readout_valid && readout_ready) begin
        record[32 * (words % 4) +: 32] = readout_data;
        if (words % 4 == 3) records.push_back(record);
        words = words + 1;
      end
      @(negedge usb_clk);
      readout_ready = !stall || (next_random() % 4 != 0);
    end
    readout_ready = 1'b0;
  endtask

  // Wait for core clocks
  task automatic core_clocks(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    logic [127:0] records [$];
    bit ok;
    longint clocks_start, records_start, records_end;
    int pointer_before;
    int events_before_reset;
    realtime reset_end;
    $display("trace unit test");

    // Power-up
    #200000;
    core_reset_in = 1'b0;
    sdram_reset_in = 1'b0;
    usb_reset_in = 1'b0;
    wait (sdram_initialised === 1'b1);
    $display("%t sdram initialised after %0d clocks, %0d refreshes", $realtime, sdram.cycle, sdram.refreshes);
    check(sdram.initialised && sdram.errors == 0, $sformatf("initialisation follows every rule (%s)", sdram.first_error));
    core_clocks(200);
    check(trace_write_pointer == 1 && ring_record(0)[63:56] == TRACE_STARTED,
          $sformatf("ring starts with the 0xFE record (write pointer %0d)", trace_write_pointer));

    // Sparse events, below the rate limit
    $display("%t sparse capture", $realtime);
    load = SPARSE;
    sparse_per_mille = 40;
    core_clocks(20000);
    load = QUIET;
    core_clocks(2000);
    scan_ring(0, int'(trace_write_pointer), 0, 1'b1, ok);
    check(ok && found_events == generated.size() && found_markers == 0,
          $sformatf("sparse capture: %0d of %0d events in order, %0d markers, timestamp offset %0d (%s)",
                    found_events, generated.size(), found_markers, timestamp_offset, ring_error));
    check(trace_records == trace_write_pointer && trace_dropped == 0 && trace_wraps == 0,
          $sformatf("registers: records %0d, write pointer %0d, dropped %0d, wraps %0d", trace_records,
                    trace_write_pointer, trace_dropped, trace_wraps));

    // Readout of what is in the ring, with and without stalls
    readout(0, int'(trace_write_pointer), 1'b0, records);
    ok = records.size() == trace_write_pointer;
    foreach (records[i]) if (records[i] !== ring_record(i)) ok = 1'b0;
    check(ok, $sformatf("readout of %0d records equals the SDRAM contents", records.size()));
    readout(3, 50, 1'b1, records);
    ok = records.size() == 50;
    foreach (records[i]) if (records[i] !== ring_record(3 + i)) ok = 1'b0;
    check(ok, "readout with the reader stalling equals the SDRAM contents");

    // Readout across the end of the ring, from records loaded behind the controller's back
    for (int w = 0; w < 8; w++) sdram.write_word((RING_RECORDS - 2) * 4 + w, 32'hA000_0000 + w);
    readout(RING_RECORDS - 2, 4, 1'b0, records);
    ok = records.size() == 4;
    foreach (records[i]) if (records[i] !== ring_record((RING_RECORDS - 2 + i) % RING_RECORDS)) ok = 1'b0;
    check(ok, "readout wraps from record 4194303 to record 0");

    // Overload: every source every clock
    $display("%t flood capture", $realtime);
    load = FLOOD;
    core_clocks(2000);
    clocks_start = core_cycle;
    records_start = trace_records;
    core_clocks(5000);
    records_end = trace_records;
    check(records_end - records_start <= (core_cycle - clocks_start) / 5 + 2
          && records_end - records_start >= (core_cycle - clocks_start) / 5 - 4,
          $sformatf("flood writes %0d records in %0d core clocks (one per five)", records_end - records_start,
                    core_cycle - clocks_start));

    // Readout while capture runs
    readout(0, 200, 1'b1, records);
    ok = records.size() == 200;
    foreach (records[i]) if (records[i] !== ring_record(i)) ok = 1'b0;
    check(ok, "readout during flood capture equals the SDRAM contents");
    load = QUIET;
    core_clocks(3000);
    scan_ring(0, int'(trace_write_pointer), 0, 1'b1, ok);
    check(ok && found_markers > 0, $sformatf("flood: %0d event records in order, %0d markers (%s)", found_events,
                                             found_markers, ring_error));
    check(found_events + marker_sum + (trace_dropped - last_marker_total) == generated.size()
          && trace_dropped == generated.size() - found_events && last_marker_total <= trace_dropped,
          $sformatf("every event in a record or counted: %0d records, %0d in markers, %0d dropped in all, %0d events",
                    found_events, marker_sum, trace_dropped, generated.size()));
    check(trace_records == trace_write_pointer, $sformatf("TRACE_RECORDS %0d equals the write pointer %0d",
                                                          trace_records, trace_write_pointer));

    // Refresh under capture
    check(sdram.errors == 0 && sdram.longest_refresh_interval <= 781,
          $sformatf("no SDRAM violation under capture, longest refresh interval %0d clocks (%s)",
                    sdram.longest_refresh_interval, sdram.first_error));
    check(sdram_refreshes == 16'(sdram.refreshes) || sdram_refreshes == 16'(sdram.refreshes - 1),
          $sformatf("SDRAM_STATUS refresh count %0d, model counts %0d", sdram_refreshes, sdram.refreshes));

    // SDRAM domain reset in mid-capture
    $display("%t SDRAM domain reset during capture", $realtime);
    load = SPARSE;
    sparse_per_mille = 60;
    core_clocks(3000);
    pointer_before = int'(trace_write_pointer);
    events_before_reset = generated.size();
    sdram.expect_reinitialise();
    sdram_reset_in = 1'b1;
    #270000;
    sdram_reset_in = 1'b0;
    reset_end = $realtime;
    core_clocks(10);
    check(trace_write_pointer == 0, $sformatf("write pointer reads 0 during and after the reset (%0d)", trace_write_pointer));
    wait (sdram_initialised === 1'b1);
    $display("%t SDRAM initialised again %0.1f us after the reset ended", $realtime, ($realtime - reset_end) / 1.0e6);
    core_clocks(5000);
    load = QUIET;
    core_clocks(3000);
    check(sdram.initialisations == 2 && sdram.errors == 0,
          $sformatf("controller initialises again without a violation (%s)", sdram.first_error));
    begin
      logic [127:0] second;
      second = ring_record(1);
      scan_ring(0, int'(trace_write_pointer), events_before_reset - 32, 1'b1, ok);
      check(ok && second[63:56] == TRACE_DROP_MARKER && second[95:64] > 0,
            $sformatf("ring restarts with 0xFE and a marker of %0d events, then %0d event records (%s)",
                      second[95:64], found_events, ring_error));
      // Events queued or crossing at the reset (at most 16 + 16) may be in
      // neither, every later one must be in a record or a marker
      check(found_events + marker_sum + (trace_dropped - last_marker_total) + 32 >= generated.size() - events_before_reset
            && found_events + marker_sum + (trace_dropped - last_marker_total) <= generated.size() - events_before_reset + 32,
            $sformatf("after the reset %0d events: %0d in records, %0d in markers, %0d dropped since the last marker",
                      generated.size() - events_before_reset, found_events, marker_sum, trace_dropped - last_marker_total));
      check(trace_write_pointer < pointer_before + 1000 && trace_records == trace_write_pointer,
            $sformatf("ring emptied by the reset: %0d records after it, %0d before", trace_write_pointer, pointer_before));
    end

    // Clear in mid-capture
    $display("%t clear during capture", $realtime);
    load = SPARSE;
    sparse_per_mille = 30;
    core_clocks(3000);
    begin
      longint clear_cycle;
      int pointer_at_clear;
      int dropped_at_clear;
      int first_after;
      int after_clear;
      int at_clear;
      longint start_time;
      logic [127:0] first_record;
      pointer_at_clear = int'(trace_write_pointer);
      dropped_at_clear = int'(trace_dropped);
      @(negedge core_clk);
      clear_cycle = core_cycle;
      trace_clear = 1'b1;
      @(negedge core_clk);
      trace_clear = 1'b0;
      core_clocks(4);
      check(dropped_at_clear > 0 && trace_dropped == 0,
            $sformatf("TRACE_DROPPED goes from %0d to 0 at the clear (%0d)", dropped_at_clear, trace_dropped));
      core_clocks(20000);
      load = QUIET;
      core_clocks(3000);

      // Split the events at the clear, where the clock of the clear itself may go either way
      first_after = generated.size();
      for (int i = 0; i < generated.size(); i++)
        if (generated_cycle[i] >= clear_cycle) begin
          first_after = i;
          break;
        end
      after_clear = 0;
      at_clear = 0;
      foreach (generated_cycle[i]) begin
        if (generated_cycle[i] > clear_cycle) after_clear = after_clear + 1;
        if (generated_cycle[i] == clear_cycle) at_clear = at_clear + 1;
      end

      first_record = ring_record(0);
      scan_ring(0, int'(trace_write_pointer), first_after, 1'b1, ok);
      start_time = longint'(first_record[31:0]) - timestamp_offset;
      check(ok && found_starts == 1 && found_markers == 0 && start_time >= clear_cycle,
            $sformatf("after the clear record 0 is the only 0xFE record, written %0d clocks after the clear, %0d starts, %0d markers (%s)",
                      start_time - clear_cycle, found_starts, found_markers, ring_error));
      check(found_events >= after_clear && found_events <= after_clear + at_clear,
            $sformatf("every event after the clear is recorded: %0d records, %0d events after it, %0d in its clock",
                      found_events, after_clear, at_clear));
      check(trace_write_pointer == 1 + found_events && trace_records == trace_write_pointer && trace_wraps == 0
            && trace_dropped == 0,
            $sformatf("ring restarts at the clear: write pointer %0d (%0d before), records %0d, wraps %0d, dropped %0d",
                      trace_write_pointer, pointer_at_clear, trace_records, trace_wraps, trace_dropped));
    end

    $display("%s", sdram.summary());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Bound the run
  initial begin
    #20_000_000_000;
    $display("FAIL trace unit test timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
