{
  "top": "txu_front",
  "files": [
    "rtl/txu_clock_gate.sv",
    "rtl/txu_regfile.sv",
    "rtl/txu_lod.sv",
    "rtl/txu_addrgen.sv",
    "rtl/txu_merge.sv",
    "rtl/txu_sched.sv",
    "rtl/txu_front.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "txu_tb",
    "files": [
      "rtl/txu_reset_sync.sv",
      "rtl/txu_sram_data.sv",
      "rtl/txu_sram_tag.sv",
      "rtl/txu_sram_clock_gate.sv",
      "rtl/txu_tags.sv",
      "rtl/txu_miss.sv",
      "rtl/txu_fill.sv",
      "rtl/txu_bank_xbar.sv",
      "rtl/txu_banks.sv",
      "rtl/txu_return_xbar.sv",
      "rtl/txu_outq.sv",
      "rtl/txu_axi.sv",
      "rtl/bayfield_txu.sv",
      "tb/txu_tb_ref.sv",
      "tb/txu_tb_l1.sv",
      "tb/txu_tb_axi.sv",
      "tb/txu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_front",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/txu_front/config.mk",
    "sdc": [
      "constraints/txu_front.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
