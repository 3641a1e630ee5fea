// Trace event capture

module trace_capture
  import engine_pkg::*;
#(
  parameter int SOURCES = 3
) (
  input  logic                       clock,
  input  logic                       reset,
  input  trace_event_t [SOURCES-1:0] trace_events,
  input  logic                       trace_enable,
  input  logic                       trace_clear,
  input  logic                       sink_down,

  // record stream to the ring
  output logic                       record_valid,
  input  logic                       record_ready,
  output logic [129:0]               record_data,

  output logic [31:0]                trace_dropped
);

  localparam int QUEUE_DEPTH   = 16;
  localparam int RECORD_CLOCKS = 5;
  localparam int EVENT_BITS    = $bits(trace_event_t) - 1;
  localparam int COUNT_BITS    = $clog2(SOURCES + 1);
  localparam int SOURCE_BITS   = SOURCES > 1 ? $clog2(SOURCES) : 1;
  localparam int DROP_BITS     = $clog2(SOURCES + QUEUE_DEPTH + 1);

  // timestamp
  logic [31:0] timestamp;

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      timestamp <= '0;
    else
      timestamp <= timestamp + 1'b1;
  end

  // Flush the queue when the trace is disabled or cleared, and while the
  // ring side is in reset. Only the last case counts the flushed events.
  logic enable_seen;
  logic sink_seen;
  logic flush;
  logic flush_counted;

  assign flush         = trace_clear || !trace_enable || sink_down;
  assign flush_counted = trace_enable && !trace_clear && sink_down;

  // queue occupancy, head register included
  logic [4:0] occupancy;
  logic [4:0] free_entries;
  logic       head_full;
  logic       head_emit;

  assign free_entries = 5'(QUEUE_DEPTH) - occupancy;

  // Register the events, so that their ranking starts from flops, and keep
  // the clock that each one arrived in for its timestamp.
  logic [SOURCES-1:0]         incoming_valid;
  logic [SOURCES-1:0]         events_in_valid;
  trace_event_t [SOURCES-1:0] events_in;
  logic [31:0]                events_time;

  for (genvar source = 0; source < SOURCES; source++) begin : incoming
    assign incoming_valid[source] = trace_events[source].valid;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      events_in_valid <= '0;
    else
      events_in_valid <= incoming_valid;
  end

  always_ff @(posedge clock) begin
    events_in   <= trace_events;
    events_time <= timestamp;
  end

  // Rank the events of this clock in source order. The sources are counted
  // in groups of four and the group counts added in a short chain, because
  // one running sum over every source was the longest path of the core.
  localparam int GROUP  = 4;
  localparam int GROUPS = (SOURCES + GROUP - 1) / GROUP;

  logic [SOURCES-1:0]    event_valid;
  logic [SOURCES-1:0]    event_accept;
  logic [COUNT_BITS-1:0] event_count;
  logic [COUNT_BITS-1:0] accept_count;
  logic [GROUPS-1:0][2:0]            group_count;
  logic [GROUPS:0][COUNT_BITS-1:0]   group_base;
  logic [SOURCES-1:0][COUNT_BITS-1:0] rank;

  always_comb begin
    for (int source = 0; source < SOURCES; source++)
      event_valid[source] = events_in_valid[source] && trace_enable && !trace_clear;

    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = '0;
      for (int member = 0; member < GROUP; member++)
        if (group * GROUP + member < SOURCES)
          group_count[group] = group_count[group] + 3'(event_valid[group * GROUP + member]);
    end

    group_base[0] = '0;
    for (int group = 0; group < GROUPS; group++)
      group_base[group + 1] = group_base[group] + COUNT_BITS'(group_count[group]);

    for (int source = 0; source < SOURCES; source++) begin
      rank[source] = group_base[source / GROUP];
      for (int member = source - source % GROUP; member < source; member++)
        rank[source] = rank[source] + COUNT_BITS'(event_valid[member]);
      event_accept[source] = event_valid[source] && !sink_down && (5'(rank[source]) < free_entries);
    end

    // the accepted events are the first ones up to the free entries
    event_count  = group_base[GROUPS];
    if (sink_down)
      accept_count = '0;
    else if (5'(event_count) < free_entries)
      accept_count = event_count;
    else
      accept_count = COUNT_BITS'(free_entries);
  end

  // per-source event stores
  logic [3:0]            write_pointer [SOURCES];
  logic [3:0]            read_pointer  [SOURCES];
  logic [EVENT_BITS-1:0] stored_event  [SOURCES];

  for (genvar source = 0; source < SOURCES; source++) begin : store
    ram_distributed #(
      .WIDTH (EVENT_BITS),
      .DEPTH (QUEUE_DEPTH)
    ) events (
      .clock         (clock),
      .write_enable  (event_accept[source]),
      .write_address (write_pointer[source]),
      .write_data    (events_in[source][EVENT_BITS-1:0]),
      .read_address  (read_pointer[source]),
      .read_data     (stored_event[source])
    );
  end

  // Keep one group per clock with events, holding their sources and the
  // timestamp, so the queue drains in arrival order and source order.
  logic [3:0]         group_write;
  logic [3:0]         group_read;
  logic [4:0]         groups;
  logic [SOURCES-1:0] group_sources;
  logic [31:0]        group_time;
  logic [SOURCES-1:0] served;
  logic [SOURCES-1:0] remaining;
  logic [SOURCES-1:0] next_source;
  logic [SOURCE_BITS-1:0] next_index;
  logic               group_push;
  logic               group_pop;
  logic               head_load;

  // The lowest valid event has rank zero, so a group is pushed exactly when
  // an event is valid and an entry is free. This keeps the ranking chain off
  // the group counters.
  assign group_push = |event_valid && !sink_down && free_entries != 5'd0;

  ram_distributed #(
    .WIDTH (SOURCES + 32),
    .DEPTH (QUEUE_DEPTH)
  ) group_store (
    .clock         (clock),
    .write_enable  (group_push),
    .write_address (group_write),
    .write_data    ({event_accept, events_time}),
    .read_address  (group_read),
    .read_data     ({group_sources, group_time})
  );

  // pick the lowest source left in the head group
  always_comb begin
    remaining   = group_sources & ~served;
    next_source = remaining & (~remaining + 1'b1);
    next_index  = '0;
    for (int source = 0; source < SOURCES; source++)
      if (next_source[source])
        next_index = SOURCE_BITS'(source);
  end

  assign head_load = !flush && groups != 0 && (!head_full || head_emit);
  assign group_pop = head_load && (remaining == next_source);

  // head register
  logic [EVENT_BITS-1:0] head_event;
  logic [31:0]           head_time;

  always_ff @(posedge clock) begin
    if (head_load) begin
      head_event <= stored_event[next_index];
      head_time  <= group_time;
    end
  end

  // queue pointers and counts
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      for (int source = 0; source < SOURCES; source++) begin
        write_pointer[source] <= '0;
        read_pointer[source]  <= '0;
      end
      group_write <= '0;
      group_read  <= '0;
      groups      <= '0;
      served      <= '0;
      occupancy   <= '0;
      head_full   <= 1'b0;
    end else if (flush) begin
      for (int source = 0; source < SOURCES; source++) begin
        write_pointer[source] <= '0;
        read_pointer[source]  <= '0;
      end
      group_write <= '0;
      group_read  <= '0;
      groups      <= '0;
      served      <= '0;
      occupancy   <= '0;
      head_full   <= 1'b0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (event_accept[source])
          write_pointer[source] <= write_pointer[source] + 1'b1;
        if (head_load && next_source[source])
          read_pointer[source] <= read_pointer[source] + 1'b1;
      end
      if (group_push)
        group_write <= group_write + 1'b1;
      if (group_pop) begin
        group_read <= group_read + 1'b1;
        served     <= '0;
      end else if (head_load) begin
        served <= served | next_source;
      end
      groups    <= groups + 5'(group_push) - 5'(group_pop);
      occupancy <= occupancy + 5'(accept_count) - 5'(head_emit);
      if (head_load)
        head_full <= 1'b1;
      else if (head_emit)
        head_full <= 1'b0;
    end
  end

  // Count the drops of each clock first and add them to the totals a clock
  // later, to keep the 32-bit adders off the admission path. A marker takes
  // the drops still in that register with it.
  logic [DROP_BITS-1:0] dropped_now;
  logic [DROP_BITS-1:0] dropped_last;
  logic [31:0] dropped_total;
  logic [31:0] dropped_since_marker;
  logic [31:0] marker_total;
  logic [31:0] marker_since;
  logic        marker_emit;

  assign dropped_now  = DROP_BITS'(event_count) - DROP_BITS'(accept_count)
                      + (flush_counted ? DROP_BITS'(occupancy) : DROP_BITS'(0));
  assign marker_total = dropped_total + 32'(dropped_last);
  assign marker_since = dropped_since_marker + 32'(dropped_last);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      dropped_last         <= '0;
      dropped_total        <= '0;
      dropped_since_marker <= '0;
    end else if (trace_clear) begin
      dropped_last         <= '0;
      dropped_total        <= '0;
      dropped_since_marker <= '0;
    end else begin
      dropped_last         <= dropped_now;
      dropped_total        <= marker_total;
      dropped_since_marker <= marker_emit ? 32'd0 : marker_since;
    end
  end

  assign trace_dropped = dropped_total;

  // Request a start record at reset, on enable, after a clear and when the
  // ring side leaves reset. A clear crosses with the records, so it always
  // lands ahead of the start record that follows it.
  logic start_pending;
  logic start_request;
  logic clear_pending;
  logic start_emit;
  logic clear_emit;

  assign start_request = trace_clear || (trace_enable && !enable_seen) || (sink_seen && !sink_down);

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      enable_seen   <= 1'b0;
      sink_seen     <= 1'b0;
      start_pending <= 1'b1;
      clear_pending <= 1'b0;
    end else begin
      enable_seen <= trace_enable;
      sink_seen   <= sink_down;
      if (start_request)
        start_pending <= 1'b1;
      else if (start_emit)
        start_pending <= 1'b0;
      if (trace_clear && !sink_down)
        clear_pending <= 1'b1;
      else if (clear_emit || sink_down)
        clear_pending <= 1'b0;
    end
  end

  // Space the records five clocks apart, and hold them in a clock that asks
  // for a start record so that it is written once. After a marker the head
  // event goes first, so that a queue kept full by drops still drains.
  logic [2:0] spacing;
  logic       active;
  logic       slot_open;
  logic       marker_last;
  logic       start_select;
  logic       clear_select;
  logic       marker_select;
  logic       head_select;

  assign slot_open = active && spacing == 0 && !sink_down && !start_request;

  always_comb begin
    start_select  = 1'b0;
    clear_select  = 1'b0;
    marker_select = 1'b0;
    head_select   = 1'b0;
    if (slot_open) begin
      if (clear_pending) begin
        clear_select = 1'b1;
        start_select = trace_enable;
      end else if (trace_enable) begin
        if (start_pending)
          start_select = 1'b1;
        else if ((dropped_since_marker != 0 || dropped_last != 0) && !(marker_last && head_full))
          marker_select = 1'b1;
        else if (head_full)
          head_select = 1'b1;
      end
    end
  end

  assign record_valid = start_select || clear_select || marker_select || head_select;
  assign start_emit   = start_select && record_ready;
  assign clear_emit   = clear_select && record_ready;
  assign marker_emit  = marker_select && record_ready;
  assign head_emit    = head_select && record_ready;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      active      <= 1'b0;
      spacing     <= '0;
      marker_last <= 1'b0;
    end else begin
      active <= 1'b1;
      if (record_valid && record_ready)
        spacing <= 3'(RECORD_CLOCKS - 1);
      else if (spacing != 0)
        spacing <= spacing - 1'b1;
      if (marker_emit)
        marker_last <= 1'b1;
      else if (head_emit || trace_clear)
        marker_last <= 1'b0;
    end
  end

  // build the record word, clear and store flags above the record
  trace_event_t head;
  logic [127:0] record;

  assign head = trace_event_t'({1'b1, head_event});

  always_comb begin
    if (start_select)
      record = {32'd0, 32'd0, TRACE_STARTED, 24'd0, timestamp};
    else if (marker_select)
      record = {marker_total, marker_since, TRACE_DROP_MARKER, 24'd0, timestamp};
    else
      record = {head.field1, head.field0, head.code, 2'b00, head.port, head.command, head.cid, head_time};
  end

  assign record_data = {clear_select, start_select || marker_select || head_select, record};

`ifndef SYNTHESIS
  // check the group push against the accepted events
  always @(posedge clock)
    if (!reset && group_push != (|event_accept))
      $error("trace_capture %m: group_push %b with accepted events %b", group_push, event_accept);
`endif

endmodule
