// Held-data handshake between clock domains

module sync_handshake #(
  parameter int WIDTH = 32,
  // Present the word a clock later from one registered capture decision
  // that only destination_reset clears, so that the source's reset never
  // cuts a capture.
  parameter bit CAPTURE_REGISTER = 1'b0
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             source_load,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic             request_seen;
  logic             source_side_reset;
  logic             destination_side_reset;
  logic             destination_reset_seen;
  logic             source_reset_seen;

  // Hold each side's control in reset while the other side is in reset, so
  // the source reads as busy and the destination captures nothing. The held
  // data keeps its own side's reset, because the destination's copy is
  // read as a level.
  reset_sync destination_reset_sync (
    .clock     (source_clock),
    .reset_in  (destination_reset),
    .reset_out (destination_reset_seen)
  );

  reset_sync source_reset_sync (
    .clock     (destination_clock),
    .reset_in  (source_reset),
    .reset_out (source_reset_seen)
  );

  assign source_side_reset      = source_reset | destination_reset_seen;
  assign destination_side_reset = destination_reset | source_reset_seen;

  // Four-phase levels, so a reset of either side alone never looks like a
  // new request to the other side.
  sync_level acknowledge_sync (
    .clock    (source_clock),
    .reset    (source_side_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_level request_sync (
    .clock    (destination_clock),
    .reset    (destination_side_reset),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign source_busy = request | acknowledge_seen | source_side_reset;

  // hold the data until the acknowledge returns
  always_ff @(posedge source_clock or posedge source_side_reset) begin
    if (source_side_reset)
      request <= 1'b0;
    else if (!source_busy && source_load)
      request <= 1'b1;
    else if (request && acknowledge_seen)
      request <= 1'b0;
  end

  // The registered capture reads held a clock after its decision, so held
  // must then survive a source reset. The request is still cleared by it,
  // so no new word is loaded before the acknowledge has returned.
  if (CAPTURE_REGISTER) begin : held_kept
    always_ff @(posedge source_clock)
      if (!source_busy && source_load)
        held <= source_data;
  end else begin : held_cleared
    always_ff @(posedge source_clock or posedge source_reset)
      if (source_reset)
        held <= '0;
      else if (!source_busy && source_load)
        held <= source_data;
  end

  // capture once per request
  if (CAPTURE_REGISTER) begin : capture_registered
    logic capture;
    logic capture_held;

    assign capture = request_seen && !acknowledge;

    always_ff @(posedge destination_clock or posedge destination_side_reset)
      if (destination_side_reset) acknowledge <= 1'b0;
      else if (capture)           acknowledge <= 1'b1;
      else if (!request_seen)     acknowledge <= 1'b0;

    always_ff @(posedge destination_clock or posedge destination_reset)
      if (destination_reset) capture_held <= 1'b0;
      else                   capture_held <= capture;

    always_ff @(posedge destination_clock or posedge destination_reset)
      if (destination_reset) destination_valid <= 1'b0;
      else                   destination_valid <= capture_held;

    always_ff @(posedge destination_clock or posedge destination_reset)
      if (destination_reset) destination_data <= '0;
      else if (capture_held) destination_data <= held;
  end else begin : capture_direct
    always_ff @(posedge destination_clock or posedge destination_side_reset) begin
      if (destination_side_reset) begin
        acknowledge       <= 1'b0;
        destination_valid <= 1'b0;
      end else begin
        destination_valid <= 1'b0;
        if (request_seen && !acknowledge) begin
          acknowledge       <= 1'b1;
          destination_valid <= 1'b1;
        end else if (!request_seen) begin
          acknowledge <= 1'b0;
        end
      end
    end

    always_ff @(posedge destination_clock or posedge destination_reset) begin
      if (destination_reset)
        destination_data <= '0;
      else if (request_seen && !acknowledge)
        destination_data <= held;
    end
  end

`ifndef SYNTHESIS
  // check that no transfer starts or lands while the other side is in reset
  // The reset is sampled here only to check it.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge source_clock)
    assert (!(source_load && !source_busy && destination_reset))
      else $error("sync_handshake %m: load accepted while the destination is in reset");

  always @(posedge destination_clock)
    assert (!(request_seen && !acknowledge && source_reset))
      else $error("sync_handshake %m: data captured while the source is in reset");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
