// Ring and SDRAM controller together, for out-of-context timing

module sdram_side_ooc (
  input  logic         clock,
  input  logic         reset,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [129:0] record_data,
  output logic [21:0]  write_pointer,
  output logic [31:0]  wraps,
  output logic [31:0]  records,
  input  logic         readout_abort,
  input  logic         readout_start,
  input  logic [21:0]  readout_first,
  input  logic [15:0]  readout_count,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [31:0]  word_data,
  output logic         initialised,
  output logic [15:0]  refreshes,
  output logic [3:0]   io_command,
  output logic [1:0]   io_bank,
  output logic [12:0]  io_address,
  output logic [3:0]   io_mask,
  output logic [31:0]  io_write_data,
  output logic         io_write_drive,
  input  logic [31:0]  io_read_data
);

  // burst requests between the two
  logic         access_valid;
  logic         access_ready;
  logic         access_write;
  logic [20:0]  access_burst;
  logic [255:0] access_data;
  logic [7:0]   access_word_enable;
  logic         read_valid;
  logic [31:0]  read_data;

  trace_ring ring (.*);

  sdram_controller controller (.*);

endmodule
