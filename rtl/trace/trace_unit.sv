// Trace subsystem

module trace_unit
  import engine_pkg::*;
#(
  parameter int SOURCES         = 3,
  parameter int POWER_UP_CLOCKS = 20000,
  parameter int RING_RECORDS    = 4194304
) (
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  trace_event_t [SOURCES-1:0] trace_events,
  input  logic                       trace_enable,
  input  logic                       trace_clear,
  output logic [21:0]                trace_write_pointer,
  output logic [31:0]                trace_wraps,
  output logic [31:0]                trace_records,
  output logic [31:0]                trace_dropped,
  output logic                       sdram_initialised,
  output logic [15:0]                sdram_refreshes,

  input  logic                       sdram_clk,
  input  logic                       sdram_reset,
  output logic                       sdram_clock,
  output logic                       sdram_cs_n,
  output logic                       sdram_ras_n,
  output logic                       sdram_cas_n,
  output logic                       sdram_we_n,
  output logic [1:0]                 sdram_ba,
  output logic [12:0]                sdram_address,
  inout  wire  [31:0]                sdram_dq,
  output logic [3:0]                 sdram_dqm,

  input  logic                       usb_clk,
  input  logic                       usb_reset,
  input  logic                       readout_request_valid,
  output logic                       readout_request_ready,
  input  logic [21:0]                readout_first,
  input  logic [15:0]                readout_count,
  output logic                       readout_valid,
  input  logic                       readout_ready,
  output logic [31:0]                readout_data,
  output logic                       readout_sdram_ready
);

  // See each domain's reset from the others. A crossing side is held in
  // reset while its other side is, so that neither side keeps a pointer
  // or a request that the other has forgotten.
  logic sdram_down_core;
  logic usb_down_sdram;
  logic sdram_down_usb;

  reset_sync sdram_in_core (.clock (core_clk),  .reset_in (sdram_reset), .reset_out (sdram_down_core));
  reset_sync usb_in_sdram  (.clock (sdram_clk), .reset_in (usb_reset),   .reset_out (usb_down_sdram));
  reset_sync sdram_in_usb  (.clock (usb_clk),   .reset_in (sdram_reset), .reset_out (sdram_down_usb));

  // Logic that reacts to another domain's reset takes it through two more
  // flops, because the reset synchronizers assert asynchronously and are
  // meant for reset inputs only. The levels say that the other side is up,
  // so that they read as down while they leave their own reset.
  logic sdram_up_seen;
  logic usb_up_seen;

  sync_level sdram_up_level (.clock (core_clk),  .reset (core_reset),  .data_in (!sdram_down_core), .data_out (sdram_up_seen));
  sync_level usb_up_level   (.clock (sdram_clk), .reset (sdram_reset), .data_in (!usb_down_sdram),  .data_out (usb_up_seen));

  logic record_write_reset;
  logic readout_write_reset;
  logic readout_read_reset;

  assign record_write_reset  = core_reset || sdram_down_core;
  assign readout_write_reset = sdram_reset || usb_down_sdram;
  assign readout_read_reset  = usb_reset || sdram_down_usb;

  // capture
  logic         capture_valid;
  logic         capture_ready;
  logic [129:0] capture_data;

  trace_capture #(
    .SOURCES (SOURCES)
  ) capture (
    .clock         (core_clk),
    .reset         (core_reset),
    .trace_events  (trace_events),
    .trace_enable  (trace_enable),
    .trace_clear   (trace_clear),
    .sink_down     (!sdram_up_seen),
    .record_valid  (capture_valid),
    .record_ready  (capture_ready),
    .record_data   (capture_data),
    .trace_dropped (trace_dropped)
  );

  // records to the SDRAM domain
  logic         record_valid;
  logic         record_ready;
  logic [129:0] record_data;

  // Give each side only its own domain reset. The FIFO brings in the other
  // side's reset itself, and its ready and output registers must not be
  // cleared by it, so that the capture and the ring see whole records.
  async_fifo #(
    .WIDTH           (130),
    .ADDRESS_BITS    (4),
    .BLOCK_RAM       (1'b0),
    .READY_REGISTER  (1'b1),
    .OUTPUT_REGISTER (1'b1)
  ) record_fifo (
    .write_clock (core_clk),
    .write_reset (core_reset),
    .write_valid (capture_valid),
    .write_ready (capture_ready),
    .write_data  (capture_data),
    .read_clock  (sdram_clk),
    .read_reset  (sdram_reset),
    .read_valid  (record_valid),
    .read_ready  (record_ready),
    .read_data   (record_data)
  );

  // readout request from the USB domain
  logic        request_busy;
  logic        request_start;
  logic [37:0] request_data;
  logic        request_ready_usb;
  logic        ready_seen;
  logic [17:0] words_left;

  assign readout_request_ready = request_ready_usb;

  sync_handshake #(
    .WIDTH (38)
  ) request_sync (
    .source_clock      (usb_clk),
    .source_reset      (readout_read_reset),
    .source_load       (readout_request_valid && request_ready_usb),
    .source_data       ({readout_first, readout_count}),
    .source_busy       (request_busy),
    .destination_clock (sdram_clk),
    .destination_reset (sdram_reset),
    .destination_valid (request_start),
    .destination_data  (request_data)
  );

  // ring and controller
  logic         initialised;
  logic [15:0]  refreshes;
  logic [21:0]  write_pointer;
  logic [31:0]  wraps;
  logic [31:0]  records;
  logic         word_valid;
  logic         word_ready;
  logic [31:0]  word_data;
  logic         access_valid;
  logic         access_ready;
  logic         access_write;
  logic [20:0]  access_burst;
  logic [255:0] access_data;
  logic [7:0]   access_word_enable;
  logic         read_valid;
  logic [31:0]  read_data;
  logic [3:0]   io_command;
  logic [1:0]   io_bank;
  logic [12:0]  io_address;
  logic [3:0]   io_mask;
  logic [31:0]  io_write_data;
  logic         io_write_drive;
  logic [31:0]  io_read_data;

  trace_ring #(
    .RING_RECORDS (RING_RECORDS)
  ) ring (
    .clock              (sdram_clk),
    .reset              (sdram_reset),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .write_pointer      (write_pointer),
    .wraps              (wraps),
    .records            (records),
    .readout_abort      (!usb_up_seen),
    .readout_start      (request_start),
    .readout_first      (request_data[37:16]),
    .readout_count      (request_data[15:0]),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .access_valid       (access_valid),
    .access_ready       (access_ready),
    .access_write       (access_write),
    .access_burst       (access_burst),
    .access_data        (access_data),
    .access_word_enable (access_word_enable),
    .read_valid         (read_valid),
    .read_data          (read_data)
  );

  sdram_controller #(
    .POWER_UP_CLOCKS (POWER_UP_CLOCKS)
  ) controller (
    .clock              (sdram_clk),
    .reset              (sdram_reset),
    .initialised        (initialised),
    .refreshes          (refreshes),
    .access_valid       (access_valid),
    .access_ready       (access_ready),
    .access_write       (access_write),
    .access_burst       (access_burst),
    .access_data        (access_data),
    .access_word_enable (access_word_enable),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .io_command         (io_command),
    .io_bank            (io_bank),
    .io_address         (io_address),
    .io_mask            (io_mask),
    .io_write_data      (io_write_data),
    .io_write_drive     (io_write_drive),
    .io_read_data       (io_read_data)
  );

  sdram_io pins (
    .clock         (sdram_clk),
    .reset         (sdram_reset),
    .command       (io_command),
    .bank          (io_bank),
    .address       (io_address),
    .mask          (io_mask),
    .write_data    (io_write_data),
    .write_drive   (io_write_drive),
    .read_data     (io_read_data),
    .sdram_clock   (sdram_clock),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_address (sdram_address),
    .sdram_dq      (sdram_dq),
    .sdram_dqm     (sdram_dqm)
  );

  // readout words to the USB domain
  async_fifo #(
    .WIDTH        (32),
    .ADDRESS_BITS (9),
    .BLOCK_RAM    (1'b1)
  ) readout_fifo (
    .write_clock (sdram_clk),
    .write_reset (readout_write_reset),
    .write_valid (word_valid),
    .write_ready (word_ready),
    .write_data  (word_data),
    .read_clock  (usb_clk),
    .read_reset  (readout_read_reset),
    .read_valid  (readout_valid),
    .read_ready  (readout_ready),
    .read_data   (readout_data)
  );

  // Take a new request only when every word of the last one has gone, so
  // that the reader is idle when the request arrives.
  sync_level initialised_in_usb (
    .clock    (usb_clk),
    .reset    (readout_read_reset),
    .data_in  (initialised),
    .data_out (ready_seen)
  );

  assign readout_sdram_ready = ready_seen && !sdram_down_usb;
  assign request_ready_usb   = readout_sdram_ready && !request_busy && words_left == 0;

  always_ff @(posedge usb_clk or posedge readout_read_reset) begin
    if (readout_read_reset)
      words_left <= '0;
    else if (readout_request_valid && request_ready_usb)
      words_left <= {readout_count, 2'b00};
    else if (readout_valid && readout_ready)
      words_left <= words_left - 1'b1;
  end

  // ring registers to the core domain
  logic         status_valid;
  logic [102:0] status_data;

  sync_handshake #(
    .WIDTH (103)
  ) status_sync (
    .source_clock      (sdram_clk),
    .source_reset      (sdram_reset),
    .source_load       (1'b1),
    .source_data       ({write_pointer, wraps, records, initialised, refreshes}),
    .source_busy       (),
    .destination_clock (core_clk),
    .destination_reset (record_write_reset),
    .destination_valid (status_valid),
    .destination_data  (status_data)
  );

  always_ff @(posedge core_clk or posedge record_write_reset) begin
    if (record_write_reset) begin
      trace_write_pointer <= '0;
      trace_wraps         <= '0;
      trace_records       <= '0;
      sdram_initialised   <= 1'b0;
      sdram_refreshes     <= '0;
    end else if (status_valid) begin
      {trace_write_pointer, trace_wraps, trace_records, sdram_initialised, sdram_refreshes} <= status_data;
    end
  end

endmodule
