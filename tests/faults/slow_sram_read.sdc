# Deliberate fault for the SRAM slack check: bank 2 of the partition 30% slower

source constraints/fb_gather/func.sdc

# Slow the macro's access from about 6.8 ns to 8.4 ns at the slow corner
set_timing_derate -late 1.30 -cell_delay [get_cells u_bank2.u_macro]
