// Transmit stream merge

module port_tx_mux (
  input  logic         clock,
  input  logic         reset,
  input  logic         link_up,

  // read requests, one beat each
  input  logic         mrd_valid,
  output logic         mrd_ready,
  input  logic [127:0] mrd_data,
  input  logic [1:0]   mrd_last_dwords,

  // status writes
  input  logic         status_valid,
  output logic         status_ready,
  input  logic [127:0] status_data,
  input  logic         status_sop,
  input  logic         status_eop,
  input  logic [1:0]   status_last_dwords,

  // transmit stream
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic         tx_sop,
  output logic         tx_eop,
  output logic [1:0]   tx_last_dwords
);

  logic load;
  logic status_locked;
  logic status_turn;
  logic pick_status;
  logic pick_request;

  assign load = link_up && (!tx_valid || tx_ready);

  // Keep a status TLP together once its first beat is out, and alternate
  // between the sources at TLP boundaries when both wait.
  always_comb begin
    if (status_locked) begin
      pick_status  = status_valid;
      pick_request = 1'b0;
    end else if (status_valid && mrd_valid) begin
      pick_status  = status_turn;
      pick_request = !status_turn;
    end else begin
      pick_status  = status_valid;
      pick_request = mrd_valid;
    end
  end

  assign status_ready = load && pick_status;
  assign mrd_ready    = load && pick_request;

  // Drop a held beat at a link loss. Its read's tag is retired and a status
  // entry is sent again from the bridge's count, so neither may leave after
  // the relink.
  always_ff @(posedge clock) begin
    if (reset || !link_up) begin
      tx_valid      <= 1'b0;
      status_locked <= 1'b0;
      status_turn   <= 1'b0;
    end else if (load) begin
      tx_valid <= pick_status || pick_request;
      if (pick_status) begin
        tx_data        <= status_data;
        tx_sop         <= status_sop;
        tx_eop         <= status_eop;
        tx_last_dwords <= status_last_dwords;
        status_locked  <= !status_eop;
        if (status_eop)
          status_turn <= 1'b0;
      end else if (pick_request) begin
        tx_data        <= mrd_data;
        tx_sop         <= 1'b1;
        tx_eop         <= 1'b1;
        tx_last_dwords <= mrd_last_dwords;
        status_turn    <= 1'b1;
      end
    end
  end

endmodule
