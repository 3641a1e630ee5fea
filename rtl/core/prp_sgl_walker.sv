// PRP and SGL walker

module prp_sgl_walker
  import engine_pkg::*;
#(
  parameter int LIST_ENTRIES  = 512
) (
  input  logic         clock,
  input  logic         reset,
  input  logic [31:0]  segment_limit,
  input  logic         bit_bucket_enable,

  // walk start
  input  logic         walk_valid,
  output logic         walk_ready,
  input  logic [4:0]   walk_command,
  input  logic [15:0]  walk_cid,
  input  logic         walk_sgl,
  input  logic [63:0]  walk_pointer1,
  input  logic [63:0]  walk_pointer2,
  input  logic [10:0]  walk_units,

  // extents
  output logic         extent_valid,
  input  logic         extent_ready,
  output logic [4:0]   extent_command,
  output logic [15:0]  extent_cid,
  output logic [63:0]  extent_address,
  output logic [12:0]  extent_bytes,
  output logic [9:0]   extent_unit,
  output logic [11:0]  extent_unit_offset,
  output logic         extent_unit_last,
  output logic         extent_fill,

  // descriptor fetch
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [4:0]   fetch_command,
  output logic [63:0]  fetch_address,
  output logic [9:0]   fetch_bytes,
  output logic         fetch_buffer,

  // descriptor data
  input  logic         descriptor_write_valid,
  input  logic         descriptor_write_buffer,
  input  logic [4:0]   descriptor_write_beat,
  input  logic [127:0] descriptor_write_data,
  input  logic [3:0]   descriptor_write_enable,
  input  logic         descriptor_done_valid,
  input  logic         descriptor_done_buffer,
  input  logic         descriptor_done_error,

  // command abort
  input  logic         command_abort_valid,
  input  logic [4:0]   command_abort_slot,

  // errors
  output logic         walker_error_valid,
  output logic [4:0]   walker_error_command,
  output logic [7:0]   walker_error_code
);

  localparam int INDEX_BITS = $clog2(LIST_ENTRIES + 1);
  localparam int BUFFER_ENTRIES = 64;
  localparam int BUFFER_BEATS = BUFFER_ENTRIES / 2;
  localparam int COUNT_BITS = 11;

  typedef enum logic [3:0] {
    IDLE,
    SETTLE,
    ENTRY,
    READ,
    PICK,
    CHECK,
    EMIT_A,
    EMIT_B,
    SGL_NEXT,
    SGL_READ,
    SGL_PICK,
    SGL_DECODE,
    SGL_EMIT,
    SGL_WAIT,
    SGL_END
  } walk_state_t;

  localparam logic [3:0] TYPE_DATA_BLOCK   = 4'h0;
  localparam logic [3:0] TYPE_BIT_BUCKET   = 4'h1;
  localparam logic [3:0] TYPE_SEGMENT      = 4'h2;
  localparam logic [3:0] TYPE_LAST_SEGMENT = 4'h3;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_FETCHING,
    BUFFER_FULL
  } buffer_state_t;

  walk_state_t state;

  // Keep the idle state as a flag of its own, because walk_ready reaches
  // every slot's busy bit and the withdrawal pick behind it.
  logic idle;

  // command
  logic [4:0]  command;
  logic [15:0] cid;
  logic [10:0] units;
  logic [11:0] offset;
  logic [63:0] pointer1;
  logic [63:0] pointer2;
  logic [10:0] entry_index;
  logic [10:0] entry_count;
  logic [63:0] entry_value;
  logic        list_mode;
  logic        halted;
  logic        bucket_enable;

  // list fetch cursor
  logic [51:0]           list_page;
  logic [INDEX_BITS-1:0] fetch_index;
  logic [10:0]           fetch_remaining;
  logic                  chain_wait;
  logic                  fetch_select;
  logic                  fetch_valid_q;
  logic                  pointer1_checked;

  // prefetch buffers
  buffer_state_t buffer_state [2];
  logic [6:0]    buffer_count [2];
  logic          buffer_chain [2];
  logic          buffer_stale [2];
  logic          consume_select;
  logic [5:0]    consume_index;

  // SGL descriptor under decode, and the data block cursor
  logic        sgl_mode;
  logic [63:0] descriptor_address;
  logic [31:0] descriptor_length;
  logic [3:0]  descriptor_type;
  logic        descriptor_last;
  logic        descriptor_data;

  // SGL segment fetch cursor
  logic [63:0] segment_address;
  logic [27:0] segment_left;
  logic        last_segment;
  logic [8:0]  segments_walked;

  // Read a segment's last descriptor as soon as the walk enters the chunk
  // that holds it, so that the next segment is fetched while this one is
  // walked. The peek is decoded without checks, and the descriptor is
  // checked in its turn as before.
  logic        peeking;
  logic        chain_peeked;
  logic        segment_ahead;
  logic        peek_start;

  // Saturate the segment limit at the count's own range, so that a larger
  // register value cannot let the count wrap.
  logic [8:0] segment_bound;

  always_ff @(posedge clock)
    segment_bound <= segment_limit > 32'd511 ? 9'd511 : segment_limit[8:0];

  // SGL data position
  logic [22:0] data_done;
  logic [22:0] data_left;
  logic [9:0]  last_unit;

  // descriptor buffer memory
  logic [127:0] read_data;
  logic         read_enable;
  logic [6:0]   last_index;

  assign last_index = buffer_count[consume_select] - 7'd1;

  ram_block #(
    .WIDTH      (128),
    .DEPTH      (2 * BUFFER_BEATS),
    .BYTE_WIDTH (32)
  ) buffer_memory (
    .write_clock   (clock),
    .write_enable  (descriptor_write_enable & {4{descriptor_write_valid}}),
    .write_address ({descriptor_write_buffer, descriptor_write_beat}),
    .write_data    (descriptor_write_data),
    .read_clock    (clock),
    .read_enable   (read_enable),
    .read_address  (sgl_mode ? {consume_select, peek_start ? last_index[4:0] : consume_index[4:0]}
                              : {consume_select, consume_index[5:1]}),
    .read_data     (read_data)
  );

  assign read_enable = ((state == ENTRY && entry_index != 0 && list_mode) || state == SGL_NEXT)
                       && buffer_state[consume_select] == BUFFER_FULL && !halted;

  assign peek_start = state == SGL_NEXT && buffer_chain[consume_select] && !chain_peeked && !last_segment
                      && last_index != 7'd0;

  // abort of the command in walk
  logic abort_hit;
  assign abort_hit = command_abort_valid && command_abort_slot == command && state != IDLE;

  // Gate both request outputs in the abort cycle, so that no extent or fetch of
  // an aborted command is transferred from that cycle on.
  logic extent_valid_q;
  assign extent_valid = extent_valid_q && !abort_hit;
  assign fetch_valid  = fetch_valid_q && !abort_hit;
  assign walk_ready   = idle;

  logic extent_taken;
  logic fetch_taken;
  assign extent_taken = extent_valid && extent_ready;
  assign fetch_taken  = fetch_valid && fetch_ready;

  // size the next list fetch
  logic [COUNT_BITS-1:0] left_in_page;
  logic                  chained;
  logic [COUNT_BITS-1:0] words_wanted;
  logic [6:0]          chunk;
  logic                chunk_chain;
  logic [6:0]          chunk_data;
  logic                fetch_start;

  always_comb begin
    left_in_page = COUNT_BITS'(LIST_ENTRIES) - COUNT_BITS'(fetch_index);
    chained      = COUNT_BITS'(fetch_remaining) > left_in_page;
    words_wanted = chained ? left_in_page : COUNT_BITS'(fetch_remaining);
    chunk        = words_wanted > COUNT_BITS'(BUFFER_ENTRIES) ? 7'(BUFFER_ENTRIES) : 7'(words_wanted);
    chunk_chain  = chained && COUNT_BITS'(chunk) == left_in_page;
    chunk_data   = chunk - 7'(chunk_chain);
  end

  // Hold the list fetch until CHECK has passed PRP1, because a command with a
  // bad PRP1 must send no MRd at all.
  assign fetch_start = list_mode && !halted && state != IDLE && state != SETTLE && pointer1_checked
                       && fetch_remaining != 0 && !chain_wait && !fetch_valid_q
                       && buffer_state[fetch_select] == BUFFER_EMPTY;

  // size the next segment fetch
  logic [8:0] segment_page_left;
  logic [5:0] segment_chunk;
  logic       segment_chunk_end;
  logic       segment_fetch_start;

  always_comb begin
    segment_page_left = 9'd256 - {1'b0, segment_address[11:4]};
    segment_chunk     = 6'd32;
    if (segment_page_left < 9'd32)
      segment_chunk = 6'(segment_page_left);
    if (segment_left < 28'(segment_chunk))
      segment_chunk = 6'(segment_left);
    segment_chunk_end = segment_left == 28'(segment_chunk);
  end

  assign segment_fetch_start = sgl_mode && !halted && state != IDLE && state != SETTLE
                               && segment_left != 0 && !fetch_valid_q
                               && buffer_state[fetch_select] == BUFFER_EMPTY;

  // pick the entry out of the beat
  logic [63:0] picked;
  logic        picked_chain;
  assign picked       = consume_index[0] ? read_data[127:64] : read_data[63:0];
  assign picked_chain = buffer_chain[consume_select] && 7'(consume_index) == last_index;

  // entry checks
  logic entry_bad;
  assign entry_bad = entry_index == 0 ? entry_value[1:0] != 2'b00 : entry_value[11:0] != 12'h000;

  logic need_a;
  logic need_b_after_a;
  logic last_entry;
  assign need_a         = entry_index != 0 && offset != 0;
  assign need_b_after_a = entry_index < units;
  assign last_entry     = entry_index == entry_count - 11'd1;

  // SGL descriptor checks
  logic        descriptor_aligned;
  logic        segment_legal;
  logic        sgl_bad;
  logic [7:0]  sgl_code;

  // A Bit Bucket counts as data while the walk's sampled enable is set,
  // and only its length must be aligned.
  assign descriptor_data    = descriptor_type == TYPE_DATA_BLOCK
                              || (descriptor_type == TYPE_BIT_BUCKET && bucket_enable);
  assign descriptor_aligned = (descriptor_address[1:0] == 2'b00 || descriptor_type[0])
                              && descriptor_length[1:0] == 2'b00;
  assign segment_legal      = descriptor_last && !last_segment && descriptor_address[3:0] == 4'h0
                              && descriptor_length[3:0] == 4'h0 && descriptor_length != 32'd0
                              && segments_walked < segment_bound;

  always_comb begin
    sgl_bad  = 1'b0;
    sgl_code = SC_SGL_SEGMENT;
    if (state == SGL_DECODE && !peeking) begin
      if (descriptor_data) begin
        if (descriptor_length != 32'd0 && !descriptor_aligned) begin
          sgl_bad = 1'b1;
        end else if (descriptor_length > 32'(data_left)) begin
          sgl_bad  = 1'b1;
          sgl_code = SC_SGL_LENGTH;
        end
      end else if (descriptor_type == TYPE_SEGMENT || descriptor_type == TYPE_LAST_SEGMENT) begin
        sgl_bad = !segment_legal;
      end else begin
        sgl_bad  = 1'b1;
        sgl_code = SC_SGL_TYPE;
      end
    end else if (state == SGL_END && data_left != 0) begin
      sgl_bad  = 1'b1;
      sgl_code = SC_SGL_LENGTH;
    end
  end

  // cut the next extent out of the data block
  logic [12:0] unit_space;
  logic [12:0] block_extent;

  assign unit_space   = 13'h1000 - {1'b0, data_done[11:0]};
  assign block_extent = descriptor_length[22:0] < 23'(unit_space) ? 13'(descriptor_length) : unit_space;

  // abandon the walk
  logic abandon;
  logic pick_bad_chain;
  logic start_bad_list;
  assign pick_bad_chain = state == PICK && picked_chain && picked[11:0] != 12'h000;
  assign start_bad_list = state == SETTLE && list_mode && pointer2[11:0] != 12'h000;
  assign abandon = abort_hit || (state == CHECK && entry_bad) || pick_bad_chain || start_bad_list || sgl_bad;

  always_ff @(posedge clock) begin
    if (reset) begin
      state              <= IDLE;
      idle               <= 1'b1;
      extent_valid_q     <= 1'b0;
      extent_fill        <= 1'b0;
      fetch_valid_q      <= 1'b0;
      walker_error_valid <= 1'b0;
      halted             <= 1'b0;
      chain_wait         <= 1'b0;
      pointer1_checked   <= 1'b0;
      fetch_remaining    <= '0;
      list_mode          <= 1'b0;
      sgl_mode           <= 1'b0;
      segment_left       <= '0;
      peeking            <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        buffer_state[b] <= BUFFER_EMPTY;
        buffer_stale[b] <= 1'b0;
      end
    end else begin
      walker_error_valid <= 1'b0;

      if (extent_taken)
        extent_valid_q <= 1'b0;
      if (fetch_taken)
        fetch_valid_q <= 1'b0;

      // finish descriptor fetches
      if (descriptor_done_valid) begin
        if (buffer_stale[descriptor_done_buffer] || descriptor_done_error)
          buffer_state[descriptor_done_buffer] <= BUFFER_EMPTY;
        else
          buffer_state[descriptor_done_buffer] <= BUFFER_FULL;
        buffer_stale[descriptor_done_buffer] <= 1'b0;

        // A failed fetch has its command failed by the unit that saw the
        // failure, so the walk holds here until the abort arrives.
        if (descriptor_done_error && !buffer_stale[descriptor_done_buffer])
          halted <= 1'b1;
      end

      // issue a list fetch
      if (fetch_start) begin
        fetch_valid_q   <= 1'b1;
        fetch_command   <= command;
        fetch_address   <= {list_page, 12'({fetch_index, 3'b000})};
        fetch_bytes     <= {chunk, 3'b000};
        fetch_buffer    <= fetch_select;
        buffer_state[fetch_select] <= BUFFER_FETCHING;
        buffer_count[fetch_select] <= chunk;
        buffer_chain[fetch_select] <= chunk_chain;
        fetch_select    <= !fetch_select;
        fetch_index     <= fetch_index + INDEX_BITS'(chunk);
        fetch_remaining <= fetch_remaining - 11'(chunk_data);
        if (chunk_chain)
          chain_wait <= 1'b1;
      end

      // issue a segment fetch
      if (segment_fetch_start) begin
        fetch_valid_q   <= 1'b1;
        fetch_command   <= command;
        fetch_address   <= segment_address;
        fetch_bytes     <= {segment_chunk, 4'h0};
        fetch_buffer    <= fetch_select;
        buffer_state[fetch_select] <= BUFFER_FETCHING;
        buffer_count[fetch_select] <= 7'(segment_chunk);
        buffer_chain[fetch_select] <= segment_chunk_end;
        fetch_select    <= !fetch_select;
        segment_address <= segment_address + {54'h0, segment_chunk, 4'h0};
        segment_left    <= segment_left - 28'(segment_chunk);
      end

      case (state)
        IDLE: begin
          if (walk_valid) begin
            command     <= walk_command;
            cid         <= walk_cid;
            units       <= walk_units;
            pointer1    <= walk_pointer1;
            pointer2    <= walk_pointer2;
            offset      <= {walk_pointer1[11:2], 2'b00};
            entry_count <= walk_pointer1[11:2] != 0 ? walk_units + 11'd1 : walk_units;
            list_mode   <= !walk_sgl && (walk_pointer1[11:2] != 0 ? walk_units + 11'd1 : walk_units) > 11'd2;
            sgl_mode    <= walk_sgl;
            bucket_enable <= bit_bucket_enable;
            state       <= SETTLE;
            idle        <= 1'b0;
          end
        end

        // wait out fetches of an abandoned walk
        SETTLE: begin
          if (buffer_state[0] != BUFFER_FETCHING && buffer_state[1] != BUFFER_FETCHING && !start_bad_list) begin
            list_page       <= pointer2[63:12];
            fetch_index     <= '0;
            fetch_remaining <= list_mode ? entry_count - 11'd1 : 11'd0;
            chain_wait      <= 1'b0;
            pointer1_checked <= 1'b0;
            fetch_select    <= 1'b0;
            consume_select  <= 1'b0;
            consume_index   <= '0;
            entry_index     <= '0;
            halted          <= 1'b0;
            buffer_state[0] <= BUFFER_EMPTY;
            buffer_state[1] <= BUFFER_EMPTY;
            if (sgl_mode) state <= SGL_DECODE;
            else          state <= ENTRY;

            // The command's own descriptor is the last and only one of its segment.
            descriptor_address <= pointer1;
            descriptor_length  <= pointer2[31:0];
            descriptor_type    <= pointer2[63:60];
            descriptor_last    <= 1'b1;
            segment_left       <= '0;
            last_segment       <= 1'b0;
            segments_walked    <= '0;
            peeking            <= 1'b0;
            chain_peeked       <= 1'b0;
            segment_ahead      <= 1'b0;
            data_done          <= '0;
            data_left          <= {units, 12'h000};
            last_unit          <= 10'(units - 11'd1);
          end
        end

        ENTRY: begin
          if (entry_index == 0) begin
            entry_value <= pointer1;
            state       <= CHECK;
          end else if (!list_mode) begin
            entry_value <= pointer2;
            state       <= CHECK;
          end else if (read_enable) begin
            state <= READ;
          end
        end

        READ: state <= PICK;

        PICK: begin
          if (picked_chain) begin
            list_page   <= picked[63:12];
            fetch_index <= '0;
            chain_wait  <= 1'b0;
            state       <= ENTRY;
          end else begin
            entry_value <= picked;
            state       <= CHECK;
          end
          if (picked_chain || 7'(consume_index) == buffer_count[consume_select] - 7'd1) begin
            buffer_state[consume_select] <= BUFFER_EMPTY;
            consume_select <= !consume_select;
            consume_index  <= '0;
          end else begin
            consume_index <= consume_index + 6'd1;
          end
        end

        CHECK: begin
          extent_valid_q <= 1'b1;
          extent_fill    <= 1'b0;
          extent_command <= command;
          extent_cid     <= cid;
          pointer1_checked <= 1'b1;
          if (need_a) begin
            extent_address     <= {entry_value[63:12], 12'h000};
            extent_bytes       <= {1'b0, offset};
            extent_unit        <= 10'(entry_index - 11'd1);
            extent_unit_offset <= 12'(13'h1000 - {1'b0, offset});
            extent_unit_last   <= entry_index == units;
            state              <= EMIT_A;
          end else begin
            extent_address     <= {entry_value[63:12], offset};
            extent_bytes       <= 13'h1000 - {1'b0, offset};
            extent_unit        <= entry_index[9:0];
            extent_unit_offset <= '0;
            extent_unit_last   <= entry_index == units - 11'd1;
            state              <= EMIT_B;
          end
        end

        EMIT_A: begin
          if (extent_taken) begin
            if (need_b_after_a) begin
              extent_valid_q     <= 1'b1;
              extent_address     <= {entry_value[63:12], offset};
              extent_bytes       <= 13'h1000 - {1'b0, offset};
              extent_unit        <= entry_index[9:0];
              extent_unit_offset <= '0;
              extent_unit_last   <= entry_index == units - 11'd1;
              state              <= EMIT_B;
            end else begin
              state <= IDLE;
              idle  <= 1'b1;
            end
          end
        end

        EMIT_B: begin
          if (extent_taken) begin
            if (last_entry) begin
              state <= IDLE;
              idle  <= 1'b1;
            end else begin
              entry_index <= entry_index + 11'd1;
              state       <= ENTRY;
            end
          end
        end

        SGL_NEXT: begin
          if (read_enable) begin
            peeking <= peek_start;
            if (peek_start)
              chain_peeked <= 1'b1;
            state <= SGL_READ;
          end
        end

        SGL_READ: state <= SGL_PICK;

        SGL_PICK: begin
          descriptor_address <= read_data[63:0];
          descriptor_length  <= read_data[95:64];
          descriptor_type    <= read_data[127:124];
          descriptor_last    <= picked_chain || peeking;
          if (!peeking && 7'(consume_index) == last_index) begin
            buffer_state[consume_select] <= BUFFER_EMPTY;
            consume_select <= !consume_select;
            consume_index  <= '0;
            chain_peeked   <= 1'b0;
          end else if (!peeking) begin
            consume_index <= consume_index + 6'd1;
          end
          state <= SGL_DECODE;
        end

        // Start the next segment's fetch from a peeked descriptor that will
        // pass its checks, and otherwise leave it to its own turn.
        SGL_DECODE: begin
          if (peeking) begin
            peeking <= 1'b0;
            if ((descriptor_type == TYPE_SEGMENT || descriptor_type == TYPE_LAST_SEGMENT) && segment_legal) begin
              segment_address <= descriptor_address;
              segment_left    <= descriptor_length[31:4];
              segment_ahead   <= 1'b1;
            end
            state <= SGL_NEXT;
          end else if (descriptor_data) begin
            if (descriptor_length != 32'd0)
              state <= SGL_EMIT;
            else if (descriptor_last)
              state <= SGL_END;
            else
              state <= SGL_NEXT;
          end else begin
            if (!segment_ahead) begin
              segment_address <= descriptor_address;
              segment_left    <= descriptor_length[31:4];
            end
            segment_ahead   <= 1'b0;
            last_segment    <= descriptor_type == TYPE_LAST_SEGMENT;
            segments_walked <= segments_walked + 9'd1;
            state           <= SGL_NEXT;
          end
        end

        // The extent that completes the command leaves at once, and the walk
        // goes on to the end of the list, so a descriptor found past the
        // command's length fails it after its last unit. The block length fits
        // in 23 bits here, because it was checked against data_left. A Bit
        // Bucket is cut the same way and its pieces are flagged as fills.
        SGL_EMIT: begin
          extent_fill        <= descriptor_type[0];
          extent_command     <= command;
          extent_cid         <= cid;
          extent_address     <= descriptor_address;
          extent_bytes       <= block_extent;
          extent_unit        <= data_done[21:12];
          extent_unit_offset <= data_done[11:0];
          extent_unit_last   <= data_done[21:12] == last_unit;
          descriptor_address <= descriptor_address + 64'(block_extent);
          descriptor_length  <= 32'(descriptor_length[22:0] - 23'(block_extent));
          data_done          <= data_done + 23'(block_extent);
          data_left          <= data_left - 23'(block_extent);
          extent_valid_q     <= 1'b1;
          state              <= SGL_WAIT;
        end

        SGL_WAIT: begin
          if (extent_taken) begin
            if (descriptor_length[22:0] != 0)
              state <= SGL_EMIT;
            else if (descriptor_last)
              state <= SGL_END;
            else
              state <= SGL_NEXT;
          end
        end

        SGL_END: begin
          state <= IDLE;
          idle  <= 1'b1;
        end

        default: begin
          state <= IDLE;
          idle  <= 1'b1;
        end
      endcase

      // report a bad pointer
      if (!abort_hit && ((state == CHECK && entry_bad) || pick_bad_chain || start_bad_list)) begin
        walker_error_valid   <= 1'b1;
        walker_error_command <= command;
        walker_error_code    <= SC_PRP_OFFSET;
      end

      // report a bad SGL
      if (!abort_hit && sgl_bad) begin
        walker_error_valid   <= 1'b1;
        walker_error_command <= command;
        walker_error_code    <= sgl_code;
      end

      // Drop the walk. A fetch already accepted still gets its done, so its
      // buffer stays reserved until then. A fetch not yet accepted is withdrawn.
      if (abandon) begin
        state          <= IDLE;
        idle           <= 1'b1;
        extent_valid_q <= 1'b0;
        fetch_valid_q  <= 1'b0;
        halted         <= 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (buffer_state[b] == BUFFER_FETCHING && !(descriptor_done_valid && descriptor_done_buffer == 1'(b))) begin
            if (fetch_valid_q && !fetch_taken && fetch_buffer == 1'(b))
              buffer_state[b] <= BUFFER_EMPTY;
            else
              buffer_stale[b] <= 1'b1;
          end else begin
            buffer_state[b] <= BUFFER_EMPTY;
          end
        end
        if (fetch_start || segment_fetch_start)
          buffer_state[fetch_select] <= BUFFER_EMPTY;
      end
    end
  end

`ifndef SYNTHESIS
  // check the idle flag against the state
  always @(posedge clock)
    if (!reset)
      assert (idle == (state == IDLE))
        else $error("prp_sgl_walker %m: idle flag %b in state %0d", idle, state);

  // check that a fill extent stays within its unit
  always @(posedge clock)
    if (!reset)
      assert (!(extent_valid && extent_fill) || (extent_bytes != 13'd0
              && 13'(extent_unit_offset) + extent_bytes <= 13'h1000))
        else $error("prp_sgl_walker %m: fill extent of %0d bytes at offset %0d crosses its unit",
                    extent_bytes, extent_unit_offset);
`endif

endmodule
