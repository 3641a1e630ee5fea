// SDRAM I/O registers

module sdram_io (
  input  logic        clock,
  input  logic        reset,

  // registered in the I/O cells
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic [3:0]  mask,
  input  logic [31:0] write_data,
  input  logic        write_drive,
  output logic [31:0] read_data,

  // pins
  output logic        sdram_clock,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_address,
  inout  wire  [31:0] sdram_dq,
  output logic [3:0]  sdram_dqm
);

  // Forward the clock from its own I/O cell, low in the first half of each
  // period, so the SDRAM sees a rising edge in the middle of every command.
  ODDRX1F clock_out (
    .SCLK (clock),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (sdram_clock)
  );

  // command strobes and masks, high in reset
  logic [7:0] strobe_in;
  logic [7:0] strobe_out;

  assign strobe_in = {mask, command};
  assign {sdram_dqm, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = strobe_out;

  for (genvar index = 0; index < 8; index++) begin : strobe
    OFS1P3BX #(.GSR("DISABLED")) register (
      .PD   (reset),
      .D    (strobe_in[index]),
      .SP   (1'b1),
      .SCLK (clock),
      .Q    (strobe_out[index])
    );
  end

  // bank and address, low in reset
  logic [14:0] address_in;
  logic [14:0] address_out;

  assign address_in = {bank, address};
  assign {sdram_ba, sdram_address} = address_out;

  for (genvar index = 0; index < 15; index++) begin : row_column
    OFS1P3DX #(.GSR("DISABLED")) register (
      .CD   (reset),
      .D    (address_in[index]),
      .SP   (1'b1),
      .SCLK (clock),
      .Q    (address_out[index])
    );
  end

  // Give every data pin its own output, release and input register, so that
  // each packs into the pin's I/O cell. The release register is set in reset.
  for (genvar index = 0; index < 32; index++) begin : data
    logic data_out;
    logic release_out;
    logic data_in;

    OFS1P3DX #(.GSR("DISABLED")) output_register (
      .CD   (reset),
      .D    (write_data[index]),
      .SP   (1'b1),
      .SCLK (clock),
      .Q    (data_out)
    );

    OFS1P3BX #(.GSR("DISABLED")) release_register (
      .PD   (reset),
      .D    (!write_drive),
      .SP   (1'b1),
      .SCLK (clock),
      .Q    (release_out)
    );

    BB pad (
      .I (data_out),
      .T (release_out),
      .O (data_in),
      .B (sdram_dq[index])
    );

    IFS1P3DX #(.GSR("DISABLED")) input_register (
      .CD   (reset),
      .D    (data_in),
      .SP   (1'b1),
      .SCLK (clock),
      .Q    (read_data[index])
    );
  end

endmodule
