// Register bus diagnostic read unit test
`timescale 1ps / 1ps

module diag_read_tb;

  import engine_pkg::*;

  `include "unit_harness.svh"

  localparam logic [15:0] OFFSET_ID              = 16'h000;
  localparam logic [15:0] OFFSET_DIAG_SELECT     = 16'h0A8;
  localparam logic [15:0] OFFSET_LANE_RESULT     = 16'h0AC;
  localparam logic [15:0] OFFSET_TRAINING_STATUS = 16'h0B0;
  localparam logic [15:0] OFFSET_DIAG_READS      = 16'h0D4;
  localparam int TIMEOUT_CLOCKS = 32;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #10000 core_clk = ~core_clk;

  logic        access_valid = 1'b0;
  logic        access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_write_data = '0;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;
  logic [2:0]       diag_request_load;
  logic [7:0]       diag_request;
  logic [2:0]       diag_request_busy;
  logic [2:0]       diag_answer_valid;
  logic [2:0][35:0] diag_answer;
  logic [2:0][35:0] model_answer;
  logic [2:0]       model_answer_valid;
  engine_status_t    engine_status = '0;
  link_diagnostics_t link_diagnostics = '0;

  // an answer planted by the testbench on one receiver, in place of the model's
  logic [2:0]  planted_valid = '0;
  logic [35:0] planted_answer = '0;

  // the USB reset seen in the core, as the bridge's cancel gives it
  logic access_cancel = 1'b0;

  register_bus registers (
    .core_clk, .core_reset, .access_valid, .access_write, .access_address, .access_write_data, .access_done,
    .access_error, .access_read_data, .access_cancel, .engine_config(), .engine_status,
    .trace_write_pointer('0), .trace_wraps('0), .trace_records('0), .trace_dropped('0), .sdram_initialised(1'b1),
    .sdram_refreshes('0), .trace_enable(), .trace_clear(),
    .diag_request_load, .diag_request, .diag_request_busy, .diag_answer_valid, .diag_answer, .link_diagnostics
  );

  for (genvar receiver = 0; receiver < 3; receiver++) begin : receivers
    diag_receiver_model #(.ID(receiver)) model (
      .clock(core_clk), .load(diag_request_load[receiver]), .request(diag_request),
      .busy(diag_request_busy[receiver]), .answer_valid(model_answer_valid[receiver]),
      .answer(model_answer[receiver])
    );
    assign diag_answer_valid[receiver] = planted_valid[receiver] | model_answer_valid[receiver];
    assign diag_answer[receiver] = planted_valid[receiver] ? planted_answer : model_answer[receiver];
  end

  function automatic int loads_of(input int receiver);
    case (receiver)
      0: return receivers[0].model.requests;
      1: return receivers[1].model.requests;
      default: return receivers[2].model.requests;
    endcase
  endfunction

  function automatic logic [7:0] request_of(input int receiver);
    case (receiver)
      0: return receivers[0].model.last_request;
      1: return receivers[1].model.last_request;
      default: return receivers[2].model.last_request;
    endcase
  endfunction

  function automatic logic [31:0] value_of(input int receiver, input bit training, input int lane);
    return 32'hC000_0000 | 32'(receiver) << 24 | 32'(training) << 8 | 32'(lane);
  endfunction

  // One access: present it for one clock and count the clocks to its done
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output int clocks);
    @(negedge core_clk);
    access_valid = 1'b1;
    access_write = write;
    access_address = address;
    access_write_data = data;
    @(negedge core_clk);
    access_valid = 1'b0;
    clocks = 1;
    while (!access_done && clocks < 200) begin
      @(negedge core_clk);
      clocks++;
    end
    read_data = access_read_data;
    error = access_error;
  endtask

  // Present a read for one clock without waiting for it
  task automatic start_read(input logic [15:0] address);
    @(negedge core_clk);
    access_valid = 1'b1;
    access_write = 1'b0;
    access_address = address;
    @(negedge core_clk);
    access_valid = 1'b0;
  endtask

  // Hold the cancel for some clocks, then count the accesses done over the next ones
  task automatic cancel_and_watch(input int cancel_clocks, input int watch_clocks, output int done_seen);
    access_cancel = 1'b1;
    done_seen = 0;
    repeat (cancel_clocks) begin
      @(negedge core_clk);
      if (access_done) done_seen++;
    end
    access_cancel = 1'b0;
    repeat (watch_clocks) begin
      @(negedge core_clk);
      if (access_done) done_seen++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int clocks;
    access(1, address, data, read_data, error, clocks);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int clocks;
    access(0, address, 0, data, error, clocks);
  endtask

  task automatic select(input int receiver, input int lane);
    write_register(OFFSET_DIAG_SELECT, 32'(receiver) | 32'(lane) << 4);
  endtask

  task automatic set_model(input int receiver, input int busy_clocks, input int answer_clocks, input bit mute);
    case (receiver)
      0: begin
        receivers[0].model.busy_clocks = busy_clocks;
        receivers[0].model.answer_clocks = answer_clocks;
        receivers[0].model.mute = mute;
      end
      1: begin
        receivers[1].model.busy_clocks = busy_clocks;
        receivers[1].model.answer_clocks = answer_clocks;
        receivers[1].model.mute = mute;
      end
      default: begin
        receivers[2].model.busy_clocks = busy_clocks;
        receivers[2].model.answer_clocks = answer_clocks;
        receivers[2].model.mute = mute;
      end
    endcase
  endtask

  logic [31:0] data;
  logic [31:0] reads_before;
  logic [31:0] reads_after;
  bit          error;
  int          clocks;
  int          loads_before;
  int          wrong;

  initial begin
    repeat (4) @(negedge core_clk);
    core_reset = 1'b0;

    // access in the first clock after the reset
    read_register(OFFSET_DIAG_READS, data);
    check(data == 0, $sformatf("DIAG_READS reads 0x%08h in the first clock after the reset", data));

    // a read of each receiver, register and lane takes its own answer
    wrong = 0;
    for (int receiver = 0; receiver < 3; receiver++)
      for (int lane = 0; lane < (receiver == 2 ? 1 : 8); lane++)
        for (int training = 0; training < 2; training++) begin
          select(receiver, lane);
          loads_before = loads_of(receiver);
          access(0, training ? OFFSET_TRAINING_STATUS : OFFSET_LANE_RESULT, 0, data, error, clocks);
          read_register(OFFSET_DIAG_READS, reads_after);
          if (data != value_of(receiver, training, lane) || error || clocks > TIMEOUT_CLOCKS ||
              loads_of(receiver) != loads_before + 1 ||
              request_of(receiver) != {reads_after[3:0], 1'(training), 3'(lane)}) begin
            wrong++;
            $display("receiver %0d lane %0d register %0d: 0x%08h, error %0d, %0d clocks, request 0x%02h, number %0d",
                     receiver, lane, training, data, error, clocks, request_of(receiver), reads_after[3:0]);
          end
        end
    check(wrong == 0, $sformatf("every receiver, lane and register answered with its own value and read number (%0d wrong)",
                                wrong));

    // the read number moves by one per request and wraps at 16
    read_register(OFFSET_DIAG_READS, reads_before);
    check(reads_before[3:0] == 4'(17 * 2 + 0), $sformatf("DIAG_READS read number %0d after 34 requests",
                                                       reads_before[3:0]));

    // other accesses answer in the next clock and launch nothing
    loads_before = loads_of(0) + loads_of(1) + loads_of(2);
    access(0, OFFSET_ID, 0, data, error, clocks);
    check(clocks == 1 && data == 32'h4E56_4D04 && !error, $sformatf("ID read answered after %0d clocks", clocks));
    select(0, 0);
    access(1, OFFSET_LANE_RESULT, 32'h1234_5678, data, error, clocks);
    check(clocks == 1 && !error, $sformatf("a write to LANE_RESULT answered after %0d clocks", clocks));
    wrong = 0;
    for (int lane = 1; lane < 8; lane++) begin
      select(2, lane);
      access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
      if (clocks != 1 || data != 0 || error) wrong++;
    end
    check(wrong == 0, "credit lanes 1 to 7 read 0 in the next clock");
    select(3, 2);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    check(clocks == 1 && data == 0 && !error, "receiver 3 LANE_RESULT reads 0 in the next clock");
    access(0, OFFSET_TRAINING_STATUS, 0, data, error, clocks);
    check(clocks == 1 && data == 0 && !error, "receiver 3 TRAINING_STATUS reads 0 in the next clock");
    check(loads_of(0) + loads_of(1) + loads_of(2) == loads_before, "accesses answered at once launched no request");
    select(2, 5);
    access(0, OFFSET_TRAINING_STATUS, 0, data, error, clocks);
    check(data == value_of(2, 1, 5) && !error, "credit TRAINING_STATUS with lane 5 selected waits for its answer");
    write_register(OFFSET_DIAG_SELECT, 32'hFFFF_FFFF);
    read_register(OFFSET_DIAG_SELECT, data);
    check(data == 32'hFFFF_FFFF, $sformatf("DIAG_SELECT reads 0x%08h after 0xFFFF_FFFF", data));

    // a receiver that never answers ends the access with an error in 32 clocks
    set_model(0, 4, 8, 1);
    select(0, 3);
    read_register(OFFSET_DIAG_READS, reads_before);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    check(error && data == 0 && clocks == TIMEOUT_CLOCKS,
          $sformatf("an unanswered read ends with access_error %0d and 0x%08h after %0d clocks", error, data, clocks));
    read_register(OFFSET_DIAG_READS, reads_after);
    check(reads_after[23:16] == reads_before[23:16] + 8'd1 && reads_after[3:0] == reads_before[3:0] + 4'd1 &&
          reads_after[15:8] == reads_before[15:8],
          $sformatf("an unanswered read counts one timeout: DIAG_READS 0x%08h, then 0x%08h", reads_before, reads_after));

    // a late answer arrives during the next read and is discarded
    set_model(0, 4, 40, 0);
    select(0, 3);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    check(error && clocks == TIMEOUT_CLOCKS, "a read answered after 40 clocks times out");
    set_model(0, 4, 12, 0);
    select(0, 5);
    read_register(OFFSET_DIAG_READS, reads_before);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(!error && data == value_of(0, 0, 5),
          $sformatf("the read after a timeout returns 0x%08h, its own lane 5 is 0x%08h", data, value_of(0, 0, 5)));
    check(reads_after[15:8] == reads_before[15:8] + 8'd1,
          $sformatf("the late answer is counted as discarded: DIAG_READS 0x%08h, then 0x%08h", reads_before, reads_after));

    // a read behind a busy request side waits for it within its own timer
    set_model(1, 45, 40, 0);
    select(1, 2);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    check(error && clocks == TIMEOUT_CLOCKS, "a read answered after 40 clocks times out");
    set_model(1, 4, 8, 0);
    select(1, 6);
    read_register(OFFSET_DIAG_READS, reads_before);
    loads_before = loads_of(1);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(!error && data == value_of(1, 0, 6) && loads_of(1) == loads_before + 1,
          $sformatf("a read behind a busy request side returns 0x%08h after %0d clocks with error %0d", data, clocks,
                    error));
    check(reads_after[15:8] == reads_before[15:8] + 8'd1 && reads_after[3:0] == reads_before[3:0] + 4'd1,
          $sformatf("the earlier answer is discarded and one request launched: DIAG_READS 0x%08h, then 0x%08h",
                    reads_before, reads_after));

    // an answer of another receiver with the waiting read's number is discarded
    set_model(0, 4, 20, 0);
    select(0, 1);
    read_register(OFFSET_DIAG_READS, reads_before);
    fork
      begin
        repeat (6) @(negedge core_clk);
        planted_answer = {4'(reads_before[3:0] + 4'd1), 32'hBAD0_0000};
        planted_valid[2] = 1'b1;
        @(negedge core_clk);
        planted_valid[2] = 1'b0;
      end
    join_none
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(!error && data == value_of(0, 0, 1), $sformatf("a read meeting another receiver's answer returns 0x%08h",
                                                         data));
    check(reads_after[15:8] == reads_before[15:8] + 8'd1, "another receiver's answer is counted as discarded");

    // an answer of the waiting receiver with an old number is discarded
    select(0, 4);
    read_register(OFFSET_DIAG_READS, reads_before);
    fork
      begin
        repeat (6) @(negedge core_clk);
        planted_answer = {4'(reads_before[3:0]), 32'hBAD0_0001};
        planted_valid[0] = 1'b1;
        @(negedge core_clk);
        planted_valid[0] = 1'b0;
      end
    join_none
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(!error && data == value_of(0, 0, 4), $sformatf("a read meeting an old read number returns 0x%08h", data));
    check(reads_after[15:8] == reads_before[15:8] + 8'd1, "an answer with an old read number is counted as discarded");

    // the 8-bit counts wrap
    set_model(2, 4, 8, 1);
    select(2, 0);
    read_register(OFFSET_DIAG_READS, reads_before);
    for (int i = 0; i < 257; i++) access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(reads_after[23:16] == reads_before[23:16] + 8'd1 && reads_after[3:0] == reads_before[3:0] + 4'(257),
          $sformatf("257 timeouts wrap the timeout count: DIAG_READS 0x%08h, then 0x%08h", reads_before, reads_after));
    check((reads_after & 32'hFF00_00F0) == 0, $sformatf("DIAG_READS reserved bits read 0 (0x%08h)", reads_after));

    // a USB reset after the request launched ends the wait with no response, and its answer is discarded
    set_model(0, 4, 20, 0);
    select(0, 6);
    read_register(OFFSET_DIAG_READS, reads_before);
    loads_before = loads_of(0);
    start_read(OFFSET_LANE_RESULT);
    repeat (6) @(negedge core_clk);
    check(loads_of(0) == loads_before + 1, "the read launched its request before the USB reset");
    cancel_and_watch(4, 60, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(clocks == 0, $sformatf("a read cut by a USB reset after its launch gives no response (%0d seen)", clocks));
    check(reads_after[15:8] == reads_before[15:8] + 8'd1 && reads_after[23:16] == reads_before[23:16] &&
          reads_after[3:0] == reads_before[3:0] + 4'd1,
          $sformatf("the cut read's answer is discarded and no timeout counted: DIAG_READS 0x%08h, then 0x%08h",
                    reads_before, reads_after));
    set_model(0, 4, 8, 0);
    select(0, 2);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    check(!error && data == value_of(0, 0, 2),
          $sformatf("the read after a USB reset returns 0x%08h, its own lane 2 is 0x%08h", data, value_of(0, 0, 2)));

    // a USB reset while the read waits for a busy request side launches nothing
    set_model(1, 60, 8, 1);
    select(1, 3);
    access(0, OFFSET_LANE_RESULT, 0, data, error, clocks);
    check(error && clocks == TIMEOUT_CLOCKS, "a read of a mute receiver times out");
    set_model(1, 4, 8, 0);
    read_register(OFFSET_DIAG_READS, reads_before);
    loads_before = loads_of(1);
    start_read(OFFSET_TRAINING_STATUS);
    repeat (3) @(negedge core_clk);
    cancel_and_watch(8, 60, clocks);
    read_register(OFFSET_DIAG_READS, reads_after);
    check(clocks == 0 && loads_of(1) == loads_before,
          $sformatf("a read cut by a USB reset before its launch gives no response and sends no request (%0d responses, %0d requests)",
                    clocks, loads_of(1) - loads_before));
    check(reads_after == reads_before,
          $sformatf("a read cut before its launch counts nothing: DIAG_READS 0x%08h, then 0x%08h", reads_before,
                    reads_after));
    access(0, OFFSET_TRAINING_STATUS, 0, data, error, clocks);
    check(!error && data == value_of(1, 1, 3),
          $sformatf("the read after that USB reset returns 0x%08h, its own value is 0x%08h", data, value_of(1, 1, 3)));

    finish_test();
  end

endmodule
