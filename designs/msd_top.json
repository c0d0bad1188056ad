{
  "top": "msd_top",
  "files": [
    "rtl/common/msd_cgate.sv",
    "rtl/common/msd_sram.sv",
    "rtl/common/msd_sync.sv",
    "rtl/tile/msd_tile_pkg.sv",
    "rtl/tile/msd_coef_product.sv",
    "rtl/tile/msd_hfilt.sv",
    "rtl/tile/msd_tile_ctrl.sv",
    "rtl/tile/msd_patch_store.sv",
    "rtl/tile/msd_vfilt.sv",
    "rtl/tile/msd_wpred.sv",
    "rtl/tile/msd_sad.sv",
    "rtl/tile/msd_tile.sv",
    "rtl/top/msd_cost.sv",
    "rtl/top/msd_dec_out.sv",
    "rtl/top/msd_dispatch.sv",
    "rtl/top/msd_intake.sv",
    "rtl/top/msd_lane_tap.sv",
    "rtl/top/msd_ref_fetch.sv",
    "rtl/top/msd_ref_loader.sv",
    "rtl/top/msd_reg_port.sv",
    "rtl/top/msd_regs.sv",
    "rtl/top/msd_sync_stage.sv",
    "rtl/top/msd_reset.sv",
    "rtl/top/msd_src_loader.sv",
    "rtl/top/msd_src_read.sv",
    "rtl/top/msd_trunk.sv",
    "rtl/top/msd_vec_derive.sv",
    "rtl/top/msd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msd_tb",
    "files": [
      "rtl/common/msd_cgate.sv",
      "rtl/common/msd_sram.sv",
      "rtl/common/msd_sync.sv",
      "rtl/tile/msd_tile_pkg.sv",
      "rtl/tile/msd_coef_product.sv",
      "rtl/tile/msd_hfilt.sv",
      "rtl/tile/msd_tile_ctrl.sv",
      "rtl/tile/msd_patch_store.sv",
      "rtl/tile/msd_vfilt.sv",
      "rtl/tile/msd_wpred.sv",
      "rtl/tile/msd_sad.sv",
      "rtl/tile/msd_tile.sv",
      "rtl/top/msd_cost.sv",
      "rtl/top/msd_dec_out.sv",
      "rtl/top/msd_dispatch.sv",
      "rtl/top/msd_intake.sv",
      "rtl/top/msd_lane_tap.sv",
      "rtl/top/msd_ref_fetch.sv",
      "rtl/top/msd_ref_loader.sv",
      "rtl/top/msd_reg_port.sv",
      "rtl/top/msd_regs.sv",
      "rtl/top/msd_reset.sv",
      "rtl/top/msd_src_loader.sv",
      "rtl/top/msd_src_read.sv",
      "rtl/top/msd_trunk.sv",
      "rtl/top/msd_vec_derive.sv",
      "rtl/top/msd_top.sv",
      "tb/fakeram_256x128.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "tb/msd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=partial +case=partial",
      "+test=idle +case=idle",
      "+test=affine_bi +case=affine_bi",
      "+test=sbtmvp_bi +case=sbtmvp_bi",
      "+test=abort_skip +case=abort_skip",
      "+test=b2b_8x8 +case=b2b_8x8",
      "+test=reload +case=reload",
      "+test=out_of_range +case=out_of_range",
      "+test=reset +case=mixed",
      "+test=backpressure +case=mixed +seed=7",
      "+test=regs +case=skip_flush"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msd_model.py",
  "macros": [
    "fakeram_256x128",
    "msd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/msd_top/config.mk",
    "sdc": [
      "constraints/msd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subblocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
