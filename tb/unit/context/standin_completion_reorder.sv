// Completion reorder stand-in for the port test

module completion_reorder
  import engine_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic [15:0]  requester_id,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [127:0] cpl_data,
  input  logic         cpl_sop,
  input  logic         cpl_eop,
  input  logic [1:0]   cpl_last_dwords,
  input  logic [5:0]   cpl_payload_dwords,
  output logic [4:0]   lookup_index,
  output logic [12:0]  lookup_byte_count,
  output logic [6:0]   lookup_lower_end,
  input  tag_entry_t   lookup_entry,
  input  tag_state_t   lookup_header_state,
  input  logic         lookup_range_fault,
  output logic         lookup_start_inside,
  output logic [4:0]   arrival_index,
  input  logic [5:0]   arrival_gap,
  output logic         tag_update_valid,
  output logic [4:0]   tag_update_index,
  output logic [9:0]   tag_update_remaining,
  output logic         tag_update_error,
  output logic         slot_available,
  output logic [2:0]   slot_allocate_index,
  input  logic         slot_allocate,
  input  logic [4:0]   slot_allocate_command,
  input  logic [15:0]  slot_allocate_cid,
  input  logic [9:0]   slot_allocate_unit,
  input  logic         slot_allocate_last,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_command,
  input  logic [2:0]   fill_slot,
  input  logic [9:0]   fill_offset,
  input  logic [10:0]  fill_dwords,
  output logic         descriptor_write_valid,
  output logic         descriptor_write_buffer,
  output logic [4:0]   descriptor_write_beat,
  output logic [127:0] descriptor_write_data,
  output logic [3:0]   descriptor_write_enable,
  output logic         descriptor_done_valid,
  output logic         descriptor_done_buffer,
  output logic         descriptor_done_error,
  output logic         reorder_error_valid,
  output logic [4:0]   reorder_error_command,
  output logic [7:0]   reorder_error_code,
  input  logic         command_abort_valid,
  input  logic [4:0]   command_abort_slot,
  output logic         unit_valid,
  input  logic         unit_ready,
  output logic [2:0]   unit_slot,
  output logic [4:0]   unit_command,
  output logic [15:0]  unit_cid,
  output logic [9:0]   unit_index,
  output logic         unit_last,
  input  logic         buffer_read_enable,
  input  logic [2:0]   buffer_read_slot,
  input  logic [7:0]   buffer_read_beat,
  output logic [127:0] buffer_read_data,
  input  logic         slot_release_valid,
  input  logic [2:0]   slot_release_index,
  output trace_event_t trace_completion,
  output logic [3:0]   slots_free,
  output logic [15:0]  completions_dropped,
  output logic [31:0]  fill_bytes
);

  // count completion beats and TLPs
  int beats_taken;
  int tlps_taken;

  assign cpl_ready = 1'b1;
  assign trace_completion = '0;
  assign lookup_index = '0;
  assign lookup_byte_count = '0;
  assign lookup_lower_end = '0;
  assign lookup_start_inside = 1'b0;
  assign arrival_index = '0;
  assign tag_update_valid = 1'b0;
  assign tag_update_index = '0;
  assign tag_update_remaining = '0;
  assign tag_update_error = 1'b0;
  assign slot_available = 1'b0;
  assign slot_allocate_index = '0;
  assign descriptor_write_valid = 1'b0;
  assign descriptor_write_buffer = 1'b0;
  assign descriptor_write_beat = '0;
  assign descriptor_write_data = '0;
  assign descriptor_write_enable = '0;
  assign descriptor_done_valid = 1'b0;
  assign descriptor_done_buffer = 1'b0;
  assign descriptor_done_error = 1'b0;
  assign reorder_error_valid = 1'b0;
  assign reorder_error_command = '0;
  assign reorder_error_code = '0;
  assign unit_valid = 1'b0;
  assign unit_slot = '0;
  assign unit_command = '0;
  assign unit_cid = '0;
  assign unit_index = '0;
  assign unit_last = 1'b0;
  assign buffer_read_data = '0;
  assign slots_free = 4'(BUFFER_SLOTS);
  assign completions_dropped = '0;
  assign fill_ready = 1'b1;
  assign fill_bytes = '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      beats_taken <= 0;
      tlps_taken  <= 0;
    end else if (cpl_valid && cpl_ready) begin
      beats_taken <= beats_taken + 1;
      if (cpl_eop)
        tlps_taken <= tlps_taken + 1;
    end
  end

endmodule
