// Bridge model loopback test
`timescale 1ps / 1ps

module bridge_loop_test;

  import link_crc::*;

  localparam logic [31:0] TRAINING = 32'h1111_1111;
  localparam logic [31:0] MARKER = 32'h7777_7777;
  localparam logic [31:0] IDLE = 32'hBCCC_CFFF;

  `include "unit_harness.svh"

  wire       bridge_clock;
  wire [7:0] bridge_data;
  logic      engine_clock = 1'b0;
  logic [1:0] engine_data = '0;

  bridge_model #(.PORT(0)) bridge (
    .link_clock(bridge_clock), .link_data(bridge_data),
    .engine_clock(engine_clock), .engine_data(engine_data)
  );

  // Reference receiver: sample each lane at its known skew plus half a bit,
  // and pair the lanes by the index of the forwarded clock edge. Verilator
  // can drop the first delayed update whose delay exceeds the time to the
  // next trigger, so a lane may miss a start-up sample.
  int         edge_index = 0;
  real        last_bridge_edge = 0.0;
  int         edge_at_time[longint];
  logic [7:0] bits_at[int];
  logic [7:0] seen_at[int];
  int         next_index = 0;

  always @(bridge_clock) begin
    edge_at_time[$time] = edge_index;
    edge_index = edge_index + 1;
    last_bridge_edge = $realtime;
  end

  /* verilator lint_off ZERODLY */
  for (genvar lane = 0; lane < 8; lane++) begin : sample
    logic lane_clock = 1'b0;
    always @(bridge_clock) lane_clock <= #(bridge.lane_skew_ps[lane] + 1000) bridge_clock;
    always @(lane_clock) begin
      longint launched;
      int     index;
      launched = longint'($time) - longint'(bridge.lane_skew_ps[lane]) - 1000;
      if (edge_at_time.exists(launched)) begin
        index = edge_at_time[launched];
        bits_at[index][lane] = bridge_data[lane];
        seen_at[index][lane] = 1'b1;
      end
    end
  end
  /* verilator lint_on ZERODLY */

  // Engine stand-in state
  bit          receiver_aligned = 1'b0;
  int          receiver_phase = 0;
  longint      bit_count = 0;
  logic [3:0]  nibbles[8];
  logic [31:0] earlier_candidate[4];
  bit          engine_up = 1'b0;
  bit          bridge_ready = 1'b0;
  bit          bridge_in_traffic = 1'b0;
  int          tlp_left = 0;
  logic [15:0] tlp_crc;
  logic [31:0] tlp[$];
  bit          counts_next = 1'b0;
  logic [15:0] counts_crc;
  int          committed = 0;
  int          freed = 0;
  int          bridge_status_count = -1;
  int          bridge_commands_sent = -1;
  int          received_commands[$];
  int          received_completions = 0;
  logic [31:0] completion_words[$];
  int          losses = 0;
  int          crc_errors = 0;
  int          token_errors = 0;
  int          clock_losses = 0;
  int          words_since_counts = 0;
  int          longest_counts_gap = 0;

  function automatic void engine_lose(input string reason);
    $display("%t engine stand-in: link lost, %s", $realtime, reason);
    losses = losses + 1;
    engine_up = 1'b0;
    receiver_aligned = 1'b0;
    bridge_ready = 1'b0;
    bridge_in_traffic = 1'b0;
    tlp_left = 0;
    counts_next = 1'b0;
    transmit_queue.delete();
    transmit_state = 0;
    position = 0;
  endfunction

  function automatic void take_tlp();
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (tlp[index]) crc = crc16_word(crc, tlp[index]);
    if (crc != tlp_crc) begin
      crc_errors = crc_errors + 1;
      engine_lose("TLP CRC");
      return;
    end
    if (tlp[0][31:24] == 8'h40 && tlp.size() == 19 && tlp[2] == 32'hFEE0_0000) begin
      received_commands.push_back(int'(tlp[3]));
      committed = committed + 1;
    end else if (tlp[0][31:24] == 8'h4A) begin
      received_completions = received_completions + 1;
      foreach (tlp[index]) completion_words.push_back(tlp[index]);
    end
  endfunction

  // Decode one doubleword from the bridge
  function automatic void take_word(input logic [31:0] word);
    if (!engine_up) begin
      if ((word & 32'hFFFF_F000) == 32'hBCCC_C000) bridge_ready = word[3:0] == 4'h3 || word[3:0] == 4'hF;
      if (bridge_ready && transmit_state == 0) begin
        engine_up = 1'b1;
        $display("%t engine stand-in: link up", $realtime);
      end
      return;
    end
    words_since_counts = words_since_counts + 1;
    if (counts_next) begin
      counts_next = 1'b0;
      if (crc16_word(16'hFFFF, word) != counts_crc) begin
        crc_errors = crc_errors + 1;
        engine_lose("flow-control CRC");
        return;
      end
      bridge_commands_sent = int'(word[31:16]);
      bridge_status_count = int'(word[15:0]);
      if (words_since_counts > longest_counts_gap && bridge_in_traffic) longest_counts_gap = words_since_counts;
      words_since_counts = 0;
    end else if (tlp_left > 0) begin
      tlp.push_back(word);
      tlp_left = tlp_left - 1;
      if (tlp_left == 0) take_tlp();
    end else if (word == TRAINING || word == MARKER) begin
      if (bridge_in_traffic) engine_lose("training after link up");
    end else if ((word & 32'hFFFF_F000) == 32'hBCCC_C000) begin
    end else if (word[31:24] == 8'hFB && word[23:16] >= 3 && word[23:16] <= 36) begin
      tlp_left = int'(word[23:16]);
      tlp_crc = word[15:0];
      tlp.delete();
      bridge_in_traffic = 1'b1;
    end else if (word[31:16] == 16'hFC01) begin
      counts_next = 1'b1;
      counts_crc = word[15:0];
      bridge_in_traffic = 1'b1;
    end else begin
      token_errors = token_errors + 1;
      engine_lose($sformatf("token error on %h", word));
    end
  endfunction

  // Assemble bit times into doublewords at the marker phase
  always begin
    #(500);
    while (seen_at.exists(next_index) && seen_at[next_index] == 8'hFF
           || seen_at.exists(next_index + 8) && seen_at[next_index + 8] == 8'hFF) begin
      logic [31:0] candidate;
      logic [7:0]  bits;
      bits = seen_at.exists(next_index) && seen_at[next_index] == 8'hFF ? bits_at[next_index] : 8'h00;
      if (seen_at.exists(next_index)) begin
        seen_at.delete(next_index);
        bits_at.delete(next_index);
      end
      next_index = next_index + 1;
      bit_count = bit_count + 1;
      for (int lane = 0; lane < 8; lane++) begin
        nibbles[lane] = {nibbles[lane][2:0], bits[lane]};
        candidate[4 * lane +: 4] = nibbles[lane];
      end
      if (!receiver_aligned) begin
        if (candidate == MARKER && earlier_candidate[int'(bit_count % 4)] == TRAINING) begin
          receiver_aligned = 1'b1;
          receiver_phase = int'(bit_count % 4);
        end
      end else if (int'(bit_count % 4) == receiver_phase) begin
        take_word(candidate);
      end
      earlier_candidate[int'(bit_count % 4)] = candidate;
    end
  end

  // Watch the forwarded clock
  always begin
    #(100000);
    if (engine_up && $realtime - last_bridge_edge > 1280000.0) begin
      clock_losses = clock_losses + 1;
      engine_lose("forwarded clock stopped");
    end
  end

  // Engine stand-in transmitter
  int          transmit_state = 0;
  int          closing = 0;
  int          position = 0;
  logic [31:0] transmit_queue[$];
  int          sent_committed = -1;
  int          sent_freed = -1;
  bit          corrupt_outbound = 1'b0;

  function automatic void queue_counts();
    logic [31:0] counts;
    counts = {committed[15:0], freed[15:0]};
    transmit_queue.push_back({8'hFC, 8'h01, crc16_word(16'hFFFF, counts)});
    transmit_queue.push_back(counts);
    sent_committed = committed;
    sent_freed = freed;
  endfunction

  task automatic send_outbound(input logic [31:0] words[$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (words[index]) crc = crc16_word(crc, words[index]);
    if (corrupt_outbound) crc = ~crc;
    wait (engine_up && transmit_state == 2);
    transmit_queue.push_back({8'hFB, 8'(words.size()), crc});
    foreach (words[index]) transmit_queue.push_back(words[index]);
  endtask

  function automatic logic [31:0] next_word();
    logic [31:0] word;
    logic [3:0]  state;
    if (transmit_queue.size() > 0) return transmit_queue.pop_front();
    if (transmit_state < 2) begin
      state = engine_up ? 4'hF : receiver_aligned ? 4'h3 : 4'h0;
      word = position < 6 ? TRAINING : position == 6 ? MARKER : {20'hBCCCC, {3{state}}};
      if (position == 7 && engine_up) begin
        if (transmit_state == 0) begin
          transmit_state = 1;
          closing = 0;
        end else if (++closing == 2) begin
          transmit_state = 2;
          queue_counts();
        end
      end
      position = (position + 1) % 8;
      return word;
    end
    if (committed != sent_committed || freed != sent_freed) begin
      queue_counts();
      return transmit_queue.pop_front();
    end
    return IDLE;
  endfunction

  initial begin
    logic [31:0] word;
    #(3000);
    forever begin
      word = next_word();
      for (int byte_index = 3; byte_index >= 0; byte_index--) begin
        for (int slot = 0; slot < 4; slot++) begin
          engine_clock = ~engine_clock;
          engine_data[0] = word[8 * byte_index + 3 - slot];
          engine_data[1] = word[8 * byte_index + 7 - slot];
          #(2000);
        end
      end
    end
  end

  // Build test TLPs
  function automatic void make_command(input int number, output logic [31:0] words[$]);
    words = {32'h4000_0010, 32'h0100_0000, 32'hFEE0_0000};
    words.push_back(number);
    for (int index = 1; index < 16; index++) words.push_back(32'hC0DE_0000 + 16 * number + index);
  endfunction

  function automatic void make_completion(input int tag, input int length, output logic [31:0] words[$]);
    words = {32'h4A00_0000 | length, 32'h0000_0000 | 4 * length, 32'h0100_0000 | (tag << 8)};
    for (int index = 0; index < length; index++) words.push_back($urandom);
  endfunction

  function automatic bit commands_in_order(input int first, input int last);
    if (received_commands.size() != last - first + 1) return 1'b0;
    foreach (received_commands[index]) if (received_commands[index] != first + index) return 1'b0;
    return 1'b1;
  endfunction

  logic [31:0] words[$];
  logic [31:0] expected_completions[$];
  logic [31:0] outbound[$][$];
  bit          same;
  int          count;
  int          losses_before;

  // Fail a run that stops making progress
  initial begin
    #(400000000);
    abandon_test("FAIL bridge_loop_test timed out at 400 us");
  end

  initial begin
    $display("bridge_loop_test: CRC check values");
    check(crc16_word(16'hFFFF, 32'h0000_0000) == 16'h84C0, "CRC-16 of doubleword 0 is 84C0");
    begin
      logic [15:0] crc;
      string text;
      text = "123456789";
      crc = 16'hFFFF;
      for (int index = 0; index < text.len(); index++) crc = crc16_byte(crc, text[index]);
      check(crc == 16'h29B1, $sformatf("CRC-16 of 123456789 is %h, 29B1 expected", crc));
    end
    check(crc32_symbol(32'hFFFF_FFFF, 44'h000_0000_0000) == 32'h620F_CF1C, "CRC-32 of symbol 0 is 620FCF1C");
    check(crc32_symbol(32'hFFFF_FFFF, 44'h123_4567_89AB) == 32'h9852_1C77, "CRC-32 of symbol 123456789AB is 98521C77");
    check(crc8_count(16'h0010) == 8'h70, "CRC-8 of count 0010 is 70");

    bridge.lane_skew_ps[0] = 0;
    bridge.lane_skew_ps[1] = 1700;
    bridge.lane_skew_ps[2] = 400;
    bridge.lane_skew_ps[3] = 1999;
    bridge.lane_skew_ps[4] = 900;
    bridge.lane_skew_ps[5] = 1200;
    bridge.lane_skew_ps[6] = 60;
    bridge.lane_skew_ps[7] = 1500;

    $display("bridge_loop_test: training and the 32-slot rule");
    for (int number = 1; number <= 40; number++) begin
      make_command(number, words);
      bridge.send_command(words);
    end
    #(40000000);
    check(bridge.link_up && engine_up, $sformatf("both sides up within 40 us (bridge %0d, engine %0d)", bridge.link_up, engine_up));
    check(commands_in_order(1, 32), $sformatf("exactly commands 1 to 32 arrive before any slot is freed, %0d arrived", received_commands.size()));
    freed = 8;
    #(10000000);
    check(commands_in_order(1, 40), $sformatf("commands 33 to 40 follow 8 freed slots, %0d arrived", received_commands.size()));
    check(bridge.commands_sent == 40 && bridge.commands_committed == 40 && bridge.slots_freed == 8,
          $sformatf("bridge counts sent %0d committed %0d freed %0d", bridge.commands_sent, bridge.commands_committed, bridge.slots_freed));
    check(bridge_commands_sent == 40, $sformatf("bridge flow-control word carries 40 commands sent, %0d seen", bridge_commands_sent));

    $display("bridge_loop_test: completions and outbound TLPs");
    for (int tag = 0; tag < 6; tag++) begin
      make_completion(tag, tag == 5 ? 33 : 4 + 5 * tag, words);
      foreach (words[index]) expected_completions.push_back(words[index]);
      bridge.send_completion(words);
    end
    #(10000000);
    check(received_completions == 6 && completion_words == expected_completions,
          $sformatf("six completions arrive intact, %0d arrived", received_completions));

    outbound = '{'{32'h0000_0080, 32'h0100_0A0F, 32'h1234_5000},
                 '{32'h2000_0080, 32'h0100_0B0F, 32'h0000_0001, 32'h1234_5000},
                 '{32'h4000_0004, 32'h0100_000F, 32'hFEE0_1000, 32'h0, 32'h0, 32'h0, 32'h0000_0005},
                 '{32'h0000_0001, 32'h0100_0C00, 32'h0000_0F00},
                 '{32'h4000_0004, 32'h0100_000F, 32'hFEE0_1000, 32'h0, 32'h0, 32'h0, 32'h0002_0006}};
    foreach (outbound[index]) send_outbound(outbound[index]);
    #(10000000);
    same = 1'b1;
    count = 0;
    while (bridge.receive_tlp(words)) begin
      if (count >= outbound.size() || words != outbound[count]) same = 1'b0;
      count = count + 1;
    end
    check(same && count == 5, $sformatf("five outbound TLPs received in order, %0d popped", count));
    check(bridge.status_received == 2 && bridge_status_count == 2,
          $sformatf("status entries counted on receipt, bridge %0d, flow-control word %0d", bridge.status_received, bridge_status_count));
    check(longest_counts_gap > 0 && longest_counts_gap <= 1024,
          $sformatf("flow-control words at most 1024 words apart, longest gap %0d", longest_counts_gap));
    check(bridge.errors == 0, $sformatf("no bridge errors in normal traffic, %0d", bridge.errors));

    $display("bridge_loop_test: corrupted CRC and resend");
    losses_before = bridge.link_losses;
    bridge.link_loss(1, 0);
    freed = 40;
    for (int number = 41; number <= 45; number++) begin
      make_command(number, words);
      bridge.send_command(words);
    end
    #(60000000);
    check(crc_errors == 1, $sformatf("engine stand-in sees one CRC error, %0d", crc_errors));
    check(bridge.link_losses == losses_before + 1 && bridge.link_up && engine_up,
          $sformatf("bridge relinks after the engine retrains, losses %0d", bridge.link_losses - losses_before));
    check(commands_in_order(1, 45) && bridge.commands_resent >= 1,
          $sformatf("commands above the committed count are resent in order, %0d received, %0d resent",
                    received_commands.size(), bridge.commands_resent));

    $display("bridge_loop_test: bad token");
    losses_before = bridge.link_losses;
    bridge.link_loss(2, 0);
    #(60000000);
    check(token_errors == 1 && bridge.link_losses == losses_before + 1 && bridge.link_up && engine_up,
          $sformatf("bad token relinks, token errors %0d", token_errors));

    $display("bridge_loop_test: forwarded clock stop");
    losses_before = bridge.link_losses;
    bridge.link_loss(0, 3000);
    #(100000);
    count = bridge.completions_discarded;
    make_completion(1, 4, words);
    bridge.send_completion(words);
    check(bridge.completions_discarded == count + 1, "completion queued while the link is down is discarded");
    #(60000000);
    check(clock_losses == 1 && bridge.link_up && engine_up && bridge.link_losses == losses_before + 1,
          $sformatf("clock stop detected and relinked, clock losses %0d", clock_losses));
    check(bridge.errors == 0, $sformatf("no bridge errors after three injected losses, %0d", bridge.errors));

    $display("bridge_loop_test: bad outbound CRC without a retrain");
    corrupt_outbound = 1'b1;
    send_outbound(outbound[0]);
    #(5000000);
    check(bridge.errors == 1, $sformatf("bridge reports the bad outbound CRC as an error, %0d", bridge.errors));

    finish_test();
  end

endmodule
