{
  "top": "gienah_efc",
  "files": [
    "build/eco/src/rtl/efc_pkg.sv",
    "build/eco/src/rtl/efc_sync.sv",
    "build/eco/src/rtl/efc_reset_sync.sv",
    "build/eco/src/rtl/efc_clock_gate.sv",
    "build/eco/src/rtl/efc_sram_256x48.sv",
    "build/eco/src/rtl/efc_sram_256x32.sv",
    "build/eco/src/rtl/efc_secded_encode.sv",
    "build/eco/src/rtl/efc_secded_decode.sv",
    "build/eco/src/rtl/efc_lane.sv",
    "build/eco/src/rtl/efc_bucket_store.sv",
    "build/eco/src/rtl/efc_merge.sv",
    "build/eco/src/rtl/efc_throttle.sv",
    "build/eco/src/rtl/efc_packer.sv",
    "build/eco/src/rtl/efc_out_queue.sv",
    "build/eco/src/rtl/efc_regs.sv",
    "build/eco/src/rtl/efc_frame.sv",
    "build/eco/src/rtl/gienah_efc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_fab",
      "period_ns": 15.151,
      "target_ns": 15.151
    },
    {
      "port": "clk_dl",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efc_tb",
    "files": [
      "build/eco/src/tb/efc_tb_if.sv",
      "build/eco/src/tb/efc_tb_model.sv",
      "build/eco/src/tb/efc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random +seed=1",
      "+test=frames",
      "+test=throttle",
      "+test=markers",
      "+test=timecode",
      "+test=queue_reset",
      "+test=regs",
      "+test=ecc",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossings"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/efc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/gienah_efc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
