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

# Equivalent mutants
# The sign-off command has no key for a mutant that no legal input can
# expose, so the survivors of the default draw are argued here. Each
# argument holds for every input sequence that the partition's port
# specification allows (Aurochs-FB interface, sections Partition ports and
# Row writes) at the package's 32 lanes.
#
# 14, fb_gather_select.sv:125, slice_data loaded while lane_valid is low.
# It changes slice_data only in cycles in which slice_valid is low. The
# specification gives a slice only with slice_valid, and the design itself
# loads the first half of every slice one cycle before slice_valid rises,
# so no check at the ports can read slice_data while slice_valid is low.
# The top takes slice_data only on slice_valid.
#
# 34, fb_gather_select.sv:35, bit 60 of the prefix row held at 0 in edge_bit.
# edge_bit is read only by a prefix lane in the same pixel column as the
# first suffix lane, which needs a column step below one pixel. A group base
# is then at most 24 and a lane's offset in its group at most 7, so the split
# and merge_split, which is the split less bound_low, stay at or below 31,
# and bit 60 is never addressed.
#
# 93, fb_strip_stage.sv:258, bit 0 of place 0's row number read as 0 for
# write_odd_pair, and 98, fb_strip_stage.sv:172, bit 0 of place 0's slot
# written at every row start. Rows take the two places in turn from place 0
# after each STRIP header, so place 0 always holds an even row 2k, and when
# row 2k+1 enters place 1 it carries the same slot k. The turn breaks only
# if a row start finds both places full, which drops the row. The
# specification stages two rows at most, so the host commits a row before it
# starts a third.
#
# 94, fb_gather.sv:199, ren_q without its !bank_write term. It differs only
# when a bank is written and read in one cycle. A commit's three write
# cycles follow row_commit at once, and a segment's reads take the 64/L
# cycles after it arrives. The specification allows a commit only 4 + 64/L
# cycles after a segment, and the next segment 4 cycles after the commit.
#
# 103, fb_strip_stage.sv:112, write_start without its !strip_start term. In
# the cycle of a STRIP header that meets a commit it adds one write of words
# 0 and 1 of the oldest staged row, and the STRIP still empties the places
# and the ring. Every row that is resident in the new strip has been written
# whole after the STRIP, in row order, before any lane can hit it, so the
# two words are never read. The commit rule above keeps every read of a
# segment away from that write.
