# Aurochs-FB top, scan shift mode

# Clocks
set clk_period 20.0
create_clock -name clk -period $clk_period [get_ports clk]
set tck_period 40.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Every SRAM clock pin, the warp banks' included, is clocked about 0.8 ns early
# at the slow corner by the clock tree, to meet the macros' input hold. No
# latency is set for them here because the tree builder ignores pin latencies.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Scan shift
# rst_n is held inactive because the reset synchronizer is bypassed in test mode
# and the tester keeps it high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_port [at_mean_arrival tck]

# Formatter ingest and frame bus
set_input_delay {*}$outside -max 3.1 [get_ports {in_data[*] in_valid frame_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_data[*] in_valid frame_ready}]
set_output_delay {*}$outside -max 3.5 [get_ports {in_ready frame_data[*] frame_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {in_ready frame_data[*] frame_valid}]

# Step strobe
set_input_delay {*}$outside -max 4.3 [get_ports stage_step]
set_input_delay {*}$outside -min 0.0 [get_ports stage_step]

# Scan chains
set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Test port
set_input_delay {*}$test_port -max [expr {$tck_period / 2}] [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$test_port -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$test_port -max [expr {$tck_period / 2}] [get_ports tap_tdo]
set_output_delay {*}$test_port -min 0.0 [get_ports tap_tdo]

# Resets
set crossing_bound 8.0
set_input_delay {*}$test_port 0.0 [get_ports trst_n]
# trst_n resets the test port directly and is released asynchronously, with
# tck stopped or tap_tms high. Its delay is bounded to the functional clk
# period of 8 ns and the hold check, which has no meaning for it, is dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Crossings between clk and tck
# The BIST start level and the status snapshot requests and acknowledges cross
# through two-flop synchronizers, with their data held until the synchronized
# level is seen. Every crossing path is bounded to the functional clk period of
# 8 ns and its hold check, which has no meaning between unrelated clocks, is
# dropped.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
