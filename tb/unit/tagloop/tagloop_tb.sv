// Tag loop unit testbench

module tagloop_tb;
  import engine_pkg::*;

  `include "unit_harness.svh"

  parameter int TIMEOUT = 1600;

  localparam logic [15:0] REQUESTER = 16'h0100;
  localparam int TICK = (TIMEOUT + 15) / 16;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #10 clock = !clock;

  // extents and fetches
  logic         extent_valid;
  logic         extent_ready;
  logic [4:0]   extent_command;
  logic [15:0]  extent_cid;
  logic [63:0]  extent_address;
  logic [12:0]  extent_bytes;
  logic [9:0]   extent_unit;
  logic [11:0]  extent_unit_offset;
  logic         extent_unit_last;
  logic         extent_fill;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [4:0]   fetch_command;
  logic [63:0]  fetch_address;
  logic [9:0]   fetch_bytes;
  logic         fetch_buffer;

  // between the two units
  logic         slot_available;
  logic [2:0]   slot_allocate_index;
  logic         slot_allocate;
  logic [4:0]   slot_allocate_command;
  logic [15:0]  slot_allocate_cid;
  logic [9:0]   slot_allocate_unit;
  logic         slot_allocate_last;
  logic [4:0]   lookup_index;
  logic [12:0]  lookup_byte_count;
  logic [6:0]   lookup_lower_end;
  tag_entry_t   lookup_entry;
  tag_state_t   lookup_header_state;
  logic         lookup_range_fault;
  logic         lookup_start_inside;
  logic [4:0]   arrival_index;
  logic [5:0]   arrival_gap;
  logic         tag_update_valid;
  logic [4:0]   tag_update_index;
  logic [9:0]   tag_update_remaining;
  logic         tag_update_error;
  logic         fill_valid;
  logic         fill_ready;
  logic [4:0]   fill_command;
  logic [2:0]   fill_slot;
  logic [9:0]   fill_offset;
  logic [10:0]  fill_dwords;
  logic [31:0]  fill_bytes;

  // errors and abort
  logic         issuer_error_valid;
  logic [4:0]   issuer_error_command;
  logic [7:0]   issuer_error_code;
  logic         reorder_error_valid;
  logic [4:0]   reorder_error_command;
  logic [7:0]   reorder_error_code;
  logic [31:0]  command_busy;
  logic         command_abort_valid = 1'b0;
  logic [4:0]   command_abort_slot = '0;

  // requests and completions
  logic         mrd_valid;
  logic         mrd_ready = 1'b0;
  logic [127:0] mrd_data;
  logic [1:0]   mrd_last_dwords;
  logic         cpl_valid = 1'b0;
  logic         cpl_ready;
  logic [127:0] cpl_data = '0;
  logic         cpl_sop = 1'b0;
  logic         cpl_eop = 1'b0;
  logic [1:0]   cpl_last_dwords = '0;
  logic [5:0]   cpl_payload_dwords = '0;
  logic         rx_link_up = 1'b0;
  logic         retrain_request;

  // walker buffers
  logic         descriptor_write_valid;
  logic         descriptor_write_buffer;
  logic [4:0]   descriptor_write_beat;
  logic [127:0] descriptor_write_data;
  logic [3:0]   descriptor_write_enable;
  logic         descriptor_done_valid;
  logic         descriptor_done_buffer;
  logic         descriptor_done_error;

  // drain side
  logic         unit_valid;
  logic         unit_ready = 1'b0;
  logic [2:0]   unit_slot;
  logic [4:0]   unit_command;
  logic [15:0]  unit_cid;
  logic [9:0]   unit_index;
  logic         unit_last;
  logic         buffer_read_enable = 1'b0;
  logic [2:0]   buffer_read_slot = '0;
  logic [7:0]   buffer_read_beat = '0;
  logic [127:0] buffer_read_data;
  logic         slot_release_valid = 1'b0;
  logic [2:0]   slot_release_index = '0;
  trace_event_t completion_event;
  trace_event_t timeout_event;

  read_issuer issuer (
    .clock, .reset,
    .requester_id (REQUESTER),
    .mrrs (32'd512),
    .completion_timeout (32'(TIMEOUT)),
    .retrain_command (1'b0),
    .extent_valid, .extent_ready, .extent_command, .extent_cid, .extent_address, .extent_bytes,
    .extent_unit, .extent_unit_offset, .extent_unit_last, .extent_fill,
    .fetch_valid, .fetch_ready, .fetch_command, .fetch_address, .fetch_bytes, .fetch_buffer,
    .fill_valid, .fill_ready, .fill_command, .fill_slot, .fill_offset, .fill_dwords,
    .slot_available, .slot_allocate_index,
    .slot_allocate, .slot_allocate_command, .slot_allocate_cid, .slot_allocate_unit, .slot_allocate_last,
    .lookup_index, .lookup_byte_count, .lookup_lower_end, .lookup_entry, .lookup_header_state, .lookup_range_fault,
    .lookup_start_inside, .arrival_index, .arrival_gap,
    .tag_update_valid, .tag_update_index, .tag_update_remaining, .tag_update_error,
    .issuer_error_valid, .issuer_error_command, .issuer_error_code,
    .command_busy,
    .command_abort_valid, .command_abort_slot,
    .mrd_valid, .mrd_ready, .mrd_data, .mrd_last_dwords,
    .rx_link_up, .retrain_request,
    .trace_timeout (timeout_event),
    .tags_free (), .credit_free ()
  );

  completion_reorder reorder (
    .clock, .reset,
    .requester_id (REQUESTER),
    .cpl_valid, .cpl_ready, .cpl_data, .cpl_sop, .cpl_eop, .cpl_last_dwords, .cpl_payload_dwords,
    .lookup_index, .lookup_byte_count, .lookup_lower_end, .lookup_entry, .lookup_header_state, .lookup_range_fault,
    .lookup_start_inside, .arrival_index, .arrival_gap,
    .tag_update_valid, .tag_update_index, .tag_update_remaining, .tag_update_error,
    .slot_available, .slot_allocate_index,
    .slot_allocate, .slot_allocate_command, .slot_allocate_cid, .slot_allocate_unit, .slot_allocate_last,
    .fill_valid, .fill_ready, .fill_command, .fill_slot, .fill_offset, .fill_dwords,
    .descriptor_write_valid, .descriptor_write_buffer, .descriptor_write_beat, .descriptor_write_data,
    .descriptor_write_enable,
    .descriptor_done_valid, .descriptor_done_buffer, .descriptor_done_error,
    .reorder_error_valid, .reorder_error_command, .reorder_error_code,
    .command_abort_valid, .command_abort_slot,
    .unit_valid, .unit_ready, .unit_slot, .unit_command, .unit_cid, .unit_index, .unit_last,
    .buffer_read_enable, .buffer_read_slot, .buffer_read_beat, .buffer_read_data,
    .slot_release_valid, .slot_release_index,
    .trace_completion (completion_event),
    .slots_free (), .completions_dropped (), .fill_bytes
  );

  // results
  string test_name;

  function automatic void expect_that(input bit condition, input string message);
    tally(condition, "", $sformatf("FAIL %s: %s (time %0t)", test_name, message, $time));
  endfunction

  // Host memory holds a fixed pattern, so that a byte shifted by any
  // doubleword or placed in another read's range shows up.
  function automatic logic [7:0] host_byte(input logic [63:0] address);
    logic [63:0] mixed;
    mixed = (address ^ (address >> 29)) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[47:40];
  endfunction

  // Worst-case receive beats of a read, from the specification's rule
  function automatic int reservation(input logic [63:0] address, input int length);
    int credit = 0;
    longint position = longint'(address);
    longint finish = longint'(address) + length;
    while (position < finish) begin
      longint block_end = (position / 64 + 1) * 64;
      int piece = int'((block_end < finish ? block_end : finish) - position);
      credit += 1 + (piece + 15) / 16;
      position += piece;
    end
    return credit;
  endfunction

  // ---------------------------------------------------------------------------
  // command model

  typedef struct {
    logic [63:0] address;
    int          bytes;
    int          unit;
    int          unit_offset;
    bit          unit_last;
    bit          fill;
  } extent_t;

  typedef struct {
    bit   active;
    bit   failed;
    bit   aborted;
    logic [7:0] code;
    int   units;
    int   units_drained;
    int   next_unit;
    logic [15:0] cid;
  } command_t;

  command_t  commands [32];
  bit        walker_enabled = 1'b1;
  int        withdraw_slots [$];
  extent_t   unit_extents [32][$];
  extent_t   fill_expected [32][$];
  extent_t   extent_queue [$];
  int        extent_queue_command [$];

  // descriptor fetches
  typedef struct {
    int          command;
    logic [63:0] address;
    int          bytes;
    bit          buffer;
  } fetch_t;

  fetch_t fetch_queue [$];
  fetch_t fetch_open [2];
  bit     fetch_pending [2];
  int     fetches_done;
  int     fetches_failed;
  logic [127:0] walker_buffer [2][32];

  function automatic logic [7:0] expected_unit_byte(input int command, input int unit, input int offset);
    foreach (unit_extents[command][i]) begin
      extent_t extent = unit_extents[command][i];
      if (extent.unit == unit && offset >= extent.unit_offset && offset < extent.unit_offset + extent.bytes)
        return extent.fill ? 8'h00 : host_byte(extent.address + 64'(offset - extent.unit_offset));
    end
    return 8'hXX;
  endfunction

  function automatic void add_extent(input int command, input extent_t extent);
    if (extent.fill)
      fill_expected[command].push_back(extent);
    unit_extents[command].push_back(extent);
    extent_queue.push_back(extent);
    extent_queue_command.push_back(command);
  endfunction

  // Start a command whose units are cut into extents of random doubleword
  // lengths at random doubleword addresses, as a walker of PRP entries or
  // SGL data blocks would hand them over. Some extents are fill pieces of
  // Bit Buckets, and some units are one whole fill piece.
  int fill_percent = 0;

  task automatic start_random_command(input int command, input int units, input bit high_address);
    commands[command] = '{active: 1, failed: 0, aborted: 0, code: 0, units: units, units_drained: 0, next_unit: 0,
                          cid: 16'($urandom)};
    unit_extents[command].delete();
    fill_expected[command].delete();
    for (int unit = 0; unit < units; unit++) begin
      int offset = 0;
      bit whole_fill = $urandom_range(0, 99) < fill_percent / 4;
      while (offset < 4096) begin
        extent_t extent;
        int bytes = 4 * (1 + $urandom_range(0, 1023));
        if ($urandom_range(0, 3) == 0 || whole_fill)
          bytes = 4096 - offset;
        if (bytes > 4096 - offset)
          bytes = 4096 - offset;
        extent.fill        = whole_fill || $urandom_range(0, 99) < fill_percent;
        extent.address     = {high_address ? 32'($urandom_range(1, 15)) : 32'h0, $urandom} & ~64'h3;
        extent.bytes       = bytes;
        extent.unit        = unit;
        extent.unit_offset = offset;
        extent.unit_last   = unit == units - 1;
        add_extent(command, extent);
        offset += bytes;
      end
    end
  endtask

  // A PRP command: PRP1 at a doubleword offset, every later entry page aligned.
  task automatic start_prp_command(input int command, input int units, input logic [63:0] prp1);
    int offset = int'(prp1[11:0]);
    logic [63:0] page = {prp1[63:12], 12'h000};
    extent_t extent;
    commands[command] = '{active: 1, failed: 0, aborted: 0, code: 0, units: units, units_drained: 0, next_unit: 0,
                          cid: 16'(command + 16'h100)};
    unit_extents[command].delete();
    for (int unit = 0; unit < units; unit++) begin
      if (unit != 0) begin
        page += 64'h1000 + 64'(($urandom_range(0, 7)) << 12);
        if (offset != 0) begin
          extent = '{address: page, bytes: offset, unit: unit - 1, unit_offset: 4096 - offset, unit_last: 0, fill: 0};
          add_extent(command, extent);
        end
      end
      extent = '{address: page + 64'(offset), bytes: 4096 - offset, unit: unit, unit_offset: 0,
                 unit_last: unit == units - 1, fill: 0};
      add_extent(command, extent);
    end
    if (offset != 0) begin
      page += 64'h1000 + 64'(($urandom_range(0, 7)) << 12);
      extent = '{address: page, bytes: offset, unit: units - 1, unit_offset: 4096 - offset, unit_last: 1, fill: 0};
      add_extent(command, extent);
    end
  endtask

  // walker side: extents and fetches, gated in the abort clock as the walker does
  logic extent_gate;
  logic fetch_gate;
  assign extent_gate = extent_queue.size() != 0 && !(command_abort_valid && command_abort_slot == 5'(extent_queue_command[0]));
  assign fetch_gate  = fetch_queue.size() != 0 && !(command_abort_valid && command_abort_slot == 5'(fetch_queue[0].command));

  always_comb begin
    extent_valid       = 1'b0;
    extent_command     = '0;
    extent_cid         = '0;
    extent_address     = '0;
    extent_bytes       = '0;
    extent_unit        = '0;
    extent_unit_offset = '0;
    extent_unit_last   = 1'b0;
    extent_fill        = 1'b0;
    if (extent_queue.size() != 0) begin
      extent_valid       = extent_gate && walker_enabled;
      extent_command     = 5'(extent_queue_command[0]);
      extent_cid         = commands[extent_queue_command[0]].cid;
      extent_address     = extent_queue[0].address;
      extent_bytes       = 13'(extent_queue[0].bytes);
      extent_unit        = 10'(extent_queue[0].unit);
      extent_unit_offset = 12'(extent_queue[0].unit_offset);
      extent_unit_last   = extent_queue[0].unit_last;
      extent_fill        = extent_queue[0].fill;
      if (extent_queue[0].fill)
        extent_address = ~extent_queue[0].address;
    end
    fetch_valid   = 1'b0;
    fetch_command = '0;
    fetch_address = '0;
    fetch_bytes   = '0;
    fetch_buffer  = 1'b0;
    if (fetch_queue.size() != 0) begin
      fetch_valid   = fetch_gate;
      fetch_command = 5'(fetch_queue[0].command);
      fetch_address = fetch_queue[0].address;
      fetch_bytes   = 10'(fetch_queue[0].bytes);
      fetch_buffer  = fetch_queue[0].buffer;
    end
  end

  // Queues change one time unit after the edge, so the units sample them first.
  always @(posedge clock) begin
    bit take_extent;
    bit take_fetch;
    take_extent = extent_valid && extent_ready;
    take_fetch  = fetch_valid && fetch_ready;
    #1;
    if (take_extent) begin
      void'(extent_queue.pop_front());
      void'(extent_queue_command.pop_front());
    end
    if (take_fetch) begin
      automatic fetch_t fetch = fetch_queue.pop_front();
      expect_that(!fetch_pending[fetch.buffer], "fetch into a buffer still being fetched");
      fetch_open[fetch.buffer]    = fetch;
      fetch_pending[fetch.buffer] = 1;
    end

    // walker buffers and dones
    if (descriptor_write_valid)
      for (int lane = 0; lane < 4; lane++)
        if (descriptor_write_enable[lane])
          walker_buffer[descriptor_write_buffer][descriptor_write_beat][32*lane +: 32]
            = descriptor_write_data[32*lane +: 32];
    if (descriptor_done_valid) begin
      automatic fetch_t fetch = fetch_open[descriptor_done_buffer];
      expect_that(fetch_pending[descriptor_done_buffer], "descriptor done for a buffer with no fetch");
      fetch_pending[descriptor_done_buffer] = 0;
      if (descriptor_done_error) begin
        fetches_failed++;
      end else begin
        automatic bit good = 1;
        for (int b = 0; b < fetch.bytes; b++)
          if (walker_buffer[fetch.buffer][b / 16][8 * (b % 16) +: 8] != host_byte(fetch.address + 64'(b)))
            good = 0;
        expect_that(good, $sformatf("descriptor data of fetch at %h", fetch.address));
        fetches_done++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // context model: first error per command, then one abort

  logic [4:0] abort_queue [$];

  always @(posedge clock) begin
    command_abort_valid <= 1'b0;
    if (issuer_error_valid) begin
      expect_that(issuer_error_code == SC_TRANSPORT, "issuer error code");
      note_error(int'(issuer_error_command), issuer_error_code);
    end
    if (reorder_error_valid) begin
      expect_that(reorder_error_code == SC_DATA_TRANSFER, "reorder error code");
      note_error(int'(reorder_error_command), reorder_error_code);
    end
    if (abort_queue.size() != 0) begin
      command_abort_valid <= 1'b1;
      command_abort_slot  <= abort_queue.pop_front();
    end
  end

  function automatic void note_error(input int command, input logic [7:0] code);
    if (commands[command].active && !commands[command].failed) begin
      commands[command].failed = 1;
      commands[command].code   = code;
      abort_queue.push_back(5'(command));
    end
  endfunction

  // The walker drops the rest of an aborted command.
  always @(posedge clock) begin
    bit aborted;
    aborted = command_abort_valid;
    if (aborted)
      commands[command_abort_slot].aborted = 1;
    #1;
    if (aborted) begin
      for (int i = extent_queue.size() - 1; i >= 0; i--)
        if (extent_queue_command[i] == int'(command_abort_slot)) begin
          extent_queue.delete(i);
          extent_queue_command.delete(i);
        end
      for (int i = fetch_queue.size() - 1; i >= 0; i--)
        if (fetch_queue[i].command == int'(command_abort_slot))
          fetch_queue.delete(i);
    end
  end

  // ---------------------------------------------------------------------------
  // drain model: takes units, reads and checks each one, releases its slot

  typedef struct {
    int slot;
    int command;
    int unit;
  } queued_t;

  queued_t drain_queue [$];
  int      units_checked;
  bit      draining = 0;
  int      unit_ready_percent = 90;

  always @(posedge clock) begin
    if (unit_valid && unit_ready) begin
      automatic queued_t queued = '{slot: int'(unit_slot), command: int'(unit_command), unit: int'(unit_index)};
      automatic command_t command = commands[unit_command];
      expect_that(command.active, "unit of an inactive command");
      // A hand-off that completes in the abort clock is allowed, and the drain
      // withdraws that unit with the command's other queued units.
      expect_that(!command.aborted || (command_abort_valid && command_abort_slot == unit_command),
                  $sformatf("unit %0d of command %0d handed after its abort", unit_index, unit_command));
      expect_that(int'(unit_index) == command.next_unit, $sformatf("command %0d unit %0d handed, expected %0d",
                  unit_command, unit_index, command.next_unit));
      expect_that(unit_cid == command.cid, "unit identifier");
      expect_that(unit_last == (int'(unit_index) == command.units - 1), "last unit flag");
      commands[unit_command].next_unit = int'(unit_index) + 1;
      drain_queue.push_back(queued);
    end
    unit_ready <= $urandom_range(0, 99) < unit_ready_percent;
  end

  // withdraw the queued units of an aborted command
  always @(posedge clock) begin
    if (command_abort_valid)
      for (int i = drain_queue.size() - 1; i >= 1; i--)
        if (drain_queue[i].command == int'(command_abort_slot))
          withdraw_slots.push_back(drain_queue[i].slot);
    if (command_abort_valid)
      for (int i = drain_queue.size() - 1; i >= 1; i--)
        if (drain_queue[i].command == int'(command_abort_slot))
          drain_queue.delete(i);
  end

  initial begin
    forever begin
      clocks(1);
      if (withdraw_slots.size() != 0) begin
        slot_release_valid <= 1'b1;
        slot_release_index <= 3'(withdraw_slots.pop_front());
        clocks(1);
        slot_release_valid <= 1'b0;
      end else if (drain_queue.size() != 0) begin
        automatic queued_t queued = drain_queue[0];
        automatic bit good = 1;
        logic [127:0] row [256];
        draining = 1;
        for (int beat = 0; beat <= 256; beat++) begin
          buffer_read_enable <= beat < 256;
          buffer_read_slot   <= 3'(queued.slot);
          buffer_read_beat   <= 8'(beat);
          clocks(1);
          if (beat >= 1)
            row[beat - 1] = buffer_read_data;
        end
        buffer_read_enable <= 1'b0;
        for (int b = 0; b < 4096; b++)
          if (row[b / 16][8 * (b % 16) +: 8] !== expected_unit_byte(queued.command, queued.unit, b)) begin
            if (good)
              $display("  unit %0d of command %0d differs at byte %0d: %h, expected %h", queued.unit,
                       queued.command, b, row[b / 16][8 * (b % 16) +: 8],
                       expected_unit_byte(queued.command, queued.unit, b));
            good = 0;
          end
        expect_that(good, $sformatf("unit %0d of command %0d byte for byte", queued.unit, queued.command));
        units_checked++;
        commands[queued.command].units_drained++;
        void'(drain_queue.pop_front());
        slot_release_valid <= 1'b1;
        slot_release_index <= 3'(queued.slot);
        clocks(1);
        slot_release_valid <= 1'b0;
        draining = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // write port: every doubleword of a unit handed off must have been written
  // exactly once since its slot was allocated, fill rows write zeros and never
  // share a row with completion lanes, and each fill piece follows its slot

  typedef enum int {
    SEEN_FREE,
    SEEN_FILLING,
    SEEN_ABORTED,
    SEEN_QUEUED
  } slot_seen_t;

  slot_seen_t  slot_seen [8];
  int          slot_owner [8];
  int          slot_unit [8];
  int          dword_writes [8][1024];
  longint      fill_bytes_written;
  logic [31:0] fill_bytes_base;
  int          fill_pieces_seen;
  int          fill_rows_seen;
  int          units_write_checked;
  longint      last_fill_row_clock [8];

  // Say whether a doubleword of a command's unit belongs to a fill piece.
  function automatic bit fill_dword(input int command, input int unit, input int offset);
    foreach (unit_extents[command][i]) begin
      extent_t extent = unit_extents[command][i];
      if (extent.unit == unit && offset >= extent.unit_offset && offset < extent.unit_offset + extent.bytes)
        return extent.fill;
    end
    return 0;
  endfunction

  always @(posedge clock) begin
    if (reset) begin
      foreach (slot_seen[slot]) begin
        slot_seen[slot]           = SEEN_FREE;
        last_fill_row_clock[slot] = -1;
      end
      fill_bytes_written = 0;
      fill_bytes_base    = fill_bytes;
    end else begin
      logic [3:0]   lanes;
      logic [10:0]  address;
      logic [127:0] data;
      lanes   = reorder.buffer.write_enable;
      address = reorder.buffer.write_address;
      data    = reorder.buffer.write_data;

      // slot allocation starts a fresh record
      if (slot_allocate) begin
        automatic int slot = int'(slot_allocate_index);
        expect_that(slot_seen[slot] != SEEN_QUEUED, $sformatf("slot %0d allocated to command %0d unit %0d while queued for the drain",
                    slot, slot_allocate_command, slot_allocate_unit));
        slot_seen[slot]  = SEEN_FILLING;
        slot_owner[slot] = int'(slot_allocate_command);
        slot_unit[slot]  = int'(slot_allocate_unit);
        for (int dword = 0; dword < 1024; dword++)
          dword_writes[slot][dword] = 0;
      end

      // rows written
      if (lanes != 4'b0000) begin
        automatic int slot = int'(address[10:8]);
        automatic int row = int'(address[7:0]);
        automatic int fill_lanes = 0;
        automatic int data_lanes = 0;
        expect_that(slot_seen[slot] == SEEN_FILLING || slot_seen[slot] == SEEN_ABORTED,
                    $sformatf("row %0d of slot %0d written while the slot is %s", row, slot, slot_seen[slot].name()));
        for (int lane = 0; lane < 4; lane++)
          if (lanes[lane]) begin
            automatic int dword = 4 * row + lane;
            dword_writes[slot][dword]++;
            if (fill_dword(slot_owner[slot], slot_unit[slot], 4 * dword)) begin
              fill_lanes++;
              expect_that(data[32 * lane +: 32] == 32'h0, $sformatf("fill row %0d of slot %0d writes %h in lane %0d",
                          row, slot, data[32 * lane +: 32], lane));
            end else begin
              data_lanes++;
            end
          end
        expect_that(fill_lanes == 0 || data_lanes == 0,
                    $sformatf("row %0d of slot %0d mixes %0d fill lanes with %0d completion lanes", row, slot,
                              fill_lanes, data_lanes));
        if (fill_lanes != 0) begin
          fill_rows_seen++;
          last_fill_row_clock[slot] = cycle;
        end
        fill_bytes_written += 4 * fill_lanes;
      end

      // hand-off after exactly one write of every doubleword
      if (unit_valid && unit_ready) begin
        automatic int slot = int'(unit_slot);
        automatic int bad = -1;
        expect_that(slot_seen[slot] == SEEN_FILLING && slot_owner[slot] == int'(unit_command)
                    && slot_unit[slot] == int'(unit_index),
                    $sformatf("slot %0d handed off as command %0d unit %0d, allocated to command %0d unit %0d (%s)", slot,
                              unit_command, unit_index, slot_owner[slot], slot_unit[slot], slot_seen[slot].name()));
        for (int dword = 1023; dword >= 0; dword--)
          if (dword_writes[slot][dword] != 1)
            bad = dword;
        expect_that(bad < 0, $sformatf("unit %0d of command %0d handed off from slot %0d with doubleword %0d written %0d times",
                    unit_index, unit_command, slot, bad, bad < 0 ? 1 : dword_writes[slot][bad]));
        slot_seen[slot] = SEEN_QUEUED;
        units_write_checked++;
      end
      if (slot_release_valid)
        slot_seen[slot_release_index] = SEEN_FREE;
      if (command_abort_valid)
        foreach (slot_seen[slot])
          if (slot_seen[slot] == SEEN_FILLING && slot_owner[slot] == int'(command_abort_slot))
            slot_seen[slot] = SEEN_ABORTED;

      // fill pieces in order, each after its unit's slot
      if (fill_valid && fill_ready && !commands[fill_command].aborted
          && !(command_abort_valid && command_abort_slot == fill_command)) begin
        automatic int command = int'(fill_command);
        automatic int slot = int'(fill_slot);
        fill_pieces_seen++;
        if (fill_expected[command].size() == 0) begin
          expect_that(0, $sformatf("fill piece of command %0d, which has none left", command));
        end else begin
          automatic extent_t extent = fill_expected[command].pop_front();
          expect_that(int'(fill_offset) == extent.unit_offset / 4 && int'(fill_dwords) == extent.bytes / 4,
                      $sformatf("fill piece of command %0d at doubleword %0d, %0d doublewords, expected %0d, %0d", command,
                                fill_offset, fill_dwords, extent.unit_offset / 4, extent.bytes / 4));
          expect_that(slot_seen[slot] == SEEN_FILLING && slot_owner[slot] == command && slot_unit[slot] == extent.unit,
                      $sformatf("fill piece of command %0d unit %0d for slot %0d, allocated to command %0d unit %0d (%s)",
                                command, extent.unit, slot, slot_owner[slot], slot_unit[slot], slot_seen[slot].name()));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // bridge and host model: requests in, split completions out

  typedef struct {
    int          read;
    logic [7:0]  tag;
    logic [63:0] address;
    int          length;
    int          byte_count;
    int          bytes;
    bit          poisoned;
    logic [2:0]  status;
    bit          bad_lower;
    int          length_offset;
    bit          empty;
    longint      due;
  } piece_t;

  typedef struct {
    logic [63:0] address;
    int          length;
    logic [7:0]  tag;
    int          credit;
    bit          descriptor;
    int          size;
  } read_t;

  read_t  reads [$];
  piece_t pieces [$];
  int     held_reads [$];
  int     delay_min = 20;
  int     poison_permille = 0;
  int     lose_permille = 0;
  int     lost_pieces;
  bit     auto_retrain = 0;
  int     delay_max = 200;
  int     split_mode = 0;
  int     mrd_ready_percent = 80;
  bit     bridge_in_order = 0;
  int     reads_in_flight;
  int     max_reads_in_flight;
  bit     hold_all = 0;
  longint cycle = 0;

  always @(posedge clock)
    cycle <= cycle + 1;

  // Cut a read at 64-byte host boundaries into pieces of at most 128 bytes.
  // Split mode 0 picks 64 or 128 at random, 1 always 64, 2 always 128-aligned.
  task automatic make_pieces(input int read);
    read_t request = reads[read];
    longint position = longint'(request.address);
    longint finish = longint'(request.address) + request.length;
    while (position < finish) begin
      piece_t piece;
      longint boundary;
      int grain = split_mode == 1 ? 64 : split_mode == 2 ? 128 : ($urandom_range(0, 1) ? 128 : 64);
      boundary = (position / grain + 1) * grain;
      if (boundary > finish)
        boundary = finish;
      piece.read       = read;
      piece.tag        = request.tag;
      piece.address    = 64'(position);
      piece.length     = request.length;
      piece.byte_count = int'(finish - position);
      piece.bytes      = int'(boundary - position);
      piece.poisoned   = 0;
      piece.status     = 3'b000;
      piece.bad_lower  = 0;
      piece.length_offset = 0;
      piece.empty      = 0;
      piece.due        = cycle + longint'($urandom_range(delay_min, delay_max));
      if ($urandom_range(0, 999) < poison_permille)
        piece.poisoned = 1;
      if ($urandom_range(0, 999) < lose_permille)
        lost_pieces++;
      else
        pieces.push_back(piece);
      position = boundary;
    end
  endtask

  always @(posedge clock) begin
    if (mrd_valid && mrd_ready) begin
      read_t request;
      logic [2:0] fmt;
      fmt = mrd_data[31:29];
      expect_that(fmt == FMT_3DW_NODATA || fmt == FMT_4DW_NODATA, "request format");
      expect_that(mrd_data[28:24] == TYPE_MEMORY, "request type");
      expect_that(mrd_data[63:48] == REQUESTER, "request requester ID");
      expect_that(mrd_data[35:32] == 4'hF, "first byte enable");
      request.length = mrd_data[9:0] == 0 ? 4096 : 4 * int'(mrd_data[9:0]);
      expect_that(mrd_data[39:36] == (request.length == 4 ? 4'h0 : 4'hF), "last byte enable");
      request.tag = mrd_data[47:40];
      request.size = request.length;
      if (fmt == FMT_4DW_NODATA) begin
        request.address = {mrd_data[95:64], mrd_data[127:98], 2'b00};
        expect_that(mrd_data[95:64] != 0, "4 DW request for an address below 4 GB");
        expect_that(mrd_last_dwords == 2'd3, "4 DW request beat length");
      end else begin
        request.address = {32'h0, mrd_data[95:66], 2'b00};
        expect_that(mrd_last_dwords == 2'd2, "3 DW request beat length");
      end
      expect_that(request.length <= 512, "read above the maximum read request size");
      expect_that(request.address[63:12] == (request.address + 64'(request.length) - 1) >> 12, "read crosses a page");
      request.credit = reservation(request.address, request.length);
      request.descriptor = 0;
      foreach (reads[i])
        expect_that(!(reads[i].tag[4:0] == request.tag[4:0] && reads[i].length != 0),
                    "tag index reused while its read is outstanding");
      reads.push_back(request);
      reads_in_flight++;
      if (reads_in_flight > max_reads_in_flight)
        max_reads_in_flight = reads_in_flight;
      make_pieces(reads.size() - 1);
      follow_shape(reads.size() - 1);
      if (hold_all)
        held_reads.push_back(reads.size() - 1);
    end
    mrd_ready <= $urandom_range(0, 99) < mrd_ready_percent;
  end

  // the reservation check at every grant
  always @(posedge clock)
    if (!reset && issuer.grant)
      expect_that(int'(issuer.request_credit) == reservation(issuer.request_address, int'(issuer.request_length)),
                  $sformatf("reservation of %0d bytes at %h", issuer.request_length, issuer.request_address));

  function automatic bit read_held(input int read);
    foreach (held_reads[i])
      if (held_reads[i] == read)
        return 1;
    return 0;
  endfunction

  function automatic void release_read(input int read);
    for (int i = held_reads.size() - 1; i >= 0; i--)
      if (held_reads[i] == read)
        held_reads.delete(i);
    foreach (pieces[i])
      if (pieces[i].read == read)
        pieces[i].due = cycle;
  endfunction

  function automatic void discard_read(input int read);
    for (int i = pieces.size() - 1; i >= 0; i--)
      if (pieces[i].read == read)
        pieces.delete(i);
    for (int i = held_reads.size() - 1; i >= 0; i--)
      if (held_reads[i] == read)
        held_reads.delete(i);
    if (reads[read].length != 0)
      reads_in_flight--;
    reads[read].length = 0;
  endfunction

  // send one completion TLP as beats
  bit sending = 0;

  // A read is over for the bridge once the header of its last piece is taken.
  task automatic send_piece(input piece_t piece, input bit last);
    logic [31:0] dw [$];
    int payload_dwords = piece.bytes / 4;
    bit no_data = piece.status != 0 || piece.empty;
    logic [6:0] lower;
    sending = 1;
    lower = piece.address[6:0];
    if (piece.bad_lower)
      lower = lower ^ 7'h04;
    dw.push_back({no_data ? FMT_3DW_NODATA : FMT_3DW_DATA, TYPE_COMPLETION, 1'b0, 3'b000, 4'h0,
                  1'b0, piece.poisoned, 2'b00, 2'b00,
                  no_data ? 10'd0 : 10'(payload_dwords + piece.length_offset)});
    dw.push_back({16'h0001, piece.status, 1'b0, 12'(piece.byte_count)});
    dw.push_back({REQUESTER, piece.tag, 1'b0, lower});
    cpl_valid       <= 1'b1;
    cpl_sop         <= 1'b1;
    cpl_data        <= {32'h0, dw[2], dw[1], dw[0]};
    cpl_eop         <= no_data;
    cpl_last_dwords <= 2'd2;
    cpl_payload_dwords <= no_data ? 6'd0 : 6'(payload_dwords);
    @(posedge clock iff cpl_ready);
    #1;
    if (last && reads[piece.read].length != 0) begin
      reads[piece.read].length = 0;
      reads_in_flight--;
    end
    if (!no_data) begin
      for (int beat = 0; beat < (payload_dwords + 3) / 4; beat++) begin
        logic [127:0] data = '0;
        int count = 0;
        for (int lane = 0; lane < 4; lane++)
          if (4 * beat + lane < payload_dwords) begin
            for (int b = 0; b < 4; b++)
              data[32 * lane + 8 * b +: 8] = host_byte(piece.address + 64'(16 * beat + 4 * lane + b));
            count++;
          end
        cpl_sop         <= 1'b0;
        cpl_data        <= data;
        cpl_eop         <= beat == (payload_dwords + 3) / 4 - 1;
        cpl_last_dwords <= 2'(count - 1);
        @(posedge clock iff cpl_ready);
        #1;
      end
    end
    cpl_valid <= 1'b0;
    cpl_sop   <= 1'b0;
    cpl_eop   <= 1'b0;
    sending = 0;
  endtask

  int gap_percent = 20;

  initial begin
    forever begin
      automatic int choice = -1;
      automatic int ready_count = 0;
      if (!reset && pieces.size() != 0 && $urandom_range(0, 99) >= gap_percent)
        foreach (pieces[i])
          if (pieces[i].due <= cycle && !read_held(pieces[i].read)) begin
            ready_count++;
            if (choice < 0 || (!bridge_in_order && $urandom_range(0, ready_count - 1) == 0))
              choice = i;
          end
      if (choice >= 0) begin
        automatic piece_t piece = pieces[choice];
        automatic bit more = 0;
        pieces.delete(choice);
        foreach (pieces[i])
          if (pieces[i].read == piece.read)
            more = 1;
        send_piece(piece, !more || piece.status != 0);
        if (piece.status != 0)
          discard_read(piece.read);
      end else begin
        clocks(1);
      end
    end
  end

  function automatic void forget_finished_reads();
    foreach (reads[i]) begin
      bit more = 0;
      foreach (pieces[p])
        if (pieces[p].read == i)
          more = 1;
      if (!more && reads[i].length != 0) begin
        reads[i].length = 0;
        reads_in_flight--;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // test steps

  task automatic clocks(input int count);
    repeat (count) @(posedge clock);
    #1;
  endtask

  task automatic start_test(input string name);
    while (draining || sending)
      clocks(1);
    test_name = name;
    $display("tagloop: %s", name);
    reset <= 1'b1;
    rx_link_up <= 1'b0;
    extent_queue.delete();
    extent_queue_command.delete();
    fetch_queue.delete();
    pieces.delete();
    reads.delete();
    held_reads.delete();
    drain_queue.delete();
    withdraw_slots.delete();
    abort_queue.delete();
    fetch_pending = '{0, 0};
    reads_in_flight = 0;
    max_reads_in_flight = 0;
    fetches_done = 0;
    fetches_failed = 0;
    units_checked = 0;
    hold_all = 0;
    split_mode = 0;
    poison_permille = 0;
    lose_permille = 0;
    lost_pieces = 0;
    auto_retrain = 0;
    delay_min = 20;
    delay_max = 200;
    bridge_in_order = 0;
    walker_enabled = 1;
    mrd_ready_percent = 80;
    unit_ready_percent = 90;
    gap_percent = 20;
    fill_percent = 0;
    foreach (commands[c]) begin
      commands[c].active = 0;
      fill_expected[c].delete();
    end
    clocks(4);
    reset <= 1'b0;
    clocks(2);
    rx_link_up <= 1'b1;
    clocks(4);
  endtask

  // Wait until nothing has moved for longer than one unit takes to drain.
  task automatic wait_idle(input int limit);
    int waited = 0;
    int quiet = 0;
    while (waited < limit && quiet < 300) begin
      if (extent_queue.size() != 0 || fetch_queue.size() != 0 || pieces.size() != 0 || drain_queue.size() != 0
          || command_busy != 0 || sending || draining || unit_valid || issuer.request_valid || issuer.sized_valid || issuer.extent_held)
        quiet = 0;
      else
        quiet++;
      clocks(1);
      waited++;
    end
    expect_that(waited < limit, "traffic did not drain");
  endtask

  task automatic check_returned();
    expect_that(issuer.tags_free == 6'd32, $sformatf("tags_free %0d at the end", issuer.tags_free));
    expect_that(issuer.credit_free == 10'd352, $sformatf("credit_free %0d at the end", issuer.credit_free));
    expect_that(issuer.quarantined == 6'd0, $sformatf("quarantined %0d at the end", issuer.quarantined));
    expect_that(reorder.slots_free == 4'd8, $sformatf("slots_free %0d at the end", reorder.slots_free));
    expect_that(command_busy == 0, "command_busy clear at the end");
    expect_that(fill_bytes - fill_bytes_base == 32'(fill_bytes_written),
                $sformatf("fill_bytes rose by %0d, fill rows wrote %0d bytes", fill_bytes - fill_bytes_base,
                          fill_bytes_written));
  endtask

  task automatic check_outcome(input int command, input logic [7:0] code);
    if (code == SC_SUCCESS) begin
      expect_that(!commands[command].failed, $sformatf("command %0d failed with %h", command, commands[command].code));
      expect_that(commands[command].units_drained == commands[command].units,
                  $sformatf("command %0d drained %0d of %0d units", command, commands[command].units_drained,
                            commands[command].units));
    end else begin
      expect_that(commands[command].failed && commands[command].code == code,
                  $sformatf("command %0d ended with %h, expected %h", command, commands[command].code, code));
    end
  endtask

  // Drop the link until the issuer sees it, then train again.
  task automatic relink(input int down_clocks);
    rx_link_up <= 1'b0;
    clocks(down_clocks);
    foreach (reads[i])
      discard_read(i);
    rx_link_up <= 1'b1;
    clocks(8);
  endtask

  // abort every command still holding a partly read unit
  task automatic close_commands();
    for (int c = 0; c < 32; c++)
      if (commands[c].active && !commands[c].failed && commands[c].units_drained != commands[c].units) begin
        commands[c].failed = 1;
        commands[c].code   = 8'hFF;
        abort_queue.push_back(5'(c));
      end
    clocks(60);
  endtask

  // one extent of a single command
  task automatic start_single(input int command, input logic [63:0] address, input int bytes);
    extent_t extent;
    commands[command] = '{active: 1, failed: 0, aborted: 0, code: 0, units: 1, units_drained: 0, next_unit: 0,
                          cid: 16'(command)};
    unit_extents[command].delete();
    extent = '{address: address, bytes: bytes, unit: 0, unit_offset: 0, unit_last: 1, fill: 0};
    unit_extents[command].push_back(extent);
    extent_queue.push_back(extent);
    extent_queue_command.push_back(command);
  endtask

  // the first read of a command, the rest of its unit read at once
  task automatic wait_reads(input int count, input int limit);
    int waited = 0;
    while (reads.size() < count && waited < limit) begin
      clocks(1);
      waited++;
    end
    expect_that(reads.size() >= count, $sformatf("%0d reads issued, expected %0d", reads.size(), count));
  endtask

  // fill the rest of a unit so that it can complete
  task automatic finish_unit(input int command, input logic [63:0] address, input int offset);
    extent_t extent;
    extent = '{address: address, bytes: 4096 - offset, unit: 0, unit_offset: offset, unit_last: 1, fill: 0};
    unit_extents[command].push_back(extent);
    extent_queue.push_back(extent);
    extent_queue_command.push_back(command);
  endtask

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_random(input int commands_total, input bit high);
    int started = 0;
    int slot = 0;
    start_test(high ? "random traffic, 4 DW addresses" : "random traffic");
    fill_percent = 25;
    while (started < commands_total) begin
      if (extent_queue.size() < 8 && !commands[slot].active) begin
        start_random_command(slot, $urandom_range(1, 3), high && $urandom_range(0, 1));
        started++;
        slot = (slot + 1) % 32;
      end
      clocks(1);
      for (int c = 0; c < 32; c++)
        if (commands[c].active && command_busy[c] == 0 && commands[c].units_drained == commands[c].units) begin
          check_outcome(c, SC_SUCCESS);
          commands[c].active = 0;
        end
    end
    wait_idle(200000);
    for (int c = 0; c < 32; c++)
      if (commands[c].active)
        check_outcome(c, SC_SUCCESS);
    expect_that(units_checked > 0, "units drained");
    check_returned();
    $display("tagloop: %0d units checked, %0d reads in flight at most", units_checked, max_reads_in_flight);
  endtask

  // answer a forced retrain as the link would
  int retrains;

  initial begin
    forever begin
      clocks(1);
      if (auto_retrain && retrain_request && rx_link_up) begin
        clocks(20);
        retrains++;
        relink(100);
      end
    end
  end

  // Random traffic with poisoned and lost completions and link losses. Every
  // command either hands off all its units byte for byte or fails, and every
  // tag, credit beat and slot returns.
  task automatic test_random_faults(input int commands_total);
    int started = 0;
    int slot = 0;
    int failures = 0;
    int successes = 0;
    int losses = 0;
    start_test("random traffic with faults");
    fill_percent = 20;
    poison_permille = 4;
    lose_permille = 3;
    auto_retrain = 1;
    retrains = 0;
    while (started < commands_total) begin
      if (extent_queue.size() < 8 && !commands[slot].active) begin
        start_random_command(slot, $urandom_range(1, 3), $urandom_range(0, 1));
        started++;
        slot = (slot + 1) % 32;
      end
      if ($urandom_range(0, 19999) == 0 && rx_link_up && !retrain_request) begin
        losses++;
        relink(100);
      end
      clocks(1);
      for (int c = 0; c < 32; c++)
        if (commands[c].active && command_busy[c] == 0) begin
          if (commands[c].failed && commands[c].aborted) begin
            failures++;
            commands[c].active = 0;
          end else if (!commands[c].failed && commands[c].units_drained == commands[c].units) begin
            successes++;
            commands[c].active = 0;
          end
        end
    end
    wait_idle(400000);
    clocks(4 * TIMEOUT);
    if (issuer.quarantined != 0 && !retrain_request)
      clocks(2 * TIMEOUT);
    wait_idle(100000);
    for (int c = 0; c < 32; c++)
      if (commands[c].active && !commands[c].failed)
        check_outcome(c, SC_SUCCESS);
    auto_retrain = 0;
    check_returned();
    expect_that(successes > 0 && failures > 0, "both outcomes seen");
    $display("tagloop: %0d commands succeeded, %0d failed, %0d units checked, %0d pieces lost, %0d link losses, %0d retrains",
             successes, failures, units_checked, lost_pieces, losses, retrains);
  endtask

  // R1: a late completion after a timeout never reaches a reused index
  task automatic test_late_completion();
    logic [7:0] first_tag;
    start_test("R1 late completion after a timeout");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0004_0000, 512);
    wait_reads(1, 400);
    first_tag = reads[0].tag;
    clocks(TIMEOUT + 4 * TICK);
    expect_that(commands[0].failed && commands[0].code == SC_TRANSPORT, "timed-out command fails with 0x22");
    expect_that(issuer.quarantined == 6'd1, "timed-out tag quarantined");
    expect_that(issuer.tags_free == 6'd31, "quarantined tag kept out of the pool");
    expect_that(issuer.credit_free == 10'(352 - 40), "quarantined tag keeps its credit");
    hold_all = 0;
    for (int c = 1; c <= 4; c++)
      start_single(c, 64'h0000_0000_0010_0000 + 64'(c) * 64'h1000, 4096);
    clocks(40);
    foreach (reads[i])
      if (i > 0)
        expect_that(reads[i].tag[4:0] != first_tag[4:0], "quarantined index granted again");
    begin
      int dropped = int'(reorder.completions_dropped);
      release_read(0);
      wait_idle(100000);
      expect_that(int'(reorder.completions_dropped) > dropped, "late completion dropped and counted");
    end
    for (int c = 1; c <= 4; c++)
      check_outcome(c, SC_SUCCESS);
    check_returned();
  endtask

  // R2: a quarantined tag's credit returns only when it is released
  task automatic test_quarantine_credit();
    start_test("R2 credit of quarantined tags");
    hold_all = 1;
    for (int c = 0; c < 3; c++)
      start_single(c, 64'h0000_0000_0020_0000 + 64'(c) * 64'h1000 + 64'h4, 508);
    wait_reads(3, 400);
    clocks(TIMEOUT + 4 * TICK);
    expect_that(issuer.quarantined == 6'd3, "three tags quarantined");
    expect_that(issuer.credit_free == 10'(352 - 3 * reservation(64'h4, 508)), "credit held by quarantined tags");
    relink(100);
    clocks(20);
    expect_that(issuer.quarantined == 6'd0 && issuer.credit_free == 10'd352, "credit returned at training");
    check_returned();
  endtask

  // R3: PRP1 = 0x1_2345_6104, checked against the host address, placed by slot offset
  task automatic test_prp1_offset();
    start_test("R3 PRP1 0x1_2345_6104");
    split_mode = 2;
    start_prp_command(0, 2, 64'h0000_0001_2345_6104);
    wait_idle(100000);
    check_outcome(0, SC_SUCCESS);
    expect_that(reads[0].address == 64'h0000_0001_2345_6104 && reads[0].size == 512,
                $sformatf("first read at PRP1, %0d bytes at %h", reads[0].size, reads[0].address));
    check_returned();
  endtask

  // R4, PRP part: a read ends at its extent's end
  task automatic test_extent_end();
    extent_t extent;
    start_test("R4 read ends at the extent end");
    commands[0] = '{active: 1, failed: 0, aborted: 0, code: 0, units: 1, units_drained: 0, next_unit: 0, cid: 16'h44};
    unit_extents[0].delete();
    extent = '{address: 64'h0000_0000_0030_0000, bytes: 1000, unit: 0, unit_offset: 0, unit_last: 1, fill: 0};
    add_extent(0, extent);
    extent = '{address: 64'h0000_0000_0050_0800, bytes: 3096, unit: 0, unit_offset: 1000, unit_last: 1, fill: 0};
    add_extent(0, extent);
    wait_idle(100000);
    check_outcome(0, SC_SUCCESS);
    foreach (reads[i])
      expect_that(reads[i].address >= 64'h0050_0000 || reads[i].address + 64'(reads[i].size) <= 64'h0030_0000 + 1000,
                  "read crosses the end of its extent");
    expect_that(reads.size() == 2 + 7, $sformatf("%0d reads for 1000 + 3096 bytes", reads.size()));
    check_returned();
  endtask

  // R11: eight doubleword-aligned 512-byte reads fill the credit
  task automatic test_eight_reads();
    int beats;
    start_test("R11 eight 512-byte reads at 64-byte splits");
    hold_all = 1;
    split_mode = 1;
    start_single(0, 64'h0000_0000_0040_0004, 2048);
    start_single(1, 64'h0000_0000_0060_0004, 2048);
    start_single(2, 64'h0000_0000_0070_0004, 512);
    clocks(400);
    expect_that(reads.size() == 8, $sformatf("%0d reads in flight, expected 8", reads.size()));
    expect_that(issuer.credit_free == 10'(352 - 8 * 42), $sformatf("credit_free %0d with eight reads out", issuer.credit_free));
    beats = 0;
    foreach (pieces[i])
      beats += 1 + (pieces[i].bytes + 15) / 16;
    expect_that(beats == 8 * 42, $sformatf("%0d completion beats at 64-byte splits, reserved %0d", beats, 8 * 42));
    hold_all = 0;
    foreach (reads[i])
      release_read(i);
    finish_unit(0, 64'h0000_0000_0041_0000, 2048);
    finish_unit(1, 64'h0000_0000_0061_0000, 2048);
    finish_unit(2, 64'h0000_0000_0071_0000, 512);
    wait_idle(100000);
    check_outcome(0, SC_SUCCESS);
    check_outcome(1, SC_SUCCESS);
    check_outcome(2, SC_SUCCESS);
    check_returned();
  endtask

  // a quarantined tag forces a retrain one timeout after it entered quarantine
  task automatic test_second_timeout(input bit with_live_read);
    int waited = 0;
    start_test(with_live_read ? "second timeout retrain waits for a live read" : "second timeout retrain");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0090_0000, 64);
    wait_reads(1, 400);
    clocks(TIMEOUT + 3 * TICK);
    expect_that(issuer.quarantined == 6'd1, "tag quarantined after the first timeout");
    expect_that(!retrain_request, "no retrain after one timeout");
    if (with_live_read) begin
      clocks(TIMEOUT / 2);
      start_single(1, 64'h0000_0000_00A0_0000, 64);
      wait_reads(2, 400);
    end
    while (!retrain_request && waited < 3 * TIMEOUT) begin
      clocks(1);
      waited++;
    end
    expect_that(retrain_request, "retrain requested one timeout after quarantine");
    expect_that(issuer.live_map == '0, "no live read when the retrain is requested");
    expect_that(waited > TIMEOUT / 4, "retrain not requested early");
    if (with_live_read) begin
      clocks(4);
      expect_that(commands[1].failed && issuer.quarantined == 6'd2, "live read timed out before the retrain");
    end
    relink(60);
    expect_that(!retrain_request, "retrain request dropped with the link");
    clocks(40);
    check_returned();
  endtask

  // more than eight quarantined tags force a retrain
  task automatic test_quarantine_limit();
    start_test("quarantine limit forces a retrain");
    hold_all = 1;
    start_single(0, 64'h0000_0000_00B0_0000, 64);
    for (int piece = 1; piece < 9; piece++) begin
      extent_t extent;
      extent = '{address: 64'h0000_0000_00B0_0000 + 64'(piece) * 64'h1000, bytes: 64, unit: 0,
                 unit_offset: 64 * piece, unit_last: 1, fill: 0};
      add_extent(0, extent);
    end
    wait_reads(9, 800);
    clocks(TIMEOUT + 3 * TICK);
    expect_that(issuer.quarantined == 6'd9, $sformatf("%0d tags quarantined", issuer.quarantined));
    clocks(4);
    expect_that(retrain_request, "retrain requested with nine quarantined tags");
    relink(60);
    clocks(40);
    check_returned();
  endtask

  // errors from the host
  task automatic test_poisoned(input int kind);
    string name = kind == 0 ? "poisoned completion" : kind == 1 ? "unsuccessful completion" : "malformed lower address";
    start_test(name);
    delay_min = 300;
    delay_max = 400;
    start_single(0, 64'h0000_0000_00C0_0000, 4096);
    start_single(1, 64'h0000_0000_00D0_0000, 4096);
    wait_reads(2, 400);
    foreach (pieces[i])
      if (pieces[i].read == 1) begin
        if (kind == 0) pieces[i].poisoned = 1;
        if (kind == 1) pieces[i].status = 3'b100;
        if (kind == 2) pieces[i].bad_lower = 1;
        break;
      end
    wait_idle(100000);
    check_outcome(0, SC_DATA_TRANSFER);
    expect_that(commands[0].units_drained == 0, "failed command hands off no unit");
    check_outcome(1, SC_SUCCESS);
    check_returned();
  endtask

  // One piece sent twice while another piece of its read is held back, the
  // last piece when held is negative. The copy must fail its command and must
  // not count against the bytes remaining, so that the held piece still fits
  // and the tag returns without a timeout. A held piece of the copy's length
  // is the case that a count of bytes alone takes as a complete read.
  task automatic test_repeated_piece(input int grain, input int repeated, input int held);
    piece_t copy;
    int read_pieces [$];
    start_test($sformatf("piece %0d sent twice, piece %0d held, %0d-byte split", repeated, held, grain));
    split_mode = grain == 64 ? 1 : 2;
    delay_min = 300;
    delay_max = 400;
    start_single(0, 64'h0000_0000_00C0_0104, 4096);
    start_single(1, 64'h0000_0000_00D0_0044, 4096);
    wait_reads(1, 400);
    foreach (pieces[i])
      if (pieces[i].read == 0)
        read_pieces.push_back(i);
    if (held < 0)
      held = read_pieces.size() - 1;
    expect_that(read_pieces.size() > repeated && read_pieces.size() > held && held != repeated
                && pieces[read_pieces[0]].due > cycle, $sformatf("read 0 has %0d pieces, none sent", read_pieces.size()));
    pieces[read_pieces[held]].due = cycle + 900;
    copy = pieces[read_pieces[repeated]];
    copy.due = copy.due + 100;
    pieces.push_back(copy);
    wait_idle(100000);
    check_outcome(0, SC_DATA_TRANSFER);
    expect_that(commands[0].units_drained == 0, "failed command hands off no unit");
    check_outcome(1, SC_SUCCESS);
    check_returned();
  endtask

  // descriptor fetches, completed and timed out
  task automatic test_fetches(input bit lose);
    fetch_t fetch;
    start_test(lose ? "descriptor fetch timeout" : "descriptor fetches");
    commands[3] = '{active: 1, failed: 0, aborted: 0, code: 0, units: 0, units_drained: 0, next_unit: 0, cid: 16'h3};
    fetch = '{command: 3, address: 64'h0000_0002_0000_0008, bytes: 504, buffer: 0};
    fetch_queue.push_back(fetch);
    fetch = '{command: 3, address: 64'h0000_0000_0123_4000, bytes: 512, buffer: 1};
    fetch_queue.push_back(fetch);
    if (lose) begin
      hold_all = 1;
      wait_reads(2, 400);
      release_read(0);
      clocks(TIMEOUT + 4 * TICK + 100);
      expect_that(fetches_done == 1 && fetches_failed == 1, "one fetch done, the timed-out one reported failed");
      check_outcome(3, SC_TRANSPORT);
      relink(100);
    end else begin
      wait_idle(100000);
      expect_that(fetches_done == 2, "both fetches done");
    end
    clocks(40);
    expect_that(fetch_pending[0] == 0 && fetch_pending[1] == 0, "every fetch got its done");
    check_returned();
  endtask

  // Count the dones of retired fetches by their source: a late piece, whose
  // done leaves at the end of the piece, or the reorder's scan.
  int dones_by_piece;
  int dones_by_scan;

  always @(posedge clock)
    if (!reset) begin
      if (reorder.finish_valid && reorder.finish_done)
        dones_by_piece++;
      else if (reorder.scan_take)
        dones_by_scan++;
    end

  // A descriptor fetch retired by a link loss or a timeout, whose one piece
  // arrives some clocks after the loss or the timeout, gets exactly one done,
  // failed, whether the piece or the scan reaches the tag first.
  function automatic string retire_cause(input bit lose);
    if (lose)
      return "link loss";
    return "timeout";
  endfunction

  task automatic test_retired_fetch(input bit lose, input int delay);
    fetch_t fetch;
    int waited = 0;
    start_test($sformatf("retired fetch, its piece %0d clocks after the %s", delay, retire_cause(lose)));
    commands[5] = '{active: 1, failed: 0, aborted: 0, code: 0, units: 0, units_drained: 0, next_unit: 0, cid: 16'h5};
    fetch = '{command: 5, address: 64'h0000_0000_0234_5100, bytes: 16, buffer: 1'(delay)};
    fetch_queue.push_back(fetch);
    hold_all = 1;
    wait_reads(1, 400);
    clocks(delay % 7);

    // lose the link, or wait for the timeout
    if (lose)
      rx_link_up <= 1'b0;
    else
      while (issuer.quarantined == 6'd0 && waited < TIMEOUT + 4 * TICK) begin
        clocks(1);
        waited++;
      end
    clocks(delay);
    release_read(0);
    clocks(60);
    expect_that(issuer.quarantined == 6'd0, "late piece released the quarantined tag");
    if (lose)
      relink(1);
    clocks(40);
    expect_that(fetches_failed == 1 && fetches_done == 0,
                $sformatf("%0d fetches done and %0d failed, expected one failed", fetches_done, fetches_failed));
    expect_that(fetch_pending[0] == 0 && fetch_pending[1] == 0, "the retired fetch got its done");
    check_outcome(5, SC_TRANSPORT);
    check_returned();
  endtask

  task automatic test_retired_fetches(input bit lose);
    dones_by_piece = 0;
    dones_by_scan  = 0;
    for (int delay = 0; delay < 40; delay++)
      test_retired_fetch(lose, delay);
    $display("tagloop: retired fetches after a %s, %0d dones at the late piece, %0d from the scan",
             retire_cause(lose), dones_by_piece, dones_by_scan);
    expect_that(dones_by_piece != 0 && dones_by_scan != 0, "both orders of late piece and scan reached");
  endtask

  // Fill pieces --------------------------------------------------------------

  // Start a command from a list of extents, each given as unit, unit offset,
  // bytes and fill, data extents at consecutive host addresses from base.
  task automatic start_listed(input int command, input int units, input logic [63:0] base, input int list [$]);
    logic [63:0] address = base;
    commands[command] = '{active: 1, failed: 0, aborted: 0, code: 0, units: units, units_drained: 0, next_unit: 0,
                          cid: 16'(command + 16'h200)};
    unit_extents[command].delete();
    fill_expected[command].delete();
    for (int i = 0; i < list.size(); i += 4) begin
      extent_t extent;
      extent = '{address: address, bytes: list[i + 2], unit: list[i], unit_offset: list[i + 1],
                 unit_last: list[i] == units - 1, fill: list[i + 3] != 0};
      if (!extent.fill)
        address += 64'(list[i + 2]);
      add_extent(command, extent);
    end
  endtask

  // a unit that is all fill takes no read, tag or credit
  task automatic test_fill_only();
    int pool_dips = 0;
    start_test("units all fill");
    start_listed(0, 1, 64'h0, '{0, 0, 1000, 1, 0, 1000, 4, 1, 0, 1004, 3092, 1});
    start_listed(1, 2, 64'h0, '{0, 0, 4096, 1, 1, 0, 4096, 1});
    for (int t = 0; t < 3000 && (commands[0].units_drained != 1 || commands[1].units_drained != 2); t++) begin
      clocks(1);
      if (issuer.tags_free != 6'd32 || issuer.credit_free != 10'd352)
        pool_dips++;
    end
    wait_idle(20000);
    check_outcome(0, SC_SUCCESS);
    check_outcome(1, SC_SUCCESS);
    expect_that(reads.size() == 0, $sformatf("%0d reads for units all fill", reads.size()));
    expect_that(pool_dips == 0, $sformatf("tags or credit taken in %0d clocks", pool_dips));
    expect_that(fill_bytes - fill_bytes_base == 32'd12288, $sformatf("fill_bytes rose by %0d, expected 12288",
                fill_bytes - fill_bytes_base));
    check_returned();
  endtask

  // data then fill, fill then data, and pieces that start or end inside a row
  task automatic test_fill_mixed();
    start_test("data and fill in one unit");
    start_listed(0, 1, 64'h0000_0000_0110_0000, '{0, 0, 2000, 0, 0, 2000, 2096, 1});
    start_listed(1, 1, 64'h0000_0000_0111_0004, '{0, 0, 1500, 1, 0, 1500, 2596, 0});
    start_listed(2, 2, 64'h0000_0000_0112_0008, '{0, 0, 8, 0, 0, 8, 4088, 1, 1, 0, 4092, 1, 1, 4092, 4, 0});
    start_listed(3, 1, 64'h0000_0000_0113_0000, '{0, 0, 4, 1, 0, 4, 36, 0, 0, 40, 8, 1, 0, 48, 4000, 0,
                                                 0, 4048, 12, 1, 0, 4060, 36, 0});
    wait_idle(100000);
    for (int c = 0; c < 4; c++)
      check_outcome(c, SC_SUCCESS);
    check_returned();
  endtask

  // Review case B2: the completion of a 20-byte block lands first, behind a
  // long queue of fills, and the fill that follows it must leave bytes 16 to
  // 19 alone.
  task automatic test_fill_after_short_block();
    int data_clock = -1;
    int fill_clock = -1;
    start_test("20-byte block then a 4076-byte Bit Bucket behind queued fills");
    delay_min = 10;
    delay_max = 20;
    start_listed(0, 6, 64'h0, '{0, 0, 4096, 1, 1, 0, 4096, 1, 2, 0, 4096, 1, 3, 0, 4096, 1, 4, 0, 4096, 1,
                                5, 0, 4096, 1});
    start_listed(1, 1, 64'h0000_0000_0120_0040, '{0, 0, 20, 0, 0, 20, 4076, 1});
    for (int t = 0; t < 20000 && commands[1].units_drained == 0; t++) begin
      clocks(1);
      if (reorder.buffer.write_enable != 0 && reorder.buffer.write_address[7:0] == 8'd1
          && slot_seen[reorder.buffer.write_address[10:8]] == SEEN_FILLING
          && slot_owner[reorder.buffer.write_address[10:8]] == 1) begin
        if (reorder.buffer.write_enable[0] && data_clock < 0)
          data_clock = t;
        if (reorder.buffer.write_enable[3] && fill_clock < 0)
          fill_clock = t;
      end
    end
    wait_idle(100000);
    check_outcome(0, SC_SUCCESS);
    check_outcome(1, SC_SUCCESS);
    expect_that(data_clock >= 0 && fill_clock > data_clock,
                $sformatf("completion row of bytes 16 to 19 written in clock %0d, ahead of the fill row in clock %0d",
                          data_clock, fill_clock));
    check_returned();
    $display("tagloop: bytes 16 to 19 written in clock %0d, the fill's first row in clock %0d", data_clock, fill_clock);
  endtask

  // Review case B1: command 0 is a 4 KB Bit Bucket then a unit whose read is
  // held, behind command 2, whose six units of fill hold the other slots
  // because the drain takes no unit until command 0's fill is nearly written.
  // Command 0 is aborted around the clock of its fill's last row, and
  // command 1 then takes the slots that command 0 leaves, ahead of those that
  // the drain frees after reading command 2's units.
  int abort_row = -1;
  int abort_delay = 0;
  int abort_clock = -1;
  int watched_slot = -1;

  // Raise the abort a given number of clocks after the watched row is written.
  // A delay of 0 raises it in the next clock.
  bit abort_raised = 0;

  always @(posedge clock)
    if (!reset && abort_row >= 0) begin
      if (abort_clock >= 0 && !abort_raised && int'(cycle) >= abort_clock) begin
        abort_raised = 1;
        note_error(0, 8'hFF);
      end
      if (watched_slot < 0 && slot_allocate && slot_allocate_command == 5'd0 && slot_allocate_unit == 10'd0)
        watched_slot = int'(slot_allocate_index);
      if (watched_slot >= 0 && reorder.buffer.write_enable != 0) begin
        if (int'(reorder.buffer.write_address) == 256 * watched_slot + 200)
          unit_ready_percent = 100;
        if (abort_clock < 0 && int'(reorder.buffer.write_address) == 256 * watched_slot + abort_row)
          abort_clock = int'(cycle) + abort_delay;
      end
    end

  task automatic test_abort_after_fill(input int row, input int delay, inout int handed_off);
    int holders [$];
    int waited = 0;
    longint abort_seen;
    start_test($sformatf("abort %0d clocks after row %0d of a 4 KB fill is written", delay, row));
    hold_all           = 1;
    unit_ready_percent = 0;
    watched_slot       = -1;
    abort_clock        = -1;
    abort_raised       = 0;
    abort_delay        = delay;
    abort_row          = row;
    for (int unit = 0; unit < 6; unit++)
      holders = {holders, unit, 0, 4096, 1};
    start_listed(2, 6, 64'h0, holders);
    start_listed(0, 2, 64'h0000_0000_0140_0000, '{0, 0, 4096, 1, 1, 0, 64, 0, 1, 64, 4032, 1});
    start_listed(1, 2, 64'h0000_0000_0150_0000, '{0, 0, 2048, 1, 0, 2048, 2048, 0, 1, 0, 100, 0, 1, 100, 3996, 1});
    while (!commands[0].aborted && waited < 20000) begin
      clocks(1);
      waited++;
    end
    abort_seen = cycle - (watched_slot >= 0 ? last_fill_row_clock[watched_slot] : 0);
    expect_that(commands[0].aborted, "command 0 aborted");
    hold_all = 0;
    foreach (reads[i])
      release_read(i);
    wait_idle(100000);
    check_outcome(2, SC_SUCCESS);
    check_outcome(1, SC_SUCCESS);
    check_outcome(0, 8'hFF);
    if (commands[0].next_unit != 0)
      handed_off++;
    if (watched_slot >= 0 && last_fill_row_clock[watched_slot] >= 0)
      $display("tagloop: abort seen %0d clocks after the latest fill row of slot %0d, %0d units of command 0 handed off",
               abort_seen, watched_slot, commands[0].next_unit);
    else
      expect_that(0, "no fill row written for command 0");
    abort_row = -1;
    check_returned();
  endtask

  // A tracked read carries the bytes remaining and the block record that the
  // specification gives it, once with a piece fitting by its whole payload
  // (reading 0, as the rule is worded) and once by its bytes in blocks not yet
  // recorded (reading 1). Every header that the reorder judges is taken from
  // the accepted completions in order, and a header of a tracked read is
  // checked against the tag entry that the reorder sees with it. The tag must
  // follow one reading throughout.
  typedef struct {
    bit          valid;
    logic [7:0]  tag;
    logic [63:0] address;
    int          length;
    int          remaining [2];
    logic [15:0] recorded [2];
    bit          consistent [2];
    int          arrived;
    int          late;
    string       seen;
  } tracked_t;

  typedef struct {
    logic [7:0] tag;
    int         bytes;
    int         byte_count;
    logic [6:0] lower;
    longint     cycle;
  } arrival_t;

  bit       tracking = 0;
  tracked_t tracked [32];
  int       remaining_after [32][$];
  arrival_t arrivals [$];
  int       reads_completed;
  int       late_pieces;
  int       timeouts_seen;
  int       retrain_clocks;
  int       quarantine_clocks;

  // Give the 64-byte host blocks that bytes from to to-1 of a read touch,
  // counted from the read's first block.
  function automatic logic [15:0] span_blocks(input logic [63:0] read_address, input int from, input int to);
    logic [15:0] blocks = '0;
    int first = (int'(read_address[5:0]) + from) / 64;
    int last = (int'(read_address[5:0]) + to - 1) / 64;
    for (int block = first; block <= last; block++)
      blocks[block] = 1'b1;
    return blocks;
  endfunction

  // Count the bytes of a span that lie in blocks not yet recorded.
  function automatic int unrecorded_bytes(input logic [63:0] read_address, input int from, input int to,
                                          input logic [15:0] recorded);
    int count = 0;
    for (int b = from; b < to; b++)
      if (!recorded[(int'(read_address[5:0]) + b) / 64])
        count++;
    return count;
  endfunction

  // Apply one piece to a read's bytes remaining and block record.
  function automatic void apply_piece(input logic [63:0] read_address, input int from, input int to,
                                      input bit other_fault, input bit fit_on_new, inout int remaining,
                                      inout logic [15:0] recorded);
    logic [15:0] blocks = span_blocks(read_address, from, to);
    bit overlap = (blocks & recorded) != '0;
    int fresh = unrecorded_bytes(read_address, from, to, recorded);
    bit fits = (fit_on_new ? fresh : to - from) <= remaining;
    if (fits) begin
      remaining -= overlap ? fresh : to - from;
      if (!other_fault && to - from <= 128)
        recorded |= blocks;
    end
  endfunction

  // Start following a read that has been issued and not yet answered.
  function automatic void track_read(input int read);
    int index = int'(reads[read].tag[4:0]);
    tracked[index] = '{valid: 1, tag: reads[read].tag, address: reads[read].address, length: reads[read].size,
                       remaining: '{reads[read].size, reads[read].size}, recorded: '{'0, '0}, consistent: '{1, 1},
                       arrived: 0, late: 0, seen: ""};
    remaining_after[index].delete();
  endfunction

  function automatic void judge_tracked(input arrival_t arrival);
    int index = int'(arrival.tag[4:0]);
    int from = tracked[index].length - arrival.byte_count;
    int to = from + arrival.bytes;
    bit bad_lower = arrival.lower != 7'(tracked[index].address + 64'(from));
    bit live = lookup_entry.state == TAG_LIVE && lookup_entry.generation == arrival.tag[7:5];
    bit was_consistent = tracked[index].consistent[0] || tracked[index].consistent[1];
    tracked[index].seen = {tracked[index].seen, live ? $sformatf(" %0d", lookup_entry.remaining) : " free"};
    for (int reading = 0; reading < 2; reading++)
      if (live != (tracked[index].remaining[reading] != 0)
          || (live && int'(lookup_entry.remaining) != tracked[index].remaining[reading]))
        tracked[index].consistent[reading] = 0;
    if (was_consistent && !tracked[index].consistent[0] && !tracked[index].consistent[1])
      expect_that(0, $sformatf("tag %h at its piece %0d (bytes %0d to %0d) is %s, expected %0d bytes remaining by the whole payload, %0d by new bytes",
                               arrival.tag, tracked[index].arrived, from, to - 1,
                               live ? $sformatf("live with %0d bytes remaining", lookup_entry.remaining) : "free",
                               tracked[index].remaining[0], tracked[index].remaining[1]));
    if (!live) begin
      tracked[index].late++;
      late_pieces++;
    end
    for (int reading = 0; reading < 2; reading++)
      if (tracked[index].remaining[reading] != 0)
        apply_piece(tracked[index].address, from, to, bad_lower, reading == 1, tracked[index].remaining[reading],
                    tracked[index].recorded[reading]);
    remaining_after[index].push_back(tracked[index].remaining[0]);
    tracked[index].arrived++;
    if (tracked[index].remaining[0] == 0 && tracked[index].remaining[1] == 0) begin
      tracked[index].valid = 0;
      reads_completed++;
    end
  endfunction

  // Follow the completions of tracked reads from acceptance to judgement.
  always @(posedge clock) begin
    if (cpl_valid && cpl_ready && cpl_sop)
      arrivals.push_back('{tag: cpl_data[79:72], bytes: 4 * int'(cpl_data[9:0]), byte_count: int'(cpl_data[43:32]),
                           lower: cpl_data[70:64], cycle: cycle});
    if (!reset && reorder.header) begin
      if (arrivals.size() == 0) begin
        expect_that(0, "header judged with no completion accepted");
      end else begin
        automatic arrival_t arrival = arrivals.pop_front();
        if (tracking && tracked[arrival.tag[4:0]].valid && tracked[arrival.tag[4:0]].tag == arrival.tag)
          judge_tracked(arrival);
        if (shape_tracking)
          judge_shape(arrival);
      end
    end
    if (!reset && tracking) begin
      if (issuer_error_valid)
        timeouts_seen++;
      if (retrain_request)
        retrain_clocks++;
      if (issuer.quarantined != 0)
        quarantine_clocks++;
    end
  end

  // Begin following reads after the reset of start_test, which empties the reorder.
  task automatic start_tracking();
    arrivals.delete();
    tracking = 1;
    foreach (tracked[i])
      tracked[i].valid = 0;
    reads_completed = 0;
    late_pieces = 0;
    timeouts_seen = 0;
    retrain_clocks = 0;
    quarantine_clocks = 0;
  endtask

  // Check that nothing timed out, was quarantined or asked for a retrain.
  task automatic check_port_healthy();
    expect_that(timeouts_seen == 0, $sformatf("%0d completion timeouts", timeouts_seen));
    expect_that(quarantine_clocks == 0, $sformatf("a tag quarantined for %0d clocks", quarantine_clocks));
    expect_that(retrain_clocks == 0, $sformatf("retrain requested for %0d clocks", retrain_clocks));
  endtask

  // Build a piece of a read from byte from to byte to-1.
  function automatic piece_t span_piece(input int read, input int from, input int to);
    piece_t piece;
    piece.read       = read;
    piece.tag        = reads[read].tag;
    piece.address    = reads[read].address + 64'(from);
    piece.length     = reads[read].size;
    piece.byte_count = reads[read].size - from;
    piece.bytes      = to - from;
    piece.poisoned   = 0;
    piece.status     = 3'b000;
    piece.bad_lower  = 0;
    piece.length_offset = 0;
    piece.empty      = 0;
    piece.due        = cycle;
    return piece;
  endfunction

  // One read of command 0 is answered by the given spans in this order, beside
  // a healthy 4 KB command 1. Spans are pairs of byte offsets in the read, from
  // and to. Expected gives the bytes remaining after each span by the whole
  // payload, worked out by hand, and checks the model. A negative bad_lower
  // sends every span with its true lower address.
  task automatic test_overlap(input string name, input logic [63:0] address, input int length, input int spans [$],
                              input int expected [$], input int bad_lower);
    logic [7:0] tag;
    int index;
    int count = spans.size() / 2;
    int dropped;
    int waited = 0;
    string model_line = "";
    string reading_line;
    bit live;
    start_test(name);
    start_tracking();
    bridge_in_order = 1;
    hold_all = 1;
    start_single(0, address, length);
    wait_reads(1, 400);
    tag = reads[0].tag;
    index = int'(tag[4:0]);
    expect_that(reads[0].size == length, $sformatf("one read of %0d bytes, got %0d", length, reads[0].size));
    track_read(0);
    dropped = int'(reorder.completions_dropped);

    // replace the completer's own cut by the given order
    for (int i = pieces.size() - 1; i >= 0; i--)
      if (pieces[i].read == 0)
        pieces.delete(i);
    for (int k = 0; k < count; k++) begin
      automatic piece_t piece = span_piece(0, spans[2 * k], spans[2 * k + 1]);
      piece.due = cycle + 40 + 40 * longint'(k);
      piece.bad_lower = k == bad_lower;
      pieces.push_back(piece);
    end
    hold_all = 0;
    held_reads.delete();
    start_single(1, 64'h0000_0000_00F0_0000, 4096);

    // the tag must be free right after the last piece
    while (tracked[index].arrived < count && waited < 40 * count * 40) begin
      clocks(1);
      waited++;
    end
    clocks(20);
    live = issuer.live_map[index] && issuer.generation[index] == tag[7:5];
    expect_that(tracked[index].arrived == count, $sformatf("%0d of %0d pieces judged", tracked[index].arrived, count));
    expect_that(!live, $sformatf("tag %h still live 20 clocks after its last piece", tag));
    for (int reading = 0; reading < 2; reading++)
      if (live != (tracked[index].remaining[reading] != 0))
        tracked[index].consistent[reading] = 0;
    if (tracked[index].consistent[0] && tracked[index].consistent[1])
      reading_line = "as both readings give";
    else if (tracked[index].consistent[0])
      reading_line = "as the whole payload gives";
    else if (tracked[index].consistent[1])
      reading_line = "as the new bytes give";
    else
      reading_line = "as neither reading gives";
    $display("tagloop: tag %h seen with bytes remaining%s at its pieces and %s after them, %s", tag,
             tracked[index].seen, live ? "live" : "free", reading_line);

    // a timeout or a forced retrain would come within two timeouts
    wait_idle(100000);
    clocks(2 * TIMEOUT + 4 * TICK);
    foreach (remaining_after[index][k])
      model_line = {model_line, $sformatf(" %0d", remaining_after[index][k])};
    expect_that(remaining_after[index] == expected, $sformatf("the model gives bytes remaining%s", model_line));
    check_outcome(0, SC_DATA_TRANSFER);
    expect_that(commands[0].units_drained == 0, "failed command hands off no unit");
    check_outcome(1, SC_SUCCESS);
    expect_that(int'(reorder.completions_dropped) - dropped == tracked[index].late,
                $sformatf("%0d completions dropped, %0d pieces came after the tag was freed",
                          int'(reorder.completions_dropped) - dropped, tracked[index].late));
    check_port_healthy();
    check_returned();
    tracking = 0;
  endtask

  // Answer a read with the completer's own pieces in a random order and one
  // overlapping piece of two or three blocks at a random place. A draw is
  // kept only when the read completes at its last piece both when a piece
  // fits by its whole payload and when it fits by its new bytes, so that the
  // outcome does not rest on that reading. Returns 0 when no draw was kept,
  // and the completer's pieces then go out in their own order.
  function automatic bit plan_overlap(input int read, inout int redrawn);
    piece_t own [$];
    piece_t order [$];
    int base = int'(reads[read].address[5:0]);
    int length = reads[read].size;
    int blocks = (base + length - 1) / 64 + 1;
    bit kept = 0;
    for (int i = pieces.size() - 1; i >= 0; i--)
      if (pieces[i].read == read) begin
        own.push_front(pieces[i]);
        pieces.delete(i);
      end
    for (int attempt = 0; attempt < 100 && blocks >= 2 && !kept; attempt++) begin
      int first = $urandom_range(0, blocks - 2);
      int span = (first + 3 <= blocks && $urandom_range(0, 1)) ? 3 : 2;
      int from;
      int to;
      piece_t overlap;
      from = first * 64 - base < 0 ? 0 : first * 64 - base;
      to = (first + span) * 64 - base > length ? length : (first + span) * 64 - base;
      if (to - from > 128) begin
        span = 2;
        to = (first + span) * 64 - base > length ? length : (first + span) * 64 - base;
      end
      overlap = span_piece(read, from, to);
      order = own;
      for (int i = order.size() - 1; i > 0; i--) begin
        automatic int j = $urandom_range(0, i);
        automatic piece_t swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      order.insert($urandom_range(0, order.size()), overlap);
      kept = order[order.size() - 1].bytes != overlap.bytes || order[order.size() - 1].address != overlap.address;
      for (int reading = 0; reading < 2 && kept; reading++) begin
        int remaining = length;
        logic [15:0] recorded = '0;
        foreach (order[k]) begin
          int start = int'(order[k].address - reads[read].address);
          if (remaining == 0)
            kept = 0;
          apply_piece(reads[read].address, start, start + order[k].bytes, 0, reading == 1, remaining, recorded);
        end
        if (remaining != 0)
          kept = 0;
      end
      if (!kept)
        redrawn++;
    end
    if (!kept)
      order = own;
    foreach (order[k]) begin
      order[k].due = cycle + 40 + 30 * longint'(k);
      pieces.push_back(order[k]);
    end
    return kept;
  endfunction

  // Random reads, each answered with one overlapping piece among its own.
  task automatic test_overlap_random(input int batches);
    int planted = 0;
    int plain = 0;
    int redrawn = 0;
    int healthy = 0;
    start_test("random reads with an overlapping piece");
    start_tracking();
    bridge_in_order = 1;
    for (int batch = 0; batch < batches; batch++) begin
      int count = $urandom_range(1, 4);
      int first_read = reads.size();
      bit overlapped [4];
      int dropped = int'(reorder.completions_dropped);
      hold_all = 1;
      for (int c = 0; c < count; c++) begin
        int length = 4 * $urandom_range(24, 128);
        int offset = 4 * $urandom_range(0, (4096 - length) / 4);
        start_single(c, 64'h0000_0000_0200_0000 + 64'(batch * 8 + c) * 64'h1000 + 64'(offset), length);
      end
      wait_reads(first_read + count, 2000);

      // plan every read of the batch, then let them go
      for (int r = first_read; r < first_read + count; r++) begin
        track_read(r);
        overlapped[r - first_read] = plan_overlap(r, redrawn);
        if (overlapped[r - first_read]) begin
          planted++;
        end else begin
          plain++;
          note_error(r - first_read, 8'hFF);
        end
      end
      hold_all = 0;
      held_reads.delete();
      start_single(count, 64'h0000_0000_0300_0000 + 64'(batch) * 64'h1000, 4096);
      wait_idle(200000);

      for (int c = 0; c < count; c++)
        if (overlapped[c])
          check_outcome(c, SC_DATA_TRANSFER);
      check_outcome(count, SC_SUCCESS);
      healthy++;
      for (int r = first_read; r < first_read + count; r++)
        expect_that(!(issuer.live_map[reads[r].tag[4:0]] && issuer.generation[reads[r].tag[4:0]] == reads[r].tag[7:5]),
                    $sformatf("tag %h of batch %0d still live", reads[r].tag, batch));
      expect_that(int'(reorder.completions_dropped) == dropped && late_pieces == 0,
                  $sformatf("%0d completions dropped in batch %0d, %0d pieces after their tag was freed",
                            int'(reorder.completions_dropped) - dropped, batch, late_pieces));
      close_commands();
      for (int c = 0; c <= count; c++)
        commands[c].active = 0;
    end
    clocks(2 * TIMEOUT + 4 * TICK);
    expect_that(reads_completed == planted + plain, $sformatf("%0d of %0d tracked reads completed at their last piece",
                reads_completed, planted + plain));
    expect_that(planted > batches, $sformatf("%0d reads with an overlapping piece", planted));
    check_port_healthy();
    check_returned();
    tracking = 0;
    $display("tagloop: %0d reads with an overlapping piece, %0d without, %0d draws redrawn, %0d healthy commands",
             planted, plain, redrawn, healthy);
  endtask

  // Completion shapes -------------------------------------------------------

  // Each read of a shape test is followed by the specification alone. A piece
  // lies where its byte count puts it. It is split inside a block when it
  // neither starts at its read's first byte nor at a 64-byte boundary, or
  // neither ends at its read's last byte nor at a boundary. Above 128 bytes
  // or its byte count it counts its whole payload, and otherwise its bytes in
  // blocks not yet recorded. Only a piece that fits and is malformed for no
  // reason other than an overlap records its blocks.
  typedef struct {
    logic [7:0]  tag;
    logic [63:0] address;
    int          length;
    int          remaining;
    logic [15:0] recorded;
    int          arrived;
    int          late;
    int          planned;
    int          malformed;
    int          malformed_seen;
    int          done_seen;
    int          timeout_seen;
    longint      first_malformed;
    bit          agreed;
    string       seen;
    string       after;
  } shape_t;

  bit          shape_tracking = 0;
  shape_t      shapes [$];
  int          shape_of_index [32];
  longint      shape_error_cycle [32];
  logic [63:0] plan_address [$];
  int          plan_first [$];
  int          plan_count [$];
  bit          plan_used [$];
  int          plan_spans [$];

  // Answer the read at an address with these spans, pairs of byte offsets
  // from and to, in this order and 40 clocks apart.
  function automatic void add_plan(input logic [63:0] address, input int spans [$]);
    plan_address.push_back(address);
    plan_first.push_back(plan_spans.size());
    plan_count.push_back(spans.size() / 2);
    plan_used.push_back(0);
    foreach (spans[i])
      plan_spans.push_back(spans[i]);
  endfunction

  // Start following a read as it is issued, and give it its planned pieces.
  function automatic void follow_shape(input int read);
    shape_t shape;
    if (!shape_tracking)
      return;
    shape.tag             = reads[read].tag;
    shape.address         = reads[read].address;
    shape.length          = reads[read].size;
    shape.remaining       = reads[read].size;
    shape.recorded        = '0;
    shape.arrived         = 0;
    shape.late            = 0;
    shape.planned         = 0;
    shape.malformed       = 0;
    shape.malformed_seen  = 0;
    shape.done_seen       = 0;
    shape.timeout_seen    = 0;
    shape.first_malformed = -1;
    shape.agreed          = 1;
    shape.seen            = "";
    shape.after           = "";
    foreach (plan_address[p])
      if (!plan_used[p] && plan_address[p] == reads[read].address) begin
        for (int i = pieces.size() - 1; i >= 0; i--)
          if (pieces[i].read == read)
            pieces.delete(i);
        for (int k = 0; k < plan_count[p]; k++) begin
          automatic piece_t piece = span_piece(read, plan_spans[plan_first[p] + 2 * k],
                                               plan_spans[plan_first[p] + 2 * k + 1]);
          piece.due = cycle + 40 + 40 * longint'(k);
          pieces.push_back(piece);
        end
        plan_used[p] = 1;
        shape.planned = plan_count[p];
        break;
      end
    shapes.push_back(shape);
    shape_of_index[reads[read].tag[4:0]] = shapes.size() - 1;
  endfunction

  // Apply one piece to a followed read and say whether it is malformed.
  function automatic bit apply_shape(input int k, input int from, input int bytes, input bit bad_lower);
    logic [63:0] first = shapes[k].address + 64'(from);
    logic [63:0] past = first + 64'(bytes);
    bit oversize = bytes > 128 || bytes > shapes[k].length - from;
    bit split = !((from == 0 || first[5:0] == 6'd0) && (bytes == shapes[k].length - from || past[5:0] == 6'd0));
    logic [15:0] blocks = oversize ? '0 : span_blocks(shapes[k].address, from, from + bytes);
    int counted = oversize ? bytes : unrecorded_bytes(shapes[k].address, from, from + bytes, shapes[k].recorded);
    bit fits = counted <= shapes[k].remaining;
    bit overlap = (blocks & shapes[k].recorded) != '0;
    if (fits) begin
      shapes[k].remaining -= counted;
      if (!oversize && !split && !bad_lower)
        shapes[k].recorded |= blocks;
    end
    return oversize || split || bad_lower || overlap || !fits;
  endfunction

  // Check the tag entry that the reorder sees with a header against the
  // specification, then apply the piece.
  function automatic void judge_shape(input arrival_t arrival);
    int k = shape_of_index[arrival.tag[4:0]];
    int from;
    bit live;
    if (k < 0 || shapes[k].tag != arrival.tag)
      return;
    from = shapes[k].length - arrival.byte_count;
    live = lookup_entry.state == TAG_LIVE && lookup_entry.generation == arrival.tag[7:5];
    shapes[k].seen = {shapes[k].seen, live ? $sformatf(" %0d", lookup_entry.remaining) : " free"};
    if (shapes[k].agreed && (live != (shapes[k].remaining != 0)
                             || (live && int'(lookup_entry.remaining) != shapes[k].remaining))) begin
      shapes[k].agreed = 0;
      expect_that(0, $sformatf("tag %h at its piece %0d (bytes %0d to %0d) is %s, the specification gives %0d bytes remaining",
                               arrival.tag, shapes[k].arrived, from, from + arrival.bytes - 1,
                               live ? $sformatf("live with %0d bytes remaining", lookup_entry.remaining) : "free",
                               shapes[k].remaining));
    end
    if (shapes[k].remaining == 0) begin
      shapes[k].late++;
    end else if (apply_shape(k, from, arrival.bytes, arrival.lower != 7'(shapes[k].address + 64'(from)))) begin
      shapes[k].malformed++;
      if (shapes[k].first_malformed < 0)
        shapes[k].first_malformed = arrival.cycle;
    end
    shapes[k].after = {shapes[k].after, $sformatf(" %0d", shapes[k].remaining)};
    shapes[k].arrived++;
  endfunction

  // Count the malformed, read-done and timeout trace events of followed
  // reads, and the clock of each command's first error.
  always @(posedge clock)
    if (!reset && shape_tracking) begin
      if (completion_event.valid) begin
        automatic logic [7:0] tag = completion_event.code == TRACE_READ_DONE ? completion_event.field0[31:24]
                                                                             : completion_event.field0[7:0];
        automatic int k = shape_of_index[tag[4:0]];
        if (k >= 0 && shapes[k].tag == tag) begin
          if (completion_event.code == TRACE_MALFORMED)
            shapes[k].malformed_seen++;
          if (completion_event.code == TRACE_READ_DONE)
            shapes[k].done_seen++;
        end
      end
      if (timeout_event.valid && timeout_event.code == TRACE_TIMEOUT) begin
        automatic int k = shape_of_index[timeout_event.field0[4:0]];
        if (k >= 0 && shapes[k].tag == timeout_event.field0[7:0])
          shapes[k].timeout_seen++;
      end
      if (reorder_error_valid && shape_error_cycle[reorder_error_command] < 0)
        shape_error_cycle[reorder_error_command] = cycle;
    end

  task automatic start_shapes(input string name);
    start_test(name);
    start_tracking();
    bridge_in_order = 1;
    shapes.delete();
    plan_address.delete();
    plan_first.delete();
    plan_count.delete();
    plan_used.delete();
    plan_spans.delete();
    foreach (shape_of_index[i]) begin
      shape_of_index[i]    = -1;
      shape_error_cycle[i] = -1;
    end
    shape_tracking = 1;
  endtask

  // Check a read that the specification completes on its own pieces: every
  // header saw the bytes remaining that it gives, every planned piece was
  // judged and the tag is free.
  function automatic void check_shape_complete(input int k);
    logic [4:0] index = shapes[k].tag[4:0];
    bit live = issuer.live_map[index] && issuer.generation[index] == shapes[k].tag[7:5];
    expect_that(shapes[k].remaining == 0 && !live,
                $sformatf("read of %0d bytes at %h, tag %h %s, seen with bytes remaining%s, the specification gives%s",
                          shapes[k].length, shapes[k].address, shapes[k].tag, live ? "still live" : "free",
                          shapes[k].seen, shapes[k].after));
    expect_that(shapes[k].planned == 0 || shapes[k].arrived == shapes[k].planned,
                $sformatf("%0d of the %0d planned pieces at %h judged", shapes[k].arrived, shapes[k].planned,
                          shapes[k].address));
  endfunction

  // Legal shapes: command 0 moves one unit whose extents are given as
  // address, length, piece count and that many spans (none for the
  // completer's own cut), and a last extent that fills the unit. Every read
  // must complete with no malformed piece and no error.
  task automatic test_legal(input string name, input int list [$]);
    int offset = 0;
    int position = 0;
    int dropped;
    start_shapes(name);
    commands[0] = '{active: 1, failed: 0, aborted: 0, code: 0, units: 1, units_drained: 0, next_unit: 0, cid: 16'h51};
    unit_extents[0].delete();
    while (position < list.size()) begin
      automatic logic [63:0] address = 64'(list[position]);
      automatic int length = list[position + 1];
      automatic int count = list[position + 2];
      automatic int spans [$];
      automatic extent_t extent = '{address: address, bytes: length, unit: 0, unit_offset: offset, unit_last: 1,
                                    fill: 0};
      for (int i = 0; i < 2 * count; i++)
        spans.push_back(list[position + 3 + i]);
      if (count != 0)
        add_plan(address, spans);
      add_extent(0, extent);
      offset += length;
      position += 3 + 2 * count;
    end
    if (offset < 4096) begin
      automatic extent_t extent = '{address: 64'h0000_0000_00F8_0000, bytes: 4096 - offset, unit: 0,
                                    unit_offset: offset, unit_last: 1, fill: 0};
      add_extent(0, extent);
    end
    dropped = int'(reorder.completions_dropped);
    wait_idle(100000);
    clocks(2 * TIMEOUT + 4 * TICK);
    check_outcome(0, SC_SUCCESS);
    expect_that(shape_error_cycle[0] < 0, $sformatf("command 0 failed at clock %0d", shape_error_cycle[0]));
    foreach (plan_used[p])
      expect_that(plan_used[p], $sformatf("no read at %h", plan_address[p]));
    foreach (shapes[k]) begin
      check_shape_complete(k);
      expect_that(shapes[k].malformed == 0 && shapes[k].malformed_seen == 0,
                  $sformatf("read of %0d bytes at %h: %0d malformed-completion events, the specification gives %0d",
                            shapes[k].length, shapes[k].address, shapes[k].malformed_seen, shapes[k].malformed));
      expect_that(shapes[k].done_seen == 1, $sformatf("read of %0d bytes at %h: %0d read-done events",
                                                      shapes[k].length, shapes[k].address, shapes[k].done_seen));
    end
    expect_that(int'(reorder.completions_dropped) == dropped,
                $sformatf("%0d completions dropped", int'(reorder.completions_dropped) - dropped));
    check_port_healthy();
    check_returned();
    $display("tagloop: %0d reads, %0d of them with planned pieces, all complete", shapes.size(), plan_used.size());
    shape_tracking = 0;
    tracking = 0;
  endtask

  // Check the pieces of command 0's read against the bytes remaining and
  // malformed pieces worked out by hand, its malformed events, and SC 0x04
  // within four clocks of its first malformed piece's header.
  function automatic void check_shape_pieces(input int expected [$], input int malformed);
    string expected_line = "";
    foreach (expected[i])
      expected_line = {expected_line, $sformatf(" %0d", expected[i])};
    expect_that(shapes[0].after == expected_line && shapes[0].malformed == malformed,
                $sformatf("the specification gives bytes remaining%s and %0d malformed pieces, worked by hand%s and %0d",
                          shapes[0].after, shapes[0].malformed, expected_line, malformed));
    expect_that(shapes[0].malformed_seen == shapes[0].malformed,
                $sformatf("%0d malformed-completion events, the specification gives %0d", shapes[0].malformed_seen,
                          shapes[0].malformed));
    expect_that(shape_error_cycle[0] >= shapes[0].first_malformed && shapes[0].first_malformed >= 0
                && shape_error_cycle[0] <= shapes[0].first_malformed + 4,
                $sformatf("command 0 failed at clock %0d, its first malformed piece was taken at clock %0d",
                          shape_error_cycle[0], shapes[0].first_malformed));
    $display("tagloop: tag %h seen with bytes remaining%s at its pieces, %0d malformed-completion events, SC 0x04 %0d clocks after the first malformed piece",
             shapes[0].tag, shapes[0].seen, shapes[0].malformed_seen, shape_error_cycle[0] - shapes[0].first_malformed);
  endfunction

  // Split and oversized pieces: one read of command 0 is answered by the
  // given spans in this order, beside a healthy 4 KB command 1. Expected
  // gives the bytes remaining after each span, worked out by hand, and
  // malformed the malformed pieces among them. The command must fail with
  // SC 0x04 within four clocks of the first malformed piece's header, the
  // read must complete at its last span, and nothing may time out.
  task automatic send_shape(input string name, input logic [63:0] address, input int length, input int spans [$],
                            output int dropped);
    int count = spans.size() / 2;
    int waited = 0;
    start_shapes(name);
    add_plan(address, spans);
    start_single(0, address, length);
    wait_reads(1, 400);
    expect_that(reads[0].address == address && reads[0].size == length,
                $sformatf("one read of %0d bytes at %h, got %0d at %h", length, address, reads[0].size,
                          reads[0].address));
    dropped = int'(reorder.completions_dropped);
    start_single(1, 64'h0000_0000_00F0_0000, 4096);

    // wait for every span to be judged
    while (shapes[0].arrived < count && waited < 40 * count * 40) begin
      clocks(1);
      waited++;
    end
    clocks(20);
  endtask

  task automatic test_shape(input string name, input logic [63:0] address, input int length, input int spans [$],
                            input int expected [$], input int malformed);
    int dropped;
    send_shape(name, address, length, spans, dropped);

    // the tag must be free right after the last piece
    check_shape_complete(0);
    check_shape_pieces(expected, malformed);

    // a timeout or a forced retrain would come within two timeouts
    wait_idle(100000);
    clocks(2 * TIMEOUT + 4 * TICK);
    check_outcome(0, SC_DATA_TRANSFER);
    expect_that(commands[0].units_drained == 0, "failed command hands off no unit");
    check_outcome(1, SC_SUCCESS);
    for (int k = 1; k < shapes.size(); k++) begin
      check_shape_complete(k);
      expect_that(shapes[k].malformed == 0 && shapes[k].malformed_seen == 0 && shapes[k].done_seen == 1,
                  $sformatf("read of command 1 at %h: %0d malformed pieces, %0d malformed-completion and %0d read-done events",
                            shapes[k].address, shapes[k].malformed, shapes[k].malformed_seen, shapes[k].done_seen));
    end
    expect_that(int'(reorder.completions_dropped) == dropped && shapes[0].late == 0,
                $sformatf("%0d completions dropped, %0d pieces after the read completed",
                          int'(reorder.completions_dropped) - dropped, shapes[0].late));
    check_port_healthy();
    check_returned();
    shape_tracking = 0;
    tracking = 0;
  endtask

  // A split piece met by an extra piece or a repeat of its bytes: one read
  // of command 0 is answered by the given spans as in test_shape, but its
  // bytes remaining never reach 0. The tag must stay live after the last
  // span, time out once, and then stay quarantined with its credit, never
  // freed or granted again, until the retrain that the port forces one
  // timeout later. Command 0 keeps SC 0x04, and command 1 beside it and
  // command 2 issued during the quarantine must succeed.
  task automatic test_split_quarantine(input string name, input logic [63:0] address, input int length,
                                       input int spans [$], input int expected [$], input int malformed);
    int count = spans.size() / 2;
    int credit = reservation(address, length);
    int dropped;
    int waited = 0;
    logic [7:0] tag;
    logic [4:0] index;
    send_shape(name, address, length, spans, dropped);
    tag = reads[0].tag;
    index = tag[4:0];

    // check the pieces
    expect_that(shapes[0].arrived == count, $sformatf("%0d of %0d pieces judged", shapes[0].arrived, count));
    expect_that(issuer.live_map[index] && issuer.generation[index] == tag[7:5] && shapes[0].remaining != 0,
                $sformatf("tag %h is %s after its last piece, the specification gives %0d bytes remaining", tag,
                          issuer.live_map[index] ? string'("live") : string'("not live"), shapes[0].remaining));
    check_shape_pieces(expected, malformed);

    // wait for the timeout
    waited = 0;
    while (!issuer.quarantine_map[index] && waited < 2 * TIMEOUT) begin
      clocks(1);
      waited++;
    end
    clocks(4);
    expect_that(issuer.quarantine_map[index] && issuer.quarantined == 6'd1,
                $sformatf("tag %h not quarantined, %0d tags quarantined", tag, issuer.quarantined));
    expect_that(shapes[0].timeout_seen == 1 && timeouts_seen == 1,
                $sformatf("%0d timeout events for tag %h, %0d tags retired on the port", shapes[0].timeout_seen, tag,
                          timeouts_seen));
    expect_that(issuer.tags_free == 6'd31 && issuer.credit_free == 10'(352 - credit),
                $sformatf("tags_free %0d and credit_free %0d with tag %h quarantined, expected 31 and %0d",
                          issuer.tags_free, issuer.credit_free, tag, 352 - credit));
    $display("tagloop: tag %h quarantined %0d clocks after its last piece, holding %0d credit beats", tag,
             waited + 20, credit);

    // issue a command during the quarantine
    start_single(2, 64'h0000_0000_00F4_0000, 4096);
    wait_idle(100000);
    expect_that(!retrain_request && issuer.quarantine_map[index] && issuer.quarantined == 6'd1
                && timeouts_seen == 1, "quarantine unchanged while commands 1 and 2 complete");
    check_outcome(0, SC_DATA_TRANSFER);
    expect_that(commands[0].units_drained == 0, "failed command hands off no unit");
    check_outcome(1, SC_SUCCESS);
    check_outcome(2, SC_SUCCESS);
    for (int k = 1; k < shapes.size(); k++) begin
      expect_that(shapes[k].tag[4:0] != index, $sformatf("quarantined index %0d granted to the read at %h", index,
                                                         shapes[k].address));
      check_shape_complete(k);
      expect_that(shapes[k].malformed == 0 && shapes[k].malformed_seen == 0 && shapes[k].done_seen == 1
                  && shapes[k].timeout_seen == 0,
                  $sformatf("read at %h: %0d malformed pieces, %0d malformed-completion, %0d read-done and %0d timeout events",
                            shapes[k].address, shapes[k].malformed, shapes[k].malformed_seen, shapes[k].done_seen,
                            shapes[k].timeout_seen));
    end
    expect_that(shapes[0].done_seen == 0, $sformatf("%0d read-done events for tag %h", shapes[0].done_seen, tag));

    // the quarantine ends only at the forced retrain
    waited = 0;
    while (!retrain_request && waited < 2 * TIMEOUT) begin
      clocks(1);
      waited++;
    end
    expect_that(retrain_request, "no retrain requested for the quarantined tag");
    expect_that(issuer.quarantine_map[index] && issuer.live_map == '0,
                $sformatf("tag %h %s and %0d reads live at the retrain request", tag,
                          issuer.quarantine_map[index] ? string'("quarantined") : string'("out of quarantine"),
                          $countones(issuer.live_map)));
    $display("tagloop: retrain requested with tag %h quarantined, %0d reads completed beside it", tag,
             shapes.size() - 1);
    relink(60);
    clocks(40);
    expect_that(int'(reorder.completions_dropped) == dropped && shapes[0].late == 0,
                $sformatf("%0d completions dropped, %0d pieces after the read completed",
                          int'(reorder.completions_dropped) - dropped, shapes[0].late));
    expect_that(timeouts_seen == 1, $sformatf("%0d tags retired on the port", timeouts_seen));
    check_returned();
    shape_tracking = 0;
    tracking = 0;
  endtask


  // Header outcomes ----------------------------------------------------------

  // Count the trace records of one tag: read done, dropped and malformed
  // completions, and timeouts.
  logic [7:0] watched_tag;
  bit         watching = 0;
  int         watched_done;
  int         watched_dropped;
  int         watched_malformed;
  int         watched_timeouts;
  int         timeouts_any;
  int         own_clock_hits;
  longint     watched_headers [$];
  longint     watched_retire_clock;
  int         watched_quarantine_clocks;
  int         quarantined_most;

  always @(posedge clock)
    if (watching && !reset) begin
      if (reorder.header && reorder.header_index == watched_tag[4:0])
        watched_headers.push_back(cycle);
      if (issuer.retire_now[watched_tag[4:0]] && watched_retire_clock < 0)
        watched_retire_clock = cycle;
      if (issuer.quarantine_map[watched_tag[4:0]] && issuer.generation[watched_tag[4:0]] == watched_tag[7:5])
        watched_quarantine_clocks++;
      if (int'(issuer.quarantined) > quarantined_most)
        quarantined_most = int'(issuer.quarantined);
      if (completion_event.valid) begin
        automatic logic [7:0] tag = completion_event.code == TRACE_READ_DONE ? completion_event.field0[31:24]
                                                                             : completion_event.field0[7:0];
        if (tag == watched_tag) begin
          if (completion_event.code == TRACE_READ_DONE) watched_done++;
          if (completion_event.code == TRACE_DROPPED)   watched_dropped++;
          if (completion_event.code == TRACE_MALFORMED) watched_malformed++;
        end
      end
      if (timeout_event.valid && timeout_event.code == TRACE_TIMEOUT) begin
        timeouts_any++;
        if (timeout_event.field0[7:0] == watched_tag)
          watched_timeouts++;
      end
      if (reorder.header && reorder.header_index == watched_tag[4:0] && issuer.retire_now[watched_tag[4:0]])
        own_clock_hits++;
    end

  task automatic watch_tag(input logic [7:0] tag);
    watched_tag       = tag;
    watched_done      = 0;
    watched_dropped   = 0;
    watched_malformed = 0;
    watched_timeouts  = 0;
    timeouts_any      = 0;
    own_clock_hits    = 0;
    watched_headers.delete();
    watched_retire_clock      = -1;
    watched_quarantine_clocks = 0;
    quarantined_most          = 0;
    watching          = 1;
  endtask

  // A header is judged against its tag as it stands after the retirements of
  // its own clock, so a timeout or a link loss in that clock wins.
  always @(posedge clock)
    if (!reset && reorder.header && reorder.tag_match) begin
      automatic int index = int'(reorder.header_index);
      automatic bit retired = issuer.retire_now[index];
      expect_that(reorder.tag_live == (issuer.live_map[index] && !retired)
                  && reorder.tag_quarantined == (issuer.quarantine_map[index] || retired),
                  $sformatf("header of tag %0d judged %s with the tag %s in its own clock", index,
                            reorder.tag_live ? string'("live") : string'("quarantined"),
                            retired ? string'("retired")
                                    : issuer.live_map[index] ? string'("live") : string'("quarantined")));
    end

  // A piece whose Length field differs from the payload that it carries is
  // malformed, but it counts its real payload, so the read's other pieces
  // complete its tag and free it with no timeout and no retrain. The read is
  // a command's first 512-byte read or a descriptor fetch, answered in 64-byte
  // pieces, and the second piece of the read carries the wrong Length field.
  task automatic test_length_field(input int offset, input bit fetch);
    int read_pieces [$];
    int dropped;
    start_test($sformatf("%s piece with a Length field of %0d doublewords over 16",
                         fetch ? "descriptor fetch" : "data read", 16 + offset));
    split_mode = 1;
    hold_all = 1;
    if (fetch) begin
      fetch_t request;
      commands[3] = '{active: 1, failed: 0, aborted: 0, code: 0, units: 0, units_drained: 0, next_unit: 0,
                      cid: 16'h3};
      request = '{command: 3, address: 64'h0000_0000_0125_0000, bytes: 512, buffer: 0};
      fetch_queue.push_back(request);
    end else begin
      start_single(0, 64'h0000_0000_0124_0000, 4096);
    end
    start_single(1, 64'h0000_0000_0126_0000, 4096);
    wait_reads(fetch ? 2 : 8, 800);
    foreach (pieces[i])
      if (pieces[i].read == 0)
        read_pieces.push_back(i);
    expect_that(read_pieces.size() == 8, $sformatf("first read in %0d pieces, expected 8", read_pieces.size()));
    foreach (read_pieces[k])
      if (pieces[read_pieces[k]].address == reads[0].address + 64)
        pieces[read_pieces[k]].length_offset = offset;
    watch_tag(reads[0].tag);
    dropped = int'(reorder.completions_dropped);
    hold_all = 0;
    foreach (reads[i])
      release_read(i);
    wait_idle(100000);
    clocks(2 * TIMEOUT + 4 * TICK);
    if (fetch) begin
      expect_that(fetches_failed == 1 && fetches_done == 0, $sformatf("fetch reported %0d done and %0d failed",
                  fetches_done, fetches_failed));
      expect_that(fetch_pending[0] == 0, "the fetch got its done");
      check_outcome(3, SC_DATA_TRANSFER);
    end else begin
      check_outcome(0, SC_DATA_TRANSFER);
      expect_that(commands[0].units_drained == 0, "failed command hands off no unit");
    end
    check_outcome(1, SC_SUCCESS);
    expect_that(watched_malformed == 1, $sformatf("%0d malformed records for the read", watched_malformed));
    expect_that(timeouts_any == 0, $sformatf("%0d timeouts", timeouts_any));
    expect_that(!retrain_request, "retrain requested");
    expect_that(int'(reorder.completions_dropped) == dropped, "completions dropped");
    close_commands();
    check_returned();
    watching = 0;
  endtask

  // Sweep the last piece of a read across its tag's timeout, so that one run
  // brings its header in the timeout's own clock. The timeout must win: the
  // piece is dropped and counted, and its bytes release the quarantined tag.
  // A piece before the timeout completes the read instead.
  task automatic test_timeout_meets_header();
    longint start;
    longint timeout_clock = -1;
    int hits = 0;
    int earlier = 0;
    int later = 0;
    start_test("completion in its tag's timeout clock: locate the timeout");
    start = cycle;
    hold_all = 1;
    gap_percent = 0;
    start_single(0, 64'h0000_0000_0128_0000, 64);
    wait_reads(1, 400);
    while (timeout_clock < 0 && cycle - start < 4 * TIMEOUT) begin
      clocks(1);
      if (issuer.timeout && issuer.scan_index == reads[0].tag[4:0])
        timeout_clock = cycle - start;
    end
    expect_that(timeout_clock > 0, "the held read timed out");
    foreach (reads[i])
      discard_read(i);
    close_commands();
    for (int shift = -12; shift <= 6; shift++) begin
      int dropped;
      start_test("completion in its tag's timeout clock");
      start = cycle;
      hold_all = 1;
      gap_percent = 0;
      start_single(0, 64'h0000_0000_0128_0000, 64);
      wait_reads(1, 400);
      watch_tag(reads[0].tag);
      dropped = int'(reorder.completions_dropped);
      while (cycle - start < timeout_clock + longint'(shift))
        clocks(1);
      release_read(0);
      clocks(40);
      if (own_clock_hits != 0)
        hits++;
      if (watched_timeouts != 0) begin
        later++;
        check_outcome(0, SC_TRANSPORT);
        expect_that(watched_dropped == 1 && watched_done == 0,
                    $sformatf("shift %0d: timed-out read has %0d dropped and %0d read-done records", shift,
                              watched_dropped, watched_done));
        expect_that(int'(reorder.completions_dropped) == dropped + 1,
                    $sformatf("shift %0d: DROPPED_CPL rose by %0d", shift, int'(reorder.completions_dropped) - dropped));
      end else begin
        earlier++;
        expect_that(watched_done == 1 && watched_dropped == 0,
                    $sformatf("shift %0d: read has %0d read-done and %0d dropped records", shift, watched_done,
                              watched_dropped));
        expect_that(!commands[0].failed, $sformatf("shift %0d: command failed with %h", shift, commands[0].code));
      end
      expect_that(issuer.quarantined == 6'd0 && issuer.tags_free == 6'd32,
                  $sformatf("shift %0d: %0d quarantined and %0d free after the last piece", shift, issuer.quarantined,
                            issuer.tags_free));
      watching = 0;
      close_commands();
      check_returned();
    end
    $display("tagloop: timeout sweep, %0d pieces before the timeout, %0d after, %0d in its clock", earlier, later, hits);
    expect_that(hits > 0, "no piece arrived in its tag's timeout clock");
    expect_that(earlier > 0 && later > 0, "sweep missed one side of the timeout");
  endtask

  // Drop the link at every clock around the header of a read's only piece.
  // The retirement of the first clock with the link down must win over a
  // header in that clock, as the timeout does, and a header in a later clock
  // finds its tag retired. A receive-domain reset drops rx_link_up the same
  // way. A header just before the loss is taken, and its tag can still be
  // retired while the header's update is written.
  task automatic test_link_loss_meets_header();
    int hits = 0;
    int taken = 0;
    int dropped_runs = 0;
    for (int shift = 0; shift < 12; shift++) begin
      int dropped;
      start_test("completion in the first clock of a link loss");
      hold_all = 1;
      gap_percent = 0;
      start_single(0, 64'h0000_0000_0129_0000, 64);
      wait_reads(1, 400);
      clocks(20);
      watch_tag(reads[0].tag);
      dropped = int'(reorder.completions_dropped);
      release_read(0);
      clocks(shift);
      rx_link_up <= 1'b0;
      clocks(30);
      expect_that(watched_done + watched_dropped == 1,
                  $sformatf("shift %0d: read has %0d read-done and %0d dropped records", shift, watched_done,
                            watched_dropped));
      if (own_clock_hits != 0) begin
        hits++;
        expect_that(watched_dropped == 1, $sformatf("shift %0d: header in the first clock of the loss taken", shift));
      end
      if (watched_dropped != 0) begin
        dropped_runs++;
        check_outcome(0, SC_TRANSPORT);
        expect_that(int'(reorder.completions_dropped) == dropped + 1,
                    $sformatf("shift %0d: DROPPED_CPL rose by %0d", shift, int'(reorder.completions_dropped) - dropped));
      end else begin
        taken++;
      end
      watching = 0;
      relink(20);
      close_commands();
      check_returned();
    end
    $display("tagloop: link loss sweep, %0d reads taken, %0d dropped, %0d headers in the first clock of the loss",
             taken, dropped_runs, hits);
    expect_that(hits > 0, "no header arrived in the first clock of the loss");
    expect_that(taken > 0 && dropped_runs > 0, "sweep missed one side of the loss");
  endtask

  // Start one read of command 0 at 4 bytes past a 64-byte boundary, whose
  // first piece (60 bytes) is sent at once. The rest waits for release_read:
  // a successful completion without data that carries the byte count and
  // lower address of the last 4 bytes, then those 4 bytes, and with ahead a
  // 128-byte piece in front of the two, as a bridge sent them in the field.
  task automatic start_empty_pair(input string name, input bit ahead, output longint start);
    logic [63:0] address = ahead ? 64'h0000_0000_012A_0004 : 64'h0000_0000_012B_0004;
    int length = ahead ? 192 : 64;
    piece_t piece;
    start_test(name);
    mrd_ready_percent = 100;
    gap_percent = 0;
    bridge_in_order = 1;
    hold_all = 1;
    start = cycle;
    start_single(0, address, length);
    wait_reads(1, 400);
    expect_that(reads[0].address == address && reads[0].size == length,
                $sformatf("one read of %0d bytes at %h, got %0d at %h", length, address, reads[0].size,
                          reads[0].address));
    watch_tag(reads[0].tag);

    // replace the completer's own cut
    for (int i = pieces.size() - 1; i >= 0; i--)
      if (pieces[i].read == 0)
        pieces.delete(i);
    pieces.push_back(span_piece(0, 0, 60));
    if (ahead) begin
      piece = span_piece(0, 60, length - 4);
      piece.due = cycle + 100 * TIMEOUT;
      pieces.push_back(piece);
    end
    piece = span_piece(0, length - 4, length);
    piece.due = cycle + 100 * TIMEOUT;
    piece.empty = 1;
    pieces.push_back(piece);
    piece.empty = 0;
    pieces.push_back(piece);
    held_reads.delete();
    hold_all = 0;
  endtask

  // Sweep a completion without data and the next piece of its tag, sent back
  // to back and judged one or two clocks apart, across the tag's timeout
  // clock. A header before the timeout is taken and one in the timeout clock
  // or later is dropped, so the completion without data fails the command
  // with SC 0x04 when it comes first. A tag update written in the timeout clock (a header in the clock
  // before) may hold the timeout off, and the tag then stays live. Either
  // way every header must be judged as the tag ends up: dropped and counted
  // only with a timeout record and a quarantine that the tag's own bytes
  // end, and taken otherwise.
  task automatic test_empty_pair_meets_timeout(input bit ahead);
    string name = ahead ? "completion without data behind a 128-byte piece, across its tag's timeout"
                        : "completion without data and the next piece, across its tag's timeout";
    int headers = ahead ? 4 : 3;
    longint start;
    longint timeout_clock;
    int earlier = 0;
    int later = 0;
    int met = 0;
    int met_timed_out = 0;
    int held_off = 0;

    // locate the timeout clock with the held pieces never sent
    start_empty_pair(name, ahead, start);
    while (watched_retire_clock < 0 && cycle - start < 4 * TIMEOUT)
      clocks(1);
    clocks(4);
    timeout_clock = watched_retire_clock - start;
    expect_that(watched_retire_clock >= 0 && watched_timeouts == 1 && watched_quarantine_clocks > 0,
                $sformatf("held read retired at clock %0d with %0d timeout records, quarantined for %0d clocks",
                          timeout_clock, watched_timeouts, watched_quarantine_clocks));
    foreach (reads[i])
      discard_read(i);
    watching = 0;
    close_commands();
    if (watched_retire_clock < 0)
      return;

    for (int shift = -22; shift <= 6; shift++) begin
      int dropped;
      int expected_dropped = 0;
      longint empty_header;
      longint last_header;
      bit timed_out;
      bit update_in_timeout = 0;
      string point;
      start_empty_pair(name, ahead, start);
      dropped = int'(reorder.completions_dropped);
      while (cycle - start < timeout_clock + longint'(shift))
        clocks(1);
      release_read(0);
      clocks(40 + 2 * TICK);

      // place the pair against the timeout
      if (watched_headers.size() != headers
          || !(watched_headers[headers - 1] - watched_headers[headers - 2] inside {1, 2})) begin
        string seen = "";
        foreach (watched_headers[k])
          seen = {seen, $sformatf(" %0d", watched_headers[k] - start)};
        expect_that(0, $sformatf("shift %0d: headers of the tag at clocks%s, expected %0d with the last two one or two clocks apart",
                                 shift, seen, headers));
        watching = 0;
        close_commands();
        continue;
      end
      empty_header = watched_headers[headers - 2] - start;
      last_header = watched_headers[headers - 1] - start;
      foreach (watched_headers[k]) begin
        if (watched_headers[k] - start >= timeout_clock)
          expected_dropped++;
        if (watched_headers[k] - start == timeout_clock - 1)
          update_in_timeout = 1;
      end
      point = $sformatf("last piece %0d clocks from its tag's timeout", last_header - timeout_clock);
      timed_out = watched_timeouts != 0 || watched_quarantine_clocks != 0;
      if (last_header == timeout_clock) begin
        met++;
        if (timed_out)
          met_timed_out++;
      end else if (last_header < timeout_clock) begin
        earlier++;
      end else begin
        later++;
      end
      if (!timed_out && last_header >= timeout_clock)
        held_off++;

      // the judgement and the timeout agree
      expect_that(timed_out || last_header < timeout_clock || update_in_timeout,
                  $sformatf("%s: no timeout, and no update of the tag was written in the timeout clock", point));
      expect_that(!timed_out || last_header >= timeout_clock,
                  $sformatf("%s: timed out although the read completed before it", point));
      expect_that(watched_done == 0, $sformatf("%s: %0d read-done records for a failed command's read", point,
                                               watched_done));
      if (timed_out) begin
        expect_that(watched_timeouts == 1 && watched_quarantine_clocks > 0 && watched_retire_clock - start == timeout_clock,
                    $sformatf("%s: %0d timeout records, quarantined for %0d clocks, retired at clock %0d, expected %0d",
                              point, watched_timeouts, watched_quarantine_clocks, watched_retire_clock - start,
                              timeout_clock));
        expect_that(watched_dropped == expected_dropped && int'(reorder.completions_dropped) - dropped == expected_dropped,
                    $sformatf("%s: %0d dropped records and DROPPED_CPL up by %0d, %0d headers at or after the timeout",
                              point, watched_dropped, int'(reorder.completions_dropped) - dropped, expected_dropped));
        expect_that(watched_malformed == (empty_header < timeout_clock ? 1 : 0),
                    $sformatf("%s: %0d malformed records for a timed-out read", point, watched_malformed));
        expect_that(quarantined_most == 1, $sformatf("%s: at most %0d tags quarantined", point, quarantined_most));
        check_outcome(0, empty_header < timeout_clock ? SC_DATA_TRANSFER : SC_TRANSPORT);
      end else begin
        expect_that(watched_dropped == 0 && int'(reorder.completions_dropped) == dropped,
                    $sformatf("%s: %0d dropped records and DROPPED_CPL up by %0d for a tag neither timed out nor quarantined",
                              point, watched_dropped, int'(reorder.completions_dropped) - dropped));
        expect_that(watched_malformed == 1, $sformatf("%s: %0d malformed records for a read that did not time out",
                                                      point, watched_malformed));
        expect_that(quarantined_most == 0, $sformatf("%s: %0d tags quarantined", point, quarantined_most));
        check_outcome(0, SC_DATA_TRANSFER);
      end
      expect_that(issuer.quarantined == 6'd0 && issuer.tags_free == 6'd32 && issuer.credit_free == 10'd352,
                  $sformatf("%s: %0d quarantined, %0d tags and %0d credit beats free after the last piece", point,
                            issuer.quarantined, issuer.tags_free, issuer.credit_free));
      watching = 0;
      close_commands();
      check_returned();
    end
    $display("tagloop: %s: %0d points before the timeout, %0d after, %0d in its clock (%0d of them timed out), %0d held off by an update",
             name, earlier, later, met, met_timed_out, held_off);
    expect_that(met > 0, "no last piece arrived in its tag's timeout clock");
    expect_that(earlier > 0 && later > 0, "sweep missed one side of the timeout");
  endtask

  // Murphi counterexamples --------------------------------------------------

  task automatic model_timeout_frees_tag();
    int dropped;
    start_test("model timeout_frees_tag");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0100_0000, 64);
    wait_reads(1, 400);
    clocks(TIMEOUT + 4 * TICK);
    check_outcome(0, SC_TRANSPORT);
    expect_that(issuer.quarantined == 6'd1, "tag quarantined");
    expect_that(issuer.tags_free == 6'd31 && issuer.credit_free == 10'd347, "neither tags nor credit rise");
    dropped = int'(reorder.completions_dropped);
    release_read(0);
    clocks(100);
    expect_that(int'(reorder.completions_dropped) == dropped + 1, "late completion dropped and counted");
    check_returned();
  endtask

  task automatic model_credit_at_timeout();
    start_test("model credit_at_timeout");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0101_0000, 64);
    wait_reads(1, 400);
    rx_link_up <= 1'b0;
    clocks(60);
    check_outcome(0, SC_TRANSPORT);
    expect_that(issuer.credit_free == 10'd347, "credit 5 beats short while the link is down");
    relink(10);
    clocks(20);
    check_returned();
  endtask

  task automatic model_no_quarantine_timeout();
    start_test("model no_quarantine_timeout");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0102_0000, 64);
    wait_reads(1, 400);
    foreach (reads[i])
      discard_read(i);
    clocks(TIMEOUT + 3 * TICK);
    check_outcome(0, SC_TRANSPORT);
    expect_that(!retrain_request, "no retrain at the first timeout");
    clocks(TIMEOUT + 3 * TICK + 64);
    expect_that(retrain_request, "retrain one further timeout later");
    relink(60);
    clocks(20);
    check_returned();
  endtask

  task automatic model_byte_count_against_remaining();
    int dropped;
    start_test("model byte_count_against_remaining");
    hold_all = 1;
    split_mode = 1;
    start_single(0, 64'h0000_0000_0103_0000, 128);
    wait_reads(1, 400);
    dropped = int'(reorder.completions_dropped);
    expect_that(pieces.size() == 2 && pieces[1].byte_count == 64, "read split into byte counts 128 and 64");
    pieces[1].due = cycle;
    pieces[0].due = cycle + 30;
    held_reads.delete();
    hold_all = 0;
    clocks(60);
    finish_unit(0, 64'h0000_0000_0104_0000, 128);
    wait_idle(100000);
    check_outcome(0, SC_SUCCESS);
    expect_that(int'(reorder.completions_dropped) == dropped, "nothing dropped");
    check_returned();
  endtask

  task automatic model_relink_keeps_completions();
    int dropped;
    start_test("model relink_keeps_completions");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0105_0000, 64);
    wait_reads(1, 400);
    dropped = int'(reorder.completions_dropped);
    relink(60);
    clocks(20);
    check_outcome(0, SC_TRANSPORT);
    expect_that(pieces.size() == 0, "held completion discarded at training");
    expect_that(int'(reorder.completions_dropped) == dropped, "nothing delivered");
    check_returned();
  endtask

  task automatic model_grant_quarantined_tag();
    logic [7:0] first_tag;
    start_test("model grant_quarantined_tag");
    hold_all = 1;
    start_single(0, 64'h0000_0000_0106_0000, 64);
    wait_reads(1, 400);
    first_tag = reads[0].tag;
    clocks(TIMEOUT + 4 * TICK);
    hold_all = 0;
    start_single(1, 64'h0000_0000_0107_0000, 4096);
    wait_reads(2, 400);
    expect_that(reads[1].tag[4:0] != first_tag[4:0], "second read takes another index");
    release_read(0);
    wait_idle(100000);
    check_outcome(0, SC_TRANSPORT);
    check_outcome(1, SC_SUCCESS);
    check_returned();
  endtask

  task automatic model_late_tag_update();
    int freed_at = -1;
    int second_update = -1;
    start_test("model late_tag_update");
    hold_all = 1;
    split_mode = 1;
    gap_percent = 0;
    bridge_in_order = 1;
    start_single(0, 64'h0000_0000_0108_0030, 32);
    wait_reads(1, 400);
    expect_that(pieces.size() == 2 && pieces[0].bytes == 16 && pieces[1].bytes == 16, "two 16-byte pieces");
    hold_all = 0;
    release_read(0);
    for (int t = 0; t < 40; t++) begin
      clocks(1);
      if (tag_update_valid && tag_update_remaining == 0)
        second_update = t;
      if (issuer.release_valid)
        freed_at = t;
    end
    expect_that(second_update >= 0 && freed_at == second_update + 1, "tag freed in the clock after the last update");
    finish_unit(0, 64'h0000_0000_0109_0000, 32);
    wait_idle(100000);
    check_outcome(0, SC_SUCCESS);
    check_returned();
  endtask

  // Sweep the completion's arrival across the timeout so that one run meets the
  // scan while its last update is written.
  task automatic model_timeout_at_zero_remaining();
    int hits = 0;
    for (int shift = -TICK; shift <= 2 * TICK; shift++) begin
      bit hit = 0;
      start_test("model timeout_at_zero_remaining");
      hold_all = 1;
      start_single(0, 64'h0000_0000_010A_0000, 64);
      wait_reads(1, 400);
      clocks(TIMEOUT + shift);
      release_read(0);
      for (int t = 0; t < 6 * TICK; t++) begin
        clocks(1);
        if (issuer.scan_index == reads[0].tag[4:0] && issuer.scan_expired && issuer.live_map[reads[0].tag[4:0]]
            && issuer.remaining[reads[0].tag[4:0]] == 0)
          hit = 1;
      end
      if (hit) begin
        hits++;
        expect_that(!commands[0].failed, "no timeout for a tag with no bytes outstanding");
      end
      expect_that(issuer.quarantined == 0 || commands[0].failed, "quarantine only with a timeout");
      foreach (reads[i])
        discard_read(i);
      close_commands();
      wait_idle(2000);
      expect_that(issuer.tags_free == 6'd32 && issuer.credit_free == 10'd352 && reorder.slots_free == 4'd8
                  && issuer.quarantined == 6'd0, "counts return after the sweep point");
    end
    expect_that(hits > 0, "sweep met the scan at zero remaining");
  endtask

  // Drop the link at every clock around the grant of a read.
  task automatic model_retire_on_link_loss_edge();
    int granted_before = 0;
    for (int shift = 0; shift < 10; shift++) begin
      int waited = 0;
      start_test("model retire_on_link_loss_edge");
      delay_min = 300;
      delay_max = 300;
      start_single(0, 64'h0000_0000_010B_0000, 64);
      clocks(shift);
      rx_link_up <= 1'b0;
      clocks(40);
      if (reads.size() != 0) begin
        granted_before++;
        expect_that(issuer.quarantined == 6'd1, "tag granted before the link loss is quarantined");
        check_outcome(0, SC_TRANSPORT);
      end
      relink(20);
      wait_idle(4000);
      close_commands();
      check_returned();
    end
    expect_that(granted_before > 0 && granted_before < 10, "link lost both before and after the grant");
  endtask

  task automatic model_train_with_update_in_flight();
    int waited = 0;
    start_test("model train_with_update_in_flight");
    gap_percent = 0;
    delay_min = 0;
    delay_max = 0;
    start_single(0, 64'h0000_0000_010C_0000, 64);
    while (!issuer.grant && waited < 400) begin
      @(negedge clock);
      waited++;
    end
    clocks(1);
    rx_link_up <= 1'b0;
    clocks(1);
    rx_link_up <= 1'b1;
    clocks(60);
    forget_finished_reads();
    foreach (reads[i])
      discard_read(i);
    clocks(20);
    expect_that(issuer.tags_free == 6'd32 && issuer.credit_free == 10'd352, "tags and credit return once");
    close_commands();
    check_returned();
  endtask

  task automatic model_credit_counter_priority();
    int hits = 0;
    for (int shift = 0; shift < 24; shift++) begin
      bit hit = 0;
      start_test("model credit_counter_priority");
      gap_percent = 0;
      mrd_ready_percent = 100;
      hold_all = 1;
      start_single(0, 64'h0000_0000_010D_0000, 64);
      wait_reads(1, 400);
      release_read(0);
      hold_all = 1;
      clocks(shift);
      start_single(1, 64'h0000_0000_010E_0000, 64);
      for (int t = 0; t < 40; t++) begin
        clocks(1);
        if (issuer.grant && issuer.release_valid)
          hit = 1;
      end
      if (hit)
        hits++;
      expect_that(issuer.credit_free == 10'd347, $sformatf("credit_free %0d with the second read out", issuer.credit_free));
      foreach (reads[i])
        release_read(i);
      hold_all = 0;
      clocks(200);
      expect_that(issuer.credit_free == 10'd352, "credit_free 352 after both reads");
      close_commands();
      expect_that(reorder.slots_free == 4'd8, "slots return after the sweep point");
    end
    expect_that(hits > 0, "a release met a grant in one clock");
  endtask

  // No tag stays live once the link has been down for a few clocks.
  int link_down_clocks = 0;

  always @(posedge clock) begin
    link_down_clocks <= rx_link_up ? 0 : link_down_clocks + 1;
    if (!reset && link_down_clocks >= 3)
      expect_that(issuer.live_map == '0, "live tag while the link is down");
  end

  // Every accepted completion of a healthy command must be placed and counted.
  always @(posedge clock)
    if (!reset && reorder.header && reorder.tag_live && !reorder.fail && !reorder.entry.descriptor
        && commands[reorder.entry.command].active && !commands[reorder.entry.command].failed
        && !commands[reorder.entry.command].aborted
        && !(reorder_error_valid && reorder_error_command == reorder.entry.command))
      expect_that(reorder.place, $sformatf("completion of command %0d not placed (failed flag %0d, failed before %0d)",
                  reorder.entry.command, reorder.command_failed[reorder.entry.command], reorder.failed_before));

  // optional trace of the tag loop
  bit trace = 0;
  bit finish_trace = 1;
  initial trace = $test$plusargs("trace");

  always @(posedge clock)
    if (trace && !reset) begin
      if (mrd_valid && mrd_ready)
        $display("%0d mrd tag %h address %h dwords %0d", cycle, mrd_data[47:40], mrd_data[95:64], mrd_data[9:0]);
      if (cpl_valid && cpl_ready && cpl_sop)
        $display("%0d cpl tag %h byte count %0d lower %h dwords %0d", cycle, cpl_data[79:72], cpl_data[43:32],
                 cpl_data[70:64], cpl_data[9:0]);
      if (tag_update_valid)
        $display("%0d update %0d remaining %0d error %0d", cycle, tag_update_index, tag_update_remaining,
                 tag_update_error);
      if (issuer_error_valid || reorder_error_valid)
        $display("%0d error issuer %0d reorder %0d", cycle, issuer_error_valid, reorder_error_valid);
      if (finish_trace && reorder.finish_valid)
        $display("%0d finish slot %0d place %0d bytes %0d counts %0d slot bytes %0d", cycle, reorder.finish_slot,
                 reorder.finish_place, reorder.finish_bytes, reorder.finish_counts, reorder.slot_bytes[reorder.finish_slot]);
      if (slot_allocate)
        $display("%0d allocate slot %0d command %0d unit %0d", cycle, slot_allocate_index, slot_allocate_command,
                 slot_allocate_unit);
      if (command_abort_valid)
        $display("%0d abort command %0d", cycle, command_abort_slot);
      if (unit_valid && unit_ready)
        $display("%0d hand-off slot %0d command %0d unit %0d", cycle, unit_slot, unit_command, unit_index);
      if (fill_valid && fill_ready)
        $display("%0d fill command %0d slot %0d offset %0d dwords %0d", cycle, fill_command, fill_slot, fill_offset,
                 fill_dwords);
      if (reorder.buffer.write_enable != 0 && reorder.buffer.write_address[7:0] >= 8'd252)
        $display("%0d write slot %0d row %0d lanes %b", cycle, reorder.buffer.write_address[10:8],
                 reorder.buffer.write_address[7:0], reorder.buffer.write_enable);
    end

  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    string only;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", only))
      only = "all";
    $display("tagloop: seed %0d, timeout %0d clocks", seed, TIMEOUT);

    if (only == "all" || only == "random") begin
      test_random(24, 0);
      test_random(12, 1);
    end
    if (only == "all" || only == "directed") begin
      test_late_completion();
      test_quarantine_credit();
      test_prp1_offset();
      test_extent_end();
      test_eight_reads();
      test_second_timeout(0);
      test_second_timeout(1);
      test_quarantine_limit();
      test_poisoned(0);
      test_poisoned(1);
      test_poisoned(2);
      test_repeated_piece(64, 0, -1);
      test_repeated_piece(64, 2, 5);
      test_repeated_piece(128, 1, 2);
      test_repeated_piece(128, 4, 0);
      test_fetches(0);
      test_fetches(1);
      test_retired_fetches(1);
      test_retired_fetches(0);
    end
    if (only == "all" || only == "faults")
      test_random_faults(60);
    if (only == "all" || only == "overlap") begin
      test_overlap("overlap: nine-block read, 60-byte piece, then blocks 0 and 1, then 64-byte pieces",
                   64'h0000_0000_00E0_0004, 512,
                   '{0, 60, 0, 124, 60, 124, 124, 188, 188, 252, 252, 316, 316, 380, 380, 444, 444, 508, 508, 512},
                   '{452, 388, 388, 324, 260, 196, 132, 68, 4, 0}, -1);
      test_overlap("overlap: nine-block read, 60-byte piece, then blocks 0 and 1, then 128-byte pieces",
                   64'h0000_0000_00E0_0004, 512,
                   '{0, 60, 0, 124, 60, 188, 188, 316, 316, 444, 444, 512},
                   '{452, 388, 324, 196, 68, 0}, -1);
      test_overlap("overlap: blocks 2 and 3 ahead of the 128-byte pieces that overlap them",
                   64'h0000_0000_00E0_0004, 512,
                   '{124, 252, 0, 60, 60, 188, 188, 316, 316, 444, 444, 512},
                   '{384, 324, 260, 196, 68, 0}, -1);
      test_overlap("overlap: blocks 2 and 3 ahead of the 64-byte pieces that repeat them",
                   64'h0000_0000_00E0_0004, 512,
                   '{124, 252, 0, 60, 60, 124, 124, 188, 188, 252, 252, 316, 316, 380, 380, 444, 444, 508, 508, 512},
                   '{384, 324, 260, 260, 260, 196, 132, 68, 4, 0}, -1);
      test_overlap("overlap: new blocks at both ends of a received block",
                   64'h0000_0000_00E1_0038, 120,
                   '{8, 72, 0, 120, 0, 8, 72, 120},
                   '{56, 56, 48, 0}, -1);
      test_overlap("overlap: exact repeat of the first piece",
                   64'h0000_0000_00E0_0004, 512,
                   '{0, 60, 60, 124, 0, 60, 124, 188, 188, 252, 252, 316, 316, 380, 380, 444, 444, 508, 508, 512},
                   '{452, 388, 388, 324, 260, 196, 132, 68, 4, 0}, -1);
      test_overlap("overlap: blocks 6 and 7 larger than the bytes remaining",
                   64'h0000_0000_00E0_0004, 512,
                   '{0, 60, 60, 124, 124, 188, 188, 252, 252, 316, 316, 380, 380, 444, 380, 508, 444, 508, 508, 512},
                   '{452, 388, 324, 260, 196, 132, 68, 68, 4, 0}, -1);
      test_overlap("overlap: blocks 0 and 1 with a wrong lower address",
                   64'h0000_0000_00E0_0004, 512,
                   '{0, 60, 0, 124, 60, 124, 124, 188, 188, 252, 252, 316, 316, 380, 380, 444, 444, 508, 508, 512},
                   '{452, 388, 324, 260, 196, 132, 68, 4, 4, 0}, 1);
      test_overlap("overlap: blocks 2 and 3 between the pieces of blocks 3 and 4 and of blocks 1 and 2",
                   64'h0000_0000_00E0_0004, 512,
                   '{0, 60, 188, 316, 124, 252, 316, 444, 444, 512, 60, 188},
                   '{452, 324, 260, 132, 64, 64}, -1);
      test_overlap_random(40);
    end
    if (only == "all" || only == "legal") begin
      test_legal("legal: reads at doubleword offsets in one piece and in pieces at 64- and 128-byte boundaries",
                 '{32'h0101_000C, 120, 1, 0, 120,
                   32'h0102_0004, 512, 9, 508, 512, 444, 508, 380, 444, 316, 380, 252, 316, 188, 252, 124, 188,
                   60, 124, 0, 60,
                   32'h0103_0024, 300, 3, 220, 300, 0, 92, 92, 220});
      test_legal("legal: 1 DW reads and a 2 DW read across a 64-byte boundary",
                 '{32'h0104_0008, 4, 1, 0, 4, 32'h0104_103C, 4, 1, 0, 4, 32'h0104_2040, 4, 1, 0, 4,
                   32'h0104_303C, 8, 1, 0, 8});
      test_legal("legal: reads shorter than 64 bytes across a 64-byte boundary in one piece",
                 '{32'h0105_0030, 40, 1, 0, 40, 32'h0105_1008, 60, 1, 0, 60, 32'h0105_27F8, 12, 1, 0, 12,
                   32'h0105_3F9C, 56, 1, 0, 56});
      test_legal("legal: 128-byte pieces at 64-byte boundaries that are not 128-byte boundaries",
                 '{32'h0106_0040, 256, 2, 128, 256, 0, 128,
                   32'h0106_1040, 200, 2, 0, 128, 128, 200,
                   32'h0106_2010, 320, 4, 176, 304, 0, 48, 304, 320, 48, 176});
      test_legal("legal: last pieces ending away from a boundary, sent first",
                 '{32'h0107_0000, 200, 3, 192, 200, 0, 64, 64, 192,
                   32'h0107_1000, 100, 2, 64, 100, 0, 64,
                   32'h0107_2000, 508, 4, 384, 508, 0, 128, 128, 256, 256, 384});
      test_legal("legal: read lengths that are not a power of two",
                 '{32'h0108_0100, 12, 1, 0, 12, 32'h0108_1004, 36, 1, 0, 36,
                   32'h0108_2044, 196, 3, 60, 188, 188, 196, 0, 60,
                   32'h0108_3000, 388, 0, 32'h0108_4ABC, 452, 0});
    end
    if (only == "all" || only == "split") begin
      test_shape("split: model split_inside_block, 128-byte read at 0x1000 answered by bytes 0 to 31, then 32 to 127",
                 64'h0000_0000_0000_1000, 128, '{0, 32, 32, 128}, '{96, 0}, 2);
      test_split_quarantine("split: model extra_split_piece, 64-byte read at 0x1000, extra bytes 0 to 31 with byte count 64 ahead of its 64-byte piece",
                            64'h0000_0000_0000_1000, 64, '{0, 32, 0, 64}, '{32, 32}, 2);
      test_split_quarantine("split: model split_piece_repeated, 48-byte read at 0x1000, bytes 32 to 47 twice, then 0 to 31",
                            64'h0000_0000_0000_1000, 48, '{32, 48, 32, 48, 0, 32}, '{32, 16, 16}, 3);
      test_shape("split: first piece of a read at a doubleword offset ends inside a block",
                 64'h0000_0000_0111_2010, 256, '{112, 240, 0, 80, 240, 256, 80, 112}, '{128, 48, 32, 0}, 2);
      test_shape("split: middle pieces of a nine-block read start and end inside blocks",
                 64'h0000_0000_0112_3004, 512,
                 '{0, 60, 60, 188, 188, 200, 200, 300, 300, 316, 316, 444, 444, 508, 508, 512},
                 '{452, 324, 312, 212, 196, 68, 4, 0}, 3);
      test_shape("split: last piece starts inside a block and arrives first",
                 64'h0000_0000_0113_4000, 200, '{160, 200, 0, 128, 128, 160}, '{160, 32, 0}, 2);
      test_shape("split: only piece of a 100-byte read cut inside its first block",
                 64'h0000_0000_0115_6010, 100, '{0, 40, 40, 100}, '{60, 0}, 2);
      test_shape("split: a legal piece of a split piece's block is not an overlap",
                 64'h0000_0000_0114_5000, 160, '{0, 32, 0, 64, 64, 128}, '{128, 64, 0}, 1);
    end
    if (only == "all" || only == "oversize") begin
      test_shape("oversize: 64 bytes over a byte count of 60, end gap 48, the blocks to the read's end received",
                 64'h0000_0000_0116_5010, 192, '{112, 192, 0, 48, 132, 196}, '{112, 64, 0}, 1);
      test_shape("oversize: 132-byte piece over received blocks",
                 64'h0000_0000_0117_7000, 452, '{0, 128, 128, 256, 0, 132, 256, 320}, '{324, 196, 64, 0}, 1);
      test_shape("oversize: 192-byte piece at block boundaries over received blocks",
                 64'h0000_0000_0118_8000, 512, '{0, 128, 128, 256, 0, 192, 256, 320}, '{384, 256, 64, 0}, 1);
      test_shape("oversize: 132-byte first piece, the next piece starts 4 bytes into a block",
                 64'h0000_0000_0119_9000, 512, '{0, 132, 132, 256, 256, 384, 384, 512}, '{380, 256, 128, 0}, 2);
      test_shape("oversize: 132-byte first piece ending on a boundary, the next piece legal",
                 64'h0000_0000_011A_A03C, 452, '{0, 132, 132, 260, 260, 388, 388, 452}, '{320, 192, 64, 0}, 1);
    end
    if (only == "all" || only == "fill") begin
      int handed_off = 0;
      test_fill_only();
      test_fill_mixed();
      test_fill_after_short_block();
      for (int row = 248; row < 256; row++)
        test_abort_after_fill(row, 0, handed_off);
      for (int delay = 1; delay <= 4; delay++)
        test_abort_after_fill(255, delay, handed_off);
      $display("tagloop: the aborted unit was handed off ahead of its abort in %0d of 12 runs", handed_off);
    end
    if (only == "all" || only == "header") begin
      test_length_field(-1, 0);
      test_length_field(1, 0);
      test_length_field(-1, 1);
      test_length_field(1, 1);
      test_timeout_meets_header();
      test_empty_pair_meets_timeout(0);
      test_empty_pair_meets_timeout(1);
      test_link_loss_meets_header();
    end
    if (only == "r11")
      test_eight_reads();
    if (only == "r3")
      test_prp1_offset();
    if (only == "all" || only == "model") begin
      model_timeout_frees_tag();
      model_credit_at_timeout();
      model_no_quarantine_timeout();
      model_byte_count_against_remaining();
      model_relink_keeps_completions();
      model_grant_quarantined_tag();
      model_late_tag_update();
      model_timeout_at_zero_remaining();
      model_retire_on_link_loss_edge();
      model_train_with_update_in_flight();
      model_credit_counter_priority();
    end

    finish_test();
  end

  initial begin
    #400ms;
    $display("FAIL watchdog");
    $display("  tags_free %0d credit_free %0d quarantined %0d slots_free %0d busy %h link %0d retrain %0d",
             issuer.tags_free, issuer.credit_free, issuer.quarantined, reorder.slots_free, command_busy,
             rx_link_up, retrain_request);
    $display("  extents %0d fetches %0d pieces %0d held %0d drain %0d", extent_queue.size(), fetch_queue.size(),
             pieces.size(), held_reads.size(), drain_queue.size());
    for (int c = 0; c < 32; c++)
      if (commands[c].active)
        $display("  command %0d failed %0d aborted %0d code %h units %0d drained %0d next %0d", c,
                 commands[c].failed, commands[c].aborted, commands[c].code, commands[c].units,
                 commands[c].units_drained, commands[c].next_unit);
    for (int slot = 0; slot < 8; slot++)
      $display("  slot %0d state %0d command %0d bytes %0d", slot, reorder.slot_state[slot],
               reorder.slot_command[slot], reorder.slot_bytes[slot]);
    failed++;
    finish_test();
  end

endmodule
