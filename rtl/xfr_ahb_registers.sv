// AHB-Lite register block
module xfr_ahb_registers (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         reset_enable,
  input  logic         bus_reset_n,
  input  logic         core_reset_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Handshake with the core side
  output logic         access_request,
  output logic [2:0]   access_operation,
  output logic [10:0]  access_address,
  output logic [127:0] access_data,
  input  logic         access_acknowledge,
  input  logic [127:0] response_data,
  input  logic [31:0]  snapshot_data,

  // Control to the core side
  output logic         count_enable
);

  localparam logic [31:0] IDENTIFIER = 32'h5846_5201;
  localparam logic [3:0] WORD_CONTROL = 4'h1;
  localparam logic [3:0] WORD_ERROR = 4'h3;
  localparam logic [3:0] WORD_ADDRESS = 4'h4;
  localparam logic [3:0] WORD_COMMAND = 4'h5;
  localparam logic [2:0] OPERATION_READ = 3'd1;
  localparam logic [2:0] OPERATION_WRITE = 3'd2;
  localparam logic [2:0] OPERATION_CLEAR = 3'd3;

  typedef enum logic [2:0] {
    STATE_READY,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND,
    STATE_COMMAND,
    STATE_CORE,
    STATE_HELD
  } state_t;

  typedef enum logic [1:0] {
    HANDSHAKE_IDLE,
    HANDSHAKE_WAIT,
    HANDSHAKE_CONFIRM,
    HANDSHAKE_RELEASE
  } handshake_t;

  state_t      state_q;
  state_t      next_state;
  state_t      held_state;
  handshake_t  handshake_q;
  logic        hreadyout_q;
  logic        hresp_q;

  logic        bus_reset;
  logic        running;
  logic        core_running;
  logic        core_in_reset;
  logic        acknowledge_seen;

  logic        transfer;
  logic [3:0]  word;
  logic        known_word;
  logic        read_only_word;
  logic        fault;

  logic        phase_valid_q;
  logic        phase_fault_q;
  logic        phase_write_q;
  logic [3:0]  phase_word_q;
  logic        register_write;
  logic        held_fault;

  logic [2:0]  core_operation_q;
  logic [2:0]  quiet_count_q;
  logic        quiet;
  logic        confirm_q;
  logic        owner_clear_q;
  logic        open_clear;
  logic        open_access;
  logic        open;
  logic        core_error;
  logic        core_done;
  logic        read_done;
  logic        snapshot_done;

  logic        count_enable_q;
  logic        clear_pending_q;
  logic        core_reset_error_q;
  logic        decode_error_q;
  logic [10:0] buffer_address_q;
  logic [31:0] buffer_data [4];
  logic [31:0] counter_value_q;
  logic        held_clock;
  logic        counter_clock;

  // Decode of an address phase
  function automatic state_t decode(input logic address_fault, input logic address_write, input logic [3:0] address_word);
    if (address_fault)
      return STATE_ERROR_FIRST;
    else if (address_write && address_word == WORD_COMMAND)
      return STATE_COMMAND;
    else if (!address_write && address_word[3:2] == 2'b10)
      return STATE_CORE;
    else
      return STATE_READY;
  endfunction

  // Bus reset and block reset
  // The port registers take hresetn directly, so they register an address phase from the first edge after the release. An edge inside the release's setup or hold window sees an idle bus, because the master was still in reset before it, so no transfer is registered there whichever way these registers resolve.
  assign bus_reset = !bus_reset_n;
  assign running = !reset;

  // Core reset flag
  // The flag is set asynchronously by the core reset. These two flops have no set or clear, and the rest of the block uses only their output.
  xfr_sync u_core_reset_sync (
    .clock    (clock),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  assign core_in_reset = !core_running;

  // Acknowledge from the core clock
  xfr_sync u_acknowledge_sync (
    .clock    (clock),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_seen)
  );

  // Address phase decode
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[5:2];
  assign known_word = ahb_haddr[11:6] == 6'd0 && ahb_haddr[1:0] == 2'd0 && (word <= 4'h5 || word >= 4'h8);
  assign read_only_word = word == 4'h0 || word == 4'h2 || word[3:2] == 2'b10;
  assign fault = ahb_hsize != 3'd2 || !known_word || (ahb_hwrite && read_only_word);

  // Data phase
  always_ff @(posedge clock) begin
    if (bus_reset) begin
      phase_valid_q <= 1'b0;
      phase_fault_q <= 1'b0;
      phase_write_q <= 1'b0;
      phase_word_q <= '0;
    end else if (ahb_hready) begin
      phase_valid_q <= transfer && !fault;
      phase_fault_q <= transfer && fault;
      phase_write_q <= ahb_hwrite;
      phase_word_q <= word;
    end
  end

  assign register_write = phase_valid_q && phase_write_q && state_q == STATE_READY;

  // Response sequence
  // A BUFFER_COMMAND write always takes one wait state, because its value is known only in the data phase.
  // A transfer registered while the block is still in reset waits in STATE_HELD and is decoded at the first edge out of reset, so its data phase never ends while the registers behind it are in reset.
  assign held_state = decode(phase_fault_q, phase_write_q, phase_word_q);
  assign held_fault = state_q == STATE_HELD && running && phase_fault_q;

  always_comb begin
    next_state = state_q;
    case (state_q)
      STATE_READY, STATE_ERROR_SECOND: begin
        if (transfer && !running)
          next_state = STATE_HELD;
        else if (transfer)
          next_state = decode(fault, ahb_hwrite, word);
        else
          next_state = STATE_READY;
      end
      STATE_HELD: begin
        if (running)
          next_state = held_state;
      end
      STATE_ERROR_FIRST: begin
        next_state = STATE_ERROR_SECOND;
      end
      STATE_COMMAND: begin
        if (ahb_hwdata == 32'd1 || ahb_hwdata == 32'd2)
          next_state = STATE_CORE;
        else
          next_state = STATE_READY;
      end
      STATE_CORE: begin
        if (core_error)
          next_state = STATE_ERROR_FIRST;
        else if (core_done)
          next_state = STATE_READY;
      end
      default: begin
        next_state = STATE_READY;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (bus_reset) begin
      state_q <= STATE_READY;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      state_q <= next_state;
      hreadyout_q <= next_state == STATE_READY || next_state == STATE_ERROR_SECOND;
      hresp_q <= next_state == STATE_ERROR_FIRST || next_state == STATE_ERROR_SECOND;
    end
  end

  // Outputs during reset
  // HREADYOUT rises and HRESP clears as soon as the fabric reset is asserted, before the first edge resets the port registers, which then hold both. The reset register keeps the HREADYOUT term off after a release, so it never ends a held data phase.
  assign ahb_hreadyout = hreadyout_q || (!reset_enable && !reset);
  assign ahb_hresp = hresp_q && reset_enable;

  // Operation of a core access
  always_ff @(posedge clock) begin
    if (bus_reset)
      core_operation_q <= '0;
    else if (state_q == STATE_COMMAND)
      core_operation_q <= ahb_hwdata[1] ? OPERATION_WRITE : OPERATION_READ;
    else if (transfer)
      core_operation_q <= {1'b1, word[1:0]};
  end

  // Quiet time before a request
  // A request opens only after the acknowledge has been seen low for eight cycles, longer than a handshake round trip, so an acknowledge left over from before a reset is never taken for a new one.
  always_ff @(posedge clock) begin
    if (reset)
      quiet_count_q <= '0;
    else if (acknowledge_seen)
      quiet_count_q <= '0;
    else if (quiet_count_q != 3'd7)
      quiet_count_q <= quiet_count_q + 3'd1;
  end

  assign quiet = quiet_count_q == 3'd7 && !acknowledge_seen;

  // Open a request
  // A pending counter clear goes first, so a later counter read sees it.
  assign open_clear = handshake_q == HANDSHAKE_IDLE && clear_pending_q && quiet && !core_in_reset;
  assign open_access = handshake_q == HANDSHAKE_IDLE && state_q == STATE_CORE && !clear_pending_q && quiet && !core_in_reset;
  assign open = open_clear || open_access;

  // Request and acknowledge
  // After the acknowledge is seen, the access waits two more cycles for the core reset flag. A core reset that follows the acknowledge within a core cycle then still ends the access in ERROR.
  always_ff @(posedge clock) begin
    if (reset) begin
      handshake_q <= HANDSHAKE_IDLE;
      access_request <= 1'b0;
      confirm_q <= 1'b0;
      owner_clear_q <= 1'b0;
    end else begin
      case (handshake_q)
        HANDSHAKE_IDLE: begin
          if (open) begin
            handshake_q <= HANDSHAKE_WAIT;
            access_request <= 1'b1;
            owner_clear_q <= open_clear;
          end
        end
        HANDSHAKE_WAIT: begin
          confirm_q <= 1'b0;
          if (core_in_reset) begin
            handshake_q <= HANDSHAKE_RELEASE;
            access_request <= 1'b0;
          end else if (acknowledge_seen) begin
            handshake_q <= HANDSHAKE_CONFIRM;
            access_request <= 1'b0;
          end
        end
        HANDSHAKE_CONFIRM: begin
          confirm_q <= 1'b1;
          if (core_in_reset || confirm_q)
            handshake_q <= HANDSHAKE_RELEASE;
        end
        default: begin
          if (!acknowledge_seen)
            handshake_q <= HANDSHAKE_IDLE;
        end
      endcase
    end
  end

  assign core_error = state_q == STATE_CORE && core_in_reset;
  assign core_done = state_q == STATE_CORE && handshake_q == HANDSHAKE_CONFIRM && confirm_q && !owner_clear_q && !core_in_reset;
  assign read_done = core_done && core_operation_q == OPERATION_READ;
  assign snapshot_done = core_done && core_operation_q[2];

  // Held request registers
  // They have no reset, so they stay stable for the core side even across a fabric reset.
  xfr_clock_gate u_held_gate (
    .clock       (clock),
    .enable      (open),
    .test_enable (test_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    access_operation <= open_clear ? OPERATION_CLEAR : core_operation_q;
    access_address <= buffer_address_q;
    access_data <= {buffer_data[3], buffer_data[2], buffer_data[1], buffer_data[0]};
  end

  // CONTROL
  always_ff @(posedge clock) begin
    if (reset) begin
      count_enable_q <= 1'b1;
      clear_pending_q <= 1'b0;
    end else begin
      if (register_write && phase_word_q == WORD_CONTROL)
        count_enable_q <= ahb_hwdata[0];
      if (register_write && phase_word_q == WORD_CONTROL && ahb_hwdata[1])
        clear_pending_q <= 1'b1;
      else if (open_clear || core_in_reset)
        clear_pending_q <= 1'b0;
    end
  end

  assign count_enable = count_enable_q;

  // ERROR
  // A new error wins over a clear of the same bit.
  always_ff @(posedge clock) begin
    if (reset) begin
      core_reset_error_q <= 1'b0;
      decode_error_q <= 1'b0;
    end else begin
      core_reset_error_q <= core_error || (core_reset_error_q && !(register_write && phase_word_q == WORD_ERROR && ahb_hwdata[0]));
      decode_error_q <= (transfer && fault) || held_fault || (decode_error_q && !(register_write && phase_word_q == WORD_ERROR && ahb_hwdata[1]));
    end
  end

  // BUFFER_ADDRESS
  always_ff @(posedge clock) begin
    if (reset)
      buffer_address_q <= '0;
    else if (register_write && phase_word_q == WORD_ADDRESS)
      buffer_address_q <= ahb_hwdata[10:0];
  end

  // BUFFER_DATA0 to BUFFER_DATA3
  for (genvar index = 0; index < 4; index++) begin : g_buffer_data
    logic        data_write;
    logic        data_clock;
    logic [31:0] data_q;

    assign data_write = register_write && phase_word_q == 4'(12 + index);

    xfr_clock_gate u_data_gate (
      .clock       (clock),
      .enable      (reset || data_write || read_done),
      .test_enable (test_enable),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (reset)
        data_q <= '0;
      else if (read_done)
        data_q <= response_data[32*index +: 32];
      else
        data_q <= ahb_hwdata;
    end

    assign buffer_data[index] = data_q;
  end

  // Counter value of a read
  xfr_clock_gate u_counter_gate (
    .clock       (clock),
    .enable      (snapshot_done),
    .test_enable (test_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    counter_value_q <= snapshot_data;
  end

  // Read data
  always_comb begin
    case (phase_word_q)
      4'h0: ahb_hrdata = IDENTIFIER;
      4'h1: ahb_hrdata = {31'd0, count_enable_q};
      4'h2: ahb_hrdata = {30'd0, handshake_q != HANDSHAKE_IDLE, core_in_reset};
      4'h3: ahb_hrdata = {30'd0, decode_error_q, core_reset_error_q};
      4'h4: ahb_hrdata = {21'd0, buffer_address_q};
      4'h8, 4'h9, 4'ha, 4'hb: ahb_hrdata = counter_value_q;
      4'hc: ahb_hrdata = buffer_data[0];
      4'hd: ahb_hrdata = buffer_data[1];
      4'he: ahb_hrdata = buffer_data[2];
      4'hf: ahb_hrdata = buffer_data[3];
      default: ahb_hrdata = '0;
    endcase
  end

  // Invariants
  error_two_cycles: assert property (@(posedge clock) disable iff (reset !== 1'b0 || reset_enable !== 1'b1) state_q == STATE_ERROR_FIRST |=> state_q == STATE_ERROR_SECOND)
    else $error("ERROR response not two cycles");
  held_in_reset: assert property (@(posedge clock) disable iff (bus_reset_n !== 1'b1) reset && (phase_valid_q || phase_fault_q) |-> !ahb_hreadyout)
    else $error("data phase ended while the block is in reset");
  request_held: assert property (@(posedge clock) disable iff (reset !== 1'b0 || reset_enable !== 1'b1) access_request |-> handshake_q == HANDSHAKE_WAIT)
    else $error("request open outside its wait");

endmodule
