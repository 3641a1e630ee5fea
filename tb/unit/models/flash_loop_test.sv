// Flash model loopback test
`timescale 1ps / 1ps

module flash_loop_test;

  import link_crc::*;

  localparam logic [43:0] TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] MARKER = 44'h777_7777_7777;
  localparam logic [43:0] IDLE = 44'hBCC_CCCC_CCCC;

  `include "unit_harness.svh"

  logic        link_clock = 1'b0;
  logic [10:0] link_data = '0;
  wire         credit_clock, credit_data;

  flash_model flash (
    .link_clock(link_clock), .link_data(link_data),
    .credit_clock(credit_clock), .credit_data(credit_data)
  );

  // Reference credit receiver
  logic [31:0] credit_shift = '0;
  int          good_messages = 0;
  int          last_count = -1;
  real         last_good = 0.0;

  always @(credit_clock) begin
    #(1000);
    credit_shift = {credit_shift[30:0], credit_data};
    if (credit_shift[31:24] == 8'hB5 && crc8_count(credit_shift[23:8]) == credit_shift[7:0]) begin
      good_messages = good_messages + 1;
      last_count = int'(credit_shift[23:8]);
      last_good = $realtime;
    end
  end

  // Reference back-end transmitter
  logic [43:0] symbols[$];
  bit          training = 1'b1;
  int          block_position = 0;

  initial begin
    logic [43:0] symbol;
    #(2000);
    forever begin
      if (symbols.size() > 0) symbol = symbols.pop_front();
      else if (training) begin
        symbol = block_position == 6 ? MARKER : TRAINING;
        block_position = (block_position + 1) % 7;
      end else symbol = IDLE;
      for (int slot = 0; slot < 4; slot++) begin
        link_clock = ~link_clock;
        for (int lane = 0; lane < 11; lane++) link_data[lane] = symbol[4 * lane + 3 - slot];
        #(2000);
      end
    end
  end

  logic [7:0] sent_payload[4096];

  task automatic send_frame(input bit abort, input bit port, input int cid, input int unit, input bit last,
                            input bit corrupt);
    logic [43:0]    header;
    logic [31:0]    crc;
    logic [32779:0] vector;
    header = {port, 3'b000, cid[15:0], unit[7:0], last, 15'h0000};
    symbols.push_back({8'hFB, abort ? 4'h2 : 4'h1, 32'h0});
    symbols.push_back(header);
    crc = crc32_symbol(32'hFFFF_FFFF, header);
    if (!abort) begin
      for (int index = 32768; index < 32780; index++) vector[index] = 1'b0;
      for (int index = 0; index < 4096; index++) begin
        sent_payload[index] = 8'($urandom);
        vector[8 * index +: 8] = sent_payload[index];
      end
      for (int symbol_index = 0; symbol_index < 745; symbol_index++) begin
        symbols.push_back(vector[44 * symbol_index +: 44]);
        crc = crc32_symbol(crc, vector[44 * symbol_index +: 44]);
      end
    end
    symbols.push_back({12'h000, corrupt ? ~crc : crc});
  endtask

  // Fail a run that stops making progress
  initial begin
    #(600000000);
    abandon_test("FAIL flash_loop_test timed out at 600 us");
  end

  int         port, cid, unit;
  bit         last, abort, crc_ok;
  logic [7:0] payload[4096];
  bit         got;
  int         count;

  initial begin
    $display("flash_loop_test: training and credit lane");
    flash.free_delay_ns = 2000;
    #(10000000);
    check(flash.aligned, "flash receiver aligns on the training blocks");
    check(good_messages >= 4 && last_count == 16, $sformatf("credit messages carry the 16 initial buffers, %0d good, count %0d", good_messages, last_count));
    training = 1'b0;

    $display("flash_loop_test: data, abort and corrupted frames");
    send_frame(1'b0, 1'b1, 'h1234, 0, 1'b0, 1'b0);
    #(20000000);
    got = flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload);
    check(got && port == 1 && cid == 'h1234 && unit == 0 && !last && !abort && crc_ok,
          $sformatf("data frame header decoded, port %0d CID %h unit %0d crc %0d", port, cid, unit, crc_ok));
    check(got && payload == sent_payload, "data frame payload matches byte for byte");
    send_frame(1'b1, 1'b0, 'h42, 3, 1'b0, 1'b0);
    send_frame(1'b0, 1'b0, 'h43, 7, 1'b1, 1'b1);
    #(20000000);
    got = flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload);
    check(got && abort && crc_ok && cid == 'h42 && unit == 3, "abort frame decoded with its unit count");
    got = flash.receive_frame(port, cid, unit, last, abort, crc_ok, payload);
    check(got && !abort && !crc_ok && last && unit == 7, "corrupted frame is flagged by its CRC-32");
    check(flash.frames_ok == 1 && flash.aborts == 1 && flash.frames_bad_crc == 1,
          $sformatf("counts ok %0d aborts %0d bad %0d", flash.frames_ok, flash.aborts, flash.frames_bad_crc));
    #(10000000);
    check(last_count == 18 && flash.all_buffers_free(), $sformatf("two data frames freed, count %0d", last_count));

    $display("flash_loop_test: withheld credit and lane loss");
    flash.withhold = 1'b1;
    send_frame(1'b0, 1'b0, 'h50, 0, 1'b1, 1'b0);
    #(20000000);
    check(last_count == 18 && !flash.all_buffers_free(), $sformatf("withheld buffer is not freed, count %0d", last_count));
    flash.withhold = 1'b0;
    #(10000000);
    check(last_count == 19 && flash.all_buffers_free(), $sformatf("buffer freed after withholding ends, count %0d", last_count));
    count = good_messages;
    flash.credit_lane_loss(5000);
    #(1000000);
    count = good_messages;
    #(3000000);
    check(good_messages == count, $sformatf("no credit message during lane loss, %0d seen", good_messages - count));
    #(3000000);
    check(good_messages > count, "credit messages resume after lane loss");
    check(flash.errors == 0, $sformatf("no flash errors so far, %0d", flash.errors));

    $display("flash_loop_test: frame beyond the credit");
    flash.withhold = 1'b1;
    for (int frame = 0; frame < 17; frame++) send_frame(1'b0, 1'b0, 'h60, frame, frame == 16, 1'b0);
    #(120000000);
    check(flash.errors == 1, $sformatf("frame sent without credit is reported, %0d errors", flash.errors));

    finish_test();
  end

endmodule
