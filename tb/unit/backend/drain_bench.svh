// Drain arbiter core side

  // units, buffer reads, releases and withdrawal answers
  logic [1:0]        unit_valid = '0;
  logic [1:0]        unit_ready;
  logic [1:0][2:0]   unit_slot = '0;
  logic [1:0][4:0]   unit_command = '0;
  logic [1:0][15:0]  unit_cid = '0;
  logic [1:0][9:0]   unit_index = '0;
  logic [1:0]        unit_last = '0;
  logic [1:0]        buffer_read_enable;
  logic [1:0][2:0]   buffer_read_slot;
  logic [1:0][7:0]   buffer_read_beat;
  logic [1:0][127:0] buffer_read_data;
  logic [1:0]        slot_release_valid;
  logic [1:0][2:0]   slot_release_index;
  logic [1:0]        unit_acked_valid;
  logic [1:0][4:0]   unit_acked_command;
  logic [1:0]        withdraw_done;
  logic [1:0]        withdraw_sent;

  // Payload of a unit, a hash of where it belongs
  function automatic logic [127:0] beat_value(input int port, input logic [15:0] cid,
                                              input logic [9:0] index, input int beat);
    logic [31:0] seed;
    logic [127:0] value;
    seed = {cid, index[7:0], 8'(beat)} ^ (port << 31) ^ (32'(index[9:8]) << 29);
    for (int i = 0; i < 4; i++) begin
      seed = seed * 32'h9E37_79B1 + 32'h7F4A_7C15;
      value[32*i +: 32] = seed ^ (seed >> 15);
    end
    return value;
  endfunction

  // Write buffers with their two-clock read and slot ownership
  logic [127:0] buffer [2][8][256];
  logic [127:0] read_stage [2];
  bit           slot_owned [2][8];
  int           slots_free [2][$];

  for (genvar port = 0; port < 2; port++) begin : buffer_model
    always @(posedge core_clk) begin
      read_stage[port] <= buffer_read_enable[port]
                        ? buffer[port][buffer_read_slot[port]][buffer_read_beat[port]] : 'x;
      buffer_read_data[port] <= read_stage[port];
    end
  end
