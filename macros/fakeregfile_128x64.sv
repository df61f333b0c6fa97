// Two-port register file model

// Read log of every copy, which a testbench may turn on and check
package fakeregfile_128x64_reads;
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    string instance_path;
    logic enable;
    logic [6:0] address;
    realtime time_seen;
  } read_record;

  bit logging = 0;
  string instances [$];
  read_record reads [$];
endpackage

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  string instance_path;

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Registered read, held between reads
  // A read of the row that is written at the same edge has no defined result in the macro, so the model returns X.
  always_ff @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Name of this copy
  initial begin
    instance_path = $sformatf("%m");
    fakeregfile_128x64_reads::instances.push_back(instance_path);
  end

  // Log each edge with the read enable not low
  always @(posedge rclk) begin
    if (fakeregfile_128x64_reads::logging && ren_in !== 1'b0)
      fakeregfile_128x64_reads::reads.push_back('{instance_path, ren_in, raddr_in, $realtime});
  end

endmodule
