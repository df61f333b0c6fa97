// Tanana-XFR top-level testbench
module tanana_xfr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import xfr_bench_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n_request = 1'b0;
  logic hresetn_request = 1'b0;

  // microengine ports, one element a partition
  logic me_cmd_valid [PARTITIONS];
  wire me_cmd_ready [PARTITIONS];
  logic me_cmd_write [PARTITIONS];
  logic [2:0] me_cmd_thread [PARTITIONS];
  logic [14:0] me_cmd_address [PARTITIONS];
  logic [2:0] me_cmd_beats [PARTITIONS];
  logic [7:0] me_cmd_offset [PARTITIONS];
  logic [3:0] me_cmd_signal [PARTITIONS];
  wire me_access_ready [PARTITIONS];
  logic me_read_valid [PARTITIONS];
  logic [2:0] me_read_thread [PARTITIONS];
  logic [5:0] me_read_word [PARTITIONS];
  wire [31:0] me_read_data [PARTITIONS];
  wire me_read_data_valid [PARTITIONS];
  logic me_write_valid [PARTITIONS];
  logic [2:0] me_write_thread [PARTITIONS];
  logic [5:0] me_write_word [PARTITIONS];
  logic [31:0] me_write_data [PARTITIONS];
  logic [3:0] me_write_byte_enable [PARTITIONS];
  logic [6:0] me_operand_a_address [PARTITIONS];
  wire [31:0] me_operand_a_data [PARTITIONS];
  logic [6:0] me_operand_b_address [PARTITIONS];
  wire [31:0] me_operand_b_data [PARTITIONS];
  wire [7:0] me_wake [PARTITIONS];
  logic me_signal_wait_valid [PARTITIONS];
  logic [2:0] me_signal_wait_thread [PARTITIONS];
  logic [15:0] me_signal_wait_mask [PARTITIONS];
  logic me_signal_clear_valid [PARTITIONS];
  logic [2:0] me_signal_clear_thread [PARTITIONS];
  logic [15:0] me_signal_clear_mask [PARTITIONS];

  // ingress and egress
  logic ingress_valid = 1'b0;
  wire ingress_ready;
  logic [10:0] ingress_address = '0;
  logic [127:0] ingress_data = '0;
  wire ingress_written;
  logic egress_request_valid = 1'b0;
  wire egress_request_ready;
  logic [10:0] egress_request_address = '0;
  logic [2:0] egress_request_beats = '0;
  wire egress_valid;
  logic egress_ready = 1'b0;
  wire [127:0] egress_data;
  wire egress_last;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  // scan, held off
  logic scan_en = 1'b0;
  logic [40:0] scan_in = '0;
  wire [40:0] scan_out;

  // Bus that the master sees: this block alone, or an interconnect with a default slave
  bit interconnect_on = 0;
  logic data_phase_select = 1'b0;
  wire bus_hready;
  wire bus_hresp;
  wire [31:0] bus_hrdata;

  // Interconnect multiplexer
  // The data phase goes to the slave that the last address phase sampled selected, and the default
  // slave, selected through reset and while the master is idle, gives a zero-wait OKAY.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase_select <= 1'b0;
    else if (bus_hready)
      data_phase_select <= ahb_hsel;
  end

  assign bus_hready = (!interconnect_on || data_phase_select) ? ahb_hreadyout : 1'b1;
  assign bus_hresp = (!interconnect_on || data_phase_select) ? ahb_hresp : 1'b0;
  assign bus_hrdata = (!interconnect_on || data_phase_select) ? ahb_hrdata : 32'h0;
  assign ahb_hready = bus_hready;

  `define XFR_ME_PORTS(P) \
    .me``P``_cmd_valid(me_cmd_valid[P]), \
    .me``P``_cmd_ready(me_cmd_ready[P]), \
    .me``P``_cmd_write(me_cmd_write[P]), \
    .me``P``_cmd_thread(me_cmd_thread[P]), \
    .me``P``_cmd_address(me_cmd_address[P]), \
    .me``P``_cmd_beats(me_cmd_beats[P]), \
    .me``P``_cmd_offset(me_cmd_offset[P]), \
    .me``P``_cmd_signal(me_cmd_signal[P]), \
    .me``P``_access_ready(me_access_ready[P]), \
    .me``P``_read_valid(me_read_valid[P]), \
    .me``P``_read_thread(me_read_thread[P]), \
    .me``P``_read_word(me_read_word[P]), \
    .me``P``_read_data(me_read_data[P]), \
    .me``P``_read_data_valid(me_read_data_valid[P]), \
    .me``P``_write_valid(me_write_valid[P]), \
    .me``P``_write_thread(me_write_thread[P]), \
    .me``P``_write_word(me_write_word[P]), \
    .me``P``_write_data(me_write_data[P]), \
    .me``P``_write_byte_enable(me_write_byte_enable[P]), \
    .me``P``_operand_a_address(me_operand_a_address[P]), \
    .me``P``_operand_a_data(me_operand_a_data[P]), \
    .me``P``_operand_b_address(me_operand_b_address[P]), \
    .me``P``_operand_b_data(me_operand_b_data[P]), \
    .me``P``_wake(me_wake[P]), \
    .me``P``_signal_wait_valid(me_signal_wait_valid[P]), \
    .me``P``_signal_wait_thread(me_signal_wait_thread[P]), \
    .me``P``_signal_wait_mask(me_signal_wait_mask[P]), \
    .me``P``_signal_clear_valid(me_signal_clear_valid[P]), \
    .me``P``_signal_clear_thread(me_signal_clear_thread[P]), \
    .me``P``_signal_clear_mask(me_signal_clear_mask[P])

  // design under test
  tanana_xfr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    `XFR_ME_PORTS(0),
    `XFR_ME_PORTS(1),
    `XFR_ME_PORTS(2),
    `XFR_ME_PORTS(3),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_address(ingress_address),
    .ingress_data(ingress_data),
    .ingress_written(ingress_written),
    .egress_request_valid(egress_request_valid),
    .egress_request_ready(egress_request_ready),
    .egress_request_address(egress_request_address),
    .egress_request_beats(egress_request_beats),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_last(egress_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `undef XFR_ME_PORTS

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 0.84;
  real hclk_period = 1.6667;
  longint cycle = 0;
  longint hcycle = 0;
  bit bench_failed = 0;
  bit bench_done = 0;
  bit test_started = 0;
  bit test_ended = 0;
  random_source test_random;
  bit trace = 0;

  // Print the reason and end the run
  function automatic void fail(string reason);
    if (!bench_failed)
      $display("BENCH FAIL: %s (cycle %0d, hclk cycle %0d, %0t)", reason, cycle, hcycle, $realtime);
    bench_failed = 1;
    $finish;
  endfunction

  // Print progress
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // core clock
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Fabric clock, whose low phase can be stretched to set its phase against clk
  bit hclk_resync = 0;
  realtime hclk_resync_time;

  initial begin
    forever begin
      if (hclk_resync) begin
        if (hclk_resync_time > $realtime)
          #(hclk_resync_time - $realtime);
        hclk_resync = 0;
      end
      else
        #(hclk_period / 2.0);
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
    end
  end

  // Place the next hclk rising edge a given fraction of a clk period after a clk rising edge
  task automatic set_hclk_phase(int step, int steps);
    @(posedge clk);
    hclk_resync_time = $realtime + 2.0 * hclk_period + clk_period * step / steps;
    hclk_resync = 1;
    while (hclk_resync)
      @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Reference model state
  // ---------------------------------------------------------------------------

  // header buffer and its reservations
  byte unsigned buffer_value [BUFFER_BYTES];
  bit buffer_known [BUFFER_BYTES];
  int beat_readers [BUFFER_BEATS];
  int beat_writers [BUFFER_BEATS];

  // read and write windows
  byte unsigned read_value [PARTITIONS][THREADS][WINDOW_BYTES];
  bit read_known [PARTITIONS][THREADS][WINDOW_BYTES];
  int read_flux [PARTITIONS][THREADS][WINDOW_BYTES];
  byte unsigned write_value [PARTITIONS][THREADS][WINDOW_BYTES];
  bit write_known [PARTITIONS][THREADS][WINDOW_BYTES];
  int write_flux [PARTITIONS][THREADS][WINDOW_BYTES];

  // operand bytes that a completed read has written since power-up, kept through a core reset
  bit read_synced [PARTITIONS][THREADS][FLOP_BYTES];
  longint stat_operand_bytes = 0;

  // signal bitmaps and masks
  bit [15:0] wait_mask [PARTITIONS][THREADS];
  bit [15:0] signal_set [PARTITIONS][THREADS];
  bit manual_wake [PARTITIONS][THREADS];
  logic [7:0] wake_log [PARTITIONS][64];
  logic cmd_ready_log [PARTITIONS][64];
  logic access_ready_log [PARTITIONS][64];
  logic [31:0] operand_log [PARTITIONS][2][64];
  access_item last_probe;

  // in-flight work, in order, and transfers settled in this cycle
  transfer pending [PARTITIONS][$];
  int settled_now [PARTITIONS];
  access_item read_outstanding [PARTITIONS][$];
  egress_request egress_outstanding [$];
  ingress_beat ingress_outstanding [$];

  // driver queues
  transfer command_queue [PARTITIONS][$];
  access_item access_queue [PARTITIONS][4][$];
  ingress_beat ingress_queue [$];
  egress_request egress_queue [$];

  // egress stall state
  logic egress_previous_stall = 0;
  logic [127:0] egress_previous_data;
  logic egress_previous_last;

  // egress_last from the end of each core reset to the first beat
  bit egress_beat_since_reset = 0;
  int stat_egress_last_resets = 0;
  longint stat_egress_last_idle = 0;

  // reset bookkeeping
  int core_epoch = 0;
  realtime core_reset_time = 0;
  longint reset_fall_cycle = 0;
  longint reset_rise_cycle = -1;
  bit core_ready_seen [PARTITIONS];

  // counters as the registers should hold them
  longint count_ingress = 0;
  longint count_egress = 0;
  longint count_reads_done = 0;
  longint count_writes_done = 0;
  longint count_reads_accepted = 0;
  longint count_writes_accepted = 0;
  longint count_history [256][4];

  // statistics and coverage
  int transfer_identity = 0;
  longint stat_transfers = 0;
  longint stat_reads_checked = 0;
  longint stat_operands_checked = 0;
  longint stat_egress_checked = 0;
  longint stat_ahb_checked = 0;
  longint stat_probe_reads = 0;
  longint stat_cmd_stall [PARTITIONS];
  longint stat_access_stall [PARTITIONS];
  int stat_table_peak [PARTITIONS];
  longint stat_ingress_stall = 0;
  longint stat_egress_stall = 0;
  longint stat_egress_request_stall = 0;
  longint stat_buffer_wrap = 0;
  longint stat_window_wrap = 0;
  longint stat_one_beat = 0;
  longint stat_eight_beat = 0;
  longint stat_bank_use [8];

  // operand addresses driven in the previous cycle
  logic [6:0] operand_previous [PARTITIONS][2];
  int operand_pin [PARTITIONS][2];

  // rows that each window macro must read next, in order
  int macro_rows [PARTITIONS][WINDOW_MACROS][$];
  bit macro_names_checked = 0;
  longint stat_macro_reads = 0;

  // driver options
  bit probe_on_wake = 1;
  int egress_ready_percent = 100;
  longint egress_hold_until = 0;
  bit check_exact_read_latency = 1;

  // Reset the whole model to unknown contents
  function automatic void model_forget();
    foreach (buffer_known[i])
      buffer_known[i] = 0;
    foreach (beat_readers[i]) begin
      beat_readers[i] = 0;
      beat_writers[i] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++) begin
        for (int b = 0; b < WINDOW_BYTES; b++) begin
          read_known[p][t][b] = 0;
          read_flux[p][t][b] = 0;
          write_known[p][t][b] = 0;
          write_flux[p][t][b] = 0;
        end
        wait_mask[p][t] = '0;
        signal_set[p][t] = '0;
      end
  endfunction

  // Drop everything in flight when the core reset asserts
  function automatic void core_reset_begin();
    core_epoch++;
    reset_fall_cycle = cycle + 1;
    reset_rise_cycle = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int i = 0; i < pending[p].size(); i++)
        pending[p][i].dropped = 1;
      pending[p].delete();
      for (int i = 0; i < read_outstanding[p].size(); i++)
        read_outstanding[p][i].dropped = 1;
      read_outstanding[p].delete();
      core_ready_seen[p] = 0;
    end
    foreach (egress_outstanding[i])
      egress_outstanding[i].dropped = 1;
    egress_outstanding.delete();
    foreach (ingress_outstanding[i])
      ingress_outstanding[i].dropped = 1;
    ingress_outstanding.delete();
    for (int p = 0; p < PARTITIONS; p++)
      for (int m = 0; m < WINDOW_MACROS; m++)
        macro_rows[p][m].delete();
    model_forget();
    egress_previous_stall = 0;
    egress_beat_since_reset = 0;
    count_ingress = 0;
    count_egress = 0;
    count_reads_done = 0;
    count_writes_done = 0;
    count_reads_accepted = 0;
    count_writes_accepted = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer reservations, so that random traffic has a defined outcome
  // ---------------------------------------------------------------------------

  function automatic bit beats_readable(int first, int count);
    for (int i = 0; i < count; i++)
      if (beat_writers[(first + i) % BUFFER_BEATS] != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit beats_writable(int first, int count);
    for (int i = 0; i < count; i++)
      if (beat_writers[(first + i) % BUFFER_BEATS] != 0 || beat_readers[(first + i) % BUFFER_BEATS] != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit beats_known(int first, int count);
    for (int i = 0; i < count; i++)
      for (int j = 0; j < 16; j++)
        if (!buffer_known[((first + i) % BUFFER_BEATS) * 16 + j])
          return 0;
    return 1;
  endfunction

  function automatic void reserve_beats(int first, int count, bit write, int delta);
    for (int i = 0; i < count; i++) begin
      if (write)
        beat_writers[(first + i) % BUFFER_BEATS] += delta;
      else
        beat_readers[(first + i) % BUFFER_BEATS] += delta;
    end
  endfunction

  function automatic int transfer_first_beat(transfer x);
    return (x.address >> 4) % BUFFER_BEATS;
  endfunction

  function automatic int transfer_span(transfer x);
    return x.write ? x.beats : read_span(x.address, x.beats);
  endfunction

  function automatic void reserve_transfer(transfer x);
    reserve_beats(transfer_first_beat(x), transfer_span(x), x.write, 1);
    x.reserved = 1;
    x.epoch = core_epoch;
  endfunction

  function automatic void release_transfer(transfer x);
    if (x.reserved && x.epoch == core_epoch)
      reserve_beats(transfer_first_beat(x), transfer_span(x), x.write, -1);
    x.reserved = 0;
  endfunction

  // beat value and known bytes from the model
  function automatic bit [127:0] model_beat(int beat);
    bit [127:0] value;
    for (int j = 0; j < 16; j++)
      value[j*8 +: 8] = buffer_value[(beat % BUFFER_BEATS) * 16 + j];
    return value;
  endfunction

  function automatic bit [15:0] model_beat_known(int beat);
    bit [15:0] known;
    for (int j = 0; j < 16; j++)
      known[j] = buffer_known[(beat % BUFFER_BEATS) * 16 + j];
    return known;
  endfunction

  int watch_beat = -1;

  function automatic void model_write_beat(int beat, bit [127:0] value);
    if (beat % BUFFER_BEATS == watch_beat)
      note($sformatf("watch: beat 0x%03h written with 0x%032h", watch_beat, value));
    for (int j = 0; j < 16; j++) begin
      buffer_value[(beat % BUFFER_BEATS) * 16 + j] = value[j*8 +: 8];
      buffer_known[(beat % BUFFER_BEATS) * 16 + j] = 1;
    end
  endfunction

  function automatic void model_forget_beat(int beat);
    for (int j = 0; j < 16; j++)
      buffer_known[(beat % BUFFER_BEATS) * 16 + j] = 0;
  endfunction

  // Compare known bytes
  function automatic bit bytes_match(bit [127:0] seen, bit [127:0] expected, bit [15:0] known, int count);
    for (int j = 0; j < count; j++)
      if (known[j] && seen[j*8 +: 8] !== expected[j*8 +: 8])
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Transfer model
  // ---------------------------------------------------------------------------

  function automatic transfer new_transfer(bit write, int partition, int thread, int address, int beats,
                                           int offset, int signal);
    transfer x = new;
    x.identity = transfer_identity++;
    x.write = write;
    x.partition = partition;
    x.thread = thread;
    x.address = address % BUFFER_BYTES;
    x.beats = beats;
    x.offset = offset % WINDOW_BYTES;
    x.signal = signal;
    x.probe = probe_on_wake;
    return x;
  endfunction

  // Apply a transfer when the command is accepted; its bytes stay unsettled until it completes
  function automatic void accept_transfer(transfer x);
    int p = x.partition;
    int t = x.thread;
    if (trace)
      note($sformatf("accept %0d %s", x.identity, x.describe()));
    x.accepted = 1;
    x.accept_cycle = cycle;
    if (x.reserved && x.epoch != core_epoch)
      x.reserved = 0;
    x.epoch = core_epoch;
    pending[p].push_back(x);
    stat_transfers++;
    if (x.beats == 1)
      stat_one_beat++;
    if (x.beats == 8)
      stat_eight_beat++;
    if (x.offset + 16 * x.beats > WINDOW_BYTES)
      stat_window_wrap++;
    if (((x.address >> 4) + transfer_span(x)) > BUFFER_BEATS)
      stat_buffer_wrap++;
    for (int i = 0; i < transfer_span(x); i++)
      stat_bank_use[bank_of((x.address >> 4) + i)]++;
    if (!x.write) begin
      count_reads_accepted++;
      for (int i = 0; i < 16 * x.beats; i++) begin
        int source = (x.address + i) % BUFFER_BYTES;
        int target = (x.offset + i) % WINDOW_BYTES;
        read_value[p][t][target] = buffer_value[source];
        read_known[p][t][target] = buffer_known[source];
        read_flux[p][t][target]++;
      end
    end
    else begin
      int base = x.address & ~15;
      count_writes_accepted++;
      expect_pull_reads(x);
      for (int i = 0; i < x.beats; i++)
        if (((base >> 4) + i) % BUFFER_BEATS == watch_beat)
          note($sformatf("watch: beat 0x%03h written by transfer %0d", watch_beat, x.identity));
      for (int i = 0; i < 16 * x.beats; i++) begin
        int target = (base + i) % BUFFER_BYTES;
        int source = (x.offset + i) % WINDOW_BYTES;
        buffer_value[target] = write_value[p][t][source];
        buffer_known[target] = write_known[p][t][source];
        write_flux[p][t][source]++;
      end
    end
  endfunction

  // Settle a transfer once its completion is seen or implied
  function automatic void complete_transfer(transfer x);
    int p = x.partition;
    int t = x.thread;
    if (trace)
      note($sformatf("complete %0d %s", x.identity, x.describe()));
    x.done = 1;
    x.done_cycle = cycle;
    settled_now[p]++;
    signal_set[p][t][x.signal] = 1'b1;
    for (int i = 0; i < 16 * x.beats; i++) begin
      if (!x.write && (x.offset + i) % WINDOW_BYTES < FLOP_BYTES)
        read_synced[p][t][(x.offset + i) % WINDOW_BYTES] = 1;
      if (!x.write)
        read_flux[p][t][(x.offset + i) % WINDOW_BYTES]--;
      else
        write_flux[p][t][(x.offset + i) % WINDOW_BYTES]--;
    end
    release_transfer(x);
    if (x.write)
      count_writes_done++;
    else
      count_reads_done++;
    if (!x.write && x.probe && access_queue[p][ACCESS_READ].size() == 0)
      queue_probe(x);
  endfunction

  // Read back the last row of a read in the cycle its wake is seen
  function automatic void queue_probe(transfer x);
    access_item a = new;
    a.kind = ACCESS_READ;
    a.partition = x.partition;
    a.thread = x.thread;
    a.word = ((x.offset + 16 * x.beats - 1) % WINDOW_BYTES) / 4;
    a.probe = 1;
    access_queue[x.partition][ACCESS_READ].push_back(a);
    last_probe = a;
    stat_probe_reads++;
  endfunction

  function automatic bit [15:0] pending_bits(int p, int t);
    bit [15:0] bits = '0;
    for (int i = 0; i < pending[p].size(); i++)
      if (pending[p][i].thread == t)
        bits[pending[p][i].signal] = 1'b1;
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors and checks, once a cycle at the falling edge of clk
  // ---------------------------------------------------------------------------

  longint accept_history [PARTITIONS][4];

  // Wake bits: settle transfers in order and check every bit under the mask
  function automatic void check_wake(int p);
    for (int t = 0; t < THREADS; t++) begin
      bit [15:0] set_bits;
      if (manual_wake[p][t])
        continue;
      set_bits = signal_set[p][t] & wait_mask[p][t];
      if (me_wake[p][t] === 1'b1 && set_bits == 0) begin
        int found = -1;
        for (int i = 0; i < pending[p].size(); i++)
          if (pending[p][i].thread == t && wait_mask[p][t][pending[p][i].signal]) begin
            found = i;
            break;
          end
        if (found < 0)
          fail($sformatf("me%0d_wake[%0d] high with no set or outstanding signal under mask 0x%04h",
                         p, t, wait_mask[p][t]));
        for (int i = 0; i <= found; i++)
          complete_transfer(pending[p].pop_front());
      end
    end
    for (int t = 0; t < THREADS; t++) begin
      bit [15:0] set_bits;
      bit [15:0] open_bits;
      if (manual_wake[p][t])
        continue;
      set_bits = signal_set[p][t] & wait_mask[p][t];
      open_bits = pending_bits(p, t) & wait_mask[p][t];
      if (set_bits != 0 && me_wake[p][t] !== 1'b1)
        fail($sformatf("me%0d_wake[%0d] low although signal bits 0x%04h are set under its mask (lost or out-of-order completion)",
                       p, t, set_bits));
      if (set_bits == 0 && open_bits == 0 && me_wake[p][t] !== 1'b0)
        fail($sformatf("me%0d_wake[%0d] is %b with no signal set under mask 0x%04h", p, t, me_wake[p][t],
                       wait_mask[p][t]));
    end
  endfunction

  // Outstanding table: no seventeenth command while sixteen are provably open
  function automatic void check_table(int p);
    int first_open = -1;
    int open_count = 0;
    int old_open = 0;
    for (int i = 0; i < pending[p].size(); i++) begin
      transfer x = pending[p][i];
      if (!manual_wake[p][x.thread] && wait_mask[p][x.thread][x.signal] && me_wake[p][x.thread] === 1'b0) begin
        first_open = i;
        break;
      end
    end
    if (first_open < 0)
      return;
    for (int i = first_open; i < pending[p].size(); i++) begin
      open_count++;
      if (pending[p][i].accept_cycle <= cycle - 3)
        old_open++;
    end
    if (open_count > stat_table_peak[p])
      stat_table_peak[p] = open_count;
    if (old_open >= TABLE_ENTRIES && accept_history[p][1] != 0)
      fail($sformatf("partition %0d accepted a command in cycle %0d while %0d entries were still open", p,
                     cycle - 2, old_open));
  endfunction

  // Ready outputs that must be high: free entries, no push or pull in flight, idle ingress and egress
  int transfer_quiet [PARTITIONS];
  int ingress_quiet = 0;
  int egress_quiet = 0;

  function automatic void check_ready_liveness();
    bit running = reset_rise_cycle >= 0 && cycle - reset_rise_cycle >= 5;
    for (int p = 0; p < PARTITIONS; p++) begin
      int outstanding = pending[p].size() + settled_now[p];
      if (pending[p].size() == 0 && settled_now[p] == 0)
        transfer_quiet[p]++;
      else
        transfer_quiet[p] = 0;
      if (running && outstanding < TABLE_ENTRIES && me_cmd_ready[p] !== 1'b1)
        fail($sformatf("me%0d_cmd_ready low with at most %0d transfers outstanding", p, outstanding));
      if (running && transfer_quiet[p] >= 3 && me_access_ready[p] !== 1'b1)
        fail($sformatf("me%0d_access_ready low with no transfer in flight", p));
      settled_now[p] = 0;
    end
    ingress_quiet = (ingress_valid === 1'b1 || ingress_outstanding.size() != 0) ? 0 : ingress_quiet + 1;
    egress_quiet = (egress_request_valid === 1'b1 || egress_outstanding.size() != 0) ? 0 : egress_quiet + 1;
    if (running && ingress_quiet > 30 && ingress_ready !== 1'b1)
      fail("ingress_ready low with no ingress traffic for 30 cycles");
    if (running && egress_quiet > 30 && egress_request_ready !== 1'b1)
      fail("egress_request_ready low with no egress traffic for 30 cycles");
  endfunction

  // Window reads return in order with the model's bytes
  function automatic void check_read_data(int p);
    if (me_read_data_valid[p] === 1'b1) begin
      access_item a;
      if (read_outstanding[p].size() == 0)
        fail($sformatf("me%0d_read_data_valid without an accepted read", p));
      a = read_outstanding[p].pop_front();
      a.responded = 1;
      a.response = me_read_data[p];
      a.response_cycle = cycle;
      if (cycle - a.accept_cycle < 3)
        fail($sformatf("me%0d read data after %0d cycles, earlier than 3", p, cycle - a.accept_cycle));
      if (a.exact_latency && check_exact_read_latency && cycle - a.accept_cycle != 3)
        fail($sformatf("me%0d read data after %0d cycles with no push in flight, expected 3", p,
                       cycle - a.accept_cycle));
      for (int j = 0; j < 4; j++)
        if (!a.unchecked && a.expect_known[j] && me_read_data[p][j*8 +: 8] !== a.expect_data[j*8 +: 8])
          fail($sformatf("me%0d read thread %0d word %0d: data 0x%08h, expected 0x%08h (known bytes %b)%s", p,
                         a.thread, a.word, me_read_data[p], a.expect_data, a.expect_known,
                         a.probe ? ", read in the cycle of the wake" : ""));
      stat_reads_checked++;
    end
    else if (me_read_data_valid[p] !== 1'b0)
      fail($sformatf("me%0d_read_data_valid unknown", p));
    if (read_outstanding[p].size() > 0 && cycle - read_outstanding[p][0].accept_cycle > 40)
      fail($sformatf("me%0d read accepted in cycle %0d never returned", p, read_outstanding[p][0].accept_cycle));
  endfunction

  // Operand ports against the model's window bytes
  function automatic void check_operands(int p);
    for (int port = 0; port < 2; port++) begin
      logic [6:0] address = operand_previous[p][port];
      logic [31:0] data = (port == 0) ? me_operand_a_data[p] : me_operand_b_data[p];
      int t = address[6:4];
      int word = address[3:0];
      if (^address === 1'bx)
        continue;
      if (word >= FLOP_BYTES / 4) begin
        if (data !== 32'h0)
          fail($sformatf("me%0d operand %s thread %0d word %0d beyond the flop bytes reads 0x%08h, expected 0", p,
                         port ? "b" : "a", t, word, data));
        continue;
      end
      for (int j = 0; j < 4; j++) begin
        int b = word * 4 + j;
        if (read_known[p][t][b] && read_flux[p][t][b] == 0 && data[j*8 +: 8] !== read_value[p][t][b])
          fail($sformatf("me%0d operand %s thread %0d word %0d: data 0x%08h, byte %0d expected 0x%02h", p,
                         port ? "b" : "a", t, word, data, j, read_value[p][t][b]));
        if (read_known[p][t][b] && read_flux[p][t][b] == 0)
          stat_operand_bytes++;
      end
      stat_operands_checked++;
    end
  endfunction

  // ingress_written pulses, one for each accepted beat, in order
  function automatic void check_ingress_written();
    if (ingress_written === 1'b1) begin
      ingress_beat beat;
      if (ingress_outstanding.size() == 0)
        fail("ingress_written pulse without an accepted beat");
      beat = ingress_outstanding.pop_front();
      if (cycle <= beat.accept_cycle)
        fail($sformatf("ingress_written for beat 0x%03h in its acceptance cycle", beat.address));
      beat.written = 1;
      beat.written_cycle = cycle;
      if (beat.reserved && beat.epoch == core_epoch)
        reserve_beats(beat.address, 1, 1, -1);
      beat.reserved = 0;
      on_ingress_written(beat);
    end
    else if (ingress_written !== 1'b0)
      fail("ingress_written unknown");
    if (ingress_outstanding.size() > 0 && cycle - ingress_outstanding[0].accept_cycle > 60)
      fail($sformatf("ingress beat 0x%03h accepted in cycle %0d has no ingress_written pulse",
                     ingress_outstanding[0].address, ingress_outstanding[0].accept_cycle));
  endfunction

  // Egress beats in request order

  function automatic void check_egress();
    if (egress_previous_stall) begin
      if (egress_valid !== 1'b1 || egress_data !== egress_previous_data || egress_last !== egress_previous_last)
        fail("egress_valid, egress_data or egress_last changed while egress_ready was low");
    end
    egress_previous_stall = egress_valid === 1'b1 && egress_ready === 1'b0;
    egress_previous_data = egress_data;
    egress_previous_last = egress_last;
    if (egress_valid === 1'b1 && egress_ready === 1'b0)
      stat_egress_stall++;
    if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
      egress_request request;
      int index;
      if (egress_outstanding.size() == 0)
        fail("egress beat without an accepted request");
      request = egress_outstanding[0];
      index = request.delivered;
      request.seen_data[index] = egress_data;
      if (!request.unchecked && !bytes_match(egress_data, request.expect_data[index], request.expect_known[index], 16))
        fail($sformatf("egress beat 0x%03h: data 0x%032h, expected 0x%032h (known bytes 0x%04h)",
                       (request.address + index) % BUFFER_BEATS, egress_data, request.expect_data[index],
                       request.expect_known[index]));
      if (egress_last !== (index == request.beats - 1))
        fail($sformatf("egress_last is %b on beat %0d of a %0d-beat request", egress_last, index + 1,
                       request.beats));
      request.delivered++;
      count_egress++;
      stat_egress_checked++;
      if (request.delivered == request.beats) begin
        request.done = 1;
        request.done_cycle = cycle;
        if (request.reserved && request.epoch == core_epoch)
          reserve_beats(request.address, request.beats, 0, -1);
        request.reserved = 0;
        void'(egress_outstanding.pop_front());
      end
    end
    else if (egress_valid !== 1'b0 && egress_valid !== 1'b1)
      fail("egress_valid unknown");
  endfunction

  // egress_last low from the end of a core reset, at the fourth edge after rst_n rises, until egress_valid first rises
  function automatic void check_egress_last_after_reset();
    if (reset_rise_cycle < 0 || cycle - reset_rise_cycle < 4 || egress_beat_since_reset)
      return;
    if (cycle - reset_rise_cycle == 4)
      stat_egress_last_resets++;
    if (egress_valid === 1'b1) begin
      egress_beat_since_reset = 1;
      return;
    end
    if (egress_last !== 1'b0)
      fail($sformatf("egress_last is %b %0d cycles after the core reset ended, before the first egress beat",
                     egress_last, cycle - reset_rise_cycle - 4));
    stat_egress_last_idle++;
  endfunction

  // Ready outputs and idle outputs while the core is in reset
  // At power-up rst_n has no falling edge, so the reset acts at the first rising edge and the
  // readies are judged from then, the other outputs from two edges later.
  function automatic void check_core_reset_outputs();
    longint acted = (reset_fall_cycle == 0) ? 1 : reset_fall_cycle;
    if (cycle < acted)
      return;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (me_cmd_ready[p] !== 1'b0 || me_access_ready[p] !== 1'b0)
        fail($sformatf("me%0d_cmd_ready or me%0d_access_ready not low while rst_n is low", p, p));
      if (cycle - acted >= 2) begin
        if (me_wake[p] !== 8'h0)
          fail($sformatf("me%0d_wake not 0 in core reset", p));
        if (me_read_data_valid[p] !== 1'b0)
          fail($sformatf("me%0d_read_data_valid not 0 in core reset", p));
      end
    end
    if (ingress_ready !== 1'b0 || egress_request_ready !== 1'b0)
      fail("ingress_ready or egress_request_ready not low while rst_n is low");
    if (cycle - acted >= 2) begin
      if (egress_valid !== 1'b0)
        fail("egress_valid not 0 in core reset");
      if (ingress_written !== 1'b0)
        fail("ingress_written not 0 in core reset");
    end
  endfunction

  // Write-window rows that a write-back pulls, read from both halves at once, and one more row when it is marked
  function automatic void expect_pull_reads(transfer x);
    int rows = ((x.offset & 15) != 0) ? x.beats + 1 : x.beats;
    for (int b = 0; b < rows; b++)
      for (int m = MACRO_WRITE_LOW; m <= MACRO_WRITE_HIGH; m++)
        macro_rows[x.partition][m].push_back(x.thread * 16 + (((x.offset >> 4) + b) & 15));
  endfunction

  // Partition and window of a macro copy, from its instance path, which the RTL and the netlists share
  int macro_codes [string];

  function automatic int macro_code(string path);
    int at = path_find(path, "u_partition_");
    int partition = -1;
    int macro = -1;
    if (macro_codes.exists(path))
      return macro_codes[path];
    if (at >= 0 && at + 12 < path.len() && path[at + 12] >= 8'h30 && path[at + 12] <= 8'h33)
      partition = path[at + 12] - 8'h30;
    if (path_find(path, "read_window_low") >= 0)
      macro = MACRO_READ_LOW;
    else if (path_find(path, "read_window_high") >= 0)
      macro = MACRO_READ_HIGH;
    else if (path_find(path, "write_window_low") >= 0)
      macro = MACRO_WRITE_LOW;
    else if (path_find(path, "write_window_high") >= 0)
      macro = MACRO_WRITE_HIGH;
    macro_codes[path] = (partition < 0 || macro < 0) ? -1 : partition * WINDOW_MACROS + macro;
    return macro_codes[path];
  endfunction

  // Every read that a window macro makes must be the next one that an accepted window read or
  // write-back needs. Reads are judged only while the core runs, from the third edge after rst_n rises.
  function automatic void check_macro_reads();
    string macro_names [WINDOW_MACROS] = '{"read_window_low", "read_window_high", "write_window_low",
                                            "write_window_high"};
    bit judge = rst_n === 1'b1 && reset_rise_cycle >= 0 && cycle - reset_rise_cycle > 2;

    // every window macro found once by its name
    if (!macro_names_checked) begin
      int count [PARTITIONS * WINDOW_MACROS];
      foreach (count[i])
        count[i] = 0;
      foreach (fakeregfile_128x64_reads::instances[i]) begin
        int code = macro_code(fakeregfile_128x64_reads::instances[i]);
        if (code < 0)
          fail($sformatf("window read check cannot run: macro %s has no partition or window name",
                         fakeregfile_128x64_reads::instances[i]));
        else
          count[code]++;
      end
      foreach (count[i])
        if (count[i] != 1)
          fail($sformatf("window read check cannot run: %0d macros found for partition %0d %s", count[i],
                         i / WINDOW_MACROS, macro_names[i % WINDOW_MACROS]));
      fakeregfile_128x64_reads::logging = 1;
      macro_names_checked = 1;
    end

    while (fakeregfile_128x64_reads::reads.size() > 0) begin
      fakeregfile_128x64_reads::read_record seen = fakeregfile_128x64_reads::reads.pop_front();
      int code = macro_code(seen.instance_path);
      int p = code / WINDOW_MACROS;
      int m = code % WINDOW_MACROS;
      if (!judge)
        continue;
      if (code < 0) begin
        fail($sformatf("read of macro %s, which the bench cannot name", seen.instance_path));
        continue;
      end
      if (seen.enable !== 1'b1 || $isunknown(seen.address))
        fail($sformatf("partition %0d %s: read enable %b, row %b at %0t", p, macro_names[m], seen.enable,
                       seen.address, seen.time_seen));
      if (macro_rows[p][m].size() == 0)
        fail($sformatf("partition %0d %s read row 0x%02h at %0t, which no window read or write-back needs", p,
                       macro_names[m], seen.address, seen.time_seen));
      else if (macro_rows[p][m][0] != int'(seen.address))
        fail($sformatf("partition %0d %s read row 0x%02h at %0t, but the next row needed is 0x%02h", p,
                       macro_names[m], seen.address, seen.time_seen, macro_rows[p][m][0]));
      else
        void'(macro_rows[p][m].pop_front());
      stat_macro_reads++;
    end
  endfunction

  // Known control outputs once the core runs
  function automatic void check_known_outputs();
    for (int p = 0; p < PARTITIONS; p++)
      if ($isunknown(me_cmd_ready[p]) || $isunknown(me_access_ready[p]) || $isunknown(me_wake[p]))
        fail($sformatf("unknown ready or wake on partition %0d", p));
    if ($isunknown(ingress_ready) || $isunknown(egress_request_ready) || $isunknown(egress_valid))
      fail("unknown ingress or egress control output");
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers, once a cycle at the falling edge of clk
  // ---------------------------------------------------------------------------

  random_source idle_random;

  function automatic void drive_commands(int p);
    accept_history[p][3] = accept_history[p][2];
    accept_history[p][2] = accept_history[p][1];
    accept_history[p][1] = accept_history[p][0];
    accept_history[p][0] = 0;
    if (command_queue[p].size() > 0) begin
      transfer x = command_queue[p][0];
      me_cmd_valid[p] = 1'b1;
      me_cmd_write[p] = x.write;
      me_cmd_thread[p] = x.thread[2:0];
      me_cmd_address[p] = x.address[14:0];
      me_cmd_beats[p] = 3'(x.beats - 1);
      me_cmd_offset[p] = x.offset[7:0];
      me_cmd_signal[p] = x.signal[3:0];
      if (me_cmd_ready[p] === 1'b1) begin
        accept_transfer(x);
        void'(command_queue[p].pop_front());
        accept_history[p][0] = 1;
      end
      else
        stat_cmd_stall[p]++;
    end
    else begin
      bit [31:0] noise = idle_random.next();
      me_cmd_valid[p] = 1'b0;
      me_cmd_write[p] = noise[0];
      me_cmd_thread[p] = noise[3:1];
      me_cmd_address[p] = noise[18:4];
      me_cmd_beats[p] = noise[21:19];
      me_cmd_offset[p] = noise[29:22];
      me_cmd_signal[p] = noise[31:28];
    end
  endfunction

  // Expected data of a window read at acceptance; unsettled bytes are not compared
  function automatic void accept_read(access_item a);
    int p = a.partition;
    bit no_push = 1;
    a.accepted = 1;
    a.accept_cycle = cycle;
    for (int j = 0; j < 4; j++) begin
      int b = (a.word * 4 + j) % WINDOW_BYTES;
      a.expect_data[j*8 +: 8] = read_value[p][a.thread][b];
      a.expect_known[j] = read_known[p][a.thread][b] && read_flux[p][a.thread][b] == 0;
    end
    for (int i = 0; i < pending[p].size(); i++)
      if (!pending[p][i].write)
        no_push = 0;
    for (int i = 0; i < read_outstanding[p].size(); i++)
      if (!read_outstanding[p][i].exact_latency)
        no_push = 0;
    a.exact_latency = no_push;
    read_outstanding[p].push_back(a);
    macro_rows[p][MACRO_READ_LOW + ((a.word >> 1) & 1)].push_back(a.thread * 16 + (a.word >> 2));
  endfunction

  function automatic void accept_write(access_item a);
    int p = a.partition;
    a.accepted = 1;
    a.accept_cycle = cycle;
    for (int j = 0; j < 4; j++) begin
      int b = (a.word * 4 + j) % WINDOW_BYTES;
      if (a.byte_enable[j]) begin
        if (write_flux[p][a.thread][b] != 0 && !manual_wake[p][a.thread])
          fail($sformatf("bench: write to window byte %0d of p%0d t%0d during its write-back", b, p, a.thread));
        write_value[p][a.thread][b] = a.data[j*8 +: 8];
        write_known[p][a.thread][b] = 1;
      end
    end
  endfunction

  function automatic void accept_wait(access_item a);
    a.accepted = 1;
    a.accept_cycle = cycle;
    wait_mask[a.partition][a.thread] = a.mask;
  endfunction

  function automatic void accept_clear(access_item a);
    int p = a.partition;
    a.accepted = 1;
    a.accept_cycle = cycle;
    if ((pending_bits(p, a.thread) & a.mask) != 0 && !manual_wake[p][a.thread])
      fail($sformatf("bench: clear of an outstanding signal on p%0d t%0d", p, a.thread));
    signal_set[p][a.thread] &= ~a.mask;
  endfunction

  function automatic void drive_access(int p);
    bit ready = me_access_ready[p] === 1'b1;
    bit [31:0] noise = idle_random.next();
    access_item a;

    // window read
    if (access_queue[p][ACCESS_READ].size() > 0) begin
      a = access_queue[p][ACCESS_READ][0];
      me_read_valid[p] = 1'b1;
      me_read_thread[p] = a.thread[2:0];
      me_read_word[p] = a.word[5:0];
      if (ready) begin
        accept_read(a);
        void'(access_queue[p][ACCESS_READ].pop_front());
      end
    end
    else begin
      me_read_valid[p] = 1'b0;
      me_read_thread[p] = noise[2:0];
      me_read_word[p] = noise[8:3];
    end

    // window write
    if (access_queue[p][ACCESS_WRITE].size() > 0) begin
      a = access_queue[p][ACCESS_WRITE][0];
      me_write_valid[p] = 1'b1;
      me_write_thread[p] = a.thread[2:0];
      me_write_word[p] = a.word[5:0];
      me_write_data[p] = a.data;
      me_write_byte_enable[p] = a.byte_enable;
      if (ready) begin
        accept_write(a);
        void'(access_queue[p][ACCESS_WRITE].pop_front());
      end
    end
    else begin
      me_write_valid[p] = 1'b0;
      me_write_thread[p] = noise[11:9];
      me_write_word[p] = noise[17:12];
      me_write_data[p] = idle_random.next();
      me_write_byte_enable[p] = noise[21:18];
    end

    // wait mask
    if (access_queue[p][ACCESS_WAIT].size() > 0) begin
      a = access_queue[p][ACCESS_WAIT][0];
      me_signal_wait_valid[p] = 1'b1;
      me_signal_wait_thread[p] = a.thread[2:0];
      me_signal_wait_mask[p] = a.mask;
      if (ready) begin
        accept_wait(a);
        void'(access_queue[p][ACCESS_WAIT].pop_front());
      end
    end
    else begin
      me_signal_wait_valid[p] = 1'b0;
      me_signal_wait_thread[p] = noise[24:22];
      me_signal_wait_mask[p] = idle_random.next();
    end

    // clear
    if (access_queue[p][ACCESS_CLEAR].size() > 0) begin
      a = access_queue[p][ACCESS_CLEAR][0];
      me_signal_clear_valid[p] = 1'b1;
      me_signal_clear_thread[p] = a.thread[2:0];
      me_signal_clear_mask[p] = a.mask;
      if (ready) begin
        accept_clear(a);
        void'(access_queue[p][ACCESS_CLEAR].pop_front());
      end
    end
    else begin
      me_signal_clear_valid[p] = 1'b0;
      me_signal_clear_thread[p] = noise[27:25];
      me_signal_clear_mask[p] = idle_random.next();
    end

    if (!ready && (me_read_valid[p] || me_write_valid[p] || me_signal_wait_valid[p] || me_signal_clear_valid[p]))
      stat_access_stall[p]++;
  endfunction

  function automatic void drive_operands(int p);
    for (int port = 0; port < 2; port++) begin
      logic [6:0] address;
      if (operand_pin[p][port] >= 0)
        address = operand_pin[p][port][6:0];
      else
        address = 7'(idle_random.next());
      if (port == 0)
        me_operand_a_address[p] = address;
      else
        me_operand_b_address[p] = address;
      operand_previous[p][port] = address;
    end
  endfunction

  function automatic void drive_ingress();
    if (ingress_queue.size() > 0) begin
      ingress_beat beat = ingress_queue[0];
      ingress_valid = 1'b1;
      ingress_address = beat.address[10:0];
      ingress_data = beat.data;
      if (ingress_ready === 1'b1) begin
        beat.accepted = 1;
        beat.accept_cycle = cycle;
        if (beat.reserved && beat.epoch != core_epoch)
          beat.reserved = 0;
        beat.epoch = core_epoch;
        if (beat.unmodelled)
          model_forget_beat(beat.address);
        else
          model_write_beat(beat.address, beat.data);
        ingress_outstanding.push_back(beat);
        void'(ingress_queue.pop_front());
        count_ingress++;
      end
      else
        stat_ingress_stall++;
    end
    else begin
      ingress_valid = 1'b0;
      ingress_address = 11'(idle_random.next());
      ingress_data = idle_random.beat();
    end
  endfunction

  function automatic void drive_egress_request();
    if (egress_queue.size() > 0) begin
      egress_request request = egress_queue[0];
      egress_request_valid = 1'b1;
      egress_request_address = request.address[10:0];
      egress_request_beats = 3'(request.beats - 1);
      if (egress_request_ready === 1'b1) begin
        request.accepted = 1;
        request.accept_cycle = cycle;
        if (request.reserved && request.epoch != core_epoch)
          request.reserved = 0;
        request.epoch = core_epoch;
        for (int i = 0; i < request.beats; i++) begin
          request.expect_data[i] = model_beat(request.address + i);
          request.expect_known[i] = model_beat_known(request.address + i);
        end
        egress_outstanding.push_back(request);
        void'(egress_queue.pop_front());
      end
      else
        stat_egress_request_stall++;
    end
    else begin
      egress_request_valid = 1'b0;
      egress_request_address = 11'(idle_random.next());
      egress_request_beats = 3'(idle_random.next());
    end
  endfunction

  function automatic void drive_egress_ready();
    if (cycle < egress_hold_until)
      egress_ready = 1'b0;
    else
      egress_ready = idle_random.range(0, 99) < egress_ready_percent;
  endfunction

  // Hooks for directed cases
  ingress_beat written_hook_beat;
  transfer written_hook_transfer;
  int written_hook_action = 0;

  function automatic void on_ingress_written(ingress_beat beat);
    if (written_hook_action == 1 && egress_queue.size() == 0) begin
      egress_request request = new;
      request.address = beat.address;
      request.beats = 1;
      egress_queue.push_back(request);
    end
    if (written_hook_action == 2 && command_queue[0].size() == 0) begin
      transfer x = new_transfer(0, 0, 5, beat.address * 16, 1, 0, 9);
      command_queue[0].push_back(x);
      written_hook_transfer = x;
    end
    written_hook_beat = beat;
  endfunction

  // One cycle of the core side
  task automatic clk_step();
    cycle++;
    for (int p = 0; p < PARTITIONS; p++) begin
      wake_log[p][cycle % 64] = me_wake[p];
      cmd_ready_log[p][cycle % 64] = me_cmd_ready[p];
      access_ready_log[p][cycle % 64] = me_access_ready[p];
      operand_log[p][0][cycle % 64] = me_operand_a_data[p];
      operand_log[p][1][cycle % 64] = me_operand_b_data[p];
    end
    for (int i = 0; i < 4; i++)
      count_history[cycle % 256][i] = (i == 0) ? count_ingress : (i == 1) ? count_egress :
                                      (i == 2) ? count_reads_done : count_writes_done;
    check_macro_reads();
    if (rst_n !== 1'b1) begin
      check_core_reset_outputs();
      for (int p = 0; p < PARTITIONS; p++) begin
        drive_commands(p);
        drive_access(p);
        drive_operands(p);
      end
      drive_ingress();
      drive_egress_request();
      drive_egress_ready();
      return;
    end

    // ready outputs stay low until the fourth edge after the release, then rise together
    if (reset_rise_cycle >= 0 && cycle - reset_rise_cycle <= 4) begin
      bit any_ready = ingress_ready === 1'b1 || egress_request_ready === 1'b1;
      bit all_ready = ingress_ready === 1'b1 && egress_request_ready === 1'b1;
      for (int p = 0; p < PARTITIONS; p++) begin
        any_ready |= me_cmd_ready[p] === 1'b1 || me_access_ready[p] === 1'b1;
        all_ready &= me_cmd_ready[p] === 1'b1 && me_access_ready[p] === 1'b1;
      end
      if (cycle - reset_rise_cycle < 4 && any_ready)
        fail($sformatf("a ready output rose %0d edges after rst_n rose, before the core left reset",
                       cycle - reset_rise_cycle));
      if (cycle - reset_rise_cycle == 4 && !all_ready)
        fail("ready outputs not all high at the fourth edge after rst_n rose");
    end

    // monitors
    if (cycle - reset_rise_cycle > 2)
      check_known_outputs();
    check_ingress_written();
    check_egress_last_after_reset();
    for (int p = 0; p < PARTITIONS; p++) begin
      if (me_cmd_ready[p] === 1'b1 || me_access_ready[p] === 1'b1)
        core_ready_seen[p] = 1;
      check_read_data(p);
      check_wake(p);
      check_table(p);
      check_operands(p);
    end

    check_ready_liveness();

    // drivers
    for (int p = 0; p < PARTITIONS; p++) begin
      drive_commands(p);
      drive_access(p);
      drive_operands(p);
    end
    drive_ingress();
    drive_egress_request();
    drive_egress_ready();
    check_egress();
  endtask

  always begin
    @(negedge clk);
    if (rst_n !== rst_n_request) begin
      rst_n = rst_n_request;
      if (!rst_n_request) begin
        core_reset_begin();
        core_reset_time = $realtime;
      end
      else
        reset_rise_cycle = cycle + 1;
      #0.001;
    end
    clk_step();
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master, once a cycle at the falling edge of hclk
  // ---------------------------------------------------------------------------

  ahb_item ahb_queue [$];
  ahb_item ahb_address_phase;
  ahb_item ahb_data_phase;
  longint fabric_reset_fall = 0;
  longint fabric_reset_rise = 0;
  bit ahb_error_first = 0;
  bit ahb_present_early = 0;
  bit hreadyout_high_in_reset = 0;
  int stat_ahb_reset_passes = 0;
  int stat_ahb_reset_errors = 0;
  random_source ahb_noise;

  function automatic void ahb_abandon();
    if (ahb_data_phase != null) begin
      ahb_data_phase.done = 1;
      ahb_data_phase.response = RESPONSE_ABANDONED;
    end
    if (ahb_address_phase != null) begin
      ahb_address_phase.done = 1;
      ahb_address_phase.response = RESPONSE_ABANDONED;
    end
    foreach (ahb_queue[i]) begin
      ahb_queue[i].done = 1;
      ahb_queue[i].response = RESPONSE_ABANDONED;
    end
    ahb_queue.delete();
    ahb_data_phase = null;
    ahb_address_phase = null;
  endfunction

  // register accesses that reach the core
  function automatic bit needs_core(ahb_item item);
    if (!item.select || item.trans != TRANS_NONSEQ || item.size != 2)
      return 0;
    if (item.address >= REGISTER_INGRESS_BEATS && item.address <= REGISTER_WRITE_TRANSFERS && !item.write)
      return 1;
    return item.address == REGISTER_BUFFER_COMMAND && item.write &&
           (item.write_data == 1 || item.write_data == 2);
  endfunction

  // Register accesses alone take no wait state, a command write at least one
  function automatic void check_wait_states(ahb_item item, logic error);
    if (!item.select || item.trans != TRANS_NONSEQ || error || item.reset_hold)
      return;
    if (needs_core(item))
      return;
    if (item.address == REGISTER_BUFFER_COMMAND && item.write) begin
      if (item.wait_states != 1)
        fail($sformatf("BUFFER_COMMAND write of 0x%08h took %0d wait states, expected 1", item.write_data,
                       item.wait_states));
    end
    else if (item.wait_states != 0)
      fail($sformatf("register access to 0x%03h took %0d wait states", item.address, item.wait_states));
  endfunction

  task automatic hclk_step();
    bit ready;
    bit data_phase_open;
    hcycle++;
    if (hresetn !== 1'b1) begin
      // OKAY from the fall, and at power-up from the first rising edge, which this step follows
      if (ahb_hresp !== 1'b0)
        fail($sformatf("ahb_hresp %b in fabric reset, expected 0", ahb_hresp));
      if (hreadyout_high_in_reset && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout %b while hresetn is low, expected 1 as for every AHB-Lite slave in reset",
                       ahb_hreadyout));
      if (trace)
        $display("[h%0d] fabric reset: hreadyout %b hresp %b", hcycle, ahb_hreadyout, ahb_hresp);
      ahb_abandon();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'(TRANS_IDLE);
      return;
    end

    // OKAY until the reset ends, and ready by the fourth edge unless a data phase is open
    if (hcycle - fabric_reset_rise < 3 && ahb_hresp !== 1'b0)
      fail($sformatf("ahb_hresp %b %0d hclk edges after hresetn rose, expected 0", ahb_hresp,
                     hcycle - fabric_reset_rise));
    // Take the handle test apart, which the simulator misjudged inside the condition below
    data_phase_open = ahb_data_phase != null;
    if (hcycle - fabric_reset_rise == 3 && !data_phase_open && ahb_hreadyout !== 1'b1)
      fail("ahb_hreadyout low before the fourth hclk edge after hresetn rose, so that edge samples no address phase");
    if ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))
      fail("unknown hreadyout or hresp");
    ready = bus_hready === 1'b1;
    if (trace && hcycle - fabric_reset_rise < 8)
      $display("[h%0d] after fabric reset: hreadyout %b hresp %b", hcycle, ahb_hreadyout, ahb_hresp);

    // data phase, with write data for the whole cycle
    ahb_hwdata = ahb_noise.next();
    if (ahb_data_phase != null) begin
      if (ahb_data_phase.write)
        ahb_hwdata = ahb_data_phase.write_data;
      if (ready) begin
        // The fabric reset ends at the fourth edge after hresetn rises, and no transfer may end before it
        if (hreadyout_high_in_reset && ahb_data_phase.select && hcycle - fabric_reset_rise < 3)
          fail($sformatf("AHB %s of 0x%03h ended at hclk edge %0d after hresetn rose, while the block was in reset",
                         ahb_data_phase.write ? "write" : "read", ahb_data_phase.address,
                         hcycle - fabric_reset_rise + 1));
        if (ahb_data_phase.select && ahb_hreadyout !== 1'b1)
          fail("bench: a data phase of the block ended without its ahb_hreadyout");
        ahb_data_phase.done = 1;
        ahb_data_phase.response = bus_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
        ahb_data_phase.read_data = bus_hrdata;
        ahb_data_phase.end_cycle = hcycle;
        ahb_data_phase.end_time = $realtime;
        if (trace)
          $display("[h%0d] AHB %s 0x%03h size %0d trans %0d select %0d: %s data 0x%08h, %0d wait states", hcycle,
                   ahb_data_phase.write ? "write" : "read", ahb_data_phase.address, ahb_data_phase.size,
                   ahb_data_phase.trans, ahb_data_phase.select, bus_hresp ? "ERROR" : "OKAY",
                   ahb_data_phase.write ? ahb_data_phase.write_data : bus_hrdata, ahb_data_phase.wait_states);
        if (bus_hresp && !ahb_error_first)
          fail("one-cycle ERROR response");
        if ((!ahb_data_phase.select || ahb_data_phase.trans != TRANS_NONSEQ) &&
            (ahb_data_phase.wait_states != 0 || bus_hresp))
          fail("IDLE, BUSY or unselected transfer without a zero-wait OKAY");
        check_wait_states(ahb_data_phase, bus_hresp);
        ahb_data_phase = null;
      end
      else begin
        ahb_data_phase.wait_states++;
        if (ahb_data_phase.wait_states > 64 && needs_core(ahb_data_phase) && rst_n === 1'b1 &&
            ahb_data_phase.address_time > core_reset_time + 20 * hclk_period)
          fail($sformatf("core access to 0x%03h open for more than 64 hclk cycles with the core running",
                         ahb_data_phase.address));
        if (ahb_data_phase.wait_states > 5000)
          fail($sformatf("AHB transfer to 0x%03h never ends", ahb_data_phase.address));
      end
    end
    else if (bus_hresp !== 1'b0 || (!ready && hcycle - fabric_reset_rise >= 3))
      fail("no zero-wait OKAY while the bus is idle");
    ahb_error_first = bus_hresp === 1'b1 && !ready;

    // address phase
    if (ahb_address_phase == null && ahb_queue.size() > 0 && (ready || ahb_present_early))
      ahb_address_phase = ahb_queue.pop_front();
    if (ahb_address_phase != null) begin
      ahb_hsel = ahb_address_phase.select;
      ahb_haddr = ahb_address_phase.address[11:0];
      ahb_htrans = 2'(ahb_address_phase.trans);
      ahb_hwrite = ahb_address_phase.write;
      ahb_hsize = 3'(ahb_address_phase.size);
      if (ready) begin
        ahb_address_phase.address_accepted = 1;
        ahb_address_phase.address_cycle = hcycle;
        ahb_address_phase.address_time = $realtime;
        ahb_data_phase = ahb_address_phase;
        ahb_address_phase = null;
      end
    end
    else begin
      bit [31:0] noise = ahb_noise.next();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'(TRANS_IDLE);
      ahb_haddr = noise[11:0];
      ahb_hwrite = noise[12];
      ahb_hsize = noise[15:13];
    end
  endtask

  always begin
    @(negedge hclk);
    if (hresetn !== hresetn_request) begin
      hresetn = hresetn_request;
      if (!hresetn_request)
        fabric_reset_fall = hcycle;
      else
        fabric_reset_rise = hcycle + 1;
      #0.001;
    end
    hclk_step();
  end

  // Blocking AHB helpers
  task automatic ahb_wait(ahb_item item);
    while (!item.done)
      @(posedge hclk);
  endtask

  function automatic ahb_item ahb_make(bit write, int address, bit [31:0] data);
    ahb_item item = new;
    item.write = write;
    item.address = address;
    item.write_data = data;
    return item;
  endfunction

  task automatic ahb_write(int address, bit [31:0] data, output int response);
    ahb_item item = ahb_make(1, address, data);
    ahb_queue.push_back(item);
    ahb_wait(item);
    response = item.response;
  endtask

  task automatic ahb_read(int address, output bit [31:0] data, output int response);
    ahb_item item = ahb_make(0, address, 0);
    ahb_queue.push_back(item);
    ahb_wait(item);
    data = item.read_data;
    response = item.response;
  endtask

  task automatic expect_read(int address, bit [31:0] expected, bit [31:0] care, int response, string what);
    bit [31:0] data;
    int seen;
    ahb_read(address, data, seen);
    if (seen != response)
      fail($sformatf("AHB read of %s (0x%03h): response %0d, expected %0d", what, address, seen, response));
    if (response == RESPONSE_OKAY && ((data ^ expected) & care) != 0)
      fail($sformatf("AHB read of %s (0x%03h): 0x%08h, expected 0x%08h", what, address, data, expected));
    stat_ahb_checked++;
  endtask

  task automatic expect_write(int address, bit [31:0] data, int response, string what);
    int seen;
    ahb_write(address, data, seen);
    if (seen != response)
      fail($sformatf("AHB write of %s (0x%03h): response %0d, expected %0d", what, address, seen, response));
    stat_ahb_checked++;
  endtask

  // Indirect read of one beat, checked against the model
  task automatic indirect_read(int beat, output bit [127:0] value, output int response);
    bit [127:0] expected;
    bit [15:0] known;
    bit [31:0] word;
    int seen;
    int epoch = core_epoch;
    reserve_beats(beat, 1, 0, 1);
    expect_write(REGISTER_BUFFER_ADDRESS, beat, RESPONSE_OKAY, "BUFFER_ADDRESS");
    expected = model_beat(beat);
    known = model_beat_known(beat);
    ahb_write(REGISTER_BUFFER_COMMAND, 1, response);
    if (epoch == core_epoch)
      reserve_beats(beat, 1, 0, -1);
    if (response != RESPONSE_OKAY)
      return;
    for (int i = 0; i < 4; i++) begin
      ahb_read(REGISTER_BUFFER_DATA + 4 * i, word, seen);
      if (seen != RESPONSE_OKAY)
        fail($sformatf("AHB read of BUFFER_DATA%0d ended in ERROR", i));
      value[i*32 +: 32] = word;
    end
    if (!bytes_match(value, expected, known, 16))
      fail($sformatf("indirect read of beat 0x%03h: 0x%032h, expected 0x%032h (known bytes 0x%04h)", beat, value,
                     expected, known));
    stat_ahb_checked++;
  endtask

  // Indirect write of one beat
  task automatic indirect_write(int beat, bit [127:0] value, output int response);
    int epoch = core_epoch;
    reserve_beats(beat, 1, 1, 1);
    for (int i = 0; i < 4; i++)
      expect_write(REGISTER_BUFFER_DATA + 4 * i, value[i*32 +: 32], RESPONSE_OKAY, "BUFFER_DATA");
    expect_write(REGISTER_BUFFER_ADDRESS, beat, RESPONSE_OKAY, "BUFFER_ADDRESS");
    model_write_beat(beat, value);
    ahb_write(REGISTER_BUFFER_COMMAND, 2, response);
    if (epoch == core_epoch)
      reserve_beats(beat, 1, 1, -1);
    if (response != RESPONSE_OKAY)
      model_forget_beat(beat);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers for the core side
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count)
      @(posedge hclk);
  endtask

  function automatic access_item make_access(int kind, int p, int t);
    access_item a = new;
    a.kind = kind;
    a.partition = p;
    a.thread = t;
    return a;
  endfunction

  task automatic wait_accepted(access_item a);
    while (!a.accepted && !a.dropped)
      @(posedge clk);
  endtask

  task automatic wait_transfer(transfer x, int limit = 4000);
    longint start = cycle;
    while (!x.done && !x.dropped) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("transfer never completed: %s", x.describe()));
    end
  endtask

  task automatic set_mask(int p, int t, bit [15:0] mask);
    access_item a = make_access(ACCESS_WAIT, p, t);
    a.mask = mask;
    access_queue[p][ACCESS_WAIT].push_back(a);
    wait_accepted(a);
  endtask

  task automatic clear_bits(int p, int t, bit [15:0] mask);
    access_item a = make_access(ACCESS_CLEAR, p, t);
    a.mask = mask;
    access_queue[p][ACCESS_CLEAR].push_back(a);
    wait_accepted(a);
  endtask

  task automatic window_write(int p, int t, int word, bit [31:0] data, bit [3:0] byte_enable = 4'hF);
    access_item a = make_access(ACCESS_WRITE, p, t);
    a.word = word;
    a.data = data;
    a.byte_enable = byte_enable;
    access_queue[p][ACCESS_WRITE].push_back(a);
  endtask

  function automatic access_item window_read(int p, int t, int word);
    access_item a = make_access(ACCESS_READ, p, t);
    a.word = word;
    access_queue[p][ACCESS_READ].push_back(a);
    return a;
  endfunction

  task automatic wait_response(access_item a);
    while (!a.responded && !a.dropped)
      @(posedge clk);
  endtask

  // Fill window bytes [offset, offset + count) of a thread with random words
  task automatic fill_write_window(int p, int t, int offset, int count, random_source r);
    access_item last;
    int first_word = offset / 4;
    int last_word = (offset + count - 1) / 4;
    for (int w = first_word; w <= last_word; w++) begin
      last = make_access(ACCESS_WRITE, p, t);
      last.word = w % 64;
      last.data = r.next();
      last.byte_enable = 4'hF;
      access_queue[p][ACCESS_WRITE].push_back(last);
    end
    wait_accepted(last);
  endtask

  // Issue a transfer and wait for its completion, with its signal under the mask
  task automatic run_transfer(transfer x);
    set_mask(x.partition, x.thread, 16'h1 << x.signal);
    command_queue[x.partition].push_back(x);
    wait_transfer(x);
    clear_bits(x.partition, x.thread, 16'h1 << x.signal);
    set_mask(x.partition, x.thread, 16'h0);
  endtask

  // Write header buffer beats through ingress
  task automatic ingress_fill(int first, int count, random_source r);
    ingress_beat beat;
    for (int i = 0; i < count; i++) begin
      beat = new;
      beat.address = (first + i) % BUFFER_BEATS;
      beat.data = r.beat();
      ingress_queue.push_back(beat);
    end
    while (!beat.written && !beat.dropped)
      @(posedge clk);
  endtask

  task automatic egress_read(int first, int count, output egress_request request);
    request = new;
    request.address = first % BUFFER_BEATS;
    request.beats = count;
    egress_queue.push_back(request);
    while (!request.done && !request.dropped)
      @(posedge clk);
  endtask

  // Wait until nothing is queued or open on the core side, then clear every signal
  task automatic quiesce(int limit = 6000);
    longint start = cycle;
    bit busy = 1;
    while (busy) begin
      busy = ingress_queue.size() != 0 || egress_queue.size() != 0 || ingress_outstanding.size() != 0 ||
             egress_outstanding.size() != 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        busy |= command_queue[p].size() != 0 || pending[p].size() != 0 || read_outstanding[p].size() != 0;
        for (int k = 0; k < 4; k++)
          busy |= access_queue[p][k].size() != 0;
        for (int t = 0; t < THREADS; t++) begin
          bit [15:0] open_bits = pending_bits(p, t);
          if (open_bits != 0 && wait_mask[p][t] != 16'hFFFF && access_queue[p][ACCESS_WAIT].size() == 0) begin
            access_item a = make_access(ACCESS_WAIT, p, t);
            a.mask = 16'hFFFF;
            access_queue[p][ACCESS_WAIT].push_back(a);
          end
          if ((signal_set[p][t] & ~open_bits) != 0 && access_queue[p][ACCESS_CLEAR].size() == 0) begin
            access_item a = make_access(ACCESS_CLEAR, p, t);
            a.mask = signal_set[p][t] & ~open_bits;
            access_queue[p][ACCESS_CLEAR].push_back(a);
          end
        end
      end
      @(posedge clk);
      if (cycle - start > limit)
        fail("core traffic did not drain");
    end
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++)
        if (signal_set[p][t] != 0 || wait_mask[p][t] != 0) begin
          clear_bits(p, t, 16'hFFFF);
          set_mask(p, t, 16'h0);
        end
    wait_cycles(4);
  endtask

  // Reset both domains and wait for every ready
  task automatic reset_all();
    rst_n_request = 1'b0;
    hresetn_request = 1'b0;
    wait_cycles(12);
    rst_n_request = 1'b1;
    hresetn_request = 1'b1;
    wait_core_ready(40);
  endtask

  task automatic wait_core_ready(int limit);
    longint start = cycle;
    bit all_ready = 0;
    while (!all_ready) begin
      @(posedge clk);
      all_ready = ingress_ready === 1'b1 && egress_request_ready === 1'b1;
      for (int p = 0; p < PARTITIONS; p++)
        all_ready &= me_cmd_ready[p] === 1'b1 && me_access_ready[p] === 1'b1;
      if (cycle - start > limit)
        fail("ready outputs did not rise after reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic agents
  // ---------------------------------------------------------------------------

  bit agents_stop = 0;
  bit agents_abort = 0;
  int agents_running = 0;
  int agent_outstanding_limit = 3;
  int agent_idle_limit = 12;
  int agent_read_percent = 45;
  int agent_write_percent = 30;
  int agent_eight_beat_percent = 30;
  int agent_wrap_percent = 10;
  int egress_agent_limit = 4;
  int ingress_agent_percent = 20;

  function automatic int pick_beats(random_source r);
    int choice = r.range(0, 99);
    if (choice < agent_eight_beat_percent)
      return 8;
    if (choice < agent_eight_beat_percent + 25)
      return 1;
    return r.range(2, 7);
  endfunction

  function automatic int pick_address(random_source r);
    if (r.chance(agent_wrap_percent))
      return BUFFER_BYTES - r.range(1, 128);
    return r.range(0, BUFFER_BYTES - 1);
  endfunction

  function automatic int pick_signal(random_source r, bit [15:0] busy);
    int start = r.range(0, 15);
    for (int i = 0; i < 16; i++)
      if (!busy[(start + i) % 16])
        return (start + i) % 16;
    return -1;
  endfunction

  // A thread's write-back whose command is still queued
  function automatic bit unaccepted_write_back(ref transfer mine [$]);
    foreach (mine[i])
      if (mine[i].write && !mine[i].accepted)
        return 1;
    return 0;
  endfunction

  // One microengine thread: transfers, window accesses, masks and clears
  task automatic thread_agent(int p, int t, longint unsigned agent_seed);
    random_source r = new(agent_seed);
    transfer mine [$];
    bit [15:0] busy = '0;
    int epoch = core_epoch;
    access_item last_write = null;
    agents_running++;
    while (!agents_abort && !(agents_stop && mine.size() == 0)) begin
      wait_cycles(r.range(1, agent_idle_limit));
      if (agents_abort)
        break;
      if (epoch != core_epoch || rst_n !== 1'b1)
        break;

      // retire completed transfers
      for (int i = 0; i < mine.size(); i++)
        if (mine[i].done) begin
          transfer x = mine[i];
          bit [15:0] extra = 16'(r.next()) & ~busy;
          access_item a = make_access(ACCESS_CLEAR, p, t);
          a.mask = (16'h1 << x.signal) | (r.chance(30) ? extra : 16'h0);
          access_queue[p][ACCESS_CLEAR].push_back(a);
          wait_accepted(a);
          busy[x.signal] = 1'b0;
          mine.delete(i);
          break;
        end
      if (agents_stop)
        continue;
      if (mine.size() >= agent_outstanding_limit)
        continue;

      // choose an action
      begin
        int choice = r.range(0, 99);
        if (choice < agent_read_percent) begin
          int beats = pick_beats(r);
          int address = pick_address(r);
          int signal = pick_signal(r, busy);
          transfer x;
          access_item a;
          if (signal < 0 || !beats_readable(address >> 4, read_span(address, beats)))
            continue;
          x = new_transfer(0, p, t, address, beats, r.chance(agent_wrap_percent) ? r.range(200, 255) :
                           r.range(0, 255), signal);
          x.probe = r.chance(60);
          reserve_transfer(x);
          busy[signal] = 1'b1;
          mine.push_back(x);
          a = make_access(ACCESS_WAIT, p, t);
          a.mask = busy | (r.chance(20) ? 16'(r.next()) & ~busy : 16'h0);
          access_queue[p][ACCESS_WAIT].push_back(a);
          command_queue[p].push_back(x);
        end
        else if (choice < agent_read_percent + agent_write_percent) begin
          int beats = pick_beats(r);
          int offset = r.chance(agent_wrap_percent) ? r.range(200, 255) : r.range(0, 255);
          int first_word = offset / 4;
          int last_word = (offset + 16 * beats - 1) / 4;
          int beat = pick_address(r) >> 4;
          int signal = pick_signal(r, busy);
          access_item last = null;
          transfer x;
          access_item a;
          if (signal < 0 || unaccepted_write_back(mine))
            continue;
          for (int w = first_word; w <= last_word; w++) begin
            bit blocked = 0;
            for (int j = 0; j < 4; j++)
              blocked |= write_flux[p][t][((w % 64) * 4 + j)] != 0;
            if (blocked || r.chance(5))
              continue;
            last = make_access(ACCESS_WRITE, p, t);
            last.word = w % 64;
            last.data = r.next();
            last.byte_enable = r.chance(85) ? 4'hF : 4'(r.next());
            access_queue[p][ACCESS_WRITE].push_back(last);
            last_write = last;
          end
          if (last_write != null)
            wait_accepted(last_write);
          if (agents_abort || epoch != core_epoch)
            break;
          if (!beats_writable(beat, beats))
            continue;
          x = new_transfer(1, p, t, beat * 16 + r.range(0, 15), beats, offset, signal);
          reserve_transfer(x);
          busy[signal] = 1'b1;
          mine.push_back(x);
          a = make_access(ACCESS_WAIT, p, t);
          a.mask = busy;
          access_queue[p][ACCESS_WAIT].push_back(a);
          command_queue[p].push_back(x);
        end
        else if (choice < 90) begin
          repeat (r.range(1, 4))
            void'(window_read(p, t, r.range(0, 63)));
        end
        else begin
          int w = r.range(0, 63);
          bit blocked = unaccepted_write_back(mine);
          for (int j = 0; j < 4; j++)
            blocked |= write_flux[p][t][w * 4 + j] != 0;
          if (!blocked) begin
            last_write = make_access(ACCESS_WRITE, p, t);
            last_write.word = w;
            last_write.data = r.next();
            last_write.byte_enable = 4'(r.next());
            access_queue[p][ACCESS_WRITE].push_back(last_write);
          end
        end
      end
    end
    agents_running--;
  endtask

  // Ingress agent: writes free beats
  task automatic ingress_agent(longint unsigned agent_seed);
    random_source r = new(agent_seed);
    agents_running++;
    while (!agents_stop && !agents_abort) begin
      @(posedge clk);
      if (rst_n !== 1'b1)
        break;
      if (ingress_queue.size() < 2 && r.chance(ingress_agent_percent)) begin
        int first = pick_address(r) >> 4;
        int count = r.range(1, 8);
        for (int i = 0; i < count; i++) begin
          int beat = (first + i) % BUFFER_BEATS;
          ingress_beat item;
          if (!beats_writable(beat, 1))
            break;
          item = new;
          item.address = beat;
          item.data = r.beat();
          reserve_beats(beat, 1, 1, 1);
          item.reserved = 1;
          item.epoch = core_epoch;
          ingress_queue.push_back(item);
        end
      end
    end
    agents_running--;
  endtask

  // Egress agent: reads known beats
  task automatic egress_agent(longint unsigned agent_seed);
    random_source r = new(agent_seed);
    agents_running++;
    while (!agents_stop && !agents_abort) begin
      wait_cycles(r.range(1, 10));
      if (rst_n !== 1'b1)
        break;
      if (egress_queue.size() + egress_outstanding.size() < egress_agent_limit) begin
        int first = pick_address(r) >> 4;
        int count = r.range(1, 8);
        if (beats_readable(first, count)) begin
          egress_request request = new;
          request.address = first;
          request.beats = count;
          reserve_beats(first, count, 0, 1);
          request.reserved = 1;
          request.epoch = core_epoch;
          egress_queue.push_back(request);
        end
      end
      if (r.chance(3))
        egress_hold_until = cycle + r.range(10, 120);
    end
    agents_running--;
  endtask

  // AHB agent: registers and indirect accesses between core traffic
  task automatic ahb_agent(longint unsigned agent_seed);
    random_source r = new(agent_seed);
    agents_running++;
    while (!agents_stop && !agents_abort) begin
      int choice = r.range(0, 99);
      wait_hclk(r.range(1, 20));
      if (agents_stop || agents_abort || rst_n !== 1'b1 || hresetn !== 1'b1)
        break;
      if (choice < 35) begin
        int beat = pick_address(r) >> 4;
        bit [127:0] value;
        int response;
        if (beats_readable(beat, 1)) begin
          indirect_read(beat, value, response);
          if (response != RESPONSE_OKAY)
            fail("indirect read ended in ERROR without a core reset");
        end
      end
      else if (choice < 60) begin
        int beat = pick_address(r) >> 4;
        int response;
        if (beats_writable(beat, 1)) begin
          indirect_write(beat, r.beat(), response);
          if (response != RESPONSE_OKAY)
            fail("indirect write ended in ERROR without a core reset");
        end
      end
      else if (choice < 80) begin
        check_counter_range(REGISTER_INGRESS_BEATS + 4 * r.range(0, 3));
      end
      else begin
        expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID");
        expect_read(REGISTER_STATUS, 0, 32'h1, RESPONSE_OKAY, "STATUS");
      end
    end
    agents_running--;
  endtask

  // A counter read lies between the counts at its start and at its end
  task automatic check_counter_range(int address);
    int index = (address - REGISTER_INGRESS_BEATS) / 4;
    longint start = cycle;
    longint low;
    longint high;
    bit [31:0] value;
    int response;
    low = (start < 8) ? 0 : count_history[(start - 8) % 256][index];
    ahb_read(address, value, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("counter read at 0x%03h ended in ERROR", address));
    high = (index == 0) ? count_ingress : (index == 1) ? count_egress : (index == 2) ? count_reads_accepted :
           count_writes_accepted;
    if (value < low || value > high)
      fail($sformatf("counter at 0x%03h reads %0d, expected between %0d and %0d", address, value, low, high));
    stat_ahb_checked++;
  endtask

  task automatic start_agents(bit with_ahb, bit with_ingress, bit with_egress);
    agents_stop = 0;
    agents_abort = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++)
        fork
          automatic int pp = p;
          automatic int tt = t;
          thread_agent(pp, tt, {seed, 16'(pp * 8 + tt)});
        join_none
    if (with_ingress)
      fork
        ingress_agent({seed, 16'h100});
      join_none
    if (with_egress)
      fork
        egress_agent({seed, 16'h200});
      join_none
    if (with_ahb)
      fork
        ahb_agent({seed, 16'h300});
      join_none
    #0;
  endtask

  task automatic stop_agents(int limit = 8000);
    longint start = cycle;
    agents_stop = 1;
    while (agents_running > 0) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("%0d traffic agents did not finish", agents_running));
    end
    egress_hold_until = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Protocol assertions
  // ---------------------------------------------------------------------------

  genvar partition_index;
  generate
    for (partition_index = 0; partition_index < PARTITIONS; partition_index++) begin : port_rules
      // bench drivers hold a command until it is taken
      assert property (@(posedge clk) disable iff (!rst_n)
                       me_cmd_valid[partition_index] && !me_cmd_ready[partition_index] |=>
                       me_cmd_valid[partition_index] && $stable(me_cmd_address[partition_index]) &&
                       $stable(me_cmd_thread[partition_index]) && $stable(me_cmd_signal[partition_index]))
      else fail("bench command driver dropped a held command");

      // ready outputs are low whenever the core reset is applied, once it has acted
      assert property (@(posedge clk) disable iff (cycle < 1)
                       !rst_n |-> !me_cmd_ready[partition_index] && !me_access_ready[partition_index])
      else fail($sformatf("partition %0d ready high in core reset", partition_index));

      // wake, ready and read-valid outputs are never unknown once the core runs
      assert property (@(posedge clk) disable iff (!rst_n || cycle < 8)
                       !$isunknown({me_wake[partition_index], me_cmd_ready[partition_index],
                                    me_access_ready[partition_index], me_read_data_valid[partition_index]}))
      else fail($sformatf("unknown wake, ready or read-valid output on partition %0d", partition_index));
    end
  endgenerate

  // bench drivers hold ingress beats and egress requests until taken
  assert property (@(posedge clk) disable iff (!rst_n)
                   ingress_valid && !ingress_ready |=> ingress_valid && $stable(ingress_address) && $stable(ingress_data))
  else fail("bench ingress driver dropped a held beat");

  assert property (@(posedge clk) disable iff (!rst_n)
                   egress_request_valid && !egress_request_ready |=>
                   egress_request_valid && $stable(egress_request_address) && $stable(egress_request_beats))
  else fail("bench egress driver dropped a held request");

  // control outputs are never unknown once the core runs
  assert property (@(posedge clk) disable iff (!rst_n || cycle < 8)
                   !$isunknown({ingress_ready, ingress_written, egress_request_ready, egress_valid}))
  else fail("unknown ingress or egress control output");

  assert property (@(posedge hclk) disable iff (!hresetn || hcycle < 8) !$isunknown({ahb_hreadyout, ahb_hresp}))
  else fail("unknown hreadyout or hresp");

  // egress holds its beat while stalled
  assert property (@(posedge clk) disable iff (!rst_n)
                   egress_valid && !egress_ready |=> egress_valid && $stable(egress_data) && $stable(egress_last))
  else fail("egress beat changed while stalled");

  // ingress and egress request readies low in core reset
  assert property (@(posedge clk) disable iff (cycle < 1) !rst_n |-> !ingress_ready && !egress_request_ready)
  else fail("ingress or egress request ready high in core reset");

  // two-cycle ERROR response
  assert property (@(posedge hclk) disable iff (!hresetn)
                   ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
  else fail("ERROR response not two cycles long");

  assert property (@(posedge hclk) disable iff (!hresetn)
                   ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
  else fail("ERROR response without its first cycle");

  // bench AHB master holds its address phase through wait states
  assert property (@(posedge hclk) disable iff (!hresetn)
                   ahb_hsel && ahb_htrans == 2'(TRANS_NONSEQ) && !ahb_hready |=>
                   $stable(ahb_haddr) && $stable(ahb_htrans) && $stable(ahb_hwrite))
  else fail("bench AHB master changed a held address phase");

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // register test lists
  int ahb_size_list [] = '{0, 1, 3, 4};
  int ahb_unmapped_list [] = '{'h018, 'h01C, 'h040, 'h044, 'h100, 'hFFC, 'h001, 'h006, 'h013, 'h032};
  int ahb_beat_list [] = '{0, 1, 7, 8, 9, 33, 63, 2040, 2047};

  function automatic bit wake_at(int p, int t, longint when);
    return wake_log[p][when % 64][t];
  endfunction

  // Present a queued item in a given cycle: the driver takes it at the falling edge of that cycle
  task automatic wait_until_cycle(longint target);
    while (cycle < target - 1)
      @(posedge clk);
  endtask

  // Remove and settle a transfer of a thread whose wake the test follows itself
  function automatic void manual_complete(transfer x);
    int p = x.partition;
    for (int i = 0; i < pending[p].size(); i++)
      if (pending[p][i] == x) begin
        for (int j = 0; j <= i; j++)
          complete_transfer(pending[p].pop_front());
        return;
      end
  endfunction

  // ---------------------------------------------------------------------------
  // workload: one 64-byte packet every 8 cycles through all four partitions
  // ---------------------------------------------------------------------------

  localparam int WORKLOAD_PACKETS = 480;
  ingress_beat packet_last_beat [WORKLOAD_PACKETS];
  longint packet_done_cycle [WORKLOAD_PACKETS];
  int workload_finished = 0;

  // Inject the ingress beats of every packet on a fixed schedule
  task automatic workload_ingress(longint start);
    random_source r = new(seed + 77);
    for (int i = 0; i < WORKLOAD_PACKETS; i++) begin
      int slot = i % 256;
      wait_until_cycle(start + 8 * i);
      if (!beats_writable(slot * 8, 4))
        fail($sformatf("workload fell a full buffer behind: slot %0d still busy for packet %0d", slot, i));
      for (int b = 0; b < 4; b++) begin
        ingress_beat beat = new;
        beat.address = slot * 8 + b;
        beat.data = r.beat();
        reserve_beats(beat.address, 1, 1, 1);
        beat.reserved = 1;
        beat.epoch = core_epoch;
        ingress_queue.push_back(beat);
        packet_last_beat[i] = beat;
      end
    end
  endtask

  // One thread handles every 32nd packet: read, rewrite, write back, send out
  task automatic workload_thread(int p, int t);
    random_source r = new({seed, 16'(p * 8 + t), 16'h55});
    set_mask(p, t, 16'h0003);
    for (int i = p + 4 * t; i < WORKLOAD_PACKETS; i += 32) begin
      int slot = i % 256;
      int offset = 64 * ((i / 32) % 4);
      transfer x;
      egress_request request;
      while (packet_last_beat[i] == null)
        @(posedge clk);
      while (!packet_last_beat[i].written)
        @(posedge clk);

      // read the header into the read window
      x = new_transfer(0, p, t, slot * 128, 4, offset, 0);
      reserve_transfer(x);
      command_queue[p].push_back(x);
      wait_transfer(x);
      for (int w = 0; w < 16; w += 5)
        void'(window_read(p, t, offset / 4 + w));
      clear_bits(p, t, 16'h0001);

      // rewrite it in the write window and write it back
      fill_write_window(p, t, offset, 64, r);
      x = new_transfer(1, p, t, slot * 128, 4, offset, 1);
      reserve_transfer(x);
      command_queue[p].push_back(x);
      wait_transfer(x);
      clear_bits(p, t, 16'h0002);

      // send it out
      request = new;
      request.address = slot * 8;
      request.beats = 4;
      reserve_beats(slot * 8, 4, 0, 1);
      request.reserved = 1;
      request.epoch = core_epoch;
      egress_queue.push_back(request);
      while (!request.done)
        @(posedge clk);
      packet_done_cycle[i] = request.done_cycle;
    end
    workload_finished++;
  endtask

  task automatic test_workload();
    longint start = cycle + 4;
    longint sorted [$];
    int low = 64;
    int high = WORKLOAD_PACKETS - 32;
    real interval;
    egress_ready_percent = 100;
    fork
      workload_ingress(start);
    join_none
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++)
        fork
          automatic int pp = p;
          automatic int tt = t;
          workload_thread(pp, tt);
        join_none

    // light register traffic alongside
    fork
      begin
        while (workload_finished < 32) begin
          wait_hclk(40);
          if (workload_finished < 32)
            expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID");
        end
      end
    join_none
    while (workload_finished < 32) begin
      @(posedge clk);
      if (cycle - start > 8 * WORKLOAD_PACKETS + 4000)
        fail("workload did not finish");
    end
    for (int i = 0; i < WORKLOAD_PACKETS; i++)
      sorted.push_back(packet_done_cycle[i]);
    sorted.sort();
    interval = real'(sorted[high] - sorted[low]) / real'(high - low);
    note($sformatf("workload: %0d packets, first out at %0d, last out at %0d", WORKLOAD_PACKETS,
                   sorted[0] - start, sorted[WORKLOAD_PACKETS - 1] - start));
    $display("FIGURE packet_interval_cycles %0.3f", interval);
    quiesce();
    check_counters_exact("after the workload");
    if (interval > 8.0)
      fail($sformatf("packet interval %0.3f cycles is above 8", interval));
  endtask

  // ---------------------------------------------------------------------------
  // latency: every A[3:0] and offset[3:0], 64-byte reads, no other traffic
  // ---------------------------------------------------------------------------

  task automatic test_latency();
    int worst = 0;
    int best = 1000;
    string line;
    ingress_fill(0, 512, test_random);
    for (int a = 0; a < 16; a++) begin
      line = "";
      for (int o = 0; o < 16; o++) begin
        int p = (a + o) % PARTITIONS;
        int t = (a * 3 + o) % THREADS;
        int slot = (a * 16 + o) % 60;
        int address = slot * 128 + 16 * test_random.range(0, 2) + a;
        int offset = o + 16 * test_random.range(0, 15);
        int signal = test_random.range(0, 15);
        int latency;
        transfer x;
        x = new_transfer(0, p, t, address, 4, offset, signal);
        x.probe = 1;
        operand_pin[p][0] = t * 16 + ((offset + 63) % 256) / 4;
        operand_pin[p][1] = t * 16 + offset / 4;
        set_mask(p, t, 16'h1 << signal);
        wait_cycles(2);
        command_queue[p].push_back(x);
        wait_transfer(x);
        latency = int'(x.done_cycle - x.accept_cycle);
        if (latency != 8 + read_span(address, 4))
          fail($sformatf("uncontended 64-byte read at A=0x%04h offset %0d woke after %0d cycles, expected %0d", address,
                         offset, latency, 8 + read_span(address, 4)));
        if (latency > worst)
          worst = latency;
        if (latency < best)
          best = latency;
        line = {line, $sformatf(" %2d", latency)};
        wait_cycles(6);
        clear_bits(p, t, 16'h1 << signal);
        set_mask(p, t, 16'h0);
        operand_pin[p][0] = -1;
        operand_pin[p][1] = -1;
      end
      note($sformatf("latency A[3:0]=%2d, offset[3:0]=0..15:%s", a, line));
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    note($sformatf("read latency best %0d worst %0d cycles", best, worst));
    quiesce();
    if (worst > 14)
      fail($sformatf("worst read latency %0d cycles is above 14", worst));
    latency_writes();
  endtask

  // Uncontended writes of 1 to 8 beats from every offset[3:0], each read back by egress
  task automatic latency_writes();
    string line;
    for (int n = 1; n <= 8; n++) begin
      line = "";
      for (int o = 0; o < 16; o++) begin
        int p = (n + o) % PARTITIONS;
        int t = (n * 5 + o) % THREADS;
        int slot = 64 + (n * 16 + o) % 128;
        int address = slot * 128 + 16 * test_random.range(0, 7) + test_random.range(0, 15);
        int offset = o + 16 * test_random.range(0, 15);
        int signal = test_random.range(0, 15);
        int latency;
        transfer x;
        egress_request request;
        fill_write_window(p, t, offset, 16 * n, test_random);
        x = new_transfer(1, p, t, address, n, offset, signal);
        x.probe = 0;
        set_mask(p, t, 16'h1 << signal);
        wait_cycles(2);
        command_queue[p].push_back(x);
        wait_transfer(x);
        latency = int'(x.done_cycle - x.accept_cycle);
        if (latency != write_wake_cycles(n, offset))
          fail($sformatf("uncontended %0d-beat write at A=0x%04h offset %0d woke after %0d cycles, expected %0d", n,
                         address, offset, latency, write_wake_cycles(n, offset)));
        line = {line, $sformatf(" %2d", latency)};
        egress_read(address >> 4, n, request);
        clear_bits(p, t, 16'h1 << signal);
        set_mask(p, t, 16'h0);
      end
      note($sformatf("write latency n=%0d, offset[3:0]=0..15:%s", n, line));
    end
    quiesce();
  endtask

  // ---------------------------------------------------------------------------
  // random: every requester at once, with bursts that fill the tables
  // ---------------------------------------------------------------------------

  // Sixteen marked eight-beat write-backs and a seventeenth command on every partition at once
  task automatic table_burst();
    transfer extra [PARTITIONS];
    transfer first [PARTITIONS];
    note("random: table burst");
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++) begin
        access_item a;
        for (int w = 0; w < 64; w++)
          window_write(p, t, w, test_random.next());
        a = make_access(ACCESS_WAIT, p, t);
        a.mask = 16'h0007;
        access_queue[p][ACCESS_WAIT].push_back(a);
      end
    for (bit drained = 0; !drained; ) begin
      @(posedge clk);
      drained = 1;
      for (int p = 0; p < PARTITIONS; p++)
        drained &= access_queue[p][ACCESS_WRITE].size() == 0 && access_queue[p][ACCESS_WAIT].size() == 0;
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int k = 0; k < 2; k++)
        for (int t = 0; t < THREADS; t++) begin
          int beat = 1024 + p * 256 + (k * 8 + t) * 8 + 1;
          transfer x = new_transfer(1, p, t, beat * 16, 8, 8 + 128 * k, k);
          reserve_transfer(x);
          command_queue[p].push_back(x);
          if (k == 0 && t == 0)
            first[p] = x;
        end
      extra[p] = new_transfer(0, p, 0, 0, 8, 0, 2);
      reserve_transfer(extra[p]);
      command_queue[p].push_back(extra[p]);
    end
    quiesce();
    for (int p = 0; p < PARTITIONS; p++) begin
      note($sformatf("random: partition %0d table peak %0d, seventeenth command waited %0d cycles", p,
                     stat_table_peak[p], extra[p].accept_cycle - first[p].accept_cycle - 16));
      if (stat_table_peak[p] < TABLE_ENTRIES)
        fail($sformatf("bench: the burst did not fill the table of partition %0d (peak %0d)", p, stat_table_peak[p]));
    end
  endtask

  task automatic test_random_mix();
    int duration = 14000;
    case (seed % 4)
      1: begin
        agent_outstanding_limit = 3;
        egress_ready_percent = 90;
      end
      2: begin
        agent_outstanding_limit = 4;
        agent_eight_beat_percent = 60;
        agent_wrap_percent = 25;
        egress_ready_percent = 60;
        agent_idle_limit = 6;
      end
      3: begin
        agent_outstanding_limit = 2;
        agent_eight_beat_percent = 5;
        agent_idle_limit = 3;
        ingress_agent_percent = 60;
        egress_agent_limit = 8;
        egress_ready_percent = 75;
      end
      default: begin
        agent_outstanding_limit = 4;
        agent_read_percent = 30;
        agent_write_percent = 45;
        egress_ready_percent = 50;
      end
    endcase
    ingress_fill(0, BUFFER_BEATS, test_random);
    table_burst();
    note("random: agents start");
    start_agents(1, 1, 1);
    wait_cycles(duration);
    note("random: agents stop");
    stop_agents();
    quiesce();
    check_counters_exact("after random traffic");
    for (int p = 0; p < PARTITIONS; p++)
      if (stat_cmd_stall[p] == 0 || stat_access_stall[p] == 0)
        note($sformatf("random: partition %0d saw no command or access stall", p));
    if (stat_egress_stall == 0 || stat_buffer_wrap == 0 || stat_window_wrap == 0 || stat_one_beat == 0 ||
        stat_eight_beat == 0)
      fail("bench: random traffic missed a stall, a wrap or a transfer size");
  endtask

  // Exact counter values once the core side is idle
  task automatic check_counters_exact(string when);
    wait_cycles(10);
    expect_read(REGISTER_INGRESS_BEATS, 32'(count_ingress), '1, RESPONSE_OKAY, {"INGRESS_BEATS ", when});
    expect_read(REGISTER_EGRESS_BEATS, 32'(count_egress), '1, RESPONSE_OKAY, {"EGRESS_BEATS ", when});
    expect_read(REGISTER_READ_TRANSFERS, 32'(count_reads_done), '1, RESPONSE_OKAY, {"READ_TRANSFERS ", when});
    expect_read(REGISTER_WRITE_TRANSFERS, 32'(count_writes_done), '1, RESPONSE_OKAY, {"WRITE_TRANSFERS ", when});
  endtask

  // ---------------------------------------------------------------------------
  // directed: the design review's cases
  // ---------------------------------------------------------------------------

  // Run the directed cases in turn, a group in each process
  // Tasks are expanded where they are called, so one process holding every case compiles slowly.
  string directed_only = "";
  int directed_turn = 0;

  task automatic test_directed();
    void'($value$plusargs("case=%s", directed_only));
    ingress_fill(0, 1024, test_random);
    directed_turn = 1;
    wait (directed_turn == 4);
    quiesce();
    check_counters_exact("after the directed cases");
  endtask

  initial begin
    wait (directed_turn == 1);
    if (directed_only == "") begin
      directed_dr1();
      directed_dr2();
      directed_dr3();
      directed_dr4();
      directed_dr5();
      directed_read_held_twice();
    end
    directed_turn = 2;
  end

  initial begin
    wait (directed_turn == 2);
    if (directed_only == "") begin
      directed_r2_1();
      directed_r2_3();
      directed_r2_5();
      directed_held_writes();
      race_ingress_reads();
      race_egress_write_back();
      race_indirect();
    end
    directed_turn = 3;
  end

  initial begin
    wait (directed_turn == 3);
    model_cases(directed_only);
    directed_turn = 4;
  end

  // Two commands accepted in consecutive cycles
  task automatic run_pair(transfer first, transfer second);
    set_mask(first.partition, first.thread, wait_mask[first.partition][first.thread] | (16'h1 << first.signal));
    set_mask(second.partition, second.thread, wait_mask[second.partition][second.thread] | (16'h1 << second.signal));
    command_queue[first.partition].push_back(first);
    command_queue[second.partition].push_back(second);
    wait_transfer(first);
    wait_transfer(second);
    if (second.accept_cycle != first.accept_cycle + 1)
      note($sformatf("pair accepted %0d cycles apart", second.accept_cycle - first.accept_cycle));
    if (first.done_cycle > second.done_cycle)
      fail($sformatf("completions out of order: %s after %s", first.describe(), second.describe()));
    clear_bits(first.partition, first.thread, 16'h1 << first.signal);
    clear_bits(second.partition, second.thread, 16'h1 << second.signal);
    set_mask(first.partition, first.thread, 16'h0);
    set_mask(second.partition, second.thread, 16'h0);
  endtask

  task automatic read_window_back(int p, int t, int offset, int count);
    access_item last;
    for (int w = offset / 4; w <= (offset + count - 1) / 4; w++)
      last = window_read(p, t, w % 64);
    wait_response(last);
  endtask

  task automatic directed_dr1();
    transfer first;
    transfer second;
    egress_request request;
    note("DR-1: two reads back to back, the first rotated");
    first = new_transfer(0, 0, 0, 'h0000, 1, 8, 1);
    second = new_transfer(0, 0, 1, 'h0080, 1, 0, 2);
    run_pair(first, second);
    read_window_back(0, 0, 8, 16);
    read_window_back(0, 1, 0, 16);
    first = new_transfer(0, 0, 0, 'h0000, 1, 8, 3);
    second = new_transfer(0, 0, 1, 'h0080, 4, 0, 4);
    run_pair(first, second);
    read_window_back(0, 0, 8, 16);
    read_window_back(0, 1, 0, 64);
    quiesce();

    note("DR-1: the same pair as write-backs");
    fill_write_window(0, 0, 0, 64, test_random);
    fill_write_window(0, 1, 0, 64, test_random);
    first = new_transfer(1, 0, 0, 'h0000, 1, 8, 1);
    second = new_transfer(1, 0, 1, 'h0080, 1, 0, 2);
    run_pair(first, second);
    egress_read(0, 1, request);
    egress_read(8, 1, request);
    first = new_transfer(1, 0, 0, 'h0000, 2, 8, 3);
    second = new_transfer(1, 0, 1, 'h0080, 4, 0, 4);
    run_pair(first, second);
    egress_read(0, 2, request);
    egress_read(8, 4, request);
    quiesce();
  endtask

  // DR-2 over every A[3:0] and offset[3:0]: the window read in the wake cycle sees the flush row
  task automatic directed_dr2();
    int in_wake_cycle = 0;
    note("DR-2: 16-byte reads over every alignment, read back in the wake cycle");
    for (int a = 0; a < 16; a++)
      for (int o = 0; o < 16; o++) begin
        int p = (a + 2 * o) % PARTITIONS;
        int t = (a + o) % THREADS;
        int offset = o + 16 * ((a + o) % 16);
        transfer x = new_transfer(0, p, t, 'h2000 + 128 * o + 16 * (a % 4) + a, 1, offset, 5);
        x.probe = 1;
        operand_pin[p][0] = t * 16 + ((offset + 15) % 256) / 4;
        operand_pin[p][1] = t * 16 + offset / 4;
        set_mask(p, t, 16'h0020);
        command_queue[p].push_back(x);
        last_probe = null;
        wait_transfer(x);
        if (x.done_cycle - x.accept_cycle != 8 + read_span(x.address, 1))
          fail($sformatf("uncontended 16-byte read at A=0x%04h offset %0d woke after %0d cycles, expected %0d",
                         x.address, offset, x.done_cycle - x.accept_cycle, 8 + read_span(x.address, 1)));
        wait_cycles(1);
        if (last_probe != null)
          if (last_probe.accepted && last_probe.accept_cycle == x.done_cycle)
            in_wake_cycle++;
        wait_cycles(5);
        clear_bits(p, t, 16'h0020);
        operand_pin[p][0] = -1;
        operand_pin[p][1] = -1;
      end
    note($sformatf("DR-2: %0d of 256 read-backs taken in the wake cycle itself", in_wake_cycle));
    if (in_wake_cycle < 200)
      fail("bench: too few DR-2 read-backs in the wake cycle");
    quiesce();
  endtask

  task automatic directed_dr3();
    transfer back;
    transfer read;
    int latency;
    bit aligned = 0;
    note("DR-3: write-back on signal 2, read on signal 1, mask on 1");
    fill_write_window(1, 2, 0, 128, test_random);
    set_mask(1, 2, 16'h0002);
    back = new_transfer(1, 1, 2, 'h1800, 8, 0, 2);
    read = new_transfer(0, 1, 2, 'h0300, 4, 128, 1);
    read.probe = 1;
    command_queue[1].push_back(back);
    command_queue[1].push_back(read);
    wait_transfer(read);
    if (!back.done)
      fail("DR-3: the read completed before the earlier write-back");
    set_mask(1, 2, 16'h0004);
    wait_cycles(2);
    if (me_wake[1][2] !== 1'b1)
      fail("DR-3: the write-back's signal 2 is not set");
    clear_bits(1, 2, 16'hFFFF);
    set_mask(1, 2, 16'h0000);
    wait_cycles(3);

    // measure the uncontended latency, then clear every bit on the edge that sets the signal
    note("DR-3: a clear of all bits in the cycle of a completion");
    read = new_transfer(0, 1, 2, 'h0340, 4, 0, 5);
    run_transfer(read);
    latency = int'(read.done_cycle - read.accept_cycle);
    clear_bits(1, 2, 16'hFFFF);
    set_mask(1, 2, 16'h0020);
    wait_cycles(3);
    manual_wake[1][2] = 1;
    for (int attempt = 0; attempt < 4 && !aligned; attempt++) begin
      access_item clear = make_access(ACCESS_CLEAR, 1, 2);
      longint rise = -1;
      read = new_transfer(0, 1, 2, 'h0340, 4, 0, 5);
      read.probe = 0;
      clear.mask = 16'hFFFF;
      command_queue[1].push_back(read);
      while (!read.accepted)
        @(posedge clk);
      wait_until_cycle(read.accept_cycle + latency - 1);
      access_queue[1][ACCESS_CLEAR].push_back(clear);
      wait_accepted(clear);
      wait_cycles(latency + 12);
      for (longint c = read.accept_cycle + 1; c < read.accept_cycle + latency + 12; c++)
        if (rise < 0 && wake_at(1, 2, c))
          rise = c;
      if (rise < 0)
        fail($sformatf("DR-3: the signal was lost to a clear taken on its setting edge (clear accepted in cycle %0d, command in %0d)",
                       clear.accept_cycle, read.accept_cycle));
      manual_complete(read);
      if (clear.accept_cycle == read.accept_cycle + latency - 1 && rise == read.accept_cycle + latency) begin
        aligned = 1;
        for (longint c = rise; c < rise + 8; c++)
          if (!wake_at(1, 2, c))
            fail("DR-3: wake fell after a set that met a clear on one edge");
      end
      else
        note($sformatf("DR-3: attempt %0d not aligned (latency %0d, rise %0d, clear %0d)", attempt,
                       latency, rise - read.accept_cycle, clear.accept_cycle - read.accept_cycle));
      begin
        access_item again = make_access(ACCESS_CLEAR, 1, 2);
        again.mask = 16'hFFFF;
        access_queue[1][ACCESS_CLEAR].push_back(again);
        wait_accepted(again);
        wait_cycles(2);
        if (wake_at(1, 2, again.accept_cycle + 1))
          fail("DR-3: wake still high in the cycle after a clear");
        if (!wake_at(1, 2, again.accept_cycle) && aligned)
          fail("DR-3: wake low before the clear");
      end
    end
    if (!aligned)
      fail("bench: DR-3 could not place the clear on the setting edge");
    manual_wake[1][2] = 0;
    signal_set[1][2] = '0;
    set_mask(1, 2, 16'h0000);
    quiesce();
  endtask

  task automatic directed_dr4();
    transfer first;
    transfer second;
    egress_request request;
    note("DR-4: eight-beat read then one-beat write on one partition");
    fill_write_window(2, 1, 0, 16, test_random);
    first = new_transfer(0, 2, 0, 'h0400, 8, 0, 3);
    second = new_transfer(1, 2, 1, 'h1300, 1, 0, 4);
    run_pair(first, second);
    read_window_back(2, 0, 0, 128);
    egress_read('h130, 1, request);
    first = new_transfer(0, 2, 0, 'h0404, 8, 16, 5);
    second = new_transfer(1, 2, 1, 'h1300, 1, 4, 6);
    run_pair(first, second);
    read_window_back(2, 0, 16, 128);
    egress_read('h130, 1, request);
    quiesce();
  endtask

  task automatic directed_dr5();
    transfer back;
    transfer read;
    egress_request request;
    note("DR-5: write-back to 0x0100, read of 0x0100 one cycle later");
    fill_write_window(3, 0, 0, 64, test_random);
    back = new_transfer(1, 3, 0, 'h0100, 4, 0, 1);
    read = new_transfer(0, 3, 1, 'h0100, 4, 64, 2);
    run_pair(back, read);
    read_window_back(3, 1, 64, 64);
    fill_write_window(3, 0, 8, 16, test_random);
    back = new_transfer(1, 3, 0, 'h0100, 1, 8, 3);
    read = new_transfer(0, 3, 1, 'h0104, 1, 4, 4);
    run_pair(back, read);
    read_window_back(3, 1, 4, 16);
    egress_read('h10, 2, request);
    quiesce();
  endtask

  // A window read whose row the push path writes at two edges in a row is held at both, and a read taken
  // in the cycle before the first hold waits behind it and still returns its own word. Two one-beat reads
  // into one row make the two edges, and the window reads are offered at five phases around them.
  task automatic directed_read_held_twice();
    int t = 3;
    int row = 2;
    int held_word = 4 * row + 1;
    int next_word = 22;
    int pass = 0;
    int double_holds = 0;
    note("held window reads: a push writes the row at two edges in a row, with the next read taken behind it");
    for (int p = 0; p < PARTITIONS; p++) begin
      transfer fill;

      // fill the whole window, so that both rows read are settled
      for (int half = 0; half < 2; half++) begin
        fill = new_transfer(0, p, t, 'h2800 + 'h80 * half, 8, 128 * half, 5);
        fill.probe = 0;
        run_transfer(fill);
      end
      operand_pin[p][0] = t * 16 + held_word;
      set_mask(p, t, 16'h0080);

      for (int phase = -2; phase <= 2; phase++) begin
        int source = 'h2900 + 32 * pass;
        transfer first = new_transfer(0, p, t, source, 1, 16 * row, 6);
        transfer second = new_transfer(0, p, t, source + 16, 1, 16 * row, 7);
        access_item held;
        access_item next;
        bit [31:0] old_word;
        bit [31:0] first_word;
        bit [31:0] second_word;
        bit [31:0] next_expected;
        bit [31:0] far_word;
        longint first_edge;
        longint second_edge;
        longint start;
        longint held_reach;
        longint next_reach;
        pass++;

        // take the expected words from the model
        for (int j = 0; j < 4; j++) begin
          old_word[j*8 +: 8] = read_value[p][t][4 * held_word + j];
          first_word[j*8 +: 8] = buffer_value[source + 4 + j];
          second_word[j*8 +: 8] = buffer_value[source + 16 + 4 + j];
          next_expected[j*8 +: 8] = read_value[p][t][4 * next_word + j];
          far_word[j*8 +: 8] = read_value[p][t][4 * next_word + 128 + j];
        end
        if (old_word == first_word || old_word == second_word || first_word == second_word ||
            next_expected == far_word)
          fail("bench: held window reads: the words compared are not all different");

        // queue two reads into one row, taken in consecutive cycles
        first.probe = 0;
        second.probe = 0;
        command_queue[p].push_back(first);
        command_queue[p].push_back(second);
        while (!first.accepted)
          @(posedge clk);
        first_edge = first.accept_cycle + 8;
        second_edge = first.accept_cycle + 9;

        // offer the two window reads so that the first reaches the macro around the row's edges
        start = first_edge - 2 + phase;
        wait_until_cycle(start);
        held = window_read(p, t, held_word);
        next = window_read(p, t, next_word);
        wait_response(next);
        wait_transfer(second);
        wait_cycles(2);
        if (second.accept_cycle != first.accept_cycle + 1 || held.accept_cycle != start ||
            next.accept_cycle != start + 1)
          fail($sformatf("bench: held window reads: commands taken in cycles %0d and %0d, window reads in %0d and %0d, expected %0d, %0d, %0d and %0d",
                         first.accept_cycle, second.accept_cycle, held.accept_cycle, next.accept_cycle,
                         first.accept_cycle, first.accept_cycle + 1, start, start + 1));

        // check both row edges on the operand port, and the wake after the second
        if (second.done_cycle != second_edge + 1)
          fail($sformatf("held window reads: the second read woke %0d cycles after its handshake, expected 9",
                         second.done_cycle - second.accept_cycle));
        if (operand_log[p][0][(first_edge - 1) % 64] !== old_word || operand_log[p][0][first_edge % 64] !== first_word ||
            operand_log[p][0][second_edge % 64] !== second_word)
          fail($sformatf("held window reads: operand word %0d of p%0d t%0d reads 0x%08h, 0x%08h, 0x%08h after edges %0d to %0d, expected 0x%08h, 0x%08h, 0x%08h",
                         held_word, p, t, operand_log[p][0][(first_edge - 1) % 64], operand_log[p][0][first_edge % 64],
                         operand_log[p][0][second_edge % 64], first_edge - 1, second_edge, old_word, first_word,
                         second_word));

        // apply the hold rule: held at each edge that writes the row, the next read one cycle behind
        held_reach = start + 2;
        while (held_reach == first_edge || held_reach == second_edge)
          held_reach++;
        next_reach = (held_reach + 1 > start + 3) ? held_reach + 1 : start + 3;
        if (held_reach - (start + 2) == 2)
          double_holds++;
        if (held.response_cycle != held_reach + 1 || next.response_cycle != next_reach + 1)
          fail($sformatf("held window reads: phase %0d on p%0d: reads returned in cycles %0d and %0d, expected %0d and %0d",
                         phase, p, held.response_cycle, next.response_cycle, held_reach + 1, next_reach + 1));
        if (held.response !== ((held_reach < first_edge) ? old_word : second_word))
          fail($sformatf("held window reads: phase %0d on p%0d: word %0d read 0x%08h, expected 0x%08h (old 0x%08h, first push 0x%08h)",
                         phase, p, held_word, held.response, (held_reach < first_edge) ? old_word : second_word,
                         old_word, first_word));
        if (next.response !== next_expected)
          fail($sformatf("held window reads: phase %0d on p%0d: word %0d taken behind the held read returned 0x%08h, expected 0x%08h",
                         phase, p, next_word, next.response, next_expected));
        for (longint c = start; c <= next_reach + 1; c++)
          if (access_ready_log[p][c % 64] !== !(c >= start + 2 && c < held_reach))
            fail($sformatf("held window reads: phase %0d on p%0d: me_access_ready is %b in cycle %0d, %0d after the first window read",
                           phase, p, access_ready_log[p][c % 64], c, c - start));
        clear_bits(p, t, 16'h00C0);
      end
      operand_pin[p][0] = -1;
      set_mask(p, t, 16'h0000);
    end
    note($sformatf("held window reads: %0d of %0d passes held a read at two edges with the next read behind it",
                   double_holds, pass));
    if (double_holds != PARTITIONS)
      fail("bench: held window reads: not every partition saw a read held at two edges");
    quiesce();
  endtask

  task automatic directed_r2_1();
    ingress_beat beat;
    egress_request request;
    transfer x;
    note("R2-1: a beat is readable once its ingress_written pulse has come");
    written_hook_action = 1;
    for (int i = 0; i < 48; i++) begin
      beat = new;
      beat.address = (i < 16) ? 'h300 + 8 * i : (i < 32) ? 'h381 + (i - 16) : 'h400 + 15 * (i - 32);
      beat.data = test_random.beat();
      ingress_queue.push_back(beat);
    end
    while (!beat.written)
      @(posedge clk);
    wait_cycles(2);
    written_hook_action = 0;
    while (egress_queue.size() != 0 || egress_outstanding.size() != 0)
      @(posedge clk);
    set_mask(0, 5, 16'h0200);
    written_hook_action = 2;
    beat = new;
    beat.address = 'h320;
    beat.data = test_random.beat();
    ingress_queue.push_back(beat);
    while (!beat.written)
      @(posedge clk);
    wait_cycles(1);
    written_hook_action = 0;
    x = written_hook_transfer;
    if (x == null)
      fail("bench: R2-1 read command was not issued on the pulse");
    if (x.address != 'h320 * 16)
      fail("bench: R2-1 read command was not issued on the pulse");
    while (!x.accepted)
      @(posedge clk);
    if (x.accept_cycle != beat.written_cycle)
      note($sformatf("R2-1: read accepted %0d cycles after the pulse", x.accept_cycle - beat.written_cycle));
    wait_transfer(x);
    read_window_back(0, 5, 0, 16);
    quiesce();
  endtask

  task automatic directed_r2_3();
    transfer first;
    transfer second;
    egress_request request;
    note("R2-3: a marked read followed by a one-beat write");
    fill_write_window(0, 4, 0, 16, test_random);
    first = new_transfer(0, 0, 3, 'h0504, 2, 0, 6);
    second = new_transfer(1, 0, 4, 'h1400, 1, 0, 7);
    run_pair(first, second);
    read_window_back(0, 3, 0, 32);
    egress_read('h140, 1, request);
    quiesce();
  endtask

  // Window accesses racing a push and a pull on the same rows
  task automatic directed_r2_5();
    transfer x;
    access_item reads [$];
    bit [31:0] old_word [4];
    bit [31:0] new_word [4];
    egress_request request;
    note("R2-5: window reads of rows that a push writes");
    x = new_transfer(0, 1, 6, 'h0680, 2, 0, 8);
    run_transfer(x);
    clear_bits(1, 6, 16'h0100);
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < 4; j++)
        old_word[w][j*8 +: 8] = read_value[1][6][4 + 4 * w + j];
    x = new_transfer(0, 1, 6, 'h0600, 1, 4, 8);
    x.probe = 0;
    set_mask(1, 6, 16'h0100);
    command_queue[1].push_back(x);
    operand_pin[1][0] = 6 * 16 + 1;
    operand_pin[1][1] = 6 * 16 + 4;
    while (!x.done) begin
      if (access_queue[1][ACCESS_READ].size() == 0)
        reads.push_back(window_read(1, 6, 1 + cycle % 4));
      @(posedge clk);
    end
    for (int w = 0; w < 4; w++)
      for (int j = 0; j < 4; j++)
        new_word[w][j*8 +: 8] = read_value[1][6][4 + 4 * w + j];
    for (int i = 0; i < 8; i++)
      reads.push_back(window_read(1, 6, 1 + i % 4));
    wait_response(reads[$]);
    begin
      bit seen_new [4] = '{0, 0, 0, 0};
      foreach (reads[i]) begin
        int w = reads[i].word - 1;
        if (reads[i].response === new_word[w])
          seen_new[w] = 1;
        else if (reads[i].response !== old_word[w] || seen_new[w])
          fail($sformatf("R2-5: read of word %0d accepted in cycle %0d returned 0x%08h, old 0x%08h, new 0x%08h",
                         w + 1, reads[i].accept_cycle, reads[i].response, old_word[w], new_word[w]));
      end
    end
    operand_pin[1][0] = -1;
    operand_pin[1][1] = -1;
    clear_bits(1, 6, 16'h0100);

    note("R2-5: window writes to other bytes of rows that a pull reads");
    fill_write_window(1, 7, 0, 64, test_random);
    x = new_transfer(1, 1, 7, 'h1A00, 1, 8, 9);
    set_mask(1, 7, 16'h0200);
    command_queue[1].push_back(x);
    while (!x.done) begin
      if (access_queue[1][ACCESS_WRITE].size() == 0)
        case (cycle % 4)
          0: window_write(1, 7, 0, test_random.next());
          1: window_write(1, 7, 1, test_random.next(), 4'b0101);
          2: window_write(1, 7, 6, test_random.next());
          default: window_write(1, 7, 7, test_random.next());
        endcase
      @(posedge clk);
    end
    while (access_queue[1][ACCESS_WRITE].size() != 0)
      @(posedge clk);
    wait_cycles(1);
    egress_read('h1A0, 1, request);
    clear_bits(1, 7, 16'h0200);
    x = new_transfer(1, 1, 7, 'h1A20, 2, 0, 9);
    run_transfer(x);
    egress_read('h1A2, 2, request);
    clear_bits(1, 7, 16'h0200);
    quiesce();
  endtask

  // Window writes held by a pull, with the next write taken in the cycle before the hold. Writes to
  // other bytes of the pulled rows alternate with writes anywhere in two other threads' windows,
  // which are then written back whole and read out by egress.
  task automatic directed_held_writes();
    note("held window writes: a pull holds one write while the next is already taken");
    for (int p = 0; p < PARTITIONS; p++) begin
      int other [2] = '{1, 6};
      egress_request request;
      fill_write_window(p, 7, 0, 64, test_random);
      for (int k = 0; k < 2; k++)
        fill_write_window(p, other[k], 0, WINDOW_BYTES, test_random);
      set_mask(p, 7, 16'h0200);
      for (int round = 0; round < 6; round++) begin
        transfer x = new_transfer(1, p, 7, ('h1B0 + 4 * p) * 16, 2, 8 + 16 * (round % 2), 9);
        x.probe = 0;
        command_queue[p].push_back(x);
        while (!x.done) begin
          if (access_queue[p][ACCESS_WRITE].size() == 0) begin
            int first_row = x.offset / 16;
            int word = test_random.chance(50) ? 4 * first_row + test_random.range(0, 1) :
                       4 * (first_row + 2) + test_random.range(2, 3);
            window_write(p, 7, word, test_random.next());
            window_write(p, other[test_random.range(0, 1)], test_random.range(0, 63), test_random.next(),
                         4'(test_random.range(1, 15)));
          end
          @(posedge clk);
        end
        clear_bits(p, 7, 16'h0200);
      end
      while (access_queue[p][ACCESS_WRITE].size() != 0)
        @(posedge clk);
      set_mask(p, 7, 16'h0000);
      for (int k = 0; k < 2; k++)
        for (int half = 0; half < 2; half++) begin
          transfer x = new_transfer(1, p, other[k], ('h1C0 + 32 * p + 16 * k + 8 * half) * 16, 8, 128 * half, 10);
          run_transfer(x);
          egress_read('h1C0 + 32 * p + 16 * k + 8 * half, 8, request);
        end
      egress_read('h1B0 + 4 * p, 3, request);
    end
    quiesce();
  endtask

  // ---------------------------------------------------------------------------
  // Races on one beat, checked only for what the specification fixes
  // ---------------------------------------------------------------------------

  // One-beat reads of one beat on a partition, each into its own thread and window row
  task automatic make_beat_reads(int p, int beat, int count, ref transfer reads [$]);
    for (int i = 0; i < count; i++) begin
      transfer x = new_transfer(0, p, i % THREADS, beat * 16, 1, 16 * ((i / THREADS) % 16), (i / THREADS) % 16);
      x.probe = 0;
      reads.push_back(x);
    end
  endtask

  // Clear each read's signal once its wake is seen, so that the thread's next read raises the wake again
  task automatic clear_after_wake(int p, transfer reads [$]);
    foreach (reads[i]) begin
      access_item a;
      while (!reads[i].done && !reads[i].dropped)
        @(posedge clk);
      a = make_access(ACCESS_CLEAR, p, reads[i].thread);
      a.mask = 16'h1 << reads[i].signal;
      access_queue[p][ACCESS_CLEAR].push_back(a);
    end
  endtask

  // Read back the window row of each one-beat read
  task automatic read_back_rows(transfer reads [$], ref bit [127:0] rows [$]);
    access_item items [$];
    foreach (reads[i])
      for (int w = 0; w < 4; w++)
        items.push_back(window_read(reads[i].partition, reads[i].thread, reads[i].offset / 4 + w));
    wait_response(items[$]);
    foreach (reads[i]) begin
      bit [127:0] row;
      for (int w = 0; w < 4; w++)
        row[w*32 +: 32] = items[4 * i + w].response;
      rows.push_back(row);
    end
  endtask

  // Whole old beat 0, whole new beat 1, anything else -1
  function automatic int beat_outcome(bit [127:0] seen, bit [127:0] old_value, bit [127:0] new_value);
    if (seen === new_value)
      return 1;
    if (seen === old_value)
      return 0;
    return -1;
  endfunction

  // Keep one egress request of a beat offered until told to stop
  egress_request race_requests [$];
  bit race_stop = 0;

  task automatic egress_stream(int beat, int beats);
    race_requests.delete();
    race_stop = 0;
    while (!race_stop) begin
      if (egress_queue.size() == 0) begin
        egress_request request = new;
        request.address = beat;
        request.beats = beats;
        request.unchecked = 1;
        race_requests.push_back(request);
        egress_queue.push_back(request);
      end
      @(posedge clk);
    end
  endtask

  // Egress beats in request order: each whole old or whole new, never back to old
  function automatic void check_egress_race(egress_request requests [$], int beat, bit [127:0] old_value [2],
                                            bit [127:0] new_value [2], longint new_from, string what);
    bit seen_new [2] = '{0, 0};
    foreach (requests[i]) begin
      if (!requests[i].accepted)
        continue;
      for (int b = 0; b < requests[i].beats; b++) begin
        int outcome = beat_outcome(requests[i].seen_data[b], old_value[b], new_value[b]);
        if (outcome < 0)
          fail($sformatf("%s: egress beat 0x%03h of the request accepted in cycle %0d is 0x%032h, neither the old 0x%032h nor the new 0x%032h",
                         what, beat + b, requests[i].accept_cycle, requests[i].seen_data[b], old_value[b], new_value[b]));
        if (outcome == 0 && seen_new[b])
          fail($sformatf("%s: egress beat 0x%03h of the request accepted in cycle %0d went back to the old data", what,
                         beat + b, requests[i].accept_cycle));
        if (outcome == 0 && requests[i].accept_cycle >= new_from)
          fail($sformatf("%s: egress request accepted in cycle %0d, from cycle %0d on, returned the old beat 0x%03h",
                         what, requests[i].accept_cycle, new_from, beat + b));
        seen_new[b] |= outcome == 1;
      end
    end
  endfunction

  // Ingress against thread reads of one beat. An uncontended one-beat read, which wakes its thread
  // 9 cycles after its handshake, reaches the bank at edge 5, so ingress_written must name the
  // bank write's edge exactly: reads before it see the old beat and reads after it the new one.
  task automatic race_ingress_reads();
    int tight_earlier = 0;
    int tight_later = 0;
    note("races: ingress against thread reads of one beat, and the edge of ingress_written");
    for (int pass = 0; pass < 6; pass++) begin
      int beat = 'h3C0 + 2 * pass;
      bit [127:0] old_value = model_beat(beat);
      bit [127:0] new_value = test_random.beat();
      transfer reads [$];
      bit [127:0] rows [$];
      ingress_beat incoming = new;
      int earlier_reads = 0;
      int later_reads = 0;
      bit seen_new = 0;
      longint edge_written;
      longint nearest_earlier = -1;
      longint nearest_later = -1;
      if (model_beat_known(beat) != 16'hFFFF)
        fail("bench: the race beat is not known");
      for (int t = 0; t < THREADS; t++)
        set_mask(0, t, 16'hFFFF);
      model_forget_beat(beat);
      incoming.address = beat;
      incoming.data = new_value;
      incoming.unmodelled = 1;
      // every third cycle is left free, so that the sequencer catches up after the ingress write
      make_beat_reads(0, beat, 32, reads);
      fork
        clear_after_wake(0, reads);
      join_none
      begin
        longint start = cycle + 2;
        foreach (reads[i]) begin
          wait_until_cycle(start + i + i / 2);
          command_queue[0].push_back(reads[i]);
          if (i == 8 + pass)
            ingress_queue.push_back(incoming);
        end
      end
      foreach (reads[i])
        wait_transfer(reads[i]);
      while (!incoming.written)
        @(posedge clk);
      edge_written = incoming.written_cycle;
      read_back_rows(reads, rows);
      foreach (reads[i]) begin
        transfer x = reads[i];
        int outcome = beat_outcome(rows[i], old_value, new_value);
        longint bank_edge = x.accept_cycle + 5;
        if (trace)
          note($sformatf("race read %0d: accepted %0d, woke after %0d, outcome %0d", i, x.accept_cycle,
                         x.done_cycle - x.accept_cycle, outcome));
        if (outcome < 0)
          fail($sformatf("race: read of beat 0x%03h accepted in cycle %0d returned 0x%032h, neither the old 0x%032h nor the new 0x%032h",
                         beat, x.accept_cycle, rows[i], old_value, new_value));
        if (outcome == 0 && seen_new)
          fail($sformatf("race: read of beat 0x%03h accepted in cycle %0d returned the old beat after an earlier read had the new one",
                         beat, x.accept_cycle));
        seen_new |= outcome == 1;
        if (outcome == 0 && x.accept_cycle >= edge_written)
          fail($sformatf("race: read of beat 0x%03h accepted in cycle %0d, not before the ingress_written pulse in cycle %0d, returned the old beat",
                         beat, x.accept_cycle, edge_written));
        if (x.done_cycle - x.accept_cycle == 8 + read_span(x.address, 1)) begin
          if (bank_edge == edge_written)
            fail($sformatf("race: an uncontended read reached bank beat 0x%03h at edge %0d, the edge at which ingress_written says the bank wrote it",
                           beat, bank_edge));
          else if ((bank_edge > edge_written) != (outcome == 1))
            fail($sformatf("race: an uncontended read reached bank beat 0x%03h at edge %0d and returned the %s beat, but ingress_written marks the bank write at edge %0d",
                           beat, bank_edge, outcome ? "new" : "old", edge_written));
          if (bank_edge < edge_written) begin
            earlier_reads++;
            nearest_earlier = bank_edge;
          end
          else begin
            later_reads++;
            if (nearest_later < 0)
              nearest_later = bank_edge;
          end
        end
      end
      note($sformatf("races: ingress beat 0x%03h accepted in cycle %0d, written at edge %0d, %0d uncontended reads before and %0d after, the nearest at edges %0d and %0d",
                     beat, incoming.accept_cycle, edge_written, earlier_reads, later_reads, nearest_earlier,
                     nearest_later));
      if (nearest_earlier == edge_written - 1)
        tight_earlier++;
      if (nearest_later == edge_written + 1)
        tight_later++;
      if (earlier_reads == 0 || later_reads == 0)
        fail("bench: the uncontended reads did not fall on both sides of the ingress write");
      model_write_beat(beat, new_value);
      quiesce();
    end
    if (tight_earlier == 0 || tight_later == 0)
      fail("bench: no uncontended read reached the bank one edge before or one edge after an ingress write");
  endtask

  // Egress against a write-back of the same two beats
  task automatic race_egress_write_back();
    int p = 2;
    int t = 3;
    int beat = 'h3D0;
    transfer x;
    bit [127:0] old_value [2];
    bit [127:0] new_value [2];
    int racing = 0;
    note("races: egress against a write-back of the same beats");
    fill_write_window(p, t, 32, 32, test_random);
    for (int b = 0; b < 2; b++) begin
      if (model_beat_known(beat + b) != 16'hFFFF)
        fail("bench: the race beat is not known");
      old_value[b] = model_beat(beat + b);
      for (int j = 0; j < 16; j++)
        new_value[b][j*8 +: 8] = write_value[p][t][32 + 16 * b + j];
    end
    set_mask(p, t, 16'h0040);
    x = new_transfer(1, p, t, beat * 16, 2, 32, 6);
    x.probe = 0;
    fork
      egress_stream(beat, 2);
    join_none
    while (race_requests.size() < 4)
      @(posedge clk);
    command_queue[p].push_back(x);
    wait_transfer(x);
    while (!race_requests[$].accepted || race_requests[$].accept_cycle < x.done_cycle + 12)
      @(posedge clk);
    race_stop = 1;
    while (egress_queue.size() != 0 || egress_outstanding.size() != 0)
      @(posedge clk);
    foreach (race_requests[i])
      if (race_requests[i].accepted && race_requests[i].accept_cycle >= x.accept_cycle &&
          race_requests[i].accept_cycle < x.done_cycle)
        racing++;
    note($sformatf("races: %0d egress requests, %0d of them between the write-back's handshake and its wake",
                   race_requests.size(), racing));
    if (racing < 2)
      fail("bench: no egress request raced the write-back");
    check_egress_race(race_requests, beat, old_value, new_value, x.done_cycle, "race with a write-back");
    clear_bits(p, t, 16'h0040);
    set_mask(p, t, 16'h0000);
    quiesce();
  endtask

  // Indirect accesses against traffic on one beat: each is one whole-beat bank access, in any order
  task automatic race_indirect();
    int beat = 'h3E0;
    bit [127:0] old_value [2];
    bit [127:0] new_value [2];
    transfer reads [$];
    bit [127:0] rows [$];
    bit seen_new = 0;
    int response;
    ahb_item command;
    note("races: an indirect write against thread reads and egress of the same beat");
    if (model_beat_known(beat) != 16'hFFFF)
      fail("bench: the race beat is not known");
    old_value[0] = model_beat(beat);
    new_value[0] = test_random.beat();
    old_value[1] = '0;
    new_value[1] = '0;
    for (int i = 0; i < 4; i++)
      expect_write(REGISTER_BUFFER_DATA + 4 * i, new_value[0][i*32 +: 32], RESPONSE_OKAY, "BUFFER_DATA");
    expect_write(REGISTER_BUFFER_ADDRESS, beat, RESPONSE_OKAY, "BUFFER_ADDRESS");
    for (int t = 0; t < THREADS; t++)
      set_mask(1, t, 16'hFFFF);
    model_forget_beat(beat);
    make_beat_reads(1, beat, 40, reads);
    foreach (reads[i])
      command_queue[1].push_back(reads[i]);
    fork
      clear_after_wake(1, reads);
      egress_stream(beat, 1);
    join_none
    while (!reads[6].accepted)
      @(posedge clk);
    command = ahb_make(1, REGISTER_BUFFER_COMMAND, 2);
    ahb_queue.push_back(command);
    foreach (reads[i])
      wait_transfer(reads[i]);
    ahb_wait(command);
    if (command.response != RESPONSE_OKAY)
      fail("race: indirect write ended in ERROR with the core running");
    wait_cycles(8);
    race_stop = 1;
    while (egress_queue.size() != 0 || egress_outstanding.size() != 0)
      @(posedge clk);
    read_back_rows(reads, rows);
    foreach (reads[i]) begin
      int outcome = beat_outcome(rows[i], old_value[0], new_value[0]);
      if (outcome < 0)
        fail($sformatf("race: read of beat 0x%03h accepted in cycle %0d returned 0x%032h, neither the old 0x%032h nor the new 0x%032h",
                       beat, reads[i].accept_cycle, rows[i], old_value[0], new_value[0]));
      if (outcome == 0 && seen_new)
        fail($sformatf("race: read of beat 0x%03h accepted in cycle %0d returned the old beat after an earlier read had the new one",
                       beat, reads[i].accept_cycle));
      seen_new |= outcome == 1;
    end
    check_egress_race(race_requests, beat, old_value, new_value, cycle + 1000, "race with an indirect write");
    model_write_beat(beat, new_value[0]);
    quiesce();

    note("races: indirect reads against ingress of the same beat");
    for (int k = 0; k < 8; k++) begin
      int target = beat + 1 + k;
      bit [127:0] seen;
      bit [31:0] word;
      ingress_beat incoming = new;
      if (model_beat_known(target) != 16'hFFFF)
        fail("bench: the race beat is not known");
      old_value[0] = model_beat(target);
      new_value[0] = test_random.beat();
      incoming.address = target;
      incoming.data = new_value[0];
      incoming.unmodelled = 1;
      expect_write(REGISTER_BUFFER_ADDRESS, target, RESPONSE_OKAY, "BUFFER_ADDRESS");
      command = ahb_make(1, REGISTER_BUFFER_COMMAND, 1);
      ahb_queue.push_back(command);
      while (!command.address_accepted)
        @(posedge clk);
      wait_cycles(2 * k);
      ingress_queue.push_back(incoming);
      ahb_wait(command);
      while (!incoming.written)
        @(posedge clk);
      if (command.response != RESPONSE_OKAY)
        fail("race: indirect read ended in ERROR with the core running");
      for (int i = 0; i < 4; i++) begin
        ahb_read(REGISTER_BUFFER_DATA + 4 * i, word, response);
        seen[i*32 +: 32] = word;
      end
      if (beat_outcome(seen, old_value[0], new_value[0]) < 0)
        fail($sformatf("race: indirect read of beat 0x%03h against ingress returned 0x%032h, neither the old 0x%032h nor the new 0x%032h",
                       target, seen, old_value[0], new_value[0]));
      model_write_beat(target, new_value[0]);
    end
    quiesce();
  endtask

  // ---------------------------------------------------------------------------
  // directed: the protocol models' counterexamples, at full size
  // ---------------------------------------------------------------------------

  // Sample a thread's wake just after each rising edge until it is high. The cycle that the edge starts
  // is returned, and items queued at once are presented in that same cycle.
  task automatic wait_wake_edge(int p, int t, int limit, string what, output longint rise);
    longint start = cycle;
    @(posedge clk);
    #(clk_period / 8.0);
    while (me_wake[p][t] !== 1'b1) begin
      if (cycle - start > limit)
        fail($sformatf("%s: me%0d_wake[%0d] did not rise within %0d cycles", what, p, t, limit));
      @(posedge clk);
      #(clk_period / 8.0);
    end
    rise = cycle + 1;
  endtask

  // Two signals of one thread must be set in this order, each on its own edge. The mask holds the first
  // signal. In the cycle its wake rises, the mask moves to the second signal and that bit is cleared, so a
  // second set at or before the first one's edge is cleared unseen and the wake never rises again.
  task automatic follow_signal_order(transfer first, transfer second, int probe_word, string what,
                                     output longint first_edge, output longint second_edge,
                                     output access_item probe);
    int p = first.partition;
    int t = first.thread;
    access_item mask_item = make_access(ACCESS_WAIT, p, t);
    access_item clear_item = make_access(ACCESS_CLEAR, p, t);
    probe = null;
    wait_wake_edge(p, t, 400, what, first_edge);
    manual_complete(first);
    mask_item.mask = 16'h1 << second.signal;
    clear_item.mask = 16'h1 << second.signal;
    access_queue[p][ACCESS_WAIT].push_back(mask_item);
    access_queue[p][ACCESS_CLEAR].push_back(clear_item);
    if (probe_word >= 0) begin
      probe = window_read(p, t, probe_word);
      probe.unchecked = 1;
    end
    @(negedge clk);
    #(clk_period / 8.0);
    if (mask_item.accept_cycle != first_edge || clear_item.accept_cycle != first_edge ||
        (probe != null && probe.accept_cycle != first_edge))
      fail($sformatf("bench: %s: the mask, the clear or the window read was not taken in the wake cycle %0d", what,
                     first_edge));
    wait_wake_edge(p, t, 400, $sformatf("%s: the second signal was set at or before the first one's edge %0d, or never",
                                        what, first_edge), second_edge);
    manual_complete(second);
  endtask

  // The wake of a thread under a new mask, in the cycle after the mask write is taken
  task automatic expect_wake_under(int p, int t, bit [15:0] mask, bit expected, string what);
    access_item a = make_access(ACCESS_WAIT, p, t);
    a.mask = mask;
    access_queue[p][ACCESS_WAIT].push_back(a);
    wait_accepted(a);
    wait_until_cycle(a.accept_cycle + 2);
    if (wake_log[p][(a.accept_cycle + 1) % 64][t] !== expected)
      fail($sformatf("%s: me%0d_wake[%0d] is %b under mask 0x%04h, expected %b", what, p, t,
                     wake_log[p][(a.accept_cycle + 1) % 64][t], mask, expected));
  endtask

  // Read window bytes back for the bench's own comparison
  task automatic read_window_bytes(int p, int t, int offset, int count, ref byte unsigned bytes [$]);
    access_item items [$];
    int first = offset / 4;
    int last = (offset + count - 1) / 4;
    for (int w = first; w <= last; w++) begin
      access_item a = window_read(p, t, w % 64);
      a.unchecked = 1;
      items.push_back(a);
    end
    wait_response(items[$]);
    bytes.delete();
    for (int i = 0; i < count; i++) begin
      int position = offset + i;
      bytes.push_back(items[position / 4 - first].response[(position % 4) * 8 +: 8]);
    end
  endtask

  // Window bytes of a completed read against the buffer bytes it moved
  task automatic expect_read_bytes(transfer x, string what);
    byte unsigned bytes [$];
    read_window_bytes(x.partition, x.thread, x.offset, 16 * x.beats, bytes);
    for (int i = 0; i < 16 * x.beats; i++) begin
      int source = (x.address + i) % BUFFER_BYTES;
      if (!buffer_known[source])
        fail($sformatf("bench: %s: buffer byte 0x%04h is not known", what, source));
      if (bytes[i] !== buffer_value[source])
        fail($sformatf("%s: window byte %0d of p%0d t%0d is 0x%02h, expected 0x%02h from buffer byte 0x%04h (%s)", what,
                       (x.offset + i) % WINDOW_BYTES, x.partition, x.thread, bytes[i], buffer_value[source], source,
                       x.describe()));
    end
  endtask

  // Edge that writes byte j of a read into its window row, counted from the edge that sets its signal: the
  // row of beat k at N + 1, where the last beat is captured at N = wake - 2, and the flush row at the wake
  function automatic longint read_byte_edge(transfer x, int j, longint wake);
    int low = x.address & 15;
    int rotation = (x.offset - low) & 15;
    int beat = (low + j) / 16;
    int lane = (low + j) % 16;
    int carry = (rotation + lane >= 16) ? 1 : 0;
    return wake - read_span(x.address, x.beats) + beat + carry;
  endfunction

  task automatic model_read_after_write_same_beat();
    note("model case read_after_write_same_beat: thread 1 of partition 0 writes back beat 0x010, then reads it");
    for (int pass = 0; pass < 2; pass++) begin
      transfer back;
      transfer read;
      bit [127:0] old_beat;
      bit [127:0] new_beat;
      byte unsigned bytes [$];
      longint write_edge;
      longint read_edge;
      access_item probe;
      if (model_beat_known('h010) != 16'hFFFF)
        fail("bench: beat 0x010 is not known");
      old_beat = model_beat('h010);
      fill_write_window(0, 1, 0, 16, test_random);
      for (int j = 0; j < 16; j++)
        new_beat[j*8 +: 8] = write_value[0][1][j];
      if (new_beat == old_beat)
        fail("bench: the written beat equals the old one");
      back = new_transfer(1, 0, 1, 'h0100, 1, 'h00, 1 + 2 * pass);
      read = new_transfer(0, 0, 1, 'h0100, 1, 'h10, 2 + 2 * pass);
      back.probe = 0;
      read.probe = 0;
      manual_wake[0][1] = 1;
      set_mask(0, 1, 16'h1 << back.signal);
      command_queue[0].push_back(back);
      command_queue[0].push_back(read);
      follow_signal_order(back, read, -1, "read_after_write_same_beat", write_edge, read_edge, probe);
      if (read.accept_cycle != back.accept_cycle + 1)
        fail("bench: read_after_write_same_beat: the read was not accepted in the cycle after the write-back");
      read_window_bytes(0, 1, 'h10, 16, bytes);
      for (int j = 0; j < 16; j++)
        if (bytes[j] !== new_beat[j*8 +: 8])
          fail($sformatf("read_after_write_same_beat: the read of 0x0100 one cycle after its write-back returned byte %0d = 0x%02h, the written beat has 0x%02h%s",
                         j, bytes[j], new_beat[j*8 +: 8], bytes[j] === old_beat[j*8 +: 8] ? ", the old beat's value" : ""));
      note($sformatf("read_after_write_same_beat: wakes %0d and %0d cycles after the write-back's handshake",
                     write_edge - back.accept_cycle, read_edge - back.accept_cycle));
      clear_bits(0, 1, 16'hFFFF);
      set_mask(0, 1, 16'h0000);
      manual_wake[0][1] = 0;
      signal_set[0][1] = '0;
    end
    quiesce();
  endtask

  // The partition holds four credits, so the fifth read waits behind the write-back inside the partition.
  // The credit count is not visible at the ports; a command sent without a credit would be lost or
  // reordered in the top, which the wakes and the window bytes show.
  task automatic model_credit_limit();
    transfer all [$];
    longint rise [6];
    int seen = 0;
    longint start;
    note("model case credit_limit: an eight-beat write-back of thread 0, then one-beat reads of threads 1 to 5 in consecutive cycles");
    fill_write_window(0, 0, 0, 128, test_random);
    all.push_back(new_transfer(1, 0, 0, 'h0800, 8, 0, 3));
    for (int i = 0; i < 5; i++)
      all.push_back(new_transfer(0, 0, i + 1, 'h0800 + 16 * (i + 3), 1, 16 * (i + 1), 4 + i));
    foreach (all[i]) begin
      all[i].probe = 0;
      rise[i] = -1;
      manual_wake[0][all[i].thread] = 1;
      set_mask(0, all[i].thread, 16'h1 << all[i].signal);
    end
    foreach (all[i])
      command_queue[0].push_back(all[i]);

    // each thread's wake must rise after the wakes of every earlier command, one a cycle at most
    start = cycle;
    while (seen < all.size()) begin
      @(posedge clk);
      #(clk_period / 8.0);
      foreach (all[i])
        if (rise[i] < 0 && me_wake[0][all[i].thread] === 1'b1) begin
          rise[i] = cycle + 1;
          seen++;
          for (int j = 0; j < i; j++)
            if (rise[j] < 0 || rise[j] >= rise[i])
              fail($sformatf("credit_limit: the wake of %s rose in cycle %0d, but the earlier %s %s",
                             all[i].describe(), rise[i], all[j].describe(),
                             rise[j] < 0 ? "has not woken" : $sformatf("woke in cycle %0d", rise[j])));
        end
      if (cycle - start > 200)
        fail($sformatf("credit_limit: only %0d of the six commands completed within 200 cycles", seen));
    end
    foreach (all[i])
      manual_complete(all[i]);
    for (int i = 1; i < all.size(); i++)
      if (all[i].accept_cycle != all[i - 1].accept_cycle + 1)
        fail("bench: credit_limit: the six commands were not accepted in consecutive cycles");
    for (int i = 1; i < all.size(); i++)
      expect_read_bytes(all[i], "credit_limit");
    note($sformatf("credit_limit: wakes %0d, %0d, %0d, %0d, %0d and %0d cycles after the first handshake",
                   rise[0] - all[0].accept_cycle, rise[1] - all[0].accept_cycle, rise[2] - all[0].accept_cycle,
                   rise[3] - all[0].accept_cycle, rise[4] - all[0].accept_cycle, rise[5] - all[0].accept_cycle));
    foreach (all[i]) begin
      clear_bits(0, all[i].thread, 16'hFFFF);
      set_mask(0, all[i].thread, 16'h0000);
      manual_wake[0][all[i].thread] = 0;
      signal_set[0][all[i].thread] = '0;
    end
    quiesce();
  endtask

  task automatic model_marked_read_pair();
    for (int pass = 0; pass < 2; pass++) begin
      transfer first = new_transfer(0, 0, 0, 'h0000, 1, 'h08, 1);
      transfer second = new_transfer(0, 0, 1, 'h0080, 1, pass ? 'h08 : 'h00, 2);
      note($sformatf("model case marked_read_pair: a marked read, then a read at offset 0x%02h one cycle later",
                     second.offset));
      set_mask(0, 0, 16'h0002);
      set_mask(0, 1, 16'h0004);
      command_queue[0].push_back(first);
      command_queue[0].push_back(second);
      wait_transfer(first, 40);
      wait_transfer(second, 40);
      if (second.accept_cycle != first.accept_cycle + 1)
        fail("bench: marked_read_pair: the reads were not accepted in consecutive cycles");
      if (first.done_cycle - first.accept_cycle != 9)
        fail($sformatf("marked_read_pair: the uncontended marked read woke after %0d cycles, expected 9",
                       first.done_cycle - first.accept_cycle));
      if (second.done_cycle < first.done_cycle + 2)
        fail($sformatf("marked_read_pair: the second read woke %0d cycle after the marked read, but the cycle after a marked read's last push beat carries no beat",
                       second.done_cycle - first.done_cycle));
      if (second.done_cycle > first.done_cycle + 2)
        fail($sformatf("marked_read_pair: the second read woke %0d cycles after the marked read, so the idle push cycle held it back more than one cycle",
                       second.done_cycle - first.done_cycle));
      expect_read_bytes(first, "marked_read_pair");
      expect_read_bytes(second, "marked_read_pair");
      clear_bits(0, 0, 16'h0002);
      clear_bits(0, 1, 16'h0004);
      set_mask(0, 0, 16'h0000);
      set_mask(0, 1, 16'h0000);
    end
    quiesce();
  endtask

  // The real top completes a write-back long after a read ahead of it, so the two signals cannot meet on one
  // edge as in the model. The bench checks that each is set on its own edge and that both stay set.
  task automatic model_marked_read_then_write();
    for (int pass = 0; pass < 2; pass++) begin
      int offset = pass ? 'h08 : 'h00;
      int probe_word = ((offset + 15) / 16) * 4;
      transfer read = new_transfer(0, 0, 1, 'h0000, 1, offset, 1);
      transfer back = new_transfer(1, 0, 1, 'h0C00, 1, 'h00, 2);
      longint read_edge;
      longint write_edge;
      access_item probe;
      egress_request request;
      note($sformatf("model case marked_read_then_write: a read to offset 0x%02h on signal 1, then a write-back on signal 2",
                     offset));
      fill_write_window(0, 1, 0, 16, test_random);
      read.probe = 0;
      back.probe = 0;
      manual_wake[0][1] = 1;
      set_mask(0, 1, 16'h0002);
      command_queue[0].push_back(read);
      command_queue[0].push_back(back);
      follow_signal_order(read, back, probe_word, "marked_read_then_write", read_edge, write_edge, probe);
      if (read_edge - read.accept_cycle != 9)
        fail($sformatf("marked_read_then_write: the uncontended read woke after %0d cycles, expected 9",
                       read_edge - read.accept_cycle));
      wait_response(probe);
      for (int j = 0; j < 4; j++) begin
        int position = probe_word * 4 + j;
        if (position >= offset && position < offset + 16 && probe.response[j*8 +: 8] !== buffer_value[position - offset])
          fail($sformatf("marked_read_then_write: the window read of word %0d in the wake cycle returned byte %0d = 0x%02h, expected 0x%02h",
                         probe_word, position, probe.response[j*8 +: 8], buffer_value[position - offset]));
      end
      expect_wake_under(0, 1, 16'h0002, 1, "marked_read_then_write: the read's signal 1 is no longer set");
      expect_wake_under(0, 1, 16'h0004, 1, "marked_read_then_write: the write-back's signal 2 is not set");
      egress_read('h0C0, 1, request);
      clear_bits(0, 1, 16'hFFFF);
      set_mask(0, 1, 16'h0000);
      manual_wake[0][1] = 0;
      signal_set[0][1] = '0;
    end
    quiesce();
  endtask

  // The operand ports show the edge at which each row of a read is written, so the wake is checked against
  // the rows: beat k's row at the edge after the beat, the flush row and the signal two edges after the last
  task automatic model_offset_read_wake();
    int in_wake_cycle = 0;
    int edges_seen = 0;
    int uses [PARTITIONS] = '{0, 0, 0, 0};
    note("model case offset_read_wake: one-beat reads by thread 1 over every A[3:0] and offset[3:0], rows watched on the operand ports");
    for (int p = 0; p < PARTITIONS; p++) begin
      transfer x = new_transfer(0, p, 1, 'h0200, 3, 0, 4);
      x.probe = 0;
      run_transfer(x);
    end
    for (int a = 0; a < 16; a++)
      for (int o = 0; o < 16; o++) begin
        int p = (a + o) % PARTITIONS;
        int address = 128 * (uses[p] % 2) + a;
        int watch_word [2];
        logic [31:0] old_word [2];
        bit [3:0] old_known [2];
        logic [31:0] new_word [2];
        bit [3:0] moved [2];
        transfer x;
        longint rise;
        access_item probe;
        uses[p]++;
        x = new_transfer(0, p, 1, address, 1, o, 5);
        x.probe = 0;
        watch_word[0] = (o + 15) / 4;
        watch_word[1] = o / 4;
        for (int port = 0; port < 2; port++)
          for (int j = 0; j < 4; j++) begin
            int position = watch_word[port] * 4 + j;
            old_word[port][j*8 +: 8] = read_value[p][1][position];
            old_known[port][j] = read_known[p][1][position] && read_flux[p][1][position] == 0;
            moved[port][j] = position >= o && position < o + 16;
            new_word[port][j*8 +: 8] = moved[port][j] ? buffer_value[address + position - o] : 8'h00;
          end
        operand_pin[p][0] = 16 + watch_word[0];
        operand_pin[p][1] = 16 + watch_word[1];
        set_mask(p, 1, 16'h0020);
        wait_cycles(2);
        command_queue[p].push_back(x);
        wait_wake_edge(p, 1, 40, "offset_read_wake", rise);
        probe = window_read(p, 1, ((o + 15) / 16) * 4);
        wait_cycles(4);
        for (int port = 0; port < 2; port++) begin
          longint row_edge = -1;
          for (int j = 0; j < 4; j++)
            if (moved[port][j])
              row_edge = read_byte_edge(x, watch_word[port] * 4 + j - o, rise);
          for (longint c = x.accept_cycle + 1; c <= rise + 2; c++) begin
            logic [31:0] seen = operand_log[p][port][c % 64];
            for (int j = 0; j < 4; j++) begin
              if (!moved[port][j])
                continue;
              if (c >= row_edge && seen[j*8 +: 8] !== new_word[port][j*8 +: 8])
                fail($sformatf("offset_read_wake: A=0x%04h offset %0d: window byte %0d reads 0x%02h on the operand port in cycle %0d, expected the new 0x%02h from edge %0d (wake at edge %0d)",
                               address, o, watch_word[port] * 4 + j, seen[j*8 +: 8], c, new_word[port][j*8 +: 8], row_edge,
                               rise));
              if (c < row_edge && old_known[port][j] && seen[j*8 +: 8] !== old_word[port][j*8 +: 8])
                fail($sformatf("offset_read_wake: A=0x%04h offset %0d: window byte %0d reads 0x%02h on the operand port in cycle %0d, before its row's edge %0d (wake at edge %0d), expected the old 0x%02h",
                               address, o, watch_word[port] * 4 + j, seen[j*8 +: 8], c, row_edge, rise,
                               old_word[port][j*8 +: 8]));
              if (c == row_edge && old_known[port][j] && old_word[port][j*8 +: 8] != new_word[port][j*8 +: 8])
                edges_seen++;
            end
          end
        end
        if (rise - x.accept_cycle != 8 + read_span(address, 1))
          fail($sformatf("offset_read_wake: the uncontended read at A=0x%04h offset %0d woke after %0d cycles, expected %0d",
                         address, o, rise - x.accept_cycle, 8 + read_span(address, 1)));
        if (probe.accepted && probe.accept_cycle == rise)
          in_wake_cycle++;
        clear_bits(p, 1, 16'h0020);
        operand_pin[p][0] = -1;
        operand_pin[p][1] = -1;
      end
    note($sformatf("offset_read_wake: %0d row edges seen as a change of a byte, %0d of 256 window reads in the wake cycle",
                   edges_seen, in_wake_cycle));
    if (in_wake_cycle < 200 || edges_seen < 400)
      fail("bench: offset_read_wake saw too few row edges or wake-cycle reads");
    quiesce();
  endtask

  // A read that completes while the other 15 entries are busy. An earlier marked eight-beat read holds it
  // back, so 15 later reads fill the table before its signal is set. me_cmd_ready follows the table exactly:
  // low while 16 commands are outstanding, high from the cycle after a signal edge frees one.
  task automatic model_entry_reuse_after_read();
    for (int pass = 0; pass < 2; pass++) begin
      int p = 0;
      int offset = pass ? 'h08 : 'h00;
      transfer hold = new_transfer(0, p, 0, 'h0408, 8, 0, 0);
      transfer read = new_transfer(0, p, 1, 'h0000, 1, offset, 1);
      transfer later [$];
      longint hold_edge;
      longint read_edge;
      note($sformatf("model case entry_reuse_after_read: thread 1 reads 0x0000 to offset 0x%02h with the other 15 entries busy",
                     offset));
      hold.probe = 0;
      read.probe = 0;
      for (int i = 0; i < 16; i++) begin
        later.push_back(new_transfer(0, p, 2 + i % 6, 'h0C40 + 16 * i, 1, 16 * (i / 6), 2 + i / 6));
        later[i].probe = 0;
      end
      set_mask(p, 0, 16'h0001);
      set_mask(p, 1, 16'h0002);
      for (int t = 2; t < THREADS; t++)
        set_mask(p, t, 16'h001C);
      fork
        clear_after_wake(p, later);
      join_none
      command_queue[p].push_back(hold);
      command_queue[p].push_back(read);
      for (int i = 0; i < 16; i++)
        command_queue[p].push_back(later[i]);
      wait_transfer(read, 100);
      while (!later[15].accepted) begin
        @(posedge clk);
        if (cycle - read.done_cycle > 20)
          fail("entry_reuse_after_read: the command after the read was not accepted within 20 cycles of its wake");
      end
      wait_cycles(2);
      hold_edge = hold.done_cycle;
      read_edge = read.done_cycle;
      if (read_edge < hold_edge + 2)
        fail($sformatf("entry_reuse_after_read: the read woke %0d cycle after the marked read, inside its idle push cycle",
                       read_edge - hold_edge));
      for (int i = 1; i < 14; i++)
        if (later[i].accept_cycle != later[i - 1].accept_cycle + 1)
          fail("bench: entry_reuse_after_read: the table did not fill in consecutive cycles");
      if (later[14].accept_cycle >= read_edge)
        fail("bench: entry_reuse_after_read: the table was not full when the read's signal was set");
      for (longint c = later[13].accept_cycle + 1; c <= read_edge + 1; c++) begin
        bit expected = (c == hold_edge + 1 || c == read_edge + 1);
        if (cmd_ready_log[p][c % 64] !== expected)
          fail($sformatf("entry_reuse_after_read: me%0d_cmd_ready is %b in cycle %0d, expected %b (signal edges %0d and %0d, table full from cycle %0d)",
                         p, cmd_ready_log[p][c % 64], c, expected, hold_edge, read_edge, later[13].accept_cycle + 1));
      end
      if (later[14].accept_cycle != hold_edge + 1 || later[15].accept_cycle != read_edge + 1)
        fail($sformatf("entry_reuse_after_read: the freed entries were taken in cycles %0d and %0d, expected %0d and %0d",
                       later[14].accept_cycle, later[15].accept_cycle, hold_edge + 1, read_edge + 1));
      foreach (later[i])
        wait_transfer(later[i], 400);
      expect_read_bytes(read, "entry_reuse_after_read");
      expect_read_bytes(later[15], "entry_reuse_after_read");
      clear_bits(p, 0, 16'h0001);
      clear_bits(p, 1, 16'h0002);
      for (int t = 0; t < THREADS; t++)
        set_mask(p, t, 16'h0000);
      quiesce();
    end
  endtask

  // A write-back's completion leaves in the cycle that starts at the edge at which the bank wrote its last
  // beat, so that edge lies 3 edges before the wake. Reads from another partition race the write-back on its
  // second beat. An uncontended read, which wakes 9 cycles after its handshake, reaches the bank at edge 5, so
  // its data tells on which side of the last bank write it fell.
  task automatic model_two_beat_write_completion();
    int near_write = 0;
    int after_write = 0;
    int latency [2];
    note("model case two_beat_write_completion: uncontended write-backs of two beats, then a read of the second beat on the wake");
    for (int marked = 0; marked < 2; marked++) begin
      transfer back = new_transfer(1, 0, 1, 'h0100, 2, marked ? 'h08 : 'h00, 3);
      transfer local_read = new_transfer(0, 0, 2, 'h0110, 1, 'h40, 3);
      transfer remote_read = new_transfer(0, 1, 2, 'h0110, 1, 'h40, 3);
      longint rise;
      fill_write_window(0, 1, 0, 48, test_random);
      back.probe = 0;
      set_mask(0, 1, 16'h0008);
      set_mask(0, 2, 16'h0008);
      set_mask(1, 2, 16'h0008);
      command_queue[0].push_back(back);
      wait_wake_edge(0, 1, 60, "two_beat_write_completion", rise);
      command_queue[0].push_back(local_read);
      command_queue[1].push_back(remote_read);
      wait_transfer(local_read);
      wait_transfer(remote_read);
      latency[marked] = int'(rise - back.accept_cycle);
      if (local_read.accept_cycle != rise || remote_read.accept_cycle != rise)
        fail("bench: two_beat_write_completion: the reads were not accepted in the wake cycle");
      expect_read_bytes(local_read, "two_beat_write_completion");
      expect_read_bytes(remote_read, "two_beat_write_completion");
      clear_bits(0, 1, 16'h0008);
      clear_bits(0, 2, 16'h0008);
      clear_bits(1, 2, 16'h0008);
      set_mask(0, 1, 16'h0000);
      set_mask(0, 2, 16'h0000);
      set_mask(1, 2, 16'h0000);
      quiesce();
    end
    note($sformatf("two_beat_write_completion: uncontended two-beat write-backs woke after %0d cycles from offset 0x00 and %0d from 0x08",
                   latency[0], latency[1]));
    for (int marked = 0; marked < 2; marked++)
      if (latency[marked] != write_wake_cycles(2, marked ? 'h08 : 'h00))
        fail($sformatf("two_beat_write_completion: the uncontended write-back from offset 0x%02h woke after %0d cycles, expected %0d",
                       marked ? 'h08 : 'h00, latency[marked], write_wake_cycles(2, marked ? 'h08 : 'h00)));

    note("model case two_beat_write_completion: reads of the second beat from partition 1 racing the write-back");
    for (int pass = 0; pass < 4; pass++) begin
      int beat = 'h011;
      bit [127:0] old_value = model_beat(beat);
      bit [127:0] new_value;
      bit [127:0] first_value;
      transfer back = new_transfer(1, 0, 1, 'h0100, 2, 'h00, 3);
      transfer reads [$];
      bit [127:0] rows [$];
      bit seen_new = 0;
      longint wake;
      if (model_beat_known(beat) != 16'hFFFF)
        fail("bench: the race beat is not known");
      fill_write_window(0, 1, 0, 32, test_random);
      for (int j = 0; j < 16; j++) begin
        first_value[j*8 +: 8] = write_value[0][1][j];
        new_value[j*8 +: 8] = write_value[0][1][16 + j];
      end
      if (new_value == old_value)
        fail("bench: the race beat's new value equals the old one");

      // the write-back's bytes and the race beat stay unknown to the model until the race is over
      for (int j = 0; j < 32; j++)
        write_known[0][1][j] = 0;
      model_forget_beat(beat);
      for (int t = 0; t < THREADS; t++)
        set_mask(1, t, 16'hFFFF);
      set_mask(0, 1, 16'h0008);
      back.probe = 0;
      make_beat_reads(1, beat, 24, reads);
      fork
        clear_after_wake(1, reads);
      join_none

      // reads every other cycle, so that one read in each pair around the bank write stays uncontended,
      // and the write-back one cycle later in each pass
      begin
        longint start = cycle + 2;
        fork
          begin
            wait_until_cycle(start + 8 + pass);
            command_queue[0].push_back(back);
          end
        join_none
        foreach (reads[i]) begin
          wait_until_cycle(start + 2 * i);
          command_queue[1].push_back(reads[i]);
        end
      end
      foreach (reads[i])
        wait_transfer(reads[i]);
      wait_transfer(back);
      wake = back.done_cycle;
      read_back_rows(reads, rows);
      foreach (reads[i]) begin
        transfer x = reads[i];
        int outcome = beat_outcome(rows[i], old_value, new_value);
        longint bank_edge = x.accept_cycle + 5;
        if (outcome < 0)
          fail($sformatf("two_beat_write_completion: the read of beat 0x%03h accepted in cycle %0d returned 0x%032h, neither the old 0x%032h nor the new 0x%032h",
                         beat, x.accept_cycle, rows[i], old_value, new_value));
        if (outcome == 0 && seen_new)
          fail($sformatf("two_beat_write_completion: the read of beat 0x%03h accepted in cycle %0d returned the old beat after an earlier read had the new one",
                         beat, x.accept_cycle));
        seen_new |= outcome == 1;
        if (outcome == 0 && x.accept_cycle >= wake)
          fail($sformatf("two_beat_write_completion: the read of beat 0x%03h accepted in cycle %0d, at or after the write-back's wake in cycle %0d, returned the old beat",
                         beat, x.accept_cycle, wake));
        if (x.done_cycle - x.accept_cycle == 9) begin
          if (bank_edge == wake - 3)
            fail($sformatf("two_beat_write_completion: an uncontended read reached beat 0x%03h at edge %0d, the edge at which the bank wrote it for the write-back that woke in cycle %0d",
                           beat, bank_edge, wake));
          if (bank_edge > wake - 3 && outcome == 0)
            fail($sformatf("two_beat_write_completion: an uncontended read reached beat 0x%03h at edge %0d and returned the old beat, but the write-back woke in cycle %0d, so the bank wrote the beat at edge %0d",
                           beat, bank_edge, wake, wake - 3));
          if (bank_edge < wake - 3 && outcome == 1)
            fail($sformatf("two_beat_write_completion: an uncontended read reached beat 0x%03h at edge %0d and returned the new beat, but the write-back woke in cycle %0d, so the bank wrote the beat at edge %0d",
                           beat, bank_edge, wake, wake - 3));
          if (bank_edge == wake - 4)
            near_write++;
          if (bank_edge == wake - 2)
            after_write++;
        end
      end
      model_write_beat(beat - 1, first_value);
      model_write_beat(beat, new_value);
      for (int j = 0; j < 32; j++)
        write_known[0][1][j] = 1;
      clear_bits(0, 1, 16'h0008);
      set_mask(0, 1, 16'h0000);
      quiesce();
    end
    note($sformatf("two_beat_write_completion: %0d uncontended reads reached the bank 4 edges before the wake and %0d at 2 edges before it",
                   near_write, after_write));
    if (near_write == 0 || after_write == 0)
      fail("bench: two_beat_write_completion: no uncontended read reached the bank next to the last bank write");
  endtask

  // Beat address of the beat of slot S that lives in a given bank
  function automatic int beat_in_bank(int bank, int slot);
    return slot * 8 + ((bank - slot) & 7);
  endfunction

  // Three requesters on one bank in one cycle, each first measured alone, then all seven requesters on
  // one bank for a while. With the bank saturated, a requester that asks again in the cycle after each
  // grant waits for at most 6 other grants, so a partition's one-beat reads wake at most 7 cycles apart.
  task automatic model_full_arbiter_round();
    int bank = 5;
    int write_latency;
    int ingress_latency;
    int delays [3];
    bit met = 0;
    transfer back;
    transfer read;
    ingress_beat incoming;
    egress_request request;
    longint ask;
    note("model case full_arbiter_round: a write-back's second beat, a read and an ingress beat on bank 5 in one cycle");

    // measure each alone
    fill_write_window(0, 2, 0, 32, test_random);
    set_mask(0, 2, 16'h0010);
    set_mask(1, 2, 16'h0010);
    back = new_transfer(1, 0, 2, 'h0200, 2, 0, 4);
    back.probe = 0;
    command_queue[0].push_back(back);
    wait_transfer(back);
    write_latency = int'(back.done_cycle - back.accept_cycle);
    if (write_latency != write_wake_cycles(2, 0))
      fail($sformatf("full_arbiter_round: the uncontended two-beat write-back woke after %0d cycles, expected %0d",
                     write_latency, write_wake_cycles(2, 0)));
    clear_bits(0, 2, 16'h0010);
    incoming = new;
    incoming.address = beat_in_bank(bank, 1);
    incoming.data = test_random.beat();
    ingress_queue.push_back(incoming);
    while (!incoming.written)
      @(posedge clk);
    ingress_latency = int'(incoming.written_cycle - incoming.accept_cycle);
    quiesce();
    set_mask(0, 2, 16'h0010);
    set_mask(1, 2, 16'h0010);

    // Place the three requests in one cycle. The write-back's last grant comes 5 cycles before its wake,
    // because its completion leaves in the cycle that starts at the edge of its last bank write. A read asks
    // in the third cycle after its handshake, and an ingress beat is granted 2 cycles before its
    // ingress_written pulse.
    begin
      int lead = 5;
      fill_write_window(0, 2, 0, 32, test_random);
      back = new_transfer(1, 0, 2, 'h0200, 2, 0, 4);
      back.probe = 0;
      read = new_transfer(0, 1, 2, beat_in_bank(bank, 0) * 16, 1, 0, 4);
      incoming = new;
      incoming.address = beat_in_bank(bank, 1);
      incoming.data = test_random.beat();
      wait_cycles(2);
      command_queue[0].push_back(back);
      while (!back.accepted)
        @(posedge clk);
      ask = back.accept_cycle + write_latency - lead;
      wait_until_cycle(ask - 3);
      command_queue[1].push_back(read);
      wait_until_cycle(ask - (ingress_latency - 2));
      ingress_queue.push_back(incoming);
      wait_transfer(back);
      wait_transfer(read);
      while (!incoming.written)
        @(posedge clk);
      if (read.accept_cycle != ask - 3 || incoming.accept_cycle != ask - (ingress_latency - 2))
        fail("bench: full_arbiter_round: the read or the ingress beat was not taken in its cycle");
      delays[0] = int'(back.done_cycle - back.accept_cycle) - write_latency;
      delays[1] = int'(read.done_cycle - read.accept_cycle) - 9;
      delays[2] = int'(incoming.written_cycle - incoming.accept_cycle) - ingress_latency;
      note($sformatf("full_arbiter_round: alone the write-back woke after %0d cycles and the ingress beat was written after %0d; placed %0d cycles before the write-back's wake they waited %0d, %0d and %0d cycles (write-back, read, ingress)",
                     write_latency, ingress_latency, lead, delays[0], delays[1], delays[2]));
      foreach (delays[i])
        if (delays[i] < 0 || delays[i] > 2)
          fail($sformatf("full_arbiter_round: with three requesters on bank %0d, the %s waited %0d cycles, not 0 to 2",
                         bank, i == 0 ? "write-back" : i == 1 ? "read" : "ingress beat", delays[i]));
      met = delays[0] + delays[1] + delays[2] == 3;
      quiesce();
      set_mask(0, 2, 16'h0010);
      set_mask(1, 2, 16'h0010);
    end
    if (!met)
      fail("full_arbiter_round: the three requests did not meet on the bank in one cycle");
    expect_read_bytes(read, "full_arbiter_round");
    egress_read('h020, 2, request);
    egress_read(incoming.address, 1, request);
    set_mask(0, 2, 16'h0000);
    set_mask(1, 2, 16'h0000);
    quiesce();
    full_arbiter_saturation(bank);
  endtask

  task automatic full_arbiter_saturation(int bank);
    int reads_each = 24;
    transfer reads [PARTITIONS][$];
    ingress_beat beats [$];
    egress_request requests [$];
    int worst [PARTITIONS];
    int worst_ingress = 0;
    int worst_egress = 0;
    int indirect_done = 0;
    note("model case full_arbiter_round: all seven requesters on bank 5 at once");
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int t = 0; t < THREADS; t++)
        set_mask(p, t, 16'hFFFF);
      for (int i = 0; i < reads_each; i++) begin
        transfer x = new_transfer(0, p, i % THREADS, beat_in_bank(bank, 16 + 24 * p + i) * 16, 1, 16 * ((i / THREADS) % 16),
                                  (i / THREADS) % 16);
        x.probe = 0;
        reads[p].push_back(x);
      end
      worst[p] = 0;
    end
    for (int i = 0; i < reads_each; i++) begin
      ingress_beat item = new;
      egress_request one = new;
      item.address = beat_in_bank(bank, 160 + i);
      item.data = test_random.beat();
      beats.push_back(item);
      one.address = beat_in_bank(bank, 120 + i % 4);
      one.beats = 1;
      requests.push_back(one);
    end
    egress_ready_percent = 100;
    fork
      begin
        bit [127:0] value;
        int response;
        for (int k = 0; k < 3; k++) begin
          indirect_read(beat_in_bank(bank, 124 + k), value, response);
          if (response != RESPONSE_OKAY)
            fail("full_arbiter_round: an indirect read ended in ERROR with the core running");
          indirect_done++;
        end
      end
    join_none
    for (int p = 0; p < PARTITIONS; p++) begin
      fork
        automatic int pp = p;
        clear_after_wake(pp, reads[pp]);
      join_none
      foreach (reads[p][i])
        command_queue[p].push_back(reads[p][i]);
    end
    foreach (beats[i])
      ingress_queue.push_back(beats[i]);
    foreach (requests[i])
      egress_queue.push_back(requests[i]);

    // Each cycle, bound the wait of every partition's oldest open read. The first read asks in the third
    // cycle after its handshake, a later one in the cycle after the grant of the read before it, which
    // wakes 6 cycles after that grant. Either may then lose the bank to at most 6 other grants.
    for (bit all_done = 0; !all_done; ) begin
      @(posedge clk);
      all_done = 1;
      for (int p = 0; p < PARTITIONS; p++) begin
        int k = 0;
        while (k < reads_each && reads[p][k].done)
          k++;
        if (k == reads_each)
          continue;
        all_done = 0;
        if (!reads[p][k].accepted)
          continue;
        if (k == 0 && cycle - reads[p][0].accept_cycle > 15)
          fail($sformatf("full_arbiter_round: partition %0d's first read of beat 0x%03h on bank %0d has not woken %0d cycles after its handshake, so it waited for more than 6 other grants",
                         p, reads[p][0].address >> 4, bank, cycle - reads[p][0].accept_cycle));
        if (k > 0 && reads[p][k].accept_cycle + 12 <= reads[p][k - 1].done_cycle &&
            cycle - reads[p][k - 1].done_cycle > 7)
          fail($sformatf("full_arbiter_round: partition %0d's read of beat 0x%03h has not woken %0d cycles after its previous read, so with the read waiting it lost bank %0d to more than 6 other grants",
                         p, reads[p][k].address >> 4, cycle - reads[p][k - 1].done_cycle, bank));
      end
    end
    while (!beats[$].written || !requests[$].done)
      @(posedge clk);

    // largest gaps, for the record
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 1; i < reads_each; i++)
        if (reads[p][i].accept_cycle + 12 <= reads[p][i - 1].done_cycle &&
            reads[p][i].done_cycle - reads[p][i - 1].done_cycle > worst[p])
          worst[p] = int'(reads[p][i].done_cycle - reads[p][i - 1].done_cycle);
    for (int i = 1; i < reads_each; i++) begin
      int gap = int'(beats[i].written_cycle - beats[i - 1].written_cycle);
      if (gap > worst_ingress)
        worst_ingress = gap;
      gap = int'(requests[i].done_cycle - requests[i - 1].done_cycle);
      if (gap > worst_egress)
        worst_egress = gap;
    end
    note($sformatf("full_arbiter_round: largest gaps between wakes %0d %0d %0d %0d (partitions 0 to 3), between ingress_written pulses %0d, between egress beats %0d, %0d indirect reads done",
                   worst[0], worst[1], worst[2], worst[3], worst_ingress, worst_egress, indirect_done));
    for (int p = 0; p < PARTITIONS; p++) begin
      bit [127:0] rows [$];
      read_back_rows(reads[p], rows);
    end
    while (indirect_done < 3)
      @(posedge clk);
    quiesce();
  endtask

  // Completions of two and of four partitions in one cycle: every wake rises and READ_TRANSFERS counts each
  task automatic model_two_partition_completions();
    for (int pass = 0; pass < 2; pass++) begin
      int count = pass ? 4 : 2;
      transfer reads [$];
      bit [31:0] counted_before;
      bit [31:0] counted_after;
      int response;
      note($sformatf("model case two_partition_completions: one-beat reads on %0d partitions accepted in one cycle", count));
      quiesce();
      ahb_read(REGISTER_READ_TRANSFERS, counted_before, response);
      if (response != RESPONSE_OKAY)
        fail("two_partition_completions: the counter read ended in ERROR");
      for (int p = 0; p < count; p++) begin
        transfer x = new_transfer(0, p, 3, ('h003 + 8 * p) * 16, 1, 'h20, 6);
        reads.push_back(x);
        set_mask(p, 3, 16'h0040);
      end
      foreach (reads[i])
        command_queue[reads[i].partition].push_back(reads[i]);
      foreach (reads[i])
        wait_transfer(reads[i], 40);
      foreach (reads[i]) begin
        if (reads[i].accept_cycle != reads[0].accept_cycle)
          fail("bench: two_partition_completions: the reads were not accepted in one cycle");
        if (reads[i].done_cycle - reads[i].accept_cycle != 9)
          fail($sformatf("two_partition_completions: the read of partition %0d woke after %0d cycles, expected 9 with no contention",
                         reads[i].partition, reads[i].done_cycle - reads[i].accept_cycle));
        expect_read_bytes(reads[i], "two_partition_completions");
      end
      wait_cycles(10);
      ahb_read(REGISTER_READ_TRANSFERS, counted_after, response);
      if (response != RESPONSE_OKAY)
        fail("two_partition_completions: the counter read ended in ERROR");
      if (counted_after - counted_before != count)
        fail($sformatf("two_partition_completions: READ_TRANSFERS grew by %0d for %0d completions in one cycle",
                       counted_after - counted_before, count));
      foreach (reads[i]) begin
        clear_bits(reads[i].partition, 3, 16'h0040);
        set_mask(reads[i].partition, 3, 16'h0000);
      end
    end
    quiesce();
  endtask

  // Run the model cases, or only the one that +case names
  task automatic model_cases(string only);
    bit found = 0;
    if (only == "" || only == "read_after_write_same_beat") begin
      model_read_after_write_same_beat();
      found = 1;
    end
    if (only == "" || only == "credit_limit") begin
      model_credit_limit();
      found = 1;
    end
    if (only == "" || only == "marked_read_pair") begin
      model_marked_read_pair();
      found = 1;
    end
    if (only == "" || only == "marked_read_then_write") begin
      model_marked_read_then_write();
      found = 1;
    end
    if (only == "" || only == "offset_read_wake") begin
      model_offset_read_wake();
      found = 1;
    end
    if (only == "" || only == "entry_reuse_after_read") begin
      model_entry_reuse_after_read();
      found = 1;
    end
    if (only == "" || only == "two_beat_write_completion") begin
      model_two_beat_write_completion();
      found = 1;
    end
    if (only == "" || only == "full_arbiter_round") begin
      model_full_arbiter_round();
      found = 1;
    end
    if (only == "" || only == "two_partition_completions") begin
      model_two_partition_completions();
      found = 1;
    end
    if (!found)
      fail($sformatf("unknown directed case %s", only));
  endtask

  // ---------------------------------------------------------------------------
  // reset_core: the core reset alone, in mid-traffic
  // ---------------------------------------------------------------------------

  transfer held_command [PARTITIONS];
  bit post_reset_write_done;
  egress_request held_egress;
  ingress_beat held_ingress;

  // Queue one item on every port, presented first in the cycle the reset asserts
  task automatic hold_every_port_through_reset();
    for (int p = 0; p < PARTITIONS; p++) begin
      access_item a;
      held_command[p] = new_transfer(0, p, 0, 'h40 * 16, 1, 0, 0);
      held_command[p].probe = 0;
      command_queue[p].push_back(held_command[p]);
      a = make_access(ACCESS_WRITE, p, 1);
      a.word = 0;
      a.data = 32'hC0DE_0000 + p;
      a.byte_enable = 4'hF;
      access_queue[p][ACCESS_WRITE].push_back(a);
      a = make_access(ACCESS_READ, p, 2);
      a.word = 0;
      access_queue[p][ACCESS_READ].push_back(a);
      a = make_access(ACCESS_WAIT, p, 0);
      a.mask = 16'h0001;
      access_queue[p][ACCESS_WAIT].push_back(a);
      a = make_access(ACCESS_CLEAR, p, 3);
      a.mask = 16'hFFFF;
      access_queue[p][ACCESS_CLEAR].push_back(a);
    end
    held_ingress = new;
    held_ingress.address = 'h50;
    held_ingress.data = test_random.beat();
    ingress_queue.push_back(held_ingress);
    held_egress = new;
    held_egress.address = 'h40;
    held_egress.beats = 1;
    egress_queue.push_back(held_egress);
    egress_hold_until = 0;
    egress_ready_percent = 100;
  endtask

  task automatic test_reset_core();
    longint release_cycle;
    longint first_ready [PARTITIONS];
    bit [31:0] value;
    int response;
    egress_request request;
    bit [127:0] data_z;
    ingress_fill(0, BUFFER_BEATS, test_random);
    note("reset_core: traffic");
    start_agents(0, 1, 1);
    wait_cycles(1500);

    // let queued items drain while transfers stay in flight, then hold every port
    agents_abort = 1;
    while (agents_running > 0)
      @(posedge clk);
    for (bit drained = 0; !drained; ) begin
      drained = ingress_queue.size() == 0 && egress_queue.size() == 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        drained &= command_queue[p].size() == 0;
        for (int k = 0; k < 4; k++)
          drained &= access_queue[p][k].size() == 0;
      end
      @(posedge clk);
    end
    note($sformatf("reset_core: rst_n falls with %0d transfers open", pending[0].size() + pending[1].size() +
                   pending[2].size() + pending[3].size()));
    hold_every_port_through_reset();
    rst_n_request = 1'b0;

    // register-only accesses work and core accesses fail while the core is held
    begin
      bit flag_seen = 0;
      for (int i = 0; i < 20 && !flag_seen; i++) begin
        ahb_read(REGISTER_STATUS, value, response);
        flag_seen = response == RESPONSE_OKAY && value[0];
      end
      if (!flag_seen)
        fail("STATUS.core_reset did not rise in core reset");
    end
    expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID in core reset");
    expect_read(REGISTER_INGRESS_BEATS, 0, 0, RESPONSE_ERROR, "INGRESS_BEATS in core reset");
    expect_read(REGISTER_ERROR, 32'h1, 32'h1, RESPONSE_OKAY, "ERROR.core_reset_error");
    expect_write(REGISTER_ERROR, 32'h1, RESPONSE_OKAY, "ERROR clear");
    expect_read(REGISTER_ERROR, 32'h0, 32'h1, RESPONSE_OKAY, "ERROR after clear");
    expect_write(REGISTER_BUFFER_COMMAND, 1, RESPONSE_ERROR, "BUFFER_COMMAND in core reset");
    expect_write(REGISTER_ERROR, 32'h3, RESPONSE_OKAY, "ERROR clear");
    data_z = test_random.beat();
    for (int i = 0; i < 4; i++)
      expect_write(REGISTER_BUFFER_DATA + 4 * i, data_z[i*32 +: 32], RESPONSE_OKAY, "BUFFER_DATA in core reset");
    expect_write(REGISTER_BUFFER_ADDRESS, 'h60, RESPONSE_OKAY, "BUFFER_ADDRESS in core reset");
    wait_cycles(4);

    // release and take every held item in the first ready cycle
    note("reset_core: rst_n rises");
    rst_n_request = 1'b1;
    wait_cycles(1);
    release_cycle = cycle;
    post_reset_write_done = 0;
    fork
      begin
        // core access as soon as the flag clears
        bit flag_clear = 0;
        int polls = 0;
        while (!flag_clear) begin
          ahb_read(REGISTER_STATUS, value, response);
          flag_clear = !value[0];
          if (polls++ > 60)
            fail("STATUS.core_reset stayed set after the core reset");
        end
        reserve_beats('h60, 1, 1, 1);
        model_write_beat('h60, data_z);
        ahb_write(REGISTER_BUFFER_COMMAND, 2, response);
        reserve_beats('h60, 1, 1, -1);
        if (response != RESPONSE_OKAY)
          fail("indirect write right after the core reset ended in ERROR");
        post_reset_write_done = 1;
      end
    join_none
    for (int p = 0; p < PARTITIONS; p++)
      first_ready[p] = -1;
    while (held_command[0].accept_cycle == 0 || held_command[1].accept_cycle == 0 ||
           held_command[2].accept_cycle == 0 || held_command[3].accept_cycle == 0 || !held_ingress.accepted ||
           !held_egress.accepted) begin
      @(posedge clk);
      if (cycle - release_cycle > 30)
        fail("ready outputs did not rise within 30 cycles of the core reset");
    end
    for (int p = 0; p < PARTITIONS; p++)
      note($sformatf("reset_core: partition %0d took its held command %0d cycles after rst_n rose", p,
                     held_command[p].accept_cycle - release_cycle));
    for (int p = 0; p < PARTITIONS; p++)
      wait_transfer(held_command[p]);
    while (!held_egress.done)
      @(posedge clk);

    // the held reads agree with the egress copy of the same beat
    for (int p = 0; p < PARTITIONS; p++)
      for (int w = 0; w < 4; w++) begin
        access_item a = window_read(p, 0, w);
        wait_response(a);
        if (a.response !== held_egress.seen_data[0][w*32 +: 32])
          fail($sformatf("reset_core: read held through reset on partition %0d returned 0x%08h, egress saw 0x%08h",
                         p, a.response, held_egress.seen_data[0][w*32 +: 32]));
      end

    operand_file_after_reset();

    // the held window writes landed
    for (int p = 0; p < PARTITIONS; p++) begin
      transfer x = new_transfer(1, p, 1, ('h70 + p) * 16, 1, 0, 3);
      run_transfer(x);
      clear_bits(p, 1, 16'h0008);
      egress_read('h70 + p, 1, request);
    end
    egress_read('h50, 1, request);
    while (!post_reset_write_done)
      @(posedge clk);
    egress_read('h60, 1, request);
    quiesce();

    // traffic again after the reset
    note("reset_core: traffic after the reset");
    ingress_fill(0, 256, test_random);
    start_agents(0, 1, 1);
    wait_cycles(1500);
    stop_agents();
    quiesce();
    check_counters_exact("after the core reset");
    dr11_sweep();
  endtask

  // The operand file keeps its contents through the core reset and still matches the read window
  task automatic operand_file_after_reset();
    access_item reads [PARTITIONS][$];
    longint checked_before = stat_operand_bytes;
    int learned = 0;
    note("reset_core: the operand file against the read window after the reset");

    // read every word that a completed read wrote before the reset
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++)
        for (int w = 0; w < FLOP_BYTES / 4; w++)
          if (read_synced[p][t][4 * w] || read_synced[p][t][4 * w + 1] || read_synced[p][t][4 * w + 2] ||
              read_synced[p][t][4 * w + 3])
            reads[p].push_back(window_read(p, t, w));
    for (int p = 0; p < PARTITIONS; p++)
      if (reads[p].size() > 0)
        wait_response(reads[p][$]);

    // take the window's bytes into the model, so that the operand ports are compared with them
    for (int p = 0; p < PARTITIONS; p++)
      foreach (reads[p][i]) begin
        access_item a = reads[p][i];
        for (int j = 0; j < 4; j++) begin
          int b = 4 * a.word + j;
          if (read_synced[p][a.thread][b] && !read_known[p][a.thread][b] && read_flux[p][a.thread][b] == 0) begin
            read_value[p][a.thread][b] = a.response[j*8 +: 8];
            read_known[p][a.thread][b] = 1;
            learned++;
          end
        end
      end

    // sweep both operand ports over every word
    for (int index = 0; index < THREADS * 16; index++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        operand_pin[p][0] = index;
        operand_pin[p][1] = THREADS * 16 - 1 - index;
      end
      @(posedge clk);
    end
    wait_cycles(2);
    for (int p = 0; p < PARTITIONS; p++) begin
      operand_pin[p][0] = -1;
      operand_pin[p][1] = -1;
    end
    note($sformatf("reset_core: %0d operand bytes taken from the window, %0d operand bytes compared", learned,
                   stat_operand_bytes - checked_before));
    if (learned < 64)
      fail("bench: too few operand bytes were written before the core reset to compare");
  endtask

  // DR-11: rst_n asserted around the core's acknowledge of an indirect read
  task automatic dr11_sweep();
    int errors = 0;
    int served = 0;
    int served_late = 0;
    int span;
    bit [127:0] value;
    int response;
    realtime start;
    note("DR-11: core reset around an indirect read, 16 phases");
    indirect_write('h7F0, test_random.beat(), response);
    expect_write(REGISTER_BUFFER_ADDRESS, 'h7F0, RESPONSE_OKAY, "BUFFER_ADDRESS");
    begin
      ahb_item item = ahb_make(1, REGISTER_BUFFER_COMMAND, 1);
      ahb_queue.push_back(item);
      ahb_wait(item);
      span = int'((item.end_time - item.address_time) / clk_period) + 1;
    end
    note($sformatf("DR-11: an undisturbed indirect read takes %0d core cycles", span));
    for (int phase = 0; phase < 16; phase++)
      for (int delay = span - 10; delay <= span; delay++) begin
        ahb_item item;
        realtime reset_time;
        bit [127:0] expected;
        if (delay < 0)
          continue;
        set_hclk_phase(phase, 16);
        expected = test_random.beat();
        indirect_write('h7F0, expected, response);
        if (response != RESPONSE_OKAY)
          fail("DR-11: setup write ended in ERROR");
        expect_write(REGISTER_BUFFER_ADDRESS, 'h7F0, RESPONSE_OKAY, "BUFFER_ADDRESS");
        item = ahb_make(1, REGISTER_BUFFER_COMMAND, 1);
        ahb_queue.push_back(item);
        while (!item.address_accepted)
          @(posedge clk);
        repeat (delay)
          @(posedge clk);
        rst_n_request = 1'b0;
        @(negedge clk);
        reset_time = $realtime;
        ahb_wait(item);
        if (item.end_time > reset_time && item.end_time + hclk_period / 2 - reset_time > 7 * hclk_period)
          fail($sformatf("DR-11: indirect read ended %0.2f ns after the core reset, later than 6 hclk cycles (phase %0d, delay %0d)",
                         item.end_time + hclk_period / 2 - reset_time, phase, delay));
        if (item.response == RESPONSE_ERROR) begin
          errors++;
          expect_read(REGISTER_ERROR, 32'h1, 32'h1, RESPONSE_OKAY, "ERROR.core_reset_error after DR-11");
          expect_write(REGISTER_ERROR, 32'h3, RESPONSE_OKAY, "ERROR clear");
        end
        else begin
          bit [31:0] word;
          int seen;
          if (item.end_time > reset_time)
            served_late++;
          else
            served++;
          if (item.end_time + hclk_period / 2 - reset_time > 3 * hclk_period + 0.01)
            fail($sformatf("DR-11: indirect read ended OKAY %0.2f ns after the core reset (phase %0d, delay %0d)",
                           item.end_time - reset_time, phase, delay));
          for (int i = 0; i < 4; i++) begin
            ahb_read(REGISTER_BUFFER_DATA + 4 * i, word, seen);
            if (word !== expected[i*32 +: 32])
              fail($sformatf("DR-11: indirect read ended OKAY with 0x%08h in BUFFER_DATA%0d, expected 0x%08h (phase %0d, delay %0d)",
                             word, i, expected[i*32 +: 32], phase, delay));
          end
        end
        wait_cycles(3);
        rst_n_request = 1'b1;
        wait_core_ready(40);
        begin
          bit [31:0] status;
          int polls = 0;
          do begin
            ahb_read(REGISTER_STATUS, status, response);
            if (polls++ > 40)
              fail("DR-11: STATUS.core_reset stayed set");
          end while (status[0]);
        end
        indirect_write('h7F1, test_random.beat(), response);
        if (response != RESPONSE_OKAY)
          fail($sformatf("DR-11: first indirect write after the reset ended in ERROR (phase %0d, delay %0d)", phase,
                         delay));
        indirect_read('h7F1, value, response);
        if (response != RESPONSE_OKAY)
          fail($sformatf("DR-11: first indirect read after the reset ended in ERROR (phase %0d, delay %0d)", phase,
                         delay));
      end
    note($sformatf("DR-11: %0d accesses ended in ERROR, %0d ended OKAY after rst_n fell, %0d had ended before it",
                   errors, served_late, served));
    if (errors == 0)
      fail("bench: the DR-11 sweep never caught an open access");
  endtask

  // ---------------------------------------------------------------------------
  // reset_fabric: the fabric reset alone, with the core busy
  // ---------------------------------------------------------------------------

  task automatic test_reset_fabric();
    bit [31:0] value;
    int response;
    bit [127:0] kept_value;
    ingress_fill(0, BUFFER_BEATS, test_random);

    // keep beat 0, which the reset value of BUFFER_ADDRESS names, free of writers
    reserve_beats(0, 1, 0, 1);
    kept_value = model_beat(0);
    note("reset_fabric: traffic");
    start_agents(0, 1, 1);
    wait_cycles(300);
    for (int phase = 0; phase < 16; phase++) begin
      int first = 'h7C0 + 2 * phase;
      int second = first + 1;
      longint transfers_before;
      bit [31:0] count_before;
      ahb_item item;
      bit [127:0] expected;
      while (!beats_writable(first, 2))
        @(posedge clk);
      reserve_beats(first, 2, 1, 1);
      begin
        ingress_beat beat;
        for (int i = 0; i < 2; i++) begin
          beat = new;
          beat.address = first + i;
          beat.data = test_random.beat();
          ingress_queue.push_back(beat);
        end
        while (!beat.written)
          @(posedge clk);
      end
      reserve_beats(first, 2, 1, -1);
      reserve_beats(first, 2, 0, 1);
      expected = model_beat(second);
      set_hclk_phase(phase, 16);
      ahb_read(REGISTER_INGRESS_BEATS, count_before, response);
      expect_write(REGISTER_CONTROL, 0, RESPONSE_OKAY, "CONTROL");
      expect_write(REGISTER_BUFFER_DATA, 32'hDEAD_0000 + phase, RESPONSE_OKAY, "BUFFER_DATA0");
      expect_write(REGISTER_BUFFER_ADDRESS, first, RESPONSE_OKAY, "BUFFER_ADDRESS");
      item = ahb_make(1, REGISTER_BUFFER_COMMAND, 1);
      ahb_queue.push_back(item);
      while (!item.address_accepted)
        @(posedge hclk);
      wait_hclk(phase % 4);
      transfers_before = count_reads_done + count_writes_done + count_egress;

      // two hclk cycles of fabric reset
      @(posedge hclk);
      hresetn_request = 1'b0;
      @(posedge hclk);
      @(posedge hclk);
      hresetn_request = 1'b1;

      // The first address phase after the release is a core read of the beat at the reset
      // BUFFER_ADDRESS. It is presented from the release and held while ahb_hready is low.
      begin
        ahb_item command = ahb_make(1, REGISTER_BUFFER_COMMAND, 1);
        ahb_item read_items [8];
        ahb_present_early = 1;
        ahb_queue.push_back(command);
        for (int i = 0; i < 4; i++) begin
          read_items[i] = ahb_make(0, REGISTER_BUFFER_DATA + 4 * i, 0);
          ahb_queue.push_back(read_items[i]);
        end
        ahb_queue.push_back(ahb_make(1, REGISTER_BUFFER_ADDRESS, second));
        ahb_queue.push_back(ahb_make(1, REGISTER_BUFFER_COMMAND, 1));
        for (int i = 0; i < 4; i++) begin
          read_items[4 + i] = ahb_make(0, REGISTER_BUFFER_DATA + 4 * i, 0);
          ahb_queue.push_back(read_items[4 + i]);
        end
        ahb_wait(read_items[7]);
        ahb_present_early = 0;
        if (!command.address_accepted || command.address_cycle > fabric_reset_rise)
          fail($sformatf("DR-10: the first address phase after the fabric reset was sampled %0d hclk edges after the release, expected at the first (phase %0d)",
                         command.address_cycle - fabric_reset_rise + 1, phase));
        if (command.response != RESPONSE_OKAY)
          fail($sformatf("DR-10: the first core access after the fabric reset ended in ERROR (phase %0d)", phase));
        for (int i = 0; i < 8; i++) begin
          bit [127:0] beat_value = (i < 4) ? kept_value : expected;
          if (read_items[i].response != RESPONSE_OKAY || read_items[i].read_data !== beat_value[(i % 4)*32 +: 32])
            fail($sformatf("DR-10: BUFFER_DATA%0d after the fabric reset reads 0x%08h (response %0d), expected 0x%08h (beat 0x%03h, phase %0d)",
                           i % 4, read_items[i].read_data, read_items[i].response, beat_value[(i % 4)*32 +: 32],
                           (i < 4) ? 0 : second, phase));
        end
      end
      if (item.response != RESPONSE_ABANDONED)
        fail("bench: the withdrawn access was not open at the fabric reset");
      expect_read(REGISTER_CONTROL, 32'h1, '1, RESPONSE_OKAY, "CONTROL after the fabric reset");
      expect_read(REGISTER_ERROR, 32'h0, '1, RESPONSE_OKAY, "ERROR after the fabric reset");
      expect_read(REGISTER_BUFFER_ADDRESS, second, '1, RESPONSE_OKAY, "BUFFER_ADDRESS");
      reserve_beats(first, 2, 0, -1);
      wait_cycles(40);
      begin
        bit [31:0] count_after;
        ahb_read(REGISTER_INGRESS_BEATS, count_after, response);
        if (response != RESPONSE_OKAY || count_after < count_before)
          fail($sformatf("INGRESS_BEATS went from %0d to %0d over the fabric reset", count_before, count_after));
      end
      if (count_reads_done + count_writes_done + count_egress == transfers_before)
        fail("core traffic stopped across the fabric reset");
    end
    note("reset_fabric: register reset values after a long fabric reset");
    @(posedge hclk);
    hresetn_request = 1'b0;
    wait_hclk(6);
    hresetn_request = 1'b1;
    wait_hclk(3);
    check_register_reset_values(0);
    stop_agents();
    reserve_beats(0, 1, 0, -1);
    quiesce();
    expect_write(REGISTER_CONTROL, 32'h3, RESPONSE_OKAY, "CONTROL clear");
    wait_cycles(20);
    count_ingress = 0;
    count_egress = 0;
    count_reads_done = 0;
    count_writes_done = 0;
    ingress_fill(0, 16, test_random);
    begin
      transfer x = new_transfer(0, 2, 2, 0, 4, 0, 0);
      egress_request request;
      run_transfer(x);
      egress_read(4, 3, request);
    end
    quiesce();
    check_counters_exact("after the fabric resets");
  endtask

  // ---------------------------------------------------------------------------
  // ahb_reset: transfers in the first cycle after hresetn rises, through an interconnect
  // ---------------------------------------------------------------------------

  localparam int NO_CORE_RESET = 1000;
  localparam int REGISTER_LIMIT_EDGES = 16;
  int ahb_reset_core_offsets [] = '{NO_CORE_RESET, -4, 0, 2};

  // One pass: hresetn, alone or with rst_n, then a write and a read offered at once after the release.
  // order 0 writes BUFFER_DATA0 first, order 1 reads CONTROL first and order 2 starts a core read of beat 0,
  // which the reset BUFFER_ADDRESS names. core_offset is the rst_n release in hclk cycles after the hresetn
  // release, negative for before.
  task automatic ahb_reset_pass(int phase, int order, int lead, int core_offset);
    bit core_reset = core_offset != NO_CORE_RESET;
    bit [31:0] pattern = test_random.next() | 32'h0000_0100;
    bit [127:0] beat_value;
    bit [15:0] beat_known;
    ahb_item items [$];
    realtime core_release_time = 0;
    longint core_release_hcycle = 0;
    longint last_release;
    string what;
    string first_name;
    string offered;
    string resets;
    first_name = "core read";
    if (order == 0)
      first_name = "write";
    if (order == 1)
      first_name = "read";
    offered = (lead == 0) ? "from the release" : "from the first edge after it";
    resets = "hresetn alone";
    if (core_reset && core_offset < 0)
      resets = $sformatf("rst_n released %0d hclk cycles before hresetn", -core_offset);
    if (core_reset && core_offset >= 0)
      resets = $sformatf("rst_n released %0d hclk cycles after hresetn", core_offset);
    what = $sformatf("phase %0d/8, %s first, offered %s, %s", phase, first_name, offered, resets);
    if (trace)
      note({"ahb_reset: ", what});

    // Refill beat 0 when a core reset has left it unknown
    if (order == 2 && model_beat_known(0) != 16'hFFFF)
      ingress_fill(0, 1, test_random);
    beat_value = model_beat(0);
    beat_known = core_reset ? 16'h0 : model_beat_known(0);

    // Leave the ID on ahb_hrdata, so that stale read data matches no expected value
    set_hclk_phase(phase, 8);
    expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID before the reset");

    // transfers, the first of which may wait for the reset
    case (order)
      0: begin
        items.push_back(ahb_make(1, REGISTER_BUFFER_DATA, pattern));
        items.push_back(ahb_make(0, REGISTER_BUFFER_DATA, 0));
        items.push_back(ahb_make(0, REGISTER_CONTROL, 0));
      end
      1: begin
        items.push_back(ahb_make(0, REGISTER_CONTROL, 0));
        items.push_back(ahb_make(1, REGISTER_BUFFER_DATA, pattern));
        items.push_back(ahb_make(0, REGISTER_BUFFER_DATA, 0));
      end
      default: begin
        items.push_back(ahb_make(1, REGISTER_BUFFER_COMMAND, 1));
        for (int i = 0; i < 4; i++)
          items.push_back(ahb_make(0, REGISTER_BUFFER_DATA + 4 * i, 0));
        items.push_back(ahb_make(0, REGISTER_ERROR, 0));
      end
    endcase
    items[0].reset_hold = 1;

    // Assert hresetn, with rst_n or alone
    @(posedge hclk);
    hresetn_request = 1'b0;
    if (core_reset)
      rst_n_request = 1'b0;
    wait_hclk(6);

    // Release rst_n first
    if (core_reset && core_offset < 0) begin
      rst_n_request = 1'b1;
      wait (rst_n === 1'b1);
      core_release_time = $realtime;
      core_release_hcycle = hcycle;
      wait_hclk(-core_offset);
    end

    // Release hresetn, with the transfers offered from the release or from the first edge after it
    if (lead == 0)
      foreach (items[i])
        ahb_queue.push_back(items[i]);
    hresetn_request = 1'b1;
    wait (hresetn === 1'b1);
    fork
      begin
        if (lead != 0) begin
          @(posedge hclk);
          foreach (items[i])
            ahb_queue.push_back(items[i]);
        end
      end
      begin
        if (core_reset && core_offset >= 0) begin
          wait_hclk(core_offset);
          rst_n_request = 1'b1;
          wait (rst_n === 1'b1);
          core_release_time = $realtime;
          core_release_hcycle = hcycle;
        end
      end
    join
    foreach (items[i])
      ahb_wait(items[i]);
    if (core_reset)
      wait_core_ready(60);

    // first address phase on the bus at the edge it was offered for, with ahb_hready high
    if (!items[0].address_accepted || items[0].address_cycle != fabric_reset_rise + lead)
      fail($sformatf("bench: the first address phase was sampled at hclk edge %0d after hresetn rose, offered for edge %0d (%s)",
                     items[0].address_cycle - fabric_reset_rise + 1, lead + 1, what));
    foreach (items[i])
      if (items[i].response == RESPONSE_ABANDONED)
        fail($sformatf("ahb_reset: transfer %0d abandoned (%s)", i, what));

    // register accesses end OKAY once the block has left its reset
    last_release = (core_release_hcycle > fabric_reset_rise) ? core_release_hcycle : fabric_reset_rise;
    if (order != 2 && items[0].end_cycle > last_release + REGISTER_LIMIT_EDGES)
      fail($sformatf("ahb_reset: the first register access ended %0d hclk edges after the last release (%s)",
                     items[0].end_cycle - last_release + 1, what));
    for (int i = (order == 2) ? 1 : 0; i < items.size(); i++)
      if (items[i].response != RESPONSE_OKAY)
        fail($sformatf("ahb_reset: register %s of 0x%03h ended in ERROR (%s)", items[i].write ? "write" : "read",
                       items[i].address, what));

    // A write offered in the first cycle must take effect, and each read must return its register.
    if (order == 0 && items[1].read_data !== pattern)
      fail($sformatf("ahb_reset: BUFFER_DATA0 reads 0x%08h after its write of 0x%08h in the first cycle after hresetn rose, so the write was lost (%s)",
                     items[1].read_data, pattern, what));
    if (order == 0 && items[2].read_data !== 32'h1)
      fail($sformatf("ahb_reset: CONTROL reads 0x%08h, expected its reset value 0x1 (%s)", items[2].read_data, what));
    if (order == 1 && items[0].read_data !== 32'h1)
      fail($sformatf("ahb_reset: CONTROL read in the first cycle after hresetn rose returned 0x%08h, expected its reset value 0x1 (%s)",
                     items[0].read_data, what));
    if (order == 1 && items[2].read_data !== pattern)
      fail($sformatf("ahb_reset: BUFFER_DATA0 reads 0x%08h after its write of 0x%08h (%s)", items[2].read_data,
                     pattern, what));

    // A core read ends OKAY with the beat, or in ERROR only when the core reset was in effect
    if (order == 2) begin
      bit error = items[0].response == RESPONSE_ERROR;
      bit core_was_reset = core_reset && core_release_time + 3.0 * hclk_period > items[0].address_time;
      bit [127:0] value;
      for (int i = 0; i < 4; i++)
        value[i*32 +: 32] = items[1 + i].read_data;
      if (error && !core_was_reset)
        fail($sformatf("ahb_reset: the core read offered in the first cycle after hresetn rose ended in ERROR with the core running (%s)",
                       what));
      if (!error && !bytes_match(value, beat_value, beat_known, 16))
        fail($sformatf("ahb_reset: the core read offered in the first cycle after hresetn rose returned 0x%032h, expected 0x%032h (%s)",
                       value, beat_value, what));
      if (error && value !== '0)
        fail($sformatf("ahb_reset: BUFFER_DATA holds 0x%032h after an ERROR, expected its reset value (%s)", value,
                       what));
      if (items[5].read_data !== {30'h0, 1'b0, error})
        fail($sformatf("ahb_reset: ERROR reads 0x%08h after a core read that ended %s (%s)", items[5].read_data,
                       error ? "in ERROR" : "OKAY", what));
      if (error)
        stat_ahb_reset_errors++;
    end
    stat_ahb_checked += items.size();
    stat_ahb_reset_passes++;
  endtask

  task automatic test_ahb_reset();
    ingress_fill(0, 16, test_random);
    interconnect_on = 1;
    note("ahb_reset: hresetn alone and with rst_n, a write and a read offered in the first cycle after the release");
    for (int phase = 0; phase < 8; phase++)
      for (int order = 0; order < 3; order++)
        for (int lead = 0; lead < 2; lead++)
          ahb_reset_pass(phase, order, lead, ahb_reset_core_offsets[(phase + order + lead) % 4]);
    wait_hclk(4);
    interconnect_on = 0;
    expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID with the block alone on the bus");
    note($sformatf("ahb_reset: %0d passes, %0d core reads ended in ERROR while the core reset was in effect",
                   stat_ahb_reset_passes, stat_ahb_reset_errors));
  endtask

  // ---------------------------------------------------------------------------
  // ahb: every register
  // ---------------------------------------------------------------------------

  task automatic check_register_reset_values(bit counters);
    expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID reset value");
    expect_read(REGISTER_CONTROL, 32'h1, '1, RESPONSE_OKAY, "CONTROL reset value");
    expect_read(REGISTER_STATUS, 32'h0, '1, RESPONSE_OKAY, "STATUS");
    expect_read(REGISTER_ERROR, 32'h0, '1, RESPONSE_OKAY, "ERROR reset value");
    expect_read(REGISTER_BUFFER_ADDRESS, 32'h0, '1, RESPONSE_OKAY, "BUFFER_ADDRESS reset value");
    expect_read(REGISTER_BUFFER_COMMAND, 32'h0, '1, RESPONSE_OKAY, "BUFFER_COMMAND reads 0");
    for (int i = 0; i < 4; i++)
      expect_read(REGISTER_BUFFER_DATA + 4 * i, 32'h0, '1, RESPONSE_OKAY, "BUFFER_DATA reset value");
    if (counters)
      for (int i = 0; i < 4; i++)
        expect_read(REGISTER_INGRESS_BEATS + 4 * i, 32'h0, '1, RESPONSE_OKAY, "counter reset value");
  endtask

  // A faulty access followed at once by a good one
  task automatic expect_error_then_ok(ahb_item bad, string what);
    ahb_item good = ahb_make(0, REGISTER_ID, 0);
    ahb_present_early = 1;
    ahb_queue.push_back(bad);
    ahb_queue.push_back(good);
    ahb_wait(good);
    ahb_present_early = 0;
    if (bad.response != RESPONSE_ERROR)
      fail($sformatf("%s: response %0d, expected ERROR", what, bad.response));
    if (good.response != RESPONSE_OKAY || good.read_data !== ID_VALUE)
      fail($sformatf("read of ID right after %s: response %0d data 0x%08h", what, good.response, good.read_data));
    expect_read(REGISTER_ERROR, 32'h2, 32'h2, RESPONSE_OKAY, {"ERROR.decode_error after ", what});
    expect_write(REGISTER_ERROR, 32'h2, RESPONSE_OKAY, "ERROR clear");
    expect_read(REGISTER_ERROR, 32'h0, 32'h2, RESPONSE_OKAY, "ERROR after its clear");
    stat_ahb_checked++;
  endtask

  task automatic test_ahb();
    bit [31:0] value;
    int response;
    bit [127:0] beat_value;
    egress_request request;
    ahb_item item;
    ahb_item follow;

    note("ahb: reset values");
    check_register_reset_values(1);

    note("ahb: read-write registers");
    expect_write(REGISTER_CONTROL, 32'h0, RESPONSE_OKAY, "CONTROL");
    expect_read(REGISTER_CONTROL, 32'h0, '1, RESPONSE_OKAY, "CONTROL");
    expect_write(REGISTER_CONTROL, 32'hFFFF_FFFE, RESPONSE_OKAY, "CONTROL");
    expect_read(REGISTER_CONTROL, 32'h0, '1, RESPONSE_OKAY, "CONTROL with count_clear written");
    expect_write(REGISTER_CONTROL, 32'h1, RESPONSE_OKAY, "CONTROL");
    expect_read(REGISTER_CONTROL, 32'h1, '1, RESPONSE_OKAY, "CONTROL");
    expect_write(REGISTER_BUFFER_ADDRESS, 32'hFFFF_FFFF, RESPONSE_OKAY, "BUFFER_ADDRESS");
    expect_read(REGISTER_BUFFER_ADDRESS, 32'h7FF, '1, RESPONSE_OKAY, "BUFFER_ADDRESS");
    expect_write(REGISTER_BUFFER_ADDRESS, 32'h0000_0123, RESPONSE_OKAY, "BUFFER_ADDRESS");
    expect_read(REGISTER_BUFFER_ADDRESS, 32'h123, '1, RESPONSE_OKAY, "BUFFER_ADDRESS");
    for (int i = 0; i < 4; i++) begin
      expect_write(REGISTER_BUFFER_DATA + 4 * i, 32'hA5A5_0000 | (i << 8) | i, RESPONSE_OKAY, "BUFFER_DATA");
      expect_write(REGISTER_BUFFER_DATA + 4 * ((i + 1) % 4), ~(32'h1 << (7 * i)), RESPONSE_OKAY, "BUFFER_DATA");
      expect_read(REGISTER_BUFFER_DATA + 4 * ((i + 1) % 4), ~(32'h1 << (7 * i)), '1, RESPONSE_OKAY, "BUFFER_DATA");
    end

    note("ahb: back-to-back write and read of one register");
    item = ahb_make(1, REGISTER_BUFFER_DATA + 8, 32'h1234_5678);
    follow = ahb_make(0, REGISTER_BUFFER_DATA + 8, 0);
    ahb_queue.push_back(item);
    ahb_queue.push_back(follow);
    ahb_wait(follow);
    if (follow.read_data !== 32'h1234_5678 || follow.response != RESPONSE_OKAY)
      fail($sformatf("read right after a write of BUFFER_DATA2 returned 0x%08h", follow.read_data));

    note("ahb: read-only registers, sizes and unmapped addresses");
    expect_error_then_ok(ahb_make(1, REGISTER_ID, 32'h0), "a write to ID");
    expect_error_then_ok(ahb_make(1, REGISTER_STATUS, 32'h3), "a write to STATUS");
    for (int i = 0; i < 4; i++)
      expect_error_then_ok(ahb_make(1, REGISTER_INGRESS_BEATS + 4 * i, 32'h5), "a write to a counter");
    foreach (ahb_size_list[i]) begin
      item = ahb_make(0, REGISTER_ID, 0);
      item.size = ahb_size_list[i];
      expect_error_then_ok(item, $sformatf("a read of size %0d", ahb_size_list[i]));
      item = ahb_make(1, REGISTER_CONTROL, 0);
      item.size = ahb_size_list[i];
      expect_error_then_ok(item, $sformatf("a write of size %0d", ahb_size_list[i]));
    end
    expect_read(REGISTER_CONTROL, 32'h1, '1, RESPONSE_OKAY, "CONTROL after refused writes");
    expect_read(REGISTER_ID, ID_VALUE, '1, RESPONSE_OKAY, "ID after refused writes");
    foreach (ahb_unmapped_list[i]) begin
      expect_error_then_ok(ahb_make(0, ahb_unmapped_list[i], 0), $sformatf("a read of 0x%03h", ahb_unmapped_list[i]));
      expect_error_then_ok(ahb_make(1, ahb_unmapped_list[i], 32'hFFFF_FFFF),
                           $sformatf("a write of 0x%03h", ahb_unmapped_list[i]));
    end

    note("ahb: ERROR is write-one-to-clear");
    expect_error_then_ok(ahb_make(1, REGISTER_ID, 32'h0), "a write to ID");
    ahb_write(REGISTER_ID, 0, response);
    expect_read(REGISTER_ERROR, 32'h2, '1, RESPONSE_OKAY, "ERROR");
    expect_write(REGISTER_ERROR, 32'h1, RESPONSE_OKAY, "ERROR write of the other bit");
    expect_read(REGISTER_ERROR, 32'h2, '1, RESPONSE_OKAY, "ERROR after writing 1 to a clear bit");
    expect_write(REGISTER_ERROR, 32'h0, RESPONSE_OKAY, "ERROR write of 0");
    expect_read(REGISTER_ERROR, 32'h2, '1, RESPONSE_OKAY, "ERROR after writing 0");
    expect_write(REGISTER_ERROR, 32'hFFFF_FFFF, RESPONSE_OKAY, "ERROR write of ones");
    expect_read(REGISTER_ERROR, 32'h0, '1, RESPONSE_OKAY, "ERROR after writing ones");

    note("ahb: IDLE, BUSY and unselected transfers");
    expect_write(REGISTER_BUFFER_ADDRESS, 32'h155, RESPONSE_OKAY, "BUFFER_ADDRESS");
    for (int i = 0; i < 3; i++) begin
      item = ahb_make(1, REGISTER_BUFFER_ADDRESS, 32'h2AA);
      if (i == 0)
        item.trans = TRANS_IDLE;
      else if (i == 1)
        item.trans = TRANS_BUSY;
      else
        item.select = 0;
      ahb_queue.push_back(item);
      ahb_wait(item);
      if (item.response != RESPONSE_OKAY || item.wait_states != 0)
        fail("IDLE, BUSY or unselected transfer not a zero-wait OKAY");
    end
    expect_read(REGISTER_BUFFER_ADDRESS, 32'h155, '1, RESPONSE_OKAY, "BUFFER_ADDRESS after IDLE, BUSY, unselected");

    note("ahb: indirect reads against ingress data");
    ingress_fill(0, 64, test_random);
    ingress_fill(2040, 8, test_random);
    foreach (ahb_beat_list[i]) begin
      indirect_read(ahb_beat_list[i], beat_value, response);
      if (response != RESPONSE_OKAY)
        fail("indirect read ended in ERROR");
    end
    begin
      item = ahb_make(1, REGISTER_BUFFER_COMMAND, 1);
      ahb_queue.push_back(item);
      ahb_wait(item);
      if (item.wait_states == 0)
        fail("indirect read command without wait states");
      note($sformatf("ahb: an indirect read took %0d wait states", item.wait_states));
    end

    note("ahb: indirect writes against egress data");
    foreach (ahb_beat_list[i]) begin
      indirect_write(ahb_beat_list[i], test_random.beat(), response);
      if (response != RESPONSE_OKAY)
        fail("indirect write ended in ERROR");
      egress_read(ahb_beat_list[i], 1, request);
    end
    indirect_write(2047, test_random.beat(), response);
    indirect_write(0, test_random.beat(), response);
    egress_read(2046, 3, request);
    indirect_read(2047, beat_value, response);
    begin
      transfer x = new_transfer(0, 1, 4, 2047 * 16 + 8, 1, 250, 12);
      run_transfer(x);
      read_window_back(1, 4, 250, 16);
    end

    note("ahb: other command values do nothing");
    expect_write(REGISTER_BUFFER_ADDRESS, 5, RESPONSE_OKAY, "BUFFER_ADDRESS");
    for (int i = 0; i < 4; i++)
      expect_write(REGISTER_BUFFER_DATA + 4 * i, 32'h0BAD_0000 + i, RESPONSE_OKAY, "BUFFER_DATA");
    expect_write(REGISTER_BUFFER_COMMAND, 0, RESPONSE_OKAY, "BUFFER_COMMAND 0");
    expect_write(REGISTER_BUFFER_COMMAND, 3, RESPONSE_OKAY, "BUFFER_COMMAND 3");
    expect_write(REGISTER_BUFFER_COMMAND, 32'hFFFF_FFFF, RESPONSE_OKAY, "BUFFER_COMMAND ones");
    for (int i = 0; i < 4; i++)
      expect_read(REGISTER_BUFFER_DATA + 4 * i, 32'h0BAD_0000 + i, '1, RESPONSE_OKAY, "BUFFER_DATA kept");
    egress_read(5, 1, request);

    note("ahb: counters");
    quiesce();
    check_counters_exact("before clearing");
    expect_write(REGISTER_CONTROL, 32'h3, RESPONSE_OKAY, "CONTROL clear");
    expect_read(REGISTER_CONTROL, 32'h1, '1, RESPONSE_OKAY, "CONTROL after clear");
    wait_cycles(20);
    count_ingress = 0;
    count_egress = 0;
    count_reads_done = 0;
    count_writes_done = 0;
    check_counters_exact("after a clear");
    counter_traffic();
    check_counters_exact("with counting on");
    item = ahb_make(0, REGISTER_READ_TRANSFERS, 0);
    ahb_queue.push_back(item);
    ahb_wait(item);
    if (item.wait_states == 0)
      fail("counter read without wait states");
    expect_write(REGISTER_CONTROL, 32'h0, RESPONSE_OKAY, "CONTROL off");
    wait_cycles(20);
    begin
      longint saved [4] = '{count_ingress, count_egress, count_reads_done, count_writes_done};
      counter_traffic();
      count_ingress = saved[0];
      count_egress = saved[1];
      count_reads_done = saved[2];
      count_writes_done = saved[3];
    end
    check_counters_exact("with counting off");
    expect_write(REGISTER_CONTROL, 32'h1, RESPONSE_OKAY, "CONTROL on");
    wait_cycles(20);
    counter_traffic();
    check_counters_exact("with counting on again");
    expect_write(REGISTER_CONTROL, 32'h3, RESPONSE_OKAY, "CONTROL clear");
    wait_cycles(20);
    count_ingress = 0;
    count_egress = 0;
    count_reads_done = 0;
    count_writes_done = 0;
    check_counters_exact("after the second clear");

    note("ahb: indirect accesses beside partition traffic");
    ingress_fill(0, BUFFER_BEATS, test_random);
    start_agents(1, 0, 1);
    wait_cycles(3000);
    stop_agents();
    quiesce();
    check_counters_exact("after mixed traffic");
  endtask


  // A little of every counted event
  task automatic counter_traffic();
    egress_request request;
    ingress_fill(100, 10, test_random);
    egress_read(100, 4, request);
    egress_read(104, 3, request);
    for (int i = 0; i < 3; i++) begin
      transfer x = new_transfer(0, i, 6, 1600 + 16 * i, 2, 0, 10);
      run_transfer(x);
    end
    for (int i = 0; i < 2; i++) begin
      transfer x;
      fill_write_window(3, 6, 0, 32, test_random);
      x = new_transfer(1, 3, 6, 1700 * 16 + 32 * i, 2, 0, 11 + i);
      run_transfer(x);
    end
    quiesce();
  endtask

  // Print a summary of what the run did
  task automatic report_statistics();
    $display("STAT transfers %0d one-beat %0d eight-beat %0d buffer-wrap %0d window-wrap %0d", stat_transfers,
             stat_one_beat, stat_eight_beat, stat_buffer_wrap, stat_window_wrap);
    $display("STAT checked window-reads %0d operands %0d egress-beats %0d ahb %0d probes %0d", stat_reads_checked,
             stat_operands_checked, stat_egress_checked, stat_ahb_checked, stat_probe_reads);
    $display("STAT stalls ingress %0d egress %0d egress-request %0d", stat_ingress_stall, stat_egress_stall,
             stat_egress_request_stall);
    $display("STAT window macro reads checked %0d", stat_macro_reads);
    $display("STAT egress_last low after %0d core resets in %0d cycles before the first beat", stat_egress_last_resets,
             stat_egress_last_idle);
    for (int p = 0; p < PARTITIONS; p++)
      $display("STAT partition %0d command-stall %0d access-stall %0d table-peak %0d", p, stat_cmd_stall[p],
               stat_access_stall[p], stat_table_peak[p]);
    $display("STAT bank beats %0d %0d %0d %0d %0d %0d %0d %0d", stat_bank_use[0], stat_bank_use[1], stat_bank_use[2],
             stat_bank_use[3], stat_bank_use[4], stat_bank_use[5], stat_bank_use[6], stat_bank_use[7]);
  endtask

  // Start every bench variable from a known value, whatever the simulator fills in
  function automatic void bench_state_init();
    foreach (stat_bank_use[i])
      stat_bank_use[i] = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int t = 0; t < THREADS; t++)
        for (int b = 0; b < FLOP_BYTES; b++)
          read_synced[p][t][b] = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      stat_cmd_stall[p] = 0;
      stat_access_stall[p] = 0;
      stat_table_peak[p] = 0;
      core_ready_seen[p] = 0;
      for (int i = 0; i < 4; i++)
        accept_history[p][i] = 0;
      for (int i = 0; i < 64; i++) begin
        wake_log[p][i] = '0;
        cmd_ready_log[p][i] = 1'b0;
        operand_log[p][0][i] = '0;
        operand_log[p][1][i] = '0;
      end
      operand_previous[p][0] = '0;
      operand_previous[p][1] = '0;
    end
    for (int i = 0; i < 256; i++)
      for (int j = 0; j < 4; j++)
        count_history[i][j] = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      settled_now[p] = 0;
      transfer_quiet[p] = 0;
    end
  endfunction

  initial begin
    bench_state_init();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("watch_beat=%d", watch_beat));
    test_random = new(seed);
    idle_random = new(seed + 1000);
    ahb_noise = new(seed + 2000);
    for (int p = 0; p < PARTITIONS; p++) begin
      operand_pin[p][0] = -1;
      operand_pin[p][1] = -1;
      me_cmd_valid[p] = 1'b0;
      me_read_valid[p] = 1'b0;
      me_write_valid[p] = 1'b0;
      me_signal_wait_valid[p] = 1'b0;
      me_signal_clear_valid[p] = 1'b0;
      me_operand_a_address[p] = '0;
      me_operand_b_address[p] = '0;
      for (int t = 0; t < THREADS; t++)
        manual_wake[p][t] = 0;
    end
    model_forget();
    hreadyout_high_in_reset = test_name == "ahb_reset";
    $display("test %s seed %0d clk %0.4f ns hclk %0.4f ns", test_name, seed, clk_period, hclk_period);
    reset_all();
    case (test_name)
      "workload", "latency", "random", "directed", "reset_core", "reset_fabric", "ahb", "ahb_reset":
        test_started = 1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait (test_ended);
    report_statistics();
    if (!bench_failed) begin
      bench_done = 1;
      $display("BENCH PASS");
    end
    $finish;
  end

  // Run the named test in a process of its own
  // Tasks are expanded where they are called, so one process holding every test compiles slowly.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random_mix();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "directed") begin
      test_directed();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb") begin
      test_ahb();
      test_ended = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb_reset") begin
      test_ahb_reset();
      test_ended = 1;
    end
  end

  // Judge no assertion before each reset has acted at the first rising edge of its clock
  initial begin
    $assertoff;
    fork
      @(posedge clk);
      @(posedge hclk);
    join
    @(negedge clk);
    $asserton;
  end

  // watchdog
  initial begin
    static real limit_ns = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns * 1.0ns);
    fail("watchdog: the run did not finish");
  end
endmodule
