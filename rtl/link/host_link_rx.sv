// Host link receiver

module host_link_rx
  import engine_pkg::*;
  import host_link_crc::*;
(
  input  logic         pad_clock,
  input  logic [7:0]   pad_data,

  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         soft_reset,
  output logic         link_in_reset,

  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [127:0] rx_data,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [1:0]   rx_last_dwords,
  output logic [5:0]   rx_payload_dwords,

  output logic         rx_fc_valid,
  output logic [15:0]  rx_commands_sent,
  output logic [15:0]  rx_status_received,

  output logic         rx_link_up,
  input  logic         retrain_request,
  output logic [15:0]  link_losses,
  output logic [15:0]  dropped_tlps,

  output logic [3:0]   receiver_state,
  output logic [3:0]   peer_state,

  // link diagnostics, core side
  input  logic         diag_request_load,
  input  logic [7:0]   diag_request,
  output logic         diag_request_busy,
  output logic         diag_answer_valid,
  output logic [35:0]  diag_answer,
  output logic [31:0]  loss_causes,
  output logic [15:0]  loss_retrains,
  output logic [15:0]  clock_count_gray
);

  // A tap step reaches the sample register three clocks after the move
  // pulse, and the first clean comparison needs eight more samples of the new
  // tap. The settle time adds one clock of margin, so a tap takes 45 clocks
  // and a full sweep 46 us.
  localparam int TAPS          = 128;
  localparam int DWELL_CLOCKS  = 32;
  localparam int SETTLE_CLOCKS = 12;
  localparam int STOP_CLOCKS   = 64;
  localparam int POINTER_BITS  = 10;

  // Windows narrower than this are skipped, and the widest of them is kept
  // for the lane result.
  localparam int MIN_WINDOW_TAPS = 11;
  localparam int RUN_BITS        = $clog2(MIN_WINDOW_TAPS + 1);

  // FIFO entry sideband above the 128 data bits
  localparam int SB_COUNT   = 128;
  localparam int SB_SOP     = 132;
  localparam int SB_EOP     = 133;
  localparam int SB_LAST    = 134;
  localparam int SB_PAYLOAD = 136;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  function automatic logic [3:0] to_binary4(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // ---------------------------------------------------------------------
  // Clocks and resets

  logic edge_clock;
  logic link_clock;
  logic link_reset_request;
  logic link_domain_reset;
  logic link_reset;

  edge_clock_divider divider (
    .clock_in   (pad_clock),
    .stop       (1'b0),
    .reset      (core_reset),
    .edge_clock (edge_clock),
    .slow_clock (link_clock)
  );

  reset_sync domain_reset_sync (
    .clock     (link_clock),
    .reset_in  (core_reset),
    .reset_out (link_domain_reset)
  );

  reset_sync link_reset_sync (
    .clock     (link_clock),
    .reset_in  (core_reset | link_reset_request),
    .reset_out (link_reset)
  );

  assign link_in_reset = link_reset;

  // ---------------------------------------------------------------------
  // Lanes

  logic [7:0]      delay_load;
  logic [7:0]      delay_move;
  logic [7:0]      delay_down;
  logic [7:0][3:0] lane_data;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    lvds_rx_lane receiver (
      .pad            (pad_data[lane]),
      .edge_clock     (edge_clock),
      .slow_clock     (link_clock),
      .reset          (link_reset),
      .delay_load     (delay_load[lane]),
      .delay_move     (delay_move[lane]),
      .delay_increase (!delay_down[lane]),
      .data           (lane_data[lane])
    );
  end

  // Turn each sample so the earliest bit is bit 3, as the lane sends it.
  logic [7:0][3:0]      sample;
  logic [7:0][3:0]      sample_previous;
  logic [7:0][7:0][3:0] sample_history;
  logic [7:0]           sample_changed;
  logic [7:0]           sample_transition;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_samples
    always_ff @(posedge link_clock) begin
      sample[lane]          <= {lane_data[lane][0], lane_data[lane][1], lane_data[lane][2], lane_data[lane][3]};
      sample_previous[lane] <= sample[lane];
      sample_history[lane]  <= {sample_history[lane][6:0], sample[lane]};
      sample_changed[lane]  <= sample[lane] != sample_history[lane][7];
      sample_transition[lane] <= (sample[lane] != 4'h0 && sample[lane] != 4'hF) || sample[lane] != sample_previous[lane];
    end
  end

  // align nibbles
  logic [7:0][1:0] nibble_offset;
  logic [7:0]      lane_late;
  logic [7:0][3:0] nibble;
  logic [7:0][3:0] nibble_next;
  logic [7:0]      nibble_marker;
  logic [7:0][3:0] nibble_delayed;
  logic [7:0][15:0] lane_crc_term;
  logic [31:0]     word;

  // Flag the lane marker nibble as it is taken, for the lane alignment step.
  // Each lane is its own block, because Icarus takes only constant indices
  // into these arrays.
  for (genvar lane = 0; lane < 8; lane++) begin : lane_nibbles
    always_comb begin
      case (nibble_offset[lane])
        2'd0:    nibble_next[lane] = sample_previous[lane];
        2'd1:    nibble_next[lane] = {sample_previous[lane][2:0], sample[lane][3]};
        2'd2:    nibble_next[lane] = {sample_previous[lane][1:0], sample[lane][3:2]};
        default: nibble_next[lane] = {sample_previous[lane][0], sample[lane][3:1]};
      endcase
    end

    logic [3:0] taken;

    assign taken = lane_late[lane] ? nibble_delayed[lane] : nibble[lane];

    // Take each lane's share of the CRC term beside the word, so the XOR
    // tree over the whole word is split over two clocks. The CRC is linear,
    // so the shares combine by XOR.
    always_ff @(posedge link_clock) begin
      nibble[lane]         <= nibble_next[lane];
      nibble_marker[lane]  <= nibble_next[lane] == 4'b0111;
      nibble_delayed[lane] <= nibble[lane];
      word[4*lane +: 4]    <= taken;
      lane_crc_term[lane]  <= crc16_dword(16'h0000, 32'(taken) << (4 * lane));
    end
  end

  // classify link words
  logic        word_training;
  logic        word_marker;
  logic        word_status;
  logic [3:0]  word_state;
  logic        word_tlp;
  logic        word_fc;
  logic        word_length_legal;
  logic [31:0] word_data;
  logic [15:0] word_crc_term;
  logic [3:0]  word_beats_three;
  logic [3:0]  word_beats_four;
  logic [5:0]  word_payload_three;
  logic [5:0]  word_payload_four;
  logic [7:0]  word_status_lanes;
  logic [7:0]  word_marker_lanes;
  logic [7:0]  word_training_lanes;

  function automatic logic valid_state(input logic [3:0] state);
    return state == STATE_TRAINING || state == STATE_ALIGNED || state == STATE_UP;
  endfunction

  // Lanes that a status word fails. Lanes 0 to 2 carry one state three
  // times, so a valid state that differs between them fails all three.
  function automatic logic [7:0] status_lanes(input logic [31:0] data);
    logic [2:0] state_valid;
    for (int lane = 0; lane < 8; lane++)
      status_lanes[lane] = lane >= 3 && data[4*lane +: 4] != WORD_STATUS[4*lane +: 4];
    for (int lane = 0; lane < 3; lane++)
      state_valid[lane] = valid_state(data[4*lane +: 4]);
    if (state_valid == 3'b111)
      status_lanes[2:0] = (data[3:0] == data[7:4] && data[7:4] == data[11:8]) ? 3'b000 : 3'b111;
    else
      status_lanes[2:0] = ~state_valid;
  endfunction

  // payload doublewords and beats for either header size, from a token's length
  function automatic logic [5:0] tlp_payload_dwords(input logic [5:0] length, input logic [2:0] header);
    return (length > 6'(header)) ? length - 6'(header) : 6'd0;
  endfunction

  function automatic logic [3:0] tlp_beat_count(input logic [5:0] length, input logic [2:0] header);
    return 4'd1 + 4'((tlp_payload_dwords(length, header) + 6'd3) >> 2);
  endfunction

  always_ff @(posedge link_clock) begin
    word_training     <= word == WORD_TRAINING;
    word_marker       <= word == WORD_MARKER;
    word_status       <= word[31:12] == WORD_STATUS[31:12]
                      && word[11:8] == word[7:4] && word[7:4] == word[3:0]
                      && (word[3:0] == STATE_TRAINING || word[3:0] == STATE_ALIGNED || word[3:0] == STATE_UP);
    word_state        <= word[3:0];
    word_tlp          <= word[31:24] == CODE_TLP;
    word_fc           <= word[31:16] == {CODE_FC, 8'h01};
    word_length_legal <= word[23:16] >= 8'd3 && word[23:16] <= 8'(MAX_TLP_DWORDS);
    word_data         <= word;
    word_beats_three  <= tlp_beat_count(word[21:16], 3'd3);
    word_beats_four   <= tlp_beat_count(word[21:16], 3'd4);
    word_payload_three <= tlp_payload_dwords(word[21:16], 3'd3);
    word_payload_four  <= tlp_payload_dwords(word[21:16], 3'd4);
    word_crc_term     <= lane_crc_term[0] ^ lane_crc_term[1] ^ lane_crc_term[2] ^ lane_crc_term[3]
                       ^ lane_crc_term[4] ^ lane_crc_term[5] ^ lane_crc_term[6] ^ lane_crc_term[7];
    word_status_lanes <= status_lanes(word);
    for (int lane = 0; lane < 8; lane++) begin
      word_marker_lanes[lane]   <= word[4*lane +: 4] != WORD_MARKER[4*lane +: 4];
      word_training_lanes[lane] <= word[4*lane +: 4] != WORD_TRAINING[4*lane +: 4];
    end
  end

  // ---------------------------------------------------------------------
  // Training

  typedef enum logic [3:0] {
    LOAD, SETTLE, DWELL, SWEPT, CENTRE_PLAN, CENTRE, NIBBLE, LANE, CHECK, ALIGNED, LOST
  } train_state_t;

  train_state_t    train_state;
  logic [6:0]      tap;
  logic            tap_last;
  logic [7:0]      timer;
  logic            timer_zero;
  logic            lanes_done;
  logic            aligned;
  logic            search_load;
  logic            search_settle;
  logic            search_dwell;
  logic [7:0]      tap_failed;
  logic [7:0][7:0] change_positions;
  logic [7:0][7:0] change_rotated;
  logic [7:0][1:0] change_count;
  logic [7:0]      change_new;
  logic [7:0]      window_open;
  logic [7:0][6:0] window_start;
  logic [7:0]      window_found;
  logic [7:0][6:0] window_centre;
  logic [7:0][6:0] window_end;
  logic [7:0][RUN_BITS-1:0] window_run;
  logic [7:0][RUN_BITS-1:0] rejected_width;
  logic [7:0]      take_on_close;
  logic [7:0]      note_on_close;
  logic [7:0]      take_on_last;
  logic [7:0]      note_on_last;
  logic [7:0]      transition_seen;
  logic            attempt_started;
  logic [7:0]      tap_result;
  logic [7:0]      centre_moves;
  logic [7:0][6:0] centre_distance;
  logic [6:0]      centre_step;
  logic [7:0]      nibble_found;
  logic [7:0]      nibble_conflict;
  logic [7:0]      marker_seen;
  logic            marker_waiting;
  logic [4:0]      check_count;
  logic            check_marker;
  logic            link_up;
  logic            link_traffic;
  logic            stop_seen;
  logic            framing_error;
  logic            check_failed;
  logic            training_failed;

  // nibble rotation that turns a clean training history into 0001
  function automatic logic [2:0] training_offset(input logic [3:0] previous, input logic [3:0] current);
    if (previous != current)
      return 3'b000;
    case (current)
      4'b0001: return 3'b100;
      4'b1000: return 3'b101;
      4'b0100: return 3'b110;
      4'b0010: return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  // Frame the fixed training block for the check step.
  function automatic logic block_word_good(input logic [2:0] position, input logic training,
                                           input logic marker, input logic status);
    case (position)
      3'd0:    return status;
      3'd7:    return marker;
      default: return training;
    endcase
  endfunction

  // A tap fails once a lane's differences fall in more than two positions of
  // the eight-clock block, because a status change touches only the two
  // samples that its nibble straddles. change_positions rotates once a clock,
  // so bit 7 always holds the position now under test.
  for (genvar lane = 0; lane < 8; lane++) begin : tap_judges
    assign change_new[lane] = sample_changed[lane] && !change_positions[lane][7];
    assign tap_failed[lane] = change_count[lane] == 2'd3;
    assign tap_result[lane] = tap_failed[lane] || (change_count[lane] == 2'd2 && change_new[lane]);
    assign change_rotated[lane] = {change_positions[lane][6:0], change_positions[lane][7] | sample_changed[lane]};
  end

  // Decide a clock ahead, while the tap stands still for the settle and
  // dwell, whether a window that ends at this tap is taken or is the widest
  // one rejected so far, so the width tests stay off the judging clock.
  // window_run counts the passing taps of the open window, saturating at the
  // minimum width, and a rejected width of 0 means no window was rejected.
  always_ff @(posedge link_clock)
    for (int lane = 0; lane < 8; lane++) begin
      take_on_close[lane] <= window_open[lane] && window_start[lane] != 7'd0 && window_run[lane] >= RUN_BITS'(MIN_WINDOW_TAPS);
      note_on_close[lane] <= window_open[lane] && window_start[lane] != 7'd0
                          && window_run[lane] < RUN_BITS'(MIN_WINDOW_TAPS) && window_run[lane] > rejected_width[lane];
      take_on_last[lane]  <= tap_last && window_run[lane] >= RUN_BITS'(MIN_WINDOW_TAPS - 1);
      note_on_last[lane]  <= tap_last && window_run[lane] < RUN_BITS'(MIN_WINDOW_TAPS - 1)
                          && window_run[lane] >= rejected_width[lane];
    end

  // Form the centres and the tap before in the same way, so that the judging
  // clock takes no adder.
  logic [6:0]      tap_before;
  logic [7:0][6:0] centre_on_last;
  logic [7:0][6:0] centre_on_close;

  always_ff @(posedge link_clock) begin
    tap_before <= tap - 7'd1;
    for (int lane = 0; lane < 8; lane++) begin
      centre_on_last[lane]  <= window_open[lane] ? 7'((8'(window_start[lane]) + 8'(tap)) >> 1) : tap;
      centre_on_close[lane] <= 7'((8'(window_start[lane]) + 8'(tap) - 8'd1) >> 1);
    end
  end

  // The centre steps come every other clock, so their compare is registered.
  always_ff @(posedge link_clock)
    for (int lane = 0; lane < 8; lane++)
      centre_moves[lane] <= centre_step < centre_distance[lane];

  assign training_failed = (train_state == NIBBLE && timer_zero && (nibble_found != 8'hFF || nibble_conflict != 8'h00))
                        || (train_state == LANE && timer_zero)
                        || (train_state == LANE && marker_waiting && (marker_seen | nibble_marker) != 8'hFF)
                        || (train_state == CHECK && !check_marker && timer_zero)
                        || (train_state == CHECK && check_marker && !block_word_good(check_count[2:0], word_training, word_marker, word_status));

  // Register every fault a clock before the training state takes it, so the
  // CRC compare and the word checks do not reach the state's wide fanout.
  // The framing stops a clock later, too early to commit another TLP.
  logic       fault_lose;
  logic       fault_restart;
  logic [2:0] fault_step;
  logic [7:0] fault_lanes;
  logic [2:0] framing_cause;
  logic [2:0] loss_cause;

  // Name the step and lanes of a failure. A word error after alignment
  // but before link up counts as a failed check of all eight lanes. The
  // word's lane compares are flops beside word_data, and an empty mask is
  // widened to all eight lanes only as the result is taken, which keeps both
  // off the path from the training state into fault_lanes.
  logic [2:0] failure_step;
  logic [7:0] failure_lanes;
  logic [7:0] check_lanes;

  always_comb begin
    case (check_count[2:0])
      3'd0:    check_lanes = word_status_lanes;
      3'd7:    check_lanes = word_marker_lanes;
      default: check_lanes = word_training_lanes;
    endcase

    failure_step  = 3'd4;
    failure_lanes = 8'hFF;
    case (train_state)
      NIBBLE: begin
        failure_step  = 3'd2;
        failure_lanes = ~nibble_found | nibble_conflict;
      end
      LANE: begin
        failure_step  = 3'd3;
        failure_lanes = marker_waiting ? ~(marker_seen | nibble_marker) : 8'hFF;
      end
      CHECK:   failure_lanes = check_marker ? check_lanes : 8'hFF;
      default: ;
    endcase

    if (check_failed)
      framing_cause = 3'b010;
    else if (word_training || word_marker || word_status)
      framing_cause = 3'b100;
    else
      framing_cause = 3'b001;
  end

  // Latch the first link-side cause two clocks before link_up falls, so the
  // core reads it settled at the fall.
  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      fault_lose    <= 1'b0;
      fault_restart <= 1'b0;
      fault_step    <= '0;
      fault_lanes   <= '0;
      loss_cause    <= '0;
    end else begin
      fault_lose    <= aligned && framing_error && link_up;
      fault_restart <= training_failed || (aligned && framing_error);
      fault_step    <= failure_step;
      fault_lanes   <= failure_lanes;
      if (aligned && framing_error && link_up && loss_cause == 3'b000)
        loss_cause <= framing_cause;
    end
  end

  always_ff @(posedge link_clock or posedge link_reset) begin
    train_state_t state_next;

    if (link_reset) begin
      train_state     <= LOAD;
      search_load     <= 1'b1;
      search_settle   <= 1'b0;
      search_dwell    <= 1'b0;
      tap             <= '0;
      tap_last        <= 1'b0;
      timer           <= '0;
      timer_zero      <= 1'b1;
      lanes_done      <= 1'b0;
      aligned         <= 1'b0;
      delay_load      <= '0;
      delay_move      <= '0;
      attempt_started <= 1'b0;
      delay_down      <= '0;
      centre_distance <= '0;
      centre_step     <= '0;
      nibble_offset   <= '0;
      nibble_found    <= '0;
      nibble_conflict <= '0;
      lane_late       <= '0;
      marker_seen     <= '0;
      marker_waiting  <= 1'b0;
      check_count     <= '0;
      check_marker    <= 1'b0;
    end else begin
      delay_load      <= '0;
      delay_move      <= '0;
      attempt_started <= 1'b0;
      state_next       = train_state;
      // Keep the timer's zero test in a flop beside the timer. Every load
      // below is of a value above zero, so each one clears it.
      if (timer != 8'd0)
        timer <= timer - 1'b1;
      timer_zero <= timer <= 8'd1;

      // The aligned state is also kept in its own flop, because the framing
      // and fault logic take it in every clock.
      if (stop_seen || fault_lose) begin
        state_next  = LOST;
        aligned     <= 1'b0;
      end else if (fault_restart) begin
        state_next  = LOAD;
        aligned     <= 1'b0;
      end else begin
        case (train_state)
          // return every lane to its first tap
          LOAD: begin
            delay_load   <= 8'hFF;
            delay_down   <= '0;
            tap          <= '0;
            tap_last     <= 1'b0;
            lane_late    <= '0;
            attempt_started <= 1'b1;
            timer        <= 8'(SETTLE_CLOCKS);
            timer_zero   <= 1'b0;
            state_next   = SETTLE;
          end

          // wait for the history to hold only this tap's samples
          SETTLE: begin
            lanes_done <= window_found == 8'hFF;
            if (window_found == 8'hFF) begin
              state_next  = CENTRE_PLAN;
            end else if (timer_zero) begin
              timer       <= 8'(DWELL_CLOCKS - 1);
              timer_zero  <= 1'b0;
              state_next  = DWELL;
            end
          end

          // Step to the next tap on the judging clock, the last dwell clock
          // or a clock after every lane still searching has failed the tap.
          // The test that every lane has failed is formed a clock ahead in
          // lanes_done.
          DWELL: begin
            lanes_done <= (tap_result | window_found) == 8'hFF;
            if (timer_zero || lanes_done) begin
              if (tap_last) begin
                state_next  = SWEPT;
              end else begin
                delay_move  <= 8'hFF;
                tap         <= tap + 1'b1;
                tap_last    <= tap == 7'(TAPS - 2);
                timer       <= 8'(SETTLE_CLOCKS);
                timer_zero  <= 1'b0;
                state_next  = SETTLE;
              end
            end
          end

          // start again unless the last tap closed every window
          SWEPT: begin
            if (window_found == 8'hFF)
              state_next = CENTRE_PLAN;
            else
              state_next = LOAD;
          end

          // Reach each centre the shorter way, from the first tap or back
          // down from the last one swept.
          CENTRE_PLAN: begin
            for (int lane = 0; lane < 8; lane++) begin
              if ({window_centre[lane], 1'b0} < {1'b0, tap}) begin
                delay_load[lane]      <= 1'b1;
                centre_distance[lane] <= window_centre[lane];
              end else begin
                delay_down[lane]      <= 1'b1;
                centre_distance[lane] <= tap - window_centre[lane];
              end
            end
            centre_step <= '0;
            timer       <= 8'd2;
            timer_zero  <= 1'b0;
            state_next  = CENTRE;
          end

          // step every lane that has not arrived, one move every two clocks
          CENTRE: begin
            if (timer_zero) begin
              delay_move  <= centre_moves;
              centre_step <= centre_step + 1'b1;
              timer       <= 8'd1;
              timer_zero  <= 1'b0;
              if (centre_moves == 8'h00) begin
                timer           <= 8'(DWELL_CLOCKS - 1);
                nibble_found    <= '0;
                nibble_conflict <= '0;
                state_next      = NIBBLE;
              end
            end
          end

          // pick each lane's rotation from the training run
          // The rotations stop at the judging clock, so that a failure's lane
          // mask and the published rotations agree.
          NIBBLE: begin
            if (timer < 8'(DWELL_CLOCKS - SETTLE_CLOCKS) && !timer_zero) begin
              for (int lane = 0; lane < 8; lane++) begin
                logic [2:0] offset;
                offset = training_offset(sample_previous[lane], sample[lane]);
                if (offset[2]) begin
                  nibble_found[lane]  <= 1'b1;
                  nibble_offset[lane] <= offset[1:0];
                  if (nibble_found[lane] && nibble_offset[lane] != offset[1:0])
                    nibble_conflict[lane] <= 1'b1;
                end
              end
            end
            if (timer_zero && nibble_found == 8'hFF && nibble_conflict == 8'h00) begin
              timer          <= 8'd31;
              timer_zero     <= 1'b0;
              marker_waiting <= 1'b0;
              state_next     = LANE;
            end
          end

          // delay every lane that sees the marker a clock early
          LANE: begin
            if (!marker_waiting) begin
              if (timer < 8'd24 && nibble_marker != 8'h00) begin
                marker_seen    <= nibble_marker;
                marker_waiting <= 1'b1;
              end
            end else begin
              lane_late    <= (nibble_marker == 8'h00) ? 8'h00 : marker_seen;
              timer        <= 8'd31;
              timer_zero   <= 1'b0;
              check_marker <= 1'b0;
              check_count  <= '0;
              state_next   = CHECK;
            end
          end

          // decode two whole blocks after a marker
          CHECK: begin
            if (!check_marker) begin
              if (timer < 8'd28 && word_marker)
                check_marker <= 1'b1;
            end else begin
              check_count <= check_count + 1'b1;
              if (check_count == 5'd15) begin
                state_next  = ALIGNED;
                aligned     <= 1'b1;
              end
            end
          end

          default: ;
        endcase
      end

      // Keep the states of the eye search as flags of their own, so its
      // enables take no decode of the state.
      train_state   <= state_next;
      search_load   <= state_next == LOAD;
      search_settle <= state_next == SETTLE;
      search_dwell  <= state_next == DWELL;
    end
  end

  // Keep each lane's eye search in a block of its own, enabled by the search
  // flags alone. The stop, loss and restart terms are left out, because they
  // fan out to the whole state machine. A loss or restart never comes in
  // SETTLE or DWELL, a clear in LOAD is repeated until LOAD is left, and after
  // a stop the state stays LOST until the link reset clears these registers,
  // while no result is decided in LOAD or LOST. The checks at the end of the
  // module hold each of these. The first window closed on both sides and at
  // least the minimum wide is kept.
  for (genvar lane = 0; lane < 8; lane++) begin : eye_search
    logic judge;

    assign judge = search_dwell && (timer_zero || lanes_done) && !window_found[lane];

    always_ff @(posedge link_clock or posedge link_reset) begin
      if (link_reset) begin
        change_positions[lane] <= '0;
        change_count[lane]     <= '0;
        transition_seen[lane]  <= 1'b0;
        window_open[lane]      <= 1'b0;
        window_start[lane]     <= '0;
        window_found[lane]     <= 1'b0;
        window_centre[lane]    <= '0;
        window_end[lane]       <= '0;
        window_run[lane]       <= '0;
        rejected_width[lane]   <= '0;
      end else begin
        if (search_load) begin
          transition_seen[lane] <= 1'b0;
          window_open[lane]     <= 1'b0;
          window_found[lane]    <= 1'b0;
          window_run[lane]      <= '0;
          rejected_width[lane]  <= '0;
        end

        if (search_settle) begin
          change_positions[lane] <= '0;
          change_count[lane]     <= '0;
          transition_seen[lane]  <= transition_seen[lane] | sample_transition[lane];
        end

        if (search_dwell) begin
          change_positions[lane] <= change_rotated[lane];
          if (!tap_failed[lane])
            change_count[lane] <= change_count[lane] + 2'(change_new[lane]);
          transition_seen[lane] <= transition_seen[lane] | sample_transition[lane];
        end

        if (judge) begin
          if (!tap_result[lane]) begin
            if (!window_open[lane]) begin
              window_open[lane]  <= 1'b1;
              window_start[lane] <= tap;
            end
            if (window_run[lane] != RUN_BITS'(MIN_WINDOW_TAPS))
              window_run[lane] <= window_run[lane] + 1'b1;
            if (take_on_last[lane]) begin
              window_found[lane]  <= 1'b1;
              window_centre[lane] <= centre_on_last[lane];
              window_end[lane]    <= tap;
            end
            // A rejected window keeps its first tap in window_centre.
            if (note_on_last[lane]) begin
              rejected_width[lane] <= window_run[lane] + 1'b1;
              window_centre[lane]  <= window_open[lane] ? window_start[lane] : tap;
              window_end[lane]     <= tap;
            end
          end else begin
            window_open[lane] <= 1'b0;
            window_run[lane]  <= '0;
            if (take_on_close[lane]) begin
              window_found[lane]  <= 1'b1;
              window_centre[lane] <= centre_on_close[lane];
              window_end[lane]    <= tap_before;
            end
            if (note_on_close[lane]) begin
              rejected_width[lane] <= window_run[lane];
              window_centre[lane]  <= window_start[lane];
              window_end[lane]     <= tap_before;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Training results

  // Decide in the clock in which an attempt ends, and publish a clock later,
  // before LOAD has cleared any of the attempt's registers. The decision is
  // a flop that is low in LOST, the only state in which a link reset other
  // than the core's asserts, so the results never see that reset change it.
  logic       result_publish;
  logic       result_failure;
  logic [2:0] result_step;
  logic [7:0] result_lanes;

  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      result_publish  <= 1'b0;
      result_failure  <= 1'b0;
      result_step     <= '0;
      result_lanes    <= '0;
    end else begin
      result_publish  <= 1'b0;
      result_failure  <= fault_restart || train_state == SWEPT;
      result_step     <= fault_restart ? fault_step : 3'd1;
      if (!fault_restart)
        result_lanes <= ~window_found;
      else if (fault_lanes == 8'h00)
        result_lanes <= 8'hFF;
      else
        result_lanes <= fault_lanes;
      if (!stop_seen && !fault_lose) begin
        if (fault_restart)
          result_publish <= train_state != LOAD;
        else
          result_publish <= (train_state == SWEPT && window_found != 8'hFF)
                  || (train_state == CHECK && check_marker && check_count == 5'd15);
      end
    end
  end

  // Lane result: too narrow, no window, transition, one clock late,
  // rotation, set, last and first tap
  logic [7:0][26:0] lane_result;
  logic             result_valid;
  logic [2:0]       failed_step;
  logic [7:0]       failed_lanes;
  logic [15:0]      attempts;
  logic             rotation_known;
  logic             late_known;

  assign rotation_known = !result_failure || result_step >= 3'd2;
  assign late_known     = !result_failure || result_step >= 3'd4;

  always_ff @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset) begin
      lane_result  <= '0;
      result_valid <= 1'b0;
      failed_step  <= '0;
      failed_lanes <= '0;
      attempts     <= '0;
    end else begin
      if (attempt_started)
        attempts <= attempts + 16'd1;

      if (result_publish) begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_result[lane] <= {!window_found[lane] && rejected_width[lane] != '0, !window_found[lane], transition_seen[lane],
                                late_known && lane_late[lane],
                                (rotation_known && nibble_found[lane] && !nibble_conflict[lane]) ? nibble_offset[lane] : 2'd0,
                                window_found[lane]          ? {window_centre[lane], window_end[lane], window_start[lane]} :
                                rejected_width[lane] != '0  ? {7'd0, window_end[lane], window_centre[lane]} : 21'd0};
        end
        result_valid <= 1'b1;
        if (result_failure) begin
          failed_step  <= result_step;
          failed_lanes <= result_lanes;
        end
      end
    end
  end

  // answer diagnostic reads from the results
  logic        request_arrived;
  logic [7:0]  request_seen;
  logic        answer_pending;
  logic        answer_busy;
  logic [35:0] answer_held;
  logic [26:0] selected_result;

  sync_handshake #(.WIDTH(8)) diag_request_crossing (
    .source_clock      (core_clk),
    .source_reset      (core_reset),
    .source_load       (diag_request_load),
    .source_data       (diag_request),
    .source_busy       (diag_request_busy),
    .destination_clock (link_clock),
    .destination_reset (link_domain_reset),
    .destination_valid (request_arrived),
    .destination_data  (request_seen)
  );

  assign selected_result = lane_result[request_seen[2:0]];

  // A request that arrives while an answer still waits replaces it, which
  // happens only after the waiting answer's read has timed out.
  always_ff @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset) begin
      answer_pending <= 1'b0;
      answer_held    <= '0;
    end else if (request_arrived) begin
      answer_pending <= 1'b1;
      if (request_seen[3])
        answer_held <= {request_seen[7:4], attempts, failed_lanes, 5'd0, failed_step};
      else
        answer_held <= {request_seen[7:4], result_valid, 1'b0, selected_result[26:21], 1'b0, selected_result[20:14],
                        1'b0, selected_result[13:7], 1'b0, selected_result[6:0]};
    end else if (!answer_busy) begin
      answer_pending <= 1'b0;
    end
  end

  sync_handshake #(.WIDTH(36)) diag_answer_crossing (
    .source_clock      (link_clock),
    .source_reset      (link_domain_reset),
    .source_load       (answer_pending),
    .source_data       (answer_held),
    .source_busy       (answer_busy),
    .destination_clock (core_clk),
    .destination_reset (core_reset),
    .destination_valid (diag_answer_valid),
    .destination_data  (diag_answer)
  );

  // Count every receive clock in gray code for the core's frequency
  // measurement. Only the core reset clears it.
  logic [15:0] clock_count;

  always_ff @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset) begin
      clock_count      <= '0;
      clock_count_gray <= '0;
    end else begin
      clock_count      <= clock_count + 16'd1;
      clock_count_gray <= (clock_count + 16'd1) ^ ((clock_count + 16'd1) >> 1);
    end
  end

  // ---------------------------------------------------------------------
  // Framing

  logic              tlp_active;
  logic              fc_busy;
  logic              tlp_is_fc;
  logic [5:0]        tlp_remaining;
  logic              tlp_first;
  logic              tlp_last;
  logic              tlp_four;
  logic [1:0]        header_position;
  logic              header_active;
  logic              header_last;
  logic [3:0]        beats_three;
  logic [3:0]        beats_four;
  logic [3:0]        tlp_beats;
  logic [5:0]        payload_three;
  logic [5:0]        payload_four;
  logic [5:0]        tlp_payload;
  logic [15:0]       tlp_crc_expected;
  logic [15:0]       tlp_crc;
  logic [1:0]        beat_slot;
  logic              pack_valid;
  logic [3:0]        pack_enable;
  logic [3:0]        pack_load;
  logic [31:0]       pack_data;
  logic              pack_write;
  logic              pack_sop;
  logic              pack_eop;
  logic [1:0]        pack_last;
  logic [3:0]        pack_beats;
  logic [5:0]        pack_payload;
  logic [127:0]      beat_data;
  logic [3:0]        beat_count;
  logic [5:0]        beat_payload;
  logic              beat_write;
  logic              beat_sop;
  logic              beat_eop;
  logic [1:0]        beat_last;
  logic              tlp_end;
  logic              tlp_end_fc;
  logic              crc_good;
  logic              check_end;
  logic              check_fc;
  logic              tlp_overflow;
  logic [31:0]       fc_word;
  logic [15:0]       crc_next;

  // The CRC is linear, so each doubleword's own term is taken a clock early
  // and only the shift of the running value is left for this clock.
  assign crc_next = crc16_dword(tlp_crc, 32'h0) ^ word_crc_term;

  // The header ends at doubleword 2, or at 3 for a 4 DW header. Fmt is read
  // from doubleword 0 as it passes, and only these small flags reach the
  // beat decisions.
  assign header_last = header_active && !tlp_first
                    && (tlp_four ? header_position == 2'd3 : header_position == 2'd2);

  always_comb begin
    framing_error = 1'b0;
    if (aligned && !tlp_active) begin
      if (word_training || word_marker)
        framing_error = link_traffic;
      else if (word_status)
        framing_error = (link_traffic && word_state != STATE_UP) || (link_up && word_state == STATE_TRAINING);
      else if (word_tlp)
        framing_error = !link_up || !word_length_legal;
      else if (word_fc)
        framing_error = !link_up;
      else
        framing_error = 1'b1;
    end
    if (check_failed)
      framing_error = 1'b1;
  end

  // check the CRC two clocks after the last doubleword
  logic [POINTER_BITS-1:0] stage_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] publish_pointer;
  logic [POINTER_BITS-1:0] publish_gray;
  logic [POINTER_BITS-1:0] fetch_gray_seen;
  logic [POINTER_BITS-1:0] fetch_seen;
  logic                    check_passed;
  logic                    fifo_full;
  logic [3:0]              overflow_gray;
  logic [3:0]              overflow_count;
  logic [15:0]             fc_commands_sent;
  logic [15:0]             fc_status_received;
  logic                    fc_pending;

  assign check_failed = check_end && !crc_good;
  assign check_passed = check_end && crc_good;

  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      link_up          <= 1'b0;
      link_traffic     <= 1'b0;
      peer_state       <= STATE_TRAINING;
      tlp_active       <= 1'b0;
      tlp_is_fc        <= 1'b0;
      tlp_remaining    <= '0;
      tlp_first        <= 1'b0;
      tlp_last         <= 1'b0;
      tlp_four         <= 1'b0;
      header_position  <= '0;
      header_active    <= 1'b0;
      beats_three      <= '0;
      beats_four       <= '0;
      tlp_beats        <= '0;
      payload_three    <= '0;
      payload_four     <= '0;
      tlp_payload      <= '0;
      tlp_crc_expected <= '0;
      tlp_crc          <= CRC_SEED;
      beat_slot        <= '0;
      pack_valid       <= 1'b0;
      pack_enable      <= '0;
      pack_load        <= '0;
      pack_data        <= '0;
      pack_write       <= 1'b0;
      pack_sop         <= 1'b0;
      pack_eop         <= 1'b0;
      pack_last        <= '0;
      pack_beats       <= '0;
      pack_payload     <= '0;
      tlp_end          <= 1'b0;
      tlp_end_fc       <= 1'b0;
      fc_word          <= '0;
    end else begin
      pack_valid  <= 1'b0;
      pack_enable <= '0;
      pack_write  <= 1'b0;
      tlp_end     <= 1'b0;

      if (!aligned) begin
        link_up      <= 1'b0;
        link_traffic <= 1'b0;
        tlp_active   <= 1'b0;
      end else if (!tlp_active) begin
        // link words between TLPs
        if (word_status) begin
          peer_state <= word_state;
          if (word_state != STATE_TRAINING)
            link_up <= 1'b1;
        end
        if ((word_tlp && word_length_legal) || word_fc) begin
          link_traffic     <= 1'b1;
          tlp_active       <= link_up;
          tlp_is_fc        <= word_fc;
          tlp_remaining    <= word_fc ? 6'd1 : word_data[21:16];
          tlp_first        <= 1'b1;
          tlp_last         <= word_fc;
          tlp_four         <= 1'b0;
          header_position  <= '0;
          header_active    <= 1'b1;
          beats_three      <= word_beats_three;
          beats_four       <= word_beats_four;
          payload_three    <= word_payload_three;
          payload_four     <= word_payload_four;
          tlp_crc_expected <= word_data[15:0];
          tlp_crc          <= CRC_SEED;
        end
      end else begin
        // one doubleword of a TLP or flow-control word
        tlp_crc         <= crc_next;
        tlp_remaining   <= tlp_remaining - 1'b1;
        tlp_last        <= tlp_remaining == 6'd2;
        tlp_first       <= 1'b0;
        header_position <= header_position + 2'(header_position != 2'd3);
        if (header_last)
          header_active <= 1'b0;
        if (tlp_last) begin
          tlp_active <= 1'b0;
          tlp_end    <= 1'b1;
          tlp_end_fc <= tlp_is_fc;
        end

        if (tlp_is_fc) begin
          fc_word <= word_data;
        end else begin
          if (tlp_first) begin
            tlp_four    <= word_data[29];
            tlp_beats   <= word_data[29] ? beats_four : beats_three;
            tlp_payload <= word_data[29] ? payload_four : payload_three;
          end

          // Plan the doubleword's place in the beat a clock ahead of the
          // data, so the wide beat register takes its enables from flops.
          for (int slot = 0; slot < 4; slot++) begin
            pack_enable[slot] <= beat_slot == 2'(slot) || beat_slot == 2'd0;
            pack_load[slot]   <= beat_slot == 2'(slot);
          end
          pack_valid <= 1'b1;
          pack_data  <= word_data;
          pack_last  <= beat_slot;
          pack_eop   <= tlp_last;
          pack_sop   <= header_active;
          pack_beats <= tlp_beats;
          pack_payload <= tlp_payload;
          if (tlp_last || header_last || beat_slot == 2'd3) begin
            pack_write <= 1'b1;
            beat_slot  <= '0;
          end else begin
            beat_slot  <= beat_slot + 1'b1;
          end
        end
      end
    end
  end

  // pack the header beat, then payload from doubleword 0
  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      beat_data    <= '0;
      beat_write   <= 1'b0;
      beat_sop     <= 1'b0;
      beat_eop     <= 1'b0;
      beat_last    <= '0;
      beat_count   <= '0;
      beat_payload <= '0;
      crc_good     <= 1'b0;
      check_end    <= 1'b0;
      check_fc     <= 1'b0;
    end else begin
      for (int slot = 0; slot < 4; slot++)
        if (pack_enable[slot])
          beat_data[32*slot +: 32] <= pack_load[slot] ? pack_data : 32'h0;
      beat_write <= pack_write;
      if (pack_valid) begin
        beat_last    <= pack_last;
        beat_eop     <= pack_eop;
        beat_sop     <= pack_sop;
        beat_count   <= pack_beats;
        beat_payload <= pack_payload;
      end

      // Register the CRC compare, which also brings the check in line with
      // the last beat.
      crc_good  <= tlp_crc == tlp_crc_expected;
      check_end <= tlp_end;
      check_fc  <= tlp_end_fc;
    end
  end

  // stage, commit and publish
  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      stage_pointer      <= '0;
      commit_pointer     <= '0;
      publish_pointer    <= '0;
      publish_gray       <= '0;
      overflow_count     <= '0;
      overflow_gray      <= '0;
      fc_commands_sent   <= '0;
      fc_status_received <= '0;
      fc_pending         <= 1'b0;
      fifo_full          <= 1'b0;
      tlp_overflow       <= 1'b0;
    end else begin
      // Register the room test a clock early against one beat less, because
      // at most one beat is staged per clock. The FIFO then holds 511 beats,
      // above the 496 that the credit budget can ever ask for.
      fifo_full <= (stage_pointer - fetch_seen) >= POINTER_BITS'(RX_FIFO_BEATS - 1);

      if (beat_write && !fifo_full && !tlp_overflow)
        stage_pointer <= stage_pointer + 1'b1;

      // Clear the overflow at each check, where the last beat of its TLP is
      // also seen, because the beats of the next TLP start clocks later.
      if (check_end)
        tlp_overflow <= 1'b0;
      else if (beat_write && fifo_full)
        tlp_overflow <= 1'b1;

      if (check_passed && !check_fc && !tlp_overflow && !(beat_write && fifo_full)) begin
        commit_pointer <= stage_pointer + POINTER_BITS'(beat_write);
      end else if (check_end && !check_fc) begin
        stage_pointer <= commit_pointer;
        if (check_passed) begin
          overflow_count <= overflow_count + 1'b1;
          overflow_gray  <= 4'(overflow_count + 1'b1) ^ (4'(overflow_count + 1'b1) >> 1);
        end
      end

      if (check_passed && check_fc) begin
        fc_commands_sent   <= fc_word[31:16];
        fc_status_received <= fc_word[15:0];
        fc_pending         <= 1'b1;
      end else if (!fc_busy) begin
        fc_pending <= 1'b0;
      end

      // A whole TLP would change several gray bits at once, so the
      // published pointer walks up to the commit point one beat a clock.
      if (publish_pointer != commit_pointer) begin
        publish_pointer <= publish_pointer + 1'b1;
        publish_gray    <= to_gray(publish_pointer + 1'b1);
      end
    end
  end

  sync_handshake #(.WIDTH(32)) fc_crossing (
    .source_clock      (link_clock),
    .source_reset      (link_reset),
    .source_load       (fc_pending),
    .source_data       ({fc_commands_sent, fc_status_received}),
    .source_busy       (fc_busy),
    .destination_clock (core_clk),
    .destination_reset (core_reset),
    .destination_valid (rx_fc_valid),
    .destination_data  ({rx_commands_sent, rx_status_received})
  );

  // FIFO storage
  logic [143:0]            write_entry;
  logic                    fetch;
  logic [POINTER_BITS-1:0] fetch_pointer;
  logic [POINTER_BITS-1:0] fetch_gray;
  logic [143:0]            fetch_data;

  always_comb begin
    write_entry                          = '0;
    write_entry[127:0]                   = beat_data;
    write_entry[SB_COUNT +: 4]           = beat_sop ? beat_count : 4'd0;
    write_entry[SB_SOP]                  = beat_sop;
    write_entry[SB_EOP]                  = beat_eop;
    write_entry[SB_LAST +: 2]            = beat_last;
    write_entry[SB_PAYLOAD +: 6]         = beat_sop ? beat_payload : 6'd0;
  end

  ram_block #(
    .WIDTH      (144),
    .DEPTH      (RX_FIFO_BEATS),
    .BYTE_WIDTH (144)
  ) fifo_ram (
    .write_clock   (link_clock),
    .write_enable  (beat_write && !fifo_full && !tlp_overflow),
    .write_address (stage_pointer[8:0]),
    .write_data    (write_entry),
    .read_clock    (core_clk),
    .read_enable   (fetch),
    .read_address  (fetch_pointer[8:0]),
    .read_data     (fetch_data)
  );

  // ---------------------------------------------------------------------
  // Link loss, link side

  logic link_ready;
  logic link_lost;
  logic stop_request;
  logic [2:0] activity;

  sync_level stop_sync (
    .clock    (link_clock),
    .reset    (link_reset),
    .data_in  (stop_request),
    .data_out (stop_seen)
  );

  sync_level #(.WIDTH(POINTER_BITS)) fetch_pointer_sync (
    .clock    (link_clock),
    .reset    (link_reset),
    .data_in  (fetch_gray),
    .data_out (fetch_gray_seen)
  );

  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      fetch_seen <= '0;
      link_ready <= 1'b0;
      link_lost  <= 1'b0;
    end else begin
      fetch_seen <= to_binary(fetch_gray_seen);
      link_ready <= 1'b1;
      link_lost  <= train_state == LOST && publish_pointer == commit_pointer && !tlp_end && !check_end;
    end
  end

  always_ff @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset)
      activity <= '0;
    else
      activity <= activity + 1'b1;
  end

  // Send the receiver state to host_link_tx as two flags, aligned in bit 0
  // and up in bit 1. The flags change one at a time and in a fixed order
  // (00, 01, 11, 10, 00), so the plain two-flop crossing on the transmit side
  // never sees a value that was not sent. Code 10 means training.
  logic state_aligned;
  logic state_up;
  logic aligned_now;
  logic up_now;

  assign aligned_now    = aligned;
  assign up_now         = aligned_now && link_up;
  assign receiver_state = {2'b00, state_up, state_aligned};

  // A link reset clears only the aligned flag, so even a reset without a
  // running clock changes one bit. The up flag then steps down on its own.
  always_ff @(posedge link_clock or posedge link_reset) begin
    if (link_reset)
      state_aligned <= 1'b0;
    else if (!state_up)
      state_aligned <= aligned_now;
    else if (!up_now)
      state_aligned <= 1'b0;
  end

  always_ff @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset)
      state_up <= 1'b0;
    else if (!state_aligned)
      state_up <= 1'b0;
    else if (up_now)
      state_up <= 1'b1;
  end

  // ---------------------------------------------------------------------
  // Core side

  logic                    activity_seen;
  logic                    activity_last;
  logic [6:0]              idle_clocks;
  logic                    clock_stopped;
  logic                    link_ready_seen;
  logic                    link_lost_seen;
  logic                    link_up_seen;
  logic [3:0]              overflow_seen;
  logic [3:0]              overflow_taken;
  logic [2:0]              loss_cause_seen;
  logic                    reader_reset;
  logic [POINTER_BITS-1:0] publish_gray_seen;
  logic [POINTER_BITS-1:0] published;

  sync_level #(.WIDTH(11)) status_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  ({loss_cause, activity[2], link_ready, link_lost, link_up, overflow_gray}),
    .data_out ({loss_cause_seen, activity_seen, link_ready_seen, link_lost_seen, link_up_seen, overflow_seen})
  );

  sync_level #(.WIDTH(POINTER_BITS)) publish_sync (
    .clock    (core_clk),
    .reset    (reader_reset),
    .data_in  (publish_gray),
    .data_out (publish_gray_seen)
  );

  // A soft reset of the receive domain runs the link-loss sequence, like a
  // stopped clock, because resetting the link side first would clear its
  // published pointer under a running reader.
  logic soft_reset_seen;

  sync_level soft_reset_sync (
    .clock    (core_clk),
    .reset    (core_reset),
    .data_in  (soft_reset),
    .data_out (soft_reset_seen)
  );

  // watch the receive clock
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      activity_last <= 1'b0;
      idle_clocks   <= '0;
      clock_stopped <= 1'b1;
    end else begin
      activity_last <= activity_seen;
      if (activity_seen != activity_last)
        idle_clocks <= '0;
      else if (idle_clocks != 7'd127)
        idle_clocks <= idle_clocks + 1'b1;
      clock_stopped <= idle_clocks > 7'(STOP_CLOCKS);
    end
  end

  // reader: fetch published beats and start only whole TLPs
  localparam int SKID = 3;

  logic [143:0]            skid [SKID];
  logic [1:0]              skid_head;
  logic [1:0]              skid_tail;
  logic [1:0]              held_count;
  logic [1:0]              in_flight;
  logic [POINTER_BITS-1:0] present_pointer;
  logic                    in_tlp;
  logic                    pop;
  logic [143:0]            head;
  logic                    head_whole;
  logic                    reader_idle;

  assign head       = skid[skid_head];
  assign head_whole = (published - present_pointer) >= POINTER_BITS'(head[SB_COUNT +: 4]);
  assign rx_valid   = held_count != 0 && (in_tlp || (head[SB_SOP] && head_whole));
  assign rx_data    = head[127:0];
  assign rx_sop     = head[SB_SOP];
  assign rx_eop     = head[SB_EOP];
  assign rx_last_dwords = head[SB_LAST +: 2];
  assign rx_payload_dwords = head[SB_PAYLOAD +: 6];
  assign pop        = rx_valid && rx_ready;
  assign fetch      = fetch_pointer != published
                   && (3'(held_count) + 3'(in_flight[0]) + 3'(in_flight[1]) - 3'(pop) < 3'(SKID));
  assign reader_idle = !in_tlp && in_flight == 2'b00 && !rx_valid
                    && (present_pointer == published || held_count != 0);

  always_ff @(posedge core_clk or posedge reader_reset) begin
    if (reader_reset) begin
      published       <= '0;
      fetch_pointer   <= '0;
      fetch_gray      <= '0;
      present_pointer <= '0;
      in_flight       <= '0;
      held_count      <= '0;
      skid_head       <= '0;
      skid_tail       <= '0;
      in_tlp          <= 1'b0;
    end else begin
      published <= to_binary(publish_gray_seen);
      in_flight <= {in_flight[0], fetch};
      if (fetch) begin
        fetch_pointer <= fetch_pointer + 1'b1;
        fetch_gray    <= to_gray(fetch_pointer + 1'b1);
      end
      held_count <= held_count + in_flight[1] - pop;
      if (in_flight[1])
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 1'b1;
      if (pop) begin
        skid_head       <= (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 1'b1;
        present_pointer <= present_pointer + 1'b1;
        in_tlp          <= !rx_eop;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_flight[1])
      skid[skid_tail] <= fetch_data;
  end

  // recover from link loss
  typedef enum logic [2:0] {RUN, DRAIN, SETTLE_DRAIN, RESET_LINK, RELEASE} recovery_state_t;

  recovery_state_t recovery;
  logic [2:0]      drain_timer;
  logic            link_up_last;

  // Take the cause of a fall of rx_link_up from the last clock in which it
  // was up, first match in the specification's order.
  typedef enum logic [2:0] {
    CAUSE_TOKEN, CAUSE_CRC, CAUSE_TRAINING, CAUSE_STOP, CAUSE_RETRAIN, CAUSE_RESET
  } loss_cause_t;

  loss_cause_t     fall_cause;
  logic [5:0][7:0] cause_counts;

  assign loss_causes   = {cause_counts[CAUSE_STOP], cause_counts[CAUSE_TRAINING], cause_counts[CAUSE_CRC],
                          cause_counts[CAUSE_TOKEN]};
  assign loss_retrains = {cause_counts[CAUSE_RESET], cause_counts[CAUSE_RETRAIN]};

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      fall_cause   <= CAUSE_RETRAIN;
      cause_counts <= '0;
    end else begin
      if (rx_link_up) begin
        if (clock_stopped)           fall_cause <= CAUSE_STOP;
        else if (soft_reset_seen)    fall_cause <= CAUSE_RESET;
        else if (loss_cause_seen[0]) fall_cause <= CAUSE_TOKEN;
        else if (loss_cause_seen[1]) fall_cause <= CAUSE_CRC;
        else if (loss_cause_seen[2]) fall_cause <= CAUSE_TRAINING;
        else                         fall_cause <= CAUSE_RETRAIN;
      end
      if (link_up_last && !rx_link_up)
        cause_counts[fall_cause] <= cause_counts[fall_cause] + 8'd1;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      recovery           <= RESET_LINK;
      reader_reset       <= 1'b1;
      link_reset_request <= 1'b1;
      stop_request       <= 1'b0;
      drain_timer        <= '0;
      rx_link_up         <= 1'b0;
      link_losses        <= '0;
      link_up_last       <= 1'b0;
      dropped_tlps       <= '0;
      overflow_taken     <= '0;
    end else begin
      if (drain_timer != 3'd0)
        drain_timer <= drain_timer - 1'b1;

      // Count every fall of rx_link_up as one loss. The link side can drop
      // its link-up level a clock before its loss flag arrives.
      link_up_last <= rx_link_up;
      if (link_up_last && !rx_link_up)
        link_losses <= link_losses + 1'b1;

      // count TLPs dropped for lack of space
      if (recovery != RESET_LINK && recovery != RELEASE && overflow_seen != overflow_taken) begin
        overflow_taken <= overflow_seen;
        dropped_tlps   <= dropped_tlps + 16'(4'(to_binary4(overflow_seen) - to_binary4(overflow_taken)));
      end

      case (recovery)
        RUN: begin
          rx_link_up <= link_up_seen && !link_lost_seen && !clock_stopped;
          if (link_lost_seen || clock_stopped || soft_reset_seen || (retrain_request && rx_link_up)) begin
            rx_link_up   <= 1'b0;
            stop_request <= 1'b1;
            recovery     <= DRAIN;
          end
        end

        // keep presenting every whole TLP published before the loss
        DRAIN: begin
          if (link_lost_seen || clock_stopped) begin
            drain_timer <= 3'd4;
            recovery    <= SETTLE_DRAIN;
          end
        end

        SETTLE_DRAIN: begin
          if (drain_timer == 3'd0 && reader_idle) begin
            if (present_pointer != published)
              dropped_tlps <= dropped_tlps + 1'b1;
            reader_reset       <= 1'b1;
            link_reset_request <= 1'b1;
            stop_request       <= 1'b0;
            recovery           <= RESET_LINK;
          end
        end

        // reset the core side first, then the link side
        RESET_LINK: begin
          if (!link_ready_seen && !soft_reset_seen) begin
            link_reset_request <= 1'b0;
            recovery           <= RELEASE;
          end
        end

        RELEASE: begin
          if (link_ready_seen && !clock_stopped) begin
            reader_reset   <= 1'b0;
            overflow_taken <= overflow_seen;
            recovery       <= RUN;
          end
        end

        default: recovery <= RESET_LINK;
      endcase
    end
  end

`ifndef SYNTHESIS
  // check that the core sees no beat while the link side is in reset
  // The reset is sampled here only to check it.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk)
    assert (!(rx_valid && link_reset))
      else $error("host_link_rx %m: beat presented while the link side is in reset");
  /* verilator lint_on SYNCASYNCNET */

  // check the training flags kept beside the state, the timer and the tap results
  always @(posedge link_clock) begin
    for (int lane = 0; lane < 8; lane++)
      if (link_ready && (word_marker_lanes[lane] != (word_data[4*lane +: 4] != WORD_MARKER[4*lane +: 4])
                         || word_training_lanes[lane] != (word_data[4*lane +: 4] != WORD_TRAINING[4*lane +: 4])))
        $error("host_link_rx %m: lane %0d compares differ from word %h", lane, word_data);
    if (link_ready && word_status_lanes != status_lanes(word_data))
      $error("host_link_rx %m: status lanes %b differ from word %h", word_status_lanes, word_data);
    if (link_ready && timer_zero != (timer == 8'd0))
      $error("host_link_rx %m: timer_zero %b with timer %0d", timer_zero, timer);
    if (link_ready && aligned != (train_state == ALIGNED))
      $error("host_link_rx %m: aligned %b in training state %0d", aligned, train_state);
    if (link_ready && (search_load != (train_state == LOAD) || search_settle != (train_state == SETTLE)
                       || search_dwell != (train_state == DWELL)))
      $error("host_link_rx %m: search flags %b%b%b in training state %0d", search_load, search_settle, search_dwell,
             train_state);
    if (link_ready && train_state == DWELL && lanes_done != ((tap_failed | window_found) == 8'hFF))
      $error("host_link_rx %m: lanes_done %b with tap_failed %b, window_found %b", lanes_done, tap_failed, window_found);
    for (int lane = 0; lane < 8; lane++)
      if (link_ready && train_state == DWELL && (timer_zero || lanes_done) && !window_found[lane]
          && (tap_before != tap - 7'd1
              || centre_on_last[lane] != (window_open[lane] ? 7'((8'(window_start[lane]) + 8'(tap)) >> 1) : tap)
              || centre_on_close[lane] != 7'((8'(window_start[lane]) + 8'(tap) - 8'd1) >> 1)))
        $error("host_link_rx %m: lane %0d judged at tap %0d with centres %0d and %0d formed early", lane, tap,
               centre_on_last[lane], centre_on_close[lane]);
  end

  // Check the grounds on which the eye search ignores stop, loss and restart.
  // A loss or restart never meets SETTLE or DWELL, LOAD under any of them is
  // followed by LOAD or LOST, LOST is left only by a link reset, and no
  // result is decided in LOAD or LOST.
  train_state_t state_before;
  logic         halt_before;
  logic         lost_before;

  always @(posedge link_clock or posedge link_reset) begin
    if (link_reset) begin
      lost_before <= 1'b0;
    end else begin
      if ((fault_lose || fault_restart) && (train_state == SETTLE || train_state == DWELL))
        $error("host_link_rx %m: loss or restart in training state %0d", train_state);
      if (state_before == LOAD && halt_before && train_state != LOAD && train_state != LOST)
        $error("host_link_rx %m: LOAD left for state %0d under a stop, loss or restart", train_state);
      if (lost_before && train_state != LOST)
        $error("host_link_rx %m: LOST left for state %0d without a link reset", train_state);
      if (result_publish && (state_before == LOAD || state_before == LOST))
        $error("host_link_rx %m: result decided in training state %0d", state_before);
      lost_before <= train_state == LOST;
    end
  end

  always @(posedge link_clock) begin
    state_before <= train_state;
    halt_before  <= stop_seen || fault_lose || fault_restart;
  end

  // check that the published pointer steps one gray bit per receive clock
  logic [POINTER_BITS-1:0] publish_gray_last;
  logic [POINTER_BITS-1:0] publish_step;

  assign publish_step = publish_gray ^ publish_gray_last;

  always @(posedge link_clock) begin
    publish_gray_last <= publish_gray;
    if (link_ready && (publish_step & (publish_step - 1'b1)) != 0)
      $error("host_link_rx %m: published pointer moved %b to %b in one clock", publish_gray_last, publish_gray);
  end

  // check that the receiver state handed to host_link_tx changes one bit per clock
  logic [3:0] receiver_state_last;
  logic [3:0] receiver_state_step;

  assign receiver_state_step = receiver_state ^ receiver_state_last;

  logic       receiver_state_armed;

  always @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset)
      receiver_state_armed <= 1'b0;
    else
      receiver_state_armed <= 1'b1;
  end

  always @(posedge link_clock) begin
    receiver_state_last <= receiver_state;
    if (receiver_state_armed && (receiver_state_step & (receiver_state_step - 1'b1)) != 0)
      $error("host_link_rx %m: receiver state moved %b to %b in one clock", receiver_state_last, receiver_state);
  end

  // check that the clock counter steps one gray bit per clock
  logic [15:0] clock_count_gray_last;
  logic [15:0] clock_count_step;
  logic        clock_count_armed;

  assign clock_count_step = clock_count_gray ^ clock_count_gray_last;

  always @(posedge link_clock or posedge link_domain_reset) begin
    if (link_domain_reset) begin
      clock_count_armed <= 1'b0;
    end else begin
      clock_count_armed <= 1'b1;
      if (clock_count_armed && (clock_count_step == 16'h0 || (clock_count_step & (clock_count_step - 16'h1)) != 16'h0))
        $error("%m: clock counter moved %h to %h in one clock", clock_count_gray_last, clock_count_gray);
    end
  end

  always @(posedge link_clock)
    clock_count_gray_last <= clock_count_gray;
`endif

endmodule
