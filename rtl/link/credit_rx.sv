// Back-end credit receiver

module credit_rx
  import engine_pkg::*;
#(
  parameter int SETTLE_CLOCKS  = 16,
  parameter int OBSERVE_CLOCKS = 96,
  parameter int ALIGN_LIMIT    = 512
) (
  // credit domain, 125 MHz and its 250 MHz edge clock from PLL_LL
  input  logic        credit_clk,
  input  logic        credit_edge_clk,
  input  logic        credit_reset,
  input  logic        backend_credit_data,

  // core side
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        credit_locked,
  output logic        credit_update,
  output logic [15:0] credit_freed,
  output logic [11:0] credit_acknowledgement,
  output logic [7:0]  credit_rejections,
  output logic [3:0]  credit_restarts
);

  localparam int TAPS        = 128;
  localparam int LOCK_GOOD   = 4;
  localparam int LOSS_MISSES = 16;

  // Input lane with its delay
  logic [3:0] sample;
  logic       delay_load;
  logic       delay_move;

  lvds_rx_lane lane (
    .pad            (backend_credit_data),
    .edge_clock     (credit_edge_clk),
    .slow_clock     (credit_clk),
    .reset          (credit_reset),
    .delay_load     (delay_load),
    .delay_move     (delay_move),
    .delay_increase (1'b1),
    .data           (sample)
  );

  // Keep 68 bits of history, newest bit in bit 0
  logic [67:0] history;

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) history <= '0;
    else              history <= {history[63:0], sample[0], sample[1], sample[2], sample[3]};

  // Check a message at each of the four bit offsets
  function automatic logic [7:0] crc8(input logic [47:0] data);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 47; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ data[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // The CRC is linear with a zero start, so each half of the 48 bits is
  // checked in its own clock and the halves are combined in the next. This
  // keeps the 167 MHz path to three LUT levels. The good flags and the
  // fields are both one clock later than the history, so they still agree.
  // Each CRC bit of a half is the parity of a fixed set of its bits, written
  // as a mask so that synthesis builds balanced XOR trees. Flat for Icarus,
  // 24 bits per CRC bit.
  function automatic logic [8*24-1:0] crc8_masks(input bit high);
    logic [8*24-1:0] masks;
    logic [23:0]     unit_vector;
    logic [7:0]      column;
    for (int j = 0; j < 24; j++) begin
      unit_vector = 24'(1) << j;
      column = high ? crc8({unit_vector, 24'h0}) : crc8({24'h0, unit_vector});
      for (int i = 0; i < 8; i++) masks[24 * i + j] = column[i];
    end
    return masks;
  endfunction

  localparam logic [8*24-1:0] CRC_HIGH_MASKS = crc8_masks(1'b1);
  localparam logic [8*24-1:0] CRC_LOW_MASKS  = crc8_masks(1'b0);

  logic [3:0]       sync_match;
  logic [3:0][7:0]  crc_high;
  logic [3:0][7:0]  crc_low;
  logic [3:0][7:0]  crc_field;
  logic [3:0][39:0] fields_staged;
  logic [3:0]       good;
  logic [3:0][39:0] fields_at;
  logic             stable;

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) begin
      sync_match <= '0;
      good       <= '0;
      stable     <= 1'b0;
    end else begin
      for (int offset = 0; offset < 4; offset++) begin
        sync_match[offset] <= history[63+offset -: 8] == CREDIT_SYNC;
        good[offset]       <= sync_match[offset] && (crc_high[offset] ^ crc_low[offset]) == crc_field[offset];
      end
      stable <= history[3:0] == history[35:32];
    end

  // Fold a 24-bit window through the eight CRC bit masks. A function keeps
  // the bit index off the two-level select, which Icarus cannot elaborate.
  function automatic logic [7:0] crc_half(input logic [23:0] window, input logic [8*24-1:0] masks);
    for (int i = 0; i < 8; i++)
      crc_half[i] = ^(window & masks[24 * i +: 24]);
  endfunction

  always_ff @(posedge credit_clk)
    for (int offset = 0; offset < 4; offset++) begin
      crc_high[offset]      <= crc_half(history[55+offset -: 24], CRC_HIGH_MASKS);
      crc_low[offset]       <= crc_half(history[31+offset -: 24], CRC_LOW_MASKS);
      crc_field[offset]     <= history[7+offset -: 8];
      fields_staged[offset] <= history[55+offset -: 40];
      fields_at[offset]     <= fields_staged[offset];
    end

  // Message alignment: find a good message, then expect one every 16 clocks
  logic        align_restart;
  logic        aligned;
  logic [1:0]  align_offset;
  logic [3:0]  align_phase;
  logic [2:0]  good_run;
  logic [4:0]  misses;
  logic        message_due;
  logic        message_good;
  logic [39:0] message_fields;

  assign message_due  = aligned && align_phase == 4'd15;
  assign message_good = good[align_offset];

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) begin
      aligned      <= 1'b0;
      align_offset <= '0;
      align_phase  <= '0;
      good_run     <= '0;
      misses       <= '0;
    end else if (align_restart) begin
      aligned  <= 1'b0;
      good_run <= '0;
      misses   <= '0;
    end else if (!aligned) begin
      if (good != 4'b0000) begin
        aligned      <= 1'b1;
        align_offset <= good[0] ? 2'd0 : good[1] ? 2'd1 : good[2] ? 2'd2 : 2'd3;
        align_phase  <= '0;
        good_run     <= 3'd1;
      end
    end else begin
      align_phase <= align_phase + 4'd1;
      if (message_due) begin
        if (message_good) begin
          misses <= '0;
          if (good_run != 3'(LOCK_GOOD)) good_run <= good_run + 3'd1;
        end else if (good_run != 3'(LOCK_GOOD)) begin
          aligned  <= 1'b0;
          good_run <= '0;
        end else begin
          misses <= misses + 5'd1;
        end
      end
    end

  // Hold the aligner's results in flops set from its next state. The
  // training sequencer is placed beside the pad and the aligner with the
  // message fields toward the core, so the sequencer must start from a flop
  // and not from the aligner's compares. message_ready is a due message at a
  // held alignment, which leaves only the good flag of the chosen offset
  // ahead of the 41 load enables of the message fields. Each flag equals its
  // compare in every clock.
  logic run_complete;
  logic alignment_lost;
  logic message_ready;

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) begin
      run_complete   <= 1'b0;
      alignment_lost <= 1'b1;
      message_ready  <= 1'b0;
    end else begin
      message_ready <= !align_restart && aligned && align_phase == 4'd14 && good_run >= 3'(LOCK_GOOD - 1);
      if (align_restart) begin
        run_complete   <= 1'b0;
        alignment_lost <= 1'b1;
      end else if (!aligned) begin
        if (good != 4'b0000) begin
          run_complete   <= 1'b0;
          alignment_lost <= misses == 5'(LOSS_MISSES);
        end
      end else if (message_due) begin
        if (message_good) begin
          run_complete   <= good_run >= 3'(LOCK_GOOD - 1);
          alignment_lost <= 1'b0;
        end else if (good_run != 3'(LOCK_GOOD)) begin
          run_complete   <= 1'b0;
          alignment_lost <= 1'b1;
        end else begin
          alignment_lost <= misses + 5'd1 == 5'(LOSS_MISSES);
        end
      end
    end

  // Take the fields only from messages at a held alignment
  logic count_valid;

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) begin
      message_fields <= '0;
      count_valid    <= 1'b0;
    end else if (message_ready && message_good) begin
      message_fields <= fields_at[align_offset];
      count_valid    <= 1'b1;
    end

  // Training. A tap passes when, over its observation window, every sample
  // equals the one eight clocks earlier (training pattern, or messages with
  // an unchanged count), or four consecutive good messages decode. The delay
  // is then set to the centre of the first passing window with a failing tap
  // on both sides, or of the window that reaches the last tap. A failing
  // tap is observed once more before it counts, because the flash side
  // switching from training pattern to messages spoils one window.
  typedef enum logic [2:0] {
    TRAIN_LOAD,
    TRAIN_SETTLE,
    TRAIN_OBSERVE,
    TRAIN_STEP,
    TRAIN_CENTRE,
    TRAIN_ALIGN,
    TRAIN_LOCKED
  } train_state_t;

  train_state_t train_state;
  logic [6:0]   tap;
  logic [9:0]   timer;
  logic         all_stable;
  logic         tap_passed;
  logic         in_window;
  logic         failed_before;
  logic [6:0]   window_start;
  logic [6:0]   centre;
  logic         locked;
  logic         retried;

  assign tap_passed = all_stable || run_complete;

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) begin
      train_state   <= TRAIN_LOAD;
      tap           <= '0;
      timer         <= '0;
      all_stable    <= 1'b0;
      in_window     <= 1'b0;
      failed_before <= 1'b0;
      window_start  <= '0;
      centre        <= '0;
      retried       <= 1'b0;
      delay_load    <= 1'b0;
      delay_move    <= 1'b0;
      align_restart <= 1'b1;
      locked        <= 1'b0;
    end else begin
      delay_load    <= 1'b0;
      delay_move    <= 1'b0;
      align_restart <= 1'b0;
      timer         <= timer + 10'd1;
      case (train_state)
        TRAIN_LOAD: begin
          delay_load    <= 1'b1;
          tap           <= '0;
          in_window     <= 1'b0;
          failed_before <= 1'b0;
          locked        <= 1'b0;
          timer         <= '0;
          train_state   <= TRAIN_SETTLE;
        end

        TRAIN_SETTLE:
          if (timer == 10'(SETTLE_CLOCKS)) begin
            timer         <= '0;
            all_stable    <= 1'b1;
            align_restart <= 1'b1;
            train_state   <= TRAIN_OBSERVE;
          end

        TRAIN_OBSERVE: begin
          if (!stable) all_stable <= 1'b0;
          if (timer == 10'(OBSERVE_CLOCKS)) train_state <= TRAIN_STEP;
        end

        // Record the tap, then move on or settle on the centre
        TRAIN_STEP: begin
          timer   <= '0;
          retried <= 1'b0;
          if (!tap_passed && !retried) begin
            retried     <= 1'b1;
            train_state <= TRAIN_SETTLE;
          end else if (tap_passed) begin
            if (!in_window) window_start <= tap;
            in_window <= 1'b1;
            if (tap == 7'(TAPS - 1)) begin
              centre      <= 7'(((in_window ? int'(window_start) : int'(tap)) + TAPS - 1) / 2);
              delay_load  <= 1'b1;
              train_state <= TRAIN_CENTRE;
            end else begin
              tap         <= tap + 7'd1;
              delay_move  <= 1'b1;
              train_state <= TRAIN_SETTLE;
            end
          end else if (in_window && failed_before) begin
            centre      <= 7'((int'(window_start) + int'(tap) - 1) / 2);
            delay_load  <= 1'b1;
            train_state <= TRAIN_CENTRE;
          end else if (tap == 7'(TAPS - 1)) begin
            train_state <= TRAIN_LOAD;
          end else begin
            in_window     <= 1'b0;
            failed_before <= 1'b1;
            tap           <= tap + 7'd1;
            delay_move    <= 1'b1;
            train_state   <= TRAIN_SETTLE;
          end
        end

        // Step from tap 0 to the centre, one move every four clocks
        TRAIN_CENTRE:
          if (timer[1:0] == 2'd3) begin
            if (centre == 7'd0) begin
              timer         <= '0;
              align_restart <= 1'b1;
              train_state   <= TRAIN_ALIGN;
            end else begin
              centre     <= centre - 7'd1;
              delay_move <= 1'b1;
            end
          end

        // The aligner restarts a clock after entry, so skip its old count
        TRAIN_ALIGN:
          if (timer > 10'd1 && run_complete) begin
            locked      <= 1'b1;
            train_state <= TRAIN_LOCKED;
          end else if (timer == 10'(ALIGN_LIMIT)) begin
            train_state <= TRAIN_LOAD;
          end

        TRAIN_LOCKED:
          if (alignment_lost) begin
            locked      <= 1'b0;
            train_state <= TRAIN_LOAD;
          end

        default: train_state <= TRAIN_LOAD;
      endcase
    end

  // Cross to core_clk as one held word of every field. It is sent again
  // whenever the handshake is free, so a reset of either side alone is
  // followed by a fresh word.
  logic        locked_seen;
  logic        count_arrived;
  logic [39:0] count_seen;
  logic        count_known;
  logic        count_busy;

  sync_level locked_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (locked),
    .data_out (locked_seen)
  );

  // Capture through a register, because the drain loads several registers
  // under count_arrived and reads the counts as levels.
  sync_handshake #(
    .WIDTH            (40),
    .CAPTURE_REGISTER (1'b1)
  ) count_sync (
    .source_clock      (credit_clk),
    .source_reset      (credit_reset),
    .source_load       (count_valid),
    .source_data       (message_fields),
    .source_busy       (count_busy),
    .destination_clock (core_clk),
    .destination_reset (core_reset),
    .destination_valid (count_arrived),
    .destination_data  (count_seen)
  );

  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) count_known <= 1'b0;
    else if (!locked_seen) count_known <= 1'b0;
    else if (count_arrived) count_known <= 1'b1;

  // Register the lock before it leaves core_clk, because the transmitter
  // synchronizes it into its own clock and a gate output may glitch.
  always_ff @(posedge core_clk or posedge core_reset)
    if (core_reset) credit_locked <= 1'b0;
    else            credit_locked <= locked_seen && count_known;

  assign credit_update          = count_arrived && credit_locked;
  assign credit_freed           = count_seen[39:24];
  assign credit_acknowledgement = count_seen[23:12];
  assign credit_rejections      = count_seen[11:4];
  assign credit_restarts        = count_seen[3:0];

`ifndef SYNTHESIS
  // check the aligner's flags against its state
  always @(posedge credit_clk)
    if (!credit_reset)
      assert (run_complete == (good_run == 3'(LOCK_GOOD)) && alignment_lost == (misses == 5'(LOSS_MISSES) || !aligned)
              && message_ready == (message_due && good_run >= 3'(LOCK_GOOD - 1)))
        else $error("credit_rx %m: aligner flags differ from its state");

  // check that no count lands after two clocks of credit receiver reset
  // A count decided just before the reset lands up to two clocks later. The
  // reset is sampled here only to check it.
  /* verilator lint_off SYNCASYNCNET */
  logic [1:0] credit_reset_before;

  always @(posedge core_clk) begin
    credit_reset_before <= {credit_reset_before[0], credit_reset};
    assert (!(count_arrived && credit_reset && credit_reset_before == 2'b11))
      else $error("credit_rx %m: count taken while the credit receiver is in reset");
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
