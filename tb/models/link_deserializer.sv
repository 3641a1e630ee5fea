// Link lane deserializer
`timescale 1ps / 1ps

module link_deserializer #(
  parameter int LANES = 2,
  parameter int SAMPLE_OFFSET_PS = 1000,
  parameter int GUARD_PS = 300
) (
  input logic             clock,
  input logic [LANES-1:0] data
);

  localparam int WIDTH = 4 * LANES;
  localparam int NIBBLE_RUN = 4;
  localparam int MARKER_TIMEOUT_BITS = 1024;

  // Aligned words, the first one after lock being the lane marker
  logic [WIDTH-1:0] words[$];
  bit               locked = 1'b0;
  bit               reframing = 1'b0;
  int               restarts = 0;
  int               timing_errors = 0;
  int               lane_delay[LANES];

  logic [63:0] history[LANES];
  longint      bit_count = 0;
  longint      last_match[LANES];
  int          run[LANES];
  bit          nibble_locked[LANES];
  int          lane_phase[LANES];
  int          ones[LANES];
  longint      marker_bit[LANES];
  longint      marker_search_start = 0;
  longint      word_phase = 0;
  bit          searching_marker = 1'b0;
  real         last_sample = -1.0e12;
  real         last_change = -1.0e12;

  initial begin
    restart();
    restarts = 0;
  end

  // Keep the lane delays and take the word phase again from the next lane marker
  function automatic void reframe();
    locked = 1'b0;
    reframing = 1'b1;
    words.delete();
  endfunction

  // Drop alignment and search again
  function automatic void restart();
    locked = 1'b0;
    reframing = 1'b0;
    searching_marker = 1'b0;
    words.delete();
    restarts = restarts + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      last_match[lane] = -100;
      run[lane] = 0;
      nibble_locked[lane] = 1'b0;
      lane_phase[lane] = 0;
      ones[lane] = 0;
      marker_bit[lane] = -1;
      lane_delay[lane] = 0;
    end
  endfunction

  function automatic logic [3:0] nibble(input int lane, input int delay);
    return history[lane][delay +: 4];
  endfunction

  function automatic logic [WIDTH-1:0] aligned_word();
    logic [WIDTH-1:0] word;
    for (int lane = 0; lane < LANES; lane++) word[4 * lane +: 4] = nibble(lane, lane_delay[lane]);
    return word;
  endfunction

  // Take one bit from every lane
  function automatic void take_bits(input logic [LANES-1:0] bits);
    bit_count = bit_count + 1;
    for (int lane = 0; lane < LANES; lane++) history[lane] = {history[lane][62:0], bits[lane]};

    if (locked) begin
      if ((bit_count - word_phase) % 4 == 0) words.push_back(aligned_word());
      return;
    end

    // A lane marker on every lane at its own delay gives the word phase
    if (reframing) begin
      bit marker;
      marker = 1'b1;
      for (int lane = 0; lane < LANES; lane++) marker = marker && nibble(lane, lane_delay[lane]) == 4'b0111;
      if (marker) begin
        reframing = 1'b0;
        locked = 1'b1;
        word_phase = bit_count;
        words.push_back(aligned_word());
      end
      return;
    end

    // Find the training nibble on each lane
    if (!searching_marker) begin
      bit all_locked;
      all_locked = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (history[lane][3:0] == 4'b0001) begin
          run[lane] = bit_count - last_match[lane] == 4 ? run[lane] + 1 : 1;
          last_match[lane] = bit_count;
          if (run[lane] >= NIBBLE_RUN && !nibble_locked[lane]) begin
            nibble_locked[lane] = 1'b1;
            lane_phase[lane] = int'(bit_count % 4);
          end
        end
        all_locked = all_locked && nibble_locked[lane];
      end
      if (all_locked) begin
        searching_marker = 1'b1;
        marker_search_start = bit_count;
        for (int lane = 0; lane < LANES; lane++) begin
          ones[lane] = 0;
          marker_bit[lane] = -1;
        end
      end
      return;
    end

    // Find the lane marker on each lane
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(bit_count % 4) == lane_phase[lane] && marker_bit[lane] < 0) begin
        if (history[lane][3:0] == 4'b0001)
          ones[lane] = ones[lane] + 1;
        else if (history[lane][3:0] == 4'b0111 && ones[lane] >= NIBBLE_RUN)
          marker_bit[lane] = bit_count;
        else
          ones[lane] = 0;
      end
    end
    begin
      longint latest;
      longint earliest;
      bit     all_found;
      all_found = 1'b1;
      latest = 0;
      earliest = bit_count;
      for (int lane = 0; lane < LANES; lane++) begin
        if (marker_bit[lane] < 0) all_found = 1'b0;
        else begin
          if (marker_bit[lane] > latest) latest = marker_bit[lane];
          if (marker_bit[lane] < earliest) earliest = marker_bit[lane];
        end
      end
      if (all_found && latest == bit_count) begin
        if (latest - earliest >= 8) begin
          restart();
          return;
        end
        for (int lane = 0; lane < LANES; lane++) lane_delay[lane] = int'(latest - marker_bit[lane]);
        word_phase = latest;
        locked = 1'b1;
        words.push_back(aligned_word());
      end else if (bit_count - marker_search_start > longint'(MARKER_TIMEOUT_BITS)) begin
        restart();
      end
    end
  endfunction

  // Sample in the middle of each bit
  always @(data) begin
    last_change = $realtime;
    if (last_change - last_sample < GUARD_PS) timing_errors = timing_errors + 1;
  end

  always @(clock) begin
    #(SAMPLE_OFFSET_PS);
    last_sample = $realtime;
    if (last_sample - last_change < GUARD_PS) timing_errors = timing_errors + 1;
    take_bits(data);
  end

endmodule
