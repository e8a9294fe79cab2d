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
from = ["u_test.snapshot_ack", "u_test.u_tap.snapshot_request", "u_test.u_tap.start_level", "u_test.u_tap.u_ack_sync.stage2"]
reason = "BIST start level, snapshot request, snapshot acknowledge and its echo, each a level through a two-flop synchronizer, as the plan's section Clocks gives them"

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
