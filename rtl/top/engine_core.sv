// Engine core, both ports and the drain

module engine_core
  import engine_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,

  input  engine_config_t engine_config,
  output engine_status_t engine_status,
  input  logic [15:0]  a_link_losses,
  input  logic [15:0]  b_link_losses,

  input  logic         a_rx_valid,
  output logic         a_rx_ready,
  input  logic [127:0] a_rx_data,
  input  logic         a_rx_sop,
  input  logic         a_rx_eop,
  input  logic [1:0]   a_rx_last_dwords,
  input  logic [5:0]   a_rx_payload_dwords,
  input  logic         a_rx_fc_valid,
  input  logic [15:0]  a_rx_status_received,
  input  logic         a_rx_link_up,
  output logic         a_retrain_request,
  output logic         a_tx_valid,
  input  logic         a_tx_ready,
  output logic [127:0] a_tx_data,
  output logic         a_tx_sop,
  output logic         a_tx_eop,
  output logic [1:0]   a_tx_last_dwords,
  output logic [15:0]  a_tx_commands_committed,
  output logic [15:0]  a_tx_slots_freed,

  input  logic         b_rx_valid,
  output logic         b_rx_ready,
  input  logic [127:0] b_rx_data,
  input  logic         b_rx_sop,
  input  logic         b_rx_eop,
  input  logic [1:0]   b_rx_last_dwords,
  input  logic [5:0]   b_rx_payload_dwords,
  input  logic         b_rx_fc_valid,
  input  logic [15:0]  b_rx_status_received,
  input  logic         b_rx_link_up,
  output logic         b_retrain_request,
  output logic         b_tx_valid,
  input  logic         b_tx_ready,
  output logic [127:0] b_tx_data,
  output logic         b_tx_sop,
  output logic         b_tx_eop,
  output logic [1:0]   b_tx_last_dwords,
  output logic [15:0]  b_tx_commands_committed,
  output logic [15:0]  b_tx_slots_freed,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [127:0] frame_data,
  output logic         frame_sop,
  output logic         frame_eop,
  input  logic         credit_locked,
  input  logic         credit_update,
  input  logic [15:0]  credit_freed,
  input  logic [11:0]  credit_acknowledgement,
  input  logic [7:0]   credit_rejections,
  input  logic [3:0]   credit_restarts,
  input  logic         frame_path_reset,

  output trace_event_t [BACKEND_TRACE_EVENTS-1:0] backend_trace_events,

  // trace events of both ports, port A first
  output trace_event_t [2*PORT_TRACE_SOURCES-1:0] port_trace_events
);

  // counters, index 0 for port A and 1 for port B
  logic [1:0][5:0]  tags_free;
  logic [1:0][9:0]  credit_free;
  logic [1:0][3:0]  slots_free;
  logic [1:0][5:0]  commands_active;
  logic [1:0][15:0] completions_dropped;
  logic [1:0][31:0] fill_bytes;
  logic [15:0]      backend_credit;
  logic [6:0]       frames_unacked;
  logic [31:0]      backend_replays;
  logic [7:0]       backend_rejections;
  logic [31:0]      backend_ack_timeouts;
  logic [3:0]       backend_restarts;

  // drain interfaces, index 0 for port A and 1 for port B
  logic [1:0]        unit_valid, unit_ready, unit_last;
  logic [1:0][2:0]   unit_slot;
  logic [1:0][4:0]   unit_command;
  logic [1:0][15:0]  unit_cid;
  logic [1:0][9:0]   unit_index;
  logic [1:0]        buffer_read_enable;
  logic [1:0][2:0]   buffer_read_slot;
  logic [1:0][7:0]   buffer_read_beat;
  logic [1:0][127:0] buffer_read_data;
  logic [1:0]        slot_release_valid;
  logic [1:0][2:0]   slot_release_index;
  logic [1:0]        unit_acked_valid;
  logic [1:0][4:0]   unit_acked_command;
  logic [1:0]        withdraw_valid, withdraw_done, withdraw_sent;
  logic [1:0][4:0]   withdraw_command;
  logic [1:0]        command_start_valid;
  logic [1:0][4:0]   command_start_slot;

  port_engine #(
    .PORT (0)
  ) port_a (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .engine_config         (engine_config),
    .tags_free             (tags_free[0]),
    .credit_free           (credit_free[0]),
    .slots_free            (slots_free[0]),
    .commands_active       (commands_active[0]),
    .completions_dropped   (completions_dropped[0]),
    .fill_bytes            (fill_bytes[0]),
    .rx_valid              (a_rx_valid),
    .rx_ready              (a_rx_ready),
    .rx_data               (a_rx_data),
    .rx_sop                (a_rx_sop),
    .rx_eop                (a_rx_eop),
    .rx_last_dwords        (a_rx_last_dwords),
    .rx_payload_dwords     (a_rx_payload_dwords),
    .rx_fc_valid           (a_rx_fc_valid),
    .rx_status_received    (a_rx_status_received),
    .rx_link_up            (a_rx_link_up),
    .retrain_request       (a_retrain_request),
    .tx_valid              (a_tx_valid),
    .tx_ready              (a_tx_ready),
    .tx_data               (a_tx_data),
    .tx_sop                (a_tx_sop),
    .tx_eop                (a_tx_eop),
    .tx_last_dwords        (a_tx_last_dwords),
    .tx_commands_committed (a_tx_commands_committed),
    .tx_slots_freed        (a_tx_slots_freed),
    .unit_valid            (unit_valid[0]),
    .unit_ready            (unit_ready[0]),
    .unit_slot             (unit_slot[0]),
    .unit_command          (unit_command[0]),
    .unit_cid              (unit_cid[0]),
    .unit_index            (unit_index[0]),
    .unit_last             (unit_last[0]),
    .buffer_read_enable    (buffer_read_enable[0]),
    .buffer_read_slot      (buffer_read_slot[0]),
    .buffer_read_beat      (buffer_read_beat[0]),
    .buffer_read_data      (buffer_read_data[0]),
    .slot_release_valid    (slot_release_valid[0]),
    .slot_release_index    (slot_release_index[0]),
    .unit_acked_valid      (unit_acked_valid[0]),
    .unit_acked_command    (unit_acked_command[0]),
    .withdraw_valid        (withdraw_valid[0]),
    .withdraw_command      (withdraw_command[0]),
    .withdraw_done         (withdraw_done[0]),
    .command_start_valid   (command_start_valid[0]),
    .command_start_slot    (command_start_slot[0]),
    .trace_events          (port_trace_events[PORT_TRACE_SOURCES-1:0])
  );

  port_engine #(
    .PORT (1)
  ) port_b (
    .clock                 (core_clk),
    .reset                 (core_reset),
    .engine_config         (engine_config),
    .tags_free             (tags_free[1]),
    .credit_free           (credit_free[1]),
    .slots_free            (slots_free[1]),
    .commands_active       (commands_active[1]),
    .completions_dropped   (completions_dropped[1]),
    .fill_bytes            (fill_bytes[1]),
    .rx_valid              (b_rx_valid),
    .rx_ready              (b_rx_ready),
    .rx_data               (b_rx_data),
    .rx_sop                (b_rx_sop),
    .rx_eop                (b_rx_eop),
    .rx_last_dwords        (b_rx_last_dwords),
    .rx_payload_dwords     (b_rx_payload_dwords),
    .rx_fc_valid           (b_rx_fc_valid),
    .rx_status_received    (b_rx_status_received),
    .rx_link_up            (b_rx_link_up),
    .retrain_request       (b_retrain_request),
    .tx_valid              (b_tx_valid),
    .tx_ready              (b_tx_ready),
    .tx_data               (b_tx_data),
    .tx_sop                (b_tx_sop),
    .tx_eop                (b_tx_eop),
    .tx_last_dwords        (b_tx_last_dwords),
    .tx_commands_committed (b_tx_commands_committed),
    .tx_slots_freed        (b_tx_slots_freed),
    .unit_valid            (unit_valid[1]),
    .unit_ready            (unit_ready[1]),
    .unit_slot             (unit_slot[1]),
    .unit_command          (unit_command[1]),
    .unit_cid              (unit_cid[1]),
    .unit_index            (unit_index[1]),
    .unit_last             (unit_last[1]),
    .buffer_read_enable    (buffer_read_enable[1]),
    .buffer_read_slot      (buffer_read_slot[1]),
    .buffer_read_beat      (buffer_read_beat[1]),
    .buffer_read_data      (buffer_read_data[1]),
    .slot_release_valid    (slot_release_valid[1]),
    .slot_release_index    (slot_release_index[1]),
    .unit_acked_valid      (unit_acked_valid[1]),
    .unit_acked_command    (unit_acked_command[1]),
    .withdraw_valid        (withdraw_valid[1]),
    .withdraw_command      (withdraw_command[1]),
    .withdraw_done         (withdraw_done[1]),
    .command_start_valid   (command_start_valid[1]),
    .command_start_slot    (command_start_slot[1]),
    .trace_events          (port_trace_events[2*PORT_TRACE_SOURCES-1:PORT_TRACE_SOURCES])
  );

  drain_arbiter drain (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .unit_valid         (unit_valid),
    .unit_ready         (unit_ready),
    .unit_slot          (unit_slot),
    .unit_command       (unit_command),
    .unit_cid           (unit_cid),
    .unit_index         (unit_index),
    .unit_last          (unit_last),
    .buffer_read_enable (buffer_read_enable),
    .buffer_read_slot   (buffer_read_slot),
    .buffer_read_beat   (buffer_read_beat),
    .buffer_read_data   (buffer_read_data),
    .slot_release_valid (slot_release_valid),
    .slot_release_index (slot_release_index),
    .unit_acked_valid   (unit_acked_valid),
    .unit_acked_command (unit_acked_command),
    .withdraw_valid     (withdraw_valid),
    .withdraw_command   (withdraw_command),
    .withdraw_done      (withdraw_done),
    .withdraw_sent      (withdraw_sent),
    .command_start_valid (command_start_valid),
    .command_start_slot  (command_start_slot),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_data         (frame_data),
    .frame_sop          (frame_sop),
    .frame_eop          (frame_eop),
    .credit_locked          (credit_locked),
    .credit_update          (credit_update),
    .credit_freed           (credit_freed),
    .credit_acknowledgement (credit_acknowledgement),
    .credit_rejections      (credit_rejections),
    .credit_restarts        (credit_restarts),
    .ack_timeout            (engine_config.ack_timeout),
    .frame_path_reset       (frame_path_reset),
    .credit_held            (backend_credit),
    .frames_sent            (),
    .frames_unacked         (frames_unacked),
    .replays_started        (backend_replays),
    .rejection_count        (backend_rejections),
    .ack_timeouts           (backend_ack_timeouts),
    .restart_count          (backend_restarts),
    .backend_trace_events   (backend_trace_events)
  );

  assign engine_status.tags_free           = tags_free;
  assign engine_status.credit_free         = credit_free;
  assign engine_status.slots_free          = slots_free;
  assign engine_status.commands_active     = commands_active;
  assign engine_status.dropped_completions = completions_dropped;
  assign engine_status.fill_bytes          = fill_bytes;
  assign engine_status.backend_credit      = backend_credit;
  assign engine_status.link_losses         = {b_link_losses, a_link_losses};

  assign engine_status.frames_unacked       = 16'(frames_unacked);
  assign engine_status.backend_replays      = backend_replays;
  assign engine_status.backend_rejections   = 32'(backend_rejections);
  assign engine_status.backend_ack_timeouts = backend_ack_timeouts;
  assign engine_status.backend_restarts     = 32'(backend_restarts);

endmodule
