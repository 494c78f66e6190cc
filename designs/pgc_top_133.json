{
  "top": "pgc_top",
  "files": [
    "build/eco/thermal_peak/rtl/pgc_pkg.sv",
    "rtl/pgc_sram_512x64.sv",
    "rtl/pgc_clock_gate.sv",
    "rtl/pgc_sync2.sv",
    "rtl/pgc_reset_sync.sv",
    "rtl/pgc_channel.sv",
    "rtl/pgc_mask_table.sv",
    "rtl/pgc_compare.sv",
    "rtl/pgc_misr.sv",
    "rtl/pgc_group_regs.sv",
    "rtl/pgc_tset_check.sv",
    "rtl/pgc_group.sv",
    "rtl/pgc_ahb_slave.sv",
    "rtl/pgc_async_fifo.sv",
    "build/eco/thermal_peak/rtl/pgc_reg_hub.sv",
    "rtl/pgc_config_node.sv",
    "rtl/pgc_vector_memory.sv",
    "rtl/pgc_fetch.sv",
    "rtl/pgc_expander.sv",
    "rtl/pgc_broadcast.sv",
    "rtl/pgc_fail_log.sv",
    "build/eco/thermal_peak/rtl/pgc_thermal_ctrl.sv",
    "build/eco/thermal_peak/rtl/pgc_run_ctrl.sv",
    "rtl/thermal_sensor.sv",
    "rtl/pgc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pat_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pat_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pgc_tb",
    "files": [
      "build/eco/thermal_peak/tb/pgc_tb.sv"
    ],
    "inc": [
      "build/eco/thermal_peak/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=periods",
      "+test=faillog",
      "+test=thermal",
      "+test=errors",
      "+test=config",
      "+test=commands",
      "+test=reset_pat",
      "+test=reset_fab",
      "+test=reset_min",
      "+test=thermal_peak",
      "+test=pause_resume"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/thermal_peak/model/pgc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "thermal_sensor",
    "pgc_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pgc_top_133/config.mk",
    "sdc": [
      "constraints/pgc_top_133_func.sdc"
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
