// SDR SDRAM model, 16M x 32
`timescale 1ps / 1ps

module sdram_model #(
  // Timing rules in clocks, from the specification's SDRAM table
  parameter int POWER_UP_CLOCKS      = 20000,
  parameter int INIT_REFRESHES       = 8,
  parameter int CAS_LATENCY          = 3,
  parameter int BURST_LENGTH         = 8,
  parameter int T_RCD                = 2,
  parameter int T_RP                 = 2,
  parameter int T_RAS_MIN            = 5,
  parameter int T_RAS_MAX            = 10000,
  parameter int T_RC                 = 6,
  parameter int T_RFC                = 7,
  parameter int T_RRD                = 2,
  parameter int T_WR                 = 2,
  parameter int T_MRD                = 2,
  parameter int REFRESH_INTERVAL_MAX = 781,
  // Board and part delays of the SDRAM timing budget: the clock pin to the
  // SDRAM, tAC and tOH of the part, and read data back to the controller's
  // pins. Commands are taken on the delayed clock, and each read word is
  // driven from tAC to tOH after the next edge, with a wrong value between.
  parameter int CLOCK_DELAY_PS       = 3300,
  parameter int ACCESS_TIME_PS       = 5400,
  parameter int HOLD_TIME_PS         = 2500,
  parameter int RETURN_DELAY_PS      = 1500
) (
  input  logic        sdram_clock,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_address,
  inout  wire  [31:0] sdram_dq,
  input  logic [3:0]  sdram_dqm,
  // Output enable of the controller's DQ drivers where the testbench can see
  // it, else tie low. Two-state simulators cannot show contention otherwise.
  input  logic        controller_drive
);

  localparam logic [12:0] MODE_VALUE = 13'b000_0_00_011_0_011;

  typedef enum int {
    POWER_UP, INIT_PRECHARGE, INIT_REFRESH, READY
  } phase_t;

  // Counts of the model API
  bit      initialised = 1'b0;
  int      initialisations = 0;
  longint  cycle = 0;
  longint  commands = 0;
  longint  activates = 0;
  longint  reads = 0;
  longint  writes = 0;
  longint  precharges = 0;
  longint  refreshes = 0;
  longint  mode_loads = 0;
  longint  burst_terminates = 0;
  longint  words_written = 0;
  longint  words_read = 0;
  longint  longest_refresh_interval = 0;
  phase_t  phase = POWER_UP;

  // Rule reports
`define CHIP_RULES_NAME "sdram"
`define CHIP_RULES_CLOCK cycle
`include "chip_rules.svh"

  // Sparse storage, indexed by word {row, bank, column}
`ifdef __ICARUS__
  // Icarus has no associative arrays, so a tagged direct-mapped store stands
  // in, and a second word on one line fails the run instead of aliasing.
  localparam int STORE_BITS = 16;
  logic [31:0]  store_data [0:(1 << STORE_BITS) - 1];
  logic [23:0]  store_tag  [0:(1 << STORE_BITS) - 1];
  bit           store_used [0:(1 << STORE_BITS) - 1];
`else
  logic [31:0]  memory [int unsigned];
`endif

  // Bank state
  bit          bank_open [4];
  logic [12:0] bank_row [4];
  longint      bank_activated [4];
  longint      bank_precharged [4];
  longint      bank_write_end [4];
  longint      bank_auto_precharge [4];
  bit          bank_ras_reported [4];
  longint      last_activate = -1000000;
  longint      last_refresh = -1000000;
  longint      last_mode_load = -1000000;
  bit          refresh_reported = 1'b0;
  bit          reinitialise_expected = 1'b0;
  longint      reinitialise_deadline = 0;
  int          refreshes_since_precharge = 0;

  // Bursts in progress. Read words wait in a schedule by the edge at which
  // they are valid, so back-to-back bursts overlap in the CAS latency.
  bit          read_active = 1'b0;
  longint      read_start = -1000000;
  logic [1:0]  read_bank;
  longint      schedule_edge [16];
  int unsigned schedule_index [16];
  bit          write_active = 1'b0;
  longint      write_start = -1000000;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;
  logic [3:0]  dqm_history [4];

  // Read data driver
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;

  // Clock as the SDRAM sees it
  logic clock;
  assign #(CLOCK_DELAY_PS) clock = sdram_clock;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : lanes
      assign sdram_dq[8 * lane +: 8] = drive_enable[lane] ? drive_value[8 * lane +: 8] : 8'hzz;
    end
  endgenerate

  initial restart();

  // Return to power-up with no word stored and nothing counted
  task automatic restart();
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      bank_activated[b] = -1000000;
      bank_precharged[b] = -1000000;
      bank_write_end[b] = -1000000;
      bank_auto_precharge[b] = -1;
      bank_ras_reported[b] = 1'b0;
      dqm_history[b] = 4'hF;
    end
    for (int i = 0; i < 16; i++) schedule_edge[i] = -1;
    clear_memory();
    forget_rules();
    phase = POWER_UP;
    initialised = 1'b0;
    initialisations = 0;
    cycle = 0;
    commands = 0;
    activates = 0;
    reads = 0;
    writes = 0;
    precharges = 0;
    refreshes = 0;
    mode_loads = 0;
    burst_terminates = 0;
    words_written = 0;
    words_read = 0;
    longest_refresh_interval = 0;
    last_activate = -1000000;
    last_refresh = -1000000;
    last_mode_load = -1000000;
    refresh_reported = 1'b0;
    reinitialise_expected = 1'b0;
    refreshes_since_precharge = 0;
    read_active = 1'b0;
    read_start = -1000000;
    write_active = 1'b0;
    write_start = -1000000;
  endtask

  // Word index of a bank, row and column
  function automatic int unsigned word_index(input logic [1:0] bank, input logic [12:0] row,
                                             input logic [8:0] column);
    return {8'h00, row, bank, column};
  endfunction

  // Column of beat k of a sequential burst of eight
  function automatic logic [8:0] burst_column(input logic [8:0] start, input int beat);
    logic [2:0] low;
    low = start[2:0] + 3'(beat);
    return {start[8:3], low};
  endfunction

  // Storage access
  function automatic logic [31:0] stored_word(input int unsigned index);
`ifdef __ICARUS__
    int unsigned line;
    line = index % (1 << STORE_BITS);
    if (store_used[line] && store_tag[line] == 24'(index)) return store_data[line];
    return 'x;
`else
    if (memory.exists(index)) return memory[index];
    return 'x;
`endif
  endfunction

  function automatic bit word_present(input int unsigned index);
`ifdef __ICARUS__
    int unsigned line;
    line = index % (1 << STORE_BITS);
    return store_used[line] && store_tag[line] == 24'(index);
`else
    return memory.exists(index);
`endif
  endfunction

  function automatic void store_word(input int unsigned index, input logic [31:0] value);
`ifdef __ICARUS__
    int unsigned line;
    line = index % (1 << STORE_BITS);
    if (store_used[line] && store_tag[line] != 24'(index))
      violation("model storage", $sformatf("word 0x%06h aliases 0x%06h in the Icarus store", index, store_tag[line]));
    store_used[line] = 1'b1;
    store_tag[line] = 24'(index);
    store_data[line] = value;
`else
    memory[index] = value;
`endif
  endfunction

  // Read one word back for checking
  task automatic read_word(input int unsigned index, output logic [31:0] value, output bit present);
    present = word_present(index);
    value = stored_word(index);
  endtask

  // Load a word without a bus cycle
  task automatic write_word(input int unsigned index, input logic [31:0] value);
    store_word(index, value);
  endtask

  // Forget every word, as after a loss of refresh
  task automatic clear_memory();
`ifdef __ICARUS__
    for (int i = 0; i < (1 << STORE_BITS); i++) store_used[i] = 1'b0;
`else
    memory.delete();
`endif
  endtask

  // The testbench resets the controller's domain. The controller may start
  // again from power-up, so the refresh interval and tRAS maximum are not
  // checked until it has loaded the mode register again.
  task automatic expect_reinitialise();
    reinitialise_expected = 1'b1;
    reinitialise_deadline = cycle + POWER_UP_CLOCKS + 4 * REFRESH_INTERVAL_MAX;
    note("re-initialisation expected");
  endtask

  function automatic bit all_banks_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b]) return 1'b0;
    return 1'b1;
  endfunction

  // Close banks whose auto precharge is due
  function automatic void apply_auto_precharge();
    for (int b = 0; b < 4; b++) begin
      if (bank_auto_precharge[b] >= 0 && cycle >= bank_auto_precharge[b]) begin
        bank_open[b] = 1'b0;
        bank_precharged[b] = bank_auto_precharge[b];
        bank_auto_precharge[b] = -1;
      end
    end
  endfunction

  // Rules common to every command other than NOP
  function automatic void check_command_spacing(input string name);
    if (cycle - last_refresh < T_RFC)
      violation("tRFC", $sformatf("%s %0d clocks after AUTO REFRESH, needs %0d", name, cycle - last_refresh, T_RFC));
    if (cycle - last_mode_load < T_MRD)
      violation("tMRD", $sformatf("%s %0d clocks after LOAD MODE REGISTER, needs %0d", name, cycle - last_mode_load, T_MRD));
  endfunction

  // Banks precharged long enough for a refresh or mode load
  function automatic void check_all_idle(input string name);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b])
        violation({name, " with a bank open"}, $sformatf("bank %0d row 0x%0h is open", b, bank_row[b]));
      else if (cycle - bank_precharged[b] < T_RP)
        violation("tRP", $sformatf("%s %0d clocks after bank %0d precharge, needs %0d", name,
                                   cycle - bank_precharged[b], b, T_RP));
    end
  endfunction

  // Drop the read words that a cut burst has not yet sent
  function automatic void cut_read();
    for (int i = 0; i < 16; i++)
      if (schedule_edge[i] >= cycle + CAS_LATENCY) schedule_edge[i] = -1;
    read_active = 1'b0;
  endfunction

  // A read burst still owns the bus before this clock
  function automatic bit read_burst_running();
    return read_active && cycle < read_start + BURST_LENGTH;
  endfunction

  function automatic bit write_burst_running();
    return write_active && cycle < write_start + BURST_LENGTH;
  endfunction

  // Close one bank by PRECHARGE
  function automatic void precharge_bank(input int b, input string name);
    if (bank_auto_precharge[b] >= 0)
      violation("burst interrupted", $sformatf("%s of bank %0d during its auto precharge", name, b));
    if (bank_open[b]) begin
      if (cycle - bank_activated[b] < T_RAS_MIN)
        violation("tRAS minimum", $sformatf("%s of bank %0d %0d clocks after ACTIVE, needs %0d", name, b,
                                            cycle - bank_activated[b], T_RAS_MIN));
      if (cycle - bank_write_end[b] < T_WR)
        violation("tWR", $sformatf("%s of bank %0d %0d clocks after the last write data, needs %0d", name, b,
                                   cycle - bank_write_end[b], T_WR));
      if (read_burst_running() && read_bank == 2'(b))
        violation("burst interrupted", $sformatf("%s of bank %0d cuts a read burst at beat %0d", name, b,
                                                 cycle - read_start));
      if (write_burst_running() && write_bank == 2'(b))
        violation("burst interrupted", $sformatf("%s of bank %0d cuts a write burst at beat %0d", name, b,
                                                 cycle - write_start));
      bank_open[b] = 1'b0;
      bank_precharged[b] = cycle;
      if (read_burst_running() && read_bank == 2'(b)) cut_read();
      if (write_active && write_bank == 2'(b)) write_active = 1'b0;
    end
  endfunction

  // Mode register contents
  function automatic void check_mode(input logic [1:0] bank, input logic [12:0] value);
    if (bank != 2'b00 || value !== MODE_VALUE)
      violation("mode register", $sformatf("loaded BA %0d value 0x%04h, needs BA 0 value 0x%04h (BL8, sequential, CL3, burst writes)",
                                           bank, value, MODE_VALUE));
  endfunction

  // Decode and check one command
  task automatic take_command();
    logic [2:0] strobes;
    logic [1:0] bank;
    logic [12:0] address;
    bank = sdram_ba;
    address = sdram_address;
    strobes = {sdram_ras_n, sdram_cas_n, sdram_we_n};

    if ($isunknown(strobes) || $isunknown(bank) || $isunknown(address)) begin
      violation("unknown pin", $sformatf("RAS#CAS#WE# %b BA %b A %b with CS# low", strobes, bank, address));
      return;
    end
    if (strobes == 3'b111) return;
    commands = commands + 1;

    // Power-up wait and initialisation order
    if (phase == POWER_UP) begin
      if (cycle < POWER_UP_CLOCKS) begin
        violation("power-up wait", $sformatf("command %b after %0d clocks, needs %0d", strobes, cycle, POWER_UP_CLOCKS));
      end
      phase = INIT_PRECHARGE;
    end
    if (phase == INIT_PRECHARGE && !(strobes == 3'b010 && address[10])) begin
      violation("initialisation order", $sformatf("command %b where PRECHARGE ALL must come first", strobes));
    end

    case (strobes)
      // ACTIVE
      3'b011: begin
        activates = activates + 1;
        if (phase != READY) violation("initialisation order", "ACTIVE before LOAD MODE REGISTER");
        check_command_spacing("ACTIVE");
        if (bank_open[bank] || bank_auto_precharge[bank] >= 0) begin
          violation("ACTIVE on an open bank", $sformatf("bank %0d row 0x%0h is open", bank, bank_row[bank]));
        end else begin
          if (cycle - bank_precharged[bank] < T_RP)
            violation("tRP", $sformatf("ACTIVE bank %0d %0d clocks after its precharge, needs %0d", bank,
                                       cycle - bank_precharged[bank], T_RP));
          if (cycle - bank_activated[bank] < T_RC)
            violation("tRC", $sformatf("ACTIVE bank %0d %0d clocks after its last ACTIVE, needs %0d", bank,
                                       cycle - bank_activated[bank], T_RC));
        end
        if (cycle - last_activate < T_RRD)
          violation("tRRD", $sformatf("ACTIVE bank %0d %0d clocks after the last ACTIVE, needs %0d", bank,
                                      cycle - last_activate, T_RRD));
        bank_open[bank] = 1'b1;
        bank_row[bank] = address;
        bank_activated[bank] = cycle;
        bank_ras_reported[bank] = 1'b0;
        last_activate = cycle;
      end

      // READ and WRITE
      3'b101, 3'b100: begin
        string name;
        name = strobes[0] ? "READ" : "WRITE";
        if (strobes[0]) reads = reads + 1;
        else writes = writes + 1;
        if (phase != READY) violation("initialisation order", {name, " before LOAD MODE REGISTER"});
        check_command_spacing(name);
        if (!bank_open[bank] || bank_auto_precharge[bank] >= 0) begin
          violation({name, " to a closed bank"}, $sformatf("bank %0d has no open row", bank));
        end else if (cycle - bank_activated[bank] < T_RCD) begin
          violation("tRCD", $sformatf("%s bank %0d %0d clocks after ACTIVE, needs %0d", name, bank,
                                      cycle - bank_activated[bank], T_RCD));
        end
        if (address[2:0] != 3'b000)
          note($sformatf("%s starts at column 0x%0h inside its burst", name, address[8:0]));
        if (strobes[0] && read_burst_running())
          violation("burst interrupted", $sformatf("READ cuts a read burst at beat %0d", cycle - read_start));
        if (!strobes[0] && cycle < read_start + CAS_LATENCY + BURST_LENGTH)
          violation("burst interrupted", $sformatf("WRITE data at clock %0d meets read data of the READ at clock %0d",
                                                   cycle, read_start));
        if (write_burst_running())
          violation("burst interrupted", $sformatf("%s cuts a write burst at beat %0d", name, cycle - write_start));
        if (strobes[0]) begin
          cut_read();
          read_active = 1'b1;
          read_start = cycle;
          read_bank = bank;
          for (int k = 0; k < BURST_LENGTH; k++) begin
            schedule_edge[(cycle + CAS_LATENCY + k) % 16] = cycle + CAS_LATENCY + k;
            schedule_index[(cycle + CAS_LATENCY + k) % 16] =
              word_index(bank, bank_row[bank], burst_column(address[8:0], k));
          end
          if (address[10]) bank_auto_precharge[bank] = cycle + BURST_LENGTH;
        end else begin
          if (cycle < read_start + CAS_LATENCY + BURST_LENGTH) cut_read();
          write_active = 1'b1;
          write_start = cycle;
          write_bank = bank;
          write_row = bank_row[bank];
          write_column = address[8:0];
          bank_write_end[bank] = cycle + BURST_LENGTH - 1;
          if (address[10]) bank_auto_precharge[bank] = cycle + BURST_LENGTH - 1 + T_WR;
        end
      end

      // PRECHARGE and PRECHARGE ALL
      3'b010: begin
        precharges = precharges + 1;
        check_command_spacing("PRECHARGE");
        if (address[10]) begin
          for (int b = 0; b < 4; b++) precharge_bank(b, "PRECHARGE ALL");
          for (int b = 0; b < 4; b++) bank_precharged[b] = cycle;
          if (phase == INIT_PRECHARGE || (phase == READY && reinitialise_expected)) begin
            phase = INIT_REFRESH;
            refreshes_since_precharge = 0;
          end
        end else begin
          if (phase != READY) violation("initialisation order", "PRECHARGE of one bank during initialisation");
          precharge_bank(bank, "PRECHARGE");
          if (!bank_open[bank]) bank_precharged[bank] = cycle;
        end
      end

      // AUTO REFRESH
      3'b001: begin
        if (phase == READY && !reinitialise_expected && cycle - last_refresh > REFRESH_INTERVAL_MAX && !refresh_reported)
          violation("refresh interval", $sformatf("%0d clocks since the last AUTO REFRESH, at most %0d",
                                                  cycle - last_refresh, REFRESH_INTERVAL_MAX));
        if (phase == READY && !reinitialise_expected && cycle - last_refresh > longest_refresh_interval)
          longest_refresh_interval = cycle - last_refresh;
        check_command_spacing("AUTO REFRESH");
        check_all_idle("AUTO REFRESH");
        refreshes = refreshes + 1;
        if (phase == INIT_REFRESH) refreshes_since_precharge = refreshes_since_precharge + 1;
        last_refresh = cycle;
        refresh_reported = 1'b0;
      end

      // LOAD MODE REGISTER
      3'b000: begin
        mode_loads = mode_loads + 1;
        check_command_spacing("LOAD MODE REGISTER");
        check_all_idle("LOAD MODE REGISTER");
        check_mode(bank, address);
        if (phase == INIT_REFRESH) begin
          if (refreshes_since_precharge != INIT_REFRESHES)
            violation("initialisation order", $sformatf("LOAD MODE REGISTER after %0d AUTO REFRESH, needs %0d",
                                                        refreshes_since_precharge, INIT_REFRESHES));
          phase = READY;
          initialised = 1'b1;
          initialisations = initialisations + 1;
          reinitialise_expected = 1'b0;
          note("initialised");
        end
        last_mode_load = cycle;
      end

      // BURST TERMINATE
      3'b110: begin
        burst_terminates = burst_terminates + 1;
        if (read_burst_running() || write_burst_running())
          violation("burst interrupted", "BURST TERMINATE during a burst");
      end

      default: ;
    endcase
  endtask

  // Take one beat of write data
  function automatic void take_write_beat(input int beat);
    int unsigned index;
    logic [31:0] value;
    logic [3:0] mask;
    index = word_index(write_bank, write_row, burst_column(write_column, beat));
    mask = sdram_dqm;
    if ($isunknown(mask)) violation("unknown pin", $sformatf("DQM %b during write beat %0d", mask, beat));
    value = stored_word(index);
    for (int b = 0; b < 4; b++) begin
      if (mask[b] === 1'b0) begin
        if ($isunknown(sdram_dq[8 * b +: 8]))
          violation("unknown write data", $sformatf("byte %0d of word 0x%06h is %b", b, index, sdram_dq[8 * b +: 8]));
        value[8 * b +: 8] = sdram_dq[8 * b +: 8];
      end
    end
    if (mask != 4'hF) begin
      store_word(index, value);
      words_written = words_written + 1;
    end
    if (beat == BURST_LENGTH - 1) write_active = 1'b0;
  endfunction

  // Sample the pins on every rising edge
  always @(posedge clock) begin
    cycle = cycle + 1;
    apply_auto_precharge();

    // Check the bus before this edge's updates
    for (int b = 0; b < 4; b++) begin
      if (drive_enable[b] && !$isunknown(drive_value[8 * b +: 8]) && sdram_dq[8 * b +: 8] !== drive_value[8 * b +: 8])
        violation("bus contention", $sformatf("DQ byte %0d reads %b while the SDRAM drives %b", b,
                                              sdram_dq[8 * b +: 8], drive_value[8 * b +: 8]));
    end

    // Write data of a burst in progress
    if (write_active && cycle > write_start && cycle < write_start + BURST_LENGTH)
      take_write_beat(int'(cycle - write_start));

    // Commands
    if ($isunknown(sdram_cs_n)) violation("unknown pin", $sformatf("CS# is %b", sdram_cs_n));
    else if (!sdram_cs_n) take_command();

    // First beat of a new write burst
    if (write_active && cycle == write_start) take_write_beat(0);
    if (read_active && cycle >= read_start + BURST_LENGTH - 1) read_active = 1'b0;

    // Open rows and refresh deadline
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !bank_ras_reported[b] && !reinitialise_expected && cycle - bank_activated[b] > T_RAS_MAX) begin
        violation("tRAS maximum", $sformatf("bank %0d open for more than %0d clocks", b, T_RAS_MAX));
        bank_ras_reported[b] = 1'b1;
      end
    end
    if (phase == READY && !reinitialise_expected && !refresh_reported && cycle - last_refresh > REFRESH_INTERVAL_MAX) begin
      violation("refresh interval", $sformatf("no AUTO REFRESH for more than %0d clocks", REFRESH_INTERVAL_MAX));
      refresh_reported = 1'b1;
    end
    if (reinitialise_expected && cycle > reinitialise_deadline) begin
      violation("initialisation order", "no re-initialisation after the declared reset");
      reinitialise_expected = 1'b0;
    end

    // Present the word due at the next edge, masked by DQM two edges before it
    dqm_history[3] = dqm_history[2];
    dqm_history[2] = dqm_history[1];
    dqm_history[1] = dqm_history[0];
    dqm_history[0] = $isunknown(sdram_dqm) ? 4'hF : sdram_dqm;
    begin
      logic [31:0] value;
      logic [3:0] enable;
      int slot;
      slot = int'((cycle + 1) % 16);
      value = '0;
      enable = 4'h0;
      if (schedule_edge[slot] == cycle + 1) begin
        value = stored_word(schedule_index[slot]);
        enable = ~dqm_history[1];
        schedule_edge[slot] = -1;
        words_read = words_read + 1;
      end
      present_word(value, enable);
    end
  end

  // Hold the last word for tOH, then drive a wrong value until tAC. Verilator
  // has no X, so it sees the inverted word, which fails any data check.
  task automatic present_word(input logic [31:0] value, input logic [3:0] enable);
    fork
      begin
        #(HOLD_TIME_PS + RETURN_DELAY_PS);
        if (drive_enable != 4'h0 || enable != 4'h0) begin
          drive_enable = drive_enable | enable;
`ifdef VERILATOR
          drive_value = ~value;
`else
          drive_value = 'x;
`endif
        end
        #(ACCESS_TIME_PS - HOLD_TIME_PS);
        drive_value = value;
        drive_enable = enable;
      end
    join_none
  endtask

  // Contention whenever both sides drive
  always @(drive_enable or controller_drive) begin
    if (drive_enable != 4'h0 && controller_drive === 1'b1)
      violation("bus contention", "controller drives DQ while the SDRAM drives read data");
  end

  // Summary for the end of a run
  function automatic string summary();
    return $sformatf("%0d commands, %0d ACTIVE, %0d READ, %0d WRITE, %0d PRECHARGE, %0d AUTO REFRESH, longest refresh interval %0d clocks, %0d violations",
                     commands, activates, reads, writes, precharges, refreshes, longest_refresh_interval, errors);
  endfunction

endmodule
