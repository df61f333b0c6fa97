{
  "top": "tanana_xfr",
  "files": [
    "rtl/xfr_clock_gate.sv",
    "rtl/xfr_access_queue.sv",
    "rtl/xfr_window_ram.sv",
    "rtl/xfr_window_access.sv",
    "rtl/xfr_command_input.sv",
    "rtl/xfr_outstanding_table.sv",
    "rtl/xfr_push_aligner.sv",
    "rtl/xfr_pull_aligner.sv",
    "rtl/xfr_operand_file.sv",
    "rtl/xfr_signal_map.sv",
    "rtl/xfr_partition.sv",
    "rtl/xfr_ahb_registers.sv",
    "rtl/xfr_bank_arbiter.sv",
    "rtl/xfr_bank_ram.sv",
    "rtl/xfr_egress.sv",
    "rtl/xfr_event_counter.sv",
    "rtl/xfr_event_counters.sv",
    "rtl/xfr_ingress.sv",
    "rtl/xfr_push_crossbar.sv",
    "rtl/xfr_register_access.sv",
    "rtl/xfr_reset_sync.sv",
    "rtl/xfr_sync.sv",
    "rtl/xfr_transfer_sequencer.sv",
    "rtl/tanana_xfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "hclk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tanana_xfr_tb",
    "files": [
      "tb/xfr_bench_pkg.sv",
      "tb/tanana_xfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb",
      "+test=ahb_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/xfr_model.py",
  "macros": [
    "xfr_partition",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tanana_xfr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Realization of Data Processing Core in Network Processor",
      "Network Processor and Design of Micro-engine",
      "Design of a Network Security Processor for Terminal Devices"
    ]
  }
}
