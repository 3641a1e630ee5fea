// Register and trace checks over the USB model

  localparam logic [15:0] REG_TAGS_FREE_A        = 16'h040;
  localparam logic [15:0] REG_TAGS_FREE_B        = 16'h044;
  localparam logic [15:0] REG_CREDIT_FREE_A      = 16'h048;
  localparam logic [15:0] REG_CREDIT_FREE_B      = 16'h04C;
  localparam logic [15:0] REG_SLOTS_FREE         = 16'h050;
  localparam logic [15:0] REG_COMMANDS_ACTIVE    = 16'h058;
  localparam logic [15:0] REG_FRAMES_UNACKED     = 16'h05C;
  localparam logic [15:0] REG_DROPPED_CPL_A      = 16'h060;
  localparam logic [15:0] REG_DROPPED_CPL_B      = 16'h064;
  localparam logic [15:0] REG_LINK_LOSS_A        = 16'h068;
  localparam logic [15:0] REG_LINK_LOSS_B        = 16'h06C;
  localparam logic [15:0] REG_TRACE_WRITE_POINTER = 16'h084;
  localparam logic [15:0] REG_TRACE_WRAPS        = 16'h088;
  localparam logic [15:0] REG_TRACE_RECORDS      = 16'h08C;
  localparam logic [15:0] REG_TRACE_DROPPED      = 16'h090;
  localparam logic [15:0] REG_SDRAM_STATUS       = 16'h094;
  localparam logic [15:0] REG_SGL_CONTROL        = 16'h098;
  localparam logic [15:0] REG_FILL_BYTES_A       = 16'h0A0;
  localparam logic [15:0] REG_FILL_BYTES_B       = 16'h0A4;
  localparam logic [15:0] REG_ID                 = 16'h000;
  localparam logic [31:0] DESIGN_ID              = 32'h4E56_4D04;
  // time after a write's response by which the port uses the new setting
  localparam longint SETTING_SETTLE_PS = 100000;

  localparam int READOUT_CHUNK = 256;
  // records that the writer can add at its peak while a register copy lags
  localparam int COPY_LAG_RECORDS = 16;

  // case settings of this part
  bit          trace_readout = 1;
  int          trace_readouts_during = 0;
  longint      trace_readout_every_us = 100;
  int          expect_refreshes = 0;
  real         trace_max_mbps = 160.0;
  longint      trace_ring_records = 4194304;
  int          expect_trace_wraps = 0;

  // ring contents read so far, by record number since the ring was last
  // emptied, so that a record read after a wrap keeps its place
  logic [127:0] ring [$];
  longint       ring_read_to = 0;
  longint       ring_count_mismatches = 0;
  longint       ring_most_behind = 0;

  // events seen at the capture input
  logic [129:0] trace_seen [$];
  logic [127:0] seen_port_a [$];
  logic [127:0] seen_port_b [$];
  logic [127:0] seen_backend [$];
  longint       trace_events_seen = 0;
  longint       trace_first_event_clock = -1;
  longint       trace_last_event_time = 0;
  longint       trace_writes = 0;
  longint       trace_min_write_spacing = 1 << 30;
  longint       trace_last_write_clock = -1;
  longint       core_clocks = 0;
  int           trace_handed [3] = '{0, 0, 0};
  longint       trace_dropped_at_cut = 0;
  int           sdram_resets_seen = 0;
  bit           sink_was_up = 0;
  logic [129:0] trace_seen_earlier [$];
  logic [129:0] trace_seen_lost [$];
  int           trace_restarts = 0;
  bit           core_was_running = 0;

  // units acknowledged at each command's end, against the flash model
  int           end_units_checked [2] = '{0, 0};
  int           end_units_wrong = 0;
  int           end_units_failed_sent = 0;
  int           end_units_largest = 0;

  // SGL_CONTROL changes, each from the start of its write, or of a core
  // reset, until it has settled in the port (-1 while a reset lasts)
  logic [31:0]  sgl_control_now = '0;
  longint       control_change_start [$];
  longint       control_change_end [$];
  bit           control_value_after [$];
  int           walks_sampled [2][2];
  int           walks_in_change = 0;

  // Write SGL_CONTROL over USB and read it back
  task automatic write_sgl_control(input logic [31:0] value);
    logic [7:0] status;
    logic [31:0] readback;
    int index;
    index = control_change_start.size();
    control_change_start.push_back($time);
    control_change_end.push_back(-1);
    control_value_after.push_back(value[0]);
    sgl_control_now = value;
    chip.register_write(REG_SGL_CONTROL, value, status);
    control_change_end[index] = $time + SETTING_SETTLE_PS;
    check(status == 8'h00, $sformatf("SGL_CONTROL write answered status 0x%02h", status));
    chip.register_read(REG_SGL_CONTROL, readback, status);
    check(status == 8'h00 && readback == value,
          $sformatf("SGL_CONTROL reads 0x%08h, status 0x%02h, after writing 0x%08h", readback, status, value));
    $display("[%9.1f us] SGL_CONTROL set to 0x%08h", $time / 1.0e6, value);
  endtask

  // Give the enable that a walk starting now must sample, or -1 while a change settles
  function automatic int expected_enable();
    int value;
    value = 0;
    foreach (control_change_start[i]) begin
      if (control_change_end[i] >= 0 && $time >= control_change_end[i]) value = control_value_after[i];
      else if ($time >= control_change_start[i]) return -1;
    end
    return value;
  endfunction

  // Read one register over USB, failing the run on a bad status
  task automatic usb_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    chip.register_read(address, data, status);
    check(status == 8'h00, $sformatf("USB read of 0x%03h answered status 0x%02h", address, status));
  endtask

  task automatic usb_expect(input logic [15:0] address, input string name, input longint expected);
    logic [31:0] data;
    usb_read(address, data);
    check(data == 32'(expected), $sformatf("%s read 0x%0h over USB, expected 0x%0h", name, data, expected));
  endtask

`ifndef NETLIST
  // Compare a command-ended event's count of units acknowledged with the
  // accepted frames of its command that the flash side has acknowledged.
  // The status is queued only after the last data or abort frame was
  // acknowledged, so the count is final when the event occurs.
  function automatic void check_end_units(input engine_pkg::trace_event_t event_entry);
    int key;
    int acknowledged;
    int cid;
    int port;
    port = int'(event_entry.port);
    cid = int'(event_entry.cid);
    if (!score.key_of.exists(port * 65536 + cid)) begin
      check(0, $sformatf("port %0d: command-ended event for CID 0x%04h, which was never sent", port, cid));
      return;
    end
    key = score.key_of[port * 65536 + cid];
    acknowledged = 0;
    for (int unit = 0; unit < score.units_of[key]; unit++)
      if (flash.frame_acknowledged(port, cid, unit)) acknowledged++;
    if (32'(acknowledged) != event_entry.field1) begin
      end_units_wrong++;
      check(0, $sformatf("port %0d CID 0x%04h: command-ended event (SC 0x%02h) gives %0d units acknowledged, the flash side acknowledged %0d of %0d",
                         port, cid, event_entry.field0, event_entry.field1, acknowledged, score.units_of[key]));
    end else begin
      check(1, "");
    end
    end_units_checked[event_entry.field0 == 0 ? 0 : 1]++;
    if (event_entry.field0 != 0 && acknowledged > 0) end_units_failed_sent++;
    if (acknowledged > end_units_largest) end_units_largest = acknowledged;
  endfunction

  // Take the Bit Bucket enable of a walk from its command-started event,
  // and check it against the SGL_CONTROL writes around it
  function automatic void take_walk_start(input engine_pkg::trace_event_t event_entry);
    int key;
    int port;
    int expected;
    bit enable;
    port = int'(event_entry.port);
    if (!score.key_of.exists(port * 65536 + int'(event_entry.cid))) begin
      check(0, $sformatf("port %0d: command-started event for CID 0x%04h, which was never sent", port, event_entry.cid));
      return;
    end
    key = score.key_of[port * 65536 + int'(event_entry.cid)];
    enable = event_entry.field1[1];
    check(event_entry.field1[31:2] == 0 && event_entry.field1[0] == host.sgl,
          $sformatf("port %0d CID 0x%04h: command-started DW3 0x%08h, expected SGL bit %0d and bits 31:2 zero", port,
                    event_entry.cid, event_entry.field1, host.sgl));
    expected = expected_enable();
    if (expected >= 0)
      check(int'(enable) == expected,
            $sformatf("port %0d CID 0x%04h: walk sampled Bit Bucket enable %0d, but SGL_CONTROL bit 0 was %0d", port,
                      event_entry.cid, enable, expected));
    else
      walks_in_change++;
    walks_sampled[port][enable]++;
    score.walk_started(key, enable, core_restarts);
  endfunction

  // Record every event at the trace unit's input, by source group
  always @(posedge dut.core_clk) begin : trace_probe
    engine_pkg::trace_event_t event_entry;
    int group;
    if (dut.core_reset) begin
      sink_was_up <= 1'b0;
      // A core restart starts the trace again with restarted timestamps and
      // a cleared TRACE_DROPPED, and whatever was queued or crossing is lost
      // uncounted. The earlier events are kept for an in-order match only.
      if (core_was_running) begin
        foreach (trace_seen[i]) trace_seen_earlier.push_back(trace_seen[i]);
        trace_seen.delete();
        trace_events_seen = 0;
        trace_handed = '{0, 0, 0};
        trace_dropped_at_cut = 0;
        trace_last_write_clock = -1;
        trace_restarts++;
        $display("[%9.1f us] trace: core restart seen by the capture, %0d earlier events kept", $time / 1.0e6,
                 trace_seen_earlier.size());
      end
      core_was_running <= 1'b0;
    end else begin
      core_was_running <= 1'b1;
      core_clocks <= core_clocks + 1;
      if (dut.trace_records != 32'(longint'(dut.trace_wraps) * TRACE_RING_RECORDS + dut.trace_write_pointer)) begin
        if (ring_count_mismatches == 0)
          $display("[%0t ps] trace: TRACE_RECORDS %0d is not TRACE_WRAPS %0d x %0d + TRACE_WRITE_POINTER %0d", $time,
                   dut.trace_records, dut.trace_wraps, TRACE_RING_RECORDS, dut.trace_write_pointer);
        ring_count_mismatches++;
      end
      if (dut.trace_enable)
        for (int source = 0; source < 2 * engine_pkg::PORT_TRACE_SOURCES + engine_pkg::BACKEND_TRACE_EVENTS; source++) begin
          event_entry = dut.trace_events[source];
          if (!event_entry.valid) continue;
          group = source < engine_pkg::PORT_TRACE_SOURCES ? 0 : source < 2 * engine_pkg::PORT_TRACE_SOURCES ? 1 : 2;
          trace_seen.push_back({2'(group), event_entry.field1, event_entry.field0, event_entry.code, 2'b00,
                                       event_entry.port, event_entry.command, event_entry.cid,
                                       dut.trace.capture.timestamp});
          trace_events_seen = trace_events_seen + 1;
          if (event_entry.code == engine_pkg::TRACE_COMMAND_END) check_end_units(event_entry);
          if (event_entry.code == engine_pkg::TRACE_COMMAND_START) take_walk_start(event_entry);
          trace_last_event_time = $time;
          if (trace_first_event_clock < 0) trace_first_event_clock = core_clocks;
        end
      // A reset of the SDRAM domain empties the ring, and records on their
      // way to it are lost uncounted, so the comparison restarts with the
      // events not yet handed to the SDRAM side.
      if (sink_was_up && !dut.trace.sdram_up_seen) begin
        logic [129:0] kept [$];
        int skipped [3];
        skipped = '{0, 0, 0};
        foreach (trace_seen[i])
          if (skipped[trace_seen[i][129:128]] < trace_handed[trace_seen[i][129:128]]) begin
            skipped[trace_seen[i][129:128]]++;
            trace_seen_lost.push_back(trace_seen[i]);
          end else begin
            kept.push_back(trace_seen[i]);
          end
        foreach (trace_seen_earlier[i]) trace_seen_lost.push_back(trace_seen_earlier[i]);
        trace_seen = kept;
        trace_handed = '{0, 0, 0};
        trace_events_seen = kept.size();
        trace_dropped_at_cut = dut.trace.trace_dropped;
        ring.delete();
        ring_read_to = 0;
        trace_seen_earlier.delete();
        trace_restarts = 0;
        sdram_resets_seen++;
        sdram.expect_reinitialise();
        $display("[%9.1f us] trace: sdram_clk reset seen by the capture, %0d events still expected, %0d dropped so far",
                 $time / 1.0e6, kept.size(), trace_dropped_at_cut);
      end
      sink_was_up <= dut.trace.sdram_up_seen;

      // spacing of the records handed to the SDRAM side
      if (dut.trace.capture_valid && dut.trace.capture_ready) begin
        if (record_group(dut.trace.capture_data[127:0]) < 3)
          trace_handed[record_group(dut.trace.capture_data[127:0])]++;
        if (trace_last_write_clock >= 0 && core_clocks - trace_last_write_clock < trace_min_write_spacing)
          trace_min_write_spacing = core_clocks - trace_last_write_clock;
        trace_last_write_clock = core_clocks;
        trace_writes++;
      end
    end
  end
`endif

  // Give the records written since the ring was emptied, TRACE_WRAPS times
  // the ring plus TRACE_WRITE_POINTER. TRACE_WRAPS is read on both sides of
  // the pointer, because a wrap between two reads would put the pointer a
  // whole ring off.
  task automatic read_write_position(output longint position);
    logic [31:0] wraps_before;
    logic [31:0] pointer;
    logic [31:0] wraps_after;
    position = -1;
    for (int attempt = 0; attempt < 8; attempt++) begin
      usb_read(REG_TRACE_WRAPS, wraps_before);
      usb_read(REG_TRACE_WRITE_POINTER, pointer);
      usb_read(REG_TRACE_WRAPS, wraps_after);
      if (wraps_before == wraps_after) begin
        check(pointer < TRACE_RING_RECORDS, $sformatf("TRACE_WRITE_POINTER %0d is outside the ring of %0d records",
                                                      pointer, TRACE_RING_RECORDS));
        position = longint'(wraps_before) * TRACE_RING_RECORDS + pointer;
        return;
      end
    end
    check(0, "TRACE_WRAPS changed across each of 8 reads of TRACE_WRITE_POINTER");
  endtask

  // Read the ring from where the last readout stopped up to the write pointer
  task automatic read_ring_to_pointer();
    logic [127:0] records [];
    logic [7:0] status;
    longint position;
    longint after;
    int count;
    read_write_position(position);
    if (position < 0) return;
    if (overwrite_unread_allowed()) begin
      read_ring_overtaken(position);
      return;
    end
    check(position - ring_read_to <= TRACE_RING_RECORDS,
          $sformatf("the writer is at record %0d and the reader at %0d, so %0d records were overwritten unread",
                    position, ring_read_to, position - ring_read_to - TRACE_RING_RECORDS));
    if (position - ring_read_to > TRACE_RING_RECORDS) return;
    while (ring_read_to < position) begin
      count = int'(position - ring_read_to);
      if (count > READOUT_CHUNK) count = READOUT_CHUNK;
      if (count > TRACE_RING_RECORDS / 4) count = TRACE_RING_RECORDS / 4;
      chip.trace_readout(24'(ring_read_to % TRACE_RING_RECORDS), count, records, status);
      check(status == 8'h00, $sformatf("readout of %0d records at %0d answered status 0x%02h", count, ring_read_to,
                                       status));
      check(records.size() == count, $sformatf("readout of %0d records at %0d gave %0d", count, ring_read_to,
                                               records.size()));
      if (status != 8'h00 || records.size() != count) return;

      // The records are those of this pass of the ring only if the writer,
      // read after the readout and allowed the copy's lag, has not come
      // round to the first of them again.
      read_write_position(after);
      check(after >= position && after + COPY_LAG_RECORDS <= ring_read_to + TRACE_RING_RECORDS,
            $sformatf("the writer reached record %0d during a readout of records %0d to %0d, within %0d records of overwriting them",
                      after, ring_read_to, ring_read_to + count - 1, COPY_LAG_RECORDS));
      if (after < position || after + COPY_LAG_RECORDS > ring_read_to + TRACE_RING_RECORDS) return;
      if (after - ring_read_to > ring_most_behind) ring_most_behind = after - ring_read_to;
      foreach (records[i]) begin
        compare_with_handoff(ring_read_to + i, records[i]);
        ring.push_back(records[i]);
      end
      ring_read_to += count;
      position = after;
    end
  endtask

  // Read the ring out now and then while the traffic runs
  initial begin : readouts_during_traffic
    wait (configured);
    if (trace_readouts_during > 0) begin
      wait (first_command_time >= 0);
      for (int readout = 0; readout < trace_readouts_during && !traffic_done && failures_seen() == 0; readout++) begin
        #(trace_readout_every_us * US);
        if (traffic_done) break;
        read_ring_to_pointer();
        $display("[%9.1f us] trace: readout %0d during traffic, %0d records read", $time / 1.0e6, readout + 1,
                 ring_read_to);
      end
    end
  end

  // Give the source group of a ring record, 3 for a start or drop record
  function automatic int record_group(input logic [127:0] record);
    logic [7:0] code;
    code = record[63:56];
    if (code == engine_pkg::TRACE_STARTED || code == engine_pkg::TRACE_DROP_MARKER) return 3;
    if (code inside {[8'h06:8'h0A], [8'h18:8'h1C]}) return 2;
    return record[53] ? 1 : 0;
  endfunction

  // Count the events of one code and group among those seen, in the ring or lost with it
  function automatic int seen_count(input int group, input logic [7:0] code);
    int count;
    count = 0;
    foreach (trace_seen[i]) if (trace_seen[i][129:128] == group && trace_seen[i][63:56] == code) count++;
    foreach (trace_seen_earlier[i])
      if (trace_seen_earlier[i][129:128] == group && trace_seen_earlier[i][63:56] == code) count++;
    foreach (trace_seen_lost[i])
      if (trace_seen_lost[i][129:128] == group && trace_seen_lost[i][63:56] == code) count++;
    return count;
  endfunction

  // Split the events seen by source group
  function automatic void split_seen();
    seen_port_a.delete();
    seen_port_b.delete();
    seen_backend.delete();
    foreach (trace_seen[i])
      case (trace_seen[i][129:128])
        2'd0:    seen_port_a.push_back(trace_seen[i][127:0]);
        2'd1:    seen_port_b.push_back(trace_seen[i][127:0]);
        default: seen_backend.push_back(trace_seen[i][127:0]);
      endcase
  endfunction

  function automatic int seen_size(input int group);
    return group == 0 ? seen_port_a.size() : group == 1 ? seen_port_b.size() : seen_backend.size();
  endfunction

  function automatic logic [127:0] seen_at(input int group, input int index);
    return group == 0 ? seen_port_a[index] : group == 1 ? seen_port_b[index] : seen_backend[index];
  endfunction

  // Read every record of a wrapped ring again, oldest first from the write
  // pointer, and check that it holds exactly the last ring's worth of the
  // records read while capture ran
  task automatic read_whole_ring(input longint position);
    logic [127:0] records [];
    logic [7:0] status;
    longint first;
    int count;
    int differ;
    differ = 0;
    first = position - TRACE_RING_RECORDS;
    while (first < position) begin
      count = int'(position - first);
      if (count > READOUT_CHUNK) count = READOUT_CHUNK;
      chip.trace_readout(24'(first % TRACE_RING_RECORDS), count, records, status);
      check(status == 8'h00 && records.size() == count,
            $sformatf("readout of %0d records at %0d answered status 0x%02h with %0d records", count,
                      first % TRACE_RING_RECORDS, status, records.size()));
      if (status != 8'h00 || records.size() != count) return;
      foreach (records[i])
        if (records[i] != ring[first + i]) begin
          if (differ < 4)
            $display("trace: ring index %0d holds %032h, record %0d read during capture was %032h",
                     (first + i) % TRACE_RING_RECORDS, records[i], first + i, ring[first + i]);
          differ++;
        end
      first += count;
    end
    check(differ == 0, $sformatf("%0d of the %0d records left in the wrapped ring differ from the last records read",
                                 differ, TRACE_RING_RECORDS));
    $display("trace: the whole ring read again from index %0d holds records %0d to %0d", position % TRACE_RING_RECORDS,
             position - TRACE_RING_RECORDS, position - 1);
  endtask

  // Compare the ring with the events seen
  task automatic check_trace();
    logic [31:0] records_register;
    logic [31:0] dropped_register;
    logic [31:0] wraps;
    longint      written;
    logic [31:0] sdram_status;
    logic [31:0] previous;
    int position [3];
    int last_start;
    int starts;
    int earlier_records;
    longint unmatched;
    longint marker_total;
    longint event_records;
    bit found;
    real seconds;
    real records_per_second;

    // let the last records reach the ring and the copies settle
    while ($time - trace_last_event_time < 10 * US) #(US);
    previous = 32'hFFFF_FFFF;
    usb_read(REG_TRACE_RECORDS, records_register);
    while (records_register != previous) begin
      previous = records_register;
      #(4 * US);
      usb_read(REG_TRACE_RECORDS, records_register);
    end
    usb_read(REG_TRACE_DROPPED, dropped_register);
    read_write_position(written);
    usb_read(REG_TRACE_WRAPS, wraps);
    usb_read(REG_SDRAM_STATUS, sdram_status);
    check(sdram_status[0], "SDRAM_STATUS says the SDRAM is not initialised");
    check(32'(written) == records_register,
          $sformatf("TRACE_WRAPS and TRACE_WRITE_POINTER give record %0d, TRACE_RECORDS is %0d", written,
                    records_register));
`ifndef NETLIST
    check(ring_count_mismatches == 0,
          $sformatf("in %0d core clocks TRACE_RECORDS was not TRACE_WRAPS times the ring plus TRACE_WRITE_POINTER",
                    ring_count_mismatches));
`endif
    if (wraps > 0 || expect_trace_wraps > 0)
      $display("trace: the ring of %0d records wrapped %0d times, %0d records overwritten, a readout's first record at most %0d behind the writer after it (limit %0d)",
               TRACE_RING_RECORDS, wraps, written > TRACE_RING_RECORDS ? written - TRACE_RING_RECORDS : 0,
               ring_most_behind, TRACE_RING_RECORDS - COPY_LAG_RECORDS);
    check(wraps >= expect_trace_wraps, $sformatf("TRACE_WRAPS %0d, expected at least %0d", wraps, expect_trace_wraps));
    $display("trace: %0d records, %0d events dropped, %0d events seen, %0d SDRAM refreshes", records_register,
             dropped_register, trace_events_seen, sdram_status[31:16]);
    if (expect_refreshes > 0)
      check(sdram_status[31:16] >= expect_refreshes, $sformatf("%0d SDRAM refreshes, expected at least %0d",
                                                               sdram_status[31:16], expect_refreshes));

`ifndef NETLIST
    // writer rate
    if (trace_writes > 1) begin
      seconds = real'(trace_last_write_clock - trace_first_event_clock) * 20.0e-9;
      records_per_second = seconds > 0.0 ? real'(records_register) / seconds : 0.0;
      $display("trace: %0d records handed to the ring, at least %0d core clocks apart, %0.3f M records/s (%0.1f MB/s) over %0.1f us, so the ring holds %0.3g s at this rate",
               trace_writes, trace_min_write_spacing, records_per_second / 1.0e6, records_per_second * 16.0 / 1.0e6,
               seconds * 1.0e6, records_per_second > 0.0 ? real'(TRACE_RING_RECORDS) / records_per_second : 0.0);
      check(trace_min_write_spacing >= 5, $sformatf("two records handed to the ring %0d core clocks apart, below 5",
                                                    trace_min_write_spacing));
      check(records_per_second * 16.0 / 1.0e6 <= trace_max_mbps,
            $sformatf("trace writer at %0.1f MB/s, above %0.1f MB/s", records_per_second * 16.0 / 1.0e6,
                      trace_max_mbps));
    end

    // units acknowledged at each command's end
    $display("trace: %0d command-ended events of successful and %0d of failed commands (%0d with units acknowledged) carry the units acknowledged, %0d wrong, largest %0d units",
             end_units_checked[0], end_units_checked[1], end_units_failed_sent, end_units_wrong, end_units_largest);
    check(end_units_checked[0] + end_units_checked[1] >= score.statuses[0] + score.statuses[1],
          $sformatf("%0d command-ended events checked against the flash side, %0d status entries",
                    end_units_checked[0] + end_units_checked[1], score.statuses[0] + score.statuses[1]));
`endif

    if (!trace_readout) begin
      $display("trace: ring not read out in this case");
      return;
    end
    read_ring_to_pointer();
    check(ring.size() == int'(records_register), $sformatf("read %0d records, TRACE_RECORDS is %0d", ring.size(),
                                                          records_register));
    if (ring.size() == 0) begin
      check(0, "trace ring is empty");
      return;
    end
    if (written > TRACE_RING_RECORDS) read_whole_ring(written);
    check_overtaken_readouts();
    check(ring[0][63:56] == engine_pkg::TRACE_STARTED, $sformatf("record 0 has code 0x%02h, not the start record",
                                                     ring[0][63:56]));

`ifdef NETLIST
    $display("netlist: trace records not compared with events, because the netlist has no trace_events hierarchy");
`else
    // find the start record of each core restart
    last_start = 0;
    starts = 1;
    for (int i = 1; i < ring.size(); i++)
      if (ring[i][63:56] == engine_pkg::TRACE_STARTED) begin
        starts++;
        last_start = i;
      end
    check(starts == 1 + trace_restarts, $sformatf("%0d start records in the ring, expected %0d (%0d core restarts)",
                                                  starts, 1 + trace_restarts, trace_restarts));

    // match the records before the last restart in order only, because the
    // records queued or crossing at a core reset are lost uncounted
    position = '{0, 0, 0};
    earlier_records = 0;
    for (int i = 1; i < last_start; i++) begin
      int group;
      group = record_group(ring[i]);
      if (group == 3) continue;
      found = 0;
      for (int j = position[group]; j < trace_seen_earlier.size(); j++)
        if (trace_seen_earlier[j][129:128] == group && trace_seen_earlier[j][127:0] == ring[i]) begin
          position[group] = j + 1;
          found = 1;
          break;
        end
      check(found, $sformatf("record %0d (%032h), before the last core restart, is no earlier event seen in order", i,
                             ring[i]));
      if (!found) return;
      earlier_records++;
    end
    if (trace_restarts > 0)
      $display("trace: %0d records before the start record %0d matched in order among %0d events before the core restart",
               earlier_records, last_start, trace_seen_earlier.size());

    // match every event record since the last start, per source group in order, and count the gaps
    split_seen();
    position = '{0, 0, 0};
    unmatched = 0;
    marker_total = trace_dropped_at_cut;
    event_records = 0;
    for (int i = last_start + 1; i < ring.size(); i++) begin
      int group;
      group = record_group(ring[i]);
      if (group == 3) begin
        if (ring[i][63:56] == engine_pkg::TRACE_STARTED) begin
          check(0, $sformatf("record %0d is a second start record", i));
          continue;
        end
        marker_total += ring[i][95:64];
        check(ring[i][127:96] == 32'(marker_total),
              $sformatf("drop marker %0d gives %0d dropped in total, the markers so far add up to %0d", i,
                        ring[i][127:96], marker_total));
        continue;
      end
      event_records++;
      found = 0;
      for (int j = position[group]; j < seen_size(group); j++)
        if (seen_at(group, j) == ring[i]) begin
          for (int k = position[group]; k < j && unmatched + k - position[group] < 12; k++)
            $display("trace: event %032h on %s not in the ring before record %0d", seen_at(group, k),
                     group == 2 ? "the back end" : group == 1 ? "port b" : "port a", i);
          unmatched += j - position[group];
          position[group] = j + 1;
          found = 1;
          break;
        end
      check(found, $sformatf("record %0d (%032h) is no event seen in order on %s", i, ring[i],
                             group == 2 ? "the back end" : group == 1 ? "port b" : "port a"));
      if (!found) return;
    end
    marker_total -= trace_dropped_at_cut;
    for (int group = 0; group < 3; group++) begin
      $display("trace: %s, %0d events seen, %0d matched up to the last record",
               group == 2 ? "back end" : group == 1 ? "port b" : "port a", seen_size(group), position[group]);
      unmatched += seen_size(group) - position[group];
    end
    $display("trace: %0d event records and %0d drop markers compared with %0d events, %0d events not recorded",
             event_records, ring.size() - 1 - last_start - event_records, trace_events_seen, unmatched);
    check(unmatched == marker_total && unmatched + trace_dropped_at_cut == dropped_register,
          $sformatf("%0d events not recorded, markers count %0d, TRACE_DROPPED %0d (%0d before an SDRAM reset)",
                    unmatched, marker_total, dropped_register, trace_dropped_at_cut));
    check(event_records + marker_total == trace_events_seen,
          $sformatf("%0d event records and %0d dropped, %0d events seen", event_records, marker_total,
                    trace_events_seen));
    if (marker_total > 0 && trace_restarts == 0 && sdram_resets_seen == 0) check_markers(last_start);
    else check(expect_wrapped_markers == 0, "no drop markers to check in a ring kept since power-up");

    // link events, with the engine's loss count that each carries
    foreach (trace_seen[i])
      if (trace_seen[i][63:56] inside {engine_pkg::TRACE_LINK_UP, engine_pkg::TRACE_LINK_DOWN})
        $display("trace: port %s link %s at core clock %0d, %0d link losses", trace_seen[i][53] ? "b" : "a",
                 trace_seen[i][63:56] == engine_pkg::TRACE_LINK_UP ? "up" : "down", trace_seen[i][31:0],
                 trace_seen[i][95:64]);

    // events against the models
    for (int port = 0; port < 2; port++) begin
      // a status posted just before a core restart can be lost with the
      // status queue, and the bridge then fails its command
      if (trace_restarts == 0)
        check(seen_count(port, engine_pkg::TRACE_COMMAND_END) == score.statuses[port],
              $sformatf("port %0d: %0d command-ended events, the scoreboard saw %0d status entries", port,
                        seen_count(port, engine_pkg::TRACE_COMMAND_END), score.statuses[port]));
      else
        check(seen_count(port, engine_pkg::TRACE_COMMAND_END) >= score.statuses[port] &&
              seen_count(port, engine_pkg::TRACE_COMMAND_END) <= score.statuses[port] + score.bridge_failures[port],
              $sformatf("port %0d: %0d command-ended events, the scoreboard saw %0d status entries and %0d commands failed by the bridge",
                        port, seen_count(port, engine_pkg::TRACE_COMMAND_END), score.statuses[port],
                        score.bridge_failures[port]));
      check(seen_count(port, engine_pkg::TRACE_LINK_DOWN) == link_losses[port] - restart_losses[port],
            $sformatf("port %0d: %0d link-down events, the bridge lost its link %0d times, %0d of them in a core restart",
                      port, seen_count(port, engine_pkg::TRACE_LINK_DOWN), link_losses[port], restart_losses[port]));
      if (use_port[port] && host.poisoned + host.bad_status + host.dropped + host.oversized + host.bad_chains +
          host.duplicated + host.overlapped + host.split_reads + host.length_mismatched + host.timed_reads == 0 &&
          link_losses[0] + link_losses[1] == 0 && host.bad_pointer_rate == 0.0)
        check(seen_count(port, engine_pkg::TRACE_READ_DONE) == host.reads[port],
              $sformatf("port %0d: %0d read-done events, the host answered %0d reads", port,
                        seen_count(port, engine_pkg::TRACE_READ_DONE), host.reads[port]));
    end
    if (link_losses[0] + link_losses[1] == 0) begin
      check(seen_count(0, engine_pkg::TRACE_POISONED) + seen_count(1, engine_pkg::TRACE_POISONED) == host.poisoned,
            $sformatf("%0d poisoned-completion events, %0d injected", seen_count(0, engine_pkg::TRACE_POISONED) +
                      seen_count(1, engine_pkg::TRACE_POISONED), host.poisoned));
      check(seen_count(0, engine_pkg::TRACE_UNSUCCESSFUL) + seen_count(1, engine_pkg::TRACE_UNSUCCESSFUL) == host.bad_status,
            $sformatf("%0d unsuccessful-completion events, %0d injected", seen_count(0, engine_pkg::TRACE_UNSUCCESSFUL) +
                      seen_count(1, engine_pkg::TRACE_UNSUCCESSFUL), host.bad_status));
      // An overlapping piece and the new piece that it repeats are both
      // malformed, and so are both halves of a split piece and the piece that
      // starts where a stretched one ends. Completions without data are
      // matched read by read instead (Directed rounds).
      if (host.empties_sent == 0)
        check(seen_count(0, engine_pkg::TRACE_MALFORMED) + seen_count(1, engine_pkg::TRACE_MALFORMED) ==
              host.oversized + host.stretched_next + host.duplicated + 2 * host.overlapped + 2 * host.split_reads +
              host.length_mismatched,
              $sformatf("%0d malformed-completion events, %0d oversized with %0d next pieces inside a block, %0d repeated, %0d overlapping, %0d split pieces and %0d wrong Length fields injected",
                        seen_count(0, engine_pkg::TRACE_MALFORMED) + seen_count(1, engine_pkg::TRACE_MALFORMED),
                        host.oversized, host.stretched_next, host.duplicated, host.overlapped, host.split_reads,
                        host.length_mismatched));
      // reads sent near their timeout are checked read by read instead
      if (host.timed_reads == 0)
        check(seen_count(0, engine_pkg::TRACE_TIMEOUT) + seen_count(1, engine_pkg::TRACE_TIMEOUT) == host.dropped,
            $sformatf("%0d completion-timeout events, %0d completions dropped", seen_count(0, engine_pkg::TRACE_TIMEOUT) +
                      seen_count(1, engine_pkg::TRACE_TIMEOUT), host.dropped));
    end
`endif
  endtask

  // Read the end-of-run counters over USB
  task automatic check_returns_over_usb();
    usb_expect(REG_TAGS_FREE_A, "TAGS_FREE_A", TAG_COUNT);
    usb_expect(REG_TAGS_FREE_B, "TAGS_FREE_B", TAG_COUNT);
    usb_expect(REG_CREDIT_FREE_A, "CREDIT_FREE_A", CREDIT_BEATS);
    usb_expect(REG_CREDIT_FREE_B, "CREDIT_FREE_B", CREDIT_BEATS);
    usb_expect(REG_SLOTS_FREE, "SLOTS_FREE", {8'(BUFFER_SLOTS), 8'(BUFFER_SLOTS)});
    usb_expect(REG_COMMANDS_ACTIVE, "COMMANDS_ACTIVE", 0);
    usb_expect(REG_FRAMES_UNACKED, "FRAMES_UNACKED", 0);
    // a core restart clears the counts
    usb_expect(REG_LINK_LOSS_A, "LINK_LOSS_A", link_losses[0] - losses_before_restart[0]);
    usb_expect(REG_LINK_LOSS_B, "LINK_LOSS_B", link_losses[1] - losses_before_restart[1]);
    if (host.late + host.timed_reads == 0 && link_losses[0] + link_losses[1] == 0) begin
      usb_expect(REG_DROPPED_CPL_A, "DROPPED_CPL_A", 0);
      usb_expect(REG_DROPPED_CPL_B, "DROPPED_CPL_B", 0);
    end else begin
      logic [31:0] dropped [2];
      usb_read(REG_DROPPED_CPL_A, dropped[0]);
      usb_read(REG_DROPPED_CPL_B, dropped[1]);
      $display("usb: DROPPED_CPL_A %0d, DROPPED_CPL_B %0d, with %0d late completions sent", dropped[0], dropped[1],
               host.late);
      check(dropped[0] + dropped[1] <= 32'(host.late + host.completions[0] + host.completions[1]),
            "more dropped completions than completions sent");
    end
    usb_expect(REG_ID, "ID", DESIGN_ID);
    if (sgl_control >= 0) usb_expect(REG_SGL_CONTROL, "SGL_CONTROL", sgl_control_now);
    check_fill_bytes();
    $display("usb: %s", chip.summary());
  endtask

  // Compare FILL_BYTES with the Bit Bucket bytes of the walks that sampled
  // the enable set since the last core restart. When every such walk of the
  // port succeeded the count is exact. Otherwise a failed command may have
  // written any part of its fills, so the count must lie between the bytes
  // of the successful commands and those of all of them.
  task automatic check_fill_bytes();
    logic [31:0] counted [2];
    longint all_bytes [2];
    longint success_bytes [2];
    int failed_walks [2];
    all_bytes = '{0, 0};
    success_bytes = '{0, 0};
    failed_walks = '{0, 0};
    foreach (score.port_of[key])
      if (score.enable_sampled[key] == 1 && score.walk_restarts[key] == core_restarts) begin
        all_bytes[score.port_of[key]] += score.bucket_bytes[key];
        if (score.has_status[key] && score.status_code[key] == SC_SUCCESS)
          success_bytes[score.port_of[key]] += score.bucket_bytes[key];
        else
          failed_walks[score.port_of[key]]++;
      end
    usb_read(REG_FILL_BYTES_A, counted[0]);
    usb_read(REG_FILL_BYTES_B, counted[1]);
    for (int port = 0; port < 2; port++) begin
      if (failed_walks[port] == 0) begin
        check(counted[port] == 32'(all_bytes[port]),
              $sformatf("FILL_BYTES_%s reads %0d, the Bit Buckets of the commands hold %0d bytes", port == 0 ? "A" : "B",
                        counted[port], all_bytes[port]));
      end else begin
        check(all_bytes[port] < 64'h1_0000_0000 && counted[port] >= 32'(success_bytes[port]) &&
              counted[port] <= 32'(all_bytes[port]),
              $sformatf("FILL_BYTES_%s reads %0d, outside %0d to %0d, the Bit Bucket bytes of the successful and of all commands",
                        port == 0 ? "A" : "B", counted[port], success_bytes[port], all_bytes[port]));
      end
      if (all_bytes[port] > 0 || counted[port] > 0)
        $display("usb: FILL_BYTES_%s %0d, Bit Buckets of the commands %0d bytes%s", port == 0 ? "A" : "B", counted[port],
                 all_bytes[port], failed_walks[port] == 0 ? ", exact" :
                 $sformatf(", %0d in successful commands (%0d failed commands with the enable set)",
                           success_bytes[port], failed_walks[port]));
    end
  endtask
