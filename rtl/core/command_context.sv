// Command slots and status queue

module command_context
  import engine_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clock,
  input  logic         reset,

  // command intake
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [511:0] cmd_entry,

  // walk start
  output logic         walk_valid,
  input  logic         walk_ready,
  output logic [4:0]   walk_command,
  output logic [15:0]  walk_cid,
  output logic         walk_sgl,
  output logic [63:0]  walk_pointer1,
  output logic [63:0]  walk_pointer2,
  output logic [10:0]  walk_units,

  // command errors
  input  logic         reorder_error_valid,
  input  logic [4:0]   reorder_error_command,
  input  logic [7:0]   reorder_error_code,
  input  logic         issuer_error_valid,
  input  logic [4:0]   issuer_error_command,
  input  logic [7:0]   issuer_error_code,
  input  logic         walker_error_valid,
  input  logic [4:0]   walker_error_command,
  input  logic [7:0]   walker_error_code,
  input  logic [31:0]  command_busy,

  // command abort
  output logic         command_abort_valid,
  output logic [4:0]   command_abort_slot,

  // acknowledged units and withdrawal
  input  logic         unit_acked_valid,
  input  logic [4:0]   unit_acked_command,
  output logic         withdraw_valid,
  output logic [4:0]   withdraw_command,
  input  logic         withdraw_done,

  // status TLPs
  output logic         status_valid,
  input  logic         status_ready,
  output logic [127:0] status_data,
  output logic         status_sop,
  output logic         status_eop,
  output logic [1:0]   status_last_dwords,

  // settings
  input  logic [15:0]  requester_id,
  input  logic [63:0]  status_address,

  // link state and flow control
  input  logic         rx_link_up,
  input  logic         rx_fc_valid,
  input  logic [15:0]  rx_status_received,
  output logic [15:0]  tx_commands_committed,
  output logic [15:0]  tx_slots_freed,
  output logic [5:0]   commands_active,
  output trace_event_t trace_end
);

  localparam int SLOTS = COMMAND_SLOTS;
  localparam int STATUS_DEPTH = 32;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_ACTIVE,
    SLOT_ABORT,
    SLOT_DRAIN,
    SLOT_WITHDRAW,
    SLOT_POST,
    SLOT_QUEUED
  } slot_state_t;

  // Isolate the lowest request on the carry chain and encode it with OR trees,
  // because a loop of compares becomes a 32-LUT ripple that misses 67 MHz.
  function automatic logic [SLOTS-1:0] lowest_set(input logic [SLOTS-1:0] request);
    return request & (~request + SLOTS'(1));
  endfunction

  function automatic logic [5:0] first_set(input logic [SLOTS-1:0] request);
    logic [SLOTS-1:0] lowest;
    logic [4:0]       index;
    lowest = lowest_set(request);
    index  = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (lowest[slot])
        index = index | 5'(slot);
    return {|request, index};
  endfunction

  slot_state_t slot_state [SLOTS];
  logic [7:0]  slot_status [SLOTS];
  logic [10:0] units_left [SLOTS];
  logic [SLOTS-1:0] walked;

  // slot requests by state
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_abort;
  logic [SLOTS-1:0] slot_drained;
  logic [SLOTS-1:0] slot_post;
  logic [SLOTS-1:0] slot_success;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_free[slot]    = slot_state[slot] == SLOT_FREE;
      slot_abort[slot]   = slot_state[slot] == SLOT_ABORT;
      slot_drained[slot] = slot_state[slot] == SLOT_DRAIN && !command_busy[slot]
                           && !(command_abort_valid && command_abort_slot == 5'(slot));
      slot_post[slot]    = slot_state[slot] == SLOT_POST;
      slot_success[slot] = slot_state[slot] == SLOT_ACTIVE && units_left[slot] == 0 && !command_busy[slot];
    end
  end

  // command intake and checks
  logic [5:0]  free_pick;
  logic        intake;
  logic [7:0]  intake_opcode;
  logic [1:0]  intake_psdt;
  logic [15:0] intake_cid;
  logic [15:0] intake_nlb;
  logic [7:0]  intake_code;

  assign free_pick     = first_set(slot_free);
  assign cmd_ready     = free_pick[5];
  assign intake        = cmd_valid && cmd_ready;
  assign intake_opcode = cmd_entry[7:0];
  assign intake_psdt   = cmd_entry[15:14];
  assign intake_cid    = cmd_entry[31:16];
  assign intake_nlb    = cmd_entry[32*12 +: 16];

  always_comb begin
    if (intake_opcode != 8'h01)
      intake_code = SC_INVALID_OPCODE;
    else if (intake_psdt[1] || intake_nlb > 16'(MAX_UNITS - 1))
      intake_code = SC_INVALID_FIELD;
    else
      intake_code = SC_SUCCESS;
  end

  // command parameters, read by the walk start
  logic [4:0]   walk_head_slot;
  logic [155:0] parameter_read;

  ram_distributed #(
    .WIDTH (156),
    .DEPTH (SLOTS)
  ) parameters (
    .clock         (clock),
    .write_enable  (intake),
    .write_address (free_pick[4:0]),
    .write_data    ({intake_cid, 11'(intake_nlb[9:0]) + 11'd1, intake_psdt[0],
                     cmd_entry[32*6 +: 64], cmd_entry[32*8 +: 64]}),
    .read_address  (walk_head_slot),
    .read_data     (parameter_read)
  );

  // identifiers, read by the status queue
  logic [4:0]  post_slot;
  logic [15:0] post_cid;

  ram_distributed #(
    .WIDTH (16),
    .DEPTH (SLOTS)
  ) identifiers (
    .clock         (clock),
    .write_enable  (intake),
    .write_address (free_pick[4:0]),
    .write_data    (intake_cid),
    .read_address  (post_slot),
    .read_data     (post_cid)
  );

  // walk queue in arrival order
  logic [5:0] walk_head;
  logic [5:0] walk_tail;
  logic       walk_push;
  logic       walk_load;
  logic       walk_valid_q;

  assign walk_push = intake && intake_code == SC_SUCCESS;
  assign walk_load = walk_head != walk_tail && (!walk_valid_q || walk_ready);
  assign walk_valid = walk_valid_q;

  ram_distributed #(
    .WIDTH (5),
    .DEPTH (SLOTS)
  ) walk_order (
    .clock         (clock),
    .write_enable  (walk_push),
    .write_address (walk_tail[4:0]),
    .write_data    (free_pick[4:0]),
    .read_address  (walk_head[4:0]),
    .read_data     (walk_head_slot)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_head    <= '0;
      walk_tail    <= '0;
      walk_valid_q <= 1'b0;
    end else begin
      if (walk_push)
        walk_tail <= walk_tail + 6'd1;
      if (walk_valid_q && walk_ready)
        walk_valid_q <= 1'b0;
      if (walk_load) begin
        walk_head     <= walk_head + 6'd1;
        walk_valid_q  <= 1'b1;
        walk_command  <= walk_head_slot;
        {walk_cid, walk_units, walk_sgl, walk_pointer1, walk_pointer2} <= parameter_read;
      end
    end
  end

  // error reports, first one per command wins
  logic [SLOTS-1:0] reorder_hit;
  logic [SLOTS-1:0] issuer_hit;
  logic [SLOTS-1:0] walker_hit;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      reorder_hit[slot] = reorder_error_valid && reorder_error_command == 5'(slot);
      issuer_hit[slot]  = issuer_error_valid && issuer_error_command == 5'(slot);
      walker_hit[slot]  = walker_error_valid && walker_error_command == 5'(slot);
    end
  end

  // selections for abort, withdrawal and posting
  logic [5:0]  abort_pick;
  logic [5:0]  drained_pick;
  logic [5:0]  post_pick;
  logic        post_stage;
  logic [7:0]  post_code;
  logic [15:0] status_tail;
  logic [15:0] status_acked;
  logic        status_space;
  logic        withdraw_valid_q;

  assign abort_pick   = first_set(slot_abort);
  assign drained_pick = first_set(slot_drained);
  assign post_pick    = first_set(slot_post);

  // The slot states take the picks one-hot, because encoding a pick and
  // decoding it again put five LUTs behind the busy bits.
  logic [SLOTS-1:0] free_lowest;
  logic [SLOTS-1:0] abort_lowest;
  logic [SLOTS-1:0] drained_lowest;
  logic [SLOTS-1:0] post_lowest;

  assign free_lowest    = lowest_set(slot_free);
  assign abort_lowest   = lowest_set(slot_abort);
  assign drained_lowest = lowest_set(slot_drained);
  assign post_lowest    = lowest_set(slot_post);
  assign withdraw_valid = withdraw_valid_q;

  logic             slot_release;
  logic [SLOTS-1:0] slot_release_select;

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int slot = 0; slot < SLOTS; slot++)
        slot_state[slot] <= SLOT_FREE;
      walked                <= '0;
      command_abort_valid   <= 1'b0;
      withdraw_valid_q      <= 1'b0;
      post_stage            <= 1'b0;
      tx_commands_committed <= '0;
      commands_active       <= '0;
    end else begin
      command_abort_valid <= 1'b0;

      // accept a command
      for (int slot = 0; slot < SLOTS; slot++)
        if (intake && free_lowest[slot]) begin
          slot_state[slot]  <= slot_state_t'(intake_code == SC_SUCCESS ? SLOT_ACTIVE : SLOT_POST);
          slot_status[slot] <= intake_code;
          units_left[slot]  <= 11'(intake_nlb[9:0]) + 11'd1;
          walked[slot]      <= 1'b0;
        end
      if (intake)
        tx_commands_committed <= tx_commands_committed + 16'd1;
      commands_active <= commands_active + 6'(intake) - 6'(slot_release);

      if (walk_valid_q && walk_ready)
        walked[walk_command] <= 1'b1;

      // count acknowledged units
      if (unit_acked_valid && units_left[unit_acked_command] != 0)
        units_left[unit_acked_command] <= units_left[unit_acked_command] - 11'd1;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_state[slot] == SLOT_ACTIVE && walked[slot]
            && (reorder_hit[slot] || issuer_hit[slot] || walker_hit[slot])) begin
          slot_state[slot]  <= SLOT_ABORT;
          slot_status[slot] <= reorder_hit[slot] ? reorder_error_code
                             : issuer_hit[slot]  ? issuer_error_code
                             :                     walker_error_code;
        end else if (slot_success[slot]) begin
          slot_state[slot] <= SLOT_POST;
        end
      end

      // stop a failed command
      if (abort_pick[5]) begin
        command_abort_valid <= 1'b1;
        command_abort_slot  <= abort_pick[4:0];
      end

      // withdraw its queued units once its reads are over
      if (withdraw_valid_q && withdraw_done) begin
        withdraw_valid_q <= 1'b0;
      end else if (!withdraw_valid_q && drained_pick[5]) begin
        withdraw_valid_q <= 1'b1;
        withdraw_command <= drained_pick[4:0];
      end

      // queue a status
      post_stage <= 1'b0;
      if (post_pick[5] && status_space) begin
        post_stage <= 1'b1;
        post_slot  <= post_pick[4:0];
        post_code  <= slot_status[post_pick[4:0]];
      end

      // move the picked slots, in the order of the steps above
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (abort_lowest[slot])
          slot_state[slot] <= SLOT_DRAIN;
        if (withdraw_valid_q && withdraw_done) begin
          if (withdraw_command == 5'(slot))
            slot_state[slot] <= SLOT_POST;
        end else if (!withdraw_valid_q && drained_lowest[slot]) begin
          slot_state[slot] <= SLOT_WITHDRAW;
        end
        if (post_lowest[slot] && status_space)
          slot_state[slot] <= SLOT_QUEUED;
        if (slot_release && slot_release_select[slot])
          slot_state[slot] <= SLOT_FREE;
      end
    end
  end

  // trace each status as it is queued
  logic [10:0] post_units;

  ram_distributed #(
    .WIDTH (11),
    .DEPTH (SLOTS)
  ) unit_counts (
    .clock         (clock),
    .write_enable  (intake),
    .write_address (free_pick[4:0]),
    .write_data    (11'(intake_nlb[9:0]) + 11'd1),
    .read_address  (post_slot),
    .read_data     (post_units)
  );

  always_comb begin
    trace_end         = '0;
    trace_end.valid   = post_stage;
    trace_end.code    = TRACE_COMMAND_END;
    trace_end.command = post_slot;
    trace_end.cid     = post_cid;
    trace_end.field0  = 32'(post_code);
    trace_end.field1  = 32'(post_units - units_left[post_slot]);
  end

  // status queue
  logic [15:0] status_sent;
  logic [15:0] status_fresh;
  logic [28:0] status_read;

  ram_distributed #(
    .WIDTH (29),
    .DEPTH (STATUS_DEPTH)
  ) status_queue (
    .clock         (clock),
    .write_enable  (post_stage),
    .write_address (status_tail[4:0]),
    .write_data    ({post_slot, post_cid, post_code}),
    .read_address  (status_sent[4:0]),
    .read_data     (status_read)
  );

  // status sender
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_PAYLOAD
  } send_state_t;

  send_state_t send_state;
  logic        link_up_seen;
  logic        resend_wait;
  logic        rewind;
  logic [4:0]  send_slot;
  logic [127:0] send_payload;
  logic        send_start;
  logic [15:0] received_ahead;
  logic [15:0] sent_ahead;
  logic [SLOTS-1:0] send_select;
  logic        send_fresh;

  logic [15:0] entry_cid;
  logic [7:0]  entry_code;
  assign {send_slot, entry_cid, entry_code} = status_read;

  assign send_start = send_state == SEND_IDLE && rx_link_up && link_up_seen && !resend_wait && !rewind
                      && status_sent != status_tail;
  assign status_valid = send_state != SEND_IDLE;

  // Accept the bridge's count only when it covers entries that were sent,
  // because a count beyond them cannot be true and would free queue space early.
  assign received_ahead = rx_status_received - status_acked;
  assign sent_ahead     = status_sent - status_acked;

  // Register the queue space from the next values of the tail, the
  // acknowledged count and the post stage, because the space gates every
  // slot's move to SLOT_QUEUED and a subtraction ahead of that fan-out
  // missed 67 MHz.
  logic        status_accept;
  logic [15:0] status_tail_next;
  logic [15:0] status_acked_next;
  logic [15:0] status_used_next;
  logic        post_stage_next;

  assign status_accept     = rx_fc_valid && rx_link_up && received_ahead <= sent_ahead;
  assign status_tail_next  = status_tail + 16'(post_stage);
  assign status_acked_next = status_accept ? rx_status_received : status_acked;
  assign status_used_next  = status_tail_next - status_acked_next;
  assign post_stage_next   = post_pick[5] && status_space;

  always_ff @(posedge clock) begin
    if (reset)
      status_space <= 1'b1;
    else
      status_space <= status_used_next + 16'(post_stage_next) < 16'(STATUS_DEPTH);
  end

`ifndef SYNTHESIS
  // check the registered space against the queue pointers
  always @(posedge clock)
    if (!reset)
      assert (status_space == ((status_tail - status_acked) + 16'(post_stage) < 16'(STATUS_DEPTH)))
        else $error("command_context %m: status_space %b, the queue pointers give the other", status_space);
`endif

  // Compare the sent and fresh counts as an entry starts and keep its slot
  // decoded, because neither count moves while the entry is out and the
  // release fans out to every slot.
  assign slot_release        = send_state == SEND_PAYLOAD && status_ready && send_fresh;
  assign slot_release_select = send_select;

`ifndef SYNTHESIS
  // check the kept compare against the counts
  always @(posedge clock)
    if (!reset && send_state != SEND_IDLE)
      assert (send_fresh == (status_sent == status_fresh))
        else $error("command_context %m: send_fresh %b with sent %0d and fresh %0d", send_fresh, status_sent,
                    status_fresh);
`endif

  always_ff @(posedge clock) begin
    if (reset) begin
      send_state     <= SEND_IDLE;
      status_tail    <= '0;
      status_sent    <= '0;
      status_fresh   <= '0;
      status_acked   <= '0;
      link_up_seen   <= 1'b0;
      resend_wait    <= 1'b0;
      rewind         <= 1'b0;
      tx_slots_freed <= '0;
    end else begin
      if (post_stage)
        status_tail <= status_tail + 16'd1;

      // resend after the link comes back
      link_up_seen <= rx_link_up;
      if (rx_link_up && !link_up_seen)
        resend_wait <= 1'b1;
      if (rx_fc_valid && rx_link_up) begin
        if (status_accept)
          status_acked <= rx_status_received;
        if (resend_wait || (rx_link_up && !link_up_seen)) begin
          resend_wait <= 1'b0;
          rewind      <= 1'b1;
        end
      end
      if (rewind && send_state == SEND_IDLE) begin
        rewind      <= 1'b0;
        status_sent <= status_acked;
      end

      case (send_state)
        SEND_IDLE: begin
          if (send_start) begin
            send_state  <= SEND_HEADER;
            send_select <= SLOTS'(1) << send_slot;
            send_fresh  <= status_sent == status_fresh;
            status_sop  <= 1'b1;
            status_eop  <= 1'b0;
            status_data <= '0;
            status_data[31:0] <= {status_address[63:32] != 0 ? FMT_4DW_DATA : FMT_3DW_DATA,
                                  TYPE_MEMORY, 14'h0000, 10'd4};
            status_data[63:32] <= {requester_id, 8'h00, 4'hF, 4'hF};
            if (status_address[63:32] != 0) begin
              status_data[95:64]  <= status_address[63:32];
              status_data[127:96] <= {status_address[31:2], 2'b00};
              status_last_dwords  <= 2'd3;
            end else begin
              status_data[95:64]  <= {status_address[31:2], 2'b00};
              status_last_dwords  <= 2'd2;
            end
            send_payload <= {4'h0, 3'b000, entry_code, 1'b0, entry_cid,
                             16'(PORT), 16'h0000, 32'h0, 32'h0};
          end
        end

        SEND_HEADER: begin
          if (status_ready) begin
            send_state         <= SEND_PAYLOAD;
            status_sop         <= 1'b0;
            status_eop         <= 1'b1;
            status_data        <= send_payload;
            status_last_dwords <= 2'd3;
          end
        end

        SEND_PAYLOAD: begin
          if (status_ready) begin
            send_state  <= SEND_IDLE;
            status_sent <= status_sent + 16'd1;
            if (send_fresh) begin
              status_fresh   <= status_fresh + 16'd1;
              tx_slots_freed <= tx_slots_freed + 16'd1;
            end
          end
        end

        default: send_state <= SEND_IDLE;
      endcase

      // Abandon an entry cut by a link loss. The transmit path drops its
      // beats, and the rewind after the relink sends it again.
      if (!rx_link_up)
        send_state <= SEND_IDLE;
    end
  end

endmodule
