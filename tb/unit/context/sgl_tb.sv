// SGL walker unit test

module sgl_tb;
  import engine_pkg::*;

  `include "unit_harness.svh"

  parameter int SEGMENT_LIMIT = 16;
  parameter int COMMANDS = 800;

  localparam int HANG_CYCLES = 400000;

  logic walk_sgl = 1'b1;
  logic [31:0] segment_limit = 32'(SEGMENT_LIMIT);

  // segments that the walker may walk, and a chain length forced by a test
  int limit = SEGMENT_LIMIT;
  int forced_segments = 0;

  `include "walker_bench.svh"

  prp_sgl_walker dut (.*);

  localparam logic [3:0] DATA_BLOCK   = 4'h0;
  localparam logic [3:0] BIT_BUCKET   = 4'h1;
  localparam logic [3:0] SEGMENT      = 4'h2;
  localparam logic [3:0] LAST_SEGMENT = 4'h3;

  typedef struct {
    logic [63:0] address;
    logic [31:0] length;
    logic [3:0]  kind;
  } descriptor_t;

  typedef struct {
    logic [63:0] address;
    longint      bytes;
  } range_t;

  typedef enum int {
    GOOD,
    BAD_TYPE,
    BAD_SEGMENT_ADDRESS,
    BAD_SEGMENT_LENGTH,
    SEGMENT_NOT_LAST,
    SEGMENT_IN_LAST,
    OVER_LIMIT,
    LOOP,
    R10_LOOP,
    BAD_BLOCK,
    SHORT,
    LONG,
    FETCH_ERROR,
    ABORT_MIDWAY,
    BAD_BUCKET,
    BUCKET_DISABLED
  } case_kind_t;

  logic [127:0] host_descriptor [logic [63:0]];
  extent_t      expected [$];
  extent_t      received [$];
  range_t       walked [$];
  range_t       ahead [$];
  fetch_t       fetched [$];
  fetch_t       pending [$];
  int           expected_code;
  int           errors_seen;
  logic [7:0]   error_code_seen;
  logic [4:0]   error_command_seen;
  int           fail_fetch;
  int           fetch_total;
  bit           fetch_failed;
  logic [31:0]  page_counter;
  string        problem;
  bit           trace = $test$plusargs("trace");
  bit           reserved_noise;
  int           crossing_segments;
  int           long_segments;
  int           chain_length;
  int           fetch_failures;

  // Bit Bucket enable at walk start and during the walk, the share of blocks
  // drawn as Bit Buckets, and counts of what the random lists held
  bit           walk_enable;
  bit           enable_during;
  int           enable_before = -1;
  int           bucket_percent;
  int           take_clocks;
  int           bucket_count;
  int           bucket_unaligned;
  int           fill_extents;
  int           fill_whole_units;

  logic [4:0]  current_command;
  logic [15:0] current_cid;

  // record extents and errors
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
      if (int'(extent_unit_offset) + int'(extent_bytes) > 4096 || extent_bytes == 0)
        problem = $sformatf("extent %0d is %0d bytes at unit offset %0d and crosses a unit%s", received.size() - 1,
                            extent_bytes, extent_unit_offset, extent_fill ? " (fill)" : "");
      if (extent_command != current_command || extent_cid != current_cid)
        problem = $sformatf("extent for command %0d cid %h, expected %0d %h", extent_command, extent_cid,
                            current_command, current_cid);
      if (trace)
        $display("%t extent %h+%0d unit %0d.%0d fill %0d", $time, extent_address, extent_bytes, extent_unit,
                 extent_unit_offset, extent_fill);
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
      fetch_total++;
      request.serial  = fetch_total;
      fetched.push_back(request);
      pending.push_back(request);
      if (fetch_bytes < 16 || fetch_bytes > 512 || fetch_bytes[3:0] != 0 || fetch_address[3:0] != 0)
        problem = $sformatf("fetch at %h of %0d bytes", fetch_address, fetch_bytes);
      if (int'(fetch_address[11:0]) + int'(fetch_bytes) > 4096)
        problem = $sformatf("fetch at %h of %0d bytes crosses a page", fetch_address, fetch_bytes);
      if (fetch_command != current_command)
        problem = $sformatf("fetch for command %0d", fetch_command);
      if (trace)
        $display("%t fetch %h %0d bytes buffer %0d", $time, fetch_address, fetch_bytes, fetch_buffer);
    end
  end

  // randomize the ready inputs
  always @(negedge clock) begin
    extent_ready <= ($urandom % 4) != 0;
    fetch_ready  <= ($urandom % 3) != 0;
  end

  // answer fetches out of order with random delays
  initial begin
    forever begin
      @(negedge clock);
      if (reset) begin
        pending.delete();
      end else if (pending.size() != 0 && ($urandom % 6) == 0) begin
        int     pick;
        fetch_t request;
        int     order [$];
        bit     inject_error;
        pick    = $urandom % pending.size();
        request = pending[pick];
        pending.delete(pick);
        inject_error = request.serial == fail_fetch;
        order.delete();
        for (int beat = 0; beat < request.bytes / 16; beat++)
          order.push_back(beat);
        order.shuffle();
        if (!inject_error) begin
          foreach (order[position]) begin
            automatic int          beat     = order[position];
            automatic logic [63:0] location = request.address + 64'(beat * 16);
            descriptor_write_valid  = 1'b1;
            descriptor_write_buffer = request.buffer;
            descriptor_write_beat   = 5'(beat);
            descriptor_write_enable = 4'b1111;
            if (host_descriptor.exists(location >> 4)) begin
              descriptor_write_data = host_descriptor[location >> 4];
            end else begin
              descriptor_write_data = {4{32'hDEAD_BEEF}};
              problem = $sformatf("fetch reads %h outside every segment", location);
            end
            @(negedge clock);
            descriptor_write_valid = 1'b0;
            repeat ($urandom % 3) @(negedge clock);
          end
        end else begin
          fetch_failed = 1'b1;
          fetch_failures++;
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

  // SGL model
  //
  // Walk the descriptors in host memory by the SGL rules and give the extents,
  // the status and the segments walked. Extents stop at the first error, and
  // the extent that completes the command is sent even if an error follows.
  function automatic void model_walk(input logic [63:0] pointer1, input logic [63:0] pointer2, input int units,
                                     output int code);
    logic [127:0] current;
    bit           segment_end;
    bit           in_last_segment;
    logic [63:0]  segment_base;
    longint       segment_count;
    longint       segment_index;
    longint       total;
    longint       done;
    int           guard;

    expected.delete();
    walked.delete();
    code            = -1;
    total           = longint'(units) * 4096;
    done            = 0;
    current         = {pointer2, pointer1};
    segment_end     = 1'b1;
    in_last_segment = 1'b0;
    guard           = 0;

    forever begin
      logic [63:0] address;
      longint      length;
      logic [3:0]  kind;
      address = current[63:0];
      length  = longint'(current[95:64]);
      kind    = current[127:124];

      if (kind == DATA_BLOCK || (kind == BIT_BUCKET && walk_enable)) begin
        if (length != 0) begin
          if ((kind == DATA_BLOCK && address[1:0] != 0) || length % 4 != 0) begin
            code = SC_SGL_SEGMENT;
            break;
          end
          if (length > total - done) begin
            code = SC_SGL_LENGTH;
            break;
          end
          while (length != 0) begin
            extent_t item;
            longint  room;
            room             = 4096 - done % 4096;
            item.address     = address;
            item.bytes       = int'(length < room ? length : room);
            item.unit        = int'(done / 4096);
            item.unit_offset = int'(done % 4096);
            item.unit_last   = item.unit == units - 1;
            item.fill        = kind == BIT_BUCKET;
            expected.push_back(item);
            address += 64'(item.bytes);
            length  -= item.bytes;
            done    += item.bytes;
          end
        end
        if (segment_end) begin
          if (done != total)
            code = SC_SGL_LENGTH;
          break;
        end
      end else if (kind == SEGMENT || kind == LAST_SEGMENT) begin
        range_t segment;
        if (!segment_end || in_last_segment || address[3:0] != 0 || length % 16 != 0 || length == 0
            || walked.size() == limit) begin
          code = SC_SGL_SEGMENT;
          break;
        end
        segment.address = address;
        segment.bytes   = length;
        walked.push_back(segment);
        in_last_segment = kind == LAST_SEGMENT;
        segment_base    = address;
        segment_count   = length / 16;
        segment_index   = 0;
      end else begin
        code = SC_SGL_TYPE;
        break;
      end

      // next descriptor of the segment
      if (!host_descriptor.exists((segment_base >> 4) + 64'(segment_index))) begin
        problem = $sformatf("model reads %h outside host memory", segment_base + 64'(segment_index * 16));
        break;
      end
      current       = host_descriptor[(segment_base >> 4) + 64'(segment_index)];
      segment_end   = segment_index == segment_count - 1;
      segment_index++;
      guard++;
      if (guard > 100000) begin
        problem = "model walk does not end";
        break;
      end
    end

    // A failed walk may already have fetched the segment that the last
    // descriptor of its last segment points to, when that descriptor passes
    // the segment checks in its place.
    ahead.delete();
    if (code >= 0 && walked.size() != 0 && walked.size() < limit && !in_last_segment) begin
      logic [127:0] last;
      range_t       segment;
      segment_index = longint'(walked[walked.size() - 1].bytes / 16) - 1;
      if (host_descriptor.exists((walked[walked.size() - 1].address >> 4) + 64'(segment_index))) begin
        last = host_descriptor[(walked[walked.size() - 1].address >> 4) + 64'(segment_index)];
        if (last[127:124] inside {SEGMENT, LAST_SEGMENT} && last[3:0] == 4'h0 && last[67:64] == 4'h0
            && last[95:64] != 32'd0) begin
          segment.address = last[63:0];
          segment.bytes   = longint'(last[95:64]);
          ahead.push_back(segment);
        end
      end
    end

    if (trace)
      $display("model: code %0h done %0d of %0d, %0d segments, %0d fetched ahead", code, done, total, walked.size(),
               ahead.size());
  endfunction

  function automatic logic [63:0] new_pages(input int pages);
    logic [63:0] base;
    base = {($urandom % 2) == 0 ? 20'h0 : 20'($urandom % 20'h7FFFF), page_counter, 12'h000};
    page_counter += 32'(pages);
    return base;
  endfunction

  function automatic logic [127:0] pack(input descriptor_t item);
    logic [127:0] value;
    value = {item.kind, 28'h0, item.length, item.address};
    if (reserved_noise)
      value[123:96] = 28'($urandom);
    return value;
  endfunction

  function automatic logic [63:0] data_address();
    return {($urandom % 3) == 0 ? 32'($urandom % 32'h7FFF_FFFF) : 32'h0, $urandom & 32'hFFFF_FFFC};
  endfunction

  function automatic descriptor_t zero_block();
    descriptor_t item;
    item.address = ($urandom % 4) == 0 ? 64'({$urandom, $urandom}) : data_address();
    item.length  = 0;
    item.kind    = walk_enable && ($urandom % 100) < bucket_percent ? BIT_BUCKET : DATA_BLOCK;
    return item;
  endfunction

  // Turn a block into a Bit Bucket, with an address that the walker must ignore.
  function automatic descriptor_t as_bucket(input descriptor_t item);
    item.kind    = BIT_BUCKET;
    item.address = ($urandom % 2) == 0 ? 64'({$urandom, $urandom}) : item.address;
    return item;
  endfunction

  // Spoil a block's length by one to three bytes, so that it is no longer a doubleword multiple.
  function automatic descriptor_t odd_length(input descriptor_t item);
    item.length = {item.length[31:2], 2'(1 + $urandom % 3)};
    return item;
  endfunction

  function automatic descriptor_t data_block(input int bytes);
    descriptor_t item;
    item.address = data_address();
    item.length  = 32'(bytes);
    item.kind    = DATA_BLOCK;
    return item;
  endfunction

  function automatic bit misplaced_kind(input logic [3:0] kind);
    return kind != DATA_BLOCK && kind != SEGMENT && kind != LAST_SEGMENT && !(kind == BIT_BUCKET && walk_enable);
  endfunction

  function automatic logic [3:0] bad_kind();
    logic [3:0] kind;
    do kind = 4'($urandom); while (!misplaced_kind(kind));
    return kind;
  endfunction

  // Directed list: the command's own descriptor when no segment is given,
  // otherwise segments linked in order, each link placed after the given
  // descriptors, and the command pointing to the first segment.
  bit          directed_given = 1'b0;
  descriptor_t directed_command;
  descriptor_t directed_segments [$][$];
  logic [3:0]  directed_first_kind;

  task automatic build_directed(output logic [63:0] pointer1, output logic [63:0] pointer2);
    logic [63:0] segment_address [$];
    descriptor_t command;
    descriptor_t segment [$][$];
    segment = directed_segments;
    command = directed_command;
    foreach (segment[s])
      segment_address.push_back(new_pages(2) + 64'(16 * ($urandom % 128)));
    for (int s = 0; s < segment.size() - 1; s++)
      segment[s].push_back('{segment_address[s + 1], 32'(16 * (segment[s + 1].size() + (s + 2 < segment.size()))),
                             s + 2 == segment.size() ? LAST_SEGMENT : SEGMENT});
    if (segment.size() != 0)
      command = '{segment_address[0], 32'(16 * segment[0].size()), directed_first_kind};
    foreach (segment[s])
      foreach (segment[s][d])
        host_descriptor[(segment_address[s] >> 4) + 64'(d)] = pack(segment[s][d]);
    chain_length = segment.size();
    pointer1 = command.address;
    pointer2 = {command.kind, 28'h0, command.length};
  endtask

  // Build host memory for one SGL command: data blocks cut at random, shared
  // over a chain of segments, then one fault placed where the kind asks.
  task automatic build_command(input int units, input case_kind_t kind,
                               output logic [63:0] pointer1, output logic [63:0] pointer2);
    descriptor_t blocks [$];
    descriptor_t segment [$][$];
    bit          long_trailing;
    logic [63:0] segment_address [$];
    descriptor_t command;
    longint      total;
    longint      cut;
    int          segments;
    int          style;
    int          last;

    long_trailing = 1'b0;
    reserved_noise = ($urandom % 4) == 0;
    total = longint'(units) * 4096;

    // a list given by a directed case
    if (directed_given) begin
      build_directed(pointer1, pointer2);
      return;
    end

    // data blocks of random doubleword lengths, with some of length zero
    style = $urandom % 5;
    cut   = 0;
    while (cut < total) begin
      longint limit;
      longint bytes;
      if (($urandom % 12) == 0)
        blocks.push_back(zero_block());
      case (style)
        0:       limit = 64;
        1:       limit = 1024;
        2:       limit = 8192;
        3:       limit = ($urandom % 2) == 0 ? 64 : total;
        default: limit = total;
      endcase
      bytes = 4 * (1 + longint'($urandom) % (limit / 4));
      if (bytes > total - cut || blocks.size() >= 300)
        bytes = total - cut;
      blocks.push_back(data_block(int'(bytes)));
      cut += bytes;
    end
    if (($urandom % 4) == 0)
      repeat (1 + $urandom % 3) blocks.push_back(zero_block());

    // Bit Buckets among the blocks, some split in two adjacent ones
    if (walk_enable || kind == BUCKET_DISABLED) begin
      descriptor_t mixed [$];
      bit          found;
      foreach (blocks[index]) begin
        descriptor_t item;
        item = blocks[index];
        if (item.length != 0 && ($urandom % 100) < bucket_percent) begin
          item = as_bucket(item);
          if (item.length >= 8 && ($urandom % 4) == 0 && blocks.size() < 300) begin
            descriptor_t head;
            head        = as_bucket(item);
            head.length = 32'(4 * (1 + $urandom % (item.length / 4 - 1)));
            item.length -= head.length;
            mixed.push_back(head);
          end
        end
        mixed.push_back(item);
      end
      blocks = mixed;

      // a Bit Bucket for the cases that need one
      found = 1'b0;
      foreach (blocks[index])
        if (blocks[index].kind == BIT_BUCKET && (blocks[index].length != 0 || kind == BUCKET_DISABLED))
          found = 1'b1;
      if (!found && kind inside {BAD_BUCKET, BUCKET_DISABLED}) begin
        int pick;
        do pick = $urandom % blocks.size(); while (blocks[pick].length == 0);
        blocks[pick] = as_bucket(blocks[pick]);
      end
      foreach (blocks[index])
        if (blocks[index].kind == BIT_BUCKET) begin
          bucket_count++;
          if (blocks[index].address[1:0] != 2'b00)
            bucket_unaligned++;
        end
    end

    // the command's own descriptor as the only data block
    if (kind inside {GOOD, BAD_TYPE, BAD_BLOCK, SHORT, LONG, BAD_BUCKET, BUCKET_DISABLED} && blocks.size() == 1
        && forced_segments == 0 && ($urandom % 2) == 0) begin
      command = blocks[0];
      case (kind)
        BAD_TYPE:  command.kind = bad_kind();
        BAD_BLOCK: if (($urandom % 2) == 0 && command.kind == DATA_BLOCK) command.address[1:0] = 2'(1 + $urandom % 3);
                   else command = odd_length(command);
        BAD_BUCKET: command = odd_length(command);
        SHORT:     command.length -= 32'(4 * (1 + $urandom % 64));
        LONG:      command.length += 32'(4 * (1 + $urandom % 64));
        default: ;
      endcase
      pointer1 = command.address;
      pointer2 = {command.kind, 28'h0, command.length};
      if (reserved_noise)
        pointer2[59:32] = 28'($urandom);
      chain_length = 0;
      return;
    end

    // the R10 case: one segment whose only descriptor points back to it
    if (kind == R10_LOOP) begin
      segment_address.push_back(new_pages(1) + 64'(16 * ($urandom % 256)));
      host_descriptor[segment_address[0] >> 4] = pack('{segment_address[0], 32'd16, SEGMENT});
      pointer1 = segment_address[0];
      pointer2 = {SEGMENT, 28'h0, 32'd16};
      chain_length = 1;
      return;
    end

    // share the blocks over a chain of segments
    case ($urandom % 6)
      0:       segments = limit;
      1:       segments = 1;
      default: segments = 1 + $urandom % (limit < 6 ? limit : 6);
    endcase
    if (kind == OVER_LIMIT)
      segments = limit + 1;
    if (forced_segments > 0)
      segments = forced_segments;
    if (kind == LOOP && segments == limit)
      segments--;
    begin
      int counts [$];
      int position;
      repeat (segments) counts.push_back(0);
      foreach (blocks[index]) begin
        int target;
        target = $urandom % segments;
        counts[target]++;
      end
      position = 0;
      for (int s = 0; s < segments; s++) begin
        descriptor_t part [$];
        for (int n = 0; n < counts[s]; n++)
          part.push_back(blocks[position + n]);
        position += counts[s];
        segment.push_back(part);
      end
    end
    if (kind == LONG && ($urandom % 2) == 0) begin
      long_trailing = 1'b1;
      repeat ($urandom % 3) segment[segments - 1].push_back(zero_block());
      segment[segments - 1].push_back(data_block(4 * (1 + $urandom % 1024)));
    end
    if (segment[segments - 1].size() == 0)
      segment[segments - 1].push_back(zero_block());
    if (kind == SEGMENT_NOT_LAST && segment[segments - 1].size() < 2)
      segment[segments - 1].push_front(zero_block());

    // A loop is a trailing segment of zero-length blocks that points to itself.
    if (kind == LOOP) begin
      descriptor_t tail [$];
      repeat ($urandom % 3) tail.push_back(zero_block());
      segment.push_back(tail);
      segments++;
    end

    // place the segments, some across a page boundary
    for (int s = 0; s < segments; s++) begin
      int count;
      int offset;
      count = segment[s].size() + (s < segments - 1 || kind == LOOP ? 1 : 0);
      case ($urandom % 4)
        0:       offset = 0;
        1:       offset = count > 1 ? 4096 - 16 * (1 + $urandom % (count - 1 < 40 ? count - 1 : 40)) : 4080;
        default: offset = 16 * ($urandom % 256);
      endcase
      if (count > 32)
        long_segments++;
      if (offset + 16 * count > 4096)
        crossing_segments++;
      segment_address.push_back(new_pages((offset + 16 * count + 4095) / 4096 + 1) + 64'(offset));
    end

    // link the chain
    for (int s = 0; s < segments - 1; s++) begin
      descriptor_t link;
      int          count;
      count        = segment[s + 1].size() + (s + 1 < segments - 1 || kind == LOOP ? 1 : 0);
      link.address = segment_address[s + 1];
      link.length  = 32'(16 * count);
      link.kind    = s + 1 == segments - 1 && kind != LOOP && ($urandom % 8) != 0 ? LAST_SEGMENT : SEGMENT;
      segment[s].push_back(link);
    end
    if (kind == LOOP)
      segment[segments - 1].push_back('{segment_address[segments - 1],
                                        32'(16 * (segment[segments - 1].size() + 1)), SEGMENT});
    command.address = segment_address[0];
    command.length  = 32'(16 * segment[0].size());
    command.kind    = segments == 1 && ($urandom % 8) != 0 ? LAST_SEGMENT : SEGMENT;
    chain_length    = segments;

    // place one fault
    last = segments - 1;
    case (kind)
      BAD_TYPE: begin
        int s = $urandom % (segments + 1);
        if (s == segments)
          command.kind = bad_kind();
        else
          segment[s][$urandom % segment[s].size()].kind = bad_kind();
      end
      BAD_SEGMENT_ADDRESS, BAD_SEGMENT_LENGTH: begin
        int          s = $urandom % segments;
        descriptor_t link;
        link = s == 0 ? command : segment[s - 1][$];
        if (kind == BAD_SEGMENT_ADDRESS)
          link.address[3:0] = 4'(1 + $urandom % 15);
        else if (($urandom % 3) == 0)
          link.length = 0;
        else
          link.length += 32'(4 * (1 + $urandom % 3));
        if (s == 0)
          command = link;
        else
          segment[s - 1][$] = link;
      end
      SEGMENT_NOT_LAST: begin
        int s;
        do s = $urandom % segments; while (segment[s].size() < 2);
        segment[s][$urandom % (segment[s].size() - 1)] =
          '{segment_address[$urandom % segments], 32'd16, ($urandom % 2) == 0 ? SEGMENT : LAST_SEGMENT};
      end
      SEGMENT_IN_LAST: begin
        if (segments == 1)
          command.kind = LAST_SEGMENT;
        else
          segment[last - 1][$].kind = LAST_SEGMENT;
        segment[last][$] = '{segment_address[$urandom % segments], 32'd16,
                             ($urandom % 2) == 0 ? SEGMENT : LAST_SEGMENT};
      end
      BAD_BLOCK, SHORT, LONG, BAD_BUCKET: begin
        int picks [$];
        int choice;
        int s;
        int d;
        foreach (segment[t])
          foreach (segment[t][n])
            if ((segment[t][n].kind == DATA_BLOCK && kind != BAD_BUCKET || segment[t][n].kind == BIT_BUCKET)
                && segment[t][n].length != 0)
              picks.push_back(t * 4096 + n);
        choice = picks[$urandom % picks.size()];
        s = choice / 4096;
        d = choice % 4096;
        if (kind == BAD_BLOCK || kind == BAD_BUCKET) begin
          if (($urandom % 2) == 0 && segment[s][d].kind == DATA_BLOCK)
            segment[s][d].address[1:0] = 2'(1 + $urandom % 3);
          else
            segment[s][d] = odd_length(segment[s][d]);
        end else if (kind == SHORT) begin
          segment[s][d].length -= 32'(4 * (1 + $urandom % (segment[s][d].length / 4)));
        end else if (!long_trailing) begin
          segment[s][d].length += 32'(4 * (1 + $urandom % 64));
        end
      end
      default: ;
    endcase

    if (trace)
      foreach (segment[s]) begin
        $display("segment %0d at %h, %0d descriptors", s, segment_address[s], segment[s].size());
        foreach (segment[s][d])
          $display("  %h %0d type %0h", segment[s][d].address, segment[s][d].length, segment[s][d].kind);
      end

    // write the segments
    foreach (segment[s])
      foreach (segment[s][d])
        host_descriptor[(segment_address[s] >> 4) + 64'(d)] = pack(segment[s][d]);
    pointer1 = command.address;
    pointer2 = {command.kind, 28'h0, command.length};
    if (reserved_noise)
      pointer2[59:32] = 28'($urandom);
  endtask

  // Check that the fetches read the walked segments in order, each one whole
  // when the list was good, and never anything else than them and the
  // segment that a failed walk may fetch ahead.
  function automatic string check_fetches(input bit complete);
    int     segment;
    longint covered;
    range_t allowed [$];
    segment = 0;
    covered = 0;
    allowed = {walked, ahead};
    foreach (fetched[position]) begin
      while (segment < allowed.size() && covered == allowed[segment].bytes) begin
        segment++;
        covered = 0;
      end
      if (segment >= allowed.size())
        return $sformatf("fetch %0d at %h is past the walked segments", position, fetched[position].address);
      if (fetched[position].address != allowed[segment].address + 64'(covered))
        return $sformatf("fetch %0d at %h, expected %h (segment %0d)", position, fetched[position].address,
                         allowed[segment].address + 64'(covered), segment);
      if (covered + fetched[position].bytes > allowed[segment].bytes)
        return $sformatf("fetch %0d at %h runs past its segment", position, fetched[position].address);
      covered += fetched[position].bytes;
    end
    if (complete && walked.size() != 0
        && (segment != walked.size() - 1 || covered != walked[walked.size() - 1].bytes))
      return $sformatf("fetches stop in segment %0d of %0d", segment, walked.size());
    return "";
  endfunction

  function automatic int kind_code(input case_kind_t kind);
    case (kind)
      BAD_TYPE, BUCKET_DISABLED: return SC_SGL_TYPE;
      SHORT, LONG:               return SC_SGL_LENGTH;
      GOOD, FETCH_ERROR, ABORT_MIDWAY: return -1;
      default:                   return SC_SGL_SEGMENT;
    endcase
  endfunction

  int kind_count [case_kind_t];

  // run one command and judge it
  task automatic run_command(input int index, input int units, input case_kind_t kind);
    logic [63:0] pointer1;
    logic [63:0] pointer2;
    int          waited;
    int          abort_after;
    bit          ok;
    bit          aborted;

    // Bit Bucket enable for this walk, and a value that differs from it during the walk half the time
    if (!enable_forced) begin
      walk_enable    = kind == BUCKET_DISABLED ? 1'b0 : kind == BAD_BUCKET ? 1'b1 : ($urandom % 4) != 0;
      enable_during  = ($urandom % 2) == 0 ? !walk_enable : walk_enable;
      case ($urandom % 4)
        0:       bucket_percent = 0;
        1:       bucket_percent = 20;
        2:       bucket_percent = 60;
        default: bucket_percent = 100;
      endcase
    end

    build_command(units, kind, pointer1, pointer2);
    problem = "";
    model_walk(pointer1, pointer2, units, expected_code);
    received.delete();
    fetched.delete();
    errors_seen     = 0;
    fetch_failed    = 1'b0;
    current_command = 5'($urandom);
    current_cid     = 16'($urandom);
    fail_fetch      = kind == FETCH_ERROR && walked.size() != 0 ? fetch_total + 1 + $urandom % (walked.size() + 1) : 0;
    abort_after     = kind == ABORT_MIDWAY ? $urandom % (expected.size() + 1) : -1;
    aborted         = 1'b0;

    // Hold the opposite enable for a while when asked, then present the walk
    // with its enable set in the same clock, so that the walk start is the
    // first clock that sees the new value.
    if (enable_before >= 0) begin
      @(negedge clock);
      bit_bucket_enable = enable_before[0];
      repeat (10) @(negedge clock);
    end
    @(negedge clock);
    bit_bucket_enable = walk_enable;
    walk_valid    = 1'b1;
    walk_command  = current_command;
    walk_cid      = current_cid;
    walk_pointer1 = pointer1;
    walk_pointer2 = pointer2;
    walk_units    = 11'(units);
    waited        = 0;
    do begin
      @(posedge clock);
      waited++;
    end while (!walk_ready && waited <= HANG_CYCLES);
    take_clocks = waited;
    @(negedge clock);
    walk_valid        = 1'b0;
    bit_bucket_enable = enable_during;
    if (waited > HANG_CYCLES) begin
      fail_check($sformatf("FAIL command %0d: %s, walker never ready for it", index, kind.name()));
      restart();
      return;
    end

    // wait for the end of the walk
    waited = 0;
    forever begin
      @(negedge clock);
      waited++;
      if (!enable_forced && ($urandom % 16) == 0)
        bit_bucket_enable = !bit_bucket_enable;
      if (kind == ABORT_MIDWAY && !aborted && received.size() >= abort_after) begin
        command_abort_valid = 1'b1;
        command_abort_slot  = current_command;
        @(negedge clock);
        command_abort_valid = 1'b0;
        aborted = 1'b1;
      end
      if (fetch_failed && !aborted) begin
        repeat (200) @(negedge clock);
        if (walk_ready)
          problem = "walker went idle after a failed fetch without an abort";
        pulse_abort(current_command);
        aborted = 1'b1;
      end
      if (errors_seen != 0 || (walk_ready && !extent_valid && (!fetch_failed || aborted)))
        break;
      if (waited > HANG_CYCLES)
        break;
    end
    repeat (20) @(negedge clock);

    ok = problem == "";
    if (ok && kind_code(kind) != expected_code) begin
      ok = 1'b0;
      problem = $sformatf("test built a %s case that the model gives status %0h", kind.name(), expected_code);
    end
    if (waited > HANG_CYCLES) begin
      ok = 1'b0;
      problem = $sformatf("walk hung, %0d of %0d extents, walker state %0d, buffers %0d %0d, %0d fetches pending",
                          received.size(), expected.size(), dut.state, dut.buffer_state[0], dut.buffer_state[1],
                          pending.size());
    end else if (ok && expected_code >= 0 && !aborted) begin
      if (errors_seen != 1 || error_code_seen != 8'(expected_code) || error_command_seen != current_command) begin
        ok = 1'b0;
        problem = $sformatf("expected one error %02h, saw %0d code %02h", expected_code, errors_seen, error_code_seen);
      end
      if (!walk_ready) begin
        ok = 1'b0;
        problem = "walker not idle after its error";
      end
      pulse_abort(current_command);
    end else if (ok && errors_seen != 0) begin
      ok = 1'b0;
      problem = $sformatf("unexpected error %02h", error_code_seen);
    end

    // compare the extent stream and the fetches
    if (ok) begin
      bit prefix_only = kind inside {FETCH_ERROR, ABORT_MIDWAY};
      if (received.size() > expected.size() || (!prefix_only && received.size() != expected.size())) begin
        ok = 1'b0;
        problem = $sformatf("%0d extents, expected %0d", received.size(), expected.size());
      end else begin
        foreach (received[position])
          if (ok && !same_extent(received[position], expected[position])) begin
            ok = 1'b0;
            problem = {$sformatf("extent %0d is %h+%0d unit %0d.%0d last %0d fill %0d, ", position,
                                 received[position].address, received[position].bytes, received[position].unit,
                                 received[position].unit_offset, received[position].unit_last, received[position].fill),
                       $sformatf("expected %h+%0d unit %0d.%0d last %0d fill %0d", expected[position].address,
                                 expected[position].bytes, expected[position].unit, expected[position].unit_offset,
                                 expected[position].unit_last, expected[position].fill)};
          end
      end
    end
    if (ok) begin
      string fetch_problem;
      fetch_problem = check_fetches(expected_code < 0 && !(kind inside {FETCH_ERROR, ABORT_MIDWAY}));
      if (fetch_problem != "") begin
        ok = 1'b0;
        problem = fetch_problem;
      end
    end
    if (ok && kind == R10_LOOP && fetched.size() != limit) begin
      ok = 1'b0;
      problem = $sformatf("self-referencing segment fetched %0d times, limit %0d", fetched.size(), limit);
    end

    foreach (received[position])
      if (received[position].fill) begin
        fill_extents++;
        if (received[position].bytes == 4096)
          fill_whole_units++;
      end
    kind_count[kind]++;
    tally(ok, "", $sformatf("FAIL command %0d: %s, units %0d, %0d segments, enable %0d then %0d: %s", index, kind.name(),
                            units, chain_length, walk_enable, enable_during, problem));
    if (index % 100 == 0 || !ok)
      $display("command %0d: %s units %0d, %0d segments, %0d extents, %0d fetches", index, kind.name(), units,
               chain_length, received.size(), fetched.size());
    if (waited > HANG_CYCLES)
      restart();
  endtask

  function automatic int random_units();
    case ($urandom % 5)
      0:       return 1;
      1:       return 1 + $urandom % 3;
      2:       return MAX_UNITS - $urandom % 3;
      default: return 1 + $urandom % 64;
    endcase
  endfunction

  // Run a chain of exactly the given segments under the current register value
  task automatic run_chain(input int index, input int segments, input case_kind_t kind);
    forced_segments = segments;
    run_command(index, 1 + $urandom % 4, kind);
    $display("limit: SGL_SEGMENT_LIMIT 0x%08h, expected bound %0d, %s chain of %0d segments: %0d fetches, %s",
             segment_limit, limit, kind.name(), chain_length, fetched.size(),
             errors_seen == 0 ? "no error" : $sformatf("error SC 0x%02h", error_code_seen));
    forced_segments = 0;
  endtask

  // Register values above the walker's 511 segments act as 511
  task automatic run_saturation();
    logic [31:0] values [5] = '{32'hFFFF_FFFF, 32'h8000_0010, 32'h0000_0200, 32'h0000_01FF, 32'h0000_01FE};
    int index;
    index = 0;
    foreach (values[position]) begin
      segment_limit = values[position];
      limit = values[position] > 32'd511 ? 511 : int'(values[position]);

      // let the registered bound follow the register
      repeat (4) @(negedge clock);
      run_chain(index++, limit, GOOD);
      run_chain(index++, limit + 1, OVER_LIMIT);
      run_chain(index++, 1, R10_LOOP);
    end
    finish_test();
  endtask

  bit enable_forced = 1'b0;

  // Bit Bucket cases ---------------------------------------------------------

  function automatic descriptor_t block(input logic [3:0] kind, input logic [63:0] address, input int bytes);
    descriptor_t item;
    item.address = address;
    item.length  = 32'(bytes);
    item.kind    = kind;
    return item;
  endfunction

  // Compare the extents received with a list written out by hand, each one
  // given as unit, unit offset, bytes and fill.
  function automatic void expect_extents(input string name, input int list [$]);
    string problem_line;
    problem_line = "";
    if (received.size() != list.size() / 4)
      problem_line = $sformatf("%0d extents, expected %0d", received.size(), list.size() / 4);
    else
      foreach (received[position])
        if (problem_line == "" && (received[position].unit != list[4 * position]
            || received[position].unit_offset != list[4 * position + 1]
            || received[position].bytes != list[4 * position + 2] || received[position].fill != list[4 * position + 3]))
          problem_line = $sformatf("extent %0d is unit %0d.%0d, %0d bytes, fill %0d, expected unit %0d.%0d, %0d bytes, fill %0d",
                                   position, received[position].unit, received[position].unit_offset,
                                   received[position].bytes, received[position].fill, list[4 * position],
                                   list[4 * position + 1], list[4 * position + 2], list[4 * position + 3]);
    tally(problem_line == "", "", $sformatf("FAIL bit bucket: %s: %s", name, problem_line));
  endfunction

  // Run a directed list with the enable given at walk start, before it and during the walk.
  task automatic run_directed(input int index, input string name, input int units, input case_kind_t kind,
                              input bit enable, input int previous, input bit later);
    int failures;
    failures        = failed;
    enable_forced   = 1'b1;
    directed_given  = 1'b1;
    walk_enable     = enable;
    enable_before   = previous;
    enable_during   = later;
    run_command(index, units, kind);
    enable_forced   = 1'b0;
    directed_given  = 1'b0;
    enable_before   = -1;
    if (previous >= 0 || later != enable)
      tally(take_clocks == 1, "", $sformatf("FAIL bit bucket: %s: walk taken %0d clocks after it was presented", name,
                                             take_clocks));
    $display("bit bucket: %s: %s, %0d extents, %s", name, failed == failures ? "pass" : "FAIL", received.size(),
             errors_seen == 0 ? "no error" : $sformatf("SC 0x%02h", error_code_seen));
    directed_segments.delete();
  endtask

  task automatic run_bucket_cases(input int first);
    int index;
    int whole [$];
    index = first;
    directed_first_kind = LAST_SEGMENT;

    // 4 MB command that is one Bit Bucket
    directed_command = block(BIT_BUCKET, 64'hFFFF_FFFF_FFFF_FFFF, 4 * 1024 * 1024);
    run_directed(index++, "4 MB command as one Bit Bucket", MAX_UNITS, GOOD, 1, -1, 1);
    for (int unit = 0; unit < MAX_UNITS; unit++)
      whole = {whole, unit, 0, 4096, 1};
    expect_extents("4 MB command as one Bit Bucket", whole);

    // own descriptor, address ignored, odd length, one doubleword past the end, disabled
    directed_command = block(BIT_BUCKET, 64'h0000_0001_2345_6783, 8192);
    run_directed(index++, "own Bit Bucket at an odd address", 2, GOOD, 1, -1, 0);
    expect_extents("own Bit Bucket at an odd address", '{0, 0, 4096, 1, 1, 0, 4096, 1});
    directed_command = block(BIT_BUCKET, 64'h0000_0000_0000_1000, 4098);
    run_directed(index++, "own Bit Bucket of 4098 bytes", 1, BAD_BUCKET, 1, -1, 1);
    directed_command = block(BIT_BUCKET, 64'h0000_0000_0000_1000, 4095);
    run_directed(index++, "own Bit Bucket of 4095 bytes", 1, BAD_BUCKET, 1, -1, 1);
    directed_command = block(BIT_BUCKET, 64'h0000_0000_0000_1002, 4100);
    run_directed(index++, "own Bit Bucket one doubleword past the end", 1, LONG, 1, -1, 1);
    directed_command = block(BIT_BUCKET, 64'h0000_0000_0000_1000, 4096);
    run_directed(index++, "own Bit Bucket while disabled", 1, BUCKET_DISABLED, 0, -1, 0);
    directed_command = block(BIT_BUCKET, 64'h0000_0000_0000_1000, 0);
    run_directed(index++, "own zero-length Bit Bucket", 1, SHORT, 1, -1, 1);

    // Bit Buckets at the start, adjacent, zero length and at the end of a segment
    directed_segments = '{'{block(BIT_BUCKET, 64'h3, 100), block(BIT_BUCKET, 64'h7, 0),
                            block(DATA_BLOCK, 64'h0000_0000_0010_0000, 3000), block(BIT_BUCKET, 64'h0, 8),
                            block(BIT_BUCKET, 64'h1, 12), block(DATA_BLOCK, 64'h0000_0002_0000_0204, 5000),
                            block(BIT_BUCKET, 64'hFFFF_0000_0000_0002, 4168)}};
    run_directed(index++, "Bit Buckets at the start and end, adjacent and empty", 3, GOOD, 1, -1, 0);
    expect_extents("Bit Buckets at the start and end, adjacent and empty",
                   '{0, 0, 100, 1, 0, 100, 3000, 0, 0, 3100, 8, 1, 0, 3108, 12, 1, 0, 3120, 976, 0,
                     1, 0, 4024, 0, 1, 4024, 72, 1, 2, 0, 4096, 1});

    // a Bit Bucket as a Segment's last descriptor ends the list
    directed_first_kind = SEGMENT;
    directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0020_0000, 4096)},
                          '{block(BIT_BUCKET, 64'h0, 2048), block(DATA_BLOCK, 64'h0000_0000_0030_0010, 1024),
                            block(BIT_BUCKET, 64'h5, 5120)}};
    run_directed(index++, "Bit Bucket as the last descriptor of the last segment", 3, GOOD, 1, -1, 1);
    expect_extents("Bit Bucket as the last descriptor of the last segment",
                   '{0, 0, 4096, 0, 1, 0, 2048, 1, 1, 2048, 1024, 0, 1, 3072, 1024, 1, 2, 0, 4096, 1});
    directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0020_0000, 1024), block(BIT_BUCKET, 64'h9, 3072)}};
    run_directed(index++, "Bit Bucket as the last descriptor of a Segment", 1, GOOD, 1, -1, 0);
    expect_extents("Bit Bucket as the last descriptor of a Segment", '{0, 0, 1024, 0, 0, 1024, 3072, 1});
    directed_first_kind = LAST_SEGMENT;

    // running length, alignment and type inside a segment
    directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0040_0000, 4000), block(BIT_BUCKET, 64'h0, 100)}};
    run_directed(index++, "Bit Bucket at the end one doubleword past", 1, LONG, 1, -1, 1);
    directed_segments = '{'{block(BIT_BUCKET, 64'h0, 4096), block(DATA_BLOCK, 64'h0000_0000_0040_0000, 4)}};
    run_directed(index++, "data block after a Bit Bucket that completes the command", 1, LONG, 1, -1, 1);
    directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0040_0000, 2048), block(BIT_BUCKET, 64'h0, 1026),
                            block(BIT_BUCKET, 64'h0, 1022)}};
    run_directed(index++, "Bit Bucket of 1026 bytes in a segment", 1, BAD_BUCKET, 1, -1, 1);
    directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0040_0000, 2048), block(BIT_BUCKET, 64'h0, 2048)}};
    run_directed(index++, "Bit Bucket in a segment while disabled", 1, BUCKET_DISABLED, 0, -1, 0);
    directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0040_0000, 4096), block(BIT_BUCKET, 64'h0, 0)}};
    run_directed(index++, "zero-length Bit Bucket while disabled", 1, BUCKET_DISABLED, 0, -1, 0);

    // enable sampled in the clock of the walk start and held for the walk
    for (int enable = 0; enable < 2; enable++) begin
      case_kind_t kind;
      kind = enable ? GOOD : BUCKET_DISABLED;
      directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0050_0000, 1024), block(BIT_BUCKET, 64'h0, 2048),
                              block(DATA_BLOCK, 64'h0000_0000_0060_0000, 1024)}};
      run_directed(index++, $sformatf("enable %0d at the walk start after %0d, %0d during the walk", enable, !enable,
                                      !enable), 1, kind, enable, !enable, !enable);
      directed_segments = '{'{block(DATA_BLOCK, 64'h0000_0000_0050_0000, 1024), block(BIT_BUCKET, 64'h0, 2048),
                              block(DATA_BLOCK, 64'h0000_0000_0060_0000, 1024)}};
      run_directed(index++, $sformatf("enable %0d at the walk start, %0d from the next clock", enable, !enable), 1,
                   kind, enable, enable, !enable);
      directed_command = block(BIT_BUCKET, 64'h0, 4096);
      run_directed(index++, $sformatf("own Bit Bucket, enable %0d at the walk start after %0d", enable, !enable), 1,
                   kind, enable, !enable, !enable);
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    page_counter = 32'h100;
    if ($test$plusargs("saturation")) begin
      $display("SGL segment limit saturation test, seed %0d", seed);
      repeat (5) @(negedge clock);
      reset = 1'b0;
      run_saturation();
    end
    $display("SGL walker test, segment limit %0d, seed %0d", SEGMENT_LIMIT, seed);
    repeat (5) @(negedge clock);
    reset = 1'b0;

    // directed cases
    run_command(0, 1, GOOD);
    run_command(1, MAX_UNITS, GOOD);
    run_command(2, 3, R10_LOOP);
    run_command(3, 2, LOOP);
    run_command(4, 4, OVER_LIMIT);
    for (int kind = BAD_TYPE; kind <= BUCKET_DISABLED; kind++)
      run_command(5 + kind, 1 + $urandom % 8, case_kind_t'(kind));

    // Bit Bucket cases, then random shapes
    run_bucket_cases(21);
    for (int index = 60; index < COMMANDS; index++) begin
      case_kind_t kind;
      kind = ($urandom % 2) == 0 ? GOOD : case_kind_t'(1 + $urandom % (BUCKET_DISABLED));
      run_command(index, random_units(), kind);
    end

    foreach (kind_count[kind])
      $display("%s: %0d commands", kind.name(), kind_count[kind]);
    $display("%0d segments across a page boundary, %0d segments of more than 32 descriptors, %0d failed fetches",
             crossing_segments, long_segments, fetch_failures);
    $display("%0d Bit Buckets drawn, %0d at an unaligned address, %0d fill extents, %0d of them whole units",
             bucket_count, bucket_unaligned, fill_extents, fill_whole_units);
    finish_test();
  end

endmodule
