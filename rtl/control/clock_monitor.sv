// Clock-activity monitor

module clock_monitor (
  input  logic             core_clk,
  input  logic             core_reset,

  // free-running gray counts of port A, port B and the credit clock, each
  // in its own domain
  input  logic [15:0]      port_a_count_gray,
  input  logic [15:0]      port_b_count_gray,
  input  logic [15:0]      credit_count_gray,

  // PLL_UL, PLL_UR and PLL_LL lock, unsynchronized
  input  logic [2:0]       pll_locked_in,

  output logic [2:0][31:0] clock_khz,
  output logic [2:0]       pll_locked
);

  localparam int WINDOW_CLOCKS = 2000;

  function automatic logic [15:0] to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // bring every counter and lock into the core
  logic [2:0][15:0] count_seen;

  sync_level #(.WIDTH(16)) port_a_count_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (port_a_count_gray),
    .data_out (count_seen[0])
  );

  sync_level #(.WIDTH(16)) port_b_count_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (port_b_count_gray),
    .data_out (count_seen[1])
  );

  sync_level #(.WIDTH(16)) credit_count_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (credit_count_gray),
    .data_out (count_seen[2])
  );

  sync_level #(.WIDTH(3)) lock_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (pll_locked_in),
    .data_out (pll_locked)
  );

  // Take the counts over each window of 2,000 core clocks (40 us). A count
  // is half the forwarded clock, so kHz is the difference times 50.
  logic [10:0]      window_timer;
  logic [2:0][15:0] count_now;
  logic [2:0][15:0] count_start;
  logic [2:0][15:0] difference;

  always_comb
    for (int clock = 0; clock < 3; clock++)
      difference[clock] = count_now[clock] - count_start[clock];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      window_timer <= 11'(WINDOW_CLOCKS - 1);
      count_now    <= '0;
      count_start  <= '0;
      clock_khz    <= '0;
    end else begin
      for (int clock = 0; clock < 3; clock++)
        count_now[clock] <= to_binary(count_seen[clock]);

      if (window_timer == 11'd0) begin
        window_timer <= 11'(WINDOW_CLOCKS - 1);
        count_start  <= count_now;
        for (int clock = 0; clock < 3; clock++)
          clock_khz[clock] <= (32'(difference[clock]) << 5) + (32'(difference[clock]) << 4)
                            + (32'(difference[clock]) << 1);
      end else begin
        window_timer <= window_timer - 11'd1;
      end
    end
  end

endmodule
