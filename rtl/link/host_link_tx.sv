// Host link transmitter

module host_link_tx
  import engine_pkg::*;
  import host_link_crc::*;
(
  input  logic         edge_clock,
  input  logic         slow_clock,
  input  logic         slow_reset,
  output logic         pad_clock,
  output logic [1:0]   pad_data,

  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         tx_valid,
  output logic         tx_ready,
  input  logic [127:0] tx_data,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [1:0]   tx_last_dwords,
  input  logic [15:0]  tx_commands_committed,
  input  logic [15:0]  tx_slots_freed,

  input  logic         link_up,
  input  logic [3:0]   receiver_state
);

  // send a flow-control word early enough that a whole TLP still fits before 1024 clocks
  localparam int FC_INTERVAL = 1024 - 4 * (MAX_TLP_DWORDS + 4);
  localparam int BUFFER_BITS = 6;

  // ---------------------------------------------------------------------
  // Resets

  // The link logic has its own reset inside the transmit clock, so a relink
  // of this port never resets the shared transmit domain.
  logic link_reset;

  reset_sync link_reset_sync (
    .clock     (slow_clock),
    .reset_in  (slow_reset | core_reset),
    .reset_out (link_reset)
  );

  // A core reset alone marks a core restart, which a reset of the transmit
  // domain must not clear.
  logic restart_reset;

  reset_sync restart_reset_sync (
    .clock     (slow_clock),
    .reset_in  (core_reset),
    .reset_out (restart_reset)
  );

  // ---------------------------------------------------------------------
  // Core side

  typedef enum logic [1:0] {RUN, FLUSH, FLUSH_RELEASE, DOWN} flush_state_t;

  flush_state_t flush_state;
  logic         flush_request;
  logic         flush_done;
  logic         flush_done_seen;
  logic         fifo_write_ready;
  logic         core_in_tlp;
  logic         discarding;
  logic         write_beat;
  logic         swallow_beat;

  sync_level flush_done_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (flush_done),
    .data_out (flush_done_seen)
  );

  // Drop the tail of a TLP cut by a link loss, up to the next start.
  assign swallow_beat = flush_state == RUN && discarding && !tx_sop;
  assign write_beat   = flush_state == RUN && link_up && !swallow_beat && tx_valid && fifo_write_ready;
  assign tx_ready     = (flush_state == RUN && link_up && !swallow_beat && fifo_write_ready) || swallow_beat;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      flush_state   <= DOWN;
      flush_request <= 1'b0;
      core_in_tlp   <= 1'b0;
      discarding    <= 1'b0;
    end else begin
      if (write_beat)
        core_in_tlp <= !tx_eop;
      if (tx_valid && tx_sop && flush_state == RUN)
        discarding <= 1'b0;

      case (flush_state)
        RUN: begin
          if (!link_up) begin
            flush_request <= 1'b1;
            discarding    <= core_in_tlp;
            core_in_tlp   <= 1'b0;
            flush_state   <= FLUSH;
          end
        end

        // writes stay gated while the transmit side empties the FIFO
        FLUSH: begin
          if (flush_done_seen) begin
            flush_request <= 1'b0;
            flush_state   <= FLUSH_RELEASE;
          end
        end

        FLUSH_RELEASE: begin
          if (!flush_done_seen)
            flush_state <= DOWN;
        end

        DOWN: begin
          if (link_up)
            flush_state <= RUN;
        end
      endcase
    end
  end

  // Send the flow-control counts as held data whenever the handshake is
  // free, so the transmit side has them again after a reset of either side.
  logic        counts_busy;
  logic        counts_valid;
  logic [31:0] counts_received;

  sync_handshake #(.WIDTH(32)) counts_crossing (
    .source_clock      (core_clk),
    .source_reset      (core_reset),
    .source_load       (!counts_busy),
    .source_data       ({tx_commands_committed, tx_slots_freed}),
    .source_busy       (counts_busy),
    .destination_clock (slow_clock),
    .destination_reset (link_reset),
    .destination_valid (counts_valid),
    .destination_data  (counts_received)
  );

  // TLP FIFO
  logic         fifo_read_valid;
  logic         fifo_read_ready;
  logic [131:0] fifo_read_data;

  // Register the FIFO's ready, because several core flops act on tx_ready
  // in one clock and the transmit reset must not reach them mid-clock.
  async_fifo #(
    .WIDTH          (132),
    .ADDRESS_BITS   (4),
    .BLOCK_RAM      (1'b0),
    .READY_REGISTER (1'b1)
  ) tlp_fifo (
    .write_clock (core_clk),
    .write_reset (core_reset),
    .write_valid (write_beat),
    .write_ready (fifo_write_ready),
    .write_data  ({tx_sop, tx_eop, tx_last_dwords, tx_data}),
    .read_clock  (slow_clock),
    .read_reset  (link_reset),
    .read_valid  (fifo_read_valid),
    .read_ready  (fifo_read_ready),
    .read_data   (fifo_read_data)
  );

  // ---------------------------------------------------------------------
  // Transmit side state

  logic       flush_seen;
  logic       up_seen;
  logic [3:0] receiver_seen;
  logic [3:0] receiver_status;
  logic       receiver_up;
  logic       status_stale;
  logic [2:0] empty_clocks;

  sync_level #(.WIDTH(2)) control_sync (
    .clock    (slow_clock),
    .reset    (link_reset),
    .data_in  ({flush_request, link_up}),
    .data_out ({flush_seen, up_seen})
  );

  // host_link_rx sends its state as two flags that change one at a time.
  // The synchronizer keeps its value through a link reset, so the flags of
  // a receiver that is still up read as stale and not as training.
  sync_level #(.WIDTH(4)) state_sync (
    .clock    (slow_clock),
    .reset    (1'b0),
    .data_in  (receiver_state),
    .data_out (receiver_seen)
  );

  always_ff @(posedge slow_clock or posedge link_reset) begin
    if (link_reset) begin
      receiver_status <= STATE_TRAINING;
      receiver_up     <= 1'b0;
      empty_clocks    <= '0;
      flush_done      <= 1'b0;
    end else begin
      // decode the receiver flags
      if (receiver_seen == 4'b0001 && !status_stale)
        receiver_status <= STATE_ALIGNED;
      else if (receiver_seen == 4'b0011 && !status_stale)
        receiver_status <= STATE_UP;
      else
        receiver_status <= STATE_TRAINING;
      receiver_up <= receiver_seen == 4'b0011 && !status_stale;

      // empty the FIFO while the core side holds its writes
      if (!flush_seen) begin
        empty_clocks <= '0;
        flush_done   <= 1'b0;
      end else if (fifo_read_valid) begin
        empty_clocks <= '0;
      end else if (empty_clocks != 3'd7) begin
        empty_clocks <= empty_clocks + 1'b1;
      end else begin
        flush_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Loader: unpack beats into the doubleword buffer and take each CRC

  logic [BUFFER_BITS:0]   buffer_write;
  logic [BUFFER_BITS:0]   buffer_read;
  logic [31:0]            buffer_data;
  logic                   buffer_push;
  logic [131:0]           beat;
  logic                   beat_valid;
  logic [1:0]             beat_slot;
  logic [15:0]            load_crc;
  logic [5:0]             load_length;
  logic [3:0][21:0]       descriptors;
  logic [2:0]             descriptor_count;
  logic                   descriptor_push;
  logic [21:0]            finished;
  logic                   finished_valid;
  logic                   descriptor_pop;
  logic                   sender_active;
  logic                   buffer_room;
  logic                   last_of_beat;
  logic [63:0]            beat_terms;
  logic [127:0]           beat_half_terms;
  logic                   beat_ready;
  logic [15:0]            crc_pushed;
  logic [131:0]           staged;
  logic                   staged_valid;

  assign last_of_beat    = beat_slot == beat[129:128];
  assign buffer_push     = beat_ready && buffer_room && !(last_of_beat && beat[130] && descriptor_count[2]) && !flush_seen;
  assign descriptor_push = buffer_push && last_of_beat && beat[130];
  assign fifo_read_ready = flush_seen || ((!staged_valid || !beat_valid) && sender_active);
  assign buffer_data     = beat[32*beat_slot +: 32];

  // The CRC is linear, so each doubleword's own term is taken from its two
  // halves over the two clocks after the beat is loaded, and a push only
  // shifts the running value and adds the term. The staging register keeps
  // the FIFO's output mux and the terms in separate clocks.
  assign crc_pushed = crc16_dword(load_crc, 32'h0) ^ beat_terms[16*beat_slot +: 16];

  // Register the room test a clock early against one word less, because at
  // most one word is pushed per clock and the subtraction would otherwise sit
  // in front of the push and its CRC.
  always_ff @(posedge slow_clock or posedge link_reset) begin
    if (link_reset)
      buffer_room <= 1'b0;
    else
      buffer_room <= (buffer_write - buffer_read) < (BUFFER_BITS+1)'((1 << BUFFER_BITS) - 1);
  end

  always_ff @(posedge slow_clock or posedge link_reset) begin
    if (link_reset) begin
      staged           <= '0;
      staged_valid     <= 1'b0;
      beat             <= '0;
      beat_terms       <= '0;
      beat_half_terms  <= '0;
      beat_ready       <= 1'b0;
      beat_valid       <= 1'b0;
      beat_slot        <= '0;
      buffer_write     <= '0;
      load_crc         <= CRC_SEED;
      load_length      <= '0;
      finished         <= '0;
      finished_valid   <= 1'b0;
      descriptors      <= '0;
      descriptor_count <= '0;
    end else if (flush_seen || !sender_active) begin
      staged_valid     <= 1'b0;
      beat_valid       <= 1'b0;
      beat_ready       <= 1'b0;
      beat_slot        <= '0;
      buffer_write     <= buffer_read;
      load_crc         <= CRC_SEED;
      load_length      <= '0;
      finished_valid   <= 1'b0;
      descriptor_count <= '0;
    end else begin
      // stage the FIFO output, then take it as the beat once the beat is free
      if (staged_valid && !beat_valid) begin
        beat         <= staged;
        for (int slot = 0; slot < 4; slot++)
          beat_half_terms[32*slot +: 32] <= {crc16_dword(16'h0000, {staged[32*slot+16 +: 16], 16'h0000}),
                                             crc16_dword(16'h0000, {16'h0000, staged[32*slot +: 16]})};
        beat_valid   <= 1'b1;
        beat_slot    <= '0;
        staged_valid <= 1'b0;
      end
      if (fifo_read_valid && fifo_read_ready) begin
        staged       <= fifo_read_data;
        staged_valid <= 1'b1;
      end
      if (beat_valid && !beat_ready) begin
        for (int slot = 0; slot < 4; slot++)
          beat_terms[16*slot +: 16] <= beat_half_terms[32*slot+16 +: 16] ^ beat_half_terms[32*slot +: 16];
        beat_ready <= 1'b1;
      end

      if (buffer_push) begin
        buffer_write <= buffer_write + 1'b1;
        load_crc     <= crc_pushed;
        load_length  <= load_length + 1'b1;
        beat_slot    <= beat_slot + 1'b1;
        if (last_of_beat) begin
          beat_valid <= 1'b0;
          beat_ready <= 1'b0;
        end
        if (descriptor_push) begin
          load_crc    <= CRC_SEED;
          load_length <= '0;
        end
      end

      // Queue the token fields a clock after the last push, so that the CRC
      // and the queue's write multiplexer sit in separate clocks. Two
      // descriptor pushes are at least three clocks apart, because a beat
      // takes two clocks to load, so the full test needs no look at the
      // held entry.
      finished_valid <= descriptor_push;
      if (descriptor_push)
        finished <= {load_length + 1'b1, crc_pushed};

      case ({finished_valid, descriptor_pop})
        2'b10: begin
          descriptors[descriptor_count[1:0]] <= finished;
          descriptor_count <= descriptor_count + 1'b1;
        end
        2'b01: begin
          descriptors      <= {22'h0, descriptors[3:1]};
          descriptor_count <= descriptor_count - 1'b1;
        end
        2'b11: begin
          descriptors <= {22'h0, descriptors[3:1]};
          descriptors[descriptor_count[1:0] - 2'd1] <= finished;
        end
        default: ;
      endcase
    end
  end

  logic [31:0] buffer_out;

  ram_distributed #(
    .WIDTH (32),
    .DEPTH (1 << BUFFER_BITS)
  ) buffer (
    .clock         (slow_clock),
    .write_enable  (buffer_push),
    .write_address (buffer_write[BUFFER_BITS-1:0]),
    .write_data    (buffer_data),
    .read_address  (buffer_read[BUFFER_BITS-1:0]),
    .read_data     (buffer_out)
  );

  // ---------------------------------------------------------------------
  // Sender: one doubleword every four clocks, byte 31:24 first

  typedef enum logic [1:0] {TRAINING, UP_BLOCKS, TRAFFIC} send_state_t;
  typedef enum logic [2:0] {SEND_DATA, SEND_FC_WORD, SEND_FC_TOKEN, SEND_TLP_TOKEN, SEND_IDLE} send_choice_t;

  send_state_t  send_state;
  send_choice_t choice;
  send_choice_t choice_next;
  logic        pop_armed;
  logic [1:0]  byte_index;
  logic [31:0] word;
  logic [31:0] next_word;
  logic [3:0]  block_position;
  logic [5:0]  tlp_remaining;
  logic        fc_next;
  logic [31:0] fc_counts;
  logic [15:0] fc_crc;
  logic [31:0] fc_sent;
  logic [10:0] fc_timer;
  logic        fc_timer_due;
  logic        link_lost;
  logic [3:0]  block_state;
  logic        restart_pending;

  assign sender_active = send_state == TRAFFIC;
  assign link_lost     = send_state != TRAINING
                       && (flush_seen || !up_seen || (send_state == TRAFFIC && !receiver_up));
  assign block_state   = send_state == UP_BLOCKS ? STATE_UP : restart_pending ? STATE_RESTART : receiver_status;

  // The pop is armed on the byte before the last, because the descriptor
  // count takes both the loader's push and this pop in one clock.
  assign descriptor_pop = pop_armed && !flush_seen && up_seen && receiver_up;

  // Choose the next traffic word a clock ahead, because the sender acts
  // only on the last byte of a word. The word, the sender's state and the
  // descriptor pop all follow this one choice, and a descriptor or count
  // that arrives on the last byte waits one word.
  always_comb begin
    if (tlp_remaining != 6'd0)
      choice_next = SEND_DATA;
    else if (fc_next)
      choice_next = SEND_FC_WORD;
    else if (fc_counts != fc_sent || fc_timer_due)
      choice_next = SEND_FC_TOKEN;
    else if (descriptor_count != 3'd0)
      choice_next = SEND_TLP_TOKEN;
    else
      choice_next = SEND_IDLE;
  end

  // choose the word that follows
  always_comb begin
    if (send_state != TRAFFIC) begin
      case (block_position[2:0])
        3'd6:    next_word = WORD_MARKER;
        3'd7:    next_word = WORD_STATUS | {20'h0, block_state, block_state, block_state};
        default: next_word = WORD_TRAINING;
      endcase
    end else begin
      case (choice)
        SEND_DATA:      next_word = buffer_out;
        SEND_FC_WORD:   next_word = fc_sent;
        SEND_FC_TOKEN:  next_word = {CODE_FC, 8'h01, fc_crc};
        SEND_TLP_TOKEN: next_word = {CODE_TLP, 2'b00, descriptors[0]};
        default:        next_word = WORD_STATUS | {20'h0, STATE_UP, STATE_UP, STATE_UP};
      endcase
    end
  end

  always_ff @(posedge slow_clock or posedge link_reset) begin
    if (link_reset) begin
      send_state     <= TRAINING;
      byte_index     <= '0;
      word           <= WORD_TRAINING;
      block_position <= '0;
      tlp_remaining  <= '0;
      fc_next        <= 1'b0;
      fc_counts      <= '0;
      fc_crc         <= crc16_dword(CRC_SEED, 32'h0);
      fc_sent        <= '0;
      fc_timer       <= '0;
      fc_timer_due   <= 1'b0;
      choice         <= SEND_IDLE;
      pop_armed      <= 1'b0;
      buffer_read    <= '0;
      status_stale   <= 1'b1;
    end else begin
      byte_index <= byte_index + 1'b1;

      choice    <= choice_next;
      pop_armed <= byte_index == 2'd2 && send_state == TRAFFIC && choice_next == SEND_TLP_TOKEN;

      // Send training after a loss until the receiver has been seen training,
      // because a stopped receive clock freezes its flags at link up.
      if (byte_index == 2'd3 && link_lost)
        status_stale <= 1'b1;
      else if (receiver_seen != 4'b0001 && receiver_seen != 4'b0011)
        status_stale <= 1'b0;

      if (counts_valid) begin
        fc_counts <= counts_received;
        fc_crc    <= crc16_dword(CRC_SEED, counts_received);
      end
      if (fc_timer != 11'h7FF)
        fc_timer <= fc_timer + 1'b1;

      // Compare the timer a clock ahead, so that the choice reads a flop and
      // not the timer's carry chain. The flag equals the compare in every
      // clock, with the restart on a flow-control token below.
      fc_timer_due <= fc_timer >= 11'(FC_INTERVAL - 1)
                      && !(byte_index == 2'd3 && !link_lost && send_state == TRAFFIC && choice == SEND_FC_TOKEN);

      if (byte_index == 2'd3) begin
        word <= next_word;

        if (link_lost) begin
          send_state     <= TRAINING;
          block_position <= '0;
          tlp_remaining  <= '0;
          fc_next        <= 1'b0;
          word           <= WORD_TRAINING;
        end else begin
          case (send_state)
            // blocks carry the receiver state until the link is up, then two with 0xF
            TRAINING: begin
              block_position <= {1'b0, block_position[2:0] + 3'd1};
              if (block_position[2:0] == 3'd7 && receiver_status == STATE_UP && up_seen && !flush_seen) begin
                block_position <= '0;
                send_state     <= UP_BLOCKS;
              end
            end

            UP_BLOCKS: begin
              block_position <= block_position + 1'b1;
              if (block_position == 4'd15) begin
                fc_sent    <= ~fc_counts;
                send_state <= TRAFFIC;
              end
            end

            TRAFFIC: begin
              case (choice)
                SEND_DATA: begin
                  tlp_remaining <= tlp_remaining - 1'b1;
                  buffer_read   <= buffer_read + 1'b1;
                end
                SEND_FC_WORD:   fc_next <= 1'b0;
                SEND_FC_TOKEN: begin
                  fc_next  <= 1'b1;
                  fc_sent  <= fc_counts;
                  fc_timer <= '0;
                end
                SEND_TLP_TOKEN: tlp_remaining <= descriptors[0][21:16];
                default: ;
              endcase
            end

            default: send_state <= TRAINING;
          endcase
        end
      end
    end
  end

  // send the restart state until the link is up
  always_ff @(posedge slow_clock or posedge restart_reset) begin
    if (restart_reset)
      restart_pending <= 1'b1;
    else if (send_state == UP_BLOCKS)
      restart_pending <= 1'b0;
  end

  // ---------------------------------------------------------------------
  // Lanes

  logic [7:0] current_byte;
  logic [3:0] lane0_bits;
  logic [3:0] lane1_bits;

  assign current_byte = word[{~byte_index, 3'b000} +: 8];

  // Register the lane nibbles, most significant bit first on each lane.
  always_ff @(posedge slow_clock) begin
    lane0_bits <= {current_byte[0], current_byte[1], current_byte[2], current_byte[3]};
    lane1_bits <= {current_byte[4], current_byte[5], current_byte[6], current_byte[7]};
  end

  lvds_tx_lane data0 (
    .edge_clock (edge_clock),
    .slow_clock (slow_clock),
    .reset      (slow_reset),
    .data       (lane0_bits),
    .pad        (pad_data[0])
  );

  lvds_tx_lane data1 (
    .edge_clock (edge_clock),
    .slow_clock (slow_clock),
    .reset      (slow_reset),
    .data       (lane1_bits),
    .pad        (pad_data[1])
  );

  // forward the clock edge aligned with the data
  lvds_tx_lane clock_lane (
    .edge_clock (edge_clock),
    .slow_clock (slow_clock),
    .reset      (slow_reset),
    .data       (4'b0101),
    .pad        (pad_clock)
  );

`ifndef SYNTHESIS
  // check that the core writes no beat while the link side is in reset
  // The registered ready still shows room at the first core_clk edge after
  // the reset asserts, and the beat taken there is lost with the FIFO's
  // contents, so only the later edges are checked. The reset is sampled
  // here only to check it.
  /* verilator lint_off SYNCASYNCNET */
  logic link_reset_before;

  always @(posedge core_clk) begin
    link_reset_before <= link_reset;
    assert (!(write_beat && link_reset && link_reset_before))
      else $error("host_link_tx %m: beat accepted while the link side is in reset");
  end

  // check the early pop and receiver flags against their direct forms
  always @(posedge slow_clock)
    if (!link_reset) begin
      assert (receiver_up == (receiver_status == STATE_UP))
        else $error("host_link_tx %m: receiver_up differs from the receiver status");
      assert (fc_timer_due == (fc_timer >= 11'(FC_INTERVAL)))
        else $error("host_link_tx %m: fc_timer_due differs from the timer");
      assert (descriptor_pop == (byte_index == 2'd3 && send_state == TRAFFIC && !link_lost
                                 && choice == SEND_TLP_TOKEN))
        else $error("host_link_tx %m: armed pop differs from the pop on the last byte");
      assert (!(descriptor_push && finished_valid))
        else $error("host_link_tx %m: descriptor pushed while the last one is still held");
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
