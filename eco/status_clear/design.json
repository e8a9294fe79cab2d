{
  "top": "aurochs_fb",
  "files": [
    "build/eco/status_clear/src/rtl/fb_pkg.sv",
    "build/eco/status_clear/src/rtl/aurochs_fb.sv",
    "build/eco/status_clear/src/rtl/fb_bist_ctrl.sv",
    "build/eco/status_clear/src/rtl/fb_clock_gate.sv",
    "build/eco/status_clear/src/rtl/fb_frame_out.sv",
    "build/eco/status_clear/src/rtl/fb_gather.sv",
    "build/eco/status_clear/src/rtl/fb_gather_align.sv",
    "build/eco/status_clear/src/rtl/fb_gather_bist.sv",
    "build/eco/status_clear/src/rtl/fb_gather_select.sv",
    "build/eco/status_clear/src/rtl/fb_ingest.sv",
    "build/eco/status_clear/src/rtl/fb_lane_address.sv",
    "build/eco/status_clear/src/rtl/fb_lane_offsets.sv",
    "build/eco/status_clear/src/rtl/fb_reset_sync.sv",
    "build/eco/status_clear/src/rtl/fb_sequencer.sv",
    "build/eco/status_clear/src/rtl/fb_sram_256x32.sv",
    "build/eco/status_clear/src/rtl/fb_sram_512x64.sv",
    "build/eco/status_clear/src/rtl/fb_strip_stage.sv",
    "build/eco/status_clear/src/rtl/fb_sync2.sv",
    "build/eco/status_clear/src/rtl/fb_tap.sv",
    "build/eco/status_clear/src/rtl/fb_test.sv",
    "build/eco/status_clear/src/rtl/fb_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "fb_tb",
    "files": [
      "build/eco/status_clear/src/tb/fb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/status_clear/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+lanes=32 +test=workload +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=bist +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=bist_fault +sram_fault=u_gather2.u_bank1:17:5:1,u_warp_bank3:40:3:0 +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=bist_fault +sram_fault=u_gather0.u_bank0:0:0:0,u_gather0.u_bank1:11:5:1,u_gather0.u_bank2:22:10:0,u_gather0.u_bank3:33:15:1,u_gather1.u_bank0:37:13:1,u_gather1.u_bank1:48:18:0,u_gather1.u_bank2:59:23:1,u_gather1.u_bank3:70:28:0,u_gather2.u_bank0:74:26:0,u_gather2.u_bank1:85:31:1,u_gather2.u_bank2:96:36:0,u_gather2.u_bank3:107:41:1,u_gather3.u_bank0:111:39:1,u_gather3.u_bank1:122:44:0,u_gather3.u_bank2:133:49:1,u_gather3.u_bank3:144:54:0,u_warp_bank0:3:1:0,u_warp_bank1:32:8:1,u_warp_bank2:61:15:0,u_warp_bank3:90:22:1 +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=random +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=origins +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=backpressure +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=limits +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=errors +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=resets +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=bist_traffic +cases=build/eco/status_clear/src/tests/cases/",
      "+lanes=32 +test=scan +cases=build/eco/status_clear/src/tests/cases/"
    ]
  },
  "spec": "build/eco/status_clear/src/doc/plan.rst",
  "model": "build/eco/status_clear/src/model/fb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "fb_gather"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aurochs_fb/config.mk",
    "sdc": [
      "constraints/aurochs_fb/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_64_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
