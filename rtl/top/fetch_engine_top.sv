// Fetch engine device top level

module fetch_engine_top
  import engine_pkg::*;
#(
  // Lowered only by a testbench, to shorten the SDRAM power-up wait and to
  // make the trace ring wrap within a short run
  parameter int SDRAM_POWER_UP_CLOCKS = 20000,
  parameter int TRACE_RING_RECORDS    = 4194304
) (
  input  logic        osc_left,
  input  logic        osc_right,

  input  logic        port_a_rx_clock,
  input  logic [7:0]  port_a_rx_data,
  output logic        port_a_tx_clock,
  output logic [1:0]  port_a_tx_data,

  input  logic        port_b_rx_clock,
  input  logic [7:0]  port_b_rx_data,
  output logic        port_b_tx_clock,
  output logic [1:0]  port_b_tx_data,

  output logic        backend_tx_clock,
  output logic [10:0] backend_tx_data,
  input  logic        backend_credit_clock,
  input  logic        backend_credit_data,

  output logic        sdram_clock,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_address,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm,

  input  logic        usb_clock,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n
);

  // SOFT_RESET levels from the USB bridge, and RESET_STATUS levels to it
  logic [7:0] soft_reset;
  logic [7:0] domain_in_reset;
  logic       a_link_in_reset, b_link_in_reset;
  logic       usb_power_reset;
  logic [2:0] pll_locked;

  // clocks and resets
  logic core_clk, core_reset;
  logic sdram_clk, sdram_reset;
  logic usb_clk, usb_reset;
  logic tx_left_edge, tx_left_clk, tx_left_reset;
  logic tx_right_edge, tx_right_clk, tx_right_reset;
  logic credit_rx_edge, credit_rx_clk, credit_rx_reset;

  clock_reset clocks (
    .osc_left             (osc_left),
    .osc_right            (osc_right),
    .backend_credit_clock (backend_credit_clock),
    .usb_clock            (usb_clock),
    .soft_reset           (soft_reset),
    .port_a_rx_reset      (a_link_in_reset),
    .port_b_rx_reset      (b_link_in_reset),
    .domain_in_reset      (domain_in_reset),
    .usb_power_reset      (usb_power_reset),
    .pll_locked           (pll_locked),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .sdram_clk            (sdram_clk),
    .sdram_reset          (sdram_reset),
    .usb_clk              (usb_clk),
    .usb_reset            (usb_reset),
    .tx_left_edge         (tx_left_edge),
    .tx_left_clk          (tx_left_clk),
    .tx_left_reset        (tx_left_reset),
    .tx_right_edge        (tx_right_edge),
    .tx_right_clk         (tx_right_clk),
    .tx_right_reset       (tx_right_reset),
    .credit_rx_edge       (credit_rx_edge),
    .credit_rx_clk        (credit_rx_clk),
    .credit_rx_reset      (credit_rx_reset)
  );

  // core streams
  logic         a_rx_valid, a_rx_ready, a_rx_sop, a_rx_eop;
  logic [127:0] a_rx_data;
  logic [1:0]   a_rx_last_dwords;
  logic [5:0]   a_rx_payload_dwords;
  logic         a_rx_fc_valid;
  logic [15:0]  a_rx_status_received;
  logic         a_rx_link_up, a_retrain_request;
  logic [3:0]   a_receiver_state;
  logic         a_tx_valid, a_tx_ready, a_tx_sop, a_tx_eop;
  logic [127:0] a_tx_data;
  logic [1:0]   a_tx_last_dwords;
  logic [15:0]  a_tx_commands_committed, a_tx_slots_freed;

  logic         b_rx_valid, b_rx_ready, b_rx_sop, b_rx_eop;
  logic [127:0] b_rx_data;
  logic [1:0]   b_rx_last_dwords;
  logic [5:0]   b_rx_payload_dwords;
  logic         b_rx_fc_valid;
  logic [15:0]  b_rx_status_received;
  logic         b_rx_link_up, b_retrain_request;
  logic [3:0]   b_receiver_state;
  logic         b_tx_valid, b_tx_ready, b_tx_sop, b_tx_eop;
  logic [127:0] b_tx_data;
  logic [1:0]   b_tx_last_dwords;
  logic [15:0]  b_tx_commands_committed, b_tx_slots_freed;

  logic [15:0]  a_link_losses, b_link_losses;

  // link diagnostics, index 0 port A, 1 port B, 2 credit receiver
  logic [2:0]       diag_request_load;
  logic [7:0]       diag_request;
  logic [2:0]       diag_request_busy;
  logic [2:0]       diag_answer_valid;
  logic [2:0][35:0] diag_answer;
  logic [2:0][15:0] clock_count_gray;
  link_diagnostics_t link_diagnostics;

  logic         frame_valid, frame_ready, frame_sop, frame_eop;
  logic [127:0] frame_data;
  logic         credit_locked, credit_update;
  logic         frame_path_reset;
  logic [15:0]  credit_freed;
  logic [11:0]  credit_acknowledgement;
  logic [7:0]   credit_rejections;
  logic [3:0]   credit_restarts;

  // port A link
  host_link_rx link_a_rx (
    .pad_clock          (port_a_rx_clock),
    .pad_data           (port_a_rx_data),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .soft_reset         (soft_reset[1]),
    .link_in_reset      (a_link_in_reset),
    .rx_valid           (a_rx_valid),
    .rx_ready           (a_rx_ready),
    .rx_data            (a_rx_data),
    .rx_sop             (a_rx_sop),
    .rx_eop             (a_rx_eop),
    .rx_last_dwords     (a_rx_last_dwords),
    .rx_payload_dwords  (a_rx_payload_dwords),
    .rx_fc_valid        (a_rx_fc_valid),
    .rx_commands_sent   (),
    .rx_status_received (a_rx_status_received),
    .rx_link_up         (a_rx_link_up),
    .retrain_request    (a_retrain_request),
    .link_losses        (a_link_losses),
    .dropped_tlps       (),
    .receiver_state     (a_receiver_state),
    .peer_state         (),
    .diag_request_load  (diag_request_load[0]),
    .diag_request       (diag_request),
    .diag_request_busy  (diag_request_busy[0]),
    .diag_answer_valid  (diag_answer_valid[0]),
    .diag_answer        (diag_answer[0]),
    .loss_causes        (link_diagnostics.loss_causes[0]),
    .loss_retrains      (link_diagnostics.loss_retrains[0]),
    .clock_count_gray   (clock_count_gray[0])
  );

  host_link_tx link_a_tx (
    .edge_clock            (tx_left_edge),
    .slow_clock            (tx_left_clk),
    .slow_reset            (tx_left_reset),
    .pad_clock             (port_a_tx_clock),
    .pad_data              (port_a_tx_data),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .tx_valid              (a_tx_valid),
    .tx_ready              (a_tx_ready),
    .tx_data               (a_tx_data),
    .tx_sop                (a_tx_sop),
    .tx_eop                (a_tx_eop),
    .tx_last_dwords        (a_tx_last_dwords),
    .tx_commands_committed (a_tx_commands_committed),
    .tx_slots_freed        (a_tx_slots_freed),
    .link_up               (a_rx_link_up),
    .receiver_state        (a_receiver_state)
  );

  // port B link
  host_link_rx link_b_rx (
    .pad_clock          (port_b_rx_clock),
    .pad_data           (port_b_rx_data),
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .soft_reset         (soft_reset[2]),
    .link_in_reset      (b_link_in_reset),
    .rx_valid           (b_rx_valid),
    .rx_ready           (b_rx_ready),
    .rx_data            (b_rx_data),
    .rx_sop             (b_rx_sop),
    .rx_eop             (b_rx_eop),
    .rx_last_dwords     (b_rx_last_dwords),
    .rx_payload_dwords  (b_rx_payload_dwords),
    .rx_fc_valid        (b_rx_fc_valid),
    .rx_commands_sent   (),
    .rx_status_received (b_rx_status_received),
    .rx_link_up         (b_rx_link_up),
    .retrain_request    (b_retrain_request),
    .link_losses        (b_link_losses),
    .dropped_tlps       (),
    .receiver_state     (b_receiver_state),
    .peer_state         (),
    .diag_request_load  (diag_request_load[1]),
    .diag_request       (diag_request),
    .diag_request_busy  (diag_request_busy[1]),
    .diag_answer_valid  (diag_answer_valid[1]),
    .diag_answer        (diag_answer[1]),
    .loss_causes        (link_diagnostics.loss_causes[1]),
    .loss_retrains      (link_diagnostics.loss_retrains[1]),
    .clock_count_gray   (clock_count_gray[1])
  );

  host_link_tx link_b_tx (
    .edge_clock            (tx_right_edge),
    .slow_clock            (tx_right_clk),
    .slow_reset            (tx_right_reset),
    .pad_clock             (port_b_tx_clock),
    .pad_data              (port_b_tx_data),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .tx_valid              (b_tx_valid),
    .tx_ready              (b_tx_ready),
    .tx_data               (b_tx_data),
    .tx_sop                (b_tx_sop),
    .tx_eop                (b_tx_eop),
    .tx_last_dwords        (b_tx_last_dwords),
    .tx_commands_committed (b_tx_commands_committed),
    .tx_slots_freed        (b_tx_slots_freed),
    .link_up               (b_rx_link_up),
    .receiver_state        (b_receiver_state)
  );

  // back-end link
  backend_link_tx backend_tx (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .frame_valid      (frame_valid),
    .frame_ready      (frame_ready),
    .frame_data       (frame_data),
    .frame_sop        (frame_sop),
    .frame_eop        (frame_eop),
    .tx_clk           (tx_left_clk),
    .tx_edge_clk      (tx_left_edge),
    .tx_reset         (tx_left_reset),
    .credit_locked    (credit_locked),
    .backend_tx_clock (backend_tx_clock),
    .backend_tx_data  (backend_tx_data),
    .underrun         (),
    .frame_path_reset (frame_path_reset)
  );

  // Reset the credit receiver from a synchronizer of its own, which is
  // placed beside it and its pad. The domain's synchronizer is placed by the
  // USB bridge. The copy releases two clocks after the domain reset.
  logic credit_receiver_reset;

  reset_sync credit_reset_sync (
    .clock     (credit_rx_clk),
    .reset_in  (credit_rx_reset),
    .reset_out (credit_receiver_reset)
  );

  credit_rx credit (
    .credit_clk          (credit_rx_clk),
    .credit_edge_clk     (credit_rx_edge),
    .credit_reset        (credit_receiver_reset),
    .backend_credit_data (backend_credit_data),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .credit_locked          (credit_locked),
    .credit_update          (credit_update),
    .credit_freed           (credit_freed),
    .credit_acknowledgement (credit_acknowledgement),
    .credit_rejections      (credit_rejections),
    .credit_restarts        (credit_restarts),
    .diag_request_load      (diag_request_load[2]),
    .diag_request           (diag_request),
    .diag_request_busy      (diag_request_busy[2]),
    .diag_answer_valid      (diag_answer_valid[2]),
    .diag_answer            (diag_answer[2]),
    .pll_locked_seen        (link_diagnostics.pll_locked[2]),
    .soft_reset             (soft_reset[5]),
    .credit_losses          (link_diagnostics.credit_losses),
    .clock_count_gray       (clock_count_gray[2])
  );

  // receive clock frequencies and PLL locks
  clock_monitor monitor (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .port_a_count_gray (clock_count_gray[0]),
    .port_b_count_gray (clock_count_gray[1]),
    .credit_count_gray (clock_count_gray[2]),
    .pll_locked_in     (pll_locked),
    .clock_khz         (link_diagnostics.clock_khz),
    .pll_locked        (link_diagnostics.pll_locked)
  );

  // port engines and drain arbiter
  engine_config_t engine_config;
  engine_status_t engine_status;
  trace_event_t [2*PORT_TRACE_SOURCES-1:0] port_trace_events;
  trace_event_t [BACKEND_TRACE_EVENTS-1:0] backend_trace_events;

  engine_core core (
    .core_clk                  (core_clk),
    .core_reset                (core_reset),
    .engine_config             (engine_config),
    .engine_status             (engine_status),
    .a_link_losses             (a_link_losses),
    .b_link_losses             (b_link_losses),
    .a_rx_valid                (a_rx_valid),
    .a_rx_ready                (a_rx_ready),
    .a_rx_data                 (a_rx_data),
    .a_rx_sop                  (a_rx_sop),
    .a_rx_eop                  (a_rx_eop),
    .a_rx_last_dwords          (a_rx_last_dwords),
    .a_rx_payload_dwords       (a_rx_payload_dwords),
    .a_rx_fc_valid             (a_rx_fc_valid),
    .a_rx_status_received      (a_rx_status_received),
    .a_rx_link_up              (a_rx_link_up),
    .a_retrain_request         (a_retrain_request),
    .a_tx_valid                (a_tx_valid),
    .a_tx_ready                (a_tx_ready),
    .a_tx_data                 (a_tx_data),
    .a_tx_sop                  (a_tx_sop),
    .a_tx_eop                  (a_tx_eop),
    .a_tx_last_dwords          (a_tx_last_dwords),
    .a_tx_commands_committed   (a_tx_commands_committed),
    .a_tx_slots_freed          (a_tx_slots_freed),
    .b_rx_valid                (b_rx_valid),
    .b_rx_ready                (b_rx_ready),
    .b_rx_data                 (b_rx_data),
    .b_rx_sop                  (b_rx_sop),
    .b_rx_eop                  (b_rx_eop),
    .b_rx_last_dwords          (b_rx_last_dwords),
    .b_rx_payload_dwords       (b_rx_payload_dwords),
    .b_rx_fc_valid             (b_rx_fc_valid),
    .b_rx_status_received      (b_rx_status_received),
    .b_rx_link_up              (b_rx_link_up),
    .b_retrain_request         (b_retrain_request),
    .b_tx_valid                (b_tx_valid),
    .b_tx_ready                (b_tx_ready),
    .b_tx_data                 (b_tx_data),
    .b_tx_sop                  (b_tx_sop),
    .b_tx_eop                  (b_tx_eop),
    .b_tx_last_dwords          (b_tx_last_dwords),
    .b_tx_commands_committed   (b_tx_commands_committed),
    .b_tx_slots_freed          (b_tx_slots_freed),
    .frame_valid               (frame_valid),
    .frame_ready               (frame_ready),
    .frame_data                (frame_data),
    .frame_sop                 (frame_sop),
    .frame_eop                 (frame_eop),
    .credit_locked             (credit_locked),
    .credit_update             (credit_update),
    .credit_freed              (credit_freed),
    .credit_acknowledgement    (credit_acknowledgement),
    .credit_rejections         (credit_rejections),
    .credit_restarts           (credit_restarts),
    .frame_path_reset          (frame_path_reset),
    .backend_trace_events      (backend_trace_events),
    .port_trace_events         (port_trace_events)
  );

  // trace capture, SDRAM ring and readout
  logic        readout_request_valid;
  logic        readout_request_ready;
  logic [21:0] readout_first;
  logic [15:0] readout_count;
  logic        readout_valid;
  logic        readout_ready;
  logic [31:0] readout_data;
  logic        readout_sdram_ready;
  logic [21:0] trace_write_pointer;
  logic [31:0] trace_wraps;
  logic [31:0] trace_records;
  logic [31:0] trace_dropped;
  logic        sdram_initialised;
  logic [15:0] sdram_refreshes;
  logic        trace_enable;
  logic        trace_clear;

  localparam int TRACE_SOURCES = 2 * PORT_TRACE_SOURCES + BACKEND_TRACE_EVENTS;

  // queue order: port A, port B, back end
  trace_event_t [TRACE_SOURCES-1:0] trace_events;

  assign trace_events = {backend_trace_events, port_trace_events};

  trace_unit #(
    .SOURCES         (TRACE_SOURCES),
    .POWER_UP_CLOCKS (SDRAM_POWER_UP_CLOCKS),
    .RING_RECORDS    (TRACE_RING_RECORDS)
  ) trace (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .trace_events          (trace_events),
    .trace_enable          (trace_enable),
    .trace_clear           (trace_clear),
    .trace_write_pointer   (trace_write_pointer),
    .trace_wraps           (trace_wraps),
    .trace_records         (trace_records),
    .trace_dropped         (trace_dropped),
    .sdram_initialised     (sdram_initialised),
    .sdram_refreshes       (sdram_refreshes),
    .sdram_clk             (sdram_clk),
    .sdram_reset           (sdram_reset),
    .sdram_clock           (sdram_clock),
    .sdram_cs_n            (sdram_cs_n),
    .sdram_ras_n           (sdram_ras_n),
    .sdram_cas_n           (sdram_cas_n),
    .sdram_we_n            (sdram_we_n),
    .sdram_ba              (sdram_ba),
    .sdram_address         (sdram_address),
    .sdram_dq              (sdram_dq),
    .sdram_dqm             (sdram_dqm),
    .usb_clk               (usb_clk),
    .usb_reset             (usb_reset),
    .readout_request_valid (readout_request_valid),
    .readout_request_ready (readout_request_ready),
    .readout_first         (readout_first),
    .readout_count         (readout_count),
    .readout_valid         (readout_valid),
    .readout_ready         (readout_ready),
    .readout_data          (readout_data),
    .readout_sdram_ready   (readout_sdram_ready)
  );

  // register file
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic        access_error;
  logic        access_cancel;
  logic [31:0] access_read_data;

  register_bus registers (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_cancel       (access_cancel),
    .access_read_data    (access_read_data),
    .engine_config       (engine_config),
    .engine_status       (engine_status),
    .trace_write_pointer (trace_write_pointer),
    .trace_wraps         (trace_wraps),
    .trace_records       (trace_records),
    .trace_dropped       (trace_dropped),
    .sdram_initialised   (sdram_initialised),
    .sdram_refreshes     (sdram_refreshes),
    .trace_enable        (trace_enable),
    .trace_clear         (trace_clear),
    .diag_request_load   (diag_request_load),
    .diag_request        (diag_request),
    .diag_request_busy   (diag_request_busy),
    .diag_answer_valid   (diag_answer_valid),
    .diag_answer         (diag_answer),
    .link_diagnostics    (link_diagnostics)
  );

  // USB pins and their I/O cell registers
  logic [7:0] usb_data_sample;
  logic       usb_rxf_sample;
  logic       usb_txe_sample;
  logic       usb_txe_level;
  logic       usb_read_strobe_next;
  logic       usb_write_strobe_next;
  logic       usb_output_enable_next;
  logic [7:0] usb_data_next;
  logic       usb_drive;
  logic [7:0] usb_data_out;

  usb_io usb_pins (
    .clock              (usb_clk),
    .reset              (usb_reset),
    .usb_data_in        (usb_data),
    .usb_data_out       (usb_data_out),
    .usb_rxf_n          (usb_rxf_n),
    .usb_txe_n          (usb_txe_n),
    .usb_rd_n           (usb_rd_n),
    .usb_wr_n           (usb_wr_n),
    .usb_oe_n           (usb_oe_n),
    .data_sample        (usb_data_sample),
    .rxf_sample         (usb_rxf_sample),
    .txe_sample         (usb_txe_sample),
    .txe_level          (usb_txe_level),
    .read_strobe_next   (usb_read_strobe_next),
    .write_strobe_next  (usb_write_strobe_next),
    .output_enable_next (usb_output_enable_next),
    .data_next          (usb_data_next)
  );

  // drive the data bus only while a response is sent
  assign usb_data = usb_drive ? usb_data_out : 'z;

  usb_bridge usb (
    .usb_clk               (usb_clk),
    .usb_reset             (usb_reset),
    .power_reset           (usb_power_reset),
    .data_sample           (usb_data_sample),
    .rxf_sample            (usb_rxf_sample),
    .txe_sample            (usb_txe_sample),
    .txe_level             (usb_txe_level),
    .read_strobe_next      (usb_read_strobe_next),
    .write_strobe_next     (usb_write_strobe_next),
    .output_enable_next    (usb_output_enable_next),
    .data_next             (usb_data_next),
    .drive                 (usb_drive),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_done           (access_done),
    .access_error          (access_error),
    .access_cancel         (access_cancel),
    .access_read_data      (access_read_data),
    .readout_request_valid (readout_request_valid),
    .readout_request_ready (readout_request_ready),
    .readout_first         (readout_first),
    .readout_count         (readout_count),
    .readout_valid         (readout_valid),
    .readout_ready         (readout_ready),
    .readout_data          (readout_data),
    .readout_sdram_ready   (readout_sdram_ready),
    .soft_reset            (soft_reset),
    .domain_in_reset       (domain_in_reset)
  );

endmodule
