// Asynchronous FIFO with gray pointers

module async_fifo #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 4,
  parameter bit BLOCK_RAM    = 1'b0,
  // Drive write_ready from a flop that only write_reset clears, and present
  // the read side from a register that only read_reset clears, so that the
  // other side's reset never changes an output mid-clock.
  parameter bit READY_REGISTER  = 1'b0,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH   = 1 << ADDRESS_BITS;
  localparam int LATENCY = BLOCK_RAM ? 2 : 1;
  localparam int SKID    = LATENCY + 1;
  localparam logic [ADDRESS_BITS:0] FULL_MASK = {2'b11, {(ADDRESS_BITS-1){1'b0}}};

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] to_binary(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] binary;
    binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    return binary;
  endfunction

  // Hold each side in reset while the other side is, so both pointers restart
  // together and neither side takes a word that the other cannot see.
  logic write_side_reset;
  logic read_side_reset;
  logic read_reset_seen;
  logic write_reset_seen;

  reset_sync read_reset_sync (
    .clock     (write_clock),
    .reset_in  (read_reset),
    .reset_out (read_reset_seen)
  );

  reset_sync write_reset_sync (
    .clock     (read_clock),
    .reset_in  (write_reset),
    .reset_out (write_reset_seen)
  );

  assign write_side_reset = write_reset | read_reset_seen;
  assign read_side_reset  = read_reset | write_reset_seen;

  // write side
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_seen;
  logic                  write_active;
  logic                  write_push;

  sync_level #(.WIDTH(ADDRESS_BITS + 1)) read_pointer_sync (
    .clock    (write_clock),
    .reset    (write_side_reset),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  logic write_room;

  assign write_room = write_active && (write_gray != (read_gray_seen ^ FULL_MASK));

  // The registered ready looks one entry ahead, because it cannot see this
  // clock's push. A stream of pushes still fills every entry, but a FIFO
  // that fills after a pause stops one entry short. A push that it accepts
  // while the other side's reset holds the pointers is dropped with the
  // rest of the FIFO.
  if (READY_REGISTER) begin : ready_register
    logic [ADDRESS_BITS:0] write_gray_ahead;
    logic                  ready_held;

    assign write_gray_ahead = to_gray(write_binary + 1'b1);

    always_ff @(posedge write_clock or posedge write_reset)
      if (write_reset) ready_held <= 1'b0;
      else             ready_held <= write_room && (write_gray_ahead != (read_gray_seen ^ FULL_MASK));

    assign write_ready = ready_held;
    assign write_push  = write_valid && ready_held && write_active;
  end else begin : ready_direct
    assign write_ready = write_room;
    assign write_push  = write_valid && write_room;
  end

  always_ff @(posedge write_clock or posedge write_side_reset) begin
    if (write_side_reset) begin
      write_active <= 1'b0;
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_active <= 1'b1;
      if (write_push) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= to_gray(write_binary + 1'b1);
      end
    end
  end

  // Read the array in every clock from the registered read pointer, so that
  // the fetch decision stays off the block RAM's clock enable. The in-flight
  // bits keep only the words that were fetched.
  logic                  fetch;
  logic [ADDRESS_BITS:0] read_binary;
  logic [WIDTH-1:0]      memory_data;

  if (BLOCK_RAM) begin : block
    ram_block #(
      .WIDTH      (WIDTH),
      .DEPTH      (DEPTH),
      .BYTE_WIDTH (WIDTH)
    ) ram (
      .write_clock   (write_clock),
      .write_enable  (write_push),
      .write_address (write_binary[ADDRESS_BITS-1:0]),
      .write_data    (write_data),
      .read_clock    (read_clock),
      .read_enable   (1'b1),
      .read_address  (read_binary[ADDRESS_BITS-1:0]),
      .read_data     (memory_data)
    );
  end else begin : distributed
    logic [WIDTH-1:0] ram_data;

    ram_distributed #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) ram (
      .clock         (write_clock),
      .write_enable  (write_push),
      .write_address (write_binary[ADDRESS_BITS-1:0]),
      .write_data    (write_data),
      .read_address  (read_binary[ADDRESS_BITS-1:0]),
      .read_data     (ram_data)
    );

    always_ff @(posedge read_clock)
      memory_data <= ram_data;
  end

  // read side
  logic [ADDRESS_BITS:0] write_gray_seen;
  logic                  read_active;
  logic [LATENCY-1:0]    in_flight;
  logic [1:0]            held_count;
  logic [1:0]            flight_count;
  logic                  pop;
  logic [WIDTH-1:0]      skid [4];
  logic [1:0]            skid_head;
  logic [1:0]            skid_tail;

  sync_level #(.WIDTH(ADDRESS_BITS + 1)) write_pointer_sync (
    .clock    (read_clock),
    .reset    (read_side_reset),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  always_comb begin
    flight_count = '0;
    for (int stage = 0; stage < LATENCY; stage++)
      flight_count = flight_count + in_flight[stage];
  end

  logic             skid_valid;
  logic             skid_ready;
  logic [WIDTH-1:0] skid_data;

  assign skid_valid = held_count != 0;
  assign skid_data  = skid[skid_head];
  assign pop        = skid_valid && skid_ready;
  assign fetch      = read_active && (read_gray != write_gray_seen)
                   && (3'(held_count) + 3'(flight_count) - 3'(pop) < 3'(SKID));

  // The output register loads its data in every clock in which it is free,
  // whatever skid_valid says, so that the data bits never follow a load
  // enable that the write side's reset can cut. Only the valid flop samples
  // skid_valid.
  if (OUTPUT_REGISTER) begin : output_register
    logic             output_valid;
    logic [WIDTH-1:0] output_data;

    assign skid_ready = !output_valid || read_ready;

    always_ff @(posedge read_clock or posedge read_reset)
      if (read_reset)      output_valid <= 1'b0;
      else if (skid_ready) output_valid <= skid_valid;

    always_ff @(posedge read_clock)
      if (skid_ready) output_data <= skid_data;

    assign read_valid = output_valid;
    assign read_data  = output_data;
  end else begin : output_direct
    assign skid_ready = read_ready;
    assign read_valid = skid_valid;
    assign read_data  = skid_data;
  end

  always_ff @(posedge read_clock or posedge read_side_reset) begin
    if (read_side_reset) begin
      read_active <= 1'b0;
      read_binary <= '0;
      read_gray   <= '0;
      in_flight   <= '0;
    end else begin
      read_active <= 1'b1;
      in_flight   <= LATENCY'({in_flight, fetch});
      if (fetch) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= to_gray(read_binary + 1'b1);
      end
    end
  end

  // catch the fetched words
  always_ff @(posedge read_clock or posedge read_side_reset) begin
    if (read_side_reset)
      held_count <= '0;
    else
      held_count <= held_count + in_flight[LATENCY-1] - pop;
  end

  // With the output register, the skid pointers keep to the read side's own
  // reset, so that the word at skid_head stays put while the write side's
  // reset clears the count. The head then catches up with the tail while
  // the skid is empty.
  logic skid_pointer_reset;

  assign skid_pointer_reset = OUTPUT_REGISTER ? read_reset : read_side_reset;

  always_ff @(posedge read_clock or posedge skid_pointer_reset) begin
    if (skid_pointer_reset) begin
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      if (in_flight[LATENCY-1])
        skid_tail <= (skid_tail == 2'(SKID - 1)) ? 2'd0 : skid_tail + 1'b1;
      if (pop)
        skid_head <= (skid_head == 2'(SKID - 1)) ? 2'd0 : skid_head + 1'b1;
      else if (OUTPUT_REGISTER && held_count == 0)
        skid_head <= skid_tail;
    end
  end

  always_ff @(posedge read_clock) begin
    if (in_flight[LATENCY-1])
      skid[skid_tail] <= memory_data;
  end

`ifndef SYNTHESIS
  // check that each pointer handed to a synchronizer steps one bit at a time
  logic [ADDRESS_BITS:0] write_gray_last;
  logic [ADDRESS_BITS:0] read_gray_last;
  logic [ADDRESS_BITS:0] write_step;
  logic [ADDRESS_BITS:0] read_step;

  assign write_step = write_gray ^ write_gray_last;
  assign read_step  = read_gray ^ read_gray_last;

  always @(posedge write_clock) begin
    write_gray_last <= write_gray;
    if (write_active && (write_step & (write_step - 1'b1)) != 0)
      $error("async_fifo %m: write pointer moved %b to %b in one clock", write_gray_last, write_gray);
  end

  always @(posedge read_clock) begin
    read_gray_last <= read_gray;
    if (read_active && (read_step & (read_step - 1'b1)) != 0)
      $error("async_fifo %m: read pointer moved %b to %b in one clock", read_gray_last, read_gray);
  end

  // check that neither side takes a word while the other side is in reset
  // The reset is sampled here only to check it.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge write_clock)
    assert (!(write_push && read_reset))
      else $error("async_fifo %m: write accepted while the read side is in reset");

  always @(posedge read_clock)
    assert (!((pop || fetch) && write_reset))
      else $error("async_fifo %m: read accepted while the write side is in reset");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
