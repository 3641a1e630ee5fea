// Engine constants and types

package engine_pkg;

  // sizes
  localparam int TAGS             = 32;
  localparam int COMMAND_SLOTS    = 32;
  localparam int BUFFER_SLOTS     = 8;
  localparam int UNIT_BYTES       = 4096;
  localparam int UNIT_BEATS       = 256;
  localparam int MAX_UNITS        = 1024;
  localparam int MAX_PAYLOAD      = 128;
  localparam int RX_FIFO_BEATS    = 512;
  localparam int COMMAND_RESERVE  = 160;
  localparam int CREDIT_BEATS     = RX_FIFO_BEATS - COMMAND_RESERVE;
  localparam int QUARANTINE_LIMIT = 8;
  localparam int MAX_TLP_DWORDS   = 36;
  localparam int FRAME_SYMBOLS    = 748;
  localparam int PAYLOAD_SYMBOLS  = 745;

  // host link words
  localparam logic [31:0] WORD_TRAINING = 32'h1111_1111;
  localparam logic [31:0] WORD_MARKER   = 32'h7777_7777;
  localparam logic [31:0] WORD_STATUS   = 32'hBCCC_C000;
  localparam logic [7:0]  CODE_TLP      = 8'hFB;
  localparam logic [7:0]  CODE_FC       = 8'hFC;
  localparam logic [7:0]  CODE_STATUS   = 8'hBC;

  localparam logic [3:0] STATE_TRAINING = 4'h0;
  localparam logic [3:0] STATE_ALIGNED  = 4'h3;
  localparam logic [3:0] STATE_RESTART  = 4'h5;
  localparam logic [3:0] STATE_UP       = 4'hF;

  // back-end symbols
  localparam logic [43:0] SYMBOL_TRAINING = 44'h111_1111_1111;
  localparam logic [43:0] SYMBOL_MARKER   = 44'h777_7777_7777;
  localparam logic [43:0] SYMBOL_IDLE     = 44'hBCC_CCCC_CCCC;
  localparam logic [7:0]  SYMBOL_START    = 8'hFB;
  localparam logic [3:0]  FRAME_DATA      = 4'h1;
  localparam logic [3:0]  FRAME_ABORT     = 4'h2;
  localparam logic [3:0]  FRAME_RESTART   = 4'h3;
  localparam int          SEQUENCE_BITS   = 12;
  localparam logic [7:0]  CREDIT_SYNC     = 8'hB5;

  // TLP header fields
  localparam logic [2:0] FMT_3DW_NODATA = 3'b000;
  localparam logic [2:0] FMT_4DW_NODATA = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA   = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA   = 3'b011;
  localparam logic [4:0] TYPE_MEMORY    = 5'b00000;
  localparam logic [4:0] TYPE_COMPLETION = 5'b01010;

  // status codes
  localparam logic [7:0] SC_SUCCESS          = 8'h00;
  localparam logic [7:0] SC_INVALID_OPCODE   = 8'h01;
  localparam logic [7:0] SC_INVALID_FIELD    = 8'h02;
  localparam logic [7:0] SC_DATA_TRANSFER    = 8'h04;
  localparam logic [7:0] SC_SGL_SEGMENT      = 8'h0D;
  localparam logic [7:0] SC_SGL_LENGTH       = 8'h0F;
  localparam logic [7:0] SC_SGL_TYPE         = 8'h11;
  localparam logic [7:0] SC_PRP_OFFSET       = 8'h13;
  localparam logic [7:0] SC_TRANSPORT        = 8'h22;

  // register reset values
  localparam logic [15:0] REQUESTER_ID_A   = 16'h0100;
  localparam logic [15:0] REQUESTER_ID_B   = 16'h0200;
  localparam logic [63:0] COMMAND_WINDOW   = 64'h0000_0000_FEE0_0000;
  localparam logic [63:0] STATUS_ADDRESS   = 64'h0000_0000_FEE0_1000;
  localparam logic [12:0] MRRS_BYTES       = 13'd512;
  localparam logic [31:0] CPL_TIMEOUT      = 32'd3200;
  localparam logic [7:0]  SGL_SEGMENT_LIMIT = 8'd16;
  localparam logic [31:0] ACK_TIMEOUT      = 32'd1600;

  // register settings, index 0 for port A and 1 for port B
  typedef struct packed {
    logic [1:0]       retrain;
    logic [1:0][15:0] requester_id;
    logic [31:0]      command_window;
    logic [63:0]      status_address;
    logic [31:0]      mrrs;
    logic [31:0]      cpl_timeout;
    logic [31:0]      sgl_segment_limit;
    logic [31:0]      ack_timeout;
    logic             bit_bucket_enable;
  } engine_config_t;

  localparam engine_config_t CONFIG_AT_RESET = {2'b00, REQUESTER_ID_B, REQUESTER_ID_A, COMMAND_WINDOW[31:0],
                                                STATUS_ADDRESS, 32'(MRRS_BYTES), CPL_TIMEOUT,
                                                32'(SGL_SEGMENT_LIMIT), ACK_TIMEOUT, 1'b0};

  // counters and levels seen through the registers
  typedef struct packed {
    logic [1:0][5:0]  tags_free;
    logic [1:0][9:0]  credit_free;
    logic [1:0][3:0]  slots_free;
    logic [15:0]      backend_credit;
    logic [1:0][5:0]  commands_active;
    logic [15:0]      frames_unacked;
    logic [1:0][15:0] dropped_completions;
    logic [1:0][15:0] link_losses;
    logic [31:0]      backend_replays;
    logic [31:0]      backend_rejections;
    logic [31:0]      backend_ack_timeouts;
    logic [31:0]      backend_restarts;
    logic [1:0][31:0] fill_bytes;
  } engine_status_t;

  // link diagnostics seen through the registers, index 0 for port A and 1
  // for port B, and for the clocks 2 for the credit clock
  typedef struct packed {
    logic [1:0][31:0] loss_causes;
    logic [1:0][15:0] loss_retrains;
    logic [23:0]      credit_losses;
    logic [2:0][31:0] clock_khz;
    logic [2:0]       pll_locked;
  } link_diagnostics_t;

  // tag table entry
  typedef enum logic [1:0] {
    TAG_FREE        = 2'd0,
    TAG_LIVE        = 2'd1,
    TAG_QUARANTINED = 2'd2
  } tag_state_t;

  typedef struct packed {
    tag_state_t  state;
    logic [2:0]  generation;
    logic        descriptor;
    logic [4:0]  command;
    logic [4:0]  address_low;
    logic [9:0]  length;
    logic [2:0]  buffer_slot;
    logic [9:0]  slot_offset;
    logic [9:0]  remaining;
    logic [5:0]  credit;
    logic [7:0]  issue_time;
  } tag_entry_t;

  // trace events, one record each
  typedef struct packed {
    logic        valid;
    logic [7:0]  code;
    logic        port;
    logic [4:0]  command;
    logic [15:0] cid;
    logic [31:0] field0;
    logic [31:0] field1;
  } trace_event_t;

  localparam logic [7:0] TRACE_COMMAND_START   = 8'h01;
  localparam logic [7:0] TRACE_COMMAND_END     = 8'h02;
  localparam logic [7:0] TRACE_READ_DONE       = 8'h03;
  localparam logic [7:0] TRACE_LINK_UP         = 8'h04;
  localparam logic [7:0] TRACE_LINK_DOWN       = 8'h05;
  localparam logic [7:0] TRACE_STALL_START     = 8'h06;
  localparam logic [7:0] TRACE_STALL_END       = 8'h07;
  localparam logic [7:0] TRACE_CREDIT_LOST     = 8'h08;
  localparam logic [7:0] TRACE_CREDIT_LOCKED   = 8'h09;
  localparam logic [7:0] TRACE_WITHDRAWN       = 8'h0A;
  localparam logic [7:0] TRACE_POISONED        = 8'h10;
  localparam logic [7:0] TRACE_UNSUCCESSFUL    = 8'h11;
  localparam logic [7:0] TRACE_MALFORMED       = 8'h12;
  localparam logic [7:0] TRACE_TIMEOUT         = 8'h13;
  localparam logic [7:0] TRACE_DROPPED         = 8'h14;
  localparam logic [7:0] TRACE_REJECTION       = 8'h18;
  localparam logic [7:0] TRACE_REPLAY          = 8'h19;
  localparam logic [7:0] TRACE_ACK_TIMEOUT     = 8'h1A;
  localparam logic [7:0] TRACE_RETRAIN         = 8'h1B;
  localparam logic [7:0] TRACE_RESTART         = 8'h1C;
  localparam logic [7:0] TRACE_STARTED         = 8'hFE;
  localparam logic [7:0] TRACE_DROP_MARKER     = 8'hFF;

  // trace sources of each port, in queue order
  localparam int PORT_TRACE_SOURCES = 5;

  // back-end trace sources, one entry each in the drain arbiter's output
  localparam int BACKEND_TRACE_EVENTS = 7;

endpackage
