// Receive-domain side of a diagnostic read
`timescale 1ps / 1ps

module diag_receiver_model #(
  parameter int ID = 0
) (
  input  logic        clock,
  input  logic        load,
  input  logic [7:0]  request,
  output logic        busy,
  output logic        answer_valid,
  output logic [35:0] answer
);

  // Settings, in clocks of the register bus
  int          busy_clocks = 4;
  int          answer_clocks = 8;
  bit          mute = 1'b0;

  // Counts
  int          requests = 0;
  logic [7:0]  last_request = '0;
  int          answers = 0;

  int          busy_left = 0;
  logic [35:0] scheduled_answer [$];
  longint      scheduled_clock [$];
  longint      clocks = 0;

  // The value names the receiver, the register bit and the lane of its request
  function automatic logic [31:0] value_of(input logic [3:0] register_lane);
    return 32'hC000_0000 | 32'(ID) << 24 | 32'(register_lane[3]) << 8 | 32'(register_lane[2:0]);
  endfunction

  initial begin
    busy = 1'b0;
    answer_valid = 1'b0;
    answer = '0;
  end

  always @(posedge clock) begin
    clocks++;
    answer_valid <= 1'b0;
    if (busy_left > 0) busy_left--;
    if (load) begin
      if (busy_left > 0) $display("[%0t] diag receiver %0d ERROR: request loaded while busy", $time, ID);
      requests++;
      last_request = request;
      busy_left = busy_clocks;
      if (!mute) begin
        scheduled_answer.push_back({request[7:4], value_of(request[3:0])});
        scheduled_clock.push_back(clocks + answer_clocks);
      end
    end
    busy <= busy_left > 0;
    if (scheduled_clock.size() > 0 && scheduled_clock[0] <= clocks) begin
      void'(scheduled_clock.pop_front());
      answer <= scheduled_answer.pop_front();
      answer_valid <= 1'b1;
      answers++;
    end
  end

endmodule
