// Flash-side back-end model
`timescale 1ps / 1ps

module flash_model (
  input  logic        link_clock,
  input  logic [10:0] link_data,
  output logic        credit_clock,
  output logic        credit_data
);

  import link_crc::*;

  localparam logic [43:0] TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] MARKER = 44'h777_7777_7777;
  localparam logic [43:0] IDLE = 44'hBCC_CCCC_CCCC;
  localparam logic [31:0] CREDIT_TRAINING = 32'h1111_1111;
  localparam int PAYLOAD_SYMBOLS = 745;
  localparam int PAYLOAD_BYTES = 4096;
  localparam int REALIGN_AFTER = 4;
  localparam real NOMINAL_UI_PS = 2000.0;

  // Settings and counts of the model API
  int buffers = 16;
  bit withhold = 1'b0;
  int free_delay_ns = 2000;
  int frames_ok = 0;
  int frames_bad_crc = 0;
  int aborts = 0;

  // Further settings and counts
  int    ppm = 80;
  int    errors = 0;
  string last_error = "";
  int    data_frames = 0;
  int    buffers_in_use = 0;
  int    buffers_freed = 0;
  int    alignments = 0;
  bit    aligned = 1'b0;
  bit    verbose = 1'b0;

  function automatic void report_error(input string message);
    errors = errors + 1;
    last_error = message;
    $display("%t flash ERROR: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    if (verbose) $display("%t flash: %s", $realtime, message);
  endfunction

  // Cumulative freed count carried by the credit messages
  function automatic int freed_count();
    return buffers + buffers_freed;
  endfunction

  function automatic bit all_buffers_free();
    return buffers_in_use == 0;
  endfunction

  // Stop credit messages for a while
  real credit_stop_until = 0.0;

  task automatic credit_lane_loss(input int duration_ns);
    note($sformatf("credit lane stopped for %0d ns", duration_ns));
    credit_stop_until = $realtime + 1000.0 * duration_ns;
  endtask

  // Stop the forwarded credit clock for a while
  real credit_clock_stop_until = 0.0;

  task automatic credit_clock_stop(input int duration_ns);
    note($sformatf("credit clock stopped for %0d ns", duration_ns));
    credit_clock_stop_until = $realtime + 1000.0 * duration_ns;
  endtask

  // Decoded frames
  int          frame_port[$];
  int          frame_cid[$];
  int          frame_unit[$];
  bit          frame_last[$];
  bit          frame_abort[$];
  bit          frame_crc_ok[$];
  logic [7:0]  frame_bytes[$];

  function automatic bit receive_frame(output int port, output int cid, output int unit, output bit last,
                                       output bit abort, output bit crc_ok,
                                       output logic [7:0] payload[4096]);
    port = 0;
    cid = 0;
    unit = 0;
    last = 1'b0;
    abort = 1'b0;
    crc_ok = 1'b0;
    for (int index = 0; index < PAYLOAD_BYTES; index++) payload[index] = 8'h00;
    if (frame_port.size() == 0) return 1'b0;
    port = frame_port.pop_front();
    cid = frame_cid.pop_front();
    unit = frame_unit.pop_front();
    last = frame_last.pop_front();
    abort = frame_abort.pop_front();
    crc_ok = frame_crc_ok.pop_front();
    if (!abort)
      for (int index = 0; index < PAYLOAD_BYTES; index++) payload[index] = frame_bytes.pop_front();
    return 1'b1;
  endfunction

  // Back-end receiver
  link_deserializer #(.LANES(11)) deserializer (.clock(link_clock), .data(link_data));

  typedef enum int {FRAME_IDLE, FRAME_HEADER, FRAME_PAYLOAD, FRAME_CRC} frame_state_t;

  frame_state_t frame_state = FRAME_IDLE;
  bit           checking = 1'b0;
  int           check_position = 0;
  int           check_blocks = 0;
  bit           was_locked = 1'b0;
  bit           frame_is_abort = 1'b0;
  logic [43:0]  header;
  logic [31:0]  frame_crc;
  int           payload_index = 0;
  logic [7:0]   payload_buffer[PAYLOAD_BYTES];
  bit           spare_bits_zero = 1'b1;
  int           unknown_symbols = 0;
  real          free_time[$];

  function automatic void realign(input string reason);
    note($sformatf("realigning: %s", reason));
    aligned = 1'b0;
    checking = 1'b0;
    was_locked = 1'b0;
    frame_state = FRAME_IDLE;
    unknown_symbols = 0;
    deserializer.restart();
  endfunction

  // Store payload symbol k at bits 44k+43:44k of the unit
  function automatic void take_payload(input logic [43:0] symbol);
    for (int bit_index = 0; bit_index < 44; bit_index++) begin
      int position;
      position = 44 * payload_index + bit_index;
      if (position < 8 * PAYLOAD_BYTES)
        payload_buffer[position / 8][position % 8] = symbol[bit_index];
      else if (symbol[bit_index])
        spare_bits_zero = 1'b0;
    end
    payload_index = payload_index + 1;
  endfunction

  function automatic void finish_frame(input logic [43:0] symbol);
    bit crc_ok;
    crc_ok = symbol[43:32] == 12'h000 && symbol[31:0] == frame_crc;
    if (crc_ok && (header[42:40] != 3'b000 || header[14:0] != 15'h0000))
      report_error($sformatf("frame header %h has reserved bits set", header));
    if (crc_ok && !frame_is_abort && !spare_bits_zero)
      report_error("frame payload spare bits are not zero");
    frame_port.push_back(int'(header[43]));
    frame_cid.push_back(int'(header[39:24]));
    frame_unit.push_back(int'(header[23:16]));
    frame_last.push_back(header[15]);
    frame_abort.push_back(frame_is_abort);
    frame_crc_ok.push_back(crc_ok);
    if (!frame_is_abort)
      for (int index = 0; index < PAYLOAD_BYTES; index++) frame_bytes.push_back(payload_buffer[index]);
    if (!crc_ok) frames_bad_crc = frames_bad_crc + 1;
    else if (frame_is_abort) aborts = aborts + 1;
    else frames_ok = frames_ok + 1;
    note($sformatf("%s frame port %0d CID %h unit %0d last %0d crc %s", frame_is_abort ? "abort" : "data",
                   header[43], header[39:24], header[23:16], header[15], crc_ok ? "good" : "bad"));

    // Hold a unit buffer for every data frame
    if (!frame_is_abort) begin
      real delay;
      delay = 1000.0 * free_delay_ns * (0.5 + ($urandom % 1001) / 1000.0);
      free_time.push_back($realtime + delay);
    end
    frame_state = FRAME_IDLE;
  endfunction

  // Decode one symbol
  function automatic void take_symbol(input logic [43:0] symbol);
    if (checking) begin
      if (symbol != (check_position == 6 ? MARKER : TRAINING)) begin
        realign($sformatf("training check failed on %h", symbol));
        return;
      end
      if (check_position == 6) check_blocks = check_blocks + 1;
      if (check_position == 6 && check_blocks > 1) begin
        checking = 1'b0;
        aligned = 1'b1;
        alignments = alignments + 1;
        note("receiver aligned");
      end
      check_position = (check_position + 1) % 7;
      return;
    end

    case (frame_state)
      FRAME_IDLE: begin
        if (symbol == IDLE || symbol == TRAINING || symbol == MARKER) begin
          unknown_symbols = 0;
        end else if (symbol[43:36] == 8'hFB && symbol[31:0] == 32'h0
                     && (symbol[35:32] == 4'h1 || symbol[35:32] == 4'h2)) begin
          unknown_symbols = 0;
          frame_is_abort = symbol[35:32] == 4'h2;
          frame_state = FRAME_HEADER;
        end else begin
          report_error($sformatf("symbol %h outside a frame", symbol));
          unknown_symbols = unknown_symbols + 1;
          if (unknown_symbols >= REALIGN_AFTER) realign("unknown symbols");
        end
      end
      FRAME_HEADER: begin
        header = symbol;
        frame_crc = crc32_symbol(32'hFFFF_FFFF, symbol);
        payload_index = 0;
        spare_bits_zero = 1'b1;
        if (frame_is_abort) begin
          frame_state = FRAME_CRC;
        end else begin
          data_frames = data_frames + 1;
          buffers_in_use = buffers_in_use + 1;
          if (data_frames > freed_count())
            report_error($sformatf("data frame %0d sent against a freed count of %0d", data_frames, freed_count()));
          frame_state = FRAME_PAYLOAD;
        end
      end
      FRAME_PAYLOAD: begin
        frame_crc = crc32_symbol(frame_crc, symbol);
        take_payload(symbol);
        if (payload_index == PAYLOAD_SYMBOLS) frame_state = FRAME_CRC;
      end
      FRAME_CRC: finish_frame(symbol);
      default: ;
    endcase
  endfunction

  always begin
    #(8000);
    if (deserializer.locked && !was_locked) begin
      was_locked = 1'b1;
      checking = 1'b1;
      check_position = 6;
      check_blocks = 0;
    end
    while (deserializer.words.size() > 0) take_symbol(deserializer.words.pop_front());
  end

  // Free unit buffers after their delay
  always begin
    #(8000);
    if (!withhold) begin
      for (int index = free_time.size() - 1; index >= 0; index--) begin
        if (free_time[index] <= $realtime) begin
          free_time.delete(index);
          buffers_in_use = buffers_in_use - 1;
          buffers_freed = buffers_freed + 1;
        end
      end
    end
  end

  // Credit lane from the flash board's own clock
  logic        clock_line = 1'b0;
  logic        data_line = 1'b0;
  real         edge_time;
  logic [31:0] message;
  logic [15:0] count;

  /* verilator lint_off ZERODLY */
  initial begin
    edge_time = 1500.0;
    forever begin
      count = 16'(freed_count());
      if ($realtime < credit_stop_until)
        message = 32'h0000_0000;
      else if (!aligned)
        message = CREDIT_TRAINING;
      else
        message = {8'hB5, count, crc8_count(count)};
      for (int slot = 31; slot >= 0; slot--) begin
        #(edge_time - $realtime);
        if ($realtime >= credit_clock_stop_until) clock_line = ~clock_line;
        data_line = message[slot];
        edge_time = edge_time + NOMINAL_UI_PS / (1.0 + ppm * 1.0e-6);
      end
    end
  end

  /* verilator lint_on ZERODLY */

  assign credit_clock = clock_line;
  assign credit_data = data_line;

endmodule
