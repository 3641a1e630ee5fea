// USB FIFO bridge

module usb_bridge (
  input  logic        usb_clk,
  input  logic        usb_reset,
  input  logic        power_reset,

  // pins, sampled and launched by the I/O cell registers, and TXE# from
  // its input delay
  input  logic [7:0]  data_sample,
  input  logic        rxf_sample,
  input  logic        txe_sample,
  input  logic        txe_level,
  output logic        read_strobe_next,
  output logic        write_strobe_next,
  output logic        output_enable_next,
  output logic [7:0]  data_next,
  output logic        drive,

  // register access, core_clk side
  input  logic        core_clk,
  input  logic        core_reset,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data,

  // trace readout
  output logic        readout_request_valid,
  input  logic        readout_request_ready,
  output logic [21:0] readout_first,
  output logic [15:0] readout_count,
  input  logic        readout_valid,
  output logic        readout_ready,
  input  logic [31:0] readout_data,
  input  logic        readout_sdram_ready,

  // domain resets
  output logic [7:0]  soft_reset,
  input  logic [7:0]  domain_in_reset
);

  localparam logic [7:0] OPCODE_WRITE   = 8'h01;
  localparam logic [7:0] OPCODE_READ    = 8'h02;
  localparam logic [7:0] OPCODE_READOUT = 8'h03;
  localparam logic [7:0] ANSWER_UNKNOWN = 8'hEE;

  localparam logic [7:0] STATUS_DONE       = 8'h00;
  localparam logic [7:0] STATUS_CORE_RESET = 8'h01;
  localparam logic [7:0] STATUS_NO_SDRAM   = 8'h02;
  localparam logic [7:0] STATUS_NO_ANSWER  = 8'h03;

  localparam logic [13:0] INDEX_SOFT_RESET   = 14'h002;
  localparam logic [13:0] INDEX_RESET_STATUS = 14'h003;

  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    SEND
  } phase_t;

  phase_t phase;

  // Copies of the I/O cell's output registers, active high, for the edge
  // to come (the write strobe rebuilt from the registered TXE#) and for the
  // edge just sampled. A byte is known to have moved only where the strobe
  // and the flag were both low at that edge.
  logic read_strobe;
  logic write_strobe;
  logic output_enable;
  logic read_seen;
  logic write_seen;
  logic byte_taken;
  logic byte_sent;

  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset) begin
      read_seen  <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      read_seen  <= read_strobe;
      write_seen <= write_strobe;
    end
  end

  assign byte_taken = read_seen && !rxf_sample;
  assign byte_sent  = write_seen && !txe_sample;

  // request bytes
  logic [7:0]  opcode;
  logic [47:0] body;
  logic        opcode_known;
  logic [2:0]  wanted;
  logic [2:0]  wanted_next;
  logic [2:0]  in_flight;
  logic        request_complete;

  function automatic logic [2:0] body_bytes(input logic [7:0] code);
    case (code)
      OPCODE_WRITE:   body_bytes = 3'd6;
      OPCODE_READ:    body_bytes = 3'd2;
      OPCODE_READOUT: body_bytes = 3'd5;
      default:        body_bytes = 3'd0;
    endcase
  endfunction

  // A strobe already launched for the next edge may still take a byte, so
  // it counts against the bytes wanted and the request is never overread.
  always_comb begin
    wanted_next = wanted;
    if (byte_taken)
      wanted_next = opcode_known ? wanted - 3'd1 : body_bytes(data_sample);
    in_flight        = read_strobe ? 3'd1 : 3'd0;
    request_complete = phase == RECEIVE && byte_taken && wanted_next == 3'd0;
  end

  // register access crossing
  logic        core_in_reset;
  logic [7:0]  reset_status;
  logic        request_hold;
  logic        request_busy;
  logic        access_launch;
  logic [1:0]  access_tag;
  logic        response_valid;
  logic [1:0]  response_tag;
  logic        response_error;
  logic [31:0] response_data;

  sync_level #(
    .WIDTH (8)
  ) reset_status_sync (
    .clock    (usb_clk),
    .reset    (usb_reset),
    .data_in  (domain_in_reset),
    .data_out (reset_status)
  );

  assign core_in_reset = reset_status[0];

  // Hold the request side in reset while the core is, so that a request cut
  // by a core reset is dropped and never taken after the reset ends.
  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset)
      request_hold <= 1'b1;
    else
      request_hold <= core_in_reset;
  end

  // request decode
  logic [13:0] index;
  logic        local_register;
  logic        core_access;
  logic        launched;

  assign index          = opcode == OPCODE_WRITE ? body[47:34] : body[15:2];
  assign local_register = index == INDEX_SOFT_RESET || index == INDEX_RESET_STATUS;
  assign core_access    = (opcode == OPCODE_WRITE || opcode == OPCODE_READ) && !local_register;
  assign access_launch  = phase == EXECUTE && core_access && !launched && !core_in_reset
                          && !request_hold && !request_busy;

  logic [1:0]  core_tag;
  logic [13:0] core_index;

  sync_handshake #(
    .WIDTH (49)
  ) request_crossing (
    .source_clock      (usb_clk),
    .source_reset      (request_hold),
    .source_load       (access_launch),
    .source_data       ({access_tag, opcode == OPCODE_WRITE, index, body[31:0]}),
    .source_busy       (request_busy),
    .destination_clock (core_clk),
    .destination_reset (core_reset),
    .destination_valid (access_valid),
    .destination_data  ({core_tag, access_write, core_index, access_write_data})
  );

  assign access_address = {core_index, 2'b00};

  // hold the answer until the crossing is free
  logic        response_pending;
  logic        response_busy;
  logic [34:0] response_held;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      response_pending <= 1'b0;
      response_held    <= '0;
    end else if (access_done) begin
      response_pending <= 1'b1;
      response_held    <= {core_tag, access_error, access_read_data};
    end else if (!response_busy) begin
      response_pending <= 1'b0;
    end
  end

  sync_handshake #(
    .WIDTH (35)
  ) response_crossing (
    .source_clock      (core_clk),
    .source_reset      (core_reset),
    .source_load       (response_pending),
    .source_data       (response_held),
    .source_busy       (response_busy),
    .destination_clock (usb_clk),
    .destination_reset (usb_reset),
    .destination_valid (response_valid),
    .destination_data  ({response_tag, response_error, response_data})
  );

  // response bytes, most significant first
  logic [47:0] response;
  logic [2:0]  response_left;
  logic        stream;
  logic [17:0] words_left;
  logic        zero_fill;
  logic [7:0]  soft_request;
  logic        soft_start;
  logic [7:0]  soft_start_mask;

  // Bytes not yet known to have moved, head first. The head is the byte
  // on the pins whenever write_strobe is set.
  logic [7:0] queue [3];
  logic [1:0] queue_count;
  logic [1:0] queue_after_send;
  logic [7:0] pending_head;
  logic [7:0] pending_second;
  logic       push;
  logic [7:0] push_byte;
  logic       send_done;

  // stream word being split into bytes, bits 7:0 first
  logic [31:0] word;
  logic [1:0]  word_byte;
  logic        word_valid;
  logic        word_free;
  logic        word_load;

  assign queue_after_send = queue_count - 2'(byte_sent);
  assign pending_head     = byte_sent ? queue[1] : queue[0];
  assign pending_second   = byte_sent ? queue[2] : queue[1];

  // reload the word in the clock that hands out its last byte
  assign word_free     = !word_valid || (push && response_left == 3'd0 && word_byte == 2'd3);
  assign word_load     = phase == SEND && stream && response_left == 3'd0 && word_free
                         && words_left != 18'd0 && (zero_fill || readout_valid);
  assign readout_ready = phase == SEND && stream && response_left == 3'd0 && word_free
                         && words_left != 18'd0 && !zero_fill;

  always_comb begin
    push      = 1'b0;
    push_byte = word[7:0];
    if (phase == SEND && queue_after_send != 2'd3) begin
      if (response_left != 3'd0) begin
        push      = 1'b1;
        push_byte = response[47:40];
      end else if (word_valid) begin
        push      = 1'b1;
        push_byte = word[8 * word_byte +: 8];
      end
    end
  end

  assign send_done = phase == SEND && response_left == 3'd0 && queue_after_send == 2'd0 && !write_strobe
                     && !(stream && (word_valid || words_left != 18'd0));

  // request, execute and send
  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset) begin
      phase                 <= RECEIVE;
      opcode                <= '0;
      body                  <= '0;
      opcode_known          <= 1'b0;
      wanted                <= 3'd1;
      launched              <= 1'b0;
      access_tag            <= '0;
      response              <= '0;
      response_left         <= '0;
      stream                <= 1'b0;
      words_left            <= '0;
      zero_fill             <= 1'b0;
      readout_request_valid <= 1'b0;
      readout_first         <= '0;
      readout_count         <= '0;
      soft_request          <= '0;
      soft_start            <= 1'b0;
      soft_start_mask       <= '0;
      word                  <= '0;
      word_byte             <= '0;
      word_valid            <= 1'b0;
    end else begin
      soft_start <= 1'b0;

      // collect the request
      if (phase == RECEIVE && byte_taken) begin
        wanted <= wanted_next;
        if (opcode_known)
          body <= {body[39:0], data_sample};
        else
          opcode <= data_sample;
        opcode_known <= 1'b1;
      end
      if (request_complete)
        phase <= EXECUTE;

      // answer locally, from the core or from the trace
      if (phase == EXECUTE) begin
        stream <= 1'b0;
        case (opcode)
          OPCODE_WRITE, OPCODE_READ: begin
            if (local_register) begin
              response <= {opcode | 8'h80, STATUS_DONE,
                           opcode == OPCODE_READ && index == INDEX_RESET_STATUS ? {24'h0, reset_status} : 32'h0};
              if (opcode == OPCODE_WRITE && index == INDEX_SOFT_RESET)
                soft_request <= body[7:0];
              phase <= SEND;
            end else if (launched && response_valid && response_tag == access_tag) begin
              response <= {opcode | 8'h80, response_error ? STATUS_NO_ANSWER : STATUS_DONE,
                           opcode == OPCODE_READ ? response_data : 32'h0};
              phase    <= SEND;
            end else if (core_in_reset) begin
              response <= {opcode | 8'h80, STATUS_CORE_RESET, 32'h0};
              phase    <= SEND;
            end
            response_left <= opcode == OPCODE_READ ? 3'd6 : 3'd2;
          end

          OPCODE_READOUT: begin
            if (readout_sdram_ready) begin
              response   <= {OPCODE_READOUT | 8'h80, STATUS_DONE, 32'h0};
              stream     <= body[15:0] != 16'h0;
              words_left <= {body[15:0], 2'b00};
              zero_fill  <= 1'b0;
              readout_request_valid <= body[15:0] != 16'h0;
              readout_first         <= body[37:16];
              readout_count         <= body[15:0];
            end else begin
              response <= {OPCODE_READOUT | 8'h80, STATUS_NO_SDRAM, 32'h0};
            end
            response_left <= 3'd2;
            phase         <= SEND;
          end

          default: begin
            response      <= {ANSWER_UNKNOWN, 40'h0};
            response_left <= 3'd1;
            phase         <= SEND;
          end
        endcase
        if (access_launch)
          launched <= 1'b1;
      end

      // hand out the response header, then the records
      if (push && response_left != 3'd0) begin
        response      <= {response[39:0], 8'h00};
        response_left <= response_left - 3'd1;
      end

      if (readout_request_valid && (readout_request_ready || !readout_sdram_ready))
        readout_request_valid <= 1'b0;
      if (phase == SEND && stream && !readout_sdram_ready)
        zero_fill <= 1'b1;

      if (push && response_left == 3'd0) begin
        word_byte <= word_byte + 2'd1;
        if (word_byte == 2'd3)
          word_valid <= 1'b0;
      end
      if (word_load) begin
        word       <= zero_fill ? 32'h0 : readout_data;
        word_byte  <= '0;
        word_valid <= 1'b1;
        words_left <= words_left - 18'd1;
      end

      // Start the requested domain resets once the last byte of the
      // response has moved, so a reset of this domain cannot cut it.
      if (send_done) begin
        phase           <= RECEIVE;
        opcode_known    <= 1'b0;
        wanted          <= 3'd1;
        launched        <= 1'b0;
        stream          <= 1'b0;
        soft_start      <= soft_request != 8'h00;
        soft_start_mask <= soft_request;
        soft_request    <= '0;
        if (launched)
          access_tag <= access_tag + 2'd1;
      end
    end
  end

  // byte queue
  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset) begin
      queue_count <= '0;
      queue[0]    <= '0;
      queue[1]    <= '0;
      queue[2]    <= '0;
    end else begin
      queue_count <= queue_after_send + 2'(push);
      if (byte_sent) begin
        queue[0] <= queue[1];
        queue[1] <= queue[2];
      end
      if (push && queue_after_send == 2'd0)
        queue[0] <= push_byte;
      if (push && queue_after_send == 2'd1)
        queue[1] <= push_byte;
      if (push && queue_after_send == 2'd2)
        queue[2] <= push_byte;
    end
  end

  // Drive the pins. The read strobe is held while RXF# is seen high.
  // OE# is raised for a clock before the engine drives the bus, and the bus
  // is released for a clock before OE# falls again.
  assign read_strobe_next   = phase == RECEIVE && !request_complete && output_enable && !rxf_sample
                              && wanted_next > in_flight;
  assign output_enable_next = phase == RECEIVE && !request_complete && !drive && (output_enable || !rxf_sample);

  // Launch a write strobe for the next edge only while TXE# is low at this
  // edge, and offer the byte after the one on the pins, which is then taken.
  // TXE# of this edge comes from its input delay through one LUT into the
  // WR# output register, a path that the USB timing budget covers and
  // nextpnr does not time. The byte needs no flag, because no strobe follows
  // a refusal. The bridge's own state takes the registered TXE# a clock
  // later, so the path ends at the WR# register and the registered copy.
  logic write_candidate;
  logic write_candidate_seen;

  assign write_strobe      = write_candidate_seen && !txe_sample;
  assign write_candidate   = drive && (write_strobe ? queue_after_send >= 2'd2 : queue_after_send != 2'd0);
  assign write_strobe_next = write_candidate && !txe_level;
  assign data_next         = write_strobe ? pending_second : pending_head;

  always_ff @(posedge usb_clk or posedge usb_reset) begin
    if (usb_reset) begin
      read_strobe          <= 1'b0;
      write_candidate_seen <= 1'b0;
      output_enable        <= 1'b0;
      drive                <= 1'b0;
    end else begin
      read_strobe          <= read_strobe_next;
      write_candidate_seen <= write_candidate;
      output_enable        <= output_enable_next;
      drive                <= phase == SEND && !output_enable && !send_done;
    end
  end

  // SOFT_RESET pulses, kept outside the reset of this domain
  logic [7:0] soft_mask;
  logic [4:0] soft_count;

  always_ff @(posedge usb_clk or posedge power_reset) begin
    if (power_reset) begin
      soft_mask  <= '0;
      soft_count <= '0;
    end else if (soft_start) begin
      soft_mask  <= soft_start_mask | (soft_count != 5'd0 ? soft_mask : 8'h00);
      soft_count <= 5'd16;
    end else if (soft_count != 5'd0) begin
      soft_count <= soft_count - 5'd1;
      if (soft_count == 5'd1)
        soft_mask <= '0;
    end
  end

  assign soft_reset = soft_mask;

endmodule
