// Read issuer and tag table

module read_issuer
  import engine_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic [15:0]  requester_id,
  input  logic [31:0]  mrrs,
  input  logic [31:0]  completion_timeout,
  input  logic         retrain_command,

  // extents
  input  logic         extent_valid,
  output logic         extent_ready,
  input  logic [4:0]   extent_command,
  input  logic [15:0]  extent_cid,
  input  logic [63:0]  extent_address,
  input  logic [12:0]  extent_bytes,
  input  logic [9:0]   extent_unit,
  input  logic [11:0]  extent_unit_offset,
  input  logic         extent_unit_last,
  input  logic         extent_fill,

  // descriptor fetch
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [4:0]   fetch_command,
  input  logic [63:0]  fetch_address,
  input  logic [9:0]   fetch_bytes,
  input  logic         fetch_buffer,

  // buffer slots
  input  logic         slot_available,
  input  logic [2:0]   slot_allocate_index,
  output logic         slot_allocate,
  output logic [4:0]   slot_allocate_command,
  output logic [15:0]  slot_allocate_cid,
  output logic [9:0]   slot_allocate_unit,
  output logic         slot_allocate_last,

  // fill pieces
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [4:0]   fill_command,
  output logic [2:0]   fill_slot,
  output logic [9:0]   fill_offset,
  output logic [10:0]  fill_dwords,

  // tag table
  input  logic [4:0]   lookup_index,
  input  logic [12:0]  lookup_byte_count,
  input  logic [6:0]   lookup_lower_end,
  output tag_entry_t   lookup_entry,
  output tag_state_t   lookup_header_state,
  output logic         lookup_range_fault,
  input  logic         lookup_start_inside,
  input  logic [4:0]   arrival_index,
  output logic [5:0]   arrival_gap,
  input  logic         tag_update_valid,
  input  logic [4:0]   tag_update_index,
  input  logic [9:0]   tag_update_remaining,
  input  logic         tag_update_error,

  // command errors and abort
  output logic         issuer_error_valid,
  output logic [4:0]   issuer_error_command,
  output logic [7:0]   issuer_error_code,
  output logic [31:0]  command_busy,
  input  logic         command_abort_valid,
  input  logic [4:0]   command_abort_slot,

  // read requests
  output logic         mrd_valid,
  input  logic         mrd_ready,
  output logic [127:0] mrd_data,
  output logic [1:0]   mrd_last_dwords,

  // link state
  input  logic         rx_link_up,
  output logic         retrain_request,
  output trace_event_t trace_timeout,

  // counters
  output logic [5:0]   tags_free,
  output logic [9:0]   credit_free
);

  localparam logic [7:0] EXPIRED_TICKS = 8'd17;

  // Isolate the lowest request on the carry chain and encode it with OR trees,
  // because a priority loop maps to one LUT per request in series.
  function automatic logic [5:0] first_set(input logic [TAGS-1:0] request);
    logic [TAGS-1:0] lowest;
    lowest = request & (~request + TAGS'(1));
    first_set = {request != '0, 5'd0};
    for (int tag = 0; tag < TAGS; tag++)
      for (int bit_index = 0; bit_index < 5; bit_index++)
        if (tag[bit_index])
          first_set[bit_index] = first_set[bit_index] | lowest[tag];
  endfunction

  // Worst-case receive beats of a read: one header per 64-byte host block
  // touched, plus the payload beats of each block's piece.
  function automatic logic [5:0] read_credit(input logic [5:0] start, input logic [9:0] length);
    logic [9:0] last_byte;
    logic [3:0] blocks;
    logic [6:0] first_bytes;
    logic [6:0] last_bytes;
    last_byte   = 10'(start) + length - 10'd1;
    blocks      = last_byte[9:6] + 4'd1;
    first_bytes = 7'd64 - 7'(start);
    last_bytes  = 7'(last_byte[5:0]) + 7'd1;
    if (blocks == 4'd1)
      read_credit = 6'd1 + 6'((length + 10'd15) >> 4);
    else
      read_credit = 6'(blocks) + 6'((first_bytes + 7'd15) >> 4) + 6'({blocks - 4'd2, 2'b00})
                    + 6'((last_bytes + 7'd15) >> 4);
  endfunction

  // tag state, one bit per tag
  logic [TAGS-1:0] free_map;
  logic [TAGS-1:0] live_map;
  logic [TAGS-1:0] quarantine_map;
  logic [TAGS-1:0] retire_map;
  logic [2:0]      generation [TAGS];
  logic [9:0]      remaining [TAGS];
  logic [7:0]      stamp [TAGS];

  logic [5:0] quarantined;

  assign tags_free   = 6'($countones(free_map));
  assign quarantined = 6'($countones(quarantine_map));

  // link and retrain state
  logic link_up;
  logic retrain_pending;

  // Take the read limit and the timeout tick from the registers, clamped to
  // 4 to 512 bytes and to a tick of at least one clock. A tick is a sixteenth
  // of the completion timeout, rounded up.
  logic [9:0]  read_bytes;
  logic [28:0] tick_last;
  logic [28:0] tick_before_last;
  logic [28:0] tick_clocks;

  assign tick_clocks = 29'(({1'b0, completion_timeout} + 33'd15) >> 4);

  always_ff @(posedge clock) begin
    read_bytes       <= (mrrs > 32'd512 || mrrs < 32'd4) ? 10'd512 : {mrrs[9:2], 2'b00};
    tick_last        <= tick_clocks > 29'd1 ? tick_clocks - 29'd1 : 29'd0;
    tick_before_last <= tick_clocks > 29'd2 ? tick_clocks - 29'd2 : 29'd0;
  end

  // Coarse timestamps. Whether a clock ends its tick is decided a clock
  // ahead, so that the timeout scan's look-ahead on the next stamp starts at
  // a flop and not at the 29-bit compare.
  logic [28:0] tick_count;
  logic        tick_end;
  logic [7:0]  now;

  always_ff @(posedge clock) begin
    if (reset) begin
      tick_count <= '0;
      tick_end   <= tick_last == 29'd0;
      now        <= '0;
    end else if (tick_end) begin
      tick_count <= '0;
      tick_end   <= tick_last == 29'd0;
      now        <= now + 8'd1;
    end else begin
      tick_count <= tick_count + 29'd1;
      tick_end   <= tick_count >= tick_before_last;
    end
  end

`ifndef SYNTHESIS
  // check the early tick end against the count while the tick length holds
  logic [28:0] tick_last_before;

  always @(posedge clock) begin
    tick_last_before <= tick_last;
    if (!reset && tick_last == tick_last_before)
      assert (tick_end == (tick_count >= tick_last))
        else $error("read_issuer %m: tick end %b at count %0d of %0d", tick_end, tick_count, tick_last);
  end
`endif

  // extent cursor
  logic        extent_held;
  logic [4:0]  cursor_command;
  logic [15:0] cursor_cid;
  logic [63:0] cursor_address;
  logic [12:0] cursor_bytes;
  logic [9:0]  cursor_unit;
  logic [11:0] cursor_offset;
  logic        cursor_unit_last;
  logic        cursor_fill;
  logic [12:0] cursor_page_left;

  // Each stage also keeps its command slot decoded, so that command_busy
  // leaves this unit one LUT after a register. The command context runs a
  // 32-way pick on it in the same clock.
  logic [COMMAND_SLOTS-1:0] cursor_select;
  logic [COMMAND_SLOTS-1:0] sized_select;
  logic [COMMAND_SLOTS-1:0] request_select;

  // next read, sized
  logic        sized_valid;
  logic        sized_descriptor;
  logic        sized_buffer;
  logic [4:0]  sized_command;
  logic [15:0] sized_cid;
  logic [63:0] sized_address;
  logic [9:0]  sized_length;
  logic        sized_unit_start;
  logic [9:0]  sized_unit;
  logic        sized_unit_last;
  logic [9:0]  sized_slot_offset;
  logic        sized_fill;
  logic [10:0] sized_dwords;

  // next read, with its credit, waiting for a grant
  logic        request_valid;
  logic        request_descriptor;
  logic        request_buffer;
  logic [4:0]  request_command;
  logic [15:0] request_cid;
  logic [63:0] request_address;
  logic [9:0]  request_length;
  logic [5:0]  request_credit;
  logic        request_unit_start;
  logic [9:0]  request_unit;
  logic        request_unit_last;
  logic [9:0]  request_slot_offset;
  logic [10:0] request_dwords;

  // A fill piece waits in the request stage under a valid of its own, so
  // that the grant and the tag loop behind it never see fills.
  logic        request_fill_valid;

  // Size the next data read. The bytes left in the page are kept in a
  // register, and the last piece is found from the same compares as the
  // size, so the cursor's own update does not wait on the chosen size.
  logic [12:0] page_left;
  logic [12:0] cursor_size;
  logic [9:0]  cursor_length;
  logic        cursor_last_piece;
  logic [12:0] page_left_after;

  assign cursor_last_piece = cursor_fill || (cursor_bytes <= page_left && cursor_bytes <= 13'(read_bytes));
  assign page_left_after   = page_left - cursor_size;

  always_comb begin
    page_left   = cursor_page_left;
    cursor_size = cursor_bytes;
    if (page_left < cursor_size)
      cursor_size = page_left;
    if (13'(read_bytes) < cursor_size)
      cursor_size = 13'(read_bytes);
    cursor_length = cursor_size[9:0];
  end

  logic abort_cursor;
  logic abort_sized;
  logic abort_request;
  assign abort_cursor  = command_abort_valid && extent_held && cursor_command == command_abort_slot;
  assign abort_sized   = command_abort_valid && sized_valid && !sized_descriptor
                         && sized_command == command_abort_slot;
  assign abort_request = command_abort_valid && request_valid && !request_descriptor
                         && request_command == command_abort_slot;

  // pass a fill piece once its unit has a slot
  logic abort_fill;
  logic fill_taken;
  assign abort_fill = command_abort_valid && request_fill_valid && request_command == command_abort_slot;
  assign fill_valid = request_fill_valid && (slot_available || !request_unit_start) && !abort_fill;
  assign fill_taken = fill_valid && fill_ready;

  // grant
  logic       grant;
  logic [5:0] pick;
  logic [1:0] mrd_count;
  logic       request_load;
  logic       sized_load;
  logic       load_fetch;
  logic       load_cursor;

  assign grant = request_valid && pick[5] && link_up && rx_link_up && !retrain_pending
                 && credit_free >= 10'(request_credit) && mrd_count != 2'd2
                 && (slot_available || !request_unit_start) && !abort_request;

  // Descriptor fetches go first, because the walker needs list entries to make extents.
  assign request_load = !(request_valid || request_fill_valid) || grant || abort_request || fill_taken || abort_fill;
  assign sized_load   = !sized_valid || request_load || abort_sized;
  assign load_fetch   = sized_load && fetch_valid;
  assign load_cursor  = sized_load && !fetch_valid && extent_held && !abort_cursor;
  assign fetch_ready  = load_fetch;
  assign extent_ready = !extent_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      extent_held        <= 1'b0;
      sized_valid        <= 1'b0;
      request_valid      <= 1'b0;
      request_fill_valid <= 1'b0;
    end else begin
      if (extent_valid && extent_ready) begin
        extent_held      <= 1'b1;
        cursor_command   <= extent_command;
        cursor_cid       <= extent_cid;
        cursor_address   <= extent_address;
        cursor_bytes     <= extent_bytes;
        cursor_unit      <= extent_unit;
        cursor_offset    <= extent_unit_offset;
        cursor_unit_last <= extent_unit_last;
        cursor_fill      <= extent_fill;
        cursor_select    <= COMMAND_SLOTS'(1) << extent_command;
        cursor_page_left <= 13'h1000 - {1'b0, extent_address[11:0]};
      end else if (abort_cursor) begin
        extent_held <= 1'b0;
      end else if (load_cursor) begin
        cursor_address <= cursor_address + 64'(cursor_size);
        cursor_bytes   <= cursor_bytes - cursor_size;
        cursor_offset  <= cursor_offset + 12'(cursor_size);
        cursor_page_left <= page_left_after == 13'd0 ? 13'h1000 : page_left_after;
        if (cursor_last_piece)
          extent_held <= 1'b0;
      end

      if (load_fetch) begin
        sized_valid       <= 1'b1;
        sized_descriptor  <= 1'b1;
        sized_buffer      <= fetch_buffer;
        sized_command     <= fetch_command;
        sized_select      <= COMMAND_SLOTS'(1) << fetch_command;
        sized_cid         <= '0;
        sized_address     <= fetch_address;
        sized_length      <= fetch_bytes;
        sized_unit_start  <= 1'b0;
        sized_unit        <= '0;
        sized_unit_last   <= 1'b0;
        sized_slot_offset <= '0;
        sized_fill        <= 1'b0;
      end else if (load_cursor) begin
        sized_valid       <= 1'b1;
        sized_descriptor  <= 1'b0;
        sized_buffer      <= 1'b0;
        sized_command     <= cursor_command;
        sized_select      <= cursor_select;
        sized_cid         <= cursor_cid;
        sized_address     <= cursor_address;
        sized_length      <= cursor_length;
        sized_unit_start  <= cursor_offset == 12'h000;
        sized_unit        <= cursor_unit;
        sized_unit_last   <= cursor_unit_last;
        sized_slot_offset <= cursor_offset[11:2];
        sized_fill        <= cursor_fill;
        sized_dwords      <= cursor_bytes[12:2];
      end else if (sized_load) begin
        sized_valid <= 1'b0;
      end

      if (request_load) begin
        request_valid       <= sized_valid && !sized_fill && !abort_sized;
        request_fill_valid  <= sized_valid && sized_fill && !abort_sized;
        request_descriptor  <= sized_descriptor;
        request_buffer      <= sized_buffer;
        request_command     <= sized_command;
        request_select      <= sized_select;
        request_cid         <= sized_cid;
        request_address     <= sized_address;
        request_length      <= sized_length;
        request_credit      <= read_credit(sized_address[5:0], sized_length);
        request_unit_start  <= sized_unit_start;
        request_unit        <= sized_unit;
        request_unit_last   <= sized_unit_last;
        request_slot_offset <= sized_slot_offset;
        request_dwords      <= sized_dwords;
      end
    end
  end

  // slot of the unit each command is reading
  logic [2:0] unit_slot;
  logic [2:0] grant_slot;

  ram_distributed #(.WIDTH (3), .DEPTH (COMMAND_SLOTS)) unit_slots (
    .clock (clock), .write_enable (slot_allocate), .write_address (request_command),
    .write_data (slot_allocate_index), .read_address (request_command), .read_data (unit_slot)
  );

  assign grant_slot            = request_descriptor ? {2'b00, request_buffer}
                               : request_unit_start ? slot_allocate_index : unit_slot;
  assign slot_allocate         = (grant || fill_taken) && request_unit_start;
  assign slot_allocate_command = request_command;
  assign slot_allocate_cid     = request_cid;
  assign slot_allocate_unit    = request_unit;
  assign slot_allocate_last    = request_unit_last;

  // A fill is never a descriptor fetch, so the grant's slot choice serves it.
  assign fill_command = request_command;
  assign fill_slot    = grant_slot;
  assign fill_offset  = request_slot_offset;
  assign fill_dwords  = request_dwords;

  // fields written once per grant
  typedef struct packed {
    logic       descriptor;
    logic [4:0] command;
    logic [4:0] address_low;
    logic [9:0] length;
    logic [2:0] buffer_slot;
    logic [9:0] slot_offset;
    logic [5:0] credit;
  } grant_fields_t;

  grant_fields_t grant_fields;
  grant_fields_t lookup_fields;
  logic [5:0]    update_credit;
  logic [4:0]    update_command;
  logic [4:0]    retire_command;
  logic [4:0]    retire_index;

  assign grant_fields.descriptor  = request_descriptor;
  assign grant_fields.command     = request_command;
  assign grant_fields.address_low = request_address[6:2];
  assign grant_fields.length      = request_length;
  assign grant_fields.buffer_slot = grant_slot;
  assign grant_fields.slot_offset = request_slot_offset;
  assign grant_fields.credit      = request_credit;

  // One copy per read port: the completion lookup, the update and the retirement.
  ram_distributed #(.WIDTH ($bits(grant_fields_t)), .DEPTH (TAGS)) lookup_table (
    .clock (clock), .write_enable (grant), .write_address (pick[4:0]), .write_data (grant_fields),
    .read_address (lookup_index), .read_data (lookup_fields)
  );

  // The gap from each read's end to the end of its 64-byte host block,
  // (-(host address + length)) mod 64, read as a completion header arrives,
  // so that the reorder unit places a piece's blocks by its byte count.
  logic [5:0] grant_gap;

  assign grant_gap = 6'd0 - (request_address[5:0] + request_length[5:0]);

  ram_distributed #(.WIDTH (6), .DEPTH (TAGS)) arrival_table (
    .clock (clock), .write_enable (grant), .write_address (pick[4:0]), .write_data (grant_gap),
    .read_address (arrival_index), .read_data (arrival_gap)
  );

  ram_distributed #(.WIDTH (11), .DEPTH (TAGS)) update_table (
    .clock (clock), .write_enable (grant), .write_address (pick[4:0]),
    .write_data ({request_credit, request_command}),
    .read_address (tag_update_index), .read_data ({update_credit, update_command})
  );

  ram_distributed #(.WIDTH (5), .DEPTH (TAGS)) retire_table (
    .clock (clock), .write_enable (grant), .write_address (pick[4:0]), .write_data (request_command),
    .read_address (retire_index), .read_data (retire_command)
  );

  // An update of a free tag comes from a lookup made before the link trained,
  // so it is ignored rather than written.
  logic update_write;
  assign update_write = tag_update_valid && !free_map[tag_update_index];

  // release one clock after the last update
  logic       release_valid;
  logic [4:0] release_index;
  logic [5:0] release_credit;
  logic [4:0] release_command;
  logic       release_live;

  assign release_live = release_valid && live_map[release_index];

  // timeout scan, one tag per clock
  logic [4:0] scan_index;
  logic       scan_expired;
  logic       scan_live;
  logic       scan_outstanding;
  logic       timeout;
  logic       quarantine_expired;

  assign timeout            = link_up && scan_expired && scan_live && scan_outstanding
                              && !(tag_update_valid && tag_update_index == scan_index);
  assign quarantine_expired = link_up && scan_expired && quarantine_map[scan_index] && !retire_map[scan_index];

  // Read the scan's next tag a clock ahead, with this clock's grant, update,
  // release and link-loss retirement applied, because the timeout feeds the
  // registered lookup and must start at registers. A timeout of this clock
  // writes only the current tag, never the next one.
  logic [4:0] scan_following;
  logic       following_granted;
  logic       following_updated;
  logic       following_released;
  logic [7:0] following_age;
  logic       following_aged;
  logic       following_expired;

  assign scan_following     = scan_index + 5'd1;
  assign following_granted  = grant && pick[4:0] == scan_following;
  assign following_updated  = update_write && tag_update_index == scan_following;
  assign following_released = release_valid && release_index == scan_following;

  // Age the next tag from the present tick, and let the tick's end only pick
  // the result, because the expiry also feeds the header state of the
  // registered lookup. A tick adds one to the age, so an age of 255 wraps to 0.
  assign following_age      = now - stamp[scan_following];
  assign following_aged     = tick_end ? following_age >= EXPIRED_TICKS - 8'd1 && following_age != 8'hFF
                                       : following_age >= EXPIRED_TICKS;
  assign following_expired  = !following_granted && following_aged;

  always_ff @(posedge clock) begin
    if (reset) begin
      scan_expired     <= 1'b0;
      scan_live        <= 1'b0;
      scan_outstanding <= 1'b0;
    end else begin
      scan_expired     <= following_expired;
      scan_live        <= following_granted
                          || (live_map[scan_following] && !following_released
                              && !(!link_up && remaining[scan_following] != 10'd0));
      scan_outstanding <= following_granted ? request_length != 10'd0
                        : following_updated ? tag_update_remaining != 10'd0
                        : remaining[scan_following] != 10'd0;
    end
  end

`ifndef SYNTHESIS
  // check the scan registers against the table
  always @(posedge clock)
    if (!reset) begin
      assert (!extent_held || cursor_page_left == 13'h1000 - {1'b0, cursor_address[11:0]})
        else $error("read_issuer %m: page left %h at cursor address %h", cursor_page_left, cursor_address);
      assert (!extent_held || cursor_fill || cursor_last_piece == (cursor_bytes == cursor_size))
        else $error("read_issuer %m: last piece differs from the sized read");
      assert (scan_expired == (8'(now - stamp[scan_index]) >= EXPIRED_TICKS))
        else $error("read_issuer %m: scan_expired of tag %0d differs from its stamp", scan_index);
      assert (scan_live == live_map[scan_index] && scan_outstanding == (remaining[scan_index] != 10'd0))
        else $error("read_issuer %m: scan flags of tag %0d differ from the table", scan_index);
    end
`endif

  // trace each timeout with its command
  logic [4:0] timeout_command;

  ram_distributed #(.WIDTH (5), .DEPTH (TAGS)) trace_table (
    .clock (clock), .write_enable (grant), .write_address (pick[4:0]), .write_data (request_command),
    .read_address (scan_index), .read_data (timeout_command)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      trace_timeout.valid <= 1'b0;
    end else begin
      trace_timeout.valid   <= timeout;
      trace_timeout.code    <= TRACE_TIMEOUT;
      trace_timeout.port    <= 1'b0;
      trace_timeout.command <= timeout_command;
      trace_timeout.cid     <= '0;
      trace_timeout.field0  <= {24'd0, generation[scan_index], scan_index};
      trace_timeout.field1  <= '0;
    end
  end

  // Retire every live tag with bytes outstanding in each clock while the
  // link is down, so that a tag granted in the clock of the loss is caught too.
  logic [TAGS-1:0] outstanding;
  logic [TAGS-1:0] retire_now;

  always_comb begin
    for (int tag = 0; tag < TAGS; tag++)
      outstanding[tag] = remaining[tag] != 10'd0;
    retire_now = '0;
    if (!link_up)
      retire_now = live_map & outstanding;
    else if (timeout)
      retire_now[scan_index] = 1'b1;
  end

  // report retired tags one per clock, a tag leaving quarantine first
  logic       retire_forced;
  logic [5:0] retire_pick;
  logic       retire_report;

  assign retire_forced = release_valid && retire_map[release_index];
  assign retire_pick   = first_set(retire_map);
  assign retire_index  = retire_forced ? release_index : retire_pick[4:0];
  assign retire_report = retire_forced || retire_pick[5];

  // Train only with no update or release in flight and every retirement reported.
  logic relink;
  assign relink = !link_up && rx_link_up && live_map == '0 && retire_map == '0
                  && !tag_update_valid && !release_valid;

  // Register the completion lookup one clock ahead of its use, with this
  // clock's grant, update, release, retirement and training applied, so that
  // the entry seen in the next clock is the table as it stands then.
  logic          lookup_granted;
  logic          lookup_updated;
  logic          lookup_released;
  logic          lookup_live;
  logic          lookup_quarantined;
  logic          lookup_granted_last;
  grant_fields_t lookup_fields_read;
  grant_fields_t lookup_fields_granted;
  grant_fields_t lookup_fields_now;

  assign lookup_granted     = grant && pick[4:0] == lookup_index;
  assign lookup_updated     = update_write && tag_update_index == lookup_index;
  assign lookup_released    = release_valid && release_index == lookup_index;
  assign lookup_live        = lookup_granted
                              || (live_map[lookup_index] && !retire_now[lookup_index] && !lookup_released);
  assign lookup_quarantined = !relink && !lookup_released
                              && (quarantine_map[lookup_index] || retire_now[lookup_index]);

  // A timeout or link-loss retirement in the header's own clock wins over
  // the completion, so the header is also given the state after that
  // clock's retirement. Both are known here a clock early: the timeout from
  // the scan flags that this clock loads for the next tag, and the link loss
  // from the link state that it loads. The update that holds off a timeout
  // comes from the header of the clock before, and the reorder unit takes no
  // header in the clock of an update. A tag granted in this clock is neither,
  // because its stamp is new and a grant needs the link up, so the grant
  // stays out of these terms.
  logic link_up_next;
  logic lookup_kept;
  logic lookup_outstanding;
  logic lookup_retiring;

  assign link_up_next       = rx_link_up && (link_up || relink);
  assign lookup_kept        = live_map[lookup_index] && !retire_now[lookup_index] && !lookup_released;
  assign lookup_outstanding = lookup_updated ? tag_update_remaining != 10'd0 : outstanding[lookup_index];
  assign lookup_retiring    = lookup_kept && lookup_outstanding
                              && (!link_up_next || (lookup_index == scan_following && following_aged));

  // Register the read data and the grant apart and choose between them after
  // the registers. A forwarding mux ahead of one register is taken by synthesis
  // as a transparent read, which it builds by registering the LUT RAM address
  // and so puts the RAM read back into the check path.
  always_ff @(posedge clock) begin
    lookup_fields_read    <= lookup_fields;
    lookup_fields_granted <= grant_fields;
    if (reset)
      lookup_granted_last <= 1'b0;
    else
      lookup_granted_last <= lookup_granted;
  end

  assign lookup_fields_now = lookup_granted_last ? lookup_fields_granted : lookup_fields_read;

  // Check the arriving header's byte count and lower address a clock early,
  // against the table row and against this clock's grant, and choose after
  // the registers as above. This keeps the length and address arithmetic out
  // of the header clock, the slowest clock of the tag loop. A piece that
  // starts inside a 64-byte block fails here too unless its byte count is
  // the read's length, so the split test's length compare adds no term to
  // the header clock.
  function automatic logic range_fault(input grant_fields_t fields, input logic [12:0] byte_count,
                                       input logic [6:0] lower_end, input logic start_inside);
    logic [6:0] expected_end;
    expected_end = {fields.address_low, 2'b00} + fields.length[6:0];
    return byte_count > 13'(fields.length) || lower_end != expected_end
           || (start_inside && byte_count != 13'(fields.length));
  endfunction

  logic lookup_fault_read;
  logic lookup_fault_granted;

  always_ff @(posedge clock) begin
    lookup_fault_read    <= range_fault(lookup_fields, lookup_byte_count, lookup_lower_end, lookup_start_inside);
    lookup_fault_granted <= range_fault(grant_fields, lookup_byte_count, lookup_lower_end, lookup_start_inside);
  end

  assign lookup_range_fault = lookup_granted_last ? lookup_fault_granted : lookup_fault_read;

  tag_state_t lookup_state;
  logic [2:0] lookup_generation;
  logic [9:0] lookup_remaining;
  logic [7:0] lookup_issue_time;

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_state        <= TAG_FREE;
      lookup_header_state <= TAG_FREE;
      lookup_generation   <= '0;
      lookup_remaining    <= '0;
      lookup_issue_time   <= '0;
    end else begin
      if (lookup_live)             lookup_state <= TAG_LIVE;
      else if (lookup_quarantined) lookup_state <= TAG_QUARANTINED;
      else                         lookup_state <= TAG_FREE;
      if (lookup_live && !lookup_retiring)       lookup_header_state <= TAG_LIVE;
      else if (lookup_quarantined || lookup_live) lookup_header_state <= TAG_QUARANTINED;
      else                                       lookup_header_state <= TAG_FREE;
      lookup_generation <= generation[lookup_index] + 3'(lookup_granted);
      lookup_remaining  <= lookup_granted ? request_length
                         : lookup_updated ? tag_update_remaining : remaining[lookup_index];
      lookup_issue_time <= lookup_granted || (timeout && scan_index == lookup_index) ? now
                         : stamp[lookup_index];
    end
  end

  assign lookup_entry.state       = lookup_state;
  assign lookup_entry.generation  = lookup_generation;
  assign lookup_entry.descriptor  = lookup_fields_now.descriptor;
  assign lookup_entry.command     = lookup_fields_now.command;
  assign lookup_entry.address_low = lookup_fields_now.address_low;
  assign lookup_entry.length      = lookup_fields_now.length;
  assign lookup_entry.buffer_slot = lookup_fields_now.buffer_slot;
  assign lookup_entry.slot_offset = lookup_fields_now.slot_offset;
  assign lookup_entry.remaining   = lookup_remaining;
  assign lookup_entry.credit      = lookup_fields_now.credit;
  assign lookup_entry.issue_time  = lookup_issue_time;

`ifndef SYNTHESIS
  // check the registered lookup against the table as it now stands
  logic [4:0] lookup_index_last;
  logic       reset_last;
  tag_entry_t lookup_expected;

  always_comb begin
    if (live_map[lookup_index_last])            lookup_expected.state = TAG_LIVE;
    else if (quarantine_map[lookup_index_last]) lookup_expected.state = TAG_QUARANTINED;
    else                                        lookup_expected.state = TAG_FREE;
    lookup_expected.generation  = generation[lookup_index_last];
    {lookup_expected.descriptor, lookup_expected.command, lookup_expected.address_low,
     lookup_expected.length, lookup_expected.buffer_slot, lookup_expected.slot_offset,
     lookup_expected.credit}    = lookup_table.memory[lookup_index_last];
    lookup_expected.remaining   = remaining[lookup_index_last];
    lookup_expected.issue_time  = stamp[lookup_index_last];
  end

  always @(posedge clock) begin
    lookup_index_last <= lookup_index;
    reset_last        <= reset;
    if (!reset && !reset_last && lookup_entry !== lookup_expected)
      $error("read_issuer %m: lookup of tag %0d is %h, the table holds %h",
             lookup_index_last, lookup_entry, lookup_expected);
  end

  // Check the header state against the table after this clock's
  // retirement. An update of the same tag in this clock can hold off its
  // timeout, which the early state does not see. The reorder unit takes no
  // header in the clock of an update and checks that it does not, so only
  // a scan step meets one, and the check skips that clock.
  tag_state_t lookup_header_expected;

  always_comb begin
    if (live_map[lookup_index_last] && !retire_now[lookup_index_last])
      lookup_header_expected = TAG_LIVE;
    else if (quarantine_map[lookup_index_last] || retire_now[lookup_index_last])
      lookup_header_expected = TAG_QUARANTINED;
    else
      lookup_header_expected = TAG_FREE;
  end

  always @(posedge clock)
    if (!reset && !reset_last && !(tag_update_valid && tag_update_index == lookup_index_last)
        && lookup_header_state !== lookup_header_expected)
      $error("read_issuer %m: header state of tag %0d is %s, the table after this clock's retirement gives %s",
             lookup_index_last, lookup_header_state.name(), lookup_header_expected.name());

  // check the early range judgement against the fields that the entry now shows
  logic [12:0] lookup_byte_count_last;
  logic [6:0]  lookup_lower_end_last;
  logic        lookup_start_inside_last;
  logic        lookup_range_expected;

  assign lookup_range_expected = range_fault(lookup_fields_now, lookup_byte_count_last, lookup_lower_end_last,
                                             lookup_start_inside_last);

  always @(posedge clock) begin
    lookup_byte_count_last   <= lookup_byte_count;
    lookup_lower_end_last    <= lookup_lower_end;
    lookup_start_inside_last <= lookup_start_inside;
    if (!reset && !reset_last && lookup_range_fault !== lookup_range_expected)
      $error("read_issuer %m: range fault %b for tag %0d, byte count %0d and lower end %0d give %b",
             lookup_range_fault, lookup_index_last, lookup_byte_count_last, lookup_lower_end_last,
             lookup_range_expected);
  end
`endif

  // free tag pick, registered
  logic [TAGS-1:0] released;
  logic [TAGS-1:0] free_kept;
  logic [TAGS-1:0] pick_mask;
  logic [5:0]      pick_after_grant;
  logic [5:0]      pick_no_grant;

  always_comb begin
    released = '0;
    if (release_valid)
      released[release_index] = 1'b1;
    free_kept = relink ? '1 : free_map | released;
    pick_mask = '1;
    pick_mask[pick[4:0]] = 1'b0;
    pick_after_grant = first_set(free_kept & pick_mask);
    pick_no_grant    = first_set(free_kept);
  end

  // tag table state
  always_ff @(posedge clock) begin
    if (reset) begin
      free_map        <= '1;
      live_map        <= '0;
      quarantine_map  <= '0;
      retire_map      <= '0;
      pick            <= {1'b1, 5'd0};
      credit_free     <= 10'(CREDIT_BEATS);
      release_valid   <= 1'b0;
      scan_index      <= '0;
      link_up         <= 1'b0;
      retrain_pending <= 1'b0;
      retrain_request <= 1'b0;
      for (int tag = 0; tag < TAGS; tag++) begin
        generation[tag] <= '0;
        remaining[tag]  <= '0;
        stamp[tag]      <= '0;
      end
    end else begin
      scan_index <= scan_index + 5'd1;
      pick       <= grant ? pick_after_grant : pick_no_grant;

      // write the update and stage the release
      release_valid <= update_write && tag_update_remaining == 10'd0;
      if (update_write) begin
        remaining[tag_update_index] <= tag_update_remaining;
        release_index   <= tag_update_index;
        release_credit  <= update_credit;
        release_command <= update_command;
      end

      // timeouts and link loss
      live_map       <= live_map & ~retire_now;
      quarantine_map <= quarantine_map | retire_now;
      retire_map     <= retire_map | retire_now;
      if (timeout)
        stamp[scan_index] <= now;

      // free a finished or drained tag
      if (release_valid) begin
        free_map[release_index]       <= 1'b1;
        live_map[release_index]       <= 1'b0;
        quarantine_map[release_index] <= 1'b0;
      end
      if (retire_report)
        retire_map[retire_index] <= 1'b0;

      // grant
      if (grant) begin
        free_map[pick[4:0]]   <= 1'b0;
        live_map[pick[4:0]]   <= 1'b1;
        generation[pick[4:0]] <= generation[pick[4:0]] + 3'd1;
        remaining[pick[4:0]]  <= request_length;
        stamp[pick[4:0]]      <= now;
      end

      credit_free <= credit_free + (release_valid ? 10'(release_credit) : 10'd0)
                                 - (grant ? 10'(request_credit) : 10'd0);

      // release every quarantined tag at training
      if (relink) begin
        free_map        <= '1;
        quarantine_map  <= '0;
        credit_free     <= 10'(CREDIT_BEATS);
        retrain_pending <= 1'b0;
      end

      if (!rx_link_up)
        link_up <= 1'b0;
      else if (relink)
        link_up <= 1'b1;

      // forced retrain
      if (link_up && (quarantined > 6'(QUARANTINE_LIMIT) || quarantine_expired || retrain_command))
        retrain_pending <= 1'b1;
      if (!rx_link_up)
        retrain_request <= 1'b0;
      else if (link_up && retrain_pending && live_map == '0)
        retrain_request <= 1'b1;
    end
  end

  // command errors and busy
  logic [5:0]               live_count [COMMAND_SLOTS];
  logic [5:0]               live_next [COMMAND_SLOTS];
  logic [COMMAND_SLOTS-1:0] live_any;

  // Count a retired tag off from the registered report, a clock after
  // it leaves retire_map, to keep the retire table read out of the
  // counters. The command only stays busy a clock longer.
  always_comb
    for (int command = 0; command < COMMAND_SLOTS; command++)
      live_next[command] = live_count[command]
                           + 6'(grant && request_command == 5'(command))
                           - 6'(release_live && release_command == 5'(command))
                           - 6'(issuer_error_valid && issuer_error_command == 5'(command));

  always_ff @(posedge clock) begin
    if (reset) begin
      issuer_error_valid <= 1'b0;
      live_any           <= '0;
      for (int command = 0; command < COMMAND_SLOTS; command++)
        live_count[command] <= '0;
    end else begin
      issuer_error_valid <= retire_report;
      if (retire_report) begin
        issuer_error_command <= retire_command;
        issuer_error_code    <= SC_TRANSPORT;
      end
      for (int command = 0; command < COMMAND_SLOTS; command++) begin
        live_count[command] <= live_next[command];
        live_any[command]   <= live_next[command] != 6'd0;
      end
    end
  end

  assign command_busy = live_any | (extent_held ? cursor_select : '0) | (sized_valid ? sized_select : '0)
                        | (request_valid || request_fill_valid ? request_select : '0);

`ifndef SYNTHESIS
  // check the decoded busy bits against the stage registers
  logic [COMMAND_SLOTS-1:0] busy_expected;

  always_comb
    for (int command = 0; command < COMMAND_SLOTS; command++)
      busy_expected[command] = live_count[command] != 6'd0
                               || (extent_held && cursor_command == 5'(command))
                               || (sized_valid && sized_command == 5'(command))
                               || ((request_valid || request_fill_valid) && request_command == 5'(command));

  always @(posedge clock)
    if (!reset)
      assert (command_busy == busy_expected)
        else $error("read_issuer %m: command_busy %h, the stages give %h", command_busy, busy_expected);
`endif

  // request headers, two deep
  logic [127:0] header;
  logic [1:0]   header_last_dwords;
  logic [7:0]   grant_tag;

  assign grant_tag = {generation[pick[4:0]] + 3'd1, pick[4:0]};

  always_comb begin
    header        = '0;
    header[31:0]  = {request_address[63:32] != 0 ? FMT_4DW_NODATA : FMT_3DW_NODATA, TYPE_MEMORY,
                     14'h0000, 10'(request_length >> 2)};
    header[63:32] = {requester_id, grant_tag, request_length == 10'd4 ? 4'h0 : 4'hF, 4'hF};
    if (request_address[63:32] != 0) begin
      header[95:64]      = request_address[63:32];
      header[127:96]     = {request_address[31:2], 2'b00};
      header_last_dwords = 2'd3;
    end else begin
      header[95:64]      = {request_address[31:2], 2'b00};
      header_last_dwords = 2'd2;
    end
  end

  logic [129:0] mrd_queue [2];
  logic         mrd_head;
  logic         mrd_tail;
  logic         mrd_pop;

  assign mrd_valid = mrd_count != 2'd0;
  assign {mrd_last_dwords, mrd_data} = mrd_queue[mrd_head];
  assign mrd_pop = mrd_valid && mrd_ready;

  // Empty the queue while the link is down, because its tags are retired.
  always_ff @(posedge clock) begin
    if (reset || !rx_link_up) begin
      mrd_count <= '0;
      mrd_head  <= 1'b0;
      mrd_tail  <= 1'b0;
    end else begin
      mrd_count <= mrd_count + 2'(grant) - 2'(mrd_pop);
      if (grant)
        mrd_tail <= !mrd_tail;
      if (mrd_pop)
        mrd_head <= !mrd_head;
    end
  end

  always_ff @(posedge clock)
    if (grant)
      mrd_queue[mrd_tail] <= {header_last_dwords, header};

endmodule
