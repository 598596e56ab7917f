{
  "top": "saft",
  "files": [
    "build/rx7/rtl/sync_cell.sv",
    "build/rx7/rtl/clock_gate.sv",
    "build/rx7/rtl/reset_mux.sv",
    "build/rx7/rtl/delay_line.sv",
    "build/rx7/rtl/sram_curve.sv",
    "build/rx7/rtl/sram_trace.sv",
    "build/rx7/rtl/cmd_decode.sv",
    "build/rx7/rtl/fit_microcode.sv",
    "build/rx7/rtl/fit_multiplier.sv",
    "build/rx7/rtl/fit_sums.sv",
    "build/rx7/rtl/fit_normalize.sv",
    "build/rx7/rtl/fit_adder.sv",
    "build/rx7/rtl/fit_divider.sv",
    "build/rx7/rtl/fit_checks.sv",
    "build/rx7/rtl/fit_datapath.sv",
    "build/rx7/rtl/fit_sqrt.sv",
    "build/rx7/rtl/fit_table.sv",
    "build/rx7/rtl/fit_unit.sv",
    "build/rx7/rtl/voxel_seq.sv",
    "build/rx7/rtl/depth_recip.sv",
    "build/rx7/rtl/time_unit.sv",
    "build/rx7/rtl/lane.sv",
    "build/rx7/rtl/sum_tree.sv",
    "build/rx7/rtl/capture_adc.sv",
    "build/rx7/rtl/sample_fifo.sv",
    "build/rx7/rtl/capture_core.sv",
    "build/rx7/rtl/saft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "adc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "saft_tb",
    "files": [
      "build/rx7/tb/saft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/rx7"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=tests/cases/rx7",
      "+test=fit +cases=tests/cases/rx7",
      "+test=frames +cases=tests/cases/rx7",
      "+test=commands +cases=tests/cases/rx7",
      "+test=capture +cases=tests/cases/rx7",
      "+test=core_reset +cases=tests/cases/rx7",
      "+test=adc_reset +cases=tests/cases/rx7",
      "+test=reset_min +cases=tests/cases/rx7",
      "+test=offset +cases=tests/cases/rx7",
      "+test=channel6 +cases=tests/cases/rx7",
      "+test=bank3_reset +cases=tests/cases/rx7",
      "+test=random +cases=tests/cases/rx7 +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/rx7/model/saft_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "build/rx7/flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "voxel_sums_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
