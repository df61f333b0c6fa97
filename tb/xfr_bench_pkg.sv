// Testbench types and helpers
package xfr_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int PARTITIONS = 4;
  localparam int THREADS = 8;
  localparam int WINDOW_BYTES = 256;
  localparam int BUFFER_BEATS = 2048;
  localparam int BUFFER_BYTES = 32768;
  // operand file bytes as built, with no parameter override at the top
  localparam int FLOP_BYTES = 48;
  localparam int TABLE_ENTRIES = 16;

  // register offsets
  localparam int REGISTER_ID = 'h00;
  localparam int REGISTER_CONTROL = 'h04;
  localparam int REGISTER_STATUS = 'h08;
  localparam int REGISTER_ERROR = 'h0C;
  localparam int REGISTER_BUFFER_ADDRESS = 'h10;
  localparam int REGISTER_BUFFER_COMMAND = 'h14;
  localparam int REGISTER_INGRESS_BEATS = 'h20;
  localparam int REGISTER_EGRESS_BEATS = 'h24;
  localparam int REGISTER_READ_TRANSFERS = 'h28;
  localparam int REGISTER_WRITE_TRANSFERS = 'h2C;
  localparam int REGISTER_BUFFER_DATA = 'h30;
  localparam bit [31:0] ID_VALUE = 32'h5846_5201;

  // AHB transfer types and responses
  localparam int TRANS_IDLE = 0;
  localparam int TRANS_BUSY = 1;
  localparam int TRANS_NONSEQ = 2;
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ABANDONED = 2;

  // window access kinds
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_WAIT = 2;
  localparam int ACCESS_CLEAR = 3;

  // Xorshift generator, so stimulus does not depend on process order
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] beat();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // one transfer command
  class transfer;
    int identity;
    bit write;
    int partition;
    int thread;
    int address;
    int beats;
    int offset;
    int signal;
    int epoch;
    bit accepted;
    longint accept_cycle;
    bit done;
    longint done_cycle;
    bit dropped;
    bit probe;
    bit reserved;

    function string describe();
      return $sformatf("%s p%0d t%0d A=0x%04h n=%0d offset=%0d signal=%0d",
                       write ? "write" : "read", partition, thread, address, beats, offset, signal);
    endfunction
  endclass

  // one window access or signal update
  class access_item;
    int kind;
    int partition;
    int thread;
    int word;
    bit [31:0] data;
    bit [3:0] byte_enable;
    bit [15:0] mask;
    bit accepted;
    longint accept_cycle;
    bit [31:0] expect_data;
    bit [3:0] expect_known;
    bit exact_latency;
    bit unchecked;
    bit responded;
    bit [31:0] response;
    longint response_cycle;
    bit dropped;
    bit probe;
  endclass

  // one egress request
  class egress_request;
    int address;
    int beats;
    int epoch;
    bit accepted;
    longint accept_cycle;
    bit [127:0] expect_data [8];
    bit [15:0] expect_known [8];
    bit [127:0] seen_data [8];
    bit unchecked;
    int delivered;
    bit done;
    longint done_cycle;
    bit dropped;
    bit reserved;
  endclass

  // one ingress beat
  class ingress_beat;
    int address;
    bit [127:0] data;
    bit unmodelled;
    int epoch;
    bit accepted;
    longint accept_cycle;
    bit written;
    longint written_cycle;
    bit dropped;
    bit reserved;
  endclass

  // one AHB-Lite transfer
  class ahb_item;
    bit select = 1;
    int trans = TRANS_NONSEQ;
    bit write;
    int size = 2;
    int address;
    bit [31:0] write_data;
    bit done;
    int response;
    bit [31:0] read_data;
    int wait_states;
    longint address_cycle;
    longint end_cycle;
    realtime address_time;
    realtime end_time;
    bit address_accepted;
    bit reset_hold;
  endclass

  // window macros, as the read check names them
  localparam int MACRO_READ_LOW = 0;
  localparam int MACRO_READ_HIGH = 1;
  localparam int MACRO_WRITE_LOW = 2;
  localparam int MACRO_WRITE_HIGH = 3;
  localparam int WINDOW_MACROS = 4;

  // Position of a part of an instance path, or -1
  function automatic int path_find(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // bytes of a 128-bit beat
  function automatic byte unsigned beat_byte(bit [127:0] value, int index);
    return value[index*8 +: 8];
  endfunction

  // bank of a beat address
  function automatic int bank_of(int beat);
    int slot;
    slot = (beat >> 3) & 255;
    return ((beat & 7) + (slot & 7)) & 7;
  endfunction

  // bank beats that a read touches
  function automatic int read_span(int address, int beats);
    return ((address & 15) != 0) ? beats + 1 : beats;
  endfunction

  // Cycles from an uncontended write's handshake to its wake. A marked write reads one more window row, so
  // its pull beats, bank writes and signal come one cycle later.
  function automatic int write_wake_cycles(int beats, int offset);
    return ((offset & 15) != 0) ? 13 + beats : 12 + beats;
  endfunction
endpackage
