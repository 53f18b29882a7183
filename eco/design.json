{
  "top": "aosta_tle",
  "files": [
    "build/eco/source/rtl/alpha_beta.sv",
    "build/eco/source/rtl/beam.sv",
    "build/eco/source/rtl/calibration.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/clocks.sv",
    "build/eco/source/rtl/control.sv",
    "build/eco/source/rtl/correlator.sv",
    "build/eco/source/rtl/intake.sv",
    "build/eco/source/rtl/mac_lane.sv",
    "build/eco/source/rtl/parity_check.sv",
    "build/eco/source/rtl/peak_search.sv",
    "build/eco/source/rtl/phase.sv",
    "build/eco/source/rtl/power_square.sv",
    "build/eco/source/rtl/range_unit.sv",
    "build/eco/source/rtl/reference.sv",
    "build/eco/source/rtl/reply_buffer.sv",
    "build/eco/source/rtl/report_fifo.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/ring_node.sv",
    "build/eco/source/rtl/scan_gate.sv",
    "build/eco/source/rtl/sram_1k.sv",
    "build/eco/source/rtl/sram_2k.sv",
    "build/eco/source/rtl/sync_2ff.sv",
    "build/eco/source/rtl/tracker.sv",
    "build/eco/source/rtl/aosta_tle.sv"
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
      "build/eco/source/tb/bench_pkg.sv",
      "build/eco/source/tb/aosta_tle_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=build/eco/source/tests/cases/workload.txt",
      "+test=miller +case=build/eco/source/tests/cases/miller.txt",
      "+test=tracking +case=build/eco/source/tests/cases/tracking.txt",
      "+test=errors +case=build/eco/source/tests/cases/errors.txt",
      "+test=parity +case=build/eco/source/tests/cases/parity.txt",
      "+test=ring +case=build/eco/source/tests/cases/ring.txt",
      "+test=reset_smp +case=build/eco/source/tests/cases/reset_smp.txt",
      "+test=reset_host +case=build/eco/source/tests/cases/reset_host.txt",
      "+test=reset_ring +case=build/eco/source/tests/cases/reset_ring.txt",
      "+test=reset_sweep +case=build/eco/source/tests/cases/reset_sweep.txt +verilator+rand+reset+2",
      "+test=backpressure +case=build/eco/source/tests/cases/backpressure.txt",
      "+test=scan +case=build/eco/source/tests/cases/scan.txt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/model/aosta_model.py",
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
