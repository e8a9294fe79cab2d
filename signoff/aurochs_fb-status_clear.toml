# Aurochs-FB top level, status clear ECO: sign-off configuration

include = "signoff/aurochs_fb.limits.toml"
name = "aurochs_fb-status_clear"

# The design's paths are read from the project root, so the ECO's own
# description names the patched copy that make eco-status-clear-src writes.
design = "eco/status_clear/design.json"
patience = 4

# The ECO's layout is not built yet, so [files], [frozen] and the layout
# goals wait for it.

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
from = ["u_test.snapshot_ack", "u_test.u_tap.snapshot_request", "u_test.u_tap.snapshot_clears_counters", "u_test.u_tap.start_level", "u_test.u_tap.u_ack_sync.stage2"]
reason = "BIST start level, snapshot request and kind, snapshot acknowledge and its echo, each a level through a two-flop synchronizer; the kind is written with the request's toggle or while the acknowledge equals the request, and the load comes one clk cycle after the synchronized request or echo changes, so the synchronized kind has settled when it is used"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
to = ["u_reset_sync.u_release_sync.stage1", "u_reset_sync.u_release_sync.stage2"]
reason = "rst_n is released through the two-flop reset synchronizer; in capture test_mode bypasses it"

[[crossing]]
scheme = "qualified"
from = ["u_test.bist_status_hold", "u_test.block_status_hold"]
to = ["u_test.u_tap.data_shift"]
gated_by = ["u_test.u_tap.u_ack_sync.stage2"]
reason = "holding registers loaded on clk only between handshakes and captured on tck only while the synchronized acknowledge equals the request, so they never change while sampled"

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

# Modules that the ECO leaves as released
# Their mutants run in signoff/aurochs_fb.toml and signoff/fb_gather.toml,
# so the draw here comes from the modules that the ECO changes (aurochs_fb,
# fb_tap, fb_test, fb_ingest, fb_sequencer and fb_frame_out). The other
# unchanged modules (fb_gather_align, fb_gather_bist, fb_gather_select,
# fb_lane_address, fb_lane_offsets, fb_sram_256x32, fb_sram_512x64 and
# fb_strip_stage) are instantiated only inside fb_gather or fb_warp, which
# are kept whole, so they are left out here: sign-off fails an entry for a
# module that the mutated design does not instantiate.
[[mutants.keep]]
module = "fb_bist_ctrl"
reason = "unchanged by the ECO; its mutants run in the release's configuration"

[[mutants.keep]]
module = "fb_clock_gate"
reason = "unchanged by the ECO; its mutants run in the release's configuration"

[[mutants.keep]]
module = "fb_gather"
reason = "unchanged by the ECO; its mutants run in the release's configuration"

[[mutants.keep]]
module = "fb_reset_sync"
reason = "unchanged by the ECO; its mutants run in the release's configuration"

[[mutants.keep]]
module = "fb_sync2"
reason = "unchanged by the ECO; its mutants run in the release's configuration"

[[mutants.keep]]
module = "fb_warp"
reason = "unchanged by the ECO; its mutants run in the release's configuration"

# Equivalent mutants
# The survivors of the default draw are argued here for every input
# sequence that the interface specification allows at 32 lanes, as in
# signoff/aurochs_fb.toml.
#
# 16, fb_test.sv:108, bist_men without its !test_mode term. The controller
# raises its memory enable only in the March phase, and bist_en, bist_wen and
# bist_ren keep the term. The partitions and the warp register the enable and
# gate it with test_mode again at the bank pins (bank_bist_men in
# fb_gather_bist, bist_men_pin in fb_warp), so the extra high level reaches a
# bank only in the first cycle after test_mode falls. In that cycle the
# bank's A_BIST_EN and its write and read enables still hold the values
# registered in test mode, which are 0, and a bank ignores A_BIST_MEN while
# A_BIST_EN is low. No access and no output changes.
#
# 94, fb_ingest.sv:243, grid_valid without its reset. This is mutant 107 of
# the release's draw, on a line that the ECO moved by one. In reset in_ready
# is 0 and no segment issues, so grid_done equals grid_valid unless the
# warp's functional_block holds it. That block lasts from the lead of a BIST
# run to 3 cycles after bist_en falls, 6 cycles before the run ends, and a
# run starts only at a packet boundary with no grid word waiting and stops
# ingest to its end. grid_valid therefore clears at the first edge within the
# reset, the warp's port registers, held in reset, drop the write it asks
# for, and the rest of what it drives is held by the reset until then.
