// USB FIFO bridge chip model, synchronous 245 FIFO mode
`timescale 1ps / 1ps

module usb_chip_model #(
  // FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC data
  // sheet, Table 4.1, FT245 Synchronous FIFO Interface Signal Timings
  parameter int CLOCK_PERIOD_PS     = 16667,  // t1
  parameter int CLOCK_HIGH_MIN_PS   = 7500,   // t2 minimum
  parameter int CLOCK_HIGH_MAX_PS   = 9170,   // t2 maximum
  parameter int OUTPUT_VALID_MAX_PS = 9000,   // t4, t5, t11, CLKOUT to RXF#, data and TXE#
  parameter int INPUT_SETUP_PS      = 7500,   // t7, t9, t12, t14, OE#, RD#, data and WR# setup
  parameter int INPUT_HOLD_PS       = 0,      // t8, t10, t13, t15
  // Board and test settings
  parameter int CLOCK_OFFSET_PS     = 3000,
  parameter int CLOCK_PPM           = 0,
  parameter int CLOCK_JITTER_PS     = 0,
  parameter int OUTPUT_DELAY_PS     = 4000,
  parameter int RECEIVE_BUFFER_BYTES = 1024,
  parameter int SEND_BUFFER_BYTES   = 1024,
  parameter int HOST_BYTE_PS        = 25000,
  parameter int SEED                = 1,
  // Edges that a bridge with registered flag inputs and strobe outputs
  // needs to react to RXF# or TXE# rising. A strobe low at a later edge with
  // the flag still high breaks the rule. A bridge that decides WR# from
  // TXE# of the edge before needs one edge for TXE#.
  parameter int FLAG_REACTION_EDGES = 2,
  parameter int WRITE_REACTION_EDGES = FLAG_REACTION_EDGES
) (
  output logic       usb_clock,
  inout  wire  [7:0] usb_data,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  // Output enable of the engine's data drivers where the testbench can see
  // it, else tie low. Two-state simulators cannot show contention otherwise.
  input  logic       engine_drive
);

  // One request and its response
  class usb_response;
    int           id;
    int           kind;
    int           count;
    int           position;
    bit           done;
    bit           aborted;
    logic [15:0]  address;
    logic [7:0]   status;
    logic [31:0]  data;
    logic [127:0] records[$];
    logic [127:0] record;
  endclass

  // Settings of the model API
  int      output_delay_ps = OUTPUT_DELAY_PS;
  int      receive_buffer_bytes = RECEIVE_BUFFER_BYTES;
  int      send_buffer_bytes = SEND_BUFFER_BYTES;
  int      host_byte_ps = HOST_BYTE_PS;
  longint  response_timeout_ps = 200_000_000;

  // Counts
  longint  clocks = 0;
  longint  bytes_to_engine = 0;
  longint  bytes_from_engine = 0;
  longint  bytes_to_host = 0;
  longint  write_stalls = 0;
  int      requests = 0;
  int      responses = 0;
  int      pauses = 0;

  // Rule reports
`define CHIP_RULES_NAME "usb"
`define CHIP_RULES_CLOCK clocks
`include "chip_rules.svh"

  // Buffers: host to chip (pending, with the time each byte may leave the
  // host), chip to engine, engine to chip, and the expected responses
  logic [7:0]  host_pending[$];
  longint      host_pending_time[$];
  logic [7:0]  to_engine[$];
  logic [7:0]  to_host[$];
  usb_response expected[$];
  bit          paused = 1'b0;
  longint      pause_until = 0;
  int          next_id = 0;

  // Pins as sampled at the previous edge
  logic previous_oe_n = 1'b1;
  int   rxf_high_edges = 0;
  int   txe_high_edges = 0;
  logic previous_engine_drive = 1'b0;
  bit   started = 1'b0;

  // Data bus driver. The bus is taken off at the edge that sees OE# high and
  // driven one output delay after the edge that sees it low.
  logic       oe_seen_low = 1'b0;
  logic       drive_after_delay = 1'b0;
  logic [7:0] chip_value = '0;
  wire        chip_drive = oe_seen_low && drive_after_delay;
  assign usb_data = chip_drive ? chip_value : 8'hzz;

  initial begin
    usb_rxf_n = 1'b1;
    usb_txe_n = 1'b1;
  end

  // The engine's outputs as they were one setup time before the edge
  logic [2:0] setup_sample = 3'b111;
  logic [7:0] setup_data = '0;
  bit         setup_valid = 1'b0;
  logic [2:0] edge_sample = 3'b111;
  logic [7:0] edge_data = '0;
  logic       edge_drive = 1'b0;

  // CLKOUT with a frequency offset and edge jitter
  initial begin : clock_generator
    real period;
    real rise;
    real jitter;
    int  high;
    int unsigned state;
    state = SEED;
    period = CLOCK_PERIOD_PS * (1.0 - CLOCK_PPM * 1.0e-6);
    high = CLOCK_PERIOD_PS / 2;
    if (high < CLOCK_HIGH_MIN_PS || high > CLOCK_HIGH_MAX_PS) $fatal(1, "usb model: clock high time out of range");
    if (OUTPUT_DELAY_PS <= 0 || OUTPUT_DELAY_PS > OUTPUT_VALID_MAX_PS)
      $fatal(1, "usb model: output delay outside 0 to %0d ps", OUTPUT_VALID_MAX_PS);
    // Pins are taken 1 ps before the edge, which is right for a zero hold time only
    if (INPUT_HOLD_PS != 0) $fatal(1, "usb model: only a zero hold time is modelled");
    usb_clock = 1'b0;
    rise = CLOCK_OFFSET_PS;
    for (longint n = 1; ; n++) begin
      jitter = 0.0;
      if (CLOCK_JITTER_PS > 0) begin
        state = state * 1103515245 + 12345;
        jitter = real'(int'(state >> 8) % (2 * CLOCK_JITTER_PS + 1) - CLOCK_JITTER_PS);
      end
      if (longint'(rise + jitter) - longint'(INPUT_SETUP_PS) > longint'($time)) begin
        #(longint'(rise + jitter) - longint'(INPUT_SETUP_PS) - longint'($time));
        setup_sample = {usb_rd_n, usb_wr_n, usb_oe_n};
        setup_data = usb_data;
        setup_valid = 1'b1;
      end else begin
        setup_valid = 1'b0;
      end
      // Take the engine's pins just before the edge, which the zero hold
      // time allows, so no update in the edge's own time step can race.
      #(longint'(rise + jitter) - 1 - longint'($time));
      edge_sample = {usb_rd_n, usb_wr_n, usb_oe_n};
      edge_data = usb_data;
      edge_drive = engine_drive;
      #1;
      usb_clock = 1'b1;
      #(high);
      usb_clock = 1'b0;
      rise = CLOCK_OFFSET_PS + n * period;
    end
  end

  function automatic void check_setup(input string name, input logic early, input logic now);
    if (setup_valid && early !== now)
      violation("input setup", $sformatf("%s changed less than %0d ps before CLKOUT", name, INPUT_SETUP_PS));
  endfunction

  // Sample the engine on every rising edge
  always @(posedge usb_clock) begin
    logic rd_n, wr_n, oe_n, drive;
    logic [7:0] data;
    clocks = clocks + 1;
    {rd_n, wr_n, oe_n} = edge_sample;
    data = edge_data;
    drive = edge_drive;

    // Pin levels and setup
    if ($isunknown({rd_n, wr_n, oe_n}))
      violation("unknown pin", $sformatf("RD# %b WR# %b OE# %b", rd_n, wr_n, oe_n));
    check_setup("RD#", setup_sample[2], rd_n);
    check_setup("WR#", setup_sample[1], wr_n);
    check_setup("OE#", setup_sample[0], oe_n);
    if (wr_n === 1'b0 && setup_valid && setup_data !== data)
      violation("input setup", $sformatf("data changed less than %0d ps before CLKOUT", INPUT_SETUP_PS));

    // Bus ownership and turnaround
    if (rd_n === 1'b0 && (oe_n !== 1'b0 || previous_oe_n !== 1'b0))
      violation("RD# without OE#", "RD# low without OE# low at this and the previous edge");
    if (wr_n === 1'b0 && oe_n === 1'b0)
      violation("bus contention", "WR# low while OE# is low and the chip drives the bus");
    if (drive && (oe_n !== 1'b1 || previous_oe_n !== 1'b1))
      violation("bus turnaround", "engine drives the bus without OE# high at this and the previous edge");
    if (oe_n === 1'b0 && (drive || previous_engine_drive))
      violation("bus turnaround", "OE# low without an idle clock after the engine drove the bus");
    if (chip_drive && drive)
      violation("bus contention", "engine and chip drive the bus together");
    else if (chip_drive && !$isunknown(chip_value) && data !== chip_value)
      violation("bus contention", $sformatf("bus reads %b while the chip drives %b", data, chip_value));

    // Strobes against the flags
    rxf_high_edges = usb_rxf_n ? rxf_high_edges + 1 : 0;
    txe_high_edges = usb_txe_n ? txe_high_edges + 1 : 0;
    if (rd_n === 1'b0 && rxf_high_edges > FLAG_REACTION_EDGES)
      violation("RD# while RXF# high", $sformatf("RD# low with RXF# high for %0d edges", rxf_high_edges));
    if (wr_n === 1'b0 && txe_high_edges > WRITE_REACTION_EDGES)
      violation("WR# while TXE# high", $sformatf("WR# low with TXE# high for %0d edges", txe_high_edges));

    // Byte to the engine
    if (rd_n === 1'b0 && !usb_rxf_n) begin
      if (to_engine.size() == 0) begin
        violation("model", "RXF# low with no byte");
      end else begin
        void'(to_engine.pop_front());
        bytes_to_engine = bytes_to_engine + 1;
      end
    end

    // Byte from the engine
    if (wr_n === 1'b0) begin
      if (!usb_txe_n) begin
        if ($isunknown(data)) violation("unknown data", $sformatf("WR# with data %b", data));
        to_host.push_back(data);
        bytes_from_engine = bytes_from_engine + 1;
      end else begin
        write_stalls = write_stalls + 1;
      end
    end

    previous_oe_n = oe_n;
    previous_engine_drive = drive;

    // Bytes from the host into the chip
    while (host_pending.size() > 0 && to_engine.size() < send_buffer_bytes && host_pending_time[0] <= $time) begin
      to_engine.push_back(host_pending.pop_front());
      void'(host_pending_time.pop_front());
    end

    // Outputs for the next edge
    if (paused && $time >= pause_until) paused = 1'b0;
    usb_rxf_n <= #(output_delay_ps) (to_engine.size() == 0);
    usb_txe_n <= #(output_delay_ps) (paused || to_host.size() >= receive_buffer_bytes);
    oe_seen_low = oe_n === 1'b0;
    drive_after_delay <= #(output_delay_ps) oe_seen_low;
    chip_value <= #(output_delay_ps) (to_engine.size() > 0 ? to_engine[0] : 8'hxx);
  end

  // The host reads the chip's buffer at its own rate
  initial begin : host_reader
    forever begin
      #(host_byte_ps);
      if (!paused && to_host.size() > 0) take_response_byte(to_host.pop_front());
    end
  end

  // Check one response byte against the requests in flight
  function automatic void take_response_byte(input logic [7:0] value);
    usb_response response;
    bytes_to_host = bytes_to_host + 1;
    if (expected.size() == 0) begin
      violation("unexpected byte", $sformatf("0x%02h with no request outstanding", value));
      return;
    end
    response = expected[0];
    if (response.position == 0) begin
      logic [7:0] code;
      code = response.kind == 8'hEE ? 8'hEE : 8'(8'h80 | response.kind);
      if (value !== code)
        violation("unexpected byte", $sformatf("response code 0x%02h, request %0d needs 0x%02h", value, response.id, code));
      if (response.kind == 8'hEE) finish_response();
    end else if (response.position == 1) begin
      response.status = value;
      if (value !== 8'h00 && value !== 8'h01 && value !== 8'h02 && value !== 8'h03)
        violation("unexpected byte", $sformatf("status 0x%02h in response %0d", value, response.id));

      // Only a read of LANE_RESULT or TRAINING_STATUS waits for a receive domain.
      if (value === 8'h03 && !(response.kind == 2 && (response.address[15:2] == 14'(16'h00AC >> 2) ||
                                                      response.address[15:2] == 14'(16'h00B0 >> 2))))
        violation("status 0x03 outside a diagnostic read",
                  $sformatf("response %0d to request 0x%02h of address 0x%04h", response.id, response.kind,
                            response.address));
      if (response.kind == 1 || (response.kind == 3 && (value != 8'h00 || response.count == 0)))
        finish_response();
    end else if (response.kind == 2) begin
      response.data = {response.data[23:0], value};
      if (response.position == 5) begin
        if ((response.status === 8'h01 || response.status === 8'h03) && response.data !== 32'h0)
          violation("read data with an error status",
                    $sformatf("response %0d, status 0x%02h with 0x%08h", response.id, response.status, response.data));
        finish_response();
      end
    end else begin
      int offset;
      offset = (response.position - 2) % 16;
      response.record[8 * offset +: 8] = value;
      if (offset == 15) response.records.push_back(response.record);
      if (response.position == 1 + 16 * response.count) finish_response();
    end
    response.position = response.position + 1;
  endfunction

  function automatic void finish_response();
    usb_response response;
    response = expected.pop_front();
    response.done = 1'b1;
    responses = responses + 1;
    note($sformatf("response %0d done, status 0x%02h", response.id, response.status));
  endfunction

  // Queue a request's bytes, gap_ps apart
  task automatic send_bytes(input logic [7:0] bytes[$], input longint gap_ps);
    longint at;
    at = $time;
    foreach (bytes[i]) begin
      host_pending.push_back(bytes[i]);
      host_pending_time.push_back(at);
      at = at + gap_ps;
    end
  endtask

  // Expect a response and send the request bytes
  task automatic start_request(input int kind, input int count, input logic [7:0] bytes[$], input longint gap_ps,
                               output usb_response response);
    response = new();
    response.id = next_id;
    response.kind = kind;
    response.count = count;
    response.position = 0;
    response.done = 1'b0;
    response.aborted = 1'b0;
    response.status = 8'hFF;
    response.data = '0;
    response.address = kind == 1 || kind == 2 ? {bytes[1], bytes[2]} : 16'h0;
    next_id = next_id + 1;
    requests = requests + 1;
    expected.push_back(response);
    send_bytes(bytes, gap_ps);
  endtask

  // Wait for a response, bounded
  task automatic wait_response(input usb_response response, input longint limit_ps);
    longint deadline;
    deadline = $time + limit_ps;
    while (!response.done && $time < deadline) #(CLOCK_PERIOD_PS);
    if (!response.done) begin
      violation("no response", $sformatf("request %0d (kind %0d) unanswered after %0d ns", response.id, response.kind,
                                         limit_ps / 1000));
      response.aborted = 1'b1;
    end
  endtask

  // Register write
  task automatic register_write(input logic [15:0] address, input logic [31:0] data, output logic [7:0] status);
    usb_response response;
    start_request(1, 0, '{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]}, 0,
                  response);
    wait_response(response, response_timeout_ps);
    status = response.status;
  endtask

  // Register read
  task automatic register_read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    usb_response response;
    start_request(2, 0, '{8'h02, address[15:8], address[7:0]}, 0, response);
    wait_response(response, response_timeout_ps);
    data = response.data;
    status = response.status;
  endtask

  // Register requests queued without waiting, each known by its number
  usb_response queued_requests[int];

  task automatic start_register_write(input logic [15:0] address, input logic [31:0] data, output int id);
    usb_response response;
    start_request(1, 0, '{8'h01, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]}, 0,
                  response);
    id = response.id;
    queued_requests[id] = response;
  endtask

  task automatic start_register_read(input logic [15:0] address, output int id);
    usb_response response;
    start_request(2, 0, '{8'h02, address[15:8], address[7:0]}, 0, response);
    id = response.id;
    queued_requests[id] = response;
  endtask

  function automatic bit request_done(input int id);
    return queued_requests.exists(id) && queued_requests[id].done;
  endfunction

  task automatic finish_request(input int id, output logic [31:0] data, output logic [7:0] status);
    wait_response(queued_requests[id], response_timeout_ps);
    data = queued_requests[id].data;
    status = queued_requests[id].status;
    queued_requests.delete(id);
  endtask

  // Trace readout of count records from first
  task automatic trace_readout(input logic [23:0] first, input int count, output logic [127:0] records[],
                               output logic [7:0] status);
    usb_response response;
    start_request(3, count, '{8'h03, first[23:16], first[15:8], first[7:0], 8'(count >> 8), 8'(count)}, 0,
                  response);
    wait_response(response, response_timeout_ps + longint'(count) * 16 * (host_byte_ps + CLOCK_PERIOD_PS) * 4);
    records = new[response.records.size()];
    foreach (response.records[i]) records[i] = response.records[i];
    status = response.status;
  endtask

  // A byte that is no request, answered by 0xEE
  task automatic unknown_request(input logic [7:0] code, output bit answered);
    usb_response response;
    start_request(8'hEE, 0, '{code}, 0, response);
    wait_response(response, response_timeout_ps);
    answered = response.done;
  endtask

  // Stop reading for a time, so TXE# stays high
  task automatic pause_reading(input longint duration_ps);
    paused = 1'b1;
    pause_until = $time + duration_ps;
    pauses = pauses + 1;
  endtask

  // Drop every buffered byte and expected response, as a host purge after a
  // reset of the engine's USB domain
  task automatic purge();
    host_pending.delete();
    host_pending_time.delete();
    to_engine.delete();
    to_host.delete();
    foreach (expected[i]) begin
      expected[i].aborted = 1'b1;
      expected[i].done = 1'b1;
    end
    expected.delete();
  endtask

  // Forget every violation and count, and empty every buffer
  task automatic restart();
    purge();
    forget_rules();
    bytes_to_engine = 0;
    bytes_from_engine = 0;
    bytes_to_host = 0;
    write_stalls = 0;
    requests = 0;
    responses = 0;
    pauses = 0;
    paused = 1'b0;
  endtask

  function automatic bit idle();
    return expected.size() == 0 && host_pending.size() == 0 && to_engine.size() == 0 && to_host.size() == 0;
  endfunction

  function automatic string summary();
    return $sformatf("%0d requests, %0d responses, %0d bytes to the engine, %0d from it, %0d write stalls, %0d violations",
                     requests, responses, bytes_to_engine, bytes_from_engine, write_stalls, errors);
  endfunction

endmodule
