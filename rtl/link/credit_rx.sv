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
  output logic [3:0]  credit_restarts,

  // link diagnostics, core side, with PLL_LL's lock seen in the core and
  // SOFT_RESET bit 5 as the USB domain drives it
  input  logic        diag_request_load,
  input  logic [7:0]  diag_request,
  output logic        diag_request_busy,
  output logic        diag_answer_valid,
  output logic [35:0] diag_answer,
  input  logic        pll_locked_seen,
  input  logic        soft_reset,
  output logic [23:0] credit_losses,
  output logic [15:0] clock_count_gray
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

  // The diagnostics survive every credit-domain reset, so they take the
  // core reset alone.
  logic diag_reset;

  reset_sync diag_reset_sync (
    .clock     (credit_clk),
    .reset_in  (core_reset),
    .reset_out (diag_reset)
  );

  // Flag any sample with both bit values, or one that differs from the
  // sample before it
  logic [3:0] sample_previous;
  logic       sample_transition;

  always_ff @(posedge credit_clk or posedge credit_reset) begin
    if (credit_reset) begin
      sample_previous   <= '0;
      sample_transition <= 1'b0;
    end else begin
      sample_previous   <= sample;
      sample_transition <= (sample != 4'h0 && sample != 4'hF) || sample != sample_previous;
    end
  end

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

  // Take the fields only from messages at a held alignment
  logic count_valid;

  always_ff @(posedge credit_clk or posedge credit_reset)
    if (credit_reset) begin
      message_fields <= '0;
      count_valid    <= 1'b0;
    end else if (message_due && message_good && good_run >= 3'(LOCK_GOOD - 1)) begin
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
  logic         transition_seen;
  logic         result_found;
  logic [6:0]   result_first;
  logic [6:0]   result_last;
  logic [6:0]   result_set;
  logic         attempt_started;
  logic         result_publish;
  logic         result_failure;
  logic [2:0]   result_step;

  assign tap_passed = all_stable || good_run == 3'(LOCK_GOOD);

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
      transition_seen <= 1'b0;
      result_found    <= 1'b0;
      result_first    <= '0;
      result_last     <= '0;
      result_set      <= '0;
      attempt_started <= 1'b0;
      result_publish  <= 1'b0;
      result_failure  <= 1'b0;
      result_step     <= '0;
    end else begin
      delay_load      <= 1'b0;
      delay_move      <= 1'b0;
      align_restart   <= 1'b0;
      attempt_started <= 1'b0;
      result_publish  <= 1'b0;
      timer         <= timer + 10'd1;
      case (train_state)
        TRAIN_LOAD: begin
          delay_load    <= 1'b1;
          tap           <= '0;
          in_window     <= 1'b0;
          failed_before <= 1'b0;
          locked        <= 1'b0;
          timer         <= '0;
          transition_seen <= 1'b0;
          result_found    <= 1'b0;
          attempt_started <= 1'b1;
          train_state   <= TRAIN_SETTLE;
        end

        TRAIN_SETTLE: begin
          transition_seen <= transition_seen | sample_transition;
          if (timer == 10'(SETTLE_CLOCKS)) begin
            timer         <= '0;
            all_stable    <= 1'b1;
            align_restart <= 1'b1;
            train_state   <= TRAIN_OBSERVE;
          end
        end

        TRAIN_OBSERVE: begin
          transition_seen <= transition_seen | sample_transition;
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
              centre       <= 7'(((in_window ? int'(window_start) : int'(tap)) + TAPS - 1) / 2);
              result_found <= 1'b1;
              result_first <= in_window ? window_start : tap;
              result_last  <= tap;
              result_set   <= 7'(((in_window ? int'(window_start) : int'(tap)) + TAPS - 1) / 2);
              delay_load   <= 1'b1;
              train_state  <= TRAIN_CENTRE;
            end else begin
              tap         <= tap + 7'd1;
              delay_move  <= 1'b1;
              train_state <= TRAIN_SETTLE;
            end
          end else if (in_window && failed_before) begin
            centre       <= 7'((int'(window_start) + int'(tap) - 1) / 2);
            result_found <= 1'b1;
            result_first <= window_start;
            result_last  <= tap - 7'd1;
            result_set   <= 7'((int'(window_start) + int'(tap) - 1) / 2);
            delay_load   <= 1'b1;
            train_state  <= TRAIN_CENTRE;
          end else if (tap == 7'(TAPS - 1)) begin
            result_publish <= 1'b1;
            result_failure <= 1'b1;
            result_step    <= 3'd1;
            train_state    <= TRAIN_LOAD;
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
          if (timer > 10'd1 && good_run == 3'(LOCK_GOOD)) begin
            locked         <= 1'b1;
            result_publish <= 1'b1;
            result_failure <= 1'b0;
            train_state    <= TRAIN_LOCKED;
          end else if (timer == 10'(ALIGN_LIMIT)) begin
            result_publish <= 1'b1;
            result_failure <= 1'b1;
            result_step    <= 3'd2;
            train_state    <= TRAIN_LOAD;
          end

        TRAIN_LOCKED:
          if (misses == 5'(LOSS_MISSES) || !aligned) begin
            locked      <= 1'b0;
            train_state <= TRAIN_LOAD;
          end

        default: train_state <= TRAIN_LOAD;
      endcase
    end

  // Publish the attempt's result a clock after it ends, before TRAIN_LOAD
  // clears its registers
  logic [25:0] lane_result;
  logic        result_valid;
  logic [2:0]  failed_step;
  logic [15:0] attempts;

  always_ff @(posedge credit_clk or posedge diag_reset) begin
    if (diag_reset) begin
      lane_result  <= '0;
      result_valid <= 1'b0;
      failed_step  <= '0;
      attempts     <= '0;
    end else begin
      if (attempt_started)
        attempts <= attempts + 16'd1;
      if (result_publish) begin
        lane_result  <= {!result_found, transition_seen, 3'b000,
                         result_found ? {result_set, result_last, result_first} : 21'd0};
        result_valid <= 1'b1;
        if (result_failure)
          failed_step <= result_step;
      end
    end
  end

  // answer diagnostic reads from the result
  logic        request_arrived;
  logic [7:0]  request_seen;
  logic        answer_pending;
  logic        answer_busy;
  logic [35:0] answer_held;

  sync_handshake #(.WIDTH(8)) diag_request_crossing (
    .source_clock      (core_clk),
    .source_reset      (core_reset),
    .source_load       (diag_request_load),
    .source_data       (diag_request),
    .source_busy       (diag_request_busy),
    .destination_clock (credit_clk),
    .destination_reset (diag_reset),
    .destination_valid (request_arrived),
    .destination_data  (request_seen)
  );

  // A request that arrives while an answer still waits replaces it, which
  // happens only after the waiting answer's read has timed out.
  always_ff @(posedge credit_clk or posedge diag_reset) begin
    if (diag_reset) begin
      answer_pending <= 1'b0;
      answer_held    <= '0;
    end else if (request_arrived) begin
      answer_pending <= 1'b1;
      if (request_seen[3])
        answer_held <= {request_seen[7:4], attempts, 7'd0, failed_step != 3'd0, 5'd0, failed_step};
      else
        answer_held <= {request_seen[7:4], result_valid, 2'b00, lane_result[25:21], 1'b0, lane_result[20:14],
                        1'b0, lane_result[13:7], 1'b0, lane_result[6:0]};
    end else if (!answer_busy) begin
      answer_pending <= 1'b0;
    end
  end

  sync_handshake #(.WIDTH(36)) diag_answer_crossing (
    .source_clock      (credit_clk),
    .source_reset      (diag_reset),
    .source_load       (answer_pending),
    .source_data       (answer_held),
    .source_busy       (answer_busy),
    .destination_clock (core_clk),
    .destination_reset (core_reset),
    .destination_valid (diag_answer_valid),
    .destination_data  (diag_answer)
  );

  // Count every credit clock in gray code for the core's frequency
  // measurement. Only the core reset clears it.
  logic [15:0] clock_count;

  always_ff @(posedge credit_clk or posedge diag_reset) begin
    if (diag_reset) begin
      clock_count      <= '0;
      clock_count_gray <= '0;
    end else begin
      clock_count      <= clock_count + 16'd1;
      clock_count_gray <= (clock_count + 16'd1) ^ ((clock_count + 16'd1) >> 1);
    end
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

  // Count each fall of the lock by one cause, judged over the four clocks
  // after it, because PLL_LL's lock and the soft reset reach the core by
  // other synchronizers than the lock itself.
  logic       soft_reset_seen;
  logic       locked_last;
  logic [2:0] loss_timer;
  logic       loss_pll;
  logic       loss_soft;
  logic       loss_pll_now;
  logic       loss_soft_now;
  logic [2:0][7:0] loss_counts;

  sync_level soft_reset_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (soft_reset),
    .data_out (soft_reset_seen)
  );

  assign loss_pll_now  = loss_pll || !pll_locked_seen;
  assign loss_soft_now = loss_soft || soft_reset_seen;
  assign credit_losses = {loss_counts[2], loss_counts[1], loss_counts[0]};

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      locked_last <= 1'b0;
      loss_timer  <= '0;
      loss_pll    <= 1'b0;
      loss_soft   <= 1'b0;
      loss_counts <= '0;
    end else begin
      locked_last <= credit_locked;
      if (locked_last && !credit_locked) begin
        loss_timer <= 3'd4;
        loss_pll   <= !pll_locked_seen;
        loss_soft  <= soft_reset_seen;
      end else if (loss_timer != 3'd0) begin
        loss_timer <= loss_timer - 3'd1;
        loss_pll   <= loss_pll_now;
        loss_soft  <= loss_soft_now;
        if (loss_timer == 3'd1) begin
          if (loss_pll_now)       loss_counts[1] <= loss_counts[1] + 8'd1;
          else if (loss_soft_now) loss_counts[2] <= loss_counts[2] + 8'd1;
          else                    loss_counts[0] <= loss_counts[0] + 8'd1;
        end
      end
    end
  end

`ifndef SYNTHESIS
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

  // check that the clock counter steps one gray bit per clock
  logic [15:0] clock_count_gray_last;
  logic [15:0] clock_count_step;
  logic        clock_count_armed;

  assign clock_count_step = clock_count_gray ^ clock_count_gray_last;

  always @(posedge credit_clk or posedge diag_reset) begin
    if (diag_reset) begin
      clock_count_armed <= 1'b0;
    end else begin
      clock_count_armed <= 1'b1;
      if (clock_count_armed && (clock_count_step == 16'h0 || (clock_count_step & (clock_count_step - 16'h1)) != 16'h0))
        $error("%m: clock counter moved %h to %h in one clock", clock_count_gray_last, clock_count_gray);
    end
  end

  always @(posedge credit_clk)
    clock_count_gray_last <= clock_count_gray;
`endif

endmodule
