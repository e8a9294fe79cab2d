models/sram_single_port_model.v
models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
models/RM_IHPSG13_1P_256x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/bist/tb_bist.sv
