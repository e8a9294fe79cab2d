# Aurochs-FB partition: sign-off configuration

include = ["signoff/fb_gather.limits.toml", "constraints/fb_gather/budgets.toml"]
design = "designs/fb_gather.json"

[files]
synth = "build/synth/fb_gather/synth.v"
def = "build/fb_gather/final.def"
gds = "build/fb_gather/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fb_gather/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/fb_gather/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fb_gather/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fb_gather/capture.sdc"]

# Memories, with the project's models for fault injection
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["models/sram_single_port_model.v", "models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["models/sram_single_port_model.v", "models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]

# Scan ports are stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
