// Host memory and scoreboard unit test

`timescale 1ps/1ps

module host_unit_tb;
  import scoreboard_pkg::*;

  host_memory host ();
  scoreboard  score ();

  int unsigned seed;
  int          commands;
  int          tests_passed = 0;
  int          tests_failed = 0;
  int          next_tag [2];
  int          completions_checked = 0;
  int          oversize_seen = 0;
  bit          transfer_error = 0;

  // reads issued and not yet collected
  longint unsigned read_address [$];
  int              read_bytes [$];
  int              read_tag [$];

  // Report one test
  function automatic void report(input bit ok, input string name);
    if (ok) tests_passed++;
    else tests_failed++;
    $display("%s %s", ok ? "ok  " : "FAIL", name);
  endfunction

  // Build an MRd as the engine would
  function automatic void make_read(input int port, input longint unsigned address, input int bytes,
                                    input int tag, output logic [31:0] tlp [$]);
    bit four;
    four = address[63:32] != 0;
    tlp.delete();
    tlp.push_back({four ? FMT_4DW_NODATA : FMT_3DW_NODATA, TYPE_MEMORY, 14'h0, 10'(bytes / 4)});
    tlp.push_back({REQUESTER_ID[port], 8'(tag), bytes == 4 ? 4'h0 : 4'hF, 4'hF});
    if (four) tlp.push_back(address[63:32]);
    tlp.push_back({address[31:2], 2'b00});
  endfunction

  // Issue one read to the host model
  function automatic void issue(input int port, input longint unsigned address, input int bytes);
    logic [31:0] tlp [$];
    int tag;
    tag = {3'(next_tag[port] / 32), 5'(next_tag[port] % 32)};
    next_tag[port] = (next_tag[port] + 1) % 256;
    make_read(port, address, bytes, tag, tlp);
    host.handle_read(port, tlp);
    read_address.push_back(address);
    read_bytes.push_back(bytes);
    read_tag.push_back(tag);
  endfunction

  // Collect every completion of the issued reads, checking each as the engine must
  task automatic collect(input int port, output logic [31:0] words [$]);
    logic [31:0] tlp [$];
    logic [31:0] buffer [int];
    int remaining [int];
    int base [int];
    int total;
    int index;
    int bytes;
    int count;
    longint unsigned first_byte;

    total = 0;
    foreach (read_tag[r]) begin
      remaining[read_tag[r]] = read_bytes[r];
      base[read_tag[r]] = total;
      total += read_bytes[r] / 4;
    end
    count = 0;
    while (count < read_tag.size()) begin
      #(1000 * host.max_delay_ns + 1000);
      while (host.pop_completion(port, tlp)) begin
        completions_checked++;
        if (!remaining.exists(tlp[2][15:8])) begin
          report(0, $sformatf("completion for unknown tag 0x%02h", tlp[2][15:8]));
          continue;
        end
        index = -1;
        foreach (read_tag[r]) if (read_tag[r] == tlp[2][15:8]) index = r;
        bytes = 4 * tlp[0][9:0];
        first_byte = read_address[index] + read_bytes[index] - tlp[1][11:0];
        if (bytes > MAX_PAYLOAD && host.oversize_rate > 0.0) begin
          oversize_seen++;
          transfer_error = 1;
        end
        if (tlp[0][31:24] != {FMT_3DW_DATA, TYPE_COMPLETION} || tlp[2][31:16] != REQUESTER_ID[port] ||
            tlp[1][11:0] != remaining[tlp[2][15:8]] && host.reorder == 0 ||
            tlp[1][11:0] > read_bytes[index] || bytes > MAX_PAYLOAD + 4 ||
            (bytes > MAX_PAYLOAD && host.oversize_rate == 0.0) ||
            tlp[2][6:0] != first_byte[6:0] || tlp.size() != 3 + bytes / 4 ||
            ((first_byte + bytes) % 64 != 0 && tlp[1][11:0] != bytes && bytes <= MAX_PAYLOAD))
          report(0, $sformatf("completion %08h %08h %08h breaks the completion rules", tlp[0], tlp[1], tlp[2]));
        for (int i = 0; i < bytes / 4; i++)
          buffer[base[tlp[2][15:8]] + (read_bytes[index] - tlp[1][11:0]) / 4 + i] = tlp[3 + i];
        remaining[tlp[2][15:8]] -= bytes;
        if (remaining[tlp[2][15:8]] == 0) count++;
      end
    end
    words.delete();
    for (int i = 0; i < total; i++) words.push_back(buffer.exists(i) ? buffer[i] : 32'hDEAD_BEEF);
    read_address.delete();
    read_bytes.delete();
    read_tag.delete();
  endtask

  // Read a run of host memory in pieces that obey the sizing rules
  task automatic fetch(input int port, input longint unsigned address, input int bytes,
                       output logic [31:0] words [$]);
    longint unsigned position;
    longint unsigned stop;
    logic [31:0] part [$];
    words.delete();
    position = address;
    while (position < address + bytes) begin
      stop = ((position >> 12) + 1) << 12;
      if (stop > position + MRRS) stop = position + MRRS;
      if (stop > address + bytes) stop = address + bytes;
      issue(port, position, int'(stop - position));
      position = stop;
      if (read_tag.size() == 8 || position == address + bytes) begin
        collect(port, part);
        foreach (part[i]) words.push_back(part[i]);
      end
    end
  endtask

  // Walk a PRP command into a list of extents, or give its error code
  task automatic walk_prp(input int port, input logic [63:0] prp1, input logic [63:0] prp2, input int units,
                          output longint unsigned extent_address [$], output int extent_bytes [$],
                          output int code);
    longint unsigned entry [$];
    logic [31:0] list [$];
    longint unsigned list_page;
    int entries;
    int total;
    int done;
    int bytes;

    code = SC_SUCCESS;
    total = units * UNIT_BYTES;
    entries = units + (prp1[11:0] != 0 ? 1 : 0);
    if (prp1[1:0] != 0) begin
      code = SC_PRP_OFFSET;
      return;
    end
    entry.push_back(prp1);
    if (entries == 2) entry.push_back(prp2);
    if (entries > 2) begin
      list_page = prp2;
      while (entry.size() < entries) begin
        if (list_page[11:0] != 0) begin
          code = SC_PRP_OFFSET;
          return;
        end
        fetch(port, list_page, entries - entry.size() > 512 ? 4096 : 8 * (entries - entry.size()), list);
        for (int s = 0; s < list.size() / 2; s++) begin
          if (s == 511 && entries - entry.size() > 1) list_page = {list[2 * s + 1], list[2 * s]};
          else entry.push_back({list[2 * s + 1], list[2 * s]});
        end
      end
    end
    done = 0;
    foreach (entry[k]) begin
      if (k > 0 && entry[k][11:0] != 0) begin
        code = SC_PRP_OFFSET;
        return;
      end
      bytes = UNIT_BYTES - int'(entry[k][11:0]);
      if (bytes > total - done) bytes = total - done;
      extent_address.push_back(entry[k]);
      extent_bytes.push_back(bytes);
      done += bytes;
    end
  endtask

  // Walk an SGL command into a list of extents, or give its error code
  task automatic walk_sgl(input int port, input logic [63:0] word0, input logic [63:0] word1, input int units,
                          output longint unsigned extent_address [$], output int extent_bytes [$],
                          output int code);
    logic [31:0] segment [$];
    logic [63:0] pointer;
    logic [31:0] length;
    logic [3:0]  kind;
    int walked;
    int total;
    bit more;

    code = SC_SUCCESS;
    total = 0;
    walked = 0;
    pointer = word0;
    length = word1[31:0];
    kind = word1[63:60];
    more = 1;
    while (more) begin
      more = 0;
      if (kind == 4'h0) begin
        if (pointer[1:0] != 0 || length[1:0] != 0) begin
          code = SC_SGL_SEGMENT;
          return;
        end
        extent_address.push_back(pointer);
        extent_bytes.push_back(length);
        total += length;
      end else if (kind == 4'h2 || kind == 4'h3) begin
        walked++;
        if (walked > 16 || pointer[3:0] != 0 || length[3:0] != 0 || length == 0) begin
          code = SC_SGL_SEGMENT;
          return;
        end
        fetch(port, pointer, length, segment);
        for (int d = 0; d < segment.size() / 4; d++) begin
          kind = segment[4 * d + 3][31:28];
          if (kind == 4'h0) begin
            if (segment[4 * d][1:0] != 0 || segment[4 * d + 2][1:0] != 0) begin
              code = SC_SGL_SEGMENT;
              return;
            end
            extent_address.push_back({segment[4 * d + 1], segment[4 * d]});
            extent_bytes.push_back(segment[4 * d + 2]);
            total += segment[4 * d + 2];
          end else if ((kind == 4'h2 || kind == 4'h3) && d == segment.size() / 4 - 1) begin
            pointer = {segment[4 * d + 1], segment[4 * d]};
            length = segment[4 * d + 2];
            more = 1;
          end else begin
            code = SC_SGL_TYPE;
            return;
          end
        end
      end else begin
        code = SC_SGL_TYPE;
        return;
      end
    end
    if (total != units * UNIT_BYTES) code = SC_SGL_LENGTH;
  endtask

  // Run one command through the reference engine
  task automatic run_command(input int port, input int key, input int cid);
    logic [31:0] tlp [$];
    logic [31:0] status [$];
    logic [31:0] data [$];
    logic [31:0] part [$];
    logic [63:0] mask;
    logic [7:0]  payload [4096];
    longint unsigned extent_address [$];
    int extent_bytes [$];
    longint unsigned position;
    longint unsigned stop;
    int units;
    int code;
    int unit_end;
    int done;

    host.build_command(port, key, cid, tlp, units, mask);
    score.add_command(key, port, cid, key + 1, units, mask);
    transfer_error = 0;
    if (tlp.size() != 19 || tlp[0] != 32'h4000_0010 || tlp[2] != COMMAND_WINDOW[31:0] ||
        tlp[3][7:0] != 8'h01 || tlp[3][31:16] != 16'(cid) || tlp[15][15:0] != 16'(units - 1))
      report(0, $sformatf("command TLP of key %0d is malformed", key));

    if (tlp[3][15:14] == 2'b01)
      walk_sgl(port, {tlp[10], tlp[9]}, {tlp[12], tlp[11]}, units, extent_address, extent_bytes, code);
    else
      walk_prp(port, {tlp[10], tlp[9]}, {tlp[12], tlp[11]}, units, extent_address, extent_bytes, code);

    // read the data with the sizing rules
    if (code == SC_SUCCESS) begin
      done = 0;
      foreach (extent_address[e]) begin
        position = extent_address[e];
        while (position < extent_address[e] + extent_bytes[e]) begin
          unit_end = (done / UNIT_BYTES + 1) * UNIT_BYTES;
          stop = ((position >> 12) + 1) << 12;
          if (stop > position + MRRS) stop = position + MRRS;
          if (stop > extent_address[e] + extent_bytes[e]) stop = extent_address[e] + extent_bytes[e];
          if (stop > position + (unit_end - done)) stop = position + (unit_end - done);
          issue(port, position, int'(stop - position));
          done += int'(stop - position);
          position = stop;
          if (read_tag.size() == 8) begin
            collect(port, part);
            foreach (part[i]) data.push_back(part[i]);
          end
        end
      end
      collect(port, part);
      foreach (part[i]) data.push_back(part[i]);
      while (host.injected_key.size() > 0)
        score.add_injection(host.injected_key.pop_front(), host.injected_code.pop_front());

      // hand whole units to the scoreboard, or fail a command with an oversized completion
      if (transfer_error) code = SC_DATA_TRANSFER;
      else for (int u = 0; u < units; u++) begin
        for (int b = 0; b < 4096; b++) payload[b] = 8'(data[u * 1024 + b / 4] >> (8 * (b % 4)));
        score.check_frame(port, cid, u, u == units - 1, 1'b0, 1'b1, payload);
      end
    end else begin
      report(mask[code], $sformatf("bad-pointer command key %0d detected as SC %s, mask 0x%0h",
                                   key, code_name(code), mask));
    end

    // post the status
    status = '{{FMT_3DW_DATA, TYPE_MEMORY, 14'h0, 10'd4}, {REQUESTER_ID[port], 8'h00, 8'hFF},
               STATUS_ADDRESS[31:0], 32'h0, 32'h0, {16'(port), 16'h0}, {4'h0, 3'h0, 8'(code), 1'b0, 16'(cid)}};
    key = score.check_status(port, status);
    if (key >= 0) host.retire(key);
  endtask

  // Check that a bad input raises a host or scoreboard failure
  function automatic void expect_failure(input int host_before, input int score_before, input string name);
    report(host.errors > host_before || score.failed > score_before, {"caught: ", name});
  endfunction

  initial begin : main
    logic [31:0] tlp [$];
    logic [31:0] status [$];
    logic [7:0]  payload [4096];
    logic [63:0] mask;
    int host_errors;
    int score_failed;
    int units;
    int key;
    longint unsigned address;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("commands=%d", commands)) commands = 200;
    void'($urandom(seed));
    host.seed = seed;
    score.seed = seed;
    host.max_units = 6;
    host.max_delay_ns = 600;
    host.min_delay_ns = 20;
    $display("host unit test: seed %0d, %0d commands per shape", seed, commands);

    // run random PRP commands, every shape of offset and list, the first one directed
    host.directed_prp1_valid = 1;
    host.directed_prp1 = 64'h1_2345_6104;
    host.expect_first_read_valid = 1;
    host.expect_first_read_address = 64'h1_2345_6104;
    host.expect_first_read_bytes = 512;
    key = 0;
    for (int i = 0; i < commands; i++) begin
      host.split = i % 3 == 0 ? 128 : (i % 3 == 1 ? 64 : 0);
      host.reorder = i % 4 != 0;
      host.list_chain = i % 5 == 0;
      run_command(i % 2, key, 16'h1000 + key);
      key++;
    end
    report(host.errors == 0 && score.failed == 0,
           $sformatf("%0d PRP commands, %0d reads, %0d completions", commands, host.reads[0] + host.reads[1],
                     completions_checked));

    // run long PRP lists
    host.max_units = 256;
    for (int i = 0; i < 4; i++) begin
      run_command(0, key, 16'h1000 + key);
      key++;
    end
    host.max_units = 6;
    report(host.errors == 0 && score.failed == 0, "PRP lists up to 256 units");

    // run chained PRP lists of up to 1024 units, one with a misaligned chain pointer
    host.min_units = 1000;
    host.max_units = 1024;
    host.list_chain = 2;
    run_command(0, key, 16'h1000 + key);
    key++;
    host.bad_pointer_rate = 1.0;
    host.bad_chain_only = 1;
    run_command(1, key, 16'h1000 + key);
    key++;
    host.bad_pointer_rate = 0.0;
    host.bad_chain_only = 0;
    host.list_chain = 0;
    host.min_units = 1;
    host.max_units = 6;
    report(host.errors == 0 && score.failed == 0 && host.chain_reads[0] >= 1 && host.chain_reads[1] == 1
           && host.bad_chains == 1,
           $sformatf("chained PRP lists, %0d and %0d chain pointers read, %0d bad", host.chain_reads[0],
                     host.chain_reads[1], host.bad_chains));

    // run completions stretched beyond the maximum payload size
    host.oversize_rate = 0.2;
    for (int i = 0; i < 6; i++) begin
      run_command(i % 2, key, 16'h1000 + key);
      key++;
    end
    host.oversize_rate = 0.0;
    report(host.errors == 0 && score.failed == 0 && oversize_seen == host.oversized && oversize_seen > 0,
           $sformatf("%0d completions of 132 bytes, each counted as injected", oversize_seen));

    // run random SGL commands
    host.sgl = 1;
    for (int i = 0; i < commands; i++) begin
      run_command(i % 2, key, 16'h1000 + key);
      key++;
    end
    report(host.errors == 0 && score.failed == 0, $sformatf("%0d SGL commands", commands));

    // run bad-pointer commands of both kinds
    host.bad_pointer_rate = 1.0;
    for (int i = 0; i < commands / 2; i++) begin
      host.sgl = i % 2;
      run_command(i % 2, key, 16'h1000 + key);
      key++;
    end
    host.bad_pointer_rate = 0.0;
    host.sgl = 0;
    report(host.errors == 0 && score.failed == 0, $sformatf("%0d bad-pointer commands", commands / 2));

    // run the self-referencing segment
    host.sgl = 1;
    host.sgl_cycle = 1;
    run_command(0, key, 16'h1000 + key);
    key++;
    host.sgl = 0;
    host.sgl_cycle = 0;
    report(host.errors == 0 && score.failed == 0, "cyclic SGL segment ends on the segment limit");

    // run SGL commands with a late last segment beyond the command's length
    host.sgl = 1;
    host.sgl_late_tail_ns = 1;
    for (int i = 0; i < commands / 2; i++) begin
      run_command(i % 2, key, 16'h1000 + key);
      key++;
    end
    host.sgl = 0;
    host.sgl_late_tail_ns = 0;
    report(host.errors == 0 && score.failed == 0, $sformatf("%0d SGL commands with a late last segment", commands / 2));

    // check the outcome of every command
    score.final_check();
    report(score.failed == 0, $sformatf("every command has one status and its whole stream (%0d checks)",
                                        score.passed));

    // plant bad reads and frames, each must be caught
    $display("planting bad inputs, the ERROR lines below are expected");
    host.build_command(0, key, 16'h7000, tlp, units, mask);
    score.add_command(key, 0, 16'h7000, key + 1, units, mask);
    address = {tlp[10], tlp[9]};

    host_errors = host.errors;
    score_failed = score.failed;
    make_read(0, (address & ~64'hFFF) + 4092, 8, 1, tlp);
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd crossing a 4 KB page");

    host_errors = host.errors;
    make_read(0, 64'h0000_7777_0000_0000, 64, 2, tlp);
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd of memory no command owns");

    host_errors = host.errors;
    make_read(1, address, 4, 3, tlp);
    host.handle_read(1, tlp);
    expect_failure(host_errors, score_failed, "MRd of the other port's command");

    host_errors = host.errors;
    make_read(0, address, 4, 4, tlp);
    tlp[1][31:16] = 16'h0300;
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd with a wrong requester ID");

    host_errors = host.errors;
    make_read(0, address, 8, 5, tlp);
    tlp[1][7:4] = 4'h0;
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd with a wrong last DW BE");

    host_errors = host.errors;
    make_read(0, address, 4, 6, tlp);
    tlp[0][14] = 1'b1;
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd with EP set");

    host_errors = host.errors;
    make_read(0, address, 4, 7, tlp);
    host.handle_read(0, tlp);
    make_read(0, address + 4, 4, 8'h27, tlp);
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd reusing an outstanding tag index");

    host_errors = host.errors;
    make_read(0, address & 64'hFFFF_FFFF, 4, 8, tlp);
    tlp[0][29] = 1'b1;
    tlp.push_back(tlp[2]);
    tlp[2] = 32'h0;
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "4 DW MRd for a 32-bit address");

    host_errors = host.errors;
    make_read(0, address, 4, 21, tlp);
    tlp[0][31:24] = {FMT_3DW_DATA, TYPE_COMPLETION};
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "completion TLP sent by the engine");

    host_errors = host.errors;
    make_read(0, address, 4, 22, tlp);
    tlp.push_back(32'h0);
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd with a DW too many");

    host_errors = host.errors;
    host.first_read_seen[0] = 0;
    host.first_read_seen[1] = 0;
    make_read(0, address, 4, 23, tlp);
    host.handle_read(0, tlp);
    host.expect_first_read_valid = 0;
    expect_failure(host_errors, score_failed, "first data read other than the directed one");

    host_errors = host.errors;
    make_read(0, address, 516, 9, tlp);
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd above MRRS");

    host_errors = host.errors;
    host.link_lost(0);
    do host.build_command(0, key + 30, 16'h7300, tlp, units, mask);
    while (units < 2 || tlp[9][11:0] < 8);
    address = {tlp[12], tlp[11]};
    address = {host.memory[(address >> 2) + 1].data, host.memory[address >> 2].data};
    make_read(0, address + tlp[9][11:0] - 8, 16, 10, tlp);
    host.handle_read(0, tlp);
    expect_failure(host_errors, score_failed, "MRd spanning two units");

    host_errors = host.errors;
    host.link_lost(0);
    host.prp_offset_random = 0;
    host.max_units = 1;
    for (int i = 0; i < 9; i++) begin
      host.build_command(0, key + 40 + i, 16'h7100 + i, tlp, units, mask);
      make_read(0, {tlp[10], tlp[9]}, 512, 12 + i, tlp);
      host.handle_read(0, tlp);
    end
    expect_failure(host_errors, score_failed, "nine 512-byte reads above the 352-beat credit budget");
    host.link_lost(0);

    host_errors = host.errors;
    for (int b = 0; b < 4096; b++) payload[b] = 8'(data_word(seed, key, b / 4) >> (8 * (b % 4)));
    payload[1234] ^= 8'h10;
    score.check_frame(0, 16'h7000, 0, units == 1, 1'b0, 1'b1, payload);
    expect_failure(host_errors, score_failed, "frame with one flipped bit");

    score_failed = score.failed;
    score.check_frame(0, 16'h7000, 3, 1'b0, 1'b0, 1'b1, payload);
    expect_failure(host_errors, score_failed, "frame out of unit order");

    score_failed = score.failed;
    score.check_frame(0, 16'h7123, 0, 1'b0, 1'b0, 1'b1, payload);
    expect_failure(host_errors, score_failed, "frame of an unknown CID");

    score_failed = score.failed;
    score.check_frame(0, 16'h7000, 0, 1'b0, 1'b0, 1'b0, payload);
    expect_failure(host_errors, score_failed, "frame with a bad CRC");

    score_failed = score.failed;
    score.add_command(key + 20, 0, 16'h7200, key + 21, 2, 64'h0);
    score.check_frame(0, 16'h7200, 0, 1'b0, 1'b1, 1'b1, payload);
    expect_failure(host_errors, score_failed, "abort frame before any unit");

    score_failed = score.failed;
    score.add_command(key + 21, 0, 16'h7201, key + 22, 1, 64'h0);
    score.add_injection(key + 21, SC_DATA_TRANSFER);
    status = '{{FMT_3DW_DATA, TYPE_MEMORY, 14'h0, 10'd4}, {REQUESTER_ID[0], 8'h00, 8'hFF},
               STATUS_ADDRESS[31:0], 32'h0, 32'h0, 32'h0, {4'h0, 3'h0, 8'h00, 1'b0, 16'h7201}};
    void'(score.check_status(0, status));
    expect_failure(host_errors, score_failed, "success status for a poisoned command");

    score_failed = score.failed;
    void'(score.check_status(0, status));
    expect_failure(host_errors, score_failed, "second status for one command");

    score_failed = score.failed;
    score.add_command(key + 22, 1, 16'h7202, key + 23, 1, 64'h0);
    status[1][31:16] = REQUESTER_ID[1];
    status[5] = 32'h0001_0000;
    status[6] = {4'h0, 3'h0, 8'h22, 1'b0, 16'h7202};
    void'(score.check_status(1, status));
    expect_failure(host_errors, score_failed, "SC 0x22 without a link loss or timeout");

    score_failed = score.failed;
    score.add_command(key + 23, 1, 16'h7203, key + 24, 1, 64'h0);
    score.link_lost(1, key + 24);
    status[6] = {4'h0, 3'h0, 8'h22, 1'b0, 16'h7203};
    void'(score.check_status(1, status));
    report(score.failed == score_failed, "SC 0x22 accepted for a command active at a link loss");

    score_failed = score.failed;
    status[5] = 32'h0000_0000;
    status[6] = {4'h0, 3'h0, 8'h00, 1'b0, 16'h7203};
    void'(score.check_status(1, status));
    expect_failure(host_errors, score_failed, "status entry with the wrong port number");

    score_failed = score.failed;
    score.final_check();
    expect_failure(host_errors, score_failed, "missing status and incomplete stream at the end");

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    $finish;
  end

endmodule
