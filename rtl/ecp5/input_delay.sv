// Fixed input delay

module input_delay #(
  parameter int STEPS = 127
) (
  input  logic pad,
  output logic delayed
);

  // LOADN held high keeps the delay at DEL_VALUE from configuration on.
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (STEPS)
  ) delay (
    .A         (pad),
    .LOADN     (1'b1),
    .MOVE      (1'b0),
    .DIRECTION (1'b0),
    .Z         (delayed),
    .CFLAG     ()
  );

endmodule
