// I/O cell black boxes for synthesis

// These cells are not in the Yosys black-box library that the flow reads
// ahead of synth_ecp5, so they are declared here once for every wrapper.
// synth_ecp5 maps the registers to flip-flops marked for the I/O cells, and
// simulation takes the models in tb/cells.
`ifdef SYNTHESIS
(* blackbox *)
module OFS1P3BX #(parameter GSR = "ENABLED") (input PD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, input D, input SP, input SCLK, output Q);
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule
`endif
