{
  "top": "pcu",
  "files": [
    "rtl/pcu_rst_sync.sv",
    "rtl/pcu_icg.sv",
    "rtl/pcu_sram_256x128.sv",
    "rtl/pcu_sram_256x32.sv",
    "rtl/pcu_bank.sv",
    "rtl/pcu_axi_skid.sv",
    "rtl/pcu_regs_depth_fixed.sv",
    "rtl/pcu_regs.sv",
    "rtl/pcu_fill.sv",
    "rtl/pcu_trav.sv",
    "rtl/pcu_rob.sv",
    "rtl/pcu_ntest.sv",
    "rtl/pcu_gfetch.sv",
    "rtl/pcu_fma.sv",
    "rtl/pcu_rcp_sqrt.sv",
    "rtl/pcu_proj_splat.sv",
    "rtl/pcu_proj.sv",
    "rtl/pcu_out.sv",
    "rtl/pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axi_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pcu_tb",
    "files": [
      "tb/pcu_tb_pkg.sv",
      "tb/pcu_tb_checker.sv",
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=trees",
      "+test=config",
      "+test=resets",
      "+test=arith +case=more_flow",
      "+test=random +seed=1 +case=more_round_sticky",
      "+test=random +seed=1 +case=more_cancel_rcp",
      "+test=random +seed=1 +case=more_inf_near",
      "+test=arith",
      "+test=stalls",
      "+test=conflicts",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gaussian_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital ASIC Fabrication design document, section 4.3.1.2.1"
    ]
  }
}
