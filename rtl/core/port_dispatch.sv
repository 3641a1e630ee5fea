// Receive stream split

module port_dispatch
  import engine_pkg::*;
(
  input  logic         clock,
  input  logic         reset,

  // receive stream
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [127:0] rx_data,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [1:0]   rx_last_dwords,
  input  logic [5:0]   rx_payload_dwords,

  input  logic [63:0]  command_window,

  // command intake
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [511:0] cmd_entry,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_data,
  output logic         cpl_sop,
  output logic         cpl_eop,
  output logic [1:0]   cpl_last_dwords,
  output logic [5:0]   cpl_payload_dwords,

  output logic [15:0]  requests_dropped
);

  typedef enum logic [1:0] {
    KIND_COMPLETION,
    KIND_COMMAND,
    KIND_DROP
  } kind_t;

  // Hold two beats, so that rx_ready comes from a register and the
  // completion path's ready never reaches the receive FIFO in one cycle.
  logic [138:0] beat [2];
  logic         write_select;
  logic         read_select;
  logic [1:0]   held;
  logic         head_valid;
  logic         pop;

  assign rx_ready   = held != 2'd2;
  assign head_valid = held != 2'd0;

  logic [127:0] head_data;
  logic         head_sop;
  logic         head_eop;
  logic [1:0]   head_last_dwords;
  logic [5:0]   head_payload_dwords;
  logic         head_completion_type;
  assign {head_data, head_sop, head_eop, head_last_dwords, head_payload_dwords, head_completion_type} = beat[read_select];

  always_ff @(posedge clock) begin
    if (reset) begin
      write_select <= 1'b0;
      read_select  <= 1'b0;
      held         <= '0;
    end else begin
      // Compare the type as the beat is stored, because cpl_valid feeds the
      // tag lookup address and must leave the beat store through one LUT.
      if (rx_valid && rx_ready) begin
        beat[write_select] <= {rx_data, rx_sop, rx_eop, rx_last_dwords, rx_payload_dwords,
                               rx_data[28:24] == TYPE_COMPLETION};
        write_select       <= !write_select;
      end
      if (pop)
        read_select <= !read_select;
      held <= held + 2'(rx_valid && rx_ready) - 2'(pop);
    end
  end

  // classify at the header beat
  logic [2:0]  header_fmt;
  logic [4:0]  header_type;
  logic [9:0]  header_length;
  logic [63:0] header_address;
  kind_t       header_kind;
  kind_t       kind_q;
  kind_t       kind;

  assign header_fmt    = head_data[31:29];
  assign header_type   = head_data[28:24];
  assign header_length = head_data[9:0];
  assign header_address = header_fmt[0] ? {head_data[95:64], head_data[127:98], 2'b00}
                                        : {32'h0, head_data[95:66], 2'b00};

  always_comb begin
    if (head_completion_type)
      header_kind = KIND_COMPLETION;
    else if ((header_fmt == FMT_3DW_DATA || header_fmt == FMT_4DW_DATA) && header_type == TYPE_MEMORY
             && header_length == 10'd16 && header_address == command_window)
      header_kind = KIND_COMMAND;
    else
      header_kind = KIND_DROP;
  end

  always_comb begin
    if (head_sop)
      kind = header_kind;
    else
      kind = kind_q;
  end

  // completions pass through whole
  assign cpl_valid          = head_valid && (head_sop ? head_completion_type : kind_q == KIND_COMPLETION);
  assign cpl_data           = head_data;
  assign cpl_sop            = head_sop;
  assign cpl_eop            = head_eop;
  assign cpl_last_dwords    = head_last_dwords;
  assign cpl_payload_dwords = head_payload_dwords;

  // commands collect into the entry register
  logic       entry_full;
  logic [2:0] payload_beats;
  logic       take_command;

  assign cmd_valid    = entry_full;
  assign take_command = head_valid && kind == KIND_COMMAND && !(head_sop && entry_full);

  always_comb begin
    case (kind)
      KIND_COMPLETION: pop = cpl_valid && cpl_ready;
      KIND_COMMAND:    pop = take_command;
      default:         pop = head_valid;
    endcase
  end

  logic command_good;
  assign command_good = !head_sop && head_eop && payload_beats == 3'd3 && head_last_dwords == 2'd3;

  always_ff @(posedge clock) begin
    if (reset) begin
      kind_q           <= KIND_DROP;
      entry_full       <= 1'b0;
      payload_beats    <= '0;
      requests_dropped <= '0;
    end else begin
      if (cmd_valid && cmd_ready)
        entry_full <= 1'b0;

      if (pop && head_sop)
        kind_q <= header_kind;

      // store payload beats of a command
      if (take_command) begin
        if (head_sop) begin
          payload_beats <= '0;
        end else begin
          if (payload_beats < 3'd4)
            cmd_entry[128*payload_beats[1:0] +: 128] <= head_data;
          if (payload_beats != 3'd7)
            payload_beats <= payload_beats + 3'd1;
        end
      end

      // A command with the wrong beat count is dropped like any other request.
      if (take_command && head_eop) begin
        if (command_good)
          entry_full <= 1'b1;
        else
          requests_dropped <= requests_dropped + 16'd1;
      end else if (pop && head_sop && header_kind == KIND_DROP) begin
        requests_dropped <= requests_dropped + 16'd1;
      end
    end
  end

endmodule
