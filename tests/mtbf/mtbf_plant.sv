// Synchronizer with a long path behind its first stage

module mtbf_plant #(
  parameter int STAGES = 13
) (
  input  logic source_clock,
  input  logic destination_clock,
  input  logic data,
  input  logic side_in,
  output logic synced,
  output logic result
);

  logic                  source_level;
  logic [STAGES-1:1]     side;
  logic [STAGES:0]       chain;

  always_ff @(posedge source_clock) source_level <= data;

  sync_level level_sync (
    .clock   (destination_clock),
    .reset   (1'b0),
    .data_in (source_level),
    .data_out(synced)
  );

  // Shift the side inputs in, so that no stage folds into its neighbour.
  always_ff @(posedge destination_clock) side <= {side[STAGES-2:1], side_in};

  // Take the first stage through one LUT per stage. The hierarchical read is
  // the planted fault, because the wrapper hides its first stage. The LUTs
  // are instantiated, because synthesis would rebalance an XOR chain into a
  // tree. The first one inverts, so that no side input starts a path as long.
  assign chain[0] = level_sync.first[0];

  LUT4 #(.INIT(16'h5555)) invert (.A(chain[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[1]));

  for (genvar stage = 1; stage < STAGES; stage++) begin : gen_stage
    LUT4 #(.INIT(16'h6666)) mix (.A(chain[stage]), .B(side[stage]), .C(1'b0), .D(1'b0), .Z(chain[stage+1]));
  end

  always_ff @(posedge destination_clock) result <= chain[STAGES];

endmodule

// ECP5 LUT, a black box for synthesis
/* verilator lint_off UNDRIVEN */
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  logic A,
  input  logic B,
  input  logic C,
  input  logic D,
  output logic Z
);
endmodule
/* verilator lint_on UNDRIVEN */
