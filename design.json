{
  "top": "msm_top",
  "files": [
    "rtl/msm_icg.sv",
    "rtl/tile_port.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tile_home.sv",
    "rtl/tile_add.sv",
    "rtl/tile_csa.sv",
    "rtl/tile_csmul.sv",
    "rtl/tile_pair.sv",
    "rtl/tile_poly.sv",
    "rtl/tile_force.sv",
    "rtl/tile_accum.sv",
    "rtl/tile_grid.sv",
    "rtl/msm_tile.sv",
    "rtl/msm_sram.sv",
    "rtl/top_pass.sv",
    "rtl/top_csr.sv",
    "rtl/top_fill.sv",
    "rtl/top_bank.sv",
    "rtl/top_seq.sv",
    "rtl/top_bcast.sv",
    "rtl/top_xbar.sv",
    "rtl/top_grid.sv",
    "rtl/top_col.sv",
    "rtl/top_collect.sv",
    "rtl/msm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "msm_tb",
    "files": [
      "tb/msm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cells",
      "+test=grid",
      "+test=mode",
      "+test=backpressure +seed=1",
      "+test=quarter",
      "+test=axi",
      "+test=resets +seed=2",
      "+test=empty",
      "+test=idle",
      "+test=quarterload",
      "+test=prolong_x,pass_rate,status_done,axi_reset,mask_cost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msm_model.py",
  "macros": [
    "fakeram_256x64",
    "msm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msm_top/config.tcl",
    "sdc": [
      "constraints/msm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
