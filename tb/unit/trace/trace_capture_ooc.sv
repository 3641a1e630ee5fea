// Trace capture with seventeen sources, as at the top level, for out-of-context timing

module trace_capture_ooc
  import engine_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,
  input  trace_event_t [16:0]   trace_events,
  input  logic                  trace_enable,
  input  logic                  trace_clear,
  input  logic                  sink_down,
  output logic                  record_valid,
  input  logic                  record_ready,
  output logic [129:0]          record_data,
  output logic [31:0]           trace_dropped
);

  // ten port sources and seven back-end sources
  trace_capture #(
    .SOURCES (17)
  ) capture (.*);

endmodule
