// Stream and status scoreboard

`timescale 1ps/1ps

module scoreboard;
  import scoreboard_pkg::*;

  int unsigned seed = 1;

  // check counts
  int    passed = 0;
  int    failed = 0;
  string first_failure = "";

  // commands, by key
  int          port_of [int];
  int          cid_of [int];
  int          number_of [int];
  int          units_of [int];
  logic [63:0] injected [int];
  bit          tolerant [int];
  int          units_seen [int];
  bit          aborted [int];
  bit          has_status [int];
  bit          failed_by_bridge [int];
  int          status_code [int];
  int          key_of [int];

  // Bit Buckets, by key: doubleword ranges that reach the back end as zeros,
  // and the enable that the walk sampled, -1 until its command-started record
  int          zero_first [int][$];
  int          zero_words [int][$];
  int          bucket_descriptors [int];
  longint      bucket_bytes [int];
  int          enable_sampled [int];
  longint      walk_start_time [int];
  int          walk_restarts [int];

  // totals
  int          commands [2];
  int          statuses [2];
  int          bridge_failures [2];
  int          successes [2];
  int          failures [2];
  int          frames [2];
  int          aborts [2];
  longint      bytes_delivered [2];
  longint      first_frame_time = -1;
  longint      last_frame_time = 0;

  // Count one check
  function automatic void check(input bit ok, input string message);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed == 1) first_failure = message;
      $display("[%0t ps] scoreboard: ERROR %s", $time, message);
    end
  endfunction

  // Register a command and the status codes its shape calls for
  function automatic void add_command(input int key, input int port, input int cid, input int number,
                                      input int units, input logic [63:0] mask);
    port_of[key] = port;
    cid_of[key] = cid;
    number_of[key] = number;
    units_of[key] = units;
    injected[key] = mask;
    tolerant[key] = 0;
    units_seen[key] = 0;
    aborted[key] = 0;
    has_status[key] = 0;
    failed_by_bridge[key] = 0;
    key_of[port * 65536 + cid] = key;
    bucket_descriptors[key] = 0;
    bucket_bytes[key] = 0;
    enable_sampled[key] = -1;
    walk_start_time[key] = -1;
    commands[port]++;
  endfunction

  // Note a Bit Bucket range of a command's data
  function automatic void add_zero_range(input int key, input int first_word, input int words);
    zero_first[key].push_back(first_word);
    zero_words[key].push_back(words);
  endfunction

  // Note the Bit Bucket descriptors of a command, which need the enable
  function automatic void set_buckets(input int key, input int descriptors, input longint bytes);
    bucket_descriptors[key] = descriptors;
    bucket_bytes[key] = bytes;
  endfunction

  // Take the enable that a command's walk sampled, from its command-started record
  function automatic void walk_started(input int key, input bit enable, input int restarts);
    check(enable_sampled[key] < 0 || walk_restarts[key] != restarts,
          $sformatf("port %0d CID 0x%04h has a second command-started record", port_of[key], cid_of[key]));
    enable_sampled[key] = enable;
    walk_start_time[key] = $time;
    walk_restarts[key] = restarts;
  endfunction

  // Note an error injected into one of the command's reads
  function automatic void add_injection(input int key, input int code);
    if (injected.exists(key)) injected[key][code] = 1'b1;
  endfunction

  // Let every command sent before a link loss end with success or SC 0x22
  function automatic void link_lost(input int port, input int commands_sent);
    int count;
    count = 0;
    foreach (port_of[key])
      if (port_of[key] == port && number_of[key] <= commands_sent && !has_status[key]) begin
        tolerant[key] = 1'b1;
        count++;
      end
    $display("[%0t ps] scoreboard: port %0d link lost, %0d active commands may end with SC 0x22",
             $time, port, count);
  endfunction

  // Give the commands of a port that have ended, by status or by the bridge
  function automatic int ended(input int port);
    return statuses[port] + bridge_failures[port];
  endfunction

  // End a command that the bridge failed after an engine restart, and give its key or -1
  function automatic int bridge_failed(input int port, input int cid);
    int key;
    if (!key_of.exists(port * 65536 + cid)) begin
      check(0, $sformatf("port %0d: the bridge failed CID 0x%04h, which was never sent", port, cid));
      return -1;
    end
    key = key_of[port * 65536 + cid];
    check(!has_status[key] && !failed_by_bridge[key],
          $sformatf("port %0d CID 0x%04h failed by the bridge after it already ended", port, cid));
    if (has_status[key] || failed_by_bridge[key]) return -1;
    failed_by_bridge[key] = 1'b1;
    bridge_failures[port]++;
    return key;
  endfunction

  // Check one back-end frame against the command's data
  function automatic void check_frame(input int port, input int cid, input int unit, input bit last,
                                      input bit abort, input bit crc_ok, input logic [7:0] payload [4096]);
    int key;
    int mismatch;
    logic [31:0] word;
    logic [UNIT_WORDS-1:0] zero;
    string name;

    name = $sformatf("port %0d CID 0x%04h unit %0d", port, cid, unit);
    check(crc_ok, $sformatf("frame %s failed its CRC-32", name));
    if (!crc_ok) return;
    if (!key_of.exists(port * 65536 + cid)) begin
      check(0, $sformatf("frame %s belongs to no command", name));
      return;
    end
    key = key_of[port * 65536 + cid];

    // check an abort frame
    if (abort) begin
      aborts[port]++;
      check(!aborted[key] && units_seen[key] > 0 && unit == units_seen[key],
            $sformatf("abort frame %s after %0d units%s", name, units_seen[key],
                      optional_text(aborted[key], ", already aborted")));
      aborted[key] = 1'b1;
      return;
    end

    // check order, flags and every byte
    frames[port]++;
    check(!aborted[key] && unit == units_seen[key] && unit < units_of[key],
          $sformatf("frame %s out of order, expected unit %0d of %0d%s", name, units_seen[key],
                    units_of[key], optional_text(aborted[key], " after an abort")));
    check(last == (unit == units_of[key] - 1),
          $sformatf("frame %s last flag %0d in a command of %0d units", name, last, units_of[key]));
    mismatch = -1;
    zero = '0;
    if (zero_first.exists(key))
      foreach (zero_first[key][r]) begin
        int low;
        int high;
        low = zero_first[key][r] > unit * UNIT_WORDS ? zero_first[key][r] : unit * UNIT_WORDS;
        high = zero_first[key][r] + zero_words[key][r] < (unit + 1) * UNIT_WORDS ?
               zero_first[key][r] + zero_words[key][r] : (unit + 1) * UNIT_WORDS;
        for (int w = low; w < high; w++) zero[w % UNIT_WORDS] = 1'b1;
      end
    for (int b = 0; b < 4096 && mismatch < 0; b++) begin
      if (b % 4 == 0) word = zero[b / 4] ? 32'h0 : data_word(seed, key, unit * UNIT_WORDS + b / 4);
      if (payload[b] !== word[8 * (b % 4) +: 8]) mismatch = b;
    end
    check(mismatch < 0, $sformatf("frame %s byte %0d is 0x%02h, expected 0x%02h%s", name, mismatch,
                                  mismatch < 0 ? 8'h0 : payload[mismatch],
                                  mismatch < 0 ? 8'h0 : word[8 * (mismatch % 4) +: 8],
                                  optional_text(mismatch >= 0 && zero[mismatch / 4], " (Bit Bucket)")));
    units_seen[key]++;
    bytes_delivered[port] += UNIT_BYTES;
    if (first_frame_time < 0) first_frame_time = $time;
    last_frame_time = $time;
  endfunction

  // Check a status MWr and give the key of its command, or -1
  function automatic int check_status(input int port, input logic [31:0] tlp [$]);
    logic [31:0] header0;
    int cid;
    int code;
    int key;
    bit ok;

    header0 = tlp[0];
    check(tlp.size() == 7 && header0[31:29] == FMT_3DW_DATA && header0[28:24] == TYPE_MEMORY &&
          header0[23:10] == 0 && header0[9:0] == 4,
          $sformatf("port %0d status MWr header 0x%08h, %0d DW", port, header0, tlp.size()));
    if (tlp.size() != 7) return -1;
    check(tlp[1][31:16] == REQUESTER_ID[port] && tlp[1][7:0] == 8'hFF && tlp[2] == STATUS_ADDRESS[31:0],
          $sformatf("port %0d status MWr requester 0x%04h, BE 0x%02h, address 0x%08h", port,
                    tlp[1][31:16], tlp[1][7:0], tlp[2]));
    check(tlp[3] == 0 && tlp[4] == 0 && tlp[5] == {16'(port), 16'h0} && tlp[6][16] == 0 &&
          tlp[6][31:25] == 0,
          $sformatf("port %0d status entry %08h %08h %08h %08h has a bad fixed field", port,
                    tlp[3], tlp[4], tlp[5], tlp[6]));

    cid = tlp[6][15:0];
    code = tlp[6][24:17];
    if (!key_of.exists(port * 65536 + cid)) begin
      check(0, $sformatf("port %0d status for CID 0x%04h, which was never sent", port, cid));
      return -1;
    end
    key = key_of[port * 65536 + cid];
    check(!has_status[key], $sformatf("port %0d CID 0x%04h has a second status (SC %s)", port, cid,
                                      code_name(code)));
    check(!failed_by_bridge[key], $sformatf("port %0d CID 0x%04h has a status (SC %s) after the bridge failed it",
                                            port, cid, code_name(code)));
    if (has_status[key] || failed_by_bridge[key]) return -1;
    has_status[key] = 1'b1;
    status_code[key] = code;
    statuses[port]++;

    // compare with the status the command may end with
    if (bucket_descriptors[key] > 0 && (code == SC_SUCCESS || code == SC_SGL_TYPE))
      check(enable_sampled[key] >= 0, $sformatf("port %0d CID 0x%04h has Bit Buckets and ended with no command-started record",
                                                port, cid));
    if (code == SC_SUCCESS) ok = injected[key] == 0 && !bucket_refused(key);
    else ok = injected[key][code] || (tolerant[key] && code == SC_TRANSPORT) || (bucket_refused(key) && code == SC_SGL_TYPE);
    check(ok, $sformatf("port %0d CID 0x%04h ended with SC %s, expected %s", port, cid, code_name(code),
                        expected_text(key)));
    if (code == SC_SUCCESS) successes[port]++;
    else failures[port]++;
    return key;
  endfunction

  // Give whether a command's Bit Buckets are an unknown type, because its walk sampled the enable cleared
  function automatic bit bucket_refused(input int key);
    return bucket_descriptors[key] > 0 && enable_sampled[key] == 0;
  endfunction

  // Describe the status codes a command may end with
  function automatic string expected_text(input int key);
    string text;
    text = "";
    if (injected[key] == 0 && !bucket_refused(key)) text = "success";
    for (int code = 1; code < 64; code++)
      if (injected[key][code] || (tolerant[key] && code == SC_TRANSPORT) || (bucket_refused(key) && code == SC_SGL_TYPE))
        text = {text, optional_text(text != "", " or "), "SC ", code_name(code)};
    return text;
  endfunction

  // Check every command's outcome at the end of the run
  function automatic void final_check();
    foreach (port_of[key]) begin
      if (failed_by_bridge[key]) begin
        // An engine restart ended it, and the flash side discards what it sent.
        passed++;
      end else if (!has_status[key]) begin
        check(0, $sformatf("port %0d CID 0x%04h has no status, %0d of %0d units seen", port_of[key],
                           cid_of[key], units_seen[key], units_of[key]));
      end else if (status_code[key] == SC_SUCCESS) begin
        check(units_seen[key] == units_of[key] && !aborted[key],
              $sformatf("port %0d CID 0x%04h succeeded with %0d of %0d units%s", port_of[key],
                        cid_of[key], units_seen[key], units_of[key], optional_text(aborted[key], " and an abort")));
      end else begin
        check(units_seen[key] == 0 ? !aborted[key] : aborted[key],
              $sformatf("port %0d CID 0x%04h failed after %0d units without its abort frame",
                        port_of[key], cid_of[key], units_seen[key]));
      end
    end
  endfunction

endmodule
