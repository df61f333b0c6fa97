// Tanana-XFR top level
module tanana_xfr (
  // Clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // Microengine 0
  input  logic          me0_cmd_valid,
  output logic          me0_cmd_ready,
  input  logic          me0_cmd_write,
  input  logic [2:0]    me0_cmd_thread,
  input  logic [14:0]   me0_cmd_address,
  input  logic [2:0]    me0_cmd_beats,
  input  logic [7:0]    me0_cmd_offset,
  input  logic [3:0]    me0_cmd_signal,
  output logic          me0_access_ready,
  input  logic          me0_read_valid,
  input  logic [2:0]    me0_read_thread,
  input  logic [5:0]    me0_read_word,
  output logic [31:0]   me0_read_data,
  output logic          me0_read_data_valid,
  input  logic          me0_write_valid,
  input  logic [2:0]    me0_write_thread,
  input  logic [5:0]    me0_write_word,
  input  logic [31:0]   me0_write_data,
  input  logic [3:0]    me0_write_byte_enable,
  input  logic [6:0]    me0_operand_a_address,
  output logic [31:0]   me0_operand_a_data,
  input  logic [6:0]    me0_operand_b_address,
  output logic [31:0]   me0_operand_b_data,
  output logic [7:0]    me0_wake,
  input  logic          me0_signal_wait_valid,
  input  logic [2:0]    me0_signal_wait_thread,
  input  logic [15:0]   me0_signal_wait_mask,
  input  logic          me0_signal_clear_valid,
  input  logic [2:0]    me0_signal_clear_thread,
  input  logic [15:0]   me0_signal_clear_mask,

  // Microengine 1
  input  logic          me1_cmd_valid,
  output logic          me1_cmd_ready,
  input  logic          me1_cmd_write,
  input  logic [2:0]    me1_cmd_thread,
  input  logic [14:0]   me1_cmd_address,
  input  logic [2:0]    me1_cmd_beats,
  input  logic [7:0]    me1_cmd_offset,
  input  logic [3:0]    me1_cmd_signal,
  output logic          me1_access_ready,
  input  logic          me1_read_valid,
  input  logic [2:0]    me1_read_thread,
  input  logic [5:0]    me1_read_word,
  output logic [31:0]   me1_read_data,
  output logic          me1_read_data_valid,
  input  logic          me1_write_valid,
  input  logic [2:0]    me1_write_thread,
  input  logic [5:0]    me1_write_word,
  input  logic [31:0]   me1_write_data,
  input  logic [3:0]    me1_write_byte_enable,
  input  logic [6:0]    me1_operand_a_address,
  output logic [31:0]   me1_operand_a_data,
  input  logic [6:0]    me1_operand_b_address,
  output logic [31:0]   me1_operand_b_data,
  output logic [7:0]    me1_wake,
  input  logic          me1_signal_wait_valid,
  input  logic [2:0]    me1_signal_wait_thread,
  input  logic [15:0]   me1_signal_wait_mask,
  input  logic          me1_signal_clear_valid,
  input  logic [2:0]    me1_signal_clear_thread,
  input  logic [15:0]   me1_signal_clear_mask,

  // Microengine 2
  input  logic          me2_cmd_valid,
  output logic          me2_cmd_ready,
  input  logic          me2_cmd_write,
  input  logic [2:0]    me2_cmd_thread,
  input  logic [14:0]   me2_cmd_address,
  input  logic [2:0]    me2_cmd_beats,
  input  logic [7:0]    me2_cmd_offset,
  input  logic [3:0]    me2_cmd_signal,
  output logic          me2_access_ready,
  input  logic          me2_read_valid,
  input  logic [2:0]    me2_read_thread,
  input  logic [5:0]    me2_read_word,
  output logic [31:0]   me2_read_data,
  output logic          me2_read_data_valid,
  input  logic          me2_write_valid,
  input  logic [2:0]    me2_write_thread,
  input  logic [5:0]    me2_write_word,
  input  logic [31:0]   me2_write_data,
  input  logic [3:0]    me2_write_byte_enable,
  input  logic [6:0]    me2_operand_a_address,
  output logic [31:0]   me2_operand_a_data,
  input  logic [6:0]    me2_operand_b_address,
  output logic [31:0]   me2_operand_b_data,
  output logic [7:0]    me2_wake,
  input  logic          me2_signal_wait_valid,
  input  logic [2:0]    me2_signal_wait_thread,
  input  logic [15:0]   me2_signal_wait_mask,
  input  logic          me2_signal_clear_valid,
  input  logic [2:0]    me2_signal_clear_thread,
  input  logic [15:0]   me2_signal_clear_mask,

  // Microengine 3
  input  logic          me3_cmd_valid,
  output logic          me3_cmd_ready,
  input  logic          me3_cmd_write,
  input  logic [2:0]    me3_cmd_thread,
  input  logic [14:0]   me3_cmd_address,
  input  logic [2:0]    me3_cmd_beats,
  input  logic [7:0]    me3_cmd_offset,
  input  logic [3:0]    me3_cmd_signal,
  output logic          me3_access_ready,
  input  logic          me3_read_valid,
  input  logic [2:0]    me3_read_thread,
  input  logic [5:0]    me3_read_word,
  output logic [31:0]   me3_read_data,
  output logic          me3_read_data_valid,
  input  logic          me3_write_valid,
  input  logic [2:0]    me3_write_thread,
  input  logic [5:0]    me3_write_word,
  input  logic [31:0]   me3_write_data,
  input  logic [3:0]    me3_write_byte_enable,
  input  logic [6:0]    me3_operand_a_address,
  output logic [31:0]   me3_operand_a_data,
  input  logic [6:0]    me3_operand_b_address,
  output logic [31:0]   me3_operand_b_data,
  output logic [7:0]    me3_wake,
  input  logic          me3_signal_wait_valid,
  input  logic [2:0]    me3_signal_wait_thread,
  input  logic [15:0]   me3_signal_wait_mask,
  input  logic          me3_signal_clear_valid,
  input  logic [2:0]    me3_signal_clear_thread,
  input  logic [15:0]   me3_signal_clear_mask,

  // Ingress
  input  logic          ingress_valid,
  output logic          ingress_ready,
  input  logic [10:0]   ingress_address,
  input  logic [127:0]  ingress_data,
  output logic          ingress_written,

  // Egress
  input  logic          egress_request_valid,
  output logic          egress_request_ready,
  input  logic [10:0]   egress_request_address,
  input  logic [2:0]    egress_request_beats,
  output logic          egress_valid,
  input  logic          egress_ready,
  output logic [127:0]  egress_data,
  output logic          egress_last,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // Scan
  input  logic          scan_en,
  input  logic [40:0]   scan_in,
  output logic [40:0]   scan_out
);

  // Requesters 0 to 3 are the partitions, 4 ingress, 5 egress, 6 register access.
  localparam int INGRESS = 4;
  localparam int EGRESS = 5;
  localparam int REGISTERS = 6;

  // Push stations 0 to 3 are the partitions, 4 egress, 5 register access.
  localparam int EGRESS_STATION = 4;
  localparam int REGISTER_STATION = 5;

  logic                core_reset_n;
  logic                core_reset_q;
  logic                fabric_reset_n;
  logic                fabric_reset_q;
  logic                core_flag_reset_n;

  logic [3:0]          cmd_valid;
  logic [3:0]          cmd_write;
  logic [3:0][2:0]     cmd_thread;
  logic [3:0][3:0]     cmd_tag;
  logic [3:0][14:0]    cmd_address;
  logic [3:0][2:0]     cmd_beats;
  logic [3:0]          cmd_extra_row;
  logic [3:0]          cmd_credit;
  logic [3:0]          push_valid;
  logic [3:0][3:0]     push_tag;
  logic [3:0][127:0]   push_data;
  logic [3:0][15:0]    push_byte_enable;
  logic [3:0]          push_last;
  logic [3:0]          pull_request_valid;
  logic [3:0][3:0]     pull_request_tag;
  logic [3:0][2:0]     pull_request_beat;
  logic [3:0]          pull_valid;
  logic [3:0][3:0]     pull_tag;
  logic [3:0][127:0]   pull_data;
  logic [3:0]          cmpl_valid;
  logic [3:0][2:0]     cmpl_thread;
  logic [3:0][3:0]     cmpl_tag;
  logic [3:0]          cmpl_write;
  logic [3:0]          read_completed;
  logic [3:0]          write_completed;

  logic [6:0]          request_valid;
  logic [6:0][7:0]     request_bank;
  logic [6:0][7:0]     request_row;
  logic [6:0]          request_write;
  logic [6:0][127:0]   request_data;
  logic [6:0]          request_granted;
  logic [6:0][7:0]     grant_by_requester;

  logic [7:0][6:0]     bank_request;
  logic [7:0][6:0]     bank_grant;
  logic [7:0]          bank_enable;
  logic [7:0]          bank_write;
  logic [7:0][7:0]     bank_address;
  logic [7:0][127:0]   bank_write_data;
  logic [7:0][5:0]     bank_station;
  logic [7:0][127:0]   bank_read_data;

  logic [5:0]          station_valid;
  logic [5:0][127:0]   station_data;

  logic                ingress_accepted;
  logic                egress_delivered;

  logic                access_request;
  logic [2:0]          access_operation;
  logic [10:0]         access_address;
  logic [127:0]        access_data;
  logic                access_acknowledge;
  logic [127:0]        response_data;
  logic [31:0]         snapshot_data;
  logic                count_enable;
  logic                counter_clear;
  logic [31:0]         ingress_beats;
  logic [31:0]         egress_beats;
  logic [31:0]         read_transfers;
  logic [31:0]         write_transfers;

  // Core reset
  // The synchronizer output resets the partitions and closes the ready outputs at once. The reset register behind it is the synchronous reset of every core flop of this level.
  xfr_reset_sync u_core_reset_sync (
    .clock       (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  always_ff @(posedge clk) begin
    core_reset_q <= !core_reset_n;
  end

  // Fabric reset
  // The register block's port registers also take hresetn directly, so that an address phase at the first edge after the release is registered.
  xfr_reset_sync u_fabric_reset_sync (
    .clock       (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (fabric_reset_n)
  );

  always_ff @(posedge hclk) begin
    fabric_reset_q <= !fabric_reset_n;
  end

  // Core reset flag in the fabric clock
  // It is set asynchronously by rst_n and released on hclk. The register block takes it through two more flops before any logic uses it.
  xfr_reset_sync u_core_flag_sync (
    .clock       (hclk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_flag_reset_n)
  );

  // Scan outputs of the top's own chains
  // The chains are stitched after placement, so the RTL ties these outputs to 0. The partition chains pass straight through.
  assign scan_out[8:0] = '0;

  // Partitions
  xfr_partition u_partition_0 (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .me_cmd_valid           (me0_cmd_valid),
    .me_cmd_ready           (me0_cmd_ready),
    .me_cmd_write           (me0_cmd_write),
    .me_cmd_thread          (me0_cmd_thread),
    .me_cmd_address         (me0_cmd_address),
    .me_cmd_beats           (me0_cmd_beats),
    .me_cmd_offset          (me0_cmd_offset),
    .me_cmd_signal          (me0_cmd_signal),
    .me_access_ready        (me0_access_ready),
    .me_read_valid          (me0_read_valid),
    .me_read_thread         (me0_read_thread),
    .me_read_word           (me0_read_word),
    .me_read_data           (me0_read_data),
    .me_read_data_valid     (me0_read_data_valid),
    .me_write_valid         (me0_write_valid),
    .me_write_thread        (me0_write_thread),
    .me_write_word          (me0_write_word),
    .me_write_data          (me0_write_data),
    .me_write_byte_enable   (me0_write_byte_enable),
    .me_operand_a_address   (me0_operand_a_address),
    .me_operand_a_data      (me0_operand_a_data),
    .me_operand_b_address   (me0_operand_b_address),
    .me_operand_b_data      (me0_operand_b_data),
    .me_wake                (me0_wake),
    .me_signal_wait_valid   (me0_signal_wait_valid),
    .me_signal_wait_thread  (me0_signal_wait_thread),
    .me_signal_wait_mask    (me0_signal_wait_mask),
    .me_signal_clear_valid  (me0_signal_clear_valid),
    .me_signal_clear_thread (me0_signal_clear_thread),
    .me_signal_clear_mask   (me0_signal_clear_mask),
    .cmd_valid              (cmd_valid[0]),
    .cmd_write              (cmd_write[0]),
    .cmd_thread             (cmd_thread[0]),
    .cmd_tag                (cmd_tag[0]),
    .cmd_address            (cmd_address[0]),
    .cmd_beats              (cmd_beats[0]),
    .cmd_extra_row          (cmd_extra_row[0]),
    .cmd_credit             (cmd_credit[0]),
    .push_valid             (push_valid[0]),
    .push_tag               (push_tag[0]),
    .push_data              (push_data[0]),
    .push_byte_enable       (push_byte_enable[0]),
    .push_last              (push_last[0]),
    .pull_request_valid     (pull_request_valid[0]),
    .pull_request_tag       (pull_request_tag[0]),
    .pull_request_beat      (pull_request_beat[0]),
    .pull_valid             (pull_valid[0]),
    .pull_tag               (pull_tag[0]),
    .pull_data              (pull_data[0]),
    .cmpl_valid             (cmpl_valid[0]),
    .cmpl_thread            (cmpl_thread[0]),
    .cmpl_tag               (cmpl_tag[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[16:9]),
    .scan_out               (scan_out[16:9])
  );

  xfr_partition u_partition_1 (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .me_cmd_valid           (me1_cmd_valid),
    .me_cmd_ready           (me1_cmd_ready),
    .me_cmd_write           (me1_cmd_write),
    .me_cmd_thread          (me1_cmd_thread),
    .me_cmd_address         (me1_cmd_address),
    .me_cmd_beats           (me1_cmd_beats),
    .me_cmd_offset          (me1_cmd_offset),
    .me_cmd_signal          (me1_cmd_signal),
    .me_access_ready        (me1_access_ready),
    .me_read_valid          (me1_read_valid),
    .me_read_thread         (me1_read_thread),
    .me_read_word           (me1_read_word),
    .me_read_data           (me1_read_data),
    .me_read_data_valid     (me1_read_data_valid),
    .me_write_valid         (me1_write_valid),
    .me_write_thread        (me1_write_thread),
    .me_write_word          (me1_write_word),
    .me_write_data          (me1_write_data),
    .me_write_byte_enable   (me1_write_byte_enable),
    .me_operand_a_address   (me1_operand_a_address),
    .me_operand_a_data      (me1_operand_a_data),
    .me_operand_b_address   (me1_operand_b_address),
    .me_operand_b_data      (me1_operand_b_data),
    .me_wake                (me1_wake),
    .me_signal_wait_valid   (me1_signal_wait_valid),
    .me_signal_wait_thread  (me1_signal_wait_thread),
    .me_signal_wait_mask    (me1_signal_wait_mask),
    .me_signal_clear_valid  (me1_signal_clear_valid),
    .me_signal_clear_thread (me1_signal_clear_thread),
    .me_signal_clear_mask   (me1_signal_clear_mask),
    .cmd_valid              (cmd_valid[1]),
    .cmd_write              (cmd_write[1]),
    .cmd_thread             (cmd_thread[1]),
    .cmd_tag                (cmd_tag[1]),
    .cmd_address            (cmd_address[1]),
    .cmd_beats              (cmd_beats[1]),
    .cmd_extra_row          (cmd_extra_row[1]),
    .cmd_credit             (cmd_credit[1]),
    .push_valid             (push_valid[1]),
    .push_tag               (push_tag[1]),
    .push_data              (push_data[1]),
    .push_byte_enable       (push_byte_enable[1]),
    .push_last              (push_last[1]),
    .pull_request_valid     (pull_request_valid[1]),
    .pull_request_tag       (pull_request_tag[1]),
    .pull_request_beat      (pull_request_beat[1]),
    .pull_valid             (pull_valid[1]),
    .pull_tag               (pull_tag[1]),
    .pull_data              (pull_data[1]),
    .cmpl_valid             (cmpl_valid[1]),
    .cmpl_thread            (cmpl_thread[1]),
    .cmpl_tag               (cmpl_tag[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[24:17]),
    .scan_out               (scan_out[24:17])
  );

  xfr_partition u_partition_2 (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .me_cmd_valid           (me2_cmd_valid),
    .me_cmd_ready           (me2_cmd_ready),
    .me_cmd_write           (me2_cmd_write),
    .me_cmd_thread          (me2_cmd_thread),
    .me_cmd_address         (me2_cmd_address),
    .me_cmd_beats           (me2_cmd_beats),
    .me_cmd_offset          (me2_cmd_offset),
    .me_cmd_signal          (me2_cmd_signal),
    .me_access_ready        (me2_access_ready),
    .me_read_valid          (me2_read_valid),
    .me_read_thread         (me2_read_thread),
    .me_read_word           (me2_read_word),
    .me_read_data           (me2_read_data),
    .me_read_data_valid     (me2_read_data_valid),
    .me_write_valid         (me2_write_valid),
    .me_write_thread        (me2_write_thread),
    .me_write_word          (me2_write_word),
    .me_write_data          (me2_write_data),
    .me_write_byte_enable   (me2_write_byte_enable),
    .me_operand_a_address   (me2_operand_a_address),
    .me_operand_a_data      (me2_operand_a_data),
    .me_operand_b_address   (me2_operand_b_address),
    .me_operand_b_data      (me2_operand_b_data),
    .me_wake                (me2_wake),
    .me_signal_wait_valid   (me2_signal_wait_valid),
    .me_signal_wait_thread  (me2_signal_wait_thread),
    .me_signal_wait_mask    (me2_signal_wait_mask),
    .me_signal_clear_valid  (me2_signal_clear_valid),
    .me_signal_clear_thread (me2_signal_clear_thread),
    .me_signal_clear_mask   (me2_signal_clear_mask),
    .cmd_valid              (cmd_valid[2]),
    .cmd_write              (cmd_write[2]),
    .cmd_thread             (cmd_thread[2]),
    .cmd_tag                (cmd_tag[2]),
    .cmd_address            (cmd_address[2]),
    .cmd_beats              (cmd_beats[2]),
    .cmd_extra_row          (cmd_extra_row[2]),
    .cmd_credit             (cmd_credit[2]),
    .push_valid             (push_valid[2]),
    .push_tag               (push_tag[2]),
    .push_data              (push_data[2]),
    .push_byte_enable       (push_byte_enable[2]),
    .push_last              (push_last[2]),
    .pull_request_valid     (pull_request_valid[2]),
    .pull_request_tag       (pull_request_tag[2]),
    .pull_request_beat      (pull_request_beat[2]),
    .pull_valid             (pull_valid[2]),
    .pull_tag               (pull_tag[2]),
    .pull_data              (pull_data[2]),
    .cmpl_valid             (cmpl_valid[2]),
    .cmpl_thread            (cmpl_thread[2]),
    .cmpl_tag               (cmpl_tag[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[32:25]),
    .scan_out               (scan_out[32:25])
  );

  xfr_partition u_partition_3 (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .me_cmd_valid           (me3_cmd_valid),
    .me_cmd_ready           (me3_cmd_ready),
    .me_cmd_write           (me3_cmd_write),
    .me_cmd_thread          (me3_cmd_thread),
    .me_cmd_address         (me3_cmd_address),
    .me_cmd_beats           (me3_cmd_beats),
    .me_cmd_offset          (me3_cmd_offset),
    .me_cmd_signal          (me3_cmd_signal),
    .me_access_ready        (me3_access_ready),
    .me_read_valid          (me3_read_valid),
    .me_read_thread         (me3_read_thread),
    .me_read_word           (me3_read_word),
    .me_read_data           (me3_read_data),
    .me_read_data_valid     (me3_read_data_valid),
    .me_write_valid         (me3_write_valid),
    .me_write_thread        (me3_write_thread),
    .me_write_word          (me3_write_word),
    .me_write_data          (me3_write_data),
    .me_write_byte_enable   (me3_write_byte_enable),
    .me_operand_a_address   (me3_operand_a_address),
    .me_operand_a_data      (me3_operand_a_data),
    .me_operand_b_address   (me3_operand_b_address),
    .me_operand_b_data      (me3_operand_b_data),
    .me_wake                (me3_wake),
    .me_signal_wait_valid   (me3_signal_wait_valid),
    .me_signal_wait_thread  (me3_signal_wait_thread),
    .me_signal_wait_mask    (me3_signal_wait_mask),
    .me_signal_clear_valid  (me3_signal_clear_valid),
    .me_signal_clear_thread (me3_signal_clear_thread),
    .me_signal_clear_mask   (me3_signal_clear_mask),
    .cmd_valid              (cmd_valid[3]),
    .cmd_write              (cmd_write[3]),
    .cmd_thread             (cmd_thread[3]),
    .cmd_tag                (cmd_tag[3]),
    .cmd_address            (cmd_address[3]),
    .cmd_beats              (cmd_beats[3]),
    .cmd_extra_row          (cmd_extra_row[3]),
    .cmd_credit             (cmd_credit[3]),
    .push_valid             (push_valid[3]),
    .push_tag               (push_tag[3]),
    .push_data              (push_data[3]),
    .push_byte_enable       (push_byte_enable[3]),
    .push_last              (push_last[3]),
    .pull_request_valid     (pull_request_valid[3]),
    .pull_request_tag       (pull_request_tag[3]),
    .pull_request_beat      (pull_request_beat[3]),
    .pull_valid             (pull_valid[3]),
    .pull_tag               (pull_tag[3]),
    .pull_data              (pull_data[3]),
    .cmpl_valid             (cmpl_valid[3]),
    .cmpl_thread            (cmpl_thread[3]),
    .cmpl_tag               (cmpl_tag[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[40:33]),
    .scan_out               (scan_out[40:33])
  );

  // Transfer sequencers
  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    xfr_transfer_sequencer u_sequencer (
      .clock              (clk),
      .reset              (core_reset_q),
      .port_reset_n       (core_reset_n),
      .test_enable        (scan_en),
      .cmd_valid          (cmd_valid[partition]),
      .cmd_write          (cmd_write[partition]),
      .cmd_thread         (cmd_thread[partition]),
      .cmd_tag            (cmd_tag[partition]),
      .cmd_address        (cmd_address[partition]),
      .cmd_beats          (cmd_beats[partition]),
      .cmd_extra_row      (cmd_extra_row[partition]),
      .cmd_credit         (cmd_credit[partition]),
      .station_valid      (station_valid[partition]),
      .station_data       (station_data[partition]),
      .push_valid         (push_valid[partition]),
      .push_tag           (push_tag[partition]),
      .push_data          (push_data[partition]),
      .push_byte_enable   (push_byte_enable[partition]),
      .push_last          (push_last[partition]),
      .pull_request_valid (pull_request_valid[partition]),
      .pull_request_tag   (pull_request_tag[partition]),
      .pull_request_beat  (pull_request_beat[partition]),
      .pull_valid         (pull_valid[partition]),
      .pull_tag           (pull_tag[partition]),
      .pull_data          (pull_data[partition]),
      .cmpl_valid         (cmpl_valid[partition]),
      .cmpl_thread        (cmpl_thread[partition]),
      .cmpl_tag           (cmpl_tag[partition]),
      .cmpl_write         (cmpl_write[partition]),
      .request_valid      (request_valid[partition]),
      .request_bank       (request_bank[partition]),
      .request_row        (request_row[partition]),
      .request_write      (request_write[partition]),
      .request_data       (request_data[partition]),
      .request_granted    (request_granted[partition])
    );

    assign read_completed[partition] = cmpl_valid[partition] && !cmpl_write[partition];
    assign write_completed[partition] = cmpl_valid[partition] && cmpl_write[partition];
  end

  // Ingress
  xfr_ingress u_ingress (
    .clock           (clk),
    .reset           (core_reset_q),
    .test_enable     (scan_en),
    .ready_enable    (core_reset_n),
    .ingress_valid   (ingress_valid),
    .ingress_ready   (ingress_ready),
    .ingress_address (ingress_address),
    .ingress_data    (ingress_data),
    .ingress_written (ingress_written),
    .accepted        (ingress_accepted),
    .request_valid   (request_valid[INGRESS]),
    .request_bank    (request_bank[INGRESS]),
    .request_row     (request_row[INGRESS]),
    .request_data    (request_data[INGRESS]),
    .request_granted (request_granted[INGRESS])
  );

  assign request_write[INGRESS] = 1'b1;

  // Egress
  xfr_egress u_egress (
    .clock                  (clk),
    .reset                  (core_reset_q),
    .test_enable            (scan_en),
    .ready_enable           (core_reset_n),
    .egress_request_valid   (egress_request_valid),
    .egress_request_ready   (egress_request_ready),
    .egress_request_address (egress_request_address),
    .egress_request_beats   (egress_request_beats),
    .egress_valid           (egress_valid),
    .egress_ready           (egress_ready),
    .egress_data            (egress_data),
    .egress_last            (egress_last),
    .delivered              (egress_delivered),
    .request_valid          (request_valid[EGRESS]),
    .request_bank           (request_bank[EGRESS]),
    .request_row            (request_row[EGRESS]),
    .request_granted        (request_granted[EGRESS]),
    .station_valid          (station_valid[EGRESS_STATION]),
    .station_data           (station_data[EGRESS_STATION])
  );

  assign request_write[EGRESS] = 1'b0;
  assign request_data[EGRESS] = '0;

  // Register access on the core clock
  xfr_register_access u_register_access (
    .clock              (clk),
    .reset              (core_reset_q),
    .port_reset_n       (core_reset_n),
    .test_enable        (scan_en),
    .access_request     (access_request),
    .access_operation   (access_operation),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .response_data      (response_data),
    .snapshot_data      (snapshot_data),
    .ingress_beats      (ingress_beats),
    .egress_beats       (egress_beats),
    .read_transfers     (read_transfers),
    .write_transfers    (write_transfers),
    .counter_clear      (counter_clear),
    .request_valid      (request_valid[REGISTERS]),
    .request_bank       (request_bank[REGISTERS]),
    .request_row        (request_row[REGISTERS]),
    .request_write      (request_write[REGISTERS]),
    .request_data       (request_data[REGISTERS]),
    .request_granted    (request_granted[REGISTERS]),
    .station_valid      (station_valid[REGISTER_STATION]),
    .station_data       (station_data[REGISTER_STATION])
  );

  xfr_event_counters u_event_counters (
    .clock            (clk),
    .reset            (core_reset_q),
    .count_enable     (count_enable),
    .clear            (counter_clear),
    .ingress_accepted (ingress_accepted),
    .egress_delivered (egress_delivered),
    .read_completed   (read_completed),
    .write_completed  (write_completed),
    .ingress_beats    (ingress_beats),
    .egress_beats     (egress_beats),
    .read_transfers   (read_transfers),
    .write_transfers  (write_transfers)
  );

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    for (genvar requester = 0; requester < 7; requester++) begin : g_requester
      assign bank_request[bank][requester] = request_valid[requester] && request_bank[requester][bank];
      assign grant_by_requester[requester][bank] = bank_grant[bank][requester];
    end

    xfr_bank_arbiter u_arbiter (
      .clock           (clk),
      .reset           (core_reset_q),
      .port_reset_n    (core_reset_n),
      .test_enable     (scan_en),
      .request         (bank_request[bank]),
      .request_write   (request_write),
      .request_row     (request_row),
      .request_data    (request_data),
      .grant           (bank_grant[bank]),
      .bank_enable     (bank_enable[bank]),
      .bank_write      (bank_write[bank]),
      .bank_address    (bank_address[bank]),
      .bank_write_data (bank_write_data[bank]),
      .bank_station    (bank_station[bank])
    );

    xfr_bank_ram u_ram (
      .clock       (clk),
      .test_enable (scan_en),
      .enable      (bank_enable[bank]),
      .write       (bank_write[bank]),
      .address     (bank_address[bank]),
      .write_data  (bank_write_data[bank]),
      .read_data   (bank_read_data[bank])
    );
  end

  // Grants back to the requesters
  for (genvar requester = 0; requester < 7; requester++) begin : g_grant
    assign request_granted[requester] = |grant_by_requester[requester];
  end

  // Push crossbar
  xfr_push_crossbar u_push_crossbar (
    .clock          (clk),
    .reset          (core_reset_q),
    .port_reset_n   (core_reset_n),
    .bank_station   (bank_station),
    .bank_read_data (bank_read_data),
    .station_valid  (station_valid),
    .station_data   (station_data)
  );

  // AHB-Lite registers on the fabric clock
  xfr_ahb_registers u_ahb_registers (
    .clock              (hclk),
    .reset              (fabric_reset_q),
    .test_enable        (scan_en),
    .reset_enable       (fabric_reset_n),
    .bus_reset_n        (hresetn),
    .core_reset_n       (core_flag_reset_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .access_request     (access_request),
    .access_operation   (access_operation),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_acknowledge (access_acknowledge),
    .response_data      (response_data),
    .snapshot_data      (snapshot_data),
    .count_enable       (count_enable)
  );

endmodule
