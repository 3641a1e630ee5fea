// Record FIFO, for out-of-context timing

module record_fifo_ooc (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [129:0] record_data,
  input  logic         sdram_clk,
  input  logic         sdram_reset,
  output logic         ring_valid,
  input  logic         ring_ready,
  output logic [129:0] ring_data
);

  async_fifo #(
    .WIDTH           (130),
    .ADDRESS_BITS    (4),
    .BLOCK_RAM       (1'b0),
    .READY_REGISTER  (1'b1),
    .OUTPUT_REGISTER (1'b1)
  ) record_fifo (
    .write_clock (core_clk),
    .write_reset (core_reset),
    .write_valid (record_valid),
    .write_ready (record_ready),
    .write_data  (record_data),
    .read_clock  (sdram_clk),
    .read_reset  (sdram_reset),
    .read_valid  (ring_valid),
    .read_ready  (ring_ready),
    .read_data   (ring_data)
  );

endmodule
