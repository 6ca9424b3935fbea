{
  "top": "romansh_vse",
  "files": [
    "build/eco/src/rtl/vse_clock_gate.sv",
    "build/eco/src/rtl/vse_sync.sv",
    "build/eco/src/rtl/vse_reset_sync.sv",
    "build/eco/src/rtl/vse_sram_512x32.sv",
    "build/eco/src/rtl/vse_input_skid.sv",
    "build/eco/src/rtl/vse_step_control.sv",
    "build/eco/src/rtl/vse_line_memory.sv",
    "build/eco/src/rtl/vse_boundary.sv",
    "build/eco/src/rtl/vse_chroma_444.sv",
    "build/eco/src/rtl/vse_disparity.sv",
    "build/eco/src/rtl/vse_warp_window.sv",
    "build/eco/src/rtl/vse_view.sv",
    "build/eco/src/rtl/vse_align_delay.sv",
    "build/eco/src/rtl/vse_blend.sv",
    "build/eco/src/rtl/vse_regs.sv",
    "build/eco/src/rtl/vse_reg_port.sv",
    "build/eco/src/rtl/vse_reg_core.sv",
    "build/eco/src/rtl/vse_reg_crossing.sv",
    "build/eco/src/rtl_final/vse_fill_limit_regs.sv",
    "build/eco/src/rtl_final/vse_fill_limit.sv",
    "build/eco/src/rtl_final/romansh_vse.sv",
    "build/eco/src/rtl_final/vse_hole_fill.sv",
    "build/eco/src/rtl_final/vse_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "romansh_vse_tb",
    "files": [
      "build/eco/src/tests/tb/romansh_vse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_root=tests/cases/final",
      "+test=stalls +seed=1 +case_root=tests/cases/final",
      "+test=stalls +seed=2 +case_root=tests/cases/final",
      "+test=warp +case_root=tests/cases/final",
      "+test=blend +case_root=tests/cases/final",
      "+test=markers +case_root=tests/cases/final",
      "+test=frames +case_root=tests/cases/final",
      "+test=commit +case_root=tests/cases/final",
      "+test=core_reset +case_root=tests/cases/final",
      "+test=registers +case_root=tests/cases/final",
      "+test=cases +cases=hole_runs +case_root=tests/cases/final",
      "+test=fill_limit +case_root=tests/cases/eco"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vse_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
