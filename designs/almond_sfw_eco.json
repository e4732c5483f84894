{
  "top": "almond_sfw",
  "files": [
    "build/eco/src/rtl/sfw_pkg.sv",
    "build/eco/src/rtl/sfw_regfile_128x64.sv",
    "build/eco/src/rtl/sfw_bank_tags.sv",
    "build/eco/src/rtl/sfw_bank_merge.sv",
    "build/eco/src/rtl/sfw_bank_evict.sv",
    "build/eco/src/rtl/sfw_bank.sv",
    "build/eco/src/rtl/sfw_ram_128x64.sv",
    "build/eco/src/rtl/sfw_ram_64x256.sv",
    "build/eco/src/rtl/sfw_ingress.sv",
    "build/eco/src/rtl/sfw_desc_table.sv",
    "build/eco/src/rtl/sfw_decode.sv",
    "build/eco/src/rtl/sfw_coalesce.sv",
    "build/eco/src/rtl/sfw_xbar.sv",
    "build/eco/src/rtl/sfw_wbq.sv",
    "build/eco/src/rtl/sfw_l2_out.sv",
    "build/eco/src/rtl/almond_sfw.sv"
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
    "sync": true
  },
  "bench": {
    "top": "almond_sfw_tb",
    "files": [
      "build/eco/src/tb/sfw_tb_pkg.sv",
      "build/eco/src/tb/almond_sfw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_word",
      "+test=evict_pressure",
      "+test=flush",
      "+test=descriptor",
      "+test=decode_limits",
      "+test=overflow",
      "+test=reset",
      "+test=isolated_miss",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfw_model.py",
  "macros": [
    "sfw_bank",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/almond_sfw/config.mk",
    "sdc": [
      "constraints/almond_sfw.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
