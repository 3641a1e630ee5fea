// USB bridge with its I/O registers, for out-of-context timing

module usb_bridge_ooc (
  input  logic        usb_clk,
  input  logic        usb_reset,
  input  logic        power_reset,
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        drive,
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data,
  output logic        readout_request_valid,
  input  logic        readout_request_ready,
  output logic [21:0] readout_first,
  output logic [15:0] readout_count,
  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [31:0] readout_data,
  input  logic        readout_sdram_ready,
  output logic [7:0]  soft_reset,
  input  logic [7:0]  domain_in_reset
);

  logic [7:0] data_sample;
  logic       rxf_sample;
  logic       txe_sample;
  logic       txe_level;
  logic       read_strobe_next;
  logic       write_strobe_next;
  logic       output_enable_next;
  logic [7:0] data_next;

  assign txe_level = usb_txe_n;

  usb_bridge bridge (.*);

  // Stand in for the I/O cell registers of usb_io. Here they are fabric
  // flops, so the flag-to-strobe paths through the bridge are timed.
  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset) begin
      data_sample  <= '0;
      rxf_sample   <= 1'b1;
      txe_sample   <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_wr_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      usb_data_out <= '0;
    end else begin
      data_sample  <= usb_data_in;
      rxf_sample   <= usb_rxf_n;
      txe_sample   <= usb_txe_n;
      usb_rd_n     <= !read_strobe_next;
      usb_wr_n     <= !write_strobe_next;
      usb_oe_n     <= !output_enable_next;
      usb_data_out <= data_next;
    end
  end

endmodule
