// Core register file

module register_bus
  import engine_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_reset,

  // access from the USB bridge
  input  logic           access_valid,
  input  logic           access_write,
  input  logic [15:0]    access_address,
  input  logic [31:0]    access_write_data,
  output logic           access_done,
  output logic           access_error,
  output logic [31:0]    access_read_data,

  // settings and counters of the engine
  output engine_config_t engine_config,
  input  engine_status_t engine_status,

  // trace unit
  input  logic [21:0]    trace_write_pointer,
  input  logic [31:0]    trace_wraps,
  input  logic [31:0]    trace_records,
  input  logic [31:0]    trace_dropped,
  input  logic           sdram_initialised,
  input  logic [15:0]    sdram_refreshes,
  output logic           trace_enable,
  output logic           trace_clear,

  // link diagnostics: requests to the three receivers and their answers
  output logic [2:0]       diag_request_load,
  output logic [7:0]       diag_request,
  input  logic [2:0]       diag_request_busy,
  input  logic [2:0]       diag_answer_valid,
  input  logic [2:0][35:0] diag_answer,
  input  link_diagnostics_t link_diagnostics
);

  localparam logic [31:0] DESIGN_ID = 32'h4E56_4D04;

  // register offsets
  localparam logic [15:0] OFFSET_ID                = 16'h000;
  localparam logic [15:0] OFFSET_CONTROL           = 16'h004;
  localparam logic [15:0] OFFSET_REQUESTER_ID_A    = 16'h010;
  localparam logic [15:0] OFFSET_REQUESTER_ID_B    = 16'h014;
  localparam logic [15:0] OFFSET_COMMAND_WINDOW    = 16'h020;
  localparam logic [15:0] OFFSET_STATUS_ADDRESS_LO = 16'h028;
  localparam logic [15:0] OFFSET_STATUS_ADDRESS_HI = 16'h02C;
  localparam logic [15:0] OFFSET_MRRS              = 16'h030;
  localparam logic [15:0] OFFSET_CPL_TIMEOUT       = 16'h034;
  localparam logic [15:0] OFFSET_SGL_SEGMENT_LIMIT = 16'h038;
  localparam logic [15:0] OFFSET_ACK_TIMEOUT       = 16'h03C;
  localparam logic [15:0] OFFSET_TAGS_FREE_A       = 16'h040;
  localparam logic [15:0] OFFSET_TAGS_FREE_B       = 16'h044;
  localparam logic [15:0] OFFSET_CREDIT_FREE_A     = 16'h048;
  localparam logic [15:0] OFFSET_CREDIT_FREE_B     = 16'h04C;
  localparam logic [15:0] OFFSET_SLOTS_FREE        = 16'h050;
  localparam logic [15:0] OFFSET_BACKEND_CREDIT    = 16'h054;
  localparam logic [15:0] OFFSET_COMMANDS_ACTIVE   = 16'h058;
  localparam logic [15:0] OFFSET_FRAMES_UNACKED    = 16'h05C;
  localparam logic [15:0] OFFSET_DROPPED_CPL_A     = 16'h060;
  localparam logic [15:0] OFFSET_DROPPED_CPL_B     = 16'h064;
  localparam logic [15:0] OFFSET_LINK_LOSS_A       = 16'h068;
  localparam logic [15:0] OFFSET_LINK_LOSS_B       = 16'h06C;
  localparam logic [15:0] OFFSET_BACKEND_REPLAYS   = 16'h070;
  localparam logic [15:0] OFFSET_BACKEND_REJECTIONS = 16'h074;
  localparam logic [15:0] OFFSET_BACKEND_ACK_TIMEOUTS = 16'h078;
  localparam logic [15:0] OFFSET_BACKEND_RESTARTS  = 16'h07C;
  localparam logic [15:0] OFFSET_TRACE_CONTROL     = 16'h080;
  localparam logic [15:0] OFFSET_TRACE_WRITE_POINTER = 16'h084;
  localparam logic [15:0] OFFSET_TRACE_WRAPS       = 16'h088;
  localparam logic [15:0] OFFSET_TRACE_RECORDS     = 16'h08C;
  localparam logic [15:0] OFFSET_TRACE_DROPPED     = 16'h090;
  localparam logic [15:0] OFFSET_SDRAM_STATUS      = 16'h094;
  localparam logic [15:0] OFFSET_SGL_CONTROL       = 16'h098;
  localparam logic [15:0] OFFSET_FILL_BYTES_A      = 16'h0A0;
  localparam logic [15:0] OFFSET_FILL_BYTES_B      = 16'h0A4;
  localparam logic [15:0] OFFSET_DIAG_SELECT       = 16'h0A8;
  localparam logic [15:0] OFFSET_LANE_RESULT       = 16'h0AC;
  localparam logic [15:0] OFFSET_TRAINING_STATUS   = 16'h0B0;
  localparam logic [15:0] OFFSET_LOSS_CAUSES_A     = 16'h0B4;
  localparam logic [15:0] OFFSET_LOSS_CAUSES_B     = 16'h0B8;
  localparam logic [15:0] OFFSET_LOSS_RETRAINS     = 16'h0BC;
  localparam logic [15:0] OFFSET_CREDIT_LOSSES     = 16'h0C0;
  localparam logic [15:0] OFFSET_RX_CLOCK_A_KHZ    = 16'h0C4;
  localparam logic [15:0] OFFSET_RX_CLOCK_B_KHZ    = 16'h0C8;
  localparam logic [15:0] OFFSET_CREDIT_CLOCK_KHZ  = 16'h0CC;
  localparam logic [15:0] OFFSET_PLL_LOCK          = 16'h0D0;
  localparam logic [15:0] OFFSET_DIAG_READS        = 16'h0D4;

  // Clocks that a diagnostic read waits for its answer, counted from the
  // clock after the access, so that it ends 32 clocks after it arrived
  localparam int DIAG_WAIT_CLOCKS = 30;

  // read-write registers, every bit kept so that a read returns the write
  logic [31:0] control;
  logic [31:0] requester_id_a;
  logic [31:0] requester_id_b;
  logic [31:0] command_window;
  logic [31:0] status_address_lo;
  logic [31:0] status_address_hi;
  logic [31:0] mrrs;
  logic [31:0] cpl_timeout;
  logic [31:0] sgl_segment_limit;
  logic [31:0] ack_timeout;
  logic [31:0] trace_control;
  logic [31:0] sgl_control;
  logic [31:0] diag_select;

  logic [15:0] offset;
  logic        write;

  assign offset = {access_address[15:2], 2'b00};
  assign write  = access_valid && access_write;

  // Clear OFFSET_CONTROL bits 1:0 and OFFSET_TRACE_CONTROL bit 1 a clock after they are
  // written, so each gives a one-clock pulse and reads back as 0.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      control           <= '0;
      requester_id_a    <= {16'h0, REQUESTER_ID_A};
      requester_id_b    <= {16'h0, REQUESTER_ID_B};
      command_window    <= COMMAND_WINDOW[31:0];
      status_address_lo <= STATUS_ADDRESS[31:0];
      status_address_hi <= STATUS_ADDRESS[63:32];
      mrrs              <= 32'(MRRS_BYTES);
      cpl_timeout       <= CPL_TIMEOUT;
      sgl_segment_limit <= 32'(SGL_SEGMENT_LIMIT);
      ack_timeout       <= ACK_TIMEOUT;
      trace_control     <= 32'h0000_0001;
      sgl_control       <= '0;
      diag_select       <= '0;
    end else begin
      control[1:0]     <= '0;
      trace_control[1] <= 1'b0;
      if (write) begin
        case (offset)
          OFFSET_CONTROL:              control           <= access_write_data;
          OFFSET_REQUESTER_ID_A:       requester_id_a    <= access_write_data;
          OFFSET_REQUESTER_ID_B:       requester_id_b    <= access_write_data;
          OFFSET_COMMAND_WINDOW:       command_window    <= access_write_data;
          OFFSET_STATUS_ADDRESS_LO:    status_address_lo <= access_write_data;
          OFFSET_STATUS_ADDRESS_HI:    status_address_hi <= access_write_data;
          OFFSET_MRRS:                 mrrs              <= access_write_data;
          OFFSET_CPL_TIMEOUT:          cpl_timeout       <= access_write_data;
          OFFSET_SGL_SEGMENT_LIMIT:    sgl_segment_limit <= access_write_data;
          OFFSET_ACK_TIMEOUT:          ack_timeout       <= access_write_data;
          OFFSET_TRACE_CONTROL:        trace_control     <= access_write_data;
          OFFSET_SGL_CONTROL:          sgl_control       <= access_write_data;
          OFFSET_DIAG_SELECT:          diag_select       <= access_write_data;
          default:                     ;
        endcase
      end
    end
  end

  assign engine_config.retrain           = control[1:0];
  assign engine_config.requester_id[0]   = requester_id_a[15:0];
  assign engine_config.requester_id[1]   = requester_id_b[15:0];
  assign engine_config.command_window    = command_window;
  assign engine_config.status_address    = {status_address_hi, status_address_lo};
  assign engine_config.mrrs              = mrrs;
  assign engine_config.cpl_timeout       = cpl_timeout;
  assign engine_config.sgl_segment_limit = sgl_segment_limit;
  assign engine_config.ack_timeout       = ack_timeout;
  assign engine_config.bit_bucket_enable = sgl_control[0];

  assign trace_enable = trace_control[0];
  assign trace_clear  = trace_control[1];

  // read multiplexer
  logic [31:0] read_value;
  logic [3:0]  read_number;
  logic [7:0]  diag_discarded;
  logic [7:0]  diag_timeouts;

  always_comb begin
    case (offset)
      OFFSET_ID:                   read_value = DESIGN_ID;
      OFFSET_CONTROL:              read_value = control;
      OFFSET_REQUESTER_ID_A:       read_value = requester_id_a;
      OFFSET_REQUESTER_ID_B:       read_value = requester_id_b;
      OFFSET_COMMAND_WINDOW:       read_value = command_window;
      OFFSET_STATUS_ADDRESS_LO:    read_value = status_address_lo;
      OFFSET_STATUS_ADDRESS_HI:    read_value = status_address_hi;
      OFFSET_MRRS:                 read_value = mrrs;
      OFFSET_CPL_TIMEOUT:          read_value = cpl_timeout;
      OFFSET_SGL_SEGMENT_LIMIT:    read_value = sgl_segment_limit;
      OFFSET_ACK_TIMEOUT:          read_value = ack_timeout;
      OFFSET_TAGS_FREE_A:          read_value = 32'(engine_status.tags_free[0]);
      OFFSET_TAGS_FREE_B:          read_value = 32'(engine_status.tags_free[1]);
      OFFSET_CREDIT_FREE_A:        read_value = 32'(engine_status.credit_free[0]);
      OFFSET_CREDIT_FREE_B:        read_value = 32'(engine_status.credit_free[1]);
      OFFSET_SLOTS_FREE:           read_value = {16'h0, 4'h0, engine_status.slots_free[1], 4'h0, engine_status.slots_free[0]};
      OFFSET_BACKEND_CREDIT:       read_value = 32'(engine_status.backend_credit);
      OFFSET_COMMANDS_ACTIVE:      read_value = {16'h0, 2'b00, engine_status.commands_active[1],
                                                   2'b00, engine_status.commands_active[0]};
      OFFSET_FRAMES_UNACKED:       read_value = 32'(engine_status.frames_unacked);
      OFFSET_DROPPED_CPL_A:        read_value = 32'(engine_status.dropped_completions[0]);
      OFFSET_DROPPED_CPL_B:        read_value = 32'(engine_status.dropped_completions[1]);
      OFFSET_LINK_LOSS_A:          read_value = 32'(engine_status.link_losses[0]);
      OFFSET_LINK_LOSS_B:          read_value = 32'(engine_status.link_losses[1]);
      OFFSET_BACKEND_REPLAYS:      read_value = engine_status.backend_replays;
      OFFSET_BACKEND_REJECTIONS:   read_value = engine_status.backend_rejections;
      OFFSET_BACKEND_ACK_TIMEOUTS: read_value = engine_status.backend_ack_timeouts;
      OFFSET_BACKEND_RESTARTS:     read_value = engine_status.backend_restarts;
      OFFSET_TRACE_CONTROL:        read_value = trace_control;
      OFFSET_TRACE_WRITE_POINTER:  read_value = 32'(trace_write_pointer);
      OFFSET_TRACE_WRAPS:          read_value = trace_wraps;
      OFFSET_TRACE_RECORDS:        read_value = trace_records;
      OFFSET_TRACE_DROPPED:        read_value = trace_dropped;
      OFFSET_SDRAM_STATUS:         read_value = {sdram_refreshes, 15'h0, sdram_initialised};
      OFFSET_SGL_CONTROL:          read_value = sgl_control;
      OFFSET_FILL_BYTES_A:         read_value = engine_status.fill_bytes[0];
      OFFSET_FILL_BYTES_B:         read_value = engine_status.fill_bytes[1];
      OFFSET_DIAG_SELECT:          read_value = diag_select;
      OFFSET_LOSS_CAUSES_A:        read_value = link_diagnostics.loss_causes[0];
      OFFSET_LOSS_CAUSES_B:        read_value = link_diagnostics.loss_causes[1];
      OFFSET_LOSS_RETRAINS:        read_value = {link_diagnostics.loss_retrains[1], link_diagnostics.loss_retrains[0]};
      OFFSET_CREDIT_LOSSES:        read_value = {8'h0, link_diagnostics.credit_losses};
      OFFSET_RX_CLOCK_A_KHZ:       read_value = link_diagnostics.clock_khz[0];
      OFFSET_RX_CLOCK_B_KHZ:       read_value = link_diagnostics.clock_khz[1];
      OFFSET_CREDIT_CLOCK_KHZ:     read_value = link_diagnostics.clock_khz[2];
      OFFSET_PLL_LOCK:             read_value = {29'h0, link_diagnostics.pll_locked};
      OFFSET_DIAG_READS:           read_value = {8'h0, diag_timeouts, diag_discarded, 4'h0, read_number};
      default:                     read_value = 32'h0;
    endcase
  end

  // Diagnostic reads of LANE_RESULT and TRAINING_STATUS wait for the
  // selected receiver. Credit lanes 1 to 7 and receiver 3 answer at once.
  logic [1:0]  select_receiver;
  logic [2:0]  select_lane;
  logic        diag_offset;
  logic        diag_access;
  logic        waiting;
  logic        launched;
  logic [4:0]  wait_timer;
  logic [1:0]  wait_receiver;
  logic [3:0]  wait_request;
  logic        launch;
  logic [2:0]  answer_match;
  logic [2:0]  answer_stale;
  logic [31:0] answer_value;

  assign select_receiver = diag_select[1:0];
  assign select_lane     = diag_select[6:4];
  assign diag_offset     = offset == OFFSET_LANE_RESULT || offset == OFFSET_TRAINING_STATUS;
  assign diag_access     = access_valid && !access_write && diag_offset && select_receiver != 2'd3
                        && !(select_receiver == 2'd2 && offset == OFFSET_LANE_RESULT && select_lane != 3'd0);

  assign launch       = waiting && !launched && !diag_request_busy[wait_receiver];
  assign diag_request = {read_number + 4'd1, wait_request};

  always_comb begin
    for (int receiver = 0; receiver < 3; receiver++) begin
      diag_request_load[receiver] = launch && wait_receiver == 2'(receiver);
      answer_match[receiver]      = diag_answer_valid[receiver] && waiting && launched
                                 && wait_receiver == 2'(receiver) && diag_answer[receiver][35:32] == read_number;
    end
    answer_stale = diag_answer_valid & ~answer_match;
    answer_value = '0;
    for (int receiver = 0; receiver < 3; receiver++)
      if (answer_match[receiver])
        answer_value = diag_answer[receiver][31:0];
  end

  // answer one clock after the access, or when the diagnostic read ends
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_done      <= 1'b0;
      access_error     <= 1'b0;
      access_read_data <= '0;
      waiting          <= 1'b0;
      launched         <= 1'b0;
      wait_timer       <= '0;
      wait_receiver    <= '0;
      wait_request     <= '0;
      read_number      <= '0;
      diag_discarded   <= '0;
      diag_timeouts    <= '0;
    end else begin
      access_done  <= 1'b0;
      access_error <= 1'b0;
      if (wait_timer != 5'd0)
        wait_timer <= wait_timer - 5'd1;

      if (access_valid && !waiting) begin
        if (diag_access) begin
          waiting       <= 1'b1;
          launched      <= 1'b0;
          wait_timer    <= 5'(DIAG_WAIT_CLOCKS);
          wait_receiver <= select_receiver;
          wait_request  <= {offset == OFFSET_TRAINING_STATUS, select_lane};
        end else begin
          access_done      <= 1'b1;
          access_read_data <= access_write ? 32'h0 : read_value;
        end
      end

      // launch once the receiver's request side is free
      if (launch) begin
        launched    <= 1'b1;
        read_number <= read_number + 4'd1;
      end

      if (answer_match != 3'b000) begin
        waiting          <= 1'b0;
        access_done      <= 1'b1;
        access_read_data <= answer_value;
      end else if (waiting && wait_timer == 5'd0) begin
        waiting          <= 1'b0;
        access_done      <= 1'b1;
        access_error     <= 1'b1;
        access_read_data <= '0;
        diag_timeouts    <= diag_timeouts + 8'd1;
      end

      diag_discarded <= diag_discarded + 8'(answer_stale[0]) + 8'(answer_stale[1]) + 8'(answer_stale[2]);
    end
  end

endmodule
