{
  "top": "saft",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_mux.sv",
    "rtl/delay_line.sv",
    "rtl/sram_curve.sv",
    "rtl/sram_trace.sv",
    "rtl/cmd_decode.sv",
    "rtl/fit_microcode.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_sums.sv",
    "rtl/fit_normalize.sv",
    "rtl/fit_adder.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_checks.sv",
    "rtl/fit_datapath.sv",
    "rtl/fit_sqrt.sv",
    "rtl/fit_table.sv",
    "rtl/fit_unit.sv",
    "rtl/voxel_seq.sv",
    "rtl/depth_recip.sv",
    "rtl/time_unit.sv",
    "rtl/lane.sv",
    "rtl/sum_tree.sv",
    "rtl/capture_adc.sv",
    "rtl/sample_fifo.sv",
    "rtl/capture_core.sv",
    "rtl/saft.sv"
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
      "tb/saft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fit",
      "+test=frames",
      "+test=commands",
      "+test=capture",
      "+test=core_reset",
      "+test=adc_reset",
      "+test=reset_min",
      "+test=offset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/saft_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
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
