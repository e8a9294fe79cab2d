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
# release cells listed here, and adds the seven registers, which join the clk
# and tck trees on existing leaves. Every other release cell keeps its place.
[frozen]
start = "build/aurochs_fb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the seven registers are the ECO's new ones, on leaves of the release's clk and tck trees; the removed cells are the release logic that drove only the changed registers' inputs (the counters, the holding registers and the acknowledge) and is left without a load once the patched cones drive them"
except = [
  "u_test.snapshot_echo_delayed$_DFF_PP1_", "u_test.snapshot_request_delayed$_DFF_PP0_",
  "u_test.snapshot_clears_delayed$_DFF_PP0_", "u_test.release_loaded$_DFFE_PP0P_",
  "u_test.u_kind_sync.stage1$_DFF_PP0_", "u_test.u_kind_sync.stage2$_DFF_PP0_",
  "u_test.u_tap.snapshot_clears_counters$_DFFE_PN0P_", "_24609_", "_24610_", "_24611_", "_24612_",
  "_24613_", "_24614_", "_24615_", "_24616_", "_24617_", "_24618_", "_24619_", "_24620_", "_24621_",
  "_24622_", "_24623_", "_24624_", "_24625_", "_24626_", "_24627_", "_24628_", "_24629_", "_24630_",
  "_24631_", "_24632_", "_24633_", "_29800_", "_29804_", "_29805_", "_29806_", "_29807_", "_29808_",
  "_29809_", "_29814_", "_29815_", "_29825_", "_29826_", "_29827_", "_29828_", "_29829_", "_29831_",
  "_29832_", "_29833_", "_29835_", "_29836_", "_29837_", "_29838_", "_29893_", "_29894_", "_29895_",
  "_29896_", "_29897_", "_29898_", "_29899_", "_29900_", "_29901_", "_29902_", "_29903_", "_29904_",
  "_29905_", "_29906_", "_29907_", "_29908_", "_29909_", "_29910_", "_29911_", "_29912_", "_29913_",
  "_29916_", "_29917_", "_29918_", "_29919_", "_29920_", "_29921_", "_29922_", "_29923_", "_29924_",
  "_29925_", "_29926_", "_29927_", "_29928_", "_29929_", "_29930_", "_29931_", "_29932_", "_29933_",
  "_29934_", "_29935_", "_29936_", "_29937_", "_29938_", "_29939_", "_29940_", "_29941_", "_29943_",
  "_29944_", "_29945_", "_29946_", "_29947_", "_29948_", "_29949_", "_29950_", "_29951_", "_29952_",
  "_29953_", "_29954_", "_29955_", "_29956_", "_29957_", "_29958_", "_29959_", "_29960_", "_30345_",
  "_30346_", "_30347_", "_30348_", "_30349_", "_30350_", "_30351_", "_30358_", "_30359_", "_30361_",
  "_30362_", "_30374_", "_30375_", "_30378_", "_30379_", "_30381_", "_30382_", "_30384_", "_30385_",
  "_30386_", "_30387_", "_30388_", "_30389_", "_30390_", "_30391_", "_30392_", "_30393_", "_30396_",
  "_30397_", "_30400_", "_30401_", "_30402_", "_30403_", "_30404_", "_30405_", "_30406_", "_30407_",
  "_30408_", "_30409_", "_30412_", "_30413_", "_30417_", "_30418_", "_30419_", "_30420_", "_30421_",
  "_30422_", "_30423_", "_30424_", "_30425_", "_30426_", "_30427_", "_30428_", "_30429_", "_30430_",
  "_30431_", "_30432_", "_30433_", "_30434_", "_30435_", "_30436_", "_30439_", "_30440_", "_30441_",
  "_30442_", "_30445_", "_30446_", "_30447_", "_30448_", "_30449_", "_30450_", "_30451_", "_30452_",
  "_30453_", "_30454_", "_30455_", "_30456_", "_30457_", "_30458_", "_30459_", "_30460_", "_30461_",
  "_30462_", "_30463_", "_30464_", "_30465_", "_30466_", "_30467_", "_30468_", "_31057_", "_31058_",
  "_31059_", "_31060_", "_31061_", "_31062_", "_31063_", "_31064_", "_31065_", "_31066_", "_31067_",
  "_31068_", "_31069_", "_31070_", "_31071_", "_31072_", "_31073_", "_31074_", "_31075_", "_31076_",
  "_31077_", "_31078_", "_31079_", "_31080_", "_31081_", "_31082_", "_31083_", "_31084_", "_31085_",
  "_31086_", "_31087_", "_31088_", "_31089_", "_31090_", "_31091_", "_31092_", "_31093_", "_31094_",
  "_31095_", "_31096_", "_31097_", "_31098_", "_31099_", "_31100_", "_31101_", "_31102_", "_31103_",
  "_31104_", "_31105_", "_31106_", "_31107_", "_31108_", "_31109_", "_31110_", "_31111_", "_31112_",
  "_31113_", "_31114_", "_31115_", "_31116_", "_31117_", "_31118_", "_31119_", "_31120_", "_31121_",
  "_31122_", "_31123_", "_31124_", "_31125_", "_31126_", "_31127_", "_31128_", "_31129_", "_31130_",
  "_31131_", "_31132_", "_31133_", "_31134_", "_31135_", "_31136_", "_31390_", "_31391_",
  "rebuffer11739", "rebuffer5453", "rebuffer5454", "rebuffer5455", "rebuffer5456", "rebuffer5458",
  "rebuffer5459", "rebuffer5460", "rebuffer5461", "rebuffer5462", "rebuffer5463", "rebuffer5464",
  "rebuffer5465", "rebuffer5466", "rebuffer5467", "rebuffer5468", "rebuffer5469", "rebuffer5470",
  "rebuffer5471", "rebuffer5472", "rebuffer5473", "rebuffer5474", "rebuffer5475", "rebuffer5476",
  "rebuffer5477", "rebuffer5478", "rebuffer5479", "rebuffer6242", "rebuffer6243", "remap10495",
  "remap10496", "remap10497", "remap10498"
]

# Size of the change
# Each bound is twice the count of the patched synthesis's changed cones,
# as eco/status_clear/cones.py counts them (build/eco/status_clear/cones/
# cones.txt): 388 new cells (381 gates and 7 registers) against the
# release's routed netlist, 309 gates of the release's synthesis left without
# a load, and 635 nets on the new cells' pins and the changed inputs.
[[goal]]
figure = "cells_added"
max = 776

[[goal]]
figure = "cells_removed"
max = 618

[[goal]]
figure = "nets_rerouted"
max = 1270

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
from = ["u_test.snapshot_ack", "u_test.u_tap.snapshot_request", "u_test.u_tap.snapshot_clears_counters", "u_test.u_tap.start_level", "u_test.u_tap.u_ack_sync.stage2", "u_test.release_loaded"]
reason = "BIST start level, snapshot request and kind, snapshot acknowledge and its echo, and the snapshot loaded level, each a level through a two-flop synchronizer; the kind is written with the request's toggle or while the acknowledge equals the request, and the clk side loads only in a cycle in which the synchronized request and kind both equal their values of the cycle before, so the two belong to one request whichever synchronizer resolves first"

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
reason = "the synchronized rst_n clears the tck side's snapshot loaded synchronizer at its assertion, so no capture in or after a reset takes a snapshot from before it; the release needs no synchronizing on tck because the synchronizer's input, the snapshot loaded level, is still 0 then and rises four clk cycles later at the earliest"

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
