{
  "top": "vls_top",
  "files": [
    "rtl/vls_pkg.sv",
    "rtl/vls_dispatch_pkg.sv",
    "rtl/vls_clock_gate.sv",
    "rtl/vls_clock_mux.sv",
    "rtl/vls_config.sv",
    "rtl/vls_decode.sv",
    "rtl/vls_dispatch.sv",
    "rtl/vls_eew_table.sv",
    "rtl/vls_event_counter.sv",
    "rtl/vls_fifo.sv",
    "rtl/vls_instr_queue.sv",
    "rtl/vls_lane.sv",
    "rtl/vls_lane_alu.sv",
    "rtl/vls_lane_buffer.sv",
    "rtl/vls_lane_collector.sv",
    "rtl/vls_lane_combine.sv",
    "rtl/vls_lane_decode.sv",
    "rtl/vls_lane_execute.sv",
    "rtl/vls_lane_mac.sv",
    "rtl/vls_lane_mask.sv",
    "rtl/vls_lane_outputs.sv",
    "rtl/vls_lane_queue.sv",
    "rtl/vls_lane_reduce.sv",
    "rtl/vls_lane_writeback.sv",
    "rtl/vls_load_shuffle.sv",
    "rtl/vls_permute.sv",
    "rtl/vls_reduce.sv",
    "rtl/vls_reset.sv",
    "rtl/vls_result_queue.sv",
    "rtl/vls_scan_ports.sv",
    "rtl/vls_sequencer.sv",
    "rtl/vls_shuffle.sv",
    "rtl/vls_slice.sv",
    "rtl/vls_sram_256x64.sv",
    "rtl/vls_store_shuffle.sv",
    "rtl/vls_top.sv",
    "rtl/vls_unshuffle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vls_tb",
    "files": [
      "tb/vls_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=mask",
      "+test=reduce",
      "+test=permute",
      "+test=credits",
      "+test=memory",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vls_model.py",
  "macros": [
    "fakeram7_256x32",
    "vls_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vls_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}