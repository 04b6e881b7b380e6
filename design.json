{
  "top": "gyulor_pdm",
  "files": [
    "rtl/gpdm_atan.sv",
    "rtl/gpdm_axis_in.sv",
    "rtl/gpdm_axis_out.sv",
    "rtl/gpdm_clock_gate.sv",
    "rtl/gpdm_divide.sv",
    "rtl/gpdm_gradient.sv",
    "rtl/gpdm_guide.sv",
    "rtl/gpdm_interpolator.sv",
    "rtl/gpdm_line_buffer.sv",
    "rtl/gpdm_mbist.sv",
    "rtl/gpdm_polarization.sv",
    "rtl/gpdm_regfile.sv",
    "rtl/gpdm_reset_sync.sv",
    "rtl/gpdm_sqrt.sv",
    "rtl/gpdm_sram_256x128.sv",
    "rtl/gpdm_stokes.sv",
    "rtl/gpdm_test_ctrl.sv",
    "rtl/gpdm_window.sv",
    "rtl/gyulor_pdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "lite_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gyulor_pdm_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "tb/gyulor_pdm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=backpressure",
      "+test=borders",
      "+test=malformed",
      "+test=parity",
      "+test=regs",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/gpdm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
