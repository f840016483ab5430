{
  "top": "msp",
  "files": [
    "rtl/msp_pkg.sv",
    "rtl/msp_sync.sv",
    "rtl/msp_clock_gate.sv",
    "rtl/msp_sram_256x32.sv",
    "rtl/msp_clk_rst.sv",
    "rtl/msp_link_rx.sv",
    "rtl/msp_seed_sel.sv",
    "rtl/msp_bcast.sv",
    "rtl/msp_track_unit.sv",
    "rtl/msp_table_group.sv",
    "rtl/msp_sort.sv",
    "rtl/msp_mbist.sv",
    "rtl/msp_axi_csr.sv",
    "rtl/msp_tap.sv",
    "rtl/msp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "msp_tb",
    "files": [
      "tb/msp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=back2back",
      "+test=link_errors",
      "+test=occupancy",
      "+test=seed_map",
      "+test=run_clear",
      "+test=realign",
      "+test=axi",
      "+test=mbist",
      "+test=resets",
      "+test=phase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
