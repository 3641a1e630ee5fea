// Completion checks, placement and write buffer

module completion_reorder
  import engine_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic [15:0]  requester_id,

  // completions
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [127:0] cpl_data,
  input  logic         cpl_sop,
  input  logic         cpl_eop,
  input  logic [1:0]   cpl_last_dwords,
  input  logic [5:0]   cpl_payload_dwords,

  // tag table
  output logic [4:0]   lookup_index,
  output logic [12:0]  lookup_byte_count,
  output logic [6:0]   lookup_lower_end,
  input  tag_entry_t   lookup_entry,
  input  tag_state_t   lookup_header_state,
  input  logic         lookup_range_fault,
  output logic         lookup_start_inside,
  output logic [4:0]   arrival_index,
  input  logic [5:0]   arrival_gap,
  output logic         tag_update_valid,
  output logic [4:0]   tag_update_index,
  output logic [9:0]   tag_update_remaining,
  output logic         tag_update_error,

  // buffer slots
  output logic         slot_available,
  output logic [2:0]   slot_allocate_index,
  input  logic         slot_allocate,
  input  logic [4:0]   slot_allocate_command,
  input  logic [15:0]  slot_allocate_cid,
  input  logic [9:0]   slot_allocate_unit,
  input  logic         slot_allocate_last,

  // fill pieces
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_command,
  input  logic [2:0]   fill_slot,
  input  logic [9:0]   fill_offset,
  input  logic [10:0]  fill_dwords,

  // descriptor data
  output logic         descriptor_write_valid,
  output logic         descriptor_write_buffer,
  output logic [4:0]   descriptor_write_beat,
  output logic [127:0] descriptor_write_data,
  output logic [3:0]   descriptor_write_enable,
  output logic         descriptor_done_valid,
  output logic         descriptor_done_buffer,
  output logic         descriptor_done_error,

  // command errors and abort
  output logic         reorder_error_valid,
  output logic [4:0]   reorder_error_command,
  output logic [7:0]   reorder_error_code,
  input  logic         command_abort_valid,
  input  logic [4:0]   command_abort_slot,

  // unit hand-off
  output logic         unit_valid,
  input  logic         unit_ready,
  output logic [2:0]   unit_slot,
  output logic [4:0]   unit_command,
  output logic [15:0]  unit_cid,
  output logic [9:0]   unit_index,
  output logic         unit_last,

  // write-buffer read and slot release
  input  logic         buffer_read_enable,
  input  logic [2:0]   buffer_read_slot,
  input  logic [7:0]   buffer_read_beat,
  output logic [127:0] buffer_read_data,
  input  logic         slot_release_valid,
  input  logic [2:0]   slot_release_index,
  output trace_event_t trace_completion,

  // counters
  output logic [3:0]   slots_free,
  output logic [15:0]  completions_dropped,
  output logic [31:0]  fill_bytes
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_COMPLETE,
    SLOT_QUEUED,
    SLOT_DEAD
  } slot_state_t;

  // A 512-byte read at any doubleword offset touches at most nine 64-byte blocks.
  localparam int READ_BLOCKS = 9;

  // receive stage
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [12:0]  beat_bytes;
  logic [6:0]   beat_lower_end;
  logic         beat_header_bad;
  logic [READ_BLOCKS-1:0] beat_blocks;
  logic [READ_BLOCKS-1:0] beat_received;
  logic         beat_overlap;
  logic         beat_repeat;
  logic [12:0]  beat_new_bytes;
  logic         beat_end_split;

  // Take no beat in the clock after a completion that ends in its header
  // beat. Its tag update is written in that clock, so the next header, even
  // of the same tag, is judged against the table with the update applied,
  // and no header shares a clock with an update that can hold off a timeout.
  assign cpl_ready = !reset && !(beat_valid && beat_sop && beat_eop);

  // check the fields that need no tag entry a clock early
  logic [2:0]  arriving_fmt;
  logic [12:0] arriving_bytes;
  logic [12:0] arriving_byte_count;
  logic [6:0]  arriving_lower_end;
  logic        arriving_whole_payload;
  logic        arriving_header_bad;

  assign arriving_fmt        = cpl_data[31:29];
  assign arriving_byte_count = {cpl_data[43:32] == 12'h000, cpl_data[43:32]};

  // The lower address check adds the byte count on this side, so that the
  // header clock has only the entry's own sum behind the tag lookup.
  assign arriving_lower_end  = cpl_data[70:64] + arriving_byte_count[6:0];

  // Take the payload from the TLP token, which frames the stream, and not
  // from the Length field. A piece whose Length field differs is malformed
  // but still counts the bytes that it carries, so that the read's other
  // pieces complete its tag.
  logic [12:0] arriving_payload_bytes;
  logic        arriving_length_bad;

  assign arriving_payload_bytes = {5'd0, cpl_payload_dwords, 2'b00};
  assign arriving_length_bad    = {cpl_data[9:0] == 10'h000, cpl_data[9:0]} != 11'(cpl_payload_dwords);

  always_comb begin
    if (arriving_fmt == FMT_3DW_DATA)
      arriving_bytes = arriving_payload_bytes;
    else
      arriving_bytes = '0;
    arriving_whole_payload = arriving_bytes > arriving_byte_count || arriving_bytes > 13'(MAX_PAYLOAD);
    arriving_header_bad    = arriving_fmt != FMT_3DW_DATA || cpl_data[28:24] != TYPE_COMPLETION
                             || cpl_data[15] || cpl_data[44] || cpl_data[95:80] != requester_id
                             || arriving_whole_payload || arriving_length_bad;
  end

  // Number the 64-byte host blocks of a read back from the one that holds its
  // last byte (block 0). A piece's place in its read is given by its byte
  // count, and the lower address is only checked, so a piece with a wrong
  // lower address still counts the bytes of the blocks that it carries. The
  // issuer's arrival table gives the read's end gap, (-(host address +
  // length)) mod 64, a byte at distance D before the read's last byte lies
  // in block (gap + D) / 64 and the first byte of a piece is at distance
  // BC - 1, its last at BC - P.
  //
  // Only 6-bit sums follow the table read. The block of a distance is the
  // header's own block number (BC - 1 or BC - P, bits 12 to 6) plus the
  // carry of the low six bits and the gap, so every choice that depends on
  // the block is made from the header for both carries and picked by the
  // carry after the read.
  logic [12:0]            arriving_count_less_one;
  logic [12:0]            arriving_count_less_data;
  logic [12:0]            arriving_count_less_payload;
  logic [6:0]             arriving_first_low;
  logic [6:0]             arriving_last_low;
  logic [5:0]             arriving_first_end;
  logic [5:0]             arriving_last_start;
  logic                   arriving_first_carry;
  logic                   arriving_last_carry;
  logic [6:0]             arriving_first_base;
  logic [6:0]             arriving_last_base;
  logic [READ_BLOCKS-1:0] arriving_first_bound [2];
  logic [READ_BLOCKS-1:0] arriving_last_bound [2];
  logic [READ_BLOCKS-1:0] arriving_blocks;

  assign arrival_index               = cpl_data[76:72];
  assign arriving_count_less_one     = arriving_byte_count - 13'd1;
  assign arriving_count_less_data    = arriving_byte_count - arriving_payload_bytes;
  assign arriving_count_less_payload = arriving_fmt == FMT_3DW_DATA ? arriving_count_less_data : arriving_byte_count;
  assign arriving_first_base         = arriving_count_less_one[12:6];
  assign arriving_last_base          = arriving_count_less_payload[12:6];

  // add the gap to the low six bits of each distance
  assign arriving_first_low   = 7'(arrival_gap) + 7'(arriving_count_less_one[5:0]);
  assign arriving_last_low    = 7'(arrival_gap) + 7'(arriving_count_less_payload[5:0]);
  assign arriving_first_carry = arriving_first_low[6];
  assign arriving_last_carry  = arriving_last_low[6];

  // The first block's bytes are (gap + BC) mod 64, read as 64 at zero, and
  // the last block's are -(gap + BC - P) mod 64, also 64 at zero. Both are
  // sums of the gap and a header field, beside the carries.
  logic [5:0] arriving_last_complement;
  assign arriving_first_end       = arrival_gap + arriving_byte_count[5:0];
  assign arriving_last_complement = 6'd1 - arriving_count_less_payload[5:0];
  assign arriving_last_start      = ~arrival_gap + arriving_last_complement;

  // Test where the piece is split. The start test is waived for the read's
  // first piece, which the issuer finds by comparing the byte count with the
  // read's length, so only the block test goes across. The end test is
  // waived for the read's last piece (payload equal to the byte count).
  logic arriving_end_split;
  assign lookup_start_inside = arriving_first_end != 6'd0;
  assign arriving_end_split  = arriving_last_start != 6'd0 && arriving_bytes != arriving_byte_count;

  // A block number above 15 lies past every block of a read, so each bound
  // is a comparison of four bits with a constant, read from a constant mask
  // so that it maps to one LUT and not to a carry chain.
  function automatic logic [READ_BLOCKS-1:0] blocks_up_to(input logic [6:0] first);
    logic [15:0] mask;
    for (int block = 0; block < READ_BLOCKS; block++) begin
      mask = 16'hFFFF << block;
      blocks_up_to[block] = first[6:4] != 3'd0 || mask[first[3:0]];
    end
  endfunction

  function automatic logic [READ_BLOCKS-1:0] blocks_from(input logic [6:0] last);
    logic [15:0] mask;
    for (int block = 0; block < READ_BLOCKS; block++) begin
      mask = 16'hFFFF >> (15 - block);
      blocks_from[block] = last[6:4] == 3'd0 && mask[last[3:0]];
    end
  endfunction

  // With a carry the bounds move up one block. The first block of a piece is
  // at most 63, and a last block of 127 wraps to 0 as the 13-bit distance does.
  always_comb begin
    arriving_first_bound[0] = blocks_up_to(arriving_first_base);
    arriving_first_bound[1] = {arriving_first_bound[0][READ_BLOCKS-2:0], 1'b1};
    arriving_last_bound[0]  = blocks_from(arriving_last_base);
    arriving_last_bound[1]  = {arriving_last_bound[0][READ_BLOCKS-2:0], 1'b0} | {READ_BLOCKS{arriving_last_base == 7'h7F}};
    arriving_blocks = arriving_first_bound[arriving_first_carry] & arriving_last_bound[arriving_last_carry];
  end

  // Blocks already received by each tag, with the generation that received
  // them, so a new grant of the index starts empty. The scan clears the
  // record of a free tag before its generation can come round again.
  logic                   record_write;
  logic [4:0]             record_write_index;
  logic [READ_BLOCKS+2:0] record_write_data;
  logic [2:0]             arriving_record_generation;
  logic [READ_BLOCKS-1:0] arriving_record_blocks;
  logic [READ_BLOCKS-1:0] arriving_received;
  logic                   arriving_overlap;
  logic                   arriving_repeat;

  ram_distributed #(.WIDTH (READ_BLOCKS + 3), .DEPTH (TAGS)) received_blocks (
    .clock (clock), .write_enable (record_write), .write_address (record_write_index),
    .write_data (record_write_data), .read_address (cpl_data[76:72]),
    .read_data ({arriving_record_generation, arriving_record_blocks})
  );

  // Check against the record a clock early. The header of the same tag before
  // this one was judged at least a clock ago, because every piece that marks
  // blocks has a payload beat. A piece that brings no new block is a repeat
  // and is not counted. A piece whose payload exceeds its byte count or 128
  // bytes is never a repeat, because the distance of its last byte can wrap
  // and match it against blocks that it does not carry.
  assign arriving_received = arriving_record_generation == cpl_data[79:77] ? arriving_record_blocks : '0;
  assign arriving_overlap  = (arriving_received & arriving_blocks) != '0;
  assign arriving_repeat   = arriving_overlap && (arriving_blocks & ~arriving_received) == '0
                             && !arriving_whole_payload;

  // Count the bytes that a piece brings in blocks not yet recorded, so that
  // an overlapping piece fits and is subtracted by its new blocks alone. A
  // piece of at most 128 bytes covers at most three blocks, counted from its
  // first, and only the first and last of them can be partial. A longer
  // piece, or one whose payload exceeds its byte count, is malformed anyway
  // and counts its whole payload, which keeps this sum short enough for the
  // arriving clock.
  logic [3:0] arriving_base_recorded;
  logic [2:0] arriving_position_recorded;
  logic [1:0] arriving_last_position;
  logic [6:0] arriving_first_bytes;
  logic [6:0] arriving_last_bytes;
  logic [6:0] arriving_new_first;
  logic [6:0] arriving_new_low;
  logic [6:0] arriving_new_high;
  logic [12:0] arriving_new_bytes;

  // Read the record from the block above the header's first block down, and
  // drop the top one when the gap carries nothing into the first block.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      arriving_base_recorded[position] = 1'b0;
      for (int block = 0; block < READ_BLOCKS; block++)
        if (7'(block + position - 1) == arriving_first_base)
          arriving_base_recorded[position] = arriving_received[block];
    end
    arriving_position_recorded = arriving_first_carry ? arriving_base_recorded[2:0] : arriving_base_recorded[3:1];
  end

  assign arriving_last_position = arriving_first_base[1:0] - arriving_last_base[1:0]
                                  + 2'(arriving_first_carry) - 2'(arriving_last_carry);
  assign arriving_first_bytes   = arriving_last_position == 2'd0 ? arriving_bytes[6:0]
                                : {arriving_first_end == 6'd0, arriving_first_end};
  assign arriving_last_bytes    = {arriving_last_start == 6'd0, arriving_last_start};

  // A piece over three blocks has at most 63 bytes in its first, so the
  // middle block's 64 bytes go into bit 6 of the first block's count and
  // one adder is left.
  always_comb begin
    arriving_new_first = arriving_position_recorded[0] ? 7'd0 : arriving_first_bytes;
    arriving_new_low   = arriving_new_first;
    arriving_new_high  = 7'd0;
    if (arriving_last_position == 2'd2)
      arriving_new_low = {!arriving_position_recorded[1], arriving_new_first[5:0]};
    if ((arriving_last_position == 2'd1 && !arriving_position_recorded[1])
        || (arriving_last_position == 2'd2 && !arriving_position_recorded[2]))
      arriving_new_high = arriving_last_bytes;
    if (arriving_bytes == 13'd0 || arriving_whole_payload)
      arriving_new_bytes = arriving_bytes;
    else
      arriving_new_bytes = 13'(arriving_new_low) + 13'(arriving_new_high);
  end

`ifndef SYNTHESIS
  // check the split sums against the direct form on every clock
  logic [12:0]            direct_first_distance;
  logic [12:0]            direct_last_distance;
  logic [6:0]             direct_first_block;
  logic [6:0]             direct_last_block;
  logic [READ_BLOCKS-1:0] direct_blocks;
  logic [2:0]             direct_recorded;
  logic [1:0]             direct_last_position;
  logic [6:0]             direct_first_bytes;
  logic [6:0]             direct_last_bytes;
  logic [12:0]            direct_new_bytes;
  logic                   direct_repeat;

  always_comb begin
    direct_first_distance = 13'(arrival_gap) + arriving_count_less_one;
    direct_last_distance  = 13'(arrival_gap) + arriving_count_less_payload;
    direct_first_block    = direct_first_distance[12:6];
    direct_last_block     = direct_last_distance[12:6];
    for (int block = 0; block < READ_BLOCKS; block++)
      direct_blocks[block] = (direct_first_block[6:4] != 3'd0 || direct_first_block[3:0] >= 4'(block))
                             && direct_last_block[6:4] == 3'd0 && direct_last_block[3:0] <= 4'(block);
    for (int position = 0; position < 3; position++) begin
      direct_recorded[position] = 1'b0;
      for (int block = 0; block < READ_BLOCKS; block++)
        if (7'(block + position) == direct_first_block)
          direct_recorded[position] = arriving_received[block];
    end
    direct_last_position = direct_first_distance[7:6] - direct_last_distance[7:6];
    direct_first_bytes   = direct_last_position == 2'd0 ? arriving_bytes[6:0] : 7'(direct_first_distance[5:0]) + 7'd1;
    direct_last_bytes    = 7'd64 - 7'(direct_last_distance[5:0]);
    direct_new_bytes     = 13'(direct_recorded[0] ? 7'd0 : direct_first_bytes);
    if (direct_last_position != 2'd0 && !direct_recorded[1])
      direct_new_bytes = direct_new_bytes + 13'(direct_last_position == 2'd1 ? direct_last_bytes : 7'd64);
    if (direct_last_position == 2'd2 && !direct_recorded[2])
      direct_new_bytes = direct_new_bytes + 13'(direct_last_bytes);
    direct_repeat = (direct_blocks & arriving_received) != '0 && (direct_blocks & ~arriving_received) == '0;
    if (arriving_bytes == 13'd0 || arriving_bytes > 13'(MAX_PAYLOAD) || arriving_bytes > arriving_byte_count)
      direct_new_bytes = arriving_bytes;
    if (arriving_bytes > 13'(MAX_PAYLOAD) || arriving_bytes > arriving_byte_count)
      direct_repeat = 1'b0;
  end

  always @(posedge clock)
    if (!reset && cpl_valid && cpl_ready && cpl_sop)
      assert (arriving_blocks == direct_blocks && arriving_new_bytes == direct_new_bytes
              && arriving_repeat == direct_repeat)
        else $error("completion_reorder %m: arriving blocks %h, new bytes %0d and repeat %b, the direct sums give %h, %0d and %b",
                    arriving_blocks, arriving_new_bytes, arriving_repeat, direct_blocks, direct_new_bytes,
                    direct_repeat);
`endif

  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cpl_valid && cpl_ready;
      if (cpl_valid && cpl_ready) begin
        beat_data        <= cpl_data;
        beat_sop         <= cpl_sop;
        beat_eop         <= cpl_eop;
        beat_bytes       <= arriving_bytes;
        beat_lower_end   <= arriving_lower_end;
        beat_header_bad  <= arriving_header_bad;
        beat_blocks      <= arriving_blocks;
        beat_received    <= arriving_received;
        beat_overlap     <= arriving_overlap;
        beat_repeat      <= arriving_repeat;
        beat_new_bytes   <= arriving_new_bytes;
        beat_end_split   <= arriving_end_split;
      end
    end
  end

  logic header;
  logic payload;
  assign header  = beat_valid && beat_sop;
  assign payload = beat_valid && !beat_sop;

  // header fields
  logic        header_ep;
  logic [12:0] header_bytes;
  logic [2:0]  header_status;
  logic [12:0] header_byte_count;
  logic [2:0]  header_generation;
  logic [4:0]  header_index;

  assign header_ep            = beat_data[14];
  assign header_status        = beat_data[47:45];
  assign header_byte_count    = {beat_data[43:32] == 12'h000, beat_data[43:32]};
  assign header_generation    = beat_data[79:77];
  assign header_index         = beat_data[76:72];
  assign header_bytes         = beat_bytes;

  // descriptor tags already reported to the walker
  logic [TAGS-1:0] reported;
  logic [2:0]      reported_generation [TAGS];

  // tags and commands whose completions are counted off
  logic [TAGS-1:0]          tag_failed;
  logic [2:0]               tag_failed_generation [TAGS];
  logic [COMMAND_SLOTS-1:0] command_failed;

  // Walk the table through the lookup port in clocks without a header, so that
  // a descriptor fetch retired by a timeout or link loss still gets its done,
  // and so that the flags above are cleared before a 3-bit generation wraps.
  // The issuer registers the lookup, so the index of the next clock's header
  // or scan step is presented a clock early.
  logic [4:0] scan_index;
  logic [4:0] scan_next;
  assign scan_next    = reset ? 5'd0 : header ? scan_index : scan_index + 5'd1;
  assign lookup_index = cpl_valid && cpl_ready && cpl_sop ? cpl_data[76:72] : scan_next;

  // The issuer judges the byte count and lower address against the read
  // a clock early and returns the result with the entry.
  assign lookup_byte_count = arriving_byte_count;
  assign lookup_lower_end  = arriving_lower_end;

  // check the header against its tag
  tag_entry_t  entry;
  logic        tag_match;
  logic        tag_live;
  logic        tag_quarantined;
  logic        unsuccessful;
  logic        malformed;
  logic        other_fault;
  logic        failed_before;
  logic        fail;
  logic [12:0] length_bytes;
  logic [12:0] remaining_bytes;
  logic [9:0]  offset_bytes;
  logic        fits;
  logic        place;
  logic        last_piece;
  logic        report_done;
  logic        count_piece;
  logic        mark_blocks;

  assign entry = lookup_entry;

  // A late piece of a retired descriptor fetch reports the fetch's done as
  // failed, because its bytes can free the tag before the scan reaches it.
  always_comb begin
    tag_match       = entry.state != TAG_FREE && entry.generation == header_generation;
    tag_live        = entry.generation == header_generation && lookup_header_state == TAG_LIVE;
    tag_quarantined = entry.generation == header_generation && lookup_header_state == TAG_QUARANTINED;
    length_bytes    = 13'(entry.length);
    remaining_bytes = 13'(entry.remaining);
    fits            = beat_new_bytes <= remaining_bytes;
    offset_bytes    = entry.length - header_byte_count[9:0];
    unsuccessful    = header_status != 3'b000;
    other_fault     = beat_header_bad || beat_end_split || lookup_range_fault || !fits;
    malformed       = other_fault || beat_overlap;
    fail            = unsuccessful || header_ep || malformed;
    failed_before   = tag_failed[header_index] && tag_failed_generation[header_index] == header_generation;
    place           = tag_live && !fail && !failed_before
                      && (entry.descriptor || !command_failed[entry.command]);
    last_piece      = unsuccessful || (fits && beat_new_bytes == remaining_bytes);
    report_done     = entry.descriptor && (tag_quarantined || (tag_live && (fail || last_piece)))
                      && !(reported[header_index] && reported_generation[header_index] == header_generation);
    count_piece     = tag_match && (unsuccessful || (fits && !beat_repeat));
    mark_blocks     = header && tag_match && !unsuccessful && !other_fault;
  end

`ifndef SYNTHESIS
  // Check the split test, and the range check that carries its start half,
  // against the host address of the entry. A tag granted in the clock of its
  // header's arrival gives that header the previous read's gap, so the
  // check waits for a gap that agrees with the entry.
  logic [5:0] beat_gap;
  logic [6:0] direct_read_end;
  logic [5:0] direct_start_address;
  logic [5:0] direct_end_address;
  logic       direct_start_split;
  logic       direct_end_split;
  logic       direct_range_fault;

  always_comb begin
    direct_read_end      = {entry.address_low, 2'b00} + entry.length[6:0];
    direct_start_address = direct_read_end[5:0] - header_byte_count[5:0];
    direct_end_address   = direct_start_address + header_bytes[5:0];
    direct_start_split   = header_byte_count != length_bytes && direct_start_address != 6'd0;
    direct_end_split     = header_bytes != header_byte_count && direct_end_address != 6'd0;
    direct_range_fault   = header_byte_count > length_bytes || beat_lower_end != direct_read_end;
  end

  always @(posedge clock) begin
    if (cpl_valid && cpl_ready)
      beat_gap <= arrival_gap;
    if (!reset && header && tag_match && beat_gap == 6'd0 - direct_read_end[5:0])
      assert (beat_end_split == direct_end_split
              && lookup_range_fault == (direct_range_fault || direct_start_split))
        else $error("completion_reorder %m: tag %0d split at end %b and range fault %b, the host address gives %b and %b (start split %b)",
                    header_index, beat_end_split, lookup_range_fault, direct_end_split,
                    direct_range_fault || direct_start_split, direct_start_split);
  end
`endif

  // completion being placed
  logic        current_place;
  logic        current_descriptor;
  logic [2:0]  current_slot;
  logic [4:0]  current_command;
  logic [9:0]  current_destination;
  logic [8:0]  current_dwords;
  logic [12:0] current_bytes;
  logic [5:0]  current_beat;
  logic        current_done;
  logic        current_done_error;
  logic        header_only_finish;
  logic        flush_pending;
  logic [127:0] carry;

  // finish event, after the last write of a completion
  logic        finish_valid;
  logic        finish_place;
  logic [2:0]  finish_slot;
  logic [4:0]  finish_command;
  logic [12:0] finish_bytes;
  logic        finish_done;
  logic        finish_done_error;
  logic        finish_owner;
  logic        finish_owner_next;

  // write stage
  logic         write_valid;
  logic         write_fill;
  logic [2:0]   write_fill_dwords;
  logic         write_descriptor;
  logic [2:0]   write_slot;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic [3:0]   write_enable;

  // rotate one row out of this beat and the one before
  logic [1:0]   rotate;
  logic [127:0] row_data;
  logic [3:0]   row_enable;
  logic         row_write;
  logic         flush;
  logic         payload_end;
  logic         place_now;

  assign rotate    = current_destination[1:0];
  assign flush     = flush_pending;
  assign row_write = payload || flush;
  assign place_now = current_place
                     && (current_descriptor || !(command_failed[current_command]
                         || (command_abort_valid && command_abort_slot == current_command)));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      int source;
      source = 4 * int'(current_beat) + lane - int'(rotate);
      if (lane >= int'(rotate))
        row_data[32*lane +: 32] = beat_data[32*(lane - int'(rotate)) +: 32];
      else
        row_data[32*lane +: 32] = carry[32*(lane - int'(rotate) + 4) +: 32];
      row_enable[lane] = source >= 0 && source < int'(current_dwords);
    end
  end

  // Fill pieces wait in a queue of two ahead of the piece being written. A
  // queued piece of an aborted command is marked dead where it stands and
  // skipped when it reaches the head.
  logic [4:0] queue_command [2];
  logic [2:0] queue_slot [2];
  logic [9:0] queue_first [2];
  logic [9:0] queue_last [2];
  logic [1:0] queue_live;
  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       head_abort;
  logic [9:0] fill_last_dword;

  // piece being written, one row per clock free of completion rows
  logic       piece_active;
  logic [4:0] piece_command;
  logic [2:0] piece_slot;
  logic [7:0] piece_row;
  logic [7:0] piece_last_row;
  logic       piece_first;
  logic [3:0] piece_first_lanes;
  logic [3:0] piece_last_lanes;
  logic       piece_abort;
  logic       piece_final;
  logic [3:0] piece_lanes;
  logic       fill_write;

  assign fill_ready      = !reset && queue_count != 2'd2;
  assign queue_push      = fill_valid && fill_ready;
  assign fill_last_dword = fill_offset + 10'(fill_dwords - 11'd1);
  assign head_abort      = command_abort_valid && command_abort_slot == queue_command[queue_head];
  assign piece_abort     = command_abort_valid && command_abort_slot == piece_command;
  assign piece_final     = piece_row == piece_last_row;
  assign piece_lanes     = (piece_first ? piece_first_lanes : 4'hF) & (piece_final ? piece_last_lanes : 4'hF);
  assign fill_write      = piece_active && !row_write && !piece_abort;
  assign queue_pop       = queue_count != 2'd0 && (!piece_active || piece_abort || (fill_write && piece_final));

  always_ff @(posedge clock) begin
    if (reset) begin
      queue_live   <= '0;
      queue_head   <= 1'b0;
      queue_tail   <= 1'b0;
      queue_count  <= '0;
      piece_active <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);

      // discard queued pieces of an aborted command
      if (command_abort_valid)
        for (int position = 0; position < 2; position++)
          if (queue_command[position] == command_abort_slot)
            queue_live[position] <= 1'b0;

      // queue a piece
      if (queue_push) begin
        queue_command[queue_tail] <= fill_command;
        queue_slot[queue_tail]    <= fill_slot;
        queue_first[queue_tail]   <= fill_offset;
        queue_last[queue_tail]    <= fill_last_dword;
        queue_live[queue_tail]    <= !(command_abort_valid && command_abort_slot == fill_command);
        queue_tail                <= !queue_tail;
      end

      // advance the piece being written
      if (fill_write) begin
        piece_row   <= piece_row + 8'd1;
        piece_first <= 1'b0;
        if (piece_final)
          piece_active <= 1'b0;
      end
      if (piece_abort)
        piece_active <= 1'b0;

      // start the next piece
      if (queue_pop) begin
        queue_head <= !queue_head;
        if (queue_live[queue_head] && !head_abort) begin
          piece_active      <= 1'b1;
          piece_command     <= queue_command[queue_head];
          piece_slot        <= queue_slot[queue_head];
          piece_row         <= queue_first[queue_head][9:2];
          piece_last_row    <= queue_last[queue_head][9:2];
          piece_first       <= 1'b1;
          piece_first_lanes <= 4'hF << queue_first[queue_head][1:0];
          piece_last_lanes  <= 4'hF >> ~queue_last[queue_head][1:0];
        end
      end
    end
  end

  assign payload_end = payload && beat_eop;

  // scan for retired descriptor fetches
  logic scan_report;
  logic scan_take;
  logic scan_clear;
  assign scan_report = !header && entry.descriptor && entry.state == TAG_QUARANTINED
                       && !(reported[scan_index] && reported_generation[scan_index] == entry.generation);
  assign scan_take   = scan_report && !(finish_valid && finish_done);
  assign scan_clear  = !header && (entry.state == TAG_FREE || reported_generation[scan_index] != entry.generation);

  // Trace one event per header. A read is traced once, at its last piece,
  // with the pieces counted since its first.
  logic [7:0] pieces [TAGS];
  logic [7:0] pieces_now;

  assign pieces_now = remaining_bytes == length_bytes ? 8'd1 : pieces[header_index] + 8'd1;

  always_ff @(posedge clock) begin
    if (header && count_piece)
      pieces[header_index] <= pieces_now;
  end

  // Mark the blocks of every piece that fits and whose only fault is an
  // overlap in its header clock, and clear a free tag's record in a scan
  // clock. Any other malformed piece marks nothing, because an oversized
  // piece would otherwise make the next real piece a repeat.
  assign record_write       = mark_blocks || (!header && entry.state == TAG_FREE);
  assign record_write_index = header ? header_index : scan_index;
  assign record_write_data  = header ? {header_generation, beat_received | beat_blocks} : '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      trace_completion.valid <= 1'b0;
    end else begin
      trace_completion.valid   <= 1'b0;
      trace_completion.port    <= 1'b0;
      trace_completion.cid     <= '0;
      trace_completion.command <= tag_match ? entry.command : 5'd0;
      trace_completion.field0  <= {24'd0, header_generation, header_index};
      trace_completion.field1  <= '0;
      if (header) begin
        if (!tag_match || tag_quarantined) begin
          trace_completion.valid <= 1'b1;
          trace_completion.code  <= TRACE_DROPPED;
        end else if (tag_live && unsuccessful) begin
          trace_completion.valid  <= 1'b1;
          trace_completion.code   <= TRACE_UNSUCCESSFUL;
          trace_completion.field1 <= 32'(header_status);
        end else if (tag_live && malformed) begin
          trace_completion.valid <= 1'b1;
          trace_completion.code  <= TRACE_MALFORMED;
        end else if (tag_live && header_ep) begin
          trace_completion.valid <= 1'b1;
          trace_completion.code  <= TRACE_POISONED;
        end else if (tag_live && last_piece && !failed_before) begin
          trace_completion.valid  <= 1'b1;
          trace_completion.code   <= TRACE_READ_DONE;
          trace_completion.field0 <= {header_generation, header_index, pieces_now, 4'd0, length_bytes[11:0]};
        end
      end
    end
  end

`ifndef SYNTHESIS
  // check that no header meets a tag update
  always @(posedge clock)
    if (!reset)
      assert (!(header && tag_update_valid))
        else $error("completion_reorder %m: header of tag %0d in the clock of the update of tag %0d",
                    header_index, tag_update_index);
`endif

  always_ff @(posedge clock) begin
    if (reset) begin
      tag_update_valid      <= 1'b0;
      reorder_error_valid   <= 1'b0;
      descriptor_done_valid <= 1'b0;
      write_valid           <= 1'b0;
      write_fill            <= 1'b0;
      fill_bytes            <= '0;
      finish_valid          <= 1'b0;
      header_only_finish    <= 1'b0;
      flush_pending         <= 1'b0;
      current_place         <= 1'b0;
      current_beat          <= '0;
      scan_index            <= '0;
      reported              <= '0;
      tag_failed            <= '0;
      command_failed        <= '0;
      completions_dropped   <= '0;
    end else begin
      tag_update_valid    <= 1'b0;
      reorder_error_valid <= 1'b0;
      finish_valid        <= 1'b0;

      // judge a header and start its update
      header_only_finish <= header && beat_eop;
      if (header) begin
        if (count_piece) begin
          tag_update_valid     <= 1'b1;
          tag_update_index     <= header_index;
          tag_update_remaining <= unsuccessful ? 10'd0 : 10'(remaining_bytes - beat_new_bytes);
          tag_update_error     <= tag_live && fail;
        end
        if (!tag_match || tag_quarantined)
          completions_dropped <= completions_dropped + 16'd1;
        if (tag_live && fail && !failed_before) begin
          reorder_error_valid   <= 1'b1;
          reorder_error_command <= entry.command;
          reorder_error_code    <= SC_DATA_TRANSFER;
          tag_failed[header_index] <= 1'b1;
          if (!entry.descriptor)
            command_failed[entry.command] <= 1'b1;
        end
        if (report_done) begin
          reported[header_index]            <= 1'b1;
          reported_generation[header_index] <= header_generation;
        end
        if (tag_match && !failed_before && !(tag_live && fail))
          tag_failed[header_index] <= 1'b0;

        // Write the failed generation for every matching header, because the
        // check result reaches the table's write enable too late. The write
        // keeps the value of a tag already failed and lands beside a cleared
        // flag otherwise.
        if (tag_match)
          tag_failed_generation[header_index] <= header_generation;
        current_place       <= place;
        current_descriptor  <= entry.descriptor;
        current_slot        <= entry.buffer_slot;
        current_command     <= entry.command;
        current_destination <= entry.slot_offset + 10'(offset_bytes[9:2]);
        current_dwords      <= 9'(header_bytes[12:2]);
        current_bytes       <= header_bytes;
        current_done        <= report_done;
        current_done_error  <= fail || !fits || tag_quarantined;
        current_beat        <= '0;
      end else if (scan_take) begin
        reported[scan_index]            <= 1'b1;
        reported_generation[scan_index] <= entry.generation;
        scan_index                      <= scan_index + 5'd1;
      end else if (!header) begin
        if (scan_clear)
          reported[scan_index] <= 1'b0;
        if (entry.state == TAG_FREE)
          tag_failed[scan_index] <= 1'b0;
        scan_index <= scan_index + 5'd1;
      end

      // Rotate payload rows into the write stage, or a fill row in a clock
      // without one. A fill row writes zeros on its own lanes.
      write_valid       <= (row_write && place_now && row_enable != 4'h0) || fill_write;
      write_fill        <= fill_write;
      write_fill_dwords <= 3'($countones(piece_lanes));
      write_descriptor  <= current_descriptor && !fill_write;
      write_slot        <= fill_write ? piece_slot : current_slot;
      write_row         <= fill_write ? piece_row : current_destination[9:2] + 8'(current_beat);
      write_data        <= fill_write ? '0 : row_data;
      write_enable      <= fill_write ? piece_lanes : row_enable;

      // count the bytes of fill rows written
      if (write_valid && write_fill)
        fill_bytes <= fill_bytes + 32'({write_fill_dwords, 2'b00});

      if (payload) begin
        carry        <= beat_data;
        current_beat <= current_beat + 6'd1;
      end

      // A rotated completion spills into one more row, written in the next
      // clock, which always holds a header or nothing.
      flush_pending <= payload_end && rotate != 2'd0;

      // finish after the last write
      if ((payload_end && rotate == 2'd0) || flush || header_only_finish) begin
        finish_valid      <= 1'b1;
        finish_place      <= current_place && !current_descriptor
                             && !(command_abort_valid && command_abort_slot == current_command);
        finish_slot       <= current_slot;
        finish_command    <= current_command;
        finish_bytes      <= current_bytes;
        finish_done       <= current_done;
        finish_done_error <= current_done_error;
        finish_owner      <= finish_owner_next;
      end

      // report descriptor completions, and retired fetches found by the scan
      descriptor_done_valid <= 1'b0;
      if (finish_valid && finish_done) begin
        descriptor_done_valid  <= 1'b1;
        descriptor_done_buffer <= finish_slot[0];
        descriptor_done_error  <= finish_done_error;
      end else if (scan_take) begin
        descriptor_done_valid  <= 1'b1;
        descriptor_done_buffer <= entry.buffer_slot[0];
        descriptor_done_error  <= 1'b1;
      end

      // stop placing for an aborted command, and forget the flag at its next start
      if (slot_allocate && slot_allocate_unit == 10'd0)
        command_failed[slot_allocate_command] <= 1'b0;
      if (command_abort_valid)
        command_failed[command_abort_slot] <= 1'b1;
    end
  end

  // descriptor rows go straight to the walker
  assign descriptor_write_valid  = write_valid && write_descriptor;
  assign descriptor_write_buffer = write_slot[0];
  assign descriptor_write_beat   = write_row[4:0];
  assign descriptor_write_data   = write_data;
  assign descriptor_write_enable = write_enable;

  // write buffer, 8 slots of 256 rows
  ram_block #(
    .WIDTH      (128),
    .DEPTH      (BUFFER_SLOTS * UNIT_BEATS),
    .BYTE_WIDTH (32)
  ) buffer (
    .write_clock   (clock),
    .write_enable  (write_enable & {4{write_valid && !write_descriptor}}),
    .write_address ({write_slot, write_row}),
    .write_data    (write_data),
    .read_clock    (clock),
    .read_enable   (buffer_read_enable),
    .read_address  ({buffer_read_slot, buffer_read_beat}),
    .read_data     (buffer_read_data)
  );

  // slot state
  slot_state_t slot_state [BUFFER_SLOTS];
  logic [4:0]  slot_command [BUFFER_SLOTS];
  logic [15:0] slot_cid [BUFFER_SLOTS];
  logic [9:0]  slot_unit [BUFFER_SLOTS];
  logic        slot_last [BUFFER_SLOTS];
  logic [12:0] slot_bytes [BUFFER_SLOTS];

  logic [BUFFER_SLOTS-1:0] slot_free_map;

  always_comb begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++)
      slot_free_map[slot] = slot_state[slot] == SLOT_FREE;
    slot_allocate_index = '0;
    for (int slot = BUFFER_SLOTS - 1; slot >= 0; slot--)
      if (slot_free_map[slot])
        slot_allocate_index = 3'(slot);
  end

  assign slot_available = slot_free_map != '0;
  assign slots_free     = 4'($countones(slot_free_map));

  // allocation order
  logic [2:0] order [BUFFER_SLOTS];
  logic [2:0] order_head;
  logic [2:0] order_tail;
  logic [3:0] order_count;
  logic [2:0] head_slot;
  logic       head_dead;
  logic       handed;
  logic       order_pop;

  assign head_slot = order[order_head];
  // An aborted slot goes back to the pool only once no row for it is left
  // in the write stage, so that a late row cannot land in its next unit.
  assign head_dead = order_count != 4'd0 && slot_state[head_slot] == SLOT_DEAD
                     && !(write_valid && !write_descriptor && write_slot == head_slot);
  assign handed    = unit_valid && unit_ready;
  assign order_pop = head_dead || handed;

  // Judge a clock ahead whether the finishing slot still belongs to its
  // command and that command has not failed, from the state of the load clock
  // and that clock's allocation, clear and header failure. The command flags
  // sit by the command contexts, which can be placed across the die from the
  // slots. An abort in that clock clears finish_place.
  logic finish_slot_taken;
  logic finish_command_cleared;
  logic finish_command_failing;

  assign finish_slot_taken      = slot_allocate && slot_allocate_index == current_slot;
  assign finish_command_cleared = slot_allocate && slot_allocate_unit == 10'd0
                                  && slot_allocate_command == current_command;
  assign finish_command_failing = header && tag_live && fail && !failed_before && !entry.descriptor
                                  && entry.command == current_command;
  assign finish_owner_next = (finish_slot_taken ? slot_allocate_command == current_command
                                                : slot_command[current_slot] == current_command)
                             && (finish_command_cleared
                                 || !(command_failed[current_command] || finish_command_failing));

  logic finish_counts;
  assign finish_counts = finish_valid && finish_place && slot_state[finish_slot] == SLOT_FILLING && finish_owner;

  // A fill row counts as it is written. When a completion finishes in the
  // same slot in the same clock, both go into one sum.
  logic        fill_counts;
  logic        fill_same_slot;
  logic [4:0]  fill_row_bytes;
  logic [12:0] finish_sum;
  logic [12:0] fill_sum;

  assign fill_counts    = write_valid && write_fill && slot_state[write_slot] == SLOT_FILLING;
  assign fill_same_slot = fill_counts && write_slot == finish_slot;
  assign fill_row_bytes = {write_fill_dwords, 2'b00};
  assign finish_sum     = slot_bytes[finish_slot] + finish_bytes + (fill_same_slot ? 13'(fill_row_bytes) : 13'd0);
  assign fill_sum       = slot_bytes[write_slot] + 13'(fill_row_bytes);

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++)
        slot_state[slot] <= SLOT_FREE;
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
      unit_valid  <= 1'b0;
    end else begin
      order_count <= order_count + 4'(slot_allocate) - 4'(order_pop);
      if (order_pop)
        order_head <= order_head + 3'd1;

      // allocate for a unit
      if (slot_allocate) begin
        slot_state[slot_allocate_index]   <= SLOT_FILLING;
        slot_command[slot_allocate_index] <= slot_allocate_command;
        slot_cid[slot_allocate_index]     <= slot_allocate_cid;
        slot_unit[slot_allocate_index]    <= slot_allocate_unit;
        slot_last[slot_allocate_index]    <= slot_allocate_last;
        slot_bytes[slot_allocate_index]   <= '0;
        order[order_tail]                 <= slot_allocate_index;
        order_tail                        <= order_tail + 3'd1;
      end

      // count placed and filled bytes
      if (fill_counts && !(finish_counts && fill_same_slot)) begin
        slot_bytes[write_slot] <= fill_sum;
        if (fill_sum == 13'(UNIT_BYTES))
          slot_state[write_slot] <= SLOT_COMPLETE;
      end
      if (finish_counts) begin
        slot_bytes[finish_slot] <= finish_sum;
        if (finish_sum == 13'(UNIT_BYTES))
          slot_state[finish_slot] <= SLOT_COMPLETE;
      end

      // hand off in allocation order
      if (handed) begin
        unit_valid             <= 1'b0;
        slot_state[unit_slot]  <= SLOT_QUEUED;
      end else if (!unit_valid && order_count != 4'd0 && slot_state[head_slot] == SLOT_COMPLETE
                   && !(command_abort_valid && command_abort_slot == slot_command[head_slot])) begin
        unit_valid   <= 1'b1;
        unit_slot    <= head_slot;
        unit_command <= slot_command[head_slot];
        unit_cid     <= slot_cid[head_slot];
        unit_index   <= slot_unit[head_slot];
        unit_last    <= slot_last[head_slot];
      end

      // A failed command gives up the slots it still owns. A unit offered
      // but not taken is withdrawn, because the drain must never see it.
      if (command_abort_valid) begin
        for (int slot = 0; slot < BUFFER_SLOTS; slot++)
          if ((slot_state[slot] == SLOT_FILLING || slot_state[slot] == SLOT_COMPLETE)
              && slot_command[slot] == command_abort_slot && !(handed && unit_slot == 3'(slot)))
            slot_state[slot] <= SLOT_DEAD;
        if (unit_valid && !unit_ready && unit_command == command_abort_slot)
          unit_valid <= 1'b0;
      end

      if (head_dead)
        slot_state[head_slot] <= SLOT_FREE;
      if (slot_release_valid)
        slot_state[slot_release_index] <= SLOT_FREE;
    end
  end

`ifndef SYNTHESIS
  // check the early owner flag against its direct form
  always @(posedge clock)
    if (!reset && finish_valid && finish_place)
      finish_owner_check: assert (finish_owner == (slot_command[finish_slot] == finish_command && !command_failed[finish_command]))
        else $error("completion_reorder %m: finish owner flag differs from the slot's command and failure flag");
`endif

endmodule
