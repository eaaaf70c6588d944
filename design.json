{
  "top": "rxdsp",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/rxdsp.sv",
    "rtl/rxdsp_adapt.sv",
    "rtl/rxdsp_clock_gate.sv",
    "rtl/rxdsp_detector.sv",
    "rtl/rxdsp_detector_acs.sv",
    "rtl/rxdsp_detector_best.sv",
    "rtl/rxdsp_detector_branch.sv",
    "rtl/rxdsp_echo_dense.sv",
    "rtl/rxdsp_echo_dense_group.sv",
    "rtl/rxdsp_echo_window.sv",
    "rtl/rxdsp_echo_window_history.sv",
    "rtl/rxdsp_ffe.sv",
    "rtl/rxdsp_regs.sv",
    "rtl/rxdsp_reset_sync.sv",
    "rtl/rxdsp_sram_1024x8.sv",
    "rtl/rxdsp_sram_256x32.sv",
    "rtl/rxdsp_sum.sv",
    "rtl/rxdsp_sync.sv",
    "rtl/rxdsp_ted.sv",
    "rtl/rxdsp_traceback.sv",
    "rtl/rxdsp_traceback_lifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "tb/rxdsp_tb_port_monitor.sv",
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt_reset",
      "+test=registers",
      "+test=resets",
      "+test=windows",
      "+test=code10",
      "+test=decimated",
      "+test=ted",
      "+test=early",
      "+test=saturate",
      "+test=windows2",
      "+test=ties"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/rxdsp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/rxdsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}