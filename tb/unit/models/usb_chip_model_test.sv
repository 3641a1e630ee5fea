// USB chip model self-test
`timescale 1ps / 1ps

// Bridge stand-in with registered pins, and a fault switch per protocol rule
module usb_bridge_standin (
  input  logic       usb_clock,
  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output wire        usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       drive,
  input  int         fault
);

  typedef enum int { RECEIVE, TURN_TO_SEND, SEND, TURN_TO_RECEIVE } state_t;

  localparam int NO_FAULT = 0, RD_WITHOUT_OE = 1, WR_WITH_OE = 2, WR_WITHOUT_TXE = 3, NO_TURNAROUND = 4,
                 LATE_RD = 5, EXTRA_BYTE = 6, WRONG_CODE = 7, NO_RESPONSE = 8, RD_WITHOUT_RXF = 9,
                 WRITE_NO_ANSWER = 10, NO_ANSWER_DATA = 11;

  state_t      state = RECEIVE;
  logic        read_strobe = 1'b1;
  logic        late_read_strobe = 1'b1;
  logic [7:0]  request[7];
  int          received = 0;
  logic [7:0]  response[$];
  int          sent = 0;
  logic [7:0]  value = '0;
  logic [31:0] registers[16];

  // The late fault moves RD# to 12 ns after the edge
  always @(read_strobe) late_read_strobe <= #12000 read_strobe;
  assign usb_rd_n = fault == LATE_RD ? late_read_strobe : read_strobe;

  initial begin
    usb_wr_n = 1'b1;
    usb_oe_n = 1'b1;
    drive = 1'b0;
    foreach (registers[i]) registers[i] = 32'h100 * i;
  end

  assign usb_data = drive ? value : 8'hzz;

  function automatic int request_length(input logic [7:0] code);
    case (code)
      8'h01: return 7;
      8'h02: return 3;
      8'h03: return 6;
      default: return 1;
    endcase
  endfunction

  // Response bytes of a complete request
  function automatic void answer();
    int first;
    int count;
    response.delete();
    case (request[0])
      8'h01: begin
        response.push_back(fault == WRONG_CODE ? 8'h80 : 8'h81);
        response.push_back(fault == WRITE_NO_ANSWER ? 8'h03 : 8'h00);
        registers[request[2][5:2]] = {request[3], request[4], request[5], request[6]};
      end
      // LANE_RESULT never answers here
      8'h02: begin
        response.push_back(8'h82);
        if ({request[1], request[2]} == 16'h00AC) begin
          response.push_back(8'h03);
          for (int b = 3; b >= 0; b--) response.push_back(fault == NO_ANSWER_DATA ? 8'h5A : 8'h00);
        end else begin
          response.push_back(8'h00);
          for (int b = 3; b >= 0; b--) response.push_back(registers[request[2][5:2]][8 * b +: 8]);
        end
      end
      8'h03: begin
        first = {request[1], request[2], request[3]};
        count = {request[4], request[5]};
        response.push_back(8'h83);
        response.push_back(8'h00);
        for (int r = 0; r < count; r++)
          for (int b = 0; b < 16; b++) response.push_back(8'(first + r) ^ 8'(b * 17));
      end
      default: response.push_back(8'hEE);
    endcase
    if (fault == EXTRA_BYTE) response.push_back(8'h55);
    if (fault == NO_RESPONSE) response.delete();
  endfunction

  always @(posedge usb_clock) begin
    case (state)
      // Take request bytes with OE# low a clock ahead of RD#
      RECEIVE: begin
        usb_oe_n <= 1'b0;
        if (!read_strobe && !usb_rxf_n) begin
          request[received] = usb_data;
          received = received + 1;
        end
        if (received > 0 && received == request_length(request[0])) begin
          received = 0;
          answer();
          read_strobe <= 1'b1;
          if (response.size() > 0) begin
            state = TURN_TO_SEND;
            usb_oe_n <= fault == WR_WITH_OE ? 1'b0 : 1'b1;
            if (fault == NO_TURNAROUND) begin
              state = SEND;
              drive <= 1'b1;
              value <= response[0];
              sent = 0;
            end
          end
        end else if (fault == RD_WITHOUT_OE) begin
          read_strobe <= usb_rxf_n;
        end else if (fault == RD_WITHOUT_RXF) begin
          read_strobe <= usb_oe_n;
        end else begin
          read_strobe <= usb_rxf_n || usb_oe_n;
        end
      end

      // One idle clock, then drive the first byte
      TURN_TO_SEND: begin
        state = SEND;
        drive <= 1'b1;
        value <= response[0];
        sent = 0;
      end

      // A byte moves at each edge with WR# and TXE# low
      SEND: begin
        if (!usb_wr_n && !usb_txe_n) sent = sent + 1;
        if (sent == response.size()) begin
          usb_wr_n <= 1'b1;
          drive <= 1'b0;
          state = TURN_TO_RECEIVE;
        end else begin
          value <= response[sent];
          usb_wr_n <= fault == WR_WITHOUT_TXE ? 1'b0 : usb_txe_n;
        end
      end

      TURN_TO_RECEIVE: state = RECEIVE;
      default: state = RECEIVE;
    endcase
  end

endmodule

module usb_chip_model_test;

  wire  [7:0] usb_data;
  wire        usb_clock, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, drive;
  int         fault = 0;
  int         passed = 0;
  int         failed = 0;

  usb_chip_model #(.RECEIVE_BUFFER_BYTES(64), .CLOCK_JITTER_PS(300)) chip (
    .usb_clock, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .engine_drive(drive)
  );

  usb_bridge_standin bridge (
    .usb_clock, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .drive, .fault
  );

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  // Expected record of the stand-in's readout
  function automatic logic [127:0] standin_record(input int index);
    logic [127:0] record;
    for (int b = 0; b < 16; b++) record[8 * b +: 8] = 8'(index) ^ 8'(b * 17);
    return record;
  endfunction

  // Run one request against a planted fault and expect its rule
  task automatic planted(input int number, input string rule);
    logic [7:0] status;
    logic [31:0] data;
    logic [127:0] records[];
    bit answered;
    chip.restart();
    fault = number;
    chip.response_timeout_ps = 50_000_000;
    case (number)
      bridge.WR_WITHOUT_TXE: begin
        chip.pause_reading(2_000_000);
        chip.trace_readout(24'h10, 8, records, status);
      end
      bridge.NO_RESPONSE: chip.register_read(16'h0008, data, status);
      bridge.NO_ANSWER_DATA: chip.register_read(16'h00AC, data, status);
      default: chip.register_write(16'h0004, 32'h1234_5678, status);
    endcase
    #(1_000_000);
    check(chip.broke(rule), $sformatf("planted fault %0d caught as %s (first: %s)", number, rule, chip.first_error));
    fault = 0;
    chip.purge();
    #(1_000_000);
  endtask

  initial begin
    logic [7:0] status;
    logic [7:0] read_status;
    logic [31:0] data;
    logic [127:0] records[];
    bit ok;
    bit answered;
    $display("usb chip model self-test");
    #(2_000_000);

    // Register write and read back
    chip.register_write(16'h0010, 32'hCAFE_F00D, status);
    check(status == 8'h00, "register write answered with status 0");
    chip.register_read(16'h0010, data, status);
    check(status == 8'h00 && data == 32'hCAFE_F00D, $sformatf("register read returns 0x%08h", data));

    // Readout of 40 records through a 64-byte chip buffer, paused midway
    fork
      chip.trace_readout(24'h000100, 40, records, status);
      begin
        #(8_000_000);
        chip.pause_reading(5_000_000);
      end
    join
    ok = status == 8'h00 && records.size() == 40;
    foreach (records[i]) if (records[i] !== standin_record(256 + i)) ok = 1'b0;
    check(ok, $sformatf("paused readout returns 40 records in order (%0d write stalls)", chip.write_stalls));

    // A register read sent behind a readout is answered after it
    fork
      chip.trace_readout(24'h000020, 4, records, status);
      begin
        #(100_000);
        chip.register_read(16'h0014, data, read_status);
      end
    join
    check(status == 8'h00 && records.size() == 4 && read_status == 8'h00 && data == 32'h500,
          "register read behind a readout answered in order");

    // A diagnostic read that its receive domain did not answer
    chip.register_read(16'h00AC, data, status);
    check(status == 8'h03 && data == 32'h0, $sformatf("LANE_RESULT read answered status 0x%02h with 0x%08h", status, data));

    // Unknown request
    chip.unknown_request(8'h7A, answered);
    check(answered, "unknown request answered with 0xEE");
    check(chip.errors == 0, $sformatf("no violation in legal traffic (%s)", chip.first_error));
    $display("%s", chip.summary());

    // Each checker fails once on a bad input
    planted(bridge.RD_WITHOUT_OE, "RD# without OE#");
    planted(bridge.WR_WITH_OE, "bus contention");
    planted(bridge.WR_WITHOUT_TXE, "WR# while TXE# high");
    planted(bridge.NO_TURNAROUND, "bus turnaround");
    planted(bridge.LATE_RD, "input setup");
    planted(bridge.EXTRA_BYTE, "unexpected byte");
    planted(bridge.WRONG_CODE, "unexpected byte");
    planted(bridge.NO_RESPONSE, "no response");
    planted(bridge.RD_WITHOUT_RXF, "RD# while RXF# high");
    planted(bridge.WRITE_NO_ANSWER, "status 0x03 outside a diagnostic read");
    planted(bridge.NO_ANSWER_DATA, "read data with an error status");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
