# fb_gather partition, scan capture mode

# Clock
set clk_period 8.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Every SRAM clock pin is clocked about 0.8 ns early at the slow corner by the
# clock tree, to meet the macros' input hold (up to 1.05 ns at A_DIN). No latency
# is set for them here because the tree builder ignores pin latencies.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
# scan_out and the slice outputs carry the largest load that the top's extracted
# wires put on any instance's pin (0.224 pF and 0.252 pF in the run record Flat
# timing, section Run 4), rounded up.
set_load 0.225 [get_ports {scan_out[*]}]
set_load 0.255 [get_ports {slice_*}]

# Scan capture
# rst_n is held inactive because the top bypasses its reset synchronizer in
# test mode and the tester keeps the reset high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# Port budgets
# Inputs come from top registers in the south strip, and outputs go to top
# registers there. The top's share of an input path is its clock to output
# (0.45 ns at the slow corner), about 2.7 mm of buffered wire to the farthest
# pin of a north partition (1.0 ns) and clock skew between the levels (0.3 ns),
# 1.8 ns with derates. An output crosses the same wire and then the miss
# counter's adder (2.5 ns) or the frame FIFO's bypass mux, and a scan flop's
# setup (0.35 ns), 4.4 ns with derates. The budgets of 3.0 ns in and 5.0 ns out
# leave 4.76 ns and 2.76 ns inside the partition, where every port is
# registered.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Segment descriptor and row bus
set_input_delay {*}$outside -max 3.0 [get_ports {seg_* row_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {seg_* row_*}]

# Frame slice
set_output_delay {*}$outside -max 5.0 [get_ports {slice_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {slice_*}]

# BIST bus
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_pattern[*] bist_clear}]
set_input_delay {*}$outside -max 3.0 $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max 5.0 [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# Partition number
# part_id is tied at the top. It gets the budget of a top register.
set_input_delay {*}$outside -max 3.0 [get_ports {part_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {part_id[*]}]

# Scan chains
set_input_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$clk_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
