{
  "top": "fb_gather",
  "files": [
    "rtl/fb_pkg.sv",
    "rtl/fb_clock_gate.sv",
    "rtl/fb_gather.sv",
    "rtl/fb_gather_align.sv",
    "rtl/fb_gather_bist.sv",
    "rtl/fb_gather_select.sv",
    "rtl/fb_lane_address.sv",
    "rtl/fb_lane_offsets.sv",
    "rtl/fb_sram_512x64.sv",
    "rtl/fb_strip_stage.sv",
    "rtl/fb_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fb_tb",
    "files": [
      "rtl/aurochs_fb.sv",
      "rtl/fb_bist_ctrl.sv",
      "rtl/fb_frame_out.sv",
      "rtl/fb_ingest.sv",
      "rtl/fb_reset_sync.sv",
      "rtl/fb_sequencer.sv",
      "rtl/fb_sram_256x32.sv",
      "rtl/fb_tap.sv",
      "rtl/fb_test.sv",
      "rtl/fb_warp.sv",
      "tb/fb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_gather0",
    "plusargs": [
      "+lanes=32 +test=workload",
      "+lanes=32 +test=bist",
      "+lanes=32 +test=bist_fault +sram_fault=u_gather2.u_bank1:17:5:1,u_warp_bank3:40:3:0",
      "+lanes=32 +test=bist_fault +sram_fault=u_gather0.u_bank0:0:0:0,u_gather0.u_bank1:11:5:1,u_gather0.u_bank2:22:10:0,u_gather0.u_bank3:33:15:1,u_gather1.u_bank0:37:13:1,u_gather1.u_bank1:48:18:0,u_gather1.u_bank2:59:23:1,u_gather1.u_bank3:70:28:0,u_gather2.u_bank0:74:26:0,u_gather2.u_bank1:85:31:1,u_gather2.u_bank2:96:36:0,u_gather2.u_bank3:107:41:1,u_gather3.u_bank0:111:39:1,u_gather3.u_bank1:122:44:0,u_gather3.u_bank2:133:49:1,u_gather3.u_bank3:144:54:0,u_warp_bank0:3:1:0,u_warp_bank1:32:8:1,u_warp_bank2:61:15:0,u_warp_bank3:90:22:1",
      "+lanes=32 +test=random",
      "+lanes=32 +test=origins",
      "+lanes=32 +test=backpressure",
      "+lanes=32 +test=limits",
      "+lanes=32 +test=errors",
      "+lanes=32 +test=resets",
      "+lanes=32 +test=bist_traffic",
      "+lanes=32 +test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fb_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fb_gather/config.mk",
    "sdc": [
      "constraints/fb_gather/func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
