// ECP5 cell simulation models
`timescale 1ps / 1ps

// PLL with static dividers and phase
//
// Follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// sections on the PLL dividers and on static phase adjustment. The output
// chosen by FEEDBK_PATH runs at Fin * CLKFB_DIV / CLKI_DIV and is phase
// aligned to CLKI, the VCO runs at that frequency times the output's own
// divider, and every other output runs at Fvco / CLKOSx_DIV. An output's
// phase against the feedback output is the difference of their
// (CPHASE + FPHASE / 8) settings in VCO periods. Dynamic phase stepping,
// standby and the per-output enable pins are not modelled.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  // The enables are untyped, because the pll wrapper sets them from a
  // conditional expression, which Icarus cannot cast to a string.
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Input cycles of stable period before LOCK rises. The silicon takes far
  // longer, and a short count keeps simulated start-up brief.
  localparam integer LOCK_CYCLES = 32;

  function automatic integer divider(input integer index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase(input integer index);
    case (index)
      0: return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1: return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2: return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  logic [3:0] clock_out = '0;
  logic       locked = 1'bx;
  logic       running = 1'b0;
  bit         enabled[4];
  real        input_period = 0.0;
  real        measured_period;
  real        anchor_time = 0.0;
  real        last_input_edge = -1.0;
  integer     stable_cycles = 0;
  integer     reference_count = 0;
  integer     feedback = 0;
  string      setting;
  logic       reference_lost = 1'b0;

  // Hold LOCK unknown until 1 ps and only then drive it low. Icarus misses
  // an edge made by an initial value, so a reset synchronizer whose clock
  // waits for lock would otherwise never see its reset rise.
  initial #1 locked = 1'b0;

  // Check settings
  initial begin
    setting = FEEDBK_PATH;
    if (setting == "CLKOS" || setting == "INT_OS") feedback = 1;
    if (setting == "CLKOS2" || setting == "INT_OS2") feedback = 2;
    if (setting == "CLKOS3" || setting == "INT_OS3") feedback = 3;
    enabled[0] = CLKOP_ENABLE == "ENABLED";
    enabled[1] = CLKOS_ENABLE == "ENABLED";
    enabled[2] = CLKOS2_ENABLE == "ENABLED";
    enabled[3] = CLKOS3_ENABLE == "ENABLED";
    if (CLKI_DIV < 1 || CLKFB_DIV < 1 || CLKOP_DIV < 1 || CLKOS_DIV < 1
        || CLKOS2_DIV < 1 || CLKOS3_DIV < 1)
      $fatal(1, "%m: EHXPLLL divider below 1");
    setting = DPHASE_SOURCE;
    if (setting == "ENABLED")
      $display("%m: EHXPLLL dynamic phase adjustment is not modelled");
  end

  // Measure the reference and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      locked <= 1'b0;
      running <= 1'b0;
      stable_cycles = 0;
      last_input_edge = -1.0;
    end else begin
      if (last_input_edge >= 0.0) begin
        measured_period = $realtime - last_input_edge;
        if (input_period > 0.0 && measured_period > 0.99 * input_period
            && measured_period < 1.01 * input_period) begin
          stable_cycles = stable_cycles + 1;
        end else begin
          stable_cycles = 0;
          locked <= 1'b0;
        end
        // Keep the period from before a stopped reference, so the outputs
        // restart at their own rate while the lock count starts again.
        if (!(input_period > 0.0 && measured_period > 3.0 * input_period))
          input_period = measured_period;
        running <= 1'b1;
      end
      last_input_edge = $realtime;
      if (reference_count % CLKI_DIV == 0) anchor_time = $realtime;
      reference_count = reference_count + 1;
      if (stable_cycles >= LOCK_CYCLES) locked <= 1'b1;
    end
  end

  // Drop lock while the reference is stopped
  always begin
    #1000;
    reference_lost = input_period > 0.0 && $realtime - last_input_edge > 3.0 * input_period;
  end

  // Generate each output against the latest reference anchor
  /* verilator lint_off ZERODLY */
  for (genvar output_index = 0; output_index < 4; output_index++) begin : output_clock
    real last_rise;
    real feedback_period;
    real vco_period;
    real period;
    real offset;
    real next_rise;
    integer cycles;

    initial begin : generate_edges
      last_rise = -1.0e12;
      clock_out[output_index] = 1'b0;
      forever begin
        wait (running && !reference_lost && enabled[output_index] && RST !== 1'b1);
        feedback_period = input_period * CLKI_DIV / CLKFB_DIV;
        vco_period = feedback_period / divider(feedback);
        period = vco_period * divider(output_index);
        offset = vco_period * (phase(output_index) - phase(feedback));
        while (offset < 0.0) offset = offset + period;
        while (offset >= period) offset = offset - period;
        next_rise = anchor_time + offset;
        if (last_rise > 0.0 && $realtime - last_rise < 2.0 * period) begin
          // Keep the output's own period and snap it to the VCO grid of the
          // latest reference edge, because an output slower than the
          // reference would otherwise restart on every reference edge.
          cycles = $rtoi((last_rise + period - next_rise) / vco_period + 1000.5) - 1000;
          next_rise = next_rise + cycles * vco_period;
        end else if (next_rise < $realtime) begin
          cycles = $rtoi(($realtime - next_rise) / period) + 1;
          next_rise = next_rise + cycles * period;
        end
        if (next_rise < $realtime) next_rise = next_rise + period;
        #(next_rise - $realtime);
        if (running && !reference_lost && RST !== 1'b1) begin
          clock_out[output_index] = 1'b1;
          last_rise = $realtime;
          #(period / 2.0);
          clock_out[output_index] = 1'b0;
        end
      end
    end
  end
  /* verilator lint_on ZERODLY */

  assign CLKOP = clock_out[0];
  assign CLKOS = clock_out[1];
  assign CLKOS2 = clock_out[2];
  assign CLKOS3 = clock_out[3];
  assign LOCK = locked & ~reference_lost;
  assign INTLOCK = locked & ~reference_lost;
  assign REFCLK = CLKI;
  assign CLKINTFB = clock_out[feedback];

endmodule

// Edge clock synchronizer
//
// Follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// section on the edge clock synchronization block. STOP is taken while the
// clock is low, so the output stops low without a runt pulse.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule

// Edge clock bridge
//
// Follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// section on the edge clock bridge. SEL picks CLK1 when high.
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  assign ECSOUT = SEL ? CLK1 : CLK0;

endmodule

// Edge clock divider
//
// Follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// section on the clock divider (CLKDIVF). Only DIV "2.0" is modelled. The
// output rises with a rising input edge, RST holds it low, and a rising
// ALIGNWD holds the output for one extra input cycle, which slips the word
// boundary of the gearing cells by two bits.
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  logic divided = 1'b0;
  logic align_previous = 1'b0;

  initial
    if (DIV != "2.0") $fatal(1, "%m: CLKDIVF model supports DIV \"2.0\" only, got \"%s\"", DIV);

  // Toggle on every rising input edge
  wire align = ALIGNWD === 1'b1;

  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      divided <= 1'b0;
      align_previous <= 1'b0;
    end else begin
      align_previous <= align;
      if (!(align && !align_previous)) divided <= ~divided;
    end
  end

  assign CDIVX = divided;

endmodule

// Global clock buffer with enable
//
// Follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide,
// section on the dynamic clock control (DCC). CE is taken while the clock
// is low, so the gated clock has no runt pulse.
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  logic enable = 1'b1;

  always @(CLKI or CE)
    if (!CLKI) enable <= CE;

  assign CLKO = CLKI & enable;

endmodule

// Dynamic input delay
//
// Follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
// section on the input delay (DELAYF), and the vendor's published
// simulation behaviour for the cell. In USER_DEFINED mode the line starts
// at DEL_VALUE taps of 25 ps, LOADN low returns it to DEL_VALUE, and each
// falling edge of MOVE steps it by one of 128 taps: DIRECTION low adds
// delay, high removes it. CFLAG is high while the line sits at the end it
// was last moved towards. Other modes give a fixed delay of zero.
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS = 128;
  localparam bit USER = DEL_MODE == "USER_DEFINED";

  integer tap = USER ? DEL_VALUE : 0;
  logic   decrease = 1'b0;
  logic   delayed = 1'b0;

  initial
    if (DEL_VALUE < 0 || DEL_VALUE >= TAPS) $fatal(1, "%m: DELAYF DEL_VALUE %0d out of range", DEL_VALUE);

  // Load and step
  always @(negedge LOADN or negedge MOVE) begin
    if (!LOADN) begin
      tap = USER ? DEL_VALUE : 0;
      decrease = 1'b0;
    end else if (USER) begin
      decrease = DIRECTION;
      if (!DIRECTION && tap < TAPS - 1) tap = tap + 1;
      if (DIRECTION && tap > 0) tap = tap - 1;
    end
  end

  // Delay each transition on its own. A forked process per edge keeps the
  // delay a transport delay, because Verilator suspends an always block on
  // an intra-assignment delay and would swallow pulses shorter than it.
  // The edge is handed to an automatic task, because Icarus rejects
  // automatic variables in a static block. Passing A itself to the task
  // does not settle under Verilator, so it is copied first.
  /* verilator lint_off ZERODLY */
  task automatic delay_edge(input logic value, input integer delay);
    #(delay);
    delayed = value;
  endtask

  always @(A) begin
    logic   value;
    integer delay;
    value = A;
    delay = tap * TAP_PS;
    fork
      delay_edge(value, delay);
    join_none
  end
  /* verilator lint_on ZERODLY */

  // Take the level that the input holds from time zero, because an
  // initialised variable raises no event in Icarus.
  initial #1 delayed = A;

  assign Z = delayed;
  assign CFLAG = decrease ? (tap == 0) : (tap == TAPS - 1);

endmodule

// 4:1 DDR input gearing
//
// Follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
// sections on the generic DDR X2 receive interfaces (IDDRX2F). D is sampled
// on both edges of ECLK and the four samples taken before each rising SCLK
// edge appear on Q0 (earliest) to Q3, 100 ps after that edge. A data edge
// within 60 ps of a sampling edge gives a random bit, so an eye search finds
// the real edges of the eye. A rising ALIGNWD slips the word by one bit.
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  localparam real WINDOW_PS = 60.0;
  localparam integer OUTPUT_PS = 100;
  localparam integer HISTORY = 16;

  real        data_change = -1.0e12;
  real        edge_time = -1.0e12;
  real        sample_time[HISTORY];
  logic       sample_value[HISTORY];
  integer     sample_count = 0;
  integer     last_slot = 0;
  integer     newest;
  integer     position;
  integer     slip = 0;
  logic       align_previous = 1'b0;
  logic [3:0] next_word;
  logic [3:0] word = '0;

  initial
    for (int index = 0; index < HISTORY; index++) begin
      sample_time[index] = -1.0e12;
      sample_value[index] = 1'b0;
    end

  // Spoil the last sample on a hold violation
  always @(D) begin
    data_change = $realtime;
    if (data_change - edge_time <= WINDOW_PS) sample_value[last_slot] = 1'($urandom);
  end

  // Sample on both ECLK edges
  always @(ECLK) begin
    if (ECLK === 1'b1 || ECLK === 1'b0) begin
      edge_time = $realtime;
      last_slot = sample_count % HISTORY;
      sample_time[last_slot] = edge_time;
      if (D !== 1'b0 && D !== 1'b1)
        sample_value[last_slot] = D;
      else if (edge_time - data_change < WINDOW_PS)
        sample_value[last_slot] = 1'($urandom);
      else
        sample_value[last_slot] = D;
      sample_count = sample_count + 1;
    end
  end

  // Present four samples per SCLK
  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      word <= '0;
      slip = 0;
      align_previous = 1'b0;
    end else begin
      if (ALIGNWD === 1'b1 && !align_previous) slip = (slip + 1) % 4;
      align_previous = ALIGNWD === 1'b1;
      newest = sample_count - 1;
      while (newest >= 0 && sample_time[newest % HISTORY] >= $realtime) newest = newest - 1;
      newest = newest - slip;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        position = newest - 3 + bit_index;
        next_word[bit_index] = position >= 0 ? sample_value[position % HISTORY] : 1'b0;
      end
      word <= #(OUTPUT_PS) next_word;
    end
  end

  assign Q0 = word[0];
  assign Q1 = word[1];
  assign Q2 = word[2];
  assign Q3 = word[3];

endmodule

// 4:1 DDR output gearing
//
// Follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
// sections on the generic DDR X2 transmit interfaces (ODDRX2F). D0 to D3
// are taken on each rising SCLK edge and sent on the following ECLK edges,
// D0 first, starting at the ECLK edge that coincides with SCLK.
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  logic       serial = 1'b0;
  logic [3:0] word;

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      serial = 1'b0;
    end else begin
      word = {D3, D2, D1, D0};
      serial = word[0];
      @(negedge ECLK) if (RST !== 1'b1) serial = word[1];
      @(posedge ECLK) if (RST !== 1'b1) serial = word[2];
      @(negedge ECLK) if (RST !== 1'b1) serial = word[3];
    end
  end

  assign Q = serial;

endmodule

// I/O buffers
//
// Follow the ECP5 and ECP5-5G sysI/O Usage Guide. T high releases the pad.
module IB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OBZ (
  input  I,
  input  T,
  output O
);
  assign O = T ? 1'bz : I;
endmodule

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// 1:1 DDR output
//
// Follows the ECP5 and ECP5-5G High-Speed I/O Interface technical note,
// section on the generic DDR X1 transmit interface (ODDRX1F). D0 and D1 are
// taken on each rising SCLK edge, D0 is sent while SCLK is high and D1 while
// it is low. RST clears the output.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic first;
  logic second;

  always @(posedge SCLK or posedge RST) begin
    if (RST === 1'b1) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule

// I/O cell registers
//
// Follow the ECP5 and ECP5-5G sysI/O Usage Guide, section on the input and
// output registers, and the FPGA Libraries Reference Guide entries for the
// cells. SP is the clock enable. The B cells preset asynchronously on PD, the
// D cells clear asynchronously on CD.
module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input      PD,
  input      D,
  input      SP,
  input      SCLK,
  output reg Q
);

  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;

endmodule

module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input      CD,
  input      D,
  input      SP,
  input      SCLK,
  output reg Q
);

  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;

endmodule

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input      CD,
  input      D,
  input      SP,
  input      SCLK,
  output reg Q
);

  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;

endmodule
