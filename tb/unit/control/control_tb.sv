// USB bridge and register bus unit test
`timescale 1ps / 1ps

module control_tb;

  import engine_pkg::*;

  int passed = 0;
  bit verbose_times = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %s", name);
      if (verbose_times) $display("  at %0t", $time);
    end else begin
      failed = failed + 1;
      $display("FAIL %s", name);
    end
  endtask

  // Clocks. usb_clk is the chip's CLKOUT, as at the top level.
  logic core_clk = 1'b0;
  logic sdram_clk = 1'b0;
  wire  usb_clk;
  always #10000 core_clk = ~core_clk;
  always #5000 sdram_clk = ~sdram_clk;

  // Domain resets as the clock and reset unit makes them: a power-up or
  // PLL-loss source, here from the testbench, or the domain's SOFT_RESET bit,
  // through a reset synchronizer of the domain's clock
  logic [7:0] power_reset = 8'hFF;
  logic [7:0] soft_reset;
  logic [7:0] domain_in_reset;
  logic       core_reset, sdram_reset, usb_reset;

  reset_sync core_sync (.clock(core_clk), .reset_in(power_reset[0] | soft_reset[0]), .reset_out(core_reset));
  reset_sync sdram_sync (.clock(sdram_clk), .reset_in(power_reset[6] | soft_reset[6]), .reset_out(sdram_reset));
  reset_sync usb_sync (.clock(usb_clk), .reset_in(power_reset[7] | soft_reset[7]), .reset_out(usb_reset));

  // Domains with no logic here keep only their reset, in core_clk
  logic [5:1] other_reset;
  for (genvar domain = 1; domain < 6; domain++) begin : others
    reset_sync sync (.clock(core_clk), .reset_in(power_reset[domain] | soft_reset[domain]),
                     .reset_out(other_reset[domain]));
  end
  assign domain_in_reset = {usb_reset, sdram_reset, other_reset, core_reset};

  // The USB domain's own power-up reset, which SOFT_RESET does not touch
  logic usb_power_reset;
  reset_sync usb_power_sync (.clock(usb_clk), .reset_in(power_reset[7]), .reset_out(usb_power_reset));

  // Pins
  wire  [7:0]  usb_data;
  wire         usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  logic [7:0]  usb_data_out;
  logic        usb_drive;
  logic [7:0]  usb_data_sample, usb_data_next;
  logic        usb_rxf_sample, usb_txe_sample, usb_txe_level;
  logic        usb_read_strobe_next, usb_write_strobe_next, usb_output_enable_next;
  wire         sdram_clock, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_address;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  // I/O cells as at the top level
  usb_io pins (
    .clock(usb_clk), .reset(usb_reset), .usb_data_in(usb_data), .usb_data_out, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .data_sample(usb_data_sample), .rxf_sample(usb_rxf_sample),
    .txe_sample(usb_txe_sample), .txe_level(usb_txe_level), .read_strobe_next(usb_read_strobe_next),
    .write_strobe_next(usb_write_strobe_next),
    .output_enable_next(usb_output_enable_next), .data_next(usb_data_next)
  );
  assign usb_data = usb_drive ? usb_data_out : 8'hzz;

  usb_chip_model #(.RECEIVE_BUFFER_BYTES(256), .CLOCK_JITTER_PS(200), .WRITE_REACTION_EDGES(1)) chip (
    .usb_clock(usb_clk), .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .engine_drive(usb_drive)
  );

  // Bridge, registers, trace unit
  logic        access_valid, access_write, access_done;
  logic        access_error, access_cancel;
  logic [15:0] access_address;
  logic [31:0] access_write_data, access_read_data;
  logic        readout_request_valid, readout_request_ready, readout_valid, readout_ready, readout_sdram_ready;
  logic [21:0] readout_first;
  logic [15:0] readout_count;
  logic [31:0] readout_data;
  engine_config_t engine_config;
  engine_status_t engine_status;
  logic [21:0] trace_write_pointer;
  logic [31:0] trace_wraps, trace_records, trace_dropped;
  logic        sdram_initialised;
  logic [15:0] sdram_refreshes;
  logic        trace_enable, trace_clear;
  trace_event_t [2:0] trace_events = '0;

  usb_bridge bridge (
    .usb_clk, .usb_reset, .power_reset(usb_power_reset),
    .data_sample(usb_data_sample), .rxf_sample(usb_rxf_sample), .txe_sample(usb_txe_sample),
    .txe_level(usb_txe_level), .read_strobe_next(usb_read_strobe_next), .write_strobe_next(usb_write_strobe_next),
    .output_enable_next(usb_output_enable_next), .data_next(usb_data_next), .drive(usb_drive),
    .core_clk, .core_reset, .access_valid, .access_write, .access_address, .access_write_data, .access_done,
    .access_error, .access_read_data, .access_cancel,
    .readout_request_valid, .readout_request_ready, .readout_first, .readout_count, .readout_valid,
    .readout_ready, .readout_data, .readout_sdram_ready,
    .soft_reset, .domain_in_reset
  );

  register_bus registers (
    .core_clk, .core_reset, .access_valid, .access_write, .access_address, .access_write_data, .access_done,
    .access_error, .access_read_data, .access_cancel, .engine_config, .engine_status,
    .trace_write_pointer, .trace_wraps, .trace_records, .trace_dropped, .sdram_initialised, .sdram_refreshes,
    .trace_enable, .trace_clear,
    .diag_request_load, .diag_request, .diag_request_busy, .diag_answer_valid, .diag_answer, .link_diagnostics
  );

  // Stand-in receive domains for the diagnostic reads, with a distinct
  // value in every diagnostics field
  logic [2:0]        diag_request_load;
  logic [7:0]        diag_request;
  logic [2:0]        diag_request_busy;
  logic [2:0]        diag_answer_valid;
  logic [2:0][35:0]  diag_answer;
  link_diagnostics_t link_diagnostics;

  for (genvar receiver = 0; receiver < 3; receiver++) begin : receivers
    diag_receiver_model #(.ID(receiver)) model (
      .clock(core_clk), .load(diag_request_load[receiver]), .request(diag_request),
      .busy(diag_request_busy[receiver]), .answer_valid(diag_answer_valid[receiver]), .answer(diag_answer[receiver])
    );
  end

  initial begin
    link_diagnostics.loss_causes[0] = 32'h0403_0201;
    link_diagnostics.loss_causes[1] = 32'h0807_0605;
    link_diagnostics.loss_retrains[0] = 16'h0A09;
    link_diagnostics.loss_retrains[1] = 16'h0C0B;
    link_diagnostics.credit_losses = 24'h0F_0E0D;
    link_diagnostics.clock_khz[0] = 32'd250000;
    link_diagnostics.clock_khz[1] = 32'd249950;
    link_diagnostics.clock_khz[2] = 32'd250050;
    link_diagnostics.pll_locked = 3'b101;
  end

  trace_unit #(.SOURCES(3)) trace (
    .core_clk, .core_reset, .trace_events, .trace_enable, .trace_clear,
    .trace_write_pointer, .trace_wraps, .trace_records, .trace_dropped, .sdram_initialised, .sdram_refreshes,
    .sdram_clk, .sdram_reset, .sdram_clock, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_address, .sdram_dq, .sdram_dqm,
    .usb_clk, .usb_reset, .readout_request_valid, .readout_request_ready, .readout_first, .readout_count,
    .readout_valid, .readout_ready, .readout_data, .readout_sdram_ready
  );

  sdram_model sdram (
    .sdram_clock, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_address,
    .sdram_dq, .sdram_dqm, .controller_drive(!trace.pins.data[0].release_out)
  );

  // A second register bus, driven directly, for an access in the very first
  // core clock after its reset, which the bridge's crossing cannot reach
  logic        direct_reset = 1'b1;
  logic        direct_valid = 1'b0;
  logic        direct_write = 1'b0;
  logic [15:0] direct_address = '0;
  logic [31:0] direct_write_data = '0;
  logic        direct_done;
  logic [31:0] direct_read_data;

  register_bus direct (
    .core_clk, .core_reset(direct_reset), .access_valid(direct_valid), .access_write(direct_write),
    .access_address(direct_address), .access_write_data(direct_write_data), .access_done(direct_done),
    .access_read_data(direct_read_data), .engine_config(), .engine_status,
    .trace_write_pointer, .trace_wraps, .trace_records, .trace_dropped, .sdram_initialised, .sdram_refreshes,
    .trace_enable(), .trace_clear()
  );

  // Write in the first clock out of reset, then read back in the next
  task automatic first_clock_access(output bit write_done, output bit read_ok);
    @(negedge core_clk);
    direct_reset = 1'b1;
    repeat (3) @(negedge core_clk);
    direct_reset = 1'b0;
    direct_valid = 1'b1;
    direct_write = 1'b1;
    direct_address = 16'h030;
    direct_write_data = 32'h0000_0080;
    @(negedge core_clk);
    write_done = direct_done;
    direct_write = 1'b0;
    @(negedge core_clk);
    direct_valid = 1'b0;
    read_ok = direct_done && direct_read_data == 32'h0000_0080;
  endtask

  // Engine counters with a distinct value in every field, so that each
  // register shows which field it reads
  initial begin
    engine_status.tags_free[0] = 6'd32;
    engine_status.fill_bytes = '0;
    engine_status.tags_free[1] = 6'd31;
    engine_status.credit_free[0] = 10'd352;
    engine_status.credit_free[1] = 10'd351;
    engine_status.slots_free[0] = 4'd8;
    engine_status.slots_free[1] = 4'd7;
    engine_status.backend_credit = 16'd16;
    engine_status.commands_active[0] = 6'd3;
    engine_status.commands_active[1] = 6'd5;
    engine_status.frames_unacked = 16'd9;
    engine_status.dropped_completions[0] = 16'h0A0A;
    engine_status.dropped_completions[1] = 16'h0B0B;
    engine_status.link_losses[0] = 16'h0C0C;
    engine_status.link_losses[1] = 16'h0D0D;
    engine_status.backend_replays = 32'h7000_0001;
    engine_status.backend_rejections = 32'h7400_0002;
    engine_status.backend_ack_timeouts = 32'h7800_0003;
    engine_status.backend_restarts = 32'h7C00_0004;
  end

  // Sparse events while capture is on, each carrying its sequence number
  bit load = 1'b0;
  int unsigned random_state = 32'h2468_ACE1;
  int events_sent = 0;
  always @(posedge core_clk) begin
    trace_event_t next;
    trace_events <= '0;
    random_state = random_state * 1664525 + 1013904223;
    if (load && !core_reset && random_state[31:26] == 0) begin
      next = '0;
      next.valid = 1'b1;
      next.code = TRACE_READ_DONE;
      next.field0 = events_sent;
      next.field1 = random_state;
      trace_events[0] <= next;
      events_sent = events_sent + 1;
    end
  end

  // Register map of the specification: offset, access, reset value, and
  // whether the reset value is the register bus's own (the counters show
  // the engine's values above)
  typedef struct {
    logic [15:0] offset;
    string       name;
    string       access;
    logic [31:0] reset_value;
  } register_t;
  register_t map [$];

  function automatic void add(input logic [15:0] offset, input string name, input string access,
                              input logic [31:0] reset_value);
    register_t entry;
    entry.offset = offset;
    entry.name = name;
    entry.access = access;
    entry.reset_value = reset_value;
    map.push_back(entry);
  endfunction

  initial begin
    add(16'h000, "ID", "RO", 32'h4E56_4D04);
    add(16'h004, "CONTROL", "RW", 32'h0000_0000);
    add(16'h010, "REQUESTER_ID_A", "RW", 32'h0000_0100);
    add(16'h014, "REQUESTER_ID_B", "RW", 32'h0000_0200);
    add(16'h020, "COMMAND_WINDOW", "RW", 32'hFEE0_0000);
    add(16'h028, "STATUS_ADDRESS_LO", "RW", 32'hFEE0_1000);
    add(16'h02C, "STATUS_ADDRESS_HI", "RW", 32'h0000_0000);
    add(16'h030, "MRRS", "RW", 32'h0000_0200);
    add(16'h034, "CPL_TIMEOUT", "RW", 32'h0000_0C80);
    add(16'h038, "SGL_SEGMENT_LIMIT", "RW", 32'h0000_0010);
    add(16'h03C, "ACK_TIMEOUT", "RW", 32'h0000_0640);
    add(16'h040, "TAGS_FREE_A", "RO", 32'd32);
    add(16'h044, "TAGS_FREE_B", "RO", 32'd31);
    add(16'h048, "CREDIT_FREE_A", "RO", 32'd352);
    add(16'h04C, "CREDIT_FREE_B", "RO", 32'd351);
    add(16'h050, "SLOTS_FREE", "RO", 32'h0000_0708);
    add(16'h054, "BACKEND_CREDIT", "RO", 32'd16);
    add(16'h058, "COMMANDS_ACTIVE", "RO", 32'h0000_0503);
    add(16'h05C, "FRAMES_UNACKED", "RO", 32'd9);
    add(16'h060, "DROPPED_CPL_A", "RO", 32'h0A0A);
    add(16'h064, "DROPPED_CPL_B", "RO", 32'h0B0B);
    add(16'h068, "LINK_LOSS_A", "RO", 32'h0C0C);
    add(16'h06C, "LINK_LOSS_B", "RO", 32'h0D0D);
    add(16'h070, "BACKEND_REPLAYS", "RO", 32'h7000_0001);
    add(16'h074, "BACKEND_REJECTIONS", "RO", 32'h7400_0002);
    add(16'h078, "BACKEND_ACK_TIMEOUTS", "RO", 32'h7800_0003);
    add(16'h07C, "BACKEND_RESTARTS", "RO", 32'h7C00_0004);
    add(16'h080, "TRACE_CONTROL", "RW", 32'h0000_0001);
    add(16'h098, "SGL_CONTROL", "RW", 32'h0000_0000);
    add(16'h0A0, "FILL_BYTES_A", "RO", 32'h0000_0000);
    add(16'h0A4, "FILL_BYTES_B", "RO", 32'h0000_0000);
    add(16'h0A8, "DIAG_SELECT", "RW", 32'h0000_0000);
    add(16'h0B4, "LOSS_CAUSES_A", "RO", 32'h0403_0201);
    add(16'h0B8, "LOSS_CAUSES_B", "RO", 32'h0807_0605);
    add(16'h0BC, "LOSS_RETRAINS", "RO", 32'h0C0B_0A09);
    add(16'h0C0, "CREDIT_LOSSES", "RO", 32'h000F_0E0D);
    add(16'h0C4, "RX_CLOCK_A_KHZ", "RO", 32'd250000);
    add(16'h0C8, "RX_CLOCK_B_KHZ", "RO", 32'd249950);
    add(16'h0CC, "CREDIT_CLOCK_KHZ", "RO", 32'd250050);
    add(16'h0D0, "PLL_LOCK", "RO", 32'h0000_0005);
    add(16'h0D4, "DIAG_READS", "RO", 32'h0000_0000);
  end

  // Trace registers, whose reset values hold until the SDRAM is initialised
  logic [15:0] trace_offsets [5] = '{16'h084, 16'h088, 16'h08C, 16'h090, 16'h094};
  string       trace_names [5] = '{"TRACE_WRITE_POINTER", "TRACE_WRAPS", "TRACE_RECORDS", "TRACE_DROPPED",
                                   "SDRAM_STATUS"};

  // Give a counter register's value from the engine's counts, in the
  // specification's layout
  function automatic logic [31:0] counter_value(input logic [15:0] offset);
    case (offset)
      16'h040: return 32'(engine_status.tags_free[0]);
      16'h044: return 32'(engine_status.tags_free[1]);
      16'h048: return 32'(engine_status.credit_free[0]);
      16'h04C: return 32'(engine_status.credit_free[1]);
      16'h050: return {16'h0, 8'(engine_status.slots_free[1]), 8'(engine_status.slots_free[0])};
      16'h054: return 32'(engine_status.backend_credit);
      16'h058: return {16'h0, 8'(engine_status.commands_active[1]), 8'(engine_status.commands_active[0])};
      16'h05C: return 32'(engine_status.frames_unacked);
      16'h060: return 32'(engine_status.dropped_completions[0]);
      16'h064: return 32'(engine_status.dropped_completions[1]);
      16'h068: return 32'(engine_status.link_losses[0]);
      16'h06C: return 32'(engine_status.link_losses[1]);
      16'h070: return engine_status.backend_replays;
      16'h074: return engine_status.backend_rejections;
      16'h078: return engine_status.backend_ack_timeouts;
      16'h07C: return engine_status.backend_restarts;
      default: return 32'hDEAD_BEEF;
    endcase
  endfunction

  // Read every counter register and compare it with the engine's count
  task automatic check_counters(input string label);
    logic [31:0] data;
    logic [7:0]  status;
    bit          ok;
    string       bad;
    ok = 1'b1;
    bad = "";
    for (int offset = 16'h040; offset <= 16'h07C; offset += 4) begin
      chip.register_read(16'(offset), data, status);
      if (status != 8'h00 || data !== counter_value(16'(offset))) begin
        ok = 1'b0;
        bad = {bad, $sformatf(" 0x%03h=0x%08h want 0x%08h", offset, data, counter_value(16'(offset)))};
      end
    end
    check(ok, {"counter registers follow the engine's counts ", label, bad});
  endtask

  // Clocks that each CONTROL retrain bit and the trace clear were high
  int retrain_clocks [2] = '{0, 0};
  int clear_clocks = 0;
  always @(posedge core_clk) begin
    if (engine_config.retrain[0]) retrain_clocks[0] <= retrain_clocks[0] + 1;
    if (engine_config.retrain[1]) retrain_clocks[1] <= retrain_clocks[1] + 1;
    if (trace_clear) clear_clocks <= clear_clocks + 1;
  end

  // Write CONTROL and count the clocks of each retrain pulse
  task automatic retrain_pulse(input logic [31:0] value, output int clocks_a, output int clocks_b,
                               output logic [31:0] read_back);
    logic [7:0] status;
    retrain_clocks = '{0, 0};
    chip.register_write(16'h004, value, status);
    core_clocks(8);
    clocks_a = retrain_clocks[0];
    clocks_b = retrain_clocks[1];
    chip.register_read(16'h004, read_back, status);
  endtask

  // Read a trace register until two reads 2 us apart agree, because the
  // SDRAM-domain copies lag the ring by up to 1 us
  task automatic settled_read(input logic [15:0] offset, output logic [31:0] data);
    logic [31:0] previous;
    logic [7:0]  status;
    chip.register_read(offset, data, status);
    do begin
      previous = data;
      #(2_000_000);
      chip.register_read(offset, data, status);
    end while (data !== previous);
  endtask

  // Wait for core clocks
  task automatic core_clocks(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Length of the next pulse of one SOFT_RESET output, in usb_clk cycles
  int pulse_clocks [8];
  for (genvar domain = 0; domain < 8; domain++) begin : pulses
    initial begin
      forever begin
        int count;
        @(posedge usb_clk iff soft_reset[domain] === 1'b1);
        count = 0;
        while (soft_reset[domain] === 1'b1) begin
          count = count + 1;
          @(posedge usb_clk);
        end
        pulse_clocks[domain] = count;
      end
    end
  end

  // First register access after the core's reset, in core clocks
  int first_access_clock = -1;
  int clocks_since_core_reset = 0;
  always @(posedge core_clk) begin
    if (core_reset) clocks_since_core_reset <= 0;
    else clocks_since_core_reset <= clocks_since_core_reset + 1;
    if (!core_reset && access_valid && first_access_clock < 0) first_access_clock = clocks_since_core_reset;
  end

  // Records as the SDRAM holds them
  function automatic logic [127:0] ring_record(input int index);
    logic [127:0] record;
    int unsigned word;
    for (int w = 0; w < 4; w++) begin
      word = int'((index * 4 + w) % (4194304 * 4));
      record[32 * w +: 32] = sdram.word_present(word) ? sdram.stored_word(word) : 32'hDEAD_DEAD;
    end
    return record;
  endfunction

  // Assert the USB domain's power-up reset 1 ns after a usb_clk edge. The
  // reset sets RD#, WR# and OE# high at once, and at a random time it can
  // break the chip's setup time at the next edge, which the chip model
  // reports, although the host purges after this reset anyway.
  task automatic usb_reset_after_edge();
    @(posedge usb_clk);
    #1000;
    power_reset[7] = 1'b1;
  endtask

  // Longest run of edges with usb_txe_n high, as the chip drives it
  int txe_high_run = 0;
  int txe_high_longest = 0;
  always @(posedge usb_clk) begin
    txe_high_run = usb_txe_n === 1'b1 ? txe_high_run + 1 : 0;
    if (txe_high_run > txe_high_longest) txe_high_longest = txe_high_run;
  end

  // Let the host drain faster than any bridge writes, so that usb_txe_n
  // stays low unless a pause raises it
  task automatic fast_host();
    chip.receive_buffer_bytes = 1 << 20;
    chip.host_byte_ps = 1000;
  endtask

  task automatic slow_host();
    chip.receive_buffer_bytes = 256;
    chip.host_byte_ps = 25000;
  endtask

  // Read five records and raise usb_txe_n for width edges, starting at the
  // edge that is phase edges after the first write strobe of the response.
  // The first strobe is seen on write_strobe_next two edges ahead, and the
  // pause is set 1 ns after an edge, so it raises usb_txe_n at the second
  // edge after it.
  task automatic txe_pulse_readout(input int phase, input int width, output bit whole, output int longest,
                                   output int refused);
    logic [127:0] records [];
    logic [7:0]   status;
    longint       stalls;
    int           first;
    first = 32 + phase;
    stalls = chip.write_stalls;
    txe_high_longest = 0;
    fork
      chip.trace_readout(24'(first), 5, records, status);
      begin
        do begin
          @(posedge usb_clk);
          #1000;
        end while (usb_write_strobe_next !== 1'b1);
        repeat (phase) @(posedge usb_clk);
        if (phase > 0) #1000;
        chip.pause_reading(width == 1 ? 25_000 : 41_667);
      end
    join
    whole = status == 8'h00 && records.size() == 5;
    foreach (records[i]) if (records[i] !== ring_record(first + i)) whole = 1'b0;
    longest = txe_high_longest;
    refused = int'(chip.write_stalls - stalls);
  endtask

  // Sweep a usb_txe_n pulse of one width over the first 64 edges of a burst
  task automatic txe_pulse_sweep(input int width);
    int  bad_phases;
    int  wrong_width;
    int  refused_total;
    int  errors_before;
    string bad;
    string span;
    span = width == 1 ? "one edge" : $sformatf("%0d edges", width);
    bad_phases = 0;
    wrong_width = 0;
    refused_total = 0;
    errors_before = chip.errors;
    bad = "";
    fast_host();
    for (int phase = 0; phase < 64; phase++) begin
      bit whole;
      int longest;
      int refused;
      txe_pulse_readout(phase, width, whole, longest, refused);
      refused_total = refused_total + refused;
      if (!whole) begin
        bad_phases = bad_phases + 1;
        if (bad_phases <= 4) bad = {bad, $sformatf(" %0d", phase)};
      end
      if (longest != width) wrong_width = wrong_width + 1;
      if (verbose_times) $display("  phase %0d: %0d refused", phase, refused);
    end
    slow_host();
    check(bad_phases == 0 && wrong_width == 0 && chip.errors == errors_before,
          $sformatf("usb_txe_n high for %s at each of 64 phases of a burst: %0d readouts not whole%s, %0d pulses of another width, %0d refused strobes, %0d violations",
                    span, bad_phases, bad_phases > 0 ? {" (phases", bad, ")"} : "",
                    wrong_width, refused_total, chip.errors - errors_before));
  endtask

  // Time a 256-record readout with usb_txe_n held low, from the request to
  // the last byte at the host, and from the first to the last byte written
  task automatic held_low_rate(output real request_rate, output real write_rate, output bit whole);
    logic [127:0] records [];
    logic [7:0]   status;
    realtime      start;
    realtime      first_write;
    realtime      last_write;
    longint       host_bytes;
    longint       written;
    longint       seen;
    bit           done;
    fast_host();
    start = $realtime;
    host_bytes = chip.bytes_to_host;
    written = chip.bytes_from_engine;
    seen = written;
    first_write = 0;
    last_write = 0;
    done = 1'b0;
    fork
      begin
        chip.trace_readout(24'h0, 256, records, status);
        done = 1'b1;
      end
      while (!done) begin
        @(posedge usb_clk);
        #1000;
        if (chip.bytes_from_engine != seen) begin
          if (seen == written) first_write = $realtime;
          last_write = $realtime;
          seen = chip.bytes_from_engine;
        end
      end
    join
    host_bytes = chip.bytes_to_host - host_bytes;
    written = chip.bytes_from_engine - written;
    request_rate = host_bytes * 1.0e6 / ($realtime - start);
    write_rate = last_write > first_write ? (written - 1) * 1.0e6 / (last_write - first_write) : 0.0;
    $display("readout of 256 records with usb_txe_n held low: %0d bytes in %0.2f us, %0.1f MB/s from the request, %0.1f MB/s from the first byte written",
             host_bytes, ($realtime - start) / 1.0e6, request_rate, write_rate);
    whole = status == 8'h00 && records.size() == 256;
    foreach (records[i]) if (records[i] !== ring_record(i)) whole = 1'b0;
    slow_host();
  endtask

  logic [127:0] snapshot [$];
  logic [15:0] unmapped [8] = '{16'h018, 16'h01C, 16'h024, 16'h09C, 16'h0FC, 16'h100, 16'h800, 16'hFFFC};

  initial begin
    logic [7:0] status;
    logic [31:0] data;
    logic [127:0] records [];
    bit ok;
    string bad;
    $display("usb bridge and register bus test");

    // Power-up: every domain but the SDRAM's is released early
    #300000;
    power_reset = 8'h00;
    #2_000_000;

    // Write rate alone, against the 40 MB/s of readout in the SDRAM budget
    if ($test$plusargs("write_rate")) begin
      real request_rate;
      real write_rate;
      bit  whole;
      wait (sdram_initialised === 1'b1);
      load = 1'b1;
      core_clocks(20000);
      load = 1'b0;
      held_low_rate(request_rate, write_rate, whole);
      check(whole && request_rate >= 40.0,
            $sformatf("readout with usb_txe_n held low reaches 40 MB/s from the request (%0.1f MB/s, %0s)", request_rate,
                      whole ? "whole" : "not whole"));
      check(chip.errors == 0, $sformatf("USB pins kept the protocol (%0d violations, %s)", chip.errors, chip.first_error));
      $display("%s", chip.summary());
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Readout before the SDRAM is initialised
    chip.trace_readout(24'h0, 4, records, status);
    check(status == 8'h02 && records.size() == 0,
          $sformatf("readout before SDRAM initialisation answers status 0x%02h with %0d records", status, records.size()));

    // Reset values and access types
    ok = 1'b1;
    bad = "";
    foreach (map[i]) begin
      chip.register_read(map[i].offset, data, status);
      if (status != 8'h00 || data !== map[i].reset_value) begin
        ok = 1'b0;
        bad = {bad, $sformatf(" %s=0x%08h/%02h", map[i].name, data, status)};
      end
    end
    check(ok, {"every register reads its reset value", bad});
    chip.register_read(16'h008, data, status);
    check(status == 8'h00 && data == 32'h0, $sformatf("SOFT_RESET reads 0x%08h", data));

    // Nothing is written to the ring before the SDRAM is initialised, so the
    // trace registers keep their reset values of 0 until then. SDRAM_STATUS
    // is read last, so its bit 0 covers the reads before it. The RTL fails
    // this check, so it runs only with +trace_before_initialisation, outside
    // make unit.
    begin
      logic [31:0] first [5];
      logic [31:0] second [5];
      bit ro_ok;
      ok = 1'b1;
      bad = "";
      foreach (trace_offsets[i]) begin
        chip.register_read(trace_offsets[i], first[i], status);
        if (status != 8'h00 || first[i] != 32'h0) begin
          ok = 1'b0;
          bad = {bad, $sformatf(" %s=0x%08h/%02h", trace_names[i], first[i], status)};
        end
      end
      if ($test$plusargs("trace_before_initialisation")) begin
        check(ok && first[4][0] == 1'b0,
              {"trace registers read 0 while SDRAM_STATUS shows the SDRAM not initialised", bad,
               $sformatf(" (SDRAM_STATUS 0x%08h read last)", first[4])});
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end

      // writes to the read-only trace registers change nothing
      ro_ok = 1'b1;
      foreach (trace_offsets[i]) begin
        chip.register_write(trace_offsets[i], 32'hA5C3_0000 | 32'(trace_offsets[i]), status);
        ro_ok &= status == 8'h00;
        chip.register_read(trace_offsets[i], second[i], status);
        ro_ok &= status == 8'h00 && second[i] == first[i];
      end
      check(ro_ok, "trace registers ignore writes");
    end
    chip.register_read(16'h00C, data, status);
    check(status == 8'h00 && data == 32'h0, $sformatf("RESET_STATUS reads 0x%08h with every domain running", data));

    // Write and read back, RO registers unchanged by a write
    ok = 1'b1;
    bad = "";
    foreach (map[i]) begin
      logic [31:0] pattern;
      logic [31:0] want;
      pattern = 32'hA5C3_0000 | 32'(map[i].offset);
      if (map[i].name == "TRACE_CONTROL") pattern = 32'h0000_0001;
      chip.register_write(map[i].offset, pattern, status);
      if (status != 8'h00) begin
        ok = 1'b0;
        bad = {bad, $sformatf(" %s write status %02h", map[i].name, status)};
      end
      chip.register_read(map[i].offset, data, status);
      want = map[i].access == "RW" ? pattern : map[i].reset_value;
      if (map[i].name == "CONTROL") want = pattern & ~32'h3;
      if (data !== want || status != 8'h00) begin
        ok = 1'b0;
        bad = {bad, $sformatf(" %s=0x%08h want 0x%08h", map[i].name, data, want)};
      end
    end
    check(ok, {"RW registers read back what was written, RO ones ignore writes", bad});
    check(engine_config.requester_id[0] == 16'h0010 && engine_config.requester_id[1] == 16'h0014,
          $sformatf("requester IDs reach the engine (0x%04h, 0x%04h)", engine_config.requester_id[0],
                    engine_config.requester_id[1]));
    check(engine_config.command_window == 32'hA5C3_0020 &&
          engine_config.status_address == {32'hA5C3_002C, 32'hA5C3_0028} &&
          engine_config.mrrs == 32'hA5C3_0030 && engine_config.cpl_timeout == 32'hA5C3_0034 &&
          engine_config.sgl_segment_limit == 32'hA5C3_0038 && engine_config.ack_timeout == 32'hA5C3_003C,
          $sformatf("every written setting reaches the engine (window 0x%08h, status 0x%016h, MRRS 0x%08h, timeout 0x%08h, limit 0x%08h, ack 0x%08h)",
                    engine_config.command_window, engine_config.status_address, engine_config.mrrs,
                    engine_config.cpl_timeout, engine_config.sgl_segment_limit, engine_config.ack_timeout));

    // CONTROL retrain bits give one-clock pulses and read back as 0
    begin
      int clocks [3][2];
      logic [31:0] read_back [3];
      retrain_pulse(32'h1, clocks[0][0], clocks[0][1], read_back[0]);
      retrain_pulse(32'h2, clocks[1][0], clocks[1][1], read_back[1]);
      retrain_pulse(32'h3, clocks[2][0], clocks[2][1], read_back[2]);
      check(clocks[0][0] == 1 && clocks[0][1] == 0 && clocks[1][0] == 0 && clocks[1][1] == 1 &&
            clocks[2][0] == 1 && clocks[2][1] == 1 && read_back[0] == 0 && read_back[1] == 0 && read_back[2] == 0,
            $sformatf("CONTROL bits 0 and 1 retrain ports A and B for one clock and self-clear (pulses %0d/%0d, %0d/%0d, %0d/%0d, reads 0x%0h 0x%0h 0x%0h)",
                      clocks[0][0], clocks[0][1], clocks[1][0], clocks[1][1], clocks[2][0], clocks[2][1],
                      read_back[0], read_back[1], read_back[2]));
    end

    // TRACE_CONTROL bit 0 enables the trace, bit 1 clears for one clock
    begin
      logic [31:0] disabled;
      logic [31:0] cleared;
      bit enable_low;
      chip.register_write(16'h080, 32'h0, status);
      core_clocks(2);
      enable_low = trace_enable == 1'b0;
      chip.register_read(16'h080, disabled, status);
      clear_clocks = 0;
      chip.register_write(16'h080, 32'h3, status);
      core_clocks(8);
      chip.register_read(16'h080, cleared, status);
      check(enable_low && disabled == 32'h0 && cleared == 32'h1 && trace_enable == 1'b1 && clear_clocks == 1,
            $sformatf("TRACE_CONTROL: enable follows bit 0 (%0d, then %0d), clear pulse of %0d clocks, reads 0x%0h then 0x%0h",
                      !enable_low, trace_enable, clear_clocks, disabled, cleared));
    end

    // Counters follow the engine, up to their widths and through a wrap to 0
    check_counters("at their test values");
    engine_status = '1;
    core_clocks(2);
    check_counters("with every field at its largest value");
    engine_status = '0;
    core_clocks(2);
    check_counters("after every field wraps to 0");
    engine_status.tags_free = {6'd31, 6'd32};
    engine_status.credit_free = {10'd351, 10'd352};
    engine_status.slots_free = {4'd7, 4'd8};
    engine_status.backend_credit = 16'd16;
    engine_status.commands_active = {6'd5, 6'd3};
    engine_status.frames_unacked = 16'd9;
    engine_status.dropped_completions = {16'h0B0B, 16'h0A0A};
    engine_status.link_losses = {16'h0D0D, 16'h0C0C};
    engine_status.backend_replays = 32'h7000_0001;
    engine_status.backend_rejections = 32'h7400_0002;
    engine_status.backend_ack_timeouts = 32'h7800_0003;
    engine_status.backend_restarts = 32'h7C00_0004;

    // Address bits 1:0 are ignored
    chip.register_read(16'h0013, data, status);
    check(status == 8'h00 && data == (32'hA5C3_0000 | 32'h10), $sformatf("offset 0x013 reads REQUESTER_ID_B 0x%08h", data));

    // Unmapped offsets
    ok = 1'b1;
    foreach (unmapped[i]) begin
      logic [15:0] offset;
      offset = unmapped[i];
      chip.register_write(offset, 32'hFFFF_FFFF, status);
      ok &= status == 8'h00;
      chip.register_read(offset, data, status);
      ok &= status == 8'h00 && data == 32'h0;
    end
    chip.register_read(16'h010, data, status);
    check(ok && data == (32'hA5C3_0000 | 32'h10), "unmapped offsets read 0, take writes with status 0, and change nothing");

    // Unknown request byte and a request with gaps between its bytes
    begin
      bit answered;
      chip.unknown_request(8'h42, answered);
      check(answered, "an unknown first byte is answered with 0xEE");
    end

    // Restore the reset values before the trace tests
    power_reset[0] = 1'b1;
    core_clocks(4);
    power_reset[0] = 1'b0;
    core_clocks(10);

    // Trace capture, then readouts
    wait (sdram_initialised === 1'b1);
    load = 1'b1;
    core_clocks(20000);
    chip.register_read(16'h094, data, status);
    check(status == 8'h00 && data[0] && data[31:16] > 0, $sformatf("SDRAM_STATUS 0x%08h shows initialised and refreshes", data));
    chip.register_read(16'h084, data, status);
    check(status == 8'h00 && data > 100, $sformatf("TRACE_WRITE_POINTER reads %0d during capture", data));

    // Readout while capture runs, with the host pausing mid-burst
    fork
      chip.trace_readout(24'h0, 200, records, status);
      begin
        #(6_000_000);
        chip.pause_reading(20_000_000);
      end
    join
    ok = status == 8'h00 && records.size() == 200;
    foreach (records[i]) if (records[i] !== ring_record(i)) ok = 1'b0;
    check(ok, $sformatf("paused readout of 200 records during capture equals the SDRAM (%0d stalls)", chip.write_stalls));

    // A register read sent during a readout is answered after it. Time the
    // readout from its request to its last byte at the host.
    fork
      begin
        realtime start;
        longint bytes;
        start = $realtime;
        bytes = chip.bytes_to_host;
        chip.trace_readout(24'h10, 64, records, status);
        bytes = chip.bytes_to_host - bytes;
        $display("readout of 64 records: %0d bytes in %0.2f us, %0.1f MB/s", bytes, ($realtime - start) / 1.0e6,
                 bytes * 1.0e6 / ($realtime - start));
      end
      begin
        logic [7:0] read_status;
        logic [31:0] read_data;
        #(2_000_000);
        chip.register_read(16'h000, read_data, read_status);
        check(read_status == 8'h00 && read_data == 32'h4E56_4D04, "register read queued behind a readout answered after it");
      end
    join
    ok = status == 8'h00 && records.size() == 64;
    foreach (records[i]) if (records[i] !== ring_record(16 + i)) ok = 1'b0;
    check(ok, "readout ahead of the register read is whole");
    load = 1'b0;

    // Refusals of one and two edges at every phase of a burst
    txe_pulse_sweep(1);
    txe_pulse_sweep(2);
    begin
      real request_rate;
      real write_rate;
      bit  whole;
      held_low_rate(request_rate, write_rate, whole);
      check(whole, "readout of 256 records with usb_txe_n held low is whole");
    end

    // SDRAM domain reset during a readout: the rest comes as zero bytes
    snapshot.delete();
    for (int i = 0; i < 300; i++) snapshot.push_back(ring_record(i));
    fork
      chip.trace_readout(24'h0, 300, records, status);
      begin
        #(20_000_000);
        sdram.expect_reinitialise();
        power_reset[6] = 1'b1;
        #(300_000);
        power_reset[6] = 1'b0;
      end
    join
    begin
      int good_bytes;
      bit cut;
      bit rest_zero;
      good_bytes = 0;
      cut = 1'b0;
      rest_zero = 1'b1;
      foreach (records[i]) begin
        for (int b = 0; b < 16; b++) begin
          if (!cut && records[i][8 * b +: 8] === snapshot[i][8 * b +: 8]) good_bytes = good_bytes + 1;
          else begin
            cut = 1'b1;
            if (records[i][8 * b +: 8] !== 8'h00) rest_zero = 1'b0;
          end
        end
      end
      check(status == 8'h00 && records.size() == 300 && good_bytes > 0 && rest_zero,
            $sformatf("readout cut by an SDRAM reset: %0d records, %0d bytes as in the ring, the rest %s",
                      records.size(), good_bytes, rest_zero ? "zero" : "not zero"));
    end
    chip.register_read(16'h084, data, status);
    check(status == 8'h00 && data < 10, $sformatf("TRACE_WRITE_POINTER after the SDRAM reset reads %0d", data));

    // Core domain in reset, then the first access after it
    power_reset[0] = 1'b1;
    core_clocks(4);
    chip.register_read(16'h000, data, status);
    check(status == 8'h01 && data == 32'h0, $sformatf("read while the core is in reset: status 0x%02h data 0x%08h", status, data));
    chip.register_write(16'h010, 32'h1234, status);
    check(status == 8'h01, $sformatf("write while the core is in reset: status 0x%02h", status));
    chip.register_read(16'h00C, data, status);
    check(status == 8'h00 && data[0] == 1'b1, $sformatf("RESET_STATUS answers during the core reset: 0x%08h", data));
    begin
      int normal;
      int in_reset;
      bit order_ok;
      normal = 0;
      in_reset = 0;
      order_ok = 1'b1;
      first_access_clock = -1;
      fork
        begin
          #(1_000_000);
          power_reset[0] = 1'b0;
        end
        for (int i = 0; i < 40; i++) begin
          chip.register_read(16'h000, data, status);
          if (status == 8'h01 && data == 0 && normal == 0) in_reset = in_reset + 1;
          else if (status == 8'h00 && data == 32'h4E56_4D04) normal = normal + 1;
          else order_ok = 1'b0;
        end
      join
      check(order_ok && in_reset > 0 && normal > 0,
            $sformatf("reads across the core reset release: %0d with status 0x01, then %0d normal", in_reset, normal));
      $display("first register access taken %0d core clocks after the core reset ended", first_access_clock);
      chip.register_read(16'h010, data, status);
      check(status == 8'h00 && data == 32'h0000_0100, $sformatf("dropped write left REQUESTER_ID_A at 0x%08h", data));
    end

    begin
      bit write_done;
      bit read_ok;
      first_clock_access(write_done, read_ok);
      check(write_done && read_ok, "register bus takes a write in the first core clock after its reset, and reads it back");
    end

    // SOFT_RESET pulse length and RESET_STATUS, one domain at a time
    for (int domain = 0; domain < 7; domain++) begin
      int others;
      pulse_clocks = '{default: 0};
      if (domain == 6) sdram.expect_reinitialise();
      chip.register_write(16'h008, 32'(1) << domain, status);
      chip.register_read(16'h00C, data, status);
      #(2_000_000);
      others = 0;
      foreach (pulse_clocks[other]) if (other != domain && pulse_clocks[other] != 0) others++;
      check(pulse_clocks[domain] == 16 && others == 0 && status == 8'h00,
            $sformatf("SOFT_RESET bit %0d: pulse of %0d usb_clk cycles, %0d other domains reset, RESET_STATUS read right after 0x%08h",
                      domain, pulse_clocks[domain], others, data));
    end
    chip.register_read(16'h00C, data, status);
    check(status == 8'h00 && data == 32'h0, $sformatf("RESET_STATUS 0x%08h once every domain is back", data));
    chip.register_read(16'h008, data, status);
    check(status == 8'h00 && data == 32'h0, $sformatf("SOFT_RESET reads 0x%08h after writes", data));

    // Several SOFT_RESET bits in one write
    begin
      bit ok_pulses;
      pulse_clocks = '{default: 0};
      chip.register_write(16'h008, 32'h0000_003E, status);
      #(2_000_000);
      ok_pulses = pulse_clocks[0] == 0 && pulse_clocks[6] == 0 && pulse_clocks[7] == 0;
      for (int domain = 1; domain < 6; domain++) ok_pulses &= pulse_clocks[domain] == 16;
      check(ok_pulses && status == 8'h00,
            $sformatf("SOFT_RESET 0x3E resets domains 1 to 5 for 16 cycles each and no other (%p)", pulse_clocks));
    end

    // RESET_STATUS shows each domain held in reset by its own source
    begin
      bit ok_status;
      string bad_status;
      logic [31:0] held;
      logic [31:0] released;
      ok_status = 1'b1;
      bad_status = "";
      for (int domain = 0; domain < 7; domain++) begin
        if (domain == 6) sdram.expect_reinitialise();
        power_reset[domain] = 1'b1;
        #(1_000_000);
        chip.register_read(16'h00C, held, status);
        power_reset[domain] = 1'b0;
        #(1_000_000);
        chip.register_read(16'h00C, released, status);
        if (held != 32'(1) << domain || released != 32'h0) begin
          ok_status = 1'b0;
          bad_status = {bad_status, $sformatf(" bit %0d: 0x%02h then 0x%02h", domain, held, released)};
        end
      end
      check(ok_status, {"RESET_STATUS sets exactly the bit of the domain in reset and clears it after", bad_status});
    end

    // USB domain reset in the middle of a request
    chip.send_bytes('{8'h02, 8'h00}, 0);
    #(1_000_000);
    usb_reset_after_edge();
    #(300_000);
    chip.purge();
    power_reset[7] = 1'b0;
    #(1_000_000);
    chip.register_read(16'h000, data, status);
    check(status == 8'h00 && data == 32'h4E56_4D04, "partial request discarded by a USB domain reset");

    // USB domain reset in the middle of a response
    fork
      chip.trace_readout(24'h0, 100, records, status);
      begin
        #(10_000_000);
        usb_reset_after_edge();
        #(300_000);
        chip.purge();
        power_reset[7] = 1'b0;
      end
    join
    #(1_000_000);
    chip.register_read(16'h000, data, status);
    check(status == 8'h00 && data == 32'h4E56_4D04, "a response cut by a USB domain reset leaves the bridge waiting for a new request");

    // SOFT_RESET of the USB domain itself
    chip.register_write(16'h008, 32'h80, status);
    check(status == 8'h00, $sformatf("SOFT_RESET of usb_clk answered 0x81 0x%02h before the reset", status));
    #(2_000_000);
    check(pulse_clocks[7] == 16, $sformatf("usb_clk reset pulse of %0d cycles", pulse_clocks[7]));
    chip.register_read(16'h000, data, status);
    check(status == 8'h00 && data == 32'h4E56_4D04, "bridge answers after its own soft reset");

    // Trace counters, a disabled trace and a clear
    begin
      logic [31:0] pointer;
      logic [31:0] records_count;
      logic [31:0] wraps;
      logic [31:0] dropped;
      logic [31:0] counts_before [2];
      logic [31:0] counts_after [2];
      logic [31:0] enabled_records;
      logic [31:0] cleared [4];
      logic [127:0] start_record;
      wait (sdram_initialised === 1'b1);
      load = 1'b1;
      core_clocks(4000);
      load = 1'b0;
      settled_read(16'h08C, records_count);
      settled_read(16'h084, pointer);
      chip.register_read(16'h088, wraps, status);
      chip.register_read(16'h090, dropped, status);
      check(records_count == pointer && records_count > 10 && wraps == 0,
            $sformatf("after capture TRACE_RECORDS %0d equals TRACE_WRITE_POINTER %0d, TRACE_WRAPS %0d, TRACE_DROPPED %0d",
                      records_count, pointer, wraps, dropped));

      // disabled: events neither recorded nor counted
      chip.register_write(16'h080, 32'h0, status);
      settled_read(16'h08C, counts_before[0]);
      chip.register_read(16'h090, counts_before[1], status);
      load = 1'b1;
      core_clocks(4000);
      load = 1'b0;
      settled_read(16'h08C, counts_after[0]);
      chip.register_read(16'h090, counts_after[1], status);
      chip.register_write(16'h080, 32'h1, status);
      settled_read(16'h08C, enabled_records);
      start_record = ring_record(int'(enabled_records) - 1);
      check(counts_after[0] == counts_before[0] && counts_after[1] == counts_before[1] && enabled_records == counts_before[0] + 1 &&
            start_record[63:56] == TRACE_STARTED,
            $sformatf("disabled trace records and counts nothing (records %0d to %0d, dropped %0d to %0d), enabling it adds the start record (%0d records)",
                      counts_before[0], counts_after[0], counts_before[1], counts_after[1], enabled_records));

      // clear: the ring empties and starts again with the start record
      chip.register_write(16'h080, 32'h3, status);
      settled_read(16'h084, cleared[0]);
      settled_read(16'h08C, cleared[1]);
      chip.register_read(16'h088, cleared[2], status);
      chip.register_read(16'h090, cleared[3], status);
      start_record = ring_record(0);
      check(cleared[0] == 1 && cleared[1] == 1 && cleared[2] == 0 && cleared[3] == 0 &&
            start_record[63:56] == TRACE_STARTED,
            $sformatf("TRACE_CONTROL clear: pointer %0d, records %0d, wraps %0d, dropped %0d, record 0 code 0x%02h",
                      cleared[0], cleared[1], cleared[2], cleared[3], start_record[63:56]));
    end

    // Diagnostic reads through the USB bridge: status 0x03 for no answer
    begin
      longint start;
      longint id_time;
      start = $time;
      chip.register_read(16'h000, data, status);
      id_time = $time - start;
      receivers[0].model.mute = 1'b1;
      chip.register_write(16'h0A8, 32'h0000_0020, status);
      start = $time;
      chip.register_read(16'h0AC, data, status);
      check(status == 8'h03 && data == 0 && $time - start <= id_time + 1_000_000,
            $sformatf("an unanswered LANE_RESULT read gives status 0x%02h with 0x%08h after %0d ns (ID read %0d ns)",
                      status, data, ($time - start) / 1000, id_time / 1000));
      chip.register_read(16'h000, data, status);
      check(status == 8'h00 && data == 32'h4E56_4D04, "an ID read after status 0x03 answers normally");
      receivers[0].model.mute = 1'b0;
      chip.register_read(16'h0AC, data, status);
      check(status == 8'h00 && data == 32'hC000_0002, $sformatf("LANE_RESULT of port A lane 2 reads 0x%08h, status 0x%02h",
                                                                data, status));
      chip.register_write(16'h0A8, 32'h0000_0071, status);
      chip.register_read(16'h0B0, data, status);
      check(status == 8'h00 && data == 32'hC100_0107,
            $sformatf("TRAINING_STATUS of port B reads 0x%08h, status 0x%02h", data, status));
      chip.register_write(16'h0A8, 32'h0000_0013, status);
      chip.register_read(16'h0AC, data, status);
      check(status == 8'h00 && data == 0, $sformatf("LANE_RESULT of receiver 3 reads 0x%08h, status 0x%02h", data, status));
      chip.register_read(16'h0D4, data, status);
      check(status == 8'h00 && data[23:16] == 8'd1 && data[3:0] == 4'd3,
            $sformatf("DIAG_READS reads 0x%08h after one timeout and three requests", data));

      // a USB reset while a read waits: no response, its answer discarded, the next read its own
      begin
        logic [31:0] reads_before;
        logic [31:0] reads_after;
        longint deadline;
        int errors_before;
        errors_before = chip.errors;
        receivers[0].model.answer_clocks = 25;
        chip.register_write(16'h0A8, 32'h0000_0040, status);
        chip.register_read(16'h0D4, reads_before, status);
        chip.send_bytes('{8'h02, 8'h00, 8'hAC}, 0);
        deadline = $time + 5_000_000;
        while (!(registers.waiting && registers.launched) && $time < deadline) @(posedge core_clk);
        check(registers.waiting && registers.launched, "the LANE_RESULT read reached the register bus and launched");
        usb_reset_after_edge();
        #(300_000);
        chip.purge();
        power_reset[7] = 1'b0;
        #(2_000_000);
        check(chip.errors == errors_before,
              $sformatf("no byte of a response to the cut read reached the host (%s)", chip.first_error));
        chip.register_read(16'h0D4, reads_after, status);
        check(status == 8'h00 && reads_after[23:16] == reads_before[23:16] && reads_after[15:8] == reads_before[15:8] + 8'd1 &&
              reads_after[3:0] == reads_before[3:0] + 4'd1,
              $sformatf("a read cut by a USB reset counts no timeout and its answer is discarded: DIAG_READS 0x%08h, then 0x%08h",
                        reads_before, reads_after));
        receivers[0].model.answer_clocks = 8;
        chip.register_write(16'h0A8, 32'h0000_0050, status);
        chip.register_read(16'h0AC, data, status);
        check(status == 8'h00 && data == 32'hC000_0005,
              $sformatf("the read after the USB reset returns 0x%08h with status 0x%02h, its own lane 5 is 0xC0000005",
                        data, status));
      end
    end

    // Model and SDRAM checks over the whole run
    check(chip.errors == 0, $sformatf("USB pins kept the protocol (%0d violations, %s)", chip.errors, chip.first_error));
    check(sdram.errors == 0, $sformatf("SDRAM kept every rule (%0d violations, %s)", sdram.errors, sdram.first_error));
    $display("%s", chip.summary());
    $display("%s", sdram.summary());
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Bound the run
  initial begin
    #50_000_000_000;
    $display("FAIL control test timed out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
