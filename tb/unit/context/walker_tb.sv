// PRP walker unit test

module walker_tb;
  import engine_pkg::*;

  `include "unit_harness.svh"

  parameter int LIST_ENTRIES = 512;
  parameter int COMMANDS = 600;

  localparam int HANG_CYCLES = 200000;

  logic walk_sgl = 1'b0;
  logic [31:0] segment_limit = 32'(SGL_SEGMENT_LIMIT);

  `include "walker_bench.svh"

  prp_sgl_walker #(.LIST_ENTRIES(LIST_ENTRIES)) dut (.*);

  // bad pointer placements
  typedef enum int {
    GOOD,
    BAD_PRP1,
    BAD_PRP2_ENTRY,
    BAD_LIST_POINTER,
    BAD_LIST_ENTRY,
    BAD_CHAIN,
    ABORT_MIDWAY,
    FETCH_ERROR,
    SGL_REJECT
  } case_kind_t;

  logic [63:0] host_list [logic [63:0]];
  extent_t     expected [$];
  extent_t     received [$];
  fetch_t      pending [$];
  int          errors_seen;
  logic [7:0]  error_code_seen;
  logic [4:0]  error_command_seen;
  int          fetches_seen;
  bit          fail_next_fetch;
  bit          fetch_failed;
  logic [31:0] page_counter;
  string       problem;
  bit          trace = $test$plusargs("trace");
  int          serial;

  logic [4:0]  current_command;
  logic [15:0] current_cid;

  // record extents and check their fields
  always @(posedge clock) begin
    if (!reset && extent_valid && extent_ready) begin
      extent_t got;
      got.address     = extent_address;
      got.bytes       = int'(extent_bytes);
      got.unit        = int'(extent_unit);
      got.unit_offset = int'(extent_unit_offset);
      got.unit_last   = extent_unit_last;
      got.fill        = extent_fill;
      received.push_back(got);
      if (extent_command != current_command || extent_cid != current_cid)
        problem = $sformatf("extent for command %0d cid %h, expected %0d %h", extent_command, extent_cid,
                            current_command, current_cid);
    end
    if (!reset && walker_error_valid) begin
      errors_seen++;
      error_code_seen    = walker_error_code;
      error_command_seen = walker_error_command;
    end
  end

  // accept fetches and check their shape
  always @(posedge clock) begin
    if (!reset && fetch_valid && fetch_ready) begin
      fetch_t request;
      request.address = fetch_address;
      request.bytes   = int'(fetch_bytes);
      request.buffer  = fetch_buffer;
      request.serial  = serial;
      fetches_seen++;
      if (fetch_bytes < 8 || fetch_bytes > 512 || fetch_bytes[2:0] != 0)
        problem = $sformatf("fetch of %0d bytes", fetch_bytes);
      if (int'(fetch_address[11:0]) + int'(fetch_bytes) > 4096)
        problem = $sformatf("fetch at %h of %0d bytes crosses a page", fetch_address, fetch_bytes);
      if (fetch_command != current_command)
        problem = $sformatf("fetch for command %0d", fetch_command);
      pending.push_back(request);
      if (trace)
        $display("%t fetch %h %0d bytes buffer %0d", $time, fetch_address, fetch_bytes, fetch_buffer);
    end
    if (trace && descriptor_done_valid)
      $display("%t done buffer %0d error %0d state %0d %0d", $time, descriptor_done_buffer, descriptor_done_error,
               dut.buffer_state[0], dut.buffer_state[1]);
  end

  // randomize the ready inputs, and the Bit Bucket enable that a PRP walk ignores
  always @(negedge clock) begin
    extent_ready      <= ($urandom % 4) != 0;
    fetch_ready       <= ($urandom % 3) != 0;
    bit_bucket_enable <= ($urandom % 2) != 0;
  end

  // answer fetches out of order with random delays
  initial begin
    forever begin
      @(negedge clock);
      if (reset) begin
        pending.delete();
      end else if (pending.size() != 0 && ($urandom % 8) == 0) begin
        int     pick;
        fetch_t request;
        int     beats;
        int     order [$];
        bit     inject_error;
        pick    = $urandom % pending.size();
        request = pending[pick];
        pending.delete(pick);
        beats   = (request.bytes + 15) / 16;
        inject_error = fail_next_fetch && request.serial == serial;
        if (inject_error)
          fail_next_fetch = 1'b0;
        order.delete();
        for (int beat = 0; beat < beats; beat++)
          order.push_back(beat);
        order.shuffle();
        if (!inject_error) begin
          foreach (order[position]) begin
            automatic int beat = order[position];
            descriptor_write_valid  = 1'b1;
            descriptor_write_buffer = request.buffer;
            descriptor_write_beat   = 5'(beat);
            descriptor_write_enable = 4'b0000;
            descriptor_write_data   = {4{32'hDEAD_BEEF}};
            for (int half = 0; half < 2; half++) begin
              automatic logic [63:0] location = request.address + 64'(beat * 16 + half * 8);
              if (beat * 16 + half * 8 < request.bytes) begin
                descriptor_write_enable[half*2 +: 2] = 2'b11;
                if (host_list.exists(location >> 3))
                  descriptor_write_data[half*64 +: 64] = host_list[location >> 3];
                else
                  problem = $sformatf("fetch reads %h outside the list", location);
              end
            end
            @(negedge clock);
            descriptor_write_valid = 1'b0;
            repeat ($urandom % 3) @(negedge clock);
          end
        end else begin
          fetch_failed = 1'b1;
        end
        descriptor_done_valid  = 1'b1;
        descriptor_done_buffer = request.buffer;
        descriptor_done_error  = inject_error;
        @(negedge clock);
        descriptor_done_valid  = 1'b0;
        descriptor_done_error  = 1'b0;
      end
    end
  end

  function automatic logic [63:0] new_page();
    page_counter++;
    if (($urandom % 2) == 0)
      return {20'h0, page_counter, 12'h000};
    return {20'($urandom), page_counter, 12'h000};
  endfunction

  function automatic logic [11:0] low_garbage();
    logic [11:0] value;
    do value = 12'($urandom); while (value == 0);
    return value;
  endfunction

  // Build host memory for a command and the extents that the PRP rules give,
  // stopping before the first entry that cannot be used.
  task automatic build_command(input int units, input int offset, inout case_kind_t kind,
                               output logic [63:0] pointer1, output logic [63:0] pointer2);
    logic [63:0] entry_address [$];
    int          entries;
    int          first_unusable;
    int          list_pages;
    logic [63:0] page;
    int          remaining;
    int          next_entry;
    logic [63:0] chain_location [$];
    int          chain_first_entry [$];
    logic [63:0] entry_location [int];

    entries = offset != 0 ? units + 1 : units;
    for (int entry = 0; entry < entries; entry++)
      entry_address.push_back(new_page());
    entry_address[0] += 64'(offset);
    pointer1 = entry_address[0];
    pointer2 = {$urandom, $urandom};
    first_unusable = entries;

    if (entries == 2) begin
      pointer2 = entry_address[1];
    end else if (entries > 2) begin
      page       = new_page();
      pointer2   = page;
      remaining  = entries - 1;
      next_entry = 1;
      forever begin
        if (remaining <= LIST_ENTRIES) begin
          for (int slot = 0; slot < remaining; slot++) begin
            host_list[(page >> 3) + 64'(slot)] = entry_address[next_entry + slot];
            entry_location[next_entry + slot] = (page >> 3) + 64'(slot);
          end
          break;
        end
        for (int slot = 0; slot < LIST_ENTRIES - 1; slot++) begin
          host_list[(page >> 3) + 64'(slot)] = entry_address[next_entry + slot];
          entry_location[next_entry + slot] = (page >> 3) + 64'(slot);
        end
        next_entry += LIST_ENTRIES - 1;
        remaining  -= LIST_ENTRIES - 1;
        chain_location.push_back((page >> 3) + 64'(LIST_ENTRIES - 1));
        chain_first_entry.push_back(next_entry);
        page = new_page();
        host_list[chain_location[$]] = page;
      end
    end

    // place the bad pointer where the shape allows it
    if (kind == BAD_PRP2_ENTRY && entries != 2) kind = BAD_PRP1;
    if (kind == BAD_LIST_POINTER && entries <= 2) kind = BAD_PRP1;
    if (kind == BAD_LIST_ENTRY && entries <= 2) kind = BAD_PRP1;
    if (kind == BAD_CHAIN && chain_location.size() == 0) kind = entries > 2 ? BAD_LIST_ENTRY : BAD_PRP1;
    if (kind == FETCH_ERROR && entries <= 2) kind = GOOD;
    case (kind)
      BAD_PRP1: begin
        pointer1[1:0] = 2'(1 + $urandom % 3);
        first_unusable = 0;
      end
      BAD_PRP2_ENTRY: begin
        pointer2[11:0] = low_garbage();
        first_unusable = 1;
      end
      BAD_LIST_POINTER: begin
        pointer2[11:0] = low_garbage();
        first_unusable = 1;
      end
      BAD_LIST_ENTRY: begin
        int victim = 1 + $urandom % (entries - 1);
        host_list[entry_location[victim]][11:0] = low_garbage();
        first_unusable = victim;
      end
      BAD_CHAIN: begin
        int victim = $urandom % chain_location.size();
        host_list[chain_location[victim]][11:0] = low_garbage();
        first_unusable = chain_first_entry[victim];
      end
      default: ;
    endcase

    // expected extents, byte by byte from the entry mapping
    expected.delete();
    begin
      int position = 0;
      while (position < units * 4096) begin
        int      entry       = (offset + position) / 4096;
        int      page_offset = (offset + position) % 4096;
        int      unit        = position / 4096;
        int      unit_offset = position % 4096;
        int      length      = 4096 - page_offset;
        extent_t item;
        if (4096 - unit_offset < length)
          length = 4096 - unit_offset;
        if (entry >= first_unusable)
          break;
        item.address     = {entry_address[entry][63:12], 12'h000} + 64'(page_offset);
        item.bytes       = length;
        item.unit        = unit;
        item.unit_offset = unit_offset;
        item.unit_last   = unit == units - 1;
        item.fill        = 1'b0;
        expected.push_back(item);
        position += length;
      end
    end
  endtask

  // run one command and judge it
  task automatic run_command(input int index, input int units, input int offset, input case_kind_t requested);
    logic [63:0] pointer1;
    logic [63:0] pointer2;
    case_kind_t  kind;
    int          waited;
    int          abort_after;
    bit          ok;
    bit          aborted;

    kind = requested;
    serial++;
    build_command(units, offset, kind, pointer1, pointer2);
    if (kind == SGL_REJECT)
      pointer2[63:60] = 4'(4 + $urandom % 12);
    received.delete();
    errors_seen     = 0;
    fetches_seen    = 0;
    fetch_failed    = 1'b0;
    problem         = "";
    current_command = 5'($urandom);
    current_cid     = 16'($urandom);
    fail_next_fetch = kind == FETCH_ERROR;
    abort_after     = kind == ABORT_MIDWAY ? $urandom % (expected.size() + 1) : -1;
    aborted         = 1'b0;

    // present the walk
    @(negedge clock);
    walk_valid    = 1'b1;
    walk_command  = current_command;
    walk_cid      = current_cid;
    walk_pointer1 = pointer1;
    walk_pointer2 = pointer2;
    walk_units    = 11'(units);
    walk_sgl      = kind == SGL_REJECT;
    do @(posedge clock); while (!walk_ready);
    @(negedge clock);
    walk_valid = 1'b0;

    // wait for the end of the walk
    waited = 0;
    forever begin
      @(negedge clock);
      waited++;
      if (kind == ABORT_MIDWAY && !aborted && received.size() >= abort_after) begin
        command_abort_valid = 1'b1;
        command_abort_slot  = current_command;
        @(negedge clock);
        command_abort_valid = 1'b0;
        aborted = 1'b1;
      end
      if (kind == FETCH_ERROR && fetch_failed && !aborted) begin
        repeat (200) @(negedge clock);
        if (walk_ready)
          problem = "walker went idle after a failed fetch without an abort";
        pulse_abort(current_command);
        aborted = 1'b1;
      end
      if (errors_seen != 0 || (walk_ready && !extent_valid && (kind != FETCH_ERROR || aborted)))
        break;
      if (waited > HANG_CYCLES)
        break;
    end
    repeat (20) @(negedge clock);

    ok = problem == "";
    if (waited > HANG_CYCLES) begin
      ok = 1'b0;
      problem = $sformatf("walk hung, %0d of %0d extents, walker state %0d, buffers %0d %0d, %0d fetches pending",
                          received.size(), expected.size(), dut.state, dut.buffer_state[0], dut.buffer_state[1],
                          pending.size());
    end else if (kind inside {BAD_PRP1, BAD_PRP2_ENTRY, BAD_LIST_POINTER, BAD_LIST_ENTRY, BAD_CHAIN}) begin
      if (errors_seen != 1 || error_code_seen != SC_PRP_OFFSET || error_command_seen != current_command) begin
        ok = 1'b0;
        problem = $sformatf("expected one error 0x13, saw %0d code %h", errors_seen, error_code_seen);
      end else if (kind == BAD_PRP1 && fetches_seen != 0) begin
        ok = 1'b0;
        problem = $sformatf("bad PRP1, yet %0d list fetches were sent", fetches_seen);
      end
      pulse_abort(current_command);
    end else if (kind == SGL_REJECT) begin
      if (errors_seen != 1 || error_code_seen != SC_SGL_TYPE || received.size() != 0 || fetches_seen != 0) begin
        ok = 1'b0;
        problem = $sformatf("SGL walk gave %0d errors code %h", errors_seen, error_code_seen);
      end
      expected.delete();
    end else if (errors_seen != 0) begin
      ok = 1'b0;
      problem = $sformatf("unexpected error %h", error_code_seen);
    end

    // compare the extent stream
    if (ok) begin
      bit prefix_only = kind != GOOD;
      if (received.size() > expected.size() || (!prefix_only && received.size() != expected.size())) begin
        ok = 1'b0;
        problem = $sformatf("%0d extents, expected %0d", received.size(), expected.size());
      end else begin
        foreach (received[position])
          if (ok && !same_extent(received[position], expected[position])) begin
            ok = 1'b0;
            problem = $sformatf("extent %0d is %h+%0d unit %0d.%0d last %0d, expected %h+%0d unit %0d.%0d last %0d",
                                position, received[position].address, received[position].bytes,
                                received[position].unit, received[position].unit_offset, received[position].unit_last,
                                expected[position].address, expected[position].bytes,
                                expected[position].unit, expected[position].unit_offset, expected[position].unit_last);
          end
      end
    end

    kind_count[kind]++;
    tally(ok, "", $sformatf("FAIL command %0d: %s, units %0d offset %0d: %s", index, kind.name(), units, offset, problem));
    if (index % 100 == 0 || !ok)
      $display("command %0d: %s units %0d offset %0d, %0d extents, %0d fetches", index, kind.name(), units, offset,
               received.size(), fetches_seen);
    if (waited > HANG_CYCLES)
      restart();
  endtask

  // Draw sizes near the ends of the range and of one or two list pages.
  function automatic int random_units();
    int units;
    case ($urandom % 7)
      0:       units = 1 + $urandom % 3;
      1:       units = MAX_UNITS - $urandom % 3;
      2:       units = (LIST_ENTRIES - 1) * (1 + $urandom % 2) - 1 + $urandom % 4;
      3:       units = 1 + $urandom % MAX_UNITS;
      default: units = 1 + $urandom % 256;
    endcase
    return units > MAX_UNITS ? 1 + $urandom % MAX_UNITS : units;
  endfunction

  function automatic int random_offset();
    case ($urandom % 4)
      0:       return 0;
      1:       return ($urandom % 2) != 0 ? 4 : 4092;
      default: return 4 * ($urandom % 1024);
    endcase
  endfunction

  int seed = 1;
  int kind_count [case_kind_t];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    page_counter = 32'h100;
    $display("walker test, %0d list entries per page, seed %0d", LIST_ENTRIES, seed);
    repeat (5) @(negedge clock);
    reset = 1'b0;

    // directed shapes
    run_command(0, 1, 0, GOOD);
    run_command(1, 1, 4, GOOD);
    run_command(2, 1, 4092, GOOD);
    run_command(3, 2, 0, GOOD);
    run_command(4, 2, 512, GOOD);
    run_command(5, 3, 0, GOOD);
    run_command(6, 256, 0, GOOD);
    run_command(7, 256, 2048, GOOD);
    run_command(8, 1, 0, BAD_PRP1);
    run_command(9, 2, 0, BAD_PRP2_ENTRY);
    run_command(10, 1, 8, BAD_PRP2_ENTRY);
    run_command(11, 5, 0, BAD_LIST_POINTER);
    run_command(12, 40, 100, BAD_LIST_ENTRY);
    run_command(13, 200, 0, BAD_CHAIN);
    run_command(14, 100, 0, ABORT_MIDWAY);
    run_command(15, 100, 12, FETCH_ERROR);
    run_command(16, 4, 0, SGL_REJECT);
    run_command(17, MAX_UNITS, 0, GOOD);
    run_command(18, MAX_UNITS, 2048, GOOD);
    run_command(19, MAX_UNITS, 4, BAD_CHAIN);
    run_command(20, 2 * LIST_ENTRIES - 2, 8, BAD_CHAIN);

    // random shapes
    for (int index = 21; index < COMMANDS; index++) begin
      case_kind_t kind;
      case ($urandom % 10)
        0:       kind = BAD_PRP1;
        1:       kind = case_kind_t'(BAD_PRP2_ENTRY + $urandom % 4);
        2:       kind = ABORT_MIDWAY;
        3:       kind = FETCH_ERROR;
        default: kind = GOOD;
      endcase
      run_command(index, random_units(), random_offset(), kind);
    end

    // a bad PRP1 with a list pointer behind it
    for (int shape = 0; shape < 8; shape++)
      run_command(COMMANDS + shape, 2 + shape % 4, shape < 4 ? 256 : 4, BAD_PRP1);

    foreach (kind_count[kind])
      $display("%s: %0d commands", kind.name(), kind_count[kind]);
    finish_test();
  end

endmodule
