{
  "top": "txu_front",
  "files": [
    "build/rev_a1/rtl/txu_clock_gate.sv",
    "build/rev_a1/rtl/txu_regfile.sv",
    "build/rev_a1/rtl/txu_lod.sv",
    "build/rev_a1/rtl/txu_addrgen.sv",
    "build/rev_a1/rtl/txu_merge.sv",
    "build/rev_a1/rtl/txu_sched.sv",
    "build/rev_a1/rtl/txu_front.sv"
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
      "build/rev_a1/rtl/txu_reset_sync.sv",
      "build/rev_a1/rtl/txu_sram_data.sv",
      "build/rev_a1/rtl/txu_sram_tag.sv",
      "build/rev_a1/rtl/txu_sram_clock_gate.sv",
      "build/rev_a1/rtl/txu_tags.sv",
      "build/rev_a1/rtl/txu_miss.sv",
      "build/rev_a1/rtl/txu_fill.sv",
      "build/rev_a1/rtl/txu_bank_xbar.sv",
      "build/rev_a1/rtl/txu_banks.sv",
      "build/rev_a1/rtl/txu_return_xbar.sv",
      "build/rev_a1/rtl/txu_outq.sv",
      "build/rev_a1/rtl/txu_axi.sv",
      "build/rev_a1/rtl/bayfield_txu.sv",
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
      "+test=directed +revision=b",
      "+test=registers +revision=b",
      "+test=random +seed=1 +revision=b",
      "+test=random +seed=2 +revision=b",
      "+test=random +seed=3 +revision=b",
      "+test=reset_core +seed=4 +revision=b",
      "+test=reset_axi +seed=5 +revision=b",
      "+test=peak +revision=b",
      "+test=peak2 +revision=b",
      "+test=workload +revision=b",
      "+test=golden +seed=6 +revision=b"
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
