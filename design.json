{
  "top": "csie",
  "files": [
    "rtl/csie_sync.sv",
    "rtl/csie_clock_gate.sv",
    "rtl/csie_axi.sv",
    "rtl/csie_regs.sv",
    "rtl/csie_pilot.sv",
    "rtl/csie_despread.sv",
    "rtl/csie_subband.sv",
    "rtl/csie_sb_ram.sv",
    "rtl/csie_vector.sv",
    "rtl/csie_sequencer.sv",
    "rtl/csie_acc_ram.sv",
    "rtl/csie_lane.sv",
    "rtl/csie_beam.sv",
    "rtl/csie_delay.sv",
    "rtl/csie_quant.sv",
    "rtl/csie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axi_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csie_tb",
    "files": [
      "tb/csie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=errors",
      "+test=b2b",
      "+test=axi +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=reset_random +seed=7",
      "+test=reset_random +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/csie_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
