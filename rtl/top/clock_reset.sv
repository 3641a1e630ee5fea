// Clocks and resets

module clock_reset (
  input  logic osc_left,
  input  logic osc_right,
  input  logic backend_credit_clock,
  input  logic usb_clock,

  // SOFT_RESET bits, usb_clk levels, and the domains' reset levels in the same order
  input  logic [7:0] soft_reset,
  input  logic       port_a_rx_reset,
  input  logic       port_b_rx_reset,
  output logic [7:0] domain_in_reset,
  output logic       usb_power_reset,
  output logic [2:0] pll_locked,

  output logic core_clk,
  output logic core_reset,
  output logic sdram_clk,
  output logic sdram_reset,
  output logic usb_clk,
  output logic usb_reset,

  output logic tx_left_edge,
  output logic tx_left_clk,
  output logic tx_left_reset,
  output logic tx_right_edge,
  output logic tx_right_clk,
  output logic tx_right_reset,

  output logic credit_rx_edge,
  output logic credit_rx_clk,
  output logic credit_rx_reset
);

  logic [3:0] upper_left_clock;
  logic [3:0] upper_right_clock;
  logic [3:0] lower_left_clock;
  logic       upper_left_locked;
  logic       upper_right_locked;
  logic       lower_left_locked;

  // PLL_UL, VCO 500 MHz from osc_left
  // The SDRAM pin clock is forwarded by the trace unit's own ODDRX1F from
  // sdram_clk, so the PLL has no shifted output.
  pll #(
    .INPUT_DIVIDER    (1),
    .FEEDBACK_DIVIDER (10),
    .OUTPUT_DIVIDER_0 (2),
    .OUTPUT_DIVIDER_1 (5),
    .OUTPUT_DIVIDER_2 (10),
    .OUTPUT_ENABLE_3  (1'b0)
  ) upper_left (
    .clock_in  (osc_left),
    .reset     (1'b0),
    .clock_out (upper_left_clock),
    .locked    (upper_left_locked)
  );

  // PLL_UR, 250 MHz for the right edge clock
  pll #(
    .INPUT_DIVIDER    (1),
    .FEEDBACK_DIVIDER (10),
    .OUTPUT_DIVIDER_0 (2),
    .OUTPUT_ENABLE_1  (1'b0),
    .OUTPUT_ENABLE_2  (1'b0),
    .OUTPUT_ENABLE_3  (1'b0)
  ) upper_right (
    .clock_in  (osc_right),
    .reset     (1'b0),
    .clock_out (upper_right_clock),
    .locked    (upper_right_locked)
  );

  // PLL_LL, credit clock to 250 and 125 MHz
  pll #(
    .INPUT_DIVIDER    (1),
    .FEEDBACK_DIVIDER (1),
    .OUTPUT_DIVIDER_0 (2),
    .OUTPUT_DIVIDER_1 (4),
    .OUTPUT_ENABLE_2  (1'b0),
    .OUTPUT_ENABLE_3  (1'b0)
  ) lower_left (
    .clock_in  (backend_credit_clock),
    .reset     (1'b0),
    .clock_out (lower_left_clock),
    .locked    (lower_left_locked)
  );

  // global clocks
  global_buffer core_buffer (
    .clock_in  (upper_left_clock[2]),
    .enable    (1'b1),
    .clock_out (core_clk)
  );

  global_buffer sdram_buffer (
    .clock_in  (upper_left_clock[1]),
    .enable    (1'b1),
    .clock_out (sdram_clk)
  );

  global_buffer credit_buffer (
    .clock_in  (lower_left_clock[1]),
    .enable    (1'b1),
    .clock_out (credit_rx_clk)
  );

  // usb_clock enters on PCLKT1_0
  global_buffer usb_buffer (
    .clock_in  (usb_clock),
    .enable    (1'b1),
    .clock_out (usb_clk)
  );

  // The credit edge clock takes its own ECLKSYNCB, and no divider because
  // credit_rx_clk comes from the same PLL. Without the ECLKSYNCB the router
  // took the PLL output to bank 6 through the bank 7 edge clock path and left
  // the port A receive clock unroutable.
  edge_clock_buffer credit_edge_sync (
    .clock_in   (lower_left_clock[0]),
    .stop       (1'b0),
    .edge_clock (credit_rx_edge)
  );

  // transmit edge clocks and dividers
  edge_clock_divider tx_left_divider (
    .clock_in   (upper_left_clock[0]),
    .stop       (1'b0),
    .reset      (~upper_left_locked),
    .edge_clock (tx_left_edge),
    .slow_clock (tx_left_clk)
  );

  edge_clock_divider tx_right_divider (
    .clock_in   (upper_right_clock[0]),
    .stop       (1'b0),
    .reset      (~upper_right_locked),
    .edge_clock (tx_right_edge),
    .slow_clock (tx_right_clk)
  );

  // Domain resets, held until the source PLL locks and while the domain's
  // SOFT_RESET bit is set. The port receive domains take their bits in
  // host_link_rx.
  reset_sync core_sync (
    .clock     (core_clk),
    .reset_in  (~upper_left_locked | soft_reset[0]),
    .reset_out (core_reset)
  );

  reset_sync sdram_sync (
    .clock     (sdram_clk),
    .reset_in  (~upper_left_locked | soft_reset[6]),
    .reset_out (sdram_reset)
  );

  reset_sync tx_left_sync (
    .clock     (tx_left_clk),
    .reset_in  (~upper_left_locked | soft_reset[3]),
    .reset_out (tx_left_reset)
  );

  reset_sync tx_right_sync (
    .clock     (tx_right_clk),
    .reset_in  (~upper_right_locked | soft_reset[4]),
    .reset_out (tx_right_reset)
  );

  reset_sync credit_sync (
    .clock     (credit_rx_clk),
    .reset_in  (~lower_left_locked | soft_reset[5]),
    .reset_out (credit_rx_reset)
  );

  // The USB domain has no PLL of its own and follows the board oscillator.
  reset_sync usb_sync (
    .clock     (usb_clk),
    .reset_in  (~upper_left_locked | soft_reset[7]),
    .reset_out (usb_reset)
  );

  // The SOFT_RESET pulse generator must not be reset by its own usb_clk bit,
  // so it takes a USB reset of the PLL lock alone.
  reset_sync usb_power_sync (
    .clock     (usb_clk),
    .reset_in  (~upper_left_locked),
    .reset_out (usb_power_reset)
  );

  assign pll_locked = {lower_left_locked, upper_right_locked, upper_left_locked};

  assign domain_in_reset = {usb_reset, sdram_reset, credit_rx_reset, tx_right_reset, tx_left_reset,
                            port_b_rx_reset, port_a_rx_reset, core_reset};

endmodule
