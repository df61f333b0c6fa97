// Header buffer bank wrapper
module xfr_bank_ram (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clock;

  // Gate the macro clock
  // The gate takes the macro's own enable, which comes straight from the bank request register. The macro does nothing and holds its read data while that enable is low, so the gate saves the idle edges and changes no function.
  xfr_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
