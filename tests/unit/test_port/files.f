rtl/fb_pkg.sv
rtl/fb_sync2.sv
rtl/fb_reset_sync.sv
rtl/fb_tap.sv
rtl/fb_bist_ctrl.sv
rtl/fb_test.sv
rtl/fb_sram_512x64.sv
rtl/fb_sram_256x32.sv
models/sram_single_port_model.v
models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tests/unit/test_port/bench_compare.sv
tests/unit/test_port/bench_gather.sv
tests/unit/test_port/bench_warp.sv
tests/unit/test_port/tb_test_port.sv
