{
  "top": "saft",
  "files": [
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/reset_mux.sv",
    "build/eco/rtl/delay_line.sv",
    "build/eco/rtl/sram_curve.sv",
    "build/eco/rtl/sram_trace.sv",
    "build/eco/rtl/cmd_decode.sv",
    "build/eco/rtl/fit_microcode.sv",
    "build/eco/rtl/fit_multiplier.sv",
    "build/eco/rtl/fit_sums.sv",
    "build/eco/rtl/fit_normalize.sv",
    "build/eco/rtl/fit_adder.sv",
    "build/eco/rtl/fit_divider.sv",
    "build/eco/rtl/fit_checks.sv",
    "build/eco/rtl/fit_datapath.sv",
    "build/eco/rtl/fit_sqrt.sv",
    "build/eco/rtl/fit_table.sv",
    "build/eco/rtl/fit_unit.sv",
    "build/eco/rtl/voxel_seq.sv",
    "build/eco/rtl/depth_recip.sv",
    "build/eco/rtl/time_unit.sv",
    "build/eco/rtl/lane.sv",
    "build/eco/rtl/sum_tree.sv",
    "build/eco/rtl/capture_adc.sv",
    "build/eco/rtl/sample_fifo.sv",
    "build/eco/rtl/capture_core.sv",
    "build/eco/rtl/saft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "build/eco/tb/saft_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +adc_half_ns=10.0",
      "+test=fit +cases=eco/cases +adc_half_ns=10.0",
      "+test=frames +adc_half_ns=10.0",
      "+test=commands +cases=eco/cases +adc_half_ns=10.0",
      "+test=capture +adc_half_ns=10.0",
      "+test=core_reset +cases=eco/cases +adc_half_ns=10.0",
      "+test=adc_reset +adc_half_ns=10.0",
      "+test=reset_min +cases=eco/cases +adc_half_ns=10.0",
      "+test=offset +adc_half_ns=10.0",
      "+test=random +seed=1 +cases=eco/cases +adc_half_ns=10.0",
      "+test=random +seed=2 +adc_half_ns=10.0",
      "+test=random +seed=3 +cases=eco/cases +adc_half_ns=10.0"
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
