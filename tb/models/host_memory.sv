// Host memory model

`timescale 1ps/1ps

module host_memory;
  import scoreboard_pkg::*;

  // settings, written by the harness before the first command
  int unsigned seed               = 1;
  int          min_units          = 1;
  int          max_units          = 4;
  bit          prp_offset_random  = 1;
  int          prp_offset_fixed   = 0;
  int          list_chain         = 0;
  int          split              = 0;
  int          min_delay_ns       = 100;
  int          max_delay_ns       = 2000;
  bit          reorder            = 1;
  real         poison_rate        = 0.0;
  bit          poison_data_only   = 0;
  real         bad_status_rate    = 0.0;
  bit          status_data_only   = 0;
  real         drop_rate          = 0.0;
  real         bad_pointer_rate   = 0.0;
  bit          bad_chain_only     = 0;
  real         oversize_rate      = 0.0;
  real         duplicate_piece_rate = 0.0;
  real         overlap_piece_rate = 0.0;
  real         split_piece_rate   = 0.0;
  bit          late_after_timeout = 0;
  bit          sgl                = 0;
  bit          sgl_cycle          = 0;
  int          sgl_late_tail_ns   = 0;
  int          sgl_block_min      = 0;
  int          sgl_block_max      = 0;
  real         bit_bucket_rate    = 0.0;
  real         bit_bucket_bad_rate = 0.0;
  int          bit_bucket_bad_kind = 0;
  int          sgl_layout [$][$];
  int          delay_sweep_first_ns = -1;
  int          delay_sweep_last_ns = -1;
  int          commands_per_port  = 1;
  longint      timeout_ns         = 64000;
  bit          directed_prp1_valid = 0;
  longint unsigned directed_prp1  = 0;
  bit          expect_first_read_valid = 0;
  longint unsigned expect_first_read_address = 0;
  int          expect_first_read_bytes = 0;
  bit          fetch_training     = 0;
  bit          fetch_hold         = 0;
  int          fetch_delay_min_ns = -1;
  int          fetch_delay_max_ns = -1;
  int          last_piece_min_ns  = -1;
  int          last_piece_max_ns  = -1;
  int          late_empty_min_ns  = -1;
  int          late_empty_max_ns  = -1;

  // shapes of single commands, by key, set before the command is built
  int          forced_units [int];
  int          forced_offset [int];
  int          wrong_length [int];
  int          data_read_limit    = MRRS;

  // statistics
  int     reads [2];
  int     descriptor_reads [2];
  int     completions [2];
  int     reads_in_flight [2];
  int     max_reads_in_flight [2];
  int     full_reads_in_flight [2];
  int     max_full_reads_in_flight [2];
  int     credit_in_flight [2];
  int     max_credit_in_flight [2];
  int     poisoned, bad_status, dropped, late, oversized, duplicated, overlapped;
  int     stretched_next, split_reads;
  int     split_places [4];
  int     split_turn;
  int     chain_reads [2];
  int     bad_chains;
  int     sgl_blocks;
  longint sgl_block_total;
  int     sgl_segments;
  int     bucket_shapes [9];
  int     bucket_commands;
  int     bucket_reads_refused;
  int     first_read_seen [2];
  int     fetches_seen [2];
  int     trainings_sent;
  int     length_mismatched;
  int     timed_reads;
  int     empties_sent;
  int     reads_of_key [int];
  bit     misaligned_prp1 [int];

  // every read as the host took it, for the timeout check
  typedef struct {
    int     port;
    int     tag;
    int     key;
    longint taken_at;
    bit     descriptor;
    int     late_pieces;
    bit     empty;
  } read_log_t;

  read_log_t read_log [$];
  int        timed_key [$];

  // idle words between a completion and the training pattern behind it, -1 for none
  int     training_after [2] = '{-1, -1};
  longint last_read_time [int];

  // failures
  int     errors = 0;
  string  first_error = "";

  // memory words
  typedef struct packed {
    logic [31:0] data;
    logic [31:0] key;
    logic [31:0] offset;
    logic [31:0] region;
  } host_word_t;

  localparam logic [31:0] DESCRIPTOR_OFFSET = 32'hFFFF_FFFF;
  localparam logic [31:0] DESCRIPTOR_REGION = 32'h8000_0000;

  host_word_t      memory [longint unsigned];
  bit              page_used [longint unsigned];
  bit              chain_word [longint unsigned];

  // Bit Bucket bytes of each command, as doubleword ranges of its data
  localparam int BUCKET_ZERO = 0, BUCKET_FEW = 1, BUCKET_UNITS = 2, BUCKET_CROSSING = 3, BUCKET_WHOLE = 4,
                 BUCKET_ADJACENT = 5, BUCKET_FIRST = 6, BUCKET_LAST = 7, BUCKET_COMMAND = 8;
  localparam string BUCKET_SHAPE_NAMES [9] = '{"zero length", "few doublewords", "several units", "crossing a unit end",
                                               "whole units", "adjacent", "first", "last", "whole command"};
  int              bucket_first_word [int][$];
  int              bucket_words [int][$];
  int              bucket_descriptors [int];
  longint          bucket_bytes [int];
  bit              bucket_page [longint unsigned];
  int              command_delay_ns [int];
  int              commands_built [2];

  // commands
  int              command_port [int];
  int              command_units [int];
  int              command_extra_words [int];
  int              late_region [int];
  int              page_count [int];
  longint unsigned owned_page [longint];

  // outstanding reads, indexed by port * 32 + tag index
  typedef struct packed {
    logic [63:0] address;
    logic [31:0] bytes;
    logic [31:0] key;
    logic [7:0]  tag;
    logic [31:0] credit;
    logic [31:0] pieces_left;
    logic        full;
  } read_t;

  read_t           outstanding [64];
  bit              outstanding_valid [64];

  // completions waiting for their time
  typedef struct packed {
    logic [63:0]       due;
    logic [31:0]       order;
    logic              port;
    logic [4:0]        index;
    logic [31:0]       header0;
    logic [31:0]       header1;
    logic [31:0]       header2;
    logic [5:0]        words;
    logic [2:0]        training;
    logic              held;
    logic [35:0][31:0] payload;
  } completion_t;

  completion_t     pending [$];
  longint unsigned last_due [2];
  int unsigned     order_counter = 0;

  // errors injected, for the scoreboard
  int              injected_key [$];
  int              injected_code [$];

  // Report a protocol violation
  function automatic void fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    $display("[%0t ps] host: ERROR %s", $time, message);
  endfunction

  // Draw an event of the given rate
  function automatic bit chance(input real rate);
    return real'($urandom % 1000000) < rate * 1.0e6;
  endfunction

  // Mark a page as owned by a command
  function automatic void own_page(input int key, input longint unsigned page);
    page_used[page] = 1'b1;
    owned_page[longint'(key) * 4096 + page_count[key]] = page;
    page_count[key]++;
  endfunction

  // Allocate contiguous free pages anywhere in the 48-bit space
  function automatic longint unsigned allocate_pages(input int key, input int count);
    longint unsigned page;
    bit clash;
    do begin
      if ($urandom_range(1, 0) == 0)
        page = 64'h100 + longint'($urandom_range(32'hFE000 - 32'h100 - count, 0));
      else
        page = 64'h10_0000 + ((longint'($urandom) << 4 | longint'($urandom_range(15, 0)))
                              % (64'hF_0000_0000 - 64'h10_0000 - count));
      clash = 0;
      for (int i = 0; i < count; i++)
        if (page_used.exists(page + i)) clash = 1;
    end while (clash);
    for (int i = 0; i < count; i++) own_page(key, page + i);
    return page;
  endfunction

  // Give an address that no command owns
  function automatic longint unsigned unowned_address();
    longint unsigned page;
    do page = 64'h10_0000 + longint'($urandom);
    while (page_used.exists(page));
    return page * PAGE_BYTES + longint'($urandom_range(1023, 1)) * 4;
  endfunction

  // Store command data words
  function automatic void place_data(input int key, input longint unsigned address,
                                     input int first_word, input int words, input int region);
    for (int i = 0; i < words; i++)
      memory[(address >> 2) + i] = '{data:   data_word(seed, key, first_word + i),
                                     key:    key,
                                     offset: first_word + i,
                                     region: region};
  endfunction

  // Store one descriptor word
  function automatic void place_descriptor(input int key, input longint unsigned address,
                                           input logic [31:0] value, input int region);
    memory[address >> 2] = '{data: value, key: key, offset: DESCRIPTOR_OFFSET,
                             region: DESCRIPTOR_REGION | region};
  endfunction

  // Build the PRP entries and list of a command
  function automatic logic [63:0] build_prp(input int key, input int units, input bit bad,
                                            output logic [63:0] prp2, output logic [63:0] mask);
    longint unsigned entry [$];
    longint unsigned page;
    longint unsigned list_page;
    longint unsigned pointer;
    int offset;
    int entries;
    int total;
    int data_byte;
    int bytes;
    int start;
    int next;
    int slot;
    int list_index;
    int bad_kind;
    int chains;
    int chain_index;
    int bad_chain;
    logic [63:0] prp1;

    total = units * UNIT_BYTES;
    offset = prp_offset_random ? 4 * $urandom_range(1023, 0) : prp_offset_fixed;
    if (directed_prp1_valid && key == 0) offset = int'(directed_prp1 & 64'hFFF);
    if (forced_offset.exists(key)) offset = forced_offset[key] & 32'hFFC;
    entries = units + (offset != 0 ? 1 : 0);

    // count the chain pointers, 511 entries a page until the rest fit in one
    chains = 0;
    for (int left = entries - 1; left > 512; left -= 511) chains++;

    // choose the bad pointer, a chain pointer half the time when the list chains
    bad_kind = !bad ? -1 : (entries == 1 ? 0 : $urandom_range(entries >= 3 ? 2 : 1, 0));
    if (bad && chains > 0 && (bad_chain_only || $urandom_range(1, 0) == 0)) bad_kind = 3;
    bad_chain = bad_kind == 3 ? $urandom_range(chains - 1, 0) : -1;

    // place the data pages
    data_byte = 0;
    for (int k = 0; k < entries; k++) begin
      start = (k == 0) ? offset : 0;
      bytes = PAGE_BYTES - start;
      if (bytes > total - data_byte) bytes = total - data_byte;
      if (k == 0 && directed_prp1_valid && key == 0) begin
        page = directed_prp1 >> 12;
        own_page(key, page);
      end else begin
        page = allocate_pages(key, 1);
      end
      place_data(key, page * PAGE_BYTES + start, data_byte / 4, bytes / 4, k);
      entry.push_back(page * PAGE_BYTES + start);
      data_byte += bytes;
    end

    // spoil one pointer for a bad-pointer command
    mask = 0;
    if (bad_kind == 0) begin
      entry[0] = entry[0] | longint'($urandom_range(3, 1));
      mask[SC_PRP_OFFSET] = 1'b1;
      misaligned_prp1[key] = 1'b1;
    end else if (bad_kind == 1) begin
      entry[$urandom_range(entries - 1, 1)] = unowned_address();
      mask[SC_PRP_OFFSET] = 1'b1;
    end

    // spoil bits 1:0 of a forced PRP1, whose data lies at the aligned offset
    if (forced_offset.exists(key) && forced_offset[key] % 4 != 0) begin
      entry[0] = entry[0] | longint'(forced_offset[key] % 4);
      mask[SC_PRP_OFFSET] = 1'b1;
      misaligned_prp1[key] = 1'b1;
    end

    prp1 = entry[0];
    if (entries == 1) begin
      prp2 = {$urandom, $urandom};
      return prp1;
    end
    if (entries == 2) begin
      prp2 = entry[1];
      return prp1;
    end

    // write the list, chaining list pages when the entries do not fit
    list_page = allocate_pages(key, 1);
    prp2 = list_page * PAGE_BYTES;
    if (bad_kind == 2) begin
      prp2 = prp2 | (longint'($urandom_range(511, 1)) * 8);
      mask[SC_PRP_OFFSET] = 1'b1;
    end
    next = 1;
    list_index = 0;
    chain_index = 0;
    slot = 0;
    while (next < entries) begin
      if (slot == 511 && entries - next > 1) begin
        page = allocate_pages(key, 1);
        pointer = page * PAGE_BYTES;
        if (chain_index == bad_chain) begin
          pointer = pointer | longint'($urandom_range(4095, 1));
          mask[SC_PRP_OFFSET] = 1'b1;
          bad_chains++;
        end
        place_descriptor(key, list_page * PAGE_BYTES + 4088, pointer, list_index);
        place_descriptor(key, list_page * PAGE_BYTES + 4092, pointer >> 32, list_index);
        chain_word[(list_page * PAGE_BYTES + 4088) >> 2] = 1'b1;
        chain_index++;
        list_page = page;
        list_index++;
        slot = 0;
      end else begin
        place_descriptor(key, list_page * PAGE_BYTES + slot * 8, entry[next], list_index);
        place_descriptor(key, list_page * PAGE_BYTES + slot * 8 + 4, entry[next] >> 32, list_index);
        next++;
        slot++;
      end
    end

    // fill the rest of the last list page, which a walker may prefetch
    for (int s = slot; s < 512; s++) begin
      place_descriptor(key, list_page * PAGE_BYTES + s * 8, $urandom, list_index);
      place_descriptor(key, list_page * PAGE_BYTES + s * 8 + 4, $urandom, list_index);
    end
    return prp1;
  endfunction

  // Write one SGL descriptor
  function automatic void place_sgl_descriptor(input int key, input longint unsigned address,
                                               input logic [63:0] pointer, input logic [31:0] length,
                                               input logic [3:0] kind, input int region);
    place_descriptor(key, address,      pointer[31:0], region);
    place_descriptor(key, address + 4,  pointer[63:32], region);
    place_descriptor(key, address + 8,  length, region);
    place_descriptor(key, address + 12, {kind, 28'h0}, region);
  endfunction

  // Give a Bit Bucket's address, which the engine ignores. Half of them lie
  // in pages of their own, so that a read of the Bit Bucket is named as one.
  function automatic longint unsigned bucket_address(input int key, input int bytes);
    longint unsigned page;
    int offset;
    int count;
    if ($urandom_range(1, 0) == 0 || bytes > 16 * PAGE_BYTES) return {$urandom, $urandom};
    offset = $urandom_range(PAGE_BYTES - 1, 0);
    count = (offset + bytes + PAGE_BYTES - 1) / PAGE_BYTES;
    if (count < 1) count = 1;
    page = allocate_pages(key, count);
    for (int i = 0; i < count; i++) bucket_page[page + i] = 1'b1;
    return page * PAGE_BYTES + offset;
  endfunction

  // Draw the length of a Bit Bucket at a data offset, cut at the command's end
  function automatic int draw_bucket(input int data_byte, input int total, output int shape);
    int bytes;
    int to_unit_end;
    to_unit_end = UNIT_BYTES - data_byte % UNIT_BYTES;
    shape = $urandom_range(BUCKET_ADJACENT, BUCKET_ZERO);
    case (shape)
      BUCKET_ZERO:     bytes = 0;
      BUCKET_FEW:      bytes = 4 * $urandom_range(16, 1);
      BUCKET_UNITS:    bytes = 4 * $urandom_range(3 * UNIT_WORDS, UNIT_WORDS + 1);
      BUCKET_CROSSING: bytes = to_unit_end + 4 * $urandom_range(512, 1);
      BUCKET_WHOLE:    bytes = to_unit_end == UNIT_BYTES ? UNIT_BYTES * $urandom_range(2, 1) : to_unit_end + UNIT_BYTES;
      default:         bytes = 4 * $urandom_range(256, 1);
    endcase
    if (bytes > total - data_byte) bytes = total - data_byte;
    return bytes;
  endfunction

  // Add one data block or Bit Bucket to the command being built
  longint unsigned sgl_address [$];
  int              sgl_bytes [$];
  bit              sgl_bucket [$];

  function automatic void add_block(input int key, input bit bucket, input int bytes, input int data_byte);
    longint unsigned page;
    int offset;
    if (bucket) begin
      sgl_address.push_back(bucket_address(key, bytes));
      if (bytes > 0) begin
        bucket_first_word[key].push_back(data_byte / 4);
        bucket_words[key].push_back(bytes / 4);
        bucket_bytes[key] += bytes;
      end
      bucket_descriptors[key]++;
    end else begin
      offset = 4 * $urandom_range(1023, 0);
      page = allocate_pages(key, (offset + bytes + 64 + PAGE_BYTES - 1) / PAGE_BYTES);
      place_data(key, page * PAGE_BYTES + offset, data_byte / 4, bytes / 4, sgl_bytes.size());
      sgl_address.push_back(page * PAGE_BYTES + offset);
    end
    sgl_bytes.push_back(bytes);
    sgl_bucket.push_back(bucket);
  endfunction

  // Build the data blocks, Bit Buckets and segments of an SGL command
  int layout_next [2];

  function automatic void build_sgl(input int key, input int units, input bit bad,
                                    output logic [63:0] word0, output logic [63:0] word1,
                                    output logic [63:0] mask);
    longint unsigned segment_address [$];
    int              segment_first [$];
    int              segment_blocks [$];
    longint unsigned page;
    int total;
    int data_byte;
    int bytes;
    int limit;
    int offset;
    int segments;
    int bad_kind;
    int spoiled;
    int descriptors;
    int length;
    int shape;
    int position;
    bit bucket;
    bit adjacent_next;
    bit tail_alone;
    logic [3:0] kind;

    total = units * UNIT_BYTES;
    mask = 0;
    sgl_address.delete();
    sgl_bytes.delete();
    sgl_bucket.delete();
    bucket_first_word[key] = {};
    bucket_words[key] = {};
    bucket_descriptors[key] = 0;
    bucket_bytes[key] = 0;

    // self-referencing segment for the segment-limit case
    if (sgl_cycle) begin
      page = allocate_pages(key, 1);
      segment_address.push_back(page * PAGE_BYTES + 16 * $urandom_range(200, 0));
      place_sgl_descriptor(key, segment_address[0], segment_address[0], 16, 4'h2, 0);
      word0 = segment_address[0];
      word1 = {4'h2, 28'h0, 32'd16};
      mask[SC_SGL_SEGMENT] = 1'b1;
      return;
    end

    // Cut the data into blocks of random shape, or of the case's sizes
    // without a limit on their number, or take the case's fixed layout.
    data_byte = 0;
    adjacent_next = 0;
    if (sgl_layout.size() > 0) begin
      int layout [$];
      layout = sgl_layout[layout_next[command_port[key]] % sgl_layout.size()];
      layout_next[command_port[key]]++;
      foreach (layout[i]) begin
        add_block(key, layout[i] % 2 == 1, layout[i] / 2, data_byte);
        data_byte += layout[i] / 2;
      end
    end else if (bit_bucket_rate > 0.0 && chance(bit_bucket_rate / 4)) begin
      add_block(key, 1'b1, total, 0);
      bucket_shapes[BUCKET_COMMAND]++;
      data_byte = total;
    end
    while (data_byte < total) begin
      bucket = 1'b0;
      if (bit_bucket_rate > 0.0 && (sgl_block_max > 0 || sgl_bytes.size() < 46))
        bucket = adjacent_next || chance(bit_bucket_rate);
      if (bucket) begin
        bytes = draw_bucket(data_byte, total, shape);
        bucket_shapes[shape]++;
        if (adjacent_next) bucket_shapes[BUCKET_ADJACENT]++;
        adjacent_next = shape == BUCKET_ADJACENT && !adjacent_next;
        if (sgl_bytes.size() == 0) bucket_shapes[BUCKET_FIRST]++;
        if (data_byte + bytes == total) bucket_shapes[BUCKET_LAST]++;
      end else begin
        case ($urandom_range(3, 0))
          0: limit = 64;
          1: limit = 1024;
          2: limit = 4096;
          default: limit = total;
        endcase
        if (sgl_block_max > 0)
          bytes = 4 * $urandom_range(sgl_block_max / 4, sgl_block_min / 4);
        else
          bytes = 4 * $urandom_range(limit / 4, 1);
        if (bytes > total - data_byte || (sgl_block_max == 0 && sgl_bytes.size() >= 47)) bytes = total - data_byte;
        if (bit_bucket_rate > 0.0 && bytes == total - data_byte && chance(bit_bucket_rate)) begin
          bucket = 1'b1;
          bucket_shapes[BUCKET_LAST]++;
        end
      end
      add_block(key, bucket, bytes, data_byte);
      data_byte += bytes;
    end
    sgl_blocks += sgl_bytes.size();
    sgl_block_total += total;

    // a zero-length Bit Bucket after the data is skipped
    if (bit_bucket_rate > 0.0 && !bad && chance(bit_bucket_rate / 2)) begin
      add_block(key, 1'b1, 0, total);
      bucket_shapes[BUCKET_ZERO]++;
    end
    if (bucket_descriptors[key] > 0) bucket_commands++;

    // Add a 4-byte block beyond the command's length in a last segment of its
    // own, whose fetch is answered late, so the command fails on SGL length
    // only after its data has been read.
    tail_alone = sgl_late_tail_ns > 0 && !bad;
    if (tail_alone) begin
      offset = 4 * $urandom_range(1023, 0);
      page = allocate_pages(key, 1);
      place_data(key, page * PAGE_BYTES + offset, total / 4, 1, sgl_bytes.size());
      sgl_address.push_back(page * PAGE_BYTES + offset);
      sgl_bytes.push_back(4);
      sgl_bucket.push_back(1'b0);
      mask[SC_SGL_LENGTH] = 1'b1;
    end

    // spoil one descriptor for a bad-pointer command
    bad_kind = bad ? $urandom_range(3, 0) : -1;
    spoiled = $urandom_range(sgl_bytes.size() - 1, 0);
    // Change only the last block's length, so the units of the earlier data keep their
    // addresses and the read checks stay exact. The grown tail is owned memory.
    if (bad_kind == 2) begin
      spoiled = sgl_bytes.size() - 1;
      if ($urandom_range(1, 0) == 0 && sgl_bytes[spoiled] > 4) begin
        sgl_bytes[spoiled] -= 4 * $urandom_range((sgl_bytes[spoiled] - 4) / 4 > 16 ? 16 :
                                                 (sgl_bytes[spoiled] - 4) / 4, 1);
      end else begin
        bytes = 4 * $urandom_range(16, 1);
        if (!sgl_bucket[spoiled])
          place_data(key, sgl_address[spoiled] + sgl_bytes[spoiled], total / 4, bytes / 4, spoiled);
        sgl_bytes[spoiled] += bytes;
      end
      mask[SC_SGL_LENGTH] = 1'b1;
    end else if (bad_kind == 3 && sgl_bucket[spoiled]) begin
      // a Bit Bucket's address is ignored, so its length is misaligned instead
      sgl_bytes[spoiled] += $urandom_range(3, 1);
      mask[SC_SGL_SEGMENT] = 1'b1;
    end else if (bad_kind == 3) begin
      sgl_address[spoiled] = sgl_address[spoiled] | longint'($urandom_range(3, 1));
      mask[SC_SGL_SEGMENT] = 1'b1;
      mask[SC_PRP_OFFSET] = 1'b1;
    end

    // Spoil one Bit Bucket of a good command: insert one of a misaligned
    // length anywhere, or add one beyond the command's length.
    if (!bad && bit_bucket_bad_rate > 0.0 && chance(bit_bucket_bad_rate)) begin
      int kind_drawn;
      kind_drawn = bit_bucket_bad_kind == 0 ? $urandom_range(2, 1) : bit_bucket_bad_kind;
      if (kind_drawn == 1) begin
        position = $urandom_range(sgl_bytes.size() - (tail_alone ? 1 : 0), 0);
        bytes = 4 * $urandom_range(16, 0) + $urandom_range(3, 1);
        sgl_address.insert(position, bucket_address(key, bytes));
        sgl_bytes.insert(position, bytes);
        sgl_bucket.insert(position, 1'b1);
        mask[SC_SGL_SEGMENT] = 1'b1;
      end else begin
        sgl_address.push_back(bucket_address(key, 4));
        sgl_bytes.push_back(4 * $urandom_range(64, 1));
        sgl_bucket.push_back(1'b1);
        mask[SC_SGL_LENGTH] = 1'b1;
      end
      bucket_descriptors[key]++;
    end

    // one data block or Bit Bucket can sit in the command itself
    if (sgl_bytes.size() == 1 && bad_kind < 0 && mask == 0 && (sgl_layout.size() > 0 || $urandom_range(1, 0) == 0)) begin
      word0 = sgl_address[0];
      word1 = {sgl_bucket[0] ? 4'h1 : 4'h0, 28'h0, 32'(sgl_bytes[0])};
      return;
    end

    // share the blocks out over a chain of segments
    segments = $urandom_range(sgl_bytes.size() < 15 ? sgl_bytes.size() : 15, 1);
    if (tail_alone && segments < 2) segments = 2;
    sgl_segments += segments;
    for (int s = 0, b = 0; s < segments; s++) begin
      segment_first.push_back(b);
      if (s == segments - 1) segment_blocks.push_back(sgl_bytes.size() - b);
      else if (tail_alone && s == segments - 2) segment_blocks.push_back(sgl_bytes.size() - 1 - b);
      else segment_blocks.push_back($urandom_range((sgl_bytes.size() - b) - (segments - 1 - s), 0));
      b += segment_blocks[s];
    end
    if (tail_alone) late_region[key] = segments - 1;

    for (int s = 0; s < segments; s++) begin
      descriptors = segment_blocks[s] + (s < segments - 1 ? 1 : 0);
      offset = 16 * $urandom_range(255, 0);
      page = allocate_pages(key, (offset + 16 * descriptors + PAGE_BYTES - 1) / PAGE_BYTES);
      segment_address.push_back(page * PAGE_BYTES + offset);
    end

    // write the segments
    for (int s = 0; s < segments; s++) begin
      for (int d = 0; d < segment_blocks[s]; d++) begin
        kind = sgl_bucket[segment_first[s] + d] ? 4'h1 : 4'h0;
        if (bad_kind == 0 && segment_first[s] + d == spoiled) begin
          kind = 4'h4 + 4'($urandom_range(10, 0));
          mask[SC_SGL_TYPE] = 1'b1;
        end
        place_sgl_descriptor(key, segment_address[s] + 16 * d, sgl_address[segment_first[s] + d],
                             sgl_bytes[segment_first[s] + d], kind, s);
      end
      if (s < segments - 1) begin
        length = 16 * (segment_blocks[s + 1] + (s + 1 < segments - 1 ? 1 : 0));
        place_sgl_descriptor(key, segment_address[s] + 16 * segment_blocks[s], segment_address[s + 1],
                             length, s + 1 == segments - 1 ? 4'h3 : 4'h2, s);
      end
    end

    // point the command at the first segment
    word0 = segment_address[0];
    length = 16 * (segment_blocks[0] + (segments > 1 ? 1 : 0));
    word1 = {segments > 1 ? 4'h2 : 4'h3, 28'h0, 32'(length)};
    if (bad_kind == 1) begin
      if (segments > 1 && $urandom_range(1, 0) == 0) begin
        place_descriptor(key, segment_address[0] + 16 * segment_blocks[0],
                         segment_address[1] | 64'h8, 0);
      end else begin
        word0 = word0 | 64'h4;
      end
      mask[SC_SGL_SEGMENT] = 1'b1;
    end
  endfunction

  // Build a write command and its host memory, and give its MWr
  function automatic void build_command(input int port, input int key, input int cid,
                                        output logic [31:0] tlp [$], output int units,
                                        output logic [63:0] mask);
    logic [31:0] entry [16];
    logic [63:0] pointer1;
    logic [63:0] pointer2;
    bit bad;

    units = $urandom_range(max_units, min_units < max_units ? min_units : max_units);
    if (list_chain >= 1 && max_units >= 3 && units < 3) units = 3;
    if (list_chain >= 2 && max_units >= 514 && units < 514) units = 514;
    if (directed_prp1_valid && key == 0 && units < 2) units = 2;
    if (forced_units.exists(key)) units = forced_units[key];
    bad = chance(bad_pointer_rate);
    if (sgl && sgl_layout.size() > 0) begin
      units = 0;
      foreach (sgl_layout[layout_next[port] % sgl_layout.size()][i])
        units += sgl_layout[layout_next[port] % sgl_layout.size()][i] / 2;
      units /= UNIT_BYTES;
    end
    command_port[key] = port;
    command_units[key] = units;
    page_count[key] = 0;

    // fixed completion delay of the command's data reads, swept over the commands of the port
    if (delay_sweep_first_ns >= 0) begin
      command_delay_ns[key] = delay_sweep_first_ns + (commands_per_port > 1 ?
        int'(longint'(delay_sweep_last_ns - delay_sweep_first_ns) * commands_built[port] / (commands_per_port - 1)) : 0);
      $display("[%0t ps] host: port %0d command %0d reads answered after %0d ns", $time, port, commands_built[port] + 1,
               command_delay_ns[key]);
    end
    commands_built[port]++;

    if (sgl) build_sgl(key, units, bad, pointer1, pointer2, mask);
    else pointer1 = build_prp(key, units, bad, pointer2, mask);

    // fill the submission entry, the ignored fields with noise
    foreach (entry[i]) entry[i] = $urandom;
    entry[0]  = {16'(cid), sgl ? 2'b01 : 2'b00, 6'h00, 8'h01};
    entry[6]  = pointer1[31:0];
    entry[7]  = pointer1[63:32];
    entry[8]  = pointer2[31:0];
    entry[9]  = pointer2[63:32];
    entry[12] = {16'h0000, 16'(units - 1)};

    tlp.delete();
    tlp.push_back({FMT_3DW_DATA, TYPE_MEMORY, 14'h0, 10'd16});
    tlp.push_back({16'h0000, 8'h00, 4'hF, 4'hF});
    tlp.push_back(COMMAND_WINDOW[31:0]);
    foreach (entry[i]) tlp.push_back(entry[i]);
  endfunction

  // Free the memory of a command that has its status
  function automatic void retire(input int key);
    longint unsigned page;
    if (!page_count.exists(key)) return;
    for (int p = 0; p < page_count[key]; p++) begin
      page = owned_page[longint'(key) * 4096 + p];
      for (int w = 0; w < 1024; w++) memory.delete(page * 1024 + w);
      chain_word.delete(page * 1024 + 1022);
      page_used.delete(page);
      bucket_page.delete(page);
      owned_page.delete(longint'(key) * 4096 + p);
    end
    page_count.delete(key);
    bucket_first_word.delete(key);
    bucket_words.delete(key);
  endfunction

  // Check an outbound MRd and schedule its completions
  function automatic void handle_read(input int port, input logic [31:0] tlp [$]);
    logic [31:0] header0;
    logic [31:0] header1;
    logic [7:0]  tag;
    logic [63:0] address;
    host_word_t  word;
    host_word_t  first;
    int words;
    int bytes;
    int slot;
    int credit;
    int pieces;
    int poison_piece;
    int status_piece;
    int drop_piece;
    int oversize_piece;
    int duplicate_piece;
    int overlap_old;
    int overlap_new;
    int overlap_last;
    int overlap_orders [3];
    int split_piece;
    int split_place;
    bit split_drawn;
    longint unsigned overlap_start;
    longint unsigned overlap_end;
    bit stretched;
    bit empty_late;
    longint unsigned empty_due;
    int held_piece;
    int held_order;
    int boundary;
    longint unsigned duplicate_due;
    longint unsigned piece_ends [$];
    longint unsigned position;
    longint unsigned piece_end;
    longint unsigned due;
    completion_t completion;
    bit descriptor;

    header0 = tlp[0];
    header1 = tlp[1];

    // check the header
    if (!(header0[31:29] inside {FMT_3DW_NODATA, FMT_4DW_NODATA}) || header0[28:24] != TYPE_MEMORY) begin
      fail($sformatf("port %0d: outbound TLP is neither MRd nor status MWr, DW0 0x%08h", port, header0));
      return;
    end
    if (tlp.size() != (header0[29] ? 4 : 3)) begin
      fail($sformatf("port %0d: MRd of %0d DW, Fmt %03b", port, tlp.size(), header0[31:29]));
      return;
    end
    if (header0[23:10] != 0) begin
      fail($sformatf("port %0d: MRd with TC, TD, EP, Attr or reserved bits set, DW0 0x%08h", port, header0));
      return;
    end
    words = header0[9:0] == 0 ? 1024 : int'(header0[9:0]);
    bytes = 4 * words;
    tag = header1[15:8];
    if (header1[31:16] != REQUESTER_ID[port]) begin
      fail($sformatf("port %0d: MRd requester ID 0x%04h", port, header1[31:16]));
      return;
    end
    if (header1[3:0] != 4'hF || header1[7:4] != (words == 1 ? 4'h0 : 4'hF)) begin
      fail($sformatf("port %0d: MRd byte enables 0x%02h for %0d DW", port, header1[7:0], words));
      return;
    end
    address = header0[29] ? {tlp[2], tlp[3]} : {32'h0, tlp[2]};
    if (address[1:0] != 0) begin
      fail($sformatf("port %0d: MRd address 0x%0h not DW aligned", port, address));
      return;
    end
    if (header0[29] && address[63:32] == 0) begin
      fail($sformatf("port %0d: 4 DW MRd for the 32-bit address 0x%0h", port, address));
      return;
    end
    if (bytes > MRRS) begin
      fail($sformatf("port %0d: MRd of %0d bytes above MRRS", port, bytes));
      return;
    end
    if ((address & 64'hFFF) + bytes > PAGE_BYTES) begin
      fail($sformatf("port %0d: MRd 0x%0h + %0d crosses a 4 KB page", port, address, bytes));
      return;
    end
    slot = port * 32 + tag[4:0];
    if (outstanding_valid[slot]) begin
      fail($sformatf("port %0d: MRd tag 0x%02h while index %0d is outstanding (tag 0x%02h)",
                     port, tag, tag[4:0], outstanding[slot].tag));
      return;
    end

    // check that every word belongs to one region of one live command
    if (bucket_page.exists(address >> 12)) begin
      bucket_reads_refused++;
      fail($sformatf("port %0d: MRd 0x%0h + %0d reads the host range of a Bit Bucket", port, address, bytes));
      return;
    end
    if (!memory.exists(address >> 2)) begin
      fail($sformatf("port %0d: MRd 0x%0h + %0d reads memory of no live command", port, address, bytes));
      return;
    end
    first = memory[address >> 2];
    descriptor = first.offset == DESCRIPTOR_OFFSET;
    for (int i = 0; i < words; i++) begin
      if (!memory.exists((address >> 2) + i)) begin
        fail($sformatf("port %0d: MRd 0x%0h + %0d runs past its region at DW %0d", port, address, bytes, i));
        return;
      end
      word = memory[(address >> 2) + i];
      if (word.key != first.key || word.region != first.region) begin
        if (descriptor)
          fail($sformatf("port %0d: MRd 0x%0h + %0d spans two descriptor regions", port, address, bytes));
        else
          fail($sformatf("port %0d: MRd 0x%0h + %0d spans two PRP entries or data blocks", port, address,
                         bytes));
        return;
      end
      if (!descriptor && (word.offset / UNIT_WORDS != first.offset / UNIT_WORDS)) begin
        fail($sformatf("port %0d: MRd 0x%0h + %0d spans two units", port, address, bytes));
        return;
      end
    end
    if (command_port[first.key] != port) begin
      fail($sformatf("port %0d: MRd 0x%0h reads a command of the other port", port, address));
      return;
    end
    if (misaligned_prp1.exists(first.key)) begin
      fail($sformatf("port %0d: MRd 0x%0h + %0d for a command whose PRP1 is not DW aligned", port, address, bytes));
      return;
    end
    if (!descriptor && first.offset / UNIT_WORDS >= command_units[first.key]) begin
      fail($sformatf("port %0d: MRd 0x%0h reads data beyond the command's length", port, address));
      return;
    end
    if (!descriptor && bytes > data_read_limit) begin
      fail($sformatf("port %0d: data MRd 0x%0h + %0d above the MRRS setting of %0d bytes", port, address, bytes,
                     data_read_limit));
      return;
    end
    last_read_time[int'(first.key)] = $time;

    // check the directed first read
    if (expect_first_read_valid && !descriptor && first_read_seen[0] + first_read_seen[1] == 0) begin
      if (address != expect_first_read_address || bytes != expect_first_read_bytes)
        fail($sformatf("port %0d: first data read 0x%0h + %0d, expected 0x%0h + %0d", port, address,
                       bytes, expect_first_read_address, expect_first_read_bytes));
      else
        $display("[%0t ps] host: port %0d first data read 0x%0h + %0d as expected", $time, port,
                 address, bytes);
    end
    if (!descriptor) first_read_seen[port]++;

    // check the completion credit against the budget
    credit = read_credit(address, bytes);
    if (credit_in_flight[port] + credit > CREDIT_BEATS) begin
      fail($sformatf("port %0d: reads in flight need %0d credit beats, above %0d", port,
                     credit_in_flight[port] + credit, CREDIT_BEATS));
      return;
    end

    // record the read
    reads[port]++;
    if (descriptor) descriptor_reads[port]++;
    if (descriptor) fetches_seen[port]++;
    reads_of_key[first.key] = reads_of_key.exists(first.key) ? reads_of_key[first.key] + 1 : 1;
    read_log.push_back('{port: port, tag: int'(tag), key: int'(first.key), taken_at: $time, descriptor: descriptor,
                         late_pieces: 0, empty: 0});
    for (int i = 0; i < words; i++)
      if (chain_word.exists((address >> 2) + i)) chain_reads[port]++;
    credit_in_flight[port] += credit;
    reads_in_flight[port]++;
    if (bytes == MRRS) full_reads_in_flight[port]++;
    if (credit_in_flight[port] > max_credit_in_flight[port]) max_credit_in_flight[port] = credit_in_flight[port];
    if (reads_in_flight[port] > max_reads_in_flight[port]) max_reads_in_flight[port] = reads_in_flight[port];
    if (full_reads_in_flight[port] > max_full_reads_in_flight[port])
      max_full_reads_in_flight[port] = full_reads_in_flight[port];

    // cut the read into pieces at 64- or 128-byte host boundaries
    position = address;
    while (position < address + bytes) begin
      boundary = (split == 0) ? ($urandom_range(1, 0) ? 128 : 64) : split;
      piece_end = ((position / boundary) + 1) * boundary;
      if (piece_end > address + bytes) piece_end = address + bytes;
      piece_ends.push_back(piece_end);
      position = piece_end;
    end
    pieces = piece_ends.size();

    // Stretch one piece to a doubleword beyond the maximum payload size. It keeps
    // a true byte count and lower address, so only its length makes it malformed.
    stretched = 0;
    if (bytes > MAX_PAYLOAD && chance(oversize_rate)) begin
      do oversize_piece = $urandom_range(pieces - 1, 0);
      while ((oversize_piece == 0 ? address : piece_ends[oversize_piece - 1]) + MAX_PAYLOAD + 4 > address + bytes);
      piece_end = (oversize_piece == 0 ? address : piece_ends[oversize_piece - 1]) + MAX_PAYLOAD + 4;
      while (piece_ends.size() > oversize_piece && piece_ends[oversize_piece] <= piece_end)
        piece_ends.delete(oversize_piece);
      piece_ends.insert(oversize_piece, piece_end);
      pieces = piece_ends.size();
      oversized++;
      stretched = 1;
      injected_key.push_back(first.key);
      injected_code.push_back(SC_DATA_TRANSFER);
    end

    // choose the injected errors of this read
    poison_piece = chance(poison_rate) ? $urandom_range(pieces - 1, 0) : -1;
    if (poison_data_only) poison_piece = descriptor || poison_piece < 0 ? -1 : 0;
    status_piece = chance(bad_status_rate) ? $urandom_range(pieces - 1, 0) : -1;
    if (status_data_only) status_piece = descriptor || status_piece < 0 ? -1 : 0;
    drop_piece   = chance(drop_rate) ? $urandom_range(pieces - 1, 0) : -1;
    if (poison_piece >= 0) begin
      poisoned++;
      injected_key.push_back(first.key);
      injected_code.push_back(SC_DATA_TRANSFER);
    end
    if (status_piece >= 0) begin
      bad_status++;
      injected_key.push_back(first.key);
      injected_code.push_back(SC_DATA_TRANSFER);
    end
    if (drop_piece >= 0) begin
      dropped++;
      injected_key.push_back(first.key);
      injected_code.push_back(SC_TRANSPORT);
    end

    // The piece after a stretched one starts where the stretch ends, inside a
    // block unless the stretch happens to end on a boundary, and then breaks
    // the split rule as well.
    if (stretched && oversize_piece < pieces - 1 && piece_ends[oversize_piece] % 64 != 0 && status_piece < 0
        && drop_piece != oversize_piece + 1)
      stretched_next++;

    // Send one piece of a data read twice, the copy ahead of another piece of
    // the read that is held back until after it. Three times in four the held
    // piece has the copy's length where one does, so that a count of bytes
    // alone would take the read as complete. The copy goes beyond the read's
    // credit reservation by up to one piece, which the receive FIFO absorbs
    // because the core empties it faster than the link fills it. Reads with
    // another injected error are left alone.
    duplicate_piece = -1;
    held_piece = -1;
    if (!descriptor && pieces > 1 && poison_piece < 0 && status_piece < 0 && drop_piece < 0
        && !stretched && chance(duplicate_piece_rate)) begin
      int candidates [$];
      duplicate_piece = $urandom_range(pieces - 1, 0);
      foreach (piece_ends[piece])
        if (piece != duplicate_piece && piece_bytes(address, piece_ends, piece) ==
            piece_bytes(address, piece_ends, duplicate_piece))
          candidates.push_back(piece);
      if (candidates.size() > 0 && $urandom_range(3, 0) != 0) begin
        held_piece = candidates[$urandom_range(candidates.size() - 1, 0)];
      end else begin
        do held_piece = $urandom_range(pieces - 1, 0);
        while (held_piece == duplicate_piece);
      end
      duplicated++;
      injected_key.push_back(first.key);
      injected_code.push_back(SC_DATA_TRANSFER);
    end
    held_order = -1;
    duplicate_due = 0;

    // Send one extra piece that carries a block of a piece already sent and
    // all of a piece of one block not yet sent (the new piece), followed by a
    // third piece at least as long as the repeated part. The extra piece
    // therefore fits the bytes remaining, overlaps a received block and makes
    // the new piece a repeat, while the third piece keeps the read open until
    // after both. The draw is skipped at a rate of 0, so that other cases keep
    // their random sequence.
    overlap_old = -1;
    overlap_new = -1;
    overlap_last = -1;
    overlap_orders = '{-1, -1, -1};
    if (!descriptor && pieces > 2 && poison_piece < 0 && status_piece < 0 && drop_piece < 0 && !stretched
        && duplicate_piece < 0 && overlap_piece_rate > 0.0 && chance(overlap_piece_rate)) begin
      int pairs [$];
      foreach (piece_ends[piece])
        if (piece_bytes(address, piece_ends, piece) <= 64) begin
          if (piece > 0) pairs.push_back(2 * piece);
          if (piece < pieces - 1) pairs.push_back(2 * piece + 1);
        end
      for (int i = pairs.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(i, 0);
        swap = pairs[i];
        pairs[i] = pairs[j];
        pairs[j] = swap;
      end
      foreach (pairs[i]) begin
        int lasts [$];
        longint unsigned repeated;
        overlap_new = pairs[i] / 2;
        overlap_old = pairs[i] % 2 == 0 ? overlap_new - 1 : overlap_new + 1;
        if (overlap_old < overlap_new) begin
          overlap_end = piece_ends[overlap_new];
          overlap_start = (piece_ends[overlap_old] - 1) / 64 * 64;
          if (overlap_start < piece_start(address, piece_ends, overlap_old))
            overlap_start = piece_start(address, piece_ends, overlap_old);
        end else begin
          overlap_start = piece_start(address, piece_ends, overlap_new);
          overlap_end = piece_end_block(piece_start(address, piece_ends, overlap_old), piece_ends[overlap_old]);
        end
        repeated = overlap_end - overlap_start - piece_bytes(address, piece_ends, overlap_new);
        foreach (piece_ends[piece])
          if (piece != overlap_old && piece != overlap_new && piece_bytes(address, piece_ends, piece) >= repeated)
            lasts.push_back(piece);
        if (lasts.size() > 0) begin
          overlap_last = lasts[$urandom_range(lasts.size() - 1, 0)];
          break;
        end
      end
      if (overlap_last >= 0) begin
        overlapped++;
        injected_key.push_back(first.key);
        injected_code.push_back(SC_DATA_TRANSFER);
      end else begin
        overlap_old = -1;
        overlap_new = -1;
      end
    end

    // Cut one piece of a data read in two at a doubleword inside a 64-byte
    // block, at the read's first, a middle or its last piece in turn, or
    // inside the only piece. The cut lies away from the read's ends, so the
    // first half ends inside a block and the second starts inside it, and
    // both are malformed. Neither records a block, so the read still
    // completes on its own pieces. The extra header is not part of the credit
    // reservation, like the copy above. The draw is skipped at a rate of 0.
    split_piece = -1;
    split_place = -1;
    split_drawn = 0;
    if (split_piece_rate > 0.0)
      split_drawn = chance(split_piece_rate);
    if (!descriptor && poison_piece < 0 && status_piece < 0 && drop_piece < 0 && !stretched && duplicate_piece < 0
        && overlap_last < 0 && split_drawn) begin
      int places [$];
      if (pieces == 1)
        places.push_back(3);
      else
        for (int i = 0; i < 3; i++)
          if ((split_turn + i) % 3 != 1 || pieces > 2) places.push_back((split_turn + i) % 3);
      foreach (places[i]) begin
        longint unsigned cuts [$];
        int piece;
        piece = places[i] == 0 || places[i] == 3 ? 0 : places[i] == 2 ? pieces - 1 : $urandom_range(pieces - 2, 1);
        for (longint unsigned cut = piece_start(address, piece_ends, piece) + 4; cut < piece_ends[piece]; cut += 4)
          if (cut % 64 != 0) cuts.push_back(cut);
        if (cuts.size() > 0) begin
          piece_ends.insert(piece, cuts[$urandom_range(cuts.size() - 1, 0)]);
          split_piece = piece;
          split_place = places[i];
          break;
        end
      end
      if (split_piece >= 0) begin
        pieces = piece_ends.size();
        split_reads++;
        split_places[split_place]++;
        if (split_place == split_turn) split_turn = (split_turn + 1) % 3;
        injected_key.push_back(first.key);
        injected_code.push_back(SC_DATA_TRANSFER);
      end
    end

    // Send the last two pieces of a data read late and back to back, with a
    // successful completion without data between them. It carries the last
    // piece's byte count and lower address, so it is malformed only for its
    // missing data. Like the copy, it is not part of the credit reservation,
    // and a read with another injected error gets none.
    empty_late = !descriptor && pieces > 1 && late_empty_min_ns >= 0 && poison_piece < 0 && status_piece < 0
                 && drop_piece < 0 && !stretched && duplicate_piece < 0 && overlap_last < 0 && split_piece < 0;
    empty_due = 0;
    if (empty_late) begin
      empty_due = longint'($time) + 1000 * longint'($urandom_range(late_empty_max_ns, late_empty_min_ns));
      read_log[$].empty = 1'b1;
      injected_key.push_back(first.key);
      injected_code.push_back(SC_DATA_TRANSFER);
    end

    // A dropped piece that never comes keeps pieces_left above zero, so the read stays
    // outstanding, as its tag stays quarantined in the engine, until the link is lost.
    // A completer that answers with an unsuccessful status sends nothing more for the
    // read, so such a read is answered by its status piece alone.
    outstanding[slot] = '{address: address, bytes: bytes, key: first.key, tag: tag, credit: credit,
                          pieces_left: status_piece >= 0 ? 1 : pieces + (duplicate_piece >= 0 ? 1 : 0)
                                       + (overlap_last >= 0 ? 1 : 0) + (empty_late ? 1 : 0),
                          full: bytes == MRRS};
    outstanding_valid[slot] = 1'b1;

    // build and schedule the pieces
    position = address;
    foreach (piece_ends[piece]) begin
      piece_end = piece_ends[piece];
      if (status_piece >= 0 && piece != status_piece) begin
        position = piece_end;
        continue;
      end
      completion = '0;
      completion.port = 1'(port);
      completion.index = tag[4:0];
      completion.words = 6'((piece_end - position) / 4);

      // Cut a chosen status piece to one doubleword, so that it takes the
      // reorder's write port for one clock only.
      if (status_data_only && piece == status_piece) completion.words = 6'd1;
      completion.header0 = {FMT_3DW_DATA, TYPE_COMPLETION, 1'b0, 3'b000, 4'h0, 1'b0,
                            piece == poison_piece, 2'b00, 2'b00, 10'(completion.words)};
      completion.header1 = {16'h0008, piece == status_piece ? ($urandom_range(1, 0) ? 3'b001 : 3'b100) : 3'b000,
                            1'b0, 12'(address + bytes - position)};
      completion.header2 = {REQUESTER_ID[port], tag, 1'b0, position[6:0]};
      for (int i = 0; i < int'(completion.words); i++)
        completion.payload[i] = memory[(position >> 2) + i].data;

      due = longint'($time) + 1000 * longint'($urandom_range(max_delay_ns, min_delay_ns));
      if (!descriptor && command_delay_ns.exists(first.key)) due = longint'($time) + 1000 * longint'(command_delay_ns[first.key]);
      if (descriptor && late_region.exists(first.key) && first.region == (DESCRIPTOR_REGION | late_region[first.key]))
        due = due + 1000 * longint'(sgl_late_tail_ns);
      if (!reorder && due < last_due[port]) due = last_due[port];

      // send a descriptor fetch late, or hold it until a link loss forgets it
      if (descriptor && fetch_hold) begin
        due = longint'($time) + 64'd1_000_000_000_000;
        completion.held = 1'b1;
      end
      if (descriptor && fetch_delay_min_ns >= 0) begin
        due = longint'($time) + 1000 * longint'($urandom_range(fetch_delay_max_ns, fetch_delay_min_ns));
        read_log[$].late_pieces++;
      end

      // send the last piece of a data read late
      if (!descriptor && last_piece_min_ns >= 0 && piece == pieces - 1) begin
        due = longint'($time) + 1000 * longint'($urandom_range(last_piece_max_ns, last_piece_min_ns));
        read_log[$].late_pieces++;
      end

      // send the last two pieces at the time drawn for the completion without data
      if (empty_late && piece >= pieces - 2) begin
        due = empty_due;
        read_log[$].late_pieces++;
      end

      // put a training pattern behind the last piece of a descriptor fetch
      if (descriptor && fetch_training && piece == pieces - 1) begin
        completion.training = 3'(trainings_sent % 4 + 1);
        trainings_sent++;
      end

      // give the second piece of a command's first data read a Length field that differs from its payload
      if (!descriptor && wrong_length.exists(first.key) && piece == 1 && data_reads_of_key(first.key) == 1) begin
        completion.header0[9:0] = 10'(wrong_length[first.key]);
        length_mismatched++;
        injected_key.push_back(first.key);
        injected_code.push_back(SC_DATA_TRANSFER);
      end
      if (piece == drop_piece) begin
        if (late_after_timeout) begin
          due = longint'($time) + 1000 * (timeout_ns + timeout_ns / 8 +
                                          longint'($urandom_range(32'(timeout_ns / 4), 0)));
          late++;
        end else begin
          due = 0;
        end
      end else if (!reorder) begin
        last_due[port] = due;
      end

      // queue the completion without data right ahead of the last piece
      if (empty_late && piece == pieces - 1) begin
        completion_t empty;
        empty = completion;
        empty.words = 6'd0;
        empty.header0 = {FMT_3DW_NODATA, TYPE_COMPLETION, 1'b0, 3'b000, 4'h0, 1'b0, 1'b0, 2'b00, 2'b00, 10'd0};
        empty.due = due;
        empty.order = order_counter++;
        pending.push_back(empty);
        read_log[$].late_pieces++;
        empties_sent++;
      end

      if (due != 0) begin
        completion.due = due;
        completion.order = order_counter++;
        if (piece == held_piece) held_order = int'(completion.order);
        if (piece == overlap_old) overlap_orders[0] = int'(completion.order);
        if (piece == overlap_new) overlap_orders[1] = int'(completion.order);
        if (piece == overlap_last) overlap_orders[2] = int'(completion.order);
        pending.push_back(completion);
      end

      // queue the copy shortly after the original
      if (piece == duplicate_piece) begin
        completion.due = due + 1000 * longint'($urandom_range(400, 50));
        completion.order = order_counter++;
        duplicate_due = completion.due;
        pending.push_back(completion);
        if (!reorder && completion.due > last_due[port]) last_due[port] = completion.due;
      end
      position = piece_end;
    end

    if (read_log[$].late_pieces > 0) begin
      timed_reads++;
      timed_key.push_back(first.key);
    end

    // hold the other piece back until after the copy
    if (duplicate_piece >= 0)
      foreach (pending[i])
        if (int'(pending[i].order) == held_order && pending[i].due <= duplicate_due) begin
          pending[i].due = duplicate_due + 1000 * longint'($urandom_range(400, 100));
          if (!reorder && pending[i].due > last_due[port]) last_due[port] = pending[i].due;
        end

    // queue the overlapping piece after the old one, then the new and the third piece after it
    if (overlap_last >= 0) begin
      due = 0;
      foreach (pending[i])
        if (int'(pending[i].order) == overlap_orders[0]) due = pending[i].due;
      due = due + 1000 * longint'($urandom_range(400, 50));
      completion = '0;
      completion.port = 1'(port);
      completion.index = tag[4:0];
      completion.words = 6'((overlap_end - overlap_start) / 4);
      completion.header0 = {FMT_3DW_DATA, TYPE_COMPLETION, 1'b0, 3'b000, 4'h0, 1'b0, 1'b0, 2'b00, 2'b00,
                            10'((overlap_end - overlap_start) / 4)};
      completion.header1 = {16'h0008, 3'b000, 1'b0, 12'(address + bytes - overlap_start)};
      completion.header2 = {REQUESTER_ID[port], tag, 1'b0, overlap_start[6:0]};
      for (int i = 0; i < int'(completion.words); i++)
        completion.payload[i] = memory[(overlap_start >> 2) + i].data;
      completion.due = due;
      completion.order = order_counter++;
      pending.push_back(completion);
      for (int step = 1; step < 3; step++)
        foreach (pending[i])
          if (int'(pending[i].order) == overlap_orders[step]) begin
            if (pending[i].due <= due) pending[i].due = due + 1000 * longint'($urandom_range(400, 100));
            due = pending[i].due;
          end
      if (!reorder)
        foreach (pending[i])
          if (pending[i].port == 1'(port) && pending[i].due > last_due[port]) last_due[port] = pending[i].due;
    end
  endfunction

  // Give the length of one piece of a read
  function automatic longint unsigned piece_bytes(input longint unsigned address,
                                                  input longint unsigned piece_ends [$], input int piece);
    return piece_ends[piece] - (piece == 0 ? address : piece_ends[piece - 1]);
  endfunction

  // Give the first byte of one piece of a read
  function automatic longint unsigned piece_start(input longint unsigned address,
                                                  input longint unsigned piece_ends [$], input int piece);
    return piece == 0 ? address : piece_ends[piece - 1];
  endfunction

  // Give the end of the 64-byte block that holds the first byte of a piece, within the piece
  function automatic longint unsigned piece_end_block(input longint unsigned start, input longint unsigned finish);
    longint unsigned block_end;
    block_end = (start / 64 + 1) * 64;
    return block_end < finish ? block_end : finish;
  endfunction

  // Give the next completion that is due on a port
  function automatic bit pop_completion(input int port, output logic [31:0] tlp [$]);
    int best;
    int slot;
    best = -1;
    foreach (pending[i])
      if (pending[i].port == 1'(port) && pending[i].due <= longint'($time) &&
          (best < 0 || pending[i].due < pending[best].due ||
           (pending[i].due == pending[best].due && pending[i].order < pending[best].order)))
        best = i;
    if (best < 0) return 0;

    tlp.delete();
    tlp.push_back(pending[best].header0);
    tlp.push_back(pending[best].header1);
    tlp.push_back(pending[best].header2);
    for (int i = 0; i < int'(pending[best].words); i++) tlp.push_back(pending[best].payload[i]);

    // retire the read when its last piece leaves
    slot = port * 32 + pending[best].index;
    completions[port]++;
    if (outstanding_valid[slot]) begin
      outstanding[slot].pieces_left--;
      if (outstanding[slot].pieces_left == 0) release_read(port, slot);
    end
    training_after[port] = pending[best].training == 0 ? -1 : int'(pending[best].training) - 1;
    pending.delete(best);
    return 1;
  endfunction

  // Send the held fetch answers of a port now
  function automatic int release_held(input int port);
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].port == 1'(port) && pending[i].held) begin
        pending[i].due = longint'($time);
        pending[i].held = 1'b0;
        count++;
      end
    return count;
  endfunction

  // Give the data reads taken so far for a command
  function automatic int data_reads_of_key(input int key);
    int count;
    count = 0;
    foreach (read_log[i]) if (read_log[i].key == key && !read_log[i].descriptor) count++;
    return count;
  endfunction

  // Drop the bookkeeping of a finished read
  function automatic void release_read(input int port, input int slot);
    credit_in_flight[port] -= int'(outstanding[slot].credit);
    reads_in_flight[port]--;
    if (outstanding[slot].full) full_reads_in_flight[port]--;
    outstanding_valid[slot] = 1'b0;
  endfunction

  // Forget every read of a port whose link was lost
  function automatic void link_lost(input int port);
    for (int i = pending.size() - 1; i >= 0; i--)
      if (pending[i].port == 1'(port)) pending.delete(i);
    for (int slot = port * 32; slot < port * 32 + 32; slot++)
      if (outstanding_valid[slot]) release_read(port, slot);
    last_due[port] = 0;
  endfunction

  // Give the number of completions still waiting on a port
  function automatic int pending_count(input int port);
    int count;
    count = 0;
    foreach (pending[i]) if (pending[i].port == 1'(port)) count++;
    return count;
  endfunction

endmodule
