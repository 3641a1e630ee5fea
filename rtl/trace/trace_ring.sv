// Trace ring writer and readout reader

module trace_ring #(
  // Lowered only by a testbench, to make the ring wrap within a short run
  parameter int RING_RECORDS = 4194304
) (
  input  logic         clock,
  input  logic         reset,

  // records, clear flag in bit 129 and store flag in bit 128
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [129:0] record_data,

  // ring registers
  output logic [21:0]  write_pointer,
  output logic [31:0]  wraps,
  output logic [31:0]  records,

  // readout request and words
  input  logic         readout_abort,
  input  logic         readout_start,
  input  logic [21:0]  readout_first,
  input  logic [15:0]  readout_count,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [31:0]  word_data,

  // SDRAM controller
  output logic         access_valid,
  input  logic         access_ready,
  output logic         access_write,
  output logic [20:0]  access_burst,
  output logic [255:0] access_data,
  output logic [7:0]   access_word_enable,
  input  logic         read_valid,
  input  logic [31:0]  read_data
);

  localparam int LONE_WAIT     = 64;
  localparam int STAGING_WORDS = 32;
  localparam int READER_STREAK = 4;

  // The ring is a power of two of at least four records, so that an index
  // wraps at its width and a burst of two records never reaches the old
  // pointer.
  localparam int RING_BITS = $clog2(RING_RECORDS);

  if (RING_RECORDS < 4 || RING_RECORDS > 4194304 || RING_RECORDS != 2 ** RING_BITS)
    $error("trace_ring: RING_RECORDS %0d is not a power of two from 4 to 4194304", RING_RECORDS);

  // writer pair buffer
  logic [255:0] pair_data;
  logic [1:0]   pair_filled;
  logic [20:0]  pair_burst;
  logic [RING_BITS-1:0] fill_pointer;
  logic [6:0]   lone_count;
  logic         write_request;
  logic         write_accept;
  logic         clear_record;
  logic         store_record;

  assign clear_record  = record_data[129];
  assign store_record  = record_data[128];
  assign write_request = pair_filled[1] || (pair_filled[0] && lone_count == 7'(LONE_WAIT));
  assign record_ready  = !write_request;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      pair_data     <= '0;
      pair_filled   <= '0;
      pair_burst    <= '0;
      fill_pointer  <= '0;
      lone_count    <= '0;
      write_pointer <= '0;
      wraps         <= '0;
      records       <= '0;
    end else begin
      if (pair_filled == 2'b01 && lone_count != 7'(LONE_WAIT))
        lone_count <= lone_count + 1'b1;

      // take a record, or empty the ring first on a clear
      if (record_valid && record_ready) begin
        if (clear_record) begin
          pair_filled   <= {1'b0, store_record};
          pair_burst    <= '0;
          fill_pointer  <= RING_BITS'(store_record);
          write_pointer <= '0;
          wraps         <= '0;
          records       <= '0;
          lone_count    <= '0;
          if (store_record)
            pair_data[127:0] <= record_data[127:0];
        end else if (store_record) begin
          pair_filled[fill_pointer[0]] <= 1'b1;
          pair_burst                   <= 21'(fill_pointer[RING_BITS-1:1]);
          fill_pointer                 <= fill_pointer + 1'b1;
          if (fill_pointer[0])
            pair_data[255:128] <= record_data[127:0];
          else
            pair_data[127:0] <= record_data[127:0];
        end
      end

      // commit the burst once the controller takes it
      if (write_accept) begin
        pair_filled   <= '0;
        lone_count    <= '0;
        write_pointer <= 22'(fill_pointer);
        records       <= records + 32'(pair_filled[0]) + 32'(pair_filled[1]);
        if (22'(fill_pointer) < write_pointer)
          wraps <= wraps + 1'b1;
      end
    end
  end

  // readout reader
  logic        reading;
  logic [RING_BITS-1:0] read_record;
  logic [15:0] read_left;
  logic [5:0]  reserved;
  logic        read_request;
  logic        read_accept;
  logic [1:0]  read_keep;
  logic [1:0]  read_taken;

  assign read_keep[0]  = !read_record[0];
  assign read_keep[1]  = read_record[0] || read_left > 1;
  assign read_taken    = read_keep[0] && read_keep[1] ? 2'd2 : 2'd1;
  assign read_request  = reading && !readout_abort && 7'(reserved) + 7'd8 <= 7'(STAGING_WORDS);

  // keep masks of the bursts in flight
  logic [1:0] keep_queue [4];
  logic [1:0] keep_write;
  logic [1:0] keep_read;
  logic [2:0] word_index;
  logic       keep_word;
  logic       staging_push;
  logic       staging_pop;

  assign keep_word    = keep_queue[keep_read][word_index[2]];
  assign staging_push = read_valid && keep_word;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reading     <= 1'b0;
      read_record <= '0;
      read_left   <= '0;
      reserved    <= '0;
      keep_write  <= '0;
      keep_read   <= '0;
      word_index  <= '0;
      for (int entry = 0; entry < 4; entry++)
        keep_queue[entry] <= '0;
    end else begin
      if (readout_abort) begin
        reading   <= 1'b0;
        read_left <= '0;
      end else if (readout_start && !reading) begin
        reading     <= readout_count != 0;
        read_record <= readout_first[RING_BITS-1:0];
        read_left   <= readout_count;
      end else if (read_accept) begin
        read_record <= read_record + RING_BITS'(read_taken);
        read_left   <= read_left - 16'(read_taken);
        if (read_left == 16'(read_taken))
          reading <= 1'b0;
      end

      // Drop the words still in flight when the readout is cut, by clearing
      // the keep masks of their bursts.
      if (readout_abort) begin
        for (int entry = 0; entry < 4; entry++)
          keep_queue[entry] <= '0;
      end else if (read_accept) begin
        keep_queue[keep_write] <= read_keep;
      end
      if (read_accept)
        keep_write <= keep_write + 1'b1;
      if (read_valid) begin
        word_index <= word_index + 1'b1;
        if (word_index == 3'd7)
          keep_read <= keep_read + 1'b1;
      end

      if (readout_abort)
        reserved <= '0;
      else
        reserved <= reserved + (read_accept ? 6'(read_taken) * 6'd4 : 6'd0) - 6'(staging_pop);
    end
  end

  // staging buffer ahead of the clock crossing
  logic [4:0] staging_write;
  logic [4:0] staging_read;
  logic [5:0] staging_count;

  ram_distributed #(
    .WIDTH (32),
    .DEPTH (STAGING_WORDS)
  ) staging (
    .clock         (clock),
    .write_enable  (staging_push),
    .write_address (staging_write),
    .write_data    (read_data),
    .read_address  (staging_read),
    .read_data     (word_data)
  );

  assign word_valid  = staging_count != 0;
  assign staging_pop = word_valid && word_ready;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      staging_write <= '0;
      staging_read  <= '0;
      staging_count <= '0;
    end else if (readout_abort) begin
      staging_write <= '0;
      staging_read  <= '0;
      staging_count <= '0;
    end else begin
      if (staging_push)
        staging_write <= staging_write + 1'b1;
      if (staging_pop)
        staging_read <= staging_read + 1'b1;
      staging_count <= staging_count + 6'(staging_push) - 6'(staging_pop);
    end
  end

  // Serve the writer first while it holds or waits for records, because it
  // must never fall behind the capture. Once the reader has the controller it
  // keeps it for up to four bursts, so that a readout does not turn the data
  // bus around for every burst.
  logic        writer_wants;
  logic        reader_selected;
  logic [1:0]  reader_streak;
  logic        choose_reader;

  assign writer_wants = write_request || record_valid;

  always_comb begin
    if (access_valid && !access_ready)
      choose_reader = reader_selected;
    else if (reader_selected && read_request && reader_streak != 2'(READER_STREAK - 1))
      choose_reader = 1'b1;
    else if (writer_wants)
      choose_reader = 1'b0;
    else
      choose_reader = read_request;
  end

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      reader_selected <= 1'b0;
      reader_streak   <= '0;
    end else begin
      reader_selected <= choose_reader;
      if (read_accept)
        reader_streak <= reader_selected ? reader_streak + 1'b1 : 2'd0;
      else if (write_accept)
        reader_streak <= '0;
    end
  end

  assign access_valid       = reader_selected ? read_request : write_request;
  assign access_write       = !reader_selected;
  assign access_burst       = reader_selected ? 21'(read_record[RING_BITS-1:1]) : pair_burst;
  assign access_data        = pair_data;
  assign access_word_enable = {{4{pair_filled[1]}}, {4{pair_filled[0]}}};
  assign write_accept       = access_valid && access_ready && !reader_selected;
  assign read_accept        = access_valid && access_ready && reader_selected;

endmodule
