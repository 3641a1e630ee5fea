// Trace readouts overtaken by the writer

  // case settings of this part
  longint      trace_lap_at_us = 0;
  longint      trace_lap_pause_us = 0;
  int          trace_lap_records = 0;
  int          expect_lapped_records = 0;
  bit          trace_overwrite_unread = 0;
  int          expect_wrapped_markers = 0;

  // Records handed from the capture to the SDRAM side, numbered like the
  // ring. A core reset can lose records in the crossing FIFO and an SDRAM
  // reset or a clear restarts the ring, so the log stops being compared
  // after any of them.
  logic [127:0] handed [$];
  bit           handed_intact = 1;
  longint       handed_compared = 0;
  longint       handed_mismatches = 0;

  // ring state at each read burst of the readout being checked, by ring index
  bit           lap_recording = 0;
  longint       lap_written_at_read [longint];

  // outcome of the readouts checked record by record
  bit           lap_done = 0;
  longint       lap_old_records = 0;
  longint       lap_newer_records = 0;
  longint       ring_taken_from_handoff = 0;
  bit           ring_from_handoff [longint];
  longint       exact_readouts = 0;
  longint       exact_readouts_overtaken = 0;

`ifndef NETLIST
  // Log every record handed to the SDRAM side
  always @(posedge dut.core_clk) begin : handoff_log
    if (handed.size() > 0 && (dut.core_reset || !dut.trace.sdram_up_seen)) handed_intact = 0;
    if (!dut.core_reset && dut.trace.capture_valid && dut.trace.capture_ready) begin
      if (dut.trace.capture_data[129]) handed_intact = 0;
      if (dut.trace.capture_data[128]) handed.push_back(dut.trace.capture_data[127:0]);
    end
  end

  // Note the records committed to the ring when each read burst is accepted.
  // The controller runs its accesses in the order it accepts them, so the
  // burst reads the ring exactly as those records left it.
  always @(posedge dut.trace.ring.clock) begin : read_burst_log
    longint index;
    if (lap_recording && dut.trace.ring.read_accept) begin
      index = longint'(dut.trace.ring.read_record) & ~longint'(1);
      if (dut.trace.ring.read_keep[0]) lap_written_at_read[index] = longint'(dut.trace.ring.records);
      if (dut.trace.ring.read_keep[1]) lap_written_at_read[index + 1] = longint'(dut.trace.ring.records);
    end
  end
`endif

  function automatic bit overwrite_unread_allowed();
    return trace_overwrite_unread || trace_lap_at_us > 0;
  endfunction

  // Compare one record read over USB with the record handed at its position
  function automatic void compare_with_handoff(input longint position, input logic [127:0] record);
    if (!handed_intact || position >= handed.size()) return;
    handed_compared++;
    if (record != handed[position]) begin
      if (handed_mismatches < 4)
        $display("trace: record %0d read over USB is %032h, the capture handed %032h", position, record,
                 handed[position]);
      handed_mismatches++;
    end
  endfunction

  // Give the newest of the first written records that shares the ring index of a stream position
  function automatic longint newest_at(input longint position, input longint written);
    longint distance;
    distance = written - 1 - position;
    if (distance < 0) distance = distance - (TRACE_RING_RECORDS - 1);
    return position + distance / TRACE_RING_RECORDS * TRACE_RING_RECORDS;
  endfunction

  // Read count records from stream position first and check each against
  // the record that the ring held at its index when its burst was read.
  // Give the stream position of every record sent, -1 where none fits.
  task automatic exact_readout(input longint first, input int count, input longint pause_ps,
                               output logic [127:0] records [], output longint sent_position [],
                               output bit ok);
    logic [7:0] status;
    longint base;
    int wrong;
    ok = 0;
    sent_position = new[count];
    lap_written_at_read.delete();
    lap_recording = 1;
    base = chip.bytes_from_engine;
    fork
      chip.trace_readout(24'(first % TRACE_RING_RECORDS), count, records, status);
      if (pause_ps > 0) begin
        // stop the host once 16 records are on their way, so that the writer
        // passes the records not yet fetched from the SDRAM
        wait (chip.bytes_from_engine >= base + 2 + 16 * 16);
        chip.pause_reading(pause_ps);
        $display("[%9.1f us] trace: host stops reading for %0d us during a readout of %0d records from %0d",
                 $time / 1.0e6, pause_ps / US, count, first);
      end
    join
    lap_recording = 0;
    check(status == 8'h00 && records.size() == count,
          $sformatf("readout of %0d records at %0d answered status 0x%02h with %0d records", count, first, status,
                    records.size()));
    if (status != 8'h00 || records.size() != count) return;
    wrong = 0;
    foreach (records[k]) begin
      longint index;
      index = (first + k) % TRACE_RING_RECORDS;
      sent_position[k] = -1;
      if (!lap_written_at_read.exists(index)) begin
        if (wrong++ < 4) $display("trace: no read burst of ring index %0d seen for record %0d of the readout", index, k);
        continue;
      end
      sent_position[k] = newest_at(first + k, lap_written_at_read[index]);
      if (sent_position[k] < 0 || sent_position[k] >= handed.size() || !handed_intact) begin
        if (wrong++ < 4)
          $display("trace: record %0d of the readout (index %0d) should be record %0d, which the capture has not handed",
                   k, index, sent_position[k]);
        continue;
      end
      if (records[k] != handed[sent_position[k]]) begin
        if (wrong++ < 4)
          $display("trace: record %0d of the readout (index %0d) is %032h, the ring held record %0d (%032h) when it was read",
                   k, index, records[k], sent_position[k], handed[sent_position[k]]);
      end
    end
    check(wrong == 0, $sformatf("%0d of %0d records of the readout from %0d differ from the ring as it was when read",
                                wrong, count, first));
    exact_readouts++;
    ok = wrong == 0;
  endtask

  // Read the ring up to the write pointer record by record against the
  // ring's state at each read. Records that the writer has overwritten
  // before the reader reached them are taken from the capture's hand-off.
  task automatic read_ring_overtaken(input longint position);
    logic [127:0] records [];
    longint sent_position [];
    longint after;
    longint pause_ps;
    int count;
    bit ok;
    bit whole;
    int newer;
    while (ring_read_to < position) begin
      pause_ps = 0;
      if (trace_lap_at_us > 0 && !lap_done && $time >= trace_lap_at_us * US) begin
        // let the writer get the whole readout ahead of the reader, so that
        // every record asked for is written before the request
        count = trace_lap_records > 0 ? trace_lap_records : int'(TRACE_RING_RECORDS) * 3 / 4;
        while (position - ring_read_to < count) begin
          #(US);
          read_write_position(position);
          if (position < 0) return;
        end
        check(position + COPY_LAG_RECORDS <= ring_read_to + TRACE_RING_RECORDS,
              $sformatf("the writer was at record %0d when the lapped readout from %0d began, already past it",
                        position, ring_read_to));
        pause_ps = trace_lap_pause_us * US;
      end else begin
        // take the records that the writer has already overwritten unread
        if (position + COPY_LAG_RECORDS + READOUT_CHUNK / 2 > ring_read_to + TRACE_RING_RECORDS) begin
          longint resume;
          resume = position + COPY_LAG_RECORDS + READOUT_CHUNK / 2 - TRACE_RING_RECORDS;
          if (resume > position) resume = position;
          check(handed_intact && resume <= handed.size(),
                $sformatf("records %0d to %0d were overwritten unread and the capture's hand-off does not hold them",
                          ring_read_to, resume - 1));
          if (!handed_intact || resume > handed.size()) return;
          while (ring_read_to < resume) begin
            ring_from_handoff[ring_read_to] = 1;
            ring.push_back(handed[ring_read_to]);
            ring_read_to++;
            ring_taken_from_handoff++;
          end
          if (ring_read_to >= position) break;
        end
        count = int'(position - ring_read_to);
        if (count > READOUT_CHUNK) count = READOUT_CHUNK;
        if (count > TRACE_RING_RECORDS / 4) count = TRACE_RING_RECORDS / 4;
      end
      exact_readout(ring_read_to, count, pause_ps, records, sent_position, ok);
      if (!ok) return;
      read_write_position(after);
      if (after < 0) return;
      whole = after + COPY_LAG_RECORDS <= ring_read_to + TRACE_RING_RECORDS;

      // keep the records of the reader's own pass, in order
      newer = 0;
      foreach (records[k]) begin
        check(sent_position[k] >= ring_read_to + k && sent_position[k] < after,
              $sformatf("record %0d of the readout from %0d was record %0d of the stream, outside %0d to %0d",
                        k, ring_read_to, sent_position[k], ring_read_to + k, after - 1));
        if (sent_position[k] != ring_read_to + k) newer++;
      end
      check(!whole || newer == 0,
            $sformatf("the write position %0d read after the readout from %0d calls it whole, but %0d of its records were overwritten",
                      after, ring_read_to, newer));
      if (newer > 0) exact_readouts_overtaken++;
      if (pause_ps > 0) begin
        lap_done = 1;
        lap_old_records = count - newer;
        lap_newer_records = newer;
        $display("[%9.1f us] trace: the writer lapped the readout of records %0d to %0d: %0d records of the reader's pass, %0d of later passes, write position %0d after it (TRACE_WRAPS %0d, TRACE_WRITE_POINTER %0d), %s by the rule",
                 $time / 1.0e6, ring_read_to, ring_read_to + count - 1, count - newer, newer, after,
                 after / TRACE_RING_RECORDS, after % TRACE_RING_RECORDS, whole ? "whole" : "not whole");
        foreach (records[k])
          if (k == 0 || sent_position[k] - (ring_read_to + k) != sent_position[k - 1] - (ring_read_to + k - 1))
            $display("trace:   from record %0d of the readout on, the records sent are stream records %0d on (%0d passes later)",
                     k, sent_position[k], (sent_position[k] - ring_read_to - k) / TRACE_RING_RECORDS);
      end
      foreach (records[k]) begin
        if (sent_position[k] == ring_read_to + k) begin
          compare_with_handoff(ring_read_to + k, records[k]);
          ring.push_back(records[k]);
        end else begin
          ring_from_handoff[ring_read_to + k] = 1;
          ring.push_back(handed[ring_read_to + k]);
          ring_taken_from_handoff++;
        end
      end
      ring_read_to += count;
      if (whole && after - ring_read_to + count > ring_most_behind) ring_most_behind = after - ring_read_to + count;
      position = after;
    end
  endtask

  // Check the lapped readout and the records compared with the hand-off
  task automatic check_overtaken_readouts();
    if (handed_compared > 0 || handed_mismatches > 0)
      $display("trace: %0d records read over USB compared with the capture's hand-off, %0d differ", handed_compared,
               handed_mismatches);
    check(handed_mismatches == 0, $sformatf("%0d records read over USB differ from the records that the capture handed",
                                            handed_mismatches));
    if (!overwrite_unread_allowed()) return;
    $display("trace: %0d readouts checked against the ring at each read, %0d of them overtaken by the writer, %0d records overwritten unread taken from the capture's hand-off",
             exact_readouts, exact_readouts_overtaken, ring_taken_from_handoff);
    if (trace_lap_at_us > 0) begin
      check(lap_done, $sformatf("no readout was lapped after %0d us", trace_lap_at_us));
      check(lap_newer_records >= expect_lapped_records && lap_old_records > 0,
            $sformatf("the lapped readout sent %0d records of the reader's pass and %0d of later passes, expected at least 1 and %0d",
                      lap_old_records, lap_newer_records, expect_lapped_records));
    end
  endtask

  // Check each drop marker against the events that the ring lacks. The
  // queue keeps the order in which events enter it, so the event records
  // are the events seen in that order with the dropped ones left out, and
  // each marker counts the next dropped events in that order. An event
  // counted by a marker occurred no later than the clock in which the
  // marker was written, and an event record comes between two markers.
  function automatic void check_markers(input int last_start);
    int seen;
    int marker_count;
    int wrapped_markers;
    int wrapped_read;
    int early_markers;
    longint first_wrapped;
    longint dropped_clock [$];
    longint dropped_at [$];
    longint latest_lag;
    longint counted;
    int taken;
    int wrong;
    seen = 0;
    marker_count = 0;
    wrapped_markers = 0;
    wrapped_read = 0;
    first_wrapped = -1;
    early_markers = 0;
    for (int i = last_start + 1; i < ring.size(); i++) begin
      if (record_group(ring[i]) == 3) continue;
      while (seen < trace_seen.size() && trace_seen[seen][127:0] != ring[i]) begin
        dropped_clock.push_back(longint'(trace_seen[seen][31:0]));
        dropped_at.push_back(seen);
        seen++;
      end
      if (seen == trace_seen.size()) begin
        check(0, $sformatf("event record %0d (%032h) is not the next event in the order seen across the sources", i,
                           ring[i]));
        return;
      end
      seen++;
    end
    while (seen < trace_seen.size()) begin
      dropped_clock.push_back(longint'(trace_seen[seen][31:0]));
      dropped_at.push_back(seen);
      seen++;
    end

    taken = 0;
    counted = 0;
    wrong = 0;
    latest_lag = 0;
    for (int i = last_start + 1; i < ring.size(); i++) begin
      longint count;
      longint marker_clock;
      if (ring[i][63:56] != engine_pkg::TRACE_DROP_MARKER) continue;
      marker_count++;
      if (i >= TRACE_RING_RECORDS && !ring_from_handoff.exists(i)) begin
        if (wrapped_markers == 0) first_wrapped = i;
        wrapped_markers++;
      end
      if (i >= ring.size() - TRACE_RING_RECORDS) wrapped_read++;
      if (i < TRACE_RING_RECORDS) early_markers++;
      count = longint'(ring[i][95:64]);
      marker_clock = longint'(ring[i][31:0]);
      counted += count;
      if (ring[i][55:32] != 0 || count == 0 || ring[i - 1][63:56] == engine_pkg::TRACE_DROP_MARKER) begin
        if (wrong++ < 4)
          $display("trace: drop marker %0d has DW1 %08h, counts %0d events and follows record code 0x%02h", i,
                   ring[i][63:32], count, ring[i - 1][63:56]);
      end
      for (longint n = 0; n < count && taken < dropped_clock.size(); n++, taken++) begin
        if (dropped_clock[taken] > marker_clock) begin
          if (wrong++ < 4)
            $display("trace: drop marker %0d (clock %0d) counts event %0d, which occurred later, at clock %0d",
                     i, marker_clock, dropped_at[taken], dropped_clock[taken]);
        end
        if (n == 0 && marker_clock - dropped_clock[taken] > latest_lag) latest_lag = marker_clock - dropped_clock[taken];
      end
    end
    $display("trace: %0d drop markers count %0d events that the ring lacks in order, the first event of a marker at most %0d clocks before it",
             marker_count, taken, latest_lag);
    $display("trace: %0d drop markers read over USB at stream positions of one ring or more, the first at %0d (ring index %0d), %0d in the ring read again at the end",
             wrapped_markers, first_wrapped, first_wrapped % TRACE_RING_RECORDS, wrapped_read);
    check(wrong == 0 && counted == dropped_clock.size(),
          $sformatf("the drop markers count %0d events, the ring lacks %0d, %0d markers or events out of place",
                    counted, dropped_clock.size(), wrong));
    check(expect_wrapped_markers == 0 || early_markers == 0,
          $sformatf("%0d drop markers lie in the first pass of the ring, before it wrapped", early_markers));
    check(wrapped_markers >= expect_wrapped_markers,
          $sformatf("%0d drop markers read over USB lie in a wrapped ring, expected at least %0d", wrapped_markers,
                    expect_wrapped_markers));
  endfunction
