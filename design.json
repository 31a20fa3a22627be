{
  "top": "bayfield_txu",
  "files": [
    "rtl/txu_clock_gate.sv",
    "rtl/txu_sram_clock_gate.sv",
    "rtl/txu_reset_sync.sv",
    "rtl/txu_sram_data.sv",
    "rtl/txu_sram_tag.sv",
    "rtl/txu_regfile.sv",
    "rtl/txu_lod.sv",
    "rtl/txu_addrgen.sv",
    "rtl/txu_merge.sv",
    "rtl/txu_sched.sv",
    "rtl/txu_front.sv",
    "rtl/txu_tags.sv",
    "rtl/txu_miss.sv",
    "rtl/txu_fill.sv",
    "rtl/txu_bank_xbar.sv",
    "rtl/txu_banks.sv",
    "rtl/txu_return_xbar.sv",
    "rtl/txu_outq.sv",
    "rtl/txu_axi.sv",
    "rtl/bayfield_txu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "txu_tb",
    "files": [
      "tb/txu_tb_ref.sv",
      "tb/txu_tb_l1.sv",
      "tb/txu_tb_axi.sv",
      "tb/txu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axi +seed=5",
      "+test=peak",
      "+test=peak2",
      "+test=workload",
      "+test=golden +seed=6",
      "+test=invalidate +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "txu_front"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bayfield_txu/config.mk",
    "sdc": [
      "constraints/bayfield_txu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_quad",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
