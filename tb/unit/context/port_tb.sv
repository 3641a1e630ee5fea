// Port engine smoke test

module port_tb;
  import engine_pkg::*;

  `include "unit_harness.svh"

  logic clock = 1'b0;
  logic reset = 1'b1;

  // register settings at their reset values, and the counters
  engine_config_t engine_config = CONFIG_AT_RESET;
  logic [31:0]    fill_bytes;
  logic [5:0]     tags_free;
  logic [9:0]     credit_free;
  logic [3:0]     slots_free;
  logic [5:0]     commands_active;
  logic [15:0]    completions_dropped;
  always #5 clock = !clock;

  logic         rx_valid = 1'b0;
  logic         rx_ready;
  logic [127:0] rx_data = '0;
  logic         rx_sop = 1'b0;
  logic         rx_eop = 1'b0;
  logic [1:0]   rx_last_dwords = '0;
  logic [5:0]   rx_payload_dwords = '0;
  logic         rx_link_up = 1'b0;
  logic         rx_fc_valid = 1'b0;
  logic [15:0]  rx_status_received = '0;
  logic         retrain_request;
  logic         tx_valid;
  logic         tx_ready = 1'b0;
  logic [127:0] tx_data;
  logic         tx_sop;
  logic         tx_eop;
  logic [1:0]   tx_last_dwords;
  logic [15:0]  tx_commands_committed;
  logic [15:0]  tx_slots_freed;
  logic         unit_valid;
  logic         unit_ready = 1'b1;
  logic [2:0]   unit_slot;
  logic [4:0]   unit_command;
  logic [15:0]  unit_cid;
  logic [9:0]   unit_index;
  logic         unit_last;
  logic         buffer_read_enable = 1'b0;
  logic [2:0]   buffer_read_slot = '0;
  logic [7:0]   buffer_read_beat = '0;
  logic [127:0] buffer_read_data;
  logic         slot_release_valid = 1'b0;
  logic [2:0]   slot_release_index = '0;
  logic         unit_acked_valid = 1'b0;
  logic [4:0]   unit_acked_command = '0;
  logic         withdraw_valid;
  logic [4:0]   withdraw_command;
  logic         withdraw_done = 1'b0;
  logic         command_start_valid;
  logic [4:0]   command_start_slot;
  trace_event_t [PORT_TRACE_SOURCES-1:0] trace_events;

  port_engine #(.PORT(1)) dut (.*);

  int requests_seen;
  int statuses_seen;
  int status_code [int];
  bit in_tlp;
  int tlp_beats;

  function automatic void expect_that(input bit condition, input string text);
    tally(condition, {"pass: ", text}, {"FAIL: ", text});
  endfunction

  // send one TLP, header then payload doublewords
  task automatic send_tlp(input logic [127:0] header, input int header_dwords, input logic [31:0] payload [$]);
    int beats = 1 + (payload.size() + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clock);
      rx_valid = 1'b1;
      rx_sop   = beat == 0;
      rx_eop   = beat == beats - 1;
      if (beat == 0) begin
        rx_data = header;
        rx_last_dwords = 2'(header_dwords - 1);
        rx_payload_dwords = 6'(payload.size());
      end else begin
        rx_data = '0;
        rx_payload_dwords = '0;
        for (int lane = 0; lane < 4; lane++)
          if ((beat - 1) * 4 + lane < payload.size())
            rx_data[32*lane +: 32] = payload[(beat - 1) * 4 + lane];
        rx_last_dwords = 2'((payload.size() - (beat - 1) * 4 > 4 ? 4 : payload.size() - (beat - 1) * 4) - 1);
      end
      do @(posedge clock); while (!rx_ready);
    end
    @(negedge clock);
    rx_valid = 1'b0;
  endtask

  function automatic logic [127:0] write_header(input logic [63:0] address, input int dwords);
    if (address[63:32] != 0)
      return {address[31:0], address[63:32], 16'h0001, 8'h00, 8'hFF, FMT_4DW_DATA, TYPE_MEMORY, 14'h0, 10'(dwords)};
    return {32'h0, address[31:0], 16'h0001, 8'h00, 8'hFF, FMT_3DW_DATA, TYPE_MEMORY, 14'h0, 10'(dwords)};
  endfunction

  task automatic send_command(input logic [7:0] opcode, input logic [15:0] cid, input logic [63:0] prp1,
                              input int dwords, input logic [63:0] address);
    logic [31:0] entry [$];
    for (int index = 0; index < dwords; index++)
      entry.push_back(32'h0);
    entry[0] = {cid, 8'h00, opcode};
    if (dwords > 7) begin
      entry[6] = prp1[31:0];
      entry[7] = prp1[63:32];
    end
    send_tlp(write_header(address, dwords), address[63:32] != 0 ? 4 : 3, entry);
  endtask

  // watch the transmit stream
  always @(negedge clock) tx_ready <= $urandom % 3 != 0;

  always @(posedge clock) begin
    if (!reset && tx_valid && tx_ready) begin
      if (tx_sop == in_tlp) begin
        fail_check("FAIL: transmit beats interleaved or out of frame");
      end
      in_tlp = !tx_eop;
      if (tx_sop && tx_data[28:24] == TYPE_MEMORY && !tx_data[30])
        requests_seen++;
      if (!tx_sop && tx_eop)
        status_code[int'(tx_data[111:96])] = int'(tx_data[120:113]);
      if (!tx_sop && tx_eop)
        statuses_seen++;
    end
  end

  initial begin
    logic [31:0] completion [$];
    $display("port test");
    repeat (5) @(negedge clock);
    reset = 1'b0;
    rx_link_up = 1'b1;
    repeat (10) @(negedge clock);
    rx_fc_valid = 1'b1;
    @(negedge clock);
    rx_fc_valid = 1'b0;

    // a good command, a refused one and requests to drop
    send_command(8'h01, 16'h0011, 64'h0000_0000_4000_0000, 16, COMMAND_WINDOW);
    send_command(8'h7F, 16'h0022, 64'h0000_0000_5000_0000, 16, COMMAND_WINDOW);
    send_command(8'h01, 16'h0033, 64'h0000_0000_6000_0000, 16, COMMAND_WINDOW + 64'h40);
    send_command(8'h01, 16'h0044, 64'h0000_0000_6000_0000, 15, COMMAND_WINDOW);
    send_tlp({32'h0, 32'h1234_0000, 16'h0001, 8'h00, 8'hFF, FMT_3DW_NODATA, TYPE_MEMORY, 14'h0, 10'd1}, 3, completion);

    // a completion of 32 bytes goes through whole
    for (int index = 0; index < 8; index++)
      completion.push_back(32'hC000_0000 + index);
    send_tlp({32'h0200_0100, 32'h0000_0020, 32'h0000_0020, FMT_3DW_DATA, TYPE_COMPLETION, 14'h0, 10'd8}, 3, completion);

    repeat (50) @(negedge clock);
    expect_that(dut.walker.extent_valid == 1'b0 && dut.issuer.extents_taken == 1, "one extent from the good command");
    expect_that(requests_seen == 1, "one read request on the transmit stream");
    expect_that(dut.reorder.tlps_taken == 1 && dut.reorder.beats_taken == 3, "completion passed whole");
    expect_that(dut.dispatch.requests_dropped == 3, $sformatf("three requests dropped (%0d)", dut.dispatch.requests_dropped));
    expect_that(tx_commands_committed == 2, $sformatf("two commands committed (%0d)", tx_commands_committed));
    expect_that(status_code.exists(16'h0022) && status_code[16'h0022] == int'(SC_INVALID_OPCODE), "refused command posts SC 0x01");

    // the drain reports the unit sent
    @(negedge clock);
    unit_acked_valid   = 1'b1;
    unit_acked_command = dut.issuer.last_command;
    @(negedge clock);
    unit_acked_valid = 1'b0;
    repeat (50) @(negedge clock);
    expect_that(status_code.exists(16'h0011) && status_code[16'h0011] == int'(SC_SUCCESS), "good command posts success");
    expect_that(tx_slots_freed == 2 && dut.commands.commands_active == 0, "both slots freed");

    // a 4 DW command header
    send_command(8'h01, 16'h0055, 64'h0000_0000_7000_0000, 16, {32'h0000_0001, 32'h0});
    repeat (20) @(negedge clock);
    expect_that(dut.dispatch.requests_dropped == 4, "a command outside the window with a 4 DW header is dropped");

    finish_test();
  end

endmodule
