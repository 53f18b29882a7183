{
  "top": "aosta_tle",
  "files": [
    "rtl/alpha_beta.sv",
    "rtl/beam.sv",
    "rtl/calibration.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clocks.sv",
    "rtl/control.sv",
    "rtl/correlator.sv",
    "rtl/intake.sv",
    "rtl/mac_lane.sv",
    "rtl/parity_check.sv",
    "rtl/peak_search.sv",
    "rtl/phase.sv",
    "rtl/port_gate.sv",
    "rtl/power_square.sv",
    "rtl/range_unit.sv",
    "rtl/read_port_gate.sv",
    "rtl/reference.sv",
    "rtl/reply_buffer.sv",
    "rtl/report_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/scan_gate.sv",
    "rtl/sram_1k.sv",
    "rtl/sram_2k.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker.sv",
    "rtl/aosta_tle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_host",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aosta_tle_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/aosta_tle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miller",
      "+test=tracking",
      "+test=errors",
      "+test=parity",
      "+test=ring",
      "+test=reset_smp",
      "+test=reset_host",
      "+test=reset_ring",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=backpressure",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aosta_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
