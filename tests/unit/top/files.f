-DFUNCTIONAL
rtl/fb_sync2.sv
rtl/fb_clock_gate.sv
rtl/fb_sram_256x32.sv
rtl/fb_sram_512x64.sv
rtl/fb_reset_sync.sv
rtl/fb_tap.sv
rtl/fb_bist_ctrl.sv
rtl/fb_test.sv
rtl/fb_strip_stage.sv
rtl/fb_lane_address.sv
rtl/fb_lane_offsets.sv
rtl/fb_gather_align.sv
rtl/fb_gather_select.sv
rtl/fb_gather_bist.sv
rtl/fb_gather.sv
rtl/fb_ingest.sv
rtl/fb_sequencer.sv
rtl/fb_warp.sv
rtl/fb_frame_out.sv
rtl/aurochs_fb.sv
tests/unit/fb_gather/sg13g2_slgcp_1.sv
tests/unit/top/tb_top.sv
