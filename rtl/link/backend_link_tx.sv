// Back-end link transmitter

module backend_link_tx
  import engine_pkg::*;
(
  // frame stream, core_clk
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [127:0] frame_data,
  input  logic         frame_sop,
  input  logic         frame_eop,

  // transmit domain, tx_left_clk and its 250 MHz edge clock
  input  logic         tx_clk,
  input  logic         tx_edge_clk,
  input  logic         tx_reset,

  // credit receiver lock, a level from any domain
  input  logic         credit_locked,

  output logic         backend_tx_clock,
  output logic [10:0]  backend_tx_data,
  output logic         underrun,

  // the frame path is in reset, a core_clk level
  output logic         frame_path_reset
);

  localparam int LANES        = 11;
  localparam int BUFFER_BITS    = 168;
  localparam int SYMBOL_NIBBLES = 11;
  localparam int BEAT_NIBBLES   = 32;

  // Count whole frames written, in gray code, so that the transmit side
  // starts a frame only when all of it is in the FIFO. A frame must never
  // pause on the link, because its length is fixed.
  logic [9:0] frames_written;
  logic [9:0] frames_written_gray;

  // Restart the frame path on a core reset too, so the frame counts agree.
  // Training and lock follow the transmit domain reset alone.
  logic link_reset;
  logic frame_reset;

  // Reset the sequencer and the twelve lane cells from a synchronizer of
  // this unit, so that its flop is placed beside them. The domain's own
  // synchronizer is placed by the USB bridge, and its one net to the left
  // edge set the tx_left_clk margin. The copy asserts with the domain reset
  // and releases two clocks after it.
  reset_sync link_reset_sync (
    .clock     (tx_clk),
    .reset_in  (tx_reset),
    .reset_out (link_reset)
  );

  reset_sync frame_reset_sync (
    .clock     (tx_clk),
    .reset_in  (tx_reset || core_reset),
    .reset_out (frame_reset)
  );

  // The frame FIFO empties on either side's reset, so the core side restarts
  // its frame count with the transmit side and drops the tail of a frame cut
  // by that reset, up to the next start.
  logic count_reset;
  logic frame_reset_seen;
  logic frame_reset_level;
  logic writing_frame;
  logic discarding;
  logic discard_beat;
  logic fifo_write_valid;
  logic fifo_write_ready;

  reset_sync frame_reset_core_sync (
    .clock     (core_clk),
    .reset_in  (frame_reset),
    .reset_out (frame_reset_seen)
  );

  // Read the frame path reset as data only through two more flops, and
  // take no beat into the FIFO while they show it, so that the frame flags
  // see every accepted beat on the same side of the reset. The drain reads
  // the same level, so it flushes its pipeline in exactly the clocks in
  // which no start beat is taken.
  sync_level frame_reset_level_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (frame_reset_seen),
    .data_out (frame_reset_level)
  );

  assign count_reset      = core_reset | frame_reset_seen;
  assign frame_path_reset = frame_reset_level;
  assign discard_beat     = discarding && !frame_sop;
  assign fifo_write_valid = frame_valid && !discard_beat && !frame_reset_level;
  assign frame_ready      = discard_beat || (fifo_write_ready && !frame_reset_level);

  always_ff @(posedge core_clk or posedge count_reset)
    if (count_reset) begin
      frames_written      <= '0;
      frames_written_gray <= '0;
    end else if (frame_valid && frame_ready && !discard_beat && frame_eop) begin
      frames_written      <= frames_written + 10'd1;
      frames_written_gray <= (frames_written + 10'd1) ^ ((frames_written + 10'd1) >> 1);
    end

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) begin
      writing_frame <= 1'b0;
      discarding    <= 1'b0;
    end else if (frame_reset_level) begin
      discarding    <= discarding || writing_frame;
      writing_frame <= 1'b0;
    end else if (frame_valid && frame_ready) begin
      if (discarding && frame_sop)
        discarding <= 1'b0;
      if (!discard_beat)
        writing_frame <= !frame_eop;
    end

  // Frame FIFO
  logic         fifo_valid;
  logic         fifo_ready;
  logic [129:0] fifo_data;

  // Present the words from the FIFO's output register, which keeps its read
  // multiplexer out of the queue load at 125 MHz. The frame path reset
  // clears that register with the rest of the read side.
  async_fifo #(
    .WIDTH           (130),
    .ADDRESS_BITS    (9),
    .BLOCK_RAM       (1),
    .READY_REGISTER  (1'b1),
    .OUTPUT_REGISTER (1'b1)
  ) frame_fifo (
    .write_clock (core_clk),
    .write_reset (core_reset),
    .write_valid (fifo_write_valid),
    .write_ready (fifo_write_ready),
    .write_data  ({frame_eop, frame_sop, frame_data}),
    .read_clock  (tx_clk),
    .read_reset  (frame_reset),
    .read_valid  (fifo_valid),
    .read_ready  (fifo_ready),
    .read_data   (fifo_data)
  );

  // Bring frame count and lock into the transmit domain
  logic [9:0] frames_seen_gray;
  logic       locked;

  sync_level #(.WIDTH(10)) frames_sync (
    .clock    (tx_clk),
    .reset    (frame_reset),
    .data_in  (frames_written_gray),
    .data_out (frames_seen_gray)
  );

  sync_level #(.WIDTH(1)) locked_sync (
    .clock    (tx_clk),
    .reset    (link_reset),
    .data_in  (credit_locked),
    .data_out (locked)
  );

  logic [9:0] frames_seen;
  logic [9:0] frames_started;
  logic       frame_pending;

  // Compare a clock late. A frame takes at least three symbols, so the
  // stale value is never used for a second start.
  always_ff @(posedge tx_clk or posedge frame_reset)
    if (frame_reset) begin
      frames_seen   <= '0;
      frame_pending <= 1'b0;
    end else begin
      for (int i = 0; i < 10; i++)
        frames_seen[i] <= ^(frames_seen_gray >> i);
      frame_pending <= frames_seen != frames_started;
    end

  // Two-entry beat queue in flops, head first
  logic [1:0]   queue_count;
  logic [129:0] queue_head;
  logic [129:0] queue_next;
  logic [1:0]   queue_take;
  logic         queue_push;
  logic [127:0] head_data;
  logic         head_sop;
  logic         head_valid;

  assign fifo_ready = queue_count != 2'd2;
  assign queue_push = fifo_valid && fifo_ready;
  assign head_valid = queue_count != 2'd0;
  assign head_data  = queue_head[127:0];
  assign head_sop   = queue_head[128];

  always_ff @(posedge tx_clk or posedge frame_reset)
    if (frame_reset) queue_count <= '0;
    else             queue_count <= queue_count + {1'b0, queue_push} - queue_take;

  always_ff @(posedge tx_clk) begin
    if (queue_take == 2'd1) queue_head <= (queue_count == 2'd2) ? queue_next : fifo_data;
    else if (queue_push && queue_count == 2'd0) queue_head <= fifo_data;
    if (queue_push && queue_count == 2'd1 && queue_take == 2'd0) queue_next <= fifo_data;
  end

  // Symbol sequencer
  typedef enum logic [2:0] {
    SEND_TRAINING,
    SEND_IDLE,
    SEND_HEADER,
    SEND_PAYLOAD,
    SEND_CHECK,
    SEND_RETRAIN
  } send_state_t;

  send_state_t send_state;
  logic [2:0]  training_count;
  logic        second_block;
  logic [9:0]  payload_count;
  logic [43:0] header;
  logic        data_frame;
  logic        frame_start;

  // Start a data frame only with its first payload beat behind the start
  // beat, so the gearbox is filled during the header symbol.
  assign frame_start = head_valid && head_sop && frame_pending && locked
                    && (head_data[47:44] != FRAME_DATA || queue_count == 2'd2);

  // Gearbox schedule. A data frame loads its first beat during the header
  // symbol and then loads whenever fewer than 44 bits would remain, so the
  // pattern repeats every 32 symbols (11 beats) and is fixed per frame.
  // Both tables are worked out here rather than in logic, to keep the
  // 167 MHz path from the fill count out of the gearbox.
  function automatic logic [31:0] load_pattern();
    int fill;
    logic [31:0] pattern;
    fill    = BEAT_NIBBLES;
    pattern = '0;
    for (int k = 0; k < 32; k++) begin
      fill = fill - SYMBOL_NIBBLES;
      if (fill < SYMBOL_NIBBLES) begin
        pattern[k] = 1'b1;
        fill = fill + BEAT_NIBBLES;
      end
    end
    return pattern;
  endfunction

  function automatic logic [43:0] shift_pattern();
    int fill;
    int beat;
    logic [43:0] pattern;
    fill      = BEAT_NIBBLES;
    beat      = 1;
    pattern   = '0;
    for (int k = 0; k < 32; k++) begin
      fill = fill - SYMBOL_NIBBLES;
      if (fill < SYMBOL_NIBBLES) begin
        pattern[4 * (beat % 11) +: 4] = 4'(fill);
        beat = beat + 1;
        fill = fill + BEAT_NIBBLES;
      end
    end
    return pattern;
  endfunction

  // Both tables are flat vectors, because Icarus cannot hold a packed array
  // in a parameter. BEAT_SHIFT has four bits per beat.
  localparam logic [31:0] LOAD_AT    = load_pattern();
  localparam logic [43:0] BEAT_SHIFT = shift_pattern();

  // Gearbox, 128 to 44 bits. The first beat is loaded straight from the
  // queue during the header symbol. Each later beat waits in staged_beat,
  // already shifted above the bits that will be left when it is loaded.
  logic [BUFFER_BITS-1:0] gear_buffer;
  logic [8:0]             gear_beats;
  logic                   gear_take;
  logic                   gear_load;
  logic                   first_load;
  logic [BUFFER_BITS-1:0] staged_beat;
  logic                   staged_valid;
  logic [8:0]             staged_count;
  logic [3:0]             staged_phase;
  logic [3:0]             staged_shift;
  logic                   stage_next;
  logic [3:0]             phase_next;
  logic [BUFFER_BITS-1:0] shifted;

  assign stage_next = send_state == SEND_PAYLOAD && (!staged_valid || gear_load)
                   && head_valid && !staged_count[8];
  assign queue_take = ((send_state == SEND_IDLE && frame_start) || first_load || stage_next) ? 2'd1 : 2'd0;
  assign phase_next = (staged_phase == 4'd10) ? 4'd0 : staged_phase + 4'd1;

  // Shift the head beat in steps of 4, 8, 16 and 32 bits
  always_comb begin
    shifted = {{(BUFFER_BITS - 128){1'b0}}, head_data};
    if (staged_shift[0]) shifted = shifted << 4;
    if (staged_shift[1]) shifted = shifted << 8;
    if (staged_shift[2]) shifted = shifted << 16;
    if (staged_shift[3]) shifted = shifted << 32;
  end

  always_ff @(posedge tx_clk or posedge frame_reset)
    if (frame_reset) begin
      staged_valid <= 1'b0;
      staged_count <= '0;
      staged_phase <= '0;
      staged_shift <= '0;
    end else if (send_state == SEND_IDLE) begin
      staged_valid <= 1'b0;
      staged_count <= 9'd1;
      staged_phase <= 4'd1;
      staged_shift <= BEAT_SHIFT[7:4];
    end else if (stage_next) begin
      staged_valid <= 1'b1;
      staged_count <= staged_count + 9'd1;
      staged_phase <= phase_next;
      staged_shift <= BEAT_SHIFT[4 * phase_next +: 4];
    end else if (gear_load) begin
      staged_valid <= 1'b0;
    end

  always_ff @(posedge tx_clk)
    if (stage_next) staged_beat <= shifted;

  // Load when the schedule says, worked out one clock ahead
  always_ff @(posedge tx_clk or posedge frame_reset)
    if (frame_reset) begin
      gear_take  <= 1'b0;
      gear_load  <= 1'b0;
      first_load <= 1'b0;
      gear_beats <= '0;
      underrun   <= 1'b0;
    end else begin
      gear_take  <= (send_state == SEND_HEADER && data_frame)
                 || (send_state == SEND_PAYLOAD && payload_count != 10'(PAYLOAD_SYMBOLS - 1));
      first_load <= send_state == SEND_IDLE && frame_start && head_data[47:44] == FRAME_DATA;
      case (send_state)
        SEND_HEADER:  gear_load <= data_frame && LOAD_AT[0];
        SEND_PAYLOAD: gear_load <= !gear_beats[8] && LOAD_AT[5'(payload_count + 10'd1)]
                                && payload_count != 10'(PAYLOAD_SYMBOLS - 1);
        default:      gear_load <= 1'b0;
      endcase
      if (send_state == SEND_IDLE) gear_beats <= '0;
      else                         gear_beats <= gear_beats + {8'd0, gear_load || first_load};
      if ((gear_load && !staged_valid) || (first_load && !head_valid)) underrun <= 1'b1;
    end

  always_ff @(posedge tx_clk)
    if (send_state == SEND_IDLE)
      gear_buffer <= '0;
    else if (first_load)
      gear_buffer <= {{(BUFFER_BITS - 128){1'b0}}, head_data};
    else
      gear_buffer <= (gear_take ? (gear_buffer >> 44) : gear_buffer)
                   | (gear_load ? staged_beat : '0);

  // Choose the next symbol
  logic [43:0] symbol;
  logic        crc_restart;
  logic        crc_include;
  logic        crc_insert;

  always_ff @(posedge tx_clk or posedge link_reset)
    if (link_reset) begin
      send_state     <= SEND_TRAINING;
      training_count <= '0;
      second_block   <= 1'b0;
      payload_count  <= '0;
      frames_started <= '0;
      data_frame     <= 1'b0;
      symbol         <= SYMBOL_TRAINING;
      crc_restart    <= 1'b0;
      crc_include    <= 1'b0;
      crc_insert     <= 1'b0;
    end else if (frame_reset) begin
      frames_started <= '0;
      crc_insert     <= 1'b0;
      if (send_state != SEND_TRAINING) begin
        symbol     <= SYMBOL_IDLE;
        send_state <= SEND_IDLE;
      end
    end else begin
      crc_restart <= 1'b0;
      crc_include <= 1'b0;
      crc_insert  <= 1'b0;
      case (send_state)
        SEND_TRAINING: begin
          symbol         <= (training_count == 3'd6) ? SYMBOL_MARKER : SYMBOL_TRAINING;
          training_count <= (training_count == 3'd6) ? 3'd0 : training_count + 3'd1;
          if (training_count == 3'd6 && locked) send_state <= SEND_IDLE;
        end
        SEND_IDLE: begin
          if (!locked) begin
            symbol         <= SYMBOL_TRAINING;
            training_count <= 3'd1;
            send_state     <= SEND_TRAINING;
          end else if (frame_start && head_data[47:44] == 4'h0) begin
            // A start beat of type 0 asks for two training blocks in line
            symbol         <= SYMBOL_TRAINING;
            training_count <= 3'd1;
            second_block   <= 1'b0;
            frames_started <= frames_started + 10'd1;
            send_state     <= SEND_RETRAIN;
          end else if (frame_start) begin
            symbol         <= {SYMBOL_START, head_data[47:44], head_data[51:48], 28'h0};
            data_frame     <= head_data[47:44] == FRAME_DATA;
            frames_started <= frames_started + 10'd1;
            crc_restart    <= 1'b1;
            send_state     <= SEND_HEADER;
          end else begin
            symbol <= SYMBOL_IDLE;
          end
        end
        SEND_HEADER: begin
          symbol        <= header;
          crc_include   <= 1'b1;
          payload_count <= '0;
          if (data_frame) send_state <= SEND_PAYLOAD;
          else            send_state <= SEND_CHECK;
        end
        SEND_PAYLOAD: begin
          symbol        <= gear_buffer[43:0];
          crc_include   <= 1'b1;
          payload_count <= payload_count + 10'd1;
          if (payload_count == 10'(PAYLOAD_SYMBOLS - 1)) send_state <= SEND_CHECK;
        end
        SEND_CHECK: begin
          crc_insert <= 1'b1;
          send_state <= SEND_IDLE;
        end
        SEND_RETRAIN: begin
          symbol         <= (training_count == 3'd6) ? SYMBOL_MARKER : SYMBOL_TRAINING;
          training_count <= (training_count == 3'd6) ? 3'd0 : training_count + 3'd1;
          if (training_count == 3'd6) begin
            second_block <= 1'b1;
            if (second_block) send_state <= SEND_IDLE;
          end
        end
        default: send_state <= SEND_TRAINING;
      endcase
    end

  // Load the header in its own block, so that the domain reset reaches no
  // load enable as data. That reset holds the sender in training, so the
  // header loads in the same clocks as it would inside the block above.
  always_ff @(posedge tx_clk)
    if (!frame_reset && send_state == SEND_IDLE && locked && frame_start && head_data[47:44] != 4'h0)
      header <= head_data[43:0];

  // Update the CRC-32 from the registered symbol, 44 bits per clock. Each
  // CRC bit is the parity of a fixed set of CRC and symbol bits, written as
  // a mask so that synthesis builds balanced XOR trees.
  function automatic logic [31:0] crc32_serial(input logic [31:0] crc, input logic [43:0] data);
    for (int i = 43; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ data[i]) ? 32'h04C1_1DB7 : 32'h0);
    return crc;
  endfunction

  function automatic logic [32*76-1:0] crc32_masks();
    logic [32*76-1:0] masks;
    logic [75:0]       unit_vector;
    logic [31:0]       column;
    for (int j = 0; j < 76; j++) begin
      unit_vector = 76'(1) << j;
      column = crc32_serial(unit_vector[75:44], unit_vector[43:0]);
      for (int i = 0; i < 32; i++) masks[76 * i + j] = column[i];
    end
    return masks;
  endfunction

  // Flat for Icarus, 76 bits per CRC bit
  localparam logic [32*76-1:0] CRC_MASKS = crc32_masks();

  logic [31:0] crc;
  logic [31:0] crc_next;

  always_comb
    for (int i = 0; i < 32; i++) crc_next[i] = ^({crc, symbol} & CRC_MASKS[76 * i +: 76]);

  always_ff @(posedge tx_clk)
    if (crc_restart)      crc <= 32'hFFFF_FFFF;
    else if (crc_include) crc <= crc_next;

  // Insert the CRC symbol one stage later, once the CRC holds the last payload
  logic [43:0] line_symbol;

  always_ff @(posedge tx_clk or posedge link_reset)
    if (link_reset) line_symbol <= SYMBOL_TRAINING;
    else            line_symbol <= crc_insert ? {12'h0, crc} : symbol;

  // Serialize, most significant bit of each nibble first
  for (genvar lane = 0; lane < LANES; lane++) begin : data_lane
    lvds_tx_lane serializer (
      .edge_clock (tx_edge_clk),
      .slow_clock (tx_clk),
      .reset      (link_reset),
      .data       ({line_symbol[4*lane], line_symbol[4*lane+1], line_symbol[4*lane+2], line_symbol[4*lane+3]}),
      .pad        (backend_tx_data[lane])
    );
  end

  // Forward a 250 MHz clock with its rising edge at the start of each bit pair
  lvds_tx_lane clock_lane (
    .edge_clock (tx_edge_clk),
    .slow_clock (tx_clk),
    .reset      (link_reset),
    .data       (4'b0101),
    .pad        (backend_tx_clock)
  );

endmodule
