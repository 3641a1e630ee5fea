// Host port command and data path

module port_engine
  import engine_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clock,
  input  logic         reset,

  // register settings and counters
  input  engine_config_t engine_config,
  output logic [5:0]   tags_free,
  output logic [9:0]   credit_free,
  output logic [3:0]   slots_free,
  output logic [5:0]   commands_active,
  output logic [15:0]  completions_dropped,
  output logic [31:0]  fill_bytes,

  // receive stream
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [1:0]   rx_last_dwords,
  input  logic [5:0]   rx_payload_dwords,

  // link state and bridge counts
  input  logic         rx_link_up,
  input  logic         rx_fc_valid,
  input  logic [15:0]  rx_status_received,
  output logic         retrain_request,

  // transmit stream and port counts
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [1:0]   tx_last_dwords,
  output logic [15:0]  tx_commands_committed,
  output logic [15:0]  tx_slots_freed,

  // unit hand-off to the drain arbiter
  output logic         unit_valid,
  input  logic         unit_ready,
  output logic [2:0]   unit_slot,
  output logic [4:0]   unit_command,
  output logic [15:0]  unit_cid,
  output logic [9:0]   unit_index,
  output logic         unit_last,

  // write-buffer read and slot release
  input  logic         buffer_read_enable,
  input  logic [2:0]   buffer_read_slot,
  input  logic [7:0]   buffer_read_beat,
  output logic [127:0] buffer_read_data,
  input  logic         slot_release_valid,
  input  logic [2:0]   slot_release_index,

  // acknowledged units and withdrawal
  input  logic         unit_acked_valid,
  input  logic [4:0]   unit_acked_command,
  output logic         withdraw_valid,
  output logic [4:0]   withdraw_command,
  input  logic         withdraw_done,
  output logic         command_start_valid,
  output logic [4:0]   command_start_slot,

  // trace events, in queue order
  output trace_event_t [PORT_TRACE_SOURCES-1:0] trace_events
);

  // Register the port's own settings once more here, because the register
  // bus sits apart from both ports. A change takes effect a clock later.
  logic [15:0] requester_id;
  logic [63:0] command_window;
  logic [63:0] status_address;
  logic [31:0] mrrs;
  logic [31:0] completion_timeout;
  logic [31:0] segment_limit;
  logic        bit_bucket_enable;
  logic        retrain_command;

  always_ff @(posedge clock) begin
    requester_id       <= engine_config.requester_id[PORT];
    command_window     <= {32'h0, engine_config.command_window};
    status_address     <= engine_config.status_address;
    mrrs               <= engine_config.mrrs;
    completion_timeout <= engine_config.cpl_timeout;
    segment_limit      <= engine_config.sgl_segment_limit;
    bit_bucket_enable  <= engine_config.bit_bucket_enable;
    retrain_command    <= engine_config.retrain[PORT] && !reset;
  end

  // receive split
  logic         cmd_valid;
  logic         cmd_ready;
  logic [511:0] cmd_entry;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_data;
  logic         cpl_sop;
  logic         cpl_eop;
  logic [1:0]   cpl_last_dwords;
  logic [5:0]   cpl_payload_dwords;
  logic [15:0]  requests_dropped;

  port_dispatch dispatch (
    .clock, .reset,
    .rx_valid, .rx_ready, .rx_data, .rx_sop, .rx_eop, .rx_last_dwords, .rx_payload_dwords,
    .command_window,
    .cmd_valid, .cmd_ready, .cmd_entry,
    .cpl_valid, .cpl_ready, .cpl_data, .cpl_sop, .cpl_eop, .cpl_last_dwords, .cpl_payload_dwords,
    .requests_dropped
  );

  // walk start
  logic         walk_valid;
  logic         walk_ready;
  logic [4:0]   walk_command;
  logic [15:0]  walk_cid;
  logic         walk_sgl;
  logic [63:0]  walk_pointer1;
  logic [63:0]  walk_pointer2;
  logic [10:0]  walk_units;

  // unit trace events
  trace_event_t trace_end;
  trace_event_t trace_timeout;
  trace_event_t trace_completion;

  // command errors and abort
  logic         reorder_error_valid;
  logic [4:0]   reorder_error_command;
  logic [7:0]   reorder_error_code;
  logic         issuer_error_valid;
  logic [4:0]   issuer_error_command;
  logic [7:0]   issuer_error_code;
  logic         walker_error_valid;
  logic [4:0]   walker_error_command;
  logic [7:0]   walker_error_code;
  logic [31:0]  command_busy;
  logic [31:0]  issuer_busy;
  logic         command_abort_valid;
  logic [4:0]   command_abort_slot;

  // status TLPs
  logic         status_valid;
  logic         status_ready;
  logic [127:0] status_data;
  logic         status_sop;
  logic         status_eop;
  logic [1:0]   status_last_dwords;

  // The instance name is a keyword, so it is written as an escaped identifier.
  command_context #(
    .PORT (PORT)
  ) commands (
    .clock, .reset,
    .cmd_valid, .cmd_ready, .cmd_entry,
    .walk_valid, .walk_ready, .walk_command, .walk_cid, .walk_sgl, .walk_pointer1, .walk_pointer2, .walk_units,
    .reorder_error_valid, .reorder_error_command, .reorder_error_code,
    .issuer_error_valid, .issuer_error_command, .issuer_error_code,
    .walker_error_valid, .walker_error_command, .walker_error_code,
    .command_busy,
    .command_abort_valid, .command_abort_slot,
    .unit_acked_valid, .unit_acked_command,
    .withdraw_valid, .withdraw_command, .withdraw_done,
    .status_valid, .status_ready, .status_data, .status_sop, .status_eop, .status_last_dwords,
    .requester_id, .status_address,
    .rx_link_up, .rx_fc_valid, .rx_status_received,
    .tx_commands_committed, .tx_slots_freed,
    .commands_active,
    .trace_end
  );

  // extents and descriptor fetches
  logic         extent_valid;
  logic         extent_ready;
  logic [4:0]   extent_command;
  logic [15:0]  extent_cid;
  logic [63:0]  extent_address;
  logic [12:0]  extent_bytes;
  logic [9:0]   extent_unit;
  logic [11:0]  extent_unit_offset;
  logic         extent_unit_last;
  logic         extent_fill;
  logic         fetch_valid;
  logic         fetch_ready;
  logic [4:0]   fetch_command;
  logic [63:0]  fetch_address;
  logic [9:0]   fetch_bytes;
  logic         fetch_buffer;

  // descriptor data
  logic         descriptor_write_valid;
  logic         descriptor_write_buffer;
  logic [4:0]   descriptor_write_beat;
  logic [127:0] descriptor_write_data;
  logic [3:0]   descriptor_write_enable;
  logic         descriptor_done_valid;
  logic         descriptor_done_buffer;
  logic         descriptor_done_error;

  prp_sgl_walker walker (
    .clock, .reset,
    .segment_limit,
    .bit_bucket_enable,
    .walk_valid, .walk_ready, .walk_command, .walk_cid, .walk_sgl, .walk_pointer1, .walk_pointer2, .walk_units,
    .extent_valid, .extent_ready, .extent_command, .extent_cid, .extent_address, .extent_bytes,
    .extent_unit, .extent_unit_offset, .extent_unit_last,
    .extent_fill,
    .fetch_valid, .fetch_ready, .fetch_command, .fetch_address, .fetch_bytes, .fetch_buffer,
    .descriptor_write_valid, .descriptor_write_buffer, .descriptor_write_beat, .descriptor_write_data,
    .descriptor_write_enable,
    .descriptor_done_valid, .descriptor_done_buffer, .descriptor_done_error,
    .command_abort_valid, .command_abort_slot,
    .walker_error_valid, .walker_error_command, .walker_error_code
  );

  // Keep the command in walk busy until its list ends, because a descriptor
  // past its length can still fail it after its last unit was acknowledged.
  // The command is kept decoded, so the busy bits stay one LUT from a register.
  logic [COMMAND_SLOTS-1:0] walking_select;

  always_ff @(posedge clock)
    if (walk_valid && walk_ready)
      walking_select <= COMMAND_SLOTS'(1) << walk_command;

  assign command_busy = issuer_busy | (walk_ready ? '0 : walking_select);

  // a new command's count of units sent starts at its walk
  assign command_start_valid = walk_valid && walk_ready;
  assign command_start_slot  = walk_command;

  // buffer slots
  logic         slot_available;
  logic [2:0]   slot_allocate_index;
  logic         slot_allocate;
  logic [4:0]   slot_allocate_command;
  logic [15:0]  slot_allocate_cid;
  logic [9:0]   slot_allocate_unit;
  logic         slot_allocate_last;

  // fill pieces
  logic         fill_valid;
  logic         fill_ready;
  logic [4:0]   fill_command;
  logic [2:0]   fill_slot;
  logic [9:0]   fill_offset;
  logic [10:0]  fill_dwords;

  // tag table
  logic [4:0]   lookup_index;
  logic [12:0]  lookup_byte_count;
  logic [6:0]   lookup_lower_end;
  tag_entry_t   lookup_entry;
  tag_state_t   lookup_header_state;
  logic         lookup_range_fault;
  logic         lookup_start_inside;
  logic [4:0]   arrival_index;
  logic [5:0]   arrival_gap;
  logic         tag_update_valid;
  logic [4:0]   tag_update_index;
  logic [9:0]   tag_update_remaining;
  logic         tag_update_error;

  // read requests
  logic         mrd_valid;
  logic         mrd_ready;
  logic [127:0] mrd_data;
  logic [1:0]   mrd_last_dwords;

  read_issuer issuer (
    .clock, .reset,
    .requester_id, .mrrs, .completion_timeout, .retrain_command,
    .extent_valid, .extent_ready, .extent_command, .extent_cid, .extent_address, .extent_bytes,
    .extent_unit, .extent_unit_offset, .extent_unit_last, .extent_fill,
    .fetch_valid, .fetch_ready, .fetch_command, .fetch_address, .fetch_bytes, .fetch_buffer,
    .slot_available, .slot_allocate_index,
    .slot_allocate, .slot_allocate_command, .slot_allocate_cid, .slot_allocate_unit, .slot_allocate_last,
    .fill_valid, .fill_ready, .fill_command, .fill_slot, .fill_offset, .fill_dwords,
    .lookup_index, .lookup_byte_count, .lookup_lower_end, .lookup_entry, .lookup_header_state,
    .lookup_range_fault,
    .lookup_start_inside, .arrival_index, .arrival_gap,
    .tag_update_valid, .tag_update_index, .tag_update_remaining, .tag_update_error,
    .issuer_error_valid, .issuer_error_command, .issuer_error_code,
    .command_busy          (issuer_busy),
    .command_abort_valid, .command_abort_slot,
    .mrd_valid, .mrd_ready, .mrd_data, .mrd_last_dwords,
    .rx_link_up, .retrain_request,
    .trace_timeout,
    .tags_free, .credit_free
  );

  completion_reorder reorder (
    .clock, .reset,
    .requester_id,
    .cpl_valid, .cpl_ready, .cpl_data, .cpl_sop, .cpl_eop, .cpl_last_dwords, .cpl_payload_dwords,
    .lookup_index, .lookup_byte_count, .lookup_lower_end, .lookup_entry, .lookup_header_state,
    .lookup_range_fault,
    .lookup_start_inside, .arrival_index, .arrival_gap,
    .tag_update_valid, .tag_update_index, .tag_update_remaining, .tag_update_error,
    .slot_available, .slot_allocate_index,
    .slot_allocate, .slot_allocate_command, .slot_allocate_cid, .slot_allocate_unit, .slot_allocate_last,
    .fill_valid, .fill_ready, .fill_command, .fill_slot, .fill_offset, .fill_dwords,
    .descriptor_write_valid, .descriptor_write_buffer, .descriptor_write_beat, .descriptor_write_data,
    .descriptor_write_enable,
    .descriptor_done_valid, .descriptor_done_buffer, .descriptor_done_error,
    .reorder_error_valid, .reorder_error_command, .reorder_error_code,
    .command_abort_valid, .command_abort_slot,
    .unit_valid, .unit_ready, .unit_slot, .unit_command, .unit_cid, .unit_index, .unit_last,
    .buffer_read_enable, .buffer_read_slot, .buffer_read_beat, .buffer_read_data,
    .slot_release_valid, .slot_release_index,
    .trace_completion,
    .slots_free, .completions_dropped, .fill_bytes
  );

  // Count link losses from the falling edges of the link state, and trace
  // every change of it.
  logic        link_seen;
  logic [31:0] link_losses;
  logic        link_falls;

  assign link_falls = link_seen && !rx_link_up;

  always_ff @(posedge clock) begin
    if (reset) begin
      link_seen   <= 1'b0;
      link_losses <= '0;
    end else begin
      link_seen <= rx_link_up;
      if (link_falls)
        link_losses <= link_losses + 1'b1;
    end
  end

  trace_event_t trace_link;
  trace_event_t trace_start;
  trace_event_t end_marked;
  trace_event_t timeout_marked;
  trace_event_t completion_marked;

  always_comb begin
    trace_link        = '0;
    trace_link.valid  = link_seen != rx_link_up;
    trace_link.port   = 1'(PORT);
    trace_link.code   = rx_link_up ? TRACE_LINK_UP : TRACE_LINK_DOWN;
    trace_link.field0 = link_falls ? link_losses + 1'b1 : link_losses;

    trace_start         = '0;
    trace_start.valid   = walk_valid && walk_ready;
    trace_start.code    = TRACE_COMMAND_START;
    trace_start.port    = 1'(PORT);
    trace_start.command = walk_command;
    trace_start.cid     = walk_cid;
    trace_start.field0  = 32'(walk_units);
    trace_start.field1  = {30'd0, bit_bucket_enable, walk_sgl};
  end

  // mark the port on the units' events
  always_comb begin
    end_marked             = trace_end;
    end_marked.port        = 1'(PORT);
    timeout_marked         = trace_timeout;
    timeout_marked.port    = 1'(PORT);
    completion_marked      = trace_completion;
    completion_marked.port = 1'(PORT);
  end

  assign trace_events = {end_marked, timeout_marked, completion_marked, trace_start, trace_link};

  // transmit merge
  port_tx_mux tx_mux (
    .clock, .reset,
    .link_up (rx_link_up),
    .mrd_valid, .mrd_ready, .mrd_data, .mrd_last_dwords,
    .status_valid, .status_ready, .status_data, .status_sop, .status_eop, .status_last_dwords,
    .tx_valid, .tx_ready, .tx_data, .tx_sop, .tx_eop, .tx_last_dwords
  );

endmodule
