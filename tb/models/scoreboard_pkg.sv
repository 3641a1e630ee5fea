// Testbench constants and helpers

`timescale 1ps/1ps

package scoreboard_pkg;

  // device constants seen at the pins
  localparam logic [15:0] REQUESTER_ID [2] = '{16'h0100, 16'h0200};
  localparam logic [63:0] COMMAND_WINDOW  = 64'h0000_0000_FEE0_0000;
  localparam logic [63:0] STATUS_ADDRESS  = 64'h0000_0000_FEE0_1000;
  localparam int          MRRS            = 512;
  localparam int          UNIT_BYTES      = 4096;
  localparam int          UNIT_WORDS      = 1024;
  localparam int          PAGE_BYTES      = 4096;
  localparam int          TAG_COUNT       = 32;
  localparam int          CREDIT_BEATS    = 352;
  localparam int          BUFFER_SLOTS    = 8;
  localparam int          MAX_PAYLOAD     = 128;
  localparam int          MAX_UNITS       = 1024;

  // status codes
  localparam int SC_SUCCESS        = 'h00;
  localparam int SC_INVALID_OPCODE = 'h01;
  localparam int SC_INVALID_FIELD  = 'h02;
  localparam int SC_DATA_TRANSFER  = 'h04;
  localparam int SC_SGL_SEGMENT    = 'h0D;
  localparam int SC_SGL_LENGTH     = 'h0F;
  localparam int SC_SGL_TYPE       = 'h11;
  localparam int SC_PRP_OFFSET     = 'h13;
  localparam int SC_TRANSPORT      = 'h22;

  // TLP header fields
  localparam logic [2:0] FMT_3DW_NODATA = 3'b000;
  localparam logic [2:0] FMT_4DW_NODATA = 3'b001;
  localparam logic [2:0] FMT_3DW_DATA   = 3'b010;
  localparam logic [2:0] FMT_4DW_DATA   = 3'b011;
  localparam logic [4:0] TYPE_MEMORY     = 5'b00000;
  localparam logic [4:0] TYPE_COMPLETION = 5'b01010;

  // Mix a 32-bit value (a standard integer hash finalizer)
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Give the data doubleword of a command, so the expected stream needs no storage
  function automatic logic [31:0] data_word(input int unsigned seed, input int unsigned key,
                                            input int unsigned index);
    return mix32(seed ^ mix32(key * 32'h9E37_79B9 + index));
  endfunction

  // Give the worst-case receive-FIFO beats of a read
  function automatic int read_credit(input longint unsigned address, input int bytes);
    longint unsigned position;
    longint unsigned piece_end;
    int beats;
    position = address;
    beats = 0;
    while (position < address + bytes) begin
      piece_end = ((position >> 6) + 1) << 6;
      if (piece_end > address + bytes) piece_end = address + bytes;
      beats += 1 + int'((piece_end - position + 15) >> 4);
      position = piece_end;
    end
    return beats;
  endfunction

  // Give a text only when its condition holds
  function automatic string optional_text(input bit condition, input string text);
    string empty;
    empty = "";
    return condition ? text : empty;
  endfunction

  // Format a status code
  function automatic string code_name(input int code);
    return $sformatf("0x%02h", code);
  endfunction

endpackage
