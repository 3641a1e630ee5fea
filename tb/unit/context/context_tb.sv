// Command context unit test

module context_tb;
  import engine_pkg::*;

  `include "unit_harness.svh"

  parameter int PORT = 1;

  localparam int BRIDGE_DELAY = 24;
  localparam int HANG_CYCLES = 400000;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [511:0] cmd_entry = '0;

  logic         walk_valid;
  logic         walk_ready = 1'b0;
  logic [4:0]   walk_command;
  logic [15:0]  walk_cid;
  logic         walk_sgl;
  logic [63:0]  walk_pointer1;
  logic [63:0]  walk_pointer2;
  logic [10:0]  walk_units;

  logic         reorder_error_valid = 1'b0;
  logic [4:0]   reorder_error_command = '0;
  logic [7:0]   reorder_error_code = '0;
  logic         issuer_error_valid = 1'b0;
  logic [4:0]   issuer_error_command = '0;
  logic [7:0]   issuer_error_code = '0;
  logic         walker_error_valid = 1'b0;
  logic [4:0]   walker_error_command = '0;
  logic [7:0]   walker_error_code = '0;
  logic [31:0]  command_busy = '0;

  logic         command_abort_valid;
  logic [4:0]   command_abort_slot;

  logic         unit_acked_valid = 1'b0;
  logic [4:0]   unit_acked_command = '0;
  logic         withdraw_valid;
  logic [4:0]   withdraw_command;
  logic         withdraw_done = 1'b0;

  logic         status_valid;
  logic         status_ready = 1'b0;
  logic [127:0] status_data;
  logic         status_sop;
  logic         status_eop;
  logic [1:0]   status_last_dwords;

  logic [15:0]  requester_id = 16'h0200;
  logic [63:0]  status_address = 64'h0000_0000_FEE0_1000;

  logic         rx_link_up = 1'b0;
  logic         rx_fc_valid = 1'b0;
  logic [15:0]  rx_status_received = '0;
  logic [15:0]  tx_commands_committed;
  logic [15:0]  tx_slots_freed;
  logic [5:0]   commands_active;
  trace_event_t trace_end;

  command_context #(.PORT(PORT)) dut (.*);

  // one record per submitted command
  typedef struct {
    logic [7:0]  code;
    int          units;
    bit          walks;
    int          fail_source;
    logic [7:0]  fail_code;
    int          fail_after;
    bit          aborted;
    bit          withdrawn;
    int          statuses;
    logic [63:0] pointer1;
    logic [63:0] pointer2;
    bit          sgl;
  } command_t;

  // one job per walked command
  typedef struct {
    int cid;
    int slot;
    int units_to_send;
    int units_sent;
    int busy_after_abort;
    bit failing;
    bit abort_seen;
  } job_t;

  typedef struct {
    int cid;
    int code;
    int due;
  } flight_t;

  command_t   commands [int];
  int         finished [$];
  int         walk_expected [$];
  job_t       jobs [int];
  flight_t    in_flight [$];
  int         slot_owner [32];
  int         cycle;
  int         problems;
  int         total;
  int         submitted;
  int         bridge_count;
  int         statuses_accepted;
  int         tlps_seen;
  int         relinks;
  int         seed = 1;
  bit         high_address;
  int         link_drop = 1500;
  int         word_gap = 80;
  int         queue_full_cycles;

  task automatic report_problem(input string text);
    problems++;
    if (problems <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clock) begin
    cycle++;
    if (dut.post_pick[5] && !dut.status_space)
      queue_full_cycles++;
  end

  // commands, sent within the flow-control window
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("commands=%d", total));
    high_address = $test$plusargs("high_address");
    void'($value$plusargs("link_drop=%d", link_drop));
    void'($value$plusargs("word_gap=%d", word_gap));
    void'($urandom(seed));
    if (total == 0)
      total = 1500;
    if (high_address)
      status_address = 64'h0000_0012_FEE0_1000;
    $display("context test, %0d commands, port %0d, status address %h, seed %0d", total, PORT, status_address, seed);
    repeat (5) @(negedge clock);
    reset = 1'b0;
    for (int cid = 0; cid < total; cid++) begin
      command_t item;
      automatic int pick = $urandom % 100;
      logic [511:0] entry;
      item = '{default: 0};
      entry = {16{$urandom}};
      entry[7:0]   = 8'h01;
      entry[15:14] = 2'b00;
      entry[31:16] = 16'(cid);
      entry[32*12 +: 16] = 16'($urandom % 6);
      if ($urandom % 10 == 0)
        entry[32*12 +: 16] = 16'($urandom % MAX_UNITS);
      if (pick < 4) begin
        entry[7:0] = 8'(2 + $urandom % 250);
        item.code  = SC_INVALID_OPCODE;
      end else if (pick < 7) begin
        entry[15:14] = 2'(2 + $urandom % 2);
        item.code    = SC_INVALID_FIELD;
      end else if (pick < 10) begin
        entry[32*12 +: 16] = 16'(MAX_UNITS + $urandom % (65536 - MAX_UNITS));
        item.code          = SC_INVALID_FIELD;
      end else if (pick < 13) begin
        entry[15:14] = 2'b01;
        item.sgl     = 1'b1;
        item.walks   = 1'b1;
        item.code    = SC_INVALID_FIELD;
      end else begin
        item.walks = 1'b1;
        item.code  = SC_SUCCESS;
        if (pick < 28) begin
          item.fail_source = 1 + $urandom % 3;
          item.fail_code   = item.fail_source == 3 ? SC_PRP_OFFSET : ($urandom % 2 ? SC_DATA_TRANSFER : SC_TRANSPORT);
          item.code        = item.fail_code;
        end
      end
      item.units    = int'(entry[32*12 +: 10]) + 1;
      item.fail_after = $urandom % item.units;
      item.pointer1 = entry[32*6 +: 64];
      item.pointer2 = entry[32*8 +: 64];
      commands[cid] = item;

      // wait for the window and the link
      while (!rx_link_up || 16'(submitted) - tx_slots_freed >= 16'd32 || $urandom % 3 == 0)
        @(negedge clock);
      cmd_valid = 1'b1;
      cmd_entry = entry;
      @(posedge clock);
      if (!cmd_ready)
        report_problem($sformatf("command %0d refused with %0d slots in use", cid, 16'(submitted) - tx_slots_freed));
      while (!cmd_ready) @(posedge clock);
      if (item.walks)
        walk_expected.push_back(cid);
      submitted++;
      @(negedge clock);
      cmd_valid = 1'b0;
      if (tx_commands_committed != 16'(submitted))
        report_problem($sformatf("committed count %0d after %0d commands", tx_commands_committed, submitted));
      if (cid % 250 == 0)
        $display("submitted %0d commands, %0d statuses accepted, %0d relinks", submitted, statuses_accepted, relinks);
    end
  end

  // walker: check arrival order and fields, then start a job
  always @(negedge clock) walk_ready <= $urandom % 4 != 0;

  always @(posedge clock) begin
    if (!reset && walk_valid && walk_ready) begin
      automatic int cid = int'(walk_cid);
      if (walk_expected.size() == 0 || walk_expected[0] != cid) begin
        report_problem($sformatf("walk of cid %0d out of order", cid));
      end else begin
        job_t job;
        void'(walk_expected.pop_front());
        if (walk_units != 11'(commands[cid].units) || walk_pointer1 != commands[cid].pointer1
            || walk_pointer2 != commands[cid].pointer2 || walk_sgl != commands[cid].sgl)
          report_problem($sformatf("walk of cid %0d has wrong fields", cid));
        job = '{default: 0};
        job.cid  = cid;
        job.slot = int'(walk_command);
        job.units_to_send = commands[cid].units;
        job.busy_after_abort = $urandom % 40;
        if (commands[cid].sgl) begin
          commands[cid].fail_source = 3;
          commands[cid].fail_code   = SC_INVALID_FIELD;
          commands[cid].fail_after  = 0;
        end
        jobs[cid] = job;
        slot_owner[walk_command] = cid;
      end
    end
  end

  // issuer, reorder and drain: send units, report errors, hold busy
  initial begin
    forever begin
      @(negedge clock);
      unit_acked_valid     = 1'b0;
      reorder_error_valid = 1'b0;
      issuer_error_valid  = 1'b0;
      walker_error_valid  = 1'b0;
      withdraw_done       = 1'b0;
      if (reset)
        continue;
      finished.delete();
      foreach (jobs[cid]) begin
        automatic command_t item = commands[cid];
        if (!jobs[cid].failing && item.fail_source != 0 && jobs[cid].units_sent >= item.fail_after
            && $urandom % 8 == 0) begin
          case (item.fail_source)
            1: if (!reorder_error_valid) begin
                 reorder_error_valid = 1'b1; reorder_error_command = 5'(jobs[cid].slot);
                 reorder_error_code = item.fail_code; jobs[cid].failing = 1'b1;
               end
            2: if (!issuer_error_valid) begin
                 issuer_error_valid = 1'b1; issuer_error_command = 5'(jobs[cid].slot);
                 issuer_error_code = item.fail_code; jobs[cid].failing = 1'b1;
               end
            default: if (!walker_error_valid) begin
                 walker_error_valid = 1'b1; walker_error_command = 5'(jobs[cid].slot);
                 walker_error_code = item.fail_code; jobs[cid].failing = 1'b1;
               end
          endcase
        end else if (!unit_acked_valid && jobs[cid].units_sent < jobs[cid].units_to_send
                     && (!jobs[cid].failing || !jobs[cid].abort_seen) && $urandom % 6 == 0
                     && !(item.fail_source != 0 && jobs[cid].units_sent >= item.fail_after && !jobs[cid].failing)) begin
          unit_acked_valid   = 1'b1;
          unit_acked_command = 5'(jobs[cid].slot);
          jobs[cid].units_sent++;
        end

        // busy while reads remain, or for a while after the abort
        if (jobs[cid].failing)
          command_busy[jobs[cid].slot] = !jobs[cid].abort_seen || jobs[cid].busy_after_abort > 0;
        else
          command_busy[jobs[cid].slot] = jobs[cid].units_sent < jobs[cid].units_to_send || item.fail_source != 0
                                         || $urandom % 4 == 0;
        if (jobs[cid].abort_seen && jobs[cid].busy_after_abort > 0)
          jobs[cid].busy_after_abort--;
        if ((jobs[cid].failing && commands[cid].withdrawn)
            || (!jobs[cid].failing && item.fail_source == 0 && !command_busy[jobs[cid].slot])) begin
          command_busy[jobs[cid].slot] = 1'b0;
          finished.push_back(cid);
        end
      end
      foreach (finished[position])
        jobs.delete(finished[position]);
    end
  end

  // abort and withdrawal
  always @(posedge clock) begin
    if (!reset && command_abort_valid) begin
      automatic int cid = slot_owner[command_abort_slot];
      if (!jobs.exists(cid) || !jobs[cid].failing || commands[cid].aborted)
        report_problem($sformatf("abort of slot %0d without a failure", command_abort_slot));
      else begin
        jobs[cid].abort_seen  = 1'b1;
        commands[cid].aborted = 1'b1;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clock);
      if (!reset && withdraw_valid) begin
        automatic int cid = slot_owner[withdraw_command];
        if (!commands[cid].aborted || command_busy[withdraw_command])
          report_problem($sformatf("withdrawal of cid %0d before its abort and drain", cid));
        repeat (1 + $urandom % 12) @(negedge clock);
        commands[cid].withdrawn = 1'b1;
        withdraw_done = 1'b1;
        @(posedge clock);
      end
    end
  end

  // bridge: take status TLPs, count them after a delay, lose them on link loss
  logic [127:0] header;
  bit           have_header;

  always @(negedge clock) status_ready <= $urandom % 5 != 0;

  always @(posedge clock) begin
    if (!reset && status_valid && status_ready) begin
      if (status_sop) begin
        automatic logic [2:0] fmt = status_data[31:29];
        header      = status_data;
        have_header = 1'b1;
        if (fmt != (high_address ? FMT_4DW_DATA : FMT_3DW_DATA) || status_data[28:24] != TYPE_MEMORY
            || status_data[9:0] != 10'd4 || status_data[63:48] != requester_id || status_data[39:32] != 8'hFF
            || status_data[23:10] != 0 || status_eop
            || status_last_dwords != (high_address ? 2'd3 : 2'd2)
            || (high_address ? {status_data[95:64], status_data[127:96]} : {32'h0, status_data[95:64]}) != status_address)
          report_problem($sformatf("bad status header %h", status_data));
      end else begin
        automatic int cid  = int'(status_data[111:96]);
        automatic int code = int'(status_data[120:113]);
        if (!have_header || !status_eop || status_last_dwords != 2'd3 || status_data[63:0] != 0
            || status_data[79:64] != 0 || status_data[95:80] != 16'(PORT) || status_data[112] != 0
            || status_data[127:121] != 0)
          report_problem($sformatf("bad status payload %h", status_data));
        have_header = 1'b0;
        tlps_seen++;
        if (rx_link_up) begin
          flight_t item;
          item.cid  = cid;
          item.code = code;
          item.due  = cycle + BRIDGE_DELAY;
          in_flight.push_back(item);
        end
      end
    end
  end

  // count statuses that arrive
  always @(posedge clock) begin
    if (!rx_link_up)
      in_flight.delete();
    while (in_flight.size() != 0 && in_flight[0].due <= cycle) begin
      automatic flight_t item = in_flight.pop_front();
      bridge_count++;
      statuses_accepted++;
      if (!commands.exists(item.cid)) begin
        report_problem($sformatf("status for unknown cid %0d", item.cid));
      end else begin
        commands[item.cid].statuses++;
        if (commands[item.cid].statuses > 1)
          report_problem($sformatf("status for cid %0d received twice", item.cid));
        if (item.code != int'(commands[item.cid].code))
          report_problem($sformatf("cid %0d status %h, expected %h", item.cid, item.code, commands[item.cid].code));
        if (commands[item.cid].fail_source != 0 && !commands[item.cid].withdrawn)
          report_problem($sformatf("cid %0d error status before its withdrawal", item.cid));
      end
    end
  end

  // link: drop it now and then, send flow-control words
  initial begin
    int next_word;
    int downtime;
    forever begin
      @(negedge clock);
      rx_fc_valid = 1'b0;
      if (reset)
        continue;
      if (!rx_link_up) begin
        if (downtime > 0) begin
          downtime--;
        end else begin
          rx_link_up = 1'b1;
          next_word  = cycle + 4 + $urandom % 40;
        end
      end else if ($urandom % link_drop == 0) begin
        rx_link_up = 1'b0;
        downtime   = 20 + $urandom % 300;
        relinks++;
      end else if (cycle >= next_word) begin
        rx_fc_valid        = 1'b1;
        rx_status_received = 16'(bridge_count);
        next_word          = cycle + word_gap / 4 + $urandom % word_gap;
      end
    end
  end

  initial begin
    int waited;
    @(negedge clock);
    while (reset) @(negedge clock);
    waited = 0;
    while ((submitted < total || statuses_accepted < total || commands_active != 0) && waited < HANG_CYCLES) begin
      @(negedge clock);
      waited++;
    end
    repeat (200) @(negedge clock);

    foreach (commands[cid]) begin
      if (commands[cid].statuses == 1)
        passed++;
      else begin
        failed++;
        if (failed <= 10)
          $display("FAIL cid %0d: %0d statuses, expected code %h", cid, commands[cid].statuses, commands[cid].code);
      end
    end
    if (waited >= HANG_CYCLES)
      report_problem($sformatf("run hung with %0d of %0d statuses", statuses_accepted, total));
    if (commands_active != 0 || tx_slots_freed != 16'(total))
      report_problem($sformatf("%0d commands still active, %0d slots freed", commands_active, tx_slots_freed));
    $display("%0d statuses accepted, %0d status TLPs sent, %0d relinks, %0d cycles with the status queue full, %0d protocol problems",
             statuses_accepted, tlps_seen, relinks, queue_full_cycles, problems);
    if (problems != 0)
      failed++;
    else
      passed++;
    finish_test();
  end

endmodule
