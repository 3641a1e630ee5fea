// Read issue stall probes

// Count, in every core clock while the port holds a command, what keeps the
// walker, the read issuer and the transmit merge from passing on the next
// read. The probe only reads the port's signals, so the design is the same
// with it as without it.
module port_read_probe (
  input logic       clock,
  input logic       reset,
  input logic [5:0] commands_active,

  // walker
  input logic [3:0] walker_state,
  input logic [1:0] buffer_state_0,
  input logic [1:0] buffer_state_1,
  input logic       consume_select,
  input logic       halted,
  input logic       peeking,
  input logic       walk_valid,
  input logic       extent_valid,
  input logic       extent_ready,
  input logic       fetch_valid,
  input logic       fetch_ready,
  input logic       fetch_buffer,
  input logic [3:0] descriptor_type,
  input logic [31:0] descriptor_length,
  input logic       descriptor_done_valid,
  input logic       descriptor_done_buffer,

  // read issuer
  input logic       extent_held,
  input logic       load_cursor,
  input logic       sized_valid,
  input logic       sized_load,
  input logic       request_valid,
  input logic       request_descriptor,
  input logic       request_unit_start,
  input logic [5:0] request_credit,
  input logic [9:0] credit_free,
  input logic [5:0] pick,
  input logic [1:0] mrd_count,
  input logic       slot_available,
  input logic       link_up,
  input logic       rx_link_up,
  input logic       retrain_pending,
  input logic       grant,

  // transmit merge
  input logic       mrd_valid,
  input logic       mrd_ready,
  input logic       status_valid,
  input logic       tx_valid,
  input logic       tx_ready
);

  // walker states, in the order of prp_sgl_walker
  localparam logic [3:0] IDLE = 4'd0, SETTLE = 4'd1, SGL_NEXT = 4'd8, SGL_READ = 4'd9, SGL_PICK = 4'd10,
                         SGL_DECODE = 4'd11, SGL_EMIT = 4'd12, SGL_WAIT = 4'd13, SGL_END = 4'd14;
  localparam logic [1:0] BUFFER_EMPTY = 2'd0, BUFFER_FETCHING = 2'd1, BUFFER_FULL = 2'd2;

  // cause of a wait for descriptors: the command's first fetch, a new segment, or a fetch inside a segment
  localparam int CAUSE_COMMAND = 0, CAUSE_SEGMENT = 1, CAUSE_WITHIN = 2;

  longint clocks;
  longint walker_idle, walker_start, walker_busy, walker_held, walker_other;
  longint fetch_in_flight [3];
  longint fetch_queued [3];
  longint fetch_unstarted [3];
  longint waits [3];
  longint descriptors, data_blocks, segments_entered, extents, peeks;
  longint cursor_blocked_fetch, cursor_blocked_stage, cursor_idle;
  longint request_empty, granted, granted_descriptor;
  longint stop_link, stop_tag, stop_credit, stop_queue, stop_slot, stop_other;
  longint mux_link, mux_fifo, mux_status;
  longint fetches, fetch_latency_total, fetch_latency_max;
  longint fetch_wait_total, fetch_wait_max;
  longint fetch_taken_time [2];
  longint now;
  int     cause;
  logic   waiting;
  logic [1:0] consume_state;

  assign consume_state = consume_select ? buffer_state_1 : buffer_state_0;

  initial begin
    clocks = 0; walker_idle = 0; walker_start = 0; walker_busy = 0; walker_held = 0; walker_other = 0;
    for (int i = 0; i < 3; i++) begin
      fetch_in_flight[i] = 0; fetch_queued[i] = 0; fetch_unstarted[i] = 0; waits[i] = 0;
    end
    descriptors = 0; data_blocks = 0; segments_entered = 0; extents = 0; peeks = 0;
    cursor_blocked_fetch = 0; cursor_blocked_stage = 0; cursor_idle = 0;
    request_empty = 0; granted = 0; granted_descriptor = 0;
    stop_link = 0; stop_tag = 0; stop_credit = 0; stop_queue = 0; stop_slot = 0; stop_other = 0;
    mux_link = 0; mux_fifo = 0; mux_status = 0;
    fetches = 0; fetch_latency_total = 0; fetch_latency_max = 0; fetch_wait_total = 0; fetch_wait_max = 0;
    now = 0; cause = CAUSE_COMMAND; waiting = 0;
  end

  always @(posedge clock) begin
    now++;

    // time each descriptor fetch from its hand-over to its done
    if (!reset && fetch_valid && fetch_ready) begin
      fetch_taken_time[fetch_buffer] = now;
      fetches++;
    end
    if (!reset && descriptor_done_valid && fetch_taken_time[descriptor_done_buffer] > 0) begin
      fetch_latency_total += now - fetch_taken_time[descriptor_done_buffer];
      if (now - fetch_taken_time[descriptor_done_buffer] > fetch_latency_max)
        fetch_latency_max = now - fetch_taken_time[descriptor_done_buffer];
      fetch_taken_time[descriptor_done_buffer] = 0;
    end

    // note why the walker will next wait for descriptors
    if (!reset && walker_state == IDLE && walk_valid)
      cause = CAUSE_COMMAND;
    else if (!reset && walker_state == SGL_DECODE && !peeking && descriptor_type != 4'h0)
      cause = CAUSE_SEGMENT;
    else if (!reset && walker_state == SGL_PICK && !peeking)
      cause = CAUSE_WITHIN;

    if (!reset && commands_active != 0) begin
      clocks++;

      // walker
      case (walker_state)
        IDLE: if (walk_valid) walker_start++; else walker_idle++;
        SETTLE: walker_start++;
        SGL_NEXT: begin
          if (consume_state == BUFFER_FULL && !halted) begin
            walker_busy++;
          end else if (consume_state == BUFFER_FETCHING) begin
            fetch_in_flight[cause]++;
          end else if (fetch_valid && !fetch_ready) begin
            fetch_queued[cause]++;
          end else begin
            fetch_unstarted[cause]++;
          end
          if (!(consume_state == BUFFER_FULL && !halted) && !waiting) begin
            waiting = 1;
            waits[cause]++;
          end
        end
        SGL_READ, SGL_PICK, SGL_EMIT, SGL_END: walker_busy++;
        SGL_DECODE: begin
          walker_busy++;
          if (peeking) peeks++;
          else descriptors++;
          if (!peeking && descriptor_type == 4'h0 && descriptor_length != 0) data_blocks++;
          if (!peeking && descriptor_type != 4'h0) segments_entered++;
        end
        SGL_WAIT: if (extent_valid && extent_ready) walker_busy++; else walker_held++;
        default: walker_other++;
      endcase
      if (walker_state != SGL_NEXT || (consume_state == BUFFER_FULL && !halted))
        waiting = 0;
      if (extent_valid && extent_ready) extents++;

      // issuer cursor and stages
      if (extent_held && !load_cursor) begin
        if (sized_load && fetch_valid) cursor_blocked_fetch++;
        else if (!sized_load) cursor_blocked_stage++;
      end
      if (!extent_held && !(extent_valid && extent_ready)) cursor_idle++;
      if (!request_valid) begin
        request_empty++;
      end else if (grant) begin
        granted++;
        if (request_descriptor) granted_descriptor++;
      end else if (!link_up || !rx_link_up || retrain_pending) begin
        stop_link++;
      end else if (!pick[5]) begin
        stop_tag++;
      end else if (credit_free < 10'(request_credit)) begin
        stop_credit++;
      end else if (mrd_count == 2'd2) begin
        stop_queue++;
      end else if (request_unit_start && !slot_available) begin
        stop_slot++;
      end else begin
        stop_other++;
      end

      // transmit merge
      if (mrd_valid && !mrd_ready) begin
        if (!rx_link_up) mux_link++;
        else if (tx_valid && !tx_ready) mux_fifo++;
        else if (status_valid) mux_status++;
      end
    end
  end

  function automatic string share(input longint count);
    return $sformatf("%0d (%0.1f%%)", count, clocks > 0 ? 100.0 * real'(count) / real'(clocks) : 0.0);
  endfunction

  final begin
    if (granted > 0) begin
      $display("probe %m: %0d core clocks with a command held, %0d reads granted (%0d descriptor fetches), %0.2f clocks a read",
               clocks, granted, granted_descriptor, real'(clocks) / real'(granted));
      $display("probe %m: walker %0d descriptors (%0d data blocks, %0d segments), %0d peeks, %0d extents, %0.2f clocks a descriptor",
               descriptors, data_blocks, segments_entered, peeks, extents,
               real'(clocks) / real'(descriptors > 0 ? descriptors : 1));
      $display("probe %m: walker busy %s, held by the issuer %s, idle without a command %s, starting a command %s, other %s",
               share(walker_busy), share(walker_held), share(walker_idle), share(walker_start), share(walker_other));
      $display("probe %m: walker waits for descriptors at a command start: %0d waits, in flight %s, queued in the issuer %s, not started %s",
               waits[CAUSE_COMMAND], share(fetch_in_flight[CAUSE_COMMAND]), share(fetch_queued[CAUSE_COMMAND]),
               share(fetch_unstarted[CAUSE_COMMAND]));
      $display("probe %m: walker waits for descriptors at a new segment: %0d waits, in flight %s, queued in the issuer %s, not started %s",
               waits[CAUSE_SEGMENT], share(fetch_in_flight[CAUSE_SEGMENT]), share(fetch_queued[CAUSE_SEGMENT]),
               share(fetch_unstarted[CAUSE_SEGMENT]));
      $display("probe %m: walker waits for descriptors inside a segment: %0d waits, in flight %s, queued in the issuer %s, not started %s",
               waits[CAUSE_WITHIN], share(fetch_in_flight[CAUSE_WITHIN]), share(fetch_queued[CAUSE_WITHIN]),
               share(fetch_unstarted[CAUSE_WITHIN]));
      $display("probe %m: %0d descriptor fetches, %0.1f clocks from hand-over to done on average, %0d at most",
               fetches, fetches > 0 ? real'(fetch_latency_total) / real'(fetches) : 0.0, fetch_latency_max);
      $display("probe %m: issuer cursor empty %s, held behind a descriptor fetch %s, held by a full sized stage %s",
               share(cursor_idle), share(cursor_blocked_fetch), share(cursor_blocked_stage));
      $display("probe %m: issuer request stage empty %s, granted %s, stopped by link %s, tag %s, credit %s, MRd queue full %s, slot %s, other %s",
               share(request_empty), share(granted), share(stop_link), share(stop_tag), share(stop_credit),
               share(stop_queue), share(stop_slot), share(stop_other));
      $display("probe %m: MRd held at the transmit merge by the transmitter FIFO %s, by a status TLP %s, by the link %s",
               share(mux_fifo), share(mux_status), share(mux_link));
    end
  end

endmodule

// Count the outbound link's words by kind while the link carries traffic
module link_tx_probe (
  input logic       slow_clock,
  input logic       link_reset,
  input logic [1:0] byte_index,
  input logic [1:0] send_state,
  input logic [2:0] choice,
  input logic [2:0] descriptor_count
);

  localparam logic [1:0] TRAFFIC = 2'd2;
  localparam logic [2:0] SEND_DATA = 3'd0, SEND_FC_WORD = 3'd1, SEND_FC_TOKEN = 3'd2, SEND_TLP_TOKEN = 3'd3;

  longint words, data, flow, tokens, idle, idle_first;
  logic   seen_tlp;

  initial begin
    words = 0; data = 0; flow = 0; tokens = 0; idle = 0; idle_first = 0; seen_tlp = 0;
  end

  // Idle words before the first TLP token are left out, so the count covers the run.
  always @(posedge slow_clock)
    if (!link_reset && byte_index == 2'd3 && send_state == TRAFFIC) begin
      if (choice == SEND_TLP_TOKEN) seen_tlp = 1;
      if (seen_tlp) begin
        words++;
        case (choice)
          SEND_DATA:                   data++;
          SEND_FC_WORD, SEND_FC_TOKEN: flow++;
          SEND_TLP_TOKEN:              tokens++;
          default:                     idle++;
        endcase
      end
    end

  final
    if (tokens > 0)
      $display("probe %m: %0d words after the first TLP, %0d TLP tokens, %0d TLP words, %0d flow-control words, %0d idle words (%0.1f%% busy)",
               words, tokens, data, flow, idle, 100.0 * real'(words - idle) / real'(words));

endmodule

bind port_engine port_read_probe read_probe (
  .clock, .reset, .commands_active,
  .walker_state           (walker.state),
  .buffer_state_0         (walker.buffer_state[0]),
  .buffer_state_1         (walker.buffer_state[1]),
  .consume_select         (walker.consume_select),
  .halted                 (walker.halted),
  .peeking                (walker.peeking),
  .walk_valid, .extent_valid, .extent_ready, .fetch_valid, .fetch_ready, .fetch_buffer,
  .descriptor_type        (walker.descriptor_type),
  .descriptor_length      (walker.descriptor_length),
  .descriptor_done_valid, .descriptor_done_buffer,
  .extent_held            (issuer.extent_held),
  .load_cursor            (issuer.load_cursor),
  .sized_valid            (issuer.sized_valid),
  .sized_load             (issuer.sized_load),
  .request_valid          (issuer.request_valid),
  .request_descriptor     (issuer.request_descriptor),
  .request_unit_start     (issuer.request_unit_start),
  .request_credit         (issuer.request_credit),
  .credit_free,
  .pick                   (issuer.pick),
  .mrd_count              (issuer.mrd_count),
  .slot_available,
  .link_up                (issuer.link_up),
  .rx_link_up,
  .retrain_pending        (issuer.retrain_pending),
  .grant                  (issuer.grant),
  .mrd_valid, .mrd_ready, .status_valid, .tx_valid, .tx_ready
);

bind host_link_tx link_tx_probe tx_probe (
  .slow_clock, .link_reset, .byte_index, .send_state, .choice, .descriptor_count
);
