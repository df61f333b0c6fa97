// Bank arbiter and request register
module xfr_bank_arbiter (
  input  logic              clock,
  input  logic              reset,
  input  logic              port_reset_n,
  input  logic              test_enable,
  input  logic [6:0]        request,
  input  logic [6:0]        request_write,
  input  logic [6:0][7:0]   request_row,
  input  logic [6:0][127:0] request_data,
  output logic [6:0]        grant,
  output logic              bank_enable,
  output logic              bank_write,
  output logic [7:0]        bank_address,
  output logic [127:0]      bank_write_data,
  output logic [5:0]        bank_station
);

  logic [6:0]   priority_mask_q;
  logic [6:0]   masked_request;
  logic [6:0]   masked_grant;
  logic [6:0]   plain_grant;
  logic         masked_seen;
  logic         plain_seen;
  logic         granted_below;
  logic         any_request;
  logic [6:0]   next_priority_mask;
  logic         next_write;
  logic [7:0]   next_row;
  logic [127:0] next_data;
  logic [5:0]   next_station;
  logic         request_clock;

  // Round robin
  // Requesters at or above the pointer come first. Both priority chains are seven bits, which keeps the grant loop short.
  assign any_request = |request;
  assign masked_request = request & priority_mask_q;

  always_comb begin
    masked_seen = 1'b0;
    plain_seen = 1'b0;
    for (int index = 0; index < 7; index++) begin
      masked_grant[index] = masked_request[index] && !masked_seen;
      plain_grant[index] = request[index] && !plain_seen;
      masked_seen = masked_seen || masked_request[index];
      plain_seen = plain_seen || request[index];
    end
  end

  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // Pointer moves past the winner
  always_comb begin
    granted_below = 1'b0;
    for (int index = 0; index < 7; index++) begin
      next_priority_mask[index] = granted_below;
      granted_below = granted_below || grant[index];
    end
  end

  always_ff @(posedge clock) begin
    if (reset)
      priority_mask_q <= '1;
    else if (any_request)
      priority_mask_q <= next_priority_mask;
  end

  // Winner's request
  // Each grant bit selects 137 bits here. Its buffer tree is the widest part of the grant loop, so the arbiter belongs beside its bank request register.
  always_comb begin
    next_write = 1'b0;
    next_row = '0;
    next_data = '0;
    for (int index = 0; index < 7; index++) begin
      next_write = next_write | (grant[index] & request_write[index]);
      next_row = next_row | (request_row[index] & {8{grant[index]}});
      next_data = next_data | (request_data[index] & {128{grant[index]}});
    end
  end

  // Push station of a read
  assign next_station[0] = grant[0] && !request_write[0];
  assign next_station[1] = grant[1] && !request_write[1];
  assign next_station[2] = grant[2] && !request_write[2];
  assign next_station[3] = grant[3] && !request_write[3];
  assign next_station[4] = grant[5];
  assign next_station[5] = grant[6] && !request_write[6];

  // Bank request register
  // Its outputs drive the macro pins with no logic in between. bank_enable also opens the bank's clock gate, so it must stay a plain register output.
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_enable <= 1'b0;
      bank_station <= '0;
    end else begin
      bank_enable <= any_request;
      bank_station <= next_station;
    end
  end

  xfr_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (any_request),
    .test_enable (test_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    bank_write <= next_write;
    bank_address <= next_row;
    bank_write_data <= next_data;
  end

  // Invariants
  grant_single: assert property (@(posedge clock) disable iff (reset !== 1'b0 || port_reset_n !== 1'b1) $onehot0(grant))
    else $error("more than one grant on a bank");
  grant_requested: assert property (@(posedge clock) disable iff (reset !== 1'b0 || port_reset_n !== 1'b1) (grant & ~request) == 7'd0)
    else $error("grant without a request");
  grant_taken: assert property (@(posedge clock) disable iff (reset !== 1'b0 || port_reset_n !== 1'b1) any_request |-> grant != 7'd0)
    else $error("bank idle while requested");

endmodule
