// SDR SDRAM controller, BL8

module sdram_controller #(
  parameter int POWER_UP_CLOCKS   = 20000,
  parameter int REFRESH_CLOCKS    = 740,
  parameter int READ_CAPTURE_EDGE = 4
) (
  input  logic         clock,
  input  logic         reset,
  output logic         initialised,
  output logic [15:0]  refreshes,

  // bursts of eight words, word n of the burst in bits 32n+31:32n
  input  logic         access_valid,
  output logic         access_ready,
  input  logic         access_write,
  input  logic [20:0]  access_burst,
  input  logic [255:0] access_data,
  input  logic [7:0]   access_word_enable,
  output logic         read_valid,
  output logic [31:0]  read_data,

  // to the I/O registers of sdram_io, one clock ahead of the pins
  output logic [3:0]   io_command,
  output logic [1:0]   io_bank,
  output logic [12:0]  io_address,
  output logic [3:0]   io_mask,
  output logic [31:0]  io_write_data,
  output logic         io_write_drive,
  input  logic [31:0]  io_read_data
);

  // clock counts at 100 MHz
  localparam int T_RCD   = 2;
  localparam int T_RP    = 2;
  localparam int T_RAS   = 5;
  localparam int T_RC    = 6;
  localparam int T_RFC   = 7;
  localparam int T_RRD   = 2;
  localparam int T_MRD   = 2;
  localparam int BURST   = 8;
  localparam int INIT_REFRESHES = 8;

  // Close a bank no earlier than ten clocks after its last READ or WRITE,
  // which covers the write recovery after the last data word (7 + tWR) and
  // the end of a read burst.
  localparam int ACCESS_TO_PRECHARGE = 10;

  // Start a write no earlier than 13 clocks after a read, so that the
  // SDRAM has released the data bus after its last word (CL + BL, and up to
  // tHZ after the next SDRAM clock edge) before the engine drives it.
  localparam int READ_TO_WRITE = 13;

  // burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'b000_0_00_011_0_011;

  localparam logic [3:0] COMMAND_INHIBIT   = 4'b1111;
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    INIT_WAIT,
    RUN
  } state_t;

  state_t      state;
  logic [14:0] power_up_count;
  logic [3:0]  init_refreshes;

  // bank state and timers
  logic        bank_open [4];
  logic [12:0] bank_row [4];
  logic [3:0]  precharge_wait [4];
  logic [3:0]  activate_wait [4];
  logic [3:0]  access_wait [4];
  logic [3:0]  activate_any_wait;
  logic [3:0]  read_wait;
  logic [3:0]  write_wait;
  logic [3:0]  command_wait;
  logic [9:0]  refresh_count;
  logic        refresh_due;

  // Keep a flag beside each timer that is set when the timer reads zero, so
  // that the command decision starts from single flops.
  logic        precharge_ready [4];
  logic        activate_ready [4];
  logic        access_allowed [4];
  logic        activate_any_ready;
  logic        read_ready;
  logic        write_ready;
  logic        command_ready;

  // Take each request into a register of its own, so that the command
  // decision starts from flops here and ready is a flop too. The next request
  // arrives two clocks after a READ or WRITE, early enough to open its row
  // within the eight clocks of the burst.
  logic         request_valid;
  logic         request_write;
  logic [20:0]  request_burst;
  logic [255:0] request_data;
  logic [7:0]   request_enable;
  logic [1:0]   request_bank;
  logic [12:0]  request_row;
  logic [8:0]   request_column;
  logic         request_open;
  logic         request_hit;

  // Take no request before the SDRAM is initialised, so that the ring
  // counts no record as written while it waits.
  assign access_ready   = !request_valid && initialised;
  assign request_bank   = request_burst[7:6];
  assign request_row    = request_burst[20:8];
  assign request_column = {request_burst[5:0], 3'b000};

  // choose this clock's command
  logic [3:0]  next_command;
  logic [1:0]  next_bank;
  logic [12:0] next_address;
  logic        issue_activate;
  logic        issue_read;
  logic        issue_write;
  logic        issue_precharge;
  logic        issue_precharge_all;
  logic        issue_refresh;
  logic        issue_mode;
  logic        any_open;
  logic        all_precharge_ready;
  logic        all_activate_ready;
  logic        row_hit;

  always_comb begin
    any_open            = 1'b0;
    all_precharge_ready = 1'b1;
    all_activate_ready  = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      any_open            = any_open || bank_open[bank];
      all_precharge_ready = all_precharge_ready && precharge_ready[bank];
      all_activate_ready  = all_activate_ready && activate_ready[bank];
    end
  end

  assign row_hit = request_hit;

  always_comb begin
    issue_activate      = 1'b0;
    issue_read          = 1'b0;
    issue_write         = 1'b0;
    issue_precharge     = 1'b0;
    issue_precharge_all = 1'b0;
    issue_refresh       = 1'b0;
    issue_mode          = 1'b0;
    if (command_ready) begin
      case (state)
        INIT_PRECHARGE: issue_precharge_all = 1'b1;
        INIT_REFRESH:   issue_refresh = all_activate_ready;
        INIT_MODE:      issue_mode = 1'b1;
        RUN: begin
          if (refresh_due) begin
            if (any_open)
              issue_precharge_all = all_precharge_ready;
            else
              issue_refresh = all_activate_ready;
          end else if (request_valid) begin
            if (row_hit) begin
              if (access_allowed[request_bank]) begin
                issue_write = request_write && write_ready;
                issue_read  = !request_write && read_ready;
              end
            end else if (request_open) begin
              issue_precharge = precharge_ready[request_bank];
            end else begin
              issue_activate = activate_ready[request_bank] && activate_any_ready;
            end
          end
        end
        default: ;
      endcase
    end
  end


  // hold the request until its READ or WRITE
  always_ff @(posedge clock or posedge reset) begin
    if (reset)
      request_valid <= 1'b0;
    else if (access_valid && access_ready)
      request_valid <= 1'b1;
    else if (issue_read || issue_write)
      request_valid <= 1'b0;
  end

  // Compare the new request's row with its bank as it is taken, and follow
  // the bank while the request waits, so that no row compare sits in front
  // of the command decision.
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      request_open <= 1'b0;
      request_hit  <= 1'b0;
    end else if (access_valid && access_ready) begin
      request_open <= bank_open[access_burst[7:6]] && !issue_precharge_all;
      request_hit  <= bank_open[access_burst[7:6]] && !issue_precharge_all
                      && bank_row[access_burst[7:6]] == access_burst[20:8];
    end else if (issue_activate) begin
      request_open <= 1'b1;
      request_hit  <= 1'b1;
    end else if (issue_precharge || issue_precharge_all) begin
      request_open <= 1'b0;
      request_hit  <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (access_valid && access_ready) begin
      request_write  <= access_write;
      request_burst  <= access_burst;
      request_data   <= access_data;
      request_enable <= access_word_enable;
    end
  end

  // Keep the chip deselected through the power-up wait, as in reset.
  always_comb begin
    next_command = state == POWER_UP ? COMMAND_INHIBIT : COMMAND_NOP;
    next_bank    = 2'b00;
    next_address = '0;
    if (issue_activate) begin
      next_command = COMMAND_ACTIVE;
      next_bank    = request_bank;
      next_address = request_row;
    end else if (issue_read || issue_write) begin
      next_command = issue_write ? COMMAND_WRITE : COMMAND_READ;
      next_bank    = request_bank;
      next_address = {4'b0000, request_column};
    end else if (issue_precharge) begin
      next_command = COMMAND_PRECHARGE;
      next_bank    = request_bank;
    end else if (issue_precharge_all) begin
      next_command = COMMAND_PRECHARGE;
      next_bank    = 2'b00;
      next_address = 13'h0400;
    end else if (issue_refresh) begin
      next_command = COMMAND_REFRESH;
      next_bank    = 2'b00;
    end else if (issue_mode) begin
      next_command = COMMAND_MODE;
      next_bank    = 2'b00;
      next_address = MODE;
    end
  end

  function automatic logic [3:0] count_down(input logic [3:0] count, input int start);
    logic [3:0] lowered;
    lowered = count == 0 ? 4'd0 : count - 1'b1;
    if (start > 0 && 4'(start - 1) > lowered)
      return 4'(start - 1);
    return lowered;
  endfunction

  // zero flag of count_down's result
  function automatic logic reads_zero(input logic [3:0] count, input int start);
    return start <= 1 && count <= 4'd1;
  endfunction

  // timer starts of this clock's command
  int activate_any_start;
  int read_start;
  int write_start;
  int command_start;
  int precharge_start [4];
  int activate_start [4];
  int access_start [4];

  always_comb begin
    activate_any_start = issue_activate ? T_RRD : 0;
    read_start         = (issue_read || issue_write) ? BURST : 0;
    write_start        = issue_read ? READ_TO_WRITE : issue_write ? BURST : 0;
    command_start      = issue_refresh ? T_RFC : issue_mode ? T_MRD : 0;
    for (int bank = 0; bank < 4; bank++) begin
      logic selected;
      selected = request_bank == 2'(bank);
      precharge_start[bank] = (selected && issue_activate) ? T_RAS :
                              (selected && (issue_read || issue_write)) ? ACCESS_TO_PRECHARGE : 0;
      activate_start[bank]  = (selected && issue_activate) ? T_RC :
                              ((selected && issue_precharge) || issue_precharge_all) ? T_RP : 0;
      access_start[bank]    = (selected && issue_activate) ? T_RCD : 0;
    end
  end

  // sequence, bank state and timers
  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      state             <= POWER_UP;
      power_up_count    <= '0;
      init_refreshes    <= '0;
      initialised       <= 1'b0;
      refreshes         <= '0;
      refresh_count     <= '0;
      refresh_due       <= 1'b0;
      activate_any_wait <= '0;
      read_wait         <= '0;
      write_wait        <= '0;
      command_wait      <= '0;
      activate_any_ready <= 1'b1;
      read_ready         <= 1'b1;
      write_ready        <= 1'b1;
      command_ready      <= 1'b1;
      for (int bank = 0; bank < 4; bank++) begin
        bank_open[bank]       <= 1'b0;
        bank_row[bank]        <= '0;
        precharge_wait[bank]  <= '0;
        activate_wait[bank]   <= '0;
        access_wait[bank]     <= '0;
        precharge_ready[bank] <= 1'b1;
        activate_ready[bank]  <= 1'b1;
        access_allowed[bank]     <= 1'b1;
      end
    end else begin
      // initialisation
      case (state)
        POWER_UP: begin
          power_up_count <= power_up_count + 1'b1;
          if (power_up_count == 15'(POWER_UP_CLOCKS - 1))
            state <= INIT_PRECHARGE;
        end
        INIT_PRECHARGE: if (issue_precharge_all) state <= INIT_REFRESH;
        INIT_REFRESH: if (issue_refresh) begin
          init_refreshes <= init_refreshes + 1'b1;
          if (init_refreshes == 4'(INIT_REFRESHES - 1))
            state <= INIT_MODE;
        end
        INIT_MODE: if (issue_mode) state <= INIT_WAIT;
        INIT_WAIT: if (command_ready) begin
          state       <= RUN;
          initialised <= 1'b1;
        end
        default: ;
      endcase

      // refresh interval, counted from each REFRESH command
      if (issue_refresh) begin
        refresh_count <= '0;
        refresh_due   <= 1'b0;
        refreshes     <= refreshes + 1'b1;
      end else begin
        if (refresh_count != 10'h3FF)
          refresh_count <= refresh_count + 1'b1;
        if (state == RUN && refresh_count >= 10'(REFRESH_CLOCKS - 1))
          refresh_due <= 1'b1;
      end

      // shared timers
      activate_any_wait  <= count_down(activate_any_wait, activate_any_start);
      read_wait          <= count_down(read_wait, read_start);
      write_wait         <= count_down(write_wait, write_start);
      command_wait       <= count_down(command_wait, command_start);
      activate_any_ready <= reads_zero(activate_any_wait, activate_any_start);
      read_ready         <= reads_zero(read_wait, read_start);
      write_ready        <= reads_zero(write_wait, write_start);
      command_ready      <= reads_zero(command_wait, command_start);

      // bank timers
      for (int bank = 0; bank < 4; bank++) begin
        logic selected;
        selected = request_bank == 2'(bank);
        precharge_wait[bank]  <= count_down(precharge_wait[bank], precharge_start[bank]);
        activate_wait[bank]   <= count_down(activate_wait[bank], activate_start[bank]);
        access_wait[bank]     <= count_down(access_wait[bank], access_start[bank]);
        precharge_ready[bank] <= reads_zero(precharge_wait[bank], precharge_start[bank]);
        activate_ready[bank]  <= reads_zero(activate_wait[bank], activate_start[bank]);
        access_allowed[bank]  <= reads_zero(access_wait[bank], access_start[bank]);
        if (selected && issue_activate) begin
          bank_open[bank] <= 1'b1;
          bank_row[bank]  <= request_row;
        end else if ((selected && issue_precharge) || issue_precharge_all) begin
          bank_open[bank] <= 1'b0;
        end
      end
    end
  end

  // command, address and write data registers
  logic [3:0]   command_register;
  logic [1:0]   bank_register;
  logic [12:0]  address_register;
  logic [3:0]   mask_register;
  logic [31:0]  data_register;
  logic         drive_register;
  logic [223:0] write_words;
  logic [6:0]   write_enables;
  logic [2:0]   write_left;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      command_register <= COMMAND_INHIBIT;
      bank_register    <= '0;
      address_register <= '0;
      mask_register    <= '1;
      data_register    <= '0;
      drive_register   <= 1'b0;
      write_words      <= '0;
      write_enables    <= '0;
      write_left       <= '0;
    end else begin
      command_register <= next_command;
      bank_register    <= next_bank;
      address_register <= next_address;

      // send the burst's words on the clocks after its WRITE
      if (issue_write) begin
        data_register  <= request_data[31:0];
        mask_register  <= {4{!request_enable[0]}};
        drive_register <= 1'b1;
        write_words    <= request_data[255:32];
        write_enables  <= request_enable[7:1];
        write_left     <= 3'(BURST - 1);
      end else if (write_left != 0) begin
        data_register  <= write_words[31:0];
        mask_register  <= {4{!write_enables[0]}};
        drive_register <= 1'b1;
        write_words    <= {32'd0, write_words[223:32]};
        write_enables  <= {1'b0, write_enables[6:1]};
        write_left     <= write_left - 1'b1;
      end else begin
        mask_register  <= {4{!initialised}};
        drive_register <= 1'b0;
      end
    end
  end

  // The input registers take word 0 on the READ_CAPTURE_EDGE-th edge after
  // the READ leaves its output register, which is one clock behind the
  // command register here.
  localparam int READ_DELAY = READ_CAPTURE_EDGE + 1;

  logic [READ_DELAY-1:0] read_pipe;
  logic [3:0]            read_left;

  always_ff @(posedge clock or posedge reset) begin
    if (reset) begin
      read_pipe <= '0;
      read_left <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_DELAY-2:0], issue_read};
      if (read_pipe[READ_DELAY-1])
        read_left <= 4'(BURST);
      else if (read_left != 0)
        read_left <= read_left - 1'b1;
    end
  end

  assign read_valid = read_left != 0;
  assign read_data  = io_read_data;

  assign io_command     = command_register;
  assign io_bank        = bank_register;
  assign io_address     = address_register;
  assign io_mask        = mask_register;
  assign io_write_data  = data_register;
  assign io_write_drive = drive_register;

`ifndef SYNTHESIS
  // check the flags against the timers and rows that they stand for
  logic reset_seen = 1'b0;

  always @(posedge clock or posedge reset) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert (precharge_ready[bank] == (precharge_wait[bank] == 0))
          else $error("sdram_controller %m: precharge flag of bank %0d", bank);
        assert (activate_ready[bank] == (activate_wait[bank] == 0))
          else $error("sdram_controller %m: activate flag of bank %0d", bank);
        assert (access_allowed[bank] == (access_wait[bank] == 0))
          else $error("sdram_controller %m: access flag of bank %0d", bank);
      end
      assert (activate_any_ready == (activate_any_wait == 0) && read_ready == (read_wait == 0)
              && write_ready == (write_wait == 0) && command_ready == (command_wait == 0))
        else $error("sdram_controller %m: shared timer flag");
      assert (!request_valid || (request_open == bank_open[request_bank]
              && request_hit == (bank_open[request_bank] && bank_row[request_bank] == request_row)))
        else $error("sdram_controller %m: request row flags");
    end
  end

  // check the refresh interval, 781 clocks at most
  int unsigned since_refresh;
  logic        refreshed_once;

  always @(posedge clock or posedge reset) begin
    if (reset) begin
      since_refresh  <= 0;
      refreshed_once <= 1'b0;
    end else if (issue_refresh) begin
      since_refresh  <= 0;
      refreshed_once <= 1'b1;
    end else begin
      since_refresh <= since_refresh + 1;
      if (refreshed_once && state == RUN && since_refresh == 781)
        $error("sdram_controller %m: no REFRESH for 781 clocks");
    end
  end
`endif

endmodule
