// Read issuer stand-in for the port test

module read_issuer
  import engine_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  logic [15:0]  requester_id,
  input  logic [31:0]  mrrs,
  input  logic [31:0]  completion_timeout,
  input  logic         retrain_command,
  input  logic         extent_valid,
  output logic         extent_ready,
  input  logic [4:0]   extent_command,
  input  logic [15:0]  extent_cid,
  input  logic [63:0]  extent_address,
  input  logic [12:0]  extent_bytes,
  input  logic [9:0]   extent_unit,
  input  logic [11:0]  extent_unit_offset,
  input  logic         extent_unit_last,
  input  logic         extent_fill,
  input  logic         fetch_valid,
  output logic         fetch_ready,
  input  logic [4:0]   fetch_command,
  input  logic [63:0]  fetch_address,
  input  logic [9:0]   fetch_bytes,
  input  logic         fetch_buffer,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [4:0]   fill_command,
  output logic [2:0]   fill_slot,
  output logic [9:0]   fill_offset,
  output logic [10:0]  fill_dwords,
  input  logic         slot_available,
  input  logic [2:0]   slot_allocate_index,
  output logic         slot_allocate,
  output logic [4:0]   slot_allocate_command,
  output logic [15:0]  slot_allocate_cid,
  output logic [9:0]   slot_allocate_unit,
  output logic         slot_allocate_last,
  input  logic [4:0]   lookup_index,
  input  logic [12:0]  lookup_byte_count,
  input  logic [6:0]   lookup_lower_end,
  output tag_entry_t   lookup_entry,
  output tag_state_t   lookup_header_state,
  output logic         lookup_range_fault,
  input  logic         lookup_start_inside,
  input  logic [4:0]   arrival_index,
  output logic [5:0]   arrival_gap,
  input  logic         tag_update_valid,
  input  logic [4:0]   tag_update_index,
  input  logic [9:0]   tag_update_remaining,
  input  logic         tag_update_error,
  output logic         issuer_error_valid,
  output logic [4:0]   issuer_error_command,
  output logic [7:0]   issuer_error_code,
  output logic [31:0]  command_busy,
  input  logic         command_abort_valid,
  input  logic [4:0]   command_abort_slot,
  output logic         mrd_valid,
  input  logic         mrd_ready,
  output logic [127:0] mrd_data,
  output logic [1:0]   mrd_last_dwords,
  input  logic         rx_link_up,
  output logic         retrain_request,
  output trace_event_t trace_timeout,
  output logic [5:0]   tags_free,
  output logic [9:0]   credit_free
);

  // take every extent and turn it into one request header
  logic [4:0] last_command;
  int         extents_taken;

  assign extent_ready = !mrd_valid;

  // pass no fill pieces
  assign fill_valid   = 1'b0;
  assign fill_command = '0;
  assign fill_slot    = '0;
  assign fill_offset  = '0;
  assign fill_dwords  = '0;
  assign fetch_ready  = 1'b0;
  assign slot_allocate = 1'b0;
  assign slot_allocate_command = '0;
  assign slot_allocate_cid = '0;
  assign slot_allocate_unit = '0;
  assign slot_allocate_last = 1'b0;
  assign lookup_entry = '0;
  assign lookup_header_state = TAG_FREE;
  assign lookup_range_fault = 1'b0;
  assign arrival_gap = '0;
  assign issuer_error_valid = 1'b0;
  assign issuer_error_command = '0;
  assign issuer_error_code = '0;
  assign command_busy = '0;
  assign retrain_request = 1'b0;
  assign trace_timeout = '0;
  assign tags_free = 6'(TAGS);
  assign credit_free = 10'(CREDIT_BEATS);

  always_ff @(posedge clock) begin
    if (reset) begin
      mrd_valid     <= 1'b0;
      extents_taken <= 0;
    end else begin
      if (mrd_valid && mrd_ready)
        mrd_valid <= 1'b0;
      if (extent_valid && extent_ready) begin
        mrd_valid       <= 1'b1;
        mrd_data        <= {extent_address[31:0], extent_address[63:32], requester_id, 8'h00, 8'hFF,
                            FMT_4DW_NODATA, TYPE_MEMORY, 14'h0, 10'(extent_bytes >> 2)};
        mrd_last_dwords <= 2'd3;
        last_command    <= extent_command;
        extents_taken   <= extents_taken + 1;
      end
    end
  end

endmodule
