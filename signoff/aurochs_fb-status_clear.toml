# Aurochs-FB top level, status clear ECO: sign-off configuration

include = "signoff/aurochs_fb.limits.toml"
name = "aurochs_fb-status_clear"

# The design's paths are read from the project root, so the ECO's own
# description names the patched copy that make eco-status-clear-src writes.
design = "eco/status_clear/design.json"
patience = 4

# The ECO's layout, from make eco-status-clear, and the patched RTL's
# synthesis that its equivalence is proved against
[files]
synth = "build/eco/status_clear/synth/synth.v"
def = "build/eco/status_clear/final.def"
gds = "build/eco/status_clear/final.gds"

# What the ECO keeps of the release's routed top
# The patch step (make eco-status-clear, log 1_patch.log) removes exactly the
# release cells listed here, and adds the five registers, which join the clk
# and tck trees on existing leaves. Every other release cell keeps its place.
[frozen]
start = "build/aurochs_fb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the five registers are the ECO's new ones, on leaves of the release's clk and tck trees; the removed cells are the release logic that drove only the changed registers' inputs (the counters, the holding registers and the acknowledge) and is left without a load once the patched cones drive them"
except = [
  "u_test.snapshot_echo_delayed$_DFF_PP1_", "u_test.snapshot_request_delayed$_DFF_PP0_",
  "u_test.u_kind_sync.stage1$_DFF_PP0_", "u_test.u_kind_sync.stage2$_DFF_PP0_",
  "u_test.u_tap.snapshot_clears_counters$_DFFE_PN0P_", "_16464_", "_16465_", "_29831_", "_29834_",
  "_29835_", "_29836_", "_29837_", "_29839_", "_29841_", "_29842_", "_29843_", "_29846_",
  "_29847_", "_29848_", "_29850_", "_29851_", "_29852_", "_29854_", "_29855_", "_29856_",
  "_29857_", "_29906_", "_29907_", "_29908_", "_29909_", "_29910_", "_29911_", "_29912_",
  "_29913_", "_29914_", "_29915_", "_29916_", "_29917_", "_29918_", "_29919_", "_29920_",
  "_29921_", "_29922_", "_29923_", "_29924_", "_29925_", "_29926_", "_29927_", "_29928_",
  "_29929_", "_29930_", "_29931_", "_29932_", "_29933_", "_29934_", "_29935_", "_29936_",
  "_29937_", "_29938_", "_29939_", "_29940_", "_29941_", "_29942_", "_29943_", "_29944_",
  "_29945_", "_29946_", "_29947_", "_29948_", "_29949_", "_29950_", "_29952_", "_29953_",
  "_29954_", "_29955_", "_29956_", "_29957_", "_29958_", "_29959_", "_29960_", "_29961_",
  "_29962_", "_29963_", "_29965_", "_29966_", "_29967_", "_29968_", "_29969_", "_29970_",
  "_29971_", "_29972_", "_29973_", "_29974_", "_29975_", "_29976_", "_29977_", "_29978_",
  "_29979_", "_29980_", "_29981_", "_29982_", "_29983_", "_29984_", "_29985_", "_29986_",
  "_29987_", "_29988_", "_29989_", "_29990_", "_29991_", "_29992_", "_29993_", "_29994_",
  "_29995_", "_29996_", "_29997_", "_29998_", "_29999_", "_30370_", "_30371_", "_30372_",
  "_30373_", "_30374_", "_30375_", "_30386_", "_30387_", "_30390_", "_30391_", "_30403_",
  "_30404_", "_30406_", "_30407_", "_30408_", "_30409_", "_30413_", "_30414_", "_30415_",
  "_30416_", "_30417_", "_30418_", "_30420_", "_30421_", "_30422_", "_30423_", "_30424_",
  "_30425_", "_30426_", "_30427_", "_30428_", "_30429_", "_30430_", "_30431_", "_30432_",
  "_30433_", "_30434_", "_30435_", "_30436_", "_30437_", "_30438_", "_30439_", "_30440_",
  "_30441_", "_30442_", "_30443_", "_30446_", "_30447_", "_30448_", "_30449_", "_30450_",
  "_30451_", "_30452_", "_30453_", "_30454_", "_30455_", "_30458_", "_30459_", "_30460_",
  "_30461_", "_30462_", "_30463_", "_30464_", "_30465_", "_30467_", "_30468_", "_30470_",
  "_30471_", "_30472_", "_30473_", "_30474_", "_30475_", "_30477_", "_30478_", "_30480_",
  "_30481_", "_30482_", "_30483_", "_30484_", "_30485_", "_30486_", "_30487_", "_30488_",
  "_30489_", "_30490_", "_30491_", "_30492_", "_30493_", "_30652_", "_31073_", "_31074_",
  "_31075_", "_31076_", "_31077_", "_31078_", "_31079_", "_31080_", "_31081_", "_31082_",
  "_31083_", "_31084_", "_31085_", "_31086_", "_31087_", "_31088_", "_31089_", "_31090_",
  "_31091_", "_31092_", "_31093_", "_31094_", "_31095_", "_31096_", "_31097_", "_31098_",
  "_31099_", "_31100_", "_31101_", "_31102_", "_31103_", "_31104_", "_31105_", "_31106_",
  "_31107_", "_31108_", "_31109_", "_31110_", "_31111_", "_31112_", "_31113_", "_31114_",
  "_31115_", "_31116_", "_31117_", "_31118_", "_31119_", "_31120_", "_31121_", "_31122_",
  "_31123_", "_31124_", "_31125_", "_31126_", "_31127_", "_31128_", "_31129_", "_31130_",
  "_31131_", "_31132_", "_31133_", "_31134_", "_31135_", "_31136_", "_31137_", "_31138_",
  "_31139_", "_31140_", "_31141_", "_31142_", "_31143_", "_31144_", "_31145_", "_31146_",
  "_31147_", "_31148_", "_31149_", "_31150_", "_31151_", "_31152_", "_31410_", "fanout10591",
  "fanout12052", "fanout12465", "fanout12466", "fanout12472", "fanout12476", "fanout12478",
  "fanout12538", "fanout12540", "rebuffer5370", "rebuffer5371", "rebuffer5373", "rebuffer5374",
  "rebuffer5375", "rebuffer5376", "rebuffer5378", "rebuffer5379", "rebuffer5380", "rebuffer5381",
  "rebuffer5382", "rebuffer5383", "rebuffer5384", "rebuffer5385", "rebuffer5386", "rebuffer5387",
  "rebuffer5388", "rebuffer5389", "rebuffer5390", "rebuffer5392", "rebuffer5393", "rebuffer5394",
  "rebuffer9480", "rebuffer10715", "rebuffer10850", "rebuffer10851", "rebuffer11121", "remap9919",
  "remap9920"
]

# Size of the change
# Each bound is twice the count of the patched synthesis's changed cones,
# as eco/status_clear/cones.py counts them (build/eco/status_clear/cones/
# cones.txt): 371 new cells (366 gates and 5 registers) against the
# release's routed netlist, 311 gates of the release's synthesis left without
# a load, and 615 nets on the new cells' pins and the changed inputs.
[[goal]]
figure = "cells_added"
max = 742

[[goal]]
figure = "cells_removed"
max = 622

[[goal]]
figure = "nets_rerouted"
max = 1230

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
from = ["u_test.snapshot_ack", "u_test.u_tap.snapshot_request", "u_test.u_tap.snapshot_clears_counters", "u_test.u_tap.start_level", "u_test.u_tap.u_ack_sync.stage2", "u_test.release_age"]
reason = "BIST start level, snapshot request and kind, snapshot acknowledge and its echo, and the snapshot loaded level, each a level through a two-flop synchronizer; the kind is written with the request's toggle or while the acknowledge equals the request, and the load comes one clk cycle after the synchronized request or echo changes, so the synchronized kind has settled when it is used"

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
