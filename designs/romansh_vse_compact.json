{
  "top": "romansh_vse",
  "files": [
    "rtl/vse_clock_gate.sv",
    "rtl/vse_sync.sv",
    "rtl/vse_reset_sync.sv",
    "rtl/vse_sram_512x32.sv",
    "rtl/vse_input_skid.sv",
    "rtl/vse_step_control.sv",
    "rtl_compact/vse_line_memory.sv",
    "rtl/vse_boundary.sv",
    "rtl/vse_chroma_444.sv",
    "rtl/vse_disparity.sv",
    "rtl/vse_warp_window.sv",
    "rtl_low_power/vse_block_delay.sv",
    "rtl_low_power/vse_view.sv",
    "rtl/vse_blend.sv",
    "build/metal/src/rtl_low_power/vse_regs.sv",
    "rtl/vse_reg_port.sv",
    "rtl/vse_reg_core.sv",
    "rtl/vse_reg_crossing.sv",
    "build/metal/src/rtl_low_power/vse_fill_limit_regs.sv",
    "rtl_low_power/vse_fill_limit.sv",
    "rtl_low_power/vse_hole_fill.sv",
    "rtl_final/vse_output.sv",
    "build/metal/src/rtl_low_power/romansh_vse.sv"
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
      "build/metal/src/tests/tb/romansh_vse_tb.sv"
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
      "+test=registers,out_stall +case_root=tests/cases/final",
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
