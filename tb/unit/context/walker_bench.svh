// Walker testbench signals and routines

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  // walker ports
  logic         walk_valid = 1'b0;
  logic         bit_bucket_enable = 1'b0;
  logic         walk_ready;
  logic [4:0]   walk_command;
  logic [15:0]  walk_cid;
  logic [63:0]  walk_pointer1;
  logic [63:0]  walk_pointer2;
  logic [10:0]  walk_units;

  logic         extent_valid;
  logic         extent_ready = 1'b0;
  logic [4:0]   extent_command;
  logic [15:0]  extent_cid;
  logic [63:0]  extent_address;
  logic [12:0]  extent_bytes;
  logic [9:0]   extent_unit;
  logic [11:0]  extent_unit_offset;
  logic         extent_unit_last;
  logic         extent_fill;

  logic         fetch_valid;
  logic         fetch_ready = 1'b0;
  logic [4:0]   fetch_command;
  logic [63:0]  fetch_address;
  logic [9:0]   fetch_bytes;
  logic         fetch_buffer;

  logic         descriptor_write_valid = 1'b0;
  logic         descriptor_write_buffer = 1'b0;
  logic [4:0]   descriptor_write_beat = '0;
  logic [127:0] descriptor_write_data = '0;
  logic [3:0]   descriptor_write_enable = '0;
  logic         descriptor_done_valid = 1'b0;
  logic         descriptor_done_buffer = 1'b0;
  logic         descriptor_done_error = 1'b0;

  logic         command_abort_valid = 1'b0;
  logic [4:0]   command_abort_slot = '0;

  logic         walker_error_valid;
  logic [4:0]   walker_error_command;
  logic [7:0]   walker_error_code;

  typedef struct {
    logic [63:0] address;
    int          bytes;
    int          unit;
    int          unit_offset;
    bit          unit_last;
    bit          fill;
  } extent_t;

  typedef struct {
    logic [63:0] address;
    int          bytes;
    bit          buffer;
    int          serial;
  } fetch_t;

  // Compare two extents, the address of a fill extent being don't-care.
  function automatic bit same_extent(extent_t a, extent_t b);
    return (a.fill || a.address == b.address) && a.bytes == b.bytes && a.unit == b.unit
           && a.unit_offset == b.unit_offset && a.unit_last == b.unit_last && a.fill == b.fill;
  endfunction

  task automatic pulse_abort(input logic [4:0] slot);
    @(negedge clock);
    command_abort_valid = 1'b1;
    command_abort_slot  = slot;
    @(negedge clock);
    command_abort_valid = 1'b0;
  endtask

  task automatic restart();
    @(negedge clock);
    reset = 1'b1;
    walk_valid = 1'b0;
    repeat (4) @(negedge clock);
    reset = 1'b0;
  endtask
