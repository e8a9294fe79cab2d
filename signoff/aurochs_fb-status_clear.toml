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
  "u_test.u_tap.snapshot_clears_counters$_DFFE_PN0P_",
  "_17256_", "_17257_", "_17258_", "_17262_", "_29831_", "_29832_", "_29833_", "_29837_",
  "_29838_", "_29839_", "_29841_", "_29842_", "_29843_", "_29844_", "_29845_", "_29846_",
  "_29847_", "_29848_", "_29849_", "_29850_", "_29851_", "_29852_", "_29857_", "_29858_",
  "_29859_", "_29860_", "_29861_", "_29862_", "_29863_", "_29865_", "_29866_", "_29868_",
  "_29870_", "_29871_", "_29922_", "_29923_", "_29935_", "_29936_", "_29937_", "_29938_",
  "_29939_", "_29940_", "_29941_", "_29942_", "_29943_", "_29944_", "_29945_", "_29946_",
  "_29947_", "_29948_", "_29949_", "_29950_", "_29972_", "_29973_", "_29974_", "_29975_",
  "_29976_", "_29977_", "_29978_", "_29979_", "_29980_", "_29981_", "_29982_", "_29983_",
  "_29984_", "_29985_", "_29986_", "_29987_", "_29988_", "_29989_", "_29990_", "_29991_",
  "_29992_", "_29993_", "_29994_", "_29995_", "_29996_", "_29997_", "_29998_", "_29999_",
  "_30000_", "_30001_", "_30002_", "_30003_", "_30004_", "_30005_", "_30006_", "_30007_",
  "_30008_", "_30009_", "_30010_", "_30011_", "_30012_", "_30013_", "_30014_", "_30015_",
  "_30016_", "_30017_", "_30018_", "_30019_", "_30020_", "_30021_", "_30022_", "_30023_",
  "_30024_", "_30025_", "_30026_", "_30027_", "_30028_", "_30029_", "_30030_", "_30031_",
  "_30032_", "_30033_", "_30034_", "_30035_", "_30036_", "_30037_", "_30038_", "_30039_",
  "_30040_", "_30041_", "_30042_", "_30043_", "_30044_", "_30045_", "_30046_", "_30047_",
  "_30048_", "_30049_", "_30050_", "_30051_", "_30052_", "_30440_", "_30444_", "_30445_",
  "_30450_", "_30451_", "_30460_", "_30461_", "_30462_", "_30463_", "_30464_", "_30465_",
  "_30467_", "_30468_", "_30469_", "_30470_", "_30471_", "_30472_", "_30473_", "_30474_",
  "_30475_", "_30476_", "_30480_", "_30481_", "_30482_", "_30483_", "_30484_", "_30485_",
  "_30489_", "_30490_", "_30491_", "_30492_", "_30495_", "_30496_", "_30497_", "_30498_",
  "_30499_", "_30500_", "_30501_", "_30502_", "_30504_", "_30505_", "_30506_", "_30507_",
  "_30508_", "_30509_", "_30510_", "_30511_", "_30512_", "_30513_", "_30514_", "_30515_",
  "_30517_", "_30518_", "_30519_", "_30520_", "_30524_", "_30525_", "_30527_", "_30528_",
  "_30529_", "_30530_", "_30532_", "_30533_", "_30534_", "_30535_", "_30536_", "_30537_",
  "_30538_", "_30539_", "_30540_", "_30541_", "_30542_", "_30543_", "_30544_", "_30545_",
  "_30546_", "_30547_", "_30548_", "_30549_", "_30550_", "_30551_", "_30552_", "_30553_",
  "_31176_", "_31177_", "_31178_", "_31179_", "_31180_", "_31181_", "_31182_", "_31183_",
  "_31184_", "_31185_", "_31186_", "_31187_", "_31188_", "_31189_", "_31190_", "_31191_",
  "_31192_", "_31193_", "_31194_", "_31195_", "_31196_", "_31197_", "_31198_", "_31199_",
  "_31200_", "_31201_", "_31202_", "_31203_", "_31204_", "_31205_", "_31206_", "_31207_",
  "_31208_", "_31209_", "_31210_", "_31211_", "_31212_", "_31213_", "_31214_", "_31215_",
  "_31216_", "_31217_", "_31218_", "_31219_", "_31220_", "_31221_", "_31222_", "_31223_",
  "_31224_", "_31225_", "_31226_", "_31227_", "_31228_", "_31229_", "_31230_", "_31231_",
  "_31232_", "_31233_", "_31234_", "_31235_", "_31236_", "_31237_", "_31238_", "_31239_",
  "_31240_", "_31241_", "_31242_", "_31243_", "_31244_", "_31245_", "_31246_", "_31247_",
  "_31248_", "_31249_", "_31250_", "_31251_", "_31252_", "_31253_", "_31254_", "_31513_",
  "fanout8196", "rebuffer5341", "rebuffer5343", "rebuffer5344", "rebuffer5346", "rebuffer5347",
  "rebuffer5348", "rebuffer5349", "rebuffer5350", "rebuffer5351", "rebuffer5352", "rebuffer5353",
  "rebuffer5354", "rebuffer5355", "rebuffer5356", "rebuffer5357", "rebuffer5358", "rebuffer5359",
  "rebuffer5360", "rebuffer5361", "rebuffer5362", "rebuffer5363", "rebuffer5364", "rebuffer5365",
  "rebuffer5366", "rebuffer5368", "rebuffer5369", "rebuffer5370", "rebuffer5371", "rebuffer6000",
  "rebuffer7617", "rebuffer7618", "remap10278", "remap10336", "remap10337", "remap10375",
  "remap10376"
]

# Size of the change
# Each bound is twice the count of the patched synthesis's changed cones,
# as eco/status_clear/cones.py counts them (build/eco/status_clear/cones/
# cones.txt): 372 new cells (367 gates and 5 registers) against the
# release's routed netlist, 314 gates of the release's synthesis left without
# a load, and 614 nets on the new cells' pins and the changed inputs.
[[goal]]
figure = "cells_added"
max = 744

[[goal]]
figure = "cells_removed"
max = 628

[[goal]]
figure = "nets_rerouted"
max = 1228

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
