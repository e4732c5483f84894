{
  "top": "almond_sfw",
  "files": [
    "rtl/sfw_pkg.sv",
    "rtl/sfw_regfile_128x64.sv",
    "rtl/sfw_bank_tags.sv",
    "rtl/sfw_bank_merge.sv",
    "rtl/sfw_bank_evict.sv",
    "rtl/sfw_bank.sv",
    "rtl/sfw_ram_128x64.sv",
    "rtl/sfw_ram_64x256.sv",
    "rtl/sfw_ingress.sv",
    "rtl/sfw_desc_table.sv",
    "rtl/sfw_decode.sv",
    "rtl/sfw_coalesce.sv",
    "rtl/sfw_xbar.sv",
    "rtl/sfw_wbq.sv",
    "rtl/sfw_l2_out.sv",
    "rtl/almond_sfw.sv"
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
      "tb/sfw_tb_pkg.sv",
      "tb/almond_sfw_tb.sv"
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
      "constraints/almond_sfw.func.sdc",
      "constraints/almond_sfw.frozen.sdc"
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
