{
  "top": "xfr_partition",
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
    "rtl/xfr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tanana_xfr_tb",
    "files": [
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
      "rtl/tanana_xfr.sv",
      "tb/xfr_bench_pkg.sv",
      "tb/tanana_xfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_partition_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xfr_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_read_latency_cycles",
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
