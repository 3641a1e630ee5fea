// USB FIFO pins

module usb_io (
  input  logic       clock,
  input  logic       reset,

  // pads, the data bus read and driven apart
  input  logic [7:0] usb_data_in,
  output logic [7:0] usb_data_out,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,

  // bridge side
  output logic [7:0] data_sample,
  output logic       rxf_sample,
  output logic       txe_sample,
  output logic       txe_level,
  input  logic       read_strobe_next,
  input  logic       write_strobe_next,
  input  logic       output_enable_next,
  input  logic [7:0] data_next
);

  // Delay every input by the last DELAYF tap, so that the I/O register
  // takes it on the rising edge with its hold time met. The USB timing
  // budget derives the delay.
  logic [7:0] data_delayed;
  logic       rxf_delayed;
  logic       txe_delayed;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : data_input
    input_delay data_delay (
      .pad     (usb_data_in[bit_index]),
      .delayed (data_delayed[bit_index])
    );
  end

  input_delay rxf_delay (
    .pad     (usb_rxf_n),
    .delayed (rxf_delayed)
  );

  input_delay txe_delay (
    .pad     (usb_txe_n),
    .delayed (txe_delayed)
  );

  // Keep these registers in the I/O cells. Each output register drives its
  // pad alone, so the bridge keeps its own copies of the strobes.
  (* syn_useioff *) logic [7:0] data_in;
  (* syn_useioff *) logic       rxf_in;
  (* syn_useioff *) logic       rd_out;
  (* syn_useioff *) logic       wr_out;
  (* syn_useioff *) logic       oe_out;
  (* syn_useioff *) logic [7:0] data_out;

  // TXE# leaves its DELAYF for the fabric unregistered, because the write
  // strobe for the next edge depends on it. nextpnr cannot also place an
  // input register behind a delay that feeds the fabric, so this copy is a
  // fabric flop. Both paths from the delay are budgeted, not timed.
  logic       txe_in;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      data_in  <= '0;
      rxf_in   <= 1'b1;
      txe_in   <= 1'b1;
      rd_out   <= 1'b1;
      wr_out   <= 1'b1;
      oe_out   <= 1'b1;
      data_out <= '0;
    end else begin
      data_in  <= data_delayed;
      rxf_in   <= rxf_delayed;
      txe_in   <= txe_delayed;
      rd_out   <= !read_strobe_next;
      wr_out   <= !write_strobe_next;
      oe_out   <= !output_enable_next;
      data_out <= data_next;
    end
  end

  assign data_sample  = data_in;
  assign rxf_sample   = rxf_in;
  assign txe_sample   = txe_in;
  assign txe_level    = txe_delayed;
  assign usb_rd_n     = rd_out;
  assign usb_wr_n     = wr_out;
  assign usb_oe_n     = oe_out;
  assign usb_data_out = data_out;

endmodule
