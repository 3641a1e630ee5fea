// SDRAM model self-test
`timescale 1ps / 1ps

// Controller stand-in and model, running one scenario at a time
module sdram_scenario;

  bit    running = 1'b0;
  bit    data_ok = 1'b1;
  string data_error = "";

  localparam int POWER_UP = 20000;

  logic        clock = 1'b0;
  logic        sdram_clock;
  logic        cs_n = 1'b1;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] address = '0;
  logic [3:0]  dqm = 4'hF;
  logic [31:0] dq_out = '0;
  logic        dq_drive = 1'b0;
  wire  [31:0] dq;

  assign dq = dq_drive ? dq_out : 32'hzzzz_zzzz;

  // The pin clock lags the controller clock by half a period, as at the top level
  always #5000 clock = ~clock;
  assign #5000 sdram_clock = clock;

  sdram_model model (
    .sdram_clock, .sdram_cs_n(cs_n), .sdram_ras_n(ras_n), .sdram_cas_n(cas_n), .sdram_we_n(we_n),
    .sdram_ba(ba), .sdram_address(address), .sdram_dq(dq), .sdram_dqm(dqm), .controller_drive(dq_drive)
  );

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH = 3'b001, MODE = 3'b000, NOP = 3'b111;
  localparam logic [12:0] MODE_VALUE = 13'h033;

  // A scenario is a list of steps, each taking the clocks that it names, so
  // that one executor loop serves every scenario.
  typedef enum int { COMMAND, IDLE, WRITE_BURST, READ_BURST, DRIVE, REINITIALISE, CHECK_WORD, CONTENTION } kind_t;
  typedef struct packed {
    kind_t       kind;
    logic [2:0]  strobes;
    logic [1:0]  bank;
    logic [12:0] address;
    int          clocks;
    logic [31:0] data;
    logic [3:0]  mask;
    logic [3:0]  mask_written;
  } step_t;
  logic [$bits(step_t) - 1:0] steps[$];

  function automatic void add(input kind_t kind, input logic [2:0] strobes, input logic [1:0] bank,
                              input logic [12:0] address, input int clocks, input logic [31:0] data = 0,
                              input logic [3:0] mask = 0, input logic [3:0] mask_written = 0);
    step_t step;
    step.kind = kind;
    step.strobes = strobes;
    step.bank = bank;
    step.address = address;
    step.clocks = clocks;
    step.data = data;
    step.mask = mask;
    step.mask_written = mask_written;
    steps.push_back(step);
  endfunction

  // A command, then the clocks until the next step
  function automatic void command(input logic [2:0] strobes, input logic [1:0] bank, input logic [12:0] address,
                                  input int after = 1);
    add(COMMAND, strobes, bank, address, after);
  endfunction

  function automatic void idle(input int clocks);
    add(IDLE, NOP, 0, 0, clocks);
  endfunction

  function automatic void initialise(input int refreshes, input logic [12:0] mode);
    idle(POWER_UP + 2);
    command(PRECHARGE, 0, 13'h400, 2);
    for (int i = 0; i < refreshes; i++) command(REFRESH, 0, 0, 7);
    command(MODE, 0, mode, 2);
  endfunction

  // Scenario steps. A command takes one clock plus its "after" count, so
  // command(x, .., 1) then command(y, ..) puts them two clocks apart.
  function automatic void build(input int number);
    case (number)
      // Legal traffic: masked writes, masked reads, refresh, auto precharge
      0: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 1, 13'h0123, 2);
        add(WRITE_BURST, WRITE, 1, 9'h010, 3, 32'h1122_3344, 4'b0101);
        add(READ_BURST, READ, 1, 9'h010, 0, 32'h1122_3344, 4'b0000, 4'b0101);
        add(READ_BURST, READ, 1, 9'h010, 0, 32'h1122_3344, 4'b0011, 4'b0101);
        add(CHECK_WORD, NOP, 1, 13'h0123, 0, 32'h1122_3347, 4'h3);
        command(PRECHARGE, 1, 0, 2);
        command(REFRESH, 0, 0, 7);
        command(ACTIVE, 2, 13'h1FFF, 2);
        add(WRITE_BURST, WRITE, 2, 13'h5F8, 5, 32'h2000_0000, 4'h0);
        command(ACTIVE, 2, 13'h1FFF, 2);
        add(READ_BURST, READ, 2, 9'h1F8, 0, 32'h2000_0000, 4'h0, 4'h0);
        command(PRECHARGE, 0, 13'h400, 2);
        for (int i = 0; i < 40; i++) command(REFRESH, 0, 0, 700);
      end
      // Power-up wait
      1: begin
        idle(100);
        command(PRECHARGE, 0, 13'h400);
      end
      // Initialisation order
      2: begin
        idle(POWER_UP + 2);
        command(REFRESH, 0, 0);
      end
      // Mode register value, CAS latency 2
      3: initialise(8, 13'h023);
      // Seven refreshes
      4: initialise(7, MODE_VALUE);
      // tRCD
      5: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 5, 0);
        command(READ, 0, 0);
      end
      // tRP
      6: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 5, 6);
        command(PRECHARGE, 0, 0, 0);
        command(ACTIVE, 0, 6);
      end
      // tRAS minimum
      7: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 5, 3);
        command(PRECHARGE, 0, 0);
      end
      // tRAS maximum
      8: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 3, 5, 10010);
        command(PRECHARGE, 3, 0);
      end
      // tRC, which tRAS and tRP together imply at these figures
      9: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 5, 2);
        command(PRECHARGE, 0, 0, 1);
        command(ACTIVE, 0, 6);
      end
      // tRFC
      10: begin
        initialise(8, MODE_VALUE);
        command(REFRESH, 0, 0, 4);
        command(ACTIVE, 0, 5);
      end
      // tRRD
      11: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 5, 0);
        command(ACTIVE, 1, 5);
      end
      // tWR
      12: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 5, 2);
        add(WRITE_BURST, WRITE, 0, 0, 0, 32'h55, 4'h0);
        command(PRECHARGE, 0, 0);
      end
      // tMRD
      13: begin
        idle(POWER_UP + 2);
        command(PRECHARGE, 0, 13'h400, 2);
        for (int i = 0; i < 8; i++) command(REFRESH, 0, 0, 7);
        command(MODE, 0, MODE_VALUE, 0);
        command(ACTIVE, 0, 5);
      end
      // Refresh interval
      14: begin
        initialise(8, MODE_VALUE);
        idle(800);
        command(REFRESH, 0, 0);
      end
      // READ to a closed bank
      15: begin
        initialise(8, MODE_VALUE);
        command(READ, 2, 0);
      end
      // ACTIVE on an open bank
      16: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 2, 1, 8);
        command(ACTIVE, 2, 2);
      end
      // AUTO REFRESH with a bank open
      17: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 2, 1, 8);
        command(REFRESH, 0, 0);
      end
      // Read burst cut by a READ
      18: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 1, 1, 2);
        command(READ, 1, 0, 4);
        command(READ, 1, 8);
      end
      // Controller drives DQ during read data
      19: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 1, 1, 2);
        add(CONTENTION, READ, 1, 0, 12);
      end
      // WRITE right behind a READ, over its data
      20: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 1, 1, 2);
        command(READ, 1, 0, 8);
        add(WRITE_BURST, WRITE, 1, 8, 2, 32'h1, 4'h0);
      end
      // X on the address with CS# low
      21: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 0, 13'bx);
      end
      // Reset of the controller's domain with a row open, then a fresh start
      22: begin
        initialise(8, MODE_VALUE);
        command(ACTIVE, 1, 1, 4);
        add(REINITIALISE, NOP, 0, 0, 0);
        initialise(8, MODE_VALUE);
        command(REFRESH, 0, 0, 10);
      end
      // Declared reset that is never followed by initialisation
      23: begin
        initialise(8, MODE_VALUE);
        add(REINITIALISE, NOP, 0, 0, 0);
        idle(POWER_UP + 4000);
      end
      default: ;
    endcase
    idle(20);
  endfunction

  // Words of one read burst, taken three controller clocks after the READ
  logic [31:0] words[8];
  function automatic void check_words(input logic [31:0] first, input logic [3:0] mask_first,
                                      input logic [3:0] mask_written);
    // A byte masked on read is released, one masked on write was never written
    for (int k = 0; k < 8; k++) begin
      logic [31:0] want;
      bit ok;
      want = first + 32'(k);
      ok = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (k == 0 && mask_first[b]) ok &= words[k][8 * b +: 8] === 8'h00 || words[k][8 * b +: 8] === 8'hzz;
        else if (k == 0 && mask_written[b]) ok &= words[k][8 * b +: 8] === 8'h00 || words[k][8 * b +: 8] === 8'hxx;
        else ok &= words[k][8 * b +: 8] === want[8 * b +: 8];
      end
      if (!ok && data_ok) begin
        data_ok = 1'b0;
        data_error = $sformatf("read word %0d is 0x%08h, expected 0x%08h", k, words[k], want);
      end
    end
  endfunction

  // Run one scenario's steps, one controller clock at a time
  task automatic run(input int scenario);
    steps.delete();
    data_ok = 1'b1;
    data_error = "";
    @(posedge clock);
    model.restart();
    build(scenario);
    foreach (steps[n]) begin
      step_t step;
      step = step_t'(steps[n]);
      case (step.kind)
        COMMAND, IDLE: begin
          @(posedge clock);
          cs_n <= step.kind == IDLE;
          {ras_n, cas_n, we_n} <= step.strobes;
          ba <= step.bank;
          address <= step.address;
          dq_drive <= 1'b0;
          dqm <= 4'hF;
          for (int i = 0; i < step.clocks - (step.kind == IDLE); i++) begin
            @(posedge clock);
            cs_n <= 1'b1;
            {ras_n, cas_n, we_n} <= NOP;
            dq_drive <= 1'b0;
          end
        end
        WRITE_BURST: begin
          for (int k = 0; k < 8; k++) begin
            @(posedge clock);
            cs_n <= k != 0;
            {ras_n, cas_n, we_n} <= k == 0 ? WRITE : NOP;
            ba <= step.bank;
            address <= step.address;
            dq_drive <= 1'b1;
            dq_out <= step.data + 32'(k);
            dqm <= k == 0 ? step.mask : 4'h0;
          end
          for (int i = 0; i < step.clocks; i++) begin
            @(posedge clock);
            cs_n <= 1'b1;
            {ras_n, cas_n, we_n} <= NOP;
            dq_drive <= 1'b0;
            dqm <= 4'hF;
          end
        end
        READ_BURST, CONTENTION: begin
          // Word 0 is taken on the fourth edge after the READ
          for (int k = -3; k < 9 + step.clocks; k++) begin
            @(posedge clock);
            if (k >= 1 && k < 9) words[k - 1] = dq;
            cs_n <= k != -3;
            {ras_n, cas_n, we_n} <= k == -3 ? READ : NOP;
            ba <= step.bank;
            address <= step.address;
            dqm <= k == -2 ? step.mask : k >= 6 ? 4'hF : 4'h0;
            dq_drive <= step.kind == CONTENTION && k == 0;
            dq_out <= '1;
          end
          if (step.kind == READ_BURST) check_words(step.data, step.mask, step.mask_written);
        end
        REINITIALISE: model.expect_reinitialise();
        CHECK_WORD: begin
          logic [31:0] value;
          bit present;
          model.read_word({8'h00, step.address, step.bank, 9'h010 + 9'(step.mask)}, value, present);
          if ((value !== step.data || !present) && data_ok) begin
            data_ok = 1'b0;
            data_error = $sformatf("read_word gave 0x%08h, expected 0x%08h", value, step.data);
          end
        end
        default: ;
      endcase
    end
  endtask

endmodule

module sdram_model_test;

  localparam int SCENARIOS = 24;

  // Rule that each scenario must break, "" for none
  function automatic string expected_rule(input int scenario);
    case (scenario)
      1: return "power-up wait";
      2: return "initialisation order";
      3: return "mode register";
      4: return "initialisation order";
      5: return "tRCD";
      6: return "tRP";
      7: return "tRAS minimum";
      8: return "tRAS maximum";
      9: return "tRC";
      10: return "tRFC";
      11: return "tRRD";
      12: return "tWR";
      13: return "tMRD";
      14: return "refresh interval";
      15: return "READ to a closed bank";
      16: return "ACTIVE on an open bank";
      17: return "AUTO REFRESH with a bank open";
      18: return "burst interrupted";
      19: return "bus contention";
      20: return "burst interrupted";
      21: return "unknown pin";
      23: return "initialisation order";
      default: return "";
    endcase
  endfunction

  function automatic string scenario_name(input int scenario);
    case (scenario)
      0: return "legal traffic";
      21: return "unknown address pin";
      22: return "declared domain reset";
      23: return "declared reset without initialisation";
      default: return expected_rule(scenario);
    endcase
  endfunction

  int    passed = 0;
  int    failed = 0;

  sdram_scenario bench ();

  // Report one scenario
  task automatic judge(input int scenario, input int errors, input string first_error, input bit broke,
                       input bit data_ok, input string data_error);
    string rule;
    string name;
    bit ok;
    rule = expected_rule(scenario);
    name = $sformatf("scenario %0d, %s", scenario, scenario_name(scenario));
`ifdef VERILATOR
    // A two-state simulator cannot carry X onto a pin
    if (scenario == 21) begin
      $display("SKIP %s: needs a four-state simulator, run under Icarus", name);
      return;
    end
`endif
    if (rule == "") ok = errors == 0 && data_ok;
    else ok = broke;
    if (ok) begin
      passed = passed + 1;
      if (rule == "") $display("PASS %s", name);
      else $display("PASS %s: caught, %s", name, first_error);
    end else begin
      failed = failed + 1;
      if (!data_ok) $display("FAIL %s: %s", name, data_error);
      else if (rule == "") $display("FAIL %s: %0d violations, first %s", name, errors, first_error);
      else $display("FAIL %s: rule not caught (%0d violations, first %s)", name, errors, first_error);
    end
  endtask

  initial begin
    $display("sdram model self-test: %0d scenarios", SCENARIOS);
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      bench.run(scenario);
      judge(scenario, bench.model.errors, bench.model.first_error, bench.model.broke(expected_rule(scenario)),
            bench.data_ok, bench.data_error);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
