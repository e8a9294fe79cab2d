# Aurochs-FB top level: sign-off configuration

include = "signoff/aurochs_fb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/aurochs_fb/synth.v"
def = "build/aurochs_fb/final.def"
gds = "build/aurochs_fb/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aurochs_fb/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aurochs_fb/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aurochs_fb/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aurochs_fb/capture.sdc"]

# Memories, with the project's models for fault injection
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["models/sram_single_port_model.v", "models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["models/sram_single_port_model.v", "models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# Crossings between clk and tck, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_test.snapshot_ack", "u_test.u_tap.snapshot_request", "u_test.u_tap.start_level", "u_test.u_tap.u_ack_sync.stage2", "u_test.release_age"]
reason = "BIST start level, snapshot request, snapshot acknowledge and its echo, and the snapshot loaded level, each a level through a two-flop synchronizer, as the plan's section Clocks gives them"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_reset_sync.u_release_sync.stage1", "u_reset_sync.u_release_sync.stage2"]
reason = "rst_n is released through the two-flop reset synchronizer; in capture test_mode bypasses it"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_reset_sync.u_release_sync.stage2"]
to = ["u_test.u_live_sync.stage1", "u_test.u_live_sync.stage2"]
reason = "the synchronized rst_n clears the tck side's snapshot loaded synchronizer at its assertion, so no capture in or after a reset takes a snapshot from before it; the release needs no synchronizing on tck because the synchronizer's input, the snapshot loaded level, is still 0 then and rises one clk cycle later"

[[crossing]]
scheme = "qualified"
from = ["u_test.bist_status_hold", "u_test.block_status_hold"]
to = ["u_test.u_tap.data_shift"]
gated_by = ["u_test.u_tap.u_ack_sync.stage2", "u_test.u_live_sync.stage2"]
reason = "holding registers loaded on clk only between handshakes and captured on tck only while the synchronized snapshot loaded level is 1 and the synchronized acknowledge equals the request, so they never change while sampled"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, asynchronous to tck by the standard; it is released with tck stopped or tap_tms high, which holds the controller in Test-Logic-Reset, so a late release takes no tck edge"

# Hardened partition
[[macro]]
name = "fb_gather"
lef = "build/fb_gather/abstract/fb_gather.lef"
gds = "build/fb_gather/final.gds"
lib = { slow = "build/fb_gather/abstract/fb_gather_slow.lib", typical = "build/fb_gather/abstract/fb_gather_typ.lib", fast = "build/fb_gather/abstract/fb_gather_fast.lib" }

# Scan ports are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Equivalent mutants
# The sign-off command has no key for a mutant that no legal input can
# expose, so the survivors of the default draw are argued here, for every
# input sequence that the interface specification allows at 32 lanes. The
# partition's own survivors are argued in signoff/fb_gather.toml.
#
# 9, fb_lane_address.sv:64, seg_y_q of u_gather0 without its reset. It is
# loaded with every segment, at the edge at which seg_valid_q rises. Between
# segments it feeds only registers that are loaded in every cycle and read
# downstream only with the valid flag of their own stage, so a value left
# over from before rst_n never reaches a slice, a miss count or a bank
# address.
#
# 14, fb_sram_256x32.sv:20, A_CLK of warp bank 1 inverted. The bank samples
# its port registers at the falling edge, with the values that the next
# rising edge would see. The corner registers take its read data two rising
# edges after the read is set up, the next read comes at least two cycles
# later (one segment every 64/L cycles), and a grid write leaves the read
# data alone. Only an rst_n asserted in the half cycle before the edge that
# writes a grid word tells the two apart, and the specification does not say
# whether a grid word taken that close to an asynchronous reset reaches the
# grid.
#
# 21, fb_lane_offsets.sv:404, lane_valid of u_gather3 without its reset. It
# takes valid_4, which rst_n clears, at every edge, so it is 0 from the first
# edge within the reset. Until then everything it drives (part_q,
# miss_sum_q, slice_valid, slice_data, slice_miss) is held by the same reset.
#
# 107, fb_ingest.sv:242, grid_valid without its reset. In reset in_ready is
# 0 and no segment issues, so grid_done equals grid_valid unless the warp's
# functional_block holds it. That block lasts from the lead of a BIST run to
# 3 cycles after bist_en falls, 6 cycles before the run ends, and a run
# starts only at a packet boundary with no grid word waiting and stops ingest
# to its end. grid_valid therefore clears at the first edge within the reset,
# the warp's port registers, held in reset, drop the write it asks for, and
# the rest of what it drives is held by the reset until then.
#
# 108, fb_warp.sv:545, reach_valid held at 1. reach_row is loaded only at
# edges after which reach_valid is 1, and reach_first and reach_last are
# high only with it. On the added cycles the running minimum is taken again over
# a reach_row that it already holds, so frame_minimum, frame_ylow and
# frame_ylow_valid keep their values.
